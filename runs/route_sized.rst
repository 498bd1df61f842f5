Route with drivers sized on the global routes
=============================================

Run ``route_sized`` built commit b0104e3 from an empty build folder in a clean checkout beside the
locked limits, at 10 threads: synthesis, placement, the tree, the route stage, the final stage and
the views, then the whole sign-off run with ``--record`` and ``make signoff-own``. Its RTL holds the
fill-path change of 77ebe98 and the tree holds the leaf balance of 92a30a7, which no routed run had
before. The ECO revision was not run on it.

The commit answered three misses of run ``route_new_core``:

- slew, by sizing up the drivers of nets over the slew or capacitance limit on the global routes'
  parasitics, up to three rounds, without new cells;
- hold, by a 0.12 ns margin in the route stage's hold repair, against 0.03 ns;
- the clock pins over 150 ps at typical, by a buf_8 for every leaf cluster over 300 um in width plus
  height.

Stage by stage
--------------

The route stage's own lines::

    global route: slow setup WNS -1.864 TNS -440.847, hold WNS 0.027 TNS 0.000 ns
    global route: fast setup WNS 2.284 TNS 0.000, hold WNS -0.147 TNS -4.343 ns
    [INFO RSZ-0046] Found 1123 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 924 hold buffers.
    repaired on global routes: slow setup WNS -2.758 TNS -435.467, hold WNS -0.472 TNS -6.078 ns
    repaired on global routes: fast setup WNS 2.257 TNS 0.000, hold WNS -0.567 TNS -21.645 ns
    route: sizing round 1, 389 pins over a limit, 153 drivers sized up
    route: sizing round 2, 95 pins over a limit, 16 drivers sized up
    route: sizing round 3, 63 pins over a limit, 0 drivers sized up
    sized on global routes: slow setup WNS -2.702 TNS -404.812, hold WNS -0.324 TNS -2.204 ns

==========================  =================  =================  ===============
step                        slow setup WNS     slow setup TNS     fast hold WNS
==========================  =================  =================  ===============
placement                   -1.26 ns           -131.1 ns          (not printed)
after the tree (estimate)   -1.560 ns          -431.8 ns          +0.027 ns
global route                -1.864 ns          -440.8 ns          -0.147 ns
repaired, global routes     -2.758 ns          -435.5 ns          -0.567 ns
sized, global routes        -2.702 ns          -404.8 ns          -0.454 ns
sign-off (extracted)        -3.315 ns          -405.1 ns          -0.213 ns
==========================  =================  =================  ===============

The tree already read 0.14 ns worse than in route_new_core, with twice the TNS. Grouped by start
point, 379 of the failing paths began at the store pipe's MRG valid flops and ran through the load
allocation into the line-fill data, which led to the RTL change recorded in
runs record *Store miss registered ahead of the load allocation*. The repair after global routing again read worse on the global
routes than before it, now for hold as well: the 924 hold buffers of the larger margin were placed
by a legalization that moved cells up to 140.9 um, and hold at fast went from -0.147 to -0.567 ns.
We did not find why hold grew.

Detailed routing left 1 marker after 14 iterations, in 1 h 40 min on a shared machine. The antenna
rounds found 98 nets, then 9, then none, and the route stage ended at 1 Metal2 spacing marker
(VSS against net27449 at x 1,461 um, y 472 um).

Sign-off
--------

The sign-off run judged lock from the checkout and ended ``SIGNOFF FAIL dcu (not signed off): 25
passed; failed: gatesim, clocks; open: slack, electrical``. Clocks failed only because the pending
row of route_new_core, which listed 15 register clock pins over 150 ps, no longer matched anything;
that row is now removed, and the gate-level miss has a row of its own. A run of
``--only lock,clocks,gatesim,slack,electrical`` on the same build folder from a checkout of
a2f04f3, with the new rows, ended ``SIGNOFF PARTIAL``: lock and clocks pass, and gatesim, slack and
electrical are open.

==========================================  ==========================  ==========================
item                                        route_new_core (5aa3dba)    route_sized (b0104e3)
==========================================  ==========================  ==========================
slow setup WNS, endpoints, TNS              -1.1155 ns, 676, 149.5 ns   -3.315 ns, 627, 405.1 ns
hold at fast, endpoints                     -0.091 ns, 33               -0.213 ns, 44
slew pins over 0.9 ns at slow               327                         124
capacitance pins over at slow               9                           2
register clock pins over 150 ps, typical    15                          0 (clocks pass)
routing, antennas, DRC, LVS                 pass                        pass
gate-level runs                             pass                        ecc_errors fails once
hold buffers (own script)                   0.52%                       2.03%
clock-net slew (own script), slow           0.524 ns, pass              1.351 ns, 8 pins over
insertion delay, worst (own script)         2.888 ns                    2.945 ns
utilization (own script)                    53.7%                       54.2%
==========================================  ==========================  ==========================

The worst setup path, ``u_fill.valid[1]`` to ``u_arbiter.taken_before_load0[1]``, spends 5.4 ns in
a chain of 37 ``sg13g2_buf_1`` rebuffers (rebuffer42884 to rebuffer42920) that the route stage's
setup repair strung on one net. The logic itself is about 3 ns. Such chains are a known habit of the
repair, and removing them after each repair is the next fix.

The gate-level run ``ecc_errors`` from the second random start fails on the final netlist::

    ERROR cycle 55777 evict: line e6001a5 word 0 is poisoned but evict_poison is 0

The same start passes on the synthesized netlist, every other gate-level run passes on both, and
equivalence passes. The cause was not found.

The own clock-slew script fails at every corner: eight level-1 buffers below
``clk_gate_driver39736`` see up to 1.351 ns at slow on the net from the gate's driver, which has no
span limit above level 1. Sign-off's own clock checks, which read the register clock pins, pass.

Rebuffer chains, judged after the tree
--------------------------------------

We tried the removal of such chains on the tree database of trial rtl_store_miss (RTL of
a21c9e3), in a scratch script that was not committed: every ``sg13g2_buf`` named ``rebuffer*``
whose output drives only the next such buffer, in chains of four or more, went out with
``remove_buffers``, and setup was repaired again on the placement estimates::

    before: slow setup WNS -1.358 TNS -222.519, hold WNS 0.078
    trial: 127 rebuffers in chains of four or more
    chains removed: slow setup WNS -1.078 TNS -266.824, hold WNS 0.078
    repaired again: slow setup WNS -0.800 TNS -133.205, hold WNS 0.078

==========================================  ==========================  ==========================
order after the second setup repair         unlegalized                 after hold repair and
                                                                        legalization
==========================================  ==========================  ==========================
39 new chain buffers removed again          -                           -0.979 ns, TNS -199.5 ns
kept                                        -0.800 ns, TNS -133.2 ns    -1.601 ns, TNS -154.2 ns
==========================================  ==========================  ==========================

Both orders beat the start in TNS, but the legalization, which moved cells up to 33.1 um, cost
0.18 to 0.80 ns of WNS, and the two orders disagree on it. The removal is therefore not yet in the
flow. It needs a run through global routing before it is judged.

What stays open
---------------

- Setup, now the fourth attempt that missed; route_new_core keeps the best figure.
- Hold at every corner, worse than before the larger margin.
- 124 slew pins and 2 capacitance pins, on nets whose driver has no larger size or is a flop.
- The gate-level miss above, and the clock-net slew of one gate's level-1 net.
- The route stage's one Metal2 spacing marker. Sign-off's DRC and routing checks pass on this database.
