143 MHz speed grade: trial at 7.0 ns
====================================

The grade was built with ``make GRADE=143`` in build/flow143 from design143.json
(design.json's RTL with CAPON_GRADE_143 and CAPON_ALIVE_LATE), flow/settings143.tcl and
constraints/capon143_func.sdc. Eleven runs from the same synthesis decided the grade's clock,
repair, scan and ECO settings. Each changed one cause found in the run before it, and runs 7
to 9 were built from an empty folder. Slack is at the slow
corner with 5% OCV and 230 ps of setup uncertainty, from the flow's own reports unless a row
names the sign-off command or the own checks.

Synthesis
---------

Synthesis at 7.0 ns maps adders by the timing that the constraints leave them, so the
accumulate and snapshot sums get wider carry networks without an RTL adder of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - 130 MHz (layout of record)
     - 143 MHz
   * - cells
     - 171,694
     - 174,051
   * - standard-cell area (own utilization check)
     - 2,425,953 um2
     - 2,438,115 um2 (+0.5%)
   * - utilization at synthesis, free core of the outline of record
     - 56.4%
     - 56.6%
   * - worst path at synthesis (ideal clocks)
     - 
     - -0.022 ns, steering read A_DOUT to rd_data, before any SRAM lead

The floorplan keeps the outline (5328.48 x 1217.16 um), the SRAM places and all 214 pins of
the 130 MHz base layout of record. The pins are copied from that layout's DEF, not placed
again.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS
     - clock tree WNS
     - global route WNS
     - routed WNS / TNS
     - routed hold
     - hold cells
   * - 1
     - covariance SRAMs on gates of their own, each gate moved up the tree to 0.85 ns of lead
       over its read registers
     - -1.581
     - +0.032
     - +0.142
     - +0.043 / 0
     - +0.132
     - 44,736 um2
   * - 2
     - repair's area price (area_per_period 10); a gate joins no trunk more than 300 um away
     - +0.068
     - -0.221
     - -0.214
     - -0.220 / -18.5
     - +0.140
     - 30,126 um2
   * - 3
     - reach 1,200 um, and no gate clock input over 0.3 ns of slew
     - +0.068
     - -0.115
     - +0.032
     - -0.081 / -4.0
     - +0.141
     - 30,228 um2
   * - 4
     - reach 2,500 um, and no load of the joined trunk over 0.45 ns
     - +0.068
     - +0.100
     - +0.153
     - +0.044 / 0
     - +0.140
     - 32,088 um2
   * - 5
     - lead raised to 1.0 ns
     - +0.068
     - -0.014
     - +0.120
     - +0.088 / 0
     - +0.140
     - 31,253 um2
   * - 6
     - trunk loads up to 0.55 ns
     - +0.068
     - +0.101
     - +0.137
     - +0.140 / 0
     - +0.130
     - 27,062 um2 after the final stage
   * - 7
     - the grade's own shift-mode constraints (rst_n bounded by 7.0 ns)
     - -0.005
     - +0.109
     - +0.210
     - +0.197 / 0
     - +0.128
     - 27,290 um2
   * - 8
     - no synchronizer's first stage before chain 7's lockup latch; the ECO locks the clock
       drivers
     - -0.160
     - +0.086
     - +0.000
     - +0.036 / 0
     - +0.138
     - 26,724 um2
   * - 9
     - lead raised to 1.1 ns, area priced at 30 per period
     - +0.044
     - +0.003
     - +0.145
     - +0.121 / 0
     - +0.122
     - 42,491 um2

   * - 10
     - scan_en's nets repaired at global route with its case analysis lifted
     - +0.044
     - +0.003
     - +0.145
     - +0.125 / 0
     - +0.116
     - 43,063 um2

   * - 11
     - scan_en repaired to half its limit
     - +0.044
     - +0.003
     - +0.144
     - +0.117 / 0
     - +0.111
     - 42,352 um2

Runs 10 and 11 differ from run 9 only from global route on. Run 11 is the grade's base layout,
and with the ECO's scan_en round below, the release run of ``2cd4bf4`` (runs/release_1_2.rst).

Causes and fixes
----------------

Run 1 placed two snapshot-input paths 1.58 ns short (snap_sop to u_snap_in.fill[4][37]),
where one a22oi_1 drove 0.149 pF at 1.94 ns of slew. Placement repair had stopped for area.
Its routed layout met the flow's timing at +0.043 ns, but the sign-off command read
-0.036 ns on two solver-lane endpoints (sb_slot_out to a1_sum in lane 0, 28 cells of logic),
and the router's repair reported that it stopped where 1% of the period cost 2.9% of area
with a third of the core free. Run 2 gave repair a higher price for slack, and the placed
paths met at +0.068 ns.

Run 1 also moved the gate of lane 2's imaginary covariance SRAM onto the tree's root net,
3.2 mm from its driver, and the gate's clock input read 1.25 ns of slew at sign-off (1.50 ns
in the own clock-slew check, against 0.75 ns). Runs 2 to 4 bounded the move. A bound on
distance alone (300 um) held lanes 0, 2 and 3 at 0.43 to 0.69 ns of lead, because the leaf
buffers of those lanes have their parents 1.5 to 2 mm away, and their reads missed by up to
0.22 ns. Bounding the slew of every load of the joined trunk instead let each gate climb as
far as the edges allow. Run 4 gave 0.85 to 0.94 ns on estimated wires and +0.044 ns at
route, on lane 1's reads. Run 5 steered to 1.0 ns, and run 6 let the trunks carry 0.55 ns,
which brought lane 2 from 0.65 to 0.90 ns.

