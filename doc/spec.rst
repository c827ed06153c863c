Capon imaging engine specification
==================================

The block forms an adaptive (Capon, minimum-variance) image of 256 pixels for
each of 16 range gates. For every gate it integrates the covariance R of 16
receiver channels over a frame of pulses, adds a diagonal load, factors
R = L L^H, and for each pixel solves L y = a for the pixel's steering vector a.
The brightness of the pixel is 1 / \|y\|^2, which equals 1 / (a^H R^-1 a).

The block is one flat level, ``capon``, in IHP SG13G2. Its core clock runs at
130 MHz (7.692 ns), or at 142.9 MHz (7.0 ns) in the 143 MHz speed grade, which
has the same function, outline, pins and port budgets, and meets every other
target of this document. The AHB-Lite slave runs on the 50 MHz fabric clock, which is
asynchronous to the core clock. The parameter ``LANES`` sets the number of
solver lanes and is 6.

Ports, registers and the externally visible behaviour are specified in the
interface description (doc/interface.rst). This document gives the frame
sequence, the number formats, the unit structure and the clocking.

Frame sequence
--------------

A frame has two phases that never overlap, because the covariance memories
hold exactly one frame.

Accumulate
   For ``PULSES`` pulses (1 to 255) every gate snapshot of the window
   (gates ``WIN_START`` to ``WIN_START`` + 15 of each pulse) is added into the
   gate's 128 covariance entries. Gates outside the window are consumed and
   dropped at one beat a cycle, except that the beat after a window gate's
   last beat can wait up to 24 cycles while the accumulator lanes finish the
   gate before it.

Process
   Gate g is loaded and factored into factor memory g mod 2 while the solver
   lanes image gate g - 1 from the other factor memory. Loading and
   factorization of a gate take at most 2,000 cycles and imaging takes
   136 * ceil(256 / LANES) = 5,848 cycles, so the lanes never wait after gate 0.

The frame is done once the last pixel of gate 15 has been taken.
``STATUS.DONE`` is set at most 42 clk cycles after that pixel's handshake,
and ``irq`` follows if enabled. With ``CTRL.CONT`` set the next frame starts
at once.

Pulses and beats
~~~~~~~~~~~~~~~~

A pulse starts at a beat with ``snap_sop`` set. Beat n of a pulse carries
channels 2 (n mod 8) and 2 (n mod 8) + 1 of range gate n / 8 (integer
division). A gate snapshot is the 8 beats of one gate.

1. At the start of the accumulate phase the block consumes and drops beats
   until it sees ``snap_sop``. That beat starts pulse 1 of the frame.
2. Each beat with ``snap_sop`` set starts the next pulse. A ``snap_sop`` that
   arrives before the last beat of window gate 15 of the current pulse has
   been received sets ``STATUS.STREAM_ERR``. The window gates of the short pulse
   whose eight beats were all received are accumulated; a partly received gate
   snapshot is dropped.
3. After the last beat of window gate 15 of pulse ``PULSES`` the
   accumulate phase ends and ``snap_ready`` is low until the next frame's
   accumulate phase. Beats that the source still holds then head the next frame,
   whose step 1 drops them up to the next ``snap_sop``.
4. A ``snap_sop`` during pulse ``PULSES`` that arrives before window gate 15 is
   complete also ends the accumulate phase. That beat is accepted and dropped,
   ``STATUS.STREAM_ERR`` is set, and the next frame begins at the following
   ``snap_sop``.

Beats of gates past the window are consumed and dropped until the next
``snap_sop``. A pulse with more than 255 + 16 gates is not an error.

A stream error raises ``irq`` while ``CTRL.ERR_IRQ_EN`` is set, in the RTL
revision with the error interrupt (see RTL revisions below).

Written bits
~~~~~~~~~~~~

Each window gate has a written bit, cleared at the start of every frame. The
first snapshot of a gate in a frame writes its products without reading the
old sums, and sets the bit. In the process phase a gate whose bit is still
clear is loaded as all zeros, so it takes the all-zero path below and is
flagged; no earlier frame's sums or power-up contents can reach the image.

Number formats
--------------

All arithmetic below is on integers. ``>>`` is an arithmetic right shift
(rounding toward minus infinity), ``<<`` a left shift. Where a result is said
to saturate, it is clipped to the stated two's-complement range. Every
product term is formed exactly and shifted once, and sums of shifted terms are
exact, so the order of summation does not change a result.

