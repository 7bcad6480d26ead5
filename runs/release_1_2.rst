Release 1.2
===========

Two faults of release 1.1 lie in the top's own logic, and both are repaired in the RTL of commit 907e116: the ring bridge serves nothing after a CLK_S reset until the ring side has seen that reset (commit 26c63a7), and ``MU_OFFSET`` resets to 2 (commit 6707459).
The partition is unchanged.

The faults
----------

With both halves' thresholds at fixed offsets (half A 0.21 of the stage weight above nominal, half B 0.23 below) the halves' codes agree on most samples, and at ``MU_GAIN = MU_OFFSET = 1`` their steps add in the constant-offset directions.
The model's block map of the coupled update (both halves' eight coefficients and the inter-half offset) gives the largest loop gain per case:

.. list-table:: Largest loop gain at three calibrated stages, fixed / redrawn thresholds (stable below 2)
   :header-rows: 1

   * - Input
     - 1, 1 (release 1.1)
     - 1, 2 (release 1.2)
     - 1, 3
   * - uniform, 0.875 of full scale
     - 2.64 / 2.26
     - 1.55 / 1.42
     - 1.19 / 1.19
   * - uniform, 0.6
     - 2.67 / 2.29
     - 1.57 / 1.39
     - 1.05 / 0.97
   * - uniform, 0.3
     - 2.75 / 2.36
     - 1.63 / 1.44
     - 1.09 / 1.00
   * - two sines, peak 0.46
     - 3.23 / 2.66
     - 2.06 / 1.61
     - 1.50 / 1.15
   * - two sines, peak 0.61
     - 2.79 / 2.74
     - 2.01 / 1.97
     - 1.66 / 1.62

``MU_GAIN`` does not move these directions, so it stays 1.
At ``MU_OFFSET = 2`` a replay of the sine blocks one at a time grows by at most 1.000 per rotation, so those inputs sit at the limit, and the specification's Update section tells the user to set 3 for them.
``MU_OFFSET = 3`` would leave more margin, but it brings the listed miss ``model_gain_settling`` to a copy of 2798 against 5243, below its pending figure of 2802; at 2 it is 2805.
The split of a constant between the inter-half offset and the level offsets, seen only on samples at levels 0 and +3, settles about half as fast at 2, so ``test_inter_half_offset`` misses its 1,000-block bar (-2555 against -2560 +/- 2, level offsets up to 13 against 8) and is a listed miss (signoff/pending ``model_inter_half_settling``).

.. list-table:: Model, power per sample in fine units squared at blocks 0 / 30 / 120, and word error rms before and after 120 blocks
   :header-rows: 1

   * - Input (fixed thresholds unless stated)
     - ``MU_OFFSET = 1``
     - ``MU_OFFSET = 2``
   * - uniform 0.6
     - 1.56e5 / 1.02e9 / 1.74e9; 1.05 to 33.8 LSB
     - 1.56e5 / 3.94e3 / 1.59e3; 1.05 to 0.89 LSB
   * - uniform 0.875
     - 2.35e5 / 2.03e5 / 1.65e9; 1.05 to 30.9 LSB
     - 2.35e5 / 3.68e3 / 1.09e3; 1.05 to 0.85 LSB
   * - uniform 0.3
     - 1.19e5 / 1.82e9 / 1.97e9; 1.05 to 32.0 LSB
     - 1.19e5 / 1.33e3 / 258; 1.05 to 0.79 LSB
   * - uniform 0.6, thresholds redrawn by up to 0.3
     - 1.45e5 / 5.84e5 / 1.28e9; 1.08 to 31.9 LSB
     - 1.45e5 / 4.98e3 / 2.86e3; 1.08 to 0.98 LSB
   * - two sines, peak 0.46
     - 1.98e5 / 1.62e9 / 1.56e9; 1.05 to 29.7 LSB
     - 1.98e5 / 2.65e3 / 472; 1.05 to 0.75 LSB
   * - two sines, peak 0.61
     - 2.42e5 / 1.97e9 / 1.72e9; 1.05 to 37.7 LSB
     - 2.42e5 / 2.51e4 / 2.58e3; 1.05 to 0.72 LSB

The errors of these model runs are drawn at random up to the bounds of the failing case, so block 0 reads about 1.5e5 where a run with smaller draws reads 1.06e5.

