Motril-ACS release 1.0
======================

Release 1.0 is commit 3dfaf78. It was built by ``make release`` from a clean clone of that commit
and an empty build folder, started on 2026-12-26 at 01:19 UTC and ended at 04:32 UTC
(192.9 minutes of wall time, 762 minutes of processor time), with the partition flow on 4 threads, the top's flow and ECO on 8, and the
hand-off writers on 3, on a machine of 15 cores and 47 GB. ``make release`` runs, in order, the
partition flow and its timing views (one session a corner), ``signoff run --release`` on the
partition, the top's synthesis, placement, tree step, routing and ECO (``make top-eco``),
``signoff run --release`` on the top, ``make own-checks`` and ``make handoff``.

Verdicts
--------

* ``lag_partition``: SIGNOFF PASS with the release bars, 29 checks (setup +0.109 ns at ss, hold
  +0.087 ns, die 277,910 um2, power 20.5 mW).
* ``motril_acs``: SIGNOFF FAIL, 28 checks passed; with the release bars antenna, slack, clocks,
  electrical and record fail. Antenna and record fail only on pending rows that nothing fails
  under any more. The top's layout is that of run 024: the release's tree step, global route and
  sign-off figures equal that run's to the last digit.
* Own checks: capture bus (2 stages on all 72 bits), scan shift (4 partition and 8 top chains),
  four-state simulation (on the RTL, 0 errors in 600 cycles) and utilization (partition 54.9%,
  top 48.6%) pass; flat timing fails on hold (-0.606 ns at ss, -0.249 ns at ff, the port register
  above) and the partition clock-pin spread (0.179 ns at ff), and insertion fails (6.44 ns at ss).

Top figures of the release (run 024's)
--------------------------------------

* Setup met in every mode: +0.212 ns at ss in the functional mode, +0.224 ns in shift and
  +0.810 ns in capture; recovery met.
* Hold: -0.755 / -0.487 / -0.324 ns at ss / tt / ff, at three port registers that hang on clock-pin
  buffers of the ECO (``u_capture/word_state[0]`` from ``sw_state[0]``).
* Port skew 1.55 ns in ``clk_corr`` and 1.90 ns in the test modes at ss; 91 clock pins over
  150 ps at tt (955 ps).
* Slew: 33 pins over 1.5 ns at ss (2.73 ns at the ``reg_rdata[4]`` port); 7 capacitance misses.
* Insertion 6.44 ns at ss and 2.45 ns at ff (flat), partition clock pins 0.179 ns apart at ff.
* IR 0.56% on ``VDD``, 0.52% on ``VSS``, under 0.01% on ``VDDA``; power 220.3 mW at tt; DRC and
  LVS clean; die 5,332,242 um2.

Run 025 (commit 8c531fb), one ECO after the release, closes hold in every mode and corner and the
clock-pin slew, and brings insertion to 6.02 ns and the port skews to 0.65 ns and 1.77 ns. It is
not a release; the README gives its figures.

What it contains
----------------

* The frozen RTL (commit 6e27eb9), the digitizer's views with their generator, the constraints of
  the three modes, the flow configuration and hook scripts of both levels, the ECO stage, the
  sign-off configurations with the locked limits, the bench, the model and the project's own
  checks.
* The documents: the plan, the interface specification, the review table, the integration notes
  and the partition budgets.

Hand-off
--------

``make handoff`` wrote these views in the release run (``build/handoff``):

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``lag_partition/lag_partition.gds``
     - 14,815,008
   * - ``lag_partition/lag_partition.lef``
     - 12,005
   * - ``lag_partition/lag_partition.v``
     - 2,686,672
   * - ``lag_partition/lag_partition_ss_100C_1v60.lib``
     - 50,754
   * - ``lag_partition/lag_partition_ss_100C_1v60.spef``
     - 12,698,567
   * - ``lag_partition/lag_partition_tt_025C_1v80.lib``
     - 50,755
   * - ``lag_partition/lag_partition_tt_025C_1v80.spef``
     - 12,653,283
   * - ``lag_partition/lag_partition_ff_n40C_1v95.lib``
     - 50,761
   * - ``lag_partition/lag_partition_ff_n40C_1v95.spef``
     - 12,613,313
   * - ``lag_partition/lag_partition.sdc``
     - 3,846
   * - ``motril_acs/motril_acs.gds``
     - 114,579,602
   * - ``motril_acs/motril_acs.lef``
     - 51,420
   * - ``motril_acs/motril_acs.v``
     - 11,809,608
   * - ``motril_acs/motril_acs_ss_100C_1v60.lib``
     - 226,859
   * - ``motril_acs/motril_acs_ss_100C_1v60.spef``
     - 66,935,183
   * - ``motril_acs/motril_acs_tt_025C_1v80.lib``
     - 226,726
   * - ``motril_acs/motril_acs_tt_025C_1v80.spef``
     - 66,091,718
   * - ``motril_acs/motril_acs_ff_n40C_1v95.lib``
     - 226,727
   * - ``motril_acs/motril_acs_ff_n40C_1v95.spef``
     - 65,321,760
   * - ``motril_acs/motril_acs.func.sdc``
     - 4,058
   * - ``motril_acs/motril_acs.shift.sdc``
     - 3,163
   * - ``motril_acs/motril_acs.capture.sdc``
     - 3,289
   * - ``acs_digitizer/acs_digitizer.lef``
     - 3,408
   * - ``acs_digitizer/acs_digitizer_ss_100C_1v60.lib``
     - 4,571
   * - ``acs_digitizer/acs_digitizer_tt_025C_1v80.lib``
     - 4,579
   * - ``acs_digitizer/acs_digitizer_ff_n40C_1v95.lib``
     - 4,581
   * - ``acs_digitizer/acs_digitizer_model.sv``
     - 924
   * - ``acs_digitizer/acs_digitizer_current.json``
     - 801

The digitizer's views passed their check against the specified figures (420 x 260 um, data valid
1.0 to 3.5 ns after its clock pin at every corner, 15 mA on ``VDDA``) in the same run.

Open items
----------

Every open item is a row of ``signoff/pending``; at the release they were:

* ``motril_acs:slack`` (hold at three port registers behind ECO clock-pin buffers; closed in run 025),
* ``motril_acs:clocks`` (port skew and clock-pin slew; the slew closed in run 025),
* ``motril_acs:electrical`` (slew at the ``reg_rdata`` ports and on two scan inputs of the capture
  registers, capacitance of seven hold buffers),
* ``motril_acs:antenna`` and ``motril_acs:record`` (rows with nothing failing under them),
* ``clock_insertion`` (6.44 ns at ss against 6.0 ns),
* ``flat_timing`` (hold at the same port register at ss, partition clock pins 0.179 ns apart at ff).

The limiting causes are in the README and in the records of runs 024 and 025. Three tree structures
were tried against insertion and port skew (runs 018, 021 to 023 and 024 to 025); each closed part
of them, and none the whole.
