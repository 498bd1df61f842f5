Tree cells held, wide tree nets and repair without buffer chains
================================================================

Run ``route_sized`` left three causes that we could read in its databases:

- Legalization after the route stage's repair moved 8,046 cells, 277 of them clock-tree cells.
  Balance pads moved by up to 124 um (``clk_tree_clk_gate_driver39741_l1_340606_pad41327``), and
  fast hold on the global routes went from -0.147 to -0.567 ns across that repair.
- The worst setup path ran through 37 buf_1 (``rebuffer42884`` to ``rebuffer42920``) that the route
  stage's setup repair had inserted, all within 50 um of each other, 5.4 ns in total. The tree's
  database already held 509 rebuffer cells from the same repair at the tree stage.
- The own clock-slew script failed on one net: the gate driver of the store pipe's stage 3 clock
  (buf_8 at x 779, y 1,099 um) drives eight level-1 buffers spread from x 120 to 1,091 um and y 223
  to 1,383 um. Its loads read 1.351 ns at the slow corner after extraction and 0.699 ns on the
  placement estimates.

Changes
-------

- 0a7ff8e: every cell of the tree and the clock gates are FIRM once the balance is legalized, so
  that no later legalization moves them. A tree buffer above the leaves whose loads span more than
  600 um (width plus height) is a buf_16, and so is a gate driver whose top net does. The tree
  stage's setup repair runs without buffering.
- 5008a06: the route stage's setup repair on the estimates runs without buffering.
- bf3c0dc: after the sizing rounds, the route stage buffers the nets still over the slew or
  capacitance limit and repairs hold with a 0.05 ns margin, both on the global routes' parasitics,
  then legalizes and routes globally again.

Trials at the tree
------------------

All four tree trials started from the placement of the head (a21c9e3 for the RTL; the placement
database is the same byte for byte as that of ``rtl_store_miss``). Figures are the tree stage's own
lines at the slow corner on the placement estimates, and the worst clock pin below a gate driver
from a probe on the same estimates.

==================================  ==============  ============  ==================  ===============
tree                                setup WNS (ns)  setup TNS     register arrivals   gate net slew
==================================  ==============  ============  ==================  ===============
a21c9e3 (``rtl_store_miss``)        -1.358          -223.1        2.546 to 2.680 ns   0.549 ns
spans 300/400/600, FIRM             -0.885          -180.4        2.685 to 2.834 ns   0.747 ns
same, repair without buffering      -0.813          -42.7         2.685 to 2.834 ns   0.747 ns
buf_16, FIRM, without buffering     -0.779          -46.9         2.333 to 2.485 ns   0.341 ns
==================================  ==============  ============  ==================  ===============

A span limit of 600 um on level 2 gave the wide gate trees a level more, which put 0.15 ns on every
register through the balance and left the top net as wide as before, so it was dropped. A buf_16 in
place of the gate driver of ``route_sized``'s tree read 0.456 ns against 0.699 ns on the same
estimates. The last row is commit 0a7ff8e, and the tree stage of the full run from bf3c0dc
printed the same lines.

Trials at the global routes
---------------------------

The route stage up to its sizing rounds, on the tree of the third row above (spans and FIRM,
without buffering):

===================================  ========================  ========================
step (slow setup WNS / TNS, fast     route stage of b0104e3    setup repair without
hold WNS, ns)                                                  buffering
===================================  ========================  ========================
global route                         -2.138 / -67.3, -0.101    -2.138 / -67.3, -0.101
repaired, global routes              -1.274 / -67.9, -0.058    -1.401 / -43.2, -0.009
sized, global routes                 -0.995 / -51.6, -0.023    -0.668 / -28.5, -0.012
===================================  ========================  ========================

The same route stage of b0104e3 read -2.702 / -404.8 and -0.454 ns after sizing in
``route_sized``. Holding the tree's cells removed most of the hold loss across the repair.

After the sizing rounds, 92 pins were still over a limit, behind drivers with no larger size:
nand2_2 bank gates driving 190 to 250 um into the lookup units, scan flops
(``u_bank0.capture_ecc_way1[*]``, sdfrbpq_1) at 1.85 ns, and buffers on nets of 550 to 1,150 um.
Buffering on the global routes' parasitics, then legalization and a new global route:

==========================================  ===============  =========  ==============
on the sized database                       slow setup (ns)  fast hold  violator lines
==========================================  ===============  =========  ==============
before                                      -0.661 / -30.2   -0.016     143
repair_design (110 buffers, 36 resized)     -0.695 / -33.0   -0.067     29
repair_design and hold repair (42 buffers)  -0.703 / -39.2   +0.007     35
==========================================  ===============  =========  ==============

The last row is what bf3c0dc does. Legalization still moved a cell by 143.6 um in that step. We did
not find which cell, and it is a risk for the extracted figures.

Not checked
-----------

The trials read placement estimates and global routes only. How much of the gain survives detailed
routing and extraction is the question of the full run from bf3c0dc. The clock pins below the gate
drivers read 1.00 ns on the global routes of the third tree, so the own clock-slew script may still
miss on the fourth.
