022: the first ECO on run 021's layout
======================================

``make top-eco`` (commit bdfc75c) took run 021's routed top, renamed the 326 nets that shared a
cell's name, extracted parasitics with the flow's rules in a session of its own, and then:

* gave the 151 registers that the tree builder had hung on its trunk nets 21 clock buffers,
* measured both trees from ``scan_clk`` on the extracted wires, found the clk_reg tree 2.06 ns
  early and put three delay stages on its mux's scan input (0.16 ns early after),
* repaired slew, hold and setup with margins (12 slew violations, 231 hold buffers, 1 clone),
* routed the 511 touched nets again and ran three rounds of antenna repair.

Extraction and routing in one session left wires that the router read as non-orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2908.18, 315.86) end=(2907.66, 316.54), layer met3 on net cap_out[29]

so extraction now runs in a session of its own. A ``detailed_placement`` between antenna repair
and routing left diode pins unconnected (DRT-0206); the rounds now repair and route only.

``signoff run signoff/motril_acs.toml`` on the ECO's layout::

    SIGNOFF FAIL motril_acs (not signed off): 27 passed; failed: frozen, antenna, record; open: slack, clocks, electrical

Equivalence, rtl, structure, crossings, gate simulation, power (219.4 mW), IR (0.55% VDD, 0.52% VSS,
fed at the strap ends), DRC, LVS, grid and routing passed. Functional mode closed at every corner:
setup 0.000 ns at ss (the lockup latch, by borrowing), hold +0.290 / +0.053 / +0.003 ns at ss / tt /
ff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 022
   * - Shift-mode setup, ss
     - -7.11 ns (scan_en)
     - met; recovery from ``corr_rst_n`` -0.38 ns (9 endpoints)
   * - Hold, shift and capture, ss / ff
     - -1.30 / -0.61 ns
     - -0.44 / -0.29 ns (``reg_wdata`` into the holding registers, 19 at ff)
   * - Port skew, clk_corr, ss
     - 0.71 ns
     - 0.93 ns (``u_capture``, 75 of 201)
   * - Port skew, test modes, ss
     - 1.99 ns
     - 2.45 ns (``reg_rdata``)
   * - Clock pins over 150 ps, tt
     - 151 (525 ps)
     - 78 (768 ps, ``reg_rdata``)
   * - Slew over 1.5 ns, ss
     - 44 pins
     - 63 pins (5.57 ns worst)
   * - Insertion from ``clk_out``, flat, ss / ff
     - 6.57 / 2.38 ns
     - 7.30 / 2.56 ns

What went wrong:

* The frozen check could not read its start, the flow's layout, whose names still clash. It now
  starts from the renamed copy.
* Five nets broke an antenna rule after the last round, at new hold buffers on long port nets
  and at a scan delay stage.
* The flow's extraction rules missed the worst slew: two nets of the correction unit driven by
  wire buffers reach 5.57 ns at ss with the kit's rules and its cut resistances. The ECO now
  extracts as sign-off does.
* The 21 clock buffers made their registers later than the rest: the capture registers stand
  0.93 ns after the mean.
* Insertion grew. The clock mux drives the 15 trunk heads and delay stages (520 fF, 1.43 ns at ss),
  and the register tree's delay stage is a clkbuf_2 that drives the wire to the tree's root (1.41 ns).
  Every group was delayed to the latest one, the table gate's, so every register is 5.3 ns or more
  from ``clk_out``. A root buffer after the mux and stronger delay stages are the next step.
