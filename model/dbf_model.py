"""Cycle-accurate, bit-exact reference model of dbf_top."""

from collections import deque
from dataclasses import dataclass, field

CHANNELS = 8
BEAMS = 2
PHASES = 256
SAMPLE_HISTORY = 1024
TILE_HISTORY = 64
ID_BASE = 0x5DBF0000

ADDR_ID = 0x000
ADDR_COMMON = 0x010
ADDR_STEER = 0x020
ADDR_WEIGHT = 0x030
ADDR_BASE = 0x040
ADDR_LOOP_CTRL = 0x042
ADDR_LOOP_STATUS = 0x044
ADDR_LOOP_ERROR = 0x046
ADDR_TAP_STAGE = 0x050
ADDR_TAP_WRITE = 0x058

# Edges between the last counted sample j of a window and its update
LOOP_UPDATE_DELAY = 6
# The update takes its bounds from STEER as it stood after edge j + 2
LOOP_BOUNDS_AGE = LOOP_UPDATE_DELAY - 2
# A COMMON write at access edge W takes effect on the tile sample register at
# W + 8. We flag W + 1 to W + 8 as unspecified, which also covers a delay line
# whose own output register is the one that switches at W + 8.
COMMON_SETTLE = 8
# dn_sum after reset is unspecified for this many cycles of dn_valid
RESET_FLUSH = 48


# Number formats

