Runs
====

Each row is one run of the full-size flow from synthesis. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, in the functional mode, at the
last stage that the row names. Hold is the worse of the slow and fast corners. Area is the
standard-cell area without the SRAMs. Figures before routing rest on estimated parasitics, and
every SRAM figure rests on the kit's Liberty views.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - area (mm2)
   * - `Guides as regions <placement_guides.rst>`_
     - 232,595
     - placement
     - -10.374
     - -4875
     - -0.019
     - not run
     - not run
     - 4.26
   * - `First full-size placement <first_placement.rst>`_, placement
     - 207,844
     - placement
     - +0.619
     - 0
     - -0.007
     - not run
     - not run
     - 3.57
   * - `First full-size placement <first_placement.rst>`_, clock tree
     - 207,844
     - clock tree
     - +0.354
     - 0
     - +0.050
     - not run
     - not run
     - 3.70
   * - `First full-size placement <first_placement.rst>`_, global route
     - 207,844
     - global route
     - +0.229
     - 0
     - -0.087
     - 3,087 on 1,985 edges
     - not run
     - 3.70

   * - `Clean CI build <clean_build.rst>`_, placement
     - 171,694
     - placement
     - +0.616
     - 0
     - -0.004
     - not run
     - not run
     - 2.81
   * - `Clean CI build <clean_build.rst>`_, clock tree
     - 171,694
     - clock tree
     - +0.320
     - 0
     - +0.050
     - not run
     - not run
     - 2.90
   * - `Clean CI build <clean_build.rst>`_, global route
     - 171,694
     - global route
     - +0.325
     - 0
     - -0.125
     - 1,104 on 889 edges
     - not run
     - 2.90
   * - `First routed layout <first_route.rst>`_, global route
     - 171,694
     - global route
     - +0.311
     - 0
     - +0.100
     - 24 on 22 edges
     - not run
     - 2.94
   * - `First routed layout <first_route.rst>`_, detailed route
     - 171,694
     - detailed route
     - +0.343
     - 0
     - +0.123
     - 0
     - 0
     - 2.97
   * - `First routed layout <first_route.rst>`_, with ties and port buffers
     - 171,694
     - detailed route
     - +0.356
     - 0
     - +0.122
     - 0
     - 0
     - 3.06
   * - `First routed layout <first_route.rst>`_, scan outputs fixed
     - 171,694
     - detailed route
     - +0.229
     - 0
     - +0.133
     - 0
     - 0
     - 3.06
   * - `First sign-off runs <first_signoff.rst>`_, first run
     - 171,694
     - sign-off
     - +0.337
     - 0
     - +0.105
     - 0
     - 0 (LEF abstracts)
     - 2.97
   * - `First sign-off runs <first_signoff.rst>`_, second run
     - 171,694
     - sign-off
     - +0.219
     - 0
     - +0.111
     - 0
     - 0
     - 3.06
   * - `Rebuilt layout and first ECO runs <rebuild_and_eco.rst>`_, global route
     - 171,694
     - global route
     - +0.266
     - 0
     - +0.100
     - 10 on 8 edges
     - not run
     - 3.04
   * - `Rebuilt layout and first ECO runs <rebuild_and_eco.rst>`_, routed repair alone
     - 171,694
     - detailed route
     - +0.264
     - 0
     - +0.011
     - 0
     - 0
     - 3.04
   * - `Rebuilt layout and first ECO runs <rebuild_and_eco.rst>`_, with the hold pass
     - 171,694
     - detailed route
     - +0.264
     - 0
     - +0.134
     - 0
     - 0
     - 3.06
   * - `Rebuilt layout and first ECO runs <rebuild_and_eco.rst>`_, ECO at 0.675 ns
     - 171,694
     - ECO, detailed route
     - +0.264
     - 0
     - +0.114 (60 ps)
     - 0
     - 0
     - 3.06
   * - `Rebuilt layout and first ECO runs <rebuild_and_eco.rst>`_, ECO at 0.6 ns
     - 171,694
     - ECO, detailed route
     - +0.264
     - 0
     - +0.114 (60 ps)
     - 0
     - 0
     - 3.07
   * - `Whole sign-off from a clean checkout <clean_signoff.rst>`_, base
     - 171,694
     - sign-off, SIGNOFF PASS
     - +0.161
     - 0
     - +0.122
     - 0
     - 0
     - 3.06
   * - `Whole sign-off from a clean checkout <clean_signoff.rst>`_, ECO
     - 171,694
     - sign-off, SIGNOFF PASS
     - +0.161
     - 0
     - +0.102 (60 ps)
     - 0
     - 0
     - 3.07
   * - `Release 1.0 <release_1_0.rst>`_, base
     - 171,694
     - sign-off, release bars, SIGNOFF PASS
     - +0.161
     - 0
     - +0.122
     - 10 on Metal2 at global route, 0 after
     - 0
     - 3.06
   * - `Release 1.0 <release_1_0.rst>`_, ECO
     - 171,694
     - sign-off, release bars, SIGNOFF PASS
     - +0.161
     - 0
     - +0.102 (60 ps)
     - 0
     - 0
     - 3.07
   * - `Spare cells <spare_cells.rst>`_, base layout of record
     - 171,680
     - sign-off, SIGNOFF PASS
     - +0.387
     - 0
     - +0.122
     - 22 at global route, 0 after
     - 0
     - 3.10
   * - `Spare cells <spare_cells.rst>`_, ECO layout of record
     - 171,680
     - sign-off, SIGNOFF PASS
     - +0.393
     - 0
     - +0.102 (60 ps)
     - 0
     - 0
     - 3.10
   * - `Metal-only change <metal_change.rst>`_, base, first sign-off
     - 172,169 at synthesis
     - sign-off, SIGNOFF FAIL (parasitics)
     - +0.373
     - 0
     - +0.122
     - 0
     - 0
     - 3.10
   * - `Release 1.1 <release_1_1.rst>`_, changed base
     - 172,169 at synthesis
     - sign-off, release bars, SIGNOFF PASS
     - +0.373
     - 0
     - +0.122
     - 0
     - 0
     - 3.10
   * - `Release 1.1 <release_1_1.rst>`_, changed ECO
     - 172,169 at synthesis
     - sign-off, release bars, SIGNOFF PASS
     - +0.374
     - 0
     - +0.102 (60 ps)
     - 0
     - 0
     - 3.10
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 1
     - 174,051 at synthesis
     - detailed route
     - +0.043
     - 0
     - +0.132
     - 0
     - 0
     - 3.13
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 2
     - 174,051 at synthesis
     - detailed route
     - -0.220
     - -18.5
     - +0.140
     - 0
     - 0
     - not kept
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 3
     - 174,051 at synthesis
     - detailed route
     - -0.081
     - -4.0
     - +0.141
     - 0
     - 0
     - not kept
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 4
     - 174,051 at synthesis
     - detailed route
     - +0.044
     - 0
     - +0.140
     - 0
     - 0
     - 3.11
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 5
     - 174,051 at synthesis
     - detailed route
     - +0.088
     - 0
     - +0.140
     - 0
     - 0
     - not kept
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 6
     - 174,051 at synthesis
     - detailed route
     - +0.140
     - 0
     - +0.130
     - 0
     - 0
     - 3.12
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 7
     - 174,051 at synthesis
     - detailed route
     - +0.197
     - 0
     - +0.128
     - 0
     - 0
     - 3.11
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 8
     - 174,051 at synthesis
     - detailed route
     - +0.036
     - 0
     - +0.138
     - 0
     - 0
     - 3.11
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 9
     - 174,051 at synthesis
     - detailed route
     - +0.121
     - 0
     - +0.122
     - 0
     - 0
     - 3.13
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 10
     - 174,051 at synthesis
     - detailed route
     - +0.125
     - 0
     - +0.116
     - 0
     - 0
     - 3.14
   * - `143 MHz trial <speed_grade_trial.rst>`_, run 11
     - 174,051 at synthesis
     - detailed route
     - +0.117
     - 0
     - +0.111
     - 0
     - 0
     - 3.14
   * - `Release 1.2 <release_1_2.rst>`_, 143 MHz base (trial run 11), sign-off
     - 173,261 at synthesis (sign-off's count)
     - sign-off
     - +0.088
     - 0
     - +0.102
     - 0
     - 0
     - 3.14
   * - `Release 1.2 <release_1_2.rst>`_, 143 MHz ECO with the scan_en round, sign-off
     - 173,261 at synthesis (sign-off's count)
     - sign-off
     - +0.088
     - 0
     - +0.082 (60 ps)
     - 0
     - 0
     - 3.14
   * - `Power split <power_split.rst>`_ of release 1.1's changed base, by phase
     - release 1.1's
     - sign-off power only
     - -
     - -
     - -
     - -
     - -
     - 3.10 (117.02 mW)
   * - `Low-power trials <low_power_trial.rst>`_ 0, A, B (design.json's RTL, then the gates)
     - 170,618 to 172,183 (synthesis estimate)
     - route, power
     - +0.306, +0.394, +0.193
     - 0
     - +0.139, +0.142, +0.105
     - 0
     - 0
     - 3.09, 3.11, 3.12 (117.61, 99.90, 94.10 mW)
   * - `Low-power trial <low_power_trial.rst>`_ C (flow-only shift exception), sign-off stopped
     - 170,618
     - sign-off to gate simulation
     - +0.385 (flow)
     - 0
     - shift hold -0.779
     - 0
     - 0
     - 3.10
   * - `Low-power revision <low_power.rst>`_, base (trial E), sign-off
     - 170,618 (sign-off's count)
     - sign-off
     - +0.349
     - 0
     - +0.099
     - 0
     - 0
     - 3.10 (92.40 mW)
   * - `Low-power revision <low_power.rst>`_, ECO, sign-off
     - 170,618 (sign-off's count)
     - sign-off
     - +0.349
     - 0
     - +0.079 (60 ps)
     - 0
     - 0
     - 3.10 (92.40 mW)
   * - `Release 1.3 <release_1_3.rst>`_, low-power ECO, sign-off with the
       release bars (failed on the mutant item alone)
     - 170,618 (sign-off's count)
     - sign-off
     - +0.349
     - 0
     - +0.079 (60 ps)
     - 0
     - 0
     - 3.10 (92.40 mW)
   * - `Supply feed <supply_feed.rst>`_, the eight signed-off layouts on the
       TopMetal2 strap ends (power and IR checks alone)
     - as signed off
     - sign-off, power and IR
     - not run
     - not run
     - not run
     - not run
     - not run
     - as signed off (worst VDD drop 1.643%, 1.794% and 1.380% for release
       1.1, the grade and the low-power revision)

The low-power revision's routed base layout (``build/flow_lp``, the run of
runs/low_power.rst):

.. image:: capon_lp_routed.png

The routed base layout of record of release 1.1, drawn in the release build
(the changed base revision differs from it only in the window of
capon_change.png):

.. image:: capon_routed.png
