Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``85c147f`` with an empty build folder. It synthesized the RTL, built
the base layout to GDS, ran the ECO on it and merged its GDS, and then ran the
sign-off command and the project's own checks on each revision, and the ECO's
SRAM placement and equivalence checks. The base layout was identical to the
one built in the working tree at the same commit (the same final DEF,
checksum 870814f4), so the flow repeats exactly at eight threads. After commit 436d342, which calls
the layout tool's own commands through procedures in tools/, the working tree
rebuilt the route stage, the final layout and the ECO, and their DEFs were
again identical to this run's (route 88be8e02, final 870814f4, ECO 9068d2d7). The flow took
about 8 minutes, the base sign-off 39 minutes, its own checks 7 minutes and
the ECO sign-off 43 minutes, and the
ECO's own, SRAM placement and equivalence checks 9 minutes.

Base revision
-------------

The sign-off command gave SIGNOFF PASS::

   PASS  slack        42 of 42 items passed, 603 s
   PASS  electrical   19 of 19 items passed, 597 s
   PASS  rtl          7 of 7 items passed, 2334 s
   PASS  drc          3 of 3 items passed, 2124 s
   PASS  lvs          12 of 12 items passed, 2086 s
   PASS  ir           2 of 2 items passed, 2036 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS capon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not compared, because this run wrote the record after
the layout was rebuilt. frozen, rebuilt, levels and faults have nothing to
judge in the base configuration. Every own check passed::

   ok    4213 hold cells (^hold\d+$), 35043 um2 of 3064128 um2 standard-cell area: 1.144%, under 2%
   ok    synthesized cell area 2425953 um2: 56.36% of the free core, target 56% within 1 point
   ok    aspect ratio 4.378, from 3.5 to 4.5
   ok    func slow: worst clock slew 0.345 ns at clkbuf_1_1_0_clk/A (sg13g2_buf_16), 0 of 33301 pins over 0.75 ns
   ok    clk: 19871 registers, insertion 2.083 to 2.404 ns, mean 2.191 ns, skew 0.321 ns (limit 0.9 ns)
   chain 7: 2498 flops, 96 bits checked, 0 wrong
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - figure
     - flow, routed
     - sign-off
   * - setup WNS, func slow
     - +0.264 ns
     - +0.161 ns
   * - hold WNS, worst corner (func fast)
     - +0.134 ns
     - +0.122 ns
   * - shift mode setup, hold
     -
     - +1.658 ns, +0.122 ns
   * - clock slew at register pins, typical
     -
     - 52.7 ps
   * - clock skew, port skew (func slow)
     -
     - 0.331 ns, 0.106 ns
   * - IR drop, VDD and VSS
     -
     - 0.47%, 0.10%
   * - power, workload at typical
     -
     - 115.5 mW
   * - router and deck DRC, LVS
     - 0
     - 0, 0, clean
   * - coverage, lines and branches
     -
     - 99.4%, 99.3%
   * - mutants, all and control
     -
     - 86.7%, 75%

The sign-off setup slack is 0.10 ns below the flow's, which extracts with the
nominal rules where sign-off takes the maximum set at the slow corner.

ECO revision
------------

The sign-off command gave SIGNOFF PASS, with the frozen comparison against the
base layout and the 3% goal judged::

   PASS  frozen       6 of 6 items passed, 1203 s
   PASS  electrical   19 of 19 items passed, 646 s
   PASS  slack        42 of 42 items passed, 665 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... setup_slack_ns=0.16144 hold_slack_ns=0.10158 ...
   SIGNOFF PASS capon-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks passed on the ECO layout as on the base layout, and so did the
ECO's two checks. The equivalence proof of the ECO layout's netlist against
the base layout's ended equivalent (exit 0)::

   ok    4214 hold cells (^hold\d+$), 35051 um2 of 3065113 um2 standard-cell area: 1.144%, under 2%
   sram placement: 14 macros compared, 0 differences

