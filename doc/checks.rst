Project sign-off checks
=======================

The sign-off command judges function, logic, timing, the layout and the decks.
The specification's targets that it does not measure are held by the
project's own checks, which read the final layout (``build/flow/final.def``),
its netlist (``build/flow/final.v``) and the synthesized netlist.
``make own-checks`` runs them all and fails when any one fails, and
``make signoff`` runs it after the sign-off command. Each check is also a make
target of its own.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - script
   * - ``clock-slew``
     - slew at every pin of both clock trees, in both modes at the slow,
       typical and fast corners
     - 0.75 ns
     - clock_tree.tcl, check_clock_slew.py
   * - ``clock-skew``
     - spread of the clock arrival over the registers of each clock, and over
       the SRAM clock pins, in the functional mode at each corner
     - 0.9 ns over the registers
     - clock_tree.tcl, check_clock_skew.py
   * - ``hold-buffers``
     - area of the cells that hold repair inserted, as a share of the
       standard-cell area
     - under 2%
     - check_area.py
   * - ``utilization``
     - standard-cell area over the core less the SRAMs and their halos, at
       synthesis and as placed
     - 56% within one point at synthesis
     - check_area.py
   * - ``outline``
     - die width, height, area and aspect ratio
     - aspect 3.5 to 4.5
     - check_area.py
   * - ``scan-shift``
     - a shift through each of the eight chains of the netlist
     - every chain delivers its input after exactly its length
     - scan_chains.py, tb/scan/scan_tb.sv

The make variables ``CHECK_DEF``, ``CHECK_NETLIST``, ``CHECK_SYNTH`` and
``CHECK_PARASITICS`` point the checks at another stage. A layout before
detailed routing is checked with placement estimates, for example::

   make own-checks CHECK_DEF=build/flow/grt.def CHECK_NETLIST=NETLIST.v CHECK_PARASITICS=estimated

The DEF and the netlist must come from the same database, because the scan
check takes the chain order from the one and simulates the other. Results go
to a folder of ``build/checks/`` named by the layout's folder and stage
(``flow_final`` for the final layout). The clock tables take about a minute a
mode and corner, and own-checks runs two at a time with two threads each.

Clock tables
------------

``clock_tree.tcl`` loads the layout in OpenROAD with one corner's Liberty (the
slow, typical and fast views of the standard cells and SRAMs), reads the
constraints of one mode, propagates the clocks and walks each clock from its
source port. Every load pin on a clock net is followed through the cell if one
of its outputs carries the clock (buffers, clock gates and muxes), and ends the
walk otherwise (flop, lockup latch and SRAM clock pins). Clock-gate enables and
any other data use of a clock are not part of the tree. The table lists every
pin of the walk with its worst slew and, for register and SRAM clock pins, the
rising-edge arrival midway between the early and late figure, which takes the
OCV derates out. A table fails to read if the session stopped early, if any pin
has no slew or arrival, or if the walk did not reach every register and SRAM
clock pin that the timer knows.

On a routed layout the parasitics are extracted with the kit's OpenRCX rules,
which the sign-off command also uses, and scaled for each corner by the spread
of the kit's maximum and minimum rule sets against their nominal set: 17% more
resistance and capacitance at slow, 17% less at fast. Those rule sets are not
used directly, because their nominal set reads about half again the
capacitance of the OpenRCX rules. On the first routed layout the worst clock
pin read 0.887 ns at slow with the maximum set, and 0.458 ns as extracted
here. A clock net that the SPEF leaves unannotated stops the session.
Extraction takes about 1 minute 40 seconds a corner, and own-checks about
6.5 minutes on the routed layout. Before routing, the
placement estimate uses the flow platform's average layer RC with no layer
assignment, which reads long trunk nets slower than global routing does. Those
figures are estimates.

Clock slew
----------

The specification limits the transition on clock nets to 0.75 ns, and the
constraints of both modes state it with ``set_max_transition -clock_path``. The
check fails on any pin over the limit in any of the six tables, prints the
worst pins, and also fails if either constraint file states a looser clock
limit. The tree is built to the slow corner.

Clock skew and insertion delay
------------------------------

For each corner the check prints, for each clock, the earliest, latest and mean
arrival at the registers and their spread (the skew), and the same figures for
the 22 SRAM clock pins with how far each runs ahead of the registers' mean. The
plan takes every SRAM clock pin about 0.7 ns early. The check fails when the
register skew of a clock exceeds 0.9 ns.

