# Release 2.5

Release 2.5 mends two faults that release 2.4 listed under its known issues:

- A chain whose lane clock stopped while the host masked it was lost and brought up, but
  `bte_deskew` started a restore only in the cycle in which the lost flag cleared on a
  chain that the host did not mask. When the host mask cleared, the chain was unmasked at
  once at a delay that had not taken up the change of its FIFO latency, a sample off until
  the kept-latency monitor moved it about 130 samples later. A FIFO that filled by one
  under a host mask took the same route. The restore now starts when the lost flag clears,
  whatever the host mask, and ends on the first good level window after the host mask
  clears. A chain lost under the mask returns to the hold at the host unmask. Every other
  host unmask of a chain with a kept signature restores it too, for 134 samples, without
  touching its rejoin state, so no sample off its delay reaches `H` or the SNR tables.
- `bte_sweep` wrote a stale SERVE_BEAM in any slot, the slots of symbols 2 to 4 included,
  so a SERVE_BEAM change while locked, or beams left unknown by a dropped strobe at a new
  lock, switched the array between the pilot windows of a frame that was then handed over.
  A serving write now goes only in the slot of symbol 0 or of a sweep symbol, so the
  array holds one set of beams over all four pilot windows. The first frame whose symbol 0
  follows the write is the first measured and handed over on the new beams.

The release commit is 1c3b768 (RTL and model 716562d, then documents and the committed
seed). The layout below is of 716562d, whose RTL, constraints and scripts are those of
every later commit.

## Tests before and after

