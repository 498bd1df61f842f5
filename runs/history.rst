Closure history
===============

Release 1.0 (commit c7ea18e) holds the base revision of run ``repair_hold_firm_tree`` and the ECO
revision of run ``eco_repair_hold_firm_tree``. Both fail on setup at slow and on transition, and
pass every other class. Each attempt on those two classes is listed below with the record that
holds its reports.

The base revision
-----------------

Run ``repair_hold_firm_tree`` is the flow of dffb1de. It takes the routed database of
``route_firm_tree`` (d8fe71d, built from an empty build folder in a clean checkout) and runs the
repair round that now sits between route and final. The route stage runs OpenROAD twice,
first for the repair and sizing on the estimates, then for the buffering on the global routes,
fill and detailed routing. Each stage saves a database in ``build/dcu/`` and is redone only when
the content of its inputs changes.

The repair round on the routed database (``flow/repair.tcl``) repairs only hold in the base
revision (18 cells). It routes the changed nets again with the clock wires held, and gives new
routes to every net that a router marker names. The route stage ended at 17 markers and the
round at none. The route stage's antenna rounds found 104, 7 and 1 nets, and the round's found
1 net, then none. With the round,
hold (fast 0.063 ns), routing, DRC and antennas pass.

Setup is unchanged by the round. We did not keep slew and setup repair in it, because on the same
database they took the flow's slow setup from -1.546 to -2.661 ns. The changed nets' new global
routes detour around the kept wires, and the repair's estimate does not see this.

===============================  =====================================  =====================
step                             slow setup                             run
===============================  =====================================  =====================
after the clock tree (estimate)  WNS -0.779 ns, TNS -46.9 ns            route_firm_tree
views (flow extraction)          WNS -1.546 ns                          route_firm_tree
whole sign-off run               WNS -1.437 ns, 128 of 13,704           repair_hold_firm_tree
                                 endpoints, TNS 19.3 ns
===============================  =====================================  =====================

The views, the whole sign-off run with ``--record`` (lock judged, at 8a44f2f) and ``make
signoff-own`` ran on ``repair_hold_firm_tree``. The sign-off run ended SIGNOFF OPEN with 27
groups passing, and slack (setup only) and electrical open, each with its row in
``signoff/pending``. Every own script passed.

The ECO revision
----------------

``make eco`` on ``repair_hold_firm_tree`` is run ``eco_repair_hold_firm_tree``. The round added
888 cells, resized 642 and moved 0.74% of the instances, with the clock wires held. Unlike the base
revision, it repairs slew, setup and hold on the routed database. Its sign-off run (``--record``,
at ed7b786) ended SIGNOFF OPEN with 28 groups passing, among them frozen, hold at 60 ps, routing,
antenna, DRC, LVS and clocks. Setup (-2.159 ns) and 544 slew pins over 0.6 ns at slow are open,
both caused by the detours of the changed nets' new routes.

Release 1.0
-----------

``signoff run --release`` of both revisions from the clean checkout of c7ea18e ended SIGNOFF FAIL
on slack and electrical only, the two classes listed in ``signoff/pending`` (28 groups pass for
dcu and 29 for dcu_eco). ``make handoff`` in the same checkout built every view of both revisions
from ``repair_hold_firm_tree`` and its ECO round, and checked them, with their pins on the pin order
file (run ``handoff_repair_hold_firm_tree``, manifests naming c7ea18e). The commits after c7ea18e
change only ``runs/``, the texts of the rows in ``signoff/pending`` (not their keys), the README and
the documents.

RTL freeze
----------

RTL freeze is declared at commit 1877795. Recorded changes followed at d732b00, 77ebe98 and
a21c9e3. The last registers the store miss from ALN, which takes it off the head of the load
allocation's setup paths after the tree.

Attempts on setup
-----------------

Six different attempts have missed setup of the base revision.

=======================================  ========  ===========================  ==========================
attempt                                  commit    slow setup WNS               record
=======================================  ========  ===========================  ==========================
first route                              29d300d   -1.936 ns                    `Channel mouths
                                                                                <channel_mouths.rst>`__
repair on the global routes              51c21f6   -1.134 ns                    `Repair on the global
                                                                                routes
                                                                                <global_route_repair.rst>`__
new core with calibrated wire estimates  5aa3dba   -1.1155 ns, the best WNS     `Route of the new core
                                                                                <new_core_route.rst>`__
sizing on the global routes              b0104e3   -3.315 ns                    `Route with drivers sized
                                                                                <route_sized.rst>`__
held tree                                d8fe71d   -1.437 ns, TNS 19.3 ns,      `Route on the held tree
                                                   the best TNS                 <route_firm_tree.rst>`__
setup repair on its routed database      d8fe71d   -2.661 ns (flow extraction)  `Repair round on the
                                                                                routed database
                                                                                <routed_repair.rst>`__
