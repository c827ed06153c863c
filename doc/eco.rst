ECO revision
============

The field-life qualification of the radar may tighten two targets: 60 ps of
hold uncertainty in place of 40 ps, and a transition limit of 0.75 ns on every
net in place of 1.2 ns on data nets. Because the qualification is not settled,
both revisions are built and handed off. The ECO revision is a script on the
routed base database, so the base layout's RTL, constraints and flow stay as
they are and ``make`` rebuilds both.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - base revision
     - ECO revision
   * - hold uncertainty, every clock and mode
     - 40 ps
     - 60 ps
   * - transition, clock nets
     - 0.75 ns
     - 0.75 ns
   * - transition, other nets
     - 1.2 ns
     - 0.75 ns
   * - instances added, resized or moved
     - none
     - at most 3% of the base layout's
   * - setup at the slow corner
     - WNS not negative
     - WNS not negative, TNS zero

Every other target is the base revision's. The ECO constraints
(``eco/capon_eco.sdc``) are read after each mode's own constraint file, both in
the ECO script and in sign-off, and set only the hold uncertainty of every
clock and the transition limit of the design.

The sign-off command does not hold these two targets. The ECO configuration
includes the specification's locked limits, whose 40 ps and 1.2 ns bind first,
so its constraint and electrical checks would pass with the ECO constraints
loosened back to the base revision's. The own check ``make eco-targets``
therefore reads each mode's constraints as the ECO's timing runs read them and
fails on a clock with less than 60 ps of hold uncertainty or on a transition
limit over 0.75 ns. Both loosened files are kept as faults of the ECO
configuration, which its faults check must see caught.

What is frozen
--------------

The clock tree, the SRAM placement, the pins and the scan order must not
change. The script holds them as follows.

* Every clock net and every cell that drives one is marked do-not-touch, so
  repair neither sizes nor buffers the tree.
* Every SRAM is marked do-not-touch, and so are the nets of its outputs. The
  flow platform's Liberty of the single-port SRAMs states the read data pins'
  capacitance limit as 6.4e-14 pF, which no load meets, and repair would
  otherwise buffer those nets to no purpose. They are judged on slew.
* Setup repair may neither rebuild logic cones nor clone gates nor move cells.
  Scan chains are changed only by buffers, so every flop keeps its chain
  position.
* Pins and the outline are not edited.

The sign-off configuration of the revision (``signoff/capon_eco.toml``)
compares the ECO layout with the base layout's final DEF for ports, logic,
clock tree, pins, pin order and outline, and bounds the added, resized and
moved instances at 3% of the placed instances by a goal. ``make eco-frozen``
compares the place, orientation and status of the 14 SRAMs, which the
sign-off comparison does not cover alone.

Script
------

``eco/eco.tcl`` runs on ``build/flow/final.odb``:

#. Load the database with the base constraints of both modes and the ECO
   constraints, extract the parasitics, and report the base layout against the
   ECO targets (``build/flow/reports/eco_before``).
#. Mark the frozen objects.
#. Remove the fill cells and run the routed repair on extracted parasitics:
   transition with a 20% margin (to 0.6 ns), hold to a margin of 0.03 ns at both corners
   and in both modes, setup to 0.05 ns. Each round is routed and extracted
   again, and a round that does not gain is undone.
#. Place fill cells again and connect the supplies.
#. Write ``eco.odb``, ``eco.def`` and ``eco.v``, and report the result
   (``build/flow/reports/eco``).

The settings are in ``eco/settings.tcl``. The routed repair is reached
through the procedure ``repair_on_routes_frozen``, which the layout tool's
setup hook defines (tools/README.rst). ``make eco`` runs the script and
merges the GDS. ``make eco-equiv`` proves the ECO layout's netlist equal to
the base layout's, with scan_en held low and without the scan outputs.

Results
-------

Sign-off's figures for the base layout judged against the ECO targets
(``signoff run signoff/capon_eco.toml -D layout=final --only
electrical,slack``) and for the ECO layout in the whole sign-off run of commit
``85c147f``:

.. list-table::
   :header-rows: 1

   * - figure
     - base layout
     - ECO layout
   * - setup WNS, slow corner
     - +0.161 ns
     - +0.161 ns
   * - setup TNS
     - 0
     - 0
   * - hold WNS at 60 ps, worst corner (fast)
     - +0.102 ns
     - +0.102 ns
   * - pins over 0.75 ns, slow corner
     - 65, worst 1.000 ns
     - 0, worst 0.698 ns
   * - hold-buffer area
     - 35,043 um2 (4,213 cells, 1.14%)
     - 35,051 um2 (4,214 cells, 1.14%)
   * - instances added, resized, moved
     -
     - 123, 50, 73 (0.12% of 213,466)
   * - nets rerouted
     -
     - 535

The base layout already meets the tighter hold at both corners, because the
base flow pads hold to 0.1 ns on its own extraction. The ECO therefore changes
mainly transition: 122 buffers and 50 resized cells on the 161 nets that the
flow read over 0.6 ns, and one hold cell. The first ECO run repaired to
0.675 ns and left seven pins over 0.75 ns at sign-off's slow corner, whose
maximum RC rules read edges about a tenth slower than the flow's nominal
extraction (runs/rebuild_and_eco.rst).