The limit comes from the SRAM read path, the tightest path of the period. A
read of a covariance or steering SRAM takes 6.63 ns * 1.05 + 0.3 ns of setup at
the read register + 0.23 ns of uncertainty = 7.49 ns of the 7.692 ns period,
0.20 ns to spare with no skew, and 0.9 ns when the SRAM is clocked 0.7 ns early
and the read register at the registers' mean. No register arrives earlier than
the mean by more than the spread of all registers, so a skew of at most 0.9 ns
keeps every read path positive even where its read register is the earliest
register of the block. The same limit is applied at the typical and fast
corners and to hclk, whose paths are shorter or whose period is longer. The
SRAMs' advance itself is reported, not judged, because each read path is timed
by the sign-off command.

Hold-buffer area
----------------

The cells that hold repair inserts carry the names ``hold<N>`` (buffers and
delay cells). Their area is divided by the standard-cell area of the layout
without fill and decap cells, and must stay under 2%, the base revision's
target. The name pattern is an option of the script (``--pattern``), for a
repair that names its cells otherwise.

Utilization
-----------

Utilization is the standard-cell area over the core less the SRAMs and their
10 um halos, as the floorplan defines it. The blocked area is the union of the
SRAM boxes widened by their halos and clipped to the core. At synthesis (the
synthesized netlist's cells, sized from the kit's LEF) it must be 56% within
one point, because the outline was fixed from that figure. As placed it is
printed only, with its growth over synthesis.

Outline
-------

The check prints the die's width, height and area, and fails on an aspect
ratio outside 3.5 to 4.5, read as a ratio that rounds to the specification's
4:1. The height is set by the covariance block, so the ratio follows the cell
area. The area limit of 7 mm2 is a goal of the sign-off command and is not
judged here.

Scan shift
----------

``scan_chains.py`` traces each chain in the DEF from ``scan_in[k]`` to
``scan_out[k]`` through the scan inputs of the flops, the lockup latch and any
buffers and inverters, and writes the length and polarity of each chain. It
fails on a chain that forks, stops, loops or ends on the wrong port, and on a
scan flop that no chain reaches.

The testbench drives ``clk`` and ``hclk`` from one 25 MHz shift clock, holds
``scan_en`` and ``test_mode`` high and both resets released, and shifts a
different pseudo-random sequence into each chain for the longest chain's
length plus 96 cycles. Each ``scan_out[k]`` must show bit n of its sequence
after exactly length + n - 1 shifts, for 96 bits. A chain that is longer or
shorter shows its start state or other bits of the sequence there, and an
unknown value never matches. The lockup latch of chain 7
passes the fabric flops' data on the low phase and adds no cycle. The netlist
runs with the kit's cell and SRAM models without their specify blocks. A run
takes about 5 seconds.

How each check was seen to fail
-------------------------------

Each input below was made from the global-route layout and its netlist, and
each run failed as shown.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - clock-slew
     - the global-route layout itself, with placement estimates
     - two trunk buffer inputs at 0.93 and 0.92 ns (clkbuf_2_0_0_clk/A,
       clkbuf_2_1_0_clk/A), in every mode and corner
   * - clock-slew
     - a copy of the functional constraints with 1.2 ns on clock paths
     - the constraints are reported looser than 0.75 ns
   * - clock-slew, clock-skew
     - a clock table cut short, and a missing table
     - "cut short, no end line", "No such file or directory"
   * - clock tables
     - a routed test layout whose SPEF lacks one clock net
     - the session stops: the clock net has no extracted parasitics
   * - clock-skew
     - one leaf clock buffer moved 4.1 mm from its registers
     - skew 7.014 ns at the slow corner
   * - hold-buffers
     - every repair buffer (``rebuffer<N>``) renamed as a hold cell
     - 24,664 cells, 6.06% of the cell area
   * - utilization
     - the synthesized netlist given twice
     - 112.7% at synthesis
   * - outline
     - the die made twice as tall
     - aspect ratio 2.19
   * - scan-shift
     - the netlist with the scan inputs of two flops of chain 3 swapped
       (positions 100 and 1000)
     - 60 of 96 bits wrong on chain 3, the other chains pass
   * - scan-shift
     - a scan chain length one short in the chain table
     - 48 of 96 bits wrong on chain 7
   * - scan-shift
     - a DEF with the scan input of one flop of chain 5 disconnected
     - the trace stops after position 699 of chain 5

