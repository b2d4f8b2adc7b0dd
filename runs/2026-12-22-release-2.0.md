# Release 2.0, 208 used subcarriers, 2026-12-22

Release commit: cbd9971. `make release` ran in a clean clone of cbd9971 with an empty
`build/` and an empty HOME, with a Python virtual environment that has NumPy, pytest and
pytest-xdist:

```
make release PYTHON=<venv>/bin/python          # 3,043 s, RELEASE_JOBS 12
```

It ran synthesis of both images at 208 and at 192 (packed, to keep 192 building), the eight
place-and-route runs at 208 (seeds 1 to 4 of both images), `make fullsize` at 208, `make
coverage` and `make netlist-smoke`, and ended with `scripts/release_report.py`. The
committed seed is 3. The RTL is that of release 1.1 with the masked-chain fix of the
precoder (zero flags from the channel estimate's frame descriptor,
`runs/2026-12-22-hub-zero-flags.md`) and 208 as the default. The same images were routed
first at 88c752f (same RTL, constraints and flow); every clock figure of the release run
is the same as there.

## Images

| Image, seed | proc 100 | prec 90 | mem 125 | link 250 | reg 50 | conv 150 | Crossings | Hold (worst, ns) | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| p2p, 1 | 106.5 | 109.1 | 150.3 | 438.0 | 100.0 | 167 to 196 | 114, clean | pass, 0.039 | packed |
| p2p, 2 | 107.6 | 119.3 | **124.0** | 349.4 | 103.6 | 178 to 200 | 114, clean | pass, 0.027 | none |
| p2p, 3 | 102.5 | 102.5 | 141.7 | 440.5 | 97.6 | 166 to 190 | 114, clean | pass, 0.039 | packed |
| p2p, 4 | 107.8 | 92.4 | 149.8 | 437.4 | 93.1 | 182 to 194 | 114, clean | pass, 0.013 | packed |
| hub, 1 | 106.6 | 101.1 | 141.5 | 437.4 | 94.7 | 179 to 198 | 114, clean | pass, 0.039 | packed |
| hub, 2 | 107.6 | 95.7 | 138.1 | 450.5 | 100.4 | 162 to 202 | 114, clean | pass, 0.039 | packed |
| hub, 3 | 108.2 | 101.7 | 157.4 | 419.5 | 104.7 | 171 to 186 | 114, clean | pass, 0.039 | packed |
| hub, 4 | 105.8 | 109.0 | 160.2 | 425.7 | 100.8 | 178 to 196 | 114, clean | pass, 0.039 | packed |

Both images meet every clock and hold with a clean crossing check and a packed bitstream
on the committed seed 3 and on seeds 1 and 4. Hub meets them on all four seeds.
Point-to-point seed 2 misses `mem` by 0.06 ns: the output of the `mem` status bridge's
reset synchronizer (`u_host.mem_bridge.destination_down_sync`) reaches the SDRAM
controller's read response flop in 8.06 ns, 7.13 ns of it routing from the host region at
the top edge to the SDRAM region at the left. Both ends are in the shell, which this
release leaves as it is, so the path is recorded and not changed. It met at 192 on every
seed (release 1.1).

Use, from the routed images of seed 3:

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| p2p, 208 | 55,673 | 43,927 | 59 | 100 |
| p2p, 192 (release 1.1) | 55,676 | 43,934 | 59 | 100 |
| hub, 208 | 56,108 | 43,016 | 122 | 100 |
| hub, 192 (release 1.1) | 55,920 | 43,004 | 122 | 100 |

The hub's 13-block SNR tables, its eight sites' tables and warm starts keep the same
EBRs in the core region (114 of 176 there), because every table and store is sized at 256
subcarrier slots.

## Shell untouched

