Release 1.0
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit ``3da5708`` with an empty build folder and a read-only copy of the
locked limits beside it. It synthesized the RTL, built the base layout to GDS,
ran the ECO on it, and then ran the sign-off command with the release bars and
the project's own checks on each revision, and the ECO's SRAM placement,
equivalence and target checks. It ran without ``--record``, so the record
check compared the run with runs/signoff.csv. The base layout is the one of
the earlier clean run (final DEF 870814f4, route 88be8e02, ECO 9068d2d7).
The whole run took 1 h 50 min: the flow 9 minutes, the base sign-off 40
minutes and its own checks 8 minutes, the ECO sign-off 43 minutes, and the
ECO's own checks and its SRAM placement, equivalence and target checks 10
minutes. Nothing failed.

Verdicts
--------

Base revision (signoff/capon.toml)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        12 of 12 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  electrical   19 of 19 items passed, 657 s
   PASS  slack        42 of 42 items passed, 664 s
   PASS  lvs          12 of 12 items passed, 1806 s
   PASS  ir           2 of 2 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 1906 s
   PASS  rtl          7 of 7 items passed, 2391 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS capon: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision (signoff/capon_eco.toml)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  electrical   19 of 19 items passed, 600 s
   PASS  slack        42 of 42 items passed, 619 s
   PASS  frozen       6 of 6 items passed, 1111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 151 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS capon-eco: 32 passed; not applicable: rebuilt, levels

Every check that had nothing to judge says why. In the base configuration
frozen has nothing to judge (it freezes nothing), rebuilt lists no view,
levels finds no hardened block without a netlist, and faults lists no fault
for the base run. In the ECO configuration only rebuilt and levels are not
applicable, for the same reasons. The ECO run judged the frozen comparison
with the base layout, the 3% goal and the outline goal, and its faults check
saw the own target check catch both loosened ECO constraint files::

   the command exited with 2 and printed 'fail max transition'
   the command exited with 2 and printed 'fail hold uncertainty'

The lock check passed in both runs, and the record check compared 16 figures
of the base run and 17 of the ECO run with runs/signoff.csv.

Own checks on the base layout::

   ok    4213 hold cells (^hold\d+$), 35043 um2 of 3064128 um2 standard-cell area: 1.144%, under 2%
   ok    synthesized cell area 2425953 um2: 56.36% of the free core, target 56% within 1 point
   ok    aspect ratio 4.378, from 3.5 to 4.5
   ok    clk: 19871 registers, insertion 2.083 to 2.404 ns, mean 2.191 ns, skew 0.321 ns (limit 0.9 ns)
   ok    func slow: worst clock slew 0.345 ns at clkbuf_1_1_0_clk/A (sg13g2_buf_16), 0 of 33301 pins over 0.75 ns
   SCAN PASS

Own checks on the ECO layout, and the ECO's checks::

   ok    4214 hold cells (^hold\d+$), 35051 um2 of 3065113 um2 standard-cell area: 1.144%, under 2%
   ok    func slow: worst clock slew 0.345 ns at clkbuf_1_1_0_clk/A (sg13g2_buf_16), 0 of 33301 pins over 0.75 ns
   ok    clk: 19871 registers, insertion 2.083 to 2.404 ns, mean 2.191 ns, skew 0.321 ns (limit 0.9 ns)
   SCAN PASS
   sram placement: 14 macros compared, 0 differences
   ok   hold uncertainty/func: clk 0.06 ns (at least 0.06 ns)
   ok   max transition/func: 0.75 ns on [current_design] (at most 0.75 ns)
   ok   hold uncertainty/shift: clk 0.06 ns (at least 0.06 ns)
   ok   max transition/shift: 0.75 ns on [current_design] (at most 0.75 ns)

The equivalence proof of the ECO layout's netlist against the base layout's
ended equivalent (exit 0).

Worst paths at sign-off
-----------------------