In the ring bridge, the ring side learned of a CLK_S reset through two synchronizers, up to two CLK_RING edges after the CLK_S side.
A write whose data word came just before a short ``rst_s_n`` pulse still raised its request; the CLK_S side, already out of reset, saw the request low, went idle, took the request and wrote the register, and the ring side then saw the reset and answered ``RESET``.
The ring side now holds ``reset_seen`` while it sees the CLK_S reset and for one CLK_RING cycle after, and starts no request while it is set; after its reset the CLK_S side waits until it has seen ``reset_seen`` rise and fall.

The tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.1 (commit 9a6ff7d)
     - Release 1.2 (commit 907e116)
   * - Model, ``test_fixed_thresholds_converge_at_reset_steps`` (uniform 0.6, 150 blocks of 256)
     - fails: power 7.26e5 to 1.21e9 at block 30, word error 1.109 to 33.8 LSB
     - passes: 7.26e5 to 929 over the last rotation, word error 1.109 to 0.275 LSB
   * - Bench ``converge_a``, fixed-threshold phase (four channels, 18 blocks of 256)
     - fails on every channel (channel 0: monitor 3.85e8 to 1.17e12, fit residual 0.687 to 42.5 LSB)
     - passes (channel 0: 1.63e8 to 7.8e6, 0.619 to 0.426 LSB; smallest margins a monitor ratio of 0.061 and a residual ratio of 0.91)
   * - Bench ``reset_s``, writes cut by ``rst_s_n`` pulses (521 cases)
     - fails: 337 writes answered ``RESET`` had landed, the first ``write 8012 000b cut 2.60 ns after its data edge for 20.70 ns: answered RESET, reads 000b``
     - passes: none landed, one reply per request

Every one of the 521 cut writes was answered ``RESET`` on both releases, because the pulses assert before the request can rise, so the phase never reaches an ``OK`` reply; the read-back after ``OK`` rests on the run's earlier accesses after a release.
Pulses under the specified 12.2 ns minimum pass in RTL simulation, which has no delays.

Run 18: release 1.2 from an empty build folder
==============================================

Run 18 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 907e116 with an empty build folder.
It ran uninterrupted.
The build of both levels took 136 minutes, with a CI run and a release run of the partition sharing the machine for part of it, and scripts/signoff_all.sh took 137 minutes more: the partition's sign-off 62 minutes and the top's 59, most of each in two of the kit's extra rule decks (about 54 minutes each, on one core each).

.. code-block:: text

   SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record

Of the project's steps 31 passed and 0 failed, each bad input among them; the tap-store pair check found 0 markers at the 1.92 um gap.

The partition's own steps passed: scan shift, hold-repair area, utilization, IR split, flat timing, clocks, the shift-exception proof and the outline check.
Its netlist (``6_final.v``) and abstract have the same SHA-256 as the hand-off manifest of run 11 (38d2f96b45b3b413 and 5ef7e9d07729a849), and every figure of its sign-off and own steps equals run 17's: setup +0.494 / +1.434 / +1.421 ns and hold +0.393 / +0.221 / +0.121 ns in ``func``, hold +0.385 / +0.213 / +0.114 ns in ``shift``, hold repair 3.73% (SRAM pins 1.45, scan 1.48, other 0.79), IR 0.110% and 0.106%, 53.2% at placement and 58.5% final.
Its recorded bench figures move with the RTL's new reset value (monitor ratio 0.078 to 0.0187, word residual ratio 0.6651 to 0.6089) and its power on the workload from 48.76 to 48.78 mW.
``signoff run signoff/chan_cal.toml --release`` on run 18's partition, after the record was written: SIGNOFF PASS, 30 passed.

The top's repair stage took one round, as in run 17: +0.379 ns of setup and +0.077 ns of hold on the extracted wires before repair, +0.504 and +0.092 after; ``repair_design`` inserted 52 buffers and resized 22 cells, and hold repair 8 buffers.
The shift hold stage read +0.068 ns, repaired 33 endpoints, and read +0.116 ns after the reroute.
The CLK_S balance put chains of 6, 6, 4 and 6 buffers before ``u_chan0`` to ``u_chan3`` (run 17: 2, 6, 4, 2).

The top's sign-off timing, read from its reports (``build/signoff/batur_cal/timing``), in ns, slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (release 1.1)
     - Run 18
   * - Setup, ``func``
     - +0.606 / +0.910 / +1.084
     - +0.490 / +0.899 / +1.077
   * - Hold, ``func``
     - +0.333 / +0.182 / +0.101
     - +0.355 / +0.203 / +0.115
   * - Setup, ``shift``
     - +11.037 / +12.986 / +14.100
     - +11.226 / +13.076 / +14.144
   * - Hold, ``shift``
     - +0.353 / +0.189 / +0.101
     - +0.372 / +0.200 / +0.105

