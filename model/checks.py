# Model proofs and checks

import math
from pathlib import Path

import numpy as np

import tables
from mctx_model import (BINS, FRAC_STEP, SYMBOL_FRAC, ContextMemory, FilterBank, Ifft,
                        LaneSchedule, Modulator, Remapper, SymbolBuffer, bin_input,
                        direct_synthesis, frame_start, signed16)

ROOT = Path(__file__).resolve().parent.parent


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


# Filter bank bank schedule

def bank_schedule(schedule):
    faults = schedule.prove(frames=100)
    expect(not faults, f"{len(faults)} faults, first: {faults[0] if faults else ''}")
    return "no bank meets two accesses in 100 frames, every sum read in place"


def bank_schedule_spec():
    return bank_schedule(LaneSchedule())


def bank_schedule_plain():
    plain = LaneSchedule(latency=3, tap_order=lambda m, g: list(range(10)), idle_first=lambda g: False)
    return bank_schedule(plain)


# Tone level in every bin

def filter_bank_with_prototype():
    bank = FilterBank()
    bank.coef_words = tables.coef_words()
    return bank


def tone_levels(negate):
    """Output power in dB of a constant carrier sample in each bin."""
    levels = []
    amplitude = 20000
    for bin_number in range(BINS):
        bank = filter_bank_with_prototype()
        power = []
        for frame in range(44):
            v_re = [0] * BINS
            v_im = [0] * BINS
            v_re[bin_number], v_im[bin_number] = bin_input(amplitude, 0, bin_number, frame, negate)
            x_re, x_im = Ifft.transform(v_re, v_im)
            sums = bank.process(frame, x_re, x_im)
            if frame >= 24:
                power += [i * i + q * q for i, q in sums]
        levels.append(10.0 * math.log10(sum(power) / len(power)))
    return levels


def tone_level(negate):
    levels = tone_levels(negate)
    spread = max(levels) - min(levels)
    worst = min(range(BINS), key=lambda b: levels[b])
    expect(spread <= 0.5, f"levels spread over {spread:.2f} dB, lowest in bin {worst}")
    return f"levels within {spread:.3f} dB over 64 bins ({min(levels):.2f} to {max(levels):.2f} dB)"


def tone_level_with_negation():
    return tone_level(True)


def tone_level_without_negation():
    return tone_level(False)


# IFFT against numpy

IFFT_TOLERANCE = 4


def ifft_against_numpy(transform):
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(300):
        v_re = rng.integers(-16384, 16384, BINS)
        v_im = rng.integers(-16384, 16384, BINS)
        x_re, x_im = transform(v_re, v_im)
        reference = np.fft.ifft(v_re + 1j * v_im)
        worst = max(worst, np.abs(x_re - reference.real).max(), np.abs(x_im - reference.imag).max())
    expect(worst <= IFFT_TOLERANCE, f"error {worst:.2f} LSB exceeds {IFFT_TOLERANCE}")
    return f"largest error {worst:.2f} LSB over 300 random frames"


def ifft_model():
    return ifft_against_numpy(Ifft.transform)


def ifft_conjugate_twiddles():
    class Conjugate(Ifft):
        TWIDDLE_IM = -Ifft.TWIDDLE_IM
    return ifft_against_numpy(Conjugate.transform)


def ifft_word_pairing(last_order=None):
    rng = np.random.default_rng(11)
    for _ in range(20):
        v_re = rng.integers(-16384, 16384, BINS)
        v_im = rng.integers(-16384, 16384, BINS)
        load = [((int(v_re[j]), int(v_im[j])), (int(v_re[j + 32]), int(v_im[j + 32]))) for j in range(32)]
        words, trace = Ifft.transform_words(load, last_order)
        x_re, x_im = Ifft.transform(v_re, v_im)
        for p in range(32):
            wanted = ((int(x_re[p]), int(x_im[p])), (int(x_re[63 - p]), int(x_im[63 - p])))
            expect(words[p] == wanted, f"output word {p} holds {words[p]}, wants {wanted}")

        # Every second butterfly of a stage must complete two whole words
        for stage in range(6):
            issued = [item for item in trace if item[0] == stage]
            for position in range(1, 32, 2):
                expect(len(issued[position][2]) == 2,
                       f"stage {stage} butterfly {issued[position][1]} completes {issued[position][2]}")
    return "every butterfly pair completes two words, stage 5 gives words (p, 63 - p)"


