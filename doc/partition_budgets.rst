Lag partition budgets
=====================

The lag partition is hardened once and placed four times, as ``u_part0`` to ``u_part3``, in one
row above the south channel. All four stand in R0, west to east in chain order, with channels of
29.9 um (65 sites) between neighbours. The reference stream, the delayed stream and the dump strobe
leave one partition on its east edge and enter the next on its west edge at the same heights, so
each hop is a straight met3 wire across the channel. One set of budgets in
``constraints/lag_partition.sdc`` serves all four placements.

Budgets count from the mean clock arrival at the partition's registers. The clock is defined at
``clk``, as ``clk_corr`` (12.5 ns) in the functional mode and as ``clk_scan`` (50 ns) in the shift
mode. Setup uncertainty is 0.4 ns, hold uncertainty 0.05 ns, and OCV 5%. Every input is driven by
a ``sky130_fd_sc_hd__buf_4`` and each output carries 20 fF.

Assumptions
-----------

* A hop crosses a channel of at most 30 um, for which 0.1 ns is allowed.
* The neighbour's launching registers are clocked by the same tree as this partition's, and its
  clock pin arrives within a skew allowance of 0.2 ns. The top holds the four partition clock pins
  within 0.1 ns of each other at ff, which leaves margin against the allowance.
* An input budget is the arrival at the pin after the neighbour's clock edge. An output budget is
  the channel plus what the neighbour keeps for its input path, that is
  0.1 + *T* - 0.4 - *arrival* for a period *T*. The two sides of a hop then share one period less
  one setup uncertainty. For the chain pins in functional mode this gives 12.5 - 0.4 - 1.5 + 0.1 =
  10.7 ns, which leaves 1.4 ns from the output register to the pin.
* The minimum input delay of -0.2 ns lets the neighbour's clock run 0.2 ns early, so each partition
  pads its own inputs for hold. The minimum output delay of +0.2 ns then puts no hold requirement on
  the sending side.
* Scan inputs arrive at 0.4 of the period, and the scan outputs follow the same rule as the chain.

Pins
----

Positions are pin centres in um from the partition's lower left corner, from its LEF
(659.18 x 421.60 um). Budgets are the maximum and minimum delay in ns.

.. list-table::
   :header-rows: 1
   :widths: 20 5 20 10 10 10 25

   * - Pin
     - Dir
     - Edge and position
     - Clock (func, shift)
     - func
     - shift
     - Basis
   * - ``ref_in[7:0]``, ``dly_in[7:0]``, ``dump_in``
     - in
     - west, met3, y 189.38 (``dump_in``) to 232.90 (``ref_in[7]``), 2.72 um apart
     - ``clk_corr``, ``clk_scan``
     - 1.5 / -0.2
     - 1.5 / -0.2
     - Arrival after the neighbour's clock edge. The neighbour's clock may run 0.2 ns early.
   * - ``ref_out[7:0]``, ``dly_out[7:0]``, ``dump_out``
     - out
     - east, met3, at the heights of the west pins
     - ``clk_corr``, ``clk_scan``
     - 10.7 / +0.2
     - 48.2 / +0.2
     - 0.1 + *T* - 0.4 - 1.5. Registered next to the pin.
   * - ``scan_in[3:0]``
     - in
     - west, met3, y 52.70, 158.10, 263.50 and 368.90
     - ``clk_corr``, ``clk_scan``
     - 5.0 / -0.2
     - 20.0 / -0.2
     - 0.4 *T* after the neighbour's clock edge.
   * - ``scan_out[3:0]``
     - out
     - east, met3, at the heights of ``scan_in``
     - ``clk_corr``, ``clk_scan``
     - 7.2 / +0.2
     - 29.7 / +0.2
     - 0.1 + *T* - 0.4 - 0.4 *T*.
   * - ``lag_data[12:0]``, ``lag_valid``
     - out
     - north, met2, x 317.63 (``lag_valid``) to 341.55 (``lag_data[12]``), 1.84 um apart
     - ``clk_corr``, ``clk_scan``
     - 4.0 / 0.0
     - 4.0 / 0.0
     - 4.0 ns is kept for the top's wire to the integrator's register, which leaves the partition
       8.1 ns from its clock to the pin.
   * - ``rst_n``
     - in
     - south, met2, x 320.39
     - ``clk_corr``, ``clk_scan``
     - 4.0 / -0.2
     - 4.0 / -0.2
     - From the top's reset synchronizer. Timed by recovery and removal.
   * - ``clk``
     - in
     - south, met2, x 329.59
     - defines both
     - clock
     - clock
     - Fed by the top's correlator tree, or by the scan clock in the test modes.
   * - ``scan_en``
     - in
     - south, met2, x 338.79
     - ``clk_scan``
     - held at 0
     - 20.0 / 0.0
     - Driven from the top's ``scan_en`` port, 0.4 *T* in shift mode.
   * - ``VDD``, ``VSS``
     - supply
     - met4 straps, 1.6 um wide at a pitch of 27.14 um, y 5.2 to 416.4 (24 ``VDD``, 25 ``VSS``)
     -
     -
     -
     - Joined by vias from the top's met5 straps.

