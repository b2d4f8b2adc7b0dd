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

The release commit is 1c3b768 (RTL and model 716562d, documents, the committed seed). The
layout below is of 716562d, whose RTL, constraints and scripts are those of 1c3b768.

## Tests before and after

TESTS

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

FULLSIZE

## Not run

The receive front, the precoder and the sweep unit were not routed alone on this RTL.
