# ==========================================================================
# pdec_model.py : bit-exact reference model of the polar decoder pool
# ==========================================================================
"""Bit-exact reference model of the pdec polar decoder pool.

The model covers code construction, CRC-aided list decoding with eight
slots, path selection, and the descriptors, beats and result words that the
block exchanges. Every function works on plain Python integers, lists or
NumPy arrays. Bits are 0 or 1, and LLRs are signed integers with positive
values favouring 0.

Descriptors and beats
    Descriptor              fields of a 64-bit descriptor (tag, n, k, crc11,
                            e, deadline, spare)
    pack_descriptor(d)      64-bit word of a Descriptor
    unpack_descriptor(w)    Descriptor of a 64-bit word
    check_descriptor(d)     intake error code 0 to 4
    beat_count(n)           beats that a job with n field n sends
    pack_beats(llrs, tag)   72-bit beats {tag, eight LLRs}
    beat_llrs(beats)        LLRs carried by a list of beats
    take_beats(words, stream)
                            beats of each job from the LLR stream, the
                            stray beats dropped and the beats left waiting
    dropped_register(count) DROPPED_BEATS after count stray beats
    urgency(deadline, now)  deadline - NOW as a signed 24-bit number
    earliest(deadlines, now)
                            table entry that the scheduler dispatches first

Code construction
    parity_bits(k, e, crc11)          (n_pc, n_pc_wm)
    subblock_index(m, N)              sub-block interleaver J(m)
    rate_match_mode(N, K, E)          none, repetition, puncturing, shortening
    prefrozen(N, K, E)                pre-frozen positions (bool array)
    code_mask(N, K, E, crc11, seq)    position codes 0 frozen, 1 info, 2 parity
    mask_rows(mask)                   mask as stored in the mask page rows

Encoding and rate matching (used to make test codewords)
    crc_register(bits, crc11)         CRC register after shifting in bits
    crc_attach(payload, crc11)        payload followed by its CRC bits
    polar_transform(u)                x = u F^n, no bit reversal
    encode(payload, N, E, crc11, seq) (u, x) with CRC and parity-check bits
    observed_positions(N, K, E)       codeword position of each of E bits
    rate_recover(values, N, K, E)     N decoder LLRs from E received LLRs

Decoding and results
    node_f(a, b), node_g(a, b, u)     node functions on LLR arrays
    scl_decode(llrs, mask, crc11)     list decoding, returns DecodeResult
    traceback(records, slot)          information bits from decision records
    record_rows(records)              records as stored in the record pages
    status_word(tag, error, passed, metric)
    payload_words(bits)               32-bit payload words, c(32w) at bit 31
    decode_job(word, beats, seq)      whole job, returns JobResult whose
                                      words are the (res_last, res_data) pairs

load_sequence(path) reads a reliability sequence file and
standard_sequence() returns the one of 3GPP TS 38.212, table 5.3.1.2-1.
"""

from dataclasses import dataclass
from functools import lru_cache
from pathlib import Path

import numpy as np

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

REPOSITORY = Path(__file__).resolve().parent.parent
STANDARD_SEQUENCE_FILE = REPOSITORY / "tests" / "fixtures" / "nr_polar_sequence.hex"

# Sub-block interleaver pattern P(i), 3GPP TS 38.212, table 5.4.1.1-1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

LLR_MAX = 127
METRIC_MAX = 4095
SLOTS = 8
N_MAX = 1024

FROZEN = 0
INFO = 1
PARITY = 2

# CRC generators without their leading term
CRC_LENGTH = {False: 6, True: 11}
CRC_TAPS = {False: 0x021, True: 0x621}
K_RANGE = {False: (18, 25), True: (31, 1023)}

# Code 5 is reserved and never produced
ERROR_NONE = 0
ERROR_N = 1
ERROR_K = 2
ERROR_LENGTH = 3
ERROR_RATE = 4

DEADLINE_BITS = 24
DROPPED_MAX = 0xFFFF

SPARE_BITS = (1 << 23) | (3 << 38)


# --------------------------------------------------------------------------
# Reliability sequence
# --------------------------------------------------------------------------

