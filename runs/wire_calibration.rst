Wire estimates calibrated against the extraction of a routed database
=====================================================================

The repairs before routing see wires only through the layer values of ``set_layer_rc`` (global
routes) and ``set_wire_rc`` (placement). They were first fitted to the routed database of run
``route_grt_repair`` (commit 51c21f6), where the extraction read 0.65 ns worse than the global
routes. On the flow of today the three readings of one design still disagree: after the tree
the placement estimate reads -0.779 ns at slow, the global routes of the same cells -2.047 ns,
and the extraction after every repair -1.546 ns (run ``route_firm_tree``). Run ``wire_fit``
fitted the values again, on the clean build of b55ffca, whose flow files are those of
``route_firm_tree`` and which gives the same three figures::

    BUILD=<build> WIRE_OUT=<folder> FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 scripts/wire_calibration.tcl
    BUILD=<build> WIRE_OUT=<folder> WIRE_DB=<build>/cts.odb WIRE_ESTIMATES_ONLY=1 FLOW_THREADS=2 openroad ... scripts/wire_calibration.tcl

The first reads ``final.odb`` and the slow SPEF of the views with the slow corner alone loaded,
and took 8 minutes on two threads. The second reads the database after the tree under both
estimates, with the values in force and with the fitted ones of the first, in 2 minutes.
``WIRE_SPEF``, ``WIRE_ENDPOINTS`` (300) and ``WIRE_PATHS`` (100) change the other inputs.

Method
------

- For every signal and clock net, the wire capacitance (coupling counted to ground) and the sum
  of the resistors were taken from the SPEF, and the length per layer and the via count from
  the detailed wires. Capacitance and resistance per routed um of each layer, and ohms per via,
  were fitted by least squares over the nets longer than 20 um.
- The detailed wires were then removed in the session, and the placement was routed globally
  with the layers and adjustments of the route stage (``flow/route_common.tcl``). A global-route
  value is the routed value times the routed over global length on its layer, divided by the
  estimator's own length factor. The placement capacitance is the extraction's total over the
  Steiner length, and the placement resistance leaves out the via stacks at the pins.
- The worst paths pass nets that detour round the macro rows, which no value per um can see
  (below). Each estimate's capacitance was therefore scaled by one factor, found by secant
  steps, so that the mean slack of the 300 worst extracted endpoints under the estimate equals
  the extraction's. For the placement the factor acts on ``set_wire_rc -signal``, for the
  global routes on every layer. Resistance keeps its fit.
- The clock values were kept. Their capacitance fit (1.858e-4 against 1.926e-4 pF/um) moved the
  launch clock of the worst paths from 0.110 to 0.134 ns earlier than extracted, and the tree
  is balanced on the values in force.
- The 100 worst extracted paths were timed again under each estimate through their own pins,
  and their slack was split into launch clock, capture clock and data delay.

The script's own lines::

    wire_calibration: 63742 of 63742 nets annotated from .../views/dcu_slow.spef
    wire_calibration: 34778 of 63742 nets longer than 20 um routed
    wire_calibration: placement estimate, capacitance times 1.0682, mean slack difference over 300 endpoints 0.173 to 0.000 ns
    wire_calibration: global_routing estimate, capacitance times 1.0369, mean slack difference over 300 endpoints 0.100 to -0.001 ns

The fitted values
-----------------

