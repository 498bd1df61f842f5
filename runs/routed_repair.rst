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

On the database of ``route_grt_repair`` the guides of the last row (no reserve, 15 congestion
iterations) routed the repair step of trial 3. That step had repaired to an estimated slow setup
WNS of -0.961 ns (TNS -293.6 ns, 785 endpoints) from -1.251 ns, with 1,024 cells added, 843
resized, 498 moved (0.83%) and 36 removed, and left 4,109 nets to route again. The first detailed
route reached zero markers. Its antenna rounds and extracted figures were still running when this
record was written.

The same round, with the ECO's limits, ran on the database of ``route_new_core``: its detailed
route took 13 min 39 s to zero markers, three antenna rounds followed, and the extracted slow setup
WNS went from -1.183 to -1.572 ns (``eco.rst``). The changed nets' detours, under the half of Metal2
that the kept wires hold, are the likely reason, as in trial 1.

What was not done
-----------------

- The round has not run as the stage between route and final of a whole routed run of dcu, so no
  sign-off run judges it on the base revision.
- The guides of the changed nets still come from a global route that counts the kept wires
  against the capacity; a reserve that matches what the kept wires leave was not tried.
- The extracted figures of the last trial on ``route_grt_repair`` were not read.
