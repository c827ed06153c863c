Integration notes
=================

The block is delivered as a hardened macro in two revisions, built from the
same RTL and the same base layout. The base revision meets the
specification's base targets. The ECO revision adds a scripted repair of the
routed base layout for 60 ps of hold uncertainty and 0.75 ns of transition on
every net, as the ECO revision's document describes. Both have the same outline, pins, SRAM placement,
clock tree and scan order, so either can be dropped into the same slot of the
SoC floorplan.

Views
-----

From release 1.1 the delivered revisions are the metal-only changes of the
two layouts of record, which carry the error interrupt (see "Release 1.1"
below). ``make handoff`` writes each delivered revision's views, from its
DEF, to ``build/handoff/base`` and ``build/handoff/eco``; the SHA-256 sums of
the release build's views are in runs/handoff_1_1.sha256:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - capon.gds
     - the layout, standard cells and SRAMs merged
   * - capon.lef
     - abstract: outline, pins, and blockages of the routing layers
   * - capon_slow.lib, capon_typ.lib, capon_fast.lib
     - timing model of the block at 1.08 V 125 C, 1.2 V 25 C and 1.32 V
       -40 C (SRAMs at -55 C), each written in a session with only that
       corner loaded
   * - capon.v, capon_pg.v
     - the netlist, without and with supply connections
   * - capon_slow.spef, capon_typ.spef, capon_fast.spef
     - parasitics extracted with the kit's OpenRCX rules, scaled by 1.17 and
       0.83 for the slow and fast corners
   * - capon.sdc
     - the functional constraints as timed, with every port budget resolved
       to a reference pin

The timing models are written from the constraints without their driving
cells and with no output load, so that the SoC's own drivers and loads apply.
Every figure that involves an SRAM rests on the kit's Liberty views of the
macros.

Corners and path exceptions
---------------------------

.. list-table::
   :header-rows: 1

   * - view
     - corners
   * - capon_slow.lib, capon_typ.lib, capon_fast.lib
     - one each, written in a session with only that corner's cells, SRAMs and
       parasitics loaded
   * - capon_slow.spef, capon_typ.spef, capon_fast.spef
     - one each
   * - capon.sdc
     - none (functional mode, read at every corner)
   * - capon.gds, capon.lef, capon.v, capon_pg.v
     - none

Each model is timed in functional mode only. Scan shift is timed inside the
block by its own shift constraints, and the SoC times the scan ports at the
tester's rate.

The functional constraints hold two kinds of path exception. Those that start
at rst_n (a bound of one core period and no hold check) are carried into the
models, where rst_n has a setup arc to clk and no hold arc. Those that name
-to points (the first synchronizer stages in the register bridge and the
register block, the held request and answer registers, and the lockup latch
of chain 7) all lie between registers of the block, and a boundary model
holds no such path, so the models leave them out. No path between an SoC
register and a block port passes through any of them, so the SoC's top level
needs none of these lines. The ECO revision's models carry its 0.75 ns
transition limit at the ports, where the base revision's carry 1.2 ns.

Placement in the SoC
--------------------

The die is 5,328.48 x 1,217.16 um. Snapshot pins are on the west edge, pixel
pins on the east edge, and the AHB-Lite pins, hclk and hresetn on the north
edge above the east band. clk, rst_n and the test pins are on the south edge
of the same band. Signal pins are on Metal3 (west and east) and Metal4 (north
and south). The block routes its signals on Metal2 to Metal5 and its grid on
Metal1, Metal5, TopMetal1 and TopMetal2, and the abstract blocks each of these
layers wherever the block uses it, so the top should route no signal across
the block.

VDD and VSS are the TopMetal2 straps of the block's grid, 2.2 um wide at a
75.6 um pitch. The top must connect every strap at both ends, as "Supply feed"
below describes.

Supply feed
-----------

The block's supply pins are 16 horizontal TopMetal2 straps for each of VDD and
VSS, interleaved, which run the length of the block from 3.84 um inside the
west edge to 3.84 um inside the east edge. TopMetal2 is the kit's top metal,
so nothing of the SoC can lie above them, and the supply enters at their ends.
The SoC's grid must meet both ends of every strap, on the west and the east
edge. The vertical TopMetal1 straps beneath them are not pins, and the
abstract shows TopMetal1 only as a blockage.

