035: the top again after the register port's reset-term mend
=============================================================

Commit 1d63e75 changed the top's RTL: in the register port, the ``clk_reg`` synchronizer of
``corr_rst_n`` now reaches one register at any edge (``ack_q`` as an acknowledge is taken,
``request_q`` as a transfer ends). The read-data gate opens on every acknowledge seen while the
port waits, and ``released_q`` clears once ``request_q`` has fallen. The change is a few gates,
but they sit in the synthesized top, so the top was built again from synthesis with the committed
flow, in steps started by hand (``/var/cache`` build folder kept from run 033). The partition's
sources have not changed, and its flow made nothing new.

Top flow
--------

Synthesis took 34 s, placement 13 minutes and the tree, global and detailed routing and the final
report 60 minutes (20:56 to 22:10 UTC, 8 threads). The floorplan and scan check passed (701
items; chain 7 ends on ``u_reg_port/hold_wdata[29]``). Detailed routing was clean.

ECO
---

``make top-eco TOP_CORES=12`` (22:10 to 23:20 UTC): the structure step's routing went from 8,220
violations to none in 8 iterations (14 minutes), the repair step's from 9,520 to none in 19
(24 minutes; run 033: 13,098 in 17), and the last step's first routing from 6,065 to none in 17.
Its four antenna rounds left 33, 17, 4 and 1 antenna violations. The ECO took 70 minutes.

First sign-off of the top
-------------------------

``signoff run signoff/motril_acs.toml --record -j 14`` at commit f3f0b8d (23:20 to 23:55 UTC)::

    SIGNOFF FAIL motril_acs (not signed off): 29 passed; failed: antenna, clocks, electrical; not applicable: faults, record
    setup_slack_ns=0.33024 hold_slack_ns=0.061161 power_mw=219.77 cell_area_um2=4.4007e+05

The three failures all come from the ECO's last step, which reads the parasitics of the repaired
top and cannot see what its own edits do to them:

- clocks: 20 of 5,461 register clock pins over 150 ps at tt, worst 268.3 ps at
  ``u_reg_access/access_rdata[28]``. Loading the final database with sign-off's SPEF in the
  flow's timer gave the same values and four nets. 13 read-data registers sit on
  ``clknet_2_2_0`` of ``u_reg_access/rdata_clk``, under 120 ps at tt in the repaired top, and the
  step fed three late clock-pin buffers from that leaf, 607 to 818 um away. Five
  ``u_frame_control`` registers sit on ``clknet_leaf_8`` (194 ps), which fed one such buffer from
  605 um. ``access_rdata[1]`` sat at 241 ps on ``clknet_2_1_0``, and ``access_rdata[8]`` at 214 ps on a
  twin beside ``clknet_2_0_0`` that had taken three clock-pin buffers up to 1 mm apart with it.
- electrical: the scan enable of ``u_reg_port/reg_rdata[8]`` at 1.759 ns at ss (limit 1.5). The
  step had given the 21 slow pins of ``long_route_net6608`` one repeater chain toward their
  centre. The chain ended by the capture bus at x 1,117, y 363 um, and ``reg_rdata[8]`` stands at
  x 2,296, y 1,808 um on the same net.
- antenna: ``clknet_1_1__leaf_clk_corr_group_capture_net4431`` on met4 at the input of
  ``antenna_split6954`` (ratio 5,311 against 4,394). The rounds stopped at their fourth with that
  net left.

Commit 714c8e5 changes the last step: a leaf that would feed a buffer over 150 um away feeds it
through a clkbuf_16 beside the leaf's driver, a twin takes the far buffers alone where there are
any, slow pins over 300 um apart take a chain each, and there are up to six antenna rounds. The
step ran again in a copy variant (``eco2``, 23:31 to 00:08 UTC) while the first sign-off still
read the ``eco`` variant. It gave the slow pins of 8 nets 18 chains, fed two late buffers through a tap, and
``--only clocks,electrical,antenna,slack`` on its result gave electrical and slack passing and
two failures::

    FAIL  antenna      clknet_1_1__leaf_clk_corr_group_capture_net4431 on met4 at antenna_split6989/A (ratio 5159.89, at most 4567.84)
    FAIL  clocks       slew/func/tt_025C_1v80: 245.54 ps (at most 150), u_reg_access/access_rdata[1]$_DFF_P_/CLK; 1 of 5461 pins over

Both had the same cause. The flow's diode ``ANTENNA_3153`` still stood at x 2,694, y 1,278 um
on the capture leaf, whose only gate left was a buffer 6 um from its driver at x 2,147, y 568 um,
so every round's diode or halfway buffer at that gate kept the 1.2 mm wire to the diode. Four
flow diodes 220 to 310 um from the two registers left on ``clknet_2_1_0`` (its clock-pin buffers
had been fed from other nets) loaded that leaf the same way. 549 of the top's 3,453 diodes stood
over 150 um from every gate of their net after that step.

