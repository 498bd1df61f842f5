Route on the held tree
======================

Run ``route_firm_tree`` built the flow of d8fe71d from an empty build folder in a clean checkout
beside the locked limits, at 10 threads, through the views. It is the first routed run with the
RTL of a21c9e3 (store miss registered from ALN), the tree of 0a7ff8e (tree cells FIRM, buf_16
over wide tree nets, setup repair without buffering) and the route stage of 5008a06, bf3c0dc and
d8fe71d (setup repair without buffering, buffers and a hold repair on the global routes, in a
session of its own). The trials behind those changes are in runs record *Tree cells held, wide tree nets and repair without buffer chains*.

The first start, from bf3c0dc, stopped in the route stage with ``[ERROR EST-0104] inconsistent
parasitics state`` at the buffering on the global routes. The trial of that step had read its
database in a fresh session. d8fe71d splits the route stage into two sessions, and the second
start ran to the end. The placement and the tree were not built again, since their inputs had
not changed.

Stage by stage
--------------

The stages' own lines::

    cts: slow setup WNS -0.779 TNS -46.936, hold WNS 0.140 TNS 0.000 ns
    global route: slow setup WNS -2.047 TNS -78.355, hold WNS -0.084 TNS -0.183 ns
    global route: fast setup WNS 2.225 TNS 0.000, hold WNS -0.253 TNS -11.846 ns
    repaired on global routes: slow setup WNS -1.121 TNS -48.392, hold WNS 0.040 TNS 0.000 ns
    repaired on global routes: fast setup WNS 2.179 TNS 0.000, hold WNS -0.238 TNS -3.023 ns
    route: sizing round 3, 86 pins over a limit, 0 drivers sized up
    sized on global routes: slow setup WNS -0.677 TNS -34.820, hold WNS -0.030 TNS -0.030 ns
    buffered on global routes: slow setup WNS -0.882 TNS -27.690, hold WNS 0.181 TNS 0.000 ns
    buffered on global routes: fast setup WNS 2.202 TNS 0.000, hold WNS -0.002 TNS -0.002 ns
    views: dcu slow setup WNS -1.546 TNS -52.006, hold WNS 0.086 TNS 0.000 ns
    views: dcu fast setup WNS 2.152 TNS 0.000, hold WNS -0.074 TNS -0.180 ns

=============================  ==================  ==================
step (slow setup WNS / TNS,    route_sized         route_firm_tree
fast hold WNS, ns)             (b0104e3)           (d8fe71d)
=============================  ==================  ==================
after the tree (estimate)      -1.560 / -431.8     -0.779 / -46.9
global route                   -1.864 / -440.8     -2.047 / -78.4
repaired, global routes        -2.758 / -435.5     -1.121 / -48.4
sized, global routes           -2.702 / -404.8     -0.677 / -34.8
buffered, global routes        (no such step)      -0.882 / -27.7
views (flow extraction)        -3.460 / -504.3     -1.546 / -52.0
fast hold, views               -0.154              -0.074
slew and capacitance lines     126                 57
=============================  ==================  ==================

The slew lines at slow are our own count on the final database with the slow SPEF of the views,
which gave 126 on route_sized, the number that sign-off found there. Clock arrival at slow, from
the views, is 1.982 to 2.674 ns at the flops (mean 2.249 ns), against 2.141 to 2.903 ns in
route_sized, and the macros' mean is 1.510 ns.

Buffering on the global routes cost 0.2 ns of slow WNS while TNS fell. On the global routes of
the buffered database, the worst path runs from ``load_arb_index[11]`` through 22 levels of the
address-overlap compare into ``u_load0.ram_overlap``, and its launch clock arrives 0.315 ns after
its capture clock. Of the 249 failing endpoints there, 91 are ``lfb_data``, 42 ``repair_line``
and 61 lie in the lookup units.

Routing
-------

Detailed routing ended at 4 markers after 14 iterations in 1 h 16 min. The antenna rounds then
found 104 nets on the detailed wires, then 7, then 1, and each round routed again. Late in each
round the router ran on one thread, with CPU time equal to the elapsed time, for 7 minutes an
iteration at about 100 markers. The route stage took 2 h 53 min and ended at 17 markers (11 shorts
and 6 Metal2 spacing), most of them VSS against signal nets at x 1,455 to 1,461 um, y 1,306 to
1,320 um, and 1 net over the antenna rule. In route_sized, with 98, 9 and 0 antenna nets, the
stage ended at 1 marker. We did not find why the first antenna repair here placed 452 diodes.

Sign-off
--------

The first whole sign-off run (``--record``, lock judged) ended SIGNOFF FAIL, because the pending
row for LVS, written from the router's shorts before the run, matched nothing: LVS passed. With
that row removed, the second run ended::

    SIGNOFF OPEN dcu (not signed off): 24 passed; open: routing, antenna, drc, slack, electrical

==========================  ==========================  ==========================
item                        route_sized (b0104e3)       route_firm_tree (d8fe71d)
==========================  ==========================  ==========================
setup, func slow            -3.315 ns, 627 ep, 405.1    -1.437 ns, 128 ep, 19.3
hold, func fast             -0.213 ns, 44 ep            -0.043 ns, 2 ep
slew pins over 0.9 ns       124 slow, 14 typ            57 slow, 6 typ, 6 fast
capacitance pins            2                           0
gate-level runs             one run fails               pass
routing and DRC             pass                        1 Metal2 spacing (M2.b)
antenna                     pass                        1 net (ratio 219.76)
LVS, clocks, IR             pass                        pass
own clock-net slew          1.351 ns, fails             0.546 ns, passes
insertion delay, worst      2.945 ns                    2.716 ns
hold buffers                2.03%                       2.26%
==========================  ==========================  ==========================

The worst setup path is the one read on the global routes, ``load_arb_index[11]`` to
``u_load0.ram_overlap`` (``runs/paths/func_slow_setup.txt``). The hold misses are two paths from
``u_store_pipe.data`` to ``store_miss_data`` at the fast corner. The slew pins at typical and
fast are macro input pins (``A_BIST_BM``, ``A_DIN``), whose own limits are tighter than 0.9 ns.
``make signoff-own`` passed every script.

Not run or not checked
----------------------

- No repair ran on the routed wires of the base revision.
- The router markers were not repaired. A round that routes only the nets at markers again,
  with the clock wires held as in the ECO, is the obvious next step.
- The rise of the antenna repair's diode count was not diagnosed.
