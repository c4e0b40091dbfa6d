# Penafiel-BPU

Penafiel-BPU holds the weight tables and the trainer of a hashed perceptron branch predictor for one core's front end, in ASAP7 at 800 MHz. Fetch sends one lookup record a cycle and gets sixteen 64-bit weight rows back five cycles later. Retire sends up to four resolved branches a cycle, and the trainer applies saturating updates to the sixteen tables. An AHB-Lite slave gives software the threshold, the enables and the trained and dropped counts. The block is built as a top level (`bpu_top`), one index unit (`bpu_index`) and four copies of a weight bank (`bpu_bank`), with 38 SRAMs in all.

![bpu_top after detailed routing: four banks along the north edge, the index unit in the south row](doc/layout.png)

The design is not signed off. Every level is built by `make` from the frozen RTL of `701bb6d` to GDS. In the closing runs of runs/closure-1 (flows of `67534fb` for the index unit to `7e1606f` for the top, sign-off limits as locked after the first full pass):

- `bpu_index` passes every sign-off check in its new 53% outline (`SIGNOFF PASS`, 28 checks).
- `bpu_bank` passes 27 checks, and `goals` is open on the die area alone. The full update-merging rule of the final RTL drop adds about 15,400 placed cells to a bank, seven times the estimate, and placed at 69.5% in the outline frozen at RTL freeze. Both revisions therefore share a 116.64 um square bank, in which the merged bank places at 55.0% and the base at 38.9%, and the top grows to 500.26 x 250.29 um. The locked outline goals of the bank and the top, and the base's utilization window, no longer state the outline, and stand in `signoff/pending`.
- The clock tree across the hierarchy misses its limits at SS (624.4 ps of insertion and 113.3 ps of skew, against 600 and 100 ps) on the top that grew with the bank row, and the cause has not been analysed yet. Flat timing passes in both modes.
- `bpu_top` fails two checks. `drc` finds 35 markers of one via rule (V7.AUX.1) beside `u_bank1`, not yet analysed. Hold at FF misses by 4.5 ps on one scan input (`scan_in[21]` to `u_bank3`), a short path that the new north-edge scan ports made. Its drop passes at 1.48% against 2.2%, and the setup and slew misses of route-2 are gone. The ECO stage now repairs hold under a 10 ps floor at the top. In a trial on a copy of the routed top it added 16 buffers and routed clean, with hold at +18.1 ps at FF on the flow's extraction, but the top has not been rebuilt and signed off with it.

Each miss stands in `signoff/pending`, and each figure below names the run record in [runs/](runs/index.rst) that gave it. The merged revision has its RTL (`eco/merge.patch`), bench and model, and a placed and globally routed trial, but no sign-off configuration yet.

## Targets

| target | specification | measured | where |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +145.7 ps, index +38.8 ps, top +129.9 ps in sign-off; flat +40.9 ps | runs/closure-1 |
| hold at SS and FF, 10 ps uncertainty | met | bank +5.2 ps, index +11.5 ps; top -4.5 ps at FF on `scan_in[21]`; flat +5.2 ps at FF | runs/closure-1 |
| lookup to rows | 5 cycles | 5 on every lookup (bench `test=lookup`) | `make ci` |
| trained per 1,000 cycles, lookups idle | at least 1,700 | 1,856.5 base, 1,996.0 merged | bench `test=workload`, runs/closure-1 |
| trained per 1,000 cycles, lookup every cycle | at least 800 | 886.4 base, 1,132.7 merged | bench `test=workload` |
| trained per 1,000 cycles, one-block loop | at least 900 | 1,000.4 base, 1,937.8 merged | bench `test=workload`, `test=loops` |
| cells as placed | about 108,000 | 102,170 base: bank 20,476 each, index 11,896, top 8,370 (window 97,200 to 118,800) | `make targets`, runs/closure-1 |
| SLVT share | at most 28% | 14.9% over the hierarchy as placed | `make targets` |
| insertion delay and skew across the hierarchy | 600 ps, 100 ps | 624.4 ps and 113.3 ps at SS, missed (397.4 ps and 78.2 ps at FF), flat from the `clk` port to every register and SRAM | `make clock-skew`, runs/closure-1 |
| static IR drop, 1.8 mW per SRAM | 3% a rail: 0.8% a partition, 2.2% top | bank 0.75%, index 0.67%, top 1.48% | runs/closure-1 |
| top outline | 2:1, channels at most 12 um | 500.26 x 250.29 um (goal at most 100,830 um2 missed), channels 10.37 to 11.07 um | `make targets`, runs/closure-1 |
| bank outline | near square, 55% merged (about 50% base) | 116.64 x 116.64 um (goal at most 10,812 um2 missed), 55.0% merged, 38.9% base as placed | `make targets`, runs/closure-1 |
| index outline | 3:2 at 53% | 101.09 x 67.50 um, 52.9% as placed | `make targets`, runs/closure-1 |
| routing layers, DRC | partitions M6, top M7, clean | every level 0 router violations; partitions pass `drc`; top 35 markers of V7.AUX.1 | runs/closure-1 |

