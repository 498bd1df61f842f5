Cuyuni-DCU integration notes
============================

Cuyuni-DCU is hardened flat and delivered as a hard block in two revisions. The base revision ``dcu``
ships at the specification's present limits. The ECO revision ``dcu_eco`` follows with a hold
uncertainty of 60 ps and a maximum transition of 0.6 ns, once the core's timing owner adopts them. The ECO only adds or resizes cells on the routed ``dcu`` database, so both revisions share
the outline, pins, macros and clock tree. The block holds no hardened block of its own, so timing across
levels, which flat timing of a top with its partitions would check, does not apply to it.

The north edge faces the execution core, the south edge the bus interface unit, and the west edge the
register ring and the chip's memory-test controller. The port behaviour is given in the note
*Cuyuni-DCU interface*. Neither revision is signed off yet (see `What is not signed off`_).


Revisions
---------

============  ================  ===============  ==========================================================
revision      hold uncertainty  max transition   database
============  ================  ===============  ==========================================================
``dcu``       40 ps             0.9 ns           ``build/dcu/final.odb``
``dcu_eco``   60 ps             0.6 ns           ``build/dcu_eco/final.odb``, the ECO on the routed ``dcu``
============  ================  ===============  ==========================================================

Both revisions keep the setup uncertainty of 200 ps and the 0.6 ns transition limit on clock nets. The
chip takes the ``dcu`` views until the new limits are adopted, and the ``dcu_eco`` views from then on.
Their LEF and pin order are the same, so the chip floorplan does not change between them, but their GDS,
netlist, parasitics and timing models differ and must never be mixed.

The views described here are those of run ``mend_route``: the mended RTL of 0d0df8f, placed,
routed and repaired by the flow of b7eec60, and its ECO round on that final database. The die is
2,324.16 x 1,561.14 um, and every pin is where the pin order file puts it. ``make handoff`` built
every view of both revisions from that run (run ``handoff_mend_route``). Figures quoted below from
``handoff_route_grt_repair`` and ``repair_hold_firm_tree`` are those of older databases of the
same outline (51c21f6 and dffb1de).

Hand-off views
--------------

``make handoff`` writes the views of each revision into ``build/dcu/handoff/REVISION`` from that
revision's final database and GDS. ``dcu_eco`` joins when its database exists, and
``HANDOFF_REVISIONS`` selects revisions by name. The make variables ``dcu_DESIGN``, ``dcu_GDS``,
``dcu_eco_DESIGN`` and ``dcu_eco_GDS`` can point at other databases. The databases are read as they
are, and nothing is placed or routed again.

=======================================  ============================================================
view                                     use
=======================================  ============================================================
``REVISION.gds``                         chip assembly, DRC and LVS, with the SRAM macros merged
``REVISION.lef``                         chip floorplan and routing
``REVISION_slow.lib``                    chip setup timing with the block as one cell
``REVISION_fast.lib``                    chip hold timing with the block as one cell
``REVISION_typ.lib``                     typical timing and power estimates
``REVISION.v``                           gate-level simulation, chip LVS and flat timing
``REVISION_slow.spef`` and typ, fast     flat timing with the netlist, one file per corner
``REVISION_func.sdc``, ``_shift.sdc``    the block's own constraints, one file per mode
``pin_order.txt``                        the pin order that the database's pins follow
``manifest.txt``                         database, commit and SHA-256 of every view
=======================================  ============================================================

* The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAM macros'
  fast Liberty is characterized at -55 C, and the fast view combines the two as the kit provides them.
* Each corner's model and SPEF, and each mode's SDC, are written by an OpenROAD run of its own. With
  several corners loaded in one session, the fast model would take the slow clock-to-output times and
  hide hold misses at the chip.
* The LEF obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes nothing across the
  block. Signal pins are 0.2 x 1.0 um on the die edge. VDD and VSS are TopMetal2 straps across the whole
  width.
* The Liberty models take the func constraints without ``set_driving_cell``, because the chip adds its
  own driver. The ``clk`` pin carries the insertion delay as clock tree path arcs.