def ifft_word_pairing_stage5_as_others():
    return ifft_word_pairing(Ifft.FIRST_ORDER)


# Filter bank against the direct form

def filter_bank_against_direct(bank_factory):
    rng = np.random.default_rng(5)
    frames_re = [rng.integers(-3000, 3000, BINS) for _ in range(40)]
    frames_im = [rng.integers(-3000, 3000, BINS) for _ in range(40)]
    bank = bank_factory()
    model = []
    for frame in range(40):
        model += bank.process(frame, frames_re[frame], frames_im[frame])
    direct = direct_synthesis(frames_re, frames_im, tables.H)
    mismatches = [n for n in range(len(model)) if model[n] != direct[n]]
    expect(not mismatches, f"{len(mismatches)} of {len(model)} samples differ, first N = "
           f"{mismatches[0] if mismatches else 0}")
    return f"{len(model)} samples equal to the direct form"


def filter_bank_model():
    return filter_bank_against_direct(filter_bank_with_prototype)


def filter_bank_swapped_halves():
    def factory():
        bank = filter_bank_with_prototype()
        bank.coef_words = [((word & 0xFFFF) << 16) | (word >> 16) for word in bank.coef_words]
        return bank
    return filter_bank_against_direct(factory)


# GMSK phase trajectory

def ideal_phase(bits, t):
    """32768 times the sum of a_i q(t - i), two leading symbols at +1."""
    symbols = [1, 1]
    previous = 1
    for bit in bits:
        symbols.append(1 - 2 * (bit ^ previous))
        previous = bit
    total = 0.0
    for index, a in enumerate(symbols):
        total += a * tables.pulse_phase(t - (index - 2))
    return 32768.0 * total


def table_bound():
    """Largest gap between G and the exact phase within one table column."""
    worst = 0.0
    for row in range(8):
        d = [(row >> 2) & 1, (row >> 1) & 1, row & 1]
        a = [1 - 2 * value for value in d]
        for col in range(64):
            # Every resampler phase that the column covers, 528 units wide
            for step in list(range(0, 528, 8)) + [527]:
                x = (528 * col + step) / SYMBOL_FRAC
                exact = 32768.0 * sum(a[i] * tables.pulse_phase(x + i) for i in range(3))
                worst = max(worst, abs(exact - tables.G[row][col]))
    return worst


def gmsk_phase(row_order):
    bound = table_bound()
    rng = np.random.default_rng(3)
    worst = 0.0
    for delta in (0, 117, 351):
        bits = [int(value) for value in rng.integers(0, 2, 160)]
        symbols = SymbolBuffer()
        for word in range(5):
            symbols.words[SymbolBuffer.address(0, 0, word)] = sum(bits[32 * word + i] << i for i in range(32))
        context = ContextMemory()
        context.config[0][0] = [0, 65535, 0]
        modulator = Modulator(context, symbols)
        if row_order is not None:
            original = tables.G
            tables.G = row_order(original)
        try:
            for sample in range(300):
                _, p16 = modulator.one_pass(0, 0, sample == 0, 65 * delta)
                t = (65 * delta + FRAC_STEP * sample) / SYMBOL_FRAC
                if t >= 157:
                    break
                error = (p16 - ideal_phase(bits, t) + 32768) % 65536 - 32768
                worst = max(worst, abs(error))
        finally:
            if row_order is not None:
                tables.G = original
    expect(worst <= bound, f"phase error {worst:.1f} exceeds the table bound {bound:.1f}")
    return f"phase error at most {worst:.1f} of 65536, table bound {bound:.1f}"


def gmsk_phase_model():
    return gmsk_phase(None)


def gmsk_phase_swapped_rows():
    def swap(table):
        # Exchange the roles of d1 and d2 in the row index
        return [table[(row & 4) | ((row & 1) << 1) | ((row >> 1) & 1)] for row in range(8)]
    return gmsk_phase(swap)


# One carrier through the whole block

