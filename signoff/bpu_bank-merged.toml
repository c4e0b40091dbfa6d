# Merged revision of the weight bank: the frozen RTL with eco/merge.patch (doc/specification.rst, "Merged revision"),
# built by make merged-final-bpu_bank in build/merged with the base's outline, pins, macro placement and power grid.
# The locked limits are the base's.
include = ["signoff/bpu_bank.limits.toml", "signoff/bpu_bank.common.toml"]
design = "build/merged/designs/bpu_bank.json"

[files]
synth = "build/merged/bpu_bank/1_synth.v"
odb = "build/merged/bpu_bank/6_final.odb"
gds = "build/merged/bpu_bank/6_final.gds"

# The base's final database is the start: the revision keeps its pins, their order and its outline. The macro
# placement and the power grid are compared by make merged-frozen, since [frozen] placement would also hold every
# standard cell in place.
[frozen]
start = "build/bpu_bank/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the merged revision keeps the base's outline, pins, macro placement and power grid (requirements, merged revision)"

# Merging folds two updates of one row into one entry, so the one-block loop, whose updates hit the same rows,
# trains about twice as fast as the base's 1,000 per 1,000 cycles (bench test=workload on the merged copy: 1,937.8)
[[goal]]
figure = "bench_trained_per_kcycle_loop"
min = 1800
