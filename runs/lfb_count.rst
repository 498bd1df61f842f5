Line-fill buffer count
======================

The plan sets ``LFB_COUNT`` after the first synthesis, to the value that brings the netlist
nearest 30,000 cells. Only 2 and 3 are allowed, because a crossing load that needs two kept
lines cannot complete with one buffer.

We synthesized the core RTL (commit 0948e0e) with ``flow/synth.tcl`` at both values
(``make lfb-count``). The counts are standard cells of the mapped netlist, without the 14
macros, before scan, the clock tree and repair.

=========  ===========  ==============  =====
LFB_COUNT  cells        cell area um2   flops
=========  ===========  ==============  =====
2          34,704       534,274         5,507
3          36,883       562,858         5,726
=========  ===========  ==============  =====

From the synthesis report at 2::

    34718 1.53E+06 cells
     5507  2.7E+05   sg13g2_dfrbpq_1
       17  524.362   sg13g2_slgcp_1
   Chip area for module '\dcu': 1533925.693600

and at 3::

    36897 1.56E+06 cells
     5726 2.81E+05   sg13g2_dfrbpq_1
   Chip area for module '\dcu': 1562510.053600

A second run with ``make lfb-count`` on the later core RTL, with its LRU and write-back
fixes, gave 34,532 cells at 2 and 37,660 at 3, so the choice stands.

Each buffer costs 2,200 to 3,100 cells and about 28,600 um2, mostly its 128 data bits, byte
mask and compare. We keep ``LFB_COUNT = 2``, the default of ``dcu``. Both counts are already
above the plan's 30,000, which included scan, the tree and repair, so the floorplan grows by
about 3% a side (see the placement record).
