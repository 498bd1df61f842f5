Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout: even bank west, odd bank east, spine between them, wiring column at the east edge](doc/images/dcu_routed.png)

The picture is the routed database of run `repair_hold_firm_tree` (`flow/layout_image.py` on
`build/dcu/final.def`): macros in grey, scan flops dark blue, other cells and fill light blue,
placement blockages and the 45% strips along the spine's edges red.

Status
------

**Not signed off.** Release 1.0 is commit c7ea18e. Its release runs of both revisions fail on
setup and transition only (`runs/release.rst`). Closed: function, bench, equivalence, LVS, DRC,
routing, antennas, hold, clocks, IR drop, frozen (dcu_eco) and every own script. Open: setup at
slow and transition in both revisions.

The figures below come from run `repair_hold_firm_tree`: the flow of dffb1de,
which is the database of `route_firm_tree` (d8fe71d, built from an empty build folder in a clean
checkout) followed by the repair round that now runs between route and final. The views, the whole
sign-off run with `--record` (lock judged, at 8a44f2f) and `make signoff-own` ran on it. The
sign-off run ended SIGNOFF OPEN: 27 groups pass, and slack (setup only) and electrical are open,
each with its row in `signoff/pending`. Every own script passed. `runs/routed_repair.rst` and
`runs/route_firm_tree.rst` have the records. The commits after c7ea18e change only `runs/`, the
texts of the rows in `signoff/pending` (not their keys), the README and the documents.

The repair round on the routed database repairs only hold for the base revision. It routes the
changed nets again with the clock wires held, and gives new routes to any net that a marker names.
With it, hold (fast 0.063 ns), routing, DRC and antennas pass. Setup, -1.437 ns at slow (128
endpoints, TNS 19.3 ns), is unchanged from `route_firm_tree`. It is still behind the -1.1155 ns of
`route_new_core` (5aa3dba). The same round with slew and setup repair took the flow's slow setup
from -1.546 to -2.661 ns. The changed nets' new global routes detour around the kept wires, and
the repair's estimate does not see this (`runs/eco.rst`, *Where the ECO round loses setup*).

RTL freeze is declared at commit 1877795, with recorded changes at d732b00, 77ebe98 and a21c9e3
(the store miss registered from ALN, off the head of the load allocation's setup paths after the
tree).

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written; the design review has a row for each closure finding, with repair_hold_firm_tree |
| protocol models (`make model`) | both pass; every counterexample is a directed case in the bench's protocol run |
| RTL at full size, `LFB_COUNT` = 2 | frozen, with the changes above |
| testbench (12 runs), coverage, mutants | pass in the sign-off run of repair_hold_firm_tree |
| gate-level runs | every run passes on both netlists (repair_hold_firm_tree) |
| equivalence, RTL match | pass |
| constraints, func and shift | sdc, constrained, exceptions, corners pass |
| floorplan | core 2,304 x 1,538.46 um from the pin order file `constraints/pin_order.txt`; the CI check holds the pins to it |
| LVS, clocks, IR, power | pass |
| routing, DRC | pass; the repair round gave new routes to the nets at the route stage's last markers and ended at zero |
| antennas | pass; the repair round's antenna rounds found 1 net, then none |
| timing after routing | setup at slow WNS -1.437 ns (128 endpoints, TNS 19.3 ns); hold passes (fast 0.063 ns) |
| electrical | 57 slew pins over 0.9 ns at slow (worst 1.414 ns), 6 macro pins each at typical and fast |
| own scripts (`make signoff-own`) | all pass: scan shift, four-state, insertion delay (2.717 ns worst), hold buffers (2.28%), clock-net slew (0.546 ns at slow), outline (54.4%) |
| repair on the extracted database | `flow/repair.tcl`, between route and final: hold only for dcu (18 cells), since slew and setup repair there made setup worse (`runs/routed_repair.rst`); the ECO revision runs all three |
| ECO revision `dcu_eco` (60 ps hold, 0.6 ns transition) | `make eco` on repair_hold_firm_tree (run eco_repair_hold_firm_tree, `runs/eco.rst`): 888 cells added, 642 resized, 0.74% of instances moved, the clock wires held; its sign-off run (`--record`) ended SIGNOFF OPEN with 28 groups passing, among them frozen, hold at 60 ps, routing, antenna, DRC, LVS and clocks; setup (-2.159 ns) and 544 slew pins over 0.6 ns at slow are open, for the detours of the changed nets' new routes |
| hand-off views (`make handoff`) | every view of both revisions built from repair_hold_firm_tree and its ECO round in the clean checkout of c7ea18e, and checked, their pins on the pin order file (run handoff_repair_hold_firm_tree; the manifests name c7ea18e) |
| release 1.0 | commit c7ea18e: `signoff run --release` of both revisions from its clean checkout ended SIGNOFF FAIL on slack and electrical only, the two classes listed in `signoff/pending` (28 and 29 groups pass; `runs/release.rst`) |

