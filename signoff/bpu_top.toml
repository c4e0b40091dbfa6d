include = ["signoff/bpu_top.limits.toml", "signoff/bpu_top.common.toml", "signoff/bpu_top.power.toml"]
design = "design.json"

[files]
synth = "build/bpu_top/1_synth.v"
odb = "build/bpu_top/6_final.odb"
gds = "build/bpu_top/6_final.gds"

[[macro]]
name = "bpu_bank"
lef = "build/bpu_bank/views/bpu_bank.lef"
gds = "build/bpu_bank/6_final.gds"
lib = { slow = "build/bpu_bank/views/bpu_bank_slow.lib", typical = "build/bpu_bank/views/bpu_bank_typical.lib", fast = "build/bpu_bank/views/bpu_bank_fast.lib" }

[[crossing]]
scheme = "static"
from = ["u_bank*.credit_return[1]", "u_bank*.credit_return[3]", "u_bank*.credit_return[5]", "u_bank*.credit_return[7]",
  "u_bank*.credit_return[9]", "u_bank*.credit_return[11]", "u_bank*.credit_return[13]", "u_bank*.credit_return[15]",
  "u_bank*.stat_discarded[4]"]
reason = "bank outputs that the base revision ties to 0 (listed as constant outputs in the bank's own configuration), so the bank's timing views give them no clock"
