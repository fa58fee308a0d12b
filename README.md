# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

![Top level after its ECO, run 031: SRAM banks in the two upper rows with the integrators between them, the four partitions in the lower row, the correction unit and register file in the east band, the digitizer at mid-south, and the clock trunks from the mux drawn as thin lines](runs/031-top-eco.png)

The top is not signed off at the present commit. Commit 851892c changed the top's RTL after run
031 (the register port takes no acknowledge while the `clk_corr` domain is in reset), so the top is
laid out again from synthesis in run 033, which had not finished when this was written (see below
and its record). The partition's RTL did not change, and its build in run 033 signs off with the
release bars (SIGNOFF PASS, 29 checks, the figures of the release run). The top
figures in the table below are those of run 031, a dev build of the RTL before commit 851892c
(frozen at commit 6e27eb9): its layout, the ECO's last step (`eco_fix.tcl`, commit 05859c2) on
run 026's repaired top, signed off with the release bars (SIGNOFF PASS, 33 checks, at commit
0dc54cf), and every own check passed. Since run 031 the test-mode SDCs no longer hold the
digitizer's outputs at 0 (commit 2742721), and the four-state own check runs on the final
netlists (commit e73f61a). Release 1.0 is commit 3dfaf78, whose top ends in FAIL (see below and
`doc/release.rst`). Rows of the table name the run and commit that measured them.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| Throughput (bench workload) | at least 1,024 products per cycle | 1,024 | bench `test=workload` | 6e27eb9 |
| Readout of a bank, ready high | at most 1,200 cycles | 623 | bench `test=workload` | 6e27eb9 |
| Bench runs on the RTL, top | all pass | 16 of 16 items (11 runs) | sign-off bench | 662b37a |
| Mutants, top (all, control) | 85%, 70% | 29 of 30, 19 of 20 | sign-off mutants | 662b37a |
| Mutants, partition, its own bench (all, control) | 85%, 70% | 30 of 30, 20 of 20 | release run | 3dfaf78 |
| Coverage, lines and branches, top | 90% | 100%, 99.6% | sign-off coverage | 662b37a |
| `lag_partition` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the release bars | runs/033 (partition) | b2a5cab |
| `lag_partition` setup and hold, ss and ff, extracted | 0 ns | +0.109 ns, +0.087 ns | runs/033 (partition) | b2a5cab |
| `lag_partition` die area | at most 280,000 um2 | 277,910 um2 | runs/033 (partition) | b2a5cab |
| `lag_partition` static IR drop | 1% | 0.008% | runs/017 | 83053a4 |
| `motril_acs` sign-off, three modes, after the ECO | SIGNOFF PASS | SIGNOFF PASS with the release bars, 33 checks passed (faults not applicable) | runs/031 | 0dc54cf |
| `motril_acs` setup, ss / tt / ff, every mode | 0 ns | +0.254 ns at ss (func, into `u_reg_access/access_rdata[4]`); shift +1.577 ns and capture +2.072 ns at ss | runs/031 | 05859c2 |
| `motril_acs` hold, ss / tt / ff, every mode | 0 ns | +0.216 / +0.009 / +0.004 ns, into `u_sram_b3`'s read address (typical-only SRAM view with its derate) | runs/031 | 05859c2 |
| Antenna, after the ECO | no net over | 0 nets (run 027: 1, run 026: 3) | runs/031 | 05859c2 |
| Recovery, capture mode, `corr_rst_n` to the capture registers | 0 ns | +0.577 ns at ss (-0.24 ns in run 023) | runs/031 | 05859c2 |
| Port skew, clk_corr / test modes, ss | 0.5 ns / 1.5 ns | 0.415 ns / 1.411 ns (run 027: 2.159 / 2.176 ns; run 026: 0.534 / 1.361 ns) | runs/031 | 05859c2 |
| Clock-pin slew at tt | 150 ps | 137.9 ps worst, 0 of 5,459 pins over | runs/031 | 05859c2 |
| Slew and capacitance at ss | 1.5 ns, Liberty | met (electrical 28 of 28) | runs/031 | 05859c2 |
| Insertion delay from `clk_out` (flat) | 6.0 ns | 5.594 ns at ss, 2.075 ns at ff | runs/031 | 05859c2 |
| Partition clock pins, flat, ff | within 0.1 ns | 0.045 ns (run 027: 0.144 ns) | runs/031 | 05859c2 |
| Flat timing, every mode, ss and ff | 0 ns | met: setup +0.254 ns (func, ss), recovery +0.232 ns (shift and capture, ss), hold +0.216 ns at ss and +0.004 ns at ff in every mode | runs/031 | 05859c2 |
| SRAM read catch, flat | within 0.5 ns of the SRAM | -0.099 ns at ss (the latest catch register is clocked before its SRAM) | runs/031 | 05859c2 |
| Capture bus stages, final netlist | exactly 2 | 2 on all 72 bits | runs/031 | 05859c2 |
| Scan shift through every chain | all pass | partition 4 chains, top 8 chains pass | runs/031 | 05859c2 |
| Four-state simulation, control outputs after reset | no unknown | 0 errors in 600 cycles on the RTL (run 031); 0 errors in 600 cycles on run 033's synthesized top with the partition's final netlist | runs/031, runs/033 | 05859c2, 60fac35 |
| Top die area | at most 5,350,000 um2 | 5,332,242 um2 (2,908.6 x 1,833.3 um, 1.59:1) | runs/031 | 05859c2 |
| Top utilization by the plan's definition | 46% at start | 48.7% final | runs/031 | 05859c2 |
| Channels between partitions | at most 30 um | 29.9 um | runs/031 | 05859c2 |
| Static IR drop, fed at the met5 strap ends and the VDDA pins | 2% top, 3% with the partition | VDD 0.56%, VSS 0.52%, VDDA under 0.01%; partition 0.008% | runs/031 | 05859c2 |
| Power at tt | estimate | 220.1 mW (191.5 mW of it the macros' stated figures) | runs/031 | 05859c2 |
| Top DRC and LVS | clean | both clean (partitions, SRAMs and the digitizer as black boxes; density not checked) | runs/031 | 05859c2 |
| ECO held to the flow's layout (frozen) | no change of ports, logic, pins, outline | 0 changes of ports, logic, pins, pin order and outline | runs/031 | 05859c2 |

How run 031 got there (records in `runs/`):

- Run 027's last step fed three late clock-pin buffers from trunk nets, the nearest nets early
  enough, and clocked three capture registers 2.16 ns before the `clk_corr` mean (port skew, hold
  -1.63 ns, func setup -0.155 ns, partition pins 0.144 ns at ff). The rule now lands such registers
  between a floor and 0.40 ns after the mean, the floor set by the hold and setup of the paths
  they launch and capture, through delay cells where only an early net is near, and never on a net
  whose tree reaches a partition (commit c906a56). Run 031 put `word_state[0]` at +0.242 ns,
  `word_state[1]` and `word_frame` at +0.261 ns and the synchronizers at +0.163 ns.
- Run 029 made the same edits but its detailed routing held one met1 spacing violation (net
  `u_frame_control/_0591_`) for tens of iterations and did not end before the session did. The
  step now routes in calls of at most 34 and then 12 iterations and routes the nets at any
  remaining violation anew between calls (commit 05859c2). Run 031 still kept that one router
  violation through every call; sign-off's DRC and its routing check found none there. A call that
  leaves the same report as the one before it now ends the routing (commit 79da7af).
- Antennas: the repair step of run 026 left 3 nets; the last step's first routing left 11, its
  first round of diodes 2, and its second round (a diode and a buffer halfway) none.
- The step took 202 minutes on 7 threads, most of it in detailed routing.

Still open:

- The top at the present commit. Run 033 lays it out again from synthesis after the register port
  mend (commit 851892c) with the committed flow, from an empty build folder. Its flow and
  structure step have run (the structure step after two stops at pins without access, which all
  ECO steps now list and take the wires off around, commit 7398ed0). Its repair step's routing was
  still running when this was written, at 2,332 violations after 12 iterations of about five
  minutes: two thirds of its first-iteration violations lie in the strip under the `reg_*` pins,
  where the structure step crowds the port registers and their buffers. The last step, sign-off
  and own checks had not run, so the present commit is not signed off. The ECO's steps keep a database
  each and the build folder keeps file dates by content, so a build that stops resumes at the
  first step whose inputs changed.
- Sign-off's `record` check will fail on the top's first run after the test-mode SDC change: the
  early sign-off of run 033's synthesized top counts 20 timing exceptions against the 18 in
  `runs/signoff.csv`, so the top needs a `--record` run once its layout is done.
- Release: a release build (`make release`) of the present commit has not been made. The ECO's
  last step has taken 200 minutes or more (runs 031 and 032), so a release build does not fit in
  one working day unless its routing is made faster. A routed top loaded in a new session and
  routed again with no edit started with thousands of violations (run 033), since the router takes
  pin access anew with the wires in place. Each ECO step now first routes on the stored access
  points (commit b9937bb), which cut a 60-diode edit's first iteration from thousands of
  violations to 310, but left the repair step's 17,116 as they were.
- Hold at ff into `u_sram_b3`'s read address stood on 4 ps in run 031, through the SRAM's
  typical-only view with its 10% derate.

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
| `make test` | unit tests of the model, the digitizer views and the project's own checks |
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
runs in CI with the mutants. The full build and sign-off of `make signoff` run outside CI and take
most of a day on 15 cores (run 026's build of the flow and the first two ECO steps took 403 minutes,
and the last step took 202 more in run 031).
