Metal-only change: the error interrupt
======================================

The error interrupt (CTRL bit 3 ERR_IRQ_EN, doc/interface.rst) was carried
into both layouts of record (runs/spare_cells.rst) as a metal-only change.
``make change`` ran the change stage (scripts/metal_change.py with the change
file change/err_irq.txt) on each routed layout of record at commit
``4643e90``. It took 18 min 30 s on the base revision and 19 min 14 s on the
ECO revision, at 4 threads, most of it in four extraction sessions for the
timing before and after. The release build (runs/release_1_1.rst) ran the
stage again at 8 threads, with the joining segments of commit ``91eacc7``, in
6 min 36 s on the base revision and 6 min 55 s on the ECO revision. Its
report of touched nets and wire lengths and its timing tables equal the
ones below figure for figure. The RTL revision and its test are in
runs/err_irq.rst.

The change
----------

Seven spare cells of one cluster replace the RTL change (about six cells in
the plan). The enable register is the cluster's flop with its mux. The
interrupt source is the OR of two ANDs (a22oi and inv_2). The read-back of
bit 3 enters the read multiplexer one gate early, at input B of the bit-3
NAND3 (``_210172_``): two NAND2s and an inv_2 give B AND NOT (CTRL selected
AND ERR_IRQ_EN). The plan's a21oi on the NAND3's output could not be used,
because that net (``_058614_``) carries Metal5, which a net that loses a pin
may not lose. The stage stopped on it, as it must.

The stage took the nearest cluster with these cells free, spare_114, first.
The router left 2 shorts there, because a held Metal2 wire of another net
crosses the mux output pin, so the stage moved on to spare_113, which routed
with no violation. Both revisions use spare_113.

.. list-table::
   :header-rows: 1

   * - spare cell
     - cell
     - function
     - existing cells joined (distance)
   * - spare_113_flop
     - sdfrbp_1
     - ERR_IRQ_EN
     - none (its own mux and gates)
   * - spare_113_mux
     - mux2_1
     - load on a CTRL write
     - ``_232723_`` (write data bit 3, 70 um), ``_232736_`` (CTRL write
       enable, 111 um)
   * - spare_113_a22oi
     - a22oi_1
     - DONE and IRQ_EN, or STREAM_ERR and ERR_IRQ_EN
     - sticky[0] (93 um), cfg_irq_en (108 um), sticky[1] (102 um)
   * - spare_113_inv_0
     - inv_2
     - drives the interrupt-source register's D
     - irq_src (145 um)
   * - spare_113_nand_0
     - nand2_1
     - CTRL selected and ERR_IRQ_EN
     - ``_210165_`` (the CTRL read select, 124 um)
   * - spare_113_nand_1
     - nand2_1
     - the read term
     - ``_210172_`` (64 um)
   * - spare_113_inv_1
     - inv_2
     - drives the NAND3's input B
     - ``_210172_`` (70 um)

Distances are from cell origin to cell origin, in x plus y.

Wiring
------

Every net that only gains a load kept its wiring element for element and got
a branch. The router routed the branches, the new nets and the nets that lost
a pin on Metal2 to Metal4 with Metal1 pin access, in a window of 178 x 65 um
around the change, with every other net's wiring there held as fixed shapes.
The new wiring was then spliced into the layout of record. The nets are the
same in both revisions.

.. list-table::
   :header-rows: 1

   * - net
     - kind
     - wire before (um)
     - new wire (um)
   * - u_csr.cfg_irq_en
     - gains a load
     - 23.6
     - 112.0
   * - u_csr.sticky[0]
     - gains a load
     - 45.9
     - 100.8
   * - u_csr.sticky[1]
     - gains a load
     - 32.7
     - 73.9
   * - net53598 (CTRL read select)
     - gains a load
     - 429.8
     - 64.6
   * - net22415 (write data bit 3)
     - gains a load
     - 874.5
     - 56.8
   * - _081175_ (CTRL write enable)
     - gains a load
     - 111.1
     - 29.5
   * - spare_113_q
     - gains loads
     - 289.6
     - 23.3
   * - change_irq_src_next
     - new
     - 0
     - 165.5
   * - change_read_bit3
     - new
     - 0
     - 68.8
   * - change_err_irq_en_next, change_irq_src_next_n, change_read_bit3_n,
       change_read_bit3_term_n
     - new
     - 0
     - 27.4, 17.2, 6.7, 2.3
   * - _058613_
     - loses its pin on the NAND3, rerouted
     - 5.1
     - 62.2 in all
   * - _013019_
     - loses its only load, wiring removed
     - 14.5
     - 0
   * - spare_113_tie_0_lo, tie_1_lo, tie_2_lo
     - lose pins, rerouted
     - 35.6, 12.2, 6.5
     - 12.7, 6.6, 2.8 in all

