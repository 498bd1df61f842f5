Transition of the base revision
===============================

The sign-off run of the base revision (``repair_hold_firm_tree`` of dffb1de, release 1.0) reads
57 pins over the 0.9 ns slew limit at slow, the worst 1.414 ns at ``place27901/A``, and 6 macro
input pins over the macros' own limits (0.476 ns at typical, 0.380 ns at fast)::

    u_bank1.u_data_way1_low.u_macro/A_BIST_BM[57]    0.380000    0.448964   -0.068964 (VIOLATED)
    u_bank1.u_data_way0_low.u_macro/A_BIST_BM[57]    0.380000    0.448343   -0.068343 (VIOLATED)
    u_bank1.u_data_way1_low.u_macro/A_DIN[53]        0.380000    0.441267   -0.061267 (VIOLATED)

We read the net of every pin in the routed database of that run and its total capacitance in
the run's slow SPEF, and timed the same pins on the placed database of the main head, which
has the same cell and net names, on the placement estimate.

Where the pins are
------------------

The 57 pins lie on 22 nets of four kinds.

- Macro inputs, 8 pins on 3 nets. ``A_BIST_BM[57]`` of both low data macros of the odd bank hangs
  on ``macro_fanout_1_A_net``, whose ``buf_8`` stands at the spine mouth of channel A and reaches
  the pins 844 um further east (0.405 pF extracted). ``A_DIN[53]`` and ``A_BIST_DIN[53]`` of the
  same macros hang on a repair buffer (``wire35713``) at the mouth, 781 um from the pins. The
  tag's ``A_BM[41]`` and ``A_BIST_BM[41]`` are driven by a ``buf_4`` 550 um away. On the
  placement estimate these pins read 0.27 to 0.32 ns.
- Nets that cross a macro row, 28 pins on 11 nets. The bank's cells are fenced into its three
  channels as one region, so the placer joins cells of channel B to cells of channel T, and cells
  of channel A to the lookup units north of the stack, straight across a macro row. No track
  crosses the macros, so the route leaves by a mouth and comes back. ``net29716`` (``place29717``,
  a ``buf_2`` in channel B at 684, 454 um, to ``u_bank0.cell_744`` in channel T at 685, 809 um)
  has a half-perimeter of 363 um and 0.39 pF extracted. It read 0.284 ns on the estimate and
  1.244 ns at sign-off. The lookup units' read words (``u_lookup0.line_data[19]``) are of this
  kind.
- Read words of the memory test leaving channel T of the odd bank, 4 pins on 2 nets
  (``u_mbist_port.odd_read_data[27]``, the worst pin, and ``[45]``). A ``nand2_2`` drives 390 and
  550 um to the spine, 0.28 pF extracted, and read 0.44 and 0.61 ns on the estimate.
- Long nets in the spine, the west column and along channel T with weak drivers, 17 pins on 6
  nets: ``buf_1`` to ``buf_4`` and a ``nand2_2`` (``macro_addr[10]``) driving 540 to 1,350 um.
  These read 0.31 to 0.61 ns on the estimate and 0.90 to 1.14 ns at sign-off.

Routes of the last two kinds read 1.5 to 2.3 times their estimated slew, and those that cross a
macro row up to 4.4 times. So the estimate that every repair before the route works on misses
most of these pins, and the nets that cross a row also make the placed setup figures optimistic.

Fix
---

Macro nets
~~~~~~~~~~

The macro nets are planned before global placement (``flow/fanout.tcl``), with every buffer
placed by script and fixed:

- Each of the 65 memory-test nets (``A_BIST_BM`` and ``A_BIST_EN``), which reach both banks,
  gets a root buffer per bank at the mouth of the bank's channel T, in the west column for the
  even bank and at the spine for the odd bank. The root drives the bank's channel buffers, and
  they drive the pins' buffers along their channel.
