Design review
=============

The plan was reviewed from the requirements and the plan alone, with each
finding shown on a concrete failing case, and fixed before the RTL was written.
A second set of cases came from a later reading of the plan and the
requirements. Findings made while building the block are listed last. The last
column names the testbench run (``+test=NAME``), unit test, script or layout
run that covers the finding; a finding that nothing covers yet says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Lane results collide on the result chain: lane k finishes at c + k and
       lane 0's result reaches stage k at c + k, so five of six results of a
       generation are overwritten.
     - high
     - A lane puts its result onto the chain only into an empty position, so
       the results of a generation ride distinct, consecutive positions.
     - ``workload`` (every pixel once, with its own index, in order); solver
       unit test (consecutive positions, a lane fault that inserts blindly is
       caught)
   * - The covariance channels cannot hold the accumulator lanes: a pin-side
       halo equal to the 140 um channel leaves no rows, and two whole lanes need
       73% of a channel.
     - high
     - 10 um halos on every side; only the adders and memory registers stay in
       the channels; the multipliers and the snapshot buffer move to a 0.2 mm
       input strip.
     - placement runs (runs/), placed utilization by region
   * - A diagonal load added as an integer before normalization truncates to
       zero for small inputs and overflows 2^31 at full scale; with a zero load
       and fewer than 16 pulses the pivots are exactly 0.
     - high
     - The load is added after normalization in the mantissa domain with a
       guard bit, F is at least 1 (2^-16), pivots are clamped to the load
       floor with a sticky flag, and an all-zero gate takes exponent 0 and is
       flagged.
     - ``loads_min`` (one pulse of 1-LSB samples at F = 1, so every gate is
       rank one, and an all-zero gate), ``loads_full``, ``window_gap``; model
       tests; factorization unit test (a rank-one gate that clamps)
   * - The 0.75 ns clock slew limit is not the binding one: sign-off holds every
       clock pin to 150 ps at the typical corner and the SRAM clock pins'
       Liberty limit is 0.476 ns.
     - high
     - The tree is built to 150 ps typical at every clock pin, SRAMs included.
     - sign-off's clocks check (150 ps at typical); scripts/check_clock_slew.py
       at every tree pin, both modes, three corners (0.458 ns worst at slow
       on the first routed layout)
   * - SRAM hold at the slow corner (about 1.0 ns against 0.4 ns clock-to-Q)
       would need 0.6 ns of delay on about 850 SRAM inputs.
     - medium
     - Every SRAM clock pin is taken about 0.7 ns early from the tree.
     - scripts/check_clock_skew.py (SRAM lead, 0.34 to 0.97 ns, mean 0.63 ns,
       on the first routed layout) and scripts/check_area.py (hold buffers
       1.38% of cell area)
   * - Lane regions of equal width put four lanes at 69% between the steering
       memories and two at 46%.
     - medium
     - Regions sized by area: three lanes between the steering memories, three
       east of them.
     - placement runs (runs/)
   * - Write-without-read on the first pulse clears a gate only if the first
       pulse reaches it, so a short first pulse leaves later gates on top of the
       previous frame's sums.
     - medium
     - A written bit per gate, cleared at frame start.
     - ``frame_edges``, ``window_gap``; covariance unit test
   * - The handshake's held address, data and read data can change under one
       side's reset while the other side still sees the old request.
     - medium
     - The held registers have no reset and load only while the handshake is
       idle; an access during which the core enters reset ends with ERROR.
     - ``rst_core``, ``rst_fabric``, ``reset_sweep``; control unit test
   * - A zero steering vector gives a squared norm of 0, which the reciprocal
       cannot represent.
     - medium
     - The norm is clamped to 1 and the pixel carries the zero-norm flag.
     - ``loads_min`` (a zero steering vector); solver unit test

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The end of a frame's last pulse was undefined: with 64-gate pulses,
       WIN_START = 0 and PULSES = 4, the 384 beats after window gate 15 of
       pulse 4 would head the next frame without a start of pulse.
     - high
     - Accumulation ends after the last beat of window gate 15 of pulse
       PULSES; every frame first drops beats up to a ``snap_sop``; a
       ``snap_sop`` in the last pulse before the window is complete ends the
       phase with STREAM_ERR.
     - ``frame_edges``; covariance unit test; model tests
   * - A gate that receives no snapshot in a frame (40-gate pulses,
       WIN_START = 30) was loaded from the previous frame's sums or power-up
       contents.
     - high
     - The written bits are kept through the process phase and a gate whose
       bit is clear loads as all zeros, so it is flagged.
     - ``window_gap`` (two frames, the first with full data); covariance unit
       test
   * - The first AHB access after a fabric reset was lost, because a reset
       synchronizer kept the bridge in reset for two cycles after the bus
       could already issue a transfer.
     - high
     - The bridge is reset directly by ``hresetn``, which AHB-Lite releases
       synchronously to ``hclk``; its recovery and removal are timed.
     - ``rst_fabric``; control unit test
   * - Asserting ``rst_n`` during imaging could move a steering memory's
       address or enable inside its hold window, corrupting stored vectors
       without a flag, and zero-delay simulation cannot show it.
     - medium
     - Every memory input is registered in a flip-flop without an asynchronous
       reset that takes its idle value synchronously, so a core reset never
       moves a memory pin between clock edges and the steering memory keeps
       its contents.
     - ``rst_core`` (contents read back, next frame checked);
       scripts/check_sram_inputs.py on the netlist

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The steering bus and the slot number travel east together, so every
       lane sees the same word at the same local slot and a single capture
       slot cannot give each lane its own pixel's vector.
     - high
     - Lane k captures word w at local slot STEER_SLOT[w] + k, and the steering
       memory issues the six reads of a word on consecutive slots.
     - ``workload``; sequencer unit test (steering alignment)
   * - A lane read and the factorization unit's own access on one factor
       memory in the same cycle give the lane a wrong word.
     - medium
     - The sequencer images only a finished bank and factors the other; an
       assertion in the factorization unit fires if the two ever meet.
     - factorization unit test (a lane read on the bank being loaded trips the
       assertion); silent in every testbench run
   * - The first full-size synthesis gave 251,000 cells and 3.66 mm2 of
       standard cells against the plan's 105,000 cells and about 1.9 mm2, so
       the outline at 56% utilization would exceed 7 mm2. The kit has no
       full-adder cell, so each 24-bit product costs about 2,400 cells.
     - high
     - Three real products per complex product, one shared multiplier in the
       reciprocal square root, factor operands re-read from memory instead of
       register files, a 19-entry lane register file, one squarer a lane. The
       planned size is corrected in the specification's budgets.
     - trial synthesis runs (runs/)

