include = ["signoff/bpu_bank.limits.toml", "signoff/bpu_bank.common.toml"]
design = "designs/bpu_bank.json"

[files]
synth = "build/bpu_bank/1_synth.v"
odb = "build/bpu_bank/6_final.odb"
gds = "build/bpu_bank/6_final.gds"

[[allow]]
what = "constant_output"
names = ["credit_return[1]", "credit_return[3]", "credit_return[5]", "credit_return[7]", "credit_return[9]",
  "credit_return[11]", "credit_return[13]", "credit_return[15]", "stat_discarded[4]"]
reason = "a half of the base revision frees at most one entry a cycle and the eight halves discard at most eight updates, so the upper bit of each two-bit credit field and the top bit of the discard count stay 0; the fields are sized for the merged revision, in which a half returns up to two credits a cycle (an entry that holds two requests) and the eight halves discard up to sixteen updates"
