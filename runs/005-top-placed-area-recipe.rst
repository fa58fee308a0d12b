005: top placed with the routability mode off
=============================================

With ``GPL_ROUTABILITY_DRIVEN = 0`` the placer kept the correction unit in the middle of the SRAM
strips and the integrators in their guides above the partitions. At global placement the worst
paths were unbuffered long wires (an ``o21ai_0`` driving 0.118 pF with a 6.3 ns slew on an SRAM
read), so the top is now judged at ``3_place``, after repair and legalization.

Legalization first failed on 68 repair buffers over the SRAMs next to the guides::

    [INFO DPL-0034] Detailed placement failed on the following 68 instances:
    [ERROR DPL-0036] Detailed placement failed.

The legalizer keeps every other cell out of a region, so the guides are removed once global
placement has placed their members. Placement then had no violations.

.. list-table::
   :header-rows: 1

   * - Figure at 3_place (ss, 5% OCV, 0.4 ns)
     - Value
   * - WNS / TNS
     - -5.07 ns / -59.2 ns
   * - Hold (ideal clocks)
     - -0.51 ns
   * - Integrator add, worst
     - +2.83 ns (25 levels)
   * - Frame control, worst
     - -0.05 ns (34 levels)
   * - Cell area
     - 326,457 um2

Every path below -0.1 ns lies inside the correction unit:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack
   * - ``u_frame_control/readout_bank``
     - ``u_correction/offset_next[30]``
     - 45
     - -5.07 ns
   * - ``u_correction/u_lane_odd/high_sum[0]``
     - ``u_correction/u_lane_odd/measured[18]``
     - 36
     - -2.15 ns
   * - ``u_correction/power_next[16]``
     - ``u_correction/u_divider/high_odd[16]``
     - 33
     - -1.71 ns

Their depth comes from the adder mapping. Timed at synthesis with ideal wires, the same endpoints
kept -0.60, +0.80 and +1.11 ns with the kit's adder map, and +6.67, +9.00 and +8.33 ns with the
speed recipe (no adder map, no ABC pass in Yosys's own script), at 29, 24 and 20 against 21, 8 and
16 levels. The top now synthesizes with the speed recipe. Its own cells grew from 279,493 to
323,674 um2 (27,995 to 45,112 cells), and the floorplan generator widened the die from 2,929 to
2,983 um to hold 46%.
