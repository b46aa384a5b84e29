#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the bench's test cases from the reference model
# ============================================================================

import argparse
import filecmp
import math
import os
import random
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cie_model import (ABORT, ABORT_MARK_BIT, ALL_CHANNELS, ARMED, CELLS, CHANNEL_BITS, CHANNELS, CLEAR, CONTROL,
                       DRAIN, DRIFT, DROPS, EPOCH_TIME, EPOCHS, FINISH, HYPOTHESES, IDLE, Integration,
                       LATENCY, LOAD, LOAD_CYCLES, MASK32, MISSED_STEP_BIT, NAV_BASE, NAV_WORDS, PARAMETERS,
                       Partition, PARTITIONS, REFUSED_WRITE_BIT, RUN, REVISION, REVISION_VALUE, RegisterFile, SAMPLES_PER_EPOCH,
                       SATURATION_BIT, SPACING, SPE, START, STATUS, TAP_BITS, TAPS, WORDS, accept_edges,
                       bit_addresses, bitptr_address, doppler_address, nav_address, rate_address)
from case_files import (ABSOLUTE, CORE_RESET, CUT, FIGURE, NO_DRAIN, Pattern, READ, REG_RESET,
                        RELATIVE, RUN_CASE, RUN_PROCEDURE, WRITE, encode_ready, encode_sample,
                        program_line, write_run)

# global channels of the highest local channel, one in each partition
TOP_LOCAL = [PARTITIONS * (CHANNELS - 1) + partition for partition in range(PARTITIONS)]

# clk_core period of the bench (its +period_ns default), for reset timing
CORE_PERIOD_PS = 8510

# Edges from the cycle at which the bench starts a command write to the
# edge at which the core can have acted on it: up to two clk_reg cycles to
# raise the request level, two or three clk_core cycles to synchronize it
# and a few to reach the sequencer.
COMMAND_WINDOW = (1, 24)

# Edges from the edge at which the core performs one register access to the
# one at which it performs the access written right after it: the
# acknowledge takes two or three clk_reg cycles back, the host lowers and
# raises its request within two more, the acknowledge level must have
# fallen, and the request takes up to three clk_core cycles to cross.
FOLLOW_WINDOW = (6, 34)

# CLEAR writes zero to every cell, so it lasts at least that many cycles
CLEAR_CYCLES = CELLS // 2

# host's view of the sequencer while a register program runs
HOST_IDLE, HOST_LOAD, HOST_CLEAR = range(3)

# bench procedures, numbered as in the bench
PROCEDURES = {
    "core_reset_write": 1,
    "core_reset_read": 2,
    "core_reset_nav": 3,
    "reg_reset_write": 4,
    "reg_reset_read": 5,
    "reg_reset_nav": 6,
    "both_resets": 7,
}


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, description):
        self.description = description
        self.setup = []
        self.stream = None
        self.stream_lines = []
        self.ready_lines = []
        self.actions = []
        self.status = []
        self.drain_mode = NO_DRAIN
        self.anchor_low = 0
        self.anchor_high = 0
        self.words = []
        self.edges = []
        self.watchdog = 0
        self.free_start = False


class Run:
    """A bench run: cases and bench procedures in order, over one model state."""

    def __init__(self, name):
        self.name = name
        self.registers = RegisterFile()
        self.cases = []
        self.steps = []
        self.host_begin()

    # register programs
    def program(self, operations):
        lines = []
        for operation in operations:
            kind = operation[0]
            self.host_step(NAV_BASE <= operation[1] < NAV_BASE + NAV_WORDS)
            if kind == "write":
                _, address, data = operation
                if address == CONTROL:
                    self.host_command(data)
                else:
                    self.registers.write(address, data, in_load=self.host_in_load(address))
                lines.append(program_line(WRITE, 0, address, data))
            elif kind == "read":
                address = operation[1]
                value = self.host_read(address)
                lines.append(program_line(READ, 0, address, value, value))
            elif kind == "expect":
                _, address, low, high, mask = operation
                lines.append(program_line(READ, 0, address, low, high, mask))
            else:
                raise ValueError(kind)
        return lines

    # The sequencer as far as a register program can time it. Each access
    # after START is placed within FOLLOW_WINDOW of the one before, and a
    # NAV access in LOAD waits until the end of LOAD's reads.
    def host_begin(self):
        self.host = HOST_IDLE
        self.host_edges = None

    def host_step(self, nav):
        if self.host_edges is None:
            return
        earliest, latest = self.host_edges
        earliest += FOLLOW_WINDOW[0]
        latest += FOLLOW_WINDOW[1]
        if nav and self.host == HOST_LOAD and earliest < LOAD_CYCLES:
            earliest = max(earliest, LOAD_CYCLES)
            latest += LOAD_CYCLES
        self.host_edges = (earliest, latest)

    def host_in_load(self, address):
        """Whether the core takes a write to `address` in LOAD. A parameter
        write that may land on either side of LOAD's end has no outcome that
        the model can give."""
        if self.host != HOST_LOAD or address not in PARAMETERS:
            return False
        earliest, latest = self.host_edges
        if latest < LOAD_CYCLES:
            return True
        if earliest > LOAD_CYCLES:
            return False
        raise ValueError(f"a write to 0x{address:04x} after START that may meet either side of ARMED")

    def host_certain(self, limit):
        return self.host_edges[1] < limit

    def host_command(self, data):
        if self.host == HOST_IDLE:
            if data & START:
                self.host = HOST_LOAD
                self.host_edges = (0, 0)
                self.registers.status = {STATUS: LOAD, DROPS: 0, LATENCY: 0, EPOCH_TIME: 0}
                self.registers.start()
            return
        if self.host == HOST_LOAD and data & (ABORT | FINISH):
            # ABORT alone leads through FLUSH to CLEAR from LOAD and from ARMED alike
            if not self.host_certain(LOAD_CYCLES) and (data & (ABORT | FINISH)) != ABORT:
                raise ValueError("a command after START that may meet ARMED")
            # FINISH in LOAD is ignored, ABORT leads through FLUSH to CLEAR
            if data & ABORT:
                self.host = HOST_CLEAR
                self.host_edges = (0, 0)
                self.registers.status[STATUS] = CLEAR

    def host_read(self, address):
        if address == STATUS and self.host == HOST_LOAD and not self.host_certain(LOAD_CYCLES):
            raise ValueError("a STATUS read after START that may meet ARMED")
        if address == STATUS and self.host == HOST_CLEAR and not self.host_certain(CLEAR_CYCLES):
            raise ValueError("a STATUS read after ABORT that may meet IDLE")
        return self.registers.read(address)

    def host_end(self, stream):
        if self.host == HOST_LOAD and not stream:
            raise ValueError("START with no stream and no ABORT leaves the bench waiting for IDLE")
        if self.host == HOST_CLEAR:
            if stream:
                raise ValueError("ABORT in LOAD ahead of a stream that waits for ARMED")
            self.registers.status[STATUS] = IDLE
        self.host_begin()

    def procedure(self, name):
        self.steps.append((RUN_PROCEDURE, PROCEDURES[name], name))
        # the procedures leave parameters and nav words that the model does not follow
        self.registers.reset_core()
        self.registers.forget()

    def case(self, description, setup=(), stream=None, ready=None, relative=False,
             actions=(), command=None, core_reset=None, reg_resets=(), extra_status=(),
             figures=False, after_start=(), start=None, follows_start=False):
        """Adds one case and runs the model over it.

        actions: (cycle, operation) register accesses during the stream.
        command: (FINISH or ABORT, cycle) written in ARMED or RUN.
        start: cycle at which START is written during the stream, which then
        starts in IDLE; by default setup ends with START and the stream
        starts in ARMED.
        core_reset: (cycle, offset_ps, length_ps) of rst_core_n during the stream.
        reg_resets: list of the same for rst_reg_n.
        after_start: accesses right after START, while LOAD reads the nav words.
        follows_start: the command is written right after the START among
        the actions, so that it acts within FOLLOW_WINDOW of it.
        """
        case = Case(description)
        number = len(self.cases) + 1
        self.steps.append((RUN_CASE, number, description))
        self.cases.append(case)
        case.setup = self.program(setup)
        if stream is None:
            case.status = self.program(extra_status)
            self.host_end(False)
            case.watchdog = 20000
            return case

        if start is None:
            case.setup += self.program([("write", CONTROL, START)] + list(after_start))
            self.host_end(True)
        else:
            case.free_start = True
            if after_start:
                raise ValueError("accesses after a START among the actions go into the actions")
            self.registers.start()
        case.stream = stream
        samples = [None if sample and sample[0] == "idle" else sample for sample in stream.expand()]
        case.stream_lines = stream.lines(encode_sample)
        ready = ready or Pattern().drive(1, 1)
        case.ready_lines = ready.lines(encode_ready)
        ready_values = ready.expand()

        # integration for every edge at which a command may act
        snapshot = RegisterFile()
        snapshot.values = dict(self.registers.values)
        snapshot.nav = list(self.registers.nav)
        if start is None:
            starts = [None]
        else:
            starts = list(range(start + COMMAND_WINDOW[0], start + COMMAND_WINDOW[1] + 1))
        if follows_start and (start is None or command is None or command[1] != start):
            raise ValueError("a command that follows START needs START and itself at one cycle")

        def effects(start_edge):
            if command is None:
                return [None]
            if follows_start:
                return range(start_edge + FOLLOW_WINDOW[0], start_edge + FOLLOW_WINDOW[1] + 1)
            return range(command[1] + COMMAND_WINDOW[0], command[1] + COMMAND_WINDOW[1] + 1)

        outcomes = []
        for start_edge in starts:
            for effect in effects(start_edge):
                integration = Integration(snapshot)
                integration.run(samples, command[0] if command else None, effect, start_edge)
                outcomes.append(integration)
        first = outcomes[0]

        # register accesses during the stream
        for cycle, operation in actions:
            kind = operation[0]
            if kind == "write":
                _, address, data = operation
                if address != CONTROL:
                    self.check_nav_write(outcomes, snapshot, address, data)
                    self.registers.write(address, data, in_load=self.action_in_load(cycle, starts, address))
                line = program_line(WRITE, cycle, address, data)
            elif kind == "read":
                value = self.registers.read(operation[1])
                line = program_line(READ, cycle, operation[1], value, value)
            elif kind == "expect":
                _, address, low, high, mask = operation
                line = program_line(READ, cycle, address, low, high, mask)
            else:
                raise ValueError(kind)
            case.actions.append(line)
        if start is not None:
            case.actions.append(program_line(WRITE, start, CONTROL, START))
        if command is not None:
            case.actions.append(program_line(WRITE, command[1], CONTROL, command[0]))
        for cycle, offset, length in reg_resets:
            case.actions.append(program_line(REG_RESET, cycle, 0, offset, length))
        case.actions.sort(key=lambda line: int(line.split("_")[1], 16))

        # readout
        drains = all(outcome.ended and not (command and command[0] == ABORT and outcome.command_taken)
                     for outcome in outcomes)
        if core_reset is not None:
            cycle, offset, length = core_reset
            case.actions.append(program_line(CORE_RESET, cycle, 0, offset, length))
            case.actions.sort(key=lambda line: int(line.split("_")[1], 16))
            if not first.ended or first.first_edge + 1 > cycle:
                drains = False
        if drains:
            case.words = first.words()
            for outcome in outcomes[1:]:
                if outcome.words() != case.words:
                    raise ValueError(f"{description}: drained sums depend on when a command acts")
            anchors = [outcome.first_edge + 1 for outcome in outcomes]
            if relative:
                case.drain_mode = RELATIVE
                case.anchor_low, case.anchor_high = min(anchors), max(anchors)
                case.edges = accept_edges(0, ready_values)
            else:
                if len(set(anchors)) != 1:
                    raise ValueError(f"{description}: an absolute drain needs a fixed start")
                case.drain_mode = CUT if core_reset is not None else ABSOLUTE
                case.anchor_low = case.anchor_high = anchors[0]
                case.edges = accept_edges(anchors[0], ready_values)
            end = max(case.edges) + (case.anchor_high if relative else 0)
        else:
            end = len(samples)
        case.watchdog = max(end, len(samples)) + 30000

        # status after the drain, or after the clear that a reset or an abort leads to
        if core_reset is not None:
            # samples after the release meet CLEAR and IDLE and are not counted
            self.registers.reset_core()
            status = [("read", address) for address in (STATUS, DROPS, LATENCY, EPOCH_TIME)]
            status += [("read", address) for address in sorted(PARAMETERS)]
            case.status = self.program(status + list(extra_status))
            return case
        ranges = {}
        for name, values in (("status", [IDLE | outcome.flags for outcome in outcomes]),
                             ("drops", [outcome.drops for outcome in outcomes]),
                             ("latency", [outcome.latency for outcome in outcomes]),
                             ("epoch_time", [outcome.epoch_time for outcome in outcomes])):
            ranges[name] = (min(values), max(values))
        if ranges["status"][0] != ranges["status"][1]:
            raise ValueError(f"{description}: STATUS depends on when a command acts")
        refused = REFUSED_WRITE_BIT if self.registers.refused else 0
        status = [("expect", STATUS, *(value | refused for value in ranges["status"]), MASK32),
                  ("expect", DROPS, *ranges["drops"], MASK32)]
        case.status = self.program(status)
        kind = FIGURE if figures else READ
        case.status.append(program_line(kind, 0, LATENCY, *ranges["latency"]))
        case.status.append(program_line(kind, 0, EPOCH_TIME, *ranges["epoch_time"]))
        case.status += self.program(extra_status)
        self.registers.status = {
            STATUS: ranges["status"][0],
            DROPS: ranges["drops"][0] if ranges["drops"][0] == ranges["drops"][1] else None,
            LATENCY: ranges["latency"][0] if ranges["latency"][0] == ranges["latency"][1] else None,
            EPOCH_TIME: ranges["epoch_time"][0] if ranges["epoch_time"][0] == ranges["epoch_time"][1] else None,
        }
        case.model = first
        return case

    @staticmethod
    def action_in_load(cycle, starts, address):
        """Whether a write to `address` written at `cycle` is performed in
        LOAD after a START that the core takes at one of `starts`. No
        outcome is given for a parameter write that may land either inside
        LOAD or outside it."""
        if address not in PARAMETERS:
            return False
        first, last = cycle + COMMAND_WINDOW[0], cycle + COMMAND_WINDOW[1]
        inside = [start_edge is not None and first > start_edge and last < start_edge + LOAD_CYCLES
                  for start_edge in starts]
        outside = [start_edge is None or last < start_edge or first > start_edge + LOAD_CYCLES
                   for start_edge in starts]
        if all(inside):
            return True
        if all(outside):
            return False
        raise ValueError(f"a write to 0x{address:04x} among the actions that may or may not meet LOAD")

    def check_nav_write(self, outcomes, snapshot, address, data):
        if not 0x1000 <= address < 0x1000 + NAV_WORDS:
            return
        word = address - 0x1000
        for outcome in outcomes:
            if word in outcome.nav.words_read() and snapshot.nav[word] != data:
                raise ValueError(f"NAV({word}) changed while the integration may read it")

# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def clip12(value):
    return max(-2048, min(2047, int(round(value))))


class Signal:
    """Correlator outputs with a peak at a channel's code tap, a carrier
    residual and noise, so that the sums and the toggling look like a real
    integration."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.peak = [self.random.randrange(4, TAPS - 4) for _ in range(ALL_CHANNELS)]
        self.amplitude = [self.random.uniform(200, 900) for _ in range(ALL_CHANNELS)]
        self.residual = [self.random.uniform(-0.3, 0.3) for _ in range(ALL_CHANNELS)]

    def sample(self, channel, tap, epoch, strobe=False):
        distance = abs(tap - self.peak[channel])
        gain = max(0.0, 1.0 - distance / 2.0)
        angle = self.residual[channel] * epoch + 0.7 * channel
        signal_i = self.amplitude[channel] * gain * math.cos(angle)
        signal_q = self.amplitude[channel] * gain * math.sin(angle)
        noise_i = self.random.gauss(0, 400)
        noise_q = self.random.gauss(0, 400)
        return (int(strobe), channel, tap, clip12(signal_i + noise_i), clip12(signal_q + noise_q))


def grid_epoch(stream, signal, epoch, channels=None, taps=range(TAPS), count=None):
    """One epoch at one sample a cycle, channels interleaved so that each
    partition gets every fourth sample."""
    channels = list(channels if channels is not None else range(ALL_CHANNELS))
    order = [(channel, tap) for tap in taps for channel in channels]
    if count is not None:
        order = (order * (count // len(order) + 1))[:count]
    for index, (channel, tap) in enumerate(order):
        stream.drive(signal.sample(channel, tap, epoch, strobe=index == 0))
    return stream


def drain_anchor(run, setup, stream):
    """First edge with rd_valid for an integration that `setup` would load."""
    registers = RegisterFile()
    registers.values = dict(run.registers.values)
    registers.values.update({address: data for _, address, data in setup if address in PARAMETERS})
    registers.nav = [0] * NAV_WORDS
    return Integration(registers).run(stream.expand()).first_edge + 1


def stalled_ready(anchor, generator, toggled, stalls):
    """rd_ready random before the drain, toggling for its first `toggled`
    words, then held low for stalls[word] cycles before the listed words."""
    ready = random_ready(Pattern(), generator, anchor, 0.5)
    for word in range(WORDS):
        if word < toggled:
            ready.drive(1).drive(0)
            continue
        ready.drive(0, stalls.get(word, 0)).drive(1)
    return ready


def grid_stream(signal, epochs, counts=None, stream=None, **options):
    """Epochs 0 to epochs-1 of grid_epoch, with counts[epoch] samples where
    given, on a new stream or after the cycles of `stream`."""
    stream = stream if stream is not None else Pattern()
    for epoch in range(epochs):
        grid_epoch(stream, signal, epoch, count=(counts or {}).get(epoch, options.get("count")),
                   **{key: value for key, value in options.items() if key != "count"})
    return stream


def idle_noise(stream, generator, cycles):
    """Idle cycles whose other correlator inputs toggle at random."""
    for _ in range(cycles):
        stream.drive(("idle", generator.randrange(2), generator.randrange(1 << CHANNEL_BITS),
                      generator.randrange(1 << TAP_BITS),
                      generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)))
    return stream


def random_ready(pattern, generator, cycles, probability):
    for _ in range(cycles):
        pattern.drive(int(generator.random() < probability))
    return pattern


def parameters(generator, epochs, spe, bitptrs=None, spacing=None, drift=None):
    """Writes for every parameter of an integration."""
    writes = [("write", EPOCHS, epochs), ("write", SPE, spe),
              ("write", SPACING, spacing if spacing is not None else generator.randrange(1 << 22, 1 << 26)),
              ("write", DRIFT, drift if drift is not None else generator.randrange(-(1 << 25), 1 << 25) & MASK32)]
    for channel in range(ALL_CHANNELS):
        doppler = generator.randrange(-(1 << 27), 1 << 27) & MASK32
        rate = generator.randrange(-(1 << 20), 1 << 20) & MASK32
        if bitptrs is None:
            bitptr = (generator.randrange(20) << 16) | generator.randrange(8192)
        else:
            bitptr = bitptrs[channel]
        writes += [("write", doppler_address(channel), doppler),
                   ("write", rate_address(channel), rate),
                   ("write", bitptr_address(channel), bitptr)]
    return writes


def boundary_parameters(generator, epochs, spe, bitptrs=None):
    """Parameters whose table indices sit on a step in epoch 2, so that every
    bit of every channel's start frequency F = D + K changes some sum.

    In epoch 2, P = 2F + R and A = 2S, so theta(1) = 4F + 2R - 2S and
    theta(2) = theta(1) + 4S. R = S - 2F (mod 2^22) puts theta(1) exactly on
    a multiple of 2^23, and S = -1 (mod 2^21) puts theta(2) four units below
    one. A start-frequency bit b below 21 moves both by 4 x 2^b: a cleared
    bit takes theta(1) under its step, a set bit takes theta(2) over its
    step. Bits 21 to 30 move the index in epoch 2, and bit 31 in epoch 1.
    """
    spacing = generator.randrange(2, 32) * (1 << 21) - 1
    drift = generator.getrandbits(32)
    writes = parameters(generator, epochs, spe, bitptrs=bitptrs, spacing=spacing, drift=drift)
    values = {}
    for channel in range(ALL_CHANNELS):
        frequency = generator.getrandbits(32)
        rate = (spacing - 2 * frequency + (1 << 21)) % (1 << 22) - (1 << 21)
        values[doppler_address(channel)] = (frequency - drift) & MASK32
        values[rate_address(channel)] = rate & MASK32
    return [(kind, address, values.get(address, data)) for kind, address, data in writes]


def carry_parameters(generator, epochs, spe, bitptrs=None, channel=0):
    """Random parameters, except that hypothesis 2 of `channel` in epoch 1
    and hypothesis 3 in epoch 3 have phases whose low 23 bits are all ones,
    so that one unit more carries into the table index.

    In epoch e, P = eF + e(e-1)/2 R and A = eS, so the two phases are
    2F + S and 6(F + R) + 9S. With S odd, F = (-1 - S) / 2 and
    F + R = (-1 - 9S) / 6 (mod 2^22) bring both to -1 (mod 2^23).
    """
    writes = parameters(generator, epochs, spe, bitptrs=bitptrs)
    values = {address: data for _, address, data in writes}
    low = (1 << 22) - 1
    spacing = values[SPACING] | 1
    drift = values[DRIFT]
    frequency = ((values[doppler_address(channel)] + drift) & ~low & MASK32) | ((-1 - spacing) // 2 & low)
    total = (-1 - 9 * spacing) // 2 * pow(3, -1, 1 << 22)
    rate = (total - frequency + (1 << 21)) % (1 << 22) - (1 << 21)

    # the phases as the model's NCO steps them
    partition = Partition([frequency] * CHANNELS, [rate & MASK32] * CHANNELS, spacing)
    for epoch, hypothesis in ((1, 2), (3, 3)):
        while partition.offset != epoch * spacing:
            partition.step()
        theta = 2 * partition.phase[0] + (2 * hypothesis - 3) * partition.offset
        if theta % (1 << 23) != (1 << 23) - 1:
            raise ValueError(f"channel {channel}: no carry for hypothesis {hypothesis} in epoch {epoch}")

    values[SPACING] = spacing
    values[doppler_address(channel)] = (frequency - drift) & MASK32
    values[rate_address(channel)] = rate & MASK32
    return [(kind, address, values[address]) for kind, address, _ in writes]


def nav_words_for(writes, epochs):
    """Nav words that LOAD and the refills of the bit pointers among
    `writes` read within `epochs`."""
    pointers = {address: data for kind, address, data in writes if kind == "write"}
    words = set()
    for channel in range(ALL_CHANNELS):
        for address in bit_addresses(pointers.get(bitptr_address(channel), 0), epochs + 1):
            words.add(address >> 5)
            words.add(((address >> 5) + 1) % NAV_WORDS)
    return sorted(words)


def nav_writes(generator, words):
    return [("write", nav_address(word), generator.getrandbits(32)) for word in words]


def full_setup(generator, epochs, spe, writer=parameters, **options):
    writes = writer(generator, epochs, spe, **options)
    return nav_writes(generator, nav_words_for(writes, epochs)) + writes


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def rotation_changes_every_channel(run, setup, stream):
    """Whether handing each channel the Doppler of the next one changes the
    drained cells of every channel."""
    registers = RegisterFile()
    registers.values = dict(run.registers.values)
    for _, address, data in setup:
        registers.write(address, data)
    words = Integration(registers).run(stream.expand()).words()
    dopplers = [registers.values[doppler_address(channel)] for channel in range(ALL_CHANNELS)]
    for channel in range(ALL_CHANNELS):
        registers.values[doppler_address(channel)] = dopplers[(channel + 1) % ALL_CHANNELS]
    rotated = Integration(registers).run(stream.expand()).words()
    for channel in range(ALL_CHANNELS):
        first = (channel % PARTITIONS) * CELLS + (channel // PARTITIONS) * TAPS * HYPOTHESES
        cells = slice(first, first + TAPS * HYPOTHESES)
        if words[cells] == rotated[cells]:
            return False
    return True


def workload():
    run = Run("workload")
    generator = random.Random(11)
    signal = Signal(12)
    epochs = 4
    bitptrs = []
    for channel in range(ALL_CHANNELS):
        if channel % PARTITIONS == 0:
            # bit 31 of a word in its last epoch: a refill at epoch 1
            bitptrs.append((19 << 16) | (32 * generator.randrange(256) + 31))
        else:
            bitptrs.append((generator.randrange(17, 20) << 16) | generator.randrange(8192))
    setup = full_setup(generator, epochs, SAMPLES_PER_EPOCH, writer=boundary_parameters, bitptrs=bitptrs)
    dopplers = {data for _, address, data in setup if address in map(doppler_address, range(ALL_CHANNELS))}
    if len(dopplers) != ALL_CHANNELS:
        raise ValueError("two channels of the workload share a Doppler")
    stream = grid_stream(signal, epochs)
    if not rotation_changes_every_channel(run, setup, stream):
        raise ValueError("the workload's sums do not tell every channel's Doppler apart")
    ready = random_ready(Pattern(), generator, epochs * SAMPLES_PER_EPOCH + 40 + WORDS * 2, 0.7)
    run.case(f"sustained run: four full-rate epochs of {ALL_CHANNELS} channels and {TAPS} taps, "
             "drain under random rd_ready", setup, stream, ready, figures=True)
    return run


def narrow():
    run = Run("narrow")
    generator = random.Random(21)
    signal = Signal(22)

    # The highest local channel of each partition at its last tap, the last
    # cells of the grid: every cell recurs four updates later.
    epochs = 64
    bitptrs = [(generator.choice((0, 7, 19)) << 16) | (32 * generator.randrange(256) + 30 + channel % 2)
               for channel in range(ALL_CHANNELS)]
    setup = full_setup(generator, epochs, PARTITIONS, writer=carry_parameters, bitptrs=bitptrs,
                       channel=TOP_LOCAL[0])
    stream = grid_stream(signal, epochs, channels=TOP_LOCAL[1:] + TOP_LOCAL[:1], taps=[TAPS - 1])
    run.case(f"channels {TOP_LOCAL[0]} to {TOP_LOCAL[-1]} at tap {TAPS - 1}, epochs of four samples, "
             f"refills, channel {TOP_LOCAL[0]} on a carry into its table index", setup, stream)

    # two taps of all channels, one epoch cut short and one overfull
    epochs = 24
    spe = 2 * ALL_CHANNELS
    setup = full_setup(generator, epochs, spe)
    order = [*range(ALL_CHANNELS - 2, ALL_CHANNELS), *range(ALL_CHANNELS - 2)]
    stream = grid_stream(signal, epochs, {5: spe - 15, 9: spe + 4}, channels=order, taps=[0, 1], count=spe)
    ready = random_ready(Pattern(), generator, 6000, 0.5)
    run.case(f"two taps of all {ALL_CHANNELS} channels, a short epoch and an overfull one",
             setup, stream, ready)
    return run


def contention():
    run = Run("contention")
    generator = random.Random(31)
    signal = Signal(32)
    epochs = 16
    spe = 16
    setup = full_setup(generator, epochs, spe)
    stream = Pattern()

    def epoch_of(epoch, channels, taps, gap=0, extra=0, first=None):
        if max(channels) >= ALL_CHANNELS:
            raise ValueError("the contention stream names a channel that does not exist")
        order = [(channel, tap) for tap in taps for channel in channels]
        order = ([first] if first else []) + order
        order = order[:spe + extra]
        for index, (channel, tap) in enumerate(order):
            stream.drive(signal.sample(channel, tap, epoch, strobe=index == 0))
        idle_noise(stream, generator, gap)

    # epoch 0: conforming
    epoch_of(0, range(4, 20), [3], gap=8)
    # epoch 1: partition 0 back to back, so its queue is full at the end
    epoch_of(1, [0, 4, 16, 12], range(4), first=(1, 0))
    # epoch 2: the strobe sample meets that full queue and is dropped with its
    # marker; partition 0 keeps overflowing while the samples beyond SPE are
    # dropped at the input in the same cycles
    epoch_of(2, [16, 4, 8, 12], range(4, 9), extra=4, gap=30)
    # epochs 3 and 4: nothing for partition 2, whose steps wait in its pending count
    for epoch in (3, 4):
        epoch_of(epoch, [0, 1, 3, 16, 17, 19, 8, 9, 11, 12, 13, 15], [9, 10], gap=6)
    # epochs 5 to 8: partitions 0 and 1 only; partition 3's pending count
    # starts to fill as well
    for epoch in range(5, 9):
        epoch_of(epoch, [16, 17, 4, 5, 8, 9, 12, 13], [11, 12], gap=4)
    # epoch 9: partition 2's opening sample takes seven steps, while the rest
    # arrive back to back, fill its queue and are dropped behind it, the
    # closing sample among them
    epoch_of(9, [18, 6, 10, 14], range(13, 17), gap=16)
    # epochs 10 to 12: nothing for partition 3, whose pending count saturates
    for epoch in range(10, 13):
        epoch_of(epoch, [18, 16, 17, 6, 4, 5, 10, 8, 9, 14, 12, 13], [11, 12], gap=4)
    # epoch 13: partition 3 again, back to back, so that its closing sample
    # is dropped too
    epoch_of(13, [19, 7, 11, 15], range(20, 24), gap=20)
    # epochs 14 and 15: every partition, closing in partitions 3 and 2
    epoch_of(14, [19, 7, 18, 5, 9, 11, 16, 17, 4, 6, 8, 10, 12, 13, 14, 15], [25], gap=2)
    epoch_of(15, [19, 7, 18, 5, 9, 11, 15, 16, 17, 4, 8, 10, 12, 13, 14, 6], [26])
    ready = random_ready(Pattern(), generator, 9000, 0.6)
    run.case("bursts, queue overflow, a dropped strobe sample and saturated pending steps",
             setup, stream, ready)

    # one-sample epochs: partition 0's third sample waits in its queue and
    # partition 1's sample takes four steps, so both close at one edge
    setup = full_setup(generator, 4, 1)
    stream = Pattern()
    for channel in (0, 16, 0, 17):
        stream.drive(signal.sample(channel, 30, 0, strobe=True))
        idle_noise(stream, generator, 1)
    run.case("two closing samples written back at one edge", setup, stream)

    out_of_range(run, generator, signal)
    replay_past_end(run, generator, signal)
    idle_partition(run, generator, signal)
    missed_step_in_flush(run)
    drops_at_one_edge(run)
    overflow_kept_by_drop(run)
    return run


def replay_past_end(run, generator, signal):
    """A snapshot of ten epochs replayed into an integration of four. Two
    samples beyond SPE are dropped in RUN, and the closing sample of the
    last epoch arrives in a burst to partition 1 and is dropped at its full
    queue, after the input has already ended the integration. DROPS counts
    those, and none of the replay that the input refuses after the end."""
    epochs = 4
    spe = 16
    setup = full_setup(generator, epochs, spe)
    stream = Pattern()
    grid_epoch(stream, signal, 0, taps=[2], count=spe)
    grid_epoch(stream, signal, 1, channels=[*range(4, ALL_CHANNELS), *range(4)], taps=[3], count=spe + 2)
    idle_noise(stream, generator, 6)
    grid_epoch(stream, signal, 2, taps=[4], count=spe)
    idle_noise(stream, generator, 6)
    spread = [0, 2, 3, 4, 6, 7, 8, 10]
    burst = [1, 5, 9, 13, 17, 1, 5, 9]
    order = [(channel, 5) for channel in spread] + [(channel, 6 + index) for index, channel in enumerate(burst)]
    for index, (channel, tap) in enumerate(order):
        stream.drive(signal.sample(channel, tap, 3, strobe=index == 0))
    for epoch in range(4, 10):
        grid_epoch(stream, signal, epoch, taps=[epoch], count=spe)
    ready = random_ready(Pattern(), generator, 5000, 0.6)
    case = run.case(f"10 epochs replayed into an integration of {epochs}, the closing sample dropped at a "
                    "full queue", setup, stream, ready)
    lost = case.model.partitions[1].drops
    if case.model.partitions[1].dropped_closings != 1 or case.model.drops != lost + 2:
        raise ValueError("the replay case does not drop its closing sample, or DROPS counts the replay")


def idle_partition(run, generator, signal):
    """Channels 0 to 2 alone for 20 epochs, so that partition 3 collects
    more than seven epoch markers with no sample. That alone sets no flag.
    In the second case a sample of channel 3 then takes the overflowed
    count and sets the missed-step flag, which a read in RUN before it
    must not show. Its epoch 0 also holds a sample of channel 3, which
    must take a count that START has cleared of the first case's
    overflow."""
    epochs = 20
    spe = 12
    gap = 24
    length = spe + gap

    def snapshot(late=None):
        stream = Pattern()
        for epoch in range(epochs):
            if late is not None and epoch in (0, late):
                grid_epoch(stream, signal, epoch, channels=[0, 1, 2], taps=range(10, 14), count=spe - 1)
                stream.drive(signal.sample(3, 20, epoch))
            else:
                grid_epoch(stream, signal, epoch, channels=[0, 1, 2], taps=range(10, 14))
            idle_noise(stream, generator, gap)
        return stream

    setup = full_setup(generator, epochs, spe)
    case = run.case(f"partition 3 idle for {epochs} epochs: no missed step", setup, snapshot())
    if case.model.flags != 0:
        raise ValueError("an idle partition sets a flag")

    # the eighth marker after epoch 0 overflows partition 3's count at the
    # start of epoch 8
    late = 15
    overflow = 8 * length + 2
    read = 12 * length
    setup = full_setup(generator, epochs, spe)
    actions = [(read, ("expect", STATUS, RUN, RUN, 0x7 | MISSED_STEP_BIT))]
    case = run.case(f"partition 3 idle, then one sample in epoch {late} takes its overflowed count",
                    setup, snapshot(late), actions=actions)
    taken = case.model.partitions[3].first_missed
    if case.model.flags != MISSED_STEP_BIT or taken is None:
        raise ValueError("the sample after the overflow sets no missed step")
    if not (overflow + 8 < read + COMMAND_WINDOW[0] and read + COMMAND_WINDOW[1] + 8 < taken):
        raise ValueError("the read in RUN does not fall between the overflow and the sample")


def missed_step_in_flush(run):
    """Channels 0 to 2 alone, so that partition 3's count overflows, and
    the closing sample of the last epoch on channel 3. That sample ends the
    integration at the input and takes the overflowed count two edges into
    FLUSH, which sets the missed-step flag after RUN."""
    generator = random.Random(37)
    signal = Signal(38)
    epochs = 10
    spe = 12
    stream = Pattern()
    for epoch in range(epochs):
        if epoch == epochs - 1:
            grid_epoch(stream, signal, epoch, channels=[0, 1, 2], taps=range(20, 24), count=spe - 1)
            stream.drive(signal.sample(3, 40, epoch))
        else:
            grid_epoch(stream, signal, epoch, channels=[0, 1, 2], taps=range(20, 24))
        idle_noise(stream, generator, 20)
    setup = full_setup(generator, epochs, spe)
    case = run.case(f"partition 3 idle for {epochs - 1} epochs, then the closing sample of the last epoch "
                    "takes its overflowed count in FLUSH", setup, stream)
    taken = case.model.partitions[3].first_missed
    if case.model.flags != MISSED_STEP_BIT or taken is None or taken <= case.model.flush_edge:
        raise ValueError("the overflowed count is not taken in FLUSH")


def drops_at_one_edge(run):
    """Partition 0 fed every other cycle, with an out-of-range sample in
    each cycle between. Its queue fills, and each of its drops is counted
    at the same edge as the refusal of the sample sampled three edges after
    it, since the refusal reaches DROPS two edges after its sampling and the
    queue drop two edges after the edge that drops it. No stream counts
    more than two drops at one edge: the input passes one sample a cycle,
    so only one partition port register can hold a sample at an edge."""
    generator = random.Random(47)
    signal = Signal(48)
    spe = 64
    pairs = 24
    stream = Pattern()
    refused = []
    for index in range(pairs):
        local = index % CHANNELS
        stream.drive(signal.sample(PARTITIONS * local, index % TAPS, 0, strobe=index == 0))
        refused.append(len(stream.expand()))
        stream.drive((0, ALL_CHANNELS + index % ((1 << CHANNEL_BITS) - ALL_CHANNELS), index % TAPS,
                      generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)))
    others = [channel for channel in range(ALL_CHANNELS) if channel % PARTITIONS]
    for index in range(spe - pairs):
        stream.drive(signal.sample(others[index % len(others)], 30 + index % 8, 0))
        if index % 3 == 2:
            idle_noise(stream, generator, 1)
    setup = full_setup(generator, 1, spe)

    # queue drops by edge, from partition 0 of a second model run
    registers = RegisterFile()
    registers.values = dict(run.registers.values)
    registers.values.update({address: data for _, address, data in setup if address in PARAMETERS})
    registers.nav = [0] * NAV_WORDS
    integration = Integration(registers)
    unit = integration.partitions[0]
    drop_edges = []
    clock = unit.clock

    def watched(edge, arrival, marker):
        before = unit.drops
        clock(edge, arrival, marker)
        if unit.drops > before:
            drop_edges.append(edge)

    unit.clock = watched
    integration.run([None if sample and sample[0] == "idle" else sample for sample in stream.expand()])

    case = run.case(f"partition 0 every other cycle with an out-of-range sample between: {pairs} refusals, "
                    "each queue drop counted at one edge with a refusal", setup, stream)
    together = sorted(set(drop_edges) & set(refused))
    if case.model.drops != pairs + case.model.partitions[0].drops or len(together) < 4 \
            or case.model.partitions[0].drops != len(drop_edges):
        raise ValueError("the queue drops do not meet the refusals at one edge")


def overflow_kept_by_drop(run):
    """One-sample epochs in bursts, mostly to partition 3. The markers of
    its dropped samples stay in its count until the count overflows, the
    first sample to meet the overflowed count is dropped at the full queue
    and keeps it, and the sample after it takes it and sets the flag."""
    generator = random.Random(57)
    signal = Signal(58)
    channels = [8, 11, 15, 19, 19, 19, 7, 8, 4, 2, 4, 4, 1, 19, 7, 7, 5, 11, 1, 11,
                6, 19, 15, 3, 6, 19, 3, 11, 15, 19, 4, 11, 0, 7, 15, 8, 7, 8, 6, 6]
    stream = Pattern()
    for index, channel in enumerate(channels):
        stream.drive(signal.sample(channel, (7 * index) % TAPS, index, strobe=True))
    setup = full_setup(generator, len(channels), 1)

    # what partition 3 does with each sample in its port register
    registers = RegisterFile()
    registers.values = dict(run.registers.values)
    registers.values.update({address: data for _, address, data in setup if address in PARAMETERS})
    registers.nav = [0] * NAV_WORDS
    integration = Integration(registers)
    unit = integration.partitions[PARTITIONS - 1]
    events = []
    clock = unit.clock

    def watched(edge, arrival, marker):
        held, overflow, drops, missed = unit.port, unit.overflow, unit.drops, unit.missed_step
        clock(edge, arrival, marker)
        if held is not None:
            events.append((unit.drops > drops, overflow, unit.missed_step and not missed))

    unit.clock = watched
    integration.run(stream.expand())

    case = run.case("one-sample epochs in bursts: partition 3's drops overflow its count, a drop keeps the "
                    "overflow and the next sample takes it", setup, stream)
    seen = [index for index, (_, overflow, _) in enumerate(events) if overflow]
    if not seen or not events[seen[0]][0] or not events[seen[0] + 1][2] \
            or case.model.flags != MISSED_STEP_BIT:
        raise ValueError("the overflowed count is not first met by a dropped sample")


def out_of_range(run, generator, signal):
    """Every channel value above the last channel and every tap value above
    the last tap, each with and without a strobe. They are dropped in any
    state, ahead of the acceptance rules, so none of them opens, ends,
    shortens or steps an epoch, and every epoch here is full. Those in RUN
    are counted, those ahead of the first strobe and behind the last
    closing sample are not."""
    epochs = 3
    spe = 2 * ALL_CHANNELS
    setup = full_setup(generator, epochs, spe)
    pairs = [(channel, generator.randrange(TAPS)) for channel in range(ALL_CHANNELS, 1 << CHANNEL_BITS)]
    pairs += [(generator.choice(TOP_LOCAL), tap) for tap in range(TAPS, 1 << TAP_BITS)]
    pairs.append(((1 << CHANNEL_BITS) - 1, (1 << TAP_BITS) - 1))
    strobed = [(1, channel, tap) for channel, tap in pairs]
    plain = [(0, channel, tap) for channel, tap in pairs]
    generator.shuffle(strobed)
    generator.shuffle(plain)

    # strays placed ahead of real sample k; strobes where an epoch could open or end
    real = [(epoch, index, channel, tap) for epoch in range(epochs)
            for index, (channel, tap) in enumerate((channel, tap) for tap in (0, TAPS - 1)
                                                   for channel in range(ALL_CHANNELS))]
    ahead = {0: [strobed.pop(), plain.pop(), strobed.pop(), plain.pop(), strobed.pop(), plain.pop()]}
    for epoch in range(epochs):
        first = epoch * spe
        ahead.setdefault(first + 1, []).append(strobed.pop())
        ahead.setdefault(first + spe - 1, []).extend([strobed.pop(), plain.pop()])
        if epoch < epochs - 1:
            ahead.setdefault(first + spe, []).extend([plain.pop(), strobed.pop()])
    rest = strobed + plain
    generator.shuffle(rest)
    tail = [rest.pop(), rest.pop()]
    for stray in rest:
        ahead.setdefault(generator.randrange(1, len(real)), []).append(stray)

    stream = Pattern()
    for position, (epoch, index, channel, tap) in enumerate(real):
        for strobe, stray_channel, stray_tap in ahead.get(position, []):
            stream.drive((strobe, stray_channel, stray_tap, generator.randrange(-2048, 2048),
                          generator.randrange(-2048, 2048)))
        stream.drive(signal.sample(channel, tap, epoch, strobe=index == 0))
    for strobe, stray_channel, stray_tap in tail:
        stream.drive((strobe, stray_channel, stray_tap, 0x7FF, -0x800))
    stray_count = 2 * len(pairs) - len(ahead[0]) - len(tail)
    case = run.case(f"channel values {ALL_CHANNELS} to {(1 << CHANNEL_BITS) - 1} and tap values {TAPS} to "
                    f"{(1 << TAP_BITS) - 1}, with and without a strobe, in ARMED and RUN, around "
                    "opening and closing samples", setup, stream)
    if case.model.drops != stray_count or case.model.flags != 0:
        raise ValueError("the out-of-range samples reached the acceptance rules")


def saturation():
    run = Run("saturation")
    generator = random.Random(41)
    # Epoch 1 puts the highest local channel of every partition at 1/8 turn
    # and the hypotheses a quarter turn apart. The nav bit of partition 1's
    # channel is 1.
    first, second, third, last = TOP_LOCAL
    bitptrs = [(5 << 16) | (32 * 7 + channel) for channel in range(ALL_CHANNELS)]
    setup = [("write", nav_address(7), 1 << second)]
    setup += parameters(generator, 2, 0, bitptrs=bitptrs, spacing=1 << 31, drift=0)
    setup += [("write", doppler_address(channel), 1 << 29) for channel in TOP_LOCAL]
    setup += [("write", rate_address(channel), 0) for channel in TOP_LOCAL]
    stream = Pattern()
    stream.drive((1, first, 0, 100, -100))
    stream.drive(None, 7)
    stream.drive((1, first, 0, 2047, 2047))

    # partition 0 starts 2000 samples ahead, so it alone is saturated for a while
    lead = 2000
    stream.loop(lead, Pattern().drive((0, first, 0, 2047, 2047)).drive(None, 3))
    body = Pattern()
    for channel, sample_i, sample_q in ((second, -2048, -2048), (third, 2047, -2048), (last, -2048, 2047),
                                        (first, 2047, 2047)):
        body.drive((0, channel, 0, sample_i, sample_q))
    stream.loop(47000, body)

    # partition 0 comes back off the rails
    body = Pattern()
    body.drive((0, first, 0, -2048, -2048))
    body.drive(None, 3)
    stream.loop(6, body)
    stream.drive(None, 4)
    stream.drive((1, 5, 0, 1, 1))

    # STATUS shows the flag once the first cell of partition 0 is clamped
    registers = RegisterFile()
    registers.values = dict(run.registers.values)
    registers.nav = list(run.registers.nav)
    for _, address, data in setup:
        registers.write(address, data)
    partitions = Integration(registers).run(stream.expand()).partitions
    clamp = partitions[0].first_clamp
    if min(unit.first_clamp for unit in partitions[1:]) < clamp + 4 * lead - 2000:
        raise ValueError("partition 0 does not saturate alone")
    actions = [(clamp - 1000, ("expect", STATUS, 0, 0, SATURATION_BIT)),
               (clamp + 200, ("expect", STATUS, SATURATION_BIT, SATURATION_BIT, SATURATION_BIT))]
    run.case("positive and negative saturation, SPE 0, end by the strobe of epoch N",
             setup, stream, actions=actions)
    return run


def backpressure():
    run = Run("backpressure")
    generator = random.Random(51)
    signal = Signal(52)
    setup = full_setup(generator, 1, SAMPLES_PER_EPOCH)
    stream = grid_epoch(Pattern(), signal, 0)

    # the stalls are placed on words of the drain, which starts at a known edge
    anchor = drain_anchor(run, setup, stream)
    stalls = {1500: 300, 1600: 300, 2047: 500, 2048: 1, 2600: 1000, 3071: 400, 3072: 2, 4095: 600}
    stalls.update({word: 7 for word in range(3500, 3520)})
    ready = stalled_ready(anchor, generator, 1100, stalls)
    run.case("rd_ready toggling every cycle, then held low for long stretches", setup, stream, ready)
    return run


def registers():
    run = Run("registers")
    generator = random.Random(61)
    signal = Signal(62)

    # Reset values, every register written and read, unmapped addresses. The
    # unmapped ones include the gap word of the highest channels and the
    # channel words past the last channel, which the per-channel decode
    # must not fold onto a channel that exists. REVISION is written twice
    # and must read its package value after both, with every other location
    # as it was.
    control = (CONTROL, STATUS, DROPS, LATENCY, EPOCH_TIME, REVISION)
    program = [("read", address) for address in sorted(PARAMETERS)]
    program += [("read", address) for address in control]
    beyond = doppler_address(ALL_CHANNELS)
    unmapped = [0x000A, 0x000F, 0x00FF, 0x0103, 0x0107]
    unmapped += [doppler_address(channel) + 3 for channel in TOP_LOCAL]
    unmapped += [beyond, beyond + 1, beyond + 2, beyond + 3, beyond + 4, beyond + 0x10, beyond + 0x20,
                 0x017F, 0x0180, 0x01FC, 0x01FD, 0x01FE, 0x01FF, 0x0200, 0x0FFF, 0x1100, 0x2000, 0x8000, 0xFFFF]
    for address in unmapped:
        if address in PARAMETERS or address in control:
            raise ValueError(f"0x{address:04x} is mapped")
    for pattern in (0xFFFFFFFF, 0xA5A55A5A, 0x00000000, 0x5A5AA5A5):
        for address in sorted(PARAMETERS):
            program.append(("write", address, pattern ^ (address * 0x01010101)))
        for address in sorted(PARAMETERS):
            program.append(("read", address))
    for word in range(NAV_WORDS):
        program.append(("write", nav_address(word), generator.getrandbits(32)))
    for address in unmapped + [STATUS, DROPS, LATENCY, EPOCH_TIME, REVISION]:
        program.append(("write", address, 0xFFFFFFFF))
    for address in unmapped:
        program.append(("write", address, 0x5A5A5A5A ^ address))
    program += [("write", REVISION, ~REVISION_VALUE & MASK32), ("read", REVISION)]
    program += [("read", address) for address in unmapped]
    program += [("read", address) for address in control]
    program += [("read", nav_address(word)) for word in range(NAV_WORDS)]
    program += [("read", address) for address in sorted(PARAMETERS)]
    # FINISH and ABORT in IDLE are ignored
    program += [("write", CONTROL, FINISH), ("write", CONTROL, ABORT), ("read", STATUS)]
    run.case("reset values, every register written and read back, unmapped addresses", program)

    # Every channel's bit address leaves its word at epochs 1 and 641, so
    # a refill of every channel queues up at each, and the host reads and writes NAV
    # around them and while LOAD reads the first words. The long integration
    # also brings out the low bits of every channel's frequency and rate,
    # which are therefore set to ones.
    epochs = 741
    spe = ALL_CHANNELS
    bitptrs = [(19 << 16) | (32 * (8 * channel + 3) + 31) for channel in range(ALL_CHANNELS)]
    drift = generator.getrandbits(32)
    setup = parameters(generator, epochs, spe, bitptrs=bitptrs, drift=drift,
                       spacing=generator.randrange(1 << 22, 1 << 26) | 0xFFFF)
    for channel in range(ALL_CHANNELS):
        frequency = generator.randrange(-(1 << 27), 1 << 27) | 0xFFFF
        setup += [("write", doppler_address(channel), (frequency - drift) & MASK32),
                  ("write", rate_address(channel), (generator.randrange(-(1 << 20), 1 << 20) | 0xFFFF) & MASK32)]
    used = nav_words_for(setup, epochs)
    spare = sorted(set(range(NAV_WORDS)) - set(used))

    # Each channel's first refill brings in the word whose bits 0 to 4 it
    # uses from epoch 641 on. There they hold a code of that channel's own,
    # and they are 0 in every other word of the memory, so a refill from any
    # other address changes some of that channel's nav bits.
    brought = {bit_addresses(bitptr, epochs)[-1] >> 5: channel + 1 for channel, bitptr in enumerate(bitptrs)}
    nav = [("write", nav_address(word), (generator.getrandbits(32) & ~0x1F) | brought.get(word, 0))
           for word in range(NAV_WORDS)]
    current = {address - 0x1000: data for _, address, data in nav}
    setup = nav + setup
    stream = grid_stream(signal, epochs, channels=[*range(1, ALL_CHANNELS), 0], taps=[0])
    after_start = [("read", nav_address(word)) for word in used[:6]]

    def nav_traffic(cycle, first):
        operations = []
        for index in range(first, first + 4):
            word = used[(5 * index) % len(used)]
            operations += [(cycle, ("read", nav_address(word))),
                           (cycle, ("write", nav_address(word), current[word])),
                           (cycle, ("write", nav_address(spare[index]), generator.getrandbits(32) & ~0x1F)),
                           (cycle, ("read", nav_address(spare[index])))]
        return operations

    actions = nav_traffic(0, 0)

    # parameter writes during the run take effect at the next LOAD; START is ignored
    next_bitptrs = [(19 << 16) | (32 * spare[20 + channel] + 31) for channel in range(ALL_CHANNELS)]
    next_spe = 4 * ALL_CHANNELS
    for _, address, data in parameters(generator, 2, next_spe, bitptrs=next_bitptrs):
        actions.append((400, ("write", address, data)))
    for address in (EPOCHS, SPE, SPACING, DRIFT, doppler_address(9), rate_address(4), bitptr_address(15),
                    doppler_address(ALL_CHANNELS - 1), bitptr_address(ALL_CHANNELS - 2)):
        actions.append((400, ("read", address)))
    actions.append((400, ("write", CONTROL, START)))
    actions.append((8000, ("expect", STATUS, RUN, RUN, 0x7)))
    actions += nav_traffic(640 * spe, 4)
    ready = random_ready(Pattern(), generator, 8000, 0.8)
    run.case("NAV reads and writes meeting LOAD and refills, parameter writes during RUN",
             setup, stream, ready, actions=actions, after_start=after_start)

    # the next integration takes the values written during the last one
    stream = grid_stream(signal, 2, taps=range(4))
    run.case("parameters written during the previous integration", [], stream)

    refused_writes(run, generator, signal)
    return run


def integration_outcome(run, values, stream):
    """Drained words, DROPS, drain start and flags of an integration loaded
    with `values` and the model's nav-bit memory."""
    registers = RegisterFile()
    registers.values = dict(values)
    registers.nav = list(run.registers.nav)
    integration = Integration(registers).run(stream.expand())
    return integration.words(), integration.drops, integration.first_edge, integration.flags


