Wire estimates calibrated against the extraction of a routed database
=====================================================================

The repairs before routing see wires only through the layer values of ``set_layer_rc`` (global
routes) and ``set_wire_rc`` (placement). On the routed database of run ``route_grt_repair``
(commit 51c21f6) the extracted wires read 0.65 ns worse at the slow corner than the global
routes had promised, and 810 pins broke the 0.9 ns slew limit once routed. We fitted the layer
values to the extraction of that database, net by net, with ``scripts/wire_calibration.tcl``::

    BUILD=<run folder> FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 scripts/wire_calibration.tcl

It reads ``final.odb`` and the slow view's SPEF (``views/dcu_slow.spef``, written by
``flow/extract.tcl`` with the pattern rules, the cut resistances and the slow capacitance
scaled by 1.12) with the slow corner alone loaded, and writes its tables and
``calibrated.tcl`` to ``wire_calibration/`` in the run folder. ``WIRE_DB``, ``WIRE_SPEF`` and
``WIRE_OUT`` point it elsewhere. The run took about three minutes on two threads.

Method
------

- For every signal and clock net, the wire capacitance (coupling counted to ground, pins left
  out) and the sum of the resistors were taken from the SPEF, and the length per layer and the
  via count from the detailed wires.
- Capacitance and resistance per routed um of each layer, and ohms per via, were fitted by
  least squares over the 30,686 nets longer than 20 um.
- The detailed wires were then removed in the session and the placement was routed globally
  with the layers and adjustments of the route stage. Each net was estimated from the global
  routes and from the placement, with the values in force and again with the new ones.
- A global-route value is the routed value times the routed over global length on its layer.
  The estimator's capacitance comes to 0.916 times the reported global lengths times the layer
  values, so the new values are divided by 0.916. One common factor of 1.015 then makes the
  long nets' capacitance estimate add up to the extraction.
- A placement capacitance is the extraction's total over the Steiner length of the long nets.
  The placement resistance keeps only the part that grows with length. The via stacks at the
  pins (47 ohm a pin on signal nets, fitted beside it) load only the pin itself.

The estimator reduces its networks as it builds them, so an estimate's resistance could not be
read back. The tables give it as the layer lengths times the layer values, scaled by 0.916,
plus one cut per global via.

What the fit gave
-----------------

Every routing layer from Metal2 to Metal5 fitted to 0.44 ohm/um, and a via to 20.06 ohm, which
is the extraction's cut value. The old resistances were 1.4 to 5.7 times too high. Metal5 had
0.86e-4 pF/um against 2.19e-4 extracted, and with the old values a net over 500 um was
estimated 37% short of its capacitance. The global router reports 37% more Metal2
and 19% more Metal3 than the detailed router builds, while Metal4 carries 7% more once routed.
The router also places 1.51 times the global route's vias.

=======  =========  =========  =======  =========  ===========  ===========  ===========  ===========
layer    routed um  global um  routed/  C fitted   C old        C new        R old        R new
                               global   (pF/um)    (pF/um)      (pF/um)      (kOhm/um)    (kOhm/um)
=======  =========  =========  =======  =========  ===========  ===========  ===========  ===========
Metal2   1,216,230  1,671,206  0.728    2.039E-04  1.69121E-04  1.64514E-04  2.53519E-03  3.51799E-04
Metal3   1,969,499  2,352,557  0.837    2.048E-04  1.82832E-04  1.90093E-04  1.54329E-03  4.02562E-04
Metal4   1,082,377  1,014,610  1.067    2.359E-04  1.66454E-04  2.78994E-04  6.31424E-04  5.11910E-04
Metal5   1,360,845  1,373,299  0.991    2.189E-04  8.57431E-05  2.40425E-04  6.84051E-04  4.75194E-04
=======  =========  =========  =======  =========  ===========  ===========  ===========  ===========

Metal1 carries no routed length, so it keeps its value. Vias go from the LEF's 20 ohm to
30.35 ohm a cut, which makes the global route's vias add up to the router's.

