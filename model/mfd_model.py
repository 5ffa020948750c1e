#!/usr/bin/env python3
# Soyoka-MFD reference model

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

POINTS = 1024
BINS = 512
DELAYS = 512
SCALES = 8
ELEMENTS = 4
STAGES = 10
CAND_DEPTH = 8
BLOCK_BEATS = 512
KEY_MAX = 65535
DROP_MAX = 255
FRACTION_ONE = 256
NEIGHBOUR_OFFSETS = (0, -1, 1, -2, 2)


# Fixed-point helpers

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    return np.minimum(np.maximum(x, -32768), 32767)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_table():
    wr = np.zeros(POINTS // 2, dtype=np.int64)
    wi = np.zeros(POINTS // 2, dtype=np.int64)
    for q in range(POINTS // 2):
        angle = 2.0 * math.pi * q / POINTS
        wr[q] = round_half_away(32767.0 * math.cos(angle))
        wi[q] = round_half_away(32767.0 * math.sin(angle))
    return wr, wi


TWIDDLE_R, TWIDDLE_I = twiddle_table()
BIT_REVERSED = np.array([bit_reverse(n, STAGES) for n in range(POINTS)], dtype=np.int64)


# Spectrum multiply

def spectrum_multiply(sr, si, rr, ri):
    sr = np.asarray(sr, dtype=np.int64)
    si = np.asarray(si, dtype=np.int64)
    rr = np.asarray(rr, dtype=np.int64)
    ri = np.asarray(ri, dtype=np.int64)
    pr = sat16(rnd(sr * rr + si * ri, 15))
    pi = sat16(rnd(si * rr - sr * ri, 15))
    return pr, pi


# Inverse transform

def butterfly(ar, ai, br, bi, q):
    sum_r = (ar + br + 1) >> 1
    sum_i = (ai + bi + 1) >> 1
    dr = ar - br
    di = ai - bi
    wr = TWIDDLE_R[q]
    wi = TWIDDLE_I[q]
    diff_r = sat16(rnd(dr * wr - di * wi, 16))
    diff_i = sat16(rnd(dr * wi + di * wr, 16))
    return sum_r, sum_i, diff_r, diff_i


def transform_stage(xr, xi, stage):
    half = (POINTS // 2) >> stage
    groups = 1 << stage
    outer = xr.shape[:-1]
    xr = xr.reshape(outer + (groups, 2, half))
    xi = xi.reshape(outer + (groups, 2, half))
    q = np.arange(half, dtype=np.int64) << stage
    sum_r, sum_i, diff_r, diff_i = butterfly(
        xr[..., 0, :], xi[..., 0, :], xr[..., 1, :], xi[..., 1, :], q)
    out_r = np.stack([sum_r, diff_r], axis=-2).reshape(outer + (POINTS,))
    out_i = np.stack([sum_i, diff_i], axis=-2).reshape(outer + (POINTS,))
    return out_r, out_i


def inverse_transform(pr, pi):
    """Return the 512 valid delays of the scaled inverse DIF transform."""
    pr = np.asarray(pr, dtype=np.int64)
    pi = np.asarray(pi, dtype=np.int64)
    outer = pr.shape[:-1]

    # Zero-pad the 512 bins to 1,024 points
    xr = np.zeros(outer + (POINTS,), dtype=np.int64)
    xi = np.zeros(outer + (POINTS,), dtype=np.int64)
    xr[..., :BINS] = pr
    xi[..., :BINS] = pi

    # Run the ten stages in place
    for stage in range(STAGES):
        xr, xi = transform_stage(xr, xi, stage)

    # Read delays 0..511 in bit-reversed order
    order = BIT_REVERSED[:DELAYS]
    return xr[..., order], xi[..., order]


def inverse_transform_literal(pr, pi):
    """Scalar transcription of the stage loop, used to cross-check the vector form."""
    xr = [int(v) for v in pr] + [0] * (POINTS - BINS)
    xi = [int(v) for v in pi] + [0] * (POINTS - BINS)
    for stage in range(STAGES):
        half = (POINTS // 2) >> stage
        for i in range(POINTS):
            if i & half:
                continue
            j = i + half
            q = (i & (half - 1)) << stage
            ar, ai, br, bi = xr[i], xi[i], xr[j], xi[j]
            xr[i] = (ar + br + 1) >> 1
            xi[i] = (ai + bi + 1) >> 1
            dr = ar - br
            di = ai - bi
            wr = int(TWIDDLE_R[q])
            wi = int(TWIDDLE_I[q])
            xr[j] = max(-32768, min(32767, rnd(dr * wr - di * wi, 16)))
            xi[j] = max(-32768, min(32767, rnd(dr * wi + di * wr, 16)))
    yr = [xr[bit_reverse(n, STAGES)] for n in range(DELAYS)]
    yi = [xi[bit_reverse(n, STAGES)] for n in range(DELAYS)]
    return yr, yi


# Magnitude and surface key

def magnitude(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    power = i * i + q * q
    root = np.floor(np.sqrt(power.astype(np.float64))).astype(np.int64)

    # Correct the float estimate to the exact integer square root
    root = root - (root * root > power)
    root = root + ((root + 1) * (root + 1) <= power)
    return root


def surface_key(magnitudes):
    total = np.sum(np.asarray(magnitudes, dtype=np.int64), axis=-2)
    return np.minimum(KEY_MAX, (total + 1) >> 1)


# One block through all scales

@dataclass
class Surface:
    element_i: np.ndarray
    element_q: np.ndarray
    magnitude: np.ndarray
    key: np.ndarray


def correlate_block(spectrum_i, spectrum_q, replica_i, replica_q):
    """Spectrum (ELEMENTS, BINS) against replica (SCALES, BINS); outputs (SCALES, ELEMENTS, DELAYS)."""
    pr, pi = spectrum_multiply(
        np.asarray(spectrum_i)[None, :, :], np.asarray(spectrum_q)[None, :, :],
        np.asarray(replica_i)[:, None, :], np.asarray(replica_q)[:, None, :])
    yr, yi = inverse_transform(pr, pi)
    mag = magnitude(yr, yi)
    return Surface(yr, yi, mag, surface_key(mag))


# Qualification

def qualified_delays(row, threshold):
    delays = []
    for d in range(DELAYS):
        if row[d] < threshold:
            continue
        if d > 0 and not row[d] > row[d - 1]:
            continue
        if d < DELAYS - 1 and not row[d] >= row[d + 1]:
            continue
        delays.append(d)
    return delays


# Candidate list

@dataclass
class Candidate:
    key: int
    scale: int
    delay: int
    elements: tuple


class CandidateList:
    def __init__(self, depth=CAND_DEPTH, window=4):
        self.depth = depth
        self.window = window
        self.entries = []
        self.overflow = False

    def offer(self, candidate):
        near = [entry for entry in self.entries
                if abs(entry.delay - candidate.delay) <= self.window]

        # Drop a candidate that a held entry near it matches or beats
        if any(entry.key >= candidate.key for entry in near):
            return "suppressed"

        # Replace the weaker near entries and insert below equal keys
        assert len(near) <= 2
        self.entries = [entry for entry in self.entries
                        if all(entry is not other for other in near)]
        position = sum(1 for entry in self.entries if entry.key >= candidate.key)
        self.entries.insert(position, candidate)

        # Let the last entry fall off a full list
        if len(self.entries) > self.depth:
            fallen = self.entries.pop()
            self.overflow = True
            return "fell off" if fallen is candidate else "inserted, last fell off"
        return "inserted"


def candidate_stream(surface, threshold):
    for scale in range(SCALES):
        row = surface.key[scale]
        for delay in qualified_delays(row, threshold):
            elements = tuple(
                (int(surface.element_i[scale, e, delay]), int(surface.element_q[scale, e, delay]))
                for e in range(ELEMENTS))
            yield Candidate(int(row[delay]), scale, delay, elements)


# Refinement

@dataclass
class Fit:
    scale_fraction: int
    delay_fraction: int
    delay_edge: bool
    scale_edge: bool
    delay_fit: bool
    scale_fit: bool


def parabola_fraction(centre, low, high):
    """Vertex offset of the parabola through low, centre, high in 1/256 steps."""
    numerator = high - low
    denominator = 2 * (2 * centre - low - high)
    if centre < low or centre < high or denominator == 0:
        return 0, False
    fraction = abs(numerator) * FRACTION_ONE // denominator
    return (fraction if numerator >= 0 else -fraction), True


def neighbour_peak(row, delay):
    best_value = None
    best_offset = 0
    for offset in NEIGHBOUR_OFFSETS:
        d = delay + offset
        if d < 0 or d >= DELAYS:
            continue
        if best_value is None or row[d] > best_value:
            best_value = int(row[d])
            best_offset = offset
    return best_value, best_offset


def refine(entry, key):
    scale = entry.scale
    delay = entry.delay
    centre = entry.key
    assert centre == key[scale, delay]
    delay_edge = delay in (0, DELAYS - 1)
    scale_edge = scale in (0, SCALES - 1)

    # Fit along delay at the entry scale
    if delay_edge:
        delay_fraction, delay_fit = 0, False
    else:
        delay_fraction, delay_fit = parabola_fraction(
            centre, int(key[scale, delay - 1]), int(key[scale, delay + 1]))

    # Fit along scale through the neighbour-scale peaks
    if scale_edge:
        return Fit(0, delay_fraction, delay_edge, scale_edge, delay_fit, False)
    low, low_offset = neighbour_peak(key[scale - 1], delay)
    high, high_offset = neighbour_peak(key[scale + 1], delay)
    scale_fraction, scale_fit = parabola_fraction(centre, low, high)

    # Follow the peak drift across scales in the delay fraction
    if scale_fit:
        delay_fraction += (scale_fraction * (high_offset - low_offset)) >> 1
    return Fit(scale_fraction, delay_fraction, delay_edge, scale_edge, delay_fit, scale_fit)


# Report words

def header_word(block_number, count, dropped, overflow):
    word = (block_number & 0xFFFF) << 48
    word |= (count & 0xFF) << 40
    word |= min(dropped, DROP_MAX) << 32
    word |= int(dropped > 0) << 31
    word |= int(overflow) << 30
    return word


def element_word(element):
    i, q = element
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def candidate_words(rank, entry, fit):
    word = entry.scale << 61
    word |= entry.delay << 52
    word |= entry.key << 36
    word |= (fit.scale_fraction & 0x3FF) << 26
    word |= (fit.delay_fraction & 0x3FF) << 16
    word |= int(fit.delay_edge) << 11
    word |= int(fit.scale_edge) << 10
    word |= int(not fit.delay_fit) << 9
    word |= int(not fit.scale_fit) << 8
    word |= rank
    pair_low = (element_word(entry.elements[1]) << 32) | element_word(entry.elements[0])
    pair_high = (element_word(entry.elements[3]) << 32) | element_word(entry.elements[2])
    return [word, pair_low, pair_high]


# Whole block

@dataclass
class BlockResult:
    block_number: int
    dropped: int
    surface: Surface
    entries: list
    fits: list
    overflow: bool
    words: list


def process_block(spectrum_i, spectrum_q, replica_i, replica_q, threshold, window,
                  depth=CAND_DEPTH, block_number=0, dropped=0):
    if not 8 <= depth <= 24:
        raise ValueError("CAND_DEPTH must lie in 8..24")
    surface = correlate_block(spectrum_i, spectrum_q, replica_i, replica_q)

    # Build the list in stream order, scale by scale and delay by delay
    candidates = CandidateList(depth, window)
    for candidate in candidate_stream(surface, threshold):
        candidates.offer(candidate)

    # Refine in list order and pack the report
    fits = [refine(entry, surface.key) for entry in candidates.entries]
    words = [header_word(block_number, len(candidates.entries), dropped, candidates.overflow)]
    for rank, (entry, fit) in enumerate(zip(candidates.entries, fits)):
        words.extend(candidate_words(rank, entry, fit))
    return BlockResult(block_number, dropped, surface, candidates.entries, fits,
                       candidates.overflow, words)


# Spectrum framing

class SpectrumReceiver:
    def __init__(self):
        self.beats = []
        self.discarding = False

    def take(self, beat, last):
        """Return ('good', beats), 'dropped' or None for one accepted beat."""
        if self.discarding:
            if last:
                self.discarding = False
            return None
        self.beats.append(beat)
        if len(self.beats) == BLOCK_BEATS and last:
            block = self.beats
            self.beats = []
            return ("good", block)
        if last:
            self.beats = []
            return "dropped"
        if len(self.beats) == BLOCK_BEATS:
            self.beats = []
            self.discarding = True
            return "dropped"
        return None


class Detector:
    """Block counter, drop counter and framing around process_block."""

    def __init__(self, replica_i, replica_q, threshold, window, depth=CAND_DEPTH):
        self.replica_i = np.asarray(replica_i, dtype=np.int64)
        self.replica_q = np.asarray(replica_q, dtype=np.int64)
        self.threshold = threshold
        self.window = window
        self.depth = depth
        self.receiver = SpectrumReceiver()
        self.block_number = 0
        self.dropped = 0

    def run(self, beats, lasts):
        results = []
        for beat, last in zip(beats, lasts):
            event = self.receiver.take(beat, last)
            if event == "dropped":
                self.dropped = min(DROP_MAX, self.dropped + 1)
            elif event is not None:
                spectrum_i, spectrum_q = split_beats(event[1])
                result = process_block(spectrum_i, spectrum_q, self.replica_i, self.replica_q,
                                       self.threshold, self.window, self.depth,
                                       self.block_number, self.dropped)
                results.append(result)
                self.block_number = (self.block_number + 1) & 0xFFFF
                self.dropped = 0
        return results


# Beat and word packing

def pack_beat(elements):
    """elements: four (I, Q) pairs; element e in bits 32e+31..32e."""
    beat = 0
    for e, element in enumerate(elements):
        beat |= element_word(element) << (32 * e)
    return beat


def split_beats(beats):
    spectrum_i = np.zeros((ELEMENTS, BINS), dtype=np.int64)
    spectrum_q = np.zeros((ELEMENTS, BINS), dtype=np.int64)
    for k, beat in enumerate(beats):
        for e in range(ELEMENTS):
            word = beat >> (32 * e)
            spectrum_i[e, k] = signed16(word)
            spectrum_q[e, k] = signed16(word >> 16)
    return spectrum_i, spectrum_q


def spectrum_beats(spectrum_i, spectrum_q):
    return [pack_beat([(int(spectrum_i[e, k]), int(spectrum_q[e, k])) for e in range(ELEMENTS)])
            for k in range(BINS)]


def replica_words(replica_i, replica_q):
    return [element_word((int(replica_i[s, k]), int(replica_q[s, k])))
            for s in range(SCALES) for k in range(BINS)]


def split_replica(words):
    replica_i = np.zeros((SCALES, BINS), dtype=np.int64)
    replica_q = np.zeros((SCALES, BINS), dtype=np.int64)
    for index, word in enumerate(words):
        replica_i[index // BINS, index % BINS] = signed16(word)
        replica_q[index // BINS, index % BINS] = signed16(word >> 16)
    return replica_i, replica_q


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


# AHB-Lite hold after a reset

RELEASES = ("1.0", "1.1")
HRESET_CLEAR_EDGE = 4
SNAPSHOT_HOLD = 4


def hold_completion(edge, reset, clear_edge):
    """Edge that completes a zero-wait transfer whose address phase is taken at edge."""
    if edge > clear_edge + SNAPSHOT_HOLD or (edge < clear_edge and reset == "rst_n"):
        return edge + 1

    # Transfers up to c wait for the first snapshot, later ones are kept and replayed
    if edge <= clear_edge:
        return clear_edge + SNAPSHOT_HOLD + 1
    return clear_edge + SNAPSHOT_HOLD + 2


def ahb_hold(phases, release="1.1", reset="hresetn", clear_edge=HRESET_CLEAR_EDGE):
    """Run address phases (True for a read, False for IDLE) from the first hclk edge after a release.

    Each phase is held on the bus until ahb_readyout is 1. Edges count from 1 (h1,
    or the first edge after rst_n rises), and clear_edge is the edge c that clears
    CLK_RESET, h4 after hresetn. Returns ahb_readyout at each edge and the edge
    that completes each transfer.
    """
    if release not in RELEASES:
        raise ValueError(f"release must be one of {RELEASES}")
    waiting = list(phases)
    readyout = []
    completions = []
    due = None
    edge = 0
    while waiting or due is not None:
        edge += 1

        # Drive ahb_readyout for the data phase in flight
        if due is not None:
            ready = edge == due
        else:
            # Release 1.0 holds an IDLE data phase through the snapshot wait too
            ready = not (release == "1.0" and clear_edge < edge <= clear_edge + SNAPSHOT_HOLD)
        readyout.append(int(ready))
        if not ready:
            continue
        if due is not None:
            completions.append(due)
            due = None

        # Take the next address phase
        if waiting and waiting.pop(0):
            due = hold_completion(edge, reset, clear_edge)
    return readyout, completions


# Case check

def check_case(folder):
    folder = Path(folder)
    params = read_hex(folder / "params.hex")
    threshold, window, blocks, report_count, report_blocks = params[:5]
    replica_i, replica_q = split_replica(read_hex(folder / "replica.hex"))
    beats = read_hex(folder / "spectrum.hex")
    last_file = folder / "last.hex"
    if last_file.exists():
        lasts = [bool(v) for v in read_hex(last_file)]
    else:
        lasts = [(n % BLOCK_BEATS) == BLOCK_BEATS - 1 for n in range(len(beats))]
    print(f"check {folder.name}: {len(beats)} beats, THRESH {threshold}, WINDOW {window}")
    assert len(beats) == blocks * BLOCK_BEATS

    detector = Detector(replica_i, replica_q, threshold, window)
    results = detector.run(beats, lasts)
    words = [word for result in results for word in result.words]
    expected = read_hex(folder / "report.hex")
    for result in results:
        print(f"  block {result.block_number}: {len(result.entries)} candidates, "
              f"dropped {result.dropped}, overflow {int(result.overflow)}")
    same = words == expected and len(results) == report_blocks and len(words) == report_count
    print(f"  {len(words)} words, expected {len(expected)}: {'match' if same else 'MISMATCH'}")

    # Name the first differing word
    for index, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            print(f"  word {index}: model {got:016x}, report.hex {want:016x}")
            break
    return same


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0

    def expect(self, name, got, want):
        ok = got == want
        print(f"  {'pass' if ok else 'FAIL'}  {name}: got {got}, want {want}")
        if not ok:
            self.failures += 1

    def bound(self, name, value, limit):
        ok = value <= limit
        print(f"  {'pass' if ok else 'FAIL'}  {name}: {value:.3f} <= {limit:.3f}")
        if not ok:
            self.failures += 1


def selftest_twiddles(test):
    print("twiddle table")
    test.expect("W0", (int(TWIDDLE_R[0]), int(TWIDDLE_I[0])), (32767, 0))
    test.expect("W128", (int(TWIDDLE_R[128]), int(TWIDDLE_I[128])), (23170, 23170))
    test.expect("W256", (int(TWIDDLE_R[256]), int(TWIDDLE_I[256])), (0, 32767))
    test.expect("W384", (int(TWIDDLE_R[384]), int(TWIDDLE_I[384])), (-23170, 23170))

    # Check that no entry sits near a rounding tie, so any float library agrees
    margin = min(abs(abs(32767.0 * f(2.0 * math.pi * q / POINTS)) % 1.0 - 0.5)
                 for q in range(POINTS // 2) for f in (math.cos, math.sin))
    test.expect("every entry at least 1e-6 away from a tie", margin > 1e-6, True)


def selftest_multiply(test):
    print("spectrum multiply")
    cases = [
        ("-32768 times its conjugate saturates", (-32768, 0, -32768, 0), (32767, 0)),
        ("corner times its conjugate saturates", (-32768, -32768, -32768, -32768), (32767, 0)),
        ("axis times corner saturates one side only", (-32768, 0, -32768, -32768), (32767, -32768)),
        ("unit product rounds half up", (1, 0, 16384, 0), (1, 0)),
        ("negative half rounds up", (-1, 0, 16384, 0), (0, 0)),
        ("imaginary part uses the conjugate", (0, 16384, 0, 16384), (8192, 0)),
    ]
    for name, (sr, si, rr, ri), want in cases:
        pr, pi = spectrum_multiply(sr, si, rr, ri)
        test.expect(name, (int(pr), int(pi)), want)


def selftest_butterfly(test):
    print("butterfly")
    out = butterfly(np.int64(32767), np.int64(-32768), np.int64(-32768), np.int64(32767), 128)
    test.expect("difference at W128 saturates", tuple(int(v) for v in out), (0, 0, 32767, 0))
    out = butterfly(np.int64(-3), np.int64(3), np.int64(0), np.int64(0), 0)
    test.expect("sum rounds half up", tuple(int(v) for v in out[:2]), (-1, 2))
    out = butterfly(np.int64(100), np.int64(0), np.int64(0), np.int64(0), 256)
    test.expect("W256 rotates by j", tuple(int(v) for v in out[2:]), (0, 50))


def selftest_transform(test):
    print("inverse transform")
    rng = np.random.default_rng(1)
    inputs = [rng.integers(-level, level + 1, (2, BINS)) for level in (32767, 20000, 4000, 1000, 30000)]
    inputs.append(np.full((2, BINS), 32767))
    worst = 0.0
    total = 0.0
    for trial, (pr, pi) in enumerate(inputs):
        yr, yi = inverse_transform(pr, pi)

        # Compare the vector form with the literal stage loop
        if trial in (0, 1, len(inputs) - 1):
            lr, li = inverse_transform_literal(pr, pi)
            test.expect(f"vector equals literal loop, input {trial}",
                        (list(map(int, yr)) == lr, list(map(int, yi)) == li), (True, True))

        # Compare with the floating-point inverse transform
        spectrum = np.zeros(POINTS, dtype=complex)
        spectrum[:BINS] = pr + 1j * pi
        exact = np.fft.ifft(spectrum)[:DELAYS]
        error = np.abs((yr + 1j * yi) - exact)
        worst = max(worst, float(error.max()))
        total += float(np.sum(error ** 2))

    # Rounding adds at most half an LSB per component and stage (10 * 0.5 * sqrt 2),
    # and the 32,767 twiddle scale a gain error of 1/32,768 per stage on 23,170.
    limit = STAGES * 0.5 * math.sqrt(2.0) + STAGES * 23170.0 / 32768.0
    test.bound("largest error against numpy ifft (LSB)", worst, limit)
    # Round half up biases the sum path by a quarter LSB a stage, so about 1 LSB rms is normal.
    test.bound("rms error against numpy ifft (LSB)", math.sqrt(total / (len(inputs) * DELAYS)), 1.5)

    # Check that a single bin gives a flat magnitude and a tone gives a peak
    pr = np.zeros(BINS, dtype=np.int64)
    pi = np.zeros(BINS, dtype=np.int64)
    pr[0] = 1024
    yr, yi = inverse_transform(pr, pi)
    test.expect("bin 0 of 1,024 gives 1 at every delay",
                (int(yr.min()), int(yr.max()), int(abs(yi).max())), (1, 1, 0))
    k = np.arange(BINS)
    pr = np.round(16000 * np.cos(-2 * np.pi * k * 100 / POINTS)).astype(np.int64)
    pi = np.round(16000 * np.sin(-2 * np.pi * k * 100 / POINTS)).astype(np.int64)
    yr, yi = inverse_transform(pr, pi)
    test.expect("delayed tone peaks at delay 100", int(np.argmax(magnitude(yr, yi))), 100)


def selftest_magnitude(test):
    print("magnitude and key")
    test.expect("3, 4", int(magnitude(3, 4)), 5)
    test.expect("floor of the root", int(magnitude(4, 4)), 5)
    test.expect("-32768, -32768", int(magnitude(-32768, -32768)), 46340)
    test.expect("32767, 32767", int(magnitude(32767, 32767)), 46339)
    test.expect("key rounds half up", int(surface_key(np.array([[3], [3], [3], [4]]))[0]), 7)
    test.expect("key saturates", int(surface_key(np.array([[46340]] * 4))[0]), 65535)
    test.expect("key at the element bound", int(surface_key(np.array([[23170]] * 4))[0]), 46340)


def selftest_refinement(test):
    print("refinement")
    test.expect("three equal keys give no fit", parabola_fraction(500, 500, 500), (0, False))
    test.expect("centre not a maximum", parabola_fraction(100, 120, 40), (0, False))
    test.expect("fit toward the higher side", parabola_fraction(100, 40, 70), (42, True))
    test.expect("fit truncates toward zero", parabola_fraction(100, 70, 40), (-42, True))
    test.expect("flat right side gives one half", parabola_fraction(100, 40, 100), (128, True))

    row = np.zeros(DELAYS, dtype=np.int64)
    row[[9, 11]] = 7
    test.expect("first of equal peaks wins (-1 before +1)", neighbour_peak(row, 10), (7, -1))
    row[12] = 9
    test.expect("offset +2 found", neighbour_peak(row, 10), (9, 2))
    row = np.arange(DELAYS, 0, -1)
    test.expect("offsets below delay 0 skipped", neighbour_peak(row, 0), (512, 0))

    # Build a small surface with a scale fit that moves the delay fraction
    key = np.zeros((SCALES, DELAYS), dtype=np.int64)
    key[3, 199:202] = (800, 1000, 900)
    key[2, 198] = 600
    key[4, 201] = 700
    entry = Candidate(1000, 3, 200, ((0, 0),) * 4)
    fit = refine(entry, key)
    # fd = 100 * 256 // 600 = 42; fs = 100 * 256 // 1400 = 18; drift (18 * (1 - (-2))) >> 1 = 27
    test.expect("fits with drift", (fit.delay_fraction, fit.scale_fraction, fit.delay_fit, fit.scale_fit),
                (69, 18, True, True))
    key[4, 201] = 1001
    fit = refine(entry, key)
    test.expect("neighbour scale above centre", (fit.delay_fraction, fit.scale_fraction, fit.scale_fit),
                (42, 0, False))
    fit = refine(Candidate(0, 0, 0, ((0, 0),) * 4), np.zeros((SCALES, DELAYS), dtype=np.int64))
    test.expect("corner flags", (fit.delay_edge, fit.scale_edge, fit.delay_fit, fit.scale_fit),
                (True, True, False, False))


def selftest_candidates(test):
    print("candidate list")

    def make(key, delay, scale=0):
        return Candidate(key, scale, delay, ((0, 0),) * 4)

    def state(candidates):
        return [(entry.key, entry.delay) for entry in candidates.entries]

    candidates = CandidateList(8, 4)
    candidates.offer(make(100, 10))
    candidates.offer(make(90, 14))
    test.expect("weaker near candidate suppressed", state(candidates), [(100, 10)])
    candidates.offer(make(100, 6))
    test.expect("equal near candidate suppressed", state(candidates), [(100, 10)])
    candidates.offer(make(100, 15))
    test.expect("equal far candidate goes below", state(candidates), [(100, 10), (100, 15)])
    candidates.offer(make(150, 13))
    test.expect("stronger candidate replaces two near entries", state(candidates), [(150, 13)])

    candidates = CandidateList(8, 0)
    for n in range(8):
        candidates.offer(make(200 - n, 10 * n))
    result = candidates.offer(make(192, 100))
    test.expect("weakest new candidate falls off itself", (result, candidates.overflow), ("fell off", True))
    candidates = CandidateList(8, 0)
    for n in range(8):
        candidates.offer(make(200 - n, 10 * n))
    candidates.offer(make(195, 100))
    test.expect("full list drops its last entry", (state(candidates)[5:], candidates.overflow),
                ([(195, 50), (195, 100), (194, 60)], True))


def selftest_framing(test):
    print("framing")

    def run(lengths_and_lasts):
        receiver = SpectrumReceiver()
        events = []
        for count, last_at in lengths_and_lasts:
            for n in range(count):
                event = receiver.take(0, n + 1 == last_at)
                if event is not None:
                    events.append(event if isinstance(event, str) else event[0])
        return events

    test.expect("good block", run([(512, 512)]), ["good"])
    test.expect("early last", run([(300, 300), (512, 512)]), ["dropped", "good"])
    test.expect("late last", run([(513, 513), (512, 512)]), ["dropped", "good"])
    test.expect("missing last", run([(700, 700), (512, 512)]), ["dropped", "good"])
    test.expect("lone last beats", run([(1, 1), (1, 1), (512, 512)]), ["dropped", "dropped", "good"])
    test.expect("header", hex(header_word(0x1234, 3, 300, True)), hex(0x1234_03FF_C000_0000))


def selftest_ahb_hold(test):
    print("AHB-Lite hold after a reset")
    idles = [False] * 8 + [True]
    for release, want in (("1.0", [1, 1, 1, 1, 0, 0, 0, 0]), ("1.1", [1] * 8)):
        readyout, _ = ahb_hold(idles, release)
        test.expect(f"{release}: ahb_readyout at h1 to h8 under IDLE", readyout[:8], want)

    # Check the first transfer after hresetn in both releases
    for release in RELEASES:
        test.expect(f"{release}: transfer at h1 completes at h9", ahb_hold([True], release)[1], [9])
        test.expect(f"{release}: transfer at h4 completes at h9",
                    ahb_hold([False] * 3 + [True], release)[1], [9])
        test.expect(f"{release}: transfer after four IDLEs completes at h10",
                    ahb_hold([False] * 4 + [True], release)[1], [10])
    readyout, completions = ahb_hold([False] * 4 + [True], "1.1")
    test.expect("1.1: transfer kept at h5 holds h6 to h9", (readyout[4:10], completions),
                ([1, 0, 0, 0, 0, 1], [10]))
    test.expect("1.1: transfer at h8 completes at h10",
                ahb_hold([False] * 7 + [True, True], "1.1")[1], [10, 11])
    test.expect("1.0: held IDLEs push the transfer to h14", ahb_hold(idles, "1.0")[1], [14])
    test.expect("1.1: IDLEs to h8, transfer at h9 completes at h10", ahb_hold(idles, "1.1")[1], [10])

    # Check rst_n alone with CLK_RESET cleared at c = 3
    for release in RELEASES:
        test.expect(f"{release}, rst_n: transfers at c-2 and c-1 end at once, at c at c+5",
                    ahb_hold([True, True, True], release, "rst_n", 3)[1], [2, 3, 8])
    readyout, completions = ahb_hold([False] * 3 + [True], "1.1", "rst_n", 3)
    test.expect("1.1, rst_n: transfer kept at c+1 completes at c+6", (readyout[:4], completions),
                ([1, 1, 1, 1], [9]))
    readyout, completions = ahb_hold([False] * 3 + [True], "1.0", "rst_n", 3)
    test.expect("1.0, rst_n: IDLE at c holds c+1 to c+4", (readyout[3:8], completions),
                ([0, 0, 0, 0, 1], [9]))


def selftest():
    test = SelfTest()
    selftest_twiddles(test)
    selftest_multiply(test)
    selftest_butterfly(test)
    selftest_transform(test)
    selftest_magnitude(test)
    selftest_refinement(test)
    selftest_candidates(test)
    selftest_framing(test)
    selftest_ahb_hold(test)
    print(f"selftest: {test.failures} failure(s)")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Soyoka-MFD reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    parser.add_argument("--check", nargs="*", metavar="CASE", default=[],
                        help="recompute the report of case folders and compare with report.hex")
    args = parser.parse_args()
    if not args.selftest and not args.check:
        parser.print_help()
        return 2
    ok = True
    if args.selftest:
        ok = selftest() and ok
    for folder in args.check:
        ok = check_case(folder) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
