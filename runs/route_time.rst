Time of the route stage
=======================

The route stage of the current flow (its scripts are unchanged from d8fe71d to 37e893d) was read in
a full build from a clean checkout, which ran on 10 threads (``Using 10 thread(s)`` in both logs).
The stage takes 2 h 53 min. About 6 min go to ``flow/route.tcl`` (repair and sizing on the
estimates, two global routes), from the stage's input digest to the last write of
``route_global.log``. The rest is ``flow/route_detail.tcl``, 16:38 to 19:25 by its log, and nearly
all of that is detailed routing.

Where the time goes
-------------------

Each detailed route's own total (``DRT-0267`` after ``Complete detail routing``), with its markers
and the antenna nets that ``check_antennas`` found after it:

=================================  ==========  ===========  ============  =====================
detailed route                     elapsed     CPU          end markers   antenna nets after it
=================================  ==========  ===========  ============  =====================
first route, 14 iterations         76.5 min    7 h 07 min   4             104
antenna round 1 (142 diodes)       48.7 min    2 h 29 min   12            7
antenna round 2 (8 diodes)         16.4 min    2 h 05 min   16            1
antenna round 3 (1 diode)          12.9 min    1 h 33 min   17            1
=================================  ==========  ===========  ============  =====================

Pin access adds 1.6 min to each route, and the three global routes of the session about 1 min each.

In the first route, iterations 0 to 2 take 29 of the 76 min and leave 33,425 of the 53,963
markers. The third iteration, the first to rip up every net in its window with marker costs, takes
them to 5,884::

    0th optimization 53963 00:10:59
    1st optimization 35780 00:09:54
    2nd optimization 33425 00:08:26
    3rd optimization 5884 00:07:01
    ...
    11th optimization 74 00:03:07
    12th guides 24 00:01:33
    14th stubborn 4 00:05:54

Metal2 holds 72% of the markers after iteration 0 and 85% after iteration 2, nearly all shorts
and spacing::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   8979      0    220      0    389      0    274
    Recheck             57      0   5046      0   2748      0   1510      0   1292
    Short                0     65  24855    131   5325      7   1987      7   1064

The trial below wrote the marker report of each iteration, which lists 19,866 markers after
iteration 1 where the log counts 35,780. Of those, 15,206 (and 13,376 of the 17,653 on Metal2) lie
in the spine between the banks' macros (x 914.6 to 1,469.3 um), which is 24% of the core's width.
There they gather in bands 20 to 40 um wide about 100 um apart (x 920 to 945, 1,020 to 1,045, 1,095
to 1,140, 1,195 to 1,240, 1,310 to 1,345 and 1,435 to 1,445 um), from the bottom of the core up to
about y 1,400 um. Four of them lie on the densest columns of the placement, where ``place.def``
holds 640 to 890 cells (filler aside) in a 10 um column below y 1,400 um, against 510 to 690 in most
of the spine and 120 to 270 in its two sparse strips (x 960 to 1,010 and 1,360 to 1,410 um). We did
not find what sets the two bands in the middle of the spine.

The antenna rounds spend their time in the last iterations. Round 1 reached 89 markers after
iteration 8 (18 min), and its guide and stubborn-tile iterations took another 31 min to reach 12.
Rounds 2 and 3 took 29 min together to mend 8 antenna nets, while their markers stayed at 16 to 20.
Those markers belong to one place: Metal2 wires of ``net2016``, ``net27753`` and ``net28656``
against the VSS via stacks (Via1 to Via5, x 1,459.1 to 1,461.0 um) where rows 343 to 346 end beside
the TopMetal1 strap at y 1,311 to 1,319 um. The repair round's notes name ``net28656`` at the same
stack in ``route_firm_tree``, and its reroute of the nets at markers is what clears them. Of the 731
row ends inside the core, 220 lie within 3 um of such a stack.

Global-route adjustments
------------------------

The sign-off tool's closing notes (ihp-sg13g2 at size) report that adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above took under half the detailed-routing time of a flat 0.2, and the flow's
comment held that 0.4 and 0.1 on Metal2 and Metal4 had left 28% more overflow on a first pass. We
checked both again on this one. Each trial read the base's sized database (``route_global.odb``),
routed it globally with the flow's settings and 30 congestion iterations, and printed the flow's
estimate on the global routes, as ``flow/route_detail.tcl`` prints it at *sized on global routes*.
They ran one at a time on 4 threads. The Metal2 capacity is the router's derated figure, and the
last column counts the gcells in which the guides of more nets cross than 90% of the 15 Metal2
tracks.

====================  ========  ========  ==========  ==========  ==========  ==========  ========
Metal2/3/4/5          Metal2    overflow  wirelength  slow setup  slow setup  fast hold   Metal2
                      capacity            (um)        WNS (ns)    TNS (ns)    WNS (ns)    guides
====================  ========  ========  ==========  ==========  ==========  ==========  ========
0.2/0.25/0.0/0.1      557,443   0         7,083,504   -0.677      -34.8       -0.276      13,885
0.3/0.25/0.0/0.1      469,636   0         7,118,762   -0.809      -50.1       -0.326      12,866
0.4/0.25/0.0/0.1      418,431   0         7,145,755   -0.794      -45.0       -0.477      11,993
0.4/0.4/0.1/0.1       418,431   0         7,478,186   -3.014      -917.7      -0.635      n/a
0.65/0.5/0.15/0.15    232,350   stopped   n/a         n/a         n/a         n/a         n/a
====================  ========  ========  ==========  ==========  ==========  ==========  ========

