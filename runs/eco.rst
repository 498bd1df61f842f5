ECO revision dcu_eco on route_new_core
======================================

Run ``eco_route_new_core`` applied ``flow/eco.tcl`` (the repair round of ``flow/repair.tcl`` with the
late change's limits from ``eco/dcu_eco.sdc``: hold uncertainty 60 ps, transition 0.6 ns on every
net) to the final database of run ``route_new_core``, on six threads, with the scripts of commit
e40a096 in a copy of the checkout of that run. The round only adds and resizes cells, legalizes only
those and routes only the nets whose pins changed.

What the round did
------------------

The round's own lines::

    routed, extracted: slow setup WNS -1.183 TNS -263.149, hold WNS -0.092 TNS -0.455 ns
    routed, extracted: fast setup WNS 2.314 TNS 0.000, hold WNS -0.136 TNS -3.452 ns
    routed, extracted: 1737 slew, 9 capacitance and 12 fanout violations
    repair: 1030 cells added, 1313 resized, 970 moved (1.54%), 0 removed
    repair: 4819 nets to route again
    repair: detailed route after 13 min 39 s
    repair: antenna round 1, 116 nets in violation
    repair: antenna round 2, 32 nets in violation
    repair: antenna round 3, 4 nets in violation
    repair: written after 34 min 48 s

Each corner of the result was then extracted in a session of its own and timed with the ECO's
constraints:

===============================  ========================  ==========================
figure                           before (route_new_core)   after (dcu_eco)
===============================  ========================  ==========================
slow setup WNS, TNS              -1.183 ns, -263.1 ns      -1.572 ns, -522.9 ns
hold WNS at slow                 -0.092 ns                 +0.138 ns
hold WNS at typical              (not read)                +0.081 ns
hold WNS at fast                 -0.136 ns                 +0.017 ns
slew pins over 0.6 ns, slow      1,737                     635
slew pins over 0.6 ns, typical   (not read)                71
slew pins over 0.6 ns, fast      (not read)                2
capacitance pins over, slow      9                         0
cells added, resized, moved      -                         1,030, 1,313, 970 (1.54%)
===============================  ========================  ==========================

The figures are the flow's own extraction (``flow/extract.tcl``), not sign-off's.

What failed
-----------

- The ECO must keep setup WNS non-negative, and the start database already misses by 1.183 ns. The
  round made it worse, by 0.389 ns and twice the TNS: the hold buffers and the slew buffers at the
  0.6 ns limit both lie on paths that missed setup already, and the setup repair, which may neither
  remove buffers nor swap pins, did not win the delay back.
- 635 nets still break 0.6 ns at slow, most of them long nets whose drivers the round sized up but
  did not buffer within the 2% of moved instances.
- The antenna state after the third round is judged only by the sign-off run.

Sign-off
--------

``signoff run signoff/dcu_eco.toml`` judged the result from the same checkout, with the ECO's own
limits. Lock, design, size, structure, placement, equivalence, crossings, grid, bench, parasitics,
corners, frozen (clock tree, pins, pin order, outline and logic), constrained, exceptions, power,
sdc, routing, coverage, LVS and DRC pass, and every hold item passes at 60 ps. These fail::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -1.42 ns (at least 0), lookup_tag[7]$_DFF_P_/Q to u_lookup0.bank_line_data[125]$_DFF_P_/D; 811 of 13700 endpoints miss, by 397.9 ns in all
    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 616 pins over; worst _33740_/A 1.512 ns (at most 0.6)
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net29855 on Metal3 at u_bank0.cell_969/B (ratio 341.35, at most 200.00)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 189.52 ps (at most 150), u_lookup1.ram_line[10]$_DFF_P_/CLK; 23 of 5632 pins over

The run ended SIGNOFF FAIL, since it was made before the ``dcu_eco`` rows of ``signoff/pending``
existed, and without ``--record``, so its ``record`` item stopped with "runs/signoff.csv has no row for
dcu_eco". Each miss now stands in ``signoff/pending``; the run was not repeated.

The own scripts ran on this database one by one, with the ECO's parasitics and constraints, not
through ``make signoff-own-eco``: hold buffers 556, 0.98% of the cell area; outline 54.4%; insertion
delay clk mean 2.444 ns, worst 2.874 ns; clock-net slew worst 0.506 ns at slow, 0.372 ns at typical and
0.296 ns at fast, in func mode. All pass. Scan shift, four-state and the shift mode's clock slew were
not run on it.

The round on route_grt_repair, registers barred
-----------------------------------------------