Samples and covariance
~~~~~~~~~~~~~~~~~~~~~~

A sample of channel c is x(c) = I(c) + j Q(c), with I and Q 12-bit signed
(-2048 to 2047). For a gate snapshot the block adds, for each channel pair
i > j,

* re(i, j) += I(i) I(j) + Q(i) Q(j)
* im(i, j) += Q(i) I(j) - I(i) Q(j)

which is x(i) conj(x(j)), and for each diagonal pair m = 0 to 7

* R(2m, 2m) += I(2m)^2 + Q(2m)^2 (real word of entry m)
* R(2m+1, 2m+1) += I(2m+1)^2 + Q(2m+1)^2 (imaginary word of entry m)

Each word is 32-bit signed. One product term is at most 2^23 in magnitude, and
255 * 2^23 = 2,139,095,040 < 2^31, so no sum can overflow.

Entries are numbered e = 0 to 127. Entries 0 to 7 are the diagonal pairs m.
Entry 8 + c is the cross term of index c, where the cross terms run down the
columns of the lower triangle: c = 0 is (1, 0), c = 14 is (15, 0), c = 15 is
(2, 1), and c = 119 is (15, 14). Accumulator lane k holds the entries with
e mod 4 = k, at word address gate * 32 + e / 4 of its two covariance memories
(real and imaginary).

Loading and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~

For one gate, D is the largest diagonal sum (0 to 2^31 - 1).

* If D > 0, the block exponent is p = floor(log2 D) (0 to 30) and the shift
  is s = p - 21.
* If D = 0 (an all-zero gate, or a gate whose written bit is clear), p = 0,
  s = 0, every entry is 0, and the gate is flagged ``zero``.

Each 32-bit word v is normalized to v >> s for s >= 0 and v << -s for s < 0.
The normalized largest diagonal M lies in [2^21, 2^22); for a zero gate M is
taken as 2^21. Every normalized word fits 24-bit signed, since
\|R(i, j)\| <= D for a covariance.

The load register ``LOAD`` holds F (1 to 65,535), the load fraction
f = F / 2^16. The load is lambda = (M * F) >> 16, which lies in [32, 2^22),
and it is also the pivot floor. The loaded matrix A has
A(i, j) = normalized R(i, j) for i > j and A(k, k) = normalized R(k, k) + lambda,
which lies in [lambda, 2^23). A has the scale 2^-22: the real value is the
integer times 2^-22, so the loaded diagonal lies below 2.0.

A gate with fewer snapshots than channels has pivots that lie within a few LSB
of lambda when F is small, and its image is then coarse (relative errors up to
2.6 at F = 1 with 15 pulses). With PULSES below 16, F should be at least 256,
which keeps the error below 2%.

Factorization
~~~~~~~~~~~~~

The factor L has the scale 2^-22 and 24-bit signed parts. The reciprocal
square root r(j) = 1 / L(j, j) has the scale 2^-15 and 24 unsigned bits. For
j = 0 to 15, in that order:

1. d = A(j, j) - sum over k < j of ((re L(j, k))^2 + (im L(j, k))^2) >> 22
2. If d < lambda, d = lambda and the gate is flagged ``clamp``.
3. r(j) = RSQRT(d), below.
4. For i = j + 1 to 15:

   * s_re = re A(i, j) - sum over k < j of (re L(i,k) re L(j,k) + im L(i,k) im L(j,k)) >> 22
   * s_im = im A(i, j) - sum over k < j of (im L(i,k) re L(j,k) - re L(i,k) im L(j,k)) >> 22
   * re L(i, j) = (s_re * r(j)) >> 15 and im L(i, j) = (s_im * r(j)) >> 15,
     each saturated to 24-bit signed.

Each term of the sums is the exact sum of two products, shifted once. In exact
arithmetic every partial sum lies below 2^24 in magnitude (Cauchy-Schwarz over
the rows of L), so 28-bit signed accumulators cannot overflow. Because every
subtracted diagonal term is non-negative after the shift, d <= A(j, j) < 2^23.
The smallest pivot is lambda >= 32, so r(j) < 2^26 / sqrt(32) < 2^24.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

RSQRT(d), for an integer d in [32, 2^23), approximates 2^26 / sqrt(d). It uses
the leading-one detection and the logarithmic (Mitchell) approximation of
"Fast and Low-Power Leading-One Detectors for Energy-Efficient Logarithmic
Computing" (section 2.2 for the approximation, section 3 for the detectors),
followed by two Newton-Raphson steps.

