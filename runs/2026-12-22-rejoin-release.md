# Release of a trusted chain at the next prefix point, 2026-12-22

Runs on bf5117d. Unit and model runs are the pytest files named below, top-level runs use
`tests/test_top.py`, and the full-size run is `make fullsize FULLSIZE=build/fullsize`.

## Cause

With the kept-latency rejoin a returning chain has its delay 643 cycles after its lane clock
returns at the latest, but it stayed masked until the next preamble body start after the first
serving-beam symbol it was held through, the release point of a chain measured on the air.
That is up to 19,354 cycles at full size, nearly two frames out of the sweep and out of `H`.

## Fix

A trusted chain (a sure restore of a chain whose alignment was confirmed) is no longer taken at
a symbol. `bte_deskew` keeps a release point, the cyclic-prefix start of symbols 2 to NSYM - 1
of the decided frame and then of the next preamble and the next symbol 1, and a trusted chain is
unmasked at the first point after its restored delay applies. No window, pilot body or preamble
sees the chain change its mask. Chains measured on the air and restored chains that are not
trusted keep the old release. The model (`ProcChain.releases`) and `model/check_top.py` follow
the same rule, and `scripts/fullsize_report.py` reports the unmask and the rows in `H` against
one frame. The chain-level moved-after-rejoin flag of the model is now in the RTL as
`rejoin_moved`, which sets STATUS bit 17 (REJOIN_MOVED) and interrupt source 19.

## Results

| Figure | Before (1.0) | After |
|---|---|---|
| Trusted chain unmasked, worst case after the return (derived) | 19,354 (5,114 short) | 1,139 (1,219 short) |
| Rows back in `H`, worst case after the return (derived) | about 21,098 (6,858 short) | about 12,131 (5,011 short) |
| Full-size run, clock back to unmask | not reported | 305 cycles, both images |
| Full-size run, clock back to rows in `H` | not recorded | 11,218 cycles, both images |
| Full-size run, clock back to corrected delay | 29,266 cycles | 29,266 cycles |

```
rejoin, clock back to corrected delay    FAIL  29266 cycles (delay 5 to 4)  [specification: 9915 cycles (within a frame)]
rejoin, clock back to unmask             pass  305 cycles (release rule)  [specification: 10000 cycles (one frame)]
rejoin, clock back to rows in H          FAIL  11218 cycles  [specification: 10000 cycles (one frame)]
note: check_top: chain 2 at sample 73365 sits at air offset -2, the other chains at -1
FULLSIZE FAIL 2 runs, 6 failures
```

The full-size bench brings its converter back a sample late, as before, so the corrected delay
and the checker's alignment rule fail as in the 1.0 record. Every other row passes in both
images. The chain was released 305 cycles after its clock returned, after the symbol 1 window of
that frame, so its rows came back with the next frame's `H` at 11,218 cycles. A frame's `H` takes
the mask at symbol 1 only, so one frame cannot be met for every return (specification, Not yet
built or not yet met).

Short top-level runs (`-k "drop or reset_conv or register or interrupt or preamble or access"`,
12 runs): 11 passed at the first try. `drop_pulse` failed on a STATUS read that expected the
skipped chain still masked, and the chain had been released 245 samples after the skip, before
the read ended. The read no longer checks that ACTIVE_MASK bit, and the checker still checks the
mask from the sample log. Both lane-dropout runs then pass. Trusted releases in these runs came
245 to 781 samples after the return (allowed 1,219). Chain 3 of `reset_conv` has no confirmed
alignment and still takes the measured rule (4,095 samples, allowed 1,471 to 4,379).

| Tests | Result |
|---|---|
| `test_deskew.py` | 3 passed (expectations of the paths reached rewritten for the release) |
| `test_proc_front.py`, `test_model_rejoin.py`, `test_host_units.py` | 39 passed, 1 failed: `test_converter_back_late_is_caught`, listed |
| `test_model_chain.py` | 38 passed, 1 failed: the listed half-sample case |
| `test_link_rtl.py`, `test_shell_units.py` | 37 passed, after tying the new input in two host benches |
| `test_four_state.py` | 3 passed |
| `test_top.py`, 12 rejoin, register and interrupt runs | 12 passed |

Not run: the rest of `test_top.py`, `test_top_collisions.py`, `test_top_coverage.py`, the
netlist smoke test and place and route. `bte_deskew` timing out of context was not run again.
Source 19 is not fired by any top-level or unit bench yet.

## Tests of the flag and the one-frame bound

Tests written afterwards from the specification and the interface document, run on 37266dd:

| Test | Result |
|---|---|
| `test_host_units.py::test_rejoin_moved_status_and_interrupt` | pass; fails on four copies of `bte_host.v` (event dropped from STATUS[17], source 19 tied low, STATUS[17] cleared by any clear write, `irq_n` ignoring IRQ_ENABLE) |
| `test_top.py` `drop_stop` (chain 2 back a sample late) | pass; STATUS[17] clear while the lane clock is stopped, STATUS[17] and IRQ_STATUS[19] set three frames after the return, and fails on a copy with the event left out of the status bridge |
| `test_top.py` `drop_pulse` | pass; both clear at the same point |
| `test_model_rejoin.py::test_converter_back_late_is_caught` | fail, listed: release 804 samples after the return (the specification's release point), flagged once, corrected delay 24,004 samples after the return against one frame of 10,000 |

The model applies every restore 263 samples after the first sample with the lost flag
clear, and the specification and the RTL 135 (102 model returns on two seeds, and the
RTL `drop_stop` run). The model's level monitor appears to count the FIFO refill as
reads. The model rejoin tests therefore run with a slower restore than the RTL. This is
not fixed and is listed in the README.

## Path into the moved mark

The first images with this change (b846458, seeds 1 to 4) met every clock on seeds 1
and 2 of both images, but hub seeds 3 and 4 missed `proc` at 98.7 and 92.3 MHz on the
same path: the own-peak compares of `bte_deskew` through the new preamble-move term into
the rejoined mark (10.13 and 10.84 ns, of which 3.31 ns logic). The mark and the flag now
take the registered preamble moves a cycle later (3a304dc). The release record gives the
images after it. `bte_proc_front` alone out of context at 133 MHz (`synth_ecp5
-nowidelut`, `--placer static`, two seeds):

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Worst path |
|---|---|---|---|
| b846458 | 142.6 | 137.5 | not kept |
| 3a304dc | 132.0 | 125.3 | seed 1 `next_index` through the release match to a `rejoin_delay` enable (6.10 ns of 7.58 routing), seed 2 `own_start` of `bte_sync` to a frame counter enable (7.23 of 7.98 routing) |

Both worst paths after the change are mostly routing, and neither passes through the
moved mark. The unit alone now misses the third above 100 MHz by 1 and 8 MHz on these two
seeds.