Setup, functional mode, slow corner (base revision):

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack
   * - g_acc[2].u_acc_lane.u_re_mem.rd_data[1] (flop)
     - g_acc[2].u_acc_lane.u_re_mem.b_din[31] (flop)
     - +0.161 ns
   * - u_snap_in.opnd_diag (flop)
     - u_snap_in.sum_re[3][22] (flop)
     - +0.234 ns
   * - u_snap_in.opnd_diag (flop)
     - u_snap_in.sum_re[3][23] (flop)
     - +0.238 ns

Hold, fast corner (base revision, 40 ps of hold uncertainty):

.. list-table::
   :header-rows: 1

   * - mode
     - start point
     - end point
     - slack
   * - func
     - g_acc[1].u_acc_lane.u_im_mem.b_din[23] (flop)
     - g_acc[1].u_acc_lane.u_im_mem.u_macro/B_DIN[23] (SRAM)
     - +0.122 ns
   * - func
     - g_acc[2].u_acc_lane.u_im_mem.b_din[23] (flop)
     - g_acc[2].u_acc_lane.u_im_mem.u_macro/B_DIN[23] (SRAM)
     - +0.126 ns
   * - func
     - g_acc[1].u_acc_lane.u_im_mem.b_din[25] (flop)
     - g_acc[1].u_acc_lane.u_im_mem.u_macro/B_DIN[25] (SRAM)
     - +0.128 ns
   * - shift
     - the same three paths
     - the same three SRAM pins
     - +0.122, +0.126, +0.128 ns

In shift mode the three worst hold paths are the functional ones, because the
SRAM write-data paths hold no scan multiplexer and both modes see the same
clock tree at the fast corner.

The setup margin is set by the read-modify-write of the covariance SRAMs.
The word read from an accumulator's SRAM is registered, a 32-bit adder adds
the new product, and the sum is registered as the SRAM's write data. The
worst path runs through about 30 cells of the adder's carry chain, most of
them AND-OR cells of drive 1, between two scan flops whose clock-to-output
delay (0.59 ns) and setup time (0.42 ns) take a seventh of the period. The
next step for this margin would be a parallel-prefix form of the accumulate
adder at synthesis, which shortens the carry chain, before any change of
the schedule. The hold margin is set by the SRAM write-data inputs of the
covariance SRAMs, whose clock pins lead the registers' mean clock arrival.

Global route
------------

The global router used 33.5% of the routing resource, 45.4% on Metal2,
42.5% on Metal3, 37.5% on Metal4 and 24.4% on Metal5. After its own repair, 10
tracks of overflow were left, all vertical on Metal2 and at most 2 in any one
global-routing cell, and no other layer was over. Detailed routing then ended with 0 violations. The router's summary is kept
in tools/logs/release_global_route.txt.

ECO, before and after
---------------------

The figures before the ECO come from the base layout judged with the ECO
targets. They were taken after the earlier clean run, with
``-D layout=final --only electrical,slack`` on the same final DEF
(runs/clean_signoff.rst), and were not taken again, since the release run's
base layout is that one byte for byte. The figures after the ECO come from
the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - base layout, ECO targets
     - ECO layout
   * - hold WNS at 60 ps (func fast)
     - +0.102 ns
     - +0.102 ns
   * - transition violations at 0.75 ns (slow)
     - 65, worst 1.000 ns
     - 0, worst 0.698 ns
   * - setup WNS, TNS (func slow)
     - +0.161 ns, 0
     - +0.161 ns, 0
   * - hold-buffer area
     - 35,043 um2
     - 35,051 um2
   * - instances added, resized, moved
     -
     - 123, 50, 73 (0.115% of 213,343)

Mutant survivors
----------------

