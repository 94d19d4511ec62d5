"""Memory layouts and units of work of the two transform engines."""

from numerics import digitrev


# Layouts: (bit that splits a word's two values, bank function, bit replaced by the bank)

LAYOUTS = {
    "CAP": (0, lambda i: ((i >> 1) ^ (i >> 6)) & 1, 1),
    "P1": (6, lambda i: (i ^ (i >> 4)) & 1, 0),
    "P2": (6, lambda i: ((i >> 4) ^ (i >> 2)) & 1, 4),
    "P3": (6, lambda i: ((i >> 2) ^ i) & 1, 2),
    "FOUT": (1, lambda i: (i >> 6) & 1, 6),
    "IOUT": (6, lambda i: (i ^ (i >> 7)) & 1, 0),
}


def location(layout, position):
    """(bank, address within the slot, half) of a position."""
    if layout == "FOUT_BY_BIN":
        return location("FOUT", digitrev(position))
    split_bit, bank_function, replaced_bit = LAYOUTS[layout]
    local = 0
    for bit in range(7, -1, -1):
        if bit in (split_bit, replaced_bit):
            continue
        local = (local << 1) | ((position >> bit) & 1)
    return bank_function(position), local, (position >> split_bit) & 1


def butterfly_positions(pass_index, unit):
    """Positions of the unit's two butterflies, inputs k = 0 to 3 each."""
    stride = 64 >> (2 * pass_index)
    digit_bits = (7 - 2 * pass_index, 6 - 2 * pass_index)
    pair_bit = 0 if pass_index == 0 else 6
    free_bits = [b for b in range(7, -1, -1) if b not in digit_bits and b != pair_bit]

    base = 0
    for index, bit in enumerate(free_bits):
        if (unit >> (len(free_bits) - 1 - index)) & 1:
            base |= 1 << bit

    positions = []
    for pair in range(2):
        start = base | (pair << pair_bit)
        positions.append([start + k * stride for k in range(4)])
    return positions


SOURCES = {
    False: ["CAP", "P1", "P2", "P3"],
    True: ["FOUT_BY_BIN", "P1", "P2", "P3"],
}
DESTINATIONS = {
    False: ["P1", "P2", "P3", "FOUT"],
    True: ["P1", "P2", "P3", "IOUT"],
}
SPLIT_BITS = {
    False: [7, 5, 3, 0],
    True: [7, 5, 3, 1],
}


class UnitPlan:
    """Read steps and write steps of one unit. A step is a list of
    (bank, local address, [(half, butterfly, k), ...])."""

    def __init__(self, inverse, pass_index, unit):
        self.positions = butterfly_positions(pass_index, unit)
        source = SOURCES[inverse][pass_index]
        destination = DESTINATIONS[inverse][pass_index]

        # read steps
        words = {}
        for pair in range(2):
            for k, position in enumerate(self.positions[pair]):
                bank, local, half = location(source, position)
                if source == "CAP":
                    step = k
                elif source == "FOUT_BY_BIN":
                    step = (position >> 6) & 1
                else:
                    step = (position >> (7 - 2 * pass_index)) & 1
                words.setdefault((step, bank, local), []).append((half, pair, k))
        self.read_steps = self._group(words, 4 if source == "CAP" else 2, 1 if source == "CAP" else 2)

        # write steps
        words = {}
        split_bit = SPLIT_BITS[inverse][pass_index]
        for pair in range(2):
            for k, position in enumerate(self.positions[pair]):
                bank, local, half = location(destination, position)
                step = (position >> split_bit) & 1
                words.setdefault((step, bank, local), []).append((half, pair, k))
        self.write_steps = self._group(words, 2, 2)

    @staticmethod
    def _group(words, step_count, words_per_step):
        steps = [[] for _ in range(step_count)]
        for (step, bank, local), values in sorted(words.items()):
            assert len(values) == 2, "a word must hold exactly two values"
            steps[step].append((bank, local, sorted(values)))
        for step in steps:
            assert len(step) == words_per_step, "unit step shape"
            assert len({bank for bank, _, _ in step}) == words_per_step, "one word per bank in a step"
        return steps


PLANS = {
    (inverse, pass_index, unit): UnitPlan(inverse, pass_index, unit)
    for inverse in (False, True)
    for pass_index in range(4)
    for unit in range(32)
}


def estimator_words(first_bin):
    """FOUT and est words of bins f, f+128 (bank 0) and f+1, f+129 (bank 1)."""
    assert first_bin % 2 == 0 and first_bin < 128
    result = []
    for bank, low_bin in ((0, first_bin), (1, first_bin + 1)):
        fout_bank, fout_local, fout_half = location("FOUT_BY_BIN", low_bin)
        assert fout_bank == bank and fout_half == 0
        result.append((bank, fout_local))
    return result


def egress_words(step):
    """IOUT words of samples (t, t+1) and (t+2, t+3), t = 4 * step."""
    time = 4 * step
    result = []
    for sample in (time, time + 2):
        bank, local, half = location("IOUT", digitrev(sample))
        assert half == 0
        result.append((bank, local))
    assert result[0][0] == (time >> 6) & 1 and result[1][0] != result[0][0]
    return result