Every revision is signed off with the supply entering at these strap ends
alone, 32 points a rail (signoff/feed_tm2.toml). The specification's 3% of
static drop per rail covers the block and the SoC's grid together, since their
drops add, so the SoC's grid must deliver the strap ends within the share that
the block leaves, which the last column gives for the worse rail. The drops
are those of the sign-off command's IR check at the workload's power, typical
corner (1.2 V), from the runs of runs/supply_feed.rst:

.. list-table::
   :header-rows: 1

   * - revision
     - configuration
     - power
     - VDD
     - VSS
     - left to the SoC's grid
   * - 130 MHz base, error interrupt (release 1.1)
     - capon-change
     - 117.0 mW
     - 1.643% (19.7 mV)
     - 1.617% (19.4 mV)
     - 1.35%
   * - 130 MHz ECO, error interrupt (release 1.1)
     - capon-eco-change
     - 117.0 mW
     - 1.643% (19.7 mV)
     - 1.617% (19.4 mV)
     - 1.35%
   * - 130 MHz base layout of record
     - capon
     - 117.0 mW
     - 1.643% (19.7 mV)
     - 1.617% (19.4 mV)
     - 1.35%
   * - 130 MHz ECO layout of record
     - capon-eco
     - 117.0 mW
     - 1.643% (19.7 mV)
     - 1.617% (19.4 mV)
     - 1.35%
   * - 143 MHz base (release 1.2)
     - capon143
     - 127.4 mW
     - 1.794% (21.5 mV)
     - 1.768% (21.2 mV)
     - 1.20%
   * - 143 MHz ECO (release 1.2)
     - capon143-eco
     - 127.4 mW
     - 1.794% (21.5 mV)
     - 1.768% (21.2 mV)
     - 1.20%
   * - low-power base (release 1.3)
     - capon-lp
     - 92.4 mW
     - 1.380% (16.6 mV)
     - 1.369% (16.4 mV)
     - 1.62%
   * - low-power ECO (release 1.3)
     - capon-lp-eco
     - 92.4 mW
     - 1.380% (16.6 mV)
     - 1.369% (16.4 mV)
     - 1.62%

The worst point lies near the middle of the block's length, where the path
from both ends is longest.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - clk
     - 130 MHz, 230 ps of setup uncertainty and 40 ps of hold uncertainty
       (60 ps for the ECO revision)
   * - hclk
     - 50 MHz, asynchronous to clk
   * - rst_n
     - asserted asynchronously, at least 100 ns low, released at any time
   * - hresetn
     - released synchronously to hclk, at least 60 hclk cycles low
   * - scan_en, test_mode
     - held low in functional operation; both high for scan shift, with clk
       and hclk driven in phase at up to 25 MHz

The port budgets (snapshot 3.1 ns, pixel 3.5 ns, AHB-Lite 11 ns) are counted
from the mean clock arrival at the block's registers, as the sign-off command
defines them, so the SoC's timing must include the block's clock insertion
delay, which the timing models carry. The scan chains are 8, from scan_in[k]
to scan_out[k]. Chain 7 begins with the fabric-domain flops, which belong to
hclk, and passes to the core flops through a lockup latch. The chain order is
in ``build/checks/flow_final/scan/order.txt`` after ``make own-checks``.

Interfaces at the ports, the registers, reset behaviour and every case where
requests meet are specified in doc/interface.rst.

Release 1.1: the error interrupt and spare cells
------------------------------------------------

Release 1.1 adds CTRL bit 3, ERR_IRQ_EN (read-write, reset 0). With it set,
irq is also high while STATUS.STREAM_ERR is set, with the same synchronization
into hclk and the same bound as for DONE. The host's interrupt handler reads
STATUS to tell the two sources apart and clears STREAM_ERR by writing 1 to it
(doc/interface.rst). Software written for release 1.0 leaves bit 3 at 0 and
sees no change.

The bit was added as a metal-only change to the layouts of record of both
revisions (runs/metal_change.rst), so the changed revisions keep the outline,
pins, pin order, SRAM placement, clock tree, scan chains and every cell and
fill of release 1.1's layouts of record, and Via4 and every layer above it.
Their views therefore differ from those of the layouts of record only in the
timing of the paths through the change inside the block, and a drop-in
replacement needs no change of the SoC's floorplan or power grid.

The base layers hold 125 clusters of spare cells for later changes, 99 on a
200 um grid and 26 on a 100 um grid over the control units (doc/floorplan.rst,
runs/capon_spares.png). One cluster, spare_113, is used by the error
interrupt. The spare flops lie in the scan chains, so the chain lengths are
2,513 and 2,514 flops.

