Release 1.3
===========

At release 1.2's reset step sizes (``MU_GAIN = 1``, ``MU_OFFSET = 2``) calibration diverges on a slow sine of 0.61 of full scale or more.
Commit e906793 resets both registers to 3 in the top's register file, and run 19 builds and signs off that tree.
The partition is unchanged.

The fault
---------

Near a slow sine's peaks the codes of the stage under calibration stay on one or two levels, so the three codes of a bin are mostly equal.
The gain and both memory taps then see one regressor and move as one coefficient with three steps, and with the halves' codes agreeing the steps of both halves add.
The model's averaged products of the update's regressors, from ``python3 model/loop_gain.py`` over 192 inputs (uniform up to full scale, single and two-tone sines of 0.3 to 0.95 of full scale at 0.005 to 0.05 cycles per sample, thresholds fixed apart, fixed and redrawn, or centred and redrawn), give the largest loop gain of a direction and the growth per rotation where a direction grows:

.. list-table:: Largest loop gain, three calibrated stages (the same at five)
   :header-rows: 1

   * - ``MU_GAIN``, ``MU_OFFSET``
     - Uniform
     - Single sines
     - Two-tone
   * - 1, 2 (release 1.2)
     - 1.63
     - 4.92, grows by 2.76 a rotation
     - 3.35, grows by 2.08
   * - 1, 3
     - 1.37
     - 4.62, grows by 2.59
     - 3.11, grows by 1.88
   * - 2, 3
     - 0.82
     - 2.46
     - 1.68
   * - 3, 2
     - 1.25
     - 1.82
     - 1.41
   * - 3, 3 (release 1.3)
     - 0.68
     - 1.40
     - 0.97

The largest loop gain sits on the sine of 0.95 of full scale at 0.005 cycles per sample.
At 3, 3 no input grows with either step doubled (rows 2, 3 and 3, 2), and 1.40 leaves 0.60 below the limit of 2; at 2, 3 single sines settle in the model but their loop gain is above 2.
A constant input is outside these classes: one of -0.8 of full scale, on level -3, has a loop gain of 3.81 at 3, 3 and its difference power grows in the model (3.8e5 to 7e6 over 150 blocks), while constants of -0.5, +0.2 and +0.8 settle; at 1, 2 the constants of -0.8, +0.8 and +0.2 diverge.

Model, power per sample in fine units squared after 90 blocks of 256 (mean of the last rotation), three calibrated stages, the input of the failing case (``InputSignal(peak, 0.0086, 23.0)``, errors drawn up to its bounds); every case starts at 1.8e5 to 6.6e5:

.. list-table::
   :header-rows: 1

   * - Converter
     - ``MU_GAIN``, ``MU_OFFSET``
     - 0.46
     - 0.61
     - 0.75
     - 0.9
   * - thresholds fixed (+0.21, -0.23)
     - 1, 2
     - 1.1e3
     - 3.3e9
     - 3.6e9
     - 9.2e7
   * - thresholds fixed
     - 1, 3
     - 1.5e3
     - 3.0e9
     - 3.5e9
     - 3.7e9
   * - thresholds fixed
     - 2, 3
     - 1.9e3
     - 2.4e3
     - 3.9e3
     - 2.4e3
   * - thresholds fixed
     - 3, 3
     - 2.6e3
     - 3.5e3
     - 3.1e3
     - 3.8e3
   * - fixed shifts, redrawn by up to 0.3
     - 1, 2
     - 9.2e3
     - 3.3e9
     - 3.6e9
     - 3.7e9
   * - fixed shifts, redrawn by up to 0.3
     - 3, 3
     - 3.3e3
     - 5.6e3
     - 6.1e3
     - 4.3e3
   * - no shift, redrawn by up to 0.3
     - 1, 2
     - 1.1e3
     - 3.2e9
     - 3.6e9
     - 3.8e9
   * - no shift, redrawn by up to 0.3
     - 3, 3
     - 3.2e3
     - 4.2e3
     - 3.6e3
     - 3.8e3

The 0.46 sine, which settled at 1, 2, ends higher at 3, 3 after 90 blocks because the steps are smaller, not because it is less stable.

