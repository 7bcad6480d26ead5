# Arithmetic spot checks

import numpy as np

import batur_model as model

CENTRE = 0x0DB6DB8
ZERO_SET = np.zeros((model.CAL_STAGES, 8), dtype=np.int64)


def raw_word(codes, flash):
    return int(model.pack_raw(np.array(codes), np.array([flash]))[0])


def correct_pair(raw_a, raw_b, coefficients_a=ZERO_SET, coefficients_b=ZERO_SET, inter_half=0):
    codes_a, flash_a, _, clipped_a = model.split_raw(raw_a)
    codes_b, flash_b, _, clipped_b = model.split_raw(raw_b)
    history = np.full((2, model.STAGES), model.RESET_CODE)
    y_a = model.correct_half(codes_a, flash_a, history, coefficients_a)
    y_b = model.correct_half(codes_b, flash_b, history, coefficients_b, inter_half)
    word, ovr, difference = model.average_and_difference(y_a, y_b, clipped_a, clipped_b)
    return y_a, y_b, word, ovr, difference


def test_raw_code_fields(say):
    say("raw codes: stage 1 in bits 24:22, flash in bits 3:0, code 7 clamped and flagged")
    assert raw_word([3] * 7, 8) == CENTRE, "centre code word is not 0x0DB6DB8"
    raw = raw_word([7, 3, 3, 3, 3, 3, 0], 5)
    codes, flash, illegal, clipped = model.split_raw([raw])
    assert list(codes[0]) == [6, 3, 3, 3, 3, 3, 0], f"fields decoded as {list(codes[0])}"
    assert flash[0] == 5 and illegal[0] and not clipped[0], "flash, illegal or clip flag wrong"


def test_full_scale_words(say):
    say("all-6/flash-15 gives y = 2,097,136 and word 8191 with ovr; all-0/flash-0 gives y = -2,097,152 and word -8192 with ovr")
    high = raw_word([6] * 7, 15)
    assert high == 0x1B6DB6F, f"all-6 raw word is {high:#x}"
    y_a, y_b, word, ovr, difference = correct_pair([high], [high])
    assert y_a[0] == 2097136 and y_b[0] == 2097136, f"y of all-6 is {y_a[0]}"
    assert word[0] == 8191 and ovr[0] == 1 and difference[0] == 0, f"all-6 word {word[0]} ovr {ovr[0]}"

    y_a, y_b, word, ovr, difference = correct_pair([0], [0])
    assert y_a[0] == -2097152, f"y of all-0 is {y_a[0]}"
    assert word[0] == -8192 and ovr[0] == 1 and difference[0] == 0, f"all-0 word {word[0]} ovr {ovr[0]}"


def test_word_rounding(say):
    say("word rounding: sums 256, 240, -256, -272 give words 1, 0, 0, -1")
    plus_one = raw_word([3, 3, 3, 3, 3, 3, 4], 8)
    minus_one = raw_word([3, 3, 3, 3, 3, 3, 2], 8)
    cases = [
        (plus_one, plus_one, 256, 1),
        (plus_one, raw_word([3, 3, 3, 3, 3, 3, 4], 7), 240, 0),
        (minus_one, minus_one, -256, 0),
        (minus_one, raw_word([3, 3, 3, 3, 3, 3, 2], 7), -272, -1),
    ]
    for raw_a, raw_b, total, expected in cases:
        y_a, y_b, word, ovr, _ = correct_pair([raw_a], [raw_b])
        assert y_a[0] + y_b[0] == total, f"sum {y_a[0] + y_b[0]} is not {total}"
        assert word[0] == expected and ovr[0] == 0, f"sum {total} gives word {word[0]}, expected {expected}"


def test_difference_saturation(say):
    say("difference: stage 3 at +1 against -1 gives 65,536, saturated to 65,535")
    raw_a = raw_word([3, 3, 4, 3, 3, 3, 3], 8)
    raw_b = raw_word([3, 3, 2, 3, 3, 3, 3], 8)
    y_a, y_b, _, _, difference = correct_pair([raw_a], [raw_b])
    assert y_a[0] - y_b[0] == 65536, f"raw difference {y_a[0] - y_b[0]}"
    assert difference[0] == 65535, f"saturated difference {difference[0]}"
    _, _, _, _, difference = correct_pair([raw_b], [raw_a])
    assert difference[0] == -65536, f"negative difference {difference[0]}"


