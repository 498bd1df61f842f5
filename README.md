Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout: even bank west, odd bank east, spine between them, wiring column at the east edge](doc/images/dcu_routed.png)

The picture is the routed database of run `route_sized` (`flow/layout_image.py` on
`build/dcu/final.def`): macros in grey, scan flops dark blue, other cells and fill light blue,
placement blockages and the 45% strips along the spine's edges red.

Status
------

**Not signed off.** The figures below come from run `route_sized`: commit b0104e3 built from an
empty build folder in a clean checkout, through the views, then the whole sign-off run with
`--record` (lock judged) and `make signoff-own`. The run ended SIGNOFF FAIL. Clocks now pass, so
the pending row kept from `route_new_core` no longer matched anything, and one gate-level run failed
on the final netlist. Setup and hold came out worse than in `route_new_core` (5aa3dba), which
keeps the best setup figure (-1.1155 ns). `runs/route_sized.rst` has the record.

Later commits are in no routed run, so `make signoff` from the head builds a different database
than the one recorded:

- the store miss registered from ALN (a21c9e3), which took slow setup after the tree from -1.560
  to -1.358 ns in trial `rtl_store_miss` (`runs/store_miss_register.rst`);
- the ECO round that holds the clock wires as special wires (2848f48), whose only trial stopped
  before the end of its first detailed route (`runs/eco.rst`);
- the CI steps run side by side (8cc3c7b, 2b013d5).

RTL freeze is declared at commit 1877795, with recorded changes at d732b00, 77ebe98 and a21c9e3
(the store miss registered from ALN, off the head of the load allocation's setup paths after the
tree).

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written; the design review has a row for each closure finding; the region table holds the placed counts of route_sized |
| protocol models (`make model`) | both pass; every counterexample is a directed case in the bench's protocol run |
| RTL at full size, `LFB_COUNT` = 2 | frozen, with the changes above |
| testbench (12 runs), coverage, mutants | pass at a21c9e3 (`make bench`) and in the sign-off run of route_sized |
| gate-level runs | `ecc_errors` from the second random start fails on the final netlist of route_sized (cause not found); every other run passes on both netlists |
| equivalence, RTL match | pass in the sign-off run of route_sized |
| constraints, func and shift | sdc, constrained, exceptions, corners pass |
| floorplan | core 2,304 x 1,538.46 um from the pin order file `constraints/pin_order.txt`; the CI check holds the pins to it |
| routing, antennas, LVS | pass in sign-off; the route stage left 1 Metal2 spacing marker |
| timing after routing | setup at slow WNS -3.315 ns (627 endpoints, TNS -405.1 ns), 5.4 ns of it in one chain of 37 buf_1 rebuffers; hold misses by 0.213 ns at fast (44 endpoints) |
| electrical | 124 slew pins over 0.9 ns at slow (worst 2.352 ns), 2 capacitance pins |
| clocks | pass in sign-off (no register clock pin over 150 ps at typical) |
| own scripts (`make signoff-own`) | scan shift, four-state, insertion delay (2.945 ns worst), hold buffers (2.03%) and outline (54.2%) pass; clock-net slew fails (1.351 ns at slow on the level-1 net of one clock gate) |
| repair on the extracted database | `make repair` (`flow/repair.tcl`); off the path to final since its trial made setup worse (`runs/routed_repair.rst`); the ECO revision uses it |
| ECO revision `dcu_eco` (60 ps hold, 0.6 ns transition) | scripted (`flow/eco.tcl`, `signoff/dcu_eco.toml`) and run on route_new_core only (`runs/eco.rst`): its sign-off run passed every hold item, frozen, routing, DRC and LVS, and ended SIGNOFF FAIL on setup (-1.42 ns), 616 slew pins over 0.6 ns, 1 antenna net, 23 register clock pins and no recorded row; each is in `signoff/pending`. Not run on route_sized |
| hand-off views (`make handoff`) | every view of route_new_core built and checked, its pins on the pin order file (run handoff_route_new_core, c6556cb); none of dcu_eco and none of route_sized |
| release 1.0 | not run: its condition (both revisions pass, or only misses that three attempts have failed) is not met |

