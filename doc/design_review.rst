Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete
cases through it. Rows R1 to R10 are the first review's findings. Rows C1 to C4 come from a
second review of the plan, done after the trial netlist was started. Rows C-1 to M-2 are the
faults found by reading the first whole sign-off of the routed top (run 018) and its records. Each fault was fixed in the
plan or the specification and has a bench run, a test or a flow check that shows it. Bench runs
are named as they are selected (``+test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``sw_state`` steps on a frame boundary. The next frame has one state throughout, but its
       long lags pair its samples with samples of the old state.
     - high
     - A frame is kept only if state and alignment were constant through it and the frame
       before. The first frames after reset are discarded the same way.
     - Bench run ``states`` (changes on and off a boundary), checked word for word against the
       model. Model tests of the keep rule.
   * - R2
     - Each integrator decided the swap itself. With ``ro_ready`` low, a readout that ends
       between two partitions' dumps splits one bank across two frame sets.
     - high
     - Frame control decides keep, state, first write, bank and swap once per frame and sends
       the decision to every integrator as a frame tag, delayed by the partition's latency.
     - Bench run ``backpressure``: every bank after an overrun matches the model on all four
       partitions' lags.
   * - R3
     - Lag words still held the +9 product offset, so uncorrelated lags read about 2.5 and lag 0
       read exactly 1.0, which Q1.15 cannot hold.
     - high
     - 2,304 per kept frame is removed from every word before the multiply. Coefficients are
       saturated Q1.15, and lag 0 reads 0x7FFF.
     - Bench run ``workload`` (every word against the model). Model tests of offset removal and
       lag 0.
   * - R4
     - An overrun extension could add frames to a bank until a 32-bit word wrapped.
     - high
     - An integration counts frame periods, kept or discarded. Frames that end while the next
       bank is still being read are discarded and counted as overrun frames.
     - Bench run ``backpressure``: ``OVERRUN_FRAMES``, ``STATUS.OVERRUN``, the header flag, and
       no header count above ``INT_FRAMES``.
   * - R5
     - One swap instant served both ends of the read-modify-write, so the last two writes of a
       bank went to the next bank.
     - medium
     - The bank bit travels down the integrator pipeline with each read.
     - Bench runs ``workload`` and ``backpressure``: lags 62 and 63 of every partition in the
       first bank after each swap.
   * - R6
     - A misplaced frame bit cut a frame short and overwrote the shadows of a kept frame, or
       stopped integration altogether.
     - medium
     - A misplaced bit lengthens the frame in progress to 64 to 127 cycles. That frame and the
       next are discarded, and dumps stay at least 64 cycles apart.
     - Bench run ``framebits`` (a misplaced and a missing frame bit). Model tests of the
       alignment rule.
   * - R7
     - A reset of one domain cleared the register port's held address and data, so a Van Vleck
       write landed on the control register.
     - medium
     - Holding registers are on neither reset and load only under the handshake. The interface
       specification states the outcome of a transfer at each reset.
     - Bench runs ``resets_alone`` and ``resets_min`` (each reset at its minimum length, alone
       and together, asserted in each cycle of a transfer) and ``resets_transfer`` (a ``clk_corr``
       reset at each ``reg_clk`` phase of a CONTROL read or write). The register port's unit bench
       (``tests/test_reg_port.py``) drops ``corr_rst_n`` just before and just after each ``reg_clk``
       edge of a transfer and lets the port's registers take every mix of the two outcomes.
   * - R8
     - The slow digitizer view used +3.5 ns for both bounds, so the ss hold check of the
       capture was optimistic.
     - medium
     - Every corner's view carries both bounds, +1.0 ns and +3.5 ns after ``clk_out``.
     - ``tests/test_digitizer_sta.py`` reads each Liberty in OpenSTA and checks both bounds.
       Hold at ss and ff in sign-off timing at the top.
   * - R9
     - The partition row sat on the keep-out, leaving the capture bus only the channel between
       ``u_part1`` and ``u_part2``.
     - medium
     - A 60 um channel between the keep-out band and the partition row carries the capture bus,
       the clock trunk and the partitions' south pins.
     - ``scripts/check_floorplan.py`` on the placed top (channel height, keep-out blockages).
   * - R10
     - A chain hop between two partition trees had about 0.14 ns of hold margin for skew, so
       21 bits per hop fail hold flat while both levels pass alone.
     - medium
     - Chain inputs carry a minimum input delay of -0.2 ns, so each partition pads its own
       inputs. The top's tree holds the partition clock pins within 0.1 ns at ff.
     - The partition SDC's chain budgets (early sign-off checks them). The flat timing script
       reports the skew between partition clock pins: 0.039 ns at ff on the routed top (run 018),
       and every chain hop holds with over 2 ns at ss.
   * - C1
     - The SRAM drops its read data soon after the rising edge that starts its next access,
       but its Liberty has only a falling-edge output arc. A catch register clocked 1.5 ns
       after its SRAM samples invalid data while setup and hold pass.
     - high
     - The plan bounds each read-catch register's clock arrival against its SRAM's clock pin at
       both corners (see Timing budgets in the plan).
     - ``scripts/flat_timing.tcl`` checks that bound for every catch register. At the clock tree
       stage (run 008) the correction unit's own catch registers missed it by about 2 ns, so the
       readout data is now caught in the bank selects. On the routed top (run 018) the worst catch
       register is 0.244 ns after its SRAM at ss and 0.060 ns at ff.
   * - C2
     - A Van Vleck table reload overlapping a readout mixed two tables in one bank, and an
       ``INT_FRAMES`` write mid-integration had no defined outcome.
     - medium
     - ``INT_FRAMES`` is latched when an integration starts. The host writes a pending table
       that is copied to the active one at each swap.
     - Bench runs ``vvtable`` (a table write during a readout) and ``states`` (an
       ``INT_FRAMES`` write mid-integration).
   * - C3
     - Scan capture drives both trees from one pulse, and the register port's holding
       registers feed ``clk_corr`` registers directly. No mode timed that hold path.
     - medium
     - A third mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0), times both trees on
       ``clk_scan`` with no asynchronous groups.
     - The capture SDC in every early and full sign-off run of the top. On the routed top (run
       018) the register port's paths into clk_corr hold, while 32 from ``access_rdata`` into
       ``reg_rdata`` miss hold by up to 1.30 ns at ss, and 27 from the ``reg_wdata`` and
       ``reg_we`` ports into the holding registers. Those misses were mended by run 025's ECO;
       in run 036 capture-mode hold is met by sign-off (+0.325 ns at ss, +0.096 ns at ff) and by
       flat timing.
   * - C4
     - The planned rows did not fit the 1,790 um die height once the 60 um macro spacing and
       the integrator row were counted.
     - medium
     - The outline is derived from the stacked heights as well as the area, with a shallower
       partition.
     - ``flow/floorplan/top_floorplan.py`` derives it. ``scripts/check_floorplan.py`` checks the
       placed top.

   * - C-1
     - Insertion from ``clk_out`` was 6.57 ns at ss against 6.0 ns. The gated branches stood about
       2 ns behind the free-running tree, and the partitions' clock pins sat at the depth of the
       top's registers, so their own 1.9 ns came on top.
     - high
     - Tap buffers on trunks of their own from the clock mux for each group of clock gates and
       each partition pin, a group buffer and trunk for each module's free-running registers,
       delay stages beside each group's first trunk stage, and the tree builder's dead branches
       removed from the mux (plan, Clock tree; run 024).
     - Flat insertion check (``make clock-insertion``) on the ECO layout: 5.61 ns at ss (limit 6.0) and 2.08 ns at ff on run 026, with slow clock pins on near leaves (6.02 ns on run 025, 7.26 ns on run 023). Closed.
   * - C-2
     - The clock nets routed on met2 to met5 with default rules across a 2.9 mm die, and one
       trunk stage took 1.25 ns at ss on met2.
     - medium
     - Clocks on met3 to met5 with default rules. With met2 open, global routing left 54 overflow
       (run 021). With 21 trunks, those to the groups south of the SRAM rows run down the mux's
       column gap first (run 024, no overflow).
     - Sign-off's clocks check on the ECO layout: on run 025 clock-pin slew at tt passes; port skew misses (clk_corr 0.65 ns, test modes 1.77 ns). On run 026 (clocks check only) the test modes pass (1.36 ns), clk_corr misses by 0.034 ns, and 29 clock pins are over 150 ps at tt. Run 027 (the ECO's last step): clock-pin slew at tt met (133 ps), but a late clock-pin buffer fed from a trunk net put three capture registers 2.16 ns before the clk_corr mean. Run 031 (the step's mended late-buffer rule, commit 05859c2): clock-pin slew at tt 137.9 ps, port skew 0.415 ns (clk_corr) and 1.411 ns (test modes) at ss; the clocks check passes with the release bars. Closed on run 031's dev build; a clean build of the present commit has not yet been signed off (README). Run 033 (the present RTL, commit 546f93c): clock-pin slew at tt 137.9 ps, port skew 0.435 ns (clk_corr) and 0.875 ns (test modes) at ss.
   * - C-3
     - Port registers 0.71 ns from their mean in clk_corr (limit 0.5), 2.2 ns in clk_reg and 2.0 ns
       in the test modes (limit 1.5), and 151 clock pins over 150 ps at tt.
     - high
     - The balancing of C-1. The register port's handshake registers and reset synchronizer move
       under the ``reg_*`` pins. The ECO gives slow clock pins a clock buffer for each group of at
       most 12 within 150 um (run 025; by count alone, run 024 put 1.47 ns of slew on a port
       register). Run 026's ECO moves the read-data and holding registers under their pins and
       hangs slow clock pins on the nearest leaf of their own clock within 200 um.
     - Sign-off's clocks check on the ECO layout: run 025 passes clock-pin slew at tt and misses port skew (clk_corr 0.65 ns at the scan lockup latch, test modes 1.77 ns at ``reg_rdata``). Run 026: test modes 1.36 ns (met), clk_corr 0.534 ns at ``u_capture/word_state[0]``, 29 pins over 150 ps at tt. Run 027: clock-pin slew at tt met (133 ps); port skew 2.16 ns (clk_corr) and 2.18 ns (test modes) at ``u_capture/word_state[1]`` and ``word_frame``, which the ECO's last step fed from a trunk net. Run 031, with the rule mended (commit c906a56, routed by 05859c2): clk_corr 0.415 ns at ss (0 of 201 port registers over), clk_reg 0.527 ns, test modes 1.411 ns, clock-pin slew at tt 137.9 ps. Closed on run 031's dev build; a clean build of the present commit has not yet been signed off (README). Run 033: clk_corr 0.435 ns at ss, clock-pin slew at tt 137.9 ps, 0 of 5,461 pins over.
   * - C-4
     - The clk_reg tree's gated branch stood 2 ns behind its free registers, and three delay
       buffers after its mux moved the whole tree.
     - medium
     - The clk_reg tree is balanced as C-1, with its free registers as a group. In the test modes
       delay goes on the earlier mux's scan input only: the ECO measured the clk_reg tree 2.06 ns
       early on extracted wires and added three stages (-0.16 ns after).
     - Sign-off's port skew in shift and capture mode: 1.36 ns on run 026, with the read-data and holding registers under their pins (1.77 ns on run 025, 2.58 ns on run 023; limit 1.5). Closed by the clocks check of run 026; the full sign-off of run 026 has not run. Run 027: 2.18 ns at ``u_capture/word_frame``, clocked early by the ECO's last step (C-3). Run 031: 1.411 ns at ss. Closed on run 031's dev build. Run 033: 0.875 ns (shift) and 0.788 ns (capture) at ss.
   * - T-1
     - In shift mode ``scan_en`` reached the capture's falling-edge flops 7.11 ns late through a
       chain of repair buffers from the north edge.
     - high
     - An input buffer and a balanced tree, at most 24 loads per leaf buffer and 8 above, the
       partition pins included (plan, Test).
     - Sign-off's shift-mode setup: met on runs 022 and 023 (it was -7.11 ns).
   * - T-2
     - Hold missed by 1.30 ns at ss in capture and shift mode into ``reg_rdata`` and the holding
       registers, since the flow repaired the functional mode only.
     - high
     - One layout constraint set times the functional clocks and ``clk_scan`` together, from the
       tree step on and in the ECO. Every inserted buffer is connected by ``global_connect``.
     - Sign-off's hold in every mode and its grid check: hold met in every mode at ss, tt and ff on run 025. Grid check passed. Run 026: met (+0.005 ns at ff). Run 027: -1.63 ns at ss and -0.70 ns at ff in every mode from ``u_capture/word_state[1]``, which the ECO's last step clocked 2.16 ns early (C-3). Run 031: met in every mode, +0.216 ns at ss and +0.004 ns at ff (into ``u_sram_b3``'s read address, through its typical-only view); grid check passed. Closed on run 031's dev build. Run 033: met in every mode, +0.289 ns at ss and +0.027 ns at ff (into ``u_sram_b1``'s write data); grid check passed.
   * - T-3
     - Recovery from ``corr_rst_n`` to the capture registers missed by 0.24 ns in capture mode.
     - medium
     - Repair sees the test modes' reset timing. The functional bound on the reset ports is taken
       out of the repair session, where it had turned the 20 ns test budget into a -21 ns miss.
     - Sign-off's capture-mode recovery: met on runs 024 and 025 (-0.24 ns on run 023), with the capture registers on a group of their own. Closed.
   * - E-1
     - 44 pins over the 1.5 ns slew limit at ss, ``reg_clk`` with no input buffer, ``scan_en``
       meeting logic unbuffered.
     - medium
     - Input buffers on ``reg_clk`` and ``scan_en``. The ECO repairs slew and capacitance from
       extracted wires, antenna diodes included.
     - Sign-off's electrical check: the ECO splits long routes halfway (19 on run 025, 77 on run 026). Run 025: 32 pins over at ss, 2.71 ns worst at the ``reg_rdata[4]`` port, and 7 hold buffers over their capacitance limit. Run 026: 1 pin over (1.627 ns), capacitance met. Run 027: 0 pins over at ss (0.836 ns worst), capacitance met, with repeater chains of their own for pins over 1.35 ns at ss. Closed.
   * - P-1
     - The IR figures fed VDD over all 78 met5 pins along their length.
     - medium
     - Sign-off feeds VDD and VSS at the met5 strap ends on the west and east edges and VDDA and
       VSSA at their own pins (``scripts/power_sources.py``).
     - Sign-off's IR check: 0.56% on VDD, 0.52% on VSS and under 0.01% on VDDA on run 025, with the partition's 0.008%.
   * - L-1
     - ``levels`` read a partition report older than the last RTL change.
     - low
     - ``make signoff`` signs the partition off before the top.
     - Sign-off's levels check on the ECO layout: passed on runs 021 to 025 and in the release run.
   * - F-1
     - Flat timing failed in shift and capture mode.
     - high
     - C-1 to T-3.
     - ``make flat-timing`` on the ECO layout: on run 025 setup, hold and recovery are met in every mode at ss and ff and the SRAM catch is 0.413 ns; the partition clock pins stand 0.188 ns apart at ff (limit 0.1). On run 026 the pins stand 0.048 ns apart at ff and func and capture are met, but shift setup at ss misses by 0.302 ns at ``scan_en``, whose budget follows the flat mean clock arrival. On run 027 shift and capture setup are met at ss (+0.275 ns) with a ``scan_en`` chain of its own to the falling-edge flops, but hold misses by 1.630 ns at ss and 0.703 ns at ff, func setup by 0.155 ns at ss, and the partition pins stand 0.144 ns apart at ff (``u_part3/clk`` 0.10 ns earlier, after its trunk net was routed again with a shorter route); the timing misses come from the capture registers that the ECO's last step clocked early. On run 031 setup, recovery and hold are met in func, shift and capture at ss and ff (hold +0.216 ns at ss, +0.004 ns at ff; recovery +0.232 ns at ss in shift and capture), the partition pins stand 0.045 ns apart at ff, and the SRAM catch is -0.099 ns at ss (``runs/031-flat-reports.txt``). Closed on run 031's dev build. On run 033 setup, hold and recovery are met in every mode at ss and ff, the partition clock pins stand 0.023 ns apart at ff and insertion is 5.737 ns at ss.
   * - F-2
     - The last violations were fixed by rerunning the flow.
     - medium
     - ``make top-eco``: repair from extracted wires, incremental routing of the touched nets, the
       flow's final report and GDS. Sign-off holds it to the flow's layout with its frozen check.
     - Runs 022 to 027 and their sign-off; the frozen check reports no change of ports, logic, pins or outline (runs 026 and 027 too). No antenna violation was left on runs 024 and 025; run 026 left 3 nets and run 027, whose last ECO step checks again after each of its routings, 1 net. Runs 029 and 030 (the mended late-buffer rule; in 030 the repair step leaves its antennas to the last step) were stopped at a session's end. Run 031 (the last step on run 026's repaired top, with routing in capped calls): 0 antenna nets, frozen 0 changes, and the top's sign-off passes with the release bars. Closed on run 031's dev build; run 032, the committed path through the repair step without antenna rounds, was stopped with no result, and run 033 (the present RTL) had not reached its last step when this row was written. Run 033 (the present RTL from an empty build folder, the ECO of commit 4a34c00): 0 antenna nets, frozen 0 changes, and the top's sign-off passes with the release bars.
   * - M-1
     - The mutant ``u_part1.unloading`` never reset survived the top's bench.
     - low
     - Bench run ``resets_unload`` resets the correlator at lags 2, 30 and 60 of the unload. The
       mutant still survives at the top, because the effect stays inside the partition
       (``lag_valid`` is not connected at the top). The partition's own bench, now the partition's
       design bench, catches it.
     - Bench run ``resets_unload``; the partition's mutant check (20 of 20 control mutants).
   * - M-2
     - The mutant ``adc_vin_p`` inverted survived because the digitizer's model ignores its analog
       inputs.
     - low
     - None. The specification gives the analog inputs no digital behaviour that a model could
       take without inventing one, so the survivor stays listed.
     - Listed in the README.
