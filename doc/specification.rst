Batur-CAL specification
=======================

Batur-CAL calibrates the four channels of a quad-channel 14-bit, 122.88 MS/s split receiver ADC in the background.
Each channel has two half-converters, A and B, that sample the same input with different residue thresholds.
The block corrects both halves with its current coefficients, sends their average out as the 14-bit word, and uses their difference to learn the coefficients of one stage per half in each block of samples.
It is built in IHP SG13G2 at 122.88 MHz as one top level, ``batur_cal``, that holds four copies of one hardened partition, ``chan_cal``.

The ports, registers and link protocols are specified in the Batur-CAL interface description, which you should read beside this document.
The Python reference model implements the arithmetic of this document bit for bit.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Memories
   * - ``chan_cal``
     - ``u_chan0`` to ``u_chan3``
     - code capture and transfer, two correction paths, average and difference, clip and illegal-code detection, bin update per half, difference-power monitor, block controller, coefficient registers with staging and commit, bin and coefficient link ends, DCLK clock mux, reset synchronizer
     - two RM_IHPSG13_2P_512x32_c2_bm_bist (bins A and B)
   * - ``batur_cal``
     - top
     - ring node, CDC bridge and register file, LMS engine with round-robin link arbiter, tap stores, CLK_S and CLK_RING clock muxes, reset synchronizers
     - two RM_IHPSG13_1P_256x32_c2_bm_bist (tap stores A and B)

The parameter ``CAL_STAGES`` in ``batur_pkg`` sets the number of calibrated stages per half (3 to 5).
Its value is chosen from the first synthesis of both levels, as recorded in the README.

Raw codes
---------

Each half delivers 25 bits per sample on DCLK.
Bits 24:22 hold the 3-bit code of stage 1, bits 21:19 stage 2, and so on to bits 6:4 for stage 7.
Bits 3:0 hold the 4-bit back-end flash code ``f`` (0 to 15).

A stage code ``c`` is 0 to 6.
Code 7 is illegal: it is clamped to 6 before any use, and the sample is counted as illegal for that half.
The centred code is ``d = c - 3`` (-3 to +3).

A half is clipped in a sample when all seven clamped stage codes are 6 and ``f`` is 15, or when all seven are 0 and ``f`` is 0.

Correction
----------

All correction arithmetic is in fine units of 1/16 flash LSB.
A word LSB is 16 flash LSBs, so it is 256 fine units.
Stage ``k`` weighs ``W_k = 2^(17-2k)`` flash LSBs per code step (32,768 for stage 1, 8 for stage 7).

With ``S = CAL_STAGES``, the corrected value of half ``h`` for sample ``n`` is

.. code-block:: text

   y_h[n] = sum over k = 1..S of
                (16*W_k + g_hk) * d_k[n] + m1_hk * d_k[n-1] + m2_hk * d_k[n-2] + o_hk(d_k[n])
          + sum over k = S+1..7 of 16*W_k * d_k[n]
          + 16 * (f[n] - 8)
          + o_ih                                  (half B only)

where ``d_k[n-1]`` and ``d_k[n-2]`` are the centred codes of the same stage and half in the two previous samples.
The code history advances with every sample, whatever the state of the block controller.
``g`` is the gain deviation from the nominal weight, ``m1`` and ``m2`` the memory taps, ``o(d)`` the offset of level ``d``, and ``o_ih`` the inter-half offset.
The offsets of levels 0 and +3 are held at zero in every stage, which leaves five free offsets (levels -3, -2, -1, +1, +2).
Every coefficient is a 16-bit signed number of fine units (range -2,048 to +2,048 flash LSBs).
``y_h`` is held in 24 bits signed, which cannot overflow.
After a CLK_S reset every coefficient is zero and the code history holds code 3 (``d = 0``).

Holding levels 0 and +3 at zero removes the two directions in which the coefficients do not change the output: a gain step against a ramp of offsets, and a constant in the offsets of one stage against another.
The inter-half offset carries the constant between the halves.

Average and difference
~~~~~~~~~~~~~~~~~~~~~~

