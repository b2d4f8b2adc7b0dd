# Images after the capture, FFT, link and reset fixes, 2026-12-21

Source: the working tree on top of commit e7d5849, copied at 12:52 without
`build/` and `.git` to `/var/cache/caddisfly-bte/timing-1`, so that later
edits did not reach the run. Against e7d5849 the copy differs in these RTL,
constraint and flow files:

    constraints/floorplan.py             rtl/front/bte_proc_front.v
    rtl/fft/bte_fft256.v                 rtl/front/bte_sync.v
    rtl/sdram/bte_sdram_capture.v        rtl/precoder/bte_prec_gram.v
    rtl/shell/bte_clocks.v               rtl/precoder/bte_prec_step.v
    rtl/shell/link/bte_link_tx.v         rtl/precoder/bte_precoder.v
    scripts/crossing_check.py            rtl/shell/host/bte_host.v
                                         rtl/shell/host/bte_host_bridge.v
                                         rtl/shell/host/bte_conv_spi.v (new)
                                         rtl/top/bte_proc.v
                                         rtl/top/bte_top.v

The left column holds the fixes below. The right column is work that was in
the tree at the time and is not part of this record: the four per-chain
correlators of the receive front, the precoder's zero-weight rule for an
all-zero channel row with its split bit-length encoder, the bridges that
restart after either side's reset, the converter control SPI master and the
interrupt pin. The correlators make the design much larger than in the third
images (p2p 38,188 to 52,541 TRELLIS_COMB and 30,524 to 42,630 TRELLIS_FF,
11,542 of the new flip-flops in `u_proc.u_front`), which is now close to the
plan's estimate of the full design. The copy's `scripts/crossing_check.py` is
the intermediate list described under Crossing check. Documents, models and
tests also differ and do not enter the images.

    make -j2 synth; make -j2 images SEED=1 & make -j2 images SEED=2   (in the copy, four nextpnr processes)

Fmax per clock (MHz) against its target, and the crossing check:

| Image | proc 100 | prec 90 | mem 125 | link 250 | reg 50 | conv 150 | Crossings | Result |
|---|---|---|---|---|---|---|---|---|
| p2p, seed 1 | 101.6 | 115.1 | 143.2 | 429.6 | 103.6 | 175 to 199 | 113 checked, 0 problems | every clock met, bitstream packed |
| p2p, seed 2 | 104.1 | **80.5** | 150.9 | 474.2 | 107.4 | 165 to 191 | 113 checked, 0 problems | prec missed |
| hub, seed 1 | 100.8 | 106.0 | 154.7 | 478.7 | 108.9 | 169 to 191 | 113 checked, 0 problems | every clock met, bitstream packed |
| hub, seed 2 | **95.1** | 104.3 | 158.7 | 454.3 | 108.9 | 164 to 206 | 113 checked, 0 problems | proc missed |

Before and after, worst of the two seeds per image (MHz; before is the third
images, commit 48cf86d):

| Clock | p2p before | p2p now | hub before | hub now |
|---|---|---|---|---|
| proc | 100.6 | 101.6 | 62.4 | 95.1 |
| prec | 102.3 | 80.5 | 106.8 | 104.3 |
| mem | 117.6 | 143.2 | 141.9 | 154.7 |
| link | 335.0 | 429.6 | 240.2 | 454.3 |
| reg | 98.2 | 103.6 | 102.0 | 108.9 |
| conv (lowest) | 174 | 165 | 185 | 164 |

## Causes and fixes

Hub proc at 62 MHz. The capture's `busy` was a decode of its state, and the
LUT that made it served both the top level's chain-select hold and the
capture's own `accept`. The floorplan left every `proc` register of `u_sdram`
free, so the capture spread between the SDRAM region, the host region and the
core, and the path crossed the die twice. `busy` is now a register set and
cleared with the state, and the `sdram` region holds the registers of both
clocks. The path is gone from every image, and the hub's worst `proc` path
is now another one (see Remaining misses).

    before: u_sdram.capture.taking... -> capture_busy (18,61) -> ... accept (47,15) -> ... (12,65) -> ... (50,5)
            1.65 ns logic, 14.32 ns routing

