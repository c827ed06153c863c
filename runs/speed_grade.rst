143 MHz speed grade: closure and sign-off
=========================================

The figures below are those of trial run 9 (runs/speed_grade_trial.rst), which the release
runs of ``09bd050`` and ``bee7c9d`` rebuilt byte for byte from an empty folder. Run 10 adds only
the repair of scan_en's nets at global route, and its sign-off is the running release run
(runs/release_1_2.rst). The base revision is configuration capon143,
frozen against the 130 MHz base layout of record for the drop-in; the ECO revision is
capon143-eco, frozen against the grade's own routed base.

.. image:: capon143_routed.png

Closure steps
-------------

Figures from the flow's own reports at the slow corner (setup, and the worse hold of the slow
and fast corners) on estimated wires before routing and the flow's extraction after it,
the hold-cell area from the flow, and cell area without the SRAMs. Utilization is over the
free core of the outline of record (4,304,340 um2). The ECO row is timed with the ECO
constraints (60 ps of hold uncertainty, 0.75 ns of transition).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - hold cells (um2)
     - cell area (um2)
     - utilization
   * - synthesis
     - 
     - 
     - 
     - 2,438,115
     - 56.6%
   * - placement, scan stitched
     - +0.044 / 0
     - -0.651
     - 288
     - 2,969,922
     - 69.0%
   * - clock tree, SRAM gates steered, repair
     - +0.003 / 0
     - +0.008
     - 6,675
     - 3,094,194
     - 71.9%
   * - global route, repair
     - +0.145 / 0
     - +0.098
     - 17,219
     - 3,105,042
     - 72.1%
   * - detailed route, repair on extracted wires
     - +0.121 / 0
     - +0.122
     - 42,491
     - 3,130,355
     - 72.7%
   * - ECO
     - +0.127 / 0
     - +0.102 (60 ps)
     - 42,491
     - 3,131,365
     - 72.7%

Sign-off
--------

The base revision of run 9 passed every check of the sign-off command that ran in the release
run of ``bee7c9d`` up to the electrical check, which failed on a scan_en branch at 2.025 ns
against 1.2 ns (318 pins). Slack (42 of 42), corners and frozen passed after it. Run 10
repairs that branch.

Flow and sign-off
-----------------

The flow's last report and the sign-off command's timing of the same layouts, setup at the
slow corner and hold at the worse corner:

.. list-table::
   :header-rows: 1

   * - revision
     - flow setup WNS
     - sign-off setup WNS
     - flow hold WNS
     - sign-off hold WNS
   * - base
     - +0.121
     - +0.027
     - +0.122
     - +0.104
   * - ECO (60 ps hold uncertainty)
     - +0.127
     - +0.027
     - +0.102
     - +0.084

Sign-off reads setup 0.09 to 0.10 ns below the flow here, within the 0.15 ns margin that the
routed repair aims at but does not reach at 7.0 ns (runs/speed_grade_trial.rst).

SRAM leads
----------

The own check ``sram-leads`` on both revisions, at the slow corner on extracted clocks, with
the derates and the common path's pessimism given back:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - lead (ns)
     - worst read slack (ns)
     - least lead asked
   * - covariance (8)
     - 0.906 to 1.180
     - +0.233
     - 0.55
   * - steering (4)
     - 0.596 to 0.860
     - +0.099 (base), +0.106 (ECO)
     - 0.35
   * - factor (2)
     - 0.723 and 0.737
     - +0.765
     - none

The ECO leaves every SRAM's lead as in the base, within 1 ps.

Transition on the ECO revision
------------------------------

On run 7's ECO revision the electrical check passed at 0.75 ns with the worst data pin at
0.697 ns (rebuffer64057/A), so no net lay within 5% of the limit (0.7125 ns). Run 9's and
run 10's ECO revisions are judged in the release run.

What failed or went unchecked
-----------------------------

* Trial run 11, the layout for the next release run, passes the sign-off command's electrical
  and slack checks on its base revision (setup +0.088 ns, hold +0.102 ns) and frozen and slack
  on its ECO revision (+0.093 ns, +0.082 ns at 60 ps), but the ECO revision fails 0.75 ns on 93
  pins of the scan_en tree (worst 1.089 ns), which the ECO's repair does not see under case
  analysis.
* The grade's setup margin at sign-off is 27 ps, on a solver lane's path from its slot
  register to a1_sum, and the steering read of SRAM 0 is the worst SRAM read at +0.099 ns on the
  own extraction. A later change to the solver lanes has little room at 7.0 ns.
* The grade's own checks read the slow corner's parasitics scaled by 17%, which put the solver
  lane's path at -0.093 ns where the sign-off command reads +0.027 ns. The check that holds the
  specification is the sign-off command's; path-causes is a report, not a check.
* The locked reset sweep cannot fail at 7.0 ns without the later core-alive flag, and no
  committed test does (runs/reset_bound.rst).
* The kit's extra-rule DRC table was not run on the grade's GDS (runs/release_1_2.rst).