Run 6's base layout was signed off for the first time, and the sign-off command's constraint
check failed the shift mode's bound on rst_n, 7.692 ns against the grade's 7.0 ns. The grade
got shift constraints of its own (constraints/capon143_shift.sdc), and run 7 rebuilt it from an
empty folder with them. Its sign-off run, stopped before the decks, read setup at +0.0645 ns
(solver lane 2, sb_slot_out to a1_sum) against the flow's +0.197 ns, and passed every check
that ended but crossings: the location stitch had put the bridge's core-alive synchronizer's
first stage (u_ahb_bridge.u_alive_sync.meta) last among chain 7's fabric flops, so it fed the
lockup latch. Its ECO revision failed the frozen clock tree, because the repair's detailed
placement moved the clock buffer clkbuf_3_4__f__001002_ by 0.48 um. Run 8 swaps such a flop
with the one before it and locks the clock drivers during the ECO's repair. Its new placement
routed at only +0.036 ns, on a lane 0 covariance read whose gate the steering had left at
0.73 ns, and the router's repair again stopped for area. Run 9 steers to 1.1 ns and prices
area at 30, and routes at +0.121 ns on a steering read, with every covariance read at +0.212 ns
or more. The lead costs hold cells at the SRAM inputs, 42,491 um2 against 26,724 um2 in run 8.

Run 9's base revision then failed the sign-off command's electrical check in a release run:
one branch of scan_en, a buf_1 (rebuffer36959) driving nine scan-enable pins over 1.3 mm in
covariance lane 2, reached 2.025 ns against 1.2 ns. scan_en is held by case analysis in both
modes, so the flow's repair never sees its slew. Lifted in a session on run 9's global-route
database, the case analysis showed the branch at 1.82 ns, and one repair_design cleared every
slew violation. Run 10 does that in the global-route stage and reads the constraints again
afterwards; it added 611 buffers in 604 nets. The release run of run 10 still found 25
scan-enable pins in covariance lane 3 at up to 1.361 ns once extracted, since the repair had
met 1.2 ns on global-route estimates. Run 11 repairs scan_en to half the limit, which also
leaves room for the ECO revision's 0.75 ns.

