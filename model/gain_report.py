#!/usr/bin/env python3
"""Precoder gain loss of the bit-exact model against double-precision SVD."""

import argparse
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bte_model import channels  # noqa: E402
from bte_model.precoder import CHAINS, SITES, Precoder, weights  # noqa: E402
from bte_model.sequences import FULL, FULL_192  # noqa: E402

FRAMES = 200
STARTUP_FRAMES = 10
EVENT_FRAME = 100
EVENT_WINDOW = 10
NEW_SITE = 7
DROPS = (1, 2, 3)
CONFIGURATIONS = tuple((variant, config.nused) for variant in (0, 1) for config in (FULL_192, FULL))
LIMIT_DB = 0.2


def delivered_power(true_channel, w_re, w_im):
    """w^H R w / w^H w on the true channel, R = conj(H H^H), per subcarrier."""
    h = np.moveaxis(true_channel, -1, 0)
    w = w_re.astype(float) + 1j * w_im.astype(float)
    norm = np.sum(np.abs(w) ** 2, axis=-1)
    # H^T w is what the remote ports receive.
    received = np.einsum("scp,sc->sp", h, w)
    power = np.sum(np.abs(received) ** 2, axis=-1)
    return np.where(norm > 0, power / np.where(norm > 0, norm, 1.0), 0.0)


def eigenvalues(true_channel):
    """Eigenvalues of R per subcarrier, largest first (squared singular values of H^T)."""
    h = np.moveaxis(true_channel, -1, 0)
    return np.linalg.svd(h, compute_uv=False) ** 2


def loss_db(ideal, delivered):
    return 10.0 * np.log10(ideal / np.maximum(delivered, ideal * 1e-12))


def site_of(frame):
    return frame % SITES


def stream_powers(true_channel, vectors):
    """Delivered power of both streams, stream 1 projected orthogonal to stream 0.

    Without the projection two nearly parallel cold-start vectors would
    together deliver more than the two largest eigenvalues.
    """
    w0 = _unit(*weights(*vectors[0][:2]))
    w1 = _unit(*weights(*vectors[1][:2]))
    w1 = w1 - np.sum(np.conj(w0) * w1, axis=-1, keepdims=True) * w0
    w1 = w1 / np.maximum(np.linalg.norm(w1, axis=-1, keepdims=True), 1e-12)
    return sum(delivered_power(true_channel, w.real, w.imag) for w in (w0, w1))


def _unit(w_re, w_im):
    w = w_re.astype(float) + 1j * w_im.astype(float)
    return w / np.maximum(np.linalg.norm(w, axis=-1, keepdims=True), 1e-12)


def run_point_to_point(nused, drop, frames=FRAMES, masked_frame=None, channel_options=None):
    return simulate_point_to_point(nused, drop, frames, masked_frame, channel_options)[:2]


def simulate_point_to_point(nused, drop, frames=FRAMES, masked_frame=None, channel_options=None):
    """Loss per frame, None, and the mean from the first pilot frame, which is frame 0 here."""
    link = channels.point_to_point(drop, nused, **(channel_options or {}))
    engine = Precoder(0, nused)
    per_frame = []
    for frame in range(frames):
        true = link.true_channel()
        estimate = link.estimate(true)
        if frame == masked_frame:
            estimate = (np.zeros_like(estimate[0]), np.zeros_like(estimate[1]))
        vectors = engine.frame_vectors(estimate)
        ideal = eigenvalues(true)
        per_frame.append(np.mean(loss_db(ideal[:, 0] + ideal[:, 1], stream_powers(true, vectors))))
        link.advance()
    per_frame = np.array(per_frame)
    return per_frame, None, float(np.mean(per_frame))


def run_hub(nused, drop, frames=FRAMES, masked_frame=None, new_site_frame=None, channel_options=None):
    return simulate_hub(nused, drop, frames, masked_frame, new_site_frame, channel_options)[:2]


