The spine takes the east column
===============================

The frozen RTL's detailed route crowds in the spine, mostly Metal2 shorts and spacing at channel
T's height (runs record *Where the detailed route crowds*). We read what crosses the spine there on the global route
of run det19_a, found the east column beside the odd bank nearly unused, and moved the odd bank to
the core's east edge, so that the spine gains the column's 60 um. Two placement fixes that the move
called for were kept with it. Four other flow changes were tried beside it and were not kept, and a
fifth, which thins the crossing at channel T's height, is the next candidate.

Runs
----

Every run starts from the synthesized netlist of the frozen RTL (7029918). The first five change one
thing in the flow of main at c4a56d4, which is that of det19_a, and the last three build on the
kept changes of 32c7084. A star marks a scratch copy of the flow.
The route stage ran as ``flow/route.tcl`` with the detour check's failure let pass, so that the
global route could be read, and then ``flow/route_detail.tcl``.

==================  ==========  ================================================================
run                 commit      content
==================  ==========  ================================================================
det19_a             16a5f2e     the reference: main's flow (run of runs record *The even bank's channel T mouth*)
density_50          c4a56d4*    global placement density 0.50 in place of 0.55, 4 threads
routability_grt     c4a56d4*    routability-driven global placement on the global router's
                                congestion (``-routability_use_grt``), density 0.55 and 0.50
routability_rudy    c4a56d4*    routability-driven global placement on its own wire-density
                                estimate, density 0.55, 4 threads
strap_151           c4a56d4*    TopMetal1 straps at a pitch of 151.2 um in place of 75.6 um, so that
                                half the via stacks from the Metal1 rails go, 4 threads
east_flush          0dadd27     the odd bank at the core's east edge and no east column, 4 threads to
                                the global route, then ``flow/route_detail.tcl`` on 8 threads
east_flush_exits    32c7084     as east_flush, with the odd bank's channel nets led out by the spine
                                in placement's routed box and no half-density strips at the odd
                                bank's east ends, 4 threads (the column exits in the table below)
band_40             32c7084*    as east_flush_exits, with a blockage of 40% maximum density over the
                                spine at channel T's height during global placement, 4 threads
band_80             32c7084*    the same at 80%, 4 threads to the global route, then
                                ``flow/route_detail.tcl`` on 8 threads
==================  ==========  ================================================================

east_flush ran from a scratch copy that changed only the column's width. Its commit, 0dadd27, also
removes the column's now empty row loop and closes exit mouths outside the core, and gives the
same floorplan database (DEF compared).

What crosses channel T's height
-------------------------------

On det19_a's global route we counted the guides on Metal2 and Metal4 that run north-south through
the line y = 700 um in the spine and are longer than three gcells (a scratch openroad script). Per
50 um of the spine's width they number 46 to 70 on Metal2 and 79 to 102 on Metal4, which has 104
tracks there, so Metal4 is full across the spine at that height, as the spine_metal2 trial had
shown. Of the 1,585 such crossings, 1,048 are nets driven by placement buffers. Traced back through
buffers to the logic that drives them, they come from the whole design: synthesized logic in the
spine (593), in the bands (267), in bank 0 (96) and the west column (59), the fill beat register
(83), both banks' lines (103), the victim line (50), the tag entries (76) and the store pipeline's
old line (35). No single unit dominates.

The markers of det19_a after iteration 1 say the same. Of the 13,130 in the spine, 9,383 are
Metal2 shorts and spacing between two signal nets and 1,596 Metal2 spacing on one net, while only
675 involve a supply net. The crowding comes from signal wiring and pin access, not from the supply
via stacks.

The east column beside the odd bank held 8 long north-south guides at the same height, and about
22 long east-west guides crossed into it over the whole height of the stack. Its 60 um of Metal2
and Metal4 tracks were almost unused while the spine's were full.

Results
-------

Figures are the stages' own. The global-route rows come from ``flow/route.tcl``, the buffered rows
from ``flow/route_detail.tcl`` ahead of its detailed route, and the markers from the detailed
router's count after each iteration. det19_a's detailed route ran on 6 threads, the others on 4
(strap_151, east_flush_exits) and 8 (east_flush).

