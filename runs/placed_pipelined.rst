Run 03: both levels placed after the partition's history fix and the engine's pipelining
=======================================================================================

This run placed both levels from the tree of commit 9df9889: the transfer register resets to midscale instead of a select on every code, the engine's accumulate and update are pipelined, and the top die is sized from the partition's abstract.
Slack was read in a fresh OpenSTA session on each ``3_place.odb`` with the slow Liberty, placement parasitics with the wire capacitance scaled by 1.12, the functional SDC and ideal clocks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - ``chan_cal``
     - ``batur_cal``
   * - cells after synthesis
     - 14,369
     - 10,459 with the four partitions and two tap stores
   * - outline
     - 1807.4 x 605.1 um
     - die 1887.09 x 2816.10 um, side channels 39.84 and 39.64 um, plain channels 37.53 um
   * - utilization at global placement
     - 53.2%
     - band 53.7% (287.15 um band)
   * - setup WNS / TNS
     - +0.11 / 0 ns
     - -0.40 / -5.02 ns
   * - hold WNS, ideal clocks, before repair
     - -0.30 ns
     - -0.41 ns

The size at ``CAL_STAGES`` = 3 is 4 x 14,369 + 10,453 = 67,929 cells, against about 69,500 planned.

Worst paths of the top
----------------------

.. code-block:: text

   -0.403  28 cells  u_engine.channel[1] -> u_engine.chan_blocks[31]
   -0.401  18 cells  u_engine.half -> u_engine.g_link[3].u_link.coef_addr[2]
   -0.321  18 cells  u_engine.half -> u_engine.g_link[3].u_link.coef_addr[0]
   -0.30             u_engine.u_update.select_gradient[36]
   -0.25             u_engine.u_gradient.total_carry

The pipelining moved the top's worst paths out of the arithmetic and into the engine's control: the status counter of the channel in service is selected, incremented and written back in one cycle, and ``half`` fans out through the link message select to all four link registers.
Both are RTL causes; registering the channel select of the status update and the message select would remove them.
The partition's worst paths are the offset-row select of half B (+0.11 ns) and the bin add with its bypass (+0.21 ns).

Checks
------

``make check-floorplan`` passed at both levels, and ``make check-floorplan-bad-input`` showed both checks failing on their bad inputs (a 60% utilization setting, and the top before its chains are stitched).
``signoff run --early`` gave SIGNOFF PARTIAL with no failure at both levels in the CI run of the same tree.
