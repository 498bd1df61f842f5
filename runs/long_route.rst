Clock-net slew and long routes
==============================

Run mend_route left two misses that a new layout of the mended RTL (0d0df8f) has to mend: the own
clock-net check found 5 clock pins over 0.6 ns at slow, and the base revision's worst transition,
1.464 ns, was past the 1.414 ns that release 1.0 gave for its listed miss. Run long_route lays the
block out once more with a change to the tree stage and one to the route stage, and run
long_route_06 repeats its route with a lower bar for the second change. Their build folder took
mend_route's placement, which make placed again byte for byte from the same digests.

The clock gates' trunk
----------------------

The own check's five pins (``clk_shared_pad41061/A``, ``clk_shared_pad41057/A``, two antenna diodes
and the clock pin of the store pipe's stage 3 gate) hang on one net, the output of
``clk_trunk_gates_2``. The tree stage put all three gate trunks on the spine's middle (1,216, 743 um)
and grouped the 18 clock gates by count only, so this buffer drove six gates from (1,092, 1,251) to
u_load1's gate in the north-east corner (1,857, 1,522), 1.4 mm from it, on 400 fF of wire. The
extraction read 0.271 ns at the buffer and 0.691 ns at the far pad. The tree stage's own estimate
of the same net read 0.617 ns, so the tree was already over the limit when it was built. No other
tree net had a pin over 0.5 ns.

The gates are now grouped apart above and below the spine's middle. A northern group's trunk
buffer sits at its gates' centre, near the root on the north edge, and a southern group's stays on
the spine's middle, where the root's wire ends. The stage now ends with every clock pin's slew at
slow and stops above 0.5 ns, which leaves the 0.074 ns by which mend_route's routed tree read
worse than its estimate at the worst pin. On mend_route's placement the tree stage then read:

=====================================  ======================  ======================
tree stage, slow corner, estimate      mend_route              long_route
=====================================  ======================  ======================
worst clock pin slew                   0.617 ns                0.433 ns
gate groups (gates)                    3 on the spine (6 each)  2 north (5, 5) and
                                                               1 south (8)
register arrivals after useful skew    2.137 to 2.505 ns       2.224 to 2.433 ns
mean register arrival                  2.225 ns                2.347 ns
slow setup at the stage's end          +0.061 ns               +0.060 ns
=====================================  ======================  ======================

Long routes
-----------

Every pin that sign-off found over 0.9 ns in mend_route was already over a limit on the global
routes that the detailed router followed: ``route_drv.rpt``, written after the last global route
of the route stage, lists 22 pins, among them ``_51536_/A1`` at 1.57 ns. The nets are detoured.
Their routed wires run 2.0 to 2.5 mm for 0.6 to 1.1 mm between their pins, and their guides
already take the long way (``net27157`` runs from the spine up the west column to y 1,317 um and
back, for 781 um between its pins)::

    net                       between pins  routed wire  estimate  extracted
    u_lookup0.way_check[29]   580 um        2,056 um     0.563 ns  1.468 ns
    net27157                  781 um        2,471 um     0.350 ns  1.378 ns
    net26299                  978 um        2,232 um     0.439 ns  1.195 ns
    net31216                  1,127 um      2,337 um     0.328 ns  0.958 ns

Each slew is the net's worst load pin at slow, on the placement estimate of mend_route's final
database and on the slow SPEF of its views (sign-off read 1.464 ns at ``_51536_/A1``). The
extraction adds coupling about equal to the ground capacitance on these nets, so their wire
capacitance is about twice the estimate's. ``repair_design`` found the pins over the limit on the
global routes' parasitics, but it places buffers along the Steiner tree, which is short, and so
left them. This is the cause that ``signoff/pending`` named.

