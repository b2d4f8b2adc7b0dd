======================================
caddisfly-bte interface specification
======================================

The engine talks to the modem SoC through two interfaces. The SoC configures
and watches the engine through a QSPI register port, and the engine sends its
precoder weights to the modem on a one-way LVDS link of four data lanes and a
clock lane. It also steers the four subarrays through their
beamformer ICs and can record one chain's samples into an SDRAM for the host
to read back. The numerology, the frame layout and the arithmetic behind the
values are in the Beam-training engine specification.

Host port
=========

The port is a QSPI slave. We oversample SCK, CS_N and the four IO lines with
the 50 MHz ``reg`` clock through two-flop synchronizers, so the master needs
no clock relation to the engine. Every access is one 32-bit register.

Transactions
------------

The port works in SPI mode 0. SCK idles low, the master changes IO after a
falling edge, and each side samples on the rising edge. Every phase is four
bits wide, one nibble per SCK clock, most significant nibble first.

=========  ======  ================  ==================================================
Phase      Clocks  Driven by         Content
=========  ======  ================  ==================================================
Command    2       master            0x02 for a write, 0x0B for a read
Address    4       master            16-bit byte address, bits [1:0] ignored
Dummy      2       nobody            read only, the master releases IO
Data       8       master or engine  32 data bits, bits [31:28] first
=========  ======  ================  ==================================================

A write therefore takes 14 clocks and a read 16. A write is committed on the
rising SCK edge of its last data nibble, whether or not CS_N rises afterwards,
and a write cut short by CS_N is dropped. The register file takes the
committed write on the third ``reg`` edge after that SCK edge, 40 to 60 ns
after it (an edge later when the synchronizer takes the edge late), and every
count of ``reg`` edges from a commit in this document starts at that edge. The
converter SPI's CS_N therefore falls 60 to 80 ns after the SCK edge. The
engine latches the register value for a read on the first dummy clock, so a
read returns one consistent 32-bit word. Clocks after the data phase are
ignored, and during them a read drives zeros. Any other command byte is
ignored, and the engine keeps IO released for the rest of that transaction.

As an example, a read of ID in the hub image at 208 used subcarriers puts the
nibbles 0, B, 0, 0, 0, 0 on IO for the command and address, gives two dummy
clocks, and then receives B, 7, E, 1, 0, 1, 8, D.

Timing
------

==================================================  ==============================
Parameter                                           Value
==================================================  ==============================
SCK frequency                                       12.5 MHz maximum
SCK high time and low time                          40 ns minimum
CS_N falling edge to first SCK rising edge          40 ns minimum
Last SCK falling edge to CS_N rising edge           40 ns minimum
CS_N high between transactions                      80 ns minimum
IO from master stable around each SCK rising edge   5 ns before to 25 ns after
IO from engine changes after the SCK rising edge    40 to 60 ns, plus pad delays
IO released by engine after CS_N rises              40 to 60 ns, plus pad delays
==================================================  ==============================

The master samples every engine nibble on a rising SCK edge. The engine
changes IO on the third ``reg`` edge after the SCK rising edge on which the
master took the previous nibble. The first ``reg`` edge after SCK rises puts
the high level into the first synchronizer flop, the second edge moves it to
the second flop, where the edge is found, and the third edge loads the IO
output register. The first of these edges comes 0 to 20 ns after SCK rises,
so IO changes 40 to 60 ns after the edge. At 12.5 MHz the next rising edge is
80 ns after the last, which leaves 20 ns for the pads, the board and the
master's setup time. The budget of both directions, with the routed delays
of the images, is in the Beam-training engine specification, Interface
timing budgets, QSPI host port. It leaves 0.14 ns for read data at
12.5 MHz under assumed pad, board and master figures.

Hold time at the master is 40 ns plus the minimum output delay. When the
master writes, it changes IO on the falling edge, 40 ns before the rising edge
at 12.5 MHz. The engine samples IO on the same ``reg`` edge on which SCK
reaches its first synchronizer flop, which is 0 to 20 ns after the rising edge,
or one edge later if that flop saw the edge late. Both lines run through
equal synchronizers, so IO only has to be stable over that window.

The two dummy clocks give the master a full SCK period between releasing IO
after the address and the engine starting to drive it, and they give the
register file time to present the read value.

Register map
============

Registers are 32 bits wide at byte addresses that are multiples of four.
Reserved bits read as zero and ignore writes, and a register marked W reads as
zero. An address not in the table reads as zero, and writes to it, or to a
read-only register, are ignored.

==================  ==================  ======  ============  ============================================================
Address             Name                Access  Reset         Fields
==================  ==================  ======  ============  ============================================================
0x0000              ID                  R       see fields    [31:16] 0xB7E1, [15:8] version 0x01, [7] VARIANT, [4:0] NUSED/16
0x0004              CONTROL             RW      0x00000000    [0] ENGINE_ENABLE, [1] SWEEP_ENABLE, [2] LINK_ENABLE
0x0008              SOFT_RESET          RW      0x00000000    [0] proc, [1] prec, [2] mem and link, [7:4] conv_a to conv_d
0x000C              STATUS              R       0x00000000    [0] LOCK, [7:4] ACTIVE_MASK, [11:8] LANE_ERROR, [15:12] FIFO_ERROR, [16] LINK_ERROR, [17] REJOIN_MOVED, [22:20] PLL_LOCK, [27:24] UNALIGNED
0x0010              STATUS_CLEAR        W       0x00000000    write one to clear the sticky STATUS bit in the same position
0x0014              CHAIN_MASK          RW      0x00000000    [3:0] host mask, a one masks that chain
0x0018              SYNC_MIN            RW      0x00001000    [17:0] correlator power threshold
0x001C              SERVE_BEAM          RW      0x00000000    [5:0] subarray 0, [13:8] subarray 1, [21:16] subarray 2, [29:24] subarray 3
0x0020              SITE_ACTIVE         RW      0x00000001    [7:0] one bit for each hub site
0x0024              SITE_OFFSET         RW      0x00000000    [2:0] pilot site offset
0x0028              FRAME_COUNT         R       0x00000000    [15:0] frame counter
0x002C              CFO                 R       0x00000000    [31:0] frequency word ``fcw``, sign-extended from 24 bits
0x0030              DESKEW              R       0x00000000    [4k+3:4k] chain delay ``d_k``
0x0034              PREC_CYCLES         R       0x00000000    [15:0] ``prec`` cycles taken by the last frame's schedule
0x0038              LINK_FRAMES         R       0x00000000    [31:0] weight frames sent
0x003C              SNR_ADDRESS         RW      0x00000000    [3:0] entry, [9:4] beam, [11:10] chain, [14:12] site
0x0040              SNR_DATA            R       0x00000000    [17:0] table entry, [31] READY
0x0044              CAPTURE_CHAIN       RW      0x00000000    [1:0] chain recorded by the SDRAM capture
0x0048              CAPTURE_LENGTH      RW      0x00000000    [23:0] capture length in words
0x004C              CAPTURE_CONTROL     W       0x00000000    [0] write one to trigger a capture
0x0050              CAPTURE_STATUS      R       0x00000000    [0] BUSY, [1] MEMORY_READY, [2] OVERFLOW, [3] READ_READY, [31:16] TRIGGERS_IGNORED
0x0054              CAPTURE_WORDS       R       0x00000000    [23:0] words written by the last capture
0x0058              CAPTURE_ADDRESS     RW      0x00000000    [22:0] word address to read back
0x005C              CAPTURE_DATA        R       0x00000000    [31:0] word read back
0x0060              SYNC_DETECT         R       0x00000000    [3:0] DETECTED, [5:4] LEAD, [11:8] TIMING
0x0064 + 4k         SYNC_CHAIN          R       0x00000000    [19:0] PEAK, [31:24] OFFSET of chain ``k`` (0 to 3)
0x0074              LINK_ABORTS         R       0x00000000    [15:0] weight frames ended by an abort word, up to 65,535
0x0078              LINK_DELAY          RW      0x00000000    [6:0] data lane 0, [14:8] lane 1, [22:16] lane 2, [30:24] lane 3, output delay in taps
0x007C              LINK_CLOCK_DELAY    RW      0x00010028    [6:0] clock lane output delay in taps, [8] TRAIN, [9] TRACK, [16] SETTLED and [17] PROBE_WAITING (read only)
0x0080 + 0x20k+4l   LANE_DELAY          RW      0x00000000    [6:0] delay of lane ``l`` (0 to 4) of converter ``k`` (0 to 3)
0x0100              STROBE_LEAD         RW      0x00000020    [6:0] strobe lead ``L`` in ``proc`` cycles, 0 to 100, a larger value is stored as 100
0x0104              CODEBOOK_LOAD       W       0x00000000    [0] write one to request a codebook load
0x0108              SWEEP_STATUS        R       0x00000000    [0] LOADED, [1] LOAD_BUSY, [2] TIMED
0x0110              CONV_SPI_COMMAND    W       0x00000000    [7:0] DATA, [22:8] ADDRESS, [23] READ, [25:24] CONVERTER, a write starts a transfer
0x0114              CONV_SPI_STATUS     R       0x00000000    [7:0] READ_DATA, [8] BUSY, [9] READ_VALID, [10] REJECTED
0x0118              IRQ_STATUS          R       0x00000000    [20:0] sticky interrupt sources, see Interrupt
0x011C              IRQ_ENABLE          RW      0x00000000    [20:0] a one enables that source onto irq_n
0x0120              IRQ_CLEAR           W       0x00000000    [20:0] write one to clear the IRQ_STATUS bit in the same position
0x0124              LINK_TRACK          RW      0x00000000    [6:0] data lane 0, [14:8] lane 1, [22:16] lane 2, [30:24] lane 3, probe offset in taps, two's complement
0x4000 to 0x7FFC    CODEBOOK            W                     [5:0] phase code, [13:8] gain code of one entry
==================  ==================  ======  ============  ============================================================

ID is 0xB7E1010D for point-to-point and 0xB7E1018D for the hub at 208 used
subcarriers, and 0xB7E1010C and 0xB7E1018C at 192. The read-only values from
other clock domains read as zero until their first update arrives, which is
within 1 us of that domain leaving reset. DESKEW, for example, reads 0x8888
once ``proc`` runs. PLL_LOCK follows the PLLs from the third ``reg`` cycle
after reset.

Control
-------

The control registers are static levels. ENGINE_ENABLE lets the precoder
engine run, SWEEP_ENABLE lets the sweep sequencer drive the beamformers, and
LINK_ENABLE lets the weight link send frames. Every other unit takes a
multi-bit register only when it sees the register port's update toggle move,
which happens two ``reg`` cycles after the register has taken the written
value, so no unit ever uses half of an old value and half of a new one.

A SOFT_RESET bit holds its domain in reset for as long as it is one. The mem
bit also resets the link domain, since both run from PLL C. There is no bit
for ``reg`` itself, because the port would lose its own registers.

LANE_DELAY ``l`` of a converter is the DELAYF setting of its lane ``l``, with
lane 0 the frame clock lane and lanes 1 to 4 the I0, I1, Q0 and Q1 data lanes.
Converter ``k`` is converter A to D for ``k`` = 0 to 3.

LINK_DELAY and LINK_CLOCK_DELAY set the output delay of each weight link
lane as an absolute tap count (Weight link, Training). A write sets the
target, and the engine steps each lane towards it one tap at a time. A read
returns the tap count that each lane has reached, from the ``mem`` status
snapshot, not the value written. TRAIN reads back as written. SETTLED is
one when the snapshot was taken after the last write had reached ``mem`` and
every count equals its target, so a read straight after a write reads it at
zero unless nothing has to move. The targets reset to 0 and 40 taps. Until
the first ``mem`` snapshot after a ``reg`` reset the counts read as those
reset values, and while ``mem`` is held in reset they keep their last
values, although the cells are then at 0 and 40 taps. The host therefore
keeps its own copy of the settings, taken from this table and its own
writes, never from a read.

TRACK lets the link measure its eye in service (Weight link, Tracking).
While it is set a write to LINK_DELAY or LINK_CLOCK_DELAY is stepped only in
the next training block between frames, and SETTLED reads zero until then.
Each write to LINK_TRACK asks for one probe with its four offsets (-64 to 63
taps) and reads back as written. PROBE_WAITING is one from such a write
until a ``mem`` status snapshot shows the probe served, or dropped by a
``mem`` reset. It reads zero after a ``reg`` reset until the next write to
LINK_TRACK.

