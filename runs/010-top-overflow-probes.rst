010: global route probes on the clock tree database
===================================================

Run 009 left the top with global route overflow that did not converge. Two probes on the same
clock tree database, global routing only, tested whether a routing setting causes it. Both listed
more than 20,000 overflowed gcells, the report's limit, so the sums below are of the listed gcells
only and compare the pattern rather than the total.

* Lower layer adjustments (met1 0.3, met2 0.2, met3 0.1, met4 0.05 and met5 0, against 0.6, 0.45,
  0.2 and 0.15 in the flow). The derated met1 capacity rose from 277,112 to 519,533 tracks.
* Half of the grid's met5 stripes taken out, with the via4 cuts under them, which raised the
  router's met5 capacity from 71,893 to 87,943 before derating::

      met5       Horizontal      87943         52680          40.10%

.. list-table::
   :header-rows: 1

   * - Listed overflow
     - Run 009, iteration 5
     - Lower adjustments, iteration 10
     - Half met5, iteration 5
   * - Over the SRAMs, horizontal / vertical
     - 8,600 / 8,023
     - 7,491 / 5,192
     - 9,458 / 8,325
   * - Over the partitions, horizontal / vertical
     - 1,653 / 5,185
     - 985 / 5,879
     - 1,361 / 4,759
   * - Channels, horizontal / vertical
     - 5,748 / 3,020
     - 5,105 / 858
     - 5,498 / 1,683
   * - On zero-capacity gcells
     - 24,042
     - 19,818
     - 24,935
   * - Correction unit nets in listed gcells
     - 28,450
     - 30,534
     - 28,104

Neither setting moves the overflow off the macros. Vertical overflow over the SRAMs and
partitions cannot be helped by met5, since met2 and met4 are blocked there. It comes from nets that
must cross the macro rows while the channels between the SRAM columns and the 30 um gaps in the
partition row are full. Most of those nets belong to the correction unit, whose logic the placer
spread over the south channel, the gaps between the SRAM columns and the east end, and to the
register file near the north edge. The met5 grid is therefore kept as it is.

The fix has to come from the floorplan and placement, which run 011 narrows down. It needs a new
placement, a new clock tree and a new global route, which did not fit in this run.

Not checked: the total overflow (every report was cut at 20,000 gcells), detailed routing, and
the IR drop of a thinner met5 grid, which was only probed and not adopted.
