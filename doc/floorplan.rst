=========
Floorplan
=========

Both images are placed with one floorplan, ``constraints/floorplan.py``,
which nextpnr runs as its pre-place and pre-route script. It splits the die
into a processing core in the middle and a shell ring around it. The shell
holds every unit that touches a pin, each in its own rectangle beside its
pins, so the shell lands in the same place in both images and one board
takes either bitstream. Only the core changes between the images, and the
hub's larger SNR tables and warm-start store have to fit in the same core.

Core and ring
=============

The core is the rectangle of tiles x 13 to 113 and y 6 to 89. The EBR and
DSP blocks of a row start at columns 4, 13, 22, 31, 40, 49, 58, 69, 78, 87,
96, 105 and 114, so the core takes blocks 1 to 11 of every row and the ring
keeps blocks 0 and 12. The ring is 13 columns wide on each side, not 12,
because block 12 starts at column 114 and a block must never straddle the
core edge. The script checks every block against the core edges and stops
with an error if one is split. Rows 0 to 5 and 90 to 95 give the top and
bottom pins four logic rows each beside their I/O rows.

======  ======  ======  ===  ======
Region  LUT4    FF      EBR  MULT18
======  ======  ======  ===  ======
Core    62,216  62,216  176  132
Ring    21,424  21,424  32   24
======  ======  ======  ===  ======

The core holds ``u_proc``, ``u_prec`` and ``u_conv_recovery``. The recovery
runs on ``proc`` and talks to all four converters, two on each side, so it
belongs in the middle with the rest of ``proc``.

Shell regions
=============

The ring is cut into rectangles, one or two units each. A single ring-shaped
region does not work, because the refinement placer looks for a way back
into a region only a few tiles around the nearest point of the region's
bounding box, and for a ring that box is the whole die, so the placer can
loop for good.

==========  ===========  ===========  ==================================  ============================
Region      x            y            Units                               Pins beside it
==========  ===========  ===========  ==================================  ============================
sweep       0 to 62      0 to 5       ``u_sweep``                         bank 0, beamformer SPI
host        63 to 126    0 to 5       ``u_host``                          bank 1, QSPI, irq_n
conv_b      0 to 12      6 to 30      ``g_conv[1].u_conv``                bank 7, converter B lanes
conv_a      0 to 12      31 to 45     ``g_conv[0].u_conv``                bank 7, converter A
sdram       0 to 12      46 to 95     ``u_sdram``                         bank 6, SDRAM data
conv_d      114 to 126   6 to 30      ``g_conv[3].u_conv``                bank 2, converter D lanes
conv_c      114 to 126   31 to 45     ``g_conv[2].u_conv``                bank 2, converter C
link        114 to 126   46 to 67     ``u_link_tx``, ``u_wfifo``          bank 3, above the link pairs
link_phy    114 to 126   68 to 86     ``u_link_phy``, ``u_link_resets``,  bank 3, weight link pairs
                                      ``u_clocks.link_``
sweep_ram   0 to 12      22           the four codebook EBRs of           nearest EBR row to bank 0
                                      ``u_sweep``
==========  ===========  ===========  ==================================  ============================

Each region sits where it does for these reasons.

* sweep. The four beamformer masters and their strobes leave from bank 0,
  the left half of the top edge (x 6 to 58). The top edge has no EBR, so
  the codebook RAM goes to the left block of row 22, the nearest one to
  bank 0, through its own one-row region.
* host. The QSPI pins, irq_n and the status outputs are in bank 1, the right
  half of the top edge (x 76 to 98). The converter SPI pins sit on the right
  side in bank 3 beside the converters, so its routes from this region are
  the longest of the host port, 4.1 to 6.4 ns in the images of commit
  cdb9c61, which the 80 ns SPI period absorbs.
* conv_a to conv_d. Each converter's lanes and lane clock are on its side
  (y 17 to 44), and its capture runs on its own ``conv_k`` from the edge
  clock of that bank. Converter B's lanes sit in the DQS group above
  converter A's (see the Pin and bank plan), so B takes the upper
  rectangle. The IDDRX2F outputs reach the fabric in 0.98 to 1.98 ns.
  The chain's sample FIFO reset pair is held here whole, with its ``proc``
  cells (see Which cells are held).