The word is the rounded average, ``w = (y_A + y_B + 256) >>> 9``, saturated to -8,192 .. +8,191.
``ovr`` is 1 when the saturation acts or when either half is clipped.

The difference ``e = y_A - y_B`` is saturated to 17 bits signed (-65,536 .. +65,535).
When either half is clipped, ``e`` is replaced by zero, so a clipped sample adds nothing to the bins or the monitor.
A full block of 32,768 samples therefore keeps every bin inside 32 bits.

Channel pipeline and latency
----------------------------

The latency is counted from the DCLK falling edge that captures a sample to the CLK_S edge that launches its word, and is 7 CLK_S edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at this edge
   * - DCLK fall
     - 50 code bits (capture registers, DCLK domain, clocked by the inverted DCLK)
   * - CLK_S 1
     - transfer register, the first CLK_S edge after the capture
   * - CLK_S 2
     - clamped codes, clip and illegal flags, code history
   * - CLK_S 3 and 4
     - partial products, offset select and carry-save reduction
   * - CLK_S 5
     - ``y_A`` and ``y_B``
   * - CLK_S 6
     - rounded and saturated average, ``ovr`` term, saturated difference ``e``
   * - CLK_S 7
     - output registers ``word`` and ``ovr``

Every coefficient is read in one pipeline cycle (before edge 3), so each sample sees either the whole old set or the whole new set of a half-stage.
The difference leaves at edge 6 for the bin update and the monitor, which are outside the latency path.

Bins
----

Each half owns one 512x32 two-port SRAM of difference accumulators.
In each block, half A calibrates stage ``s_A`` and half B stage ``s_B`` (indices 0 to ``S - 1`` of the calibrated stages).
The bin address of half ``h`` for sample ``n`` is built from the clamped codes ``c`` of its stage under calibration:

.. code-block:: text

   address_h[n] = 64 * c[n] + 8 * c[n-1] + c[n-2]

Each binned sample adds ``e[n]``, sign-extended to 32 bits, to ``bin_A[address_A[n]]`` and to ``bin_B[address_B[n]]``.

Port A of each macro reads and port B writes.
An update reads at edge ``t``, registers the read data at ``t+1`` in flops at the macro's pins, adds the difference during cycle ``t+1`` and writes at ``t+2``.
Two updates are in flight, so the address of a new update is compared with both.
A match with the update one sample earlier (distance 1) takes that update's sum, which has not been written yet.
A match with the update two samples earlier (distance 2) also takes its sum, because its write and the new read fall on one edge and the macro has no conflict handling.
Distance 1 has priority over distance 2.
From distance 3 on, the macro's read data is correct.

The bins have no reset.
After every release of the partition's CLK_S reset, a clear pass writes zero to all 512 words of both macros, one word a cycle, before the first block starts.

Block controller
~~~~~~~~~~~~~~~~

A partition runs CLEAR after reset, then WAIT, then for every block ACCUMULATE, FLUSH, DRAIN and WAIT again.

.. list-table::
   :header-rows: 1

   * - State
     - What happens
     - Ends when
   * - CLEAR
     - zero written to every word of both macros
     - all 512 words are written
   * - WAIT
     - samples are corrected and sent, not binned
     - a start command is taken
   * - ACCUMULATE
     - the first ``N = 2^L`` samples that reach the bin stage after the start are binned, counted by level, squared into the monitor and checked for illegal codes
     - ``N`` samples are binned
   * - FLUSH
     - nothing is binned
     - the last update has been written
   * - DRAIN
     - the level counts, the bins, the monitor sum and the illegal counts are sent on the bin link, one word every cycle while ``bin_ready`` is 1; each bin read is followed two edges later by a zero write to the same word, in the slot of an update's write
     - the last word has been taken by the top

A start command carries ``s_A``, ``s_B`` and the block length exponent ``L`` (8 to 15, so 256 to 32,768 samples).
The engine never sends a stage index of ``CAL_STAGES`` or more; if one arrives, every bin address of that half is zero for the block.
A start that arrives in another state than WAIT is held and acted on when WAIT is entered.
A later start replaces a held one.
Samples that arrive outside ACCUMULATE are corrected and output as usual.

