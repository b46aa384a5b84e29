# ============================================================================
# cie_model.py
# Bit-exact and cycle-exact reference model of tacna_cie
# ============================================================================

import math
import os
import re
from collections import deque

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "cie_pkg.sv")
PACKAGE_NAMES = ("CHANNELS", "PARTITIONS", "CELLS", "HYPOTHESES")
REVISION_WIDTH = 24


def package_sizes(path=PACKAGE):
    """The plain integer localparams of the RTL's sizing package, and its
    REVISION word under the key REVISION."""
    with open(path) as handle:
        text = handle.read()
    sizes = {}
    for number, line in enumerate(text.splitlines(), start=1):
        if "localparam" not in line:
            continue
        match = re.fullmatch(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);\s*(//.*)?", line)
        if match is None:
            revision = re.fullmatch(r"\s*localparam\s+logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*REVISION\s*=\s*"
                                    r"(\d+)'h([0-9A-Fa-f_]+)\s*;\s*(//.*)?", line)
            if revision is None:
                raise ValueError(f"{path} line {number}: localparam not understood: {line.strip()}")
            if "REVISION" in sizes:
                raise ValueError(f"{path} line {number}: a second REVISION")
            digits = revision[3].replace("_", "")
            if int(revision[1]) + 1 != REVISION_WIDTH or int(revision[2]) != REVISION_WIDTH \
                    or not digits or len(digits) > REVISION_WIDTH // 4:
                raise ValueError(f"{path} line {number}: REVISION is not a {REVISION_WIDTH}-bit hex word: "
                                 f"{line.strip()}")
            sizes["REVISION"] = int(digits, 16)
            continue
        name, value = match[1], match[2].strip()
        if name in PACKAGE_NAMES:
            if not re.fullmatch(r"\d+", value):
                raise ValueError(f"{path} line {number}: {name} is not a plain number: {value}")
            sizes[name] = int(value)
    missing = [name for name in PACKAGE_NAMES + ("REVISION",) if name not in sizes]
    if missing:
        raise ValueError(f"{path}: no localparam for {', '.join(missing)}")
    return sizes


_SIZES = package_sizes()
CHANNELS = _SIZES["CHANNELS"]
PARTITIONS = _SIZES["PARTITIONS"]
CELLS = _SIZES["CELLS"]
HYPOTHESES = _SIZES["HYPOTHESES"]
TAPS = CELLS // (HYPOTHESES * CHANNELS)
ALL_CHANNELS = PARTITIONS * CHANNELS
SAMPLES_PER_EPOCH = ALL_CHANNELS * TAPS
CHANNEL_BITS = (ALL_CHANNELS - 1).bit_length()
TAP_BITS = (TAPS - 1).bit_length()
WORDS = PARTITIONS * CELLS
QUEUE_DEPTH = 4
PENDING_MAX = 7
NAV_WORDS = 256

# LOAD reads two nav words for every channel, then takes three more cycles
LOAD_CYCLES = 2 * ALL_CHANNELS + 3

# drain start constants, interface table 5
D_WB = 10
D_FLUSH = 9

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CONTROL = 0x0000
STATUS = 0x0001
EPOCHS = 0x0002
SPE = 0x0003
SPACING = 0x0004
DRIFT = 0x0005
DROPS = 0x0006
LATENCY = 0x0007
EPOCH_TIME = 0x0008
REVISION = 0x0009
CHANNEL_BASE = 0x0100
NAV_BASE = 0x1000

START = 1
ABORT = 2
FINISH = 4

CLEAR, IDLE, LOAD, ARMED, RUN, FLUSH, DRAIN = range(7)

SHORT_EPOCH_BIT = 1 << 8
SATURATION_BIT = 1 << 9
MISSED_STEP_BIT = 1 << 10
ABORT_MARK_BIT = 1 << 11
REFUSED_WRITE_BIT = 1 << 12

MASK32 = 0xFFFFFFFF


def doppler_address(channel):
    return CHANNEL_BASE + 4 * channel


def rate_address(channel):
    return CHANNEL_BASE + 4 * channel + 1


def bitptr_address(channel):
    return CHANNEL_BASE + 4 * channel + 2


def nav_address(word):
    return NAV_BASE + word


# address: (field mask, reset value); read-only entries have mask None
PARAMETERS = {
    EPOCHS: (0x0000FFFF, 1),
    SPE: (0x000007FF, SAMPLES_PER_EPOCH),
    SPACING: (MASK32, 0),
    DRIFT: (MASK32, 0),
}
for _channel in range(ALL_CHANNELS):
    PARAMETERS[doppler_address(_channel)] = (MASK32, 0)
    PARAMETERS[rate_address(_channel)] = (MASK32, 0)
    PARAMETERS[bitptr_address(_channel)] = (0x001F1FFF, 0)

READ_ONLY = (STATUS, DROPS, LATENCY, EPOCH_TIME, REVISION)

# base release major and minor, then the metal revision, in bits 23:0
REVISION_VALUE = _SIZES["REVISION"]


class RegisterFile:
    """Host-visible registers and nav-bit memory as the host sees them."""

    def __init__(self):
        self.values = {}
        self.nav = [None] * NAV_WORDS
        self.reset_core()

    def reset_core(self):
        # rst_core_n clears every core register; the nav-bit memory is undefined
        self.values = {address: reset for address, (_, reset) in PARAMETERS.items()}
        self.nav = [None] * NAV_WORDS
        self.status = {STATUS: IDLE, DROPS: 0, LATENCY: 0, EPOCH_TIME: 0}
        self.refused = False

    def forget(self):
        # after bench-driven register traffic that the model does not follow
        self.values = {address: None for address in PARAMETERS}
        self.nav = [None] * NAV_WORDS

    def start(self):
        self.refused = False

    def write(self, address, data, in_load=False):
        # A parameter write taken in LOAD is refused and only sets the
        # sticky flag, so the integration keeps what START saw
        if address in PARAMETERS:
            if in_load:
                self.refused = True
                return
            mask, _ = PARAMETERS[address]
            self.values[address] = data & mask
        elif NAV_BASE <= address < NAV_BASE + NAV_WORDS:
            self.nav[address - NAV_BASE] = data & MASK32

    def read(self, address):
        if address in PARAMETERS:
            value = self.values[address]
        elif NAV_BASE <= address < NAV_BASE + NAV_WORDS:
            value = self.nav[address - NAV_BASE]
        elif address == REVISION:
            value = REVISION_VALUE
        elif address == STATUS:
            value = self.status[STATUS]
            if value is not None and self.refused:
                value |= REFUSED_WRITE_BIT
        elif address in READ_ONLY:
            value = self.status[address]
        else:
            value = 0
        if value is None:
            raise ValueError(f"read of address 0x{address:04x} whose value the model does not know")
        return value

    def parameter(self, address):
        value = self.values[address]
        if value is None:
            raise ValueError(f"integration loaded with unknown register 0x{address:04x}")
        return value


# ----------------------------------------------------------------------------
# Processing (interface section 5)
# ----------------------------------------------------------------------------

TABLE = [math.floor(2047 * math.sin(math.pi * (2 * k + 1) / 1024) + 0.5) for k in range(256)]


def sine_cosine(index):
    quadrant = index >> 8
    k = index & 0xFF
    if quadrant == 0:
        return TABLE[k], TABLE[255 - k]
    if quadrant == 1:
        return TABLE[255 - k], -TABLE[k]
    if quadrant == 2:
        return -TABLE[k], -TABLE[255 - k]
    return -TABLE[255 - k], TABLE[k]


def table_index(phase, offset, hypothesis):
    theta = (2 * phase + (2 * hypothesis - 3) * offset) % (1 << 33)
    return theta >> 23


def derotate(sample_i, sample_q, index, bit):
    sine, cosine = sine_cosine(index)
    x = (sample_i * cosine + sample_q * sine + 64) // 128
    y = (sample_q * cosine - sample_i * sine + 64) // 128
    if bit:
        return -x, -y
    return x, y


def saturating_add(total, increment):
    result = total + increment
    if result > 0x7FFFFFFF:
        return 0x7FFFFFFF, True
    if result < -0x80000000:
        return -0x80000000, True
    return result, False


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# ----------------------------------------------------------------------------
# Navigation bits (interface sections 6.4 and 11)
# ----------------------------------------------------------------------------

def bit_addresses(bitptr, epochs):
    """Bit address of each epoch 0 .. epochs-1 for one channel."""
    address = bitptr & 0x1FFF
    counter = (bitptr >> 16) & 0x1F
    addresses = []
    for _ in range(epochs):
        addresses.append(address)
        if counter == 19:
            counter = 0
            address = (address + 1) % 8192
        else:
            counter = (counter + 1) % 32
    return addresses


class NavBits:
    """Bits of every channel by epoch, with the words that LOAD and refills read."""

    def __init__(self, nav_memory, bitptrs):
        self.memory = nav_memory
        self.bitptrs = bitptrs
        self.addresses = [[] for _ in bitptrs]
        self.last_epoch = 0

    def address(self, channel, epoch):
        addresses = self.addresses[channel]
        if len(addresses) <= epoch:
            addresses[:] = bit_addresses(self.bitptrs[channel], max(epoch + 1, 2 * len(addresses)))
        return addresses[epoch]

    def bit(self, channel, epoch):
        self.last_epoch = max(self.last_epoch, epoch)
        address = self.address(channel, epoch)
        word = self.memory[address >> 5]
        if word is None:
            raise ValueError(f"channel {channel} uses nav word {address >> 5}, which the host has not written")
        return (word >> (address & 31)) & 1

    def words_read(self):
        """Words that LOAD or a refill may read, one epoch past the last used."""
        words = set()
        for channel in range(len(self.bitptrs)):
            first = self.address(channel, 0) >> 5
            words.add(first)
            for epoch in range(self.last_epoch + 2):
                words.add(((self.address(channel, epoch) >> 5) + 1) % NAV_WORDS)
        return words


# ----------------------------------------------------------------------------
# Partition (interface sections 6.1 to 6.3)
# ----------------------------------------------------------------------------

class Sample:
    __slots__ = ("edge", "local", "tap", "i", "q", "bit", "marker", "closing", "steps")

    def __init__(self, edge, local, tap, i, q, bit, marker, closing):
        self.edge = edge
        self.local = local
        self.tap = tap
        self.i = i
        self.q = q
        self.bit = bit
        self.marker = marker
        self.closing = closing
        self.steps = 0


class Partition:

    def __init__(self, frequencies, rates, spacing):
        self.phase = [0] * CHANNELS
        self.frequency = list(frequencies)
        self.rate = list(rates)
        self.spacing = spacing
        self.offset = 0
        self.cells_i = [0] * CELLS
        self.cells_q = [0] * CELLS
        self.port = None
        self.port_marker = False
        self.queue = deque()
        self.held = None
        self.current = None
        self.next_hypothesis = 0
        self.pending = 0
        self.overflow = False
        self.drops = 0
        self.saturated = False
        self.first_clamp = None
        self.missed_step = False
        self.first_missed = None
        self.last_write = None
        self.closings = []

        # what the stimulus reached, for the case descriptions
        self.deepest_queue = 0
        self.step_only_edges = 0
        self.dropped_markers = 0
        self.dropped_closings = 0

    def busy(self):
        return (self.port is not None or self.port_marker or self.queue
                or self.held is not None or self.current is not None)

    def step(self):
        for local in range(CHANNELS):
            self.phase[local] = (self.phase[local] + self.frequency[local]) & MASK32
            self.frequency[local] = (self.frequency[local] + self.rate[local]) & MASK32
        self.offset = (self.offset + self.spacing) % (1 << 33)

    def count_markers(self, marker):
        """The pending count with the port's marker added, held at 7, and
        whether any count since the last take has passed 7."""
        total = self.pending + int(marker)
        return min(total, PENDING_MAX), self.overflow or total > PENDING_MAX

    def take_count(self, marker, edge):
        # A count that passed 7 is a missed step only once a sample takes it
        steps, overflow = self.count_markers(marker)
        if overflow and not self.missed_step:
            self.missed_step = True
            self.first_missed = edge
        self.pending = 0
        self.overflow = False
        return steps

    def keep_count(self, marker):
        self.pending, self.overflow = self.count_markers(marker)

    def issue(self, sample, hypothesis, edge):
        index = table_index(self.phase[sample.local], self.offset, hypothesis)
        x, y = derotate(sample.i, sample.q, index, sample.bit)
        cell = (sample.local * TAPS + sample.tap) * HYPOTHESES + hypothesis
        self.cells_i[cell], clamped_i = saturating_add(self.cells_i[cell], x)
        self.cells_q[cell], clamped_q = saturating_add(self.cells_q[cell], y)
        if (clamped_i or clamped_q) and not self.saturated:
            self.saturated = True
            self.first_clamp = edge
        write = edge + 7
        self.last_write = write
        if hypothesis == 3 and sample.closing:
            self.closings.append((write, write - sample.edge))

    def clock(self, edge, arrival, marker):
        """One clk_core edge: slot, queue and port register."""
        taken = False

        # slot
        if self.current is not None:
            self.issue(self.current, self.next_hypothesis, edge)
            self.next_hypothesis += 1
            if self.next_hypothesis == HYPOTHESES:
                self.current = None
        else:
            candidate = None
            if self.held is not None:
                candidate = self.held
                self.held = None
            elif self.queue:
                candidate = self.queue.popleft()
            elif self.port is not None:
                candidate = self.port
                candidate.steps = self.take_count(self.port_marker, edge)
                taken = True
            if candidate is not None:
                if candidate.steps == 0:
                    self.start(candidate, edge)
                elif candidate.steps == 1:
                    self.step()
                    self.start(candidate, edge)
                else:
                    self.step()
                    candidate.steps -= 1
                    self.held = candidate
                    self.step_only_edges += 1

        # port register leaves
        if self.port is not None and not taken:
            if len(self.queue) < QUEUE_DEPTH:
                self.port.steps = self.take_count(self.port_marker, edge)
                self.queue.append(self.port)
                self.deepest_queue = max(self.deepest_queue, len(self.queue))
            else:
                self.keep_count(self.port_marker)
                self.drops += 1
                self.dropped_markers += int(self.port_marker)
                self.dropped_closings += int(self.port.closing)
        elif self.port is None and self.port_marker:
            self.keep_count(True)

        # port register loads
        self.port = arrival
        self.port_marker = marker

    def start(self, sample, edge):
        self.current = sample
        self.next_hypothesis = 0
        self.issue(sample, 0, edge)
        self.next_hypothesis = 1


# ----------------------------------------------------------------------------
# Integration (interface sections 4, 7 and 8)
# ----------------------------------------------------------------------------

class Integration:
    """One integration from LOAD to the end of its drain.

    stream: list indexed by edge of None or (strobe, channel, tap, i, q),
    edge 0 being the first edge after ARMED at which the bench drives the
    stream.  command_edge: edge from which FINISH or ABORT stops acceptance,
    or None.  start_edge: where the stream starts in IDLE instead, the edge
    at which the core takes START.
    """

    def __init__(self, registers):
        self.epochs = registers.parameter(EPOCHS) or 65536
        self.spe = registers.parameter(SPE)
        spacing = registers.parameter(SPACING)
        drift = registers.parameter(DRIFT)
        self.partitions = []
        for partition in range(PARTITIONS):
            channels = [PARTITIONS * local + partition for local in range(CHANNELS)]
            frequencies = [(registers.parameter(doppler_address(ch)) + drift) & MASK32 for ch in channels]
            rates = [registers.parameter(rate_address(ch)) for ch in channels]
            self.partitions.append(Partition(frequencies, rates, spacing))
        bitptrs = [registers.parameter(bitptr_address(ch)) for ch in range(ALL_CHANNELS)]
        self.nav = NavBits(list(registers.nav), bitptrs)

    def run(self, stream, command=None, command_edge=None, start_edge=None):
        if start_edge is None:
            armed_edge = 0
        else:
            armed_edge = start_edge + LOAD_CYCLES

        # FINISH in LOAD and any command in IDLE are ignored; ABORT in LOAD
        # leads to FLUSH and CLEAR before any sample is accepted
        load_abort = False
        if command_edge is not None and command_edge < armed_edge:
            load_abort = command == ABORT and start_edge is not None and command_edge >= start_edge
            command_edge = None
        state = FLUSH if load_abort else ARMED
        epoch = 0
        count = 0
        short = False
        ingress_drops = 0
        end_edge = None
        command_taken = False
        arrivals = {}
        markers = set()

        # acceptance at the input register; only samples refused in RUN count
        for edge, sample in enumerate(stream):
            if sample is None or edge < armed_edge:
                continue
            strobe, channel, tap, sample_i, sample_q = sample

            if command_edge is not None and edge >= command_edge and state in (ARMED, RUN):
                state = FLUSH
                end_edge = command_edge
                command_taken = True
            running = state == RUN

            # the range check comes ahead of every acceptance rule, strobe included
            if channel >= ALL_CHANNELS or tap >= TAPS:
                ingress_drops += int(running)
                continue

            accepted = False
            marker = False
            if state == ARMED:
                if strobe:
                    state = RUN
                    epoch = 0
                    count = 1
                    accepted = True
            elif state == RUN:
                if strobe:
                    if self.spe and count < self.spe:
                        short = True
                    if epoch == self.epochs - 1:
                        state = FLUSH
                        end_edge = edge + 1
                    else:
                        epoch += 1
                        count = 1
                        accepted = True
                        marker = True
                elif not self.spe or count < self.spe:
                    count += 1
                    accepted = True
            if not accepted:
                ingress_drops += int(running)
                continue
            closing = bool(self.spe) and count == self.spe
            if closing and epoch == self.epochs - 1:
                state = FLUSH
                end_edge = edge + 1
            partition = channel % PARTITIONS
            bit = self.nav.bit(channel, epoch)
            arrivals[(partition, edge + 2)] = Sample(edge, channel // PARTITIONS, tap,
                                                     sample_i, sample_q, bit, marker, closing)
            if marker:
                markers.add(edge + 2)
        if state in (ARMED, RUN) and command_edge is not None:
            state = FLUSH
            end_edge = command_edge
            command_taken = True
        if command == FINISH and command_taken:
            short = True
        if load_abort:
            command_taken = True
            end_edge = start_edge
        self.command_taken = command_taken
        self.ended = end_edge is not None
        self.flush_edge = end_edge

        # partitions, edge by edge
        last = max([edge for _, edge in arrivals] + list(markers) + [0])
        for partition, unit in enumerate(self.partitions):
            edge = 0
            while edge <= last or unit.busy():
                unit.clock(edge, arrivals.get((partition, edge)), edge in markers)
                edge += 1

        # status
        self.drops = min(0xFFFF, ingress_drops + sum(unit.drops for unit in self.partitions))
        closings = sorted(entry for unit in self.partitions for entry in unit.closings)
        writes = [write for write, _ in closings]
        self.latency = max([latency for _, latency in closings] + [0])
        if self.latency > 0xFF:
            raise ValueError("LATENCY above its field, which section 10 does not bound")
        self.epoch_time = min(0xFFFF, writes[-1] - writes[-2]) if len(writes) >= 2 else 0
        self.simultaneous_closings = len(writes) - len(set(writes))
        flags = 0
        if short:
            flags |= SHORT_EPOCH_BIT
        if any(unit.saturated for unit in self.partitions):
            flags |= SATURATION_BIT
        if any(unit.missed_step for unit in self.partitions):
            flags |= MISSED_STEP_BIT
        self.flags = flags
        writes = [unit.last_write for unit in self.partitions if unit.last_write is not None]
        self.last_write = max(writes) if writes else None
        if self.ended:
            starts = [self.flush_edge + D_FLUSH]
            if self.last_write is not None:
                starts.append(self.last_write + D_WB)
            self.first_edge = max(starts)
        else:
            self.first_edge = None
        return self

    def words(self):
        result = []
        for unit in self.partitions:
            for cell in range(CELLS):
                result.append(((unit.cells_i[cell] & MASK32) << 32) | (unit.cells_q[cell] & MASK32))
        return result


def accept_edges(anchor, ready, count=WORDS):
    """Edges at which the words are taken: the first word is valid at edge
    anchor, and a word moves at every edge with rd_ready = 1.  ready is
    indexed from edge 0 of the same time base; past its end rd_ready is 1."""
    edges = []
    edge = anchor
    while len(edges) < count:
        if edge >= len(ready) or ready[edge]:
            edges.append(edge)
        edge += 1
    return edges
