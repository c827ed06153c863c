143 MHz speed grade: closure and sign-off
=========================================

The figures below come from the release run of commit ``2cd4bf4`` (runs/release_1_2.rst),
which built the grade from an empty folder in a fresh clone, and whose layouts the release run
of ``a0fbc04`` rebuilt byte for byte: its base revision is byte for
byte trial run 11 (runs/speed_grade_trial.rst), and its ECO revision byte for byte the ECO of
run 11 with the scan_en round. The base revision is configuration capon143, frozen against the
130 MHz base layout of record for the drop-in; the ECO revision is capon143-eco, frozen against
the grade's own routed base. Both gave SIGNOFF PASS with the release bars in the run of
``a0fbc04``.

.. image:: capon143_routed.png

Closure steps
-------------

Each row times the stage's saved database afresh with ``make GRADE=143 stage-figures``
(scripts/stage_figures.tcl), run on build/flow143i, whose DEFs have the release build's
SHA-256 (94e5e078... base, c9c4e217... ECO): placement estimates up to the clock tree, the
global routes kept in the database after global route, the flow's extraction once routed.
Setup is the worst of every scene and TNS at the slow corner, hold the worse of the slow and
fast corners, in both modes. Transition is the pin with the least slack against its limit at
the slow corner; SRAM pins have the kit's lower limits. Cell area leaves out the SRAMs and
fill, and utilization is over the free core of the outline of record (4,304,340 um2). Power
here is the timer's vectorless estimate at the slow corner with its default activity, which
compares steps and is not the block's power: the sign-off command's workload power is in the
last rows. The ECO row is timed with the ECO constraints (60 ps of hold uncertainty, 0.75 ns
of transition).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - least transition slack: slew / limit (ns), pin
     - hold cells (um2)
     - cell area (um2)
     - utilization
     - power, vectorless (mW)
   * - synthesis
     - 
     - 
     - 
     - 
     - 2,438,115
     - 56.6%
     - 
   * - placement, scan stitched
     - +0.044 / 0
     - -0.651
     - 1.283 / 1.2, a scan data input in snap_in
     - 288
     - 2,969,922
     - 69.0%
     - 424.0
   * - clock tree, SRAM gates steered, repair
     - +0.007 / 0
     - -0.025
     - 0.304 / 0.595, a covariance SRAM's B_DIN
     - 6,675
     - 3,094,194
     - 71.9%
     - 797.0
   * - global route, repair, scan_en repaired with its case analysis lifted
     - +0.145 / 0
     - +0.092
     - 0.633 / 0.75, a covariance SRAM gate's clock input
     - 16,818
     - 3,114,147
     - 72.4%
     - 789.0
   * - detailed route, repair on extracted wires
     - +0.117 / 0
     - +0.111
     - 0.305 / 0.595, a covariance SRAM's B_ADDR
     - 42,352
     - 3,139,859
     - 72.9%
     - 787.0
   * - ECO: scan_en round, then repair
     - +0.117 / 0
     - +0.091 (60 ps)
     - 0.598 / 0.75, load_slew60003/A
     - 42,352
     - 3,140,407
     - 73.0%
     - 787.0

The stage reports that the flow wrote during the run read the clock tree at +0.003 / +0.008 ns
and global route at +0.144 / +0.100 ns, because they time the database before its last
legalization. The power estimate jumps at the clock tree, where the clock nets get their
loads. With the sign-off command's timing and its workload power (typical corner):

.. list-table::
   :header-rows: 1

   * - revision
     - setup WNS (ns)
     - hold WNS (ns)
     - worst data transition, slow (ns)
     - hold cells
     - cell area (um2)
     - power (mW)
   * - base
     - +0.0876
     - +0.1024
     - 1.089, rebuffer36705/A on the scan_en tree (limit 1.2)
     - 42,352 um2, 1.349%
     - 3,139,859
     - 127.37
   * - ECO
     - +0.0876
     - +0.0824 (60 ps)
     - 0.671, _205702_/A (limit 0.75)
     - 42,352 um2, 1.349%
     - 3,140,407
     - 127.38

Sign-off
--------