A second run, ``eco_route_grt_repair``, applied the round of commit 2f03fbe to a copy of the final
database of ``route_grt_repair`` (commit 51c21f6), on four threads. That round bars the register
cells from the resizer, since resized registers took their clock nets into the new route in the
base revision's trials (``routed_repair.rst``). The start parasitics are those of that run's views.
The repair step's own lines, whose repaired figures are estimates (changed nets on their
placement Steiner trees)::

    routed, extracted: slow setup WNS -1.251 TNS -501.815, hold WNS 0.026 TNS 0.000 ns
    routed, extracted: fast setup WNS 2.207 TNS 0.000, hold WNS -0.044 TNS -0.494 ns
    routed, extracted: 5799 slew, 0 capacitance and 7 fanout violations
    [INFO RSZ-0034] Found 2546 slew violations.
    [INFO RSZ-0038] Inserted 2252 buffers in 2175 nets.
    after slew repair, changed nets estimated: 55 slew, 0 capacitance and 1 fanout violations
    after setup repair, changed nets estimated: slow setup WNS -0.357 TNS -56.574, hold WNS 0.025 ...
    [INFO RSZ-0032] Inserted 117 hold buffers.
    after hold repair, changed nets estimated: fast setup WNS 2.207 TNS 0.000, hold WNS 0.030 ...
    repair: 2819 cells added, 1707 resized, 983 moved (1.58%), 0 removed
    repair: 8038 nets to route again

The start database already misses setup at slow by 1.251 ns in the flow's extraction (1.134 ns
at sign-off), and every other mode and corner meets setup.

Its route step had 8,038 nets to route, nearly twice the 4,819 of the run on ``route_new_core``.
The first detailed route reached zero markers after 43 minutes. The three antenna rounds found
208, 33 and 9 nets and added 363, 106 and 12 diodes, and the route after the third round ended
at 24 markers, with 4 antenna nets left. The route step took 99 minutes. Each corner of the
result was then extracted in a session of its own::

    repaired, extracted: slow setup WNS -2.582 TNS -558.256, hold WNS -0.967 TNS -19.051 ns
    repaired, extracted: slow 1163 slew, 2 capacitance and 13 fanout violations
    repaired, extracted: typ setup WNS 0.937 TNS 0.000, hold WNS -0.916 TNS -37.778 ns
    repaired, extracted: fast setup WNS 1.880 TNS 0.000, hold WNS -0.848 TNS -81.487 ns

===============================  =====================  ========================
figure (flow extraction)         before                 after, registers barred
===============================  =====================  ========================
slow setup WNS, TNS              -1.251 ns, -501.8 ns   -2.582 ns, -558.3 ns
hold WNS at fast                 -0.044 ns              -0.848 ns
slew pins over 0.6 ns, slow      5,799                  1,163
router markers                   266                    24
===============================  =====================  ========================

Barring the registers did not keep the clock: the worst hold path, ``store_miss_be[1]`` to
``u_store_pipe.be[35]``, is captured at 3.845 ns against a launch at 2.265 ns, so a clock net
was still routed again. Its leaf net (``clk_tree_clk_gate_driver32832_l0_6_net33434``) and the
two nets above it have the same pins as in the start database, so the round did not remove
their wires: the detailed router took them up itself while it cleared markers beside the
changed nets. Holding the clock wires in place during the route is the next step. The ECO failed here on hold, setup,
slew and routing, and no sign-off run or own script judged this database.

Clock wires held through the route
----------------------------------

The registers were barred from the resizer, yet the clock tree did not stay frozen. Comparing the
wires of the start database with those of ``eco_route_new_core`` net by net, 146 of the 1,762
clock nets and 3,157 untouched signal nets had changed, though no clock net had lost its wire in
the round. The detailed router takes them up itself while it clears markers beside the changed
nets.

The round now holds the clock nets through every detailed route. Each clock net that keeps its
wire is made a special net: its wire is detached, its shapes are copied as special wires, and its
guides are set aside. After the route the special wires are removed and the same wire and guides
are put back, so an untouched clock net keeps its wire exactly. The trial ``eco_held_route_new_core``
ran this round on a copy of the final database of ``route_new_core``, on four threads, and two
faults of the router came up on the way:

- With their guides kept, the special nets gave 762 lines of
  ``[ERROR DRT-0218] Guide is not connected to design for net clk_tree_...`` and the session ended
  after guide preparation with no further message. The guides are now set aside.
- At the end of the route the router crashed in ``updateDbAccessPoints``
  (``Signal 11 received``, ``odb::dbITerm::setAccessPoint``). Access points are now found by
  ``pin_access`` before any net is made special, and ``detailed_route -no_pin_access`` reads them.

With every clock net held, the router could not clear the markers where a changed net meets a
clock wire on Metal2. 191 of 196 markers named a clock net. The first attempt therefore stops
after eight iterations, and the held nets at its markers are left free, with their wires, for the
second attempt.

=======================================  ==================  ===========================
route of the 4,701 changed nets          clock nets held     markers left
=======================================  ==================  ===========================
every clock net held, 20 iterations      1,762               186 after 11, stopped
every clock net held, 8 iterations       1,762               140, at 59 clock nets
second attempt, those 59 free            1,703               0 after 5
=======================================  ==================  ===========================

The first route took 38 minutes. The antenna repair then gave diodes to 36 untouched clock nets,
since its ratio margin also takes nets that meet the rule, and their wires were removed. The clock
nets are now held through ``repair_antennas`` as well, and up to five antenna rounds are run,
since three left one net over the ratio in ``eco_route_new_core``. The round with that change was
started again from the same legalized repair, with the scripts of commit 2848f48 on four threads.
The repair step's own lines, whose figures are estimates on the changed nets::

    routed, extracted: slow setup WNS -1.183 TNS -263.149, hold WNS -0.092 TNS -0.455 ns
    after hold repair, changed nets estimated: slow setup WNS -0.817 TNS -194.170, hold WNS 0.095 TNS 0.000 ns
    after hold repair, changed nets estimated: fast setup WNS 2.311 TNS 0.000, hold WNS 0.030 TNS 0.000 ns
    after hold repair, changed nets estimated: 88 slew, 0 capacitance and 1 fanout violations
    repair: 1211 cells added, 1244 resized, 923 moved (1.46%), 0 removed
    repair: 4701 nets to route again