=======================================  ========  ===========================  ==========================

Attempts on transition
----------------------

Transition of the base revision has missed in five attempts, counted as pins over 0.9 ns at slow:
810 in route_grt_repair (51c21f6), 327 in route_new_core (5aa3dba), 124 in route_sized (b0104e3),
57 in route_firm_tree (d8fe71d), and 104 after the slew repair on its routed database (flow extraction). The 57 pins
of the sign-off run reach 1.414 ns at worst, and 6 macro input pins are over their own limits at
typical and at fast.

The ECO revision has missed setup and transition in four rounds, all in `ECO revision dcu_eco on
route_new_core <eco.rst>`__.

=====================================  ===============  ===============  ================
round                                  read in          slow setup WNS   pins over 0.6 ns
=====================================  ===============  ===============  ================
e40a096 on route_new_core              sign-off         -1.42 ns         616
held clocks, 2848f48, on route_sized   flow extraction  -2.925 ns        526
held clocks on route_firm_tree         sign-off         -2.371 ns        445
held clocks on repair_hold_firm_tree   sign-off         -2.159 ns        544
=====================================  ===============  ===============  ================

A trial that gave the changed nets guides from a global route without the kept wires
(``eco_saved_guides``) read -1.217 ns and 252 slew pins in the flow's extraction, against -2.542 ns
and 465 pins for the round as it is. It is not in the flow. ``signoff/pending`` lists every miss
with its figure and cause.

Sign-off classes
----------------

The table gives the state of each class in the sign-off runs of ``repair_hold_firm_tree`` and
``eco_repair_hold_firm_tree``.

==========================  ==================================================================
class                       state
==========================  ==================================================================
documents                   specification, interface, design review and integration notes
                            written, with a design review row for each closure finding
protocol models             both pass (``make model``), and every counterexample is a
                            directed case in the bench's protocol run
RTL                         full size with ``LFB_COUNT`` = 2, frozen with the changes above
bench                       12 runs, coverage and mutants pass
gate-level runs             every run passes on both netlists
equivalence, RTL match      pass
constraints                 func and shift, with sdc, constrained, exceptions and corners
                            passing
floorplan                   core 2,304 x 1,538.46 um, pins from ``constraints/pin_order.txt``,
                            which the CI check holds them to
LVS, clocks, IR, power      pass
routing, DRC, antennas      pass after the repair round
timing after routing        setup at slow open, hold passes
electrical                  open in both revisions
own scripts                 all pass: scan shift, four-state, insertion delay, hold buffers,
                            clock-net slew and outline
hand-off views              built from both revisions in the clean checkout of c7ea18e and
                            checked
==========================  ==================================================================

Since release 1.0
-----------------

The RTL was re-timed three times at the causes that release 1.0's runs name and frozen at
7029918, then mended for two data faults and frozen again at 0d0df8f. No release followed 1.0.
On the frozen RTL:

- The cone audit leaves 1,036 endpoints under its 1.5 ns margin, worst -0.097 ns (run
  rtl6b_final, `The sixth RTL change <sixth_change.rst>`__).