SIGNOFF PASS for capon143 with the release bars: 31 checks passed, rebuilt, levels and faults
not applicable; the record check compared every figure with runs/signoff.csv (setup
+0.0876 ns against the recorded +0.0271 ns, within 0.14 ns). The frozen check passed 4 of 4
against release 1.1's base layout of record. IR drop with the supply at the block's edges
(signoff/feed_edges.toml, 76 VDD and 78 VSS points) read 1.163% on VDD and 1.164% on VSS.

SIGNOFF PASS for capon143-eco with the release bars in the release run of ``a0fbc04`` (32
checks passed, rebuilt and levels not applicable). The frozen check passed 6 of 6 against the
grade's own routed base, with 42 cells added, 92 resized, 118 moved and 529 nets rerouted:
0.114% of the 220,496 placed instances, against the goal of 3%. The faults check saw the
project's ECO target check fail on both planted faults (hold uncertainty, max transition).
IR drop with the edge feed read 1.163% on VDD and 1.164% on VSS. In the release run of
``2cd4bf4``, which built the same layouts byte for byte, every check of capon143-eco passed
but record, because runs/signoff.csv lacked the goal figure eco_changed_pct (the figure
checks that wrote the grade's rows had left out the frozen check); commit ``a0fbc04`` adds
it.

Worst paths at sign-off
-----------------------

Base revision, functional mode:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - path
   * - setup, slow
     - +0.0876
     - u_ahb_bridge.hs_addr[15] (hclk) to u_csr.stv_wdata[29]: the held AHB request into the
       core, bounded by set_max_delay at one core period; the path carries four delay cells
       (2.4 ns) that hold repair added for the bound's other side
   * - setup, slow, between clk registers
     - +0.1032
     - solver lane 2, sb_slot_out[2] to a1_sum[22]
   * - setup, slow, SRAM read
     - +0.1094
     - steering SRAM 0 A_DOUT to rd_data[56]
   * - hold, fast
     - +0.1024
     - hresetn to u_ahb_bridge.settle[0] (removal)
   * - hold, fast, between clk registers
     - +0.1293
     - solver lane 4 prod_rr[5] to lane 5 sb_par_out
   * - hold, slow
     - +0.3134
     - steering SRAM 1 bm_q[8] to the SRAM's input

ECO revision: setup is the same path at +0.0876 ns; hold at 60 ps of uncertainty is
+0.0824 ns at the fast corner (hresetn to u_ahb_bridge.settle[0], removal) and +0.1093 ns
between clk registers (the same lane 4 to lane 5 path), +0.2933 ns at the slow corner.

Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - revision
     - flow setup WNS
     - sign-off setup WNS
     - flow hold WNS
     - sign-off hold WNS
   * - base
     - +0.117
     - +0.088
     - +0.111
     - +0.102
   * - ECO (60 ps hold uncertainty)
     - +0.117
     - +0.088
     - +0.090
     - +0.082

Sign-off reads setup about 0.03 ns below the flow here. The worst setup path at sign-off is
a clock-domain crossing bounded by set_max_delay, which the flow times the same way.

SRAM leads
----------

The own check ``sram-leads`` in the release run, at the slow corner on extracted clocks,
with the derates and the common path's pessimism given back:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead, base (ns)
     - read slack, base (ns)
   * - lane 0 real / imaginary
     - 1.120 / 0.912
     - +0.602 / +0.206
   * - lane 1 real / imaginary
     - 1.132 / 0.913
     - +0.468 / +0.244
   * - lane 2 real / imaginary
     - 0.909 / 1.184
     - +0.261 / +0.667
   * - lane 3 real / imaginary
     - 1.012 / 0.926
     - +0.318 / +0.262
   * - factor 0 / 1
     - 0.711 / 0.681
     - +0.782 / +0.744
   * - steering 0 / 1 / 2 / 3
     - 0.602 / 0.852 / 0.752 / 0.672
     - +0.104 / +0.352 / +0.305 / +0.238

The plan asks at least 0.55 ns for the covariance SRAMs and 0.35 ns for the steering SRAMs.
On the ECO revision every lead lies within 12 ps of the base's (0.916 to 1.195 ns
covariance, 0.602 to 0.853 ns steering, 0.681 and 0.711 ns factor), and every read slack
within 11 ps (the least +0.104 ns, steering SRAM 0).

