Placement at the odd bank's spine mouths
========================================

Each bank's three channels reach the rest of the block only through their mouths. The even
bank's channels open into the west column and the spine, and both have rows for cells. The odd
bank's channels open into the spine and into the east column, which holds no rows, so every
buffer that serves the odd bank from outside its channels stands at its spine mouths.

The route stage's global route of int_released (ef76465) read slow setup -8.543 ns against
-0.364 ns at the tree, from the overflow passes' detours at the odd bank's spine edge (record
*Closure at the cause*, section *The global routes of int_released*). This record finds why the
odd bank's mouths differ from the even bank's, changes the placement there, and adds a check of
the first global route that shows such detours before the route stage. Nothing here was routed
in detail or signed off.

Runs
----

All runs are ``make place`` and ``make cts`` on 4 threads from the synthesis, floorplan and grid
of int_released, with the tree script of ef76465. The global routes are those of the new check
(below), which makes the route stage's own call on the tree's database: on int_released it gave
the stage's figures to the last digit (8,143,725 um, -8.543 ns, TNS -1,103.214 ns).

==================  ==========================================================================
run                 content
==================  ==========================================================================
int_released        ef76465, the placement before this change
mouths_first        exits in their channel's band, memory-test buffers off the odd bank's
                    mouths, cells over the macros placed by their nets before the exits
mouths_rounded      as mouths_first, with no exit on a clock gate's output or on a memory-test
                    root's net, and the cells' new spots cut to whole microns by an integer
                    division
bank_mouths         as mouths_rounded, with exact spots (committed)
mouths_spine        as mouths_rounded, with the odd bank's memory-test channel buffers in the
                    spine past its partial blockage (trial, not kept)
==================  ==========================================================================

Why the odd bank differs
------------------------

The two banks are alike in everything but their outer side. Both stacks use the same
orientations (R0 above a channel, MX below), every macro has its pins in the middle of its
channel edge, the tag and ECC rows keep to the spine side in both, and both banks are fenced
alike. The difference is where the fixed buffers stand. The even bank's memory-test roots and
channel buffers stand in its west column. The odd bank's could stand only at its spine mouths,
where the band between the macro halo and the spine's partial blockage is 30 um wide, about 90
sites for a ``buf_8`` in a channel's 22 rows. Fixed buffers at the mouths of int_released:

========================  ===============  ===============  ===============  ===============  ===============
mouth                     channel buffers  test roots       exits            exits, median    exits, max
========================  ===============  ===============  ===============  ===============  ===============
even bank, west, A B T    65 65 17         65               13 10 58         27-33 um         58 um
even bank, spine, A B T   13 13 13         0                66 98 96         13 um            23 um
odd bank, spine, A        78               0                50               25 um            31 um
odd bank, spine, B        78               0                94               31 um            52 um
odd bank, spine, T        30               63               165              53 um            120 um
========================  ===============  ===============  ===============  ===============  ===============

Distances are from the mouth: across from the macro halo, and up or down from the channel's
rows. With 93 fixed buffers in its band, 134 of the 165 exits of the odd bank's channel T stood
above or below the channel's rows, beside the tag and ECC rows, and each drew its input north or
south along the spine strip. The first routing pass overflowed by 431 in the strip beside the
odd bank against 267 beside the even bank, and the later passes sent nets round the macro rows
(``_29927_``: 2,981 um for a half-perimeter of 222 um).

The lookup units' way select has a second cause. Global placement leaves some 3,000 cells over
the macro rows, and the stage moved each into the nearest channel of its bank. A cell over the
way-0 low row of the odd bank could reach only channel A, never the north band 20 um above it.
On the worst global-route path of int_released, four cells in series (``_43345_`` to
``_43348_``, to ``u_lookup1.bank_line_data[0]``) stood at 1,177 um and 1,323 um in turn, each
driving 0.17 to 0.19 pF across the row.

Fix
---

* The odd bank's memory-test channel buffers stand just inside their channels, past the 50%
  mouth strip, and its memory-test roots in the spine west of the partial blockage, beside the
  tag row. The even bank is unchanged.