* sdram. The 32 DQ pins, the byte masks and the high address are on the
  lower left side in bank 6 (y 50 to 89). The region keeps the capture front
  on ``proc`` with its FIFO and controller, because the capture control
  loops through both sides and through the chain choice in the top level.
  Left free, the ``proc`` side was spread across the die and limited
  ``proc`` to 62 MHz in the hub image. The clock, the commands and the low
  address are in bank 4 at the other end of the bottom edge (x 107 to 121),
  the only other bank at 3.3 V, so their output cells are reached by routes
  of up to 5.8 ns, inside the 8 ns ``mem`` period that nextpnr times.
  The unit's ``reg`` copy of the reset (``u_sdram.reg_reset``) and the four
  flops of the two synchronizers it sets are held here whatever their names.
  The script stops if the copy or its four flops are missing, or if a reset
  synchronizer from outside the unit reaches a register of the unit, because
  such a synchronizer is placed among its other loads (see the Clock and
  reset plan, Reset synchronizers between two domains). A register belongs
  to the unit by its source file, since synthesis names some host registers
  after SDRAM nets.
* link. The framer and the ``mem`` side of the weight FIFO sit above the
  output stage, so the words reach ``link_phy`` over a short distance.
* link_phy. The two-to-one stage of the weight link, the link reset pair and
  the link synchronizer with ``link_hold`` (the cells under
  ``u_clocks.link_``) sit beside the five output pairs (y 71 to 83). Every
  path of the 4 ns crossings between ``mem`` and ``link`` then stays inside
  one small rectangle. The ``mem`` reset synchronizer, the gate that drives
  it and ``link_hold``, and the ``reg`` copy of the ``mem`` SOFT_RESET bit
  that the gate reads go there too. Synthesis names them after unrelated
  nets, so the script finds them from ``link_hold`` through the gate and
  stops if the structure is not the expected one.

Which cells are held
====================

A cell goes to the region of its top-level unit, the first part of its
hierarchical name that starts with ``u_``. Registers, RAMs and multipliers
are named after what they hold, so their names tell their unit. A logic LUT
is often named after a net it reads, which may belong to the unit next door,
so it takes the region of the cells it drives when they all agree and is
left free otherwise. LUT RAM is left free, because the legaliser places its
fixed cluster slowly inside a small region and the wirelength pulls it to
its unit anyway. A carry chain goes to one region as a whole or stays free.
PLLs, edge clocks, global buffers and I/O cells have fixed sites and are
never constrained. ``u_clocks`` stays free apart from its link cells and the
``mem`` reset input.

A shell rectangle holds the registers of its own clock only. The far side of
a crossing, such as the ``proc`` side of a sample FIFO or the ``prec`` side
of the weight FIFO, is left free so that it sits with the logic of its own
domain. The ``sdram`` and ``link_phy`` regions are the two exceptions and
hold the registers of every clock, for the reasons above. A register that
feeds registers held in another region is left free as well, because its
name may come from the unit it feeds.

