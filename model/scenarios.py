"""Port stimulus for the model's report and the testbench cases."""

import link as lk

PERIOD = 320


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

    def configure(self, log2_count=0, mask=None, noise=None, reference=True, gap=2):
        gaps = [gap] * 200
        self.stream.beats(lk.mask_packet(self.link.mask if mask is None else mask), gaps=gaps)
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
