Batur-CAL interface
===================

This document gives what you can see at the ports of ``batur_cal`` and ``chan_cal`` and in the ring registers, fully enough to verify the block from.
The arithmetic behind the words and coefficients is in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``CLK_S``
     - in
     - 
     - sample clock, 122.88 MHz
   * - ``rst_s_n``
     - in
     - async
     - CLK_S reset, active low
   * - ``DCLK0`` to ``DCLK3``
     - in
     - 
     - data clock of channel 0 to 3, forwarded with its codes
   * - ``ch{n}_code_a[24:0]``, ``ch{n}_code_b[24:0]``
     - in
     - DCLK{n} fall
     - raw codes of half A and half B of channel ``n``
   * - ``ch{n}_word[13:0]``
     - out
     - CLK_S
     - corrected word of channel ``n``, two's complement
   * - ``ch{n}_ovr``
     - out
     - CLK_S
     - overrange of channel ``n``
   * - ``CLK_RING``
     - in
     - 
     - register ring clock, 25 MHz, asynchronous to CLK_S
   * - ``rst_ring_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - CLK_RING
     - request words from the ring
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - CLK_RING
     - reply words to the ring
   * - ``SCAN_CLK``
     - in
     - 
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 in test modes; selects the test clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - SCAN_CLK
     - 1 in shift
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - SCAN_CLK
     - scan chains

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``DCLK``
     - in
     - data clock of this channel
   * - ``code_a[24:0]``, ``code_b[24:0]``
     - in
     - raw codes, captured on the falling edge of ``DCLK``
   * - ``word[13:0]``, ``ovr``
     - out
     - corrected word and overrange, from the output registers
   * - ``CLK_S``, ``rst_s_n``
     - in
     - sample clock from the top's tree, and the raw CLK_S reset
   * - ``bin_valid``, ``bin_ready``, ``bin_data[31:0]``, ``bin_last``
     - out, in, out, out
     - bin link to the engine
   * - ``coef_valid``, ``coef_ready``, ``coef_addr[7:0]``, ``coef_data[15:0]``
     - in, out, in, in
     - coefficient link from the engine
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan controls and chains

Codes
-----

Bits 24:22 of a code word hold stage 1, bits 21:19 stage 2, and so on to bits 6:4 for stage 7.
Bits 3:0 hold the flash code.
Code 7 in a stage is illegal; it is clamped to 6 and counted (registers ``ILLEGAL_A`` and ``ILLEGAL_B``).

Words
-----

``ch{n}_word`` changes once per CLK_S cycle.
The word of the sample captured at a DCLK falling edge leaves on the seventh CLK_S edge after it.
``ch{n}_ovr`` is 1 with a word that was saturated or that came from a sample in which either half was clipped.

Links
-----

Both links run on CLK_S and are registered at both ends: every valid, ready, data and last signal is a flop output.
A word is transferred on a CLK_S edge at which valid and ready are both 1.
A sender keeps valid, data and last stable until the word is transferred.

Bin link
~~~~~~~~

After each block the partition sends the 1,034 words of the drain order in the specification, level counts first, with ``bin_last`` 1 on the last.
The engine may hold ``bin_ready`` low at any time.
``bin_valid`` is 0 while the partition is in reset.

Coefficient link
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``coef_addr``
     - Meaning
     - ``coef_data``
   * - 0x00 to 0x07
     - staging write of coefficient ``j = coef_addr`` (0 gain, 1 ``m1``, 2 ``m2``, 3 to 7 offsets of levels -3, -2, -1, +1, +2)
     - the coefficient, 16 bits signed
   * - 0x08
     - staging write of the inter-half offset
     - the offset, 16 bits signed
   * - 0x80 + 16*h + s
     - commit: the eight staged coefficients become those of half ``h`` (0 A, 1 B), stage index ``s``, on one edge; for half B the staged inter-half offset becomes current on the same edge
     - ignored
   * - 0xC0
     - start a block
     - bits 2:0 ``s_A``, bits 6:4 ``s_B``, bits 11:8 ``L`` (clamped to 8 to 15)
   * - other
     - ignored
     - 

