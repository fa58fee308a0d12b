024: correlator clock in balanced groups
========================================

Run 023 left the top with 7.26 ns of insertion, 0.88 ns of port skew in ``clk_corr``, 2.58 ns in
the test modes and a recovery miss at the capture registers. Reading its clock paths showed three
causes: a branch of the tree builder's that drove only a dummy load hung 1.4 mm of wire on the clock
mux (1.22 ns at ss instead of about 0.35); one register tree over the whole die spread its 1,082
registers over 1.3 ns; and the register clock's mux sat in the west corner, 2.2 mm from the
``reg_*`` pins, so its trunks ran 3 mm back east. Run 024 (commits 6ec1836 and 3dfaf78) starts from
run 021's placement and changes the tree step (``pre_cts.tcl``, ``clock_balance.tcl``):

* each module's free-running correlator registers get a group buffer, whose net the tree builder
  takes as a root, and a trunk and delay stages like a clock gate's group;
* branches that drive only dummy loads are removed with them;
* the register port's handshake registers and reset synchronizer move under the ``reg_*`` pins;
* the scan clock meeting point is reached in steps of a delay cell or a clkbuf_2.

Global routing took six tree steps to converge (total overflow of the final report)::

    group buffers as clkbuf_16: the tree builder skipped their nets (CTS-0105)   204
    group buffers as buf_16, the whole register port moved under its pins       248
    only the port's clock cells moved; 2D congestion clean, met3/met4 left      204
    first trunk stages and delay stages 120 um out on each group's path         148
    groups south of the SRAM rows reached down the mux's column gap first         0

The overflows of the last three were on met3 and met4 only, which alone carry clocks: 21 trunks
left the mux in the 60 um gap between two SRAM columns, where the SRAMs block met3. The tree step
also sets the mux into the integrator row above the gap, but after the tree step the mux stood in
the gap again, and the register clock's mux 1 mm west of its box. A later probe on the same
placement read both muxes' places just before and just after ``clock_tree_synthesis``: the command
itself moves them.

The ECO (``make top-eco``) then split 19 long routes (3.09 ns worst), found 335 hold endpoints
and 13 setup endpoints, routed 768 nets again, and ended with no antenna violation after three
rounds of diodes and one buffer beside a clock pin. ``signoff run signoff/motril_acs.toml
--record``::

    SIGNOFF FAIL motril_acs (not signed off): 28 passed; failed: antenna, record; open: slack, clocks, electrical

Antenna and record fail only because their pending rows stand with nothing failing under them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - Setup, ss, func / shift / capture
     - +0.017 / met / met ns
     - +0.212 / +0.224 / +0.810 ns
   * - Recovery, capture mode, ss
     - -0.24 ns
     - met
   * - Hold, func, ss / tt / ff
     - +0.310 / +0.036 / -0.004 ns
     - -0.755 / -0.487 / -0.324 ns (3 endpoints)
   * - Port skew, clk_corr / test modes, ss
     - 0.88 / 2.58 ns
     - 1.55 / 1.90 ns
   * - Clock pins over 150 ps at tt
     - 78 (828 ps)
     - 91 (955 ps)
   * - Slew over 1.5 ns at ss
     - 74 pins (5.57 ns)
     - 33 pins (2.73 ns, ``reg_rdata[4]``)
   * - Antenna
     - 1 net
     - 0
   * - Insertion, flat, ss / ff
     - 7.26 / 2.55 ns
     - 6.44 / 2.45 ns
   * - SRAM read catch, flat, ss
     - 0.603 ns (6 of 768 over 0.5)
     - 0.410 ns
   * - Partition clock pins at ff, flat
     - 0.041 ns
     - 0.179 ns
   * - Power at tt / IR, VDD
     - 219.4 mW / 0.55%
     - 220.3 mW / 0.56%

Every hold miss, the port skew in ``clk_corr`` and most of the clock slew come from the ECO's
clock pin buffers. It gave each slow clock pin without a buffer on its net a clkbuf_8 for each
twelve, split by count only: one such buffer took twelve of the spread capture registers, with
409 fF and 1.47 ns of slew on their pins, and clocked ``u_capture/word_state[0]`` 2.1 ns late
against the input budget of ``sw_state``. The same buffers set the two latest flops of the
insertion check (6.44 ns at ``u_regs/overrun_q`` and 6.35 ns at ``word_state``); the partitions'
registers end at 5.46 ns. The ECO now splits those groups by distance too (run 025).

Functional mode equivalence, rtl, structure, crossings, frozen (0 changes of ports, logic, pins
and outline; 387 cells added, 5 resized, 4 moved), gate simulation, DRC, LVS, grid and routing
passed. Own checks: flat setup met in every mode, hold -0.606 ns at ss (the same port path),
capture bus, scan shift, four-state and utilization pass.
