# Merged revision of the top: the merged banks from build/merged and the base's index unit, built by
# make merged-final-bpu_top with the base's outline, pins, macro placement and power grid. The locked limits and the
# supply sources are the base's.
include = ["signoff/bpu_top.limits.toml", "signoff/bpu_top.common.toml", "signoff/bpu_top.power.toml"]
design = "build/merged/designs/design.json"

[files]
synth = "build/merged/bpu_top/1_synth.v"
odb = "build/merged/bpu_top/6_final.odb"
gds = "build/merged/bpu_top/6_final.gds"

# The base's final database is the start: the revision keeps its pins, their order and its outline. The macro
# placement and the power grid are compared by make merged-frozen.
[frozen]
start = "build/bpu_top/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the merged revision keeps the base's outline, pins, macro placement and power grid (requirements, merged revision)"

[[macro]]
name = "bpu_bank"
lef = "build/merged/bpu_bank/views/bpu_bank.lef"
gds = "build/merged/bpu_bank/6_final.gds"
lib = { slow = "build/merged/bpu_bank/views/bpu_bank_slow.lib", typical = "build/merged/bpu_bank/views/bpu_bank_typical.lib", fast = "build/merged/bpu_bank/views/bpu_bank_fast.lib" }

# Merging folds two updates of one row into one entry, so the one-block loop, whose updates hit the same rows,
# trains about twice as fast as the base's 1,000 per 1,000 cycles (bench test=workload on the merged copy: 1,937.8)
[[goal]]
figure = "bench_trained_per_kcycle_loop"
min = 1800
