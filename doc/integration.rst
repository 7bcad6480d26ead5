Integration notes
=================

Batur-CAL reaches the receiver chip as one hard block, ``batur_cal``.
It holds four placements of the hardened channel partition ``chan_cal`` and the ten SRAMs of the design, two bin memories in each partition and the two tap stores of the engine in the top.
These notes tell you how to place, clock, power and test it.
The ports, links and registers are specified in the interface description, and the arithmetic and the timing plan in the specification.

Figures that depend on the layout name the run they were measured on.
These notes describe release 1.5, the tree of commit 1266d39 with the layouts of run 22, one ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean checkout, which builds both levels to GDS and runs the sign-off command and the project's own checks on them.
The checkout began at commit 56b990d and was moved to commit 6e29255 before the top's stages and to commit 0f65eb0 before the top's own checks, and commit 1266d39 adds only the run's records.
Release 1.5 adds an antenna diode beside every input of the SRAMs and partitions and beside each of the top's own inputs, and the RTL, constraints, pins and registers are those of release 1.4, but every view of both levels is new because both layouts were built again.
Run 22 gives SIGNOFF PASS at both levels and passes the project's own checks, the partition's antenna check on a second run by hand, both levels pass ``signoff run --release`` on its layouts at commit 1266d39, and ``make handoff`` wrote release 1.5's views from run 22's build folder, with a manifest of 30 files that names commit 1266d39, a clean tree.
Release 1.5 supersedes release 1.4 (commit 5d5303a, run 21), whose top breaks the kit's antenna rule on five nets in its GDS.
Release 1.3 (commit 2729e4e, run 19) is superseded as well, because at its reset step sizes calibration diverges on constant inputs, such as one on level -3 (about -0.8 of full scale).
Release 1.2 (commit 907e116, run 18) is superseded as well, because at its reset step sizes calibration diverges on slow sines.
Release 1.1 (commit c45ddae, run 17) is superseded as well and must not be integrated: with the halves' thresholds at fixed offsets its calibration diverges at the reset step sizes, and a ring write met by a short CLK_S reset can be carried out although it is answered ``RESET``.
The sections Changes from release 1.4, Changes from release 1.3, Changes from release 1.2 and Changes from release 1.1 list what you must redo if you used those releases, and the section Changes from release 1.0 what you must redo if you used release 1.0 (commit 3843d29), whose two tap stores abut and whose top's shapes reach past the die.
Limits, budgets, periods and the outline are fixed by the specification and carry no run.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/chan_cal/`` and ``build/handoff/batur_cal/``.
Run ``make signoff`` first, because the hand-off resolves each level's constraints on sign-off's netlist and parasitics, which it reads from ``build/signoff/<level>/``.
``make handoff`` builds each level through GDS (``make final-chan_cal``, ``make final-batur_cal``) and each level's abstract, Liberty and parasitics (``make views-chan_cal``, ``make views-batur_cal``) where they are missing.
Before it writes anything, ``scripts/handoff.py`` checks that every source exists and is not empty, and that no view or sign-off file is older than its level's final database, and it stops with a ``FAIL`` line otherwise.
It then writes ``build/handoff/MANIFEST.txt``, which lists every file with its level, size, SHA-256 and source, and the commit that it was built from with the state of the working tree.

.. list-table:: Files of each level, in ``build/handoff/<level>/``
   :header-rows: 1

   * - File
     - Contents
     - Built by
   * - ``<level>.gds``
     - Layout. The top's GDS is merged with the partition's GDS and the kit's SRAM layouts, so it holds all four partitions and all ten SRAMs.
     - ``make final-<level>``
   * - ``<level>.lef``
     - Abstract
     - ``make views-<level>``
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - Timing model at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
     - ``make views-<level>``
   * - ``<level>.v``
     - Gate-level netlist without physical-only cells
     - ``make final-<level>``
   * - ``<level>_physical.v``
     - Gate-level netlist with the physical-only cells (fill and antenna cells) and the supply connections, written from the final database
     - ``make handoff``
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - Parasitics of the level's own nets, extracted from the routed layout with the kit's rules and scaled per corner as sign-off scales them
     - ``make views-<level>``
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Resolved constraints of the two signed-off modes, which stand alone (see below)
     - ``make handoff``, through ``scripts/write_handoff_sdc.tcl``
   * - ``<level>_func_source.sdc``, ``<level>_shift_source.sdc``
     - Source constraints of the two modes, as the flow and sign-off read them from ``constraints/``
     - ``make handoff``
   * - ``<level>_capture_masks.txt``
     - Scan flop D pins to mask in every capture pattern (see Scan)
     - ``make handoff``, through ``scripts/capture_masks.py``

``make signoff`` runs the sign-off command on both routed levels and then the project's own checks, as the verification plan describes in its section Own checks.
It does not write the hand-off.

The source constraints place each port budget against a clock's mean arrival through a procedure of the installed sign-off command, which picks the register whose clock pin is nearest that mean.
The resolved files are written by OpenSTA (``write_sdc``) from a session on sign-off's netlist and parasitics at the typical corner, so they name that register's clock pin as the reference and source no other file.
The corner only chooses the register, and the delay to it follows the corner that you time.
The top's session holds the partition's netlist under each of ``u_chan0`` to ``u_chan3``, so the top's resolved ``shift`` file keeps the partition's own false paths on the partitions' pins, and the top's resolved files serve flat timing of the whole block.
Use the resolved files unless your tools can run the sign-off command's procedures.

To time the block flat, read the top's netlist and the partition's netlist, the top's SPEF, the partition's SPEF once under each of ``u_chan0`` to ``u_chan3``, and the top's resolved SDC of the mode.
The SPEF names antenna diodes that the netlist without physical-only cells leaves out, so the reader warns about them, and only their pin load is lost.

The partition's abstract
~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off reads the partition's abstract, not its netlist.
Its Liberty is written from the routed partition with the extracted parasitics, separately for each corner, so that each model keeps its own corner's delays.
Each is written from the ``func`` constraints without the port driving cell, because the model would count that cell into every arc from an input.
In its place every data input is timed at an input transition of 1.2 ns for setup, so that the model holds the delay of the partition's input buffers under a slow edge, while hold and the clock inputs keep a transition of zero.
The source latency of every clock is set to zero, so the model holds only the partition's own tree and the top adds its own.