Setup is the class that four different attempts have missed: the first route of 29d300d
(-1.936 ns), the repair on the global routes of 51c21f6 (-1.134 ns), the new core with calibrated
wire estimates of 5aa3dba (-1.1155 ns) and the sizing on the global routes of b0104e3 (-3.315 ns).
Slew has had three (810, 327 and 124 pins). `signoff/pending` lists every miss with its figure and
cause.

Targets against measured results
--------------------------------

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | `signoff` slack: WNS -3.315 ns, 627 of 13,710 endpoints (best so far -1.1155 ns in route_new_core, 5aa3dba) | route_sized, b0104e3 |
| setup after the clock tree, before routing | WNS -1.560 ns, TNS -431.8 ns (estimate); -1.358 ns with a21c9e3 in trial rtl_store_miss | route_sized, b0104e3 |
| hold with 40 ps uncertainty at fast corner | `signoff` slack: func fast WNS -0.213 ns, 44 endpoints | route_sized, b0104e3 |
| insertion delay at most 3.0 ns (slow) | clk mean 2.364 ns, worst 2.945 ns; ring_clk worst 0.671 ns (own script, extracted) | route_sized, b0104e3 |
| macro clock about 0.8 ns early, at most 0.2 ns slew | not read in route_sized; in route_new_core the macros' mean was 1.622 ns against the flops' 2.392 ns (views, slow) | route_new_core, 5aa3dba |
| hold buffers at most 10% of cell area | 1,145 buffers, 2.03% | route_sized, b0104e3 |
| max transition 0.9 ns | `signoff` electrical: 124 pins over at slow, worst 2.352 ns; 14 at typical | route_sized, b0104e3 |
| clock-net transition at most 0.6 ns | own script: worst 1.351 ns at slow, 8 pins over, all on one clock gate's level-1 net | route_sized, b0104e3 |
| register clock pins at most 150 ps at typical | `signoff` clocks pass | route_sized, b0104e3 |
| static IR drop at most 3% per rail | `signoff` ir passes | route_sized, b0104e3 |
| 3:2 outline at 53% utilization | die 2,324.16 x 1,561.14 um (1.489, 3.63 mm2); 54.2% after the repairs | route_sized, b0104e3 |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, in the sign-off run of route_sized |
| about 30,000 cells | 37,102 in the synthesized netlist (the specification plans from the measured counts) | route_sized, b0104e3 |
| full scan and clock gating | 8 chains, 5,634 scan flops, the scan shift simulation passes | route_sized, b0104e3 |
| routing on Metal1 to Metal5 | signals on Metal2 to Metal5: no global-route overflow; 1 marker after 14 detailed iterations and three antenna rounds | route_sized, b0104e3 |
| antenna rule | zero nets on the detailed wires after two repair rounds | route_sized, b0104e3 |
| DRC and LVS | every DRC and LVS item passes | route_sized, b0104e3 |

Building
--------

The project needs the installed sign-off command `signoff`, Yosys with `read_slang`, OpenROAD,
Verilator, KLayout's Python module, the IHP SG13G2 kit under `$PDK_ROOT`, and the Debian package
`rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database, and the floorplan check with its bad case |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/dcu/` |
| `make cts` | the clock tree and the repair after it |
| `make signoff` | both revisions: the whole flow to GDS, the views and the ECO, then the whole sign-off run and the own scripts of dcu and of dcu_eco; every run goes ahead and the target fails at the end if one failed; `SIGNOFF_ARGS="-j 10 --record"` writes `runs/signoff.csv` |
| `make eco` | the ECO revision `dcu_eco` from the final database of dcu into `build/dcu_eco/` (`flow/eco.mk`) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each revision (`flow/handoff.mk`) |
| `make model` | both Murphi models (outside CI) |
| `make bench` | `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants` |

Each stage saves a database in `build/dcu/` and is redone only when the content of its inputs
changes. `.ci/run` installs what it needs and calls `make ci`, which took 11 min 19 s on a clean
clone of a2f04f3 with a partial sign-off run sharing the machine.

Layout
------

| path | contents |
|---|---|
| `rtl/` | the design, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the bus messages and of the pipeline |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan check and the project's own sign-off scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | the table of runs, the records of runs that decided something, and in `runs/paths/` the worst setup and hold path of each mode and corner of the last whole sign-off run (`scripts/path_excerpts.py`) |
| `tests/` | unit benches of the ring node and memory-test port, and the checks' bad inputs |
