029: the ECO's last step with the arrival window and the hold floor
====================================================================

Run 027's late-buffer rule fed three clock-pin buffers from trunk nets and clocked
``u_capture/word_state[1]``, ``word_state[0]`` and ``word_frame`` up to 2.16 ns before the
``clk_corr`` mean. Run 029 is ``eco_fix.tcl`` of commit c906a56 on the same input as run 027 (run
026's repaired top, ``eco_repair.odb`` and its extraction at ss, tt and ff, copied into the dev
build ``motril_acs_029``), so it differs from run 027 only in that rule:

* a buffer whose registers stand over 0.45 ns behind the mean at ss is fed anew so that they land
  between a floor and 0.40 ns after the mean;
* the floor (at least 0.10 ns) keeps the paths that the move shortens: hold of the paths the
  registers launch to other registers at least 0.15 ns at ss and 0.08 ns at ff, setup of the
  paths they capture at least 0.10 ns at ss, read from the timer before the move;
* where only an early net is near, delay cells go in beside the buffer, each chosen by the timer
  as it goes in;
* no net whose tree reaches a partition clock pin.

The pin list ``eco_fix_access.txt`` of run 027 (one reset pin of the frame control) was kept, so
the step did not stop for DRT-1231; the flow deletes that list before the step.

Edits (``eco_fix.log``)::

    Mean arrival of clk_corr: 5.231 ns at ss, 2.036 ns at ff.
    clock_pin_buffer6539: a delay cell clkdlybuf4s50_2 lands its registers at +0.242 ns.
    clock_pin_buffer6539: 0.562 ns behind the clk_corr mean (hold 1.365 ss, 0.392 ff, setup 3.288 ss; floor +0.100),
        fed from u_frame_control/clk_corr_tap_0_net4435 (488 um) through 1 delay cells, expected at +0.242 ns.
    clock_pin_buffer6537: a delay cell clkdlybuf4s15_2 lands its registers at +0.261 ns.
    clock_pin_buffer6537: 0.552 ns behind the clk_corr mean (hold 1.042 ss, 0.282 ff, setup 2.341 ss; floor +0.100),
        fed from clknet_0_clk_corr_group_capture_net4431 (195 um) through 1 delay cells, expected at +0.261 ns.
    clock_pin_buffer6528: 0.559 ns behind the clk_corr mean (hold 1.26 ss, 0.44 ff, setup 6.709 ss; floor +0.100),
        fed from clknet_0_clk_corr_group_integ0_net4427 (812 um) through 0 delay cells, expected at +0.163 ns.
    clock_pin_buffer6525: 0.508 ns behind the mean; its paths (hold 1.886 ss, 0.659 ff, setup 0.221 ss) leave no room to move it.
    Slow leaves at tt: 2 clock buffers made clkbuf_16, 5 given a twin.
    Nets with slow data pins given chains: 4.
    scan_en: 9 falling-edge flops' pins on a chain of 3 buf_16 from scan_en_input4568.
    Inputs over 300 um from their driver given a diode: 21.
    Antennas before routing: 1 diodes, 1 drivers moved, 1 buffers.
    101 nets to route again.

(The step's arrivals are the latest rising edge at ss with the flow's 5% late derate; sign-off
reads the same edges without the derate, so 0.562 here is sign-off's 0.535 for ``word_state[0]``.
``access_rdata[4]``, left at 0.508, is not among the 201 ``clk_corr`` registers on port paths that a
probe of run 026's final layout counted, the number that sign-off reports.)

First try (commit c906a56), 18:47 to 21:41 UTC on 8 threads: detailed routing went from 6,225
violations to 1 by its 31st iteration and held that one met1 spacing violation through the 48th;
the 49th iteration ran over 35 minutes (80% done) without clearing it. The run was stopped there,
before any antenna round or result. Routing now runs in calls of at most 40 iterations, up to three
calls while the DRC report lists violations (commit 86701e6), and the run was started again at
21:42 with that change; it repeats the first try's iterations exactly (6225, 2351, 2083, 1757).

Second try (commit 86701e6), from 21:42 UTC: the first call of detailed routing ended after its 40
iterations with the same single violation (``eco_fix_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:u_frame_control/_0591_
        bbox = (2339.6450, 1774.7450) - (2339.9350, 1774.8400) on Layer met1

and the second call held 2 violations through its first 11 iterations. So a new call does not
clear it, and its cause is not yet found: it names one net, by the holding registers of the
register port at the north edge. The step's log does not give the places of its new cells, so
which edit, if any, set it there is not known. Run 027 routed the same input with the old
late-buffer rule to 0 violations in 31 iterations.

Status when this record was written (23:25 UTC): the second call was still running. No sign-off of
run 029 has been made, and its figures are not in the README's table.

End: the run was stopped at 23:36 UTC when the session ended, in the second call's 14th iteration
with 2 violations. It made no result and no sign-off.

Read afterwards (next session, from run 026's repaired layout and the cell list of run 031, which
makes the same edits on the same input): the violation's box lies at the left edge of
``u_frame_control/_3418_`` (a nor2_1 whose input B is on ``_0591_``), in a row packed with logic and
diodes. No cell that the step adds, moves or resizes lands within 20 um of it; the nearest are a
slow-pin repeater (21 um) and the 49 nets around ``integ_level_q[63]`` that the step routes again
after an earlier DRT-1231 (17 to 23 um). So the violation comes from routing in that neighbourhood,
not from a placement. Commit 05859c2 takes the wires off the nets at each violation left after a
routing call and routes them anew; run 031 repeats this run with it.