The partition's clock-tree latency appears as minimum and maximum clock-tree path arcs on its ``CLK_S`` and ``DCLK`` pins.
In the slow model these arcs put the partition's flops 1.277 to 1.488 ns after its ``CLK_S`` pin (run 22).
Each input carries setup and hold constraints against the clock pin that captures it (``DCLK`` falling for the codes, ``CLK_S`` rising for the links and ``scan_in``), and each output carries a clock-to-output arc from ``CLK_S`` with delay tables over the output load.
Because the model is written from the ``func`` constraints, it holds ``scan_mode`` and ``scan_en`` at 0, and the top's timing in ``shift`` sees only part of the partition through it.
The top's own Liberty is written the same way, so its ``SCAN_CLK`` pin carries no arc, and you must time ``shift`` at the chip from the netlists, the SPEF and the top's resolved ``shift`` constraints.

Every timing figure of the top rests on this abstract.
``scripts/timing_run.py flat`` checks it by timing both netlists flat, separately for each mode and corner, on sign-off's parasitics, and fails on a negative setup or hold WNS in any of them.
In ``shift`` it applies the partition's own false paths inside each partition instance, which the abstract hides from the top's sign-off.
On the partition alone, flat timing equals sign-off in setup and hold in all six mode and corner pairs (run 22).
At the top, flat timing finds its least ``func`` setup at the slow corner inside the partitions, on the bins' add after the registered read, where it equals the partition's own sign-off figure, +0.346 ns.
In the top's own logic its least setup is in the engine's update pipeline, from ``u_engine.u_update.select_shift[4]`` to ``u_engine.u_update.low_gradient[22]``, where it equals sign-off, +0.431 ns.
On ``ch3_code_a[21]`` into ``u_chan3``, whose setup is the least of the code inputs' at every corner, flat timing reads +0.727 / +1.018 / +1.172 ns against +0.681 / +0.953 / +1.109 ns in sign-off, so sign-off through the abstract reads 0.045 to 0.064 ns less slack there.
The view times the code inputs at 1.2 ns of input transition, and the top brings that pin an edge of 0.71 ns at the slow corner, so the view reads a slower input buffer than the layout has.
The views keep none of the SDC's 5% derates, which works the other way, and on the code inputs the slower edge outweighs it.
In ``shift`` flat timing reads 1.119 ns, 0.639 ns and 0.362 ns less setup than sign-off, on the recovery of ``rst_s_n`` at registers inside ``u_chan0``, because it holds the whole path from the ``rst_s_n`` port to those registers to the one 16 ns bound, which the two sign-offs split at the partition's pin.
In both modes its hold equals sign-off's at every corner (run 22).

.. list-table:: Worst slack in ns, sign-off and flat, slow / typical / fast (run 22)
   :header-rows: 1

   * - Check
     - ``chan_cal``, sign-off
     - ``batur_cal``, sign-off
     - ``batur_cal``, flat
   * - ``func`` setup
     - +0.346 / +1.439 / +1.423
     - +0.431 / +0.953 / +1.109
     - +0.346 / +1.018 / +1.172
   * - ``func`` hold
     - +0.434 / +0.251 / +0.148
     - +0.263 / +0.180 / +0.113
     - +0.263 / +0.180 / +0.113
   * - ``shift`` setup
     - +10.328 / +12.599 / +13.907
     - +9.636 / +12.156 / +13.604
     - +8.518 / +11.517 / +13.242
   * - ``shift`` hold
     - +0.434 / +0.251 / +0.147
     - +0.263 / +0.180 / +0.113
     - +0.263 / +0.180 / +0.113

The sign-off figures take the least slack over the register, output and reset checks, so setup includes output setup and recovery and hold includes output hold.
In ``shift`` the least setup slack of both levels is the recovery of ``rst_s_n`` under its 16 ns bound.
The top's least hold in both modes, +0.113 ns at the fast corner, is inside the engine's gradient unit, from ``u_engine.u_gradient.tap_operand_high[2]`` to ``u_engine.u_gradient.tap_high[22]``.
The ring outputs are timed against CLK_RING in ``func`` and against SCAN_CLK in ``shift``, so the flow repairs their hold in a separate stage on the ``shift`` constraints after the functional repair, to a margin of 0.12 ns.

Outline, pins and layers
------------------------

The outline is frozen with the RTL (the specification, section Floorplan).
The partition is 1807.405 x 605.075 um and the top die 1887.085 x 2816.10 um.
Both outlines are set in the flow settings of their level (``DIE_AREA`` in ``flow/chan_cal/config.mk`` and ``flow/batur_cal/config.mk``), and the floorplan checks fail when the settings or the placed die differ from them.
The top's core stands 2.4 um inside the die's west and east edges and 3.78 um, one row, inside its south and north edges (``CORE_AREA``), so that no cell or rail reaches the die's edge.
From south to north the die holds ``u_chan0``, a plain channel, ``u_chan1``, the top band, ``u_chan2``, a plain channel and ``u_chan3``.
The lower two partitions are placed upright and the upper two mirrored about the east-west axis, so that every partition's band-facing edge meets the band.

.. list-table:: Placement in the top die, lower-left corners in um from the die's south-west corner (run 22)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner
     - Edge facing the band
   * - ``u_chan0``
     - R0
     - 39.84, 11.34
     - north
   * - ``u_chan1``
     - R0
     - 39.84, 650.16
     - north
   * - ``u_chan2``
     - MX
     - 39.84, 1565.065
     - south
   * - ``u_chan3``
     - MX
     - 39.84, 2203.885
     - south

The band runs from y = 1255.235 to 1565.065 um (309.83 um), with the tap stores side by side in its middle, 1.92 um apart (x = 526.50 to 943.14 um and 945.06 to 1361.70 um).
The plain channels are 33.745 um high and the side channels west and east of the partitions 39.84 um wide (run 22).

Global placement is timing-driven at both levels, so the placer buffers nets itself (instances ``placeNNN``), as the placement repair used to do after it.
Utilization at global placement is judged without those buffers, as it was at the RTL freeze, and is reported with them as well.

.. list-table:: Utilization at global placement (run 22), target 53% +/- 2%
   :header-rows: 1

   * - Area
     - Without the placer's buffers (judged)
     - With them
   * - ``chan_cal`` core
     - 54.8%
     - 55.8%
   * - ``batur_cal`` band
     - 53.7%
     - 56.1%

Every signal pin of the top lies on Metal3 at the west or the east die edge, 1.0 um deep and 0.3 um wide.
Each channel's codes and DCLK enter level with its partition, and its word leaves level with it.

