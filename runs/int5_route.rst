Detailed route of the fifth change
==================================

The fifth RTL change's line (run int5_final at 86c823c, RTL of f3fa21e) had been built through the
route stage's global part. Its tree stage ended at +0.050 ns and the global routes read -0.247 ns
after the stage's repair, but the cone audit's list was not empty and the tree estimate had no
margin, so by the rule of the specification's section Margin before routing no detailed route was
due. One was started all the same, as a measurement: the margin M rests on the gap between the
tree estimate and the extraction of route_firm_tree, whose flow has since changed (the detour
check, the spine keep-out, the tree's design repair), and no extraction of the current flow
existed to fit the estimates to. It is not a release candidate, and it did not get that far.

Two detailed routes ran side by side on the same placement, each with ``flow/route_detail.tcl``
from its commit:

==================  ==========  ============================================================
run                 commit      content
==================  ==========  ============================================================
int5_route          25953b2     int5_final's tree and global route, main's flow, 8 threads
int5_clock_routes   7c2b2bb     the tree of a4e0cb1 and the clock-first global routes of run
                                cts18_route_clocks_first (runs record *Clock nets on the global routes*), 5 threads
==================  ==========  ============================================================

int5_route
----------

The route stage's second session routes the sized placement globally again, buffers on those
routes, repairs hold and routes once more. Its own lines::

    sized on global routes: slow setup WNS -0.091 TNS -0.321, hold WNS -0.310 TNS -6.497 ns
    sized on global routes: fast setup WNS 1.952 TNS 0.000, hold WNS -0.365 TNS -29.775 ns
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    buffered on global routes: slow setup WNS -0.076 TNS -0.202, hold WNS 0.026 TNS 0.000 ns
    buffered on global routes: fast setup WNS 1.798 TNS 0.000, hold WNS -0.135 TNS -9.882 ns

The detailed router then converged far more slowly than on release 1.0's line. Markers after each
iteration, against route_firm_tree (the route of release 1.0, 10 threads):

=========  ===============  ==============  ==================
iteration  route_firm_tree  int5_route      int5_route minutes
=========  ===============  ==============  ==================
0          53,963           66,657          15.1
1          35,780           48,017          13.5
2          33,425           46,809          12.8
3          5,884            15,062          17.5
4          2,719            9,429           14.4
5          1,753            7,472           12.9
6          1,410            5,784           10.1
7          974              5,102           10.3
8          604              3,874           31.6
9          306              3,325           32.4
10         167              2,315 at 90%    stopped
=========  ===============  ==============  ==================

The minutes are the router's own elapsed time. After iteration 9 the markers were mostly on Metal2::

    Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing     1043      0     59     40      1
    Recheck              4      0      0      0      0
    Short             1713      1    293    126     45

The run was stopped in iteration 10, at 90% of it with 2,315 markers, about four hours after it
started, since the remaining iterations would have taken longer than the time left, and the
antenna rounds and the repair round were still to come. Nothing of it was extracted, and the fit
that it was started for was not made.

Why it routes slower
~~~~~~~~~~~~~~~~~~~~

The cells are not packed tighter. In 30 um bins of the tree's database, 52 bins hold cells over
80% of their area (route_firm_tree's line in the release build: 104), and the busiest bin has 371
pins (448). The wires are longer: the first global route reads 7.87 m against 7.08 m, Metal2 at
41.9% of its resource against 37.6% and Metal3 at 51.6% against 48.4%, and the detailed wires
6.61 m against 6.07 m. The fifth change sends both ways' lines and check codes north from each
bank, which is the largest new demand, and the spine's keep-out beside the macro rows moves the
spine's cells away from the bank edges. Which share each has was not measured, and the markers'
positions were not read, since the router writes them only when it ends.

int5_clock_routes
-----------------

The clock-first line started its detailed route 3.5 hours after int5_route, on 5 threads, and
was stopped with it. Its first iteration left 68,026 markers (int5_route: 66,657), and it was at
80% of the second with 53,588. The clock routes do not change the picture, which fits the cause
above: the crowding comes from the signal wires.

Not done
--------

* No extraction, repair round, sign-off or ECO ran on either route.
* The positions of the markers were not read, so the Metal2 crowding is not placed.
* The density figures come from a scratch script, not from the flow.
