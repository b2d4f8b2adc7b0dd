# Release 2.4

Release 2.4 mends two faults that release 2.3 listed under its known issues:

- A lane clock that stopped for 2 to 8 `proc` cycles ended before the chain's sample FIFO
  ran dry and before the heartbeat's 64 cycles, so nothing flagged it. The deskew's
  kept-latency monitor then took the level change for a dropout and moved the delay of a
  chain that stayed unmasked. The recovery now takes a `proc` cycle without a heartbeat
  move on a filling or running chain as a loss. `conv_k` runs at 1.5 times `proc`, so a
  running lane clock moves the count in every cycle, and any stop of two samples or more
  shows. The chain is lost 3 to 5 cycles after its last edge, while its FIFO still holds
  the samples written before the stop, so it is masked from its first missing sample. A
  chain that was read when it stopped also raises FIFO_ERROR.
- A SERVE_BEAM write without lock strobed as soon as the SPI master was free, and the
  strobe could land in window 1 of a new lock's first frame, which was then handed over.
  Every strobe now names the 16 samples over which it can switch the array
  (`s + L + 8` to `s + L + 23`). `bte_window` tags a window holding any of them (bit 19),
  the FFT keeps the bit over the window, and the channel estimate hands nothing over from
  a frame with such a pilot window and writes no SNR entry from such a sweep window.

The release commit is f4aa09b. Commits after it add tests, the checker's strobe rule, two
listed failures and documents.

## Tests before and after

The tests were written from the fault report and run on 4e43ea8 (release 2.3's RTL) and
then on the mends.

| Test | 4e43ea8 | Mends |
|---|---|---|
| `test_short_lane_stop_is_flagged_and_dropped`, p2p 2, 4, 6, 8 cycles, hub 2, 8 | fail: STATUS `00700001` for `00704441`, IRQ_STATUS `00000000` for `00000444`, DESKEW moved (`7ba8` for `75a8` after 6 cycles), 146 unmasked samples from across the gap (p2p, 6 cycles) | pass, chain masked 8 samples after the stop, no wrong sample |
| the same, p2p 12, 30, 100 cycles, hub 30 | pass | pass |
| `test_lane_stop_in_pilot_window`, 6 cycles at b0 + 644, p2p and hub | fail: 234 unmasked samples of chain 2 six samples off its stream | pass |
| `test_host_masked_lane_stop_sets_lane_error_alone` | fail: STATUS `00700041` for `00700441`, no interrupt source | fail, listed: flags right, restore skipped |
| `test_host_mask_fill_raises_nothing` | fail on the alignment check | fail, listed: no flag, chain a sample off for about 130 samples |
| `test_relock_serve_strobe_in_window_one`, strobe leaving at b0 + 271 and on the pad at b0 + 287, p2p and hub | fail: "frame 8 was handed over, but a strobe at 258715.0 ns (x 25844, b0 + 271) switched the array in its window 1" | pass: frame 8 hands nothing over, the link carries frames 0 to 7 and 9 to 12, frames 9 and 10 with their own weights |

The checker now judges every strobe of every top-level run by where it switches the
array, and its new rules fail on made-up schedules (`tests/test_top_relock.py`). `make
test` on f4aa09b with the tests of 2.3: 609 tests, 606 passed, 3 failed, all three
listed. The two new failures above fail on a rejoin rule that predates the mends and are
listed with their reasons.

## Layout, f4aa09b

`make release` in a clean clone with an empty `build/` and an empty HOME, 88.7 minutes,
with a test run of four files beside it for part of the time. Both variants were placed
and routed anew, and no ECO was made.

| Image | Seed | Every clock | Crossings | Hold | Bitstream | MHz |
|---|---|---|---|---|---|---|
| p2p | 1 | pass | pass (118) | 0.039 ns | packed | link 379.7, mem 143.3, prec 116.6, proc 109.8, reg 95.5, conv 175.3 lowest |
| p2p | 2 | pass | pass (118) | 0.039 ns | packed | link 370.4, mem 145.1, prec 128.0, proc 107.2, reg 99.9, conv 175.1 lowest |
| p2p | 3 | proc 95.3 | pass (118) | 0.039 ns | none | link 363.1, mem 143.2, prec 120.5, reg 95.5, conv 182.4 lowest |
| p2p | 4 | pass | pass (118) | 0.039 ns | packed | link 443.3, mem 143.9, prec 128.4, proc 103.9, reg 104.3, conv 178.0 lowest |
| hub | 1 | pass | pass (118) | 0.039 ns | packed | link 439.4, mem 143.8, prec 114.9, proc 103.7, reg 100.2, conv 180.9 lowest |
| hub | 2 | proc 92.4 | pass (118) | 0.039 ns | none | link 429.6, mem 145.5, prec 114.3, reg 95.6 |
| hub | 3 | pass | pass (118) | 0.039 ns | packed | link 435.9, mem 142.7, prec 115.0, proc 110.9, reg 99.0, conv 182.9 lowest |
| hub | 4 | pass | pass (118) | 0.039 ns | packed | link 434.0, mem 143.7, prec 119.1, proc 106.7, reg 95.5, conv 186.3 lowest |

The summary ends in RELEASE PASS, since the committed seed 4 meets in both variants, and
`make` exits 2 for the two misses. Their paths, from the nextpnr logs:

    p2p s3: u_deskew.x_index[8] (22,61) -> u_sweep.new_b0 (2,5), 4.09 ns, then new_b0 -> cp_index
            adders -> room_needed, 2.59 ns logic, 7.90 ns routing
    hub s2: u_deskew.pass_done (95,56) -> ready_next (36,9), 4.83 ns, -> result_take -> preamble_take,
            1.65 ns logic, 9.16 ns routing

Neither path is in the mended logic. The first is the sweep unit's frame-strobe
arithmetic on the sample index, which now also feeds the switch span, and the second lies
inside the deskew. They were not mended. Use at 208: p2p 61,012 TRELLIS_COMB and 46,040
flip-flops, hub 61,396 and 45,681 (2.3: 60,960 and 61,259 TRELLIS_COMB), 61 and 124
DP16KD, 101 MULT18X18D.

`scripts/shell_compare.py` passes between the images of seeds 1, 2 and 4. The LPF and
the pin plan are those of release 2.3. The placement pictures in `runs/` are of seed 4.

## Full-size runs, coverage, netlist

Full-size at 208 (in the release) and at 192 (`make fullsize NUSED=192` in the same
clone): every row passes in both images except the late converter's three, which give
the listed lines exactly (10046, 11218 and 21217 cycles) at both values. At 208 the strobe lands 99.8 to 110.2 ns after the prefix start, the
chains are confirmed from sample 14,453 and 15 weight frames of each image match the
model bit for bit. The runs at 208 were checked again with the checker of the final
commit, which judges every strobe by its switch: CHECK PASS in both images, with the same
lines as the release's own check. Line coverage 96.7% (4,336 of 4,484 lines, 68 runs of
f4aa09b's tests, all passing their checks). Netlist smoke test: NETLIST SMOKE PASS. The
four-state run is in the test command.

## Not run

The receive front, the precoder and the sweep unit were not routed alone on this RTL.
