Release 1.1
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit ``829ddc0`` with an empty build folder and a read-only copy of the
locked limits beside it. It synthesized the RTL of the layouts of record
(design_record.json), built the base layout to GDS, ran the ECO on it, found
both layouts of record byte for byte equal to those signed off in
runs/spare_cells.rst (the DEF and GDS checksums of
runs/layouts_of_record.sha256), and so did not sign them off again. It then
ran the metal-only change (change/err_irq.txt) on both, synthesized the
changed RTL (design.json), and ran the sign-off command with the release bars
and the project's own checks on each changed revision, followed by the
change's layout comparison, its equivalence proofs and the ECO target check
on the changed ECO revision. It ran without ``--record``, so the record check
compared both runs with runs/signoff.csv. The whole run took 2 h 18 min:
the flow to both layouts of record 7 minutes, the change stage and the GDS
of both changed revisions 27 minutes, the changed base revision's sign-off
39 minutes and its own checks 8 minutes, the changed ECO revision's sign-off
41 minutes, and its own checks, the change's comparison, equivalence proofs
and the ECO target check 16 minutes. For part of the flow another build ran
on the machine, which made it slower than usual but cannot change its bytes:
every layout came out byte for byte as in the earlier builds of this
session.

Nothing failed. Both changed revisions gave SIGNOFF PASS with the release
bars, every own check passed on both, and so did the change's layout
comparison, its four equivalence proofs and the ECO target check on the
changed ECO revision. The run exited with 0.

The delivered revisions
-----------------------

Release 1.1 delivers two revisions, each the metal-only change of a layout of
record:

.. list-table::
   :header-rows: 1

   * - revision
     - configuration
     - layout
     - DEF sha256
     - GDS sha256
   * - base, with the error interrupt
     - signoff/capon_change.toml
     - build/flow/change/final.def
     - 4774284d...
     - ec3afee2...
   * - ECO, with the error interrupt
     - signoff/capon_eco_change.toml
     - build/flow/change/eco.def
     - f712b001...
     - 224b22ae...
   * - base layout of record
     - signoff/capon.toml (runs/spare_cells.rst)
     - build/flow/final.def
     - 05d82954...
     - 5c40365f...
   * - ECO layout of record
     - signoff/capon_eco.toml (runs/spare_cells.rst)
     - build/flow/eco.def
     - e7b8a2d3...
     - e215bd5a...

Verdicts
--------

Changed base revision (signoff/capon_change.toml, 39 min 26 s)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock, design, size, placement, bench (13 of 13), structure, antenna,
         grid, crossings, coverage, macros, mutants, equiv (6 of 6),
         parasitics, electrical (19 of 19), slack (42 of 42), corners,
         frozen (12 of 12), exceptions, constrained, clocks, sdc, gatesim,
         power, lvs (12 of 12), routing, drc, ir, rtl (7 of 7), goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: setup_slack_ns=0.37271 hold_slack_ns=0.12161 synth_cells=1.7217e+05 cell_area_um2=3.0998e+06 power_mw=117.02
   SIGNOFF PASS capon-change: 31 passed; not applicable: rebuilt, levels, faults

Its frozen comparison with the base layout of record found 0 changes in each
of ports, base layers, clock tree, pins, pin order, outline, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2. Its equivalence check proved the
layout's netlist equal to the changed RTL's own synthesis (85 of 85 outputs,
19,985 of 19,985 register next states, 4,068 of 4,068 SRAM inputs, with
scan_en held low and the scan outputs not compared). Its RTL check proved
17,970 of 19,981 register next states and every output, clock, reset and
SRAM input equal to the changed RTL and found no difference in 64 random runs
of 20,000 cycles, so 2,011 of 64,088 compare points rest on simulation.
Static IR drop was 0.108% on VDD and 0.099% on VSS.

Own checks on the changed base revision::

   ok    4978 hold cells (^hold\d+$), 39623 um2 of 3099828 um2 standard-cell area: 1.278%, under 2%
   ok    synthesized cell area 2425953 um2: 56.36% of the free core, target 56% within 1 point
   ok    aspect ratio 4.378, from 3.5 to 4.5
   SCAN PASS
   ok    clk: 19996 registers, insertion 2.267 to 2.626 ns, mean 2.422 ns, skew 0.360 ns (limit 0.9 ns)
   ok    func slow: worst clock slew 0.329 ns at clkbuf_2_2__f_clk/A (sg13g2_buf_16), 0 of 33618 pins over 0.75 ns

