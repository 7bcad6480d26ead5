Verification plan
=================

Batur-CAL is verified at three levels: a Python reference model of the arithmetic and the calibration loop, a self-checking top-level testbench on the RTL, and the sign-off command's checks on the netlists and layouts.
The testbench is written from the specification and the interface description, and sees the design only at its ports.

Reference model
---------------

model/batur_model.py implements correction, binning and the engine bit for bit, and a half-converter with injectable errors.
The tests in tests/model run with ``python3 -m pytest tests/model``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
     - Review row
   * - one-half convergence
     - an error in half A alone, then in half B alone, is removed block by block, judged from the monitor power, to 1e-3 of the first block's power in 480 blocks (a listed miss, below); an engine with the half-B sign flipped fails the same check
     - R1
   * - gain settling and drift
     - a one-half gain error settles within 1 LSB of the 16-bit copy (a listed miss, below); noise-only bins move no coefficient
     - R5
   * - large stage gains
     - with +/-5% stage gain errors the converged word matches an ideal converter within +/-0.5 LSB after 5,000 blocks (a listed miss, below)
     - R6
   * - copy clamp
     - ``w`` at its positive and negative limits gives copies of +32,767 and -32,767
     - R10
   * - inter-half offset
     - half B reading 160 flash LSBs high is removed by the inter-half offset, with the level offsets near zero
     - S1
   * - clipping
     - clipped samples set ``ovr`` and leave learned coefficients unchanged
     - S2
   * - fixed thresholds and slow sines
     - from the reset step sizes, with errors in both halves, the difference power falls and the word error does not grow, on uniform input with thresholds fixed 0.21 and -0.23 of the stage weight from nominal, and on single sines of 0.61, 0.75 and 0.9 of full scale and two-tone input of a 0.61 peak at 0.0086 cycles per sample with those thresholds fixed or centred and redrawn
     - S5, S7
   * - level counts and scale shift
     - the drain's seven level-count words from a known block, and ``k`` worked out by hand: 2 for a block of 256 and one of 32,768 on level -3 at the reset step sizes, 0 on level 0, 5 on level -3 with both step settings at 0, and 7 for counts beyond the block length, with the coefficients of one update at ``k = 2``
     - S8, S10
   * - constant inputs
     - from the reset step sizes, with errors in both halves, constants of -0.8, -0.63 and -0.37 of full scale with +/-3,000 flash LSB of noise, with thresholds fixed apart or centred and redrawn: the difference power does not grow over 48 blocks, and the word error of a 0.9 full-scale sine converted with the coefficients the constant left is at most 0.05 LSB rms above that with the nominal coefficients; on the engine without the scale shift four of the six cases fail
     - S8

Five tests fail and stay in the suite, marked as expected failures and listed in signoff/pending.
Four of them miss because the reset step sizes of 3 and 3, which keep the loop stable on slow sines (the specification, section Update), settle more slowly than their bars allow, and the gain-settling test misses for the reason given after the table.

.. list-table::
   :header-rows: 1

   * - Test
     - Bar
     - Result at the reset step sizes
   * - one-half convergence, half A and half B
     - last rotation at most 1e-3 of the first block's power after 480 blocks of 512
     - 1.03e-3 and 1.00e-3 (just above the bar)
   * - large stage gains
     - largest residual from the ideal line 0.5 LSB after 5,000 blocks of 512
     - 1.52 LSB (2.27 after 4,000)
   * - inter-half offset
     - inter-half offset -2560 +/- 2 and level offsets at most 8 after 1,000 blocks of 256
     - -2504, level offsets 44
   * - gain settling
     - half A's stage 1 gain copy within 1 LSB of 5243 after 3,000 blocks of 256
     - 2748

After 3,000 blocks of 256 samples with a +1% stage 1 gain error in half A, the copies of both halves carry a shared gain error of about -0.47%.
That shared gain of the calibrated stages against the uncalibrated stages and the flash is seen only through the halves' back-end difference, and in model runs it settles with a time constant of roughly a million blocks.
Neither a smaller step nor holding the offsets of levels 0 and +1 in place of 0 and +3 removed it in the model; an added back-end gain term per channel is the likely cure and is not built.

