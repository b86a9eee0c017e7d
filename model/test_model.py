import math
import random
import re
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import slp_model as m

ROOT = Path(__file__).resolve().parent.parent
ROM_FILE = ROOT / "rtl" / "slp_phasor_rom.sv"
GOLDEN = ROOT / "tests" / "cases" / "golden"


def random_channel(rng, diagonal, off_low, off_high):
    channel = []
    for beam in range(m.BEAMS):
        row = []
        for feed in range(m.FEEDS):
            if beam == feed:
                angle = rng.uniform(0, 2 * math.pi)
                row.append((round(2047 * diagonal * math.cos(angle)),
                            round(2047 * diagonal * math.sin(angle))))
            else:
                row.append(tuple(rng.choice((-1, 1)) * round(2048 * rng.uniform(off_low, off_high))
                                 for _ in range(2)))
        channel.append(row)
    return channel


def distance(e):
    return math.sqrt(sum(i * i + q * q for i, q in e)) / 2048


# PRIMITIVES

def test_rnd_ties_toward_plus_infinity():
    assert [m.rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert m.rnd(255, 9) == 0
    assert m.rnd(256, 9) == 1
    assert m.rnd(-256, 9) == 0
    assert m.rnd(-257, 9) == -1


def test_sat_at_format_edges():
    assert m.sat(8191, 14) == 8191
    assert m.sat(8192, 14) == 8191
    assert m.sat(-8192, 14) == -8192
    assert m.sat(-8193, 14) == -8192
    assert m.sat(40000, 16) == 32767
    assert m.sat(-40000, 16) == -32768


def test_operand_at_format_edges():
    assert m.op(8191) == 2047
    assert m.op(8189) == 2047
    assert m.op(8185) == 2046
    assert m.op(-8192) == -2048
    assert [m.op(v) for v in (-7, -6, -3, -2, 1, 2, 5, 6)] == [-2, -1, -1, 0, 0, 1, 1, 2]


def test_forward_saturates_r():
    channel = [[(2047, 0)] * m.FEEDS for _ in range(m.BEAMS)]
    assert m.forward(channel, [(8191, -8192)] * m.FEEDS) == [(8191, -8192)] * m.BEAMS
    assert m.forward(channel, [(4, -4)] * m.FEEDS) == [(64, -64)] * m.BEAMS


def test_update_saturates_x():
    channel = [[(2047, 0)] * m.FEEDS for _ in range(m.BEAMS)]
    x = m.update(channel, [(8000, -8000)] * m.FEEDS, [(8191, -8192)] * m.BEAMS, 0)
    assert x == [(8191, -8192)] * m.FEEDS


def test_output_scaling_and_saturation():
    assert m.output([(2048, -2048)], [1024]) == [(8192, -8192)]
    assert m.output([(1, -1)], [128]) == [(1, 0)]
    assert m.output([(8191, -8192)], [4095]) == [(32767, -32768)]
    assert m.output([(5000, 5000)], [0]) == [(0, 0)]


# CONSTELLATION

def test_phasor_known_values():
    assert m.phasor(0) == (1448, 1448)
    assert m.phasor(4) == (1978, 530)
    assert m.phasor(36) == (2035, 229)
    assert m.phasor(63) == (2035, -229)
    assert [m.ring(n) for n in (0, 3, 4, 15, 16, 35, 36, 63)] == [0, 0, 1, 1, 2, 2, 3, 3]
    assert max(max(abs(c) for c in m.phasor(n)) for n in range(64)) == 2035


def test_rom_equals_model_table():
    pattern = re.compile(r"6'd(\d+)\s*:\s*begin ring = 2'd(\d); "
                         r"u_i =\s*(-?)12'sd(\d+); u_q = \s*(-?)12'sd(\d+); end")
    rows = {}
    for line in ROM_FILE.read_text().splitlines():
        match = pattern.search(line)
        if match:
            index, ring, si, ui, sq, uq = match.groups()
            rows[int(index)] = (int(ring), int(si + ui), int(sq + uq))
    assert sorted(rows) == list(range(64))
    for index in range(64):
        assert rows[index] == (m.ring(index), *m.phasor(index)), index


def test_target_known_values():
    assert m.target(1536, (2035, 229)) == (1526, 172)
    assert m.target(219, (1448, 1448)) == (155, 155)
    assert m.target(219, (-1448, -1448)) == (-155, -155)


# PROJECTION

def test_projection_inside_cone_is_zero():
    rng = random.Random(3)
    for index in range(36, 64):
        u = m.phasor(index)
        t = m.target(1536, u)
        assert m.projection(t, t, u, 3) == (0, 0)
        for _ in range(20):
            along = rng.uniform(0.05, 0.3)
            across = rng.uniform(-0.08, 0.08) * along
            r = (round(t[0] + along * u[0] - across * u[1]),
                 round(t[1] + along * u[1] + across * u[0]))
            assert m.projection(r, t, u, 3) == (0, 0), (index, r)


def test_projection_inner_rings_correct_fully():
    rng = random.Random(4)
    for index in range(36):
        u = m.phasor(index)
        t = m.target(m.RESET_RADII[m.ring(index)], u)
        for _ in range(20):
            r = (rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
            e = m.projection(r, t, u, m.ring(index))
            expected = tuple(m.sat(t[c] - r[c], 14) for c in range(2))
            assert e == expected, (index, r)
    assert m.projection((-8192, 8191), (2000, -2000), m.phasor(0), 0) == (8191, -8192)


def test_projection_behind_nominal_point_corrects_fully():
    u = m.phasor(50)
    t = m.target(1536, u)
    r = (t[0] - u[0] // 8 + u[1] // 4, t[1] - u[1] // 8 - u[0] // 4)
    assert m.projection(r, t, u, 3) == (t[0] - r[0], t[1] - r[1])


def test_projection_outside_cone_known_answer():
    assert m.projection((2526, 1172), (1526, 172), (2035, 229), 3) == (85, -756)
    assert m.projection((3000, -8192), (1526, 172), (2035, 229), 3) == (-941, 8191)


def test_projection_outside_cone_lands_on_edge():
    rng = random.Random(5)
    for index in range(36, 64):
        u = m.phasor(index)
        t = m.target(1536, u)
        for side in (-1, 1):
            along = rng.uniform(0.1, 0.5)
            across = side * rng.uniform(0.3, 1.0) * along
            r = (round(t[0] + along * u[0] - across * u[1]),
                 round(t[1] + along * u[1] + across * u[0]))
            e = m.projection(r, t, u, 3)
            p = (r[0] + e[0] - t[0], r[1] + e[1] - t[1])
            new_along = (p[0] * u[0] + p[1] * u[1]) / 2048
            new_across = (p[1] * u[0] - p[0] * u[1]) / 2048
            assert abs(new_across) == pytest.approx(7 / 64 * new_along, abs=4)
            assert side * new_across > 0
            assert abs(e[0] * u[0] + e[1] * u[1]) / 2048 <= 2


# ITERATION

def test_first_iterations_known_answer():
    channel = [[(0, 0)] * m.FEEDS for _ in range(m.BEAMS)]
    channel[0][0] = (0, 1024)
    steps = list(m.iterations(channel, [0] * m.BEAMS, 0, m.RESET_RADII))
    assert steps[0][0][0] == (0, 0)
    assert steps[0][1][0] == (155, 155)
    assert steps[0][2][0] == (78, -78)
    assert steps[1][0][0] == (38, 40)
    assert steps[1][2][0] == (136, -136)
    assert all(x == (0, 0) for x in steps[1][2][1:])


@pytest.mark.parametrize("seed", range(4))
@pytest.mark.parametrize("step", (0, 1))
def test_iteration_reduces_distance(seed, step):
    rng = random.Random(seed)
    channel = random_channel(rng, 0.9, 0.01, 0.04)
    for _ in range(4):
        symbols = [rng.randrange(64) for _ in range(m.BEAMS)]
        trace = [distance(e) for _, e, _ in m.iterations(channel, symbols, step, m.RESET_RADII)]
        *_, x = list(m.iterations(channel, symbols, step, m.RESET_RADII))[-1]
        trace.append(distance(m.residual(channel, x, symbols, m.RESET_RADII)[1]))
        for before, after in zip(trace, trace[1:]):
            assert after < before or after < 0.02
        assert trace[-1] < 0.1 * trace[0]


def reference_precode(channel, symbols, step, radii, gains):
    h = np.array(channel, dtype=np.int64)
    hr, hi = h[..., 0], h[..., 1]
    u = np.array([m.phasor(n) for n in symbols], dtype=np.int64)
    q = np.array([m.ring(n) for n in symbols])
    radius = np.array(radii, dtype=np.int64)[q]
    t = (radius[:, None] * u + 1024) >> 11
    x = np.zeros((16, 2), dtype=np.int64)

    def clip(v, bits):
        return np.clip(v, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)

    def operand(v):
        return clip((v + 2) >> 2, 12)

    for _ in range(8):
        o = operand(x)
        r = np.stack([hr @ o[:, 0] - hi @ o[:, 1], hr @ o[:, 1] + hi @ o[:, 0]], axis=1)
        r = clip((r + 256) >> 9, 14)
        d = r - t
        e = clip(-d, 14)
        along = (d[:, 0] * u[:, 0] + d[:, 1] * u[:, 1] + 1024) >> 11
        across = (d[:, 1] * u[:, 0] - d[:, 0] * u[:, 1] + 1024) >> 11
        limit = (along >> 3) - (along >> 6)
        w = np.where(across > limit, limit - across, np.where(across < -limit, -limit - across, 0))
        cone = np.stack([clip((-w * u[:, 1] + 1024) >> 11, 14),
                         clip((w * u[:, 0] + 1024) >> 11, 14)], axis=1)
        e = np.where(((q == 3) & (along >= 0))[:, None], cone, e)
        o = operand(e)
        g = np.stack([hr.T @ o[:, 0] + hi.T @ o[:, 1], hr.T @ o[:, 1] - hi.T @ o[:, 0]], axis=1)
        half = 1 << (8 + step)
        x = clip(x + ((g + half) >> (9 + step)), 14)
    y = clip((x * np.array(gains, dtype=np.int64)[:, None] + 128) >> 8, 16)
    return [tuple(int(c) for c in v) for v in y]


@pytest.mark.parametrize("seed", range(6))
def test_matches_matrix_form(seed):
    rng = random.Random(100 + seed)
    strong = seed >= 3
    channel = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) if strong
                else (rng.randrange(-400, 400), rng.randrange(-400, 400))
                for _ in range(m.FEEDS)] for _ in range(m.BEAMS)]
    symbols = [rng.randrange(64) for _ in range(m.BEAMS)]
    step = rng.randrange(8)
    radii = [rng.randrange(4096) for _ in range(4)]
    gains = [rng.randrange(4096) for _ in range(m.FEEDS)]
    beats = m.precode(channel, symbols, step, radii, gains)
    assert m.unpack_output(beats) == reference_precode(channel, symbols, step, radii, gains)


