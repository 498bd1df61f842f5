Placement repair without buffer chains
======================================

The placement stage repairs setup on the placement estimates after ``repair_design``, legalizes,
and repairs once more. In the placed database of the main head (b55ffca, built from an empty
folder with the stage digests of a clean checkout) the worst path ran through a chain of one-load
buffers::

    Startpoint: u_store_queue.entry_full[0]$_DFFE_PN0P_
    Endpoint: u_arbiter.taken_before_load0[1]$_DFF_PN1_
         2    0.012    0.123    0.167    1.853 ^ _30003_/Y (sg13g2_nor2_2)
         1    0.010    0.080    0.177    2.030 ^ rebuffer37493/X (sg13g2_buf_1)
         1    0.004    0.041    0.127    2.156 ^ rebuffer37492/X (sg13g2_buf_1)
         ...
         1    0.009    0.048    0.134    6.292 ^ rebuffer37406/X (sg13g2_buf_2)
         2    0.030    0.044    0.124    6.416 ^ rebuffer37405/X (sg13g2_buf_8)
                                        -1.210   slack (VIOLATED)

That is 35 ``sg13g2_buf_1`` and two larger buffers in series, 4.4 ns of the 7.8 ns arrival, all
within 55 um of the driving ``nor2`` beside the arbiter. The database held 427 cells named
``rebuffer*``.

Cause
-----

``rebuffer*`` cells come from the rebuffering move (``BufferMove``) of ``repair_timing``, which ran
with its default sequence::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove

We ran the first setup repair alone from the stage's own ``global_place.odb`` in a scratch script
and timed the worst path before and after legalization. The repair reported -0.414 ns with the
chain already in place, and the same database read -1.653 ns once ``detailed_placement`` had put
the chain's cells on legal sites::

    after timing: -0.414 ns, longest buffer series 38
    after legalizing: -1.653 ns, longest buffer series 38

The repair thus judged the chain on unlegalized spots, where it costs little, and it only adds
delay once the cells stand apart. The tree stage already runs its setup repair without
buffering, for the same chains (record *Tree cells held, wide tree nets and repair without buffer
chains*).

Fix
---

Both setup repairs at placement now run the sequence ``unbuffer,sizeup,swap,clone,split``: sizing,
pin swaps, buffer removal, cloning, and the load split for large fan-outs. Long wires and fan-out
limits stay with ``repair_design``, which runs first. The stage's log now prints the longest series
of buffers and inverters on the worst 100 paths, with the distance that it covers, and how many of
those paths hold a series of four or more::

    chains: longest series on the worst 100 paths 10 cells (_31375_ to place32342) over 725 um, 47 paths with 4 or more

The series left is a line of repeaters along a 725 um net from ``repair_design``, about 70 um
apart, which is buffering that the wire needs. The same figure on the database before the change
reads 37 cells over 115 um, with 98 of the 100 paths holding four or more.

Results
-------

Both runs are ``make place`` on the same ``pdn.odb``, the main head's with 12 threads and the new
one with 4. Global placement came out the same in both (the same repair_design lines and 1,192
failing endpoints at the first setup repair).

====================================  ======================  ======================
placement (slow corner, estimate)     main head b55ffca       without rebuffering
====================================  ======================  ======================
setup WNS                             -1.210 ns               -0.480 ns
setup TNS                             -71.96 ns               -3.73 ns
instances                             58,714                  58,295
``rebuffer*`` cells                   427                     0
design area (with macros)             1,861,442 um2           1,857,568 um2
longest series, worst 100 paths       37 cells over 115 um    10 cells over 725 um
paths with a series of 4 or more      98                      47
====================================  ======================  ======================

The tree stage (``make -f flow/backend.mk cts``, tree script unchanged; 4 threads for the new
placement) on each placed database, from its own setup repair lines and report:

====================================  ======================  ======================
tree stage (slow corner, estimate)    main head b55ffca       without rebuffering
====================================  ======================  ======================
setup repair start WNS / end TNS      -2.452 / -451.4 ns      -0.846 / -109.2 ns
setup repair end WNS / end TNS        -0.769 / -43.0 ns       -0.846 / -37.9 ns
failing endpoints at start / end      1,192 / 293             871 / 378
hold buffers                          184                     188
stage report, setup WNS / TNS         -0.779 / -46.936 ns     -0.846 / -40.126 ns
====================================  ======================  ======================

The tree's repair now opens at -0.846 ns in place of -2.452 ns, with 871 failing endpoints in
place of 1,192 and a quarter of the endpoint TNS. The worst endpoint at the start is no longer
the entry gates of the store queue but ``u_fill.line_store_equal[1]``, and the repair, which sizes
and swaps only, leaves it at -0.846 ns. In the main head the same endpoint ended the repair at
-0.769 ns, so the tree ends 0.077 ns worse in WNS and 6.8 ns better in TNS, with more endpoints
just short (378 against 293). That endpoint is logic depth in the fill unit's line compare, which
no repair at these stages has closed.

Not checked
-----------

The figures are placement estimates with ideal clocks at placement and propagated clocks at the
tree. No route or extraction was run on the new placement, so how much of the gain lasts on the
routed database is open. The ECO revision's own repair (``flow/eco.tcl``) and the route stage's
repair were not changed here.
