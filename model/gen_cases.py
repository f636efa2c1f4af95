#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py : writes the test vectors of tests/cases
# ==========================================================================
"""Write every file of tests/cases from the reference model."""

import argparse
import filecmp
import math
import sys
import tempfile
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import pdec_model as pm

CASES_DIR = pm.REPOSITORY / "tests" / "cases"
SIZE_LIMIT = 5 * 1024 * 1024


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# --------------------------------------------------------------------------
# Alternative reliability sequence
# --------------------------------------------------------------------------

def polarization_weight_sequence():
    """Positions by polarization weight sum(2^(j/4)) over the set bits, ascending."""
    beta = 2 ** 0.25
    weight = [sum(beta ** j for j in range(10) if (i >> j) & 1) for i in range(pm.N_MAX)]
    return tuple(sorted(range(pm.N_MAX), key=lambda i: (weight[i], i)))


# --------------------------------------------------------------------------
# Jobs
# --------------------------------------------------------------------------

@dataclass
class Job:
    descriptor: pm.Descriptor
    beats: list
    planned_error: int = pm.ERROR_NONE
    payload: list | None = None
    sequence: tuple | None = None
    note: str = ""
    minus128: bool = False
    result: pm.JobResult | None = None
    strays: list = field(default_factory=list)   # (before beat, 72-bit beat)


def channel_values(rng, signal, snr_db, scale, limit):
    sigma = math.sqrt(0.5 / 10 ** (snr_db / 10))
    received = signal + sigma * rng.standard_normal(len(signal))
    return np.clip(np.rint(received * scale), -limit, limit).astype(int)


def coded_job(rng, tag, n, k, crc11, e, snr_db, *, scale=24, limit=pm.LLR_MAX,
              deadline=0, spare=0, sequence=None, minus128=False, note=""):
    """Job carrying a random payload, BPSK over AWGN at Es/N0 = snr_db."""
    N = 1 << n
    d = pm.Descriptor(tag, n, k, crc11, e, deadline, spare)
    require(pm.check_descriptor(d) == pm.ERROR_NONE, f"tag {tag}: descriptor refused")
    payload = rng.integers(0, 2, d.a).tolist()
    _, x = pm.encode(payload, N, e, crc11, sequence)

    if pm.rate_match_mode(N, k, e) == "shortening":
        shortened = [pm.subblock_index(m, N) for m in range(e, N)]
        require(not x[shortened].any(), f"tag {tag}: shortened codeword bit is not zero")

    signal = 1 - 2 * x[pm.observed_positions(N, k, e)].astype(int)
    clean = pm.rate_recover(signal * 16, N, k, e)
    mask = pm.code_mask(N, k, e, crc11, sequence)
    check = pm.scl_decode(clean, mask, crc11)
    require(check.passed and check.payload == payload and check.metric == 0,
            f"tag {tag}: noiseless codeword does not decode")

    llrs = pm.rate_recover(channel_values(rng, signal, snr_db, scale, limit), N, k, e)
    llrs = [max(-limit, min(limit, v)) for v in llrs]
    if minus128:
        require(-pm.LLR_MAX in llrs, f"tag {tag}: no LLR at -127 to send as -128")
        llrs = [-128 if v == -pm.LLR_MAX else v for v in llrs]
    return Job(d, pm.pack_beats(llrs, tag), payload=payload, sequence=sequence, note=note,
               minus128=minus128)


def fixed_job(tag, n, k, crc11, e, llrs, *, deadline=0, note=""):
    d = pm.Descriptor(tag, n, k, crc11, e, deadline)
    return Job(d, pm.pack_beats(llrs, tag), note=note)


def refused_job(rng, tag, n, k, crc11, e, planned, *, deadline=0, note=""):
    d = pm.Descriptor(tag, n, k, crc11, e, deadline)
    values = rng.integers(-128, 128, 8 * pm.beat_count(n)).tolist()
    return Job(d, pm.pack_beats(values, tag), planned_error=planned, note=note)


def eb_to_es(eb_db, a, e):
    return eb_db + 10 * math.log10(a / e)


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def case_workload():
    rng = np.random.default_rng(1001)
    jobs = [coded_job(rng, t, 8, 60, True, 256, -4.5, deadline=4000 + 400 * t,
                      minus128=(t % 16 == 5), scale=48 if t % 16 == 5 else 24)
            for t in range(64)]
    return jobs, "Sustained load of one code, N = 256, K = 60 (CRC11), E = 256, deadlines increasing"


