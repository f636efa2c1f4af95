#!/usr/bin/env python3
# ==========================================================================
# test_model.py : self-checks of the reference model
# ==========================================================================

import sys
import traceback as trace

import numpy as np

import pdec_model as pm


def noisy_llrs(rng, x, sigma, scale=24):
    signal = 1 - 2 * x.astype(int)
    received = signal + sigma * rng.standard_normal(len(x))
    return [int(v) for v in np.clip(np.rint(received * scale), -127, 127)]


def positions(mask, code):
    return np.nonzero(np.asarray(mask) == code)[0].tolist()


# --------------------------------------------------------------------------
# Reliability sequence and interleaver
# --------------------------------------------------------------------------

def test_standard_sequence():
    sequence = pm.standard_sequence()
    assert len(sequence) == 1024 and sorted(sequence) == list(range(1024))
    assert sequence[:10] == (0, 1, 2, 4, 8, 16, 32, 3, 5, 64)
    assert sequence[-4:] == (1019, 1021, 1022, 1023)
    assert [i for i in sequence if i < 32] == [
        0, 1, 2, 4, 8, 16, 3, 5, 9, 6, 17, 10, 18, 12, 20, 24,
        7, 11, 19, 13, 14, 21, 26, 25, 22, 28, 15, 23, 27, 29, 30, 31]


def test_subblock_interleaver():
    assert pm.SUBBLOCK_PATTERN == (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                                   12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)
    assert [pm.subblock_index(m, 32) for m in range(32)] == list(pm.SUBBLOCK_PATTERN)
    assert [pm.subblock_index(m, 128) for m in range(36, 44)] == [64, 65, 66, 67, 36, 37, 38, 39]
    assert [pm.subblock_index(m, 64) for m in range(8)] == [0, 1, 2, 3, 4, 5, 8, 9]
    for n in range(5, 11):
        N = 1 << n
        assert sorted(pm.subblock_index(m, N) for m in range(N)) == list(range(N))


# --------------------------------------------------------------------------
# Masks
# --------------------------------------------------------------------------

def test_mask_counts():
    rng = np.random.default_rng(11)
    checked = 0
    for n in range(5, 11):
        N = 1 << n
        for crc11 in (False, True):
            for _ in range(12):
                k = int(rng.integers(18, 26)) if not crc11 else int(rng.integers(31, N + 1))
                e = int(rng.integers(k + 3, 3 * N))
                n_pc = pm.parity_bits(k, e, crc11)[0]
                if e < N and pm.check_descriptor(pm.Descriptor(0, n, k, crc11, e)):
                    continue
                try:
                    mask = pm.code_mask(N, k, e, crc11)
                except ValueError:
                    continue
                assert len(positions(mask, pm.INFO)) == k
                assert len(positions(mask, pm.PARITY)) == n_pc
                assert not mask[pm.prefrozen(N, k, e)].any()
                checked += 1
    assert checked > 100


def test_mask_n32_k18():
    # Picks from the most reliable: 31 30 29 27 23 15 28 22 25 26 21 14 13 19 11 7 24 20, then 12 18 10
    mask = pm.code_mask(32, 18, 32, False)
    assert positions(mask, pm.INFO) == [7, 11, 13, 14, 15, 19, 20, 21, 22, 23, 24,
                                        25, 26, 27, 28, 29, 30, 31]
    assert positions(mask, pm.PARITY) == [10, 12, 18]


def test_mask_minimum_weight_parity():
    # E - K + 3 = 225: of the 18 first picks, 24 and 20 have weight 4 and 24 comes first
    mask = pm.code_mask(32, 18, 240, False)
    assert pm.parity_bits(18, 240, False) == (3, 1)
    assert positions(mask, pm.PARITY) == [10, 18, 24]
    assert positions(mask, pm.INFO) == [7, 11, 12, 13, 14, 15, 19, 20, 21, 22, 23,
                                        25, 26, 27, 28, 29, 30, 31]
    assert pm.parity_bits(21, 210, False) == (3, 0)
    assert pm.parity_bits(25, 215, False) == (3, 1)


def test_mask_shortening():
    # J(28..31) = 27 29 30 31 are taken out before the picks
    assert positions(pm.prefrozen(32, 18, 28), True) == [27, 29, 30, 31]
    mask = pm.code_mask(32, 18, 28, False)
    assert positions(mask, pm.PARITY) == [5, 6, 9]
    assert positions(mask, pm.INFO) == [7, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21,
                                        22, 23, 24, 25, 26, 28]


