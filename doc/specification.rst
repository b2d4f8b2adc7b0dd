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
themselves in the Pin and bank plan, and the faults found by review, with
their fixes, in the Design review. Everything that is not yet built or not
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
Used subcarriers           ``NUSED`` = 192, later 208 (a multiple of 16)
Resource block             16 used subcarriers (12 blocks at 192, 13 at 208)
=========================  =========================================

Used subcarrier ``s`` (0 to ``NUSED``-1) sits on FFT bin

* ``bin(s) = 256 - NUSED/2 + s`` for ``s < NUSED/2``
* ``bin(s) = s - NUSED/2 + 1`` otherwise,

so DC is never used. The unused bins from ``NUSED/2 + 1`` to
``255 - NUSED/2`` are the guard band, where noise is measured.

Every table and buffer indexed by subcarrier has 256 slots, so the change
from 192 to 208 used subcarriers rebuilds the processing region and leaves
the shell alone.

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

Clocks
------

=========  =========  ============================================================
Clock      Frequency  Source
=========  =========  ============================================================
conv_k     150 MHz    converter ``k`` lane clock (300 MHz) through ECLKSYNCB, CLKDIVF /2
proc       100 MHz    PLL A, VCO 500 MHz, from the board reference
reg        50 MHz     PLL A
prec       90 MHz     PLL B, reference /10, feedback x9, VCO 720 MHz
mem        125 MHz    PLL C, VCO 500 MHz
link       250 MHz    PLL C
link90     250 MHz    PLL C, 90 degrees (a fine phase of 4/8 of a VCO period, 1 ns)
=========  =========  ============================================================

``bte_clocks`` takes the board reference from an LVDS pin on a PLL input pair
and feeds three EHXPLLL cells. Every PLL feeds back from CLKOP, so the VCO
runs at ``f_ref / CLKI_DIV x CLKFB_DIV x CLKOP_DIV``. A CPHASE of the output
divider minus one is zero phase.

=====  ========  =========  ========  ========  ==========================================================
PLL    CLKI_DIV  CLKFB_DIV  PFD       VCO       Outputs (divider, CPHASE, FPHASE)
=====  ========  =========  ========  ========  ==========================================================
A      1         1          100 MHz   500 MHz   CLKOP proc (5, 4, 0), CLKOS reg (10, 9, 0)
B      10        9          10 MHz    720 MHz   CLKOP prec (8, 7, 0)
C      4         5          25 MHz    500 MHz   CLKOP mem (4, 3, 0), CLKOS link (2, 1, 0), CLKOS2 link90 (2, 1, 4)
=====  ========  =========  ========  ========  ==========================================================

Every setting sits inside the PLL's ranges of 3.125 to 400 MHz at the phase
detector and 400 to 800 MHz at the VCO. A 90 MHz and a 100 MHz clock cannot
share a VCO in that range, so ``prec`` has its own PLL. PLL C divides the
reference by 4, because a 500 MHz VCO with a CLKOP divider of 4 would need a
feedback multiple of 1.25 at a 100 MHz phase detector. The outputs of one PLL
share a VCO, so their edges keep a fixed relation (``mem`` to ``link`` and
``link`` to ``link90``), while PLL B and the four converter clocks are
unrelated to everything else. Note that nextpnr times none of these pairs,
not even two outputs of one PLL (see Crossing timing).

Each converter clock comes from its own 300 MHz lane clock on a PCLK pin.
ECLKSYNCB passes it to the edge clock network of its bank and CLKDIVF divides
it by two. The converters take all four CLKDIVF dividers of the device (two on
each side), so the weight link cannot use x2 gearing. It uses ODDRX1F cells
at 250 MHz on the primary clock network instead, fed from ``mem`` by a
two-to-one stage beside the pads. Both clocks come from PLL C, so the
transfer is a single-cycle path of 4 ns from a ``mem`` edge to the next
``link`` edge, which the crossing check bounds.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously (``bte_reset_sync``), from the board reset, its PLL lock and
its own software reset bit. ``bte_reset_sync`` releases on the second edge of
its own clock. The software bits are static levels from the SOFT_RESET
register, and ``reg`` has none, so the host can always reach the other
domains. The link domain shares the ``mem`` bit, because the link is only
ever restarted together with its framer.

The link synchronizer is not set from the reset logic directly but from
``link_hold``, a ``mem`` register that the ``mem`` reset input sets
asynchronously and that clears on the first ``mem`` edge after it. Its
crossing into ``link`` is then a register path of the related 4 ns stage, and
``link_hold`` is placed beside the synchronizer. A ``link`` reset still
asserts at once and is released about one ``mem`` cycle after the ``mem``
reset.

The inputs of the other domain synchronizers cannot take a register. The
board reset and a lost PLL lock must assert a domain reset while its clock
may be stopped, so each input is the OR of the pin, the lock and the software
bit, and the crossing check bounds it by one period of its own domain (8 ns
for ``mem``, 20 ns for ``reg``). The OR inside ``bte_reset_pair`` stays
unregistered for the same reason. It must assert both sides while either
clock is stopped. The link pair therefore sits with its synchronizers and
the link synchronizer in one region beside the output cells (see Pins and
floorplan), which keeps its paths inside the 4 ns bound.

==========  ================================  ===============================================================
Domain      Held in reset by                  A reset of this domain alone
==========  ================================  ===============================================================
proc        ``rst_n``, PLL A, SOFT_RESET[0]   Every chain is marked lost and rejoins within 507 cycles of the release. The sample index restarts at 0, the delays return to 8, ``fcw`` to 0 and the timing to search, and the frame counter starts again from 0 at the first lock. The channel estimate clears its window state, its half and its descriptor toggle, and the SNR tables are cleared in 1,024 cycles. An SNR request in flight is sent again after the release. The precoder keeps its warm start.
reg         ``rst_n``, PLL A                  The register file returns to its reset values, which also releases every SOFT_RESET bit and clears ENGINE_ENABLE, SWEEP_ENABLE and LINK_ENABLE. A QSPI transaction in progress is lost and IO is released. The capture chains step their DELAYF cells towards the new lane delays while they run.
prec        ``rst_n``, PLL B, SOFT_RESET[1]   The engine stops and loses its warm start. The weight FIFO empties on both sides and the framer drops the open frame and sends idle until the next frame-start marker. A frame descriptor that arrives during the reset is absorbed, so its frame is lost and none is invented. A frame whose writes fell in the reset is dropped, also when its descriptor comes after the reset (see Channel buffer).
mem         ``rst_n``, PLL C, SOFT_RESET[2]   The weight FIFO empties on both sides, the framer drops the open frame and LINK_FRAMES restarts from zero. The engine waits on the full FIFO until the reset ends and then finishes its frame into the FIFO, and the framer drops those entries up to the next frame-start marker.
link        ``rst_n``, PLL C, SOFT_RESET[2]   Only together with ``mem``. The data lanes are held high and the clock lane keeps running.
conv_k      capture reset from the recovery   Chain ``k`` is marked lost and rejoins when the reset ends, while the other chains carry on. SOFT_RESET[4+k] asserts it.
==========  ================================  ===============================================================

A crossing never accepts a transfer while the logic on either side is in
reset. Each crossing that carries data takes its two resets from
``bte_reset_pair``, which asserts both outputs as soon as either input is
asserted and releases each on its own clock once both inputs are low. A reset
of one domain therefore holds both ends of each of its crossings until both
are out.