MIXED = [
    # n, K, crc11, E
    (5, 18, False, 32), (5, 25, False, 40), (6, 20, False, 56), (6, 22, False, 64),
    (7, 24, False, 100), (8, 19, False, 256), (8, 25, False, 215), (8, 21, False, 210),
    (5, 23, False, 300), (9, 20, False, 600), (10, 25, False, 1100),
    (5, 32, True, 32), (6, 31, True, 64), (6, 40, True, 60), (7, 50, True, 128),
    (7, 64, True, 90), (8, 100, True, 300), (8, 150, True, 200), (9, 120, True, 400),
    (9, 300, True, 512), (9, 200, True, 700), (10, 500, True, 1024), (10, 300, True, 800),
    (10, 700, True, 900),
]


def case_mixed():
    rng = np.random.default_rng(1002)
    jobs = []
    for tag, (n, k, crc11, e) in enumerate(MIXED):
        a = k - pm.CRC_LENGTH[crc11]
        snr = eb_to_es(rng.uniform(0.5, 3.0), a, e)
        spare = pm.SPARE_BITS if tag % 8 == 3 else 0
        wide = tag % 8 == 6
        jobs.append(coded_job(rng, tag, n, k, crc11, e, snr, scale=64 if wide else 24,
                              minus128=wide, spare=spare,
                              deadline=int(rng.integers(2000, 60000))))
    jobs.append(coded_job(rng, len(jobs), 10, 40, True, 1024, -6.0, deadline=9000))

    descriptors = [job.descriptor for job in jobs]
    require({d.n for d in descriptors} == set(range(5, 11)), "mixed: n = 5 to 10 not all present")
    crc6 = [d for d in descriptors if not d.crc11]
    require(any(pm.parity_bits(d.k, d.e, False)[1] for d in crc6)
            and not all(pm.parity_bits(d.k, d.e, False)[1] for d in crc6),
            "mixed: CRC6 jobs with and without the minimum-weight parity bit needed")
    require(any(d.e >= d.N for d in descriptors) and any(d.e < d.N for d in descriptors),
            "mixed: E >= N and E < N needed")
    return jobs, "Every n from 5 to 10, both CRC types, all rate-matching modes, moderate Es/N0"


RATEMATCH = [
    (6, 20, False, 50), (7, 40, True, 100), (8, 60, True, 200), (9, 150, True, 400),
    (10, 300, True, 900),
    (6, 18, False, 44), (7, 35, True, 80), (8, 40, True, 150), (9, 100, True, 300),
    (10, 200, True, 600),
    (5, 18, False, 28), (5, 25, False, 31), (6, 31, True, 50), (7, 36, True, 80),
    (8, 120, True, 200), (10, 800, True, 1000),
]


def case_ratematch():
    rng = np.random.default_rng(1003)
    jobs = []
    branches = set()
    for tag, (n, k, crc11, e) in enumerate(RATEMATCH):
        N = 1 << n
        mode = pm.rate_match_mode(N, k, e)
        require(mode in ("puncturing", "shortening"), f"ratematch: tag {tag} is not rate-matched")
        branches.add(mode if mode == "shortening" else f"{mode}, E {'>=' if 4 * e >= 3 * N else '<'} 3N/4")
        a = k - pm.CRC_LENGTH[crc11]
        jobs.append(coded_job(rng, tag, n, k, crc11, e, eb_to_es(3.5, a, e),
                              deadline=int(rng.integers(2000, 60000))))
    require(len(branches) == 3, f"ratematch: branches covered {sorted(branches)}")
    return jobs, "E < N, puncturing on both sides of E = 3N/4 and shortening, K/E = 7/16 at the edge"


