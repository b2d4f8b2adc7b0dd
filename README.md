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

Version 2.5, release commit 1c3b768 (RTL of 716562d), at 208 used subcarriers (192 stays
a parameter value that lints, synthesizes and packs, and its full-size runs are made too).
Images, full-size runs at 208 and the netlist smoke test are from `make release` on 716562d
in a clean clone with an empty `build/` and an empty HOME, and the full-size runs at 192
from `make fullsize NUSED=192` in the same clone (`runs/2026-12-24-release-2.5.md`). The
committed seed is 3. Every clock and hold is met on seven of the eight images, seed 3 among
them in both variants; point-to-point seed 4 misses `proc` at 98.1 MHz. The release summary
of that run ended in RELEASE FAIL, because the committed seed was still 4 and its line
coverage ran the tests of 716562d, which did not yet follow the new slot rule. No ECO was
made: both variants were placed and routed anew, and no ECO script or patch is kept.
Tests: `.ci/run` on a clean clone of 680d6ac with an empty HOME, exit 0, 659 tests, 656 passed
and 3 failed (all listed), 21 minutes on 12 workers beside a coverage run. The commit after
680d6ac changes the README, the run record and a test citation in the interface only.
Commits after 716562d change tests, the checker, the front-end case generator,
the committed seed and documents, and no RTL, constraint or flow script.

