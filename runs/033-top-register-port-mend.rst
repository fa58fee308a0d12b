033: both levels from an empty build folder after the register port mend (stopped in the repair step)
=====================================================================================================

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
