009: digitizer pin access, then global route overflow
=====================================================

Global routing of run 008 stopped in pin access::

    [ERROR DRT-0073] No access point for u_digitizer/clk_ref (acs_digitizer).

The pin was not off track. The digitizer's origin is at x = 1281.56 um (1393 x 0.92 um), so
``clk_ref`` lies on the met2 track at 1381.61 um, and the south channel below it has free tracks.
The cause was in the digitizer's LEF. Its met2 obstruction was cut back from each pin by one
minimum spacing (0.14 um), but the obstruction is a single shape far wider than 3 um, and the
met2 rule then asks for 0.28 um. The router's check of every planar access found that spacing
error, so no pin of the macro had an access point. ``clk_ref`` was only the first to be reported.
With ``clk_ref`` disconnected in a test session the same error came for ``clk_out``.

The digitizer's figures now cut the obstruction back by the wide-metal spacing on every layer that
has one (met1 and met2 0.28 um, met3 and met4 0.4 um), and the views were written again. Only the
LEF changed. The digitizer's view tests pass (19 passed). Pin access on the clock tree database
then found every access point::

    #macroGenAp            = 687
    #macroValidPlanarAp    = 687
    #macroNoAp             = 0

Because only the macro's pin and obstruction shapes changed, the clock tree database was given the
new master in place (same outline, same pins) instead of a rebuild from synthesis. A clean build
reads the new LEF from the start.

Global routing then ran into overflow that 30 extra iterations, and two more rounds with clock
rules dropped, did not remove. The run was stopped after 17 minutes. The congestion report of
iteration 25 of the second round lists 20,000 gcells, the report's limit, with 35,548 overflow,
26,140 of it on gcells of zero capacity over the macros. The router's own total for the same
database, with congestion allowed, is 72,328 (run 011). The picture shows those gcells in red and
the overflowed channel gcells in yellow, with the macros outlined.

.. list-table::
   :header-rows: 1

   * - Listed overflow, iteration 25
     - Horizontal
     - Vertical
   * - Over the SRAMs
     - 9,025
     - 10,480
   * - Over the partitions
     - 1,485
     - 4,713
   * - Over the digitizer
     - 715
     - 0
   * - Channels
     - 7,060
     - 2,070

Over a macro the only free layer is met5, horizontal, and the grid's met5 stripes (1.6 um every
13.6 um, VDD and VSS alternating) leave the global router less than one track per gcell there.
Nothing can cross an SRAM or a partition vertically. The nets in the listed gcells are mostly the
correction unit's (29,820 of 71,535 crossings), then top-level nets (21,502) and the register file
(5,648). The correction unit reads all eight SRAMs, and its logic is spread over the south
channel, the gaps between the SRAM columns and the east end. Run 010 tests the routing settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Stage reached
     - 4_cts, grt stopped in pin access
     - 5_1_grt, stopped with overflow
   * - Digitizer pins without an access point
     - ``clk_ref``, then ``clk_out`` with ``clk_ref`` left out
     - none
   * - Listed global route overflow
     - not routed
     - 35,548 in 20,000 gcells

Not done: detailed routing, antennas, fill, GDS and any timing after the clock tree. The
``scan_en`` net reaches 5,312 pins without a buffer, which the global router also reported.
