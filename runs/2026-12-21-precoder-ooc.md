# Precoder engine out of context, 2026-12-21

Source: commit 8e515d2 (rtl/precoder). Runs made on the working tree of that commit; r5 is the committed source.


Every run places and routes `bte_precoder` alone at `NUSED = 208`, one run per variant, side by side on one core each. The flow is:

```
yosys -p "read_verilog rtl/common/bte_ram_sdp.v rtl/precoder/*.v;
          chparam -set VARIANT <0|1> -set NUSED 208 bte_precoder;
          synth_ecp5 -top bte_precoder -nowidelut -json <tag>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 \
    --placer static --json <tag>.json --report report_<tag>.json [--seed 2]
```

## Results

| Run | Variant | Seed | Fmax (MHz) | LUT4 (COMB) | FF | EBR | MULT18X18D | Result |
|---|---|---|---|---|---|---|---|---|
| r1 | point-to-point | default | 91.12 | 6,622 | 10,224 | 15 | 28 | fail |
| r1 | hub | default | 84.37 | 5,906 | 9,141 | 50 | 29 | fail |
| r2 | point-to-point | default | 128.14 | 6,336 | 10,224 | 15 | 27 | pass |
| r2 | hub | default | 118.99 | 5,688 | 9,141 | 50 | 27 | fail |
| r3 | point-to-point | default | 136.09 | 6,386 | 10,503 | 15 | 27 | pass |
| r3 | hub | default | 132.64 | 5,782 | 9,417 | 50 | 27 | pass |
| r4 | point-to-point | 2 | 128.45 | 6,391 | 10,505 | 15 | 27 | pass |
| r4 | hub | default | 135.54 | 5,783 | 9,419 | 50 | 27 | pass |
| r5 | point-to-point | default | 135.87 | 6,385 | 10,505 | 15 | 27 | pass |
| r5 | hub | default | 134.14 | 5,785 | 9,419 | 50 | 27 | pass |

The final source is the one of r5. It differs from r4 only in that the seed table is a generated module instead of an included function, so the point-to-point engine has passed on two seeds (r4 and r5) and the hub on one.

## r1

Both variants failed. The critical path ran through a MULT18X18D that yosys had inferred for `18*row`, the offset of the diagonal entry in the variable part-select of the Gram word. The same happened for the 2-bit product that picks the seed phase, which is why r1 counts 28 and 29 multipliers instead of 27.

```
Info:      logic  3.07  5.92 Source step_unit.diagonal_im_mul.a_LUT4_Z_11_D_LUT4_Z_B_MULT18X18D_P5.P0
ERROR: Max frequency for clock 'clk': 91.12 MHz (FAIL at 120.00 MHz)
```

Fix: the diagonal is selected by a case on the row, and the seed phase by two conditional adds.

## r2

The point-to-point engine passed. The hub failed by 1 MHz on the Gram store read. Its 2,048-deep store is four EBRs deep, and the path ran from the EBR output (4.26 ns clock-to-output) through the depth multiplexer, the zero-gram gate and the row select into the multiplier input register.

```
Info:   clk-to-q  4.26  4.26 Source gram_store.memory.0.25.DOB8
Info: 4.98 ns logic, 3.42 ns routing
ERROR: Max frequency for clock 'clk': 118.99 MHz (FAIL at 120.00 MHz)
```

The next path of the point-to-point engine was the issue condition, an adder on the output FIFO level and the steps in flight that fed the clock enables of the issue registers.

Fix: the Gram store is read one cycle earlier and its output registered (288 flip-flops) before the row select. The room and Gram-ready conditions are registered a cycle early. Both counts only move the safe way in that cycle, so a stale value can only delay an issue.

## r3 to r5

Both variants pass. The critical path is now the 38-bit bit-length encoder of the block shift in the step pipeline, with 0.5 to 1 ns of slack at 120 MHz.

```
Info:   clk-to-q  0.40  0.40 Source step_unit.magnitude_or_TRELLIS_FF_Q_16.Q
Info: 2.56 ns logic, 4.82 ns routing
Info: Max frequency for clock 'clk': 135.54 MHz (PASS at 120.00 MHz)
```

r4 adds a second seed for the point-to-point engine. r5 rebuilds both variants after the seed table became its own module, so that no include path is needed.

## Not checked

