020: clock taps on the built tree (probe, not kept)
===================================================

Run 018's tree left the correction unit's gated registers about 2 ns behind the free-running ones
and hung the partitions' clock pins at the depth of the top's registers, so their own 1.9 ns came
on top (6.57 ns of insertion at ss). The tree builder put the 4 partition pins and the 40 clock
gates on one macro tree, clustered four at a time up to 1.3 mm apart::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1318.4 um.

and one of its stages drove 1.8 mm of met2 to 79 sinks in 1.25 ns at ss. These runs started from
run 018's placement and stopped after the tree step.

First, each group of gates and each partition pin got a tap buffer, and the tap's input was moved
to whichever net of the register tree had the arrival that the group needed. The taps loaded the
tree's upper nets, so every move shifted the mean that the next round aimed at, and the groups
swung between -1.6 and +2.6 ns of the mean over three rounds (5.60 ns at the end, from 6.23 at the
start). We gave that up for trunks of their own from the mux, which leave the register tree's
nets untouched, and delay stages at the root for groups that come early. That converged in six
rounds, every group within -0.13 and +0.20 ns of the latest group's mean.

Rebuilding the reset nets as balanced trees, as for scan_en, made them slower. The levels sat at
the centres of half the die, repair put wire buffers between them, and recovery from the
synchronizer to the capture registers' falling edge fell to -2.8 ns. The resets keep placement's
buffering.

Repair then met a -21.4 ns setup miss at every reset pin. The placement constraints, still loaded
in the session, bounded the reset ports to 12.5 ns for the functional mode, and the test modes'
input delays of 20 ns now ran into that bound::

    Startpoint: corr_rst_n (input port clocked by clk_scan)
    Endpoint: u_part1 (rising edge-triggered flip-flop clocked by clk_scan)
      12.500   12.500   max_delay
             -21.370   slack (VIOLATED)

The tree step now removes those two exceptions before it reads the layout constraints.

What was not checked: these probes stopped before routing, and their figures use placement
parasitics.