A commit to a stage index of ``CAL_STAGES`` or more is ignored.
The staging registers keep their values after a commit.
``coef_ready`` is 0 while the partition is in reset and 1 otherwise.

Register ring
-------------

The block is one node of the chip's register ring, on CLK_RING.
The ring master sends a request frame and waits for its reply frame before it sends the next request.

A frame is two words, each taken on a CLK_RING edge at which ``ring_in_valid`` (or ``ring_out_valid``) is 1.
The first word is the header and the second the data.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - write (1) or read (0)
   * - 14:10
     - reserved, must be zero
   * - 9:0
     - register address

The data word of a read is ignored.

.. list-table:: Reply header
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - write flag of the request
   * - 14:13
     - status: 0 ``OK``, 1 ``RESET`` (CLK_S is or was in reset during the access, and the access was not carried out), 2 ``DECODE`` (unmapped address or reserved bits set); ``DECODE`` takes precedence over ``RESET``
   * - 12:10
     - zero
   * - 9:0
     - register address of the request

The reply data word is the register's value for a read with status ``OK``, and zero otherwise.
The two words of a request are sent on consecutive CLK_RING edges, and so are the two reply words.
After ``rst_ring_n`` is released the node takes words from the third CLK_RING edge; a frame whose header came earlier is dropped whole, without a reply.
After ``rst_s_n`` is released the words carry samples again from the ninth CLK_S edge.
A request whose header arrives before the reply to the previous request has been sent is discarded whole, gets no reply, and sets ``RING_STATUS.overrun``.
A header taken on the same edge as the last word of a reply is accepted.

While CLK_S runs, the reply header leaves (``ring_out_valid`` rises) at most 1 CLK_RING edge after the edge that takes the request's data word for a CLK_RING register or a reply with status ``DECODE``, 7 edges for a CLK_S register, and 23 edges for a ``COEF`` read, which can wait up to 72 CLK_S cycles while the engine updates a half.
These bounds include the 8.0 ns that the constraints allow each crossing between CLK_RING and CLK_S.
A ``COEF`` read also waits while the engine clears the tap stores, in the 256 CLK_S cycles after the engine leaves reset, so the first one after a CLK_S reset can take up to 55 edges.
The first request after a ring reset can also wait for an access that the CLK_S side took before the reset.

Registers
~~~~~~~~~

