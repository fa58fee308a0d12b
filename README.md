# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

![Top level after its ECO, run 033: SRAM banks in the two upper rows with the integrators between them, the four partitions in the lower row, the correction unit and register file in the east band, the digitizer at mid-south, and the clock trunks from the mux drawn as thin lines](runs/033-top-eco.png)

Both levels sign off with the release bars at commit 546f93c, from one dev build (run 033, both
levels from an empty build folder): the partition with SIGNOFF PASS, 29 checks, and the top with
SIGNOFF PASS, 33 checks (faults not applicable), after a whole top run with `--record` (32
passed) wrote its figures to `runs/signoff.csv`. Run 033 carries the register port mend (commit
851892c: no acknowledge while the `clk_corr` domain is in reset), the test-mode SDCs that no
longer hold the digitizer's outputs at 0 (commit 2742721) and the ECO of commits 99109dc to
4a34c00. The project's own checks on the final netlists pass except the four-state simulation,
which is listed below. The figures of the table are those of run 033 unless a row names another
run. Release 1.0 is commit 3dfaf78, whose top ends in FAIL (see below and `doc/release.rst`); no
release build of the present commit has been made.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| Throughput (bench workload) | at least 1,024 products per cycle | 1,024 | bench `test=workload` | 6e27eb9 |
| Readout of a bank, ready high | at most 1,200 cycles from the boundary that ends the bank's last frame | 661 at most (bench runs `states`, `nostate` and `vvtable`; 623 in `workload`), counted from the cycle in which the stimulus gives the digitizer model that boundary's frame bit | sign-off bench, every run with `ro_ready` high through a readout | 1d63e75 |
| Bench runs on the RTL, top | all pass | 16 of 16 items (11 runs) | sign-off bench | 662b37a |
| Mutants, top (all, control) | 85%, 70% | 29 of 30, 19 of 20 | sign-off mutants | 662b37a |
| Mutants, partition, its own bench (all, control) | 85%, 70% | 30 of 30, 20 of 20 | release run | 3dfaf78 |
| Coverage, lines and branches, top | 90% | 100%, 99.6% | sign-off coverage | 662b37a |
| `lag_partition` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the release bars | runs/033 (partition) | 546f93c |
| `lag_partition` setup and hold, ss and ff, extracted | 0 ns | +0.109 ns, +0.087 ns | runs/033 (partition) | 546f93c |
| `lag_partition` die area | at most 280,000 um2 | 277,910 um2 | runs/033 (partition) | 546f93c |
| `lag_partition` static IR drop | 1% | 0.008% | runs/017 | 83053a4 |
| `motril_acs` sign-off, three modes, after the ECO | SIGNOFF PASS | SIGNOFF PASS with the release bars, 33 checks passed (faults not applicable) | runs/033 | 546f93c |
| `motril_acs` setup, ss / tt / ff, every mode | 0 ns | +0.139 ns at ss (func, `u_corr_reset_sync` to the enable of the clock gate of register-file entry 28); shift +1.738 ns and capture +2.088 ns at ss | runs/033 | 546f93c |
| `motril_acs` hold, ss / tt / ff, every mode | 0 ns | +0.289 / +0.078 / +0.027 ns, into `u_sram_b1`'s write data (typical-only SRAM view with its derate) | runs/033 | 546f93c |
| Antenna, after the ECO | no net over | 0 nets | runs/033 | 546f93c |
| Recovery, capture mode, `corr_rst_n` to the capture registers | 0 ns | +0.483 ns at ss | runs/033 | 546f93c |
| Port skew, clk_corr / test modes, ss | 0.5 ns / 1.5 ns | 0.435 ns / 0.875 ns | runs/033 | 546f93c |
| Clock-pin slew at tt | 150 ps | 137.9 ps worst, 0 of 5,461 pins over | runs/033 | 546f93c |
| Slew and capacitance at ss | 1.5 ns, Liberty | met (electrical 28 of 28) | runs/033 | 546f93c |
| Insertion delay from `clk_out` (flat) | 6.0 ns | 5.737 ns at ss, 2.103 ns at ff | runs/033 | 546f93c |
| Partition clock pins, flat, ff | within 0.1 ns | 0.023 ns | runs/033 | 546f93c |
| Flat timing, every mode, ss and ff | 0 ns | met: setup +0.139 ns (func, ss), recovery +0.198 ns (shift and capture, ss), hold +0.289 ns at ss and +0.027 ns at ff in every mode | runs/033 | 546f93c |
| SRAM read catch, flat | within 0.5 ns of the SRAM | -0.110 ns at ss, -0.043 ns at ff (the latest catch register is clocked before its SRAM) | runs/033 | 546f93c |
| Capture bus stages, final netlist | exactly 2 | 2 on all 72 bits | runs/033 | 546f93c |
| Scan shift through every chain, final netlists | all pass | partition 4 chains, top 8 chains pass | runs/033 | 546f93c |
| Four-state simulation, control outputs after reset | no unknown | on both levels' final netlists: `ro_valid`, `ro_last` and `reg_ack` known in all 600 samples, 2 register transfers; FOUR STATE FAIL with 1,200 errors, all on `scan_out[4]` to `[6]` (see below) | runs/033 | 546f93c |
| Top die area | at most 5,350,000 um2 | 5,332,242 um2 (2,908.6 x 1,833.3 um, 1.59:1) | runs/033 | 546f93c |
| Top utilization by the plan's definition | 46% at start | 48.7% final | runs/033 | 546f93c |
| Channels between partitions | at most 30 um | 29.9 um | runs/033 | 546f93c |
| Static IR drop, fed at the met5 strap ends and the VDDA pins | 2% top, 3% with the partition | VDD 0.56%, VSS 0.52%, VDDA under 0.01%; partition 0.008% (run 017) | runs/033 | 546f93c |
| Power at tt | estimate | 219.8 mW (each partition at its own run's 20.54 mW; SRAMs and digitizer at what their Liberty and stated figures give) | runs/033 | 546f93c |
| Top DRC and LVS | clean | both clean (partitions, SRAMs and the digitizer as black boxes; density not checked) | runs/033 | 546f93c |
| ECO held to the flow's layout (frozen) | no change of ports, logic, pins, outline | 0 changes of ports, logic, pins, pin order and outline | runs/033 | 546f93c |

How run 033 got there (records in `runs/`):

- The ECO's structure step put the 52 moved port registers and their buffers straight under the
  80 `reg_*` pins, which stand 0.92 um apart over 70 um, and the strip below them filled to 80 to
  118% of its rows. The repair step's routing worked there on about three threads: 17,116
  violations at its first iteration and 3,594 after eight, five to nine minutes each. The cells
  now fan out from the pins over 3.5 times their span (commit 99109dc): the structure step routed
  clean in 7 iterations and the repair step in 17 (21 minutes).
- The router kept the warm start's cap of 12 iterations for the session's later calls, and a
  probe's repair routing stopped at 21 violations. Each later call names its own cap (commit
  ec3391d). The whole ECO, from the repair step to the GDS, then took 59 minutes on 12 threads,
  against 200 minutes or more for the last step alone in runs 031 and 032.
