import math
import os
import re


def _package_sample_bits():
    """SAMPLE_BITS as the RTL package sets it, so the model's default follows the RTL."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "btr_pkg.sv")
    with open(path) as package:
        found = re.search(r"localparam\s+int\s+SAMPLE_BITS\s*=\s*(\d+)\s*;", package.read())
    if not found:
        raise RuntimeError("SAMPLE_BITS not found in " + path)
    return int(found.group(1))


# SAMPLE AND SYMBOL FORMATS
SAMPLES_PER_WORD = 24
ADC_BITS = 7
LANES = 12
SOFT_BITS = 5
SAMPLE_BITS = _package_sample_bits()

# PHASE ACCUMULATOR AND LANE POSITIONS
PHASE_ONE = 1 << 16
F_FRAC = 46514
T_NOM = 134321
T_STEP = T_NOM - 2 * PHASE_ONE          # lane-to-lane step above two samples

# LOOP
KP_DEFAULT = 5
KI_DEFAULT = 4
CORR_MAX = 8192
FACC_MAX = 131072
LOOP_DELAY = 10                        # E of word n is in the increment of word n + 10
LOCK_LINE_DEFAULT = 512
LOCK_ERR_DEFAULT = 12
ERR_WORDS = 16

# ESTIMATOR
EST_WORDS = 24
EST_ROTATE_BITS = 10
EST_ROTATE = (-256, -991)              # e^(j 2 pi 24 / T_NOM) scaled by 2^10
EST_CORDIC_SHIFT = 3
EST_CORDIC_STEPS = 8

# FIXED LATENCIES IN CORE CYCLES
EST_LATENCY = 30                       # in_first to est_valid and start_taken
TAKE_LEAD = 2                          # start_taken to the first word at the interpolator input
DELAY_LINE = 32                        # estimator input to interpolator input
SYM_LATENCY = 7                        # interpolator input to sym_ outputs
END_LATENCY = 10                       # last word at the interpolator input to end_valid
FORWARD_GAP = 1                        # end_valid to the first start_taken that can use it


# FIXED-POINT ARITHMETIC

def rnd(value, shift):
    """round(v, k) of the plan: add half an LSB, then shift arithmetically."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to a ``bits``-bit two's complement range."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, limit):
    return max(-limit, min(limit, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def samples_of(word):
    """The 24 signed samples of a word, oldest first."""
    return [signed(word >> (ADC_BITS * j), ADC_BITS) for j in range(SAMPLES_PER_WORD)]


def ref(frame_cycle):
    """Frame reference at a frame cycle: F_FRAC added every cycle from 0 at cycle 0, 16 bits."""
    return (frame_cycle * F_FRAC) % PHASE_ONE


# RELEASE 1.1 FRAME REFERENCE
# The reference never restarts at a frame start. It is zero at frame cycle 0 of the first frame
# after a core reset (the anchor) and adds 124416/10625 - 11 symbols a cycle, held to 2^-24 of a
# symbol as a 16-bit integer part and an 8-bit fraction.
F_REF = 46513
F_REF_FRACTION = 153
REF_STEP = F_REF << 8 | F_REF_FRACTION
REF_ONE = 1 << 24


def running_ref(cycles):
    """Release 1.1 reference ``cycles`` core cycles after the anchor: (integer part, fraction)."""
    value = (cycles * REF_STEP) % REF_ONE
    return value >> 8, value & 0xFF


# ESTIMATOR

# The line sits at exp(-j 2 pi m / T) = (-1)^m exp(j beta m) with beta = pi - 2 pi / T, which
# turns by only 1.75 rad across a word. Each word is therefore reduced to the alternating sum of
# its squares, taken at the word centre (sample 11.5), and the words are combined with the turn
# of 24 beta per word. The even word length cancels the squares' mean exactly.
BETA = math.pi - 2 * math.pi * PHASE_ONE / T_NOM
CORDIC_ANGLES = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * PHASE_ONE)) for i in range(EST_CORDIC_STEPS)]
EST_PHASE_OFFSET = int(round((-(EST_WORDS - 1) * math.atan2(EST_ROTATE[1], EST_ROTATE[0])
                              + 11.5 * BETA) / (2 * math.pi) * PHASE_ONE)) % PHASE_ONE


