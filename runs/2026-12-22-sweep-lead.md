# STROBE_LEAD raised during a sweep, 2026-12-22

Runs on 37266dd (the sequencer of 2bbeb3f) and on a copy of it with `rtl/sweep/bte_sweep.v`
of release 1.0 (449a0f2):

```
python -m pytest -n 3 -q tests/test_sweep_spec.py tests/test_top_collisions.py -k sweep
```

## Cause

The sequencer of release 1.0 used a new STROBE_LEAD for the next slot decision at once. A
raise that arrived less than the difference before a sweep symbol's decision put that
decision in the past, so the slot was skipped with no word and no strobe. The symbol was
then measured on the previous symbol's beam under its own tag, and the SNR table kept a
wrong beam's figures.

## Fix

The sequencer keeps its own copy of the lead, taken while TIMED is low and at every frame
strobe, so a new lead applies from the next frame on. Until that strobe a load word leaves
room for the decision that symbol 2 would have with a lead of 100. The rule is in the
specification (Sweep sequencer) and in the Concurrent requests table of the interface
document. The independent sweep testbench now checks that the lead is held from one frame
strobe to the next and that no slot is skipped, and the top-level collision run reads back
the SNR entries of the beams swept across lead changes and checks that each was measured
on its own beam.

## Results

| Test | Release 1.0 sequencer | 2bbeb3f |
|---|---|---|
| `test_sweep_spec[short_frames]` | fail, 160 errors | pass |
| `test_sweep_spec`, the other two configurations | pass | pass |
| `test_sweep_collisions[p2p]` | fail | pass |
| `test_sweep_collisions[hub]` | fail | pass |
| `test_sweep.py::test_sweep_bench` (bring-up bench) | fails on its full-frame lead move | pass |

```
E       AssertionError: TB ERROR at 158100 ns: sweep symbol 6 skipped, measured on beams 410410 under tag 17
3 failed, 4 passed in 463.84s (0:07:43)        (release 1.0 sequencer)
7 passed in 414.20s (0:06:54)                  (2bbeb3f)
```

`bte_sweep` alone, out of context at 133 MHz, two seeds, with the four ODDRX1F load cells
replaced by a plain flop for the run (nextpnr does not pack an output cell that drives no
pad). The `proc` clock stays a third above 100 MHz:

| `bte_sweep` | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB |
|---|---|---|---|
| Release 1.0 | 179.1 | 178.7 | 590 |
| 2bbeb3f | 176.4 | 188.5 | 588 |

The bring-up bench result is from the commit that changed it (e1bde00) and was not run
again on the release 1.0 copy here.
