Motril-ACS implementation plan
==============================

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, built in sky130 with the sky130_fd_sc_hd cells. A digitizer macro samples one IF band at
320 MS/s and hands four 2-bit codes per cycle to the correlator, which runs at 80 MHz. Four lag
partitions in a chain form 256 lags, or 1,024 products per cycle. Each partition unloads its lag
counters every frame into a ping-pong pair of 256 x 32 SRAMs, and after each swap a correction
unit normalizes the finished bank, applies the Van Vleck table and streams it to the host
interface. What is seen at the ports and registers is in the interface specification
(``interface.rst``). This plan covers the structure, clocking, floorplan, budgets and power.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - ``lag_partition``
     - ``lag_partition``
     - ``u_part0`` .. ``u_part3``
     - 64 lags: delay line, product lookups, 13-bit counters, shadow chain
   * - ``motril_acs``
     - ``motril_acs``
     - top
     - Capture, frame control, integrators, correction unit, register port, capture bus,
       8 SRAMs ``sky130_sram_1kbyte_1rw1r_32x256_8``, the digitizer ``acs_digitizer``

``LAGS_PER_PARTITION`` is 64, a package constant, because the hardened block takes no parameter
override and 256 lags are needed for 1,024 products per cycle.

Data path
---------

Capture
   The digitizer's ``code`` and ``frame`` are caught on the falling edge of ``clk_corr`` by
   registers just outside the keep-out, then retimed on the rising edge. The capture is then
   independent of the tree depth (see Digitizer capture below).

Frame control
   A frame counter aligned to the frame bit, the keep rule, the integration and bank state, the
   level-occupancy counters and the per-bank kept-frame counts. It decides each frame once, when
   its dump leaves for ``u_part0``, and sends the decision as a frame tag (keep, state, first
   write, bank, last) to each integrator, delayed by that partition's fixed dump latency.

Lag partition
   Reference and delayed streams enter on the west side, pass the 64 lags and leave on the east
   side two cycles later (the delayed stream after another 16 stages). Four looked-up products
   per lag and cycle are summed into a 13-bit counter. At a dump the counters move into the
   shadow chain, which unloads lag 0 first, one lag per cycle, six cycles after the dump.
   ``lag_valid`` is high for the 64 unload cycles. The first dump after reset only restarts the
   counters, since the frame before it is partial. Between unloads ``lag_data`` holds the last lag
   unloaded (lag 63 after a whole unload) until the shadow load one cycle before the next lag 0,
   when it reads 0, so the port does not toggle while it is idle.

Integrators
   One per partition. Read on port 1 at {state, lag}, catch the data on the rising edge after the
   SRAM's falling-edge output, add the 13-bit lag in one cycle, write on port 0 two cycles after
   the read. The bank bit travels with each read.

Correction unit
   Offset removal, a shared sequential divider for the zero lag's reciprocal, two lanes of
   multiply and Van Vleck lookup, the header and zero-lag power words and the valid/ready output.

Register port
   A four-phase handshake from ``clk_reg`` into ``clk_corr`` through two-stage synchronizers, with
   held-stable address, data and read-data registers that are on neither reset. The ``clk_reg``
   side takes no acknowledge while the ``clk_corr`` domain is in reset. Its synchronizer of
   ``corr_rst_n`` reaches one register at any edge (the acknowledge or the request), since a reset
   falling inside an edge's setup window may be taken differently by each register it reaches.

Capture bus
   ``cap_in`` to ``cap_out`` through exactly two register stages, at a third and at two thirds of
   the die's width.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_corr``
     - port ``adc_clk``, through the digitizer from ``clk_ref`` to ``clk_out``
     - 12.5 ns
     - func
   * - ``clk_reg``
     - port ``reg_clk``
     - 50 ns
     - func
   * - ``clk_scan``
     - port ``scan_clk``
     - 50 ns
     - shift, capture