=============================  ==================================  ==============================================================
Crossing                       Reset pair                          While either side is held
=============================  ==================================  ==============================================================
sample FIFO of chain ``k``     capture reset, proc or FIFO reset   reads as empty and discards writes
channel buffer, descriptor     ``proc``, ``prec``                  writes refused, reads refused, toggle follows its synchronizer
weight FIFO and framer         ``prec``, ``mem``                   ``write_ready`` low, ``read_valid`` low, framer sends idle
link output stage              ``prec`` or ``mem``, ``link``       data lanes high
=============================  ==================================  ==============================================================

The status and configuration bridges and the SNR handshake have no reset
pair. Each side resets its own half, a copy is only taken by a side that is
out of reset, and ``reg`` holds an SNR request back while ``proc`` is in
reset (see Host port). The sample FIFO's pair takes the capture reset on the
``conv_k`` side and the ``proc`` reset or the recovery's FIFO reset on the
``proc`` side. The ``write_ready`` of the weight FIFO also stays low in the
first ``prec`` cycle after the reset.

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
reg         mem     LINK_ENABLE                                            ``bte_host_bridge``, two more flops in the framer    8 ns, held data
proc        reg     LOCK, ACTIVE_MASK, FRAME_COUNT, CFO, DESKEW,           ``bte_host_bridge``                                  20 ns, held data
                    SWEEP_STATUS, capture BUSY and TRIGGERS_IGNORED,
                    events
prec        reg     PREC_CYCLES                                            ``bte_host_bridge``                                  20 ns, held data
mem         reg     LINK_FRAMES, LINK_ERROR, MEMORY_READY, CAPTURE_WORDS   ``bte_host_bridge``                                  20 ns, held data
reg         proc    SNR request and address                                toggle and held data                                 10 ns, held data
proc        reg     SNR response and entry                                 toggle and held data                                 20 ns, held data
proc        reg     ``proc`` reset, for the SNR handshake                  reset synchronizer                                   10 ns, synchronizer
prec, mem   reg     ``prec`` and ``mem`` resets into their status bridges  reset synchronizers                                  11.11 ns, 8 ns, synchronizer
reg         proc,   ``reg`` reset into the bridges, capture and sweep      reset synchronizers                                  faster period, synchronizer
            prec,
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
reg         proc    codebook RAM                                           dual-clock EBR, written on reg, read on proc         handed over by the load toggle
reg         proc    codebook write toggle, load request toggle             two flops, the ``reg`` reset masks them              10 ns, synchronizer
==========  ======  =====================================================  ===================================================  ==============================

The toggles and acknowledges of every bridge and handshake are synchronizer
inputs with the bound of the faster clock.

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
FIFO data sit in dual-clock EBR, and the sample FIFO data in LUT RAM written
on ``conv_k`` and read through its address on ``proc``. In each case both
sides are timed in their own domain, and the pointer or toggle that hands the
data over is bounded by the check.

The check has been run on both images, seeds 1 and 2, with the floorplan
(run record "Images after the capture, FFT, link and reset fixes"). The p2p
image has 951 crossing endpoints in 113 crossings and the hub image 968, the
extra ones being the site fields that synthesis removes from the p2p image.
Every one is inside its bound. The table groups the p2p image of seed 1.

===================================================  ============  ==============  =====  ==========
Crossing (p2p image, seed 1)                         Kind          Bound (ns)      Paths  Worst (ns)
===================================================  ============  ==============  =====  ==========
sample FIFO pointers, each chain                     gray          6.67            40     1.99
weight and capture FIFO pointers                     gray          8.00            40     1.57
converter status into proc, each chain               sync          6.67            24     1.43
resets between proc and conv_k, each chain           sync          6.67            44     6.03
ECLKSYNCB STOP and CLKDIVF RST, each chain           sync          10.00           8      2.02
lane delay levels, each chain                        sync          6.67            140    4.86
converter soft reset bits                            sync          10.00           4      2.49
QSPI and converter SPI pins                          sync          20.00           7      3.71
domain resets                                        sync          8.00 to 20.00   8      6.57
link reset from ``link_hold``                        sync          4.00            2      0.88
link reset pair and phase toggle reset               sync          4.00            6      2.34
channel buffer, weight and capture FIFO reset pairs  sync          8.00 to 10.00   10     4.86
resets into the bridges and the SNR handshake        sync          8.00 to 11.11   12     4.36
bridge toggles and acknowledges                      sync          8.00 to 11.11   13     3.79
SNR, capture and sweep toggles                       sync          8.00 to 10.00   11     5.95
configuration, status, SNR and capture data          held          8.00 to 20.00   485    7.72
frame descriptor and its toggle                      held, sync    10.00 to 11.11  18     1.37
link word and phase                                  related       4.00            17     2.33
pins driven from a register                          pad           none            62     7.72
===================================================  ============  ==============  =====  ==========

The tightest margins are the sample FIFO reset pairs of chains 0 and 1, up to
6.26 ns against 6.67 ns in the four images. Their OR of the ``proc`` and
capture resets sits between the converter regions at the left edge and the
recovery controller in the core. Next come the ``mem`` reset input (up to
6.57 ns against 8 ns), which reaches both the ``mem`` synchronizer and
``link_hold`` at the right edge, and the capture length (up to 8.26 ns
against 10 ns), which crosses from the host port to the capture's ``proc``
side in the SDRAM region.

Hold is not checked anywhere. nextpnr-ecp5 reports no hold violation even
for a probe that misses hold by about 2 ns, and it models no insertion delay
or skew between two PLL outputs, so the 4 ns of the related stage has no skew
term and the link budget must carry it.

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
bte_link_phy                      mem/link    two-to-one stage and ODDRX1F cells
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
only, because it can advance 1.5 counts per ``proc`` cycle.

================================  =====  =====  =================================================
``bte_conv_chain`` port           Dir    Clock  Meaning
================================  =====  =====  =================================================
``dco``, ``fco``, ``lanes[3:0]``  in     pads   lane clock, frame clock lane, ``{Q1, Q0, I1, I0}``
``lane_delay[34:0]``              in     reg    7-bit tap levels ``{fco, Q1, Q0, I1, I0}``
``proc_clk``, ``proc_rst``        in     proc   FIFO read side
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

* its heartbeat has not moved for 64 cycles,
* its ``lane_error`` is set,
* its FIFO level reaches 16, or it is read while empty,
* its SOFT_RESET bit is set.

While a chain is lost, its capture reset and FIFO reset are held and
``chain_lost[k]`` is high, which masks the chain. The edge clock and the
divider keep running, because the heartbeat needs ``conv_k`` to show that the
lane clock has returned. Once the heartbeat has moved in every 4-cycle window
for 32 cycles and the software bit is clear, the chain is brought up again in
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
sequence starts again. A stopped clock is flagged within 68 cycles by the
heartbeat alone, and sooner by the FIFO check while the chain is read.

After the bring-up the chain still has to be deskewed before it is unmasked.
The whole rejoin, up to 9,914 cycles to the corrected delay, is added up
under Deskew.

=================================  =====  =======================================================
``bte_conv_recovery`` port         Dir    Meaning
=================================  =====  =======================================================
``heartbeat[4k+3:4k]``             in     Gray count of chain ``k`` (conv)
``aligned[k]``, ``lane_error[k]``  in     conv levels
``soft_reset[k]``                  in     SOFT_RESET[4+k] (reg)
``fifo_level[5k+4:5k]``            in     read-side level of chain ``k``
``fifo_underflow[k]``              in     chain ``k`` read while empty
``eclk_stop``, ``cdiv_rst``        out    per chain, to ``bte_conv_chain``
``capture_rst``, ``fifo_rst``      out    per chain, asserted after reset
``chain_lost[k]``                  out    chain ``k`` is not delivering samples
``lane_error_seen[k]``             out    ``lane_error[k]`` through the recovery's own synchronizer
=================================  =====  =======================================================

