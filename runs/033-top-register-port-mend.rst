033: both levels from an empty build folder after the register port mend
========================================================================

Commit 851892c changed the top's RTL: the register port takes no acknowledge while the
``clk_corr`` domain is in reset, through a ``clk_reg`` synchronizer of ``corr_rst_n``. The test-mode
SDCs lost their case analysis on the digitizer's outputs (commit 2742721). Run 033 builds both
levels from an empty build folder with the committed flow, as ``make signoff`` does, in steps
started by hand: the partition at commit b2a5cab (its sources have not changed since release 1.0),
the top from commit 60fac35 on, on 8 threads (partition 4).

Partition
---------

``make partition-views`` took 15 minutes (10:22 to 10:37 UTC) and ``signoff run
signoff/lag_partition.toml --release`` gave the release run's figures::

    figures: synth_cells=13498 die_area_um2=2.7791e+05 ... power_mw=20.537 period_ns=12.5
             setup_slack_ns=0.10911 hold_slack_ns=0.086691
    SIGNOFF PASS lag_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top flow
--------

Synthesis took 41 s, placement 14 minutes and the tree, global and detailed routing and the final
report 58 minutes (10:38 to 11:51 UTC). Scan stitching gave chain 7 83 flip-flops (81 before the
two synchronizer stages)::

    [INFO FLW-0913] Scan chain 7: 83 flip-flops in *u_reg_clock_mux*, 0 on the falling edge.
    [INFO FLW-0965] Register port clock: 21 cells moved to 171 x 11 um at (2199, 1809)

Global routing had no overflow (27.97% of the resources). Detailed routing was clean after seven
iterations, and the flow's own antenna rounds ended with none.

The four-state simulation of the synthesized top (before scan) with the partition's final netlist
gave ``FOUR STATE PASS`` (600 samples over 600 correlator cycles, 2 register transfers, 0 errors).

ECO
---

The structure step stopped in its detailed routing at a pin that it had not touched::

    [ERROR DRT-1231] Pin u_regs/g_vv_entry\[1\].entry_q\[18\]$_DFF_PN0_/RESET_B does not have access point
    Error: eco_structure.tcl, 266 DRT-1231

A session that only loaded the flow's routed top and routed it again (``global_route
-start_incremental``, ``-end_incremental``, ``detailed_route``) stopped at the same pin, and had
2,665 violations by 30% of its first iteration with no edit at all. With ``-no_pin_access`` it had
none by 40% of that iteration and stopped at the same pin; with 60 new diodes it aborted in the
router's guide processing, since the new cells had no access points. So the ECO sessions' own pin
access, computed with the routed wires in place, is the likely source of the thousands of
violations that every ECO routing began with (runs 026 to 032), and of the stops at pins without
access that only the last step handled. Commit 7398ed0 gives the structure and repair steps the
last step's handling (the pin listed, the step run again with the wires off the nets of every cell
within 5 um of it), and the flow runs the structure step again from the extraction.

A second probe on the same routed top (6 threads) called the router first with ``-no_pin_access``
after taking off the wires of the nets by the two pins the structure step had listed: 5 iterations
to no violation in 142 s. In the same session 60 diodes beside random inputs, legalized with every
other cell locked, then began their routing with 310 violations and were clean after 7 iterations
(333 s; 1 antenna net after). Commit b9937bb gives every ECO step that warm start before its
edits.

The structure step ran with commit 7398ed0 (three sessions: two stops at ``RESET_B`` pins of the
register file and ``u_integ3``, then 431 nets routed, 12,168 violations at iteration 0, clean
after 15 iterations). The repair step started with the same commit and its routing of 744 nets
began with 17,112 violations and stood at 4,336 after five iterations of about five minutes each,
when it was stopped at 13:15 UTC and started again with commit b9937bb, keeping the structure
step's database (``make top-eco -o eco_structure.odb``). Its warm start was clean after one
iteration, and its routing then began with 17,116 violations: in this step the warm start made no
difference to the first iteration, so most of those violations come from the 744 rerouted nets
themselves. The structure step's database and extraction were then dated after commit b9937bb
by hand, so that a later ``make top-eco`` resumes at the repair step instead of running the
structure step again for a change that touches only its routing.

