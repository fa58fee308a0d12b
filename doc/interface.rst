Motril-ACS interface specification
==================================

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey ASIC.
It takes four 2-bit samples per cycle from the digitizer macro at 80 MHz, integrates 1,024 lag
products per cycle into ping-pong SRAM banks, and streams a normalized, Van Vleck corrected
spectrum of each finished bank to the host-interface block. This document states what is seen at
the ports and registers. It is the reference for the testbench and for the Python reference model
in ``model/``.

Ports
-----

All inputs except the clocks, the resets and the analog pins are synchronous to the clock given
in the table. Budgets are in the plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``adc_clk``
     - in
     - (clock)
     - 80 MHz sampling reference to the digitizer; source of ``clk_corr``
   * - ``adc_vin_p``, ``adc_vin_n``
     - in
     - analog
     - IF input, straight to the digitizer
   * - ``corr_rst_n``
     - in
     - async
     - Reset of the ``clk_corr`` domain, active low
   * - ``sw_state[1:0]``
     - in
     - ``clk_corr``
     - Switching state of the receiver
   * - ``cap_in[71:0]``
     - in
     - ``clk_corr``
     - Raw-sample bus from the capture block
   * - ``cap_out[71:0]``
     - out
     - ``clk_corr``
     - ``cap_in`` two cycles later
   * - ``ro_valid``, ``ro_data[31:0]``, ``ro_last``
     - out
     - ``clk_corr``
     - Readout stream
   * - ``ro_ready``
     - in
     - ``clk_corr``
     - Readout stream acceptance
   * - ``reg_clk``
     - in
     - (clock)
     - 20 MHz register port clock, asynchronous to ``adc_clk``
   * - ``reg_rst_n``
     - in
     - async
     - Reset of the ``clk_reg`` domain, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - Register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - Register acknowledge and read data
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - (test)
     - Scan clock, shift enable and test mode; both 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk_scan``
     - Scan chains 0 to 7

Clocks and resets
-----------------

``clk_corr`` is the digitizer's ``clk_out``, which follows ``adc_clk``. ``clk_reg`` is ``reg_clk``.
While ``test_mode`` is high both domains run on ``scan_clk`` and both reset synchronizers are
bypassed, so the resets act directly.

Each domain has its own reset. A reset asserts asynchronously and is released through a
two-stage synchronizer of its own domain. Its clock must run while it is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``corr_rst_n``
     - 200 ns (16 ``adc_clk`` cycles)
     - Everything in ``clk_corr``: frame alignment, integration and bank state, the correction unit
       and readout (``ro_valid`` falls at once), every register of the register map (reset values
       below), and the ``clk_corr`` half of the register-port handshake. SRAM contents are kept but
       no longer counted: both banks are free after the reset.
   * - ``reg_rst_n``
     - 200 ns (4 ``reg_clk`` cycles)
     - The ``clk_reg`` half of the register-port handshake (``reg_ack`` falls at once). The
       correlator, the readout and the register map are not affected.

The 200 ns covers the longest handshake that a reset must clear: the other domain sees the
request or acknowledge fall through its two-stage synchronizer within three ``reg_clk`` cycles.

No port accepts a transfer while the logic behind it is in reset. While the ``clk_corr`` domain is
in reset (``corr_rst_n`` low and for two ``clk_corr`` cycles after it rises) ``ro_valid`` is low,
register requests are not acknowledged, and samples and ``sw_state`` are ignored. Of the words
that start after ``corr_rst_n`` rises, the first two may be ignored, and every later one is taken.
While the ``clk_reg`` domain is in reset (``reg_rst_n`` low and two ``reg_clk`` cycles after)
``reg_ack`` is low and requests are not taken. Because ``reg_req`` is a level, a request raised
during a reset or in the first cycle after it is taken once the reset is released, and nothing is
lost. The capture bus has no reset and passes data in every cycle.

Samples and frames
------------------