The route step did not finish. Its output stops about 17 minutes after the start, inside the first
route attempt with every clock net held, in the router's iteration 2 of 8::

    repair: wires of 1762 nets (CLOCK) held
    [INFO DRT-0199]   Number of violations = 29347.
    [INFO DRT-0199]   Number of violations = 6467.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 90% with 6194 violations.
        elapsed time = 00:02:45, memory = 3866.02 (MB).

No error, signal or exit status follows, and the kernel log has no out-of-memory kill, so the
cause is not known. Up to that line the route gave the same violation counts, iteration by
iteration, as the first attempt of the earlier trial, which went on to 140 markers. No database
was written, so nothing of this round was extracted, timed or compared with the start, and
sign-off did not judge it.

In the table the start is ``route_new_core``, the old round is ``eco_route_new_core`` and the
held round is this trial.

====================================  ============  ============  ============
figure                                start         old round     held round
====================================  ============  ============  ============
clock nets with changed wires         -             146 of 1,762  not measured
untouched signal nets, changed wires  -             3,157         not measured
register clock pins over 150 ps, typ  15            23            not measured
slow setup WNS                        -1.183 ns     -1.572 ns     not measured
slew pins over 0.6 ns, slow           1,737         635           not measured
antenna nets                          not read      1 (sign-off)  not measured
instances moved                       -             1.54%         1.46%
====================================  ============  ============  ============

The register clock slew and the changed wires come from our own measurement on each database,
the antenna count of ``eco_route_new_core`` from its sign-off run, and the rest from the flow's
extraction.

These stay open:

- Whether holding the clock nets keeps the tree frozen through a whole round. The route step has
  to run again from the same legalized repair before any of the empty cells can be filled.
- The clock nets freed at markers. In the earlier trial 59 of 1,762 were released for the second
  attempt, so those nets can still be rerouted, and how far their wires move was never measured.
- Setup. Holding wires does nothing for it, and the start already misses by 1.183 ns against
  the specification's non-negative WNS.

Held round on route_sized
-------------------------

The round of 2848f48 ran once more, from the final database and views of ``route_sized``, with
the scripts of 602281e on four threads beside other runs (trial ``eco_held_route_sized``). This
time it went through to a written database in 60 min 43 s. Its own lines::

    repair: 1012 cells added, 712 resized, 546 moved (0.85%), 0 removed
    repair: wires of 1888 nets (CLOCK) held
    repair: route attempt 1 left 114 markers, at 43 held nets
    repair: route attempt 2 left 0 markers, at 0 held nets
    repair: antenna round 1, 79 nets in violation
    repair: antenna round 2, 17 nets in violation
    repair: antenna round 3, 1 nets in violation
    repair: 0 antenna nets left

So the mechanism holds through a whole round: the second attempt, with the 43 clock nets at
markers released, ends clean, and the antenna rounds converge with every clock wire held.

=====================================  ===================  ==================
flow extraction                        start (route_sized)  after the round
=====================================  ===================  ==================
slow setup WNS / TNS                   -3.460 / -504.3 ns   -2.925 / -712.7 ns
fast hold WNS                          -0.255 ns            -0.022 ns
slow hold WNS                          -0.174 ns            +0.169 ns
pins over 0.6 ns at slow               1,842                526
pins over 0.6 ns at typical            not read             74
=====================================  ===================  ==================

Not measured on this round: how far the 43 released clock nets moved, the register clock slew
at typical, and sign-off of any kind. Setup TNS grew by 208 ns while WNS improved, and the hold
buffers on failing setup paths are the likely cause; we did not sort the endpoints.

Round on route_firm_tree
------------------------

