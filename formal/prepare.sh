#!/bin/bash
# Formal copy of the RTL
#
# Usage: prepare.sh SOURCE_RTL DESTINATION DEPTH [PATCH]
# Copies SOURCE_RTL to DESTINATION/rtl, applies PATCH (patch -p1, as from the repository root), sets
# UPDATE_QUEUE_DEPTH to DEPTH, and moves every register on a gated clock onto clk with the gate's output as its
# enable. The SRAM, AHB slave and clock gate files are left out, since formal/bpu_formal_models.sv replaces them.
set -euo pipefail

source_rtl=$1
destination=$2
depth=$3
patch_file=${4:-}

# Copy the sources
rm -rf "$destination"
mkdir -p "$destination"
cp -r "$source_rtl" "$destination/rtl"

# Apply the patch
if [ -n "$patch_file" ]; then
  (cd "$destination" && patch -p1 --quiet --no-backup-if-mismatch < "$patch_file")
fi

# Set the queue depth
sed -i -E "s/(localparam int UPDATE_QUEUE_DEPTH = )[0-9]+;/\1${depth};/" "$destination/rtl/bpu_pkg.sv"
grep -q "UPDATE_QUEUE_DEPTH = ${depth};" "$destination/rtl/bpu_pkg.sv"

# Drop the files that the formal models replace
rm "$destination/rtl/bpu_sram_128x64.sv" "$destination/rtl/bpu_ahb_slave.sv" "$destination/rtl/bpu_clock_gate.sv"

# Clock gated registers from clk, enabled by their gate
sed -i -E 's/always_ff @\(posedge ([A-Za-z_][A-Za-z0-9_]*(\[[A-Za-z0-9_]+\])?)\) begin/always_ff @(posedge clk) if (\1) begin/' \
  "$destination"/rtl/*.sv
sed -i -E 's/always_ff @\(posedge clk\) if \(clk\) begin/always_ff @(posedge clk) begin/' "$destination"/rtl/*.sv

# Check that no register is left on another clock
if grep -n "posedge" "$destination"/rtl/*.sv | grep -v "posedge clk)"; then
  echo "prepare.sh: a register on another clock is left in $destination/rtl" >&2
  exit 1
fi
echo "Formal RTL in $destination/rtl (depth $depth${patch_file:+, patch $(basename "$patch_file")})"
