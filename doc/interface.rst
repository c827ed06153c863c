Capon imaging engine interface
==============================

The block has four interfaces: the snapshot stream from the receiver's digital
front end (west edge), the pixel stream to the image buffer (east edge), an
AHB-Lite slave for configuration and the steering memory (north edge), and
the clock, reset and scan pins (south edge). Everything but the AHB-Lite slave
is synchronous to ``clk``. The AHB-Lite slave and ``irq`` are synchronous to
``hclk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 130 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - hclk
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to clk
   * - hresetn
     - in
     - 1
     - hclk
     - fabric reset, active low, asserted asynchronously and released
       synchronously to hclk as AHB-Lite requires
   * - snap_data
     - in
     - 48
     - clk
     - one beat: two channels of one range gate
   * - snap_valid
     - in
     - 1
     - clk
     - beat valid
   * - snap_sop
     - in
     - 1
     - clk
     - first beat of a pulse (channels 0 and 1 of range gate 0)
   * - snap_ready
     - out
     - 1
     - clk
     - beat accepted when snap_valid and snap_ready are both high
   * - pix_data
     - out
     - 48
     - clk
     - one pixel result
   * - pix_valid
     - out
     - 1
     - clk
     - pixel valid
   * - pix_ready
     - in
     - 1
     - clk
     - pixel taken when pix_valid and pix_ready are both high
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - interrupt, level, high while STATUS.DONE and CTRL.IRQ_EN are set, or
       STATUS.STREAM_ERR and CTRL.ERR_IRQ_EN are set
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed, clock gates open
   * - scan_in[7:0]
     - in
     - 8
     -
     - scan chain inputs
   * - scan_out[7:0]
     - out
     - 8
     -
     - scan chain outputs