The per-net fit moved every value by less than 6%. The values in force, from the first fit,
still matched the nets' capacitance. Every routing layer again fitted to 0.44 ohm/um, and a via
to 20.06 ohm (29.67 ohm a global-route via, since the router places 1.48 times the global
route's vias).

=======  =========  =========  =======  ===========  ===========  ===========  ===========
layer    routed um  global um  routed/  C old        C new        R old        R new
                               global   (pF/um)      (pF/um)      (kOhm/um)    (kOhm/um)
=======  =========  =========  =======  ===========  ===========  ===========  ===========
Metal1   0          0          \-       1.69121E-04  1.75364E-04  8.54576E-03  8.54576E-03
Metal2   1,354,523  1,833,761  0.739    1.64514E-04  1.77418E-04  3.51799E-04  3.54281E-04
Metal3   2,082,405  2,475,670  0.841    1.90093E-04  1.97002E-04  4.02562E-04  4.03168E-04
Metal4   1,146,502  1,101,298  1.041    2.78994E-04  2.74117E-04  5.11910E-04  4.97398E-04
Metal5   1,277,281  1,309,738  0.975    2.40425E-04  2.34094E-04  4.75194E-04  4.65977E-04
=======  =========  =========  =======  ===========  ===========  ===========  ===========

================  ===========  ===========  ===========  ===========  ===========
set_wire_rc       R old        R new        C old        C net fit    C new
                  (kOhm/um)    (kOhm/um)    (pF/um)      (pF/um)      (pF/um)
================  ===========  ===========  ===========  ===========  ===========
-signal           7.89420E-04  7.85753E-04  2.37176E-04  2.35468E-04  2.51539E-04
-clock            8.42931E-04  8.42931E-04  1.92582E-04  1.85771E-04  1.92582E-04
================  ===========  ===========  ===========  ===========  ===========

The new layer capacitances are the net fit times 1.037, and a via is 29.67 ohm instead of
30.35 ohm. The values are in ``flow/settings.tcl`` for the slow corner, and the typical and fast
corners take them scaled as before.

Nets
----

Extracted over estimated capacitance of signal nets, summed over each class (median of the
nets in parentheses):

=============  ======  =============  =============  =============  =============
routed length  nets    global, old    global, new    placement,     placement,
                                                     old            new
=============  ======  =============  =============  =============  =============
up to 20 um    28,031  0.615 (0.60)   0.576 (0.56)   0.877 (0.87)   0.827 (0.82)
20 to 100 um   18,713  1.017 (1.01)   0.961 (0.95)   0.953 (0.96)   0.898 (0.90)
100 to 500 um  12,509  1.028 (1.08)   1.003 (1.04)   0.952 (0.97)   0.898 (0.92)
over 500 um    2,584   0.929 (0.94)   0.930 (0.94)   1.074 (1.01)   1.013 (0.95)
=============  ======  =============  =============  =============  =============

Net by net, the new values read signal nets over 20 um up to 10% heavier than extracted on
the placement and up to 8% on the global routes, which is the price of the factors. Short nets
keep a global-route estimate 1.7 times their extraction. The global routes run from gcell to
gcell, and the tools allow no correction that depends on a net's length: ``set_wire_rc`` takes one value per um (or one horizontal and one vertical),
``set_layer_rc`` one per layer and cut, and ``set_routing_alpha`` changes the Steiner tree of a
net with three pins or more, not the length of a two-pin net.

Paths
-----

Setup slack of the 300 worst extracted endpoints, each on its own worst path under each
source, as the estimate's slack less the extraction's (ns):

=====================  =======  ======  =====  =====  =====
source                 worst    mean    sd     p95    max
=====================  =======  ======  =====  =====  =====
extraction             -1.546   \-      \-     \-     \-
global routes, old     -1.389   0.086   0.131  0.307  0.749
global routes, new     -1.502   -0.001  0.130  0.221  0.654
placement, old         -0.783   0.155   0.181  0.525  1.118
placement, new         -0.994   0.000   0.181  0.364  0.945
=====================  =======  ======  =====  =====  =====

The 100 worst extracted paths through their own pins, estimate less extraction in ns (mean and
standard deviation):

=================  ===============  ===============  ===============  ===============
part               placement,       placement,       global,          global,
                   old              new              old              new
=================  ===============  ===============  ===============  ===============
slack              0.238 (0.239)    0.071 (0.237)    0.208 (0.171)    0.110 (0.165)
later launch       0.110 (0.044)    0.108 (0.044)    -0.203 (0.059)   -0.189 (0.056)
earlier capture    -0.035 (0.051)   -0.033 (0.051)   0.253 (0.058)    0.240 (0.056)
more data delay    0.162 (0.230)    -0.004 (0.228)   0.154 (0.208)    0.056 (0.194)
=================  ===============  ===============  ===============  ===============

The data delay that the placement estimate misses lies in a few nets whose routes are three to
four times their Steiner length. Summed over the 100 paths, the largest are:

=======  =======  =======  =======  =======  =================================
delay    C ext    C est    routed   Steiner  net
(ns)     (fF)     (fF)     (um)     (um)
=======  =======  =======  =======  =======  =================================
0.936    475.7    323.5    2,351    1,364    ``net24032`` (9 pins)
0.548    184.4    42.6     778      180      ``u_lookup0.line_data[19]``
0.530    186.2    49.0     732      207      ``u_lookup1.line_data[19]``
0.462    172.7    49.0     630      206      ``u_lookup0.line_data[68]``
0.460    171.2    50.2     697      212      ``u_lookup0.line_data[72]``
=======  =======  =======  =======  =======  =================================

``u_lookup0.line_data[19]`` runs from a cell of the bank to a buffer 178 um north of it, on the
other side of the macro row of ``u_bank0.u_data_way0_low``, and ``u_lookup0.line_data[68]``
likewise across ``u_bank0.u_data_way1_high``. Over the macros only Metal5 is free, and it runs
east-west, so both routers go round the row's end (the other nets were not looked at). The global routes see those lengths, so they miss less data delay, but they read
the clock tree 0.2 to 0.25 ns late at both ends, because short clock nets on the global routes
carry about 1.8 times their extracted capacitance. The placement estimate reads the launch clock
0.11 ns early and the capture clock about right.

The database after the tree
---------------------------

=======================  ===============  ===============
cts.odb, slow alone      values in force  fitted values
=======================  ===============  ===============
placement estimate       -0.802 / -41.0   -0.968 / -98.5
global routes            -2.047 / -78.3   -2.256 / -111.7
=======================  ===============  ===============

(WNS / TNS in ns.) With both corners loaded, as in the tree stage, the placement estimate reads
-0.779 ns, because the port budgets take the mean clock arrival over the loaded corners. The
gap between the two estimates stays at 1.2 to 1.3 ns after the fit, while on the routed cells
both come within 0.01 ns of the extraction on average. The tree's repair brings every path
that the placement estimate sees to its margin and leaves the detoured paths behind, so the
gap is found in the paths and not in the values per um.

Caveats
-------

- The factors were set on the worst endpoints of the extraction, which lean towards those that
  the estimates read too well, so they err to the pessimistic side.
- They were fitted at slow and act at every corner. At fast, data paths now read slower than
  before, which makes the hold estimate a little optimistic. The route stage still repairs
  hold with 0.12 ns of margin on the global routes.
- The route stage's setup margin of 0.15 ns was chosen for placement estimates that read the
  worst paths 0.18 ns better than extracted. They now agree on average.
- One routed database was fitted. The detours belong to its placement, so the fit should be
  repeated once the cones of the RTL change.
- With the new values the flow was rebuilt only up to global placement, for the cone audit
  (runs record *Cone audit before the route*). Their effect on routed slack and slew is not
  known.

A check that fails
------------------

The script stops with a ``FAIL`` line and exit status 1 when it cannot read the database or
the SPEF, when the database has no detailed routing (unless only the estimates are asked for),
when the SPEF misses a net of the database, when no net is long enough to fit or the fit is
singular, when an estimate takes another path than the extraction through the same pins, and
when no factor brings the mean slack difference within 5 ps. The helper also stops when a
path report cannot be parsed. Run on bad inputs::

    WIRE_SPEF=.../views/missing.spef
    wire_calibration: FAIL cannot read the SPEF /var/cache/cuyuni-dcu/rel2/dcu/views/missing.spef
    WIRE_DB=.../missing.odb
    wire_calibration: FAIL cannot read the database /var/cache/cuyuni-dcu/rel2/dcu/missing.odb
    WIRE_DB=.../cts.odb
    wire_calibration: FAIL /var/cache/cuyuni-dcu/rel2/dcu/cts.odb has no detailed routing
    wire_calibration.py compare, with paths_global.json cut short
    wire_calibration: FAIL unparsed report in .../paths_global.json: Unterminated string starting at: line 3751 column 19 (char 99994)

Each exited with status 1.
