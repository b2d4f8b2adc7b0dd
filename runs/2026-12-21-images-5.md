# Images with the four correlators, first set, 2026-12-21

Source: commit 3140f3d, a clean clone in `/var/cache/caddisfly-bte/final4`. It holds
the per-chain correlators, the new deskew, the converter SPI and interrupt, the hub
precoder's masked-chain rule and the timing fixes of the fourth images.

    make -j2 synth; make -j2 images SEED=n for n = 1 to 4, side by side (eight nextpnr processes)

Seeds 2 to 4 were stopped during routing once seed 1 had shown the cause below, so only
seed 1 of each image has routed figures (MHz):

| Image | proc 100 | prec 90 | mem 125 | link 250 | reg 50 | conv 150 | Crossings | Result |
|---|---|---|---|---|---|---|---|---|
| p2p, seed 1 | **70.7** | 103.4 | 170.4 | 473.3 | 92.5 | 174 to 203 | 5 problems (naming, see below) | proc missed |
| hub, seed 1 | **68.5** | 100.3 | 159.6 | 436.9 | 99.8 | 178 to 209 | 0 problems | proc missed |

The placer's estimate of proc after placement was 51 to 59 MHz on all eight runs, against
77 MHz in the fourth images. Both routed seed-1 images fail on one path:

    p2p s1 proc: g_conv[1].u_conv.samples (read side, 7,39) -> empty and level logic
                 -> g_conv[3] level LUT (28,41) -> u_deskew.start_now (113,45) -> (84,43)
                 -> CE of a chain-1 read register (24,43)       2.21 ns logic, 11.92 ns routing
    hub s1 proc: the same from chain 0                            2.21 ns logic, 12.38 ns routing

The stream start combined the level tests of all four FIFO read sides, two at each die
edge, and its result enabled registers at both edges in the same cycle. The fix that
followed (commit cdb9c61) takes the start from a register one cycle after every chain is
ready.

Five crossings on p2p seed 1 were reported as unlisted: four lane-delay bits whose nets
synthesis had named after the converter SPI start, and the read-back address register
named after the host's address net. The rows now match on the synchronizer and the
holding register (commit 5c95614); run again on the same routed log and report, the
check gives 113 crossings and no problem on both images.

Not checked: hold (nextpnr-ecp5 checks none), seeds 2 to 4.