def simulate_hub(nused, drop, frames=FRAMES, masked_frame=None, new_site_frame=None, channel_options=None):
    """Loss per frame, the new site's loss, and the mean from each site's first pilot frame.

    The last counts a site's loss from the first frame in which it is both
    active and the pilot site, so a seed sent before any pilot of that site
    is left out.
    """
    sites = channels.hub_sites(drop, nused, **(channel_options or {}))
    engine = Precoder(1, nused)
    per_frame = []
    new_site_loss = []
    piloted = set()
    after_pilot = []
    for frame in range(frames):
        active = 0xFF
        if new_site_frame is not None and frame < new_site_frame:
            active &= ~(1 << NEW_SITE)
        pilot = site_of(frame)
        if active >> pilot & 1:
            piloted.add(pilot)
        trues = [site.true_channel() for site in sites]
        estimate = sites[pilot].estimate(trues[pilot])
        if frame == masked_frame:
            estimate = (np.zeros_like(estimate[0]), np.zeros_like(estimate[1]))
        vectors = engine.frame_vectors(estimate, pilot, active)
        losses = {}
        for site, (v_re, v_im, _) in vectors.items():
            ideal = eigenvalues(trues[site])[:, 0]
            losses[site] = np.mean(loss_db(ideal, delivered_power(trues[site], *weights(v_re, v_im))))
        per_frame.append(np.mean(list(losses.values())))
        after_pilot.extend(loss for site, loss in losses.items() if site in piloted)
        if new_site_frame is not None and frame >= new_site_frame:
            new_site_loss.append(losses[NEW_SITE])
        for site in sites:
            site.advance()
    return (np.array(per_frame), np.array(new_site_loss) if new_site_frame is not None else None,
            float(np.mean(after_pilot)))


def run(variant, nused, drop, **options):
    if variant == 0:
        return run_point_to_point(nused, drop, **options)
    return run_hub(nused, drop, **options)


def simulate(task):
    """One run for a worker: (variant, nused, drop, options) to simulate_*'s three results."""
    variant, nused, drop, options = task
    if variant == 0:
        return simulate_point_to_point(nused, drop, **options)
    return simulate_hub(nused, drop, **options)


def reciprocity_check(frames=3):
    """Stream 0 against a single port whose column is [1, j, -1, -j].

    The estimate carries one LSB of noise. On the exact column the seeds of
    streams 0 to 2 are orthogonal to conj(column), so R V = 0 and the engine
    would hold the seed. Returns (gain over one subarray in dB, alignment of
    W0 with conj(column)).
    """
    subcarriers = 32
    column = np.array([1, 1j, -1, -1j]) * 4000
    true = np.zeros((CHAINS, 4, subcarriers), dtype=complex)
    true[:, 0, :] = column[:, None]
    rng = np.random.default_rng(7)
    engine = Precoder(0, subcarriers)
    for _ in range(frames):
        noise = rng.integers(-1, 2, size=true.shape) + 1j * rng.integers(-1, 2, size=true.shape)
        vectors = engine.frame_vectors(true + noise)
    w_re, w_im = weights(*vectors[0][:2])
    steered = delivered_power(true, w_re, w_im)
    one_subarray = np.zeros((subcarriers, CHAINS), dtype=np.int64)
    one_subarray[:, 0] = 1
    single = delivered_power(true, one_subarray, np.zeros_like(one_subarray))
    w = w_re + 1j * w_im
    target = np.conj(column) / np.linalg.norm(column)
    alignment = np.abs(np.sum(np.conj(target) * w, axis=-1)) / np.linalg.norm(w, axis=-1)
    return 10.0 * math.log10(np.min(steered) / np.max(single)), float(np.min(alignment))


def frames_to_settle(losses):
    for index in range(len(losses)):
        if np.all(losses[index:] <= LIMIT_DB):
            return index
    return None


def shortest_run(per_frame):
    """Fewest frames from cold start after which the running mean stays within the limit."""
    running = np.cumsum(per_frame) / np.arange(1, len(per_frame) + 1)
    outside = np.nonzero(running > LIMIT_DB)[0]
    if len(outside) == 0:
        return 1
    if outside[-1] == len(per_frame) - 1:
        return None
    return int(outside[-1]) + 2


CASES = ("cold", "rayleigh", "masked", "new_site")


def case_options(variant, case, frames, event):
    options = {"frames": frames}
    if case == "rayleigh":
        options["channel_options"] = {"k_factor_db": None}
    elif case == "masked":
        options["masked_frame"] = event
    elif case == "new_site":
        options["new_site_frame"] = event
    return options


