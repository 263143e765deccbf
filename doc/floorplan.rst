=========================
sabalan-preagg floorplan
=========================

The shell is placed once and is identical in the golden image and in both
variants. Its fabric cells are held in three regions of the LFE5U-85F: a left
region for the four MACs next to the PHY banks 6 and 7, the register block
with the clocks and resets beside it, and a right and bottom region for the
SDRAM controllers next to banks 2, 3 and 4. The core takes the rest of the
device, and it may also use sites inside the regions that the shell leaves
free.

Regions
=======

Each region is a union of tile rectangles, given as inclusive ``(x0, y0, x1,
y1)`` tile coordinates of nextpnr. The multiplier rows (y = 10, 34 and 58) lie
outside every region, and the block RAM rows (y = 22, 46, 70 and 82) are
inside a region only where the shell needs RAM sites.

================  ========================================================  ==========================================
Region            Rectangles                                                Contents
================  ========================================================  ==========================================
shell_mac         x 0 to 36, every row except 10, 34, 46, 58 and 82         ``port[p].u_mac_port`` for p = 0 to 3
shell_registers   x 37 to 44, y 14 to 69, except rows 22, 34 and 58         everything else in the shell: clocks and
                                                                            resets, register block, port skid buffers
shell_sdram       x 120 to 126 except rows 10, 34 and 58, x 116 to 119      ``u_sdram``, the skid buffers and
                  except rows 10, 22, 34, 46, 58, 70 and 82 above row 84,   second slices of both SDRAM request
                  and x 94 to 119, y 84 to 95                               paths, the two SDRAM reset copies and
                                                                            the shell's sdram_clk registers of the
                                                                            memory ports
================  ========================================================  ==========================================

A cell belongs to the shell when its name starts with ``u_shell.``, and the
first rule of the table above that matches the rest of its name gives its
region. A flip-flop fed on its data input by a LUT takes the region of that
LUT instead, because the packer places the two in one slice (the receive skid
buffers fed from the MAC frame FIFOs are such pairs). Only fabric cells (LUTs,
flip-flops, LUT RAM and block RAM) are steered. Pins, I/O registers, the PLL
and the global clock buffers are fixed by their sites.

No rule names the two drain slices of each port, which are meant to sit at
the two ends of their path, so they fall to ``shell_registers``.

The analytic stage of the static placer does not see the regions. Its strict
legaliser then moves each cell into its region by searching a square around
the cell's analytic position, and takes the row at random within the square,
so a cell that the analytic stage left far east of the MAC region lands many
rows from the rest of its port. Before placement, ``flow/floorplan.py``
therefore binds the six RAMs of each MAC port to sites of the RAM row nearest
its PHY pins inside the MAC region, and these hold the port's logic together in the analytic stage.
Ports 0 and 1 share the pin rows of bank 7, and ports 2 and 3 those of bank 6,
so the two ports of a RAM row take its leftmost and rightmost six sites in
``shell_mac`` and are placed side by side. The cells of ports 0 and 1 are also
held to the rows of ``shell_mac`` above RAM row 46 (``shell_mac_north``, 11,480
LUT sites), and those of ports 2 and 3 to the rows below it
(``shell_mac_south``, 12,320 LUT sites), so that the legaliser cannot leave a
cell of a port among the ports of the other half. The halves are used by the
golden image only, since A and B bind every shell cell.

====  ===============  =======  =============
Port  PHY pins (rows)  RAM row  RAM sites (x)
====  ===============  =======  =============
0     29 to 44         22       4 to 15
1     26 to 44         22       24 to 35
2     47 to 62         70       4 to 15
3     47 to 65         70       24 to 35
====  ===============  =======  =============

Sites
=====

The site counts below are those of ``make floorplan``, which counts the bels of
nextpnr for the LFE5U-85F in the CABGA756 package and writes them to
``build/flow/floorplan/sites.txt``. It fails when fewer than 146 RAM sites or
110 multiplier sites remain outside the regions. These limits were set from a
core of 134 RAMs and 96 multipliers with a margin of about 10 %. It also fails
when the core sites of the locked runs (outside ``shell_mac`` and
``shell_sdram``, without the RAM and multiplier sites left of x 37) hold fewer
than 130 RAMs or 80 multipliers, the partition and spill staging RAMs and the
multipliers of variant B, and when a RAM row of the MAC ports has fewer sites
in ``shell_mac`` than its ports need, carries more than two ports or lies
outside the half of its ports.

