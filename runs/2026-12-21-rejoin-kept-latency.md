# Rejoin by the kept FIFO latency, 2026-12-21

Runs on the working tree on top of 59e477a, with the deskew's registered FIFO reads already
in it. Top-level runs use `simulate()` of `tests/test_top.py` and `model/check_top.py`, with the
Verilator build in a private folder; unit and model runs are the pytest files named below.

## Cause of the converter-reset miss

In `test_domain_reset[*-reset_conv]` chains 0 to 2 came back too late and chain 3 never did.
The top-level stream has a common arrival of half a sample. Replaying the run's `samples.log`
through the model shows chain 3's own-peak offset 10 to 13 sixteenths from chain 0's on every
preamble, so the 4/16 rule drops its result on almost every frame (lags 1, none, none, 3, 1,
none, none, none, none). A held chain was measured only on the air, and at 32 used
subcarriers the pilot test rejects every symbol, so chain 3 stayed held for good and ACTIVE_MASK
kept bit 3:

```
NOTE chain 2 reset: masked at 21063, clock back at 21479, running at 21552, rejoined at 25574
FAIL testbench: read of 000c gave 00700f81, expected 00700001 under mask 007000f1 at 317885 ns
FAIL chain 3 never rejoined
```

That first run already had the restore, but still gated by a confirmed alignment, which chain 3
never gets. The fix takes a restored chain at its first serving-beam symbol in every case. If its
alignment was not confirmed it is measured there too, and a rejected result leaves the restored
delay instead of holding the chain. The same run then passes.

## Results

| Run | Before (listed) | After |
|---|---|---|
| `test_domain_reset[p2p-reset_conv]` | chain 1 at 6,975 samples against 4,379, chain 3 never | pass: 4,235, 4,095, 4,095, 4,094 samples (limits 4,519 and 4,379) |
| `test_domain_reset[hub-reset_conv]` | as point-to-point | pass: the same four figures |
| `test_lane_dropout[p2p-drop_pulse]` | waited for the next preamble | pass: 2,293 samples, limit 2,577 |
| `test_converter_access_with_clock_stopped` | 5,333 samples against 2,737 | pass: 2,453 samples, limit 2,737 |
| `test_lane_dropout[p2p-drop_stop]` | pass, 4,633 | pass, 4,633 (converter back a sample late) |
| `test_lane_dropout[hub-drop_reference]` | pass | pass, 3,133 samples, limit 3,416 |
| `test_model_rejoin.py` (204 returns, 15 dB) | 203 of 204 at the skew | 204 of 204 restored to the true delay, 134 samples after the lost flag clears |
| `test_proc_front[e-None]` | fails on the host-unmask slip | pass |

The model's 204 returns have 32 latency changes of one sample (the chains placed on an edge
of a write and the wander), every restore sure, no slip and no fallback to the air. Four faults
planted in the model, one at a time (compare only the lowest levels, no slip, ignore a pending
preamble result, hold a restored chain whose measurement fails), each fail their test. One
planted in the RTL (compare only the lowest levels) fails `test_deskew.py` in two of its three
scenarios.

`bte_deskew` alone under `synth_ecp5 -nowidelut`: 3,806 LUT4, 1,642 CCU2C, 60 DPR16X4 and
4,478 FF, against 3,327, 1,498, 60 and 4,153 before (7,330 against 6,563 LUT4 positions).

## Not run

`make test` as a whole, place and route (the read decision keeps one LUT, but the proc clock
on the images was not checked), `make fullsize` and the netlist smoke test. Of the top-level
runs only those in the table and the point-to-point clean run (pass) were made. The
point-to-point `reset_proc`, `interrupt` and `preamble` runs were started but had not finished.
`make lint` (both variants) and `tests/test_four_state.py` pass.
