# Batur-CAL reference model

import numpy as np

STAGES = 7
CAL_STAGES = 4
STAGE_WEIGHTS = tuple(2 ** (17 - 2 * stage) for stage in range(1, STAGES + 1))
FINE_PER_FLASH = 16
COEFFICIENTS_PER_STAGE = 8
BIN_WORDS = 512
LEVEL_WORDS = 7
BIN_FIRST = LEVEL_WORDS
MONITOR_WORD = BIN_FIRST + 2 * BIN_WORDS
ILLEGAL_WORD = MONITOR_WORD + 2
DRAIN_WORDS = ILLEGAL_WORD + 1
WORD_MIN = -8192
WORD_MAX = 8191
DIFFERENCE_MIN = -65536
DIFFERENCE_MAX = 65535
COEFFICIENT_MAX = 32767
COEFFICIENT_MIN = -32768
W_MAX = 2 ** 31 - 1
W_MIN = -(2 ** 31)
MONITOR_MASK = 2 ** 48 - 1
ILLEGAL_MAX = 65535
EXTRA_SHIFT_MAX = 7
BLOCK_LOG2_MIN = 8
BLOCK_LOG2_MAX = 15
OFFSET_LEVELS = (-3, -2, -1, 1, 2)
INTER_HALF_WORD = 160
START_ADDRESS = 0xC0
COMMIT_ADDRESS = 0x80
INTER_HALF_ADDRESS = 0x08
RESET_CODE = 3


# Bit helpers

def saturate(value, low, high):
    return max(low, min(high, value))


def saturate32(value):
    return saturate(value, W_MIN, W_MAX)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


# Raw codes

def pack_raw(codes, flash):
    codes = np.asarray(codes, dtype=np.int64).reshape(-1, STAGES)
    flash = np.asarray(flash, dtype=np.int64).reshape(-1)
    raw = np.zeros(len(flash), dtype=np.int64)

    # Place stage 1 in bits 24:22 down to stage 7 in bits 6:4
    for stage in range(STAGES):
        raw |= (codes[:, stage] & 7) << (22 - 3 * stage)
    return raw | (flash & 15)


def split_raw(raw):
    raw = np.asarray(raw, dtype=np.int64).reshape(-1)
    fields = np.empty((len(raw), STAGES), dtype=np.int64)
    for stage in range(STAGES):
        fields[:, stage] = (raw >> (22 - 3 * stage)) & 7
    flash = raw & 15

    # Clamp code 7 and flag the sample
    illegal = np.any(fields == 7, axis=1)
    codes = np.minimum(fields, 6)

    # Detect clipping on the clamped codes
    all_high = np.all(codes == 6, axis=1) & (flash == 15)
    all_low = np.all(codes == 0, axis=1) & (flash == 0)
    return codes, flash, illegal, all_high | all_low


def with_history(codes, previous):
    # Return the codes of samples n-1 and n-2 for every sample
    extended = np.concatenate([previous, codes], axis=0)
    return extended[1:-1], extended[:-2]


# Correction

def offset_table(coefficients):
    # Map the five free offsets onto levels -3..+3
    coefficients = np.asarray(coefficients, dtype=np.int64).reshape(-1, COEFFICIENTS_PER_STAGE)
    table = np.zeros((len(coefficients), 7), dtype=np.int64)
    for position, level in enumerate(OFFSET_LEVELS):
        table[:, level + 3] = coefficients[:, 3 + position]
    return table


def correct_half(codes, flash, previous, coefficients, inter_half=0):
    coefficients = np.asarray(coefficients, dtype=np.int64).reshape(-1, COEFFICIENTS_PER_STAGE)
    calibrated = len(coefficients)
    centred = codes - RESET_CODE
    previous1, previous2 = with_history(codes, previous)
    offsets = offset_table(coefficients)

    # Sum the nominal weights and the flash
    y = 16 * (flash - 8)
    for stage in range(STAGES):
        y = y + FINE_PER_FLASH * STAGE_WEIGHTS[stage] * centred[:, stage]

    # Add gain, memory and offset terms of the calibrated stages
    for stage in range(calibrated):
        gain, memory1, memory2 = coefficients[stage, :3]
        y = y + gain * centred[:, stage]
        y = y + memory1 * (previous1[:, stage] - RESET_CODE)
        y = y + memory2 * (previous2[:, stage] - RESET_CODE)
        y = y + offsets[stage][centred[:, stage] + 3]
    return y + inter_half