Snapshot beat
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - I of channel 2k (two's complement)
   * - 23:12
     - Q of channel 2k
   * - 35:24
     - I of channel 2k + 1
   * - 47:36
     - Q of channel 2k + 1

Beat n of a pulse has k = n mod 8 and range gate n / 8. The acceptance rules
(window, short pulses, the end of the last pulse) are in the frame sequence of
the specification.

Pixel word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - window gate, 0 to 15
   * - 43:36
     - pixel, 0 to 255
   * - 35
     - gate flag: the gate was all zero, had no snapshot in the frame, or had a
       pivot clamped to the load floor
   * - 34
     - zero norm: the squared norm was 0 and was replaced by 1
   * - 33:27
     - brightness exponent E + 64
   * - 26:0
     - brightness mantissa: P = 2^E * (1 + mantissa / 2^27)

Pixels leave in order of gate and, within a gate, of pixel index.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - ahb_haddr
     - contents
   * - 0x0000 to 0x00FF
     - registers
   * - 0x8000 to 0xBFFF
     - steering memory: element i of pixel p at 0x8000 + 64 p + 4 i, with I in
       bits 15:0 and Q in bits 31:16 (two's complement, scale 2^-15)

Every access is a 32-bit word (ahb_hsize = 2) at an address with bits 1:0
zero. The ERROR cases are listed under the AHB-Lite slave below.

AHB-Lite slave
--------------

The slave takes one transfer at a time and extends its data phase with wait
states (ahb_hreadyout low) until the core has performed the access. A transfer
is taken when ahb_hsel, ahb_htrans[1] and ahb_hready are high at a rising edge
of hclk. IDLE and BUSY transfers, and cycles with ahb_hsel low, get an OKAY
response with no wait state. ahb_hwdata is read in the data phase and must be
held through the wait states, as AHB-Lite requires.

Every access is carried to the core domain by a four-phase request and
acknowledge handshake, so its duration depends on the phase between the two
clocks. The table gives the wait states seen on the bus over every phase of
the two clocks. An access directly follows the previous one when its address
phase is in the last cycle of the previous access's data phase.

.. list-table::
   :header-rows: 1

   * - transfer
     - wait states
   * - register read or write
     - 4 to 5
   * - register access that directly follows a register access
     - 4 to 6
   * - register access that directly follows a steering access, or comes one
       idle cycle after it
     - 4 to 7
   * - steering memory read or write, while imaging or not
     - at most 64
   * - access whose address phase is at the first hclk edge after hresetn rises
     - 1 more than the above

A read returns its data on ahb_hrdata in the last cycle of the data phase.
ahb_hrdata keeps the value of the last read until the next one and is 0 after
a fabric reset. A read that gets ERROR leaves ahb_hrdata unchanged. ahb_hresp
is low in every cycle except those of an ERROR response.

ERROR responses
~~~~~~~~~~~~~~~

An ERROR response takes the two cycles that AHB-Lite defines: ahb_hresp high
with ahb_hreadyout low, then ahb_hresp high with ahb_hreadyout high. A
transfer whose address phase falls in the second cycle is taken as usual. A
write that gets ERROR changes nothing, with the one exception given under
resets below.

.. list-table::
   :header-rows: 1

   * - case
     - decided in
     - wait states
   * - ahb_hsize other than 2
     - bridge
     - 1
   * - ahb_haddr bits 1:0 not zero
     - bridge
     - 1
   * - ahb_haddr outside 0x0000 to 0x00FF and 0x8000 to 0xBFFF
     - bridge
     - 1
   * - register offset 0x20 to 0xFC
     - core
     - 5 to 7, or 5 to 8 after a steering access as above
   * - write of 0 to PULSES bits 7:0 or to LOAD bits 15:0
     - core
     - 5 to 7, or 5 to 8 after a steering access as above
   * - core in reset when the transfer is taken
     - bridge
     - 2
   * - core entering reset before it has performed the access
     - bridge
     - ends within 5 hclk cycles of rst_n falling

A case decided in the core takes one wait state more than the same register
access with OKAY. A bad size or address gets the bridge's ERROR with 1 wait
state, also while the core is in reset.

Registers
---------

Reserved bits read 0 and ignore writes. A write to a read-only register, or to
a read-only bit, is ignored and gets OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0xCA901106
     - 31:8 0xCA9011, 7:0 LANES
   * - 0x04
     - CTRL
     - RW
     - 0
     - 0 START (write 1 to start a frame, reads 0), 1 CONT (continuous
       frames), 2 IRQ_EN, 3 ERR_IRQ_EN (only in the revision with
       CAPON_ERR_IRQ)
   * - 0x08
     - STATUS
     - RO, W1C
     - 0
     - 0 BUSY (RO), 1 PROCESS (RO, process phase), 2 DONE (W1C),
       3 STREAM_ERR (W1C), 4 CLAMP (W1C, a gate had a pivot clamped to the
       load floor), 5 ZERO (W1C, a gate was all zero or had no snapshot),
       6 ZERO_NORM (W1C, a pixel's squared norm was 0)
   * - 0x0C
     - WIN_START
     - RW
     - 0
     - 7:0 first range gate of the window
   * - 0x10
     - PULSES
     - RW
     - 1
     - 7:0 pulses a frame, 1 to 255 (a write of 0 gets ERROR)
   * - 0x14
     - LOAD
     - RW
     - 0x0100 (f = 1/256)
     - 15:0 load fraction F, f = F / 2^16 (a write of 0 gets ERROR)
   * - 0x18
     - GATE_FLAGS
     - RO
     - 0
     - 15:0 gate flag of each window gate of the last completed frame,
       written when that frame ends
   * - 0x1C
     - FRAMES
     - RO
     - 0
     - 15:0 frames completed since reset, wrapping at 2^16

Other offsets in 0x0000 to 0x00FF get ERROR. A write takes effect in the core
before its OKAY response, so a read that follows returns the new value.

A write of 1 to CTRL.START starts a frame if STATUS.BUSY is clear. The same
write also sets CONT, IRQ_EN and ERR_IRQ_EN, so START is written together with
the values intended for all three. While a frame runs, only START is ignored,
and CONT, IRQ_EN and ERR_IRQ_EN are written. With CONT set, the next frame
starts as soon as a frame is done, and clearing CONT lets the running frame
finish and starts no other. IRQ_EN and ERR_IRQ_EN take effect at once.

WIN_START, PULSES and LOAD are read by the core when a frame starts. A write
while a frame runs is visible on a read at once and applies from the next
frame. Every write that has its OKAY response before the write of START
applies to the frame that START begins. With CONT set, a write that completes
near the end of a frame applies to the next frame or to the one after it.

The sticky STATUS bits are set by their events in the core and cleared by
writing 1 to them. An event in the same core cycle as the clearing write
leaves its bit set. STREAM_ERR is set one clk cycle after the clk edge that
accepts the snap_sop beat that causes the error.

PROCESS is set when the last snapshot's sums are written, at most 65 clk
cycles after the beat that ends the accumulate phase.

Interrupt
~~~~~~~~~

irq is high while STATUS.DONE and CTRL.IRQ_EN are both set, or
STATUS.STREAM_ERR and CTRL.ERR_IRQ_EN are both set, so the host can learn of
a snapshot-stream error without polling STATUS. The interrupt source is one
register in the core. It is synchronized into hclk and registered, so irq
follows a change of any of the four bits within 4 hclk cycles of the OKAY of
the write that makes it. When an event sets a bit, the bound runs from the
clk edge that sets DONE, and for STREAM_ERR from the clk edge at which the
snap_sop beat that causes the error is accepted.

irq is low during a fabric reset and for 3 hclk cycles after it. The fabric
reset leaves CTRL and STATUS as they are, so irq then follows them again and
is high within 4 hclk cycles of hresetn rising if either condition holds. A
core reset clears both enables and every sticky bit, so irq falls within 4
hclk cycles of rst_n falling.

CTRL.ERR_IRQ_EN exists only in the RTL revision built with the define
CAPON_ERR_IRQ, which the changed revisions of release 1.1 implement. Without
the define CTRL bit 3 is reserved, so it reads 0 and ignores writes, and
STREAM_ERR raises no interrupt.

Steering memory
---------------

The steering memory holds 4,096 elements, 16 for each of the 256 pixels, and
can be read and written at any time, also while imaging. Its contents are
undefined after power-on and are kept through either reset. The lanes read
the steering vectors in slots of the solver schedule that leave the memory
free in 88 of every 136 core cycles, and a host access takes the next free
slot, so it is never refused or delayed by more than the bound in the
wait-state table.

A write is in the memory before its OKAY response, and a later read returns
the new value. A pixel reads its vector between 16 core cycles before its
generation starts and 56 core cycles after, so every generation that starts 16
core cycles or more after the OKAY of a write uses the new element. A pixel whose vector is being
rewritten while it is read can combine old and new elements, so vectors
should be changed between frames, or the image of those pixels taken as mixed
for one frame.

Resets
------

The block has two resets, which can be asserted alone or together and in
either order. rst_n is asynchronous in both directions and is released to the
core through a two-flop synchronizer. hresetn is asserted asynchronously and
released synchronously to hclk, as AHB-Lite requires, and resets the bridge
directly. In test mode (test_mode = 1) rst_n reaches every core flip-flop
directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clock that must run
   * - rst_n
     - 100 ns
     - clk
   * - hresetn
     - 1.2 us (60 hclk cycles)
     - clk

The same minimum applies when both resets are asserted, including at power-on.

Core reset alone
~~~~~~~~~~~~~~~~

rst_n resets the state of every core unit. A frame in progress stops, and
snap_ready and pix_valid are low until the core has left reset. The registers
return to their reset values, FRAMES to 0 and the sticky STATUS bits are
cleared, so irq falls. The steering memory keeps its contents, because the
input flip-flops of every memory wrapper have no asynchronous reset and take
their idle values at clock edges while the reset is asserted.

The bridge keeps answering. An access that the core has not completed when
rst_n falls ends with ERROR, and every access taken while the core is in reset
gets ERROR. A steering write that ends with ERROR because of the reset may or
may not have been written, so the element holds its old or its new value. An
access taken before the core leaves reset is never performed after it.

An access whose address phase is less than 35 ns after rst_n rises gets
ERROR. Every access whose address phase is 80 ns or more after rst_n rises is
performed normally. One that comes in between gets either response. Both
bounds hold for every phase of the two clocks, in both speed grades.

The core leaves reset at the second clk edge after rst_n rises and sets the
core-alive flag at the next edge. The 143 MHz grade sets the flag one clk edge
later, because three periods of 7.0 ns would let an access 34 ns after rst_n
get OKAY. The flag therefore rises more than n - 1 and at most n clk periods
after rst_n, with n = 3 at 130 MHz and n = 4 at 143 MHz. The bridge samples
the flag through a two-flop synchronizer and decides on an access one hclk
cycle after its address phase. An access gets OKAY only if the flag rose more
than one hclk cycle (20 ns) before its address phase, and always gets it if
the flag rose two hclk cycles or more before.

.. list-table::
   :header-rows: 1

   * - speed grade
     - clk period
     - flag rises after rst_n
     - ERROR for address phases up to
     - OKAY for address phases from
   * - 130 MHz
     - 7.692 ns
     - 15.38 to 23.08 ns
     - 35.38 ns
     - 63.08 ns
   * - 143 MHz
     - 7.0 ns
     - 21.0 to 28.0 ns
     - 41.0 ns
     - 68.0 ns

The minimum length follows from the bridge dropping a waiting request. The
bridge sees the core-alive flag fall within 3 hclk edges (60 ns) of rst_n
falling and drops its request at the next edge, so the request is low 80 ns
after assertion. The core samples the request no earlier than 3 clk edges
after rst_n rises (15.4 ns, or 14.0 ns at 143 MHz), so rst_n must stay low for
64.6 ns (66.0 ns at 143 MHz). The 100 ns minimum leaves at least 34 ns of
margin and spans 13 clk edges (14 at 143 MHz), enough for every memory
wrapper to go idle.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

hresetn resets the bridge. During the reset ahb_hreadyout is high, ahb_hresp
low, ahb_hrdata 0 and irq low. The core is not reset, so a frame keeps
running, the registers keep their values and events keep being counted. An
access in progress when hresetn falls gets no response. It may or may not be
performed, so the target of a write holds its old or its new value.

An access whose address phase is at the first rising edge of hclk after
hresetn rises is taken and performed normally. It has one extra wait state, in
which the bridge's synchronizers settle.

The minimum length follows from the handshake. The core sees the request fall
within 3 clk edges. It may need up to 144 clk cycles to finish a steering
access that it has already started, because the steering memory performs a
host access within 144 clk cycles of the request, and it then drops its
acknowledge at the next edge. That is 148 clk cycles (1,138 ns), and the acknowledge must be low before the
bridge samples it after the release. A shorter fabric reset can let the bridge
take the acknowledge of the old access as the answer to the first new one.

Both resets
~~~~~~~~~~~

With both resets asserted, in any order and with any overlap, the block ends in
its power-on state except for the steering memory. A steering write in progress
holds its old or its new value. The first access after hresetn rises follows
the rules of each reset alone: it gets ERROR if the core is still in reset at
its address phase, either response if its address phase is less than 80 ns
after rst_n rose, and is performed normally otherwise.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - host write and host read of the same steering element
     - in bus order, since the slave takes one transfer at a time
   * - host write of a steering element and a lane's read of it
     - the lane gets the old or the new element (see the steering memory)
   * - register write while a frame runs
     - WIN_START, PULSES and LOAD apply from the next frame, CONT at the end of
       the running frame, IRQ_EN and ERR_IRQ_EN at once
   * - write of 1 to START while STATUS.BUSY is set
     - START is ignored, and CONT, IRQ_EN and ERR_IRQ_EN are written
   * - write of 1 to a sticky STATUS bit and its event in the same cycle
     - the bit stays set
   * - read of FRAMES or STATUS while a frame ends
     - the value before or after the end
   * - access and core reset
     - see the core reset above
   * - access and fabric reset
     - see the fabric reset above
   * - both resets
     - order free (see both resets)
