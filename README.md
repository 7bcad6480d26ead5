# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal routed](runs/batur_cal_routed.png)

Both levels are signed off with **SIGNOFF PASS** from the machine's `signoff` command, and with `--release` (release 1.0, below).
The figures come from run 11: one `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` on a clean clone of commit 0353512 with an empty build folder, which built both levels to GDS and ended with SIGNOFF PASS at both levels and 26 of 26 steps passed (152.9 minutes of wall time: 83 of build, 70 of checks).
Its layouts, netlists, views and recorded figures are those of runs 09 (partition) and 10 (top), on which release 1.0 was first signed off.
runs/closure_signoff.rst records runs 09 to 11; runs/signoff.csv holds the recorded figures.

The RTL is frozen at commit 3ab1ca3, and both outlines are frozen in the flow settings: the partition is 1807.405 x 605.075 um (1,093,616 um2 against the goal of 1,094,000) and the top die 1887.085 x 2816.10 um (5,314,220 um2 against 5,315,000).
From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Release 1.0

Release 1.0 is the tree of commit 3843d29; its layouts were first those of runs 09 (partition) and 10 (top), and run 11 rebuilt the same layouts from an empty build folder on a tree that differs from it in one README line.
`signoff run signoff/chan_cal.toml --release` and `signoff run signoff/batur_cal.toml --release` both end in SIGNOFF PASS on the layouts of run 11, as on those of runs 09 and 10.
`make handoff` writes every view of both levels and build/handoff/MANIFEST.txt; doc/integration.rst is the integrator's guide.

## Targets and results

Sign-off items come from the machine's `signoff`; clock, utilization, hold-area, IR and flat-timing figures from the project's own scripts.
CI figures come from `.ci/run` on a clean clone with an empty HOME (commit 0beeee1, whose code and flow equal the release tree's: 9 passed, 0 failed, 14.0 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 | bench `workload` |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 | bench `workload` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | `chan_cal` 30 of 30, 19 of 20; `batur_cal` 29 of 30, 18 of 20 | run 11 |
| Coverage | 90% of lines and branches | `chan_cal` 99.3%, 97.8%; `batur_cal` 98.8%, 97.2% | run 11 |
| Size | about 69,500 cells and ten SRAMs | 4 x 14,367 + 10,551 = 68,019 cells at synthesis, ten SRAMs | run 11 |
| Setup, every corner, 5% OCV, 250 ps | no negative slack | `chan_cal` +0.494 ns; `batur_cal` +0.894 ns (both slow, `func`) | run 11 |
| Hold, every corner, both modes | no negative slack | `chan_cal` +0.114 ns (fast, `shift`); `batur_cal` +0.027 ns (fast, `shift`) | run 11 |
| Hold-repair cells | at most 8% of cell area per level | `chan_cal` 3.73% (SRAM pins 1.45%, scan 1.48%, other 0.79%, DCLK transfer 0); top's own logic 2.44% (SRAM pins 0.60%, scan 1.04%, CLK_RING 0.11%, other 0.69%, DCLK transfer 0) | run 11 |
| CLK_S insertion | at most 5.1 ns | 3.771 ns at the slow corner (partition alone 1.790 ns) | run 11 |
| CLK_S skew | 0.5 ns in a partition, 0.8 ns across the block | 0.245 ns in each partition; across the block 0.780 ns (slow), 0.517 ns (typ), 0.409 ns (fast) | run 11 |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | 0.693 to 0.703 ns, skew 0.075 to 0.076 ns (slow, at the top); transfer L_S - L_D 2.514 to 2.859 ns, in windows of about 0.07 to 4.94 ns | run 11 |
| Partition outline | 3:1, long side east-west, 53% | 1807.405 x 605.075 um; 53.2% at global placement (54.1% with the placer's buffers), 58.5% final | run 11 |
| Top band and channels | 53% in the band; plain channels at most 40 um | band 54.7% at placement (56.7% with the placer's buffers), 62.4% final; plain channels 37.52 um, side channels 39.84 um | run 11 |
| Static IR drop | 3% per rail (2% partition, 1% top) | `chan_cal` VDD 0.110%, VSS 0.106%; top VDD 0.113%, VSS 0.113%; summed VDD 0.222%, VSS 0.219% | run 11 |
| Power on the workload | reported | `chan_cal` 48.76 mW; `batur_cal` 212.64 mW | run 11 |
| DRC, LVS | clean | both levels 0 markers, LVS clean, 0 router violations | run 11 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes and verification plan (doc/).
- Reference model with its tests (model/, tests/model).
- Top-level testbench with twelve runs (one in test mode), passing on the RTL at both levels, and from random and all-ones starts on every netlist (sign-off `gatesim`).
- Both levels signed off and released (`--release`), recorded in runs/signoff.csv, with the hand-off views, capture masks and manifest (`make handoff`).
- The project's own checks (scan shift through every chain, four-state reset run, flat timing, clock insertion and skew, utilization, hold area by cause, IR split, and the proof of the shift-mode false paths), each seen to fail on a bad input, run from `make signoff`; flat timing fails on any negative slack, and its bad input includes a netlist that really misses.
- RTL freeze at commit 3ab1ca3, and the outline frozen in the flow settings and held by the floorplan checks.
- One `make signoff` from a clean checkout and an empty build folder passes at both levels with every own check (run 11).

Open:

- Four mutants of the sign-off's draw survive, and no port shows them (`chan_cal`: the block control's held-stage load condition; `batur_cal`: the drain buffer's unreset data, the monitor's accumulate condition, the engine's `found` load condition); the verification plan gives the reason for each.
- The two tap stores abut in run 11's top (x = 944.10 um). Sign-off's drc passes with 0 violations there while its own marker files hold 101 M1.b and 2 NW.b1 markers between the two stores, whose shapes it takes as the kit's black boxes (signoff/pending `tap_store_spacing_drc`, a 'tool:' row). scripts/store_pair_drc.py runs the kit's deck on the two stores as placed and stands in for it: 101 M1.b at run 11's placement. The floorplan now puts the stores 1.92 um apart, where that check finds no marker on a pair of stores alone; the top has not yet been rebuilt and signed off with the gap, so every top figure above is run 11's, with the stores abutted.
- One model test is a listed miss: an injected one-half gain error does not settle within 1 LSB of the copy (signoff/pending `model_gain_settling`).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through placement of both levels (the top on the partition's placed views), `signoff run --early` on the placed partition and on the synthesized top, and the floorplan checks together with their runs on bad inputs, and ends with a count of passed and failed steps.

The sign-off command, which takes both levels to GDS first if they are not built:

    make NUM_CORES=8 signoff SIGNOFF_ARGS=--record

It runs `signoff run` on `chan_cal` and then on `batur_cal`, each level's own checks (scan shift through every chain, hold-repair area by cause, utilization and channels, IR drop against each level's share, flat timing across the hierarchy, clock insertion and skew, the proof of the shift-mode false paths), the four-state reset run, and every own check once more on a bad input, where it must fail (scripts/signoff_all.sh, described in the verification plan). `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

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
