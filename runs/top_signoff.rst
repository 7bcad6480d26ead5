Run 07: both levels signed off
==============================

Both levels were built from an empty build folder on the tree of commit cef8ae4 with ``make final-batur_cal`` (8 threads), and ``make signoff SIGNOFF_ARGS=--record`` then ran the command and the own checks on both.
The partition's RTL and flow are those of run 06, and its layout came out with the same figures.
Against the first routed top (run 06) these changed:

- The engine registers the stored word of the coefficient in service, and flags a half's 511th word one take ahead (commit 3ab1ca3).
  Sign-off of the earlier layout had missed setup by 0.115 ns from ``u_engine.half`` through the tap-store read mux, and this tree's first routed top by 0.562 ns from ``u_engine.word_count`` through the 511-word compare.
- The top's repair leaves half of the slew and capacitance limits and 0.25 ns of setup, and 0.1 ns of hold (commit cef8ae4).
  Extraction of long nets driven by small gates read far more than the global-route estimate: a 1 mm net from a ``sg13g2_nor2_1`` reached 3.59 ns of slew against a limit of 2.51 ns, and setup fell from -0.00 ns at global route to -0.56 ns extracted.
- The repair stage repeats antenna repair and routing up to three times.
- Each bench run powers up with the resets high, so that every register sees a reset edge from any start (commit 4845b39); gatesim had failed from random starts.

What sign-off said
------------------

.. code-block:: text

   SIGNOFF PASS chan_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  slack        39 of 39 items passed, 60 s
   PASS  electrical   19 of 19 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  gatesim      22 of 22 items passed, 400 s
   PASS  lvs          11 of 11 items passed, 417 s
   PASS  mutants      2 of 2 items passed, 783 s
   PASS  drc          3 of 3 items passed, 1665 s
   SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's repair stage, on its own extraction before and after its one round:

.. code-block:: text

   Routed, extracted     worst slack max -0.303   worst slack min 0.041   tns max -5.350
   [INFO RSZ-0038] Inserted 45 buffers in 55 nets.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   Repaired, extracted   worst slack max 0.099    worst slack min 0.088   tns max 0.000

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``chan_cal``
     - ``batur_cal``
   * - Setup WNS, ``func`` slow / typ / fast (ns)
     - +0.140 / +1.453 / +1.428
     - +0.099 / +1.164 / +1.253
   * - Hold WNS, ``func`` slow / typ / fast (ns)
     - +0.441 / +0.259 / +0.148
     - +0.154 / +0.105 / +0.063
   * - Setup WNS, ``shift`` slow / typ / fast (ns)
     - +10.643 / +12.868 / +14.138
     - +10.861 / +12.956 / +14.142
   * - Hold WNS, ``shift`` slow / typ / fast (ns)
     - +0.441 / +0.259 / +0.130
     - +0.151 / +0.049 / +0.011
   * - Flat timing, worst against sign-off
     - equal in all twelve pairs
     - ``func`` setup equal at slow; ``shift`` hold -0.249 / -0.149 / -0.105 ns (see below)
   * - CLK_S insertion, skew (own script, slow)
     - 1.756 ns, 0.308 ns
     - 3.591 ns; 0.308 ns in each partition; **0.852 ns across the block** (limit 0.8); typ 0.467 ns, fast 0.314 ns
   * - DCLK insertion, skew (slow)
     - 0.804 ns, 0.083 ns
     - 0.820 to 0.830 ns, 0.085 to 0.086 ns
   * - Transfer L_S - L_D (slow)
     - 0.899 ns in -1.715 to 3.336 ns
     - 2.175 to 2.384 ns, windows about 0.06 to 4.96 ns
   * - Hold repair, share of cell area
     - 4.52% (SRAM pins 1.46%, scan 2.23%, other 0.84%)
     - 1.89% of the top's own logic (SRAM pins 0.67%, scan 0.94%, CLK_RING 0.01%, other 0.27%)
   * - Utilization, placement and final
     - 53.2%, 58.4%
     - band 54.7%, 62.7%; plain channels 37.52 um, side channels 39.84 um
   * - Static IR drop
     - VDD 0.100%, VSS 0.088%
     - 0.155% (sign-off); summed with the partition VDD 0.256%, VSS 0.205%
   * - Power on the workload
     - 46.94 mW
     - 205.77 mW, each partition counted at its own run's figure
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 93.3%, 85.0%
   * - Coverage, lines and branches
     - 99.3%, 97.1%
     - 98.8%, 97.0%

The clock, utilization, hold-area, IR and flat-timing figures come from the project's own scripts in the same ``make signoff`` run.
The scan shift runs found chains of 3,386, 3,086, 3,086 and 3,082 scan cells in the top and 704, 654, 654 and 653 in the partition, each equal to the netlist's count.
``make signoff`` took 65.5 minutes on the built layouts, while a second sign-off of the top and a CI run shared the machine.
At 8 threads the partition's flow took 19.8 minutes from synthesis through the repair stage (that run stopped on an error in its last lines and the stage was run again, 12.6 minutes with finish and GDS), and the top's 35.7 minutes from synthesis to GDS.

