# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal routed](runs/batur_cal_routed.png)

Both levels are signed off with **SIGNOFF PASS** from the machine's `signoff` command.
The figures come from run 12: one `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` on a clean clone of commit 7469e08 with an empty build folder, which built both levels to GDS and ended with SIGNOFF PASS at both levels; of the project's own steps all passed but one, the CLK_S skew across the block (0.858 ns at the slow corner against 0.8, listed in signoff/pending with its cause).
Run 12 is the first with the two tap stores 1.92 um apart; run 11 (commit 0353512, the stores abutted) passed every step, but its GDS holds 101 M1.b and 2 NW.b1 markers between the stores that sign-off's drc does not count (below).
The partition is the same in both runs.
runs/closure_signoff.rst records runs 09 to 13; runs/signoff.csv holds run 12's recorded figures.

The tree from commit fec6504 on changes the top's flow and the partition's views, and has no passing sign-off run on record yet: the CLK_S groups are balanced after the tree and again on extracted wires (flow/lib/clock_balance.tcl), the top's core stands inside its die so that no shape reaches past it, the partition's views time their data inputs at 1.2 ns of input slew, and scripts/outline_check.py checks every shape of both levels against their outlines.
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
CI figures come from `.ci/run` on a clean clone with an empty HOME (commit 7469e08, whose code and flow equal this tree's: 9 passed, 0 failed, 20.7 minutes, on a machine shared with run 12).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 | bench `workload` |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 | bench `workload` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | `chan_cal` 30 of 30, 19 of 20; `batur_cal` 29 of 30, 18 of 20 | run 12 |
| Coverage | 90% of lines and branches | `chan_cal` 99.3%, 97.8%; `batur_cal` 98.8%, 97.2% | run 12 |
| Size | about 69,500 cells and ten SRAMs | 4 x 14,367 + 10,551 = 68,019 cells at synthesis, ten SRAMs | run 12 |
| Setup, every corner, 5% OCV, 250 ps | no negative slack | `chan_cal` +0.494 ns; `batur_cal` +0.773 ns (both slow, `func`) | run 12 |
| Hold, every corner, both modes | no negative slack | `chan_cal` +0.114 ns (fast, `shift`); `batur_cal` +0.106 ns (fast, both modes) | run 12 |
| Hold-repair cells | at most 8% of cell area per level | `chan_cal` 3.73% (SRAM pins 1.45%, scan 1.48%, other 0.79%, DCLK transfer 0); top's own logic 3.83% (SRAM pins 0.57%, scan 1.37%, CLK_RING 0.15%, other 1.74%, DCLK transfer 0) | run 12 |
| CLK_S insertion | at most 5.1 ns | 3.961 ns at the slow corner (partition alone 1.790 ns) | run 12 |
| CLK_S skew | 0.5 ns in a partition, 0.8 ns across the block | 0.245 ns in each partition; across the block **0.858 ns (slow), a miss**, 0.541 ns (typ), 0.406 ns (fast) | run 12 |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | 0.693 to 0.703 ns, skew 0.075 to 0.076 ns (slow, at the top); transfer L_S - L_D 2.626 to 2.946 ns, in windows of about 0.06 to 4.95 ns | run 12 |
| Partition outline | 3:1, long side east-west, 53% | 1807.405 x 605.075 um; 53.2% at global placement (54.1% with the placer's buffers), 58.5% final | run 12 |
| Top band and channels | 53% in the band; plain channels at most 40 um | band 54.7% at placement (56.8% with the placer's buffers), 62.9% final; plain channels 37.52 um, side channels 39.84 um | run 12 |
| Static IR drop | 3% per rail (2% partition, 1% top) | `chan_cal` VDD 0.110%, VSS 0.106%; top VDD 0.164%, VSS 0.129%; summed VDD 0.274%, VSS 0.234% | run 12 |
| Power on the workload | reported | `chan_cal` 48.76 mW; `batur_cal` 212.65 mW | run 12 |
| DRC, LVS | clean | both levels 0 markers, LVS clean, 0 router violations; the kit's deck on the two tap stores as placed 0 markers | run 12 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes and verification plan (doc/).
- Reference model with its tests (model/, tests/model).
- Top-level testbench with twelve runs (one in test mode), passing on the RTL at both levels, and from random and all-ones starts on every netlist (sign-off `gatesim`).
- Both levels signed off (run 12, recorded in runs/signoff.csv) and release 1.0 (`--release`, the layouts of runs 09 to 11), with the hand-off views, capture masks and manifest (`make handoff`).
- The project's own checks (scan shift through every chain, four-state reset run, flat timing, clock insertion and skew, utilization, hold area by cause, IR split, the proof of the shift-mode false paths, the kit's deck on the two tap stores, and from commit 0f94000 the outline check), each seen to fail on a bad input, run from `make signoff`; flat timing fails on any negative slack, and its bad input includes a netlist that really misses.
- RTL freeze at commit 3ab1ca3, and the outline frozen in the flow settings and held by the floorplan checks.
- One `make signoff` from a clean checkout and an empty build folder: SIGNOFF PASS at both levels, with every own check in run 11 (stores abutted) and all but the CLK_S skew across the block in run 12.

Open:

- Four mutants of the sign-off's draw survive, and no port shows them (`chan_cal`: the block control's held-stage load condition; `batur_cal`: the drain buffer's unreset data, the monitor's accumulate condition, the engine's `found` load condition); the verification plan gives the reason for each.
- CLK_S skew across the block is 0.858 ns at the slow corner in run 12, against 0.8 (signoff/pending `clk_s_skew_across_block`): the free CLK_S registers came out about 0.2 ns later than in run 11 while the gradient unit's two gated branches did not (0.27 and 0.05 ns early), and the buffers before each partition's CLK_S pin were sized only at the tree stage. The balance step of commit fec6504 addresses both; it has no sign-off run on record yet.
- The second repair round of the top undoes setup: run 13 ends it at -0.513 ns in the flow's extracted timing, through fanout buffers that `repair_design` placed on nets without parasitics.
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
