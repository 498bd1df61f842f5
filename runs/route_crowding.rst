Where the detailed route crowds
===============================

The detailed route of the fifth change's line (runs record *Detailed route of the fifth change*) converged far more slowly
than release 1.0's and was stopped unfinished. This record places its markers, compares its global
routes and placement with release 1.0's, and tries three flow changes against the cause. No line
was routed to the end here.

Runs
----

==================  ==========  ===============================================================
run                 commit      content
==================  ==========  ===============================================================
int5_markers        25953b2     int5_route's database and script, stopped after iteration 1 with
                                a marker report after each iteration, 6 threads
rtl6b_tree          cbb76b3     the frozen RTL (7029918) placed by CI at 8 threads, ``make cts``
                                and ``flow/route.tcl`` at 3 threads, the detour check's failure
                                let pass so that the global route could be read, then
                                ``flow/route_detail.tcl`` stopped after iteration 1, 3 threads
spine_metal2        25953b2*    int5_markers with Metal2 held at 0.5 in the spine (a region
                                adjustment of the global router), 4 threads
density_45          cbb76b3*    rtl6b_tree with a global placement density of 0.45
det19_a_markers     16a5f2e     the global route of run det19_a (the placement at the even bank's
                                channel T mouth, runs record *The even bank's channel T mouth*) with main's
                                ``flow/route_detail.tcl`` of cbb76b3, stopped after iteration 1,
                                6 threads
padding_1           cbb76b3*    rtl6b_tree with one site of padding on each side of every cell in
                                global and detailed placement, 3 threads
padding_2           cbb76b3*    as padding_1 with two sites in global placement only
==================  ==========  ===============================================================

A star marks a trial in a scratch copy of the flow at that commit. None of the trials was kept.

Where the markers are
---------------------

The router's marker report after iteration 1 lists 20,022 markers (its log counts 48,017, as for
route_firm_tree the report holds fewer than the count). ``scripts/route_markers.py`` places them::

    region                                markers   Metal1  Metal2  Metal3  Metal4  Metal5
    spine, beside the macro rows             8589        0    7609     475     441      63
    south band                               2649        0    2514     109      13      11
    spine, channel T                         2586        0    2106     168     243      68
    north band                               2543        0    2417     105       5      16
    spine, channel B                         1277        0    1091      74      79      33
    spine, channel A                         1137        0     949      78      71      38
    west column                               691        0     645      27      19       0
    densest 50 um tiles (die coordinates of the south-west corner)
      x  1000.0  y   700.0     560  spine, channel T
      x  1100.0  y   700.0     547  spine, channel T
      x  1200.0  y   600.0     441  spine, beside the macro rows
      x  1000.0  y   600.0     436  spine, beside the macro rows

.. figure:: ../doc/images/markers_int5_route_iter1.png

   Markers of int5_markers after iteration 1 on a 10 um grid, darker where more, macro rows grey
   (``make route-markers``).

The frozen RTL routes worse still. Markers after the first two iterations:

=========  ===============  ============  ==========  ===============
iteration  route_firm_tree  int5_markers  rtl6b_tree  det19_a_markers
=========  ===============  ============  ==========  ===============
0          53,963           66,657        75,000      73,337
1          35,780           48,017        57,641      55,129
=========  ===============  ============  ==========  ===============

The placement at channel T's mouth, which takes the global routes from -0.266 to -0.083 ns after
the route stage's repair, changes the markers of the first two iterations by 2 and 4% only.
Buffered on its global routes, det19_a read -0.013 ns at slow and +0.052 ns fast hold before the
detailed route, so on this line the crowding, more than the timing on the global routes, stands
between it and a finished route.