STATUS.LANE_ERROR is set by ``lane_error_seen`` and by a chain that becomes
lost after it has delivered samples once since the last ``proc`` reset, so a
lane clock that stopped and came back leaves a sticky trace on a tower that
is rarely visited. A bring-up does not set it.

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
When a chain is unmasked it delivers zeros until its FIFO holds eight samples
and then joins the stream on its own, one sample later if its FIFO was held
at eight while it was masked, because the read restarts a cycle after the
mask clears. A running chain whose FIFO runs empty stops and refills
in the same way. This keeps the FIFO latency of a rejoining chain close to
the one it had at start-up. A masked chain shows zero on
``x_k[n]``, and ``chain_mask`` shows the mask that applied to sample ``n``.
Before the delay line has been filled (``n < d_k`` right after the start) the
output is zero, and a delay change moves the tap, so ``x_k[n] =
raw_k[n - d_k(n)]`` skips or repeats samples at the change.

Deskew
------

Each chain passes through a delay line of ``d_k`` samples, 0 to 15, and
every delay is 8 after reset. The common delay of 8 leaves room on both
sides, so a chain that comes back a sample later than before changes only its
own delay. We line the chains up from their own preamble peaks (Preamble
correlator and symbol timing), which ``bte_sync`` hands over at ``b0 + 280``
of every frame.

The deskew reference ``R`` is the lowest chain in ``U(b0)`` whose peak is
detected and sharp. Without one, nothing is measured in that frame. For every
other detected chain ``k``::

    e  = o_k - o_R                       (9 bits, -144 to 144)
    l* = floor((e + 8) / 16)             (-9 to 9, a half sample rounds up)

The result is used only if ``k``'s peak is sharp too and ``|e - 16 l*| <=
4``, so two peaks that are nearly half a sample apart, or a peak spread over
two rays, never move a delay. The reference never moves.

A running chain (in ``U(b0)``) moves only on a confirmed frame, and only
when the confirmed frame before it gave the same nonzero ``l*``. It then
moves by that lag, clamped to four samples, so the new delay is
``clamp(d_k - clamp(l*, -4, 4), 0, 15)``, and it takes effect from sample
``b0 + 288 NSYM``, the first spare sample of the frame, where no symbol is
being measured. A frame that is not confirmed, that has no ``R``, or in which
the chain's result is not used, breaks the run. So a chain that slips by one
sample is put right by the second preamble that sees the slip, and a skew of
up to four samples at start-up is removed at the spare samples of the second
confirmed frame. For example, with ``l* = 2`` on frames 0 and 1 the delay
moves by two at the spare samples of frame 1, and the measurement of frame 2
gives 0. Requiring two frames that agree keeps a chain whose lag flips
between two values on a multipath channel from moving every frame. A silent chain is never detected, so it
never moves.

A chain that rejoins after a lane loss is held, that is, it stays masked
until it has been measured. Its stream is running again from the first sample
index at which its lost flag is clear, and from then on its samples pass
through its delay line and appear on the aligned-sample tap like those of
any chain, while its mask bit stays set. It writes zero channel rows, is not
in ``U`` and is never a reference. It is measured on the first of symbols 0
to 4 (all on the serving beam, in confirmed and flywheel frames alike) that
it has been held for since the symbol's body start, up to the sample at
which the result is taken (``b0 + 280`` for the preamble, ``b0 + 288 k +
556`` for pilot symbol ``k``). On the preamble it takes its own-peak ``l*``
clamped to -4 to 4, zero included, under the same two conditions as above.
On a pilot symbol it is measured as below. An accepted result sets ``d_k <-
clamp(d_k - l*, 0, 15)`` from sample ``b0 + 288 k + 560`` (``b0 + 560`` for
the preamble), and the chain's mask bit clears at the next preamble body
start ``b0 + FRAME_LEN``. A rejected or missing result is tried again on the
next of those symbols, and after symbol 4 on the next frame's preamble. A
chain that is lost again before it is unmasked starts over. If a preamble
result of the same chain is still waiting for ``b0 + 288 NSYM``, the rejoin
result replaces it, because it was measured before the loss.

Pilot symbols 1 to 4 are measured for a held chain only. They matter for a
stream that comes back after the preamble has started, which would otherwise
wait a whole frame. The chain is correlated against a reference ``P`` on the
delayed raw samples ``x_k`` over the symbol body ``n = B .. B + 255`` (``B =
b0 + 288 k``), for lags ``l`` from -4 to 4::

    X_k(l) = sum_n x_k[n + l] * conj(sgn(x_P[n]))
    W_k    = sum_n (|Re x_k[n]| + |Im x_k[n]|)

where ``sgn(z) = sign(Re z) + j sign(Im z)`` and ``sign(0) = +1``. ``P`` is
the lowest chain that is unmasked at every sample of the body and was
detected on the frame's preamble, or else the lowest chain unmasked over the
whole body. The best lag ``l*`` has the largest ``m0 = mag(X_k(l*))``, the
lowest lag on a tie, and ``mm`` and ``mp`` are the magnitudes at ``l* - 1``
and ``l* + 1``. With ``b = 2 (2 m0 - mm - mp)``, ``l*`` is accepted if all of
these hold:

* ``l*`` lies in -3 to 3,
* ``2 m0 >= W_k``, so the chain follows the reference's signs closely,
* ``b >= m0``, so the peak stands out from its neighbours,
* ``16 |mp - mm| < 6 b``, a parabolic fraction below 6/16 of a sample.

A silent chain gives ``b = 0`` and fails the last test. The test and its
constants come from a study of the measurement on the model channels. At 32
used subcarriers the pilot correlation is about eight samples wide and the
test rejects every pilot symbol, so in the short configuration only the
preamble measures a returning chain.

A returning chain is held for this measurement only while the front is
locked and at least one other chain is unmasked, since otherwise nothing can
be measured against it. Both conditions are taken as the sample enters the
delay line, where ``locked`` applies from sample ``b0 + 290`` of the frame
that raises it. A chain that returns outside them, for example during the
bring-up after a ``proc`` reset, is unmasked as soon as its lost flag clears
and is lined up by the running deskew. A chain already held is released at
once in the same way when either condition ends. The model applies exactly
this rule.

The host mask (CHAIN_MASK, ``host_mask``) is applied and removed at once and
has no rejoin measurement. While a chain is masked by the host, its FIFO is
read only above eight samples and the chain delivers zeros. When the host
clears the mask, the chain joins the stream as soon as its FIFO holds eight
samples, keeps the delay it had and is corrected by the running deskew. A
host mask set on a held chain ends the hold.

The rejoin figures count from the lane clock's return, with the longest
bring-up of 507 cycles (Lane loss and rejoin). The worst case is a stream
that runs again just after symbol 4's body has started, at ``b0 + 1,153``.
It waits for the next preamble and takes its delay at ``b0 + FRAME_LEN +
560``.

=============================  ==================  =====================
Worst case from the lane       ``FRAME_LEN``       short configuration
clock's return                 10,000 (cycles)     2,880 (cycles)
=============================  ==================  =====================
delay corrected                9,914               2,794
chain unmasked                 19,354              5,114
chain's rows back in ``H``     about 21,098        about 6,858
=============================  ==================  =====================