def case_errors():
    rng = np.random.default_rng(1004)
    bad = [
        (4, 40, True, 16, pm.ERROR_N), (11, 40, True, 2048, pm.ERROR_N),
        (12, 40, True, 4096, pm.ERROR_N), (15, 40, True, 8192, pm.ERROR_N),
        (3, 5, False, 8, pm.ERROR_N),
        (5, 17, False, 32, pm.ERROR_K), (6, 26, False, 64, pm.ERROR_K),
        (5, 40, False, 32, pm.ERROR_K), (6, 30, True, 64, pm.ERROR_K),
        (7, 0, True, 128, pm.ERROR_K),
        (5, 33, True, 32, pm.ERROR_LENGTH), (7, 200, True, 300, pm.ERROR_LENGTH),
        (5, 33, True, 20, pm.ERROR_LENGTH),
        (6, 40, True, 39, pm.ERROR_RATE), (6, 20, False, 22, pm.ERROR_RATE),
        (5, 31, True, 0, pm.ERROR_RATE),
        (5, 20, False, 32, None),
    ]
    good = [
        (5, 20, False, 23), (5, 32, True, 32), (6, 18, False, 16383), (5, 31, True, 32),
        (6, 25, False, 64), (7, 40, True, 128), (5, 18, False, 32), (6, 31, True, 48),
        (7, 25, False, 100), (6, 64, True, 64), (5, 24, False, 27), (7, 128, True, 128),
        (6, 45, True, 50), (7, 60, True, 200), (5, 19, False, 64), (6, 40, True, 64),
        (7, 22, False, 128),
    ]
    # The entry without a code is a good job with stray beats of other tags
    # sent between its own, which the block drops
    stray_rng = np.random.default_rng(1014)
    jobs = []
    for (n, k, crc11, e, planned), (good_n, good_k, good_crc11, good_e) in zip(bad, good, strict=True):
        tag = len(jobs)
        if planned is None:
            stray_tags = [(tag + 0x80) & 0xFF, tag + 1, tag - 1]
            job = coded_job(rng, tag, n, k, crc11, e, 6.0, note="three stray beats before beat 2")
            for stray_tag in stray_tags:
                job.strays += [(2, beat) for beat in pm.pack_beats(stray_rng.integers(-128, 128, 8).tolist(),
                                                                    stray_tag)]
        else:
            job = refused_job(rng, tag, n, k, crc11, e, planned)
        jobs.append(job)
        # Es/N0 taken for at most 4N sent bits, so that E = 16383 is not drowned in noise
        a = good_k - pm.CRC_LENGTH[good_crc11]
        jobs.append(coded_job(rng, tag + 1, good_n, good_k, good_crc11, good_e,
                              eb_to_es(5.0, a, min(good_e, 4 * (1 << good_n)))))
    require({job.planned_error for job in jobs} == set(range(5)), "errors: codes 0 to 4 not all present")
    require(any(job.strays for job in jobs), "errors: no stray beats")
    return jobs, "Error codes 1 to 4, each refused job followed by a good one, edges of the checks, stray beats"


def sparse_job(rng, tag, n, k, crc11):
    """Job with E = N whose LLRs are mostly 0, the rest of magnitude 1 to 3, a few of wrong sign."""
    N = 1 << n
    d = pm.Descriptor(tag, n, k, crc11, N)
    payload = rng.integers(0, 2, d.a).tolist()
    _, x = pm.encode(payload, N, N, crc11)
    llrs = (1 - 2 * x.astype(int)) * rng.integers(1, 4, N)
    llrs[rng.random(N) < 0.05] *= -1
    llrs[rng.random(N) < 0.7] = 0
    return Job(d, pm.pack_beats(llrs.tolist(), tag), payload=payload, note="sparse")


def case_ties():
    rng = np.random.default_rng(1005)
    noisy = [(6, 18, False, 64), (6, 31, True, 64), (7, 20, False, 128), (7, 40, True, 128),
             (8, 25, False, 256), (8, 60, True, 256), (8, 100, True, 256), (7, 64, True, 128),
             (6, 24, False, 48), (7, 31, True, 100), (8, 50, True, 200)]
    sparse = [(6, 18, False), (6, 31, True), (7, 20, False), (7, 40, True), (8, 25, False),
              (8, 60, True), (6, 22, False), (7, 50, True), (8, 19, False), (8, 120, True),
              (7, 24, False)]
    jobs = []
    for n, k, crc11, e in noisy:
        tag = len(jobs)
        noise = 0.9 + 0.05 * tag
        jobs.append(coded_job(rng, tag, n, k, crc11, e, 10 * math.log10(0.5 / noise ** 2),
                              scale=0.6, limit=3))
    for n, k, crc11 in sparse:
        jobs.append(sparse_job(rng, len(jobs), n, k, crc11))
    jobs.append(fixed_job(len(jobs), 8, 60, True, 256, [0] * 256, note="every LLR 0"))
    jobs.append(fixed_job(len(jobs), 7, 25, False, 128, [-1] * 128, note="every LLR -1"))
    for job in jobs[:-2]:
        values = pm.beat_llrs(job.beats)
        require(min(values) >= -3 and max(values) <= 3 and values.count(0) > 0,
                f"ties: tag {job.descriptor.tag} has LLRs outside -3 to 3 or no zero")
    return jobs, "Coarse LLRs from -3 to 3 with many zeros, so candidate metrics tie"


