# Penafiel-BPU

Penafiel-BPU holds the weight tables and the trainer of a hashed perceptron branch predictor for one core's front end, in ASAP7 at 800 MHz. Fetch sends one lookup record a cycle and gets sixteen 64-bit weight rows back five cycles later. Retire sends up to four resolved branches a cycle, and the trainer applies saturating updates to the sixteen tables. An AHB-Lite slave gives software the threshold, the enables and the trained and dropped counts. The block is built as a top level (`bpu_top`), one index unit (`bpu_index`) and four copies of a weight bank (`bpu_bank`), with 38 SRAMs in all.

![bpu_top after detailed routing: four banks along the north edge, the index unit in the south row](runs/img/release-7-top.png)

Release 1.2 is signed off. It is built from commit `6a5af67` by release run 7 (runs/release-7): `make -j6 -O signoff RELEASE=1 SIGNOFF_CORES=4` from a clean checkout with an empty `build/`, both revisions, in 16,663 s (4 h 38 min) from the start on 15 cores, within the five hours set for it, without a stop.

- `signoff run --release` gives `SIGNOFF PASS` at `bpu_index`, `bpu_bank`, `bpu_bank-merged`, `bpu_top` and `bpu_top-merged` (34 checks each).
- Own checks pass but for one: the base bank's utilization, 38.9% against 49 to 51%, listed in `signoff/pending`. `make merged-frozen` passes at the bank and the top.

Release 1.1 was commit `808f3b9` (release run 6). Changed since then:

- The top's post-route ECO lets a partition's clock chain lose its last delay buffer. It keeps a chain's first delay buffer only where the net that feeds the chain spans more than 10 um, as a branch does; a partition's tap net spans under 5 um (specification, "Clock tree"). The merged hierarchy's flat register skew at SS falls from 103.4 ps to 84.8 ps (runs/top-eco-clock-2, runs/release-7). The base top's ECO makes the same edits as before.
- The ECO's log line that counts delay buffers moved between a branch and its groups no longer undercounts where a late group stays late. No cell changes.
- Documents: status reads after a core reset, the take-up and threshold of a waiting update pair, `lookup_ready` and the enables, the clock period range for the transfers, clocks stopped outside reset, the crossing of the stale flag, and the built top outline.

## Targets

Every figure comes from release run 7, which signed off release 1.2 (`6a5af67`, runs/release-7, runs/signoff.csv).

| target | specification | base | merged |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +162.6 ps, index +54.0 ps, top +116.9 ps in sign-off; flat +57.5 ps | bank +37.0 ps, top +93.9 ps in sign-off; flat +57.5 ps |
| hold at SS and FF, 10 ps uncertainty | met | bank +6.9 ps, index +6.8 ps, top +17.5 ps at FF in sign-off; flat +6.8 ps at FF | bank +11.9 ps, top +12.9 ps at FF in sign-off; flat +6.8 ps at FF |
| lookup to rows | 5 cycles | 5 on every lookup (bench `test=lookup`) | 5 (same bench on the merged copy) |
| trained per 1,000 cycles, lookups idle | at least 1,700 | 1,856.5 | 1,996.0 |
| trained per 1,000 cycles, lookup every cycle | at least 800 | 886.4 | 1,132.7 |
| trained per 1,000 cycles, one-block loop | at least 900 | 1,000.4 | 1,937.8 (own goal at least 1,800) |
| cells as placed | about 108,000 | 102,362: bank 20,523 each, index 11,899, top 8,371 (window 97,200 to 118,800) | 164,141 against the corrected plan of 169,960: bank 35,966 each, top 8,378 |
| SLVT share | at most 28% | 14.9% over the hierarchy as placed | 13.1% |
| insertion delay and skew across the hierarchy | 600 ps, 100 ps | 576.4 ps and 72.7 ps at SS, 363.0 and 62.1 ps at FF, flat from the `clk` port to every register and SRAM | 570.6 ps and 84.8 ps at SS, 362.6 and 69.5 ps at FF |
| static IR drop, 1.8 mW per SRAM | 3% a rail: 0.8% a partition, 2.2% top | bank 0.76%, index 0.66%, top 1.48% | bank 0.75%; top 1.48% |
| power at TT on the bench workload | | bank 56.9 mW, index 42.0 mW, top 276.0 mW with the partitions | bank 61.1 mW; top 292.8 mW with the partitions |
| top outline | 2:1, channels at most 12 um | 500.26 x 250.29 um (at most 125,210 um2), channels 10.37 to 11.07 um | the base's |
| bank outline | near square, 55% merged (about 50% base) | 116.64 x 116.64 um (at most 13,605 um2), 38.9% as placed | the base's, 55.1% as placed |
| index outline | 3:2 at 53% | 101.09 x 67.50 um, 52.9% as placed | the base's index unit |
| routing layers, DRC | partitions M6, top M7, clean | every level 0 router violations; every level passes `drc` | bank and top 0 router violations; bank passes `drc`; top passes `drc` |
| mutants caught, all and control | at least 85% and 70% | bank 30/30 and 20/20, index 29/30 and 15/20, top 29/30 and 17/20 | bank 28/30 and 19/20; top 30/30 and 18/20 |

## Outlines

The RTL is frozen at commit `701bb6d`. The outlines were fixed at that point from the placed base and a trial of the merge rule, and changed at closure for the index unit (53% at 3:2, with its SRAMs in one row) and the bank (sized for the full merge rule):

