Cone audit before the route
===========================

The audit times the placed netlist before any setup repair and lists every endpoint whose slack
is under a margin, grouped by cone, so that a cone that is too deep is found in the RTL and not
left to the repairs. ``make audit`` runs ``scripts/cone_audit.tcl`` on ``global_place.odb`` of
the build and writes ``cone_audit.txt`` beside it. ``AUDIT_MARGIN`` (ns) and ``AUDIT_OUT``
change the margin and the report. The audit itself takes about a minute on two threads.

What is timed
-------------

``global_place.odb`` holds the synthesized netlist with its clock gates and stitched scan
chains, the tie cells, the macro fan-out buffers, the port buffers, and the buffer trees that
timing-driven global placement keeps (7,000 and 3,093 buffers in its two passes on the clean
build of b55ffca). Those trees were built halfway through the placement, so the audit runs
``repair_design`` once more at the final positions, as the placement stage does, with the case
analysis on ``scan_en`` and ``test_mode`` lifted. It runs no setup repair, so none of the
rebuffer chains of ``place.odb`` is in the timed netlist. On the clean build of b55ffca this
repair reported the same 525 slew, 13 fan-out and 1 capacitance violations and 1,656 buffers as
the placement stage, and it left 1,192 endpoints under zero, the count with which that stage's
setup repair opens (``RSZ-0094``). The audit therefore reads the state that the repairs start
from.

The design is timed at the slow corner alone in functional mode, with ideal clocks and the
SDC's setup uncertainty of 0.2 ns, on the placement estimate of ``flow/settings.tcl``.

A cone is named by the bus of its endpoint and the bus of the start point of that endpoint's
worst path, with bit indices and the register suffix of synthesis removed. Macro pins, clock-gate
pins and ports keep their pin or port name. Each endpoint counts once. The report gives per
cone the endpoint count and worst slack, the cells after the start point on the worst path
(buffers and inverters included, and also counted apart), and the most cells of any of its
endpoints. A table by endpoint bus and the list of every endpoint follow.

The margin
----------

The margin covers what the estimate after the tree loses to the extracted routed database and
what the ECO round loses later, since the ECO revision must also meet setup.

- Run ``wire_fit`` fitted both estimates to the extraction of the clean build of b55ffca
  (runs record *Wire estimates calibrated against the extraction of a routed database*). On the
  same cells, the fitted placement estimate reads the 300 worst extracted endpoints 0.000 ns
  better on average, with a standard deviation of 0.181 ns, 0.364 ns at the 95th percentile and
  0.945 ns at most. We take the 95th percentile and not the maximum, because the tail comes
  from a few nets that detour round the macro rows (``u_lookup0.line_data``, ``net24032``),
  which a placement can move, and their cones are on the list already.
- The ECO round ends below its own estimate. In ``eco_route_firm_tree``, legalizing the new cells
  took the estimate from -0.429 to -0.711 ns. With the best routing method so far,
  ``eco_saved_guides``, the routed round then read -1.217 ns, so its routes lost another
  0.506 ns (runs record *ECO revision dcu_eco on route_new_core*, sections *Where the ECO round
  loses setup* and *Trial: changed nets on guides from a route without the kept wires*).
- The audit uses ideal clocks, while every later reading has the tree. On the tree of the clean
  build, the placement estimate reads the 300 worst endpoints 0.313 ns worse on average with the
  propagated clocks than with ideal ones, and 0.359 ns at the 95th percentile, from the skew
  between taps and the derating of the clock paths that they do not share. This was read in a
  scratch session on ``cts.odb`` with the former wire values (both corners loaded, the 300
  worst endpoints with the tree, then the same endpoints with the clocks set ideal), and no
  script of the repository repeats it.

=================================================  =======================  =====
term                                               measured in              ns
=================================================  =======================  =====
placement estimate against extraction, fitted      ``wire_fit``             0.36
ECO legalization                                   ``eco_route_firm_tree``  0.28
ECO routes, saved guides                           ``eco_saved_guides``     0.51
**M, for the estimate after the tree**                                      1.15
propagated tree against ideal clocks               clean build, cts.odb     0.36
**audit margin, ideal clocks**                                              1.5
=================================================  =======================  =====

No detailed route should start until the estimate after the tree has a setup slack of at least
M = 1.15 ns at slow, and the audit's list at 1.5 ns should be empty before that. The wire and
clock terms are 95th percentiles over the worst endpoints and the ECO terms are losses of the
worst slack, each measured on one build. They do not fall on the same endpoint, so their sum
leans to the safe side. The clock term should shrink once registers that exchange data share a
tap, and the ECO terms once new cells are placed on their nets' old routes.

The audit of the current RTL
----------------------------

First, with the wire values then in force and margins of 1.0 and 0.5 ns (run
``cone_audit_first``, on ``global_place.odb`` of the clean build of b55ffca)::

    cone_audit: 1865 endpoints under 1.000 ns in 87 cones, worst -2.294 ns, written to build/dcu/cone_audit.txt
    cone_audit: 1704 endpoints under 0.500 ns in 70 cones, worst -2.294 ns, written to ...

The same database with the fitted values and the derived margin gave::

    cone_audit: 2818 endpoints under 1.500 ns in 140 cones, worst -2.537 ns, written to ...

The new values also act on timing-driven global placement, so ``make audit`` then rebuilt the
floorplan, the scan chains, the grid and the global placement from the same netlist in a build
of its own, on two threads in 7 minutes (run ``cone_audit_fitted``)::

    [INFO RSZ-0038] Inserted 7308 buffers in 2171 nets.
    [INFO RSZ-0038] Inserted 3478 buffers in 2707 nets.
    [INFO RSZ-0038] Inserted 1873 buffers in 639 nets.
    cone_audit: 2908 endpoints under 1.500 ns in 141 cones, worst -3.028 ns, written to build/fitted/cone_audit.txt