======================================  ==========  ==========  ==========  ==========
figure                                  det19_a     strap_151   east_flush  exits
======================================  ==========  ==========  ==========  ==========
placed half-perimeter wirelength        5.78 m      5.78 m      5.53 m      5.54 m
placed worst slack (slow)               +0.101 ns   +0.101 ns   +0.120 ns   +0.335 ns
tree stage slow WNS (ns)                +0.077      +0.077      +0.068      +0.082
tree stage fast hold (ns)               +0.030      +0.030      +0.028      +0.029
first global route                      7.86 m      7.67 m      7.36 m      7.37 m
detour check                            FAIL, 1     PASS        PASS        PASS
nets over 3 times                       118         112         119         116
their wire beyond half-perimeter        21.3 mm     9.9 mm      8.8 mm      8.9 mm
first-pass overflow                     3,998       3,633       2,409       2,252
unrepaired slow WNS (ns)                +0.081      +0.039      +0.183      +0.194
unrepaired fast hold (ns)               -0.031      -0.031      -0.002      -0.017
stage's repair, slow WNS (ns)           -0.083      +0.165      +0.032      +0.140
stage's repair, fast hold (ns)          +0.020      +0.020      +0.044      +0.062
pins over a limit before sizing         61          25          5           29
buffered on global routes, slow (ns)    -0.013      +0.166      -0.049      +0.138
buffered on global routes, hold (ns)    +0.052      +0.052      +0.045      +0.064
markers after iteration 0               73,337      71,127      65,038      64,394
markers after iteration 1               55,129      not run     46,673      not run
======================================  ==========  ==========  ==========  ==========

east_flush_exits was stopped after iteration 0 of its detailed route, whose count is within 1% of
east_flush's. Its placement, tree and global routes are better on timing, and its two changes
answer faults that the review of the move found (design review R28 and R29), so they are kept
(32c7084). Its later iterations were not routed.

Detailed route of east_flush
----------------------------

``flow/route_detail.tcl`` (the same at c4a56d4 and 0dadd27), with a marker report after each
iteration added, ran on 8 threads from east_flush's global route. Markers after each iteration, against the routes of the fifth
change's line (int5_route, 8 threads) and of release 1.0 (route_firm_tree, 10 threads), with the
router's own minutes:

=========  ===============  ==============  ==============  ==================
iteration  route_firm_tree  int5_route      east_flush      east_flush minutes
=========  ===============  ==============  ==============  ==================
0          53,963           66,657          65,038          22.4
1          35,780           48,017          46,673          20.5
2          33,425           46,809          45,127          20.4
3          5,884            15,062          15,822          18.4
4          2,719            9,429           11,304          16.8
5          1,753            7,472           9,369           12.2
6          1,410            5,784           8,669           12.9
7          974              5,102           8,004           13.3
8          604              3,874           7,327           34.5
=========  ===============  ==============  ==============  ==================

The first iterations improve on both earlier lines of the new RTL, but from iteration 3 on
east_flush falls more slowly than int5_route, and after iteration 8 it holds 7,327 markers against
3,874. The run was stopped there to free its threads. By iteration 4 the bands and the spine beside the
macro rows are nearly clean, and 72% of the markers lie in the spine at channel T's height
(``make route-markers``)::

    11304 markers in build/dcu/route_drc.rpt-4.rpt
    region                                markers   Metal1  Metal2  Metal3  Metal4  Metal5
    spine, channel T                         8097        0    5534    1370     836     353
    spine, beside the macro rows             3034        0    2204     415     301     114

.. figure:: ../doc/images/markers_east_flush_iter4.png

   Markers of east_flush after iteration 4, on a 10 um grid, darker where more, macro rows grey.

They form a band across the spine between the two banks' channel T mouths. There every layer is
loaded on the global route. At the spine's centre line (x 1,220 um) 84 to 97 long east-west guides
on Metal5 and 63 to 70 on Metal3 cross each 50 um between y 650 and 850 um, against 35 to 66 and
46 to 71 at the heights of channels A and B, while Metal4 north-south is full as before. The east-west nets
there are mostly the spine's own logic, which the lookup units gather at channel T's height
between the lines of channels A, B and T (the cells in x 1,050 to 1,350 um and y 650 to 850 um
cover 60% of that area in east_flush and 63% in det19_a). The next step must thin that crossing,
either by spreading the lookups' logic over more of the spine's height or by fewer lines into it.

