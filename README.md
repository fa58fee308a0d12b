# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

![Top level after its ECO, run 036: SRAM banks in the two upper rows with the integrators between them, the four partitions in the lower row, the correction unit and register file in the east band, the digitizer at mid-south, and the clock trunks from the mux drawn as thin lines](runs/036-top-eco.png)

Both levels sign off with the release bars. The top passes at commit 112d6ac from one dev build
(run 036: run 035's routed top with the ECO of commit 112d6ac, the partition's layout from run
033): SIGNOFF PASS, 33 checks (faults not applicable; run at commit eb7a36b, whose only change
to sign-off's inputs is the recorded figures), and a whole run with `--record` (32 passed) wrote
its figures to `runs/signoff.csv`. Run 036 gates each `scan_out` port with
`test_mode` in the ECO's structure step, so that the netlist holds `scan_out` at 0 in functional
mode, as the RTL does. Its RTL is that of run 035: the register port mends (commit 851892c: no
acknowledge while the `clk_corr` domain is in reset; commit 1d63e75: that domain's reset reaches
one `clk_reg` register at any edge), with the test-mode SDCs that no longer hold the digitizer's
outputs at 0 (commit 2742721). The partition's sources have not changed since release 1.0, and
its layout of run 033 passes with the release bars again in the release build of commit 112d6ac
(29 checks).
The project's own checks on the final netlists all pass (commit eb7a36b, whose scan tracer
follows the new gates), and `signoff/pending` is empty. The figures of the table are those of run
036 unless a row names another run. Release 1.0 is commit 3dfaf78, whose top ends in FAIL (see
below and `doc/release.rst`). A release build of commit 112d6ac was started from a clean clone; its result is under Still open.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| Throughput (bench workload) | at least 1,024 products per cycle | 1,024 | bench `test=workload` | 6e27eb9 |
| Readout of a bank, ready high | at most 1,200 cycles from the boundary that ends the bank's last frame | 661 at most (bench runs `states`, `nostate` and `vvtable`; 623 in `workload`), counted from the cycle in which the stimulus gives the digitizer model that boundary's frame bit | sign-off bench, every run with `ro_ready` high through a readout | 1d63e75 |
| Bench runs on the RTL, top | all pass | 16 of 16 items (11 runs) | sign-off bench, run 036 | 112d6ac |
| Register port, `corr_rst_n` at each `reg_clk` edge of a transfer, each register resolving its own way | every trial passes; at most one register takes the reset term at an edge | 114 trials, 57 mixes pass; the port of 851892c fails (46 failures) | `tests/test_reg_port.py` | 04c3479 |
| Mutants, top (all, control) | 85%, 70% | 29 of 30, 19 of 20 | sign-off mutants, run 036 | 112d6ac |
| Mutants, partition, its own bench (all, control) | 85%, 70% | 30 of 30, 20 of 20 | release run | 3dfaf78 |
| Coverage, lines and branches, top | 90% | 100%, 99.6% | sign-off coverage, run 036 | 112d6ac |
| `lag_partition` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the release bars | runs/033 (partition), signed off again in the release build of 112d6ac | 112d6ac |
| `lag_partition` setup and hold, ss and ff, extracted | 0 ns | +0.109 ns, +0.087 ns | runs/033 (partition) | 546f93c |
| `lag_partition` die area | at most 280,000 um2 | 277,910 um2 | runs/033 (partition) | 546f93c |
| `lag_partition` static IR drop | 1% | 0.008% | runs/017 | 83053a4 |
| `motril_acs` sign-off, three modes, after the ECO | SIGNOFF PASS | SIGNOFF PASS with the release bars, 33 checks passed (faults not applicable) | runs/036 | 112d6ac |
| `motril_acs` setup, ss / tt / ff, every mode | 0 ns | +0.311 ns at ss (func, `u_corr_reset_sync` to the enable of the clock gate of register-file entry 2); shift +1.582 ns and capture +2.218 ns at ss | runs/036 | 112d6ac |
| `motril_acs` hold, ss / tt / ff, every mode | 0 ns | +0.325 / +0.155 / +0.096 ns (at ss and tt from `u_integ2/stored_q[0]` into the data input of `u_sram_a2`, at ff from `u_frame_control/banks_done[26]` into `u_reg_access/access_rdata[26]`) | runs/036 | 112d6ac |
| Antenna, after the ECO | no net over | 0 nets | runs/036 | 112d6ac |
| Recovery, test modes, `corr_rst_n` to the capture registers | 0 ns | +0.290 ns at ss | runs/036 | 112d6ac |
| Port skew, clk_corr / test modes, ss | 0.5 ns / 1.5 ns | 0.400 ns / 0.747 ns | runs/036 | 112d6ac |
| Clock-pin slew at tt | 150 ps | 132.6 ps worst, 0 of 5,461 pins over | runs/036 | 112d6ac |
| Slew and capacitance at ss | 1.5 ns, Liberty | met (electrical 28 of 28; worst slew 0.902 ns at an SRAM address pin) | runs/036 | 112d6ac |
| Insertion delay from `clk_out` (flat) | 6.0 ns | 5.625 ns at ss, 2.063 ns at ff | runs/036 | 112d6ac |
| Partition clock pins, flat, ff | within 0.1 ns | 0.046 ns | runs/036 | 112d6ac |
| Flat timing, every mode, ss and ff | 0 ns | met: setup +0.311 ns (func, ss), recovery +0.037 ns (shift and capture, ss), hold +0.325 ns at ss and +0.074 ns at ff in every mode | runs/036 | 112d6ac |
| SRAM read catch, flat | within 0.5 ns of the SRAM | -0.100 ns at ss, -0.038 ns at ff (the latest catch register is clocked before its SRAM) | runs/036 | 112d6ac |
| Capture bus stages, final netlist | exactly 2 | 2 on all 72 bits | runs/036 | 112d6ac |
| Scan shift through every chain, final netlists | all pass | partition 4 chains, top 8 chains pass (the tracer follows the `test_mode` gates at the ports) | runs/036 | eb7a36b |
| Four-state simulation, control outputs after reset | no unknown | on both levels' final netlists: `ro_valid`, `ro_last` and `reg_ack` known and `scan_out` at 0 in all 600 samples, 2 register transfers; FOUR STATE PASS, 0 errors (run 035's netlists: FOUR STATE FAIL, `scan_out` unknown) | runs/036 | eb7a36b |
| Top die area | at most 5,350,000 um2 | 5,332,242 um2 (2,908.6 x 1,833.3 um, 1.59:1) | runs/036 | 112d6ac |
| Top utilization by the plan's definition | 46% at start | 48.7% final | runs/036 | 112d6ac |
| Channels between partitions | at most 30 um | 29.9 um | runs/036 | 112d6ac |
| Static IR drop, fed at the met5 strap ends and the VDDA pins | 2% top, 3% with the partition | VDD 0.55%, VSS 0.52%, VDDA under 0.01%; partition 0.008% (run 017) | runs/036 | 112d6ac |
| Power at tt | estimate | 219.7 mW (each partition at its own run's 20.54 mW; SRAMs and digitizer at what their Liberty and stated figures give) | runs/036 | 112d6ac |
| Top DRC and LVS | clean | both clean (partitions, SRAMs and the digitizer as black boxes; density not checked) | runs/036 | 112d6ac |
| ECO held to the flow's layout (frozen) | no change of ports, logic, pins, outline | 0 changes of ports, pins, pin order and outline; logic changed only at the 8 `scan_out` ports, listed under `except` with its reason | runs/036 | 112d6ac |

How run 036 got there (record in `runs/`):

- Run 035 (commit bb80b52) built the top again from synthesis after commit 1d63e75 and signed it
  off, but the four-state check on its final netlists failed: chains 4 to 6 end on the correction
  unit's `slope_partial` registers, which have no reset, so `scan_out[4]` to `[6]` stayed
  unknown in functional mode, where the RTL ties `scan_out` to 0.
- Commit 67fef18 put an AND with `test_mode` and a buffer beside each `scan_out` port. Its first
  sign-off failed electrical, crossings, frozen and record: the port drivers stand up to 1.4 mm
  from the ports, the last step's antenna rounds moved two of them to the new gates, which left
  1.69 and 1.79 ns of slew at ss on their inputs, and `reg_ack`'s 2.25 mm route past the new cells
  reached 1.87 ns.
- Commit 112d6ac puts each gate beside its port's driver instead, splits an output port's net
  halfway when its pin sees over 1.2 ns at ss (`reg_ack`), drops the crossing entry of chain 7's
  end, which the gate removed, and lists the gated ports under `[frozen]` `except`. The ECO ran
  again from its structure step on 8 threads (90 minutes), and the top signed off.
- Commit eb7a36b lets the scan shift check's tracer follow the new gates.

Still open:

- Release: run 036 is a dev build (run 035's routed top, the ECO run again with `make top-eco`
  on 8 threads). The release build of commit 67fef18 made the partition and a top flow whose
  `6_final.v` and `6_final.def` equal the dev build's byte for byte, and was stopped in the ECO
  when that commit's sign-off failed. The release build of commit 112d6ac was still running when
  this was written; its own-checks step runs that commit's scan tracer, which stops at the
  gates (mended in commit eb7a36b). Its ECO's structure step read the same files as the dev
  build's, yet routed differently from its first iteration (9,036 violations against 8,605), so
  a release build need not reproduce run 036's top.
- The ECO's last step still judges its edits on the parasitics from before them, so the first
  sign-offs of runs 033, 035 and 036 and the release build of commit f3f0b8d each found something
  new there. Its antenna rule that moves a single load's buffer beside that load (`FLW-1050`)
  moves the long wire to the buffer's input, which a weak driver may not carry (run 036's first
  try).
- Hold at ff stands on 96 ps, into `u_reg_access/access_rdata[26]`.
- On the test modes' recovery path from `corr_rst_n` to `u_capture/code_fall_q[5]` the flat
  script reads +0.037 ns at ss and sign-off +0.290 ns. The flat script times that input from the
  propagated `clk_scan` edge; the difference was not traced further.
- The correction unit's `slope_partial`, `slope` and `fraction` registers of both lanes have no
  reset and hold unknown values while the unit is idle (seen in a 9,000-cycle probe on the RTL,
  run 033's record). They reach no port in functional mode; no committed check covers `ro_data`
  over a longer run.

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
final report (8 threads), and in run 036 the ECO 90 minutes (8 threads); each whole sign-off of
the top takes 20 to 35 minutes. The release build of commit f3f0b8d took 205 minutes from a clean
clone; that of commit 67fef18 made the partition in 11 minutes and the top's flow in 71 minutes.
