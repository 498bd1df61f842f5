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

Not checked
-----------

- No route, extraction or sign-off ran on this tree, so how the repaired nets read on routed
  wires is open, and the 0.6 ns figure sits at the repair's target with no room for routes
  longer than their estimate.
- Slew was counted at the slow corner only, and the macros' own input limits at typical and fast
  were not read.
- The second setup repair did not run in tree_repair. Its move list was run once in a scratch
  session on the new tree database, where it took TNS from -4.64 to -3.43 ns at the same WNS.
- The cause, the clock gates' move away from their enable and scan enable drivers, was not
  changed. Moving the drivers with the gate, or moving the gate less far, was not tried.
- The run times come from single runs on a machine shared with other work, and the two runs of
  tree_repair differ by a minute.