We read the requirement's realignment as the corrected delay. The rows come
back in ``H`` once symbol 4 of the frame that starts at the unmask has been
written, about ``b0 + 1,744`` of that frame. The 9,914 cycles hold when the chain's
first measurement after its return is accepted. A stream that runs again
between ``b0 + 1`` and ``b0 + 1,066`` needs an accepted pilot symbol, and
one that runs again later needs a usable own peak on the next preamble. A
chain whose own peak is not usable is measured on the next frame's pilot
symbol 1 instead, which takes up to 10,202 cycles for a stream that runs
again between ``b0 + 1,153`` and ``b0 + 1,354``.

We showed the rejoin on the model channels (line of sight on two
polarizations at K = 10 dB, scatter on taps 0 to 7, every chain on its
serving beam) at 192 used subcarriers, from 15 dB of serving-beam SNR up.
In the study of 100 streams per SNR, every accepted pilot measurement at 15
dB and above gave the lag of the same stream without noise, and 96.7% of
the pilot measurements were accepted. 78% of the chain pairs gave a usable
own-peak result, the rest failing the sharpness or 4/16 test. Against the
converter skew, about 2.5% of accepted pilot lags and 1.5% of usable
own-peak lags are a whole sample off at every SNR. In those streams one chain's line
of sight nearly cancels between the polarizations, so its strongest path is
a sample late. The running deskew then holds the chain one sample off
(Not yet built or not yet met).

``bte_deskew`` keeps a 512-deep copy of ``x`` and the chain mask in three
EBRs. A pilot pass is one run of 268 reads from ``B - 4``, in which three
banks of nine complex accumulators build ``X_k(-4)`` to ``X_k(4)`` for the
three chains after ``P`` at once, with additions only, and each bank sums
``W_k``. The pass starts at ``B + 260``, once the body has been stored and
the chains unmasked over it are known, and its lags finish one per cycle
over the last nine reads. The magnitudes are then scanned and kept, the test
takes three more cycles, and the result is ready about ``B + 543``. It is
taken at ``B + 556`` and applies at ``B + 560``. Every pass reads about 264
samples behind the write side, so the copy is never frozen. A pass is made
only while a chain is held. The own-peak results need no pass, and the
mask of ``b0`` is read back from the copy when the frame decision arrives
at ``b0 + 268``. The rejoin results of symbol 4 must apply before the
preamble result at ``b0 + 288 NSYM``, so ``NSYM`` must be at least 6.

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
and sine table sits in two EBRs and is read in the cycle the sample arrives,
and the four products of each chain take 16 multipliers. A new frequency word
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
rays, and its fraction can put the chain a whole sample off, so the deskew
does not use it. For example, magnitudes of 300, 1,000 and 700 around
``l_k = 1`` give ``b = 2,000``, ``q_k = 3`` and ``o_k = 19``.

The last input of the own peak is ``hit_k`` at ``b0 + 259``. ``bte_sync``
hands ``own_detected``, ``own_sharp`` and ``own_offset`` to ``bte_deskew``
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
=========  ===================================================================

The sweep beam counter is read at the start of each sweep window and then
advances by one if ``sweep_enable`` is set in that cycle. It wraps at 64 and
is 0 after reset, and ``sweep_beam`` shows it, so it is the beam of the next
sweep window.

``frame_strobe`` is asserted once per frame, at the sample given in the table
below, and ``frame_count``, ``pilot_site_base`` (``frame_count[2:0]``) and
``locked`` change in the same cycle. ``locked`` rises on the first frame and
falls on the frame of the fourth miss in a row. A new frame normally arrives
long after the previous flush window. If it arrives earlier, which happens
when a search locks again at a new place, it takes over at the first idle
delayed sample from ``t - 8`` on, where ``t = p + 192`` is the index of its
decision, and only its windows that start after that sample are emitted.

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
that window's ``in_start``. An ``in_start`` in the middle of a window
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
counter, ping-pong half, hub pilot site).

``bte_chan_est`` takes the four FFT outputs in lockstep and ignores flush
windows, windows of symbol 0 and windows of symbols from ``NSYM`` up. A set
bit in the mask field of the tag masks that chain. The mask, the frame
counter and the pilot site are sampled at the start of symbol 1 and hold for
the frame. The pilot sign is looked up per FFT output position from a table
built at elaboration, and each write reaches the channel buffer three cycles
after its FFT sample.

The half starts at 0 after a ``proc`` reset. One cycle after the last ``H``
word of symbol 4 is on the write port, ``desc_toggle`` flips and the half
changes. ``desc_frame``, ``desc_half`` and ``desc_site`` change in that same
write cycle, one cycle ahead of the toggle, and hold until the next flip. A
frame whose symbol 4 never arrives hands nothing over, and the next frame
writes the same half again. The pilot site is ``frame_count[2:0]`` plus
``SITE_OFFSET``, modulo 8.

SNR tables
----------

For every sweep symbol with beam ``b`` and each chain ``c``, the signal power
of resource block ``r`` and the noise power are::

    Ps = sum over the block's 16 subcarriers of (Re Y >> 4)^2 + (Im Y >> 4)^2
    Pn = sum over the guard bins of (Re Y >> 4)^2 + (Im Y >> 4)^2

Each table entry is 18 bits, ``min(2^18 - 1, Ps >> 10)`` for a block and
``min(2^18 - 1, (Pn * 16 / G) >> 10)`` for the noise, with ``G`` guard bins
(63 at 192, 47 at 208, the division rounded down). The table holds the entry
of the latest sweep of each beam. The host reads it through the register port.

The chain mask plays no part here, so a masked chain's entries come out as
its own measured power. The accumulators live in two LUT RAM banks of
16 x 128 bits. A sweep window fills one bank while the writer empties the
other, and the first touch of an entry in a window overwrites it instead of
adding. The sums saturate at 2^32 - 1, which leaves every entry unchanged,
because each entry already saturates below that. The writer turns the noise
entry into ``min(2^18 - 1, floor(Pn / 64G))``, which equals the formula above,
with an 18-step restoring division (a divisor of 4,032 at 192 used
subcarriers). It takes ``NUSED/16 + 21`` free cycles per window.

Each chain's table is a 1024 x 18 EBR with entry 15 of each beam for the
noise, at address ``{beam, block}``. ``bte_chan_est`` has a parameter
``SITES``, 1 for point-to-point and 8 for the hub, and the hub keeps one set
of four tables for each site (32 EBRs). The pilot site of a frame is taken at
the start of symbol 1 and travels with every sweep window of that frame to
the table writer, so each sweep symbol is written into the set of its
frame's pilot site. Blocks from ``NUSED/16`` to 14 are never written and read
zero. After a ``proc`` reset every set is cleared at once in 1,024 cycles,
well before the timing can lock on a preamble.

A table read is a one-cycle ``snr_read_request`` with
``snr_read_address = {site, chain, beam, block}`` (15 bits, the site ignored
in point-to-point). It takes the table port in the next cycle, the writer and
the clear skip that cycle, and ``snr_read_valid`` pulses with the data three
cycles after the request in point-to-point and four in the hub, where the
site is selected in its own cycle after the EBR output. A read therefore
never meets a write, and it returns the entry from before or after a sweep
write, never a mix.

Precoder engine
===============

Transmit weights come from the channel by reciprocity. ``H`` has a row for
each of our chains and a column for each remote port, so the transmit channel
is ``H^T`` and the weights are the dominant eigenvectors of::

    R = conj(H H^H),   R[i][j] = sum_p conj(H[i][p]) H[j][p]

