"""Remote transmitter, 4x4 multipath channel and our four converters, for simulation."""

import math
from dataclasses import dataclass

import numpy as np

from . import channels
from .chanest import PILOTS
from .sequences import (BEAMS, CP_LEN, FFT_SIZE, FIRST_SWEEP_SYMBOL, SHORT, SYMBOL_LEN,
                        Config, preamble_symbol, used_bins)

SUBARRAY_ELEMENTS = 16


@dataclass
class LinkSetup:
    config: Config = SHORT
    frames: int = 3
    lead: int = 400               # stream samples before remote frame 0 starts
    tail: int = 0
    tx_rms: float = 400.0         # per component, at the converter with a unit channel
    snr_db: float = 30.0
    cfo: float = 0.0              # cycles per sample
    skew: tuple = (0, 0, 0, 0)    # extra converter delay per chain, samples
    arrival: float = 0.0          # common fractional arrival delay, samples
    silent_preambles: tuple = ()  # frames whose preamble is replaced by data
    restart: tuple = ()           # (frame, shift): the remote moves its frames from there on by shift samples
    dc: tuple = (0j, 0j, 0j, 0j)
    remote_sine: tuple = (0.21, 0.22, 0.20, 0.23)   # remote direction per subarray, sin(angle)
    sweep_enable: bool = True
    serving_symbols: tuple = ()   # (frame, symbol) sweep symbols received on the serving beam
    channel_seed: int = 1
    seed: int = 2
    identity_channel: bool = False


def codebook_sines():
    return -1.0 + (2.0 * np.arange(BEAMS) + 1.0) / BEAMS


def beam_gain(beam, remote_sine):
    """Array factor of codebook beam toward the remote, 1.0 when on target."""
    delta = remote_sine - codebook_sines()[beam]
    element = np.arange(SUBARRAY_ELEMENTS)
    return abs(np.exp(1j * math.pi * element * delta).sum()) / SUBARRAY_ELEMENTS


def serving_beam(remote_sine):
    return int(np.argmin(np.abs(codebook_sines() - remote_sine)))


def ofdm_symbol(bins_value):
    body = np.fft.ifft(bins_value)
    return np.concatenate([body[-CP_LEN:], body])


def channel_taps(setup):
    """Tap matrices [delay][chain][port] with unit mean power per chain and port."""
    if setup.identity_channel:
        taps = np.zeros((1, 4, 4), dtype=complex)
        taps[0] = np.eye(4)
        return taps
    link = channels.point_to_point(setup.channel_seed, setup.config.nused)
    taps = link.scatter * link.tap_gain[:, None, None]
    taps[0] = taps[0] + math.sqrt(link.los_power) * link._line_of_sight()
    return taps


class RemoteFrames:
    """Port signals of consecutive remote frames."""

    def __init__(self, setup, rng):
        self.setup = setup
        self.rng = rng
        config = setup.config
        self.bins = used_bins(config.nused)
        self.bin_gain = setup.tx_rms * FFT_SIZE / math.sqrt(config.nused / 2.0)

    def _pilot(self):
        values = np.zeros(FFT_SIZE, dtype=complex)
        values[self.bins] = self.bin_gain * PILOTS[:self.setup.config.nused]
        return ofdm_symbol(values)

    def _data(self):
        nused = self.setup.config.nused
        qpsk = (self.rng.choice([-1, 1], nused) + 1j * self.rng.choice([-1, 1], nused)) / math.sqrt(2)
        values = np.zeros(FFT_SIZE, dtype=complex)
        values[self.bins] = self.bin_gain * qpsk
        return ofdm_symbol(values)

    def frame(self, preamble=True):
        """Signals of ports 0 to 3 over one frame, shape (4, FRAME_LEN)."""
        config = self.setup.config
        ports = np.zeros((4, config.frame_len), dtype=complex)
        ports[0, :SYMBOL_LEN] = preamble_symbol(self.setup.tx_rms) if preamble else self._data()
        pilot = self._pilot()
        for k in range(1, config.nsym):
            port = k - 1 if k < FIRST_SWEEP_SYMBOL else 0
            ports[port, SYMBOL_LEN * k:SYMBOL_LEN * (k + 1)] = pilot

        # spare samples carry data, so the preamble prefix never follows silence
        spare = config.frame_len - SYMBOL_LEN * config.nsym
        position = SYMBOL_LEN * config.nsym
        while spare > 0:
            take = min(spare, SYMBOL_LEN)
            ports[0, position:position + take] = self._data()[:take]
            position += take
            spare -= take
        return ports