1. p = floor(log2 d) (5 to 22), e = p >> 1, k = p & 1.
2. X = d << (22 - 2e), so that X / 2^22 lies in [1, 4).
3. Seed. F = (X >> k) - 2^22 is the Mitchell fraction of X / 2^(22+k), and
   log2(X / 2^22) is approximated by k + F / 2^22. Then
   T = ((k << 22) + F) >> 1 approximates half that logarithm, and the seed
   Y = 2^22 - (T >> 1) approximates 2^-T/2^22 by its Mitchell line 1 - t/2.
4. Two Newton-Raphson steps, each:

   * Y2 = (Y * Y) >> 22
   * XY2 = (X * Y2) >> 22
   * H = 3 * 2^22 - XY2
   * Y = (Y * H) >> 23

5. r = (Y << 4) >> e.

Y never exceeds 2^22, so r fits 24 unsigned bits. Over every input the seed
lies up to 8.9% above the exact value (the logarithm and the antilogarithm of
the approximation err in the same direction), and after the two steps r lies
up to 2.45 * 10^-4 below 2^26 / sqrt(d). Two steps are what the 17-cycle column
recursion allows (each step is three dependent products of about two cycles
each at the slow corner). The error acts as a slightly smaller pivot and
dominates the brightness error relative to a double-precision computation.
Over 1,000 of the reference model's random gates at 64 pulses and F = 655
(seed 1103, 8,000 pixels), that error is 1.1 * 10^-3 on average and up to
4.3 * 10^-3, and 3.3% of the pixels lie above 2.2 * 10^-3.

Forward substitution
~~~~~~~~~~~~~~~~~~~~

A steering element a(i) has 16-bit signed I and Q parts with the scale 2^-15.
The solver state b(i) and its results y(i) are complex with 28-bit signed parts
and the scale 2^-15. For each pixel:

1. b(i) = a(i) for i = 0 to 15 (sign-extended).
2. For j = 0 to 15:

   * y(j) = b(j) * r(j): re y = (re b * r) >> 15 and im y = (im b * r) >> 15,
     each saturated to 28-bit signed.
   * For i = j + 1 to 15, b(i) = b(i) - (L(i, j) * y(j)) >> 22, with
     re = re L re y - im L im y and im = re L im y + im L re y, each part
     shifted once and the result saturated to 28-bit signed.

3. N = sum over j of ((re y(j))^2 + (im y(j))^2) >> 10, each of the 16 terms
   shifted on its own, an unsigned integer of at most 44 bits with the scale
   2^-20.
4. If N = 0, N = 1 and the pixel is flagged ``zero_norm``.

With \|a(i)\| below sqrt(2) and pivots of at least lambda, \|y\|^2 stays below
2^22 and every b(i) below 2^11.5 in magnitude, so saturation does not occur
for a valid factor; it only bounds the hardware.

Brightness
~~~~~~~~~~

The brightness P is 1 / (a^H R^-1 a) for the integer covariance R of the frame
(the sums above, before normalization, plus the load) and the steering vector
in its real scale. With q = floor(log2 N) (0 to 43):

1. Mx = N >> (q - 27) for q >= 27, else N << (27 - q); Mx lies in [2^27, 2^28).
2. Seed: Z = 2^28 - (Mx - 2^27), the Mitchell line of 2^-f for the fraction f
   of Mx / 2^27.
3. Four Newton-Raphson steps, each:

   * T = (Mx * Z) >> 27
   * U = 2^29 - T
   * Z = (Z * U) >> 28

4. If Z >= 2^28: exponent E = 42 + s - q and mantissa 0. Otherwise
   Z = max(Z, 2^27), E = 41 + s - q, and the mantissa is Z - 2^27.

Here s is the gate's normalization shift. P is then 2^E * (1 + mantissa / 2^27),
and E lies in [-23, 51]. ``pix_data`` carries E + 64 in 7 bits and the 27
mantissa bits (doc/interface.rst).

Unit structure
--------------

