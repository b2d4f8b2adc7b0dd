# Receive front with four correlators, out of context, 2026-12-21

Source: the working tree with the four-correlator `bte_sync`, on top of commit 30efa30 for r1 and r2, 90afcc9 for r3 to r6 and 7765038 for r7. r1 and r2 use the committed `bte_deskew` (cross-correlation pass on the preamble). From r3 on, the `bte_deskew` of the working tree takes the own-peak results. r7 is the source handed over.

Every run places and routes `bte_proc_front` alone, and from r4 on also `bte_sync` alone, two seeds side by side, one process each:

```
yosys -p "read_verilog -DSYNTHESIS <bte_proc_front and every module it instantiates>;
          synth_ecp5 -top bte_proc_front -nowidelut -json front.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 133 \
    --seed <1|2> --json front.json --report report_s<seed>.json
```

The target is 133 MHz, a third above the 100 MHz of `proc`.

## Results

| Run | Top | Change | Seed 1 (MHz) | Seed 2 (MHz) | Worst path |
|---|---|---|---|---|---|
| r1 | bte_proc_front | first RTL | 135.87 | 109.94 | own-peak span decode to the enables of eight units |
| r2 | bte_proc_front | span flags registered in each unit, lead value selected after t, correlator stages trimmed | 133.62 | 121.58 | `peak_age` decode to the timing enables |
| r3 | bte_proc_front | checks decoded a sample ahead, new deskew | 98.58 | 100.06 | `bte_deskew` delay clamp to `preamble_index` |
| r4 | bte_proc_front | own-peak strobes decoded a sample ahead | 120.61 | 127.52 | seed 1 `bte_deskew` lag select, seed 2 CORDIC step |
| r4 | bte_sync | same | 135.30 | 126.92 | window compare to the enables of the peak record |
| r5 | bte_proc_front | window record taken a stage after its compare | 141.36 | 128.24 | window open to the mask of the window sums |
| r5 | bte_sync | same | 138.08 | 142.86 | own-peak compare to `far_right` |
| r6 | bte_proc_front | window mask applied a stage later | 114.16 | 132.63 | own-peak unit compare to its enables |
| r7 | bte_proc_front | CORDIC in two cycles an iteration, far-sample test from the peak flag | 137.84 | 121.86 | seed 2 window compare to its enables |
| r8 | bte_sync | far sample found by a scan of the stored span after it closes, deskew reads registered | 156.13 | 153.16 | metric key compare to the lead-chain select |
| r8 | bte_proc_front | same | 136.97 | 145.26 | seed 1 `own_start` to the deskew pass clear, seed 2 far-sample scan compare |
| r9 | bte_proc_front | deskew with the FIFO-latency monitor of the kept-latency rejoin | 116.73 | 113.16 | the monitor's window compares through to its decision, in one cycle |
| r10 | bte_proc_front | the monitor's decision a cycle after the window ends | 134.97 | 138.62 | seed 1 lead-chain check to the timing state, seed 2 deskew delay to the read decision |