Run 11's base revision then passed the sign-off command's electrical and slack checks
(setup +0.088 ns, hold +0.102 ns), but its ECO revision failed the 0.75 ns transition limit on
93 pins of the scan_en tree, worst 1.089 ns at rebuffer36705/A, because the ECO's own repair
also runs under scan_en's case analysis. The ECO (eco/eco.tcl, with eco_repair_scan_enable in
flow/settings143.tcl) now gives scan_en's nets one routed round of their own with the case
analysis lifted, ahead of its repair, and reads the constraints again after it. On run 11's
base the round found 128 slew violations at the ECO's repair target (0.6 ns on the flow's
extraction), resized 92 cells and added 42 buffers, and the ECO's repair after it changed
nothing. On that ECO revision (build/flow143i, a copy of run 11's base) the sign-off command's
electrical check passed at 0.75 ns with the worst pin at 0.671 ns (_205702_/A), slack at setup
+0.088 ns and hold +0.082 ns at 60 ps, and frozen 6 of 6 (42 cells added, 92 resized, 118
moved, 529 nets rerouted), in one run with ``--only electrical,slack,frozen``.

Worst paths by cause
--------------------

Worst setup slack of each cause in run 9's routed layout, from ``make GRADE=143 path-causes``
(scripts/path_causes.tcl) on the own checks' slow-corner extraction, which scales the
extracted resistance and capacitance by 17% and reads long logic paths about 0.3 ns worse than
the flow's extraction. The plan's estimates were for the same logic at 7.0 ns without the
grade's changes.

.. list-table::
   :header-rows: 1

   * - cause
     - plan's estimate
     - run 9
     - worst path
   * - covariance read
     - short below 0.55 ns of lead
     - +0.233
     - lane 0 imaginary SRAM A_DOUT[20] to rd_data[20]
   * - accumulate adder
     - about -0.53
     - +0.453
     - lane 2 entry_first[2] to the real SRAM's b_din[31]
   * - snapshot sums
     - about -0.46
     - +0.162
     - opnd_diag to sum_re[2][22]
   * - steering read
     - needs 0.35 ns of lead
     - +0.099
     - steering SRAM 0 A_DOUT[56] to rd_data[56]
   * - factor read
     - no lead needed
     - +0.765
     - factor SRAM 0 A_DOUT[36] to rd_data[36]
   * - enables of the covariance SRAMs' gates
     - about 1 ns less than before
     - +1.996
     - u_load_unit.rd_en_2 to lane 2's imaginary SRAM gate
   * - snapshot inputs
     - 3.9 ns inside
     - +0.086
     - snap_sop to u_snap_in.fill[1][18]
   * - pixel outputs
     - 3.5 ns inside
     - +2.125
     - pix_data[25] register to its port
   * - solver lanes
     - 
     - -0.093
     - lane 0 sb_slot_out[1] to a1_sum[25], 28 cells
   * - factorization
     - 
     - +0.235
     - tag_parity[8] to the reciprocal square root's lead[0]

The solver lanes' path from the slot register to a1_sum is the grade's critical logic. The
flow's extraction puts it at +0.215 ns and the sign-off command's between the two (run 7:
+0.0645 ns at sign-off).

SRAM leads
----------

Lead of each SRAM over its own read registers in run 9, at the slow corner on the own checks'
extraction, as the setup check counts it: the capture clock's arrival at the read register
less the SRAM clock's, both derated, with the common path's pessimism given back
(``make GRADE=143 sram-leads``). The plan asks at least 0.55 ns for the covariance SRAMs and
0.35 ns for the steering SRAMs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead (ns)
     - read slack (ns)
   * - lane 0 real / imaginary
     - 1.115 / 0.906
     - +0.601 / +0.233
   * - lane 1 real / imaginary
     - 1.134 / 0.918
     - +0.460 / +0.247
   * - lane 2 real / imaginary
     - 0.919 / 1.180
     - +0.283 / +0.659
   * - lane 3 real / imaginary
     - 1.004 / 0.920
     - +0.319 / +0.240
   * - factor 0 / 1
     - 0.723 / 0.737
     - +0.765 / +0.874
   * - steering 0 / 1 / 2 / 3
     - 0.596 / 0.860 / 0.747 / 0.659
     - +0.099 / +0.382 / +0.300 / +0.223

The check failed as it must on the 130 MHz changed base layout timed at 7.0 ns: all eight
covariance reads missed (-0.092 to -0.291 ns), with leads of 0.58 to 0.77 ns.

What failed or went unchecked
-----------------------------

* The clock stage steers on estimated wires. Its figure for lane 2 in run 5 (0.65 ns) gave
  more routed slack than lane 1's 0.86 ns in run 4, so the estimate orders lanes poorly.
* The covariance SRAMs' gates have the slowest clock edges of the tree: 0.600 ns at the slow
  corner in run 6 and 0.471 ns in run 9 (lane 1's real SRAM), against the 0.75 ns limit.
* A make of the own checks rebuilt the layout stages in the working folder once, because the
  grade's settings had changed after the layout. That build was stopped and not used.
* Runs 5 and 6 started from run 4's placement, which their settings do not change. The
  release run builds the grade again from an empty folder (runs/speed_grade.rst).
