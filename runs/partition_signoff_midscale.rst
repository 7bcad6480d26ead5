Run 05: the partition's full sign-off on the current RTL
========================================================

``chan_cal`` from the tree of commit 9df9889 (transfer register reset to midscale, the two bin SRAMs abutted so that the grid reaches the rails between them) was taken to GDS with ``make final-chan_cal`` and ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20, and ``signoff run signoff/chan_cal.toml`` was run on it.

What sign-off said
------------------

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_correct_b.offset_rows[43]$_DFF_PN0_/D 2.866 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_coef.staged[21]$_DFFE_PN0P_/Q 314.3 fF (at most 300)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.077998 ns (at least 0), u_correct_b.code_now[12]$_DFF_PN1_/Q to u_correct_b.offset_rows[43]$_DFF_PN0_/D; 1 of 5446 endpoints miss

   FAIL  drc          3 of 6 items passed, 1571 s
           fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (904.18, 214.85) in chan_cal ...
           fail rule/NBL.d: 4 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (904.18, 214.85) in chan_cal ...
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (904.18, 86.97) in chan_cal ...
   SIGNOFF FAIL chan_cal (not signed off): 25 passed; failed: drc, slack, electrical

The other 25 checks passed, mutants among them (29 of 30, and 18 of 20 in control logic).
The run was made with ``--record``; its runs/signoff.csv was not kept, because the layout must change.

Diagnosis
---------

One staging-register output drives the coefficient banks of every half-stage, and the routed net reads 314 fF in sign-off's extraction against the flow's smaller estimate, so repair left it unbuffered.
Its slow edge then reaches the offset select of half B, which is the single setup miss.
The margins on slew and capacitance did not reach it, because the flow's estimate of this net stays under the limit.

The DRC markers lie on the line x = 904.18 um, between the two bin SRAMs, which this run placed 0.43 um apart so that the power grid would reach the rails between them.
The macros' own n-buried-layer and n-well regions then sit closer than the kit's 3.2 um and 1.8 um rules allow.

Next step
---------

Place the two SRAMs with a gap that clears those rules and still lets the straps reach the rows between them (run 04 used 40 um and passed DRC).

Repair the electrical limits once more on the routed database with extracted parasitics, as a scripted ECO stage, or split the staging register's fan-out in the RTL. Neither was done in this run.