Cones and endpoints under each margin:

===========  ==============  ==============  ==============
margin (ns)  first           fitted values,  fitted values,
                             same placement  new placement
===========  ==============  ==============  ==============
0            51 / 1,192      55 / 1,510      69 / 1,454
0.5          70 / 1,704      75 / 1,754      88 / 1,806
1.0          87 / 1,865      94 / 1,909      99 / 1,978
1.15         \-              112 / 2,066     115 / 2,159
1.5          \-              140 / 2,818     141 / 2,908
WNS / TNS    -2.294 / -677   -2.537 / -820   -3.028 / -1,341
===========  ==============  ==============  ==============

The two placements differ only in the wire values, yet their worst cones moved by up to 0.5 ns,
and in the new one ``u_store_queue.entry_full`` starts most cones of the fill unit. A cone
within about 0.5 ns of the margin can therefore land on either side of it in the next build.

The worst cones of ``cone_audit_fitted`` (ns, cells on the worst path):

======  =====  =====  ===  =================================  ===================================
worst   count  cells  buf  endpoint bus                       start point bus
======  =====  =====  ===  =================================  ===================================
-3.028  1      35     13   ``engine_way``                     ``u_fill.valid``
-2.816  1      42     18   ``u_fill.line_store_equal``        ``u_store_queue.head``
-2.803  1      43     19   ``u_fill.line_store_equal``        ``u_store_queue.entry_full``
-2.738  2      40     17   ``u_fill.line_bank_equal``         ``u_store_queue.head``
-2.511  2      33     11   ``u_arbiter.taken_before_load0``   ``u_fill.valid``
-2.483  2      42     18   ``u_fill.line_bank_equal``         ``u_store_queue.entry_full``
-2.347  1      32     10   ``u_lookup0.read_store``           ``u_fill.valid``
-2.276  1      32     10   ``u_lookup1.read_store``           ``u_fill.valid``
-2.141  53     35     18   ``lfb_line``                       ``u_store_queue.entry_full``
-2.099  2      31     10   ``u_arbiter.engine_takes``         ``u_fill.valid``
-2.025  27     36     19   ``lfb_byte_valid``                 ``u_store_queue.entry_full``
-1.954  256    36     17   ``lfb_data``                       ``u_store_queue.entry_full``
-1.887  128    25     12   ``ld0_rsp_data``                   ``aln_lfb_hit``
-1.823  124    26     17   ``ld1_rsp_data``                   ``aln_lfb_hit``
-1.800  25     37     18   ``u_fill.stored_bytes``            ``u_store_queue.entry_full``
-1.543  56     29     14   ``load_event_line``                ``aln_lfb_hit``
-1.433  56     30     14   ``repair_line``                    ``aln_lfb_hit``
-1.256  128    26     9    ``u_lookup0.bank_line_data``       ``u_bank0.entry``
-1.226  256    25     10   ``u_lru.replace_way``              ``u_bank0.entry``
-1.158  1      26     10   ``u_load1.ram_overlap``            ``u_load1.req_addr``
-1.122  210    22     9    ``u_lru.replace_way``              ``u_bank1.entry``
-0.980  1      27     7    ``u_load0.ram_overlap``            ``u_load0.req_addr``
-0.787  28     23     8    ``event_first_addr``               ``u_store_pipe.g_half.u_decode.syndrome``
-0.643  115    20     6    ``u_lookup1.bank_line_data``       ``lookup_tag``
======  =====  =====  ===  =================================  ===================================

Four start points feed most of the failing cones: ``u_store_queue.entry_full`` and
``u_store_queue.head`` (the fill unit's line compares, ``lfb_line``, ``lfb_byte_valid`` and
``lfb_data``), ``u_fill.valid`` (the engine and the store-read decisions) and ``aln_lfb_hit``
(the load responses and the repair line). The buffers on these paths are the fan-out and wire
buffers of ``repair_design``, not rebuffer chains.

With ideal clocks every clock-gate enable passes by more than 1.1 ns (``u_victim.u_victim_gate``
at 1.119 ns, and the store queue's entry gates near 3 ns in the first run), so their misses after
the tree come from their clock, not from their cones. The cones of depth 0, macro outputs into
``u_bank*.capture_*`` and ``u_bank*.entry`` at 1.05 to 1.35 ns, have no logic to remove. The
macros' clock arrives about 0.74 ns before the registers' after the tree, so the clock term
works for them instead of against them.

A check that fails
------------------

The script stops with a ``FAIL`` line and exit status 1 when the margin is not a number, when it
cannot read the database, when the database holds no design or has unplaced instances, when the
constraints fail to read or ``check_setup`` finds a problem, and when no endpoint is constrained.
Run on bad inputs::

    AUDIT_DB=/nonexistent.odb
    cone_audit: FAIL cannot read the database /nonexistent.odb
    AUDIT_DB=build/dcu/floorplan.odb
    cone_audit: FAIL build/dcu/floorplan.odb has 37117 unplaced instances
    AUDIT_MARGIN=abc
    cone_audit: FAIL margin abc is not a number of ns

Each exited with status 1.

Not run or not checked
----------------------

- The audit runs neither the tree's nor the route's repairs, so a listed cone may pass after
  them. That is intended.
- The clock term was measured on the present tree with the former wire values, and the ECO
  terms on rounds whose start database missed setup.
- No route was run with the new wire values, so M was not checked against a routed database
  built with them.