The monitor sums ``e^2`` of the binned samples in 48 bits unsigned.
The illegal counters count, per half, the binned samples that had an illegal code, and saturate at 65,535.
The level counters count, per half, the binned samples whose clamped current code of the stage under calibration is ``v``, for every ``v`` but 3 (level 0), unsigned in 16 bits (0 to 32,768).
For a stage index of ``CAL_STAGES`` or more every sample of that half counts at ``v = 0``, as its bin address is zero.
Clipped and illegal samples are counted like the others.
All of them are cleared when ACCUMULATE starts.
The level counts are sent first in the drain, because the engine sizes the block's steps from them, and the monitor sum and illegal counts last.

Drain order
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 6
     - level counts of code ``v`` = 0 to 6, half A's in bits 15:0 and half B's in bits 31:16; word 3 (level 0) is zero
   * - 7 to 518
     - ``bin_A[0]`` to ``bin_A[511]``
   * - 519 to 1,030
     - ``bin_B[0]`` to ``bin_B[511]``
   * - 1,031
     - monitor bits 31:0
   * - 1,032
     - monitor bits 47:32 in bits 15:0, zeros above
   * - 1,033
     - illegal count of half A in bits 15:0, of half B in bits 31:16; ``bin_last`` is 1

LMS engine
----------

The engine in the top serves the four bin links in round-robin order, one block at a time.
It keeps a 32-bit coefficient ``w`` for every coefficient of every partition in two 256x32 single-port tap stores.
The upper 16 bits of ``w`` correspond to the partition's 16-bit coefficient.

.. list-table::
   :header-rows: 1

   * - Store
     - Word
     - Content
   * - A
     - ``40*c + 8*s + j``
     - half A of channel ``c``, stage index ``s``, coefficient ``j``
   * - B
     - ``40*c + 8*s + j``
     - half B, likewise
   * - B
     - ``160 + c``
     - inter-half offset of channel ``c``

Coefficient ``j`` is 0 for the gain, 1 and 2 for the memory taps ``m1`` and ``m2``, and 3 to 7 for the offsets of levels -3, -2, -1, +1 and +2.

Initialisation
~~~~~~~~~~~~~~

After every release of its CLK_S reset the engine writes zero to all 256 words of both stores.
It then writes a zero set to every half-stage of every partition over the coefficient links, commits each, and only then accepts a bin.
While ``CTRL.enable`` is 1 it then sends each partition a start for stage index 0.

Gradients
~~~~~~~~~

For each half the engine accumulates, over the 512 bin words ``b[i]`` with ``i = 64*a + 8*p + q``, ``d0 = a - 3``, ``d1 = p - 3`` and ``d2 = q - 3``:

.. code-block:: text

   G_g     = sum of d0 * b[i]
   G_m1    = sum of d1 * b[i]
   G_m2    = sum of d2 * b[i]
   G_o(L)  = sum of b[i] over the words with d0 = L, for L in -3, -2, -1, +1, +2
   G_ih    = sum of b[i] over all words                 (half B only)

in 44-bit signed accumulators.
The bins hold ``e = y_A - y_B``, so every gradient of half B, ``G_ih`` included, is negated before use.
Without that negation, an error in half B would be driven further at every block.

Update
~~~~~~

Each coefficient of the half-stage under calibration is updated as

.. code-block:: text

   r = saturate32((G * 2^16 + 2^(shift-1)) >>> shift)
   w = saturate32(w - r)
   copy = clamp((w + 2^15) >>> 16, -32767, +32767)