## Outlines

The RTL is frozen at commit `701bb6d`. The outlines were fixed at that point from the placed base and a trial of the merge rule, and changed at closure for the index unit (53% at 3:2, with its SRAMs in one row) and the bank (sized for the full merge rule):

| level | die (um) | core (um) | placed base | placed merged |
|---|---|---|---|---|
| `bpu_top` | 500.256 x 250.290 (2:1) | 498.096 x 248.130 | channels 10.37 to 11.07 um | not built |
| `bpu_bank` | 116.640 x 116.640 | 114.480 x 114.480 | 38.9% | 55.0% |
| `bpu_index` | 101.088 x 67.500 (3:2) | 98.928 x 65.340 | 52.9% | unchanged |

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of every level, the bank through placement with the floorplan and scan checks and its scan shift simulation, `signoff run --early` on every level, and the four-state reset check |
| `make final-bpu_index` | one level from synthesis to the routed, filled database, its netlist, SPEF and GDS, each stage redone only when the content of its inputs changes |
| `make views-bpu_bank` | abstract LEF and Liberty views of a partition from its routed database, one corner a session (`VIEW_STAGE=place` writes estimates from the placed database) |
| `make scan-shift-bpu_bank` | scan shift simulation through every chain of a level's stitched netlist |
| `make check` | floorplan and scan chain check of every placed level |
| `make targets` | cells, SLVT share, utilization, outlines and channels of every level, counted on the placed databases (`TARGETS_STAGE=final` reads the routed ones) |
| `make flat-timing`, `make clock-skew` | setup and hold of the whole hierarchy from every level's final netlist and SPEF, and clock insertion and skew from the `clk` port to every register |
| `scripts/check_xprop.sh` | four-state simulation in Icarus: no control output unknown after reset |
| `signoff run signoff/bpu_index.toml` | full sign-off of one level; `bpu_bank` and `bpu_index` first, then `bpu_top` |
| `make -j3 signoff` | every level from synthesis to GDS, the sign-off run of each level as soon as its views are built (`signoff-bpu_bank` and the like run one), then the targets, flat timing, clock tree, scan shift and four-state checks; it takes about four hours and fails at the end if any step failed (`SIGNOFF_FLAGS=--record` writes the figures to runs/) |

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

- Top hold at FF, -4.5 ps on `scan_in[21]` to `u_bank3/scan_in[0]`. The ECO stage's hold floor of 10 ps at the top repaired it to +18.1 ps on the flow's extraction in a trial on a copy of the routed database, routed clean (runs/closure-1). The next top build will carry it.
- Top `drc`: 35 markers of V7.AUX.1 beside `u_bank1`, found with the new grid and not yet analysed.
- The outline goals of the bank and the top, and the base bank's utilization window, cannot hold with the full merge rule (review row DR-24). They stay in `signoff/pending`.
- The merged revision has no sign-off configuration, build folder or routed database yet, and its `signoff` runs and hand-off views are still to come.
- A core reset that the synchronizer holds for one cycle can leave a table half one credit over its queue (review row DR-26). The fix changes the frozen RTL and is not made.
- The top's flat timing and clock skew (`make flat-timing`, `make clock-skew`) and the index unit's mutant survivors are in runs/closure-1 and runs/own-checks. The bank's and the top's draws pass their bars, and the index unit's six survivors change no top port.