| Target | Result | Record |
|---|---|---|
| Both variants from one source, every port with its pin, bank, I/O standard and VCCIO | met; the LPF's pin lines and the pin plan are unchanged from release 2.1 | `doc/pin_plan.rst`, `tests/test_pins.py` |
| Point-to-point image: every clock and hold on the committed seed and one other, crossings clean, bitstream | met on seeds 1, 2 and 3 (seed 3 proc 107.6, prec 124.4, mem 146.6 MHz, hold 0.039 ns); seed 4 **misses** `proc` at 98.1 MHz | `runs/2026-12-24-release-2.5.md` |
| Hub image: the same | met on seeds 1 to 4 (seed 3 proc 105.4, prec 124.8, mem 152.3 MHz, hold 0.039 ns) | `runs/2026-12-24-release-2.5.md` |
| Every crossing bounded in the routed delays | met on all eight images of release 2.5 (118 crossings) | `runs/2026-12-24-release-2.5.md`, `runs/2026-12-23-fifo-reset-pair.md` |
| Hold | checked in OpenSTA from nextpnr's SDF on every image with assumed tree (0.30 ns) and PLL-phase (0.20 ns) allowances and a 0.90 derate; pass on all eight images of release 2.5 (worst 0.039 ns). Synchronizer, Gray and held-data inputs are judged by the crossing check and listed by name, the codebook write FIFO's word register gets the held treatment by name, and the link word has a multicycle hold of one `link` cycle on its 16 endpoints | specification, Hold |
| One shell in both images | met: `scripts/shell_compare.py` passes between the images of each of seeds 1 to 4, and the LPF and the pin plan are those of release 2.3 | `runs/2026-12-24-release-2.5.md` |
| Receive front alone, a third above 100 MHz | **not met**: 144.4, 128.8, 143.9 and 129.2 MHz against 133 on seeds 1 to 4 with the running deskew on summed evidence, seeds 2 and 4 set in `bte_front_end` (NCO table address) and `bte_sync` (prefix peak into the check products), the deskew's own worst path 7.40 ns | `runs/2026-12-23-deskew-timing.md`, `runs/2026-12-23-deskew-evidence.md` |
| Sweep sequencer alone, a third above 100 MHz | met: 194.6, 177.1, 174.2 and 186.9 MHz against 133 on seeds 1 to 4 with the slot rules of release 2.3, from a copy with plain flops for the strobe cells (164.7 to 183.0 in release 2.2); not routed alone again with the switch span of release 2.4 | `runs/2026-12-24-release-2.3.md` |
| Precoder alone, a third above 90 MHz | met: 148.7, 147.2, 146.5 and 150.0 MHz against 120 on seeds 1 to 4 with the control copies (point-to-point at 192, the unit's defaults; not run as the hub or at 208) | `runs/2026-12-23-precoder-fanout.md` |
| Precoder cycles within 85% of 9,000 at 208 subcarriers | met on all four `frame_go` phases: point-to-point 5,917 to 5,920, hub 6,717 to 6,720 with or without a masked chain, against 7,650; the full-size report judges PREC_CYCLES against these ranges | `tests/test_precoder_phase.py`, `tests/test_fullsize_report.py` |
| Weights bit for bit against the model | met in the precoder unit testbench at 192 and 208, every passing top-level run and the full-size runs at 208 and 192 (15 frames each image) | `tests/test_precoder.py`, `runs/2026-12-22-release-2.1.md` |
| Gain loss against SVD, mean within 0.2 dB | met at 208 from each site's first pilot frame on every model channel (largest 0.104 dB); the whole-run mean of the masked hub run, drop 2, is 0.240 dB | `runs/2026-12-22-gain-loss-208.md` |
| Use at 208 | p2p 61,017 TRELLIS_COMB and 46,048 flip-flops, hub 61,516 and 45,689; 61 and 124 DP16KD and 101 MULT18X18D (2.4: 61,012 and 61,396 TRELLIS_COMB) | `runs/2026-12-24-release-2.5.md` |
| Chains lined up at every arrival phase | met in the top-level runs at common arrivals of 0, 7/16, 1/2 and 9/16 of a sample (both images at 9/16), and in the full-size runs of both images at 208 and 192 (every chain confirmed from sample 14,453). On the model bars over 200 frames, 40 channels, 16 phases and 15 to 30 dB at 208: no move of a lined-up chain and no chain off without UNALIGNED; **not met**: 10,231 of 10,240 chains confirmed by the third preamble (10,238 in the hub), 20,338 of 20,480 slips put right on their second preamble (19,172 in the hub) | `runs/2026-12-23-deskew-evidence.md`, `runs/2026-12-23-integration.md` |
| Every chain not confirmed at its skew reported to the host | met: STATUS [27:24] UNALIGNED and interrupt source 20 after eight confirmed frames without confirmation, predicted by the model; the top-level run with a chain of noise alone raises both in both images, the clean runs neither | `runs/2026-12-23-unaligned-status.md`, `runs/2026-12-23-integration.md` |
| Lane loss flagged, dropped and back within one frame | a lane clock that stops on a filling or running chain for two samples or more is caught by the heartbeat 3 to 5 cycles after its last edge, so the chain is lost with LANE_ERROR, FIFO_ERROR and their interrupt sources, masked from its first missing sample, and restored: stops of 2 to 100 cycles in the spare samples and of 6 cycles inside pilot symbol 2 pass in both images, with every unmasked sample of the chain after the stop its own (`tests/test_top_front.py`). Under a host mask a stop sets LANE_ERROR alone, and the chain is restored after the host mask clears, before any of its samples is unmasked; every host unmask of a running chain keeps it masked for 134 samples while its delay takes up any fill of its FIFO (`test_lane_stop_under_host_mask_restored_before_unmask`: stops of 2 to 91 cycles under a host mask cleared at b0 + 178 and b0 + 274, every chain, both images, each chain restored to a delay that takes up its FIFO's new latency and released with every unmasked sample its own; `test_host_mask_fill_raises_nothing`). Met for a converter that returns with its own latency: delay restored from the kept FIFO latency at most 643 cycles after its clock returns and the chain unmasked at the next cyclic-prefix point (at most 1,139 cycles; 305 in the full-size runs). A converter that returns a sample late is checked on its first preamble and moved at once, with REJOIN_MOVED and interrupt source 19: 2,326 samples after its return in the short lane-dropout run, but 10,046 cycles in the full-size runs and up to 11,247 in the worst case (**not met** for 12.5% of return times). Rows in H come back only with the next frame's H (11,218 cycles, **not met**) and are lined up 21,217 cycles after the late converter's return (**not met**) | `runs/2026-12-22-late-converter.md`, `runs/2026-12-22-release-2.1.md` |
| Frame counters and H across a relock | met: a frame that lost its window 1 to a takeover hands nothing over, so no counter reaches the link twice and no frame mixes two frames' rows (`relock_window`, both images) | `tests/test_top_relock.py` |
| Strobes only in a prefix, symbols 0 to 4 on the serving beam | a serving write goes only in the slot of symbol 0 or of a sweep symbol, so every frame's four pilot windows see one set of beams, and after a SERVE_BEAM change the first frame whose symbol 0 follows the write is the first handed over on the new beams (`tests/test_top_serve.py`: SERVE_BEAM reaching `proc` at b0 + 214, 604 and 824, both images, and with SWEEP_ENABLE low; `test_relock_serve_before_the_pilots`: a change at b0 + 184 to 254 of a new lock's first frame, both images; the checker fails any handed-over frame whose pilot windows saw two sets of beams). Met in the top-level runs of a lock lost during the sweep (`sweep_loss`) and a relock between sweep windows (`relock_sweep`), both images: the frame of the lock loss keeps the serving beam, and a new frame strobe drops the strobe of a word timed for the old frame. A strobe that no slot timed (the serving write without lock, a word whose strobe had begun at a new lock's frame strobe) tags every window it can switch, and such a frame hands nothing over: `relock_strobe`, both images, with the strobe at b0 + 271 and on the pad at the frame strobe. The checker judges every strobe of every top-level run by where it switches the array | `tests/test_top_sweep_rules.py`, `tests/test_top_relock.py` |
| SNR entries only from windows on their own beam | met with SWEEP_ENABLE cleared before a frame and changed between a slot's decision and its window (`sweep_off`, `sweep_gate`, both images); a sweep window that a strobe switched writes no entry, which no top-level run reaches | `tests/test_top_sweep_rules.py` |
| LEAD with every chain masked | met: SYNC_DETECT reads 0 (`lead_masked`, both images) | `tests/test_top_front.py` |
| STROBE_LEAD raised during a sweep | no SNR entry of another beam: the lead applies from the next frame strobe, and no slot is skipped | `runs/2026-12-22-sweep-lead.md` |
| Codebook write and load of the same entry in one cycle | met: the write crosses in a FIFO to a one-clock RAM on `proc` and waits a cycle when the load reads that entry, so no undefined word is sent, and LOADED ends at zero so that the host loads again; the collision bench fails on the 2.0 sequencer (195 collisions, 2 undefined words) and passes now | `runs/2026-12-22-codebook-collision.md` |
| Reset of each domain alone, mid-traffic, access in the first cycle after | met in both variants for proc, prec, mem, reg and conv; a proc reset cuts the engine's frame (abort word, LINK_ABORTS) | `tests/test_top.py` |
| Concurrent requests on one register or resource | every case specified with its outcome and a test | `doc/interface.rst`, `tests/test_top_collisions.py` |
| Interface timing budgets | written for every external interface under assumed figures. The interrupt reaches irq_n within the 0.21 us that the interface states, with 2.04 ns to spare, and misses the 0.2 us stated before by 7.96 ns (`runs/2026-12-23-interrupt-latency.md`). The weight link meets its eye by 0.28 ns before the clock edge and 0.20 ns after it only while the modem tracks it in service (0.39 and 0.43 ns with both window ends in reach); after training alone it misses by 0.16 and 0.12 ns, and at the default taps by 0.32 and 0.70 ns. No published device figure was found for its terms, so every one stays assumed | specification, Interface timing budgets; `runs/2026-12-23-link-tracking.md` |
| Full-size runs at 208 and 192 subcarriers | every rate, weights (15 frames each image), SNR reads of all 13 blocks, sweep beams, strobe landing (99.8 to 110.2 ns), pin capture, a prec reset, the unmask of a restored chain and the chain alignment (every chain from sample 14,453) pass in both images at 208 and 192; FULLSIZE FAIL on the late converter's three listed checks in each, whose list entries give their whole FAIL lines, so another figure fails the release summary. The runs at 208 and 192 also pass the checker of the final commit, which judges every strobe by its switch and every handed-over frame's pilot beams (16 frames each run) | `runs/2026-12-24-release-2.5.md`, `runs/2026-12-23-fullsize-gate.md` |
| Line coverage of 90% | met: 96.7% (4,347 of 4,495 lines) on 135f0c2, the RTL of 716562d with the serving-slot tests but before the host-mask tests, top-level runs alone 96.0%. That run's gate failed because `test_host_mask_fill_raises_nothing` passed while still listed. Coverage was not taken on the final tests | `runs/2026-12-24-release-2.5.md` |
| Smoke test on the synthesized netlists | met on 716562d | `runs/2026-12-24-release-2.5.md` |
| Four-state run after reset, block RAM model of the netlist simulation | pass (in CI), with the flops that have no reset watched | `tests/test_four_state.py`, `tests/test_netlist.py` |
| Synthesis without an ABC assertion | met: abc9 without `&mfs`, no assertion in either image | `tests/test_build.py` |
| Design review checks | every row of `doc/design_review.rst` names its check with its result or says why none can exist, except DR-83 and DR-85 (listed below) | `runs/2026-12-23-review-checks.md`, `runs/2026-12-23-integration.md` |
| Planted faults caught by CI | met: 6 of 6 | `tests/test_planted.py` |

## Known issues

Every failing test is listed with its reason in `tests/known_failures.txt`, and every
failing full-size check in `tests/known_fullsize_failures.txt`.

- One image of release 2.5 misses `proc`: point-to-point seed 4 at 98.1 MHz, on
  `x_index` from the deskew across the die into the sweep unit's frame strobe arithmetic
  (`new_b0` into `cp_index` and `timed`, 3.86 ns on the first net alone). The same path
  set point-to-point seed 3 of release 2.4 and was not mended. The committed seed moved
  from 4 to 3, which meets in both variants (`runs/2026-12-24-release-2.5.md`). Hub seed 2
  of release 2.4 missed inside the deskew (`pass_done` to `preamble_take`), and that path
  meets on every seed of 2.5 without a change to it. The SDRAM controller's path to the host's capture
  read address, which set mem at 120.0 MHz in one trial image of 2.3, meets on every image.
- `proc` is the clock with the least margin in every image, 100.1 to 107.6 MHz against
  100 on the seven images of release 2.5 that meet, and the `proc` reset flop still sits
  free at the top edge of the die.
- The host-masked lane stop runs compare the weights with a model fed the RTL's own
  aligned samples, so a one-sample shift shows only in the checker's stop-gap check, which
  holds every unmasked sample of the chain to its own stream sample. The eight runs are
  deterministic and end alike, so they cover two unmask points rather than eight cases,
  and the netlist bench leaves the unmask placement out. The checker's register model does
  not return SERVE_BEAM to its reset value on a `reg` reset.
- A chain lost under the host mask whose restore is not sure is unmasked at the end of
  its restore with the delay it had, or measured on the air if it is held, as any chain
  after an unsure restore. A host unmask of a chain whose restore is not sure leaves the
  chain to the running deskew. No run reaches an unsure restore under a host mask.
- A lane clock stop of a single sample is left to the frame clock check, which flags the
  slipped word. The lane runs of `tests/test_top.py` mask FIFO_ERROR out of their STATUS
  reads.
- The frame in which lock is lost measures no sweep beam, so its beams wait for the next
  sweep. A strobe that no slot timed, such as the serving write after a SERVE_BEAM change
  or a load while unlocked, costs the new lock's first frame when it switches the array
  in one of its pilot windows: that frame hands nothing over. The engine places each
  strobe's switch from STROBE_LEAD, taking the receive latency as the lead plus ten, so
  with a lead set otherwise it tags the windows where the strobe would switch at that
  latency. Two spans that overlap are merged, which can tag a window between them. The
  bench places the strobe that is on the pad at the frame strobe by forcing the `proc`
  copy of SERVE_BEAM, because the host crossing cannot place a write that closely. No
  top-level run puts such a strobe in a sweep window, or writes the serving beam after a
  codebook load, so those cases rest on the unit's own logic.
- A SERVE_BEAM change seen while locked waits for the next symbol 0 slot, up to a frame,
  and the frames before it hand over weights measured on the old beams. The first frame of
  a new lock is measured on the beams the array holds at lock, which can differ from
  SERVE_BEAM after a change without lock whose strobe was dropped. The model marks a window as on its beam from SWEEP_ENABLE and
  the lock alone, so the top-level checker's SNR prediction does not follow cancelled
  strobes or run-time SWEEP_ENABLE changes. The runs of `tests/test_top_sweep_rules.py`
  judge those cases from the pins instead.
- The dual-clock FIFO's full flag takes the read pointer a cycle older than a compare
  would, so a FIFO that is read while full takes its next write a cycle late.
- A frame that lost its window 1, or had a pilot window switched by a strobe, still writes
  its other pilots into the buffer half that it does not hand over, and the next whole
  frame overwrites them.
- The precoder alone was routed out of context at its defaults (point-to-point, 192 used
  subcarriers), not as the hub at 208, and neither it nor the receive front was routed
  alone again on the RTL of release 2.3 or 2.4, and the sweep unit was not routed alone with
  the switch span of 2.4.
- The weight link eye is met only while the modem tracks it in service: 0.28 ns before the
  clock edge and 0.20 ns after it with only the early window end in reach (0.39 and 0.43 ns
  with both), limited by the receiver's assumed 0.30 ns setup and hold. After training
  alone it misses by 0.16 and 0.12 ns, and at the default taps by 0.32 and 0.70 ns
  (specification, Interface timing budgets; `runs/2026-12-23-link-tracking.md`). Every term
  is assumed: no published figure for the DELAYF tap, its drift, the output skew or the
  PLL jitter was found, and the assumed drift rate of 2 degrees a second sets the modem's
  tracking round (at least two a second). The modem's side exists as text and as a
  procedure model only. The SDRAM read margins are 0.05 ns setup and 0.15 ns hold under
  assumed part figures.
- The running deskew sums the correlation of each chain against a reference chain over
  the preamble and pilots 1 to 4 and keeps a profile per site. On the model channels over
  200 frames at 15 to 30 dB it makes no move of a lined-up chain and leaves no chain off
  its skew for eight frames without its UNALIGNED bit, but it misses two bars
  (`runs/2026-12-23-deskew-evidence.md`): 9 of 10,240 chains (2 in the hub) are not
  confirmed by the third preamble, and 142 of 20,480 slips (1,308 in the hub, where the
  second preamble can come from a site whose reference is not detected) are not put right
  on their second preamble. A confirmed chain too weak to vote is neither put right nor
  flagged after a slip (review row DR-85), a chain five or more samples from the reference
  is seldom measured, and 192 used subcarriers were studied on four phases.
- A converter that returns a sample late is checked on its first preamble after the unmask
  and moved at `b0 + 572` with REJOIN_MOVED and interrupt source 19, but a restore that just
  misses a preamble's release point waits a frame more: up to 11,247 cycles after the clock
  returns against one frame, for 12.5% of return times
  (`test_converter_back_late_misses_the_preamble`, 11,052 samples). The full-size bench's
  converter returns in that window, so its corrected delay comes at 10,046 cycles against
  9,915, and its rows are lined up in H at 21,217 cycles, because in the frame of the move
  the chain's port 0 entries of H are still a sample off. The check moves a chain that came
  back at its own latency on about 0.1% of checks on the model channels (148 of 169,669),
  a figure taken with the running rule of release 2.1. The study's closed loop has not
  been ported to the rule on summed evidence (`test_closed_loop_checks_on_three_drops`,
  listed).
- A restored chain is unmasked within one frame, but its rows come back in H only with
  the next frame's H, because H takes the mask at symbol 1 (11,218 cycles in the
  full-size runs, up to about 12,131). A chain with no kept latency (a proc reset during
  the loss) is measured on the air, which takes up to 10,202 cycles and never succeeds
  at 32 used subcarriers, and stays masked up to 19,354.
- The receive front alone misses 133 MHz out of context on seeds 2 and 4 with the running
  deskew on summed evidence (144.4, 128.8, 143.9 and 129.2 MHz on seeds 1 to 4,
  `runs/2026-12-23-deskew-timing.md`). Seed 2 is set by the frequency word switch into
  the NCO table address in `bte_front_end` (7.76 ns) and seed 4 by the prefix peak into
  the enables of the check products in `bte_sync` (7.74 ns). No seed is set inside
  `bte_deskew`, whose worst path is 7.40 ns. Release 2.1 missed on seed 2 only (115.6
  MHz, from the registered CORDIC start in `bte_sync` to the CORDIC step's reset). These
  figures are from release 2.2's RTL, and six images of release 2.4 meet `proc`,
  with 3.7 to 10.9% to spare.
- The sample FIFO's LUT RAM is left free by the floorplan, because holding it in the
  converter's rectangle stalled the legaliser, so its write enable can sit far from the
  write pointer. With the full flag registered, the loop is the flag, the enable and back,
  and every image of release 2.4 meets conv (lowest 175.1 MHz, where the first layout of
  the mends of 2.3 had 133.2).
- Hold allowances are assumed, not from a data sheet, and the IDDRX2F edge-clock to
  SCLK transfer and the pad captures are outside the check (specification, Hold). The
  hold check trusts the crossing check's endpoint listing, which classifies cells by
  name, so an endpoint that the crossing check put in the wrong row would lose its hold
  check there. The codebook write FIFO's word register is given the held treatment by
  name, and the case of its RAM row matching no register is not tested on its own.
- Design review rows DR-83 (a hub site whose paths hide a chain's skew) and DR-85 (a
  confirmed chain too weak to vote after a slip) have no bench check, and DR-87's figures
  are checked only by the benches' end-of-unit bound. `bte_deskew` ends a measurement
  pass in flight and drops a pending result at every frame decision, while the model
  keeps a held chain's symbol measured before it, so such a chain is unmasked a frame
  later than specified (`test_pilot_result_after_a_newer_decision`, listed). Only a frame
  decided before the last one's pilot results are taken reaches this, which the frame
  timing does not do after a locked frame.
- Hub seed 4 at 192 spent most of its 80 minutes in the router's last iterations in
  release 1.1. Place and route stops after 6,000 s, and the release summary names an
  image stopped that way.
- A proc reset after the frame-end marker but before the engine finishes lets the frame
  go out whole and still clears the warm start.
- The correlators use 69% more LUT4 positions than the plan's estimate (16,955 against
  10,000), and the images fill 67% of the LUT4 sites.
- The seeds are 4-point DFT columns, so an exact channel orthogonal to a seed keeps a
  stream on its seed; one LSB of noise breaks it. A rank-one channel gives a spurious
  stream 1 parallel to stream 0.
- Precoder: 27 multipliers in each variant against the estimate of 16 (point-to-point)
  and 24 (hub), because the hub needs a step every 4 cycles to fit eight sites.
- The SDRAM pin plan assumes a 3.3 V rail on bank 6: no plan fits the bottom side
  (14 user pins against 57 needed), recorded in the pin plan.
- The cut-frame rule, the SDRAM read path with its leading pad clock, the falling-edge
  link phase capture and the running deskew by cross-correlation were reviewed after
  they were built (DR rows in `doc/design_review.rst`), not before.
- The capture, link and host-port testbenches under `tests/tb/capture`, `tests/link-rtl`
  and `tests/tb/shell` were written with their units; their independent checks are the
  top-level testbench.
- Under heavy load a top-level Verilator build can exceed its 30-minute limit, which
  fails the test that waits for it.