| level | die (um) | core (um) | placed base | placed merged |
|---|---|---|---|---|
| `bpu_top` | 500.256 x 250.290 (2:1) | 498.096 x 248.130 | channels 10.37 to 11.07 um | the base's |
| `bpu_bank` | 116.640 x 116.640 | 114.480 x 114.480 | 38.9% | 55.1% |
| `bpu_index` | 101.088 x 67.500 (3:2) | 98.928 x 65.340 | 52.9% | unchanged |

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys with `read_slang`, SymbiYosys with Yices, KLayout, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of every level, the bank through placement with the floorplan and scan checks and its scan shift simulation, `signoff run --early` on every level, the four-state reset check and the reset proof |
| `make final-bpu_index` | one level from synthesis to the routed, filled database, its netlist, SPEF and GDS, each stage redone only when the content of its inputs changes |
| `make views-bpu_bank` | abstract LEF and Liberty views of a partition from its routed database, one corner a session (`VIEW_STAGE=place` writes estimates from the placed database) |
| `make scan-shift-bpu_bank` | scan shift simulation through every chain of a level's stitched netlist |
| `make check` | floorplan and scan chain check of every placed level |
| `make targets` | cells, SLVT share, utilization, outlines and channels of every level, counted on the placed databases (`TARGETS_STAGE=final` reads the routed ones) |
| `make flat-timing`, `make clock-skew` | setup and hold of the whole hierarchy from every level's final netlist and SPEF, and clock insertion and skew from the `clk` port to every register |
| `make handoff` | the hand-off views of the base in `build/handoff`: the top's GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF at SS and FF and SDC by mode, and each partition's abstract, Liberty and port budgets, after the sign-off runs (doc/integration.rst) |
| `make merged-final-bpu_bank`, `make merged-final-bpu_top` | the merged revision (the RTL with `eco/merge.patch`) through the same flow in `build/merged`, with the base's index unit reused |
| `make merged-signoff` | the merged revision's sign-off runs (`signoff/bpu_bank-merged.toml`, `signoff/bpu_top-merged.toml`), the comparison of its macro placement and power grid with the base (`make merged-frozen`), and its targets, flat timing and clock tree |
| `scripts/check_xprop.sh` | four-state simulation in Icarus: no control output unknown after reset |
| `make reset-proof` | k-induction proof of the credit loop through core resets of every width, on the base and the merged revision at the queue depth of 20, and the required failure on `tests/cases/dr26_credit_register.patch` (about 13 minutes on a shared machine) |
| `make bench-short-reset` | the bench's short core reset case alone, one-cycle and two-cycle pulses in runs of their own |
| `make compare-builds OTHER_BUILD_DIR=DIR` | each stage of `COMPARE_LEVEL` (default `bpu_top`) against the same level in another build folder: bytes, and for databases whose bytes differ their DEF, guides and access points |
| `signoff run signoff/bpu_index.toml` | full sign-off of one level; `bpu_bank` and `bpu_index` first, then `bpu_top` |
| `make -j6 -O signoff RELEASE=1 SIGNOFF_CORES=4` | both revisions at every level from synthesis to GDS in one make: each level's figures recorded to runs/signoff.csv by its figure checks (`record-bpu_bank` and the like), then its `--release` run (`signoff-bpu_bank` and the like), the targets, flat timing, clock tree, drop, scan shift, four-state and reset-proof checks and the hand-off views of both revisions. The merged revision runs first and at full priority (`SIGNOFF_REVISIONS=base` leaves it out). Without `RELEASE=1` each level gets one plain sign-off run (`SIGNOFF_FLAGS=--record` writes its figures). The target fails at the end if any step failed, and a failed sign-off run leaves its status in `build/signoff/failed`. |
| `make merged-rmw-paths` | the worst setup path at SS of each read-modify-write and fold region of the merged bank, from its routed database |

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
| `formal/` | the proof of the credit loop through core resets (`make reset-proof`) |
| `eco/` | the update-merging revision as a patch on the RTL, applied to a copy by `make merged-rtl` |
| `runs/` | run table and records |

## Open items

- The base bank's utilization window cannot hold with the outline that the full merge rule needs (review row DR-24): 38.9% as placed against 49 to 51%, listed in `signoff/pending`.
- The merged hierarchy places 164,141 cells. The full merge rule costs about 15,500 cells a bank where the requirements estimate 2,200, so the merged plan is corrected to 169,960 cells from the measured growth (`make merged-size`).
- The bank's handling of an update that arrives while it clears its rows after a reset (lost to the clearing write, credit returned) is stated in the specification but not checked, because no input at the top's ports can make one arrive (review row DR-30). The last cycle of each transfer wait after a reset rests on its derivation, because RTL simulation shows no late synchronizer stage. The other reset details of that row are checked by the bench under `make bench`, by name inside the design, so sign-off's bench runs do not include them.
- The merged revision's credit proof takes the last-flag result of its queue proof as an assumption and checks one half a task (runs/reset-credits-1, "Merged revision at depth 20").
- The tops' databases do not repeat byte for byte, because the pin access points are numbered in an order that changes from run to run (most likely the order in which the pin access threads finish). Two builds of each top are equal in DEF, guides and access points by place at every stage (runs/determinism-1). A routed repair pass of the ECO stage can still differ between runs on the same bytes, since the resizer leaves a varying set of untouched nets without wires; the merged top no longer routes such a pass, and the base top's passes came out equal in the one comparison made.
- Partition detailed routing takes 2,242 to 3,318 s a partition in a release run (runs/release-7), and the tops' sign-off `drc` 5,575 and 6,238 s, 1.7 times as long as in release run 6 on layouts of the same size. The cause of the slower `drc` was not traced.
- The top's clock tree still reads the branch wires across the index unit short when it balances on global routes; the post-route ECO corrects for it (runs/top-eco-clock-1).