def load_sequence(path):
    """Read 1024 hex entries, least reliable first, and check the permutation."""
    entries = [int(line, 16) for line in Path(path).read_text().split()]
    if sorted(entries) != list(range(N_MAX)):
        raise ValueError(f"{path}: not a permutation of 0..{N_MAX - 1}")
    return tuple(entries)


@lru_cache(maxsize=None)
def standard_sequence():
    return load_sequence(STANDARD_SEQUENCE_FILE)


# --------------------------------------------------------------------------
# Descriptor and beats
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    tag: int
    n: int
    k: int
    crc11: bool
    e: int
    deadline: int = 0
    spare: int = 0

    @property
    def N(self):
        return 1 << self.n

    @property
    def crc_length(self):
        return CRC_LENGTH[bool(self.crc11)]

    @property
    def a(self):
        return self.k - self.crc_length


def pack_descriptor(d):
    fields = ((d.tag, 0, 8), (d.n, 8, 4), (d.k, 12, 10), (int(d.crc11), 22, 1),
              (d.e, 24, 14), (d.deadline, 40, 24))
    word = 0
    for value, low, width in fields:
        if not 0 <= value < (1 << width):
            raise ValueError(f"descriptor field at bit {low} out of range: {value}")
        word |= value << low
    if d.spare & ~SPARE_BITS:
        raise ValueError("spare bits outside bits 23 and 39:38")
    return word | d.spare


def unpack_descriptor(word):
    return Descriptor(tag=word & 0xFF,
                      n=(word >> 8) & 0xF,
                      k=(word >> 12) & 0x3FF,
                      crc11=bool((word >> 22) & 1),
                      e=(word >> 24) & 0x3FFF,
                      deadline=(word >> 40) & 0xFFFFFF,
                      spare=word & SPARE_BITS)


def parity_bits(k, e, crc11):
    if crc11:
        return 0, 0
    return 3, int(e - k + 3 > 192)


def check_descriptor(d):
    """Error code of the intake checks, the first failing check wins."""
    if d.n < 5 or d.n > 10:
        return ERROR_N
    low, high = K_RANGE[bool(d.crc11)]
    if not low <= d.k <= high:
        return ERROR_K
    n_pc = parity_bits(d.k, d.e, d.crc11)[0]
    if d.k + n_pc > d.N:
        return ERROR_LENGTH
    if d.e < d.N and d.k + n_pc > d.e:
        return ERROR_RATE
    return ERROR_NONE


