Cuyuni-DCU integration notes
============================

Cuyuni-DCU is hardened flat and delivered as a hard block of 2,256.00 x 1,515.78 um (the die of the
routed database of commit 51c21f6). It holds no hardened block of its own, so timing across levels,
which flat timing of a top with its partitions would check, does not apply to it. Its north edge faces the
execution core, its south edge the bus interface unit, and its west edge the register ring and the
chip's memory-test controller. The port behaviour is given in the note *Cuyuni-DCU interface*. These
notes cover what chip integration must provide and what it receives.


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

===========  ======  ================  =================================================================
edge         pins    layers            ports
===========  ======  ================  =================================================================
north        519     Metal2, Metal4    ``clk``, ``rst_n``, ``ld0_*``, ``ld1_*``, ``ld_wake``, ``st_*``
south        198     Metal2, Metal4    ``fill_req_*``, ``fill_*``, ``evict_*``
west         294     Metal3, Metal5    ``ring_*``, ``mbist_*``, ``scan_*``, ``test_mode``
===========  ======  ================  =================================================================

The north and south pins are grouped about the spine's centre line, and ``clk`` enters there. The ring
pins sit at the north end of the west edge. The pin order is delivered with the views. Signals inside
the block use Metal1 to Metal5, and the supply uses Metal5, TopMetal1 and TopMetal2, so the chip may
route over the block on TopMetal1 and TopMetal2 only where it leaves the block's straps alone.


Clocks
------

============  =========  ========================================================================
clock         period     notes
============  =========  ========================================================================
``clk``       7.142 ns   insertion delay at most 3.0 ns at the slow corner
``ring_clk``  50 ns      asynchronous to ``clk``, own small tree at the west end
shift         50 ns      both clocks in the scan shift mode
============  =========  ========================================================================

The insertion delay cap lets the chip balance ``clk`` with the address-generation and bus-interface
neighbours. Inside the block the SRAM macros are clocked about 0.8 ns before the mean arrival at the
flops, which is a matter of the block alone and needs nothing from the chip. The Liberty views include
the insertion delay in their arcs.

The block's only clock crossings are the settings and error-log handshakes inside the ring node.
``ring_clk`` and ``clk`` need no phase relation.


Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The maximum is the external delay
the block allows, and the minimum external delay is 0 ns for every port, so the chip must hold each input
until after the clock edge at the register.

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

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is asserted at once and released through a
two-flop synchronizer inside the block, so the chip needs no timing on their release. Their minimum
lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles (200 ns) for ``ring_rst_n``, and
200 ns for each when the two are asserted together.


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
resets are controlled from the pins during test. The chain lengths and the order of their flops are
delivered with the netlist.


Power
-----

The block has one supply pair on TopMetal2 straps running east-west, reached from the chip grid above.
Its own static IR drop stays within 3% per rail. The chip's grid adds its own drop above these pins, so
the two shares must together stay within the chip's budget.


Hand-off views
--------------

Both revisions are delivered, the base revision ``dcu`` and the ECO revision ``dcu_eco``, each with the
views below. The Makefile builds them from the routed database.

=====================  ===========================================================================
view                   contents
=====================  ===========================================================================
GDS                    full layout with the SRAM macros merged
LEF                    abstract with pins, obstructions on Metal1 to Metal5 and the supply straps
Liberty                timing model per corner: slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
netlist                Verilog netlist with scan stitched, macros as instances
SPEF                   extracted parasitics per corner: the kit's OpenRCX pattern rules, capacitance
                       times 1.12 at slow and 0.88 at fast, as sign-off extracts
SDC                    constraints per mode: func and shift
pin order              pin sides and order, as used by the floorplan
=====================  ===========================================================================

The SRAM macros' fast Liberty is characterized at 1.32 V and -55 C, while the standard cells' is at
1.32 V and -40 C. The fast view combines the two as the kit provides them.
