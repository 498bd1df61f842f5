Repair on the global routes and the second whole sign-off run
==============================================================

Commit 51c21f6 adds timing and slew repair on the global routes to the route stage and gives
the flow the extraction rules that sign-off uses. Run ``route_grt_repair`` took the treed
database of 29d300d (the same placement and tree, whose scripts did not change) through the
new route stage, the final stage and the views, and then through the whole sign-off run with
``--record`` and the project's own scripts. Thread count 8 for the route stage.

Cause
-----

The sign-off subset of 29d300d failed slack, electrical and antenna (``channel_mouths.rst``).
Its worst path, read in ``timing/func/slow_1p08V_125C/setup.rpt``, ran from the register
``lookup_tag[14]`` through a ``sg13g2_buf_2`` driving 238 fF (0.63 ns), an ``sg13g2_xor2_1``
driving 72 fF (1.08 ns) and a ``sg13g2_nand2_1`` driving 188 fF (1.36 ns, slew 1.74 ns). Such
drivers were sized on the placement's estimates; no stage after placement repaired slew or
capacitance, and none repaired anything on routed wires. The route stage now runs, between
global and detailed routing:

- ``repair_design`` with 15% slew and capacitance margin, the case analysis on ``scan_en`` and
  ``test_mode`` lifted as at placement;
- ``repair_timing`` for setup (0.05 ns margin) and hold (0.03 ns), then ``detailed_placement``
  and the incremental global route;
- ``repair_antennas`` at a ratio margin of 20 (was 10) and five iterations (was three).

The flow's own extraction for the views read the slow corner at -13.667 ns against sign-off's
-1.936 ns. Reading the views' SPEF back into OpenROAD showed the cause: the kit's magic rule
files gave the clock root net 558 fF, where sign-off's extraction gave 209 fF, and every net
about 2.7 times its capacitance. Sign-off extracts with the kit's OpenRCX pattern rules, cut
resistances added, and a 12% capacitance spread for the slow and fast corners.
``flow/extract.tcl`` now does the same, and the views use it.

What the tools said
-------------------

Route stage (``build/dcu/route.log``)::

    global route: slow setup WNS -1.591 TNS -159.640, hold WNS -0.344 TNS -4.452 ns
    [INFO RSZ-0034] Found 434 slew violations.
    [INFO RSZ-0038] Inserted 389 buffers in 355 nets.
    [INFO RSZ-0094] Found 854 endpoints with setup violations.
        final |      37 |     621 |      245 |      0 |   243 |    +0.2% |   -0.366 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 227 hold buffers.
    repaired on global routes: slow setup WNS -0.487 TNS -64.210, hold WNS 0.031 TNS 0.000 ns
    repaired on global routes: fast setup WNS 2.090 TNS 0.000, hold WNS 0.012 TNS 0.000 ns
    [INFO GRT-0302] Inserted 241 jumpers for 214 nets.
    [INFO GRT-0015] Inserted 240 diodes.
    [INFO DRT-0199]   Number of violations = 266.
    Metal Spacing      108      0      0
    Short              142     12      2
    [INFO DRT-0267] cpu time = 08:34:13, elapsed time = 01:53:37
    [INFO ANT-0002] Found 122 net violations.

The slow-corner views (``build/dcu/views/slow.log``), extracted with the new rules, read
setup WNS -1.251 ns, against -1.134 ns at sign-off; the fast view reads hold WNS -0.024 ns.
The routed wires read 0.65 ns worse than the global routes had promised at slow.

The whole sign-off run (``-j 10 --record``, about 32 minutes, 30 of them in drc) ended with
SIGNOFF OPEN, figures in ``runs/signoff.csv``. Its lock check was N/A: the run was made from a
work tree where the locked originals are not at hand::

    PASS  placement, structure, bench, grid, crossings, equiv, parasitics, corners, coverage,
          clocks, constrained, exceptions, sdc, macros, gatesim, power, rtl, ir, mutants, size, design
    OPEN  antenna      0 of 1 items passed   122 nets; worst _06522_ on Metal4, ratio 374.69
    OPEN  electrical   15 of 19 items passed 810 pins over 0.9 ns at slow (worst place29294/A 1.722 ns),
                                             11 at typical (worst 1.09 ns)
    OPEN  slack        38 of 39 items passed setup func slow -1.1344 ns, aln_lfb_hit[0] to ld0_rsp_data[69];
                                             1014 of 13700 endpoints, 332.7 ns in all; every hold item passes
    OPEN  routing      4 of 10 items passed  41 shorts; Short/Metal2 135, Metal_Spacing/Metal2 104
    OPEN  lvs          11 of 12 items passed 25 shorts
    OPEN  drc          3 of 7 items passed   M2.b 56, M2.a 3, M3.a 2, Metal2 off-grid 2

The project's own scripts on the final database (``make signoff-own``): scan shift passes
(8 chains, 5,632 flops), four-state passes, insertion delay passes (clk mean 2.526 ns, worst
2.833 ns at slow), hold buffers pass (804 buffers, 1.51% of cell area), clock slew passes at
typical and fast and fails at slow in both modes (12 pins over 0.6 ns, worst 0.683 ns at the
inputs of the leaf buffers behind ``clk_gate_driver32832``), and the outline fails on
utilization (56.0% against 53% within 3 points; ratio 1.488 passes).

