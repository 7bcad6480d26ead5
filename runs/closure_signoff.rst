Run 09: closure from an empty build folder
==========================================

Both levels were built and signed off by one command on a clean clone of commit c580e2c, with an empty build folder::

   make NUM_CORES=8 signoff SIGNOFF_ARGS=--record

``make signoff`` takes both levels through synthesis, placement, the clock tree, routing, the repair stage and GDS, writes the partition's views, and then runs scripts/signoff_all.sh: ``signoff run`` on ``chan_cal`` and on ``batur_cal``, each level's own checks, the four-state reset run, and every own check once more on a bad input.

What changed against runs 07 and 08
-----------------------------------

- Both outlines are set in the flow settings at the RTL-freeze figures (partition 1807.405 x 605.075 um, top die 1887.085 x 2816.10 um), and both floorplan checks fail when the settings or the placed die differ.
  The partition had been sized from ``CORE_UTILIZATION`` and the top from the partition's abstract.
  The limits now carry goals on ``die_area_um2`` at those outlines.
- Global placement is timing-driven at both levels.
  One placed run of each level with it on, before the change, gave +0.568 ns (partition) and +0.741 ns (top) of slow-corner setup after detailed placement, against +0.276 ns and -1.679 ns with it off, in 112 s and 112 s of placement against 61 s and 234 s; the flop swap and the chain stitching came out the same.
- The top's repair stage takes up to two rounds.
  A trial build of the same tree with one round left three tap-store ``A_DIN`` pins at 0.635 ns against their 0.595 ns slew limit after the reroute (each driven by an ``sg13g2_buf_1`` through about 71 fF); a second round on that database cleared them.
- ``ring_in_valid`` and ``ring_in_data`` are false paths in ``shift`` to the ring node's D pins, as the partition's codes are: all 43 endpoints of the ring inputs are D pins of ``sg13g2_sdfrbpq_1`` flops whose SCE is held at 1, so D is not selected in shift.
  The top's sign-off had read +0.015 ns hold at the fast corner there, and flat timing -0.065 ns.
  Flat timing of both netlists also takes the partition's own false paths (codes to the capture registers, and the DCLK transfer), which the partition's timing view hides from the top's sign-off; on run 08's layouts flat ``shift`` hold then read +0.329 / +0.180 / +0.102 ns.
  scripts/shift_exceptions.tcl proves every such D pin.
- Flat timing fails on any negative WNS (it had printed a miss and passed), and is run on a netlist that really misses: the partition's final netlist with every ``sg13g2_buf_*`` swapped for ``sg13g2_dlygate4sd3_1``.
- The bench has a twelfth run, ``scan_capture``, in test mode, which catches the DCLK mux test-input mutants and the ring bridge's request-data load condition.
- ``lock_planned_cells`` left signoff/pending: the locked cell counts are ceilings, not the specification's estimates.

What the command said (run 09)
------------------------------

.. code-block:: text

   SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        38 of 39 items passed, 71 s
           fail output_hold/shift/fast_1p32V_m40C: -0.002305 ns (at least 0), u_ring_node.ring_out_data[0]$_DFF_PN0_/Q to ring_out_data[0]; 4 of 81 endpoints miss, by 0.004167 ns in all
   SIGNOFF FAIL batur_cal (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   FAIL batur_cal band utilization at placement is 56.7%, not 53.0 +/- 2.0%
   failed: signoff_top
   failed: utilization_top
   24 passed, 2 failed
   real	136m15.622s

The build took 73 minutes (partition 33, top 31 with two repair rounds, views and GDS the rest) and the checks 63 (partition sign-off 31, top sign-off 27).
Every other step passed: each level's scan shift, hold area, IR split, flat timing, clocks and shift-exception proof, the partition's utilization, the four-state run, and all nine bad-input runs, the new slow-buffer netlist among them (``FAIL NEGATIVE SLACK setup func slow``).

The two misses:

- ``ring_out_data`` output hold in ``shift`` at the fast corner.
  The flow repairs with the functional constraints only, where the ring ports are timed against CLK_RING; in ``shift`` they are timed against the mean SCAN_CLK arrival, and the ring node's output flops, on the CLK_RING tree, are clocked about 0.3 ns ahead of that mean.
  The repair stage's second round rerouted these nets and moved the slack by a few picoseconds (the trial build's single round had passed this item).
  Fix (commit 69c6f86): a stage after the repair stage reads the layout with the shift constraints, extracts it as sign-off does, repairs hold to 0.05 ns and routes every signal net again (flow/lib/eco_shift.tcl).
  On run 09's top its extraction read +0.029 ns before, and after 9 hold buffers on 12 endpoints +0.053 ns.
- The band utilization: with timing-driven placement the placer itself buffers nets (``placeNNN``, all ``sg13g2_buf_*``), which the placement repair used to do after global placement, so the check, reading at global placement, counted them.
  The flow without timing-driven placement reached 56.9% after its repair step.
  Fix (commit a5523ba): the checks judge the netlist without those buffers, as at the RTL freeze, and report the figure with them.

