008: top clock tree, stopped at global routing
==============================================

The first clock tree run built no correlator tree::

    [INFO CTS-0007] Net "adc_clk" found for clock "clk_corr".
    [WARNING CTS-0041] Net "adc_clk" has 1 sinks. Skipping...

because the tree builder stops at the digitizer's ``clk_ref`` pin. The trees are now rooted by name
at the outputs of both clock muxes and of every clock gate (44 nets), and the SRAM clock pins are
taken off the tree and hung on the leaf of their nearest free-running catch register
(``u_integN/stored_q``, 217 to 221 um from bank A and 680 to 683 um from bank B) after it is built.
The SDC is read again with ``clock_tree_built`` set before repair.

.. list-table::
   :header-rows: 1

   * - Figure after the tree (placement parasitics)
     - Value
     - Target
   * - Setup / hold slack, flow's own report after repair
     - +0.14 ns / +0.10 ns
     -
   * - Partition clock pins, spread at ff
     - 0.062 ns (1.178 to 1.240 ns)
     - 0.1 ns
   * - Partition clock pins, spread at ss
     - 0.11 ns
     -
   * - Insertion from ``clk_out``, partitions' flops at ss
     - 4.53 ns (pin 2.66 + internal 1.87)
     - 6.0 ns
   * - Insertion from ``clk_out``, worst top flop at ss
     - 6.43 ns (``u_correction/u_fifo``, behind a clock gate)
     - 6.0 ns
   * - SRAM clock against ``u_integN/stored_q`` at ss
     - catch 0.04 to 0.38 ns before the SRAM
     - at most 0.5 ns after
   * - SRAM clock against correction lane ``word`` registers at ss
     - catch 2.2 to 2.6 ns after the SRAM
     - at most 0.5 ns after

The gated branches are not balanced with the free-running one when the roots are listed, so the
correction unit's gated registers run 2 ns late. That breaks the insertion limit and the read-catch
rule for the correction unit. The next step is to hang the SRAMs and the free-running tree on the
gated trees' latency, or to balance the gate outputs by delay buffers before the leaves.

Global routing then stopped at pin access::

    [ERROR DRT-0073] No access point for u_digitizer/clk_ref (acs_digitizer).

The pin lies on the digitizer's south edge, which is flush with the core's south edge. Not done:
global and detailed routing, antennas, fill, GDS, and any extracted timing.
