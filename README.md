# caddisfly-bte

Beam-training engine of a 60 GHz backhaul node, for the LFE5U-85F-8 in CABGA554.
One Verilog source builds two images: point-to-point (`VARIANT=0`, two streams to one
remote) and hub (`VARIANT=1`, one stream to each of up to eight sites). The engine
captures four dual 12-bit converters over LVDS, finds the preamble, runs four 256-point
FFTs, estimates the channel, keeps per-beam SNR tables, sweeps a 64-beam codebook through
four beamformer SPI masters, refines the precoder by power iteration every 100 us frame,
sends the weights to the modem over a five-pair LVDS link, and captures one chain into
an SDRAM on a trigger. A QSPI register port configures it.

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design as built: numerology, frame layout, every unit, bit-exact arithmetic, crossings, hold, interface timing budgets, verification, line coverage, open items |
| `doc/interface.rst` | pins, register map, QSPI protocol, weight-link frame, beamformer and SDRAM interfaces, the outcome of concurrent requests |
| `doc/clock_reset_plan.rst` | PLLs and their settings, edge clocks and dividers by bank, every domain's reset and what a reset of one domain alone does |
| `doc/floorplan.rst` | the core and the shell regions, why each sits where it does, a placement picture per image |
| `doc/pin_plan.rst` | every port with its pin, bank, I/O standard and VCCIO (generated) |
| `doc/design_review.rst` | review findings, their fixes and the checks that cover them |
| `runs/` | records of the place-and-route, crossing, model and release runs, and one placement picture per image |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | synthesizable Verilog, by unit (`top`, `front`, `fft`, `chanest`, `precoder`, `sweep`, `sdram`, `shell`, `common`) |
| model/ | bit-exact Python model (`bte_model`), gain-loss report, case generators, top-level checker |
| tests/ | pytest files, testbenches (`tb/`), primitive simulation models (`sim_models/`), generated cases (`cases/`) |
| constraints/ | LPF and the nextpnr floorplan script |
| scripts/ | generators, flow scripts, report and check scripts |

## Build and test

The test command, which CI runs through `.ci/run` (it installs what is missing first):

    make test

It runs every pytest file under `tests/` in parallel and ends with the line
`N passed, N failed` (a skipped test counts as failed). A failing or skipped test fails
the run unless `tests/known_failures.txt` lists it with its reason, and a listed test
that passes or does not run fails it too, so the list is corrected in the commit that
fixes it (`runs/2026-12-21-ci-gate.md`). A run that could not test fails as well.

| Target | What it does |
|---|---|
| `make test` | model tests, unit testbenches, the top-level testbench, the crossing-check and planted-fault tests, lint of both variants at 208 and 192 used subcarriers, synthesis and packing of both at 208 |
| `make sim` | the top-level testbench alone (short frames, both variants) |
| `make lint` | Verilator lint of both variants |
| `make synth`, `make pack` | Yosys `synth_ecp5 -nowidelut` of both variants, then nextpnr packing (`NUSED=192` for the kept value, 208 by default) |
| `make images SEED=n` | place and route of both variants with the floorplan (`--placer static`), Fmax summary, crossing check, hold check in OpenSTA, placement picture, and a bitstream when every clock is met; `make images-all` runs seeds 1 to 4 as separate jobs |
| `make fullsize` | full-size runs of both images in Verilator (`NUSED` used subcarriers, 208 by default, 10,000-sample frames, 16 frames), rates against the specification, outside CI |
| `make netlist-smoke` | the clean top-level scenario on the synthesized netlist of both images, outside CI |
| `make coverage` | Verilator line coverage of the RTL over every top-level run of both images and the sweep unit testbench, per module, against 90% |
| `make release` | images on seeds 1 to 4, full-size runs, line coverage, the netlist smoke test and both variants synthesized and packed at 192 side by side, then `scripts/release_report.py` |
| `make model-report` | precoder gain loss against double-precision SVD |

Every result goes to `build/`, which can be a link to a cache folder. A stage reruns only
when the content of its inputs changes (`scripts/stage.py`), so `make images` rebuilds
every result from committed files on a new machine.

## Status

