Integration notes
=================

These notes tell you how to connect, clock and test Batur-CAL in the receiver chip.
Ports, links and registers are in the interface description; arithmetic and timing in the specification.

Clocks
------

Drive CLK_S from the sample-clock distribution at 122.88 MHz, entering at the middle of the west edge of the top band.
Forward each DCLK{n} with its channel's codes from the same source; it must rise 1.0 to 2.4 ns after CLK_S at the pins, with a duty cycle of 45 to 55%.
Codes must be valid from 1.6 ns before to 1.6 ns after each DCLK falling edge at the pins.
The serializer that takes ``ch{n}_word`` and ``ch{n}_ovr`` must be clocked by a clock that the chip balances to this block's CLK_S; the block leaves 3.6 ns of output delay to it.
CLK_RING (25 MHz) is asynchronous to CLK_S.

Resets
------

``rst_s_n`` and ``rst_ring_n`` may be asserted at any time and in either order.
After ``rst_s_n`` is released, the partitions clear their bins (512 cycles) and the engine writes nominal coefficients; words flow with nominal coefficients from the seventh CLK_S edge after the release.
A ring reset alone leaves calibration running with its last settings.

Register ring
-------------

Send one request frame and wait for its reply frame before the next.
A reply with status ``RESET`` means that CLK_S was in reset during the access; repeat the access once ``RING_STATUS.clk_s_reset`` reads 0.

Power
-----

The partitions take VDD and VSS on TopMetal1 from the top, and the top takes them from the chip's TopMetal2 grid.
The block's static IR drop stays within 3% of the supply when the chip grid delivers the supply at the top's TopMetal1 straps.

Test
----

In shift, hold ``scan_mode`` and ``scan_en`` at 1 and clock SCAN_CLK at up to 25 MHz.
The CLK_S root mux then selects SCAN_CLK, and the DCLK and CLK_RING trees take their clocks from the CLK_S side, so every flop shifts on the rising edge of one clock.

Capture is not a signed-off mode.
One SCAN_CLK pulse reaches every tree through the clock muxes, so you cannot pulse one tree alone.
In every capture pattern, mask these endpoints, whose launch and capture clocks differ by up to about 2.5 ns in test:

- the transfer registers of each partition (first CLK_S stage after the DCLK capture registers);
- the CLK_S-side registers of the ring bridge that take the request fields, and the ring-side registers that take the read data.

The bins and tap stores have no scan access; ATPG treats the SRAMs as black boxes.