* The SPEF comes from the same extraction as sign-off's: the kit's OpenRCX pattern rules with cut
  resistances, and the capacitance times 1.12 at slow and 0.88 at fast.
* The SDC files are written from the mode's constraint files that the revision's sign-off configuration
  lists, so the ``dcu_eco`` files carry its own limits. Their port delays refer to the mean register
  clock arrival through ``-reference_pin`` on an internal clock pin. They therefore apply to the netlist
  with its SPEF, not to the Liberty cell.

The target fails when a view is missing or empty, when the LEF has no obstructions or no VDD or VSS pin
on TopMetal2, and when a pin of the database is off the place that the pin order file gives. A failed
view check removes the views' stamp, so the next run writes them again. ``make handoff-cases`` shows the
view check failing on a folder without views whose LEF has VDD on TopMetal1.

We ran the target on a copy of the final database of ``route_grt_repair`` (51c21f6) with
``FLOW_THREADS=2`` (run ``handoff_route_grt_repair``). It took 3 minutes 7 seconds.

=========================  ========================================================================
view                       contents
=========================  ========================================================================
GDS                        79.5 MB, the final GDS of the run
LEF                        1,011 signal pins (717 on Metal2, 294 on Metal3), VDD and VSS on TopMetal2
Liberty                    one cell ``dcu`` per corner, about 0.8 MB each
SPEF                       60,267 nets, 70.3 MB per corner
netlist                    7.0 MB, the same as the final netlist of the run
SDC                        0.42 MB per mode
=========================  ========================================================================

Every view passed the view check. The target then failed on the pin order, since that database predates
the pin order file and none of its 1,011 pins sits where the file puts it. The views' own timing read
setup WNS -1.251 ns at slow, +1.381 ns at typ, and hold WNS -0.024 ns at fast, where sign-off reads
-1.134 ns and passes every hold item on the same database.


Bus interface unit
------------------

The fill and eviction ports belong to the ``clk`` domain of this block, and their far end must follow
the same reset.

* The bus interface unit takes the same ``rst_n`` as this block and drops every outstanding fill
  request, fill beat and eviction beat while it is asserted. A beat held across the reset would
  otherwise land in a line-fill buffer that the reset gave to another line.
* ``fill_ready``, ``fill_req_valid`` and ``evict_valid`` are 0 while ``rst_n`` is asserted. The bus
  interface unit must not drive ``fill_valid`` then.
* A fill request returns two beats in any order and interleaved with other requests, and must see every
  eviction whose beat 1 was taken before the request. Two requests for the same line may be
  outstanding under different ``fill_req_id`` values, and each is answered.
* Every line-fill buffer sends one fill request, also a store miss that has written the whole line,
  and both beats must come back for it. The block drops beats it no longer needs, but it does not reuse
  a buffer number until both beats of its request have arrived.
* Memory keeps the poison bit of each 64-bit word that arrives with ``evict_poison`` and returns it as
  ``fill_poison``.


Pins
----

===========  ======  ======  =================================================================
edge         pins    layer   ports
===========  ======  ======  =================================================================
north        519     Metal2  ``clk``, ``rst_n``, ``ld0_*``, ``ld1_*``, ``ld_wake``, ``st_*``
south        198     Metal2  ``fill_req_*``, ``fill_*``, ``evict_*``
west         294     Metal3  ``ring_*``, ``mbist_*``, ``scan_*``, ``test_mode``
===========  ======  ======  =================================================================

The team writes the pin order in ``constraints/pin_order.txt``, and the views carry a copy. Each line
holds an edge, a layer, a start and a pitch in um, and port patterns. Ports are taken pattern by
pattern, a port by the first pattern that matches it, and the matches of one pattern in dictionary order
of name and bit (``ld0_addr[9]`` before ``ld0_addr[10]``). The first port's centre sits at the start
along its edge, x for north and south and y for west from the die's lower left corner, and each next
port one pitch further. A negative pitch runs south.

* ``clk`` and ``rst_n`` enter near the centre of the spine, 29.6 um west of its centre line. Load 0
  lies west of them and load 1 with ``ld_wake`` east, close on either side, and the store port west
  of load 0.
