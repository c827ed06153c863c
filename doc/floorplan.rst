Floorplan, power grid and clock tree
====================================

The block is a strip between the receiver's digital front end (west) and the
image buffer (east). Data flows from west to east: snapshots enter on the west
edge, the covariance SRAMs and their accumulator lanes follow, then the
factorization unit between its two factor SRAMs, the steering SRAMs with the
first three solver lanes between them, the last three solver lanes, and the
pixel FIFO at the east edge. Every figure here is of the layout built from
commit ``85c147f`` (``make final``), and the scripts that place each object are
``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/cts.tcl`` with the values
of ``flow/settings.tcl``.

Outline
-------

The height is set by the covariance block: four rows of 512x32 SRAMs
(219.77 um each), the back-to-back pair in the middle parted by two 10 um
halos, and two channels for the accumulator lanes. A core of 1,209.6 um
(288 rows) leaves channels of 155.26 um including halos. The width follows
from the synthesized cell area (2.426 mm2, commit ``4ae2742``) at 56%
utilization, counted over the core less the SRAMs and their halos.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 5,328.48 x 1,217.16 um, 6.486 mm2, aspect 4.38
   * - core
     - 5,320.80 x 1,209.60 um, 3.84 um and 3.78 um inside the die
   * - SRAM area
     - 1.947 mm2 (14 macros)
   * - utilization at synthesis
     - 56.0%
   * - utilization of the routed layout
     - 71.2% of the free core, with tree, repair, hold, tie and antenna cells

Bands
-----

.. list-table::
   :header-rows: 1

   * - x (um)
     - south edge
     - centre
     - north edge
   * - 3.8 to 419.7
     - 
     - ``snap_in`` (input band, at most 55% dense)
     - 
   * - 429.7 to 1,831.2
     - covariance rows 0 and 1
     - accumulator lanes 0 and 1 in channel A, lanes 2 and 3 in channel B
     - covariance rows 2 and 3
   * - 1,841.2 to 2,437.7
     - factor SRAM 1 (MX, pins up)
     - ``load_unit`` and ``chol_unit``
     - factor SRAM 0 (R0, pins down)
   * - 2,458.0 to 4,047.0
     - steering SRAMs 2 and 3 (MX)
     - solver lanes 0, 1 and 2
     - steering SRAMs 0 and 1 (R0)
   * - 4,057.0 to 5,324.6
     - clock, reset and test pins
     - solver lanes 3, 4 and 5, then ``pix_out`` at the east edge
     - AHB-Lite pins, ``ahb_bridge`` and ``csr``

Lane k of the accumulator takes column k mod 2 of row pair k / 2. Rows 0 and 2
are mirrored (MX), so that every SRAM faces its channel with its pins, which
all lie on one long edge. Only Metal5 crosses an SRAM, so every north-south
signal runs in a channel or in a band without SRAMs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - master
     - origin (um)
     - orientation
   * - ``g_acc[0].u_acc_lane.u_im_mem``, ``u_re_mem``
     - 2P_512x32
     - (429.68, 3.78), (429.68, 378.81)
     - MX, R0
   * - ``g_acc[1]`` im, re
     - 2P_512x32
     - (1,135.28, 3.78), (1,135.28, 378.81)
     - MX, R0
   * - ``g_acc[2]`` im, re
     - 2P_512x32
     - (429.68, 618.58), (429.68, 993.61)
     - MX, R0
   * - ``g_acc[3]`` im, re
     - 2P_512x32
     - (1,135.28, 618.58), (1,135.28, 993.61)
     - MX, R0
   * - ``u_chol_unit.memory[0]``, ``[1]``
     - 1P_256x48
     - (1,841.22, 1,094.60), (1,841.22, 3.78)
     - R0, MX
   * - ``u_steer_mem.g_mem[0]``, ``[1]``
     - 1P_512x64
     - (2,458.02, 1,022.04), (3,262.50, 1,022.04)
     - R0
   * - ``u_steer_mem.g_mem[2]``, ``[3]``
     - 1P_512x64
     - (2,458.02, 3.78), (3,262.50, 3.78)
     - MX

Every SRAM has a 10 um halo on each side, in which a hard placement blockage
keeps cells out and the rows are cut. The two covariance channels, from the
input band to 100 um past their east mouths, are held to 35% density, because
the placer otherwise fills them with factorization logic and the lanes' own
SRAM pins and the channels' read-out then overflow their horizontal tracks.
Each unit has a suggested placement region sized by its area at 56%: the input
band, the four accumulator channels, the factorization band, the three lanes
between the steering SRAMs, the three lanes east of them and the FIFO's
column. The regions steer the placer and fence nothing, so the tree, repair
and hold cells stay free.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - snap_data, snap_valid, snap_sop, snap_ready
     - Metal3
   * - east
     - pix_data, pix_valid, pix_ready
     - Metal3
   * - north, x 4,057 to the FIFO's column
     - ahb_*, hclk, hresetn, irq
     - Metal4
   * - south, same span
     - clk, rst_n, scan_en, test_mode, scan_in, scan_out
     - Metal4
   * - top of the block
     - VDD and VSS, the TopMetal2 straps of the grid
     - TopMetal2

Power grid
----------

There is one supply pair, VDD and VSS, fed from above at the block's TopMetal2
straps.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - Metal1
     - cell rails
     - 0.44 um, every row
   * - Metal5
     - straps across each SRAM, joined to its VDD!, VDDARRAY! and VSS! on
       Metal4 and to TopMetal1
     - 2.0 um at 40 um
   * - TopMetal1
     - vertical straps over the core
     - 2.2 um at 75.6 um, offset 13.6 um
   * - TopMetal2
     - horizontal straps over the core, the block's supply pins
     - 2.2 um at 75.6 um, offset 13.6 um

