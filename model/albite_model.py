#!/usr/bin/env python3
"""Bit-exact and cycle-exact reference model of albite_fde at its ports."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numerics as nm
from layout import PLANS, estimator_words, egress_words


# Pipeline constants

L_FWD = 12
L_INV = 16
CAP_DELAY = 3
EST_ACC_DELAY = 15
EST_WEIGHT_DELAY = 33
COPY_DELAY = 4
EGRESS_DELAY = 7
FETCH_DEPTH = 8

# Grant trace: one line per cycle, the cycle and then, for every bank in
# this order, "-" or requestor:R|W:address. Requestors: cw capture write,
# fp0 to fp3 forward pass reads, fwb forward write-back, ip0 to ip3 and iwb
# the same for the inverse engine, eac accumulate read, ear its later ref
# reads, efr estimator FOUT fetch, ewt weight read, ecp copy step, ewr
# estimator write, rwr ref write,
# egr egress read. A cycle in reset reads "N reset".
BANKS = ["cap0", "cap1", "fe0", "fe1", "fe2", "fe3", "ie0", "ie1", "ie2", "ie3", "est0", "est1", "ref"]
BANK_WORDS = {bank: 128 for bank in BANKS}
BANK_WORDS["ref"] = 256

PAYLOAD_BEATS = {1: 4, 2: 1, 3: 1, 4: 128}
NOISE_FLOOR = 16


class SchedulerError(AssertionError):
    pass


class Frame:
    """A frame in capture, and once accepted, a block in the pipeline."""

    def __init__(self, kind, start_cycle):
        self.kind = kind
        self.start_cycle = start_cycle
        self.beats = 0
        self.slot = None
        self.lost = False
        self.largest = 0
        self.writes_outstanding = 0
        self.last_capture_write = -1
        self.payload = []
        self.packet_kind = None
        self.packet_length = None

        # set at acceptance
        self.number = None
        self.data_number = None
        self.accepted = None
        self.last_beat_cycle = None
        self.damage_before = False
        self.capture_loss = False
        self.estimator_loss = False

        # forward engine
        self.bypass = kind == "reference"
        self.forward_shift = [None] * 4
        self.forward_largest = [0] * 4
        self.forward_units_done = [0] * 4
        self.forward_last_writeback = [None] * 4
        self.forward_last_read = [None] * 4
        self.forward_exponent = None
        self.result_last_read = None

        # estimator
        self.retired = None

        # inverse engine and egress
        self.weights_valid = False
        self.weight_exponent = 0
        self.weight_fraction = 10
        self.inverse_shift = [None] * 4
        self.inverse_largest = [0] * 4
        self.inverse_units_done = [0] * 4
        self.inverse_last_writeback = [None] * 4
        self.inverse_last_read = [None] * 4
        self.egress_shift = None
        self.egress_last_read = None
        self.output_last_cycle = None
        self.output_symbols = []


class Lane:
    """One request sequencer: the block, pass, unit and step it is at."""

    def __init__(self):
        self.index = 0
        self.active = False
        self.pass_index = 0
        self.unit = 0
        self.step = 0
        self.reads = []
        self.last_grant = -100


class Engine:
    def __init__(self, inverse):
        self.inverse = inverse
        self.latency = L_INV if inverse else L_FWD
        self.first_lane = Lane()
        self.middle_lane = Lane()
        self.middle_lane.pass_index = 1
        self.last_completion = -100
        self.last_completion_lane = None
        self.prefix = "i" if inverse else "f"
        self.banks_a = ["ie0", "ie1"] if inverse else ["fe0", "fe1"]
        self.banks_b = ["ie2", "ie3"] if inverse else ["fe2", "fe3"]

    def source_banks(self, pass_index):
        return self.banks_b if pass_index == 2 else self.banks_a

    def destination_banks(self, pass_index):
        return self.banks_a if pass_index in (0, 2) else self.banks_b


class Request:
    def __init__(self, code, accesses, on_grant, completion=None):
        self.code = code
        self.accesses = accesses
        self.on_grant = on_grant
        self.completion = completion


class Model:
    def __init__(self, change_order=False, trace=None):
        self.change_order = change_order
        self.trace = trace
        self.memory = {bank: [None] * BANK_WORDS[bank] for bank in BANKS}
        self.reset_history = []
        self.outputs = {}
        self.cycle_index = 0
        self.bank_use = {bank: [] for bank in BANKS}
        self.all_blocks = []
        self.events = []
        # every weight pass's sequence, with its weights before the clamp by bin
        self.weight_passes = []
        self.largest_capture_wait = 0
        self.lost_beats = 0
        self.reset_state()

    # Reset

    def reset_state(self):
        self.in_reset = True
        self.ingress = []
        self.frame = None
        self.blocks = []
        self.data_blocks = []
        self.accepted_count = 0
        self.data_count = 0
        self.slot_owner = [None, None]
        self.capture_queue = {"cap0": [], "cap1": []}
        self.capture_wait = {"cap0": 0, "cap1": 0}
        self.capture_loss_pending = False
        self.damage_pending = False
        self.reservations = {}

        self.forward = Engine(False)
        self.inverse = Engine(True)
        self.egress_lane = Lane()

        self.estimator_index = 0
        self.estimator_mode = None
        self.estimator_step = 0
        self.estimator_last_grant = -100
        self.fetch_step = 0
        self.fetched = []
        self.estimator_block = None
        self.estimator_loss_pending = False
        self.sequence = None
        self.decide_from = None
        self.weight_pass = None
        self.retired_count = 0

        self.mask = 0
        self.noise = NOISE_FLOOR
        self.log2_count = 0
        self.mask_applied = False
        self.noise_applied = False
        self.reference_valid = False
        self.weights_valid = False
        self.weight_exponent = 0
        self.weight_fraction = 10
        self.shadow = {"mask": None, "noise": None, "count": None}

    # Memory access with the one-access-per-bank check

    def access(self, cycle_grants, bank, address, code, value=None):
        if bank in cycle_grants:
            raise SchedulerError("cycle %d: bank %s given to %s and %s" % (self.cycle_index, bank, cycle_grants[bank][0], code))
        if value is None:
            cycle_grants[bank] = (code, "R", address)
            data = self.memory[bank][address]
            # est and ref may be read before they are written (first block
            # of a sequence, no valid weights, no reference); the result is
            # then never used.
            if data is None and bank not in ("est0", "est1", "ref"):
                raise SchedulerError("cycle %d: %s reads unwritten %s[%d]" % (self.cycle_index, code, bank, address))
            return data
        cycle_grants[bank] = (code, "W", address)
        self.memory[bank][address] = value
        return None

    def reserve(self, cycle, bank, address, code, data_function, on_done=None):
        entry = (bank, address, code, data_function, on_done)
        self.reservations.setdefault(cycle, []).append(entry)

    # One cycle

    def cycle(self, rst_n, valid, last, user, data):
        t = self.cycle_index
        self.reset_history.append(rst_n)
        in_reset = t < 2 or not self.reset_history[t - 2]

        if in_reset:
            if not self.in_reset:
                self.events.append((t, "reset"))
            self.reset_state()
            for key in [key for key in self.outputs if key > t]:
                del self.outputs[key]
            if self.trace:
                self.trace.write("%d reset\n" % t)
            for bank in BANKS:
                self.bank_use[bank].append(0)
            self.cycle_index += 1
            return self.outputs.get(t)

        if self.in_reset:
            self.in_reset = False
            self.events.append((t, "end of reset"))

        if valid:
            self.ingress.append((t + 2, (last, user, data, t)))

        grants = {}
        self.schedule(t, grants)
        self.capture_cycle(t, grants)
        self.apply_shadows(t)

        if self.trace:
            fields = []
            for bank in BANKS:
                if bank in grants:
                    code, operation, address = grants[bank]
                    fields.append("%s:%s:%02x" % (code, operation, address))
                else:
                    fields.append("-")
            self.trace.write("%d %s\n" % (t, " ".join(fields)))
        for bank in BANKS:
            self.bank_use[bank].append(1 if bank in grants else 0)

        self.cycle_index += 1
        return self.outputs.get(t)

    # Scheduler

    def schedule(self, t, grants):
        # reserved accesses
        for bank, address, code, data_function, on_done in self.reservations.pop(t, []):
            if bank in grants:
                raise SchedulerError("cycle %d: reserved %s finds %s taken by %s" % (t, code, bank, grants[bank][0]))
            if code in ("ear",):
                data_function(self.access(grants, bank, address, code))
            else:
                self.access(grants, bank, address, code, data_function())
            if on_done:
                on_done(t)

        completions = {"f": False, "i": False}
        capture_granted = {"cap0": False, "cap1": False}

        def grant_capture(bank):
            queue = self.capture_queue[bank]
            if not queue or bank in grants:
                return
            address, value, frame, ready = queue[0]
            self.access(grants, bank, address, "cw", value)
            self.largest_capture_wait = max(self.largest_capture_wait, t - ready)
            queue.pop(0)
            frame.writes_outstanding -= 1
            frame.last_capture_write = t
            capture_granted[bank] = True

        def try_request(request, engine_key=None, lane_name=None):
            if request is None:
                return False
            if any(bank in grants for bank, _, _ in request.accesses):
                return False
            if request.completion:
                engine = self.forward if engine_key == "f" else self.inverse
                if engine.last_completion == t - 1 or completions[engine_key]:
                    return False
            for bank, address, extra in request.accesses:
                if extra is not None and extra(t):
                    return False
            values = [self.access(grants, bank, address, request.code) for bank, address, _ in request.accesses]
            if request.completion:
                completions[engine_key] = True
                engine = self.forward if engine_key == "f" else self.inverse
                engine.last_completion = t
                engine.last_completion_lane = lane_name
            request.on_grant(t, values)
            return True

        # estimator state before its request
        self.estimator_advance(t)

        # forward pass 0 and capture writes
        if self.change_order:
            # A capture head refused for two cycles wins over the pass-0 read.
            for bank in ("cap0", "cap1"):
                if self.capture_queue[bank] and self.capture_wait[bank] >= 2:
                    grant_capture(bank)
        try_request(self.forward_first_request(t), "f", "first")
        for bank in ("cap0", "cap1"):
            if not capture_granted[bank]:
                grant_capture(bank)

        # Inverse pass 0 gives way to a waiting pass 1 to 3 completion when
        # the engine's previous completion was its own, so that a backlog of
        # inverse work drains at line rate.
        inverse_middle = self.middle_request(self.inverse, t)
        inverse_first = self.inverse_first_request(t)
        middle_waiting = inverse_middle is not None and inverse_middle.completion
        if inverse_first is not None and inverse_first.completion and middle_waiting and self.inverse.last_completion_lane == "first":
            inverse_first = None
        try_request(inverse_first, "i", "first")
        try_request(self.weight_request(t))
        try_request(self.estimator_request(t))
        try_request(self.fetch_request(t))
        try_request(self.egress_request(t))
        try_request(self.middle_request(self.forward, t), "f", "middle")
        try_request(inverse_middle, "i", "middle")

        # capture wait counts
        for bank in ("cap0", "cap1"):
            if capture_granted[bank]:
                self.capture_wait[bank] = 0
            elif self.capture_queue[bank]:
                # The count holds the cycles in which the present head was
                # refused, saturates at 3 and clears when a head is granted.
                self.capture_wait[bank] = min(3, self.capture_wait[bank] + 1)

    # Forward pass 0 lane

    def forward_first_request(self, t):
        lane = self.forward.first_lane
        if not lane.active:
            if lane.index >= len(self.blocks):
                return None
            block = self.blocks[lane.index]
            if block.accepted >= t or block.writes_outstanding or block.last_capture_write >= t:
                return None
            if lane.index >= 2:
                older = self.blocks[lane.index - 2]
                if older.forward_last_read[3] is None or older.forward_last_read[3] >= t:
                    return None
            # "Finished" and "done" in the order table mean the last read step
            # was granted; "written back" means the last unit's second write.
            lane.active = True
            lane.unit = 0
            lane.step = 0
            lane.reads = []
            block.forward_shift[0] = 0 if block.bypass else nm.block_shift(block.largest)

        block = self.blocks[lane.index]
        plan = PLANS[(False, 0, lane.unit)]
        bank, local, _ = plan.read_steps[lane.step][0]
        bank_name = "cap%d" % bank
        address = block.slot * 64 + local
        completion = lane.step == 3

        def on_grant(cycle, values):
            lane.reads.append([values[0]])
            lane.last_grant = cycle
            if completion:
                self.complete_unit(self.forward, block, 0, lane.unit, lane.reads, cycle)
                lane.reads = []
                lane.step = 0
                lane.unit += 1
                if lane.unit == 32:
                    block.forward_last_read[0] = cycle
                    lane.active = False
                    lane.index += 1
            else:
                lane.step += 1

        return Request("fp0", [(bank_name, address, None)], on_grant, completion)

    # Inverse pass 0 lane, through the equalizer

    def inverse_first_request(self, t):
        lane = self.inverse.first_lane
        if not lane.active:
            if lane.index >= len(self.data_blocks):
                return None
            block = self.data_blocks[lane.index]
            if block.retired is None or block.retired >= t:
                return None
            if lane.index >= 2:
                older = self.data_blocks[lane.index - 2]
                if older.inverse_last_read[3] is None or older.inverse_last_read[3] >= t:
                    return None
            lane.active = True
            lane.unit = 0
            lane.step = 0
            lane.reads = []
            block.inverse_shift[0] = 0

        block = self.data_blocks[lane.index]
        plan = PLANS[(True, 0, lane.unit)]
        accesses = []
        for bank, local, _ in plan.read_steps[lane.step]:
            accesses.append(("fe%d" % (2 + bank), block.slot * 64 + local, None))
        bins = [2 * lane.unit + 64 * lane.step, 2 * lane.unit + 1 + 64 * lane.step]
        for bank, low_bin in enumerate(bins):
            accesses.append(("est%d" % bank, 64 + (low_bin >> 1), None))
        completion = lane.step == 1
        # During a weight pass a read waits for the write of its weight word
        # in an earlier cycle.
        if self.weight_active(t):
            index = 2 * lane.unit + lane.step
            written = self.weight_pass["written"] - (1 if self.weight_pass["written_cycle"] == t else 0)
            if written <= index:
                return None

        def on_grant(cycle, values):
            # The block keeps weights-valid, e_acc and F from its first
            # inverse pass-0 grant; the equalizer and egress use these.
            if lane.unit == 0 and lane.step == 0:
                block.weights_valid = self.weights_valid
                block.weight_exponent = self.weight_exponent
                block.weight_fraction = self.weight_fraction
            self.check_barrier(block.forward_last_writeback[3], cycle, "inverse pass 0 reads the forward result")
            equalized = []
            for bank in range(2):
                spectrum = nm.unpack_word(values[bank])
                if block.weights_valid:
                    weights = nm.unpack_word(values[2 + bank])
                else:
                    weights = ((0, 0), (0, 0))
                word = []
                for half in range(2):
                    z = nm.equalize(weights[half], spectrum[half], block.weight_fraction)
                    word.append((z[0], -z[1]))
                equalized.append(word)
            lane.reads.append(equalized)
            lane.last_grant = cycle
            if completion:
                self.complete_unit(self.inverse, block, 0, lane.unit, lane.reads, cycle)
                lane.reads = []
                lane.step = 0
                lane.unit += 1
                if lane.unit == 32:
                    block.inverse_last_read[0] = cycle
                    block.result_last_read = cycle
                    lane.active = False
                    lane.index += 1
            else:
                lane.step += 1

        # The weight words are read whether or not weights are valid, so
        # they may be unwritten after reset.
        return Request("ip0", accesses, on_grant, completion)

    # Passes 1 to 3 of either engine

    def middle_request(self, engine, t):
        # One lane per engine, so inverse passes 1 to 3 also finish a block
        # before the next block's pass 1, as the forward passes do.
        lane = engine.middle_lane
        blocks = self.data_blocks if engine.inverse else self.blocks
        if not lane.active:
            if lane.index >= len(blocks):
                return None
            block = blocks[lane.index]
            last_writeback = block.inverse_last_writeback if engine.inverse else block.forward_last_writeback
            previous = last_writeback[lane.pass_index - 1]
            if previous is None or previous >= t:
                return None
            if lane.pass_index == 1 and lane.index >= 2:
                older = blocks[lane.index - 2]
                released = older.egress_last_read if engine.inverse else older.result_last_read
                if released is None or released >= t:
                    return None
            lane.active = True
            lane.unit = 0
            lane.step = 0
            lane.reads = []
            largest = block.inverse_largest if engine.inverse else block.forward_largest
            shifts = block.inverse_shift if engine.inverse else block.forward_shift
            shifts[lane.pass_index] = 0 if block.bypass else nm.block_shift(largest[lane.pass_index - 1])

        block = blocks[lane.index]
        pass_index = lane.pass_index
        plan = PLANS[(engine.inverse, pass_index, lane.unit)]
        banks = engine.source_banks(pass_index)
        accesses = [(banks[bank], block_slot(engine, block) * 64 + local, None) for bank, local, _ in plan.read_steps[lane.step]]
        completion = lane.step == 1
        code = "%sp%d" % (engine.prefix, pass_index)

        def on_grant(cycle, values):
            last_writeback = block.inverse_last_writeback if engine.inverse else block.forward_last_writeback
            self.check_barrier(last_writeback[pass_index - 1], cycle, "%s reads before the previous pass's write-back" % code)
            lane.reads.append([nm.unpack_word(v) for v in values])
            lane.last_grant = cycle
            if completion:
                self.complete_unit(engine, block, pass_index, lane.unit, lane.reads, cycle)
                lane.reads = []
                lane.step = 0
                lane.unit += 1
                if lane.unit == 32:
                    last_read = block.inverse_last_read if engine.inverse else block.forward_last_read
                    last_read[pass_index] = cycle
                    lane.active = False
                    lane.unit = 0
                    if pass_index == 3:
                        lane.pass_index = 1
                        lane.index += 1
                    else:
                        lane.pass_index += 1
            else:
                lane.step += 1

        return Request(code, accesses, on_grant, completion)

    def check_barrier(self, last_writeback, cycle, message):
        if last_writeback is None or last_writeback >= cycle:
            raise SchedulerError("cycle %d: %s" % (cycle, message))

    # Unit completion: butterflies and reserved write-backs

    def complete_unit(self, engine, block, pass_index, unit, reads, cycle):
        plan = PLANS[(engine.inverse, pass_index, unit)]
        inputs = [[None] * 4 for _ in range(2)]

        if pass_index == 0 and not engine.inverse:
            for step_index, step in enumerate(plan.read_steps):
                word = reads[step_index][0]
                if word is None:
                    raise SchedulerError("cycle %d: pass 0 reads an unwritten capture word" % cycle)
                values = nm.unpack_word(word)
                for (bank, local, placements) in step:
                    for half, pair, k in placements:
                        inputs[pair][k] = values[half]
        else:
            for step_index, step in enumerate(plan.read_steps):
                for word_index, (bank, local, placements) in enumerate(step):
                    values = reads[step_index][word_index]
                    for half, pair, k in placements:
                        inputs[pair][k] = values[half]

        shifts = block.inverse_shift if engine.inverse else block.forward_shift
        largest = block.inverse_largest if engine.inverse else block.forward_largest
        units_done = block.inverse_units_done if engine.inverse else block.forward_units_done
        if pass_index > 0 and units_done[pass_index - 1] != 32:
            raise SchedulerError("cycle %d: pass %d computes before pass %d is complete" % (cycle, pass_index, pass_index - 1))

        outputs = [None, None]
        for pair in range(2):
            if block.bypass:
                outputs[pair] = list(inputs[pair])
                continue
            base = plan.positions[pair][0]
            twiddles = [nm.twiddle_index(pass_index, base, k) for k in (1, 2, 3)]
            outputs[pair] = nm.butterfly(inputs[pair], shifts[pass_index], twiddles)
            for value in outputs[pair]:
                largest[pass_index] = max(largest[pass_index], nm.magnitude(value))
        units_done[pass_index] += 1

        banks = engine.destination_banks(pass_index)
        slot = block_slot(engine, block)
        code = "%swb" % engine.prefix
        last_writeback = block.inverse_last_writeback if engine.inverse else block.forward_last_writeback
        for step_index, step in enumerate(plan.write_steps):
            for bank, local, placements in step:
                halves = [None, None]
                for half, pair, k in placements:
                    halves[half] = outputs[pair][k]
                word = nm.pack_word(halves[0], halves[1])
                self.reserve(cycle + engine.latency + step_index, banks[bank], slot * 64 + local, code, (lambda w=word: w))
        if units_done[pass_index] == 32:
            last_writeback[pass_index] = cycle + engine.latency + 1
            if pass_index == 3:
                exponent = sum(shifts)
                if engine.inverse:
                    block.egress_shift = block.weight_exponent + 1 - block.forward_exponent - exponent
                else:
                    block.forward_exponent = exponent

    # Estimator

    def estimator_advance(self, t):
        # A block is reached in the first cycle after its last pass-3
        # write-back and after the previous block's retirement. A data block
        # retires in that cycle, and another block may request its first
        # step in it.
        if self.estimator_mode is None:
            index = self.estimator_index
            if index >= len(self.blocks):
                return
            block = self.blocks[index]
            if block.forward_last_writeback[3] is None or block.forward_last_writeback[3] >= t:
                return
            if index > 0 and self.blocks[index - 1].retired >= t:
                return
            self.estimator_block = block
            self.estimator_step = 0
            self.fetch_step = 0
            self.fetched = []

            if block.kind == "data":
                # The abandoning data block itself carries the flag.
                if self.sequence is not None:
                    self.events.append((t, "sequence abandoned"))
                    self.estimator_loss_pending = True
                    self.sequence = None
                block.estimator_loss = self.estimator_loss_pending
                self.estimator_loss_pending = False
                self.retire(block, t)
                return

            if block.kind == "reference":
                if self.sequence is not None:
                    self.sequence["damaged"] = True
                self.estimator_mode = "copy"
                return

            if self.sequence is None:
                self.sequence = {
                    "log2_count": self.log2_count,
                    "count": 0,
                    "damaged": False,
                    "exponent": block.forward_exponent,
                    "previous_exponent": block.forward_exponent,
                }
            sequence = self.sequence
            sequence["count"] += 1
            sequence["first"] = sequence["count"] == 1
            # Any frame discarded or lost since the previous accepted block
            # damages the sequence that this block opens or joins.
            sequence["damaged"] = sequence["damaged"] or block.damage_before
            sequence["previous_exponent"] = sequence["exponent"]
            if not sequence["first"]:
                sequence["exponent"] = max(sequence["exponent"], block.forward_exponent)
            sequence["largest"] = 0
            self.estimator_mode = "accumulate"
            return

        # The last block of a sequence is decided in the first cycle after its
        # last accumulator write in which the waits below are over, and it
        # retires then. Written weights are computed by the weight pass in
        # the background while the estimator goes on with the next block.
        if self.estimator_mode == "decide" and t >= self.decide_from:
            # Weights wait until every earlier data block has read its
            # last weights, because they are written in place.
            earlier = [block for block in self.data_blocks if block.retired is not None]
            if earlier:
                last_read = earlier[-1].inverse_last_read[0]
                if last_read is None or last_read >= t:
                    return
            # One weight pass at a time, and a mask or noise value that the
            # end of the previous pass lets apply is in place first.
            if self.weight_pass is not None and (self.weight_pass["done"] is None or t < self.weight_pass["done"] + 3):
                return
            self.weight_pass = None
            sequence = self.sequence
            ready = self.reference_valid and self.mask_applied and self.noise_applied and not sequence["damaged"]
            if ready:
                sequence["fraction"] = nm.weight_fraction_bits(sequence["largest"])
                # Data blocks after the sequence read each weight word once
                # it is written, so weights-valid is set now.
                sequence["weights"] = {}
                self.weight_passes.append(sequence)
                self.weight_pass = {"sequence": sequence, "step": 0, "last_grant": -100, "done": None, "written": 0, "written_cycle": -1}
                self.weights_valid = True
                self.events.append((t, "weights valid"))
                self.sequence = None
                self.retire(self.estimator_block, t)
            else:
                self.events.append((t, "weights withheld"))
                self.estimator_loss_pending = True
                self.sequence = None
                self.retire(self.estimator_block, t)

    def weight_active(self, t):
        """The weight pass counts as active up to its last weight write."""
        weight_pass = self.weight_pass
        return weight_pass is not None and (weight_pass["done"] is None or weight_pass["done"] >= t)

    def retire(self, block, cycle):
        block.retired = cycle
        self.retired_count += 1
        self.estimator_index += 1
        self.estimator_mode = None
        self.estimator_block = None

    def fetch_request(self, t):
        # The FOUT words of a step are fetched up to FETCH_DEPTH steps ahead
        # of the step itself, so the step lane, which the four ref cycles of
        # a step pace, rides out the forward write-backs on fe pair B.
        if self.estimator_mode not in ("accumulate", "copy") or self.fetch_step >= 64:
            return None
        # The depth counts steps granted before this cycle.
        steps_before = self.estimator_step - (1 if self.estimator_last_grant == t else 0)
        if self.fetch_step - steps_before >= FETCH_DEPTH:
            return None
        block = self.estimator_block
        step = self.fetch_step
        accesses = [("fe%d" % (2 + bank), block.slot * 64 + local, None) for bank, local in estimator_words(2 * step_word(step))]

        def on_grant(cycle, values):
            self.check_barrier(block.forward_last_writeback[3], cycle, "the estimator reads the forward result")
            self.fetched.append((cycle, values))
            self.fetch_step += 1
            if step == 63:
                block.result_last_read = cycle

        return Request("efr", accesses, on_grant)

    def estimator_request(self, t):
        mode = self.estimator_mode
        if mode not in ("accumulate", "copy") or self.estimator_step >= 64:
            return None
        # Steps come at most once in four cycles, one bin a cycle, which
        # matches the four ref cycles of a step. A step needs its FOUT
        # words fetched in an earlier cycle.
        if t < self.estimator_last_grant + 4:
            return None
        if not self.fetched or self.fetched[0][0] >= t:
            return None
        block = self.estimator_block
        step = self.estimator_step
        first_bin = 2 * step_word(step)
        last_step = step == 63
        fout_words = [nm.unpack_word(value) for value in self.fetched[0][1]]

        if mode == "copy":
            def on_grant(cycle, values):
                self.fetched.pop(0)
                order = [(0, 0, first_bin), (0, 1, first_bin + 128), (1, 0, first_bin + 1), (1, 1, first_bin + 129)]
                for index, (bank, half, label) in enumerate(order):
                    # The reference passed the engine unchanged, so the value
                    # read for bin label f sits at position digitrev(f),
                    # which is the bin that the host sent it for.
                    address = nm.digitrev(label)
                    value = nm.pack_complex(fout_words[bank][half])
                    done = self.copy_done if (last_step and index == 3) else None
                    self.reserve(cycle + COPY_DELAY + index, "ref", address, "rwr", (lambda v=value: v), done)
                self.estimator_granted(cycle)

            return Request("ecp", [], on_grant)

        # accumulate step
        # The first block of a sequence does not read the accumulators. It
        # writes accumulators that the previous sequence's weight pass may
        # not have read yet, so it stays behind that pass, and its write must
        # not meet a weight write.
        sequence = self.sequence
        weight_pass = self.weight_pass
        if self.weight_active(t) and weight_pass["step"] <= step:
            return None
        for entry in self.reservations.get(t + EST_ACC_DELAY, []):
            if entry[0] == "est0":
                return None

        reference_bins = [first_bin, first_bin + 128, first_bin + 1, first_bin + 129]

        def ref_busy(cycle):
            for offset in (1, 2, 3):
                for entry in self.reservations.get(cycle + offset, []):
                    if entry[0] == "ref":
                        return True
            return False

        accesses = []
        if not sequence["first"]:
            accesses += [("est0", first_bin >> 1, None), ("est1", first_bin >> 1, None)]
        accesses.append(("ref", reference_bins[0], ref_busy))

        def on_grant(cycle, values):
            self.fetched.pop(0)
            accumulators = values[:2]
            references = [values[-1]]

            def collect(value):
                references.append(value)

            for offset in (1, 2, 3):
                self.reserve(cycle + offset, "ref", reference_bins[offset], "ear", collect)

            def result(bank):
                word = []
                for half in range(2):
                    reference_word = references[2 * bank + half]
                    reference = nm.unpack_complex(reference_word if reference_word is not None else 0)
                    term = nm.accumulate_term(fout_words[bank][half], reference, sequence["log2_count"])
                    if sequence["first"]:
                        value = term
                    else:
                        previous = nm.unpack_word(accumulators[bank])[half]
                        value, _ = nm.accumulate(previous, sequence["previous_exponent"], term, block.forward_exponent)
                    sequence["largest"] = max(sequence["largest"], nm.magnitude(value))
                    word.append(value)
                return nm.pack_word(word[0], word[1])

            for bank in range(2):
                done = self.accumulate_done if (last_step and bank == 1) else None
                self.reserve(cycle + EST_ACC_DELAY, "est%d" % bank, first_bin >> 1, "ewr", (lambda b=bank: result(b)), done)
            self.estimator_granted(cycle)

        return Request("eac", accesses, on_grant)

    def weight_request(self, t):
        weight_pass = self.weight_pass
        if not self.weight_active(t) or weight_pass["step"] >= 64:
            return None
        if t < weight_pass["last_grant"] + 4:
            return None
        step = weight_pass["step"]
        first_bin = 2 * step_word(step)
        last_step = step == 63
        sequence = weight_pass["sequence"]
        accesses = [("est0", first_bin >> 1, None), ("est1", first_bin >> 1, None)]

        def on_grant(cycle, values):
            if step == 0:
                self.weight_exponent = sequence["exponent"]
                self.weight_fraction = sequence["fraction"]
            for bank in range(2):
                accumulators = nm.unpack_word(values[bank])
                halves = []
                for half in range(2):
                    frequency = first_bin + bank + 128 * half
                    occupied = (self.mask >> frequency) & 1
                    arguments = (accumulators[half], sequence["exponent"], sequence["fraction"], self.noise, occupied)
                    sequence["weights"][frequency] = nm.weight_unclamped(*arguments)
                    halves.append(nm.weight(*arguments))
                word = nm.pack_word(halves[0], halves[1])
                done = self.weights_done if (last_step and bank == 1) else (self.weight_written if bank == 1 else None)
                self.reserve(cycle + EST_WEIGHT_DELAY, "est%d" % bank, 64 + (first_bin >> 1), "ewr", (lambda w=word: w), done)
            weight_pass["last_grant"] = cycle
            weight_pass["step"] += 1

        return Request("ewt", accesses, on_grant)

    def estimator_granted(self, cycle):
        self.estimator_last_grant = cycle
        self.estimator_step += 1

    def accumulate_done(self, cycle):
        sequence = self.sequence
        if sequence["count"] == 1 << sequence["log2_count"]:
            self.estimator_mode = "decide"
            self.decide_from = cycle + 1
        else:
            self.retire(self.estimator_block, cycle)

    def weight_written(self, cycle):
        self.weight_pass["written"] += 1
        self.weight_pass["written_cycle"] = cycle

    def weights_done(self, cycle):
        self.weight_written(cycle)
        self.events.append((cycle, "weights written"))
        self.weight_pass["done"] = cycle

    def copy_done(self, cycle):
        self.reference_valid = True
        self.retire(self.estimator_block, cycle)

    # Egress

    def egress_request(self, t):
        lane = self.egress_lane
        if not lane.active:
            if lane.index >= len(self.data_blocks):
                return None
            block = self.data_blocks[lane.index]
            if block.inverse_last_writeback[3] is None or block.inverse_last_writeback[3] >= t:
                return None
            lane.active = True
            lane.step = 0
        # One step a two cycles at most, since a step makes two beats.
        if t < lane.last_grant + 2:
            return None

        block = self.data_blocks[lane.index]
        step = lane.step
        words = egress_words(step)
        accesses = [("ie%d" % (2 + bank), block.slot_inverse * 64 + local, None) for bank, local in words]

        def on_grant(cycle, values):
            self.check_barrier(block.inverse_last_writeback[3], cycle, "egress reads before the last write-back")
            user = (int(block.capture_loss or block.estimator_loss) << 1) | int(block.weights_valid)
            for beat, value in enumerate(values):
                pair = nm.unpack_word(value)
                symbols = [nm.egress_scale(result, block.egress_shift) for result in pair]
                block.output_symbols.extend(symbols)
                data = nm.pack_word(symbols[0], symbols[1])
                last = step == 55 and beat == 1
                self.outputs[cycle + EGRESS_DELAY + beat] = (1, int(last), user, data)
            lane.last_grant = cycle
            lane.step += 1
            if lane.step == 56:
                block.egress_last_read = cycle
                block.output_last_cycle = cycle + EGRESS_DELAY + 1
                lane.active = False
                lane.index += 1

        return Request("egr", accesses, on_grant)

    # Capture

    def capture_cycle(self, t, grants):
        # A beat in cycle n is decoded in n+2: framing, queues, tlast
        # checks, shadows and acceptance all happen in that cycle, so the
        # write may be granted from n+3.
        if not self.ingress or self.ingress[0][0] != t:
            return
        _, (last, user, data, beat_cycle) = self.ingress.pop(0)

        if self.frame is None:
            if user & 1:
                frame = Frame("config", t)
                frame.packet_kind = data & 0xF
                frame.packet_length = (data >> 8) & 0xFF
                if frame.packet_kind == 4:
                    self.take_slot(frame, t)
            else:
                frame = Frame("training" if user & 2 else "data", t)
                self.take_slot(frame, t)
            self.frame = frame
            frame.beats = 1
            if frame.kind != "config":
                self.capture_write(frame, 0, data)
        else:
            frame = self.frame
            index = frame.beats
            frame.beats += 1
            if frame.kind != "config":
                self.capture_write(frame, index, data)
            elif frame.packet_kind == 4:
                self.capture_write(frame, index - 1, data)
            elif len(frame.payload) < 4:
                frame.payload.append(data)

        if last:
            frame.last_beat_cycle = beat_cycle
            self.frame = None
            self.end_frame(frame, t)

    def take_slot(self, frame, t):
        # The slot is the number of accepted blocks mod 2, the same as the
        # forward slot. A reference takes it at its header when the kind is
        # 4, whatever the length field, and gives it back if rejected.
        slot = self.accepted_count % 2
        owner = self.slot_owner[slot]
        if owner is not None and (owner.forward_last_read[0] is None or owner.forward_last_read[0] >= t):
            frame.lost = True
            self.events.append((t, "capture slot busy"))
            return
        frame.slot = slot
        self.slot_owner[slot] = frame

    def capture_write(self, frame, index, data):
        if frame.lost or index >= 128 or index < 0:
            return
        # Beat b goes to bank b[0] ^ b[5], so the four beats that a pass-0
        # unit reads alternate between the banks.
        bank = "cap%d" % ((index ^ (index >> 5)) & 1)
        # The queue may take a beat in the cycle its head is granted. Beats
        # already queued for a frame that is later discarded are still
        # written; the slot is free by then.
        queue = self.capture_queue[bank]
        if len(queue) >= 2:
            frame.lost = True
            self.lost_beats += 1
            self.events.append((self.cycle_index, "beat lost, capture queue full"))
            return
        queue.append((frame.slot * 64 + (index >> 1), data, frame, self.cycle_index + 1))
        frame.writes_outstanding += 1
        if frame.kind != "config":
            for value in nm.unpack_word(data):
                frame.largest = max(frame.largest, nm.magnitude(value))

    def release_slot(self, frame):
        if frame.slot is not None and self.slot_owner[frame.slot] is frame:
            self.slot_owner[frame.slot] = None

    def end_frame(self, frame, t):
        if frame.kind == "config":
            kind = frame.packet_kind
            valid = kind in PAYLOAD_BEATS and frame.packet_length == PAYLOAD_BEATS[kind] and frame.beats == PAYLOAD_BEATS[kind] + 1
            if kind == 4 and frame.lost:
                self.frame_lost(frame, t, "reference lost")
            elif not valid:
                self.release_slot(frame)
                self.capture_loss_pending = True
                self.events.append((t, "packet rejected"))
            elif kind == 4:
                frame.kind = "reference"
                frame.bypass = True
                self.accept(frame, t)
            else:
                self.write_shadow(frame, t)
            return

        if frame.lost:
            self.frame_lost(frame, t, "frame lost for a capture slot or a beat")
        elif frame.beats != 128:
            self.frame_lost(frame, t, "frame discarded for its length")
        else:
            self.accept(frame, t)

    def frame_lost(self, frame, t, reason):
        # A rejected configuration packet, a reference of the wrong length
        # included, only flags the next block; these damage a sequence too.
        self.release_slot(frame)
        self.capture_loss_pending = True
        self.damage_pending = True
        self.events.append((t, reason))

    def accept(self, frame, t):
        frame.number = self.accepted_count
        frame.accepted = t
        frame.damage_before = self.damage_pending
        self.damage_pending = False
        self.accepted_count += 1
        self.blocks.append(frame)
        self.all_blocks.append(frame)
        if frame.kind == "data":
            frame.data_number = self.data_count
            frame.slot_inverse = self.data_count % 2
            self.data_count += 1
            frame.capture_loss = self.capture_loss_pending
            self.capture_loss_pending = False
            self.data_blocks.append(frame)

    def write_shadow(self, frame, t):
        register = {1: "mask", 2: "noise", 3: "count"}[frame.packet_kind]
        if self.shadow[register] is not None:
            self.capture_loss_pending = True
            self.events.append((t, "%s packet rejected, shadow pending" % register))
            return
        if register == "mask":
            value = 0
            for index, beat in enumerate(frame.payload):
                value |= beat << (64 * index)
        elif register == "noise":
            value = max(NOISE_FLOOR, frame.payload[0] & 0xFFFFFF)
        else:
            value = frame.payload[0] & 3
        self.shadow[register] = (value, self.accepted_count)

    def apply_shadows(self, t):
        # A shadow whose tag is already reached is applied in the cycle it is
        # written, otherwise in the cycle of the retirement that reaches it,
        # and the value is used from the next cycle. A packet is rejected if
        # its shadow was pending before this cycle's apply.
        for register, entry in self.shadow.items():
            if entry is None or self.retired_count < entry[1]:
                continue
            # Mask and noise wait while a weight pass reads them.
            if register != "count" and self.weight_active(t):
                continue
            value = entry[0]
            if register == "mask":
                self.mask = value
                self.mask_applied = True
            elif register == "noise":
                self.noise = value
                self.noise_applied = True
            else:
                self.log2_count = value
            self.shadow[register] = None


def step_word(step):
    """Word of bins f and f+128 (f = 2 * word) that estimator step s takes. The steps go in the
    order in which inverse pass 0 reads the weights, so a data block can follow a weight pass."""
    return 32 * (step & 1) + (step >> 1)


def block_slot(engine, block):
    return block.slot_inverse if engine.inverse else block.slot


# Running a stimulus

def run(stimulus, **options):
    """stimulus: list of (rst_n, valid, last, user, data) per cycle."""
    model = Model(**options)
    outputs = []
    for beat in stimulus:
        outputs.append(model.cycle(*beat))
    return model, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["report", "selftest"])
    parser.add_argument("--grants", metavar="FILE", help="write every bank's grant in the report's line-rate run, one line per cycle")
    parser.add_argument("--output", help="write the report to this file as well")
    arguments = parser.parse_args()

    import report
    if arguments.command == "selftest":
        report.selftest()
    else:
        text = report.report(arguments.grants)
        print(text, end="")
        if arguments.output:
            with open(arguments.output, "w") as handle:
                handle.write(text)


if __name__ == "__main__":
    main()
