# Batur-CAL

Batur-CAL is the split-ADC background calibrator of a quad-channel 14-bit, 122.88 MS/s receiver ADC, in IHP SG13G2 at 122.88 MHz.
Each channel's two half-converters sample one input with different residue thresholds; the block corrects both halves, sends their rounded average out as the 14-bit word, and learns the gain, memory and offset coefficients of one stage per half in every block from the difference of the halves.
The top level `batur_cal` holds four copies of the hardened partition `chan_cal` (two 512x32 bin SRAMs each), the register-ring node and the shared LMS engine with its two 256x32 tap stores.

![batur_cal placed](runs/batur_cal_placed.png)

The design is **not signed off**. It is synthesized at full size and placed on its designed floorplans at both levels; the clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures come from the runs in runs/ on the tree of commit FIGURES_COMMIT unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Words per cycle, per channel | at least 1.0 | 1.0 | bench `workload` (sign-off `bench`) |
| Latency, DCLK capture edge to word launch | at most 7 CLK_S edges | 7 | bench `workload` |
| Size | about 69,500 cells and ten SRAMs | 68,603 cells at synthesis (4 x 14,516 + 10,539), ten SRAMs | runs/three_stages.rst |
| Setup, slow corner, 5% OCV, 250 ps | no negative slack at sign-off | placed, ideal clocks: `chan_cal` -0.009 ns, `batur_cal` -0.026 ns | runs/three_stages.rst |
| Hold at slow, typical and fast, 50 ps | no negative slack | not measured (no clock tree yet) | |
| Hold-repair cells | at most 8% of cell area per level | not measured | |
| CLK_S insertion and skew | 5.1 ns; 0.5 ns in a partition, 0.8 ns across | not measured | |
| DCLK insertion and skew | 1.2 ns; 0.5 ns | not measured | |
| Partition outline | 3:1, long side east-west, 53% | 1810.8 x 606.2 um, 53.2% at global placement | runs/three_stages.rst |
| Top band | stacked between channels 1 and 2, plain channels at most 40 um | band 289.9 um at 51.0% | runs/three_stages.rst |
| Static IR drop | 3% per rail (2% partition, 1% top) | not measured | |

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
- Clock trees, routing, GDS, partition views from the routed database, and the full `signoff run` at both levels.
- The project's own scripts for scan shift, the four-state reset run, flat timing, clock insertion and skew, hold-repair area by cause, and IR drop.
- Coverage and RTL freeze.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` at both levels, the flow through placement of `chan_cal`, `signoff run --early` on the placed partition and on the synthesized top, and the floorplan check together with its run on a bad input.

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