.. list-table:: Top pins, by the y of their centres in um (run 22)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins and y
   * - Channel 0 codes
     - west
     - Metal3
     - ``ch0_code_a`` 31.50 to 302.40, ``DCLK0`` 313.74, ``ch0_code_b`` 325.08 to 596.40
   * - Channel 1 codes
     - west
     - Metal3
     - ``ch1_code_a`` 670.32 to 941.22, ``DCLK1`` 952.56, ``ch1_code_b`` 963.90 to 1235.22
   * - Sample clock, resets and ring
     - west
     - Metal3
     - ``CLK_S`` 1275.12, ``rst_s_n`` 1282.68, ``CLK_RING`` 1289.82, ``rst_ring_n`` 1296.96, ``ring_in_valid`` 1304.52, ``ring_in_data`` 1311.66 to 1420.86, ``ring_out_valid`` 1428.42, ``ring_out_data`` 1435.56 to 1544.76
   * - Channel 2 codes
     - west
     - Metal3
     - ``ch2_code_a`` 1585.08 to 1855.98, ``DCLK2`` 1867.32, ``ch2_code_b`` 1878.66 to 2149.98
   * - Channel 3 codes
     - west
     - Metal3
     - ``ch3_code_a`` 2223.90 to 2494.80, ``DCLK3`` 2506.14, ``ch3_code_b`` 2517.48 to 2788.80
   * - Channel 0 and 1 words
     - east
     - Metal3
     - ``ch0_word`` 211.26 to 401.94, ``ch0_ovr`` 416.22, ``ch1_word`` 850.08 to 1040.76, ``ch1_ovr`` 1055.04
   * - Scan
     - east
     - Metal3
     - ``SCAN_CLK`` 1315.44, ``scan_mode`` 1334.34, ``scan_en`` 1353.24, ``scan_in`` 1372.14 to 1428.84, ``scan_out`` 1448.16 to 1504.86
   * - Channel 2 and 3 words
     - east
     - Metal3
     - ``ch2_word`` 1764.84 to 1955.52, ``ch2_ovr`` 1969.80, ``ch3_word`` 2403.66 to 2594.34, ``ch3_ovr`` 2608.62

The partition's abstract is handed off as well.
In its own frame its codes and ``DCLK`` lie on Metal3 at the west edge (``code_a`` 113.82 to 338.10 um, ``DCLK`` 347.34 um, ``code_b`` 356.58 to 580.86 um), and ``word`` and ``ovr`` on Metal3 at the east edge (401.10 to 580.86 um) (run 22).
The band-facing edge carries two groups on Metal4.
``CLK_S``, ``rst_s_n``, ``scan_mode`` and the coefficient link lie within 47 um of the west corner, and the bin link, ``scan_en``, ``scan_in`` and ``scan_out`` within 69 um of the east corner.

The partitions route signals on Metal2 to Metal5 and the top on Metal2 to TopMetal1.
TopMetal2 is left to the chip.
Over the whole die the top's abstract obstructs Metal1 to TopMetal1, so the chip must route nothing on those layers over the block.
``scripts/outline_check.py`` holds every shape of each level's GDS and abstract to its die.
In run 22 it finds none of the top's 34 GDS layers and none of its 574 abstract shapes past the die, and none of the partition's 34 layers and 288 shapes, so the block needs no keep-out beyond its outline.
Neither abstract carries antenna data.
Inside the block an antenna diode stands beside each of the top's input ports, beside every input of the SRAMs and partitions, and beside each top gate that a partition output drives, so a chip wire into one of the block's inputs is protected at the block's edge.
A chip wire from one of the block's outputs to a chip gate is judged without the driver's diffusion, so put a diode beside each such gate, as the top does for the gates that its partitions' outputs drive.
``scripts/antenna_check.py`` runs the kit's antenna deck on a whole GDS in a strict form, in which a diffusion protects a gate only on the metal layers from the one that joins them, and in run 22 it finds no marker in either level's GDS.
Run it on the chip's GDS as well, because the chip's check of its own wiring sees neither the block's gates nor its diodes.

Clocks and resets
-----------------

The periods are in the specification, section Clocks, resets and modes.
The limits on insertion and skew, which the project's own clock check measures, are given in the verification plan, section Own checks.

Sample clock
~~~~~~~~~~~~

Drive CLK_S at 122.88 MHz (8.138 ns) from the sample-clock distribution into its pin at the middle of the band's west edge.
The top's tree carries it into each partition.
A chain of buffers before each partition's ``CLK_S`` pin, and one before each clock gate of the gradient unit where its registers need it, brings those flops to the arrival of the top's free registers (``flow/lib/clock_balance.tcl``).
The flow sizes the chains at the tree stage and again on the extracted wires of the first repair round, and in run 22 they hold 3, 6, 4 and 3 buffers before ``u_chan0`` to ``u_chan3`` and none before the gates of the low and high branches.

.. list-table:: CLK_S arrival after the CLK_S pin, in ns (run 22)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - Insertion, latest sink
     - 4.058
     - 2.594
     - 1.842
     - 5.1
   * - Mean arrival at the top's own registers
     - 3.599
     - 2.291
     - 1.576
     - 
   * - Mean arrival at each partition's flops
     - 3.774 to 3.979
     - 2.401 to 2.512
     - 1.637 to 1.670
     - 
   * - Skew in each partition
     - 0.212
     - 0.137
     - 0.105
     - 0.5
   * - Skew across the block
     - 0.614
     - 0.396
     - 0.349
     - 0.8

The words are timed against CLK_S at the mean arrival of the top's own registers.
Balance the clock of the serializer that takes ``ch{n}_word`` and ``ch{n}_ovr`` to that arrival, so that its flops see their clock 3.599 ns (slow), 2.291 ns (typical) and 1.576 ns (fast) after the CLK_S edge at this block's pin (run 22).
The block leaves the serializer 3.6 ns of output delay, which pays for the chip's wire from the pin and the serializer's setup.
The minimum output delay is 0 ns, so the chip's path from the pin to the serializer must cover the serializer flop's hold on its own.

Data clocks and the transfer window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Forward each DCLK{n} with its channel's codes from the same source as CLK_S.
At this block's pins DCLK{n} must rise 1.0 to 2.4 ns after CLK_S, with a duty cycle of 45 to 55%, at every corner.
The falling edge, which captures the codes, then lies 4.662 to 6.876 ns after the CLK_S rise.
The constraints define DCLK{n} at its nominal phase (rise at 1.7 ns, fall at 5.769 ns) and add the spread of the falling edge, 1.107 ns either way, as inter-clock uncertainty on the DCLK-fall to CLK_S paths only (the specification, section DCLK transfer).
The phase is measured at the block's pins, so the chip's CLK_S distribution and its DCLK forwarding must keep it over process, voltage and temperature, not only at the source.

