"""Bit-exact reference model of the Balkhash-CE processing and result packet."""

import numpy as np

CHIPS = 128
ANTENNAS = 8
BEATS_PER_SLOT = ANTENNAS * CHIPS
WINDOW_COUNTS = (2, 4, 8, 16)
ALPHA_DEFAULT = 0x20
KSEL_DEFAULT = 3
THRESHOLD_MAX = (1 << 32) - 1

TUSER_HEADER = 0
TUSER_NOISE = 1
TUSER_TAPS = 2
TUSER_COVARIANCE = 3

# j^s as (real, imaginary) for s = 0..3
UNIT_REAL = np.array([1, 0, -1, 0], dtype=np.int64)
UNIT_IMAG = np.array([0, 1, 0, -1], dtype=np.int64)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Code and samples as they appear at the ports

def code_to_registers(symbols):
    words = [0] * 8
    for chip, symbol in enumerate(symbols):
        words[chip // 16] |= (symbol & 3) << (2 * (chip % 16))
    return words


def code_from_registers(words):
    return [(words[chip // 16] >> (2 * (chip % 16))) & 3 for chip in range(CHIPS)]


def sample_word(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def samples_to_beats(samples_i, samples_q):
    """Beat order is antenna-major: beat 128 a + n is chip n of antenna a."""
    return [sample_word(int(samples_i[a][n]), int(samples_q[a][n]))
            for a in range(ANTENNAS) for n in range(CHIPS)]


def beats_to_samples(beats):
    samples_i = np.zeros((ANTENNAS, CHIPS), dtype=np.int64)
    samples_q = np.zeros((ANTENNAS, CHIPS), dtype=np.int64)
    for index, word in enumerate(beats):
        antenna, chip = divmod(index, CHIPS)
        samples_i[antenna, chip] = sign_extend(word, 12)
        samples_q[antenna, chip] = sign_extend(word >> 12, 12)
    return samples_i, samples_q


# Processing steps

def code_matrices(symbols, conjugate):
    """Matrices C[k, n] holding j^(+-s[(n - k) mod 128]) as real and imaginary parts."""
    symbols = np.asarray(symbols, dtype=np.int64)
    index = (np.arange(CHIPS)[None, :] - np.arange(CHIPS)[:, None]) % CHIPS
    power = symbols[index]
    if conjugate:
        power = (-power) % 4
    return UNIT_REAL[power], UNIT_IMAG[power]


def correlate(x_i, x_q, symbols):
    """Taps h[k] = (sum x[n] conj(m[(n - k) mod 128])) >>> 4, summed in 20 bits per part."""
    c_re, c_im = code_matrices(symbols, conjugate=True)
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    sum_i = wrap(c_re @ x_i - c_im @ x_q, 20)
    sum_q = wrap(c_im @ x_i + c_re @ x_q, 20)
    return sum_i >> 4, sum_q >> 4


def reconstruct(g_i, g_q, symbols):
    """y[n] = sat16((sum g[k] m[(n - k) mod 128]) >>> 3), summed in 24 bits per part."""
    c_re, c_im = code_matrices(symbols, conjugate=False)
    # Transpose so that row n, column k holds m[(n - k) mod 128]
    c_re = c_re.T
    c_im = c_im.T
    g_i = np.asarray(g_i, dtype=np.int64)
    g_q = np.asarray(g_q, dtype=np.int64)
    sum_i = wrap(c_re @ g_i - c_im @ g_q, 24)
    sum_q = wrap(c_im @ g_i + c_re @ g_q, 24)
    return saturate(sum_i >> 3, 16), saturate(sum_q >> 3, 16)


def power(h_i, h_q):
    h_i = np.asarray(h_i, dtype=np.int64)
    h_q = np.asarray(h_q, dtype=np.int64)
    return h_i * h_i + h_q * h_q


def threshold(estimate, alpha):
    return min((alpha * int(estimate)) >> 4, THRESHOLD_MAX)


def censored_estimates(powers, windows):
    width = CHIPS // windows
    estimates = []
    for window in range(windows):
        block = [int(p) for p in powers[window * width:(window + 1) * width]]
        total = sum(block)
        censored = [p for p in block if width * p <= total]
        estimates.append(sum(censored) // len(censored))
    return estimates


def mean_estimates(powers, windows):
    width = CHIPS // windows
    shift = width.bit_length() - 1
    return [sum(int(p) for p in powers[window * width:(window + 1) * width]) >> shift
            for window in range(windows)]


def keep_taps(h_i, h_q, powers, thresholds, windows):
    width = CHIPS // windows
    limit = np.repeat(np.asarray(thresholds, dtype=np.int64), width)
    kept = np.asarray(powers, dtype=np.int64) >= limit
    return np.where(kept, h_i, 0), np.where(kept, h_q, 0)


def covariance(e_i, e_q):
    """Entries (a, b) for a <= b in row order, each as (re, im) wrapped to 32 bits."""
    entries = []
    for a in range(ANTENNAS):
        for b in range(a, ANTENNAS):
            real = int(np.sum(e_i[a] * e_i[b] + e_q[a] * e_q[b]))
            imag = int(np.sum(e_q[a] * e_i[b] - e_i[a] * e_q[b]))
            entries.append((int(wrap(real, 32)), int(wrap(imag, 32))))
    return entries


def process_slot(samples_i, samples_q, symbols, ksel, alpha):
    """Run both passes on one slot. Returns every intermediate the packet and the tests need."""
    windows = WINDOW_COUNTS[ksel]
    result = {"windows": windows, "ksel": ksel, "alpha": alpha, "antennas": []}
    e_i = np.zeros((ANTENNAS, CHIPS), dtype=np.int64)
    e_q = np.zeros((ANTENNAS, CHIPS), dtype=np.int64)

    for a in range(ANTENNAS):
        r_i = np.asarray(samples_i[a], dtype=np.int64)
        r_q = np.asarray(samples_q[a], dtype=np.int64)

        # Pass 1 and censoring
        h_i, h_q = correlate(r_i, r_q, symbols)
        p = power(h_i, h_q)
        v1 = censored_estimates(p, windows)
        t1 = [threshold(v, alpha) for v in v1]
        g_i, g_q = keep_taps(h_i, h_q, p, t1, windows)

        # Reconstruction and residual
        y_i, y_q = reconstruct(g_i, g_q, symbols)
        e_i[a] = saturate(r_i - y_i, 13)
        e_q[a] = saturate(r_q - y_q, 13)

        # Pass 2 and final taps
        residual_i, residual_q = correlate(e_i[a], e_q[a], symbols)
        q = power(residual_i, residual_q)
        v2 = mean_estimates(q, windows)
        t2 = [threshold(v, alpha) for v in v2]
        final_i, final_q = keep_taps(h_i, h_q, p, t2, windows)

        result["antennas"].append({
            "h": (h_i, h_q), "p": p, "v1": v1, "t1": t1, "g": (g_i, g_q),
            "y": (y_i, y_q), "e": (e_i[a].copy(), e_q[a].copy()),
            "residual_taps": (residual_i, residual_q), "q": q,
            "v2": v2, "t2": t2, "taps": (final_i, final_q),
        })

    result["covariance"] = covariance(e_i, e_q)
    return result


# Result packet

def header_word(slot_number, ksel, alpha, lanes, frame_error):
    return ((slot_number & 0xFFFF) | ((ksel & 3) << 16) | ((alpha & 0xFF) << 24)
            | ((lanes & 0xFF) << 32) | ((frame_error & 1) << 40))


def tap_word(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def payload(result):
    """Every beat after the header, as (tdata, tuser, tlast)."""
    beats = []
    windows = result["windows"]
    for antenna in result["antennas"]:
        noise = antenna["v2"]
        for j in range(windows // 2):
            beats.append(((noise[2 * j + 1] << 32) | noise[2 * j], TUSER_NOISE, 0))
        taps_i, taps_q = antenna["taps"]
        for j in range(CHIPS // 2):
            word = (tap_word(taps_i[2 * j + 1], taps_q[2 * j + 1]) << 32) \
                | tap_word(taps_i[2 * j], taps_q[2 * j])
            beats.append((word, TUSER_TAPS, 0))
    for real, imag in result["covariance"]:
        beats.append((((imag & 0xFFFFFFFF) << 32) | (real & 0xFFFFFFFF), TUSER_COVARIANCE, 0))
    last_word, last_user, _ = beats[-1]
    beats[-1] = (last_word, last_user, 1)
    return beats


def packet_length(ksel):
    return 1 + ANTENNAS * (WINDOW_COUNTS[ksel] // 2 + 64) + 36


def packet(result, slot_number, lanes, frame_error):
    header = header_word(slot_number, result["ksel"], result["alpha"], lanes, frame_error)
    return [(header, TUSER_HEADER, 0)] + payload(result)