NOISY = [
    # n, K, crc11, E, Es/N0 in dB
    (8, 100, True, 256, -7.5), (8, 25, False, 256, -12.0), (8, 150, True, 256, -9.0),
    (6, 18, False, 64, -9.0), (8, 120, True, 256, -7.5), (7, 24, False, 128, -6.0),
    (8, 150, True, 256, -6.0), (8, 20, False, 200, -12.0), (7, 60, True, 128, -6.0),
    (8, 200, True, 256, -7.5), (8, 25, False, 256, -9.0), (8, 60, True, 200, -6.0),
    (6, 40, True, 64, -6.0), (8, 100, True, 240, -9.0), (7, 80, True, 128, -7.5),
    (8, 22, False, 220, -12.0),
]


def case_noisy():
    rng = np.random.default_rng(1013)
    jobs = []
    # three rounds, 1 dB apart
    for round_number in range(3):
        for n, k, crc11, e, snr in NOISY:
            tag = len(jobs)
            jobs.append(coded_job(rng, tag, n, k, crc11, e, snr + round_number,
                                  deadline=3000 + 200 * tag))

    # Draws at a large scale until the decoded metric saturates
    while len(jobs) < 3 * len(NOISY) + 4:
        tag = len(jobs)
        job = coded_job(rng, tag, 8, 18, False, 256, -12.0, scale=pm.LLR_MAX,
                        deadline=3000 + 200 * tag)
        job.result = pm.decode_job(pm.pack_descriptor(job.descriptor), job.beats)
        if job.result.decode.metric == pm.METRIC_MAX:
            job.note = "saturated"
            jobs.append(job)

    descriptors = [job.descriptor for job in jobs]
    require(all(6 <= d.n <= 8 for d in descriptors), "noisy: N outside 64 to 256")
    require(any(d.e < d.N for d in descriptors if d.crc11)
            and any(d.e < d.N for d in descriptors if not d.crc11), "noisy: rate-matched jobs missing")
    require(any(pm.parity_bits(d.k, d.e, False)[1] for d in descriptors if not d.crc11),
            "noisy: no CRC6 job with the minimum-weight parity bit")
    return jobs, "Low Es/N0, N = 64 to 256, both CRC types, for CRC failures and high metrics"


def case_size():
    rng = np.random.default_rng(1006)
    params = [(10, 1011, True, 1080, 9.0), (10, 31, True, 1024, 0.0), (9, 500, True, 512, 7.0),
              (9, 200, True, 512, 0.0), (5, 18, False, 32, 3.0)]
    jobs = [coded_job(rng, tag, n, k, crc11, e, snr, deadline=3000 * (tag + 1))
            for tag, (n, k, crc11, e, snr) in enumerate(params)]
    return jobs, "Largest and smallest codes, K up to 1011"


RELOAD = [(5, 19, False, 32), (6, 20, False, 64), (7, 21, False, 128), (8, 60, True, 256),
          (9, 150, True, 512), (10, 400, True, 1024)]


def reload_jobs(seed, sequence):
    rng = np.random.default_rng(seed)
    jobs = []
    for tag, (n, k, crc11, e) in enumerate(RELOAD):
        a = k - pm.CRC_LENGTH[crc11]
        jobs.append(coded_job(rng, tag, n, k, crc11, e, eb_to_es(5.0, a, e),
                              sequence=sequence, deadline=2000 * (tag + 1)))
    return jobs


def case_reload():
    alternative = polarization_weight_sequence()
    require(alternative != pm.standard_sequence(), "reload: sequences are equal")
    jobs = reload_jobs(1007, alternative)
    for job in jobs:
        d = job.descriptor
        require(not np.array_equal(pm.code_mask(d.N, d.k, d.e, d.crc11, alternative),
                                   pm.code_mask(d.N, d.k, d.e, d.crc11)),
                f"reload: tag {d.tag} has the same mask under both sequences")
        standard = pm.decode_job(pm.pack_descriptor(d), job.beats)
        require(standard.words != pm.decode_job(pm.pack_descriptor(d), job.beats, alternative).words,
                f"reload: tag {d.tag} gives the same result under both sequences")
    return jobs, "Decoded with seq.hex, the polarization-weight order with beta = 2^(1/4)", alternative