FFT valid registers. Synthesis merged the input registers of the four FFTs,
which see the same valid and start, into one. A `keep` on the always block of
`sample_valid` and `sample_start` gives each FFT its own pair, and every
control register behind them then differs as well. The synthesized netlists
of both images hold `u_proc.g_fft[0..3].u_fft.sample_valid_TRELLIS_FF_Q`,
four cells on four nets. Each FFT grows by 25 to 27 flip-flops.

Link reset. The link synchronizer took the OR of the reset pin, the PLL C lock
and SOFT_RESET[2] straight from a LUT, and its 4 ns bound failed on three of
four placements (4.05 to 5.41 ns). It is now set from `link_hold`, a `mem`
register that the same OR sets asynchronously, and the floorplan places
`link_hold`, the link synchronizer and the link reset pair in the `link_phy`
region with the output stage. The crossing is 0.88 to 0.92 ns in every
image, and the mem side of the pair 1.67 to 2.55 ns (4.11 ns before on hub
seed 1).

p2p mem at 117.6 MHz. The framer decoded the frame markers from `pending`, and
ten LUT levels led to the LSR of the queue, which synthesis had used for the
zero fill. The framer now has a second entry register with the markers
decoded on load, a `boundary` flag of its own, and a queue that is refilled
at every boundary and rotated, so no zero fill remains. `mem` is at 143 to
159 MHz in every image.

    before: u_link_tx.pending[102] -> ... -> u_link_tx.queue_TRELLIS_FF_Q_6.LSR   2.30 ns logic, 6.20 ns routing

Record count. The 11-bit count holds the hub's 1,664 records per frame, so it
was not widened. The bound is stated in the specification (Weight link), and
the link budget test asserts it for each configuration it runs. Run with
2,048 records per frame it stops with "2048 records in a frame would wrap the
11-bit record count".

## Out of context

Each changed unit alone, one seed per process, the clock constraints a third
above target. The SDRAM unit is timed without its pad cells, which nextpnr
refuses out of context.

| Unit | Constraint (MHz) | Before, seeds 1 and 2 | After, seeds 1, 2 and 3 |
|---|---|---|---|
| `bte_sdram` | proc 133.3, mem 166.7 | proc 223.0, 220.4; mem 188.9, 186.4 | proc 222.0, 217.7, 212.8; mem 194.3, 191.9, 191.1 |
| `bte_fft256` | 133.3 | 161.0, 157.9 | 161.0, 157.9, 154.9 |
| `bte_link_tx` (hub, 208) | 166.7 | 205.0, 210.6 | 221.5, 235.4, 229.2 |
| `bte_clocks` | from the reference, 133.3 | | above 1,300 on every clock, mem to link 0.97 ns |

## Remaining misses

    p2p s2 prec: u_prec.step_unit.row_a[1]... (111,53) -> u_prec.step_unit.rv[2].cmul.subtract_q LUT (37,20)
                 -> u_prec.vector_store.read_address (99,69) -> vector_store.memory.0.0_DOA0 register
                 1.29 ns logic, 11.12 ns routing
    hub s2 proc: g_conv[3].u_conv.samples.read_enable... (88,42) -> level LUT (25,43) of chain 1
                 -> u_proc.u_front.u_deskew.start_now (25,49) -> start_now CE (93,48)
                 2.03 ns logic, 8.48 ns routing

Both are routing across a core that is now much fuller. The precoder path
goes through one LUT at (37,20), named after a multiplier of the step unit,
whose output also feeds the read address of the vector store at (99,69). The
deskew path is the start decision, which compares the levels of all four
chains in one cycle and so runs from chain 3 at the right to chain 1 at the
left and back. A register between the step unit and the vector store's read
address, and one on each chain's level test before the start decision, are
the next fixes. Neither is made here, because both units were being changed
at the time.