Thinning the crossing at channel T's height
-------------------------------------------

Two scratch trials on east_flush_exits's flow (32c7084) put a partial placement blockage over the
spine's whole width from y 640 to 860 um during global placement only, and removed it before
legalizing, since the detailed placer treats a partial blockage as a full one. The global placer
reads a blockage of maximum density D as a fixed fill of the rest of its area and spreads the cells
over what is left at its own target, so the band ends near D times 0.55:

======================================  ================  ==========  ==========
figure                                  east_flush_exits  band_40     band_80
======================================  ================  ==========  ==========
blockage's maximum density              none              40%         80%
cells in the band after global place    51%               20%         41%
cells in the band after the tree        56%               not run     47%
global placer's half-perimeter          5.07 m            5.63 m      5.19 m
placed half-perimeter wirelength        5.54 m            not run     5.66 m
placed worst slack (slow)               +0.335 ns         not run     +0.037 ns
tree stage slow WNS / fast hold (ns)    +0.082 / +0.029   not run     +0.074 / +0.027
first global route                      7.37 m            not run     7.49 m
nets over 3 times / wire beyond         116 / 8.9 mm      not run     106 / 12.6 mm
first-pass overflow                     2,252             not run     1,466
unrepaired slow WNS / fast hold (ns)    +0.194 / -0.017   not run     +0.126 / -0.029
stage's repair, slow / fast hold (ns)   +0.140 / +0.062   not run     +0.189 / +0.054
======================================  ================  ==========  ==========

band_40 emptied the band and cost 11% of the global placer's wire, so it was stopped there.
band_80 brings the band from 56% to 47% after the tree for 2% more placed wire, passes the detour
check and has the lowest first-pass overflow of all the runs here, but its placed slack falls from
+0.335 to +0.037 ns. Its buffered global routes read +0.155 ns and fast hold +0.054 ns, and its
detailed route (``flow/route_detail.tcl`` with a report after each iteration, 8 threads) left:

=========  ==============  ==============  ==============
iteration  int5_route      east_flush      band_80
=========  ==============  ==============  ==============
0          66,657          65,038          62,759
1          48,017          46,673          43,059
2          46,809          45,127          42,777
3          15,062          15,822          11,286
4          9,429           11,304          5,665
=========  ==============  ==============  ==============

After iteration 3 its report places 5,927 markers in the spine at channel T's height against
8,072 in east_flush's, and 3,483 beside the macro rows against 4,830. The band is still the
densest part, but thinner. After iteration 4 it holds half of east_flush's markers (5,665 against
11,304). The run was stopped there when the work had to land.

The band in the flow
--------------------

The band went into ``flow/place.tcl`` at 7098599. Its width is the spine's, read from the macros,
and its height stays band_80's (die y 640 to 860 um), which spans channel T and the markers' band
of east_flush. The placement stops with FLW-0041 if the band no longer spans channel T (a copy with
the top at 800 um stopped there). Run band_flow is ``make cts`` of 7098599 on 4 threads, then
``flow/route.tcl`` on 4 threads. Its placed, tree and global-route databases are byte for byte
band_80's, so its detailed route is band_80's global route taken through ``flow/route_detail.tcl``
(with a report after each iteration) on 8 threads.

A first form of the band read the die's outline through ``getDieArea``, and placement then
stopped right after the scan stitching with ``invalid command name "flow/stitch.tcl"``. Reading
only the macros' boxes cured it. The cause was not traced.

Markers after each iteration, with the router's own minutes for band_flow:

=========  ===============  ==============  ==============  ==============  ========
iteration  route_firm_tree  int5_route      east_flush      band_flow       minutes
=========  ===============  ==============  ==============  ==============  ========
0          53,963           66,657          65,038          62,759          17.5
1          35,780           48,017          46,673          43,059          15.3
2          33,425           46,809          45,127          42,777          16.0
3          5,884            15,062          15,822          11,286          18.0
4          2,719            9,429           11,304          5,665           11.4
5          1,753            7,472           9,369           4,027           8.5
6          1,410            5,784           8,669           3,111           9.7
7          974              5,102           8,004           2,767           8.9
8          604              3,874           7,327           2,330           21.7
9                                                           1,700           28.3
10                                                          964             22.9
11                                                          885             22.8
12                                                          637             23.7
13                                                          553             23.5
14                                                          523             37.3
=========  ===============  ==============  ==============  ==============  ========