Setup is the class that six different attempts have missed: the first route of 29d300d
(-1.936 ns), the repair on the global routes of 51c21f6 (-1.134 ns), the new core with calibrated
wire estimates of 5aa3dba (-1.1155 ns), the sizing on the global routes of b0104e3 (-3.315 ns), the
held tree of d8fe71d (-1.437 ns, TNS 19.3 ns), and the setup repair on its routed database
(flow extraction -2.661 ns). Slew has missed in five (810, 327, 124 and 57 pins, and 104 after
the repair on the routed database). `signoff/pending` lists every miss with its
figure and cause.

Targets against measured results
--------------------------------

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | `signoff` slack: WNS -1.437 ns, 128 of 13,704 endpoints, TNS 19.3 ns (best WNS so far -1.1155 ns in route_new_core, 5aa3dba) | repair_hold_firm_tree, dffb1de |
| setup after the clock tree, before routing | WNS -0.779 ns, TNS -46.9 ns (estimate) | route_firm_tree, d8fe71d |
| hold with 40 ps uncertainty at fast corner | `signoff` slack: passes, WNS 0.063 ns | repair_hold_firm_tree, dffb1de |
| insertion delay at most 3.0 ns (slow) | clk mean 2.282 ns, worst 2.717 ns; ring_clk worst 0.635 ns (own script, extracted) | repair_hold_firm_tree, dffb1de |
| macro clock about 0.8 ns early, at most 0.2 ns slew | macros' mean 1.510 ns against the flops' 2.249 ns (views, slow) | repair_hold_firm_tree, dffb1de |
| hold buffers at most 10% of cell area | 1,301 buffers, 2.28% | repair_hold_firm_tree, dffb1de |
| max transition 0.9 ns | `signoff` electrical: 57 pins over at slow, worst 1.414 ns; 6 at typical and 6 at fast, on macro pins | repair_hold_firm_tree, dffb1de |
| clock-net transition at most 0.6 ns | own script: worst 0.546 ns at slow | repair_hold_firm_tree, dffb1de |
| register clock pins at most 150 ps at typical | `signoff` clocks pass | repair_hold_firm_tree, dffb1de |
| static IR drop at most 3% per rail | `signoff` ir passes | repair_hold_firm_tree, dffb1de |
| 3:2 outline at 53% utilization | die 2,324.16 x 1,561.14 um (1.489, 3.63 mm2); 54.4% after the repairs | repair_hold_firm_tree, dffb1de |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, in the sign-off run of repair_hold_firm_tree |
| about 30,000 cells | 37,117 in the synthesized netlist (the specification plans from the measured counts) | route_firm_tree, d8fe71d |
| full scan and clock gating | 8 chains, 5,634 scan flops, the scan shift simulation passes | route_firm_tree, d8fe71d |
| routing on Metal1 to Metal5 | signals on Metal2 to Metal5: no global-route overflow; the route stage ended at 17 markers, the repair round at none; sign-off routing passes | repair_hold_firm_tree, dffb1de |
| antenna rule | passes; the route stage's rounds left 1 net (104, 7, 1), the repair round's rounds 1, then none | repair_hold_firm_tree, dffb1de |
| DRC and LVS | pass | repair_hold_firm_tree, dffb1de |

The ECO revision against its own targets (run eco_repair_hold_firm_tree, dffb1de, sign-off at ed7b786):

| target (specification's late change) | measured |
|---|---|
| hold with 60 ps uncertainty at every corner | `signoff` slack: passes, func fast WNS 0.052 ns |
| max transition 0.6 ns on every net | `signoff` electrical: 544 pins over at slow (worst 2.150 ns), 109 at typical, 35 at fast, against 1,654 at slow on the start (flow extraction) |
| setup WNS not negative in every mode and corner | -2.159 ns at slow, 391 endpoints, TNS 81.6 ns, against -1.437 ns on the start |
| at most 2% of instances moved, clock tree, pins and outline frozen | `signoff` frozen passes; the round moved 476 instances (0.74%) |
| routing, antennas, DRC, LVS, clocks | pass |
| own scripts (`make signoff-own-eco`) | all pass: clock-net slew 0.528 ns at slow, insertion delay 2.695 ns worst, hold buffers 2.25%, outline 54.8%, scan shift, four-state |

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
needs and calls `make ci`, which took 12 min 45 s on a clean clone of 41420f4 with an empty HOME,
while a route trial on 6 threads shared the machine (9 min 33 s at 2442878 with nothing else
running).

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