Both seed 1 images meet every clock, so each variant has one placement that
closes, but no variant closes on two seeds. The hub image of seed 1 spent
5,895 s in the router against 2,069 to 3,555 s for the other three, with most
of its arcs still in conflict after the first hour.

## Crossing check

The check inside the flow ran with an intermediate crossing list and reported
23 problems per image. All were crossings that the in-progress work added or
renamed: the bridge reset synchronizers, the converter SPI pins and the
interrupt pin, and reg reset synchronizers that synthesis merged under a
bridge's name. The list was completed, and the check was run again on each
routed log and report with `scripts/crossing_check.py`: 113 crossings, no
problem in any image. The tightest margins:

| Crossing | Bound (ns) | p2p s1 | p2p s2 | hub s1 | hub s2 |
|---|---|---|---|---|---|
| sample FIFO reset pair 0 | 6.67 | 6.03 | 6.19 | 6.26 | 6.21 |
| mem reset | 8.00 | 6.57 | 6.25 | 5.64 | 5.30 |
| capture length | 10.00 | 7.72 | 7.53 | 8.26 | 7.65 |
| link reset pair | 4.00 | 2.34 | 1.98 | 2.36 | 2.78 |
| link reset | 4.00 | 0.88 | 0.88 | 0.92 | 0.88 |

Holding the capture's `proc` side in the SDRAM region lengthened the register
port's crossings into it (capture length 4.7 to 5.4 ns before, trigger pin 1.0
to 2.1 ns before and 5.6 to 6.5 ns now), inside their 10 ns bounds.

## Hold

nextpnr printed no hold line in any of the four logs. Its log has a hold
section only when it finds a violation, so we made one. In a probe the
capture clock passes through 20 LUTs and reaches its flop 2.84 ns after the
launch clock (3.60 ns clock to clock, less 0.76 ns skew), while the data path
between the two flops is 0.92 ns, about 2 ns short of hold. nextpnr-ecp5
0.11.1 printed no hold line for it either, so it checks no hold, and hold on
these images is unchecked.

## ABC assertion

Both syntheses still log `Abc_LitIsCompl` in `&mfs`. No unit synthesized alone
shows it (`bte_proc`, `bte_precoder` hub, and every shell unit), and the whole
design loses it when only the order of its cells changes (written and read
back as RTLIL between the coarse and the mapping steps). With the ABC input
of the failing run kept, `&mfs -N 194` passes and `-N 195` aborts. The 195th
node is a 4-input LUT that `&mfs` reduces to a buffer of a primary input of
the mapping, by its position the output of the bte_window delay-line LUT RAM
in `u_proc.u_front.u_window`. A node that becomes a buffer of a black-box
output is the case that ABC's `&mfs` fails on in the version built into Yosys
0.69. The step is skipped by running the default abc9 script without `&mfs`:

    scratchpad -set abc9.script "+&scorr; &sweep; &dc2; &dch -f -r; &ps; &if {W} {D} {R} -v"

The hub netlist made that way is identical, cell for cell and connection for
connection, to the one of the aborted run, because Yosys already falls back
on the mapping written before `&mfs`. The assertion therefore costs nothing
today, and the line above removes it from the log. It is not in the Makefile
yet. An RTL change only moves the assertion, since it depends on the exact
mapping.

## Not checked

Seeds 3 and 4, and hold. The top-level testbench was not run on the copy. On
commit 7765038 with the four RTL files of the fixes, the clean point-to-point
run, the hub run with a full weight FIFO and the `mem` domain reset of both
variants pass (4 of 4). On the working tree of 14:00, with the receive front
work in progress, six top-level runs fail on chain alignment, CFO and weights
one LSB off, none of them in the link framing or the SDRAM capture.
