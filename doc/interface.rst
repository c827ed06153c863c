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
     - frame-done interrupt, level, high while STATUS.DONE and CTRL.IRQ_EN are set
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

Every access must be a 32-bit word (ahb_hsize = 2). Any other size, an address
outside the map, and any access while the core is in reset get an ERROR
response, and a write that gets ERROR changes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ID
     - RO
     - 31:8 0xCA9011, 7:0 LANES
   * - 0x04
     - CTRL
     - RW
     - 0 START (write 1 to start a frame; reads 0), 1 CONT (continuous
       frames), 2 IRQ_EN
   * - 0x08
     - STATUS
     - RO, W1C
     - 0 BUSY (RO), 1 PROCESS (RO, process phase), 2 DONE (W1C),
       3 STREAM_ERR (W1C), 4 CLAMP (W1C), 5 ZERO (W1C), 6 ZERO_NORM (W1C)
   * - 0x0C
     - WIN_START
     - RW
     - 7:0 first range gate of the window
   * - 0x10
     - PULSES
     - RW
     - 7:0 pulses a frame, 1 to 255; a write of 0 gets ERROR
   * - 0x14
     - LOAD
     - RW
     - 15:0 load fraction F, f = F / 2^16; a write of 0 gets ERROR
   * - 0x18
     - GATE_FLAGS
     - RO
     - 15:0 gate flag of each window gate of the last processed frame
   * - 0x1C
     - FRAMES
     - RO
     - 15:0 frames completed since reset

Other offsets in 0x0000 to 0x00FF get ERROR. WIN_START, PULSES and LOAD are
taken at the start of each frame; a write during a frame applies from the
next one.
