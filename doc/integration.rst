Motril-ACS integration notes
============================

Motril-ACS is handed to chip integration as one hard block, ``motril_acs``, with a die of
2,908.58 x 1,833.28 um in sky130 (sky130_fd_sc_hd). It contains four hardened lag partitions
(``u_part0`` to ``u_part3``), eight SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8``), the correction
unit and register port, and the digitizer ``acs_digitizer`` as a black box. The block routes on
met1 to met5. The digitizer has no layout in the block's GDS. Its cell is left empty at
(1,244.30, 5.44) um in R0, and the analog layout is merged there at chip level.

The top signs off with the release bars in run 036, a dev build; the limits that stand closest,
and what remains open, are listed under Open limits below.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the routed databases and the
sign-off folders of both levels, and fails when a view is missing or empty. Liberty and SPEF come
for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Folder
     - Views
   * - ``motril_acs``
     - ``motril_acs.gds``, ``motril_acs.lef``, ``motril_acs.v`` (netlist with scan),
       ``motril_acs_<corner>.lib``, ``motril_acs_<corner>.spef``, ``motril_acs.func.sdc``,
       ``motril_acs.shift.sdc``, ``motril_acs.capture.sdc``
   * - ``lag_partition``
     - ``lag_partition.gds``, ``lag_partition.lef``, ``lag_partition.v``,
       ``lag_partition_<corner>.lib``, ``lag_partition_<corner>.spef``, ``lag_partition.sdc``
   * - ``acs_digitizer``
     - ``acs_digitizer.lef``, ``acs_digitizer_<corner>.lib``, ``acs_digitizer_model.sv``
       (behavioural model), ``acs_digitizer_current.json`` (supply current and feed points)

The top's Liberty is a model of the functional mode, timed with the partition's hand-off model of
the same corner. The test modes go out as their SDCs. The top's GDS already holds the layout of
the partitions and SRAMs, and the partition's views serve flat timing and checks of the block. The
top's LEF obstructs li1 and met1 to met5 over the whole outline, so chip-level wires end at the
pins.

Pin plan
--------

Positions are pin centres in um from the lower left corner of the die. Signal pins are on met2
along the north and south edges and on met3 along the west and east edges. The pins are placed by
``flow/motril_acs/floorplan.tcl`` within regions of each edge, so the LEF is the reference for
exact positions.

.. list-table:: Pin positions (run 018; the floorplan is unchanged since)
   :header-rows: 1

   * - Edge
     - Pins
     - Position (um)
   * - south
     - ``adc_clk``
     - x 1,344.35, right below the digitizer's ``clk_ref``
   * - south
     - ``adc_vin_p``, ``adc_vin_n``
     - x 1,449.23 and 1,459.35, below ``vin_p`` and ``vin_n``
   * - south
     - ``VDDA``, ``VSSA`` (met4, 20 um wide, 2 um deep)
     - x 1,534.68 to 1,554.68 and 1,564.12 to 1,584.12
   * - west
     - ``cap_in[71:0]``
     - y 310.4 to 407.0
   * - east
     - ``cap_out[71:0]``
     - at the height of the ``cap_in`` bit of the same index
   * - east
     - ``ro_valid``, ``ro_data[31:0]``, ``ro_last``, ``ro_ready``
     - y 893.9 to 940.1
   * - north
     - ``scan_in[3:0]``
     - x 90.4 to 93.2
   * - north
     - ``sw_state[1:0]``, ``scan_clk``, ``test_mode``, ``scan_out[7:4]``, ``corr_rst_n``
     - x 1,451.1 to 1,458.4
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - x 2,249.6 to 2,319.6, above the correction unit
   * - north
     - ``scan_en``
     - x 2,497.1
   * - north
     - ``scan_out[3:0]``
     - x 2,815.4 to 2,818.2
   * - north
     - ``scan_in[7:4]``
     - x 2,903.8 to 2,906.5

The core supplies ``VDD`` and ``VSS`` are pins on the met5 straps, described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Tree starts at
     - Period
     - Modes
   * - ``clk_corr``
     - ``adc_clk``
     - the digitizer's ``clk_out``, then the clock mux ``u_corr_clock_mux``
     - 12.5 ns
     - func
   * - ``clk_reg``
     - ``reg_clk``
     - the clock mux ``u_reg_clock_mux``
     - 50 ns
     - func
   * - ``clk_scan``
     - ``scan_clk``
     - the buffer ``scan_clk_input`` 20 um inside the pin, then the scan input of both clock muxes
     - 50 ns
     - shift, capture