`git diff 3a304dc cbd9971 -- rtl/shell rtl/sweep constraints/` is empty (the LPF, the
floorplan script with its regions, and the shell RTL). `scripts/shell_compare.py` between
each 208 image and the release 1.1 image of the same variant and seed: SHELL PASS on all
eight pairs (pads, I/O logic, PLLs, edge clocks, dividers and DCCAs on the same sites with
the same settings, every held shell cell inside its region in both). The ID register and
the link header carry NUSED/16, so two constants of the host and link regions change with
the raise, as they change with VARIANT.

```
Cell type           First   Second  Same site
TRELLIS_IO            127      127        127
IOLOGIC                68       68         68
EHXPLLL                 3        3          3
DCCA                   11       11         11
SHELL PASS                                   (p2p seed 3, 192 of 3a304dc against 208)
```

## Checks

| Check | Result | Commit |
|---|---|---|
| `make fullsize` at 208 | FULLSIZE FAIL, 2 runs, 8 failures, every one listed (below) | cbd9971 |
| `make coverage` | COVERAGE PASS 96.8% (3,493 of 3,610 lines), 43 runs, 42 passing every check and the other (`drop_stop`) a listed failure; top-level runs alone 96.0% | cbd9971 |
| `make netlist-smoke` | NETLIST SMOKE PASS: logs of both netlist runs identical to the RTL runs, checker passes, no ABC assertion | cbd9971 |
| `tests/test_four_state.py` | 3 passed (in `.ci/run`) | cbd9971 |
| 192 kept | both images synthesized and packed at 192 in the release; lint at 192 in CI | cbd9971 |
| Hub at 208 with a chain masked, `frame_go` every 9,000 `prec` cycles | CRC word 93.96 us after `frame_go` (103.25 us with the scan of release 1.1), `tests/test_prec_link_208.py` | cbd9971 |
| Precoder cycles on each of the four `frame_go` phases | p2p 5,917 to 5,920, hub 6,717 to 6,720 with or without a masked chain, against 7,650, `tests/test_precoder_phase.py` | cbd9971 |
| Gain loss at 208 | met from each site's first pilot frame (largest 0.104 dB) | `runs/2026-12-22-gain-loss-208.md` |

The full-size runs at 208 pass every rate (PREC_CYCLES 5,918 point-to-point and 6,719 hub,
link words 2,916 and 11,652 a frame in 68.2 and 93.9 us), every weight bit for bit over 15
frames, the SNR reads of all 13 resource blocks and the noise entry, the SDRAM rate and
depth, the sweep timing, the beam of every sweep symbol, the strobe landing, the pin
capture, the `prec` reset and the unmask of a restored chain. Each image fails four listed
checks: the three of the late converter, as at 192, and the chain alignment row, because
chain 3 of the full-size stream is held a sample off its skew by the common half-sample
arrival for the whole run at 208 (`runs/2026-12-22-fullsize-208-alignment.md`).

```
chain alignment checked against the skews  FAIL  segment 0: chain 0 from sample 2822, chain 1 from sample 22822, chain 2 from sample 22822, chain 3 never confirmed
precoder cycles per frame (PREC_CYCLES)    pass  6719 (10 reads)  [specification: 6726 (no stall), schedule limit 7650 of 9000]
link words per frame                       pass  11652 (1664 records) in 15 frames, 93.9 to 93.9 us each  [specification: 11652 (1664 records) of 12500 (93.2%), under 100 us]
FULLSIZE FAIL 2 runs, 8 failures
```

## Release summary

```
| p2p | 2 | FAIL | pass | pass | none | link 349.4, mem 124.0, prec 119.3, proc 107.6, reg 103.6 |
full-size runs       FAIL 2 runs, 8 failures     (every one listed)
p2p 192 packed       pass
hub 192 packed       pass
line coverage        PASS 96.8%
netlist smoke test   PASS

RELEASE PASS
```

`make release` itself exits with status 2, because the job of point-to-point seed 2
failed (no bitstream) and the target passes on the status of every part. The summary
passes, since the committed seed and others meet everything in both images and every
failing full-size check is listed.