Codes must be valid from 1.6 ns before to 1.6 ns after each DCLK falling edge at the pins (the specification, section Code inputs).
The codes are timed against DCLK at the pin, so match the chip's delays of each channel's codes and its DCLK from the converter to the block.

The transfer from the capture registers (DCLK tree) to the transfer registers (CLK_S tree) meets setup and hold while ``L_S - L_D``, the CLK_S insertion at the transfer registers less the DCLK insertion at the capture registers, stays inside a window.
The window is found from each transfer register's own slacks, so it already holds the falling-edge spread.

.. list-table:: DCLK insertion and the transfer window, in ns (run 22)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - DCLK insertion, latest sink, four channels
     - 0.704 to 0.714
     - 0.453 to 0.458
     - 0.305 to 0.307
     - 1.2
   * - DCLK skew, four channels
     - 0.076 to 0.077
     - 0.055 to 0.056
     - 0.036
     - 0.5
   * - ``L_S - L_D``, mean over each partition's transfer registers
     - 3.139 to 3.349
     - 2.001 to 2.114
     - 1.372 to 1.405
     - 
   * - Window common to the four partitions
     - 0.069 to 4.926
     - -0.345 to 4.804
     - -0.584 to 4.739
     - 
   * - Nearest window edge
     - 1.577
     - 2.351
     - 1.957
     - 

The transfer therefore closes with at least 1.57 ns to spare at every corner (run 22).
That spare is the block's timing margin, not extra range for the chip.
The offset and duty ranges above are what sign-off checks, so keep DCLK within them.

Ring and scan clocks
~~~~~~~~~~~~~~~~~~~~

CLK_RING (25 MHz, 40 ns) is asynchronous to CLK_S and enters beside it on the band's west edge.
SCAN_CLK (25 MHz, 40 ns) enters on the band's east edge and is used only in ``shift``.
The ring and scan ports are timed against their clock's mean arrival at the top's own registers.

.. list-table:: Mean arrival at the top's own registers after the clock pin, in ns (run 22)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - CLK_RING, ``func``
     - 0.686
     - 0.431
     - 0.286
   * - SCAN_CLK, ``shift``
     - 4.050
     - 2.557
     - 1.740

Resets
~~~~~~

``rst_s_n`` and ``rst_ring_n`` may be asserted at any time and in either order.
Hold ``rst_s_n`` low for at least 12.2 ns and ``rst_ring_n`` for at least 8.2 ns at the pins (the specification, section Clocks, resets and modes), because a shorter pulse can reset some of the block's synchronizers and not others.
Both assert asynchronously and are released through synchronizers in their own domains, and each partition synchronizes ``rst_s_n`` itself.
After ``rst_s_n`` is released, the partitions clear their bins (512 cycles) and the engine writes nominal coefficients.
``ch{n}_word`` and ``ch{n}_ovr`` are 0 until the ninth CLK_S edge after the release and carry words with nominal coefficients from then on.
A ring reset alone leaves calibration running with its last settings.

Port budgets and timing exceptions
----------------------------------

Every input is timed as if driven by an ``sg13g2_buf_4``, and every output drives 10 fF.
A heavier load from the chip adds to the output's delay and comes out of the chip's share of the budget.
Delays against a clock's mean arrival use the top's own registers, as given under Clocks and resets.

.. list-table:: Top port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``ch{n}_code_a``, ``ch{n}_code_b``
     - DCLK{n} falling edge at the pin
     - input delay 1.6 ns minimum and 6.538 ns maximum, so the codes are valid from 1.6 ns before to 1.6 ns after the edge
   * - ``ch{n}_word``, ``ch{n}_ovr``
     - CLK_S at the mean register arrival
     - output delay 3.6 ns maximum, 0 ns minimum
   * - ``ring_in_valid``, ``ring_in_data``
     - CLK_RING at the mean register arrival
     - input delay 16 ns maximum, 0 ns minimum
   * - ``ring_out_valid``, ``ring_out_data``
     - CLK_RING at the mean register arrival
     - output delay 16 ns maximum, 0 ns minimum
   * - ``scan_in``, ``scan_out``
     - CLK_S at the mean register arrival
     - 4.0 ns maximum, 0 ns minimum, half a period each side, so that no endpoint is left unconstrained
   * - ``rst_s_n``, ``rst_ring_n``
     - none
     - at most 4.0 ns to the first synchronizer stages and to the partitions' ``rst_s_n`` pins
   * - ``scan_mode``, ``scan_en``
     - none
     - held at 0

.. list-table:: Top port budgets in ``shift``
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``scan_in``, ``scan_out``
     - SCAN_CLK at the mean register arrival
     - input and output delay 16 ns maximum, 0 ns minimum
   * - ``DCLK0`` to ``DCLK3``, ``ch{n}_code_a``, ``ch{n}_code_b``, ``ring_in_valid``, ``ring_in_data``
     - SCAN_CLK at the mean register arrival
     - input delay 16 ns maximum, 0 ns minimum
   * - ``ch{n}_word``, ``ch{n}_ovr``, ``ring_out_valid``, ``ring_out_data``
     - SCAN_CLK at the mean register arrival
     - output delay 16 ns maximum, 0 ns minimum
   * - ``rst_s_n``, ``rst_ring_n``
     - none
     - at most 16 ns to every reset pin, since ``scan_mode`` bypasses the synchronizers
   * - ``scan_mode``, ``scan_en``
     - none
     - held at 1

The partition's budgets are taken from the top's, with the top's share of each path taken out, and are derived in the specification, section Partition budgets.
In ``func`` its code inputs keep the top's window against ``DCLK`` at the pin, ``word`` and ``ovr`` have 4.0 ns of output delay, and the link ports 3.5 ns of input and output delay (0.1 ns minimum on the link inputs), all against CLK_S at the mean register arrival.
In ``shift`` every data port has 16 ns against SCAN_CLK, which the top's root mux puts on the partition's ``CLK_S`` pin.

On the register ring, send one request frame and wait for its reply frame before the next.
A reply with status ``RESET`` means that CLK_S was in reset during the access and that the access was not carried out, so repeat it once ``RING_STATUS.clk_s_reset`` reads 0.