def beat_count(n):
    return max(1, (1 << n) // 8)


def pack_beats(llrs, tag):
    """Beats of a list of LLRs (-128 to 127), LLR 8b + k at bits 8k + 7:8k."""
    if len(llrs) % 8:
        raise ValueError("LLR count is not a multiple of 8")
    beats = []
    for start in range(0, len(llrs), 8):
        data = 0
        for k, value in enumerate(llrs[start:start + 8]):
            if not -128 <= value <= 127:
                raise ValueError(f"LLR {value} does not fit 8 bits")
            data |= (int(value) & 0xFF) << (8 * k)
        beats.append((tag << 64) | data)
    return beats


def take_beats(words, stream):
    """Beats of each job, in descriptor order, from the beats presented on the port.

    A beat is compared with the oldest job still owed beats. It is that job's
    next beat when the tags agree and is dropped otherwise. Beats presented
    after the last job is complete are never taken. Returns the beats of each
    job, the number of beats dropped, and the beats left at the port.
    """
    tags = [word & 0xFF for word in words]
    owed = [beat_count((word >> 8) & 0xF) for word in words]
    taken = [[] for _ in words]
    dropped = 0
    job = 0
    for position, beat in enumerate(stream):
        while job < len(words) and len(taken[job]) == owed[job]:
            job += 1
        if job == len(words):
            return taken, dropped, list(stream[position:])
        if beat >> 64 == tags[job]:
            taken[job].append(beat)
        else:
            dropped += 1
    return taken, dropped, []


def dropped_register(count):
    return min(count, DROPPED_MAX)


def beat_llrs(beats):
    """LLRs of 72-bit beats, -128 taken as -127."""
    llrs = []
    for beat in beats:
        for k in range(8):
            byte = (beat >> (8 * k)) & 0xFF
            value = byte - 256 if byte & 0x80 else byte
            llrs.append(max(value, -LLR_MAX))
    return llrs


# --------------------------------------------------------------------------
# Code construction
# --------------------------------------------------------------------------

def subblock_index(m, N):
    """J(m) of TS 38.212 clause 5.4.1.1."""
    block = N // 32
    return SUBBLOCK_PATTERN[32 * m // N] * block + m % block


def rate_match_mode(N, K, E):
    if E == N:
        return "none"
    if E > N:
        return "repetition"
    if 16 * K <= 7 * E:
        return "puncturing"
    return "shortening"


def prefrozen(N, K, E):
    frozen = np.zeros(N, dtype=bool)
    mode = rate_match_mode(N, K, E)
    if mode == "puncturing":
        for m in range(N - E):
            frozen[subblock_index(m, N)] = True
        if 4 * E >= 3 * N:
            limit = -((2 * E - 3 * N) // 4)
        else:
            limit = -((4 * E - 9 * N) // 16)
        frozen[:limit] = True
    elif mode == "shortening":
        for m in range(E, N):
            frozen[subblock_index(m, N)] = True
    return frozen


def code_mask(N, K, E, crc11, sequence=None):
    """Codes of every position: 0 frozen, 1 information, 2 parity-check."""
    if sequence is None:
        sequence = standard_sequence()
    n_pc, n_wm = parity_bits(K, E, crc11)
    frozen = prefrozen(N, K, E)
    candidates = [i for i in reversed(sequence) if i < N and not frozen[i]]
    if len(candidates) < K + n_pc:
        raise ValueError(f"N={N} K={K} E={E}: only {len(candidates)} positions left")
    picks = candidates[:K + n_pc]

    parity = picks[K + n_wm:]
    info = picks[:K + n_wm]
    if n_wm:
        weakest = min(range(K), key=lambda j: (bin(picks[j]).count("1"), j))
        parity.append(info.pop(weakest))

    mask = np.zeros(N, dtype=np.uint8)
    mask[info] = INFO
    mask[parity] = PARITY
    return mask


def mask_rows(mask):
    """Mask page rows: 64-bit rows of 32 codes, or 256-bit rows of 128 for N = 1024."""
    per_row = 128 if len(mask) == 1024 else 32
    rows = []
    for start in range(0, len(mask), per_row):
        row = 0
        for j, code in enumerate(mask[start:start + per_row]):
            row |= int(code) << (2 * j)
        rows.append(row)
    return rows


# --------------------------------------------------------------------------
# CRC, encoding and rate matching
# --------------------------------------------------------------------------

def crc_register(bits, crc11, register=0):
    length = CRC_LENGTH[bool(crc11)]
    taps = CRC_TAPS[bool(crc11)]
    top = length - 1
    full = (1 << length) - 1
    for bit in bits:
        feedback = ((register >> top) & 1) ^ int(bit)
        register = ((register << 1) & full) ^ (taps if feedback else 0)
    return register


def crc_attach(payload, crc11):
    """Payload followed by its CRC bits p(0) to p(L - 1), TS 38.212 clause 5.1."""
    length = CRC_LENGTH[bool(crc11)]
    register = crc_register(payload, crc11)
    return [int(b) for b in payload] + [(register >> (length - 1 - j)) & 1 for j in range(length)]


def polar_transform(u):
    x = np.array(u, dtype=np.uint8)
    half = 1
    while half < len(x):
        view = x.reshape(-1, 2, half)
        view[:, 0, :] ^= view[:, 1, :]
        half *= 2
    return x


def encode(payload, N, E, crc11, sequence=None):
    """Bits u and codeword x for a payload, with parity-check bits of TS 38.212 clause 5.3.1.2."""
    bits = crc_attach(payload, crc11)
    mask = code_mask(N, len(bits), E, crc11, sequence)
    u = np.zeros(N, dtype=np.uint8)
    y = [0] * 5
    k = 0
    for i in range(N):
        y = y[1:] + y[:1]
        if mask[i] == PARITY:
            u[i] = y[0]
        elif mask[i] == INFO:
            u[i] = bits[k]
            k += 1
            y[0] ^= u[i]
    return u, polar_transform(u)


def observed_positions(N, K, E):
    """Codeword position that each of the E rate-matched bits carries (TS 38.212 5.4.1)."""
    mode = rate_match_mode(N, K, E)
    if mode == "puncturing":
        order = range(N - E, N)
    elif mode == "shortening":
        order = range(E)
    else:
        order = (m % N for m in range(E))
    return [subblock_index(m, N) for m in order]


def rate_recover(values, N, K, E):
    """Decoder LLRs: repetitions summed, punctured bits 0, shortened bits +127."""
    llrs = np.zeros(N, dtype=np.int64)
    if rate_match_mode(N, K, E) == "shortening":
        llrs[:] = LLR_MAX
        llrs[[subblock_index(m, N) for m in range(E)]] = 0
    for position, value in zip(observed_positions(N, K, E), values, strict=True):
        llrs[position] += int(value)
    return [int(v) for v in np.clip(llrs, -LLR_MAX, LLR_MAX)]


# --------------------------------------------------------------------------
# List decoding
# --------------------------------------------------------------------------

@dataclass
class DecodeResult:
    metrics: list        # final metric of each slot
    crc_pass: list       # each slot's CRC register is zero
    slot: int            # decoded path
    passed: bool
    metric: int
    info_bits: list      # K information bits of the decoded path
    payload: list        # first A of them
    records: list        # decision record of each information bit
    u: np.ndarray        # every decided bit of the decoded path


def saturate(values):
    return np.clip(values, -LLR_MAX, LLR_MAX)


def node_f(a, b):
    """Min-sum f(a, b) = sign(a) sign(b) min(|a|, |b|)."""
    return np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))


def node_g(a, b, u):
    """g(a, b, u) = sat(b + a) for u = 0 and sat(b - a) for u = 1."""
    return saturate(np.where(np.asarray(u) == 1, np.subtract(b, a), np.add(b, a)))


def scl_decode(llrs, mask, crc11):
    """CRC-aided list decoding with eight slots, natural bit order."""
    N = len(llrs)
    n = N.bit_length() - 1
    if N != 1 << n or len(mask) != N:
        raise ValueError("LLR and mask lengths must be one power of two")
    length = CRC_LENGTH[bool(crc11)]
    taps = CRC_TAPS[bool(crc11)]
    full = (1 << length) - 1
    slots = np.arange(SLOTS)

    # Tree storage: the node of depth d sits at columns N >> d to 2(N >> d) - 1
    llr = np.zeros((SLOTS, 2 * N), dtype=np.int32)
    llr[:, N:] = saturate(np.asarray(llrs, dtype=np.int32))
    left_sums = np.zeros((SLOTS, 2 * N), dtype=np.uint8)

    metric = np.full(SLOTS, METRIC_MAX, dtype=np.int32)
    metric[0] = 0
    crc = np.zeros(SLOTS, dtype=np.int32)
    parity = np.zeros((SLOTS, 5), dtype=np.uint8)
    decided = np.zeros((SLOTS, N), dtype=np.uint8)
    records = []

    for i in range(N):
        # LLRs down to leaf i
        if i == 0:
            right_depth = 0
        else:
            right_depth = n - ((i & -i).bit_length() - 1)
        for depth in range(max(right_depth, 1), n + 1):
            size = N >> depth
            a = llr[:, 2 * size:3 * size]
            b = llr[:, 3 * size:4 * size]
            if depth == right_depth:
                llr[:, size:2 * size] = node_g(a, b, left_sums[:, size:2 * size])
            else:
                llr[:, size:2 * size] = node_f(a, b)
        x = llr[:, 1]
        hard = (x < 0).astype(np.uint8)
        penalty = np.abs(x)

        # Parity register rotation
        parity = np.roll(parity, -1, axis=1)

        # Leaf decision
        if mask[i] == INFO:
            candidates = np.concatenate([metric, np.minimum(metric + penalty, METRIC_MAX)])
            best = np.lexsort((np.arange(2 * SLOTS), candidates))[:SLOTS]
            survivors = np.sort(best)
            parent = survivors % SLOTS
            u = np.where(survivors < SLOTS, hard[parent], 1 - hard[parent]).astype(np.uint8)
            metric = candidates[survivors]
            llr = llr[parent]
            left_sums = left_sums[parent]
            crc = crc[parent]
            parity = parity[parent]
            decided = decided[parent]
            parity[:, 0] ^= u
            feedback = ((crc >> (length - 1)) & 1) ^ u
            crc = ((crc << 1) & full) ^ np.where(feedback == 1, taps, 0)
            records.append(int(np.sum(u.astype(np.int64) << slots)
                               | np.sum(parent.astype(np.int64) << (8 + 3 * slots))))
        else:
            u = parity[:, 0].copy() if mask[i] == PARITY else np.zeros(SLOTS, dtype=np.uint8)
            metric = np.minimum(metric + np.where(u != hard, penalty, 0), METRIC_MAX)
        decided[:, i] = u

        # Partial sums up from leaf i
        sums = u[:, None]
        depth, node = n, i
        while depth > 0:
            size = N >> depth
            if node % 2 == 0:
                left_sums[:, size:2 * size] = sums
                break
            sums = np.concatenate([left_sums[:, size:2 * size] ^ sums, sums], axis=1)
            depth -= 1
            node >>= 1

    # Path selection
    passing = [j for j in range(SLOTS) if crc[j] == 0]
    pool = passing if passing else list(range(SLOTS))
    slot = min(pool, key=lambda j: (int(metric[j]), j))
    info_bits = [int(b) for b in decided[slot][np.asarray(mask) == INFO]]
    if info_bits != traceback(records, slot):
        raise AssertionError("decision records do not trace back to the decoded path")
    a = len(info_bits) - length
    return DecodeResult(metrics=[int(m) for m in metric],
                        crc_pass=[bool(crc[j] == 0) for j in range(SLOTS)],
                        slot=slot, passed=bool(passing), metric=int(metric[slot]),
                        info_bits=info_bits, payload=info_bits[:a], records=records,
                        u=decided[slot].copy())


def traceback(records, slot):
    """Information bits of the path ending in slot, from the last record back."""
    bits = []
    for record in reversed(records):
        bits.append((record >> slot) & 1)
        slot = (record >> (8 + 3 * slot)) & 7
    return bits[::-1]


def record_rows(records):
    """(record page, row, 64-bit value) of each row written, in writing order."""
    rows = []
    for r in range(0, len(records), 2):
        value = records[r] | (records[r + 1] << 32 if r + 1 < len(records) else 0)
        rows.append((r // 64, (r % 64) // 2, value))
    return rows


# --------------------------------------------------------------------------
# Dispatch order
# --------------------------------------------------------------------------

def urgency(deadline, now):
    """Deadline minus NOW, modulo 2^24, as a signed number."""
    value = (deadline - now) % (1 << DEADLINE_BITS)
    return value - (1 << DEADLINE_BITS) if value >> (DEADLINE_BITS - 1) else value


def earliest(deadlines, now):
    """Entry dispatched first among ready jobs {entry: deadline}: least urgency, then lowest entry."""
    return min(deadlines, key=lambda entry: (urgency(deadlines[entry], now), entry))


# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

def status_word(tag, error, passed, metric):
    return (tag << 24) | (error << 20) | (int(passed) << 19) | (metric & 0xFFF)


def payload_words(bits):
    words = []
    for start in range(0, len(bits), 32):
        chunk = list(bits[start:start + 32])
        chunk += [0] * (32 - len(chunk))
        words.append(int("".join(str(int(b)) for b in chunk), 2))
    return words


@dataclass
class JobResult:
    descriptor: Descriptor
    error: int
    decode: DecodeResult | None
    words: list          # (res_last, res_data) pairs


def decode_job(word, beats, sequence=None):
    """Answer of the block to one descriptor word and its beats."""
    d = unpack_descriptor(word)
    if len(beats) != beat_count(d.n):
        raise ValueError(f"tag {d.tag}: {len(beats)} beats, expected {beat_count(d.n)}")
    if any((beat >> 64) != d.tag for beat in beats):
        raise ValueError(f"tag {d.tag}: a beat of another tag, which the intake drops")
    error = check_descriptor(d)
    if error != ERROR_NONE:
        return JobResult(d, error, None, [(1, status_word(d.tag, error, False, 0))])

    mask = code_mask(d.N, d.k, d.e, d.crc11, sequence)
    result = scl_decode(beat_llrs(beats), mask, d.crc11)
    data = [status_word(d.tag, ERROR_NONE, result.passed, result.metric)]
    data += payload_words(result.payload)
    words = [(int(j == len(data) - 1), value) for j, value in enumerate(data)]
    return JobResult(d, ERROR_NONE, result, words)