Own checks
----------

Every own check passed on both revisions in the release run (``make GRADE=143 own-checks``
after each sign-off run):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - hold cells, under 2% of cell area
     - 5,056 cells, 42,352 um2, 1.349%
     - 5,056 cells, 42,352 um2, 1.349%
   * - utilization on the outline of record (free core 4,304,340 um2)
     - 56.64% at synthesis, 72.95% placed
     - 72.96% placed
   * - outline and aspect
     - 5328.48 x 1217.16 um as the base layout of record, aspect 4.378
     - the same
   * - scan shift, eight chains (gate-level simulation)
     - 2,513 to 2,514 flops a chain, 96 bits each, 0 wrong
     - the same
   * - clock slew at every tree pin, 0.75 ns
     - 0.475 ns slow, at lane 1's real covariance gate
     - 0.475 ns
   * - clock skew over the registers, 0.9 ns
     - 0.603 ns slow, 0.373 typical, 0.237 fast
     - 0.607, 0.376, 0.242 ns
   * - SRAM leads
     - 14 of 14 (above)
     - 14 of 14

The ECO's own frozen check (14 SRAMs, 0 differences), its equivalence proof against the base
netlist with scan_en held low (EQUIVALENT, exit 0), the ECO target check (60 ps of hold
uncertainty and 0.75 ns of transition in both modes) and ``make grade-rtl-equiv`` (three
chained proofs, each EQUIVALENT) passed in the same run.

Transition on the ECO revision
------------------------------

The sign-off command's electrical check on the ECO revision read the worst data pin at
0.671 ns (_205702_/A) at the slow corner against 0.75 ns, so no net lies within 5% of its
transition limit (0.7125 ns); at the typical and fast corners the worst pins, SRAM address
inputs, read 0.183 and 0.113 ns against the kit's 0.476 and 0.38 ns. The base revision's
worst data pin is 1.089 ns against its 1.2 ns, at rebuffer36705/A on the scan_en tree, which
the ECO's scan_en round repairs.

Run times
---------

The release run of ``a0fbc04`` took 124 min in all on 15 cores with eight threads: release
1.1's layouts of record and changed revisions rebuilt and compared in 30 min, the grade's flow
from synthesis to both revisions' GDS in 8 min, the base revision's sign-off 35 min (its RTL
check ended at 2,084 s) and its own checks, the ECO revision's sign-off 34 min (1,994 s) and its
own checks, and the ECO's checks and the grade's RTL proof 10 min. The run of ``2cd4bf4`` took
144 min for the same work. The stage figures took about 5 min, the ECO alone about 4 min.

What failed or went unchecked
-----------------------------

* The release run of ``2cd4bf4`` failed capon143-eco's record check on a missing row; the
  run of ``a0fbc04`` is the release (runs/release_1_2.rst).
* The base revision keeps 0.111 ns of transition margin on the scan_en tree (1.089 ns at
  rebuffer36705/A against 1.2 ns). Global route repaired scan_en to 0.6 ns on its estimates,
  and this net, a buf_1 (rebuffer62302) driving five inverters over about 700 um, met that
  target exactly there (0.601 ns, 0.08 pF of wire). Routed and extracted by the flow, the
  same net carries 0.14 pF of wire and reads 0.988 ns; sign-off's maximum RC reads 1.089 ns.
  The estimate priced this long net's wire at about 57% of its routed capacitance. Read with
  scan_en's case analysis lifted on trial run 11's global-route and final databases (a
  session outside the flow, not committed).
* Setup margin at sign-off is 88 ps, on the held AHB request's bound into the core, and
  103 ps between clk registers (solver lane 2). A later change to the solver lanes has little
  room at 7.0 ns.
* The power column of the closure table is a vectorless estimate, six times the workload
  power; only the sign-off rows give the block's power.
* The kit's extra-rule DRC table was not run on the grade's GDS (runs/release_1_2.rst).
* The locked reset sweep cannot fail at 7.0 ns without the later core-alive flag; the
  project's own ``make reset-bound`` does, outside the release run (runs/reset_bound.rst).
