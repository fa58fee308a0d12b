003: correction unit guided to the east end
===========================================

The plan puts the correction unit at the east end, next to the readout pins. Its cells need
170,900 um2, or about 310,000 um2 at the placement density, while the band east of the last SRAM
column holds 185,000 um2. The guide therefore took the band, the channel between the last two SRAM
columns and the strip north of the last column. The integrators and bank selects got guides in the
integrator row above their partitions.

The placer treats a region as its bounding box, and counts no macro inside it::

    [INFO GPL-0015] Region area:                869047.480 um^2
    [INFO GPL-0017] Fixed instances area:            0.000 um^2
    [INFO GPL-1012] Total routability artificial inflation: 718380.42 (+252.84%)

so the correction unit was spread over the last SRAM column as well (see the picture), and its
paths from the frame control crossed half the die.

.. list-table::
   :header-rows: 1

   * - Figure at global placement
     - 002
     - 003
   * - WNS
     - -1.55 ns
     - -7.90 ns
   * - TNS
     - -17.1 ns
     - -400.4 ns
   * - Worst path
     - integrator add to ``din0``
     - ``u_frame_control/frame_count[81]`` to ``u_correction/offset_next[30]``, 33 levels

The correction guide was dropped: the unit does not fit at the east end of this floorplan, and the
placer's own choice, the middle of the strips, is the one that serves its reads of all eight SRAMs.
The integrator guides stay, since they keep each integrator in the row above its partition as the
plan wants. A guide must be a plain rectangle free of macros.