def test_coefficient_terms(say):
    say("correction: gain, memory taps, level offset and inter-half offset add as specified")
    coefficients = ZERO_SET.copy()
    coefficients[1] = [100, 7, -5, 11, 12, 13, 14, 15]
    codes = np.array([[3, 5, 3, 3, 3, 3, 3], [3, 1, 3, 3, 3, 3, 3], [3, 4, 3, 3, 3, 3, 3]])
    flash = np.array([8, 8, 8])
    history = np.full((2, model.STAGES), model.RESET_CODE)
    y = model.correct_half(codes, flash, history, coefficients, inter_half=-9)

    # Work the third sample: d = +1, d[n-1] = -2, d[n-2] = +2
    expected = (16 * 8192 + 100) * 1 + 7 * -2 + -5 * 2 + 14 - 9
    assert y[2] == expected, f"third sample {y[2]}, expected {expected}"
    assert y[0] == (16 * 8192 + 100) * 2 + 15 - 9, f"first sample {y[0]}"


def test_update_rounding(say):
    say("engine update: one bin of 1 at address 0 gives w = +1 for gain and taps and -8 for the level -3 offset (half A)")
    engine = model.Engine(channels=1)

    # Work the hand values at MU_GAIN 1 and MU_OFFSET 1
    engine.mu_gain = 1
    engine.mu_offset = 1
    bins = [0] * model.DRAIN_WORDS
    bins[model.BIN_FIRST] = 1
    bins[model.BIN_FIRST + 512] = 1
    engine.process(0, bins)
    assert engine.extra_shift[0] == 0, f"extra shift {engine.extra_shift[0]} on a block without level counts"
    half_a = [engine.coefficient(0, 0, 0, j) for j in range(8)]
    half_b = [engine.coefficient(1, 0, 0, j) for j in range(8)]
    assert half_a == [1, 1, 1, -8, 0, 0, 0, 0], f"half A words {half_a}"

    # Half B: negated gradients, steps of -7.5 and -0.5 round down to -8 and -1
    assert half_b == [-1, -1, -1, 8, 0, 0, 0, 0], f"half B words {half_b}"
    assert engine.inter_half(0) == 1, f"inter-half word {engine.inter_half(0)}"
    say(f"  half A {half_a}, half B {half_b}, inter-half {engine.inter_half(0)}")

    # Check the half-way cases of the rounding
    assert model.update_word(0, 2, 18) == -1, "gradient +2 at shift 18 must step by 1"
    assert model.update_word(0, -2, 18) == 0, "gradient -2 at shift 18 must round to 0"


def test_copy_clamp(say):
    say("R10: an update driving w to +2^31-1 and -2^31 gives copies +32767 and -32767")
    engine = model.Engine(channels=1)
    engine.stores[0][0] = 2 ** 31 - 100
    engine.stores[1][0] = -(2 ** 31) + 100
    bins = [0] * model.DRAIN_WORDS

    # Fill level +3 of A with the most negative bin, and of B too
    for index in range(6 * 64, 7 * 64):
        bins[model.BIN_FIRST + index] = 0x80000000
        bins[model.BIN_FIRST + 512 + index] = 0x80000000
    transfers = engine.process(0, bins)
    w_a = engine.coefficient(0, 0, 0, 0)
    w_b = engine.coefficient(1, 0, 0, 0)
    copy_a = model.to_signed(transfers[0][1], 16)
    copy_b = model.to_signed(transfers[9][1], 16)
    say(f"  w A {w_a}, copy {copy_a}; w B {w_b}, copy {copy_b}; unclamped copy of 2^31-1 would be {(w_a + 32768) >> 16}")
    assert w_a == 2 ** 31 - 1 and w_b == -(2 ** 31), f"w did not saturate: {w_a}, {w_b}"
    assert copy_a == 32767, f"copy of +2^31-1 is {copy_a}, expected 32767"
    assert copy_b == -32767, f"copy of -2^31 is {copy_b}, expected -32767"