The digitizer delivers one word per cycle, valid 1.0 ns to 3.5 ns after its ``clk_out``. The word
of cycle *n* holds four samples, oldest in bits 1:0, so sample 4\ *n* + *k* is
``code[2k+1:2k]``. The frame bit is high in the first cycle of each 64-cycle digitizer frame.
``sw_state`` is sampled by the rising ``clk_corr`` edge that ends digitizer cycle *n* (the edge
that retimes word *n*), and that value belongs to word *n*.

Codes stand for the levels below. A lag product is the product of two levels plus 9, so each
looked-up product lies in 0 to 18.

====  ======
Code  Level
====  ======
0     -3
1     -1
2     +1
3     +3
====  ======

Lag *L* (0 to 255) of a cycle whose word is *n* is the sum over *k* = 0..3 of the products of
sample 4\ *n* + *k* with sample 4\ *n* + *k* - *L*.

Frame alignment
~~~~~~~~~~~~~~~

After reset the correlator is not aligned. We call *b* the cycle of the most recent frame bit
and *len(n)* the number of cycles since the current frame started. A frame boundary falls in
cycle *n* when:

* the correlator is not aligned and the frame bit is high (it is aligned from then on), or
* it is aligned, *len(n)* is at least 64, and either the frame bit is high or (*n* - *b*) is a
  multiple of 64.

A frame bit that arrives while aligned in a cycle where (*n* - *b*) is not a multiple of 64 is
misplaced. A missing frame bit changes nothing, since the boundary follows the old phase. A
misplaced bit moves the phase, and the frame in progress is lengthened to the first boundary of
the new phase at least 64 cycles after its start, so frames are 64 to 127 cycles long.

A frame is disturbed if a misplaced frame bit arrives in any of its cycles, its first included.
The state of a frame is the ``sw_state`` of its first cycle. A frame F is kept only if all of
these hold:

* F and the frame before it both started at a boundary (the cycles before the first boundary
  after reset form no frame),
* neither F nor the frame before it is disturbed,
* ``sw_state`` has the same value in every cycle of F and of the frame before it.

So the frame in which ``sw_state`` changes and the next one are discarded (only the first, if the
change falls exactly on a boundary), and so are the first frame after a reset and a misplaced
frame bit's frame and the one after it. A frame is decided once, at its end.

Integration
~~~~~~~~~~~

An integration fills one bank with ``INT_FRAMES`` consecutive frames, kept or discarded. Its
length is latched from the register when it starts, so a write to ``INT_FRAMES`` acts on the next
integration. At each frame's end:

#. If no integration is running, ``CONTROL.ENABLE`` is 1 and the frame started at a boundary, an
   integration starts with this frame in the next bank, provided that bank's previous readout is
   finished. A readout whose last word moves within two cycles of the boundary that ends the frame
   may count as finished or not. If it is not finished, the frame is discarded as an overrun
   frame: it is counted in ``OVERRUN_FRAMES``, ``STATUS.OVERRUN`` is set, and the next
   integration's headers carry the overrun flag. With ``ENABLE`` at 0 frames are discarded and
   nothing starts.
#. In a running integration the frame counts towards ``INT_FRAMES``. If it is kept, its 256 lag
   sums are added into the bank at the address of its state, except that the first kept frame of
   each state in the integration writes instead of adding, and the kept-frame count of the state
   is incremented. A discarded frame writes nothing.
#. The frame that completes ``INT_FRAMES`` ends the integration. The level-occupancy snapshot is
   taken and the next integration goes to the other bank. Clearing ``ENABLE`` lets a running
   integration finish.

Banks alternate A, B, A, and so on, starting with A after reset. A bank never holds more than
``INT_FRAMES`` frame periods. The swap comes once all four integrators have written the last
frame of a bank and the other bank's readout has finished. The readout of the bank starts then.

The level-occupancy counters count the four code values over every sample of every frame of an
integration, kept or discarded. Their snapshot is read at ``LEVEL_COUNT0`` to ``LEVEL_COUNT3``.

Readout stream
--------------

