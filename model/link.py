"""Synthetic link and port stimulus for the model and the testbench cases."""

import cmath
import math
import random

import numpy

import numerics as nm


# Occupied bins: two channels of 76 bins with a 39-bin gap around DC

CHANNEL_HIGH = range(20, 96)
CHANNEL_LOW = range(256 - 95, 256 - 19)
UNIQUE_WORD_LENGTH = 32
SYMBOLS_PER_BLOCK = 224


def make_mask(channels=("low", "high")):
    mask = 0
    for name in channels:
        for index in (CHANNEL_LOW if name == "low" else CHANNEL_HIGH):
            mask |= 1 << index
    return mask


def mask_bins(mask):
    return numpy.array([(mask >> index) & 1 for index in range(256)], dtype=float)


class Link:
    """Transmitter, multipath channel and noise. Each block is sent as its
    own cyclic period, which is what the unique word gives the receiver."""

    def __init__(self, seed=1, taps=((0, 1.0), (1, 0.35 * cmath.exp(0.7j)), (3, 0.15 * cmath.exp(-2.1j))),
                 level=4096, noise_rms=6.0, modulation="qpsk", mask=None):
        self.random = random.Random(seed)
        self.taps = taps
        self.level = level
        self.noise_rms = noise_rms
        self.modulation = modulation
        self.mask = make_mask() if mask is None else mask
        self.occupied = mask_bins(self.mask)
        self.unique_word = [self.qpsk() for _ in range(UNIQUE_WORD_LENGTH)]

    def qpsk(self):
        return complex(self.random.choice((-1, 1)), self.random.choice((-1, 1)))

    def symbol(self):
        if self.modulation == "qam16":
            levels = (-3, -1, 1, 3)
            return complex(self.random.choice(levels), self.random.choice(levels)) / math.sqrt(5)
        return self.qpsk()

    def channel_response(self):
        response = numpy.zeros(256, dtype=complex)
        for delay, gain in self.taps:
            response += gain * numpy.exp(-2j * math.pi * numpy.arange(256) * delay / 256)
        return response

    def receive(self, samples, scale=1.0):
        """Circular multipath, gain and noise; integer 16-bit samples out."""
        spectrum = numpy.fft.fft(numpy.array(samples, dtype=complex)) * self.channel_response() * scale
        received = numpy.fft.ifft(spectrum)
        result = []
        for value in received:
            real = round(value.real + self.random.gauss(0, self.noise_rms))
            imag = round(value.imag + self.random.gauss(0, self.noise_rms))
            result.append((nm.saturate(real, 16), nm.saturate(imag, 16)))
        return result

    def data_block(self):
        """Band-limited single-carrier block: (transmitted, received)."""
        symbols = [self.symbol() * self.level for _ in range(SYMBOLS_PER_BLOCK)]
        symbols += [value * self.level for value in self.unique_word]
        spectrum = numpy.fft.fft(numpy.array(symbols)) * self.occupied
        transmitted = numpy.fft.ifft(spectrum)
        transmitted = [complex(round(v.real), round(v.imag)) for v in transmitted]
        return transmitted, self.receive(transmitted)

    def training_block(self, magnitude=1.25 * 2 ** 16, scale=1.0):
        """Chirp over the occupied bins: (received, reference values R_m)."""
        bins = [index for index in range(256) if self.occupied[index]]
        spectrum = numpy.zeros(256, dtype=complex)
        for order, index in enumerate(bins):
            spectrum[index] = magnitude * cmath.exp(1j * math.pi * order * order / len(bins))
        samples = numpy.fft.ifft(spectrum)
        samples = [complex(round(v.real), round(v.imag)) for v in samples]
        sent = numpy.fft.fft(numpy.array(samples))
        reference = []
        for index in range(256):
            if self.occupied[index]:
                value = 2 ** 31 / sent[index]
                reference.append((nm.saturate(round(value.real), 16), nm.saturate(round(value.imag), 16)))
            else:
                reference.append((0, 0))
        return self.receive(samples, scale), reference

    def noise_variance(self):
        """Noise over signal per bin, in units of 2**-24."""
        return max(16, round(2 ** 24 * self.noise_rms ** 2 / self.level ** 2))


# Port stimulus

def beat_word(first, second):
    return nm.pack_word(first, second)


class Stream:
    """Builds the per-cycle port values (rst_n, valid, last, user, data)."""

    def __init__(self):
        self.cycles = []

    def now(self):
        return len(self.cycles)

    def reset(self, cycles):
        for _ in range(cycles):
            self.cycles.append((0, 0, 0, 0, 0))

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycles.append((1, 0, 0, 0, 0))

    def beats(self, beats, period=None, gaps=None):
        """beats: list of (data, user, last). With a period, the beats are
        spread evenly over that many cycles; with gaps, gap k follows beat k.
        Returns the cycle of every beat."""
        start = self.now()
        placed = []
        for index, (data, user, last) in enumerate(beats):
            if period is not None:
                target = start + (index * period) // len(beats)
                while self.now() < target:
                    self.idle(1)
            placed.append(self.now())
            self.cycles.append((1, 1, int(last), user, data))
            if gaps is not None and index < len(gaps):
                self.idle(gaps[index])
        if period is not None:
            while self.now() < start + period:
                self.idle(1)
        return placed

    def assert_reset(self, start, length):
        """Drives rst_n low over cycles already built; beats there are ignored."""
        for cycle in range(start, start + length):
            _, valid, last, user, data = self.cycles[cycle]
            self.cycles[cycle] = (0, valid, last, user, data)


def block_beats(samples, training=False, length=128):
    """Beats of a block frame; length other than 128 moves tlast."""
    beats = []
    for index in range(length):
        first = samples[(2 * index) % 256]
        second = samples[(2 * index + 1) % 256]
        user = 2 if training else 0
        beats.append((beat_word(first, second), user, index == length - 1))
    return beats


def packet_beats(kind, payload, length=None, header_kind=None):
    length = len(payload) if length is None else length
    header_kind = kind if header_kind is None else header_kind
    header = (header_kind & 0xF) | ((length & 0xFF) << 8)
    beats = [(header, 1, len(payload) == 0)]
    for index, word in enumerate(payload):
        beats.append((word, 1, index == len(payload) - 1))
    return beats


def mask_packet(mask):
    return packet_beats(1, [(mask >> (64 * index)) & ((1 << 64) - 1) for index in range(4)])


def noise_packet(variance):
    return packet_beats(2, [variance & 0xFFFFFF])


def count_packet(log2_count):
    return packet_beats(3, [log2_count & 3])


def reference_packet(reference):
    payload = [beat_word(reference[2 * index], reference[2 * index + 1]) for index in range(128)]
    return packet_beats(4, payload)


def evm(received, transmitted):
    error = sum(abs(complex(*r) - t) ** 2 for r, t in zip(received, transmitted))
    power = sum(abs(t) ** 2 for t in transmitted)
    return math.sqrt(error / power) if power else float("inf")