Release reading
---------------

A reading of the tree for release 1.0 found the following. None of them asked
for a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix
     - covered by
   * - The ECO configuration includes the locked limits, whose clock entries
       (40 ps of hold uncertainty) and transition bar (1.2 ns) bind first, so
       the ECO's own 60 ps entries are never read and a transition bar can't
       be set a second time. With the ECO constraints loosened to 40 ps or to
       1.2 ns, the sign-off command's constraint and electrical checks still
       pass, so the ECO targets rested on its constraint file alone.
     - high
     - An own check (``make eco-targets``) reads each mode's constraints as
       the ECO's timing runs read them and fails on a clock with less than
       60 ps of hold uncertainty or a transition limit over 0.75 ns. The ECO
       configuration plants both loosened files as faults that this check
       must catch.
     - the faults check of the ECO sign-off (2 of 2 caught); ``make
       signoff`` and CI run the check
   * - Nine mutant survivors (0, 1, 13, 24 of the 30-draw, 96, 97, 98, 105,
       109 in control) have no test that kills them.
     - low
     - No short run of the testbench was found to reach any of them. Each is
       listed with its reading in the release record. None is proved.
     - the mutant check (26 of 30, 15 of 20)
   * - CI checked only for make and python3, while the build also needs
       NumPy, KLayout's Python module, Verilator, the kit and the
       machine-installed tools.
     - medium
     - .ci/run checks every command and Python module before the build,
       installs what has a package and stops with a line that names the
       rest.
     - a CI run from a clean clone with an empty HOME
   * - The kit's extra DRC rules had not been run to the end.
     - medium
     - The extra-rule table was run once by hand on the release GDS of the
       base revision. It ended after 3 h 31 min with 4 markers of rule M2.c1,
       all inside the row decoder of the kit's dual-port SRAM, which are the
       kit's.
     - the run by hand in the release record