where ``L`` is the exponent that the processed block ran with, and the shift is ``L + 2 + MU_GAIN + k`` for the gain and the memory taps, ``L - 3 + MU_OFFSET + k`` for the level offsets and ``L + MU_OFFSET + k`` for the inter-half offset.
The scale shift ``k`` (0 to 7) is chosen for each block from its level counts, as described below.
On codes spread evenly over the levels it is 0 at the reset values, and the table gives it for each setting.
The shifts scale with ``L``, so the step does not depend on the block length.
With codes spread evenly over the seven levels, a step removes ``2^-k`` of the share of one coefficient's own error that the table gives.
The eight coefficients of a half-stage and the inter-half offset are updated together from one block's bins, and their regressors overlap.
A level-dependent error is taken at once by the gain and by the level offsets, and a constant by the level offsets of both halves and by the inter-half offset.

The loop is judged by the loop gain of each direction of one stage's update, which must stay below 2 with margin.
It is the largest eigenvalue of that stage's step-weighted regressor products over the block.
Above 2 the update overshoots that direction.
With fixed steps the loop gain depends on how the codes fall.
Where the codes dwell on one or two levels, as on a constant or near the peaks of a slow sine, the three codes of a bin are mostly equal, so the gain and both memory taps see one regressor and move with that level's offset as one coefficient with four steps.
When the halves' codes agree on most samples, as they do with thresholds at fixed offsets, the steps of both halves also add.
At the reset values a constant on level -3 then has a loop gain of 3.81, against 0.68 on uniform inputs, and no fixed step serves both.

The engine therefore bounds the loop gain of each block from the block's level counts ``n_A(v)`` and ``n_B(v)``, and lowers every step of the block by the same power of two where the bound exceeds 1.5:

.. code-block:: text

   S   = sum over both halves and v = 0 to 6 of (v - 3)^2 * n_h(v)
   M_h = largest n_h(v) over v = 0, 1, 2, 4, 5   (the levels with a free offset)
   Q   = ceil((3*S + 54) / 2^(L + MU_GAIN - 3))
       + ceil((M_A + M_B) / 2^(L + MU_OFFSET - 8))
       + 2^(5 - MU_OFFSET), or 1 for MU_OFFSET above 5
   k   = smallest value of 0 to 7 with Q <= 48 * 2^k, else 7

``Q / 32`` is the bound with five fraction bits, each of its terms rounded up, and it is at least the loop gain of every direction of the block's update.
The largest eigenvalue of the block's products is at most the sum of those of five parts.
Each half's gain and taps are bounded by their trace, in which the power of each previous code is within 9 and 18 of that of the current code.
Each half's level offsets are bounded by their largest count, and the inter-half offset adds ``2^-MU_OFFSET``.
Clipped samples, whose difference is zero, only lower the products.
The engine uses the same ``MU_GAIN`` and ``MU_OFFSET`` for the bound and for every shift of the block.
Then ``Q <= 48 * 2^k`` keeps the loop gain at 1.5 or below on every input and at every setting of ``MU_GAIN`` and ``MU_OFFSET``, and a block whose rounded bound is 1.5 or less is updated with ``k = 0``, as with fixed steps.
With counts that add up to the block length, ``k`` is at most 5 (``MU_GAIN = MU_OFFSET = 0`` and a constant on level -3).

The table gives the largest loop gain over four classes of input, each with thresholds 0.21 and -0.23 of the stage weight from nominal (fixed), the same shifts redrawn by up to 0.3 on every sample, or centred and redrawn by up to 0.3.
Uniform inputs reach 0.3 to 1.0 of full scale, single sines and two-tone inputs (0.7 and 0.3 of the peak, the second at half the frequency) peak at 0.3 to 0.95 of full scale at 0.005 to 0.05 cycles per sample, and constants lie between -1.0 and +1.0 of full scale in steps of 0.05.
All but the uniform inputs carry +/-3,000 flash LSB of uniform noise.
The column ``k`` on evenly spread codes gives the scale shift that the formula above takes for a block whose codes fall evenly on the seven levels in both halves, at every block length from 256 to 32,768 samples.
The last column gives the constants' figure with ``k`` held at 0.
No input of these classes grows over one rotation of the stages at any setting of the table.
The figures come from ``python3 model/loop_gain.py``, which takes ``k`` from each input's averaged level counts, and are the same at three and at five calibrated stages.

