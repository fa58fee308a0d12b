036: scan outputs gated with test_mode on the routed top
========================================================

The four-state own check failed on the final netlists of runs 033 and 035: 1,200 errors in 600
cycles, all on ``scan_out[4]`` to ``[6]`` in functional mode. The RTL ties ``scan_out`` to 0; the
stitch step drives each port from its chain's last flip-flop, and chains 4 to 6 end on the
correction unit's ``slope_partial`` registers, which have no reset and load unknown data while the
unit is idle. The structure step of the ECO now puts an ``and2_2`` with ``test_mode`` ahead of each
``scan_out`` port's driver, so that the port is 0 while ``test_mode`` is 0, as in the RTL, and
shows its chain in both test modes. Nothing before the ECO changed: the flow's routed top of run
035 (``base`` variant) is this run's start, and the ECO ran from its structure step on, in the
``eco`` variant, at 8 threads (``make top-eco``, ``TOP_CORES`` at its default).

The four-state bench now requires ``scan_out`` to be 0 on a netlist from the first sample, as it
did on the RTL (it had only required a netlist's ``scan_out`` to be known after 200 samples). On
run 035's final netlists it gives ``FOUR STATE FAIL`` with 2,614 errors; on the RTL it passes.

First try: gates beside the ports (commit 67fef18)
--------------------------------------------------

Each port got an ``and2_2`` and a ``buf_8`` beside it on the north edge, the gate's ``test_mode``
input on the nearest net of the ``test_mode`` buffer tree (9 to 11 um away for chains 4 to 7,
1,043 um for chains 0 to 3). ECO 01:46 to 03:22 UTC. ``signoff run signoff/motril_acs.toml
--release`` (03:23 to 03:42 UTC)::

    SIGNOFF FAIL motril_acs (not signed off): 29 passed; failed: crossings, frozen, electrical, record; not applicable: faults

- electrical: 8 pins over 1.5 ns of slew at ss and one over its capacitance::

      reg_ack                                 1.500000    1.868713   -0.368713 (VIOLATED)
      long_route6637/A                        1.500000    1.790923   -0.290923 (VIOLATED)
      scan_out_buffer_7/A                     1.500000    1.687628   -0.187628 (VIOLATED)
      u_reg_port/hold_wdata[29]$_DFF_P_/Q   341.502014  385.621155  -44.119167 (VIOLATED)

  The port drivers stand up to 1.4 mm from their ports (``scan_out_buffer_7`` at x 2,886,
  y 1,412 um for a pin at x 1,457 um on the north edge), so the gates put the far end of those long
  nets on a gate input. The last step's antenna rounds found ``scan_out_gate_7/A`` at 22.2 times
  its limit and ``scan_out_gate_4/A`` and ``_5/A`` at 7.3 and 7.0, and moved each net's driver
  beside the gate (``FLW-1050``). The long wire then hung on the drivers' inputs:
  ``long_route6637/A`` behind a ``buf_16`` 2.4 mm away, and ``hold_wdata[29]``, chain 7's last
  flip-flop, which also drives ``wire3350``. ``reg_ack``'s driver, a ``clkbuf_16`` at x 67 um,
  reaches its pin at x 2,319 um along the north edge, past the 16 new cells.
- crossings: the entry for chain 7's end (``u_reg_port.hold_wdata`` to ``scan_out``) matched no
  crossing once the port was gated.
- frozen: 8 logic changes, ``scan_out[0]`` to ``[7]``.
- record: ``excepted_endpoints`` 2,346 against 2,348 recorded.

Commit 112d6ac
--------------

- Each gate stands beside the port's driver and feeds that buffer's input, so the long nets still
  end on the ports. The gate's ``test_mode`` input joins the tree net with a pin nearest to it
  (72 to 1,794 um; the branch goes to ``u_corr_clock_mux/net4955`` for chains 0 to 5 and 7, and
  ``net4956`` for chain 6), and the repair step buffers that branch.
- The repair step splits an output port's net halfway when its pin sees over 1.2 ns at ss, as it
  already did for data nets: ``reg_ack`` (1.86 ns) took a ``buf_16``.
- The crossing entry goes, and ``[frozen]`` lists ``scan_out*`` as an exception with its reason.

ECO 03:48 to 05:18 UTC: the structure step's routing went from 8,605 violations to none in 8
iterations, the repair step's from 10,194 to none in 11 (63 long routes split, among them the
``test_mode`` branch at 2.47 ns and ``reg_ack``), and the last step's first routing from 10,714
to none in 28. Before that routing the last step placed 104 diodes, moved 4 drivers (one of them
``wire5974`` beside ``scan_out_gate_4``, whose input comes from a ``clkbuf_16``) and added 5
buffers; its antenna rounds left 39, 15, 5 and 0 violations. It fed 9 late clock-pin buffers anew
with 8 delay cells, 2 through a tap; 3 were left with no early net near (``FLW-1063``, 0.54 to
0.62 ns behind the mean by the step's measure).

Sign-off of the top
-------------------

``signoff run signoff/motril_acs.toml --release`` (05:19 to 05:40 UTC) passed every check but
record (``excepted_endpoints`` 2,346 against 2,348). ``--record`` with its own out folder (05:26 to
05:50 UTC) then wrote the figures::

    figures: ... cell_area_um2=4.4052e+05 wire_length_um=3.1007e+06 power_mw=219.68 period_ns=12.5
             setup_slack_ns=0.29003 hold_slack_ns=0.095647 timed_endpoints=46377 exceptions=20 excepted_endpoints=2346
    SIGNOFF PASS motril_acs: 32 passed; not applicable: faults, record

``--release`` with its own out folder (``motril_acs.release``, 05:50 to 06:18 UTC, at commit
eb7a36b, whose only change to sign-off's inputs is the recorded figures)::

    SIGNOFF PASS motril_acs: 33 passed; not applicable: faults

- setup +0.311 ns at ss (func, ``u_corr_reset_sync/sync_q`` to the enable of
  ``u_regs/g_vv_entry[2].u_entry_gate``); the worst in the test modes is recovery, +0.290 ns at ss
  (``corr_rst_n`` to ``u_capture/code_fall_q[5]``);
- hold +0.325 / +0.155 ns at ss / tt (``u_integ2/stored_q[0]`` into ``u_sram_a2`` ``din0[0]``) and
  +0.096 ns at ff (``u_frame_control/banks_done[26]`` into ``u_reg_access/access_rdata[26]``);
- port skew at ss 0.400 ns (``clk_corr``, limit 0.5), 0.547 ns (``clk_reg``), 0.747 ns (shift) and
  0.699 ns (capture); clock-pin slew at tt 132.6 ps, 0 of 5,461 pins over;
- slew at ss 0.902 ns worst (an SRAM address pin); antenna 0 nets; DRC and LVS clean (density not
  checked); IR drop VDD 0.55%, VSS 0.52%; power 219.7 mW; cell area 440,525 um2; frozen: no change
  of ports, pins, pin order or outline, and no logic change but the 8 listed ones; 469 cells added
  by the ECO.

Own checks
----------

``make -k own-checks`` on both levels' final netlists (the partition's from run 033) and sign-off
parasitics (05:41 to 05:50 UTC):

- flat timing met in every mode at ss and ff: setup +0.311 ns (func, ss), recovery +0.037 ns
  (shift and capture, ss, ``corr_rst_n`` to ``u_capture/code_fall_q[5]``), hold +0.325 ns at ss and
  +0.074 ns at ff; partition clock pins 0.046 ns apart at ff (limit 0.1 ns); SRAM read catch
  -0.100 ns at ss and -0.038 ns at ff (within 0.5 ns);
- insertion from ``clk_out`` 5.625 ns at ss and 2.063 ns at ff (limit 6.0 ns);
- capture bus: two stages on all 72 bits; utilization: top 48.7%, partition 54.9%, channels
  29.9 um;
- four-state: ``FOUR STATE PASS``, 0 errors in 600 samples, 2 register transfers;
- scan shift: the partition's 4 chains passed, and the top's tracer stopped at the new gates
  (``SCAN FAIL: 8 chains could not be traced``). Commit eb7a36b lets it follow an ``and2`` whose
  other input is ``test_mode`` through buffers; ``make scan-shift`` then passed the partition's 4
  chains and the top's 8 (05:52 to 05:57 UTC). A new test shows that a gate on ``scan_en``
  instead fails the trace.

On the test-mode recovery path the flat script reads +0.037 ns where sign-off reads +0.290 ns, as
in run 035 (+0.037 and +0.317 ns). The difference was not traced.

Release build
-------------

The release build of commit 67fef18 (``make release`` in a clean clone, from 01:46 UTC) passed the
partition's sign-off with the release bars (29 checks, lock included), and its top's flow made a
``6_final.v`` and ``6_final.def`` byte for byte equal to the dev build's. It was stopped at 03:47
UTC in the ECO's repair step, once the dev build's sign-off of that ECO had failed.
The release build of commit 112d6ac started at 03:48 UTC in a new clean clone, beside the dev
build's ECO and sign-off. Its partition passed with the release bars again (29 checks, lock
included). Its own-checks step runs the scan tracer of that commit, which stops at the gates.
Its ECO's structure step read the same ``eco_start.odb``, ``eco_named.odb`` and extraction as
the dev build's (equal files) and printed the same ``FLW`` lines, yet its routing began at 9,036
violations against the dev build's 8,605, and its repair step found 18 slow clock pins against
44. The ECO is therefore not reproduced between two builds at the same thread count; the cause was
not traced.
