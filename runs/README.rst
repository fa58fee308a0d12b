Runs
====

``runs.csv`` has one row for each flow run that decided something: the stage it reached, setup
WNS and TNS and hold slack at ss in ns, global-route overflow, router DRC count and cell area in
um2. The commit is the one that holds the run's scripts. Placement figures before run 005 are
taken at global placement (``3_3_place_gp``), before repair; from run 005 on they are taken after
repair and legalization (``3_place``). Each row has a record (``NNN-name.rst``) with the tool's
lines, the diagnosis and the fix, and a layout picture.

``signoff.csv`` holds the figures of the last whole sign-off run of each level, written by
``signoff run --record``.
