Repair round on the routed database
===================================

The route stage repairs slew, setup and hold on the global routes, and the routed wires then
read worse than those routes had promised (``global_route_repair.rst``). The repair stage
``flow/repair.tcl`` now runs between route and final. It reads ``route.odb`` with the
parasitics that ``flow/extract.tcl`` extracts at the slow and fast corners, repairs slew,
setup and hold once more, legalizes only the new and resized cells, routes only the nets
that changed, repairs antennas and writes ``repair.odb``, which the final stage reads. The
repaired database is then extracted at each corner and timed again.

All trials below started from a copy of the routed database of run ``route_grt_repair``
(commit 51c21f6), on four threads, one openroad session at a time.

The round
---------

- Each corner is extracted in a session of its own, since extraction annotates every loaded
  corner alike. The round reads both SPEF files with ``read_spef -corner``.
- Filler is removed, and every cell's master, place and status and every net's pins are
  kept.
- ``repair_design`` (20% slew margin, ``scan_en`` and ``test_mode`` free), ``repair_timing
  -setup`` (0.05 ns margin) and ``repair_timing -hold`` (0.03 ns margin, 10% buffers).
  A changed net is estimated on its placement Steiner tree, every other net keeps its
  extracted parasitics.
- Every cell that is neither new nor resized is set ``LOCKED`` around
  ``detailed_placement`` and given its own status back after it.
- The wires of every net whose pins changed, or one of whose cells is new, resized or moved,
  are removed, and that database is written as ``repair/legal.odb``. The route session
  routes only those nets, globally and in detail.
- ``check_antennas``, ``repair_antennas`` with every other cell locked, and a route of the
  nets that gained a diode, at most three rounds. Then filler and ``global_connect``.

What went wrong on the way
--------------------------

An incremental global route opened before the repair stopped ``repair_timing`` at once::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

and the global-routing parasitics source stopped ``repair_design`` on a routed net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20308/X' and net
    'net20307' at grid (990000, 90000): found route to 1 pins, expected 2

The round therefore sets the placement source (``est::set_parasitics_src placement``) after
reading the SPEF files, which keeps them on every unchanged net and gives no EST-0027, and
routes globally only after legalization. ``sta::max_fanout_violation_count`` crashed
(signal 11 in ``CheckFanouts::check``), so the round counts the checks from
``report_check_types``.

The global router routes only the nets without wires and counts the kept wires against the
capacity: Metal2 kept 328,227 of its 647,710 tracks' resources, about half, where the route
stage's own route had used 37%. How the guides for the changed nets were made decided the
outcome. The resizer does not give the same result twice: the first trial changed 3,517
nets, the later ones 4,115.

======================================  ==========  ========  ======================  ==================
guides of the changed nets              guides (m)  overflow  detailed route          outcome
======================================  ==========  ========  ======================  ==================
route stage's reserve, 30 iterations    1.41        70        0 after 8               nets up to 1.07 pF
no reserve, 5 iterations                0.92        682       490 after 19            stopped
every net, session without wires        n/a         n/a       1,672 after 7           stopped
no reserve, 15 iterations               1.20        70        0 after 8               committed round
======================================  ==========  ========  ======================  ==================

- The first trial kept the route stage's layer reserve and 30 congestion iterations. The
  detailed route and three antenna rounds came out clean, but the extracted slow corner read
  setup WNS -6.577 ns and hold WNS -0.798 ns. ``capture_select[9]`` grew from 0.117 pF to
  1.071 pF, and the guides of other changed nets ran across the whole die.
- With no reserve and 5 iterations 682 overflow was left, 489 of it on Metal4, and the
  detailed route stood at 490 markers (447 Metal4 shorts) after 19 iterations. It was
  stopped.
- Guides of every net, from a session with all signal wires removed, matched the kept wires
  so badly that the router went only from 41,705 markers to 1,672 in seven iterations of
  about seven minutes. It was stopped.
- The committed round uses no reserve and 15 iterations, on the repaired and legalized
  database of the third trial.

Results
-------

The committed round on the database of ``route_grt_repair`` routed the repair step of trial 3.
The figures after each repair step are estimates, since the nets that the step changed are
timed on their placement Steiner trees. The last lines are extracted from the repaired, routed
database with the flow's own rules, one corner per session (``STEP=report``)::

    routed, extracted: slow setup WNS -1.251 TNS -501.815, hold WNS 0.046 TNS 0.000 ns
    routed, extracted: fast setup WNS 2.207 TNS 0.000, hold WNS -0.024 TNS -0.042 ns
    routed, extracted: 837 slew, 0 capacitance and 7 fanout violations
    after setup repair, changed nets estimated: slow setup WNS -0.961 TNS -293.626, ...
    after hold repair, changed nets estimated: fast setup WNS 2.207 TNS 0.000, hold WNS 0.030 ...
    after hold repair, changed nets estimated: 11 slew, 0 capacitance and 1 fanout violations
    repair: 1024 cells added, 843 resized, 498 moved (0.83%), 36 removed
    repair: 4109 nets to route again
    repair: detailed route after 46 min 08 s
    repair: antenna round 1, 182 nets in violation
    repair: antenna round 2, 27 nets in violation
    repair: antenna round 3, 7 nets in violation
    [INFO ANT-0002] Found 3 net violations.
    repaired, extracted: slow setup WNS -4.795 TNS -1318.950, hold WNS -1.563 TNS -22.495 ns
    repaired, extracted: 568 slew, 3 capacitance and 13 fanout violations
    repaired, extracted: fast setup WNS 1.843 TNS 0.000, hold WNS -1.229 TNS -41.667 ns

