Power split of release 1.1's changed base revision
==================================================

Where the 117.0 mW of the 130 MHz block go, read before any change for the
low-power revision (release 1.3). The layout is release 1.1's changed base
revision (configuration ``capon-change``, ``build/flow/change``), byte for byte
the one of ``runs/changed_revisions.sha256``, taken from the release build of
release 1.2 (commit a0fbc04).

How it was run
--------------

``make power-split`` (mk/power.mk) runs the sign-off command's power check,
``signoff run CONFIG --only power``, once on the whole workload run and once on
each of its three phases, each window in a run of its own with its own output
folder (``build/split/change_PHASE``), four at a time with three cores each
(about 10 minutes). ``scripts/power_split.py`` then reads each run's figures
and its ``power/instances.tsv``. The windows are the workload's phases as the
top level's ports show them, printed by the revision's bench file
(``tb/lp/capon_lp_checks.sv``, ``FIGURE lp_start_ns`` and ``lp_acc_end_ns``)
in an RTL run of the locked workload at 7.692 ns:

.. list-table::
   :header-rows: 1

   * - phase
     - window (ns)
     - what runs
   * - bring-up
     - 0 to 690,433
     - both resets, ID and register reads, the 4,096 steering writes and their
       read-back over AHB-Lite; the frame sequencer is idle
   * - accumulation
     - 690,433 to 757,935
     - from the completed START write to the last snapshot beat taken before
       the first pixel
   * - imaging
     - 757,935 to the end (1,495,221)
     - loading, factorization and imaging of the 16 gates, then the end-of-frame
       register checks

The window ends are rounded to whole ns. Every revision of the 130 MHz block
runs the workload cycle for cycle alike at its ports, so the same windows serve
the low-power revision.

Instances with a hierarchical name are given to their unit; combinational cells
and repair or hold buffers that synthesis and layout left unnamed are given to
the unit whose named cells their outputs reach (the most frequent unit among
their sinks, through unnamed sinks). The clock tree's buffers and the spare
clusters have rows of their own. This attribution is the script's reading of
the netlist, not a figure of the sign-off command.

The split (mW averaged over each window)
----------------------------------------

Output of ``scripts/power_split.py --name change`` on the four runs:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - bring-up
     - accumulation
     - imaging
   * - window (us)
     - 1,495.2
     - 690.4
     - 67.5
     - 737.3
   * - energy (uJ)
     - 174.97
     - 33.71
     - 9.43
     - 138.54
   * - power_mw
     - 117.02
     - 48.82
     - 139.67
     - 187.91
   * - internal / switching / leakage
     - 82.92 / 34.06 / 0.04
     - 40.15 / 8.62 / 0.04
     - 117.06 / 22.56 / 0.04
     - 128.93 / 58.93 / 0.04
   * - clock
     - 24.47
     - 16.37
     - 19.90
     - 32.48
   * - sequential
     - 63.38
     - 31.86
     - 42.72
     - 96.23
   * - combinational
     - 27.95
     - 0.48
     - 13.39
     - 54.98
   * - macro
     - 1.21
     - 0.11
     - 63.65
     - 4.21

.. list-table:: By unit
   :header-rows: 1

   * - unit
     - whole run
     - bring-up
     - accumulation
     - imaging
   * - solve_lane, six lanes
     - 67.71
     - 8.82
     - 8.85
     - 126.04
   * - clock tree buffers
     - 24.15
     - 16.10
     - 19.62
     - 32.09
   * - snap_in
     - 6.87
     - 7.47
     - 15.49
     - 7.19
   * - steer_mem
     - 4.53
     - 4.64
     - 4.90
     - 5.29
   * - chol_unit's engine
     - 4.14
     - 3.84
     - 3.84
     - 4.90
   * - chol_unit's factor memories and wrappers
     - 2.45
     - 1.27
     - 1.28
     - 5.68
   * - load_unit
     - 1.93
     - 2.12
     - 2.79
     - 1.92
   * - frame_seq
     - 1.17
     - 1.23
     - 1.24
     - 1.25
   * - rsqrt_unit
     - 0.92
     - 1.05
     - 1.05
     - 0.91
   * - acc_lane, four lanes (with their COV SRAMs)
     - 0.89
     - 0.08
     - 77.06
     - 0.27
   * - csr
     - 0.75
     - 0.77
     - 0.79
     - 0.80
   * - spare clusters
     - 0.73
     - 0.70
     - 0.75
     - 0.75
   * - pix_out
     - 0.45
     - 0.42
     - 0.42
     - 0.51
   * - ahb_bridge, ports, reset_ctrl
     - 0.33
     - 0.29
     - 1.58
     - 0.30

Reading
-------

* The figure that the plan names first: in the bring-up half (46% of the run),
  with the sequencer idle, the block draws 48.8 mW, of which 31.9 mW is
  sequential (flops' clock pins, about 5.6 uW a free-running flop at 130 MHz)
  and 16.4 mW clock tree. Its largest users are the flops that load every
  cycle though nothing runs: snap_in's snapshot buffer and channel copy (768
  flops, 4.3 mW) and operand pipeline, each lane's slot, factor and steering
  buses and result chain (about 1.3 mW a lane), steer_mem's SRAM wrappers
  (about 4.1 mW, which stay on the free clock by finding 19), and load_unit,
  chol_unit's engine and rsqrt_unit (7.0 mW together).
* load_unit and chol_unit's engine with rsqrt_unit draw 7.0 mW idle and 7.7 mW
  in imaging, in which they work about 1,818 of every 5,848 cycles.
* Imaging is 79% of the energy. The solver lanes draw 126 mW there, most of
  it their datapath at work every cycle; the squarer of the squared norm
  (operands, 28 x 28 product, about 1.8 mW a lane) is used in only two cycles
  of each of the 16 y(j) of a pixel.
* Accumulation is short (67.5 us): its 63.7 mW of SRAM power are the
  covariance read-modify-writes, every one needed.
* Leakage is 0.04 mW. The goal of 100 mW asks 25.5 uJ of the 175 uJ.

The low-power revision's trials and its split after the changes are in
``runs/low_power_trial.rst``.