# FORMATS

def test_pack_bit_positions():
    assert m.pack_symbols([1] + [0] * 15) == [1, 0, 0]
    assert m.pack_symbols([0] * 5 + [63] + [0] * 10) == [0xC0000000, 0xF, 0]
    assert m.pack_symbols([0] * 15 + [63]) == [0, 0, 0xFC000000]
    y = [(1, -1), (2, 3)] + [(0, 0)] * 12 + [(-32768, 32767), (0, 0)]
    beats = m.pack_output(y)
    assert beats[0] == 0x0003_0002_FFFF_0001
    assert beats[7] == 0x0000_0000_7FFF_8000
    channel = [[(0, 0)] * m.FEEDS for _ in range(m.BEAMS)]
    channel[2][3] = (-1, 1)
    assert (0x123, 0x001FFF) in m.pack_channel(channel)


def test_pack_unpack_round_trip():
    rng = random.Random(6)
    for _ in range(50):
        symbols = [rng.randrange(64) for _ in range(m.BEAMS)]
        assert m.unpack_symbols(m.pack_symbols(symbols)) == symbols
        channel = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
                    for _ in range(m.FEEDS)] for _ in range(m.BEAMS)]
        assert m.unpack_channel(m.pack_channel(channel)) == channel
        y = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(m.FEEDS)]
        beats = m.pack_output(y)
        assert all(0 <= beat < 1 << 64 for beat in beats)
        assert m.unpack_output(beats) == y


