Run 04: the partition to GDS and a full sign-off run
====================================================

``chan_cal`` was taken through the clock tree, routing, fill and GDS, and ``signoff run signoff/chan_cal.toml`` was run on the result.
The partition RTL of this run is that of commit 6c5a19e, before the transfer register was reset to midscale (commit 5d39f40); the layout has not yet been rebuilt and signed off on the later RTL.

Result
------

Every check passed except ``record``, which needs a first recorded run in runs/signoff.csv:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for chan_cal: run once with --record, and commit it
   SIGNOFF FAIL chan_cal (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.432 / +1.382 / +1.387 ns
   * - hold slack, func and shift, fast
     - +0.097 ns
   * - CLK_S mean arrival, slow / fast
     - 1.52 / 0.67 ns
   * - DCLK mean arrival, slow / fast
     - 0.62 / 0.27 ns
   * - clock skew (sign-off's figure)
     - 0.457 ns
   * - static IR drop
     - 0.10% (1.19 mV)
   * - power on the workload
     - 49.2 mW
   * - router violations, DRC markers
     - 0, 0
   * - mutants, all / control
     - 96.7% / 95.0%
   * - coverage, lines / branches
     - 99.3% / 97.2%

Faults fixed on the way
-----------------------

Three earlier sign-off runs of the same layout failed and were fixed:

- ``crossings``: the reset and the DCLK transfer had no listed scheme; ``related_clocks`` now names CLK_S and DCLK (one source, a fixed phase range) and the reset has a ``reset`` crossing in ``func``.
- hold in ``shift`` at the slow corner, -1.15 ns on 51 endpoints, from the code ports to the capture registers' D pins; these get a ``shift`` false path, because ``scan_en`` selects the scan input of those flops.
- port skew in ``shift``, 1.22 ns: the DCLK mux's test input hung behind 13 delay buffers of a clock-gate branch; it now joins the CLK_S register tree near the root.
- hold in ``shift`` at the fast corner, -0.013 ns at the link inputs: the flow repairs hold on the functional SDC, whose link inputs have -min 0.1 ns against CLK_S; ``HOLD_SLACK_MARGIN`` was raised from 0.05 to 0.15 ns.

The flow's own slack read +0.165 ns where sign-off read -0.258 ns until the flow scaled the wire capacitance by 1.12 at the slow corner and 0.88 at the fast one, as sign-off extracts it.

Not checked
-----------

The partition's own skew and insertion targets (0.5 ns, 5.1 ns) are read here from sign-off's figures only; the project's own clock script is not built yet.
