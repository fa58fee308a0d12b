032: the committed ECO path, the last step after a repair step without antenna rounds (stopped)
===============================================================================================

Run 032 repeats run 030's last step with the routing of commit 05859c2, on run 030's repaired top:
run 026's structure step (the release build of commit 29878f9) repaired by ``eco.tcl`` of commit
9ddda97, which routes its edits once and leaves 110 antenna violations (108 by the last step's
count) to the last step. This is the path that ``make signoff`` from an empty build folder takes
at the present commit. Dev build ``motril_acs_032``, 7 threads, started 23:49 UTC beside run 031.

Edits (``eco_fix.log``; the same as run 030's)::

    Late clock-pin buffers fed anew: 5, with 2 delay cells.
    Inputs over 300 um from their driver given a diode: 25.
    Antenna violations before the edits: 108
    Antennas before routing: 112 diodes, 2 drivers moved, 7 buffers.
    163 nets to route again.

One of the seven buffers drives the clock pin ``clk1`` of ``u_sram_b3`` (28.6 times the limit), a
clock stage ahead of that SRAM's read port that run 031 does not have.

Routing::

    routing 1: 15,335 violations at iteration 0, clean after 31 iterations (as in run 030)
    Antenna violations after routing 1: 57  -> round 1: 38 diodes, 1 driver moved, 21 buffers; 79 nets
    routing 2: 4,474 violations at iteration 0; call 1 ended with 1 violation, and the 6 nets at
               its box (net4396, slow_pin_chain_net7038 and four of the frame control) were routed
               anew; calls 2 and 3 ended with 1 violation each, the same 6 nets

At 05:00 UTC routing 2 was in its fourth and last call, after which the step checks antennas
again. The run was stopped there, with no result and no sign-off, and its build folder was not kept.

What it shows so far: on this path the last step's first antenna round meets 57 violations where
run 031 met 11, and each round's routing takes about an hour, so the step runs longer than run
031's 202 minutes; with the rest of the flow, a release build of the present commit does not fit
a session.
