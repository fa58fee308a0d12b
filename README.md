# Motril-ACS

Motril-ACS is the 256-lag four-level autocorrelation spectrometer of a single-dish line-survey
ASIC, in sky130 (sky130_fd_sc_hd) at 80 MHz. A digitizer macro hands four 2-bit samples per cycle
to a chain of four hardened lag partitions (64 lags each, 1,024 products per cycle). Each
partition unloads into a ping-pong pair of 256 x 32 SRAM integrators, and a correction unit
normalizes every finished bank by its zero lag, applies a host-loaded Van Vleck table and streams
Q1.15 coefficients to the host interface. A four-phase register port on its own clock, a
level-occupancy counter and a two-stage capture bus complete the block.

LAYOUT

The design is not signed off. The table below gives each target against its latest measured
figure, with the run that made it.

TARGETS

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
