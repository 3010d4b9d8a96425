"""Bit-exact reference model of the SAIC burst equalizer saic_eq."""

# Burst layout
TAIL_SYMBOLS = 3
BURST_SYMBOLS = 148
TRAINING_START = 61
TRAINING_LENGTH = 26
TRAINING_ROWS = range(64, 87)
BLIND_ROWS = range(3, 148)
FILTER_SYMBOLS = range(3, 148)
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))

MIN_TRANSFERS = 300
MAX_TRANSFERS = 512
LAGS = 64
SOFT_WORDS = 29
ID_VALUE = 0x53414943

TSC_BITS = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

CONFIG_RESET = 0x00004043


def training_symbols(tsc):
    return [1 - 2 * int(bit) for bit in TSC_BITS[tsc]]


# Arithmetic primitives

def rne(v, k):
    if k == 0:
        return v
    quotient = v >> k
    remainder = v - (quotient << k)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, v))


def sat16(v):
    return sat(v, 16)


def to_signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def derotate(i, q, m):
    phase = m % 4
    if phase == 0:
        return i, q
    if phase == 1:
        return q, sat16(-i)
    if phase == 2:
        return sat16(-i), sat16(-q)
    return sat16(-q), i


def clz32(v):
    return 32 - v.bit_length()


def isqrt_nearest(numerator_scale, denominator):
    # largest k with denominator * (2k - 1)^2 <= 4 * numerator_scale,
    # which is round(sqrt(numerator_scale / denominator)) without floats
    k = 0
    step = 1 << 20
    while step:
        trial = k + step
        if denominator * (2 * trial - 1) ** 2 <= 4 * numerator_scale:
            k = trial
        step >>= 1
    return k


def rsqrt_table():
    table = []
    for i in range(64):
        if i < 32:
            # Mmid = (65 + 2i) / 64, entry = 2^18 / sqrt(65 + 2i)
            table.append(isqrt_nearest(1 << 36, 65 + 2 * i))
        else:
            # Mmid = (2i + 1) / 32, entry = 2^15 * sqrt(32 / (2i + 1))
            table.append(isqrt_nearest(1 << 35, 2 * i + 1))
    return table


RSQRT = rsqrt_table()


# Rotation generation