Review of the release 1.1 plan
------------------------------

One reading of the plan for spare cells and a metal-only change, from the
requirements, the plan and the built design, found four faults before any of
it was built. Each fix went in ahead of the layouts of record.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix
     - covered by
   * - One design description can't judge both RTL revisions. With the error
       interrupt on, the layouts of record fail the RTL comparison and gate
       simulation on CTRL bit 3 and irq. With it off, the new test fails the
       bench and the changed revisions fail the RTL comparison.
     - high
     - The change sits behind CAPON_ERR_IRQ. design.json defines it and runs
       the new test, design_record.json does neither, and each sign-off
       configuration names the description that its layout implements. The
       define went in before the layouts of record were built.
     - the RTL check of each configuration against its own description;
       ``err_irq`` fails without the define (runs/err_irq.rst)
   * - The equivalence proofs of the layouts might refuse the spare flops,
       whose D is tied and whose Q reaches only the scan chain, so they are
       unread with scan_en held low.
     - high
     - The equivalence copy of each layout netlist leaves out every spare
       whose outputs reach only scan inputs, through buffers and inverters
       at most, and joins its chain neighbours past it. A spare that a change
       uses stays and is proved.
     - ``make equiv`` on the base layout of record, ``make eco-equiv``, and
       ``make change-equiv`` on the changed layouts (runs/spare_cells.rst,
       runs/metal_change.rst)
   * - Long wires from drive-1 cells break the ECO's 0.75 ns. a22oi_1 and
       a21oi_1 reach it at about 0.057 pF at the slow corner, and a
       metal-only change can neither resize nor buffer a tapped driver.
     - high
     - Clusters every 100 um over the control units, drive-1 spare outputs
       kept inside their cluster, and every tapped driver's new load checked
       with sign-off's slow-corner parasitics before a cluster is taken.
     - the change stage's timing of each candidate, and the electrical check
       of the changed ECO revision (runs/metal_change.rst)
   * - Removing all wiring of a touched net can change Metal5 and Via4,
       which a Metal1 to Metal4 reroute can't restore.
     - high
     - A net that only gains a load keeps its wiring element for element and
       gets a new branch. A net that loses a pin loses only wiring without
       Metal5 or Via4, and the stage stops otherwise (it did stop on the read
       multiplexer's bit-3 output, so the read-back enters one gate earlier).
     - the frozen comparison of both changed revisions with their layouts of
       record, Via4 and above included, and the project's layout comparison
       (runs/metal_change.rst)

Review of the release 1.2 plan
------------------------------

One reading of the plan for a 143 MHz speed grade, against the requirements,
the release 1.1 layouts' records and the kit's Liberty, found four faults
before the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix
     - covered by
   * - 14: The covariance read fails setup at the planned lead. The clock
       stage steered the lead over the registers' mean on estimated wires,
       while the read registers sit behind the lane's gate with 0.15 ns
       less lead, and the read needs 0.49 ns at 7.0 ns.
     - high
     - Under CAPON_GRADE_143 each covariance SRAM is clocked from a gate of
       its own, enabled as its lane's, and the clock stage moves that gate up
       the tree until the SRAM leads its own read registers by 1.0 ns on
       estimated wires. A gate joins a trunk only while every load of the
       trunk keeps a 0.55 ns edge.
     - ``make GRADE=143 sram-leads`` in the release 1.2 run (0.909 to
       1.195 ns on both revisions, derated, extracted, every covariance read
       at +0.206 ns or more) and the slack check of capon143 and capon143-eco
       (runs/speed_grade_trial.rst, runs/speed_grade.rst)
   * - 15: The interface's 35 ns ERROR bound after a core reset rests on
       2 x 7.692 ns and one hclk cycle, and is 34 ns at 7.0 ns.
     - high
     - Under CAPON_ALIVE_LATE the core-alive flag is set one core cycle later
       (ERROR up to 41.0 ns, OKAY from 68.0 ns). The flop lies outside the
       proof against design.json's RTL. The interface gives both grades'
       derivations.
     - The locked reset sweep passes at 7.0 ns with and without the stage,
       since its reads cannot reach the failing clock phase. A probe read of
       REG_ID from 30 to 85 ns after rst_n, in a copy of the testbench that
       is not committed, got OKAY at 34.52 ns without the stage and at
       41.52 ns with it (runs/reset_bound.rst). The project's own bench
       ``make reset-bound`` does the same reads at 70 core clock positions
       and fails without the stage (``make reset-bound-fault``: 5 reads at
       34.52 ns got OKAY).
   * - 16: The IR estimate was half the real drop with the supply at the
       TopMetal2 straps' ends alone, the block's only supply pins.
     - high
     - Every sign-off configuration feeds each rail at the 32 TopMetal2
       strap ends alone (signoff/feed_tm2.toml, written by
       scripts/feed_points.py), and ``make signoff`` judges a layout that it
       does not sign off again on its power and IR checks. The integration
       notes give each revision's drop and the share left to the SoC's grid.
     - the IR check of all eight configurations: 1.643% (release 1.1),
       1.794% (the grade), 1.380% (the low-power revision) on VDD
       (runs/supply_feed.rst)
   * - 17: One frozen table cannot serve the drop-in and the ECO, since the
       ECO's 3% goal counts changes from its start.
     - high
     - capon143 is frozen against the 130 MHz base layout of record (ports,
       pins, pin order, outline), and capon143-eco against the grade's own
       routed base (ports, logic, clock tree, pins, pin order, outline).
     - the frozen check of both configurations in the release 1.2 run (4 of 4
       and 6 of 6)

Found while closing release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix
     - covered by
   * - scan_en is held by case analysis in both modes, so no repair of the
       flow sees its slew: a 1.3 mm branch reached 2.0 ns against 1.2 ns at
       sign-off, and the ECO revision's scan_en tree 1.089 ns against 0.75 ns.
     - high
     - The grade's global-route stage and its ECO repair scan_en's nets with
       the case analysis lifted, to half the limit at global route and to the
       ECO's margin in a routed round of its own.
     - the electrical check of capon143 (1.089 ns against 1.2 ns) and
       capon143-eco (0.671 ns against 0.75 ns) in the release 1.2 run
   * - The grade's rows in runs/signoff.csv were written by figure checks
       that left out frozen, so the ECO's goal figure had no row and the
       record check failed a release run.
     - low
     - The row was written by the frozen, placement and goals checks with
       --record in a run of their own.
     - the record check of capon143-eco in the release 1.2 run

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix
     - covered by
   * - The metal change's own equivalence proof had not been seen to fail.
       Its bad-input run ended with no answer after 761 s.
     - medium
     - ``make change-equiv-fault`` gives the layout proof a copy of the
       changed base netlist with the inverter before the interrupt-source
       register made a buffer, and fails unless the proof finds a
       difference.
     - the target's run: not equivalent in 4.1 s, at irq
       (runs/change_equiv_fault.rst)
   * - The kit's extra-rule DRC table has not ended on any release 1.1 GDS.
     - medium
     - It is to run alone on the machine, since it takes over 3 h and 8.5 GB
       and the kernel stopped a sign-off run beside it in release 1.1.
     - open: not run in release 1.2, whose release runs left no slot alone
       on the machine (runs/release_1_2.rst)
   * - The changed ECO revision keeps 7 ps of transition margin at
       spare_113_nand_0/A, the CTRL read select that the change taps,
       driven by a buf_1.
     - low
     - A metal-only change can neither resize nor buffer that driver. The
       grade's ECO revision lists every net within 5% of its transition
       limit (runs/speed_grade.rst).
     - the electrical check of capon143-eco in the release 1.2 run: worst
       0.671 ns against 0.75 ns, no net within 5% (runs/speed_grade.rst);
       the 1.1 revision's 7 ps stay, as a metal-only change leaves them

Review of the release 1.3 plan
------------------------------

One reading of the plan for a low-power revision at 130 MHz, against the
requirements, the RTL, the clock stage, the kit's Liberty, the locked bench and
the release records, found four faults before the revision was built. Its
energy and time figures were arithmetic, not runs; the split that followed is
in runs/power_split.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix
     - covered by
   * - 18: gates enabled by the frame phase stop every AHB-Lite access outside
       a frame: the core-alive flag never rises, steering writes never issue,
       and the sequencer cannot wake on its own phase.
     - high
     - The core side of the handshake, the core-alive flag and the
       sequencer stay on the free clock; steer_mem is not gated; every new
       gate is enabled by its own unit's state, not the frame phase.
     - the locked workload and ahb_errors runs on the revision's RTL (make
       lp-checks) and on its netlists in the sign-off command's gate
       simulation (capon-lp)
   * - 19: unit gates over chol_unit and steer_mem would put the factor and
       steering SRAMs behind them and take away their clock lead, for no
       saving (an idle macro edge costs nothing).
     - high
     - No SRAM clock pin, wrapper input or read register is behind a new
       gate: chol_unit's gate covers its engine alone, with the factor
       memories, the lanes' read path, ld_ready and the hand-over on the free
       clock, and steer_mem is unchanged.
     - the own SRAM-lead and hold-cell checks and sign-off hold of both
       revisions (runs/low_power.rst)
   * - 20: phase gates and held operands have neither proof nor test, and a
       mutant on such an enable survives.
     - high
     - Each change is sorted into one of three kinds (runs/low_power_trial.rst).
       The gates that replace load enables are proved with make lp-rtl-equiv
       (the revision with its power-only enables held open against
       design.json's RTL, register by register, clock gates as enables). The
       power-only enables have checks of their own in
       tb/lp/capon_lp_checks.sv (closed while idle, open as the schedule
       needs, open in reset), on the RTL and on the netlists with the kit's
       cells. They run beside the description's bench, not in it: the
       sign-off command's design check refuses a bench that binds into the
       design.
     - make lp-checks, make GRADE=lp lp-gate-checks, make lp-checks-fault
       (fails on a gate rule), make lp-rtl-equiv (EQUIVALENT), the
       mutant check of capon-lp
   * - 21: SRAM accesses, leakage and the lanes' idle cycles have almost no
       reach; the saving must come from clock and register power, and a
       phase enable would keep load_unit and chol_unit clocked through all of
       imaging.
     - medium
     - The split was read first; load_unit and chol_unit's engine are
       enabled from their own busy state.
     - runs/power_split.rst and the trials' split by unit
       (runs/low_power_trial.rst)

Findings on release 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - finding
     - severity
     - fix
     - covered by
   * - The kit's extra-rule DRC table has never ended on a delivered GDS.
     - medium
     - To run alone on the machine, at most four at once, on release 1.1's
       changed revisions, release 1.2's revisions and the low-power
       revisions.
     - open: not run in this session, whose machine time went to the
       low-power revision's trials and sign-off runs
   * - The grade's base revision keeps 0.111 ns of transition margin on the
       scan_en tree, since global route priced a 700 um net at 57% of its
       routed capacitance.
     - medium
     - The low-power revision repairs scan_en's tree with its case analysis
       lifted to half the limit on the global-route estimate, and its ECO
       gives scan_en's nets a routed round of their own.
     - the electrical check of capon-lp and capon-lp-eco, with the nets
       within 10% of their limit listed in runs/low_power.rst
   * - The grade's worst setup path carries 2.4 ns of hold delay cells.
     - low
     - They come from the shift mode's hold check of a D input across the
       two domains (both test clocks in phase), which scan_en deselects; the
       low-power revision's shift constraints make those checks false with
       that reason (constraints/capon_lp_shift_holds.sdc).
     - runs/low_power_trial.rst; the hold-cell check of the revision
   * - runs/signoff.csv's capon143 rows came from trial run 9's layouts.
     - low
     - Rewritten from the released layouts in a run of their own.
     - runs/low_power.rst, section on the record rows
   * - The hand-off's SPEF sums change with the write date.
     - low
     - make handoff writes the SPEF header's date empty.
     - the Makefile's SPEF rule, which fails if the header is not replaced
   * - The nine mutant survivors have no killing test.
     - low
     - The sign-off command refuses a bench that reaches inside the design,
       and the locked bench is the only bench of the description, so a test
       can only add stimulus through a new top, which the locked bench does
       not allow. Each survivor's reading and its verdict in the revision's
       mutant check are in runs/low_power.rst.
     - the mutant check of capon-lp
