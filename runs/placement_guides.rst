Guides as regions
=================

The first full-size placement put every unit's cells into a region of the floorplan (the input
strip, the four accumulator channels, the solver lanes east of the steering SRAMs and the output).
Placed slack at the slow corner was -10.374 ns, with a TNS of -4875 ns.

The worst paths ran between registers of one accumulator lane, from the SRAM read register to the
SRAM write register of the read-modify-write adder::

   Startpoint: g_acc[3].u_acc_lane.u_re_mem.rd_data[2]$_DFF_P_
   Endpoint: g_acc[3].u_acc_lane.u_re_mem.b_din[24]$_DFF_P_
   ...
   1  0.134  0.872  0.872  2.708 ^ remap70023/Y (sg13g2_nor2b_2)
   ...
   -10.374   slack (VIOLATED)

Cause
-----

The placer keeps a region's group inside it and every other cell outside it. The cells that
timing repair adds belong to no group, so they were pushed to the nearest place outside each
region. One path crossed from x = 1056 um to x = 336 um and to x = 1750 um and back, with loads of
0.13 to 0.29 pF on single gates. The reset recovery paths from the core reset synchronizer failed
for the same reason, at -4.83 ns.

Fix
---

The regions now steer only the first global placement, and the placement script removes them
before the scan chains are stitched and anything is added. A unit whose region cannot take its
cells at the placement density gets no region. The next run placed with +0.619 ns of slack.

.. list-table::
   :header-rows: 1

   * - figure
     - regions kept
     - regions removed after the first placement
   * - placed WNS
     - -10.374 ns
     - +0.619 ns
   * - placed TNS
     - -4875 ns
     - 0
   * - reset recovery slack
     - -4.830 ns
     - +1.651 ns

The netlists of the two runs differ, since the solver lanes were reduced between them (232,595
and 207,844 cells).
