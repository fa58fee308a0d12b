# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

![Top level after clock tree synthesis, run 008: partitions in the middle row, SRAM banks A and B above, the digitizer at mid-south](runs/008-top-clock-tree.png)

The design is not signed off. The table below gives each target against its latest measured
figure, with the run that made it.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| Throughput (bench workload) | at least 1,024 products per cycle | 1,024 | bench `test=workload` | 88c39a7 |
| Readout of a bank, ready high (from the frame boundary, an upper bound on swap to last word) | at most 1,200 cycles | 622 | bench `test=workload` | 88c39a7 |
| Bench runs on the RTL | all pass | 9 of 9 | `make bench` | 88c39a7 |
| Mutants, top (all, control) | 85%, 70% | 29 of 30, 19 of 20 | `make mutants` | 88c39a7 |
| Coverage, lines and branches | 90% | 100%, 99.6% | `make mutants` | 88c39a7 |
| `lag_partition` sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/001 | b6d7cae |
| `lag_partition` setup and hold, ss and ff, extracted | 0 ns | +0.109 ns, +0.087 ns | runs/001 | b6d7cae |
| `lag_partition` static IR drop | 1% | 0.008% | runs/001 | b6d7cae |
| `lag_partition` placed WNS at ss | -0.6 ns | -0.06 ns | runs/001 | 4fd8818 |
| `motril_acs` placed WNS and TNS at ss | -0.6 ns | -0.48 ns, -1.11 ns | runs/007 | bdcbb3c |
| Partition clock pins at ff | within 0.1 ns | 0.062 ns (placement parasitics) | runs/008 | bdcbb3c |
| Insertion delay from `clk_out` | 6.0 ns | 6.43 ns, gated branches (placement parasitics) | runs/008 | bdcbb3c |
| SRAM read-catch clock after its SRAM | 0.5 ns | integrators -0.38 to -0.04 ns; correction unit 2.2 to 2.6 ns | runs/008 | bdcbb3c |
| Partition utilization at start | 52% | 52.0% | runs/001 | 4fd8818 |
| Top utilization by the plan's definition | 46% | 46.0% | runs/007 | bdcbb3c |
| Outline | about 1.6:1 | 1.67:1 (2,983 x 1,787 um) | runs/007 | bdcbb3c |
| Channels between partitions | at most 30 um | 29.9 um | runs/007 | bdcbb3c |
| Capture bus stages (synthesized netlist) | exactly 2 | 2 on every bit | `make capture-bus` | 10241df |
| `motril_acs` routed, flat timing, digitizer capture, top IR drop, DRC, LVS | sign-off | not reached | | |

Open: the top has not been routed, so it has no sign-off run, no flat timing and no extracted
figure. Its global routing does not converge (runs 009 to 011): the correction unit, most of the
top's logic, is spread over the south channel and the gaps between SRAM columns, and its nets must
cross the macro rows, where only met5 runs. The next placement keeps the unit compact, with a
register stage on the read data next to each SRAM column, and widens the column gaps. The insertion delay and the correction unit's read-catch bound are missed at the clock tree
stage. Figures resting on the SRAM's typical-only Liberty (with 10% derate) are estimates.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and power plan.
- `doc/interface.rst`: ports, register map, readout stream and reset rules.
- `doc/design_review.rst`: the review table and what covers each case.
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
| `make mutants` | the mutant check of the top |
| `make partition-place`, `make partition-check` | the partition through global placement, and its floorplan and scan check |
| `make early-partition`, `make early-top` | early sign-off of each level |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at every level, and the project's own scripts |
| `make views`, `make cases` | regenerate the digitizer views and the bench cases (both are committed) |

CI runs `bash .ci/run`, which installs what it needs, runs the steps above except `make signoff`,
and ends with a line of the form `N passed, N failed`.