def case_reload_std():
    return reload_jobs(1008, None), "The descriptors of reload, decoded with the standard sequence"


def small_jobs(seed, count, sizes):
    rng = np.random.default_rng(seed)
    jobs = []
    for tag in range(count):
        n = sizes[tag % len(sizes)]
        N = 1 << n
        crc11 = bool(tag % 3) and N >= 64
        if crc11:
            k = int(rng.integers(31, min(N, 3 * N // 4) + 1))
        else:
            k = int(rng.integers(18, 26))
        e = int(rng.choice([N, N + N // 2, max(k + 3, 3 * N // 4)]))
        a = k - pm.CRC_LENGTH[crc11]
        jobs.append(coded_job(rng, tag, n, k, crc11, e, eb_to_es(4.0, a, e),
                              deadline=int(rng.integers(1000, 30000))))
    return jobs


def case_reset():
    return small_jobs(1009, 16, [5, 6, 7]), "Small jobs sent around core and fabric resets"


def case_backpressure():
    return small_jobs(1010, 16, [5, 9, 6, 8, 7, 9, 5, 8]), "Mixed N from 32 to 512 for a stalled result port"


def case_alloc():
    rng = np.random.default_rng(1011)
    jobs = [coded_job(rng, tag, 9, 100, True, 512, eb_to_es(4.0, 89, 512), deadline=5000 + 100 * tag)
            for tag in range(10)]
    jobs.append(coded_job(rng, 10, 10, 200, True, 1024, eb_to_es(4.0, 189, 1024), deadline=6100))
    return jobs, "Ten N = 512 jobs that fill the channel pool, then one N = 1024"


HELD = [(8, 240, True, 256), (9, 380, True, 512), (5, 31, True, 32), (8, 240, True, 256),
        (5, 18, False, 32)]


def case_held():
    rng = np.random.default_rng(1013)
    jobs = []
    for tag, (n, k, crc11, e) in enumerate(HELD):
        a = k - pm.CRC_LENGTH[crc11]
        jobs.append(coded_job(rng, tag, n, k, crc11, e, eb_to_es(5.0, a, e), deadline=2000 * (tag + 1)))
    first, last = (pm.code_mask(1 << n, k, e, crc11) for n, k, crc11, e in (HELD[2], HELD[4]))
    require(first[1] != last[1], "held: the two N = 32 masks agree at bit 1")
    return jobs, "Results held while an N = 512 job spills into the second decision memory"


def case_sorter():
    rng = np.random.default_rng(1012)
    return [coded_job(rng, 0, 8, 60, True, 256, -1.0, deadline=3000)], "One N = 256 job for the sorter round trip"


CASES = [
    ("workload", case_workload), ("mixed", case_mixed), ("ratematch", case_ratematch),
    ("errors", case_errors), ("ties", case_ties), ("noisy", case_noisy), ("size", case_size),
    ("reload", case_reload), ("reload_std", case_reload_std), ("reset", case_reset),
    ("backpressure", case_backpressure), ("alloc", case_alloc), ("sorter", case_sorter),
    ("held", case_held),
]


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

def hex_lines(values, digits):
    for value in values:
        require(0 <= value < 16 ** digits, f"value {value:x} does not fit {digits} hex digits")
    return "".join(f"{value:0{digits}x}\n" for value in values)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()]


@dataclass
class Summary:
    name: str
    purpose: str
    jobs: int
    refused: int
    failed: int
    wrong: int


def write_case(folder, name, jobs, purpose, sequence=None):
    require(0 < len(jobs) <= 256, f"{name}: {len(jobs)} jobs")
    expect, index, beats, strays = [], [], [], []
    for number, job in enumerate(jobs):
        d = job.descriptor
        require(d.tag == number, f"{name}: job {number} has tag {d.tag}")
        word = pm.pack_descriptor(d)
        require(pm.unpack_descriptor(word) == d, f"{name}: tag {d.tag} descriptor does not round-trip")
        require(len(job.beats) == pm.beat_count(d.n), f"{name}: tag {d.tag} beat count")
        job.result = pm.decode_job(word, job.beats, job.sequence)
        require(job.result.error == job.planned_error,
                f"{name}: tag {d.tag} gives code {job.result.error}, planned {job.planned_error}")
        require(sum(last for last, _ in job.result.words) == 1 and job.result.words[-1][0] == 1,
                f"{name}: tag {d.tag} res_last not on the last word only")
        index.append((len(expect) << 8) | len(job.result.words))
        expect += [(last << 32) | data for last, data in job.result.words]
        beats += job.beats
        for before, beat in job.strays:
            require(0 < before < len(job.beats) and beat >> 64 != d.tag,
                    f"{name}: tag {d.tag} stray beat {beat:x} before beat {before}")
            strays.append((d.tag << 80) | (before << 72) | beat)
    require(len(expect) < 1 << 16, f"{name}: expect.hex too long")

    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "count.hex": hex_lines([len(jobs)], 4),
        "desc.hex": hex_lines([pm.pack_descriptor(job.descriptor) for job in jobs], 16),
        "beats.hex": hex_lines(beats, 18),
        "index.hex": hex_lines(index, 6),
        "expect.hex": hex_lines(expect, 9),
    }
    if sequence is not None:
        files["seq.hex"] = hex_lines(sequence, 4)
    if strays:
        files["stray.hex"] = hex_lines(strays, 22)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)

    # Read back as the bench will
    require(read_hex(folder / "count.hex") == [len(jobs)], f"{name}: count.hex")
    descriptors = read_hex(folder / "desc.hex")
    all_beats = read_hex(folder / "beats.hex")
    all_expect = read_hex(folder / "expect.hex")
    position = 0
    for number, (word, entry) in enumerate(zip(descriptors, read_hex(folder / "index.hex"), strict=True)):
        count = pm.beat_count(pm.unpack_descriptor(word).n)
        sequence_used = jobs[number].sequence
        again = pm.decode_job(word, all_beats[position:position + count], sequence_used)
        position += count
        offset, words = entry >> 8, entry & 0xFF
        require([(last << 32) | data for last, data in again.words] == all_expect[offset:offset + words],
                f"{name}: job {number} does not read back")
    require(position == len(all_beats), f"{name}: beats.hex has {len(all_beats) - position} extra lines")
    if sequence is not None:
        require(pm.load_sequence(folder / "seq.hex") == tuple(sequence), f"{name}: seq.hex")

    # Stray beats sent between a job's own are dropped and leave every job's beats whole
    stray_lines = read_hex(folder / "stray.hex") if strays else []
    stream, position = [], 0
    for word in descriptors:
        tag, count = word & 0xFF, pm.beat_count(pm.unpack_descriptor(word).n)
        for beat in range(count):
            stream += [line & ((1 << 72) - 1) for line in stray_lines
                       if line >> 80 == tag and (line >> 72) & 0xFF == beat]
            stream.append(all_beats[position + beat])
        position += count
    taken, dropped, left = pm.take_beats(descriptors, stream)
    require(dropped == len(strays) and not left and sum(taken, []) == all_beats,
            f"{name}: stray beats do not leave the jobs' own beats whole")

    decoded = [job for job in jobs if job.result.error == pm.ERROR_NONE]
    failed = sum(not job.result.decode.passed for job in decoded)
    wrong = sum(job.result.decode.passed and job.payload is not None
                and job.result.decode.payload != job.payload for job in decoded)
    return Summary(name, purpose, len(jobs), len(jobs) - len(decoded), failed, wrong)


def tag_list(jobs, condition):
    tags = [job.descriptor.tag for job in jobs if condition(job)]
    if len(tags) > 2 and tags == list(range(tags[0], tags[-1] + 1)):
        return f"{tags[0]} to {tags[-1]}"
    words = [str(tag) for tag in tags]
    return ", ".join(words[:-1]) + " and " + words[-1] if len(words) > 1 else "".join(words)


def saturated(job):
    return job.result.decode is not None and job.result.decode.metric == pm.METRIC_MAX


def readme_text(summaries, case_jobs):
    rule = ".. " + "=" * 74
    lines = [rule, ".. README.rst : generated test vectors of the decoder pool", rule, "",
             "=======================",
             "Arica-PDEC test vectors",
             "=======================", "",
             "1 Contents", "==========", "",
             "Every file in this folder is generated by model/gen_cases.py from the",
             "reference model, with fixed seeds, and must not be edited by hand. The",
             "files are rewritten with ``python3 model/gen_cases.py`` and compared with a",
             "fresh generation by ``python3 model/gen_cases.py --check``. Each case is a",
             "folder of the files given in section 2, and the jobs of a case carry the",
             "tags 0 to J - 1 in descriptor order.", "",
             "2 Files of a case", "=================", "",
             "The files of a case folder are listed in the following table. Each holds",
             "one hexadecimal value a line, without comments, for ``$readmemh``.", "",
             "==========  =====  ======  ====================================================",
             "File        Lines  Digits  Contents",
             "==========  =====  ======  ====================================================",
             "count.hex   1      4       Number of jobs J",
             "desc.hex    J      16      64-bit descriptors in sending order",
             "beats.hex   all    18      {llr_tag, llr_data} of every beat, job 0 first;",
             "                           max(1, 2^n / 8) beats a job, refused jobs included",
             "index.hex   J      6       {first line in expect.hex [15:0], word count [7:0]}",
             "                           of job j",
             "expect.hex  all    9       {3'b000, res_last, res_data} of every result word,",
             "                           in descriptor order",
             "seq.hex     1024   4       Reliability sequence used by the case (reload only)",
             "stray.hex   S      22      {tag [7:0], beat [7:0], llr_tag, llr_data} of each",
             "                           of S stray beats, sent just before that beat of the",
             "                           job of that tag (errors only)",
             "==========  =====  ======  ====================================================", "",
             "Results leave the block in completion order, so a result is matched to",
             "its job by the tag in its status word. The cases other than reload are",
             "decoded with the sequence of tests/fixtures, which is loaded before any",
             "job is sent.", "",
             "3 Cases", "=======", "",
             "The cases are listed in the following table, with the number of jobs, of",
             "refused jobs, of decoded jobs that fail their CRC (pass = 0), and of jobs",
             "that pass their CRC with a payload other than the one sent.", "",
             "============  ====  =======  ======  =====  ===========================================",
             "Case          Jobs  Refused  Failed  Wrong  Purpose",
             "============  ====  =======  ======  =====  ===========================================",
             ]
    width = 43
    for s in summaries:
        words = s.purpose.split()
        text, rows = "", []
        for word in words:
            if text and len(text) + 1 + len(word) > width:
                rows.append(text)
                text = word
            else:
                text = f"{text} {word}".strip()
        rows.append(text)
        lines.append(f"{s.name:<12}  {s.jobs:<4}  {s.refused:<7}  {s.failed:<6}  {s.wrong:<5}  {rows[0]}")
        lines += [" " * 44 + row for row in rows[1:]]
    lines += ["============  ====  =======  ======  =====  ===========================================", "",
              "The reload case is decoded with its own seq.hex, which the bench loads",
              "before the case's jobs. Its descriptors are those of reload_std, which is",
              "decoded with the standard sequence once that has been loaded again. Every",
              "reload job has a different mask under the two sequences.", "",
              "The held case is sent to a result port held low. Its first result keeps",
              "five pages of the first decision memory while the N = 512 job of tag 1",
              "is given its pages, so the records of that job from 128 up lie in the",
              "second memory. The N = 32 jobs of tags 2 and 4 differ in their mask from",
              "bit 1 on.", "",
              "4 Error case", "============", "",
              "The jobs of the errors case are given in the following table. Each",
              "refused job, and the job with stray beats, is followed by a job that",
              "decodes.", "",
              "===  ==  ====  =====  =====  ====  ======================================",
              "Tag  n   K     CRC    E      Code  Note",
              "===  ==  ====  =====  =====  ====  ======================================"]
    for job in case_jobs["errors"]:
        d = job.descriptor
        lines.append(f"{d.tag:<3}  {d.n:<2}  {d.k:<4}  {'CRC11' if d.crc11 else 'CRC6':<5}  "
                     f"{d.e:<5}  {job.result.error:<4}  {job.note}".rstrip())
    stray_job = next(job for job in case_jobs["errors"] if job.strays)
    stray_tags = [beat >> 64 for _, beat in stray_job.strays]
    lines += ["===  ==  ====  =====  =====  ====  ======================================", ""]
    lines += textwrap.wrap(
        f"The stray beats of tag {stray_job.descriptor.tag} carry the tags "
        + ", ".join(map(str, stray_tags[:-1])) + f" and {stray_tags[-1]}, none of them the tag of "
        "the job then owed beats, so the block drops them, decodes the job from its own beats and "
        f"counts {len(stray_tags)} in DROPPED_BEATS.", 76)
    lines += ["",
              "5 Channel", "=========", "",
              "A coded job carries a random payload, encoded with its CRC and",
              "parity-check bits as in 3GPP TS 38.212, clauses 5.1 and 5.3.1.2. Its E",
              "rate-matched bits are sent as BPSK (0 as +1) over an AWGN channel, and",
              "each received value is scaled by 24, rounded and saturated to +-127.",
              "Rate recovery adds the LLRs of repeated bits and saturates the sum, and",
              "sets punctured bits to 0 and shortened bits to +127.", "",
              "The following jobs differ from that rule:", ""]
    workload, mixed, ties = case_jobs["workload"], case_jobs["mixed"], case_jobs["ties"]
    bullets = [
        f"Workload jobs {tag_list(workload, lambda j: j.minus128)} and mixed jobs "
        f"{tag_list(mixed, lambda j: j.minus128)} use a larger scale and send every LLR of -127 "
        "as -128, which the block takes as -127.",
        f"Mixed jobs {tag_list(mixed, lambda j: j.descriptor.spare)} set the ignored "
        "descriptor bits 23 and 39:38.",
        f"Ties jobs {tag_list(ties, lambda j: not j.note)} scale by 0.6 and saturate to +-3.",
        f"Ties jobs {tag_list(ties, lambda j: j.note == 'sparse')} have 70% zero LLRs, and the "
        "others have a magnitude of 1 to 3 with 5% of them of the wrong sign.",
        "The last two ties jobs carry one LLR value throughout.",
        f"Noisy jobs {tag_list(case_jobs['noisy'], lambda j: j.note == 'saturated')} scale by 127 "
        "and are drawn until the decoded metric saturates.",
        "The refused jobs of the errors case carry random LLRs.",
    ]
    for bullet in bullets:
        lines += textwrap.wrap(bullet, 76, initial_indent="* ", subsequent_indent="  ")
    places = [f"{name} {'jobs' if sum(map(saturated, jobs)) > 1 else 'job'} {tag_list(jobs, saturated)}"
              for name, jobs in case_jobs.items() if any(saturated(job) for job in jobs)]
    lines += [""] + textwrap.wrap("The decoded path ends at the saturated metric 4095 in "
                                  + ", ".join(places[:-1]) + " and " * (len(places) > 1) + places[-1]
                                  + ".", 76) + [""]
    return "\n".join(lines)


def generate(root):
    summaries = []
    case_jobs = {}
    for name, build in CASES:
        built = build()
        jobs, purpose = built[0], built[1]
        sequence = built[2] if len(built) > 2 else None
        summary = write_case(root / name, name, jobs, purpose, sequence)
        summaries.append(summary)
        case_jobs[name] = jobs
        print(f"{name:<13} {summary.jobs:3d} jobs  {summary.refused:2d} refused  "
              f"{summary.failed:2d} CRC failures  {summary.wrong} wrong payloads")
    (root / "README.rst").write_text(readme_text(summaries, case_jobs))

    total = sum(path.stat().st_size for path in root.rglob("*") if path.is_file())
    require(total < SIZE_LIMIT, f"cases take {total} bytes")
    print(f"total {sum(s.jobs for s in summaries)} jobs, {total} bytes")


def compare(fresh, committed):
    differences = []
    names = {p.relative_to(fresh) for p in fresh.rglob("*") if p.is_file()}
    names |= {p.relative_to(committed) for p in committed.rglob("*") if p.is_file()}
    for name in sorted(names):
        a, b = fresh / name, committed / name
        if not (a.is_file() and b.is_file() and filecmp.cmp(a, b, shallow=False)):
            differences.append(str(name))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="case folder root")
    parser.add_argument("--check", action="store_true",
                        help="generate in a scratch folder and compare with --out")
    arguments = parser.parse_args()
    try:
        if arguments.check:
            with tempfile.TemporaryDirectory() as scratch:
                generate(Path(scratch))
                differences = compare(Path(scratch), arguments.out)
            for name in differences:
                print(f"differs: {name}")
            require(not differences, f"{len(differences)} files differ from {arguments.out}")
            print("all files match")
        else:
            generate(arguments.out)
    except (CaseError, ValueError, AssertionError) as problem:
        print(f"error: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