Changed ECO revision (signoff/capon_eco_change.toml, 40 min 35 s)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock, design, size, placement, bench (13 of 13), structure, grid,
         antenna, coverage, crossings, mutants, macros, equiv (6 of 6),
         parasitics, electrical (19 of 19), slack (42 of 42), corners,
         constrained, exceptions, clocks, sdc, frozen (12 of 12), gatesim,
         power, ir, routing, drc, lvs (12 of 12), rtl (7 of 7), goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       2 of 2 items passed, 136 s
   PASS  record       16 of 16 items passed, 0 s
   figures: setup_slack_ns=0.37439 hold_slack_ns=0.10161 synth_cells=1.7217e+05 cell_area_um2=3.1006e+06 power_mw=117.02
   SIGNOFF PASS capon-eco-change: 32 passed; not applicable: rebuilt, levels

The frozen comparison with the ECO layout of record found 0 changes in each
of its 12 objects, and the equivalence and RTL checks gave the same counts as
on the base revision. The electrical check's worst slew at the slow corner
was spare_113_nand_0/A at 0.7427 ns against 0.75 ns, the CTRL read select
that the change taps. The faults check saw the own target check catch both
loosened ECO constraint files::

   eco_hold_uncertainty | the command exited with 2 and printed 'fail hold uncertainty'
   eco_max_transition   | the command exited with 2 and printed 'fail max transition'

Static IR drop was 0.108% on VDD and 0.099% on VSS. The lock check passed in
both runs, and the record check compared 16 figures of each with
runs/signoff.csv.

Own checks on the changed ECO revision::

   ok    4979 hold cells (^hold\d+$), 39630 um2 of 3100583 um2 standard-cell area: 1.278%, under 2%
   ok    aspect ratio 4.378, from 3.5 to 4.5
   SCAN PASS
   ok    clk: 19996 registers, insertion 2.267 to 2.626 ns, mean 2.422 ns, skew 0.360 ns (limit 0.9 ns)
   ok    func slow: worst clock slew 0.329 ns at clkbuf_2_2__f_clk/A (sg13g2_buf_16), 0 of 33618 pins over 0.75 ns

Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup WNS (ns)
     - flow hold WNS (ns)
     - sign-off setup WNS (ns)
     - sign-off hold WNS (ns)
   * - changed base revision
     - +0.373 (change stage)
     - +0.121 (change stage)
     - +0.373
     - +0.122
   * - changed ECO revision
     - +0.374 (change stage)
     - +0.101 (change stage, 60 ps)
     - +0.374
     - +0.102 (60 ps)

The change stage times with sign-off's parasitics, so its figures and
sign-off's agree to the picosecond; the layouts of record's flow and sign-off
figures are in runs/spare_cells.rst and runs/metal_change.rst.

Hand-off views
--------------

``make handoff THREADS=8`` then ran in the same build, after the release run,
and wrote the views of both delivered revisions from their DEF in 10
minutes: GDS, abstract LEF, netlists with and without supplies, SDC, and
SPEF and a Liberty timing model at each of the slow, typical and fast
corners. Their SHA-256 sums are in runs/handoff_1_1.sha256. The GDS of each
view is that of its changed revision (ec3afee2... and 224b22ae...). Each
timing model was written in a session of its own corner, and each session
warned that the model leaves out path exceptions with -through or -to, as
doc/integration.rst describes.

.. image:: capon_routed.png

The change against the layouts of record
----------------------------------------

``make change-check`` compared each changed revision with its layout of
record. In each it found 18 touched nets and 0 faults (every component,
fill, pin and special net the same, every other net's wiring unchanged, the
old wiring of each net that gains a load kept, every pin of a touched net
joined), 7 of 36 GDS layers different (Metal1 to Metal4 and Via1 to Via3),
0 router violations and 0 antenna violations in the change's window before
and after, and no new marker of the kit's deck over the window (205 markers
before and after on the base revision and 206 on the ECO revision, all at
the window's cut edges)::

   metal change check: 377402 components, 215411 nets of record, 18 touched, 0 faults
   gds layers: 7 of 36 layers differ
   metal change drc: window 2586905 912320 2764720 977680, 0 violations in the layout of record, 0 after the change, 0 new; antenna violations 0 and 0
   metal change drc: kit deck (metal1, metaln, via1, vian) over the window, 205 markers in the layout of record (cut edges), 205 after the change, 0 new

