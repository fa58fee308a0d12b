034: probe of taking off the wires that cross the last step's new cells
=======================================================================

Runs 031 and 032 began each detailed routing of the ECO's last step with thousands of violations
around a few new cells (15,335 in run 032's first routing for 163 nets, 1,927 in run 031's first
antenna round for 11 nets) and spent about 30 iterations of 2 to 5 minutes on them. The step routes
only the nets of new and moved cells, so the wires of other nets that a diode or buffer lands on
stay where they are. Commit 60fac35 took those wires off too, so that the router would take the
nets round the new cells from its first iteration.

The probe ran the step's commands on the routed partition of run 033's build (``6_final.odb``
of ``lag_partition``, built from commit b2a5cab, 3 threads each, 10:48 to 10:54 UTC): 60 diodes beside
random signal inputs, legalized with every other cell locked, the wires of the touched nets taken
off, ``global_route -end_incremental``, then ``detailed_route -droute_end_iter 34``.

.. list-table::
   :header-rows: 1

   * - Nets routed anew
     - Violations by iteration
     - Detailed routing
     - Antenna violations after
   * - 59, the diodes' own (the step as it was)
     - 230, 56, 44, 0
     - 200 s
     - 0
   * - 156, with the 97 that cross the new cells (commit 60fac35)
     - 589, 66, 52, 0
     - 232 s
     - 0

Taking off the crossing wires gave the same number of iterations and more work in the first, so it
was reverted (commit fdd633e) before run 033 reached its last step. The probe does not reproduce the
top's long tails: the partition's 60 diodes cleared in four iterations either way. Where the top's
first-iteration violations come from is still not known. One figure the probe does give: an
iteration that repairs a few dozen violations took 9 to 34 s on this 0.28 mm2 die, since each
optimization iteration visits every worker region of the die, which fits the 2 to 4 minutes an
iteration took on the 5.3 mm2 top whatever its violation count.
