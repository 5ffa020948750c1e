#!/usr/bin/env python3
# Test vector generator: writes tests/cases/<case>/*.hex from the reference model

import argparse
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# Keep the model folder free of bytecode caches
sys.dont_write_bytecode = True
CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parents[1] / "model"))

import mfd_model as model  # noqa: E402

POINTS = model.POINTS
BINS = model.BINS
SCALES = model.SCALES
ELEMENTS = model.ELEMENTS
BLOCK_BEATS = model.BLOCK_BEATS

# HFM pulse in cycles per sample and samples
LOW_FREQUENCY = 0.12
HIGH_FREQUENCY = 0.40
PULSE_LENGTH = 320.0
TAPER_FRACTION = 0.3
SINGULAR_TIME = HIGH_FREQUENCY * PULSE_LENGTH / (HIGH_FREQUENCY - LOW_FREQUENCY)
SWEEP_CONSTANT = LOW_FREQUENCY * HIGH_FREQUENCY * PULSE_LENGTH / (HIGH_FREQUENCY - LOW_FREQUENCY)

# Space the scales so that the correlation peak moves 0.75 delay from one scale to the next
SCALE_STEP = 0.75 / SINGULAR_TIME
REPLICA_LEVEL = 28000
TIME = np.arange(POINTS, dtype=np.float64)


# Waveforms

def doppler(scale):
    return 1.0 + (scale - 3.5) * SCALE_STEP


def taper(u):
    weight = np.ones_like(u)
    edge = TAPER_FRACTION / 2.0
    rising = u < edge
    falling = u > 1.0 - edge
    weight[rising] = 0.5 * (1.0 - np.cos(np.pi * u[rising] / edge))
    weight[falling] = 0.5 * (1.0 - np.cos(np.pi * (1.0 - u[falling]) / edge))
    return weight


def hfm(t):
    u = t / PULSE_LENGTH
    inside = (u >= 0.0) & (u < 1.0)
    t = np.where(inside, t, 0.0)
    u = np.where(inside, u, 0.0)
    phase = -2.0 * np.pi * SWEEP_CONSTANT * np.log(1.0 - t / SINGULAR_TIME)
    return np.where(inside, taper(u) * np.exp(1j * phase), 0.0)


def pulse_spectrum(delay, scale):
    return np.fft.fft(hfm(doppler(scale) * (TIME - delay)))[:BINS]


def quantise(values):
    i = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return i, q


def nominal_replica_spectra():
    spectra = np.array([pulse_spectrum(0.0, scale) for scale in range(SCALES)])
    peak = max(np.abs(spectra.real).max(), np.abs(spectra.imag).max())
    return spectra * (REPLICA_LEVEL / peak)


def advance(spectrum, samples):
    return spectrum * np.exp(2j * np.pi * np.arange(BINS) * samples / POINTS)


# Echo spectra

@dataclass
class Arrival:
    delay: float
    scale: float
    amplitude: float
    phase: float = 0.0
    phase_step: float = 0.2
    gains: tuple = (1.0, 0.97, 1.03, 0.99)


def echo_spectra(arrivals, noise, rng):
    spectra = np.zeros((ELEMENTS, BINS), dtype=complex)
    for arrival in arrivals:
        pulse = pulse_spectrum(arrival.delay, arrival.scale)
        for e in range(ELEMENTS):
            rotation = np.exp(1j * (arrival.phase + e * arrival.phase_step))
            spectra[e] += arrival.amplitude * arrival.gains[e] * rotation * pulse
    spectra += noise * (rng.standard_normal(spectra.shape) + 1j * rng.standard_normal(spectra.shape))
    return spectra


def echo_beats(arrivals, noise, rng, allow_clipping=False):
    spectra = echo_spectra(arrivals, noise, rng)
    peak = max(np.abs(spectra.real).max(), np.abs(spectra.imag).max())
    assert allow_clipping or peak < 32767, f"echo spectrum clips ({peak:.0f})"
    return model.spectrum_beats(*quantise(spectra))


def junk_beats(count, rng):
    words = rng.integers(0, 1 << 32, size=(count, ELEMENTS), dtype=np.uint64)
    return [sum(int(w) << (32 * e) for e, w in enumerate(row)) for row in words]


# Case assembly