Exceptions
~~~~~~~~~~

Every exception of both levels is listed here with its reason.
There is no blanket false path.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Constraint
     - Reason
   * - both, ``func``
     - Inter-clock uncertainty from the DCLK falling edge to CLK_S of 1.357 ns for setup and 1.157 ns for hold
     - The offset and duty ranges move the falling edge by up to 1.107 ns either way, which is added to the plain 0.25 ns and 0.05 ns.
   * - top, ``func``
     - Maximum delay of 8.0 ns from CLK_RING to CLK_S and from CLK_S to CLK_RING, clock latency ignored, with no hold check
     - The clocks are asynchronous. The bridge's held request and reply fields must settle within one CLK_S period, the least time before the far side's synchronizer can select them.
   * - both, ``func``
     - Maximum delay of 4.0 ns from the resets, and at the top to each partition's ``rst_s_n`` pin, with no hold check
     - Both resets are asynchronous and released through synchronizers, so only their arrival is bounded. The partitions synchronize ``rst_s_n`` themselves, so the top bounds its arrival at their pins.
   * - both, ``func``
     - ``scan_mode`` and ``scan_en`` held at 0
     - Functional values of the test controls
   * - both, ``shift``
     - ``scan_mode`` and ``scan_en`` held at 1
     - Selects the test clocks, bypasses the reset synchronizers and shifts every chain.
   * - both, ``shift``
     - Maximum delay of 16 ns from the resets, and at the top to each partition's ``rst_s_n`` pin, with no hold check
     - In ``shift`` the resets bypass their synchronizers and reach every reset pin.
   * - top, ``shift``
     - False path from ``ring_in_valid`` and ``ring_in_data`` to the D pins of the ring node's registers
     - The ring inputs reach only D pins of scan flops whose scan enable is held at 1, so those pins are not selected and have no real check against the test clock.
   * - partition, ``shift`` (also top, ``shift``, in flat timing)
     - False path from the code inputs to the capture registers' D pins
     - The codes reach only those D pins, which ``scan_en`` deselects. Their hold against SCAN_CLK, about -1.15 ns at the slow corner, could not be repaired without breaking the functional input window. The top repeats the path for flat timing, because the partition's model hides those pins.
   * - partition, ``shift`` (also top, ``shift``, in flat timing)
     - False path from the capture registers to the transfer registers' D pins
     - SCAN_CLK reaches both ends through trees that differ in insertion, and the transfer registers' D pins are deselected by ``scan_en``.
   * - top, ``shift``
     - False paths from the ring-side bridge registers to the CLK_S side's reset-flag and request synchronizers and request-field registers, and from the CLK_S side to the ring side's acknowledge and busy synchronizers and read-data registers
     - The same reason as the DCLK transfer, between the CLK_RING and CLK_S trees.

The kit's Liberty times a scan flop's D pin whatever its scan enable, which is why the ``shift`` false paths are needed at all (the specification, section Scan).
In ``shift`` the tester may therefore hold ``ring_in_valid``, ``ring_in_data`` and the channel codes at any level.
``CLK_S``, ``CLK_RING`` and ``DCLK0`` to ``DCLK3`` are deselected by the clock muxes in ``shift``, and the scan shift simulation runs them freely.
``scripts/shift_exceptions.tcl`` proves every ``shift`` false path that ends on D pins, on the final netlist with the ``shift`` constraints.
For each pin it checks that the cell is a scan flop whose Liberty function takes SCD when SCE is 1, and that case analysis holds its SCE at 1.
It proves 100 D pins in 2 false paths in the partition and 491 D pins in 5 false paths at the top (run 22), and it fails when ``scan_en`` is held at 0.

The clock-domain crossings are declared to sign-off with their schemes.

.. list-table::
   :header-rows: 1

   * - Level
     - Crossing
     - Scheme
   * - top
     - Ring bridge reset flag and request into CLK_S, acknowledge and busy back into CLK_RING
     - Four-phase handshake, each line through a two-flop synchronizer
   * - top
     - Request fields (write flag, address, data) into the CLK_S side
     - Qualified. The fields load only as the request rises from idle and hold until it is acknowledged.
   * - top
     - Reply data into the ring side
     - Qualified. The data is loaded before acknowledge rises and held until the request falls.
   * - top
     - ``rst_ring_n``, and ``rst_s_n`` into the CLK_S and CLK_RING domains
     - Reset, released through two-flop reset synchronizers
   * - top
     - ``rst_s_n`` to each partition's ``rst_s_n`` pin
     - Synchronized inside the partition, which checks it as a reset crossing
   * - partition
     - ``rst_s_n``
     - Reset, released through the partition's two-flop synchronizer
   * - partition
     - DCLK to CLK_S
     - Related clocks from one source at a fixed phase range, timed as a synchronous path with the spread as uncertainty

Power
-----

The block has one supply pair, VDD and VSS.
Each partition has Metal1 rails and TopMetal1 straps 2.2 um wide at a 75.6 um pitch, which are also its supply pins, and Metal5 straps over its two SRAMs that cross their Metal4 supply pins.
The top's TopMetal1 straps keep the partitions' pitch, and short TopMetal1 pieces join them to the partitions' supply pins at both ends of every partition.
It obstructs TopMetal1 over the partitions, so no top net crosses one.
The chip takes the block's supply from its TopMetal2 grid (the specification, section Power).

The top's supply pins run north-south on TopMetal1.
They hold only TopMetal1 shapes, 128 for VDD and 127 for VSS, because the Metal1 rails begin at the core's edge, 2.4 um inside the die (run 22).
Across the band there are 24 VSS and 24 VDD straps, the VSS centres from x = 56.32 um at a 75.6 um pitch and each VDD strap 37.8 um east of a VSS strap.
Short pieces of the same straps cross the two plain channels and the south and north margins.
The west side channel holds one VSS and one VDD strap beside every partition, and the east one a VDD strap beside every partition and one VSS strap at x = 1870.72 um, on the band's pitch, that runs the whole height of the die (run 22).
Land the TopMetal2 grid's vias on the TopMetal1 shapes, because the abstract offers no supply pin over the partitions.

The 3% static IR-drop limit per rail is shared as 2% in a partition and 1% in the top, because the drops of the levels add (the specification, section Power).
``scripts/ir_split.py`` reads each level's sign-off IR analysis, which takes the supply at that level's own TopMetal1 pins at 1.20 V, and adds the worst drops of the two levels.
The chip's own drop down to the top's TopMetal1 pins is not part of these figures.