``make eco`` ran the same round on the final database and views of ``route_firm_tree``
(d8fe71d, at 8 threads beside the base revision's sign-off run). Its route step took 35 min 51 s::

    repair: 907 cells added, 633 resized, 471 moved (0.74%), 0 removed
    repair: route attempt 1 left 69 markers, at 40 held nets
    repair: route attempt 2 left 0 markers, at 0 held nets
    repair: antenna round 1, 76 nets in violation
    repair: antenna round 2, 16 nets in violation
    repair: antenna round 3, 3 nets in violation
    repair: 0 antenna nets left

=====================================  =======================  ==================
flow extraction                        start (route_firm_tree)  after the round
=====================================  =======================  ==================
slow setup WNS / TNS                   -1.546 / -53.3 ns        -2.542 / -144.8 ns
fast hold WNS (60 ps)                  -0.094 ns                +0.025 ns
pins over 0.6 ns at slow               1,660                    465
pins over 0.6 ns at typical            not read                 87
fanout violations                      12                       4
=====================================  =======================  ==================

Hold passes at every corner, and the round fixed 72% of the slew pins within 0.74% of moved
instances. Setup lost 1 ns on the routed wires, as in the two rounds before. The repair's own
estimate after its setup step was not compared path by path with the extraction, so where the
loss arises is not known.

The whole sign-off run of ``dcu_eco`` on this round (``--record``, lock judged) ended::

    SIGNOFF OPEN dcu_eco (not signed off): 28 passed; open: slack, electrical

Frozen passes with 471 instances moved (0.73%), and hold passes at 60 ps (fast WNS 0.047 ns).
Routing, antennas, DRC and LVS pass, so the round's own routes cleared the Metal2 spacing and the
antenna net that the base revision keeps. Setup misses by 2.371 ns at slow (389 endpoints, TNS
77.7 ns), from ``u_lookup1.bank_line_data[24]`` to ``u_load0.out_uncorrectable_clean``, and 445
pins at slow are over 0.6 ns (worst 2.424 ns at ``place28361/A``), 87 at typical and 30 at fast.
``make signoff-own-eco`` passed every script: clock-net slew 0.544 ns at slow, insertion delay
2.712 ns at worst, hold buffers 2.25% of the cell area, utilization 54.8%.

Where the ECO round loses setup
-------------------------------

The round on ``route_firm_tree`` was taken apart in scratch OpenROAD sessions at the slow
corner. The repair step was run again with its state written out at each step, and it gave the
logged figures exactly (-0.432 ns after its setup repair, 907 cells added, 3,001 nets torn).
For each state, the start SPEF covered the nets that kept their wires, and placement
estimates covered the changed nets. These scripts are not part of the flow.

==========================================  ==============  ===========
state                                       slow WNS        TNS
==========================================  ==============  ===========
after the repair (estimate)                 -0.429 ns       n/a
after legalization (estimate)               -0.711 ns       -19.1 ns
after legalization, changed nets on their   -2.795 ns       -185 ns
global routes
after the route (extracted)                 -2.542 ns       -144.8 ns
==========================================  ==============  ===========

- Legalization costs about 0.28 ns. New and resized cells moved up to 212.6 um, while the
  unchanged cells stayed locked.
- The route costs about 1.8 ns more, and the global router causes it:

  - Across the 3,001 changed nets, the routed length is 1.51 times the half-perimeter, against
    1.10 in the base route. The guides are as long as the routed wires.
  - The capacitance was estimated at 128.5 pF and extracted at 173.5 pF.
  - The 300 nets that were routed at twice their half-perimeter or more carry 33.8 pF of the
    45 pF excess.

- On the worst path, three changed nets add 2.54 ns:

  - ``_07147_``: half-perimeter 124 um, routed 773 um, slew 0.44 ns rising to 2.42 ns
  - ``net28360``: 244 um, routed 724 um
  - ``net41997``: 105 um, routed 829 um

- The launch and capture clocks moved by 0.03 ns at most on 19 of the 20 worst paths.
- The unchanged nets' capacitance rose by 0.7%.
- 142 nets kept their wires but were given new guides later in the route step, most likely in
  the antenna rounds. This was not confirmed.

With the kept wires in place, the global router finds the capacity near the changed nets used
up and routes around it. An estimate from the Steiner tree cannot see this. The following
were not tried as flow changes: a second repair pass on the global routes' parasitics, a
setup repair after legalization, and guides that do not detour.

Round on repair_hold_firm_tree
------------------------------

The base revision now ends with the hold-only repair round (dffb1de). ``make eco`` ran the ECO's
round on that final database and its views, from the clean checkout at 8 threads, beside the base
revision's sign-off run (run ``eco_repair_hold_firm_tree``). Its route step took 36 min 47 s::

    repair: 888 cells added, 642 resized, 476 moved (0.74%), 0 removed
    repair: 2992 nets to route again
    repair: route attempt 1 left 69 markers, at 38 held nets
    repair: route attempt 2 left 0 markers, at 0 held nets
    repair: antenna round 1, 81 nets in violation    (then 21, 5 and 0)

===================================  ==============================  ==================  ===================
flow figures (60 ps hold, 0.6 ns)    start (repair_hold_firm_tree)   repair's estimate   after the round
===================================  ==============================  ==================  ===================
slow setup WNS / TNS                 -1.546 / -53.3 ns               -0.438 / -5.3 ns    -2.268 / -150.6 ns
fast hold WNS                        +0.017 ns                       +0.030 ns           +0.026 ns
pins over 0.6 ns at slow             1,654                           68                  555
pins over 0.6 ns at typical / fast   not read                        not read            110 / 35
===================================  ==============================  ==================  ===================

The round is the same as on ``route_firm_tree``. Only the 18 hold cells of the base revision's
round differ in the start database. The outcome is also much the same: the changed nets' new
routes detour, as analysed above, and take 1.8 ns of setup and about 490 slew pins back.

Trial: changed nets on guides from a route without the kept wires
-----------------------------------------------------------------

This trial was run on the legalized database of the round on ``route_firm_tree``
(``eco/legal.odb``: 907 cells added, 3,001 nets torn), with scratch copies of the round's scripts
that are not part of the flow. At 6 threads (run ``eco_saved_guides``), it ran in two steps:

- A guide session read ``legal.odb``, removed the wire of every signal net, routed globally with
  the route stage's own layer reserve (30 congestion iterations), and wrote out the guides of the
  torn nets.
- The route session then ran the round's own global route among the kept wires, which sets up
  the router. It replaced each torn net's guides with the saved ones (layer, via layer, box and
  flags, as the held wires are restored), and then ran the round's detailed route and antenna
  rounds unchanged.

