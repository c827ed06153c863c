Rebuilt layout and first ECO runs
=================================

These runs took the base layout from the RTL of commit ``3058764`` and the
flow of ``c26342d``, and made the first two ECO layouts on it. Sign-off was run
with ``--only`` on each question, never whole.

The RTL check's memories
------------------------

The sign-off command's ``rtl`` check had stopped on every earlier layout::

   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The pending row blamed the kit's SRAM models. The reader's own script shows
that the SRAMs are black boxes there. Running that script with the memories
listed after ``memory_map`` named seven arrays of the design itself: the two
steering hold registers of each solver lane and the 16 entries of the pixel
FIFO, each written on its own gated clock::

   Not mapping memory \g_lane[3].u_solve_lane.hold in module \capon
     (write clock 1 is incompatible with other clocks).
   Not mapping memory \u_pix_out.store in module \capon (write clock 1 ...)

Commit ``3058764`` keeps each register in a flop group of its own and reads
them through a packed array, so that no memory is inferred. The cell count
stayed at 171,694, and every bench run and solver unit test passed unchanged.
On the rebuilt layout ``rtl`` passes, 7 of 7 items in 1,156 s, with 2,020 of
64,085 compare points (multiplier products of the solver lanes) resting on
20,000 random cycles.

The same memories had kept the mutant check from trying survivors for
equivalence. It now tries them, and none of the five is proved equivalent
within its 20 s limit. Survivor 17, the core reset synchronizer bypassed in
functional mode, is caught by a new part of the ``reset_sweep`` run (commit
``e2d63df``). The interface now states that an access less than 35 ns after
rst_n rises gets ERROR, which the synchronizer guarantees, and the run reads
ID with rst_n rising 21 to 34.5 ns before the address phase. The RTL with the
bypass inverted by hand fails it::

   ERROR at 110953.9 ns [reset_sweep]: read 26.5 ns after rst_n rose got OKAY
   BENCH FAIL: 12 errors, stopped

The score went from 25 to 26 of 30 (86.7%, bar 85%), and the control draw
stays at 15 of 20 (75%, bar 70%).

Hold at the SRAM inputs after routing
-------------------------------------

The rebuilt layout met hold at global route (+0.100 ns, margin 0.1 ns), but the
routed repair ended at +0.011 ns, on an input of steering SRAM 0 at the slow
corner, where the SRAM's hold time is 0.985 ns::

   u_steer_mem.g_mem[0].u_sram.u_macro/A_BM[56]   2.249   2.260   0.011 (MET)

The repair inserted 3,064 hold cells, took back the 1,023 that the round had
pushed past a limit, among them the one on that input, and then undid the
whole round, because its worst hold end had not moved (the repair's log lines
are in tools/logs/route_repair_undo.txt). Plain hold repair on the same extracted wires, followed by an
incremental global route and a detailed route, reached +0.134 ns with no
transition violation. The route stage now runs that pass after the routed
repair.

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - routed repair alone
     - with the hold pass
   * - setup WNS, slow corner
     - +0.264 ns
     - +0.264 ns
   * - hold WNS
     - +0.011 ns
     - +0.134 ns
   * - hold cells
     - 1,168 (12,298 um2)
     - 4,213 (35,043 um2)
   * - router DRC violations
     - 0
     - 0

The ECO's transition margin
---------------------------

The first ECO layout repaired transition with a 10% margin, that is to
0.675 ns on the flow's extraction. The flow then read no pin over 0.75 ns, but
sign-off read seven::

   fail slew/func/slow_1p08V_125C: 7 pins over; worst _180038_/B1 0.7585 ns (at most 0.75),
        rebuffer40857/X 0.7571 ns (at most 0.75)

Sign-off times the slow corner with the maximum RC rules, about a tenth over
the nominal rules that the flow extracts with, and a slow edge grows with
both. The second ECO layout repairs to 0.6 ns (a 20% margin).

.. list-table::
   :header-rows: 1

   * - figure
     - base layout
     - ECO, 10% margin
     - ECO, 20% margin
   * - pins over 0.75 ns, flow
     - 22
     - 0
     - 0
   * - pins over 0.75 ns, sign-off slow corner
     - not run
     - 7
     - 0
   * - nets repaired
     -
     - 22
     - 161
   * - cells added, resized, moved
     -
     - 22, 6, 2
     - see the sign-off run
   * - setup WNS, sign-off
     - see the sign-off run
     - not read
     - +0.161 ns
   * - hold WNS at 60 ps, sign-off
     - see the sign-off run
     - not read
     - +0.102 ns

On the second ECO layout the sign-off checks frozen, electrical, slack, sdc,
constrained, clocks and exceptions passed (``--only``). The goals check needs
the figures of the placement and bench checks and was judged only in the whole
run.