- The odd bank moved to the core's east edge, and the spine took the east column's 60 um
  (0dadd27). With the odd bank's channel nets led out by the spine (32c7084), the placement
  passes the route stage's detour check, the tree ends at +0.082 ns and the global routes read
  +0.140 ns and fast hold +0.062 ns after the stage's repair (run east_flush_exits, `The spine
  takes the east column <east_flush.rst>`__).
- That detailed route did not converge. After iteration 8 it held 7,327 markers, three quarters of
  them in the spine at channel T's height, against 604 for release 1.0's route (run east_flush).
- A partial blockage of 80% over the spine at channel T's height during global placement only
  (7098599) thins the cells there, for 0.30 ns of placed slack. Its detailed route came down to
  523 markers after iteration 14, 382 of them in two 50 um tiles at the spine's centre where the
  tag macros' write selects stand (run band_flow). Its first antenna round had not ended at
  landing, so the route stage did not end.
- On the flow with the band, the cone audit of the frozen RTL lists 725 endpoints in 108 cones
  under 1.5 ns, worst -0.153 ns (run audit21_base). A trial RTL change that decodes the
  aligner's selects at SEL took ``ld0_rsp_data`` and ``ld1_rsp_data`` from -0.153 and -0.120 to
  +0.380 and +0.491 ns on one placement each, with nearly every data bit still under the margin
  (run audit21_aligner). It was not reviewed and is not in the repository.
- The ECO round routes the untouched nets that lose their wires in its own route step again on
  guides from those wires (b0d54d8). On release 1.0's base the sign-off command's slack and
  electrical groups (a partial run) read -1.075 ns at slow, 106 endpoints, against -2.159 ns and
  391 for release 1.0's ECO revision, and 284 pins over 0.6 ns at slow against 544, with the
  base's own address-overlap path now the worst (run eco_own_routes, `ECO revision dcu_eco on
  route_new_core <eco.rst>`__).
- Two data faults in legal traffic were mended in the RTL, which is frozen again at 0d0df8f: a store
  that merged in the cycle in which its line-fill buffer was kept was never written back, and a
  poisoned word taken from the pending store write came back without the error flag. Each has a
  bench case that failed before the mend (`Data faults in legal traffic <data_faults.rst>`__).
- The global route reserves horizontal tracks over the spine's centre at channel T (1586e70). On
  band_flow's tree database the detailed route then left 1,103 markers after iteration 7 against
  2,767 (run centre_reserve, `The spine takes the east column <east_flush.rst>`__).
- The specification gives the block 1% of the 3% static drop, and the locked limits now set that
  bar for both revisions, so the sign-off command's own ir check holds it.
- Run mend_route took the mended RTL through the route stage, whose antenna rounds route their
  nets again on guides from their own wires, the repair round, the ECO round and the whole
  sign-off of both revisions (`Sign-off of the mended RTL <mend_signoff.rst>`__). Each revision
  passes every class but transition: setup +0.325 ns and hold +0.040 ns with 19 pins over 0.9 ns
  at slow in the base, setup +0.011 ns and hold +0.027 ns with 72 pins over 0.6 ns in the ECO
  revision, and a static drop of 0.248% and 0.235% on VDD.
- A slew round after the repair round was tried and taken out, since the nets that it routed
  again detoured in the spine and slow setup fell to -1.702 ns (run mend_slew).
- The tree stage groups the clock gates above and below the spine's middle, and the route stage
  splits every net over 0.6 ns on the last global route half-way along its guides (`Clock-net
  slew and long routes <long_route.rst>`__). On run long_route_06's first route a partial
  sign-off read 1 pin over 0.9 ns at slow (0.933 ns) and the own check 0.414 ns on the clock
  pins. That layout had not reached its final database or a whole sign-off run.

Records
-------

``runs.csv`` has a row for every run, failed ones too. ``signoff.csv`` holds the figures of the
last whole sign-off runs written with ``--record``, and ``paths/`` the worst setup and hold path
of each mode and corner of the last whole sign-off run (``scripts/path_excerpts.py``). The records, in the order of
the work:

- `Line-fill buffer count <lfb_count.rst>`__
- `First placements of the full netlist <placement.rst>`__
- `First clock trees <clock_tree.rst>`__
- `First global route <global_route.rst>`__
- `First pass to GDS <first_pass.rst>`__
- `Channel mouths <channel_mouths.rst>`__
- `Repair on the global routes and the second whole sign-off run <global_route_repair.rst>`__
- `Wire estimates calibrated against the extraction of a routed database <wire_calibration.rst>`__
- `Outline, pin order and global placement on the new core <outline_placement.rst>`__
- `Route of the new core, to zero router markers <new_core_route.rst>`__
- `ECO revision dcu_eco on route_new_core <eco.rst>`__
- `Repair round on the routed database <routed_repair.rst>`__
- `Store miss registered ahead of the load allocation <store_miss_register.rst>`__
- `Route with drivers sized on the global routes <route_sized.rst>`__
- `Tree cells held, wide tree nets and repair without buffer chains <clock_tree_firm.rst>`__
- `Route on the held tree <route_firm_tree.rst>`__
- `Release 1.0 <release.rst>`__
- `Placement repair without buffer chains <placement_chains.rst>`__
- `Cone audit before the route <cone_audit.rst>`__
- `Clock skew between taps and the clock gates' enables <clock_skew.rst>`__
- `Transition of the base revision <base_transition.rst>`__
- `Fan-out trees in place of buffer chains at placement <fanout_trees.rst>`__
- `Closure at the cause: RTL cones, fan-out trees and the tree <closure_cause.rst>`__
- `Time of the route stage <route_time.rst>`__
- `Design repair in the tree stage <tree_repair.rst>`__
- `Placement at the odd bank's spine mouths <bank_mouths.rst>`__
- `North-south routing through the spine <spine_routing.rst>`__
- `The fifth RTL change on the integration line <fifth_change.rst>`__
- `The sixth RTL change <sixth_change.rst>`__
- `Clock nets on the global routes <clock_routes.rst>`__
- `Detailed route of the fifth change <int5_route.rst>`__
- `The even bank's channel T mouth <channel_t_mouth.rst>`__
- `Where the detailed route crowds <route_crowding.rst>`__
- `The spine takes the east column <east_flush.rst>`__
- `Data faults in legal traffic <data_faults.rst>`__
- `Sign-off of the mended RTL <mend_signoff.rst>`__
- `Clock-net slew and long routes <long_route.rst>`__
