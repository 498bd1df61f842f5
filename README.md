Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Placed layout: even bank west, odd bank east, spine between them, north and south bands](doc/images/dcu_placed_mend_flow.png)

Placed database of run `mend_flow` (`flow/layout_image.py`): macros grey, scan flops dark blue, other cells light blue, blockages and the spine's keep-outs red.

Status
------

The block is **not signed off**. Release 1.0 is commit c7ea18e, and the tables below are its
release runs. Both revisions fail setup at slow and transition and pass every other class
([Release 1.0](runs/release.rst)). Since then the RTL has been re-timed, the spine has taken the
east column and placement thins the cells at channel T's height. Two data faults in legal traffic
were then mended, and the RTL is frozen again at 0d0df8f ([Data faults in legal traffic](runs/data_faults.rst)).
The global route now reserves horizontal tracks over the spine's centre, which took the detailed
route of the old netlist to 1,103 markers after iteration 7 against 2,767 (run centre_reserve,
[The spine takes the east column](runs/east_flush.rst)). On the mended RTL the first detailed
route ends with 27 markers after iteration 14 (runs mend_flow and mend_route), and the antenna
rounds, now an openroad run of their own on the saved first route, give the 168 nets over the
antenna ratio their diodes and route them again on guides from their own wires: 83 markers after
iteration 3 and 4 nets left over the ratio, against 1,352 markers after iteration 5 on new global
routes (run mend_route). Its routed database, extracted by the flow, reads +0.109 ns of setup at
slow and -0.047 ns of hold at fast before the repair round, which repairs hold and gives the
nets at markers new routes. The sign-off command on the route stage's database (a partial run of slack, electrical, power and ir) reads setup +0.326 ns, hold -0.015 ns at fast (5 endpoints, before the repair round), 20 pins over the 0.9 ns slew limit at slow, and a static drop of 0.25% on VDD at 95.9 mW. The repair round then ended with no marker and no antenna net, and reads +0.111 ns at slow and -0.010 ns fast hold in the flow's extraction; its final database was not signed off.
The ECO revision has not been rebuilt on the mended RTL. The sign-off command holds
the static IR drop to the locked 3%, so `make signoff` holds it to the block's 1% share with an own
script, and no layout of the present RTL has a figure against it yet.
Open items stand in `signoff/pending`, and every attempt with its run is in
[Closure history](runs/history.rst).

Targets
-------

Run `repair_hold_firm_tree` is the flow of dffb1de and `route_firm_tree` that of d8fe71d.

| target (specification) | measured | run |
|---|---|---|
| setup at slow, clk 7.142 ns, 5% OCV, 0.2 ns uncertainty | WNS -1.437 ns, 128 of 13,704 endpoints, TNS 19.3 ns | repair_hold_firm_tree |
| hold at fast, 40 ps uncertainty | passes, WNS 0.063 ns | repair_hold_firm_tree |
| max transition 0.9 ns | 57 pins over at slow (worst 1.414 ns), 6 macro pins each at typical and fast | repair_hold_firm_tree |
| clock-net transition at most 0.6 ns, insertion delay at most 3.0 ns (slow) | 0.546 ns worst at slow, clk mean 2.282 ns and worst 2.717 ns, ring_clk worst 0.635 ns (own scripts) | repair_hold_firm_tree |
| macro clock about 0.8 ns early, at most 0.2 ns slew | macros' mean 1.510 ns against the flops' 2.249 ns (views, slow) | repair_hold_firm_tree |
| hold buffers at most 10% of cell area | 1,301 buffers, 2.28% | repair_hold_firm_tree |
| static IR drop at most 3% per rail, 1% of it in the block | 0.21% on VDD, 0.15% on VSS (sign-off, ideal supplies on the pins) | route_grt_repair |
| 3:2 outline at 53% utilization | die 2,324.16 x 1,561.14 um (1.489, 3.63 mm2), 54.4% after the repairs | repair_hold_firm_tree |
| two loads per cycle in different banks | 2.000 loads per cycle (bench workload) | repair_hold_firm_tree |
| about 30,000 cells | 37,117 in the synthesized netlist, from which the specification plans | route_firm_tree |
| full scan and clock gating | 8 chains, 5,634 scan flops, scan shift passes | route_firm_tree |

The ECO revision `dcu_eco` is the late change on that routed database, with tighter hold and
transition limits. Its run is `eco_repair_hold_firm_tree`, with the sign-off run at ed7b786.

| target (specification's late change) | measured | run |
|---|---|---|
| hold with 60 ps uncertainty at every corner | passes, func fast WNS 0.052 ns | eco_repair_hold_firm_tree |
| max transition 0.6 ns on every net | 544 pins over at slow (worst 2.150 ns), 109 at typical, 35 at fast, from 1,654 at slow on the start (flow extraction) | eco_repair_hold_firm_tree |
| setup WNS not negative in every mode and corner | -2.159 ns at slow, 391 endpoints, TNS 81.6 ns, from -1.437 ns on the start | eco_repair_hold_firm_tree |
| at most 2% of instances moved, clock tree, pins and outline frozen | frozen passes, 476 instances moved (0.74%) | eco_repair_hold_firm_tree |
| own scripts | all pass, with clock-net slew 0.528 ns at slow, insertion delay 2.695 ns worst, hold buffers 2.25%, outline 54.8% | eco_repair_hold_firm_tree |

Building and testing
--------------------

The project needs the installed sign-off command `signoff`, Yosys with `read_slang`, OpenROAD,
Verilator, KLayout's Python module (`$PYTHON_EXE`), make, python3, the IHP SG13G2 kit under
`$PDK_ROOT` (`/opt/pdk` by default) and the Debian package `rumur` for the protocol models.

CI runs `.ci/run`, which checks for the tools and calls `make ci FLOW_THREADS=8` in a clean
build folder. That target runs the sign-off of lock, design, bench, coverage and mutants, the
flow through placement, `signoff --early` on the placed database, the floorplan check with its
bad case and the bad cases of the marker script and of the IR budget script, and fails at the end
if any step failed. It took 19 min 16 s on a clean clone of 1586e70 with an empty HOME, beside a detailed route on 8 threads.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/dcu/` |
| `make cts`, `route`, `repair`, `final`, `views` | the later stages, each redone only when its inputs change |
| `make eco` | `dcu_eco` from the final database of dcu into `build/dcu_eco/` |
| `make signoff` | both revisions to GDS, then the whole sign-off and own scripts of each, failing at the end if any failed (`SIGNOFF_ARGS="-j 10 --record"` writes `runs/signoff.csv`) |
| `make signoff-own`, `signoff-own-eco` | the own scripts of one revision |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each revision |
| `make bench` | `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants` |
| `make audit` | the cone audit: endpoints of the placed netlist under the 1.5 ns audit margin, by cone |
| `make route-markers REPORT=F` | markers of a detailed route by region and layer, and their map |
| `make model` | both Murphi models (outside CI) |

The RTL is in `rtl/`, the testbench in `tb/`, the flow scripts in `flow/`, the own checks in
`scripts/` with their bad inputs in `tests/`, and the documents in `doc/`.