The saved guides of 60 nets missed one pin each. The router connected them anyway::

    repair: saved guides, 3001 torn nets with two pins or more, 60 with 60 pins outside their guides, 0 with guides in pieces, 674666 um of guides
    repair: route attempt 1 left 935 markers, at 51 held nets
    repair: route attempt 2 left 574 markers, at 0 held nets
    repair: route attempt 3 left 6 markers, at 0 held nets
    repair: detailed route after 149 min 18 s
    repair: antenna round 1, 66 nets in violation    (then 14, 5 and 0; each round's route left 0 markers)
    repair: written after 185 min 40 s
    repaired, extracted: slow setup WNS -1.217 TNS -58.956, hold WNS 0.128 TNS 0.000 ns
    repaired, extracted: 252 slew, 0 capacitance and 6 fanout violations

========================================  =====================  ======================
flow extraction at slow (60 ps, 0.6 ns)   the round as it is     on the saved guides
========================================  =====================  ======================
setup WNS / TNS                           -2.542 / -144.8 ns     -1.217 / -59.0 ns
pins over 0.6 ns                          465                    252
route step (threads)                      35 min 51 s (8)        185 min 40 s (6)
========================================  =====================  ======================

The detours were the cause. On short guides, the round ends 0.33 ns better than its start
(-1.546 ns) instead of 1 ns worse. It still misses setup, and the estimate (-0.432 ns) was still
not reached. The saved guides ignore the kept wires, so the router needed 2.5 hours to fit the
changed nets in. No sign-off run was made on the trial's database, and the flow does not contain this trial.

Trial: saved guides for the detoured nets only
----------------------------------------------

The second form (run ``eco_saved_guides_detoured``) started from the same ``eco/legal.odb`` and
ran the same guide session, on six threads. The route session took the saved guides only for the
torn nets whose guides among the kept wires ran more than 1.2 times as long as the saved ones,
plus 20 um. Every other torn net kept the guides of the round's own global route. Its own lines::

    repair: route among kept wires, 3001 torn nets with two pins or more, 50 with 50 pins outside their guides, 0 with guides in pieces, 799461 um of guides
    repair: guides of 561 of 3097 torn nets replaced, 160373 um of guides for 282103 um
    repair: route attempt 1 left 473 markers, at 45 held nets
    repair: route attempt 2 left 243 markers, at 0 held nets
    repair: route attempt 3 left 7 markers, at 0 held nets
    repair: detailed route after 118 min 47 s
    repair: antenna round 1, 67 nets in violation    (then 21, 3 and 0; each round's route left 0 markers)
    repair: written after 138 min 04 s
    repaired, extracted: slow setup WNS -1.856 TNS -69.084, hold WNS 0.160 TNS 0.000 ns
    repaired, extracted: 334 slew, 0 capacitance and 7 fanout violations

The torn nets' routed length came to 1.33 times their half-perimeter (1.34 on every saved guide,
1.53 as the round is), so the detours of the changed nets were gone in this form too. Setup came
out 0.64 ns worse than the first form all the same, and the difference lies in untouched nets.
Against the start database, 74 nets that the round did not tear grew by more than 50 um (60 in
the first form), 20.6 mm in all (16.0 mm). The worst path, to ``ld0_rsp_data[92]``, spends
1.55 ns in ``_41436_`` (``sg13g2_nand2_1``), whose untouched output net ``_12478_`` the detailed
router took up and routed again at 790 um against 57 um at the start (525 um in the first form).
Twelve ``ld0_rsp_data`` endpoints lead the list, from -1.856 to -1.324 ns.

=========================================  ==================  ==================  ==================
flow extraction at slow (60 ps, 0.6 ns)    the round as it is  every torn net      detoured nets only
=========================================  ==================  ==================  ==================
setup WNS / TNS                            -2.542 / -144.8 ns  -1.217 / -59.0 ns   -1.856 / -69.1 ns
pins over 0.6 ns                           465                 252                 334
torn nets, routed / half-perimeter         1.51                1.34                1.33
untouched nets grown by more than 50 um    not measured        60                  74
route step (threads)                       36 min (8)          186 min (6)         138 min (6)
=========================================  ==================  ==================  ==================

The lengths were read from the wires of each database. Both trials ran beside other work. No sign-off
run was made on this database either.

Changed nets on saved guides, untouched nets held
-------------------------------------------------

Both trials show that the changed nets route short once their guides ignore the kept wires, and
that the detailed router then makes room for them by taking up untouched nets and detouring
those. The round in the flow now does both halves at once:

- A ``guide`` session between the repair and the route reads the legalized database, removes
  every wire, routes globally under the route stage's own layer reserve (30 congestion
  iterations) and saves the guides of the changed nets.
- The route session runs its global route among the kept wires as before, which sets up the
  router, and then gives every changed net its saved guides. A changed net that a marker names
  after an attempt gets its saved guides again when it is routed anew.
