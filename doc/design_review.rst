Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it.
Every finding below holds a failing case, and the specification carries its fix.
Rows R1 to R11 come from the first review of the plan, rows S1 to S4 from the second, rows S5 and S6 from two faults of release 1.1 that its bench did not show, row S7 from a fault of release 1.2, row S8 from a fault of release 1.3, and rows S9 to S13 from the review of the step scaling that repairs it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bins hold ``e = y_A - y_B`` for both halves. Updating half B with the same sign as half A drives a gain error in B further at every block, and with errors in both halves no step size converges.
     - high
     - Every gradient of half B is negated in the engine. The sign is written into the specification and the model.
     - Model tests with an error in one half at a time, including a sign-flipped engine that must fail; bench runs ``converge_a`` and ``converge_b``, judged from the monitor power.
   * - R2
     - The SRAMs have no reset, so the first block after a reset adds onto stale or unknown sums.
     - high
     - A clear pass writes zero to both macros after every release of the partition's reset.
     - Bench run ``reset_s`` (block after a mid-block reset); four-state run with the kit's SRAM model (planned with the full pass).
   * - R3
     - In shift both ends of the DCLK transfer and of the ring bridge are on SCAN_CLK through trees about 2 ns apart, and the kit's Liberty times their D pins regardless of SCE.
     - high
     - Test clocks of the DCLK and ring trees come from the CLK_S side; the remaining cross-tree D pins get a ``shift`` false path because ``scan_en`` is held at 1.
     - ``signoff run --early`` in ``shift``; scan shift simulation (planned with the full pass).
   * - R4
     - A drain read at the first cycle after the block can meet the pending write of the last update on one edge, and its zero can erase the last sum.
     - medium
     - DRAIN starts after the last update has been written, and each zero is written two edges after its read.
     - Bench run ``bins`` (constant input, block ends on bins 0 and 1, distances 1 to 3, checked through the COEF window); assertions in the bin unit.
   * - R5
     - Gain and level offsets are not independent, and a constant can move between stages, so the loop settles on a false offset ramp. Truncated shifts walk the offsets by half an LSB per block.
     - medium
     - Offsets of levels 0 and +3 are held at zero, half B carries one inter-half offset, and the shifted gradient is rounded.
     - Model tests: one-half gain error settles within 1 LSB of the copy; noise-only bins leave no drift.
   * - R6
     - Stage 1 weighs 32,768 flash LSBs, one more than a signed 16-bit copy can hold.
     - medium
     - Gains are sent as deviations from the nominal weight, in units of 1/16 flash LSB.
     - Model test with +/-5% stage gains.
   * - R7
     - Scan-port registers on the CLK_S tree and on the ring tree lie 1.6 ns from their mean at the slow corner, over the port-register limit.
     - medium
     - Every chain begins and ends on CLK_S-tree flops; other trees are segments with lockup latches.
     - ``signoff run`` clocks item in ``shift`` (full pass).
   * - R8
     - An SRAM clock 0.5 ns early breaks the 0.5 ns skew limit inside a partition.
     - medium
     - SRAM clock pins are ordinary CLK_S sinks; the input hold is repaired with delay cells and booked as SRAM-pin hold repair.
     - Own skew and hold-repair scripts (full pass).
   * - R9
     - The illegal-code counts had no way out of the partition.
     - low
     - The counts follow the monitor sum in the drain and are mapped to ring registers.
     - Bench run ``illegal``.
   * - R10
     - A saturated coefficient's rounded copy wraps to -32,768.
     - low
     - The copy is clamped to +/-32,767.
     - Model test; bench run ``saturate``.
   * - R11
     - Utilization was not tied to a stage, and the final layout reads 4 to 6 points higher than the placed netlist.
     - low
     - Utilization is measured at global placement with scan flops in, and the final figure is reported beside it.
     - CI floorplan check; final figure from the full pass.
   * - S1
     - With eight gradients per half, the inter-half offset is never updated. A half B that reads 160 flash LSBs high pushes the difference into the free level offsets of both halves, which adds code-dependent steps to the word while the monitor power still falls.
     - high
     - Half B has a ninth gradient, the negated sum over all its bins, which updates the inter-half offset every block; its copy is committed with half B's set.
     - Model test of the 160-LSB case; bench run ``converge_b``.
   * - S2
     - When the input is beyond full scale both halves clip, but the average of a half with a learned gain below nominal stays under the saturation limit, so ``ovr`` stays 0 and the difference of the clipped codes disturbs correct coefficients.
     - medium
     - A half whose seven stage codes and flash code all sit at one end of their range is flagged as clipped; ``ovr`` is set and the sample adds zero to the bins and the monitor.
     - Model test of the clipping case; bench run ``clip``.
   * - S3
     - A CLK_S reset pulse shorter than one CLK_RING period during a pending ring read can leave the ring node waiting forever, or repeat the read; a ring reset can clear a write's fields while its request is already in the CLK_S synchronizer.
     - medium
     - A pending access at a CLK_S reset returns exactly one ``RESET`` reply, seen through a reset synchronizer of ``rst_s_n`` in the ring domain; the CLK_S side serves a request only after the ring side has seen its reset (row S6); request fields are held in flops without reset.
     - Bench runs ``reset_s`` (25 ns pulse during a read) and ``reset_ring`` (ring reset during a write).
   * - S5
     - Half A's thresholds sit 0.21 of the stage weight above nominal and half B's 0.23 below, fixed, so the halves' codes agree on most samples. At ``MU_GAIN = MU_OFFSET = 1`` the steps of both halves add in the constant-offset directions (level offsets of both halves and the inter-half offset), whose loop gain reaches 2.3 to 2.8, and the difference power grows from 1e5 to 1.7e9 within 30 blocks.
     - high
     - ``MU_OFFSET`` resets to 3 (row S7). The specification's Update section gives the loop gain of each setting.
     - Model test with fixed thresholds at the reset settings; bench run ``converge_a`` with fixed thresholds on all four channels.
   * - S6
     - A ``rst_s_n`` pulse of a few ns, a CLK_RING edge after a write's data word, releases the CLK_S side of the bridge before the ring side sees the reset through its two synchronizers. The ring side still raises the request, the CLK_S side serves it, and the reply is ``RESET`` while the register holds the written value.
     - high
     - The ring side holds a flag from the moment it sees the CLK_S reset until one CLK_RING cycle after, and raises no request meanwhile. After its reset the CLK_S side serves nothing until it has seen the flag rise and fall.
     - Bench run ``reset_s``: writes to every RW register cut by ``rst_s_n`` pulses from 50 ps to 60 ns, each register read back.
   * - S7
     - A slow sine of 0.61 to 0.95 of full scale keeps the codes on one or two levels near its peaks, so the gain and both memory taps of a stage see one regressor and move as one coefficient with three steps, and with fixed thresholds the steps of both halves add. At ``MU_GAIN = 1`` and ``MU_OFFSET = 2`` the loop gain of that direction reaches 4.9, and the difference power grows from about 1e5 to 3e9 while the words go wrong by tens of LSB.
     - high
     - ``MU_GAIN`` and ``MU_OFFSET`` reset to 3. The largest loop gain over uniform, single-sine and two-tone inputs is then 1.40, and no input of those classes grows with either step doubled. Settling on inputs spread over the levels is slower, and the model tests that time it are listed misses.
     - Model test with slow single and two-tone sines at the reset settings, thresholds fixed or redrawn; bench run ``converge_b`` with one slow sine on each channel from the reset step sizes.
   * - S8
     - A constant input on level -3 (about -0.8 of full scale) keeps every code of the stage under calibration on one level, so the gain, both memory taps and that level's offset act as one coefficient with four steps, and with fixed thresholds both halves' steps add. At the reset step sizes the loop gain of that direction is 3.81, and the difference power grows from about 1e4 to 2e7 while the words on a sine that follows are wrong by tens of LSB.
     - high
     - The partition counts each half's binned samples per level and sends the counts ahead of the bins. The engine bounds the block's loop gain from them and shifts every step of the block right by the smallest ``k`` that keeps the bound at 1.5 or below, so no input and no step setting exceeds a loop gain of 1.5.
     - Model tests of the level counts and ``k``, and of constants of -0.8, -0.63 and -0.37 of full scale at the reset settings; bench run ``converge_a`` with a constant on each channel between two sines.
   * - S9
     - A ring write of ``MU_GAIN`` from 3 to 0 after a block's level counts, with the engine using the register's current value for each shift, updates a constant on level -3 with ``k`` worked out for 3: the loop gain of that block is 3.91 instead of 0.95.
     - medium
     - The engine takes one copy of ``MU_GAIN`` and ``MU_OFFSET`` when it works out ``k`` and uses it for every shift of the block. The interface states the outcome of such a write.
     - Interface, section on requests that meet; the engine's step settings are held per block in the RTL.
   * - S10
     - A block of 32,768 samples on one level gives a count of 0x8000. Read as signed, the bound turns negative and ``k`` is 0, which leaves the loop gain of a constant at 3.81.
     - medium
     - The counts are specified unsigned, 0 to 32,768, and the engine adds them unsigned.
     - Model test of ``k`` for a block of 32,768 on level -3.
   * - S11
     - The counters add about 13,600 um2 of cells to each partition within the frozen outline, which raises utilization at global placement above the 53.2% of the RTL freeze.
     - medium
     - The counters share one incrementer per half and clock only when they load, with no hold multiplexers, and level 0 is not counted. Utilization at global placement is reported against the 53% target in the README.
     - Floorplan check at placement (53% +/- 2).
   * - S12
     - The bound counts three times the current code's power for the gain and taps, which is the loop gain only where the codes dwell. With ``MU_GAIN`` of 1 or 2 a full-scale uniform input gets ``k`` of 2 or 1 and settles more slowly than at the reset values, and at ``L = 8`` the block-to-block spread of the counts gives ``k = 1`` in about one block in twenty of a full-scale uniform input.
     - low
     - Stated in the specification, section Update. The reset values give ``k = 0`` on uniform and two-tone inputs with 32,768-sample blocks.
     - Specification, section Update; ``python3 model/loop_gain.py``.
   * - S13
     - With a stage index of ``CAL_STAGES`` or more the plan did not say what the level counts hold.
     - low
     - Every sample of that half counts at code 0, matching its bin address of zero.
     - Specification, section Block controller.
   * - S4
     - The integration notes offered ATPG a capture that pulses one clock tree, but one SCAN_CLK pulse reaches every tree through the clock muxes, so the transfer endpoints can capture new data and good parts fail.
     - medium
     - The integration notes require masking of the cross-tree endpoints in every capture; the one-tree option is not offered.
     - Integration notes; the capture-mode check is planned with the scan pass.
