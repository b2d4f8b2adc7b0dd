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
| `doc/specification.rst` | the design as built: numerology, frame layout, every unit, bit-exact arithmetic, clocks, resets, crossings, budgets, verification, open items |
| `doc/interface.rst` | pins, register map, QSPI protocol, weight-link frame, beamformer and SDRAM interfaces |
| `doc/pin_plan.rst` | every port with its pin, bank, I/O standard and VCCIO (generated) |
| `doc/design_review.rst` | review findings DR-01 to DR-18, their fixes and the checks that cover them |
| `runs/` | records of the place-and-route, crossing and model runs, and one placement picture per image |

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
| `make test` | model tests, unit testbenches, the top-level testbench, the crossing-check and planted-fault tests, lint, synthesis and packing of both variants |
| `make sim` | the top-level testbench alone (short frames, both variants) |
| `make lint` | Verilator lint of both variants |
| `make synth`, `make pack` | Yosys `synth_ecp5 -nowidelut` of both variants, then nextpnr packing |
| `make images SEED=n` | place and route of both variants with the floorplan (`--placer static`), Fmax summary, crossing check, placement picture, and a bitstream when every clock is met |
| `make fullsize` | full-size runs of both images in Verilator (192 used subcarriers, 10,000-sample frames, 16 frames), rates against the specification, outside CI |
| `make netlist-smoke` | the clean top-level scenario on the synthesized netlist of both images, outside CI |
| `make release` | the netlist smoke test, then images on seeds 1 to 4 |
| `make model-report` | precoder gain loss against double-precision SVD |

Every result goes to `build/`, which can be a link to a cache folder. A stage reruns only
when the content of its inputs changes (`scripts/stage.py`), so `make images` rebuilds
every result from committed files on a new machine.

## Status

Figures come from commit cdb9c61 for the images (`runs/2026-12-21-images-6.md`; the RTL
has not changed since) and from `.ci/run` on a clean clone of commit 365e36f with an
empty HOME for the tests (267 tests: 258 passed and 9 failed, every failure a listed miss, in 14.6 minutes on 12 workers beside four nextpnr runs). Earlier image sets are in `runs/`.

| Target | Result | Record |
|---|---|---|
| Both variants from one source, every port with its pin and I/O standard | met | `doc/pin_plan.rst`, `tests/test_pins.py` |
| Point-to-point image, every clock met | met at cdb9c61 on seed 2, the committed seed (proc 100.4, prec 105.9, mem 156.5, link 429.9, reg 96.3, conv 169 to 179 MHz), bitstream packed; seed 1 misses proc (96.8) | `runs/2026-12-21-images-6.md` |
| Hub image, every clock met | met at cdb9c61 on seed 2 (proc 101.1, prec 108.9, mem 168.6, link 481.0, reg 89.6, conv 169 to 200 MHz), bitstream packed; seed 1 misses proc (96.9) | `runs/2026-12-21-images-6.md` |
| Both images meeting every clock at one commit, on the committed seed and one other | met on the committed seed (2) only; seed 1 misses proc in both, seeds 3 and 4 not run | `runs/2026-12-21-images-6.md` |
| Every crossing bounded in the routed delays | met on every routed image of cdb9c61: 113 crossings, no problem, with the checker of 5c95614 | `runs/2026-12-21-images-6.md` |
| Hold | not checked: nextpnr-ecp5 0.11 reports no hold check, not even on a probe built to fail it | `runs/2026-12-21-images-4.md` |
| Precoder alone, a third above 90 MHz | met: 149.8 and 153.9 MHz (point-to-point), 142.9 and 143.8 MHz (hub) | `runs/2026-12-21-precoder-ooc.md` |
| Precoder cycles within 85% of 9,000 at 208 subcarriers | met: 5,918 point-to-point; hub 6,726 with every chain running and 7,554 with a chain masked, against 7,650 | `tests/test_precoder.py` |
| Weights bit for bit against the model | met in the precoder unit testbench (both variants, 192 and 208, stalls, seeds, masked chains) and in every passing top-level run | `tests/test_precoder.py`, `tests/test_top.py` |
| Gain loss against SVD, mean within 0.2 dB | met over 200-frame runs (0.001 dB point-to-point, 0.121 dB hub; 0.181 dB for the hub run with every chain masked) | `runs/2026-12-21-gain-loss.md`, `runs/2026-12-21-precoder-ooc.md` |
| Weight link: hub at 208 within a frame | met: 11,652 of 12,500 words | `tests/test_shell_units.py` |
| A correlator and symbol timing on every chain, detection readable by the host | built; bit-exact against the model in four of five receive-front cases; `bte_sync` is 17,225 LUT4 positions, 0 EBR and 1 multiplier against 10,000, 12 and 16 | `tests/test_proc_front.py`, `runs/2026-12-21-sync-ooc.md` |
| Receive front alone, a third above 100 MHz | met on one seed of two: 137.8 and 121.9 MHz | `runs/2026-12-21-sync-ooc.md` |
| Lane loss flagged, dropped and back within one frame | met in the model at 192 subcarriers and 15 dB for 203 of 204 returns; not met in the short configuration (32 subcarriers), where only the preamble can measure a returning chain | `tests/test_model_rejoin.py`, `runs/2026-12-21-rejoin-study.md` |
| Reset of each domain alone, access in the first cycle after | met for proc, prec, mem and reg in both variants; the converter reset misses the one-frame rejoin in short frames | `tests/test_top.py::test_domain_reset` |
| Converter control SPI and the interrupt | built, with unit testbenches and top-level runs | `tests/test_host_units.py`, `tests/test_top.py` |
| Top-level checks of the beamformer pins, SNR reads, SDRAM captures, every register and cut QSPI transfers | built, in both variants | `tests/test_top.py` |
| Independent SDRAM and sweep testbenches, written from the documents | pass in every scenario | `tests/test_sdram_spec.py`, `tests/test_sweep_spec.py` |
| Full-size runs at 192 subcarriers | run at the closing RTL (365e36f): weights bit for bit over 16 frames in both images, every stated rate met, rejoin 897 cycles to the corrected delay; each run fails one checker rule because the bench writes no lane events | `runs/2026-12-21-fullsize.md` |
| Four-state run after reset, block RAM model of the netlist simulation | pass (in CI) | `tests/test_four_state.py`, `tests/test_netlist.py` |
| Smoke test on the synthesized netlists | pass in both images on the RTL of cdb9c61 with the testbench of a767697: logs identical to the RTL's, checker passes | `make netlist-smoke` |
| Planted faults caught by CI | met: 6 of 6 | `tests/test_planted.py` |

