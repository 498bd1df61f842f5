North-south routing through the spine
=====================================

Over the macros no north-south track is free, so every net that runs north or south passes the
spine or one of the side columns. The tree stage of int5_overflow (13870c2) ended at slow setup
+0.050 ns, but the route stage's first global route read -1.568 ns, TNS -27.4 ns and fast hold
-0.734 ns. The detour check passed it with 156 nets over three times their half-perimeter, while
single nets ran 3.5 to 4.3 mm for half-perimeters of 0.27 to 0.9 mm. This record finds which
nets crowd the spine's edges, changes the spine edges' placement, and makes the check fail on
such detours. Nothing here was routed in detail or signed off.

Runs
----

Every run is ``make cts`` on 4 threads from the synthesized netlist of int5_overflow, followed by
``scripts/route_detours.tcl`` on the tree's database. The check repeats the route stage's global
route: on int5_overflow it gave the stage's figures to the last digit (8,265,132 um, -1.568 ns,
TNS -27.414 ns).

===============  ===================================================================================
run              content
===============  ===================================================================================
int5_overflow    13870c2, the placement and tree before this change
keepout          the spine's first 40 um beside each bank's macro rows kept free of cells, in place
                 of the 45% strips 40 to 105 um off each bank (659fff1)
roots            as keepout, with the odd bank's memory-test channel buffers in the spine beside
                 their channel, in the column of the roots (b393bc0)
===============  ===================================================================================

Where the first pass overflows
------------------------------

The first pass of int5_overflow left an overflow of 10,890, and 9,957 of it lay at the banks'
spine edges and over the macro rows. Most of that lies on gcell edges of no capacity over the
macros, where the pass draws a net straight across a row and the later passes must move it into
the spine. The tool's own lines::

    violation type: Vertical congestion ... comment: capacity:0 usage:4 overflow:4
    first-pass overflow by region, 10890 in all
      spine beside bank 0       645
      bank 0 spine edge        2529
      bank 0 macro rows        1741
      bank 1 spine edge        4588
      bank 1 macro rows        1099

Capacity per gcell of 7.2 um, from the layer adjustments of ``flow/route_common.tcl`` and the
congestion report:

==========================  ===============================================================
place                       north-south tracks a gcell column (Metal2 + Metal4)
==========================  ===============================================================
spine, clear column         27 (15 on Metal2 less 20%, 15 on Metal4)
spine, under a TopMetal1    19: the via stacks from the Metal1 rails take 8; a strap stands
strap                       every 37.8 um, 15 over the spine, one 15 um off bank 0
over a macro                0: the macro obstructs Metal2, Metal3 and Metal4
whole spine (555 um)        about 1,960
first 40 um beside a bank   about 150
==========================  ===============================================================

