Release 1.5
===========

Release 1.4's top breaks the kit's antenna rule on five nets in its GDS, while the flow's check_antennas and sign-off's antenna check pass it.
Commits 56b990d to 0f65eb0 put an antenna diode beside every input of the SRAMs, of the partitions and of the top, and add an own check that runs the kit's antenna deck, in a strict form, on each level's whole GDS.
Run 22 builds and signs off that tree at both levels and makes the release.
No RTL, constraint or register changed.

The fault
---------

check_antennas judges a net from the views it reads.
OpenROAD's abstract of the partition carries no antenna data, so a top wire into a partition input is judged without the gates behind the pin.
An SRAM's own wire behind a pin counts in the GDS too, where check_antennas sees only the pin's figures in the SRAM's view.
In the GDS a diode or driver protects a gate only on the layers from the one that joins them upward, so a top wire that reaches the driver only through a higher layer loads the gate with the area of every layer below.
The kit's own antenna deck counts any diffusion of the finished net as protection and then applies its limit for protected gates (a cumulative ratio of 20,000).
On the layout below it passes the four nets into the partitions and the tap store, and marks only the port net, which has no diffusion at all in the block alone.

``scripts/antenna_check.py`` writes the strict form of the kit's deck at run time (a layer's ratio counts 0 only where more than 0.16 um2 of diffusion is joined at that layer, and every gate is held to the ratio of 200) and runs it on the whole GDS, SRAMs and partitions included.
On release 1.4's top, rebuilt from commit 87b0afa at the same thread count (run 21's layout), it marks five nets:

.. list-table:: Release 1.4's top, strict antenna deck (ratio limit 200)
   :header-rows: 1

   * - Gate
     - Net at the top
     - Ratio
     - First layer past 200
   * - ``u_chan3``, first gate behind ``scan_in[1]``
     - scan link from ``u_chan2``
     - 1256.9
     - Metal4
   * - ``u_chan2``, first gate behind ``scan_in[2]``
     - scan link from ``u_chan1``
     - 566.9
     - Metal4
   * - ``u_chan2``, first gate behind ``scan_in[1]``
     - scan link from ``u_chan1``
     - 338.8
     - Metal4
   * - inside tap store 0
     - an input of the store
     - 228.2
     - Metal5
   * - ``input377`` (``sg13g2_buf_1``)
     - port ``ch2_code_a[10]``
     - 200.6
     - Metal3

Release 1.4's partition GDS alone passes the same check (0 markers), because its faults need the top's wires.

The repair
----------

``flow/lib/diodes.tcl`` places an ``sg13g2_antennanp`` beside each input pin of every SRAM and partition, and beside each top gate that a partition output drives, before global routing at both levels.
Repair that splits a net can leave a pin without its diode, so the repair stages place the missing ones again before they route.
The top also places a diode just inside the core beside each of its own input ports, because the chip's wire to an input reaches gates that the block's abstract does not show.

After detailed routing the repair stages now repair antennas until check_antennas passes, and stop the flow after eight passes.
In the partition the router joined the diodes that repair placed beside one scan flop's ``SCD`` pin through Metal3, while the pin hung on 450 um of Metal2, and three passes left that net at 409.65 against 200.
It passed after five.

Run 22
------

Run 22 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 56b990d with an empty build folder.
While the partition was routed, the clone was moved to commit 6e29255, which adds the top's port diodes and changes no file that the partition's stages read, and later to commit 0f65eb0.
The partition's antenna check started before that and failed, because the kit's deck reads a relative report path from the GDS's folder and wrote no report.
Commit 0f65eb0 gives it an absolute path, and the check was run again by hand on run 22's partition.
It ended in SIGNOFF PASS at both levels, in 142 minutes:

.. code-block:: text

   signoff_chan: SIGNOFF PASS chan_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff_top: SIGNOFF PASS batur_cal: 30 passed; not applicable: frozen, rebuilt, faults, record
   == antenna_top: pass (773 s)
   failed: antenna_chan
   34 passed, 1 failed

The step that failed is the partition's antenna check, with ``FAIL ANTENNA: no report build/antenna/chan_cal/antenna.lyrdb``.
Run again by hand at commit 0f65eb0 on run 22's partition, it passed:

.. code-block:: text

   PASS ANTENNA: 0 markers of 31 rules in build/flow/chan_cal/6_final.gds (chan_cal)
   PASS ANTENNA: 0 markers of 31 rules in build/flow/batur_cal/6_final.gds (batur_cal)

On its bad input (three gates under a 30 um Metal2 wire) the check failed with 12 markers, as it must (``bad_antenna``).

.. list-table:: Antenna diodes in the final layouts
   :header-rows: 1

   * - Level
     - Beside pins and gates
     - Placed by repair_antennas
     - Repair passes after routing
   * - ``chan_cal``, release 1.4 (run 21's tree, rebuilt)
     - 0
     - 19
     - 3
   * - ``chan_cal``, run 22
     - 618 beside the bin memories' inputs, all within 39.3 um of their pins
     - 20
     - 5
   * - ``batur_cal``, release 1.4 (run 21's tree, rebuilt)
     - 204 beside the top gates that partition outputs drive
     - 72
     - 3 in each repair stage
   * - ``batur_cal``, run 22
     - 1,223: 648 beside tap-store and partition inputs, 204 beside gates that partition outputs drive and 232 beside input ports, placed before global routing, and 139 more where repair split a net
     - 36
     - 1 in each repair stage

The diodes cost no margin that sign-off shows, and both layouts were routed again:

.. list-table:: Sign-off figures, run 21 and run 22
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.4)
     - Run 22 (release 1.5)
   * - ``chan_cal`` setup, slow ``func`` (ns)
     - +0.273
     - +0.346
   * - ``batur_cal`` setup, slow ``func`` (ns)
     - +0.143
     - +0.431
   * - ``chan_cal`` hold, fast ``shift`` (ns)
     - +0.142
     - +0.147
   * - ``batur_cal`` hold, fast (ns)
     - +0.111
     - +0.113
   * - CLK_S skew across the block, slow / typ / fast (ns)
     - 0.561 / 0.379 / 0.306
     - 0.614 / 0.396 / 0.349
   * - Hold-repair area, partition / top's own logic
     - 4.22% / 2.64%
     - 4.20% / 2.24%
   * - Static IR drop at the top, VDD / VSS
     - 0.137% / 0.135%
     - 0.235% / 0.195%
   * - Power, partition / block (mW)
     - 49.96 / 218.88
     - 49.96 / 218.33
   * - Final utilization, partition / band
     - 60.7% / 62.3%
     - 61.0% / 62.0%

The top's least setup moved from the engine's received drain word to its update pipeline (``select_shift`` into ``low_gradient``), and flat timing's least ``func`` setup at the slow corner now lies inside the partitions (+0.346 ns).
The CLK_S skew across the block and the top's drop rose, within their limits of 0.8 ns and 1%.

Release
-------

At commit 1266d39, whose tree holds run 22's flow and checks and adds only the run's records, ``signoff run signoff/chan_cal.toml --release`` on run 22's partition ended in SIGNOFF PASS (30 passed), and ``signoff run signoff/batur_cal.toml --release`` on run 22's top in SIGNOFF PASS (31 passed), each with the comparison of its main figures against runs/signoff.csv among the checks:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS chan_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS batur_cal: 31 passed; not applicable: frozen, rebuilt, faults

In the same checkout ``make handoff`` wrote the hand-off views of both levels from run 22's build folder:

.. code-block:: text

   CAPTURE MASKS chan_cal: 50 endpoints
   CAPTURE MASKS batur_cal: 235 endpoints
   Wrote build/handoff/MANIFEST.txt: 30 files
   HANDOFF PASS: 30 files of 2 levels, commit 1266d39 (clean)

The capture masks count 200 ``partition_transfer``, 17 ``bridge_request`` and 18 ``bridge_reply`` endpoints at the top and 50 in the partition, as in release 1.4.
``.ci/run`` on a clean clone of commit 0f65eb0 with an empty HOME gave 10 passed and 0 failed in 30 minutes, the antenna check's bad input among them.

Not run or not checked: the model tests (``make test-model``), which no file of this release touches; the strict antenna deck on a chip that holds the block; the kit's antenna deck as installed on run 22's layouts.
