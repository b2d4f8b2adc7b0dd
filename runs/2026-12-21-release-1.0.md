# Release 1.0, 2026-12-21

Images, full-size runs: commit f9bdcef, `make release` in a clean clone with an empty
`build/` and an empty HOME. It ran synthesis, the eight place-and-route runs (seeds 1
to 4 of both images, side by side), `make fullsize`, `make coverage` and
`make netlist-smoke` as parallel jobs and ended with `scripts/release_report.py`.
Line coverage and the netlist smoke test were run again in a second clean clone
(91c8a42 and 0a91a99), because the first run stopped on two faults of the testbench
and the smoke script, not of the RTL (below). The RTL, the constraints and the flow
script of the images are the same at f9bdcef, 91c8a42, 0a91a99 and the commit that
carries this record, so every figure here is of the RTL of release 1.0. The crossing
and hold checks were run again on the routed images with the checkers of this commit.

The committed seed is now 1 (it was 2): seed 2 of the hub fails the crossing check,
below, and seed 1 passes everything in both images.

## Images

| Image, seed | proc 100 | prec 90 | mem 125 | link 250 | reg 50 | conv 150 | Crossings | Hold (worst, ns) | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| p2p, 1 | 111.7 | 93.9 | 127.3 | 435.9 | 88.9 | 172 to 188 | 114, clean | pass, 0.039 | packed |
| p2p, 2 | 105.8 | 111.4 | 132.5 | 455.4 | 90.8 | 177 to 181 | 114, clean | **fail, -0.017 link to mem** | packed |
| p2p, 3 | 101.6 | 103.0 | 145.1 | 441.3 | 90.4 | 174 to 202 | 114, clean | **fail, -0.041 mem to link** | packed |
| p2p, 4 | 105.2 | 120.7 | **120.3** | 487.6 | 99.4 | 153 to 186 | 114, clean | **fail, -0.034 mem to link** | none |
| hub, 1 | 108.3 | 100.0 | 127.9 | 439.8 | 104.9 | 159 to 186 | 114, clean | pass, 0.039 | packed |
| hub, 2 | 101.2 | 107.3 | 150.0 | 354.4 | 89.2 | 170 to 187 | **2 problems** | pass, 0.030 | packed |
| hub, 3 | 100.3 | 106.7 | 155.1 | 444.0 | 96.1 | 167 to 189 | 114, clean | pass, 0.039 | packed |
| hub, 4 | 108.2 | 96.5 | 150.1 | 420.2 | 102.3 | 174 to 194 | 114, clean | pass, 0.039 | packed |

```
| p2p | 1 | pass | pass | pass | packed | link 435.9, mem 127.3, prec 93.9, proc 111.7, reg 88.9 |
| hub | 2 | pass | FAIL | pass | packed | link 354.4, mem 150.0, prec 107.3, proc 101.2, reg 89.2 |
FAIL: mem reset: u_clocks.mem_reset_in -> u_clocks.link_hold_TRELLIS_FF_Q.LSR 8.64 ns is over 8.00 ns
HOLD FAIL (worst -0.041 ns, mem to link)
```

Use: 55,488 (p2p) and 55,891 (hub) TRELLIS_COMB of 83,640, 43,859 and 42,929
TRELLIS_FF, 59 and 122 DP16KD, 100 MULT18X18D each. Synthesis logged no ABC
assertion (the abc9 script without `&mfs`). The point-to-point RTL of f9bdcef
synthesized with the default script logs `Abc_LitIsCompl` once and gives a netlist
that is byte for byte the one of the release (sha256 8a9864216cb3...), so use and
Fmax are unchanged by leaving `&mfs` out.

Against the committed seed and one other:

- Hub: met. Seeds 1, 3 and 4 meet every clock and hold, with a clean crossing check
  and a packed bitstream. Seed 2 meets every clock and hold, but its `mem` reset
  input reaches two reset synchronizers in 8.64 ns against the check's bound of one
  `mem` period.
