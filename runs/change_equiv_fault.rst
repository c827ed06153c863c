The metal-only change's layout proof against a bad input
=========================================================

``make change-equiv`` proves each changed layout of release 1.1 equal to the
changed RTL in two chained proofs: the changed RTL's own synthesis against the
RTL, then the changed layout's netlist against that synthesis, register by
register, with scan_en held low. The layout proof had not been seen to fail.
Its only bad input in release 1.1, the base layout of record without the
change, ended with no answer after 761 s (exit 2, runs/metal_change.rst),
because the two differ only after an AHB-Lite write sets CTRL.ERR_IRQ_EN.

``make change-equiv-fault`` gives the layout proof of the changed base
revision a copy of its netlist with one used spare cell of the change given
another function. ``scripts/netlist_fault.py`` writes the copy of both
netlists (with and without the scan outputs), and the proof reads the copy
without them, as ``change-equiv`` does. The job is the layout proof's own, with
the same settings and the same 900 s budget. The target passes only when the
proof ends NOT-EQUIVALENT with exit 1. A pass of the proof (exit 0) or no
answer (exit 2) fails it. The RTL proof is not run, because its inputs do not
change.

Inputs were the release build of commit ``829ddc0`` (runs/release_1_1.rst):
``build/flow/change/final_netlist.v``, its twin without the scan outputs and
``build/flow/change/synth_netlist_without_scan.v``. Every run below used 4
threads, with its proof folder under ``/var/cache/proof/``. The make runs were
given ``-o`` for both netlists, so that make took the release build's netlists
as they were.

The faults
----------

The first choice was the NAND2 of the CTRL read-back (spare_113_nand_1, the
read term) made an AND2 (sg13g2_and2_1, output X). This inverts input B of the
read multiplexer's bit-3 NAND3, so read data bit 3 is wrong on reads that go
through that input. The difference reaches a port only through a register
read on the AHB-Lite port, which crosses into the core clock domain and back.
The proof ended with no answer after 900 s, twice (by hand, then through the
target)::

   Found difference: NOT VERIFIED (INCONCLUSIVE: budget-exhausted)
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out
   equivalence: bad input not refuted (exit 2)
   make: *** [mk/change.mk:49: change-equiv-fault] Error 1

The fault of record is shallower. The inverter that drives the
interrupt-source register's D (spare_113_inv_0, sg13g2_inv_2) is made a buffer
(sg13g2_buf_2, output X)::

   < sg13g2_inv_2 spare_113_inv_0 (.Y(change_irq_src_next),
   > sg13g2_buf_2 spare_113_inv_0 (.X(change_irq_src_next),

After reset STATUS.DONE, STATUS.STREAM_ERR, IRQ_EN and ERR_IRQ_EN are all 0,
so the a22oi gives 1 and the register ``u_csr.irq_src`` loads 1 in place of 0
on the first core clock edge out of reset.

The counterexample
------------------

The run of record was made at commit ``da57f13`` by::

   make change-equiv-fault THREADS=4 CHANGE_FAULT=/var/cache/proof/fault \
       -o build/flow/change/final_netlist.v -o build/flow/change/synth_netlist.v

It took 7.1 s, of which the proof took 4.1 s (861 MB)::

   netlist fault: spare_113_inv_0 sg13g2_inv_2 -> sg13g2_buf_2 in /var/cache/proof/fault/netlist/final_netlist.v
   netlist fault: spare_113_inv_0 sg13g2_inv_2 -> sg13g2_buf_2 in /var/cache/proof/fault/netlist/final_netlist_without_scan.v
   Found difference for PO: irq (index 0)
   diagnosis: registers without partner (none found): golden u_csr.cfg_err_irq_en$_DFFE_PP0P_, candidate scan_lockup_7, candidate spare_113_flop
   Verdict: NOT-EQUIVALENT (exit 1)
   equivalence: bad input refuted

The report gives one difference, at the output ``irq`` in frame 15. The 15
frames are the 4 reset cycles with both clocks together (8 frames), then 3
rising edges of clk and 3 of hclk, one after the other. The witness holds
test_mode at 1, which connects the core registers' reset to rst_n directly,
so ``u_csr.irq_src`` loads 1 on the first clk edge after reset. The
synchronizer ``u_ahb_bridge.u_irq_sync`` then takes it in two hclk edges and
the irq register in a third, so irq is 1 in the faulty netlist and 0 in the
synthesis. The tool marks its witness incomplete, and its waveform shows no
register change, so the counterexample was replayed in the simulator on both
netlists, with a testbench written for the purpose and not kept in the
project (4 reset cycles, AHB-Lite idle, no snapshots, 10 cycles of each clock
afterwards):

.. list-table::
   :header-rows: 1

   * - netlist
     - test_mode
     - ``u_csr.irq_src`` is 1 after
     - ``irq`` is 1 after
   * - changed base layout, spare_113_inv_0 a buffer
     - 1
     - the 1st clk edge
     - the 3rd hclk edge
   * - changed base layout, spare_113_inv_0 a buffer
     - 0
     - the 3rd clk edge
     - the 5th hclk edge
   * - changed RTL's synthesis
     - 1 and 0
     - never
     - never

With test_mode at 0 the two-flop release synchronizer of the core reset adds
two clk edges. The proof found the shorter case because test_mode is a free
input in the job.

The check seen to fail
----------------------

.. list-table::
   :header-rows: 1

   * - bad input given to change-equiv-fault
     - proof
     - target
   * - spare_113_inv_0 made sg13g2_inv_1 (the same function)
     - EQUIVALENT (exit 0), 21 s for the target
     - fails, "bad input not refuted (exit 0)"
   * - spare_113_nand_1 made sg13g2_and2_1
     - INCONCLUSIVE (exit 2), 900 s
     - fails, "bad input not refuted (exit 2)"
   * - spare_113_inv_0 made sg13g2_buf_2
     - NOT-EQUIVALENT (exit 1), 4.1 s
     - passes

``scripts/netlist_fault.py`` stops with exit 1 and writes nothing when the
instance is not found exactly once (spare_113_nand_9, "0 instances named"),
when a renamed pin is not connected exactly once, or when the new master is
the old one.

Not run or open
---------------

* The fault run covers the changed base revision's layout proof only. The
  changed ECO revision's proof reads the same kind of netlist and was not
  given a bad input.
* The read-back fault (spare_113_nand_1) stays undecided within the proof's
  budget, so a fault whose first difference needs a register access over the
  AHB-Lite port is still not caught by this proof in 900 s.
* ``make signoff`` does not run change-equiv-fault.