def refused_writes(run, generator, signal):
    """Parameter writes that LOAD refuses, one kind after each START, and
    writes in ARMED and after ABORT that are stored. Each integration also
    shows whether the write refused in the LOAD before it was stored. Every
    nav word is known from the cases before."""
    if None in run.registers.nav:
        raise ValueError("the refused-write cases need every nav word written")
    spe = 2 * ALL_CHANNELS
    epochs = 3
    setup = parameters(generator, epochs, spe)

    def stream_of(epochs, spe, lead=0):
        return grid_stream(signal, epochs, taps=range(spe // ALL_CHANNELS), count=spe,
                           stream=Pattern().drive(None, lead))

    def differs(values, address, data, stream, outcome):
        changed = dict(values)
        changed[address] = data & PARAMETERS[address][0]
        return integration_outcome(run, changed, stream) != outcome

    # A rate moves by 2^27, since a change within the usual 2^20 moves no
    # table index in a few epochs, and a new bit pointer starts on the
    # complement of the old one's first bit.
    def moved_rate(values, channel):
        return (values[rate_address(channel)] + (1 << 27)) & MASK32

    def nav_bit(address):
        return (run.registers.nav[address >> 5] >> (address & 31)) & 1

    def flipped_pointer(values, channel, passed):
        first = nav_bit(values[bitptr_address(channel)] & 0x1FFF)
        address = generator.randrange(8192)
        while nav_bit(address) == first:
            address = generator.randrange(8192)
        return (passed << 16) | address

    # One kind refused in each LOAD. BITPTR(19) comes first, since release
    # 1.3.1 reads it last in LOAD and would take the write into the sums.
    # EPOCHS and SPE are copied at START, so the integration after the one
    # that refused them tells them apart.
    values = dict(run.registers.values)
    values.update({address: data for _, address, data in setup})
    writes = [("BITPTR(19)", bitptr_address(19), flipped_pointer(values, 19, 17)),
              ("EPOCHS", EPOCHS, epochs - 1),
              ("SPE", SPE, spe // 2),
              ("SPACING", SPACING, generator.randrange(1 << 22, 1 << 26)),
              ("DRIFT", DRIFT, generator.randrange(-(1 << 25), 1 << 25) & MASK32),
              ("DOPPLER(13)", doppler_address(13), generator.randrange(-(1 << 27), 1 << 27) & MASK32),
              ("RATE(6)", rate_address(6), moved_rate(values, 6))]
    previous = None
    for index, (name, address, data) in enumerate(writes):
        stream = stream_of(epochs, spe)
        before = dict(run.registers.values)
        if index == 0:
            before.update({target: value for _, target, value in setup})
        actions = [(spe + 10, ("expect", STATUS, RUN | REFUSED_WRITE_BIT, RUN | REFUSED_WRITE_BIT,
                               0x7 | REFUSED_WRITE_BIT))]
        case = run.case(f"{name} written right after START is refused in LOAD and flagged; "
                        "the integration keeps the values at START",
                        setup if index == 0 else [], stream, actions=actions,
                        after_start=[("write", address, data)], extra_status=[("read", address)])
        if run.registers.values != before or not run.registers.refused:
            raise ValueError(f"{name} written in LOAD was not refused")
        outcome = (case.model.words(), case.model.drops, case.model.first_edge, case.model.flags)
        if address not in (EPOCHS, SPE) and not differs(before, address, data, stream, outcome):
            raise ValueError(f"the integration does not tell a refused {name} from a stored one")
        if previous is not None and previous[1] in (EPOCHS, SPE) \
                and not differs(before, previous[1], previous[2], stream, outcome):
            raise ValueError(f"the next integration does not tell a refused {previous[0]} from a stored one")
        previous = (name, address, data)

    # Writes in ARMED, one of each kind, stored for the next LOAD. The first
    # access after START reads the flag that START cleared.
    lead = 400
    armed = [("write", EPOCHS, epochs + 1), ("write", SPE, 3 * ALL_CHANNELS),
             ("write", SPACING, generator.randrange(1 << 22, 1 << 26)),
             ("write", DRIFT, generator.randrange(-(1 << 25), 1 << 25) & MASK32),
             ("write", doppler_address(2), generator.randrange(-(1 << 27), 1 << 27) & MASK32),
             ("write", rate_address(17), moved_rate(run.registers.values, 17)),
             ("write", bitptr_address(9), flipped_pointer(run.registers.values, 9, 3))]
    stream = stream_of(epochs, spe, lead)
    actions = [(2, operation) for operation in armed]
    actions.append((lead - 100, ("expect", STATUS, ARMED, ARMED, 0x7 | REFUSED_WRITE_BIT)))
    loaded = dict(run.registers.values)
    run.case("the next START clears the flag; one write of each kind in ARMED is stored",
             [], stream, actions=actions,
             after_start=[("expect", STATUS, 0, 0, REFUSED_WRITE_BIT)])
    if run.registers.refused:
        raise ValueError("writes in ARMED set the refused-write flag")
    stream = stream_of(epochs + 1, 3 * ALL_CHANNELS)
    case = run.case("the writes in ARMED are taken at the next LOAD", [], stream,
                    extra_status=[("read", address) for _, address, _ in armed])
    outcome = (case.model.words(), case.model.drops, case.model.first_edge, case.model.flags)
    for _, address, data in armed[2:]:
        if not differs(run.registers.values, address, loaded[address], stream, outcome):
            raise ValueError(f"the integration does not show the write to 0x{address:04x} in ARMED")

    # ABORT in LOAD or ARMED after a refused write: the flag stays set
    # through FLUSH and CLEAR, and the writes after ABORT are stored
    flags = ("expect", STATUS, REFUSED_WRITE_BIT, REFUSED_WRITE_BIT, REFUSED_WRITE_BIT)
    after_abort = [("write", EPOCHS, 1), ("write", SPE, ALL_CHANNELS),
                   ("write", doppler_address(5), generator.randrange(-(1 << 27), 1 << 27) & MASK32),
                   ("write", rate_address(14), moved_rate(run.registers.values, 14)),
                   ("write", bitptr_address(11), flipped_pointer(run.registers.values, 11, 6))]
    program = [("write", CONTROL, START), ("write", SPACING, generator.randrange(1 << 22, 1 << 26)),
               ("write", CONTROL, ABORT), flags] + after_abort + [flags]
    program += [("read", address) for _, address, _ in after_abort]
    first_abort = after_abort
    before_abort = dict(run.registers.values)
    run.case("a write refused in LOAD, then ABORT: the flag stays set through CLEAR, "
             "the writes after ABORT are stored", program)
    if not run.registers.refused:
        raise ValueError("the refused-write flag did not survive ABORT")

    # ABORT in LOAD, then one write of each kind, stored in FLUSH, CLEAR or IDLE
    clear = ("expect", STATUS, 0, 0, REFUSED_WRITE_BIT)
    spe = ALL_CHANNELS
    after_abort = [("write", EPOCHS, epochs), ("write", SPE, spe),
                   ("write", SPACING, generator.randrange(1 << 22, 1 << 26)),
                   ("write", DRIFT, generator.randrange(-(1 << 25), 1 << 25) & MASK32),
                   ("write", doppler_address(18), generator.randrange(-(1 << 27), 1 << 27) & MASK32),
                   ("write", rate_address(3), moved_rate(run.registers.values, 3)),
                   ("write", bitptr_address(0), flipped_pointer(run.registers.values, 0, 12))]
    before = dict(run.registers.values)
    program = [("write", CONTROL, START), ("write", CONTROL, ABORT), clear] + after_abort + [clear]
    run.case("ABORT in LOAD, then one write of each kind: stored, no flag", program)
    stream = stream_of(epochs, spe)
    case = run.case("the writes after ABORT are taken at the next LOAD", [], stream,
                    extra_status=[("read", address) for _, address, _ in after_abort])
    outcome = (case.model.words(), case.model.drops, case.model.first_edge, case.model.flags)
    shown = [(address, before[address]) for _, address, _ in after_abort[2:]]
    shown += [(address, before_abort[address]) for _, address, _ in first_abort[2:]]
    for address, old in shown:
        if not differs(run.registers.values, address, old, stream, outcome):
            raise ValueError(f"the integration does not show the write to 0x{address:04x} after ABORT")


def abort():
    run = Run("abort")
    generator = random.Random(71)
    signal = Signal(72)

    # ABORT in RUN while partition 1's queue is full
    setup = full_setup(generator, 2, SAMPLES_PER_EPOCH)
    stream = grid_epoch(Pattern(), signal, 0, count=300)
    for index in range(120):
        stream.drive(signal.sample(1 + PARTITIONS * (index % CHANNELS), 20 + index % 8, 0))
    run.case("ABORT in RUN mid-epoch with a full queue", setup, stream,
             command=(ABORT, 330))

    # ABORT in ARMED
    run.case("ABORT in ARMED", [], Pattern().drive(None, 40), command=(ABORT, 2))

    # from zero after the abort; ABORT in DRAIN with rd_ready held low
    setup = full_setup(generator, 1, SAMPLES_PER_EPOCH)
    stream = grid_epoch(Pattern(), signal, 0)
    anchor = drain_anchor(run, setup, stream)
    ready = Pattern().drive(1, anchor + 500).drive(0, 4000).drive(1, 1)
    stall = anchor + 700
    actions = [
        (stall, ("write", CONTROL, ABORT)),
        (stall, ("expect", STATUS, DRAIN | ABORT_MARK_BIT, DRAIN | ABORT_MARK_BIT, 0xF07)),
        (stall, ("write", CONTROL, START)),
        (stall, ("write", CONTROL, FINISH)),
        (stall, ("expect", STATUS, DRAIN | ABORT_MARK_BIT, DRAIN | ABORT_MARK_BIT, 0xF07)),
    ]
    run.case("from zero after an abort; ABORT, START and FINISH in a stalled drain",
             setup, stream, ready, actions=actions)

    # from zero after the abort in drain
    setup = full_setup(generator, 2, 4 * ALL_CHANNELS)
    stream = grid_stream(signal, 2, taps=range(4))
    run.case("from zero after the abort in drain", setup, stream)

    # START and ABORT back to back: the chained ABORT is performed well within
    # the cycles of LOAD, and the sequencer goes on to CLEAR, whose entry
    # clears the abort mark
    run.case("ABORT in LOAD", [("write", CONTROL, START), ("write", CONTROL, ABORT), ("read", STATUS)],
             extra_status=[("read", DROPS), ("read", LATENCY), ("read", EPOCH_TIME)])

    load_time(run, generator, signal)

    # the same during a stream, which is refused throughout and not counted
    stream = Pattern().drive(None, 10)
    grid_epoch(stream, signal, 0, count=300)
    start = 40
    run.case("ABORT in LOAD during a stream: no drain and no drop counted", [], stream,
             start=start, command=(ABORT, start), follows_start=True)
    return run


def load_time(run, generator, signal):
    """START written while the stream already carries an epoch strobe in
    every cycle. Every sample from before START to the last cycle of LOAD
    is refused outside RUN and not counted, and the first one in ARMED opens
    the integration, wherever START lands. The strobes stop once ARMED is
    certain, and the partitions work off the epoch steps of the strobes that
    were accepted before the samples with data arrive. Zero strobe samples,
    and zero NCO values and nav bits, leave the sums independent of the
    START edge too."""
    start = 40
    setup = [("write", nav_address(0), 0), ("write", nav_address(1), 0),
             ("write", EPOCHS, 0), ("write", SPE, 0), ("write", SPACING, 0), ("write", DRIFT, 0)]
    for channel in range(ALL_CHANNELS):
        setup += [("write", doppler_address(channel), 0), ("write", rate_address(channel), 0),
                  ("write", bitptr_address(channel), 0)]
    stream = Pattern()
    for cycle in range(start + COMMAND_WINDOW[1] + LOAD_CYCLES + 1):
        stream.drive((1, cycle % ALL_CHANNELS, generator.randrange(TAPS), 0, 0))
    stream.drive(None, 40)
    for tap in (0, TAPS - 1):
        for channel in range(ALL_CHANNELS):
            stream.drive(signal.sample(channel, tap, 0))
    stream.drive(None, 30)
    ready = random_ready(Pattern(), generator, 3000, 0.8)
    case = run.case("START during an epoch strobe in every cycle: the samples refused in IDLE and LOAD "
                    "are not counted", setup, stream, ready, relative=True, start=start,
                    command=(FINISH, len(stream.expand()) + 10))
    if case.status[1] != program_line(READ, 0, DROPS, 0, 0):
        raise ValueError("DROPS after the LOAD case counts samples refused outside RUN")


def finish():
    run = Run("finish")
    generator = random.Random(81)
    signal = Signal(82)

    # the snapshot ends half way through its second epoch
    setup = full_setup(generator, 4, SAMPLES_PER_EPOCH)
    half = SAMPLES_PER_EPOCH // 2
    stream = grid_stream(signal, 2, {1: half})
    stream.drive(None, 30)
    ready = random_ready(Pattern(), generator, 6000, 0.75)
    run.case("FINISH in RUN after a snapshot whose last epoch is short",
             setup, stream, ready, relative=True, command=(FINISH, SAMPLES_PER_EPOCH + half + 20))

    # FINISH before any sample
    run.case("FINISH in ARMED", [], Pattern().drive(None, 30), relative=True,
             command=(FINISH, 2))

    # the strobe of epoch N ends an integration whose last epoch is short
    spe = 4 * ALL_CHANNELS
    setup = full_setup(generator, 3, spe)
    stream = grid_stream(signal, 3, {2: spe - 24}, channels=[*range(3, ALL_CHANNELS), 0, 1, 2], taps=range(4),
                         count=spe)
    # the strobe comes after the last write-back, so FLUSH starts the drain
    idle_noise(stream, generator, 40)
    stream.drive(signal.sample(3, 2, 3, strobe=True))
    idle_noise(stream, generator, 10)
    stream.drive(signal.sample(4, 2, 3))
    run.case("end by the strobe of epoch N after a short last epoch", setup, stream)

    # EPOCHS 0 stands for 65536, so only FINISH ends this one. The samples
    # beyond SPE in epoch 3 saturate DROPS and hold back epoch 4, whose
    # closing sample then saturates EPOCH_TIME.
    setup = full_setup(generator, 0, ALL_CHANNELS)
    stream = grid_stream(signal, 4, taps=[9])
    stream.loop(66000, Pattern().drive(signal.sample(6, 1, 3)))
    grid_epoch(stream, signal, 4, taps=[10])
    stream.drive(None, 20)
    run.case("EPOCHS 0 ended by FINISH, DROPS and EPOCH_TIME saturating", setup, stream,
             relative=True, command=(FINISH, 66000 + 5 * ALL_CHANNELS + 10))

    # A closing sample that arrives after every partition has gone idle is
    # all that FLUSH has to wait for, first in a distribution register and
    # then in its partition. One case for each partition.
    for channel in (17, 6, 11, 16):
        stream = Pattern().drive(signal.sample((channel + 5) % ALL_CHANNELS, 7, 0, strobe=True))
        stream.drive(None, 30)
        stream.drive(signal.sample(channel, 40, 0))
        run.case(f"closing sample alone in partition {channel % PARTITIONS}",
                 [("write", EPOCHS, 1), ("write", SPE, 2)], stream)

    # FINISH right after START is performed in LOAD and ignored. The samples
    # before START, in LOAD and in ARMED are refused and not counted, and
    # the epoch strobes among them stop where ARMED may begin.
    start = 40
    armed = (start + COMMAND_WINDOW[0] + LOAD_CYCLES, start + COMMAND_WINDOW[1] + LOAD_CYCLES)
    spe = 2 * ALL_CHANNELS
    setup = full_setup(generator, 2, spe)
    stream = Pattern()
    for cycle in range(armed[1] + 4):
        stream.drive(signal.sample(cycle % ALL_CHANNELS, 30, 0, strobe=cycle % 5 == 0 and cycle < armed[0]))
    grid_stream(signal, 2, taps=[31, 32], count=spe, stream=stream)
    ready = random_ready(Pattern(), generator, 3000, 0.7)
    run.case("FINISH in LOAD is ignored, samples outside RUN are not counted", setup, stream, ready,
             start=start, command=(FINISH, start), follows_start=True)
    return run


def release_edge(cycle, offset, length):
    """First edge whose falling edge follows the end of a reset line's pulse."""
    return cycle + (offset + length) // CORE_PERIOD_PS + 1


def revision_reads(resets):
    """A REVISION read at the first edge after each reset pulse ends."""
    return [(release_edge(*reset), ("read", REVISION)) for reset in resets]


def reset_run(name, core, reg, seed):
    run = Run(name)
    generator = random.Random(seed)
    signal = Signal(seed + 1)
    revision = [("read", REVISION)]

    def traffic(epochs, spe, count):
        setup = full_setup(generator, epochs, spe)
        return setup, grid_stream(signal, epochs, count=count)

    core_length = 75000
    reg_length = 50000

    # a reset in mid-RUN
    setup, stream = traffic(2, SAMPLES_PER_EPOCH, SAMPLES_PER_EPOCH)
    cycle = generator.randrange(300, 900)
    offset = generator.randrange(0, 8000)
    if core:
        resets = [(cycle + 40, generator.randrange(0, 8000), reg_length)] if reg else []
        core_reset = (cycle, offset, core_length)
        run.case(f"rst_core_n{' and rst_reg_n' if reg else ''} in mid-RUN", setup, stream,
                 core_reset=core_reset, reg_resets=resets, actions=revision_reads([core_reset] + resets),
                 extra_status=revision)
    else:
        ready = random_ready(Pattern(), generator, 14000, 0.6)
        resets = [(cycle, offset, reg_length)]
        resets += [(2300 + 800 * index, generator.randrange(0, 8000), reg_length) for index in range(4)]
        actions = [(cycle - 100 + 60 * index, ("read", doppler_address(index % ALL_CHANNELS))) for index in range(60)]
        run.case("rst_reg_n in RUN and in DRAIN, with register traffic", setup, stream, ready,
                 actions=actions + revision_reads(resets), reg_resets=resets, extra_status=revision)

    # resets in every clk_reg cycle of a register transfer
    if core and not reg:
        for procedure in ("core_reset_write", "core_reset_read", "core_reset_nav"):
            run.procedure(procedure)
    elif reg and not core:
        for procedure in ("reg_reset_write", "reg_reset_read", "reg_reset_nav"):
            run.procedure(procedure)
    else:
        run.procedure("both_resets")

    # a reset in mid-DRAIN
    if core:
        setup, stream = traffic(1, 256, 256)
        ready = random_ready(Pattern(), generator, 3000, 0.5)
        cycle = 256 + 1500 + generator.randrange(0, 1000)
        resets = [(cycle + 3, generator.randrange(0, 8000), reg_length)] if reg else []
        core_reset = (cycle, generator.randrange(0, 8000), core_length)
        run.case(f"rst_core_n{' and rst_reg_n' if reg else ''} in mid-DRAIN", setup, stream, ready,
                 core_reset=core_reset, reg_resets=resets, actions=revision_reads([core_reset] + resets),
                 extra_status=revision)

    # the nav-bit memory written again, then an integration from zero
    setup, stream = traffic(2, 128, 128)
    ready = random_ready(Pattern(), generator, 6000, 0.7)
    run.case("nav-bit memory written again, then an integration from zero", setup, stream, ready)
    return run


RUNS = {
    "workload": workload,
    "narrow": narrow,
    "contention": contention,
    "saturation": saturation,
    "backpressure": backpressure,
    "registers": registers,
    "abort": abort,
    "finish": finish,
    "reset_core": lambda: reset_run("reset_core", True, False, 91),
    "reset_reg": lambda: reset_run("reset_reg", False, True, 101),
    "reset_both": lambda: reset_run("reset_both", True, True, 111),
}


def compare(written, committed, names):
    """Differences between freshly written cases and the committed ones."""
    differences = []
    for name in names:
        entries = {f"{name}.hex"} | {entry for entry in os.listdir(committed)
                                     if re.fullmatch(rf"{name}_\d+", entry)}
        entries |= {entry for entry in os.listdir(written) if entry == f"{name}.hex" or re.fullmatch(rf"{name}_\d+", entry)}
        for entry in sorted(entries):
            fresh = os.path.join(written, entry)
            old = os.path.join(committed, entry)
            if os.path.isdir(fresh) or os.path.isdir(old):
                comparison = filecmp.dircmp(fresh, old) if os.path.isdir(fresh) and os.path.isdir(old) else None
                if comparison is None:
                    differences.append(f"{entry}: only {'written' if os.path.isdir(fresh) else 'committed'}")
                    continue
                for file in comparison.left_only + comparison.right_only:
                    differences.append(f"{entry}/{file}: in one set only")
                for file in comparison.common_files:
                    if not filecmp.cmp(os.path.join(fresh, file), os.path.join(old, file), shallow=False):
                        differences.append(f"{entry}/{file}: differs")
            elif not (os.path.exists(fresh) and os.path.exists(old) and filecmp.cmp(fresh, old, shallow=False)):
                differences.append(f"{entry}: differs or is missing")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's test cases from the reference model.")
    parser.add_argument("--out", default="tests/cases", help="folder for the cases")
    parser.add_argument("--check", action="store_true",
                        help="write into a temporary folder and compare with --out instead")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    with tempfile.TemporaryDirectory() as scratch:
        folder = scratch if arguments.check else arguments.out
        os.makedirs(folder, exist_ok=True)
        for name in names:
            run = RUNS[name]()
            write_run(folder, run)
            print(f"{name}: {len(run.cases)} cases, {len(run.steps)} steps")
        if arguments.check:
            differences = compare(scratch, arguments.out, names)
            for line in differences:
                print(f"case mismatch: {line}")
            if differences:
                print(f"FAIL: {len(differences)} case files differ from the model")
                sys.exit(1)
            print("PASS: the committed cases equal the model's")


if __name__ == "__main__":
    main()