The SRAM straps on Metal5 are kept sparse, because Metal5 is also the only
signal layer over the SRAM rows. The grid is checked for connectivity after the
floorplan, and sign-off reads its static drop on the routed layout.

Clock tree
----------

clk enters on the south edge of the east band and hclk on its north edge, above
the bridge. The tree is built by the
flow's tree builder from sg13g2_buf_4, buf_8 and buf_16, with a buf_16 root,
leaves of at most eight loads (the kit's Liberty limits every fanout to 8) and
leaf clusters of at most 60 um. Every solver lane, every accumulator lane,
each of the two steering hold registers of a lane and each FIFO entry has its
own clock gate (sg13g2_slgcp_1, opened by scan_en in shift mode), and so does
each register-file entry of a lane, 134 gates in all.

Every SRAM clock pin is meant to lead the registers' mean arrival by about
0.7 ns at the slow corner, because the slow-corner read takes up to 6.6 ns of
the 7.69 ns period while the SRAM inputs have nanoseconds of setup to spare.
The tree gives each SRAM a leaf of its own, and the clock stage then moves
each leaf up the tree, one plain buffer at a time and no further than its
clock gate, to the level that comes nearest to that lead. The leads that the
clock stage reports on placement estimates are 0.29 to 0.73 ns for the
covariance SRAMs, which sit behind their lanes' clock gates, and 0.78 to
0.94 ns for the factor and steering SRAMs. Hold at the SRAM inputs, whose
slow-corner hold time is about 1 ns, is mended by hold cells.

In the 143 MHz grade each covariance SRAM has a clock gate of its own as well,
enabled as its lane's, 142 gates in all. The read at 7.0 ns needs the SRAM to
lead its own read registers, which sit behind the lane's gate, by at least
0.55 ns derated. The clock stage therefore moves each of these gates' clock
input up the tree, past plain buffers, until the SRAM leads its read registers
by 1.1 ns on placement estimates. A gate may join a trunk up to 2.5 mm from the
trunk's driver, because the covariance lanes' leaf buffers have their parents
1.5 to 2 mm away, but only while every load of that trunk keeps an edge of
0.55 ns or better, which kept the slowest clock edge of the grade at 0.47 ns
extracted. The leads come out at 0.91 to 1.18 ns derated and extracted
(runs/speed_grade_trial.rst).

The project's own checks measure the slew at every pin of both trees and the
skew and insertion delay at every corner on the final layout (doc/checks.rst).

Routing
-------

Signals and clocks route on Metal2 to Metal5, with global-route capacity
reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.
The tracks are laid on a 0.48 um pitch in x and 0.42 um in y on Metal1 to
Metal5, the cells' own grid. Antenna diodes (sg13g2_antennanp) are inserted on
the global routes with a 30% ratio margin, and fill cells without decap close
the rows.

Spare cells
-----------

The base layers hold 125 clusters of spare cells, so that a late functional
change can be made in the metal layers alone. A cluster contains the cells
below, about 187 um2 with its tie cells. Every gate input is tied low through
one of the cluster's three tie cells, every gate output is left open, and the
gates and tie cells are do-not-touch. The flop is a reset scan flop on the
ungated core clock and the core reset, with D tied low, so the chains take it
by location like any other flop. A spare flop that a change puts to use
therefore keeps its clock, its reset and its chain position. The flop is not
do-not-touch, because the tree builder refuses such a sink, and the repairs
may resize it (five of them are sdfrbp_2 in the routed layout).

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - in the block
     - area (um2)
   * - sg13g2_inv_2
     - 2
     - 250
     - 1,814
   * - sg13g2_nand2_1
     - 2
     - 250
     - 1,814
   * - sg13g2_nor2_1
     - 2
     - 250
     - 1,814
   * - sg13g2_a22oi_1
     - 1
     - 125
     - 1,361
   * - sg13g2_a21oi_1
     - 1
     - 125
     - 1,134
   * - sg13g2_mux2_1
     - 1
     - 125
     - 2,268
   * - sg13g2_buf_4
     - 1
     - 125
     - 1,814
   * - sg13g2_sdfrbp_1 (or _2)
     - 1
     - 125
     - 8,637
   * - sg13g2_tielo
     - 3
     - 375
     - 2,722
   * - all
     - 14
     - 1,750
     - 23,379

The clusters stand on a grid of 200 um over the standard-cell area, with the
SRAMs, their halos and a 15 um margin left out (99 clusters), and on a grid of
100 um over the control units (26 clusters). The control units' box is taken
from the first global placement, between the 5th and 95th percentile of the
positions of the ``csr``, ``ahb_bridge`` and ``frame_seq`` registers (x 2,466
to 3,803 um, y 776 to 980 um in the layout of record). The finer grid is
there because late changes are likeliest in the control units, and because a
drive-1 spare output must stay inside its cluster: a22oi_1 and a21oi_1 reach
the 0.75 ns transition of the ECO revision at about 0.057 pF at the slow
corner, which is less than 300 um of wire. A long run is driven by a spare
inv_2, buf_4 or flop.

The clusters are created after the first global placement, held fixed on their
grid through the incremental placement, and then legalized with the rest; no
cell of a cluster ends more than 30 um from its grid point. The names are
``spare_NNN_ROLE``, where NNN numbers the cluster and ROLE is flop, buf, mux,
a22oi, a21oi, inv_0, inv_1, nand_0, nand_1, nor_0, nor_1 or tie_0 to tie_2.
The flow lists each cluster's grid point in reports/spares.txt, and
``make picture`` draws runs/capon_spares.png from the base layout.

.. image:: ../runs/capon_spares.png
