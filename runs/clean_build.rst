Clean CI build
==============

The CI target was run into an empty build folder, with the RTL of commit 4ae2742: synthesis,
floorplan, placement, clock tree and global routing, then the slack gate, the early sign-off run
on the placed DEF, the floorplan and scan check and the equivalence proofs. It took 5 minutes 18
seconds on 8 threads, with a peak of about 2.7 GB.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 14 s
     - 171,694 cells, 19,980 registers, 2.43 mm2
   * - floorplan
     - 11 s
     - die 5328.5 x 1217.2 um, 6.486 mm2, 56.4% utilization, aspect 4.4
   * - placement
     - 53 s
     - WNS +0.616 ns, hold -0.004 ns
   * - clock tree
     - 32 s
     - WNS +0.320 ns, hold +0.050 ns
   * - global route
     - 10 s
     - WNS +0.325 ns, hold -0.125 ns, 1,104 tracks of overflow
   * - early sign-off
     - 134 s
     - SIGNOFF PARTIAL: lock, sdc, constrained and exceptions pass
   * - floorplan and scan check
     - 10 s
     - all passed
   * - equivalence
     - 75 s
     - both proofs EQUIVALENT

The outline now meets the specification's 7 mm2 and the check's band of 3.3 to 4.5 for the
aspect ratio, since the solver lanes and the factorization unit shrank (the lanes from about
23,000 to 21,000 cells each, chol_unit from 35,500 to 14,300).

Equivalence
-----------

One proof of the layout netlist against the RTL had not ended after 25 minutes, and a proof of
the synthesized netlist against the RTL guided by the synthesis stages alone ended inconclusive
after its 15-minute budget::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 867 s

Synthesis now also writes its hints, which name the registers that it merged or removed. With
them the RTL proof ended in under a minute, and the layout netlist was then proved against the
synthesized one, register by register, in 15 seconds::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; the run starts from a reset ...

Congestion
----------

The tightest gcell lay in the input strip at 110% ((100.8, 590.4) to (129.6, 619.2) um), with
0.3% of the die above 100%, but the congestion report puts almost all of the overflow in the two
covariance channels. Metal3 carries 584 of the overflowing tracks.

Not run
-------

Detailed routing, extraction, sign-off timing and the bench were not part of this run. The hold
misses at global route are the pixel outputs, which no repair after global routing pads yet.

SRAM clocks
-----------

The tree builder puts the SRAM clock pins on branches of their own. At the slow corner they
arrive 1.61 to 2.20 ns after the clock port, 0.28 to 0.87 ns before the registers' mean of
2.48 ns, so the plan's 0.7 ns lead is met on average but not on every SRAM. The SRAM read paths
are the tightest after the tree (+0.354 ns on a covariance SRAM in the previous run).
