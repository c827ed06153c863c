Reset bound of the 143 MHz grade
================================

The interface bounds an access after a core reset: ERROR while its address
phase is less than 35 ns after rst_n rises, OKAY from 80 ns. At 130 MHz the
core-alive flag rises at the third clk edge after rst_n, more than 15.38 ns
after it, so the first OKAY comes after 35.38 ns. At 7.0 ns three periods are
only 14.0 ns and an OKAY can come after 34.0 ns. In the 143 MHz grade ``csr``
therefore sets the flag one clk edge later, behind the define
``CAPON_ALIVE_LATE`` (commit a30cc6f). The interface description, section
"Resets", derives both grades' bounds: ERROR up to 35.38 ns and OKAY from
63.08 ns at 130 MHz, ERROR up to 41.0 ns and OKAY from 68.0 ns at 143 MHz.

Without the define, the change leaves the RTL as it was. ``verilator -E -P``
of ``csr`` at 96f5a57 and at a30cc6f gave the same text, blank lines aside,
with no define and with ``CAPON_ERR_IRQ``. Release 1.1's netlists were not
rebuilt for this record.

What was run
------------

Every run took the RTL, the testbench and the bench cases of commit a30cc6f,
copied to /var/cache/reset/tree. The bench was built with Verilator through
tools/sim.mk (``make -f tools/sim.mk bench SIM_DESIGN=... SIM_OUT=...
SIM_JOBS=2``), one build folder for each set of defines:

.. list-table::
   :header-rows: 1

   * - build
     - description
     - defines
     - clk period
   * - /var/cache/reset/no_late
     - a copy of design143.json, not committed
     - CAPON_ERR_IRQ CAPON_GRADE_143
     - 7.0 ns
   * - /var/cache/reset/grade143
     - design143.json
     - CAPON_ERR_IRQ CAPON_GRADE_143 CAPON_ALIVE_LATE
     - 7.0 ns
   * - /var/cache/reset/design130
     - design.json
     - CAPON_ERR_IRQ
     - 7.692 ns

Commit a30cc6f holds the grade's own clock gate for each covariance SRAM
under ``CAPON_GRADE_143``, so the grade's runs include it.

The locked reset sweep without the extra stage
----------------------------------------------

Both ``reset_sweep`` runs of design143.json pass without the extra stage,
so the locked bench does not show the fault and there is no failing line to
quote::

   test reset_sweep
   one access takes 9 hclk cycles
   BENCH PASS
   - Verilator: $finish at 231us; walltime 0.467 s; speed 495.009 us/s

   test reset_sweep
   one access takes 8 hclk cycles
   BENCH PASS
   - Verilator: $finish at 220us; walltime 0.438 s; speed 502.226 us/s

The sweep's reads less than 35 ns after rst_n are at 21.0 to 34.5 ns. Only the
last one can get OKAY, and only where the first clk edge comes less than 0.5
ns after rst_n rises. That puts the flag before the hclk edge 20 ns ahead of
the address phase. A copy of the testbench with four monitor lines
(/var/cache/reset/probe, not committed) printed the first clk edge after rst_n
at that read. Over 200 runs with ``+hclk_phase_ns`` from 0.0 to 19.9 ns in 0.1
ns steps, the edge came 0.5 to 1.4 ns after rst_n. The 0.5 ns case puts the
flag on the hclk edge itself, and the simulator's event order gave ERROR. The
locked bench at all 200 phases passed on both the no_late and grade143 builds.

A second copy of the testbench (/var/cache/reset/bound, not committed) added
one test that reads REG_ID at leads of 30.02 to 85.02 ns after rst_n rises, in
0.5 ns steps, with the address phase at each of seven hclk edges in turn,
which puts the first clk edge after rst_n at seven positions. It ran at ten
hclk phases from 2.90 to 3.35 ns, 777 reads each. Its reads show the fault
without the stage, at 7.0 ns, hclk phase 2.90 ns::

   BOUND lead 34.52 first_clk 0.120 response  OKAY

.. list-table::
   :header-rows: 1

   * - build
     - reads
     - first OKAY seen
     - last ERROR seen
     - derived bounds
   * - no_late, 7.0 ns
     - 7,770
     - 34.52 ns
     - 40.52 ns
     - 34.0 and 41.0 ns
   * - grade143, 7.0 ns
     - 7,770
     - 41.52 ns
     - 47.52 ns
     - 41.0 and 48.0 ns
   * - design130, 7.692 ns
     - 7,770
     - 35.52 ns
     - 42.02 ns
     - 35.38 and 43.08 ns