Cells after synthesis (a LUT4 position counts a LUT4 as one, a CCU2C as two and a DPR16X4 as four, as in the specification's resource table):

| Run | Top | LUT4 | CCU2C | DPR16X4 | FF | LUT4 positions | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| r1 | bte_sync | 4,081 | 6,689 | 64 | 15,695 | 17,715 | 0 | 1 |
| r7 | bte_sync | 4,105 | 6,432 | 64 | 15,211 | 17,225 | 0 | 1 |
| r7 | bte_proc_front | 8,165 | 8,288 | 149 | 21,259 | 25,337 | 5 | 17 |
| r8 | bte_sync | 3,950 | 6,273 | 104 | 14,947 | 16,912 | 0 | 1 |
| r8 | bte_proc_front | 8,116 | 8,138 | 189 | 21,013 | 25,148 | 5 | 17 |
| r10 | bte_proc_front | 8,587 | 8,294 | 189 | 21,474 | 25,931 | 5 | 17 |

The estimate for the preamble correlator and symbol timing of four chains is 10,000 LUTs, 12 RAMs and 16 multipliers, so `bte_sync` uses 72% more LUT4 positions than estimated, no EBR and one multiplier. The 504 stage adders of the four transposed correlators take 4,752 CCU2C (9,504 positions) on their own. nextpnr packs the r7 front into 29,247 logic cells.

## r1

Seed 1 met 133 MHz, seed 2 did not. The failing path ran from the shared own-peak age counter through its span compare to the clock enables of the eight own-peak units, which sit beside their chains' correlators across the die.

```
Info:   clk-to-q  0.40  0.40 Source u_sync.g_own[0].u_peak_e.position_..._TRELLIS_FF_Q_1.Q
Info:    routing  2.69  9.10 Net u_sync.g_own[2].u_peak_e.after_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z (119,80) -> (96,50)
Info: 1.62 ns logic, 7.48 ns routing
ERROR: Max frequency for clock 'clk': 109.94 MHz (FAIL at 133.00 MHz)
```

Seed 1's worst path was the compare that picks the lead chain, feeding the 4:1 multiplexer of the lead's correlator value at the timing stage.

Fix: each own-peak unit registers its span flags and its input samples, so it runs one sample behind t. The lead's value is selected from the registered correlator values after t. The correlator stages were also trimmed to the width that their partial sums can reach (14 + floor(log2(j + 1)) bits at stage j), which took 256 CCU2C and 872 flip-flops off `bte_sync`.

## r2

Seed 1 passed by 0.6 MHz and seed 2 failed on the decode of `peak_age` (64, 128, 192) into the prefix test and the check enables, which load most of the timing registers.

```
Info:   clk-to-q  0.40  0.40 Source u_sync.peak_age_TRELLIS_FF_Q_3.Q
Info: 1.29 ns logic, 6.93 ns routing
ERROR: Max frequency for clock 'clk': 121.58 MHz (FAIL at 133.00 MHz)
```

Fix: the checks, the decision and the prefix test are decoded from `peak_age` a sample ahead into registers.

## r3 and r4

Both seeds of r3 failed on one path inside the new `bte_deskew`, from the reference select of an own-peak result through the delay clamp to the enable of `preamble_index` (two carry chains and six LUT levels). That module belongs to the deskew change, and the path was passed on to it. `bte_sync` alone on the r3 source failed at 116.93 MHz on seed 2, on the decode of the own-peak age into the two strobes that load the results of all four chains. Both strobes are now decoded a sample ahead.

```
Info:   clk-to-q  0.40  0.40 Source u_deskew.result_ref_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.14 Source u_deskew.preamble_index_TRELLIS_FF_Q_4.CE
ERROR: Max frequency for clock 'clk': 98.58 MHz (FAIL at 133.00 MHz)
```

In r4 the deskew path was gone, and seed 1 failed on another `bte_deskew` path (the lag select of the pilot pass into its accumulator banks, 8.29 ns). Seed 2 failed in the CORDIC, whose one-hot barrel shift and adder form one iteration a cycle (7.84 ns, 5.53 ns of it routing). This CORDIC is unchanged from the single-correlator design. `bte_sync` alone failed on seed 2 at the compare of the window maximum, which enabled the whole peak record (about 140 registers).

Fix: only the sum and index follow the window maximum in that cycle, and the rest of the record is taken a stage later under the registered decision.

## r5 and r6

r5 passed on seed 1 of the front and on both seeds of `bte_sync` alone. Seed 2 of the front failed at 128.24 MHz on the path from the window-open decision through the multiplexer that chose the window's chain set into the window sum adders.

```
Info:   clk-to-q  0.40  0.40 Source u_sync.frame_lost_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  7.80 Source u_sync.w1_high_TRELLIS_FF_Q_12.DI
Info: 2.08 ns logic, 5.72 ns routing
```

Fix for r6: the window's chain set is registered when the window opens and applied one stage later, so the window's peak is known five samples after its last sample instead of four. The first check is 64 samples after the peak, so no event index moves.

r6 still had the one-cycle CORDIC iteration. Both seeds then failed inside the own-peak units, where the input register shared by the two candidates of a chain (synthesis merged them) drives the compare against the running peak and the test of the sample's distance from it, which together enable about 90 registers.

```
Info:   clk-to-q  0.40  0.40 Source u_sync.g_own[2].u_peak_p.mag_TRELLIS_FF_Q_5.Q
ERROR: Max frequency for clock 'clk': 114.16 MHz (FAIL at 133.00 MHz)
```

Fix for r7: the distance test is taken from the flag that the sample before became the peak, which is the same condition without the 4-bit subtract and compare. The CORDIC now spends one cycle on the barrel shift and one on the adders of each iteration, so the new frequency word is loaded at b0 + 305 and applied at b0 + 320 instead of b0 + 291 and b0 + 304. The apply index moved in the model (`FCW_OFFSET`) and the specification with it, and the receive-chain vectors were regenerated.

## r7

Seed 1 passes with 4.8 MHz to spare. Seed 2 fails at 121.86 MHz, now inside `bte_sync`, on the compare of a window sum against the running maximum, which enables `best_sum`, `best_index` and the registered decision (39 registers) in the same cycle.

```
Info:   clk-to-q  0.40  0.40 Source u_sync.w3_sum_TRELLIS_FF_Q_1.Q
Info:    routing  1.27  6.06 Net u_sync.w3_first_LUT4_B_D[3] (97,9) -> (90,18)
ERROR: Max frequency for clock 'clk': 121.86 MHz (FAIL at 133.00 MHz)
Info: Max frequency for clock 'clk': 137.84 MHz (PASS at 133.00 MHz)
```

The target of 133 MHz is therefore met on one of the two seeds only. The compare is a recurrence over the seven samples of a window, so the next step is to split it, for example comparing pairs of samples a stage earlier and running the maximum at half the rate. That run was not made.

## Not checked

Hold time was not examined, and only seeds 1 and 2 were run. The runs are out of context, so they say nothing about the placement of the four correlators inside the processing region of the images. Every run was checked against the model vectors only through the unit testbench (`tests/test_proc_front.py`), not through the top-level testbench.

## r8

Source: commit 59e477a with two changes in the working tree of 18:25, both made
because seed 1 of the sixth images missed `proc`. Synthesis used the abc9 script
without `&mfs`, as `make synth` does from now on.

The far-sample test of each own-peak unit no longer runs beside the peak compare.
The unit stores the nine span samples in a small LUT RAM and, once the span has
closed, scans them for the largest one at least two lags from the peak. The scan
ends about ten samples after the span, and the frame decision takes the result some
fifty samples later. The sixth images' seed 1 failed inside this unit (p2p, 8.02 ns
of routing into the `far_right` reset).