Data moves west to east through the units in this order. Every unit is in the
core clock domain except ``ahb_bridge``.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - snapshot input
     - ``snap_in``
     - accepts the stream, keeps the window's beats, assembles a gate snapshot
       in a double buffer, forms each accumulator lane's products
   * - accumulator lanes 0 to 3
     - ``acc_lane``
     - read-modify-write of 32 entries per gate snapshot, one complex entry a
       cycle, in two covariance memories
   * - loading unit
     - ``load_unit``
     - reads a gate's 128 entries, finds the block exponent, normalizes, adds
       the load, streams the loaded matrix to ``chol_unit``
   * - factorization unit
     - ``chol_unit``
     - owns the two factor memories, factors one gate column by column with
       ``rsqrt_unit``, serves the lanes' factor reads
   * - steering memory
     - ``steer_mem``
     - four steering memories, host access in free slots, the steering bus
   * - solver lanes 0 to LANES-1
     - ``solve_lane``
     - forward substitution, squared norm and ``recip_unit``, one pixel every
       136 cycles
   * - pixel output
     - ``pix_out``
     - collects the result chain into the output FIFO
   * - frame sequencer
     - ``frame_seq``
     - phases, pulse and gate counters, load and factor hand-over, slot and
       generation control
   * - registers
     - ``csr``
     - control and status registers in the core domain
   * - AHB-Lite front end
     - ``ahb_bridge``
     - AHB-Lite slave in the fabric domain, four-phase handshake to ``csr``
   * - resets
     - ``reset_ctrl``
     - core reset synchronizer and the test-mode bypass

Wrappers, one module each: ``sram_2p_512x32``, ``sram_1p_256x48``,
``sram_1p_512x64``, ``clock_gate`` (sg13g2_slgcp_1) and ``sync_2ff``. Every
memory wrapper registers the macro's read data in flip-flops placed at its
pins, with no logic between the pins and the flops, so a read takes two
cycles from the address to the registered data.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - covariance
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - lane k: real and imaginary words, address gate * 32 + e / 4; port A
       reads, port B writes
   * - factor
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - gate g in memory g mod 2: the factor at addresses 0 to 135 in slot
       order, the loaded off-diagonal input at 136 + c; the loaded diagonal
       A(j, j) waits in the slot of r(j) until r(j) overwrites it
   * - steering
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - pixel p in words p * 8 to p * 8 + 7 of the 2,048-word space, memory
       p / 64; word w holds elements 2w (bits 31:0) and 2w + 1 (bits 63:32)

A factor word holds a complex entry as re in bits 23:0 and im in bits 47:24,
or, at a diagonal position, r(j) in bits 23:0 with bits 47:24 zero.

Solver schedule
~~~~~~~~~~~~~~~

One pixel needs 136 operations, each on one factor word: 16 ``rsq`` operations
(y(j) = b(j) r(j)) and 120 ``mac`` operations (b(i) -= L(i, j) y(j)). A lane runs
one operation a cycle in a fixed periodic schedule of 136 slots with two pixels
in flight: a generation's operations begin in the period in which it starts
(early operations) and may end in the next one (late operations). Each slot
holds exactly one operation, so the factor memory is read at address = slot,
once a cycle. The factor memory is written in that order: the word of each
operation sits at the address of its slot.

The schedule is produced by a generator (model/schedule.py) and written to
the package ``capon_sched_pkg`` (rtl/capon_sched_pkg.sv), which the RTL reads.
Every dependency (b(i) between successive ``mac`` operations and the ``rsq``
of row i, and y(j) from ``rsq`` j to each ``mac`` of column j) is at least the
lane datapath's latency apart.

Generations and lanes
~~~~~~~~~~~~~~~~~~~~~

Generation n of a gate images pixels LANES * n + k on lanes k = 0 to LANES - 1;
a lane whose pixel would be 256 or more is idle in that generation. A gate has
ceil(256 / LANES) = 43 generations. Generations continue across a gate
boundary without a drain, so each slot's factor read is taken from the factor
memory of the gate that the slot's generation serves.

A generation starts only when the output FIFO has room for every pixel in
flight and the factor of its gate is complete; otherwise the whole generation
is skipped and the period runs with only the late operations of the previous
generation.

Lanes run in lockstep, each one cycle behind its western neighbour. The slot
number, generation controls, factor word and steering word travel east with
one register stage in each lane. Results return east on a result chain with
one register in each lane: a lane puts its result onto the chain in the first
cycle in which the position arriving from the west is empty, so the results of
one generation ride distinct, consecutive positions, in lane order.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - clk
     - clk
     - 7.692 ns (130 MHz); 7.0 ns (142.9 MHz) in the 143 MHz grade
     - every unit except ``ahb_bridge``
   * - hclk
     - hclk
     - 20 ns (50 MHz), asynchronous to clk
     - ``ahb_bridge`` and ``irq``
   * - shift
     - clk and hclk
     - 40 ns (25 MHz), both driven in phase by the tester
     - all scan flops