With the stage, no read earlier than 41.52 ns got OKAY and none from 48.02 ns
on got ERROR, in any of the seventy clock positions. Both interface bounds
therefore hold with margin (6 ns and 12 ns).

Every bench run at 7.0 ns
-------------------------

``make -f tools/sim.mk bench`` ran all nine runs of each description. Every
run passed in both, and the workload gave the same figure at both periods.

.. list-table::
   :header-rows: 1

   * - run
     - design143.json at 7.0 ns, CPU time
     - design.json at 7.692 ns, CPU time
   * - workload
     - PASS, 2.9 s
     - PASS, 2.9 s
   * - full_scale
     - PASS, 4.7 s
     - PASS, 4.5 s
   * - stall
     - PASS, 3.1 s
     - PASS, 3.0 s
   * - edges (seed 11)
     - PASS, 5.9 s
     - PASS, 6.0 s
   * - rst_core (seed 12)
     - PASS, 3.1 s
     - PASS, 2.9 s
   * - ahb_errors
     - PASS, 0.03 s
     - PASS, 0.02 s
   * - reset_sweep (seed 13)
     - PASS, 0.46 s
     - PASS, 0.43 s
   * - reset_sweep (seed 14, hclk phase 11.7 ns)
     - PASS, 0.45 s
     - PASS, 0.42 s
   * - err_irq (seed 15)
     - PASS, 1.5 s
     - PASS, 1.7 s
   * - FIGURE gate_cycles (workload)
     - 5848
     - 5848

The sign-off command's design and bench checks of the grade ran on a clean
clone of a30cc6f (``signoff run signoff/capon143.toml --only design,bench -j 4
--out /var/cache/reset/signoff143_bench``)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 48 s
   figures: bench_gate_cycles=5848

The committed reset-bound check
-------------------------------

In release 1.2 the project gained a bench of its own for the bound,
tests/reset_bound/reset_bound_tb.sv, written from the interface and outside the
locked testbench: ``make reset-bound`` reads REG_ID at leads of 30.02 to
85.02 ns after rst_n rises, in 0.5 ns steps, with the core clock stopped during
the reset and started so that its first rising edge comes 0.05 to 6.95 ns after
the release (70 positions), and fails on any OKAY before 35 ns or ERROR from
80 ns on. ``make reset-bound-fault`` builds the grade without
``CAPON_ALIVE_LATE`` and passes only if the bench fails on an OKAY before 35 ns.
Run in the working tree (build/reset_bound, Verilator, about 15 s each)::

   grade143, 7.0 ns:   7770 reads, first OKAY at a lead of 41.52 ns, last ERROR at 47.52 ns
                       RESET BOUND PASS
   design130, 7.692 ns: 7770 reads, first OKAY at a lead of 35.52 ns, last ERROR at 42.02 ns
                       RESET BOUND PASS
   no_late, 7.0 ns:    MISS lead 34.52 ns, first clk 0.05 ns after rst_n: OKAY before 35 ns
                       (and at 0.15, 0.25, 0.35 and 0.45 ns)
                       7770 reads, first OKAY at a lead of 34.52 ns, last ERROR at 40.52 ns
                       RESET BOUND FAIL (5 misses)

The first OKAY and last ERROR of each build are those of the uncommitted probe
above. CI runs both targets.

Four-state reset check
----------------------

``make -f tools/sim.mk xstate SIM_DESIGN=design143.json`` passed with the
grade's three defines, and failed as it should with ``XSTATE_ARGS=+no_reset``::

   XSTATE PASS: control outputs known from reset for 4392.9 ns

   XSTATE FAIL: 14760 unknown samples

Its testbench runs clk at 7.692 ns and takes no period option, so the check
did not run at 7.0 ns.

Not checked
-----------

* The locked bench has no run that fails without the extra stage; the
  project's own reset-bound bench does (above).
* Synthesized and routed netlists of the grade, and the four-state check at
  7.0 ns.
* The extra flop is outside the equivalence proof of the grade against
  design.json's RTL.
* Metastability of the two synchronizers is not modelled. An input that
  changes inside a synchronizer's sampling window is taken at that edge or
  the next, and the derived ranges allow for both.
