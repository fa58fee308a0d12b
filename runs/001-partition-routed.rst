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

Sign-off
--------

A whole ``signoff run signoff/lag_partition.toml`` on this layout gave ``SIGNOFF PASS
lag_partition: 27 passed`` in both modes (func and shift) at ss and ff. Lines from its report::

    PASS  slack        42 of 42 items passed
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  mutants      2 of 2 items passed
            note: control: 35.0% by the design's own bench alone, which is what binds at a release
    figures: setup_slack_ns=0.10911 hold_slack_ns=0.086691 power_mw=23.571 ir ... synth_cells=13498

The first whole run failed ``rtl`` on ``sync/rst_n``: the design description said the reset was
synchronous, while the partition's flops take it on their asynchronous pins. The description was
corrected and the run repeated with ``--record``, which wrote ``runs/signoff.csv``.

The control mutants pass only with the partition's own bench, which is an extra bench and does not
count at a release. Of 20 control mutants the top's bench alone sees 7, because the first frames
after a reset are discarded at the top and reset faults inside the partition do not reach its
ports.
