# Full-size chain alignment at 208, 2026-12-22

Runs on 95eb03a with `make fullsize FULLSIZE=build/fullsize208` and
`make fullsize NUSED=192 FULLSIZE=build/fullsize192`, and the same target on the commit before
it (88c752f) for the 208 figures before the change. The top-level tests are `tests/test_top.py`
on 95eb03a.

## Cause

At 208 the full-size report failed its chain alignment row and the checker passed. The checker
compared the chains' air offsets only from the first preamble on which every other chain gave
lag 0, and no preamble of the 208 run did. So the late converter of the lane dropout, which
chain 2 is released a sample off, went unseen.

We printed the model frames' deskew results of both runs. Chains 1 and 2 give lag 0 from frame
2 at both values. Chain 3 starts a sample off its converter skew (delay 8 against 7), and with
the stream's common arrival of half a sample its own peak sits 10 to 12 sixteenths after chain
0's. Only 12 passes the 4/16 test, and the running deskew needs it on two confirmed frames in a
row. At 192 that happened on frames 4 and 5, so chain 3 moved and gave lag 0 from frame 6, and
frame 7 was the first with every lag 0, where the checker started. At 208 it happened only on
frames 15 and 16, and the move falls after the run ends. The channel taps do not depend on `NUSED`, and the offsets spread in the same way at
both values, so the model's deskew does the same at 208 as at 192. Only the pilot and data
symbols, and with them the noise, differ. The same stream in the model with an arrival of 0
gives every lined-up chain exactly the reference's offset.

```
208  fc  0 deskew {1: -2, 2: 3, 3: 1}     off [-7, -43, 38, 5]
208  fc  1 deskew {1: -2, 2: 3, 3: None}  off [-7, -43, 39, 4]
208  fc  2 deskew {1: 0, 2: 0, 3: None}   off [-6, -10, -9, 5]
208  fc 15 deskew {1: 0, 2: 0, 3: 1}      off [-7, -11, -9, 5]
192  fc  5 deskew {1: None, 2: 0, 3: 1}   off [-6, -11, -7, 6]
192  fc  7 deskew {1: 0, 2: 0, 3: 0}      off [9, 5, 7, 5]
```

## Fix

The arming rule was too narrow, so it was changed in the checker, and neither the stream nor
the model was changed. The checker now compares each chain while its alignment is confirmed in
the deskew's own sense (taken as R or measured at lag 0 on a confirmed frame, until its delay
next moves). The report's row fails when a chain is never confirmed in a segment, or when it
cannot read a segment note. The half-sample arrival is kept, because it is the stream of the
short top-level runs and shows a listed weakness.

## Results

| Figure | 208 before | 208 after | 192 after |
|---|---|---|---|
| Chain alignment row | not compared (fail) | chain 3 never confirmed (fail) | pass, chain 3 from 62,821 |
| Chains 0, 1, 2 compared from | never | 2,822, 22,822, 22,822 | 2,822, 22,822, 22,822 |
| `model/check_top.py` | pass | 1 failure (chain 2 at 73,366) | 1 failure (chain 2 at 73,365) |
| Rejoin, corrected delay | 29,265 cycles (fail) | 29,265 cycles (fail) | 29,266 cycles (fail) |
| Rejoin, rows in `H` | 11,217 cycles (fail) | 11,217 cycles (fail) | 11,218 cycles (fail) |
| Verdict | 6 failures | 8 failures | 6 failures |

```
chain alignment checked against the skews  FAIL  segment 0: chain 0 from sample 2822, chain 1 from sample 22822, chain 2 from sample 22822, chain 3 never confirmed  [specification: every chain confirmed in every segment]
note: check_top: chain 2 at sample 73366 sits at air offset -2, the other chains at -1
FULLSIZE FAIL 2 runs, 8 failures
```

Every other row passes in both images at both values. The release summary's check of the
full-size report against `tests/known_fullsize_failures.txt` finds every failing check listed
and no listed check passing. The top-level tests gave 30 passes and one failure. drop_stop's
converter also comes back a sample late, and the checker now finds chain 2 at air offset -2
against -1 from its release at sample 12,582, where the old rule started only at 20,101, after
the running deskew had moved it. It is listed in `tests/known_failures.txt`.

The report row was seen to fail on a check.log whose segment note has the old form ("1 of 1
segment notes in check.log not understood") and on the 208 run, and to pass on the 192 run.
The whole `make test` and the image builds were not run.