The cost is settling on inputs spread over the levels.
Four model tests miss their bars at 3, 3 and are listed in signoff/pending: one-half convergence (1.03e-3 and 1.00e-3 of the first block's power after 480 blocks, bar 1e-3), the +/-5% gain test (1.52 LSB after 5,000 blocks, bar 0.5), the inter-half offset (-2504 with level offsets 44 after 1,000 blocks; release 1.2: -2555 and 13) and the shared gain (copy 2748 against 5243; release 1.2: 2805).
In the bench, ``converge_a``'s fixed-threshold phase leaves channel 3's words 1.045 times worse after six rotations (0.553 to 0.578 LSB; 0.554 to 0.493 at release 1.2's steps), and in ``converge_b``'s slow-sine phase channel 0's fit residual rises from 0.514 to 0.598 LSB after four rotations before it falls to 0.486 after sixteen; both are listed.

The tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2 steps (1, 2)
     - Release 1.3 steps (3, 3)
   * - Model, ``test_slow_sines_converge_at_reset_steps`` (eight cases, 90 blocks of 256)
     - all eight fail: five of the six single-sine cases reach 3.3e9 to 3.8e9 of power and the sixth 2.2e8, with the word error growing to 19 to 42 LSB rms; two-tone power rises above its first rotation
     - all eight pass: word error 0.90 to 1.26 LSB rms before, 0.27 to 0.71 after, never above the start
   * - Bench ``converge_b``, slow-sine phase (four channels, 48 blocks of 256)
     - fails: channel 1 (0.61) monitor 7.85e7 to 2.5e12, fit residual 0.659 to 50.5 LSB; channel 2 (0.75) to 2.75e12 and 76.7 LSB
     - passes: monitor falls to 1/28 to 1/61 of the first rotation; fit residual 0.45 to 0.55 LSB before, 0.34 to 0.49 after

Run 19: release 1.3 from an empty build folder
==============================================

Run 19 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit e906793 with an empty build folder.
It ran uninterrupted in 205 minutes: 65 for the partition's build, then the partition's sign-off (58 minutes) and own steps beside the top's build, which ended 14 minutes after them, then the top's sign-off (49 minutes) and its own steps.

.. code-block:: text

   SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record
   32 passed, 0 failed

The project's steps now include ``build_top``, the wait for the top's build.
The partition's netlist and abstract have the same SHA-256 as in runs 11 and 18 (38d2f96b45b3b413 and 5ef7e9d07729a849), and its sign-off figures equal run 18's.

The top's repair stage took one round: ``repair_design`` inserted 55 buffers and hold repair 10, and the shift hold stage 4.
The CLK_S balance put chains of 6, 4, 6 and 3 buffers before ``u_chan0`` to ``u_chan3`` (run 18: 6, 6, 4, 6).

.. list-table:: The top, slow / typical / fast, in ns
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.2)
     - Run 19 (release 1.3)
   * - Setup, ``func``
     - +0.490 / +0.899 / +1.077
     - +0.563 / +0.886 / +1.072
   * - Hold, ``func``
     - +0.355 / +0.203 / +0.115
     - +0.355 / +0.200 / +0.110
   * - Setup, ``shift``
     - +11.226 / +13.076 / +14.144
     - +11.333 / +13.178 / +14.235
   * - Hold, ``shift``
     - +0.372 / +0.200 / +0.105
     - +0.287 / +0.164 / +0.091
   * - Flat setup, ``func``
     - +0.490 / +0.958 / +1.138
     - +0.494 / +0.938 / +1.129
   * - Flat hold, ``func``
     - +0.159 / +0.203 / +0.115
     - +0.211 / +0.200 / +0.110
   * - Flat hold, ``shift``
     - +0.280 / +0.142 / +0.082
     - +0.110 / +0.056 / +0.042
   * - CLK_S insertion (limit 5.1)
     - 4.259 / 2.661 / 1.783
     - 4.197 / 2.636 / 1.740
   * - CLK_S skew across the block (limit 0.8)
     - 0.440 / 0.257 / 0.150
     - 0.540 / 0.321 / 0.149

The least ``func`` setup is on the code input ``ch2_code_b[2]`` into ``u_chan2`` at every corner; tap store 0's read path, release 1.2's least, no longer binds at the slow corner.
The typical and fast corners give away 0.013 and 0.005 ns on that code path.
The least ``func`` hold at the fast corner is from ``ring_in_data[3]`` to the ring node's ``bridge_address[3]`` (+0.110 ns, 0.005 ns less).
The least ``shift`` hold is the output hold of ``ring_out_data[10]`` at every corner, and it gives away 0.085, 0.036 and 0.014 ns; flat timing reads that output hold at +0.042 ns at the fast corner, where run 18 read +0.082 ns on ``ring_out_data[15]``.
That output hold is set by the ring node's output registers, their clock arrival and the wire to the pin, all of which the new placement changed; the path was not looked into further.
The CLK_S skew across the block rises by 0.100 ns at the slow corner because the top's earliest register is clocked at 3.657 ns, 0.163 ns before run 18's, while ``u_chan3``'s latest flop is at 4.197 ns; each partition keeps 0.245 ns.

.. list-table:: The top's other figures
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - DCLK insertion, skew (slow)
     - 0.693 to 0.707, 0.075 to 0.076 ns
     - 0.693 to 0.703, 0.075 to 0.076 ns
   * - DCLK transfer, L_S - L_D at the slow corner, nearest window edge
     - 3.43 to 3.52 ns, 1.39 ns or more
     - 3.30 to 3.47 ns, 1.44 ns or more
   * - Mean CLK_S arrival at the top's own registers (serializer balance)
     - 4.010 / 2.521 / 1.708 ns
     - 3.776 / 2.389 / 1.638 ns
   * - Hold repair, share of the top's own cell area
     - 1.84% (SRAM pins 0.59, scan 0.93, CLK_RING 0.12, other 0.20)
     - 1.96% (SRAM pins 0.68, scan 0.82, CLK_RING 0.15, other 0.32)
   * - Band utilization at placement, with the placer's buffers, final
     - 54.9%, 57.0%, 62.6%
     - 54.9%, 57.1%, 62.9%
   * - Static IR drop of the top, VDD / VSS; summed with the partition (limits 1%, 3%)
     - 0.112% / 0.184%; 0.222% / 0.290%
     - 0.167% / 0.224%; 0.277% / 0.330%
   * - Power on the workload
     - 212.81 mW
     - 213.21 mW
   * - Cells at synthesis (top)
     - 10,599
     - 10,570
   * - Scan chains
     - 3,388, 3,087, 3,087 and 3,082 flops
     - the same
   * - Shift-exception proof
     - 491 D pins in 5 false paths
     - 491 D pins in 5 false paths
   * - DRC, LVS; tap-store pair; outline
     - 0, clean; 0 markers at 1.92 um; 0 of 34 layers past the die
     - 0, clean; 0 markers at 1.92 um; 0 of 34 layers past the die at both levels

The mutants and coverage of run 19's sign-off, on the tree of e906793: ``chan_cal`` 30 of 30 and 19 of 20, lines 99.3%, branches 97.8%; ``batur_cal`` 29 of 30 and 18 of 20, lines 98.5%, branches 96.8%, with the same four survivors as release 1.2.
CI (``.ci/run``) on a clean clone of commit ba7e2f7, which adds the new bench phase, gave 9 passed, 0 failed in 29.9 minutes, with the same mutant and coverage figures.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on run 19's layouts, each with its own ``--out``, and ``make handoff`` on run 19's build folder, both with commit 2729e4e checked out there (the code and flow of e906793, the bench's slow-sine phase and run 19's record):

.. code-block:: text

   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults
   HANDOFF PASS: 30 files of 2 levels, commit 2729e4e (clean)
   CAPTURE MASKS chan_cal: 50 endpoints
   CAPTURE MASKS batur_cal: 235 endpoints

The release runs' bench figures equal run 19's recorded ones (monitor ratio 0.0788, word residual ratio 0.7846).
In the manifest the partition's netlist and abstract keep run 11's SHA-256, the top's abstract keeps run 18's (``batur_cal.lef`` 1f6e0cf0f86fade2), and the top's netlist and GDS are new (``batur_cal.v`` 863c9b7f373c711b, ``batur_cal.gds`` 7c60a2465027551a).
The capture masks hold the same 200, 17 and 18 endpoints by class as in release 1.2.

What was not checked
--------------------

- Run 19's sign-off ran the bench of commit e906793, without the slow-sine phase of ``converge_b``; the release runs below and CI ran it.
- The bench's writes cut by ``rst_s_n`` pulses still never reach an ``OK`` reply.
- The 'tool:' row was not tried again: the command is still signoff 1.6d.