Version 1.0. Images and full-size runs are from `make release` on commit f9bdcef in a
clean clone with an empty `build/`; line coverage and the netlist smoke test from the
same RTL at 91c8a42 and 0a91a99 (`runs/2026-12-21-release-1.0.md`). Tests: `.ci/run`
on a clean clone of 0a91a99 with an empty HOME, 314 tests, 313 passed and 1 failed (the
listed half-sample case), 19.8 minutes of tests on 12 workers beside other runs. The
committed seed is 1. `scripts/release_report.py` ends in RELEASE FAIL on two listed
misses: the point-to-point hold on a second seed and the crossing check of hub seed 2.
The four full-size checks failed by the rejoin of a converter that returns a sample late
are listed with their reasons in `tests/known_fullsize_failures.txt`, and the summary
fails on any full-size check that fails without being listed there.

| Target | Result | Record |
|---|---|---|
| Both variants from one source, every port with its pin, bank, I/O standard and VCCIO | met | `doc/pin_plan.rst`, `tests/test_pins.py` |
| Hub image: every clock and hold on the committed seed and one other, crossings clean, bitstream | met: seeds 1, 3 and 4 (proc 108.3, 100.3, 108.2 MHz); seed 2 meets every clock and hold but fails the crossing check | `runs/2026-12-21-release-1.0.md` |
| Point-to-point image: the same | **not met**: seed 1 meets everything (proc 111.7, prec 93.9, mem 127.3 MHz, hold 0.039 ns); seeds 2 and 3 meet every clock and miss hold by 0.017 and 0.041 ns under assumed allowances; seed 4 misses mem (120.3 MHz) | `runs/2026-12-21-release-1.0.md` |
| Every crossing bounded in the routed delays | met on every image but hub seed 2 (114 crossings) | `runs/2026-12-21-release-1.0.md` |
| Hold | checked in OpenSTA from nextpnr's SDF on every image, with assumed tree (0.30 ns) and PLL-phase (0.20 ns) allowances and a 0.90 derate; pass on 5 of 8 images | specification, Hold |
| Shell on the same pins and regions in both images | met on seeds 1 to 4 (`scripts/shell_compare.py`) | `runs/2026-12-21-release-1.0.md` |
| Receive front alone, a third above 100 MHz | met on two seeds: 135.0 and 138.6 MHz against 133 | `runs/2026-12-21-sync-ooc.md` (r10) |
| Precoder alone, a third above 90 MHz | met: 149.8 and 153.9 MHz (point-to-point), 142.9 and 143.8 MHz (hub) | `runs/2026-12-21-precoder-ooc.md` |
| Precoder cycles within 85% of 9,000 at 208 subcarriers | met: 5,918 point-to-point; hub 6,726, and 7,554 with a chain masked, against 7,650 | `tests/test_precoder.py` |
| Weights bit for bit against the model | met in the precoder unit testbench, every passing top-level run and the full-size runs (15 frames each image) | `tests/test_precoder.py`, `tests/test_top.py` |
| Gain loss against SVD, mean within 0.2 dB | met from each site's first pilot frame on every model channel (largest 0.105 dB); two whole-run means of the masked hub run are 0.242 and 0.240 dB | `runs/2026-12-21-gain-loss-2.md` |
| Lane loss flagged, dropped and back within one frame | met for a converter that returns with its own latency: delay restored from the kept FIFO latency 135 samples after the lost flag clears (at most 643 cycles) and unmasked at the next cyclic-prefix point (at most 1,139 cycles), 204 of 204 model returns at 15 dB, and the short lane-dropout, converter-access and converter-reset runs pass; its rows are back in H after up to about 12,131 cycles (not met); a converter that returns a sample late is flagged (REJOIN_MOVED) and took 29,266 cycles in the release run | `tests/test_model_rejoin.py`, `runs/2026-12-21-rejoin-kept-latency.md` |
| Reset of each domain alone, mid-traffic, access in the first cycle after | met in both variants for proc, prec, mem, reg and conv; a proc reset cuts the engine's frame (abort word, LINK_ABORTS) | `tests/test_top.py` |
| Concurrent requests on one register or resource | every case specified with its outcome and a test | `doc/interface.rst`, `tests/test_top_collisions.py` |
| Interface timing budgets | written for every external interface; 10 of 11 with positive margin under assumed figures | specification, Interface timing budgets |
| Full-size runs at 192 subcarriers | every rate, weights, SNR reads, sweep beams, strobe landing, pin capture and a prec reset pass in both images; FULLSIZE FAIL on the late converter (two checks) | `runs/2026-12-21-release-1.0.md` |
| Line coverage of 90% | met: 96.7% (3,447 of 3,564 lines), top-level runs alone 95.9% | `make coverage`, specification, Line coverage |
| Smoke test on the synthesized netlists | met on 0a91a99: logs of both netlist runs identical to the RTL runs, checker passes | `runs/2026-12-21-release-1.0.md` |
| Four-state run after reset, block RAM model of the netlist simulation | pass (in CI), with the flops that have no reset watched | `tests/test_four_state.py`, `tests/test_netlist.py` |
| Synthesis without an ABC assertion | met: abc9 without `&mfs`, no assertion in either image | `tests/test_build.py` |
| Planted faults caught by CI | met: 6 of 6 | `tests/test_planted.py` |