def test_mask_puncturing():
    # N = 64, E = 48: J(0..15) = 0..15 and T = ceil(48 - 24) = 24
    assert pm.rate_match_mode(64, 18, 48) == "puncturing"
    assert positions(pm.prefrozen(64, 18, 48), True) == list(range(24))
    # N = 64, E = 44 < 48: T = ceil(36 - 11) = 25, and J(16..19) = 16 17 32 33
    assert positions(pm.prefrozen(64, 18, 44), True) == list(range(25)) + [32, 33]
    # T = ceil(23.5) = 24 and ceil(24.75) = 25
    assert positions(pm.prefrozen(64, 18, 49), True) == list(range(24))
    assert positions(pm.prefrozen(64, 18, 45), True) == list(range(25)) + [32]
    assert pm.rate_match_mode(128, 35, 80) == "puncturing"
    assert pm.rate_match_mode(128, 36, 80) == "shortening"


# --------------------------------------------------------------------------
# CRC and encoder
# --------------------------------------------------------------------------

def test_crc_single_bit():
    # D^L mod g(D) for the one-bit message 1
    assert pm.crc_attach([1], False) == [1, 1, 0, 0, 0, 0, 1]
    assert pm.crc_attach([1], True) == [1, 1, 1, 0, 0, 0, 1, 0, 0, 0, 0, 1]


def test_crc_of_valid_word_is_zero():
    rng = np.random.default_rng(12)
    for crc11 in (False, True):
        for length in (1, 7, 12, 49, 500):
            word = pm.crc_attach(rng.integers(0, 2, length).tolist(), crc11)
            assert pm.crc_register(word, crc11) == 0


