# Release 2.3

Release 2.3 carries the mends of five receive-chain and sweep faults of release 2.2, and
the timing fixes that the first layout of those mends called for:

- a running chain whose sample FIFO runs empty or fills is lost at once, with FIFO_ERROR;
- LEAD reads 0 in a frame with every chain masked;
- a frame that lost its window 1 to a takeover hands nothing over, so no counter is sent
  twice and no frame mixes two frames' rows;
- the frame in which lock is lost keeps the serving beam, and a new frame strobe drops the
  strobe of a beam select timed for the old frame;
- a sweep window is written to the SNR tables only when its slot strobed its beam.

Both runs used `make release` in a clean clone with an empty `build/` and an empty HOME,
and `make fullsize NUSED=192` in the same clone afterwards.

## First layout, 1736d43

The mends alone, 105 minutes, with the full test run and six other jobs on the machine.

| Image | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| p2p | conv_1 133.2 MHz | met, proc 102.2 | conv_1 144.5 MHz | mem 120.0 MHz |
| hub | not routed in 6,000 s | not routed in 6,000 s | proc 99.8 MHz | proc 93.2 MHz |

The reports gave three causes, none in the mended logic:

    p2p s3: write_gray (8,21) -> full compare, 4 LUTs -> do_write (12,47) -> write_gray CE (8,21), 5.62 ns routing
    hub s3: p_value (110,62) -> MULT18X18D (45,58) -> p_product (111,57), 3.46 ns logic, 6.56 ns routing
    hub s4: frame_valid (83,7) -> preamble_take (47,49) -> ... -> evidence_keep (101,55), 9.07 ns routing

- The sample FIFO's write enable sits beside its LUT RAM, which the floorplan leaves
  free, and the full compare behind it closed a loop of two long routes on `conv_k`. The
  full flag is now a register, so the loop is the flag, the enable and back. It takes a
  read pointer a cycle older than the compare did, which only holds back a write into a
  full FIFO that is being read.
- The deskew's 8 x 8 product leaves its DSP for a register at the other side of the
  core. It is registered once more before the scores, and the last term of step 26 still
  lands in step 30 of the product phase.
- The deskew shared the frame decision strobe with the windows and the alignment status.
  It now has its own kept copy in `bte_sync`.

p2p seed 4's `mem` path (the SDRAM controller to the host's capture read address across
the die, 7.58 ns of routing) was left alone, because it met on every image before.

## Release layout, 94cf28d

`make release` on 94cf28d, 105.5 minutes, then `scripts/release_report.py build --seeds
"1 2 3 4" --committed 4`:

| Image | Seed | Every clock | Crossings | Hold | Bitstream | MHz |
|---|---|---|---|---|---|---|
| p2p | 1 | pass | pass (118) | 0.039 ns | packed | link 377.6, mem 148.3, prec 115.3, proc 104.4, reg 105.9, conv 171.9 lowest |
| p2p | 2 | none | none | none | none | nextpnr stopped after 6,000 s without finishing |
| p2p | 3 | pass | pass (118) | 0.039 ns | packed | link 432.9, mem 148.1, prec 120.8, proc 108.0, reg 99.0, conv 176.7 lowest |
| p2p | 4 | pass | pass (118) | 0.039 ns | packed | link 362.6, mem 146.9, prec 125.2, proc 105.3, reg 95.2, conv 181.5 lowest |
| hub | 1 | pass | pass (118) | 0.039 ns | packed | link 435.9, mem 144.5, prec 125.0, proc 102.4, reg 101.3, conv 181.9 lowest |
| hub | 2 | pass | pass (118) | 0.020 ns | packed | link 317.7, mem 138.8, prec 123.2, proc 107.9, reg 105.4, conv 175.5 lowest |
| hub | 3 | none | none | none | none | nextpnr stopped after 6,000 s without finishing |
| hub | 4 | pass | pass (118) | 0.039 ns | packed | link 355.9, mem 144.3, prec 125.3, proc 115.1, reg 102.7, conv 160.5 lowest |

    release: p2p seed 2: no summary; nextpnr stopped after 6000 s without finishing; no crossing check; no hold check
    release: hub seed 3: no summary; nextpnr stopped after 6000 s without finishing; no crossing check; no hold check
    RELEASE FAIL

The router left p2p seed 2 at 80,381 and hub seed 3 at 66,820 overused wires after about
4,100 s of routing. Seed 3, the committed seed until now, therefore has no hub image, and
the committed seed moves to 4, which meets every clock and hold in both images, as seed 1
does. The summary fails on the two unrouted images alone. They were not run again with a
longer limit.

| Clock, lowest of the routed images | 1736d43 | 94cf28d |
|---|---|---|
| conv | 133.2 MHz (2 of 6 routed images missed) | 160.5 MHz |
| proc | 93.2 MHz (2 missed) | 102.4 MHz |
| mem | 120.0 MHz (1 missed) | 138.8 MHz |

Use: p2p 60,960 TRELLIS_COMB, 45,961 flip-flops, 61 DP16KD and 101 MULT18X18D; hub
61,259, 45,602, 124 and 101. Both images at 192 synthesize and pack.
`scripts/shell_compare.py` passes between the images of seeds 1 and 4, and could not
run on seeds 2 and 3. The LPF and the pin plan are those of release 2.2.

## Units alone

The sweep sequencer with the mended slot rules, alone at 133 MHz out of context on 2978091
(a copy with plain flops in place of the strobes' ODDRX1F cells, which do not pack out of
context): 194.6, 177.1, 174.2 and 186.9 MHz on seeds 1 to 4. The receive front and the
precoder were not routed alone again.

## Full-size runs, coverage, netlist

Full-size at 208 (in the release) and at 192 (`make fullsize NUSED=192`): every row passes
in both images except the late converter's three, which give the listed lines exactly
(10046, 11218 and 21217 cycles), so the summary takes them as listed. The strobe lands
99.8 to 110.2 ns after the prefix start, the chains are confirmed from sample 14,453 and 15
weight frames of each image match the model bit for bit. Line coverage 96.8% (4,301 of
4,443 lines, 68 runs, all passing their checks). Netlist smoke test: NETLIST SMOKE PASS.
The four-state run is in the test command: `make test` on 94cf28d, 606 passed, 3 failed,
all three listed.

Not checked: the two unrouted images, a longer router limit, and the hub precoder alone
out of context at 208.