- Every net to ``A_DIN``, ``A_BIST_DIN``, ``A_BM``, ``A_BIST_BM`` or ``A_BIST_EN`` reaches the
  macro from a ``buf_2`` beside the pins, near the channel's middle row. Pins of one net less
  than 20 um apart share it, which pairs the facing pins of the two macros of a channel. The
  macro pin then sees a net of at most 89 um, and the run along the channel ends on a cell input
  with the 0.9 ns limit.
- Each buffer is sized for the reach from its spot to its farthest load: ``buf_2`` under 100 um,
  ``buf_4`` under 400 um, ``buf_8`` beyond.

The first run of this plan stopped at the check after legalizing::

    [WARNING DPL-0004] Placed in rows check failed (67).
     macro_pin_0_A5759
     ...
     memory_test_root_15693
    [ERROR DPL-0033] detailed placement checks failed.

All 67 cells were on rows and on the site grid, and none overlapped another. Each lay inside a
placement blockage with a density limit: 60 pin drivers in the 30 um strips at the channel
mouths (50%), and 7 roots of the odd bank, whose mouth had filled its 40 um beside the macros,
in the strip along the spine edge (45%). The detailed placer treats a fixed cell inside any
blockage, partial ones too, as off its rows. Every fixed buffer now takes the free site nearest
to its spot, on a row and clear of blockages and of the buffers placed before it. The pin
drivers next to the mouth strips thus stand up to 89 um from their pins in place of 62 um.

::

    fanout: 372 channel buffers on 91 macro nets, 9 mouths
    fanout: 130 memory-test roots, 842 pin drivers

Channel exits
~~~~~~~~~~~~~

A net whose pins lie in a channel and in another channel, or in the band north or south of the
same bank's stack, is split at the mouths after global placement. The loads in each channel
other than the driver's get a buffer at that channel's mouth, and a driver in a channel whose
net still reaches a band gets one at its own mouth for the loads outside. The buffer stands at
the mouth nearer to the driver and the loads (the west column or the spine for the even bank,
the spine for the odd bank, whose east column holds no rows), on the free site nearest to the
channel's middle, and is sized for its reach. The estimate of each part then runs along the
channel and up or down the column, as the route must. A point counts for the channel whose rows
or halos hold it, and a cell that global placement left over a macro row for the nearer
channel, where legalizing puts it. Port nets and clock nets are left out.

The exits are fixed, because the setup repair's unbuffer move would otherwise take them out
again. A ``dont_touch`` on them stopped ``repair_design`` (``RSZ-3006``, it could not buffer
the net in front of an exit), and the first fixed exits, on sites of their own width, were
sized up in place, so that 12 overlapped their neighbours (``DPL-0005``) and 2 ran off their
free span (``DPL-0004``). Each exit's site is
now kept wide enough for a ``buf_8``. The stage prints the count at both ends::

    crossings: 371 nets cross a macro row after global placement, 385 buffers at the channel mouths, 0 cross after them
    crossings: 64 nets cross a macro row in the placed database, 385 channel exit buffers left

Design repair margin
~~~~~~~~~~~~~~~~~~~~

``repair_design`` at placement takes a slew margin of 33%, so that it aims at 0.6 ns at slow in
place of 0.9 ns, which the ECO revision needs and which leaves room for routes longer than
their estimate.

Results
-------

