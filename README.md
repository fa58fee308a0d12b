# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

![Top level after its ECO, run 022: SRAM banks in the two upper rows with the integrators between them, the four partitions in the lower row, the correction unit and register file in the east band, the digitizer at mid-south, and the clock trunks from the mux drawn as thin lines](runs/022-top-eco.png)

The design is not signed off. Both levels are routed to GDS. The partition passes sign-off; the
top, after its ECO stage, ends in FAIL, with the misses listed in `signoff/pending` and below. The
RTL is frozen at commit 6e27eb9 (see the plan's RTL freeze section).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| Throughput (bench workload) | at least 1,024 products per cycle | 1,024 | bench `test=workload` | 6e27eb9 |
| Readout of a bank, ready high | at most 1,200 cycles | 623 | bench `test=workload` | 6e27eb9 |
| Bench runs on the RTL, top | all pass | 15 of 15 items (10 runs) | runs/022 | bdfc75c |
| Mutants, top (all, control) | 85%, 70% | 29 of 30, 19 of 20 | runs/022 | bdfc75c |
| Mutants, partition, its own bench (all, control) | 85%, 70% | 30 of 30, 20 of 20 | `signoff run` on the partition | 0ba4cbc |
| Coverage, lines and branches, top | 90% | 100%, 99.6% | runs/022 | bdfc75c |
| `lag_partition` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run` on the partition | 0ba4cbc |
| `lag_partition` setup and hold, ss and ff, extracted | 0 ns | +0.109 ns, +0.087 ns | runs/017 | 83053a4 |
| `lag_partition` die area | at most 280,000 um2 | 277,910 um2 | runs/017 | 83053a4 |
| `lag_partition` static IR drop | 1% | 0.008% | runs/017 | 83053a4 |
| `motril_acs` sign-off, three modes | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; frozen, antenna and record fail; slack, clocks and electrical open | runs/022 | bdfc75c |
| `motril_acs` setup, functional mode, ss / ff | 0 ns | 0.000 ns (lockup latch, by borrowing) / +2.157 ns | runs/022 | bdfc75c |
| `motril_acs` hold, functional mode, ss / tt / ff | 0 ns | +0.290 / +0.053 / +0.003 ns | runs/022 | bdfc75c |
| `motril_acs` shift and capture modes, ss | 0 ns | setup met; recovery -0.38 ns (`corr_rst_n` to the capture registers); hold -0.44 ns (-0.29 ns at ff) | runs/022 | bdfc75c |
| Port skew, clk_corr / test modes, ss | 0.5 ns / 1.5 ns | 0.93 ns / 2.45 ns | runs/022 | bdfc75c |
| Clock-pin slew at tt | 150 ps | 78 pins over, 768 ps worst | runs/022 | bdfc75c |
| Slew at ss | 1.5 ns | 63 pins over, 5.57 ns worst | runs/022 | bdfc75c |
| Insertion delay from `clk_out` (flat) | 6.0 ns | 7.30 ns at ss, 2.56 ns at ff | runs/022 | bdfc75c |
| Flat timing, functional mode | 0 ns | met at ss and ff; 6 of 768 SRAM catch registers over 0.5 ns at ss (0.652 ns) | runs/022 | bdfc75c |
| Digitizer capture (flat, the macro's own views) | 0 ns | met at ss and ff (in the functional figures) | runs/022 | bdfc75c |
| Capture bus stages, final netlist | exactly 2 | 2 on all 72 bits | runs/022 | bdfc75c |
| Scan shift through every chain | all pass | partition 4 chains, top 8 chains pass | runs/022 | bdfc75c |
| Four-state simulation, control outputs after reset | no unknown | 0 errors in 600 cycles | `make four-state` | 6e27eb9 |
| Top die area | at most 5,350,000 um2 | 5,332,242 um2 (2,908.6 x 1,833.3 um, 1.59:1) | runs/022 | bdfc75c |
| Channels between partitions | at most 30 um | 29.9 um | runs/018 | 5b3db23 |
| Static IR drop, fed at the met5 strap ends and the VDDA pins | 2% top, 3% with the partition | VDD 0.55%, VSS 0.52%, VDDA under 0.01%; partition 0.008% | runs/022 | bdfc75c |
| Power at tt | estimate | 219.4 mW (191.5 mW of it the macros' stated figures) | runs/022 | bdfc75c |
| Top DRC and LVS | clean | both clean (partitions, SRAMs and the digitizer as black boxes; density not checked) | runs/022 | bdfc75c |

Open at the top (run 022):

- Clock insertion is 7.30 ns from `clk_out` at ss. The clock mux drives the 15 trunk heads and
  delay stages (1.43 ns), and every group was delayed to the latest one. A root buffer after the
  mux and stronger delay stages are planned.
- Test modes: recovery from `corr_rst_n` to the digitizer capture's falling-edge registers misses
  by 0.38 ns at ss, and hold from `reg_wdata` into the holding registers by 0.44 ns at ss.
- Clocks: the capture registers stand 0.93 ns after the clk_corr mean, the `reg_rdata` registers
  2.45 ns after the test-mode mean, with 768 ps of clock slew at tt.
- Electrical: 63 pins over 1.5 ns at ss, 5.57 ns worst on two long nets of the correction unit.
- Antenna: five nets that the ECO routed again break a ratio.
- Frozen: the check could not read its start, whose net names clash; it now starts from the
  renamed copy.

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
| `make top-eco` | the ECO stage on the routed top: repair from extracted parasitics and incremental routing |
| `make release` | as `make signoff`, with the release bars, then `make handoff` |
| `make handoff`, `make flat-reports` | the hand-off views of both levels and the digitizer, and the flat timing reports |
| `make own-checks` | the project's own checks on the routed levels: flat timing in every mode at ss and ff, insertion delay, capture bus, scan shift, four-state simulation, utilization |
| `make picture ODB=... PNG=...` | the layout picture of a database |
| `make views`, `make cases` | regenerate the digitizer views and the bench cases (both are committed) |

CI runs `bash .ci/run`, which installs what it needs, runs the steps above except `make signoff`,
`make own-checks` and `make picture`, and ends with a line of the form `N passed, N failed`. Coverage
runs in CI with the mutants. The full build and sign-off of `make signoff` take about three hours on
15 cores and run outside CI.
