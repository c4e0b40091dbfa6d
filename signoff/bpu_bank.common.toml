# Sign-off settings of the weight bank that both revisions share: modes, the SRAM's model, scan and port budgets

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
