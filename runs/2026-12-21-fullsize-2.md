# Full-size runs with sweep, SNR, capture and reset checks, 2026-12-21

Command: `make fullsize FULLSIZE=<folder>`. `FULLSIZE` now takes an absolute folder, so
the runs can be built outside `build/`.

## Cause of the earlier FULLSIZE FAIL

At 365e36f each image failed one rule of `model/check_top.py`, "a chain was masked in a
run without lane events". The bench did log the stop and the return of chain 2 (`C`
lines), and the lane-event rules judged that rejoin. The masked-chain rule, however,
picked the runs it skips by scenario name, and the full-size scenario was not among the
names. The rule now skips any run that has a stop, skip or reset lane event, as well as
the named runs. The bench needed no new event for this.

## What the run does now

Both images lock, capture 15,000 words of chain 1 from a CAPTURE_CONTROL write and
2,000 words of chain 3 from the cap_trig pin, stop chain 2's lane clock at the strobe
of frame 7 for 2.4 us and bring it back one sample late, then reset `prec` 20 us
after the engine takes frame 11 (in the middle of its link frame) and release it
2 us later. From frame 5 on, each frame strobe is followed by ten SNR reads. Six of
them read beams 32 to 45, where the remote is seen. The others read a beam swept in
the previous frame, a noise entry, a block that is never written, and the beam being
swept at the time. The hub reads the table of the site that last swept the beam, and
one read in ten goes to another site's table. The bench also flags any transfer into
a domain that is in reset, as the short-frame testbench does.

| Check | Rule |
|---|---|
| SNR entries | each SNR_DATA read equals an entry that the model holds for that address between the SNR_ADDRESS write and the read; 64 or more reads, 32 or more nonzero |
| Beam of every sweep symbol | each strobe from the first frame decision carries the beam of the model's window tag for its symbol; all 64 beams are covered |
| Strobe landing | between 0 and 180 ns after the prefix starts on the air, through converter 0's logged timing, with an assumed 160 ns converter pipeline and 5 ns of pad and board delay |
| Pin capture | the words equal the chain's samples from the second `proc` edge after the pin rises, and CAPTURE_DATA reads the part's words |
| Domain reset | one domain reset after lock, its first descriptor within one frame (9,000 `prec` cycles), at least 3 whole weight frames after it, idle on the link until the next header, and every frame before and after it bit for bit |

## Results

Both runs were made on commit 4a3c6cc with the changed `Makefile`,
`model/check_top.py` (lane-event rule and full-size checks only),
`scripts/fullsize_report.py` and `tests/fullsize/tb_fullsize.v` laid over it. The
tree was a `git archive` export, and the RTL sha256 over the sorted sources is
`6a9b8cd3...`. The run ended with `FULLSIZE PASS 2 runs, 0 failures`.

| Figure | Specification | 365e36f, p2p / hub | 4a3c6cc, p2p | 4a3c6cc, hub |
|---|---|---|---|---|
| Weight frames bit for bit | 12 or more | 16 / 16 | 15, 0 mismatched | 15, 0 mismatched, 8 of 8 sites |
| PREC_CYCLES | 5,470 p2p, 6,206 hub | 5,471 to 5,472 / 6,212 to 6,213 | 5,470 to 5,472 | 6,212 to 6,215 |
| Link words a frame | 2,692 p2p, 10,756 hub | 2,692 / 10,756 | 2,692 | 10,756 |
| SDRAM rate, depth | 75 M words/s, 111.8 ms | 74.88 M, 112.0 ms | 74.88 M, 112.0 ms | 74.88 M, 112.0 ms |
| Sweep | 29 beams a frame, 220.7 us | 29, 220.5 us | 29, 220.5 us | 29, 220.5 us |
| Clock back to corrected delay | 9,915 cycles | 897 / 897 | 897 (5 to 4) | 897 (5 to 4) |
| SNR reads | every read matches | not made | 90, 57 nonzero | 90, 53 nonzero |
| Sweep symbols checked | every one | not made | 465, 64 beams | 465, 64 beams |
| Strobe landing | 0 to 180 ns | not made | 89.8 to 100.2 ns | 89.8 to 100.2 ns |
| Pin capture | the chain's samples | not made | 2,000 words from sample 43,840 | 2,000 words from sample 43,840 |
| `prec` reset in mid-traffic | descriptor within 9,000 cycles | not made | cycle 7,020, 4 frames after | cycle 7,020, 4 frames after |
| Verdict | | FAIL (1) / FAIL (1) | PASS | PASS |

One frame fewer arrives than before, because the frame cut by the `prec` reset is
excused. The nine noise entries and nine never-written blocks read in each image
were zero, in the model as well. At full size, with the `>> 4` input scaling, every
noise entry of this stream rounds to zero. Builds took 46 and 47 s and simulations
55 and 88 s, and the whole target took 5.0 minutes.

## On the working tree with the restore rejoin

The same target was also run on the working tree of that time. That tree had
uncommitted changes that restore a returning chain's delay from its FIFO latency,
that close a cut frame with an abort marker, and that move the SDRAM pad clock. Both
images ended in `FULLSIZE FAIL`, for two reasons.

- The checker stopped with `ValueError: invalid literal for int() with base 10:
  'register'`. The new cut-frame rule reads every `K` line as a frame close marker
  (`K time frame abort`), and the capture trigger lines begin with `K` as well. The
  short-frame capture run meets the same clash.
- With the `K` lines kept out of a scratch copy of the checker, the only failure
  left in the point-to-point run is the alignment check: `chain 2 at sample 82533
  sits at air offset -2, the other chains at -1`. Chain 2 comes back one sample late,
  keeps delay 5 through the restore and is unmasked at 82,533 a sample off. The
  running deskew moves it to 4 at 102,326, the spare samples of the second confirmed
  frame after the unmask, 29,266 cycles after its clock came back. The restore
  section of the specification describes this case as a broken assumption. The
  full-size report keeps the requirement's one frame (9,915 cycles) as its bound, so
  the rejoin row fails. The landing on that tree was 99.8 to 110.2 ns, one sample
  later than at 4a3c6cc.

## Checks of the checks

Copies of the point-to-point logs of the passing run, each with one fault, all end in
`FULLSIZE FAIL` with exit code 1, and the unchanged copy passes.

| Fault | Checker output |
|---|---|
| `C` lines removed | a chain was masked in a run without lane events |
| one SNR_DATA value plus one | SNR entry site 0 chain 0 beam 33 block 5 read 4 ..., the model has [3] |
| one beam-select word plus one on all four ICs | frame 6 symbol 23: strobe carries beams (1, 1, 1, 1), expected (0, 0, 0, 0) |
| every strobe 200 ns later | strobe lands 300.1 ns after the prefix starts (landing row only) |
| pin trigger logged one cycle later | 1999 words differ from chain 3 from sample 43841 |
| `F` line removed | no transfer was logged after the prec release |
| `prec` reset lines removed | 1,536 mismatched records, domain reset row "none" |

## Not checked

208 used subcarriers, other channels and seeds, resets of `proc`, `mem` and `reg` at
full size, an access in the first cycle after a reset (run only in short frames), a
codebook load, a return at the same latency, and any other dropout position.

## At the release commit

The same target at f9bdcef, inside `make release`, ends in FULLSIZE FAIL in both
images. Every row of the table above passes again, except the rejoin. With the
rejoin from the kept FIFO latency, the chain that the bench brings back a sample
late is restored to its old delay, unmasked a sample off (the checker's alignment
rule fails at sample 82,533), and moved by the running deskew 29,266 cycles after
its lane clock returned, against 9,915 (record of release 1.0).