A masked chain has a zero row of ``H``, so its row and column of ``R`` and
its weight are zero. In the hub only the pilot site's ``R`` comes from this
frame. Every other site steps on the ``R_s`` of its own last pilot frame,
which still has a row for a chain masked since then, so the hub engine finds
the masked chains in the frame's ``H`` and drops them from every site's step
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
chains still running. No new signal is needed, because a chain masked at the
start of symbol 1 writes zeros for the whole frame (Channel estimate) and is
always in ``M``.

For example, chain 2 is masked from frame 13 on, and site 5 is the pilot
site of frame 13. The other sites hold ``R_s`` from frames 6 to 12, taken
while chain 2 ran. In frame 13 every site's record has zero weight on chain
2 and weights of unit norm over chains 0, 1 and 3. Without the mask, sites
0 to 4, 6 and 7 would keep weight on chain 2 until their next pilot frame.

A running chain can be in ``M`` only if its FFT output on every used bin of
all four pilot symbols is exactly zero, 8 ``NUSED`` integers (1,536 at 192).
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
skipped in one cycle. No hub step issues before the mask ``M`` of the frame
is known (Gram unit).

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

In the hub the Gram unit first scans the frame's ``H`` for ``M``. It reads one
word a cycle, port after port and each port in subcarrier order, and ORs the
32 bits of each chain into a flag two cycles after the read. The scan stops
after the last word or as soon as every chain has shown a nonzero word, and
the Gram reads start in the next cycle. A frame with every chain running
spends 8 cycles on the scan, while one with a chain in ``M`` reads all
``4 NUSED`` words (832 at 208). The mask is ready three cycles after the last
scan read and holds until the next frame starts.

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
``busy`` is high while a frame runs or one is held. ``bte_top`` passes
``frame_go`` on only while ENGINE_ENABLE is set.

``last_frame_cycles`` (the PREC_CYCLES register) counts the clock edges from
the one that samples ``frame_go`` to the one that accepts the end marker,
saturating at 65,535, and is 0 after reset.

=====================  ====  ===================================================
``bte_precoder``       Dir   Meaning
=====================  ====  ===================================================
frame_go               in    one-cycle pulse, a new frame is in the channel buffer
frame_number[15:0]     in    frame counter of the descriptor
frame_half             in    channel buffer half to read
frame_site[2:0]        in    pilot site (hub)
site_active[7:0]       in    active sites (hub), taken with ``frame_go``
h_read_enable          out   channel buffer read
h_read_address[10:0]   out   ``{half, port, s}``
h_read_data[127:0]     in    one cycle after the read
out_valid, out_ready   out   weight FIFO entry offered, and taken when both are high
out_data[107:0]        out   weight FIFO entry
busy                   out   a frame runs or one is held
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
seed and loses about 6 dB. The requirement of a mean within 0.2 dB therefore
holds for the hub only over runs of at least 120 frames (12 ms) from reset.
Over the first 100 frames alone its mean is 0.24 dB.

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
frame counter, ping-pong half and 3-bit pilot site. The receiver loads the
toggle's synchronized value on reset release, so a reset never invents a
frame.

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
refused write never gets its descriptor because its symbol 4 is missing, the
flag stays set, and the next frame, which writes the same half again, is
dropped as well.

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
=========================================  ==================================================

Weight FIFO entry
-----------------

A 108-bit entry, three EBRs wide.

=============  ==========================================================
Bits           Meaning
=============  ==========================================================
``[107]``      seed flag of the record
``[106:104]``  stream or site
``[103:96]``   subcarrier, or 0xFE for a frame-start marker and 0xFF for a frame-end marker
``[95:0]``     weights ``{I0, Q0, I1, Q1, I2, Q2, I3, Q3}``, 12 bits each, I0 at the top
=============  ==========================================================

A marker carries the frame counter in ``[15:0]``. The engine writes the
frame-start marker before a frame's first record and the frame-end marker
after its last. Every other marker bit is zero.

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
first. The clock lane toggles at 250 MHz and is 90 degrees late, so its edges
fall in the middle of each data bit.

