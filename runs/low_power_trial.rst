Low-power revision: trials
==========================

Release 1.3's low-power revision of the 130 MHz block (design_lp.json,
configurations ``capon-lp`` and ``capon-lp-eco``), from release 1.1's 117.0 mW
towards the goal of at most 100 mW on the whole locked workload run (typical
corner, functional mode). The split that ranks the levers is in
``runs/power_split.rst``. Every trial below is a full layout of its own build
folder in the outline, SRAM places and pins of the 130 MHz base layout of
record (``make GRADE=lp``, 8 or 6 threads), judged by the sign-off command's
power check (``signoff run ... --only power``, its own ``--out``) on the routed
base revision. The flow's slacks are its own report of the routed stage
(global-route estimate for setup repair, extracted after routing); sign-off's
are in ``runs/low_power.rst``.

The changes
-----------

Each change is one of the plan's three kinds (architecture, "After release 1.2:
a low-power revision at 130 MHz"; design review, finding 20). All are selected
by ``CAPON_LP`` in the revision's own description, so design.json and the
grade keep their netlists.

.. list-table::
   :header-rows: 1

   * - change
     - unit
     - kind
     - enable
   * - snapshot buffer gate (``u_fill_gate``)
     - snap_in
     - gate that replaces a load enable
     - ``window_beat`` (a beat of the window taken), and the core reset
   * - channel copy gate (``u_chan_gate``)
     - snap_in
     - gate that replaces a load enable
     - the first entry's issue, and the core reset
   * - operand pipeline gate (``u_pipe_gate``: channel selects, operands,
       products)
     - snap_in
     - power-only enable
     - ``acc_en``, the accumulator lanes' own clock enable, which covers the
       32 entries and 7 cycles of tail
   * - slot and data bus gate (``u_bus_gate``)
     - each solve_lane
     - power-only enable
     - ``sb_run | sb_run_out``: a slot on the bus or leaving it
   * - result chain gate (``u_chain_gate``)
     - each solve_lane
     - power-only enable
     - ``res_valid_in | pending``
   * - squarer operand and product gates (``u_operand_gate``,
       ``u_square_gate``), behind the lane's own gate
     - each solve_lane
     - power-only enable (held operands)
     - ``v3 & rsq3 | n1`` and ``n1 | n2``: the two cycles of each y(j)
   * - unit gate (``u_unit_gate``)
     - load_unit
     - power-only enable
     - ``ld_start``, a state other than idle, reads in flight, the output
       valid
   * - engine gate (``u_unit_gate``), rsqrt_unit included
     - chol_unit
     - power-only enable
     - ``ld_valid | running``; the factor memories, the lanes' read path,
       ``ld_ready`` and the hand-over stay on the free clock (finding 19)

Every new gate's enable includes the core reset (but the squarer's, which
stand behind the lane's own gate) and every gate's test input is scan_en. No
SRAM clock pin, wrapper input or read register is behind a new gate, the core
side of the handshake, the core-alive flag and the sequencer stay on the free
clock (finding 18), and steer_mem is unchanged. No gate is inferred by
synthesis: with the register policy that the sign-off's register check needs
(kept registers), synthesis's clock gating found 10 gates for 47 bits on
design.json, so the gates are written in the RTL.

Checks of the changes
---------------------

* ``make lp-rtl-equiv``: the revision's RTL with every power-only enable held
  open (``CAPON_LP_OPEN``) against design.json's RTL, each through its own
  synthesis, the two netlists register by register with clock gates taken as
  the enables that they replace and scan_en low. EQUIVALENT (exit 0), after two
  failed proofs that each found a real difference of the open build: the
  squarer's gates first took the free clock (they load where the lane's gate
  holds), and the snapshot buffer's reset loads took inputs that design.json's
  registers never take (now left out under ``CAPON_LP_OPEN``; they load words
  that nothing reads).