==============================  ============  ==================  =================
figure (flow extraction)        routed start  estimate, repaired  extracted, routed
==============================  ============  ==================  =================
setup WNS, slow                 -1.251 ns     -0.961 ns           -4.795 ns
setup TNS, slow                 -501.8 ns     -293.6 ns           -1,319.0 ns
hold WNS, fast                  -0.024 ns     0.030 ns            -1.229 ns
hold WNS, slow                  0.046 ns      0.099 ns            -1.563 ns
slew pins over 0.9 ns, slow     837           11                  568
router markers                  266           n/a                 0
antenna nets                    122           n/a                 3
==============================  ============  ==================  =================

The round took 100 minutes on four threads: 2 for the two extractions, 10 for the repair and
legalization, 46 for the global and first detailed route, 39 for the three antenna rounds and 3
for the extractions after it.

The route is clean and the antenna count fell from 122 to 3, but the repaired database times
far worse than its start, for two causes seen in the extracted paths:

- The setup repair resized registers, and their clock nets were routed again. The capture clock
  of ``store_stage_line[79]`` arrived at 4.808 ns against about 2.3 ns for its neighbours, and
  ``repair_line[30]`` to ``store_stage_line[79]`` missed hold by 1.563 ns. The round now bars
  the register cells from the resizer (``set_dont_use``). Barring the instances with
  ``set_dont_touch`` stopped ``repair_design`` at once with RSZ-3006. The ECO round with that
  bar (``eco.rst``) still had a capture clock at 3.845 ns on nets whose pins never changed, so
  the detailed router also takes up untouched clock wires beside the changed nets, and the bar
  alone does not keep the clock.
- The guides of some changed data nets still detour: ``_33001_`` (``sg13g2_a221oi_1``) drives
  0.278 pF into one load, at a slew of 5.3 ns, on the worst setup path (``aln_lfb_hit[2]`` to
  ``ld0_rsp_data[103]``). The signal wire grew from 5.83 m to 6.15 m.

The worst setup path before the round, ``u_load0.aln_cross`` to ``u_fill.line_store_equal[0]``
at -0.977 ns, has 40 cells and launches 0.37 ns later than it captures. The repair moved it by
14 ps, so sizing alone will not close it.

The same round, with the ECO's limits, ran on the database of ``route_new_core``: its detailed
route took 13 min 39 s to zero markers, three antenna rounds followed, and the extracted slow setup
WNS went from -1.183 to -1.572 ns (``eco.rst``). The changed nets' detours, under the half of Metal2
that the kept wires hold, are the likely reason, as in trial 1.

What was not done
-----------------

- No sign-off run was made on the repaired database of ``route_grt_repair``, since the flow's
  own extraction already shows it worse than its start. That run's final database stays the
  best routed database of dcu.
- The round has not run as the stage between route and final of a whole routed run of dcu.
- The register bar has not been run on the base revision.
- The guides of the changed nets still come from a global route that counts the kept wires
  against the capacity. Guides that follow each changed net's pins, or a second repair on the
  extracted parasitics of the routed result, were not tried.

Round with held clock wires on route_firm_tree
----------------------------------------------

Since the trials above, the round holds the clock nets' wires through every detailed route and
gives held nets free only at the markers that they block (``eco.rst``). ``make repair``
ran it, as it stood at 0c84c11, on a copy of the routed database of ``route_firm_tree``
(d8fe71d), at 8 threads (run ``repair_firm_tree``)::

    repair: 287 cells added, 181 resized, 115 moved (0.18%), 21 removed
    repair: 1250 nets to route again
    repair: route attempt 1 left 17 markers, at 12 held nets
    repair: route attempt 2 left 0 markers, at 0 held nets
    repair: antenna round 1, 27 nets in violation    (then 7, 1, 1 and 0)
    repair: written after 34 min 11 s

=====================================  ===================  ====================  ===================
flow figures                           start (extracted)    repair's estimate     after the round
=====================================  ===================  ====================  ===================
slow setup WNS / TNS                   -1.546 / -53.3 ns    -0.453 / -4.3 ns      -2.661 / -567.4 ns
fast hold WNS                          -0.074 ns            +0.030 ns             -0.004 ns
slew pins over 0.9 ns at slow          57                   23                    104
=====================================  ===================  ====================  ===================

The clock held, and the round still lost 2.2 ns of setup against its own estimate. An analysis
of the ECO round on the same database (``eco.rst``, *Where the ECO round loses setup*) found the
cause there: the global router takes the changed nets around the kept wires, and the
estimate, which times a changed net on its Steiner tree, does not see it. The base revision's
round therefore repairs hold only (``flow/repair.tcl``); slew and setup stay with the route
stage.

The hold-only round (dffb1de) ran the same way on another copy of that database, at 8 threads
(run ``repair_hold_firm_tree``). Its outputs are the ones used by the run that this commit
rebuilt::

    repair: 18 cells added, 0 resized, 0 moved (0.00%), 0 removed
    repair: 35 nets to route again
    repair: route attempt 1 left 4 markers, at 3 held nets
    repair: wires of 3 signal nets at markers removed
    repair: route attempt 2 left 0 markers, at 0 held nets
    repair: antenna round 1, 1 nets in violation    (then 0)
    repair: written after 19 min 40 s

In the previous trial the same round ran without removing the wires at markers, and two
attempts of eight iterations and one of twenty left one Metal2 short. It was between
``net28656`` and the VSS via stack at the east end of the row at y 1,319 um, at
x 1,459.6 um, beside the odd bank's top macro. That trial was stopped.

After this round, the flow's extraction reads slow setup -1.546 ns (TNS 52.3 ns, as before) and
fast hold +0.037 ns (it was -0.074 ns), with 57 slew pins at slow.
