021: the top with clock trunks, repair in every mode and clocks on met3
======================================================================

Run 018's placement went through a new tree step (commit 81f4e06): tap buffers and trunks of their
own for the clock-gate groups and the partition clock pins, delay stages to the latest group's mean,
a balanced ``scan_en`` tree, an input buffer on ``reg_clk``, and repair from one constraint set that
times the functional clocks and ``clk_scan`` together. After the tree step, at ss with placement
parasitics::

    clk_corr registers, functional mode   5.13 to 5.97 ns, mean 5.41 ns
    clk_reg registers, functional mode    5.55 to 5.97 ns
    all registers, shift mode             5.42 to 6.37 ns, mean 5.80 ns
    partition clock pins                  3.50 to 3.74 ns (their registers about 1.9 ns later)
    worst slack max 0.03
    worst slack min 0.10

Global routing was tried both ways from the same tree. With clocks on met3 and up it converged with
no overflow. With met2 open to clocks, as in run 018, it stopped with 54 overflow on met3 and met4::

    met3            440813        108700           24.66%             4 /  0 / 52
    met4            282306         62085           21.99%             1 /  1 /  2

so ``MIN_CLK_ROUTING_LAYER`` is now met3. Detailed routing took 45 minutes on 8 threads and ended
with no violation after three rounds of antenna repair.

The whole sign-off run could not judge this layout. Every buffer that the tree step inserted
shared its name with the net it drove, and the netlist readers stopped on the first one::

    ERROR: Cannot add cell `\clk_corr_delay4475' because a signal with the same name was already created

so rtl, structure, crossings, equivalence, gate simulation, power and IR could not run, and the
parasitics of those 323 nets (the clock trunks and taps and the ``scan_en`` tree) were not read, so
its timing and clock figures miss those nets' wires. Of what did run, DRC, LVS, antenna, routing,
grid, placement, macros, sdc, constraints, bench, coverage, mutants and levels passed. The tree step
now names each net apart from its buffer (commit ce06952), and the ECO of run 022 renames the 326
nets of this database before anything else.