The chip drives ``adc_clk`` with the 80 MHz sampling reference. The SDC defines ``clk_corr`` at
that pin, and it reaches the core through the digitizer's ``clk_ref`` to ``clk_out`` arc (0.45 ns
at ss and 0.25 ns at ff in the digitizer's views) and the clock mux. From the mux, a trunk of
clock buffers branches out to each partition clock pin, each group of clock gates and each
module's group of free-running registers, and clocks route on met3 to met5. ``clk_reg`` is asynchronous to ``clk_corr``, and the register port is the only data
crossing between them. While ``test_mode`` is high both muxes pass ``scan_clk``, so ``clk_scan``
drives both trees.

The insertion delay from ``clk_out`` to any flip-flop, those inside the partitions included, is
limited to 6.0 ns, and the four partition clock pins are held within 0.1 ns of each other at ff.

.. list-table:: Clock results
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
     - Run
   * - Insertion delay from ``clk_out``, longest
     - 5.61 ns
     - 2.08 ns
     - 6.0 ns
     - 026
   * - Insertion delay from ``clk_out``, shortest
     - 4.40 ns
     - 1.65 ns
     -
     - 026
   * - Spread of the partition clock pins
     - 0.192 ns
     - 0.048 ns
     - 0.1 ns at ff
     - 026
   * - Partition's internal tree, from its Liberty
     - 1.87 ns
     - 0.73 ns
     -
     - 017

Resets
------

Each clock domain has a reset of its own. A reset asserts asynchronously and is released through a
two-stage synchronizer of its domain, whose clock must run while the reset is low. With
``test_mode`` high the synchronizers are bypassed and the resets act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``corr_rst_n``
     - 200 ns (16 ``adc_clk`` cycles)
     - Everything in ``clk_corr``, the register map included. ``ro_valid`` falls at once.
   * - ``reg_rst_n``
     - 200 ns (4 ``reg_clk`` cycles)
     - The ``clk_reg`` half of the register-port handshake. ``reg_ack`` falls at once.

No port accepts a transfer while its domain is in reset or in the two cycles of its clock after the
release. The capture bus has no reset. What each reset does to a transfer in flight is in the
interface specification (Transfers and resets). In functional mode the reset ports are held to a
12.5 ns maximum delay to the synchronizers and the asynchronous pins, with no hold check.

Port budgets
------------

Budgets count from the mean clock arrival at the registers behind each port, not from the clock
pin. Minimum input and output delays are 0 ns. Each input is driven by a
``sky130_fd_sc_hd__buf_4``, each output carries 20 fF, and the transition limit is 1.5 ns. In the
shift and capture modes all ports are timed against ``clk_scan``. The table gives the maximum
input or output delay in ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - func
     - shift
     - capture
   * - ``cap_in[71:0]``
     - in
     - 6.0 (``clk_corr``)
     - 6.0
     - 6.0
   * - ``cap_out[71:0]``
     - out
     - 6.0 (``clk_corr``)
     - 6.0
     - 6.0
   * - ``ro_ready``, ``sw_state[1:0]``
     - in
     - 5.0 (``clk_corr``)
     - 5.0
     - 5.0
   * - ``ro_valid``, ``ro_data[31:0]``, ``ro_last``
     - out
     - 5.6 (``clk_corr``)
     - 5.6
     - 5.6
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - 22.0 (``clk_reg``)
     - 22.0
     - 22.0
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 22.0 (``clk_reg``)
     - 22.0
     - 22.0
   * - ``scan_in[7:0]``
     - in
     - 2.5 (``clk_corr``)
     - 20.0
     - 20.0
   * - ``scan_out[7:0]``
     - out
     - 2.5 (``clk_corr``)
     - 20.0
     - 20.0
   * - ``scan_en``
     - in
     - held at 0
     - 20.0
     - held at 0
   * - ``corr_rst_n``, ``reg_rst_n``
     - in
     - 12.5 maximum delay
     - 20.0
     - 20.0
   * - ``test_mode``
     - in
     - held at 0
     - held at 1
     - held at 1
   * - ``adc_clk``
     - in
     - clock
     - held at 0
     - held at 0
   * - ``reg_clk``
     - in
     - clock
     - held at 0
     - held at 0
   * - ``scan_clk``
     - in
     - held at 0
     - clock
     - clock

The scan ports stay wired in functional mode, so they are timed there too. In the test modes
``adc_clk`` must be stopped, and the digitizer then holds its last ``code`` and ``frame``, a value
that is not known. The nine capture registers that take them run on ``clk_scan`` and capture that
value, so the pattern generator must mask them in every capture. The test-mode SDCs keep the
``adc_clk`` clock only as the launch clock of the digitizer's outputs, and bound those paths by
12.5 ns with no hold check. The register port crosses between ``clk_reg`` and ``clk_corr`` under a four-phase
handshake with two-stage synchronizers, and each direction is bounded by 12.5 ns with no hold
check.