def average_and_difference(y_a, y_b, clipped_a, clipped_b):
    average = (y_a + y_b + 256) >> 9
    word = np.clip(average, WORD_MIN, WORD_MAX)
    clipped = clipped_a | clipped_b
    ovr = (word != average) | clipped

    # Zero the difference of clipped samples
    difference = np.clip(y_a - y_b, DIFFERENCE_MIN, DIFFERENCE_MAX)
    difference = np.where(clipped, 0, difference)
    return word, ovr.astype(np.int64), difference


def bin_addresses(codes, previous, stage_index):
    previous1, previous2 = with_history(codes, previous)
    return 64 * codes[:, stage_index] + 8 * previous1[:, stage_index] + previous2[:, stage_index]


# Partition

class Partition:
    def __init__(self, stages=CAL_STAGES):
        self.stages = stages
        self.reset()

    def reset(self):
        self.coefficients = np.zeros((2, self.stages, COEFFICIENTS_PER_STAGE), dtype=np.int64)
        self.inter_half = 0
        self.staging = np.zeros(COEFFICIENTS_PER_STAGE, dtype=np.int64)
        self.staging_inter_half = 0
        self.history = np.full((2, 2, STAGES), RESET_CODE, dtype=np.int64)
        self.bins = np.zeros((2, BIN_WORDS), dtype=np.int64)
        self.level_counts = np.zeros((2, 7), dtype=np.int64)
        self.monitor = 0
        self.illegal = [0, 0]
        self.remaining = 0
        self.stage_index = (0, 0)
        self.block_log2 = BLOCK_LOG2_MAX

    def coefficient_link(self, address, data):
        data = to_signed(data, 16)
        if address < COEFFICIENTS_PER_STAGE:
            self.staging[address] = data
        elif address == INTER_HALF_ADDRESS:
            self.staging_inter_half = data
        elif COMMIT_ADDRESS <= address < COMMIT_ADDRESS + 32:
            half = (address >> 4) & 1
            stage = address & 15
            if stage < self.stages:
                self.coefficients[half, stage] = self.staging
                if half == 1:
                    self.inter_half = self.staging_inter_half
        elif address == START_ADDRESS:
            self.start(data & 7, (data >> 4) & 7, (data >> 8) & 15)

    def start(self, stage_a, stage_b, block_log2):
        self.block_log2 = saturate(block_log2, BLOCK_LOG2_MIN, BLOCK_LOG2_MAX)
        self.stage_index = (stage_a, stage_b)
        self.remaining = 1 << self.block_log2
        self.level_counts[:] = 0
        self.monitor = 0
        self.illegal = [0, 0]

    def run(self, raw_a, raw_b):
        codes_a, flash_a, illegal_a, clipped_a = split_raw(raw_a)
        codes_b, flash_b, illegal_b, clipped_b = split_raw(raw_b)

        # Correct both halves and combine
        y_a = correct_half(codes_a, flash_a, self.history[0], self.coefficients[0])
        y_b = correct_half(codes_b, flash_b, self.history[1], self.coefficients[1], self.inter_half)
        word, ovr, difference = average_and_difference(y_a, y_b, clipped_a, clipped_b)

        # Bin the first samples that fall in the block
        binned = min(self.remaining, len(difference))
        if binned > 0:
            selected = difference[:binned]
            for half, codes in enumerate((codes_a, codes_b)):
                addresses = bin_addresses(codes, self.history[half], self.stage_index[half])[:binned]
                sums = np.bincount(addresses, weights=selected, minlength=BIN_WORDS)
                self.bins[half] += sums.astype(np.int64)
                self.level_counts[half] += np.bincount(addresses >> 6, minlength=7)
            self.monitor = (self.monitor + int(np.sum(selected * selected))) & MONITOR_MASK
            for half, illegal in enumerate((illegal_a, illegal_b)):
                count = self.illegal[half] + int(np.count_nonzero(illegal[:binned]))
                self.illegal[half] = min(count, ILLEGAL_MAX)
            self.remaining -= binned

        # Keep the last two codes of each half
        self.history[0] = np.concatenate([self.history[0], codes_a])[-2:]
        self.history[1] = np.concatenate([self.history[1], codes_b])[-2:]
        return word, ovr, difference

    def drain(self):
        # Send the level counts first; level 0 has no count and reads 0
        words = [int(self.level_counts[0, code]) | (int(self.level_counts[1, code]) << 16) for code in range(7)]
        words[3] = 0
        words += [to_unsigned(value, 32) for value in self.bins[0]]
        words += [to_unsigned(value, 32) for value in self.bins[1]]
        words.append(self.monitor & 0xFFFFFFFF)
        words.append(self.monitor >> 32)
        words.append(self.illegal[0] | (self.illegal[1] << 16))

        # Zero every bin behind its read
        self.bins[:] = 0
        return words