Its report after iteration 1 lists 20,008 markers with the same spread (8,306 in the spine beside
the macro rows, 3,271 in the spine at channel T's height), and its densest tiles lie in the
spine's middle at channel T's height (x 1,100 um, y 700 and 600 um, 814 and 744 markers).

.. figure:: ../doc/images/markers_rtl6b_tree_iter1.png

   Markers of rtl6b_tree after iteration 1, drawn as above.

As in release 1.0's route, two thirds of the markers lie in the spine and nearly all of them are
Metal2 shorts and spacing. The worst part is new: the spine's west half beside the even bank's
ECC row and channel T (x 990 to 1,150 um, y 600 to 800 um), where the detour check of the frozen
RTL's placement also fails (runs record *The sixth RTL change*).

What grew
---------

The global routes of release 1.0 (rel2, flow of c7ea18e) and of int5_final were read from their
databases' guides with a scratch script. Guide length (each guide counted by its longer side, so
the totals lie above the router's own wirelength) by layer:

=======  ===========  ==========
layer    release 1.0  int5_final
=======  ===========  ==========
Metal2   2.948 m      3.335 m
Metal3   2.708 m      2.943 m
Metal4   1.105 m      1.288 m
Metal5   1.231 m      1.323 m
=======  ===========  ==========

The north-south guides on Metal2 and Metal4 in the spine over the macro stack went from 1,883 to
2,280 mm. Traced back through buffers to the logic that drives them, the largest additions are
both ways' lines from the banks to the lookups (``u_bank*.way_data``, 0 to 193 mm, the fifth
change), the synthesized logic with flat names (945 to 1,024 mm), the line-fill buffers' lines
(55 mm) and the tag copies (38 mm). Placement tells the same: the half-perimeter wirelength went
from 5.53 m (release 1.0) to 6.54 m (int5_final) and 6.48 m (the first round of the sixth change),
and the nets that cross channel T's middle from 1,729 to 2,341 and 2,330.

The cells in the spine's crowded part (x 955 to 1,060 um, y 594 to 833 um) cover 34% of its area
in release 1.0's routed database, 59% in int5_final's and 63% in rtl6b_tree's tree database. Most
are synthesized logic, repair buffers and the error events' line registers (``sel_line``,
``aln_line``, ``store_event_line``, ``psw_entry``), which sit where the lines from channel T and
the north-south traffic meet. Over the spine beside the macro stack (x 955 to 1,460 um) the cells cover 53% in release 1.0,
59% in int5_final and 59% in rtl6b_tree (57% before the tree).

Trials
------

===================================  ===========  ============  ===========  ===========
figure                               rtl6b_tree   spine_metal2  padding_1    padding_2
===================================  ===========  ============  ===========  ===========
placed wirelength (HPWL)             5.75 m       int5_final    6.68 m       6.95 m
placed worst slack (slow)            +0.101 ns    not read      +0.054 ns    +0.023 ns
tree stage slow WNS / fast hold      +0.065 /     not run       +0.049 /     +0.031 /
                                     +0.030 ns                  +0.029 ns    +0.030 ns
first global route                   7.83 m       9.60 m        9.00 m       not run
first-pass overflow (detour check)   4,277        not read      9,328        not run
unrepaired slow WNS                  -0.543 ns    -4.332 ns     -0.120 ns    not run
after the stage's repair, slow WNS   -0.266 ns    not run       -0.787 ns    not run
after the stage's repair, fast hold  +0.020 ns    not run       +0.031 ns    not run
===================================  ===========  ============  ===========  ===========

* spine_metal2 tested whether the spine's Metal4, at 22.6% of its resource against Metal2's
  41.9%, could take the through-wires and leave Metal2 to the cells' pins. It cannot: the router
  kept 177 overflows after 30 passes, the wire grew by 22%, and the timing on the sized
  placement fell to -4.332 ns (hold -3.662 ns). The spine's north-south tracks are full on both
  layers, so the cure must take demand away rather than move it between layers.
* density_45 stopped in global placement with GPL-0305, the divergence that the bank fences
  cause below an overflow of about 0.12 (``flow/place.tcl``).
* ``set_placement_padding`` alone does not reach the global placer, whose database came out
  identical to rtl6b_tree's, so the padding trials also pass ``-pad_left`` and ``-pad_right`` to
  it. Padding spread the whole design instead of the crowded part: 16 to 21% more placed wire,
  15% more global route and twice the first-pass overflow. Its crowded window still held 61% cell
  area after the repairs. After the stage's repair padding_1 read -0.787 ns against -0.266 ns,
  so no detailed route was spent on it, and padding_2 was stopped after its tree.

Not done
--------

* No detailed route ran past iteration 1 here, and none was extracted.
* The error events' line registers and the synthesized logic in the crowded part were not traced
  to the nets that hold them there.
* The release line's marker positions come from runs record *Time of the route stage*; its probe was not
  repeated here.
