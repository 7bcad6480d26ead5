Run 02: three calibrated stages, both levels placed
===================================================

``CAL_STAGES`` at 3, the coefficient link registered at the partition pins, the stitcher fixed, and the partition's views written from an SDC without ``set_driving_cell``, one corner per session.

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - ``chan_cal``
     - ``batur_cal``
   * - cells after synthesis
     - 14,516 (971 buffers, removed at floorplan)
     - 10,545 with the four partitions and two tap stores
   * - scan flops
     - 2,665 (50 on DCLK, with a lockup latch)
     - 1,675 (98 on CLK_RING, with a lockup latch)
   * - outline
     - 1810.8 x 606.2 um (3:1)
     - die 1890.72 x 2812.32 um
   * - utilization at global placement
     - 53.2%
     - band 51.0% (289.9 um band)
   * - WNS / TNS
     - -0.009 / -0.009 ns
     - -0.026 / -0.03 ns

Worst paths
-----------

Partition, from a fresh OpenSTA session on ``3_place.odb``:

.. code-block:: text

   -0.009  18 levels  u_coef.coef_ready -> u_correct_b.negative_count[2]
   +0.103  29 levels  u_correct_b.flash_now[0] -> u_correct_b.nominal_row[21]
   +0.564   1 level   u_bins.u_bank_a.u_sram A_CLK -> s2_read_data[4]

Synthesis merged the transfer-valid flop with ``coef_ready`` (both reset to 0 and then 1), so one flop drives the code select of every stage of both halves.
The nominal-weight sum of the flash and the uncalibrated stages is formed in one cycle.
The SRAM read path is the 6.56 ns clock-to-DOUT of the macro, as planned.

Top:

.. code-block:: text

   -0.026  47 levels  u_engine.u_gradient.prepared_first -> u_gradient.total_sum[42]
   -0.001  40 levels  u_engine.half -> u_engine.u_update.updated[3]

Both are the engine's 44-bit accumulate and 32-bit saturated update, each in one cycle.
Both levels meet the aim of -0.41 ns at placement, with no margin on the engine.

Faults fixed on the way
-----------------------

- Pins of both levels lay 0.5 um outside the die; the floorplans now place them with ``-force_to_die_boundary``.
- ``scan_en`` was held by case analysis in the flow, so its 3,133-load net was never buffered (34 ns slew at the SCE pins). The flow now reads the functional SDC with ``scan_en`` free.
- ``repair_timing`` strung up to 38 rebuffer cells in a row on the top's gradient path (-0.465 ns after legalization); runs of four or more are removed and repaired again without buffering (-0.026 ns).

Not checked
-----------

Hold (-0.31 ns at the partition's SRAM address pins, -0.43 ns at the tap-store pins, ideal clocks) is left to the repair after the clock tree.
Nothing was routed.