A clock mux wrapper at the root of each functional tree selects ``scan_clk`` while
``test_mode`` is high. ``clk_corr`` and ``clk_reg`` are asynchronous and the register port is
their only data crossing.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 0
     - 0
     - ``clk_corr`` and ``clk_reg``, asynchronous to each other
   * - ``shift``
     - 1
     - 1
     - ``clk_scan`` on both trees, shift paths
   * - ``capture``
     - 1
     - 0
     - ``clk_scan`` on both trees, functional paths between them included

The capture mode was added after the second review (case C3 in the review table). A capture
pulse drives both trees, and the register port's holding registers feed ``clk_corr`` registers
with no synchronizer, so hold between the two trees is checked there and nowhere else. From the
clock tree on, the flow repairs every mode at once from one constraint set, with ``clk_scan``
beside the functional clocks and ``scan_en`` and ``test_mode`` free. The functional bounds on the
reset ports are left out of it, since the test modes time the same ports to ``scan_clk``.

``adc_clk`` is stopped in the test modes, so the digitizer holds an unknown code. The nine
falling-edge capture registers take it in a capture and are masked by the pattern generator.

In the test modes both trees start at ``scan_clk`` and must meet within the port skew limit. The
tree step measures both trees from ``scan_clk`` and puts delay stages on the earlier mux's
``scan_clk`` input only, so the functional clocks keep their latency.

Setup is checked at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty. Hold is checked at
ss_100C_1v60 and ff_n40C_1v95 with 0.05 ns uncertainty. Power is taken at tt_025C_1v80.

Both resets assert asynchronously and release through a reset synchronizer wrapper of their own
domain. ``corr_rst_n`` also passes a ``clk_reg`` synchronizer in the register port, which holds off
the acknowledge until the release has reached ``clk_reg``, so that an acknowledge given before the
reset cannot complete a transfer. ``test_mode`` bypasses the synchronizers. Minimum lengths and what each reset clears are
in the interface specification.

Sizes
-----

The counts below come from the first synthesis of each level in the flow (Yosys with fast adder
mapping, ss library), before scan replacement. The plan's estimates were 17,500 cells a partition
and 15,000 for the top. We keep 64 lags and correct the planned sizes instead.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Cell area with scan flops
   * - ``lag_partition``
     - 17,500 cells
     - 13,498 cells, 2,306 flops
     - 138,797 um2
   * - ``motril_acs`` own logic
     - 15,000 cells
     - 27,995 cells (area mapping); 45,112 cells (speed mapping, used)
     - 279,493 um2; 323,674 um2

The top is synthesized for speed, with no adder map and without ABC in Yosys's own pass. Placed
with the area mapping, the correction unit missed the period by 5 ns (run 005); with the speed
mapping its worst path was -0.10 ns (run 006), for 17% more area. The partition keeps the area
mapping and meets timing with it. The partition is smaller than estimated because the product lookups reduce to a few gates each
and every offset product is even, so the counters hold half counts. The top is larger because the
correction unit (about 12,700 cells) carries the active Van Vleck table, a 16-word output queue and
two pipelined lanes, and the register map holds the pending table. Both copies of the table are
needed to apply a new table only between banks. With four partitions the design has about 99,000
cells before clock tree and repair buffers.

Floorplan
---------

The outline is derived from both the stacked heights and the area, by
``flow/floorplan/top_floorplan.py``. The partition's outline is derived from its cell area by
``flow/floorplan/partition_floorplan.py``. Both write the flow's settings, so a change of the
synthesized area is carried into the floorplan by running them again.

Partition
~~~~~~~~~

The core is the cell area with scan flops at 52% utilization, 266,900 um2. We make it shallow so
the die height fits (see below): 650 x 411 um, with a die of 659 x 422 um. Pins follow one plan
for all four placements:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``ref_in``, ``dly_in``, ``dump_in``, ``scan_in``
   * - east
     - ``ref_out``, ``dly_out``, ``dump_out``, ``scan_out`` at the heights of their west pins
   * - north
     - ``lag_data``, ``lag_valid``
   * - south
     - ``clk``, ``rst_n``, ``scan_en``

The partition routes on met1 to met4, with its supply pins on met4.

Top
~~~

