#!/usr/bin/env bash
# Size of update merging by module
set -euo pipefail

base_rtl=$1
merged_rtl=$2
out=$3
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Unpack the LVT libraries at the slow corner
combinational=""
for group in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  [ -f "$out/$group.lib" ] || zcat "$libs/asap7sc7p5t_$group.lib.gz" > "$out/$group.lib"
  combinational="$combinational $out/$group.lib"
done
sequential=$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Map one module of one revision, as the flow maps the bank without its timing repair
count_cells() {
  local rtl=$1 top=$2 log=$3
  local files="$rtl/bpu_pkg.sv $rtl/bpu_clock_gate.sv $rtl/bpu_sram_128x64.sv $rtl/bpu_update_queue.sv $rtl/bpu_table_half.sv"
  [ "$top" = bpu_bank ] && files="$files $rtl/bpu_bank.sv"
  local abc_libs=""
  for lib in $combinational; do abc_libs="$abc_libs -liberty $lib"; done
  yosys -q -l "$log" -p "
    read_liberty -lib $sequential
    read_liberty -lib $combinational
    read_liberty -lib $libs/fakeregfile_128x64.lib
    read_slang $files --top $top
    synth -top $top
    dfflibmap -liberty $sequential -dont_use *DFFHQx4* -dont_use SDF* -dont_use ICG*
    abc $abc_libs -dont_use *x1p* -dont_use *xp*
    opt_clean
    stat" > /dev/null
  local cells
  cells=$(grep -E '^ +[0-9]+ cells$' "$log" | tail -1 | awk '{print $1}')
  [ -n "$cells" ] || { echo "MERGED SIZE FAIL no cell count in $log"; exit 1; }
  echo "$cells"
}

declare -A cells
for revision in base merged; do
  rtl=$base_rtl
  [ $revision = merged ] && rtl=$merged_rtl
  for top in bpu_update_queue bpu_table_half bpu_bank; do
    echo "Mapping $top of the $revision revision"
    cells[$revision,$top]=$(count_cells "$rtl" $top "$out/${revision}_$top.log")
  done
done

# Split the growth into entries, the rest of each half, and the bank
depth=$(sed -n 's/.*UPDATE_QUEUE_DEPTH = \([0-9]*\);.*/\1/p' "$base_rtl/bpu_pkg.sv")
queue=$(( cells[merged,bpu_update_queue] - cells[base,bpu_update_queue] ))
half=$(( cells[merged,bpu_table_half] - cells[base,bpu_table_half] ))
bank=$(( cells[merged,bpu_bank] - cells[base,bpu_bank] ))
{
  printf "%-30s %8s %8s %8s\n" module base merged growth
  for top in bpu_update_queue bpu_table_half bpu_bank; do
    printf "%-30s %8d %8d %8d\n" $top ${cells[base,$top]} ${cells[merged,$top]} $(( cells[merged,$top] - cells[base,$top] ))
  done
  echo
  printf "a queue entry (of %d)           %8.1f\n" "$depth" "$(awk -v q=$queue -v d=$depth 'BEGIN {print q / d}')"
  printf "a half outside its queue       %8d\n" $(( half - queue ))
  printf "the bank outside its 8 halves  %8d\n" $(( bank - 8 * half ))
  printf "a bank                         %8d\n" $bank
} | tee "$out/merged_size.rpt"
echo "MERGED SIZE PASS wrote $out/merged_size.rpt"
