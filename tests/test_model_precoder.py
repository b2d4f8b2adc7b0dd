"""Self-checks of the bit-exact precoder model."""

import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(ROOT, "model")
sys.path.insert(0, MODEL)

from bte_model import fixed  # noqa: E402
from bte_model.precoder import (END_MARKER, START_MARKER, Precoder, deflate, gram,  # noqa: E402
                                pack_marker, pack_record, rsqrt, rsqrt_table, seed,
                                split_channel, step, unpack_entry, weights, zero_chains)

import gain_report  # noqa: E402
import gen_precoder_cases  # noqa: E402


def random_channels(rng, count, scale=3000):
    real = np.rint(rng.normal(size=(4, 4, count)) * scale).astype(np.int64)
    imag = np.rint(rng.normal(size=(4, 4, count)) * scale).astype(np.int64)
    return real, imag


def float_gram(real, imag):
    h = np.moveaxis(real + 1j * imag, -1, 0)
    return np.conj(h @ np.conj(np.swapaxes(h, -1, -2)))


# Integer helpers

def test_fixed_helpers():
    assert fixed.floor_shift(-5, 1) == -3
    assert fixed.round_half_up_shift(-5, 1) == -2
    assert fixed.round_half_up_shift(5, 1) == 3
    assert fixed.sat(40000, 16) == 32767 and fixed.sat(-40000, 16) == -32768 and fixed.sat(-7, 4) == -7
    assert [fixed.bitlen(value) for value in (0, 1, 2, 255, 256)] == [0, 1, 2, 8, 9]
    assert list(fixed.bitlen(np.array([0, 3, 1 << 40], dtype=object))) == [0, 2, 41]
    assert list(fixed.bitlen(np.array([0, 3, 1 << 40]))) == [0, 2, 41]


@pytest.mark.parametrize("n, k, seed_value, period", [(7, 6, 0x7F, 127), (9, 5, 0x1FF, 511)])
def test_lfsr_period(n, k, seed_value, period):
    bits = fixed.lfsr_bits(n, k, seed_value, 3 * period)
    assert bits[:n] == [1] * n
    assert bits[period:2 * period] == bits[:period]
    for shorter in range(1, period):
        if period % shorter == 0:
            assert bits[shorter:shorter + period] != bits[:period]


# Gram matrix

def test_gram_scaling_and_symmetry():
    rng = np.random.default_rng(3)
    real, imag = random_channels(rng, 64)
    real[:, :, 0] = -32768
    imag[:, :, 0] = -32768
    real[:, :, 1] = rng.integers(-3, 4, size=(4, 4))
    imag[:, :, 1] = rng.integers(-3, 4, size=(4, 4))
    h_re, h_im = split_channel((real, imag))
    r_re, r_im = gram(h_re, h_im)
    exact = float_gram(real, imag)

    diagonal = np.diagonal(r_re, axis1=-2, axis2=-1)
    assert np.all(diagonal < 1 << 17) and np.all(diagonal >= 0)
    assert np.all(np.abs(r_re) <= 1 << 17) and np.all(np.abs(r_im) <= 1 << 17)
    assert np.array_equal(r_re, np.swapaxes(r_re, -1, -2))
    assert np.array_equal(r_im, -np.swapaxes(r_im, -1, -2))

    # Small channels keep every bit
    assert np.array_equal(r_re[1], exact[1].real.astype(np.int64))
    assert np.array_equal(r_im[1], exact[1].imag.astype(np.int64))

    # Large ones are the exact matrix floored by 2^e
    for subcarrier in (0, 5, 40):
        top = int(np.max(np.diagonal(exact[subcarrier].real)))
        exponent = max(0, top.bit_length() - 17)
        upper = np.triu_indices(4)
        assert np.array_equal(r_re[subcarrier][upper], exact[subcarrier].real.astype(np.int64)[upper] >> exponent)
        assert np.array_equal(r_im[subcarrier][upper], exact[subcarrier].imag.astype(np.int64)[upper] >> exponent)


# Power step

