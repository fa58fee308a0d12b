011: where the top's global route overflow comes from
======================================================

Runs 009 and 010 showed overflow that sits over the macros and that no routing setting moves. To
find its source, the clock tree database was routed globally with groups of nets taken out (five
extra iterations per round, congestion allowed, so the router's final table gives the true
total)::

    [INFO GRT-0096] Final congestion report:
    Total          1338047        608014           45.44%            22 / 25 / 72328

.. list-table::
   :header-rows: 1

   * - Nets taken out
     - Nets
     - Total overflow
   * - None
     - 0
     - 72,328
   * - Every net with a pin on an SRAM
     - 828
     - 68,885
   * - Inside the correction unit
     - 34,082
     - 12,939
   * - Every net with a pin on the correction unit
     - 37,444
     - 7,685

The correction unit's own nets cause most of the overflow. It holds 34,082 of the top's 54,560
nets, and the placer spread its logic over the south channel, the gaps between the SRAM columns and
the east end, so its internal nets cross the partition row and the SRAM strips. Nothing can cross
an SRAM or a partition vertically (their obstructions cover met1 to met4), and over them only met5
runs horizontally, at about one track per gcell after the grid's stripes. The SRAMs' own nets
matter much less (5% of the total).

Without the correction unit the top still overflows by 7,685, nearly all over the SRAMs of columns
0 to 2, as the picture shows. The nets there are mostly top-level nets, the register file's, the
bank selects' and frame control's. Part of it follows from the SRAM pin sides. The kit's SRAM has
``dout1`` on its top edge and ``din0``, ``dout0`` and ``wmask0`` on its bottom edge, so with bank
A mirrored and bank B upright each integrator reaches both sides of a strip.

The fix is a placement and floorplan change, which was not made in this run. The correction unit
must be kept in one compact area (the plan puts it at the east end, next to the readout link),
which needs a region that the global placer accepts and, to hold timing, a register stage on the
read data near each SRAM column. The remaining overflow over the strips needs wider gaps between
the SRAM columns or banks that face one shared channel.

Not checked: any timing effect of these changes. The probes skip pin access, so their totals are
close to, not equal to, those of the flow's own global route.
