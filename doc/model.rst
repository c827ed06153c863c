Reference model
===============

The reference model is a bit-exact, cycle-free description of the Capon
imaging engine in Python 3 with numpy. For a sequence of register accesses,
steering-memory writes and snapshot beats it gives every pixel word, status
bit and gate flag that the specification and the interface description
define, and the number of beats that each frame takes from the source. It has
no notion of cycles, so a testbench compares the content and order of what
leaves the block, not its timing.

The model is the package ``model``: ``model.arith`` holds the integer
arithmetic of one gate, and ``model.capon_model`` the block at its ports. The
tests are in ``model/test_model.py`` and run from the repository root with
``python3 -m pytest model``. They need numpy and pytest and take about five
seconds.

Arithmetic
----------

Every function works on Python integers, with complex values as (re, im)
tuples, and asserts the bounds that the specification derives for its inputs
and results. A value outside them raises ``AssertionError`` instead of
wrapping. Saturation is modelled as specified, but by default it also raises,
because the specification states that it cannot occur for a valid factor.
``strict=False`` turns that off and counts the saturated results instead.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``cov_products(samples)``
     - the 128 products of one gate snapshot of 16 (I, Q) samples, in entry
       order
   * - ``accumulate(sums, products)``
     - the new 32-bit sums; ``sums=None`` is the first snapshot of a frame
   * - ``entry_channels(e)``, ``cross_index(i, j)``
     - ``('diag', m)`` or ``('cross', i, j)`` for entry e, and the cross index c
   * - ``normalize_gate(entries, load_f, written=True)``
     - ``diag`` (the 16 loaded diagonals A(k, k)), ``cross`` (120 normalized
       cross terms), ``lam``, ``shift``, ``zero``, ``norm_diag`` and
       ``exponent``
   * - ``rsqrt(d)``
     - r = RSQRT(d); ``trace=True`` adds X, e, k and Y after the seed and each
       step
   * - ``cholesky(diag, cross, lam)``
     - ``L`` (a dict over (i, j)), ``r``, ``clamp``, ``pivots`` (d after the
       clamp), ``peak`` (the largest partial sum) and ``saturated``
   * - ``solve(L, r, a)``
     - (N, zero_norm) for one steering vector; ``trace=True`` adds y(j), the
       b(j) that each y(j) was formed from, and the largest solver state
   * - ``solve_many(L, r, vectors)``
     - the same for many vectors at once in int64, which is exact because no
       intermediate reaches 2^57
   * - ``brightness(N, shift)``
     - (E, mantissa); ``trace=True`` adds q, Mx and Z after each step
   * - ``pixel_word(gate, pixel, gate_flag, zero_norm, E, mantissa)``
     - the 48-bit pixel word; ``unpack_pixel_word`` splits one
   * - ``loaded_words(loaded)``, ``factor_words(factor)``
     - the loaded matrix in stream order (16 diagonals, then c = 0 to 119), and
       the factor words keyed by solver operation, ``('rsq', j, j)`` or
       ``('mac', i, j)``, as the schedule generator names them

Block
-----

``CaponModel(lanes=6, err_irq=True)`` holds the registers, the steering memory
and the frame state. ``err_irq=False`` models the RTL revision without
CAPON_ERR_IRQ, where CTRL bit 3 reads 0 and STREAM_ERR raises no interrupt.

.. list-table::
   :header-rows: 1

   * - method
     - function
   * - ``read(address, size=2)``, ``write(address, data, size=2)``
     - one AHB-Lite access; the result has ``ok`` (False for ERROR) and
       ``data``
   * - ``start()``
     - writes CTRL.START, keeping CONT and IRQ_EN
   * - ``write_steering(pixel, vector)``, ``load_steering(vectors)``
     - steering writes through the address map
   * - ``set_core_reset(asserted)``
     - asserts or releases the core reset; while it is asserted every access
       gets ERROR
   * - ``frame(beats)``
     - runs the frame that START or continuous mode has begun
   * - ``run(beats, count)``
     - runs frames one after another and returns their results and the beats
       left
   * - ``irq``
     - the level of ``irq``

A core reset sets every register to its reset value and keeps the steering
memory. The steering memory starts as zeros, while the hardware's power-up
contents are undefined, so a testbench must write every element that it
images.

``frame`` takes the beats that the source holds, as a list of
(``snap_data``, ``snap_sop``) pairs, and returns a ``FrameResult``.

.. list-table::
   :header-rows: 1

   * - field
     - contents
   * - ``complete``
     - False when the beats ran out in the accumulate phase; nothing else has
       changed then, so the call can be repeated with more beats
   * - ``consumed``
     - beats taken by the frame; the rest head the next frame
   * - ``pixels``
     - the 4,096 pixel words in output order
   * - ``status``, ``gate_flags``
     - STATUS and GATE_FLAGS as read after the frame
   * - ``stream_err``, ``pulses``, ``config``
     - this frame's stream error, the pulses it started, and the WIN_START,
       PULSES and LOAD that it ran with
   * - ``gates``
     - per window gate: ``written``, ``snapshots``, ``entries`` (the 128 sums),
       ``loaded``, ``factor``, ``shift``, ``lam``, ``zero``, ``clamp``,
       ``flag``, ``norms``, ``zero_norm`` and ``brightness``

