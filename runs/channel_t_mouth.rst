The even bank's channel T mouth
===============================

The sixth change's line stopped in the route stage's detour check, on nets from the even bank's
channel T and its neighbours (run rtl6_clock_routes, record *The sixth RTL change*). The first
routing pass overflowed the even bank's spine edge by 1,872 and its macro rows by 1,953, against
340 and 354 for the odd bank. This record finds why the even bank's mouths carry more than the
odd bank's, and changes the placement. Nothing here was routed in detail or signed off.

Runs
----

Every run is ``make cts`` from the synthesis, floorplan and grid of rtl6b_final (RTL of 7029918),
followed by ``scripts/route_detours.tcl`` on the tree's database. Each ran from a copy of its
tree, at 1 to 5 threads. Global placement left the same 2,156 cells over the macros at every
thread count, and the cells that we traced stood at the same spots, so the runs differ only after
it.

==============  ==========  ==========================================================================
run             commit      content
==============  ==========  ==========================================================================
det19_base      cbb76b3     main's flow on the frozen RTL
det19_a         16a5f2e     cells over the macros placed by their routed box, loads back into their
                            channel, the move off the macros and the split at the mouths after each
                            repair (kept)
det19_b         trial       as det19_a, with the cells whose nets cross the even bank moved from a
                            channel's height to the edge of the next macro row (not kept)
det19_c         trial       as det19_b, spread over the row's height and only in the west column and
                            the spine's first 105 um (not kept)
det19_d         trial       as det19_c, with the cells moved to the edge of the nearer band (not kept)
det19_e         trial       as det19_d, for the cells at channel T's height only (not kept)
==============  ==========  ==========================================================================

The runs of the sixth change's first round (rtl6_tree, rtl6_clock_routes) used the RTL of
4a4f46b, so det19_base is the reference for the placement changes here.

Where the even bank's traffic comes from
----------------------------------------

We counted, on the tree databases, the nets through each channel mouth (a net with pins in the
channel and pins outside it, each pin placed by its cell), and in the check's global routes the
nets that run east-west at the mouth. Over a macro row the router has no track in either
direction: the first pass's report gives the gcells over the tag and ECC macros a capacity of 0
both ways, and the check's routes ran almost no net along a macro row. So a net between the west
column and the spine at the stack's height must run along one of the even bank's channels. The
odd bank has only the empty east column beyond it.

Nets through the spine mouths, by their pins:

======================  ==========  =================  ==========  ========  ========  ========
channel                 int5_final  rtl6_clock_routes  det19_base  det19_a   det19_b   det19_c
======================  ==========  =================  ==========  ========  ========  ========
even bank, A            303         328                308         254       254       254
even bank, T            362         440                366         330       323       329
even bank, B            354         326                345         282       283       283
odd bank, A             353         352                375         340       340       340
odd bank, T             304         302                316         296       297       297
odd bank, B             387         376                380         327       327       327
======================  ==========  =================  ==========  ========  ========  ========

The even bank's west mouths add 98 to 148 nets each. What makes the difference at channel T of
rtl6_clock_routes:

* Buffers of nets that pass over the even bank. Timing-driven global placement keeps its repair
  buffers (8,759 ``place`` cells), the stage's design repair adds more (``wire``), and each that
  stood over a macro row was moved into the nearest channel by half-perimeter or by legalizing.
  Channel T of the even bank held 100 and 103 of them, the odd bank's 14 and 5. Many carried
  nets from the north band to the south band, or from the west column to the spine, with no pin
  in the channel. One such chain, ``store_miss_data[65]``::

      store_miss_data[65] (253, 1357) -> channel_exit_0A36147 (94, 1142) -> place30149 (244, 1176)
        -> place30148 (221, 1115) -> channel_exit_0A36273 (94, 1123) -> wire38361 (483, 813)
        -> place30147 (704, 231), _38054_ (1232, 714)

  ``wire38361`` stands in channel T and drives the south band and the spine straight across the
  macro rows, with no exit.