Testbench
---------

tb/batur_cal_tb.sv drives all four channels from a half-converter model with gain, memory and offset errors, whose thresholds move by 0.45 of a step in a direction drawn per sample or stay at a fixed shift per half, sweeps the DCLK offset (1.0 to 2.4 ns) and duty (45 to 55%) across runs, and talks to the register ring as the ring master would.
Each run ends with ``BENCH PASS`` only when every check held.
Each run powers up with both resets high and the clocks running for three edges, and then asserts the resets, so that every reset synchronizer's output falls and every register sees a reset edge from any start state.
The ring master and the design's assertions are armed with that reset, since the random state before it is not judged.
All runs pass from three random starts and from all ones.
The runs and their plusargs are listed in design.json.
The ``workload`` run gives each channel its own DCLK corner.
Every other run gives all four channels one corner, so that their DCLK edges coincide and the twelve runs stay under the 40 s that sign-off allows them together (35.8 s on commit 0687573).

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review row
   * - ``workload``
     - sustained load with 32,768-sample blocks; every word against the nominal correction; prints ``FIGURE words_per_cycle`` and ``FIGURE latency_cycles``
     - 
   * - ``converge_a``, ``converge_b``
     - an error in one half at a time is removed, judged from the monitor power read over the ring; half B includes a 160-LSB inter-half offset.
       ``converge_a`` then starts again from the reset step sizes, with only ``BLOCK_LOG2`` written (8), small errors in both halves, half A's thresholds fixed 0.21 of a step above nominal and half B's 0.23 below, and uniform or two-sine input; over six rounds of the calibrated stages the monitor power must end at most half of the first round's, with no later round above the first, and the fit residual of the words must stay within 1.25 times its value with nominal coefficients.
       ``converge_b`` then starts again the same way on one sine per channel, of 0.46, 0.61, 0.75 and 0.9 of full scale at 0.008 to 0.012 cycles per sample with +/-3,000 flash LSB of noise; over 16 rounds the monitor power must end below 1/8 of the first round's, with no later round above the first, and the fit residual, measured after every four rounds, must end at most its value with nominal coefficients and stay within 1.25 times it before.
       ``converge_a`` then starts again the same way on a sine of 0.9 of full scale at 0.012 to 0.015 cycles per sample for 1,250 samples, then a constant per channel (-0.81, -0.63, -0.34 and +0.51 of full scale, +/-3,000 flash LSB of noise) for 16 rounds, and after ``CTRL.enable`` is written to 0 the sine again; the difference power over the last three blocks must not exceed that over the second round, and the word error on the sine with the coefficients the constant left may exceed that with the nominal coefficients by at most 0.5 LSB rms (a listed weakness, ``bench_constant_sine_offset``).
       The nominal-coefficient measurement of these phases ends 1,280 CLK_S edges after the reset is released, before the engine's first commit, and every word in it must equal the nominal correction
     - R1, R5, S1, S5, S7, S8
   * - ``reset_s``
     - CLK_S reset alone in mid-traffic, an access in the first cycle after, an access during the reset, and a 25 ns reset pulse during a pending read.
       Writes of ``CTRL``, ``BLOCK_LOG2``, ``MU_GAIN`` and ``MU_OFFSET`` are cut by reset pulses of 50 ps to 60 ns that assert 0 to 60 ns after the data word's edge, and each register is read back once ``RING_STATUS.clk_s_reset`` reads 0: its reset value after a ``RESET`` reply, the written value after ``OK``, with exactly one reply per request
     - R2, S3
   * - ``reset_ring``
     - ring reset alone in mid-traffic, a ring reset during a pending write, an access in the first cycle after, and a ring reset while a COEF read waits at the CLK_S side behind the engine's clear pass
     - S3
   * - ``bins``
     - same-bin updates at distance 1, 2 and 3, block ends with a constant input and on bins 0 and 1, checked through the COEF window; words checked exactly across each commit and with the learned coefficients on all four channels; round-robin service order and block time (also in ``reset_s``, ``illegal``, ``saturate``, ``min_block`` and ``clip``)
     - R4
   * - ``illegal``
     - illegal codes counted and read back over the ring
     - R9
   * - ``saturate``
     - saturation of words and coefficients (level offsets and the inter-half offset reach their limits in one block at zero step settings); each stage one step off the clip rail in either half, which must leave ``ovr`` at 0; patterns that put the rounded bound ``Q`` at 48, 49 and 123, which must give ``k`` of 0, 1 and 2, with every coefficient checked
     - R10, S8
   * - ``min_block``
     - the block length at its minimum, and the clamp of ``BLOCK_LOG2``
     - 
   * - ``clip``
     - clipped samples set ``ovr`` and leave coefficients unchanged
     - S2
   * - ``ring``
     - identifier, decode errors, read-only writes and overrun; a channel that asks for the bin link alone, right after it was served, is served again within one block
     - 
   * - ``scan_capture``
     - test mode (``scan_mode`` 1, ``scan_en`` 0, SCAN_CLK the only clock): every word and ``ovr`` of all four channels exactly, through each DCLK mux's test-clock input; ring resets during a pending write, as in ``reset_ring``, with both sides on SCAN_CLK
     - S3