band_flow falls faster than east_flush from iteration 3 on and than int5_route from iteration 4
on, but more slowly than release 1.0's route. From iteration 8 the router's CPU time is about its
elapsed time, so a single worker sets the pace. After iteration 13, 387 of the 553 markers lie in
two 50 um tiles at x 1,150 to 1,250 um and y 750 to 800 um (die), and 534 in the spine at channel
T's height, 463 of them on Metal2::

    553 markers in route_drc.rpt-13.rpt
    region                                markers   Metal1  Metal2  Metal3  Metal4  Metal5
    spine, channel T                          534        0     463      33      26      12
    spine, beside the macro rows               18        0      17       0       1       0
    odd bank, channel T                         1        0       1       0       0       0

.. figure:: ../doc/images/markers_band_flow_iter13.png

   Markers of band_flow after iteration 13, on a 10 um grid, darker where more, macro rows grey.

The hot spot holds 223 cells on the global-route database, most of them buffers (53 buf_2, 24
buf_1, 20 buf_4 and 12 buf_8) and compare gates (18 xnor2, 9 xor2). Their named nets are mostly
the tag macros' write mask (31 pins) and write data, the store event line and the pending store
write's entry. The write mask and data of each bank's tag macro are selected between the
memory-test bus and the function's own (``dcu.sv``), and those selects and their buffers stand
here, between the two tag macros that face channel T from each side of the spine. The band's
80% brings the spine's average down, but this tile still holds 57% cell area after the tree (a
scratch openroad script), as much as the spine at y 550 to 600 um outside the band. The next step
is to spread that tile, by placing each bank's tag write selects beside its own tag macro or by a
denser partial blockage over the tile alone.

Iteration 14, the stage's last, left 523 markers, 519 of them in the spine at channel T's
height and 382 in the same two tiles. The antenna check then found 160 nets (168 pins) over the
ratio, and the first antenna round placed 598 diodes and routed again. That route was still
running when the work had to land, so the route stage did not end, and the repair round, the
extraction and sign-off of band_flow were not reached. With the hot spot left as it is, each of
the antenna round's iterations would again wait on one worker.

Reserve over the spine's centre
-------------------------------

band_flow's last markers sat where the east-west lines of both channel T mouths cross the spine's
centre. We counted the global route guides of that run's database in 50 um tiles (a scratch
openroad script; a guide is a gcell wide, so the figures read high and only compare tiles). At
channel T's height Metal3 read 101 to 114% of its track length and Metal5 84 to 95% across the
spine's centre, against 40 to 90% on Metal3 in the rest of the spine, while Metal2 read 110 to 150%
everywhere in the spine. The horizontal layers were full there, so the router's wrong-way jogs and
pin access on Metal2 met the north-south traffic.

``flow/route_common.tcl`` now reserves more of the horizontal layers over the spine's centre, 150 um
clear of each bank and from 20 um below to 20 um above channel T's mouth (x 1,064.56 to 1,379.28 um,
y 703.46 to 853.46 um die), so that the global router sends lines round the box. A first form that
reserved half of Metal2 and Metal3 there failed the route stage's detour check::

    route_detours: FAIL 6 nets route over 5.0 times their half-perimeter and longer than 1500.0 um
    route_detours: FAIL the detoured nets driven from spine middle run 48999 um beyond their
    half-perimeters, more than 40000

With 0.45 on Metal3 and 0.35 on Metal5, and Metal2 left at its layer reserve, the check passed with
104 nets over three times their half-perimeter and 8,900 um beyond them, against 106 nets and
12,594 um without the reserve. In the box Metal3 then read 66 to 80% and Metal5 58 to 64%, and the
rows just below and above it rose (Metal3 117% at y 650 um). After the stage's repair the global
routes read +0.101 ns at slow and +0.054 ns fast hold, against +0.189 and +0.054 ns.

Run centre_reserve is band_flow's tree database (the frozen RTL of 7029918, flow of 7098599) taken
through ``flow/route.tcl`` with the reserve on 4 threads and ``flow/route_detail.tcl`` on 8 threads,
with a report after each iteration. Markers after each iteration, with band_flow's for the same
tree database:

