Route of the new core, to zero router markers
=============================================

Run ``route_new_core`` took the placement and tree of commit 5aa3dba (the core of 2,304 x
1,538.46 um, the pin order file, the calibrated wire estimates and the spine-edge strips) through
the route stage of commit 415cda9, the final stage, the views and the whole sign-off run, from a
checkout of 5aa3dba with that one script changed. Its RTL is that of 51c21f6; the fill-path change
of 77ebe98 came later and is not in this database.

Global routing and its repair
-----------------------------

The first route stopped in the repair inside incremental global routing::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (118, 52) usage=65535 limit=2800

The usage of 65535 is a count that wrapped below zero. The stage now repairs on the placement
estimates and routes the repaired placement again from scratch, which took 48 s. Global routing
had no overflow either time, but the repair did not pay on the global routes:

==========================  =================  =================  ===============
step                        slow setup WNS     slow setup TNS     slow hold WNS
==========================  =================  =================  ===============
after the tree (estimate)   -1.419 ns          -204.9 ns          +0.089 ns
global route                -1.232 ns          -295.7 ns          -0.225 ns
repair, placement estimate  -0.989 ns          -73.6 ns           (not printed)
repaired, global routes     -1.531 ns          -303.6 ns          -0.098 ns
routed, extracted (views)   -1.183 ns          -263.1 ns          -0.072 ns
==========================  =================  =================  ===============

Setup repaired on the placement estimates read 0.54 ns worse once routed globally. We did not find
the cause in this run; the buffers that the 30% slew margin added (711 in 587 nets) and the
legalizing after them are the first suspects.

Detailed routing and antennas
-----------------------------

The first detailed route reached zero markers in its 13th iteration, in about 1 h 23 min on 8
threads (31,104 markers after the first iteration, against 51,875 in run ``route_grt_repair``,
and 3,739 after the second, against 34,449). The antenna rounds then found 87 nets on the detailed
wires, repaired them and routed again (zero markers), found 5, and then none. The whole route stage
took 2 h 27 min.

Sign-off
--------

The whole sign-off run of this database judged lock from the checkout. Routing, antennas and LVS now
pass, so their pending rows were removed.

==========================================  =========================  =========================
item                                        route_grt_repair (51c21f6) route_new_core (5aa3dba)
==========================================  =========================  =========================
utilization                                 56.0%                      (own script below)
router markers, sign-off shorts             266, 41                    0, 0
antenna nets                                122                        0
LVS                                         25 shorts                  pass
slow setup WNS, endpoints, TNS              -1.134 ns, 1,014, 332.7 ns -1.1155 ns, 676, 149.5 ns
hold, worst                                 every item passes          fast -0.091 ns, 33 endpoints
slew pins over 0.9 ns at slow               810                        327
capacitance pins over at slow               0                          9
clock pin slew at typical (sign-off)        passes                     15 pins over 150 ps
==========================================  =========================  =========================

The worst setup path is the memory-test read of the odd bank (``capture_select[9]`` to
``mbist_rdata[33]``): one ``sg13g2_buf_1`` (place29762) drives 424 fF across the block with a
2.18 ns edge and 1.56 ns of delay. The same pin is the worst slew and capacitance miss. It is the
kind of net that a repair on the extracted database fixes by sizing, which this run did not have.
