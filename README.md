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

Version 1.1, release commit 3a304dc. Images, full-size runs, line coverage and the
netlist smoke test are from `make release` on 3a304dc in a clean clone with an empty
`build/`, with hub seed 4 run again alone after the router's tail outlasted the run
(`runs/2026-12-22-release-1.1.md`). The committed seed is 3 (8b452be, chosen on those
results), and `scripts/release_report.py` over that build with it ends in RELEASE PASS,
every failing full-size check being listed. Later commits change documents, run records,
tests that do not touch the images, and the flow's time limit for place and route.
Tests: `.ci/run` on a clean clone of 5f7f997 with an empty HOME, 351 tests, 349 passed and
2 failed (both listed), 11.3 minutes on 12 workers beside a release run.

| Target | Result | Record |
|---|---|---|
| Both variants from one source, every port with its pin, bank, I/O standard and VCCIO | met | `doc/pin_plan.rst`, `tests/test_pins.py` |
| Point-to-point image: every clock and hold on the committed seed and one other, crossings clean, bitstream | met on all four seeds: seed 3 proc 106.0, prec 107.3, mem 159.9 MHz, hold 0.039 ns | `runs/2026-12-22-release-1.1.md` |
| Hub image: the same | met on seeds 2, 3 and 4 (proc 104.3, 110.7 and 107.2 MHz); seed 1 misses proc at 92.6 MHz | `runs/2026-12-22-release-1.1.md` |
| Every crossing bounded in the routed delays | met on every routed image (114 crossings); the `mem` reset input 5.49 to 6.54 ns against 8.00 | `runs/2026-12-22-release-1.1.md` |
| Hold | checked in OpenSTA from nextpnr's SDF on every image with assumed tree (0.30 ns) and PLL-phase (0.20 ns) allowances and a 0.90 derate; pass on every routed image. Synchronizer and held-data inputs are judged by the crossing check and listed by name, and the link word has a multicycle hold of one `link` cycle on its 16 endpoints | specification, Hold |
| Shell on the same pins and regions in both images | met on every seed routed in both images (`scripts/shell_compare.py`) | `runs/2026-12-22-release-1.1.md` |
| Receive front alone, a third above 100 MHz | **not met** at 3a304dc: 132.0 and 125.3 MHz against 133 (135.0 and 138.6 MHz before the rejoin change) | `runs/2026-12-22-rejoin-release.md` |
| Sweep sequencer alone, a third above 100 MHz | met: 176.4 and 188.5 MHz | `runs/2026-12-22-sweep-lead.md` |
| Precoder alone, a third above 90 MHz | met: 149.8 and 153.9 MHz (point-to-point), 142.9 and 143.8 MHz (hub) | `runs/2026-12-21-precoder-ooc.md` |
| Precoder cycles within 85% of 9,000 at 208 subcarriers | met: 5,918 point-to-point; hub 6,726, and 7,554 with a chain masked, against 7,650 | `tests/test_precoder.py` |
| Weights bit for bit against the model | met in the precoder unit testbench, every passing top-level run and the full-size runs (15 frames each image) | `tests/test_precoder.py`, `tests/test_top.py` |
| Gain loss against SVD, mean within 0.2 dB | met from each site's first pilot frame on every model channel (largest 0.105 dB); two whole-run means of the masked hub run are 0.242 and 0.240 dB | `runs/2026-12-21-gain-loss-2.md` |
| Lane loss flagged, dropped and back within one frame | met for a converter that returns with its own latency: delay restored from the kept FIFO latency at most 643 cycles after its clock returns and the chain unmasked at the next cyclic-prefix point (at most 1,139 cycles; 305 in the full-size run), and the short lane-dropout, converter-access and converter-reset runs pass. Its rows are back in H only with the next frame's H (11,218 cycles in the full-size run, not met). A converter that returns a sample late sets REJOIN_MOVED and interrupt source 19 and is corrected 29,266 cycles after its clock returns (not met) | `runs/2026-12-22-rejoin-release.md` |
| STROBE_LEAD raised during a sweep | no SNR entry of another beam: the lead applies from the next frame strobe, and no slot is skipped | `runs/2026-12-22-sweep-lead.md` |
| Reset of each domain alone, mid-traffic, access in the first cycle after | met in both variants for proc, prec, mem, reg and conv; a proc reset cuts the engine's frame (abort word, LINK_ABORTS) | `tests/test_top.py` |
| Concurrent requests on one register or resource | every case specified with its outcome and a test | `doc/interface.rst`, `tests/test_top_collisions.py` |
| Interface timing budgets | written for every external interface; 10 of 11 with positive margin under assumed figures | specification, Interface timing budgets |
| Full-size runs at 192 subcarriers | every rate, weights, SNR reads, sweep beams, strobe landing, pin capture, a prec reset and the unmask of a restored chain pass in both images; FULLSIZE FAIL on three listed checks of the late converter in each | `runs/2026-12-22-release-1.1.md` |
| Line coverage of 90% | met: 96.8% (3,504 of 3,621 lines), top-level runs alone 96.0% | `runs/2026-12-22-release-1.1.md` |
| Smoke test on the synthesized netlists | met at 3a304dc: logs of both netlist runs identical to the RTL runs, checker passes | `runs/2026-12-22-release-1.1.md` |
| Four-state run after reset, block RAM model of the netlist simulation | pass (in CI), with the flops that have no reset watched | `tests/test_four_state.py`, `tests/test_netlist.py` |
| Synthesis without an ABC assertion | met: abc9 without `&mfs`, no assertion in either image | `tests/test_build.py` |
| Planted faults caught by CI | met: 6 of 6 | `tests/test_planted.py` |

