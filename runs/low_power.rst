Low-power revision: closure and sign-off
========================================

Release 1.3's low-power revision of the 130 MHz block, built from commit
593c6b8's files plus the later flow and check changes of this record's commit
(the RTL, constraints and settings that built the layout did not change after
593c6b8). Build folder ``build/flow_lp``, ``make GRADE=lp`` at 8 threads:
synthesis to the ECO revision's GDS took 8 minutes (22:58 to 23:06). Its
layout is byte for byte trial E of runs/low_power_trial.rst (global-route and
routed DEF compared with cmp), which was built from the same content with its
settings given on the command line.

Sign-off runs of this record, each alone on the machine but for the project's
own checks:

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - capon-lp (base)
     - ``signoff run signoff/capon_lp.toml``, 38 min
     - SIGNOFF FAIL: 29 passed; mutants (25 of 30 against 26) and record (no
       row yet) failed
   * - capon-lp-eco (ECO)
     - ``signoff run signoff/capon_lp_eco.toml --record``, 40 min
     - SIGNOFF FAIL: 30 passed, the two planted faults caught; mutants (25 of
       30 against 26) failed; its rows were written to runs/signoff.csv

Both revisions meet every limit and goal of the specification and of the
revision's power budget, the power goal of at most 100 mW included (92.40 mW),
but the mutant check's first bar, which both miss by one mutant (survivor 26,
below). That item stands open in signoff/pending for both configurations: a
run of the mutant check alone afterwards (``--only mutants,record``, 260 s)
marked it OPEN with the pending row's reason (its record item had no figure to
compare in a run that narrow). A whole run of either configuration, not made
after the rows were written, would read SIGNOFF OPEN, not PASS, if nothing
else changed. capon-lp's rows were
written afterwards by a run of its own (``--only
bench,size,placement,routing,power,sdc,slack,exceptions,constrained
--record``).

Closure by stage
----------------

