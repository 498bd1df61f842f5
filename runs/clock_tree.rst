First clock trees
=================

``flow/cts.tcl`` builds the tree of the plan: a trunk down the spine from the north edge, a tap
for each band and channel on the west, spine and east side, clusters of at most eight sinks
below each tap, and a separate branch for the macros' clock pins that is shortened until the
macros run about 0.8 ns ahead of the registers. After the tree the SDC is read again with
``clock_tree_built`` set, so the port budgets count from the measured mean arrival, and setup
and hold are repaired at the slow and fast corners. Figures use placement wire estimates.

First tree, placement of 0d1f36e
--------------------------------

The first tree ran on the placement of the RTL before the arbitration rework::

    cts: registers' mean arrival 2.037 ns, macros' 1.259 ns, offset 0.778 ns
    cts: register arrivals 1.914 to 2.148 ns at the slow corner
    cts: macro clock pins' slew at most 0.119 ns
    [INFO RSZ-0032] Inserted 178 hold buffers.
    cts: slow setup WNS -0.442 TNS -155.151, hold WNS 0.047 TNS 0.000 ns
    cts: fast setup WNS 1.978 TNS 0.000, hold WNS 0.028 TNS 0.000 ns

The early macro clock takes its 0.78 ns from ARB, and the ARB paths to the macros' address and
enable pins were the largest group of misses, with the store queue's tail merge. The RTL was
changed so that ARB only selects registered requests (commit c354134).

Tree on the reworked RTL, 2d8e25e
---------------------------------

::

    cts: 2797 register, 17 clock gate and 28 macro clock pins on clk
    cts: registers' mean arrival 2.716 ns, macros' 1.958 ns, offset 0.758 ns
    cts: register arrivals 2.586 to 2.884 ns at the slow corner
    cts: macro clock pins' slew at most 0.121 ns
    [INFO RSZ-0032] Inserted 649 hold buffers.
    cts: slow setup WNS -0.480 TNS -2.179, hold WNS 0.033 TNS 0.000 ns
    cts: fast setup WNS 2.018 TNS 0.000, hold WNS 0.029 TNS 0.000 ns

==========================  ==============  ==============
slow corner                 0d1f36e         2d8e25e
==========================  ==============  ==============
setup WNS (ns)              -0.442          -0.480
setup TNS (ns)              -155.15         -2.18
hold WNS, fast (ns)         +0.028          +0.029
hold buffers                178             649
macro offset (ns)           0.778           0.758
==========================  ==============  ==============

The ARB paths now pass. Six endpoints still miss, all at the slow corner::

    u_fill.retired[1]$_DFFE_PN0P_/D                       -0.45
    u_store_queue.g_entry[1].u_entry_gate.u_cell/GATE     -0.44
    u_store_queue.g_entry[0].u_entry_gate.u_cell/GATE     -0.41
    st_ready$_DFF_PN0_/D                                  -0.34
    u_fill.retired[0]$_DFFE_PN0P_/D                       -0.34
    u_fill.g_data[0].u_data_gate.u_cell/GATE              -0.07

The clock-gate enables of the store queue come from the store port through the queue's accept
logic and must arrive before the gate's own clock, which sits near the trunk and so arrives
early. These enables need a register stage or plain enable flops, and ``u_fill.retired`` and
``st_ready`` a shallower cone. That work is open.

Clock gates moved to their registers
------------------------------------

The gates sat near the trunk, so their clock came early and their enables late. The tree script
now moves each gate to the centre of its registers before it hangs it on a gate trunk. On the
same placement::

    cts: registers' mean arrival 2.301 ns, macros' 1.562 ns, offset 0.739 ns
    cts: register arrivals 2.168 to 2.463 ns at the slow corner
    [INFO RSZ-0032] Inserted 430 hold buffers.
    cts: slow setup WNS -0.540 TNS -1.639, hold WNS 0.032 TNS 0.000 ns
    cts: fast setup WNS 2.065 TNS 0.000, hold WNS 0.027 TNS 0.000 ns

The latest register arrival fell from 2.88 to 2.46 ns and the hold buffers from 649 to 430.
The setup misses keep their count and place, so the enables still need the RTL change.

Store-queue gates from registers
--------------------------------

The store-queue entry gates now open from ``st_ready`` and registered entry state, and the LFB
line compares are made a cycle ahead (commit 47a8104). Placed and treed in a build of its own,
with the current placement script:

=====================  ==========  ==========
slow corner            2d8e25e     47a8104
=====================  ==========  ==========
setup WNS (ns)         -0.540      -0.169
setup TNS (ns)         -1.64       -13.13
hold WNS, fast (ns)    +0.027      +0.014
=====================  ==========  ==========

The six endpoints pass (``u_fill.retired[1]`` +0.54, the entry gates +1.64 and +1.77,
``st_ready`` +0.07), but about 190 of the queue's data flops now miss by up to 0.18 ns, since
the merge decision from the ``st_addr`` compare reaches every entry's enable. Writing each
accepted store into the spare entry without a compare, and joining the entries' bytes by a
registered mask when the head is read, would take the compare off those enables. That is open.
The two columns come from different placement scripts (the scan-enable buffering came between
them), so they are not a like-for-like comparison.

What was not checked: the latest register arrival in ``report_clock_latency`` is 2.99 ns,
just under the 3.0 ns cap, on a database without routed clock nets; the insertion-delay
script has not been run on a final database, and the clock-net transition limit of 0.6 ns has
not been measured after routing.