@dataclass
class Case:
    name: str
    threshold: int
    window: int
    replica: tuple
    beats: list = field(default_factory=list)
    lasts: list = field(default_factory=list)
    waits: list = field(default_factory=list)
    goals: list = field(default_factory=list)

    def add(self, beats, wait=False):
        """Append one framed block, spec_last on its final beat."""
        for n, beat in enumerate(beats):
            self.beats.append(beat)
            self.lasts.append(n + 1 == len(beats))
            self.waits.append(wait and n == 0)

    def goal(self, text, test):
        self.goals.append((text, test))

    def run(self):
        detector = model.Detector(*self.replica, self.threshold, self.window)
        return detector.run(self.beats, self.lasts)


def surface_of(case, beats):
    spectrum_i, spectrum_q = model.split_beats(beats)
    return model.correlate_block(spectrum_i, spectrum_q, *case.replica)


def list_for(case, beats, depth=model.CAND_DEPTH):
    surface = surface_of(case, beats)
    candidates = model.CandidateList(depth, case.window)
    for candidate in model.candidate_stream(surface, case.threshold):
        candidates.offer(candidate)
    return candidates.entries


# Coverage goals

def counts(results):
    return [len(result.entries) for result in results]


def scale_neighbours(result, entry):
    low, _ = model.neighbour_peak(result.surface.key[entry.scale - 1], entry.delay)
    high, _ = model.neighbour_peak(result.surface.key[entry.scale + 1], entry.delay)
    return low, high


def any_entry(results, test):
    return any(test(result, entry, fit)
               for result in results for entry, fit in zip(result.entries, result.fits))


def centre_below_neighbour(result, entry, fit):
    return not fit.scale_edge and entry.key < max(scale_neighbours(result, entry))


def flat_scale_neighbours(result, entry, fit):
    return not fit.scale_edge and scale_neighbours(result, entry) == (entry.key, entry.key)


def equal_adjacent_keys(results):
    return any(a.key == b.key for result in results for a, b in zip(result.entries, result.entries[1:]))


# Cases

def workload_case():
    rng = np.random.default_rng(11)
    case = Case("workload", 0x0300, 7, quantise(nominal_replica_spectra()))
    blocks = [
        [Arrival(120.4, 2.6, 200, 0.4, 0.25), Arrival(152.8, 2.9, 110, 1.9, 0.25),
         Arrival(305.1, 5.2, 160, -0.7, -0.35), Arrival(341.6, 5.0, 80, 2.5, -0.35),
         Arrival(460.7, 1.3, 70, -2.2, 0.1), Arrival(40.2, 6.3, 120, 0.9, -0.05),
         Arrival(395.7, 0.8, 95, -2.9, 0.3)],
        [Arrival(126.9, 2.7, 190, 1.1, 0.26), Arrival(159.5, 3.0, 115, 2.8, 0.26),
         Arrival(298.3, 5.1, 165, -1.6, -0.33), Arrival(333.0, 4.9, 75, 0.5, -0.33),
         Arrival(466.2, 1.2, 65, -1.0, 0.12), Arrival(46.1, 6.2, 125, 2.2, -0.06),
         Arrival(389.5, 0.9, 90, -0.3, 0.31)],
    ]
    for arrivals in blocks:
        case.add(echo_beats(arrivals, 250, rng))
    case.goal("two blocks of at least three candidates, no overflow",
              lambda results: len(results) == 2 and min(counts(results)) >= 3
              and not any(result.overflow for result in results))
    return case


def framing_case():
    rng = np.random.default_rng(12)
    case = Case("framing", 0x0300, 7, quantise(nominal_replica_spectra()))
    first = echo_beats([Arrival(210.6, 3.4, 150, 0.3), Arrival(380.2, 6.1, 100, -1.2)], 300, rng)
    second = echo_beats([Arrival(95.3, 1.8, 140, 2.0), Arrival(270.9, 4.4, 110, 0.7)], 300, rng)

    # Drop three blocks: early, late and missing spec_last
    case.add(junk_beats(300, rng))
    case.add(junk_beats(513, rng))
    case.add(junk_beats(723, rng))
    case.add(first)

    # Drop 261 blocks after the first report, so the count saturates at 255
    case.add(junk_beats(1, rng), wait=True)
    for _ in range(259):
        case.add(junk_beats(1, rng))
    case.add(junk_beats(252, rng))
    case.add(second)
    case.goal("headers carry 3 and then 255 dropped blocks",
              lambda results: [(r.block_number, r.dropped) for r in results] == [(0, 3), (1, 255)])
    return case


