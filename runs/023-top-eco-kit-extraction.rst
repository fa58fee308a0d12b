023: the ECO with sign-off's extraction
=======================================

Run 022's ECO extracted with the flow's rules, which missed the worst slew, and its frozen check
could not read a start whose names clash. ``make top-eco`` (commit 31813d2) now extracts each corner
with the kit's rules and cut resistances, as sign-off does, moves a register on a trunk net to a
leaf of that net where one exists, repairs hold with 0.15 ns of margin and runs five antenna rounds.
On run 021's layout it found the clk_reg tree 2.16 ns early in the test modes and added three
stages (0.28 ns early after), then::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0036] Found 9 capacitance violations.
    [INFO RSZ-0046] Found 692 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 577 hold buffers.
    [INFO FLW-1002] 1361 nets to route again.

Detailed routing of the touched nets ended with no violation, and the antenna rounds went from 161
nets to 2. Only one register pin found a leaf: the other slow pins hang on gate outputs and long
leaf nets, which drive no buffer, and got a clock buffer each group of 12.

``signoff run signoff/motril_acs.toml``::

    SIGNOFF FAIL motril_acs (not signed off): 28 passed; failed: antenna, record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 023
   * - Hold, shift and capture, ss / ff
     - -0.44 / -0.29 ns
     - met / -0.16 ns (``access_rdata`` into ``reg_rdata``, 8 endpoints)
   * - Recovery, shift and capture, ss
     - -0.38 ns
     - -0.24 ns (9 endpoints)
   * - Hold, functional mode, ff
     - +0.003 ns
     - -0.004 ns (1 endpoint)
   * - Port skew, clk_corr / test modes, ss
     - 0.93 / 2.45 ns
     - 0.88 / 2.58 ns
   * - Clock pins over 150 ps at tt
     - 78 (768 ps)
     - 78 (828 ps)
   * - Slew over 1.5 ns at ss
     - 63 pins (5.57 ns)
     - 74 pins (5.57 ns)
   * - Antenna
     - 5 nets
     - 1 net
   * - Frozen
     - could not run
     - pass
   * - Insertion, flat, ss / ff
     - 7.30 / 2.56 ns
     - 7.26 / 2.55 ns

What stays open, and why:

* The two nets of 5.57 ns were seen by the ECO's extraction but not mended by repair, and their
  wires were not routed again, since their pins did not change. Their wires should be destroyed
  and routed again in the next round.
* The ``reg_rdata`` registers hang on the register access gate's tree, which reaches from the east
  band to the register port, and are clocked late with 828 ps of slew. The port skew and the
  test-mode hold into them follow from that tree.
* The capture registers stand 0.88 ns after the clk_corr mean, and their recovery at the falling
  edge misses by 0.24 ns.
* Insertion is set by the clock mux's load and the delay stages (run 022).

Functional mode: setup +0.017 ns at ss (the lockup latch, by borrowing) and +2.232 ns at ff, hold
+0.310 / +0.036 / -0.004 ns at ss / tt / ff. Equivalence, rtl, structure, crossings, frozen (0
changes of ports, logic, pins and outline; 696 cells added, 10 resized, 3 moved), gate simulation,
power (219.4 mW), IR (VDD 0.55%, VSS 0.52%), DRC, LVS, grid and routing passed. The antenna and
record items were not on the pending list when this run started, so they fail rather than stay
open; both are listed now.
