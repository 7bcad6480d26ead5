Runs
====

Each row is one flow run that decided something.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty, with scan flops and clock gates in, and with ideal clocks until a clock tree is built.
Hold before the tree is read with ideal clocks and is not repaired at that stage.
Overflow and DRC counts need a routed database; runs 01 to 03 were not routed.
Runs 01 and 02 read slack with the platform's nominal wire RC; run 03 reads it with the capacitance scaled by 1.12 at the slow corner, as sign-off extracts it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - ``chan_cal``
     - detailed placement
     - -1.18 before fixes, +0.32 after
     - 0 after
     - not read
     - not routed
     - not routed
     - 17,166 cells, 52.9% at global placement, die 1885.74 x 631.19 um
     - first_placement.rst
   * - 01
     - ``batur_cal``
     - detailed placement
     - -3.54
     - -109
     - not read
     - not routed
     - not routed
     - 12,318 cells with the six macros, die 1966.08 x 2914.74 um
     - first_placement.rst
   * - 02
     - ``chan_cal``
     - detailed placement
     - -0.009
     - -0.009
     - -0.31
     - not routed
     - not routed
     - 14,516 cells, 53.2% at global placement, die 1810.8 x 606.2 um
     - three_stages.rst
   * - 02
     - ``batur_cal``
     - detailed placement
     - -0.026
     - -0.03
     - -0.43
     - not routed
     - not routed
     - 10,545 cells with the six macros, band 51.0%, die 1890.72 x 2812.32 um
     - three_stages.rst
   * - 03
     - ``chan_cal``
     - detailed placement
     - +0.11
     - 0
     - -0.30
     - not routed
     - not routed
     - 14,369 cells, 53.2% at global placement, 1807.4 x 605.1 um
     - placed_pipelined.rst
   * - 03
     - ``batur_cal``
     - detailed placement
     - -0.40
     - -5.02
     - -0.41
     - not routed
     - not routed
     - 10,459 cells with the six macros, band 53.7%, die 1887.09 x 2816.10 um
     - placed_pipelined.rst
   * - 04
     - ``chan_cal``
     - GDS and full sign-off
     - +0.432 (sign-off, slow)
     - 0
     - +0.097 (sign-off, fast)
     - 0
     - 0
     - 17,446 placed cells, 59% final, die 1810.82 x 606.21 um
     - partition_signoff.rst
   * - 05
     - ``chan_cal``
     - GDS and full sign-off
     - -0.078 (sign-off, slow)
     - -0.078
     - +0.105 (sign-off, fast)
     - 0
     - 10 markers (NBL.c, NBL.d, NW.b1)
     - 1807.4 x 605.1 um
     - partition_signoff_midscale.rst
   * - 06
     - ``chan_cal``
     - GDS and full sign-off, SIGNOFF PASS
     - +0.140 (sign-off, slow)
     - 0
     - +0.130 (sign-off, fast, shift)
     - 0
     - 0
     - 1807.4 x 605.1 um, 53.2% at placement, 58.4% final
     - partition_eco_signoff.rst
   * - 06
     - ``batur_cal``
     - GDS; first sign-off failed 10 checks (see README)
     - -0.115 (flow extraction, slow)
     - -0.146
     - +0.049 (flow extraction)
     - 0
     - not run
     - die 1887.09 x 2816.10 um, band 54.5% at placement
     - README.md (open items)
   * - 07
     - ``chan_cal``
     - GDS and full sign-off, SIGNOFF PASS
     - +0.140 (sign-off, slow)
     - 0
     - +0.130 (sign-off, fast, shift)
     - 0
     - 0
     - 1807.4 x 605.1 um, 53.2% at placement, 58.4% final
     - top_signoff.rst
   * - 07
     - ``batur_cal``
     - GDS and full sign-off, SIGNOFF PASS
     - +0.099 (sign-off, slow)
     - 0
     - +0.011 (sign-off, fast, shift)
     - 0
     - 0
     - die 1887.09 x 2816.10 um, band 54.7% at placement, 62.7% final
     - top_signoff.rst
   * - 08
     - ``batur_cal``
     - GDS and full sign-off, SIGNOFF PASS, partition clock pins delayed
     - +0.061 (sign-off, slow)
     - 0
     - +0.015 (sign-off, fast, shift)
     - 0
     - 0
     - die 1887.09 x 2816.10 um, band 54.7% at placement, 62.7% final
     - top_signoff.rst
   * - 09
     - ``chan_cal``
     - GDS and full sign-off from an empty build folder, SIGNOFF PASS, released
     - +0.494 (sign-off, slow)
     - 0
     - +0.114 (sign-off, fast, shift)
     - 0
     - 0
     - 1807.405 x 605.075 um, 53.2% at placement, 58.5% final
     - closure_signoff.rst
   * - 09
     - ``batur_cal``
     - GDS and full sign-off from an empty build folder; SIGNOFF FAIL on one item
     - +0.856 (sign-off, slow)
     - 0
     - -0.002 (output hold, fast, shift)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 54.7% at placement, 62.4% final
     - closure_signoff.rst
   * - 10
     - ``batur_cal``
     - run 09 plus the shift hold stage; SIGNOFF PASS, released
     - +0.894 (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast, shift)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 54.7% at placement, 62.4% final
     - closure_signoff.rst
   * - 11
     - ``chan_cal``
     - GDS and full sign-off from an empty build folder in one ``make signoff``; SIGNOFF PASS, released; same layout as run 09
     - +0.494 (sign-off, slow)
     - 0
     - +0.114 (sign-off, fast, shift)
     - 0
     - 0
     - 1807.405 x 605.075 um, 53.2% at placement, 58.5% final
     - closure_signoff.rst
   * - 11
     - ``batur_cal``
     - the same run; SIGNOFF PASS, released; same layout as run 10
     - +0.894 (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast, shift)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 54.7% at placement, 62.4% final
     - closure_signoff.rst
   * - 12
     - ``batur_cal``
     - tap stores 1.92 um apart; GDS and full sign-off from an empty build folder; SIGNOFF PASS, own clocks check misses CLK_S skew across the block (0.858 ns)
     - +0.773 (sign-off, slow)
     - 0
     - +0.106 (sign-off, fast)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 54.7% at placement, 62.9% final
     - closure_signoff.rst
   * - 13
     - ``batur_cal``
     - trial build on run 12's partition layout: CLK_S groups balanced at the tree and in the first repair round, core inside the die, views at 1.2 ns input slew; to views, no sign-off run
     - +0.404 after the first repair round, -0.513 after the second (flow's extracted timing, both corners)
     - -1.606 after the second round
     - +0.091 after the second round
     - not read
     - 0 router violations after the second round
     - die 1887.085 x 2816.10 um, band 54.9% at placement
     - closure_signoff.rst
   * - 14
     - ``batur_cal``
     - balanced clock flow, core inside the die; GDS and full sign-off from an empty build folder; SIGNOFF FAIL on setup (the second repair round), CLK_S skew across the block 0.459 ns
     - -0.652 (sign-off, slow)
     - -2.500
     - +0.062 (sign-off, fast, shift)
     - not read
     - 0
     - die 1887.085 x 2816.10 um, band 54.9% at placement, 62.5% final
     - closure_signoff.rst
   * - 15
     - ``batur_cal``
     - repair on extracted wires with placement estimates for the nets repair changes; from an empty build folder; stopped in the top's repair stage with EST-0104 (estimates read before the CLK_S balance)
     - not read
     - not read
     - not read
     - not read
     - not routed again
     - die 1887.085 x 2816.10 um
     - closure_signoff.rst
   * - 16
     - ``batur_cal``
     - balance before the estimates; from an empty build folder; stopped by hand in the repair stage, since the shift hold stage would stop with EST-0104
     - not read
     - not read
     - not read
     - not read
     - not read
     - die 1887.085 x 2816.10 um
     - closure_signoff.rst
   * - 17
     - ``batur_cal``
     - release 1.1: GDS and full sign-off from an empty build folder (the sign-off steps run a second time on the same build); SIGNOFF PASS at both levels and every own step; one repair round; CLK_S skew across the block 0.479 ns
     - +0.606 (sign-off, slow)
     - 0
     - +0.101 (sign-off, fast, both modes)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 54.9% at placement, 62.6% final
     - closure_signoff.rst
   * - 18
     - ``batur_cal``
     - release 1.2: GDS and full sign-off from an empty build folder, uninterrupted; SIGNOFF PASS at both levels and every own step; one repair round; the partition equal to run 17's
     - +0.490 (sign-off, slow)
     - 0
     - +0.105 (sign-off, fast, ``shift``)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 54.9% at placement, 62.6% final
     - release_1_2.rst
   * - 19
     - ``batur_cal``
     - release 1.3: GDS and full sign-off from an empty build folder, uninterrupted, with the top built beside the partition's sign-off (205 minutes); SIGNOFF PASS at both levels and every own step; one repair round; the partition equal to run 18's
     - +0.563 (sign-off, slow)
     - 0
     - +0.091 (sign-off, fast, ``shift``)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 54.9% at placement, 62.9% final
     - release_1_3.rst
   * - 20
     - ``batur_cal``
     - release 1.4 candidate: GDS and full sign-off from an empty build folder with the step scaling, the partition's level counts and the raised band; SIGNOFF PASS at both levels, the partition's own steps passed, the top's outline check failed (a TopMetal1 supply joint 0.86 um past the die's north edge, mended in commit a7b8419) and the four-state run did not compile (mended in the bench)
     - +0.143 (sign-off, slow)
     - 0
     - +0.111 (sign-off, fast)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 53.7% at placement, 62.3% final; partition 54.8% at placement
     - release_1_4.rst
   * - 21
     - ``batur_cal``
     - release 1.4: GDS and full sign-off from an empty build folder, uninterrupted (124 minutes), with the top's supply joints ending at the die's edge and the bench's functions out of its package; SIGNOFF PASS at both levels and all 32 own steps; the partition's figures equal to run 20's
     - +0.143 (sign-off, slow)
     - 0
     - +0.111 (sign-off, fast)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 53.7% at placement, 62.3% final; partition 54.8% at placement
     - release_1_4.rst
   * - 22
     - ``batur_cal``
     - release 1.5: GDS and full sign-off from an empty build folder (142 minutes) with a diode beside every SRAM, partition and top input; SIGNOFF PASS at both levels, 34 of 35 own steps (the partition's antenna check found no report on a relative path, and passed when run again by hand), the strict antenna deck 0 markers at both levels
     - +0.431 (sign-off, slow)
     - 0
     - +0.113 (sign-off, fast)
     - 0
     - 0
     - die 1887.085 x 2816.10 um, band 53.7% at placement, 62.0% final; partition 54.8% at placement, 61.0% final
     - release_1_5.rst
