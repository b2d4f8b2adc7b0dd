=====================================
caddisfly-bte beam-training engine
=====================================

The engine receives four chains of a 60 GHz backhaul node, measures the
channel from each remote port to each of our four subarrays, and every
100 us frame refines the transmit precoder on every used subcarrier by power
iteration. The weights leave on a five-pair LVDS link to the modem. One
Verilog source builds two images for the LFE5U-85F-8 in CABGA554: the
point-to-point image (``VARIANT = 0``, two streams to one remote) and the hub
image (``VARIANT = 1``, one stream to each of up to eight sites).

Both images share a shell, which holds everything that touches a pin:
clocking, converter capture, the host port, the weight link, the SDRAM
capture and the beamformer SPI masters. The shell has the same pins and the
same placement region in both images, so one board takes either bitstream.
Inside it sits the processing region, where the receive chain runs on
``proc`` at one sample per cycle and the precoder engine on its own 90 MHz
clock. Only the precoder engine depends on ``VARIANT``.

This document defines the numbers and rules that the RTL, the bit-exact model
and the testbenches share, and describes how each unit is built. What is seen
at the pins and registers is in the interface specification, the pins
themselves in the Pin and bank plan, the clocks and resets in the Clock and
reset plan, the placement regions in the Floorplan, and the faults found by
review, with their fixes, in the Design review. Everything that is not yet built or not
yet met is listed under Not yet built or not yet met.

Numerology
==========

The converters and the processing clock share the 100 MHz board reference, so
one ``proc`` cycle is one sample.

=========================  =========================================
Quantity                   Value
=========================  =========================================
Sample rate                100 MS/s
FFT size                   256
Cyclic prefix              32 samples (320 ns)
Symbol                     288 samples (2.88 us)
Frame                      10,000 samples (100 us), 34 symbols and 208 spare samples
Used subcarriers           ``NUSED`` = 208, and 192 as a kept value (a multiple of 16)
Resource block             16 used subcarriers (13 blocks at 208, 12 at 192)
=========================  =========================================

Used subcarrier ``s`` (0 to ``NUSED``-1) sits on FFT bin

* ``bin(s) = 256 - NUSED/2 + s`` for ``s < NUSED/2``
* ``bin(s) = s - NUSED/2 + 1`` otherwise,

so DC is never used. The unused bins from ``NUSED/2 + 1`` to
``255 - NUSED/2`` are the guard band, where noise is measured.

Every table and buffer indexed by subcarrier has 256 slots, so the raise
from 192 to 208 used subcarriers changes the processing region and leaves the
shell's source, pins, sites and regions alone. Two constants of the shell
follow ``NUSED`` as they follow ``VARIANT``. The ID register and the link
frame header carry ``NUSED/16`` (13 at 208, 12 at 192), so the host and link
netlists differ between the two values.

For simulation the frame length, the symbol count and ``NUSED`` are
parameters (``FRAME_LEN``, ``NSYM``, ``NUSED``). The short configuration used
by the top-level testbench is ``FRAME_LEN = 2880``, ``NSYM = 9`` (four
sweep symbols and 288 spare samples), ``NUSED = 32``.

Frame layout
------------

Every frame has the same layout, so the sweep and the channel estimate never
compete for a symbol.

=======  ==================  ===============  ========================================
Symbol   Use                 Our beam         Remote transmits
=======  ==================  ===============  ========================================
0        preamble            serving beam     preamble from port 0
1 to 4   channel pilots      serving beam     pilots from port ``k - 1`` only
5 to 33  sweep               sweep beam       pilots from port 0 only
=======  ==================  ===============  ========================================

The channel estimate must see every subarray on the serving beam, because
the precoder transmits on that beam, while the sweep needs a new beam on
every symbol. If the two shared a symbol, the sweep would change beams under
the pilots and ``H`` would be measured on the wrong beams. We therefore give
the first five symbols to timing and the channel and the other 29 to the
sweep. The precoder gets the frame's ``H`` after symbol 4 and has the rest of
the frame for its work while the sweep goes on. During a sweep the beams
change only in the cyclic prefix of symbol 0 and of the sweep symbols, and no
unit needs to know what another is doing beyond the symbol number.

The sweep steps every subarray through the 64-beam codebook together, one
beam per sweep symbol, and carries on across frames (29 beams a frame, so a
full sweep takes 2.2 frames). The sequencer tags every symbol with its use and
beam, and the SNR tables are written from sweep symbols only.

In the hub, the sites take turns sending the preamble and pilots: frame ``n``
carries site ``(n + SITE_OFFSET) mod 8``, where ``n`` is the engine's frame
counter and ``SITE_OFFSET`` is a register.

Training sequences
------------------

A sequence generator ``LFSR(n, k, seed)`` is a Fibonacci shift register of
``n`` bits for the polynomial ``x^n + x^k + 1``. Each step outputs the top
bit ``s[n-1]`` and then shifts left, feeding ``s[n-1] XOR s[k-1]`` into bit 0.

* Preamble. ``r = LFSR(7, 6, 0x7F)``, 128 bits. ``a[m] = 1 - 2 r[2m]`` and
  ``b[m] = 1 - 2 r[2m+1]`` for ``m`` = 0 to 63. The body is 256 samples,
  ``A (a[n mod 64] + j b[n mod 64])``, four repeats of one 64-sample QPSK
  sequence, and the cyclic prefix is its last 32 samples.
* Pilots. ``P[s] = 1 - 2 t[s]`` with ``t = LFSR(9, 5, 0x1FF)``, 208 bits,
  one sign per used subcarrier.

Clocks and resets
=================

The clocks, the PLL settings, the edge clocks and dividers of each bank,
where each domain's reset comes from, the order in which the domains leave
reset and what a reset of each domain alone does are in the Clock and reset
plan. This part covers how the resets meet at the crossings, the crossings
themselves and their timing.

Resets at the crossings
-----------------------

A crossing never accepts a transfer while the logic on either side is in
reset. Each crossing that carries data takes its two resets from
``bte_reset_pair``, which asserts both outputs as soon as either input is
asserted and releases each on its own clock once both inputs are low. A reset
of one domain therefore holds both ends of each of its crossings until both
are out.

=============================  ==================================  ==============================================================
Crossing                       Reset pair                          While either side is held
=============================  ==================================  ==============================================================
sample FIFO of chain ``k``     capture reset, FIFO reset           reads as empty and discards writes
channel buffer, descriptor     ``proc``, ``prec``                  writes refused, reads refused and the engine's frame cut, toggle follows its synchronizer
weight FIFO and framer         ``prec``, ``mem``                   ``write_ready`` low, ``read_valid`` low, framer sends idle
link output stage              ``prec`` or ``mem``, ``link``       data lanes high
=============================  ==================================  ==============================================================

The status and configuration bridges and the SNR handshake have no reset
pair. Each side resets its own half, a copy is only taken by a side that is
out of reset, and ``reg`` holds an SNR request back while ``proc`` is in
reset (see Host port). The sample FIFO's pair takes the capture reset on the
``conv_k`` side and the recovery's FIFO reset on the ``proc`` side. The
``proc`` reset sets the FIFO reset asynchronously, and the recovery holds it
until the chain has aligned again, so the pair needs no ``proc`` reset input
of its own. The ``write_ready`` of the weight FIFO also stays low in the
first ``prec`` cycle after the reset.

A few flops have no reset on purpose. Each follows a toggle, a pin or a
count across the resets of its own domain, so that a reset never looks like
a request and a request made in the first cycle after a reset is still
taken. Their value after configuration still matters, and it holds on the
device because the ECP5 configuration sets every flip-flop to its initial
value at wake-up, before any clock runs. That value is zero unless the RTL
gives another, which matches the reset value of every toggle they follow.

* ``bte_sweep``: the synchronizer and last-seen copy of the codebook load
  toggle (``load_sync``, ``load_seen``).
* ``bte_sdram_capture``: the synchronizers and last-seen copies of cap_trig,
  trigger_toggle, config_toggle and the end-of-capture toggle.
* ``bte_sdram_ctrl``: ``warm``, which lets a later ``mem`` reset skip the
  power-up wait, and the read request synchronizer and ``read_response``, so
  that an open read survives a ``mem`` reset.
* ``bte_h_buffer``: ``desc_seen``, ``writes_refused`` and
  ``handover_toggle``, so that a frame written in full is handed over across
  a ``proc`` reset (see Channel buffer).
* ``bte_conv_chain``: the free-running heartbeat counter of each converter
  domain.

Every other flop without a reset holds data or an address that a reset flag
qualifies before it is used. The four-state run (``test_four_state.py``)
starts every flop unknown, checks that each flop of the list above is known
by the time the last domain reset ends and stays so, and checks every output
pin.

Clock crossings
---------------

Every crossing is listed here. A crossing with held data relies on the data
being stable before its toggle or pointer is seen, and a synchronized bus
relies on all its bits arriving close together, so that no capture edge can
see two codes in flight. The bound column is the limit that the crossing
check puts on the routed delay from the source register to the first
capturing flip-flop, and its kinds are explained under Crossing timing.

==========  ======  =====================================================  ===================================================  ==============================
From        To      Signals                                                Mechanism                                            Bound
==========  ======  =====================================================  ===================================================  ==============================
conv_k      proc    sample FIFO write pointer                              16-entry FIFO in LUT RAM, Gray pointers              6.67 ns, Gray
proc        conv_k  sample FIFO read pointer                               the same FIFO                                        6.67 ns, Gray
conv_k      proc    heartbeat (4-bit Gray), ``aligned``, ``lane_error``    two flops each, proc compares successive values      6.67 ns, synchronizer
proc        conv_k  capture reset, FIFO reset, IDDRX2F RST                 ``bte_reset_sync``, ``bte_reset_pair``               6.67 ns, synchronizer
proc        I/O     ECLKSYNCB STOP, CLKDIVF RST                            asynchronous by design, 8 proc cycles between steps  10 ns, synchronizer
reg         conv_k  LANE_DELAY levels                                      two flops and agreement of two samples               6.67 ns, synchronizer
reg         proc    SOFT_RESET[7:4]                                        two flops                                            10 ns, synchronizer
pins, PLLs  all     ``rst_n``, PLL lock, SOFT_RESET[2:0]                   domain reset synchronizers                           one period of the domain
mem         link    ``link_hold`` into the ``link`` reset synchronizer     ``bte_reset_sync``, set from a ``mem`` register      4 ns, synchronizer
reg         proc    CHAIN_MASK, SYNC_MIN, SWEEP_ENABLE, SITE_OFFSET,       ``bte_host_bridge``, toggle and held data            10 ns, held data
                    SERVE_BEAM, CAPTURE_CHAIN, STROBE_LEAD
reg         prec    ENGINE_ENABLE, SITE_ACTIVE                             ``bte_host_bridge``                                  11.11 ns, held data
reg         mem     LINK_ENABLE, LINK_DELAY, LINK_CLOCK_DELAY with TRAIN   ``bte_host_bridge``, two more flops for LINK_ENABLE  8 ns, held data
                    and TRACK, LINK_TRACK and the probe count
mem         link    DELAYF LOADN, MOVE, DIRECTION of the five link lanes   asynchronous cell inputs, DIRECTION a cycle early    4 ns, synchronizer
proc        reg     LOCK, ACTIVE_MASK, FRAME_COUNT, CFO, DESKEW,           ``bte_host_bridge``                                  20 ns, held data
                    SWEEP_STATUS, capture BUSY and TRIGGERS_IGNORED,
                    UNALIGNED, events
prec        reg     PREC_CYCLES                                            ``bte_host_bridge``                                  20 ns, held data
mem         reg     LINK_FRAMES, LINK_ERROR, MEMORY_READY, CAPTURE_WORDS   ``bte_host_bridge``                                  20 ns, held data
                    LINK_ABORTS, link delay counts, served probe count
reg         proc    SNR request and address                                toggle and held data                                 10 ns, held data
proc        reg     SNR response and entry                                 toggle and held data                                 20 ns, held data
proc        reg     ``proc`` reset, for the SNR handshake                  reset synchronizer                                   10 ns, synchronizer
prec, mem   reg     ``prec`` and ``mem`` resets into their status bridges  reset synchronizers                                  11.11 ns, 8 ns, synchronizer
reg         proc,   ``reg`` reset into the bridges and sweep               reset synchronizers                                  faster period, synchronizer
            prec,
            mem
reg         proc,   ``reg`` reset into the SDRAM capture and controller    a ``reg`` copy in the unit into reset synchronizers  faster period, synchronizer
            mem
async       reg     PLL lock status                                        two flops                                            none, no timing arc
pins        reg     QSPI SCK, CS_N, IO                                     two flops, oversampled                               20 ns, SCK at most 12.5 MHz
pins        reg     converter SPI MISO                                     two flops                                            20 ns, synchronizer
proc        prec    channel buffer                                         dual-clock EBR, one half written, other read         handed over by the descriptor
proc        prec    frame descriptor                                       toggle and held data, last-seen loaded in reset      11.11 ns, held data
proc, prec  both    channel buffer reset pair                              ``bte_reset_pair``                                   10 ns, synchronizer
prec        mem     weight FIFO write pointer                              dual-clock EBR, 10-bit Gray pointers                 8 ns, Gray
mem         prec    weight FIFO read pointer                               the same FIFO                                        8 ns, Gray
prec, mem   both    weight FIFO reset pair                                 ``bte_reset_pair``                                   8 ns, synchronizer
mem         link    link word and phase                                    related clocks of PLL C                              4 ns less setup, related
mem, link   both    link reset pair, ``link`` reset into the phase toggle  reset synchronizers                                  4 ns, synchronizer
proc        mem     SDRAM capture FIFO pointers                            dual-clock EBR, Gray pointers through three flops    8 ns, Gray
mem         proc    end-of-capture toggle, ``memory_ready``                two flops                                            8 ns, synchronizer
proc, mem   both    each SDRAM reset into the other                        two flops, one stage shorter than the pointers       8 ns, synchronizer
reg         proc    capture trigger, configuration and capture length      toggles and held data                                10 ns, held data
reg         mem     capture read request and CAPTURE_ADDRESS               toggle and held data                                 8 ns, held data
mem         reg     capture read response and word                         toggle and held data, two flops in ``bte_host``      20 ns, held data
pins        proc    ``cap_trig``                                           two flops, edge detect                               10 ns, synchronizer
reg         proc    codebook write FIFO write pointer                      8-entry FIFO in LUT RAM, Gray pointers               10 ns, Gray
proc        reg     codebook write FIFO read pointer                       the same FIFO                                        10 ns, Gray
reg         proc    codebook load request toggle                           two flops, the ``reg`` reset masks it                10 ns, synchronizer
==========  ======  =====================================================  ===================================================  ==============================

The toggles and acknowledges of every bridge and handshake are synchronizer
inputs with the bound of the faster clock. ``mem_lead`` is in no row,
because it clocks only the sd_clk output cell, whose data inputs are tied.

Crossing timing
---------------

nextpnr-ecp5 times none of our clock crossings. It relates two clocks only
when a walk back through combinational cells from both clock nets ends on one
common net with a clock-to-clock delay that is not zero. The walk stops at an
EHXPLLL output and at CLKDIVF, so ``mem`` and ``link`` are as unrelated to it
as ``proc`` and ``prec``. Every crossing, the ``mem`` to ``link`` stage
included, is printed once per clock pair as the delay of its worst path and
never fails the run. ``--ignore-rel-clk`` can only turn a failing related
pair into a warning, so the flow never uses it. ``set_false_path`` in an SDC
file prints "does not do anything(yet)", ``BLOCK`` and ``MULTICYCLE`` in the
LPF are ignored, and the Python API has no path exception, so nothing in the
design may rely on a false path. The probe runs behind these statements are
in the run record of the crossing timing.

The routed delays of the crossings are bounded by ``scripts/crossing_check.py``
instead. It reads the log of a routed image and its ``--report`` JSON, written
with ``--detailed-timing-report``. The log shows only the worst path of each
clock pair, while the report lists every endpoint with its capture clock and
its arrival time (clock-to-output, logic and routing). Each endpoint that
another domain reaches is matched to a row of the check's crossing list and
held to the bound of its kind.

=======  ============================================================  ===================================
Kind     What is bounded                                               Bound
=======  ============================================================  ===================================
gray     Gray pointer bit, source register to first synchronizer flop  one period of the faster clock
sync     any other synchronizer input, reset synchronizers included    one period of the faster clock
held     data held while a toggle crosses, source register to capture  one period of the capturing clock
related  ``mem`` to ``link`` stage of ``bte_link_phy``                 4 ns less the endpoint's setup time
pad      path to a pin                                                 none, see the interface budgets
=======  ============================================================  ===================================

An endpoint that two domains reach through logic (the ``lane_bits`` load
multiplexer, the reset pairs) has report entries whose launch clock is not
named, and the check takes the largest of them. The check fails on an
endpoint that matches no row, on a row with no endpoint, on a log line it
cannot read, on a clock whose constraint differs from the table of clocks,
and on a worst path of the log that is missing from the report. Without the
report it falls back on the worst path of each clock pair, which bounds the
pair only when that path meets the tightest bound in the pair, and otherwise
fails as undecided. The crossing list follows the register names that
synthesis gives today, so a renamed register makes the check fail until its
row is edited.

Three crossings have no register-to-register path for the tool to report.
PLL lock has no timing arc out of EHXPLLL. The channel buffer and the weight
FIFO data sit in dual-clock EBR, and the sample FIFO and codebook write FIFO
data in LUT RAM written on ``conv_k`` or ``reg`` and read through its address
on ``proc``. In each case both
sides are timed in their own domain, and the pointer or toggle that hands the
data over is bounded by the check.

The check runs on every image in ``scripts/pnr_image.sh``. On the release
images (record of release 1.0, seeds 1 to 4 of both images) the point-to-point
image has 967 crossing endpoints in 114 crossings. Every one is inside its
bound on seven of the eight images. The table groups the point-to-point image
of seed 1.

===================================================  ============  ==============  =====  ==========
Crossing (p2p image, seed 1)                         Kind          Bound (ns)      Paths  Worst (ns)
===================================================  ============  ==============  =====  ==========
sample FIFO pointers, each chain                     gray          6.67            40     1.43
weight and capture FIFO pointers                     gray          8.00            40     1.38
converter status into proc, each chain               sync          6.67            24     1.44
resets between proc and conv_k, each chain           sync          6.67            44     5.93
ECLKSYNCB STOP and CLKDIVF RST, each chain           sync          10.00           8      3.07
lane delay levels, each chain                        sync          6.67            140    5.24
converter soft reset bits                            sync          10.00           4      2.13
QSPI and converter SPI pins                          sync          20.00           7      2.95
domain resets                                        sync          8.00 to 20.00   8      5.58
link reset from ``link_hold``                        sync          4.00            2      1.06
link reset pair and phase toggle reset               sync          4.00            6      1.94
channel buffer, weight and capture FIFO reset pairs  sync          8.00 to 10.00   10     5.19
resets into the bridges and the SNR handshake        sync          8.00 to 11.11   12     4.48
bridge toggles and acknowledges                      sync          8.00 to 11.11   13     3.56
SNR, capture and sweep toggles                       sync          8.00 to 10.00   11     6.11
configuration, status, SNR and capture data          held          8.00 to 20.00   501    7.23
frame descriptor and its toggle                      held, sync    10.00 to 11.11  18     1.96
link word                                            related       4.00            16     2.06
link phase toggle (falling ``link`` edge)            half          2.00            1      0.92
pins driven from a register                          pad           none            62     6.71
===================================================  ============  ==============  =====  ==========

The bound of a related or half-cycle row is its window less the setup time of
the capturing port. The one image that fails is the hub's seed 2, where the
``mem`` reset input reaches the ``mem`` synchronizer and ``link_hold`` at the
right edge in up to 8.64 ns against 8 ns. The tightest margins elsewhere are
the capture length (up to 8.36 ns against 10 ns), which crosses from the
host port to the capture's ``proc`` side in the SDRAM region, and the sample
FIFO reset pairs (up to 5.93 ns against 6.67 ns).

This check bounds setup only. nextpnr models no insertion delay or skew
between two PLL outputs, so the 4 ns of the related stage has no skew term
and the link budget must carry it. Hold is checked separately (see Hold).

Hold
----

nextpnr-ecp5 0.11 checks no hold. It prints a hold line only for a violation
it finds, and it prints none even for a probe that misses hold by 13 ns. We
therefore time hold in OpenSTA, on the delays that nextpnr writes for the
routed image with ``--sdf``. ``scripts/pnr_image.sh`` writes that SDF in the
routing run, which leaves the routed result unchanged (the routed JSON of
the test image is byte for byte the same with and without the option), and
``scripts/hold_check.py`` runs on every image and fails the image on a
negative slack. For an image routed before, the check has nextpnr write the
SDF from the routed JSON.

The check rebuilds the routed netlist for OpenSTA and writes a Liberty cell
for each primitive configuration in use, with exactly the arcs and timing
checks that nextpnr gives it. The clocks start at the PLL outputs and the
CLKDIVF dividers, with periods and phases worked out from the LPF
frequencies and the PLL settings. Outputs of one PLL are related, so the
``mem`` to ``link`` stage is timed from each ``mem`` edge to the coincident
``link`` edge, and clocks of different PLLs or converters are asynchronous.
The check fails when an SDF arc does not land on the netlist, when a
connected register input has no timing check, or when a register clock pin
has no clock.

Between two related clocks some endpoints are crossings whose hold is
decided elsewhere. The crossing check writes every endpoint it classifies
(``crossing_check.py --endpoints``), and the hold check takes that listing
(``--crossings``) and treats each endpoint between two outputs of one PLL by
its kind. Every other path stays judged, including every same-clock path
into the same registers.

==============  ==========================================  =====================================================
Kind            Hold treatment                              Reason
==============  ==========================================  =====================================================
sync, gray      no hold check from the launch clock to      The first flop of a synchronizer may take a change
                that pin                                    one edge early or go metastable, which the second
                                                            flop absorbs, and its routed delay is bounded by the
                                                            crossing check. The second flop of a reset
                                                            synchronizer holds its reset value at the release,
                                                            so its reset input has nothing to race.
held            no hold check from the launch clock to      The data changes at the latest on the edge that
                that pin                                    sends its toggle, and again only after the echo
                                                            returns, so it is stable for two destination edges
                                                            before the edge that takes it and long after.
related         multicycle hold of one capture cycle from   The link word is taken only on the ``link`` edge
                the launch registers to that pin            halfway through a ``mem`` cycle. The check moves its
                                                            hold edge one ``link`` cycle earlier, which leaves
                                                            the setup relation of the crossing check (``mem``
                                                            edge to the next ``link`` edge) as it is.
half            judged                                      The phase toggle is taken on the falling ``link``
                                                            edge, 2 ns after the ``mem`` edge.
==============  ==========================================  =====================================================

The codebook write FIFO is a LUT RAM written on ``reg`` and read on ``proc``,
so its read port follows the write port through logic, and that path has no
register for the crossing check to report. The hold check gives the proc
register that takes its word (``written_entry``) the held treatment from
``reg`` by name, and fails if the name matches no register. The word at the
read address is written two ``proc`` edges before the write pointer shows
it, and a word taken while the FIFO is empty is dropped with the valid flag
taken beside it. Without the row the point-to-point image of seed 2 at 8a1a6ba
fails hold by 0.023 ns on that register.