.. list-table::
   :header-rows: 1

   * - ``MU_GAIN``, ``MU_OFFSET``
     - Gain and taps
     - Level offset
     - Inter-half offset
     - ``k`` on evenly spread codes
     - Uniform inputs
     - Single sines
     - Two-tone inputs
     - Constants
     - Constants, ``k = 0``
   * - 1, 2
     - 1/2
     - 2/7
     - 1/4
     - 2
     - 0.81
     - 1.23
     - 1.05
     - 1.38
     - 11.00
   * - 1, 3
     - 1/2
     - 1/7
     - 1/8
     - 2
     - 0.68
     - 1.29
     - 1.14
     - 1.44
     - 8.88
   * - 2, 3
     - 1/4
     - 1/7
     - 1/8
     - 1
     - 0.81
     - 1.23
     - 1.05
     - 1.38
     - 5.50
   * - 3, 2
     - 1/8
     - 2/7
     - 1/4
     - 1
     - 1.03
     - 1.10
     - 0.90
     - 1.48
     - 5.94
   * - 3, 3 (reset)
     - 1/8
     - 1/7
     - 1/8
     - 0
     - 0.68
     - 1.11
     - 0.97
     - 1.44
     - 3.81
   * - 3, 4
     - 1/8
     - 1/14
     - 1/16
     - 0
     - 0.41
     - 1.23
     - 0.84
     - 1.38
     - 2.75

At the reset values and 32,768-sample blocks, the scale shift is 0 on every uniform and two-tone input of the table, so those update exactly as with fixed steps.
On single sines of about 0.85 of full scale and more it is 1 on stage 1 in some blocks, which lowers their largest loop gain from 1.40 to 1.11 and slows their settling.
Short blocks see the spread of the counts from block to block, so at ``L = 8`` a block of a full-scale uniform input takes ``k = 1`` about once in twenty, and sines from about 0.7 of full scale and two-tone inputs near full scale take it more often.
The gain and taps are bounded by three times the current code's power, which is the loop gain where the codes dwell but three times it where the codes are spread, so the bound is conservative on spread codes.
With ``MU_GAIN`` or ``MU_OFFSET`` below 3 the scale shift is therefore above 0 even on uniform inputs, and such settings can settle more slowly than the reset values.
On a full-scale uniform input with thresholds fixed apart, ``k`` is 2 at ``MU_GAIN`` 1 and 1 at ``MU_GAIN`` 2 or ``MU_OFFSET`` 2, and at ``MU_GAIN`` 2 the largest loop gain falls from 0.81 to 0.41, against 0.56 at the reset values.
Note that a larger ``MU_OFFSET`` also slows the split of a constant between the inter-half offset and the level offsets, which is seen only on samples at levels 0 and +3.
At ``MU_OFFSET = 3`` the step of that split is a quarter of its step at 1.

A gain shared by every calibrated stage of both halves, against the uncalibrated stages and the flash, is seen only through the differences of the halves' back-end values, and settles far more slowly than the other directions.
The word then carries a small straight gain error and a step of that relative size at each transition of the last calibrated stage.
The rounding keeps the offsets from walking by half an LSB of ``w`` per block.
The clamp keeps a saturated coefficient from wrapping when it is rounded.

The engine takes the seven level-count words, holds ``bin_ready`` low while it works out ``k`` (``2L + MU_GAIN + MU_OFFSET - 6`` cycles and one more for each step of ``k``, 10 to 61), takes half A's 512 words, holds ``bin_ready`` low while it updates half A's eight coefficients (at most 100 cycles), takes half B's words, updates half B's eight coefficients and the inter-half offset, and takes the last three words.
Each copy is written to the partition's staging registers, and a commit then makes the half-stage's set current on one edge.
The inter-half offset is committed with half B's set.
The engine then sends the next start to the partition, with the stage index advanced by one (modulo ``S``) for both halves, and serves the next channel.
When ``CTRL.enable`` is 0 no start is sent.
A partition that waits for its start enters ACCUMULATE on the fourth CLK_S edge after the edge at which a write sets ``CTRL.enable`` back to 1.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and relation
     - Reaches
   * - CLK_S
     - 8.138 ns
     - port, mid-west of the top band
     - every CLK_S register and SRAM, through the top's tree into each partition
   * - DCLK0 to DCLK3
     - 8.138 ns
     - one port per channel; rise 1.0 to 2.4 ns after CLK_S at the pins, duty 45 to 55%
     - capture registers of that channel (partition port ``DCLK``)
   * - CLK_RING
     - 40 ns
     - port, west band; asynchronous
     - ring node
   * - SCAN_CLK
     - 40 ns
     - port, east band
     - every flop in shift, through the CLK_S root mux

