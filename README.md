# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal routed](runs/batur_cal_routed.png)

Release 1.1 (run 17, commit af554e0) is signed off at both levels with **SIGNOFF PASS** from the machine's `signoff` command, but is superseded for two functional faults of the top (below).
Release 1.2 repairs them, and both its levels are signed off with **SIGNOFF PASS** in run 18 (below).
runs/closure_signoff.rst records runs 09 to 17 and runs/release_1_2.rst run 18; runs/signoff.csv holds run 18's recorded figures.

The RTL is frozen at commit 3ab1ca3, and both outlines are frozen in the flow settings: the partition is 1807.405 x 605.075 um (1,093,616 um2 against the goal of 1,094,000) and the top die 1887.085 x 2816.10 um (5,314,220 um2 against 5,315,000).
From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit.
Since then the top's RTL has changed twice, each for a test that fails on release 1.1: the ring bridge at commit 26c63a7 and the reset value of `MU_OFFSET` at commit 6707459.

## Release 1.2

Release 1.2 is the tree of commit 907e116, with the layouts of run 18.
Run 18, `make NUM_CORES=8 signoff SIGNOFF_ARGS=--record` on a clean clone of that commit with an empty build folder, ended in SIGNOFF PASS for `chan_cal` (29 passed) and for `batur_cal` (30 passed), with every one of the project's own steps passed (31 passed, 0 failed, each bad input among them).
`signoff run signoff/chan_cal.toml --release` passes on run 18's partition (30 passed); `signoff run signoff/batur_cal.toml --release` passes on run 18's top (31 passed).
`make handoff` on run 18's build folder writes every view of both levels with build/handoff/MANIFEST.txt: HANDOFF PASS, 30 files of 2 levels, commit 38692d4 (clean), whose code and flow are those of commit 907e116; capture masks 50 endpoints in `chan_cal` and 235 in `batur_cal`.
doc/integration.rst is the integrator's guide, with run 18's figures and a list of what to redo against release 1.1.

Changes from release 1.1, both in the top's own logic:

- After a CLK_S reset the CLK_S side of the ring bridge serves no request until it has seen the ring side's `reset_seen` flag rise and fall, and the ring side starts no request while the flag is set. In release 1.1 a ring write whose data word came shortly before a short `rst_s_n` pulse could be carried out although it was answered `RESET` (the bench's `reset_s` run: 337 of 521 cut writes on release 1.1, none now).
- `MU_OFFSET` resets to 2. At 1, with both halves' thresholds at fixed offsets, the loop gain of the constant-offset directions reaches 2.3 to 2.8 and calibration diverges (the model test with fixed thresholds, and the fixed-threshold phase of the bench's `converge_a` run); at 2 it is 1.42 to 1.63 for codes spread over the levels or on the inner ones.
- The documents give the minimum reset pulse widths, the reply-time bounds of the register ring and the edges on which the first access after a CLK_S reset is served.

The partition is that of release 1.1: run 18 rebuilt it from unchanged files, and its netlist and abstract have the same SHA-256 as in the hand-off manifest of run 11 (the netlist 38d2f96b45b3b413..., the abstract 5ef7e9d07729a849...).

## Release 1.1 (superseded)

Release 1.1 is the tree of commit af554e0, with the layouts of run 17 (runs/closure_signoff.rst).
It is superseded by release 1.2 and must not be integrated: at the reset step sizes calibration diverges when the halves' thresholds sit at fixed offsets, and a ring write met by a short CLK_S reset can be carried out while it is answered `RESET`.

## Release 1.0 (superseded)

