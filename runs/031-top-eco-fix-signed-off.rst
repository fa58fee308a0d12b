031: the ECO's last step with the arrival window, routed to the end: top SIGNOFF PASS
=====================================================================================

Run 031 repeats run 029 (the last step, ``eco_fix.tcl``, with the arrival window and hold floor of
commit c906a56) on the same input: run 026's repaired top (``eco_repair.odb`` and its extraction at
ss, tt and ff, from the release build of commit 29878f9), copied into the dev build
``motril_acs_031``. It differs from run 029 only in detailed routing (commit 05859c2): calls of at
most 34 iterations, then 12, up to four while the DRC report lists violations, and between calls
the wires of the nets at each violation (named in the report, or on a cell within 1 um of its
box) are taken off and routed anew. It ran on 7 threads, from 23:49 to 03:11 UTC (eco_fix), beside
run 032 on 7 more; the final report and GDS took 4 minutes.

Edits (``eco_fix.log``; the same as run 029's, line for line)::

    Mean arrival of clk_corr: 5.231 ns at ss, 2.036 ns at ff.
    clock_pin_buffer6539: a delay cell clkdlybuf4s50_2 lands its registers at +0.242 ns.
    clock_pin_buffer6537: a delay cell clkdlybuf4s15_2 lands its registers at +0.261 ns.
    clock_pin_buffer6528: ... fed from clknet_0_clk_corr_group_integ0_net4427 (812 um) through 0 delay cells, expected at +0.163 ns.
    clock_pin_buffer6525: 0.508 ns behind the mean; its paths (hold 1.886 ss, 0.659 ff, setup 0.221 ss) leave no room to move it.
    Slow leaves at tt: 2 clock buffers made clkbuf_16, 5 given a twin.
    Nets with slow data pins given chains: 4.
    scan_en: 9 falling-edge flops' pins on a chain of 3 buf_16 from scan_en_input4568.
    Inputs over 300 um from their driver given a diode: 21.
    Antennas before routing: 1 diodes, 1 drivers moved, 1 buffers.
    101 nets to route again.

Routing::

    routing 1: 6,225 violations at iteration 0, 1 from iteration 31; calls 2 to 4 each began at 15
               and ended at the same 1 (the 5 nets at its box routed anew each time)
    Antenna violations after routing 1: 11   -> round 1: 12 diodes, 11 nets routed again
    routing 2: ended at the same 1 violation after four calls
    Antenna violations after routing 2: 2    -> round 2: 1 diode, 1 buffer halfway, 3 nets
    routing 3: ended at the same 1 violation after four calls
    Antenna violations after routing 3: 0

The one violation that the router kept through all twelve calls is the met1 spacing of run 029,
net ``u_frame_control/_0591_`` at input B of the nor2 ``u_frame_control/_3418_``, box
(2339.645, 1774.745) to (2339.935, 1774.840). The final DEF shows there the net's met1 segment from
its li1 via at (2339.79, 1774.63) to its met2 via; the router's own report names no second shape.
Sign-off found no violation there: its DRC (the kit's deck on the GDS) and its routing check
(0 router violations) both passed. Calls 3 and 4 of each routing did no good, so a call that leaves
the same report as the call before it now ends the routing (commit 79da7af).

The wall time, 202 minutes for the step, went mostly to the first routing (about 92 minutes to
its 34th iteration) and to the two antenna rounds (63 and 25 minutes): a few diodes placed into a
routed block began the round's routing with many violations (1,927 after round 1's first
iteration, for 11 nets; 76 in round 2), which the router took 32 iterations to bring to the one
it kept.

Sign-off of this layout (``signoff run signoff/motril_acs.toml --release -j 7``, 03:15 to 03:45
UTC, with the four rows of run 027 still in ``signoff/pending``)::

    SIGNOFF FAIL motril_acs (not signed off): 30 passed; failed: antenna, slack, clocks; not applicable: faults

Each of the three fails is only the release bar on a pending row: "nothing fails under the
pending row ...: remove the row". Every item under them passed:

* antenna: 0 nets break a rule;
* slack: setup +0.254 ns at ss (func, ``u_reg_port/hold_addr[1]`` to
  ``u_reg_access/access_rdata[4]``), hold +0.216 ns at ss, +0.009 ns at tt and +0.004 ns at ff in
  every mode (``u_integ3/read_lag_q[4]`` to ``u_sram_b3`` ``addr1[4]``, through the SRAM's
  typical-only view with its derate), recovery and removal met in every mode and corner;
* clocks: clk_corr port registers 0.415 ns from their mean at ss (limit 0.5; 0.219 at tt, 0.137
  at ff), clk_reg 0.527 ns (limit 1.5), test modes 1.411 ns at ss (limit 1.5); clock-pin slew at
  tt 137.9 ps worst (limit 150), 0 of 5,459 pins over.

DRC, LVS, electrical, IR (VDD 0.556%, VSS 0.524%, VDDA under 0.01%), power (220.1 mW at tt),
frozen (0 changes of ports, logic, pins, pin order and outline), levels and the rest passed.

Own checks (``make -k own-checks``, exit 0) on the same sign-off outputs: flat timing passed in
func, shift and capture at ss and ff; insertion from ``clk_out`` 5.594 ns at ss and 2.075 ns at ff
(limit 6.0); capture bus 2 stages on all 72 bits; scan shift through every chain of both levels;
four-state; utilization 48.7%, channels 29.9 um. Flat figures (``make flat-reports``, exit 0;
excerpt in ``031-flat-reports.txt``):

========== ============================ ============================
mode       ss (setup / recovery / hold) ff (setup / recovery / hold)
========== ============================ ============================
func       +0.254 / +2.317 / +0.216     +3.635 / +4.728 / +0.004
shift      +1.235 / +0.232 / +0.216     +3.519 / +3.014 / +0.004
capture    +16.701 / +0.232 / +0.216    +22.590 / +3.014 / +0.004
========== ============================ ============================

Partition clock pins 0.045 ns apart at ff (limit 0.1; 0.184 ns at ss, where no limit applies); SRAM
read catch -0.099 ns at ss (limit 0.5).

With nothing failing under them, the four rows were taken out of ``signoff/pending`` (commit
0dc54cf) and the same layout was signed off again with the release bars (``signoff run
signoff/motril_acs.toml --release -j 7``, 04:08 to 04:40 UTC)::

    SIGNOFF PASS motril_acs: 33 passed; not applicable: faults

with the same figures (setup +0.254 ns, hold +0.004 ns, 220.1 mW). A third run of the same
layout without the release bars (``signoff run signoff/motril_acs.toml --record -j 4``, 04:22 to
04:58 UTC, its own output folder) gave ``SIGNOFF PASS motril_acs: 32 passed; not applicable:
faults, record`` and wrote these figures to ``runs/signoff.csv``.

What this run does not show: the layout comes from a dev build, whose repair step is that of
commit 29878f9 (five antenna rounds, run 026). The committed repair step (commit 9ddda97) leaves
its antennas to this step instead, so ``make signoff`` from an empty build folder takes the path
of run 032, which had not ended when this was written. Hold at ff into the SRAM's read address
stands on 4 ps, through a typical-only view.

Layout picture: ``031-top-eco.png`` (``make picture``).
