import math

BEAMS = 16
FEEDS = 16
ITERATIONS = 8
RING_SIZES = (4, 12, 20, 28)
OUTER_RING = 3

H_BITS = 12
X_BITS = 14
OP_BITS = 12
Y_BITS = 16
PARAM_BITS = 12                  # radius and gain, unsigned
STEP_MAX = 7

RESET_STEP = 2
RESET_RADII = (219, 526, 943, 1536)
RESET_GAIN = 1024

CHANNEL_BASE = 0x100


# FIXED-POINT PRIMITIVES

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def op(value):
    return sat(rnd(value, 2), OP_BITS)


def cmul(h, v):
    return (h[0] * v[0] - h[1] * v[1], h[0] * v[1] + h[1] * v[0])


def cmul_conj(h, v):
    return (h[0] * v[0] + h[1] * v[1], h[0] * v[1] - h[1] * v[0])


# CONSTELLATION

def _round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def _split(index):
    if not 0 <= index < sum(RING_SIZES):
        raise ValueError(f"symbol index {index} outside 0 to 63")
    for ring, points in enumerate(RING_SIZES):
        if index < points:
            return ring, index, points
        index -= points


def ring(index):
    return _split(index)[0]


def phasor(index):
    _, point, points = _split(index)
    theta = (2 * point + 1) * math.pi / points
    return (_round_half_away(2048 * math.cos(theta)),
            _round_half_away(2048 * math.sin(theta)))


def target(radius, u):
    return (rnd(radius * u[0], 11), rnd(radius * u[1], 11))


# PROJECTION

def projection(r, t, u, ring):
    d = (r[0] - t[0], r[1] - t[1])
    behind = (sat(-d[0], X_BITS), sat(-d[1], X_BITS))
    if ring != OUTER_RING:
        return behind

    along = rnd(d[0] * u[0] + d[1] * u[1], 11)
    across = rnd(d[1] * u[0] - d[0] * u[1], 11)
    if along < 0:
        return behind

    limit = (along >> 3) - (along >> 6)
    if across > limit:
        w = limit - across
    elif across < -limit:
        w = -limit - across
    else:
        w = 0
    return (sat(rnd(-w * u[1], 11), X_BITS), sat(rnd(w * u[0], 11), X_BITS))


# ITERATION

def forward(channel, x):
    operands = [(op(v[0]), op(v[1])) for v in x]
    r = []
    for beam in range(BEAMS):
        acc_i = acc_q = 0
        for feed in range(FEEDS):
            p = cmul(channel[beam][feed], operands[feed])
            acc_i += p[0]
            acc_q += p[1]
        r.append((sat(rnd(acc_i, 9), X_BITS), sat(rnd(acc_q, 9), X_BITS)))
    return r


def update(channel, x, e, step):
    operands = [(op(v[0]), op(v[1])) for v in e]
    shift = 9 + step
    x_next = []
    for feed in range(FEEDS):
        acc_i = acc_q = 0
        for beam in range(BEAMS):
            p = cmul_conj(channel[beam][feed], operands[beam])
            acc_i += p[0]
            acc_q += p[1]
        x_next.append((sat(x[feed][0] + rnd(acc_i, shift), X_BITS),
                       sat(x[feed][1] + rnd(acc_q, shift), X_BITS)))
    return x_next


def residual(channel, x, symbols, radii):
    r = forward(channel, x)
    e = []
    for beam, index in enumerate(symbols):
        u = phasor(index)
        q = ring(index)
        e.append(projection(r[beam], target(radii[q], u), u, q))
    return r, e


def iterations(channel, symbols, step, radii):
    check_settings(step, radii)
    check_channel(channel)
    if len(symbols) != BEAMS:
        raise ValueError("need 16 symbol indices")
    x = [(0, 0)] * FEEDS
    for _ in range(ITERATIONS):
        r, e = residual(channel, x, symbols, radii)
        x = update(channel, x, e, step)
        yield r, e, x


def output(x, gains):
    return [(sat(rnd(v[0] * g, 8), Y_BITS), sat(rnd(v[1] * g, 8), Y_BITS))
            for v, g in zip(x, gains)]


def precode(channel, symbols, step=RESET_STEP, radii=RESET_RADII,
            gains=(RESET_GAIN,) * FEEDS):
    check_settings(step, radii, gains)
    x = [(0, 0)] * FEEDS
    for _, _, x in iterations(channel, symbols, step, radii):
        pass
    return pack_output(output(x, gains))


# ARGUMENT CHECKS

def check_settings(step, radii, gains=(RESET_GAIN,) * FEEDS):
    if not 0 <= step <= STEP_MAX:
        raise ValueError(f"step {step} outside 0 to {STEP_MAX}")
    if len(radii) != len(RING_SIZES) or len(gains) != FEEDS:
        raise ValueError("need 4 radii and 16 gains")
    for value in list(radii) + list(gains):
        if not 0 <= value < 1 << PARAM_BITS:
            raise ValueError(f"setting {value} outside 12 bits unsigned")


def check_channel(channel):
    if len(channel) != BEAMS or any(len(row) != FEEDS for row in channel):
        raise ValueError("channel must be 16 by 16")
    for row in channel:
        for element in row:
            if any(sat(c, H_BITS) != c for c in element):
                raise ValueError(f"channel element {element} outside 12 bits")


# STREAM AND REGISTER FORMATS

def pack_symbols(symbols):
    if len(symbols) != BEAMS:
        raise ValueError("need 16 symbol indices")
    word = 0
    for beam, index in enumerate(symbols):
        _split(index)
        word |= index << (6 * beam)
    return [(word >> (32 * beat)) & 0xFFFFFFFF for beat in range(3)]


def unpack_symbols(beats):
    word = sum((beat & 0xFFFFFFFF) << (32 * n) for n, beat in enumerate(beats))
    return [(word >> (6 * beam)) & 0x3F for beam in range(BEAMS)]


def pack_element(element):
    return ((element[1] & 0xFFF) << 12) | (element[0] & 0xFFF)


def unpack_element(word):
    return (to_signed(word, 12), to_signed(word >> 12, 12))


def pack_channel(channel):
    return [(CHANNEL_BASE + 16 * beam + feed, pack_element(channel[beam][feed]))
            for beam in range(BEAMS) for feed in range(FEEDS)]


def unpack_channel(writes):
    channel = [[(0, 0)] * FEEDS for _ in range(BEAMS)]
    for address, word in writes:
        beam, feed = divmod(address - CHANNEL_BASE, 16)
        if not 0 <= beam < BEAMS:
            raise ValueError(f"address {address:#x} outside CHANNEL")
        channel[beam][feed] = unpack_element(word)
    return channel


def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def pack_output(y):
    return [(pack_sample(y[2 * j + 1]) << 32) | pack_sample(y[2 * j])
            for j in range(FEEDS // 2)]


def unpack_output(beats):
    y = []
    for beat in beats:
        for half in (beat & 0xFFFFFFFF, beat >> 32):
            y.append((to_signed(half, 16), to_signed(half >> 16, 16)))
    return y