- Only nets that kept their wires through the repair are held, so a net that the route gave a
  wire is never held in a later attempt. With ``repair_held_types`` set to ``CLOCK SIGNAL`` every
  untouched net is held through the detailed route and the antenna repair as the clock nets
  are, and only the nets at the markers of an attempt are freed for the next one, with their
  wires. Nets that gain a diode in
  the antenna rounds are still routed among the kept wires.

The base revision's round is unchanged, since its switches are set by ``flow/eco.tcl`` only.

Figures on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair of the clean checkout's ECO round (888 cells added, 642 resized, 476 moved, 2,992
nets torn) was timed at slow in scratch sessions, with the kept nets on the start database's
SPEF and the torn nets on the parasitics of each global route. The guide figures are the route
step's own lines::

    repair: changed nets without the kept wires, 2992 nets, 667587 um of guides on 522674 um of half-perimeter (1.28), 61 pins outside their guides
    repair: changed nets among the kept wires, 2992 nets, 799886 um of guides on 522674 um of half-perimeter (1.53), 54 pins outside their guides

==============================================  ======================  ==================
slow, estimate                                  among the kept wires    on saved guides
==============================================  ======================  ==================
changed nets, guides / half-perimeter           1.53                    1.28
changed nets, capacitance on the global route   180.1 pF                149.1 pF
setup WNS / TNS                                 -2.050 / -214.2 ns      -0.934 / -16.6 ns
==============================================  ======================  ==================

The placement estimate of the same legalized database reads -0.711 / -19.8 ns. On the saved
guides the worst endpoint is ``u_load0.ram_overlap``, the address-overlap cone that the RTL
still carries. The untouched nets keep their wires, so their ratio stays that of the base
route.

