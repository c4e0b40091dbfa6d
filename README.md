# Penafiel-BPU

Penafiel-BPU holds the weight tables and the trainer of a hashed perceptron branch predictor for one core's front end, in ASAP7 at 800 MHz. Fetch sends one lookup record a cycle and gets sixteen 64-bit weight rows back five cycles later. Retire sends up to four resolved branches a cycle, and the trainer applies saturating updates to the sixteen tables. An AHB-Lite slave gives software the threshold, the enables and the trained and dropped counts. The block is built as a top level (`bpu_top`), one index unit (`bpu_index`) and four copies of a weight bank (`bpu_bank`), with 38 SRAMs in all.

![bpu_top after detailed routing: four banks along the north edge, the index unit in the south row](doc/layout.png)

The design is not signed off. Every level is built by `make` from the frozen RTL of `701bb6d` to GDS, and both partitions pass every sign-off check in their own runs (`SIGNOFF PASS`). The top's first sign-off run failed only `drc`, on 12 markers of the clock trunk's wire width. Rebuilt with the trunk at a legal width, it passes `drc` and misses two marginal figures that passed before: 30 ps of setup at one scan output and the slew at two `tag_e2` registers (349 ps against 320). Its `power` and `ir` checks stay open because the locked top limits give the SRAMs a power figure that `signoff` refuses at a level whose SRAMs lie inside the partitions. A scratch copy of those limits without that key gives the top's drop at the bumps as 4.5% against 2.2%, so the top's grid needs another pass. Each miss stands in `signoff/pending`, and each figure below names the run record in [runs/](runs/index.rst) that gave it. The figures of runs/route-2 come from the flow of `c1755da` for the partitions and the first top, and of `6b4ed4d` for the top rebuilt with the new trunk width.

## Targets

| target | specification | measured | where |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +150.9 ps, index +85.3 ps signed off; top +8.0 ps in its first run, -30.0 ps at one scan output after the trunk rebuild; flat +12.7 ps on the first top | runs/route-2 |
| hold at SS and FF, 10 ps uncertainty | met | bank +11.3 ps, index +7.3 ps signed off; top +6.7 ps at FF in its first run; flat +6.7 ps at FF | runs/route-2 |
| fabric clock | 2.0 ns | met at SS in the top's sign-off run (port skew 11.4 ps) | runs/route-2 |
| lookup to rows | 5 cycles | 5 on every lookup (bench `test=lookup`) | `make ci` |
| trained per 1,000 cycles, lookups idle | at least 1,700 | 1,856.5 | bench `test=workload`, runs/route-2 sign-off |
| trained per 1,000 cycles, lookup every cycle | at least 800 | 886.4 | bench `test=workload` |
| trained per 1,000 cycles, one-block loop | at least 900 | 1,000.4 from drained queues, 998.7 entered behind queued updates | bench `test=workload`, `test=loops` |
| cells as placed | about 108,000 | 118,496 routed: bank 23,042 each, index 14,570, top 11,758 (window 97,200 to 118,800) | `make targets`, runs/route-2 |
| SLVT share | at most 28% | 13.0% over the hierarchy (bank 15.3%, index 8.5%, top 1.0%) | `make targets` |
| insertion delay and skew across the hierarchy | 600 ps, 100 ps | 557.4 ps and 90.5 ps at SS from the `clk` port to every register and SRAM, flat | `make clock-skew`, runs/route-2 |
| static IR drop, 1.8 mW per SRAM | 3% a rail: 0.8% a partition, 2.2% top | bank 0.42%, index 0.77% signed off; top 4.5% at the bumps with a scratch copy of the limits, not signed off | runs/route-2 |
| top outline | 2:1, channels at most 12 um | 448.85 x 224.64 um, channels 10.04 to 11.07 um | `make targets` |
| bank outline | near square, 55% merged (about 50% base) | 104.00 x 103.95 um, 49.1% base as placed, 53.4% routed; 54.7% merged (trial patch) | `make targets`, runs/bank-discard-1 |
| index outline | 3:2 at 53% | 103.25 x 69.66 um, 50.3% placed, 55.4% routed | `make targets`, runs/route-2 |
| routing layers, DRC | partitions M6, top M7, clean | every level 0 router violations; partitions 0 DRC markers beyond the stock blocks' classes; top 12 on the clock trunk (M6.W.3, M7.W.3) in its first run, 0 after the trunk rebuild (207 of 1,035 windows, as `signoff` samples them) | runs/route-2 |

## RTL freeze

The RTL is frozen at commit `701bb6d`. The last changes before it came from a second review of the plan (review rows DR-15 to DR-20 in doc/design_review.rst), each with a bench phase that failed before its fix, and from the index unit's first gate-level run (runs/route-1). The outlines that follow from the placed base and the merged trial are these:

| level | die (um) | core (um) | placed base | merged trial |
|---|---|---|---|---|
| `bpu_top` | 448.848 x 224.640 (2:1) | 446.688 x 222.480 | channels 10.04 to 11.07 um | unchanged |
| `bpu_bank` | 104.004 x 103.950 | 101.844 x 101.790 | 49.1% | 54.7%, within 55% |
| `bpu_index` | 103.248 x 69.660 (3:2) | 101.088 x 67.500 | 50.3% | no change |

The index unit's height is set by two SRAMs stacked (2 x 33.6 um). A 3:2 outline on that height places the base at 50.3%, and 53% at 3:2 would need another arrangement of its six SRAMs. The outline therefore stays, and the index unit is 2.7 points under its utilization goal.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of every level, the bank through placement with the floorplan and scan checks and its scan shift simulation, `signoff run --early` on every level, and the four-state reset check |
| `make final-bpu_index` | one level from synthesis to the routed, filled database, its netlist, SPEF and GDS, each stage redone only when the content of its inputs changes |
| `make views-bpu_bank` | abstract LEF and Liberty views of a partition from its routed database, one corner a session (`VIEW_STAGE=place` writes estimates from the placed database) |
| `make scan-shift-bpu_bank` | scan shift simulation through every chain of a level's stitched netlist |
| `make check` | floorplan and scan chain check of every placed level |
| `make targets` | cells, SLVT share, utilization, outlines and channels of every level (`TARGETS_STAGE=placed` before routing) |
| `make flat-timing`, `make clock-skew` | setup and hold of the whole hierarchy from every level's final netlist and SPEF, and clock insertion and skew from the `clk` port to every register |
| `scripts/check_xprop.sh` | four-state simulation in Icarus: no control output unknown after reset |
| `signoff run signoff/bpu_index.toml` | full sign-off of one level; `bpu_bank` and `bpu_index` first, then `bpu_top` |
| `make signoff` | every level from synthesis to GDS, the sign-off run of each level, partitions first, then the targets, flat timing, clock tree, scan shift and four-state checks; it takes about four hours and fails at the end if any step failed |

Results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's model of the SRAM |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, the four-state check, the scan shift bench and the own checks' bad inputs |
| `scripts/` | own checks: floorplan and scan chains, scan shift, targets, flat timing, clock skew, bump sources |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS and views |
| `signoff/` | sign-off configurations; `*.limits.toml` are the locked limits |
| `doc/` | specification, interface, review table and integration notes |
| `eco/` | the update-merging revision as a patch on the RTL, applied to a copy by `make merged-rtl` |
| `runs/` | run table and records |

## Open items

- The top's static drop. The locked top limits give `fakeregfile_128x64` a power figure, which `signoff` refuses at the top because the SRAMs sit inside the partitions, so the top's `power` and `ir` checks cannot run. A scratch copy of the limits without that key passes power (275.5 mW) and gives 4.5% of drop on each rail against 2.2%, at the partitions' supply pins. The solver draws each partition's whole current at the middle of each of its M6 pins, which lies 3.9 um along the pin from the nearest M7 strap, and the M8 and M9 straps spread the bump current at up to 6.8 mV a segment (runs/route-2). M7 straps over the partitions' middles and wider M8 and M9 straps come next.
- The rebuilt top's two marginal misses: setup at `scan_out[21]` (-30.0 ps), whose path crosses from `u_bank3` at the east end to its port under the 625 ps budget that the functional mode gives scan ports, and the slew at `tag_e2[3]` and `tag_e2[6]` (349 ps), which take the index unit's request tag over a long wire. Registers beside the `u_index` pins and a tighter slew target after detailed routing come next (runs/route-2).
- The repair rounds of `flow/scripts/detail_route.tcl`, which reroute the nets of the last few violations, did not run at any level, since every router reached 0 on its own.
- The merged revision is a trial patch (`eco/merge.patch`, `make merged-rtl`) without a sign-off configuration.
- Mutant survivors: the bank's draw (`signoff run signoff/bpu_bank.toml --only mutants`) catches 30 of 30 and 20 of 20 on the current bench, with the phases of `test=queues` and `test=drops` for the update queue's oldest-match prefix and blocked-cycle count. The top's draw (`signoff run signoff/bpu_top.toml --only mutants`) now catches 29 of 30 and 17 of 20, since a last phase of `test=core_reset` drops `rst_n` for one cycle during discards and so catches the core reset of the top's `discarded` register. Its four survivors change no port in any cycle (runs/own-checks): `shift_load` held at 1 in entry 3 or 4 of a queue only clears the data of an empty entry, and the reset terms of `u_index.u_lookup_gate` and of a half's `u_forward_gate` only change the cycles in which registers load that are read with a valid bit. At the index unit, `rehash_valid_a` stuck at 1, which the new correction rule makes equivalent, survived an earlier draw, and that draw has not been run on the current bench. The bank and the top pass the mutant bars on the current bench, and the index unit passed them in its last run.