def carrier_spectrum(bin_number):
    """Fraction of output power within 150 kHz of the bin centre."""
    import cases

    run = cases.Run("spectrum", 9)
    config = {0: (0, 40000, bin_number)}
    words = run.random_words([0])
    cases.prologue(run, [0], {0: config, 1: config}, words, run.random_words([0]))
    strobe = cases.start_traffic(run, 0x0001, 0x1000, 50)
    run.end(strobe.seen + 17500)
    _, _, block, outputs = run.generate()

    first = frame_start(strobe.boundary + 12)
    samples = np.array([complex(i, q) for epoch, edge, i, q in outputs if epoch == 1 and edge >= first])
    samples = samples[:1024] * np.hanning(1024)
    power = np.abs(np.fft.fft(samples)) ** 2
    freq = np.fft.fftfreq(1024, 1.0 / 12.8e6)
    centre = 200e3 * (bin_number if bin_number < 32 else bin_number - 64)
    distance = np.abs((freq - centre + 6.4e6) % 12.8e6 - 6.4e6)
    return power[distance <= 150e3].sum() / power.sum()


def carriers_in_bins(negate):
    original = Remapper.negate
    Remapper.negate = negate
    try:
        fractions = {bin_number: carrier_spectrum(bin_number) for bin_number in (5, 22, 41, 63)}
    finally:
        Remapper.negate = original
    worst = min(fractions, key=fractions.get)
    expect(fractions[worst] >= 0.99, f"bin {worst} keeps only {100 * fractions[worst]:.1f} % "
           "of the power within 150 kHz of its centre")
    return ", ".join(f"bin {b} {100 * f:.2f} %" for b, f in fractions.items()) + " within 150 kHz"


def carriers_in_bins_model():
    return carriers_in_bins(True)


def carriers_in_bins_without_negation():
    return carriers_in_bins(False)


# Several carriers on one bin

def collision_sums(builder):
    """Count bin loads of a run by the number of carriers that share the bin."""
    import mctx_model

    counts = {}

    class Counting(Remapper):
        def load_sample(self, frame, step, samples):
            result = super().load_sample(frame, step, samples)
            bin_number = mctx_model.load_bin(step)
            sign = -1 if (bin_number % 2 == 1 and frame % 2 == 1) else 1
            members = [carrier for carrier in range(mctx_model.CARRIERS)
                       if (self.enables >> carrier) & 1 and self.context.config[carrier][self.bank][2] == bin_number]
            if len(members) < 2:
                return result
            entry = counts.setdefault(len(members), {"loads": 0, "saturated": 0, "order": 0})
            entry["loads"] += 1
            for part in (0, 1):
                values = [sign * samples[carrier][part] for carrier in members]
                exact = sum(values)
                if mctx_model.sat16(exact) != exact:
                    entry["saturated"] += 1

                # Saturating after each addition, in either order
                for order in (values, values[::-1]):
                    running = 0
                    for value in order:
                        running = mctx_model.sat16(running + value)
                    if running != mctx_model.sat16(exact):
                        entry["order"] += 1
                        break
            return result

    original = mctx_model.Remapper
    mctx_model.Remapper = Counting
    try:
        builder().generate()
    finally:
        mctx_model.Remapper = original

    for carriers in (3, 16):
        entry = counts.get(carriers, {"loads": 0, "saturated": 0, "order": 0})
        expect(entry["saturated"] and entry["order"],
               f"{carriers} carriers on one bin: {entry['loads']} loads, {entry['saturated']} saturated parts, "
               f"{entry['order']} where saturating after each addition differs")
    return "; ".join(f"{carriers} carriers: {entry['loads']} loads, {entry['saturated']} saturated parts, "
                     f"{entry['order']} order-sensitive" for carriers, entry in sorted(counts.items()))


def collision_sums_hops():
    import cases
    return collision_sums(cases.hops)


def collision_sums_workload():
    import cases
    return collision_sums(cases.workload)


# Partial sums at the rails

def rail_writes(builder):
    """Saturated partial sums written back to each filter-bank bank in a run."""
    _, _, block, _ = builder().generate()
    counts = block.pfb.rail_writes
    message = f"saturated write-backs by bank {counts}, {block.pfb.saturated} saturated touches"
    expect(all(counts), message)
    return message


