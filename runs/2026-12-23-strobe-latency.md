# Receive latency behind the strobe window

The strobe window table (specification, Strobe window) gave the engine's own stages as 23
samples (capture 4, sample FIFO 9, deskew 10) and the receive latency as 40, so the strobe
would land 85 ns into the prefix at STROBE_LEAD 32. The full-size runs of release 2.2 had
measured 99.8 to 110.2 ns with the same assumed 5 ns of pad and board delay, a sample later.

We timed one sample through the stages on 1622948. A scratch copy of the top-level bench
(not committed) logged chain 0's FIFO writes on `conv_clk`, its FIFO reads and the aligned
stage on `proc`, and we ran the point-to-point clean scenario
(`pytest tests/test_top.py -k test_point_to_point_clean`, 1 passed). The bench's converter
starts sample `i` at `5 + 10 i` ns, and the checker takes the air time as that minus its
assumed 160 ns pipeline.

| Sample 8,000 (and 8,001) | Time | Stage |
|---|---|---|
| leaves the converter | 80,005.0 ns | serializer 10 ns |
| written to the FIFO | 80,042.7 ns (80,049.4 ns) | capture 27.7 ns (34.4 ns), the packing cadence |
| read into the raw stage | 80,175.0 ns (80,185.0 ns) | FIFO 132.3 ns (135.6 ns) |
| loaded into the aligned stage | 80,265.0 ns | delay line at 8 and output stage, 90 ns |

| Row | Before | Now |
|---|---|---|
| Capture | 4 | 3 |
| Sample FIFO | 9 | 13 |
| Deskew | 10 | 9 (the raw stage is the FIFO read) |
| Engine's own stages | 23 | 25 |
| Receive latency `R` | 40 | 42 |
| Landing at L = 32, with 5 ns of pad | 85 ns | 105 ns (full-size runs 99.8 to 110.2 ns) |
| Symbols 0 and 1, latest landing and settled | 145 and 245 ns | 165 and 265 ns |
| Margin to the FFT window | 35 ns | 15 ns |

Only chain 0 of one run was timed, and the FIFO figure holds for the fill that this start
gave. The case table keeps its two samples for the fill and packing cadence from one start
to the next, which this run does not measure.