def sweep_schedule(config, frames, sweep_enable=True, serving=()):
    """Beam used on every sweep symbol of remote frames 0 .. frames-1, -1 elsewhere.

    A (frame, symbol) pair in serving is received on the serving beam and
    leaves the counter where it is.
    """
    beams = np.zeros((frames, config.nsym), dtype=int) - 1
    counter = 0
    for f in range(frames):
        for k in range(FIRST_SWEEP_SYMBOL, config.nsym):
            if (f, k) in serving:
                continue
            beams[f, k] = counter
            if sweep_enable:
                counter = (counter + 1) % BEAMS
    return beams


def generate(setup):
    """Converter streams as seen by the four capture FIFOs.

    Returns (re, im) int arrays of shape (4, L) and a dict of what was sent.
    Stream sample i of chain k is the air sample i - skew[k], so a larger skew
    means a later chain.
    """
    config = setup.config
    rng = np.random.default_rng(setup.seed)
    remote = RemoteFrames(setup, rng)

    # remote frames, one partial frame ahead so the stream starts mid-frame
    frame_count = setup.frames + 1
    ports = np.concatenate([remote.frame(f - 1 not in setup.silent_preambles) for f in range(frame_count)], axis=1)
    if setup.restart:
        # An earlier restart cuts the frame before it short, a later one pads it with data.
        frame, shift = setup.restart
        cut = (frame + 1) * config.frame_len
        if shift < 0:
            ports = np.concatenate([ports[:, :cut + shift], ports[:, cut:]], axis=1)
        elif shift > 0:
            pad = np.zeros((4, shift), dtype=complex)
            for position in range(0, shift, SYMBOL_LEN):
                take = min(SYMBOL_LEN, shift - position)
                pad[0, position:position + take] = remote._data()[:take]
            ports = np.concatenate([ports[:, :cut], pad, ports[:, cut:]], axis=1)
    ports = ports[:, config.frame_len - setup.lead:]
    ports = np.concatenate([ports, np.zeros((4, setup.tail), dtype=complex)], axis=1)
    length = ports.shape[1]

    # multipath
    taps = channel_taps(setup)
    received = np.zeros((4, length), dtype=complex)
    for c in range(4):
        for p in range(4):
            received[c] += np.convolve(ports[p], taps[:, c, p])[:length]

    def frame_start(f):
        moved = setup.restart and f >= setup.restart[0]
        return setup.lead + f * config.frame_len + (setup.restart[1] if moved else 0)

    # our beams
    beams = sweep_schedule(config, setup.frames, setup.sweep_enable, setup.serving_symbols)
    gains = np.ones((4, length))
    for c in range(4):
        serving = beam_gain(serving_beam(setup.remote_sine[c]), setup.remote_sine[c])
        gains[c] *= serving
        for f in range(setup.frames):
            for k in range(FIRST_SWEEP_SYMBOL, config.nsym):
                if beams[f, k] < 0:
                    continue
                start = frame_start(f) + SYMBOL_LEN * k
                gains[c, start:start + SYMBOL_LEN] = beam_gain(beams[f, k], setup.remote_sine[c])
    received *= gains

    # common fractional arrival, as a linear phase over the whole stream
    if setup.arrival:
        frequency = np.fft.fftfreq(length)
        received = np.fft.ifft(np.fft.fft(received, axis=1) * np.exp(-2j * math.pi * frequency * setup.arrival),
                               axis=1)

    # frequency offset, noise, DC
    n = np.arange(length)
    received *= np.exp(2j * math.pi * setup.cfo * n)
    sigma = setup.tx_rms * 10.0 ** (-setup.snr_db / 20.0)
    received += sigma * (rng.standard_normal((4, length)) + 1j * rng.standard_normal((4, length)))
    received += np.asarray(setup.dc)[:, None]

    # skew and converters
    stream = np.zeros((4, length), dtype=complex)
    for c in range(4):
        shift = setup.skew[c]
        stream[c, shift:] = received[c, :length - shift]
    conv_re = np.clip(np.rint(stream.real), -2048, 2047).astype(np.int64)
    conv_im = np.clip(np.rint(stream.imag), -2048, 2047).astype(np.int64)

    truth = {"taps": taps, "beams": beams, "frame_starts": [frame_start(f) for f in range(setup.frames)]}
    return conv_re, conv_im, truth