Digitizer and keep-out
----------------------

The digitizer (420 x 260 um) sits at mid-edge on the south side. Its output window is 1.0 ns to
3.5 ns after ``clk_out`` at all corners, and its views carry both bounds at each corner. The
capture registers take ``code`` and ``frame`` on the falling edge of ``clk_corr`` just outside the
keep-out, and a rising-edge stage retimes them.

The keep-out is 40 um on the west, north and east sides of the digitizer, which gives a zone of
x 1,204.30 to 1,704.30 um and y 5.44 to 305.44 um. It is a placement blockage and a routing
obstruction on li1 and met1 to met5, its rows are cut, and no power strap enters it. The only
opening is a met2 corridor at x 1,438.95 to 1,469.63 um through the north band of the keep-out,
which carries the digitizer's ``clk_out``, ``code`` and ``frame`` and nothing else. The south
side of the digitizer faces the die edge, where its clock, analog inputs and supplies arrive.

Capture bus
-----------

``cap_out`` in cycle *n* equals ``cap_in`` in cycle *n* - 2 on each bit, through two register
stages at about a third and two thirds of the die width in the south band. The capture block
counts on this latency of exactly two cycles. The bus has no reset and ignores ``corr_rst_n``. In
run 018 the final netlist had two stages on all 72 bits.

Both stages are scan flip-flops (in chain 4 in run 018), so ``cap_out`` carries shift data while
``scan_en`` is high. The capture block should ignore ``cap_out`` while ``test_mode`` is high.

Test
----

Full scan runs with ``test_mode`` high for the whole test, ``scan_clk`` at 20 MHz, and ``reg_clk``
and ``adc_clk`` held low.

.. list-table:: Scan chains (as stitched in run 033)
   :header-rows: 1

   * - Chain
     - Contents
     - Flip-flops
   * - 0, 2
     - chains 0 and 2 of ``u_part0`` to ``u_part3`` (576 each)
     - 2,304
   * - 1, 3
     - chains 1 and 3 of ``u_part0`` to ``u_part3`` (577 each)
     - 2,308
   * - 4
     - lockup latch, nine falling-edge capture registers, then ``clk_corr`` registers of the top
     - 1,792
   * - 5, 6
     - ``clk_corr`` registers of the top
     - 1,792 and 1,793
   * - 7
     - ``clk_reg`` registers
     - 83

The protocol is as follows:

* Shift. ``scan_en`` is high. The tester drives ``scan_in`` at most 20 ns after a rising edge of
  ``clk_scan`` and not before it, and strobes ``scan_out`` between 30 ns after one rising edge and
  the next. These times count from the mean arrival of ``clk_scan`` at the port registers. A chain of *L* flip-flops shows a bit on ``scan_out`` *L* rising edges after it was
  driven.
* Capture. ``scan_en`` is low and the tester pulses ``scan_clk``. Both trees run on ``clk_scan``,
  so hold between them is checked here, the register port included. The nine falling-edge
  capture registers at the head of chain 4 take the digitizer's held code, which is unknown, and
  are masked.