``make change-equiv`` proved the changed RTL's synthesis equal to the
changed RTL, and each changed layout's netlist equal to that synthesis with
scan_en held low, four proofs that each ended EQUIVALENT (exit 0). ``make
eco-targets`` on the changed ECO revision read 60 ps of hold uncertainty on
both clocks and 0.75 ns of transition in both modes.

.. image:: capon_change.png

The extra-rule DRC table
------------------------

The kit's extra-rule table (sg13g2_maximal) was started once by hand, outside
``make signoff``, on the changed base revision's GDS (the release build's
build/flow/change/final.gds, SHA-256 ec3afee2...), with six threads in deep
mode. It did not end. It was stopped after 10,948 s (3 h 02 min), when the
release run's first sign-off began, because in the run before it the kernel
had killed the sign-off command for want of memory while both ran (the
table held 8.5 GB, the sign-off command 16.7 GB, of 47 GB). By then it had
reported 235 of its 272 rules. They gave 4 markers, all of rule M2.c1
(Metal2 end-cap enclosure of Via1), two in each of two placements of
RM_IHPSG13_2P_ROWDEC7, the row decoder of the kit's dual-port SRAM: the
same markers as on release 1.0's base GDS, which come with the kit's macro
and are recorded as the kit's, not waived. Not reported were LU.d1 (running
when stopped), NW.c1.dig, NW.d1.dig, NW.e1.dig, LBE.b2, LBE.e.Passiv,
LBE.e.dfPad, LBE.f and the 29 slit rules (Slt.*). The changed ECO revision's
GDS was not run against the table.

CI
--

``bash .ci/run`` ran from a fresh clone of commit ``7f03822`` as root with an
empty HOME in 16 minutes and passed: the three configurations validated, the
sign-off command's lock, design, bench, coverage and mutant checks on the
layouts of record's description, its design and bench checks on the changed
description (13 of 13 runs, the ``err_irq`` run included), and the flow
through detailed routing with the slack, routing, early, floorplan,
equivalence and ECO checks. It ran again from a fresh clone of commit ``3d8c75d``, after the release
run, in the same way, in 14 minutes, and passed. CI builds no changed
revision. The two commits
from there to the release commit add the changed RTL's synthesis to the
prerequisites of ``make signoff`` and the changed revisions' rows to
runs/signoff.csv; CI reads neither.

What failed or went unchecked
-----------------------------

Nothing failed in the release run. Two earlier release runs of this session
did not end in a verdict, and both are described in runs/metal_change.rst:
the first (commit ``9f39780``) lacked the changed RTL's synthesis, and in the
second (commit ``3a898e4``) the kernel killed the sign-off command for want
of memory beside the extra-rule DRC. That second run's checks that ended had
all passed, and its record check, tried alone, failed for want of the
changed revisions' rows in runs/signoff.csv, which commit ``829ddc0`` adds.
These were left unchecked or stay open:

* The kit's extra-rule DRC table did not end on the changed base revision
  (see above) and was not run on the changed ECO revision.
* The changed ECO revision meets 0.75 ns of transition with 7 ps to spare at
  spare_113_nand_0/A, on the CTRL read select that the change taps.
* The nine mutant survivors of release 1.0 survive in both runs, with the
  readings of runs/release_1_0.rst and no killing test.
* The RTL check rests 2,011 of 64,088 compare points on random cycles. The
  project's own proofs close the chain from the changed RTL to each changed
  layout, but their bad-input run ended undecided after 761 s rather than
  with a counterexample.
* CI checks the changed description with the bench only and builds no
  changed revision. CI as a new unix user was not run again.
* The change stage times the functional mode only, and its fast corner
  scales capacitance by 0.893 instead of reading sign-off's minimum rules.
  Its antenna repair by layer jumpers has only run with nothing to mend.
* ``make eco-targets`` reads each mode's constraints in a session of the
  slow corner only.
