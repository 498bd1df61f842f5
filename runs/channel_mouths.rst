Channel mouths
==============

The first pass left 16,678 overflow after global routing, and the overflow map put it at the
ends of the channels and in short north-south runs over the macro rows next to them. A channel
reaches the rest of the block only through its mouths, and the router ran nets across the macros
once the mouths were full. These runs cut the nets through the mouths and decided the change in
commit d732b00.

Diagnosis
---------

The nets of the first pass's routed database were counted for each channel: a net with pins
inside the channel (macro pins included) and pins outside it leaves through a mouth. At 85 um a
mouth has about 380 tracks on Metal3 and Metal5.

========  =====  ==========================================================================
channel   nets   largest groups
========  =====  ==========================================================================
0A        836    bist_write_mask 129, bist_write_data 128, logic 133, capture_data 116
0B        892    bist_write_data 127, bist_write_mask 127, logic 108, capture_data 108
0T        880    logic 227, capture_data 91, bist_write_data 91, bist_write_mask 89
1A        496    capture_data 99, bank_line_write_data 64, bist_write_mask 64, bist_write_data 64
1B        387    capture_data 119, bank_line_write_data 64, bist_write_mask 64, bist_write_data 64
1T        679    logic 263, capture_data 93, bank_tag_write_data 48, bist_write_mask 48
========  =====  ==========================================================================

The even bank's channels carried the odd bank's memory-test nets as well, because one fan-out
buffer at the west column drove the pins of both banks in a channel. "Logic" is mostly cells of
other units (victim line, lookup registers, pending store write) that the placer had put into the
channels, next to the capture flops they read.

Fix
---

* RTL: the macros' BIST address and write data use the functional nets, which carry the
  memory-test values while the test is granted, and each channel ORs its captures under a
  registered one-hot select into one read word. This adds 1,214 cells after synthesis.
* Synthesis keeps the bank module whole through mapping, and the floorplan fences each bank's
  three channels for the bank's own cells during global placement.
* Fan-out buffers of macro nets are per bank and channel, the odd bank's at the spine.
* Channels grow from 85 to 100 um.
* The odd bank stops 60 um short of the core's east edge, so its channels open east too.

Runs
----

The trials ran on the working tree on top of b6bd911, on the RTL of d732b00 and without the east
column.
Global routing used the route stage's adjustments on the placed database, before the tree.

==========================================  ==========  ==========  ========================
run                                         placed WNS  placed TNS  global-route overflow
==========================================  ==========  ==========  ========================
first pass (540e78f, after the tree)        n/a         n/a         16,678
bank fences                                 -0.58 ns    -15.72 ns   1,225
bank fences, capture flops at their pins,   -1.78 ns    -40.95 ns   974
bank cells moved back to their channel
==========================================  ==========  ==========  ========================

In both trials every overflowed gcell lies in the odd bank, at its channel mouths and over its
ECC and high data rows, since that bank's channels opened only into the spine. The even bank,
with two mouths a channel, routed clean. After global placement the mouth counts of the bank
fences trial were 383, 375 and 676 nets for channels 0A, 0B and 0T and 331, 341 and 559 for the
odd bank. Channel T keeps the most, since the tag check, the entries and the read words of the
other two channels meet there.

Moving the bank cells back into their own channel after global placement (capture flops placed
by script at their DOUT pins, the other cells by the channel of their neighbors) gained 251
overflow but lengthened the tag-check to way-select path by 1.2 ns, so it was not kept. The east
column was added instead. The trial placements also showed that the fenced global placement
takes about ten times the iterations of an unfenced one.

Not checked in these trials: the clock tree, detailed routing and sign-off. The first full run
of d732b00 is recorded in runs/runs.csv.

First full run of the change
----------------------------

The flow of bc0cabd (placement without routability-driven inflation) ran from synthesis to the
views on 6 to 14 threads, with the route stage of 29d300d. The tree and its repair left slow
setup at -0.467 ns (estimate). Global routing of the treed database had no overflow::

    Total          2412674        789345           32.72%             0 /  0 /  0
    global route: slow setup WNS -1.591 TNS -159.640, hold WNS -0.344 TNS -4.452 ns

With signals allowed on Metal1 (the stage of bc0cabd) the global route was also clean, but
the detailed router stalled: 54,067, 33,419 and 32,932 markers after three iterations, nearly
all Metal1 and Metal2 shorts. That run was stopped. With signals on Metal2 to Metal5 it took
eleven iterations in 64 minutes on 14 threads::

    51,422  35,458  33,893  8,044  4,405  2,431  1,784  1,333  977  897  424
    Short Metal2 199, Metal Spacing Metal2 182, Short Metal3 18, Metal4 12, Metal5 2

A trial that kept more reserve in global routing (0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5) overflowed by 8,197 and was stopped.

A sign-off subset on the routed database (run route_metal2: placement, equiv, parasitics,
gatesim, clocks, routing, antenna, electrical, slack) passed placement, equiv, parasitics,
gatesim and clocks (their pending rows were then removed) and gave:

========================================  ===============================================
item                                      figure
========================================  ===============================================
setup, func, slow                         -1.936 ns, 1,260 of 13,700 endpoints
hold, func, fast                          -0.148 ns, 83 endpoints
slew at slow                              1,877 pins over 0.9 ns, worst 2.551 ns
capacitance                               11 pins over, worst 401 fF on a buf_1 output
antenna                                   133 nets, most just over a ratio of 200 on Metal4
routing                                   4 of 12 items, 424 markers and 65 shorts
========================================  ===============================================

The slow paths and the slew misses sit on long nets driven by single-drive cells, among them
bank cells that global placement left over the macros and the detailed placer then moved out
of their channels (design review, *Fence does not hold the bank cells*). The flow's own
extraction for the views read the slow corner at -13.667 ns, far from sign-off's figure, and
was not looked into. Not run on this database: the drc, lvs, power and ir groups of sign-off, and the project's own scripts. No repair stage after routing exists yet.
