# Images at the closing RTL, 2026-12-21

Source: commit cdb9c61, a clean clone in `/var/cache/caddisfly-bte/final5`. The RTL has
not changed in the later commits, which touch only the crossing check, tests and
documents. It differs from the fifth images (commit 3140f3d) in one change: the stream
start of `bte_deskew` is taken from a register.

    make -j2 synth; make -j2 images SEED=n for n = 1 to 4, side by side

Seeds 3 and 4 were stopped during placement to leave the machine to seeds 1 and 2, so
they have no figures. The crossing check inside the flow used the list of cdb9c61; it was
run again on every routed log and report with `scripts/crossing_check.py` of commit
5c95614, which matches the lane-delay and read-back address rows by their synchronizer.

| Image | proc 100 | prec 90 | mem 125 | link 250 | reg 50 | conv 150 | Crossings | Result |
|---|---|---|---|---|---|---|---|---|
| p2p, seed 1 | **96.8** | 102.1 | 150.8 | 487.8 | 100.4 | 175 to 207 | 113 checked, 0 problems | proc missed |
| p2p, seed 2 | 100.4 | 105.9 | 156.5 | 429.9 | 96.3 | 169 to 179 | 113 checked, 0 problems | every clock met, bitstream packed |
| hub, seed 1 | **96.9** | 97.8 | 140.0 | 484.7 | 95.5 | 162 to 191 | 113 checked, 0 problems | proc missed |
| hub, seed 2 | 101.1 | 108.9 | 168.6 | 481.0 | 89.6 | 169 to 200 | 113 checked, 0 problems | every clock met, bitstream packed |

Use: 54,897 (p2p) and 55,185 (hub) TRELLIS_COMB of 83,640, 43,558 and 42,628
TRELLIS_FF, 59 and 122 DP16KD, 100 MULT18X18D each.

Before and after for proc, the clock the change was made for (MHz):

| Image, seed | 3140f3d | cdb9c61 |
|---|---|---|
| p2p, seed 1 | 70.7 | 96.8 |
| hub, seed 1 | 68.5 | 96.9 |
| p2p, seed 2 | stopped | 100.4 |
| hub, seed 2 | stopped | 101.1 |

Both images meet every clock on seed 2, so the committed seed is now 2. Neither meets
every clock on a second seed. The proc paths that miss on seed 1 are:

    p2p s1: u_sync.g_own[3].u_peak_e.after -> carry chain and five LUTs of the own-peak
            compare -> far_right LSR                           2.30 ns logic, 8.02 ns routing
    hub s1: chain 3 FIFO read side (read_last, level, empty) -> u_deskew take
            -> fifo_read -> read pointer CE                    2.12 ns logic, 8.19 ns routing

The first is inside one chain's own-peak unit, which the placer spread out; registering
the compare before the span flags is the next fix. The second is the read loop between a
FIFO at the die edge and the deskew in the core; deciding each chain's read next to its
FIFO, from registered copies, is the next fix. Neither is made.

Not checked: hold (nextpnr-ecp5 checks none), seeds 3 and 4.