Each finished bank is streamed once, as 520 words, on a valid/ready link. A word moves in a cycle
where ``ro_valid`` and ``ro_ready`` are both high at the rising edge. Once ``ro_valid`` is high it
stays high, and ``ro_data`` and ``ro_last`` stay unchanged, until the word moves. ``ro_last`` is high
on the bank's 520th word only. With ``ro_ready`` held high the last word moves within 1,200 cycles
of the boundary that ends the bank's last frame, or of the other bank's last word if that comes
later.

For each state *s* = 0, 1, 2, 3 in turn the stream holds:

#. The header word.
#. The zero-lag power *Z* (32 bits, unsigned).
#. 128 coefficient words. Word *k* holds lag 2\ *k* in bits 15:0 and lag 2\ *k* + 1 in bits
   31:16, each a signed Q1.15 coefficient.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - *N*, the kept-frame count of the state in this bank
   * - 21:20
     - State *s*
   * - 22
     - Bank (0 for A, 1 for B)
   * - 24
     - INVALID: *N* is 0 or *Z* is not positive; *Z* and every coefficient of the state are 0
   * - 25
     - OVERRUN: overrun frames were discarded before this integration started
   * - 23, 31:26
     - 0

Coefficients
~~~~~~~~~~~~

Let *W(L)* be the bank word of lag *L* and state *s*, and *N* the state's kept-frame count. Each
looked-up product carries +9, so a kept frame adds 2,304 to every word. All arithmetic below is on
integers.

#. Offset removal: *C(L)* = *W(L)* - 2,304 *N*, taken as a signed 32-bit value.
   *Z* = *C(0)*. The state is invalid if *N* = 0 or *Z* <= 0.
#. Normalization: *e* is the bit length of *Z*, so that 2\ :sup:`e-1` <= *Z* < 2\ :sup:`e`.
   The shared divider forms *R* = floor(2\ :sup:`e+16` / *Z*), which lies in 2\ :sup:`16` to
   2\ :sup:`17`.
#. Each lag is scaled to *D(L)* = *C(L)* >> (*e* - 16) (arithmetic shift) when *e* >= 16, or
   *C(L)* << (16 - *e*) otherwise, and clamped to -2\ :sup:`18` .. 2\ :sup:`18` - 1.
#. The measured coefficient is *M(L)* = floor(*D(L)* *R* / 2\ :sup:`17`), clamped to
   -32,767 .. 32,767.
#. Van Vleck correction: *a* = \|\ *M(L)*\ \|, segment *i* = *a* >> 10, fraction *f* = *a* mod 1,024.
   With the active table entry *i* holding unsigned base *B* (bits 15:0) and unsigned slope *S*
   (bits 31:16),
   *V* = min(*B* + floor(*S* *f* / 1,024), 32,767). The coefficient is *V*, negated when *M(L)* < 0.
#. Lag 0 of a valid state is 0x7FFF, since its normalized value is exactly 1.0, which Q1.15
   saturates.

The reset table is the identity, with entry *i* = {1,024, 1,024 *i*}, for which *V* = *a*.

The host writes a pending copy of the table. The correction unit loads the pending copy into its
active copy at each swap, so a table written during a readout takes effect from the next bank
and never part-way through one.

Register port
-------------