Commit bb80b52 takes diodes over 150 um from every gate of their net off every clock net that
reaches no partition pin, every net that the step edits, and each violating net of an antenna
round. The step ran a third time, in ``eco3`` (12 threads, 00:16 to 01:02 UTC, the release build
beside it until 00:29): 10 late clock-pin buffers fed anew with 8 delay cells, 2 of them through a
tap, 3 left with no early net near (``FLW-1063``, 0.51 to 0.62 ns behind the mean by the step's
measure), 6 slow leaves given a twin, 8 nets' slow pins chained, 24 diodes taken off 7 nets before
the routing, and 59 diodes by far inputs. Its first routing went from 7,107 violations to none in
22 iterations, and its antenna rounds left 36, 17, 2 and 0 violations. The ``eco3`` results were
copied into the ``eco`` variant, where ``make -q top-eco`` finds them up to date with commit
bb80b52.

Sign-off of the top
-------------------

``signoff run signoff/motril_acs.toml --record -j 8`` and ``--release -j 6`` (out folder
``motril_acs.release``) at commit bb80b52, side by side (01:03 to 01:23 UTC)::

    figures: ... cell_area_um2=4.404e+05 wire_length_um=3.0927e+06 power_mw=219.71 period_ns=12.5
             setup_slack_ns=0.31722 hold_slack_ns=0.060607 timed_endpoints=46385 exceptions=20 ...
    SIGNOFF PASS motril_acs: 32 passed; not applicable: faults, record
    SIGNOFF PASS motril_acs: 33 passed; not applicable: faults          (--release)

- setup +0.484 ns at ss (func, ``u_corr_reset_sync/sync_q`` to the enable of
  ``u_regs/g_vv_entry[2].u_entry_gate``); the worst in the test modes is recovery, +0.317 ns at ss
  (``corr_rst_n`` to ``u_capture/code_fall_q[6]``);
- hold +0.386 / +0.145 / +0.061 ns at ss / tt / ff, from ``u_frame_control/overrun_frames[19]``
  into ``u_reg_access/access_rdata[19]``;
- port skew at ss 0.414 ns (``clk_corr``, limit 0.5), 0.528 ns (``clk_reg``), 0.744 ns (shift) and
  0.740 ns (capture); clock-pin slew at tt 132.3 ps, 0 of 5,461 pins over;
- slew at ss 0.896 ns worst (an SRAM address pin); antenna 0 nets; DRC and LVS clean (density not
  checked); IR drop VDD 0.55%, VSS 0.52%; power 219.7 mW; cell area 440,402 um2; frozen: no change
  of ports, logic, pins, pin order or outline; 451 cells added by the ECO.

The partition's layout is run 033's. ``signoff run signoff/lag_partition.toml --release`` at commit
bb80b52 (01:24 to 01:45 UTC) gave ``SIGNOFF PASS lag_partition: 29 passed`` with run 033's figures
(setup +0.109 ns, hold +0.087 ns).

Own checks
----------

``make -k own-checks`` on both levels' final netlists (the partition's from run 033) and sign-off
parasitics, beside the two sign-off runs (01:05 to 01:14 UTC):

- flat timing met in every mode at ss and ff: setup +0.484 ns (func, ss), recovery +0.037 ns
  (shift and capture, ss, ``corr_rst_n`` to ``u_capture/code_fall_q[6]``), hold +0.386 ns at ss and
  +0.061 ns at ff; partition clock pins 0.053 ns apart at ff (limit 0.1 ns); SRAM read catch
  -0.099 ns at ss and -0.038 ns at ff (within 0.5 ns);
- insertion from ``clk_out`` 5.617 ns at ss (``u_reg_access/access_rdata[26]``) and 2.075 ns at ff
  (limit 6.0 ns);
- capture bus: two stages on all 72 bits; scan shift: partition 4 chains and top 8 chains pass;
  utilization: top 48.7%, partition 54.9%, channels 29.9 um;
- four-state: ``FOUR STATE FAIL``, 1,200 errors in 600 cycles, all on ``scan_out[4]`` to ``[6]``, as
  in run 033. The miss stands in ``signoff/pending``.

On that recovery path the flat script reads +0.037 ns where sign-off reads +0.317 ns (run 033:
+0.198 and +0.483 ns). The difference was not traced.

Not done: a release build of commit bb80b52. The release build of commit f3f0b8d ran beside this
run with the last step of that commit and failed at the top (``runs/release-f3f0b8d.txt``).