Where the repair step's violations are
--------------------------------------

A third probe ran the repair step of commit b9937bb on a copy of the structure step's database,
capped at its first routing iteration (6 threads, 14:15 to 14:27 UTC; the same 17,116 violations
during that iteration). Its report after the iteration's post-processing holds 8,369 violations
(6,737 shorts, 1,619 metal spacing, 13 cut), 3,604 of them on met1 and 1,634 on met2 in one box:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Violations
   * - x 2,200 to 2,400, y 1,600 to 2,000
     - 5,395 (median at x 2,327, y 1,796)
   * - x 1,800 to 2,000, y 1,200 to 1,400
     - 685
   * - x 2,400 to 2,800, y 1,400 to 1,600
     - 1,046
   * - elsewhere
     - 1,243

The box is the strip under the ``reg_*`` pins on the north edge, where the structure step moves
the register port's handshake cells (21, in a 171 x 11 um box at x 2,199, y 1,809), 13 read-data
and 39 holding registers with their buffers, and 485 antenna diodes beside their gates. The nets
named most often there are the supplies, ``reg_wdata[27]``, ``scan_en`` tree nets, clock-pin nets
and frame-control nets. So two thirds of the violations gather where the structure step crowds
cells under the pins. Spreading those cells over more rows, or moving fewer diodes there, is the
next thing to try.

Two more probes from the extraction of the flow's top (structure step, then the repair step capped
at its first iteration, commit b9937bb's scripts on 4 and 6 threads) weighed the diodes and the
warm start:

.. list-table::
   :header-rows: 1

   * - Structure step
     - Its routing, iteration 0
     - Repair step's routing, iteration 0
   * - cold, diodes moved beside their gates (run 033)
     - 12,168 (431 nets)
     - 17,112 (744 nets)
   * - warm start, diodes moved (commit b9937bb)
     - 11,193 (349 nets, the 82 nets by the listed pins routed in the warm start)
     - not reached by landing (its structure routing still at 25 violations after 19 iterations)
   * - warm start, the 485 diodes taken out instead of moved (probe only)
     - 9,023
     - 16,006 (716 nets)

Taking the diodes out lowered the repair step's first iteration by 6%, so the diodes are not the
main load there. The repair step's own cells under the pins (hold buffers on the ``reg_*`` inputs
and the split long routes) remain the likely source; this was not measured.

Status at landing
-----------------

The repair step's routing (commit b9937bb, 8 threads) went 17,116, 8,369, 7,443, 4,878, 4,240,
3,901, 3,650, 3,594, 3,461, 3,440, 2,671 and 2,332 violations over its first 12 iterations, about
five minutes each, and was in its 13th at 15:10 UTC. The last step, the final report, sign-off and
the own checks had not run, and the run was stopped there. The flow's databases up to the
structure step are in the build folder, and on that folder ``make top-eco`` resumes at the repair step.

Not done in this run: the top's sign-off, flat timing, scan shift on the final netlists, the
four-state simulation on the final netlists, and a ``--record`` sign-off for the test-mode SDC's
new exceptions (the early sign-off of the synthesized top counts 20 against the 18 recorded).

Fanned structure step and the routing cap
-----------------------------------------

The build folder was kept, and the repair step was started again at 15:20 UTC on 12 threads
(``make top-eco TOP_CORES=12``). It repeated the stopped run iteration by iteration (17,116,
8,369, 7,443, 4,878, ...), and ``top`` showed the router on about three busy threads: the
iterations' work lay in one small box. The density of cells in 25 x 10 um boxes under the
``reg_*`` pins (the 80 pins stand 0.92 um apart over x 2,249 to 2,320 um) was, in the top 60 um
of the core, 30 to 100% in the flow's routed top (``eco_named.odb``) and 80 to 118% after the
structure step (``eco_structure.odb``), which put the 13 read-data and 39 holding registers and
their buffers straight under their pins at three heights.

