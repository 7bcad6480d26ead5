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

The other checks that had finished when this record was written (lock, design, size, structure, crossings, equiv, antenna, placement, parasitics, corners, lvs, power) passed.

Diagnosis
---------

One staging-register output drives the coefficient banks of every half-stage, and the routed net reads 314 fF in sign-off's extraction against the flow's smaller estimate, so repair left it unbuffered.
Its slow edge then reaches the offset select of half B, which is the single setup miss.
The margins on slew and capacitance did not reach it, because the flow's estimate of this net stays under the limit.

Next step
---------

Repair the electrical limits once more on the routed database with extracted parasitics, as a scripted ECO stage, or split the staging register's fan-out in the RTL. Neither was done in this run.
