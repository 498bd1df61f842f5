Design repair in the tree stage
===============================

The tree stage (``flow/cts.tcl``) builds and balances the clock trees, moves each clock gate to
the centre of its registers, and then repairs setup by sizing, pin swaps and cloning, and hold.
Until 723c3d3 no design repair followed, so the stage left every net that it lengthened as it
was. Both runs below start from the placement of run int_released (ef76465) and ran the tree
stage alone with 3 threads. Figures are at the slow corner on the placement estimate with the
stage's own wire values, unless a corner is named.

Cause
-----

We counted every signal pin whose slew exceeds 0.9 ns (the base revision's limit) and 0.6 ns
(the ECO revision's), and sorted the nets by their driver:

===========================================  ===================  ===================
pins (nets)                                  over 0.9 ns          over 0.6 ns
===========================================  ===================  ===================
placement of int_released, all               20 (18)              271 (91)
of which clock nets, ideal at placement      20 (18)              20 (18)
tree stage of int_released, all              91 (15)              461 (110)
of which clock nets                          0                    0
of which scan enable nets                    62 (7)               105 (12)
of which mouth and pin buffers               0                    0
of which repair buffers                      17 (3)               134 (29)
of which logic                               12 (5)               222 (69)
===========================================  ===================  ===================

Scan enable nets are those with an ``SCE`` load. The fan-out tree buffers were counted apart
and had no pin over either limit. The tree stage's own report read::

    u_store_pipe.g_stage[3].u_stage_gate.u_cell/SCE    0.90    2.40   -1.50 (VIOLATED)
    lfb_data[79]$_DFFE_PP_/SCE              0.90    2.04   -1.14 (VIOLATED)
    u_fill.g_data[1].u_data_gate.u_cell/GATE    0.90    1.71   -0.81 (VIOLATED)

Thirteen of the 15 nets over 0.9 ns hold a clock gate, which the tree stage moves to the centre
of the registers that it clocks. The net of its scan enable or enable comes along:

=========================================  =====================  ===========  ============
net                                        driver                 placed (um)  tree (um)
=========================================  =====================  ===========  ============
``net37603`` (scan enable, 8 loads)        ``sg13g2_buf_1``       43           1,351
``net37738`` (scan enable)                 ``sg13g2_buf_1``       65           1,113
``net31261`` (two store pipe gates)        ``sg13g2_buf_2``       232          1,383
``u_lookup0.u_line_gate.enable``           ``sg13g2_nand2_1``     36           588
=========================================  =====================  ===========  ============

The lengths are half-perimeters. The other two nets are ``nor4_1`` outputs of about 120 um at
0.90 and 0.96 ns. The scan enable nets are under case analysis in the functional constraints,
and the placement lifts it for its design repair so that they are repaired too.

Fix
---

After its setup repair the stage now runs ``repair_design -slew_margin 33``, the margin of the
placement, with ``scan_en`` and ``test_mode`` lifted from case analysis (723c3d3). The repair
skips clock nets. The stage records the master of every tree cell and clock gate and the pin
count of each net on their clock pins before the repair, and stops (``CTS-0913``) if either
changed. In a scratch session on the tree database, that check passed unchanged and stopped on
a tree buffer swapped to another size and on a buffer inserted on a tree net. The stage then
legalizes and, if slow WNS or TNS got worse, repairs setup once more by sizing, swaps and
cloning. The unbuffer move is left out there, since it would take the new buffers out again.
The log counts pins over 0.9 and 0.6 ns before the repair, after it and at the end::

    cts: before design repair, 91 pins over 0.9 ns on 15 nets, 448 pins over 0.6 ns on 107 nets
    [INFO RSZ-0034] Found 100 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0039] Resized 65 instances.
    [INFO RSZ-0038] Inserted 54 buffers in 51 nets.
    cts: after design repair, 1 pins over 0.9 ns on 1 nets, 127 pins over 0.6 ns on 60 nets
    cts: slow setup WNS -0.387 TNS -11.615 ns before the design repair, -0.364 and -4.388 after it
    cts: stage ends, 0 pins over 0.9 ns on 0 nets, 34 pins over 0.6 ns on 11 nets

Setup gained, so the second setup repair did not run.

Results
-------

The column int_released is its tree stage run again with 3 threads by the script of 75032ff,
which gave the same timing as the original run with 8 threads. Column tree_repair is 723c3d3,
run twice with the same log lines.

===========================================  =================  =================
tree stage                                   int_released       tree_repair
===========================================  =================  =================
slow setup WNS (ns)                          -0.364             -0.364
slow setup TNS (ns)                          -12.588            -4.612
failing endpoints at slow                    88                 45
fast hold WNS (ns)                           +0.029             +0.029
hold buffers                                 166                166
pins over 0.9 ns (nets)                      91 (15)            0
pins over 0.6 ns (nets)                      461 (110)          34 (11)
least clock gate enable slack (ns)           +0.159             +0.580
buffers outside the clock trees              16,543             16,597
standard cell area (um2)                     911,428            912,382
design area with macros (um2)                1,911,080          1,912,034
stage run time, 3 threads (min:s)            4:27               4:58 and 5:59
===========================================  =================  =================

The repair costs 54 buffers, 954 um2 (0.05% of the design area) and 0.5 to 1.5 minutes of run
time. It costs no setup: TNS fell by 8 ns and
the worst path (``u_bank0.entry[8]`` to ``u_lookup0.bank_line_data[43]``) is unchanged. The
failing endpoints were counted in a separate session on each tree database. Every clock gate's
enable gained or held its slack, the worst now ``u_victim.u_victim_gate`` in place of
``u_fill.g_data[1].u_data_gate`` at 0.159 ns. The stage's report of slew, capacitance and
fan-out violators is empty.

The 34 pins left over 0.6 ns all lie between 0.600 and 0.605 ns, at the repair's own target of
0.603 ns (two thirds of 0.9 ns), on four repair-buffer nets and seven logic nets. The drop from
127 such pins after the design repair to 34 at the end of the stage comes from small changes of
slew across the hold repair and legalization, around that target.

Second setup repair
-------------------

The setup repair after the design repair now runs every time (148a8c4), by sizing, pin swaps
and cloning, with no buffering and no unbuffer move. In run tree_setup2 it read::

    cts: slow setup WNS -0.387 TNS -11.615 ns before the design repair, -0.364 and -4.388 after it
    [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 8 instances.
    cts: slow setup WNS -0.364 TNS -3.432 ns after the second setup repair, 7 s

After the hold repair the stage ends at -0.355 ns and TNS -3.459 ns, against -0.364 and -4.612 ns
in tree_repair, with 27 failing endpoints against 45. It costs 7 s and 107 um2, and the hold
buffers, the pins over either slew limit and the tree are as in tree_repair.

Clock gate placement
--------------------

The tree stage moves each clock gate to the centre of the registers that it clocks, so that the
long clock wire is the trunk's. The placer leaves a gate beside its enable's driver, and the
registers' centre lies 33 to 1,315 um from it. We read every gate on the placement and on the
tree of tree_repair. The enable's delay is counted from its driver's output to the gate, through
the repair buffers:

==================================  =============  ===========  ============  ===========
gate                                driver to      placed       tree          tree
                                    centre (um)    slack (ns)   enable (ns)   slack (ns)
==================================  =============  ===========  ============  ===========
``u_fill.g_data[1]``                490            2.898        0.905         0.738
``u_fill.g_data[0]``                409            3.110        0.310         1.331
``u_lookup0.u_bypass_gate``         765            3.298        0.490         2.081
``u_lookup1.u_bypass_gate``         983            3.606        0.580         2.063
``u_store_pipe.g_stage[3]``         1,126          5.817        0.700         3.824
``u_store_pipe.u_psw_gate``         355            4.631        0.564         3.133
``u_victim.u_victim_gate``          33             2.089        0.002         0.580
==================================  =============  ===========  ============  ===========

The placed slack is read with ideal clocks, and the enable's delay is the worse of rise and
fall. On the tree, a gate's clock came 0.74 to 1.57 ns ahead of its registers, and the repaired
enable nets cost 0.17 to 1.84 ns per mm.

In trial gate_stay every gate stayed where the placer put it. The enable nets were short and the
least enable slack rose to 0.704 ns. The trees of the store pipe's stages 2 and 3, whose gates
sit 1,350 and 1,450 um from their registers, then arrived 0.14 to 0.31 ns later. They set the
late group's target, so the registers' mean arrival rose from 2.358 to 2.511 ns, and the hold
repair took 380 buffers against 166. That trial is not kept.

The stage now moves each gate along the line from its enable's driver toward its registers'
centre, as far as the enable's placed slack less 1.6 ns (the gate's clock ahead of its
registers) and less 1.0 ns (for routes longer than their estimate) pays for at 1.8 ns per mm
(22c230d). Four gates move part of the way::

    cts: gate u_lookup1.u_bypass_gate.u_cell                 enable slack 3.606 ns at placement, moved 57% of the way to its registers
    cts: gate u_lookup0.u_bypass_gate.u_cell                 enable slack 3.298 ns at placement, moved 50% of the way to its registers
    cts: gate u_fill.g_data\[1\].u_data_gate.u_cell          enable slack 2.898 ns at placement, moved 34% of the way to its registers
    cts: gate u_fill.g_data\[0\].u_data_gate.u_cell          enable slack 3.110 ns at placement, moved 69% of the way to its registers

The victim gate stays by its driver, 33 um from its registers' centre, and the other 13 move the
whole way, as before. In run gate_slack the enable of ``u_fill.g_data[1]`` runs 168 um through one
repair buffer (0.30 ns) in place of 491 um through four (0.91 ns), and its slack went from 0.738 to
1.118 ns. The bypass gates stand 381 and 567 um from their enable's driver against 769 and 1,005
um, and the nets at the four gates' scan enable pins span 223 to 410 um against 440 to 787 um
(half-perimeter). Before the design repair 65 pins on 9 nets exceed 0.9 ns, against 91 on 15, and
the repair inserts 48 buffers against 54. The register arrivals are unchanged (mean 2.362 ns,
latest 2.632 ns), and the non-common clock path of the worst 100 paths is within 0.03 ns of
tree_setup2's.

Results of both changes
-----------------------

All columns ran the tree stage alone with 3 threads on the placement of int_released. Failing
endpoints, buffers and area were counted in a separate session on each tree database. tree_setup2
is 148a8c4, gate_stay that commit with the gate move left out, and gate_slack 22c230d. gate_slack
ran from a working copy that differed from the commit in one word of a comment, and a run of the
commit itself printed the same stage lines in 4:38.

==========================================  ============  ============  ============  ============
tree stage                                  tree_repair   tree_setup2   gate_stay     gate_slack
==========================================  ============  ============  ============  ============
slow setup WNS (ns)                         -0.364        -0.355        -0.222        -0.354
slow setup TNS (ns)                         -4.612        -3.459        -2.224        -3.271
failing endpoints at slow                   45            27            26            27
fast hold WNS (ns)                          +0.029        +0.029        +0.029        +0.028
hold buffers                                166           166           380           165
pins over 0.9 ns before design repair       91 (15)       91 (15)       3 (2)         65 (9)
buffers inserted by the design repair       54            54            39            48
pins over 0.9 ns at the end                 0             0             0             0
pins over 0.6 ns at the end (nets)          34 (11)       34 (11)       63 (14)       36 (10)
least clock gate enable slack (ns)          +0.580        +0.580        +0.704        +0.640
``u_fill.g_data[1]`` enable slack (ns)      +0.738        +0.738        +1.397        +1.118
earliest and latest register (ns)           2.117, 2.651  2.117, 2.651  2.223, 2.725  2.117, 2.632
registers' mean arrival (ns)                2.358         2.358         2.511         2.362
non-common launch, after repair (ns)        2.069         2.042         2.176         2.018
non-common capture, after repair (ns)       2.157         2.136         2.288         2.128
buffers outside the clock trees             16,597        16,597        16,797        16,593
clock tree cells                            1,513         1,513         1,546         1,521
standard cell area (um2)                    912,382       912,489       915,956       912,150
stage run time, 3 threads (min:s)           4:58, 5:59    4:24          5:21          5:44
==========================================  ============  ============  ============  ============

The arrivals are those after the useful skew, and the non-common path is the mean over the worst
100 setup paths. The worst path of gate_stay (``u_bank0.entry[7]`` to
``u_lookup0.bank_line_data[43]``) captures 0.125 ns after it launches, where that of tree_setup2
captures 0.042 ns after, which accounts for most of its better WNS. We did not read that further,
since gate_stay costs 214 hold buffers and 0.15 ns of insertion delay. The run times come from
single runs on a machine shared with other work and differ by more than the changes can cost.

Not checked
-----------

- No route, extraction or sign-off ran on these trees, so how the repaired nets read on routed
  wires is open, and the 0.6 ns figure sits at the repair's target with no room for routes
  longer than their estimate.
- Slew was counted at the slow corner only, and the macros' own input limits at typical and fast
  were not read.
- The gate placement's three values (1.6 ns, 1.0 ns and 1.8 ns per mm) come from this one
  placement. The rule reads the enable's slack with ideal clocks and does not recompute it once
  the gate's clock is known.
- The scan enable nets were not timed in the shift mode, and the rule does not look at them. Their
  lengths were read for the four gates that move part of the way only.
- The store pipe's stages 0, 2 and 3 and its merge gate still stand 1,040 to 1,330 um from their
  enable's driver, with 3.3 to 4.3 ns of enable slack. Moving the drivers with the gate was not
  tried.
- The run times come from single runs on a machine shared with other work, and the two runs of
  tree_repair differ by a minute.
