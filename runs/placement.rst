First placements of the full netlist
====================================

These runs placed the synthesized core (``LFB_COUNT = 2``, 5,509 flops after scan) in the
plan's floorplan, which the flow scaled to a 2,214.7 x 1,478.0 um core so that the netlist,
with its scan flops and an allowance for repair, lands near 53% utilization. Timing is
estimated from placement (``estimate_parasitics -placement``) with ideal clocks, both corners
loaded, 5% derates and 0.2 ns of setup uncertainty. The flow scripts were not yet committed,
which the ``*`` after the commit in ``runs.csv`` marks.

Slow design repair
------------------

The first attempt spent more than ten minutes in the placer's own timing repair. A stack
sample showed ``rsz::RepairDesign::repairNet`` recomputing delays on very large nets. Two nets
caused it: the single tie-high that synthesis leaves on the reset pins of every flop without
a reset (5,061 loads), and ``scan_en`` on every scan enable (5,524 loads)::

    5524 scan_en SIGNAL
    5061 _28003_ SIGNAL
    2736 clk SIGNAL

We now give each tie load its own tie cell (``repair_tie_fanout``) before global placement,
and connect the scan enables when the chains are stitched, after global placement.

=============================  ===========  ==========  ========================
repair_design, one placement   one tie      ties split  ties split, enables open
=============================  ===========  ==========  ========================
run time (s)                   889          579         163
=============================  ===========  ==========  ========================

Global placement, stitching and port buffers now take 3 min 43 s, and the whole placement
stage 5 min 50 s on 8 threads.

Timing-driven placement
-----------------------

With plain global placement, repair stopped far from the target::

    TIME repair_design 579
    worst slack max -9.67
    TIME repair_timing 268
    worst slack max -1.23
    tns max -1559.93

Timing-driven global placement (``-timing_driven``, no routability mode) keeps the placer's
own repair and places the long cones far better::

    TIME repair_timing 13
    worst slack max 0.00
    TIME repair_timing2 12
    worst slack max 0.01
    tns max 0.00

=====================  ========  ===========
slow corner            plain     timing-driven
=====================  ========  ===========
WNS (ns)               -1.235    +0.006
TNS (ns)               -1559.9   0.0
=====================  ========  ===========

The routability mode of the placer was left off. On a stand-in netlist it ran global routing
in every iteration (30% of the tiles overflowed) and took minutes without a gain, because the
vertical capacity is set by the spine and the west column, as the design review notes.

First full run
--------------

``make place`` from synthesis gave::

    Design area 1767438 um^2 54% utilization.
    wns max -0.01
    tns max -0.01

The one failing endpoint is ``engine_way``, 6 ps short. The closest paths are logic depth, 15
to 20 cells between registers:

====================================  ===============================  =========  ======
start                                 end                              slack ns   pins
====================================  ===============================  =========  ======
lfb_byte_valid[16]                    engine_way                       -0.006     35
u_load1.first_bank                    ld1_rsp_data[79]                 0.003      33
ld1_size[0] (port)                    load_arb_index[23]               0.024      21
engine_bank                           u_victim.victim_data[59]         0.025      29
engine_set[5]                         u_lookup0.ram_line[4]            0.028      31
engine_set[6]                         u_lru.replace_way[130]           0.037      32
u_load0.first_bank                    lfb_line[46]                     0.038      40
u_lookup0.bank_line_data[23]          repair_line[22]                  0.039      29
====================================  ===============================  =========  ======

The chains came out as seven clk chains of 767 or 768 flops and one ring_clk chain of 136,
and ``scripts/check_floorplan.tcl`` passed every target on ``place.odb``. The early sign-off
(``signoff run --early build/dcu/place.odb``) passed lock, constrained, exceptions and sdc.

A second ``make place`` on the later core RTL, with the tie and supply connections of the
final scripts, met setup at the placement estimates::

    [INFO PSM-0040] All shapes on net VDD are connected.
    Design area 1767200 um^2 54% utilization.
    wns max 0.00
    tns max 0.00

Its closest paths now start at request ports and pass 8 to 10 cells before the first
register (``ld1_size[0]`` to ``load_arb_index[22]``, 13 ps, and ``st_addr[22]`` to
``store_request``, 38 ps), although the plan registers each request port at the boundary.

CI
--

``bash .ci/run`` on a copy of the working tree, with CI=true, an empty HOME and no build
folder, took 7 min 57 s::

    ci: bench FAILED
    ci: early passed
    ci: check-floorplan passed
    ci: check-floorplan-case passed
    4 passed, 1 failed

The bench failed on a miss of the RTL at that time (``store_load``: a load 0 cycles after a
store to its bytes returned hit where retry is expected), not on the flow. The placed
database came out as in the run above (WNS -0.01 ns, 54% utilization). CI first stopped at
global placement, but the blockage check then failed on cells that only legalization moves
out of the blockages, so CI now runs the whole placement stage.

Guards
------

Each stop that the flow makes before global placement was seen to fire once on a bad input:

- An SDC port name that matches nothing (``ld_wakeup``): ``[ERROR STA-0366] port 'ld_wakeup' not found.``
- Output delays removed from the load ports: ``Warning: There are 269 unconstrained endpoints.``
  then ``[ERROR FLW-0001] check_setup found problems``.
- Channels of 5 um: ``[ERROR FLW-0006] u_bank0.u_data_way0_high.u_macro and
  u_bank0.u_data_way1_high.u_macro are closer than the halo``.
- Rails in a 10 um strip east of the odd bank, which no strap reached:
  ``[ERROR PSM-0069] Check connectivity failed on VDD.`` The odd bank now ends at the core edge.

Not checked
-----------

Hold, clock skew and insertion delay wait for the clock tree. Global routing, overflow and
DRC were not run on the full netlist. Placement timing uses the wire estimates of
``flow/settings.tcl``, not extracted parasitics, so the slack above is an estimate. Setup
reads worse at global route on this kit, and the early macro clock of the plan takes up to
0.8 ns from the paths into the macros, so the margins above are thin.
