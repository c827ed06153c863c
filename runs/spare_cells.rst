Spare cells: the layouts of record
==================================

The base and ECO layouts were rebuilt with 125 spare clusters in their base
layers (doc/floorplan.rst, "Spare cells") and signed off before any change.
These are the layouts of record of release 1.1. They were built by ``make
final eco`` from the design_record.json revision (without CAPON_ERR_IRQ) at
commit ``b6356c2``, whose flow differs from the one of release 1.0 by the
spare clusters, the removal of clock buffers left without a load, and the
0.15 ns routed setup margin. Each was signed off with ``--record``, so the
record check wrote the figures into runs/signoff.csv instead of comparing
them.

.. image:: capon_spares.png

Spares
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 125 (99 at 200 um over the standard cells, 26 at 100 um over the
       control units)
   * - cells
     - 1,750 (250 inv_2, 250 nand2_1, 250 nor2_1, 125 a22oi_1, 125 a21oi_1,
       125 mux2_1, 125 buf_4, 120 sdfrbp_1 and 5 sdfrbp_2, 375 tielo)
   * - area
     - 23,379 um2, 0.75% of the standard-cell area
   * - furthest cell from its grid point
     - 29.5 um
   * - placed utilization
     - 72.02% of the free core (71.2% in release 1.0)
   * - scan chains
     - 7 of 2,513 flops and 1 of 2,514, spare flops included

The first attempt left one clock buffer of a covariance lane's gated clock
driving nothing. The clock stage had moved that lane's SRAM leaf one level
up the tree, which emptied the buffer above it. The sign-off command's clock
check passed, but the project's clock-slew check stopped on a clock net
without parasitics. The clock stage now removes such buffers (one in this
layout), and the layout was rebuilt from the clock tree on. The sign-off
runs below are of the rebuilt layout.

Sign-off
--------

Base layout of record (signoff/capon.toml, 44 min 48 s)::

   PASS  lock, design, size, placement, bench, grid, antenna, structure,
         coverage, crossings, equiv, macros, mutants, electrical, parasitics,
         slack, corners, exceptions, constrained, clocks, sdc, gatesim,
         power, routing, ir, lvs, drc, rtl, goals
   N/A   frozen, rebuilt, levels, faults, record (written with --record)
   figures: setup_slack_ns=0.38735 hold_slack_ns=0.12161 cell_area_um2=3.0998e+06 power_mw=117.02
   SIGNOFF PASS capon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO layout of record (signoff/capon_eco.toml, 46 min 6 s)::

   PASS  lock, design, size, bench, placement, structure, antenna, grid,
         coverage, crossings, macros, mutants, equiv, electrical, parasitics,
         slack, corners, constrained, exceptions, clocks, sdc, frozen,
         gatesim, power, routing, lvs, ir, drc, rtl, goals, faults (2 of 2)
   N/A   rebuilt, levels, record (written with --record)
   figures: setup_slack_ns=0.39305 hold_slack_ns=0.10161 cell_area_um2=3.1006e+06 eco_changed_pct=0.10196
   SIGNOFF PASS capon-eco: 31 passed; not applicable: rebuilt, levels, record

The ECO added 87, resized 61 and moved 72 of 215,765 instances (0.102%,
against 3%). Its frozen comparison with the base layout of record passed, and
its faults check saw the own target check catch both loosened ECO constraint
files.

Own checks on the base layout::

   ok    4978 hold cells (^hold\d+$), 39623 um2 of 3099828 um2 standard-cell area: 1.278%, under 2%
   ok    synthesized cell area 2425953 um2: 56.36% of the free core, target 56% within 1 point
   ok    aspect ratio 4.378, from 3.5 to 4.5
   ok    clk: 19996 registers, insertion 2.267 to 2.626 ns, mean 2.422 ns, skew 0.360 ns (limit 0.9 ns)
   ok    func slow: worst clock slew 0.329 ns at clkbuf_2_2__f_clk/A (sg13g2_buf_16), 0 of 33618 pins over 0.75 ns
   SCAN PASS

Own checks on the ECO layout, and the ECO's checks::

   ok    4979 hold cells (^hold\d+$), 39630 um2 of 3100583 um2 standard-cell area: 1.278%, under 2%
   ok    func slow: worst clock slew 0.329 ns at clkbuf_2_2__f_clk/A (sg13g2_buf_16), 0 of 33618 pins over 0.75 ns
   SCAN PASS
   sram placement: 14 macros compared, 0 differences
   ok   hold uncertainty/func: clk 0.06 ns (at least 0.06 ns)
   ok   max transition/func: 0.75 ns on [current_design] (at most 0.75 ns)

The project's equivalence proofs passed on both layouts: ``make equiv
LAST_STAGE=final`` (the synthesized netlist against the RTL, and the base
layout against the synthesized netlist) and ``make eco-equiv`` (the ECO layout
against the base layout). Their netlist copies leave out the 1,750 unused
spare cells and join each spare flop's chain neighbours past it. A first
copy that kept one spare flop, whose output reached its chain neighbour
through an inverter pair that the hold repair had added, was also proved
equal, so the refusal of unread registers that the plan's review expected
was not seen.

Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS, flow
     - setup WNS, sign-off
     - hold WNS, flow
     - hold WNS, sign-off
   * - base
     - +0.440 ns
     - +0.387 ns
     - +0.135 ns
     - +0.122 ns
   * - ECO
     - +0.440 ns
     - +0.393 ns
     - +0.115 ns (60 ps)
     - +0.102 ns (60 ps)

The flow's figures come from its nominal extraction of the routed layout,
sign-off's from the slow corner with capacitance raised by 12% and 20 ohm a
via (setup) and the fast corner (hold). Sign-off read setup 0.053 ns worse
than the flow on the base layout, against 0.10 ns on release 1.0's layout and
0.14 ns on the first full pass. The routed repair and the ECO therefore keep
0.15 ns of setup margin, which covers the largest of these. On these layouts
no path came within that margin, and the repair changed nothing: the layouts
built with 0.05 ns and with 0.15 ns were equal DEF for DEF.

Checksums
---------

runs/layouts_of_record.sha256 (``make record-checksums``) holds the SHA-256
of both layouts' DEF and GDS. The GDS are streamed without time stamps, so a
rebuild gives the same bytes. ``make signoff`` compares the layouts it builds
with these and signs them off again only where they differ.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - final.def
     - 05d82954278fa8b35344c52a2ed7e451d3fba0ce0b1a4d9c55049edc0052c6bb
   * - final.gds
     - 5c40365f7f0b6567d93ca744747ecef00adfc8cfcd70de8b6432d7d1143b0d86
   * - eco.def
     - e7b8a2d3fe852db8eb8b6f6186ccfc7744cf3a959536b4f6533d91b2979f0c5a
   * - eco.gds
     - e215bd5abcd045a8f5760d071a51b0ed7ac7c222870b24d324abab7f82aba896

Not checked
-----------

The kit's extra DRC rules were not run on these layouts. The rebuild of the
layouts from a clean clone was not run; their byte-for-byte repeat rests on
one rebuild of the routed stages at a fixed thread count (8).