* A channel exit takes the free site nearest its mouth within the height of its channel's rows,
  filling outward into the spine, in place of anywhere up to 80 um above or below them.
* Cells over a macro row are placed before the exits are drawn, by the length of their nets. A
  bank's own cell chooses among its bank's channels. Any other cell may also go to the north or
  south band or beside the stack in the spine or west column. Every cell is placed twice, so that
  a chain follows its own first cells. Nets of more than 32 pins count by their box.
* No exit is drawn on a clock gate's output. Before the tree the gate's output does not read as
  a clock pin, and in mouths_first an exit on ``u_store_pipe.g_stage[0]``'s gated clock took all
  174 registers. The tree reached them through that buffer at 3.05 ns, padded every other
  subtree to it with 1,327 pad buffers, and hold repair then added 1,431 buffers (slow setup
  -0.865 ns at the tree). In int_released two such exits held 5 and 8 registers of
  ``g_stage[3]``.
* No exit is drawn on a memory-test root's net, whose loads stand just inside the mouths.

The stage prints where the cells over the macros went::

    over macros: 2806 cells moved, 2686 into a channel, 42 to the north or south band, 78 beside the stack
    crossings: 509 nets cross a macro row after global placement, 522 buffers at the channel mouths, 0 cross after them
    over macros: 19 cells moved, 19 into a channel, 0 to the north or south band, 0 beside the stack

In bank_mouths the four lookup cells stand together in the north band (1,323 to 1,331 um), and
the odd bank's exits a median 13, 13 and 25 um from the mouths of A, B and T (at most 26, 26 and
126 um, the farthest past the partial blockage), all within the height of their channel and its
halos.

Check of the first global route
-------------------------------

``scripts/route_detours.tcl`` reads the tree's database in an openroad run of its own and makes the
route stage's global route. It counts every net of 20 um or more whose route is over three times
its half-perimeter, lists the worst 20 by their length beyond the half-perimeter, times the routes
as the stage does, and then runs a first pass alone for the overflow by region. It fails over 300
such nets, and on any report it cannot read. On int_released it fails::

    409 of 32158 nets of 20 um or more route over 3 times their half-perimeter (77 over 5 times), 551721 um beyond their half-perimeters
    route_detours: FAIL 409 nets route over 3.0 times their half-perimeter, more than 300

and on bank_mouths it passes with 228. A second global route in the same openroad run read 8.06 m of
wire where the fresh one read 8.14 m, so the check routes once before its first pass.

Results
-------

Placement and tree figures are the stages' own at the slow corner on the placement estimate.
Pins over the slew limits are counted at their worst corner on the estimate, with the limit the
SDC's 0.9 ns or a set 0.6 ns (the Liberty's where lower), in an openroad run of our own that reads the
stage's database. At the tree that run lacks the stage's clock wire values. mouths_first was
not routed.

=========================================  ===============  ===============  ===============  ===============
placement                                  int_released     mouths_first     mouths_rounded   bank_mouths
=========================================  ===============  ===============  ===============  ===============
setup WNS / TNS (ns)                       -0.73 / -18.0    -0.57 / -15.4    -0.57 / -15.1    -0.60 / -17.8
pins over 0.9 ns / 0.6 ns                  0 / 251          not counted      not counted      0 / 456
repeaters of the design repair             517              not counted      not counted      2,763
crossing nets after global placement       630              517              515              509
channel exits                              650              530              527              522
crossing nets in the placed database       110              122              121              76
design area (um2, with macros)             1,885,430        1,915,685        1,915,485        1,913,205
longest buffer series, worst 100 paths     6 cells          8 cells          9 cells          7 cells
=========================================  ===============  ===============  ===============  ===============

