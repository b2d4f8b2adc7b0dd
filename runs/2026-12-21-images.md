# Images of both variants on three seeds, 2026-12-21

Source: commit 88f0be9 (RTL of a752b62, floorplan of 88f0be9), `NUSED = 192`.
Synthesis took 4 to 5 minutes per variant, then

    make -j2 images SEED=1    (and SEED=2, SEED=3 side by side)
    scripts/pnr_image.sh: nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/bte.lpf
        --pre-place constraints/floorplan.py --placer static --seed N --detailed-timing-report ...

No allow-fail or allow-unconstrained option was used. nextpnr derived every clock from
the FREQUENCY PORT constraints on ref_clk and the four lane clocks. Placement took 290 to
405 s and routing 440 to 860 s per run, one core each.

Fmax per clock (MHz) against its target:

| Image | proc 100 | prec 90 | mem 125 | link 250 | reg 50 | conv 150 | Result |
|---|---|---|---|---|---|---|---|
| p2p, seed 1 (committed) | 101.5 | 100.0 | 145.6 | 417.9 | 114.2 | 163 to 193 | every clock met, bitstream packed |
| p2p, seed 2 | 100.5 | 106.1 | **105.3** | 310.2 | 107.7 | 173 to 203 | mem missed |
| p2p, seed 3 | **94.4** | 102.3 | **118.9** | 386.8 | 111.9 | 173 to 201 | proc and mem missed |
| hub, seed 1 (committed) | **84.4** | 96.9 | 149.8 | 291.6 | 91.2 | 183 to 226 | proc missed |
| hub, seed 2 | **84.9** | 105.9 | 146.7 | 315.5 | 92.1 | 181 to 193 | proc missed |
| hub, seed 3 | **92.4** | 108.4 | 145.3 | 320.0 | 98.3 | 177 to 188 | proc missed |

Use:

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | I/O | PLL | CLKDIVF | ECLKSYNCB |
|---|---|---|---|---|---|---|---|---|
| p2p | 38,127 of 83,640 | 30,480 | 59 of 208 | 100 of 156 | 127 | 3 | 4 | 4 |
| hub | 38,402 of 83,640 | 29,549 | 122 of 208 | 100 of 156 | 127 | 3 | 4 | 4 |

Placement pictures: `2026-12-21-p2p-192-placement.png` and `2026-12-21-hub-192-placement.png` (since replaced in `runs/` by the pictures of later releases).
(seed 1; orange shell, blue proc region, magenta prec region, grey cells of no region).

## What limits the missed clocks

Every failing path is routing-bound, with 0.9 to 2.2 ns of logic and 7.5 to 10.5 ns of
routing:

    hub s1 proc: u_conv_recovery.chain_lost -> u_proc.u_front.u_deskew ... start_now ... CE
                 1.29 ns logic, 10.55 ns routing
    hub s3 proc: u_proc.u_front.u_deskew.x_valid -> locked -> frame_count CE
                 1.65 ns logic, 9.17 ns routing
    hub s2 proc: g_conv[2].u_conv.samples.write_gray_r1 -> u_deskew start_now (carry chain)
                 2.16 ns logic, 9.63 ns routing
    p2p s3 proc: u_sdram.capture.done_seen -> u_sdram.taking_sync.d
                 0.94 ns logic, 9.66 ns routing
    p2p s3 mem:  mem_rst (clock unit) -> u_sdram.capture_rst_mem LUT
                 0.86 ns logic, 7.55 ns routing

Two causes show. In the hub, the processing core is crowded by 122 EBRs and the proc
logic spreads across the whole core between the precoder's stores, so control nets of
the receive front (lock, frame counter, deskew enables) run across the die. In both
images, proc-domain logic that sits in a shell rectangle (the sample FIFO read sides at
the left and right edges, the SDRAM capture side at the bottom left) meets the core
through combinational paths, and the SDRAM's resets come unregistered from the clock
unit. The fixes that follow from this: register every proc-side FIFO level and lost
flag before the receive front uses it, give the SDRAM unit a local reset stage, and
split the core into a proc and a prec rectangle so each stays compact. None of them is
made in this run.

## Crossing check

`scripts/crossing_check.py` on the p2p seed-1 image checked 105 crossings and failed:
crossings added with the SDRAM and sweep units and the beamformer strobe outputs are not
in its list yet (70 unlisted endpoints), the frame-descriptor crossing's endpoint name
changed with the stale-frame fix, and the link-domain reset synchronizer's input arrives
4.61 to 4.69 ns after the reset source against its 4.00 ns bound. The mem-to-link data
stage itself stays inside 4 ns.

Not checked: hold, seed 4, the 208-subcarrier images.
