# -----------------------------------------------------------------------------
# rfi_fit_model.py
# Bit-exact model of the fit engine and canceller
# -----------------------------------------------------------------------------

WINDOW = 256
POINTS = 64
VECTOR_WIDTH = 24
VECTOR_ITERATIONS = 24
VECTOR_DATA_WIDTH = 26
CHIRP_LAG = 16
CHIRP_LAG_SHIFT = 4

# atan(2^-i) in turns, 2^32 = one turn
ATAN32 = [
    536870912, 316933406, 167458907, 85004756, 42667331, 21354465,
    10679838, 5340245, 2670163, 1335087, 667544, 333772,
    166886, 83443, 41722, 20861, 10430, 5215,
    2608, 1304, 652, 326, 163, 81,
]

MASK32 = (1 << 32) - 1


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def check_width(fit_width):
    if not 12 <= fit_width <= 16:
        raise ValueError("fit_width must be 12 to 16")


def fraction_bits(fit_width):
    return 2 * fit_width - 13


def pack_model_word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_model_word(word, fit_width=16):
    re = wrap(word & 0xFFFF, 16)
    im = wrap((word >> 16) & 0xFFFF, 16)
    return wrap(re, fit_width), wrap(im, fit_width)


def pack_capture_word(i, q):
    return ((q & 0x3FF) << 10) | (i & 0x3FF)


# -----------------------------------------------------------------------------
# Template interpolation
# -----------------------------------------------------------------------------

def interpolate(template, n):
    k = n >> 2
    step = n & 3
    env0, phase0 = template[k]
    env1, phase1 = template[min(k + 1, POINTS - 1)]
    env = env0 + (((env1 - env0) * step) >> 2)
    phase_step = wrap(phase1 - phase0, 16)
    phase = (phase0 + ((phase_step * step) >> 2)) & 0xFFFF
    return env, phase


# -----------------------------------------------------------------------------
# CORDIC, vectoring (angle of a sum) and rotation (model word)
# -----------------------------------------------------------------------------

def normalize(re, im, width):
    magnitude = (re if re >= 0 else ~re) | (im if im >= 0 else ~im)
    top = magnitude.bit_length() - 1 if magnitude else 0
    shift = max(0, width - 3 - top)
    drop = width - VECTOR_WIDTH
    return (wrap(re << shift, width) >> drop,
            wrap(im << shift, width) >> drop)