.. image:: ../runs/capon_spares.png

Release 1.2: the 143 MHz speed grade
------------------------------------

The 143 MHz grade is the same block with the core clock at 7.0 ns. It has the
same function, the error interrupt included, the same outline (5328.48 x
1217.16 um), the same SRAM places and the same pins, each on the layer and at
the place of release 1.1's base layout, so it drops into the same slot of the
SoC floorplan and needs no change of the SoC's pin map. The sign-off command
compares its ports, pins, pin order and outline with release 1.1's base layout
of record. Both revisions are delivered, the base and the ECO revision, and
``make GRADE=143 handoff`` writes their views to ``build/handoff143`` (their
SHA-256 sums from the release build are in runs/handoff_1_2.sha256). The
supply enters at the TopMetal2 strap ends on the west and east edges, as for
release 1.1 (see "Supply feed").

.. list-table::
   :header-rows: 1

   * - item
     - 130 MHz
     - 143 MHz
   * - clk period
     - 7.692 ns
     - 7.0 ns
   * - imaging time of a gate (5,848 cycles)
     - 45.0 us
     - 40.9 us
   * - port budgets (snapshot, pixel, AHB-Lite)
     - 3.1, 3.5 and 11 ns
     - the same
   * - rst_n to the first OKAY access
     - ERROR up to 35.38 ns, OKAY from 63.08 ns
     - ERROR up to 41.0 ns, OKAY from 68.0 ns
   * - power (workload, typical corner)
     - 117.0 mW
     - 127.4 mW (release 1.2 run)
   * - supply feed
     - TopMetal2 strap ends, west and east
     - the same

Every budget of the schedule is in clk cycles, so the imaging rate scales with
the clock. The one difference in behaviour is the core-alive flag, which the
grade sets one clk cycle later so that an access less than 35 ns after rst_n
rises still gets ERROR (doc/interface.rst). Software that waits 80 ns after
rst_n, as the interface asks, sees no difference.

The grade's SRAMs are clocked earlier than its registers. Each covariance SRAM
has a clock gate of its own, enabled as its lane's, which the clock stage
moves up the tree, so the SRAM leads its own read registers by 0.91 to 1.20 ns
at the slow corner (release 1.2 run, both revisions). The block's clock insertion delay, which the timing views
carry, is that of its registers.

Release 1.3: the low-power revision (open)
------------------------------------------

The low-power revision is the 130 MHz block with clock gates on the units that
wait (runs/low_power_trial.rst), the same function, error interrupt included,
the same period, port budgets and cycle behaviour at every port (5,848 cycles
a gate), and the same outline (5328.48 x 1217.16 um), SRAM places and pins,
each on the layer and at the place of release 1.1's base layout, so that it
takes release 1.1's slot and pin map in the SoC unchanged. The sign-off command
compares its ports, pins, pin order and outline with release 1.1's base layout
of record. Both revisions, the base and the ECO revision, are built and signed
off but for one open item (runs/low_power.rst); ``make GRADE=lp handoff``
writes their views to ``build/handoff_lp`` and has not been run for a release.

Power on the locked workload, typical corner, functional mode (runs of
runs/low_power.rst; release 1.1's changed base revision in brackets):

.. list-table::
   :header-rows: 1

   * - phase of the workload
     - window
     - power
     - energy
   * - bring-up and steering load (the block idle but for AHB-Lite)
     - 0 to 690.4 us
     - 21.85 mW (48.82)
     - 15.1 uJ (33.7)
   * - accumulation
     - 690.4 to 757.9 us
     - 117.02 mW (139.67)
     - 7.9 uJ (9.4)
   * - loading, factorization and imaging of 16 gates
     - 757.9 us to the end (1,495.2 us)
     - 161.87 mW (187.91)
     - 119.3 uJ (138.5)
   * - whole run
     - 1,495.2 us
     - 92.40 mW (117.02)
     - 138.2 uJ (175.0)

Idle power, the block waiting for a frame with its clocks running, is about
21.9 mW (the bring-up phase, whose AHB-Lite traffic adds little): the free
clock tree and the registers that stay on it, the steering SRAMs' wrapper
registers (4.6 mW) among them. A frame costs about 127 uJ.

The supply feed is that of release 1.1, the TopMetal2 strap ends on the west
and east edges, and the revision's drop is in "Supply feed".
