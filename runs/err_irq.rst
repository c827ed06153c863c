Error interrupt: RTL revision and its test
==========================================

The error interrupt (CTRL bit 3, ERR_IRQ_EN) is in ``csr`` behind the define
``CAPON_ERR_IRQ``. design.json describes the RTL revision with the define and
design_record.json the one without it. The testbench run ``err_irq`` was
written from the register and interrupt sections of the interface
description and added to design.json only, with random initial state
(``+test=err_irq +verilator+rand+reset+2 +verilator+seed+15``). It drives its
own snapshot beats and checks the pixels of its one frame by gate and index
only.

The run covers these cases:

* bit 3 reads back as written, with bits 1 and 2 keeping their own values,
  reserved bits reading 0, and CONT alone starting no frame
* the write that sets START sets ERR_IRQ_EN with it, both while idle and
  while a frame runs
* a stream error raises irq within 4 hclk cycles of the clk edge that accepts
  the snap_sop beat when ERR_IRQ_EN is set, and a second one raises nothing
  when it is clear (with IRQ_EN set)
* with STREAM_ERR set, irq follows ERR_IRQ_EN within 4 hclk cycles of the
  write's OKAY, and IRQ_EN alone leaves it low
* with DONE and STREAM_ERR both set, irq is low without an enable and high
  with either enable alone
* with both enables irq stays high until both bits are cleared, and
  ERR_IRQ_EN alone with only DONE set keeps it low
* writing 1 to STREAM_ERR, or to DONE, drops irq within 4 hclk cycles
* a fabric reset keeps CTRL and STATUS, and irq is back 4 hclk cycles after
  hresetn rises (the existing monitor checks it low during the reset and for 3
  cycles after)
* a core reset in the accumulate phase of a second frame, with STREAM_ERR
  and ERR_IRQ_EN set, drops irq within 4 hclk cycles and leaves CTRL and
  STATUS at 0

Without the change
------------------

The bench was built with Verilator using the switches and models of
tools/sim.mk, once without and once with ``-DCAPON_ERR_IRQ``, and run as
``capon_tb +verilator+seed+1 +test=err_irq +verilator+rand+reset+2
+verilator+seed+15 +period_ns=7.692``. Without the define the run stops at
its twelfth error after 9 us::

   ERROR at 2553.9 ns [err_irq]: CTRL after writing 00000008: read 00000000 from 0004, expected 00000008
   ERROR at 2813.9 ns [err_irq]: CTRL after writing 0000000e: read 00000006 from 0004, expected 0000000e
   ERROR at 5113.9 ns [err_irq]: CTRL after START with ERR_IRQ_EN: read 00000000 from 0004, expected 00000008
   ERROR at 6113.9 ns [err_irq]: irq 0 4 hclk cycles after a stream error with ERR_IRQ_EN set
   ERROR at 7213.9 ns [err_irq]: CTRL with both enables: read 00000004 from 0004, expected 0000000c
   BENCH FAIL: 12 errors, stopped

With the define the run passes in 756 us of simulated time and 2.6 s of
CPU time::

   BENCH PASS
   - Verilator: $finish at 756us; walltime 2.595 s; speed 291.431 us/s

Four mutants of the new logic were made by hand in a copy of ``csr`` and
built with the define. The run caught each of them.

.. list-table::
   :header-rows: 1

   * - change in csr
     - first failure
   * - STREAM_ERR term gated by IRQ_EN instead of ERR_IRQ_EN
     - irq 0 4 hclk cycles after a stream error with ERR_IRQ_EN set
   * - error term taken from DONE instead of STREAM_ERR
     - irq 0 4 hclk cycles after a stream error with ERR_IRQ_EN set
   * - ERR_IRQ_EN without its reset
     - CTRL after reset: read 00000008, expected 00000000
   * - ERR_IRQ_EN not written by a write that sets START
     - CTRL after START with ERR_IRQ_EN: read 00000000, expected 00000008

Sign-off of both descriptions
-----------------------------

Both runs took the files of commit e8fc243 on 4 cores. The record
description ran ``signoff run signoff/capon.toml --only
design,bench,coverage,mutants``. The changed description ran the same
checks from a temporary configuration that included the two shared files of
signoff/ and named design.json. That configuration was not committed::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        12 of 12 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 760 s
   SIGNOFF PARTIAL capon (not signed off): 4 passed; not run: lock, gatesim, ...

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 758 s
   SIGNOFF PARTIAL scratch_change_fn (not signed off): 4 passed; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - figure
     - without the define (design_record.json)
     - with the define (design.json)
   * - bench runs
     - 8, all passing
     - 9, all passing
   * - simulation time of all runs
     - 19.7 s
     - 22.5 s
   * - lines covered
     - 1,438 of 1,446 (99.45%)
     - 1,444 of 1,452 (99.45%)
   * - branches covered
     - 573 of 577 (99.31%)
     - 576 of 580 (99.31%)
   * - mutants caught, all
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 15 of 20
     - 15 of 20
   * - survivors
     - 0, 1, 13, 24, 96, 97, 98, 105, 109
     - 0, 1, 13, 24, 96, 97, 98, 105, 109
   * - wall time of the run
     - 12 min 41 s
     - 12 min 40 s

The six new lines and three new branches are all covered, and the
uncovered points are the same in both runs. Both draws are the same 50
mutants with the same verdicts, and the survivors are those of release 1.0.
In the changed description the mutant check credits 17 of the 41 caught
mutants to the new run.

Failures and open items
-----------------------

The first version of the run failed with the define. It took the count of
accepted beats after the START write, when the second frame had already
taken beats, and then waited for a negative delay, which stopped the
simulator. Both were bench faults and were fixed before the run was
committed. No other run failed.

These points were not checked:

* The draw holds no mutant in the new logic, so the mutant figures say
  nothing about it. The four mutants above were run by hand, outside the
  sign-off command.
* The pixel words of the run's frame are not compared with the reference
  model, only their gate and index.
* Gate-level simulation, the four-state reset simulation and the layouts
  were not run against either revision.
* The reference model's table of methods in the model document does not yet
  name the ``err_irq`` argument of ``CaponModel``, and the table of runs has
  no row for these runs.
