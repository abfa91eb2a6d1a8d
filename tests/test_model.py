"""Unit tests of the dbf_top reference model."""

import re
import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.dbf_model import (  # noqa: E402
    ADDR_BASE, ADDR_ID, ADDR_LOOP_CTRL, ADDR_LOOP_ERROR, ADDR_LOOP_STATUS,
    ADDR_TAP_STAGE, ADDR_TAP_WRITE, CHANNELS, DbfModel, interpolate,
    loop_ctrl_word, rne, signed, steer_addr, unpack_samples, unpack_sums,
    weigh, weight_addr, weight_word, common_addr)

IDENTITY = (256, 0, 0, 0)
ZERO_UP = (0, 0, 0, 0)


class Driver:
    """A model out of reset with its flush done, plus access helpers."""

    def __init__(self, taps=4):
        self.model = DbfModel(taps=taps, trace=True)
        self.model.reset()
        for _ in range(60):
            self.model.edge()

        # Tap tables power up unknown. Zero them through the back door so that
        # the phases a test does not write still give a known output.
        zero = (0,) * taps
        self.model.tables = [[zero] * 256, [zero] * 256]

    @property
    def edge_number(self):
        return self.model.edge_number

    def write(self, addr, data, gap=9):
        self.model.edge(write=(addr, data & 0xFFFFFFFF))
        edge = self.model.edge_number
        self.idle(gap)
        return edge

    def read(self, addr):
        result = self.model.edge(read=addr)
        assert result.rdata_known
        return result.rdata

    def idle(self, edges):
        for _ in range(edges):
            self.model.edge()

    def table(self, beam, phase, taps):
        for k, tap in enumerate(taps):
            self.write(ADDR_TAP_STAGE + k, tap & 0x3FF)
        self.write(ADDR_TAP_WRITE + beam, phase)

    def step(self, sample_i=None, sample_q=None, up_sum=ZERO_UP, up_valid=0, **access):
        sample_i = sample_i if sample_i is not None else [0] * CHANNELS
        sample_q = sample_q if sample_q is not None else [0] * CHANNELS
        return self.model.edge(sample_i=sample_i, sample_q=sample_q, up_sum=up_sum,
                               up_valid=up_valid, **access)

    def events(self, kind, since=0):
        return [event for event in self.model.events if event[0] == kind and event[1] > since]


def impulse_response(driver, channel, length, amplitude=100):
    """dn_sum beam 0 I after an impulse on one channel, up_valid low."""
    out = []
    for cycle in range(length):
        sample_i = [0] * CHANNELS
        if cycle == 0:
            sample_i[channel] = amplitude
        result = driver.step(sample_i=sample_i)
        assert result.known and result.dn_valid
        out.append(result.dn_sum[0])
    return out


# Rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (32, 6, 0), (96, 6, 2), (-32, 6, 0), (-96, 6, -2),
    (33, 6, 1), (31, 6, 0), (-33, 6, -1), (-31, 6, 0),
    (16, 5, 0), (48, 5, 2), (-16, 5, 0), (-48, 5, -2),
])
def test_rne_ties_to_even(value, shift, expected):
    assert rne(value, shift) == expected


def test_rounding_points_ties():
    assert interpolate((1, 0, 0, 0), (32, 0, 0, 0)) == 0
    assert interpolate((1, 0, 0, 0), (96, 0, 0, 0)) == 2
    assert interpolate((1, 0, 0, 0), (-32, 0, 0, 0)) == 0
    assert interpolate((1, 0, 0, 0), (-96, 0, 0, 0)) == -2
    assert weigh(16, 48, 1, 0) == (0, 2)
    assert weigh(-16, -48, 1, 0) == (0, -2)
    assert weigh(48, -16, 0, 1) == (0, 2)