## Known issues

Every failing test is listed with its reason in `tests/known_failures.txt`.

- Point-to-point hold on a second seed. Every clock is met on seeds 1 to 3, but hold
  only on seed 1. Seed 2 misses by 0.017 ns on the link reset into the phase toggle
  synchronizer, seed 3 by 0.041 ns on the link word, both under the assumed 0.30 ns
  tree and 0.20 ns PLL-phase allowances. The link word is never taken on a link edge
  that coincides with a `mem` edge (a testbench assertion), but the check still times
  it; `--false-hold mem:link` would drop it and the reset synchronizer's check with it,
  so it is not in the flow. Seed 4 misses `mem` (120.3 MHz) on the host port's `mem`
  status bridge.
- Hub seed 2 fails the crossing check: the `mem` reset input reaches two reset
  synchronizers in 8.64 ns against one `mem` period.
- Hold allowances are assumed, not from a data sheet, and the IDDRX2F edge-clock to
  SCLK transfer and the pad captures are outside the check (specification, Hold).
- The weight link eye misses by 0.20 ns each side under the assumed skews
  (specification, Interface timing budgets); the SDRAM read margins are 0.05 ns setup
  and 0.15 ns hold under assumed part figures.
- The kept-latency rejoin assumes that a converter returns with the pipeline latency
  it had. One that returns a sample late is unmasked a sample off and moved by the
  running deskew at the second confirmed frame, 29,266 cycles after its clock returned
  in the full-size run of the release, so `make fullsize` fails its rejoin row and one
  alignment check in both images. The move sets REJOIN_MOVED in STATUS and interrupt
  source 19. A trusted chain is unmasked at most 1,139 cycles after its clock returns
  (1,219 in the short configuration), but its rows come back in H up to about 12,131
  cycles after it (5,011), more than one frame, because H takes the mask at symbol 1
  only. A chain with no kept latency (a proc reset during the loss) is measured on the
  air, which takes up to 10,202 cycles and never succeeds at 32 used subcarriers, and
  stays masked up to 19,354.
- With a common half-sample arrival, the 4/16 rule can keep a chain a sample off for
  several frames (`test_deskew_half_sample_arrival[skew1]`). In the full-size run at 208
  it keeps chain 3 off for the whole run, so `make fullsize` fails its chain alignment
  row in both images.
- A codebook write and a load of the same entry in one cycle can store an undefined
  word; LOADED then ends at zero.
- A proc reset after the frame-end marker but before the engine finishes lets the frame
  go out whole and still clears the warm start.
- The correlators use 69% more LUT4 positions than the plan's estimate (16,912 against
  10,000), and the images fill 66% of the LUT4 sites.
- The seeds are 4-point DFT columns, so an exact channel orthogonal to a seed keeps a
  stream on its seed; one LSB of noise breaks it. A rank-one channel gives a spurious
  stream 1 parallel to stream 0.
- Precoder: 27 multipliers in each variant against the estimate of 16 (point-to-point)
  and 24 (hub), because the hub needs a step every 4 cycles to fit eight sites.
- Not built: the images at 208 used subcarriers (the units and their testbenches run at
  208).
- The SDRAM pin plan assumes a 3.3 V rail on bank 6: no plan fits the bottom side
  (14 user pins against 57 needed), recorded in the pin plan.
- The cut-frame rule, the SDRAM read path with its leading pad clock and the
  falling-edge link phase capture were reviewed after they were built (DR rows in
  `doc/design_review.rst`), not before.
- The capture, link and host-port testbenches under `tests/tb/capture`, `tests/link-rtl`
  and `tests/tb/shell` were written with their units; their independent checks are the
  top-level testbench.
- Under heavy load a top-level Verilator build can exceed its 30-minute limit, which
  fails the test that waits for it.