* Nets between the channels. 47 channel exits fed channel T from its spine mouth. At the root of
  their buffer chains stood a cell of channel B for 20 of them, of channel A for 15, and of
  channel T itself for 11, such as ``u_bank0.entry[34]`` (759, 813) -> ``place34201`` in the spine
  (969, 820) -> an exit at the mouth (960, 779) -> three of the bank's cells in channel T. In
  det19_a 6 exits feed channel T from its spine mouth, none from a channel.
* The memory-test read word. Its AND-OR cells (``capture_select`` and the captures of channels A,
  B and T) were placed by half-perimeter in channel T and channel A, so its chain crossed from
  channel to channel through the spine mouths. ``net33902`` took ``u_bank0.way_data[82]`` from
  channel B to a ``nand2`` of the read word in channel T, 644 um of half-perimeter routed over
  3,514 um.

The nets that the check's global routes ran east-west at the even bank's spine mouths without a
pin in that channel:

======================  =================  ==========  ========
channel                 rtl6_clock_routes  det19_base  det19_a
======================  =================  ==========  ========
even bank, A            38 of 348          41 of 338   66 of 324
even bank, T            7 of 368           42 of 363   61 of 358
even bank, B            37 of 344          33 of 366   37 of 311
odd bank, A, T, B       1, 16, 2           0, 33, 3    0, 31, 1
======================  =================  ==========  ========

Of the 173 such nets in the even bank's six mouths in det19_a, 47 are the memory-test write mask
to the odd bank's roots, 10 its write data and 7 its address, and about 80 are logic between the
spine and the west column, which holds the memory-test port. At det19_a's spine mouth of channel T
every gcell row carried 23 to 32 east-west routes against a capacity of about 27.

Fix
---

All in ``flow/place.tcl`` (16a5f2e):

* A cell over a macro row is placed by the length of its nets' routed boxes, not their
  half-perimeters. A net with pins in a channel and pins elsewhere has its box taken out to the
  channel's nearer mouth. A cell of a net that only passes the bank now goes beside the stack or
  to a band, and in det19_a no exit feeds channel T from another channel.
* Before the exits are drawn, loads in a channel that a movable buffer outside the channel fed
  from a driver in the same channel are joined to the net ahead of the buffers (272 loads on 190
  nets in det19_a). A buffer left without a load would be removed; there was none.
* Each design repair and the first setup repair of the stage are followed by the same move off
  the macro rows, the return of the loads and the split at the mouths, and the split nets are
  repaired once more. After the first design repair 191 cells were moved and 26 nets split::

      over macros after design repair: 191 cells moved, 97 into a channel, 21 to the north or south band, 73 beside the stack; 0 loads on 0 nets joined to their channel's driver, 0 buffers removed; 26 nets split by 26 buffers at the channel mouths
      crossings: 0 nets cross a macro row in the placed database, 142 channel exit buffers left

  A call after the second setup repair, on the legalized placement, stopped the stage with
  ``EST-0104 inconsistent parasitics state`` in a first attempt of det19_a, so the stage makes
  none there.

Trials not kept
~~~~~~~~~~~~~~~

