Supply feed at the block's edges
================================

The block's supply pins are its TopMetal2 straps, and release 1.1's sign-off
fed each rail over the whole length of those straps. In the SoC the supply can
only enter where the SoC's grid meets the block's straps at the block's edges,
so the static drop was read again with the feed points there, and every
sign-off now feeds the TopMetal2 strap ends alone ("Sign-off on the TopMetal2
ends" below).
scripts/feed_points.py writes the feed points from a routed DEF (``make -f
mk/feed.mk feed-points``, from the base layout of record):

.. list-table::
   :header-rows: 1

   * - feed
     - file
     - points per rail
   * - edges: TopMetal2 ends on the west and east edges, TopMetal1 ends on
       the north and south edges
     - signoff/feed_edges.toml
     - 32 on TopMetal2, and 44 (VDD) or 46 (VSS) on TopMetal1
   * - TopMetal2 ends on the west and east edges alone
     - signoff/feed_tm2.toml
     - 32

Each point lies on the strap's centre line, half a strap width inside the
strap's end. The TopMetal2 straps end 3.84 um inside the west and east die
edges. Only 22 of the 70 VDD TopMetal1 straps and 23 of the 71 VSS ones reach
the north and south edges (within 6.93 um). The other 48 of each rail lie over
the SRAM columns, where the grid generator trims each strap to its last via,
and end 14 to 65 um inside the edge. The generator gives them no feed point,
since no neighbour's strap can meet them, and it prints their count and
distance. It exits with an error and writes nothing when a rail has no strap
reaching one of the edges that its feed needs::

   $ python3 scripts/feed_points.py tests/cases/feed/no_topmetal1.def --feed edges -o /tmp/bad.toml
   feed_points: VDD: no TopMetal1 strap reaches the south edge
   exit 1

Grid of the two speed grades
----------------------------

The supply wiring (SPECIALNETS) of release 1.1's base layout of record, its
changed base revision, the release 1.0 layout rebuilt below and the 143 MHz
grade's first routed layout (build/flow143/final.def of 08:25, MD5 6ea21996)
is the same text, line for line, and the generator wrote the same feed points
from each. So is the grade's routed layout of 09:45 (MD5 70d693d5). One pair
of feed files therefore serves both grades.

Drop by rail and feed
---------------------

Each analysis ran ``signoff run CONFIG --only power,ir`` with the workload's
power at the typical corner (1.2 V), one at a time, with its own output
folder:

.. list-table::
   :header-rows: 1

   * - layout
     - feed
     - configuration, output folder
     - power
     - VDD
     - VSS
   * - release 1.1, changed base revision
     - whole TopMetal2 straps (sign-off)
     - capon-change, release build
     - 117.0 mW
     - 0.108%
     - 0.099%
   * - release 1.1, changed base revision
     - edges
     - capon-change-feed-edges, /var/cache/feed/edges
     - 117.0 mW
     - 1.071%, 12.8 mV
     - 1.061%, 12.7 mV
   * - release 1.1, changed base revision
     - TopMetal2 ends
     - capon-change-feed-tm2, /var/cache/feed/tm2
     - 117.0 mW
     - 1.643%, 19.7 mV
     - 1.617%, 19.4 mV
   * - 143 MHz grade, first routed layout
     - TopMetal2 ends
     - capon143-feed-tm2, /var/cache/feed/grade_tm2
     - 127.1 mW
     - 1.818%, 21.8 mV
     - 1.807%, 21.7 mV
   * - 143 MHz grade, base revision of release 1.2
     - edges (sign-off)
     - capon143, release build of ``2cd4bf4``
     - 127.4 mW
     - 1.163%, 14.0 mV
     - 1.164%, 14.0 mV
   * - 143 MHz grade, ECO revision of release 1.2
     - edges (sign-off)
     - capon143-eco, release build of ``2cd4bf4``
     - 127.4 mW
     - 1.163%, 14.0 mV
     - 1.164%, 14.0 mV

Every feed meets the specification's 3% on both rails. The worst points lie
at the middle of the strip (x 2,500 to 2,980 um), as the report lines show::

   capon-change-feed-edges  drop/VDD 1.0705 % (at most 3), 12.8 mV at g_lane[1].u_solve_lane.sb_fac_out[39]$_DFF_P_ (2523.41, 416.291)
   capon-change-feed-tm2    drop/VDD 1.6432 % (at most 3), 19.7 mV at _251185_ (2980.68, 793.495)
   capon143-feed-tm2        drop/VDD 1.818 % (at most 3), 21.8 mV at _257516_ (2937.6, 537.18)

The worst VDD drop along the strip, in 400 um bins of the voltage files
(ir/VDD.voltage.csv), shows where the TopMetal1 feed helps:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0
     - 800
     - 1,600
     - 2,400
     - 3,200
     - 4,000
     - 4,800
     - 5,200
   * - edges (mV)
     - 3.2
     - 7.2
     - 11.7
     - 12.8
     - 11.6
     - 8.0
     - 3.8
     - 2.5
   * - TopMetal2 ends (mV)
     - 5.3
     - 11.0
     - 17.3
     - 19.6
     - 19.5
     - 16.9
     - 10.4
     - 6.1

The TopMetal1 straps that reach the edges lie west of x = 400 um and east of
x = 4,062 um, so over the SRAM columns the edge feed still reaches the cells
only along the TopMetal2 straps, and it takes a third off the worst drop
rather than most of it. The plan's estimate for the TopMetal2 ends alone,
about 30 mV at 129 mW, treated the 16 straps of a rail (35.1 ohm each at the
kit's 0.0145 ohm a square) as the only path along the strip, with the current
spread evenly. The analysis reads 21.8 mV at 127 mW, because the cell rails
and the SRAM straps on Metal5 carry part of the current along the strip, and
the SRAM columns draw little.

The SoC's own drop up to the strap ends adds to these figures. With the
TopMetal2 ends alone the grade leaves 1.18 points of the 3% for the SoC's
grid, and release 1.1 leaves 1.36 points.

Sign-off on the TopMetal2 ends
------------------------------

Since commit e859c2d every sign-off configuration feeds each rail at the 32
TopMetal2 strap ends alone (signoff/feed_tm2.toml). The sign-offs before it
fed the grade and the low-power revision at the edges as well (TopMetal1 ends
on the north and south edges, which are not pins), and release 1.1's
revisions along the whole length of every TopMetal2 strap, so their figures
(0.108% / 0.099% for release 1.1, 1.163% / 1.164% for the grade, 0.856% for
the low-power revision) rested on feeds that the SoC cannot make. The edge
feed file and the three analysis configurations above were removed.

scripts/feed_points.py, run on the final and ECO DEF of release 1.1's layouts
of record, of the grade and of the low-power revision, wrote the same 64
points as signoff/feed_tm2.toml for each, so one file serves every revision.
A layout that ``make signoff`` does not sign off again, because it is byte for
byte the one signed off, is judged on its power and IR checks alone
(``signoff run --only power,ir``, an output folder of its own, base and ECO
side by side).

.. list-table::
   :header-rows: 1

   * - layout
     - configuration, run
     - power
     - VDD
     - VSS
     - worst VDD point
   * - release 1.1, base layout of record
     - capon, working build of e859c2d and release run of 2508d51
     - 117.02 mW
     - 1.6432%, 19.7 mV
     - 1.6173%, 19.4 mV
     - clkbuf_7_0_0_clk (2973.84, 794.31)
   * - release 1.1, ECO layout of record
     - capon-eco, release run of 2508d51
     - 117.02 mW
     - 1.6434%, 19.7 mV
     - 1.6174%, 19.4 mV
     - _251185_ (2980.68, 793.50)
   * - release 1.1, changed base revision
     - capon-change, release run of 2508d51
     - 117.02 mW
     - 1.6432%, 19.7 mV
     - 1.6173%, 19.4 mV
     - _251185_ (2980.68, 793.50)
   * - release 1.1, changed ECO revision
     - capon-eco-change, release run of 2508d51
     - 117.02 mW
     - 1.6434%, 19.7 mV
     - 1.6174%, 19.4 mV
     - _251185_ (2980.68, 793.50)
   * - release 1.2, 143 MHz base
     - capon143, working build of e859c2d and release run of 2508d51
     - 127.37 mW
     - 1.7938%, 21.5 mV
     - 1.7677%, 21.2 mV
     - clkbuf_9_33__f_clk (3250.54, 680.89)
   * - release 1.2, 143 MHz ECO
     - capon143-eco, working build of e859c2d and release run of 2508d51
     - 127.38 mW
     - 1.7938%, 21.5 mV
     - 1.7677%, 21.2 mV
     - clkbuf_9_33__f_clk (3250.54, 680.89)
   * - low-power base
     - capon-lp, working build of e859c2d and release run of 2508d51
     - 92.40 mW
     - 1.3796%, 16.6 mV
     - 1.3692%, 16.4 mV
     - _204904_ (3116.03, 710.95)
   * - low-power ECO
     - capon-lp-eco, working build of e859c2d and release run of 2508d51
     - 92.40 mW
     - 1.3797%, 16.6 mV
     - 1.3692%, 16.4 mV
     - _204904_ (3116.03, 710.95)

Every layout was rebuilt from its committed files in this session and was
byte for byte the one signed off (runs/layouts_of_record.sha256,
runs/changed_revisions.sha256, runs/grade_layouts.sha256, and the low-power
GDS of runs/handoff_lp_working.sha256). Each report notes "static, with ideal
supplies: VDD at the 32 points of power.sources; VSS at the 32 points of
power.sources". Every figure lies under 3%, so nothing is pending. The grade
leaves the SoC's grid the least, 1.20 points of the 3%, against 1.35 for
release 1.1 and 1.62 for the low-power revision. capon, both grade revisions and both
low-power revisions gave the same figures to the last digit in both runs.

A run took 15 to 20 min for power and 27 to 33 min for IR at 8 threads with a
second run beside it (4 threads with three beside it in the working build),
and 2.7 GB at most.

Release 1.0 and release 1.1
---------------------------

Release 1.0's sign-off read 0.47% on VDD and 0.10% on VSS (runs/clean_signoff.rst),
and release 1.1's reads 0.108% and 0.099%, with the same grid and the same
feed (the whole TopMetal2 straps).

The cause is the placement of two clock buffers, not the grid, the feed or
the tool. The release 1.0 layout was rebuilt at commit ``85c147f`` (``make
final THREADS=8`` in a clone, /var/cache/feed/r10), and its final DEF had the
MD5 sum 870814f4..., that of the layout signed off in release 1.0. Its supply
wiring is the same, line for line, as release 1.1's. The sign-off command of
this machine (version 1.6d, which gave release 1.1's 0.108%) read it again
with its own configuration (``--only power,ir``, /var/cache/feed/r10_pins)::

   drop/VDD 0.46917 % (at most 3), 5.63 mV at _218041_ (406.67, 785.908)
   drop/VSS 0.10458 % (at most 3), 1.26 mV at _169422_ (2859.95, 358.852)

Only 32 VDD pins lie more than 2 mV down, all on one Metal1 rail (y = 786.24
um) in the west band, between x = 378 and 420 um. West of the covariance
SRAMs the rows end at x = 419.52 um, at the SRAMs' halo. The last VDD
TopMetal1 strap that reaches this rail is at x = 357.64 um, since the next one
(x = 433.24 um) lies over the SRAM column, so the last 62 um of each VDD rail
there hang from a single via stack. The last VSS strap is at x = 395.44 um, 24
um from the rows' end, which is why VSS stays at 0.10%. In release 1.0 the
two rows on that rail held the buffer clkbuf_6_23_0_clk (buf_16, 82.6 uW) at x
= 407.5 um and clkbuf_8_46__f_clk (buf_8, 18.8 uW), 121.7 uW in all, at the
far end of the stub. In release 1.1, placed afresh around the spare clusters,
the same stretch holds 41 cells of 5.5 uW and no clock buffer, and VDD reads
0.108% like VSS. The placement figures are from the DEF's components and the
power command's instances.tsv of each run.

Such a stub is a hazard of every layout of this floorplan, but even the
worst case seen is a sixth of the limit, so the grid stays as it is.

Not run
-------

* The whole-strap feed on release 1.1's changed base revision was not run
  again. Its figures and the worst point's place are not in the release
  record, so the place of release 1.1's worst VDD point is not known.
* The SoC's own grid: the figures above take each feed point as an ideal
  supply.
* Current density: the voltage and current files were read for the worst
  drop only.