* Fill and eviction sit on either side of x 1,200 um on the south edge, near the spine's centre line.
* The ring pins are at the north end of the west edge, with the memory-test and scan pins below them.

The floorplan places the pins from this file, and the floorplan check holds the placed database to it
in CI. It fails when a pin is on another edge or layer, more than 0.005 um off its place, missing from
the file or listed twice. The hand-off runs the same check on each revision's final database.

Signals inside the block use Metal1 to Metal5, and the supply uses Metal5, TopMetal1 and TopMetal2.


Clocks
------

============  =========  ========================================================================
clock         period     notes
============  =========  ========================================================================
``clk``       7.142 ns   insertion delay at most 3.0 ns at the slow corner
``ring_clk``  50 ns      asynchronous to ``clk``, own small tree at the west end
shift         50 ns      both clocks in the scan shift mode
============  =========  ========================================================================

The address-generation and bus-interface neighbours balance their clock with this block's registers.
The port budgets count from the mean clock arrival at the block's registers, so the chip must make
that mean arrive with the neighbours' registers. The figures below are in ns from the ``clk`` pin with
an ideal edge, late arrival with the 5% derate. The flop and macro figures come from the ``views:``
lines of each corner's log in the hand-off run ``handoff_mend_route``, and the port registers' from
the clocks check of the sign-off runs of ``mend_route`` (1,175 port registers). The ECO keeps the
clock tree, so the two revisions differ by a few picoseconds only.

===========  ======  ============================  ===========  ===============
revision     corner  flops (6,081): earliest,      macros (14)  port registers:
                     mean, latest                               mean, skew
===========  ======  ============================  ===========  ===============
``dcu``      slow    1.684, 1.992, 2.384           1.379        1.917, 0.279
``dcu``      typ     1.057, 1.259, 1.570           0.857        1.209, 0.183
``dcu``      fast    0.713, 0.848, 1.091           0.574        0.811, 0.130
``dcu_eco``  slow    1.686, 1.990, 2.374           1.377        1.915, 0.275
``dcu_eco``  typ     1.058, 1.258, 1.565           0.856        1.208, 0.181
``dcu_eco``  fast    0.713, 0.847, 1.087           0.573        0.809, 0.131
===========  ======  ============================  ===========  ===============

The macros are clocked about 0.6 ns before the flops on purpose, which is a matter of the block
alone. The Liberty models give the ``clk`` pin a clock tree path of 1.228 to 2.270 ns at slow, 0.759
to 1.496 ns at typ and 0.511 to 1.039 ns at fast in ``dcu``, and 1.229 to 2.261, 0.759 to 1.490 and
0.510 to 1.035 ns in ``dcu_eco``. The project's insertion-delay script, which keeps the SDC's
``sg13g2_buf_4`` driver on the pin, reads the latest flop at 2.423 ns in ``dcu`` and 2.413 ns in
``dcu_eco`` at slow.

``ring_clk`` reaches its 136 flops at a mean of 0.482 ns at slow (0.465 to 0.498 ns), 0.304 ns at typ
and 0.206 ns at fast in ``dcu``, and within 0.001 ns of that in ``dcu_eco``. It needs no phase
relation to ``clk``. The block's only clock crossings are the settings and error-log handshakes
inside the ring node.


Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The maximum is the external delay
the block allows, and the minimum external delay is 0 ns for every port, so the chip must hold each input
until after the clock edge at the register. The budgets are the same in both revisions.

========================================================  =========  ==========
ports                                                     input      output
========================================================  =========  ==========
``ld0_*``, ``ld1_*``, ``ld_wake``                         3.2 ns     3.6 ns
``st_*``                                                  2.9 ns     3.6 ns
``fill_req_*``, ``fill_*``, ``evict_*``                   2.5 ns     2.5 ns
``ring_in_*``, ``ring_out_*``                             20 ns      20 ns
``mbist_*``, ``scan_*``, ``test_mode`` (func)             3.2 ns     3.6 ns
every port (shift)                                        20 ns      20 ns
========================================================  =========  ==========


Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is asserted at once and released through a
two-flop synchronizer inside the block, so the chip needs no timing on their release.

