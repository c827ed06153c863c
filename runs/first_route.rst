First routed layout
===================

The design of the clean CI build (171,694 synthesized cells, the same RTL) was taken through
detailed routing and the final stage for the first time, with four changes to the flow that the
global-route figures of that build called for. Every stage ran on 8 threads.

Congestion
----------

The clean build left 1,104 tracks of overflow at global route. Its tightest gcell lay in the input
strip, but the congestion report puts almost all of the overflow in the two covariance channels
(x from 900 to 1,800 um, rows 200 to 400 um and 800 to 1,000 um), as horizontal congestion on
Metal3 and Metal5. The nets named there are the accumulator lanes' own SRAM pins and read data,
and cells of the factorization unit (the reciprocal square root's products and operands), which
the placer had spread into the channels because they were only 18% full with the lanes' adders.

The channels now carry a partial placement blockage of 35% that reaches 100 um past the
covariance block's east face, so only the accumulator lanes and a little else are placed there.
The input strip is sized at 45% instead of 56% and carries a blockage of 55%, which widens it
from 334 to 416 um and takes that area from the east band, so the die stays 5328.5 x 1217.2 um.
The legalizer treats a partial blockage as a full one (the first try moved cells by 269 um on
average and left the lanes' multipliers at -16.9 ns), so the blockages are removed once the
placer has spread the cells.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          403346        187058           46.38%             0 /  2 / 12
   Metal3          703384        325836           46.32%             2 /  0 / 11
   Metal4          973746        364509           37.43%             0 /  1 /  1
   Metal5         1642815        417317           25.40%             0 /  0 /  0
   Total          3723291       1294720           34.77%             2 /  3 / 24

The 24 tracks left are single tracks on the corners of the covariance block where the
channels open east (x from 1,480 to 1,900 um). The router cleared them.

Modes and hold
--------------

Every stage now times the shift mode (40 ns, scan_en and test_mode held at 1) beside the
functional one, in two scenes each at the slow and fast corners. Hold repair therefore sees the
scan chains (Q to SCD), the lockup latch and the shift-mode paths from hclk to clk registers, which
missed by up to 0.68 ns in shift mode after the tree because the hclk tree is about 1 ns shorter
than the clk tree. Hold is repaired to a margin of 0.1 ns after the tree, on global routes with
the port paths included, and again on extracted wires after detailed routing.

SRAM clocks
-----------

The tree builder gives each SRAM a leaf buffer of its own. After the tree the flow moves each leaf
up past plain buffers, never past a clock gate, to the level at which its SRAM comes nearest to
0.7 ns before the registers' mean arrival at the slow corner. On the routed and extracted
layout the SRAM clock pins lead the registers' mean of 1.900 ns by:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - lead (ns)
   * - covariance, lanes 0, 1 and 3
     - 0.47 to 0.57
   * - covariance, lane 2
     - 0.29 to 0.30
   * - factor
     - 0.85 to 0.89
   * - steering
     - 0.82 to 0.89

The covariance SRAMs sit behind their lane's clock gate, which bounds how early they can be
taken, and their lead over the lane's own registers is smaller still (0.15 ns in lane 2). Their
inputs are padded for hold instead. The flow judges the lead on estimated wires, which give the
clock about 15% more delay than extraction finds.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - hold buffers (um2)
     - time
   * - placement (before)
     - +0.616
     - 0
     - -0.004
     -
     -
     -
     - 53 s
   * - placement
     - +0.473
     - 0
     - -0.669
     -
     -
     - 230
     - 90 s
   * - clock tree (before)
     - +0.320
     - 0
     - +0.050
     -
     -
     -
     - 32 s
   * - clock tree
     - +0.095
     - 0
     - +0.100
     -
     -
     - 12,723
     - 150 s
   * - global route (before)
     - +0.325
     - 0
     - -0.125
     - 1,104
     -
     -
     - 10 s
   * - global route
     - +0.311
     - 0
     - +0.100
     - 24
     -
     - 18,452
     - 75 s
   * - detailed route, before repair
     - +0.343
     - 0
     - +0.026
     - 0
     - 0
     - 18,452
     - 40 s
   * - detailed route
     - +0.343
     - 0
     - +0.123
     - 0
     - 0
     - 40,980
     - 62 s

Rows marked "before" are the clean CI build. Hold at placement is not repaired, and its figure
now includes the shift mode. Slack is the worst over both modes and both corners. The router
needed eight passes and its antenna repair (33 violations on global routes, then 277 and 25
cured by jumpers and 36 diodes), and left no violation, no unrouted net and no wiring fault.

The hold repair on extracted wires added 3,082 buffers to bring the worst hold slack from
+0.026 to the 0.1 ns margin. All 4,820 hold buffers take 40,980 um2, 1.7% of the synthesized
cell area of 2.43 mm2 and under the specification's 2%. The final stage placed 167,450 fill
cells, and the GDS merge took 20 s.

A second run added three fixes that the first sign-off run asked for (see the sign-off record):
every tied pin gets its own tie cell before the first placement, every switching port gets a
buffer, and the GDS takes the cells' and SRAMs' own layouts. It placed 21,344 tie cells (about
110,000 um2) and ended with:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - hold buffers (um2)
   * - placement
     - +0.473
     - 0
     - -0.669
     -
     -
     - 147
   * - clock tree
     - +0.025
     - 0
     - +0.100
     -
     -
     - 6,933
   * - global route
     - +0.392
     - 0
     - +0.100
     - 11
     -
     - 8,912
   * - detailed route
     - +0.356
     - 0
     - +0.122
     - 0
     - 0
     - 30,925

The flow from placement to routing took 5 minutes 37 seconds, and the final stage with the GDS
merge 45 seconds.

A third run, with the scan outputs' constant drivers removed at stitching, routed at +0.229 ns
setup and +0.133 ns hold with no router violation and 4,151 hold buffers (33,906 um2). Both
equivalence proofs of its routed netlist against the RTL ended EQUIVALENT. It has not been
through the final stage or sign-off.

Open
----

* The hold margin of 0.1 ns is kept on every endpoint, although only the SRAM inputs need it,
  which roughly doubles the hold-buffer area after routing.
* The lead of the covariance SRAMs (0.29 to 0.57 ns) is short of the plan's 0.7 ns.