## Known issues

Every failing test is listed with its reason in `tests/known_failures.txt`.

- Timing. Both images meet every clock at cdb9c61 on seed 2 only. On seed 1 both miss
  proc (96.8 MHz point-to-point, on a compare inside a chain's own-peak unit of
  `bte_sync`; 96.9 MHz hub, on the read loop between a sample FIFO at the die edge and
  the deskew), and seeds 3 and 4 were stopped to leave time for the two others, so the
  release rule of the committed seed and one other is not met. The receive front alone
  reaches 121.9 MHz on one seed of two against the 133 MHz target.
- Hold is not checked. nextpnr-ecp5 0.11 prints no hold result, even on a probe built to
  fail it, and no other check bounds hold here.
- Rejoin in the short configuration. At 32 used subcarriers the pilot correlation is
  about eight samples wide, so no test on it can pass, and a chain that comes back after
  a preamble has started waits for the next one (up to 3,946 cycles against 2,880).
  `test_lane_dropout[p2p-drop_pulse]`, `test_converter_access_with_clock_stopped` and
  both `test_domain_reset[*-reset_conv]` runs fail on this.
- Rejoin at full size, within one frame in 203 of 204 model returns at 15 dB. The other
  is measured on a pilot symbol from a remote port whose path to the reference chain is
  a sample late, and lands a sample off. A chain whose own peak is not usable (22% of
  chain pairs on the model channels), or whose remaining pilot symbols are rejected, can
  take up to 10,202 cycles. About 2.5% of accepted pilot lags and 1.5% of usable own-peak
  lags are a whole sample off the converter skew on these channels, where one chain's
  line of sight nearly cancels between polarizations.
- With a common half-sample arrival, the 4/16 rule can keep a chain a sample off for
  several frames (`test_deskew_half_sample_arrival[skew1]`, still off after six frames).
- After the host unmasks a chain, the RTL restarts its reads a cycle late and the chain
  runs a sample late until the next preamble measurement corrects it; the model does not
  follow this (`test_proc_front[e-None]`).
- A proc reset during a channel-buffer read gives 120 records of the next frame that
  differ from the model (`test_proc_reset_during_channel_read`, both variants); the
  cause was not found.
- The correlators use 72% more LUT4 positions than the plan's estimate (17,225 against
  10,000), and the images fill 66% of the LUT4 sites, which lengthens routing and costs
  Fmax.
- Hub gain loss: the mean is within 0.2 dB only for runs of 120 frames or more (0.24 dB
  over the first 100), because each site sends its seed until its own pilots arrive.
  With every chain masked each site falls back to its seed, and the mean rises to
  0.181 dB.
- The seeds are 4-point DFT columns, so an exact channel orthogonal to a seed keeps a
  stream on its seed; one LSB of noise breaks it. A rank-one channel gives a spurious
  stream 1 parallel to stream 0.
- Precoder: 27 multipliers in each variant, against the plan's estimate of 16
  (point-to-point) and 24 (hub), because the hub needs a step every 4 cycles to fit
  eight sites. A hub frame with a masked chain takes 7,554 of its 7,650 cycles at 208.
- SDRAM read-data setup at the pins is 0.5 ns short under the assumed part and board
  figures; a capture clock about 0.8 ns after the falling edge would fix it.
- The beamformer load-strobe skew (5 ns) is bounded from routed clock-to-pad delays plus
  an assumed board skew, not measured.
- Not built: the step to 208 used subcarriers in the images (the units and their
  testbenches run at 208; the images are built at 192).
- The SDRAM pin plan assumes a 3.3 V rail on bank 6: no plan fits the bottom side
  (14 user pins against 57 needed), recorded in the pin plan.
- Yosys logs an ABC assertion (`Abc_LitIsCompl`) in one `&mfs` call of each synthesis and
  carries on with the mapping written before that step. The trigger is a known `&mfs`
  defect on a buffer of a LUT RAM output; an `abc9.script` without `&mfs` removes it and
  gave an identical hub netlist (`runs/2026-12-21-images-4.md`), but the Makefile does
  not use it yet. The smoke test on the synthesized netlists shows that the netlists
  behave as the RTL (sample, event, link, beamformer and SDRAM logs identical).
- `make fullsize` ends in FULLSIZE FAIL: the bench stops a lane clock without writing the
  lane events that the top-level checker now uses for rejoin holds, so one checker rule
  fails in each image although every rate and weight passes.
- Release checks not yet run: 90% line coverage and seeds 3 and 4 of each image. The netlist smoke test does not fit in CI (32 minutes)
  and runs in `make release`.
- The capture, link and host-port testbenches under `tests/tb/capture`, `tests/link-rtl`
  and `tests/tb/shell` were written with their units; their independent checks are the
  top-level testbench.
- `conftest.run` leaves a simulator running after its time-out (it runs through a shell);
  the SDRAM and sweep spec runners kill the whole process group instead.
