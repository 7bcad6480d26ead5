# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal routed](runs/batur_cal_routed.png)

Both levels are signed off: `signoff run` gives **SIGNOFF PASS** for the partition `chan_cal` (run 07, layout of the tree of commit cef8ae4) and for the top `batur_cal` (run 08, layout of the tree that adds the partition clock-pin delay to commit 872ef1f); runs/top_signoff.rst describes both runs and runs/signoff.csv holds the recorded figures.
Every target of the project's own checks is met on those layouts.

The RTL is frozen at commit 3ab1ca3.
From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit.
At freeze the partition is 1807.4 x 605.1 um at 53.2% utilization at global placement, and the top die is 1887.09 x 2816.10 um with its band at 54.7% at global placement.

## Targets and results

Partition figures come from run 07 (`make signoff SIGNOFF_ARGS=--record` on the tree of commit cef8ae4) and top figures from run 08 (`signoff run signoff/batur_cal.toml --record` and each own top check of scripts/signoff_all.sh, run one by one on the same layout): sign-off items from the machine's `signoff`, clock, utilization, hold-area, IR and flat-timing figures from the project's own scripts.
CI figures come from `.ci/run` on a clean clone of commit 7fa409a with an empty HOME (9 passed, 0 failed, 14.6 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 | bench `workload` (sign-off `bench`) |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 | bench `workload` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | `chan_cal` 29 of 30, 19 of 20; `batur_cal` 93.3%, 85.0% | run 07 |
| Coverage | 90% of lines and branches | `chan_cal` 99.3%, 97.1%; `batur_cal` 98.8%, 97.0% | run 07, CI |
| Size | about 69,500 cells and ten SRAMs | 4 x 14,367 + 10,551 = 68,019 cells at synthesis, ten SRAMs | run 07 |
| Setup, every corner, 5% OCV, 250 ps | no negative slack | `chan_cal` +0.140 ns; `batur_cal` +0.061 ns (both slow, `func`) | runs 07, 08 |
| Hold, every corner | no negative slack | `chan_cal` +0.130 ns; `batur_cal` +0.015 ns (both fast, `shift`) | runs 07, 08 |
| Hold-repair cells | at most 8% of cell area per level | `chan_cal` 4.52% (SRAM pins 1.46%, scan 2.23%, other 0.84%, DCLK transfer 0); top's own logic 1.81% (SRAM pins 0.67%, scan 0.97%, CLK_RING 0.01%, other 0.16%) | scripts/hold_repair_area.tcl |
| CLK_S insertion | at most 5.1 ns | 3.721 ns at the slow corner (partition alone 1.756 ns) | scripts/timing_run.py clocks |
| CLK_S skew | 0.5 ns in a partition, 0.8 ns across the block | 0.308 ns in each partition; across the block 0.663 ns (slow), 0.388 ns (typ), 0.280 ns (fast) | scripts/timing_run.py clocks |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | 0.820 to 0.830 ns, skew 0.085 to 0.086 ns (slow, at the top); transfer L_S - L_D 2.494 to 2.791 ns, in windows of about 0.08 to 4.94 ns | scripts/timing_run.py clocks |
| Partition outline | 3:1, long side east-west, 53% | 1807.4 x 605.1 um, 53.2% at global placement, 58.4% final | scripts/utilization.tcl |
| Top band and channels | 53% in the band; plain channels at most 40 um | band 54.7% at placement, 62.7% final; plain channels 37.52 um, side channels 39.84 um | scripts/utilization.tcl |
| Static IR drop | 3% per rail (2% partition, 1% top) | `chan_cal` VDD 0.100%, VSS 0.088%; top 0.153%; summed VDD 0.253%, VSS 0.205% | scripts/ir_split.py |
| Power on the workload | reported | `chan_cal` 46.94 mW; `batur_cal` 205.78 mW | runs 07, 08 |
| DRC, LVS | clean | both levels 0 markers, LVS clean, 0 router violations | runs 07, 08 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes and verification plan (doc/).
- Reference model with its tests (model/, tests/model).
- Top-level testbench with eleven runs, passing on the RTL at both levels, and from random and all-ones starts on every netlist (sign-off `gatesim`).
- Both levels signed off, recorded in runs/signoff.csv, with the hand-off views (`make handoff`).
- The project's own checks (scan shift through every chain, four-state reset run, flat timing, clock insertion and skew, utilization, hold area by cause, IR split, and the proof of the shift-mode false paths), each seen to fail on a bad input, run from `make signoff`.
- Coverage in CI beside the bench and mutants.
- RTL freeze, at commit 3ab1ca3.

Open:

- **Flat timing of the top in `shift`** reads hold misses of up to -0.065 ns (fast) from `ring_in_data` to the ring node's registers, where sign-off reads +0.015 ns at worst. The port budgets count from the mean SCAN_CLK arrival, which in the flat session includes the partitions' flops. Sign-off's figure is the one signed off; this one is listed as a weakness of the budget's reference.
- `make signoff` was run end to end on run 07's layouts (65.5 minutes; it failed only the across-block skew, fixed in run 08). On run 08's top the command and each own check were run one by one, not through `make signoff`.
- Surviving mutants: `chan_cal` the DCLK mux test input stuck at 1 and a condition of the block control's held stage; `batur_cal` the drain buffer's unreset data, the DCLK mux test input, the ring bridge's request-data load condition, the monitor's valid and the arbiter's found. None has a better test yet.
- One model test is a listed miss: an injected one-half gain error does not settle within 1 LSB of the copy (signoff/pending `model_gain_settling`).
- The locked planned sizes are twice the specification's estimates (signoff/pending `lock_planned_cells`).

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through placement of both levels (the top on the partition's placed views), `signoff run --early` on the placed partition and on the synthesized top, and the floorplan checks together with their runs on bad inputs, and ends with a count of passed and failed steps.

The sign-off command, which takes both levels to GDS first if they are not built:

    make signoff

It runs `signoff run` on `chan_cal` and then on `batur_cal`, each level's own checks (scan shift through every chain, hold-repair area by cause, utilization and channels, IR drop against each level's share, flat timing across the hierarchy, clock insertion and skew, the proof of the shift-mode false paths), the four-state reset run, and every own check once more on a bad input, where it must fail (scripts/signoff_all.sh, described in the verification plan). `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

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
