Clock nets on the global routes
===============================

On the global routes of int5_final, fast hold read -0.674 ns before the route stage's repair and
-0.462 ns after it, where the tree stage's estimate read +0.025 ns, and slow setup read -0.279 ns
against +0.050 ns. Both came from clock nets whose global routes ran far longer than the tree's
estimate drew them. Two causes were found and fixed, one in the tree and one in the global route.
Everything here was judged at the tree and on the global routes of int5_final's placement (the
fifth change's RTL). Nothing was routed in detail.

Wide gate trees by region
-------------------------

The store pipe's stage 3 gate sits in the spine at (962, 970) um and clocks 174 registers in every
region, from the west column to the south band. Its tree, grouped by location, was three levels
deep and put the level-2 buffer ``clk_tree_clk_gate_driver40928_l2_041766`` (a buf_16) at (363, 777)
um in channel T over the even bank, feeding seven buffers from (41, 270) to (972, 1401) um. The
estimate drew that net straight across the macro rows, where no north-south track is free, and
the global router took it up the west column and back along the north band::

    [INFO GRT-0237] Net clk_tree_clk_gate_driver40928_l2_0_net41720 global route wire length: 3117.60um

for a half-perimeter of 2,115 um: 0.431 ns of wire delay at slow against 0.208 ns estimated, at
0.837 ns slew against 0.476 ns. The ``store_miss_data`` flops beside the spine in the north band
were then clocked 0.6 ns after the store pipe registers that launch into them, and all 137 hold
misses at fast were theirs.

A gate tree that needs a third level now keeps each group above the leaves inside one region
(a4e0cb1). Groups of the west column join the column and the nearer band, and the level-2
buffers stand on the spine at each region's tap, so every upper net runs along a band, a channel,
the spine or the west column. Only the four store pipe stage trees need a third level, and the
log marks them "grouped by region". The store pipe trees' nets then read within 0.05 ns of their
global routes. The balance pads the other registers up to the later stage 3 tree, so the mean
insertion delay rises by 0.1 ns.

Clock nets routed first
-----------------------

With the store pipe trees fixed, the worst setup and hold on the global routes came from the main
tree's branch ``clk_branch_channel_t_net40845``, which runs west from the spine through bank 0's
channel T mouth. The router's first pass overflows every one of the mouth's 15 gcell rows at x 842
to 864 um::

    (856.8, 777.6) ... capacity:27 usage:31 overflow:4

and 390 nets lie on those edges, 279 of them outputs of repair or mouth buffers. The router gives
a clock net no precedence (``GRT-0019 Found 2758 clock nets`` sets only its layers, Metal4 and
Metal5), and Metal5 is the branch's only east-west layer, so rip-up moved the branch round the tag
row. Its length changed from route to route: 3,304.8 um on int5_final (0.895 ns against 0.090 ns),
2,188.8 um on the new tree (0.329 ns), 2,822.4 um after the stage's sizing (0.593 ns). On a grid
that holds only the clock nets it is 1,411.2 um.

OpenROAD's global router has no option that routes clock nets first or reserves their tracks. A
route of the clock nets alone (``set_nets_to_route``) worked, but naming a signal net afterwards
crashed the router in ``GlobalRouter::addDirtyNet``, and ``-infinite_cap`` stays in force through
later incremental passes. The route stage now routes in four passes (8606a97): a plain route, so
that the router holds every net; an incremental pass in which each signal net and leaf clock net
is cut to one pin and each of the 1,934 clock nets above the leaves lacks one load; a pass that
gives those loads back; and a last pass that reconnects the signal and leaf nets, which route
round the clock routes. This relies on an incremental pass keeping the route of every net whose
pins did not change, which was learned by test on this build. Every global route of the route
stage and of the detour check uses it, and the detour check's first-pass count still comes from a
plain route. Routing all 2,758 clock nets first, leaves too, was tried and not kept: the clocks
came within 0.04 ns, but signal nets through channel T detoured by up to 1.7 mm (-0.751 ns).
The detour check's script is now among the route stage's inputs (7c2b2bb).

Figures
-------

Slow setup and fast hold on the global routes at 3 or 4 threads, int5_final's placement:

==============================================  ================  =================  =================
figure                                          int5_final        a4e0cb1 tree,      a4e0cb1 tree,
                                                                  plain route        clocks first
==============================================  ================  =================  =================
tree stage slow WNS (ns), fast hold (ns)        +0.050, 0.025     +0.054, 0.023      +0.054, 0.023
registers' mean arrival at the tree (ns)        2.296             2.396              2.396
leaf pad buffers                                898               1,562              1,562
unrepaired routes, slow WNS / TNS (ns)          -0.279 / -1.7     -0.498 / -6.6      -0.021 / -0.02
unrepaired routes, fast hold (ns)               -0.674            -0.203             -0.036
failing endpoints, setup / hold                 not read          44 / 146           1 / 5
clock nets over their estimate by 0.1 ns        4                 4                  0
detour check                                    passed (97)       FAIL (1 net)       passed (91)
after the stage's repair, slow WNS (ns)         -0.247            -0.153             +0.001
after the stage's repair, fast hold (ns)        -0.462            +0.017             +0.010
route_detail's buffering, slow / fast hold      not read          +0.006 / -0.085    +0.075 / +0.058
pins over a limit after that buffering          not read          23                 41
==============================================  ================  =================  =================

The plain route's detour check failed on ``_18978_``, a data net in the spine beside bank 0 (257 um
of half-perimeter, 1,512 um routed). The last row and the one above it come from the global part
of ``flow/route_detail.tcl`` in a scratch copy, stopped before the detailed route. In the clock-first
run's last route, whose guides go to the detailed router, the channel T branch is one straight
Metal5 row through the mouth.

Not done
--------

* No detailed route, extraction or sign-off ran on either change. A detailed route of the
  clock-first guides was started on the same database beside the detailed route of int5_final
  (runs record *Detailed route of the fifth change*), and its record says how far it got.
* The clock-first routes leave more pins over a limit after the stage's buffering, 41 against 23,
  several on nets through channel T (``net28512``, from the spine to the west column, at
  1.22 ns).
* The mouth itself is still over capacity. Taking the 19 nets that pass between the spine and
  the west column, and the repair buffers' nets, out of it by placement was not tried, nor was
  feeding the channel T tap from the west end.
* The worst setup path left on the clock-first routes (``aln_entry[49]`` to
  ``u_arbiter.taken_before_load0[1]``, -0.021 ns) launches 0.39 ns after its capture clock, which
  is tap skew.
* The repair round after routing (``flow/repair.tcl``) still uses the plain global route.
* Each configuration was routed once.
