Release 1.3
===========

Release 1.3 adds the low-power revision of the 130 MHz block. Its release run
is ``make -k signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 2508d51 with an empty build folder and a read-only copy of the locked
limits beside it. The run builds release 1.1's layouts of record and changed
revisions and the 143 MHz grade's revisions, and judges each that is byte for
byte equal to its checksums on its supply drop alone, with the supply at the
TopMetal2 strap ends. It builds the low-power revision to both revisions' GDS
and runs the sign-off command with the release bars on capon-lp and
capon-lp-eco, each followed by the project's own checks, then the ECO's
frozen, equivalence and target checks, the revision's RTL proof against
design.json, its clock-gate checks on the RTL and on both netlists, and their
two bad inputs (CAPON_LP_OPEN and survivor 26).

Run
---

The run started at 13:25 on 15 cores, alone but for the runs named below.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release 1.1's layouts of record and changed revisions, to 14:01
     - all eight DEF and GDS byte for byte equal to
       runs/layouts_of_record.sha256 and runs/changed_revisions.sha256
   * - their power and IR checks, base and ECO side by side, to 15:03
     - SIGNOFF PARTIAL, 2 passed, for capon, capon-eco, capon-change and
       capon-eco-change: 1.643% VDD and 1.617% VSS (ECO revisions 1.6434% and
       1.6174%)
   * - the 143 MHz grade, to 15:13, and its power and IR checks, to 15:46
     - DEF and GDS byte for byte equal to runs/grade_layouts.sha256;
       SIGNOFF PARTIAL, 2 passed, for capon143 and capon143-eco: 1.794% VDD
       and 1.768% VSS
   * - the low-power revision, synthesis to both GDS, to 15:56
     - base GDS a39befd6..., ECO GDS 2ca31044..., those of the sign-off of
       runs/low_power.rst (runs/handoff_lp_working.sha256)
   * - capon-lp, ``--release``
     - stopped by the kernel for lack of memory after its gatesim check
       (2,055 s), with 23 checks passed and mutants failed as below: the
       kit's extra-rule DRC table ran beside it on the working build's copy
       of the same GDS (6.3 GB), against this project's rule of no heavy run
       beside a sign-off. The DRC run was stopped at once (no report). The
       make run went on.
   * - own checks on the base revision
     - all passed
   * - capon-lp-eco, ``--release``, 16:44 to 17:36
     - SIGNOFF FAIL: 31 passed; failed: mutants; not applicable: rebuilt,
       levels
   * - own checks on the ECO revision, ECO frozen, equivalence and target
       checks
     - all passed; the ECO netlist EQUIVALENT to the base's
   * - ``make lp-rtl-equiv``
     - EQUIVALENT in all three proofs
   * - ``make lp-checks``, ``lp-checks-fault``, ``lp-mutant-checks``,
       ``GRADE=lp lp-gate-checks``
     - lp-checks: 9 of 9 runs BENCH PASS; lp-checks-fault: "failed as it must,
       on a gate rule"; lp-mutant-checks: "survivor 26 failed as it must, on a
       gate that passed no edge in a core reset"; lp-gate-checks: the
       workload, stream-error and reset-sweep runs BENCH PASS on the
       synthesized and the base layout's netlists
   * - the make run's end, 18:09
     - exit 2: the two sign-off runs of the revision failed (one stopped by
       the kernel), and nothing else
   * - capon-lp, ``--release``, again in the same build from 17:41 to 18:28,
       beside the make run's last steps (gate checks and proofs)
     - SIGNOFF FAIL: 30 passed; failed: mutants; not applicable: rebuilt,
       levels, faults. Setup +0.349 ns, hold +0.099 ns, 92.40 mW, IR 1.380% /
       1.369%, record 16 of 16 within 2% of runs/signoff.csv

The mutant check fails both configurations under the release bars, because
its open item fails there: 25 of 30 caught (83.3%, at least 85%), with
survivor 26 (rtl/chol_unit.sv:767, the core reset inverted in the enable of
chol_unit's engine gate) under its 'tool:' row in signoff/pending. The
second bar passed (16 of 20). Every other check of the sign-off command
passed on both revisions, and ``make lp-mutant-checks`` failed the mutation on
a gate rule in each of the nine runs of the bench, as the stand-in must.

Sign-off excerpts
-----------------

runs/release_1_3_signoff.txt holds the check lines and verdicts of capon-lp
(both runs) and capon-lp-eco, and the IR items of the six runs of power and IR
alone and of both low-power revisions, copied from the run's logs and reports.
The verdicts::

   SIGNOFF FAIL capon-lp (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL capon-lp-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]

Hand-off views
--------------

``make GRADE=lp handoff THREADS=8`` then ran in the same build, after the
release run, and wrote the views of both low-power revisions from their DEF in
12 min (18:31 to 18:43): GDS, abstract LEF, netlists with and without
supplies, SDC, and SPEF and a Liberty timing model at each of the slow,
typical and fast corners. Their SHA-256 sums are in runs/handoff_1_3.sha256.
Every file, the six SPEF files included, has the sum that the same target gave
in the earlier working build (runs/handoff_lp_working.sha256), so with the
SPEF's date header left empty the hand-off sums repeat across builds.

What stays open
---------------

* Survivor 26 of the mutant draw, under a 'tool:' row: release 1.3 is released
  with that item open, and SIGNOFF PASS is not reached for either revision
  under the release bars.
* The kit's extra-rule DRC table has not been run to the end on any GDS of the
  revision. The one attempt in this session ran from 15:10 to 16:41 on the
  base GDS and was stopped, as above, with no report.
* The base revision's scan_en tree is sized on global-route estimates (worst
  data transition 0.968 ns of 1.2 ns).
* The factorization unit test's chol_seed2 run fails on the revision, since
  its bench drives inputs at the clock edge (runs/low_power_trial.rst).
* CI was not run on the release commit.