def rail_writes_hops():
    import cases
    return rail_writes(cases.hops)


def rail_writes_workload():
    import cases
    return rail_writes(cases.workload)


# Tables and prototype

def package_current(path=ROOT / "rtl" / "mctx_tables_pkg.sv"):
    scratch = ROOT / "build" / "model" / "mctx_tables_pkg.sv"
    scratch.parent.mkdir(parents=True, exist_ok=True)
    tables.write_package(scratch)
    expect(path.exists(), f"{path.name} is missing")
    expect(path.read_text() == scratch.read_text(), f"{path.name} differs from model/tables.py")
    return "rtl/mctx_tables_pkg.sv matches the generator"


def package_with_one_entry_changed():
    altered = ROOT / "build" / "model" / "altered_tables_pkg.sv"
    text = (ROOT / "rtl" / "mctx_tables_pkg.sv").read_text()
    altered.write_text(text.replace("sine_quarter = 15'd101;", "sine_quarter = 15'd102;", 1))
    return package_current(altered)


def prototype_figures(taps=tables.H):
    figures = tables.prototype_figures(taps)
    expect(all(taps[n] == taps[639 - n] for n in range(640)), "prototype is not symmetric")
    expect(max(abs(value) for value in taps) <= 32767, "coefficient overflows Q1.15")
    expect(abs(figures["phase_sum_min"] - 1.0) < 1e-3 and abs(figures["phase_sum_max"] - 1.0) < 1e-3,
           "polyphase phase sums are not 1.0")
    expect(figures["stopband_db"] >= 90.0, f"stopband only {figures['stopband_db']:.1f} dB")
    expect(tables.coef_from_words(tables.coef_words(taps)) == taps, "COEF words do not rebuild the prototype")
    expect(signed16(tables.coef_words(taps)[0]) == taps[0], "COEF word 0 low half is not h[0]")
    return (f"stopband {figures['stopband_db']:.1f} dB from 310 kHz, passband ripple "
            f"{figures['ripple_db']:.4f} dB to 90 kHz, phase sums {figures['phase_sum_min']:.5f} "
            f"to {figures['phase_sum_max']:.5f}, peak {figures['peak']}")


def prototype_with_weak_window():
    beta = tables.KAISER_BETA
    tables.KAISER_BETA = 6.0
    try:
        taps = tables.design_prototype()
    finally:
        tables.KAISER_BETA = beta
    return prototype_figures(taps)


# Each entry: name, function, whether it must pass
CHECKS = [
    ("tables package", package_current, True),
    ("tables package with one entry changed", package_with_one_entry_changed, False),
    ("prototype", prototype_figures, True),
    ("prototype with a Kaiser beta of 6", prototype_with_weak_window, False),
    ("bank schedule, specification", bank_schedule_spec, True),
    ("bank schedule, plain alternation with latency 3", bank_schedule_plain, False),
    ("tone level, odd-bin negation on", tone_level_with_negation, True),
    ("tone level, odd-bin negation off", tone_level_without_negation, False),
    ("IFFT against numpy", ifft_model, True),
    ("IFFT with conjugate twiddles", ifft_conjugate_twiddles, False),
    ("IFFT word pairing", ifft_word_pairing, True),
    ("IFFT word pairing, stage 5 in the order 0, 16, 1, 17", ifft_word_pairing_stage5_as_others, False),
    ("filter bank against direct form", filter_bank_model, True),
    ("filter bank with swapped coefficient halves", filter_bank_swapped_halves, False),
    ("GMSK phase against ideal", gmsk_phase_model, True),
    ("GMSK phase with d1 and d2 swapped", gmsk_phase_swapped_rows, False),
    ("one carrier through the block lands in its bin", carriers_in_bins_model, True),
    ("one carrier through the block, odd-bin negation off", carriers_in_bins_without_negation, False),
    ("carriers on one bin in the hops run", collision_sums_hops, True),
    ("carriers on one bin in the workload run", collision_sums_workload, False),
    ("partial sums at the rails in the hops run", rail_writes_hops, True),
    ("partial sums at the rails in the workload run", rail_writes_workload, False),
]