# LMS engine

def gradients(bin_words):
    values = np.array([to_signed(word, 32) for word in bin_words], dtype=np.int64)
    index = np.arange(BIN_WORDS)
    current = (index >> 6) - 3
    previous1 = ((index >> 3) & 7) - 3
    previous2 = (index & 7) - 3

    # Accumulate the eight stage gradients and the total
    result = [int(np.sum(current * values)), int(np.sum(previous1 * values)), int(np.sum(previous2 * values))]
    for level in OFFSET_LEVELS:
        result.append(int(np.sum(values[current == level])))
    result.append(int(np.sum(values)))
    return [to_signed(value, 44) for value in result]


def update_word(w, gradient, shift):
    step = saturate32((gradient * 65536 + (1 << (shift - 1))) >> shift)
    return saturate32(w - step)


def copy_of(w):
    return saturate((w + 32768) >> 16, -COEFFICIENT_MAX, COEFFICIENT_MAX)


class Engine:
    def __init__(self, channels=4, stages=CAL_STAGES, negate_half_b=True):
        self.channels = channels
        self.stages = stages
        self.negate_half_b = negate_half_b
        self.block_log2 = BLOCK_LOG2_MAX
        self.mu_gain = 3
        self.mu_offset = 3
        self.enable = 1
        self.reset()

    def reset(self):
        self.stores = [[0] * 256, [0] * 256]
        self.stage_index = [0] * self.channels
        self.block_length = [BLOCK_LOG2_MAX] * self.channels
        self.monitor = [0] * self.channels
        self.illegal = [(0, 0)] * self.channels
        self.blocks = [0] * self.channels
        self.extra_shift = [0] * self.channels

    def start_transfer(self, channel):
        stage = self.stage_index[channel]
        self.block_length[channel] = self.block_log2
        return (START_ADDRESS, stage | (stage << 4) | (self.block_log2 << 8))

    def initial_transfers(self, channel):
        transfers = []
        for half in range(2):
            for stage in range(self.stages):
                transfers += [(j, 0) for j in range(COEFFICIENTS_PER_STAGE)]
                transfers.append((INTER_HALF_ADDRESS, 0))
                transfers.append((COMMIT_ADDRESS + 16 * half + stage, 0))
        if self.enable:
            transfers.append(self.start_transfer(channel))
        return transfers

    def level_shift(self, count_words, block_log2):
        # Bound the loop gain of the block's update from its level counts
        counts = [[(word >> (16 * half)) & 0xFFFF for word in count_words] for half in range(2)]
        power = sum((code - 3) ** 2 * count for half_counts in counts for code, count in enumerate(half_counts))
        largest = sum(max(half_counts[level + 3] for level in OFFSET_LEVELS) for half_counts in counts)

        # Sum the bound's terms with 5 fraction bits, each rounded up
        gain_term = -(-(3 * power + 54) >> (block_log2 + self.mu_gain - 3))
        offset_term = -(-largest >> (block_log2 + self.mu_offset - 8))
        inter_half_term = 1 << (5 - self.mu_offset) if self.mu_offset <= 5 else 1
        bound = gain_term + offset_term + inter_half_term

        # Take the smallest extra shift that keeps the bound at 1.5 or below
        for shift in range(EXTRA_SHIFT_MAX + 1):
            if bound <= 48 << shift:
                return shift
        return EXTRA_SHIFT_MAX

    def shifts(self, block_log2, extra_shift=0):
        gain = block_log2 + 2 + self.mu_gain + extra_shift
        offset = block_log2 - 3 + self.mu_offset + extra_shift
        return [gain] * 3 + [offset] * 5, block_log2 + self.mu_offset + extra_shift

    def coefficient(self, half, channel, stage, j):
        return self.stores[half][40 * channel + 8 * stage + j]

    def inter_half(self, channel):
        return self.stores[1][INTER_HALF_WORD + channel]

    def process(self, channel, drain_words):
        stage = self.stage_index[channel]
        block_log2 = self.block_length[channel]
        extra_shift = self.level_shift(drain_words[:LEVEL_WORDS], block_log2)
        coefficient_shifts, inter_half_shift = self.shifts(block_log2, extra_shift)
        self.extra_shift[channel] = extra_shift
        transfers = []

        for half in range(2):
            first = BIN_FIRST + half * BIN_WORDS
            half_gradients = gradients(drain_words[first:first + BIN_WORDS])

            # Negate half B, whose error enters the bins with a minus sign
            if half == 1 and self.negate_half_b:
                half_gradients = [-value for value in half_gradients]

            # Update the stage's eight coefficients and stage their copies
            store = self.stores[half]
            for j in range(COEFFICIENTS_PER_STAGE):
                address = 40 * channel + 8 * stage + j
                store[address] = update_word(store[address], half_gradients[j], coefficient_shifts[j])
                transfers.append((j, to_unsigned(copy_of(store[address]), 16)))

            # Update the inter-half offset with half B
            if half == 1:
                address = INTER_HALF_WORD + channel
                store[address] = update_word(store[address], half_gradients[8], inter_half_shift)
                transfers.append((INTER_HALF_ADDRESS, to_unsigned(copy_of(store[address]), 16)))
            transfers.append((COMMIT_ADDRESS + 16 * half + stage, 0))

        # Record the block figures
        self.monitor[channel] = drain_words[MONITOR_WORD] | (drain_words[MONITOR_WORD + 1] << 32)
        self.illegal[channel] = (drain_words[ILLEGAL_WORD] & 0xFFFF, drain_words[ILLEGAL_WORD] >> 16)
        self.blocks[channel] = (self.blocks[channel] + 1) & 0xFFFF

        # Advance the stage and start the next block
        self.stage_index[channel] = (stage + 1) % self.stages
        if self.enable:
            transfers.append(self.start_transfer(channel))
        return transfers

    def copies(self, channel):
        # Return the 16-bit copies as the partition holds them
        result = np.zeros((2, self.stages, COEFFICIENTS_PER_STAGE), dtype=np.int64)
        for half in range(2):
            for stage in range(self.stages):
                for j in range(COEFFICIENTS_PER_STAGE):
                    result[half, stage, j] = copy_of(self.coefficient(half, channel, stage, j))
        return result, copy_of(self.inter_half(channel))


