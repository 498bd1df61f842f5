Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout: even bank west, odd bank east, spine between them, wiring column at the east edge](doc/images/dcu_routed.png)

The picture is the routed database of run `route_firm_tree` (`flow/layout_image.py` on
`build/dcu/final.def`): macros in grey, scan flops dark blue, other cells and fill light blue,
placement blockages and the 45% strips along the spine's edges red.

Status
------

**Not signed off.** The figures below come from run `route_firm_tree`: the flow of d8fe71d built
from an empty build folder in a clean checkout, through the views, then the whole sign-off run
with `--record` (lock judged) and `make signoff-own`. Later commits change only `signoff/pending`,
`runs/` and the documents. The recorded sign-off run, made at c74dc62, ended SIGNOFF OPEN: 24
groups pass, and routing, antenna, DRC, slack and electrical are open, each with its row in
`signoff/pending`. The run before it ended SIGNOFF FAIL only on a pending row for LVS, which
passed. Every own script passed. `runs/route_firm_tree.rst` has the record.

Against `route_sized`, setup TNS fell from 405.1 to 19.3 ns and hold from -0.213 to -0.043 ns,
slew pins at slow from 124 to 57, and the own clock-net slew script passes again (0.546 ns). The
gate-level miss of `route_sized` was a fault of the bench's reference model, fixed in b5e9dd3, and
every gate-level run passes. Setup WNS, -1.437 ns, is still behind the -1.1155 ns of
`route_new_core` (5aa3dba). The antenna rounds of the route stage left one Metal2 spacing
violation and one antenna net, where `route_sized` had passed routing, DRC and antennas.

RTL freeze is declared at commit 1877795, with recorded changes at d732b00, 77ebe98 and a21c9e3
(the store miss registered from ALN, off the head of the load allocation's setup paths after the
tree).

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written; the design review has a row for each closure finding, with route_firm_tree |
| protocol models (`make model`) | both pass; every counterexample is a directed case in the bench's protocol run |
| RTL at full size, `LFB_COUNT` = 2 | frozen, with the changes above |
| testbench (12 runs), coverage, mutants | pass in the sign-off run of route_firm_tree |
| gate-level runs | every run passes on both netlists (route_firm_tree) |
| equivalence, RTL match | pass |
| constraints, func and shift | sdc, constrained, exceptions, corners pass |
| floorplan | core 2,304 x 1,538.46 um from the pin order file `constraints/pin_order.txt`; the CI check holds the pins to it |
| LVS, clocks, IR, power | pass |
| routing, DRC | one Metal2 spacing violation (VSS against a signal net at x 1,461 um, y 1,319 um) left by the route stage's antenna rounds, which ended at 17 router markers |
| antennas | one net over the rule (`bist_write_mask[19]`, ratio 219.76 against 200) |
| timing after routing | setup at slow WNS -1.437 ns (128 endpoints, TNS 19.3 ns); hold misses by 0.043 ns at fast (2 endpoints) |
| electrical | 57 slew pins over 0.9 ns at slow (worst 1.414 ns), 6 macro pins each at typical and fast |
| own scripts (`make signoff-own`) | all pass: scan shift, four-state, insertion delay (2.716 ns worst), hold buffers (2.26%), clock-net slew (0.546 ns at slow), outline (54.4%) |
| repair on the extracted database | `make repair` (`flow/repair.tcl`); off the path to final since its trial made setup worse (`runs/routed_repair.rst`); the ECO revision uses it |
| ECO revision `dcu_eco` (60 ps hold, 0.6 ns transition) | `make eco` on route_firm_tree (run eco_route_firm_tree, `runs/eco.rst`): 907 cells added, 633 resized, 0.74% of instances moved, the clock wires held; its sign-off run (`--record`) ended SIGNOFF OPEN with 28 groups passing, among them frozen, hold at 60 ps, routing, antenna, DRC, LVS and clocks; setup (-2.371 ns) and 445 slew pins over 0.6 ns at slow are open |
| hand-off views (`make handoff`) | every view of both revisions built from route_firm_tree and its ECO round and checked, their pins on the pin order file (run handoff_route_firm_tree); the manifests name d8d6da4 as dirty, since the sign-off runs had just written `runs/signoff.csv` in that work tree |
| release 1.0 | not run: its condition is not met, since routing, DRC and antennas missed in one attempt on this database and passed in earlier runs |