def givens(r, x):
    d = r * r + x * x
    zero = d == 0
    if zero:
        e = 30
        m = 0
    else:
        e = clz32(d) & ~1
        m = d << e
    if m >> 31:
        i = 32 + ((m >> 26) & 31)
    else:
        i = (m >> 25) & 31
    mh = m >> 16
    y0 = RSQRT[i]
    a = rne(y0 * y0, 15)
    b = rne(mh * a, 14)
    eps = 32768 - b
    y1 = min(32767, y0 + rne(y0 * eps, 16))
    if zero:
        y1 = 32767
        c = 16384
        s = 0
        rho = 0
    else:
        c = rne(r * y1, 16 - e // 2)
        s = rne(x * y1, 16 - e // 2)
        rho = sat16(rne(mh * y1, 14 + e // 2))
    return {
        "c": c, "s": s, "rho": rho, "y1": y1, "e": e, "zero": zero,
        "d": d, "m": m, "i": i, "mh": mh, "y0": y0, "a": a, "b": b, "eps": eps,
    }


def rotate(c, s, r, x):
    r_new = sat16(rne(c * r + s * x, 14))
    x_new = sat16(rne(c * x - s * r, 14))
    return r_new, x_new


# Sample buffers

def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def write_buffers(tdata_words):
    """Derotate a burst's transfers into the two phase buffers."""
    buffers = [[0] * 256, [0] * 256]
    for t, word in enumerate(tdata_words):
        m = t // 2
        phase = t % 2
        i, q = unpack_sample(word)
        i_rot, q_rot = derotate(i, q, m)
        buffers[phase][m % 256] = pack_sample(i_rot, q_rot)
    return buffers


def read_antenna(buffers, length, antenna, m):
    if m < 0 or m >= length:
        return 0
    i, q = unpack_sample(buffers[antenna // 2][m])
    return q if antenna & 1 else i


# Correlation and timing search

def correlate(buffers, length, tsc):
    symbols = training_symbols(tsc)
    c = []
    for lag in range(LAGS):
        word = []
        for antenna in range(4):
            acc = 0
            for k in range(TRAINING_LENGTH):
                acc += symbols[k] * read_antenna(buffers, length, antenna, TRAINING_START + lag + k)
            word.append(sat16(rne(acc, 5)))
        c.append(word)
    return c


def lag_energy(c):
    return [sum(value * value for value in word) for word in c]


def timing_search(c):
    energy = lag_energy(c)
    best = 0
    for lag in range(LAGS):
        if energy[lag] > energy[best]:
            best = lag
    return best


def xcorr_word(word):
    packed = 0
    for antenna in range(4):
        packed |= (word[antenna] & 0xFFFF) << (16 * antenna)
    return packed


# Rows

def build_row(buffers, length, lag, n, shift, symbols, T):
    """Row for symbol n. symbols[p] is the +1/-1 symbol at position p."""
    amplitude = 1 << (15 - shift)
    row = []
    for antenna in range(4):
        for delay in range(T):
            sample = read_antenna(buffers, length, antenna, n + lag - delay)
            row.append(sat16(rne(sample, shift)))
    row.append(amplitude * symbols[n - 1])
    row.append(amplitude * symbols[n - 2])
    row.append(amplitude * symbols[n - 3])
    row.append(amplitude * symbols[n])
    return row


def training_symbol_list(tsc):
    symbols = [1] * BURST_SYMBOLS
    for k, symbol in enumerate(training_symbols(tsc)):
        symbols[TRAINING_START + k] = symbol
    return symbols


# QR update

def initial_r(diag_load, N):
    return [[diag_load if j == k else 0 for j in range(N)] for k in range(N)]


def qr_update(R, row):
    N = len(row)
    x = list(row)
    for k in range(N):
        rotation = givens(R[k][k], x[k])
        R[k][k] = rotation["rho"]
        c = rotation["c"]
        s = rotation["s"]
        for j in range(k + 1, N):
            R[k][j], x[j] = rotate(c, s, R[k][j], x[j])
    return R


def qr_pass(rows, diag_load, N, keep_history=False):
    R = initial_r(diag_load, N)
    history = []
    for row in rows:
        qr_update(R, row)
        if keep_history:
            history.append([list(r_row) for r_row in R])
    if keep_history:
        return R, history
    return R


# Back-substitution

def back_substitute(R, N):
    U = [0] * (N - 1)
    zero_diag = False
    for i in range(N - 2, -1, -1):
        acc = R[i][N - 1] << 11
        for j in range(i + 1, N - 1):
            acc -= R[i][j] * U[j]
        rotation = givens(R[i][i], 0)
        if rotation["zero"]:
            zero_diag = True
        e = rotation["e"]
        an = sat16(rne(acc, 16 - e // 2))
        U[i] = sat16(rne(an * rotation["y1"], 14))
    return U, zero_diag


# Filter

def filter_outputs(buffers, length, lag, U, shift, T):
    """y[n] for n = 3..147 in a list indexed by n (entries 0..2 are 0)."""
    y = [0] * BURST_SYMBOLS
    taps = 4 * T
    dummy_symbols = [1] * BURST_SYMBOLS
    for n in FILTER_SYMBOLS:
        row = build_row(buffers, length, lag, n, shift, dummy_symbols, T)
        acc = sum(U[i] * row[i] for i in range(taps))
        y[n] = sat16(rne(acc, 11))
    return y


# Viterbi detector

def symbol_bit(symbol):
    return 1 if symbol < 0 else 0


def bit_symbol(bit):
    return -1 if bit else 1


def channel_products(U, shift):
    taps = len(U) - 3
    if shift >= 4:
        return [sat16(rne(U[taps + k], shift - 4)) for k in range(3)]
    return [sat16(U[taps + k] * 2) for k in range(3)]


def pattern_symbols(v):
    """Pattern index v has bit 3 for a0 (newest) down to bit 0 for a3."""
    return [bit_symbol((v >> (3 - k)) & 1) for k in range(4)]


def expected_values(U, shift):
    amplitude = 1 << (15 - shift)
    p = channel_products(U, shift)
    ev = []
    for v in range(16):
        a0, a1, a2, a3 = pattern_symbols(v)
        ev.append(sat16(amplitude * a0 - p[0] * a1 - p[1] * a2 - p[2] * a3))
    return ev


def branch_metrics(y_value, U, shift):
    amplitude = 1 << (15 - shift)
    p = channel_products(U, shift)
    ev = expected_values(U, shift)
    mu = []
    for v in range(16):
        a0, a1, a2, a3 = pattern_symbols(v)
        cross = amplitude * a0 * y_value - a1 * p[0] * y_value - a2 * p[1] * y_value - a3 * p[2] * y_value
        mu.append(rne(ev[v] * ev[v] - 2 * cross, 12))
    return mu


def viterbi(y, U, shift):
    """Decisions for symbols 3..147 (list of 148 symbols, 0..2 are the tail)."""
    start_metric = 1 << 24
    metrics = [0] + [start_metric] * 7
    metric_history = {}
    decision_bits = {}
    for n in FILTER_SYMBOLS:
        mu = branch_metrics(y[n], U, shift)
        new_metrics = []
        word = 0
        for state in range(8):
            # predecessor holds (a_{n-1}, a_{n-2}, a_{n-3}), its bit 0 is the dropped symbol
            previous_plus = (state << 1) & 6
            previous_minus = previous_plus | 1
            metric_plus = metrics[previous_plus] + mu[(state << 1) | 0]
            metric_minus = metrics[previous_minus] + mu[(state << 1) | 1]
            if metric_minus < metric_plus:
                new_metrics.append(metric_minus)
                word |= 1 << state
            else:
                new_metrics.append(metric_plus)
        metrics = new_metrics
        metric_history[n] = list(metrics)
        decision_bits[n] = word

    decisions = [1] * BURST_SYMBOLS
    state = 0
    for n in range(BURST_SYMBOLS - 1, TAIL_SYMBOLS - 1, -1):
        decisions[n] = bit_symbol((state >> 2) & 1)
        dropped = (decision_bits[n] >> state) & 1
        state = ((state << 1) & 6) | dropped
    return {"decisions": decisions, "metrics": metric_history, "bits": decision_bits}


def decisions_word(decisions):
    """Decision register value, bit n is 1 for symbol -1."""
    word = 0
    for n in range(TAIL_SYMBOLS, BURST_SYMBOLS):
        word |= symbol_bit(decisions[n]) << n
    return word


# Reliabilities

def pattern_index(symbols):
    v = 0
    for symbol in symbols:
        v = (v << 1) | symbol_bit(symbol)
    return v


def reliabilities(y, U, shift, decisions):
    amplitude = 1 << (15 - shift)
    p = channel_products(U, shift)
    ev = expected_values(U, shift)
    residual = [0] * BURST_SYMBOLS
    for m in FILTER_SYMBOLS:
        v = pattern_index(decisions[m - 3:m + 1][::-1])
        residual[m] = sat16(y[m] - ev[v])
    base = 4 * amplitude * amplitude + 4 * (p[0] * p[0] + p[1] * p[1] + p[2] * p[2])
    soft = []
    lam = {}
    for n in DATA_SYMBOLS:
        projection = (amplitude * residual[n] - p[0] * residual[n + 1]
                      - p[1] * residual[n + 2] - p[2] * residual[n + 3])
        lam[n] = base + 4 * decisions[n] * projection
        magnitude = min(127, max(0, rne(lam[n], 26 - 2 * shift)))
        soft.append(decisions[n] * magnitude)
    return {"soft": soft, "residual": residual, "lam": lam}


def pack_soft(soft):
    words = []
    for w in range(SOFT_WORDS):
        word = 0
        for k in range(4):
            word |= (soft[4 * w + k] & 0xFF) << (8 * k)
        words.append(word)
    return words


# Configuration and results

def clamp_config(value):
    train_shift = min(10, max(3, value & 0xF))
    blind_shift = min(10, max(4, (value >> 4) & 0xF))
    diag_load = max(1, (value >> 8) & 0xFFF)
    return {"train_shift": train_shift, "blind_shift": blind_shift, "diag_load": diag_load}


def config_value(config):
    return config["train_shift"] | (config["blind_shift"] << 4) | (config["diag_load"] << 8)


def result_value(lag, slot, tsc, zero_diag, residual):
    return (lag & 0x3F) | ((slot & 7) << 6) | ((tsc & 7) << 9) | (int(zero_diag) << 12) | ((residual & 0xFFFF) << 16)


def legal_length(transfers):
    return transfers % 2 == 0 and MIN_TRANSFERS <= transfers <= MAX_TRANSFERS


# Whole burst

def equalize_burst(transfers, config, T=2):
    """transfers: (tdata, tuser) pairs of one legal burst; config: CONFIG value or clamped dict."""
    if isinstance(config, int):
        config = clamp_config(config)
    N = 4 * T + 4
    tdata = [word for word, _ in transfers]
    tuser = transfers[0][1]
    slot = tuser & 7
    tsc = (tuser >> 3) & 7
    length = len(transfers) // 2
    buffers = write_buffers(tdata)

    c = correlate(buffers, length, tsc)
    lag = timing_search(c)

    train_shift = config["train_shift"]
    known = training_symbol_list(tsc)
    train_rows = [build_row(buffers, length, lag, n, train_shift, known, T) for n in TRAINING_ROWS]
    R_train = qr_pass(train_rows, config["diag_load"], N)
    U_train, zero_train = back_substitute(R_train, N)
    y1 = filter_outputs(buffers, length, lag, U_train, train_shift, T)
    pass1 = viterbi(y1, U_train, train_shift)
    decisions1 = pass1["decisions"]

    blind_shift = config["blind_shift"]
    blind_rows = [build_row(buffers, length, lag, n, blind_shift, decisions1, T) for n in BLIND_ROWS]
    R_blind = qr_pass(blind_rows, config["diag_load"], N)
    U_blind, zero_blind = back_substitute(R_blind, N)
    y2 = filter_outputs(buffers, length, lag, U_blind, blind_shift, T)
    pass2 = viterbi(y2, U_blind, blind_shift)
    decisions2 = pass2["decisions"]
    reliability = reliabilities(y2, U_blind, blind_shift, decisions2)

    soft_words = pack_soft(reliability["soft"])
    output_words = []
    for w, word in enumerate(soft_words):
        last = 1 if w == SOFT_WORDS - 1 else 0
        output_words.append((last << 35) | (slot << 32) | word)

    zero_diag = zero_train or zero_blind
    residual = R_blind[N - 1][N - 1]
    return {
        "T": T, "N": N, "config": config, "slot": slot, "tsc": tsc, "length": length,
        "buffers": buffers, "c": c, "energy": lag_energy(c), "lag": lag,
        "train_rows": train_rows, "R_train": R_train, "U_train": U_train, "zero_train": zero_train,
        "y1": y1, "decisions1": decisions1, "viterbi1": pass1,
        "blind_rows": blind_rows, "R_blind": R_blind, "U_blind": U_blind, "zero_blind": zero_blind,
        "y2": y2, "decisions2": decisions2, "viterbi2": pass2,
        "residual_values": reliability["residual"], "lam": reliability["lam"],
        "soft": reliability["soft"], "soft_words": soft_words, "output_words": output_words,
        "zero_diag": zero_diag, "residual": residual,
        "result": result_value(lag, slot, tsc, zero_diag, residual),
    }


# Sample stream

def split_bursts(stream):
    """stream: (tdata, tuser, tlast) triples. Returns the bursts after the first tlast."""
    bursts = []
    current = []
    discarding = True
    for tdata, tuser, tlast in stream:
        if discarding:
            if tlast:
                discarding = False
            continue
        current.append((tdata, tuser))
        if tlast:
            bursts.append(current)
            current = []
    return bursts


def run_stream(stream, config_values, T=2):
    """Model of the block from reset: bursts in, soft words and RESULT values out."""
    bursts = split_bursts(stream)
    outputs = []
    results = []
    runs = []
    for burst, config in zip(bursts, config_values):
        if not legal_length(len(burst)):
            runs.append(None)
            continue
        run = equalize_burst(burst, config, T)
        runs.append(run)
        outputs.extend(run["output_words"])
        results.append(run["result"])
    return {"bursts": bursts, "outputs": outputs, "results": results, "runs": runs}
