# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal routed](runs/batur_cal_routed.png)

The design is **not signed off**. The partition `chan_cal` is routed to GDS and `signoff run signoff/chan_cal.toml` gives **SIGNOFF PASS** (run 06, tree of commit 4b1b3c0, partition RTL unchanged since commit 9df9889; runs/signoff.csv holds its figures). The top `batur_cal` is routed to GDS on the partition's routed views; its full sign-off is not yet recorded (see the open items).

## Targets and results

Partition figures come from run 06 (runs/partition_eco_signoff.rst); the sign-off items come from the machine's `signoff`, the clock, utilization, hold-area, IR and flat-timing figures from the project's own scripts on the same layout. Top figures come from the first routed top (tree of commit 367280b, sign-off run that failed, see below) and from the flow's extraction of the layout of commit 88f44bd. CI figures come from `.ci/run` on a clean clone of commit 88f44bd (9 passed, 0 failed, 13.5 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 | bench `workload` (sign-off `bench`) |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 | bench `workload` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | `chan_cal` 29 of 30, 18 of 20 | run 06 |
| Coverage | 90% of lines and branches | `chan_cal` 99.3% lines, 97.1% branches; both levels pass in CI | run 06, CI |
| Size | about 69,500 cells and ten SRAMs | 4 x 14,367 + 10,453 cells at synthesis, ten SRAMs | run 06, run 03 |
| Setup, slow corner, 5% OCV, 250 ps | no negative slack | `chan_cal` +0.140 ns; `batur_cal` -0.115 ns (TNS -0.146 ns) in the flow's extraction | run 06; 5_4_eco log of the top |
| Hold, every corner | no negative slack | `chan_cal` +0.148 ns `func`, +0.130 ns `shift` (fast); `batur_cal` +0.049 ns in the flow's extraction | run 06 |
| Hold-repair cells | at most 8% of cell area per level | `chan_cal` 4.52% (SRAM pins 1.46%, scan 2.23%, other 0.84%, DCLK transfer 0); top's own logic 1.38% on its first routed layout | scripts/hold_repair_area.tcl |
| CLK_S insertion and skew | 5.1 ns; 0.5 ns in a partition, 0.8 ns across | `chan_cal` 1.756 ns, skew 0.308 ns (slow); across the block not measured on a signed-off top | scripts/timing_run.py clocks |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | `chan_cal` 0.804 ns, skew 0.083 ns (slow); transfer L_S - L_D 0.899 ns in a window of -1.715 to 3.336 ns | scripts/timing_run.py clocks |
| Partition outline | 3:1, long side east-west, 53% | 1807.4 x 605.1 um, 53.2% at global placement, 58.4% final | scripts/utilization.tcl |
| Top band and channels | plain channels at most 40 um | band 287.15 um, 54.5% at placement; plain channels 37.52 um, side channels 39.84 um; die 1887.09 x 2816.10 um | scripts/utilization.tcl |
| Static IR drop | 3% per rail (2% partition, 1% top) | `chan_cal` VDD 0.100%, VSS 0.088% | scripts/ir_split.py, run 06 |
| DRC, LVS | clean | `chan_cal` clean; top not yet run to the end | run 06 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes and verification plan (doc/).
- Reference model with its tests (model/, tests/model).
- Top-level testbench with eleven runs, passing on the RTL at both levels.
- The partition, signed off: SIGNOFF PASS on its routed layout, recorded in runs/signoff.csv.
- The project's own checks (scan shift through every chain, four-state reset run, flat timing, clock insertion and skew, utilization, hold area by cause, IR split), each seen to fail on a bad input, run from `make signoff`. On the partition all pass; on the top, scan shift (four chains of 3,382, 3,082, 3,082 and 3,076 scan cells), hold area and utilization pass on its first routed layout.
- Coverage in CI beside the bench and mutants.

Open:

- **Top sign-off.** The first routed top failed crossings, equiv, rtl, antenna, electrical, slack (shift output hold at the ring ports, -0.99 ns) and clocks (shift port skew 1.494 ns against 1.2 ns), and gatesim; commits 6e39109 and 367280b fix all but gatesim and slack. The layout of commit 88f44bd misses setup by 0.115 ns at the slow corner after one round of the extracted-parasitics repair; further rounds made it worse (-0.519 and -0.978 ns), since each round routes every net again. Its full sign-off had not finished when these figures were written.
- **Top gatesim.** The top's netlist simulation fails on one channel from random power-up values. The cause is found: when a partition's reset synchronizer powers up low, the simulator sees no reset edge, and the coefficient registers behind their closed clock gates keep random values until the engine's first broadcast; the RTL bench fails the same way from random starts and passes from the zero start that sign-off's bench check uses. A simulation-only power-up pulse in rtl/lib/reset_sync.sv passed every test from three random starts and from all ones in a trial build; it is not applied, since it needs both levels rebuilt.
- **RTL freeze** is not declared: the reset synchronizer change above is still due.
- One model test is a listed miss: an injected one-half gain error does not settle within 1 LSB of the copy (signoff/pending `model_gain_settling`).
- The locked planned sizes are twice the specification's estimates (signoff/pending `lock_planned_cells`).
- runs/signoff.csv holds only the partition's figures; the top's rows from its failed first run were removed and are written again by the next `--record` run.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through placement of both levels (the top on the partition's placed views), `signoff run --early` on the placed partition and on the synthesized top, and the floorplan checks together with their runs on bad inputs, and ends with a count of passed and failed steps.

The sign-off command, which takes both levels to GDS first if they are not built:

    make signoff

It runs `signoff run` on `chan_cal` and then on `batur_cal`, each level's own checks (scan shift through every chain, hold-repair area by cause, utilization and channels, IR drop against each level's share, flat timing across the hierarchy, clock insertion and skew), the four-state reset run, and every own check once more on a bad input, where it must fail (scripts/signoff_all.sh, described in the verification plan). `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

Misses that are not yet fixed stand in signoff/pending with their figures.

Other targets:

| Target | What it builds |
|---|---|
| `make synth-chan_cal`, `make place-chan_cal`, `make final-chan_cal` | the partition through synthesis, placement or GDS, in build/flow/chan_cal |
| `make views-chan_cal` | the partition's LEF, and Liberty and SPEF for each corner, one corner per session, from the routed partition (`CHAN_VIEW_SOURCE=3_place` for placed views) |
| `make place-batur_cal`, `make final-batur_cal` | the top on the partition's views |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and the SDC of each mode for both levels, in build/handoff |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make images` | the layout pictures |
| `make test-model` | the model tests |

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, review table, verification plan |
| rtl/ | SystemVerilog, with kit cells and SRAMs behind wrappers in rtl/lib |
| tb/ | top-level testbench |
| model/ | Python reference model and vector generator |
| tests/ | model tests, and vectors written by the generator in tests/cases |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and scripts by level |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table, run records and layout pictures |