def test_drain_order(say):
    say("drain: level counts, bins A, bins B, monitor low and high, illegal counts")
    partition = model.Partition()
    partition.start(0, 1, 8)
    raw_a = [CENTRE] * 256
    raw_b = [CENTRE] * 256

    # Two saturated differences, then -16 with stage 2 at code 5
    raw_a[0] = raw_a[1] = raw_word([3, 3, 4, 3, 3, 3, 3], 8)
    raw_b[0] = raw_b[1] = raw_word([3, 3, 2, 3, 3, 3, 3], 8)
    raw_a[2] = raw_word([3, 5, 3, 3, 3, 3, 3], 7)
    raw_b[2] = raw_word([3, 5, 3, 3, 3, 3, 3], 8)

    # Code 7 in both halves leaves the difference at zero
    for index in range(10, 13):
        raw_a[index] = raw_b[index] = raw_word([3, 3, 3, 7, 3, 3, 3], 8)
    for index in range(20, 22):
        raw_b[index] = raw_word([3, 3, 3, 3, 3, 3, 7], 8)
        raw_a[index] = raw_word([3, 3, 3, 3, 3, 3, 6], 8)
    partition.run(raw_a + [0] * 4, raw_b + [0] * 4)
    words = partition.drain()

    # Count half B's stage 2 on code 5 once; code 3 (level 0) has no count and reads 0
    counts = [0, 0, 0, 0, 0, 1 << 16, 0]
    assert len(words) == 1034, f"drain has {len(words)} words"
    assert words[:7] == counts, f"level count words {[hex(word) for word in words[:7]]}"
    bins = words[7:1031]
    assert bins[219] == 131054, f"bin A 219 is {bins[219]}"
    assert bins[512 + 219] == 131070, f"bin B 219 is {bins[512 + 219]}"
    assert bins[512 + 347] == 0xFFFFFFF0, f"bin B 347 is {bins[512 + 347]:#x}"
    assert sum(1 for word in bins if word) == 3, "unexpected nonzero bins"
    assert words[1031] == 0xFFFC0102 and words[1032] == 1, f"monitor words {words[1031]:#x} {words[1032]:#x}"
    assert words[1033] == 3 | (5 << 16), f"illegal word {words[1033]:#x}"
    assert not partition.bins.any(), "bins not zero after the drain"


def test_step_normalization(say):
    say("normalization: both halves on level -3 for a block of 256 at MU 3, 3 give k = 2; a bin of 2^14 at address 0 then moves w by 3 * 2^15 and -2^20")
    engine = model.Engine(channels=1)
    engine.block_log2 = 8
    engine.start_transfer(0)
    bins = [0] * model.DRAIN_WORDS
    bins[0] = 256 | (256 << 16)
    bins[model.BIN_FIRST] = 1 << 14
    engine.process(0, bins)
    half_a = [engine.coefficient(0, 0, 0, j) for j in range(8)]
    say(f"  k {engine.extra_shift[0]}, half A {half_a}")
    assert engine.extra_shift[0] == 2, f"extra shift {engine.extra_shift[0]}, expected 2"

    # Gain and taps at shift 8 + 2 + 3 + 2, level -3 offset at 8 - 3 + 3 + 2
    assert half_a == [3 << 15, 3 << 15, 3 << 15, -(1 << 20), 0, 0, 0, 0], f"half A words {half_a}"

    # Work the bound on other counts
    level_zero = [0, 0, 0, 256 | (256 << 16), 0, 0, 0]
    level_low = [256 | (256 << 16), 0, 0, 0, 0, 0, 0]
    assert engine.level_shift(level_zero, 8) == 0, "codes at level 0 must keep the release 1.3 steps"
    full_block = [32768 | (32768 << 16), 0, 0, 0, 0, 0, 0]
    assert engine.level_shift(full_block, 15) == 2, "a block of 32,768 on level -3 (counts 0x8000, unsigned) must give k = 2"
    engine.mu_gain = 0
    engine.mu_offset = 0
    assert engine.level_shift(level_low, 8) == 5, "level -3 at MU 0, 0 must give k = 5"
    assert engine.level_shift([16384 | (16384 << 16)] * 7, 8) == 7, "counts beyond the block length must saturate k at 7"
