# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal routed](runs/batur_cal_routed.png)

Both levels are signed off with **SIGNOFF PASS** from the machine's `signoff` command.
The current tree's latest run is run 14: one `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` on a clean clone of commit fec6504 with an empty build folder, which ended in SIGNOFF PASS for `chan_cal` and **SIGNOFF FAIL for `batur_cal`** on one item, setup at the slow corner in `func` (-0.652 ns over 7 endpoints of the engine, listed in signoff/pending with its cause); the targets table gives its figures.
Before it, run 12 (commit 7469e08) ended with SIGNOFF PASS at both levels and one own step missed, the CLK_S skew across the block (0.858 ns at the slow corner against 0.8), which run 14 meets (0.459 ns).
Run 12 is the first with the two tap stores 1.92 um apart; run 11 (commit 0353512, the stores abutted) passed every step, but its GDS holds 101 M1.b and 2 NW.b1 markers between the stores that sign-off's drc does not count (below).
The partition is the same in both runs.
runs/closure_signoff.rst records runs 09 to 14; runs/signoff.csv holds run 12's recorded figures, the last run that passed at both levels.

The tree from commit fec6504 on changes the top's flow and the partition's views, and has no passing sign-off run on record yet (run 14 misses setup at the top): the CLK_S groups are balanced after the tree and again on extracted wires (flow/lib/clock_balance.tcl), the top's core stands inside its die so that no shape reaches past it, the partition's views time their data inputs at 1.2 ns of input slew, and scripts/outline_check.py checks every shape of both levels against their outlines.
Run 13, a trial top build on run 12's partition, brings the spread of all CLK_S groups from 0.709 to 0.271 ns at the tree stage and to 0.335 ns after routing (slow, the flow's parasitics), and passes the outline check; its second repair round leaves -0.513 ns of setup in the flow's own extracted timing (runs/closure_signoff.rst, Run 13).

The RTL is frozen at commit 3ab1ca3, and both outlines are frozen in the flow settings: the partition is 1807.405 x 605.075 um (1,093,616 um2 against the goal of 1,094,000) and the top die 1887.085 x 2816.10 um (5,314,220 um2 against 5,315,000).
From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Release 1.0