.. list-table:: Static IR drop at 1.20 V on the workload (run 22)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
   * - ``chan_cal``
     - 1.26 mV, 0.105%
     - 1.13 mV, 0.094%
     - 2%
   * - ``batur_cal``, own grid
     - 2.82 mV, 0.235%
     - 2.34 mV, 0.195%
     - 1%
   * - Sum
     - 4.08 mV, 0.340%
     - 3.46 mV, 0.289%
     - 3%

On the testbench's workload the block takes 218.33 mW at the typical corner, which is 181.9 mA from 1.20 V (run 22).
Each partition takes 49.96 mW, or 41.6 mA (run 22), and the top counts each partition at that figure.

Scan
----

In ``shift`` hold ``scan_mode`` and ``scan_en`` at 1, keep ``rst_s_n`` and ``rst_ring_n`` high, and clock SCAN_CLK at up to 25 MHz (40 ns).
The CLK_S root mux then selects SCAN_CLK, and the DCLK and CLK_RING trees take their clocks from the CLK_S side, so every flop shifts on the rising edge of one clock.
The outputs toggle while the chains shift, so the chip must ignore them in ``shift``.

There are four chains.
Chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of ``u_chan0``, ``u_chan1``, ``u_chan2`` and ``u_chan3`` in that order, then through the top's own segment, to ``scan_out[i]``.
Every chain begins and ends on CLK_S-tree flops, and no chain ends on a synchronizer's first stage.
Flops of other trees are stitched into chain 0 as segments, each closed by an ``sg13g2_dllrq_1`` lockup latch on its own clock, because that tree runs ahead of the CLK_S tree in ``shift``.
Each partition has one such segment (its 50 DCLK-tree capture registers) and the top one (its 100 CLK_RING-tree flops), so each chain 0 passes five lockup latches.

.. list-table:: Scan cells per chain (run 22)
   :header-rows: 1

   * - Chain
     - Each partition
     - Top's own segment
     - Whole chain
   * - 0
     - 756
     - 597
     - 3,621
   * - 1
     - 706
     - 496
     - 3,320
   * - 2
     - 706
     - 496
     - 3,320
   * - 3
     - 703
     - 494
     - 3,306

A full load of the longest chain takes 3,621 SCAN_CLK cycles, 144.8 us at 40 ns (run 22).
The scan ports have 16 ns of input and output delay against SCAN_CLK.
In ``shift`` the partition's register checks have +16.621 ns of setup at the slow corner and +0.147 ns of hold at the fast corner (run 22).
The top's have +13.794 ns and +0.113 ns, and its least output hold is +0.270 ns at the fast corner, on ``ch3_word[12]`` (run 22).
The scan shift simulation of the final netlists finds every chain at its netlist length.
It runs without delays, so it shows chain order and clocking but not lockup-latch timing, which the ``shift`` timing above covers.

The bins and the tap stores have no scan access, and ATPG must treat the SRAMs as black boxes.

Capture
~~~~~~~

Capture is not a signed-off mode.
One SCAN_CLK pulse reaches every tree through the clock muxes, so you cannot pulse one tree alone.
In test, some scan flops capture data launched from another clock tree, whose insertion differs from their own by up to about 2.5 ns.
Mask these endpoints in every capture pattern.
``<level>_capture_masks.txt`` lists them by D pin, with their class and their launch and capture trees, and names the netlists that it was traced from with their SHA-256.

.. list-table:: Capture mask classes (``make handoff`` on the netlists of run 22)
   :header-rows: 1

   * - Class
     - Endpoints
     - Count in ``batur_cal``
   * - ``partition_transfer``
     - Transfer registers of each partition, the first CLK_S stage after the DCLK capture registers
     - 200 (50 a partition)
   * - ``bridge_request``
     - CLK_S-side bridge registers that take the request fields, and the first stages of the reset-flag and request synchronizers
     - 17
   * - ``bridge_reply``
     - Ring-side bridge registers that take the read data, and the acknowledge and busy synchronizers' first stages
     - 18

The partition's own file holds its 50 transfer registers.

Hold-repair area
----------------

Hold-repair cells may take at most 8% of the cell area in each partition and in the top's own logic (the verification plan, section Own checks).
``scripts/hold_repair_area.tcl`` measures it on the routed database.
It sorts every hold cell by the pins that it delays, through any logic, into SRAM pins, scan (scan data and enable pins, and lockup latches), the DCLK transfer (paths launched from a DCLK tree), the CLK_RING tree at either end (top only) and other logic.
At the top it counts only the top's own cells, so the partitions are counted in their own run.

.. list-table:: Hold-repair area by cause (run 22)
   :header-rows: 1

   * - Cause
     - ``chan_cal``
     - ``batur_cal``, own logic
   * - DCLK transfer
     - 0 cells, 0.00%
     - 0 cells, 0.00%
   * - SRAM pins
     - 304 cells, 4,938.8 um2, 1.40%
     - 69 cells, 1,126.7 um2, 0.43%
   * - Scan
     - 415 cells, 6,776.8 um2, 1.92%
     - 135 cells, 2,204.5 um2, 0.83%
   * - CLK_RING
     - 
     - 24 cells, 391.9 um2, 0.15%
   * - Other
     - 189 cells, 3,086.3 um2, 0.88%
     - 135 cells, 2,195.4 um2, 0.83%
   * - Total
     - 908 cells, 14,801.9 of 352,565.1 um2, 4.20%
     - 363 cells, 5,918.6 of 264,370.8 um2, 2.24%

Changes from release 1.4
------------------------

If you integrated release 1.4, redo the following with the views of release 1.5.
The RTL, the constraints, the die, the pins and the registers are those of release 1.4, and only the layouts of both levels were built again.

- Antenna diodes. Release 1.4's top breaks the kit's antenna ratio of 200 on five nets in its GDS: three scan links between partitions (up to 1256.9 on Metal4), an input of tap store 0 (228.2 on Metal5) and the port net ``ch2_code_a[10]`` (200.6 on Metal3). Each partition and the top now hold an ``sg13g2_antennanp`` beside every SRAM and partition input, the top also beside each top gate that a partition output drives and beside each of its own input ports, and the kit's antenna deck in its strict form finds no marker in either level's GDS (run 22). Take the GDS, abstracts, both netlists and SPEF of both levels again.
- Timing views and clock arrival. Take the Liberty views and resolved constraints of both modes again, and time the chip's paths into the block again. The mean CLK_S arrival at the top's own registers moves from 3.748, 2.384 and 1.640 ns to the figures given under Clocks and resets, so balance the serializer that takes ``ch{n}_word`` and ``ch{n}_ovr`` to them again.
- Chip-level antennas. With a diode beside each of the block's inputs inside the block, a chip wire into an input no longer needs its own diode there, but a chip gate that one of the block's outputs drives still does, as the section Outline, pins and layers says.