Sign-off checks
---------------

The installed ``signoff`` command runs the testbench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing, layout, DRC and LVS.
The partition is tested where it stands in the top's testbench.
CI runs the testbench, coverage and mutants at both levels on every landing.

Own checks
----------

``make signoff`` runs the command on both routed levels and then the project's own checks below, through scripts/signoff_all.sh, and ends with a count of passed and failed steps.
Each check exits non-zero with a ``FAIL`` line when it misses its limit or can't read its input, and each is run once more on a bad input, where it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Limit
     - Bad input
   * - Scan shift through every chain of the final netlist, in Verilator with cells from the kit's Liberty
     - scripts/scan_shift.sh
     - every ``scan_out`` repeats its ``scan_in`` after exactly the chain's count of scan cells
     - ``BREAK_CHAIN=1`` ties one flop's scan input low in a copy of the netlist
   * - Four-state reset run of the RTL in Icarus, with the kit's SRAM models left uninitialised
     - scripts/four_state.sh, tb/four_state_tb.sv
     - no word, ``ovr``, ring, scan or link output is X or Z after reset, over two blocks per channel
     - ``SKIP_CLEAR=1`` holds channel 2's clear pass off
   * - Flat timing across the hierarchy in OpenSTA, one session per mode and corner
     - scripts/timing_run.py flat
     - every loaded net annotated; no negative setup or hold WNS in any mode and corner; slack compared with sign-off's
     - a missing SPEF folder; the partition's netlist with every sg13g2_buf_* swapped for sg13g2_dlygate4sd3_1
   * - Clock insertion and skew per clock and corner, and L_S - L_D at the transfer registers
     - scripts/timing_run.py clocks
     - CLK_S 5.1 ns, skew 0.5 ns in a partition and 0.8 ns across; DCLK 1.2 ns, skew 0.5 ns; the transfer window
     - a CLK_S skew limit of 0.01 ns
   * - Utilization at global placement and on the final layout, and channel widths
     - scripts/utilization.tcl
     - 53% at placement in a partition and in the band; channels at most 40 um
     - a tolerance of 0.1 points
   * - Hold-repair cell area by cause (DCLK transfer, SRAM pins, scan, ring, other)
     - scripts/hold_repair_area.tcl
     - 8% of cell area in each partition and in the top's own logic
     - a limit of 0.1%
   * - Static IR drop per level against its share of the 3% rail budget
     - scripts/ir_split.py
     - 2% in a partition, 1% in the top, 3% summed
     - a partition share of 0.01%
   * - Shift-mode false paths to D pins, proved on the final netlist in OpenSTA with the shift constraints
     - scripts/shift_exceptions.tcl
     - every D pin that a false path of the shift SDC ends on belongs to an sg13g2_sdfrbpq cell whose Liberty function takes SCD when SCE is 1, and its SCE pin is held at 1 by case analysis
     - ``BREAK_SCAN_ENABLE=1`` holds ``scan_en`` at 0
   * - The kit's KLayout deck (main rules, front and back end, without density and off-grid rules) on the top's two tap stores alone, at the places and orientations of the final DEF
     - scripts/store_pair_drc.py
     - no marker; sign-off's drc does not count markers between the shapes of two of the kit's SRAMs, so this check stands in for it there
     - ``--gap 0`` moves the second store against the first, where the deck marks M1.b
   * - Antenna ratios of each level's final GDS, with the metal and gates inside the partitions and SRAMs, by the kit's KLayout antenna deck in a strict form, written at run time: diffusion (a driver or a diode) protects a gate only on the metal layers from the one that joins them upward
     - scripts/antenna_check.py
     - no marker of any rule of the deck (Ant.b: cumulative metal area at most 200 times the gate area; Ant.d: cumulative via area at most 20 times); sign-off's antenna check reads only the views, which show neither the partition's gates nor an SRAM's own wire, so this check stands in for it on the nets into partitions and SRAMs
     - scripts/antenna_bad_layout.py draws three gates under a 30 um Metal2 wire (ratio 463): bare, with a diode joined on Metal1, and with a diode joined only on Metal3; the check must fail with the first and the third marked on Metal2 and every layer above (12 markers)
   * - Every shape of the final GDS (each layer, over the whole hierarchy) and of the LEF abstract (pins and obstructions) inside the die of the final DEF, at both levels; in ``make handoff`` on both abstracts
     - scripts/outline_check.py
     - no shape past the die, and the abstract's size equal to the die; an unread geometry line in the abstract fails
     - ``--shift 1`` moves every shape of the partition's GDS 1 um east