==========================  ====================================  =============================
reset                       minimum length                        clears
==========================  ====================================  =============================
``rst_n``                   4 ``clk`` cycles                      the whole ``clk`` domain
``ring_rst_n``              4 ``ring_clk`` cycles (200 ns)        the ring node
both together               each 4 ``ring_clk`` cycles (200 ns)   everything
==========================  ====================================  =============================

``rst_n`` also resets the bus interface unit's channels to this block (see `Bus interface unit`_).
After ``rst_n`` the block initializes its tags for 256 cycles with every ready low.


Memory-test bus
---------------

The west edge carries one memory-test bus from the chip's memory-test controller. It reaches all 14
macros through their BIST ports, with the macro numbers, widths and word layouts given in the
interface note, section Memory test.

* The controller raises ``mbist_en`` and waits for ``mbist_ready``. Before it rises the block drains and
  writes back every dirty line through the bus interface unit, so the bus interface unit must keep
  taking evictions during that time.
* While ``mbist_ready`` is 1 the controller may write or read one macro word per cycle. Read data
  returns exactly 4 cycles later.
* The controller lowers ``mbist_en`` to end the test. The block then initializes its tags again, which
  takes 256 cycles, unless the ring's retain setting is on. A new request is taken from the second
  cycle after ``mbist_en`` falls, and it drains and writes back again before ``mbist_ready`` rises.


Register ring
-------------

The ring node's number is the parameter ``RING_NODE`` of ``dcu``, 6'h05 unless the chip sets another
value. It must be unique on the ring. The node adds one ``ring_clk`` cycle to every message passing
through it. While ``ring_rst_n`` is asserted, and at the first two ``ring_clk`` edges after its release,
messages reaching the node are dropped, so the ring master must wait before its first message. A
settings write takes effect in the block within about 321 ns.


Scan
----

The block has full muxed scan with eight chains. Chains 0 to 6 are on ``clk`` and chain 7 on
``ring_clk``, and all shift at 20 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is also the
test enable of every clock gate, and ``test_mode`` bypasses both reset synchronizers so that the
resets are controlled from the pins during test. In the routed database of ``route_grt_repair`` chains 0
to 6 hold 785 or 786 flops and chain 7 holds 136. The order of their flops is in the netlist.


Power
-----

The block has one supply pair, VDD and VSS, whose pins are the TopMetal2 straps running east-west
across the whole block (60 pin shapes per net in ``route_grt_repair``). The chip grid joins them on
TopMetal2.

The specification allows a static IR drop of 3% per rail, and the drops of the chip grid and the block
add. We give the block 1% below its TopMetal2 pins and leave 2% to the chip grid, from the chip's supply
down to these pins, and sign-off holds both revisions to that 1% per rail. The sign-off runs of
``mend_route`` read the block's own drop with ideal supplies on its pins as 0.248% on VDD (2.97 mV)
and 0.166% on VSS (1.99 mV) for ``dcu``, and 0.235% on VDD (2.81 mV) and 0.166% on VSS for
``dcu_eco``.

What is not signed off
----------------------

The whole sign-off runs of ``mend_route`` end SIGNOFF OPEN for both revisions. Setup, hold, routing,
DRC, antennas, LVS, clocks, IR drop, equivalence, the bench and gate-level runs pass in each, and
the ECO revision's frozen tree, pins and outline pass. These misses stand:

=====================  ==============================================================================
item                   figure
=====================  ==============================================================================
``dcu`` slew           19 pins over 0.9 ns at slow (worst 1.464 ns), 6 at typical (worst 1.065 ns)
``dcu_eco`` slew       72 pins over 0.6 ns at slow (worst 1.101 ns), 17 at typical, 7 at fast
clock-net slew         5 clock pins over 0.6 ns at slow in both revisions (worst 0.691 ns in ``dcu``,
                       0.693 ns in ``dcu_eco``, at ``clk_shared_pad41061/A``); typical and fast pass
=====================  ==============================================================================

Setup passes with +0.325 ns in ``dcu`` and +0.011 ns in ``dcu_eco`` at slow, so the ``dcu_eco``
timing models leave almost no margin. The chip must not take either revision's timing models as
closed while the slew misses stand.
