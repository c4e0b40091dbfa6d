# Penafiel-BPU

Penafiel-BPU holds the weight tables and the trainer of a hashed perceptron branch predictor for one core's front end, in ASAP7 at 800 MHz. Fetch sends one lookup record a cycle and gets sixteen 64-bit weight rows back five cycles later. Retire sends up to four resolved branches a cycle, and the trainer applies saturating updates to the sixteen tables. An AHB-Lite slave gives software the threshold, the enables and the trained and dropped counts. The block is built as a top level (`bpu_top`), one index unit (`bpu_index`) and four copies of a weight bank (`bpu_bank`), with 38 SRAMs in all.

![bpu_top after detailed routing: four banks along the north edge, the index unit in the south row](doc/layout.png)

The design is not signed off. Release run 1 (runs/release-1) built every level of the base revision with `make signoff` from a clean checkout of `4e412d1` and an empty `build/`, from the frozen RTL of `701bb6d` to GDS. The base top was then rebuilt at `c9d35c3` with its clock balanced on extracted wires, and signed off at `e3d89e8` (runs/top-clock-1). The merged revision was routed at every level for the first time (runs/merged-1).

- `bpu_index` is signed off (`SIGNOFF PASS`, 27 checks, and 28 in its `--release` run; release run 1).
- `bpu_bank` passes 26 checks and is `SIGNOFF OPEN` on one: `goals`, for the die area (release run 1). The full update-merging rule needs a 116.64 um square bank, in which the merged bank places at 55.0% and the base at 38.9%.
- `bpu_top` is `SIGNOFF OPEN`: 27 checks pass, and `goals` (die area) and `levels` (the bank is open) are open (runs/top-clock-1). Clock insertion across the hierarchy is now 566.7 ps at SS (603.7 before) with 72.6 ps of skew, and flat timing passes in both modes at both corners.
- Merged revision: `bpu_bank-merged` passes 28 checks and is open on the die-area goal only; its loop training rate is 1,937.8 per 1,000 cycles. `bpu_top-merged` fails `clocks` (16 clock pins at 82.4 ps against 60 ps at TT) and `gatesim` (an assertion of the merged queue RTL fires before the first reset), and flat hold at FF misses by 3.7 ps. Its macro placement and power grid equal the base's (`make merged-frozen`).
- Own checks of the base pass but for the base bank's utilization (38.9% against 49 to 51%, for the shared outline). The merged hierarchy places 163,746 cells against about 108,000.

Each miss stands in `signoff/pending` with its figure and cause. Release 1.0 is not marked: no single `make signoff` run has yet built and signed off both revisions.

## Targets

Figures name the run that gave them: release run 1 is `make signoff` at `4e412d1` (runs/release-1); top-clock-1 is the base top rebuilt at `c9d35c3` and signed off at `e3d89e8`; merged-1 is the merged revision built at `c9d35c3` and signed off at `e3d89e8`.

| target | specification | base | merged |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 1.25 ns | bank +145.7 ps, index +38.8 ps (release-1), top +141.3 ps (top-clock-1) in sign-off; flat +40.9 ps | bank +26.4 ps (a port budget into the merge logic), forwarding loop +213.1 ps, fold +350.7 ps from registers; top +77.1 ps on the flow's extraction (merged-1) |
| hold at SS and FF, 10 ps uncertainty | met | bank +5.2 ps, index +11.5 ps (release-1), top +19.8 ps at FF (top-clock-1) in sign-off; flat +5.2 ps at FF | bank +10.4 ps at FF in sign-off; top passes `slack` in sign-off, flat -3.7 ps at FF through `u_index` (missed, merged-1) |
| lookup to rows | 5 cycles | 5 on every lookup (bench `test=lookup`) | 5 (same bench on the merged copy) |
| trained per 1,000 cycles, lookups idle | at least 1,700 | 1,856.5 | 1,996.0 |
| trained per 1,000 cycles, lookup every cycle | at least 800 | 886.4 | 1,132.7 |
| trained per 1,000 cycles, one-block loop | at least 900 | 1,000.4 | 1,937.8 (own goal at least 1,800) |
| cells as placed | about 108,000 | 102,170: bank 20,476 each, index 11,896, top 8,370 (window 97,200 to 118,800) | 163,746 (missed): bank 35,867 each, top 8,382 (merged-1) |
| SLVT share | at most 28% | 14.9% over the hierarchy as placed | 12.8% (merged-1) |
| insertion delay and skew across the hierarchy | 600 ps, 100 ps | 566.7 ps and 72.6 ps at SS, 364.4 and 58.0 ps at FF, flat from the `clk` port to every register and SRAM (top-clock-1) | not measured; sign-off `clocks` fails on clock slew at TT (merged-1) |
| static IR drop, 1.8 mW per SRAM | 3% a rail: 0.8% a partition, 2.2% top | bank 0.75%, index 0.67%, top 1.48% | bank 0.72%; top passes `ir` (merged-1) |
| power at TT on the bench workload | | bank 56.9 mW, index 42.0 mW, top 276.0 mW with the partitions | bank 61.1 mW (merged-1) |
| top outline | 2:1, channels at most 12 um | 500.26 x 250.29 um (goal at most 100,830 um2 missed), channels 10.37 to 11.07 um | the base's |
| bank outline | near square, 55% merged (about 50% base) | 116.64 x 116.64 um (goal at most 10,812 um2 missed), 38.9% as placed | the base's, 55.0% as placed (merged-1) |
| index outline | 3:2 at 53% | 101.09 x 67.50 um, 52.9% as placed | the base's index unit |
| routing layers, DRC | partitions M6, top M7, clean | every level 0 router violations; partitions and top pass `drc` | bank and top 0 router violations; bank passes `drc` (merged-1) |
| mutants caught, all and control | at least 85% and 70% | bank 30/30 and 20/20, index 29/30 and 15/20, top 29/30 and 17/20 | bank 28/30 and 19/20 |