=========  ==============  ==============
iteration  band_flow       centre_reserve
=========  ==============  ==============
0          62,759          62,579
1          43,059          42,693
2          42,777          41,817
3          11,286          8,264
4          5,665           3,724
5          4,027           2,054
6          3,111           1,289
7          2,767           1,103
=========  ==============  ==============

centre_reserve reached after iteration 5 what band_flow reached after iteration 8, and iteration 7
took 15 minutes. Of its 1,103 markers after iteration 7, 1,078 lie in the spine at channel T's
height and beside the macro rows just below it, 938 of them on Metal2. The densest tiles are
now at the spine's ends of channel T (x 1,400 and 950 um, y 750 um die, 162 and 106 markers) and
under the box (x 1,150 to 1,250 um, y 600 to 700 um, 108 and 82). The old hot spot at x 1,150 to
1,250 um, y 750 to 800 um holds no tile among the ten densest. The route was stopped after
iteration 7 to free the cores for the flow of the mended RTL, since it was a measurement on the old
netlist.

.. figure:: ../doc/images/markers_centre_reserve_iter7.png

   Markers of centre_reserve after iteration 7, on a 10 um grid, darker where more, macro rows grey.

The mended RTL's route
~~~~~~~~~~~~~~~~~~~~~~

Run mend_flow is ``make cts`` of the mended RTL (0d0df8f) with the flow of 1586e70 on 4 threads,
``flow/route.tcl`` on 4 threads and ``flow/route_detail.tcl`` on 8 threads. The detour check passed
with 91 nets over three times their half-perimeter, and after the stage's repair the global routes
read +0.231 ns at slow and +0.042 ns fast hold, and after buffering +0.164 and +0.049 ns. Its markers
after each iteration, beside the two runs above:

=========  =========  ==============  =========  =========
iteration  band_flow  centre_reserve  mend_flow  minutes
=========  =========  ==============  =========  =========
0          62,759     62,579          61,130     20.4
1          43,059     42,693          42,425     19.0
2          42,777     41,817          41,392     19.3
3          11,286     8,264           7,629      12.8
4          5,665      3,724           2,831      6.3
5          4,027      2,054           1,657      4.7
6          3,111      1,289           1,218      5.5
7          2,767      1,103           731        11.5
8          2,330                      532        7.0
9          1,700                      502        10.3
10         964                        202        6.2
11         885                        96         11.1
12         637                        48         0.7
13         553                        33         0.7
14         523                        27         0.6
=========  =========  ==============  =========  =========

The minutes are the router's own for each iteration of mend_flow. Its first route ended after
iteration 14 with 27 markers, against band_flow's 523, 17 of them in one tile of the spine beside
the macro rows below channel T (x 1,100 um, y 550 um die) and 8 at the even bank's channel T mouth, all but two on
Metal2. The old hot spot holds none. From iteration 8 on the markers moved below the reserved box,
to the spine beside the macro rows below channel T at x 1,100 to 1,150 um, where the lines sent
round the box now run. The antenna check then found 168 nets (182 pins) over the ratio, and round 1 placed 255
diodes and routed again.

Round 1's route left 10,128, 3,141, 2,664, 1,655, 1,481, 1,352 markers after its iterations 0 to 5, at about ten minutes an
iteration from the third on, and was still running when the work had to land. The flow writes no
marker report after each iteration of an antenna round's route, so where those markers lie was not
read. The stage therefore did not end, and the repair round, the extraction and sign-off of the
mended RTL were not reached.

.. figure:: ../doc/images/markers_mend_flow_iter14.png

   Markers of mend_flow after iteration 14 of its first route, on a 10 um grid, darker where more, macro rows grey.

Antenna rounds on the nets' own wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run mend_route continues mend_flow's build folder (the same tree database and the same global
route, ``route_global.odb``). Its ``flow/route_detail.tcl`` (cde59a6, 8 threads) repeated the
first detailed route exactly: 61,130 markers after iteration 0 and 27 after iteration 14, and
took 2 h 34 min from its start to the saved database. The stage now ends there, in
``route_first.odb``, and the antenna rounds run in ``flow/route_antenna.tcl``, a session of their
own (5008fcb), so that they can be run again without the first route.

