Release 1.4
===========

At release 1.3's reset step sizes calibration diverges on a constant input of about -0.6 to -0.95 of full scale.
Commits 165760c to 0687573 give the engine a step scaled by each block's own level counts, which the partition now counts and drains, and raise the top's band for the added cells.
Run 20 builds and signs off that tree at both levels, and run 21, with two of the project's own checks mended, makes the release.

The fault
---------

On a constant input every code of the stage under calibration falls on one level, so the gain, both memory taps and that level's offset see one regressor and act as one coefficient with four steps, and where the halves' codes agree the steps of both halves add.
With fixed steps the loop gain of that direction is the step times the power of its regressor in the block: 3.81 at the reset values for a constant on level -3, against 0.68 on uniform inputs.
Above 2 every update overshoots that direction.

Model, word error in LSB rms of a sine of 0.9 of full scale at 0.0123457 cycles per sample, converted with the coefficients reached after 150 blocks of 256 on each constant (thresholds fixed 0.21 and -0.23 from nominal, errors drawn as in the failing case; 1.80 with the nominal coefficients):

.. list-table::
   :header-rows: 1

   * - Constant (full scale)
     - -0.95
     - -0.9
     - -0.8
     - -0.65
     - -0.6
     - -0.55
     - -0.35
     - +0.45
   * - Release 1.3
     - 78.3
     - 94.3
     - 28.1
     - 87.6
     - 76.0
     - 3.77
     - 6.15
     - 4.06
   * - Release 1.4
     - 1.79
     - 1.77
     - 1.77
     - 1.68
     - 1.67
     - 1.75
     - 1.61
     - 1.78

The other 17 constants from -1.0 to +0.95 end between 1.54 and 1.82 on release 1.4 (1.47 to 2.04 on release 1.3).

The repair
----------

The partition counts, per half, the binned samples on each level of the stage under calibration and sends the seven count words ahead of the bins; the engine bounds the loop gain of every direction of the block's update from them and shifts every step of the block right by the smallest ``k`` that keeps the bound at 1.5 or below (the specification, section Update).
The bound is the sum of the largest eigenvalues of five parts of the update's products: each half's gain and taps, bounded by their trace, each half's level offsets, bounded by their largest count, and the inter-half offset.
The engine works it out serially in five fraction bits, each term rounded up, so it never falls below the bound.

.. list-table:: Largest loop gain at the reset step sizes, three calibrated stages (the same at five), from ``python3 model/loop_gain.py``
   :header-rows: 1

   * - Input
     - Fixed steps (release 1.3)
     - Scaled steps (release 1.4)
   * - Uniform, 0.3 to 1.0 of full scale
     - 0.68
     - 0.68
   * - Single sines, 0.3 to 0.95 of full scale
     - 1.40
     - 1.11
   * - Two-tone, 0.3 to 0.95 of full scale
     - 0.97
     - 0.97
   * - Constants, -1.0 to +1.0 of full scale
     - 3.81, grows by up to 3.31 a rotation
     - 1.44

Area
----

The first form of the change did not fit the frozen outlines.
Seven 16-bit counters per half, each with its own incrementer and hold multiplexers, added 23,500 um2 at synthesis to the partition, which would have put it near 55.2% at placement against 53% +/- 2.
Dropping the count of level 0, which no step needs, sharing one incrementer per half and clocking each counter through its own gate only when it loads brought the addition to 15,100 um2, and the partition is at 54.8% at global placement (53.2% in release 1.3).
In the top, a bound worked out in one cycle with wide shifters added 29,000 um2 at synthesis; the serial form that was built adds 16,500 um2 (12,041 cells against 10,576 at synthesis).
With the band at its release 1.3 height of 287.15 um a trial placement on the partition's placed views gave 57.0%, and 54.9% with the band raised to 302.27 um, the most the die allows with the plain channels unchanged.
The band is now 309.83 um high, with the plain channels one row narrower (33.745 um), and is at 53.7% at placement (CI on commit 0687573, and run 20).

Review
------

A review of the change from the requirements, the specification and the interface alone found six faults, all mended before run 20 (design review rows S9 to S13): a ring write of ``MU_GAIN`` between the bound and the update could raise the loop gain of a constant to 3.91, the counts had to be specified unsigned (a block of 32,768 on one level gives 0x8000), the outline question above, the bound's conservatism on spread codes at small step settings and short blocks, and the counts for an out-of-range stage index.

Run 20
------

Run 20 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0687573 with an empty build folder.
It ended in SIGNOFF PASS for ``chan_cal`` (29 passed) and for ``batur_cal`` (30 passed), and every own step of the partition passed.
The project's outline check failed on the top, and the four-state run failed, so run 20 does not make release 1.4:

.. code-block:: text

   GDS batur_cal bounding box (0.000, 0.000) - (1887.085, 2816.960) um
   GDS layer TopMetal1.drawing (126/0) past the die by 0.860 um north
   LEF line 2797: OBS TopMetal1 RECT past the outline by 0.860 um north
   FAIL outline batur_cal: 1 of 34 GDS layers past the die, 6 LEF findings in 574 shapes

The top's supply joints, TopMetal1 pieces laid 8 um each way across every partition edge to join the top's straps to the partitions' supply pins, reached past the die over ``u_chan3``, whose north edge now stands 7.14 um inside the die (22.26 um in release 1.3).
Commit a7b8419 ends every joint at the die's edge; on the top's floorplan rebuilt with it no special wire passes the die.
The fix changes the top's floorplan inputs, so the top must be built and signed off again in a new run from a clean checkout.