A probe beside it (``FLOW_VARIANT=eco_spread``, 6 threads) ran the structure step from the same
extraction with the cells fanned out from the pins' centre over 3.5 times the pins' span
(registers in six staggered rows 25 to 60 um below the core edge, buffers 8 to 19 um below it).
Its routing of 351 nets went 9,127, 2,777, 2,309, 614, 140, 60 and 0 violations (the whole step
15 minutes, 15:51 to 16:06 UTC), against 11,193 at the first iteration and 41 left after the
twelfth in the last session's warm probe. The same boxes then stood at 40 to 111%, over a wider
strip. Its repair step (the committed ``eco.tcl``) routed 737 nets from 13,098 violations to 21 in
13 iterations and then stopped: the router had kept the warm start's ``-droute_end_iter 12``
for the session's later calls. The stopped repair on the crowded strip stood at 3,594 violations
after 8 iterations (69 minutes) and was ended at 16:29 UTC.

Commit 99109dc puts the fan into the structure step and commit ec3391d gives the structure and
repair steps' routing calls the router's default cap of 64. The probe's structure step ran the
same code as commit 99109dc's and converged before the cap, so its database and extraction were
copied into the build's ``eco`` folder, and ``make top-eco`` resumed at the repair step at 16:34
UTC (12 threads): 27 slow clock pins to a near leaf, 77 long routes split, 275 hold buffers (3
given a buf_4), 737 nets routed from 13,098 violations to none in 17 iterations (21 minutes),
and 91 antenna violations left to the last step; the step took 26 minutes (229 in run 026, 58 in
run 030).

The last step (commit ec3391d, 12 threads, 17:01 to 17:30 UTC): 3 late clock-pin buffers fed
anew (2 through a delay cell) and 5 over 0.45 ns behind the mean with no early net near
(``FLW-1063``, up to 0.553 ns), 3 slow clock leaves at tt (1 made clkbuf_16, 2 given a twin), no
data pin over 1.35 ns, a chain of 2 buf_16 for the scan enable of the 9 falling-edge flops, 13
diodes by far inputs, and 99 diodes, 4 drivers moved and 6 buffers for the 90 antenna
violations. Its first routing of 117 nets went from 5,572 violations to none in 13 iterations
(run 031: 6,225 and 31 iterations, 92 minutes), and four antenna rounds left 35, 11, 2 and 0
antenna violations. The final report and GDS followed at 17:33 UTC: the whole ECO took 59 minutes
from the repair step on.

First sign-off of the top
-------------------------

``signoff run signoff/motril_acs.toml --record -j 14`` (17:33 to 17:51 UTC)::

    SIGNOFF FAIL motril_acs (not signed off): 29 passed; failed: crossings, clocks, electrical; not applicable: faults, record
    setup_slack_ns=0.002961 hold_slack_ns=0.026914 exceptions=20

- crossings: ``u_digitizer.code`` and ``frame`` (``clk_corr``) into the nine falling-edge
  capture registers (``clk_scan``) in shift and capture mode, unlisted since the test-mode SDCs
  lost their case analysis (commit 2742721). Commit 546f93c lists them as ``other`` in those modes
  with the integration notes' reason; ``--only crossings`` then passed (13 of 13 items).
