002: top through global placement with the register fences
===========================================================

The top was synthesized again after the integrator stopped registering bit 0 of the lag sum, which
removed the four unconstrained endpoints ``u_integ*/lag_q[0]/D``. The floorplan got the plan's
fixed places: the capture bus stages in the south channel at a third and two thirds of the width,
the digitizer's falling-edge capture registers above the keep-out at the met2 corridor, and a soft
blockage over the gap between the SRAM strips.

The first attempt made the fences regions for the global placer. It stopped at once::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [INFO GPL-0019] Utilization:                    -0.533 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each region reported 324,194 um2 of fixed area, which is the sum of the keep-out blockage and the
strip-gap blockage, wherever the region lies. A region tried with both blockages removed reported no
fixed area. So the flow now lifts the blockages for global placement alone, cuts the strip gap's rows
instead, and restores both afterwards. The register fences are seeded into their boxes and held
FIRM through global placement, and become fences for legalization after it.

The analog inputs ``adc_vin_p`` and ``adc_vin_n`` got port buffers, which landed in the keep-out
(``FAIL: keep-out cells: 2 cells inside ['input598', 'input597']``). Their nets are now
dont-touch, so they get no buffer and no repair.

.. list-table::
   :header-rows: 1

   * - Figure at global placement (ss, 5% OCV, 0.4 ns)
     - Value
   * - WNS / TNS
     - -1.55 ns / -17.1 ns
   * - Worst path
     - ``u_integ3/lag_half_q[3]`` to ``u_sram_b3/din0[29]``, 22 levels
   * - Next
     - ``u_frame_control/readout_bank`` to ``u_correction/offset_next[28]``, 26 levels, -1.02 ns
   * - Cell area
     - 292,897 um2 (no taps)

The picture shows the correction unit, which the placer puts in the middle of the SRAM strips and
in the integrator row between the middle partitions, because it reads all eight SRAMs. The
integrators sat at the mouths of the strip gap, next to the write ports.
