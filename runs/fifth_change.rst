The fifth RTL change on the integration line
============================================

The fifth RTL change re-times the cones that the cone audit of run int_released listed, in three
parts: the bank's SEL path, the ALN error flags and the memory-test read word; the store queue,
the eviction port and the line-fill buffers' allocation; and the cones those two left
(specification, section RTL freeze). This record follows the merged RTL through the integration
flow to the route stage's global route, with the flow changes of the same line: the tree stage's
design repair and gate placement (runs record *Design repair in the tree stage*), the placement at the odd bank's
spine mouths (runs record *Placement at the odd bank's spine mouths*) and the spine's keep-out (runs record *North-south routing through the spine*).
Nothing here was routed in detail, extracted or signed off.

Runs
----

Every run starts from an empty stage folder and runs ``make cts``, then ``flow/route.tcl`` (the
route stage's global route, its repair on the global routes and the sizing rounds) by hand.
Figures are the flow's own at the slow corner, with the placement estimate up to the tree and the
global-route estimate after it.

==================  ==========  =====================================================================
run                 commit      content
==================  ==========  =====================================================================
int5_diverged       86517db     first two parts of the RTL on the flow without the spine-mouth
                                placement; global placement with the default overflow target
int5_old_mouths     86517db*    as int5_diverged, global placement stopped at overflow 0.15
int5_overflow       40fe0b9*    as int5_old_mouths with the spine-mouth placement (13870c2 in the
                                flow)
int5_tree_margin    40fe0b9*    trial: int5_overflow's tree stage with both setup repairs at a
                                1.15 ns margin
int5_final          86c823c     all three parts of the RTL (that of bfce7be) and the spine's
                                keep-out, 6 threads
==================  ==========  =====================================================================

A star marks a run made with the overflow target of 13870c2 in a working copy before it was
committed.

.. figure:: ../doc/images/dcu_placed_int5_final.png

   Placed database of run int5_final, written by ``make image`` (``flow/layout_image.py``):
   macros grey, scan flops dark blue, other cells light blue, blockages red, with the keep-out
   beside each bank's macro rows in the spine.

Global placement diverged
-------------------------

The first placement of the merged RTL stopped after some 2,600 iterations::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

The rest of the design reached the default overflow target of 0.1 at iteration 466, but the two
bank fences' regions stayed at 0.115 to 0.125 from then on, while their density penalty grew to
1e14 and beyond::

         1650 |   0.1215 |  7.437201e+06 |   +0.02% |  2.76e+14 |  (bank1_cells)

The target is now 0.15, above that floor (13870c2), and the placer finished at iteration 418 to
421 in every later run. The cells still over the macro rows are moved into their channels or the
bands by the placement stage as before.

Figures
-------

=======================================  ================  ================  ================  ================
figure                                   int5_old_mouths   int5_overflow     int5_tree_margin  int5_final
=======================================  ================  ================  ================  ================
synthesized cells                        38,435            38,435            38,435            38,810
audit endpoints / cones under 1.5 ns     not run           not run           not run           853 / 98
audit worst slack, TNS (ns)              not run           not run           not run           -0.631, -9.7
tree repair opens at (ns, endpoints)     -0.393 (120)      -0.304 (104)      -0.304 (104)      -0.295 (76)
tree stage slow WNS / TNS (ns)           -0.038 / -0.063   +0.050 / 0        +0.099 / 0        +0.050 / 0
tree stage fast hold (ns)                0.024             0.027             0.022             0.025
global route slow WNS / TNS (ns)         -1.600 / -34.3    -1.568 / -27.4    not run           -0.279 / -1.7
global route fast hold (ns)              -0.303            -0.734            not run           -0.674
stage's repair, slow WNS / TNS (ns)      -1.635 / -29.0    -1.576 / -16.9    not run           -0.247 / -0.61
stage's repair, fast hold (ns)           -0.486            -0.790            not run           -0.462
detour check                             not run           passed (156)      not run           passed (97)
=======================================  ================  ================  ================  ================

For comparison, run int_released (the fourth change) read -0.364 ns at the tree and -8.543 ns on
its global routes, and its audit listed 1,577 endpoints in 110 cones, worst -2.846 ns, TNS
-215.7 ns.

The tree stage's repair ends at its 0.05 ns target in every run. A margin of 1.15 ns in both setup
repairs (int5_tree_margin) reached +0.315 ns after the second repair and +0.099 ns at the end of the
stage, after hold repair and legalizing. The margin that a detailed route waits for is therefore
not reached by repair at the tree, and the slack before the repair (-0.295 ns on int5_final) is the
figure that the RTL and the placement must still raise.

What the audit of int5_final lists
----------------------------------

The audit's list is not empty. Its worst cones are the ALN view of the even bank's lookup
(``u_lookup0.view_way`` and ``view_lfb`` to ``ld0_rsp_data``, ``ld1_rsp_data`` and the load
pipelines' repair, error and uncorrectable flags, -0.631 to -0.011 ns, 20 to 25 cells), the
eviction port's ready (``event_corrected`` -0.462 ns, ``taken_before_load0`` -0.291 ns,
``read_store`` -0.107 and -0.063 ns), the new shortfall flops from the fill path's beat valid
(-0.070 ns) and the ring node's snapshot from its settings clock (-0.010 ns). The macro capture
flops are reported apart (672 endpoints, worst 1.057 ns).

Not done
--------

* No detailed route: the tree estimate has no margin over its repair target and the audit's list
  is not empty, so by the rule of the specification's section Margin before routing none was
  started.
* Each run was made once, and the global placer's outcome moves with small changes. Trial
  placements made while the RTL was built saw one cone differ by up to 2 ns between two
  placements of nearly the same RTL.
* The hold misses on the global routes after the stage's repair were read in a separate openroad
  run that routed ``route_global.odb`` again with the stage's settings. All 137 endpoints under
  zero at fast are ``store_miss_data`` flops (D and scan input, worst -0.365 ns). Their clock comes
  from the store pipe's stage 3 gate, whose tree runs from the north band to the south band: on the
  global routes its two upper nets add 0.298 and 0.244 ns of wire delay at 0.56 and 0.47 ns slew,
  so these flops are clocked 0.6 ns after the store pipe's stage 1 flops that launch into them.
  The tree stage's estimate read the same paths as passing (fast hold +0.025 ns). No fix was
  tried. Five setup endpoints are under zero there (worst -0.091 ns, ``ld1_addr`` to
  ``load_arb_needs``).