All runs are ``make place`` and ``make -f flow/backend.mk cts`` with 4 threads on the same
``pdn.odb``. The column of 10382e8 is the placement and tree of that commit, the fan-out column
is 5155c38 (the macro nets and the margin), and the exits column is 2076ffc. The placement of
5155c38 ran through its reports but stopped before writing its database, on an edit of its
script in mid-run. Its repair part was run again from the stage's own ``global_place.odb`` with
the same script and gave the same figures, and that database fed the tree. Slew pins count every pin over the limit at
its worst corner on the placement estimate, the limit being the SDC's 0.9 ns or a set 0.6 ns
(and the Liberty's where lower). Nets that cross a row are counted on each database by the
stage's own procedure.

====================================  ============  ============  ============
placement (slow corner, estimate)     10382e8       fan-out       exits
====================================  ============  ============  ============
setup WNS                             -0.482 ns     -0.714 ns     -1.369 ns
setup TNS                             -3.73 ns      -5.70 ns      -39.70 ns
failing endpoints                     23            32            142
pins over 0.9 ns                      95            10            13
pins over 0.6 ns                      3,291         424           566
nets that cross a macro row           405           391           64
instances                             58,295        60,678        61,275
buffers (``buf_*``, ``dlygate*``)     16,030        18,413        19,010
design area (with macros)             1,857,568     1,881,527     1,892,787
longest buffer series, worst 100      10 cells      12 cells      6 cells
====================================  ============  ============  ============

====================================  ============  ============  ============
tree stage (slow corner, estimate)    10382e8       fan-out       exits
====================================  ============  ============  ============
setup repair start WNS / TNS          -0.846 /      -1.090 /      -1.987 /
                                      -109.2 ns     -98.0 ns      -184.2 ns
failing endpoints at start / end      871 / 378     782 / 198     914 / 375
hold buffers                          188           195           194
stage report, setup WNS / TNS         -0.846 /      -1.104 /      -1.368 /
                                      -40.126 ns    -26.929 ns    -94.540 ns
pins over 0.9 ns / 0.6 ns             181 / 3,443   93 / 695      121 / 915
nets that cross a macro row           419           406           87
design area (with macros)             1,887,384     1,911,768     1,923,313
====================================  ============  ============  ============

The macro nets and the margin take the placed pins over 0.9 ns from 95 to 10 and over 0.6 ns
from 3,291 to 424, for 1.3% more area. Setup reads 0.23 ns worse in WNS. The worst endpoints
moved from the fill unit's line compare to the arbiter (``u_arbiter.taken_before_load0[0]``)
and ``engine_way``, whose cones belong to the cone audit.

The exits leave 64 of 405 crossing nets in the placed database. The others come back from
repair and legalizing, which buffer and move cells after the split, and the tree's repair takes
the count to 87. The estimate now follows the mouths, and it reads worse: 85 of the 142 failing
endpoints at placement pass through an exit buffer, and the tree's repair opens at -1.987 ns
and ends at TNS -94.0 ns against -24.9 ns without the exits. The worst placed path
(``u_victim.next_beat`` to ``event_uncorrectable[1]``, -1.369 ns) passes no exit. It holds a
``nor2_1`` at 1.022 ns of slew that the setup repair left.

At the tree, every run has more pins over the limits than at placement (10 to 93 in the fan-out
run). The tree's setup repair removes buffers (42, 95 and 114 in the three runs), and no design
repair follows it. The tree stage was not changed here.

Margin
~~~~~~

Both runs repair the same ``global_place.odb`` of 5155c38, the one with the margin and the
other with ``repair_design`` at its default:

====================================  ============  ============
placement (slow corner, estimate)     no margin     33% margin
====================================  ============  ============
setup WNS / TNS                       -1.170 /      -0.714 /
                                      -34.21 ns     -5.70 ns
pins over 0.9 ns / 0.6 ns             101 / 3,599   10 / 424
buffers                               16,964        18,413
design area (with macros)             1,864,996     1,881,527
====================================  ============  ============

The margin costs 16,531 um2, 0.9% of the design area, and 1,449 buffers. It gains setup, since
the long nets that it buffers are on the failing paths too. It is kept.

Not checked
-----------

No global or detailed route, extraction or sign-off ran on these placements, so how the pins
over the limits and the crossing nets fare on routed wires is open, and so is whether the
exits' estimate is nearer the extraction than the straight one. The 64 crossing nets that
repair and legalizing leave, and the 87 at the tree, are not split. The macro pins were not
timed at the typical and fast corners. The tree stage's own repair, which removes buffers and
leaves pins over the limit, was not changed. The margin was measured only on the fan-out
placement, not with the exits.