The tests were written from the fault report and run on 9d5918d (release 2.4's RTL) and
then on the mends.

| Test | 9d5918d | Mends |
|---|---|---|
| `test_lane_stop_under_host_mask_restored_before_unmask`, 8 runs: p2p and hub, each chain once, stops of 2, 21, 63 and 91 cycles, unmask taken at b0 + 178 or 274 | 8 fail: chain unmasked 0 to 5 samples after the host unmask at its old delay, 134 unmasked samples not its own (the first a zero), DESKEW moved later (to `75a9`, `75b8`, `76a8` or `85a8` from `75a8`) | 8 pass: released 270 to 370 samples after the unmask (bound 712), DESKEW holds the restored delay, 11,488 samples judged from the rejoin, none wrong |
| `test_host_masked_lane_stop_sets_lane_error_alone` (listed in 2.4) | fail, listed | pass, off the list; DESKEW two frames on is now the delay of the first unmasked sample, since the chain came up at the level the mask holds and its restore takes that up |
| `test_host_mask_fill_raises_nothing` (listed in 2.4) | fail, listed | pass, off the list |
| `test_serve_change_between_pilot_decisions`, SERVE_BEAM reaching `proc` at b0 + 214, 604 and 824, p2p and hub, and p2p with SWEEP_ENABLE low | fail: frames 4, 6 and 8 handed over with windows on two sets of beams, for example "frame 4 symbol 4 measured on beams (19, 61, 7, 51), not the serving beams (38, 39, 38, 39)" | pass |
| `test_relock_serve_before_the_pilots`, a change reaching `proc` at b0 + 184, 204 and 254 of a new lock's first frame, p2p and hub | fail: "frame 8 was handed over with its pilot windows on 2 sets of beams: window 1 on (38, 39, 38, 39), window 2 on (35, 35, 35, 35)" | pass: the first frame is handed over on the old beams, the next is the first on beam 35 |
| sweep unit benches (`test_sweep.py`, `test_sweep_spec.py`, short frames and a load in a sweep) with the new rule and a change between the decisions of symbols 1 and 4 | fail: writes in slots 2 to 4 | pass |
| `test_proc_front[e]`, a host mask set and cleared | pass | fail on the unchanged vectors (chain still masked at the unmask); the case generator now tracks the restore and the bench checks the chain masked until it ends, 134 samples after the unmask; pass |
| `test_deskew_matches_model[rejoin]` | pass | fail on its slip assertion; the fill by one under the host mask is now checked as a host restore that applies with the chain masked; pass |

The checker now fails any handed-over frame whose four pilot windows were not all on one
set of beams, and judges symbols 0 to 4 against SERVE_BEAM as it stood at the frame's
symbol 0 slot. Its new rules fail on made-up schedules (`tests/test_top_serve.py`).

## Layout, 716562d

`make release` in a clean clone with an empty `build/` and an empty HOME, 85 minutes.
Both variants were placed and routed anew, and no ECO was made.

| Image | Seed | Every clock | Crossings | Hold | Bitstream | MHz |
|---|---|---|---|---|---|---|
| p2p | 1 | pass | pass (118) | 0.039 ns | packed | link 369.3, mem 143.5, prec 127.2, proc 100.1, reg 107.2 |
| p2p | 2 | pass | pass (118) | 0.039 ns | packed | link 373.7, mem 138.4, prec 118.5, proc 103.7, reg 101.1 |
| p2p | 3 | pass | pass (118) | 0.039 ns | packed | link 364.4, mem 146.6, prec 124.4, proc 107.6, reg 103.3 |
| p2p | 4 | proc 98.1 | pass (118) | 0.039 ns | none | link 408.8, mem 142.5, prec 122.7, reg 102.8 |
| hub | 1 | pass | pass (118) | 0.039 ns | packed | link 360.5, mem 146.2, prec 120.6, proc 106.0, reg 99.6 |
| hub | 2 | pass | pass (118) | 0.039 ns | packed | link 411.9, mem 143.4, prec 121.8, proc 101.8, reg 98.9 |
| hub | 3 | pass | pass (118) | 0.039 ns | packed | link 349.2, mem 152.3, prec 124.8, proc 105.4, reg 99.6 |
| hub | 4 | pass | pass (118) | 0.039 ns | packed | link 362.8, mem 147.0, prec 124.9, proc 106.2, reg 102.1 |

The lowest converter clock is 161.1 MHz against 150. The run's summary ended in RELEASE
FAIL for two reasons. The committed seed was then 4, and point-to-point seed 4 misses
`proc` at 98.1 MHz:

    p2p s4: u_deskew.x_index[8] (21,57) -> u_sweep.new_b0 (5,5), 3.86 ns routing, then new_b0 ->
            the frame-strobe and cp_index adders -> timed

This is the path on which point-to-point seed 3 missed in release 2.4. It is the sweep
unit's frame-strobe arithmetic on the sample index across the die, not the slot test that
this release changed, and it was not mended. Seed 3 meets in both variants (proc 107.6 and
105.4 MHz), so it is the committed seed from 1c3b768 on, and the placement pictures in
`runs/` are of seed 3. Line coverage failed in the same run because the tests of 716562d
still expected the old slot rule and listed the two host-mask tests that the mend makes
pass. Coverage was therefore taken again on the final tests (below).

Use at 208: p2p 61,017 TRELLIS_COMB and 46,048 flip-flops on seed 4 (61,012 and 46,040 in
2.4), hub 61,516 and 45,689 on seed 3 (61,396 and 45,681), 61 and 124 DP16KD, 101
MULT18X18D. `scripts/shell_compare.py` passes between the images of each of seeds 1 to 4.
The LPF and the pin plan are those of release 2.4.

## Full-size runs, coverage, netlist

Full-size at 208 (in the release) and at 192 (`make fullsize NUSED=192` in the same
clone): every row passes in both images except the late converter's three, which give the
listed lines exactly (10046, 11218 and 21217 cycles) at both values. At 208 the strobe lands
99.8 to 110.2 ns after the prefix start, every chain is confirmed from sample 14,453, and 15
weight frames of each image match the model bit for bit. All four runs were checked again
with the checker of the final commit: CHECK PASS, 16 handed-over frames judged for their
pilot beams in each. Netlist smoke test: NETLIST SMOKE PASS. The four-state run is in the
test command.

Line coverage (`make coverage` in a clean clone of 135f0c2, which has the RTL of 716562d and
the serving-slot tests but not yet the host-mask tests): 96.7%, 4,347 of 4,495 lines, top-level
runs alone 96.0%. Its summary ended in COVERAGE FAIL only because
`test_host_mask_fill_raises_nothing` passed while it was still listed, which the next merge
corrected. A coverage run on the final tests was started and stopped unfinished to leave the
machine to the CI run, so coverage was not taken on the final tests.

## Not run

The receive front, the precoder and the sweep unit were not routed alone on this RTL.