Detailed route with every untouched net held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` ran the round of dd763c2 on the clean checkout's build at 4 threads (trial
``eco_held_saved_guides``, started at 09:40 UTC beside other work). The base revision's repair
was held back (``make -o build/dcu/repair.odb eco``), since its round does not use the new
switches, so the round started from the same final database and views as
``eco_repair_hold_firm_tree``. The repair and the guide session gave the figures above. The
route's own lines so far::

    repair: wires of 61638 nets (CLOCK SIGNAL) held
    repair: route attempt 1 left 3491 markers, at 3111 held nets
    repair: wires of 954 signal nets at markers removed
    repair: wires of 58527 nets (CLOCK SIGNAL) held
    repair: route attempt 2 left 759 markers, at 171 held nets
    repair: wires of 96 signal nets at markers removed
    repair: wires of 58356 nets (CLOCK SIGNAL) held
    [INFO DRT-0199]   Number of violations = 687.    (iteration 9 of 20 of the third attempt)

===========================  ==========================  ==========================
route attempt                every torn net on saved     saved guides, untouched
                             guides (eco_saved_guides)   nets held (this trial)
===========================  ==========================  ==========================
1, 8 iterations              935 markers                 3,491 markers
2, 8 iterations              574 markers                 759 markers
3, up to 20 iterations       6 markers                   687 after 9 iterations
===========================  ==========================  ==========================

Holding every untouched net doubles what the router has to clear in the first attempt, and the
third attempt has stalled near 690 markers, 340 of them Metal2 shorts, at about 10 minutes an
iteration. Only 171 held nets were at the markers of the second attempt, so most of what is left
lies between the changed nets and the nets already freed, in places where the held wires leave
too few tracks. The route step was stopped after 3.5 hours, in the ninth iteration of the third attempt with 687
markers after 724 and 693, since it no longer converged.
Nothing of this trial has been extracted or timed, and its untouched nets have not been
measured. Freeing only three times is too coarse for this many held nets. The next form
should free the held nets at the markers every few iterations until the route is clean, or
hold only the untouched nets near the critical paths.

Until a held round routes clean, ``flow/eco.tcl`` keeps the saved guides and holds the clock
nets only. That form finished routing in ``eco_saved_guides`` (-1.217 ns, 252 slew pins, 0
markers after the antenna rounds), but in a scratch copy of the scripts that did not yet give
the changed nets at markers their saved guides again. It has not been run from the flow.

Sizing first and new buffers on the old wires
---------------------------------------------

Two more changes to the repair were tried on the base revision of ``eco_repair_hold_firm_tree``
(its final database and views, copied into a build of 75032ff) with scripts of commit 500360b
and scratch copies of them, on four threads. Each trial ran only the repair step and the guide
step. The guide step now also times the changed nets on its routes without the kept wires,
while every other net keeps the start parasitics, and so gives an estimate of what the saved
guides can reach before any detailed route::

    changed nets on the guides without the kept wires, estimated: slow setup WNS -1.363 TNS -30.333, hold WNS 0.198 TNS 0.000 ns
    changed nets on the guides without the kept wires, estimated: fast setup WNS 1.871 TNS 0.000, hold WNS 0.017 TNS 0.000 ns
    changed nets on the guides without the kept wires, estimated: 124 slew, 0 capacitance and 2 fanout violations

These are the lines of the round as committed (trial ``eco_trial_committed``). The round is
repeatable: the same scripts gave the same 855 new cells and 2,811 torn nets each time. It
differs from the round of ``eco_held_saved_guides`` (888 cells, 2,992 nets) because the flow's
settings changed in between.

Sizing in place for slew
~~~~~~~~~~~~~~~~~~~~~~~~

The first form sized up each driver of a net over 0.6 ns, one size at a time within the free
span of its row, and kept a size only if every pin of the net then met the limit with the round's
10% margin and neither setup nor hold got worse. 527 drivers led nets over the limit, and 268 of
them had a larger size of their own cell. The measurement did not hold:

- Trying the larger sizes on one driver and setting it back (``place29717``, ``sg13g2_buf_2``)
  took slow setup WNS from -1.546 to -3.501 ns. The swapped cell's nets lose their extracted
  parasitics, and the resizer estimates them again only inside its own commands.
- ``est::estimate_parasitic_net`` crashed before any resizer command had run (``Signal 11``, in
  ``computeAverageCutResistance``). After one, the pass read slow setup WNS -8.832 ns and fast
  setup WNS -5.295 ns, so its estimates were not usable either.
- ``repair_design`` with every buffer and inverter barred, which would only size, stopped with
  ``[ERROR RSZ-0022] no buffers found``.

So no slew repair by sizing alone is in the flow. ``repair_design`` still sizes 482 drivers
before it buffers 875 nets.

Sizing first for setup
~~~~~~~~~~~~~~~~~~~~~~

``repair_timing -setup -sequence sizeup`` ran ahead of the round's own setup repair (trial
``eco_trial_sizing``). It sized 268 cells, and the setup repair after it inserted 193 buffers and
sized 92 more cells, against 216 buffers and 153 sized cells without it. 23 fewer new nets cost
207 more resized cells, and a resized cell tears every net on its pins, so the round had 3,171
nets to route against 2,811.

Buffers on the old wires
~~~~~~~~~~~~~~~~~~~~~~~~

Before legalization each new buffer is moved to the nearest point of its net's start wire that
lies outside the macros and placement blockages. A buffer whose nets are all new takes the wire
of the start net further up its chain. Every cell that is neither new nor resized stays locked
while the rest are legalized. Of the 849 new buffers, half lay within 3.6 um of the old wire
and 90% within 68 um. The farthest lay 1,075 um away, where the old wire had detoured. Moved
without a bound (trial ``eco_trial_old_routes``), a chain of setup buffers on the worst path,
``ld0_size[1]`` to ``load_arb_index[2]``, lost 0.086 ns. The flow therefore moves only buffers within
20 um of the old wire (trial ``eco_trial_old_routes_20``), which placed 657 buffers there and
left 192 where the repair had put them::

    repair: 657 new buffers put on their nets' old routes, up to 19.9 um from where the repair placed them, 192 farther from them, 6 without an old route
    repair: 855 cells added, 601 resized, 455 moved (0.71%), 0 removed
    repair: largest displacement of a moved cell 136.8 um
    repair: buffers on old routes legalized up to 149.2 um from them, 18.2 um on average

Estimates
~~~~~~~~~

The figures are the guide step's estimate at slow (torn nets on the routes without the kept
wires, every other net on the start parasitics), except the slew count, which covers every
corner loaded (slow and fast).

==================================  ===========  ==========  ============  ==============  ================
trial                               WNS (ns)     TNS (ns)    slew pins     torn nets       moved
==================================  ===========  ==========  ============  ==============  ================
eco_trial_committed                 -1.363       -30.3       124           2,811           459 (0.72%)
eco_trial_sizing                    -1.023       -30.9       153           3,171           581 (0.91%)
eco_trial_old_routes                -1.449       -29.0       135           2,811           454 (0.71%)
eco_trial_old_routes_20             -1.363       -31.9       124           2,811           455 (0.71%)
eco_trial_sizing_old_routes         -1.085       -31.3       164           3,171           577 (0.90%)
eco_trial_sizing_old_routes_20      -1.085       -33.4       153           3,171           578 (0.90%)
==================================  ===========  ==========  ============  ==============  ================

``eco_trial_sizing_old_routes`` is a first start of ``make eco`` at 500360b, stopped in its
first detailed route once its guide step had read worse than the committed form. The guides of
the torn nets ran 1.27 to 1.30 times their half-perimeter in every trial. Sizing
first moved the worst endpoint, from ``load_arb_index[2]`` at -1.363 ns to
``event_uncorrectable[0]`` at -1.023 ns, but the next endpoints lost about 0.2 ns each
(``u_arbiter.engine_takes[1]`` -0.965 ns against -0.764 ns), TNS did not improve, and it left 29
more slew pins and 360 more nets to route. It was therefore left out. The buffers on the old
wires within 20 um change no estimate, since the routes without wires do not see the kept wires.
What they can change is the detailed route, which the round from the flow measures. That form,
without sizing first, is the one in ``flow/eco.tcl`` from fb90318.

The round from the flow
~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` then ran the round of fb90318 end to end, ECO final included, on the same base at
four threads (run ``eco_old_routes``, 2 h 50 min). The base was held back with ``make -o
build/dcu/final.odb -o build/dcu/views/done``, since the settings changed after it was built.
Its repair and guide steps gave the lines of ``eco_trial_old_routes_20`` above. The route
step's own lines::

    repair: changed nets among the kept wires, 2811 nets, 789466 um of guides on 510050 um of half-perimeter (1.55), 48 pins outside their guides
    repair: changed nets on saved guides, 2811 nets, 658299 um of guides on 510050 um of half-perimeter (1.29), 57 pins outside their guides
    repair: wires of 1905 nets (CLOCK) held
    repair: route attempt 1 left 860 markers, at 42 held nets
    repair: wires of 322 signal nets at markers removed
    repair: route attempt 2 left 6 markers, at 0 held nets
    repair: route attempt 3 left 0 markers, at 0 held nets
    repair: detailed route after 115 min 28 s
    repair: antenna round 1, 79 nets in violation    (then 20, 1 and 0; each round's route left 0 markers)
    repair: 0 antenna nets left
    repair: written after 153 min 47 s
    repaired, extracted: slow setup WNS -1.689 TNS -61.048, hold WNS 0.138 TNS 0.000 ns
    repaired, extracted: 361 slew, 0 capacitance and 5 fanout violations
    repaired, extracted: typ setup WNS 0.758 TNS 0.000, hold WNS 0.115 TNS 0.000 ns
    repaired, extracted: fast setup WNS 1.945 TNS 0.000, hold WNS 0.020 TNS 0.000 ns

The route converged, so no stop was needed. Wire lengths were read from the shapes of the start,
legalized and final databases. The 2,808 torn nets with two pins or more were routed at 1.34
times their half-perimeter. Of the 1,905 held clock nets, 25 changed length, by 10 um at most,
which are among the 42 freed at the markers of the first attempt. Among the nets that kept their
wires into the route, 158 grew by more than 50 um, 38.4 mm in all, and these include the 327
signal nets at markers that were routed again. ``_12478_`` went from 57 to 70 um.

========================================  =========================  =====================  =====================
flow figures (60 ps hold, 0.6 ns)         eco_repair_hold_firm_tree  eco_saved_guides       eco_old_routes
========================================  =========================  =====================  =====================
slow setup WNS / TNS                      -2.268 / -150.6 ns         -1.217 / -59.0 ns      -1.689 / -61.0 ns
hold WNS at fast / slow                   +0.026 / +0.152 ns         not read / +0.128 ns   +0.020 / +0.138 ns
pins over 0.6 ns at slow / typ / fast     555 / 110 / 35             252 / not read         361 / 34 / 9
cells added, resized                      888, 642                   907, 633               855, 601
instances moved                           476 (0.74%)                471 (0.74%)            455 (0.71%)
largest displacement of a moved cell      not read                   212.6 um, any cell     136.8 um
changed nets' guides / half-perimeter     1.53                       1.28                   1.29
changed nets routed / half-perimeter      not read                   1.34                   1.34
markers after route attempts 1, 2, 3      69, 0                      935, 574, 6            860, 6, 0
route step (threads)                      36 min 47 s (8)            185 min 40 s (6)       153 min 47 s (4)
untouched nets grown by more than 50 um   not read                   60 (16.0 mm)           158 (38.4 mm)
antenna nets left                         0                          0                      0
========================================  =========================  =====================  =====================

``eco_saved_guides`` started from the legalized database of the round on ``route_firm_tree``,
which differs from this base by the 18 hold cells of the base revision's round. The other two
start from the same base. Its displacement counts the new cells as well, and that of
``eco_old_routes`` only the cells of the start database.

The saved guides keep their gain against the round among the kept wires: 0.58 ns of WNS, 90 ns
of TNS and 194 slew pins at slow. The second route attempt left 6 markers against 574, and the
detailed route took 115 minutes on four threads against 149 on six, but the repair also tore 190
fewer nets than in ``eco_saved_guides``, so the part that the buffers on the old wires had in it
is not separated. Setup came out 0.33 ns worse than the estimate of the guide step (-1.363 ns)
and 0.47 ns worse than ``eco_saved_guides``. The worst path, ``u_lookup1.bank_line_data[19]`` to
``u_load0.out_uncorrectable_clean`` at -1.689 ns, shows why. Its net ``_07255_`` kept its wire
into the route at 90.9 um and came out at 635.1 um, so the ``sg13g2_xnor2_1`` that drives it
now sees 0.154 pF, at a slew of 1.971 ns and a delay of 1.567 ns. The untouched neighbours that
the router takes up to fit the changed nets in are still the largest loss, and there are more of
them here than in either saved-guide trial.

``make signoff-own-eco`` then passed every script on this database: scan shift through 8 chains
of 5,634 flops, four-state, insertion delay (clk mean 2.293 ns, worst 2.715 ns), hold buffers
(2.25% of the cell area), clock-net slew in both modes (worst 0.538 ns at slow) and outline
(utilization 54.8%).

Not checked on ``eco_old_routes``: no sign-off run was made, so every timing and slew figure
above is the flow's own extraction. The equivalence to the frozen RTL was
left out, since this base was built from older RTL than the freeze. The held clock nets were
compared by wire length only, not shape by shape. Which of the 158 grown nets were freed at
markers, and which the router took up itself, was not sorted.