The core reset ``rst_n`` is asserted asynchronously and released through the
synchronizer in ``reset_ctrl``. The fabric reset ``hresetn`` resets the bridge
directly, because AHB-Lite already releases it synchronously to ``hclk``; a
synchronizer there would hold the bridge in reset for two cycles in which the
bus can already issue a transfer that a slave cannot refuse. Either reset can be
asserted alone, and the interface description gives each reset's effect and
minimum length.

Every memory wrapper registers the macro's inputs in flip-flops without an
asynchronous reset, which take their idle value synchronously while the core
reset is asserted. An asynchronous reset therefore never moves a macro pin
between clock edges, and the steering memory keeps its contents through a core
reset.

The handshake request and acknowledge cross through ``sync_2ff``. The held
address, write data and read data are qualified by them and change only while
the handshake is idle. The core-alive flag and the interrupt source are
synchronized into ``hclk``. The interrupt source is one register in ``csr``,
set from ``STATUS.DONE`` with ``CTRL.IRQ_EN`` and, only with ``CAPON_ERR_IRQ``,
from ``STATUS.STREAM_ERR`` with ``CTRL.ERR_IRQ_EN``. Every crossing path is
bounded by a maximum delay of one core period.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift, reset synchronizer bypassed, clock gates open

The block has full scan in eight chains, balanced within one flip-flop and
stitched by location after the first global placement. The fabric-domain
flip-flops head chain 7 and pass to the core flip-flops through a lockup latch
(sg13g2_dllrq_1). No chain ends on the first stage of a synchronizer. Every
solver lane and every accumulator lane has its own clock gate.

RTL revisions
-------------

Release 1.1 carries one specification change, the error interrupt
(``CTRL.ERR_IRQ_EN``, given in the interface description), and the RTL holds
it behind the define ``CAPON_ERR_IRQ``. The revision with the define is the
one that the changed revisions of release 1.1 implement, and design.json
describes it. The revision without it is the one that the layouts of record
implement, and design_record.json describes it. In that revision CTRL bit 3
reads 0 and ignores writes, and ``STATUS.STREAM_ERR`` raises no interrupt.

The change adds about six cells to ``csr``: the enable flip-flop with its
write enable, the OR of two ANDs that feeds the interrupt-source register, and
bit 3 of the CTRL read. Each description has its own testbench runs. The run
``err_irq`` tests the new bit and stands only in design.json, because it fails
on the revision without the define.

Budgets
-------

The first full-size synthesis gave 251,000 cells against the plan's estimate of
105,000. The kit has no full-adder cell, so a 24 x 28 product costs about 2,400
cells, and the plan's figure of 12,000 cells a lane cannot hold the three
products, the squarer and the register file that a lane needs. The planned size
is therefore corrected to the figures below, measured at synthesis of the
slow corner with every register kept (commit 4ae2742). LANES stays at 6,
because fewer lanes miss the imaging time (5 lanes: 7,072 cycles a gate).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - standard-cell area (um2)
   * - solver lanes (6)
     - 127,531
     - 1,772,600
   * - snap_in
     - 18,776
     - 226,775
   * - chol_unit with rsqrt_unit
     - 14,336
     - 178,591
   * - load_unit
     - 2,591
     - 38,237
   * - accumulator lanes (4)
     - 2,567
     - 67,643
   * - steer_mem
     - 2,047
     - 54,757
   * - pix_out
     - 1,751
     - 50,272
   * - frame_seq, csr, ahb_bridge, reset_ctrl
     - 2,071
     - 37,007
   * - total
     - 171,694
     - 2,425,882

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - imaging time
     - 136 * ceil(256 / 6) = 5,848 cycles a gate, against 6,000
   * - load and factorization of a gate
     - 1,818 cycles with a full-rate load, at most 1,905 with gaps, against
       2,000
   * - diagonal sum to r(j)
     - 15 cycles, 16 registers with both ends, against 17
   * - solver schedule
     - LAT 4, a generation spans 164 cycles, 2 x LANES pixels in flight
   * - output FIFO
     - 2 x LANES + 4 = 16 entries
   * - outline
     - 2.43 mm2 of cells at 56% over the core less the SRAMs and their
       10 um halos gives a die of 5328.5 x 1217.2 um (6.49 mm2, aspect 4.4)