Registers in the CLK_RING domain answer whatever the state of CLK_S.
The others are in the CLK_S domain and answer with status ``RESET`` while ``RING_STATUS.clk_s_reset`` reads 1, which is while CLK_S is in reset and for up to five CLK_RING edges after ``rst_s_n`` rises.
Counting CLK_RING edges at the pins from the first one after ``rst_s_n`` rises, an access whose data word comes on the third edge or earlier is answered ``RESET``, and one on the fifth or later is served.
One on the fourth can get either (RTL simulation serves it), because the release passes a synchronizer.
If ``rst_s_n`` rises less than 1 ns after a CLK_RING edge, that edge can count as the first, so one on the third can also get either.
CLK_S must run while ``rst_s_n`` is high.
An access to a CLK_S register while CLK_S is stopped is answered when CLK_S runs again, or with ``RESET`` when ``rst_s_n`` asserts.
A write to a read-only register is ignored and answered ``OK``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - CLK_RING
     - RO
     - 0xBA7C
     - 15:0 identifier
   * - 0x001
     - ``RING_STATUS``
     - CLK_RING
     - RO, W1C
     - 0
     - 0 ``overrun`` (write 1 to clear), 1 ``clk_s_reset`` (CLK_S is in reset, live)
   * - 0x010
     - ``CTRL``
     - CLK_S
     - RW
     - 0x0001
     - 0 ``enable``: the engine starts blocks
   * - 0x011
     - ``BLOCK_LOG2``
     - CLK_S
     - RW
     - 15
     - 3:0 block length exponent ``L``; bits 15:4 are ignored, and a value of bits 3:0 below 8 is stored as 8
   * - 0x012
     - ``MU_GAIN``
     - CLK_S
     - RW
     - 3
     - 3:0 extra shift of gain and memory-tap updates
   * - 0x013
     - ``MU_OFFSET``
     - CLK_S
     - RW
     - 3
     - 3:0 extra shift of offset updates
   * - 0x014
     - ``ENGINE_STATUS``
     - CLK_S
     - RO
     - 0
     - 0 ``init_done``, 15:8 blocks processed over all channels, modulo 256
   * - 0x020 + 8c
     - ``MON0`` of channel ``c``
     - CLK_S
     - RO
     - 0
     - monitor sum of the last processed block, bits 15:0
   * - 0x021 + 8c
     - ``MON1``
     - CLK_S
     - RO
     - 0
     - bits 31:16
   * - 0x022 + 8c
     - ``MON2``
     - CLK_S
     - RO
     - 0
     - bits 47:32
   * - 0x023 + 8c
     - ``ILLEGAL_A``
     - CLK_S
     - RO
     - 0
     - samples of the last block with an illegal code in half A
   * - 0x024 + 8c
     - ``ILLEGAL_B``
     - CLK_S
     - RO
     - 0
     - likewise for half B
   * - 0x025 + 8c
     - ``BLOCKS``
     - CLK_S
     - RO
     - 0
     - blocks processed for channel ``c``, modulo 65,536
   * - 0x200 to 0x3FF
     - ``COEF``
     - CLK_S
     - RO
     - 0
     - bits 31:16 of tap-store word ``address[7:0]`` of store A (``address[8]`` 0) or B (1)

Bits that the table does not list read as 0, and writes to them are ignored.

The monitor, illegal-count and ``BLOCKS`` registers of a channel change together, in one cycle, when the engine has taken the channel's last drain word.
Read ``BLOCKS`` before and after ``MON0`` to ``MON2`` to detect a read that straddles an update.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring read of ``COEF`` while the engine uses the tap store
     - the engine goes first; the read waits for a free cycle and then returns the stored value
   * - ring write of ``BLOCK_LOG2``, ``MU_GAIN`` or ``MU_OFFSET`` during a block
     - takes effect at the next start command (``L``) or at the next block's update (shifts); the current block keeps its length
   * - ring write of ``MU_GAIN`` or ``MU_OFFSET`` while the engine takes a channel's drain or updates it
     - the block's scale shift ``k`` and every shift of its update use the values current at the second CLK_S edge after the engine takes the last level-count word; a later write takes effect at the next block
   * - ring write of ``CTRL.enable`` to 0 during a block
     - the current block is drained and its coefficients are updated; no new start is sent
   * - two updates of one bin at distance 1, 2 or 3
     - the bin receives both differences
   * - a drain read of a word and a write to it
     - cannot meet: the drain starts after the last update has been written
   * - a start command before the partition reaches WAIT
     - held and acted on in WAIT; a later start replaces it
   * - a request pending when CLK_S reset asserts, before the CLK_S side has completed it
     - exactly one reply, with status ``RESET``
   * - a request that the CLK_S side has completed when CLK_S reset asserts, before its reply is sent
     - exactly one reply, with status ``OK`` and the value read before the reset
   * - a request pending when ``rst_ring_n`` asserts
     - completed intact at the CLK_S side if it had reached it, else dropped whole; no reply
   * - a request before the previous reply
     - discarded, no reply, ``RING_STATUS.overrun`` set
   * - a write that clears ``RING_STATUS.overrun``, and a header that arrives after its data word and before its reply
     - the header is discarded and sets ``RING_STATUS.overrun`` again; a new overrun wins over a clear on the same edge