The mutant check passed with 26 of 30 and 15 of 20 in control, with the same
draw as the earlier runs. No short run of the testbench that design.json
names was found to reach any of the nine survivors, so none has a killing
test. The readings below come from the RTL. None is proved, and no
assertion or proof backs them.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reading
   * - 0
     - lane 5's output gate taken from the other bank
     - Every period's descriptor takes the pending gate, skipped periods
       included. Lane 5's last active generation is 41 and the next one is
       generation 42 of the same gate, so both banks hold the same gate when
       the lane's result is captured at six lanes.
   * - 1
     - steering address register loaded on register accesses too
     - The address reaches a memory only during a steering access, which
       loads it at the edge that raises the request, and it can't change
       while that access runs.
   * - 13
     - a steering SRAM's read enable held high during core reset
     - It moves a memory pin only while the memory is idle. The memory enable
       still resets to 0, and the kit's model reads only when enabled.
   * - 24
     - FRAMES read arm never matches
     - It shows only once FRAMES reaches 256. FRAMES is read-only, resets to 0
       and has no preset, and 256 frames take about 188 ms of simulated
       time, about 125 times the workload run.
   * - 96
     - lane 3's slot-zero strobe inverted
     - The descriptors are written a cycle late, or written again with the
       same values while the slot bus is idle, and nothing reads that bank in
       that cycle. The wrong value left after reset is masked because the
       late-operation enable is 0 in the first period.
   * - 97
     - the reciprocal square root's output register loaded every cycle
     - An output would change only if the factorization unit read the result
       after the next column's computation started, which the column order
       prevents.
   * - 98
     - a lane 5 slot-bus flag without reset
     - The lane's run flag is reset and masks it, and the flag takes lane 4's
       reset value at the first clock edge, since clk runs during rst_n.
   * - 105
     - the load unit's gate register loaded every cycle
     - Its input changes only together with the load start, and the register
       is read only outside idle.
   * - 109
     - the load unit's read-out compare forced true
     - It matters only after a rewind, which needs the factorization unit to
       refuse data during a load stream. The sequencer starts a load only
       after that unit has finished, so the rewind is not reached from the
       ports.

The extra-rule DRC table
------------------------

The kit's extra-rule table (sg13g2_maximal) was run once by hand, outside
``make signoff``, on the GDS of the base revision with six threads in deep
mode. That GDS was built at commit 85c147f. It equals the release run's
record for record, except for the library and structure timestamps, and both
come from the same final DEF. The run ended after 12,669 s (3 h 31 min) with 4
markers, all of rule M2.c1 (Metal2 end-cap enclosure of Via1), at two
positions in each of two placements of the cell RM_IHPSG13_2P_ROWDEC7, the row
decoder of the kit's dual-port SRAM. They come with the kit's macro and are
recorded as the kit's, not waived. No marker lies in the block's own cells or
wiring. The same holds for the 5,632 off-grid Metal1 pin shapes that the
kit's full DRC runner marked inside the SRAM cells in the earlier clean run.

CI
--

.ci/run now checks every command and Python module that CI and the sign-off
use before the build. It installs what has a Debian package (or uses pip into
the build folder where python3 is not Debian's) and stops with one line that
names whatever is still missing. It ran from a fresh clone of commit 3da5708
as root, with an empty HOME and a minimal PATH, in 24.5 minutes, and passed.
On that PATH python3 was Debian's 3.13, which lacked pytest, and CI installed
it from Debian. As a new unix user, CI stops at once with a line saying that
the sign-off command does not run for that user, because the command's own
Python lies under root's home folder, which other users can't enter. That is
a property of this machine and stays open.

What failed or went unchecked
-----------------------------

Nothing failed in the release run. These were left unchecked or stay open:

* The kit's extra DRC rules are outside both sign-off runs (``[decks]
  extra_rules = false``). Their table was run by hand on the base revision's
  GDS only, and not on the ECO revision's.
* The nine mutant survivors have readings and no killing test, and no reading
  is proved. A bench with monitor assertions for survivors 0, 97 and 109 was
  built in a scratch folder and not run.
* CI was not seen to pass as a new unix user (see CI above).
* ``make eco-targets`` reads each mode's constraints in a session of the slow
  corner only. Uncertainty and transition limits in the constraints do not
  depend on the corner, but the sessions of the typical and fast corners are
  not read.
* ``make handoff`` was not part of this run, and the hand-off views were not
  written from the release layouts. The views at hand were written in an
  earlier session, before the layout was last rebuilt, and ``make handoff``
  in the release build writes them anew.
* The RTL check rests 2,020 of 64,085 compare points on random cycles.