def fullscale_case():
    rng = np.random.default_rng(13)

    # Clip the replicas of scales 0 to 6 and make scale 7 a flat -32768 replica
    spectra = nominal_replica_spectra() * (1.25 * 32768 / REPLICA_LEVEL)
    replica_i, replica_q = quantise(spectra)
    replica_i[7] = -32768
    replica_q[7] = 0
    case = Case("fullscale", 0x2000, 4, (replica_i, replica_q))

    # Drive a clipped full-scale echo
    arrival = Arrival(180.4, 3.6, 1700, 0.5, 0.15)
    beats = echo_beats([arrival], 200, rng, allow_clipping=True)
    spectrum_i, spectrum_q = model.split_beats(beats)
    assert np.all(np.minimum(spectrum_i, spectrum_q).min(axis=1) == -32768)
    assert np.all(np.maximum(spectrum_i, spectrum_q).max(axis=1) == 32767)
    assert np.any(replica_i[:7] == -32768) and np.any(replica_q[:7] == -32768)
    case.add(beats)

    # Choose corner bins so that every scale-7 product saturates toward one peak at delay 256
    beats = []
    for bin_index in range(BINS):
        elements = []
        for e in range(ELEMENTS):
            target = (1 + 1j) * (-1j) ** int(bin_index) * 1j ** e
            i = -32768 if target.real > 0 else 32767
            q = -32768 if target.imag > 0 else 32767
            elements.append((i, q))
        beats.append(model.pack_beat(elements))
    case.add(beats)
    case.goal("a key above 46,000 from four near-full-scale elements",
              lambda results: max(int(r.surface.key.max()) for r in results) > 46000
              and any_entry(results, lambda result, entry, fit: entry.key > 46000))
    return case


def arrival_case():
    rng = np.random.default_rng(14)
    case = Case("arrival", 0x0200, 7, quantise(nominal_replica_spectra()))
    case.add(echo_beats([Arrival(200.3, 3.3, 150, 0.6)], 300, rng))
    case.add(echo_beats([Arrival(140.6, 2.2, 150, -0.4), Arrival(153.2, 5.4, 120, 1.3)], 300, rng))
    case.goal("one arrival qualifies at all eight scales",
              lambda results: SCALES == len({candidate.scale for candidate in
                                             model.candidate_stream(results[0].surface, case.threshold)}))
    case.goal("one arrival gives one candidate, two give two",
              lambda results: counts(results) == [1, 2])
    return case


def refine_edges_case():
    rng = np.random.default_rng(15)
    case = Case("refine_edges", 0x0300, 1, quantise(nominal_replica_spectra()))
    case.add(echo_beats([Arrival(0.0, 0.0, 150, 0.2), Arrival(511.0, 7.0, 140, -0.9),
                         Arrival(250.0, 3.0, 130, 1.4)], 300, rng))
    case.add(echo_beats([Arrival(0.0, 3.0, 150, -0.3), Arrival(511.0, 4.0, 140, 0.8)], 300, rng))
    for delay, scale in ((0, 0), (511, 7)):
        case.goal(f"an entry at delay {delay} and scale {scale}",
                  lambda results, d=delay, s=scale: any_entry(
                      results, lambda result, entry, fit: (entry.delay, entry.scale) == (d, s)))
    for delay in (0, 511):
        case.goal(f"an inner-scale entry at delay {delay} with a scale fit",
                  lambda results, d=delay: any_entry(
                      results, lambda result, entry, fit: entry.delay == d and fit.scale_fit))
    case.goal("an inner-scale entry below a neighbour-scale peak",
              lambda results: any_entry(results, centre_below_neighbour))
    return case