Heights are stacked from the south edge. The SRAM rows are snapped so that each macro's top edge
sits 0.8 um above a multiple of 6.9 um, which routes cleanly on sky130.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - digitizer
     - 260
     - ``acs_digitizer`` at mid-edge, capture registers beside the keep-out
   * - keep-out
     - 40
     - placement and routing blockage on every layer, a pin corridor on met2 only
   * - south channel
     - 60
     - capture bus on met3, clock trunk, partitions' south pins
   * - partition row
     - 422
     - ``u_part0`` to ``u_part3``, R0, 29.9 um channels
   * - read strip
     - 60 or more
     - bank A's port 1 pins, ``lag_data`` on its way up; macro spacing of at least 60 um
   * - bank A
     - 397.5
     - ``u_sram_a0`` to ``a3``, MX: port 0 faces the integrator row
   * - integrator row
     - 140 or more
     - integrators and bank selects, between both banks' port 0 sides
   * - bank B
     - 397.5
     - ``u_sram_b0`` to ``b3``, R0
   * - north band
     - 40
     - bank B's port 1 pins, the register port, ``sw_state`` and test pins

The stack comes to 1,822 um of core height. The plan's first outline (1,790 um high with
525 um partitions) could not hold it, which is case C4 of the review. The width is the larger of
the partition row plus side bands (2,806 um) and the width that puts the top at 46%. The result is
a core of 2,899.4 x 1,822.4 um and a die of 2,908.6 x 1,833.3 um, an outline of 1.59:1. Earlier
outlines were 2,929 x 1,787 um (1.64:1, area mapping), 2,983 x 1,787 um (1.67:1, integrators below
bank A, up to run 012) and 2,943.5 x 1,811.5 um (1.62:1, runs 013 and 014).

With the integrators below bank A, each column's port 0 wires (write data, address and the
readout's port 0 data, about 120) had to pass bank A to reach the strip between the banks, and
global routing took them straight over the SRAMs (run 012). Between the banks, only port 1's read
data passes an SRAM.

The top's utilization is its own cells plus the SRAMs over the core less the partitions and the
digitizer with its keep-out, which the generator sets to 46% from the synthesized cell area with
scan flops. With the first, area-mapped netlist that was (279,493 + 1,525,700) /
(5,186,400 - 1,111,700 - 150,000) = 46%.

The correction unit, the register file and the frame control sit at the east end, above the
partition row and next to the readout link. The SRAM columns therefore stand 539.6 um apart
(60 um gaps, the macro spacing), from the row's west end, rather than centred over their
partitions. Each column still lies over its own partition, the last by only 31 um. That leaves a
band of 654.4 x 1,039.0 um (680,000 um2) east of the last column, for 288,000 um2 of cells, which
placement fills uniformly at about 0.47 with its target density of 0.45. With 100 um gaps the band
was 561,000 um2 and reached 71% around the Van Vleck tables after the tree (run 014). A guide region holds the three
there during global placement, and soft blockages keep other logic out of the strips and gaps
around the SRAMs. With the unit's catch
registers moved into the bank selects, only registered read data and addresses cross from the
columns to the band, with a whole cycle for the wire.

Two earlier placements were given up. With the SRAM columns centred over the partitions the east
band was 185,000 um2, too small for the unit, and guiding the unit there cost 7.9 ns of setup slack
while its lanes still caught the read data (run 003). Between the middle columns, the unit's own
wires crossed the SRAM strips and global routing did not converge (runs 009 to 011).

The capture bus enters on the west edge in the south channel's height range and leaves on the east
edge at the same heights. The register port is on the north edge above the correction unit, and the
switching state, reset and test pins are elsewhere on the north edge.

Digitizer keep-out
~~~~~~~~~~~~~~~~~~