WIN_START, PULSES and LOAD are taken when a frame starts, which is the START
write, or the end of the previous frame in continuous mode. A write between two
calls of ``frame`` in continuous mode therefore applies from the frame after
the next one, as it does in the block when it lands after DONE.

Helpers build the stimulus. ``pulse_beats(gates, length=None)`` gives the
beats of one pulse from a list of range-gate snapshots, cut after ``length``
beats for a short pulse, and ``beat_stream(pulses, lead=0)`` joins pulses after
``lead`` beats without ``snap_sop``. ``plane_wave(sine, spacing=0.5,
amplitude=1.0)`` is the response of a uniform linear array to a plane wave
from the direction whose sine is given, quantized to 16-bit I and Q.
``ula_steering()`` gives 256 such vectors with the sine evenly spread over
(-1, 1), and ``zero_steering()`` the zero vector.

Checks
------

.. list-table::
   :header-rows: 1

   * - group
     - what is shown
   * - numbering and products
     - the entry and cross-index order of the specification, and every product
       equal to x(i) conj(x(j))
   * - extreme gates
     - 255 pulses of full-scale -2048 samples at F = 1 and 65,535, one pulse of
       1-LSB samples at F = 1, an all-zero gate, a gate never written, a rank-1
       gate, a zero steering vector, and a clamp on an indefinite input; 256
       full-scale pulses overflow and fail
   * - widths
     - 25 extreme and random gates at F = 1, 2, 64 and 65,535, each solved for
       full-scale vectors along its weakest eigenvectors
   * - reciprocal square root
     - every input from 32 to 2^23 - 1, against 2^26 / sqrt(d)
   * - reciprocal
     - 3,008 norms from 1 to 2^44 - 1, and exact points
   * - solver forms
     - ``solve`` and ``solve_many`` agree bit for bit
   * - double precision
     - brightness against 1 / (a^H R^-1 a) in double precision, for the
       integer covariance plus the load lambda * 2^s
   * - registers
     - reset values, ERROR for PULSES = 0, LOAD = 0, other offsets, sizes,
       misaligned addresses and accesses in reset, W1C bits, START, irq and
       steering read-back
   * - frame sequence
     - beats dropped up to the first ``snap_sop``, the window, gates past the
       window, a pulse of 272 gates, a short pulse, the end of the last pulse,
       a ``snap_sop`` in the last pulse, unwritten gates in continuous mode,
       settings taken at frame start, a stream that ends early, and the
       output order
   * - regression
     - a SHA-256 digest of one frame's 4,096 pixel words

The table below gives the largest magnitude found in the widths check against
the width that the specification gives. The 32-bit sums at 255 full-scale
pulses are the closest bound, at 2,139,095,040 of 2,147,483,647, exactly as
the specification derives.

.. list-table::
   :header-rows: 1

   * - value
     - largest found
     - limit
     - margin
   * - factorization partial sum
     - 8,300,068
     - 2^27
     - 16.2
   * - L(i, j) part
     - 4,185,952
     - 2^23
     - 2.00
   * - r(j)
     - 11,862,720 (at d = 32)
     - 2^24
     - 1.41
   * - y(j) part
     - 22,669,392
     - 2^27
     - 5.9
   * - solver state b(i) part
     - 485,822
     - 2^27
     - 276
   * - N
     - 4,434,226,804,643
     - 2^44
     - 3.97
   * - E
     - -21 to 30
     - -23 to 51
     - 2 below, 21 above

No saturation and no clamp occurred in the 100 gates of the widths check.

The double-precision comparison uses 6 gates for each row in the tests, each
of unit complex Gaussian noise plus two plane waves from random directions at
three times the noise amplitude, scaled and rounded to 12 bits, and 8
plane-wave steering vectors from random directions. Each row is seeded with
pulses * 7 + F. The error is P / P_double - 1. It is mostly positive, because
RSQRT always lies below 2^26 / sqrt(d), which makes every y(j) small and P
large.

The row of 64 pulses at F = 655 is given for 1,000 gates (8,000 pixels) with
the test's seed 1103, so the test's six gates, whose largest error is 2.2e-3,
are the first of them. The command below, run from the repository root, gives
that row in about 20 seconds::

   python3 scripts/brightness_error.py --gates 1000