ECO revision
------------

``make signoff`` runs the own checks a second time on the ECO layout
(``CHECK_DEF=build/flow/eco.def``, results in ``build/checks/flow_eco``), with
the same limits, since the clock slew and hold-buffer targets are the same in
both revisions. Three checks belong to the ECO alone.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - script
   * - ``eco-frozen``
     - name, master, place, orientation and placement status of every SRAM,
       base layout against ECO layout
     - no difference, and 14 SRAMs in the base layout
     - check_eco_frozen.py
   * - ``eco-equiv``
     - the ECO layout's netlist against the base layout's, register by
       register, with scan_en held low and the scan outputs taken off both
     - equivalent
     - the equivalence tool, as in ``make equiv``
   * - ``eco-targets``
     - hold uncertainty of every clock and every transition limit, from each
       mode's constraints read in a timing session of its own in the order
       that the ECO configuration lists them, after the tree is built
     - at least 60 ps, at most 0.75 ns
     - check_eco_targets.py, eco_constraints.tcl

``check_eco_frozen.py`` was seen to fail on the base DEF with the real
covariance SRAM of lane 0 moved up by 10 database units (0.01 um): one
difference reported, exit 1.

``eco-targets`` is the only check that holds the ECO's own targets, because
the locked limits that the ECO configuration includes bind 40 ps and 1.2 ns
first, and the sign-off command's constraint and electrical checks passed on
the ECO layout with the ECO constraints loosened to 40 ps of hold uncertainty
and, in a second run, to 1.2 ns of transition. The check failed on each of
these two files, on every clock and in both modes, and the ECO configuration
keeps both as faults that it must catch.

Metal-only change
-----------------

``make change-equiv`` proves each changed revision equal to the changed RTL in
two proofs that chain: the changed RTL's own synthesis against the RTL, then
the changed layout's netlist against that synthesis, register by register,
with scan_en held low and the scan outputs taken off both netlists.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``change-equiv-fault``
     - a copy of the changed base layout's netlist with the inverter that
       drives the interrupt-source register's D (spare_113_inv_0) made a
       buffer, given to the layout proof with its own settings and budget
     - must end not equivalent with a counterexample; the target fails when
       the proof passes or gives no answer

The layout proof refuted that copy in 4.1 s, at the output irq 3 clk and 3
hclk edges after reset (runs/change_equiv_fault.rst). A read-back fault of the
same change (spare_113_nand_1 made an AND2) gave no answer within the 900 s
budget, and the target failed on it as it must.

143 MHz grade
-------------

``make GRADE=143 own-checks`` runs every check above on the grade's layout
(results in ``build/checks/flow143_final``) with the grade's constraints, and
one more. The utilization check holds the grade to the outline of record
instead of the 56% target.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - script
   * - ``sram-leads``
     - each SRAM's lead over its own read registers at the slow corner on
       extracted clocks: the capture clock's arrival at the read register less
       the SRAM clock's, both derated, with the common path's pessimism given
       back, from the worst read path, and that path's slack
     - 0.55 ns for the covariance SRAMs, 0.35 ns for the steering SRAMs (the
       143 MHz grade), and no negative read slack
     - sram_leads.tcl, check_sram_leads.py
   * - ``utilization``
     - die and free core against the 130 MHz base layout of record; the
       synthesized and placed utilization are reported
     - the same die and free core
     - check_area.py ``--outline-of``
   * - ``grade-rtl-equiv``
     - the grade's RTL without its late core-alive flag (CAPON_ERR_IRQ and
       CAPON_GRADE_143) against design.json's, in three proofs that chain:
       each revision's synthesis against its RTL, then the two netlists
       register by register, where a copy of a clock gate stands for the gate
       that it copies
     - equivalent
     - the equivalence tool
   * - ``reset-bound``
     - reads of REG_ID at leads of 30 to 85 ns after rst_n rises, at 70
       positions of the core clock, on the grade's RTL at 7.0 ns and
       design.json's at 7.692 ns (tests/reset_bound/reset_bound_tb.sv)
     - ERROR before 35 ns, OKAY from 80 ns (the interface, section "Resets")
     - the simulator