The port is a four-phase request and acknowledge handshake on ``reg_clk``. The host drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` with ``reg_req``, holds them until it sees ``reg_ack``
high, then lowers ``reg_req``. Outside resets, ``reg_ack`` rises at most four ``reg_clk`` cycles
after the port takes the request, and falls at the first rising ``reg_clk`` edge that samples
``reg_req`` low. The host raises the next request only after ``reg_ack`` has fallen. The port
takes it once the ``clk_corr`` side has released the previous one, up to five ``reg_clk`` cycles
later. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.

The port takes the address, write data and direction into holding registers when it accepts a
request, and the ``clk_corr`` side performs the access once the synchronized request arrives.
The holding registers are on neither reset and change only when a request is accepted.

Transfers and resets
~~~~~~~~~~~~~~~~~~~~

* ``reg_rst_n`` asserted during a transfer abandons it: ``reg_ack`` falls at once. The access is
  performed exactly once if the ``clk_corr`` side had already taken the request, and not at all
  otherwise. It is never performed at another address or with other data. The host repeats the
  transfer after the reset if it needs it.
* ``corr_rst_n`` asserted during a transfer delays it: the ``clk_corr`` side performs the access
  after its reset is released, on the reset register values, and then acknowledges. A write that
  had already been performed before a reset that comes while ``reg_req`` is still high is
  performed again, unless ``reg_rst_n`` abandons the transfer before the ``clk_corr`` side takes
  it again. Once ``reg_ack`` is high it stays high until the host lowers ``reg_req``, whatever
  the ``clk_corr`` reset does. A ``corr_rst_n`` that arrives after the host has lowered
  ``reg_req`` but before the port has released the request may perform the write once more, so
  the register then holds either the written value or its reset value.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses and bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CONTROL
     - RW
     - 0
     - Bit 0 ENABLE: start integrations
   * - 0x01
     - INT_FRAMES
     - RW
     - 32
     - Bits 18:0, frame periods per integration. A write is clamped to 32 .. 524,287.
   * - 0x02
     - STATUS
     - R, W1C
     - 0
     - Bit 0 ALIGNED, bit 1 INTEGRATING (from the end of an integration's first frame to the end
       of its last), bit 2 READOUT (from the end of a bank's last frame until no finished bank is
       waiting or streaming), bit 3 OVERRUN (sticky, write 1 to clear), bit 4 the bank of the
       running or next integration
   * - 0x03
     - OVERRUN_FRAMES
     - R
     - 0
     - Frames discarded as overrun frames since reset
   * - 0x04
     - BANKS_DONE
     - R
     - 0
     - Banks whose readout has finished since reset
   * - 0x08 .. 0x0B
     - LEVEL_COUNT0 .. 3
     - R
     - 0
     - Snapshot of the count of codes 0 .. 3 over the last finished integration
   * - 0x10 .. 0x17
     - FRAME_COUNT
     - R
     - 0
     - Kept-frame count of state *s* in bank *b* at 0x10 + 4\ *b* + *s* (bits 19:0). It counts
       during the bank's integration, is cleared when one starts, and holds *N* after it ends.
   * - 0x20 .. 0x3F
     - VV_TABLE0 .. 31
     - RW
     - identity
     - Pending Van Vleck table entry: base in bits 15:0, slope in bits 31:16

Counters that change at the moment of a read may be read before or after the change.

Capture bus
-----------

``cap_out`` in cycle *n* equals ``cap_in`` in cycle *n* - 2, on every bit and in every cycle,
through exactly two register stages. The bus has no reset and ignores ``corr_rst_n``.

Where requests meet
-------------------

* A CONTROL or INT_FRAMES write during a readout acts at the next frame end and the next
  integration start. It does not touch the bank being read.
* A Van Vleck table write during a readout goes to the pending copy and acts from the next bank.
  A read of the table returns the pending copy.
* An INT_FRAMES write during an integration acts on the next integration.
* A register request during either reset is held off as stated above. A request in the first
  cycle after a reset is taken when the port leaves reset.
* A bank that finishes while the other bank is still being read waits for that readout to end.
  Frames that end while the next bank is still being read are overrun frames.
* A register access is performed between the ``reg_clk`` edge that takes the request and
  ``reg_ack`` rising. A write whose window holds a frame end or a swap may act at either that one
  or the next.
* A frame bit and a ``sw_state`` change in the same cycle: the new state is the state of the new
  frame, and the keep rule above applies as written.
* The order of two requests on the SRAMs is not visible at the ports: each word is read and
  written once per frame, and the bank being read is never written.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 both clock
domains run on ``scan_clk`` and the resets bypass their synchronizers. ``scan_en`` at 1 shifts
chains 0 to 7 from ``scan_in`` to ``scan_out``. Chains 0 to 3 thread the four partitions in
chain order, chains 4 to 6 hold the top's ``clk_corr`` registers and chain 7 its ``clk_reg``
registers. While ``test_mode`` is 0, ``scan_out[7:0]`` is 0.