The shift-mode false paths are exceptions inside one clock (SCAN_CLK), and the last check is their proof: a D pin that is not selected in shift has no real check there.
Flat timing of the top reads its port budgets against the mean SCAN_CLK or CLK_S arrival over every sink, the partitions' flops included, where sign-off's abstract-based timing sees only the top's own sinks and the partition pins, so the two can differ on port paths.
The top's shift constraints repeat the partition's own false paths (codes to the capture registers, and the DCLK transfer) for flat timing, where the partition's pins are visible; the top's sign-off reads the partition as its timing view and does not see them.

Mutants that no test reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutants check draws its mutants from the RTL's text. Five survivors of the draw on commit 0687573 (two in the partition's check, three in the top's) change nothing that a port shows, by the reasoning below; they stay listed as survivors, since the check counts them so.

- ``chan_bins.sv``: ``s1_busy_q`` without the clear and update operations, or stuck at 0 (both partition survivors and one of the top's). CLEAR and FLUSH then end one cycle early, while the last clear or update is still in stage 1. After CLEAR a bin is first read only after a start has been taken, at least one edge after the last clear write. After FLUSH the drain sends the seven level-count words first, and its first bin read comes seven cycles later, long after the last update's write, while the last count increment lands in stage 1, two edges before the first count word is read (reasoning, not proved by a tool). Before the level counts were sent first the drain's first word read a bin, and the wait was needed.
- ``chan_monitor.sv``: the accumulate condition ``s3_valid_q`` stuck at 1. The stage-1 difference is forced to zero unless an update passes, so ``s3_square_q`` is nonzero only while ``s3_valid_q`` is 1 and the mutant adds only zeros. A k-induction proof of the monitor against the mutant, with free inputs and resets at any time, passed (run by hand with sby; not part of ``make signoff``).
- ``cal_engine.sv``: ``found`` stuck at 1 as the load condition of ``serving``. ``serving`` is read only in FINISH, and every path from IDLE to FINISH passes IDLE with ``found`` set, which writes the same value in both versions (reasoning on the state machine, not proved by a tool).

The scan shift run is two-state, with random initial values standing for X, and has no delays, so it shows chain order and clocking but not lockup-latch timing.
The four-state run catches a missing clear pass only at the bin links, since the engine saturates an unknown sum to a known coefficient.