def test_interpolator_saturates_both_signs():
    assert interpolate((511,) * 4, (127,) * 4) == 511
    assert interpolate((511,) * 4, (-128,) * 4) == -512
    assert interpolate((-512,) * 4, (127,) * 4) == -512
    assert interpolate((-512,) * 4, (-128,) * 4) == 511
    # 511.5 rounds to 512 and clips, -512.5 rounds to -512 and stays
    assert interpolate((256, 7), (127, 32)) == 511
    assert interpolate((256, 1), (-128, -32)) == -512
    assert interpolate((256, 256), (127, 1)) == 511
    assert interpolate((256, 256), (-128, -1)) == -512
    assert interpolate((256, 256), (127, 0)) == 508


def test_weight_stage_never_saturates():
    extremes = (-512, 511)
    largest = 0
    for vi in extremes:
        for vq in extremes:
            for wi in extremes:
                for wq in extremes:
                    yi, yq = weigh(vi, vq, wi, wq)
                    assert yi == rne(vi * wi - vq * wq, 5)
                    assert yq == rne(vi * wq + vq * wi, 5)
                    largest = max(largest, abs(yi), abs(yq))
    assert largest <= 16384


def test_chain_stage_saturates_both_signs():
    driver = Driver()
    driver.table(0, 0, IDENTITY)
    driver.table(1, 0, IDENTITY)
    for channel in range(CHANNELS):
        driver.write(weight_addr(channel, 0), weight_word(511, 0))
        driver.write(weight_addr(channel, 1), weight_word(-512, 0))
    top = (1 << 19) - 1
    bottom = -(1 << 19)

    # beam 0 adds about +2x, beam 1 about -2x, with the upstream sum at a limit
    node_0 = 8 * weigh(508, 508, 511, 0)[0]
    node_1 = 8 * weigh(508, 508, -512, 0)[0]
    cases = [(127, (top, top, bottom, bottom), (top, top, bottom, bottom)),
             (-128, (bottom, bottom, top, top), (bottom, bottom, top, top)),
             (127, (bottom, top, top, bottom), (bottom + node_0, top, top + node_1, bottom))]
    for sample, up_sum, expected in cases:
        for _ in range(40):
            result = driver.step(sample_i=[sample] * CHANNELS, sample_q=[sample] * CHANNELS,
                                 up_sum=up_sum, up_valid=1)
        assert result.known
        assert tuple(result.dn_sum) == expected

    # a sum that does not reach the limit passes unchanged, and U' is zero without up_valid
    for _ in range(40):
        result = driver.step(up_sum=(top, bottom, 12345, -12345), up_valid=1)
    assert result.dn_sum == [top, bottom, 12345, -12345]
    for _ in range(4):
        result = driver.step(up_sum=(top, bottom, 12345, -12345), up_valid=0)
    assert result.dn_sum == [0, 0, 0, 0]


# Delay

@pytest.mark.parametrize("taps, fine_max", [(3, 7423), (4, 7167), (5, 6911)])
def test_fine_max(taps, fine_max):
    model = DbfModel(taps=taps)
    assert model.fine_max == fine_max
    model.steer[2][1] = 8191
    assert model.fine(2, 1) == fine_max
    model.base[1] = -8192
    assert model.fine(2, 1) == 0


def test_clamped_fine_delay_reads_age_30():
    driver = Driver()
    driver.table(0, 0xFF, (0, 0, 0, 256))
    driver.write(weight_addr(3, 0), weight_word(256, 0))
    driver.write(steer_addr(3, 0), 8191)
    driver.write(ADDR_BASE, 5000)
    loads = [event for event in driver.events("load") if event[2:4] == (0, 3)]
    assert loads[-1][4].offset == 27
    driver.idle(40)

    # tap 3 at offset 27 adds 30 edges to the direct path of 15
    response = impulse_response(driver, 3, 60)
    assert [cycle for cycle, value in enumerate(response) if value] == [15 + 27 + 3]

    # a negative fine delay clamps to 0
    driver.write(ADDR_BASE, -100)
    driver.write(steer_addr(3, 0), 0)
    driver.table(0, 0, (0, 0, 0, 256))
    driver.idle(40)
    response = impulse_response(driver, 3, 60)
    assert [cycle for cycle, value in enumerate(response) if value] == [15 + 3]


