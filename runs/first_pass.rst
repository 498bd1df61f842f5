First pass to GDS
=================

Commit 540e78f went from synthesis to GDS in one run, with the tree, a bounded detailed route
and the whole sign-off run on the result. It is the first routed database of the block, and it
is dirty.

What the tools said
-------------------

Global routing of the treed database (layer adjustments 0.8, 0.2, 0.25, 0.0 and 0.1)::

    Total          2423744        969376           39.99%            18 / 11 / 16678
    global route: slow setup WNS -8.486 TNS -3419.937, hold WNS -1.126 TNS -40.973 ns

Detailed routing ran one iteration on ten threads in 37 minutes and ended with 51,237
violations (115,968 before its repair pass). With eight iterations the first one alone took 20 minutes with 45,000 markers at 60%,
so that run was stopped. A first attempt that added diodes before detailed routing sent the
incremental reroute of 505 nets into more than an hour without an end, and was stopped as well.
The antenna check after routing found 402 nets.

The whole sign-off run of the routed database ended in 29 minutes on ten cores with SIGNOFF
FAIL, and its figures are recorded in runs/signoff.csv::

    OPEN  routing      4 of 18 items passed     Short/Metal2 10573, Metal_Spacing/Metal2 7407, Short/Metal4 5495
    OPEN  slack        31 of 39 items passed    setup slow -6.365 ns, 2148 of 13680 endpoints; hold fast -1.133 ns
    FAIL  electrical   7 of 19 items passed     2550 pins over 0.9 ns slew at slow, worst 5.522 ns
    FAIL  clocks       12 of 16 items passed    port-register skew 0.813 ns; clock slew 391 ps at typical
    OPEN  lvs          11 of 12 items passed    2037 shorts
    OPEN  drc          3 of 15 items passed     M2.b 5455, M4.b 1786, M5.b 765, M4.e 531
    OPEN  antenna      0 of 1 items passed      402 nets
    OPEN  gatesim      0 of 24 items passed     mbist_ready check at cycle 0 on the synthesized netlist
    PASS  equiv, crossings, grid, ir, power, parasitics, macros, placement, sdc, constrained, exceptions,
          bench, coverage, mutants, rtl, structure, size, corners
    power 108.0 mW (macros 41.8 mW), static drop 2.94 mV (0.25%)

Power, IR and parasitics pass their checks but are reported as failed, because signoff/pending
still listed them as open. Their rows were removed after the run.

The own scripts on the final netlist: the scan shift simulation passed (8 chains, 5,622 flops)
and the four-state simulation passed (17 control outputs). Insertion delay failed, with a clk
mean of 3.970 ns and a worst sink at 9.798 ns at the slow corner, so make stopped before the
clock slew, hold-buffer and outline scripts.

Diagnosis
---------

Every timing, slew, skew and LVS miss above follows from the routing. Nets that global routing
sent over the macros, where no vertical track exists, were left shorted or detoured by the single
detailed iteration, and the clock nets are among them. The static drop passes on the grid
without row straps.

The cause stays the floorplan, as the global route record says. We also tried the floorplan
turned by 90 degrees (macros in north-south columns, channels running to the bands, tag and ECC
columns against the data columns, Metal5 free over the columns) on the same netlist. It placed
cleanly, but its placed setup was -1.80 ns (against -0.16) and its global route ended at 47,983
overflow, worse than the rows (22,257 on the same fan-out), mostly on Metal4 and Metal3 in the
narrow channels. It was not adopted.

What was not done
-----------------

Diodes, more detailed
iterations and any repair after routing were not run. The ECO revision was not started.