The repair of mend_flow's round 1 takes the wires of the nets that it gives diodes and routes them
again globally; the detailed route on those guides had 10,128 markers after its first iteration.
The first form of the new stage meant to give each such net guides from its own wire, but found
no wire left after the repair (``0 routed again on guides from their own wires, 168 without a
wire``), and was stopped. The stage now takes the guides of every net in the antenna report from
its wire before the repair, adds a strip to each new diode after it (9e5d1f8,
``flow/guides.tcl``), and keeps every other cell locked while the diodes go in. All 168 nets were
routed on their own guides:

=========  ====================  ===================
iteration  on the repair's       on their own wires
           global routes
           (mend_flow)           (mend_route)
=========  ====================  ===================
0          10,128                6,033
1          3,141                 371
2          2,664                 244
3          1,655                 83
4          1,481                 (not run)
5          1,352                 (not run)
=========  ====================  ===================

Iterations 0 to 3 took 2 to 3 minutes each. Iteration 4 is the router's pass on the guides'
tiles, which it runs once few markers are left; it ran on one thread for over 40 minutes and had
reached 40% when it was stopped. In the first route the same kind of pass (iterations 12 to 14)
took under a minute each. Why it stalls here was not found. The round's route now ends after
iteration 3 (a32cc32 and the commit after it), and the repair round, which gives the nets at
markers new routes, takes the 83 markers that are left. The 83 lie in the spine: 29 beside the
macro rows (23 in the tile at x 1,100 um, y 550 um, where the first route's last markers were),
28 in channel B and 21 in channel T, and 5 in the even bank's channel B; three nets
(``_27086_``, ``net30297``, ``channel_exit_0B_net35806``) hold 47 of them. The antenna check on
the stage's database found 4 nets still over the ratio. The stage (``flow/route_antenna.tcl`` of
the commit after a32cc32, 8 threads) took 10 min 46 s.

The ECO round's own antenna rounds had the same fault: a net that gained a diode had lost its wire
to the repair, so it never got its own guides. They now take them first as well (7f1646a); that
has not been run.

Not kept
--------

* density_50 diverged in global placement. The odd bank's fence region tripped the divergence
  check, and the placer went back to its snapshot at iteration 408 with an overflow of 0.193, so
  its placement would have been less spread than det19_a's::

      [WARNING GPL-0323] Divergence detected between consecutive iterations
      [WARNING GPL-0999] Revert to iter:  408 overflow: 0.193 HPWL: 5473556175

  It was stopped there.
* routability_grt crashed at both densities, in the timing-driven repair inside global placement
  (``Signal 8 received`` in ``dpl::Opendp::pointOffMacro`` from ``rsz::Resizer::replaceCell``),
  once the routability mode had run the global router.
* routability_rudy placed 6.06 m of half-perimeter against 5.78 m and 1,988,892 um² against
  1,952,229 um² of design area after the tree, so it was stopped there.
* strap_151 left the placement and tree as they were and took 3% off the first iteration's
  markers. The supply via stacks take few of the spine's tracks (8 per strap, about 120 in all),
  and the markers are signal wiring, so the gain is small. The grid was left at its pitch, and the
  static drop of the halved straps was not measured.

Not checked
-----------

* No route of this record was finished, extracted or signed off. east_flush's detailed route was
  stopped after iteration 8 with 7,327 markers, band_80's after iteration 4, and band_flow's
  (the same route) was still in its first antenna round after 523 markers at iteration 14.
* band_flow started its detailed route with +0.074 ns after the tree, far under the margin M of
  1.15 ns that the specification asks for before a detailed route. It was run to learn whether the
  floorplan routes at all, and its timing says nothing of closure.
* The static drop of the new floorplan was not measured. The odd bank's eastmost supply pins now
  reach a TopMetal1 strap through Metal5 straps of up to about 56 um.
* The cut counts come from a scratch script on the guides, and the traces through buffers stop at
  the first cell that is not a buffer or inverter.
* The marker reports after an iteration hold about 20,000 markers at most (20,019 after
  iteration 1 of east_flush against the router's 46,673), so region counts from an early report
  show the spread, not the total.
* Each placement ran once, and the global placer's outcome moves with small changes of the fixed
  cells and blockages.