Status
------

===============  ========  =======  ============================================================
Field            Bits      Kind     Meaning
===============  ========  =======  ============================================================
LOCK             [0]       level    the preamble correlator is locked
ACTIVE_MASK      [7:4]     level    chains masked now, by the host or by lane loss
LANE_ERROR       [11:8]    sticky   chain ``k`` failed its lane check or was lost after running
FIFO_ERROR       [15:12]   sticky   the sample FIFO of chain ``k`` overflowed or ran empty
LINK_ERROR       [16]      sticky   the weight FIFO delivered a record or frame end outside a frame, or a frame start inside one
REJOIN_MOVED     [17]      sticky   the deskew moved a chain that had come back from a lane loss with its kept latency
PLL_LOCK         [22:20]   level    lock of PLL C, B and A, in that order from bit 22
UNALIGNED        [27:24]   level    chain ``k`` has been in ``U`` for ALIGN_LIMIT confirmed frames without its alignment being confirmed
===============  ========  =======  ============================================================

A sticky bit is set by the event and cleared only by writing one to the same
bit of STATUS_CLEAR. Writing 0x0003FF00 clears all of them.

LANE_ERROR is set by the frame clock check of the converter capture, which
catches a slipped word or a brief dropout of the lane clock, and by a chain
that is lost after it has delivered samples once since the last ``proc``
reset (a lane clock that stops, or a converter software reset). A lost chain
also shows in ACTIVE_MASK for as long as it is lost. The bring-up of a chain
after a reset sets no sticky bit.

FIFO_ERROR is set together with LANE_ERROR when a chain that is not lost finds
its sample FIFO empty or full, and the chain is lost at once. A lane clock
that stops on a chain in use, for two samples (20 ns) or longer, is caught by
the chain's heartbeat before its FIFO runs dry. The chain is lost 3 to 5
``proc`` cycles after the last edge and masked from its first missing sample
on, and since it was read for samples that never came, the stop sets
FIFO_ERROR, LANE_ERROR and the chain's LANE_LOST, LANE_ERROR and FIFO_ERROR
interrupt sources. The chain shows in ACTIVE_MASK until it has rejoined. A
chain masked by the host keeps its FIFO filled, so a stop there sets
LANE_ERROR alone. A FIFO that fills by one sample under a host mask is no
stop and raises nothing. In both cases the chain stays masked after the host
mask clears until its delay has taken up the change of its FIFO latency,
134 samples or more (specification, Deskew).

The four status_led pins show levels of the same kind, straight from their
domains: bit 3 every PLL locked, bit 2 LOCK, bit 1 some chain lost, and bit 0
the precoder engine busy with a frame.

REJOIN_MOVED tells the host that a converter probably came back with a
different pipeline latency. A chain that returns from a lane loss gets its old
delay back, corrected by the change of its FIFO latency (a sure restore in the
specification, Deskew). The chain is then checked once on its next preamble,
and moved by a lag of one sample. If that check or the running deskew moves
the chain before a confirmed frame has found it in line, the bit is set two
cycles after the preamble's result is taken (``b0 + 570``). A check's move
applies two samples later, at ``b0 + 572``, and a move of the running deskew
at the frame's spare samples, about 92 us later at full size. The event is one
bit for all four chains. DESKEW shows which delay changed once the move has
applied. A ``proc`` reset clears the record of which chains came back, so a
move after it sets nothing.