def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return max(bottom, min(top, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def interpolate(taps, samples):
    total = 0
    for tap, sample in zip(taps, samples):
        total += tap * sample
    return sat(rne(total, 6), 10)


def weigh(vi, vq, wi, wq):
    yi = sat(rne(vi * wi - vq * wq, 5), 16)
    yq = sat(rne(vi * wq + vq * wi, 5), 16)
    return yi, yq


# Bus packing

def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack(word, width, count):
    return [signed(word >> (width * index), width) for index in range(count)]


def pack_samples(values):
    return pack(values, 8)


def unpack_samples(word):
    return unpack(word, 8, CHANNELS)


def pack_sums(values):
    return pack(values, 20)


def unpack_sums(word):
    return unpack(word, 20, 2 * BEAMS)


# Register addresses

def common_addr(channel):
    return ADDR_COMMON + channel


def steer_addr(channel, beam):
    return ADDR_STEER + 2 * channel + beam


def weight_addr(channel, beam):
    return ADDR_WEIGHT + 2 * channel + beam


def weight_word(wi, wq):
    return (wi & 0x3FF) | (wq & 0x3FF) << 16


def loop_ctrl_word(enable, ksel, shift):
    return (enable & 1) | (ksel & 7) << 8 | (shift & 0x3F) << 16


@dataclass(frozen=True)
class CoefficientSet:
    taps: tuple
    offset: int = 0
    weight_i: int = 0
    weight_q: int = 0
    known: bool = True


@dataclass
class EdgeResult:
    dn_sum: list
    dn_valid: int
    dn_known: list
    rdata: int = None
    rdata_known: bool = True

    @property
    def known(self):
        return all(self.dn_known)


@dataclass
class LoopState:
    enable: int = 0
    ksel: int = 0
    shift: int = 0
    at_high: int = 0
    at_low: int = 0
    error: int = 0
    result_known: bool = True
    count: int = 0
    accumulator: int = 0
    accumulator_known: bool = True
    operands: deque = field(default_factory=lambda: deque(maxlen=3))
    pending: list = field(default_factory=list)


class DbfModel:
    """dbf_top at clk edge resolution, register port at its access edge.

    Call edge() once per clk edge with the inputs that the edge takes. The
    model starts as if rst_n had been asserted since power-up, so hold rst_n
    low for a few edges first (see reset()).
    """

    def __init__(self, taps=4, trace=False):
        if not 3 <= taps <= 5:
            raise ValueError("TAPS must be 3 to 5")
        self.taps = taps
        self.fine_max = (32 - taps) * 256 - 1
        self.trace = trace
        self.events = []
        self.edge_number = 0

        # reset synchronizer and distribution
        self.rst_sync = [0, 0, 0, 0]
        self.rst_top = 0
        self.rst_tile = 0
        self.last_top_reset = 0
        self.valid_rise = None

        # tap tables are unknown at power-up and survive both resets
        self.tables = [[None] * PHASES for _ in range(BEAMS)]

        self.samples = [[(0, 0)] * SAMPLE_HISTORY for _ in range(CHANNELS)]
        self.delayed = [[(0, 0, False)] * TILE_HISTORY for _ in range(CHANNELS)]
        zero_set = self._zero_set()
        self.coefficients = [[deque([zero_set] * 7, maxlen=7) for _ in range(BEAMS)]
                             for _ in range(CHANNELS)]
        self.tile_out = [[(0, 0, False)] * BEAMS for _ in range(CHANNELS)]
        self.tree_stage = [(0, 0, False)] * BEAMS
        self.node_sum = [(0, 0, False)] * BEAMS
        self._reset_top()

    # Reset

    def _zero_set(self):
        return CoefficientSet(taps=(0,) * self.taps)

    def _reset_top(self):
        self.common = [0] * CHANNELS
        self.common_history = [deque([0] * COMMON_SETTLE, maxlen=COMMON_SETTLE)
                               for _ in range(CHANNELS)]
        self.common_write = [None] * CHANNELS
        self.steer = [[0] * BEAMS for _ in range(CHANNELS)]
        self.weight = [[(0, 0)] * BEAMS for _ in range(CHANNELS)]
        self.base = [0] * BEAMS
        self.base_known = [True] * BEAMS
        self.loops = [LoopState() for _ in range(BEAMS)]
        self.tap_stage = [0] * self.taps
        self.bounds_history = deque(maxlen=LOOP_BOUNDS_AGE)

        self.channel_pointer = [0] * BEAMS
        self.remaining = [0] * BEAMS
        self.pending_load = [None] * BEAMS

        self.west = [0] * 4
        self.west_valid = 0
        self.centre = [0] * 4
        self.centre_known = [True] * BEAMS
        self.east = [0] * 4
        self.east_known = [True] * BEAMS
        self.valid_chain = [0, 0, 0]

    def reset(self, edges=6):
        """Hold rst_n low, then run until the top logic has left reset."""
        for _ in range(edges):
            self.edge(rst_n=0)
        while not self.rst_top:
            self.edge()
        return self.edge_number

    # Register port

    def _decode(self, addr):
        addr &= 0xFFF
        if addr == ADDR_ID:
            return ("ID",)
        if ADDR_COMMON <= addr < ADDR_COMMON + CHANNELS:
            return ("COMMON", addr - ADDR_COMMON)
        if ADDR_STEER <= addr < ADDR_STEER + 2 * CHANNELS:
            return ("STEER", (addr - ADDR_STEER) >> 1, addr & 1)
        if ADDR_WEIGHT <= addr < ADDR_WEIGHT + 2 * CHANNELS:
            return ("WEIGHT", (addr - ADDR_WEIGHT) >> 1, addr & 1)
        if ADDR_BASE <= addr < ADDR_BASE + BEAMS:
            return ("BASE", addr - ADDR_BASE)
        if ADDR_LOOP_CTRL <= addr < ADDR_LOOP_CTRL + BEAMS:
            return ("LOOP_CTRL", addr - ADDR_LOOP_CTRL)
        if ADDR_LOOP_STATUS <= addr < ADDR_LOOP_STATUS + BEAMS:
            return ("LOOP_STATUS", addr - ADDR_LOOP_STATUS)
        if ADDR_LOOP_ERROR <= addr < ADDR_LOOP_ERROR + BEAMS:
            return ("LOOP_ERROR", addr - ADDR_LOOP_ERROR)
        if ADDR_TAP_STAGE <= addr < ADDR_TAP_STAGE + self.taps:
            return ("TAP_STAGE", addr - ADDR_TAP_STAGE)
        if ADDR_TAP_WRITE <= addr < ADDR_TAP_WRITE + BEAMS:
            return ("TAP_WRITE", addr - ADDR_TAP_WRITE)
        return ("NONE",)

    def _read(self, addr):
        name, *index = self._decode(addr)
        if name == "ID":
            return ID_BASE + self.taps, True
        if name == "COMMON":
            return self.common[index[0]], True
        if name == "STEER":
            return self.steer[index[0]][index[1]], True
        if name == "WEIGHT":
            return weight_word(*self.weight[index[0]][index[1]]), True
        if name == "BASE":
            beam = index[0]
            return self.base[beam] & 0xFFFFFFFF, self.base_known[beam]
        if name == "LOOP_CTRL":
            loop = self.loops[index[0]]
            return loop_ctrl_word(loop.enable, loop.ksel, loop.shift), True
        if name == "LOOP_STATUS":
            loop = self.loops[index[0]]
            return loop.at_high | loop.at_low << 1, loop.result_known
        if name == "LOOP_ERROR":
            loop = self.loops[index[0]]
            return loop.error & 0xFFFFFFFF, loop.result_known
        if name == "TAP_STAGE":
            return self.tap_stage[index[0]] & 0x3FF, True
        return 0, True

    def _write(self, addr, data, edge):
        """Apply a port write; return the beam whose engine it restarts."""
        name, *index = self._decode(addr)
        if name == "COMMON":
            channel = index[0]
            self.common[channel] = data & 0x1FF
            self.common_write[channel] = edge
        elif name == "STEER":
            self.steer[index[0]][index[1]] = data & 0x1FFF
            return index[1]
        elif name == "WEIGHT":
            self.weight[index[0]][index[1]] = (signed(data, 10), signed(data >> 16, 10))
            return index[1]
        elif name == "BASE":
            beam = index[0]
            if not self.loops[beam].enable:
                self.base[beam] = signed(data, 14)
                self.base_known[beam] = True
                return beam
        elif name == "LOOP_CTRL":
            loop = self.loops[index[0]]
            loop.enable = data & 1
            loop.ksel = (data >> 8) & 7
            loop.shift = (data >> 16) & 0x3F
            # a window completed earlier but not yet applied is dropped too
            loop.pending = [entry for entry in loop.pending if entry[0] <= edge]
            loop.count = 0
            loop.accumulator = 0
            loop.accumulator_known = True
        elif name == "TAP_STAGE":
            self.tap_stage[index[0]] = signed(data, 10)
        elif name == "TAP_WRITE":
            beam = index[0]
            self.tables[beam][data & 0xFF] = tuple(self.tap_stage)
            return beam
        return None

    # Helpers for the data path

    def fine(self, channel, beam):
        return clamp(self.steer[channel][beam] + self.base[beam], 0, self.fine_max)

    def bounds(self, beam):
        steers = [self.steer[channel][beam] for channel in range(CHANNELS)]
        return -max(steers), self.fine_max - min(steers)

    def _sample(self, channel, edge):
        # the delay line fills with zeros behind a reset
        if edge <= self.last_top_reset:
            return (0, 0)
        return self.samples[channel][edge % SAMPLE_HISTORY]

    def _delayed(self, channel, edge):
        si, sq, known = self.delayed[channel][edge % TILE_HISTORY]
        return si, sq, known and edge >= self.last_top_reset + 2

    # One clk edge

    def edge(self, sample_i=None, sample_q=None, up_sum=None, up_valid=0,
             rst_n=1, write=None, read=None):
        if write is not None and read is not None:
            raise ValueError("one register access per edge")
        n = self.edge_number + 1
        top_reset = not self.rst_top
        tile_reset = not self.rst_tile

        # reset synchronizer, asserted asynchronously
        if not rst_n:
            self.rst_sync[0] = 0
            self.rst_sync[1] = 0
        self.rst_tile = self.rst_top
        self.rst_top = self.rst_sync[3]
        self.rst_sync = [1 if rst_n else 0] + self.rst_sync[:3]

        if top_reset and (write is not None or read is not None):
            raise ValueError(f"register access at edge {n} while the sample domain is in reset")

        rdata, rdata_known = (None, True)
        if read is not None:
            rdata, rdata_known = self._read(read)

        write_target = self._decode(write[0]) if write is not None else ("NONE",)
        loop_ctrl_write = write_target[1] if write_target[0] == "LOOP_CTRL" else None
        tap_write = write_target[1] if write_target[0] == "TAP_WRITE" else None

        # coefficient engines read with the values before the edge
        new_load = [None] * BEAMS
        reads = [False] * BEAMS
        if not top_reset:
            for beam in range(BEAMS):
                if self.remaining[beam] > 0 and tap_write != beam:
                    reads[beam] = True
                    channel = self.channel_pointer[beam]
                    new_load[beam] = (channel, self._coefficient_set(channel, beam))
                    self.channel_pointer[beam] = (channel + 1) % CHANNELS
                    if self.trace:
                        self.events.append(("read", n, beam, channel))

        # tracking loops, sample j = n - 1 and update at n
        updated = [False] * BEAMS
        if not top_reset:
            for beam in range(BEAMS):
                updated[beam] = self._loop_edge(n, beam, loop_ctrl_write == beam)

        # tile coefficient registers
        for channel in range(CHANNELS):
            for beam in range(BEAMS):
                history = self.coefficients[channel][beam]
                current = history[-1]
                if tile_reset:
                    current = self._zero_set()
                elif self.pending_load[beam] is not None and self.pending_load[beam][0] == channel:
                    current = self.pending_load[beam][1]
                    if self.trace:
                        self.events.append(("load", n, beam, channel, current))
                history.append(current)
        self.pending_load = new_load

        # tile outputs use the set after edge n - 6 (history[-7] now)
        new_tile_out = [[None] * BEAMS for _ in range(CHANNELS)]
        for channel in range(CHANNELS):
            for beam in range(BEAMS):
                coefficient_set = self.coefficients[channel][beam][0]
                known = coefficient_set.known
                samples_i = []
                samples_q = []
                for k in range(self.taps):
                    si, sq, sample_known = self._delayed(channel, n - 6 - coefficient_set.offset - k)
                    samples_i.append(si)
                    samples_q.append(sq)
                    known = known and sample_known
                vi = interpolate(coefficient_set.taps, samples_i)
                vq = interpolate(coefficient_set.taps, samples_q)
                yi, yq = weigh(vi, vq, coefficient_set.weight_i, coefficient_set.weight_q)
                new_tile_out[channel][beam] = (yi, yq, known)

        # tile sample registers from the delay lines
        for channel in range(CHANNELS):
            delay = self.common_history[channel][0]
            si, sq = self._sample(channel, n - 5 - delay)
            written = self.common_write[channel]
            known = written is None or not (written < n <= written + COMMON_SETTLE)
            self.delayed[channel][n % TILE_HISTORY] = (si, sq, known)

        # south port registers
        if top_reset:
            self.last_top_reset = n
        else:
            for channel in range(CHANNELS):
                si = sample_i[channel] if sample_i is not None else 0
                sq = sample_q[channel] if sample_q is not None else 0
                self.samples[channel][n % SAMPLE_HISTORY] = (si, sq)

        # adder tree
        new_node_sum = list(self.tree_stage)
        new_tree_stage = []
        for beam in range(BEAMS):
            total_i = sum(self.tile_out[channel][beam][0] for channel in range(CHANNELS))
            total_q = sum(self.tile_out[channel][beam][1] for channel in range(CHANNELS))
            known = all(self.tile_out[channel][beam][2] for channel in range(CHANNELS))
            new_tree_stage.append((total_i, total_q, known))

        # chain stage
        if top_reset:
            new_west, new_west_valid = [0] * 4, 0
            new_centre, new_centre_known = [0] * 4, [True] * BEAMS
            new_east, new_east_known = [0] * 4, [True] * BEAMS
            new_valid_chain = [0, 0, 0]
        else:
            new_west = list(up_sum) if up_sum is not None else [0] * 4
            new_west_valid = 1 if up_valid else 0
            new_centre = []
            new_centre_known = []
            for beam in range(BEAMS):
                node_i, node_q, known = self.node_sum[beam]
                upstream_i, upstream_q = self._upstream(beam)
                new_centre += [sat(upstream_i + node_i, 20), sat(upstream_q + node_q, 20)]
                new_centre_known.append(known)
            new_east = list(self.centre)
            new_east_known = list(self.centre_known)
            new_valid_chain = [1] + self.valid_chain[:2]
        if new_valid_chain[2] and not self.valid_chain[2]:
            self.valid_rise = n

        # register write, then engine counts. A change sets the count back to
        # 8 and leaves the channel pointer where it is.
        changed = list(updated)
        if write is not None:
            beam = self._write(write[0], write[1], n)
            if beam is not None:
                changed[beam] = True
        if not top_reset:
            for beam in range(BEAMS):
                if changed[beam]:
                    self.remaining[beam] = 8
                elif reads[beam]:
                    self.remaining[beam] -= 1

        if top_reset:
            self._reset_top()
        else:
            for channel in range(CHANNELS):
                self.common_history[channel].append(self.common[channel])
            self.bounds_history.append([self.bounds(beam) for beam in range(BEAMS)])

        # commit the data path
        self.tile_out = new_tile_out
        self.tree_stage = new_tree_stage
        self.node_sum = new_node_sum
        self.west, self.west_valid = new_west, new_west_valid
        self.centre, self.centre_known = new_centre, new_centre_known
        self.east, self.east_known = new_east, new_east_known
        self.valid_chain = new_valid_chain
        self.edge_number = n

        dn_valid = self.valid_chain[2]
        if top_reset:
            dn_known = [True] * BEAMS
        elif not dn_valid or n < self.valid_rise + RESET_FLUSH:
            dn_known = [False] * BEAMS
        else:
            dn_known = list(self.east_known)
        return EdgeResult(list(self.east), dn_valid, dn_known, rdata, rdata_known)

    def _upstream(self, beam):
        if not self.west_valid:
            return 0, 0
        return self.west[2 * beam], self.west[2 * beam + 1]

    def _coefficient_set(self, channel, beam):
        fine = self.fine(channel, beam)
        word = self.tables[beam][fine & 0xFF]
        known = word is not None and self.base_known[beam]
        taps = word if word is not None else (0,) * self.taps
        wi, wq = self.weight[channel][beam]
        return CoefficientSet(taps, fine >> 8, wi, wq, known)

    def _loop_edge(self, n, beam, ctrl_write):
        """Correlate sample n - 1, apply a due update; True if one was applied."""
        loop = self.loops[beam]

        # operands of the centre add loaded at edge n
        node_i, node_q, node_known = self.node_sum[beam]
        upstream_i, upstream_q = self._upstream(beam)
        counts = bool(self.west_valid and loop.enable and not ctrl_write)
        loop.operands.append((upstream_i >> 10, upstream_q >> 10,
                              node_i >> 9, node_q >> 9, node_known, counts))

        # error of sample n - 1
        if len(loop.operands) == 3:
            older, sample, newer = loop.operands
            if sample[5]:
                error = (sample[0] * (newer[2] - older[2])
                         + sample[1] * (newer[3] - older[3]))
                loop.accumulator += error
                loop.accumulator_known = loop.accumulator_known and older[4] and newer[4]
                loop.count += 1
                if loop.count == 1 << (6 + loop.ksel):
                    loop.pending.append((n - 1 + LOOP_UPDATE_DELAY, loop.accumulator,
                                         loop.accumulator_known))
                    loop.count = 0
                    loop.accumulator = 0
                    loop.accumulator_known = True

        # Update due at this edge. It lands even on the edge of a LOOP_CTRL
        # write, which drops only what is still in flight after it.
        applied = False
        for entry in [entry for entry in loop.pending if entry[0] == n]:
            loop.pending.remove(entry)
            if not loop.enable:
                continue
            _, total, known = entry
            low, high = self.bounds_history[0][beam]
            target = self.base[beam] - (total >> loop.shift)
            before = self.base[beam]
            self.base[beam] = clamp(target, low, high)
            loop.at_high = int(target > high)
            loop.at_low = int(target < low)
            loop.error = sat(total, 32)
            loop.result_known = known and self.base_known[beam]
            self.base_known[beam] = loop.result_known
            applied = True
            if self.trace:
                self.events.append(("update", n, beam, before, self.base[beam], total))
        return applied