- clocks: 7 of 5,461 register clock pins at 150.2 to 152.5 ps at tt (limit 150), on the two
  clock twins of the last step. Loading the final database with sign-off's SPEF in the flow's
  timer gave the same values and showed the cause: each twin had taken the farther half of a slow
  leaf's loads, which held a clock-pin buffer 430 to 500 um away together with registers by the
  leaf (``clock_twin7014``: ``clock_pin_buffer6642`` at x 56, y 1,783 um and five ``u_integ0``
  registers at y 1,270 um; ``clock_twin7015``: two clock-pin buffers at x 1,456 um and two
  ``access_rdata`` registers at x 1,900 um). The leaves themselves then drove their registers at
  61 ps.
- electrical: the scan enable of ``u_reg_port/reg_rdata[2]`` and ``[3]`` at 1.63 ns at ss
  (limit 1.5), on ``long_route_net6705`` (a buf_8, 23 loads). The last step read 1.32 ns there,
  under its 1.35 ns threshold, before its antenna rounds gave the net a diode and routed it
  again. No other data pin stood over 1.2 ns in the step's extraction.
- setup at ss stood on +0.003 ns, from ``u_corr_reset_sync/sync_q`` to the enable of the clock
  gate ``u_regs/g_vv_entry[28].u_entry_gate``; hold +0.027 ns at ff into ``u_sram_b1``'s data.

Commit 4a34c00 changes the last step: a clock twin takes a slow leaf's loads over 150 um away
alone and stands beside the leaf, and data pins over 1.2 ns take a repeater chain. ``make
top-eco`` then ran the last step again from the repaired top (17:55 UTC).

Second sign-off of the top
--------------------------

The last step of commit 4a34c00 (17:55 to 18:24 UTC, 12 threads) made the same clock-pin edits
as before, gave the two slow leaves' twins their far loads (the clock-pin buffers) beside the
leaf, and chained ``long_route_net6705``'s two slow pins (4 repeaters). Its first routing of 121
nets went from 6,208 violations to none in 11 iterations, and four antenna rounds left 36, 17, 5
and 0 antenna violations. ``signoff run signoff/motril_acs.toml --record -j 14`` at commit
546f93c (18:27 to 18:48 UTC)::

    figures: ... cell_area_um2=4.407e+05 wire_length_um=3.1057e+06 power_mw=219.78 period_ns=12.5
             setup_slack_ns=0.13925 hold_slack_ns=0.026565 timed_endpoints=46385 exceptions=20 ...
    SIGNOFF PASS motril_acs: 32 passed; not applicable: faults, record

- setup +0.139 ns at ss (func, ``u_corr_reset_sync/sync_q`` to the enable of
  ``u_regs/g_vv_entry[28].u_entry_gate``); shift +1.738 ns and capture +2.088 ns at ss;
- hold +0.289 / +0.078 / +0.027 ns at ss / tt / ff, into ``u_sram_b1``'s write data;
- recovery in the test modes +0.483 ns at ss (``corr_rst_n`` to ``u_capture/code_fall_q[4]``);
- port skew at ss 0.435 ns (``clk_corr``), 0.724 ns (``clk_reg``), 0.875 ns (shift) and 0.788
  ns (capture); clock-pin slew at tt 137.9 ps, 0 of 5,461 pins over;
- slew at ss 0.848 ns worst (an SRAM address pin), no pin over; antenna, DRC and LVS clean; IR
  drop VDD 0.56%, VSS 0.52%; crossings 14 of 14; frozen: no change of ports, logic, pins, pin
  order or outline.

The sign-off wrote the top's figures to ``runs/signoff.csv`` (20 exceptions, 2,348 excepted
endpoints, against 18 and 2,324 before the test-mode SDC change).

Own checks
----------

``make -k own-checks`` on both levels' final netlists and sign-off parasitics (18:48 to 19:07
UTC):

- flat timing met in every mode at ss and ff: setup +0.139 ns (func, ss), recovery +0.198 ns
  (shift and capture, ss), hold +0.289 ns at ss and +0.027 ns at ff (excerpt of ``make
  flat-reports`` in ``runs/033-flat-reports.txt``);