Hold time was not examined, and only the default seed and seed 2 were run. The runs are out of context, so the figures say nothing about placement inside the processing region of the full image, where the hub's 50 EBRs must sit near the step pipeline.

## Masked chains in the hub, r6 and r7

Source: the working tree on top of commit 30efa30, with the masked-chain rule of the hub (Precoder engine, Masked chains). The flow is the one above at `NUSED = 208`, now with seeds 1 and 2 of both variants side by side, one process and one thread each (`--seed 1|2 --threads 1`).

The rule adds a scan of the frame's `H` to the Gram unit and a per-row zero of the Gram word in the step pipeline. r6 is that change alone. Every variant passes on both seeds, but the critical path of all four runs is still the 38-bit bit-length encoder of the block shift, a chain of 14 LUT4 that yosys builds from the priority loop, and hub seed 1 keeps only 0.1 ns of slack at 120 MHz. The new logic is on none of the four paths.

```
Info:   clk-to-q  0.40  0.40 Source step_unit.magnitude_or_TRELLIS_FF_Q_31.Q
Info: 2.56 ns logic, 5.69 ns routing
Info: Max frequency for clock 'clk': 121.34 MHz (PASS at 120.00 MHz)
```

Fix for r7: the encoder is spread over the two cycles that the pipeline already gave it. The first cycle registers the top bit of each nibble of `m >> 16` and whether the nibble is nonzero, and the second picks the top nibble. The shift and seed decision are unchanged bit for bit (every testbench case passes, and the two forms agree on 200,084 values including every power of two and every `2^k - 1`). The critical path moves to the vector store read into the step pipeline, which starts with 4.26 ns of block RAM clock-to-output.

```
Info:   clk-to-q  4.26  4.26 Source vector_store.memory.0.1.DOB1
Info: 4.62 ns logic, 2.37 ns routing
Info: Max frequency for clock 'clk': 142.92 MHz (PASS at 120.00 MHz)
```

| Run | Variant | Seed | Fmax (MHz) | LUT4 (COMB) | FF | EBR | MULT18X18D | Result |
|---|---|---|---|---|---|---|---|---|
| r5 | point-to-point | default | 135.87 | 6,385 | 10,505 | 15 | 27 | pass |
| r5 | hub | default | 134.14 | 5,785 | 9,419 | 50 | 27 | pass |
| r6 | point-to-point | 1 | 131.73 | 6,445 | 10,512 | 15 | 27 | pass |
| r6 | point-to-point | 2 | 136.69 | 6,445 | 10,512 | 15 | 27 | pass |
| r6 | hub | 1 | 121.34 | 5,845 | 9,427 | 50 | 27 | pass |
| r6 | hub | 2 | 137.32 | 5,845 | 9,427 | 50 | 27 | pass |
| r7 | point-to-point | 1 | 149.77 | 6,407 | 10,494 | 15 | 27 | pass |
| r7 | point-to-point | 2 | 153.92 | 6,407 | 10,494 | 15 | 27 | pass |
| r7 | hub | 1 | 142.92 | 5,830 | 9,409 | 50 | 27 | pass |
| r7 | hub | 2 | 143.76 | 5,830 | 9,409 | 50 | 27 | pass |

The final source is the one of r7. Frame cycles from the unit testbench (`out_ready` held high) are below. A frame with every chain running costs the hub 8 cycles for the scan, and a frame with a chain in the mask reads all 832 words of `H` first. Point-to-point has no scan and keeps its figures.

| Variant, 208 used subcarriers | Before | After | Limit |
|---|---|---|---|
| Point-to-point | 5,918 | 5,918 | 7,650 |
| Hub, eight sites, every chain running | 6,718 | 6,726 | 7,650 |
| Hub, eight sites, a chain masked | 6,718 | 7,554 | 7,650 |

The model's gain loss was run with `python3 model/gain_report.py --frames 24` and at full length (200 frames) before and after the rule. Every figure is unchanged except the run with every chain masked in one frame, where every hub site now sends its seed in that frame and starts again from it.

| 200 frames, every chain masked in frame 100 | Run mean before | Run mean after | Frame 100 after |
|---|---|---|---|
| Hub, 192 | 0.149 | 0.181 | 6.288 |
| Hub, 208 | 0.148 | 0.179 | 6.326 |

Not checked: hold time, seeds other than 1 and 2, and placement inside the processing region of the full images.