=====================  ===========================================================
Word                   Meaning
=====================  ===========================================================
``0xCCCC``             idle, allowed before a frame header and between records
``0xA5vv``             frame header, ``vv = {VARIANT, 2'b00, NUSED/16}``, followed by the 16-bit frame counter
record header          ``[15:13] = 000``, ``[12:10]`` stream or site, ``[9] = 0``, ``[8]`` seed flag, ``[7:0]`` subcarrier, followed by six weight words
frame end              ``[15:13] = 111``, ``[12:11] = 00``, ``[10:0]`` record count, followed by the CRC word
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
never stalls on a stopped link. A frame-start marker inside an open frame
starts a new frame, and ``order_error`` pulses for a record or frame end
outside a frame and for a frame start inside one (LINK_ERROR).

``bte_link_phy`` holds the ``mem`` word in ``word_mem`` next to the pads and
takes it into ``lane_bits`` on the ``link`` edge halfway through each ``mem``
cycle. The next ``link`` edge shifts the low two bits of every nibble up, so
ODDRX1F sends bits 4l+3 and 4l+2 in the first ``link`` cycle and 4l+1 and 4l
in the second, D0 first. The clock lane is an ODDRX1F on ``link90`` with
D0 = 1 and D1 = 0. The halfway edge is found from ``phase_mem``, which toggles
every ``mem`` cycle. Its copy in ``link`` changes only after a halfway edge,
and between changes the stage alternates on its own, which keeps the bit phase
while ``mem`` is in reset. ``phase_mem`` is reset from ``link`` only, because
a ``mem`` reset would stop it at an arbitrary ``link`` edge and could shift
the idle pattern by one ``link`` cycle. The floorplan must place
``word_mem``, ``phase_mem`` and the ``link`` registers beside the five output
cells.

=================  ====  =====  ==========================================
``bte_link_tx``    Dir   Clock  Use
=================  ====  =====  ==========================================
clk, rst           in    mem    reset of ``prec`` or ``mem``
link_enable        in    reg    LINK_ENABLE level, synchronized inside
entry_valid        in    mem    from the FIFO read side
entry_ready        out   mem    to the FIFO read side
entry[107:0]       in    mem    weight FIFO entry
word[15:0]         out   mem    link word, 0xCCCC in reset
frames_sent[31:0]  out   mem    frames closed since reset (LINK_FRAMES)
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
the toggle back, and the source takes the next copy when the echo arrives, so
a copy is refreshed about every 0.1 us. An event input is counted once for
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
are timed right before any snapshot has arrived.

It takes ``x_index``, ``frame_strobe``, ``locked`` and ``sweep_beam`` from
``bte_proc_front`` and relies on ``x_index`` advancing by one every cycle once
the stream has started. Each symbol gets a slot tied to its cyclic prefix
start, decided 106 cycles plus the strobe lead ahead of it. A sweep symbol
gets a beam-select write of the front's ``sweep_beam``, so the beam written
always equals the tag the front gives that symbol, and the serving beam is
rewritten only where the array is not already on it. Symbols 0 and 1 come
before their own frame's strobe and are predicted from the previous frame.

The four masters share one word timer and run in step, and the four strobes
leave from ODDRX1F output registers in the bank 0 I/O cells on the same
``proc`` edge, with both data inputs tied together. Their skew is therefore
the clock skew between those cells plus pad and board skew, which must stay
within 5 ns. SCLK is ``proc`` divided by four. The codebook takes four
DP16KD, one for each subarray, each used as 1,024 entries of 12 bits with the
write port on ``reg`` and the read port on ``proc``. A codebook entry is read
during a load only after the host's write has settled, because the load
request crosses after the write.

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
takes the plain domain resets.

=====================  ===========================================================
``u_sdram`` port       Connected to
=====================  ===========================================================
mem_clk, mem_rst       ``mem`` clock and its domain reset
proc_clk, proc_rst     ``proc`` clock and its domain reset
reg_rst                ``reg`` domain reset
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

Every output leaves an output cell clocked by ``mem``. ``sd_clk`` is an
ODDRX1F with D0 = 1 and D1 = 0, and every other output is an ODDRX1F cell
that changes on the falling edge. The clock-to-pad delays therefore cancel
against the clock's and only skew counts.

==========================================  ==========
Output path (command, address, DQM, DQ)     ns
==========================================  ==========
Half period at 125 MHz                      4.0
Skew between SDRAM outputs (assumed)        0.5
Trace mismatch, clock to signal (assumed)   0.2
Valid before and after the part's edge      3.3
Part setup tIS (assumed)                    1.5
Setup margin                                1.8
Part hold tIH (assumed)                     0.8
Hold margin                                 2.5
==========================================  ==========

The read path is a round trip, so the clock-to-pad delay does not cancel.
Times are counted from the ``mem`` edge whose ``sd_clk`` edge makes the part
drive the word, 4 cycles after the READ command is registered, and the input
registers in the I/O cells take the word on the falling edge 12 ns later.

================================================  ========  ========
Read path                                         Earliest  Latest
================================================  ========  ========
``sd_clk`` clock to pad (assumed)                 3.0       5.0
Trace to the part (assumed)                       0.3       0.8
Part tAC (assumed)                                          5.4
Trace back (assumed)                              0.3       0.8
Data valid at the pad from                                  12.0
Next edge, plus tOH 2.5 (assumed) and traces      14.1
Capture edge                                      12.0      12.0
Input register setup 0.5, hold 1.0 (assumed)
Setup margin                                                -0.5
Hold margin                                       1.1
================================================  ========  ========

The read path is not met under these assumptions. The data window at the pad
is 2.1 ns wide against 1.5 ns of setup and hold, but the falling edge sits at
its early end, and the rising edge 4 ns later would miss hold by 2.9 ns. A
capture clock from the spare fourth output of PLL C, about 0.8 ns after the
falling edge, would close it, and so would board and part figures with less
clock-to-pad spread.

Pins and floorplan
==================

Every port of ``bte_top`` has a fixed pin, I/O standard and bank, the same in
both images. The plan, written by ``scripts/gen_pin_plan.py`` together with
the LPF after checking every pin against the Trellis database, uses 157 of the
259 I/O pins and is in the Pin and bank plan. The converters sit in banks 7
and 2 at 2.5 V with each lane clock on a PCLK pin, the weight link's five true
LVDS outputs in bank 3, the beamformer SPI and the QSPI port on the top side
at 1.8 V, and the SDRAM at 3.3 V.

The SDRAM cannot sit on the bottom side alone. The bottom has 14 user pins in
bank 4 and 13 configuration pins in bank 8, while an x32 SDR part needs 57
pins (56 with CKE tied high). An x16 part needs 39 pins, still too many, and
peaks at 2.0 Gb/s, below the 2.4 Gb/s capture rate. Bank 4 therefore takes
the clock, the commands, the bank address and ``sd_a[5:0]``, and the other 43
pins go to bank 6. This assumes a 3.3 V rail on bank 6, which is an open
question for the board.

The LPF constrains ``ref_clk`` to 100 MHz and each ``conv_dco[k]`` to
300 MHz, and nextpnr derives every other clock from these.
``constraints/floorplan.py`` runs as the nextpnr pre-place script in both
images. The core is the rectangle of tiles x 13 to 113 and y 6 to 89, and the
shell is the ring around it. The EBR and DSP blocks start at columns 4, 13,
22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114, so the core takes blocks 1
to 11 of every row and the ring keeps blocks 0 and 12. The ring is 13 columns
wide on each side, because block 12 starts at column 114, and the script stops
with an error if the core edge splits a block.

======  ======  ======  ===  ======
Region  LUT4    FF      EBR  MULT18
======  ======  ======  ===  ======
Core    62,216  62,216  176  132
Shell   21,424  21,424  32   24
======  ======  ======  ===  ======

A cell goes to the region of its top-level unit, the first part of its
hierarchical name that starts with ``u_``. ``u_conv``, ``u_link``,
``u_host``, ``u_sdram``, ``u_sweep`` and ``u_wfifo`` go to the shell,
``u_proc``, ``u_prec`` and ``u_conv_recovery`` to the core, and ``u_clocks``
apart from its link cells stays free. A logic LUT takes the region
of the cells it drives when they all agree and is left free otherwise, a
carry chain goes to one region as a whole or stays free, and PLLs, edge
clocks, global buffers and I/O cells are never constrained.

Each shell rectangle sits beside its own pins and holds the registers of its
main clock. The far side of a crossing, such as the ``proc`` side of a sample
FIFO, is left free so that it sits with the logic of its own domain. Two
regions hold the registers of every clock. The ``sdram`` region keeps the
``proc`` side of the capture with its FIFO and controller, because the
capture control loops through both sides and the chain choice in the top
level. Left free, it was spread across the die and limited ``proc`` to
62 MHz in the hub image. The ``link_phy`` region holds the two-to-one stage
of the link, the link reset pair and the link synchronizer with
``link_hold`` (the cells under ``u_clocks.link_``), so every path of the
4 ns crossings between ``mem`` and ``link`` stays inside one small rectangle.

Budgets
=======

Every figure marked assumed comes from a generic part or board, not from a
data sheet or a measurement.

Precoder cycles
---------------

A frame lasts 9,000 ``prec`` cycles (100 us at 90 MHz), and a schedule may use
7,650 of them (Frame schedule). The Gram unit takes 16 cycles per subcarrier
and a step pass 4, so point-to-point needs the Gram pass (with pass 0 running
alongside it), three further passes and the pipeline tail, ``28 NUSED + 94``
cycles. The hub with all eight sites active needs the scan for masked chains,
eight passes of 4 cycles and its tail, ``32 NUSED + 70`` when every chain
runs. A chain in ``M`` makes the scan read all ``4 NUSED`` words, for
``36 NUSED + 66``, which is the hub's longest frame. The figures below are
measured in simulation from ``frame_go`` to the accepted end marker with
``out_ready`` held high.

=========================  ============  ============  ===============  ==================
Variant                    192 used      208 used      Share of 9,000   Margin to 7,650
=========================  ============  ============  ===============  ==================
Point-to-point             5,470         5,918         66% at 208       1,732 at 208
Hub, every chain running   6,214         6,726         75% at 208       924 at 208
Hub, a chain in ``M``      6,978         7,554         84% at 208       96 at 208
=========================  ============  ============  ===============  ==================

With fewer active sites the hub is shorter, but never shorter than the scan
and the Gram unit (``16 NUSED``, or ``20 NUSED`` with a chain in ``M``) and a
tail of about 20 cycles, or about 80 when the pilot site is active.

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
cycles (44 ns), faster than the link's 56 ns, so it stalls on the full FIFO
and the link runs without a gap from the frame's first record to its frame
end. Point-to-point produces its records in two bursts of ``NUSED``, one
record every 4 cycles. At 208 a burst lasts 9.2 us, in which the link sends
165 records, so the 512-entry FIFO peaks near 43 entries and the engine never
stalls. Either way every frame's weights have left before the next frame's
first ones.

At the pins each bit lasts 2 ns and the clock lane's edges sit 1 ns into each
bit. The data sheet's generic x1 output rating of 500 Mb/s for the -8 grade is
assumed here and must be confirmed against the ECP5 and ECP5-5G Family Data
Sheet, External Switching Characteristics.

=============================================  ========
Item                                           Time
=============================================  ========
Half a bit on either side of the clock edge    1.00 ns
Output skew between the five ODDRX1F pins      0.30 ns (assumed)
PLL phase error of ``link90`` to ``link``      0.10 ns (assumed)
Board skew between pairs                       0.10 ns (assumed)
Receiver setup or hold                         0.30 ns (assumed)
Margin on each side                            0.20 ns
=============================================  ========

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
512,144 cycles (5.12 ms) in the gaps of a full-size sweep.

Strobe window
-------------

The air interface reaches the aligned sample stage after the receive latency
``R``. When the strobe leaves on the edge at which ``x_index = c_k - L``, with
``c_k`` the first prefix sample of symbol ``k`` and ``L`` = STROBE_LEAD, the
antenna is receiving sample ``c_k - L + R``. The strobe therefore lands
``R - L`` samples after the prefix starts, plus the pad and board delay.

=============================================================  =======  ======
Stage                                                          Samples  ns
=============================================================  =======  ======
Converter pipeline latency (assumed)                           16       160
Serializer and lanes (assumed)                                 1        10
Capture (IDDRX2F, alignment, packing), about 6 conv cycles     4        40
Sample FIFO, eight samples held when the stream starts         9        90
Deskew raw stage, reference delay line at 8, output stage      10       100
Receive latency ``R``                                          40       400
=============================================================  =======  ======

The prefix covers samples ``c_k`` to ``c_k + 31``. The previous FFT window
ends at ``c_k - 5`` and the next one starts at ``c_k + 28``, 280 ns into the
prefix. With an assumed switching time of 100 ns, the strobe must land between
0 and 180 ns after the prefix starts. We aim for the middle, so ``R - L`` plus
0.5 samples of pad and board delay (5 ns, assumed) should be 9 samples, which
gives ``L = 32``. The strobe then lands 85 ns into the prefix and the array
has settled 185 ns into it.

Three things move the landing point. The latency can differ by two samples
from one start to the next (FIFO fill and packing cadence), ``b0`` is good to
one sample, and symbols 0 and 1 are predicted from the previous frame, whose
``b0`` can move by up to three samples. Together that is up to 60 ns either
way for symbols 0 and 1 and 30 ns for the others.

=====================================  ============  ============
Case                                   Symbols 0, 1  Symbols 2 on
=====================================  ============  ============
Earliest landing after prefix start    25 ns         55 ns
Latest landing                         145 ns        115 ns
Array settled, latest                  245 ns        215 ns
Margin to the FFT window (280 ns)      35 ns         65 ns
=====================================  ============  ============

If the measured latency is not 40 samples, the host sets STROBE_LEAD to the
measured latency minus 8. The four strobes leave on the same edge, so the
5 ns limit between them is met if the clock skew along the bank 0 I/O cells
plus pad and board skew stays below it. No routed figure for that skew
exists yet.

Lane-loss rejoin
----------------

A chain's delay is corrected within one frame of its lane clock's return,
9,914 cycles of the 10,000 in the worst case (507 of bring-up, then the wait
for the next preamble and 560 samples to apply its result), when the chain's
first measurement after its return is accepted (Deskew). The same sum is
2,794 cycles against 2,880 in the short configuration. The chain is unmasked
after at most 19,354 cycles and its rows are back in ``H`` after about
21,098. A chain whose own peak is not usable takes up to 10,202 cycles, and
a chain whose only pilot symbol is rejected waits for the next preamble.
Both are listed under Not yet built or not yet met.

Resources
---------

The first table gives each unit's cells after yosys ``synth_ecp5
-nowidelut`` of that unit alone, at ``NUSED`` = 192 except the precoder and
the framer, which are at 208. A LUT4 position counts a LUT4 as one, a CCU2C
carry cell as two and a 16x4 LUT RAM as four. nextpnr packs a unit into 5% to
16% more logic cells than this (29,247 for the receive front, 6,385 for the
point-to-point precoder).

=====================================================  ===============  =====  ======  =====================
Unit (modules)                                         LUT4 positions   EBR    MULT18  Estimate (LUT, EBR, MULT)
=====================================================  ===============  =====  ======  =====================
Capture, recovery, clocks (4 conv_chain, 1 recovery)   2,109            0      0       3,600, 4, 0
Deskew, front end, windows (proc_front without sync)   8,112            5      16      7,200, 0, 16
Four correlators and timing (sync)                     17,225           0      1       10,000, 12, 16
FFT (4 fft256)                                         9,552            12     48      12,800, 16, 48
Channel estimate, SNR tables, channel buffer, p2p      2,404            19     8       4,800, 32, 16
Precoder engine, point-to-point                        6,071            15     27      6,000, 30, 16
Precoder engine, hub                                   5,519            50     27      6,000, 30, 24
Sweep sequencer and SPI                                503              4      0       2,000, 4, 0
SDRAM capture                                          611              1      0       2,700, 8, 0
Host port, weight FIFO, link                           1,024            3      0       2,500, 6, 0
=====================================================  ===============  =====  ======  =====================

The hub's channel estimate adds 28 EBRs to the figure above for its SNR
table sets, one for each site.

The second table is the synthesis of each whole image (``bte_top`` at
``NUSED`` = 192, ``synth_ecp5 -nowidelut``) with the SDRAM capture connected
and before the sweep sequencer was connected. It also predates the FFT
twiddle products moving into the DSP blocks. Both syntheses logged a failed
ABC call and carried on with the mapping written before it.

==============  ======  =====  =======  ======  ==============  ===  ===  ======
Image           LUT4    CCU2C  DPR16X4  FF      LUT4 positions  EBR  PLL  MULT18
==============  ======  =====  =======  ======  ==============  ===  ===  ======
Point-to-point  18,961  6,778  295      32,333  33,697 (40%)    55   3    100
Hub             19,643  6,635  295      31,402  34,093 (41%)    118  3    100
==============  ======  =====  =======  ======  ==============  ===  ===  ======

The percentages are of the device's 83,640 LUT4. The point-to-point image
uses 26% of the 208 EBRs and the hub 57%, and both use 64% of the 156
multipliers. These are synthesis figures, and the placed and routed figures
are kept in the run records. The design is neither padded nor cut to meet
the estimates. The four correlators and the timing take 17,225 LUT4
positions against the estimate of 10,000. The 504 stage adders of the
transposed correlators alone take 9,504 of them (4,752 CCU2C at 15 to 20
bits), and the magnitudes, hit tests, window sums and own-peak units come on
top. They use one multiplier against 16 and no EBR against 12, because the
correlators need adders only and a single multiplier forms the frequency
estimate. The channel estimate uses 8 against 16, two squares per
chain for its power sums. The precoder uses 27 multipliers in each variant,
against estimates of 16 and 24, for the reason given under Multipliers.

Verification
============

Every unit has a self-checking testbench, run by a pytest file that fails on
a mismatch, a missing tool, an unparsed result or a time-out. The receive
chain and the precoder are checked bit for bit against vectors from the
bit-exact model, which the generators in ``model/`` write into
``tests/cases/``.

==========================  ==========================================  ==========================================================
Test                        Unit                                        Checks
==========================  ==========================================  ==========================================================
``test_capture.py``         capture, recovery, clocks                   four converters on wandering lane clocks, one-bit and two-bit slips, delay stepping, stopped clock, missing ``dco`` period, soft and ``proc`` resets
``test_proc_front.py``      ``bte_proc_front``                          every aligned sample, window sample and tag, lock, frame counter, ``fcw`` and delay sequences, outputs after reset
``test_fft256.py``          ``bte_fft256``                              every output, position and tag in order
``test_dsp_mapping.py``     ``bte_fft256`` on MULT18X18D                the FFT testbench with a behavioural model of the DSP cell
``test_chan_est.py``        ``bte_chan_est``                            every ``H`` word and address, descriptors, SNR reads during the next frame's sweep
``test_precoder.py``        ``bte_precoder``                            every record and marker, both variants at 192 and 208, with and without stalls, hub sites on older ``R`` with masked chains, 7,650-cycle limit
``test_shell_units.py``     channel buffer, weight link, recovery,      resets of either side, link budget and frame rules, bring-up sequence, QSPI timing and registers
                            host port
``test_link_rtl.py``        weight FIFO, link, host port                link frames, QSPI accesses, resets
``test_sdram.py``           ``bte_sdram``                               captures and read-back against a behavioural SDRAM
``test_sweep.py``           ``bte_sweep``                               slots, beam-select words against the symbol tags, strobes, codebook loads, short and full frames
``test_crossing_check.py``  crossing check, nextpnr                     the check on an excerpt of the p2p image and on mutated copies, the probe design
``test_model_*.py``         bit-exact model                             known answers, NumPy and SVD references, gain-loss limit, rejoin rule, vectors current
``test_pins.py``            pin plan, LPF, floorplan                    pins against the Trellis database, stand-in place and route
``test_top.py``             ``bte_top``                                 the runs below
``test_build.py``           both images                                 synthesis and packing
``test_planted.py``         planted faults                              each fault of the committed table is caught
==========================  ==========================================  ==========================================================

Bit-exact model
---------------

The receive chain of the model follows this specification in every rule
that the RTL implements. The prefix rule of the preamble search is always
on, only confirmed preambles move a running chain, a silent chain is never
detected, a new lock takes over the windows at the first
idle sample from ``t - 8``, and the ping-pong half flips only after a frame
whose symbol 4 window was written. A pending delay change carries only the
chains it moves, so a rejoin result and a preamble result never overwrite
each other.

The model also holds and measures a returning chain. Given the
``chain_lost`` bits of every sample, ``run_raw`` and ``run_log`` take their
mask argument as the host mask and add the lost and held chains themselves,
by the rule under Deskew, and each measurement gives an entry of
``ProcChain.rejoins``. Without them, the mask argument is the logged chain
mask as it is, and no chain is held or measured for a rejoin.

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
writes the same half again. Front case ``d`` puts chain 2 on noise alone, a
beam that misses the remote, and case ``e`` has the host mask chain 0, the
lowest chain, over two preambles, so ``U`` and ``R`` change with it.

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
  with CRC 0xCAAE included. From the second frame on, a frame must take
  exactly ``4 + 7 N`` words and fit the 12,500 words of a frame. After a
  ``prec`` or ``mem`` reset in mid-frame, only idle may be sent up to the
  header of the first frame begun after it.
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
``test_conv_recovery``                             pass    loss flagged after 68 by the heartbeat, rejoin 503 after the
                                                           clock returns, lane error flagged after 3 and rejoin after 472,
                                                           alignment and fill time-outs at 1,024 and 64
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
and 3 samples. Each converter has its own fixed phase and a slow sinusoidal
wander of its lane clock. A stopped lane clock stops only ``dco``, and a
missed pulse holds ``dco`` for one period, which moves the word boundary by
two bits. Domain resets are applied by forcing the two flops of the domain's
reset synchronizer, so the release is synchronous, and the converter domains
are reset through SOFT_RESET bits 7:4. The point-to-point image has a
512-entry weight FIFO, and the hub image a 16-entry one with sites 0, 1 and
7 active and SITE_OFFSET 7, so that the hub engine stalls on a full FIFO.

============================  ===============================================================
Check                         Rule
============================  ===============================================================
Alignment                     every unmasked logged sample is its chain's stream sample at an
                              offset that follows the model's own delay decisions, and from
                              the first preamble on which every chain gives a zero lag that
                              offset minus the chain's skew is the same for all four chains
Descriptors                   every model frame has exactly one descriptor, and none other exists
Frames taken                  every descriptor is taken by the engine unless a disruption or a
                              disabled engine excuses it, and no frame is taken twice
Received frames               good CRC and record count, header variant and ``NUSED``, every
                              record bit for bit including the seed flag, no record twice
Completeness                  every frame taken more than 15 us before the end arrives once
Invented frames               a received frame with no matching frame taken fails
Masked chains                 a chain masked at symbol 1 has zero weights in every record
Idle after reset              after a ``prec``, ``mem`` or link reset only 0xCCCC or 0xFFFF
                              until the next header
Rejoin                        masked within 300 samples, bring-up within 507 cycles, unmasked
                              no earlier than the end of its deskew symbol and no later than
                              symbol 1 of the frame after it, no other chain masked meanwhile
Frame counters                consecutive from zero in each part, every preamble confirmed
Registers                     LINK_FRAMES, FRAME_COUNT, CFO and PREC_CYCLES against the run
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
======================  =====  ======  ========================================================================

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

Not yet built or not yet met
============================

The following items are known. Each says what the RTL does today.

* Timing. Both images meet every clock at commit cdb9c61 on seed 2 only. On
  seed 1 ``proc`` misses at 96.8 MHz (point-to-point, a compare in a chain's
  own-peak unit) and 96.9 MHz (hub, the read loop between a sample FIFO at
  the die edge and ``bte_deskew``). Hold is not checked, because
  nextpnr-ecp5 reports none.
* After the host unmasks a chain, ``bte_deskew`` restarts its reads a cycle
  after the mask clears at any FIFO level, so the chain runs a sample late
  until the next preamble measurement. The model slips only when the FIFO
  was held at eight samples.
* A ``proc`` reset while the precoder reads the channel buffer stops the
  buffer's reads, and the precoder, which is not in reset, sends that frame
  from the frozen read word with a good CRC. The records of that frame and
  the warm starts after it are wrong.
* Rejoin in the short configuration. With ``NUSED`` = 32 a pilot symbol
  fills an eighth of the band, so its lag sums are nearly flat and the pilot
  test rejects every measurement on symbols 1 to 4. A chain whose stream
  comes back after ``b0`` of a frame therefore waits for the next preamble,
  up to 3,946 cycles against the frame of 2,880. The top-level runs
  ``drop_pulse`` and ``conv_access`` exceed the one-frame bound on this.
* Rejoin at full size, in two cases. A chain whose own peak is not usable
  (22% of the chain pairs on the model channels) is measured on a pilot
  symbol of the next frame when its stream comes back in the 202 samples
  after symbol 4's body start, up to 10,202 cycles. A chain whose
  remaining pilot symbols are all rejected (about 3% of pilot measurements
  each) waits for the next preamble. With only symbol 4 left, for a stream
  back between ``b0 + 865`` and ``b0 + 1,066``, that also takes up to 10,202
  cycles, and more if earlier symbols were rejected too.
* A chain can be held one sample off its converter skew. On the model
  channels, about 2.5% of accepted pilot lags and 1.5% of usable own-peak
  lags are a whole sample off at every SNR, where one chain's line of sight
  nearly cancels between the two polarizations and a scatter tap a sample
  later is as strong. The model's rejoin run on four channels realigns 203
  of 204 returns. The other, measured on symbol 4 (remote port 3), is a
  sample off, because chain 0's path from that port is a sample late.
* The SDRAM read path misses setup by 0.5 ns under the assumed figures.
