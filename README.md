# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

![Top level after its ECO, run 035: SRAM banks in the two upper rows with the integrators between them, the four partitions in the lower row, the correction unit and register file in the east band, the digitizer at mid-south, and the clock trunks from the mux drawn as thin lines](runs/035-top-eco.png)

Both levels sign off with the release bars. The top passes at commit bb80b52 from one dev build
(run 035: the top from synthesis, the partition's layout from run 033): SIGNOFF PASS, 33 checks
(faults not applicable), and a whole run with `--record` (32 passed) wrote its figures to
`runs/signoff.csv`. Run 035 carries the register port mends (commit 851892c: no acknowledge while
the `clk_corr` domain is in reset; commit 1d63e75: that domain's reset reaches one `clk_reg`
register at any edge), the test-mode SDCs that no longer hold the digitizer's outputs at 0
(commit 2742721) and the ECO of commits 99109dc to bb80b52. The partition's sources have not
changed since release 1.0, and its layout of run 033 passes with the release bars again at
commit bb80b52 (29 checks).
The project's own checks on the final netlists pass except the four-state simulation, which is
listed in `signoff/pending` and below. The figures of the table are those of run 035 unless a row
names another run. Release 1.0 is commit 3dfaf78, whose top ends in FAIL (see below and
`doc/release.rst`). A release build of commit f3f0b8d, with the last step as it stood before run
035's mends, also fails at the top (`runs/release-f3f0b8d.txt`); none of the present commit has
been made.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| Throughput (bench workload) | at least 1,024 products per cycle | 1,024 | bench `test=workload` | 6e27eb9 |
| Readout of a bank, ready high | at most 1,200 cycles from the boundary that ends the bank's last frame | 661 at most (bench runs `states`, `nostate` and `vvtable`; 623 in `workload`), counted from the cycle in which the stimulus gives the digitizer model that boundary's frame bit | sign-off bench, every run with `ro_ready` high through a readout | 1d63e75 |
| Bench runs on the RTL, top | all pass | 16 of 16 items (11 runs) | sign-off bench, run 035 | bb80b52 |
| Register port, `corr_rst_n` at each `reg_clk` edge of a transfer, each register resolving its own way | every trial passes; at most one register takes the reset term at an edge | 114 trials, 57 mixes pass; the port of 851892c fails (46 failures) | `tests/test_reg_port.py` | 04c3479 |
| Mutants, top (all, control) | 85%, 70% | 29 of 30, 19 of 20 | sign-off mutants, run 035 | bb80b52 |
| Mutants, partition, its own bench (all, control) | 85%, 70% | 30 of 30, 20 of 20 | release run | 3dfaf78 |
| Coverage, lines and branches, top | 90% | 100%, 99.6% | sign-off coverage, run 035 | bb80b52 |
| `lag_partition` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the release bars | runs/033 (partition), signed off again at bb80b52 | bb80b52 |
| `lag_partition` setup and hold, ss and ff, extracted | 0 ns | +0.109 ns, +0.087 ns | runs/033 (partition) | 546f93c |
| `lag_partition` die area | at most 280,000 um2 | 277,910 um2 | runs/033 (partition) | 546f93c |
| `lag_partition` static IR drop | 1% | 0.008% | runs/017 | 83053a4 |
| `motril_acs` sign-off, three modes, after the ECO | SIGNOFF PASS | SIGNOFF PASS with the release bars, 33 checks passed (faults not applicable) | runs/035 | bb80b52 |
| `motril_acs` setup, ss / tt / ff, every mode | 0 ns | +0.484 ns at ss (func, `u_corr_reset_sync` to the enable of the clock gate of register-file entry 2); shift +1.745 ns and capture +2.223 ns at ss | runs/035 | bb80b52 |
| `motril_acs` hold, ss / tt / ff, every mode | 0 ns | +0.386 / +0.145 / +0.061 ns, from `u_frame_control/overrun_frames[19]` into `u_reg_access/access_rdata[19]` | runs/035 | bb80b52 |
| Antenna, after the ECO | no net over | 0 nets | runs/035 | bb80b52 |
| Recovery, test modes, `corr_rst_n` to the capture registers | 0 ns | +0.317 ns at ss | runs/035 | bb80b52 |
| Port skew, clk_corr / test modes, ss | 0.5 ns / 1.5 ns | 0.414 ns / 0.744 ns | runs/035 | bb80b52 |
| Clock-pin slew at tt | 150 ps | 132.3 ps worst, 0 of 5,461 pins over | runs/035 | bb80b52 |
| Slew and capacitance at ss | 1.5 ns, Liberty | met (electrical 28 of 28; worst slew 0.896 ns at an SRAM address pin) | runs/035 | bb80b52 |
| Insertion delay from `clk_out` (flat) | 6.0 ns | 5.617 ns at ss, 2.075 ns at ff | runs/035 | bb80b52 |
| Partition clock pins, flat, ff | within 0.1 ns | 0.053 ns | runs/035 | bb80b52 |
| Flat timing, every mode, ss and ff | 0 ns | met: setup +0.484 ns (func, ss), recovery +0.037 ns (shift and capture, ss), hold +0.386 ns at ss and +0.061 ns at ff in every mode | runs/035 | bb80b52 |
| SRAM read catch, flat | within 0.5 ns of the SRAM | -0.099 ns at ss, -0.038 ns at ff (the latest catch register is clocked before its SRAM) | runs/035 | bb80b52 |
| Capture bus stages, final netlist | exactly 2 | 2 on all 72 bits | runs/035 | bb80b52 |
| Scan shift through every chain, final netlists | all pass | partition 4 chains, top 8 chains pass | runs/035 | bb80b52 |
| Four-state simulation, control outputs after reset | no unknown | on both levels' final netlists: `ro_valid`, `ro_last` and `reg_ack` known in all 600 samples, 2 register transfers; FOUR STATE FAIL with 1,200 errors, all on `scan_out[4]` to `[6]` (listed in `signoff/pending`, see below) | runs/035 | bb80b52 |
| Top die area | at most 5,350,000 um2 | 5,332,242 um2 (2,908.6 x 1,833.3 um, 1.59:1) | runs/035 | bb80b52 |
| Top utilization by the plan's definition | 46% at start | 48.7% final | runs/035 | bb80b52 |
| Channels between partitions | at most 30 um | 29.9 um | runs/035 | bb80b52 |
| Static IR drop, fed at the met5 strap ends and the VDDA pins | 2% top, 3% with the partition | VDD 0.55%, VSS 0.52%, VDDA under 0.01%; partition 0.008% (run 017) | runs/035 | bb80b52 |
| Power at tt | estimate | 219.7 mW (each partition at its own run's 20.54 mW; SRAMs and digitizer at what their Liberty and stated figures give) | runs/035 | bb80b52 |
| Top DRC and LVS | clean | both clean (partitions, SRAMs and the digitizer as black boxes; density not checked) | runs/035 | bb80b52 |
| ECO held to the flow's layout (frozen) | no change of ports, logic, pins, outline | 0 changes of ports, logic, pins, pin order and outline | runs/035 | bb80b52 |

How run 035 got there (record in `runs/`):

- The top was built again from synthesis after commit 1d63e75. Its flow and the ECO's structure
  and repair steps converged as in run 033 (repair routing from 9,520 violations to none in 19
  iterations), and the ECO took 70 minutes on 12 threads.
- The first sign-off failed antenna, clocks and electrical, all from the ECO's last step, which
  judges its edits on the parasitics from before them. It fed late clock-pin buffers from leaves
  600 to 820 um away (13 read-data registers went to 268 ps at tt), a twin beside a leaf took
  three far buffers with one register (214 ps), one repeater chain served slow pins 2.6 mm apart
  (the scan enable of `reg_rdata[8]` at 1.76 ns at ss), and a flow diode 1.2 mm from the only gate
  left on a capture clock leaf kept that net over its met4 ratio through every antenna round.
  Commits 714c8e5 and bb80b52 feed such buffers through a tap beside the leaf's driver, give a
  twin the far buffers alone, chain far-apart slow pins separately, allow six antenna rounds, and
  take diodes over 150 um from every gate of their net off clock nets, edited nets and violating
  nets. The last step ran again twice in copy variants, and its final result passed.

Still open:

- The four-state own check on the final netlists (commit e73f61a) fails in runs 033 and 035 and
  stands in `signoff/pending`. `ro_valid`, `ro_last` and `reg_ack` are known in every sample and
  both register transfers complete, but the bench
  also judges each `scan_out` bit in functional mode from its 200th sample on, and
  `scan_out[4]` to `[6]` stay unknown to the end (1,200 errors over 600 cycles). Scan stitching
  ends chains 4 to 6 on the correction unit's `slope_partial` registers, which have no reset. The
  check stays as it is, as a listed miss. A probe with an uncommitted copy of the bench, run for
  9,000 cycles on the same netlists (run 033's record), read all 2,080 readout words known, the
  first at sample 2,254 as on the RTL, while `scan_out[4]` to `[6]` were still unknown at its last
  sample. The same probe on the RTL, which ties `scan_out` low, shows `slope_partial`, `slope` and
  `fraction` of both correction lanes unknown at its end as well: those pipeline registers load
  every cycle from the table lookup and hold unknown values while the unit is idle. No
  committed check covers `ro_data` or a longer run yet. The requirements ask that no control
  output be unknown after reset; the interface specification (Test) describes `scan_out` only as
  the chains' outputs in the test modes.
- Release: no release build of the present commit has been made. Run 035 is a dev build whose
  steps were started by hand; its last step ran in copy variants whose results were copied into
  the build's `eco` folder (its record says how). The release build of commit f3f0b8d (205
  minutes from a clean clone) failed at the top with that commit's last step: antenna 1 net,
  electrical (`reg_ack` at 1.66 ns at ss), hold -0.073 ns at tt into `u_reg_access/access_rdata`,
  and 21 clock pins over 150 ps at tt.
- The ECO's last step still judges its edits on the parasitics from before them, so the first
  sign-offs of runs 033 and 035 and the release build of commit f3f0b8d each found something new
  there.
- Hold at ff stands on 61 ps, into `u_reg_access/access_rdata[19]`.
- On the test modes' recovery path from `corr_rst_n` to `u_capture/code_fall_q[6]` the flat
  script reads +0.037 ns at ss and sign-off +0.317 ns. The flat script times that input from the
  propagated `clk_scan` edge (5.577 ns of network delay at launch); the difference was not traced
  further.

Release 1.0 is commit 3dfaf78, built by `make release` from a clean checkout and an empty build
folder on 2026-12-26 (193 minutes from 01:19 to 04:32 UTC, the partition flow on 4 threads and the top on 8). The partition
signs off with the release bars (SIGNOFF PASS, 29 checks). The top ends in SIGNOFF FAIL, 28 checks
passed; failed with the release bars: antenna, slack, clocks, electrical and record. Its layout is
that of run 024 (the flow and ECO scripts are the same, and the tree step and global route gave the
same figures): hold missed by 0.75 ns at ss at three port registers behind ECO clock-pin buffers,
which run 025's ECO mends. The release notes list its hand-off views and every open item.

A second release build, of commit 29878f9, started from a clean checkout and an empty build
folder at 05:31 UTC on 2026-12-26; its top ECO ended at 11:34 UTC (the antenna rounds of the new
ECO took about 30 minutes each) and its top sign-off at 12:09 UTC. Run 026 is that build. The
partition passed with the release bars again; the top did not, so it is not recorded as a release.

Figures resting on the SRAM's typical-only Liberty (with 10% derate) are estimates, and so are
the power and IR figures, which take the macros' stated power.

Weaknesses of the tests that are listed and not yet mended: two mutants survive at the top,
`adc_vin_p` inverted at the digitizer (the digitizer's model takes its codes from the testbench
and ignores its analog inputs, and the specification gives those inputs no digital behaviour) and
`u_part1.unloading` never reset (bench run `resets_unload` resets during the unload, but the
effect stays inside the partition, whose own bench catches it).

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and power plan.
- `doc/interface.rst`: ports, register map, readout stream and reset rules.
- `doc/design_review.rst`: the review table and what covers each case.
- `doc/integration.rst`: what chip integration needs, by interface.
- `doc/partition_budgets.rst`: every partition pin's budget and its assumptions.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The sign-off command `signoff` (installed on the machine) judges every level; only its SIGNOFF
PASS counts as signed off. The flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the Tcl hooks
and Python generators in `flow/`. Simulation uses Verilator and Icarus, synthesis Yosys, and the
tests Python 3 with pytest and numpy.

## Building

| command | what it does |
|---|---|
| `make test` | unit tests of the model, the digitizer views and the project's own checks, and the register port's reset-edge bench |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | the mutant check and coverage of both levels (90% of lines and branches) |
| `make partition-place`, `make partition-check` | the partition through global placement, and its floorplan and scan check |
| `make early-partition`, `make early-top` | early sign-off of each level |
| `make signoff` | every level from a clean checkout to GDS, the top's ECO, `signoff run` at every level, and the project's own scripts |
| `make top-eco` | the ECO stage on the routed top, one database a step: a structure step (port registers under their pins, clock pins to near leaves, partition pins balanced at ff), routed and extracted again, repair with incremental routing, and the last targeted fixes with their antenna rounds |
| `make release` | as `make signoff`, with the release bars, then `make handoff` |
| `make handoff`, `make flat-reports` | the hand-off views of both levels and the digitizer, and the flat timing reports |
| `make own-checks` | the project's own checks on the routed levels: flat timing in every mode at ss and ff, insertion delay, capture bus, scan shift, four-state simulation, utilization |
| `make picture ODB=... PNG=...` | the layout picture of a database |
| `make views`, `make cases` | regenerate the digitizer views and the bench cases (both are committed) |

Make judges stages by file dates. Before it reads them, `scripts/file_dates.py` gives every
tracked file whose content has not changed since the last build its date from then, so a build in
a fresh checkout redoes only the stages whose inputs changed.

CI runs `bash .ci/run`, which installs what it needs, runs the steps above except `make signoff`,
`make own-checks` and `make picture`, and ends with a line of the form `N passed, N failed`. Coverage
runs in CI with the mutants. The full build and sign-off of `make signoff` run outside CI. In run
033 the partition took 15 minutes. In run 035 the top's flow took 74 minutes from synthesis to its
final report (8 threads), its ECO 70 minutes (12 threads), and each whole sign-off of the top 20 to
35 minutes. The release build of commit f3f0b8d took 205 minutes from a clean clone.
