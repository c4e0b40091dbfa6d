include = "signoff/bpu_bank.limits.toml"
design = "designs/bpu_bank.json"

[files]
synth = "build/bpu_bank/1_synth.v"
odb = "build/bpu_bank/6_final.odb"
gds = "build/bpu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["credit_return[1]", "credit_return[3]", "credit_return[5]", "credit_return[7]", "credit_return[9]",
  "credit_return[11]", "credit_return[13]", "credit_return[15]", "stat_discarded[4]"]
reason = "a half of the base revision frees at most one entry a cycle and the eight halves discard at most eight updates, so the upper bit of each two-bit credit field and the top bit of the discard count stay 0; the fields are sized for the merged revision, which frees up to three entries a half and discards up to sixteen"

# Port budgets of the partition, from the top's floorplan
[[timing.port]]
name = ["rst_n", "lookup_req_*", "update_*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["credit_return*", "stat_discarded*", "init_done"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["rows_weight*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
