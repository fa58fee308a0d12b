# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

![Top level after its ECO, run 023: SRAM banks in the two upper rows with the integrators between them, the four partitions in the lower row, the correction unit and register file in the east band, the digitizer at mid-south, and the clock trunks from the mux drawn as thin lines](runs/023-top-eco.png)

The design is not signed off. Both levels are routed to GDS. The partition passes sign-off; the
top, after its ECO stage, ends in FAIL, with the misses listed in `signoff/pending` and below. The
RTL is frozen at commit 6e27eb9 (see the plan's RTL freeze section).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| Throughput (bench workload) | at least 1,024 products per cycle | 1,024 | bench `test=workload` | 6e27eb9 |
| Readout of a bank, ready high | at most 1,200 cycles | 623 | bench `test=workload` | 6e27eb9 |
| Bench runs on the RTL, top | all pass | 15 of 15 items (10 runs) | runs/023 | 31813d2 |
| Mutants, top (all, control) | 85%, 70% | 29 of 30, 19 of 20 | runs/023 | 31813d2 |
| Mutants, partition, its own bench (all, control) | 85%, 70% | 30 of 30, 20 of 20 | `signoff run` on the partition | 0ba4cbc |
| Coverage, lines and branches, top | 90% | 100%, 99.6% | runs/023 | 31813d2 |
| `lag_partition` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run` on the partition | 0ba4cbc |
| `lag_partition` setup and hold, ss and ff, extracted | 0 ns | +0.109 ns, +0.087 ns | runs/017 | 83053a4 |
| `lag_partition` die area | at most 280,000 um2 | 277,910 um2 | runs/017 | 83053a4 |
| `lag_partition` static IR drop | 1% | 0.008% | runs/017 | 83053a4 |
| `motril_acs` sign-off, three modes, after the ECO | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; antenna (1 net) and record fail; slack, clocks and electrical open | runs/023 | 31813d2 |
| `motril_acs` setup, functional mode, ss / ff | 0 ns | +0.017 ns (lockup latch, by borrowing) / +2.232 ns | runs/023 | 31813d2 |
| `motril_acs` hold, functional mode, ss / tt / ff | 0 ns | +0.310 / +0.036 / -0.004 ns (1 endpoint) | runs/023 | 31813d2 |
| `motril_acs` shift and capture modes | 0 ns | setup met; recovery -0.24 ns at ss (`corr_rst_n` to the capture registers); hold met at ss, -0.16 ns at ff (`access_rdata` into `reg_rdata`) | runs/023 | 31813d2 |
| Port skew, clk_corr / test modes, ss | 0.5 ns / 1.5 ns | 0.88 ns / 2.58 ns | runs/023 | 31813d2 |
| Clock-pin slew at tt | 150 ps | 78 pins over, 828 ps worst | runs/023 | 31813d2 |
| Slew at ss | 1.5 ns | 74 pins over, 5.57 ns worst | runs/023 | 31813d2 |
| Insertion delay from `clk_out` (flat) | 6.0 ns | 7.26 ns at ss, 2.55 ns at ff | runs/023 | 31813d2 |
| Flat timing, functional mode | 0 ns | setup met; hold -0.004 ns at ff; 6 of 768 SRAM catch registers over 0.5 ns at ss (0.603 ns); partition clock pins 0.041 ns apart at ff | runs/023 | 31813d2 |
| Flat timing, shift and capture modes | 0 ns | recovery -0.30 ns at ss, hold -0.16 ns at ff | runs/023 | 31813d2 |
| Digitizer capture (flat, the macro's own views) | 0 ns | met at ss and ff (in the functional figures) | runs/023 | 31813d2 |
| Capture bus stages, final netlist | exactly 2 | 2 on all 72 bits | runs/023 | 31813d2 |
| Scan shift through every chain | all pass | partition 4 chains, top 8 chains pass | runs/023 | 31813d2 |
| Four-state simulation, control outputs after reset | no unknown | 0 errors in 600 cycles | runs/023 | 31813d2 |
| Top die area | at most 5,350,000 um2 | 5,332,242 um2 (2,908.6 x 1,833.3 um, 1.59:1) | runs/023 | 31813d2 |
| Top utilization by the plan's definition | 46% at start | 48.5% final | runs/023 | 31813d2 |
| Channels between partitions | at most 30 um | 29.9 um | runs/023 | 31813d2 |
| Static IR drop, fed at the met5 strap ends and the VDDA pins | 2% top, 3% with the partition | VDD 0.55%, VSS 0.52%, VDDA under 0.01%; partition 0.008% | runs/023 | 31813d2 |
| Power at tt | estimate | 219.4 mW (191.5 mW of it the macros' stated figures) | runs/023 | 31813d2 |
| Top DRC and LVS | clean | both clean (partitions, SRAMs and the digitizer as black boxes; density not checked) | runs/023 | 31813d2 |
| ECO held to the flow's layout (frozen) | no change of ports, logic, pins, outline | 0 changes; 696 cells added, 10 resized, 3 moved | runs/023 | 31813d2 |

Open at the top (run 023, all listed in `signoff/pending`):

- Clock insertion is 7.26 ns from `clk_out` at ss against 6.0 ns. The clock mux drives the trunk
  heads and delay stages (1.43 ns at ss), and every group was delayed to the latest one. A root
  buffer after the mux and stronger delay stages are the planned fix. Run 018 had 6.57 ns.
- Test modes: recovery from `corr_rst_n` to the digitizer capture's falling-edge registers misses
  by 0.24 ns at ss, and hold from `access_rdata` into `reg_rdata` by 0.16 ns at ff.
- Clocks: the capture registers stand 0.88 ns after the clk_corr mean, and the `reg_rdata`
  registers 2.58 ns after the test-mode mean with 828 ps of clock slew at tt. They hang on the
  register access gate's tree, which reaches from the east band to the register port.
- Electrical: 74 pins over 1.5 ns at ss, 5.57 ns worst on two long nets of the correction unit
  whose wires the ECO did not route again.
- Antenna: one clock-pin buffer's net of the ECO breaks the met1 ratio.
- Record: the main figures moved and were not recorded again, since the top is not signed off.
- Flat timing: besides the misses above, 6 of 768 SRAM catch registers are up to 0.603 ns after
  their SRAM at ss (limit 0.5), and one functional hold path misses by 0.004 ns at ff.

Release 1.0 has not been made: `make release` exists, but no release run from a clean checkout has
been done, because the top is not signed off and the full build with its ECO takes about three hours.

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
