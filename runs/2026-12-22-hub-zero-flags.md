# Hub masked chains from the frame descriptor, 2026-12-22

Runs on the working tree of the masked-chain change on top of fbad788, compared with fbad788
itself. Both images were synthesized with the Makefile's own rule at `NUSED = 208` and `192`.

## Cause

The hub engine found the chains of `M` by scanning the frame's `H` before its first step. With
every chain running the scan stopped after a few words, but a chain in `M` made it read all
`4 NUSED` words (832 at 208). At 208 the hub's frame then took 7,552 to 7,555 `prec` cycles,
its first record reached the link about 10 us after `frame_go`, and a link frame closed about
3 us into the next frame.

## Fix

The channel estimate ORs each chain's `H` words as it writes them and passes the four flags in
the frame descriptor (`desc_zero`). They cross into `prec` as held data of the descriptor,
like the frame counter, and the engine takes them as `frame_zero` with `frame_go` and
applies them to every step in place of the scan. The set is the one the scan found, so no
record changes. The Gram reads now start in the first cycle of the frame.

## Frame cycles

Unit testbench, `out_ready` held high, eight hub sites active, `frame_go` sampled in each of
the four issue phases (`+go_phase=0` to `3`):

| Variant | 192 before | 192 after | 208 before | 208 after |
|---|---|---|---|---|
| Point-to-point | 5,469 to 5,472 | 5,469 to 5,472 | 5,917 to 5,920 | 5,917 to 5,920 |
| Hub, every chain running | 6,212 to 6,215 | 6,205 to 6,208 | 6,724 to 6,727 | 6,717 to 6,720 |
| Hub, a chain in `M` | 6,976 to 6,979 | 6,205 to 6,208 | 7,552 to 7,555 | 6,717 to 6,720 |

Every weight record matched the bit-exact model in all 48 runs. `tests/test_precoder.py` now
starts frame `i` in phase `i mod 4` and fails a frame longer than `28 NUSED + 96`
(point-to-point) or `32 NUSED + 64` (hub). The earlier engine fails that bound with a chain
in `M` (7,554 against 6,720 at 208). With `frame_zero` tied to zero, the masked case fails
from its first frame with a chain in `M`:

```
ERROR cycle 17200 frame 5: record differs from the model
```

The channel estimate's bench compares `desc_zero` at the flip and in the cycle before it with
the zero flags of the model's `H` in the four pilot windows that end there. Cases b and c
have two and one descriptors with a zero chain, one of them after a frame that lost symbol 4.
With the restart at symbol 1 removed, case b fails on that descriptor:

```
descriptor 1: zero flags 0000, before the flip 0000, want 0100
```

The top-level short runs (32 used subcarriers) pass in both images: the clean
point-to-point run, the full weight FIFO of the hub, the three lane dropouts (the hub's
masks a chain), and the `proc` resets during the channel reads and with a frame pending.

## Out of context, hub engine at 208

`synth_ecp5 -nowidelut -top bte_precoder` with `VARIANT = 1` and `NUSED = 208`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120`.

| Seed | Fmax routed (MHz) | Critical path | LUT4 (COMB) | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| 1 | 140.33 | vector store read into the block shift | 5,780 | 9,413 | 50 | 27 |
| 2 | 150.97 | diagonal multiplier into its product register | 5,780 | 9,413 | 50 | 27 |

```
Info:   clk-to-q  4.26  4.26 Source vector_store.memory.0.3.DOB7
Info: 4.62 ns logic, 2.50 ns routing
Info: Max frequency for clock 'clk': 140.33 MHz (PASS at 120.00 MHz)
```

## Synthesis

| Image | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| Point-to-point 192, after | 23,011 | 12,147 | 43,959 | 59 | 100 |
| Point-to-point 208, before | 23,114 | 12,149 | 43,966 | 59 | 100 |
| Point-to-point 208, after | 23,027 | 12,152 | 43,959 | 59 | 100 |
| Hub 192, after | 23,737 | 12,015 | 43,048 | 122 | 100 |
| Hub 208, before | 23,768 | 12,009 | 43,036 | 122 | 100 |
| Hub 208, after | 23,774 | 12,020 | 43,048 | 122 | 100 |

The hub gains 12 flip-flops (eight for the flags in the channel estimate, four in the
channel buffer, eight for the held and running copies in the engine, less the eight of the
scan). Point-to-point does not use the flags, so synthesis removes them. No synthesis log has
an ABC assertion.

## Not run

Packing, place and route and timing of the full images at 208, the crossing check on a
routed hub image (the new flags are held data of the frame descriptor row), the full-size
runs and the link-timing bench with a `frame_go` every 9,000 `prec` cycles. Hold was not
examined out of context. The channel estimate's bench has no case in which a chain's only
nonzero word is the last one of symbol 4, so dropping that word from the flags is not caught.