Diagnosis
---------

- The worst path now runs from ``aln_lfb_hit[0]`` through a chain of ``sg13g2_buf_1``
  fan-out buffers and ends in an ``sg13g2_nor2_2`` that drives 223 fF (1.07 ns, slew 1.44 ns)
  into a ``sg13g2_buf_8`` beside the endpoint. The repair on the global routes saw these nets
  shorter than the router made them. A repair on the extracted parasitics of the routed
  database is the next step.
- The remaining markers lie in a few clusters: around x = 975 to 1,000 um at y = 440 and
  800 um, the east side of the even bank's channels, and at x = 1,387 to 1,410 um, y = 1,263
  to 1,272 um.
- Diodes at a ratio margin of 20 on the global routes removed 11 of the 133 antenna nets; the
  rest break the rule on the detailed wires, which differ from the global routes.

Figures before and after
------------------------

============================  =====================  ======================
figure                        29d300d (route_metal2)  51c21f6 (route_grt_repair)
============================  =====================  ======================
setup WNS, func slow          -1.936 ns              -1.134 ns
failing setup endpoints       1,260                  1,014
hold WNS, fast                -0.148 ns              passes
slew pins over 0.9 ns, slow   1,877                  810
router markers                424                    266
shorts (sign-off)             65                     41
antenna nets                  133                    122
============================  =====================  ======================

Repair on the routed database: a trial
--------------------------------------

A draft repair stage, not committed, read the routed database of 29d300d with each corner's
SPEF from the pattern rules, ran ``repair_design``, ``repair_timing`` for setup and hold,
legalized only the new and resized cells, removed the detailed wires of the 4,925 nets that
they touched and routed again. Six threads. Its own report::

    routed, extracted: slow setup WNS -2.067 TNS -775.401, hold WNS -0.167 TNS -0.982 ns
    routed, extracted: 1908 slew and 11 capacitance violations
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 969 slew violations.
    [INFO RSZ-0032] Inserted 177 hold buffers.
    repaired, touched nets on global routes: slow setup WNS -0.816 TNS -188.920, hold WNS 0.107 TNS 0.000 ns
    [INFO DRT-0199]   Number of violations = 63863.
    [INFO DRT-0199]   Number of violations = 25517.

The extracted figures agree with sign-off's on the same database (-1.936 ns, 1,877 slew pins),
so the pattern rules serve the flow. But the detailed router took up every net, not only the
touched ones: it read 498,851 guides, track assignment ran over every net, and the first
iteration left 63,863 markers, more than the 51,422 of the stage's own first route. After four
iterations, some 70 minutes, it stood at 25,517, and it was stopped during the fifth. Such a
repair costs a whole detailed route, about two hours on eight threads.

Repair on the routed database of 51c21f6: a second trial
--------------------------------------------------------

A second draft of the stage, not committed, took the routed database of run
``route_grt_repair`` with each corner's SPEF from ``flow/extract.tcl``. It repaired slew with a
20% margin and setup with a 0.2 ns margin, locked the untouched cells while the new ones were
legalized, added diodes on the incremental global routes, and routed again in detail. Ten and
then fourteen threads. Its own report::

    routed, extracted: slow setup WNS -1.251 TNS -501.815, hold WNS 0.046 TNS 0.000 ns
    routed, extracted: 837 slew and 0 capacitance violations
    [INFO RSZ-0039] Resized 384 instances.
    [INFO RSZ-0038] Inserted 483 buffers in 722 nets.
    [INFO RSZ-0051] Resized 1300 instances: 1298 up, 2 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 51 hold buffers.
    repair: 534 cells added, 4666 nets touched, 4132 detailed wires removed
    repaired, touched nets estimated: slow setup WNS -0.771 TNS -157.217, hold WNS 0.099 TNS 0.000 ns
    repaired: 230 slew and 0 capacitance violations
    [INFO GRT-0015] Inserted 409 diodes.

A placement estimate read before the SPEF stopped the repair with ``EST-0104`` (inconsistent
parasitics state), so a changed net is timed by the Liberty's default wire-load model
(``EST-0027``), and -0.771 ns is optimistic. The first detailed route stopped at once::

    [ERROR DRT-1231] Pin psw_entry\[16\]$_DFF_P_/SCD does not have access point
    [ERROR DRT-1231] Pin _30867_/Y does not have access point

Both cells were untouched. With every signal wire removed ahead of the router, and the global
routes kept as guides, the route ran, but it converged more slowly than the route stage's own::

    iteration            0        1        2        3
    this trial      73,253   53,058   49,371   20,134
    route stage     51,875   34,449   33,760    6,444

It was stopped after the fourth iteration, 75 minutes in, since it could not finish with a
sign-off run in the time left. No figure of a repaired, routed database exists yet. The stage
stays out of the flow; what it showed is that the 409 diodes and 534 new cells on top of the
routed placement make the router's work harder than the first route, and that the repair
needs parasitics for the nets that it changes.
