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
shell_sdram       x 120 to 126 except rows 10, 34 and 58, and x 94 to 119,  ``u_sdram``, ``u_write_skid``,
                  y 84 to 95                                                ``u_read_skid``, the two SDRAM reset
                                                                            copies and the shell's sdram_clk
                                                                            registers of the memory ports
================  ========================================================  ==========================================

A cell belongs to the shell when its name starts with ``u_shell.``, and the
first rule of the table above that matches the rest of its name gives its
region. A flip-flop fed on its data input by a LUT takes the region of that
LUT instead, because the packer places the two in one slice (the receive skid
buffers fed from the MAC frame FIFOs are such pairs). Only fabric cells (LUTs,
flip-flops, LUT RAM and block RAM) are steered. Pins, I/O registers, the PLL
and the global clock buffers are fixed by their sites.

Sites
=====

The site counts come from nextpnr's own list of bels for the LFE5U-85F in the
CABGA756 package. ``make floorplan`` recounts them and fails when fewer than
146 RAM sites or 110 multiplier sites remain outside the regions, the core's
planned 134 RAMs and 96 multipliers with a margin of about 10 %.

==================  =========  ===========  ==========
Region              RAM sites  Multipliers  LUT sites
==================  =========  ===========  ==========
shell_mac           30         0            23,800
shell_registers     4          0            3,328
shell_sdram         4          0            5,480
outside the shell   170        156          51,032
device              208        156          83,640
==================  =========  ===========  ==========

The shell as synthesized contains about 17,800 LUTs (carry halves and LUT RAM
counted as LUTs, about 19,600 after packing), 17,300 flip-flops and 27 block
RAMs. By region this is 15,000 LUTs, 13,500 flip-flops and 24 RAMs for the MACs
(63 % of the region's LUT sites), 900 LUTs, 1,800 flip-flops and 1 RAM beside
them (53 % of the flip-flop sites), and 1,900 LUTs, 2,000 flip-flops and 2 RAMs
for the SDRAM controllers (37 %). The MACs are about half again the size of
their estimate, which is why their region spans 35 columns. The core of either
variant needs 140 RAMs as now synthesized, against 170 sites outside the
regions.

Placement flow
==============

The golden image is placed and routed first, with the static placer on the
committed seed. The site of every shell cell is then taken from its routed
netlist, and the golden runs on the other seeds and every run of variants A
and B are placed with each of these cells bound to the same site. These runs
use the HeAP placer, because the static placer of nextpnr 0.11.1 aborts in its
refinement when cells are bound before placement. The regions are not applied
again in them, since every shell cell is bound. Because the
shell netlist is synthesized once and the golden image does not depend on the
core, a change to the core moves no shell cell.

Two details keep the shell cells and their names identical between images:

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

The regions are applied after packing, because cells that the packer creates
(carry halves, LUT RAM parts) do not carry a region that was set on the cell
they came from.

``scripts/check_shell_placement.py`` compares the site of every shell cell in
the routed golden image with the same cell in every other routed run and fails
on a moved, missing or extra cell, a constant LUT of the golden image that a
variant does not need being the only cell allowed to be absent. The release
target runs it on all eleven runs.