Release 1.0 is the tree of commit 3843d29, with the tap stores abutted; its layouts were first those of runs 09 (partition) and 10 (top), and run 11 rebuilt the same layouts from an empty build folder.
`signoff run signoff/chan_cal.toml --release` and `signoff run signoff/batur_cal.toml --release` both end in SIGNOFF PASS on them.
The tree after it moves the tap stores apart (run 12); `--release` passes at both levels on run 12 too, but the tree is not released, since it misses the CLK_S skew across the block.
Release 1.0 has two layout faults that an integrator must not take on: its tap stores abut (101 M1.b and 2 NW.b1 markers from the kit's deck between them, run 11), and its top's GDS and abstract reach past the die (TopMetal1 0.63 um past the south and north edges, cells' layers up to 0.39 um, from the rows and rail vias on the die's edge; the outline check's figures on run 12's identical-outline layout).
No release follows it yet.
`make handoff` writes every view of both levels and build/handoff/MANIFEST.txt; doc/integration.rst is the integrator's guide, with the figures of run 11.

## Targets and results

Sign-off items come from the machine's `signoff`; clock, utilization, hold-area, IR and flat-timing figures from the project's own scripts.
CI figures come from `.ci/run` on a clean clone with an empty HOME (commit e0a0173, whose code and flow equal this tree's: 9 passed, 0 failed, 15.8 minutes, on a machine shared with run 14).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 | bench `workload` |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 | bench `workload` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | `chan_cal` 30 of 30, 19 of 20; `batur_cal` 29 of 30, 18 of 20 | run 14 |
| Coverage | 90% of lines and branches | `chan_cal` 99.3%, 97.8%; `batur_cal` 98.8%, 97.2% | run 14 |
| Size | about 69,500 cells and ten SRAMs | 4 x 14,367 + 10,551 = 68,019 cells at synthesis, ten SRAMs | run 14 |
| Setup, every corner, 5% OCV, 250 ps | no negative slack | `chan_cal` +0.494 ns; `batur_cal` **-0.652 ns, a miss** (both slow, `func`; +0.908 typ, +1.083 fast; run 12 +0.773) | run 14 |
| Hold, every corner, both modes | no negative slack | `chan_cal` +0.114 ns (fast, `shift`); `batur_cal` +0.062 ns (fast, `shift`), +0.101 ns (fast, `func`) | run 14 |
| Hold-repair cells | at most 8% of cell area per level | `chan_cal` 3.73% (SRAM pins 1.45%, scan 1.48%, other 0.79%, DCLK transfer 0); top's own logic 2.07% (SRAM pins 0.58%, scan 1.14%, CLK_RING 0.12%, other 0.23%) | run 14 |
| CLK_S insertion | at most 5.1 ns | 4.095 ns at the slow corner (partition alone 1.790 ns) | run 14 |
| CLK_S skew | 0.5 ns in a partition, 0.8 ns across the block | 0.245 ns in each partition; across the block 0.459 ns (slow), 0.270 ns (typ), 0.125 ns (fast); run 12 missed at 0.858 ns (slow) | run 14 |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | 0.693 to 0.703 ns, skew 0.075 to 0.076 ns (slow, at the top) | run 14 |
| Partition outline | 3:1, long side east-west, 53% | 1807.405 x 605.075 um; 53.2% at global placement (54.1% with the placer's buffers), 58.5% final | run 14 |
| Top band and channels | 53% in the band; plain channels at most 40 um | band 54.9% at placement, 62.5% final; plain channels 37.52 um, side channels 39.84 um | run 14 |
| Static IR drop | 3% per rail (2% partition, 1% top) | `chan_cal` VDD 0.110%, VSS 0.106%; top VDD 0.103%, VSS 0.153%; summed VDD 0.213%, VSS 0.259% | run 14 |
| Power on the workload | reported | `chan_cal` 48.76 mW; `batur_cal` 212.55 mW | run 14 |
| DRC, LVS | clean | both levels 0 markers, LVS clean, 0 router violations; the kit's deck on the two tap stores as placed 0 markers (run 12); every shape inside the die at both levels (run 14) | run 12, 14 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes and verification plan (doc/).
- Reference model with its tests (model/, tests/model).
- Top-level testbench with twelve runs (one in test mode), passing on the RTL at both levels, and from random and all-ones starts on every netlist (sign-off `gatesim`).
- Both levels signed off in run 12 (recorded in runs/signoff.csv) and release 1.0 (`--release`, the layouts of runs 09 to 11), with the hand-off views, capture masks and manifest (`make handoff`).
- The project's own checks (scan shift through every chain, four-state reset run, flat timing, clock insertion and skew, utilization, hold area by cause, IR split, the proof of the shift-mode false paths, the kit's deck on the two tap stores, and from commit 0f94000 the outline check), each seen to fail on a bad input, run from `make signoff`; flat timing fails on any negative slack, and its bad input includes a netlist that really misses.
- RTL freeze at commit 3ab1ca3, and the outline frozen in the flow settings and held by the floorplan checks.
- One `make signoff` from a clean checkout and an empty build folder: SIGNOFF PASS at both levels, with every own check in run 11 (stores abutted) and all but the CLK_S skew across the block in run 12.

Open:

- Four mutants of the sign-off's draw survive, and no port shows them (`chan_cal`: the block control's held-stage load condition; `batur_cal`: the drain buffer's unreset data, the monitor's accumulate condition, the engine's `found` load condition); the verification plan gives the reason for each.
- The top misses setup in run 14 (signoff/pending `top_setup_second_repair_round`): -0.652 ns at the slow corner in `func` on 7 endpoints of the engine. The top's second repair round put `sg13g2_buf_1` fanout buffers on a 0.243 pF net while repairing on nets without parasitics; after its first round the flow read +0.404 ns there, and nothing repairs setup after the second round's routing.
- CLK_S skew across the block: run 12 missed at 0.858 ns (slow) because the free CLK_S registers came out about 0.2 ns later than in run 11 while the gradient unit's two gated branches did not, and the buffers before each partition's CLK_S pin were sized only at the tree stage. The balance step of commit fec6504 brings it to 0.459 ns in run 14, which fails on setup, so no passing run of that tree shows it yet.
- Through the partition's views of run 12 the top read up to 0.26 ns more setup on the code ports than flat timing of both netlists, since the views were timed at zero input slew; the views now take 1.2 ns. The views drop the SDC's 5% derates (write_timing_model keeps none), and the top reads hold through them up to 0.034 ns better on the code pins than flat timing (a helper's reading of run 12, not yet in a check).
- The repeated blocks that `duplicates` lists in flow/lib/clock_balance.tcl (the two chain-insertion procedures) and flow/lib/eco_shift.tcl (~ eco.tcl) stay, since the flow ran with them.
- Sign-off's drc does not count markers between the shapes of two of the kit's SRAMs (signoff/pending `tap_store_spacing_drc`, a 'tool:' row): run 11's top, with the tap stores abutted, passed drc while its marker files held 101 M1.b and 2 NW.b1 markers between them; `signoff run --only drc` of signoff 1.6d on run 11's layout, tried again, counted 0 violations with the same 101 and 2 markers in its marker files. The stores now stand 1.92 um apart, and scripts/store_pair_drc.py, the kit's deck on the two stores as placed, stands in for drc there (run 12: 0 markers; 101 M1.b on its bad input with the stores abutted).
- One model test is a listed miss: an injected one-half gain error does not settle within 1 LSB of the copy (signoff/pending `model_gain_settling`).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through placement of both levels (the top on the partition's placed views), `signoff run --early` on the placed partition and on the synthesized top, and the floorplan checks together with their runs on bad inputs, and ends with a count of passed and failed steps.

The sign-off command, which takes both levels to GDS first if they are not built:

    make NUM_CORES=8 signoff SIGNOFF_ARGS=--record

It runs `signoff run` on `chan_cal` and then on `batur_cal`, each level's own checks (scan shift through every chain, hold-repair area by cause, utilization and channels, IR drop against each level's share, flat timing across the hierarchy, clock insertion and skew, the proof of the shift-mode false paths, every shape of the GDS and the abstract against the die, and at the top the kit's deck on the two tap stores as placed), the four-state reset run, and every own check once more on a bad input, where it must fail (scripts/signoff_all.sh, described in the verification plan). `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

Misses that are not yet fixed stand in signoff/pending with their figures.

Other targets:

| Target | What it builds |
|---|---|
| `make synth-chan_cal`, `make place-chan_cal`, `make final-chan_cal` | the partition through synthesis, placement or GDS, in build/flow/chan_cal |
| `make views-chan_cal` | the partition's LEF, and Liberty and SPEF for each corner, one corner per session, from the routed partition (`CHAN_VIEW_SOURCE=3_place` for placed views) |
| `make place-batur_cal`, `make final-batur_cal` | the top on the partition's views |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF per corner, netlists with and without physical-only cells, resolved and source SDC of each mode, and the capture masks of both levels, with build/handoff/MANIFEST.txt |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make images` | the layout pictures |
| `make test-model` | the model tests |

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, review table, verification plan |
| rtl/ | SystemVerilog, with kit cells and SRAMs behind wrappers in rtl/lib |
| tb/ | top-level testbench, scan-shift and four-state benches |
| model/ | Python reference model and vector generator |
| tests/ | model tests, and vectors written by the generator in tests/cases |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and scripts by level |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table, run records and layout pictures |