Changes from release 1.3
------------------------

If you integrated release 1.3, redo the following, and what the section Changes from release 1.4 lists, with the views of release 1.5.
Both levels were built again, because the RTL of both changed for the engine's step scaling.
The die, the partition's outline and pins, the port budgets and the registers are the same in both.

- Partition views. Each partition now counts its halves' binned samples per level and sends the seven count words ahead of the bins, so a drain is 1,034 words long, where it was 1,027. Its netlist, abstract, Liberty views, GDS and SPEF are new, and the top holds the new partition under each of ``u_chan0`` to ``u_chan3``.
- Top views. Take the top's GDS, abstract, Liberty views, both netlists, SPEF and resolved constraints of both modes again. Time the chip's paths into the block again.
- Floorplan and pins. The band is 309.83 um high, where it was 287.15 um, and the plain channels 33.745 um, where they were 37.525 um, so that the engine's new cells fit the band at the utilization target. ``u_chan1`` moved 3.78 um south, and ``u_chan2`` and ``u_chan3`` 18.9 um and 15.12 um north. The code and word pins of channels 1 to 3 moved with their partitions, and the band's pins were spread over the taller band, in the same order and on the same edges and layer. Only channel 0's pins stay where they were. Connect the pins at the positions of the table below, which are taken from the final DEF of each run.
- Step scaling. The engine bounds each block's loop gain from the level counts and shifts every step of the block right by a scale shift ``k`` (0 to 7) where the bound exceeds 1.5, as the specification describes in its section Update. Software sees no new register. At the reset values and 32,768-sample blocks, uniform and two-tone inputs are updated exactly as in release 1.3, while single sines of about 0.85 of full scale and more take ``k = 1`` on stage 1 in some blocks and settle more slowly. Settings of ``MU_GAIN`` or ``MU_OFFSET`` below 3 take ``k`` above 0 even on uniform inputs.
- Step-setting writes. The engine now takes one copy of ``MU_GAIN`` and ``MU_OFFSET`` per block, at the second CLK_S edge after it takes the block's last level-count word, and uses it for ``k`` and for every shift of that block. A later write takes effect at the next block, where in release 1.3 each coefficient took the value current when it was updated. The interface gives the outcome in its section Where requests meet.
- Constant inputs. Calibration no longer diverges on constant inputs. At the reset values the largest loop gain over constants from -1 to +1 of full scale is 1.44, where release 1.3's fixed steps gave 3.81 on a constant on level -3 (the specification, section Update).

.. list-table:: Top pins that moved, by the y of their centres in um
   :header-rows: 1

   * - Pins
     - Edge
     - Release 1.3 (run 19)
     - Release 1.4 (run 21)
   * - ``ch1_code_a``, ``DCLK1``, ``ch1_code_b``
     - west
     - 674.10 to 945.00, 956.34, 967.68 to 1239.00
     - 670.32 to 941.22, 952.56, 963.90 to 1235.22
   * - ``CLK_S``, ``rst_s_n``, ``CLK_RING``, ``rst_ring_n``, ``ring_in_valid``
     - west
     - 1278.90, 1285.62, 1292.34, 1299.06, 1305.78
     - 1275.12, 1282.68, 1289.82, 1296.96, 1304.52
   * - ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - west
     - 1312.50 to 1412.46, 1419.18, 1425.90 to 1525.86
     - 1311.66 to 1420.86, 1428.42, 1435.56 to 1544.76
   * - ``ch2_code_a``, ``DCLK2``, ``ch2_code_b``
     - west
     - 1566.18 to 1837.08, 1848.42, 1859.76 to 2131.08
     - 1585.08 to 1855.98, 1867.32, 1878.66 to 2149.98
   * - ``ch3_code_a``, ``DCLK3``, ``ch3_code_b``
     - west
     - 2208.78 to 2479.68, 2491.02, 2502.36 to 2773.68
     - 2223.90 to 2494.80, 2506.14, 2517.48 to 2788.80
   * - ``ch1_word``, ``ch1_ovr``
     - east
     - 853.86 to 1044.54, 1058.82
     - 850.08 to 1040.76, 1055.04
   * - ``SCAN_CLK``, ``scan_mode``, ``scan_en``
     - east
     - 1319.22, 1335.60, 1352.40
     - 1315.44, 1334.34, 1353.24
   * - ``scan_in``, ``scan_out``
     - east
     - 1369.20 to 1419.18, 1435.98 to 1485.96
     - 1372.14 to 1428.84, 1448.16 to 1504.86
   * - ``ch2_word``, ``ch2_ovr``
     - east
     - 1745.94 to 1936.62, 1950.90
     - 1764.84 to 1955.52, 1969.80
   * - ``ch3_word``, ``ch3_ovr``
     - east
     - 2388.54 to 2579.22, 2593.50
     - 2403.66 to 2594.34, 2608.62

Changes from release 1.2
------------------------

If you integrated release 1.2, redo the following, and what the sections Changes from release 1.4 and Changes from release 1.3 list, with the views of release 1.5.
Release 1.3 changed only two reset values of the top's register file, and its partition's netlist, abstract and Liberty views were those of release 1.2 byte for byte.
The outline and the port budgets are those of release 1.2, and the section Changes from release 1.3 gives the pins and the partitions' placement that moved.

- Top views. Take the top's GDS, abstract, Liberty views, both netlists, SPEF and resolved constraints of both modes again, because its layout was built again. Time the chip's paths into the block again, and balance the serializer's clock to the arrival given under Clocks and resets.
- Step sizes. ``MU_GAIN`` and ``MU_OFFSET`` reset to 3, where they reset to 1 and 2. Software that writes the old values, for example to restore release 1.2's reset values, no longer makes calibration diverge on slow sines, because the scale shift keeps the loop gain at 1.5 or below at every setting. At settings below 3, however, the scale shift is above 0 even on uniform inputs, and calibration can settle more slowly than at the reset values. The specification's section Update gives the loop gain of each setting, and at the reset values the largest over uniform, single-sine, two-tone and constant inputs is 1.44. At the reset values the model tests of settling time miss their bars, as the verification plan lists in its section Reference model.

