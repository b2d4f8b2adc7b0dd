# Rejoin measurements on the model channels, 2026-12-21

Command: `python3 model/rejoin_study.py` (100 streams per SNR, 57 s), on the working tree on top of e7d5849.

Each stream has random converter skews of 0 to 3 samples per chain, a random common fractional
arrival and its own model channel (line of sight on two polarizations, K = 10 dB, scatter on taps 0
to 7). The serving beam points straight at the remote, so the SNR is that of a chain whose channel
has unit power. The correlators run on the converter samples without frequency offset or DC. A
measurement counts as right when it gives the same whole-sample lag as the same stream at 90 dB.

## Cause of the present failure

The pilot-symbol cross-correlation finds the right lag (as the clean stream) in 99.7% of tries at
192 used subcarriers and 20 dB, but the ratio of the best lag to the second is below 2 in a third
of them (median 2.36, 5th percentile 1.19), at every SNR. The ratio is a property of the pulse: with
192 of 256 bins used, the main lobe of X(l) is about 1.3 samples wide, so a peak that falls between
two lags leaves both near 0.6 of a centred peak. The factor-of-two test rejects those whatever the
SNR. At 32 used subcarriers the lobe is about 8 samples wide, the best and second lags differ by 2%
(median ratio 1.02) and even the lag itself follows the noise (the same as the clean stream in 1,054
of 1,200 tries at 20 dB), so no test on X(l) can pass there.

```
192 used, pilot X(l), symbols 1 to 4
  SNR dB  tries  same lag as clean  lag = skew  best/second p5  median  X/P p1  median
    15.0   1200               1189        1150            1.19    2.35   0.509   0.971
    20.0   1200               1196        1149            1.19    2.36   0.591   1.003
```

## Own peaks

Both chains of a pair are detected in 280 of 300 pairs at 15 dB and 296 at 30 dB, and 186 at 6 dB.
Every detected pair gives the clean lag except where the clean difference of offsets lies within
2/16 of a half sample (1 to 3 pairs per SNR), where either rounding is as good. With the review's
conditions (both peaks sharp, the difference within 4/16 of a whole sample) about 78% of the pairs
are usable, and they are a whole sample off the converter skew half as often as all detected pairs.

```
192 used, own peaks, pairs with chain 0
  SNR dB  pairs  both detected  same lag as clean  other lag, half-sample tie  lag = skew  usable  usable, lag = skew
    10.0    300            243                241                           2         238     218                 216
    15.0    300            280                277                           3         272     234                 231
    30.0    300            296                295                           1         279     235                 231
```

## Pilot acceptance test

We compared the factor-of-two test with a level test (2 mag(X(l*)) >= the chain's own body sum of
|Re| + |Im|), a bend test (2 (2 m0 - mm - mp) >= m0) and a parabolic fraction of the magnitudes
around l* (|q| <= 4, 5 or 6 sixteenths, l* not at the edge). Alone, each of the new tests lets noise
through at 15 dB. Together they reject every measurement at 32 used subcarriers and, at 192, accept
96.7% at 15 dB with none wrong.

```
accepted / lag not the clean one / lag not the skew (1,200 tries)
  SNR dB           twice       level 1/2          frac 5        bend 1/2    f5 b1/2 l1/2
    10.0         785/0/0      1128/11/28      1166/11/35      1182/19/42       1106/2/16
    15.0         800/0/1       1188/8/42       1172/2/34       1179/6/36       1160/0/29
    20.0         795/0/1       1199/3/50       1176/0/36       1186/2/42       1171/0/35
```

Decision: the pilot fallback accepts l* when l* is inside -3..3, 2 mag(X(l*)) >= P, 2 (2 m0 - mm -
mp) >= m0 and 16 |mp - mm| < 6 * 2 (2 m0 - mm - mp) (a fraction of at most 5/16). The rejoin is
stated from 15 dB on the serving beam at 192 used subcarriers, where every accepted measurement of
this run was right. At 10 dB two pilot measurements were wrong. In the short configuration (32 used)
only the preamble measures a returning chain.

## Rejoin on the model

`tests/test_model_rejoin.py` then ran 204 returns of chains 1 to 3 at 15 dB on four model channels at
192 used subcarriers, spread over the frame, each with a new converter latency. 152 were measured on
the preamble and 52 on pilot symbols (32, 10, 9 and 1 on symbols 1 to 4). Every one had its delay
within 9,297 samples of running again, 9,804 cycles with the longest bring-up. One return, on
symbol 4 of channel 3, was set one sample off: on that channel chain 0's path from remote port 3 is a
sample late, so every chain reads one sample early against it on that symbol.

## What this run does not show

Against the converter skew, 2.5% of accepted pilot lags and 1.5% of usable own-peak pairs are a
whole sample off at every SNR. In those streams one chain's line of sight nearly cancels between the
two polarizations and a scatter tap one sample later carries as much power, so the strongest path is
late. The pilots come from four different remote ports, so the pilot and the preamble can disagree on
it. About 2.5% of pilot measurements are rejected even at 30 dB (peaks close to a half sample), so a
chain whose only remaining symbol is rejected waits for the next preamble. The study uses one static
channel per stream, no frequency offset and no DC, and the correlators without the front end.