================  ===========  ===========  ===========  ===========
set_wire_rc       R old        R new        C old        C new
                  (kOhm/um)    (kOhm/um)    (pF/um)      (pF/um)
================  ===========  ===========  ===========  ===========
-signal           2.07259E-03  7.89420E-04  1.73072E-04  2.37176E-04
-clock            2.48603E-03  8.42931E-04  1.44812E-04  1.92582E-04
================  ===========  ===========  ===========  ===========

Length over nets longer than 20 um: signal routed/global 0.883, routed/Steiner 1.089,
global/Steiner 1.233; clock 0.773, 0.957 and 1.238.

Estimates against the extraction
--------------------------------

Extracted over estimated capacitance of signal nets, summed over each class (median of the
nets in parentheses):

=============  ======  =============  =============  =============  =============
routed length  nets    global, old    global, new    placement,     placement,
                                                     old            new
=============  ======  =============  =============  =============  =============
up to 20 um    28,654  0.589 (0.57)   0.596 (0.58)   1.196 (1.19)   0.873 (0.87)
20 to 100 um   15,836  1.009 (0.99)   1.002 (0.99)   1.305 (1.31)   0.952 (0.95)
100 to 500 um  11,080  1.297 (1.24)   1.048 (1.09)   1.314 (1.34)   0.959 (0.98)
over 500 um     2,829  1.590 (1.55)   0.942 (0.95)   1.468 (1.42)   1.071 (1.03)
=============  ======  =============  =============  =============  =============

On signal nets over 20 um, extracted over modelled global-route resistance moves from between
0.70 and 0.78 to between 0.96 and 1.05.

Setup slack of the 50 worst endpoints of the extraction, slow corner alone (from
``slack.csv``)::

    source            worst     mean  mean diff  max diff
    extracted        -1.251   -0.857      0.000     0.000
    global           -0.451   -0.028      0.829     1.329
    global_new       -1.028   -0.685      0.172     0.469
    placement        -0.201    0.222      1.079     1.697
    placement_new    -0.920   -0.675      0.182     0.549

With the new values the global routes read these endpoints 0.17 ns better than the extraction
on average, against 0.83 ns before, and the placement 0.18 ns against 1.08 ns.

Caveats
-------

- Short nets keep a global-route estimate 1.7 times their extraction. The global routes run
  from gcell to gcell, and no per-um value mends that.
- Clock nets share the layer values but run on Metal4 and Metal5 with less detour, so their
  global-route estimate now reads 9 to 28% above the extraction on nets over 20 um.
- ``flow/cts.tcl`` and ``flow/route.tcl`` estimate clock nets with ``set_wire_rc -clock
  -layer Metal4``. With the new values that gives 2.79e-4 pF/um, 45% above the clock fit. The
  ``-clock`` values above act on the tree only where those lines use them instead.
- The values hold for the slow corner. ``set_layer_rc`` and ``set_wire_rc`` without
  ``-corner`` serve the fast corner too, whose extraction has 0.88/1.12 = 0.786 of this
  capacitance at the same resistance. The fast corner's estimates would then be too slow,
  which hides hold misses, unless the fast corner gets its capacitances scaled by 0.786.
- The flow was not run again with the new values. How many slew and setup misses remain after
  routing is not known yet.

A check that fails
------------------

The script stops with a ``FAIL`` line and exit status 1 when it cannot read the database or
the SPEF, when the database has no detailed routing, when the SPEF misses a net of the
database, and when no net is long enough to fit or the fit is singular. Run on bad inputs::

    WIRE_SPEF=.../views/missing.spef
    wire_calibration: FAIL cannot read the SPEF /var/cache/cuyuni-dcu/h4/views/missing.spef
    WIRE_DB=.../missing.odb
    wire_calibration: FAIL cannot read the database /var/cache/cuyuni-dcu/h4/missing.odb
    WIRE_DB=.../cts.odb (the same run, before routing)
    wire_calibration: FAIL /var/cache/cuyuni-dcu/h4/cts.odb has no detailed routing

Each exited with status 1. Before the routing check existed, the treed database went through
global routing and then failed in the helper with ``routed_lengths.csv lists no net``.