East-west, a gcell has 12 tracks on Metal3 and 15 on Metal5 (29 in channel T's mouth). The macro
halos and the partial placement blockages do not reach the router.

The overflow was counted net by net from the first pass's report, with each gcell's overflow
shared among the nets that the report lists there, and each net placed by its driver and pins in
the tree's database:

* Bank 1's edge: 3,553 of the 3,953 vertical overflow on both sides of it comes from the 65 memory-test nets from the
  odd bank's roots (in the spine beside the tag row) to their channel buffers, which stood 30 um
  inside channels A, B and T. The pass draws their trunk over the macro rows at the buffers' x.
* Bank 0's edge and the spine beside it: 1,937 of vertical overflow on 1,515 nets. 494 of it comes
  from repair buffers (``place*``) that stand in the spine beside a macro row, 212 from those beside
  a channel, 381 from those inside the channels, and 138 from channel exits. By what the nets
  join: channel to spine 688, spine only 543, spine to the north or south band 496, channel to
  band 209. Over half of it lies on nets with no pin in a channel.

The 45% strips 40 to 105 um off each bank held no cell at all in the placed database, beside the
rows or the channels, since the detailed placer treats a partial blockage as a full one. The
cells that the global placer had spread there stood within 40 um of the bank instead: 1,282
beside bank 0's macro rows and 1,009 beside bank 1's. The vertical overflow beside bank 0 lay in
the same 43 um (about 600 of 645), where the VSS strap also takes 8 tracks. The worst path shows
the effect: ``place27420``, a ``buf_1`` at (931, 633) beside the ECC row, drives the pin driver of
``A_DIN[38]`` of the tag macro in channel T, 147 um north and 120 um west, over 3,902 um of wire::

    1    0.751    4.716    2.801    9.810 ^ place27420/X (sg13g2_buf_1)
                  5.174    1.184   10.994 ^ macro_pin_0_T6449/A (sg13g2_buf_2)
                                   -1.568   slack (VIOLATED)

Fix
---

* The floorplan keeps the first 40 um of the spine beside each bank's macro rows, halos included,
  free of cells, and the 45% strips are gone. Beside the channels the 40 um stay open for the mouth
  buffers and exits. Cells over a macro row that go beside the stack are set down past the
  keep-out, and the odd bank's memory-test roots stand just west of it. In keepout the strip
  40 to 105 um off the banks holds 246 to 313 cells in every 10 um beside bank 0's rows, and the
  first 40 um none.
* In roots, the odd bank's memory-test channel buffers stand in the spine beside their channel,
  in the roots' column, so that each root's net runs north-south in the spine.

Check of the first global route
-------------------------------

``scripts/route_detours.tcl`` keeps its count of nets over three times their half-perimeter (300
at most), and now also fails on any net over five times its half-perimeter and longer than
1.5 mm, and on any driver region whose detoured nets run more than 40 mm beyond their
half-perimeters. The report lists that wire by region. On int5_overflow, which the count passed,
it fails::

    route_detours: FAIL 17 nets route over 5.0 times their half-perimeter and longer than 1500.0 um (net34255, net27419, net39248, u_lookup0.way_check[9], net27406)
    route_detours: FAIL the detoured nets driven from bank 0 channels run 58209 um beyond their half-perimeters, more than 40000
    route_detours: FAIL the detoured nets driven from spine beside bank 0 run 55468 um beyond their half-perimeters, more than 40000

On the tree of int_released it fails on all three rules (409 nets, 73 long nets, five regions
from 50 to 131 mm). A tree database cut short makes openroad crash in ``read_db`` (exit 139), which
fails the check as well. The limit of 40 mm lies between the 35 mm of the third region of
int5_overflow and the 55 and 58 mm of the two that hold its failing paths, so it rests on one run.

Results
-------

Tree figures are the stage's own at the slow corner on the placement estimate. Global-route
figures are the check's, which times the global routes as the route stage does, before its repair.

=========================================  ================  ================  ================
tree stage                                 int5_overflow     keepout           roots
=========================================  ================  ================  ================
placement's setup repair opens at (ns)     -0.567            -0.772            -0.635
tree's setup repair opens at (ns)          -0.304 (104)      -0.717 (128)      -0.249 (78)
slow setup WNS / TNS (ns)                  +0.050 / 0        +0.037 / 0        +0.047 / 0
hold WNS slow / fast (ns)                  0.137 / 0.027     0.160 / 0.028     0.120 / 0.029
pins over 0.9 ns / 0.6 ns                  0 / 177           0 / 38            0 / 51
design area (um2, with macros)             1,948,644         1,935,877         1,939,459
=========================================  ================  ================  ================

=========================================  ================  ================  ================
first global route                         int5_overflow     keepout           roots
=========================================  ================  ================  ================
wire                                       8.27 m            7.77 m            7.84 m
slow setup WNS / TNS (ns)                  -1.568 / -27.4    -0.677 / -9.0     -0.264 / -1.5
hold WNS slow / fast (ns)                  -0.814 / -0.734   -0.061 / -0.236   -0.208 / -0.354
fast hold TNS (ns)                         -170.7            -12.2             -31.4
nets over 3 / 5 times half-perimeter       156 / 17          112 / 9           100 / 1
over 5 times and longer than 1.5 mm        17                7                 1
length beyond their half-perimeters        173 mm            60 mm             20 mm
most in one driver region                  58 mm, bank 0     27 mm, spine      7 mm, bank 0
                                           channels          beside bank 1     channels
longest detour (um, for half-perimeter)    4,284 for 609     3,074 for 399     3,017 for 522
detour check                               FAIL              FAIL              FAIL
first-pass overflow, all                   10,890            7,799             5,875
  spine beside bank 0                      645               147               336
  bank 0 spine edge                        2,529             789               1,070
  bank 0 macro rows                        1,741             1,219             1,222
  spine middle                             40                70                178
  spine beside bank 1                      145               108               1,110
  bank 1 spine edge                        4,588             4,315             1,394
  bank 1 macro rows                        1,099             1,087             514
=========================================  ================  ================  ================

The counts in brackets are the endpoints failing when the repair opens.

With the keep-out alone the global routes read -0.677 ns against -1.568 ns, fast hold -0.236 ns
against -0.734 ns, and 0.5 m less wire. The vertical overflow beside bank 0 fell from 645 to 147,
while bank 1's edge kept 4,315 from the memory-test nets. With those nets' buffers in the spine
(roots), bank 1's edge fell to 1,394 and the spine beside it rose to 1,110, where the pass now
draws the nets on tracks that exist, and the detoured wire fell from 60 to 20 mm. The tree stage
ends within 13 ps of int5_overflow in both runs, and it leaves fewer pins over 0.6 ns.

The global routes of roots (a scratch openroad run with the same calls) have these worst paths::

    evict_ready (in) ... place23788/X (sg13g2_buf_8)  0.537 pF ... event_uncorrectable[0]$_DFF_PN0_/D   -0.264   slack (VIOLATED)
    u_load0.req_tag_ones[1]$_DFF_P_/Q ... store_miss_data[97]$_DFF_P_/SCD (fast)                      -0.354   slack (VIOLATED)

The setup path is a port path with 2.5 ns of input delay and a 0.54 pF net to the event register.
The hold path is a scan shift path whose capture clock arrives 0.57 ns after its launch clock on
the global routes. The route stage repairs hold after this point.

The check still fails roots on one net: ``net26929`` runs 3,017 um for a half-perimeter of 522 um
from ``place26930``, 50 um into the spine beside channel T of bank 0, to a pin driver 507 um west
in the same channel. Its route leaves the channel, goes round through the west column and the
north band and comes back down the spine, so channel T of bank 0 is still full east-west near its
mouth (415 of the east-west overflow at bank 0's edge lay in channel T in int5_overflow). The
way-check nets from ``u_bank0`` in channel T to ``u_lookup0`` (``u_lookup0.way_check[24]`` and
``[28]``, 3.8 and 4.5 times) come from the same mouth. That mouth is not yet changed.

Not checked
-----------

* No detailed route, extraction or sign-off ran on these placements, and the route stage's
  repair after its global route was not run.
* The global routes' worst paths of keepout were not read, only its slack.
* The route stage stops on the check's failure, so it was not run on roots. The east-west
  capacity of bank 0's channel T mouth was not changed.
* The keep-out's effect on the detailed router's markers, which the 45% strips were meant to
  reduce, is not known until a detailed route.
* Each variant ran once, and the global placer's outcome moves with small changes of the fixed
  cells.
* The specification's floorplan section still describes the 45% strips, and the floorplan
  check's message calls every hard blockage one beside a tag or ECC row.
