007: top placed within the target
=================================

The correction unit now registers its done pulse, which cut the path from ``ro_ready`` to
``u_frame_control/banks_done[*]`` of run 006, and copies the kept-frame counts at the swap. The top
was rebuilt from synthesis with the flow of run 006. Legalization then stopped with a crash in the
tie cells' padding check::

    4# dpl::PlacementDRC::checkPadding(...)
    Command terminated by signal 11

The same database legalized without the padding (0 padding and edge-spacing violations), so the
top's detailed placement runs without it. The clock tree step sets it again before it legalizes.

.. list-table::
   :header-rows: 1

   * - Figure at 3_place (ss, 5% OCV, 0.4 ns, ideal clocks)
     - 006
     - 007
   * - WNS
     - -2.63 ns
     - -0.48 ns
   * - TNS
     - -45.6 ns
     - -1.11 ns
   * - Failing endpoints
     - over 20
     - 4
   * - Worst path
     - ``ro_ready`` to ``banks_done[26]``, 32 levels
     - ``u_sram_b0/dout1[19]`` to ``u_correction/u_lane_odd/word[19]``, 13 levels
   * - Floorplan check
     - 701 of 701
     - 701 of 701
   * - Cell area
     - 370,356 um2
     - 372,527 um2

The four failing endpoints are correction-unit catch registers of SRAM reads from the far bank B
SRAMs (``u_sram_b0`` across about 1,000 um). They are launched on the SRAM's falling edge, so
they have half a period. The SRAM clock pins join their catch registers' leaves at the clock
tree step, which decides these paths.

Not judged: hold before the tree, the shift and capture modes, and the fast corner.
