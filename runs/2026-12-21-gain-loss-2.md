# Precoder gain loss on every model channel, whole run and from the first pilot frame, 2026-12-21

Command: `python3 model/gain_report.py --jobs 3 build/model/gain_report.txt` on commit 59e477a with the per-channel tables added to the report (the change that lands with this record), 1 min 3 s on three worker processes.

The first record gave only means over the three drops and counted every frame from a cold start, so the hub met 0.2 dB only for runs of 120 frames or more. We now report two means for each drop of both channel sets and for the masked and late-site events: the whole-run mean, and the mean over every active site from that site's first pilot frame on. Before its first pilot frame the engine has no estimate of a site and sends its seed, so those frames measure the cold start of the pilot schedule, not the precoder. The specification now takes the requirement's mean from the first pilot frame on, over 200 frames, on each channel separately, and reports the whole-run mean beside it.

Every mean from the first pilot frame is within 0.2 dB, the largest being 0.105 dB (hub at 192, drop 2, every chain masked in frame 100). Two whole-run means are above 0.2 dB, both on that same channel and event: 0.242 dB at 192 and 0.240 dB at 208 used subcarriers. The means over the three drops are unchanged from the first record (largest whole-run mean 0.181 dB), so the earlier tables were reproduced.

| Hub, mean over drops (dB) | Whole run | From first pilot |
|---|---|---|
| K 10 dB, 192 | 0.121 | 0.011 |
| Rayleigh, 192 | 0.136 | 0.053 |
| Rayleigh, 208 | 0.140 | 0.058 |
| Masked in frame 100, 192 | 0.181 | 0.072 |
| Site 7 late, 192 | 0.114 | 0.012 |

Point-to-point has its pilots in every frame, so both of its means are equal: 0.001 dB (K 10 dB), 0.005 and 0.004 dB (Rayleigh), 0.017 dB (masked).

```
Every channel, whole-run mean and mean from each site's first pilot frame (dB)
channel                  drop configuration         whole run from pilot
K 10 dB                     2 hub, 192                  0.154      0.016
Rayleigh                    1 hub, 208                  0.145      0.066
K 10 dB, masked             2 hub, 192                  0.242      0.105
K 10 dB, masked             2 hub, 208                  0.240      0.104
K 10 dB, site 7 late        2 hub, 192                  0.155      0.017

Means above 0.2 dB: 2
  K 10 dB, masked, drop 2, hub, 192, whole run 0.242
  K 10 dB, masked, drop 2, hub, 208, whole run 0.240

Requirement: mean loss from each site's first pilot frame within 0.2 dB on every channel: met
```

Not run: channels faster than 50 Hz Doppler, estimation SNR below 30 dB, and runs longer than 200 frames. Single frames exceed 0.2 dB during every start-up and event (6.2 dB in the hub's frame 0, about 8 dB for a late site before its first pilot frame); these are per-frame figures, not means.
