Release 1.2
===========

Release 1.2 adds the 143 MHz speed grade. Its release run is ``make -k -j2 signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder and a read-only copy of
the locked limits beside it. The run builds release 1.1's layouts of record and both of its
changed revisions and signs them off again only where they differ from
runs/layouts_of_record.sha256 and runs/changed_revisions.sha256. Beside that, it builds the
143 MHz grade from design143.json to both revisions' GDS and runs the sign-off command with the
release bars on capon143 and capon143-eco. The project's own checks on both, the ECO's frozen,
equivalence and target checks and the grade's RTL proof against design.json run alongside.
The record check compares both grade runs with runs/signoff.csv.

Runs
----

.. list-table::
   :header-rows: 1

   * - commit
     - result
   * - ``09bd050``
     - Release 1.1's eight files byte for byte equal to their checksums. The grade built,
       byte for byte trial run 9, and passed every own check and proof. Both grade sign-off
       runs stopped at once with "CI and releases compare figures with the record; write it in
       a run of your own", because the run asked them to record. The grade's rows were then
       written by the figure checks in a run of their own (commit ``bee7c9d``).
   * - ``bee7c9d``
     - Release 1.1's files byte for byte again, and the grade byte for byte run 9. The base
       revision's sign-off failed the electrical check on 318 scan-enable pins, worst
       2.025 ns against 1.2 ns at g_acc[2].u_acc_lane.u_im_mem.rd_data[13]/SCE, on one branch
       of scan_en driven by a buf_1 (rebuffer36959) over 1.3 mm. Every check before it
       passed, slack and frozen after it. The run was stopped, and the ECO revision was not
       signed off.
   * - ``5f0c3e3``
     - The grade's global-route stage repairs scan_en's nets with the case analysis lifted.
       Release 1.1's eight files byte for byte again, and the grade byte for byte run 10 of the
       trial (routed WNS +0.125 ns, hold +0.116 ns). The base revision's sign-off passed every
       check up to slack (42 of 42) and corners, but the electrical check still failed on 25
       scan-enable pins in covariance lane 3, worst 1.361 ns against 1.2 ns
       (g_acc[3].u_acc_lane.u_re_mem.rd_data[3]/SCE): the repair had met 1.2 ns on
       global-route estimates, which extraction exceeds. Power and gate simulation passed
       after it. The kernel then stopped the sign-off process for lack of memory (16.9 GB),
       while a check of trial run 11 ran beside it, so the decks, IR, RTL and record checks
       gave no result, and the run was stopped before the ECO revision's sign-off ended.

A third run had started on ``5f0c3e3`` and stopped in synthesis, when the machine's disk
filled with earlier builds. They were deleted and the run started again. The kernel also
stopped two sign-off processes of the working build for lack of memory, each beside another
sign-off or flow run. ``make signoff`` therefore runs every stage one after another again,
with no ``-j``.

What stays open
---------------

* Release 1.2 is not signed off. The grade failed the electrical check on scan_en's nets,
  which its repair at global route met on estimates only. Trial run 11 (commit ``81d7016``
  and later) repairs them to half the limit. On run 11 the sign-off command's electrical and
  slack checks pass on the base revision (setup +0.088 ns, hold +0.102 ns), and its frozen and
  slack checks pass on the ECO revision (setup +0.093 ns, hold +0.082 ns at 60 ps). The ECO
  revision's electrical check fails at 0.75 ns on 93 pins of the scan_en tree, worst
  1.089 ns at rebuffer36705/A (net62294, driven by rebuffer62302), because the ECO's repair
  also runs under scan_en's case analysis. The next step is to lift it there too, as at global
  route, and then a release run without ``-j``.
* The kit's extra-rule DRC table has not been run on any GDS of the grade, nor to the end on
  any GDS of release 1.1. It takes over 3 h and 8.5 GB alone on the machine, and no such slot
  was left in this release.
* The grade's setup margin at sign-off is 27 ps (run 9), on a solver lane's path from its
  slot register to a1_sum.
* The locked reset sweep does not fail at 7.0 ns without the grade's later core-alive flag,
  since its reads cannot reach the failing clock phase, and no committed test fails without
  it (runs/reset_bound.rst).
* Nine mutant survivors of release 1.0 still have no killing test.
* CI was not run on the release 1.2 commits.