@pytest.mark.parametrize("common", [0, 511])
def test_delay_line_latency(common):
    driver = Driver()
    driver.table(0, 0, IDENTITY)
    driver.write(common_addr(5), common)
    driver.write(weight_addr(5, 0), weight_word(256, 0))
    driver.idle(40)
    response = impulse_response(driver, 5, common + 40)
    assert [cycle for cycle, value in enumerate(response) if value] == [15 + common]
    assert response[15 + common] == 8 * 4 * 100


def test_delay_line_zero_after_reset():
    driver = Driver()
    driver.table(0, 0, IDENTITY)
    driver.write(weight_addr(0, 0), weight_word(256, 0))
    driver.write(common_addr(0), 511)
    driver.idle(20)
    for _ in range(300):
        driver.step(sample_i=[77] * CHANNELS)

    # the samples before reset must never come out of the delay line
    for _ in range(6):
        driver.model.edge(rst_n=0)
    while not driver.model.rst_top:
        driver.model.edge()
    driver.idle(60)
    driver.table(0, 0, IDENTITY)
    driver.write(weight_addr(0, 0), weight_word(256, 0))
    driver.write(common_addr(0), 511)
    for _ in range(600):
        assert driver.step().dn_sum == [0, 0, 0, 0]


# Coefficient engine

def loop_stream(cycle, lead, node_delay, amplitude=100, up_amplitude=400, period=40):
    """Complex tone on every channel and an upstream copy leading the node.

    The centre add sees sample s[j - 14 - COMMON - o] of the node beam, and
    up_sum taken at edge j - 1, so the upstream copy is 13 + o - lead edges
    behind the channel samples.
    """
    angle = 2 * math.pi / period
    sample_i = [round(amplitude * math.cos(angle * cycle))] * CHANNELS
    sample_q = [round(amplitude * math.sin(angle * cycle))] * CHANNELS
    ahead = cycle - 13 - node_delay + lead
    up_i = round(up_amplitude * 1024 * math.cos(angle * ahead))
    up_q = round(up_amplitude * 1024 * math.sin(angle * ahead))
    return sample_i, sample_q, (up_i, up_q, up_i, up_q)


ROTATION_STEER = [256 + 0x40 * (channel % 2) for channel in range(CHANNELS)]
ROTATION_WEIGHT = [(256, 16 * channel) for channel in range(CHANNELS)]
ROTATION_TABLE = [(256 - phase, phase, 0, 0) for phase in range(256)]
ROTATION_CHANGE = {"steer": (6, 0x180), "weight": (6, (-256, 100)), "tap": (0, (100, 50, 25, 0))}


def run_rotation(kind, offset, port_first):
    """Loop update at U and a port change at U + offset (or U - offset)."""
    driver = Driver()
    driver.model.tables[0] = list(ROTATION_TABLE)
    for k, tap in enumerate(ROTATION_CHANGE["tap"][1]):
        driver.write(ADDR_TAP_STAGE + k, tap, gap=0)
    for channel in range(CHANNELS):
        driver.write(steer_addr(channel, 0), ROTATION_STEER[channel], gap=0)
        driver.write(weight_addr(channel, 0), weight_word(*ROTATION_WEIGHT[channel]), gap=0)
    driver.write(ADDR_LOOP_CTRL, loop_ctrl_word(1, 0, 0), gap=0)

    update_edge = driver.edge_number + 1 + 64 + 6
    port_edge = update_edge - offset if port_first else update_edge + offset
    target, value = ROTATION_CHANGE[kind]
    if kind == "steer":
        port_write = (steer_addr(target, 0), value)
    elif kind == "weight":
        port_write = (weight_addr(target, 0), weight_word(*value))
    else:
        port_write = (ADDR_TAP_WRITE, target)
    for cycle in range(update_edge + 40 - driver.edge_number):
        sample_i, sample_q, up_sum = loop_stream(cycle, 3, 1)
        access = {"write": port_write} if driver.edge_number + 1 == port_edge else {}
        driver.step(sample_i, sample_q, up_sum, 1, **access)
    return driver, update_edge, port_edge