=========================================  ===============  ===============  ===============  ===============
tree stage                                 int_released     mouths_first     mouths_rounded   bank_mouths
=========================================  ===============  ===============  ===============  ===============
setup repair opens at (ns)                 -0.994           -1.018           -0.813           -0.792
setup WNS / TNS (ns)                       -0.364 / -12.6   -0.865 / -87.8   -0.642 / -22.0   -0.776 / -40.4
hold WNS slow / fast (ns)                  0.123 / 0.029    0.030 / 0.025    0.124 / 0.030    0.127 / 0.029
pad and hold buffers                       518 / 166        1,064 / 1,431    1,470 / 221      1,455 / 218
pins over 0.9 ns / 0.6 ns                  91 / 461         not counted      not counted      84 / 642
=========================================  ===============  ===============  ===============  ===============

=========================================  ===============  ===============  ===============
first global route                         int_released     mouths_rounded   bank_mouths
=========================================  ===============  ===============  ===============
wire                                       8.14 m           7.73 m           7.64 m
slow setup WNS / TNS (ns)                  -8.543 / -1103   -1.621 / -259    -2.378 / -286
hold WNS slow / fast (ns)                  -0.497 / -0.544  -0.521 / -0.357  -0.211 / -0.347
nets over 3 / 5 times half-perimeter       409 / 77         264 / 21         228 / 19
length beyond their half-perimeters        552 mm           242 mm           188 mm
first-pass overflow, all                   11,977           14,478           12,889
  spine beside the odd bank                431              47               45
  odd bank within 105 um of its edge       3,082            5,152            4,994
  even bank within 105 um of its edge      2,314            2,190            1,831
=========================================  ===============  ===============  ===============

The global routes of bank_mouths read -2.378 ns, 1.6 ns below the tree's figure, where
int_released lost 8.2 ns, and 228 nets run over three times their half-perimeter against 409. The
longest detours now start at the even bank's spine mouth of channel T (2,671 um for 353 um). The
tree stage reads 0.41 ns worse in WNS than int_released. Its worst path is the odd bank's SEL
cone (``lookup_tag[35]`` to ``u_lookup1.bank_line_data[104]``), and its leaf balance added 1,353
pad buffers against 337 (leaf means 1.987 to 2.671 ns against 2.066 to 2.439 ns). The two forms
of the same change differ by 0.13 ns at the tree and 0.76 ns on the global routes, so the
spread between runs of nearly the same placement is of that size.

The placement's design repair added 2,763 repeaters on long wires against 517, and pins over
0.6 ns rose from 251 to 456 at placement and from 461 to 642 at the tree. Which nets grew was not
looked into.

The first pass overflows more in all. Its overflow at the odd bank's edge is vertical over the
tag, ECC and next data rows (880 to 1,016 a row in mouths_rounded, against 124 to 481): the
memory-test roots' nets to channel buffers inside the channels are drawn straight over the rows
in that pass, and the later passes move them to the spine. These nets carry test data only.

Trial: channel buffers in the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To keep the roots' nets out of the rows, mouths_spine put the odd bank's memory-test channel
buffers in the spine west of the partial blockage, at their channel's height. Global placement
then ran to its own end at iteration 466 with 6.50 m of half-perimeter, where every other run
fell back to an earlier iteration near 4.8 m (GPL-0999). The placement's design repair added
7,093 buffers against 4,366, and the placed setup read -1.93 ns and TNS -215.8 ns. The tree was
not run. The global placer's outcome turns on small changes of the fixed cells, so this trial
shows no more than that one outcome.

Not checked
-----------

* No detailed route, extraction or sign-off ran on these placements, and the route stage's repair
  after its global route was not run.
* The global routes' worst paths were not read, only their slack.
* The limit of 300 nets lies between the two runs here. The tree of release 1.0's flow had 290
  by the earlier analysis, with another half-perimeter; the check was not run on it.
* The tree stage's extra leaf pads and its 0.41 ns loss on the new placement, and the design
  repair's extra repeaters, were not looked into.
* The check's default limit is not wired into the route stage or a make target.
* Each variant ran once. mouths_spine shows that the global placement can end far from the
  others on a small change, so one run of each is weak evidence for the smaller differences.