## Known issues

Every failing test is listed with its reason in `tests/known_failures.txt`, and every
failing full-size check in `tests/known_fullsize_failures.txt`.

- Hub seed 1 misses `proc` at 92.6 MHz. The flop that clears the deskew's lag
  accumulators drives banks across the die, so it and its input LUT sit in the middle,
  and the pass state machine reads the same LUT from X19/Y9 (10.8 ns, 9.2 ns of it
  routing). The committed seed is therefore 3.
- Hub seed 4 spends most of its 80 minutes in the router's last iterations, so `make
  release` took it again alone (4,790 s). Place and route now stops after 6,000 s, and
  the release summary names an image stopped that way.
- The receive front alone no longer clears 133 MHz out of context (132.0 and 125.3 MHz
  on two seeds, worst paths mostly routing), though every release image but hub seed 1
  meets `proc`.
- Hold allowances are assumed, not from a data sheet, and the IDDRX2F edge-clock to
  SCLK transfer and the pad captures are outside the check (specification, Hold). The
  hold check trusts the crossing check's endpoint listing, which classifies cells by
  name, so an endpoint that the crossing check put in the wrong row would lose its hold
  check there.
- The weight link eye misses by 0.20 ns each side under the assumed skews
  (specification, Interface timing budgets); the SDRAM read margins are 0.05 ns setup
  and 0.15 ns hold under assumed part figures.
- The kept-latency rejoin assumes that a converter returns with the pipeline latency
  it had. One that returns a sample late is released a sample off and moved by the
  running deskew at the second confirmed frame, 29,266 cycles after its clock returned
  in the full-size run, so `make fullsize` fails its corrected-delay row and one
  alignment check in both images, and `test_converter_back_late_is_caught` fails its
  one-frame bound (24,004 samples). The move sets REJOIN_MOVED in STATUS and interrupt
  source 19. The top-level interrupt scenario covers sources 0 to 18, and source 19 is
  checked at top level only by the lane-dropout run's status reads.
- A restored chain is unmasked within one frame, but its rows come back in H only with
  the next frame's H, because H takes the mask at symbol 1 (11,218 cycles in the
  full-size run, up to about 12,131). A chain with no kept latency (a proc reset during
  the loss) is measured on the air, which takes up to 10,202 cycles and never succeeds
  at 32 used subcarriers, and stays masked up to 19,354.
- The model applies a restore 263 samples after the lost flag clears, where the
  specification and the RTL take 135, so the model rejoin tests run with a slower
  restore than the RTL.
- With a common half-sample arrival, the 4/16 rule can keep a chain a sample off for
  several frames (`test_deskew_half_sample_arrival[skew1]`). In the full-size run at 208
  it keeps chain 3 off for the whole run, so `make fullsize` fails its chain alignment
  row in both images.
- A codebook write and a load of the same entry in one cycle can store an undefined
  word; LOADED then ends at zero.
- A proc reset after the frame-end marker but before the engine finishes lets the frame
  go out whole and still clears the warm start.
- The correlators use 69% more LUT4 positions than the plan's estimate (16,912 against
  10,000), and the images fill 67% of the LUT4 sites.
- The seeds are 4-point DFT columns, so an exact channel orthogonal to a seed keeps a
  stream on its seed; one LSB of noise breaks it. A rank-one channel gives a spurious
  stream 1 parallel to stream 0.
- Precoder: 27 multipliers in each variant against the estimate of 16 (point-to-point)
  and 24 (hub), because the hub needs a step every 4 cycles to fit eight sites.
- Not built in this release: the images at 208 used subcarriers (the units and their
  testbenches run at 208). At 208 the hub with a chain masked would close its link frame
  3.26 us after the next frame starts (design review, raise to 208 used subcarriers).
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
