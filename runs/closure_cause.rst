Closure at the cause: RTL cones, fan-out trees and the tree
===========================================================

Release 1.0 missed setup after routing by 1.437 ns, with the worst paths in cones of 22 to 38 cells
and with buffer chains and skew on top. This record follows the fixes of those causes through
synthesis, placement, the cone audit and the clock tree. Nothing here was routed or signed off.

Runs
----

Every run below starts from an empty stage folder at the named commit of the integration line,
with the fitted wire values of runs record *Wire estimates calibrated against the extraction of a routed database*. Figures are the flow's own, at the slow
corner with the placement estimate. The placement stage times ideal clocks, the tree stage
propagated ones.

===============  ===================================================================================
run              content
===============  ===================================================================================
base_fitted      RTL of b55ffca, placement repair without rebuffering, previous tree script
int_rtl          the fourth RTL change (load pipeline, fill path, LRU, events, aligner), new tree script
int_macro_nets   as int_rtl, with the memory-test tree, the macro pin drivers, the channel exits and
                 the 33% slew margin; the tree stage stopped on an overlap (below)
int_trees        as int_macro_nets, with the fan-out trees and the tree stage's fix
int_channels     as int_trees, with the cells over the macro rows moved into their channels (92236ac)
int_released     as int_channels, with the mouth and pin buffers released after the placement's repair
                 and no dont_touch in the tree stage (ef76465)
===============  ===================================================================================

=====================================  ============  =========  ==============  =========  ============
figure                                 base_fitted   int_rtl    int_macro_nets  int_trees  int_channels
=====================================  ============  =========  ==============  =========  ============
synthesized cells                      37,131        37,949     37,949          37,949     37,949
audit endpoints under 1.5 ns           2,908         1,620      not run         1,578      1,577
audit cones under 1.5 ns               141           107        not run         111        110
audit worst slack (ns)                 -3.028        -2.635     not run         -2.705     -2.846
audit TNS (ns)                         -1,341.2      not read   not run         -213.2     not read
placement repair, failing endpoints    1,454         not read   not read        155        161
placed WNS (ns)                        -1.45         -3.71      -3.31           -3.35      -0.73
placed TNS (ns)                        -52.0         -304.9     -373.0          -377.7     -18.0
tree repair, failing endpoints         1,290         not read   stopped         258        247
tree stage WNS (ns)                    -1.710        -3.989     stopped         -3.393     -0.894
tree stage TNS (ns)                    -254.3        -368.0     stopped         -388.1     -36.8
hold at fast after the tree (ns)       0.029         0.027      stopped         0.028      0.029
=====================================  ============  =========  ==============  =========  ============

The audit shows the cones' depth fixed: its TNS fell from 1,341 to 213 ns and only nine cones are left below
zero, against 51 in the first audit of b55ffca (with the wire values before the fit). Placed and tree WNS of int_trees are worse, from one path that legalization breaks, and
int_channels mends it.

The path that legalization breaks
---------------------------------

The placement's first setup repair ends at -0.414 ns on ``u_lookup1.bank_line_ecc[13]``, and the
second one starts on the same endpoint at -4.509 ns once the cells are legalized::

       0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -2.709 |  -83.8 | -187.7 | 155 | u_lookup1.bank_line_ecc\[13\]$_DFF_P_/D
    final |  4 |  98 | 0 | 0 | 11 | +0.0% | -0.414 |  -13.0 |   -1.7 |  16 | u_lookup1.bank_line_ecc\[13\]$_DFF_P_/D
       0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -4.509 | -176.1 | -602.3 | 294 | u_lookup1.bank_line_ecc\[13\]$_DFF_P_/D

The path is the SEL stage of a bank: the tag compare in channel T, the hit, and the way select of
the ECC and data bits in the channels, to the lookup's registers in the north band. Placed, it
passes six channel-exit buffers between channels T, A and B (``place_setup_slow.rpt`` of
int_trees). The same step cost about 0.8 ns on the RTL of b55ffca.

Why legalization broke it
-------------------------

Global placement of this RTL did not converge. It fell back to an earlier iteration with an
overflow of 0.200 (0.116 on the RTL of b55ffca)::

    [WARNING GPL-0999] Revert to iter:  388 overflow: 0.200 HPWL: 4790685637

It left 3,322 cells over a macro or its halo, where no row lies, 1,165 of them bank 1 cells meant
for its channels and 1,219 over the back-to-back data-high and ECC rows of bank 1, 80 to 150 um from
any row. The tag compare, hit and way select of the worst path stood a few microns apart over those
macros, and the first repair tuned them there. Legalizing sent each cell to the nearest legal row,
some to the spine's edge and some to channel B or T, so that the path crossed the macro edge six to
eight times: 13 of its 16 movable cells moved 73 to 139 um. The detailed placer also treats the 45%
and 50% strips as full blockages and emptied all 14 of them (2,660 cells, 35 um on average).

A scratch replay of the stage from ``global_place.odb`` showed the same figures and tried remedies
on the second repair's opening slack:

==========================================================  =====================  ================
variant                                                     second repair opens    and ends
==========================================================  =====================  ================
as the stage runs                                           -4.509 ns, TNS -602.3  -3.384, -379.7
smaller legalization displacement                           DPL-0036               -
channel exits placed, not firm                              -4.257, -755.7         not run
partial blockages removed before legalizing                 -3.022, -327.1         not run
legalized before the first repair                           -1.779, -122.6         -1.640, -102.0
cells over macros moved into their channel before repair    -1.189, -102.4         -0.778, -22.5
the same, and partial blockages removed                     -0.867, -24.0          -0.735, -9.4
==========================================================  =====================  ================

The stage now moves every cell over a macro row into the nearest channel of its bank before the
repair (92236ac, run int_channels: 3,237 cells). The placement then ends at -0.73 ns against
-3.35, and the tree stage at -0.894 ns and TNS -36.8 ns, against -1.710 ns and -254.3 ns on the RTL
of b55ffca with the same wire values. The worst path is still the bank's SEL path, from
``lookup_tag[20]`` to ``u_lookup1.bank_line_ecc[13]``, now with its launch clock 0.16 ns ahead of its
capture clock.

The tree stage's first cure for the overlap that stopped int_macro_nets left the placement's mouth
and pin buffers unsized through its repair with dont_touch. The attribute stayed in the database,
and the route stage's design repair then stopped on a clock gate (RSZ-3006, int_channels_route).
The placement now turns those 1,994 buffers from firm to placed once its own repair is done
(ef76465), so later stages may size and move them. In that run (int_released) the placement is
unchanged, and the tree stage ends at -0.364 ns and TNS -12.6 ns, 257 endpoints failing when its
repair opens. The worst path is the bank's SEL path of bank 0, from ``u_bank0.entry[8]`` to
``u_lookup0.bank_line_data[43]``. Removing the partial blockages was left out: they keep the spine's edges and the
mouths free for the router, which the replay did not judge.

The global routes of int_released
---------------------------------

The route stage's global route of int_released (no overflow left, 8.1 m of wire) reads slow setup
-8.543 ns and TNS -1,103 ns, and fast hold -0.544 ns, where the tree stage read -0.364 ns::

    global route: slow setup WNS -8.543 TNS -1103.214, hold WNS -0.497 TNS -20.019 ns
    repaired on global routes: slow setup WNS -9.214 TNS -1321.092, hold WNS -1.020 TNS -99.115 ns

The same step on the tree database of release 1.0's flow reads -2.334 ns against -0.940 ns at the
tree, a 1.39 ns gap (scratch sessions, same steps). The first routing pass alone reads -0.311 ns
on int_released. The gap comes from the router's overflow passes, which took 20 iterations here
against 15 and added 0.86 m of wire against 0.33 m. They send a few nets at bank 1's west edge round
the macro rows: ``_29927_`` from channel T to a wire buffer in the spine runs 2,981 um for a
half-perimeter of 222 um, and its slew reaches 3.9 ns. Route length over half-perimeter has the same
median as before (1.33), but 76 nets exceed 5 against 8, with 173 mm of extra wire. The first
pass's overflow beside bank 1, in the spine strip and on the bank's west edge, is 431 and 563
against 158 and 54. There 135 of channel T's exit nets and 100 wire-buffer nets run north-south:
the 163 exits of bank 1's channel T stand a median 52 um from their mouth, spread along the bank's
edge, where the other channels' exits stand 22 to 35 um away. A chain of ``u_lookup1`` cells also
zig-zags across the way-0 low data row. A larger share of the critical nets or a lower Metal2
reserve in the strip read -8.493 and -8.167 ns, so the cure lies in the placement around bank 1.
This run was not taken further.

What is left
------------

* The bank's SEL cone (tag compare, hit, way select, line registers): ``u_lookup1.bank_line_ecc``
  -2.705 ns, ``bank_line_data`` -2.020 ns and -0.728 ns, ``aln_dirty_entry``, ``aln_way``. Its cure
  is in the RTL and the floorplan: the way select moved after the SEL registers, with both ways'
  lines carried to the north band, or the hit registered in channel T. Either changes the load
  pipeline's microarchitecture, so it needs a review first.
* ``mbist_rdata`` from ``capture_select`` (-0.766 ns, 64 endpoints) and ``st_ready`` and
  ``join_valid`` from ``st_addr`` (-0.698 and -0.507 ns).
* The vertical demand at bank 1's spine mouths: channel T's exit buffers kept inside the mouth band,
  the way-select cells that drive spine loads placed on the spine side, and no chain left across a
  macro row. A check of each new placement's first global route (nets over three times their
  half-perimeter) would show such detours before the repair.
* The audit margin of 1.5 ns is not met by 1,577 endpoints, and the tree stage's -0.364 ns
  (int_released) is 1.51 ns short of the margin M, so no detailed route was started.

Not run: route, extraction, sign-off and the ECO round on this line. The tree stage's
non-common clock path and gate enables are in its log: every clock gate's enable passes after the
repair (u_fill data gate 1 the least, 0.133 ns), and the worst 100 paths keep 2.2 to 2.4 ns of
non-common clock path below the root.