def vector_angle(re, im, width):
    if re == 0 and im == 0:
        return 0
    x, y = normalize(re, im, width)
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 1 << 31
    for i in range(VECTOR_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN32[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN32[i]
        x = wrap(x, VECTOR_DATA_WIDTH)
        y = wrap(y, VECTOR_DATA_WIDTH)
    return z & MASK32


def rotation_table(fit_width):
    shift = 24 - fit_width
    return [(ATAN32[i] + (1 << (shift - 1))) >> shift for i in range(fit_width)]


def rotate(env, theta, fit_width):
    table = rotation_table(fit_width)
    width = fit_width + 3
    amplitude = (env >> (18 - fit_width)) + (env >> (21 - fit_width))
    amplitude <<= 2
    turned = (theta + (1 << 29)) & MASK32
    quadrant = turned >> 30
    z = ((turned & 0x3FFFFFFF) - (1 << 29)) >> (24 - fit_width)
    x, y = [(amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude)][quadrant]
    for i in range(fit_width):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - table[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + table[i]
        x = wrap(x, width)
        y = wrap(y, width)
    return (x + 2) >> 2, (y + 2) >> 2


# -----------------------------------------------------------------------------
# Division, amplitude = numerator / energy
# -----------------------------------------------------------------------------

def divide(numerator, energy, fit_width):
    if energy == 0:
        return 0
    limit = (1 << (fit_width - 1)) - 1
    quotient_bits = fit_width + 1
    scaled = abs(numerator) << (fraction_bits(fit_width) + 1)
    if (scaled >> quotient_bits) >= energy:
        magnitude = limit
    else:
        magnitude = min(((scaled // energy) + 1) >> 1, limit)
    return -magnitude if numerator < 0 else magnitude


def event_magnitude(amp, fit_width):
    return max(abs(amp[0]), abs(amp[1])) >> (fit_width - 8)


# -----------------------------------------------------------------------------
# Fit of one window
# -----------------------------------------------------------------------------

def fit_window(cap_h, cap_v, template, fit_width=16):
    check_width(fit_width)
    fw = fit_width
    numerator_width = fw + 19
    energy_width = 2 * fw + 9

    # phase-difference pass
    s1 = [[0, 0], [0, 0]]
    s2_re = 0
    s2_im = 0
    previous = [(0, 0), (0, 0)]
    d1r_history = [(0, 0)] * CHIRP_LAG
    for n in range(WINDOW):
        d1 = [0, 0]
        for p, capture in enumerate((cap_h, cap_v)):
            i, q = capture[n]
            pi, pq = previous[p]
            re = i * pi + q * pq
            im = q * pi - i * pq
            s1[p][0] = wrap(s1[p][0] + re, numerator_width)
            s1[p][1] = wrap(s1[p][1] + im, numerator_width)
            d1[0] += re
            d1[1] += im
            previous[p] = (i, q)
        d1r = tuple((v + (1 << (21 - fw))) >> (22 - fw) for v in d1)
        a, b = d1r
        ap, bp = d1r_history[0]
        s2_re = wrap(s2_re + a * ap + b * bp, energy_width)
        s2_im = wrap(s2_im + b * ap - a * bp, energy_width)
        d1r_history = d1r_history[1:] + [d1r]

    s1_re = s1[0][0] + s1[1][0]
    s1_im = s1[0][1] + s1[1][1]
    chirp = wrap(vector_angle(s2_re, s2_im, energy_width), 32) >> CHIRP_LAG_SHIFT
    angle1 = vector_angle(s1_re, s1_im, energy_width)
    offset = (angle1 - 127 * chirp) & MASK32

    # model generation and projection
    model = []
    numerator = [[0, 0], [0, 0]]
    energy = 0
    phase = 0
    frequency = offset
    for n in range(WINDOW):
        env, template_phase = interpolate(template, n)
        theta = ((template_phase << 16) + phase) & MASK32
        mr, mi = rotate(env, theta, fw)
        model.append((mr, mi))
        for p, capture in enumerate((cap_h, cap_v)):
            i, q = capture[n]
            numerator[p][0] = wrap(numerator[p][0] + i * mr + q * mi, numerator_width)
            numerator[p][1] = wrap(numerator[p][1] + q * mr - i * mi, numerator_width)
        energy = wrap(energy + mr * mr + mi * mi, energy_width)
        phase = (phase + frequency) & MASK32
        frequency = (frequency + chirp) & MASK32

    amp_h = tuple(divide(v, energy, fw) for v in numerator[0])
    amp_v = tuple(divide(v, energy, fw) for v in numerator[1])
    return {
        'model': model,
        'amp_h': amp_h,
        'amp_v': amp_v,
        'mag_h': event_magnitude(amp_h, fw),
        'mag_v': event_magnitude(amp_v, fw),
        's1': (s1_re, s1_im),
        's2': (s2_re, s2_im),
        'angle1': angle1,
        'chirp': chirp,
        'offset': offset,
        'numerator_h': tuple(numerator[0]),
        'numerator_v': tuple(numerator[1]),
        'energy': energy,
    }


# -----------------------------------------------------------------------------
# Canceller arithmetic, one polarization
# -----------------------------------------------------------------------------

def cancel_sample(x, amp, m, fit_width=16):
    check_width(fit_width)
    shift = fraction_bits(fit_width)
    half = 1 << (shift - 1)
    ar, ai = amp
    mr, mi = m
    pr = (ar * mr - ai * mi + half) >> shift
    pi = (ar * mi + ai * mr + half) >> shift
    return saturate(x[0] - pr, 10), saturate(x[1] - pi, 10)
