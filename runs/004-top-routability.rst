004: integrator guides under the routability mode
=================================================

Run 003 without the correction guide: the register fences, the integrator guides in the row above
each partition, and the blockages lifted for global placement. The placer's routability mode then
inflated the cells around the guides and the cut rows of the strip gap::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 3.1506
    [INFO GPL-1012] Total routability artificial inflation: 1638835.35 (+576.81%)

and spread the correction unit over the whole die, the digitizer band included (see the picture).
Its SRAM reads then ran across the die.

.. list-table::
   :header-rows: 1

   * - Figure at global placement
     - 002
     - 004
   * - WNS
     - -1.55 ns
     - -4.64 ns
   * - TNS
     - -17.1 ns
     - -186.7 ns
   * - Worst path
     - integrator add
     - ``u_sram_b0/dout0[17]`` to ``u_correction/u_lane_even/word[17]``

The top is at 13% of its free area, and its congestion is local to the SRAM pins, so the
routability mode is switched off (``GPL_ROUTABILITY_DRIVEN = 0``), as a flat sky130 block with six
SRAMs also needed. Congestion is judged at global routing instead.