The first row is the flow's setting and gives the flow's own figures exactly. We stopped the last
trial after 19 of its 30 congestion iterations (8 min), while it was still removing overflow. Slow
hold went from -0.030 ns to -0.195 ns at 0.3 and to -0.411 ns at 0.4. The slew and capacitance
violators on the global routes were 147, 148, 180 and 516 in the order of the table.

On this floorplan every reserve that spreads Metal2 pays in setup and hold on the global routes.
The routes grow longer (by 0.5% at 0.3 and by 5.6% at 0.4, 0.4, 0.1 and 0.1), and we did not trace
which nets detour. A Metal2 reserve of 0.3 or 0.4 thins out the crowded Metal2 gcells by only 7 to
14%. We kept the adjustments and wrote the trials
into the comment above them.

Diodes on the global routes
---------------------------

On the sized database, ``repair_antennas`` on the global routes found the same 376 nets, and placed
the same 313 diodes and the same jumpers on 213 nets, with a ratio margin of 40 as with 20, so the
margin cannot buy diodes here. None of the 104 nets that broke the rule after the first detailed
route has a jumper among the guides kept in the stage's routed database (197 nets have one), and
every one of them carries a diode there, after the antenna rounds. 81 of their 115 violations are on
Metal4, with ratios up to 2.7 times the limit, which fits the detailed router moving Metal2 wires
onto Metal4 in iteration 3 (Metal4 wire from 1.07 to 1.16 m). We did not compare those nets' global
and detailed routes one by one.

Change
------

The antenna rounds on the detailed wires now stop once a round's route leaves no fewer markers
than the route before it (``detailed_route_num_drvs``), as well as when no net breaks the rule or
after three rounds. On the base run this stops after round 1, which left 12 markers against the
first route's 4, and drops rounds 2 and 3. The repair round after the stage then has 7 antenna nets
and 12 markers to mend, against 1 and 17. In the base log the two rounds' pin access, track
assignment and routes add up to 32.7 min, so the stage would have taken about 2 h 20 min instead of
2 h 53 min on the same 10 threads.

Trial
-----

Run ``route_antenna_stop`` ran ``flow/route_detail.tcl`` of 0d5166d on the base's
``route_global.odb``, since ``flow/route.tcl`` and the settings are unchanged, on 4 threads. Its
first detailed route also wrote a marker report after each iteration (``-drc_report_iter_step 1``),
which is its only difference from the committed script. The machine was shared, with a load
between 5 and 21 on its 15 cores. A first start without the reports was stopped after 18 min.

Every figure so far is the base's own: the estimates on the global routes, the 310 diodes on the
global routes, the marker count after each of the 15 iterations, and the 104 antenna nets after
the first route. The first route took 2 h 34 min on 4 threads, 2.0 times the base's 76.5 min on
10, for 8 h 05 min of CPU against 7 h 07 min.

=====================================  ==========================  ==========================
figure                                 base (10 threads)           route_antenna_stop (4)
=====================================  ==========================  ==========================
global-route overflow                  0                           0
sized on global routes, slow setup     -0.677 ns, TNS -34.8 ns     -0.677 ns, TNS -34.8 ns
buffered on global routes, slow setup  -0.882 ns, TNS -27.7 ns     -0.882 ns, TNS -27.7 ns
buffered on global routes, fast hold   -0.002 ns                   -0.002 ns
first detailed route                   76.5 min, 4 markers         153.9 min, 4 markers
antenna nets after it                  104                         104
antenna round 1                        48.7 min, 12 markers,       12 markers,
                                       7 antenna nets              7 antenna nets
antenna rounds 2 and 3                 32.7 min, 17 markers,       skipped by the rule
                                       1 antenna net
whole detailed route step              167 min                     3 h 58 min 44 s
=====================================  ==========================  ==========================

Round 1 of the trial inserted the base's 142 diodes, and its iterations left the base's markers,
ending at 12 with 7 antenna nets. The rule then stopped the rounds::

    route: antenna round 1 left 12 markers, the route before it 4

The step took 3 h 58 min 44 s on 4 threads (``/usr/bin/time``), which at the first route's ratio of
2.0 is about 2 h on 10 threads, against the base's 2 h 47 min. The trial wrote its ``route.odb``.

Not done
--------

- The repair round was not run on the trial's database. Whether it clears 12 markers and 7
  antenna nets as it cleared 17 and 1 (19.7 min in the base build) is not known.
- Iterations 1 and 2 of the first route (18 of its 76 min) lower the markers only from 53,963 to
  33,425. The router's iteration schedule can only be changed through its single-step interface,
  which we did not try.
- Four of the Metal2 bands in the spine follow the placement's densest columns, and this change
  does not touch the placement. Spreading those columns, or a reserve on Metal2 in the spine alone
  (``set_global_routing_region_adjustment``), are the next trials. Neither was run.
- No sign-off check was run.