def expected_set(kind, channel, base, changed):
    steer = list(ROTATION_STEER)
    weight = list(ROTATION_WEIGHT)
    table = list(ROTATION_TABLE)
    if changed:
        target, value = ROTATION_CHANGE[kind]
        {"steer": steer, "weight": weight, "tap": table}[kind][target] = value
    fine = max(0, min(7167, steer[channel] + base))
    return (table[fine & 0xFF], fine >> 8) + weight[channel]


@pytest.mark.parametrize("port_first", [False, True])
@pytest.mark.parametrize("kind", ["steer", "weight", "tap"])
def test_engine_rotation(kind, port_first):
    for offset in range(9):
        driver, update_edge, port_edge = run_rotation(kind, offset, port_first)
        update = driver.events("update")[0]
        assert update[1] == update_edge
        first_change = min(update_edge, port_edge)
        last_change = max(update_edge, port_edge)
        reads = [event for event in driver.events("read", first_change - 1)
                 if event[2] == 0 and event[1] <= last_change + 8]
        loads = {(event[1], event[3]): event[4] for event in driver.events("load") if event[2] == 0}

        # each read carries the values that stood just before its edge
        for _, edge, _, channel in reads:
            base = update[3] if edge <= update_edge else update[4]
            loaded = loads[(edge + 1, channel)]
            assert (loaded.taps, loaded.offset, loaded.weight_i, loaded.weight_q) == \
                expected_set(kind, channel, base, edge > port_edge)

        # every channel is read once in W + 1 .. W + 8, in rotation from the current channel
        last_reads = [event[3] for event in reads if event[1] > last_change]
        assert sorted(last_reads) == list(range(CHANNELS))
        channels = [event[3] for event in reads]
        assert all((after - before) % CHANNELS == 1 for before, after in zip(channels, channels[1:]))
        assert not [event for event in driver.events("read", last_change + 8) if event[2] == 0]
        if kind == "tap":
            assert not [event for event in reads if event[1] == port_edge]


def test_refresh_reaches_correlator_by_18_edges():
    """A change of BASE at W shows at the centre add (dn_sum at W + 19) for every channel."""
    rng = random.Random(7)
    stream = [([rng.randrange(-128, 128) for _ in range(CHANNELS)],
               [rng.randrange(-128, 128) for _ in range(CHANNELS)]) for _ in range(120)]

    def build(base):
        driver = Driver()
        for phase in (0x00, 0x2C, 0x58, 0x84):
            driver.table(0, phase, (256 - phase, phase, 0, 0))
        for channel in range(CHANNELS):
            driver.write(steer_addr(channel, 0), 0x2C * (channel % 3) + 256 * channel)
            driver.write(weight_addr(channel, 0), weight_word(200, -100))
        driver.write(ADDR_BASE, base)
        driver.idle(40)
        return driver

    reference = build(0x2C)
    changed = build(0)
    change_cycle = 50
    out_reference = []
    out_changed = []
    for cycle, (sample_i, sample_q) in enumerate(stream):
        out_reference.append(reference.step(sample_i, sample_q).dn_sum)
        access = {"write": (ADDR_BASE, 0x2C)} if cycle == change_cycle else {}
        out_changed.append(changed.step(sample_i, sample_q, **access).dn_sum)

    # dn_sum at W + 19 carries the operand of the centre add at W + 18
    assert out_changed[change_cycle + 18] != out_reference[change_cycle + 18]
    assert out_changed[change_cycle + 19:] == out_reference[change_cycle + 19:]


# Tracking loop

