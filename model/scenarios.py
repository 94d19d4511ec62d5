"""Port stimulus for the model's report and the testbench cases."""

import link as lk

PERIOD = 320

# Configuration beats of a line-rate stream, in cycles from the end of reset
MASK_CYCLES = (0, 3, 6, 9, 11)
NOISE_CYCLES = (13, 16)
COUNT_CYCLES = (18, 21)
FIRST_FRAME = 23

# A reference packet has a header beat more than a block, so the frame
# after it starts two cycles later.
REFERENCE_PERIOD = PERIOD + 2


class Scenario:
    """A stream plus what was sent, so outputs can be checked."""

    def __init__(self, seed=1, **link_options):
        self.link = lk.Link(seed=seed, **link_options)
        self.stream = lk.Stream()
        self.sent = []
        self.training, self.reference = self.link.training_block()

    def start(self, reset_cycles=4, idle_cycles=6):
        self.stream.reset(reset_cycles)
        self.stream.idle(idle_cycles)

    def configure(self, log2_count=0, mask=None, noise=None, reference=True, gap=2, with_noise=True):
        gaps = [gap] * 200
        self.stream.beats(lk.mask_packet(self.link.mask if mask is None else mask), gaps=gaps)
        if with_noise:
            self.stream.beats(lk.noise_packet(self.link.noise_variance() if noise is None else noise), gaps=gaps)
        self.stream.beats(lk.count_packet(log2_count), gaps=gaps)
        if reference:
            self.stream.beats(lk.reference_packet(self.reference), period=PERIOD + 8)

    def train(self, count, period=PERIOD, scale=1.0, length=128):
        placed = []
        for _ in range(count):
            samples = self.training if scale == 1.0 else self.link.training_block(scale=scale)[0]
            placed += self.stream.beats(lk.block_beats(samples, training=True, length=length), period=period)
        return placed

    def data(self, count, period=PERIOD, burst=False, length=128, group=1):
        """With burst, groups of blocks arrive back to back at one beat a
        cycle, and idle cycles keep the average at one block a period."""
        placed = []
        for index in range(count):
            transmitted, received = self.link.data_block()
            self.sent.append(transmitted)
            beats = lk.block_beats(received, length=length)
            if burst:
                placed += self.stream.beats(beats, gaps=[0] * len(beats))
                if index % group == group - 1:
                    self.stream.idle(group * (period - len(beats)))
            else:
                placed += self.stream.beats(beats, period=period)
        return placed

    def idle(self, cycles):
        self.stream.idle(cycles)

    def at(self, offsets, beats):
        """Beat k in cycle start + offsets[k], start being the present cycle."""
        start = self.stream.now()
        for offset, beat in zip(offsets, beats):
            self.idle(start + offset - self.stream.now())
            self.stream.beats([beat])

    def line_rate(self, log2_count, frames):
        """Mask, noise and count packets from the present cycle, which must
        be the end of reset, then the reference and the frames back to back.
        Frames are R (the reference), T (the training block) and D (a new
        data block), and beat b of a frame comes in cycle start + floor(5b/2)."""
        start = self.stream.now()
        packets = lk.mask_packet(self.link.mask) + lk.noise_packet(self.link.noise_variance()) + lk.count_packet(log2_count)
        self.at(MASK_CYCLES + NOISE_CYCLES + COUNT_CYCLES, packets)

        frame_start = start + FIRST_FRAME
        for kind in ["R"] + list(frames):
            if kind == "R":
                beats, period = lk.reference_packet(self.reference), REFERENCE_PERIOD
            elif kind == "T":
                beats, period = lk.block_beats(self.training, training=True), PERIOD
            else:
                transmitted, received = self.link.data_block()
                self.sent.append(transmitted)
                beats, period = lk.block_beats(received), PERIOD
            self.idle(frame_start - self.stream.now())
            self.at([5 * index // 2 for index in range(len(beats))], beats)
            frame_start += period
        self.idle(frame_start - self.stream.now())