- The first sign-off failed three checks: crossings (the digitizer's outputs into the nine
  capture registers in the test modes, unlisted since the case analysis went), clocks (7 register
  clock pins at up to 152 ps at tt on two clock twins that had taken a clock-pin buffer 430 to
  500 um away together with registers by the leaf) and electrical (the scan enable of
  `reg_rdata[2]` and `[3]` at 1.63 ns at ss, read as 1.32 ns by the last step before its antenna
  rounds). Commit 546f93c lists the crossing with its reason, and commit 4a34c00 puts a twin
  beside its leaf for the far loads alone and chains data pins from 1.2 ns. The last step ran
  again from the repaired top and the second sign-off passed.

Still open:

- The four-state own check on the final netlists (commit e73f61a) fails. `ro_valid`, `ro_last`
  and `reg_ack` are known in every sample and both register transfers complete, but the bench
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
- Release: no release build (`make release` from a clean checkout) of the present commit has
  been made; run 033 is a dev build whose steps were started by hand, with the probe's structure
  step copied in (its record says how). Run 033's ECO took 59 minutes, so a release build may now
  fit in one working day; that has not been tried.
- Hold at ff into `u_sram_b1`'s write data stands on 27 ps, through the SRAM's typical-only view
  with its 10% derate.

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
runs in CI with the mutants. The full build and sign-off of `make signoff` run outside CI. In run
033 the partition took 15 minutes, the top's flow 73 minutes from synthesis to its final report, its
ECO 59 minutes from the repair step on (12 threads; the structure step took 15 minutes on 6), and
each whole sign-off of the top about 20 minutes.