The modes are ``func`` and ``shift``.
In ``shift``, ``scan_mode`` and ``scan_en`` are 1; in ``func`` both are 0.
The CLK_S root mux in the top selects SCAN_CLK when ``scan_mode`` is 1.
The CLK_RING mux in the top and the DCLK mux in each partition then take their clock from the CLK_S side (in a partition, from its ``CLK_S`` port), and the partition has no SCAN_CLK port.
The DCLK mux sits after the inverter, so every flop shifts on the rising edge.
Clock gates are sg13g2_slgcp_1 cells with their test enable on ``scan_en``.

``rst_s_n`` resets the CLK_S logic of every level and ``rst_ring_n`` the ring node.
Both assert asynchronously and release through a two-flop synchronizer in their own domain, which ``scan_mode`` bypasses.
Each partition synchronizes ``rst_s_n`` itself.
A low pulse on ``rst_s_n`` must last at least 12.2 ns at the block's pin, and one on ``rst_ring_n`` at least 8.2 ns.
``rst_s_n`` reaches six synchronizers by separate paths (the top's CLK_S and CLK_RING ones and one in each partition), and a narrower pulse can reset some of them and not others.
The figures are the minimum pulse width of a reset pin in the kit's slow Liberty, 4.14 ns at the 2.51 ns slew limit that sign-off applies to the reset nets, plus the most by which the constraints let a pulse narrow on its way to a synchronizer.
That is 8.0 ns for ``rst_s_n`` (4.0 ns to a partition's pin and 4.0 ns inside it) and 4.0 ns for ``rst_ring_n``, because the rising and the falling edge can each take any delay up to that bound.
The capture registers and the bins have no reset.

What each reset does alone:

- A CLK_S reset returns the partitions, the engine, the register file and the CLK_S side of the bridge to their reset state, and the bins are cleared again.
  The words keep flowing, with nominal coefficients, from the ninth CLK_S edge after ``rst_s_n`` is released: two edges of the partition's reset synchronizer and seven of the pipeline.
  Until then ``word`` and ``ovr`` are 0.
  A ring access that is pending in the bridge when the CLK_S reset asserts, and that the CLK_S side has not completed, is answered with exactly one reply of status ``RESET``.
  One that the CLK_S side had completed is answered ``OK`` with the value read before the reset, because its result is already held on the ring side.
  A ring access to a CLK_S register while CLK_S is in reset is answered with status ``RESET`` at once.
  The ring node learns of a CLK_S reset through a reset synchronizer of ``rst_s_n`` in the CLK_RING domain, which catches any pulse of that minimum width.
  The ring side learns of the reset up to two CLK_RING cycles after the CLK_S side, and until then it can still raise a request, which it answers with ``RESET`` once it sees the reset.
  The ring side therefore holds a flag (``reset_seen``) while it sees the CLK_S reset and for one CLK_RING cycle after, and starts no request while the flag is set.
  After its reset the CLK_S side serves no request until it has seen that flag rise and fall, so an access answered ``RESET`` is never carried out, and a request is never served twice.
- A ring reset clears the ring node and the ring side of the bridge and leaves calibration running with its last settings.
  The node takes words from the third CLK_RING edge after ``rst_ring_n`` is released, once its reset synchronizer has let go.
  A frame whose header came before that is dropped whole, without a reply: after its reset the node takes a word as a header only if no word came on the edge before, until it first sees ``ring_in_valid`` low.
  The request fields (write flag, address, data) are held in flops without reset and change only while no request is raised, so an access that had reached the CLK_S side before the ring reset completes intact, and one that had not is dropped whole.
  A reply lost to the ring reset is not sent.
  The CLK_S side reports that it holds a request on a synchronized busy line, and the ring side starts a new request only when its request, the acknowledge and busy are all low.
  This holds because the CLK_S side raises busy within two CLK_S cycles of catching a request, while the ring side leaves its own reset no earlier than two CLK_RING cycles (80 ns) after the reset asserts.
- No link port accepts a transfer while the logic behind it is in reset: ``bin_valid`` and ``coef_ready`` are 0 in a partition's reset, and ``bin_ready`` and ``coef_valid`` are 0 in the engine's reset and during its initialisation.

Timing plan
-----------

DCLK transfer
~~~~~~~~~~~~~

DCLK{n} is defined at its port at the nominal phase, rising 1.7 ns and falling 5.769 ns after CLK_S.
The ranges of offset (1.0 to 2.4 ns) and duty (45 to 55%) move the falling edge by up to 1.107 ns either way.
That spread is applied as inter-clock uncertainty on DCLK-fall to CLK_S paths only, so the code inputs are timed against DCLK at the pin without it.
With CLK_S insertion ``L_S`` and DCLK insertion ``L_D`` at the transfer registers, hold slack is about ``4.66 + L_D - L_S + t_cq + t_path - t_hold - 0.05`` and setup slack about ``1.01 + L_S - L_D - t_cq - t_path - t_setup``, before OCV.
The window is centred near ``L_S - L_D = 2.2 ns``.
``L_D`` is planned at about 1.0 ns (port buffers at both levels, inverter, mux and two tree levels) and the CLK_S insertion at the transfer registers at about 3.2 ns.
The capture and transfer registers sit in a column at each partition's west edge.

Code inputs
~~~~~~~~~~~

Codes are valid from 1.6 ns before to 1.6 ns after each DCLK falling edge at the pins, so they are constrained with ``set_input_delay -clock DCLK{n} -clock_fall`` with -min 1.6 and -max 6.538 against the pin.
The input hold needs ``L_D`` below 1.6 ns less the capture flop's hold, which the 1.2 ns insertion limit keeps.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition is constrained at its own pins, with the top's share of each path taken out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Partition budget
     - Derivation
   * - ``DCLK``
     - rise at 0, fall at 4.069 ns against ``CLK_S`` at the partition pin
     - nominal rise of 1.7 ns, plus the top's DCLK insertion (0.3 ns planned), less the top's CLK_S insertion to the partition pin (2.0 ns planned)
   * - ``code_a``, ``code_b``
     - -min 1.6, -max 6.538 against DCLK fall at the pin
     - the top's port buffers delay codes and DCLK alike, so the window at the pins holds
   * - ``word``, ``ovr``
     - 4.0 ns output delay at the mean register arrival
     - the top's 3.6 ns plus 0.4 ns that the top's channel wire and buffer take
   * - link inputs and outputs
     - 3.5 ns input and output delay at the mean register arrival
     - the engine lies up to 1.7 mm away in the band; its clock-to-output and the buffered wire take 3.5 ns of the cycle
   * - ``rst_s_n``
     - 4.0 ns maximum delay to the first synchronizer stage
     - asynchronous, released through the partition's own synchronizer

SRAMs
~~~~~

At the slow corner the two-port macro's clock-to-DOUT is 6.56 ns, its address hold 0.85 ns and its data hold 1.03 ns (0.34 and 0.40 ns at the fast corner).
Read data is registered at the pins with nothing between, which leaves about 0.4 ns of setup at the slow corner with the macro and its capture flops on one clock.
The SRAM clock pins are ordinary sinks of the CLK_S tree and count in the partition's 0.5 ns skew.
The input pins need about 0.8 ns of hold delay at slow and 0.3 ns at fast, one or two sg13g2_dlygate4sd3_1 per pin, which is booked as SRAM-pin hold repair.

Scan
~~~~

Each partition has four chains and the top four.
Top chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of ``u_chan0`` to ``u_chan3`` and then through the top's own segment to ``scan_out[i]``, so that each partition's ``scan_in[i]`` is driven from the top's port or the partition below.
Every chain begins and ends on CLK_S-tree flops.
Flops of the DCLK tree (in a partition) and of the CLK_RING tree (in the top) are stitched into CLK_S chains as segments, with an sg13g2_dllrq_1 lockup latch where a chain passes from an earlier tree to a later one.
No chain ends on a synchronizer's first stage.
In ``shift`` both ends of a functional path between trees (the DCLK transfer and the ring bridge) are clocked by SCAN_CLK through trees up to about 2.5 ns apart, and the kit's Liberty does not condition the D-pin checks on SCE.
Those D pins, and only those, get a ``shift`` false path, because ``scan_en`` is held at 1 and D is not selected.
The capture registers' D pins also get one from the code ports, for the same reason: in ``shift`` the codes are timed against SCAN_CLK, and their hold of about -1.15 ns at the slow corner cannot be repaired without breaking the functional input window.
The ring node's D pins get one from ``ring_in_valid`` and ``ring_in_data`` for the same reason: those inputs reach only ring node flops, whose D is not selected in ``shift``.
The tester may hold the codes and the ring inputs at any level during shift.
Capture is not a signed-off mode.
ATPG must mask those endpoints in every capture (see the integration notes).

Floorplan
---------

From south to north the die holds ``u_chan0`` (R0), a plain channel, ``u_chan1`` (R0), the top band, ``u_chan2`` (MX), a plain channel and ``u_chan3`` (MX).
Mirroring turns every partition's band-facing edge toward the band.
Plain channels, including the west and east channels that hold the top's port buffers, are at most 40 um wide.

In a partition the two bin SRAMs lie side by side along the edge away from the band, 8.16 um apart, with their pins facing the logic and the bin logic of each half above its macro.
The gap clears the 3.2 um that their n-buried layers need, and the rows are cut 10 um around each macro, so no short row is left between them.
Code capture sits at the west edge, the correction paths in the west and middle, and the output registers at the east edge.
The band-facing edge carries two pin groups at its ends: CLK_S, ``rst_s_n``, ``scan_mode`` and the coefficient link within 47 um of the west corner, and the bin link and scan within 69 um of the east corner.
An outer partition's groups therefore run along the plain channel and up the side channel beside its neighbour to the band.
The top obstructs TopMetal1 over the partitions, so that no top net crosses one.
The top band holds the CLK_S root and the ring node at the west, the engine with its two tap stores in the middle, and the scan ports at the east.

Partitions are 3:1 with the long side east-west, at 53% utilization, measured at global placement of the netlist with scan flops and before the clock tree and repairs.
The outlines are derived from the first synthesis in the README and fixed at RTL freeze.
The RTL is frozen at commit 3ab1ca3, with the partition at 1807.4 x 605.1 um (53.2% at global placement) and the top die at 1887.09 x 2816.10 um, whose 287.15 um band is at 54.7% at global placement.

Power
-----

Partitions route signals on Metal1 to Metal5, with Metal5 and TopMetal1 straps and supply pins on TopMetal1.
Metal5 straps cross the SRAMs' Metal4 supply pins.
The top routes up to TopMetal1 and keeps the partitions' TopMetal1 pitch and offset.
TopMetal2 is left to the chip.
The 3% static IR-drop limit per rail is shared as 2% in a partition and 1% in the top, because the drops of the levels add.

Verification
------------

The Python reference model is bit-exact for correction, binning and the engine.
The self-checking top-level testbench drives all four channels from a half-converter model with gain, memory and offset errors, with DCLK offset and duty swept over their ranges.
Its workload run prints ``FIGURE words_per_cycle`` (lowest over the channels, in a steady window) and ``FIGURE latency_cycles`` (largest, counted as above).
The test plan is in the Batur-CAL verification plan.