# Half-converter

class HalfConverter:
    def __init__(self, threshold_shift=0.0, threshold_dither=0.3, gain_deviation=None, memory=None,
                 level_offsets=None, offset=0.0, seed=1):
        self.threshold_shift = threshold_shift
        self.threshold_dither = threshold_dither
        self.random = np.random.default_rng(seed)
        self.gain_deviation = np.zeros(STAGES) if gain_deviation is None else np.asarray(gain_deviation, dtype=float)
        self.memory = np.zeros((STAGES, 2)) if memory is None else np.asarray(memory, dtype=float)
        self.level_offsets = np.zeros((STAGES, 7)) if level_offsets is None else np.asarray(level_offsets, dtype=float)
        self.offset = offset
        self.history = np.zeros((2, STAGES), dtype=np.int64)

    def convert(self, x):
        residue = np.asarray(x, dtype=float) + self.offset
        codes = np.empty((len(residue), STAGES), dtype=np.int64)

        for stage in range(STAGES):
            weight = STAGE_WEIGHTS[stage]

            # Decide the code on this sample's thresholds
            shift = self.threshold_shift + self.random.uniform(-1.0, 1.0, len(residue)) * self.threshold_dither
            centred = np.floor(residue / weight + 0.5 - shift)
            centred = np.clip(centred, -3, 3).astype(np.int64)
            extended = np.concatenate([self.history[:, stage], centred])

            # Subtract the DAC level, its memory and its level error
            residue = residue - centred * weight * (1.0 + self.gain_deviation[stage])
            residue = residue - self.level_offsets[stage][centred + 3]
            residue = residue - self.memory[stage, 0] * extended[1:-1]
            residue = residue - self.memory[stage, 1] * extended[:-2]

            codes[:, stage] = centred + RESET_CODE
            self.history[:, stage] = extended[-2:]

        flash = np.clip(np.floor(residue) + 8, 0, 15).astype(np.int64)
        return pack_raw(codes, flash)

    def ideal_coefficients(self, stages=CAL_STAGES):
        # Split each level error into constant, ramp and free offsets
        coefficients = np.zeros((stages, COEFFICIENTS_PER_STAGE))
        constant = self.offset
        for stage in range(STAGES):
            errors = self.level_offsets[stage]
            ramp = (errors[6] - errors[3]) / 3.0
            constant -= errors[3]
            if stage >= stages:
                continue
            gain = STAGE_WEIGHTS[stage] * self.gain_deviation[stage] + ramp
            coefficients[stage, 0] = FINE_PER_FLASH * gain
            coefficients[stage, 1:3] = FINE_PER_FLASH * self.memory[stage]
            for position, level in enumerate(OFFSET_LEVELS):
                free = errors[level + 3] - errors[3] - ramp * level
                coefficients[stage, 3 + position] = FINE_PER_FLASH * free
        return coefficients, constant


