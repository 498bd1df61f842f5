First global route
==================

The first tree (placement of 0d1f36e, see the clock tree record) went on to global routing with
signals on Metal1 to Metal5. It did not converge, and routing of the full netlist is open.

What the router said
--------------------

With the grid of ``flow/pdn.tcl`` as placed, Metal2 kept only a third of its tracks, and the
router reached about 120,000 overflow before its extra iterations. Taking the core grid's Metal5
straps off the rows, with the rails joined to TopMetal1 at the crossings and the macro grid
unchanged, raised the Metal2 capacity from 482k to 633k and halved the starting overflow to
about 66,000. After 30 extra iterations, with layer adjustments of 0.4, 0.4 and 0.1::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1           43662         25787           59.06%             4 /  1 / 3367
    Metal2          377709        220102           58.27%             1 /  6 / 9837
    Metal3          442122        315338           71.32%             6 /  1 / 3898
    Metal4          554940        191858           34.57%             2 /  5 / 9606
    Metal5          663913        279343           42.08%             5 /  1 / 2356
    Total          2082346       1032428           49.58%            18 / 14 / 29064
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:19:58
    global route: slow setup WNS -6.227 TNS -7715.686, hold WNS -1.238 TNS -163.484 ns

With adjustments of 0.65, 0.5 and 0.15 the total overflow was 38,038. ``flow/route.tcl`` stops
at this point (GRT-0116), so detailed routing was not started.

On the placement of 2d8e25e with the committed grid, ``make route`` stopped the same way after
21.6 minutes, at 123,058 overflow (GRT-0116). The straps along the rows put via stacks from
Metal1 to Metal5 about every 45 um, which leave those gcell edges no Metal2 or Metal4 capacity,
in the bands as well as beside the macros.

Diagnosis
---------

The overflow sits where north-south nets cross the macro stacks. Over a macro only Metal5 is
free, and it runs east-west, so every vertical net must use the spine or the west column. The
nets that must cross are the macros' address, enable and write data from the north band, the
selected lines going back north from channels A, T and B, the line-fill buffers and the victim
line of the south band talking to the aligners and the channels, and the memory-test fan-out.
The spine of about 525 um then has too few Metal2 and Metal4 tracks, and the placer also filled
it with logic. The plan's review (R11, m6) counted the west column and the spine as the only
vertical capacity, but no one counted the vertical demand against it. The setup figures after
global route come from the detours and from the congestion, not from the logic.

Next
----

* Count the vertical demand by net class against the spine and west-column tracks, and move the
  line-fill buffers and the victim line next to the aligners, so that fill and eviction data
  cross once, 64 bits wide, instead of as whole lines.
* Keep the spine's Metal2 and Metal4 for those nets: place the north-band logic out of the
  spine by region, and widen the spine if the count calls for it.
* Change the grid for good in ``flow/pdn.tcl`` (the straps on the rows cost a third of Metal2),
  then check the static drop that it leaves.

These change the floorplan of the plan, so they go through the design review first.

Grid, fan-out and placement changes
-----------------------------------

All rows below place the netlist of 91935b1 (store-queue change included) and run the same
global route (30 extra iterations, adjustments 0.8, 0.4, 0.4, 0.1 and 0.1 on Metal1 to
Metal5) on the placed database, before the tree.

=====================================================  ==========  ===================
change, each on top of the one before                  overflow    zero-capacity share
=====================================================  ==========  ===================
committed grid, 2d8e25e placement (earlier run)        123,058     not counted
core Metal5 straps off the rows, channel fan-out        28,900      91%
placement routability driven                            25,797      88%
fan-out buffers fixed at the channel mouths (2168ee1)   22,257      90%
=====================================================  ==========  ===================

Two more global routes ran on the routability-driven placement: 100 extra iterations instead of
30 gave 22,886, and adjustments of 0.2, 0.25 and 0.0 on Metal2 to Metal4 gave 20,106. A
placement blockage that held the spine to 35% density failed in legalization (DPL-0036) and was
not routed.

The straps' via stacks were the largest single loss of tracks. Taking them off the rows cut the
overflow to a quarter, and the rails now reach TopMetal1 at every crossing. The memory-test bus
(write data, mask and address to all 14 macros) and each bank's address and enables were the
next largest group: repair built their trees straight across the macro rows. One buffer per
channel and net, fixed at the channel's mouth, now carries them, so they run down the west column
or the spine and then along the channel.

What is left lies almost entirely on gcells over the macros, where the router put vertical
segments that the spine could not take. The route stage of the whole run of 91935b1 (tree
built, routability-driven placement) reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          378755        202699           53.52%             1 /  6 / 9675
    Metal4          558769        179846           32.19%             2 /  6 / 7812
    Total          2103537        940292           44.70%            22 / 15 / 25922
    global route: slow setup WNS -10.923 TNS -4041.570, hold WNS -1.656 TNS -51.225 ns

Counted by the regions of their pins, the largest groups of those nets join two channels (tag
compare to the way select in channels A and B, capture flops to the selected-line registers),
a channel and the south band, or the spine and a channel. The spine has no overflow of its own
because the router leaves the overflow on edges that are already over. With every row blocking
Metal1 to Metal4 the stack of six east-west rows leaves 646 um of the core's width for vertical
wiring, and the vertical demand of this netlist is larger. The floorplan is the cause. A trial
with the macros turned into north-south columns did worse (see the first pass record).