The keep-out is 40 um wide on the digitizer's west, north and east sides, a placement blockage,
and a routing obstruction on li1 and met1 to met5. Rows under it are cut, so no tap, fill or rail
enters it, and the power grid stays out of it. The digitizer's own outputs (``clk_out``, ``code``,
``frame``) leave its north edge on met2 through a corridor a few tracks wider than their pin
cluster. This is the only opening, and only those nets can reach it.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers (``at_mean_arrival`` in the
SDC), so they hold whatever the tree's depth. Minimum delays are 0 ns. Drivers are
``sky130_fd_sc_hd__buf_4`` and loads 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Inside the die
   * - ``cap_in``, ``cap_out``
     - ``clk_corr``
     - 6.0 ns
     - 6.0 ns
     - 6.1 ns to stage 1 at a third of the width, and from stage 2 at two thirds
   * - ``ro_ready``, ``ro_valid``, ``ro_data``, ``ro_last``
     - ``clk_corr``
     - 5.0 ns
     - 5.6 ns
     - about 6.5 ns, registers next to the east edge
   * - ``sw_state``
     - ``clk_corr``
     - 5.0 ns
     -
     - 7.1 ns from the north edge to the frame control
   * - ``reg_*``
     - ``clk_reg``
     - 22 ns
     - 22 ns
     - 27.6 ns of a 50 ns period

The capture bus crosses about 1,000 um between stages. At roughly 0.5 ns per 500 um of buffered
met3 at ss, a stage-to-stage hop takes about 1.5 ns of its 12.1 ns.

Partition budgets
~~~~~~~~~~~~~~~~~

One set of budgets serves all four placements. A chain hop runs from one partition's output
register across a 30 um channel to the next one's input register.

* Chain inputs arrive at most 1.5 ns after the mean clock arrival. The chain outputs' budget
  is then 12.5 - 0.4 - 1.5 + 0.1 = 10.7 ns of output delay, which leaves 1.4 ns from the output
  register to the pin.
* Chain inputs carry a minimum input delay of -0.2 ns, so each partition pads its own input paths
  for hold against a neighbour whose clock runs 0.2 ns early. The chain outputs' minimum output
  delay is +0.2 ns for the same skew (case R10).
* ``lag_data`` and ``lag_valid`` leave with 4.0 ns of output delay, which leaves 8 ns for the
  top's wire to the integrator row above the partition.
* ``rst_n`` comes from the top's reset synchronizer, with 4.0 ns of input delay for recovery.

Digitizer capture
~~~~~~~~~~~~~~~~~

Data is valid 1.0 ns to 3.5 ns after ``clk_out`` at every corner. The capture registers take it
on the falling edge, half a period after ``clk_out`` plus their own tree delay *T*. Setup needs
3.5 + wire + setup + 0.4 < 6.25 + *T*, which holds for any *T* >= 0. Hold needs 1.0 + wire > *T* -
6.25 + hold, which leaves about 1 ns at ss when *T* is 6 ns and about 4.5 ns at ff. So the capture
is a hold question, worst at ss, and it can only be judged with views that carry the 1.0 ns bound
at ss (case R8). The capture registers are clocked from a short branch next to the digitizer.

SRAM read catch
~~~~~~~~~~~~~~~

An SRAM drives its read data after the falling edge and drops it about 1 ns after the next rising
edge, when its next access starts. The registers that catch the data on that rising edge must
therefore be clocked no later than 0.5 ns after the SRAM's own clock pin, at ss and at ff. The
SRAM's Liberty has no arc for this (case C1), so the flat timing script checks it for every catch
register and fails on a violation. The clock tree puts the SRAMs and their catch registers on the
same leaf level to keep the difference small.

Two kinds of register catch read data. The integrator catches port 1 for its add. The readout's
data is caught in the bank select, next to the SRAMs and on the free-running clock, and reaches the
correction unit's lanes one cycle later. The lanes first caught it themselves on the unit's gated
clock, 2.2 to 2.6 ns after the SRAM clock (run 008), and that pulled the correction unit's logic
into the SRAM column gaps, where its wires overflowed global routing (run 011).

Integrator add
~~~~~~~~~~~~~~

The 32-bit add runs from the catch register to the SRAM's port 0 inputs, registered by the SRAM on
the next rising edge. It takes a fast adder of about 3 ns at ss, which leaves room for the wire to
the macro's pins across the integrator row.

Clock tree
----------

The correlator tree starts at the digitizer's ``clk_out`` and passes the clock mux. The tree
builder balances each net it is given on its own, so behind a clock gate the registers come one
gate and one tree later than the free-running ones, about 2 ns at ss (run 018), and one register
tree over the whole die spread 1.3 ns after routing (run 023). The tree step therefore builds the
correlator clock from groups, each balanced to the same latency at its registers:

* Each module's free-running registers (each integrator with its bank select, the frame control,
  the two capture bus stages, the digitizer capture, and the few others together) get a group
  buffer at their centre before the tree is built, and the tree builder makes one tree below each.
* Each group of clock gates (the 32 Van Vleck entries together, the frame counters, the table and
  the unit gate of the correction unit, the register access gate) gets a tap buffer at its centre
  after the tree is built, and each partition clock pin one of its own.
* Every group buffer and tap is fed by a trunk of its own from the mux: clock buffers at most
  600 um apart on the straight path, the first 120 um out from the mux. Groups south of the SRAM
  rows are reached down the mux's column gap first, the others along their row first.
* Every group then gets delay stages beside its first trunk buffer until its registers meet the
  latest group's mean. For a partition, the registers' mean is its clock pin plus the latency of
  its own tree from its view.
* The tree builder's buffers that drove only gates, group buffers and partition pins are removed
  with the dummy loads it hung on them. In run 023 one such branch put 1.4 mm of wire on the mux.

The ``clk_reg`` tree is balanced the same way, with its eight free-running registers as a group
of their own. The register port's handshake registers and the ``clk_reg`` reset synchronizer are
moved under the ``reg_*`` pins before the tree is built. The step also moves both clock muxes, the
register clock's under its pins and the correlator's out of its SRAM column gap into the integrator
row, but the tree builder's own command moved both again (the correlator's back into the gap): a
probe on run 024's placement read the muxes' places just before and just after
``clock_tree_synthesis``. The tool's clock-gater move, which puts a gater at the centre of the net
it drives, is the likely cause; setting the muxes back after the tree is built is untried. Moving the holding and read data registers as well overflowed global
routing under the pins (run 024), so placement leaves them by their data, and the ``reg_rdata``
registers that it spread to the south band set the test-mode port skew (1.77 ns in run 025).

The ECO on the routed top therefore begins with a structure step (``eco_structure.tcl``), which
is routed and extracted before any repair:

* Each read-data register more than 150 um from its ``reg_rdata`` pin moves to the pins with its
  output buffer, and each holding register of ``reg_wdata``, ``reg_addr`` and ``reg_we`` with the
  chain of single-load buffers between its pin and its D input. The 80 ``reg_*`` pins stand
  0.92 um apart over 70 um, so the moved cells fan out from the pins' centre over 3.5 times that
  span: registers in six staggered rows 25 to 60 um below the core edge, buffers in its top 8 to
  19 um. (Put straight under their pins, they filled that strip to 80 to 118% of its rows, and the
  routing of the structure and repair steps spent most of its iterations there; fanned out, the
  structure step routed clean in 7 iterations and the repair step in 17, run 033.) The antenna
  diodes of a net whose cells all moved go beside its gate.
* Every register clock pin with more than 0.25 ns of slew at ss, and every moved register's, takes
  the nearest leaf of its own clock source (the mux for free-running registers, its gate for gated
  ones; inverters end the search) within 200 um. The rest get a clock buffer by the pins, at most
  12 pins within 150 um to each, fed from that nearest leaf. In run 025 such buffers were fed from
  the pins' own far nets and added about 0.5 ns to the pins they took.
* The four partition clock pins are measured at ff, and each pin more than 0.04 ns ahead of the
  latest gets clkbuf_1 stages beside its tap.
* The scan clock meeting point is measured again and mended as in the tree step.
* Each ``scan_out`` port's driver, a buffer, takes its chain through an ``and2_2`` with
  ``test_mode`` beside it, so that ``scan_out`` is 0 while ``test_mode`` is 0, as in the RTL. The
  gate's ``test_mode`` input joins the net of the ``test_mode`` buffer tree with a pin nearest to
  it, and the repair step buffers that branch. (Chains 4 to 6 end on registers of the correction
  unit that have no reset, and without the gate the final netlist's ``scan_out[4]`` to ``[6]``
  stayed unknown in functional mode, runs 033 and 035. Gates beside the ports, up to 1.4 mm from
  the drivers, put a gate at the far end of the drivers' long nets; the last step's antenna
  rounds then moved two drivers there and left their inputs over the slew limit, run 036.)