The least ``func`` setup is now the read path of tap store 0, from ``A_DOUT[31]`` to ``read_data[31]`` (+0.490 ns at the slow corner); the code path from ``ch2_code_a[24]`` into ``u_chan2``, run 17's least, reads +0.589 ns.
The store's read path is set by the macro's clock-to-output and the capture flop's clock, and takes the 0.116 ns that release 1.2 gives away at the slow corner.
The least hold is in ``func`` from ``ring_in_data[5]`` to the ring node (+0.115 ns) and in ``shift`` at ``ring_out_data[15]`` (+0.105 ns), both at the fast corner.

.. list-table:: The top's own steps, run 17 against run 18
   :header-rows: 1

   * - Figure
     - Run 17 (release 1.1)
     - Run 18 (release 1.2)
   * - Flat setup, ``func``, slow / typ / fast (ns)
     - +0.494 / +0.972 / +1.146
     - +0.490 / +0.958 / +1.138
   * - Flat hold, ``func``, slow / typ / fast (ns)
     - +0.324 / +0.182 / +0.101
     - +0.159 / +0.203 / +0.115
   * - Flat hold, ``shift``, slow / typ / fast (ns)
     - +0.353 / +0.189 / +0.101
     - +0.280 / +0.142 / +0.082
   * - CLK_S insertion, slow (ns), limit 5.1
     - 4.095
     - 4.259
   * - CLK_S skew across the block, slow / typ / fast (ns), limit 0.8
     - 0.479 / 0.288 / 0.129
     - 0.440 / 0.257 / 0.150
   * - DCLK insertion, skew (slow, ns)
     - 0.693 to 0.710, 0.075 to 0.077
     - 0.693 to 0.707, 0.075 to 0.076
   * - Hold repair, share of the top's own cell area
     - 2.22% (SRAM pins 0.64, scan 1.21, CLK_RING 0.12, other 0.25)
     - 1.84% (SRAM pins 0.59, scan 0.93, CLK_RING 0.12, other 0.20)
   * - Band utilization at placement, final
     - 54.9%, 62.6%
     - 54.9%, 62.6%
   * - Static IR drop of the top, VDD / VSS; summed with the partition
     - 0.104% / 0.159%; 0.213% / 0.265%
     - 0.112% / 0.184%; 0.222% / 0.290%
   * - Power on the workload
     - 212.56 mW
     - 212.81 mW
   * - Cells at synthesis (top)
     - 10,551
     - 10,599
   * - DRC, LVS, router; tap-store pair; outline
     - 0, clean, 0; 0 markers at 1.92 um; 0 of 34 layers past the die
     - 0, clean, 0; 0 markers at 1.92 um; 0 of 34 layers past the die at both levels

Flat timing's least ``func`` hold at the slow corner is inside ``u_chan2``, from the DCLK lockup latch to the reset synchronizer's scan input (+0.159 ns), a path that the partition's view does not show and that the partition's own sign-off reads at +0.393 ns or more (the cause was not looked into); its least ``shift`` hold is the output hold of ``ring_out_data[15]`` (+0.082 ns at the fast corner, +0.105 ns at sign-off).
The shift-exception proof holds 491 D pins in 5 false paths at the top (run 17: 490), one more for the bridge's new synchronizer.
The ``u_chan0`` to ``u_chan3`` transfers read L_S - L_D of 2.18 to 2.21 ns at the typical corner, inside windows of -0.33 to 4.79 ns, and 3.43 to 3.52 ns at the slow corner, inside windows of 0.10 to 4.91 ns.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on run 18's layouts, each with its own ``--out``, after the record was written, and ``make handoff`` on run 18's build folder with commit 38692d4 (which records the run; its code and flow are those of 907e116) checked out there:

.. code-block:: text

   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults
   HANDOFF PASS: 30 files of 2 levels, commit 38692d4 (clean)
   CAPTURE MASKS chan_cal: 50 endpoints
   CAPTURE MASKS batur_cal: 235 endpoints

In the manifest the partition's netlist and abstract keep run 11's SHA-256 (``chan_cal.v`` 38d2f96b45b3b413, ``chan_cal.lef`` 5ef7e9d07729a849), and the top's are new (``batur_cal.v`` aca5a921e3860c87, ``batur_cal.lef`` 1f6e0cf0f86fade2, ``batur_cal.gds`` d7e2f1c3cd907600).

What was not checked
--------------------

- The bench phase of writes cut by ``rst_s_n`` pulses never reaches an ``OK`` reply (above).
- The 'tool:' row was not tried again: the command is still signoff 1.6d.
