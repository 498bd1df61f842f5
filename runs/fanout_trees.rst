Fan-out trees in place of buffer chains at placement
====================================================

A select with a few hundred loads reached its last loads through a chain of small buffers. On the
placement of the main head (75d60cd), ``u_load0.first_bank`` drives ``load_alloc_bank[0]`` with
347 loads behind 62 buffers, and its farthest loads sit 9 buffers down::

    u_load0.first_bank$_DFF_P_/Q (sg13g2_sdfrbpq_2)    0.472
    place34611/X (sg13g2_buf_2)                        0.849
    place34610/X (sg13g2_buf_4)                        1.294
    place34609/X (sg13g2_buf_2)                        1.849
    place34608/X (sg13g2_buf_1)                        2.256
    ...
    place34602/X (sg13g2_buf_1)                        3.686
    lfb_line[51]$_DFFE_PP_/D                           5.335   slack 1.223

Each ``buf_1`` of such a chain drives 5 to 8 loads and the next buffer. The cone audit (runs
record *Cone audit before the route*) lists endpoints under 1.5 ns, so these deep loads count
there even when they pass at zero.

Shape of the trees
------------------

For each of the 20 signal nets with the most loads we counted the buffers from the driver to the
farthest load and the buffers at each level, on ``global_place.odb`` after the audit's
``repair_design`` (the same figures as the head's ``place.odb``) and on ``place.odb`` with the
change below. Every ``sg13g2_buf_*`` counts, port and repair buffers included.

=============================  =====  ====================================  =====================
net                            loads  head: depth, buffers per level        new: depth, per level
=============================  =====  ====================================  =====================
``scan_en``                    5,652  11: 1,1,2,5,19,66,167,270,243,171,81  kept (from a port)
``rst_sync_n``                 945    7: 5,6,14,39,60,34,3                  5: 5,6,8,50,142
``_07813_``                    554    7: 2,8,35,73,25,3,4                   4: 2,8,29,52
``engine_way``                 413    10: 2,3,8,13,11,13,14,5,1,1           5: 2,3,6,30,35
``load_alloc_bank[2]``         352    11: 1,2,2,5,14,11,10,4,6,3,1          5: 1,2,8,42,13
``load_alloc_bank[0]``         347    9: 3,3,5,9,10,8,12,8,4                5: 3,3,8,21,28
``u_bank0.selected_way``       343    8: 2,9,14,11,12,9,8,1                 4: 2,9,25,26
``bist_enable``                342    10: 3,5,8,6,15,11,7,2,3,1             kept (fixed buffers)
``u_bank1.selected_way``       329    6: 2,12,15,13,19,4                    4: 2,12,25,39
``u_arbiter.psw_selected[0]``  300    5: 3,11,17,11,6                       4: 3,11,31,8
``u_arbiter.psw_selected[1]``  300    8: 4,8,12,10,8,4,3,1                  4: 4,8,25,12
``store_next_index[27]``       264    10: 1,2,6,11,7,7,4,2,1,2              4: 1,2,10,32
``u_lookup1.aln_psw``          259    7: 3,10,14,12,3,1,1                   3: 3,11,32
``_03998_``                    258    6: 1,1,3,16,26,4                      5: 1,1,3,10,30
``_03999_``                    258    6: 4,9,11,10,4,3                      5: 4,9,25,23,4
``_06032_``                    258    5: 1,3,14,20,8                        4: 1,3,8,31
``_06033_``                    258    6: 1,3,10,19,8,2                      5: 1,3,14,29,3
``_20668_``                    256    6: 1,5,14,17,5,4                      4: 1,5,17,22
``_18936_``                    252    5: 1,7,17,16,3                        3: 1,7,33
``u_lookup0.aln_psw``          247    7: 1,1,5,13,10,9,2                    4: 1,1,5,32
=============================  =====  ====================================  =====================

Of the 84 nets with more than 64 loads, 69 were more than 4 buffers deep on the head and 14 are
with the change. A tree of 8-way buffers needs 3 levels for up to 512 loads.

Cause
-----

The chains are built inside timing-driven global placement, not by the stage's own
``repair_design``. The placer runs the resizer's electrical repair early and keeps its buffers,
then rebuffers in its second pass::

    [INFO GPL-0101]    Iter: 26, overflow: 0.634, keep resizer changes at: 1, HPWL: 2545400547
    [INFO RSZ-0035] Found 704 fanout violations.
    [INFO RSZ-0038] Inserted 7308 buffers in 2171 nets.
    [INFO RSZ-0035] Found 3 fanout violations.
    [INFO RSZ-0038] Inserted 3478 buffers in 2707 nets.

When the stage's ``repair_design`` runs after it, only 12 fan-out violations are left. Its
trees keep the critical loads on the first one or two levels (the worst path from
``u_load0.first_bank`` passes one buffer of the net above) and hang the rest in chains along the
Steiner tree, one buffer for every 7 or 8 loads.

``repair_design`` itself builds the same chains. With every tree of 16 or more loads removed from
``global_place.odb`` and the repair run again, it found 376 fan-out violations, one net came out
16 buffers deep, and the audit read 3,813 endpoints under the margin with the worst at -9.030 ns.
The tool's own options do not build trees here:

- ``-buffer_gain`` is deprecated in this OpenROAD (``[WARNING RSZ-0149] -buffer_gain is
  deprecated``), and the run then stopped with ``[ERROR EST-0104] inconsistent parasitics
  state``.
- ``-pre_placement`` runs the gain buffering, but only without placement parasitics
  (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). It built trees of 3
  to 7 levels without regard to where the loads are, the electrical repair then added 2,440
  buffers on the long wires, and the audit read 3,457 endpoints and -7.012 ns.

The SDC sets no fan-out limit, so Liberty's 8 binds. A tighter limit of 6, set in the same
session before the repair (the SDC unchanged), made the chains longer. The repair found 800
fan-out violations and inserted 8,763 buffers, ``load_alloc_bank[2]`` came out 11 deep, and the
audit read 3,989 endpoints and -9.535 ns.

Fix
---

``flow/place.tcl`` (6b8bb8c) rebuilds the lower part of every large fan-out before
``repair_design``. On each signal net of 64 or more loads, counted through its buffers, the first
two levels of buffers are kept, since they hold the critical loads. Every buffer below them is
removed, and each kept buffer that then drives more than 8 loads gets a tree. The loads are halved
across the longer side of their box until each part has at most 8 loads within 150 um, and a
``sg13g2_buf_4`` is placed at the part's centre. The buffers are grouped in the same way upward
(300 um, then without a span limit) as ``sg13g2_buf_8``, each placed halfway between its part's
centre and the point of the part's box nearest the root. Nets that reach a macro pin, a fixed
buffer or a clock pin keep their buffers, as do nets from a port (``scan_en``, ``test_mode``).
The stage prints::

    fanout trees: 2053 chain buffers removed, 2237 buffers in 316 trees

We tried these variants on the head's ``global_place.odb`` in a scratch session that ran the same
steps and then the audit. Each row is the audit at 1.5 ns:

==============================================================  =========  ===========  ==========
variant                                                         endpoints  worst (ns)   TNS (ns)
==============================================================  =========  ===========  ==========
head, placer's trees                                            2,908      -3.028       -1,341.2
nets of 16+ loads rebuilt by ``repair_design`` alone            3,813      -9.030       -5,930.1
the same with a fan-out limit of 6                              3,989      -9.535       -7,120.2
nets of 16+ loads, ``repair_design -pre_placement``             3,457      -7.012       -4,593.8
whole trees of 16+ loads, buf_2 and buf_4, parts of 8 only      3,437      -7.644       -4,953.4
whole trees of 16+ loads, buf_4 and buf_8, 150 um leaves        3,125      -4.743       -2,597.7
the same, 4 most critical loads left on the driver              3,056      -4.047       -2,153.9
the same, upper buffers towards the root                        2,773      -4.024       -2,078.8
whole trees of 64+ loads, 4 critical loads on the driver        2,750      -3.945       -1,803.4
whole trees of 128+ loads, 4 critical loads, towards the root   2,877      -3.533       -1,782.3
64+ loads, first level kept                                     2,738      -3.173       -1,325.5
**64+ loads, first two levels kept (committed)**                2,833      -2.790       -1,168.6
==============================================================  =========  ===========  ==========

Trees that replaced the placer's whole buffering lost on the worst slack every time. The
placer's first levels are timing-driven, and the sinks were placed around its buffers, so a tree
built from scratch at the final positions puts critical loads deeper and runs long wires that
the electrical repair then fills with repeaters (9 ``wire*`` buffers in series on the worst path
of one trial).

Results
-------

The head's figures are those of its own build of the same ``pdn.odb`` (``place.log`` and
``cts.log``, 4 threads). The new placement is ``make place`` at 6b8bb8c on 4 threads, whose
global placement printed the same repair lines as the head's. A second run of the same commit
gave the same place and tree stage logs. The audit figures of the new
placement come from the scratch session above (see below).

