# Full-size top-level runs, 2026-12-21

Command: `make fullsize`. It writes a 17-frame stream with `model/gen_fullsize_stream.py`
(the short stream's channel, noise, CFO, DC and skews at `NUSED` = 192, `FRAME_LEN` =
10,000, `NSYM` = 34), builds `tests/fullsize/tb_fullsize.v` for each image in Verilator
(`-O2`, four compile jobs, one simulation thread), runs it, checks it with
`model/check_top.py` and prints the rates with `scripts/fullsize_report.py`, which ends
with `FULLSIZE PASS` or `FULLSIZE FAIL` and sets the exit code.

Each run configures the engine (hub: SITE_ACTIVE 0xFF, SITE_OFFSET 7), locks, captures
15,000 words of chain 1 into the SDRAM from a register trigger, reads four words back,
stops the lane clock of chain 2 at a frame strobe for 2.4 us and brings it back one sample
late, and runs to frame 15. Every frame reads FRAME_COUNT, PREC_CYCLES and LINK_FRAMES.

## Source

Both runs are on commit 27086fe plus the uncommitted work in the tree, in which the
receive front (`bte_sync`, `bte_deskew`, `bte_proc_front`), the precoder step, the host
bridge, the link framer and the SDRAM capture were being changed.

- Run A: point-to-point only, built from the working tree before the latest receive-front
  edits (the four correlators and the new rejoin were not yet in `bte_deskew.v`).
- Run B: both images, built from a copy of the working tree taken after those edits
  (sha256 of the source list `ed4e2819...`), so that both images see the same source.

## Results

| Figure | Specification | A, p2p | B, p2p | B, hub |
|---|---|---|---|---|
| Weight frames, bit for bit | 12 or more, no mismatch | 16, 0 mismatched | 16, 0 mismatched | 16, 0 mismatched, 8 of 8 sites |
| PREC_CYCLES | 5,470 p2p, 6,206 hub; limit 7,650 | 5,472 | 5,471 | 6,212 frames 0 to 7, **6,976** from frame 8 |
| Link words per frame | 2,692 p2p, 10,756 hub | 2,692 (63.0 us) | 2,692 (63.0 us) | 10,756 (86.8 to 95.2 us) |
| SDRAM write rate | 75 M words/s, one word a cycle in a burst | 74.98 M, 125 M | 74.97 M, 125 M | 74.97 M, 125 M |
| SDRAM depth, 8,388,608 words | 111.8 ms | 111.9 ms | 111.9 ms | 111.9 ms |
| Sweep | 29 beams a frame, 2.2 frames (220.7 us) | 29, 220.5 us | 29, 220.5 us | 29, 220.5 us |
| Clock back to corrected delay | 9,915 cycles | 897 (delay 5 to 4) | **never** | **never** |
| Clock back to rows in H | H of the next frame, 11,217 here | 11,217 | **never** | **never** |
| SDRAM model violations | none | **46** | **46** | **46** |
| CAPTURE_DATA read-back | the part's words | **0x00000000** | **0x00000000** | **0x00000000** |
| Verdict | | FAIL | FAIL | FAIL |

The sweep figure is the mean time before a beam comes round again (217.3 to 233.8 us, as
the five serving symbols and the spare samples fall inside or outside the 64 beams), over
7.2 sweeps. The SDRAM rate is the slope of words written against burst ends, and the
captured words match chain 1's logged samples from 9 or 10 samples after the committing
SCK edge.

In run A the returning chain came back at sample 73,061 (frame 7, `b0` + 527), ran again
128 cycles later and was measured on pilot symbol 3, so at 192 used subcarriers a pilot
symbol passed the factor-of-two test and the delay was corrected within the frame:

    NOTE chain 2 stop: masked at 72892, clock back at 73061, running at 73189, rejoined at 82534
         (9473 samples, allowed 593 to 9757)

In run B no preamble measurement changed a delay. DESKEW reads 0x00008888 at the end of
both runs, so the alignment check fails from the first update point and chain 2 stays
masked:

    FAIL chain 1 at sample 12327 sits at air offset 0, the other chains at -2
    FAIL chain 2 never rejoined
    TB ERROR at 1534085 ns: read of 000c gave 00700441, expected 00700401 under mask 007004f1