The project's layout comparison (``make change-check``) found, in each
revision, the same components, fill, pins and special nets, every other net's
wiring unchanged, the old wiring of each net that gains a load kept, no shape
on Via4 or above changed, and every pin of the 18 touched nets joined. The
layer-by-layer comparison of the GDS files found 7 of 36 layers different,
Metal1 to Metal4 and Via1 to Via3 (on Metal1 only the via pads), and Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 equal. The router's check
over the window found 0 violations before and after, the kit's deck over the
window found no marker that the layout of record lacks (206 markers in both,
all at the window's cut edges), and the antenna check found none.

Timing
------

The change stage times each layout before and after with sign-off's
slow-corner parasitics (the kit's rules with capacitance raised by 12% and 20
ohm a via), and with the capacitance lowered for the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - base, record
     - base, changed
     - ECO, record
     - ECO, changed
   * - setup WNS, slow (ns)
     - 0.387
     - 0.373
     - 0.393
     - 0.374
   * - hold WNS, fast (ns)
     - 0.121
     - 0.121
     - 0.101
     - 0.101
   * - worst transition, slow (ns)
     - 0.971
     - 0.971
     - 0.701
     - 0.739

Flow and sign-off
~~~~~~~~~~~~~~~~~

The routed flow extracts with the flow platform's nominal rules, and its
detailed route and ECO stages keep 0.15 ns of setup margin, the measured
difference between the two at the layouts of record. The change stage
extracts with sign-off's rules, and its figures match sign-off's to the
picosecond. Setup is the functional mode at the slow corner. Hold is the
worst over both modes and the fast corner, with 40 ps of hold uncertainty on
the base revision and 60 ps on the ECO revision.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup WNS (ns)
     - flow hold WNS (ns)
     - sign-off setup WNS (ns)
     - sign-off hold WNS (ns)
   * - base, layout of record
     - +0.440 (nominal rules)
     - +0.135 (nominal rules)
     - +0.387
     - +0.122
   * - ECO, layout of record
     - +0.440 (nominal rules)
     - +0.115 (nominal rules)
     - +0.393
     - +0.102
   * - base, changed
     - +0.373 (change stage)
     - +0.121 (change stage)
     - +0.373
     - +0.122
   * - ECO, changed
     - +0.374 (change stage)
     - +0.101 (change stage)
     - +0.374
     - +0.102

The sign-off figures of the layouts of record come from runs/spare_cells.rst
and those of the changed revisions from the release run
(runs/release_1_1.rst). The flow's figures are those of the release build's
route and ECO stage reports.

The worst transition of the changed ECO revision is the CTRL read select
(``rebuffer53598``, a buf_1 that already drove 99 fF), which the branch to
spare_113_nand_0 takes from 0.629 ns to 0.739 ns. The estimate before
routing, on which the cluster was chosen, was 0.740 ns, and sign-off read
0.7427 ns at spare_113_nand_0/A against the limit of 0.75 ns, so the margin is
7 ps.

Equivalence
-----------

``make change-equiv`` proved both changed layouts equal to the changed RTL:
the resynthesized changed RTL against the RTL, and each changed layout's
netlist against that synthesis, with scan_en held low. The netlist copies
leave out the 1,743 spare cells that stay unused and keep the seven in use.
Against a bad input, the same proof of the base layout of record (without the
change) against the changed RTL did not pass: it ended undecided (exit 2)
after 761 s, without a counterexample.

Sign-off
--------

The first full sign-off of the changed base revision
(``signoff run --record signoff/capon_change.toml``, on the change made at
commit ``4643e90``) gave SIGNOFF FAIL on its parasitics check alone: it found
the new branch of ``spare_113_q`` with no or partial parasitics. Every other
check passed: the frozen comparison (12 of 12 objects), equivalence, the RTL
check, the mutant check and the bench (13 of 13 runs), with setup WNS
+0.373 ns and hold WNS +0.122 ns. The branch's Metal3 piece began at
(2640480, 930300), inside a patch of the old wiring but at none of its path
points, and the extractor joins wires only at shared points. Commit
``91eacc7`` gives such a branch a joining segment to the nearest collinear
point of the old wiring; on the same layouts it adds one to ``spare_113_q``
and one to ``u_csr.sticky[0]`` in both revisions. The figures of that run
were not recorded in runs/signoff.csv.

The first release run (from a clean clone of commit ``9f39780``) stopped at
sign-off's size and equivalence checks, because ``make signoff`` did not
build the changed RTL's synthesis that both configurations name; commit
``3a898e4`` adds it. The second (commit ``3a898e4``) passed every check of
the changed base revision that ended, frozen comparison, equivalence,
parasitics, electrical and slack included, but the sign-off command was
killed by the kernel for want of memory while its layout checks ran beside
the kit's extra-rule DRC. That run also showed that the record check fails
on a configuration with no row in runs/signoff.csv. Both changed revisions'
rows were then written with ``--record`` on the checks that give the
recorded figures (bench, size, placement, constraints, slack, power, routing,
goals), on layouts byte for byte those of the release build (commit
``829ddc0``). The whole sign-off of both changed revisions is the release
run of runs/release_1_1.rst (commit ``829ddc0``): both gave SIGNOFF PASS with
the release bars, the changed base revision with setup WNS +0.373 ns and hold
WNS +0.122 ns, the changed ECO revision with +0.374 ns and +0.102 ns at 60 ps
and a worst slew of 0.7427 ns at spare_113_nand_0/A against 0.75 ns.

What failed or was not checked
------------------------------

* The ECO revision's transition margin on the CTRL read select is 7 ps at
  sign-off.
* The stage's fast-corner timing scales capacitance by 0.893 in place of
  sign-off's minimum rules, and it times the functional mode only. Sign-off
  times both modes at every corner.
* The antenna repair by layer jumpers has only run with nothing to mend.
* The kit's extra DRC rules did not end on the changed base revision's GDS
  (stopped after 3 h 02 min with 235 of 272 rules reported and only the
  kit's 4 known M2.c1 markers, runs/release_1_1.rst) and were not run on the
  changed ECO revision's GDS.