def test_corrupted_payload_fails_crc():
    rng = np.random.default_rng(13)
    for crc11 in (False, True):
        for length in (12, 49, 300):
            word = pm.crc_attach(rng.integers(0, 2, length).tolist(), crc11)
            for position in (0, length // 2, length - 1):
                bad = list(word)
                bad[position] ^= 1
                assert pm.crc_register(bad, crc11) != 0


def test_polar_transform():
    assert pm.polar_transform([1, 0, 0, 0]).tolist() == [1, 0, 0, 0]
    assert pm.polar_transform([0, 1, 0, 0]).tolist() == [1, 1, 0, 0]
    assert pm.polar_transform([0, 0, 1, 0]).tolist() == [1, 0, 1, 0]
    assert pm.polar_transform([0, 0, 0, 1]).tolist() == [1, 1, 1, 1]
    u = np.random.default_rng(14).integers(0, 2, 64)
    assert pm.polar_transform(pm.polar_transform(u)).tolist() == u.tolist()


def test_shortened_bits_are_zero():
    rng = np.random.default_rng(15)
    for n, k, crc11, e in [(5, 18, False, 28), (7, 36, True, 80), (10, 800, True, 1000)]:
        N = 1 << n
        _, x = pm.encode(rng.integers(0, 2, k - pm.CRC_LENGTH[crc11]).tolist(), N, e, crc11)
        assert not x[[pm.subblock_index(m, N) for m in range(e, N)]].any()


def test_rate_recovery():
    # Puncturing drops J(0..15) = 0..15, shortening J(28..31), repetition repeats J(0..7) = 0..7
    assert pm.observed_positions(64, 18, 48) == [pm.subblock_index(m, 64) for m in range(16, 64)]
    assert pm.rate_recover([5] * 48, 64, 18, 48) == [0] * 16 + [5] * 48
    shortened = pm.rate_recover([-3] * 28, 32, 18, 28)
    assert [i for i, v in enumerate(shortened) if v == 127] == [27, 29, 30, 31]
    assert all(v == -3 for i, v in enumerate(shortened) if i not in (27, 29, 30, 31))
    assert pm.rate_recover([100] * 40, 32, 18, 40) == [127] * 8 + [100] * 24
    assert pm.rate_recover([-60] * 64, 32, 18, 64) == [-120] * 32
    assert pm.rate_recover([-60] * 96, 32, 18, 96) == [-127] * 32


# --------------------------------------------------------------------------
# Decoder
# --------------------------------------------------------------------------

def test_node_functions():
    assert pm.node_f(np.array([5, -4, 0, -127]), np.array([-3, -7, 9, -127])).tolist() == [-3, 4, 0, 127]
    a = np.array([100, 100, 5, -6])
    b = np.array([100, -100, 3, 2])
    assert pm.node_g(a, b, np.array([0, 1, 0, 1])).tolist() == [127, -127, 8, 8]


def test_round_trip():
    rng = np.random.default_rng(16)
    for n in range(5, 11):
        N = 1 << n
        for crc11, k in ((False, 18), (False, 25), (True, 31), (True, N // 2), (True, N - 8)):
            if k < 31 and crc11:
                continue
            payload = rng.integers(0, 2, k - pm.CRC_LENGTH[crc11]).tolist()
            u, x = pm.encode(payload, N, N, crc11)
            mask = pm.code_mask(N, k, N, crc11)
            result = pm.scl_decode(noisy_llrs(rng, x, 0.25), mask, crc11)
            assert result.passed, (N, k, crc11)
            assert result.payload == payload
            assert result.u.tolist() == u.tolist()


def test_round_trip_rate_matched():
    rng = np.random.default_rng(17)
    for n, k, crc11, e in [(6, 18, False, 44), (8, 60, True, 200), (7, 36, True, 80),
                           (8, 25, False, 300), (10, 200, True, 600), (5, 23, False, 300)]:
        N = 1 << n
        payload = rng.integers(0, 2, k - pm.CRC_LENGTH[crc11]).tolist()
        _, x = pm.encode(payload, N, e, crc11)
        signal = 1 - 2 * x[pm.observed_positions(N, k, e)].astype(int)
        llrs = pm.rate_recover(signal * 20, N, k, e)
        result = pm.scl_decode(llrs, pm.code_mask(N, k, e, crc11), crc11)
        assert result.passed and result.payload == payload and result.metric == 0, (n, k, e)


def test_corrupted_codeword_fails():
    rng = np.random.default_rng(18)
    N, k = 128, 40
    mask = pm.code_mask(N, k, N, True)
    bits = pm.crc_attach(rng.integers(0, 2, k - 11).tolist(), True)
    bits[3] ^= 1
    u = np.zeros(N, dtype=np.uint8)
    u[np.asarray(mask) == pm.INFO] = bits
    result = pm.scl_decode(noisy_llrs(rng, pm.polar_transform(u), 0.3), mask, True)
    assert not result.passed
    assert result.info_bits == bits and result.metric == 0


def test_first_record():
    # First information bit: survivors 0 to 6 and 8, so slot 7 is slot 0 flipped
    N = 32
    mask = pm.code_mask(N, 18, N, False)
    result = pm.scl_decode([20] * N, mask, False)
    parents = [0, 1, 2, 3, 4, 5, 6, 0]
    expected = (1 << 7) | sum(p << (8 + 3 * j) for j, p in enumerate(parents))
    assert result.records[0] == expected
    assert len(result.records) == 18
    assert pm.traceback(result.records, result.slot) == result.info_bits


def test_page_rows():
    mask = pm.code_mask(32, 18, 32, False)
    (row,) = pm.mask_rows(mask)
    assert all((row >> (2 * i)) & 3 == mask[i] for i in range(32))
    assert (row >> 20) & 3 == pm.PARITY and (row >> 14) & 3 == pm.INFO
    assert len(pm.mask_rows(pm.code_mask(1024, 100, 1024, True))) == 8
    records = list(range(1, 132))
    rows = pm.record_rows(records)
    assert rows[0] == (0, 0, (2 << 32) | 1)
    assert rows[32] == (1, 0, (66 << 32) | 65)
    assert rows[-1] == (2, 1, 131)


def test_dead_slots_and_ties():
    result = pm.scl_decode([0] * 64, pm.code_mask(64, 31, 64, True), True)
    assert result.passed and result.slot == 0 and result.metric == 0
    assert not any(result.info_bits)
    assert result.metrics == [0] * 8


# --------------------------------------------------------------------------
# Descriptor, beats and result words
# --------------------------------------------------------------------------

def test_descriptor_fields():
    d = pm.Descriptor(tag=0xA5, n=9, k=300, crc11=True, e=700, deadline=0x123456)
    word = pm.pack_descriptor(d)
    assert word == (0x123456 << 40) | (700 << 24) | (1 << 22) | (300 << 12) | (9 << 8) | 0xA5
    assert pm.unpack_descriptor(word) == d
    assert pm.unpack_descriptor(word | pm.SPARE_BITS).spare == pm.SPARE_BITS


def test_error_codes():
    cases = [
        ((4, 40, True, 16), 1), ((11, 40, True, 2048), 1), ((3, 5, False, 8), 1),
        ((5, 17, False, 32), 2), ((6, 26, False, 64), 2), ((6, 30, True, 64), 2),
        ((5, 40, False, 32), 2), ((5, 33, True, 32), 3), ((5, 33, True, 20), 3),
        ((6, 40, True, 39), 4), ((6, 20, False, 22), 4), ((5, 31, True, 0), 4),
        ((5, 20, False, 23), 0), ((5, 32, True, 32), 0), ((10, 1023, True, 1024), 0),
    ]
    for (n, k, crc11, e), code in cases:
        assert pm.check_descriptor(pm.Descriptor(0, n, k, crc11, e)) == code, (n, k, crc11, e)


def test_beats():
    llrs = list(range(-4, 4)) + [-128, 127, 0, 0, 0, 0, 0, -127]
    beats = pm.pack_beats(llrs, 0x3C)
    assert beats[0] == (0x3C << 64) | 0x03020100FFFEFDFC
    assert pm.beat_llrs(beats) == list(range(-4, 4)) + [-127, 127, 0, 0, 0, 0, 0, -127]
    assert [pm.beat_count(n) for n in (0, 3, 4, 5, 10, 15)] == [1, 1, 2, 4, 128, 4096]


def test_result_words():
    assert pm.status_word(0x12, 0, True, 0x345) == 0x12080345
    assert pm.status_word(0x80, 4, False, 0) == 0x80400000
    bits = [1, 0, 1] + [0] * 29 + [1]
    assert pm.payload_words(bits) == [0xA0000000, 0x80000000]


def test_decode_job():
    rng = np.random.default_rng(19)
    payload = rng.integers(0, 2, 49).tolist()
    _, x = pm.encode(payload, 256, 256, True)
    word = pm.pack_descriptor(pm.Descriptor(7, 8, 60, True, 256))
    beats = pm.pack_beats(noisy_llrs(rng, x, 0.5), 7)
    job = pm.decode_job(word, beats)
    assert job.error == 0 and job.decode.passed
    assert [last for last, _ in job.words] == [0, 0, 1]
    assert job.words[0][1] >> 19 == (7 << 5) | 1
    assert [data for _, data in job.words[1:]] == pm.payload_words(payload)

    beats[2] ^= 1 << 70
    try:
        pm.decode_job(word, beats)
    except ValueError:
        pass
    else:
        raise AssertionError("a beat of another tag was decoded")


# --------------------------------------------------------------------------
# Stray beats
# --------------------------------------------------------------------------

def test_stray_beats_after_core_reset():
    # Tag 5 (N = 256) sent 10 of its 32 beats before the reset. The other 22
    # reach the port after the reset, when tag 6 is the only job owed beats.
    stale = pm.pack_beats(list(range(-128, 128)), 5)[10:]
    words = [pm.pack_descriptor(pm.Descriptor(6, 8, 60, True, 256)),
             pm.pack_descriptor(pm.Descriptor(7, 5, 32, True, 32))]
    own = pm.pack_beats([3] * 256, 6)
    later = pm.pack_beats([-2] * 32, 7)
    taken, dropped, left = pm.take_beats(words, stale + own + later)
    assert len(stale) == 22 and dropped == 22 and left == []
    assert taken == [own, later]


def test_stray_beats_inside_a_job():
    words = [pm.pack_descriptor(pm.Descriptor(tag, 5, 32, True, 32)) for tag in (1, 2)]
    first = pm.pack_beats([1] * 32, 1)
    second = pm.pack_beats([2] * 32, 2)
    # the next job's tag is dropped too while job 1 is still owed beats
    strays = [(0x90 << 64) | 0x55, second[0], 0x0101010101010101]
    stream = first[:2] + strays + first[2:] + second + [first[0]]
    taken, dropped, left = pm.take_beats(words, stream)
    assert taken == [first, second] and dropped == 3 and left == [first[0]]
    for word, beats in zip(words, taken):
        assert pm.decode_job(word, beats).error == 0


def test_dropped_register_saturates():
    assert [pm.dropped_register(c) for c in (0, 3, 0xFFFE, 0xFFFF, 0x10000, 10 ** 6)] == [
        0, 3, 0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF]


# --------------------------------------------------------------------------
# Dispatch order
# --------------------------------------------------------------------------

def test_late_job_first():
    assert pm.urgency(1000, 1001) == -1 and pm.urgency(5000, 1001) == 3999
    assert pm.earliest({0: 5000, 1: 1000}, 1001) == 1
    assert pm.earliest({0: 1000, 1: 5000}, 1001) == 0
    # a job late by far more still goes first
    assert pm.earliest({0: 5000, 1: (1001 - 4_000_000) % (1 << 24)}, 1001) == 1


def test_urgency_across_the_wrap():
    top = 1 << 24
    now = top - 3
    # late job before the wrap against one due after it
    assert pm.urgency(top - 5, now) == -2 and pm.urgency(10, now) == 13
    assert pm.earliest({0: 10, 1: top - 5}, now) == 1
    # both due, one across the wrap
    assert pm.earliest({0: 4, 1: top - 1}, now) == 1
    # NOW past the wrap, deadline before it
    assert pm.urgency(top - 5, 2) == -7
    assert pm.earliest({0: 3, 1: top - 5}, 2) == 1
    # equal deadlines go to the lower entry
    assert pm.earliest({3: 7, 2: 7, 9: 8}, now) == 2


def test_urgency_range():
    now = 123_456
    half = 1 << 23
    assert pm.urgency(now + half - 1, now) == half - 1
    assert pm.urgency(now - half + 1, now) == -(half - 1)
    # one step outside the rule a future job reads as late
    assert pm.urgency(now + half, now) == -half


# --------------------------------------------------------------------------
# Plain runner
# --------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            trace.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