The receive front was being reworked when the copy was taken, so this may be an
unfinished state rather than a fault of the new design.

The hub's PREC_CYCLES is 6,212 while some sites still send their seeds and 6,976 once
every site has had a pilot frame, with no stall on the weight FIFO. 6,976 is
`36 NUSED + 64`, one 4-cycle pass per subcarrier more than the stated `32 NUSED + 62`. If
it scales that way, the hub at 208 would need 7,552 of the 7,650 cycles.

Every run logs 46 write-data hold violations in the SDRAM model, one at the WRITE edge of
each of the 46 bursts (the first at 215,275.5 ns). The captured content is still correct. The part
served all four read-back requests (4 READ commands, 4 words out), yet CAPTURE_DATA read
zero each time with READ_READY set. The same zero read-back and hold violations appear
in a short-frame capture run of the top-level testbench, and the SDRAM unit testbench,
which runs in Icarus, reads back correctly. The cause of either has not been found.

## Run time

On a shared 15-core machine, one image takes 61 to 90 s to build and 73 to 88 s to
simulate (about 22 us of simulated time per second), and the model check about 25 s. The
whole target takes 5.5 to 6 minutes. With `--threads 4` the point-to-point simulation
took 279 s instead of 74 s, so the target uses one thread.

## Checks of the checks

Copies of run A's logs with one fault each all end in `FULLSIZE FAIL` with exit code 1:
one link word changed (the frame fails its CRC and LINK_FRAMES no longer matches), the
simulator exit code set to 124 (time-out), the SDRAM burst lines removed (rate and depth
missing) and the PREC_CYCLES reads removed (figure missing).

## Not checked

The SNR table contents, the beam of each sweep symbol against the front's tag (only the
count a frame and the step of one beam from symbol to symbol are checked), the strobe
position inside the cyclic prefix, a codebook load, a pin trigger, domain resets, 208
used subcarriers, other channels and seeds, and any other dropout position. The
checker expects a descriptor only for frames whose every window is in the sample log, so
the run ends 112 us after the last strobe, between the hub's last weights (110 us) and
the next descriptor (114.5 us).

## Follow-up

The zero read-back and the 46 hold violations were a testbench artefact: under Verilator
the delayed clock assignment of the bench gave the SDRAM model a clock 0.5 ns after the
mem edge instead of 4.5 ns. The bench now delays the clock edge by edge, as the short-frame
bench does, and a rerun of both images on the tree of that fix shows no violation and the
part's words read back (four words, e5fef018, 4000005f, 008fec01, fb701601). The hub's 6,976
PREC_CYCLES from frame 8 is the masked-chain case: chain 2 stayed masked, and the precoder
then scans the whole of H for the mask (specification, Precoder cycles).

## At the closing RTL

`make fullsize` on a clean clone of commit 365e36f (RTL of cdb9c61), both images, 1.1 and
1.2 minutes of simulation after 43 s builds each (`/var/cache/caddisfly-bte/fs1`):

| Figure | Specification | p2p | hub |
|---|---|---|---|
| Weight frames, bit for bit | 12 or more, no mismatch | 16, 0 mismatched | 16, 0 mismatched, 8 of 8 sites |
| PREC_CYCLES | 5,470 p2p, 6,206 hub | 5,471 then 5,472 | 6,212 then 6,213 |
| Link words per frame | 2,692 p2p, 10,756 hub | 2,692 | 10,756 |
| SDRAM write rate, depth | 75 M words/s, 111.8 ms | 74.88 M, 112.0 ms | 74.88 M, 112.0 ms |
| Sweep | 29 beams a frame, 220.7 us | 29, 220.5 us | 29, 220.5 us |
| Clock back to corrected delay | 9,915 cycles | 897 | 897 |
| Clock back to rows in H | 11,217 here | 11,217 | 11,217 |
| Verdict | | FAIL (1) | FAIL (1) |

Every rate passes. Each run fails one check of `model/check_top.py`, "a chain was masked
in a run without lane events": the checker now gives the model the lost flags from the
bench's lane events to decide rejoin holds, and the full-size bench stops chain 2's lane
clock without writing those events. This is a mismatch between the bench and the checker,
not seen in the RTL's outputs, and is not fixed.
