# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal placed](runs/batur_cal_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their designed floorplans. The partition has been routed to GDS once and passed every check of a full `signoff run` but `record`, on its RTL before commit 5d39f40; the top is not routed yet.

## Targets and results

Placement figures come from run 03 on the tree of commit 9df9889, and routed partition figures from run 04 on the partition RTL of commit 6c5a19e (runs/). The bench figures come from the CI run of commit 5e54b6e (`signoff run --only lock,design,bench,mutants`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 | bench `workload` (sign-off `bench`) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | `chan_cal` 29 of 30, 18 of 20; `batur_cal` 28 of 30, 17 of 20 | sign-off `mutants` in CI |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 | bench `workload` |
| Size | about 69,500 cells and ten SRAMs | 67,929 cells at synthesis (4 x 14,369 + 10,453), ten SRAMs | runs/placed_pipelined.rst |
| Setup, slow corner, 5% OCV, 250 ps | no negative slack at sign-off | placed, ideal clocks: `chan_cal` +0.11 ns, `batur_cal` -0.40 ns (TNS -5.02 ns); `chan_cal` routed, on the RTL before commit 5d39f40: +0.432 ns at sign-off | runs/placed_pipelined.rst, runs/partition_signoff.rst |
| Hold at slow, typical and fast, 50 ps | no negative slack | `chan_cal` routed: +0.097 ns at the fast corner in both modes; top not routed | runs/partition_signoff.rst |
| Hold-repair cells | at most 8% of cell area per level | `chan_cal` routed: 3.8% (SRAM pins 1.4%, scan 2.0%, other 0.45%, DCLK transfer 0); top not routed | flow report of run 04's layout |
| CLK_S insertion and skew | 5.1 ns; 0.5 ns in a partition, 0.8 ns across | `chan_cal`: mean arrival 1.52 ns at slow, skew 0.457 ns (sign-off's figures); across the block not measured | runs/partition_signoff.rst |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | `chan_cal`: mean arrival 0.62 ns at slow; the top's share not measured | runs/partition_signoff.rst |
| Partition outline | 3:1, long side east-west, 53% | 1807.4 x 605.1 um, 53.2% at global placement | runs/placed_pipelined.rst |
| Top band | stacked between channels 1 and 2, plain channels at most 40 um | band 287.15 um at 53.7%; plain channels 37.53 um, side channels 39.84 and 39.64 um | runs/placed_pipelined.rst |
| Static IR drop | 3% per rail (2% partition, 1% top) | `chan_cal`: 0.10%; top not measured | runs/partition_signoff.rst |

## What is closed and what is open

Closed:

- Specification, interface description, review table and integration notes (doc/).
- Reference model, bit-exact to the specification, with its tests (model/, tests/model).
- RTL of both levels at `CAL_STAGES` = 3, the value that brings the first synthesis nearest the planned size.
- Top-level testbench with eleven runs, all passing on the RTL under `signoff run --only bench` at both levels.
- Constraints for `func` and `shift` at both levels; `signoff run --early` gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing at both levels.
- Flow through placement at both levels on designed floorplans, with scan flops, clock gates and stitched chains, and a CI check of the floorplan and scan targets.

Open:

- One model test is a listed miss: an injected one-half gain error does not settle within 1 LSB of the 16-bit copy, because the gain shared by every calibrated stage of both halves is seen only through the halves' back-end difference and settles with a time constant of about a million blocks. The word keeps a small straight gain error and a step of that size at each transition of the last calibrated stage. A back-end gain term per channel would remove it; it is not built.
- The locked planned sizes (30,000 cells per partition, 19,000 in the top) are twice the specification's estimates (15,000 and 9,500); the counts above are compared with the specification's.
- The partition's layout and sign-off on the current RTL, the record of its figures, and the top's routing, which overflowed in global routing on TopMetal1 over the inner partitions (see below), GDS and sign-off.
- The top's placed setup has no margin (-0.40 ns against the -0.41 ns aim); its worst paths are in the engine's control (status update of the channel in service, link message select).
- The project's own scripts for scan shift, the four-state reset run, flat timing, clock insertion and skew, hold-repair area by cause, and IR drop.
- Coverage and RTL freeze.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` at both levels, the flow through placement of both levels, `signoff run --early` on the placed partition and on the synthesized top, and the floorplan checks together with their runs on bad inputs, and ends with a count of passed and failed steps. On a clean clone it took about 14 minutes (commit 5e54b6e: 9 passed, 0 failed).

Misses that are not yet fixed stand in signoff/pending with their figures.

Other targets:

| Target | What it builds |
|---|---|
| `make synth-chan_cal`, `make place-chan_cal` | the partition through synthesis or placement, in build/flow/chan_cal |
| `make abstract-chan_cal` | the partition's LEF and Liberty views, one corner per session |
| `make synth-batur_cal`, `make place-batur_cal` | the top on the partition's views |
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