def equal_keys_case():
    rng = np.random.default_rng(16)
    spectra = nominal_replica_spectra()
    base_i, base_q = quantise(spectra)
    replica_i = base_i.copy()
    replica_q = base_q.copy()

    # Repeat the scale-3 replica in scales 2, 3 and 4
    for scale in (2, 4):
        replica_i[scale] = base_i[3]
        replica_q[scale] = base_q[3]
    case = Case("equal_keys", 0x0300, 1, (replica_i, replica_q))
    beats = echo_beats([Arrival(200.0, 3.0, 150, 0.4), Arrival(380.5, 5.5, 120, -1.0)], 300, rng)

    # Tune a scale-1 replica, advanced by two samples, until its peak key equals the scale-2 peak.
    # Its peak then sits two delays away, outside WINDOW 1, so the scale-2 entry sees its own key
    # at both neighbour scales.
    surface = surface_of(case, beats)
    centre = int(surface.key[2, 200])
    shifted = advance(spectra[3], 2.0)
    for step in range(400):
        gain = 1.0 + (step // 2 + 1) * 1e-4 * (1 if step % 2 else -1)
        replica_i[1], replica_q[1] = quantise(gain * shifted)
        row = model.correlate_block(*model.split_beats(beats), replica_i[1:2], replica_q[1:2]).key[0]
        if row[202] == centre:
            break
    else:
        raise RuntimeError("no replica gain matches the centre key")
    case.add(beats)
    case.goal("equal keys held at adjacent ranks", equal_adjacent_keys)
    case.goal("a scale fit with a zero denominator",
              lambda results: any_entry(results, flat_scale_neighbours))
    case.goal("a scale fraction of exactly one half",
              lambda results: any_entry(results, lambda result, entry, fit: abs(fit.scale_fraction) == 128))
    return case


def cand_full_case():
    rng = np.random.default_rng(17)
    case = Case("cand_full", 0x0140, 7, quantise(nominal_replica_spectra()))
    arrivals = []
    for n in range(20):
        delay = 14.0 + 24.5 * n + rng.uniform(-0.5, 0.5)
        scale = rng.uniform(0.3, 6.7)
        amplitude = 85.0 - 1.5 * n
        arrivals.append(Arrival(delay, scale, amplitude, rng.uniform(-3, 3), rng.uniform(-0.4, 0.4)))
    noise = rng.standard_normal((ELEMENTS, BINS)) + 1j * rng.standard_normal((ELEMENTS, BINS))

    def beats_for(arrivals):
        spectra = echo_spectra(arrivals, 0.0, rng) + 150 * noise
        return model.spectrum_beats(*quantise(spectra))

    # Tune arrival amplitudes so that ranks 4 and 5, and the last held and the first that falls off, hold equal keys
    last = model.CAND_DEPTH
    for low_rank in (5, last, 5, last):
        entries = list_for(case, beats_for(arrivals), depth=32)
        target = entries[low_rank - 1].key
        if entries[low_rank].key == target:
            continue
        index = min(range(len(arrivals)), key=lambda n: abs(arrivals[n].delay - entries[low_rank].delay))
        base = arrivals[index].amplitude
        for step in range(3000):
            arrivals[index].amplitude = base * (target / entries[low_rank].key) * (
                1.0 + (step // 2) * 2e-5 * (1 if step % 2 else -1))
            trial = list_for(case, beats_for(arrivals), depth=32)
            if trial[low_rank].key == target and trial[low_rank - 1].key == target:
                break
        else:
            raise RuntimeError(f"no amplitude matches rank {low_rank}")
    beats = beats_for(arrivals)
    case.add(beats)
    longer = list_for(case, beats, depth=32)
    case.goal("overflow with the first key that falls off equal to the last held",
              lambda results: counts(results) == [model.CAND_DEPTH] and results[0].overflow
              and len(longer) > model.CAND_DEPTH
              and longer[model.CAND_DEPTH].key == longer[model.CAND_DEPTH - 1].key)
    case.goal("equal keys held at adjacent ranks", equal_adjacent_keys)
    return case


def ahb_basic_case():
    rng = np.random.default_rng(18)
    case = Case("ahb_basic", 0x0400, 4, quantise(nominal_replica_spectra()))
    case.add(echo_beats([Arrival(64.7, 4.2, 150, 0.9)], 300, rng))
    return case


def step_spectrum_bin(replica_bin, level, angle, below):
    """Find the spectrum bin nearest level at angle whose real product sits at a rounding step.

    With below set, the product is one or two short of a step and rounds to an even value, and
    the multiplier's common partial product rr*(sr+si) has bit 1 clear. Otherwise the product
    is on a step or one past it and rounds to an odd value.
    """
    rr, ri = replica_bin
    inverse = pow(rr, -1, 1 << 15)
    residues = (32766, 32767) if below else (0, 1)
    wanted = level * np.exp(1j * angle)
    best = None
    for si in range(int(wanted.imag) - 3000, int(wanted.imag) + 3000):
        for residue in residues:
            base = ((residue - 16384 - si * ri) * inverse) % (1 << 15)
            for sr in (base - (1 << 15), base):
                product = (sr * rr + si * ri + 16384) >> 15
                common = rr * (sr + si)
                if not (-32768 <= si <= 32767 and -32768 <= sr <= 32767 and abs(product) < 32768):
                    continue
                if below and (product % 2 != 0 or common & 2):
                    continue
                if not below and product % 2 != 1:
                    continue
                distance = abs(complex(sr, si) - wanted)
                if best is None or distance < best[0]:
                    best = (distance, sr, si)
    return best[1], best[2]


def rounding_case():
    # Scale 0 holds one constant replica bin and scales 1 to 7 phase ramps that place
    # each scale's peak at its own delay, with levels spread over the root digits
    levels = (17000, 3000, 6000, 9000, 13000, 19000, 24000, 32000)
    delays = np.arange(SCALES) * 64
    scale_0_bin = (15001, 8000)
    bins = np.arange(BINS)
    replica = np.array([levels[s] * np.exp(1j * (0.7 * s + 2 * np.pi * bins * delays[s] / POINTS))
                        for s in range(SCALES)])
    replica_i, replica_q = quantise(replica)
    replica_i[0], replica_q[0] = scale_0_bin
    case = Case("rounding", 0x0400, 31, (replica_i, replica_q))

    # Give every bin of an element the same word, so that every scale-0 product is equal and
    # the transform carries it to delay 0 exactly, as half the product
    elements = []
    for e, (level, below) in enumerate(((40000, True), (13500, False), (24000, True), (8000, False))):
        elements.append(step_spectrum_bin(scale_0_bin, level, 0.785 + 1.3 * e, below))
    case.add([model.pack_beat(elements)] * BLOCK_BEATS)

    def centre_words(results):
        entry = next(entry for entry in results[0].entries if (entry.scale, entry.delay) == (0, 0))
        products = model.spectrum_multiply(*np.array(elements).T, *scale_0_bin)
        return [(int(entry.elements[e][0]), int(products[0][e])) for e in range(ELEMENTS)]

    def digit_three(results, e):
        result = results[0]
        return any((int(result.surface.magnitude[entry.scale, e, entry.delay]) >> 10) & 3 == 3
                   for entry in result.entries)

    case.goal("eight candidates, one a scale",
              lambda results: sorted(entry.scale for entry in results[0].entries) == list(range(SCALES)))
    case.goal("every scale-0 product at a rounding step, half of it at delay 0",
              lambda results: all(i == (p + 1) // 2 for i, p in centre_words(results)))
    case.goal("every element with a candidate magnitude whose third root digit is 3",
              lambda results: all(digit_three(results, e) for e in range(ELEMENTS)))
    case.goal("a candidate magnitude above 16,384",
              lambda results: any(int(results[0].surface.magnitude[entry.scale, :, entry.delay].max()) > 16384
                                  for entry in results[0].entries))
    return case


# Slice case
# One element's spectrum words, the replica words and the 48-bit result words
# {magnitude, Q, I} of each scale, in the order a slice bench runs them.

SLICE_RUNS = ((0, 0), (1, 1), (1, 2), (2, 2))


def slice_case(out_dir):
    rng = np.random.default_rng(19)

    # Take an echo and a clipped full-scale echo as the two spectra
    echo_i, echo_q = quantise(echo_spectra([Arrival(233.7, 4.4, 150, 0.3)], 300, rng)[0])
    loud_i, loud_q = quantise(echo_spectra([Arrival(71.2, 1.6, 1700, -1.2)], 200, rng)[0])
    assert min(loud_i.min(), loud_q.min()) == -32768 and max(loud_i.max(), loud_q.max()) == 32767

    # Choose corner bins whose products with the flat replica all saturate toward delay 256
    target = (1 + 1j) * (-1j) ** np.arange(BINS)
    corner_i = np.where(target.real > 0, -32768, 32767)
    corner_q = np.where(target.imag > 0, -32768, 32767)
    spectra = ((echo_i, echo_q), (loud_i, loud_q), (corner_i, corner_q))

    # Take two nominal scales and a flat -32768 replica that saturates the products
    nominal_i, nominal_q = quantise(nominal_replica_spectra())
    replicas = ((nominal_i[2], nominal_q[2]), (nominal_i[5], nominal_q[5]),
                (np.full(BINS, -32768), np.zeros(BINS, dtype=np.int64)))

    # Run each spectrum and replica pair through the model
    results = []
    for spectrum, replica in SLICE_RUNS:
        spectrum_i, spectrum_q = spectra[spectrum]
        replica_i, replica_q = replicas[replica]
        surface = model.correlate_block(spectrum_i[None, :], spectrum_q[None, :],
                                        replica_i[None, :], replica_q[None, :])
        for n in range(BINS):
            i = int(surface.element_i[0, 0, n])
            q = int(surface.element_q[0, 0, n])
            results.append((int(surface.magnitude[0, 0, n]) << 32) | model.element_word((i, q)))
    products = model.spectrum_multiply(loud_i, loud_q, *replicas[2])
    assert np.any(products[0] == 32767) or np.any(products[1] == 32767), "no product saturates"

    folder = out_dir / "slice"
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "spectrum.hex", [model.element_word((int(i), int(q)))
                                              for spectrum in spectra for i, q in zip(*spectrum)], 8)
    model.write_hex(folder / "replica.hex", [model.element_word((int(i), int(q)))
                                             for replica in replicas for i, q in zip(*replica)], 8)
    model.write_hex(folder / "result.hex", results, 12)
    peaks = [max(results[r * BINS:(r + 1) * BINS]) >> 32 for r in range(len(SLICE_RUNS))]
    print(f"wrote {folder}: {len(spectra)} spectra, {len(replicas)} replicas, "
          f"{len(SLICE_RUNS)} result sets, peak magnitudes {' '.join(str(p) for p in peaks)}")


BUILDERS = {
    "workload": workload_case,
    "framing": framing_case,
    "fullscale": fullscale_case,
    "arrival": arrival_case,
    "refine_edges": refine_edges_case,
    "equal_keys": equal_keys_case,
    "cand_full": cand_full_case,
    "ahb_basic": ahb_basic_case,
    "rounding": rounding_case,
}


# Output

def flags(result):
    names = []
    for entry, fit in zip(result.entries, result.fits):
        if fit.delay_edge:
            names.append("delay_edge")
        if fit.scale_edge:
            names.append("scale_edge")
        if not fit.delay_fit:
            names.append("delay_nofit")
        if not fit.scale_fit and not fit.scale_edge:
            names.append("scale_nofit")
    return sorted(set(names))


def write_case(case, results, out_dir):
    folder = out_dir / case.name
    folder.mkdir(parents=True, exist_ok=True)
    words = [word for result in results for word in result.words]
    assert len(case.beats) % BLOCK_BEATS == 0
    params = [case.threshold, case.window, len(case.beats) // BLOCK_BEATS, len(words), len(results)]
    model.write_hex(folder / "params.hex", params, 8)
    model.write_hex(folder / "replica.hex", model.replica_words(*case.replica), 8)
    model.write_hex(folder / "spectrum.hex", case.beats, 32)
    model.write_hex(folder / "last.hex", [int(v) for v in case.lasts], 1)
    model.write_hex(folder / "wait.hex", [int(v) for v in case.waits], 1)
    model.write_hex(folder / "report.hex", words, 16)
    print(f"wrote {folder}: {len(case.beats)} beats, "
          f"THRESH 0x{case.threshold:04x}, WINDOW {case.window}, {len(results)} report(s), "
          f"{len(words)} words")
    for result in results:
        print(f"  block {result.block_number}: {len(result.entries)} candidates, "
              f"dropped {result.dropped}, overflow {int(result.overflow)}, "
              f"max magnitude {int(result.surface.magnitude.max())}, "
              f"max key {int(result.surface.key.max())}, flags {' '.join(flags(result)) or '-'}")
    for text, test in case.goals:
        if not test(results):
            raise RuntimeError(f"{case.name}: case misses its goal: {text}")
        print(f"  covers: {text}")


def main():
    parser = argparse.ArgumentParser(description="Write the detector test vectors")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS) + ["slice"], help="case names")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder for the case folders")
    args = parser.parse_args()
    start = time.time()
    for name in args.cases:
        if name == "slice":
            slice_case(args.out)
            continue
        case = BUILDERS[name]()
        write_case(case, case.run(), args.out)
    print(f"generated {len(args.cases)} case(s) in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