def test_step_converges_to_svd_direction():
    rng = np.random.default_rng(5)
    real, imag = random_channels(rng, 256)
    exact = float_gram(real, imag)
    values, vectors = np.linalg.eigh(exact)
    separated = values[:, -2] / values[:, -1] < 0.6
    assert np.count_nonzero(separated) > 50

    r_re, r_im = gram(*split_channel((real, imag)))
    v_re = np.zeros((256, 4), dtype=np.int64)
    v_im = np.zeros((256, 4), dtype=np.int64)
    for _ in range(40):
        v_re, v_im, _ = step(r_re, r_im, v_re, v_im, 0)
    v = (v_re + 1j * v_im) / (1 << 14)
    alignment = np.abs(np.sum(np.conj(vectors[:, :, -1]) * v, axis=-1)) / np.linalg.norm(v, axis=-1)
    assert np.min(alignment[separated]) > 0.9999
    assert np.all(np.abs(np.linalg.norm(v, axis=-1) - 1.0) < 4e-4)


def test_seed_rule():
    zero_r = np.zeros((4, 4), dtype=np.int64)
    for stream in range(8):
        expected_re, expected_im = seed(stream)
        unit = np.array([1, 1j, -1, -1j])[(np.arange(4) * (stream % 4)) % 4] * (1 << 13)
        assert np.array_equal(expected_re + 1j * expected_im, unit)

        # Zero R from a unit vector, and a zero vector on a full R
        v_re, v_im, seeded = step(zero_r, zero_r, *seed(stream ^ 1), stream)
        assert seeded and np.array_equal(v_re, expected_re) and np.array_equal(v_im, expected_im)
        full_re, full_im = gram(*split_channel(random_channels(np.random.default_rng(stream), 1)))
        v_re, v_im, seeded = step(full_re[0], full_im[0], np.zeros(4, np.int64), np.zeros(4, np.int64), stream)
        assert seeded and np.array_equal(v_re, expected_re) and np.array_equal(v_im, expected_im)

    # Threshold: a largest component of 16 bits steps, one of 15 bits seeds
    r_re = np.diag([2, 0, 0, 0]).astype(np.int64)
    v_im = np.zeros(4, dtype=np.int64)
    _, _, seeded = step(r_re, zero_r, np.array([16384, 0, 0, 0]), v_im, 0)
    assert not seeded
    _, _, seeded = step(r_re, zero_r, np.array([16383, 0, 0, 0]), v_im, 0)
    assert seeded
    _, _, seeded = step(r_re, zero_r, np.array([-16384, 0, 0, 0]), v_im, 0)
    assert not seeded


def test_cold_start_and_masked_frame_flags():
    rng = np.random.default_rng(9)
    channel = random_channels(rng, 32)
    engine = Precoder(0, 32)
    first = engine.run_frame(channel)
    assert all(flag for _, flag in first.values())
    second = engine.run_frame(channel)
    assert not any(flag for _, flag in second.values())
    masked = engine.run_frame((np.zeros_like(channel[0]), np.zeros_like(channel[1])))
    for (stream, _), (values, flag) in masked.items():
        seed_re, seed_im = weights(*seed(stream))
        assert flag and values == tuple(int(x) for pair in zip(seed_re, seed_im) for x in pair)


def test_hub_new_site_starts_from_seed():
    rng = np.random.default_rng(10)
    engine = Precoder(1, 16)
    channel = random_channels(rng, 16)
    for frame in range(3):
        engine.run_frame(channel, frame, 0, 0x01)
    records = engine.run_frame(channel, 3, 0, 0x01)
    assert len(records) == 16 and not any(flag for _, flag in records.values())

    # Site 0 leaves and comes back: cleared, so it seeds even with its pilots present
    engine.run_frame(channel, 4, 1, 0x02)
    records = engine.run_frame(channel, 5, 0, 0x03)
    assert len(records) == 32
    assert all(records[(0, subcarrier)][1] for subcarrier in range(16))
    assert not any(records[(1, subcarrier)][1] for subcarrier in range(16))
    records = engine.run_frame(channel, 6, 2, 0x03)
    assert not any(records[(0, subcarrier)][1] for subcarrier in range(16))


def test_masked_chain_has_zero_weight():
    rng = np.random.default_rng(12)
    real, imag = random_channels(rng, 32)
    engine = Precoder(0, 32)
    engine.run_frame((real, imag))
    real[2] = 0
    imag[2] = 0
    records = engine.run_frame((real, imag))
    for values, flag in records.values():
        assert not flag and values[4] == 0 and values[5] == 0