==================  =========  ===========  ==========
Region              RAM sites  Multipliers  LUT sites
==================  =========  ===========  ==========
shell_mac           30         0            23,800
shell_registers     4          0            3,328
shell_sdram         4          0            7,880
outside the shell   170        156          48,632
core, locked runs   144        108          51,960
device              208        156          83,640
==================  =========  ===========  ==========

The block RAM sites lie in four rows (y = 22, 46, 70 and 82) and the
multipliers in three (y = 10, 34 and 58), 52 sites to a row, from x 4 to 120
for RAM and x 4 to 119 for multipliers.

``flow/floorplan.py`` prints the shell cells of each region when it steers the
golden image. The golden image of the release flow at commit e6e1787 gives
the figures below, the constant LUTs of the golden image included. LUT cells
include carry halves and LUT RAM.

==================  =========  ===========  ====  ===========
Region              LUT cells  Flip-flops   RAMs  LUT sites
==================  =========  ===========  ====  ===========
shell_mac           13,345     13,952       24    56 % full
shell_registers     1,546      1,738        2     46 % full
shell_sdram         2,204      2,173        2     28 % full
==================  =========  ===========  ====  ===========

The flip-flops fill 59 %, 52 % and 28 % of the same regions. Each MAC port holds
six RAMs (four for the frame FIFO and one each for the request and reply
stores), the register block two (operation and result buffers) and the SDRAM
lockstep two.
The shell leaves 10 RAM sites free inside its regions.

``make synth`` gives 140 RAMs for the core of either variant and 80
multipliers for variant B. The core can use the 170 RAM sites outside the
regions and the 10 left free inside them, and every multiplier site.

Partition layouts
=================

Each partition owns eight RAMs, three of its buffer and five of its cache.
In the locked runs of the release flow (``flow/core_floorplan.py``), crossbar
group g (partitions 4g to 4g + 3) takes RAM row 22, 46, 70 or 82 in turn, and
each partition eight sites side by side in column order. The 32 sites of a
group are the run of free sites of its row nearest the middle of the core.
On the shell of the golden image on seed 1 that run is x 42 to 114 in rows 22,
70 and 82. In row 46 it is x 37 to 114 in A and x 44 to 116 in B, which opens
the SDRAM region, because the register block's RAMs take two sites of that row
at x 40 and 42. In variant B (``MULTIPLIER_BIND_b``), the five multipliers of
a partition take the free sites of the multiplier row nearest its RAM row
(row 10 for group 0, 34 for group 1, 58 for groups 2 and 3) nearest the
centre of its RAMs. Groups 2 and 3 share row 58 in pairs of partitions
(x 31 to 119), its window reaching the sites left of x 37 and those of the
SDRAM region that B opens.

The core's cells are held to the sites outside the shell regions closed to
it, ``shell_mac`` and ``shell_sdram`` for A and the golden image and
``shell_mac`` alone for B (``CORE_CLOSED_<image>`` in ``flow/settings.mk``).
``shell_registers`` stays open to the core, because it lies between the MAC
region and the partitions. The RAM and multiplier rows cross
the MAC region's columns (x 0 to 36) without being part of it, and of those
sites only the RAM sites are open, and only to the drain frame buffers and the
core counters, which face the MAC ports and the register block. The free sites
inside the MAC region (about 43 % of it) are closed to the core, because with
only the shell bound the placer put cache logic there, far from the cache RAMs.

The static placer's analytic stage sees neither regions nor closed sites, so
while a locked run is placed every free slice site of the closed regions holds
a blocker cell (``flow/closed_blockers.py``, ``BLOCK_CLOSED_<image>``). A
blocker flip-flop next to a shell flip-flop takes that flip-flop's settings and
its clock, set/reset and clock enable nets, since those are shared within a
slice or tile. The blockers are removed from the placed netlist before routing
(``flow/strip_blockers.py``). Without them, core cells spread into the closed
regions and the legaliser moved them to random sites, some over 100 tiles from
every cell they connect to.