* ``tb/lp/capon_lp_checks.sv``, in the revision's bench files: a monitor in
  every clock-gate cell and a port monitor check four rules: each new gate
  closed while the block is idle at its ports (after reset, before START, after
  a frame's last pixel); open in each frame, each lane's squarer gates exactly
  32 times for each pixel that the lane images; the snapshot buffer, channel
  copy, operand pipeline, load_unit and engine gates within bounds from the
  specification's beats and 2,000 cycles a gate; every gate open in a core
  reset. All nine locked runs pass on the RTL with these checks, ``FIGURE
  gate_cycles 5848``, 27.4 s of CPU for the nine runs.
* ``make lp-checks-fault`` builds the RTL with the power-only enables held open
  and must fail on a gate rule. Before snap_in's reset loads were left out
  under ``CAPON_LP_OPEN`` it failed on ``u_snap_in.u_pipe_gate`` open at
  165.4 ns while the block was idle; since then it fails at 104 ns on
  ``u_snap_in.u_chan_gate``, which passed no edge in the 13-cycle core reset
  (the CI run of this record's commit first failed the target, which still
  looked for the first message alone).
* On netlists: the sign-off command's netlist runs read each cell as logic with
  no cell instance, so the monitors are not bound there and the frame rules
  are not judged (the bench prints so). ``make GRADE=lp lp-gate-checks`` runs
  the workload, a stream-error run and a reset sweep on the synthesized and the
  base layout's netlists with the kit's cells in the four-state simulator,
  where every gate carries its monitor (33 s for the workload on the
  synthesized netlist). On trial A's synthesized netlist, which has no
  load_unit or engine gate, it failed as it must ("no clock gate
  u_chol_unit.u_unit_gate.u_cell").
* Unit tests: the factorization unit's bench (tests/unit/factor) built with
  ``CAPON_LP`` gives ``rsqrt_latency_cycles 15`` (16 with both registers, as
  release 1.1) and ``gate_factor_cycles 1818``, the same as release 1.1; 20 of
  its 21 runs pass. ``chol_seed2`` fails with a watchdog: that bench drives the
  unit's inputs in the time step of the clock edge, which the ungated
  registers take at that edge and the engine's gate, latched before the edge,
  cannot. In the block the inputs come from registers. The run stays in as a
  listed miss; a bench that drives its inputs after the edge is open work.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - build
     - RTL and flow
     - power (mW)
     - flow setup / hold WNS at route (ns)
     - hold cells (um2, % of cell area)
     - placed cell area (um2)
   * - 0
     - ``build/flow_lp0``
     - design.json's RTL in the revision's flow (no power change)
     - 117.61
     - +0.306 / +0.139
     - 35,595, 1.152%
     - 3,090,968
   * - A
     - ``build/flow_lpA``
     - snap_in's three gates, each lane's bus, chain and squarer gates (then on
       the free clock)
     - 99.90
     - +0.394 / +0.142
     - 48,234, 1.550%
     - 3,111,926
   * - B
     - ``build/flow_lpB``
     - A and the load_unit and engine gates
     - 94.10
     - +0.193 / +0.105
     - 39,768, 1.275%
     - 3,119,393
   * - C
     - ``build/flow_lpC``
     - B with the squarer's gates behind the lane's gate, and the layout's
       shift mode without hold checks on D inputs (a flow-only file)
     - power check passed; the run was stopped for memory before its report
       was written
     - +0.385 / +0.135
     - 37,674, 1.216%
     - 3,099,322
   * - D
     - ``build/flow_lpD`` (removed)
     - C with downsizing at global route
     - not run (layout equal to C's)
     - +0.385 / +0.135
     - 37,720, 1.217%
     - 3,099,391
   * - E
     - ``build/flow_lp``
     - C with the cross-domain D-input hold checks false in the shift
       constraints that flow and sign-off both read
     - 92.40
     - +0.376 / +0.134
     - 37,611, 1.214%
     - 3,099,240

Power by unit, whole run (``scripts/power_split.py``):

.. list-table::
   :header-rows: 1

   * - unit
     - trial 0
     - A
     - B
   * - solve_lane, six lanes
     - 67.34
     - 60.63
     - 60.63
   * - clock tree buffers
     - 25.20
     - 19.83
     - 19.11
   * - snap_in
     - 6.88
     - 1.24
     - 1.23
   * - chol_unit's engine
     - 4.03
     - 4.11
     - 1.46
   * - load_unit
     - 1.94
     - 1.93
     - 0.08
   * - rsqrt_unit
     - 0.92
     - 0.93
     - 0.17
   * - all others
     - 11.30
     - 11.23
     - 11.42
   * - groups: clock / sequential / combinational
     - 25.53 / 63.34 / 27.53
     - 20.24 / 52.48 / 25.97
     - 19.53 / 47.48 / 25.88

Reading: snap_in's three gates took 5.6 mW off the unit and the lanes' gates
6.7 mW, and the tree below the new gates 5.4 mW; the load and engine gates
then 4.6 mW more and 0.7 mW of tree. Trial A's new gates cost 12,600 um2 of hold
cells (clock arrivals behind the gates differ from the free tree's); trial B's
enables from the engine's state took 0.2 ns of setup slack. Trial E's
squarer gates behind the lane's gate and its shift exceptions took 1.7 mW more
and 2,157 um2 of hold cells off trial B. Every change pays its way: none came
out.

The hold cells of the 143 MHz grade's worst setup path
------------------------------------------------------

The grade's worst setup path (``u_ahb_bridge.hs_addr[15]`` to
``u_csr.stv_wdata[29]``) carries 2.4 ns of delay cells. The check that placed
them is the shift mode's hold check at the fast corner, from the held AHB
request's registers (hclk) to the D inputs of the core registers that take it
(clk), with both test clocks in phase at 25 MHz: the layout's timer, run with
the flow's scenes on the low-power revision's global-route database, reports
it as mode shift, scene shift_fast, from ``u_ahb_bridge.hs_addr[14]`` to the D
input of ``u_csr.stv_wdata[9]``, required 1.067 ns from a 0.85 ns difference in
tree latency, met by three delay cells. The functional hold of this crossing is
false in the func mode (``set_false_path -hold`` beside its max-delay bound).

``scripts/hold_cause.tcl`` (a plain timing session on the grade's released
base layout, extracted, fast corner) reported the path unconstrained in shift
mode too, which misled trial C: its flow took these checks out of the layout's
shift mode alone (a flow-only constraint file), and the sign-off command, which
times them, then failed hold in shift mode at every corner (worst -0.779 ns at
the slow corner, ``u_ahb_bridge.hs_wdata[27]`` to ``u_csr.stv_wdata[27]``,
92 to 114 endpoints). So the check is one that sign-off makes.

It is not real: in shift, scan_en is 1 by case analysis and selects every scan
flop's scan input, so no flop captures a D input in that mode, and capture is
not a mode of this block's sign-off. The revision's shift constraints
(``constraints/capon_lp_shift_holds.sdc``, appended to the 130 MHz shift
constraints by make) now say so: no hold check from either domain's clock to
the other domain's registers' D inputs, with that reason; the scan paths
between the domains (chain 7 through its lockup latch, into SCD) and every
setup check keep theirs. Flow and sign-off read the same file, and those delay
cells go (trial E).

Tried and left out
------------------

* Downsizing off the critical paths at global route
  (``repair_timing -recover_power 100`` down to the routed stage's setup
  margin, under a 0.75 ns transition limit; trial D, ``build/flow_lpD``):
  the repair resized no cell, and the layout came out the same as trial C
  (placed cell area 3,099,391 um2, flow slacks +0.385 / +0.135 ns). The
  setting and its code came out.
* Synthesis's own clock gating (kind: gates that replace load enables): 10
  gates for 47 bits under the kept-register policy, see above.