Each was seen to fail:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - sram-leads
     - the 130 MHz changed base layout timed with the grade's constraints
     - 8 of 14 SRAMs fail, every covariance read short by 0.092 to 0.291 ns
       with 0.58 to 0.77 ns of lead
   * - utilization
     - a record whose die is 72 um wider
     - the die differs, exit 1
   * - reset-bound (``make reset-bound-fault``)
     - the grade's RTL without CAPON_ALIVE_LATE
     - RESET BOUND FAIL: 5 reads at a lead of 34.52 ns got OKAY, with the
       first clk edge 0.05 to 0.45 ns after rst_n
   * - grade-rtl-equiv
     - the grade's RTL with the late core-alive flag as the revised side
     - both RTL proofs pass and the netlist proof gives no answer, since the
       extra flop has no partner (exit 2), so the target fails

Low-power revision
------------------

The low-power revision (``make GRADE=lp``) runs every own check of the grade on
both its layouts (results in ``build/checks/flow_lp_final`` and
``flow_lp_eco``), with one change and five checks more. The SRAM-lead check's
bars of 0.55 and 0.35 ns are what the reads need at 7.0 ns; at 7.692 ns the
same reads have 0.692 ns more, so for this revision the check holds each read
to its own setup slack and reports the leads.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - script
   * - ``lp-checks``
     - the revision's RTL with every run of the description and
       tb/lp/capon_lp_checks.sv bound in: a monitor in each clock-gate cell,
       a monitor at the top level's ports
     - each new gate closed while the block is idle at its ports, open in each
       frame (each lane's squarer gates 32 times a pixel of the lane), within
       bounds from beats and the 2,000-cycle budget, open in a core reset
     - the simulator
   * - ``lp-gate-checks`` (``GRADE=lp``)
     - the same checks on the synthesized and the base layout's netlists with
       the kit's cells: the workload, a stream-error run, a reset sweep
     - every run passes, and a frame is judged in each run that has frames
     - the four-state simulator
   * - ``lp-rtl-equiv``
     - the revision's RTL with its power-only enables held open against
       design.json's, in three chained proofs, the netlists register by
       register with clock gates as enables and scan_en low
     - equivalent
     - the equivalence tool
   * - ``lp-mutant-equiv``
     - survivor 26 of capon-lp's mutant draw against the revision's RTL,
       outputs alone
     - equivalent (not reached: the search ran out at 765 s)
     - the equivalence tool
   * - ``slew_margin.tcl`` (a report, no make target)
     - pins whose transition lies within a share of the limit, slow corner,
       own extraction
     - listed
     - slew_margin.tcl

They run beside the description's bench and not in it: the sign-off command's
design check refuses a bench that reaches inside the design (``bind``), and
failed capon-lp on it when the checks were among the bench files. For the
same reason the sign-off command's mutant check cannot see them, and its
survivor 26 stays open under a 'tool:' row in signoff/pending, with
``make lp-mutant-checks`` standing in: it applies the mutation to a copy of
the RTL and passes only when the checks fail on a gate rule.

Each was seen to fail:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - lp-checks (``make lp-checks-fault``)
     - the revision with every power-only enable held open (CAPON_LP_OPEN)
     - ``u_snap_in.u_chan_gate`` passed no edge in the 13-cycle core reset,
       at 104 ns (before snap_in's reset loads were left out under
       CAPON_LP_OPEN: ``u_snap_in.u_pipe_gate`` open at 165.4 ns while idle)
   * - lp-checks (``make lp-mutant-checks``)
     - survivor 26's mutation (the reset term of chol_unit's engine gate
       inverted), in a copy of the RTL
     - ``u_chol_unit.u_unit_gate.u_cell`` passed no edge in a core reset of
       13 cycles, at 104 ns, in each of the nine runs
   * - lp-gate-checks
     - trial A's synthesized netlist, without the load_unit and engine gates
     - "no clock gate u_chol_unit.u_unit_gate.u_cell in the design"
   * - lp-rtl-equiv
     - the revision before two fixes: the squarer's gates on the free clock,
       the snapshot buffer's reset loads
     - the netlist proof found data differences at ``square`` and ``chan``
       (exit 2), so the target failed

Not covered
-----------

The checks have run on the clock-tree, global-route and first routed layouts
of one build. The skew limit does not cover the hold side of the early SRAM clock,
which the sign-off command times. The scan check shifts only, with no capture
cycle. The extraction scales every net alike and leaves out the corner
differences between layers.