def test_zero_chain_rule():
    rng = np.random.default_rng(13)
    real, imag = random_channels(rng, 24)
    real[1] = 0
    imag[1] = 0
    real[3] = 0
    imag[3] = 0
    imag[3, 2, 17] = -1
    assert zero_chains(*split_channel((real, imag))) == 0b0010

    # Words beyond NUSED do not count
    real[0] = 0
    imag[0] = 0
    real[0, 3, 20] = 1
    assert zero_chains(*split_channel((real, imag))) == 0b0010
    assert zero_chains(*(part[:16] for part in split_channel((real, imag)))) == 0b1011

    # Point-to-point needs no mask, its R already has the zero row
    r_re, r_im = gram(*split_channel((real, imag)))
    v_re, v_im = seed(1)
    plain = step(r_re, r_im, v_re, v_im, 1)
    masked = step(r_re, r_im, v_re, v_im, 1, 0b0010)
    assert all(np.array_equal(a, b) for a, b in zip(plain, masked))


def test_hub_masked_chain_renormalized():
    """A chain masked outside a site's pilot frame: zero weight at the site's next step."""
    _, variant, plan, drop, edge_seed = next(case for case in gen_precoder_cases.CASES if case[0] == "hub_mask")
    frames = gen_precoder_cases.build_channels(plan, variant, drop, edge_seed)
    engine = Precoder(1, 192)
    for index, ((_, _, pilot, active, rule), channel) in enumerate(zip(plan, frames)):
        stored = [engine.grams[site][0].copy() for site in range(8)]
        vectors = [tuple(part.copy() for part in engine.vectors[site]) for site in range(8)]
        mask = {5: 0b0100, 6: 0b0101, 7: 0b1000, 8: 0b1111, 9: 0b0010, 10: 0b1000}.get(index, 0)
        assert zero_chains(*(part[:192] for part in split_channel(channel))) == mask, rule
        result = engine.frame_vectors(channel, pilot, active)
        if index == 8:
            assert all(np.all(seeded) for _, _, seeded in result.values())
        if index not in (5, 6):
            continue

        # Frame 5 is no active site's pilot frame, frame 6 is site 0's
        for site, (v_re, v_im, seeded) in result.items():
            chains = [chain for chain in range(4) if mask >> chain & 1]
            running = [chain for chain in range(4) if not mask >> chain & 1]
            stepped = ~seeded
            assert np.count_nonzero(stepped) > 150, site
            assert not np.any(v_re[stepped][:, chains]) and not np.any(v_im[stepped][:, chains])
            w_re, w_im = weights(v_re, v_im)
            assert not np.any(w_re[stepped][:, chains]) and not np.any(w_im[stepped][:, chains])
            norm = np.sqrt(np.sum(v_re[stepped][:, running].astype(float) ** 2
                                  + v_im[stepped][:, running].astype(float) ** 2, axis=-1))
            assert np.max(np.abs(norm / (1 << 14) - 1.0)) < 4e-4, site
            if site == pilot:
                continue

            # The site's own R still carries the chain, so without the mask it keeps weight
            assert np.count_nonzero(np.all(np.any(stored[site][:, chains, :] != 0, axis=-1), axis=-1)) > 150
            r_re, r_im = engine.grams[site]
            old_re, old_im, _ = step(r_re, r_im, *vectors[site], site)
            assert np.count_nonzero(np.any((old_re[:, chains] != 0) | (old_im[:, chains] != 0), axis=-1)) > 150

        # Site 1 had a channel on chain 2 alone at subcarrier 6 and seeds there
        if index == 5:
            assert result[1][2][6]


# Deflation

def test_deflation_orthogonality():
    rng = np.random.default_rng(4)
    for _ in range(200):
        vectors = []
        for _ in range(2):
            v = rng.normal(size=4) + 1j * rng.normal(size=4)
            v = np.rint(v / np.linalg.norm(v) * (1 << 14))
            vectors.append((v.real.astype(np.int64), v.imag.astype(np.int64)))
        (v0_re, v0_im), (v1_re, v1_im) = vectors
        out_re, out_im = deflate(v1_re, v1_im, v0_re, v0_im)
        v0 = v0_re + 1j * v0_im
        v1 = out_re + 1j * out_im
        assert abs(np.vdot(v0, v1)) / (1 << 28) < 5e-4