Each drain port's two frame buffer RAMs are bound to the free RAM sites left
of x 37 and outside the shell regions (rows 46 and 82) nearest the transmit
MAC of its port (``DRAIN_BUFFERS_<image>``). The port's logic is left to the
placer, because a box of core sites for it kept the static placer's strict
legaliser from finishing. With the shell of the golden image on seed 1 the
buffers are placed as follows.

====  ====================  =================
Port  Transmit MAC (x/y)    Frame buffers
====  ====================  =================
0     11/33                 35/46, 33/46
1     30/20                 31/46, 28/46
2     10/65                 35/82, 33/82
3     28/69                 31/82, 28/82
====  ====================  =================

The two RAMs of the spill staging memory hold the two halves of each staged
word and are read together into the memory write slice. They are bound to the
two adjacent free RAM sites of row 22 east of the partition windows, 116/22 and
118/22 in A and B, next to the SDRAM controller's write buffer at 120/22, at
the north end of the write path into the SDRAM region and within the rows of
the rings and the drain scheduler (2 to 31), though 40 to 70 columns east of
them. Left to the placer they were placed at 40/22 and 40/70 on two seeds of
A. The golden image has no staging memory.

==============================  ==========  ===========  =====================
Core sites in the locked runs   RAM sites   Multipliers  Used by
==============================  ==========  ===========  =====================
x 37 to 115, open               134         102          every core cell
x 116 to 119, open              8           6            every core cell, the
                                                         spill staging at
                                                         116/22 and 118/22
x 0 to 36, RAM and DSP rows     30          48           drain buffers and core
                                                         counters (RAM only)
==============================  ==========  ===========  =====================

``make pnr`` places the variants without the shell regions. A pre-place script
of ``flow/partitions.py`` can bind each partition's block RAMs, and in variant B
its five multipliers, to sites before placement.

=============================  ==============================================================  ===============================
Script                         Layout                                                          Used by
=============================  ==============================================================  ===============================
``partition_three_rows.py``    three-row layout, MAC port RAMs beside their pins               variant B (``PNR_PRE_PLACE_b``)
``partition_rams.py``          four-row layout                                                 none
``partition_port_rams.py``     four-row layout, MAC port RAMs in rows 22 and 46, left of x 40  none
``partition_floorplan.py``     four-row layout and a logic box per partition                   none
=============================  ==============================================================  ===============================

Variant A is placed with nothing bound (``PNR_PRE_PLACE_a`` is empty).

In the three-row layout the six RAMs of ports 0 and 1 take the twelve leftmost
sites of RAM row 22, and those of ports 2 and 3 the twelve leftmost of row 46.
Partitions 0 to 4 follow in row 22 from the left, partitions 9 down to 5 in row
46 from the left, and partitions 10 to 15 in row 70. The five multipliers of a
partition go to the multiplier row 12 rows above its RAM row, in a window
centred on the partitions of that row.

==========  ==============  ============  ==========
RAM row     Ports           Partitions    Sites left
==========  ==============  ============  ==========
22          0, 1 (12 RAMs)  0 to 4        0
46          2, 3 (12 RAMs)  5 to 9        0
70                          10 to 15      4
82                                        52
==========  ==============  ============  ==========

This leaves 56 RAM sites for the other 16 RAMs of the image (register block,
SDRAM lockstep, spill staging, drain buffers and core counters) and 76 of the
156 multiplier sites unused.

The four-row layout gives each crossbar group g (partitions 4g to 4g + 3) one
RAM row, 22, 46, 70 or 82 in turn, and each partition eight sites in column
order between x 40 and 111, the 32 sites of the row in that span. Sixteen sites
left of x 40 and four right of x 111 stay free in every row, 80 in all. The
multipliers of groups 0 and 1 go to rows 10 and 34, and those of groups 2 and 3
share row 58. ``partition_floorplan.py`` also holds each partition's LUTs and
flip-flops in a box of the columns of its RAMs (x 38 to 56, 57 to 76, 77 to 94
or 95 to 113) and a band of rows around its RAM row (y 12 to 33, 35 to 57, 57 to
79 or 74 to 95), which other cells may share.