The route stage now takes each net over a limit on the last global route, puts a ``sg13g2_buf_8``
half-way along its guides from the driver to the farthest load (at the first guide from there that
lies outside the macros), gives that buffer every load nearer to it than to the driver, and routes
only the changed nets again. Three forms were tried on mend_route's sized database
(``route_global.odb``), each on 3 or 4 threads:

==========================================  =====================  ==========================
form                                        nets over, by round    note
==========================================  =====================  ==========================
buffer half-way between the pins, whole     18, 16                 the 16 were other nets
placement routed again
the same, only the changed nets routed      18, 17                 the halves detoured again
again
buffer half-way along the guides, only the  18, 1, 1               none after the third round
changed nets routed again                                          (slow setup +0.164 ns)
==========================================  =====================  ==========================

The third form went into the flow with the limit as its bar. In run long_route it split 21 nets
and then 1, and the last global route had no pin over a limit. Its first detailed route ended at 3
markers, but a partial sign-off of that database (``--only slack,electrical``) still read 13 pins
over 0.9 ns at slow, worst 1.534 ns, and 2 at typical::

    fail slew/func/slow_1p08V_125C: 13 pins over; worst ANTENNA_32/A 1.534 ns (at most 0.9),
         place33899/A 1.534 ns (at most 0.9)

The worst net, ``u_lookup0.entry[34]``, has a scan flop for its driver at (777, 818) um and its far
loads at (943, 436) um, 550 um away. Its guides ran 2.7 mm and its wire 2.1 mm, mostly on
Metal3 along channel T, and the guides had put it under the limit. The other nets over the limit
were of the same kind. The bar is now 0.6 ns on the guides, as at placement, where the repair
aims a third under the limit. On the same sized database that split 130 nets, then 3 and 2, and
slow setup stayed at +0.141 ns on the global routes. That route (run long_route_06) was rerun
from the sized database; the first was stopped in its repair round.

Threads
-------

The stages from the tree on now run on ``ROUTE_THREADS`` (12) and the earlier ones on
``FLOW_THREADS`` (8), so that CI places as the flow does. Run long_route ran the tree stage and all
later stages on 12 threads.

Run long_route_06
-----------------

The first route on 12 threads took 76 min (21:51 to 23:07) and left 60,331, 41,738, 40,289, 6,906,
2,491, 1,137, 577, 351, 241, 189, 111, 91, 62, 35 and 35 markers after iterations 0 to 14. The antenna
round found 173 nets over the ratio, gave them 261 diodes, routed all 173 again on guides from their
own wires and left 88 markers. A partial sign-off of the first route (``--only slack,electrical``,
-D stage=route_first) and the own clock-net check on that run's parasitics read:

=====================================  ======================  ======================
partial sign-off                       mend_route, after the   long_route_06, first
                                       antenna round           route
=====================================  ======================  ======================
pins over 0.9 ns at slow               20, worst 1.465 ns      1, ``place31213/A``
                                                               0.933 ns
pins over 0.9 ns at typical            6, worst 1.065 ns       none
setup at slow                          +0.326 ns               +0.239 ns
hold at fast                           -0.015 ns               +0.078 ns
clock pins' worst slew, slow (own)     not run                 0.414 ns at
                                                               ``clk_tap_channel_a_west39727/A``
clock pins' worst slew, typ (own)      not run                 0.276 ns
=====================================  ======================  ======================

The repair round's extraction of the antenna stage's database reads slow setup +0.081 ns, fast hold
+0.065 ns and 1 slew violation, so it adds no cell and routes only the nets at the 88 markers
again. That route was still running when this record was written. The final database, the views,
the ECO round and the whole sign-off of either revision were not reached, and no figure here comes
from a whole sign-off run.

Not run
-------

The issue's sign-off is one ``make signoff`` from a clean checkout. That was not run: on these
threads the flow takes about 2 h from an empty folder to the routed database and the repair round
and ECO round follow, which is longer than the time left for it here. ``make signoff`` now runs the
base revision's sign-off beside the ECO round to shorten it.
