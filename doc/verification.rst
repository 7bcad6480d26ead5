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
     - an error in half A alone, then in half B alone, is removed block by block, judged from the monitor power; an engine with the half-B sign flipped fails the same test
     - R1
   * - gain settling and drift
     - a one-half gain error settles within 1 LSB of the 16-bit copy (a listed miss, below); noise-only bins move no coefficient
     - R5
   * - large stage gains
     - with +/-5% stage gain errors the converged word matches an ideal converter within +/-0.5 LSB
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

The gain-settling test fails and stays in the suite, marked as an expected failure.
After 3,000 blocks of 256 samples with a +1% stage 1 gain error in half A, the copies of both halves carry a shared gain error of about -0.46%.
That shared gain of the calibrated stages against the uncalibrated stages and the flash is seen only through the halves' back-end difference, and in model runs it settles with a time constant of roughly a million blocks.
Neither a smaller step nor holding the offsets of levels 0 and +1 in place of 0 and +3 removed it in the model; an added back-end gain term per channel is the likely cure and is not built.

Testbench
---------

tb/batur_cal_tb.sv drives all four channels from a half-converter model with gain, memory and offset errors, sweeps the DCLK offset (1.0 to 2.4 ns) and duty (45 to 55%) across channels and runs, and talks to the register ring as the ring master would.
Each run ends with ``BENCH PASS`` only when every check held.
The runs and their plusargs are listed in design.json.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review row
   * - ``workload``
     - sustained load with 32,768-sample blocks; every word against the nominal correction; prints ``FIGURE words_per_cycle`` and ``FIGURE latency_cycles``
     - 
   * - ``converge_a``, ``converge_b``
     - an error in one half at a time is removed, judged from the monitor power read over the ring; half B includes a 160-LSB inter-half offset
     - R1, R5, S1
   * - ``reset_s``
     - CLK_S reset alone in mid-traffic, an access in the first cycle after, an access during the reset, and a 25 ns reset pulse during a pending read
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
     - saturation of words and coefficients; each stage one step off the clip rail in either half, which must leave ``ovr`` at 0
     - R10
   * - ``min_block``
     - the block length at its minimum, and the clamp of ``BLOCK_LOG2``
     - 
   * - ``clip``
     - clipped samples set ``ovr`` and leave coefficients unchanged
     - S2
   * - ``ring``
     - identifier, decode errors, read-only writes and overrun; a channel that asks for the bin link alone, right after it was served, is served again within one block
     - 

Sign-off checks
---------------

The installed ``signoff`` command runs the testbench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing, layout, DRC and LVS.
The partition is tested where it stands in the top's testbench.
Scan shift through every chain, a four-state reset run, flat timing across the hierarchy, clock insertion and skew, and hold-repair area by cause are the project's own scripts, built with the full layout pass.