The related kind has exactly one row, the link word, and the crossing check
fails unless it has 16 endpoints, so the multicycle hold reaches
``lane_bits`` from ``word_mem`` and nothing else. The hold report lists
every endpoint that it does not judge, by row and cell name, with the
launch registers of the link word. The top-level testbench asserts that the
link word is never loaded on a ``link`` edge that coincides with a ``mem``
edge (``tb_top.v``, ``link_load_check``), and a copy of the RTL that loads
on that edge fails it. The release of ``link_hold`` into the link reset
synchronizer is a synchronizer input of the crossing check (row "link
reset"), so it is judged there. Its exact ``link`` edge does not matter,
because the link stage takes its bit phase from the phase toggle and not
from the release.

The check takes these figures.

===========================  ============================================  =====================================================
Quantity                     Figure                                        Source
===========================  ============================================  =====================================================
Launch clock and data path   minimum of the SDF triple, times 0.90         speed grade 8 of the Trellis database, derate assumed
Hold requirement             maximum of the SDF triple                     Trellis database
LUT RAM write to read port   0.706 ns, WCK to F                            Trellis SDPRAME (the arc is missing in nextpnr)
I/O logic clock to output    0.353 ns IDDRX2F, 0.281 ns IDDRX1F,           Trellis IOLOGIC modes, in place of the 0.5 ns
                             0.364 ns input register                       that nextpnr gives every mode
Clock tree allowance         spine 0.10, row branch 0.10, tile 0.05,       assumed
                             sink 0.05 ns (0.30 ns at most)
PLL output phase             0.20 ns between two outputs of one PLL        assumed
===========================  ============================================  =====================================================

nextpnr gives every primary clock net zero delay below its DCCA, so its SDF
has no skew at all. The check rebuilds each primary clock as the tree of the
device (spines, row branches from the taps and tiles, from the Trellis
``globals.json``) and gives each node a delay of anywhere from zero to its
allowance. OpenSTA removes the part that launch and capture share, so two
flip-flops of one tile may differ by 0.05 ns, two on one row branch by
0.10 ns, and any two by 0.30 ns. A path between two outputs of one PLL runs
on two trees and takes the full 0.30 ns and the 0.20 ns phase allowance.
The Trellis database holds a single speed grade and no fast corner. A faster
part scales every delay together, and hold slack scales with it, while the
derate covers variation between the data path and the capturing register.
The allowances are not from a data sheet. With all of them set to zero and
no derate, the worst slack of each clock is the skew that the image
tolerates, and that figure is given below as well.

The probe of the test (``tests/test_hold_check.py``), whose capture clock
passes through 20 LUTs, fails at -13.67 ns. The table gives the eight images
of release 1.0 (seeds 1 to 4 of both images, commit f9bdcef).

==========  =======  =======  =======  =======  =======  ============  ============  ==========  ======
Image       proc     reg      prec     mem      link     mem to link   link to mem   conv_k      Result
==========  =======  =======  =======  =======  =======  ============  ============  ==========  ======
p2p, s1     0.041    0.239    0.039    0.239    0.250    0.056         0.152         0.208       pass
p2p, s2     0.039    0.161    0.039    0.208    0.254    0.027         -0.017        0.208       fail
p2p, s3     0.039    0.215    0.039    0.239    0.250    -0.041        0.135         0.239       fail
p2p, s4     0.039    0.161    0.039    0.239    0.245    -0.034        0.165         0.239       fail
hub, s1     0.039    0.041    0.042    0.239    0.262    0.060         0.146         0.239       pass
hub, s2     0.039    0.163    0.039    0.239    0.252    0.030         0.151         0.239       pass
hub, s3     0.039    0.187    0.039    0.239    0.275    0.054         0.146         0.239       pass
hub, s4     0.039    0.045    0.039    0.245    0.254    0.175         0.153         0.151       pass
==========  =======  =======  =======  =======  =======  ============  ============  ==========  ======

Slacks are in ns, the worst of each clock or pair, and ``conv_k`` is the worst
of the four converter clocks. Every same-clock path meets hold in every
image. The worst are direct connections from a register to a LUT RAM write
address, or to the M input of a register a few tiles away. The phase toggle
of the link stage is taken on the falling ``link`` edge and has about 1.9 ns.
The three misses are on the two related stages of PLL C. In the
point-to-point seeds 3 and 4 it is the link word (``word_mem`` to
``lane_bits``), which is taken only on the ``link`` edge halfway through a
``mem`` cycle, never on the coincident one that the check times (the
top-level testbench asserts it). ``hold_check.py --false-hold mem:link``
leaves those checks out, but it would drop the release of ``link_hold`` into
the link reset synchronizer too, so the flow keeps them. In seed 2 it is
the link reset into the ``mem``-side phase toggle synchronizer.

Some paths are outside the check. Inside each IDDRX2F, the transfer from
the edge clock to ``conv_k`` has no fabric path and no figure in nextpnr or
the Trellis database. It relies on the ECLKSYNCB and CLKDIVF of the bank,
whose sites ``scripts/shell_compare.py`` shows to be the same in both
images. The design uses no ODDRX2F. The link leaves through ODDRX1F cells on
the ``link`` clock, and their inputs are checked like any register. Input
pins carry no input delay, so the capture at the pads is left to the
interface budgets. Asynchronous crossings have no hold relation, and their
routed delays are bounded by the crossing check. The EBR and multiplier
blocks are timed with the arcs that nextpnr gives them.

Word formats
============

=================  ============================================================
Item               Format
=================  ============================================================
Converter sample   12-bit two's complement I and Q
Aligned sample     ``x_k[n]``: 12-bit I and Q of chain ``k`` at sample index ``n``
Front-end output   ``y_k[n]``: 12-bit I and Q
FFT output         20-bit I and Q, bit-reversed order
Channel entry      ``H[k][p][s]``: 16-bit I and Q, chain ``k``, remote port ``p``
Gram entry         ``R[i][j]``: 18-bit I and Q, stored as 4 real diagonal and 6 complex upper entries
Vector entry       ``v[i]``: 16-bit I and Q, unit norm is 2^14
Weight             ``W[i]``: 12-bit I and Q, unit norm is 2^10
=================  ============================================================

Throughout, ``>>`` is an arithmetic shift right (floor), ``sat_b(x)``
clamps ``x`` to the ``b``-bit two's complement range, ``bitlen(x)`` is the
number of bits of a non-negative ``x`` (0 for 0), and every product and sum
is exact unless a rounding step is written out. Because the products are
exact, the choice between three-multiply and four-multiply complex products
never changes a result.

Units
=====

Every module is Verilog-2005 with ``default_nettype none``. Resets are
active high, asserted asynchronously and released synchronously by the
caller. A stream interface is ``valid`` plus data, or ``valid``/``ready``
where the consumer can stall.

================================  ==========  ============================================================
Module                            Clock       Role
================================  ==========  ============================================================
bte_top                           all         pins, clocking, resets, shell and processing region
bte_clocks                        ref         PLL A, B and C and the domain resets
bte_reset_pair                    two         resets of the two ends of a crossing
bte_conv_chain                    conv_k      I/O cells, word alignment, lane check, sample FIFO write side
bte_conv_recovery                 proc        lane-loss detection and the rejoin sequence of all four chains
bte_proc                          proc        processing region with the front, four FFTs and channel estimate
bte_proc_front                    proc        the four front modules below, frame counter, lock and strobe
bte_deskew                        proc        FIFO read start, chain delay lines and skew measurement
bte_front_end                     proc        DC removal and shared NCO for four chains
bte_sync                          proc        preamble correlator, timing, CFO, CORDIC
bte_window                        proc        delay into the FFT, window schedule, tags, sweep beam counter
bte_fft256                        proc        one radix-2 squared single-path delay feedback FFT
bte_chan_est                      proc        H writes, frame descriptor, SNR accumulation and tables
bte_h_buffer                      proc/prec   ping-pong channel RAM, 128 bits wide
bte_precoder                      prec        Gram, power steps, deflation, vector and Gram storage
bte_weight_fifo                   prec/mem    dual-clock FIFO of 108-bit entries
bte_link_tx                       mem         framer, CRC, idle insertion
bte_link_phy                      mem/link    two-to-one stage, ODDRX1F cells and output delays
bte_link_delay                    mem         tap counts, stepping and training blocks of the five output delays
bte_host                          reg         QSPI slave, register file and status bridges
bte_host_bridge                   two         snapshot of levels and events from one domain into another
bte_snr_responder                 proc        ``proc`` side of the host's SNR table reads
bte_sweep                         proc        sweep sequencer, beamformer SPI masters and strobes
bte_sdram                         proc/mem    capture front, capture FIFO, SDRAM controller and pad cells
================================  ==========  ============================================================

``bte_nco_rom``, ``bte_preamble_pattern`` and ``bte_cordic_angles`` are
written by ``scripts/gen_front_rom.py``, the FFT twiddle tables by
``scripts/gen_fft_rom.py`` and the precoder's reciprocal square root table by
``scripts/gen_precoder_rom.py``.

Receive chain
=============

Converter capture
-----------------

A converter has six LVDS pairs: the lane clock ``dco``, the frame clock lane
``fco`` and the data lanes ``{Q1, Q0, I1, I0}``. Each sample is 6 bits on
each lane at 600 Mb/s. Lane 0 of a channel carries D[11:6] and lane 1
D[5:0], the most significant bit first. The frame clock lane carries 111000
for every sample, with its first 1 on the sample's first bit, and the edges of
``dco`` sit in the middle of the data bits.

Every lane, the frame clock included, passes a DELAYF and then an IDDRX2F,
which hands four bits to the fabric every ``conv_k`` cycle with the earliest
bit on Q0. Two samples take three cycles (12 bits per lane), so the word
boundary has 12 possible positions. The IDDRX2F word slip gives four of them
and the gearbox phase (which of three cycles ends a pair) the other three.
One fabric flip-flop drives the ALIGNWD input of every IDDRX2F in the chain,
and the ALIGNWD of CLKDIVF is tied low.

The aligner waits 16 cycles and then watches the last 12 frame clock bits for
three cycles. If they read 111000111000 on one of them, that cycle becomes
the end of a pair and the next three pairs must agree. Otherwise it pulses
ALIGNWD, which moves every word of the chain one bit later, and tries again.
After four failed slips it also takes the lanes one bit later in the fabric
and runs through four more. We do this because the documentation leaves open
whether the I/O cell slips by one bit or by a whole edge clock cycle, and the
second pass finds the boundary in both cases. Alignment takes at most 48
``conv_k`` cycles with one-bit slips and 105 with two-bit slips.

The samples are packed as ``I = {I0 bits, I1 bits}`` and
``Q = {Q0 bits, Q1 bits}`` and written into the sample FIFO as ``{I, Q}``,
the first sample on the last cycle of a pair and the second on the next
cycle. For example, with the frame clock history ``111000 111000``, the lane
I0 history ``101010 000111`` and the lane I1 history ``110011 111111``, the
first sample has I = 0xAB3 and the second I = 0x1FF.

After alignment the frame clock bits of every pair must keep reading
111000111000. This continuous check is what catches a brief dropout of
``dco``, which shifts the word boundary without stopping the clock for long.
A pair that fails sets the sticky ``lane_error``, no further sample is
written, and only the capture reset clears it.

The host sets a static 7-bit tap count for each lane. ``conv_k`` samples the
levels through two flip-flops and takes a new value only when two successive
samples agree. While ``conv_k`` is out of reset, the chain steps every DELAYF
that differs from its level by one tap every four cycles, so 127 taps take
3.4 us. A capture reset returns the cells to tap 0, and alignment starts once
every lane has reached its level.

A 4-bit Gray counter runs on ``conv_k`` with no reset (the heartbeat).
``proc`` samples it through two flip-flops and compares successive values
only, because it can advance 1.5 counts per ``proc`` cycle. Every 10 ns
``proc`` period holds at least one ``conv_k`` edge that lies 3.33 ns or more
from both sampling edges, so a running lane clock moves the sampled count in
every ``proc`` cycle, whatever the phase of the two clocks.

================================  =====  =====  =================================================
``bte_conv_chain`` port           Dir    Clock  Meaning
================================  =====  =====  =================================================
``dco``, ``fco``, ``lanes[3:0]``  in     pads   lane clock, frame clock lane, ``{Q1, Q0, I1, I0}``
``lane_delay[34:0]``              in     reg    7-bit tap levels ``{fco, Q1, Q0, I1, I0}``
``proc_clk``                      in     proc   FIFO read side
``eclk_stop``, ``cdiv_rst``       in     proc   from the recovery, to ECLKSYNCB, CLKDIVF and IDDRX2F
``capture_rst``, ``fifo_rst``     in     proc   from the recovery
``fifo_read``                     in     proc   read one sample, ignored while empty
``fifo_data[23:0]``               out    proc   ``{I, Q}``, valid while not empty
``fifo_empty``, ``fifo_level``    out    proc   read-side status, level 0 to 16
``heartbeat[3:0]``                out    conv   Gray count
``aligned``, ``lane_error``       out    conv   levels
``conv_clk``                      out    conv   the divided 150 MHz clock
================================  =====  =====  =================================================

Lane loss and rejoin
--------------------

``bte_conv_recovery`` runs on ``proc``, which never stops, and keeps one
state machine per chain. A chain is lost when any of these is seen:

* its heartbeat has not moved for 64 cycles, or for one cycle while the
  chain fills or runs,
* its ``lane_error`` is set,
* its FIFO level reaches 16, or its FIFO runs empty,
* its SOFT_RESET bit is set.

While a chain is lost, its capture reset and FIFO reset are held and
``chain_lost[k]`` is high, which masks the chain. The edge clock and the
divider keep running, because the heartbeat needs ``conv_k`` to show that the
lane clock has returned. Once the heartbeat has moved in each of 32 cycles
in a row and the software bit is clear, the chain is brought up again in
this order:

==================  ===============================================  ===========
Step                Action                                           proc cycles
==================  ===============================================  ===========
Clock back          heartbeat synchronized and seen moving           36
Stop                ECLKSYNCB STOP asserted                          8
Divider reset       CLKDIVF RST and IDDRX2F RST asserted, STOP held  8
Divider release     CLKDIVF RST released, STOP held                  8
Start               STOP released, capture reset still held          16
Align               capture reset released, delays stepped, word     416
                    alignment, ``aligned`` synchronized
Fill                FIFO reset released, eight samples written       14
Run                 ``chain_lost[k]`` cleared                        1
Total                                                                507
==================  ===============================================  ===========

The align step allows 2 ``conv_k`` cycles of reset release, 512 to step 127
taps and 105 of alignment, 619 ``conv_k`` cycles or 413 ``proc`` cycles, plus
the synchronizer. With taps of 12 or less it takes about 70 cycles and the
whole sequence about 160. If alignment has not finished after 1,023 cycles,
or the FIFO has not filled after 63, the chain returns to lost and the
sequence starts again.

A lane clock that stops on a filling or running chain leaves a ``proc``
cycle without a heartbeat move within 20 ns of its last edge, and the chain
is lost two cycles later, when that cycle has passed the synchronizer. This
catches every stop of two samples or more, which is the shortest stop that
keeps the word boundary. A shorter one slips the word, and the lane check
sets ``lane_error``. The lost flag rises 3 to 5 cycles after the last edge,
while the FIFO still holds the samples written before the stop, so the chain
is masked from its first missing sample on (Sample index and chain mask). A
chain that is being brought up is lost only after 64 cycles without a move,
because its divider restart stops the count on purpose.

After the bring-up the deskew gives the chain back the delay it had, moved by
the change of its FIFO latency, 135 samples after its lost flag clears (see
Deskew), so the delay is right at most 643 cycles after the lane clock's
return. The chain is checked once more on its next preamble, which corrects a
converter that came back a sample late.

=================================  =====  =======================================================
``bte_conv_recovery`` port         Dir    Meaning
=================================  =====  =======================================================
``heartbeat[4k+3:4k]``             in     Gray count of chain ``k`` (conv)
``aligned[k]``, ``lane_error[k]``  in     conv levels
``soft_reset[k]``                  in     SOFT_RESET[4+k] (reg)
``fifo_level[5k+4:5k]``            in     read-side level of chain ``k``
``fifo_underflow[k]``              in     FIFO of chain ``k`` empty while the chain is not lost
``eclk_stop``, ``cdiv_rst``        out    per chain, to ``bte_conv_chain``
``capture_rst``, ``fifo_rst``      out    per chain, set at once by the ``proc`` reset
``chain_lost[k]``                  out    chain ``k`` is not delivering samples
``stall_lost[k]``                  out    one cycle, chain ``k`` lost because its heartbeat did not move
``lane_error_seen[k]``             out    ``lane_error[k]`` through the recovery's own synchronizer
=================================  =====  =======================================================

STATUS.LANE_ERROR is set by ``lane_error_seen`` and by a chain that becomes
lost after it has delivered samples once since the last ``proc`` reset, so a
lane clock that stopped and came back leaves a sticky trace on a tower that
is rarely visited. A bring-up does not set it.

A chain that is not lost is read no faster than its converter writes, so its
FIFO runs empty only when the writes stop. The empty flag and the full level
of each FIFO are registered in ``bte_top`` before they cross the die, gated by
``chain_lost`` because a lost chain's FIFO is held in reset and reads as
empty. The registered empty flag is ``fifo_underflow``, and either flag sets
STATUS.FIFO_ERROR. The gate keeps the bring-up, a ``proc`` reset and the time
before the stream starts free of false losses. A chain lost through
``stall_lost`` while the host does not mask it sets FIFO_ERROR as well,
because it was read for samples that never came, even though the loss
usually comes before its FIFO runs dry. A chain masked by the host is read
only above eight samples, so its FIFO neither empties nor fills, and a stopped
clock there sets LANE_ERROR alone.

Sample index and chain mask
---------------------------

Once every running chain's sample FIFO holds eight samples, ``proc`` takes one
sample from each FIFO every cycle, and the sample index ``n`` counts these
from 0 at the release of the ``proc`` reset. A masked chain (lane lost, or
masked by the host) delivers zeros.

``bte_deskew`` starts the stream once every unmasked FIFO holds eight
samples, or at once if every chain is masked at the reset release, and the
stream never pauses after that. A masked chain's FIFO is read only while it
holds more than eight samples, so it never overflows and still fills to the
eight samples that the recovery waits for before it clears ``chain_lost``.
Before the stream starts every FIFO is read in the same way, so every chain
starts with the fill of eight or nine samples that it also gets after a
restart. When a chain's lost flag clears, its read restarts a cycle later,
once its FIFO holds eight samples, so its first sample is zero. A chain masked
by the host keeps its place in the stream and is read again in the cycle its
mask clears. A chain whose lane clock stops is lost through its heartbeat
three to five cycles after the stop, while its FIFO still holds the eight or
so samples written before it, so the lost flag reaches the raw stage before
the first missing sample would, and the delay line puts ``d_k`` more samples
between them on ``x_k``. The chain is masked, brought up and restored to its
delay like any lost chain, and no sample from across the stop is ever
unmasked. A running chain that finds its FIFO empty all the same has missed
samples, so it is not read again until it has been lost and brought up, and
its raw samples from the first one missed until its lost flag are zero. A
masked chain shows zero on ``x_k[n]``, and ``chain_mask`` shows the mask that
applied to sample ``n``.
Before the delay line has been filled (``n < d_k`` right after the start) the
output is zero, and a delay change moves the tap, so ``x_k[n] =
raw_k[n - d_k(n)]`` skips or repeats samples at the change.

Deskew
------

Each chain passes through a delay line of ``d_k`` samples, 0 to 15, and
every delay is 8 after reset. The common delay of 8 leaves room on both
sides, so a chain that comes back a sample later than before changes only its
own delay. The converters sample on the same reference edge, so the skew
between two chains is a whole number of samples. We measure it between
chains, by correlating each chain against a reference chain on the same
preamble body, and never from each chain's own peak, because two chains can
round a half-sample arrival differently.

Every chain is measured against one reference chain ``R`` on the same
symbol bodies. For a chain ``k`` other than ``R`` and a body starting at
``B``, the chain is correlated against the signs of ``R``'s samples for lags
``l`` from -4 to 4::

    X_k(l) = sum_n x_k[n + l] * conj(sgn(x_R[n]))      n = B .. B + 255
    W_k    = sum_n (|Re x_k[n]| + |Im x_k[n]|)

where ``sgn(z) = sign(Re z) + j sign(Im z)`` and ``sign(0) = +1``. The
magnitude of a sum is ``mag(z) = max(|Re z|, |Im z|) + min(|Re z|, |Im
z|) / 2``, the division truncating. For nine magnitudes ``m(l)`` and a body
sum ``w`` the acceptance test is as follows. The best lag ``l*`` has the
largest ``m0 = m(l*)``, the lowest lag on a tie, and ``mm`` and ``mp`` are
the magnitudes at ``l* - 1`` and ``l* + 1``. At either end of the span the
missing neighbour is taken equal to the inner one. With ``b = 2 (2 m0 - mm -
mp)``, ``l*`` is accepted if all of these hold:

* ``2 m0 >= w``, so the chain follows the reference's signs closely,
* ``b >= m0``, so the peak stands out from its neighbours,
* ``16 |mp - mm| < 6 b``, a parabolic fraction below 6/16 of a sample.

A silent chain gives ``b = 0`` and fails the last test. Both chains of a
pair see the same common arrival, so its fraction cancels in ``X_k`` and the
peak sits on the whole-sample skew at any arrival phase. A skew of four
samples from ``R`` puts the peak on the end of the span, where the test
reduces to ``4 mi <= 3 m0`` for the inner neighbour ``mi``, together with
the level test. A skew of five or more leaves only the slope of the peak in
the span, which mostly fails the level test. On the first preamble of 40
drops at phases 0 and 8/16 and 15 dB, a chain four samples from ``R`` was
accepted in 153 of 160 cases, one five samples away in 5 of 160 and one six
away in 1 of 160, each of those then taken as four. The converter skews
must therefore stay within four samples of each other for every chain to be
lined up.

Evidence of a frame
~~~~~~~~~~~~~~~~~~~

The running deskew decides once a frame, on the evidence of the preamble
body and the bodies of pilot symbols 1 to 4 (``B = b0 + 288 s``, ``s`` = 0
to 4). The pilots come from remote ports 0 to 3, so a line of sight that
nearly cancels between the two polarizations on one port seldom does so on
the others. At 32 used subcarriers the pilot correlation is about eight
samples wide, so only the preamble body is used when ``NUSED`` is below 128.
For every chain ``k`` in the frame decision the magnitudes and body sums are
added over the bodies::

    F_k(l) = sum over the bodies of mag(X_k(l))             (26 bits)
    V_k    = sum over the bodies of W_k                     (24 bits)

The frame decision is made on a confirmed frame whose ``R`` (below) is
detected on the preamble and unmasked at every sample of every body. It
takes every chain other than ``R`` that is in ``U(b0)``, is unmasked at
every sample of every body and at every sample from ``b0 + 268`` to ``b0 +
1,918``, and is not checked on this frame (Check of a restored chain). A
chain lost after the bodies may come back at another latency before the
decision, and its evidence then no longer describes it. The window ends
two samples before the decision, because ``bte_deskew`` works the decision
out from registers a cycle ahead of its take. The decision is taken at ``b0 +
1,920``, and a frame decision that reaches the deskew (at
``b0' + 268``) no later than that cancels it.

The reference
~~~~~~~~~~~~~

``R`` stays the same chain for as long as it can serve. At each confirmed
frame, ``R`` is kept if it is unmasked at ``b0``, unless it is marked for its
rejoin check while another chain in ``U(b0)`` has a detected and sharp own
peak. Otherwise ``R`` is replaced by the lowest chain in ``U(b0)`` whose own
peak is detected and sharp (Preamble correlator and symbol timing), taken
among the chains whose alignment bit is set if any qualify, and leaving out
the marked chains unless no other chain qualifies. There may be none.
A kept ``R`` whose own peak is not detected on eight confirmed frames in a
row (``REFERENCE_MISSES``, one hub rotation) is dropped, and the next
confirmed frame picks a new one. A frame whose ``R`` is not detected has no
``R``, and nothing is measured on it. Replacing or dropping ``R`` clears the
evidence, the profiles and the pending votes of every chain (below), since
they were taken against the old ``R``. The state changes at the preamble
result (``b0 + 568``), so a frame whose preamble result is cancelled leaves
it alone.

Release 2.1 took ``R`` afresh on every preamble as the lowest chain with a
sharp peak. On drop 1 at 15 dB chain 0 is sharp on every other preamble
only, so ``R`` alternated between chains 0 and 1 and two frames in a row were
measured against different references. A chain's skew against ``R`` does not
change while ``R`` is the same chain, so we keep it. Sharpness is asked only
when ``R`` is picked, because a late strongest path on ``R`` would line the
others up on that path. A chain whose alignment is confirmed comes first, so
a chain that may sit off its skew becomes ``R`` only when no confirmed chain
can.

A chain that is not confirmed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every chain has an alignment bit (``aligned``, below). A chain whose bit is
clear adds ``F_k`` and ``V_k`` to its evidence ``E_k`` and ``EV_k``, summed
over the frames since the evidence was last cleared, whatever the site. The
acceptance test runs on ``E_k`` and ``EV_k``, and a result counts only if
no magnitude two or more lags from ``l*`` reaches 7/8 of ``m0`` as well
(``8 E_k(l) > 7 m0``), because two such peaks are two paths of similar
strength and the later one may win. The results are used as follows.

============================  ===============================================
Result on the evidence        Action
============================  ===============================================
``l* = 0``                    the chain is in place, its bit is set and its
                              evidence cleared
``l*`` from -4 to 4, not 0    ``d_k <- clamp(d_k - l*, 0, 15)``, evidence
                              cleared
rejected                      evidence kept, cleared after 16 frames
                              (``EVIDENCE_FRAMES``)
============================  ===============================================

A chain that is not confirmed therefore moves on the first frame whose
summed evidence passes the test, by up to four samples. With five bodies a
frame that is usually the first frame, and a chain too weak for one frame
gathers evidence over several. A chain with a second path two samples from
the first and nearly as strong stays unconfirmed, and its UNALIGNED bit
rises (Alignment status).

A confirmed chain
~~~~~~~~~~~~~~~~~

A confirmed chain keeps a profile per site, the nine magnitudes of the last
frame at that site that found it in place, each scaled to 8 bits::

    P(F)(l) = F(l) >> s,      s = max(0, bitlength(max over l of F(l)) - 8)

A frame whose ``F_k`` and ``V_k`` fail the acceptance test does nothing for
the chain. If the chain has no profile at this site, the frame's own
``l*`` votes: ``l* = 0`` is a vote of 0, ``l* = +1`` or -1 a vote of that
sign, and any other lag does nothing. If it has one, ``C``, the new profile
is compared against ``C`` and against ``C`` moved by one lag either way
(``C`` taken as zero outside -4 to 4)::

    down = sum over l = -4 .. 3 of P(F_k)(l) C(l + 1)
    same = sum over l = -4 .. 4 of P(F_k)(l) C(l)
    up   = sum over l = -3 .. 4 of P(F_k)(l) C(l - 1)

The frame votes +1 if ``up > down`` and ``8 up > 9 same``, -1 if ``down >
up`` and ``8 down > 9 same``, and 0 otherwise. A vote of 0 finds the chain
in place, makes ``P(F_k)`` the site's profile and clears the chain's
pending vote. A vote ``v`` that differs from the pending vote becomes the
pending vote. A vote equal to the pending one moves the chain by one sample,
``d_k <- clamp(d_k - v, 0, 15)``. Frames without a vote leave the pending
vote as it was, so the two votes of a move are two votes in a row, not
always two frames in a row. A confirmed chain never moves by more than one
sample, and it keeps its alignment bit and profiles over that move, because
the move puts a slip back and the profiles fit again after it.

A site without a profile is one the chain has not visited since it was
confirmed, or since ``R`` changed. Taking that frame's profile as it came
would hide a slip in the first rotation after the change, and a chain
confirmed on one site whose paths hide its skew, so there the frame's lag
itself votes.

When ``R`` itself slips, every other chain sees the same shift. So if at
least two confirmed chains would move by the same ``v`` on a frame, and
every confirmed chain that voted on that frame is among them, ``R`` moves
instead (``d_R <- clamp(d_R + v, 0, 15)``) and the others keep their delays
and lose their pending votes. The same rule puts a chain back in line when it
became ``R`` while a sample off: the confirmed chains vote the other way on
two frames, and ``R`` moves.

In the hub, frame ``n`` carries site ``(n + SITE_OFFSET) mod 8`` (Frame
layout), so the profiles are kept per ``n mod 8``. The channels of two sites
have nothing in common but the converter skew, so a frame is only ever
compared with the last frame of its own site, and the two votes of a move
come from two votes in a row, so from two different sites. In the
point-to-point image there is one site.

The moves of a frame apply from ``b0 + 288 NSYM``, 32 samples into the spare
samples, where no symbol is being measured. ``NSYM`` must be at least 7, so
that this comes after the decision. A chain whose new delay would pass 0 or
15 stays where it is. A move waits as a pending result of its chain, so a
restore that ends before it takes the moved delay as ``d`` and replaces the
move (Restore after a lane loss). A frame changes the evidence, profiles,
pending votes and alignment bits only when its decision is taken, so a
decision that is cancelled leaves them as they were.

Why a profile
~~~~~~~~~~~~~

The converter skew changes only at start-up, at a restore and at a slip,
while the channel's strongest path can change on any frame. A slip of one
sample moves the whole of ``X_k`` by one lag, both its peak and its shoulders,
so the new profile matches the old one moved by a lag far better than the old
one in place. A path that drifts across a sample, or a second path that grows,
changes the profile's shape but moves little of its weight, and the vote stays
0. For example, a profile 64, 255, 128 around lag 0 gives ``same =
85,505`` against itself. After a slip of one sample late the new profile
matches ``C(l - 1)`` with ``up = 85,505`` and ``same = 48,960``, and the
frame votes +1. A second path that grows to the size of the first, 64, 255,
255, gives ``same = 101,761`` and ``up = 81,345``, and the vote is 0. The
release 2.1 rule took the best lag alone, so it moved a lined-up chain
whenever that flipped on two frames in a row. A second path two lags from the
first (drop 12, chain 1) cannot move a confirmed chain at all, since a
confirmed chain moves by one sample only.

A chain that is not confirmed has no profile to compare with, so it moves by
the best lag of its summed evidence, as soon as the sum passes the test. It
is confirmed only when that best lag is 0, and it is held to the stricter
rule from then on.

The margin of 9/8 and the sums over five bodies come from the study of the
rule on the model channels (``model/deskew_study.py``, run record "Running
deskew on summed evidence"), which runs both images at 208 used subcarriers
on 40 drops, every common arrival phase from 0 to 15/16 and 10 to 30 dB over
200 frames, and at 192 on four of the phases, with the bars of the rule:

* every chain confirmed at its converter skew by the third preamble after
  start-up,
* no move of a running chain whose skew has not changed,
* a one-sample slip of any chain put right on its second preamble, by moving
  that chain alone,
* no chain off its skew for ``ALIGN_LIMIT`` frames without its UNALIGNED bit.

Over 200 frames on the 40 drops at every phase and 15 to 30 dB, the rule
confirms 10,231 of 10,240 chains at their converter skews by the third
preamble in the point-to-point image at 208 used subcarriers (10,238 in the
hub), makes no move of a lined-up chain and no start-up move that leaves a
chain off (877 and 327 with the release 2.1 rule), and puts right 20,338 of
20,480 one-sample slips on their second preamble (19,172 in the hub, where
the second preamble can come from a site at which ``R`` is not detected). No
chain stays off its skew for eight frames without its UNALIGNED bit in any
run, at 192 used subcarriers either (run record "Running deskew on summed
evidence").

Alignment status
~~~~~~~~~~~~~~~~

A chain's alignment bit (``aligned``) is set by a frame decision that takes
it as ``R`` while it is not marked for its check, or finds it in place. It is
cleared, together with the chain's evidence, its profiles at every site and
its pending vote, when its delay changes in any way other than a restore, a
slip found from the FIFO level or a step of one sample that puts a slip back
(a confirmed chain on its votes, or ``R`` on the others'). That is a move on
a chain's evidence, the check of a restored chain or a held chain's
measurement.

Every chain ``k`` has a frame counter ``u_k``. At the frame decision's take
of each confirmed frame (``b0 + 1,920``, cancelled as the decision is by a
frame decision that reaches the deskew no later), every chain ``k`` in
``U(b0)`` takes ``u_k <- 0`` if its alignment bit is set after that
decision's update, and ``u_k <- min(u_k + 1, ALIGN_LIMIT)`` otherwise. A
confirmed frame that has no ``R``, or whose ``R`` is masked over a body, makes
no decision but steps the counters all the same, because its chains are
still not confirmed. A chain not in ``U(b0)`` takes ``u_k <- 0``, since a
masked chain already shows in ACTIVE_MASK. UNALIGNED bit ``k`` (STATUS
[27:24]) is ``u_k == ALIGN_LIMIT``, and interrupt source 20 is raised when any
UNALIGNED bit goes from 0 to 1. ``ALIGN_LIMIT`` is 8 frames, one full hub
rotation, so a chain that only some sites' channels can confirm gets a frame
from every site before it is flagged, and a chain that none can confirm is
reported about 0.8 ms after its count starts. A ``proc`` reset clears the
counters. A chain confirmed at a place
that is not its skew (a late strongest path on every site it meets and on
every port) cannot be told from a lined-up one and is not flagged, which the
study counts separately. A confirmed chain keeps its bit while its frames
fail the test, so a confirmed chain that slips while it is too weak to vote
is not flagged either (Not yet built or not yet met).

Examples
~~~~~~~~

* A common arrival of half a sample with skews (2, 0, 1, 3) and every delay
  at 8 (``tests/test_model_chain.py::test_deskew_half_sample_arrival``).
  Chain 0 is ``R``. On the first frame the evidence of chains 1, 2 and 3
  gives ``l*`` = -2, -1 and 1, since both chains of a pair carry the same
  half sample. At ``b0 + 288 NSYM`` of the first frame the delays become 10,
  9 and 7, and the next frame finds every chain in place.
* With skews 4, 1, 0 and 2 and every delay at 8, chain 2 gives ``l* = -4``
  against chain 0, and its delay becomes 12 at the spare samples of the first
  frame.
* A confirmed chain that slips one sample late between frames 5 and 6 votes
  +1 on frames 6 and 7, and its delay drops by one at the spare samples of
  frame 7. If that chain is ``R``, chains 1 to 3 vote -1 on frames 6 and 7,
  and ``d_R`` drops by one at the spare samples of frame 7 while the others
  stay.

Passes
~~~~~~

``bte_deskew`` keeps a 512-deep copy of ``x`` and the chain mask in three
EBRs. Every frame it makes a pass over the preamble body and one over each of
pilot symbols 1 to 4. The preamble pass starts a cycle after the own peaks
arrive at ``b0 + 280``, because ``R`` needs them and they are taken through a
register, and reads 268 words from ``b0 - 4``, the last at ``b0 + 548``. A pilot pass reads from ``B - 4`` and starts at ``B +
260``, once the body has been stored and the chains unmasked over it are
known, and symbol 1's pass starts a cycle after the preamble pass's last
read. Three banks of nine complex accumulators build ``X_k(-4)`` to
``X_k(4)`` for the three chains after the pass's reference at once, with
additions only, and each bank sums ``W_k``. The lags finish one per cycle
over the last nine reads, the magnitudes are then scanned and kept, and the
test takes three more cycles. Each word is read about 264 to 284 samples
after it was written and is overwritten 512 samples after, so the copy is
never frozen. The banks take the reference and the pass attributes from the
pass's first word, the results take them once the body is in, and the sums
are cleared at step 2 of a pass, so two passes can overlap in the pipeline.
The pass ORs the chain mask over its body.

Each bank adds the magnitudes of a pass to the frame sums ``F`` and ``V`` of
its chain, one lag a cycle as they leave the magnitude stage, and the
preamble pass starts the sums afresh. ``R`` is the reference of every pass
of a frame that has one and is unmasked over the body, so a bank holds the
same chain over the frame. The last pass, over symbol 4, reads its last word
at ``b0 + 1,679`` and its sums are complete a few cycles later. A serial
unit then works through the chains of the decision, one lag a cycle. For
each it adds ``F`` to the evidence and finds the best lags of both, runs the
acceptance test on both and scans the evidence for a second peak, and for a
confirmed chain with a profile at this site forms ``down``, ``same`` and
``up`` with one 8 by 8 bit multiplier, 27 products in turn. With the pilots
in the evidence the unit starts at ``b0 + 1,694`` and takes at most 61
cycles a chain, so three chains are done by ``b0 + 1,877``, and the
testbenches fail a run in which the unit is still busy at ``b0 + 1,920``.
The results wait in registers for the decision, which sets the alignment
bits, frame counts, pending votes and profile flags at once, and only then
are the evidence and the new profiles written, one lag a cycle. The evidence
(30 bits a lag and 28 for the body sum, 16 words a chain) sits in LUT RAM
and the profiles (8 bits a lag, 16 words for each chain and site) in one
EBR, in both images. ``bte_deskew`` alone under yosys ``synth_ecp5
-nowidelut`` grows from 4,069 to 5,641 LUT4, from 1,618 to 2,112 CCU2C, from
60 to 134 DPR16X4 and from 4,670 to 5,821 flip-flops in the hub at 208
(5,513 LUT4 and 5,781 flip-flops point to point), and takes one more EBR and
one multiplier (run record "Running deskew on summed evidence").

Restore after a lane loss
~~~~~~~~~~~~~~~~~~~~~~~~~

A chain that comes back after a lane loss or a converter reset keeps the delay
it had, and only its FIFO latency can have changed. The converters and
``proc`` share the board reference, and the converter's pipeline from its
sampling clock to its lanes is taken to be the same after its lane clock
returns (assumed, see below). So the deskew reads the change of the chain's
latency from its own FIFO level and moves the delay by it before the chain is
unmasked. Nothing is measured on the air, so the chain comes back in the same
way at 32 used subcarriers, on any channel, with every other chain masked, or
as the reference.

After alignment the capture writes the first sample of a pair a fixed time
after the sample's slot at the converter, and the second one conv cycle
(6.67 ns) later, which is 3.33 ns early against its own slot. The divider
phase after a restart only decides whether even or odd samples come first in
a pair. While a chain is read every cycle its registered FIFO level takes one
value, or two in turn. With ``L`` the chain's latency (sample index minus
converter sample) and ``K1`` and ``K2`` the ``proc`` cycles from a slot to the
synchronized write of a first and of a second sample::

    lowest level  = L + c - K1
    highest level = L + c - K2

``K1`` and ``K2`` change only when their write moves across a ``proc`` edge,
so the change of the two levels over a restart is the change of ``L``. If
the first write of a pair lands less than 3.33 ns after a ``proc`` edge (after
the synchronizer), both writes of a pair are seen in one cycle and the level
alternates, for example 9, 10, 9, 10. Otherwise one write is seen every cycle
and the level stays, for example at 10. The two writes are 6.67 ns apart, so
at most one of them can sit within 1.67 ns of an edge, where jitter or the
synchronizer can take it either way.

The level monitor takes windows of 128 levels at read decisions that read
the FIFO, as did the three before them. A window is good if its levels span
at most one. A window that is not good, or any decision without a read,
drops the last good window. The kept signature is the last good window that
was followed by another good one, so a window spoilt by the loss itself,
whose writes stopped near its end, is never kept. The monitor also keeps
which write was last seen at an edge: a repeat at the highest level of a
two-level window is a cycle with one write among cycles with two, which
comes from the first write, a repeat at the lowest level comes from the
second, and between two good windows of one run the level that moved tells
it too.

When the chain's lost flag clears, it is restoring if it has a kept
signature, whatever the host mask does. The first good window after the
return then gives the change ``D``:

==========================================  ===========================  =======
Windows (kept and new)                      ``D``                        Sure
==========================================  ===========================  =======
same spread                                 change of the lowest level   yes
spread changed, first write at the edge     change of the highest level  yes
spread changed, second write at the edge    change of the lowest level   yes
spread changed, neither seen                change of the lowest level   no
==========================================  ===========================  =======

A sure restore sets ``d_k <- clamp(d - D, 0, 15)``, where ``d`` is a preamble
result of the chain still pending or else ``d_k``, and the restore replaces
that result. The delay applies from the sample 4 after the window's last
one, which is 135 samples after the first sample with the lost flag clear,
and the chain is masked (restoring) until then, whatever the hold and the
host mask do. The kept signature moves by ``D``.

A host-masked chain is not read every cycle, so the monitor finds no window
under the host mask, and a restore that begins there ends on the first good
window after the mask clears. The chain stays masked until then, and its
delay takes up the change of its latency over the restart and over the mask
together. A chain lost under the host mask returns, for the hold below, in
the sample in which the host mask clears, as if its lost flag cleared there.

A chain whose host mask clears without a loss under it is restoring in the
same way if it has a kept signature, because the mask reads its FIFO only
above eight samples and can leave it one sample fuller. Its delay applies,
and the chain is unmasked, 134 samples after the first sample with the host
mask clear (a cycle sooner than after a loss, since the read resumes at
once). The restore corrects the delay by any sure change and raises no
flag. It neither marks the chain rejoined nor starts a check, and leaves it
trusted or not as it was.

A sure change found while the chain runs unmasked without a restart is
corrected in the same way as a slip. The recovery takes every stop of the
lane clock as a loss, and the host mask is covered above, so no such change
is expected within the assumptions below.

A chain's alignment is confirmed while its alignment bit is set (Alignment
status). A restored chain with a confirmed alignment
is trusted and needs no measurement. A restored chain without one (for
example moved by the running deskew since its last confirmed frame) is
measured once, on the first symbol below, and keeps the restored delay if
that result is not accepted. A chain without a kept signature (it has not
run since the ``proc`` reset, or ``proc`` was reset during the loss), or
after a restore that is not sure, is measured on the air as below until a
result is accepted.

We assume of the converter and the board that the converter's pipeline, its
lane delays (LANE_DELAY) and the lane clock's phase to the data (its rising
edges on the same bits) are the same after a loss as before it, and that the
phase of its writes against ``proc`` wanders by less than 1.67 ns. A converter
that comes back a sample late breaks the first of these. It is restored to
its old alignment and released a sample off, and the check on its next
preamble moves it (Check of a restored chain, below).

We tell the host when that happens. A chain is marked rejoined when a sure
restore ends, and the mark is cleared when a confirmed frame takes the chain
as ``R`` while it is not marked for its check or measures it at ``l* = 0``,
or when an unsure restore ends. If the check of a restored chain or the
running deskew moves a marked chain (to a new delay that differs from the
old one), ``bte_deskew`` pulses ``rejoin_moved`` for one ``proc`` cycle two
cycles after the result is taken, at ``b0 + 570`` for a check and ``b0 +
1,922`` for a frame decision, and clears the mark. A move of ``R`` back after
its own slip counts in the same way. The mark and the pulse are taken from
the registered results, which keeps the lag compares off the path into the
mark. The move itself applies at ``b0 + 572`` after a check and at ``b0 +
288 NSYM`` after a frame decision. The
four chains share one bit, which sets REJOIN_MOVED in STATUS and interrupt
source 19 (interface specification, Status and Interrupt). The host can read
DESKEW to see which chain moved. The model records the same event in
``ProcChain.moved_after_rejoin``, with the chain, the frame counter, the new
delay and the sample at which it applies.

The monitor takes its own two registers of the FIFO levels, so it loads
neither the read decision nor ``level_in``, and all its logic is registered.
``bte_deskew`` alone under yosys ``synth_ecp5 -nowidelut`` grows from 6,563
to 7,330 LUT4 positions and from 4,153 to 4,478 flip-flops with it (the read
change of the stream start included), with the same three EBRs.

A chain that rejoins after a lane loss is held, that is, it stays masked
until its delay is known. A trusted chain is released at a symbol boundary
soon after its restore (Release of a trusted chain, below). A restored
chain that is not trusted is taken at the first point below at which a held
chain is measured, and any other chain is measured there. Its stream is
running again from the first sample index at which its lost flag is clear,
and from then on its samples pass
through its delay line and appear on the aligned-sample tap like those of
any chain, while its mask bit stays set. It writes zero channel rows, is not
in ``U`` and is never a reference. It is measured on the first of symbols 0
to 4 (all on the serving beam, in confirmed and flywheel frames alike) that
it has been held for since the symbol's body start, up to the sample at
which the result is taken (``b0 + 568`` for the preamble, ``b0 + 288 k +
556`` for pilot symbol ``k``). On the preamble it takes the frame's result
against ``R`` (above), zero included. On a pilot symbol it is measured in
the same way against another reference (below). An accepted result sets
``d_k <- clamp(d_k - l*, 0, 15)`` from sample ``b0 + 288 k + 560`` (``b0 +
572`` for the preamble), and the chain's mask bit clears at the next preamble body
start ``b0 + FRAME_LEN``. A rejected or missing result is tried again on the
next of those symbols, and after symbol 4 on the next frame's preamble. A
chain that is lost again before it is unmasked starts over. If a preamble
result of the same chain is still waiting for ``b0 + 288 NSYM``, the rejoin
result replaces it, because it was measured before the loss.

Release of a trusted chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

A trusted chain is never measured. It stays held after its restore and is
unmasked at the first release point after the sample at which its restored
delay applies (``a``, 135 samples after the first sample with its lost flag
clear). The release points are cyclic-prefix starts, taken from ``b0`` of
the latest frame decision that ``bte_deskew`` has seen::

    b0 + 288 k - 32        k = 2 .. NSYM - 1
    b0 + FRAME_LEN - 32    prefix of the next preamble
    b0 + FRAME_LEN + 256   prefix of the next frame's symbol 1

The decision reaches ``bte_deskew`` at ``b0 + 268``, where the points of the
frame before are dropped, and the list has no further points after the
last one. The last two points are predicted from ``b0``, so they can sit up
to three samples off the prefix of a frame whose timing moved. The chain is
unmasked from the release point ``c`` on, that is ``chain_mask`` is clear
for sample ``c``, and a point equal to ``a`` is not taken. If the hold ends
first (the front unlocks or no other chain is unmasked) the chain is
released at once as described below.

For example, with ``b0 = 40,000`` at full size and a restore that applies
at 40,700, the chain is unmasked at 40,832 (``k = 3``). A restore that
applies at 49,500 waits for 49,968, the prefix of the next preamble, and
one that applies at 50,000 for 50,256.

Every point lies in a cyclic prefix ahead of the 4-sample window advance,
or in the spare samples ahead of a preamble, so no FFT window, pilot pass
body, preamble correlation or own peak sees the chain masked for part of
its samples and unmasked for the rest. The units then treat it like any
other chain from ``c`` on:

* ``H``. The channel estimate takes the mask at the start of the symbol 1
  window (``b0 + 284``) for the whole frame. The chain's rows are zero in
  every frame whose symbol 1 window starts before ``c``, and are back from
  the first frame whose symbol 1 window starts after ``c``, so a frame's
  ``H`` never mixes pilot symbols with and without the chain. A release at
  the predicted symbol 1 prefix (``b0 + 256``, at most ``b0 + 259``) puts
  the rows into that same frame.
* SNR tables. The chain's entries are written again as those of a chain in
  the sweep from the first sweep symbol whose window starts after ``c``.
  The tables take no notice of the mask, so entries are written at every
  sweep symbol in between too. They hold zero power while the chain is
  lost, and its own power once its stream runs again, where a window over
  the first sample after the loss or over the restore holds a zero or a
  skipped sample.
* Timing and deskew. The chain is in ``U(n)`` from ``n = c``, so at a
  release before a preamble it counts in that preamble's timing, can be
  ``R``, and is measured by the running deskew from that frame on.

Chains measured on the air (no kept signature, or a restore that is not
sure) and restored chains that are not trusted keep the release at the next
preamble body start. A measured lag can be a whole sample off, and the
running deskew needs a whole preamble with the chain unmasked to confirm it.

``bte_deskew`` keeps one release point at a time in a register, with the
symbol it belongs to, and steps it by 288 at each match. The match is a
16-bit equality on the sample index that goes straight into the hold
flags, the same path as the unmask of a measured chain. With the release points and the moved flag below,
``bte_deskew`` alone under yosys ``synth_ecp5 -nowidelut`` grows from 3,769
to 3,906 LUT4, from 1,638 to 1,679 CCU2C and from 4,610 to 4,654
flip-flops, with the same three EBRs. The receive front that holds it
reaches 144.4, 128.8, 143.9 and 129.2 MHz out of context on seeds 1 to 4
against 133 with the running deskew on summed evidence. Seeds 2 and 4 miss
on paths outside the deskew (run record "Receive front out of context with
the running deskew").

A held chain is also measured on pilot symbols 1 to 4. They matter for a
stream that comes back after the preamble has started, which would otherwise
wait a whole frame. The chain is correlated as on the preamble, over the
symbol body ``n = B .. B + 255`` (``B = b0 + 288 k``) and with the same
acceptance test, against the frame's ``R`` if it has one and ``R`` is
unmasked at every sample of the body. Otherwise the reference is ``P``, the
lowest chain that is unmasked at every sample of the body and was detected
on the frame's preamble, or else the lowest chain unmasked over the whole
body. The test and its constants come from a study of the pilot measurement
on the model channels (``model/rejoin_study.py``). At 32
used subcarriers the pilot correlation is about eight samples wide and the
test rejects every pilot symbol, so in the short configuration only the
preamble measures a returning chain.

A returning chain is held for this measurement only while the front is
locked and at least one other chain is unmasked, since otherwise nothing can
be measured against it. Both conditions are taken as the sample enters the
delay line, where ``locked`` applies from sample ``b0 + 290`` of the frame
that raises it. A chain that returns outside them, for example during the
bring-up after a ``proc`` reset, is unmasked as soon as its lost flag clears,
or its restore ends, and is lined up by the running deskew. A chain already held is released at
once in the same way when either condition ends. The model applies exactly
this rule.

The host mask (CHAIN_MASK, ``host_mask``) is applied at once and has no
rejoin measurement. While a chain is masked by the host, its FIFO is read
only above eight samples and the chain delivers zeros. When the host clears
the mask, the chain is read again in the same cycle and restored as above,
so it is unmasked 134 samples later at a delay that has taken up any fill
of its FIFO under the mask. A chain without a kept signature is unmasked at
once. A host mask set on a held chain ends the hold, but not a restore.

The rejoin figures count from the lane clock's return, or for a chain
lost under the host mask from the host unmask, with the longest
bring-up of 507 cycles (Lane loss and rejoin), after which the first sample
with the lost flag clear comes one cycle later. A restored chain has its delay
135 samples after that, at most 643 cycles after the return. For a chain
measured on the air the worst case is a stream that runs again just after
symbol 4's body has started, at ``b0 + 1,153``. It waits for the next
preamble, where it takes its delay at ``b0 + FRAME_LEN + 572``, and is
unmasked at the preamble after that, 19,354 cycles after the return.

A trusted chain is unmasked at the first release point after its restore.
The widest gap between two points is the one from the last sweep symbol's
prefix to the next preamble's, ``FRAME_LEN - 32 - (288 (NSYM - 1) - 32)``,
which is 496 samples at full size and 576 in the short configuration. The
gap across a frame decision is at most 291, with the three samples of
timing movement. A restore that applies exactly on the point before the gap
therefore waits 496 (576) samples, so the chain is unmasked at most 643 +
496 = 1,139 cycles after the return at full size and 643 + 576 = 1,219 in
the short configuration.

Its rows come back in ``H`` with the next frame whose symbol 1 window starts
after the unmask, and that ``H`` is handed over once symbol 4 has been
written, about ``b0 + 1,744``. The worst case is a restore that applies on
the predicted symbol 1 point ``b0 + 256`` of a frame. The chain is then
unmasked at ``b0 + 544`` and its rows are in the next frame's ``H``, about
``FRAME_LEN + 1,744 - 256 + 643 = FRAME_LEN + 2,131`` cycles after the
return, plus up to six samples of timing movement. This is more than one
frame (Not yet built or not yet met). A frame's ``H`` takes the mask at
symbol 1 only, so a chain that misses that point by a sample waits a whole
frame, whatever the release rule.

=========================================  ==================  =====================
Worst case from the lane                   ``FRAME_LEN``       short configuration
clock's return                             10,000 (cycles)     2,880 (cycles)
=========================================  ==================  =====================
delay restored (kept latency)              643                 643
delay measured on the air                  9,926               2,806
chain unmasked, trusted                    1,139               1,219
chain unmasked, measured on the air        19,354              5,114
chain's rows back in ``H``, trusted        about 12,131        about 5,011
chain's rows back in ``H``, on the air     about 21,098        about 6,858
=========================================  ==================  =====================

We read the requirement's realignment as the corrected delay.
``tests/test_model_rejoin.py::test_returns_realign_within_one_frame`` runs
204 returns on four model channels (seed 3 with the remote port whose path
to chain 0 is a sample late) at 15 dB and 208 used subcarriers, spread over
the frame, through the FIFO timing model ``model/bte_model/restart.py``:
a board phase per converter (chains 1 and 2 on the edge of the first and of
the second write), a random divider phase at every restart, 30 ps of jitter
on every write and a 0.25 ns phase wander. Every return is restored to the
delay that lines it up with chain 0, 135 samples after its lost flag
clears, and 42 of them with a latency change of one sample (run record
"Model restore timing and a check after the unmask").
``test_restore_applies_where_the_rtl_does`` holds the model to the 135
samples on nine returns. A converter
that comes back a sample late is restored to its old alignment and moved by
the check on its next preamble (Check of a restored chain). For a chain
measured on the air, which is unmasked at the next preamble body start, the
rows come back in ``H`` once symbol 4 of the frame that starts at the
unmask has been written, about ``b0 + 1,744`` of that frame, and the
9,926 cycles hold when the chain's
first measurement after its return is accepted. A stream that runs again
between ``b0 + 1`` and ``b0 + 1,066`` needs an accepted pilot symbol, and
one that runs again later needs an accepted result on the next preamble. A
chain whose preamble result is rejected is measured on the next frame's pilot
symbol 1 instead, which takes up to 10,202 cycles for a stream that runs
again between ``b0 + 1,153`` and ``b0 + 1,354``.

We showed the rejoin on the model channels (line of sight on two
polarizations at K = 10 dB, scatter on taps 0 to 7, every chain on its
serving beam) at 208 used subcarriers, from 15 dB of serving-beam SNR up.
In the study of 100 streams per SNR (``model/rejoin_study.py``), 97.0% of
the pilot measurements at 15 dB were accepted (1,164 of 1,200). Noise
changes about 0.3% of the accepted lags. At 15 dB, 4 of the 1,164 differ
from the lag of the same stream without noise, and at 20 dB 2 of 1,169. At
192 used subcarriers none did, and 96.7% were accepted. Against the
converter skew, about 2.5% of accepted pilot lags (29 of 1,164 at 15 dB, as
at 192) are a whole sample off at every SNR. In those streams one chain's line
of sight nearly cancels between the polarizations, so its strongest path is
a sample late. The running deskew then holds the chain one sample off
(Not yet built or not yet met).

A held chain takes the result of the frame's pilot pass (Passes, above),
which is ready about ``B + 543``. It is taken at ``B + 556`` and applies at
``B + 560``. The mask of ``b0`` is read back from the copy when the frame
decision arrives at ``b0 + 268``.

Check of a restored chain
~~~~~~~~~~~~~~~~~~~~~~~~~

A trusted restore assumes that the converter came back with the pipeline
latency it had. When it did not, the chain is released a sample off, and the
running deskew alone would need two confirmed frames to move it, about 24,000
samples after the return. So a restored chain is measured once more on its
next preamble and corrected there.

A chain is marked for the check when a sure restore ends on a trusted chain
whose last preamble found it in line, that is measured it at ``l* = 0`` or took
it as ``R`` while the chain was unmasked over the whole body (a steady chain).
A loss clears the mark. The check is made on the first confirmed preamble with
an ``R`` at whose ``b0`` the chain is unmasked and over whose body it stays
unmasked. It is the preamble pass of the running deskew, so the chain's lag
against ``R`` comes at no extra cost. The result is used as follows.

==========================  ===================================================
Check result                Action
==========================  ===================================================
``l* = +1`` or ``-1``       ``d_k <- clamp(d_k - l*, 0, 15)`` from ``b0 + 572``
``l* = 0``                  none, the chain is confirmed
``|l*| > 1``                none by the check, the lag starts a run of the
                            running deskew
rejected, or no result      none, the chain is left to the running deskew
==========================  ===================================================

The check clears the mark whatever it finds, so a chain is checked once per
return. A chain checked on a frame takes no part in that frame's decision,
because its pilot bodies after ``b0 + 572`` may sit at a new delay, and a
chain moved by the check loses its alignment bit, evidence and profiles like
any moved chain. The rejoined mark stays until the chain is confirmed, so a
later move by the running deskew still sets REJOIN_MOVED.

A marked chain is taken as ``R`` only when no other chain is unmasked at
``b0`` with a detected and sharp own peak, and an ``R`` that is marked is
replaced as soon as another chain qualifies (The reference). It then keeps
its mark, being ``R`` does not confirm it, and it is checked on the next
preamble that has another ``R``. Without this rule a late chain 0 would be
the reference for the three others, and the running deskew would move them
after it.

The check and the move of ``R`` after its own slip meet in two ways.

* The checked chain takes no part in the frame decision, so ``R``'s slip is
  judged on the other chains. For example, if ``R`` slips a sample late on
  the preamble of a check, every chain sees a lag of -1. The checked chain is
  moved by the check at ``b0 + 572``, the confirmed chains vote -1 on this
  frame and the next, and ``R`` is moved back at the spare samples of the
  next frame. The checked chain is then a sample off with its alignment bit
  clear, and the first frame decision after that moves it back.
* A marked chain taken as ``R`` can be moved back on its own slip like any
  ``R``. That move sets REJOIN_MOVED, and the chain stays marked for its
  check.

The running deskew asks a confirmed chain for two frames that vote the same
way because a chain's strongest path can change from one frame to the next
on a multipath channel. A return is a known event, and the check only has to tell a converter
that came back a sample off from one that did not. It measures the same
symbol with the same pass and the same acceptance test as the running deskew,
so a chain that the running deskew held in line is moved only where noise or
a change of the channel gives another lag on that one frame. The guards are
the acceptance test, the limit of one sample, the steady condition and the
single check per return. A pilot symbol is never used, because each pilot
comes from its own remote port and its strongest path can differ from the
preamble's (run record "Model restore timing and a check after the unmask").

The move applies at ``b0 + 572``. The preamble pass ends at ``b0 + 548``,
its result is taken at ``b0 + 568`` and committed a cycle later, and the
delay changes four samples after the take, as a held chain's preamble result
does, so the check uses the same delay update and index register.
``b0 + 572`` is the window start of symbol 2, inside its cyclic prefix. The
FFT window of symbol 1 ends at ``b0 + 539``, a pilot pass over symbol 1
reads up to ``b0 + 551`` and one over symbol 2 from ``b0 + 572``, and the
frame's timing and own peaks were taken at ``b0 + 280``, so no window or
pass sees the chain at two delays.

In the frame of the move, the chain's rows of ``H`` hold port 0 (symbol 1)
at the old delay and ports 1 to 3 at the new one. Port 0's entries carry the
phase ramp of one sample that every row of the chain carried since its
release, and the other three are lined up. From the next frame on, the whole
row is lined up. The rows are not zeroed, because the channel estimate takes
the mask for the whole frame at symbol 1 (``b0 + 284``), before the check has
a result. The SNR entries are not affected. Every sweep symbol of that frame
starts after the move (its first window at ``b0 + 1,436``), and a delay of one
sample does not change the power of a resource block.

The time from the lane clock's return to the corrected delay depends on where
the restore falls against the next preamble. With the longest bring-up the
restored delay applies 643 cycles after the return (``a``). The chain is
checked on a preamble at ``b0`` only if it is unmasked at ``b0``, which needs
``a`` before that preamble's release point ``b0 - 32`` (a point equal to ``a``
is not taken). The move then applies at ``b0 + 572``. The best case is ``a =
b0 - 33``, which gives ``643 + 33 + 572 = 1,248`` cycles. The worst is ``a =
b0 - 32``. The chain is then unmasked at the predicted symbol 1 point ``b0 +
256``, is checked only on the next preamble, and its delay is corrected
``FRAME_LEN + 572 + 32 + 643`` cycles after the return, up to three samples
of timing movement aside. One ``proc`` cycle is one sample, so the figures
hold in both units.

=========================================  ==================  =====================
Late converter, from the lane              ``FRAME_LEN``       short configuration
clock's return                             10,000 (cycles)     2,880 (cycles)
=========================================  ==================  =====================
delay corrected, best                      1,248               1,248
delay corrected, worst                     11,247              4,127
all rows lined up in ``H``, worst          about 22,419        about 8,179
=========================================  ==================  =====================

The worst case is more than one frame (Not yet built or not yet met). With the
longest bring-up, a late converter whose lane clock returns between ``b0 -
675`` and ``b0 + 572`` of a frame is corrected more than 10,000 cycles after
its return, which is 1,247 of every 10,000 return times at full size. Any
other return is corrected within one frame.

``tests/test_model_rejoin.py`` runs the late converter on a model channel at
15 dB through the FIFO timing model. With its lane clock back 4,212 samples
before a preamble the delay is corrected 4,784 samples after the return
(``test_converter_back_late_is_caught``). Placed so that its restore applies
on the prefix point of a preamble, it is corrected after 11,052 samples
(``test_converter_back_late_misses_the_preamble``, a listed miss).
``tests/test_deskew.py`` checks the RTL sample by sample against the model on
a short run with a chain back at its own latency, one back a sample early, a
late chain 0 checked against chain 1, a check that finds nothing and a chain
that is not steady, and compares every ``rejoin_moved`` pulse. A second run
checks a chain on the preamble on which ``R`` has just slipped a sample late.

We counted the moves that the check would make on a chain that came back with
its own latency with ``model/rejoin_check_study.py --closed-loop``. It runs
the running deskew of the deskew study on the model channels (drops 0 to 39,
every common arrival phase of 0 to 15 sixteenths, 20 frames), and on every
preamble from the fourth on checks each chain as if it had just come back,
against the lowest other chain with a detected and sharp own peak, where the
running deskew holds it and one sample late and early. A chain counts as moved when the check would take
it off where it belongs.

=====  ======  ======  ========  =====  =============  =========  ===========
SNR    Steady  Lag 0   Rejected  Moved  Beyond one     Late       Not steady
(dB)   checks                           sample         caught     (moved)
=====  ======  ======  ========  =====  =============  =========  ===========
15     42,065  41,553  414       60     38             41,553     1,361 (133)
20     42,407  42,021  292       35     59             42,021     1,043 (112)
25     42,568  42,245  253       22     48             42,245     888 (73)
30     42,629  42,324  237       31     37             42,324     831 (74)
=====  ======  ======  ========  =====  =============  =========  ===========

A steady chain at its own latency is moved on 0.05% to 0.14% of its checks,
148 of 169,669 over the four SNRs (run record "Deskew rules merged"). 68 of
them are chain 0 checked against chain 1, 58 of those on drops 39 and 13. The
pass correlates a chain against the signs of ``R``, so on a channel where the
two chains are nearly half a sample apart, chain 0's lag against chain 1 need
not be the negative of chain 1's against chain 0. The check catches 98.8% to
99.3% of the late and early returns of steady chains. Without the steady
condition the check would move 540 chains, because a chain that the preamble
before rejected or measured at another lag is often one whose lag flips from
frame to frame. A chain moved
in error is one sample off, which the running deskew then treats as a slip.
Chain 0 is ``R`` again from its next preamble, so when it is the one moved in
error the running deskew moves the other three after it, and the chains end up
lined up with one another a sample later.

The mark, the steady bit and the check add 55 LUT4, 11 CCU2C and 28
flip-flops to ``bte_deskew`` alone under yosys ``synth_ecp5 -nowidelut``
(3,793 to 3,848 LUT4, 1,591 to 1,602 CCU2C, 4,602 to 4,630 flip-flops), with
the same three EBRs.

Unconfirmed chains
~~~~~~~~~~~~~~~~~~

No chain may sit off its skew without the host being told, and the running
deskew cannot line up every chain (a chain with noise alone, one whose
strongest path lies off its skew, or a reference that alternates). The
counters of Alignment status live in ``bte_align_status``, beside
``bte_deskew`` in ``bte_proc_front``, and the flags and the interrupt source
reach the host through STATUS (UNALIGNED) and source 20 (interface
specification, Status and Interrupt).

The module needs only the deskew's ``aligned`` register, the frame decision
and the aligned-sample stream. It keeps its own take at ``b0 + 1,920`` for
every confirmed frame, cancelled by a frame decision that reaches it no
later, as the deskew's decision is, and acts a cycle after it, once the
deskew has updated ``aligned``. It reads the chain mask of ``b0`` back from
its own 512-deep copy of the mask, since the decision arrives at ``b0 +
268``. The rule of the deskew can therefore change without touching it, as
long as ``aligned`` keeps its meaning. The model predicts the flags and the
frames that raise the interrupt (``model/bte_model/align_status.py``) from
the per-frame record of ``ProcChain``. Alone under yosys ``synth_ecp5
-nowidelut`` it takes 64 LUT4, 7 CCU2C, 58 flip-flops and one EBR, the mask
copy (run record "Unaligned status", with the take at the preamble result).

Front end
---------

DC removal, per chain, with a 25-bit accumulator cleared by reset::

    e[n]   = x[n] - (acc[n] >> 12)          (per component, 13 bits)
    u[n]   = sat_12(e[n])
    acc[n+1] = acc[n] + e[n]

Derotation, one NCO shared by the four chains. ``phase`` is a 24-bit
accumulator cleared by reset and ``fcw`` a 24-bit two's complement frequency
word, 0 at reset::

    phase[n+1] = phase[n] + fcw[n]            (mod 2^24)
    q          = phase[n][23:14]
    C = round(16383 cos(2 pi q / 1024)),  S = round(16383 sin(2 pi q / 1024))
    y_re = sat_12((u_re C + u_im S + 2^13) >> 14)
    y_im = sat_12((u_im C - u_re S + 2^13) >> 14)

``round`` is to the nearest integer, half away from zero, in double precision.

``bte_front_end`` gives ``y`` five cycles after ``x``. The 1,024-entry cosine
and sine table sits in two EBRs. It is read from the next phase a cycle
before the sample arrives, and the word waits in a register beside the EBRs,
because the EBR read takes 4.25 ns and leaves too little of the cycle for the
routes to 16 multipliers.
The four products of each chain take 16 multipliers, each with its
operands and product in the DSP block's own registers, so no fabric route
lies between a register and a multiplier. A new frequency word
comes from ``bte_sync`` with its sample index and replaces ``fcw`` exactly at
that sample. The accumulators and the phase advance on valid samples only.

Preamble correlator and symbol timing
-------------------------------------

Every chain ``k`` has its own correlator on its front-end output ``y_k``.
The four run in lockstep on the same sample index::

    c_k[n]   = sum_{m=0}^{63} (a[m] - j b[m]) y_k[n - 63 + m]
    S_k[n]   = sum_{m=0}^{63} (|Re y_k[n-63+m]| + |Im y_k[n-63+m]|)
    mag_k[n] = mag(c_k[n])                                  (20 bits)
    hit_k[n] = (4 mag_k[n] >= 3 S_k[n]) and (S_k[n] >= SYNC_MIN)

The frame timing is taken from the chains in ``U(n)``, the set of chains
with a zero in the chain mask of sample ``n``. A chain held for its rejoin
is masked, so it is not in ``U``::

    M[n]   = sum over k in U(n) of mag_k[n]                 (22 bits)
    hit[n] = OR over k in U(n) of hit_k[n]

A chain that is masked or lost in the middle of a preamble drops out of
``M`` and ``hit`` from its next sample on. The frame is kept if the other
chains still confirm it, and is otherwise a missed frame like any other.
Where the timing compares ``M`` across samples, it sums over one set of
chains, so that a chain joining or leaving cannot move the maximum. A
window's ``M`` is summed over the chains of ``U`` at the window's last sample,
and the prefix rule compares over the chains in both ``U(p)`` and
``U(p + 64)``.

``SYNC_MIN`` is a register (4,096 after reset). A preamble is confirmed at
``p`` when ``hit`` holds at ``p``, ``p+64``, ``p+128`` and ``p+192``. Sample
indices before 63 have no correlator output.

* Search. At the first ``n`` with ``hit[n]``, the peak ``p`` is the index of
  the largest ``M`` among ``n`` to ``n+3`` over ``U(n+3)`` (the first on a
  tie). If ``4 M[p] < 3 M[p+64]``, the peak is taken to be the cyclic
  prefix's half-height peak at ``b0 - 1`` and ``p`` moves to ``p + 64``. If
  the preamble is confirmed at ``p``, the engine locks with ``p0 = p``.
  Otherwise the search resumes at ``p + 193``.

  The prefix rule is needed because the last 32 taps of the correlator match
  the cyclic prefix one repeat early. After the quiet spare samples at the
  end of a frame, the hit test passes there, and the hits at ``b0 - 1``,
  ``b0 + 63``, ``b0 + 127`` and ``b0 + 191`` would confirm a lock 64 samples
  early. The moved peak is still decided by ``b0 + 255``.
* Locked. The next peak is expected at ``p0' = p0 + FRAME_LEN``. The index
  of the largest ``M`` over ``p0' - 3 .. p0' + 3``, summed over
  ``U(p0' + 3)`` (the first on a tie),
  becomes the new ``p0`` if the preamble is confirmed there. Otherwise
  ``p0 = p0'`` and a miss is counted. Four misses in a row return to search,
  and a confirmed preamble clears the count.

The body of symbol ``k`` of the frame starts at ``b0 + 288 k`` with
``b0 = p0 - 63``. The frame counter starts at 0 on the first lock and
increments on every later frame, confirmed or not. Before the chains have
been deskewed, the first lock falls on the peak of the sum, which can be a
sample or two away from the lowest chain's own peak.

Frequency estimate. The lead chain ``L`` of a frame is the chain in
``U(p0)`` with the largest ``mag_k[p0]``, the lowest on a tie. With
``c'_r = c_L[p0 + 64 r] >> 4`` for ``r`` = 0 to 3::

    z = sum_{r=1}^{3} c'_r conj(c'_{r-1})

The angle of ``z`` is taken by the CORDIC below, giving ``theta`` in units of
2 pi / 65536, and the frequency word becomes ``fcw + 2 theta`` from sample
``b0 + 320`` on (32 samples into the body of symbol 1). A frame with a
missed preamble leaves ``fcw`` alone, and so does a confirmed frame whose
lead chain is not in ``U`` at every one of ``p0``, ``p0 + 64``, ``p0 + 128``
and ``p0 + 192``. With ``U(p0)`` empty there is no lead chain and LEAD reads 0.

Own peak. Every frame, confirmed or flywheel, measures the peak of each of
the four chains on the third repeat of the preamble, whatever its mask. The
final ``p0`` is known there in every case, also after the prefix rule moved
it::

    l_k = argmax over l = -4..4 of mag_k[p0 + 128 + l]     (lowest l on a tie)
    m0  = mag_k[p0 + 128 + l_k]
    mm  = mag_k[p0 + 128 + l_k - 1],  mp = mag_k[p0 + 128 + l_k + 1]
    b   = 2 (2 m0 - mm - mp)                                (signed, 23 bits)
    q_k = 16 (mp - mm) / b, truncated toward zero and saturated to -8..8,
          or 0 if b <= 0 or |l_k| = 4
    o_k = 16 l_k + q_k                                      (OFFSET_k, 8 bits)
    DETECTED_k = hit_k[p0 + 128 + l_k] and hit_k[p0 + 192 + l_k]
                 and chain k neither lost nor host-masked at any sample
                 from p0 + 65 + l_k through b0 + 280
    SHARP_k = no l in -4..4 with |l - l_k| >= 2 has 2 mag_k[p0 + 128 + l] > m0
    PEAK_k = m0

The fraction is not fitted at the edge of the span, where one neighbour lies
outside it. Inside it, ``m0`` is the largest of the three, so ``|mp - mm| <=
b / 2`` and ``q_k`` lies in -8 to 8 before the saturation. ``o_k`` spans -72
to 72 in 1/16 sample. A lost or host-masked chain delivers zeros and is
never detected, and the span rule also keeps a chain that goes silent after
its peak from being detected. A peak that is not sharp is spread over two
rays, so the deskew never takes that chain as its reference. For example, magnitudes of 300, 1,000 and 700 around
``l_k = 1`` give ``b = 2,000``, ``q_k = 3`` and ``o_k = 19``.

The last input of the own peak is ``hit_k`` at ``b0 + 259``. ``bte_sync``
hands ``own_detected`` and ``own_sharp`` to ``bte_deskew``
with the one-cycle strobe ``own_valid`` in the cycle in which ``x_index = b0
+ 280``, for every frame decision. The host sees the results per frame, changing with
``frame_strobe``:

==============  ======  ====================================================
Status          Bits    Meaning
==============  ======  ====================================================
DETECTED        4       ``DETECTED_k`` at bit ``k``
LEAD            2       lead chain ``L``
TIMING          4       ``U(p0)``, a one for each chain in the timing
PEAK_k          20      ``PEAK_k`` of each chain
OFFSET_k        8       ``o_k`` of each chain
==============  ======  ====================================================

CORDIC (vectoring). ``x = Re z >> 12``, ``y = Im z >> 12``, ``t = 0``. If
``x < 0``, then ``x, y = -x, -y`` and ``t = 32768``. Then for ``i`` = 0 to
13: if ``y >= 0`` then ``x, y, t = x + (y >> i), y - (x >> i), t + A[i]``,
else ``x, y, t = x - (y >> i), y + (x >> i), t - A[i]``, with
``A[i] = round(65536 atan(2^-i) / (2 pi))``. ``theta`` is ``t`` wrapped to
16-bit two's complement.

The following points complete the timing rules:

* The prefix rule is applied at most once per candidate and never while
  locked. After the move, the checks start again from the new ``p``.
* A failed search candidate is dropped at ``p + 192``, also when it failed
  earlier, and the search resumes at ``p + 193``.
* The fourth missed frame in a row is still a frame. It gets its windows,
  its frame strobe and its count, with ``locked`` already low, and the search
  resumes at ``p + 193`` with ``p`` the window maximum of that frame.
* The frame counter is not cleared when the engine locks again after a loss.
* The update of ``2 theta`` is half the measured offset (``theta`` counts
  2 pi/65536 over 64 samples, ``fcw`` counts 2 pi/2^24 per sample), so the
  loop halves the residual offset every frame.

``bte_sync`` builds each correlator in transposed form. Each of its 64 stages
adds ``+-(Re y + Im y)`` or ``+-(Re y - Im y)`` to the previous one, and stage
``j`` needs only 14 + floor(log2(j + 1)) bits, so a chain takes 126 adders of
15 to 20 bits and no multiplier. ``S`` is a running sum over a 64-deep LUT
RAM, and ``mag_k``, ``hit_k``, ``hit`` and the lead of sample ``n`` reach the
timing machine seven cycles after ``y[n]``. The window sums trail it by
three cycles, so a window's peak is known five samples after the window's
last sample, long before the first check. In a locked frame each chain's own peak
is followed for both candidates, the window maximum and the flywheel peak,
and the frame decision picks one. One multiplier forms each product of ``z``
as its peak arrives. The CORDIC takes two cycles an iteration, one for the
barrel shift and one for the adders, because a whole iteration in one cycle
missed 133 MHz. The update falls inside the first pilot window, which bends
the first frame after lock a little, and a common phase step between symbols
cancels in the Gram matrix. Moving it to ``b0 + 592`` would only change
``CFO_OFFSET`` in ``bte_sync`` and ``FCW_OFFSET`` in the model.

Symbol windows
--------------

``bte_window`` cuts the FFT windows from ``y`` after a fixed delay of 17
samples (a 16-deep LUT RAM and its output register), followed by two output
registers. Each frame gives windows for symbols 1 to ``NSYM - 1`` and then a
flush window of zeros, which pushes the last window out of the FFT. Symbol 0
gets no window.

=========  ===================================================================
Tag field  Value
=========  ===================================================================
[5:0]      symbol ``k``, or 0 in the flush window
[11:6]     beam, the sweep beam counter for ``k >= 5``, otherwise 0
[15:12]    ``chain_mask`` of the first sample of the window, a one masks
[16]       flush, 1 in the flush window only, where every other field is 0
[17]       first window, 1 in the first window that a frame emits
[18]       off beam, 1 in a sweep window whose beam the sweep unit did not strobe for it
[19]       switched, 1 from the first sample of the window that lies in a strobe's switch span
=========  ===================================================================

The sweep beam counter is read at the start of each sweep window and then
advances by one if ``sweep_enable`` is set in that cycle. It wraps at 64 and
is 0 after reset, and ``sweep_beam`` shows it, so it is the beam of the next
sweep window. The off-beam bit is clear only if, one cycle before the window
starts, ``strobed_sweep`` is set and ``strobed_beam`` equals the counter. The
sweep unit keeps those two as the record of its last strobe (Sweep
sequencer), so the bit is set whenever the slot of that symbol did not strobe
the tagged beam, for example with SWEEP_ENABLE low at its decision or in the
frame that loses lock.

The sweep unit names, with every strobe, the first of the 16 samples over
which it can switch the array (Sweep sequencer). ``bte_window`` keeps the
latest span, merged with the one before if that has not yet passed, and
sets bit 19 on a window from its first sample in the span to its end. The
FFT keeps the bit if any sample of the window carries it. A slotted strobe
keeps its span in the prefix, so the bit marks only a window that a strobe
no slot timed may have switched, such as the serving write while unlocked.

``frame_strobe`` is asserted once per frame, at the sample given in the table
below, and ``frame_count``, ``pilot_site_base`` (``frame_count[2:0]``) and
``locked`` change in the same cycle. ``locked`` rises on the first frame and
falls on the frame of the fourth miss in a row. A new frame normally arrives
long after the previous flush window. If it arrives earlier, which happens
when a search locks again at a new place, it takes over at the first idle
delayed sample from ``t - 8`` on, where ``t = p + 192`` is the index of its
decision, and only its windows that start after that sample are emitted. The
old frame's flush window lies where a window of symbol ``NSYM`` would start
(``b0 + 288 NSYM - 4``). The first sample of an old window that has not yet
started counts as idle, so a takeover can fall on it, and that window is then
not emitted.

All figures below are in samples from ``b0`` of a confirmed frame, on the
``x_index`` scale, with ``NSYM = 34``.

=========================================  =========
Event                                      Sample
=========================================  =========
last sample of the preamble body           b0 + 255
frame decision leaves ``bte_sync``         b0 + 268
own peaks reach ``bte_deskew``             b0 + 280
frame strobe, counter and lock flag        b0 + 288
new frequency word loaded                  b0 + 305
new frequency word applied                 b0 + 320
first sample of window 1 on ``out_*``      b0 + 308
new delays applied                         b0 + 9792
=========================================  =========

The FFT input lags the aligned stream by 24 samples (5 in the front end, 17
in the delay and 2 in the output registers), so window ``k`` leaves when
``x_index = b0 + 288 k + 20``.

==================  ====  =========================================================
``bte_proc_front``  Dir   Meaning
==================  ====  =========================================================
fifo_empty          in    empty flag of each sample FIFO
fifo_level          in    read-side level of chain ``k`` at ``[5k +: 5]``
fifo_data           in    head of FIFO ``k`` at ``[24k +: 24]``, ``{I, Q}``
fifo_read           out   read strobe of each FIFO
chain_lost          in    lane-loss flags, ORed with ``host_mask`` into the chain mask
host_mask           in    chains masked by the host
sync_min            in    ``SYNC_MIN``
sweep_enable        in    lets the sweep beam counter advance
strobed_sweep       in    the last strobe was a sweep slot's, since the last frame strobe
strobed_beam        in    beam of that strobe
switch_valid        in    one cycle, a strobe has left
switch_first        in    first sample of that strobe's switch span
out_valid           out   FFT input sample valid
out_start           out   first sample of a window
out_re, out_im      out   FFT input of chain ``k`` at ``[12k +: 12]``
out_tag             out   window tag
locked              out   timing is tracking a preamble
frame_count         out   frame counter
pilot_site_base     out   ``frame_count[2:0]``
fcw                 out   frequency word in use
chain_delay         out   ``d_k`` at ``[4k +: 4]``
chain_mask          out   mask of the sample on ``x_*``
x_valid, x_index    out   aligned sample ``n`` entering the front end
x_re, x_im          out   ``x_k[n]`` at ``[12k +: 12]``
frame_strobe        out   one cycle per frame
frame_missed        out   with ``frame_strobe``, the frame's preamble was not confirmed
sweep_beam          out   beam the next sweep window will carry
sync_detected       out   DETECTED of chain ``k`` at bit ``k``
sync_lead           out   lead chain ``L`` of the frame
sync_timing         out   ``U(p0)``, a one for every chain in the timing
sync_peak           out   PEAK of chain ``k`` at ``[20k +: 20]``
sync_offset         out   ``o_k`` at ``[8k +: 8]``, in 1/16 sample
==================  ====  =========================================================

The five ``sync_*`` outputs are zero after reset. They take the own-peak
results of a frame in the cycle of its ``frame_strobe`` and hold them until
the next strobe, in confirmed and flywheel frames alike. ``frame_missed`` is
high for that one cycle in a flywheel frame, the fourth miss included.

FFT
---

Each chain has its own 256-point FFT. The window of symbol ``k`` (1 to
``NSYM``-1) starts 4 samples inside the cyclic prefix, at
``b0 + 288 k - 4``, and takes the 256 samples ``y_k`` from there. The common
phase ramp that the early window puts on every bin cancels in the Gram
matrix.

The transform is radix-2 squared decimation in frequency, in four stage pairs
on blocks of ``M`` = 256, 64, 16 and 4 points. For a block input ``x`` with
``n = (M/2) n1 + (M/4) n2 + n3``::

    B(k1, n2, n3)  = x[n2 M/4 + n3] + (-1)^k1 x[M/2 + n2 M/4 + n3]
    C(k1, k2, n3)  = B(k1, 0, n3) + (-1)^k2 (-j)^k1 B(k1, 1, n3)
    D(k1, k2, n3)  = C(k1, k2, n3) * W(n3 (k1 + 2 k2) 256 / M)

and ``D(k1, k2, .)`` becomes the input block of the next pair at position
``(2 k1 + k2) M/4``. The butterflies are exact. The twiddle
``W(m) = round(16384 cos(2 pi m / 256)) - j round(16384 sin(2 pi m / 256))``
and each twiddle product is rounded per component as
``(p + 2^14) >> 15``. The fourth pair (``M = 4``) has no twiddle. Widths are
12 bits in, 14 after the first pair, 14 after the first twiddle, 16 after the
second pair, 16 after the second twiddle, 18 after the third pair, 18 after
the third twiddle and 20 out. Output position ``pos`` holds bin
``bitreverse8(pos)``.

The twiddle applies to every element of the first three pairs, ``W(0)``
included, so each of them halves its input and the transform is the DFT
divided by 8.

``bte_fft256`` is a single-path delay feedback pipeline at one sample per
cycle. Each pair is a butterfly with a feedback delay of ``M/2`` followed by
one with a delay of ``M/4`` that also applies the ``-j`` rotation, and a
twiddle multiplier follows each of the first three pairs.

=======  ===========  =======  ==============  ===========  ============
Stage    Block ``M``  Delay    Delay storage   Width in     Width out
=======  ===========  =======  ==============  ===========  ============
1a       256          128      EBR             12           13
1b       256          64       EBR             13           14
twiddle  256                   ROM in EBR      14           14
2a       64           32       LUT RAM         14           15
2b       64           16       LUT RAM         15           16
twiddle  64                    ROM in LUTs     16           16
3a       16           8        LUT RAM         16           17
3b       16           4        registers       17           18
twiddle  16                    ROM in LUTs     18           18
4a       4            2        registers       18           19
4b       4            1        registers       19           20
=======  ===========  =======  ==============  ===========  ============

A twiddle stage uses four registered 18x18 products and takes five cycles
(ROM read, multiplier inputs, products, complex sums, rounding). Each
product is a ``bte_mul18``, which keeps its input and output registers
inside the MULT18X18D, because fabric registers on either side of the block
left too much routing around the multiplier to meet 100 MHz. A twiddle
of magnitude at most 2^14 halves its input, so the rounded result always fits
and no saturation is needed. The EBR has a clock-to-output time of about
4 ns, which leaves too little of the cycle for the butterfly adder, so the
two EBR delay lines read one sample ahead into a register that forms the last
sample of the delay.

Every stage moves only when a valid sample reaches it, and a start marker
travels with the data. The output is held back by one more valid sample than
the feedback stages need, so output position ``p`` of a window leaves 25
cycles after the ``p``-th valid input sample that follows the window. With
symbols spaced by 288 samples, a window's outputs come out while the next
window goes in. ``out_valid`` is asserted for exactly the 256 outputs of each
complete window, ``out_pos`` counts them, and ``out_tag`` is the tag taken at
that window's ``in_start``, with the bits of ``STICKY_TAG`` (bit 19 here) ORed
over every sample of the window. An ``in_start`` in the middle of a window
restarts the count, and the cut window gives no output. The first complete
window after reset comes out exactly, because no result depends on what the
delays held before the window's first sample.

Channel estimate
----------------

For pilot symbol ``k`` = 1 to 4 (remote port ``p = k - 1``) and each used
subcarrier ``s``::

    H[c][p][s] = sat_16(P[s] Y_c[bin(s)])

with ``Y_c`` the FFT output of chain ``c``. A chain masked at the start of
symbol 1 writes zeros for the whole frame. After symbol 4 the frame's ``H``
is complete and handed to the precoder with a frame descriptor (frame
counter, ping-pong half, hub pilot site and the chains whose ``H`` is all
zero).

``bte_chan_est`` takes the four FFT outputs in lockstep and ignores flush
windows, windows of symbol 0 and windows of symbols from ``NSYM`` up. A set
bit in the mask field of the tag masks that chain. The mask is sampled at the
start of symbol 1, and the frame counter and the pilot site at the start of
the frame's first window, and all three hold for the frame. A new frame is
known by the first-window bit of the tag, because the windows of a frame that
takes over can follow any window of the old one with no flush window between
them. The pilot sign is looked up per FFT output
position from a table built at elaboration, and each write reaches the
channel buffer three cycles after its FFT sample.

The half starts at 0 after a ``proc`` reset. One cycle after the last ``H``
word of symbol 4 is on the write port, ``desc_toggle`` flips and the half
changes. ``desc_frame``, ``desc_half`` and ``desc_site`` change in that same
write cycle, one cycle ahead of the toggle, and hold until the next flip. A
frame whose symbol 4 never arrives hands nothing over, and the next frame
writes the same half again. A frame whose first window is not symbol 1,
because a takeover fell after the start of its window 1, has no port-0 pilot
of its own and hands nothing over either. Its counter goes unused, and the
next frame, which counts one more, writes the same half again. A frame with a
pilot window tagged as switched (bit 19) hands nothing over in the same way,
because the array moved while one of its pilots was measured. The pilot site
is ``frame_count[2:0]`` plus ``SITE_OFFSET``, modulo 8.

Bit ``c`` of ``desc_zero`` is set when every ``H`` word that the frame's
pilot symbols wrote for chain ``c`` is zero, which makes it the hub's mask
``M`` (Masked chains). The flags are ORed up as the words are written,
cleared after each descriptor and restarted at the first sample of symbol 1,
so the words of a frame that lost its symbol 4 never count. ``desc_zero``
changes and holds with the other descriptor fields. We form the flags on the
write side because reading them back from the buffer would cost the engine
up to ``4 NUSED`` cycles before its first step.

SNR tables
----------

For every sweep symbol with beam ``b`` and each chain ``c``, the signal power
of resource block ``r`` and the noise power are::

    Ps = sum over the block's 16 subcarriers of (Re Y >> 4)^2 + (Im Y >> 4)^2
    Pn = sum over the guard bins of (Re Y >> 4)^2 + (Im Y >> 4)^2

Each table entry is 18 bits, ``min(2^18 - 1, Ps >> 10)`` for a block and
``min(2^18 - 1, (Pn * 16 / G) >> 10)`` for the noise, with ``G`` guard bins
(47 at 208, 63 at 192, the division rounded down). The table holds the entry
of the latest sweep of each beam. The host reads it through the register port.

Only sweep windows measured on their own beam are written. A window whose tag
carries the off-beam bit (bit 18) or the switched bit (bit 19) is left out of
the tables, as a pilot window is, so a beam's entries change only with a
symbol during which the array held that beam. The
bit is set when the last strobe before the window was not the sweep strobe of
the window's beam on the frame's own timing (Sweep sequencer). That covers a
sweep slot decided with SWEEP_ENABLE low, SWEEP_ENABLE raised between a
slot's decision and its window, the frame in which lock is lost, and a slot
whose strobe a new frame strobe dropped. As an example, with SWEEP_ENABLE
low the counter stops at, say, beam 23 and the array stays on the serving
beam, so every later sweep window is tagged 23 with the bit set and beam
23's entries keep the values of its last sweep.

The chain mask plays no part here, so a masked chain's entries come out as
its own measured power. The accumulators live in two LUT RAM banks of
16 x 128 bits. A sweep window fills one bank while the writer empties the
other, and the first touch of an entry in a window overwrites it instead of
adding. The filling bank is read a stage ahead of the add into a register,
and a sum written to the same entry in that cycle is forwarded in its place.
The sums saturate at 2^32 - 1, which leaves every entry unchanged, because
each entry already saturates below that. The writer turns the noise
entry into ``min(2^18 - 1, floor(Pn / 64G))``, which equals the formula above,
with an 18-step restoring division (a divisor of 3,008 at 208 used
subcarriers and 4,032 at 192). It takes ``NUSED/16 + 21`` free cycles per window.

Each chain's table is a 1024 x 18 EBR with entry 15 of each beam for the
noise, at address ``{beam, block}``. ``bte_chan_est`` has a parameter
``SITES``, 1 for point-to-point and 8 for the hub, and the hub keeps one set
of four tables for each site (32 EBRs). The pilot site of a frame is taken at
the start of its first window and travels with every sweep window of that
frame to the table writer, so each sweep symbol is written into the set of its
frame's pilot site. Blocks from ``NUSED/16`` to 14 are never written and read
zero. After a ``proc`` reset every set is cleared at once in 1,024 cycles,
well before the timing can lock on a preamble.

A table read is a one-cycle ``snr_read_request`` with
``snr_read_address = {site, chain, beam, block}`` (15 bits, the site ignored
in point-to-point). It takes the table port in the next cycle, the writer and
the clear skip that cycle, and ``snr_read_valid`` pulses with the data three
cycles after the request in point-to-point and four in the hub, where every
EBR output is registered and the site and chain are selected in the next
cycle. A read therefore never meets a write, and it returns the entry from
before or after a sweep write, never a mix.

Precoder engine
===============

Transmit weights come from the channel by reciprocity. ``H`` has a row for
each of our chains and a column for each remote port, so the transmit channel
is ``H^T`` and the weights are the dominant eigenvectors of::

    R = conj(H H^H),   R[i][j] = sum_p conj(H[i][p]) H[j][p]

A masked chain has a zero row of ``H``, so its row and column of ``R`` and
its weight are zero. In the hub only the pilot site's ``R`` comes from this
frame. Every other site steps on the ``R_s`` of its own last pilot frame,
which still has a row for a chain masked since then, so the hub engine drops
the chains whose ``H`` is all zero in this frame from every site's step
(Masked chains).

Gram matrix
-----------

``R`` is computed exactly (35 bits) and then scaled by a block exponent, so
that small channels keep their precision. With ``L = bitlen(max_i R[i][i])``
and ``e = max(0, L - 17)``, every entry is stored as ``R[i][j] >> e`` (per
component, floor). The diagonal is then below 2^17 and every entry fits 18
bits. The exponent is dropped, because a power step is blind to scale.

Only the upper entries are stored. The lower triangle is the conjugate of the
stored, already shifted upper entry (``R[j][i] = conj(R[i][j] >> e)``), which
can differ by one in a negative imaginary part from shifting ``R[j][i]`` on
its own.

Power step
----------

``step(R, v, s)`` for stream or site ``s``:

1. ``w[i] = sum_j R[i][j] v[j]`` exactly, with ``R[j][i] = conj(R[i][j])``.
   In the hub ``w[i] = 0`` for every chain ``i`` in the frame's mask ``M``.
2. ``m = OR over i of |Re w[i]| and |Im w[i]|``, ``L = bitlen(m)``.
3. If ``L < 16`` the result is the seed ``V_s`` and the step ends. This
   catches a zero vector (cold start), a zero ``R`` (every chain masked) and
   a new hub site.
4. ``e = L - 16`` and ``w'[i] = w[i] >> e`` per component (17 bits).
5. ``n = sum_i (Re w'[i])^2 + (Im w'[i])^2``, between 2^30 and 2^35.
6. Reciprocal square root. ``p = 0`` if ``n < 2^32``, 1 if ``n < 2^34``,
   else 2. ``x = n >> 2p``, ``idx = x >> 25`` (32 to 127),
   ``Y0 = T[idx] = round(2^31 / sqrt((idx + 0.5) 2^25))``. One Newton
   step: ``a = (Y0 Y0) >> 16``, ``c = ((x >> 14) a) >> 16``,
   ``Y1 = (Y0 (3 * 2^16 - c)) >> 17``.
7. ``v'[i] = (w'[i] Y1 + 2^(16 + p)) >> (17 + p)`` per component (16 bits).

The seeds are ``V_s[i] = 2^13 j^(s i mod 4)`` for ``s mod 4``, so stream 0
starts from all ones and stream 1 from ``(1, j, -1, -j)``, each of unit norm.

Deflation (point-to-point stream 1 against stream 0)::

    g     = sum_i conj(v0[i]) v1[i]                         (exact)
    g'    = (g + 2^13) >> 14                                 (per component)
    v1[i] = sat_16(v1[i] - ((g' v0[i] + 2^13) >> 14))        (per component)

Weights. ``W[i] = sat_12((v[i] + 8) >> 4)`` per component.

A step that returns a vector gives a masked chain zero weight, and a step
that returns the seed gives every chain its seed value. The seeds are the
columns of the 4-point DFT, so a noise-free channel whose only column is a
DFT vector can be exactly orthogonal to a seed and keep a stream on it. One
LSB of estimation noise breaks the tie. The threshold is absolute, so on a
rank-one channel stream 1 does not fall back to the seed. Its deflation
residual of a few LSB is amplified by the next step and ends up parallel to
stream 0.

Frame schedule
--------------

Point-to-point, for every used subcarrier, in this order::

    R  = gram(H)
    v0 = step(R, v0, 0);  v0 = step(R, v0, 0)
    v1 = defl(v1, v0);    v1 = step(R, v1, 1)
    v1 = defl(v1, v0);    v1 = step(R, v1, 1)

and the frame's records carry ``W(v0)`` for stream 0 and ``W(v1)`` for
stream 1. ``v0`` and ``v1`` are kept as next frame's warm start and are zero
after reset.

Hub, for frame ``n`` with pilot site ``g``: the Gram matrix of site ``g`` is
replaced by ``gram(H)``, then every active site ``s`` takes
``v_s = step(R_s, v_s, s)`` and sends a record. A site that is not active
takes no step and sends nothing. When a site's active bit goes from 0 to 1
its ``R_s`` and ``v_s`` are cleared, so it sends its seed until its pilots
have arrived and its vector has converged. The active mask is sampled once
per frame, when the engine takes the frame descriptor.

A record's seed flag is set when any step of that stream or site in this
frame returned the seed. The order of records within a frame is free, since
every record carries its subcarrier and stream or site index.

The hub follows these further rules. When a newly active site is also the
pilot site, its ``R_s`` and ``v_s`` are cleared first and its ``R_s`` is then
replaced by this frame's Gram matrix, so its pilots are kept and it steps
from a zero vector and sends the seed. The pilot site's ``R_s`` is replaced
even when that site is not active. After reset every site counts as
inactive. The point-to-point image ignores the pilot site and the active
mask.

Cycle budget. The frame budget is 9,000 ``prec`` cycles, and each schedule
must finish within 85% of it (7,650 cycles) at 208 used subcarriers, stalls
on a full weight FIFO excepted.

Masked chains
-------------

The hub takes as masked every chain whose ``H`` is zero on all four ports
and all ``NUSED`` used subcarriers of the frame. This mask ``M`` holds for the
whole frame, and every site's step zeroes ``w`` on the chains in ``M`` before
the block shift (Power step), so each site's weights are normalized over the
chains still running. The channel estimate passes ``M`` in the frame
descriptor (``desc_zero``), and the engine takes it as ``frame_zero`` with
``frame_go``. A chain masked at the start of symbol 1 writes zeros for the
whole frame (Channel estimate), so it is always in ``M``.

For example, chain 2 is masked from frame 13 on, and site 5 is the pilot
site of frame 13. The other sites hold ``R_s`` from frames 6 to 12, taken
while chain 2 ran. In frame 13 every site's record has zero weight on chain
2 and weights of unit norm over chains 0, 1 and 3. Without the mask, sites
0 to 4, 6 and 7 would keep weight on chain 2 until their next pilot frame.

A running chain can be in ``M`` only if its FFT output on every used bin of
all four pilot symbols is exactly zero, 8 ``NUSED`` integers (1,664 at 208).
The FFT is the DFT divided by 8, so half an LSB of converter noise already
gives each output component about one LSB of noise, and a live chain never
shows that many zeros. A chain whose samples are exact zeros, such as a lane
that stops just before it is flagged, does reach ``M``. That is harmless,
because such a chain carries no channel and the pilot site's own ``R``
already gives it zero weight.

The mask follows these further rules:

* A step whose ``w`` is below the seed threshold once ``M`` is applied returns
  the seed, which has weight on every chain. This happens where a site's
  ``R_s`` has no power outside ``M`` on a subcarrier, and at every site when
  every chain is masked. Those sites lose their warm start and step from the
  seed in the next frame.
* A chain that comes back gets weight at a site's next step if the site's
  ``R_s`` was taken while the chain ran, and only at the site's next pilot
  frame if ``R_s`` was taken while it was masked.
* Point-to-point needs no mask. Its ``R`` comes from this frame, so a chain
  in ``M`` has a zero row of ``R`` and already gets ``w[i] = 0``. Its records
  and cycle counts are the same as without the rule.

Passes
------

``bte_precoder`` works through a frame as passes over all used subcarriers.
A Gram unit computes ``R`` for one subcarrier every 16 cycles and writes it
to the Gram store. A step pipeline takes one power step on one subcarrier
every fourth cycle, reading ``R`` and the vector from their stores and writing
the new vector back. Every pass visits the subcarriers in the same order, so
a step that depends on the previous pass finds its input written one pass
earlier, and the normalization loop closes across subcarriers instead of
inside a cycle. This is what lets the loop meet 90 MHz with a long pipeline.

The point-to-point engine makes four step passes:

==========  ========  ==========  =========================  =================
Pass        Stream    Deflation   Vector read                Records
==========  ========  ==========  =========================  =================
0           0         no          last frame (zero if cold)  none
1           0         no          pass 0                     stream 0
2           1         yes         last frame (zero if cold)  none
3           1         yes         pass 2                     stream 1
==========  ========  ==========  =========================  =================

Pass 0 runs alongside the Gram unit and issues subcarrier ``s`` only once
``R`` of ``s`` has been written. The hub engine makes one pass for each active
site, in the order ``g + 1, g + 2, ..., g + 8`` (mod 8) for pilot site ``g``,
so the pilot site comes last and the Gram unit fills its ``R`` while the
other sites step on their stored matrices. A site that is not active is
skipped in one cycle. ``M`` arrives with the descriptor, so the first hub
step issues as soon as the frame starts.

A pass issues a step only in phase 0 of a free-running modulo-4 counter, and
only while fewer than 24 steps are in flight and the output FIFO has room for
every step in flight. The in-flight limit also keeps a step from overtaking
its own input, because a dependent step is exactly ``NUSED`` steps later and
``NUSED`` is at least 32.

Gram unit
---------

The Gram unit reads one port column of ``H`` every four cycles and feeds two
complex multipliers for four cycles, eight products a port. Here ``Hk`` is
``H[k][p]`` of the column for port ``p``.

=======  ============================  ============================
Slot     Multiplier 0                  Multiplier 1
=======  ============================  ============================
0        ``conj(H0) H1``               ``conj(H0) H2``
1        ``conj(H0) H3``               ``conj(H1) H2``
2        ``conj(H1) H3``               ``conj(H2) H3``
3        ``|H0|^2`` and ``|H1|^2``     ``|H2|^2`` and ``|H3|^2``
=======  ============================  ============================

Each output accumulates over the four ports in a four-deep shift line. The
sums of port 3 are banked, the block exponent is taken from the OR of the
four diagonals (which has the same bit length as their maximum), and four
barrel shifters shift the bank into the 288-bit store word, seven cycles
after the last product.

Step pipeline
-------------

A step flows through the pipeline as four elements or rows, one per cycle.
A per-step quantity (``g``, the block shift, ``n``, ``Y1``) is formed from
the four rows, held in a register loaded in a fixed phase and applied to the
same four rows after a matching delay. Every stage sits at a fixed offset
from the issue, so no stage needs a handshake.

===========================================  ================  =========
Stage, cycles after issue                    Point-to-point    Hub
===========================================  ================  =========
Own vector read (stream 0 vector one later)  0                 0
Elements enter the deflation                 3
Deflated elements                            18                3
Gram store read (output registered)          20                5
Rows of ``R v`` enter the multipliers        22                7
Rows of ``w``                                28                13
Block shift and seed decision known          35                20
Rows of ``w'``                               37                22
``n``                                        46                31
``Y1``                                       62                47
Rows of ``v'`` after the seed multiplexer    67                52
Vector complete                              71                56
Vector written and record queued             72                57
===========================================  ================  =========

In the hub the registered Gram word is replaced by zero in the cycle of a
masked chain's row, by the same gate that serves a site whose ``R`` is not
yet valid. Every product of that row and so ``w[i]`` are zero, and the block
shift, the norm and the seed decision see only the running chains.

The three Newton products of a step (``Y0 Y0``, ``(x >> 16) a`` and
``Y0 delta``) share one multiplier in three phases, 5 cycles apart. To keep
every operand within 18 bits, ``c`` is formed as
``((4 (x >> 16) a) + ((x >> 14) mod 4) a) >> 16`` and ``Y1`` as
``Y0 + ((Y0 delta) >> 17)`` with ``delta = 2^16 - c``. Both equal the
definitions above, and ``|delta|`` never exceeds 1,009 (checked over every
value of ``x >> 14``). ``g'`` is kept to 18 bits, which holds because both
vectors of a deflation are step outputs or seeds of norm close to 2^14.

Multipliers
-----------

Every multiplier is an 18x18 signed product with registers before and after
it. Each variant uses 27 MULT18X18D.

=================================  ============  =====================================
Use                                Multipliers   Sharing
=================================  ============  =====================================
Gram pair                          8             deflation in passes 2 and 3 (point-to-point)
``R v``, three complex products    12            one row per cycle
``R v``, diagonal                  2
Squares for ``n``                  2
Newton step                        1             three products per step
Scaling                            2
=================================  ============  =====================================

The estimates were 16 multipliers for point-to-point and 24 for the hub,
assuming three-multiply products and every multiplier busy every cycle. The
count as built follows from the hub schedule instead. Eight steps per
subcarrier at one step every fourth cycle take 6,656 cycles at 208
subcarriers, and a step needs 75 real products (56 for ``R v``, 8 squares,
3 Newton, 8 scaling), so the step pipeline alone keeps 19 multipliers busy.
The Gram unit needs 128 products per subcarrier and gets 16 cycles for them.
The point-to-point engine cannot use a slower step pipeline, because four
passes at one step every eighth cycle plus the Gram pass exceed the budget.
That is 11 more than the point-to-point estimate and 3 more than the hub's.

Storage
-------

=================  ===============================  ======================  ==========  ===========
Store              Word                             Address                 Depth       EBR
=================  ===============================  ======================  ==========  ===========
Gram, hub          288 bits                         ``{site, s}``           2,048       32
Gram, p2p          288 bits                         ``s``                   256         8
Vector, hub        129 bits                         ``{site, s}``           2,048       16
Vector, p2p        129 bits                         ``{stream, s}``         512         4
Output FIFO        108 bits (a weight FIFO entry)   circular                64          3
=================  ===============================  ======================  ==========  ===========

The Gram word holds the upper entries ``(0,1), (0,2), (0,3), (1,2), (1,3),
(2,3)`` at ``[36k +: 36]`` with the real part in the low 18 bits, and the
diagonal ``R[k][k]`` at ``[216 + 18k +: 18]``. The vector word holds
``v[i]`` at ``[32i +: 32]`` with the real part in the upper 16 bits. Bit 128
carries the seed flag from the first to the second step of a point-to-point
stream.

The stores are never cleared. After reset the point-to-point engine reads
both vectors as zero until a frame has finished. In the hub, one bit per site
says whether its stored ``R`` and its stored vector are valid. Both bits are
cleared when the site becomes active, the ``R`` bit is set by the site's
pilot frame and the vector bit by its first step. A clear bit makes the step
read zero, which gives the same result as clearing the store.

Frame control
-------------

A frame starts with a frame-start marker, runs its passes, waits until the
last vector is written and the Gram unit is done, and writes the frame-end
marker. It ends when the end marker is accepted. A ``frame_go`` that arrives
while a frame runs is held, with its descriptor and ``site_active``, and
starts when the frame ends. A newer ``frame_go`` replaces a held one and
pulses ``frame_dropped``, so the mask of a dropped frame is never used.
``busy`` is high while a frame runs or one is held, and for one more cycle
after the end marker is accepted, in which ``last_frame_cycles`` loads. ``bte_top`` passes
``frame_go`` on only while ENGINE_ENABLE is set.

``last_frame_cycles`` (the PREC_CYCLES register) counts the clock edges from
the one that samples ``frame_go`` to the one that accepts the end marker,
saturating at 65,535, and is 0 after reset. It takes the new count one edge
after the end marker is accepted, the edge on which ``busy`` falls when no
frame is held, so a reader that waits for ``busy`` low always sees it.

=====================  ====  ===================================================
``bte_precoder``       Dir   Meaning
=====================  ====  ===================================================
frame_go               in    one-cycle pulse, a new frame is in the channel buffer
frame_number[15:0]     in    frame counter of the descriptor
frame_half             in    channel buffer half to read
frame_site[2:0]        in    pilot site (hub)
frame_zero[3:0]        in    chains in ``M`` (hub), bit ``c`` for chain ``c``
site_active[7:0]       in    active sites (hub), taken with ``frame_go``
h_read_enable          out   channel buffer read
h_read_address[10:0]   out   ``{half, port, s}``
h_read_data[127:0]     in    one cycle after the read
out_valid, out_ready   out   weight FIFO entry offered, and taken when both are high
out_data[107:0]        out   weight FIFO entry
busy                   out   a frame runs or one is held, and one cycle after it ends
last_frame_cycles      out   cycles of the last frame
frame_dropped          out   a held frame was replaced by a newer one
=====================  ====  ===================================================

Model channels and gain loss
----------------------------

The bit-exact model (``bte_model.precoder``) reports the gain loss of the
weights against double-precision SVD on model channels. Each link, the
point-to-point peer or one hub site, is a tapped delay line whose taps are
4x4 matrices, a row for each of our chains and a column for each remote port.
Tap ``l`` sits ``l`` samples late, and its scatter part is a matrix of
independent unit complex Gaussians scaled by an exponential power delay
profile. Tap 0 also carries the line of sight, the sum of two outer products
of random unit-modulus phase vectors, one per polarization. The channel on
used subcarrier ``s`` is ``H(s) = sum_l A_l exp(-j 2 pi f(s) l / 256)``
with ``f(s)`` the signed bin of ``s``.

==============================  ===============================================
Parameter                       Value
==============================  ===============================================
Taps                            8, at 0 to 70 ns
Scatter power delay profile     ``exp(-l / 1.5)``, normalized to 1
Rician K factor of tap 0        10 dB
Second polarization             amplitude 0.7 (-3.1 dB)
Scatter change per frame        Gauss-Markov, ``rho = J0(2 pi fD T)`` = 0.999753
Doppler ``fD``                  50 Hz
Mast sway of line of sight      phase tilt of 0.05 rad per subarray, 1 Hz
Level                           4,096 rms per entry (-18 dBFS)
Hub site levels                 0, -3, -6, -9, -12, -15, -18 and -2 dB
Estimation noise                complex Gaussian 30 dB below the entry power
Quantization                    rounded to integers and saturated to 16 bits
==============================  ===============================================

The Doppler figure is set for a fixed node. A mast that sways a few
centimeters at about 1 Hz moves at up to 6 cm/s, 13 Hz of Doppler at 60 GHz,
and vehicles or foliage near the path at 0.25 m/s give 50 Hz. We take the
larger figure, so the scatter decorrelates over about 60 ms. The hub steps
every site on a Gram matrix up to eight frames old, so this figure also sets
its staleness loss. A second channel set without line of sight (pure Rayleigh
scatter, same profile and change) is the hard case.

The delivered power of a weight vector ``w`` is ``w^H R w / w^H w``. Per
subcarrier, the point-to-point loss is ``10 log10((lambda1 + lambda2) / (P0 +
P1))``, where stream 1 is first projected orthogonal to stream 0, and the hub
loss is ``10 log10(lambda1 / P)`` for every active site on its own channel.
The weights are judged on the true channel, before noise and quantization. A
run is 200 frames (20 ms) from reset with every site active, each figure is
the mean of three channel drops, and the run mean counts every frame, start-up
included. ``model/gain_report.py`` produces the report.

=====================  ========  ========  ===========  ========  ========  ========
Configuration          Run mean  Frame 0   Frames 0-9   Steady    Rayleigh  Shortest
=====================  ========  ========  ===========  ========  ========  ========
Point-to-point, 192    0.001     0.013     0.002        0.001     0.005     1
Point-to-point, 208    0.001     0.012     0.002        0.001     0.004     1
Hub, 192               0.121     6.221     2.350        0.004     0.136     120
Hub, 208               0.121     6.220     2.353        0.004     0.140     120
=====================  ========  ========  ===========  ========  ========  ========

Losses are in dB. Steady is the mean over frames 10 to 199, Rayleigh the run
mean on the channel set without line of sight, and Shortest the number of
frames from reset beyond which the running mean stays within 0.2 dB. The
point-to-point engine has settled after its first frame. The hub needs eight
frames before every site has had its pilots, and until then a site sends its
seed and loses about 6 dB. Counted from reset, the hub mean is within 0.2 dB
only over runs of at least 120 frames (12 ms). Over the first 100 frames
alone it is 0.24 dB.

The mean that the 0.2 dB requirement applies to is taken over every active
site and every frame from that site's first pilot frame on, in a run of 200
frames, on each channel separately. A site's first pilot frame is the first
frame in which it is active and is the pilot site, at most eight frames after
reset or after it becomes active. Before that frame the engine holds no
estimate of the site, and SVD, which the loss is measured against, would need
one. The engine can only send the seed, and the loss in those frames measures
the cold start of the pilot schedule rather than the precoder. Point-to-point
has its pilots in every frame, so for it the two means are the same. The
report gives both means for each drop of each channel set and for each event
below, and lists every one above 0.2 dB.

=====================  ===========  ==========  ===========  ==========
Configuration          K 10 dB      Rayleigh    Masked       Site late
=====================  ===========  ==========  ===========  ==========
Point-to-point, 192    0.001        0.005       0.017
Point-to-point, 208    0.001        0.004       0.017
Hub, 192               0.011        0.053       0.072        0.012
Hub, 208               0.011        0.058       0.071        0.012
=====================  ===========  ==========  ===========  ==========

The table gives the mean from the first pilot frame in dB, over the three
drops. The largest single channel is the masked run of drop 2 on the hub,
0.105 dB at 192 and 0.104 dB at 208. Two whole-run means exceed 0.2 dB, both
in that run: 0.242 dB at 192 and 0.240 dB at 208 used subcarriers. Every
whole-run mean over the three drops stays within 0.2 dB (largest 0.181 dB).

With every chain masked in frame 100 the run means are 0.017 dB
(point-to-point) and 0.181 dB (hub at 192, 0.179 at 208). In frame 100 every
hub site sends its seed (Masked chains) and the hub loses 6.3 dB. Over the
next ten frames it loses 0.58 dB on average, mostly because the pilot site of
frame 100 keeps a zero ``R_s`` until its next pilot frame, while the other
sites start again from their seeds. A hub site that becomes active in frame
100 and has its pilots in frame 103 loses about 8 dB in frames 100 to 102,
0.5 to 0.6 dB in frame 103 and 0.02 dB or less from frame 105 on, for a run
mean of 0.114 dB. A channel with one remote port whose column is ``[1, j,
-1, -j]`` gives stream 0 weights aligned with ``conj([1, j, -1, -j])`` to
0.99999.

Weight path
===========

Channel buffer
--------------

``bte_h_buffer`` holds two halves, each 4 ports by 256 subcarrier slots of a
128-bit word. Word ``(half, p, s)`` is at address ``{half, p[1:0], s[7:0]}``
and holds ``H[c][p][s]`` for ``c`` = 0 to 3 at bits ``[32c +: 32]``, with the
I part in the upper 16 bits of each 32. The write port is on ``proc``, the
registered read port on ``prec``.

Frame descriptor (``proc`` to ``prec``): a toggle plus held data, 16-bit
frame counter, ping-pong half, 3-bit pilot site and the four zero flags. The
receiver loads the toggle's synchronized value on reset release, so a reset
never invents a frame.

The buffer is a 2048 x 128 simple dual-port RAM in 15 EBRs. Read data appear
one ``prec`` cycle after ``h_read_enable``.

The buffer does not pass the channel estimate's ``desc_toggle`` on directly.
It keeps its own hand-over toggle on ``proc``, which follows each flip of
``desc_toggle`` one cycle later, except for a frame that had a channel write
refused. The rule is that a frame with a refused write is never handed over.
A write is refused while either side of the buffer is held by its reset pair,
and the channel estimate is not reset with ``prec``, so without this rule a
``prec`` reset during symbols 1 to 4 would leave part of a half with an older
frame, and the descriptor that follows the release would still start the
engine on it. The buffer remembers a refused write in a flag, and every flip
of ``desc_toggle`` clears it. A dropped frame is simply lost, and the next
frame writes the other half and is handed over as usual. If a frame with a
refused write never gets its descriptor because its symbol 1 or 4 is
missing, the flag stays set, and the next frame, which writes the same half
again, is dropped as well.

The flag, the hand-over toggle and the last value of ``desc_toggle`` have no
reset and start at 0 from configuration. They must outlive the buffer's own
reset, because the channel estimate carries on through a ``prec`` reset, and
a frame written in full is still handed over when its flip comes in the
first cycles after a ``proc`` reset, while the pair still holds the buffer.

The hand-over toggle passes a two-flop synchronizer without reset, and on a
difference from the last value seen the receiver pulses ``frame_go`` and
captures the held descriptor, which has been stable since two ``proc``
cycles before the flip and stays so for a frame. While the ``prec`` side is
in reset, the last-seen value keeps loading the synchronized toggle, so a
toggle that flips during the reset is absorbed and its frame is lost. A
``proc`` reset returns ``desc_toggle`` to 0, and the hand-over toggle passes
that change on like a flip. This is safe because the reset pair asserts both
sides together and holds the ``prec`` side in reset until both are out, so
the change is absorbed. A reset therefore never invents a frame.

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
``prec`` reset between two frames          nothing lost
``prec`` reset during symbols 1 to 4       that frame is dropped
``prec`` reset over the descriptor flip    lost if the flip reaches ``prec`` in reset, else handed over
``proc`` reset                             the frame in progress is lost
``proc`` reset while the engine runs       the engine's frame is cut (see Cut frames)
=========================================  ==================================================

Cut frames
----------

The read port is refused too while the buffer's reset pair holds its
``prec`` side, and the read register then keeps its last word. The engine is
not reset by ``proc``, so without a rule it would go on computing from that
frozen word and send the frame with a good CRC. We therefore cut the frame
instead. A frame is cut when the buffer's ``prec``-side reset is asserted at
any time from the engine taking the frame (``frame_go``, or the moment it is
held pending) to the engine writing its frame-end marker. A cut frame runs
to the end of its schedule as usual, so nothing in the engine has to be
flushed, but it writes no records from the cut on, and it writes an abort
marker (0xFD) in place of the frame-end marker. The framer sends the abort
word for it and no CRC, so the modem drops the frame as soon as it sees it,
and LINK_ABORTS counts it. The warm start of a cut frame's schedule is built
on the frozen word, so at its end the engine clears it exactly as a ``prec``
reset does, and the next frame starts from the seeds. The running frame's flag
is kept until the engine has finished the frame, so a ``proc`` reset after the
frame-end marker but before the engine finishes lets the frame go out whole,
with its CRC, and still clears the warm start. That costs the next frame its
warm start and nothing else.

The window is the whole frame and not only the channel reads, which end
early in the frame, because a ``proc`` reset also returns the channel
estimate to half 0 and the engine may still need a half that is written
again after the release. A ``proc`` reset therefore costs the frame that is
running, with its records up to the cut, and the warm start. ``prec`` resets
hold the same side and also set the flags, but they stop the engine anyway.

The engine keeps two flags, one for the running frame and one for a frame
held pending. Both are set asynchronously by the buffer's ``prec``-side
reset, which asserts off the ``prec`` clock, and are cleared in the cycle a
frame is taken. That reset is released on a ``prec`` edge, so the clear is
an ordinary synchronous path.

Weight FIFO entry
-----------------

A 108-bit entry, three EBRs wide.

=============  ==========================================================
Bits           Meaning
=============  ==========================================================
``[107]``      seed flag of the record
``[106:104]``  stream or site
``[103:96]``   subcarrier, or 0xFE for a frame-start marker, 0xFF for a frame-end marker and 0xFD for an abort marker
``[95:0]``     weights ``{I0, Q0, I1, Q1, I2, Q2, I3, Q3}``, 12 bits each, I0 at the top
=============  ==========================================================

A marker carries the frame counter in ``[15:0]``. The engine writes the
frame-start marker before a frame's first record and the frame-end marker
after its last, or the abort marker for a cut frame. Every other marker bit
is zero.

``bte_weight_fifo`` holds 512 entries in three 512 x 36 EBRs with Gray-coded
10-bit pointers (``WFIFO_DEPTH_LOG2`` = 9 in ``bte_top``). The RAM output
register is the read stage and is refilled in the cycle the entry is taken,
so the read side delivers one entry per ``mem`` cycle. Each side's reset
covers a reset of either domain, so both ends empty together. ``write_ready``
is low during reset and in the first ``prec`` cycle after it, and
``read_valid`` stays low until the first entry written after the reset has
crossed.

Weight link
-----------

The link sends one 16-bit word per ``mem`` cycle over four data lanes at
500 Mb/s. Word bits ``[4l+3:4l]`` go out on lane ``l``, the highest bit
first. The clock lane toggles at 250 MHz, and the output delays of the five
I/O cells place its edges in the middle of the data bits (Output delays).

=====================  ===========================================================
Word                   Meaning
=====================  ===========================================================
``0xCCCC``             idle, allowed before a frame header and between records
``0x5A5A``             training word, sent in place of idle while TRAIN is set
``0xA5vv``             frame header, ``vv = {VARIANT, 2'b00, NUSED/16}``, followed by the 16-bit frame counter
record header          ``[15:13] = 000``, ``[12:10]`` stream or site, ``[9] = 0``, ``[8]`` seed flag, ``[7:0]`` subcarrier, followed by six weight words
frame end              ``[15:13] = 111``, ``[12:11] = 00``, ``[10:0]`` record count, followed by the CRC word
frame abort            ``[15:13] = 111``, ``[12:11] = 01``, ``[10:0]`` records sent, no CRC word follows
=====================  ===========================================================

The six weight words are the 96 bits ``{I0, Q0, I1, Q1, I2, Q2, I3, Q3}``
split into 16-bit words, the top first. The CRC is CRC-16/CCITT-FALSE
(polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR) over
every non-idle word from the frame header to the frame end word inclusive,
each word fed most significant bit first.

A record is seven words (56 ns). After a reset of either side the link sends
idle until the next frame header.

The record count of the frame end word has 11 bits and would wrap above
2,047 records. A frame carries at most one record per stream or site and used
subcarrier, which is 8 x 208 = 1,664 in the hub at 208 used subcarriers, and
the count never wraps. The link testbench checks this bound for every
configuration it runs. More sites or subcarriers would need a wider count.

``bte_link_tx`` takes an entry from the FIFO only at a unit boundary, that is
when the previous header pair, record or frame end pair has been sent, so a
record always leaves as seven words back to back. With the FIFO non-empty it
sends records back to back. After reset, and while LINK_ENABLE is low, every
entry is read and dropped up to the next frame-start marker, so the engine
never stalls on a stopped link. An abort marker in an open frame sends the
abort word and closes the frame without a CRC, and counts in
``frames_aborted`` (LINK_ABORTS), which saturates at 65,535 and restarts with
the framer's reset. A frame-start marker inside an open frame
starts a new frame, and ``order_error`` pulses for a record or frame end
outside a frame and for a frame start inside one (LINK_ERROR).

``bte_link_phy`` holds the ``mem`` word in ``word_mem`` next to the pads and
takes it into ``lane_bits`` on the ``link`` edge halfway through each ``mem``
cycle. The next ``link`` edge shifts the low two bits of every nibble up, so
ODDRX1F sends bits 4l+3 and 4l+2 in the first ``link`` cycle and 4l+1 and 4l
in the second, D0 first. The clock lane is an ODDRX1F on ``link`` as well,
with D0 = 1 and D1 = 0, so all five lanes leave one cell type on one clock
tree and start out edge-aligned. The halfway edge is found from
``phase_mem``, which toggles every ``mem`` cycle. Its copy in ``link``
changes only after a halfway edge, and between changes the stage alternates
on its own, which keeps the bit phase while ``mem`` is in reset.
``phase_mem`` is reset from ``link`` only, because a ``mem`` reset would stop
it at an arbitrary ``link`` edge and could shift the idle pattern by one
``link`` cycle. The floorplan must place ``word_mem``, ``phase_mem``, the
``link`` registers and the delay controller beside the five output cells.

Output delays
~~~~~~~~~~~~~

Every lane passes the DELAYF of its own I/O cell between the ODDRX1F and the
pad (``DELAY.OUTDEL`` in the bitstream). The clock lane's cell starts at a
quarter period of ``link`` over the nominal tap, rounded, and the data lanes'
cells at zero. With the 25 ps tap that we assume (``LINK_TAP_PS`` in
``bte_top``), the clock edges then fall 1 ns into the bits. ``bte_top``
derives the clock lane's 40 taps once from ``LINK_TAP_PS`` and passes the
value to the cell's DEL_VALUE and the controller's reset count in
``bte_link_phy``, to the reset value of LINK_CLOCK_DELAY in ``bte_host``,
and to the reset values of both ``mem`` snapshots, so a ``mem`` reset never
steps a lane away from where LOADN put it. The modem trains the five delays in
service (interface specification, Weight link, Training), which removes the
static skews of the budget (Interface timing budgets, Weight link).

The host sets an absolute tap count for each lane (LINK_DELAY and
LINK_CLOCK_DELAY). ``bte_link_delay`` on ``mem`` keeps its own count of each
cell's setting and moves every cell whose count differs from its target by
one tap every four ``mem`` cycles, all lanes together. In the first cycle of
the four it sets DIRECTION (one for a shorter delay), in the second it
raises MOVE for one cycle, and it counts the tap when MOVE falls, so
DIRECTION is stable for a cycle before MOVE rises and for two after it
falls, and MOVE stays low for three cycles between pulses. 127 taps take
4.1 us. While ``mem`` is in reset LOADN is held low, which returns every cell
to its DEL_VALUE, and the counts return to the same values, so count and
cell agree from the first cycle after the reset.

The targets come from ``reg`` in the ``mem`` configuration snapshot, which
leaves a ``mem`` reset at the register reset values, so the controller holds
the cells where LOADN put them until the first snapshot after the reset
arrives and then steps back to the host's settings. The counts go back to
``reg`` in the ``mem`` status snapshot and are what LINK_DELAY and
LINK_CLOCK_DELAY read. ``delays_ready`` is set on the first cycle at which a
snapshot has arrived since the reset and every count equals its target, and
stays set until the next ``mem`` reset. Until then the framer behaves as with
LINK_ENABLE low, so no frame leaves while the cells are still stepping back
after a reset. A write during stepping only changes the target, and each
lane turns towards it at its next step once the new target has reached
``mem``. Until then a lane can pass the new value by the taps it steps
during one configuration crossing, at most 7.

Every write to LINK_DELAY or LINK_CLOCK_DELAY advances a 4-bit write count
in ``reg``. The count travels to ``mem`` with the targets and comes back
with the tap counts in the status snapshot. SETTLED is formed in ``reg``
and is one only when the returned write count equals the current one and
every returned tap count equals its register. A read straight after a write
therefore never sees SETTLED from the previous target.

A step moves the edges of its lane by one tap at once, and the receiver can
see a short or a doubled bit while it settles. On the clock lane that can
cut or add a clock pulse and move the receiver's word boundary, since the
cell does not wait for an edge to pass (``DELAY.WAIT_FOR_EDGE`` is
DISABLED in the images). With TRACK clear the controller steps at once, which
is what training needs. With TRACK set it steps only inside a training
block between frames (Tracking), so no step ever falls on a word of a frame.
Until ``delays_ready`` has risen after a ``mem`` reset it steps at once
whatever TRACK is, because no frame leaves before then.

After a ``mem`` reset ``delays_ready`` rises 32 cycles after the last count
has reached its target, not in that cycle, so at least 32 idle words follow
the last step of the clock lane before a header. The receiver finds its word
boundary again on them. For the same reason the framer holds frames for 32
cycles after TRAIN clears, since training can leave the clock lane moved.

TRAIN (LINK_CLOCK_DELAY[8]) acts on the framer as LINK_ENABLE low does: the
unit in progress is finished, an open frame is left without its frame end,
and entries are read and dropped up to the next frame-start marker after
TRAIN clears. While TRAIN is set, ``bte_link_phy`` replaces every idle word
that reaches ``word_mem`` with the training word 0x5A5A. The words of the
unit that is finished after TRAIN rises are replaced as well if they equal
0xCCCC, which does no harm because that frame is dropped in any case. A
``prec`` or ``mem`` reset holds the data lanes high as before, so it
interrupts the training word. The controller itself is reset by ``mem``
alone, so a ``prec`` reset leaves the delays where they are. It puts 0101 on lanes 3 and 1 and 1010 on
lanes 2 and 0, so every lane changes at every bit boundary, including the
boundary between two words, and neighbouring lanes always switch in
opposite directions, which is the worst case for coupling between adjacent
pairs. A sample taken one bit early or late reads the complement of the
expected nibble, so the receiver cannot mistake a neighbouring bit's window
for the right one. The word's top three bits (010) match no record header or
frame end, and its top byte is not 0xA5, so a receiver that is not training
drops it as a stray word. Idle (1100 on each lane) would not do, because it
has no transition between the bits of a pair and shows only one edge of the
eye on each clock edge.

Tracking
~~~~~~~~

Training places each clock edge in the eye once, and the delays then drift
with voltage and temperature. Tracking keeps measuring the eye in service.
With TRACK (LINK_CLOCK_DELAY[9]) set, the framer sends training words in
the idle time between one frame's last word and the next header, and the
modem uses them to see whether a window edge has moved. It asks for a probe
by writing LINK_TRACK, a signed tap offset for each data lane. In the next
training block the controller moves every data lane to its target plus its
offset, holds it there for a dwell of 256 training words and moves it back.
The modem checks the dwell's words, and when an edge has moved it writes
LINK_DELAY to move that lane by one tap, which the controller applies in a
block as well. A step therefore never falls on a word of a frame, and the
clock lane does not move in service, so the receiver's word boundary stays
where training left it. The modem's side of this is the interface
specification, Weight link, Tracking.

A block starts with a handshake in ``mem``. ``bte_link_delay`` raises
``track_request`` when TRACK is set, ``delays_ready`` is set, and a probe is
pending or a count differs from its target. The framer grants one block in
each gap between frames. Its gap flag is set when a frame's CRC or abort
word leaves, and also while frames are held off (LINK_ENABLE low, TRAIN
set, ``delays_ready`` low) or none has been sent since reset, and it is
cleared when a block is granted. With ``track_request`` high and the gap
flag set, the framer takes no frame-start marker that would open a frame,
and once no unit is being sent it sets ``track_grant``. A frame-start marker
inside an open frame is taken as before, since the open frame could not
otherwise close, and the block follows the new frame. With the gap flag
clear a request waits for the next frame's end and holds no header. While
``track_grant`` is set the framer sends the training word 0x5A5A wherever
it would send idle. The controller
latches the targets ``T``, the probe offsets ``P`` and the probe count on
the first cycle that it sees ``track_grant``, and the block then runs as
below, one word per ``mem`` cycle, with word 0 the first training word that
the framer sends. ``C`` are the counts at the start and ``e = T + P``,
limited to 0 and 127, are the probe settings.

=====================  ===========================================================
Block words            Lanes
=====================  ===========================================================
0 to 7                 lead, no step
8 to 7 + 4S            one tap every four words on every lane not yet at ``e``, ``S`` = max over lanes of ``|e - C|``
8 + 4S to 15 + 4S      settle, no step
16 + 4S to 271 + 4S    dwell at ``e``, 256 words
272 + 4S to 279 + 4S   settle, no step
next 4R words          one tap every four words towards ``T``, ``R`` = max over lanes of ``|T - e|``
last 8                 tail, no step
=====================  ===========================================================

A block without a pending probe has no dwell and steps straight from ``C``
to ``T``. It is 8 + 4R + 8 words long. The controller clears
``track_request`` after the tail and the framer clears ``track_grant``, so
a header can follow the tail's last word directly. A request
raised during a frame therefore waits for the frame's CRC or abort word,
and a frame-start marker that arrives during a block waits for its end.

A word reaches the pads two to three ``mem`` cycles after the framer sends
it (``word_mem``, ``lane_bits``, the ODDRX1F and up to 4.6 ns in the
delay), and a step changes its lane at the MOVE pulse. The lead and the tail
keep every MOVE pulse at least five words away from any word of a frame,
glitch included, and the two settles do the same for the dwell.

The controller advances the block and steps only while ``track_grant`` is
set, except in the tail, which has no step and runs on as the grant falls. A
``prec`` reset clears the framer, and with it ``track_grant``, so a block
pauses for the reset with the data lanes held high and resumes after it. A
``mem`` reset ends the block, returns every cell to its DEL_VALUE and drops
the probe. The controller counts a block's steps ahead, as the largest
distance of any lane from its new aim, so the steps end on the words of the
table and no compare of the counts decides a stage.

A write to LINK_TRACK advances a 4-bit probe count in ``reg``, which goes
to ``mem`` in the configuration snapshot. A probe is pending while that
count differs from the count of the last probe served. The served count
comes back in the status snapshot, and PROBE_WAITING (LINK_CLOCK_DELAY[17])
is one while it differs from the current count, once LINK_TRACK has been
written since the last ``reg`` reset. After a ``mem`` reset the served count
is taken from the first snapshot, so a probe asked for before the reset is
dropped and never run twice. A ``reg`` reset returns the probe count to zero.
The configuration bridge clears its ``loaded`` bit on the ``mem`` side when
it sees the ``reg`` reset, so the served count is taken again from the
first snapshot after it, and no probe runs that was never asked for. Targets and offsets written during
a block apply from the next block, and a second LINK_TRACK write before a
block asks for one probe with the newest offsets. While TRACK is set the
clock lane is stepped in a block like any other lane, but the modem never
changes it there (interface specification, Weight link, Tracking).

The blocks fit in the link's idle time. In the hub every record waits in
the weight FIFO for the link, so a frame's words leave back to back from
its header to its CRC word, and the time left is the frame period less the
frame's words. In point-to-point the frame ends when the second burst of
records has drained, 68.23 us after ``frame_go`` at 208 used subcarriers
(``tests/test_prec_link_208.py``) and about 63.1 us at 192 (the schedule's
5,472 ``prec`` cycles, 60.8 us, and about 41 records left in the FIFO at
56 ns each).

==========================  ============  ============================
Image                       Frame words   Idle time between frames
==========================  ============  ============================
Hub, 208 used subcarriers   11,652        848 words, 6.78 us
Hub, 192 used subcarriers   10,756        1,744 words, 13.95 us
Point-to-point, 208         2,916         about 3,970 words, 31.8 us
Point-to-point, 192         2,692         about 4,610 words, 36.9 us
==========================  ============  ============================

The hub's figures hold when the first record reaches the FIFO before the
frame's counter word has left, as it does in ``tests/test_prec_link_208.py``
(any idle word inside the frame comes off the idle time). The longest block
of the modem's procedure, with offsets of -64 taps and no correction in the
same block, is 8 + 256 + 8 + 256 + 8 + 256 + 8 = 800 words (6.40 us), so it
fits the hub's idle time at 208 with 48 words to spare and never holds a
header in steady operation. Any other write can make a block up to 1,304
words long (127 taps each way). A block that does not fit, after a frame
that ended late for example, holds the next header until its end, and the
frame's words still leave back to back. Since the framer grants one block
a gap, a held header is late by at most one block, and the hold shrinks
by the spare words in each later gap.

=================  ====  =====  ==========================================
``bte_link_tx``    Dir   Clock  Use
=================  ====  =====  ==========================================
clk, rst           in    mem    reset of ``prec`` or ``mem``
link_enable        in    reg    LINK_ENABLE level, synchronized inside
train              in    mem    TRAIN level from the ``mem`` configuration snapshot
delays_ready       in    mem    from ``bte_link_delay``, frames are held off while low
track_request      in    mem    from ``bte_link_delay``, no frame-start marker is taken while high
track_grant        out   mem    no frame open and training words sent in place of idle
entry_valid        in    mem    from the FIFO read side
entry_ready        out   mem    to the FIFO read side
entry[107:0]       in    mem    weight FIFO entry
word[15:0]         out   mem    link word, 0xCCCC in reset
frames_sent[31:0]  out   mem    frames closed since reset (LINK_FRAMES)
frames_aborted     out   mem    cut frames sent since reset, [15:0] (LINK_ABORTS)
order_error        out   mem    one-cycle pulse, see above
=================  ====  =====  ==========================================

Host port
=========

``bte_host`` contains the QSPI slave ``bte_host_qspi``, the register file,
the status bridges and the SNR request logic. It oversamples the QSPI pins on
``reg`` through two-flop synchronizers, so no host access ever waits on
another clock. Its transactions, timing budget and register map are in the
interface specification, Host port.

Each ``bte_host_bridge`` copies its source domain's levels, together with the
events seen since the last copy, in one source cycle and flips a toggle. The
receiving side takes the copy when the synchronized toggle arrives and echoes
the toggle back, and the source takes the next copy one cycle after the echo
arrives, so a copy is refreshed about every 0.1 us. The copy is enabled from
a register, because the held registers of the ``mem`` status sit beside the
SDRAM controller and the link framer on opposite edges of the die. A compare
beside the echo synchronizer that fanned out to both of them set ``mem`` to
120.3 MHz on seed 4 of the point-to-point image of release 1.0. An event input is counted once for
every cycle it is high. The status of ``proc``, ``prec`` and ``mem`` comes
into ``reg`` this way, and the configuration goes out the same way into
``proc`` (CHAIN_MASK, SYNC_MIN, SWEEP_ENABLE, SITE_OFFSET, SERVE_BEAM,
CAPTURE_CHAIN), ``prec`` (ENGINE_ENABLE, SITE_ACTIVE) and ``mem``
(LINK_ENABLE). A unit therefore never uses half of an old multi-bit value
and half of a new one.
The converter lane delays and the software reset bits go out as static levels
instead, so a dead converter can never hang the port.

An SNR read crosses as a request toggle with a held address into ``proc``,
where ``bte_snr_responder`` issues the table read and returns the entry with
a response toggle. The responder's toggle is cleared by the ``proc`` reset,
and ``reg`` holds back a request in flight while ``proc`` is in reset and
sends it again afterwards, so the cleared toggle is never taken for an
answer. SNR_ADDRESS bits [14:0] address the table, and the point-to-point
image ignores the site field.

The SDRAM read-back also crosses as a request toggle with the held
CAPTURE_ADDRESS into ``mem`` and a response toggle with the held word back.
The controller's response toggle has no reset and follows the request while
``reg`` is in reset, so unlike an SNR read a request never has to be sent
again.

``config_toggle`` flips two ``reg`` cycles after a written register has
taken its value (one cycle after SNR_ADDRESS has gone out as
``snr_address``). A unit in another domain that takes a static ``reg`` level
on this toggle, such as CAPTURE_LENGTH in the SDRAM capture, therefore
always finds the level settled.

Sweep sequencer
===============

``bte_sweep`` drives the four beamformer SPI masters and load strobes from the
frame timing of the receive front, and holds the codebook RAM, which the host
writes on ``reg``. The word formats, the slot rule and the behaviour on every
reset and collision are in the interface specification, Beamformer interface.
``bte_top`` instantiates it as ``u_sweep``. STROBE_LEAD reaches it in the
``proc`` configuration snapshot, and LOADED, LOAD_BUSY and TIMED return in
the ``proc`` status snapshot as SWEEP_STATUS. STROBE_LEAD leaves the ``proc``
reset at its register reset value, so the first slots after a ``proc`` reset
are timed right before any snapshot has arrived. The slots use the unit's own
7-bit copy of STROBE_LEAD, which resets to 32, follows the register while
TIMED is low and is taken again only at each frame strobe. A lead written
during a sweep therefore never moves a slot that is already scheduled
(interface specification, Beamformer interface, Strobe lead).

It takes ``x_index``, ``frame_strobe``, ``locked`` and ``sweep_beam`` from
``bte_proc_front`` and relies on ``x_index`` advancing by one every cycle once
the stream has started. Each symbol gets a slot tied to its cyclic prefix
start, decided 106 cycles plus the strobe lead ahead of it. A sweep symbol
gets a beam-select write of the front's ``sweep_beam``, so the beam written
always equals the tag the front gives that symbol, and the serving beam is
rewritten only where the array is not already on it, in the slot of symbol 0
or of a sweep symbol. The slots of symbols 1 to 4 never write, so the four
pilot windows of a frame see one set of beams. Symbols 0 and 1 come
before their own frame's strobe and are predicted from the previous frame.
The frame that loses lock writes no sweep beam, and every frame strobe drops
the strobe of a beam select still in progress (interface specification,
Beamformer interface, Without lock).

The unit tells the front what the array holds. When a strobe leaves,
``strobed_sweep`` is set if its word was a sweep slot's and cleared
otherwise, and ``strobed_beam`` takes the beam written. Every frame strobe
clears ``strobed_sweep``. The front tags a sweep window as off its beam
unless the two name that window's beam, so the SNR tables take a window only
when its own slot strobed its beam (SNR tables).

Every strobe also tells the front where it switches the array. In the cycle
after a strobe's first cycle, ``switch_valid`` is high and ``switch_first``
is ``s + L + 8``, where ``s`` is the sample on ``x_index`` as the pad rises
and ``L`` the unit's copy of STROBE_LEAD. The span runs for 16 samples, to
``s + L + 23``. It is the switching time of the Strobe window budget, 0.5 to
10.5 samples after ``s + R``, widened by the two samples by which the latency
can move and rounded out, with ``R = L + 10``. A slotted strobe has
``s = c_k - L``, so its span lies in ``c_k + 8`` to ``c_k + 23`` and clears
the FFT window at ``c_k + 28`` by five samples, or by two for symbols 0 and 1
of a frame whose ``b0`` moved by three. Any strobe that no slot timed, above
all the serving write while TIMED is low and a word whose strobe had begun
when a frame strobe came, can put its span in a window, and the front tags
that window as switched (Symbol windows).

The four masters share one word timer and run in step, and the four strobes
leave from ODDRX1F output registers in the bank 0 I/O cells on the same
``proc`` edge, with both data inputs tied together. Their skew is therefore
the clock skew between those cells plus pad and board skew, which must stay
within 5 ns. SCLK is ``proc`` divided by four. The codebook takes four
DP16KD, one for each subarray, each used as 1,024 entries of 12 bits with
both ports on ``proc``. Host writes cross from ``reg`` in an 8-entry FIFO in
LUT RAM (``writes``). Only the ``reg`` reset clears it, on both sides, so a
``proc`` reset never drops a write. The load reads an entry only on the edge
on which CS_N falls for its phase word, and a write due on that edge is held
for one cycle, so the RAM is never read and written in the same cycle. This
matters because a DP16KD read of the address being written is undefined.
Synthesis would otherwise add collision logic of its own for two ports on one
clock, so the RAM is marked ``no_rw_check``. At one write per ``reg`` cycle
the write side sees at most four entries waiting (a write is popped within
three ``proc`` edges, and the pop is seen on ``reg`` two edges later), so the
FIFO never fills.

================================  =====  =========  ==========================================
``bte_sweep`` port                Width  Clock      Use
================================  =====  =========  ==========================================
clk, rst                          1      proc       clock and reset
x_index                           16     proc       aligned sample index
frame_strobe, locked              1      proc       frame timing from the front
sweep_beam                        6      proc       beam of the next sweep symbol
sweep_enable                      1      proc       SWEEP_ENABLE
serve_beam                        24     proc       SERVE_BEAM, subarray ``s`` in bits ``6s+5:6s``
strobe_lead                       7      proc       STROBE_LEAD
reg_clk, reg_rst                  1      reg        codebook write side
codebook_write_enable             1      reg        one entry per cycle
codebook_write_address            12     reg        ``{s, beam, element}``
codebook_write_data               12     reg        ``{gain, phase}``
codebook_load_toggle              1      reg        flips once per load request
codebook_loaded, codebook_busy    1      proc       LOADED, LOAD_BUSY
timed                             1      proc       TIMED
strobed_sweep                     1      proc       the last strobe was a sweep slot's, since the last frame strobe
strobed_beam                      6      proc       beam of that strobe
switch_valid                      1      proc       one cycle after the first cycle of each strobe
switch_first                      16     proc       ``s + L + 8``, first sample of that strobe's switch span
bf_sclk, bf_mosi, bf_cs_n         4      proc       SPI masters
bf_load                           4      proc       load strobes, ODDRX1F
bf_miso                           4                 not used
================================  =====  =========  ==========================================

SDRAM capture
=============

``bte_sdram`` records one chain's aligned samples into the x32 SDR SDRAM on
``mem`` and returns single words to the host. A capture front on ``proc``
packs four 24-bit samples into three words, a dual-clock FIFO of 512 entries
of 33 bits (a marker flag and a word) in one EBR carries them to ``mem``, the
controller writes each capture from word address 0 in full-page bursts and
serves read-back requests between captures, and the pad cells forward the
clock and launch every other output on the falling edge of ``mem``. Its
ports, packing, trigger rules, read-back protocol and reset behaviour are in
the interface specification, SDRAM capture.

``bte_top`` instantiates the unit as ``u_sdram``, so the floorplan keeps it
in the shell. ``bte_proc`` exports the aligned-sample tap of its front
(``x_valid``, ``x_re``, ``x_im``), and the top level picks chain
CAPTURE_CHAIN from it into one register stage on ``proc``. The choice is
held while ``capture_busy`` is high, so a capture never mixes two chains.
CAPTURE_CHAIN reaches ``proc`` in the configuration snapshot together with
CHAIN_MASK and the other ``proc`` levels. The unit pairs its own resets and
takes the plain domain resets. It copies the ``reg`` reset into one register
of its own on reg_clk, so that its ``reg`` reset synchronizers stay apart
from those of the host port (clock and reset plan, Resets).

=====================  ===========================================================
``u_sdram`` port       Connected to
=====================  ===========================================================
mem_clk, mem_rst       ``mem`` clock and its domain reset
mem_lead_clk           ``mem_lead``, the sd_clk output cell clock of PLL C
proc_clk, proc_rst     ``proc`` clock and its domain reset
reg_clk, reg_rst       ``reg`` clock and its domain reset, copied once inside the unit
sample_valid, sample   ``x_valid`` and ``{x_re, x_im}`` of the chosen chain, registered once
cap_trig               the ``cap_trig`` pin, synchronized inside the unit
config_toggle          ``config_toggle`` of ``bte_host``
capture_length         CAPTURE_LENGTH, a static ``reg`` level
trigger_toggle         flips on every write of one to CAPTURE_CONTROL[0]
capture_busy           CAPTURE_STATUS BUSY, and holds the chain choice
triggers_ignored       CAPTURE_STATUS TRIGGERS_IGNORED
capture_overflow       CAPTURE_STATUS OVERFLOW, an event
memory_ready           CAPTURE_STATUS MEMORY_READY
words_captured         CAPTURE_WORDS
read_request           toggle from ``bte_host``, one request in flight
read_address           CAPTURE_ADDRESS as sent, held until the answer
read_response          back to ``bte_host``, synchronized there
read_data              taken by ``bte_host`` when the response arrives
sd_*                   SDRAM pins
=====================  ===========================================================

BUSY and TRIGGERS_IGNORED travel in the ``proc`` status bridge with the
overflow as an event, and MEMORY_READY and CAPTURE_WORDS in the ``mem``
status bridge. The registers follow SNR_DATA in the map, and their full
description is in the interface specification, SDRAM capture, Registers.

==========  ===============  ======  ==========================================================
Address     Name             Access  Fields
==========  ===============  ======  ==========================================================
0x0044      CAPTURE_CHAIN    RW      [1:0] chain recorded
0x0048      CAPTURE_LENGTH   RW      [23:0] capture length in words
0x004C      CAPTURE_CONTROL  W       [0] write one to trigger a capture
0x0050      CAPTURE_STATUS   R       [0] BUSY, [1] MEMORY_READY, [2] OVERFLOW, [3] READ_READY,
                                     [31:16] TRIGGERS_IGNORED
0x0054      CAPTURE_WORDS    R       [23:0] words written by the last capture
0x0058      CAPTURE_ADDRESS  RW      [22:0] word address to read back
0x005C      CAPTURE_DATA     R       [31:0] word read back
==========  ===============  ======  ==========================================================

Every register resets to zero. OVERFLOW is sticky and is cleared by writing
one to bit 2 of CAPTURE_STATUS. Writing CAPTURE_ADDRESS clears READ_READY and
sends a request, and a second write while the first is in flight discards the
first answer.

The requirement names a 256 Mbit part. A geometry of 4 banks, 8,192
rows and 512 columns of 32 bits is a 512 Mbit part, while 4 banks, 4,096 rows
and 512 columns give exactly 2^28 bits. We keep the external figure, so the
controller uses 12 row bits (``ROW_BITS`` = 12) and holds ``sd_a[12]`` low.
``ROW_BITS`` = 13 addresses a 512 Mbit part of the same organization.

The controller is built for a generic -7 grade part at CAS latency 3. None of
these figures comes from the data sheet of a chosen part, so every one is
assumed.

=================  ============  ==================
Parameter          Assumed       Controller
=================  ============  ==================
tRCD               20 ns         3 cycles, 24 ns
tRP                20 ns         3 cycles, 24 ns
tRAS               42 ns         7 cycles, 56 ns
tRC                66 ns         11 cycles, 88 ns
tRFC               66 ns         9 cycles, 72 ns
tWR                15 ns         2 cycles, 16 ns
tMRD               2 clocks      4 cycles
tRAS max           100 us        rows close at every refresh
Refresh interval   7.81 us       957 cycles at most
Power-up wait      200 us        25,600 cycles, 204.8 us
Init refreshes     2             8
CAS latency        3             3
tAC, tOH           5.4, 2.5 ns
tIS, tIH           1.5, 0.8 ns
=================  ============  ==================

The refresh interval comes from 8,192 refreshes in 64 ms, the more demanding
of the two common figures. The controller asks for a refresh 940 cycles after
the previous one and sends it as soon as the current burst or read has been
closed.

The controller starts a burst when 256 entries wait in the capture FIFO. The
longest wait after that comes from a read-back that has just started (11
cycles), the start marker (2), a refresh that falls due (18) and the next
ACTIVE (5), 36 cycles, and another 5 pass in the synchronizers. At 0.6 words
a cycle that adds 25 entries, so the FIFO peaks near 281 entries (263 seen in
the model testbench). It reports almost full at 504 entries and keeps eight
for writes in flight, so the 223 entries between would absorb a further
3.0 us of stall.

Every output leaves an ODDRX1F cell. The cell of ``sd_clk`` runs on
``mem_lead``, 0.75 ns ahead of ``mem``, so that the read data reaches the
input registers in the DQ I/O cells early enough for their capture on the
falling edge of ``mem``. Those registers hand the word to ``dq_held`` on the
next falling edge and to ``dq_in`` on the rising edge after it, and the
controller takes it into ``read_data`` one cycle later, 8 cycles after the
READ command is registered. The pin timing of commands, writes
and reads is budgeted under Interface timing budgets, SDRAM.

Pins and floorplan
==================

Every port of ``bte_top`` has a fixed pin, I/O standard and bank, the same in
both images, and the Pin and bank plan lists them with the reasons for the
bank split of the SDRAM. Both images are placed with one floorplan, a core
for the processing units and a ring of shell regions beside their pins,
described with the reason for each region's place in the Floorplan.

Budgets
=======

Every figure marked assumed comes from a generic part or board, not from a
data sheet or a measurement.

Precoder cycles
---------------

A frame lasts 9,000 ``prec`` cycles (100 us at 90 MHz), and a schedule may use
7,650 of them (Frame schedule). The Gram unit takes 16 cycles per subcarrier
and a step pass 4, so point-to-point needs the Gram pass (with pass 0 running
alongside it), three further passes and the pipeline tail, ``28 NUSED + 93``
to ``28 NUSED + 96`` cycles. The hub with all eight sites active needs eight
passes of 4 cycles and its tail, ``32 NUSED + 61`` to ``32 NUSED + 64``, and a
chain in ``M`` does not change that. The spread of three cycles comes from
the phase of the free-running issue counter at which ``frame_go`` is sampled.
The figures below are measured in simulation from ``frame_go`` to the
accepted end marker with ``out_ready`` held high, over all four phases
(``tests/test_precoder_phase.py`` at 208, run record "Review checks at 208").

=============================  ==============  ==============  ===============  ==================
Variant                        192 used        208 used        Share of 9,000   Margin to 7,650
=============================  ==============  ==============  ===============  ==================
Point-to-point                 5,469 to 5,472  5,917 to 5,920  66% at 208       1,730 at 208
Hub, eight sites               6,205 to 6,208  6,717 to 6,720  75% at 208       930 at 208
=============================  ==============  ==============  ===============  ==================

With fewer active sites the hub is shorter, but never shorter than the Gram
unit (``16 NUSED``) and a tail of about 64 cycles, or about 80 when the pilot
site is active.

Link words
----------

The link sends 125 million words a second, 12,500 words or 200,000 bits in a
frame. A record is 7 words (112 bits), and a frame adds 4 words for the
header, the counter, the frame end and the CRC. Point-to-point sends two
records per subcarrier and the hub eight.

==================================  =======  ============  ============  ========
Case                                Records  Words         Bits          Share
==================================  =======  ============  ============  ========
Point-to-point, 192 subcarriers     384      2,692         43,072        21.5%
Point-to-point, 208 subcarriers     416      2,916         46,656        23.3%
Hub, 192 subcarriers                1,536    10,756        172,096       86.0%
Hub, 208 subcarriers                1,664    11,652        186,432       93.2%
==================================  =======  ============  ============  ========

The earlier estimate of 159,744 bits for the hub counted the weights alone.
With record headers the hub at 208 leaves 848 words (6.8 us) of the frame for
idle and the engine's start-up. The hub engine produces a record every 4
cycles (44 ns), faster than the link's 56 ns, so records pile up in the
weight FIFO and the link sends them back to back from the frame's first
record to its frame end. The 512-entry FIFO never fills at the frame rate,
because what piles up is about a fifth of the frame's 1,664 records. In
``tests/test_prec_link_208.py`` it peaks at 343 entries at 208 with chain 2
in ``M`` and a ``frame_go`` every 9,000 ``prec`` cycles, with no stalled
cycle (run record "Review checks at 208"). A ``frame_go`` 1,440 cycles early
raises the peak to 507. So the hub engine does not stall, and the
link only waits for the first record, which comes early because the engine
takes ``M`` with the frame descriptor and issues its first step in the first
cycle of the frame. At 208, with chain 2 in ``M`` and a ``frame_go`` every
9,000 ``prec`` cycles, the CRC word leaves 93.96 us after its ``frame_go``
(``tests/test_prec_link_208.py``).

Point-to-point produces its records in two bursts of ``NUSED``, one record
every 4 cycles. At 208 a burst lasts 9.2 us, in which the link sends 165
records, so the FIFO peaks at 43 entries in the same test and the engine
never stalls.
Either way every frame's weights have left before the next frame's first
ones.

The timing of the lanes at the pins is budgeted under Interface timing
budgets, Weight link.

SDRAM
-----

One chain at 100 MS/s and 24 bits a sample is 2.4 Gb/s, or 75 million words
a second after packing four samples into three words. At 125 MHz that is
0.6 words per ``mem`` cycle against a peak of one word (4.0 Gb/s). Padding
each sample to 32 bits would need 3.2 Gb/s, more than the 2.8 Gb/s usable.

Each burst costs 8 cycles without data (write recovery, precharge, tRP, the
idle decision, ACTIVE and tRCD), and each refresh inside a burst costs 18. A
row has 512 columns and a refresh falls about every 957 cycles, so a stream of
full rows keeps (1 - 18/957) x 512/520 = 0.966 words per cycle, 3.86 Gb/s.
Bursts start at 256 words, so the worst case is 256/264 x 0.981 = 0.951 words
per cycle, 3.80 Gb/s. The capture needs 63% of that, and the requirement's
usable 2.8 Gb/s stays the planning figure, of which the capture takes 86%.

The 256 Mbit part holds 2^23 = 8,388,608 words. At 75 million words a second
that is 111.8 ms, or 11,184,810 samples.

Beamformer SPI
--------------

One beam-select write is a 24-bit word at 25 MHz, 0.96 us of SCLK. With
CS_N set-up and hold, the word keeps CS_N low for 98 cycles (0.98 us), the
strobe follows 6 cycles after CS_N rises and lasts 4, and the next word may
start 110 cycles (1.10 us) after the first CS_N fall. That is 38% of a
2.88 us symbol, and the 178 cycles left over hold one codebook word with the
112 cycles of room that a word needs before the next slot. A full codebook
load of 2,048 words takes 217,088 cycles (2.17 ms) without lock and about
512,144 cycles (5.12 ms) in the gaps of a full-size sweep at ``L`` = 32. Until
each frame strobe the room before symbol 2 is counted for a lead of 100, so
that a raise taken at the strobe cannot meet a load word, and at ``L`` = 32
this leaves the figure unchanged (``test_sweep.py::test_sweep_bench`` on full
frames).

Lane-loss rejoin
----------------

A chain restored from its kept latency has its delay 643 cycles after its
lane clock's return at the latest, and a trusted one is unmasked after at
most 1,139 cycles (1,219 in the short configuration), both within one frame.
Its rows are back in ``H`` after about 12,131 cycles (5,011), more than a
frame (Deskew).

A converter that comes back a sample late is restored a sample off and
corrected by the check on its next preamble, 1,248 to 11,247 cycles after
its lane clock's return (1,248 to 4,127 in the short configuration). The
worst case, a restore that just misses a preamble's release point, is more
than one frame, and so is every return in the 1,247 cycles from ``b0 - 675``
to ``b0 + 572`` of a frame. The chain's rows are all lined up in ``H`` after
about 22,419 cycles at worst (Check of a restored chain).

A chain measured on the air has its delay corrected within one frame,
9,926 cycles of the 10,000 in the worst case (507 of bring-up, then the wait
for the next preamble and 572 samples to apply its result), when the chain's
first measurement after its return is accepted (Deskew). The same sum is
2,806 cycles against 2,880 in the short configuration. Such a chain is
unmasked after at most 19,354 cycles and its rows are back in ``H`` after
about 21,098. A chain whose preamble result is rejected takes up to 10,202
cycles, and a chain whose only pilot symbol is rejected waits for the next
preamble. These are listed under Not yet built or not yet met.

Resources
---------

The first table gives each unit's cells after yosys ``synth_ecp5
-nowidelut`` of that unit alone at ``NUSED`` = 208, as printed by
``scripts/unit_resources.py --nused 208`` on commit d8e002f (run record
"Review checks at 208"). A LUT4 position counts a LUT4 as one, a CCU2C carry
cell as two and a 16x4 LUT RAM as four. nextpnr packs a unit into 5% to 16%
more logic cells than this (29,247 for the receive front and 6,385 for the
point-to-point precoder, run records "Receive front with four correlators,
out of context" and "Precoder engine out of context").

=====================================================  ==============  =====  ======  ==========================
Unit (modules)                                         LUT4 positions  EBR    MULT18  Estimate (LUT, EBR, MULT)
=====================================================  ==============  =====  ======  ==========================
Capture, recovery, clocks (4 conv_chain, 1 recovery)   2,115           0      0       3,600, 4, 0
Deskew, front end, windows (proc_front without sync)   7,999           5      16      7,200, 0, 16
Four correlators and timing (sync)                     16,881          0      1       10,000, 12, 16
FFT (4 fft256)                                         9,508           12     48      12,800, 16, 48
Channel estimate, SNR tables, channel buffer, p2p      2,491           19     8       4,800, 32, 16
Channel estimate, SNR tables, channel buffer, hub      3,390           47     8       about 130 EBRs in the hub
Precoder engine, point-to-point                        6,039           15     27      6,000, 30, 16
Precoder engine, hub                                   5,510           50     27      6,000, 30, 24
Sweep sequencer and SPI                                570             4      0       2,000, 4, 0
SDRAM capture                                          614             1      0       2,700, 8, 0
Host port, bridges, converter SPI, weight FIFO, link   1,541           3      0       2,500, 6, 0
=====================================================  ==============  =====  ======  ==========================

The hub's channel estimate holds a set of four SNR tables for each site
(32 EBRs), and the channel buffer takes 15. With the precoder's 50 the hub
image comes to 122 EBRs against the estimate of about 130.

The table predates the rejoin check and the merged deskew rules. On the
merged source the same script gives the deskew row 9,070 positions (4,758
LUT4, 1,986 CCU2C and 6,044 flip-flops, with the same EBRs and multipliers)
and the correlator row 16,955 (run record "Deskew rules merged").

The second table is the synthesis of each whole image at ``NUSED`` = 208
(``make synth`` on commit d8e002f, ``bte_top`` under ``synth_ecp5
-nowidelut``), with every unit connected. No synthesis log holds an ABC
assertion.

==============  ======  ======  =======  ======  ==============  ===  ===  ======
Image           LUT4    CCU2C   DPR16X4  FF      LUT4 positions  EBR  PLL  MULT18
==============  ======  ======  =======  ======  ==============  ===  ===  ======
Point-to-point  22,568  11,950  385      43,495  48,008 (57%)    59   3    100
Hub             23,226  11,814  385      42,584  48,394 (58%)    122  3    100
==============  ======  ======  =======  ======  ==============  ===  ===  ======

The percentages are of the device's 83,640 LUT4. The units of the first
table add up to within 1% of these figures in LUT4, CCU2C and flip-flops
(point-to-point 22,508 LUT4 and 43,932 flip-flops, hub 23,142 and 42,972)
and to exactly the same LUT RAM, EBR and multiplier counts. The small
difference comes from the image's own ABC script and from logic that
synthesis shares or removes across unit boundaries. The point-to-point image
uses 28% of the 208 EBRs and the hub 59%, and both use 64% of the 156
multipliers. On the source of the run record "Hub masked chains from the
frame descriptor" each image had at most 37 LUT4 and 5 CCU2C fewer at 192
and the same flip-flop, EBR and multiplier counts. These are synthesis
figures, and the placed and routed figures are kept in the run records. The
design is neither padded nor cut to meet the estimates. The four
correlators and the timing take 16,881 LUT4 positions against the estimate
of 10,000. The 504 stage adders of the transposed correlators alone take
9,504 of them (4,752 CCU2C at 15 to 20 bits), and the magnitudes, hit tests,
window sums and own-peak units come on top. They use one multiplier against
16 and no EBR against 12, because the correlators need adders only and a
single multiplier forms the frequency estimate. The channel estimate uses 8
against 16, two squares per chain for its power sums. The precoder uses 27
multipliers in each variant, against estimates of 16 and 24, for the reason
given under Multipliers.

Interface timing budgets
========================

Every external interface has one budget here, with each term, its value,
where the value comes from and the margin that is left. A term inside the
device is a routed figure wherever nextpnr has one. It is the arrival time at
the endpoint in the ``--report`` file, clock-to-output and logic included,
and the worst of the four routed images of commit cdb9c61 (point-to-point
and hub, seeds 1 and 2, run record "Images at the closing RTL"). nextpnr
gives no delay to the pad buffers, the primary clock trees, the clock
inversion of an I/O cell or its output delay, so those terms are assumed, as
is everything outside the device. Where a budget needs a clock skew it takes
the allowances of the hold check (Hold). Two registers on one tree differ by
the allowances of the levels below the last node they share, and by 0.30 ns
at most, which is also the figure for two trees. Two outputs of one PLL add
0.20 ns. No part, board or modem has been chosen, so every assumed figure is
a generic one.

The pad buffers are taken as follows in every budget.

==============================================  =======  ==========================================================
Pad term                                        Assumed  Reason
==============================================  =======  ==========================================================
Input buffer, LVCMOS18, LVCMOS25 or LVCMOS33    1.5 ns   nextpnr starts an input path at the pad cell with no delay
Output buffer, LVCMOS18 or LVCMOS25             5.0 ns   slow slew into about 10 pF, nextpnr ends at the pad cell
Output skew between pins of one bank            0.3 ns   same standard and slew, buffers and package
==============================================  =======  ==========================================================

These figures must be confirmed against the ECP5 and ECP5-5G Family Data
Sheet, sysIO buffer switching characteristics, once the board is fixed.

Converter lanes
---------------

Each lane bit lasts 1.667 ns at 600 Mb/s, and the converter sends its lane
clock with its edges in the middle of the bits. The IDDRX2F takes a bit on
each edge of the bank's edge clock. The path from a lane pin through its
DELAYF to the IDDRX2F and the path from the lane clock pin through ECLKSYNCB
to the edge clock have no figure in nextpnr or the Trellis database, and
neither do the traces. Their fixed part is removed by the host, which sets
each lane's DELAYF (LANE_DELAY) so that the edge sits in the middle of the
eye as the I/O cell sees it. What is left for the budget is the part that
varies.

===============================================  ========  =====================================================================
Term                                             Value     Source
===============================================  ========  =====================================================================
Bit at 600 Mb/s                                  1.667 ns  requirement
Converter clock-to-data skew, both sides         0.500 ns  assumed, +-0.25 ns for a generic 12-bit serial LVDS converter
Converter and reference jitter, peak to peak     0.150 ns  assumed
Lane-to-clock trace mismatch, change in service  0.050 ns  assumed, the fixed part is removed by DELAYF
DELAYF setting, half a tap                       0.013 ns  assumed tap of 25 ps
IDDRX2F setup and hold at the pin                0.350 ns  assumed
Margin                                           0.604 ns  0.30 ns on each side of the sampling edge
===============================================  ========  =====================================================================

127 taps of 25 ps reach 3.2 ns, nearly two bits, so every phase of the eye
can be reached even with a tap a fifth shorter than assumed. Moving a lane
by 127 taps takes 3.4 us, one tap every four ``conv_k`` cycles. Word
alignment then takes at most 48 ``conv_k`` cycles with one-bit slips and 105
with two-bit slips, and the whole bring-up fits in 507 ``proc`` cycles (Lane
loss and rejoin). Behind the I/O cells the IDDRX2F words reach the aligner
in 0.98 to 1.98 ns, routed, against the 6.67 ns of ``conv_k``, which nextpnr
times (the converter clocks reach 162 to 207 MHz in the four images).

Weight link
-----------

Each bit lasts 2 ns at 500 Mb/s. All five pairs leave ODDRX1F cells in bank
3 on ``link`` and pass the output delay (DELAYF) of their own I/O cells, so
clock and data leave on the same edges of one clock tree and no PLL phase
error and no second tree enter the budget. The data sheet's generic x1
output rating of 500 Mb/s for the -8 grade is assumed here and must be
confirmed against the ECP5 and ECP5-5G Family Data Sheet, External Switching
Characteristics.

Each clock edge sits a delay after the start of the bit it samples, while the
end of that bit is the next edge of ``link``. The first bit of a pair lasts
as long as ``link`` is high and the second as long as it is low, so the duty
cycle and the half-period jitter of ``link`` shorten the time after a clock
edge only. The budget therefore has a column for each side of the edge, at
the default taps, after training alone, and with tracking in service.

===============================================  ========  ========  ========  ========  ========  ========  ==============================================================
Term                                             Default,  Default,  Trained,  Trained,  Tracked,  Tracked,  Source
                                                 before    after     before    after     before    after
===============================================  ========  ========  ========  ========  ========  ========  ==============================================================
Half a bit on either side of the clock edge      1.00 ns   1.00 ns   1.00 ns   1.00 ns   1.00 ns   1.00 ns   quarter period
Output skew between the five pins of bank 3      0.30 ns   0.30 ns                                           assumed, pad table, trained out
Clock tree of ``link`` to the five I/O cells     0.20 ns   0.20 ns                                           hold check allowances below a shared spine, trained out
Nominal tap against the assumed 25 ps            0.20 ns   0.20 ns                                           assumed, a fifth of the 40 taps, trained out
Delay spread over process, voltage, temperature  0.16 ns   0.24 ns                                           assumed, a fifth of 20 or 30 ps over 40 taps, trained out
Board skew between pairs                         0.10 ns   0.10 ns                                           assumed, trained out
Tap quantization                                 0.013 ns  0.013 ns  0.09 ns   0.09 ns   0.054 ns  0.054 ns  rounding of DEL_VALUE, 2.5 taps of 36 ps in training, 1.5 in tracking
Delay drift over voltage and temperature                             0.32 ns   0.32 ns                       assumed, a fifth of the largest trained difference, tracked out
Drift of the output and tree skews                                   0.14 ns   0.14 ns                       assumed, a third of 0.30 ns and a fifth of 0.20 ns, tracked out
Drift of the edge's distance from the early end                                          0.11 ns   0.11 ns   assumed, a fifth of 0.56 ns, when only the early end is tracked
Drift within the tracking interval                                                       0.01 ns   0.01 ns   assumed rate of 10.4 ps a second over two rounds of half a second
Duty cycle of ``link`` at the output cells                 0.20 ns             0.20 ns             0.20 ns   assumed, 45 to 55% of the 4 ns period
Half-period jitter of ``link``                             0.10 ns             0.10 ns             0.10 ns   assumed
Pulse-width distortion of the LVDS drivers       0.05 ns   0.05 ns   0.05 ns   0.05 ns   0.05 ns   0.05 ns   assumed, clock and data lanes have their own drivers
Jitter and distortion seen in the window                             0.06 ns             0.06 ns             two fifths of 0.15 ns, narrows the window
Edge placed at two fifths of the window                              0.14 ns   -0.14 ns  0.14 ns   -0.14 ns  a tenth of the 1.40 ns window, moved to the after side
Receiver setup or hold                           0.30 ns   0.30 ns   0.30 ns   0.30 ns   0.30 ns   0.30 ns   assumed, a generic LVDS receiver of the modem
Change of the receiver's setup or hold                               0.06 ns   0.06 ns             0.06 ns   assumed, a fifth of 0.30 ns, setup tracked, hold tracked with the late ends
Edge following a change of the setup                                                               0.06 ns   the edge keeps its distance from a tracked early end that moves up
Margin                                           -0.32 ns  -0.70 ns  -0.16 ns  -0.12 ns  0.28 ns   0.20 ns   met with tracking
===============================================  ========  ========  ========  ========  ========  ========  ==============================================================

The eye is not met at the default taps (40 on the clock lane, 0 on the data
lanes), nor after training alone, but it is met on both sides with tracking,
by 0.28 ns before the edge and 0.20 ns after it in the worst case. The
tracked columns take the case in which only the early end of the window is
within the data lanes' reach. Where the late ends are in reach too (below),
the modem places the edge at two fifths of the window it measures now, the
rows for the edge's distance, the receiver's hold and the edge following the
setup drop out, and the margins are 0.39 ns before the edge and 0.43 ns
after it. At the default taps the 40 taps of the clock lane place its edges
0.64 to 1.44 ns into the bits over the tap's range of 16 to 36 ps, so the two
tap rows take 0.36 ns before the edge and 0.44 ns after it. The term that
limits the worst case is the receiver's own setup and hold (0.30 ns), which
no placement can remove.

The five I/O cells sit in column 126,
rows 71 to 83, all in the lower-right quadrant, and take ``link`` from one
spine through the branches of five rows. The hold check lets two such sinks
differ by the allowances of the branch, the tile and the sink (0.10, 0.05
and 0.05 ns), 0.20 ns in all. The delay line is not compensated for process,
voltage or temperature. The nominal tap may differ from the assumed 25 ps,
and we allow a fifth, as the converter lanes do in their reach. Around its
nominal value the delay moves with process, voltage and temperature, and we
allow another fifth, so a tap lies between 16 and 36 ps. The former clock
lane on a 90-degree PLL output with its own tree had -0.25 and -0.55 ns
with the same rows.

Training measures the eye at the modem's receiver and sets the five delays
from it, so everything that is fixed once the board is powered falls out:
the skew between the output pins, the clock tree, the board, the nominal tap
and the process part of the delay spread. Tracking measures the same eye
again in every frame's idle time and moves the data lanes when it has
moved, so what changes after training falls out as well, up to what can
change between two corrections. What remains is what the measurement cannot
resolve, the duty cycle and jitter that the window does not show, and the
receiver itself.

Quantization
  Training finds each end of the passing window to one tap, places the
  edge to half a tap, and leaves up to one tap of residual skew between the
  data lanes after their coarse setting, 2.5 taps in all. Tracking measures
  the ends of each lane's own window to a tap and places that lane to half
  a tap, 1.5 taps. We take the longest tap (36 ps), 0.09 and 0.054 ns.

Delay drift
  The delay of each cell moves with voltage and temperature after training.
  No figure has been found for DELAYF, so we take the whole assumed spread,
  a fifth. The five cells share bank 3's supply and the die temperature,
  and a common change cancels between lanes except for the part that acts on
  the difference of their settings. Training sets that difference to the
  quarter period plus whatever the static skews need, which is 1.6 ns when
  the output, tree and board skews (0.60 ns) all act against the clock lane.
  A fifth of that is 0.32 ns. Tracking sees this drift as a move of the
  window's ends and takes it out. When it tracks only the early end, it
  keeps the clock edge a fixed number of taps above it, two fifths of the
  1.40 ns window, and the drift of those taps (a fifth of 0.56 ns, 0.11 ns)
  stays.

Skew drift
  The static skews are trained out, but their own change with voltage and
  temperature is not. We take a third of the output skew (the drivers move,
  the package does not) and a fifth of the tree allowance, as for any other
  delay on the die. The board's 0.10 ns is taken as static, since the
  change of a trace's delay over temperature is below a picosecond here.
  Tracking takes this drift out with the delay drift, because it moves both
  ends of the window alike.

Duty cycle, jitter and driver distortion
  The duty cycle and the half-period jitter of ``link`` are common to the
  clock and the data, which leave on the same edges, and they shorten only
  the bit after the clock edge, so they stay whole on that side. The LVDS
  drivers of the clock lane and of a data lane are different, so a bit that
  starts on its driver's slower transition starts late against the clock
  edge, and the distortion counts on both sides. Each measurement sees part
  of these terms, and the window it finds is up to 0.15 ns narrower.

Receiver
  The window that the modem measures holds its receiver's setup and hold as
  they are at the time, anywhere up to 0.30 ns each. The placement below is
  worked for the widest case (0.60 ns together), and a receiver that needs
  less gets more on both sides. After training alone, a receiver whose
  setup or hold moves takes the move from the margin directly, so the modem
  had to hold each within 0.06 ns of its value at training. Tracking sees a
  change of the setup at the early end, and of the hold at the late ends
  when they are tracked, so the requirement stays only for the hold when
  the late ends are out of reach. In that case a rise of the setup also
  moves the tracked early end up, and the edge follows it at its fixed
  distance, which costs the side after the edge another 0.06 ns.

The modem measures the window separately for the bits taken on the rising
and on the falling clock edge. The mean of the two late ends is the end of
a 2 ns bit, because the first and second bits of a pair add up to one
period, so a static duty cycle falls out. With the receiver's 0.30 ns on
each side the window is 1.40 ns wide, or 1.25 ns with everything that
the measurement can see of the jitter and the distortion. The side after the
edge must carry 0.35 ns more than the side before it, so the modem places
the edge at two fifths of the window from its early end instead of its
centre. This moves 0.14 ns from the before side to the after side. Placed at
the centre, the trained edge would leave -0.04 ns before and -0.26 ns after
it.

Tracking interval
  The rails are regulated, so in service the supplies of bank 3 and of the
  core move only as slowly as their regulators' temperature, and anything
  faster is supply noise, which the jitter rows carry. We therefore take
  the drift rate from the die temperature and assume that it changes by at
  most 2 degrees Celsius a second. The fastest change in service is the
  warm-up after power-up or after ENGINE_ENABLE, a step of a few watts into
  a package and heat sink whose time constant is tens of seconds, while the
  ambient of a tower node moves by a few degrees an hour. We also take the
  whole of the three drift rows of training (0.52 ns) to be reached over a
  change of 100 degrees, 5.2 ps a degree and so 10.4 ps a second. The modem
  must finish a tracking round, which measures every tracked end of every
  lane and applies the corrections, at least twice a second. A correction
  acts on probes taken up to a round before it and holds until the next
  one, so the edge can lag the window by two rounds, one second or at most
  0.01 ns of drift. A round needs 10,240 dwell words at each of six probe
  settings, 40 blocks each, and one block for the correction, 241 frames
  (about 24 ms), so twice a second leaves the modem a wide margin. Since
  10.4 ps a second is less than the shortest tap (16 ps) a second, one tap
  a round is enough to follow it.

Tracking range
  In service only the data lanes move, so each lane's setting relative to
  the clock lane, the clock lane's setting ``c`` less the lane's, ranges
  from ``c - 127`` to ``c``. Training ends with ``c = min(127, a - B +
  102)``, where ``a - B`` is the lowest early end over the lanes (interface
  specification, Weight link, Training). That leaves at least 25 taps
  below every early end and at least 14 above every edge, in the worst
  cases of a 16 ps tap, lane skews of 38 taps, an ideal receiver (an edge
  50 taps above the early end) and a window that starts 0.8 ns early or
  1.1 ns late. Over the full drift an early end moves down
  by at most 18 of those taps (0.20 ns of skew and receiver drift and a
  fifth of its own distance from the clock lane), and an edge moves up by at
  most 13, since a 16 ps tap can only grow. The late ends are in reach in
  most cases. Where a short tap, a late window and a large lane skew come
  together they are not, and that lane tracks its early end alone, which the
  tracked columns budget. No model of the procedure checks these counts on
  a synthetic eye.

The largest terms after training alone were the drift of the trained
difference, the drift of the skews and the change of the receiver, 0.52 ns
on each side. Tracking leaves 0.12 ns of them on the before side and
0.24 ns on the after side, in the case where only the early end is in reach.

Published figures
  We searched the stored public copies of the ECP5 and ECP5-5G Family Data
  Sheet and of the ECP5 and ECP5-5G High-Speed I/O Interface technical note
  for the figures in this budget: sysCLOCK PLL timing (output duty cycle
  and jitter), the sysIO buffer switching characteristics, the x1 transmit
  figures under External Switching Characteristics, and the DELAYF tap, its
  variation and its control timing under Input and Output DELAY. None of
  those tables was found. The technical note's section on clock-to-out
  constraints for transmit interfaces describes the aligned transmit
  figures (data invalid before and after the forwarded clock) and gives
  0.16 ns for the x2 gearing at 400 MHz as its example. That is another
  gearing and clock, so it is not used, and the output skew stays at the
  assumed 0.30 ns, which training removes in any case. Every figure marked
  assumed stays assumed, and the data sheet's x1 output rating of 500 Mb/s
  for the -8 grade must still be confirmed. The controller's DELAYF control
  timing (DIRECTION settled a cycle before MOVE and two after it, MOVE high
  for 8 ns, 24 ns between pulses) is our own choice and must be confirmed
  against the technical note, Input and Output DELAY.

Every setting from 0 to 127 taps is reachable on every lane, 2.0 ns at the
shortest tap and 4.6 ns at the longest. Stepping the clock lane one way and
the data lanes the other, training covers differences from -127 to 127
taps. The true window starts between -0.6 and 0.9 ns and ends between 1.1
and 2.6 ns (its centre lies within 1.0 +- 0.6 ns, and with an ideal receiver
it reaches 1 ns either side), so its early end is always found. At the shortest tap its late end
can lie beyond 127 taps. The modem then measures the tap against the
neighbouring bit's window, which starts one bit earlier on average over the
two edges, and places the edge from the early end alone (interface
specification, Weight link, Training).

The routed image must show the output delay enabled (``DELAY.OUTDEL``
ENABLED) in all five I/O cells, with ``DELAY.DEL_VALUE`` 0 on each of
link_d[3:0] and, on link_clk, the quarter period over the nominal tap
(``LINK_TAP_PS`` in ``bte_top``), rounded. ``scripts/pnr_summary.py`` derives
that value from the same figure and checks every image against it.

Inside the device the lane registers reach the output cells 0.91 to 1.86 ns
after a ``link`` edge, routed, against 4 ns, and the two-to-one stage from
``mem`` takes at most 2.33 ns of its 4 ns (crossing check, link word and
phase). These paths are timed, so the eye at the pins depends only on the
terms above.

SDRAM
-----

The SDRAM part and the board are not chosen, and every part figure below is
the assumed one of the SDRAM capture section (a generic -7 grade x32 part at
CAS latency 3). Every output leaves an ODDRX1F cell. sd_clk is an ODDRX1F on
``mem_lead`` with D0 = 1 and D1 = 0, so it rises 0.75 ns before ``mem``,
and every other output changes on the falling edge of ``mem``. Both are
output cells of the same kind, so their clock-to-pad delays cancel and only
skew counts.

==========================================  =======  =====================================================
Command, address, DQM and write data        Value    Source
==========================================  =======  =====================================================
Half period at 125 MHz                      4.00 ns  design
Lead of sd_clk                              0.75 ns  PLL C CLKOS3, design
Phase error of ``mem_lead`` to ``mem``      0.20 ns  hold check allowance
Clock trees of ``mem_lead`` and ``mem``     0.30 ns  hold check allowance for two trees
Output skew between SDRAM pins              0.30 ns  assumed, pad table
Trace mismatch, clock to signal             0.20 ns  assumed
Valid before the part's edge                2.25 ns  4.00 less the lead and the four skews
Part setup tIS                              1.50 ns  assumed
Setup margin                                0.75 ns
Valid after the part's edge                 3.75 ns  4.00 plus the lead less the four skews
Part hold tIH                               0.80 ns  assumed
Hold margin                                 2.95 ns
==========================================  =======  =====================================================

Inside the device the controller and the ``previous`` registers reach the
output cells of banks 4 and 6 in 0.53 to 5.78 ns, routed, against the 8 ns
of ``mem`` that nextpnr times. The long ones go to bank 4 at the far end of
the bottom edge (see the Floorplan). The DQ output enable leaves a register
on the falling edge and reaches the tristate controls 1.23 to 4.36 ns later,
routed. The controller turns it on with ACTIVE, 2.5 cycles before the first
word reaches the pins, and off 2.5 cycles after the part has taken the last
one, so it has more than 15 ns to spare on either side.

The read path is a round trip, so the clock-to-pad delay does not cancel.
Times are counted from the ``mem`` edge 4 cycles after the READ command is
registered, as it reaches the DQ input cells. The ``mem_lead`` edge 0.75 ns
before it makes the part drive the word (CAS latency 3), and the input
registers in the I/O cells take the word on the falling edge 12 ns later.

================================================  ========  ========  ==========================================
Read path                                         Earliest  Latest    Source
================================================  ========  ========  ==========================================
``sd_clk`` clock to pad                           3.00      5.00      assumed, both clock trees and the buffer
Lead of ``mem_lead``                              -0.75     -0.75     design
Phase error of ``mem_lead``                       -0.20     0.20      hold check allowance
Trace to the part                                 0.30      0.80      assumed
Part tAC                                                    5.40      assumed
Trace back                                        0.30      0.80      assumed
Data valid at the pad from                                  11.45
Next edge, 8.00 later, plus tOH 2.50              13.15               tOH assumed
Capture edge                                      12.00     12.00     falling edge of ``mem``
Input register setup 0.50, hold 1.00                                  assumed, the register sits in the I/O cell
Setup margin                                                0.05
Hold margin                                       0.15
================================================  ========  ========  ==========================================

The window at the pad is 1.70 ns wide against 1.50 ns of setup and hold.
Before the lead the falling edge sat at its early end and setup failed by
0.50 ns, while the rising edge 4 ns later would miss hold by 2.9 ns. A lead
of 0.80 ns would centre the window exactly. The PLL moves an output in steps
of a quarter of a nanosecond, and 0.75 ns is the step that leaves both sides
positive. A separate capture clock on the DQ input cells was not possible,
because each DQ pin has one I/O cell for its output and input registers and
that cell takes a single clock, and capture registers in the fabric would
add routes that differ by about 2 ns between the 32 bits.

Inside the device the word moves from the input registers to ``dq_held`` on
the next falling edge, a whole period of 8 ns, then to ``dq_in`` on the
rising edge half a period later, and to ``read_data`` one period after that.
nextpnr takes an input cell register as a rising-edge register whatever its
clock inversion, so it bounds the first hop by 4 ns, which is stricter than
the real 8 ns. ``dq_held`` and ``dq_in`` sit together in the SDRAM region,
and ``read_data`` beside the host port, which it feeds, so the long route
gets the whole period.

======================================  ========  ===============  ===========================
Read-back hop                           Real      nextpnr's bound  Routed
======================================  ========  ===============  ===========================
Input register to ``dq_held``           8 ns      4 ns             0.98 to 1.75 ns
``dq_held`` to ``dq_in``                4 ns      4 ns             0.76 to 1.97 ns
``dq_in`` to ``read_data``              8 ns      8 ns             1.42 to 6.41 ns
======================================  ========  ===============  ===========================

The routed figures come from four images of commit f9bdcef (point-to-point
seeds 1, 3 and 4, hub seed 2). Their worst ``mem`` paths lie outside the
SDRAM unit (120.3 to 150.0 MHz, and point-to-point seed 4 misses on the
``mem`` status bridge of the host port). The other images of that commit
had not been routed. The images of commit cdb9c61 took the word straight from the
input registers onto the rising edge, a route of 1.12 to 3.53 ns against a
real half period of 4 ns that nextpnr took for a whole one. A half-period
hop from ``dq_held`` straight to ``read_data`` crossed the die and held
``mem`` to 83.5 MHz in a trial image, hence ``dq_in``. The controller now
takes the word 8 cycles after the READ command is registered, one cycle
later than before, and an idle read-back takes 130 ns in the unit
testbench.

QSPI host port
--------------

The engine changes IO on the third ``reg`` edge after SCK reaches the first
synchronizer flop, and the first of those edges comes 0 to 20 ns after it
(interface specification, Host port, Timing). On the first data nibble the
output enable turns on in the same cycle, and its path is the longer one.

=======================================================  ========  ==============================================
Engine to master, read data                              Value     Source
=======================================================  ========  ==============================================
SCK input buffer                                         1.50 ns   assumed, pad table
SCK pad to first flop                                    2.01 ns   routed
Three ``reg`` edges, the first 0 to 20 ns after SCK      60.00 ns  design
IO output enable to the pad cell                         4.35 ns   routed, the data path is 2.32 ns at most
IO output buffer, LVCMOS18                               5.00 ns   assumed, pad table
Board, SCK out and IO back                               2.00 ns   assumed
Master setup time                                        5.00 ns   assumed
Total                                                    79.86 ns
Margin against 80 ns at 12.5 MHz                         0.14 ns
=======================================================  ========  ==============================================

When the master writes, the engine samples IO on the ``reg`` edge at which
SCK reaches its first synchronizer flop, 0 to 20 ns after the rising edge at
the flop. The master holds IO from 5 ns before to 25 ns after its rising
edge. The routed SCK path is 1.32 to 2.01 ns and the IO paths 1.06 to
1.53 ns, so the SCK path is at most 0.95 ns longer and at most 0.21 ns
shorter than an IO path.

=======================================================  ========  ==============================================
Master to engine, write data                             Value     Source
=======================================================  ========  ==============================================
IO hold after the SCK rising edge                        25.00 ns  interface specification
Latest sampling edge after SCK reaches the flop          20.00 ns  ``reg`` period
SCK path longer than IO path                             0.95 ns   routed
Input buffer skew                                        0.30 ns   assumed, pad table
Board skew, SCK to IO                                    0.50 ns   assumed
Flop setup and hold                                      0.30 ns   assumed
Hold margin                                              2.95 ns
IO setup before the SCK rising edge                      5.00 ns   interface specification
IO path longer than SCK path                             0.21 ns   routed
Skews and flop as above                                  1.10 ns
Setup margin                                             3.69 ns
=======================================================  ========  ==============================================

Beamformer SPI and load strobes
-------------------------------

SCLK, MOSI and CS_N of each master leave fabric registers on ``proc`` edges,
MOSI two cycles (20 ns) before SCLK rises and two cycles after (interface
specification, Beamformer interface, Word timing). SCLK has fast slew and
MOSI and CS_N slow slew, which the buffer row carries. The table gives the
worst subarray.

=======================================================  ========  ==============================================
MOSI and CS_N at the IC                                  Value     Source
=======================================================  ========  ==============================================
MOSI setup and hold around the rising SCLK edge          20.00 ns  design, each side
SCLK against MOSI, register to pad cell                  1.07 ns   routed, subarray 2 of p2p seed 2
Buffer difference, fast against slow slew                1.00 ns   assumed
Board skew                                               0.50 ns   assumed
IC setup or hold                                         5.00 ns   assumed
Margin on each side                                      12.43 ns
CS_N fall to first rising SCLK edge                      20.00 ns  design
SCLK against CS_N, register to pad cell                  0.45 ns   routed
Buffer difference and board skew                         1.50 ns   assumed, as above
IC requirement                                           10.00 ns  assumed
Margin                                                   8.05 ns
=======================================================  ========  ==============================================

The four load strobes leave ODDRX1F cells in bank 0 on one ``proc`` edge,
with both data inputs tied to the strobe register. That register reaches the
four cells 0.99 to 3.18 ns after its edge, routed, a cycle ahead of the edge
that sends the strobe out, so no fabric route enters the skew at the pins.
The requirement is that the four strobes latch within 5 ns of each other.

=======================================================  ========  ==============================================
Strobe skew                                              Value     Source
=======================================================  ========  ==============================================
Clock tree to the four I/O cells                         0.30 ns   hold check allowance
Output cells and buffers, fast slew                      0.30 ns   assumed, pad table
Board trace mismatch to the four ICs                     0.50 ns   assumed
Strobe input to latch, spread between ICs                2.00 ns   assumed
Total                                                    3.10 ns
Margin against 5 ns                                      1.90 ns
=======================================================  ========  ==============================================

Strobe window
-------------

The air interface reaches the aligned sample stage after the receive latency
``R``. When the strobe leaves on the edge at which ``x_index = c_k - L``, with
``c_k`` the first prefix sample of symbol ``k`` and ``L`` = STROBE_LEAD, the
antenna is receiving sample ``c_k - L + R``. The strobe therefore lands
``R - L`` samples after the prefix starts, plus the pad and board delay.

==============================================================  =======  ======
Stage                                                           Samples  ns
==============================================================  =======  ======
Converter pipeline latency (assumed)                            16       160
Serializer and lanes (assumed)                                  1        10
Capture (IDDRX2F, alignment, packing), last bit to FIFO write   3        30
Sample FIFO, write to the deskew's raw stage                    13       130
Deskew delay line at 8 and output stage                         9        90
Receive latency ``R``                                           42       420
==============================================================  =======  ======

The engine's own stages take 25 samples. The capture takes 28 to 34 ns, as
it packs two samples in three ``conv`` cycles, and the FIFO holds the eight
or nine samples of the stream start plus its pointer synchronizers and the
read decision. These were measured on chain 0 of the point-to-point clean
top-level run on 1622948, where sample 8,000 leaves the converter at
80,005 ns, is written to the FIFO at 80,042.7 ns, enters the raw stage at
80,175 ns and reaches the aligned stage at 80,265 ns
(``runs/2026-12-23-strobe-latency.md``).

The prefix covers samples ``c_k`` to ``c_k + 31``. The previous FFT window
ends at ``c_k - 5`` and the next one starts at ``c_k + 28``, 280 ns into the
prefix. With an assumed switching time of 100 ns, the strobe must land between
0 and 180 ns after the prefix starts. The middle would need ``R - L`` plus 0.5
samples of pad and board delay (5 ns, assumed) to be 9 samples. At the reset
value ``L = 32`` it is 10.5 samples, so the strobe lands 105 ns into the
prefix and the array has settled 205 ns into it. The full-size runs at 208
measure 99.8 to 110.2 ns with the same pad delay.

Three things move the landing point. The latency can differ by two samples
from one start to the next (FIFO fill and packing cadence), ``b0`` is good to
one sample, and symbols 0 and 1 are predicted from the previous frame, whose
``b0`` can move by up to three samples. Together that is up to 60 ns either
way for symbols 0 and 1 and 30 ns for the others.

=====================================  ============  ============
Case                                   Symbols 0, 1  Symbols 2 on
=====================================  ============  ============
Earliest landing after prefix start    45 ns         75 ns
Latest landing                         165 ns        135 ns
Array settled, latest                  265 ns        235 ns
Margin to the FFT window (280 ns)      15 ns         45 ns
=====================================  ============  ============

A strobe that no slot timed has none of this margin, and it can switch the
array in the middle of a window. Every strobe therefore names its switch
span, ``s + L + 8`` to ``s + L + 23`` for a pad edge at sample ``s``, and the
front tags each window that the span reaches (Sweep sequencer). A frame with
such a pilot window hands nothing over, and such a sweep window writes no
SNR entry.

If the measured latency is not 42 samples, the host sets STROBE_LEAD to the
measured latency minus 10. The sequencer takes the new value at the next frame
strobe, so one frame may still carry the old lead. The skew between the four
strobes is budgeted above.

Converter control SPI
---------------------

The engine takes MISO for bit ``j`` at ``reg`` edge ``4j + 3``, 60 ns after
the edge that made SCLK fall and 20 ns before the edge that makes it fall
again (interface specification, Converter control SPI, Frame timing). SCLK,
MOSI and the four CS_N leave fabric registers on the same ``reg`` edges. The
pins are in bank 3 on the right side and the registers in the host region
at the top, which makes these the longest output routes of the shell.

=======================================================  ========  ==============================================
MISO, read data                                          Value     Source
=======================================================  ========  ==============================================
SCLK register to pad cell                                6.18 ns   routed
SCLK output buffer, LVCMOS25                             5.00 ns   assumed, pad table
Board, SCLK out and MISO back                            2.00 ns   assumed
Converter, SCLK falling edge to MISO valid               20.00 ns  assumed
MISO input buffer                                        1.50 ns   assumed, pad table
MISO pad to first synchronizer flop                      3.97 ns   routed
Total                                                    38.65 ns
Margin against 60 ns                                     21.35 ns
=======================================================  ========  ==============================================

MISO must then hold until the flop has taken it. The converter changes MISO
only after the next falling SCLK edge, which leaves the engine 20 ns after
the sampling edge, so the hold margin is at least 20 ns.

=======================================================  ========  ==============================================
MOSI and CS_N at the converter                           Value     Source
=======================================================  ========  ==============================================
MOSI setup and hold around the rising SCLK edge          40.00 ns  design, each side
SCLK against MOSI, register to pad cell                  0.44 ns   routed
Output skew and board skew                               0.80 ns   assumed, pad table and 0.5 ns of board
Converter setup or hold                                  5.00 ns   assumed
Margin on each side                                      33.76 ns
CS_N fall to first rising SCLK edge                      40.00 ns  design
SCLK against CS_N, register to pad cell                  0.80 ns   routed
Output skew and board skew                               0.80 ns   assumed, as above
Converter requirement                                    5.00 ns   assumed
Margin                                                   33.40 ns
=======================================================  ========  ==============================================

cap_trig
--------

cap_trig passes two flops on ``proc`` and the capture takes its rising edge
(interface specification, SDRAM capture, Capture). The pin must stay high,
and then low, for at least 20 ns. Its route to the synchronizer in the SDRAM
region is long, because the pin is in bank 1 on the top edge, but it delays
both edges alike and shortens neither level.

=======================================================  ========  ==============================================
Trigger level                                            Value     Source
=======================================================  ========  ==============================================
High or low time at the pin                              20.00 ns  interface specification
Input buffer, rise against fall                          0.50 ns   assumed
Pad to first flop                                        6.15 ns   routed, delays both edges alike
One ``proc`` period, so that one edge surely samples it  10.00 ns  design
Flop setup and hold                                      0.30 ns   assumed
Margin                                                   9.20 ns
=======================================================  ========  ==============================================

The pin edge reaches the first flop 7.65 ns after it appears at the pin at
most (6.15 ns routed and 1.5 ns of buffer), and the first ``proc`` edge that
sees it comes up to 10 ns later. That edge is edge 1 of the capture timing,
from which capture_busy rises at edge 3 and the first sample is taken at
edge 4.

Interrupt
---------

irq_n leaves a ``reg`` register in bank 1. The interface specification
promises that irq_n falls within 0.21 us of an event in ``proc``, ``prec`` or
``mem``, counted from the source edge that raises the event at its status
bridge. The worst case is an event raised on the edge that takes a copy, so
it misses that copy. It waits for the copy to be taken in ``reg`` and
acknowledged, and goes in the next one. The bridge takes a copy from its
registered ``take``, so the source needs four of its edges after the
acknowledge flips. ``prec`` has the longest period and gives the longest wait.

The three crossings are not independent, because both clocks run at fixed
rates. The longest chain comes when the copy's edge falls just after a
``reg`` edge. The copy is seen 60 ns later, the first ``prec`` edge after
that comes 6.67 ns later, and the next copy, 100 ns after the event, again
falls on a ``reg`` edge and waits a whole period.

=======================================================  =========  =============================================
Event in ``prec`` to irq_n at the pin                    Value      Source
=======================================================  =========  =============================================
Copy in flight seen by ``reg``, two flops and one edge   60.00 ns   three ``reg`` edges, the first 20 ns late
Acknowledge seen by ``prec``, next copy taken            40.00 ns   four ``prec`` edges, the first 6.67 ns late
Next copy seen by ``reg``                                60.00 ns   three ``reg`` edges, the first 20 ns late
IRQ_STATUS set, then irq_n register                      40.00 ns   two ``reg`` edges
irq_n register to pad cell                               2.96 ns    routed
Output buffer, LVCMOS18                                  5.00 ns    assumed, pad table
Latency                                                  207.96 ns
Margin against 0.21 us                                   2.04 ns
=======================================================  =========  =============================================

The bridge's testbench at 90 and 50 MHz without resets, over 600 us of
drifting phase and 6,002 deliveries, sees at most 157.8 ns from the event's
edge to ``event_out`` against the 160.00 ns of the first three rows
(``runs/2026-12-23-interrupt-latency.md``). Taken one by one, the rows could
reach 60, 44.44 and 60 ns, 212.40 ns at the pin, but the clock rates never
let all three meet. An event in ``proc`` or ``mem`` waits less, because four
of its edges take at most 40 or 32 ns. A ``reg`` event (CONV_SPI_DONE) drives
irq_n two ``reg`` edges after it, 48 ns at most with the pad.

Summary
-------

==========================  ======================  =========================================
Interface                   Worst margin            Status
==========================  ======================  =========================================
Converter lanes             0.30 ns each side       met under assumed figures
Weight link                 0.20 ns tracked         met under assumed figures with tracking, -0.16 ns trained alone
SDRAM commands and writes   0.75 ns                 met under assumed figures
SDRAM read data             0.05 ns                 met under assumed figures, with the lead
QSPI host port              0.14 ns                 met under assumed figures
Beamformer SPI              8.05 ns                 met under assumed figures
Load strobe skew            1.90 ns                 met under assumed figures
Strobe window               15 ns                   met under assumed figures
Converter control SPI       21.35 ns                met under assumed figures
cap_trig                    9.20 ns                 met under assumed figures
Interrupt                   2.04 ns                 met under assumed figures against 0.21 us, which misses 0.2 us by 7.96 ns
==========================  ======================  =========================================

Every budget here rests on assumed pad, board and part figures, and none has
been measured.

Build flow
==========

Both images come from one source, and ``NUSED`` picks the used subcarriers at
elaboration. The Makefile sets it to 208 (``NUSED ?= 208``), and 192 is kept
as a value that must still lint and synthesize (``KEPT_NUSED``). A netlist is
named by its variant and ``NUSED`` (``build/synth/hub-208.json``), so images
at both values can sit side by side, and ``make pack NUSED=192`` builds the
kept ones.

=================  ===============================================  ==============================
Run                At the default, 208                              At the kept value, 192
=================  ===============================================  ==============================
``make test``      lint, synthesis and packing of both images       lint of both images
``make release``   place and route on seeds 1 to 4, full-size runs  synthesis and packing of both
                   of both images, line coverage, netlist smoke     images
                   test
=================  ===============================================  ==============================

``tests/test_build.py`` and ``scripts/release_report.py`` ask make for both
values (``make -s print-NUSED``, ``make -s print-KEPT_NUSED``), so they
follow the Makefile and name no value of their own. The release summary fails
when an image at a kept value is not packed, when its synthesis log holds an
ABC assertion, when its pack log holds an error or when its statistics give
no LUT4 count. An image at 192 is placed and routed only on request
(``make images NUSED=192``).

Verification
============

Every unit has a self-checking testbench, run by a pytest file that fails on
a mismatch, a missing tool, an unparsed result or a time-out. The receive
chain and the precoder are checked bit for bit against vectors from the
bit-exact model, which the generators in ``model/`` write into
``tests/cases/``.

==============================  ==========================================  ==========================================================
Test                            Unit                                        Checks
==============================  ==========================================  ==========================================================
``test_capture.py``             capture, recovery, clocks                   four converters on wandering lane clocks, one-bit and two-bit slips, delay stepping, stopped clock, missing ``dco`` period, soft and ``proc`` resets
``test_proc_front.py``          ``bte_proc_front``                          every aligned sample, window sample and tag, lock, frame counter, ``fcw`` and delay sequences, outputs after reset
``test_fft256.py``              ``bte_fft256``                              every output, position and tag in order
``test_dsp_mapping.py``         ``bte_fft256`` on MULT18X18D                the FFT testbench with a behavioural model of the DSP cell
``test_chan_est.py``            ``bte_chan_est``                            every ``H`` word and address, descriptors and zero flags, SNR reads during the next frame's sweep, the hub's eight table sets at 208, a chain whose only nonzero word is the last one of symbol 4, frames that lost symbol 1
``test_precoder.py``            ``bte_precoder``                            every record and marker, both variants at 192 and 208, with and without stalls, hub sites on older ``R`` with masked chains, frame ``i`` started on issue phase ``i mod 4``, schedule within ``28 NUSED + 96`` (point-to-point) or ``32 NUSED + 64`` (hub) cycles
``test_precoder_phase.py``      ``bte_precoder``                            frame cycles at 208 on each of the four issue phases, point-to-point, hub and hub with chain 2 in ``M``, against 7,650, PREC_CYCLES and a spread of at most 3
``test_prec_link_208.py``       engine, weight FIFO, link                   both variants at 208 with chain 2 in ``M`` and a ``frame_go`` every 9,000 ``prec`` cycles, every frame whole with its CRC word within 100 us of its ``frame_go``, no stalled cycle, FIFO peak counted
``test_engine_hold.py``         channel estimate, channel buffer, engine    hub at 208, a frame held until 15 ``prec`` cycles before the next ``frame_go`` and one replaced, every channel read against its own frame's words and before its half is written again
``test_shell_units.py``         channel buffer, weight link, recovery,      resets of either side, link budget and frame rules, the interface's example frame at 208 and 192, bring-up sequence, QSPI timing and registers, the output delay controller against the DELAYF model (every tap both ways, pulse widths, writes while stepping, ``mem`` reset, training blocks word by word against the block table, a write held during a frame, limited offsets, late writes, a framer reset, a ``mem`` reset and TRACK cleared in a block, the probe count after a ``reg`` reset)
                                host port
``test_link_rtl.py``            weight FIFO, link, host port                link frames, QSPI accesses, resets, frames through trained delays against 1.2 ns of board skew with a ``mem`` reset, TRAIN in a frame and 32 idle words after it, LINK_DELAY, LINK_CLOCK_DELAY, LINK_TRACK, SETTLED and PROBE_WAITING, every frame bit for bit with tracking active and a step glitch in the DELAYF model, no step within five words of a frame word, a header held by a block, a frame start inside an open frame, and a copy that steps at once failing
``test_link_budget_doc.py``     weight link budget                          every column of the budget table adds up to its margin, the tracked margins are positive, the interface's figures at the pins follow, and altered tables are caught
``test_link_training.py``       modem's training and tracking procedure     placement at taps of 16, 25 and 36 ps, skews of -0.6 to 0.6 ns and four receivers, tracking through 0.20 ns of skew drift and a fifth of tap drift, a loop that never moves caught
``test_link_image.py``          link stage, nextpnr                         the output delay settings and controls of the five link cells in a placed image, and mutated copies
``test_sdram.py``               ``bte_sdram``                               captures and read-back against a behavioural SDRAM
``test_sweep.py``               ``bte_sweep``                               slots, beam-select words against the symbol tags, strobes, codebook loads, short and full frames
``test_codebook_collision.py``  ``bte_sweep``                               codebook writes from 120 ns before to 1,780 ns after the load's read of the entry, both ``reg`` phases, with EBR models that make a read of the address being written undefined
``test_unit_resources.py``      unit resource script                        a unit that does not synthesize stops the script before it prints a table
``test_crossing_check.py``      crossing check, nextpnr                     the check on an excerpt of the p2p image and on mutated copies, the probe design
``test_model_*.py``             bit-exact model                             known answers, NumPy and SVD references, gain-loss limit, rejoin rule, pilot acceptance rate at 15 dB, vectors current
``test_pins.py``                pin plan, LPF, floorplan                    pins against the Trellis database, stand-in place and route, the SDRAM reg reset rule on a small design with and without an outside synchronizer
``test_top.py``                 ``bte_top``                                 the runs below
``test_build.py``               both images                                 lint at 208 and 192, synthesis and packing at 208
``test_planted.py``             planted faults                              each fault of the committed table is caught
==============================  ==========================================  ==========================================================

Bit-exact model
---------------

The receive chain of the model follows this specification in every rule
that the RTL implements. The prefix rule of the preamble search is always
on, only confirmed preambles move a running chain, a silent chain is never
detected, a new lock takes over the windows at the first
idle sample from ``t - 8``, and the ping-pong half flips only after a frame
whose symbol 1 and symbol 4 windows were both written. A pending delay change
carries only the chains it moves, so a rejoin result and a preamble result
never overwrite each other.

The model also holds and measures a returning chain. Given the
``chain_lost`` bits of every sample, ``run_raw`` and ``run_log`` take their
mask argument as the host mask and add the lost and held chains themselves,
by the rule under Deskew, and each measurement gives an entry of
``ProcChain.rejoins``. A trusted chain is not measured, so it has no entry
there. Its release gives an entry of ``ProcChain.releases`` instead, with
``chain``, ``running`` and ``unmask`` (the release point, the first sample
with its mask bit clear). Without the lost bits, the mask argument is the
logged chain mask as it is, and no chain is held or measured for a rejoin.

======================  ================================================================
Field                   Meaning
======================  ================================================================
``chain``               returning chain
``running``             first sample index with its lost flag clear
``body``                first sample of the measured symbol body
``symbol``              measured symbol, 0 to 4
``frame_count``         frame of that symbol
``ready``               sample at which the result is taken
``reference``           ``R`` on the preamble, ``P`` on a pilot symbol, ``None`` if there was none
``lag``                 lag used (``None`` if rejected or not usable)
``mags``, ``power``     on a pilot symbol, the nine magnitudes and ``W_k``
``accepted``            the measurement passed the test
``delay``               new delay of the chain (the old one if rejected)
``apply``               first sample with the new delay, ``body + 560``
``unmask``              expected clear of the mask bit, ``b0 + FRAME_LEN`` of that frame
======================  ================================================================

Two vector cases are built to catch a wrong reading of these rules. Front
case ``c`` starts with noise at the 30 dB level, so the prefix half peak at
``b0 - 1`` passes the hit test and would confirm a lock 64 samples early
without the prefix rule. Its chain 3 is silent but not masked and must keep a
delay of 8, and its second frame has no preamble and runs on the flywheel.
Channel case ``b`` drops the windows of symbols 4 to 8 of its second frame,
as a takeover would, so that frame hands nothing over and the third frame
writes the same half again. Channel case ``a`` drops the window of symbol 1
of its third frame, as a late takeover would, so that frame hands nothing
over either and the fourth frame writes the same half under its own counter.
Channel case ``d`` drops symbol 1 of its fourth frame in the same way, so
that frame's sweep must still reach the table set of its own pilot site.
Front case ``d`` puts chain 2 on noise alone, a beam that misses the remote,
and case ``e`` has the host mask chain 0, the lowest chain, over two
preambles, so ``U`` and ``R`` change with it.

Shell unit testbenches
----------------------

Four Icarus testbenches in ``tests/tb/shell/`` check the channel buffer
crossing, the weight FIFO and framer, the lane-loss recovery and the host
port against the documents alone, with resets driven through
``bte_reset_sync`` and ``bte_reset_pair`` as in ``bte_top``.

* Channel buffer. A stand-in for the channel estimate writes 64-word frames
  into alternate halves, and ``prec`` reads back every word of each frame it
  is handed, with a whole-buffer sweep against a shadow three times a run.
  ``prec`` is reset alone 60 times (12 of them between a frame's last write
  and its toggle) and ``proc`` 30 times. A toggle clear of any reset must be
  delivered exactly once, within 5 ``prec`` cycles and in order. A toggle
  more than 3 ``prec`` cycles before the end of the ``prec``-side reset must
  be absorbed, a toggle in the first ``proc`` cycle after a reset must be
  delivered, and a frame with a refused write must never be.
* Weight link. An engine stand-in keeps the FIFO full, and a receiver written
  from the interface specification rebuilds every frame, the example frame
  in its 192 form (CRC 0xCAAE) included. From the second frame on, a frame
  must take exactly ``4 + 7 N`` words and fit the 12,500 words of a frame.
  After a ``prec`` or ``mem`` reset in mid-frame, only idle may be sent up to
  the header of the first frame begun after it.
* Recovery. Behavioural chains with their own clocks, heartbeats and the
  worst-case alignment of 619 ``conv_k`` cycles stand in for
  ``bte_conv_chain``. A monitor checks that STOP, divider reset, divider
  release and start last exactly 8, 8, 8 and 16 cycles and that the other
  chains stay untouched.
* Host port. A QSPI master at 12.5 MHz moves its SCK phase across a whole
  ``reg`` period and changes its nibble at the earliest and latest allowed
  points. Every engine IO change must fall 40 to 60 ns after its edge. The
  register part covers reset values, read and write patterns, cut and
  over-long transactions, sticky bits, an SNR read, accesses with ``proc``,
  ``prec`` and ``mem`` stopped, and accesses in the first cycle after a
  ``reg`` reset.

The results on the source of 2026-12-21 are below. Recovery times are in
``proc`` cycles.

=================================================  ======  ==============================================================
Test                                               Result  Evidence
=================================================  ======  ==============================================================
``test_h_buffer_resets`` (seeds 1, 7, 23)          pass    223 to 230 toggles a run, 120 to 128 must be delivered,
                                                           20 to 27 absorbed, every word read back
``test_h_buffer_first_cycle_toggle``               pass    153 of 153 must-deliver toggles, 33 of them in a first cycle
``test_h_buffer_stale_frame``                      pass    8 frames with refused writes, none delivered
``test_link_decoder_example``                      pass    CRC 0xCAAE and both records of the example
``test_link_budget`` hub 208, FIFO 512 and 16      pass    1,664 records and 11,652 words a frame
``test_link_budget`` p2p 208 and 192               pass    2,916 and 2,692 words a frame
``test_link_resets`` hub 208, p2p 192              pass    idle only from each reset to the next header
``test_conv_recovery``                             pass    loss flagged 4 cycles after the clock stops, rejoin 502 after
                                                           it returns, a missed lane clock pulse flagged after 3 and
                                                           rejoin after 501, alignment and fill time-outs at 1,024 and 64
``test_host_qspi_timing`` (3 IO modes)             pass    every IO change 40 to 60 ns after its edge
``test_host_registers`` p2p 192, hub 208           pass
``test_host_converter_access_clock_stopped``       pass    LANE_DELAY, SOFT_RESET, CONTROL, DESKEW and LINK_FRAMES
                                                           with three clocks stopped
``test_host_update_toggle_after_write``            pass    ``config_toggle`` moves after the register outputs
=================================================  ======  ==============================================================

The time-outs are counted from the release of the capture or FIFO reset to
its reassertion, one cycle more than the counter limit. The recovery runs
against behavioural chains, so the frame clock check of ``bte_conv_chain`` is
exercised only in ``test_capture.py``. No synchronizer is modelled as
metastable, the link is checked at the word and not at the pins, and the
collision cases of the SNR read are not checked here.

Top-level testbench
-------------------

The top-level testbench runs ``bte_top`` in the short configuration under
Verilator and checks every weight record that leaves on the link against the
bit-exact model. The simulation only drives the pins and writes three logs
(aligned samples, events, link words), and ``model/check_top.py`` decides
afterwards. It replays the sample log through the model, split where
``x_index`` restarts after a ``proc`` reset, and walks the frames that
``prec`` took in time order, resetting the precoder model on every ``prec``
reset.

The converter streams come from the model transmitter
(``model/gen_top_cases.py``): 14 remote frames after 2,500 samples, the
default model channel at 30 dB SNR, a CFO of 1.5e-4 cycles a sample, small DC
offsets, a common arrival half a sample late and converter skews of 2, 0, 5
and 3 samples. In the two relock streams (15 frames) the remote restarts its
frame timing 432 or 1,131 samples earlier at remote frame 5. Each converter
has its own fixed phase and a slow sinusoidal wander of its lane clock. A
stopped lane clock stops only ``dco``, and a missed pulse holds ``dco`` for
one period, which moves the word boundary by two bits. Domain resets are
applied by forcing the two flops of the domain's reset synchronizer, so the
release is synchronous, and the converter domains are reset through
SOFT_RESET bits 7:4. The point-to-point image has a
512-entry weight FIFO, and the hub image a 16-entry one with sites 0, 1 and
7 active and SITE_OFFSET 7, so that the hub engine stalls on a full FIFO.
Every run tracks the link eye as the modem would. It sets TRACK when it
configures the engine and asks for a probe of a few taps after every wait for
a frame, and the DELAYF model inverts a lane for a whole bit at each step, so
a step on a word of a frame would break that frame's CRC.

============================  ===============================================================
Check                         Rule
============================  ===============================================================
Alignment                     every unmasked logged sample is its chain's stream sample at an
                              offset that follows the model's own delay decisions, and while
                              a chain's alignment is confirmed that offset minus the chain's
                              skew is the same as for every other confirmed chain. The checker
                              takes a chain as confirmed from the end of a confirmed preamble
                              that measures it at lag 0, or takes it as ``R`` while it is not
                              marked for its check, until its delay next moves or it is lost
Descriptors                   every model frame has exactly one descriptor, and none other exists
Frames taken                  every descriptor is taken by the engine unless a disruption or a
                              disabled engine excuses it, and no frame is taken twice
Received frames               good CRC and record count, header variant and ``NUSED``, every
                              record bit for bit including the seed flag, no record twice
Completeness                  every frame taken more than 15 us before the end arrives once
Invented frames               a received frame with no matching frame taken fails
Cut frames                    a frame is cut exactly when the channel buffer's ``prec``-side
                              reset is high between its take and its closing marker, the
                              engine's marker agrees, a cut frame never arrives with a good CRC
                              and arrives once with its abort word unless a ``prec`` or ``mem``
                              reset or LINK_ENABLE drops it, every abort word belongs to a cut
                              frame and names the records sent, and the model loses its warm
                              start after each cut frame
Masked chains                 a chain masked at symbol 1 has zero weights in every record
Idle after reset              after a ``prec``, ``mem`` or link reset only 0xCCCC, 0xFFFF or
                              the training word until the next header
Rejoin                        masked within 300 samples, bring-up within 507 cycles and no
                              other chain masked meanwhile. A trusted chain is unmasked at
                              the model's release point (in a run with a host mask, at one of
                              the listed points after its restore) within 1,139 (1,219)
                              cycles of the return and within one frame, and its rows are in
                              the ``H`` of exactly the frames whose symbol 1 window starts
                              after the unmask. Any other chain is unmasked no earlier than
                              the end of its deskew symbol and no later than symbol 1 of the
                              frame after it. A chain that comes up while the host masks it
                              returns when ``proc`` takes the clearing of its host mask, and
                              its bounds count from there without the bring-up
Stop gap                      in a lane_stop run every unmasked sample of the stopped chain,
                              from the stop to the end of the run, is its own stream sample at
                              the place it held before the stop, and a run that leaves no such
                              sample to judge fails
Frame counters                consecutive from zero in each part, every preamble confirmed
                              where the remote sent one
Relock link                   in a relock run every frame counter arrives once, in the order
                              of the frames that measured all four pilot windows themselves,
                              each with the records that its own ``H`` gives
Relock strobes                in the relock_sweep run every strobe that lands while a frame
                              is measured lands 0 to 180 ns after one of its prefixes, and
                              symbols 0 to 4 of every frame are measured on SERVE_BEAM
Sweep rules                   in the sweep_loss, sweep_gate, sweep_off and serve_change runs no
                              strobe lands inside a measured symbol except 0 to 180 ns after its
                              prefix, symbols 0 to 4 of every frame are measured on one set of
                              beams, the SERVE_BEAM that ``proc`` held when the frame's symbol 0
                              slot was decided and took its beam, and every SNR entry read holds
                              a window measured on that entry's beam
Pilot beams                   in every run each frame that hands over measured pilot windows 1
                              to 4 on one set of beams. Over a window the array holds the beams
                              of the last strobe whose switch (samples ``s + 42.5`` to
                              ``s + 52.5`` for a strobe at ``s``) ends before it, and takes those
                              of every strobe that switches inside it. From the first write of a
                              STROBE_LEAD other than 32 on, the strobes and every frame whose
                              pilots they could switch are left out, as for the strobe window.
                              A run that hands frames over must judge at least one, unless it
                              left them all out in this way
Registers                     LINK_FRAMES, LINK_ABORTS, FRAME_COUNT, CFO and PREC_CYCLES
                              against the run
Stall                         the run with a 16-entry weight FIFO must stall the engine
============================  ===============================================================

A frame may be lost or broken only if its descriptor falls within one frame
before a marked disruption, or while LINK_ENABLE or ENGINE_ENABLE is low.
The rejoin limit is the short-frame form of the sum under Deskew, 2,795
cycles against the frame of 2,880.

======================  =====  ========================================================================
Run                     Image  What it does
======================  =====  ========================================================================
clean                   p2p    six frames, register reset values, ID, DESKEW 0x8888 before the first update
clean                   hub    the same with three sites and the engine stalling on a full FIFO
reset_proc              both   ``proc`` reset mid-frame, a DESKEW read latched as it is released
reset_prec              both   ``prec`` reset in the middle of a frame's records, released 5 ns
                               before the next descriptor toggles
reset_mem               both   ``mem`` and link reset for 1.2 us in the middle of the records,
                               released while the engine holds a record for the FIFO
reset_reg               both   ``reg`` reset in the data phase of a QSPI read, a read whose CS_N
                               falls at the release, reset values, new configuration
reset_conv              both   SOFT_RESET of each converter in turn for 1.5 us, STATUS read right after
drop_stop               p2p    lane clock of chain 2 stopped for 4 us in symbol 2, back one sample later
drop_pulse              p2p    one missed ``dco`` pulse on chain 2
drop_reference          hub    lane clock of chain 0 (the reference) stopped, back before a preamble
conv_access             p2p    chain 1 stopped, LANE_DELAY written and read back, STATUS, FRAME_COUNT,
                               PREC_CYCLES and LINK_FRAMES read, FRAME_COUNT must move
reset_proc_read         both   ``proc`` reset for 1.5 us, 3 us after the engine takes a frame
reset_proc_pending      both   ``mem`` reset for 1.6 frames stalls the engine so that the next frame
                               waits pending, and a ``proc`` reset of 1.5 us falls while it waits
engine_hold             both   SOFT_RESET of ``mem`` over three frames, so that the engine holds one
                               descriptor, replaces it with the next and goes on with the newest
host_edges              p2p    captures of length 0 from the register and from the pin, a QSPI write
                               and two reads clocked for 24 nibbles past the data phase
interrupt               both   each of the 20 interrupt sources raised, then masked, enabled and
                               cleared, source 19 by chain 2 coming back a sample late, with STATUS
                               bit 17 read and cleared after it
relock_window           both   the remote restarts 432 samples earlier, and the new frame's takeover
                               waits for the end of the missed frame's flush window, past its own
                               window 1
relock_sweep            both   the remote restarts 1,131 samples earlier, and the new frame is decided
                               between sweep windows 6 and 7 of the missed frame
relock_strobe           both   SERVE_BEAM written without lock so that its strobe leaves at b0 + 271 of
                               the new lock's first frame, or is on the pad at b0 + 287 when the frame
                               strobe comes (the ``proc`` copy forced), switching the array in window 1.
                               With ``+take`` and ``+new`` the value 0x23232323 reaches ``proc`` at
                               b0 + 189, 202 or 259, the frame strobe drops the strobe of its serving
                               word, and the new beams wait for the slot of the next symbol 0
lane_stop               both   a lane clock stopped in the spare samples for 2 to 100 cycles, or for 6
                               cycles inside pilot symbol 2 (``+stop_point=644``) or under a host mask,
                               with STATUS, IRQ_STATUS and DESKEW read after it and two frames later,
                               and every unmasked sample of the chain after the stop checked against
                               its own stream sample
lane_stop               both   with ``+unmask_point``, the host mask reaches ``proc`` in the spare
                               samples (``+mask_point``), the clock stops 3 us later for 2 to 91
                               cycles, and the mask is cleared so that ``proc`` takes it at ``b0`` +
                               178 or ``b0`` + 274 of the third frame after, ahead of window 1. The
                               run fails if either write lands outside its range. DESKEW must read
                               the same before the stop and just before the unmask, and two frames
                               after the unmask it must hold the delay that went with the chain's
                               first unmasked sample, which after any stop under a host mask also
                               holds for the run above
mask_fill               p2p    a host mask set and cleared with the masked FIFO pushed one sample fuller
lead_masked             both   CHAIN_MASK 0xF applied in the spare samples, SYNC_DETECT of that frame
sweep_loss              both   four preambles left out during the sweep, so lock is lost and found again
sweep_gate              both   SWEEP_ENABLE changed between a slot's decision and its window, both ways
sweep_off               both   SWEEP_ENABLE cleared 200 samples before a frame, the swept entries read
serve_change            both   SERVE_BEAM changed while the sweep runs, reaching ``proc`` at b0 + 828,
                               b0 + 605 and b0 + 214 of every other frame, between the slot decisions
                               of symbols 1 and 4, and the same in p2p with SWEEP_ENABLE low
                               (``+sweep_off``)
======================  =====  ========================================================================

The runs were made on the source of 2026-12-21, with the rejoin deskew and
the sweep sequencer in ``bte_top``.

======================  =====  ======  ========================================================================
Run                     Image  Result  Evidence
======================  =====  ======  ========================================================================
clean                   p2p    pass    6 frames, 0 record mismatches, PREC_CYCLES 992
clean                   hub    pass    6 frames, 112 ``prec`` cycles stalled on the full FIFO, PREC_CYCLES 531
reset_proc              both   pass    two parts, 3 and 5 model frames, all bit-exact
reset_prec              both   pass    the frame whose writes fell in the reset is dropped
reset_mem               both   pass    the cut frame dropped, idle until the next header
reset_reg               both   pass    frames resume after the new configuration
reset_conv              p2p    pass    every chain deskewed on the next preamble and unmasked 4,095 to
                                       4,235 samples after its release
reset_conv              hub    fail    rejoins in range, but four records of sites other than the pilot
                                       site carry weight on a masked chain
drop_stop               p2p    pass    rejoin after 4,633 samples (2,009 to 4,917 allowed), lag of +1
                                       applied to chain 2 alone, LANE_ERROR set
drop_pulse              p2p    fail    symbols 3 and 4 rejected, rejoin after 5,173 samples against 2,577
drop_reference          hub    fail    rejoin after 3,132 samples (508 to 3,417 allowed), one record of
                                       site 7 with weight on masked chain 0
conv_access             p2p    fail    register accesses pass, symbols 2 to 4 rejected, rejoin after
                                       5,333 samples against 2,737
reset_proc_read         both   pass    frame 2 cut and ended by its abort word after 0 (p2p) and 51 (hub)
                                       records, LINK_ABORTS 1, the 7 frames after it bit-exact
reset_proc_pending      both   pass    frames 2 and 3 cut, frame 3 sent as header, counter and abort word,
                                       LINK_ABORTS 1, the 7 other frames bit-exact
======================  =====  ======  ========================================================================

The last two runs were made later, on the source with cut frames, together
with clean and the ``proc``, ``prec`` and ``mem`` resets in both images,
which all pass with zero record mismatches and LINK_ABORTS 0.

The alignment check was later changed to compare each chain wherever its
alignment is confirmed, in place of waiting for one preamble with a zero lag
on every chain. All 31 top-level tests were run again on that source. Only
drop_stop fails, with one failure: its converter comes back a sample late,
so chain 2 is released at its old delay at sample 12,582 and sits at air
offset -2 against -1 until the running deskew moves it. The earlier rule
started comparing only at sample 20,101, after that move, so this was not
seen before (Not yet built or not yet met, the late converter).

With the check of a restored chain, drop_stop passes. Chain 2's clock is back
at sample 12,300, it is released at 12,581, checked on the next preamble
(``b0`` = 14,054) against chain 0 at lag +1, and moved from delay 5 to 4 at
14,626, 2,326 samples after its return. The samples show the move at that
sample. The checker leaves a chain out of the air offset comparison from its
loss until a preamble measures it at lag 0 again. The point-to-point and hub
interrupt runs, drop_pulse, drop_reference and reset_conv in both images pass
on the same source. In drop_pulse, drop_reference and reset_conv every
returning chain is checked at lag 0.

Every received record matches the model bit for bit in every run. The
failures have two causes. The checker asks for zero weight on a masked chain
in every hub record, while a hub site steps on the ``R_s`` of its own last
pilot frame (Precoder engine). The other is the pilot-symbol rejection in the
short configuration, listed under Not yet built or not yet met.

The testbench also notes the first transfer across each crossing after a
mid-run release, counted in the released domain's cycles. A QSPI access
meets the ``reg`` release in cycle 1, and the weight FIFO is read in ``mem``
cycle 9, which is the reset pair's release of the far side. The first sample
FIFO read after a ``proc`` release comes in cycle 111, once every FIFO holds
eight samples again.

A run takes 8 to 20 s of simulation and about 4 s of checking, and each
image takes about 50 s to build with two compiler jobs. The 16 tests took
4 min 10 s on two workers. SNR table reads during a sweep, the beam tag of
every symbol, the beamformer SPI and strobes, the SDRAM capture, a host mask
of a chain, LINK_ENABLE dropped on its own and the full-length configuration
are not run at the top level, and the netlist is not simulated.

Line coverage
-------------

``make coverage`` measures how much of the RTL the testbenches reach. It
rebuilds the top-level testbench of both images with Verilator's
``--coverage-line``, runs every top-level test (``tests/test_top*.py``) and
the five scenarios of the sweep unit testbench, the one unit testbench that
runs in Verilator, and hands the runs to ``scripts/coverage_report.py``. The
other unit testbenches run in Icarus and are not part of the figure. Only
files under ``rtl/`` count, and the testbench and cell models do not.

The script merges the coverage files with ``verilator_coverage``, annotates
the sources and writes ``build/coverage/report.md``, with the table below and
the result of every run, and ``build/coverage/unreached.md``, with every
unreached line by module. The target fails below 90%. It also fails, without
a figure, when a run has no summary line or no coverage file, when an image
has no run at all, or when a line of the data or of the annotation does not
parse. A test that ``tests/known_failures.txt`` does not list fails it too,
through the same gate as ``make test``. The tests of
``test_top_coverage.py`` feed the script made-up runs with each of these
faults and check that it fails on them.

Verilator puts a line coverage point on every statement block and on each
branch of an ``if``, a ``case`` item and a ``?:``, and gives each point the
range of source lines that it spans. We turn points into lines this way.

* A source line counts when a point spans it and it holds code. Comment and
  blank lines inside a span are left out, and so are the lines of ``initial``
  blocks, which every run executes at time zero (the 1,024 table entries of
  ``bte_nco_rom`` among them).
* Each point is summed over the instances of its module, its parameter sets
  and both images, so a line that any instance reaches in either image is
  reached.
* A line is reached when every point on it has a count of at least one. An
  ``if`` line whose branch is never taken is therefore unreached, although its
  condition was evaluated.
* Verilator also puts every point of a generate loop's body on the loop's
  ``for`` line, so that line is unreached whenever any line inside the loop
  is.
* Four modules carry no point, because they hold only instances, constants
  and plain assignments (``bte_proc``, ``bte_reset_pair``,
  ``bte_cordic_angles`` and ``bte_preamble_pattern``). They are left out.

The figure below comes from ``make coverage`` on commit 571f0c1 with the
working changes of 2026-12-21 in place, which took 30 minutes with three
pytest workers, builds included. ``bte_prec_step`` and ``bte_precoder`` were
edited while it ran, so their rows may be a few lines off. The testbenches
reach 3,377 of 3,491 lines (96.7%), and the top-level runs alone reach 3,348
(95.9%). Without the generated tables the figure is 96.6%. The top-level runs
that were there before and the sweep unit testbench already gave 3,375 lines.
The two runs ``engine_hold`` and ``host_edges`` add the capture of length 0
and the port's clock count past 32 clocks, and ``engine_hold`` checks a held
frame being replaced, whose lines ``reset_proc_pending`` also reaches.

Both ``engine_hold`` runs fail one checker rule. The checker takes the
descriptor just before a drop pulse as the dropped frame, while the engine
drops the older frame that it held and computes the newer one. With the held
frame taken as the dropped one, both runs match the model bit for bit.

========================  =====  =====  =======
Module                    Lines  Hit    Percent
========================  =====  =====  =======
``bte_async_fifo``        35     35     100.0%
``bte_chan_est``          291    261    89.7%
``bte_clocks``            4      4      100.0%
``bte_conv_align``        67     52     77.6%
``bte_conv_chain``        33     29     87.9%
``bte_conv_recovery``     75     67     89.3%
``bte_conv_spi``          46     46     100.0%
``bte_deskew``            494    469    94.9%
``bte_fft256``            48     48     100.0%
``bte_fft_butterfly``     54     54     100.0%
``bte_fft_twiddle``       24     24     100.0%
``bte_front_end``         67     64     95.5%
``bte_h_buffer``          23     23     100.0%
``bte_host``              180    179    99.4%
``bte_host_bridge``       31     31     100.0%
``bte_host_qspi``         39     39     100.0%
``bte_link_phy``          26     26     100.0%
``bte_link_tx``           92     89     96.7%
``bte_mul18``             4      4      100.0%
``bte_nco_rom``           3      3      100.0%
``bte_prec_cmul``         5      5      100.0%
``bte_prec_delay``        12     12     100.0%
``bte_prec_fifo``         20     20     100.0%
``bte_prec_gram``         146    146    100.0%
``bte_prec_mul``          5      5      100.0%
``bte_prec_rsqrt_table``  99     99     100.0%
``bte_prec_step``         188    184    97.9%
``bte_precoder``          175    170    97.1%
``bte_proc_front``        63     63     100.0%
``bte_ram_sdp``           6      6      100.0%
``bte_reset_sync``        4      4      100.0%
``bte_sdram``             8      8      100.0%
``bte_sdram_capture``     84     78     92.9%
``bte_sdram_ctrl``        194    193    99.5%
``bte_sdram_fifo``        57     57     100.0%
``bte_sdram_phy``         10     10     100.0%
``bte_snr_responder``     15     15     100.0%
``bte_sweep``             114    114    100.0%
``bte_sweep_spi``         34     34     100.0%
``bte_sync``              450    441    98.0%
``bte_sync_bit``          4      4      100.0%
``bte_sync_peak``         39     39     100.0%
``bte_top``               22     22     100.0%
``bte_weight_fifo``       33     33     100.0%
``bte_window``            68     68     100.0%
All                       3491   3377   96.7%
========================  =====  =====  =======

The unreached lines are listed below by module, in groups. Error paths that
need a fault are reached by the Icarus unit testbenches named, and no line is
left because of a parameter that neither image uses.

=====================  =====  ===========================================================================
Module                 Lines  Why they are not reached
=====================  =====  ===========================================================================
``bte_chan_est``       18     ``pilot_by_position`` runs only at elaboration, to build a constant
                       7      saturation of the ``H`` words, the power sums and the block entries,
                              which needs a signal far above the model's level
                       3      the noise division never subtracts, because at 30 dB the noise power of
                              every block stays below ``64 G``, so every noise entry is zero
                       2      the table writer waiting on a host SNR read, which never falls in the
                              same cycle
``bte_conv_align``     15     the bit-slip search and the one-bit shift, because every testbench
                              converter comes up on its word boundary (``test_capture.py``, Icarus)
``bte_conv_chain``     4      DELAYF stepping, because LANE_DELAY is written only while the lane clock
                              is stopped and set back before it returns (``test_capture.py``, Icarus)
``bte_conv_recovery``  8      the alignment and fill time-outs, which need a converter that never
                              aligns (``test_conv_recovery``, Icarus), and the loop line
``bte_deskew``         11     a rejoin delay from a pilot symbol, because no pilot measurement is
                              accepted at 32 used subcarriers (see Not yet built or not yet met)
                       6      clamps of lags and delays, and reference fallbacks that need chains 0 to
                              2 all unusable
                       8      an unsure restore, the read restart on the stream start, the state
                              machine's default and two loop lines
``bte_front_end``      3      12-bit and 14-bit saturation, which needs an input near full scale
``bte_host``           1      an SNR answer that arrives after a new SNR_ADDRESS write, which needs
                              ``proc`` to answer more than one QSPI write late
``bte_link_tx``        3      the abort counter at 65,535, and the order error, which needs the engine
                              to send a record between frames (a fault)
``bte_prec_step``      4      16-bit saturation of the step outputs
``bte_precoder``       5      the cycle counter at 65,535, and the weight clamp, which a unit-norm
                              vector (unit norm 2^10) cannot reach
``bte_sdram_capture``  6      the capture FIFO overflow, which needs samples faster than the part is
                              written (``test_sdram_spec.py``, Icarus), a gap in sample_valid during
                              a capture and a close that has to wait
``bte_sdram_ctrl``     1      a precharge after a write that has to wait for tRAS or tWR, because
                              every write burst in the runs outlasts both
``bte_sync``           9      sample gaps while a preamble window is open, the state machine's default,
                              the CORDIC start for a negative real part and the flat and steep cases of
                              the interpolation
=====================  =====  ===========================================================================

Full-size runs
--------------

``make fullsize`` runs both images at full length in Verilator, outside CI,
and ends with FULLSIZE PASS or FAIL. ``model/gen_fullsize_stream.py`` writes
the converter streams at the Makefile's ``NUSED`` (``--nused``) with the
channel, noise, offsets and skews of the short top-level stream, 17 remote
frames of 10,000 samples, and records ``NUSED`` in ``stream.json``. The bench
``tests/fullsize/tb_fullsize.v`` is built at the ``NUSED`` of ``stream.json``
with a 512-entry weight FIFO, and the hub runs with all eight sites active and
SITE_OFFSET 7. After lock it captures 15,000 words of chain 1 from the
register and 2,000 words of chain 3 from the pin, stops the lane clock of
chain 2 at a frame strobe in frame 6 and brings it back a sample late, resets
``prec`` for 2 us, 20 us into the records of frame 10, and reads ten SNR
entries and the frame registers in every frame up to frame 15.
``model/check_top.py`` checks the run against the model, and
``scripts/fullsize_report.py`` then judges the rates by the rules below.

Every figure that depends on the used subcarriers is computed from the
``NUSED`` of the run, and a run whose bench and stream disagree on it fails,
as does a run that is not 10,000 samples and 34 symbols a frame.

===============================  ===================================================  =============  =============
Check                            Rule                                                 At 208         At 192
===============================  ===================================================  =============  =============
Weight frames                    12 frames or more, every record bit for bit
Hub pilot sites                  each of the eight sites has its own pilot frame
Precoder cycles (PREC_CYCLES)    last read in ``28 NUSED + 93`` to ``28 NUSED + 96``  5,917 to       5,469 to
                                 (point-to-point) or ``32 NUSED + 61`` to             5,920 (p2p)    5,472 (p2p)
                                 ``32 NUSED + 64`` (hub), no read above 7,650         6,717 to       6,205 to
                                                                                      6,720 (hub)    6,208 (hub)
Link words                       ``4 + 14 NUSED`` words and ``2 NUSED`` records       2,916 (416)    2,692 (384)
                                 (point-to-point), ``4 + 56 NUSED`` and ``8 NUSED``   11,652         10,756
                                 (hub), every frame under 100 us and the next one     (1,664)        (1,536)
                                 99 to 101 us later, except across a reset
SNR reads                        64 reads or more, 32 of them non-zero, the model's   blocks 0 to    blocks 0 to
                                 entry for each, every block from 0 to                12             11
                                 ``NUSED/16 - 1`` and the noise entry 15 read
SDRAM                            75 million words a second and 111.8 ms, each
                                 within 1%
Sweep                            29 beams a frame, a beam again after 2.2 frames
Rejoin                           delay corrected within 9,915 cycles of the return,
                                 unmask, rows in ``H`` and rows lined up in ``H``
                                 within 10,000
Chain alignment                  every chain's alignment is confirmed in every
                                 segment, so that the checker compares its air
                                 offset with the other chains'
===============================  ===================================================  =============  =============

The beam of every sweep symbol, the strobe landing (0 to 180 ns after the
prefix start), the pin capture and the ``prec`` reset are judged by
``model/check_top.py`` and carried into the report. The checker compares a
chain's air offset with the others' only while its alignment is confirmed
(Top-level testbench, Alignment), because before that a chain may still be
a sample off. A chain that is never confirmed in a segment would be left
unseen, so the report fails it.

The hub takes the same number of cycles with or without a chain in ``M``, so
its precoder rule holds for every frame. In the lane dropout of this run no
frame has all the ``H`` words of chain 2 at zero in any case. Each formula
sits on one line of the report script, so a change to the schedule is made
in one place.

The runs below were made at both values on the release commit a3a7016 of
release 2.1 (``runs/2026-12-22-release-2.1.md``). Each image took about 30 s
to build and 50 s to simulate.

=====================================  ======================  ======================  ======================
Check                                  Point-to-point, 208     Hub, 208                Both images, 192
=====================================  ======================  ======================  ======================
Weight frames bit for bit              15 frames               15 frames               15 frames
Precoder cycles                        5,918 to 5,919          6,719 to 6,720          pass
Link words (records), frame span       2,916 (416), 68.2 us    11,652 (1,664),         pass
                                                               93.9 us
SNR reads, non-zero                    90, 56                  90, 53                  pass
SDRAM rate and depth                   74.88 million words/s,  the same                the same
                                       112.0 ms
Sweep                                  29 beams a frame,       the same                the same
                                       220.5 us a sweep
Chain alignment                        every chain from        the same                the same
                                       sample 22,821
Rejoin, unmask                         305 cycles              305 cycles              305 cycles
Rejoin, corrected delay                10,046 cycles (fail)    10,046 cycles (fail)    10,046 cycles (fail)
Rejoin, rows in ``H``                  11,218 cycles (fail)    11,218 cycles (fail)    11,218 cycles (fail)
Rejoin, rows lined up in ``H``         21,217 cycles (fail)    21,217 cycles (fail)    21,217 cycles (fail)
=====================================  ======================  ======================  ======================

Every other row passes in all four runs, and ``model/check_top.py`` finds no
failure. Chain 0 is confirmed from sample 2,822 and chains 1 to 3 from
22,821, the third preamble, in every run, so the stream's common arrival of
half a sample, which kept chain 3 a sample off for the whole run at 208
under the earlier own-peak rule, no longer does. In these runs the lane
clock returns about 526 samples after a preamble body start. The chain is
released 305 cycles after the return, after that preamble, so its check
comes on the next one and moves it 10,046 cycles after the return, above
the 9,915 of the row. Its rows are in the ``H`` of the frame of the move at
11,218 cycles and lined up in the next frame's at 21,217 (Not yet built or
not yet met). The report judges the last as its own row, from the first
frame whose strobe comes after the corrected delay.

Not yet built or not yet met
============================

The following items are known. Each says what the RTL does today.

* Timing at 208 used subcarriers. ``make release`` at commit 716562d
  meets every clock and hold and packs the bitstream on seeds 1 to 3 of the
  point-to-point image and all four seeds of the hub, and the crossing check
  passes on all eight. Point-to-point seed 4 misses ``proc`` at 98.1 MHz on
  the route of ``x_index`` into the sweep unit's frame-strobe arithmetic.
  ``proc`` has the least margin, 100.1 to 107.6 MHz where it is met. The
  committed seed is 3.
* A chain without a kept latency is measured on the air until a result is
  accepted: a chain that has not run since the ``proc`` reset, every chain
  after a ``proc`` reset during its loss, and a restore that is not sure. The
  next three items apply to these chains, and to the single measurement of
  a restored chain whose alignment was not confirmed, which keeps its
  restored delay when that measurement fails.
* Rejoin in the short configuration, on the air. With ``NUSED`` = 32 a pilot symbol
  fills an eighth of the band, so its lag sums are nearly flat and the pilot
  test rejects every measurement on symbols 1 to 4. A chain whose stream
  comes back after ``b0`` of a frame therefore waits for the next preamble,
  up to 3,946 cycles against the frame of 2,880.
* Rejoin at full size, on the air, in two cases. A chain whose preamble
  result is rejected (2 to 7% of the chain pairs on the model channels from
  15 dB, study of the deskew) is measured on a pilot
  symbol of the next frame when its stream comes back in the 202 samples
  after symbol 4's body start, up to 10,202 cycles. A chain whose
  remaining pilot symbols are all rejected (about 3% of pilot measurements
  each) waits for the next preamble. With only symbol 4 left, for a stream
  back between ``b0 + 865`` and ``b0 + 1,066``, that also takes up to 10,202
  cycles, and more if earlier symbols were rejected too.
* A chain can be held one sample off its converter skew. On the model
  channels, about 2.5% of accepted pilot lags and 3 to 5 of 120 accepted
  preamble lags are a whole sample off at every SNR, where one chain's line of sight
  nearly cancels between the two polarizations and a scatter tap a sample
  later is as strong. A chain restored from its kept latency does not
  depend on this.
* The rows of a trusted chain come back in ``H`` up to about 12,131 cycles
  after its lane clock returns (5,011 in the short configuration), more than
  one frame, although the chain is unmasked within 1,139 (1,219). A frame's
  ``H`` takes the mask at symbol 1 only, so a restore that ends just after
  that point waits for the next frame's ``H``. Meeting one frame here would
  need the restore to end before symbol 1 of the frame after every return,
  which a 643-cycle restore cannot do. A restored chain that is not trusted
  and a chain measured on the air still wait for the next preamble (19,354
  cycles at worst).
* A late converter is corrected by the check on its next preamble, 1,248
  to 11,247 cycles after its lane clock returns (4,127 in the short
  configuration). A return in the 1,247 cycles from ``b0 - 675`` to ``b0 +
  572`` of a frame is corrected after more than one frame, because the
  preamble comes before its restore or its check comes too late in the
  next frame, and the full-size run's return falls there (about 10,045
  cycles, derived and not yet run). Until the move the chain is in the
  sweep and in ``H`` one sample off, and in the frame of the move its
  port 0 entries of ``H`` still are. A chain whose last preamble did not
  find it in line is not checked and waits for the running deskew.
* The running deskew misses two of its bars on the model channels (run record
  "Running deskew on summed evidence"). Over 200 frames on 40 drops, every
  arrival phase and 15 to 30 dB, 9 of 10,240 chains in the point-to-point
  image at 208 used subcarriers and 2 in the hub are not confirmed by the
  third preamble, and 142 and 1,308 of 20,480 slips are not put right on
  their second preamble, most of those in the hub because that preamble comes
  from a site at which ``R`` is not detected. 192 used subcarriers were run
  on four phases only. A confirmed chain keeps its alignment bit while its
  frames fail the test, so a slip of a chain too weak to vote is neither put
  right nor flagged (design review DR-85). A chain five or more samples from
  ``R`` is seldom measured and stays off until it is. The full-size runs at
  208 and 192 confirm every chain from sample 14,453 with this rule.
* A restore that is not sure falls back to the air. It needs the write phase
  to move across a ``proc`` edge during the loss without having flickered
  in the windows before it, that is a drift during the loss beyond the
  jitter, or a LANE_DELAY change during the loss (assumed not to happen).
* The weight link meets its eye by 0.28 ns before the clock edge and
  0.20 ns after it only while the modem tracks it in service, and misses by
  0.16 and 0.12 ns after training alone and by 0.32 and 0.70 ns at the
  default taps (Interface timing budgets, Weight link). The tracked figures
  rest on the assumed drift rate and on the modem keeping a tracking round
  at least twice a second. The SDRAM read path meets its budget by
  0.05 ns and the QSPI read data by 0.14 ns. Every interface budget rests on
  assumed pad, board and part figures.