UNALIGNED tells the host that a chain may sit off its converter skew. The
deskew confirms a chain's alignment when a frame decision takes it as the
reference ``R`` or finds it in place, and the alignment stays confirmed
until the chain's delay changes other than by a restore, a slip or a
one-sample step that puts a slip back (specification, Deskew). Every chain
has a count of frames. At the take of each confirmed frame's decision (``b0
+ 1,920``) a chain in ``U(b0)``, the chains unmasked at ``b0``, counts one
more frame unless its alignment is confirmed after that decision, and goes
back to zero if it is. A confirmed frame without a reference counts too. A chain not in
``U(b0)`` goes back to zero too, because a masked chain already shows in
ACTIVE_MASK. The count stops at ALIGN_LIMIT, which is 8 frames (one full
rotation of the hub's eight sites), and bit ``k`` is one while chain ``k``'s
count is at ALIGN_LIMIT. The bit is a level, and STATUS_CLEAR has no effect
on it. It clears at the first take after the chain is confirmed or leaves
``U``, and a ``proc`` reset clears every count and bit, which STATUS shows
with the first snapshot after the reset. A bit changes in ``proc`` three
cycles after the take, at ``b0 + 1,923``, and reaches STATUS in the ``proc``
status snapshot. Interrupt source 20 is set when any bit goes from 0 to 1.

For example, a subarray whose beam misses the remote feeds its chain noise
alone. That chain is never detected on the preamble, so it is never ``R``,
and no lag of it is ever accepted. If it is chain 3 and the engine locks on
a confirmed preamble (frame 0), the count of chain 3 runs from 1 to 8 over
the takes of frames 0 to 7, and STATUS [27:24] reads 0x8 and source 20 is
set from ``b0 + 1,923`` of frame 7 on. If the host then masks chain 3 in
CHAIN_MASK, the bit clears at the take of the first frame whose ``b0`` falls
in the mask, and the count starts again from zero once the mask is lifted.

LOCK, ACTIVE_MASK, UNALIGNED, FRAME_COUNT, CFO, DESKEW, BUSY, TRIGGERS_IGNORED,
the preamble status and the proc events are copied together in one ``proc``
cycle and carried into ``reg`` as one snapshot. PREC_CYCLES and the weight
FIFO event travel the same way from ``prec``, and LINK_FRAMES, LINK_ABORTS,
MEMORY_READY, CAPTURE_WORDS and the link event from ``mem``. A new snapshot is taken as
soon as the previous one has been acknowledged, so a value in a register is
at most 0.2 us older than its source. No event is lost between snapshots,
because the source keeps every event until it has been copied. While a
domain is in reset its registers keep their last values, and the host can
still read them.

A reset at either end of a snapshot crossing drops the snapshot on its way,
with its events, and each end sees the other end's reset through a reset
synchronizer and starts the handshake again from zero. An event therefore
reaches ``reg`` at most once. Events that arrive while ``reg`` is in reset
are kept and delivered after it. Without the synchronizers a source reset
would return the toggle to zero, the far end would take that as a new copy
and deliver its events a second time, and the two ends could fall out of
step and take copies while they change. The configuration snapshots from
``reg`` into ``proc``, ``prec`` and ``mem`` use the same crossing.

Preamble status
---------------

Each of the four chains has its own preamble correlator. For every frame,
``proc`` records which chains found the preamble, which chains formed the
frame timing and how strong and where each chain's own peak was. These
values change with the frame strobe, in confirmed and flywheel frames alike,
and reach the host in the ``proc`` snapshot together with FRAME_COUNT.

===========  ===============  ========================================================================
Field        Register, bits   Meaning
===========  ===============  ========================================================================
DETECTED     SYNC_DETECT      bit ``k``: the correlator of chain ``k`` found the last frame's preamble,
             [3:0]            passing its hit test at its own peak on the third and fourth repeat
LEAD         SYNC_DETECT      the chain whose frequency estimate served the last frame
             [5:4]
TIMING       SYNC_DETECT      bit ``k``: chain ``k`` was unmasked at the preamble peak, so its
             [11:8]           correlator formed part of the frame timing
PEAK         SYNC_CHAIN k     20-bit correlator magnitude of chain ``k`` at its own peak
             [19:0]
OFFSET       SYNC_CHAIN k     position of that peak against the frame timing, two's complement in
             [31:24]          units of 1/16 sample, -72 to +72
===========  ===============  ========================================================================

The peak of a chain is searched within four samples of the frame timing on the
third preamble repeat and refined by a parabola through its two neighbours, so
OFFSET is ``16 l + q`` with the whole-sample lag ``l`` (-4 to 4) and the
fraction ``q`` (-8 to 8). A chain that is masked or lost delivers zeros, so it
reads DETECTED at zero and its OFFSET means nothing. Its PEAK is not zero,
because the front end keeps removing its DC estimate from those zeros, and the
correlator sees the small decaying residual (up to a few hundred). As an
example, SYNC_CHAIN2 reading 0xEC00_5A3C means that chain 2 peaked 1.25
samples before the frame timing with a magnitude of 23,100.

All five registers and FRAME_COUNT come from the same snapshots. A host that
reads FRAME_COUNT, then the preamble registers, then FRAME_COUNT again, and
gets the same count twice, has read the status of one frame, because a frame
lasts 100 us and the reads take a few microseconds.

SNR table reads
---------------

An SNR table entry is fetched in two steps. The host writes SNR_ADDRESS, which
clears READY and sends a request to ``proc``. ``proc`` reads the table on its
own port in a cycle the sweep does not use and returns the entry, which sets
READY. The host then reads SNR_DATA until READY is one. No QSPI access is ever
stretched while it waits. The crossings take up to 0.2 us, and the next read
at 12.5 MHz reaches its dummy phase at least 0.6 us after the write, so the
first read already has READY set whenever ``proc`` finds a free cycle within
0.4 us.

Entry 0 to NUSED/16 - 1 of a beam is the resource block of that number, and
entry 15 is the noise entry. For example, writing 0x0000_0A5F to SNR_ADDRESS
asks for the noise entry of beam 37 on chain 2 at site 0.

The hub keeps one table set for each site. The pilot site of a frame also
sends the pilots of its sweep symbols, so each sweep symbol is written into
the tables of its frame's pilot site, ``(frame_count + SITE_OFFSET) mod 8``.
An entry therefore holds the latest sweep of that beam by that site, and a
site that has never been the pilot site of a sweep reads zero. As an example,
writing 0x0000_4A5F asks for the noise entry of beam 37 on chain 2 as last
measured in a frame whose pilot site was 4, such as frame 5 with SITE_OFFSET
at 7. The point-to-point image has one table set and ignores the site field.

Interrupt
=========

The engine has one interrupt pin, irq_n, active low. Every source below sets
its own sticky bit in IRQ_STATUS, whether it is enabled or not, and irq_n is
low while any bit is one in both IRQ_STATUS and IRQ_ENABLE. The host reads
IRQ_STATUS to find the cause, deals with it, and writes ones to IRQ_CLEAR. A
source that fires several times before the clear leaves one bit, so IRQ_STATUS
says that something happened and never how often. irq_n is an LVCMOS18
output driven both high and low from a register on ``reg``.

======  ==================  ======  ===================================================================
Bit     Name                Domain  Set by
======  ==================  ======  ===================================================================
[3:0]   LANE_LOST           proc    bit ``k``: chain ``k`` became lost after it had delivered samples since the last ``proc`` reset
[7:4]   LANE_ERROR          proc    bit ``k``: every event that sets LANE_ERROR ``k`` in STATUS, a lost chain included
[11:8]  FIFO_ERROR          proc    bit ``k``: every event that sets FIFO_ERROR ``k`` in STATUS
[12]    FRAME_MISSED        proc    a frame strobe for a frame whose preamble was not confirmed (a flywheel frame)
[13]    LOCK_LOST           proc    the preamble timing lost lock (``locked`` fell)
[14]    CAPTURE_DONE        proc    an SDRAM capture ended (capture_busy fell)
[15]    CAPTURE_OVERFLOW    proc    a capture ended early on a nearly full capture FIFO, as OVERFLOW in CAPTURE_STATUS
[16]    WEIGHT_STALL        prec    the precoder offered a record while the weight FIFO was full, so the precoder waited
[17]    LINK_ERROR          mem     every event that sets LINK_ERROR in STATUS
[18]    CONV_SPI_DONE       reg     a converter SPI transfer ended
[19]    REJOIN_MOVED        proc    every event that sets REJOIN_MOVED in STATUS
[20]    UNALIGNED           proc    any UNALIGNED bit in STATUS going from 0 to 1
======  ==================  ======  ===================================================================

Bits [31:21] read as zero. IRQ_STATUS and STATUS are separate, so clearing a
bit in one leaves the other alone.

The weight FIFO cannot overflow. Its write side stops the precoder while it
is full, and no record is lost, so WEIGHT_STALL reports that the link paced
the engine rather than an error. It can be set in normal operation, and also
while a ``mem`` reset holds the write side of the FIFO with a record waiting.

CAPTURE_DONE is set by every end of a capture, whether it wrote all its
words, stopped on an overflow or was cut short by a ``mem`` reset. A capture
of length 0 sets it too, although BUSY may never be seen at one.

Timing
------

An event in ``reg`` (CONV_SPI_DONE) sets its bit at the next ``reg`` edge,
and irq_n falls one edge later. An event in ``proc``, ``prec`` or ``mem``
travels in that domain's status snapshot, and irq_n falls within 0.21 us of
the event. A write to IRQ_CLEAR clears
its bits at the first ``reg`` edge after the write is committed, and irq_n
rises one edge after that unless another enabled bit is still set. An event
that arrives in the same cycle as the clear of its bit wins, and the bit
stays set. A write to IRQ_ENABLE acts on irq_n two ``reg`` edges after it is
committed, so enabling a bit that is already set drives irq_n low at once.

A ``reg`` reset clears IRQ_STATUS and IRQ_ENABLE and drives irq_n high as
soon as it is asserted. A reset of ``proc``, ``prec`` or ``mem`` sets no bit
by itself. In particular the edges behind LANE_LOST, LOCK_LOST and
CAPTURE_DONE are taken from registers that are reset with ``proc``, so the
reset of a locked receiver or of a running capture is not reported as a
lost lock or a finished capture. An event still on its way when its domain
is reset is dropped, as described under Status.

As an example, to be told when a capture has ended, the host writes
0x0000_4000 to IRQ_CLEAR and then to IRQ_ENABLE and starts the capture. When
irq_n falls it reads IRQ_STATUS, finds bit 14 set, reads CAPTURE_WORDS and
writes 0x0000_4000 to IRQ_CLEAR, which releases irq_n.

Weight link
===========

The link carries one 16-bit word every 8 ns, 125 million words a second, on
four data lanes at 500 Mb/s and a forwarded clock lane. All five pairs are
LVDS outputs, driven by ODDRX1F cells on one 250 MHz clock from PLL C.

Lanes and bit timing
--------------------

==============  ============================================================
Port            Use
==============  ============================================================
link_d[l]       data lane ``l``, carries word bits [4l+3:4l], the highest first
link_clk_out    250 MHz clock, its edges placed in the data bits by the output delays
==============  ============================================================

A word takes two clock periods. In the first, each lane sends bit 4l+3 and then
bit 4l+2, and in the second it sends bit 4l+1 and then bit 4l. The clock lane
is high during the first bit of each pair, and its rising edge falls in the
first bit and its falling edge in the second. The receiver therefore samples
on both edges of link_clk_out. The header word 0xA50D, for example, sends
1010 on lane 3, 0101 on lane 2, 0000 on lane 1 and 1101 on lane 0.

All five lanes leave the same clock edges inside the device, and each passes
an output delay of 0 to 127 taps of a nominal 25 ps. At reset the clock lane
is delayed by 40 taps and the data lanes by none, which puts the clock edges
1 ns into the bits. Each clock edge therefore follows the start of its bit
by a delay, while the first bit of a pair lasts as long as the 250 MHz clock
inside the device is high and the second as long as it is low. At the
device's pins the relation is as follows, with the worst case over the five
pins, process, voltage and temperature.

======================================================  =======  ================  ================  ================
Relation at the pins                                    Nominal  Default taps      Trained           Tracked
======================================================  =======  ================  ================  ================
Clock edge after the start of its bit                   1.00 ns  0.13 to 1.95 ns   set by the modem  set by the modem
Length of the first bit or the second bit of a pair     2.00 ns  1.65 ns at least  1.65 ns at least  1.65 ns at least
Data valid before a rising or falling clock edge        1.00 ns  0.08 ns           0.20 ns           0.58 ns
Data valid after a rising or falling clock edge         1.00 ns  -0.30 ns          0.24 ns           0.56 ns
======================================================  =======  ================  ================  ================

The two bits of a pair add up to 4.00 ns, so when one is short the other is
long by as much, but either can be the short one. The worst case takes the
assumed figures of the specification (Interface timing budgets, Weight
link), and a negative figure means that the data can change before the clock
edge. At the default taps the board's skew between pairs and the receiver's
setup and hold must fit in these figures, and with the generic ones that the
budget assumes (0.10 ns and 0.30 ns) they do not. The trained figures
include the board and hold when the modem trains as below. The receiver's
assumed setup and hold (0.30 ns) and their allowed change after training
(0.06 ns) do not fit in them either, by 0.16 ns before the edge and 0.12 ns
after it. The tracked figures hold while the modem tracks the eye as below,
and they leave 0.28 ns before the edge and 0.20 ns after it beyond the
receiver's 0.30 ns and the 0.06 ns change of its hold.

The receiver finds the word boundary from idle. Idle puts 1100 on every lane,
so it reads 0xCCCC in the right alignment and 0x3333 when it is one clock
period off. The alignment is fixed by PLL C and does not move when ``prec``
is reset, but a step of the clock lane's output delay or a ``mem`` reset can
move it (see Training). While the link domain is in reset, every data lane is held
high and the receiver sees 0xFFFF, after which it must check its alignment
again on the idle that follows. The clock lane runs throughout, but a
``mem`` reset returns all five output delays to their reset values at once,
and after it they step back to the values in LINK_DELAY and
LINK_CLOCK_DELAY before the first frame leaves, within 5 us.

Training
--------

Training sets the five output delays so that each clock edge sits at the
right place in the eye that the modem's receiver actually sees. It removes
every skew that is fixed once the board is powered, and it leaves the
delays where tracking (below) can follow the eye in service by moving the
data lanes alone. The modem trains after every reset of ``reg`` (the board
reset, a lost lock of PLL A), which returns the registers to their reset
values. A ``mem`` reset keeps the settings, because they live in ``reg`` and
are stepped back after it.

While TRAIN is set the link sends the training word 0x5A5A in every slot, and
no frame leaves. It puts 0101 on lanes 3 and 1 and 1010 on lanes 2 and 0.
Each lane changes at every bit, so every clock edge sees both ends of its
bit, and a sample one bit early or late reads the complement of the expected
nibble. A sample two bits off reads the expected nibble again, which is why
the procedure picks its window by position below. The modem counts, for each
data lane and each clock edge on its own, whether every bit over at least
10,000 words equals the training word (a pass) or its complement. A ``prec``
or ``mem`` reset interrupts the training word (the data lanes are held high),
and the modem repeats the setting it was measuring.

Changing a delay moves the edges of its lane by a tap at once, so words
around a step can be wrong. A step of the clock lane can also cut or add a
clock pulse, which moves the receiver's word boundary by a clock period.
With TRACK clear every write is stepped at once. After each write the modem
reads LINK_CLOCK_DELAY until SETTLED is one and then discards the next 100
words before it counts. A step takes 32 ns, so 127 taps settle within
4.1 us, plus up to 0.4 us for the registers to reach the link and come back.

A setting ``r`` moves the clock lane against all four data lanes from their
bases. For ``r`` of 0 or more the clock lane is at ``r`` and every data lane
at its base, and for a negative ``r`` the clock lane is at zero and every
data lane ``-r`` above its base. The early end of a window is the lowest
passing setting, taken as the highest over both edges and every lane it
covers, and its late end the highest.

1. Write LINK_DELAY = 0 and LINK_CLOCK_DELAY = 0x0000_0128 (TRAIN, 40 taps,
   TRACK clear). The link finishes the unit it is sending and then sends
   training words.
2. Coarse sweep, with every base at zero. Step ``r`` from -127 to 127. For
   each data lane take the run of passing settings whose early end ``a_l``
   lies nearest to ``r = 0``. The runs two bits away start 4 ns earlier or
   later, always further from ``r = 0``, and are never taken.
3. Set each data lane's base to ``A - a_l``, with ``A`` the largest ``a_l``.
   The bases are at most 38 taps, and the early ends now agree within a tap.
4. Fine sweep, with the data lanes at their bases, over ``r`` from
   ``-(127 - largest base)`` to 127. Record the early end ``a`` of the window
   around ``A``, the late ends ``b_rise`` and ``b_fall`` of the bits taken on
   each edge (the lowest over the lanes), and, on each edge, the early end of
   the complement window below it (``c_rise`` and ``c_fall``, the highest
   over the lanes).
5. If neither late end reaches 127, let ``b = (b_rise + b_fall) / 2`` and
   place the clock edge at ``p = a + 2 (b - a) / 5`` rounded. The late side
   needs more room, because the duty cycle and the jitter of the clock
   shorten only the bit after an edge. If a late end reaches 127 (a short
   tap), the window is cut. The distance from ``c_rise`` and ``c_fall`` up
   to ``a``, averaged over the two edges, is one bit of 2 ns, which gives
   the tap length ``t``, and the edge goes to ``p = a + 0.50 ns / t``
   rounded, two fifths of the narrowest window that the budget allows.
   Keep ``k = p - a``.
6. Move the clock lane to its service setting ``c = min(127, a - B + 102)``,
   with ``B`` the largest base, and each data lane ``l`` to
   ``c - p + B_l``, keeping TRAIN set. Wait for SETTLED. From here on the
   clock lane stays at ``c``, and each lane has its own relative setting
   ``r_l = c - d_l`` for its data lane setting ``d_l``.
7. Lane sweep. Step ``o`` from 0 to 127 with every data lane at ``o`` and
   the clock lane at ``c``. For each lane record its own early end ``a_l``
   (the highest over both edges) and the late ends ``b_l,rise`` and
   ``b_l,fall`` of the window that holds ``c - p + B_l``, all in ``r_l``. A
   late end is out of reach if its window still passes at ``o = 0``.
8. Place each lane. If both of its late ends are in reach, ``p_l = a_l +
   2 (b_l - a_l) / 5`` rounded, with ``b_l`` the mean of the two, otherwise
   ``p_l = a_l + k``. Keep ``k_l = p_l - a_l``. Write LINK_DELAY with
   ``d_l = c - p_l`` for every lane, keeping TRAIN set, and wait for SETTLED.
9. Write LINK_CLOCK_DELAY = ``c`` with TRACK set and TRAIN at zero. The link
   sends at least 32 idle words and then starts with the next frame. The
   receiver finds the word boundary again on idle, because the clock lane
   moved in step 6, and accepts the settings only once every lane reads
   exactly 0xCCCC.

As an example, suppose the coarse sweep finds data lane 2 passing from 10
to 66 and the three others from 30 to 88, with the complement windows below
them. Then ``A`` is 30, lane 2 gets a base of 20 and the others 0. If the
fine sweep then finds ``a`` = 31, ``b_rise`` = 92 and ``b_fall`` = 86, the
window is 58 taps wide from 31 to 89, and the edge goes to 31 + 23 = 54, so
``k`` = 23. Step 6 puts the clock lane at ``min(127, 31 - 20 + 102)`` = 113,
data lane 2 at 113 - 54 + 20 = 79 and the others at 59. If the lane sweep
then finds lane 0 with ``a_0`` = 32 and late ends 90 and 86, its edge goes to
32 + 22 = 54 and it stays at ``d_0`` = 59.

The two sweeps of steps 2 and 4 take at most 255 settings each and the lane
sweep 128, of roughly 85 us (the write, the settling and 10,000 words), so
training takes under 60 ms.

Tracking
--------

With TRACK set the engine moves a delay only inside a training block, a run
of training words that it sends outside a weight frame, so a step never
falls on a word of a frame. The modem uses the blocks to measure the ends of
each data lane's window in service and moves a data lane by one tap when
its placed edge has moved. The clock lane stays at ``c`` throughout, so the
receiver's word boundary never moves in service. The block's layout and the
engine's side are in the specification (Weight link, Tracking).

A block starts after a frame's CRC or abort word, one block in each gap
between frames, or at any time while no frame can leave (LINK_ENABLE low,
TRAIN set, or before the first frame after a reset). It is started when a
probe is pending (after a write to LINK_TRACK) or a written delay differs
from the cells' setting. It begins with the first training word after the
frame's last word, and idle follows it. No frame starts during a block, so a
header that would fall in one leaves after the block's last word. In steady
operation every block fits in the idle time between frames (848 words in the
hub at 208 used subcarriers, and the longest block of this procedure is 800
words), and no header is held.

A probe with offsets ``P_l`` (LINK_TRACK) moves data lane ``l`` to ``e_l =
d_l + P_l``, limited to 0 and 127, for a dwell of 256 words, and back. The
block's word 0 is its first training word, and with ``S`` the largest
``|e_l - d_l|`` the dwell is words ``16 + 4S`` to ``271 + 4S``. The steps
back start at word ``280 + 4S``. At the dwell,
lane ``l`` is at the relative setting ``r_l - P_l``, so to probe the setting
``x`` on lane ``l`` the modem writes ``P_l = r_l - x``.

The tracking loop keeps, for each lane, ``r_l``, ``a_l``, ``b_l,rise``,
``b_l,fall`` (while in reach) and ``k_l``. A round probes, on every lane at
once, the settings ``a_l`` and ``a_l - 1`` and, while the late ends are in
reach, ``b_l,rise``, ``b_l,rise + 1``, ``b_l,fall`` and ``b_l,fall + 1``.
Each setting is probed in 40 blocks, and it passes on a lane and a clock
edge when that edge's two bits of the lane's nibble are right in every one of
the 10,240 dwell words.

1. Early end. If ``a_l`` fails on either edge, ``a_l`` goes up by one.
   Otherwise, if ``a_l - 1`` passes on both edges, it goes down by one.
2. Late ends, each edge on its own. If ``b_l,e`` fails, it goes down by
   one. Otherwise, if ``b_l,e + 1`` passes, it goes up by one. A late end
   whose probe would need a setting above ``c``, or an offset below -64
   (more than 64 taps above ``r_l``), is out of reach from then on, and the
   lane tracks its early end alone. The offsets of LINK_TRACK hold -64 to
   63 taps, so the modem never writes one outside that range.
3. Placement. With both late ends in reach ``p_l = a_l + 2 (b_l - a_l) / 5``
   rounded, with ``b_l`` their mean, otherwise ``p_l = a_l + k_l``. When
   ``p_l`` differs from ``r_l``, ``d_l`` moves by one tap towards it (one
   tap less to raise ``r_l``).
4. Correction. If any lane moves, write LINK_DELAY with every ``d_l`` and
   read LINK_CLOCK_DELAY until SETTLED is one, which happens once the next
   block has applied it, before the next LINK_TRACK write.

The modem must finish a round at least twice a second. A round of six
settings takes 240 probe blocks and one correction block, 241 frames or
about 24 ms at one block a frame. A correction acts on probes up to a round
old and holds until the next round, and the budget takes the drift over
those two rounds as 0.01 ns (specification, Interface timing budgets,
Weight link).

In each frame the modem writes LINK_TRACK once, for the next block, after it
has received the block of the previous write. It finds the block as the
first training word after the frame's CRC or abort word and judges only the
256 dwell words. It reads LINK_CLOCK_DELAY only after a correction, for
SETTLED, or to see PROBE_WAITING fall when it wants to know that its probe
has been served. Every other word of a block carries no information, and
its steps can corrupt it.

Resets and modes
~~~~~~~~~~~~~~~~

A ``mem`` or link reset ends a block at once. The lanes are held high (the
receiver sees 0xFFFF), the five delays return to 40 and 0 taps, and after
the reset they step back to the register values before any frame leaves.
At least 32 idle words follow the last step, on which the receiver finds its
word boundary again, since the clock lane has stepped back from 40 taps to
``c``. A probe asked for before the reset is dropped and PROBE_WAITING reads
zero once the first snapshot after the reset has come back, so the modem asks
again. The loop's state stays valid, because the cells return to the same
settings.

A ``prec`` reset holds the data lanes high (0xFFFF) for its length, and two
idle words follow its release. A block in progress then goes on two or three
training words short, so its later words no longer sit at the positions of
the block's table, and the probe counts as served. The modem discards the
probe of a block in which 0xFFFF or idle appears and asks for it again.

A ``reg`` reset returns TRACK, LINK_TRACK and the delays to their reset
values, and the modem trains again from step 1. PROBE_WAITING reads zero
from the reset until the next write to LINK_TRACK, and no probe runs that
was asked for before the reset.

With LINK_ENABLE low no frame leaves, and blocks run whenever one is asked
for, with idle between them, so the loop can go on. When LINK_ENABLE rises
during a block, the first frame starts after it.

With TRAIN set every slot carries the training word and the modem cannot
find a block, so it clears TRACK whenever it sets TRAIN (step 1). With
TRACK clear every write is stepped at once, as in training. If TRACK is
cleared during a block, the block runs to its end first.

While TRACK is set, a write that changes the clock lane is stepped in a
block like any other lane, and the receiver's word boundary can move with
it, which the next frame's header would not survive. The modem therefore
changes the clock lane only with TRAIN set.

The receiver's word boundary can move after any write to LINK_CLOCK_DELAY
that changes the clock lane and after a ``mem`` reset, so the receiver must
check it on idle after each of them before it accepts a header.

Words
-----

==================  ==========================================================================
Word                Meaning
==================  ==========================================================================
0xCCCC              idle
0xA5vv              frame header, ``vv = {VARIANT, 2'b00, NUSED/16}``, followed by the frame counter
record header       [15:13] = 000, [12:10] stream or site, [9] = 0, [8] seed flag, [7:0] subcarrier, followed by six weight words
frame end           [15:13] = 111, [12:11] = 00, [10:0] record count, followed by the CRC word
frame abort         [15:13] = 111, [12:11] = 01, [10:0] records sent in the frame, no CRC word follows
==================  ==========================================================================

The six weight words are the 96 bits ``{I0, Q0, I1, Q1, I2, Q2, I3, Q3}`` of
twelve bits each, cut into 16-bit words from the top. The CRC is
CRC-16/CCITT-FALSE over every word from the frame header to the frame end word
inclusive, idle excluded, each word fed most significant bit first.

A frame is a header and its counter, then the records, then the frame end and
its CRC, or the frame abort word alone. We call each of these groups a unit.
The words of a unit are always sent back to back. Idle may fall before a
header and between units after the counter, and nowhere else. The records of a frame come in the order the engine
finishes them, which is free, because every record names its own subcarrier
and stream or site.

Example frame
-------------

The point-to-point image at 208 used subcarriers sends frame 7 with two
records. Stream 1 on subcarrier 5 has weights I0 = 1024, Q1 = 1024,
I2 = -1024, Q3 = -1024 and zeros elsewhere. Stream 0 on subcarrier 5 has the
seed flag set and every component equal to 512.

=====  ======  ============================================
Word   Value   Meaning
=====  ======  ============================================
0      0xA50D  header, VARIANT 0, NUSED/16 = 13
1      0x0007  frame counter
2      0x0405  record, stream 1, subcarrier 5
3      0x4000  I0 = 0x400, Q0 = 0x000 (first nibble)
4      0x0000
5      0x0400
6      0xC000
7      0x0000
8      0x0C00  ends with Q3 = 0xC00
9      0x0105  record, stream 0, seed, subcarrier 5
10     0x2002  every component 0x200
11     0x0020
12     0x0200
13     0x2002
14     0x0020
15     0x0200
16     0xE002  frame end, two records
17     0x4772  CRC over words 0 to 16
=====  ======  ============================================

Idle words could appear between words 1 and 2, 8 and 9, or 15 and 16 without
changing the CRC. At 192 used subcarriers the header is 0xA50C and the CRC
0xCAAE, with every other word the same.

Frame rules
-----------

A frame counts only when its frame end arrives with the right record count and
a good CRC. The receiver drops an open frame when it sees a new header, or any
word at a unit boundary that is neither idle, a record header nor a frame end
(0xFFFF during a link reset is one). It then waits for the next header.

A frame whose channel data were read while ``proc`` was in reset, or across
a ``proc`` reset, never ends with a good CRC. A ``proc`` reset asserted at
any time from the frame's descriptor reaching the engine until the engine
closes the frame cuts it (see Cut frames in the specification). The link
then stops its records and sends the frame abort word in place of the frame
end, with no CRC after it. The modem drops the open frame when it sees that
word, as it would for any other word that is not a frame end, and
LINK_ABORTS counts it. The next frame carries no warm start, so its weights
are those of a frame after a ``prec`` reset. For example, a ``proc`` reset
in the middle of frame 7 gives the header and counter of frame 7, the
records sent before the reset, then 0xE800 plus that record count, and
then idle until the header of the next frame.

After a reset of ``prec``, ``mem`` or the link domain, the link sends idle
until it reads the next frame-start marker from the weight FIFO, with the
training words of a block in between when TRACK is set. A reset of
``prec`` or ``mem`` also empties the FIFO, so that marker is one the engine
writes after the reset, and any entries that the engine still writes for the
interrupted frame are dropped. No word of a frame is ever sent twice or under
another header. LINK_FRAMES and LINK_ABORTS restart from zero after any of
these resets.

When LINK_ENABLE goes low, the unit in progress is finished, the open frame is
left without its frame end, and the link sends idle. Entries keep being read
and dropped, so the engine never stalls on the link. When LINK_ENABLE goes
high again the link starts with the next frame-start marker.

The link sends 12,500 words in a frame period. The hub at 208 used
subcarriers needs 4 + 7 x 1,664 = 11,652 of them, and point-to-point at 208
needs 4 + 7 x 416 = 2,916.

Beamformer interface
====================

Each of the four subarrays is steered by its own beamformer IC, and each IC
has its own SPI master and load strobe in bank 0 at 1.8 V. The ICs keep the
64-beam codebook in their beam memory. We load that memory from the codebook
RAM on a host command, and from then on a beam change is one beam-select
write followed by a load strobe, which makes the selected beam take effect.
The four masters always run in step, so the four subarrays change beam on the
same ``proc`` edge. The beamformer IC is not named here, and every figure
that belongs to it is marked as assumed.

Pins
----

=============  =========  ========================================================
Pin            Direction  Use
=============  =========  ========================================================
bf_sclk[s]     out        SPI clock of subarray ``s``, 25 MHz, low when idle
bf_mosi[s]     out        SPI data to subarray ``s``, low when idle
bf_cs_n[s]     out        SPI chip select of subarray ``s``, active low
bf_load[s]     out        load strobe of subarray ``s``, active high
bf_miso[s]     in         not used
=============  =========  ========================================================

All pins are LVCMOS18. The strobes leave from ODDRX1F output registers in the
I/O cells, clocked by ``proc`` with both data inputs tied together, so the
skew between them is the clock skew along the top edge plus pad and board
skew. The other pins leave from fabric registers.

Words
-----

Every transfer is one 24-bit word in SPI mode 0, the most significant bit
first. SCLK idles low, MOSI changes after a falling SCLK edge and the IC
samples it on the rising edge. The word is ``{command[7:0], address[9:0],
data[5:0]}``.

=========  ===============  ==================  ===========================================
Command    Name             Address             Data
=========  ===============  ==================  ===========================================
0x01       beam select      0                   beam, 0 to 63
0x02       phase write      ``16 beam + e``     phase code of element ``e`` (0 to 15)
0x03       gain write       ``16 beam + e``     gain code of element ``e``
=========  ===============  ==================  ===========================================

We assume that the IC takes a word only when CS_N rises after exactly 24
rising SCLK edges, and drops any shorter word. A beam select is held in the
IC until the next rising edge of the load strobe, which switches all 16
elements to that beam's entries in beam memory. Phase and gain writes change
beam memory only, so they reach the elements at the next strobe that selects
that beam. As an example, a beam select of beam 37 is the word 0x010025, and
a phase write of code 20 to element 9 of beam 37 (address 601) is 0x029654.

Word timing
-----------

Times are in ``proc`` cycles of 10 ns, counted from the cycle in which CS_N
goes low.

===================================  ======================  ===========
Event                                Cycle                   Time
===================================  ======================  ===========
bit ``i`` of the word on MOSI        ``4i`` to ``4i + 3``    40 ns each
SCLK high                            ``4i + 2``, ``4i + 3``
CS_N rises                           98                      980 ns
load strobe high (beam select)       104 to 107              40 ns wide
next CS_N fall, after a data write   106 at the earliest
next CS_N fall, after a beam select  110 at the earliest
===================================  ======================  ===========

=====================================================  ===============  =============
Parameter                                              Engine           IC (assumed)
=====================================================  ===============  =============
SCLK period                                            40 ns            20 ns minimum
MOSI setup and hold around the rising SCLK edge        20 ns, 20 ns     5 ns, 5 ns
CS_N fall to first rising SCLK edge                    20 ns            10 ns minimum
last falling SCLK edge to CS_N rise                    20 ns            10 ns minimum
CS_N high between words                                80 ns minimum    40 ns minimum
CS_N rise to strobe                                    60 ns            40 ns minimum
strobe width                                           40 ns            20 ns minimum
strobe to beam settled on every element                                 100 ns
=====================================================  ===============  =============

The fabric registers and the pads differ by a few nanoseconds at most, which
the 15 ns of slack on setup and hold absorbs.

Codebook
--------

The codebook RAM holds one entry per subarray, beam and element, 4,096 entries
of 12 bits in four EBRs, one for each subarray. The host writes entry
``(s, beam, e)`` at byte address ``0x4000 + 4 (1024 s + 16 beam + e)`` with
the phase code in bits [5:0] and the gain code in bits [13:8]. The window is
write-only and reads as zero. Entries keep their values through every reset.

Writing one to bit 0 of CODEBOOK_LOAD starts a load. The four masters then
send, in step and each from its own subarray's RAM, a phase write and then a
gain write for address 0, 1 and so on up to 1023, 2,048 words in all. A load
takes 217,088 cycles (2.17 ms) without lock. During a sweep the load words
go in the gaps between slots, and a load with full-size frames takes about 51
frames (5.1 ms).

A host write reaches the RAM on ``proc`` through a write FIFO. It enters the
FIFO one ``reg`` cycle after the write is committed and is applied on the
fourth ``proc`` edge after the ``reg`` edge that takes it in. Where the two
edges nearly coincide, as with the aligned outputs of PLL A, it can be
applied one ``proc`` edge earlier or later. The load reads each entry once,
on the edge on which CS_N falls for the entry's phase word, and sends both
codes from that one read. A write that is due on that edge is held for one
cycle, so that the RAM is never read and written in the same cycle (the EBR
would return an undefined word). A write applied before the read edge of its
entry therefore goes out with the load, and a write due on that edge or
later goes out with the next load. A word never carries anything but the
entry's value before or after the write.

As an example, take an entry whose phase word has CS_N falling at 10,000 ns,
with ``reg`` edges on ``proc`` edges. A write taken in at 9,950 ns is normally
applied at 9,990 ns and goes out with this load. One taken in at 9,960 ns is
due at 10,000 ns, waits until 10,010 ns and goes out with the next load.

LOADED is set when a load ends, unless a codebook write was applied or
another load was requested between the cycle in which the load was taken and
its end. Any applied entry write clears it, and so does a load request, so a
write to an entry in the very cycle of its read leaves LOADED at zero at the
end of that load, whichever value went out. LOAD_BUSY is one from the
request until the last word of the last load has gone out.

Sweep
-----

The unit follows the frame timing of the receive front, in sample indices
``n`` as seen at the aligned sample stage (``x_index``). The front asserts
``frame_strobe`` in the cycle in which ``n = b0 + 288``, where ``b0`` is the
body start of symbol 0 of that frame. While the front is locked, every symbol
``k`` of the frame gets a slot, tied to its cyclic prefix start
``c_k = b0 + 288 k - 32``. Symbols 0 and 1 come before their own frame's
strobe, so their slots are predicted from the previous frame as
``c_k = b0 + FRAME_LEN + 288 k - 32``. With ``L`` the unit's copy of
STROBE_LEAD (see Strobe lead), each slot follows this rule:

* The slot is decided in the cycle in which ``n = c_k - L - 106``.
* If a word is written, CS_N falls in cycle ``n = c_k - L - 104`` and the
  strobe is high from ``n = c_k - L`` to ``n = c_k - L + 3``.
* The beam is taken from the value seen in cycle ``n = c_k - L - 34``.

In a sweep symbol (``k`` = 5 to NSYM - 1) of a frame whose ``frame_strobe``
came with ``locked`` high, with SWEEP_ENABLE high at the decision, every
subarray gets the front's ``sweep_beam``. The front advances that counter 19
samples after each sweep symbol's body start. The beam is taken between the
advance for the previous sweep symbol and the advance for this one, so the
beam written always equals the tag that the front gives the same symbol. Any
other slot selects SERVE_BEAM, and it is written only if the beams last
strobed into the array differ from SERVE_BEAM or are unknown. The slots of
symbols 1 to 4 never write, so the array holds one set of beams from symbol
0's strobe through all four pilot windows of every frame. During a sweep,
therefore, symbol 0 returns the array to the serving beam, symbols 1 to 4 are
left alone and every sweep symbol is written. With SWEEP_ENABLE low the array
stays on the serving beam.

A SERVE_BEAM change seen while the slots run is written in the next slot
that may write it: the slot of symbol 0, or with SWEEP_ENABLE low the slot of
any sweep symbol, which comes after the frame's pilots. The first frame whose
symbol 0 follows that write is the first one measured on the new beams and the
first whose weights come from them. Every frame before it is measured on the old beams in all its pilot windows
and is handed over as usual. For a value to be written in symbol 0's slot it
must be seen in ``proc`` by the cycle before the decision, ``n = c_0 - L -
107``, unless the slot writes anyway (during a sweep), in which case the
value seen at ``n = c_0 - L - 34`` is taken.

As an example, take ``b0 = 1000`` and the reset value ``L = 32``. Symbol 5
has its cyclic prefix at ``c_5 = 2408``, so the slot is decided at
``n = 2270``, CS_N falls at 2272, the beam is taken at 2342 and the strobe is
high from 2376 to 2379.

Strobe lead
-----------

``proc`` sees the air interface late by the receive latency, so the strobe
leaves ``L`` cycles ahead of the prefix in sample indices and lands inside it
on the air. The reset value of 32 places it 105 ns after the start of the 320
ns cyclic prefix for a receive latency of 42 samples, 17 of them in the
converter (assumed), and leaves 45 ns and 15 ns of margin on either side in
the worst case. The derivation is in the Beam-training engine specification,
Strobe window. STROBE_LEAD never exceeds 100, and a write of 101 to 127 stores
100. The room that load words leave before the frame strobe (see Without lock)
relies on that bound. Bits [31:7] of a write are ignored, as in every
register, so a write of 0x80 stores 0.

The slots do not use STROBE_LEAD directly. The unit keeps its own copy,
which follows STROBE_LEAD while TIMED is low and takes it again in the cycle
of every ``frame_strobe``, and at no other time. A new value that reaches
``proc`` during a frame therefore applies from symbol 2 of the frame whose
strobe comes next, and to symbols 0 and 1 of the frame after that, since
those are predicted from it. Every slot before that keeps the old lead. A
new lead never moves a slot that is already scheduled, so a raise or a
lowering skips no slot.

The frame strobe is the one point where the lead can change, and no decision
can fall into the past there. The copy and the new ``c_2 = b0 + 544`` are
taken on the same edge, and the two cycles that the slot distance needs to
settle hold decisions off until ``n = b0 + 291``. Symbol 2 is then decided at
``n = c_2 - L - 106 = b0 + 438 - L``, which is ``b0 + 338`` or later for any
``L`` up to 100, so at least 47 cycles after decisions resume. Both figures
count from the ``b0`` that the strobe itself gives, so a ``b0`` up to three
samples away from its prediction moves them together. Symbol 1 has been
decided with the old copy by then, at ``n = b0 + 150 - L`` of the predicted
``b0``, which is at least 135 cycles before the strobe.

As an example, STROBE_LEAD goes from 32 to 100 at ``n = 9000`` in a
full-size frame with ``b0 = 1000``. The remaining symbols of that frame, and
symbols 0 and 1 of the next, still strobe 32 cycles ahead of their prefix.
The next strobe comes at ``n = 11288`` with ``b0 = 11000``, and symbol 2 is
decided at ``n = 11338`` and strobed at ``n = 11444``.

Without lock
------------

Until the first ``frame_strobe`` with ``locked`` high, and again after lock
is lost, no slots run and the unit only keeps the array on the serving beam.
Whenever the beams last strobed differ from SERVE_BEAM or are unknown, it
writes SERVE_BEAM and strobes once, 104 cycles after CS_N falls. The write
starts within two cycles of the change, or after the word in progress, so the
array is on the new serving beam within 2.5 us. The beams count as unknown
after a ``proc`` reset, after every codebook load and after a dropped strobe.

Lock is lost with a ``frame_strobe`` whose ``locked`` is low. The slots of
that frame still run on its timing, but every one of them is a serving slot,
so no sweep beam is written and the array is on the serving beam whenever a
new lock can be found. The last slot is symbol 0 of the next frame,
predicted as usual, and the unit is without lock from that decision on.

A new lock cannot give symbols 0 and 1 of its first frame a slot, because
its ``frame_strobe`` comes after symbol 1 has begun. Those symbols are
measured on the beams that the array already holds. The serving write of a
SERVE_BEAM change or of a load that ended while unlocked is timed by no slot,
and its strobe can switch the array while one of them is measured. The
engine knows the samples over which each strobe can switch the array
(Beam-training engine specification, Strobe window), and a frame in which
that happened during a pilot window hands nothing over, so the modem never
gets weights from it. A sweep window in which it happened writes no SNR
entry. Every
``frame_strobe`` also drops the strobe of a beam select in progress, if the
``frame_strobe`` comes in the cycle before CS_N falls or in cycles 0 to 101
of the word. Such a word was timed for another frame, or for no frame at
all, and its strobe would land inside a symbol of the new one. The word
still runs to its end, so the next CS_N fall comes 106 cycles after its own
at the earliest, and the beam select it leaves in the ICs is replaced by the
next strobed word. A word may still be in progress at the decision of symbol
2 of the first frame, and that slot is then skipped.

The first frame of a new lock is therefore measured on the beams that the
array holds when lock is found, in all its pilot windows, unless a strobe
timed by no slot switched it during one of them. If those beams differ from
SERVE_BEAM or are unknown, the serving write follows in the slot of symbol 0
of the next frame (or of a sweep symbol with SWEEP_ENABLE low).

While the front is locked, and in the frame in which lock is lost, every
strobe therefore leaves in a slot and lands 0 to 180 ns after a prefix
starts (Beam-training engine specification, Strobe window). The four pilot
windows of every frame that is handed over see one set of beams, which is
SERVE_BEAM as it stood at that frame's symbol 0 slot, or the beams held at
lock for the first frame of a lock.

A codebook load runs without lock as fast as the word timing allows. During a
sweep a load word starts only when the next slot's decision is at least 112
cycles away, which leaves room for the word and for ``b0`` moving by up to
three samples at the next frame strobe. While the slot of symbol 2 waits for
its frame strobe, the distance is counted to the decision that symbol 2
would have with a lead of 100, ``n = c_2 - 206`` of the predicted ``c_2``.
A raised lead taken at the strobe moves that decision earlier by up to
``100 - L`` cycles, and a load word started for the old lead could still
be running there. With ``L`` = 32 the rule costs no load time in a
full-size sweep.

Registers
---------

The sweep registers are STROBE_LEAD, CODEBOOK_LOAD and SWEEP_STATUS at
0x0100 to 0x0108 and the CODEBOOK window at 0x4000 to 0x7FFC, all listed in
the register map. SWEEP_STATUS travels from ``proc`` with the other status in
one snapshot, so it can be up to 0.2 us old. STROBE_LEAD reaches ``proc`` as
held data in the configuration snapshot, and it reads 32 (0x20) in ``proc``
from the end of a ``proc`` reset until the first snapshot arrives. A write to
the CODEBOOK window reaches the RAM 45 to 70 ns after the write is committed
(see Codebook). Reads of the window and of CODEBOOK_LOAD return zero.

TIMED is one while the slots follow the frame timing. All three status bits
are levels, and all three are zero after a ``proc`` reset.

Resets
------

A ``proc`` reset stops every word at once. CS_N rises, SCLK, MOSI and the
strobes go low, and the beamformers drop the cut word, unless the reset comes
after its 24th rising SCLK edge (cycles 94 to 97). CS_N then rises after
exactly 24 edges and the IC takes the word. A beam select taken this way waits
for the next strobe, and after the reset that strobe carries SERVE_BEAM. A
load in progress is abandoned, so part of the beam memory may already hold new
entries, and LOADED and LOAD_BUSY read zero. After the reset the unit writes
SERVE_BEAM as described under Without lock. A load request made while ``proc``
is in reset is dropped, and one made in the first cycle after it is taken.
Codebook writes go on through a ``proc`` reset, so an entry written while
``proc`` is in reset is stored.

A ``reg`` reset returns STROBE_LEAD and SERVE_BEAM to their reset values and
does not start a load or change LOADED. The codebook RAM keeps its entries,
but the reset empties the write FIFO, so a write committed less than 70 ns
before it can be lost.

Where requests meet
-------------------

Codebook writes and loads, SERVE_BEAM, STROBE_LEAD and SWEEP_ENABLE during a
sweep or a load are listed under Concurrent requests.

Converter control SPI
=====================

The four converters share one SPI bus for their control registers, with one
chip select for each converter. The engine is the only master. It runs the
bus from the ``reg`` clock alone, so a converter can be configured while its
lane clock is stopped, for example while its output mode is changed, and no
``proc`` or converter reset touches a transfer. The pins are LVCMOS25 in bank
3, beside the converters' own lanes, and all four converters drive the one
MISO line, each only while its own CS_N is low.

=================  =========  ========================================================
Pin                Direction  Use
=================  =========  ========================================================
conv_spi_sclk      out        SPI clock, 12.5 MHz, low when idle
conv_spi_mosi      out        data to the converters, low when idle
conv_spi_miso      in         data from the selected converter
conv_spi_cs_n[k]   out        chip select of converter ``k`` (A to D), active low
=================  =========  ========================================================

Frames
------

Every transfer is one 24-bit frame in SPI mode 0, most significant bit
first: ``{R/W, address[14:0], data[7:0]}``, with R/W at one for a read. This
is the usual control word of a 12-bit converter's serial port. We assume
that the converter takes MOSI on the rising SCLK edge, changes MISO after
the falling edge, takes a frame only when it has seen all 24 rising edges
before CS_N rises, and ignores a frame cut short. In a write, the last eight
bits carry the value. In a read, the converter drives its register value on
MISO during the last eight bits, most significant bit first, while the
engine sends the DATA field of the command on MOSI, which the converter
ignores. DATA should therefore be zero in a read command.

The frame is bits [23:0] of CONV_SPI_COMMAND as written, and CONVERTER
selects the one chip select that goes low. As an example, writing
0x0200_1405 sends the frame 0x001405 to converter C, which writes 0x05 to its
register 0x0014. Writing 0x0080_0100 reads register 0x0001 of converter A
with the frame 0x800100. Once BUSY is zero, CONV_SPI_STATUS reads
0x0000_02vv, where ``vv`` is the register value.

Frame timing
------------

Times are in ``reg`` cycles of 20 ns, counted from the edge at which CS_N
falls, which is the first ``reg`` edge after the write to CONV_SPI_COMMAND
is committed. Bit ``j`` of the frame is bit ``23 - j`` of the command, so
bit 0 is R/W and bits 16 to 23 are the data.

==========================================  ========================  ===========
Event                                       Cycle                     Time
==========================================  ========================  ===========
CS_N of the selected converter falls        0                         0 ns
bit ``j`` on MOSI                           ``4j`` to ``4j + 3``      80 ns each
SCLK high                                   ``4j + 2``, ``4j + 3``
MISO taken for bit ``j`` (16 to 23)         edge ``4j + 3``           60 ns after SCLK fell
SCLK falls for the last time                96                        1,920 ns
CS_N rises                                  98                        1,960 ns
BUSY falls, READ_DATA and DONE are set      100                       2,000 ns
next CS_N fall                              101 at the earliest       2,020 ns
==========================================  ========================  ===========

For example, bit 0 (R/W) is on MOSI in cycles 0 to 3 with SCLK high in
cycles 2 and 3, and the first data bit of a read is on MISO after SCLK falls
at edge 64 and is taken at edge 67.

=====================================================  =================  ================
Parameter                                              Engine             Converter (assumed)
=====================================================  =================  ================
SCLK period                                            80 ns              40 ns minimum
MOSI setup and hold around the rising SCLK edge        40 ns, 40 ns       5 ns, 5 ns
CS_N fall to first rising SCLK edge                    40 ns              5 ns minimum
last falling SCLK edge to CS_N rise                    40 ns              5 ns minimum
CS_N high between frames                               60 ns minimum      40 ns minimum
SCLK falling edge to MISO valid                                           20 ns maximum
=====================================================  =================  ================

SCLK, MOSI and CS_N leave from fabric registers on the same ``reg`` edges,
so their skew is a few nanoseconds at most, well inside the 35 ns of slack
on setup and hold.

MISO passes a two-flop synchronizer, and the engine uses the value that the
first flop took at edge ``4j + 3``. That edge comes 60 ns after the edge that
made SCLK fall and 20 ns before the edge that makes it fall again. The
budget of this path, with the routed delays of the images, is in the
Beam-training engine specification, Interface timing budgets, Converter
control SPI.

Registers
---------

The host writes CONV_SPI_COMMAND, reads CONV_SPI_STATUS until BUSY is zero
and, after a read, takes READ_DATA. Instead of polling it can enable
CONV_SPI_DONE in IRQ_ENABLE and wait for irq_n. A frame lasts 2 us, so at
12.5 MHz BUSY is usually clear by the second status read after the command.

===========  ========  =======  ============================================================
Field        Bits      Kind     Meaning
===========  ========  =======  ============================================================
READ_DATA    [7:0]     level    value read by the last read that ended
BUSY         [8]       level    a frame is in progress
READ_VALID   [9]       level    the last transfer that ended was a read, and READ_DATA holds its value
REJECTED     [10]      level    a command was written while BUSY was one and was ignored
===========  ========  =======  ============================================================

BUSY rises at the edge at which CS_N falls and falls at cycle 100. A write
to CONV_SPI_COMMAND while BUSY is one is ignored and sets REJECTED, and the
frame in progress carries on unchanged. The next command that is taken
clears REJECTED and READ_VALID. A write leaves READ_DATA alone, and a read
replaces it at cycle 100. CONV_SPI_COMMAND reads as zero, and
CONV_SPI_STATUS ignores writes. Bits [31:26] of a command are ignored.

A ``reg`` reset in the middle of a frame raises every CS_N and drives SCLK
and MOSI low as soon as it is asserted. The converter sees a frame cut short
and ignores it, unless the reset comes after its 24th rising SCLK edge
(cycle 94 or later), in which case a write may already have taken effect.
CONV_SPI_STATUS returns to zero and CONV_SPI_DONE is not set. A command
written in the first cycle after the reset starts a new frame normally.

SDRAM capture
=============

The engine can record the aligned samples of one chain into an x32 SDR
SDRAM and let the host read them back one word at a time. The unit
``bte_sdram`` has four parts. A capture front on ``proc`` packs the samples
into words and frames each capture with a start and an end marker. A
dual-clock FIFO of 512 entries in one EBR carries the words to ``mem``. The
controller on ``mem`` initializes and refreshes the part, writes each capture
from word address 0 in long page bursts, and serves read-back requests
between captures. The pad cells forward the 125 MHz clock and launch all
other outputs on the falling edge of ``mem``.

The chain is chosen in the top level by CAPTURE_CHAIN, so the unit sees a
single stream of 24-bit samples. The part is a 256 Mbit x32 device with 4
banks, 4,096 rows and 512 columns, 8,388,608 words in all. At 100 MS/s the
capture fills it in 111.8 ms.

In the top level the unit records the aligned samples ``x_k[n]`` of the chain
chosen by CAPTURE_CHAIN, as ``{I, Q}`` at the input of the front end, one
sample per ``proc`` cycle once the sample stream has started. A masked chain
is recorded as the zeros it delivers. The host drives the unit through the
registers described under Registers below.

Ports
-----

==================  ======  ======  =========================================================
Port                Dir     Domain  Use
==================  ======  ======  =========================================================
mem_clk, mem_rst    in      mem     controller clock and reset
mem_lead_clk        in      mem     sd_clk output cell clock, ``mem`` 0.75 ns early
proc_clk, proc_rst  in      proc    capture front clock and reset
reg_clk             in      reg     clocks the unit's copy of the ``reg`` reset only
reg_rst             in      reg     ``reg`` reset, copied on reg_clk and synchronized inside
sample_valid        in      proc    a sample is presented in this cycle
sample[23:0]        in      proc    ``{I[11:0], Q[11:0]}`` of the selected chain
cap_trig            in      async   trigger pin, rising edge, synchronized inside
config_toggle       in      reg     moves after every register write, see below
capture_length      in      reg     CAPTURE_LENGTH in words, static level
trigger_toggle      in      reg     a change starts a capture
capture_busy        out     proc    a capture is running
triggers_ignored    out     proc    16-bit count of triggers not taken, saturating
capture_overflow    out     proc    one-cycle pulse when the capture FIFO overflowed
memory_ready        out     mem     the part is initialized
words_captured      out     mem     24-bit count of words of the last capture in the part
read_request        in      reg     a change asks for one word
read_address[22:0]  in      reg     word address of the request, held until the answer
read_response       out     mem     moves when read_data holds the answer
read_data[31:0]     out     mem     the word read
sd_clk              out     pad     forwarded 125 MHz clock
sd_cke, sd_cs_n     out     pad     clock enable and chip select
sd_ras_n, sd_cas_n  out     pad     command
sd_we_n             out     pad     command
sd_ba, sd_a         out     pad     bank and address
sd_dqm[3:0]         out     pad     byte masks
sd_dq[31:0]         inout   pad     SDRAM data, tristate buffers inside the unit
==================  ======  ======  =========================================================

The ``reg`` inputs are static levels and toggles, sampled through two-flop
synchronizers. The unit uses reg_clk for one register only, a copy of
reg_rst that sets its own two ``reg`` reset synchronizers. The copy is
asserted with reg_rst and released on the next reg_clk edge. capture_length is copied
into ``proc`` whenever config_toggle moves and while ``reg`` is in reset, as
every other multi-bit register is. sd_dq is an inout port because the unit
drives the tristate enable itself and places its input registers in the
data pins' I/O cells.

=================  ========  ============================================================
Parameter          Default   Meaning
=================  ========  ============================================================
ROW_BITS           12        row address bits, 12 for 256 Mbit, 13 for 512 Mbit
INIT_WAIT          25,600    power-up wait in ``mem`` cycles (204.8 us)
REFRESH_CYCLES     940       ``mem`` cycles from one refresh to the request for the next
=================  ========  ============================================================

read_address has ``ROW_BITS + 11`` bits. A testbench may shorten INIT_WAIT,
provided its SDRAM model expects the same wait.

Word packing
------------

Samples fill a little-endian bit stream, sample ``k`` taking stream bits
``24k`` to ``24k+23``, and word ``w`` holds stream bits ``32w`` to ``32w+31``.
Four samples S0 to S3 therefore make three words.

======  ===========================================
Word    Bits, most significant first
======  ===========================================
0       ``{S1[7:0], S0[23:0]}``
1       ``{S2[15:0], S1[23:8]}``
2       ``{S3[23:0], S2[23:16]}``
======  ===========================================

As an example, the samples 0x123456, 0xABCDEF, 0x0F1E2D and 0x3C4B5A give the
words 0xEF123456, 0x1E2DABCD and 0x3C4B5A0F at addresses 0, 1 and 2. A
capture of ``L`` words takes ``ceil(4L/3)`` samples. When ``L`` is not a
multiple of 3 the last word holds only the lower part of its last sample, so
a capture of 7 words ends with ``{S9[7:0], S8[23:0]}``.

Capture
-------

A capture starts on a rising edge of cap_trig or on a change of
trigger_toggle. Both pass a two-flop synchronizer into ``proc``. cap_trig
must stay high, and then low, for at least two ``proc`` cycles (20 ns). If a
trigger is first seen at ``proc`` edge 1 (cap_trig high at that edge, or
trigger_toggle changed), the first sample taken is the first one presented
with sample_valid at edge 4 or later. capture_busy rises at edge 3. Every
later valid sample is packed until CAPTURE_LENGTH words exist. The words go
to word addresses 0, 1, 2 and so on, and the capture is over when its last
word has been written to the part. capture_busy falls at most 200 ns after
that write.

CAPTURE_LENGTH is taken when the trigger is accepted, so a new value written
during a capture applies from the next one. Values above 8,388,608 are
limited to 8,388,608. A length of 0 writes nothing, and capture_busy is then
high for a few cycles only.

A trigger is taken only when capture_busy is low and memory_ready, seen
through a synchronizer, is high. Any other trigger is ignored and counted in
triggers_ignored. This covers a trigger during a capture, a trigger before
the part is initialized, and a trigger in the first four ``proc`` cycles
after a ``proc`` reset. A pin edge and a register toggle that are seen in the
same cycle make one trigger, which is taken or counted once.
triggers_ignored stops at 65,535 and is cleared only by a ``proc`` reset.

words_captured is cleared when ``mem`` starts writing a capture and then
counts every word written, so it equals CAPTURE_LENGTH once capture_busy has
fallen, unless the capture was cut short.

Overflow
--------

The FIFO normally stays below 300 entries. If it ever comes within eight
entries of full, the word at hand is dropped, capture_overflow pulses for
one ``proc`` cycle and the capture ends there. No later word is written, so
words 0 to words_captured - 1 are all correct and at their own addresses.
The register port keeps the pulse as a sticky status bit. In the model
testbench, for example, samples at 200 MS/s overflow after about 1,520
words.

Read-back
---------

A request is a change of read_request. read_address must be stable before
read_request changes and must stay so until read_response has moved. When
read_response differs from read_request (after synchronization), the
controller reads the word at read_address, loads read_data and then moves
read_response, so the two toggles are equal again. Only one request can be
open at a time. A read takes about 16 ``mem`` cycles (130 ns) from the
request to the response when the controller is idle, and up to 12 more when
a refresh falls due. Addresses wrap at the size of the part.

Requests are served between captures. A request that arrives while a capture
is open waits until its last word is written and then returns the new
content.

Registers
---------

The host sets CAPTURE_CHAIN and CAPTURE_LENGTH, starts a capture by writing
one to bit 0 of CAPTURE_CONTROL or with a rising edge on cap_trig, and reads
CAPTURE_STATUS until BUSY is zero. CAPTURE_WORDS then holds the number of
words in the part. To read a word back, the host writes its address to
CAPTURE_ADDRESS, which clears READ_READY and sends the request to ``mem``,
reads CAPTURE_STATUS until READ_READY is one, and then reads CAPTURE_DATA.
No QSPI access waits for ``proc`` or ``mem``. When the controller is idle the
answer is back within 0.4 us, so the first status read after the write
already shows READ_READY.

==================  ========  =======  ============================================================
Field               Bits      Kind     Meaning
==================  ========  =======  ============================================================
BUSY                [0]       level    a capture is running (capture_busy)
MEMORY_READY        [1]       level    the part is initialized and takes triggers
OVERFLOW            [2]       sticky   a capture ended early on a nearly full capture FIFO
READ_READY          [3]       level    CAPTURE_DATA holds the word at CAPTURE_ADDRESS
TRIGGERS_IGNORED    [31:16]   level    triggers not taken since the last ``proc`` reset, up to 65,535
==================  ========  =======  ============================================================

OVERFLOW is cleared by writing one to bit 2 of CAPTURE_STATUS, and an
overflow in the same cycle wins over the clear. The other bits ignore
writes. BUSY, TRIGGERS_IGNORED and OVERFLOW come from ``proc``, and
MEMORY_READY and CAPTURE_WORDS from ``mem``, in the status snapshots of the
register map, so they can be up to 0.2 us old. A capture that lasts only a
few cycles, such as one of length 0, may never be seen with BUSY at one.

CAPTURE_CHAIN reaches ``proc`` with the configuration snapshot, within
0.2 us of the write, and it is held while a capture runs, so one capture
never mixes two chains. CAPTURE_LENGTH is taken when the trigger is accepted.
A host that writes CAPTURE_CHAIN and CAPTURE_LENGTH and then CAPTURE_CONTROL
in three QSPI writes always gets the new values, because each write takes
more than 1 us.

As an example, 3 ms of chain 2 are 300,000 samples or 225,000 words. The host
writes 2 to CAPTURE_CHAIN, 225,000 to CAPTURE_LENGTH and 1 to
CAPTURE_CONTROL, waits until CAPTURE_STATUS reads 0x00000002 (not busy, part
ready, no overflow), and finds 225,000 in CAPTURE_WORDS. It then writes 0 to
CAPTURE_ADDRESS and reads CAPTURE_DATA once READ_READY is set, which gives
``{S1[7:0], S0[23:0]}`` of the first two samples.

SDRAM commands and pins
-----------------------

sd_clk leaves an ODDRX1F with D0 = 1 and D1 = 0 on ``mem_lead``, an output
of the same PLL as ``mem`` that runs 0.75 ns ahead of it, so sd_clk rises
0.75 ns before ``mem``. Each of the other outputs leaves an ODDRX1F on
``mem`` whose D0 is the previous value and whose D1 is the new one, so each
pin changes on the falling edge of ``mem``, 3.25 ns before the part samples
it. The DQ output enable moves on the same falling edge. Read data is taken
by input registers on the falling edge of ``mem`` 5.5 cycles after the READ
command is registered. The word moves to a fabric register on the next
falling edge and onto the rising edge half a period later, and read_data is
loaded 8 cycles after the READ command. The lead puts that falling edge inside the part's data
window. The timing at the pins is budgeted in the Beam-training engine
specification, Interface timing budgets, SDRAM.

After ``mem`` leaves reset the controller holds CKE high and sends NOP for
25,600 cycles (204.8 us), then sends PRECHARGE ALL, eight AUTO REFRESH
commands and LOAD MODE REGISTER with 0x037 (full-page bursts, sequential,
CAS latency 3, burst writes). memory_ready rises two cycles after LOAD MODE
REGISTER. Word address ``w`` maps to column ``w[8:0]``, bank ``w[10:9]`` and
row ``w[22:11]``, and sd_a[12] is always low.

Only one bank is ever open. A capture burst opens the row of the next word
once the FIFO holds 256 entries, or at once when the capture front has
stopped taking samples. One WRITE starts the burst on that column and the
full-page burst carries every following word, one per cycle, with DQM low.
The burst stops when the FIFO runs dry, the row ends after column 511 or a
refresh falls due. DQM is then high until PRECHARGE, which waits for tWR
and tRAS. A read-back opens its row, sends READ and then BURST TERMINATE, so
exactly one word comes back, and precharges the bank. An AUTO REFRESH is
sent at least every 957 cycles (7.66 us), within the 7.81 us that 8,192
refreshes in 64 ms allow.

Resets
------

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Outcome
   * - ``mem``
     - The pins are parked on a falling edge of ``mem`` at most 12 ns after the reset is asserted: CKE low, CS_N high, DQM high and DQ released, while sd_clk keeps running. The output cells take their values on the rising edge, so a reset asserted while ``mem`` is high reaches the pins on the second falling edge. The capture front sees the reset through a synchronizer and abandons the capture, so capture_busy falls and the FIFO is emptied. memory_ready and words_captured return to zero. The content of the part is not guaranteed after a ``mem`` reset. The first initialization after configuration waits 204.8 us. Later ones skip the wait, because the reset may have left a row open, so memory_ready rises about 82 cycles after the release. An open read request survives the reset and is served once memory_ready is high.
   * - ``proc``
     - The capture is abandoned, the FIFO is emptied on both sides and triggers_ignored is cleared. The controller stops writing within three ``mem`` cycles and closes the open row. words_captured keeps the count of words written, and those words are correct.
   * - ``reg``
     - The ``reg`` toggles return to zero. While ``reg`` is in reset, and after it for one ``reg`` cycle and two cycles of the receiving clock (``proc`` for the trigger and capture_length, ``mem`` for the read response), a trigger_toggle change starts nothing, read_response only follows read_request, and capture_length is copied into ``proc`` on every cycle. CAPTURE_CHAIN, CAPTURE_LENGTH, CAPTURE_ADDRESS, CAPTURE_DATA, OVERFLOW and READ_READY return to zero, a read request in flight is dropped, and a running capture carries on with its chain and length.

An access in the first cycle after a reset ends behaves as follows. A
trigger in the first four ``proc`` cycles after a ``proc`` reset is ignored
and counted. After a ``mem`` reset every trigger is ignored and counted
until memory_ready is high again. A read request made in the first ``mem``
cycle after a ``mem`` reset is served once memory_ready is high, which in the
model testbench is 752 ns after a later ``mem`` reset ends.

Where requests meet
-------------------

Triggers, register writes and read requests that meet a capture are listed
under Concurrent requests.

Concurrent requests
===================

Requests from the host, the pins and the engine's own units can meet on one
register or on a shared resource: the QSPI port, the sticky status bits, the
SNR tables, the SDRAM, the codebook RAM, the beamformer SPI masters, the
converter SPI bus and the weight link. The tables below give the outcome of
every such meeting and the test that shows it. Where the order is free,
either outcome can be seen and both are correct. Two requests meet "in the
same cycle" when the register file or unit takes both on one clock edge.

As an example, a LANE_ERROR event that reaches ``reg`` in the cycle in which
the host's STATUS_CLEAR write is committed leaves the bit set, so the host
sees the error on its next read. The same event one cycle earlier is cleared
with the write, since the host cleared after it had been recorded.

Register port and status
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Test
   * - STATUS_CLEAR committed in the cycle a LANE_ERROR, FIFO_ERROR or LINK_ERROR event arrives
     - The bit stays set, because the event wins over the clear. An event one cycle before the clear is cleared, and a clear of one bit leaves an event of another bit in the same cycle set.
     - ``test_host_units.py::test_register_collisions[clear]``
   * - CAPTURE_STATUS written with bit 2 in the cycle an overflow arrives
     - OVERFLOW stays set.
     - ``test_host_units.py::test_register_collisions[clear]``
   * - IRQ_CLEAR committed in the cycle a new event of that bit arrives
     - The bit stays set, and irq_n stays low if the bit is enabled.
     - ``test_host_units.py::test_register_collisions[clear]``, ``test_host_units.py::test_interrupt_event_wins_over_clear``
   * - IRQ_ENABLE written for a bit that is already set
     - irq_n falls two ``reg`` edges after the write is committed.
     - ``test_host_units.py::test_interrupt_sources``
   * - Read of STATUS, FRAME_COUNT, CFO, DESKEW, SYNC_DETECT or SYNC_CHAIN while a frame changes
     - Each read returns one whole snapshot, from before or after the change (order free). Two reads may come from different frames.
     - ``test_host_units.py::test_preamble_status_registers``
   * - Read of LINK_FRAMES as a frame closes
     - The old or the new count (order free).
     - every run of ``test_top.py`` (closing read)
   * - Host write to a control or configuration register while a unit uses it
     - The unit uses the old value up to some cycle and the new one after it, never a mix of bits. Which frame first uses the new value is free.
     - ``test_host_units.py::test_bridge_resets``
   * - Host access while ``proc``, ``prec`` or ``mem`` is in reset
     - The access completes at once, and status registers keep their last values.
     - ``test_top.py::test_domain_reset``
   * - ``proc``, ``prec`` or ``mem`` reset while a status snapshot is on its way
     - The snapshot and its events are dropped. The registers keep their last values until the first snapshot after the reset, and no event is delivered twice.
     - ``test_host_units.py::test_bridge_resets``
   * - ``reg`` reset while a status snapshot is on its way
     - The snapshot is dropped. Events that reach the crossing while ``reg`` is in reset are kept and set their bits after it. None is delivered twice.
     - ``test_host_units.py::test_bridge_resets``
   * - ``reg``, ``proc``, ``prec`` or ``mem`` reset while a configuration snapshot is on its way
     - The snapshot is dropped and the far end keeps its last configuration. After a ``reg`` reset the register reset values arrive within 0.2 us of its end, and after a reset of the far end the current values do.
     - ``test_host_units.py::test_bridge_resets``
   * - ``reg`` reset during a QSPI transaction
     - The transaction is lost, IO is released, and every register returns to its reset value. This also releases any SOFT_RESET bit.
     - ``test_top.py::test_domain_reset[*-reset_reg]``
   * - CS_N rises before the last data nibble
     - A write is dropped and the register keeps its value. A cut read changes nothing.
     - ``test_top.py::test_register_walk_and_cut_transfers``
   * - STROBE_LEAD written with 101 to 127
     - The register stores 100, and reads back 100.
     - ``test_host_units.py::test_strobe_lead_limit``

SNR tables and SDRAM read-back
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Test
   * - SNR_ADDRESS written while a request is in flight
     - The answer to the earlier address is discarded, and READY is set only by the answer to the last address written. The earlier request is never cancelled, so ``proc`` may answer both.
     - ``test_host_units.py::test_register_collisions[snr]``
   * - Read of SNR_DATA while the answer arrives
     - The read returns the old word with READY at zero or the new word with READY at one.
     - ``test_host_units.py::test_register_collisions[snr]``
   * - Host SNR read of an entry that the sweep is writing
     - ``proc`` serves the read on its own port between sweep writes, so it returns the entry from before or after that write (order free), never a mix.
     - ``test_top.py::test_sweep_and_snr_reads``
   * - ``proc`` reset, or SOFT_RESET[0], with an SNR request in flight or written during the reset
     - The request is sent again once ``proc`` is out of reset, and READY stays zero until it is answered. Host accesses never wait. An entry read while the tables clear after the reset reads zero.
     - ``test_host_units.py::test_register_collisions[snr]``, ``test_top_collisions.py::test_capture_collisions``
   * - CAPTURE_ADDRESS written while a read is in flight
     - The answer to the earlier address is discarded, and READ_READY is set only by the answer to the last address written.
     - ``test_host_units.py::test_register_collisions[capture]``, ``test_top_collisions.py::test_capture_collisions``

SDRAM capture
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Test
   * - A trigger while capture_busy is high
     - Ignored and counted in TRIGGERS_IGNORED. The running capture is not affected.
     - ``test_top_collisions.py::test_capture_collisions``, ``test_sdram_spec.py``
   * - A cap_trig edge and a CAPTURE_CONTROL toggle seen in the same ``proc`` cycle
     - One trigger, taken or counted once.
     - ``test_top_collisions.py::test_capture_collisions``, ``test_sdram_spec.py``
   * - A trigger before the part is ready, or in the first four ``proc`` cycles after a ``proc`` reset
     - Ignored and counted.
     - ``test_sdram_spec.py``, ``test_top.py::test_sdram_capture``
   * - CAPTURE_LENGTH or CAPTURE_CHAIN written during a capture
     - The running capture keeps its length and its chain. The new values apply from the next capture.
     - ``test_top_collisions.py::test_capture_collisions``
   * - A read request during a capture
     - Served after the capture's last word is written, with the new content.
     - ``test_top_collisions.py::test_capture_collisions``, ``test_sdram_spec.py``
   * - A read request and a trigger at about the same time
     - If the controller takes the request first, it returns the old content and the capture starts after it. Otherwise it waits for the end of the capture (order free).
     - ``test_sdram_spec.py``
   * - SOFT_RESET[2] (``mem``) during a capture with a read request waiting
     - The capture is abandoned and BUSY falls. The read request survives and is served once MEMORY_READY is high again, with the part's content at that time.
     - ``test_top_collisions.py::test_capture_collisions``, ``test_sdram_spec.py``
   * - ``proc`` reset during a capture
     - The capture is abandoned, and CAPTURE_WORDS counts the words written, which are correct.
     - ``test_top.py::test_sdram_capture``
   * - A refresh falls due during a burst or a read
     - The burst or read finishes its current step, the refresh goes first, and the capture continues from the next word.
     - ``test_sdram_spec.py``
   * - The capture FIFO comes within eight entries of full
     - The capture ends with an overflow and no later word is written.
     - ``test_sdram_spec.py``

Beamformers and codebook
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Test
   * - Codebook entries written during a sweep, with no load
     - The entries are stored in the codebook RAM and reach the beamformers only with the next load. No word leaves for them, every slot keeps its timing and beam, and LOADED reads zero.
     - ``test_top_collisions.py::test_sweep_collisions``
   * - CODEBOOK_LOAD written while a load runs
     - The load finishes and a complete new load follows. LOADED stays zero until the second one ends.
     - ``test_sweep.py::test_sweep_bench``, ``test_sweep_spec.py::test_sweep_spec[queued_loads]``
   * - Codebook entry written while a load runs, including the cycle in which the load reads that entry
     - The entry is stored. The load sends both codes of the entry from one read, made on the edge on which CS_N falls for its phase word. A write applied before that edge goes out with this load, and a write due on that edge or later waits and goes out with the next load (see Beamformer interface, Codebook). No word is ever undefined. LOADED ends at zero, so the host loads again.
     - ``test_codebook_collision.py``, ``test_sweep.py::test_sweep_bench``, ``test_sweep_spec.py::test_sweep_spec[queued_loads]``
   * - CODEBOOK_LOAD written while ``proc`` is in reset, or in the first cycle after it
     - Dropped while in reset, taken in the first cycle after.
     - ``test_sweep_spec.py::test_sweep_spec[loads]``
   * - Codebook load during a sweep
     - Every slot keeps its timing. A sweep symbol may see its beam from the old or the new codebook (order free).
     - ``test_sweep_spec.py::test_sweep_spec[load_in_sweep]``, ``test_sweep_spec.py::test_sweep_spec[full_frames]``
   * - SERVE_BEAM written while locked
     - The new beams are written in the slot of the next symbol 0, or of a sweep symbol after the pilots with SWEEP_ENABLE low, never in the slots of symbols 1 to 4. The first frame whose symbol 0 follows that write is the first measured and handed over on them, and the frames before it are measured on the old beams in all four pilot windows (see Beamformer interface, Sweep).
     - ``test_sweep_spec.py::test_sweep_spec[short_frames]``, ``test_top_serve.py::test_serve_change_between_pilot_decisions``
   * - SERVE_BEAM written during a serving write without lock
     - The word in progress carries the old or the new value (order free). If it carries the old one, a second write follows.
     - ``test_sweep_spec.py::test_sweep_spec[short_frames]``
   * - STROBE_LEAD written during a sweep
     - No slot is skipped. The new lead is taken at the next frame strobe and applies from symbol 2 of that frame, and to symbols 0 and 1 of the frame after it. Every earlier slot keeps the old lead, and a load word in progress never blocks the symbol 2 slot after a raise (see Beamformer interface, Strobe lead).
     - ``test_top_collisions.py::test_sweep_collisions``, ``test_sweep_spec.py::test_sweep_spec[short_frames]``, ``test_sweep.py::test_sweep_bench``
   * - SWEEP_ENABLE written during a frame
     - Each slot uses the value at its decision, and each written sweep beam still equals the front's tag. A sweep symbol whose slot did not strobe its tag's beam leaves the SNR tables unchanged.
     - ``test_sweep_spec.py::test_sweep_spec[short_frames]``, ``test_top_sweep_rules.py::test_sweep_enable_between_decision_and_window``, ``test_top_sweep_rules.py::test_sweep_off_keeps_entries``
   * - ``proc`` reset during a word or a load
     - As under Beamformer interface, Resets. The first strobe after the reset carries SERVE_BEAM.
     - ``test_sweep_spec.py``

Converter SPI and weight link
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Test
   * - CONV_SPI_COMMAND written while BUSY is one
     - The write is ignored and REJECTED is set. The frame in progress is not affected. A command that reaches the master on the edge where BUSY falls (cycle 100) is still refused, and one that reaches it an edge later starts the next frame at once, with CS_N falling in cycle 101.
     - ``test_host_units.py::test_register_collisions[spi]``, ``test_host_units.py::test_conv_spi_frames``
   * - ``reg`` reset during a converter SPI frame
     - Every CS_N rises at once and the frame is cut short. CONV_SPI_STATUS returns to zero and CONV_SPI_DONE is not set.
     - ``test_host_units.py::test_conv_spi_frames``
   * - SOFT_RESET[0] (``proc``) during a converter SPI frame, or a lane clock stopped
     - The frame carries on, and a read returns its value with READ_VALID set.
     - ``test_top_collisions.py::test_capture_collisions``, ``test_top.py::test_converter_spi``
   * - ``prec`` reset during a weight frame
     - The open frame is dropped and the link sends idle until the next frame-start marker.
     - ``test_top.py::test_domain_reset[*-reset_prec]``
   * - ``mem`` or link reset during a weight frame
     - The same, and a record cut by the reset is followed by idle or 0xFFFF, so the receiver drops the frame.
     - ``test_top.py::test_domain_reset[*-reset_mem]``
   * - LINK_ENABLE written low during a weight frame
     - The current unit completes and the frame is dropped.
     - ``test_link_rtl.py::test_weight_link[link_enable]``
   * - TRAIN set during a weight frame
     - As LINK_ENABLE low: the current unit completes, the frame is dropped, and training words follow. After TRAIN clears, the link sends idle until the next frame-start marker.
     - ``test_link_rtl.py::test_weight_link[training]``
   * - LINK_DELAY or LINK_CLOCK_DELAY written while the delays are still stepping
     - From the moment the new value reaches ``mem``, each lane turns towards it at its next step. Before that a lane can pass the new value by up to 7 taps. SETTLED reads zero from the write until a snapshot taken after the write shows every lane at the newest value.
     - ``test_shell_units.py::test_link_delay_controller``, ``test_link_rtl.py::test_host_port``
   * - ``prec`` reset while TRAIN is set
     - The data lanes are held high during the reset, as for any ``prec`` reset, and the training word resumes after it. The output delays keep their settings, because their controller is reset by ``mem`` alone.
     - ``test_link_rtl.py::test_weight_link[training_prec_reset]`` (the training word only, the delays' reset is not tested at the top level)
   * - ``mem`` reset while the delays are stepping or after training
     - The delays return to 40 and 0 taps at once, step back to the register values after the reset, and no frame leaves until 32 cycles after they have arrived.
     - ``test_shell_units.py::test_link_delay_controller``
   * - LINK_DELAY written during a weight frame with TRACK set
     - No lane steps until the frame's CRC or abort word has left. The steps are applied in the next training block, with training words on the lanes, and SETTLED reads zero until then. The frame and the next one leave whole.
     - ``test_link_rtl.py::test_weight_link[tracking]``
   * - LINK_TRACK written during a weight frame or a training block
     - A block in progress keeps the offsets it latched. The new probe is served in the next block, after the next frame's last word.
     - ``test_link_rtl.py::test_weight_link[tracking]``
   * - Frame-start marker during a training block
     - The header waits until the cycle after the block's last word, and the frame then leaves whole.
     - ``test_link_rtl.py::test_weight_link[tracking_hold]``
   * - Frame-start marker inside an open frame while a block is asked for
     - The marker is taken as without TRACK (a new frame, ``order_error``), and the block follows the new frame's last word.
     - ``test_link_rtl.py::test_weight_link[tracking_order]``
   * - LINK_TRACK written again before the next frame's last word
     - One block a gap between frames. The second probe waits for the next gap and never holds a header.
     - ``test_link_rtl.py::test_weight_link[tracking]``
   * - TRAIN cleared while a frame-start marker waits
     - The header leaves at least 32 idle words after the TRAIN clear has reached ``mem``.
     - ``test_link_rtl.py::test_weight_link[training]``
   * - ``reg`` reset with TRACK set
     - TRACK and the delays return to their reset values, PROBE_WAITING reads zero and no probe runs until LINK_TRACK is written.
     - ``test_link_rtl.py::test_host_port``, ``test_shell_units.py::test_link_delay_controller``
   * - ``prec`` reset during a training block
     - The data lanes are held high for the reset, the block pauses and resumes after it, and the probe counts as served.
     - ``test_shell_units.py::test_link_delay_controller``
   * - ``mem`` reset during a training block
     - The block ends, the delays return to 40 and 0 taps and step back at once, and the probe is dropped.
     - ``test_shell_units.py::test_link_delay_controller``
   * - TRACK cleared during a training block
     - The block runs to its end, and later writes are stepped at once.
     - ``test_shell_units.py::test_link_delay_controller``
   * - Weight FIFO full
     - The engine waits, nothing is lost, and WEIGHT_STALL is set in IRQ_STATUS.
     - ``test_top.py::test_hub_fifo_full``, ``test_top.py::test_interrupt_sources``