def configuration_results(variant, nused, frames=FRAMES, pool=None):
    """Per-drop loss arrays of every case for one configuration.

    results[case] holds the loss per drop and frame, and
    results["from_pilot"][case] the mean of each drop from each site's first
    pilot frame on.
    """
    event = min(EVENT_FRAME, frames // 2)
    cases = [case for case in CASES if variant == 1 or case != "new_site"]
    tasks = [(variant, nused, drop, case_options(variant, case, frames, event)) for case in cases for drop in DROPS]
    outcomes = (pool.map if pool is not None else map)(simulate, tasks)
    by_case = {}
    labels = [case for case in cases for _ in DROPS]
    for case, outcome in zip(labels, outcomes):
        by_case.setdefault(case, []).append(outcome)
    results = {"event": event, "from_pilot": {}}
    for case, runs in by_case.items():
        results[case] = np.array([per_frame for per_frame, _, _ in runs])
        results["from_pilot"][case] = np.array([from_pilot for _, _, from_pilot in runs])
    if variant == 1:
        results["new_site_loss"] = np.mean([losses for _, losses, _ in by_case["new_site"]], axis=0)
    return results


def means(results):
    """Whole-run mean of every case."""
    return {key: float(np.mean(results[key])) for key in CASES if key in results}


def pilot_means(results):
    """Mean of every case from each site's first pilot frame on, the figure the requirement applies to."""
    return {key: float(np.mean(value)) for key, value in results["from_pilot"].items()}


CASE_NAMES = {"cold": "K 10 dB", "rayleigh": "Rayleigh", "masked": "K 10 dB, masked", "new_site": "K 10 dB, site 7 late"}


def name(variant, nused):
    return "%s, %d" % ("point-to-point" if variant == 0 else "hub", nused)


def report(frames=FRAMES, jobs=1):
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            everything = {configuration: configuration_results(*configuration, frames=frames, pool=pool)
                          for configuration in CONFIGURATIONS}
    else:
        everything = {configuration: configuration_results(*configuration, frames=frames)
                      for configuration in CONFIGURATIONS}
    startup = min(STARTUP_FRAMES, frames)
    lines = []
    add = lines.append

    add("Precoder gain loss against double-precision SVD (dB, bit-exact model)")
    add("")
    add("Model channels: %d frames a run, drops %s, K = %.0f dB, Doppler %.0f Hz (rho = %.6f), "
        "estimation SNR %.0f dB, level %d rms" % (
            frames, ",".join(str(drop) for drop in DROPS), channels.K_FACTOR_DB, channels.DOPPLER_HZ,
            channels.frame_correlation(), channels.ESTIMATION_SNR_DB, channels.LEVEL_RMS))
    add("Loss per frame is the mean over used subcarriers (and active sites) of 10 log10(ideal / delivered).")
    add("Shortest run is the run length from cold start beyond which the running mean stays within %.1f dB."
        % LIMIT_DB)
    add("")

    def table(title, key):
        add(title)
        add("%-20s %10s %10s %10s %10s %10s %12s %8s" % (
            "configuration", "run mean", "frame 0", "start-up", "steady", "worst", "shortest run", "verdict"))
        for configuration in CONFIGURATIONS:
            per_drop = everything[configuration][key]
            mean = float(np.mean(per_drop))
            shortest = shortest_run(np.mean(per_drop, axis=0))
            add("%-20s %10.3f %10.3f %10.3f %10.3f %10.3f %12s %8s" % (
                name(*configuration), mean, float(np.mean(per_drop[:, 0])),
                float(np.mean(per_drop[:, :startup])), float(np.mean(per_drop[:, startup:])),
                float(np.max(per_drop[:, startup:])), shortest if shortest is not None else "none",
                "met" if mean <= LIMIT_DB else "not met"))
        add("")

    table("Cold start, every site active", "cold")

    add("Start-up transient (mean over drops, frames 0 to %d)" % (startup - 1))
    add("%-20s %s" % ("configuration", " ".join("%6d" % frame for frame in range(startup))))
    for configuration in CONFIGURATIONS:
        transient = np.mean(everything[configuration]["cold"][:, :startup], axis=0)
        add("%-20s %s" % (name(*configuration), " ".join("%6.2f" % value for value in transient)))
    add("")

    table("Same, Rayleigh channels without line of sight", "rayleigh")

    event = everything[CONFIGURATIONS[0]]["event"]
    add("Every chain masked in frame %d (mean over drops)" % event)
    add("%-20s %10s %10s %10s %8s" % ("configuration", "run mean", "frame %d" % event,
                                       "next %d" % EVENT_WINDOW, "verdict"))
    for configuration in CONFIGURATIONS:
        per_drop = everything[configuration]["masked"]
        mean = float(np.mean(per_drop))
        add("%-20s %10.3f %10.3f %10.3f %8s" % (
            name(*configuration), mean, float(np.mean(per_drop[:, event])),
            float(np.mean(per_drop[:, event + 1:event + 1 + EVENT_WINDOW])),
            "met" if mean <= LIMIT_DB else "not met"))
    add("")

    add("Hub site %d assigned in frame %d (loss of that site, mean over drops)" % (NEW_SITE, event))
    window = EVENT_WINDOW + 2
    add("%-20s %10s %s %8s" % ("configuration", "run mean",
                                " ".join("%6s" % ("+%d" % frame) for frame in range(window)), "settled"))
    for configuration in CONFIGURATIONS:
        if configuration[0] != 1:
            continue
        results = everything[configuration]
        settle = frames_to_settle(results["new_site_loss"])
        add("%-20s %10.3f %s %8s" % (
            name(*configuration), float(np.mean(results["new_site"])),
            " ".join("%6.2f" % value for value in results["new_site_loss"][:window]),
            "+%d" % settle if settle is not None else "never"))
    add("")

    add("Every channel, whole-run mean and mean from each site's first pilot frame (dB)")
    add("%-22s %6s %-20s %10s %10s" % ("channel", "drop", "configuration", "whole run", "from pilot"))
    above = []
    for case in CASES:
        for configuration in CONFIGURATIONS:
            results = everything[configuration]
            if case not in results:
                continue
            for position, drop in enumerate(DROPS):
                whole = float(np.mean(results[case][position]))
                from_pilot = float(results["from_pilot"][case][position])
                label = "%s, drop %d, %s" % (CASE_NAMES[case], drop, name(*configuration))
                add("%-22s %6d %-20s %10.3f %10.3f" % (CASE_NAMES[case], drop, name(*configuration), whole,
                                                        from_pilot))
                above += ["%s, whole run %.3f" % (label, whole)] if whole > LIMIT_DB else []
                above += ["%s, from pilot %.3f" % (label, from_pilot)] if from_pilot > LIMIT_DB else []
    add("")
    add("Mean over drops%s" % ("" if frames >= 200 else " (%d frames)" % frames))
    add("%-22s %-20s %10s %10s" % ("channel", "configuration", "whole run", "from pilot"))
    for case in CASES:
        for configuration in CONFIGURATIONS:
            results = everything[configuration]
            if case not in results:
                continue
            whole, from_pilot = means(results)[case], pilot_means(results)[case]
            add("%-22s %-20s %10.3f %10.3f" % (CASE_NAMES[case], name(*configuration), whole, from_pilot))
            label = "%s, mean over drops, %s" % (CASE_NAMES[case], name(*configuration))
            above += ["%s, whole run %.3f" % (label, whole)] if whole > LIMIT_DB else []
            above += ["%s, from pilot %.3f" % (label, from_pilot)] if from_pilot > LIMIT_DB else []
    add("")
    add("Means above %.1f dB: %s" % (LIMIT_DB, "none" if not above else len(above)))
    for line in above:
        add("  " + line)
    add("")

    gain, alignment = reciprocity_check()
    add("Reciprocity check: column [1, j, -1, -j], stream 0 gain over one subarray %.2f dB, "
        "|<conj(column), W0>| = %.5f" % (gain, alignment))
    add("")

    met = not any("from pilot" in line for line in above)
    add("Requirement: mean loss from each site's first pilot frame within %.1f dB on every channel: %s" %
        (LIMIT_DB, "met" if met else "NOT MET"))
    return "\n".join(lines) + "\n", met


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="file for the text table")
    parser.add_argument("--frames", type=int, default=FRAMES, help="frames a run (%d for the report)" % FRAMES)
    parser.add_argument("--jobs", type=int, default=1, help="worker processes")
    arguments = parser.parse_args()
    text, _ = report(arguments.frames, arguments.jobs)
    sys.stdout.write(text)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