- Point-to-point: every clock is met on seeds 1, 2 and 3 (seed 4 misses `mem` at
  120.3 MHz, on the host port's `mem` status bridge across the die). Hold is met on
  seed 1 only. Seed 2 misses by 0.017 ns on the link reset into the `mem`-side phase
  toggle synchronizer, and seed 3 by 0.041 ns on the link word (`word_mem` to
  `lane_bits`). Both misses are under the hold check's assumed tree and PLL-phase
  allowances (0.30 and 0.20 ns). The link word is never taken on a link edge that
  coincides with a `mem` edge, which the top-level testbench now asserts, but the
  check still times it. So the point-to-point image does not meet every clock and
  hold on a second seed.

Before and after for the clocks the work of this release was aimed at (MHz):

| Image, seed, clock | cdb9c61 | interim (4a3c6cc) | f9bdcef |
|---|---|---|---|
| p2p, 1, proc | 96.8 | 104.4 | 111.7 |
| hub, 1, proc | 96.9 | 102.6 | 108.3 |
| p2p, 1, prec | 102.1 | 71.2 | 93.9 |
| p2p, 3, prec | not run | 84.9 | 103.0 |
| p2p, 2, hold mem to link | -0.038 | not run | 0.027 |
| hub, 2, hold mem to link | -0.170 | not run | 0.030 |

The `proc` fixes (far-sample scan, registered FIFO reads, the deskew monitor's
judge stage), the precoder's own phase copy and the falling-edge phase toggle of the
link stage all held. The routed placements of the two images put the shell on the
same sites (`scripts/shell_compare.py`, below).

## Checks

| Check | Result | Commit |
|---|---|---|
| `make fullsize` | FULLSIZE FAIL, 2 runs, 4 failures (below) | f9bdcef |
| `make coverage` | COVERAGE PASS 96.7% (3,447 of 3,564 lines), 43 runs, every one passing its checks | 91c8a42 |
| `make netlist-smoke` | NETLIST SMOKE PASS: both images, logs of the netlist run identical to the RTL run, checker passes, no ABC assertion | 0a91a99 |

The first `make coverage` of the release run measured the same 96.7% but failed its
gate on `test_engine_hold`, whose checker took the newer of two frames as the dropped
one (fixed in 91c8a42, `model/check_top.py`). The first netlist smoke test failed
before simulating, because a collision scenario looks into the codebook RAM array,
which the netlist keeps in block RAM (fixed in 91c8a42: that look is left out of the
netlist build), and its log comparison printed "same as RTL" for missing logs (it now
fails on them).

The full-size runs pass every rate, every weight bit for bit over 15 frames, the SNR
reads, the beam of every sweep symbol, the strobe landing (99.8 to 110.2 ns), the pin
capture and the `prec` reset in mid-traffic, in both images. Each fails the same two
checks. The bench brings the stopped converter back a sample late, which breaks the
assumption of the kept-latency rejoin that a converter returns with the latency it
had. The chain is restored to its old delay, unmasked a sample off the other chains
at sample 82,533, and moved by the running deskew 29,266 cycles after its lane clock
returned, against one frame.

```
rejoin, clock back to corrected delay    FAIL  29266 cycles (delay 5 to 4)  [specification: 9915 cycles (within a frame)]
note: check_top: chain 2 at sample 82533 sits at air offset -2, the other chains at -1
FULLSIZE FAIL 2 runs, 4 failures
```

## Not run

Images at 208 used subcarriers. The hold check with the link word left out
(`--false-hold mem:link`) is not in the flow: it would also drop the link reset
synchronizer's release check.

## Shell of the two images

`scripts/shell_compare.py` on the routed point-to-point and hub images of each seed:
SHELL PASS on seeds 1 to 4. On seed 1, all 127 pads, 68 IOLOGIC, 18 SIOLOGIC, 3
PLLs, 4 ECLKSYNCB, 4 CLKDIVF, 4 edge-clock buffers and 11 DCCA sit on the same sites
with the same settings, and every held cell of the ten shell regions is inside its
rectangle in both images.

```
Cell type           First   Second  Same site
TRELLIS_IO            127      127        127
EHXPLLL                 3        3          3
DCCA                   11       11         11
SHELL PASS
```

## Release summary

`scripts/release_report.py` over the release images and full-size runs (f9bdcef),
the line coverage (91c8a42) and the netlist smoke test (0a91a99), committed seed 1:

```
full-size runs       FAIL 2 runs, 4 failures
line coverage        PASS 96.7%
netlist smoke test   PASS

release: hub seed 2: crossing check not clean
release: p2p: no seed other than 1 meets every clock and hold
release: full-size runs: FAIL 2 runs, 4 failures
RELEASE FAIL
```

Release 1.0 goes out with these three misses listed in the README.