``make GRADE=lp stage-figures`` reads each stage's database as it stands
(global-route estimates up to global route, the flow's extraction after
routing; the power column is the flow's vectorless estimate, not the
workload's). Workload power and the last two rows come from the sign-off runs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - worst transition (ns, limit)
     - hold cells (um2)
     - cell area (um2)
     - workload power (mW)
   * - place
     - +0.323 / 0
     - -0.704
     - 1.478 (1.2)
     - 294
     - 2,938,580
     -
   * - cts
     - +0.294 / 0
     - +0.100
     - 0.314 (0.595, SRAM pin)
     - 7,633
     - 3,048,027
     -
   * - global route
     - +0.337 / 0
     - +0.098
     - 0.248 (0.595, SRAM pin)
     - 10,055
     - 3,071,805
     -
   * - route
     - +0.376 / 0
     - +0.134
     - 0.291 (0.595, SRAM pin)
     - 37,611
     - 3,099,240
     -
   * - ECO (60 ps hold uncertainty)
     - +0.375 / 0
     - +0.114
     - 0.597 (0.75)
     - 37,611 (hold* cells; the ECO's own cells are not named hold)
     - 3,099,578
     -
   * - sign-off, base
     - +0.3491 / 0
     - +0.0986
     - 0.968 (1.2), scan_en at an SCE pin
     - 37,611, 1.214% (own check)
     - 3,099,240
     - 92.400
   * - sign-off, ECO
     - +0.3486 / 0
     - +0.0786 (60 ps)
     - 0.709 (0.75), ``_156941_/A``
     - own check 1.214%
     - 3,099,578
     - 92.402

Utilization, with its basis stated: 56.31% of the free core at synthesis
(2,423,576 um2) and 72.00% placed (3,099,240 um2), both on the outline of
record (free core 4,304,340 um2); the sign-off command's own figure is 78.41%
of the core with the macros counted. Cell area is under release 1.1's 3.10 mm2
(3,099,830 um2 in its record) by 590 um2 (base) and 252 um2 (ECO). The ECO
changed 36 cells added, 37 resized and 30 moved (eco_changed_pct 0.048%).

Sign-off's setup WNS is the flow's +0.376 ns less 27 ps; its hold WNS the
flow's +0.134 ns less 35 ps.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - path
   * - setup, func, slow
     - +0.3491
     - covariance SRAM ``g_acc[1].u_acc_lane.u_im_mem.u_macro`` to its read
       register ``rd_data[3]`` (the SRAM read)
   * - setup, func, slow, between registers
     - +0.3866
     - ``g_lane[2].u_solve_lane.b1_sum[1]`` to ``prod_sum[48]``
   * - hold, func, fast (base)
     - +0.0986
     - ``g_lane[2].u_solve_lane.flags3[2]`` to ``v3``
   * - hold, func, fast (ECO, 60 ps)
     - +0.0786
     - the same path
   * - removal, fast
     - +0.198
     - ``hresetn`` to ``u_ahb_bridge.ahb_hresp``

The held AHB request (``u_ahb_bridge.hs_*`` to ``u_csr.stv_wdata``), the 143
MHz grade's worst setup path, is no longer among the worst: with the shift
mode's cross-domain D-input hold checks false (runs/low_power_trial.rst), its
delay cells are gone.

Own checks
----------

``make GRADE=lp own-checks`` on both layouts, extracted: hold cells 1.214% of
cell area (under 2%); utilization as above; die and free core equal to the
outline of record, aspect 4.378; scan shift through the eight chains passes
(SCAN PASS, both netlists); clock slew at every tree pin at most 0.338 ns
(0.75 ns), 0 pins over; skew of clk 0.363 ns slow, 0.201 typical, 0.113 fast,
of hclk 0.017 ns (limit 0.9 ns); SRAM leads 0.44 to 0.90 ns with every read
meeting setup (+0.339 ns at least). The lead check's bars of 0.55 ns
(covariance) and 0.35 ns (steering) are what the 7.0 ns reads need; at
7.692 ns the same reads have 0.692 ns more, so for this revision the bar is
each read's own setup slack, which passes. The first run with the 7.0 ns
bars marked three covariance SRAMs short (0.44, 0.44 and 0.54 ns).

ECO: ``make GRADE=lp eco-frozen eco-equiv eco-targets`` passed (14 SRAMs in
place, ECO netlist equivalent to the base's with scan_en low, the ECO
constraints at 60 ps and 0.75 ns in both modes); the sign-off command's faults
check saw the target check fail on both planted files.

Clock-gate checks: ``make GRADE=lp lp-gate-checks`` passed the workload, a
stream-error run and a reset sweep on the synthesized and the base layout's
netlists with the kit's cells, every frame judged by the gate rules.

Transition margin (item of release 1.2: no data net within 5%)
---------------------------------------------------------------

At sign-off the base revision's worst data transition is 0.968 ns against
1.2 ns (19% margin), at an SCE pin of scan_en's tree; no pin lies within 10%
of the limit (``scripts/slew_margin.tcl`` on the base layout, slow corner, own
extraction: 0 pins over 1.08 ns). The ECO revision's worst is 0.709 ns against
0.75 ns at ``_156941_/A`` (5.5% margin), so no data net lies within 5% at
sign-off. The same script with the ECO constraints finds 109 pins over 0.675 ns
(within 10%) on the project's own extraction, which reads about 4% higher than
the sign-off command's on these nets (0.74 ns at ``_156941_/A``); they are
ordinary data nets that the ECO's repair took to its 0.75 ns limit, not
scan_en. The list is in ``build/checks/flow_lp_eco/slew_margin_func.log``;
its first rows:

.. code-block:: text

   _156941_/A          0.74    rebuffer27587/X   0.74
   _198111_/A          0.70    rebuffer27593/X   0.70
   _197775_/A          0.70    rebuffer56011/A   0.70
   load_slew54633/A    0.70    _250459_/B1       0.70

scan_en's tree is repaired at global route with its case analysis lifted, to
half the 1.2 ns limit on the estimate, and the ECO gives its nets a routed
round of their own; the base revision's worst scan_en pin is the 0.968 ns
above, so the estimate still reads these nets low. A tree sized on routed
parasitics in the base revision is open.

The split at sign-off
---------------------

``make power-split`` on the revision's base layout: the whole run from
capon-lp's own configuration (92.40 mW, equal to its sign-off run), bring-up
too (its window starts at 0, as the locked limits pin), accumulation and
imaging from ``signoff/capon_lp_power_split.toml``, which is capon-lp without
its power goal, since the locked limits pin capon-lp's power run to the whole
workload. Beside each figure, release 1.1's changed base revision
(runs/power_split.rst), in mW averaged over the window:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - bring-up
     - accumulation
     - imaging
   * - power_mw
     - 92.40 (117.02)
     - 21.85 (48.82)
     - 117.02 (139.67)
     - 161.87 (187.91)
   * - energy (uJ)
     - 138.16 (174.97)
     - 15.09 (33.71)
     - 7.90 (9.43)
     - 119.34 (138.54)
   * - internal / switching / leakage
     - 63.28 / 29.07 / 0.04
     - 17.04 / 4.77 / 0.04
     - 98.39 / 18.59 / 0.04
     - 109.03 / 52.79 / 0.04
   * - clock
     - 18.19 (24.47)
     - 9.10 (16.37)
     - 14.35 (19.90)
     - 27.05 (32.48)
   * - sequential
     - 47.43 (63.38)
     - 12.09 (31.86)
     - 26.37 (42.72)
     - 80.46 (96.23)
   * - combinational
     - 25.57 (27.95)
     - 0.54 (0.48)
     - 12.66 (13.39)
     - 50.15 (54.98)
   * - macro
     - 1.21 (1.21)
     - 0.11 (0.11)
     - 63.64 (63.65)
     - 4.21 (4.21)

.. list-table:: By unit (release 1.1's in brackets)
   :header-rows: 1

   * - unit
     - whole run
     - bring-up
     - accumulation
     - imaging
   * - solve_lane, six lanes
     - 60.35 (67.71)
     - 2.41 (8.82)
     - 2.41 (8.85)
     - 116.75 (126.04)
   * - clock tree buffers
     - 17.79 (24.15)
     - 8.81 (16.10)
     - 14.02 (19.62)
     - 26.54 (32.09)
   * - steer_mem
     - 4.52 (4.53)
     - 4.64 (4.64)
     - 4.90 (4.90)
     - 5.26 (5.29)
   * - chol_unit's factor memories and wrappers
     - 2.35 (2.45)
     - 1.22 (1.27)
     - 1.22 (1.28)
     - 5.54 (5.68)
   * - chol_unit's engine
     - 1.51 (4.14)
     - 0.21 (3.84)
     - 0.20 (3.84)
     - 2.84 (4.90)
   * - snap_in
     - 1.23 (6.87)
     - 1.00 (7.47)
     - 12.23 (15.49)
     - 0.47 (7.19)
   * - load_unit and rsqrt_unit
     - 0.24 (2.85)
     - 0.00 (3.17)
     - 0.34 (3.84)
     - 0.46 (2.83)
   * - acc_lane, four lanes
     - 0.87 (0.89)
     - 0.08 (0.08)
     - 76.75 (77.06)
     - 0.27 (0.27)
   * - frame_seq, csr, ahb_bridge, pix_out, spares, ports, reset_ctrl
     - 3.53 (3.43)
     - 3.48 (3.40)
     - 4.93 (4.78)
     - 3.75 (3.61)

The idle half of the run now draws 21.9 mW, of which steer_mem (its SRAM
wrappers, on the free clock by finding 19) 4.6 mW and the free tree 8.8 mW.
Imaging keeps most of its power: the lanes' datapath at work.

Mutant survivors
----------------

capon-lp's mutant check (the same draw in both configurations): 25 of 30 (at
least 26) and 16 of 20 in control (at least 14). Survivors, with the readings
of release 1.0 where the mutant is the same:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - verdict in the revision's check, and why no test
   * - 0
     - lane 5's output gate taken from the other bank
     - survived; both banks hold the same gate when lane 5's result is taken
   * - 1
     - steering address register loaded on register accesses too
     - survived; the address reaches a memory only during a steering access,
       which loads it first
   * - 13
     - a steering SRAM's read enable held high in core reset
     - survived; it moves a memory pin only while the memory is idle
   * - 23 (24 in release 1.0's numbering)
     - FRAMES read arm never matches
     - survived; shows only once FRAMES reaches 256, about 125 times the
       workload run
   * - 26 (new)
     - the core reset inverted in chol_unit's engine gate
     - survived; it changes only which cycles clock engine registers that no
       output reads (the gate closed in reset, open in every cycle after it).
       The sign-off command's proof of it stopped at its 20 s limit, which
       ``patience`` does not raise (a run with patience 16 gave the same), and
       ``make lp-mutant-equiv`` (the mutant against the revision's RTL,
       outputs alone compared) ended without an answer after 765 s. The
       project's own gate checks kill it: ``make lp-checks`` on the mutated
       RTL fails at 104 ns ("u_chol_unit.u_unit_gate.u_cell passed no edge
       in a core reset of 13 cycles").
   * - 96
     - lane 3's slot-zero strobe inverted
     - survived; descriptors written a cycle late or again with the same
       values
   * - 97
     - the reciprocal square root's output register loaded every cycle
     - survived; the column order reads the result before it changes
   * - 104 (105)
     - the load unit's gate register loaded every cycle
     - survived; its input changes only together with the load start
   * - 108 (109)
     - the load unit's read-out compare forced true
     - survived; a rewind needs the factorization unit to refuse data during a
       load stream, which the sequencer never asks

Release 1.0's survivor 98 (a lane 5 slot-bus flag without reset) is not in
this draw. No killing test can be written for any of them while the bench is
locked: the description's bench is the locked ``capon_tb`` alone, a new bench
file can add no stimulus to it, and the sign-off command refuses a bench that
reaches inside the design. Each of the nine changes nothing at the ports in
the locked stimulus.

Record rows and hand-off
------------------------

capon-lp-eco's rows were written by its sign-off run, capon-lp's by a run of
its own (``--only bench,size,placement,routing,power,sdc,slack,exceptions,
constrained --record``, its figures equal to the full run's). The 143 MHz
grade's rows, which came from trial run 9's layouts (setup +0.027 ns), were
rewritten from the released layouts of release 1.2's release build
(``-D grade=`` that build's ``build/flow143``) in runs of their own with the
same groups (and frozen and goals for capon143-eco, for eco_changed_pct): setup
+0.0876 ns, hold +0.1024 ns (base), power 127.37 mW, cell area 3,139,900 um2.

``make GRADE=lp handoff`` wrote both revisions' views to ``build/handoff_lp``
in the working build; their sums are in runs/handoff_lp_working.sha256. The
SPEF headers carry an empty write date (``*DATE ""``), which the Makefile's
SPEF rule writes and checks, so that the sums repeat across builds; that
repeat has not been seen yet, since only one build has written them.

What failed or went unchecked
-----------------------------

* The mutant check's first bar: 25 of 30 against 26 on both configurations
  (survivor 26); open in signoff/pending.
* Run C (trial C's layout) was stopped by the kernel for memory after 1,499 s,
  while trial E's flow and an ECO ran beside it; its figures up to the gate
  simulation are in runs/low_power_trial.rst. The later runs ran alone.
* The kit's extra-rule DRC table was not run on any GDS in this session.
* The factorization unit test's ``chol_seed2`` run fails on the revision (see
  runs/low_power_trial.rst).
