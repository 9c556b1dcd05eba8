import math

QPSK = 0
PSK8 = 1
APSK16 = 2
IDLE = 3

BITS_PER_SYMBOL = {QPSK: 2, PSK8: 3, APSK16: 4}


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sign(value):
    return 1 if value >= 0 else -1


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def shift_term(value, shift):
    # a shift of 15 removes the term instead of leaving -1 for negative values
    if shift == 15:
        return 0
    return value >> shift


NCO_COS = [round_away(255 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
NCO_SIN = [round_away(255 * math.sin(2 * math.pi * i / 256)) for i in range(256)]


def phasor(phase):
    index = (phase >> 8) & 0xFF
    return NCO_COS[index], NCO_SIN[index]


# constellations

QPSK_POINTS = [(181, 181), (-181, 181), (181, -181), (-181, -181)]

PSK8_POINTS = [(256, 0), (181, 181), (0, 256), (-181, 181),
               (-256, 0), (-181, -181), (0, -256), (181, -181)]


def qpsk_label(point):
    return (1 if point[0] < 0 else 0) | (2 if point[1] < 0 else 0)


def _psk8_table():
    return [(point, k ^ (k >> 1)) for k, point in enumerate(PSK8_POINTS)]


def _apsk16_table():
    table = []
    for sign_i in (1, -1):
        for sign_q in (1, -1):
            quadrant = (1 if sign_i < 0 else 0) | (2 if sign_q < 0 else 0)
            rings = [((247, 66), 0b00), ((181, 181), 0b01), ((66, 247), 0b11), ((68, 68), 0b10)]
            for (i, q), ring in rings:
                table.append(((sign_i * i, sign_q * q), quadrant | (ring << 2)))
    return table


CONSTELLATION = {
    QPSK: [(point, qpsk_label(point)) for point in QPSK_POINTS],
    PSK8: _psk8_table(),
    APSK16: _apsk16_table(),
}

LABEL_TO_POINT = {mod: {label: point for point, label in table} for mod, table in CONSTELLATION.items()}


def reference_point(bits):
    return (-181 if bits & 1 else 181, -181 if bits & 2 else 181)


def slice_symbol(modulation, q):
    a = abs(q[0])
    b = abs(q[1])
    sign_i = 1 if q[0] >= 0 else -1
    sign_q = 1 if q[1] >= 0 else -1

    if modulation == QPSK:
        point = (181 * sign_i, 181 * sign_q)
    elif modulation == PSK8:
        if 256 * b < 106 * a:
            point = (256 * sign_i, 0)
        elif 256 * a < 106 * b:
            point = (0, 256 * sign_q)
        else:
            point = (181 * sign_i, 181 * sign_q)
    elif modulation == APSK16:
        if max(a, b) + (min(a, b) >> 1) < 186:
            point = (68 * sign_i, 68 * sign_q)
        elif 256 * b < 148 * a:
            point = (247 * sign_i, 66 * sign_q)
        elif 256 * a < 148 * b:
            point = (66 * sign_i, 247 * sign_q)
        else:
            point = (181 * sign_i, 181 * sign_q)
    else:
        raise ValueError(f"no slicer for modulation {modulation}")

    label = {point: label for point, label in CONSTELLATION[modulation]}[point]
    return point, label


# feedforward equalizer

def ffe_window(samples, n, ffe_taps):
    lookahead = ffe_taps // 4
    newest = 2 * (n + lookahead) + 1
    window = []
    for k in range(ffe_taps):
        index = newest - k
        if 0 <= index < len(samples):
            window.append(samples[index])
        else:
            window.append((0, 0))
    return window


def ffe_output(taps, window):
    acc_i = 0
    acc_q = 0
    for (c_i, c_q), (x_i, x_q) in zip(taps, window):
        acc_i += c_i * x_i - c_q * x_q
        acc_q += c_i * x_q + c_q * x_i
    return sat((acc_i + 128) >> 8, 12), sat((acc_q + 128) >> 8, 12)


def derotate(y, cos_value, sin_value):
    z_i = sat((y[0] * cos_value + y[1] * sin_value + 128) >> 8, 12)
    z_q = sat((y[1] * cos_value - y[0] * sin_value + 128) >> 8, 12)
    return z_i, z_q


# decision feedback

def feedback_sum(dfe_taps, history):
    acc_i = 0
    acc_q = 0
    for (d_i, d_q), (a_i, a_q) in zip(dfe_taps, history):
        acc_i += d_i * a_i - d_q * a_q
        acc_q += d_i * a_q + d_q * a_i
    return sat((acc_i + 512) >> 10, 12), sat((acc_q + 512) >> 10, 12)


def subtract_feedback(z, f):
    return sat(z[0] - f[0], 12), sat(z[1] - f[1], 12)


# carrier loop

def phase_error(q, a):
    return sat((q[1] * a[0] - q[0] * a[1]) >> 10, 12)


def loop_update(phase, freq, error, kp, ki):
    p = error * 4096
    freq = sat(freq + shift_term(p, ki), 24)
    phase = (phase + ((freq + shift_term(p, kp)) >> 8)) % 65536
    return phase, freq


def replay_phase(phase, freq, header_length):
    return (phase - header_length * (freq >> 8)) % 65536


# lms

def step_shift(value, shift):
    # the magnitude is shifted and the sign restored, so small steps of either sign are dropped alike
    return value >> shift if value >= 0 else -(-value >> shift)


def ffe_step(error, cos_value, sin_value, window, mu):
    if mu == 15:
        return None
    back_i = error[0] * cos_value - error[1] * sin_value
    back_q = error[1] * cos_value + error[0] * sin_value
    g_i = sign(back_i)
    g_q = sign(back_q)
    steps = []
    for x_i, x_q in window:
        t_i = g_i * x_i + g_q * x_q
        t_q = g_q * x_i - g_i * x_q
        steps.append((step_shift(t_i, mu), step_shift(t_q, mu)))
    return steps


def dfe_step(error, history, mu):
    if mu == 15:
        return None
    g_i = sign(error[0])
    g_q = sign(error[1])
    steps = []
    for a_i, a_q in history:
        u_i = g_i * a_i + g_q * a_q
        u_q = g_q * a_i - g_i * a_q
        steps.append((step_shift(u_i, mu), step_shift(u_q, mu)))
    return steps


def apply_ffe_step(taps, steps):
    return [(sat(c_i - s_i, 12), sat(c_q - s_q, 12)) for (c_i, c_q), (s_i, s_q) in zip(taps, steps)]


def apply_dfe_step(taps, steps):
    return [(sat(d_i + s_i, 12), sat(d_q + s_q, 12)) for (d_i, d_q), (s_i, s_q) in zip(taps, steps)]


# demapper

DEMAP_POINTS = {
    mod: [((round_away(p[0] / 8), round_away(p[1] / 8)), label) for p, label in table]
    for mod, table in CONSTELLATION.items()
}


def demap(modulation, q, llr_shift):
    r_i = (q[0] + 4) >> 3
    r_q = (q[1] + 4) >> 3
    distances = [((r_i - p_i) ** 2 + (r_q - p_q) ** 2, label)
                 for (p_i, p_q), label in DEMAP_POINTS[modulation]]
    llrs = []
    for k in range(BITS_PER_SYMBOL[modulation]):
        metric0 = min(d for d, label in distances if not (label >> k) & 1)
        metric1 = min(d for d, label in distances if (label >> k) & 1)
        llrs.append(min(max((metric1 - metric0) >> llr_shift, -15), 15))
    return llrs


# llr beats

ABSENT_SYMBOL = 0x00000


def pack_symbol(llrs):
    field = 0
    for k, llr in enumerate(llrs):
        field |= (llr & 0x1F) << (5 * k)
    return field


def pack_beats(symbol_llrs):
    beats = []
    for start in range(0, len(symbol_llrs), 2):
        first = pack_symbol(symbol_llrs[start])
        if start + 1 < len(symbol_llrs):
            second = pack_symbol(symbol_llrs[start + 1])
        else:
            second = ABSENT_SYMBOL
        beats.append(first | (second << 20))
    return beats