Changes from release 1.1
------------------------

If you integrated release 1.1, redo the following, and what the sections Changes from release 1.4, Changes from release 1.3 and Changes from release 1.2 list, with the views of release 1.5.
Up to release 1.3 only the top's own logic changed, in the ring bridge and in two reset values.
The outline and the port budgets are those of release 1.1, and the section Changes from release 1.3 gives the pins and the partitions' placement that moved.

- Top views. Take the top's GDS, abstract, Liberty views, both netlists, SPEF and resolved constraints of both modes again, because its layout was built again. Time the chip's paths into the block again, and balance the serializer's clock to the arrival given under Clocks and resets.
- Step sizes. ``MU_GAIN`` and ``MU_OFFSET`` reset to 3, where both reset to 1. Software that writes 1 to them, for example to restore release 1.1's reset values, no longer makes the loop unstable, but the scale shift is then above 0 even on uniform inputs, and calibration can settle more slowly than at the reset values. The section Changes from release 1.2 gives what the reset values cost in settling. Note that at ``MU_OFFSET`` 3 the step that splits a constant error between the inter-half offset and the level offsets is a quarter of its step at 1.
- Reset pulses. Release 1.1 specified no minimum low pulse on ``rst_s_n`` and ``rst_ring_n``. Check every source of these resets in the chip against the minimums given under Resets.
- Ring accesses after a CLK_S reset. An access answered ``RESET`` is never carried out, so repeat it once ``RING_STATUS.clk_s_reset`` reads 0, not after a fixed count of cycles. The interface, section Registers, gives the CLK_RING edges after ``rst_s_n`` rises on which an access is answered ``RESET`` or served, in place of release 1.1's four cycles.
- Reply times. The interface, section Register ring, now bounds the time from a request's data word to its reply header, in CLK_RING edges by kind of register. Set the ring master's time-out above those bounds. It also states that ``DECODE`` takes precedence over ``RESET``, that CLK_S must run while ``rst_s_n`` is high, and that bits the register table does not list read as 0.
- Scan and capture. The ring side's reset flag and the two-flop synchronizer that carries it into CLK_S (``u_bridge_sample.u_reset_seen_sync``) are new scan flops of the top, so generate the patterns again. The synchronizer's first stage is one more ``bridge_request`` endpoint of the capture masks and one more D pin of the ``shift`` false path from the ring-side bridge registers.

Changes from release 1.0
------------------------

Release 1.0 must not go into a chip.
If you integrated it, redo the following, and what the sections Changes from release 1.4, Changes from release 1.3, Changes from release 1.2 and Changes from release 1.1 list, with the views of release 1.5.
The die and the port budgets are those of release 1.0, and the section Changes from release 1.3 gives the pins and the partitions' placement that moved.

- Tap stores. The two tap stores now stand 1.92 um apart, where in release 1.0 they abutted at x = 944.10 um and the kit's deck marks 101 M1.b and 2 NW.b1 markers between them, which sign-off's drc does not count. Take the top's GDS and abstract again. ``scripts/store_pair_drc.py`` runs the kit's deck on the two stores as placed and finds 0 markers at the 1.92 um gap, and the marker files of sign-off's drc are empty at both levels (run 22).
- CLK_S arrival. The buffer chains before the partitions' ``CLK_S`` pins move the partitions' flops from 3.126 to 3.472 ns after the block's CLK_S pin to 3.774 to 3.979 ns at the slow corner, and the latest sink from 3.771 to 4.058 ns, within the 5.1 ns limit. The mean arrival at the top's own registers, to which you balance the serializer that takes ``ch{n}_word`` and ``ch{n}_ovr``, moves from 3.623, 2.307 and 1.591 ns to 3.599, 2.291 and 1.576 ns at the slow, typical and fast corners (run 22). Balance the serializer's clock to the new figures. The DCLK phase range at the pins is unchanged.
- Timing views. The Liberty views of both levels now time every data input at 1.2 ns of input transition for setup. Take the new views and time the chip's paths into the block, and with them the code paths into the partitions, again. Through release 1.0's views the top read up to 0.237 ns more ``func`` setup on the code inputs than flat timing of both netlists, and through release 1.5's views it reads 0.045 to 0.064 ns less (run 22).
- Outline and keep-outs. Release 1.0's top reached 0.63 um past the die's south and north edges on TopMetal1 and up to 0.39 um on the cell layers, in its GDS and in its abstract's obstructions, as the outline check finds on run 12's top, whose outline is laid out the same way. The top's core now stands inside the die, and the outline check finds no shape of either level's GDS or abstract past its die (run 22), so the 0.63 um clearance is no longer needed. The top's supply pins no longer hold Metal1 rail ends at the west edge, so take the supply pins from the new abstract.

Estimates and open items
------------------------

These figures are estimates:

- Every timing figure of the top's sign-off rests on the partition's abstract. On the code input with the top's least setup, the top's sign-off reads up to 0.064 ns less ``func`` setup than flat timing of both netlists, and in ``shift`` up to 1.119 ns more setup, on the recovery of ``rst_s_n`` inside the partitions (run 22). The views keep none of the SDC's 5% derates, so time the chip's paths into the partitions flat from the netlists where their margin is thin.
- The power and current rest on the typical corner only, on the workload's activity and on the kit's typical SRAM models, and the top counts each partition at its own run's power.
- The IR drops rest on that power. The partition's analysis takes its TopMetal1 pins as ideal supply, and the top sees each partition as its abstract, so the drop along a partition's TopMetal1 straps, which the top feeds only at the partition's edges, is in neither figure.
- The kit has no SRAM timing view at -40 C, so the fast corner uses its -55 C view.

These items are open:

- Sign-off's drc does not count markers between two of the kit's SRAMs, so at the tap stores ``scripts/store_pair_drc.py`` stands in for it.
- Capture is not signed off, and the masks are the only provision for it.
- The Liberty views model ``func`` only, so ``shift`` at the chip must be timed from the netlists, the SPEF and the top's resolved ``shift`` constraints.
- Neither abstract carries antenna data, so the chip's antenna check sees neither the block's gates nor its diodes.
- The reference model's one-half gain test misses its 1 LSB bar, and at the reset step sizes the model tests of settling time miss their bars, as the verification plan describes in its section Reference model.