The figures before the ECO come from the base layout judged with the ECO
configuration (``-D layout=final --only electrical,slack``, run afterwards on
the same layout in the working tree)::

   fail slew/func/slow_1p08V_125C: 65 pins over; worst _197635_/B 0.9997 ns (at most 0.75)
   PASS  slack        42 of 42 items passed, 563 s

.. list-table::
   :header-rows: 1

   * - figure
     - base layout, ECO targets
     - ECO layout
   * - setup WNS, TNS (func slow)
     - +0.161 ns, 0
     - +0.161 ns, 0
   * - hold WNS at 60 ps (func fast)
     - +0.102 ns
     - +0.102 ns
   * - transition violations at 0.75 ns (slow)
     - 65, worst 1.000 ns
     - 0, worst 0.698 ns
   * - hold-buffer area
     - 35,043 um2
     - 35,051 um2
   * - instances added, resized, moved
     -
     - 123, 50, 73 (0.115%)

Mutant survivors
----------------

The mutant check passed in both runs with the same draw. These survivors have
no test that kills them. The reading of each comes from the RTL or, for 24,
the mutated netlist, and none was proved:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reading
   * - 0
     - lane 5's output gate taken from the other bank
     - both banks hold the same gate whenever lane 5 has a pixel at
       LANES = 6, so no output differs
   * - 1
     - steering address register loaded on register accesses too
     - the address is read only on steering accesses, which load it first
   * - 13
     - a steering SRAM's read enable held high during core reset
     - the macro is not enabled during reset, so it does not read
   * - 24
     - FRAMES read arm never matches
     - in the mutated netlist the match drives the selection of bits 15 to 8
       of the read data, and the bench's FRAMES reads, all under 256, pass
       with it; a run that counts 256 frames would take about 190 ms of
       simulated time
   * - 96
     - lane 3's slot-zero strobe inverted
     - the descriptors are then loaded at every slot but slot 0, from
       slot-bus fields that hold their values within a generation and while
       the bus is idle (not proved)
   * - 97
     - the reciprocal square root's output register loaded every cycle
     - the register then follows its inputs, which hold from the last step
       until the next computation starts (not proved)
   * - 98
     - a lane 5 slot-bus flag without reset
     - written before its first use after reset (not proved)
   * - 105
     - the load unit's gate register loaded every cycle
     - the gate register is then loaded in every idle cycle and is read
       only outside idle (not proved)
   * - 109
     - the load unit's read-out compare forced true
     - items reach the output stage in order, so the compare holds whenever
       the other terms do (not proved)

Survivor 17, the core reset synchronizer bypassed in functional mode, was
killed before this run by the ``reset_sweep`` reads less than 35 ns after
rst_n rises (runs/rebuild_and_eco.rst).


Run by hand, outside make signoff
---------------------------------

The kit's extra DRC rules are left out of both sign-off runs (``[decks]
extra_rules = false``), because they run on one core and take longer than the
rest of the run. Three further runs of the kit's decks were made by hand on the
GDS of this run's layouts, which the working tree rebuilt byte for byte. They
are not part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - deck
     - layout
     - time
     - result
   * - the kit's antenna deck with the diode credit taken away, the stricter
       reading that the sign-off command's notes describe
     - base
     - 56 min
     - no marker
   * - the same
     - ECO
     - 55 min
     - no marker
   * - the kit's full DRC runner with its extra rules, density left out, in
       six parts
     - base
     - 37 tables in 66 min; the extra-rule table had not ended after 2 h
     - 5,632 markers of metal1_pin_Offgrid, all on Metal1 pin shapes inside
       the kit's SRAM cells (RM_IHPSG13_1P_BLDRV, RSC_IHPSG13_CBUFX8 and
       others), none in the block's own cells or wiring; no marker in the
       other 36 tables. The extra-rule table (sg13g2_maximal) was still running
       when the work landed, so its result is unknown

The off-grid shapes lie at 1 nm positions in the SRAMs' own GDS, so they come
with the kit's macros and no change to the block removes them.