# Reciprocal square root

def test_rsqrt_table_against_formula():
    table = rsqrt_table()
    for index in range(32, 128):
        value = int(table[index])
        # T = round(2^19 / sqrt(2 idx + 1)), checked in integers
        odd = 2 * index + 1
        assert (2 * value - 1) ** 2 * odd <= 1 << 40 < (2 * value + 1) ** 2 * odd
    assert int(table[32]) == 65030 and int(table[127]) == 32832


def test_rsqrt_accuracy():
    rng = np.random.default_rng(6)
    norms = np.concatenate([rng.integers(1 << 30, 1 << 35, size=20000),
                            np.array([1 << 30, (1 << 32) - 1, 1 << 32, (1 << 34) - 1, 1 << 34, (1 << 35) - 1])])
    y1, p = rsqrt(norms)
    relative = y1.astype(float) * np.sqrt(norms.astype(float)) / 2.0 ** (31 + p) - 1.0
    assert np.max(np.abs(relative)) < 3e-4


# Physical check

def test_reciprocity_single_port_column():
    gain_db, alignment = gain_report.reciprocity_check()
    assert abs(gain_db - 6.0206) < 0.02
    assert alignment > 0.9999


def test_exact_dft_column_holds_stream0_on_seed():
    column = np.array([1, 1j, -1, -1j]) * 4000
    channel = np.zeros((4, 4, 16), dtype=complex)
    channel[:, 0, :] = column[:, None]
    engine = Precoder(0, 16)
    for _ in range(3):
        records = engine.run_frame(channel)
    seed_re, seed_im = weights(*seed(0))
    assert records[(0, 0)] == (tuple(int(x) for pair in zip(seed_re, seed_im) for x in pair), True)


# Weight FIFO entries

def test_entry_packing():
    values = (-2048, 2047, 0, -1, 1, 1024, -1024, 5)
    word = pack_record(5, 207, values, True)
    assert word >> 108 == 0
    assert word >> 84 & 0xFFF == 0x800 and word & 0xFFF == 5
    assert unpack_entry(word) == (True, 5, 207, values)
    assert pack_marker(START_MARKER, 0x1234) == (0xFE << 96) | 0x1234
    assert unpack_entry(pack_marker(END_MARKER, 0xFFFF))[:3] == (False, 0, 0xFF)


# Committed test vectors

def test_cases_match_generator(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(MODEL, "gen_precoder_cases.py"),
                             "--output", str(tmp_path)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    committed = os.path.join(ROOT, "tests", "cases", "precoder")
    names = sorted(name for name in os.listdir(tmp_path) if name.endswith(".hex"))
    assert len(names) == 15
    for name in names:
        assert filecmp.cmp(os.path.join(committed, name), os.path.join(tmp_path, name), shallow=False), name


# Gain loss against SVD

@pytest.mark.parametrize("variant, nused", gain_report.CONFIGURATIONS)
def test_gain_loss_within_limit(variant, nused):
    results = gain_report.configuration_results(variant, nused)
    means = gain_report.means(results)
    assert set(means) == ({"cold", "rayleigh", "masked", "new_site"} if variant else {"cold", "rayleigh", "masked"})
    for case, mean in means.items():
        assert mean <= gain_report.LIMIT_DB, "%s: mean loss %.3f dB" % (case, mean)
    steady = results["cold"][:, gain_report.STARTUP_FRAMES:]
    assert np.mean(steady) < 0.02


def test_gain_report_runs(tmp_path):
    output = tmp_path / "gain.txt"
    result = subprocess.run([sys.executable, os.path.join(MODEL, "gain_report.py"), "--frames", "16", str(output)],
                            capture_output=True, text=True, timeout=170)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert text == result.stdout
    for heading in ("Cold start, every site active", "Start-up transient", "Rayleigh channels",
                    "Every chain masked in frame 8", "Hub site 7 assigned in frame 8", "Reciprocity check",
                    "Requirement:"):
        assert heading in text, heading
    rows = [line for line in text.splitlines() if line.startswith(("point-to-point, ", "hub, "))]
    assert len(rows) == 4 * 4 + 2