The repair step (``eco.tcl``) follows on the structure step's extraction. It routes its edits
once and leaves the antenna violations it finds to the last step (from commit 9ddda97, run 030):
its own rounds of ``repair_antennas`` and buffers took about 200 of its 229 minutes in run 026,
and a release build with the last step as well did not fit a session. Before its repair it
splits each data net whose slowest load sees over 1.2 ns at ss with a ``buf_8`` halfway, and each
output port's net whose pin does with a ``buf_16`` halfway (``reg_ack``'s driver stands 2.25 mm
from its pin, 1.87 ns in run 036's first try). A last step
(``eco_fix.tcl``, run 027) takes the repaired top, extracted again at ss, tt and ff
(``eco_fix_extract.tcl``), and makes only targeted edits for what sign-off found after the repair
in run 026:

* An ECO clock-pin buffer whose registers stand over 0.45 ns behind their clock's mean at ss is fed
  anew so that they land between a floor and 0.40 ns after the mean. The floor (at least 0.10 ns)
  keeps the paths that the move shortens: hold of the paths its registers launch to other
  registers at least 0.15 ns at ss and 0.08 ns at ff, setup of the paths they capture at least
  0.10 ns at ss, by the timer before the move. The feed is the nearest net of its own tree, within
  300 um or 1.2 times the present feed, that lands them there by the step's estimate (0.2 ns a
  millimetre of new wire), nets that drive only buffers first; where only an early net is near,
  the latest such net feeds it through delay cells beside the buffer, each chosen by the timer as
  it goes in. Never a net whose tree reaches a partition's clock pin. (Run 027 took the nearest net
  early enough with no lower bound: a trunk net clocked three capture registers 2.16 ns early, and
  the new load rerouted the trunk net ``clk_corr_trunk_17_net4481``, whose new route has 0.11 pF
  of wire against 0.25 pF before and brought ``u_part3/clk`` 0.10 ns earlier at ff; the partition
  pins went from 0.048 to 0.144 ns apart. Read from both runs' sign-off parasitics.) A register
  whose paths leave no room is left and listed: ``access_rdata[4]`` (0.51 ns behind by the step's
  measure, setup 0.22 ns at ss). Run 031 signed off with the rule: ``word_state[0]`` at +0.242 ns,
  ``word_state[1]`` and ``word_frame`` at +0.261 ns, the synchronizers at +0.163 ns, and clk_corr port
  skew 0.415 ns at ss. A leaf that would feed such a buffer over 150 um away feeds it through a
  clkbuf_16 beside the leaf's driver, on the driver's own input net, so the leaf keeps its load.
  (In run 035 three buffers 600 to 820 um from ``clknet_2_2_0`` of the read-data clock took its
  13 registers from under 120 ps to 268 ps at tt, which the step, reading the parasitics from
  before its edits, could not see.)
* A leaf with a register clock pin over 135 ps of slew at tt: a smaller clock buffer becomes a
  clkbuf_16, and a clkbuf_16 gets a twin on its own input net. The twin stands beside the leaf and
  takes the buffers over 150 um from it, or else all loads over 150 um, or, where there are none,
  the farther half of the loads, by them. (A twin by the farther half took a clock-pin buffer
  500 um away with registers by the leaf, and those registers stood at up to 152 ps at sign-off,
  run 033. In run 035 a twin that took three buffers up to 1 mm apart and a register left that
  register at 214 ps.)
* A data pin over 1.2 ns of slew at ss gets a chain of buf_8 repeaters of its own, 500 um apart,
  from its net's driver, and slow pins of one net that lie over 300 um apart get a chain each.
  (At 1.35 ns a scan enable read 1.32 ns in the step and 1.63 ns at sign-off, once the antenna
  rounds had given its net a diode and routed it again, run 033. In run 035 one chain for 21 pins
  from the capture bus to the north edge ended by the capture bus, and the scan enable of
  ``reg_rdata[8]``, 2.6 mm from it, read 1.76 ns at sign-off.)