- insertion from ``clk_out`` 5.737 ns at ss and 2.103 ns at ff (limit 6.0 ns); partition clock
  pins 0.023 ns apart at ff (limit 0.1 ns); SRAM read catch -0.110 ns at ss and -0.043 ns at ff
  (within 0.5 ns);
- capture bus: two stages on all 72 bits; scan shift: partition 4 chains and top 8 chains pass
  (chain 7: 83 flip-flops); utilization: top 48.7%, partition 54.9%, channels 29.9 um;
- four-state, with ``--netlist`` and ``--partition-netlist`` for the first time::

      FOUR STATE X: scan_out[4] is x at 2534000
      ...
      FOUR STATE 600 samples over 600 correlator cycles, 2 register transfers, 1200 errors
      FOUR STATE FAIL

  All 1,200 errors are on ``scan_out[4]`` to ``[6]``, which the bench judges in functional mode
  from its 200th sample on; ``ro_valid``, ``ro_last`` and ``reg_ack`` are known in every sample.
  In the final netlist those three ports are driven through ``scan_out_buffer_4`` to ``_6`` from
  ``u_correction/u_lane_even/slope_partial[7]`` and ``[34]`` and
  ``u_correction/u_lane_odd/slope_partial[19]``: registers with no reset, loaded only while a bank
  is corrected, which does not happen within the run's 600 cycles. The check is kept as it is
  and listed as a miss in the README.

Release bars
------------

On the same layout, ``signoff run signoff/motril_acs.toml --release -j 8 --out
build/signoff/motril_acs.release`` (18:48 to 19:23 UTC, beside the own checks)::

    SIGNOFF PASS motril_acs: 33 passed; not applicable: faults

and ``signoff run signoff/lag_partition.toml --release -j 4 --out build/signoff/lag_partition.release``
at commit 546f93c on the partition of this build (to 19:12 UTC)::

    figures: synth_cells=13498 die_area_um2=2.7791e+05 ... power_mw=20.537 period_ns=12.5
             setup_slack_ns=0.10911 hold_slack_ns=0.086691 ...
    SIGNOFF PASS lag_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Run 033 is a dev build: its steps were started by hand, the structure step's database came from
the probe (the same code as commit 99109dc), and its first last step and sign-off ran at commit
ec3391d before the mends of commits 4a34c00 and 546f93c. No release build of commit 546f93c has
been made.

Four-state probe
----------------

A copy of the four-state bench outside the tree (``CYCLES`` 9,000, and counts of the readout
words, of those with an unknown bit, and of the last sample at which each ``scan_out`` bit was
unknown), run by ``scripts/four_state_sim.py`` on the same final netlists (648 s) and on the RTL
(58 s)::

    netlists: PROBE readout words 2080, unknown 0, first at sample 2254
              PROBE scan_out[0] to [3] last unknown at samples 77, 72, 77, 77; [7] at 52
              PROBE scan_out[4], [5], [6] last unknown at sample 9000
              FOUR STATE 9000 samples ..., 24852 errors
    RTL:      PROBE readout words 2080, unknown 0, first at sample 2254
              FOUR STATE 9000 samples ..., 0 errors

So the readout stream is known on the netlists from its first word, at the RTL's cycle, and the
three chain ends stay unknown after banks have been corrected. A third run on the RTL printed the
correction lanes' registers at the end::

    PROBE rtl slope_partial even xxxxxxxxxxxxxxxxxxxxx0000000xxxxxxxxxxxxxxxxxxxxxxxxxx odd xxxx...
    PROBE rtl slope xxxxxxxxxxxxxxxx fraction xxxxxxxxxx

``slope_partial`` loads every cycle (``acs_correction_lane.sv``, slope rows) from ``slope`` and
``fraction``, which the table lookup gives unknown while the unit is idle; the RTL run shows no
error only because its ``scan_out`` is tied low. The probe's bench is not committed, and no
committed check covers ``ro_data``.
