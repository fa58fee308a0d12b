030: the repair step without antenna rounds, then the last step
================================================================

Why: a release build with the ECO's last step does not fit a session. Run 026's release build took
403 minutes, and its repair step (``eco.tcl``) 229 of them (07:45 to 11:34 UTC): one detailed
routing of the 965 touched nets, then three rounds of ``repair_antennas`` (217, 60 and 25
violations; 575, 275 and 164 diodes) and two rounds of buffers, each round routing the block
again. Run 027's last step took 152 minutes more, most of it in its own antenna rounds. Each
routing call took 20 to 60 minutes in those runs whatever the size of the edit: an iteration took
2 to 4 minutes even with few violations left, and the calls ran 10 to 34 iterations.

What changed (commit 9ddda97): the repair step keeps its one routing and leaves the antenna
violations it finds to the last step, whose first routing takes them together with its own edits
(one or two diodes by each violating gate; over 7 times the limit, or at a block pin, the single
load's driver moves beside it or a buffer halfway drives it), and whose rounds take what remains.

Run 030 runs the repair step and the last step of that commit from run 026's structure step
(``eco_structure.odb`` and its extraction, copied into ``motril_acs_030``), on 8 threads as the flow
does, with the flow's empty ``eco_fix_access.txt``.

Repair step (``eco.log``, 18:50 to 19:48 UTC, 58 minutes against 229 in run 026): the same edits as
run 026 (18 slow clock pins to a near leaf, 77 long routes split, 5 hold buffers given a buf_4, 965
nets routed again), and the same routing, iteration by iteration (18,682 violations at the first,
0 at the 17th)::

    Antenna violations left to the last step: 110

Last step (``eco_fix.log``): its input is this run's repaired top, without run 026's antenna rounds
(1,014 diodes and 18 buffers fewer), so the arrivals differ a little from run 029's. Five
late buffers were fed anew (run 029: three); two more ``access_rdata`` buffers crossed
0.45 ns::

    Mean arrival of clk_corr: 5.237 ns at ss, 2.037 ns at ff.
    clock_pin_buffer6539: 0.528 ns behind ... through 1 delay cells, expected at +0.222 ns.
    clock_pin_buffer6537: 0.549 ns behind ... through 1 delay cells, expected at +0.262 ns.
    clock_pin_buffer6528: 0.565 ns behind ... through 0 delay cells, expected at +0.169 ns.
    clock_pin_buffer6525: 0.510 ns behind the mean; its paths (hold 1.615 ss, 0.564 ff, setup 0.204 ss) leave no room to move it.
    clock_pin_buffer6520: 0.474 ns behind ... fed from clknet_2_2_0_u_reg_access/rdata_clk (715 um) ..., expected at +0.147 ns.
    clock_pin_buffer6519: 0.480 ns behind ... fed from clknet_2_2_0_u_reg_access/rdata_clk (568 um) ..., expected at +0.120 ns.
    Antenna violations before the edits: 108
    Antennas before routing: 112 diodes, 2 drivers moved, 7 buffers.
    163 nets to route again.

One of the seven buffers drives the clock pin ``clk1`` of ``u_sram_b3`` (28.6 times the limit):
a clock buffer halfway along that SRAM's clock net adds a stage ahead of it. Sign-off has to show
whether that SRAM's paths and its read catch keep their margins; the rule sends block pins over 7
times the limit to a buffer because a diode does not lift them far enough.

The step started before commit 86701e6, so it routes in one call of up to 64 iterations. Its first
routing went from 15,335 violations to 0 in 31 iterations (20:30 to about 22:15 UTC, sharing the
machine with run 029). Antenna rounds::

    Antenna violations after routing 1: 57    (round 1: 38 diodes, 1 driver moved, 21 buffers; 79 nets routed again)

Of the pins listed in round 1, 18 had been treated before the first routing (a diode, a moved
driver or a buffer) and the rest were new, on nets that the first routing laid again. One diode for each gate cut
the repair step's leftovers by about half in one routing; ``repair_antennas`` cut run 026's from 217
to 60 in its first round with 575 diodes, so it may be the better first round for them.

Status when this record was written (23:25 UTC): the second routing stood at 1 violation from its
17th iteration on. No sign-off of run 030 has been made, and its figures are not in the README's
table.

End: the run was stopped at 23:36 UTC when the session ended, with the second routing at 1
violation. It made no result and no sign-off. Run 032 repeats its last step, from the same repaired
layout, with the routing of commit 05859c2.