def test_arguments_out_of_range_are_refused():
    channel = [[(0, 0)] * m.FEEDS for _ in range(m.BEAMS)]
    with pytest.raises(ValueError):
        m.phasor(64)
    with pytest.raises(ValueError):
        m.precode(channel, [0] * m.BEAMS, step=8)
    with pytest.raises(ValueError):
        m.precode(channel, [0] * m.BEAMS, radii=(219, 526, 943, 4096))
    channel[1][1] = (2048, 0)
    with pytest.raises(ValueError):
        m.precode(channel, [0] * m.BEAMS)


# GOLDEN CASES

def test_golden_cases_are_current(tmp_path):
    gen_cases.write_cases(tmp_path)
    committed = sorted(p.relative_to(GOLDEN) for p in GOLDEN.rglob("*") if p.is_file())
    fresh = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*") if p.is_file())
    assert committed == fresh
    for name in fresh:
        assert (GOLDEN / name).read_text() == (tmp_path / name).read_text(), name


@pytest.mark.parametrize("name", (".", "reset", "saturation"))
def test_golden_expected_matches_model(name):
    folder = GOLDEN / name

    def read(name):
        return [int(line, 16) for line in (folder / name).read_text().split()]

    words = read("channel.hex")
    beats = read("beats.hex")
    settings = read("settings.hex")
    expected = read("expected.hex")
    assert (len(words), len(beats), len(settings), len(expected)) == (256, 48, 21, 128)
    channel = m.unpack_channel([(m.CHANNEL_BASE + n, word) for n, word in enumerate(words)])
    for vector in range(16):
        symbols = m.unpack_symbols(beats[3 * vector:3 * vector + 3])
        result = m.precode(channel, symbols, settings[0], settings[1:5], settings[5:21])
        assert result == expected[8 * vector:8 * vector + 8], vector