def word_sum(word):
    """Alternating sum of the squares of the halved samples of one word."""
    power = [(x >> 1) ** 2 for x in samples_of(word)]
    return sum(power[0::2]) - sum(power[1::2])


def line_sum(words):
    """Horner sum A of the window: A = A * g + Z per word, so the line is A * g^-23."""
    rotate_real, rotate_imag = EST_ROTATE
    acc_real = acc_imag = 0
    for index, word in enumerate(words[:EST_WORDS]):
        value = word_sum(word)
        if index == 0:
            acc_real, acc_imag = value, 0
        else:
            turned_real = (acc_real * rotate_real - acc_imag * rotate_imag) >> EST_ROTATE_BITS
            turned_imag = (acc_real * rotate_imag + acc_imag * rotate_real) >> EST_ROTATE_BITS
            acc_real, acc_imag = turned_real + value, turned_imag
    return acc_real, acc_imag


def cordic(real, imag):
    """Vectoring CORDIC: (angle in U0.16 plus the window offset, gain-scaled magnitude)."""
    x = real >> EST_CORDIC_SHIFT
    y = imag >> EST_CORDIC_SHIFT
    z = EST_PHASE_OFFSET
    if x < 0:
        x, y, z = ~x, ~y, z + PHASE_ONE // 2
    for step in range(EST_CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
    return z % PHASE_ONE, x


def estimate(words):
    """Estimator alone on the burst's first 24 words: (est_phase, est_line)."""
    return cordic(*line_sum(words))


# INTERPOLATOR

def branch_sums(a, b, c, d, sample_bits):
    """c0..c3 at the internal scale, each rounded from half LSBs and saturated."""
    twice = [2 * b, c - a, 2 * a - 5 * b + 4 * c - d, -a + 3 * b - 3 * c + d]
    return [sat(rnd(v, 9 - sample_bits), sample_bits) for v in twice]


def interpolate(window, mu, sample_bits=SAMPLE_BITS):
    """Soft symbol of one lane from its four samples and its S-bit fraction."""
    c0, c1, c2, c3 = branch_sums(*window, sample_bits)
    h2 = sat(rnd(c3 * mu, sample_bits) + c2, sample_bits)
    h1 = sat(rnd(h2 * mu, sample_bits) + c1, sample_bits)
    y = sat(rnd(h1 * mu, sample_bits) + c0, sample_bits)
    return sat(rnd(y, sample_bits - 6), SOFT_BITS)


def lane_positions(theta, sample_bits=SAMPLE_BITS):
    """Per lane (offset, mu): i[k] = 2k + offset, mu the top bits of the fraction of q[k]."""
    delta = PHASE_ONE - theta
    first = (delta * T_NOM) >> 16
    lanes = []
    for k in range(LANES):
        position = first + k * T_STEP
        lanes.append((position >> 16, (position & 0xFFFF) >> (16 - sample_bits)))
    return lanes


def soft_word(previous, word, following, theta, count, sample_bits=SAMPLE_BITS):
    """Soft symbols of one word, the invalid lanes 0."""
    stream = [samples_of(previous)[-1]] + samples_of(word) + samples_of(following)[:3]
    soft = []
    for k, (offset, mu) in enumerate(lane_positions(theta, sample_bits)):
        i = 2 * k + offset
        soft.append(interpolate(stream[i:i + 4], mu, sample_bits) if k < count else 0)
    return soft


def pack_soft(soft):
    data = 0
    for k, value in enumerate(soft):
        data |= (value & 0x1F) << (SOFT_BITS * k)
    return data


def unpack_soft(data, count=LANES):
    return [signed(data >> (SOFT_BITS * k), SOFT_BITS) for k in range(count)]


# LOOP

def mm_error(soft, count, previous):
    """Sum of Mueller-Muller terms of a word; ``previous`` is the burst's last soft symbol, or None."""
    total = 0
    last = previous
    for value in soft[:count]:
        if last is not None:
            total += (1 if last >= 0 else -1) * value - (1 if value >= 0 else -1) * last
        last = value
    return total


def process_burst(words, sample_bits=SAMPLE_BITS, start_freq=0, start_phase=0, start_ref=0,
                  kp=KP_DEFAULT, ki=KI_DEFAULT, lock_line=LOCK_LINE_DEFAULT, lock_err=LOCK_ERR_DEFAULT,
                  estimate_values=None, start_ref_fraction=None):
    """Run one burst through estimator, interpolator and loop.

    ``words`` holds the word before the burst, the burst's words, and at
    least one word after it, each a 168-bit int with sample 0 in bits 6:0.
    Phases are U0.16 ints and start_freq a 16-bit two's complement value
    (negative ints are accepted). ``estimate_values`` replaces the
    estimator's (est_phase, est_line) when given. With
    ``start_ref_fraction`` (release 1.1) the loop's reference is the 24-bit
    value start_ref.start_ref_fraction and advances by REF_STEP a word;
    without it, start_ref advances by F_FRAC a word (release 1.0).

    Returns (syms, end): syms is a list of (count, data) per burst word,
    data holding lane k in bits 5k+4:5k; end is a dict with est_phase,
    est_line, theta0, freq (signed int), phase, locked, line, err, the
    per-word lists theta and error (E), and live, the (freq, phase) of the
    last word and of each of the LOOP_DELAY words after it, formed like the
    end values while the loop runs on.

    Example::

        syms, end = process_burst(adc[start - 1:start + length + 1],
                                  start_freq=0, start_phase=0, start_ref=ref(start))
    """
    burst = words[1:-1]
    length = len(burst)
    if estimate_values is None:
        estimate_values = estimate(burst)
    est_phase, est_line = estimate_values
    if start_ref_fraction is None:
        def reference(word):
            return (start_ref + word * F_FRAC) % PHASE_ONE
    else:
        def reference(word):
            return ((start_ref << 8 | start_ref_fraction) + word * REF_STEP) % REF_ONE >> 8
    if est_line >= lock_line:
        theta = est_phase
    else:
        theta = (start_ref + start_phase) % PHASE_ONE
    theta0 = theta
    facc = clamp(signed(start_freq, 16) << 8, FACC_MAX)
    errors = []
    thetas = []
    syms = []
    live = []
    last_soft = None

    # the loop runs on after the last word, still taking the burst's last errors
    for n in range(length + LOOP_DELAY):
        if n >= LOOP_DELAY:
            error = errors[n - LOOP_DELAY]
            corr = clamp(-(error << kp), CORR_MAX)
            freq = facc >> 8
            facc = clamp(facc - (error << ki), FACC_MAX)
        else:
            corr = 0
            freq = facc >> 8
        increment = (F_FRAC + freq + corr) % PHASE_ONE
        total = theta + increment
        if n < length:
            count = 11 + (total >> 16)
            soft = soft_word(words[n], words[n + 1], words[n + 2], theta, count, sample_bits)
            errors.append(mm_error(soft, count, last_soft))
            last_soft = soft[count - 1]
            syms.append((count, pack_soft(soft)))
            thetas.append(theta)
        if n >= length - 1:
            live.append((signed(freq, 16), (theta - reference(n)) % PHASE_ONE))
        theta = total % PHASE_ONE
    err = sum(abs(e) for e in errors[-ERR_WORDS:]) >> 4
    end = {
        "est_phase": est_phase,
        "est_line": est_line,
        "theta0": theta0,
        "freq": live[0][0],
        "phase": live[0][1],
        "line": est_line,
        "err": min(err, 1023),
        "locked": est_line >= lock_line and err <= lock_err,
        "theta": thetas,
        "error": errors,
        "live": live,
    }
    return syms, end


# PORT LEVEL

def report_word(onu_id, end, late=False):
    """rpt_data of a burst at the partition's pins (port number 0)."""
    if late:
        return (onu_id & 0xFF) << 22 | 1 << 21
    line = min(end["line"] >> 6, 1023)
    return (onu_id & 0xFF) << 22 | int(end["locked"]) << 20 | line << 10 | min(end["err"], 1023)


def run_port(bursts, adc, sample_bits=SAMPLE_BITS, kp=KP_DEFAULT, ki=KI_DEFAULT,
             lock_line=LOCK_LINE_DEFAULT, lock_err=LOCK_ERR_DEFAULT, table=None, since_anchor=None, carry=None):
    """All bursts of one port in one frame, with the ONU table.

    ``bursts`` is a list of (onu_id, start, length) in start order, ``adc``
    the port's words indexed by frame cycle (a list, or a dict with the words
    from start - 1 to start + length of every burst). ``table`` maps ONU-ID
    to (freq, phase) and is updated in place; missing entries are zero, as
    after the sweep that follows a reset. A burst starts from the newest
    locked end values of its ONU whose end_valid comes at least FORWARD_GAP
    cycles before its own start_taken; an unlocked burst writes nothing.
    A burst that follows one of its own ONU whose end values are not ready
    by then starts from that burst's live values instead, taken at the word
    TAKE_LEAD words before its own first word, if that burst's line reached
    lock_line. Returns one dict per burst with onu_id, start, length, syms,
    end, start (freq, phase, ref) and report.

    Release 1.0 restarts the reference at every frame cycle 0, and each call
    stands alone. For release 1.1, ``since_anchor`` is the number of core
    cycles from the reference's anchor to this frame's cycle 0, and
    ``carry`` (a dict, updated in place) keeps the port's last burst and its
    table writes in flight from one frame to the next, so that a return
    just after a frame start takes live or forwarded values as it would
    inside a frame. Start a new dict after a core reset.
    """
    if table is None:
        table = {}
    running = since_anchor is not None
    base = since_anchor if running else 0
    if carry is None or not running:
        carry = {}
    pending = carry.setdefault("pending", [])
    previous = carry.get("previous")
    results = []
    for onu_id, start, length in bursts:
        first = base + start
        take_cycle = first + EST_LATENCY
        for ready_cycle, written_id, values in list(pending):
            if ready_cycle + FORWARD_GAP <= take_cycle:
                table[written_id] = values
                pending.remove((ready_cycle, written_id, values))
        freq, phase = table.get(onu_id, (0, 0))
        if previous is not None:
            last_word, end_cycle, previous_id, previous_end = previous
            if (previous_id == onu_id and end_cycle + FORWARD_GAP > take_cycle
                    and previous_end["line"] >= lock_line):
                freq, phase = previous_end["live"][first - TAKE_LEAD - last_word]
        if running:
            start_ref, fraction = running_ref(first)
        else:
            start_ref, fraction = ref(start), None
        words = [adc[c] for c in range(start - 1, start + length + 1)]
        syms, end = process_burst(words, sample_bits, freq, phase, start_ref, kp, ki, lock_line, lock_err,
                                  start_ref_fraction=fraction)
        end_cycle = first + length - 1 + DELAY_LINE + END_LATENCY
        if end["locked"]:
            pending.append((end_cycle, onu_id, (end["freq"], end["phase"])))
        previous = (first + length - 1, end_cycle, onu_id, end)
        results.append({
            "onu_id": onu_id, "start": start, "length": length, "syms": syms, "end": end,
            "start_values": (freq, phase, start_ref), "report": report_word(onu_id, end),
        })
    if running:
        carry["previous"] = previous
    else:
        for ready_cycle, written_id, values in pending:
            table[written_id] = values
    return results


# GEARBOX

def gearbox(syms):
    """Pack one burst's sym words into 64-bit words: list of (data, first, last).

    Symbols go lane 0 first, oldest bit in bit 0. After the burst's last
    word the remaining bits leave in one more word padded with zeros.
    """
    queue = 0
    queued = 0
    out = []
    for count, data in syms:
        queue |= (data & ((1 << (SOFT_BITS * count)) - 1)) << queued
        queued += SOFT_BITS * count
        while queued >= 64:
            out.append(queue & ((1 << 64) - 1))
            queue >>= 64
            queued -= 64
    if queued:
        out.append(queue)
    return [(data, index == 0, index == len(out) - 1) for index, data in enumerate(out)]
