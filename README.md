Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout: even bank west, odd bank east, spine between them, wiring column at the east edge](doc/images/dcu_routed.png)

The picture is the routed database of run `route_new_core` (`flow/layout_image.py` on
`build/dcu/final.def`): macros in grey, scan flops dark blue, other cells and fill light blue,
placement blockages and the 45% strips along the spine's edges red.

Status
------

**Not signed off.** The figures below come from run `route_new_core`: the placement and tree of
commit 5aa3dba, its route stage with `flow/route.tcl` of 415cda9, the final stage, the views, the
whole sign-off run with `--record` from a checkout of that tree (lock judged; SIGNOFF OPEN, 26
groups passing, slack, clocks and electrical open, once the pending rows were brought up to date) and `make signoff-own`. That database predates three
later changes, which no routed run has yet: the fill-path fix of 77ebe98 (its netlist holds the RTL
of 51c21f6), the leaf balance of the tree (92a30a7, judged at the tree only) and the repair stage
on the extracted database (e40a096). RTL freeze is declared at commit 1877795, with recorded
changes at d732b00, 77ebe98 and a21c9e3 (the store miss registered from ALN, off the head of the
load allocation's setup paths after the tree).

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written; outline, pin order and measured cell counts restated for the new core |
| protocol models (`make model`) | both pass; every counterexample is a directed case in the bench's protocol run |
| RTL at full size, `LFB_COUNT` = 2 | frozen; the released kept buffer waits for store lookups in flight (77ebe98, from MC1 and MC2) |
| testbench (12 runs), coverage, mutants | pass at 77ebe98 and in the sign-off run of route_new_core |
| gate-level runs, equivalence, RTL match | pass in the sign-off run of route_new_core |
| constraints, func and shift | sdc, constrained, exceptions, corners pass |
| floorplan | core 2,304 x 1,538.46 um from the pin order file `constraints/pin_order.txt`; the CI check holds the pins to it |
| routing, antennas, DRC, LVS | pass: zero router markers, zero antenna nets, every DRC and LVS item |
| timing after routing | setup at slow WNS -1.1155 ns (676 endpoints, TNS -149.5 ns); hold misses by 0.091 ns at fast (33 endpoints) |
| electrical | 327 slew pins over 0.9 ns at slow (worst 2.721 ns behind one buf_1 on 424 fF), 9 capacitance pins |
| clocks | 15 register clock pins over sign-off's 150 ps at typical (worst 183 ps); port skew passes |
| own scripts (`make signoff-own`) | all pass: scan shift, four-state, insertion delay (2.888 ns worst), hold buffers (0.52%), clock slew (0.524 ns at slow), outline (53.7%) |
| repair on the extracted database | scripted as the stage between route and final (`flow/repair.tcl`, `runs/routed_repair.rst`); not yet in a whole routed run of dcu |
| ECO revision `dcu_eco` (60 ps hold, 0.6 ns transition) | scripted (`flow/eco.tcl`, `signoff/dcu_eco.toml`) and run on route_new_core (`runs/eco.rst`): its sign-off run passes every hold item, frozen, routing, DRC and LVS, and ended SIGNOFF FAIL on setup (-1.42 ns), 616 slew pins over 0.6 ns, 1 antenna net, 23 register clock pins and no recorded row; each is in `signoff/pending` |
| hand-off views (`make handoff`) | every view of route_new_core built and checked, its pins on the pin order file (run handoff_route_new_core, c6556cb) |
| release 1.0 | not run: its condition (both revisions pass, or only misses that three attempts have failed) is not met |

Slack is the class that three different attempts have missed: the first route of 29d300d
(-1.936 ns), the repair on the global routes of 51c21f6 (-1.134 ns) and the new core with
calibrated wire estimates (-1.1155 ns, with half the TNS). `signoff/pending` lists every miss with
its figure and cause.

Targets against measured results
--------------------------------

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | `signoff` slack: WNS -1.1155 ns, 676 of 13,700 endpoints | route_new_core, 5aa3dba |
| setup after the clock tree, before routing | WNS -1.419 ns, TNS -204.9 ns (calibrated estimate) | route_new_core, 5aa3dba |
| hold with 40 ps uncertainty at fast corner | `signoff` slack: func fast WNS -0.0907 ns, 33 endpoints | route_new_core, 5aa3dba |
| insertion delay at most 3.0 ns (slow) | clk mean 2.423 ns, worst 2.888 ns; ring_clk worst 0.617 ns (own script, extracted) | route_new_core, 5aa3dba |
| macro clock about 0.8 ns early, at most 0.2 ns slew | macros' mean 1.622 ns against the flops' 2.392 ns (views, slow); 0.153 ns slew at the macro clock pins (estimate) | route_new_core, 5aa3dba |
| hold buffers at most 10% of cell area | 288 buffers, 0.52% | route_new_core, 5aa3dba |
| max transition 0.9 ns | `signoff` electrical: 327 pins over at slow, worst 2.721 ns; 58 at typical | route_new_core, 5aa3dba |
| clock-net transition at most 0.6 ns | own script: worst 0.524 ns at slow, passes at every corner and mode | route_new_core, 5aa3dba |
| static IR drop at most 3% per rail | `signoff` ir passes | route_new_core, 5aa3dba |
| 3:2 outline at 53% utilization | die 2,324.16 x 1,561.14 um (1.489, 3.63 mm2); 53.7% after the repairs | route_new_core, 5aa3dba |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, in the sign-off run of route_new_core |
| about 30,000 cells | 37,102 after synthesis at 77ebe98 (the specification now plans from the measured counts) | 77ebe98 |
| full scan and clock gating | 8 chains, 5,632 scan flops, the scan shift simulation passes | route_new_core, 5aa3dba |
| routing on Metal1 to Metal5 | signals on Metal2 to Metal5: no global-route overflow; zero markers after 13 detailed iterations | route_new_core, 5aa3dba |
| antenna rule | zero nets on the detailed wires after two repair rounds | route_new_core, 5aa3dba |
| DRC and LVS | every item passes | route_new_core, 5aa3dba |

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
| `make signoff` | both revisions: the whole flow to GDS with the repair stage, the views and the ECO, then the whole sign-off run and the own scripts of dcu and of dcu_eco; every run goes ahead and the target fails at the end if one failed; `SIGNOFF_ARGS="-j 10 --record"` writes `runs/signoff.csv` |
| `make eco` | the ECO revision `dcu_eco` from the final database of dcu into `build/dcu_eco/` (`flow/eco.mk`) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each revision (`flow/handoff.mk`) |
| `make model` | both Murphi models (outside CI) |
| `make bench` | `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants` |

Each stage saves a database in `build/dcu/` and is redone only when the content of its inputs
changes. `.ci/run` installs what it needs and calls `make ci`.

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