.. list-table::
   :header-rows: 1

   * - pulses
     - F
     - noise amplitude (LSB)
     - gates
     - mean
     - rms
     - largest
   * - 255
     - 6,554
     - 400
     - 6
     - 2.3e-4
     - 2.5e-4
     - 3.9e-4
   * - 64
     - 655
     - 200
     - 1,000
     - 1.1e-3
     - 1.2e-3
     - 4.3e-3
   * - 64
     - 1
     - 200
     - 6
     - 1.6e-3
     - 1.7e-3
     - 3.3e-3
   * - 16
     - 655
     - 50
     - 6
     - 1.4e-3
     - 1.7e-3
     - 4.0e-3
   * - 15
     - 4,096
     - 200
     - 6
     - 4.7e-4
     - 5.0e-4
     - 7.9e-4
   * - 15
     - 256
     - 200
     - 6
     - 4.2e-3
     - 4.8e-3
     - 1.2e-2
   * - 15
     - 64
     - 200
     - 6
     - 2.0e-2
     - 2.5e-2
     - 6.1e-2
   * - 15
     - 1
     - 200
     - 6
     - 1.2
     - 1.3
     - 2.6
   * - 4
     - 256
     - 200
     - 6
     - 5.8e-3
     - 7.0e-3
     - 1.4e-2
   * - 4
     - 64
     - 200
     - 6
     - 1.8e-2
     - 2.1e-2
     - 4.2e-2
   * - 4
     - 1
     - 200
     - 6
     - 0.26
     - 0.35
     - 0.83

The rows with fewer pulses than channels show how a rank-deficient gate fares
at small loads (Open points, item 2).

Each check was seen to fail once on a wrong model. Rounding the Newton step of
RSQRT to nearest failed the reciprocal square root check and the digest.
Leaving the ``snap_sop`` of rule 4 with the source failed two frame-sequence
tests. Rounding L(i, j) to nearest was caught by the digest alone, so the
rounding of the factorization and the solver is pinned only by the model's
agreement with itself (the two solver forms and the digest), not by an
independent computation. The comparison with the RTL is the check that
settles it.

What the model leaves out
-------------------------

The model has no cycles, so it says nothing about ``snap_ready``, stalls,
latencies, throughput or the solver schedule, and it cannot show a frame's
BUSY and PROCESS bits or a register read in the middle of a frame. It has no
clock domains. The AHB-Lite protocol is reduced to one call an access, so wait
states, the two-cycle ERROR response and the fabric reset are not modelled.
Steering writes apply between frames only, whereas the block also accepts them
during imaging. Scan and test mode are not modelled.

Open points
-----------

1. After two Newton-Raphson steps RSQRT lies up to 2.45 * 10^-4 below
   2^26 / sqrt(d), and this error dominates the brightness error. At 64 pulses
   and F = 655 the brightness error over 1,000 gates (seed 1103, 8,000 pixels)
   is 1.1 * 10^-3 on average and up to 4.3 * 10^-3, and 3.3% of the pixels lie
   above 2.2 * 10^-3. In a copy of the model with RSQRT replaced (not part of
   the tests), the largest error of the test's six gates for that row fell from
   2.2 * 10^-3 to 3.6 * 10^-4 with an exact reciprocal square root, and to
   3.8 * 10^-4 with a third Newton-Raphson step, whose own error is
   4.2 * 10^-5 and is then limited by the 2^-15 scale of r(j) at large pivots.
   The specification keeps two steps, which is what the column recursion's
   17 cycles allow, and gives the measured error.
2. A gate with fewer snapshots than channels is imaged poorly at small loads,
   because its weak pivots lie within a few LSB of lambda, which is only 32 to
   64 at F = 1. The largest errors found with 15 pulses were 2.6 at F = 1,
   6.1 * 10^-2 at F = 64 and 1.2 * 10^-2 at F = 256, and with 4 pulses 0.83,
   4.2 * 10^-2 and 1.4 * 10^-2. The proposal is that the specification state
   this, and recommend F of at least 256 (errors below 2%) when PULSES is below
   16.
3. The interface description gives no reset values. The model takes CTRL,
   STATUS, WIN_START, GATE_FLAGS and FRAMES as 0, PULSES as 1 and LOAD as
   0x0100, the values of the register block, and proposes that the interface
   description state them.
4. "A write of 0 gets ERROR" for PULSES and LOAD is taken on the field (bits 7:0
   and 15:0), so a write of 0x100 to PULSES also gets ERROR, and the other bits
   of every register are ignored on a write and read as 0.
5. Writes to ID, GATE_FLAGS and FRAMES, and to the RO bits of STATUS, are
   taken as accepted with OKAY and ignored. An address with bits 1:0 not zero
   gets ERROR in both regions. A START while BUSY is set is ignored. FRAMES
   wraps from 65,535 to 0. The proposal is that the interface description state
   each of these.
6. The squared norm N is taken as the sum of the terms
   ((re y(j))^2 + (im y(j))^2) >> 10, each shifted on its own, following the
   rule that every product term is shifted once. A shift of the whole sum would
   give a result up to 15 larger. The proposal is that the specification say
   so beside the formula, as it does for the factorization.