The sample FIFO reset pair of each chain is the one crossing whose ``proc``
cells are held in a converter region. Its OR sets synchronizers on both
clocks and must reach them within one ``conv_k`` period, so it has to sit
with both of its input registers. The script finds the OR as the driver of
``g_conv[k].u_conv.fifo_reset.either`` and holds it, the two registers it
reads (the capture reset on ``conv_k`` and the recovery's ``fifo_rst[k]``)
and the four flops whose LSR it drives in the chain's region. It stops if
the net is missing, if the OR reads anything but two registers, or if it
does not reset exactly four flops. The stand-in top of the pin checks has
no converter chain and skips the rule. Before this rule the OR also read
``proc_rst`` from the top edge, and chain 0's pair missed its 6.67 ns bound
in point-to-point seed 2 (``runs/2026-12-23-fifo-reset-pair.md``).

The script stops before placement when a region would be filled past 80% in
LUT4 or flip-flops, since the legaliser then searches for a long time, and
when an EBR or multiplier belongs to no unit, since a free block can swap a
held one out of its region. Before routing it moves every held cell that
the refinement placer left just outside its region to the nearest free site
inside (141 to 270 cells in the eight images of commit a3a7016, seeds 1 to
4 at 208 used subcarriers).

Precoder control
================

The precoder has no region of its own inside the core. Its stores and
multipliers are spread over most of it, and the placer puts each group
where its data is. In the point-to-point image of seed 2 at 208 used
subcarriers (commit a3a7016), for example, the three row units of the step
pipeline sit in DSP row 10 at columns 13 to 36, the squares and the scaling
in DSP row 34 at columns 73 to 83, the Newton multiplier at column 110 in
row 58 and the vector store in EBR row 70 at columns 89 to 98. A control
signal that one register or decode sends to several of these groups has to
cross 60 to 100 columns in one ``prec`` cycle, and two such paths missed
``prec`` in that release (see ``runs/2026-12-23-precoder-fanout.md``).

So no control of the precoder reaches more than one multiplier group.
Every group takes it from a register of its own, which the placer puts
beside the group.

=================================  ==================================================
Control                            Copies
=================================  ==================================================
Step phase                         one counter for each group of the step pipeline
                                   (vector feed, deflation, collect, each of the three
                                   row units, the diagonal pair, block shift, norm,
                                   Newton, output) and one for the vector store, with
                                   the wide enables and selects registered a cycle
                                   ahead
Gram feed flag and slot            one kept register for each multiplier pair
End of frame (output FIFO)         the state register only; PREC_CYCLES and the site
                                   state take it a cycle late from their own registers
Issue                              from registered candidate and Gram flags;
                                   ``in_flight`` counts it a cycle late
=================================  ==================================================

With the copies, ``prec`` is 121.2 to 128.9 MHz on the eight images of
commit 868c40a at 208 used subcarriers, where the release gave 86.6 to
119.4 MHz, and its worst paths are the multipliers' own data paths and the
output FIFO's handshake (``runs/2026-12-23-precoder-fanout.md``).

Synthesis merges two registers with the same inputs, so the copies are
either counters of their own, which never merge, or registers kept with the
``keep`` attribute on their ``always`` block (the attribute on the ``reg``
does not stop the merge).

A region that keeps the precoder beside its multipliers was considered and
not used. The core's multipliers are in DSP rows 10, 34 and 58 and its EBRs
in rows 22, 46, 70 and 82, four to a block and 11 blocks to a row. The hub's
precoder needs 27 MULT18 and 50 EBR, and the smallest rectangle that holds
them is seven blocks wide over EBR rows 46 and 70 and DSP row 58 (x 13 to
77, y 46 to 70: 28 MULT18, 56 EBR and 11,440 flip-flop sites). The
precoder's 9,405 flip-flops would fill it to 82%, past the 80% limit of the
floorplan script, before any ``proc`` logic beside the same blocks. A
rectangle that fits is wider still, and a control shared by two groups
would cross most of it in one cycle, so the region would not remove the
cause. The copies do, they leave the placer free, and the shell regions
stay as they are.

Use
===

The figures are those the script printed before placement for the images
of commit a3a7016 (release 2.1) at 208 used subcarriers. They
are taken before the placer runs, so every seed of an image gives the same
figures. Every region is far from its limit, and the shell regions hold the
same cells in both images, give or take the few LUTs whose region follows
their loads.

==========  ================  ================  ==========  ==========
Region      LUT4, p2p         LUT4, hub         EBR, p2p    EBR, hub
==========  ================  ================  ==========  ==========
core        15,146 of 62,216  15,809 of 62,216  51 of 176   114 of 176
sweep       187 of 1,952      199 of 1,952      0           0
host        722 of 1,984      809 of 1,984      0           0
conv_b      222 of 2,024      224 of 2,024      0           0
conv_a      224 of 1,232      223 of 1,232      0           0
sdram       445 of 3,872      442 of 3,872      1 of 12     1 of 12
conv_d      225 of 2,024      220 of 2,024      0           0
conv_c      225 of 1,232      222 of 1,232      0           0
link        459 of 1,760      461 of 1,760      3 of 4      3 of 4
link_phy    59 of 1,496       59 of 1,496       0           0
sweep_ram   0                 0                 4 of 4      4 of 4
==========  ================  ================  ==========  ==========

The LUT4 counts are held cells only. About 38,000 logic LUTs of each image
(38,251 point-to-point, 37,842 hub) are free, most of them in the core, where
the placer puts them beside the registers they feed. The core's multipliers
are 100 of 132 in both images. The core holds 38,943 flip-flops in the
point-to-point image and 37,981 in the hub, 63% and 61% of its 62,216.

Placement
=========

Each picture shows one routed image, one pixel per tile with the top edge of
the die at the top. Orange is the shell units (``u_host``, ``u_sweep``,
``u_sdram``, the link and the clock cells) and the recovery in the core,
grey the converter capture chains (``g_conv``) and the top-level logic
outside any unit, blue ``proc`` and magenta ``prec``. Both pictures are of
commit 716562d (release 2.5) at 208 used subcarriers, seed 3, the committed seed.

.. figure:: ../runs/2026-12-24-p2p-208-placement.png

   Point-to-point image, 208 used subcarriers.

.. figure:: ../runs/2026-12-24-hub-208-placement.png

   Hub image, 208 used subcarriers.

The shell rings the die in the same places in both pictures. The precoder
engine lies in bands across the upper two thirds of the core in both images,
between the rows of EBRs and multipliers that its groups use. Each group
counts the step phase itself (Precoder control), so no control net has to
span the bands.
