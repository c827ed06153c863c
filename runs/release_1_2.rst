Release 1.2
===========

Release 1.2 adds the 143 MHz speed grade. Its release run is ``make -k signoff THREADS=8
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

   * - ``2cd4bf4``
     - The grade's ECO repairs scan_en's nets in a routed round of their own with the case
       analysis lifted. Release 1.1's eight files byte for byte again, and the grade byte for
       byte trial run 11 with that ECO (base DEF 94e5e078..., ECO DEF c9c4e217...). SIGNOFF
       PASS for capon143 with the release bars (31 checks passed, rebuilt, levels and faults
       not applicable). capon143-eco passed 31 checks, among them electrical at 0.75 ns (worst
       0.671 ns), slack, frozen, goals (0.114% of instances changed) and faults, but failed
       record: runs/signoff.csv had no row for the goal figure eco_changed_pct, because the
       figure checks that wrote the grade's rows had left out the frozen check. Every own
       check, the ECO's frozen, equivalence and target checks and the grade's RTL proof
       passed. 144 min.
   * - ``a0fbc04``
     - The row written by the frozen, placement and goals checks with ``--record`` on a copy of
       the same ECO revision (eco_changed_pct 0.114288, and the cell area 3.14041e6 um2).
       The release: release 1.1's eight files byte for byte equal to their checksums, not
       signed off again; the grade byte for byte the run of ``2cd4bf4`` (DEF and GDS);
       SIGNOFF PASS for capon143 (31 checks passed; rebuilt, levels and faults not
       applicable) and for capon143-eco (32 passed; rebuilt and levels not applicable), each
       with the release bars and the record check; every own check on both, the ECO's frozen,
       equivalence and target checks and the grade's RTL proof passed. ``make`` exited 0
       after 124 min.

A third run had started on ``5f0c3e3`` and stopped in synthesis, when the machine's disk
filled with earlier builds. They were deleted and the run started again. The kernel also
stopped two sign-off processes of the working build for lack of memory, each beside another
sign-off or flow run. ``make signoff`` therefore runs every stage one after another again,
with no ``-j``.

Sign-off excerpts
-----------------

runs/release_1_2_signoff.txt holds every check line and the verdict of both grade runs of the
release run of ``a0fbc04``, copied from its log. The verdicts::

   SIGNOFF PASS capon143: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS capon143-eco: 32 passed; not applicable: rebuilt, levels

The run took 124 min on 15 cores at eight threads: release 1.1's layouts and changed revisions
30 min, the grade's flow to both revisions' GDS 8 min, the base revision's sign-off 35 min,
the ECO revision's 34 min (each with the project's own checks after it), and the ECO's checks
and the grade's RTL proof the rest. The figures of both revisions are in runs/speed_grade.rst;
release 1.1's are those of runs/release_1_1.rst, since its files are byte for byte the same.

Hand-off views
--------------

``make GRADE=143 handoff THREADS=8`` then ran in the same build, after the release run, and
wrote the views of both grade revisions from their DEF in 8 min 29 s: GDS, abstract LEF,
netlists with and without supplies, SDC, and SPEF and a Liberty timing model at each of the
slow, typical and fast corners, each timing model in a session of its own corner. Their SHA-256
sums are in runs/handoff_1_2.sha256. The GDS of each view is that of its revision
(e4418f38... base, 9a659363... ECO). Each session warned that the timing model leaves out path
exceptions with -through or -to, as doc/integration.rst describes. The same target, run once
before in the build of ``2cd4bf4`` at four threads, gave the same files but the SPEF, whose
header carries the time it was written (``*DATE``); every other line of the six SPEF files was
the same.

What stays open
---------------

* The kit's extra-rule DRC table has not been run on any GDS of the grade, nor to the end on
  any GDS of release 1.1. It takes over 3 h and 8.5 GB alone on the machine; the release runs
  left no such slot in this session, and it was not run beside them, since the kernel stopped
  a sign-off run beside it in release 1.1.
* The grade's setup margin at sign-off is 88 ps, on the held AHB request's set_max_delay bound
  into the core (hs_addr[15] to stv_wdata[29]), and 103 ps between clk registers, on solver
  lane 2's path from its slot register to a1_sum.
* The base revision's worst data transition is 1.089 ns against 1.2 ns, on the scan_en tree
  (rebuffer36705/A): global route's estimate priced that 700 um net's wire at 0.08 pF
  against 0.14 pF routed, so its repair to 0.6 ns held on estimates only
  (runs/speed_grade.rst).
* The locked reset sweep does not fail at 7.0 ns without the grade's later core-alive flag,
  since its reads cannot reach the failing clock phase. The project's own reset-bound bench,
  added after the release run and run in the working tree, fails without it and passes with
  it (runs/reset_bound.rst); it is not part of ``make signoff``.
* Nine mutant survivors of release 1.0 still have no killing test; the grade's sign-off runs
  list the same nine.
* CI is not a sign-off. ``bash .ci/run`` passed from a fresh clone of commit ``046a098``, as
  root with an empty HOME, in 24 min 10 s (exit 0): the configurations validated, the sign-off
  command's lock, design, bench, coverage and mutant checks on the layouts of record's
  description, design and bench on the changed and the grade's descriptions (13 of 13 runs at
  7.0 ns), ``make reset-bound`` and ``make reset-bound-fault``, and the 130 MHz and the grade's
  layouts built with their CI checks.