Run 10: the top with the shift hold stage
=========================================

The stage of commit 69c6f86 ran on a copy of run 09's top build folder (11.7 minutes at 6 threads) and its database was copied back; ``make NUM_CORES=8 final-batur_cal views-batur_cal`` then wrote the finished layout, GDS and views (2 minutes).
``signoff run signoff/batur_cal.toml --record`` and each own top check of scripts/signoff_all.sh, with both levels' utilization under the new script, then ran on it (about 33 minutes); the partition's run 09 stands.
Run 10 was not made from an empty build folder: the stage runs after two repair rounds that are the same in both, so a build from empty at 8 threads should give this layout, but that was not run.

.. code-block:: text

   Shift, extracted                 worst slack min 0.029
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Shift hold repaired, extracted   worst slack min 0.053
   SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record

Results against runs 07 and 08
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``chan_cal`` run 07
     - ``chan_cal`` run 09
     - ``batur_cal`` run 08
     - ``batur_cal`` run 10
   * - Setup WNS, ``func`` slow / typ / fast (ns)
     - +0.140 / +1.453 / +1.428
     - +0.494 / +1.434 / +1.421
     - +0.061 / +1.164 / +1.253
     - +0.894 / +1.108 / +1.222
   * - Hold WNS, ``func`` slow / typ / fast (ns)
     - +0.441 / +0.259 / +0.148
     - +0.393 / +0.221 / +0.121
     - +0.259 / +0.159 / +0.079
     - +0.246 / +0.165 / +0.093
   * - Setup WNS, ``shift`` slow / typ / fast (ns)
     - +10.643 / +12.868 / +14.138
     - +11.791 / +13.430 / +14.358
     - +9.562 / +12.168 / +13.659
     - +10.505 / +12.688 / +13.949
   * - Hold WNS, ``shift`` slow / typ / fast (ns)
     - +0.441 / +0.259 / +0.130
     - +0.385 / +0.213 / +0.114
     - +0.133 / +0.048 / +0.015
     - +0.210 / +0.092 / +0.027
   * - Flat WNS, setup / hold, worst over modes and corners (ns)
     - equal to sign-off in all twelve pairs
     - equal to sign-off in all twelve pairs
     - +0.061 / -0.065 (ring inputs, shift)
     - +0.494 / +0.093 (both ``func``; shift hold +0.093)
   * - CLK_S insertion; skew in a partition; across the block (slow)
     - 1.756; 0.308
     - 1.790; 0.245
     - 3.721; 0.308; 0.663
     - 3.771; 0.245; 0.780
   * - DCLK insertion, skew (slow)
     - 0.804, 0.083
     - 0.679, 0.073
     - 0.820 to 0.830, 0.085 to 0.086
     - 0.693 to 0.703, 0.075 to 0.076
   * - Hold repair (share of cell area)
     - 4.52%
     - 3.73% (SRAM pins 1.45, scan 1.48, other 0.79, DCLK transfer 0)
     - 1.81% of the top's own logic
     - 2.44% (SRAM pins 0.60, scan 1.04, CLK_RING 0.11, other 0.69, DCLK transfer 0)
   * - Utilization at placement, final
     - 53.2%, 58.4%
     - 53.2% (54.1% with the placer's buffers), 58.5%
     - band 54.7%, 62.7%
     - band 54.7% (56.7% with the placer's buffers), 62.4%
   * - Static IR drop, VDD / VSS
     - 0.100% / 0.088%
     - 0.110% / 0.106%
     - top 0.153%; summed 0.253% / 0.205%
     - top 0.113% / 0.113%; summed 0.222% / 0.219%
   * - Power on the workload
     - 46.94 mW
     - 48.76 mW
     - 205.78 mW
     - 212.64 mW
   * - Die area (goal)
     - 1,093,616 um2
     - 1,093,616 um2 (at most 1,094,000)
     - 5,314,220 um2
     - 5,314,220 um2 (at most 5,315,000)
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.3%, 97.1%
     - 99.3%, 97.8%
     - 98.8%, 97.0%
     - 98.8%, 97.2%

The scan shift runs found chains of 704, 654, 654 and 653 scan cells in the partition and 3,386, 3,086, 3,086 and 3,082 in the top, each equal to the netlist's count; the shift-exception proof covers 100 D pins in 2 false paths in the partition and 490 in 5 at the top.
Flat ``func`` setup of the top reads the partition's own worst path (+0.494 ns at slow) and, on paths from the code ports into the partitions, up to 0.4 ns less than the top's sign-off, which reads the partition through its timing view; flat hold in ``shift`` reads more than sign-off, whose output-hold items have no flat counterpart at the same reference.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the same layouts, each with its own ``--out``, after the record was written (the partition's during the top's run 10 sign-off):

.. code-block:: text

   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults

Run 11: the release tree from an empty build folder
====================================================

One command on a clean clone of commit 0353512 (the release 1.0 tree with one more line in the README; its flow and checks are those of commit 69c6f86 but for scripts/lib/steps.sh, where the bad-input runner was merged into one), with an empty build folder, at 8 threads::

   make NUM_CORES=8 signoff SIGNOFF_ARGS=--record

It built both levels through synthesis, placement, the clock tree, routing, the repair stage, the top's shift hold stage and GDS, wrote the partition's views, and ran scripts/signoff_all.sh.

.. code-block:: text

   Shift, extracted                 worst slack min 0.029
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Shift hold repaired, extracted   worst slack min 0.053
   signoff_chan: SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff_top: SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record
   26 passed, 0 failed

``make signoff`` took 152.9 minutes of wall time: 83 minutes of build (partition 32, top 50 with two repair rounds and the shift hold stage) and 70 minutes of checks (partition sign-off 30.8, top sign-off 30.3, the own checks and the bad-input runs 8.9).
Every own step passed: each level's scan shift, hold area, utilization, IR split, flat timing, clocks and shift-exception proof, the four-state run, and all nine bad-input runs.

Run 11 is the same as runs 09 and 10:

- ``--record`` left runs/signoff.csv unchanged: every recorded figure of both levels equals the committed one.
- KLayout's ``strmcmp`` finds no difference between run 11's GDS and that of run 09 (partition) or run 10 (top).
- The hand-off's netlists, LEF, Liberty views, resolved SDC and capture masks have the same sha256 as in the manifest of runs 09 and 10 (this record at commit 0353512); the GDS files differ only in the dates of the library and structure headers (every GDS record compared, with those dates masked), and each SPEF only in its ``*DATE`` line (a text diff of the three corners of both levels shows one line each).
- Each own check's report, with times and paths taken out and its lines sorted (the sessions run in parallel), equals run 09's for the partition and run 10's for the top.

So every figure of the table above stands for run 11, in the columns of runs 09 and 10.

Release runs (run 11)
---------------------

``signoff run signoff/NAME.toml --release`` on run 11's layouts, each with its own ``--out``, after ``make signoff`` had written the record:

.. code-block:: text

   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults

They took 10.2 and 11.4 minutes, side by side.

Hand-off (run 11)
-----------------

``make NUM_CORES=4 handoff`` after ``make signoff`` (4.2 minutes, most of it the top's views, which ``make signoff`` does not write): ``HANDOFF PASS: 30 files of 2 levels, commit 0353512 (clean)``.
The capture masks count 50 partition transfer registers in ``chan_cal`` and 234 endpoints in ``batur_cal`` (200 partition transfer, 16 bridge request, 18 bridge reply).
The manifest (level, file, bytes, the first 16 digits of its sha256):

.. code-block:: text

   chan_cal  chan_cal/chan_cal.gds                   26428502 26635c85e8f74159
   chan_cal  chan_cal/chan_cal.lef                      27774 5ef7e9d07729a849
   chan_cal  chan_cal/chan_cal_slow.lib                104773 0d4aa9996bd76c51
   chan_cal  chan_cal/chan_cal_typ.lib                 104774 0e4269dbcb545606
   chan_cal  chan_cal/chan_cal_fast.lib                104775 667029c73aa5d083
   chan_cal  chan_cal/chan_cal.v                      2263451 38d2f96b45b3b413
   chan_cal  chan_cal/chan_cal_slow.spef             19042840 9e6a0c2fd8834c4d
   chan_cal  chan_cal/chan_cal_typ.spef              19042839 b9964d3c8ef94fc3
   chan_cal  chan_cal/chan_cal_fast.spef             19042840 225e8dc6627c99df
   chan_cal  chan_cal/chan_cal_func_source.sdc           3218 13303e9447ff1b64
   chan_cal  chan_cal/chan_cal_shift_source.sdc          2647 d81dfd79e53d9aca
   chan_cal  chan_cal/chan_cal_func.sdc                 53482 b1188328cbf644f3
   chan_cal  chan_cal/chan_cal_shift.sdc                73196 ba54a731a8fbabe6
   chan_cal  chan_cal/chan_cal_physical.v             9733153 7751cbb76087980a
   chan_cal  chan_cal/chan_cal_capture_masks.txt         5276 93acbee5a80871e5
   batur_cal batur_cal/batur_cal.gds                 51982138 81ed7969530b17ec
   batur_cal batur_cal/batur_cal.lef                    93319 e577a9fec48f5caf
   batur_cal batur_cal/batur_cal_slow.lib              215654 1d96f4e5db1616de
   batur_cal batur_cal/batur_cal_typ.lib               215652 8c1fd407c5c96750
   batur_cal batur_cal/batur_cal_fast.lib              215653 e76f33dbbc85cbd5
   batur_cal batur_cal/batur_cal.v                    1712049 48926ed19bf77e79
   batur_cal batur_cal/batur_cal_slow.spef           17092930 0cac92136fcfbfbd
   batur_cal batur_cal/batur_cal_typ.spef            17092929 9674ad4863f10b8c
   batur_cal batur_cal/batur_cal_fast.spef           17092930 29711adf0eab6af1
   batur_cal batur_cal/batur_cal_func_source.sdc         4215 22117df4d381fe79
   batur_cal batur_cal/batur_cal_shift_source.sdc        3990 b4fc6755596d3154
   batur_cal batur_cal/batur_cal_func.sdc              119854 71fae035a30b2472
   batur_cal batur_cal/batur_cal_shift.sdc             221287 4b097e098e590d2a
   batur_cal batur_cal/batur_cal_physical.v          10417474 27c47766ee1f611d
   batur_cal batur_cal/batur_cal_capture_masks.txt       31863 49adced7ff942ea3

Run 12: the tap stores apart, from an empty build folder
========================================================

Run 11's top passed ``drc`` with 0 violations, but the marker files of that check (``back`` and ``wells``) held 101 M1.b and 2 NW.b1 markers, all on the line x = 944.10 um where the two tap stores abut.
Abutted, the Metal1 shapes 0.06 um inside each store's facing edge are 0.12 um apart, against the 0.18 um of M1.b, and the stores' edge n-wells join.
The kit's deck run on the two stores alone (scripts/store_pair_drc.py) gives the same 101 M1.b markers at run 11's placement, and none with the stores 1.92 um apart, the smallest multiple of the site width over the 1.8 um of NW.b1; that gap stays under the 2 um row cuts beside each store, so no row lies between them.
Commit 7469e08 puts the stores 1.92 um apart in the top's floorplan, adds that check to ``make signoff`` with its bad input (the stores abutted), and lists the sign-off's blind spot in signoff/pending as a 'tool:' row.

Run 12 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 7469e08 with an empty build folder.
A CI run on another clone shared the machine with its first 21 minutes.

.. code-block:: text

   Shift, extracted                 worst slack min 0.001
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   Shift hold repaired, extracted   worst slack min 0.071
   signoff_chan: SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff_top: SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL slow func  CLK_S skew across batur_cal: 0.858 ns, limit 0.800
   failed: clocks_top
   27 passed, 1 failed

``make signoff`` took 190.9 minutes of wall time: about 108 minutes of build and 83 of checks; the build shared the machine with the CI run at its start, and the last bad-input runs with the two release runs below.
The partition came out as in run 11: its final netlist and database are the same byte for byte, its GDS differs only in the header dates, and its recorded figures are unchanged.
Every own step but the top's clocks passed, the new ``store_pair_top`` (``PASS STORE PAIR DRC: 0 markers at a gap of 1.920 um``) and its bad input among them, and run 12's ``drc`` marker files are empty at both levels.

The miss: the top's own registers came out later and wider than in run 11 (slow corner, mean 3.840 ns and spread 0.412 ns after the CLK_S pin, against 3.623 and 0.294), while the buffers before each partition's CLK_S pin, which the tree stage sizes to bring the partition's flops within 0.2 ns of the top registers' mean, stayed as sized there.
So ``u_chan0``'s earliest flop, at 3.104 ns, lies 0.858 ns before the top's latest register, at 3.961 ns.
The flow does not balance the partitions' pins again after routing; run 11 passed with 0.780 ns, and the limit was thin in every run since run 08.
It stands in signoff/pending as ``clk_s_skew_across_block``.
Sign-off's timing passes in every mode and corner, with more hold in ``shift`` than in run 11.

.. list-table:: The top, run 11 against run 12 (the partition is the same in both)
   :header-rows: 1

   * - Figure
     - run 11
     - run 12
   * - Setup WNS, ``func`` slow / typ / fast (ns)
     - +0.894 / +1.108 / +1.222
     - +0.773 / +1.039 / +1.184
   * - Hold WNS, ``func`` slow / typ / fast (ns)
     - +0.246 / +0.165 / +0.093
     - +0.345 / +0.194 / +0.106
   * - Setup WNS, ``shift`` slow / typ / fast (ns)
     - +10.505 / +12.688 / +13.949
     - +10.873 / +12.817 / +13.957
   * - Hold WNS, ``shift`` slow / typ / fast (ns)
     - +0.210 / +0.092 / +0.027
     - +0.345 / +0.195 / +0.106
   * - Flat WNS, ``func`` setup / hold, slow / typ / fast (ns)
     - +0.494 / +0.978 / +1.150; +0.246 / +0.165 / +0.093
     - +0.494 / +0.894 / +1.103; +0.345 / +0.194 / +0.106
   * - Flat WNS, ``shift`` setup / hold, slow / typ / fast (ns)
     - +10.505 / +12.688 / +13.911; +0.246 / +0.165 / +0.093
     - +10.568 / +12.690 / +13.898; +0.345 / +0.195 / +0.106
   * - CLK_S insertion, slow (ns); top registers' mean and spread
     - 3.771; 3.623, 0.294
     - 3.961; 3.840, 0.412
   * - CLK_S skew across the block, slow / typ / fast (ns; limit 0.8)
     - 0.780 / 0.517 / 0.409
     - **0.858** / 0.541 / 0.406
   * - DCLK insertion, skew (slow, ns)
     - 0.693 to 0.703, 0.075 to 0.076
     - 0.693 to 0.703, 0.075 to 0.076
   * - L_S - L_D at the slow corner (ns)
     - 2.514 to 2.859
     - 2.626 to 2.946
   * - Hold repair, share of the top's own cell area
     - 2.44% (SRAM pins 0.60, scan 1.04, CLK_RING 0.11, other 0.69)
     - 3.83% (SRAM pins 0.57, scan 1.37, CLK_RING 0.15, other 1.74)
   * - Band utilization at placement (with the placer's buffers), final
     - 54.7% (56.7%), 62.4%
     - 54.7% (56.8%), 62.9%
   * - Static IR drop of the top, VDD / VSS; summed with the partition
     - 0.113% / 0.113%; 0.222% / 0.219%
     - 0.164% / 0.129%; 0.274% / 0.234%
   * - Power on the workload
     - 212.64 mW
     - 212.65 mW
   * - DRC, LVS, router; markers in the drc marker files
     - 0, clean, 0; 101 M1.b and 2 NW.b1 between the stores
     - 0, clean, 0; none
   * - Scan chains
     - 3,386, 3,086, 3,086, 3,082
     - 3,386, 3,086, 3,086, 3,082


Release runs (run 12)
---------------------

``signoff run signoff/NAME.toml --release`` on run 12's layouts, each with its own ``--out``, after ``make signoff`` had written the record:

.. code-block:: text

   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults

The tree is still not declared a release, since its own clock check misses the CLK_S skew across the block.

What was not checked
--------------------

- Runs 09 and 10 were two steps, not one run; run 11 is the one run from an empty build folder, and it repeats them.
- The skew miss of run 12 was not repaired: no run after run 12 was made.
- The trial build (before commit c0cef1d) and the scratch copies used to try the second repair round and the shift stage are not records of their own; their figures are quoted above where they decided something.

Run 13: the top on the balanced clock flow, a trial build
=========================================================

Run 12's CLK_S skew across the block (0.858 ns at the slow corner) comes from two groups of sinks that the flow never balanced after the tree stage.
The clocks check's sink table of run 12 (scripts/clock_groups.py, midway arrivals, slow, ``func``) puts the partitions' flops at 3.104 to 3.670 ns and the top's own registers at 3.550 to 3.961 ns; by clock gate (traced in run 12's final database), the gradient unit's two gated branches arrive at 3.550 to 3.696 ns (``u_low_gate``, 278 registers) and 3.760 to 3.773 ns (``u_high_gate``, 184), while the 1,418 free registers and tap stores arrive at 3.816 to 3.961 ns.
In run 11 the same table gives the top's registers 3.477 to 3.771 ns, with the gradient unit at 3.493 to 3.656 ns: there the free tree came out early enough to meet the gated branches, and with the stores 1.92 um apart it came out about 0.2 ns later while the gated branches stayed where they were.
The buffers before each partition's CLK_S pin were sized once, at the tree stage, to within 0.2 ns of the top's mean, and the partitions' flops ended 0.3 to 0.7 ns before the top's free registers after routing.

Commits 0f94000 and fec6504 change the top's flow and the partition's views:

- flow/lib/clock_balance.tcl measures the window of the free registers, of each clock gate's registers and of each partition's flops (pin arrival plus the view's clock-tree paths), and puts a chain of buffers, a head buffer and up to five cells chosen by trial, before each gate's clock input and each partition's CLK_S pin whose window lies outside the free registers' window, so that the middles meet. It runs at the tree stage (three passes on estimated wires) and in the first repair round on extracted wires.
- The top's core stands 2.4 um inside the die's west and east edges and one row inside its south and north edges, with the TopMetal1 straps at the same places as before.
- The partition's timing views time its data inputs at 1.2 ns of input slew, where they had zero.
- scripts/outline_check.py fails on any shape of a level's GDS or LEF abstract outside its die; it is in ``make signoff`` at both levels and in ``make handoff``.

Run 13 is a top build on run 12's partition layout with these changes (``make NUM_CORES=8 final-batur_cal views-batur_cal`` in a copy of run 12's build folder, not from an empty one), and no sign-off run.
Its first attempt, on commit 0f94000, stopped in the second repair round: ``detailed_route`` ended with a segmentation fault in pin access after the balance step had created and deleted its trial cells in a session whose router had already run.
Commit fec6504 keeps the balance to the first round, and the build then ran to its views.
Figures from its logs (arrivals at the slow corner, from the balance step's report on the flow's parasitics, with the partitions' flops placed by their view):

.. list-table::
   :header-rows: 1

   * - Stage
     - Free registers (ns)
     - All CLK_S groups (ns)
     - Spread (ns)
   * - Tree stage, before the balance step
     - 3.794 to 4.040
     - 3.331 to 4.040
     - 0.709
   * - Tree stage, after three passes
     - 3.794 to 4.040
     - 3.774 to 4.045
     - 0.271
   * - Routed and extracted, before the first repair round
     - 3.654 to 3.832
     - 3.225 to 3.832
     - 0.607
   * - After the first repair round (balanced again)
     - 3.631 to 3.807
     - 3.601 to 3.901
     - 0.301
   * - After the second repair round
     - 3.646 to 3.814
     - 3.580 to 3.915
     - 0.335

- The outline check passes on run 13's top (GDS at (0, 0) to (1887.085, 2816.100) um, 0 of 34 layers past the die; LEF 670 shapes, none outside) and on the partition; on run 12's top it fails with 18 of 34 layers past the die (TopMetal1 0.630 um south and north, NWell 0.390 um north) and 57 LEF shapes outside.
- ``make check-floorplan`` on run 13: band utilization 54.9% at placement (57.0% with the placer's buffers), side channels 37.44 and 37.235 um of placement width.
- Setup in the flow's own extracted timing (both corners loaded): +0.404 ns after the first repair round, with six tap-store ``A_DIN`` pins over their 0.60 ns slew limit (up to 0.67 ns); **-0.513 ns after the second**, at ``u_engine.bin_ready[3]`` and five more endpoints of the engine, through two ``sg13g2_buf_1`` fanout buffers that the second round's ``repair_design`` put on a 0.243 pF net (slew 1.528 ns), on nets that had no parasitics while it repaired. Run 14 repeats this step for step.

Run 14: the balanced clock flow from an empty build folder
==========================================================

Run 14 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit fec6504 with an empty build folder, sharing the machine with run 13, a CI run and a drc run: 166.8 minutes of wall time, 115 of them for the build of both levels.
Of the project's steps 29 passed and 2 failed, ``signoff_top`` and ``flat_top``, both on the setup miss below; the outline check passed at both levels and failed on its bad input as it must, and the tap-store pair check found 0 markers at the 1.92 um gap.
The partition is run 12's (the same final netlist); its views differ by the 1.2 ns input slew.

.. code-block:: text

   SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL batur_cal (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   FAIL  slack        38 of 39 items passed, 55 s
           fail setup/func/slow_1p08V_125C: -0.65162 ns (at least 0), u_engine.channel[0]$_DFFE_PN0P_/Q to u_engine.bin_ready[3]$_DFFE_PN0P_/D; 7 of 4368 endpoints miss, by 2.5 ns in all

The miss is the one run 13 showed in the flow's timing: the second repair round's ``repair_design`` put ``sg13g2_buf_1`` fanout buffers (``fanout5717``, ``fanout5716``) on the net from ``u_engine.channel[0]`` through ``_10612_``, which then drives 0.243 pF at a slew of 1.53 ns; after the first round the flow read +0.404 ns there.
The seven endpoints are ``u_engine.bin_ready[0..3]`` and ``u_engine.state[2,6,7]``, all from ``u_engine.channel[0]``.
Nothing in the run repairs setup after the second round's routing.

Figures, from the top's sign-off report and the project's own checks of the run (the clocks figures from the same check run on the run's sign-off netlists and parasitics into a folder of its own, which gave the same figures as the run's ``clocks_top`` step):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - Top sign-off setup, ``func``, slow / typ / fast (ns)
     - +0.773 / +1.039 / +1.184
     - **-0.652** / +0.908 / +1.083
   * - Top sign-off hold, ``func``, slow / typ / fast (ns)
     - +0.345 / +0.194 / +0.106
     - +0.320 / +0.174 / +0.101
   * - Top sign-off setup, ``shift``, slow / typ / fast (ns)
     - +10.873 / +12.817 / +13.957
     - +11.046 / +12.992 / +14.104
   * - Top sign-off hold, ``shift``, slow / typ / fast (ns)
     - +0.345 / +0.195 / +0.106
     - +0.244 / +0.129 / +0.062
   * - Flat setup, ``func``, slow / typ / fast, and its difference from sign-off (ns)
     - +0.494 / +0.894 / +1.103; -0.280 / -0.145 / -0.081
     - -0.652 / +0.969 / +1.145; 0.000 / +0.061 / +0.062
   * - Flat hold, ``shift``, slow / typ / fast (ns)
     - +0.345 / +0.195 / +0.106
     - +0.108 / +0.057 / +0.045
   * - CLK_S skew across the block, slow / typ / fast (ns), limit 0.8
     - **0.858** / 0.541 / 0.406
     - 0.459 / 0.270 / 0.125
   * - CLK_S insertion, slow (ns), limit 5.1
     - 3.961
     - 4.095
   * - Top's own registers at the slow corner: earliest to latest, spread (ns)
     - 3.550 to 3.961, 0.412
     - 3.636 to 3.864, 0.228
   * - Partitions' flops at the slow corner (ns), skew in each 0.245
     - u_chan0 3.104 to 3.349, u_chan1 3.425 to 3.670, u_chan2 3.262 to 3.507, u_chan3 3.227 to 3.473
     - u_chan0 3.822 to 4.068, u_chan1 3.744 to 3.990, u_chan2 3.712 to 3.957, u_chan3 3.850 to 4.095
   * - DCLK insertion, skew (slow, ns)
     - 0.693 to 0.703, 0.075 to 0.076
     - 0.693 to 0.703, 0.075 to 0.076
   * - Hold repair, share of the top's own cell area
     - 3.83% (SRAM pins 0.57, scan 1.37, CLK_RING 0.15, other 1.74)
     - 2.07% (SRAM pins 0.58, scan 1.14, CLK_RING 0.12, other 0.23)
   * - Band utilization at placement, final
     - 54.7%, 62.9%
     - 54.9%, 62.5%
   * - Static IR drop of the top, VDD / VSS; summed with the partition
     - 0.164% / 0.129%; 0.274% / 0.234%
     - 0.103% / 0.153%; 0.213% / 0.259%
   * - Power on the workload
     - 212.65 mW
     - 212.55 mW
   * - DRC, router; outline check
     - 0, 0; not run (18 of 34 layers past the die on run 12's top)
     - 0, 0; passes at both levels

The flat partition windows lie about 0.08 to 0.2 ns later than the balance step placed them by the view, since the view's clock-tree paths are scalar and the top brings the partition pin a slower edge; the spread across the block still ends at 0.459 ns.
In ``shift`` the top's hold fell from +0.106 to +0.062 ns at the fast corner, and flat timing reads +0.045 ns there.
The run's ``--record`` rewrote runs/signoff.csv in its clone; that file is not committed, since the top failed, and runs/signoff.csv keeps run 12's figures.
``--release`` and ``make handoff`` were not run on it.

Runs 15 and 16: two stops in the repair stage
=============================================

Run 14's miss came from the resizer's view of the routed layout: after ``read_spef`` alone it has no estimate for a net that repair creates or changes, so a new buffer sees only its loads' pin capacitance (EST-0027).
Commit 8ec6e3c reads each extraction over a placement estimate of every net (flow/lib/repair_parasitics.tcl), so that the extracted wires stand for every net that repair leaves alone, and the resizer estimates each net that it creates or changes from placement.
It also makes the top's repair stage repair setup to 0.55 ns (``ECO_SETUP_SLACK_MARGIN``), since that stage reads extracted wires and the block keeps +0.5 ns of setup at the slow corner, and shift hold to 0.12 ns (``SHIFT_HOLD_SLACK_MARGIN``), since run 14's top kept only +0.062 ns after a margin of 0.05 ns.
A small block's routed database showed the order that works (OpenROAD 26Q2): estimates first, then ``read_spef``, leaves the extracted figures on every untouched net and re-estimates each net that an inserted buffer changes.

- Run 15 (``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record``, clean clone of 8ec6e3c, empty build folder) stopped in the top's repair stage: ``repair_design`` ended with EST-0104, inconsistent parasitics state. Trial sessions on a copy of the top built by the flow of commit 50ceac0 up to routing (which these commits do not change) placed it: with the estimates read before the CLK_S balance, whose trial cells are created and deleted, repair stopped; with the balance first, or without it, repair ran. Commit 5fd566f balances first.
- Run 16 (clean clone of 5fd566f) was stopped by hand in the top's repair stage, because a trial of the shift hold stage on that copy stopped with EST-0104 too: there the estimates came before the fillers were removed. Commit af554e0 reads them after the fillers go and the incremental router starts, as in the repair stage.

Run 17: release 1.1 from an empty build folder
==============================================

Run 17 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit af554e0 with an empty build folder.
The build of both levels took 80 minutes.
In the first sign-off pass the partition's drc ended with an error, since one of its KLayout runs had been stopped by a kill signal meant for another job on the machine; the top's sign-off had just started, and it was stopped.
``make signoff`` was then started again in the same clone and build folder, where it found every stage up to date and rebuilt nothing, and ran scripts/signoff_all.sh whole in 74 minutes.
Every figure below comes from that second pass.

.. code-block:: text

   SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record

Of the project's steps 31 passed and 0 failed, each bad input among them: the outline check passed at both levels and failed on its bad input, and the tap-store pair check found 0 markers at the 1.92 um gap and 101 M1.b on its bad input with the stores abutted.

The top's repair stage took one round.
On the extracted wires it read +0.285 ns of setup before repair, +0.605 ns after the first round, with no slew or capacitance miss, so no second round followed; ``repair_design`` inserted 41 buffers and resized 6 cells, and setup repair took one resize.
The shift hold stage read +0.020 ns of hold on the extracted wires, repaired to 0.12 ns with 20 hold buffers, and read +0.101 ns after the reroute.
The trial of both stages on that copy, with the scripts of commit af554e0, gave the same figures step for step, and the timing reports of a ``signoff run`` on its top, stopped before it ended, held the same setup and hold figures as run 17's in every mode and corner they reached.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0)
     - Run 12
     - Run 17 (release 1.1)
   * - Top sign-off setup, ``func``, slow / typ / fast (ns)
     - +0.894 / +1.108 / +1.222
     - +0.773 / +1.039 / +1.184
     - +0.606 / +0.910 / +1.084
   * - Top sign-off hold, ``func``, slow / typ / fast (ns)
     - +0.246 / +0.165 / +0.093
     - +0.345 / +0.194 / +0.106
     - +0.333 / +0.182 / +0.101
   * - Top sign-off setup, ``shift``, slow / typ / fast (ns)
     - +10.505 / +12.688 / +13.949
     - +10.873 / +12.817 / +13.957
     - +11.037 / +12.986 / +14.100
   * - Top sign-off hold, ``shift``, slow / typ / fast (ns)
     - +0.210 / +0.092 / +0.027
     - +0.345 / +0.195 / +0.106
     - +0.353 / +0.189 / +0.101
   * - Flat setup, ``func``, slow / typ / fast (ns)
     - +0.494 / +0.978 / +1.150
     - +0.494 / +0.894 / +1.103
     - +0.494 / +0.972 / +1.146
   * - Flat hold, ``shift``, slow / typ / fast (ns)
     - +0.246 / +0.165 / +0.093
     - +0.345 / +0.195 / +0.106
     - +0.353 / +0.189 / +0.101
   * - CLK_S skew across the block, slow / typ / fast (ns), limit 0.8
     - 0.780 / 0.517 / 0.409
     - **0.858** / 0.541 / 0.406
     - 0.479 / 0.288 / 0.129
   * - CLK_S insertion, slow (ns), limit 5.1
     - 3.771
     - 3.961
     - 4.095
   * - Top's own registers at the slow corner: earliest to latest, spread (ns)
     - 3.477 to 3.771, 0.294
     - 3.550 to 3.961, 0.412
     - 3.616 to 3.844, 0.228
   * - Partitions' flops at the slow corner (ns)
     - see runs 09 and 10
     - 3.104 to 3.670
     - u_chan0 3.844 to 4.090, u_chan1 3.733 to 3.979, u_chan2 3.687 to 3.932, u_chan3 3.849 to 4.095
   * - DCLK insertion, skew (slow, ns)
     - 0.693 to 0.703, 0.075 to 0.076
     - 0.693 to 0.703, 0.075 to 0.076
     - 0.693 to 0.710, 0.075 to 0.077
   * - Hold repair, share of the top's own cell area
     - 2.44%
     - 3.83%
     - 2.22% (SRAM pins 0.64, scan 1.21, CLK_RING 0.12, other 0.25)
   * - Band utilization at placement, final
     - 54.7%, 62.4%
     - 54.7%, 62.9%
     - 54.9%, 62.6%
   * - Static IR drop of the top, VDD / VSS; summed with the partition
     - 0.113% / 0.113%; 0.222% / 0.219%
     - 0.164% / 0.129%; 0.274% / 0.234%
     - 0.104% / 0.159%; 0.213% / 0.265%
   * - Power on the workload
     - 212.64 mW
     - 212.65 mW
     - 212.56 mW
   * - DRC, LVS, router; tap-store pair; outline
     - 0, clean, 0; 101 M1.b and 2 NW.b1 between the abutted stores; 0.63 um past the die
     - 0, clean, 0; 0 markers; not checked
     - 0, clean, 0; 0 markers at 1.92 um; 0 of 34 layers past the die at both levels

The partition is the same as in runs 09 to 14, and its figures are unchanged: sign-off setup +0.494 / +1.434 / +1.421 ns and hold +0.393 / +0.221 / +0.121 ns in ``func``, hold +0.385 / +0.213 / +0.114 ns in ``shift``, CLK_S 1.790 ns with 0.245 ns of skew, DCLK 0.679 ns with 0.073 ns, hold repair 3.73%, IR 0.110% and 0.106%, 53.2% at placement.

The top's least ``func`` setup is now on the code path from ``ch2_code_a[24]`` into ``u_chan2`` (+0.606 ns at the slow corner); flat timing finds its least setup inside the partition, on a bin memory's read path (+0.494 ns, the partition's own figure), and reads 0.062 and 0.063 ns more setup than sign-off at the typical and fast corners, where the view is now the more pessimistic.
The top's least hold at the fast corner is at a tap store's address pin (``A_ADDR[5]``) in both modes.

Release runs (run 17)
---------------------

``signoff run signoff/NAME.toml --release`` on run 17's layouts, each with its own ``--out``, after ``make signoff`` had written the record:

.. code-block:: text

   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults

.. code-block:: text

   HANDOFF PASS: 30 files of 2 levels, commit c45ddae (clean)
   CAPTURE MASKS chan_cal: 50 endpoints
   CAPTURE MASKS batur_cal: 234 endpoints

``make handoff`` ran on run 17's build folder after commit c45ddae, which records the run, had been checked out there; the flow of that commit is af554e0's, and the hand-off took 2 minutes.
The release runs leave out the kit's extra rules, since each level has over 10,000 cells (the command's own note).
The partition's release run began on the layout after the first sign-off pass, which the second pass did not change.

What was not checked
--------------------

- The two sign-off passes of run 17 are one build: the second pass rebuilt nothing, but the run is not one uninterrupted ``make signoff``.
- ``signoff run --only drc`` on a copy of run 17's top GDS with the east tap store moved 1.92 um west, so that the stores abut, was run to try the 'tool:' row on sign-off's drc again (signoff 1.6d, 4 jobs). Its wells deck marked the 2 NW.b1 markers between the stores; after 90 minutes its main deck and two of the kit's extra rule decks had not finished, so it gave no verdict, and it was stopped.