Setup is the class that five different attempts have missed: the first route of 29d300d
(-1.936 ns), the repair on the global routes of 51c21f6 (-1.134 ns), the new core with calibrated
wire estimates of 5aa3dba (-1.1155 ns), the sizing on the global routes of b0104e3 (-3.315 ns) and
the held tree of d8fe71d (-1.437 ns, TNS 19.3 ns). Hold has missed in three (5aa3dba, b0104e3,
d8fe71d) and slew in four (810, 327, 124 and 57 pins). `signoff/pending` lists every miss with its
figure and cause.

Targets against measured results
--------------------------------

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | `signoff` slack: WNS -1.437 ns, 128 of 13,704 endpoints, TNS 19.3 ns (best WNS so far -1.1155 ns in route_new_core, 5aa3dba) | route_firm_tree, d8fe71d |
| setup after the clock tree, before routing | WNS -0.779 ns, TNS -46.9 ns (estimate) | route_firm_tree, d8fe71d |
| hold with 40 ps uncertainty at fast corner | `signoff` slack: WNS -0.043 ns, 2 endpoints | route_firm_tree, d8fe71d |
| insertion delay at most 3.0 ns (slow) | clk mean 2.282 ns, worst 2.716 ns; ring_clk worst 0.630 ns (own script, extracted) | route_firm_tree, d8fe71d |
| macro clock about 0.8 ns early, at most 0.2 ns slew | macros' mean 1.510 ns against the flops' 2.249 ns (views, slow) | route_firm_tree, d8fe71d |
| hold buffers at most 10% of cell area | 1,283 buffers, 2.26% | route_firm_tree, d8fe71d |
| max transition 0.9 ns | `signoff` electrical: 57 pins over at slow, worst 1.414 ns; 6 at typical and 6 at fast, on macro pins | route_firm_tree, d8fe71d |
| clock-net transition at most 0.6 ns | own script: worst 0.546 ns at slow | route_firm_tree, d8fe71d |
| register clock pins at most 150 ps at typical | `signoff` clocks pass | route_firm_tree, d8fe71d |
| static IR drop at most 3% per rail | `signoff` ir passes | route_firm_tree, d8fe71d |
| 3:2 outline at 53% utilization | die 2,324.16 x 1,561.14 um (1.489, 3.63 mm2); 54.4% after the repairs | route_firm_tree, d8fe71d |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, in the sign-off run of route_firm_tree |
| about 30,000 cells | 37,117 in the synthesized netlist (the specification plans from the measured counts) | route_firm_tree, d8fe71d |
| full scan and clock gating | 8 chains, 5,634 scan flops, the scan shift simulation passes | route_firm_tree, d8fe71d |
| routing on Metal1 to Metal5 | signals on Metal2 to Metal5: no global-route overflow; 4 markers after 14 detailed iterations, 17 after three antenna rounds; sign-off finds 1 Metal2 spacing | route_firm_tree, d8fe71d |
| antenna rule | 1 net over after three repair rounds (104, 7, 1 nets) | route_firm_tree, d8fe71d |
| DRC and LVS | LVS passes; DRC M2.b once | route_firm_tree, d8fe71d |

The ECO revision against its own targets (run eco_route_firm_tree, d8fe71d, sign-off of d8d6da4):

| target (specification's late change) | measured |
|---|---|
| hold with 60 ps uncertainty at every corner | `signoff` slack: passes, func fast WNS 0.047 ns |
| max transition 0.6 ns on every net | `signoff` electrical: 445 pins over at slow (worst 2.424 ns), 87 at typical, 30 at fast |
| setup WNS not negative in every mode and corner | -2.371 ns at slow, 389 endpoints, TNS 77.7 ns, against -1.437 ns on the start |
| at most 2% of instances moved, clock tree, pins and outline frozen | `signoff` frozen: 471 moved (0.73%), passes |
| routing, antennas, DRC, LVS, clocks | pass |
| own scripts (`make signoff-own-eco`) | all pass: clock-net slew 0.544 ns at slow, insertion delay 2.712 ns worst, hold buffers 2.25%, outline 54.8%, scan shift, four-state |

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
changes. The route stage runs as two OpenROAD sessions, the repair and sizing on the estimates and
then the buffering on the global routes, fill and detailed routing. `.ci/run` installs what it
needs and calls `make ci`, which took 9 min 33 s on a clean clone of 2442878 with an empty HOME
and nothing else running.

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
