Run 01: first placement at full size
====================================

Both levels were synthesized from the full RTL with ``CAL_STAGES`` at 4 and placed on their designed floorplans at 8.138 ns.

What the tools said
-------------------

The partition's first placement missed setup by 1.18 ns.
Its worst paths ran from ``coef_addr`` into ``u_coef.staged`` (12 logic levels), from ``bin_ready`` into the drain buffer (9 levels) and from ``u_coef.coef_ready`` to ``u_correct_b.negative_count`` (19 levels, weak drivers).
The link budget in the partition's SDC had been set at 5.0 ns for the top's share, which left 2.6 ns inside.

The top missed by 3.54 ns (TNS -109 ns).
Its worst path ran from ``scan_in`` to ``u_chan0/scan_in``.
Behind it came the engine's paths into the partitions' ``coef_addr`` (-2.1 to -2.3 ns) and ``coef_data`` (-0.8 to -1.1 ns), and the engine's own arithmetic: ``u_update.sign_shift`` to ``round_gradient`` at 48 levels, ``u_gradient`` to ``total_sum`` at 46 levels.

Diagnosis
---------

- The scan stitcher looked for the partition's ``scan_in`` on the port's net, but ``buffer_ports`` had already put a buffer there, so the top chains were wired from the port straight to ``scan_out`` and the partitions' last scan outputs were left open.
- The partition decoded the coefficient link through a dozen levels before its first flop, so the top saw that depth on a wire up to 1.7 mm long.
- The engine's accumulate and update steps were each one long cycle.

Fixes
-----

- The link budget was set to 3.5 ns for the top and the coefficient link is registered at the partition's pins.
- The stitcher follows the port buffers.
- The engine's arithmetic was still being written in this run; its depth is read again in run 02.
- The first synthesis gave 4 x 17,166 + 12,312 = 80,976 cells at ``CAL_STAGES`` = 4; a synthesis at 3 gave 14,516 per partition, so ``CAL_STAGES`` was set to 3 (run 02).

Not checked
-----------

Hold, congestion and routing were not looked at in this run.