The deskew's FIFO reads now leave from a register. The read decision for a chain is
registered before it reaches the FIFO at the die edge, the data is taken a cycle
later, and the level the decision uses has both reads still in flight taken off it.
This splits the loop from the registered level through the decision to the FIFO's
read pointer, on which the hub's seed 1 failed (8.2 ns of routing).

```
r8-bte_sync-s1.log:         Info: Max frequency for clock 'clk': 156.13 MHz (PASS at 133.00 MHz)
r8-bte_sync-s2.log:         Info: Max frequency for clock 'clk': 153.16 MHz (PASS at 133.00 MHz)
r8-bte_proc_front-s1.log:   Info: Max frequency for clock 'clk': 136.97 MHz (PASS at 133.00 MHz)
r8-bte_proc_front-s2.log:   Info: Max frequency for clock 'clk': 145.26 MHz (PASS at 133.00 MHz)
```

| Top | Seed | r7 (MHz) | r8 (MHz) |
|---|---|---|---|
| bte_sync | 1 | not run | 156.13 |
| bte_sync | 2 | not run | 153.16 |
| bte_proc_front | 1 | 137.84 | 136.97 |
| bte_proc_front | 2 | 121.86 | 145.26 |

Both tops meet 133 MHz on both seeds.

## r9 and r10

r9 is the receive front of commit f980ce1, with the FIFO-latency monitor of the
kept-latency rejoin in the deskew. Both seeds missed 133 MHz inside the monitor: a
finished window's lowest and highest levels were compared with the last and the
kept windows, and the restore decision, the latency change and the kept window's
update all followed in the same cycle (8.6 to 8.8 ns, mostly carry chains and
LUTs next to each other).

```
r9-bte_proc_front-s1.log:   ERROR: Max frequency for clock 'clk': 116.73 MHz (FAIL at 133.00 MHz)
r9-bte_proc_front-s2.log:   ERROR: Max frequency for clock 'clk': 113.16 MHz (FAIL at 133.00 MHz)
```

Fix (commit 4cddf2e): the compares are registered as the window ends and the
decision is made on the next cycle. Nothing that the decision reads changes in
that cycle, because the next window ends 128 cycles later. The restored delay lands
one sample later, 135 samples after the lost flag clears, and the model follows
(RESTORE_LAG 4).

```
r10-bte_proc_front-s1.log:  Info: Max frequency for clock 'clk': 134.97 MHz (PASS at 133.00 MHz)
r10-bte_proc_front-s2.log:  Info: Max frequency for clock 'clk': 138.62 MHz (PASS at 133.00 MHz)
```

| Top | Seed | r9 (MHz) | r10 (MHz) |
|---|---|---|---|
| bte_proc_front | 1 | 116.73 | 134.97 |
| bte_proc_front | 2 | 113.16 | 138.62 |

r10 is the receive front of the release commit. `bte_sync` was not changed after r8.

