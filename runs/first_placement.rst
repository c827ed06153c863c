First full-size placement
=========================

The whole design (LANES = 6) was synthesized at the slow corner and taken through floorplan, scan
swap, power grid, placement with scan stitching, clock tree and global routing, at the real
clock, with scan flops, clock gates, OCV and uncertainty in. Detailed routing was not run. The
RTL was that of commit fe25b4e with the working-tree edits of the solver lane and the register
block at the time.

Size
----

Synthesis gave 207,844 cells, 27,370 of them registers, in 3.07 mm2 of standard cells, against
the plan's 105,000 cells and 1.9 mm2. Combinational cells carry no unit name after flat
synthesis, so each was counted with the unit of a register that shares a net with it.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - solver lanes (6)
     - 137,904
     - 2,032,106
   * - chol_unit
     - 35,474
     - 493,294
   * - snap_in
     - 18,471
     - 223,665
   * - pix_out
     - 6,203
     - 119,235
   * - load_unit
     - 3,025
     - 42,502
   * - accumulator lanes (4)
     - 2,610
     - 68,160
   * - steer_mem
     - 2,134
     - 55,049
   * - frame_seq, csr, ahb_bridge, reset_ctrl
     - 1,999
     - 36,653

Floorplan
---------

At 56% utilization (synthesized cell area over the core less the SRAMs and their 10 um halos)
the die is 6280.8 x 1217.2 um, 7.645 mm2, with an aspect ratio of 5.2. Both break the
specification's outline of 7 mm2 and about 4:1. The floorplan check passes every other item:
SRAM orientations and halos, keep-outs, pin edges, signal layers and the eight scan chains
(3,456 to 3,457 flops, chain 7 headed by the 109 fabric flops behind its lockup latch).

The factor band and the band between the steering SRAMs cannot hold their units at the placement
density of 68% (94% and 79 to 81% would be needed), so those units got no region and were placed
freely.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - run time
   * - synthesis
     - +0.22 (estimate)
     -
     -
     - 16 s
   * - floorplan
     -
     -
     -
     - 10 s
   * - placement
     - +0.619
     - 0
     - -0.007
     - 46 s
   * - clock tree
     - +0.354
     - 0
     - +0.050
     - 34 s
   * - global route
     - +0.229
     - 0
     - -0.087
     - 8 s

Placement models the early SRAM clock as a latency of -0.7 ns on every SRAM clock pin. After
the tree that latency is gone and the SRAM clock pins are on the tree builder's own macro
branches. The worst paths were::

   placement     +0.619  g_lane[4].u_solve_lane.sb_slot_out[0] -> g_lane[4].u_solve_lane.a1_sum[22]
   clock tree    +0.354  g_acc[1].u_acc_lane.u_im_mem.u_macro (A_DOUT) -> g_acc[1].u_acc_lane.u_im_mem.rd_data[6]
   global route  +0.229  pix_ready (input, 3.5 ns) -> u_pix_out.pix_data[17]
   global route  -0.087  hold, u_pix_out.pix_data[33] -> pix_data[33] (output, -min 0)

No RTL path fails at placement or global route. The SRAM read path is the tightest after the
tree (+0.354 ns), as planned. The hold misses at global route are the pixel outputs against the
mean clock arrival, which the repair after global routing is to pad.

Congestion
----------

Global routing left 3,087 tracks of overflow on 1,985 gcell edges, 2,159 of them on Metal3 and
871 on Metal5, and 0.8% of the die above 100%. The tightest area is in the input strip
((100.8, 475.2) to (129.6, 504.0) um, 114%), where snap_in's 18,400 cells and the buses to the
four accumulator channels meet::

   Layer         Resource        Demand        Usage (%)
   Metal2          506162        233952           46.22%
   Metal3          884274        404524           45.75%
   Metal4         1224664        436573           35.65%
   Metal5         1943669        538335           27.70%

Open
----

* The outline misses the specification's 7 mm2 and 4:1, because the design is twice the
  planned size. The solver lane (about 23,000 cells against 12,000) and chol_unit (35,500
  against about 12,000 with load_unit) are the units to shrink.
* The early SRAM clock is modelled only before the tree.
* 352 SRAM output pins break a max_capacitance of 6.4e-14 pF in the flow platform's
  single-port SRAM Liberty, a unit slip. They are listed for sign-off as macro pins.
* Detailed routing, extraction and sign-off timing were not run.