class InputSignal:
    def __init__(self, amplitude=0.9, frequency=None, noise=0.0, seed=1):
        self.amplitude = amplitude * 2 ** 17
        self.frequency = frequency
        self.noise = noise
        self.random = np.random.default_rng(seed)
        self.sample = 0

    def next(self, count):
        # Draw a sine, or uniform samples when no frequency is set
        if self.frequency is None:
            x = self.random.uniform(-self.amplitude, self.amplitude, count)
        else:
            index = np.arange(self.sample, self.sample + count)
            x = self.amplitude * np.sin(2 * np.pi * self.frequency * index)
        self.sample += count
        if self.noise > 0:
            x = x + self.random.normal(0.0, self.noise, count)
        return x


# Closed loop

class CalibrationLoop:
    def __init__(self, converter_a, converter_b, signal, stages=CAL_STAGES, block_log2=BLOCK_LOG2_MAX,
                 negate_half_b=True, mu_gain=3, mu_offset=3, gap=0):
        self.converters = (converter_a, converter_b)
        self.signal = signal
        self.gap = gap
        self.partition = Partition(stages)
        self.engine = Engine(channels=1, stages=stages, negate_half_b=negate_half_b)
        self.engine.block_log2 = block_log2
        self.engine.mu_gain = mu_gain
        self.engine.mu_offset = mu_offset
        self.apply(self.engine.initial_transfers(0))

    def apply(self, transfers):
        for address, data in transfers:
            self.partition.coefficient_link(address, data)

    def samples(self, count):
        x = self.signal.next(count)
        raw_a = self.converters[0].convert(x)
        raw_b = self.converters[1].convert(x)
        return x, raw_a, raw_b

    def block(self):
        # Pass the gap samples unbinned, then one block
        if self.gap:
            self.partition.run(*self.samples(self.gap)[1:])
        count = self.partition.remaining
        self.partition.run(*self.samples(count)[1:])
        drain = self.partition.drain()
        self.apply(self.engine.process(0, drain))
        monitor = drain[MONITOR_WORD] | (drain[MONITOR_WORD + 1] << 32)
        return monitor / count

    def run(self, blocks):
        return [self.block() for _ in range(blocks)]
