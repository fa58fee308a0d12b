006: top placed with the speed recipe
=====================================

The top was synthesized without the kit's adder map and without ABC in Yosys's own script (run
005), and the floorplan generator was run again on the larger netlist: 45,112 cells and 323,674 um2
of own logic, a core of 2,973.9 x 1,776.2 um at 46%. The first placement failed legalization on
three stage-2 capture flops that repair had upsized::

    [WARNING DPL-0008] Region placement check failed (3).
     u_capture_bus/cap_out\[34\]$_DFF_P_

The register fences are now sized for 30% of their area. The floorplan check then passed (701
items).

.. list-table::
   :header-rows: 1

   * - Figure at 3_place (ss, 5% OCV, 0.4 ns)
     - 005
     - 006
   * - WNS
     - -5.07 ns
     - -2.63 ns
   * - TNS
     - -59.2 ns
     - -45.6 ns
   * - Worst in the correction unit
     - -5.07 ns (45 levels)
     - -0.10 ns (``u_sram_b3/dout1[14]`` to ``u_lane_odd/word[14]``, 13 levels)
   * - Worst in the frame control, own paths
     - -0.05 ns
     - > 0
   * - Integrator add
     - +2.83 ns
     - +2.1 ns or more
   * - Cell area
     - 326,457 um2
     - 370,356 um2

Every endpoint below -0.11 ns is ``u_frame_control/banks_done[*]``, on one path from an input
port::

    ro_ready (5.0 ns input delay) -> u_correction/u_fifo (pop) -> u_correction (readout done)
      -> u_frame_control banks_done increment, 32 levels with 14 repair buffers, -2.63 ns

It is in the RTL: the readout handshake reaches a 32-bit counter in the frame control without a
register, after 5.0 ns of the period are spent outside, and the port sits on the east edge while
the frame control sits in the middle. It was reported for an RTL change (a register on the
readout-done pulse) rather than worked around in the flow. Without it the placed WNS is -0.10 ns,
inside the -0.6 ns target.

Not judged here: hold (ideal clocks), the shift and capture modes, and the fast corner's setup.