The four-state run failed as well: Icarus does not take the unpacked array ports of two functions that the bench's package gained (``Subroutine ports with unpacked dimensions are not yet supported``), and the run on the bad input passed only because the same compile fails. The two functions now stand in the bench module, where Icarus does not read them; the four-state run passes on that tree (92 s) and the bench's twelve runs pass, but neither was part of a full run.
Own steps of run 20: 30 passed, 2 failed, in 265 minutes.

``signoff run signoff/chan_cal.toml --release`` passes on run 20's partition at commit 76eecfd (30 passed).
The top's ``--release`` run and ``make handoff`` were not run.

.. list-table:: Run 19 (release 1.3) and runs 20 and 21 (release 1.4), sign-off and own checks; every figure of run 21 equals run 20's
   :header-rows: 1

   * - Figure
     - Run 19
     - Runs 20 and 21
   * - ``chan_cal`` setup, slow ``func``
     - +0.494 ns
     - +0.273 ns, bin memory read data into the same-bin sum (``u_bins.u_bank_a``)
   * - ``chan_cal`` hold, least
     - +0.114 ns (fast ``shift``)
     - +0.142 ns (fast ``shift``, ``bin_ready`` into the drain buffer)
   * - ``batur_cal`` setup, slow / typ / fast ``func``
     - +0.563 / +0.886 / +1.072 ns
     - +0.143 / +0.956 / +1.111 ns; at slow the engine's received drain word into the level-count sum (``u_engine.word_data[17]`` to ``scale_value[15]``), at typ and fast code inputs
   * - ``batur_cal`` hold, slow / typ / fast
     - +0.287 / +0.164 / +0.091 ns (``shift``)
     - +0.278 / +0.182 / +0.111 ns, both modes (gradient unit and tap store inputs)
   * - Flat timing of both netlists, ``func`` setup and least hold
     - +0.494 ns, +0.042 ns
     - +0.143 ns, +0.111 ns
   * - CLK_S insertion, slow
     - 4.197 ns
     - 4.104 ns
   * - CLK_S skew across the block, slow / typ / fast
     - 0.540 / 0.321 / 0.149 ns
     - 0.561 / 0.379 / 0.306 ns; at slow from the top's earliest registers (3.543 ns) to the partitions' latest sink (4.104 ns), the top's own registers spreading to 4.062 ns, and at typ and fast within the top's own registers
   * - DCLK insertion and skew, slow
     - 0.693 to 0.703 ns, 0.075 to 0.076 ns
     - 0.699 to 0.709 ns, 0.076 to 0.077 ns
   * - Hold-repair area, ``chan_cal`` / top
     - 3.73% / 1.96%
     - 4.22% / 2.64%
   * - IR drop summed, VDD / VSS
     - 0.277% / 0.330%
     - 0.242% / 0.229%
   * - Power, ``chan_cal`` / ``batur_cal``
     - 48.77 / 213.21 mW
     - 49.96 / 218.88 mW
   * - Cells at synthesis, ``chan_cal`` / top
     - 14,367 / 10,570
     - 15,122 / 12,035
   * - Utilization at placement, partition / band
     - 53.2% / 54.9%
     - 54.8% / 53.7%

The setup margin of the top at the slow corner fell from +0.563 to +0.143 ns on a path the change added: the received drain word, its two halves' sum, three times it and nine times that, into the 24-bit level-count sum, in one cycle.
The partition's fell from +0.494 to +0.273 ns on the same-bin sum of the bin memory, whose logic was not changed; the partition's placement changed with the added counters.
Neither was worked on further in this run.

Run 21
------

Run 21 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 1ac3736 with an empty build folder, which holds both mends.
The partition's files are those of run 20, and at the same thread count it came out with the same figures: ``--record`` wrote runs/signoff.csv unchanged at both levels, and the partition's layout pictures are the same files byte for byte.
The top's flow inputs differ from run 20's only in the clipped supply joints, and every figure of the table above came out the same to its last digit.

.. code-block:: text

   signoff_chan: SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff_top: SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS outline batur_cal: 0 of 34 GDS layers past the die, 0 LEF findings in 574 shapes
   FOUR-STATE PASS
   four_state: PASS in 25 s
   32 passed, 0 failed

The four-state run on its bad input now fails on the fault that it plants (``FAIL dut.bin_data[95:64], channel 2 is 32'bxxxx...``), not on a compile error.
Run 21 took 124 minutes, against 265 for run 20 on a machine with other work.
The bench in run 21's sign-off ran ``converge_a`` with its constant-input phase and passed (difference power at most 0.214 of the second rotation).
The model tests are not part of ``make signoff``; ``make test-model`` on the run's checkout at commit 5d5303a gave 28 passed and 5 expected failures (the listed settling misses), the constant-input test at the reset step sizes among the passes.

At commit 5d5303a, whose tree differs from 1ac3736 only in the specification's text, ``signoff run signoff/chan_cal.toml --release`` on run 21's partition ended in SIGNOFF PASS (30 passed), and ``signoff run signoff/batur_cal.toml --release`` on run 21's top in SIGNOFF PASS (31 passed), each with the comparison of its main figures against runs/signoff.csv among the checks:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults

In the same checkout ``make handoff`` wrote the hand-off views of both levels from run 21's build folder:

.. code-block:: text

   Wrote build/handoff/MANIFEST.txt: 30 files
   HANDOFF PASS: 30 files of 2 levels, commit 5d5303a (clean)

The capture masks count 200 ``partition_transfer``, 17 ``bridge_request`` and 18 ``bridge_reply`` endpoints at the top and 50 in the partition, as in release 1.3.

Not run or not checked: the bench's constant phase at a seed-to-seed spread of the constants (+/-0.02 of full scale); the strict "no worse" form of the constant phase's sine check, which fails on channel 3 (listed as ``bench_constant_sine_offset``).
