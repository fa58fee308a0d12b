026: the ECO's structure step
==============================

Run 025 missed port skew, slew and capacitance at the top, the insertion delay by 0.02 ns and the
spread of the partition clock pins at ff. Each miss came from where a register or clock pin stood
after routing: the register port's read-data and holding registers up to 1.8 mm from their pins,
ECO clock-pin buffers fed from the pins' own far nets, hold buffers repaired without their new
wires, and partition trunks balanced at ss only. Commit 29878f9 splits the ECO in two:

* a structure step (``flow/motril_acs/eco_structure.tcl``), judged on the extraction of the routed
  start, then routed and extracted again:

  * the four partition clock pins balanced at ff by clkbuf_1 stages beside their taps;
  * read-data registers (with their output buffers) and holding registers (with the single-load
    buffers between pin and D input) moved under their pins, and the antenna diodes of their
    moved nets beside their gates;
  * slow clock pins, and the moved registers', to the nearest leaf of their own clock source
    within 200 um, or to a clock buffer by the pins fed from that leaf;
  * the scan clock meeting point measured again;

* the repair step (``eco.tcl``) on the new parasitics, with a buf_4 behind each hold buffer whose
  loads stand more than 80 um away.

The dev run of this ECO on run 025's start was stopped in its first antenna round, since the
release build of the same commit runs the same scripts from a clean checkout; run 026 is that
release build (the README's release section; it was not recorded as a release, since the top
did not sign off). Its structure and repair steps did not give the same
figures as the stopped dev run (77 long routes against 78, 397 hold buffers against 436), since
the dev start was run 025's extraction of an earlier flow build.

Structure step (release build, ``eco_structure.log``)::

    Partition clock pins at ff, round 0: u_part0/clk 1.451, u_part1/clk 1.380, u_part2/clk 1.342, u_part3/clk 1.517
    Partition clock pins at ff, round 3: u_part0/clk 1.525, u_part1/clk 1.506, u_part2/clk 1.533, u_part3/clk 1.517
    Read-data registers moved to their pins: 14.
    Holding registers moved to their pins: 39.
    Antenna diodes moved beside their gates: 574.
    Clock pins: 175 slow or moved; 91 to a near leaf, 0 to a buffer output, 25 buffers for the rest.
    Test modes: clk_reg tree +0.032 ns from the clk_corr tree
    355 nets to route again.

Detailed routing of the 355 nets took 17 minutes and ended with no violation. On the new
extraction at ss, the ECO's own timing read (probe of the dev run's structure step, which gave
the same structure figures): the ``clk_reg`` holding registers at 4.88 to 5.62 ns and the
read-data registers at 4.64 to 5.17 ns (run 025: up to 6.09 ns), the scan lockup latch at 5.41 ns,
and the latest top register at 5.84 ns.

Repair step (release build, ``eco.log``): 18 clock pins still slow, all moved to a near leaf; 77
long routes split; 365 hold endpoints mended with 397 hold buffers, 5 of them given a buf_4; 965
nets routed again; antenna rounds found 110 and then 39 nets.

The routing of the moved nets is heavy: each antenna round of the repair step took as long as
its main routing (about 30 minutes a round on 8 threads), against a few minutes in run 025. The
574 diodes that moved with their nets crowd the pins' corner of the north edge.

.. image:: 026-top-eco.png

Sign-off, checks of the ECO's classes only: ``signoff run signoff/motril_acs.toml --only
slack,clocks,electrical,antenna --out build/signoff/quick026`` on the release build's routed top
(started 11:38 UTC, while the release's own sign-off ran)::

    FAIL  antenna      0 of 1 items passed
    OPEN  electrical   25 of 28 items passed
    PASS  slack        72 of 72 items passed
    OPEN  clocks       14 of 18 items passed
    SIGNOFF FAIL motril_acs (not signed off): 1 passed; failed: antenna; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - Setup, worst of every mode and corner
     - met
     - +0.049 ns (shift, ss, ``scan_en`` to the capture's falling-edge flops); func +0.155 ns at ss
   * - Hold, worst of every mode and corner
     - +0.036 ns
     - +0.005 ns (ff, ``u_integ3`` read address to its SRAM)
   * - Port skew at ss, clk_corr / test modes
     - 0.65 / 1.77 ns
     - 0.534 / 1.361 ns (limits 0.5 / 1.5)
   * - Clock pins over 150 ps at tt
     - 0
     - 29 (247 ps at ``access_rdata[8]``)
   * - Slew over 1.5 ns at ss
     - 32 pins (2.71 ns)
     - 1 pin (1.627 ns, scan enable of the moved ``reg_rdata[4]`` register)
   * - Capacitance over the limit
     - 7 hold buffers
     - 0
   * - Antenna
     - 0 nets
     - 3 nets (ratio up to 5,061 against 400)

What moved the figures: the read-data and holding registers under their pins took the test-mode
port skew from 1.77 to 1.36 ns and the ``reg_rdata`` port slew away; the hold buffers' buf_4 and
the repair on the new extraction took the capacitance misses to 0.

What stays open, and why:

* clk_corr port skew, 0.534 ns at ``u_capture/word_state[0]``, 5.516 ns against a mean of 4.981.
* Clock-pin slew at tt: a pin now takes a leaf up to 200 um from its driver without a check of
  the leaf's slew. The 0.25 ns threshold at ss of the repair step's second pass lets through the
  29 pins that read up to 247 ps at tt.
* Antenna: the ECO's last buffer round left three nets, one of them a partition's ``scan_en``
  pin behind the previous round's buffer; the rounds stop at their count and do not check again.
* Slew: the moved ``reg_rdata[4]`` register's scan enable reaches it over a long branch.

The release run's own sign-off of the same build (``signoff run signoff/motril_acs.toml
--release``, 11:40 to 12:09 UTC) gave the same figures for these four checks and passed every
other::

    SIGNOFF FAIL motril_acs (not signed off): 30 passed; failed: antenna, clocks, electrical; not applicable: faults

Frozen (0 changes of ports, logic, pins, pin order and outline), equivalence, DRC, LVS, grid,
routing, IR (VDD 0.556%, VSS 0.523%, VDDA under 0.01%), power (220.0 mW at tt) and levels passed.
The partition signed off with the release bars in the same run (29 passed).

The release run's own checks (``make -k own-checks``) on the same build:

* Flat timing: func and capture met at ss and ff, shift met at ff; shift setup at ss missed by
  0.302 ns from ``scan_en`` to ``u_capture/code_fall_q[0]``. The shift SDC budgets the scan inputs
  from the mean clock arrival, which flat timing takes over the partitions' registers too; the
  clkbuf_1 stages that balance the partition pins at ff raised it at ss. Sign-off, which reads the
  partitions' views, meets the same path by 0.049 ns.
* Partition clock pins 0.048 ns apart at ff (0.192 ns at ss; run 025: 0.188 ns at ff).
* SRAM read catch: the latest catch register is clocked 0.099 ns before its SRAM at ss.
* Insertion from ``clk_out``: 5.61 ns at ss and 2.08 ns at ff (run 025: 6.02 and 2.21 ns).
* Capture bus, scan shift (both levels), four-state and utilization passed.

The hand-off views were written (``make handoff``: its check passed, 20 items). ``make release``
ended with exit status 2 at 12:14 UTC, 403 minutes after its start, since the top's sign-off and
the flat shift check failed.