=========================================  ======================  ======================
placement (slow corner, estimate)          main head 75d60cd       fan-out trees 6b8bb8c
=========================================  ======================  ======================
audit endpoints under 1.5 ns / cones       2,908 / 141             2,833 / 133
audit endpoints under 0, 0.5, 1.0 ns       1,454, 1,806, 1,978     1,401, 1,763, 1,883
audit worst slack / TNS                    -3.028 / -1,341.2 ns    -2.790 / -1,168.6 ns
buffers on the 100 worst audit paths       17.0 mean, 19 most      17.4 mean, 20 most
setup repair, failing endpoints at start   1,454                   1,402
placed setup WNS / TNS                     -1.41 / -52.01 ns       -1.56 / -42.96 ns
design area (with macros)                  1,873,890 um2           1,890,839 um2
longest series, worst 100 paths            6 cells over 984 um     8 cells over 1,777 um
=========================================  ======================  ======================

The tree stage (``make cts``, tree script unchanged, 4 threads) on each placement:

=========================================  ======================  ======================
tree stage (slow corner, estimate)         main head 75d60cd       fan-out trees 6b8bb8c
=========================================  ======================  ======================
setup repair start WNS / end TNS           -1.806 / -315.7 ns      -1.622 / -160.2 ns
setup repair end WNS / end TNS             -1.705 / -247.7 ns      -1.596 / -120.7 ns
failing endpoints at start / end           1,290 / 849             903 / 640
hold buffers                               153                     137
stage report, setup WNS / TNS              -1.710 / -254.299 ns    -1.598 / -126.952 ns
stage report, hold WNS slow / fast         0.118 / 0.029 ns        0.130 / 0.028 ns
=========================================  ======================  ======================

The trees take the tree stage's TNS to half and its WNS up by 0.112 ns. The deep loads that the
chains served are the ones that gained, and the worst paths still carry about 17 buffers,
because they pass one or two buffers of each of many nets and the repeaters of long wires. Those
cones (``u_fill.line_store_equal``, ``engine_way`` and the other fill-unit compares) remain the
audit's worst and are depth in the RTL. The placed WNS reads 0.15 ns worse than the head's while
TNS is better, and after the tree stage both are better. The change costs 16,949 um2 (0.9%) of
area.

Not run or not checked
----------------------

- ``make audit`` reads ``global_place.odb``, which is written before the new step, and runs only
  ``repair_design``. On the new build, whose ``global_place.odb`` is byte for byte the head's, it
  printed the head's line (2,908 endpoints, worst -3.028 ns). The audit figures above come from
  the scratch session, which read that same database, ran the committed steps and wrote a
  database for ``AUDIT_DB``. It removed and built the same counts of buffers as the placement
  stage. The audit script does not yet run the tree step itself.
- The thresholds (64 loads, two kept levels, 150 and 300 um, buf_4 and buf_8) were chosen among
  the variants above, each tried once. No other setting was swept.
- No route or extraction was run on the new placement, and the shift mode was not timed.
