Sign-off of the mended RTL
==========================

This record takes the layout of the mended RTL (0d0df8f) from run mend_route's routed database to
the whole sign-off of both revisions. Every run here reuses mend_route's build folder, so placement,
the tree, the first route and the antenna stage are those of `The spine takes the east column
<east_flush.rst>`__, section *Antenna rounds on the nets' own wires*.

Whole sign-off of mend_route
----------------------------

The repair round of b7eec60 (hold only, 8 threads) took 84 min on mend_route's routed database. It
changed 226 nets (120 hold buffers), whose route left 41 markers after its first attempt and none
after the second, and one antenna round gave 5 nets 6 diodes. The flow's extraction of the result
reads +0.111 ns of setup at slow, -0.010 ns of hold at fast (TNS -0.030 ns), and 25 pins over the
0.9 ns transition limit at slow. The final database, its views and the whole sign-off run
(``signoff run signoff/dcu.toml -j 6 --record``) followed:

======================  ==========================================================================
class                   mend_route, base revision
======================  ==========================================================================
slack                   setup +0.325 ns at slow, hold +0.040 ns; failed only because the pending
                        row dcu:slack had nothing left under it
electrical              OPEN: 19 pins over 0.9 ns at slow in each mode (worst ``_51536_/A1``
                        1.464 ns, on the output net of the flop ``u_bank0.way_check[29]``), 6 at typical
                        (worst ``macro_pin_0_T6564/A`` 1.065 ns); capacitance and fan-out pass
ir                      0.248% on VDD (2.97 mV), 0.166% on VSS, under the bar of 3% then in force
power                   95.863 mW
every other class       passes (lock, design, size, structure, placement, grid, antenna, equiv,
                        parasitics, corners, bench, crossings, exceptions, clocks, constrained,
                        sdc, lvs, routing, macros, coverage, gatesim, rtl, mutants, drc, goals)
======================  ==========================================================================

The ECO round (the same round with the late change's limits, on slew, setup and hold) then ran on
that final database in 113 min: 441 cells added, 188 resized, 91 moved (0.14%), 1,303 nets routed
again, 251, 117 and 0 markers after its three route attempts, two antenna rounds. Its whole sign-off
run (``-j 10 --record``):

======================  ==========================================================================
class                   mend_route, ECO revision
======================  ==========================================================================
slack                   setup +0.011 ns at slow, hold +0.027 ns; failed only on the pending row
                        dcu_eco:slack, as above
electrical              OPEN: 72 pins over 0.6 ns at slow (worst ``place28447/A`` 1.101 ns), 17 at
                        typical, 7 at fast
frozen, equiv, rtl      pass: the ECO revision is equivalent to the mended RTL, and it moved
                        0.14% of the placed cells
ir                      0.235% on VDD (2.81 mV), 0.166% on VSS
power                   96.048 mW
every other class       passes
======================  ==========================================================================

Both runs wrote ``runs/signoff.csv`` in a working tree that was lost with the machine. Transition
was the one class left in each revision.

Why pins stay over the limit
----------------------------

``repair_design`` times each net by its Steiner estimate. After the base revision's slew repair on
mend_route's repaired database, with every untouched net on its extraction, 6 pins on 3 nets still
read 0.91 to 0.96 ns at slow: nets of two loads each, driven by buffers of size 4 and 8, whose routed
wires are longer than their estimates. The resizer saw them over the limit and left them, since on
its estimate no buffer was needed.

A second ECO round on mend_route's ECO database (trial eco_slew_try: ``flow/eco.tcl`` with
ECO_ROUND=slew on a copy of the database and its extraction, 6 threads, before the split below)
took the flow's count at slow from 75 to 42 pins, at typical from 18 to 16 and at fast from 7 to 5,
and slow setup from -0.089 to +0.087 ns. It changed 128 nets and took 65 min. Of the 42 pins left,
27 read the same slew within 5 ps before the round: the resizer had left those nets as they were.

A slew round that was not kept
------------------------------

Commit bc6445c added a slew round after the repair round in both revisions, and 502ff3e took it out
again. The base revision's round (``flow/slew.tcl`` of bc6445c, run mend_slew, 8 threads) ran
``flow/repair.tcl`` on mend_route's repaired database with every untouched net on the repair
round's extraction, on slew with a 20% margin and on hold:

* The changed nets were routed on guides saved from a session without the kept wires: 116 nets on
  guides of 1.16 times their half-perimeter, where a first try among the kept wires gave the first
  110 changed nets guides of 1.85 times theirs.
* Nets still over the limit after ``repair_design`` were split: each got a buffer half-way between
  its driver and the centre of its loads, which drove every load, and the buffer then went on the
  net's old wire as the repair's own buffers do. Three nets were split, and the repair's estimate
  then read no pin over the limit (48 cells added, 10 resized, 6 moved).
* The first route attempts ended after iteration 4, since in the repair round the router had spent
  50 of its 58 minutes in iterations 5 to 7 for 98 markers down to 42. Here the three attempts left
  240, 86 and 0 markers, and three antenna rounds gave 16 nets 32 diodes (a fourth found none).
  Of the untouched nets at markers, 17 were given new global routes. The round took 77 min.

Its extraction read slow setup -1.702 ns (TNS -15.2 ns) against +0.111 ns, and 28 pins over 0.9 ns
at slow, up to 2.47 ns, against 25. The worst path runs through the even bank's way compare, where
``u_bank0.cell_540/Y`` (``sg13g2_nor3_1``) drives 0.105 pF through a single load, and
``u_bank0.cell_501/Y`` 0.262 pF: wires of nets that the round routed again detoured in the spine.
Which of the round's routes made each detour was not traced. The round was taken out, and the final
databases of both revisions are those of the repair round and the ECO round above, made again from
the same database by the same scripts.

The ECO trial above already showed the same limit: a second round repairs what the first left on
unchanged nets, but its own changed nets come back over the limit where their new routes detour.
Neither revision's transition is closed by this record.

Sign-off at 502ff3e
-------------------

After the slew round was taken out, the base revision's final database and views were made again
from the repair round's database (``make final views``, 8 threads), and the ECO revision's
databases were kept, since their scripts and inputs are again those that built them. The locked
limits now hold the static drop to 1% (dba4bce). The whole sign-off runs at 502ff3e
(``signoff run signoff/dcu.toml -j 6 --record`` and ``signoff/dcu_eco.toml -j 7 --record``, side by
side, 38 min) gave the same figures as the runs above, and ``runs/signoff.csv`` and ``runs/paths``
are theirs:

======================  ======================================  ======================================
class                   dcu                                     dcu_eco
======================  ======================================  ======================================
result                  SIGNOFF OPEN, 28 passed, electrical     SIGNOFF OPEN, 29 passed, electrical
                        open                                    open
slack                   setup +0.325 ns, hold +0.040 ns         setup +0.011 ns, hold +0.027 ns
electrical              19 pins over 0.9 ns at slow, 6 at       72 pins over 0.6 ns at slow, 17 at
                        typical                                 typical, 7 at fast
ir                      0.248% VDD, 0.166% VSS (at most 1%)     0.235% VDD, 0.166% VSS (at most 1%)
power                   95.86 mW (typical, bench workload)      96.05 mW
======================  ======================================  ======================================

The own scripts (``make signoff-own`` and ``make signoff-own-eco``, 4 and 6 threads) pass scan
shift (8 chains, 6,217 flops), four-state, insertion delay (clk worst 2.423 ns in ``dcu``, 2.413 ns
in ``dcu_eco``), hold buffers (1.97% and 2.04%) and outline (55.2% and 55.4%). The clock-net slew
check fails at slow in both modes of both revisions: 5 clock pins over 0.6 ns, worst 0.691 ns
(``dcu``) and 0.693 ns (``dcu_eco``) at ``clk_shared_pad41061/A``; typical and fast pass.
``make handoff`` (2 threads) wrote every view of both revisions and found all 1,011 ports where
the pin order file puts them (run handoff_mend_route).

Not checked
-----------

* The base revision's final database was made again and not compared byte for byte with the one
  that the first sign-off run read; the second run's figures are the same to the last digit.
* The ECO revision was not built again from an empty folder on the final base; its databases are
  those of b7eec60's scripts, which 502ff3e restores.
* Why the slew round's routes detoured was not traced net by net, and the split of nets was not
  tried without the route attempts' new global routes.
* Every figure comes from one run.
