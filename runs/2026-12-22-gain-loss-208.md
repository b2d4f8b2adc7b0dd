# Gain loss at 208 used subcarriers, 2026-12-22

Run on cbd9971, where `FULL` in the model is 208 and 192 is kept as `FULL_192`:

```
make model-report            # 57 s, build/model/gain_report.txt
```

The report runs the bit-exact model of both variants at 192 and 208 on every model
channel (K = 10 dB and Rayleigh, three drops each, 200 frames a run, every chain masked
in frame 100, and hub site 7 assigned late) against double-precision SVD. The raise does
not move any figure by more than 0.01 dB, except the Rayleigh hub run (0.136 to 0.140 dB
over the whole run).

| Mean over drops, dB | p2p 192 | p2p 208 | hub 192 | hub 208 |
|---|---|---|---|---|
| K 10 dB, whole run | 0.001 | 0.001 | 0.121 | 0.121 |
| K 10 dB, from each site's first pilot frame | 0.001 | 0.001 | 0.011 | 0.011 |
| Rayleigh, from first pilot frame | 0.005 | 0.004 | 0.053 | 0.058 |
| K 10 dB with a masked frame, from first pilot frame | 0.017 | 0.017 | 0.072 | 0.071 |
| K 10 dB, site 7 late, from first pilot frame | | | 0.012 | 0.012 |

```
Means above 0.2 dB: 2
  K 10 dB, masked, drop 2, hub, 192, whole run 0.242
  K 10 dB, masked, drop 2, hub, 208, whole run 0.240
Requirement: mean loss from each site's first pilot frame within 0.2 dB on every channel: met
```

Every mean from each site's first pilot frame is within 0.2 dB at 208 (largest 0.104 dB,
masked hub run, drop 2). Above 0.2 dB at 208: the whole-run mean of that masked hub run
(0.240 dB, listed), and the single-frame and start-up columns, which include the frames
before a site's first pilot frame: hub frame 0 6.22 dB, hub start-up 2.35 dB, Rayleigh
hub frame 0 4.35 dB and start-up 1.87 dB, point-to-point Rayleigh frame 0 0.39 dB, the
masked frame 100 (3.02 point-to-point, 6.33 hub) and the ten hub frames after it (0.54),
and site 7 in its first three frames after assignment (8.27 to 8.23 dB) and the fourth
(0.63 dB).