## Outlines

The RTL is frozen at commit `701bb6d`. The outlines were fixed at that point from the placed base and a trial of the merge rule, and changed at closure for the index unit (53% at 3:2, with its SRAMs in one row) and the bank (sized for the full merge rule):

| level | die (um) | core (um) | placed base | placed merged |
|---|---|---|---|---|
| `bpu_top` | 500.256 x 250.290 (2:1) | 498.096 x 248.130 | channels 10.37 to 11.07 um | the base's |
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
| `make handoff` | the hand-off views of the base in `build/handoff`: the top's GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF at SS and FF and SDC by mode, and each partition's abstract, Liberty and port budgets, after the sign-off runs (doc/integration.rst) |
| `make merged-final-bpu_bank`, `make merged-final-bpu_top` | the merged revision (the RTL with `eco/merge.patch`) through the same flow in `build/merged`, with the base's index unit reused |
| `make merged-signoff` | the merged revision's sign-off runs (`signoff/bpu_bank-merged.toml`, `signoff/bpu_top-merged.toml`), the comparison of its macro placement and power grid with the base (`make merged-frozen`), and its targets, flat timing and clock tree |
| `scripts/check_xprop.sh` | four-state simulation in Icarus: no control output unknown after reset |
| `signoff run signoff/bpu_index.toml` | full sign-off of one level; `bpu_bank` and `bpu_index` first, then `bpu_top` |
| `make -j3 signoff` | every level from synthesis to GDS, the sign-off run of each level as soon as its views are built (`signoff-bpu_bank` and the like run one), then the targets, flat timing, clock tree, scan shift and four-state checks; both revisions take about six to seven hours on this machine (release run 1, base only, took about four), and it fails at the end if any step failed (`SIGNOFF_FLAGS=--record` writes the figures to runs/) |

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

- The outline goals of the bank and the top, and the base bank's utilization window, cannot hold with the full merge rule (review row DR-24). They stay in `signoff/pending`, with rows for the merged configurations too.
- Merged top: the clock slew miss at TT needs the tree builder to keep `core_reset_n` on a nearby leaf (or a clock slew repair after the tree); the assertion that `eco/merge.patch` adds needs a guard that waits for a reset, which changes the merged bank's synthesis and so rebuilds the merged revision; the ECO stage reads an edited clock net on an estimate, which left one hold path through `u_index` at +1.8 ps as extracted and -3.7 ps flat. Then `make merged-signoff` and the merged clock tree check run again (runs/merged-1).
- The merged hierarchy places 163,746 cells against about 108,000: the full merge rule costs about 12,600 cells a bank.
- `signoff run --release`: `bpu_index` passes; `bpu_bank` fails on its open die-area goal; the tops were not run. Release 1.0 is not marked, and no `make signoff` run has built both revisions in one go.
- A core reset that the synchronizer holds for one cycle can leave a table half one credit over its queue (review row DR-26). The fix changes the frozen RTL and is not made. The integration notes ask for `rst_n` low for at least three cycles.
- The repair rounds at the end of `flow/scripts/detail_route.tcl` have still not run on a real database: every level routed to 0 violations before them. The ECO stage's own rounds did run (runs/eco-1, runs/top-clock-1).
- Partition detailed routing is slow (the bank 7,109 s at seven threads, the merged bank 6,148 s at ten); the cause is not analysed.
