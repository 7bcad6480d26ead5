Run 06: the partition signed off
================================

``chan_cal`` from the tree of commit df144c3 was taken to GDS with ``make final-chan_cal`` (8 threads) and ``signoff run signoff/chan_cal.toml --record`` was run on it.
Against run 05 three things changed in the flow, none in the partition's RTL:

- The bin SRAMs stand 8.16 um apart, with the rows cut 10 um around each, which clears the n-buried-layer and n-well spacing between them without leaving a short row that no strap reaches.
- The band-facing pins form two groups at the edge's ends (CLK_S, reset, test mode and the coefficient link at the west corner, the bin link and scan at the east corner), so that an outer partition's links can run up the side channels of the top.
- A route stage after the router's own (flow/lib/eco.tcl) extracts the routed layout with the kit's rules and sign-off's via resistances and corner scaling, repairs slew, capacitance, setup and hold on those parasitics, and routes every signal net again from its guide.

What sign-off said
------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 112 s
   PASS  routing      6 of 6 items passed, 256 s
   PASS  lvs          10 of 10 items passed, 277 s
   PASS  clocks       13 of 13 items passed, 284 s
   PASS  gatesim      22 of 22 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 1133 s
   PASS  drc          3 of 3 items passed, 1805 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chan_cal: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The repair stage's own report, on its extraction before and after:

.. code-block:: text

   Routed, extracted     worst slack max 0.305   worst slack min 0.071   3 slew, 2 fanout violations
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   Repaired, extracted   worst slack max 0.140   worst slack min 0.148

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Setup WNS, slow, ``func``
     - -0.078 ns
     - +0.140 ns
   * - Hold WNS, fast, ``func`` and ``shift``
     - +0.105 ns
     - +0.148 ns and +0.130 ns
   * - Slew and capacitance misses
     - 5 pins
     - 0
   * - DRC markers
     - 10 (NBL.c, NBL.d, NW.b1)
     - 0
   * - Router violations, LVS
     - 0, clean
     - 0, clean
   * - Utilization, placement and final
     - 53.2%, 58.2%
     - 53.2%, 58.4%
   * - CLK_S mean arrival, skew (sign-off, slow)
     - 1.417 ns, 0.239 ns
     - 1.614 ns, 0.308 ns
   * - CLK_S and DCLK insertion at most, own script (slow)
     - not measured
     - 1.756 ns (skew 0.308 ns) and 0.804 ns (skew 0.083 ns)
   * - DCLK mean arrival (sign-off, slow)
     - 0.744 ns
     - 0.726 ns
   * - Transfer L_S - L_D (slow)
     - not measured
     - 0.899 ns, window -1.715 to 3.336 ns
   * - Hold repair, share of cell area
     - 3.8%
     - 4.52% (SRAM pins 1.46%, scan 2.23%, other 0.84%, DCLK transfer 0)
   * - Static IR drop
     - 0.10%
     - VDD 0.100%, VSS 0.088% (at 1.20 V)
   * - Power on the workload
     - 46.85 mW
     - 46.95 mW

The clock, utilization, hold-area, IR and flat-timing figures come from the project's own scripts on this layout (scripts/signoff_all.sh steps, run one by one).
Flat timing in OpenSTA on sign-off's netlist and parasitics equals sign-off's slack in all twelve mode and corner pairs.
The scan shift run found four chains of 704, 654, 654 and 653 scan cells, each equal to the netlist's count, with one lockup latch.

What was not checked
--------------------

The repair stage routes every signal net again, since the router could not read back its own jogs to off-grid macro and port pins (DRT-1010) in a partial reroute.
It costs about ten minutes at 8 threads.
The extraction at the start of that stage drops the router's minimum-area patches; a first try wrote the database after a second extraction and sign-off found 9,941 Min_Area markers, so the stage now writes the database before it extracts again.