det19_b and det19_c tried to take the nets that cross the even bank out of its channels, by
moving the cells whose nets all cross the bank (or stay on one side) from a channel's height to
that of the next macro row, 210 and 166 cells. The route cannot run over the row either, so the
first pass overflowed there (825 and 728 horizontal over the even bank's rows against 503), and
the later passes sent more nets round than before. Both failed the check worse than det19_a.

det19_d moved the same 166 cells to the edge of the nearer band instead, so that those nets cross
the bank through the north or south band. The east-west overflow at the spine mouth of channel T
went from 303 to 15, the even bank's spine edge from 914 to 265, and ``u_lookup0.way_check[8]``
routed within five times its half-perimeter. But the nets now run north and south in the spine,
whose first-pass overflow in the middle rose from 161 to 284, and the detours moved to the odd
bank's channels and the spine beside them::

    route_detours: FAIL 2 nets route over 5.0 times their half-perimeter and longer than 1500.0 um (u_lookup1.way_check[8], net34187) (see build/dcu/route_detours.rpt)

==========================================  ===========  ===========
figure                                      det19_a      det19_d
==========================================  ===========  ===========
tree slow setup WNS / fast hold (ns)        +0.077 /     +0.077 /
                                            0.030        0.030
pins over 0.9 / 0.6 ns at the tree          0 / 39       0 / 44
nets over 3 times their half-perimeter      118          141
over 5 times and longer than 1.5 mm         1            2
wire beyond their half-perimeters           21.3 mm      62.0 mm
of which driven in the even bank's /        0.05 /       17.0 /
odd bank's channels                         0 mm         8.2 mm
unrepaired slow setup WNS (ns)              +0.081       -0.698
first-pass overflow, all                    3,998        3,486
  even bank spine edge / macro rows         914 / 1,576  265 / 1,519
  odd bank spine edge / macro rows          506 / 370    530 / 338
==========================================  ===========  ===========

Its slow setup on the global routes fell by 0.78 ns, and the worst paths there were not read.

det19_e moved only the cells at channel T's height to the bands (147 of the 166), since the
mouths of channels A and B had room left in det19_a. It ran ``flow/route.tcl`` itself, which
stopped at the check::

    136 of 33789 nets of 20 um or more route over 3 times their half-perimeter (3 over 5 times), 64452 um beyond their half-perimeters
    route_detours: FAIL 2 nets route over 5.0 times their half-perimeter and longer than 1500.0 um (u_lookup1.way_check[8], u_lookup0.way_check[8]) (see build/dcu/route_detours.rpt)

Its global routes read -0.365 ns, and the first pass overflowed by 3,523 (even bank spine edge
289, spine middle 311, odd bank spine edge 519).

Results
-------

Tree figures are the stage's own at the slow corner. The global-route figures are the detour
check's, which times the stage's first global route before its repair.

==========================================  ============  =================  ===========  ===========  ===========  ===========
figure                                      rtl6_tree     rtl6_clock_routes  det19_base   det19_a      det19_b      det19_c
==========================================  ============  =================  ===========  ===========  ===========  ===========
RTL                                         4a4f46b       4a4f46b            7029918      7029918      7029918      7029918
nets crossing a macro row, placed           39            39                 51           0            0            0
channel exits                               211           211                174          142          142          142
tree repair opens at (ns, endpoints)        -0.194 (9)    -0.194 (4)         -0.223 (17)  -0.223 (17)  -0.223 (17)  -0.223 (17)
tree slow setup WNS (ns)                    +0.056        +0.079             +0.065       +0.077       +0.077       +0.073
tree fast hold (ns)                         0.028         0.030              0.030        0.030        0.030        0.030
pins over 0.9 / 0.6 ns at the tree          0 / 57        0 / 57             0 / 38       0 / 39       0 / 43       0 / 45
nets over 3 times their half-perimeter      168           158                129          118          138          139
over 5 times and longer than 1.5 mm         5             5                  3            1            7            5
wire beyond their half-perimeters           90.5 mm       79.6 mm            38.0 mm      21.3 mm      68.6 mm      69.0 mm
of which driven in the even bank's          32.6 mm       35.1 mm            2.9 mm       0.05 mm      7.1 mm       17.2 mm
channels
unrepaired slow setup WNS (ns)              -1.599        -2.363             -0.543       +0.081       -1.357       -0.701
unrepaired fast hold (ns)                   -0.423        -0.011             -0.031       -0.031       -0.031       -0.031
first-pass overflow, all                    5,403         5,310              4,277        3,998        4,477        4,161
  even bank spine edge                      1,855         1,872              1,145        914          931          885
  even bank macro rows                      1,992         1,953              1,383        1,576        1,859        1,758
  odd bank spine edge                       401           340                619          506          492          497
  odd bank macro rows                       322           354                450          370          354          338
detour check                                FAIL (5)      FAIL (5)           FAIL (3)     FAIL (1)     FAIL (7)     FAIL (5)
==========================================  ============  =================  ===========  ===========  ===========  ===========

det19_a fails the check on one net::

    route_detours: FAIL 1 nets route over 5.0 times their half-perimeter and longer than 1500.0 um (u_lookup0.way_check[8]) (see build/dcu/route_detours.rpt)

``u_bank0.way_check[8]`` stands in channel T at (826, 745), 88 um from the spine mouth, and
feeds the lookup's syndrome logic in the spine at (958, 559) and (963, 703), 313.6 um of
half-perimeter. Its route left channel T by the west mouth, went down the west column, back east
along channel B and up the spine's edge, 2,354 um. The same net failed det19_base (7.35 times),
det19_b and det19_c on the same global placement. The spine mouth of channel T is full east-west
in every run, with the bank's own nets alone (330 in det19_a) near its capacity.

The placed database of det19_a has no net across a macro row, against 51 in det19_base. Its
longest series of buffers on the worst 100 placed paths grew from 6 cells (1,640 um) to 10 cells
over 3,357 um, a port path through ``load_slew`` buffers to ``output36605``, with 25 paths of 4 or
more against 29. The floorplan check (``make check-floorplan``) passed on that database with
0 targets missed. The early sign-off was not run on it.

The route stage on det19_a, without the check
---------------------------------------------

To see what the placement gives beyond the check, the route stage's session ran on det19_a's tree
from a copy of ``flow/route.tcl`` without its first command (5 threads, outside the repository).
Its own lines::

    [INFO GRT-0018] Total wirelength: 7748841 um
    global route: slow setup WNS 0.081 TNS 0.000, hold WNS -0.041 TNS -0.067 ns
    global route: fast setup WNS 2.243 TNS 0.000, hold WNS -0.031 TNS -0.168 ns
    [INFO GRT-0018] Total wirelength: 7794208 um
    repaired on global routes: slow setup WNS -0.083 TNS -0.101, hold WNS 0.168 TNS 0.000 ns
    repaired on global routes: fast setup WNS 2.251 TNS 0.000, hold WNS 0.020 TNS 0.000 ns
    route: sizing round 1, 61 pins over a limit, 14 drivers sized up
    route: sizing round 2, 44 pins over a limit, 2 drivers sized up
    route: sizing round 3, 42 pins over a limit, 0 drivers sized up

==========================================  ==================  ==================
figure                                      int5_final          det19_a
==========================================  ==================  ==================
global route wire, first / after repair     7.84 m / 7.87 m     7.75 m / 7.79 m
Metal2 share of the routed demand           26.1%               25.3%
overflow after the last pass                0                   0
after the stage's repair, slow setup WNS    -0.247 / -0.608     -0.083 / -0.101
/ TNS (ns)
after the stage's repair, fast hold (ns)    -0.462              +0.020
==========================================  ==================  ==================

The Metal2 share is Metal2's demand over the total in the router's usage table after the last
pass. The stage's repair, which works on the placement estimates with a 0.15 ns setup margin and
then routes again, left slow setup 0.16 ns below the unrepaired routes. The stage does not time
the database that it writes after the sizing rounds. Read in a session of its own with the same
global route, ``route_global.odb`` gave::

    sized, routed again: slow setup WNS -0.331 TNS -1.473, hold WNS 0.171 TNS 0.000 ns
    sized, routed again: fast setup WNS 2.084 TNS 0.000, hold WNS 0.021 TNS 0.000 ns

Its worst paths are the load view's (``u_lookup1.copy_enabled[1]`` to ``ld1_rsp_data[32]``,
-0.331 ns, and three more ``ld1_rsp_data`` bits), where ``place28170`` (a ``buf_8``) drives
0.543 pF into one ``inv_1`` (1.653 ns), the view's climb that the record of the sixth change
leaves to the placement.

Not done
--------

* The detour check does not pass on any run here, so by the stage's own rule the route stage's
  global route and repair were not run through the stage. The figures of the section *The route
  stage on det19_a, without the check* come from a copy of ``flow/route.tcl`` without the check,
  and their worst paths were not read.
* The nets that cross the even bank between the west column and the spine, about 170 in
  det19_a, are left in its channels. Through the bands (det19_d, det19_e) they crowd the spine
  and the odd bank's mouths instead. Placing the odd bank's memory-test roots and the memory-test port's read
  path so that fewer of them cross was not tried.
* Each run was placed once on one global placement, and the check's outcome moves with small
  changes of the routes (det19_b and det19_c lost on nets of the odd bank that det19_a routed).
* The tree stage's design repair does not move its buffers off the macro rows (4 nets of
  det19_base crossed a row after the tree, through buffers that the tree stage added).
