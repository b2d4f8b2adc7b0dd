Design review
=============

Each row is a fault that was shown on a concrete case in the plan or in a
later change to it, together with the fix and the check that covers it. A
check is named by its pytest node id or run record, with its result on the
source of 2026-12-21. Rows DR-01 to DR-18 give the results of the unit
suites run from 09:52 to 09:58 UTC and of ``tests/test_top.py`` run from 10:04
to 10:08 UTC. Rows DR-19 to DR-27 cover the change to a correlator on every
chain and give the results of the unit and model suites run between 14:10 and
15:25 UTC on that source. Rows DR-28 to DR-37 cover the change to a rejoin
by the kept FIFO latency, with the unit and model suites run between 19:40
and 20:10 UTC and the top-level runs of ``runs/2026-12-21-rejoin-kept-latency.md``.
Row DR-42 covers the strobe lead taken at the frame strobe. Its checks were
run on 2026-12-22 (``runs/2026-12-22-sweep-lead.md``). A check marked "not
yet built" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 28 6 26 34

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A lane clock stops and later returns. The chain's liveness counter and
       restart handshake sit in the stopped domain, which is held in reset and
       cannot release its own CLKDIVF, so the chain never rejoins.
     - high
     - A recovery controller in ``proc`` drives ECLKSYNCB STOP, CLKDIVF RST and
       the capture reset. A free-running counter without reset in ``conv_k``
       shows ``proc`` that the clock is back.
     - ``tests/test_shell_units.py::test_conv_recovery`` passes (loss flagged
       after 68 cycles, bring-up 503 cycles after the clock returns), and
       ``tests/test_capture.py::test_capture`` passes with a stopped clock.
       ``tests/test_top.py::test_lane_dropout[p2p-drop_stop]`` passes, with
       the chain back 4,633 samples after its clock (2,009 to 4,917 allowed)
       and LANE_ERROR set.
   * - DR-02
     - The rejoin time was never added up. Waiting for the next preamble after
       bring-up takes 100 us plus the bring-up, more than one frame.
     - high
     - The returning chain is deskewed against a running chain on the next
       serving-beam symbol, and the specification sums the sequence in
       ``proc`` cycles (9,915 of 10,000).
     - ``tests/test_model_chain.py::test_rejoin_is_measured_on_the_next_serving_symbol``
       passes. ``tests/test_top.py::test_lane_dropout[hub-drop_reference]``
       (clock back just before a preamble) passes: the rejoin takes 3,132
       samples, inside the allowed 508 to 3,417, and every record matches the
       model.
   * - DR-03
     - ``mem`` is reset alone in the middle of a weight frame, so its read
       pointer clears while the write pointer in ``prec`` stays. Words are
       sent twice or overwritten. A lone ``prec`` reset sees a frame toggle
       that never happened and reads the wrong ping-pong half from then on.
     - high
     - Each reset is synchronized into its crossing partners and both ends stay
       in reset until both are out. The toggle carries the half, receivers load
       the last-seen value on release, the link sends idle until the next
       frame header, and a frame with a refused channel write is never handed
       over.
     - ``tests/test_top.py::test_domain_reset`` passes for ``reset_proc``,
       ``reset_prec``, ``reset_mem`` and ``reset_reg`` in both images and for
       ``reset_conv``. The checker applies the masked-chain rule as the
       specification states it (every point-to-point record and the hub's
       pilot-site records). The ``test_h_buffer_*`` and ``test_link_resets``
       tests of ``tests/test_shell_units.py`` pass.
   * - DR-04
     - The host writes a converter delay register while that lane clock is
       stopped. The handshake never completes, and the register port hangs
       with the loss flag behind it.
     - high
     - Converter control and status are static ``reg`` levels sampled through
       synchronizers and applied only out of reset, so no host access waits
       on a converter clock.
     - ``tests/test_shell_units.py::test_host_converter_access_clock_stopped``
       passes. ``tests/test_top.py::test_converter_access_with_clock_stopped``
       fails. Every register access passes, but the chain rejoins after 5,333
       samples against 2,737 allowed, because the pilot symbols are rejected
       in the short configuration.
   * - DR-05
     - No frame rule covered both images. Point-to-point leaves gaps on the
       link (a record every 176 ns against 96 ns to send it), and the hub
       fills the FIFO before the frame end marker exists.
     - high
     - Records carry their own subcarrier and stream or site index, idle words
       may fall between records, and the engine stalls on a full FIFO.
     - ``tests/test_top.py::test_point_to_point_clean`` passes (6 frames, no
       mismatch) and ``tests/test_top.py::test_hub_fifo_full`` passes (6
       frames, 112 ``prec`` cycles stalled on the 16-entry FIFO).
       ``tests/test_shell_units.py::test_link_budget`` passes in all four
       cases.
   * - DR-06
     - Each chain was deskewed on its own correlator peak. An arrival half a
       sample late rounds differently per chain and puts a 2π/256 per
       subcarrier ramp on one row of H.
     - medium
     - Skew is measured between chains by correlating against the reference
       chain over a few lags.
     - ``tests/test_model_chain.py::test_deskew_half_sample_arrival`` passes,
       and so does ``tests/test_proc_front.py::test_proc_front[a-None]``,
       whose vectors arrive half a sample late. The top-level streams arrive
       half a sample late too, and the checker's alignment rule passes in
       every run.
   * - DR-07
     - A restarted chain comes back one sample later. With the common latency
       at the old maximum, the running chains would have to move and repeat a
       sample.
     - medium
     - The common latency is the largest raw latency plus two samples, and a
       returning chain changes only its own delay.
     - ``tests/test_top.py::test_lane_dropout[p2p-drop_stop]`` passes. The
       converter returns one sample later, the rejoin measures a lag of +1
       and moves only that chain's delay, and the alignment rule holds.
   * - DR-08
     - The vector RAM starts at zero, or R is zero for a frame. The step gives
       w = 0 and the vector stays zero for good.
     - medium
     - Below a norm threshold the step writes a fixed seed, defined by the
       bit-exact model.
     - ``tests/test_model_precoder.py::test_seed_rule``,
       ``test_cold_start_and_masked_frame_flags`` and
       ``test_hub_new_site_starts_from_seed`` pass.
       ``tests/test_precoder.py::test_precoder_weights`` passes in all eight
       cases, which run a cold start, an all-zero frame and hub sites that
       become active.
   * - DR-09
     - The host reads an SNR entry through the dual-clock EBR in the cycle
       that ``proc`` writes it. The read is undefined, and a long read pass
       returns a corrupt entry about every second time.
     - medium
     - Host reads are served on the ``proc`` port in free cycles, by request
       and response.
     - ``tests/test_chan_est.py::test_chan_est`` passes with reads issued
       during the next frame's sweep, and
       ``tests/test_shell_units.py::test_host_registers`` passes with an SNR
       read through the host port. A top-level read during a sweep is not
       yet built, because the top-level testbench reads no SNR entry.
   * - DR-10
     - With all four CLKDIVF taken by the converters, the weight link's
       ODDRX2F would take its slow clock from a PLL. No tool times that
       edge-to-system clock transfer.
     - medium
     - ODDRX1F at 250 MHz on the primary network, fed by a 125-to-250 MHz
       stage beside the pads, both clocks from PLL C. nextpnr does not time
       that pair either, so the crossing check bounds it.
     - Run record of the crossing timing: the link word and phase take at
       most 3.07 ns (p2p) and 2.33 ns (hub) against 4 ns.
       ``tests/test_crossing_check.py::test_slow_link_stage_fails`` and
       ``test_nextpnr_leaves_pll_crossings_unchecked`` pass. The ``link``
       clock itself missed 250 MHz (240.04 MHz) in that p2p image, routed
       without the floorplan.
   * - DR-11
     - The processing region was sized for 170 EBRs, but the hub needs about
       184 at 256 entries a site and would not place.
     - medium
     - Region sized for the hub first and the ring checked against the EBR
       and DSP tile columns. The core holds 176 EBRs and 132 multipliers, and
       the ring keeps the outer block of each row (32 EBRs).
     - ``tests/test_pins.py::test_floorplan_refuses_split_block`` and
       ``test_floorplan_regions`` pass. The hub image places and routes with
       the shared script (122 EBRs, run record of the images), but misses
       proc at 100 MHz.
   * - DR-12
     - The plan limited the 0.2 dB target to frames after convergence. From
       an unrelated start one step loses 0.79 dB, two 0.27 dB and three
       0.11 dB on 4x4 Rayleigh channels.
     - medium
     - The target stands for every frame. The specification fixes the model
       channels and their change per frame, the report shows start-up
       separately, and point-to-point takes two steps a stream per frame.
     - ``tests/test_model_precoder.py::test_gain_loss_within_limit`` passes
       for both variants at 192 and 208 subcarriers. The run record of the
       gain loss gives 0.001 dB (p2p) and 0.121 dB (hub) over 200 frames.
   * - DR-13
     - The SDRAM does not fit the bottom side. It has 14 user pins and 13
       configuration pins, while x32 SDR needs 56 or 57 and x16 needs 39 and
       peaks at 2.0 Gb/s, under the 2.4 Gb/s capture.
     - medium
     - Every interface keeps its voltage. The SDRAM spills into bank 6 on an
       assumed 3.3 V rail, recorded with the arithmetic.
     - ``tests/test_pins.py::test_plan_is_current``,
       ``test_plan_rejects_bad_pin``, ``test_every_port_has_pin_and_standard``
       and ``test_ports_placed_on_lpf_pins`` pass (157 pins).
   * - DR-14
     - R = HᴴH is a matrix over the far end's ports, so the power iteration
       steers across their ports instead of across our subarrays.
     - high
     - R = conj(H Hᴴ), the 4x4 matrix over our chains.
     - ``tests/test_model_precoder.py::test_reciprocity_single_port_column``
       passes (6.02 dB over one subarray, alignment 1.00000), and so does
       ``test_step_converges_to_svd_direction``.
   * - DR-15
     - Without a frame layout the sweep changes beams on the symbols the
       channel estimate needs, so H is measured on the wrong beams.
     - high
     - A fixed frame layout with the preamble and pilot symbols on the serving
       beam and the sweep on the symbols after them.
     - ``tests/test_chan_est.py::test_chan_est`` passes, taking H from
       symbols 1 to 4 only and the SNR tables from sweep symbols only.
       ``tests/test_sweep.py::test_sweep_bench`` passes, with every beam
       written matching the tag of its sweep symbol.
       ``tests/test_top.py::test_sweep_and_snr_reads`` passes in both
       variants (17:19 UTC run), decoding every beam-select word on the
       four beamformer masters against the schedule, and
       ``tests/test_sweep_spec.py`` passes its five scenarios.
   * - DR-16
     - A lane clock drops out for a few cycles. The chain slips a word and
       stays misaligned, and nothing flags it.
     - high
     - The frame clock lane is checked on every word, and a wrong pattern
       flags the chain and starts realignment.
     - ``tests/test_capture.py::test_capture`` passes, with a missing
       ``dco`` period raising ``lane_error``.
       ``tests/test_shell_units.py::test_conv_recovery`` passes (flagged
       after 3 cycles, back after 472).
       ``tests/test_top.py::test_lane_dropout[p2p-drop_pulse]`` fails. The
       chain is flagged and realigned, but rejoins after 5,173 samples
       against 2,577 allowed, because the pilot symbols are rejected in the
       short configuration.
   * - DR-17
     - At 96 ns a record the hub's 1,664 records take 160 us on the link,
       against a 100 us frame.
     - high
     - A seven-word record (56 ns). The hub at 208 subcarriers then sends
       11,652 of the 12,500 words in a frame.
     - ``tests/test_shell_units.py::test_link_budget[1-208-9]`` and
       ``[1-208-4]`` pass (1,664 records and 11,652 words a frame, FIFO of
       512 and 16 entries).
   * - DR-18
     - A returning chain is deskewed on a training symbol whose sweep beam
       misses the remote, so the correlation is noise and the delay is wrong.
     - medium
     - Skew is measured on symbols 0 to 4, which are always on the serving
       beam, accepted only when the best lag stands out by the peak test,
       and rechecked on every preamble. The chain stays masked until it has
       been measured.
     - ``tests/test_proc_front.py::test_proc_front`` passes in all four
       cases, and ``tests/test_model_chain.py::test_rejoin_is_measured_on_the_next_serving_symbol``
       and ``test_rejoin_starts_over_when_lost_again`` pass. The top-level
       drop runs rejoin on the serving beam, but at 32 used subcarriers the
       peak test rejects every pilot symbol, so ``drop_pulse`` and
       ``conv_access`` exceed one frame (DR-16, DR-04). The peak test was
       replaced later (DR-19, DR-20).
   * - DR-19
     - The change to a correlator on every chain leaves the pilot-symbol
       acceptance test open. A stream that returns at ``b0 + 200`` misses the
       preamble's own-peak span, and if no pilot symbol is accepted the delay
       applies at ``b0 + 10,560``: 507 + 10,360 = 10,867 cycles against the
       frame of 10,000 (3,747 against 2,880 in the short configuration).
     - high
     - The pilot acceptance test is chosen from the measurement's statistics
       at 32 and 192 used subcarriers on the model channels, and the
       specification states the return indices and SNR over which the rejoin
       fits in one frame.
     - ``runs/2026-12-21-rejoin-study.md`` (the factor-of-two test rejects a
       third of pilot tries at 192 used subcarriers at every SNR; at 32 no
       test on the lag sums can pass). The new pilot test accepts 96.7% at
       15 dB with none wrong. ``tests/test_model_rejoin.py::test_returns_realign_within_one_frame``
       realigns 203 of 204 returns within one frame at 15 dB (case ``[3]``
       fails, listed). In the short configuration only the preamble measures
       a returning chain, so ``drop_pulse`` and ``conv_access`` stay listed.
   * - DR-20
     - A chain's own-peak fraction, a parabolic fit on ``mag(c)``, gives a
       wrong whole-sample skew on a two-ray channel (rays at 0 and 2.0
       samples of nearly equal power give ``l* = 2``, a ray at 1.25 gives
       ``l* = 1``), and a one-sample error costs 1.34 dB of gain.
     - high
     - A result is used only if neither chain has a magnitude above half its
       peak two or more lags from it, and the difference lies within 4/16 of
       a whole sample. A running chain moves by one sample at most, and only
       when two confirmed preambles in a row agree.
     - ``tests/test_deskew.py`` (3 cases, RTL against the model) and
       ``tests/test_model_rejoin.py::test_wrong_delay_is_corrected`` and
       ``test_noise_only_chain_never_moves`` pass.
       ``tests/test_model_chain.py::test_deskew_half_sample_arrival[skew1]``
       fails (listed): with a half-sample arrival the 4/16 rule keeps one
       chain a sample off over six frames.
   * - DR-21
     - The pilot reference taken from the last preamble is lost before the
       pilot symbol, so the measurement is made against a silent chain and no
       symbol of the frame can be accepted.
     - high
     - The reference of a pilot-symbol measurement is the lowest chain
       detected on the last preamble that is unmasked over the whole symbol
       body, otherwise the lowest chain unmasked over the body.
     - ``tests/test_deskew.py::test_deskew_matches_model`` passes on its
       rejoin cases, with the reference taken over the whole body.
   * - DR-22
     - A chain masked inside the locked window changes the sum ``M`` between
       its samples, so the window maximum falls on a sample where no chain
       hits and a frame that the remaining chain would confirm is missed. A
       chain joining during a search makes the prefix rule move a true peak.
     - medium
     - The window's ``M`` is formed over the chains unmasked at the window's
       last sample, and the prefix rule compares over the chains unmasked at
       both samples.
     - ``tests/test_proc_front.py::test_proc_front`` passes cases a to d,
       bit-exact on frame timing, lead, detection and offsets; case e
       fails on a host-unmask slip (listed).
   * - DR-23
     - At the edge of the lag span the fraction leaves its range (``q = 19``
       at +4.60 samples, an 8-bit offset wrapping at +4.66) and the
       denominator turns negative.
     - medium
     - The fraction is fitted only for ``|l_k| <= 3``, is zero at the edge and
       is saturated to -8 to 8.
     - ``tests/test_proc_front.py::test_proc_front`` cases a to d compare
       every offset with the model.
   * - DR-24
     - The difference of two offsets needs 9 bits and a whole-sample lag of up
       to 9. An 8-bit difference of 66 - (-66) wraps and moves the delay by +8
       instead of -8.
     - medium
     - The difference is 9 bits and the lag is clamped, as in DR-20.
     - Same as DR-23, and ``tests/test_deskew.py``.
   * - DR-25
     - The rejoin figures to the chain's unmask and to its rows in ``H`` were
       not stated. A stream that returns at ``b0 + 1,153`` has its delay after
       9,914 cycles but its rows in ``H`` only after about 21,100.
     - low
     - The specification states the three figures and reads the requirement's
       realignment as the corrected delay.
     - The figures are in the specification (Deskew, Lane-loss rejoin):
       9,914 cycles to the corrected delay, 19,354 to the unmask and about
       21,098 to the rows in ``H``.
   * - DR-26
     - A chain that goes silent at ``b0 + 200`` still passes the hit test at
       ``p0 + 192`` and is reported as detected, so it can become the
       reference.
     - low
     - Detection also needs the chain to be neither lost nor masked by the
       host from the start of its own correlation span until the result.
     - ``tests/test_proc_front.py::test_proc_front`` (detection compared
       at every frame, including lost and masked spans).
   * - DR-27
     - No resource figure was given for the four correlators. One correlator
       with its power sum and hit test is about 3,050 LUT4 positions, so four
       with the timing come to about 15,000 against the estimate of 10,000.
     - low
     - The specification reports the unit against the estimate. The design
       is neither padded nor cut.
     - ``runs/2026-12-21-sync-ooc.md``: ``bte_sync`` is 17,225 LUT4
       positions, 0 EBR and 1 MULT18, and the specification's resource
       table reports it against the estimate.
   * - DR-28
     - A chain returns with no kept latency (``proc`` was reset during the
       loss, or the chain has not run since the reset), or was lost before
       its start-up skew was fixed, so a restore keeps a wrong delay and the
       running deskew needs two confirmed frames, or never moves it where its
       own peak is unusable.
     - high
     - The pilot pass and the held measurement stay. A chain without a kept
       latency, or with a restore that is not sure, is measured on the air
       as before. A restored chain is trusted without a measurement only if
       a confirmed frame measured it at lag 0 (or took it as ``R``) since its
       last delay change other than a restore. Otherwise it is measured on
       its first serving-beam symbol, and an accepted result replaces the
       restored delay. A rejected one leaves it, so a chain whose own peak
       is never usable is no longer held for ever.
     - Pass: ``tests/test_deskew.py::test_deskew_matches_model[slip]`` (a
       restored chain moved since its last confirmed frame, measured on the
       air),
       ``tests/test_model_chain.py::test_rejoin_is_measured_on_the_next_serving_symbol``
       (no kept latency) and
       ``tests/test_model_chain.py::test_restored_chain_is_taken_at_its_first_symbol``.
       ``tests/test_top.py::test_domain_reset[p2p-reset_conv]``, where chain 3
       is never confirmed, passes.
   * - DR-29
     - The phase moves across the proc edge of the first write of a pair
       (``q = 0.15 ns`` before the loss, ``9.85 ns`` after) and neither window
       shows a flicker. The lowest levels are compared and the delay is one
       sample off. A lane delay change during the loss does the same.
     - high
     - The chain keeps which write was last seen at an edge, from repeats in
       its two-level windows and from a level that moved between windows of
       one run. When the spread changes, the levels of the other write are
       compared. Without that evidence the restore is not trusted and the
       chain is measured on the air. The lane delays and a wander below
       1.67 ns during a loss are stated as assumptions.
     - Pass: ``tests/test_model_rejoin.py::test_returns_realign_within_one_frame``
       (chains placed on both edges, 0.25 ns wander, 204 of 204 restores
       sure and right) and ``tests/test_deskew.py::test_deskew_matches_model[rejoin]``.
   * - DR-30
     - A second loss in the window after a restore spoils the next window,
       so the kept latency is still the one before the first loss and the
       correction is applied twice at the next return.
     - high
     - The kept signature is moved by the same latency change in the cycle
       the restored delay is written.
     - Pass: ``tests/test_deskew.py::test_deskew_matches_model[slip]`` (a
       chain lost again 300 samples after its return).
   * - DR-31
     - A dropout of a whole number of samples (6 to 36 lane-clock toggles
       swallowed) raises no lane error and no loss, and moves the chain's
       latency for good.
     - high
     - Between the kept window and a later good window of the same spread,
       a step of both levels is a latency change without a restart. The
       delay is corrected by it at once, as after a restore. A host mask that
       lets the FIFO fill by a sample is corrected the same way.
     - Pass: ``tests/test_model_rejoin.py::test_dropout_is_corrected`` and
       ``tests/test_deskew.py::test_deskew_matches_model[rejoin]`` (a host mask
       that fills the FIFO by one).
   * - DR-32
     - A preamble move measured before the loss is still pending at the
       restore and is dropped, so a chain that was a sample late stays so for
       at least two more frames.
     - medium
     - The restore applies to the pending delay, ``clamp(d - l* - D, 0,
       15)``, and takes its place.
     - Pass: ``tests/test_model_rejoin.py::test_pending_move_survives_a_restore``.
   * - DR-33
     - The lane clock comes back with its rising edges on the other bit
       parity (the converter models restart it on any bit), the capture takes
       a different slip and the levels move by one although the latency does
       not.
     - medium
     - The specification states as assumed that the lane clock keeps its
       phase to the data across a loss, and the top-level converter model
       does so.
     - Pass: ``tests/test_top.py::test_lane_dropout`` (the three runs) and
       ``tests/test_top.py::test_domain_reset[*-reset_conv]`` with the
       converter model of this change.
   * - DR-34
     - The plan's 641 cycles to the restored delay leave out the cycles from
       ``chain_lost`` to the first read.
     - low
     - The figure is taken from the model: 135 samples after the first
       sample index with the lost flag clear, so at most 643 cycles after the
       lane clock's return.
     - Pass: ``tests/test_model_rejoin.py::test_returns_realign_within_one_frame``.
   * - DR-35
     - A restored chain stays masked until the preamble after its first
       serving-beam symbol, up to 19,354 cycles, although its delay is right
       after 643.
     - low
     - None. The unmask keeps the rule of the measured rejoin, so a frame
       never gains a chain part way and the air fallback unmasks at the same
       points. Unmasking at the first preamble after the restore (at most
       10,644 cycles) is listed.
     - Specification, Not yet built or not yet met.
   * - DR-36
     - With every chain lost the first one back is not held, so it would be
       unmasked with its old delay and jump mid-frame. A host mask that ends
       a hold could end a restore.
     - low
     - A restoring chain is masked by the restore itself, whatever the hold
       and the host mask do, until its delay is written.
     - ``tests/test_deskew.py::test_deskew_matches_model`` checks the mask up
       to every restore. The case of every chain lost at once is not yet
       built.
   * - DR-37
     - The level monitor loads ``level_in``, where the hub's seed-1 miss on
       ``proc`` starts (FIFO read side to ``fifo_read``).
     - low
     - The monitor takes its own registers of the FIFO level.
     - Met: the receive front alone reaches 135.0 and 138.6 MHz and every
       image of release 1.0 meets ``proc`` (record of release 1.0).
   * - DR-38
     - A hold exception from ``mem`` to every rising ``link`` edge, made for
       the link word, would also drop the release check of ``link_hold`` into
       the link reset synchronizer, whose early release shifts the load edge
       by one ``link`` cycle.
     - medium
     - The exception is not in the flow. ``hold_check.py --false-hold`` is
       kept for a study, and the point-to-point hold misses that it would
       hide are listed.
     - ``scripts/pnr_image.sh``; hold results in the record of release 1.0.
   * - DR-39
     - The Hold section and the crossing table named ``phase_mem`` to
       ``phase_seen`` and one 4 ns row for the link word and phase, from
       before the phase toggle moved to the falling ``link`` edge.
     - low
     - Both now come from the release images: a ``link phase toggle`` row
       bounded at 2 ns and a ``link word`` row at 4 ns.
     - ``tests/test_crossing_check.py`` (excerpt of the release point-to-point
       seed-1 image, a slow phase toggle fails).
   * - DR-40
     - A ``proc`` reset after the frame-end marker and before the engine
       finishes lets the frame go out whole, with its CRC, but still clears
       the warm start, which the cut-frame text did not say.
     - low
     - The specification states it. It costs the next frame its warm start
       and nothing else.
     - Specification, Cut frames.
   * - DR-41
     - The ``bte_link_tx`` port table had no row for ``frames_aborted``.
     - low
     - Row added.
     - Specification, Weight link.
   * - DR-42
     - STROBE_LEAD raised from 32 to 100 during a sweep, arriving in ``proc``
       less than 68 cycles before a sweep symbol's decision. The sequencer
       used the new lead at once, so that decision fell into the past and the
       slot was skipped with no word and no strobe. The symbol was measured
       on the previous symbol's beam under its own tag, and the SNR table
       kept a wrong beam's figures. Taking the lead only at the frame strobe
       still leaves one case: a load word started for the old lead before the
       strobe can be running at the earlier decision of symbol 2.
     - high
     - The sequencer keeps its own copy of the lead, taken while TIMED is low
       and at each frame strobe, where symbol 2 is decided at least 47 cycles
       after decisions resume. Until the strobe, a load word leaves room
       before the decision that symbol 2 would have with a lead of 100.
     - ``test_sweep.py::test_sweep_bench`` passes on both configurations. Its
       full-frame run moves the lead between 0 and 100 during a load in the
       sweep, and it fails on the release 1.0 sequencer and on a copy of the
       lead without the wider load room.
       ``test_sweep_spec.py::test_sweep_spec[short_frames]`` and
       ``test_top_collisions.py::test_sweep_collisions`` check the rule of the
       interface specification, Beamformer interface, Strobe lead, and that
       every SNR entry swept across a lead change was measured on its own
       beam. Both pass, and both fail on the release 1.0 sequencer (a skipped
       symbol measured on the previous beam).