Release 1.0 is the tree of commit 3843d29, with the layouts of runs 09 (partition) and 10 (top), rebuilt unchanged by run 11; `--release` passes at both levels on them.
It is superseded, and must not be integrated: its tap stores abut (101 M1.b and 2 NW.b1 markers from the kit's deck between them, run 11), and its top's GDS and abstract reach past the die (TopMetal1 0.63 um past the south and north edges, cells' layers up to 0.39 um).

## Targets and results

Sign-off items come from the machine's `signoff`; clock, utilization, hold-area, IR and flat-timing figures from the project's own scripts.
Every figure is from run 18 (commit 907e116).
CI figures come from `.ci/run` on a clean clone with an empty HOME (commit 907e116: 9 passed, 0 failed, 25.7 minutes on a machine shared with run 18's build; mutants `chan_cal` 30 of 30 and 19 of 20, `batur_cal` 29 of 30 and 18 of 20; coverage `chan_cal` 99.3% and 97.8%, `batur_cal` 98.7% and 97.0%).

| Target | Specification | Measured |
|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 (bench `workload`) |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 (bench `workload`) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | `chan_cal` 30 of 30, 19 of 20; `batur_cal` 29 of 30, 18 of 20 |
| Coverage | 90% of lines and branches | `chan_cal` 99.3%, 97.8%; `batur_cal` 98.7%, 97.0% |
| Size | about 69,500 cells and ten SRAMs | 4 x 14,367 + 10,599 = 68,067 cells at synthesis with CAL_STAGES = 3, ten SRAMs |
| Setup, every corner, 5% OCV, 250 ps | no negative slack | `chan_cal` +0.494 ns; `batur_cal` +0.490 ns, on tap store 0's read path (both slow, `func`; top +0.899 typ, +1.077 fast) |
| Hold, every corner, both modes | no negative slack | `chan_cal` +0.114 ns (fast, `shift`); `batur_cal` +0.105 ns (fast, `shift`; +0.115 in `func`); flat timing of both netlists +0.082 ns (fast, `shift`, output hold of `ring_out_data[15]`) |
| Hold-repair cells | at most 8% of cell area per level | `chan_cal` 3.73% (SRAM pins 1.45%, scan 1.48%, other 0.79%, DCLK transfer 0); top's own logic 1.84% (SRAM pins 0.59%, scan 0.93%, CLK_RING 0.12%, other 0.20%, DCLK transfer 0) |
| CLK_S insertion | at most 5.1 ns | 4.259 ns at the slow corner (partition alone 1.790 ns) |
| CLK_S skew | 0.5 ns in a partition, 0.8 ns across the block | 0.245 ns in each partition; across the block 0.440 ns (slow), 0.257 ns (typ), 0.150 ns (fast) |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | 0.693 to 0.707 ns, skew 0.075 to 0.076 ns (slow, at the top) |
| Partition outline | 3:1, long side east-west, 53% | 1807.405 x 605.075 um; 53.2% at global placement (54.1% with the placer's buffers), 58.5% final |
| Top band and channels | 53% in the band; plain channels at most 40 um | band 54.9% at placement (57.0% with the placer's buffers), 62.6% final; plain channels 37.52 um, side channels 39.84 um |
| Static IR drop | 3% per rail (2% partition, 1% top) | `chan_cal` VDD 0.110%, VSS 0.106%; top VDD 0.112%, VSS 0.184%; summed VDD 0.222%, VSS 0.290% |
| Power on the workload | reported | `chan_cal` 48.78 mW; `batur_cal` 212.81 mW |
| DRC, LVS | clean | both levels 0 markers, LVS clean, 0 router violations; the kit's deck on the two tap stores as placed 0 markers; every shape inside the die at both levels |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes and verification plan (doc/).
- Reference model with its tests (model/, tests/model).
- Top-level testbench with twelve runs (one in test mode), passing on the RTL at both levels, and from random and all-ones starts on every netlist (sign-off `gatesim`).
- Both levels signed off in run 18 (recorded in runs/signoff.csv) and release 1.2 (`--release` on run 18's layouts at both levels), with the hand-off views, capture masks and manifest (`make handoff`).
- The project's own checks (scan shift through every chain, four-state reset run, flat timing, clock insertion and skew, utilization, hold area by cause, IR split, the proof of the shift-mode false paths, the kit's deck on the two tap stores, and the outline check), each seen to fail on a bad input, run from `make signoff`; flat timing fails on any negative slack, and its bad input includes a netlist that really misses.
- RTL freeze at commit 3ab1ca3, and the outline frozen in the flow settings and held by the floorplan checks.
- One `make signoff` from a clean checkout and an empty build folder with SIGNOFF PASS at both levels and every own check passed (run 18, uninterrupted).
- CLK_S skew across the block: 0.440 ns at the slow corner in run 18, inside the 0.8 ns limit that run 12 missed at 0.858 ns.
- The two faults of release 1.1 (calibration diverging at the reset step sizes with fixed thresholds, and a ring write met by a short CLK_S reset carried out while answered `RESET`), each with a test that fails on release 1.1 and passes on release 1.2 (runs/release_1_2.rst).

Open:

- doc/integration.rst describes release 1.2, but some of its sign-off and own-check figures (timing table, clock arrivals, IR, power, scan chains, hold area) still name run 17's layouts.
- Four mutants of the sign-off's draw survive, and no port shows them (`chan_cal`: the block control's held-stage load condition; `batur_cal`: the drain buffer's unreset data, the monitor's accumulate condition, the gradient's unreset `operand_valid`); the verification plan gives the reason for each.
- The partition's views drop the SDC's 5% derates (write_timing_model keeps none). In run 18 flat timing of both netlists reads the same `func` hold as the top's sign-off at the typical and fast corners and 0.196 ns less at the slow one (+0.159 ns, from the DCLK lockup latch to the reset synchronizer's scan input inside `u_chan2`, a path that the partition's view does not show); in `shift` it reads 0.023 ns less at the fast corner (+0.082 ns against +0.105 ns, on the output hold of `ring_out_data[15]`). No check compares the two path by path.
- Hold at the top's fast corner is +0.105 ns in `shift` and +0.115 ns in `func` at sign-off, and +0.082 ns in `shift` in flat timing, under the +0.1 ns margin that the flow repairs to; setup at the slow corner is +0.490 ns, 0.116 ns less than release 1.1's, on tap store 0's read path from `A_DOUT[31]`.
- The repeated blocks that `duplicates` lists in flow/lib/clock_balance.tcl (the two chain-insertion procedures) and flow/lib/eco_shift.tcl (~ eco.tcl) stay, since the flow ran with them.
- Sign-off's drc does not count markers between the shapes of two of the kit's SRAMs (signoff/pending `tap_store_spacing_drc`, a 'tool:' row): run 11's top, with the tap stores abutted, passed drc while its marker files held 101 M1.b and 2 NW.b1 markers between them; `signoff run --only drc` of signoff 1.6d on run 11's layout, tried again, counted 0 violations with the same 101 and 2 markers in its marker files. A third try, `signoff run --only drc` (signoff 1.6d) on run 17's top with one store moved 1.92 um to abut the other, had put the 2 NW.b1 markers between the stores into its wells marker file but had not finished the kit's extra rules after 90 minutes, so it gave no verdict and was stopped. The stores now stand 1.92 um apart, and scripts/store_pair_drc.py, the kit's deck on the two stores as placed, stands in for drc there (run 17: 0 markers; 101 M1.b on its bad input with the stores abutted).
- Two model tests are listed misses: an injected one-half gain error does not settle within 1 LSB of the copy (signoff/pending `model_gain_settling`, copy 2805 against 5243), and at the reset `MU_OFFSET` of 2 the 160-LSB inter-half offset settles about half as fast as at 1 and misses its 1,000-block bar (`model_inter_half_settling`: -2555 against -2560 +/- 2).
- With fixed thresholds, two slow sines at `MU_OFFSET = 2` sit at the stability limit (loop gain up to 2.06 in the model's averaged block map, no growth block by block); the specification's Update section asks for 3 on such inputs.
- The bench's writes cut by `rst_s_n` pulses are all answered `RESET` (the pulses assert before the request rises), so that phase never reaches an `OK` reply; pulses under the specified 12.2 ns minimum pass only because RTL simulation has no delays.
- The minimum reset pulse widths (12.2 ns on `rst_s_n`, 8.2 ns on `rst_ring_n`) rest on the kit's pulse width at the Liberty slew limit and on the constraints' max-delay bounds of the reset paths, not on the routed layout's slews and path spread, which would give less.
- `duplicates` lists the bench's monitor-following loop twice (the convergence run and its fixed-threshold phase); it stays, since run 18 ran with it.
- The 'tool:' row was not tried again in this session: the installed command is still signoff 1.6d, the version of both earlier tries.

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