These scripts take the window x 40 to 111 and do not know the shell's sites,
so none of them is used with the shell bound. Partition 4 would take the
register block's RAM site at x 40 of row 46.

Placement flow
==============

The golden image is placed and routed first, with the static placer on the
committed seed. The site of every shell cell is then taken from its routed
netlist, and the golden runs on the other seeds and every run of variants A
and B are placed with each of these cells bound to the same site, also on the
static placer. The shell regions are not applied again in them, since every
shell cell is bound, but the core is held out of them and its partition RAMs
are bound as described under partition layouts. Because the shell netlist is synthesized once and the golden
image does not depend on the core, a change to the core moves no shell cell.

The packer adds a carry cell (``$nextpnr_CCU2C_<n>``) at the start or end of
some carry chains. It carries no shell name but can be the root of the
chain's cluster, so it is bound as well, under the name
``chain:<shell cell>:<half>`` of the shell carry cell it joins. Left free, it
moved the whole bound chain with it.

Three details keep the shell cells and their names identical between images:

* The boundary is not optimized across. The board top is assembled from the
  shell and core netlists without any further synthesis, so no shell cell is
  merged with, or removed because of, a core cell.
* A shell flip-flop whose data input is a constant gets a constant LUT of its
  own before packing. On the shared ground or supply net, the packer pairs one
  such flip-flop with the shared constant LUT, and which flip-flop it picks
  depends on the whole design. In a trial on a reduced design this moved one
  reset synchronizer flip-flop between every pair of images. The stand-in
  core of the golden image drives constants into some boundary registers of
  the shell (182 of them, in the skid buffers of the drain and memory ports),
  so the golden image has more such LUTs than the variants. Their sites are
  simply unused in a variant, and a variant may not add one of its own.
* A core flip-flop fed on its data input by a shell LUT gets a buffer LUT on
  the core side before packing. The packer would otherwise place it in the
  slice of the shell LUT, whose other sites the golden image fills, and the
  placer leaves it unplaced once the shell is bound. No core flip-flop of A
  or B is fed this way, because every boundary bit that the shell drives into
  a core flip-flop leaves a shell flip-flop.

The regions are applied after packing, because cells that the packer creates
(carry halves, LUT RAM parts) do not carry a region that was set on the cell
they came from.

``scripts/check_shell_placement.py`` compares the site of every shell cell and
every chain end cell in the routed golden image with the same cell in every
other routed run and fails on a moved, missing or extra cell. A constant LUT of
the golden image that a variant does not need is the only cell allowed to be
absent, and two end cells of one name also fail the check. The release target
runs it on all eleven runs.

Placement pictures
==================

``scripts/placement_png.py`` draws a routed or placed netlist at four pixels a
tile. Shell logic is blue and core logic green, shaded by the number of cells
in the tile. Block RAMs are orange, multipliers red, pins and other fixed cells
black, and the shell regions are outlined in purple. ``make release`` writes
the pictures of the routed golden, A and B images on the committed seed to
``runs/release/placement_golden.png``, ``placement_a.png`` and
``placement_b.png``. ``make release`` has not completed, so the pictures are
those of the runs below.

=====================================  =======================================  ============================================================
Picture                                Record                                   Run
=====================================  =======================================  ============================================================
``runs/release/placement_golden.png``  ``runs/release_locked.md``, fifteenth    golden image, RTL of commit 4bd2cb0, release flow, seed 1,
                                       series                                   routed
``runs/release/placement_a.png``       ``runs/release_locked.md``, fifteenth    variant A, RTL of commit 4bd2cb0, release flow with the
                                       series                                   shell bound to the golden sites, seed 1, routed
``runs/placement_golden.png``          ``runs/flow_golden_regions.md``          golden image, netlist of commit 585e6aa, regions of commit
                                                                                19ec059, placed and routed with router1 on seed 1
``runs/placement_a.png``               ``runs/pnr_full_size.md``, tenth series  variant A, RTL of commit 54fbe50, ``make pnr`` with nothing
                                                                                bound, seed 1, routed
``runs/placement_b.png``               ``runs/pnr_b.md``                        variant B, RTL of commit 88acc27, ``make pnr`` with the
                                                                                three-row layout, seed 1, routed
=====================================  =======================================  ============================================================