def run_loop(lag, steer, shift, windows):
    driver = Driver()
    driver.model.tables[0] = [IDENTITY] * 256
    for channel in range(CHANNELS):
        driver.write(steer_addr(channel, 0), steer)
        driver.write(weight_addr(channel, 0), weight_word(256, 0))
    driver.write(ADDR_LOOP_CTRL, loop_ctrl_word(1, 0, shift))
    history = []
    for cycle in range(64 * windows + 8):
        sample_i, sample_q, up_sum = loop_stream(cycle, lag, steer // 256)
        driver.step(sample_i, sample_q, up_sum, 1)
    for event in driver.events("update"):
        history.append(event[4])
    status = driver.read(ADDR_LOOP_STATUS)
    error = signed(driver.read(ADDR_LOOP_ERROR), 32)
    base = signed(driver.read(ADDR_BASE), 32)
    return history, status, error, base


def test_loop_sign():
    # upstream leads, so the node lags and the delay must shorten
    history, _, error, _ = run_loop(lag=2, steer=1024, shift=10, windows=1)
    assert error > 0 and history[0] < 0
    history, _, error, _ = run_loop(lag=-2, steer=1024, shift=10, windows=1)
    assert error < 0 and history[0] > 0


def test_loop_holds_at_bounds():
    # lo = -256: the node still lags by a sample once every channel clamps at 0
    history, status, error, base = run_loop(lag=2, steer=256, shift=10, windows=10)
    assert base == -256 and history[-3:] == [-256] * 3
    assert status == 2 and error > 0

    # hi = 7167 - 6656 = 511, with the node still leading at offset 27
    history, status, error, base = run_loop(lag=-2, steer=6656, shift=10, windows=10)
    assert base == 511 and history[-3:] == [511] * 3
    assert status == 1 and error < 0


@pytest.mark.parametrize("ksel", [0, 1])
def test_loop_update_edge(ksel):
    """The update lands at j + 6; a read on that edge still sees the old BASE."""
    driver = Driver()
    driver.table(0, 0, IDENTITY)
    driver.write(weight_addr(0, 0), weight_word(256, 0))
    driver.write(ADDR_LOOP_CTRL, loop_ctrl_word(1, ksel, 0))
    first = driver.edge_number + 1
    window = 64 << ksel
    last_sample = first + window
    for cycle in range(window + 4):
        sample_i, sample_q, up_sum = loop_stream(cycle, -2, 0)
        driver.step(sample_i, sample_q, up_sum, 1)
    while driver.edge_number + 1 < last_sample + 6:
        driver.step(up_valid=0)
    assert driver.read(ADDR_BASE) == 0
    assert driver.read(ADDR_BASE) == 7167
    assert driver.events("update")[0][1] == last_sample + 6


def test_loop_ctrl_write_discards_window():
    driver = Driver()
    driver.table(0, 0, IDENTITY)
    driver.write(weight_addr(0, 0), weight_word(256, 0))
    driver.write(ADDR_LOOP_CTRL, loop_ctrl_word(1, 0, 0), gap=0)
    for cycle in range(40):
        driver.step(*loop_stream(cycle, 2, 0), 1)
    rewrite = driver.edge_number + 1
    driver.step(*loop_stream(40, 2, 0), 1, write=(ADDR_LOOP_CTRL, loop_ctrl_word(1, 0, 0)))
    for cycle in range(41, 200):
        driver.step(*loop_stream(cycle, 2, 0), 1)
    # samples rewrite + 1 .. rewrite + 64 make the next window
    assert driver.events("update")[0][1] == rewrite + 64 + 6


@pytest.mark.parametrize("offset", range(-6, 1))
def test_loop_ctrl_write_near_update(offset):
    """A LOOP_CTRL write drops a pending update, except one due on its own edge."""
    driver = Driver()
    driver.table(0, 0, IDENTITY)
    driver.write(weight_addr(0, 0), weight_word(256, 0))
    control = loop_ctrl_word(1, 0, 0)
    driver.write(ADDR_LOOP_CTRL, control)
    update = driver.edge_number + 1 + 64 + 6

    cycle = 0
    while driver.edge_number + 1 < update + offset:
        driver.step(*loop_stream(cycle, -2, 0), 1)
        cycle += 1
    driver.step(*loop_stream(cycle, -2, 0), 1, write=(ADDR_LOOP_CTRL, control))
    driver.idle(20)

    updates = [event[1] for event in driver.events("update")]
    if offset == 0:
        assert updates == [update]
        assert driver.read(ADDR_BASE) != 0
    else:
        assert updates == []
        assert driver.read(ADDR_BASE) == 0


# Register map and reset

def test_register_map():
    driver = Driver()
    assert driver.read(ADDR_ID) == 0x5DBF0004
    driver.write(ADDR_ID, 0)
    assert driver.read(ADDR_ID) == 0x5DBF0004
    driver.write(common_addr(7), 0xFFFFFFFF)
    assert driver.read(common_addr(7)) == 0x1FF
    driver.write(weight_addr(2, 1), 0xFFFFFFFF)
    assert driver.read(weight_addr(2, 1)) == 0x03FF03FF
    driver.write(ADDR_BASE + 1, 0x2000)
    assert driver.read(ADDR_BASE + 1) == 0xFFFFE000
    driver.write(ADDR_LOOP_CTRL + 1, 0xFFFFFFFF)
    assert driver.read(ADDR_LOOP_CTRL + 1) == 0x003F0701
    driver.write(ADDR_BASE + 1, 5)
    assert driver.read(ADDR_BASE + 1) == 0xFFFFE000
    driver.write(ADDR_TAP_STAGE + 4, 3)
    assert driver.read(ADDR_TAP_STAGE + 4) == 0
    assert driver.read(ADDR_TAP_WRITE) == 0
    assert driver.read(0xFFF) == 0


def test_dn_valid_and_reset_timing():
    model = DbfModel()
    model.reset()
    for _ in range(60):
        model.edge()
    outputs = [model.edge(up_sum=(5, 5, 5, 5), up_valid=1) for _ in range(6)]
    assert [result.dn_sum[0] for result in outputs] == [0, 0, 5, 5, 5, 5]

    # rst_n falls before edge F + 1: dn_sum is zero from edge F + 4
    outputs = [model.edge(up_sum=(5, 5, 5, 5), up_valid=1, rst_n=0) for _ in range(6)]
    assert [result.dn_valid for result in outputs] == [1, 1, 1, 0, 0, 0]
    assert outputs[3].dn_sum == [0, 0, 0, 0]

    # rst_n sampled high at R: dn_valid is high from edge R + 7
    valid = [model.edge().dn_valid for _ in range(10)]
    assert valid == [0] * 7 + [1] * 3


def test_vectors_replay():
    """The committed vector files still match the model."""
    for path in sorted((ROOT / "tests" / "cases").glob("vec_*.txt")):
        text = path.read_text()
        taps = int(re.search(r"TAPS=(\d)", text)[1])
        lines = [line.split() for line in text.splitlines() if not line.startswith("#")]
        model = DbfModel(taps=taps)
        model.reset()
        stream = False
        checked = 0
        for fields in lines:
            if fields[0] == "W":
                model.edge(write=(int(fields[1], 16), int(fields[2], 16)))
                for _ in range(8):
                    model.edge()
            elif fields[0] == "S":
                for _ in range(200):
                    model.edge()
                stream = True
            else:
                assert stream
                result = model.edge(sample_i=unpack_samples(int(fields[0], 16)),
                                    sample_q=unpack_samples(int(fields[1], 16)),
                                    up_sum=unpack_sums(int(fields[2], 16)),
                                    up_valid=int(fields[3]))
                assert result.known
                assert result.dn_sum == unpack_sums(int(fields[4], 16)), (path.name, checked)
                assert result.dn_valid == int(fields[5])
                checked += 1
        assert checked >= 300
