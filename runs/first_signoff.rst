First sign-off runs
===================

The routed layouts of the first routed layout record were signed off in full, both modes (func
and shift) at the slow, typical and fast corners, with every check. The decks ran without the
kit's extra rules (``[decks] extra_rules = false``), which the command allows over 10,000 cells,
and with ``patience = 4`` for about 200,000 placed cells.

First run
---------

The first run took 29 minutes on its own and gave SIGNOFF FAIL. Most failures were rows of
signoff/pending under which nothing failed any more, because the layout now reaches the final
stage. The real misses were::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   fail slew/func/slow_1p08V_125C: 552 pins over; worst g_acc[2].u_acc_lane.u_re_mem.rd_data[13]$_DFF_P_/RESET_B 2.029 ns (at most 1.2)
   fail port_buffers: 58 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ...
   fail shorts: 199678 shorts: the inside of ANTENNA_1 (m1_0_712#) ... with the inside of ANTENNA_10 ...
   fail cell_pins: 321 LEF pins have no label in their cell's layout: sg13g2_a21o_1/A1, ...
   fail gds/macros: 3 macros differ from their own GDS files

The slew misses are constant nets. Flops without a reset have RESET_B tied high, and the repairs
of the first timing-driven placement had buffered the shared ties into trees of 3,322 inverters
and buffers with long wires. The flow's timer leaves constant nets untimed, so no repair saw
their slew. The place stage now gives every tied pin its own tie cell before the first placement
and keeps ties apart afterwards, which leaves 8 repeaters on constant nets.

The LVS failures came from the GDS merge, which read every cell and SRAM as its LEF geometry
(KLayout's macro resolution mode 1), so the DRC of the first run judged abstracts only. The
merge now takes every macro's own layout (mode 2).

The bridge serves NONSEQ and SEQ transfers alike, so ahb_htrans[0] is listed as an unread input
with that reason. The place stage now buffers every port that switches.

Everything else passed in the first run: slack in both modes at every corner, clocks,
electrical limits other than the above, routing, antennas, grid, IR drop, power, equivalence,
crossings, gate-level simulation, coverage, the SDC, constraints and exceptions.

Second run
----------

The second run, on the layout with those fixes, was recorded (``--record``, runs/signoff.csv).
It took 49 minutes with 8 cores (``-j 8``) while other work shared the machine, most of it in the
LVS extraction of the real cell layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, slow (ns)
     - +0.337
     - +0.219
   * - hold slack, fast (ns)
     - +0.105
     - +0.111
   * - cell area (um2)
     - 2,966,288
     - 3,057,562
   * - slew misses at the slow corner
     - 552
     - 0
   * - ports without a buffer
     - 58
     - 0
   * - DRC markers
     - 0 (on LEF abstracts)
     - 0
   * - LVS
     - LEF geometry, 199,678 shorts
     - clean
   * - IR drop (%)
     - 0.13
     - 0.10
   * - power (mW)
     - 116.0
     - 116.1

Slack, clocks (clock slew 68 ps at typical, skew 0.28 ns), electrical limits, port buffers,
placement, routing, antennas, grid, IR drop, power, DRC of the main rules and LVS all passed. The
command printed SIGNOFF FAIL, and every failure but two was a row of the old pending list under
which nothing failed. Those rows are gone, and with the new list the same results give SIGNOFF
OPEN. The two misses that stay listed::

   fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
      rtl/capon_sched_pkg.sv:9: ERROR: syntax error, unexpected '[' ...

The scan outputs kept the RTL's constant driver, a buffer behind a tie, on a net with the port's
name after stitching. The stitch now removes that cone, and the layout with the fix was routed
(+0.229 ns setup, +0.133 ns hold) and proved equivalent to the RTL, but not signed off. The rtl
check cannot read the kit's SRAM models or the schedule package, and is listed as a fault of
the command, with the project's own equivalence proofs standing in.

Sign-off reads setup 0.14 ns worse than the flow's routed figure (+0.219 against +0.356 ns),
because it times the slow corner with the extraction rules' capacitance raised by 12%, where
the flow uses the nominal rules. Hold agrees within 12 ps.

Not checked
-----------

* On the final layout of the third run, ``signoff run --only structure,equiv`` passed but for
  the removed pending row, so the scan outputs' drivers are gone. The project's own checks passed
  there too: clock slew at most 0.279 ns against 0.75 ns, register skew 0.267 ns, hold buffers
  33,906 um2 (1.1% of the placed cell area), utilization 56.4% and aspect 4.38. The scan shift's
  result was not read before this record was written. That layout had no whole sign-off run.
* The kit's extra DRC rules and the stricter antenna deck were not run.