* The falling-edge scan flops of the digitizer capture, which have half a scan clock period for
  ``scan_en``, take it from the port's input buffer through a chain of buf_16 beside the tree's
  own stages on their path, leaving out the tree's 1 mm detour.
* An antenna violation takes one diode beside the gate, or two above six times the limit (the
  kit's limit with a diode rises to about 2,770 and 2,950). Above seven times the limit, and at a
  partition pin, the wire is shortened instead: a buffer that drives only that pin moves beside
  it, or a buffer halfway along drives it. The rounds check again after each routing. Each round
  routes the whole top again (10 to 34 iterations in run 027), so before the first routing every
  new buffer's input that stands over 300 um from its driver gets a diode. A gate that stays over
  its ratio after a diode gets the buffer halfway (added after run 027, where the scan data input
  of ``reg_rdata[7]`` kept its violation through three rounds of diodes; in run 031 it took
  ``reg_rdata[31]``'s data input, after which no violation was left). Since run 030 the first
  routing also takes the repair step's leftovers (108 in run 030). There are up to six rounds
  (four until run 035, whose rounds left 33, 17, 4 and then 1 violation).
* Detailed routing runs in calls, the first of at most 34 iterations and later ones of at most 12,
  up to four while the DRC report lists violations; between calls the wires of the nets at each
  violation (named in the report, or on a cell within 1 um of its box) are taken off and routed
  anew, and a call that leaves the same report as the one before it ends the routing. Run 029's
  first routing held one met1 spacing violation from its 31st iteration, and its 49th iteration
  ran over 35 minutes without clearing it; run 031 kept the same violation through every call,
  and sign-off's DRC and routing check found none there.
* Detailed routing of the step can stop with DRT-1231, a pin without an access point on a net it
  did not touch; routing again in the same session then converged at about 8% of its violations
  an iteration (run 027). The step lists the pin and stops, and the flow runs it again, taking the
  wires off the nets within 5 um of each listed pin before the first routing.
  The structure and repair steps do the same (commit 7398ed0). Each of the three steps first
  routes once on the access points stored in the database (``-no_pin_access``, at most 12
  iterations) before its edits: a routed top loaded in a new session and routed again with no
  edit otherwise began with thousands of violations (run 033). The router keeps an iteration cap
  for the rest of the session, so each later routing call names its own.

Insertion delay from ``clk_out`` to every flop, the partitions' own trees included, is limited to
6.0 ns at ss. We plan the split below. The four partition clock pins are held within 0.1 ns of
each other at ff (case R10).

.. list-table::
   :header-rows: 1

   * - Stage at ss, from ``clk_out``
     - Plan
     - Run 023 (flat)
     - Run 025 (flat)
   * - to the mux output
     - 1.0 ns
     - 1.43 ns
     - 0.70 ns
   * - to the partitions' registers (1.9 ns of it inside a partition)
     - 4.9 ns
     - 6.16 to 6.57 ns
     - 4.71 to 5.48 ns
   * - to every register, the top's included
     - 4.9 ns, at most 6.0 ns
     - 5.79 to 7.26 ns
     - 4.37 to 6.02 ns

Run 025 misses the limit by 0.02 ns at two access registers that the ECO gave a clock buffer each
for their slow clock pins, 0.5 ns after their neighbours; every other register is at 5.58 ns or
less. The groups meet within 0.6 ns of each other at ss, and the delay stages are clock buffers
beside each group's first trunk stage. The four partition pins stand 0.188 ns apart at ff, over
the 0.1 ns of case R10: the trunks are balanced at ss, where their lengths (620 to 1,730 um) weigh
differently from ff.

Clock nets route on met3 to met5 with the default width and spacing. On met2, whose resistance is
5.7 times met3's, one of run 018's trunk stages drove 1.8 mm in 1.25 ns at ss. With clocks on met3
and up and the tree's double-spacing rule, global routing stalled at about 16,000 overflow around
the Van Vleck gates (run 015). With default rules and the 32 gates on one tap buffer it converged
with no overflow (run 021), where met2 for clocks left 54. The default rules serve by the clock
figures of sign-off: clock-pin slew at tt, port skew at ss and ff, and insertion at ss and ff
(see the results in the README). With 21 trunks leaving the mux in its SRAM column gap, where only
met4 runs upright for clocks, global routing overflowed on met3 and met4 until the trunks to the
groups south of the SRAM rows ran down the gap first and each group's first stage stood 120 um out
on its own path (run 024, no overflow). No crosstalk analysis is run, since no tool here has one.

Power
-----

The partitions have a met1 rail and met4 strap grid with their supply pins on met4. The top has
met4 and met5 straps. Its met5 straps run east-west on over the partitions and SRAMs and join their
met4 supply pins by vias (run 016 left them unconnected with straps of their own per macro). The
chip's supply meets the block at the ends of the met5 straps on its west and east edges, and
sign-off feeds ``VDD`` and ``VSS`` at those points only. The digitizer's ``VDDA`` and ``VSSA`` are
fed at their own pins on the south edge right below its supply pins, and no core strap enters the
keep-out.

Static IR drop is shared between the levels, since their drops add. We allow 1% inside a partition
and 2% at the top, which keeps the core rails within 3%. ``VDDA`` is held to 2% at the top. The
analysis takes 4 mA for each SRAM (7.2 mW) and 15 mA on ``VDDA`` for the digitizer (27 mW).

Test
----

Full scan with clock gating. Scan flops replace plain flops after the floorplan, and chains are
stitched by location after global placement. The clock gates are ``sky130_fd_sc_hd__sdlclkp``
behind a wrapper, with the test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Contents
   * - 0 to 3
     - start in the top, then the four chains of ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
       in chain order
   * - 4 to 6
     - the top's ``clk_corr`` registers
   * - 7
     - the top's ``clk_reg`` registers

Falling-edge flops come first in their chain. No chain ends on the first stage of a synchronizer. Each
``scan_out`` port is gated with ``test_mode`` on the routed top (above), so it is 0 in functional
operation.

The tester drives ``scan_en`` and ``scan_in`` 20 ns after the rising edge of ``scan_clk``, as the
shift SDC budgets every scan input, and the ``scan_en`` distribution must settle before the next
falling edge at 25 ns, where the digitizer capture's falling-edge flops take it. ``scan_en`` gets
an input buffer beside its pin and a balanced tree: buffers that drive at most 24 loads each, the
four partitions' pins among them, and above them buffers that drive at most 8. Every load is the
same number of stages from the pin. Run 018 had a chain of repair buffers from the north edge
instead, 7.1 ns to the capture flops at ss.

Verification
------------

The interface specification and a Python reference model (``model/``) came before the RTL. The
self-checking testbench was written from the specification by a different engineer from the RTL
authors, and checks every readout word and register read against the model. Partitions are tested
where they stand, by the top's bench. The bench's runs are listed in the review table against the
cases they cover.

RTL freeze
----------

The RTL is frozen at commit 6e27eb9. The last two changes came from layout reports:

* Commit 2385674 catches the readout data in the bank selects, next to the SRAMs and on the
  free-running clock. The correction unit's own catch registers missed the read-catch bound by
  about 2 ns at the clock tree stage (run 008), and its lanes pulled the unit's logic into the SRAM
  column gaps, where global routing overflowed (run 011).
* Commit 6e27eb9 gives both SRAM ports of a partition one read-enable register and drops the two
  overflow-mask bits that are never set. Synthesis had merged the equal enable registers and
  removed the constant mask bits, and sign-off's comparison of the routed netlist with the RTL
  failed on the SRAM chip selects (run 016).

One change came after the freeze, from a fault at the ports. Commit 851892c gives the register
port a ``clk_reg`` synchronizer of ``corr_rst_n``, so that an acknowledge given before a
``clk_corr`` reset no longer completes a transfer during that reset. The top is laid out again
from synthesis for it (run 033). The partition's RTL did not change.

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and the bench, the mutant check and coverage run again on it. Coverage is
measured in CI at every landing, with a bar of 90% of lines and of branches.
