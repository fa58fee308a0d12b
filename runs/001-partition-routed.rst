001: lag_partition routed
=========================

The partition was taken through the whole flow (synthesis, scan replacement, placement, clock tree,
routing and fill) with the constraints of ``constraints/lag_partition.sdc`` in the flow's own mode.
Its LEF and the slow, typical and fast Liberty views were then written in one session per corner
(``make partition-views``), and the top reads them from ``build/flow/lag_partition/views``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss, after routing
     - +0.109 ns
   * - Hold slack
     - +0.087 ns
   * - Global-route overflow
     - 0
   * - Router violations
     - 0
   * - Cell area
     - 146,581 um2 (57% of the core with taps and fill)

The chain check of an earlier placement failed once with ``FAIL: chain 1: does not reach
scan_out[1]``. Chain 1 ends on ``dly_out[1]``, whose output also drives the port ``dly_out[1]``
through a port buffer, and the check did not yet follow buffers to the port. The check now follows
every non-inverting buffer and delay cell, passes on a fresh run from a clean checkout (174 items),
and still fails on a database in which the scan-out buffer of chain 1 is disconnected.

Not checked here: flat timing of the four placements and the partition's clock latency against the
top's tree. The figures rest on the SRAM-free partition alone and are final for this database.