What failed or was not checked
------------------------------

- CLK_S skew across the block is 0.852 ns at the slow corner against the specification's 0.8 ns, so ``make signoff`` ended with ``clocks_top`` failed (21 passed, 1 failed); run 08 below fixes it.
  The top's own flops are clocked at a mean of 3.48 ns and the partitions' at 2.91 to 3.12 ns: the top's tree reaches the partition pins about 0.45 ns before it reaches its own registers.
  A delay on each partition's CLK_S pin after the tree, or a tree that counts the views' insertion as the partitions' own latency, would centre them; run 08 takes the first.
- Flat timing of the top in ``shift`` reads hold misses of up to -0.249 ns (slow) and -0.105 ns (fast) from ``ring_in_data`` to the ring node's request registers, where sign-off's abstract-based timing reads +0.011 ns at worst.
  The port budgets are set from the mean SCAN_CLK arrival, which in the flat session includes the 10,476 partition flops; sign-off counts the top's own sinks and partition pins.
  Sign-off's reading is the one signed off; the flat figure is listed as a weakness of the port budget's reference.
- A partial reroute in the repair stage (only the touched nets, and those on macro and port pins) was tried: the router started at 122,588 violations, stopped on DRT-0206, and the fallback to a full reroute stalled at 4,244 violations.
  It was stopped and removed; the repair stage routes every signal net again, as before.
- The shift-exception proof (scripts/shift_exceptions.tcl) was added after this ``make signoff`` run and was run by hand on the same netlists: ``chan_cal`` 100 D pins in 2 false paths, ``batur_cal`` 34 D pins in 2 false paths, and it fails with ``scan_en`` held at 0.

Run 08: partition clock pins delayed
====================================

The top was built again from the clock tree on, with one change in flow/batur_cal/global_route.tcl: after the tree, each partition's CLK_S pin gets a chain of sg13g2_buf_4 until its flops' mean arrival, taken as the pin's arrival plus the middle of the view's clock-tree path (1.180 to 1.488 ns at the slow corner), lies no more than 0.2 ns before the top registers' mean.
The flow added one buffer before ``u_chan0`` and ``u_chan1`` and two before ``u_chan2`` and ``u_chan3``.
``signoff run signoff/batur_cal.toml --record`` ran on the result, and each own top check of scripts/signoff_all.sh was run by hand on the same layout; the partition's run 07 stands.

.. code-block:: text

   Routed, extracted     worst slack max -0.115   worst slack min 0.076   tns max -0.221
   Repaired, extracted   worst slack max 0.061    worst slack min 0.102   tns max 0.000
   SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Setup WNS, ``func`` slow / typ / fast (ns)
     - +0.099 / +1.164 / +1.253
     - +0.061 / +1.164 / +1.253
   * - Hold WNS, ``func`` slow / typ / fast (ns)
     - +0.154 / +0.105 / +0.063
     - +0.259 / +0.159 / +0.079
   * - Setup WNS, ``shift`` slow / typ / fast (ns)
     - +10.861 / +12.956 / +14.142
     - +9.562 / +12.168 / +13.659
   * - Hold WNS, ``shift`` slow / typ / fast (ns)
     - +0.151 / +0.049 / +0.011
     - +0.133 / +0.048 / +0.015
   * - CLK_S insertion (slow)
     - 3.591 ns
     - 3.721 ns
   * - CLK_S skew across the block, slow / typ / fast
     - 0.852 / 0.467 / 0.314 ns
     - 0.663 / 0.388 / 0.280 ns
   * - CLK_S mean arrival, top registers and partitions (slow)
     - 3.477 ns; 2.905 to 3.115 ns
     - 3.612 ns; 3.224 to 3.522 ns
   * - Transfer L_S - L_D (slow)
     - 2.175 to 2.384 ns
     - 2.494 to 2.791 ns, windows about 0.08 to 4.94 ns
   * - Flat ``shift`` hold, slow / typ / fast
     - -0.249 / -0.149 / -0.105 ns
     - -0.057 / -0.058 / -0.065 ns
   * - Hold repair, top's own logic
     - 1.89%
     - 1.81% (SRAM pins 0.67%, scan 0.97%, CLK_RING 0.01%, other 0.16%)
   * - Static IR drop, top and summed
     - 0.155%; VDD 0.256%, VSS 0.205%
     - 0.153%; VDD 0.253%, VSS 0.205%
   * - Power on the workload
     - 205.77 mW
     - 205.78 mW

Utilization (band 54.7% at placement, 62.7% final), the scan chains (3,386, 3,086, 3,086 and 3,082 scan cells) and the shift-exception proof (34 D pins) came out as in run 07, and the clock script passed every check at every corner.
Flat ``func`` timing equals sign-off's setup at the slow corner; flat ``shift`` hold still reads small misses at the ring inputs against sign-off's +0.015 ns, for the reason given above.
The top's build from the clock tree to GDS took 28 minutes and its sign-off 26 minutes, at 8 threads.
