025: the ECO's clock-pin buffers by distance
============================================

Run 024's misses in hold, port skew and clock slew came from the ECO's clock-pin buffers, which
took up to twelve slow pins of a net by count, however far apart. Run 025 (commit 8c531fb) reruns
``make top-eco`` on run 024's routed layout with the groups split until each holds at most twelve
pins within 150 um (half perimeter). The ECO placed 85 such buffers (24 in run 024), split 19 long
routes, found 332 hold endpoints, and ended with no antenna violation after three diode rounds and
one round of buffers beside the gates that remained. ``signoff run signoff/motril_acs.toml
--record``::

    SIGNOFF FAIL motril_acs (not signed off): 28 passed; failed: antenna, slack, record; open: clocks, electrical; not applicable: faults

Antenna, slack and record fail only because their pending rows stand with nothing failing under
them; those rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 025
   * - Setup, ss, func / shift / capture
     - +0.212 / +0.224 / +0.810 ns
     - met in every mode and corner
   * - Hold, ss / tt / ff, every mode
     - -0.755 / -0.487 / -0.324 ns (3 to 5 endpoints)
     - met
   * - Port skew, clk_corr / test modes, ss
     - 1.55 / 1.90 ns
     - 0.65 / 1.77 ns
   * - Clock pins over 150 ps at tt
     - 91 (955 ps)
     - 0
   * - Slew over 1.5 ns at ss
     - 33 pins (2.73 ns)
     - 32 pins (2.71 ns, the ``reg_rdata[4]`` port)
   * - Capacitance over the limit at ss
     - 7 pins
     - 7 pins (hold buffers, 129 fF against 101 fF)
   * - Insertion, flat, ss / ff
     - 6.44 / 2.45 ns
     - 6.02 / 2.21 ns
   * - Flat timing, ss: setup func / shift / capture, hold
     - +0.212 / - / - ns, hold -0.606 ns
     - +0.218 / +0.057 / +0.643 ns, hold +0.294 ns
   * - Flat hold, ff
     - -0.249 ns
     - +0.053 ns
   * - Partition clock pins at ff, flat
     - 0.179 ns
     - 0.188 ns
   * - SRAM read catch, flat, ss
     - 0.410 ns
     - 0.413 ns

What stays open, and why:

* Port skew: the scan lockup latch ``scan_lockup_4`` (0.65 ns after the ``clk_corr`` mean) and
  two access registers (insertion 6.02 ns) hang alone on ECO clock-pin buffers, 0.5 ns after
  their neighbours. In the test modes the ``reg_rdata`` registers, which the placer spread from
  the register port to the south band, stand up to 1.77 ns after the mean.
* Slew: the ``reg_rdata`` registers that stand far from their pins drive the output ports over
  1.5 mm; the ECO's long-route split leaves port nets alone. Seven hold buffers drive more than
  their capacitance limit.
* The partitions' four trunks are balanced at ss within 0.46 ns at their registers, and their pins
  stand 0.188 ns apart at ff against 0.1 ns.

Equivalence, rtl, structure, crossings, frozen (0 changes of ports, logic, pins and outline; 443
cells added, 5 resized, 4 moved), gate simulation, IR (VDD 0.56%), power (220.2 mW), DRC, LVS, grid
and routing passed. Own checks: capture bus, scan shift, four-state and utilization pass.

``make flat-reports`` on this layout (excerpt in ``025-flat-reports.txt``): setup, recovery,
removal, hold and the output checks met with no violating endpoint in every mode at ss and ff;
the partition clock pins spread 0.188 ns at ff (0.479 ns at ss), and insertion is 6.02 ns at ss
and 2.21 ns at ff.