Sign-off times the partition in the func and shift modes with these budgets. The layout and the
hand-off Liberty use the SDC's flow mode, which is the functional mode with ``scan_en`` free at a
5.0 ns input delay and with no driving cell on ``clk``.

The partition alone meets its budgets. In run 017 it passed sign-off with a setup slack of
+0.109 ns at ss and a hold slack of +0.087 ns.

Flat timing
-----------

Sign-off of the partition alone shows only that each side of a hop keeps to its share. That the
budgets hold in all four placements is shown by the flat timing run, ``make flat-timing``
(``scripts/flat_sta.py``, which runs ``scripts/flat_timing.tcl`` in one OpenSTA session per mode
and corner, at ss and ff). It
times the assembled design with the top's netlist and SPEF, and reads the partition's netlist and
SPEF for each instance under that instance's path. The top's SDC of the mode applies. Besides
setup and hold of the whole design, it reports the spread of the four partition clock pins, the
worst path of each chain hop and of each ``lag_data`` path, and the SRAM read catch. It fails on
negative setup slack at ss, on negative hold slack at either corner, on a clock pin spread over
0.1 ns at ff, and on an SRAM catch register clocked more than 0.5 ns after its SRAM.

In run 023 every chain hop between partitions keeps 7.43 ns of setup slack at ss and 10.62 ns at
ff in functional mode, and the clock pins spread 0.041 ns at ff. The table gives run 018's full
figures.

.. list-table:: Flat timing, run 018
   :header-rows: 1

   * - Figure
     - Mode
     - ss
     - ff
   * - Whole design, setup
     - func
     - met (+0.313 ns on flip-flops, 0.000 ns at the scan lockup latch by time borrowing)
     - +2.129 ns
   * - Whole design, hold
     - func
     - +0.365 ns
     - +0.072 ns
   * - Spread of the partition clock pins
     - func
     - 0.080 ns
     - 0.039 ns
   * - Chain hops, setup, worst of three
     - func
     - +7.723 ns (``u_part0`` to ``u_part1``)
     - +10.731 ns
   * - Chain hops, hold, worst of three
     - func
     - +2.198 ns
     - +0.682 ns (``u_part2`` to ``u_part3``)
   * - Chain and scan hops, setup, worst of three
     - shift
     - +45.223 ns
     - +48.231 ns
   * - Chain and scan hops, hold, worst of three
     - shift
     - +1.787 ns
     - +0.537 ns (``u_part2`` to ``u_part3``)
   * - ``lag_data`` to the integrator, setup, worst of four
     - func
     - +5.413 ns (``u_part3``)
     - +9.891 ns
   * - ``lag_data`` to the integrator, hold, worst of four
     - func
     - +3.418 ns (``u_part0``)
     - +1.144 ns (``u_part0``)

All chain hops and ``lag_data`` paths met their checks at both corners, in all four
placements, and the functional mode passed as a whole. The flat run of run 018 still fails in the
shift and capture modes. The failing paths named in its reports lie in the top: ``scan_en`` into
the digitizer capture's falling-edge registers, hold into the register port, and recovery from
``corr_rst_n`` to the capture registers. Those were the top's misses then; flat timing met every
mode in runs 025, 031, 033, 035 and 036 (run 036: recovery +0.037 ns at ss in the test modes).

The figures come from the run 018 record and from the flat timing reports that
``make own-checks`` wrote for that run.