* Functional operation. While ``test_mode`` is 0, ``scan_out[7:0]`` is 0: each port's driver takes
  its chain through an AND with ``test_mode`` (the ECO's structure step).
* Resets. With the synchronizers bypassed, the tester drives ``corr_rst_n`` and ``reg_rst_n`` like
  ``scan_in``, at most 20 ns after a rising edge.
* Mode change. The tester changes ``scan_en`` 20 ns after a rising edge, as the shift SDC budgets
  it. It must then reach the nine falling-edge capture registers before the falling edge 5 ns
  later, and the other scan enables before the next rising edge.

Chain 4 begins with the falling-edge registers of the digitizer capture. A lockup latch
(``scan_lockup_4``, ``sky130_fd_sc_hd__dlxtn_1``) sits between ``scan_in[4]`` and the first of
them and is open while the clock is low. It adds no shift cycle. The scan shift simulation passed
on all eight chains of run 033's final netlist, so the tester drives chain 4 like the others.

Power
-----

The chip's supply meets the block at the ends of its met5 straps on the west and east edges.
``VDDA`` and ``VSSA`` are fed only at their own pins on the south edge. These are the power sources
that ``signoff/motril_acs.toml`` gives sign-off, written by ``scripts/power_sources.py`` from the
routed top.

* ``VDD`` and ``VSS`` straps run east-west on met5, 1.6 um wide at a pitch of 27.2 um (67 of
  each, ``VDD`` centred at y 32.64 + 27.2 *k* um and ``VSS`` at 19.04 + 27.2 *k* um). They end on
  the core boundary at x 4.6 and 2,903.98 um, and the feed points lie 0.8 um inside those ends.
  The eleven straps of each net below y 305.44 um stop at the keep-out, so their west halves are fed
  from the west edge and their east halves from the east edge.
* The met5 straps run on over the partitions and SRAMs and drop vias to their met4 supply pins.
* ``VDDA`` and ``VSSA`` (1.8 V, 15 mA) each have a met4 strap from the die edge straight up to the
  digitizer's pin. No core strap enters the keep-out.

Static IR drop is limited to 1% inside a partition and 2% at the top, so that the core rails stay
within 3%, and ``VDDA`` to 2%. The analysis takes 4 mA for each SRAM (7.2 mW) and 15 mA for the
digitizer (27 mW).

With the feed points above, sign-off measured 0.56% on ``VDD``, 0.52% on ``VSS`` and under 0.01%
on ``VDDA`` at the top in run 025, and run 017 measured 0.008% in the partition, 0.57% together
against 3%.

Sign-off in run 025 gave 220.2 mW at tt, 191.5 mW of it the macros' stated figures.

SRAM timing views
-----------------

The SRAM comes with a typical Liberty only (``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C``),
which is read in all modes and at all corners. The SDCs derate its cell arcs by 10% either way
(0.90 early, 1.10 late). The SRAM view limits its input slew to 0.04 ns, which no driver meets, so
its pins are held to the design's 1.5 ns instead. Figures that rest on this view are estimates.
They cover the integrator's read and write paths, the readout's catch in the bank selects and the
top's Liberty model.

The SRAM gives no Liberty arc for the moment its read data drops, so the flat timing script checks
that each register catching read data is clocked at most 0.5 ns after its SRAM.

In run 025 the worst catch register is 0.413 ns after its SRAM at ss and 0.126 ns at ff. Run 023
had 0.603 ns at ss (six of 768 over the bound).

Open limits
-----------

``signoff/pending`` is empty. The top's figures are from run 036 (run 035's routed top, whose
RTL carries both register port mends, with the ECO of commit 112d6ac, which gates the scan
outputs with ``test_mode``). Run 036 is a dev build; no release build of its commit had finished when this was written. Against run 035:

.. list-table::
   :header-rows: 1

   * - Key
     - Run 036
     - Limit
   * - ``motril_acs:clocks``
     - ``clk_corr`` port registers 0.400 ns from their mean at ss, test modes 0.747 ns, clock-pin
       slew at tt 132.6 ps worst (run 035: 0.414 ns, 0.744 ns, 132.3 ps).
     - 0.5 ns (``clk_corr``), 1.5 ns (others), 150 ps
   * - ``motril_acs:slack``
     - Setup +0.311 ns at ss, recovery +0.290 ns at ss in the test modes; hold +0.325 ns at ss and
       +0.096 ns at ff, the latter into ``u_reg_access/access_rdata[26]`` (run 035: +0.484 ns,
       +0.317 ns, +0.386 ns, +0.061 ns).
     - 0 ns
   * - ``motril_acs:antenna``
     - No net over its ratio.
     - the kit's ratios
   * - ``flat_timing``
     - Met in every mode at ss and ff (recovery +0.037 ns at ss in the test modes); partition clock
       pins 0.046 ns apart at ff; insertion 5.625 ns at ss (run 035: +0.037 ns, 0.053 ns, 5.617 ns).
     - 0 ns, 0.1 ns
   * - ``four_state``
     - FOUR STATE PASS, 0 errors in 600 samples on both levels' final netlists (run 035: FOUR STATE
       FAIL, ``scan_out[4]`` to ``[6]`` unknown in functional mode).
     - no unknown

The register port's read-data and holding registers stand by their pins on the north edge from
run 026 on (from run 033 fanned out over about 250 um of the edge, 25 to 60 um below it), so the
``reg_rdata`` outputs leave their registers through one output buffer near the pin (in run 025
``reg_rdata[4]`` crossed 1.7 mm to its pin).

Setup, hold and recovery are met in all three modes at ss, tt and ff in run 025, by sign-off and
by flat timing, in run 026 by sign-off, and in runs 031, 033, 035 and 036 by both, so the port budgets of
every mode hold there. Run 027 missed hold and one setup path inside the block, not at its ports. The output slew at the ``reg_rdata`` ports
is the one electrical figure an integrator sees at the pins.

What was run
------------

These notes take the partition's figures from run 017 and the release run, and the top's from run
025: its sign-off report and the flat timing, insertion and scan shift reports that
``make own-checks`` wrote for it. The hand-off views listed in the release notes were written by
``make handoff`` in the release run (commit 3dfaf78, the layout of run 024). The open-limits
table above takes run 036's sign-off and own checks. Run 036 signed off the top as a dev build;
no hand-off views were written from it, and the port budgets and figures in the body of these
notes were not read again on it.
