Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout: even bank west, odd bank east, spine between them, wiring column at the east edge](doc/images/dcu_routed.png)

The picture is the routed database of run `route_grt_repair` of 51c21f6 (`flow/layout_image.py` on
`build/dcu/final.def`): macros in grey, scan flops dark blue, other cells and fill light blue,
placement blockages red.

Status
------

**Not signed off.** The figures below come from run `route_grt_repair` of commit 51c21f6
(record `runs/global_route_repair.rst`): the placement and tree of 29d300d, whose scripts did not
change, the route stage with repair on the global routes, the final stage, the views, the whole
sign-off run with `--record` (SIGNOFF OPEN) and `make signoff-own`. Earlier runs are named where
a figure comes from them. RTL freeze is declared at commit 1877795, with one recorded change at
d732b00.

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written |
| protocol models (`make model`) | both pass; four findings in the specification |
| RTL at full size, `LFB_COUNT` = 2 | frozen at 1877795; the memory-test path changed at d732b00 for routing |
| testbench (12 runs), coverage, mutants | pass in the whole sign-off run of 51c21f6; coverage 100% of the points left after four written exclusions, one mutant survivor argued in the specification |
| gate-level runs, equivalence, RTL match | pass in the whole sign-off run of 51c21f6 |
| constraints, func and shift | sdc, constrained, exceptions, corners and clocks pass (51c21f6) |
| flow: synthesis to GDS and views | done; repair on the global routes, detailed routing ends at 266 markers after eleven iterations |
| whole sign-off run | 51c21f6: SIGNOFF OPEN, 22 groups pass; slack, electrical, antenna, routing, lvs and drc open, each in `signoff/pending` |
| timing after routing | setup at slow WNS -1.134 ns (1,014 endpoints); every hold item passes |
| timing across levels | does not apply: the block is flat and holds no hardened block (`signoff` levels is N/A) |
| own scripts (`make signoff-own`) | scan shift, four-state, insertion delay and hold buffers pass; clock slew fails at slow (12 pins), outline fails on utilization (56.0%) |
| repair on the routed database | not in the flow: two trials (`runs/global_route_repair.rst`); the router takes up every net and converged more slowly than the first route, and the second trial was stopped after four iterations |
| ECO revision (60 ps hold, 0.6 ns transition), hand-off release | not started |

The route stage now repairs slew, setup and hold on the global routes, and the flow extracts
with the same pattern rules as sign-off, which explains the earlier gap between the views and
sign-off (`runs/global_route_repair.rst`). Against 29d300d the slow setup WNS went from -1.936
to -1.134 ns, hold closed, slew pins fell from 1,877 to 810 and router markers from 424 to 266.
The routed wires still read 0.65 ns worse at slow than their global routes: the worst paths end
in small gates that drive 0.2 pF across the block. `signoff/pending` lists every miss with its
figure.

Targets against measured results
--------------------------------

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | routed, `signoff` slack: WNS -1.134 ns, 1,014 of 13,700 endpoints | route_grt_repair, 51c21f6 |
| setup after the clock tree, before routing | WNS -0.467 ns, TNS -4.02 ns (estimate) | cts_channel_mouths, bc0cabd |
| hold with 40 ps uncertainty at fast corner | routed, `signoff` slack: every hold item passes (func fast WNS +0.005 ns) | route_grt_repair, 51c21f6 |
| insertion delay at most 3.0 ns (slow) | clk mean 2.526 ns, worst 2.833 ns; ring_clk worst 0.736 ns (own script, extracted) | route_grt_repair, 51c21f6 |
| macro clock about 0.8 ns early, at most 0.2 ns slew | 0.125 ns slew at the macro clock pins (estimate) | cts_channel_mouths, bc0cabd |
| hold buffers at most 10% of cell area | 804 buffers, 1.51% | route_grt_repair, 51c21f6 |
| max transition 0.9 ns | routed, `signoff` electrical: 810 pins over 0.9 ns at slow, worst 1.722 ns; 11 at typical | route_grt_repair, 51c21f6 |
| clock-net transition at most 0.6 ns | own script: 12 pins over at slow (worst 0.683 ns); typical 0.531 ns and fast 0.425 ns pass | route_grt_repair, 51c21f6 |
| static IR drop at most 3% per rail | `signoff` ir: 2.55 mV, 0.21% | route_grt_repair, 51c21f6 |
| 3:2 outline at 53% utilization | die 2,256.0 x 1,515.8 um (1.488); 56.0% after the repairs, over the 3-point band | route_grt_repair, 51c21f6 |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, d732b00 |
| about 30,000 cells | 37,040 after synthesis (the memory-test change added 1,214) | d732b00 |
| full scan and clock gating | 8 chains, 5,632 scan flops, the scan shift simulation passes | route_grt_repair, 51c21f6 |
| routing on Metal1 to Metal5 | signals on Metal2 to Metal5: no global-route overflow; 266 markers after eleven detailed iterations, 41 shorts in `signoff` routing | route_grt_repair, 51c21f6 |
| antenna rule | 122 nets over the ratio on the detailed wires | route_grt_repair, 51c21f6 |
| DRC and LVS | DRC: 3 of 7 items pass (M2.b 56, M2.a 3, M3.a 2, Metal2 off-grid 2); LVS: 25 shorts | route_grt_repair, 51c21f6 |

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
| `make signoff` | the whole flow to GDS and the views, the whole sign-off run and the project's own scripts (`make signoff-own`, which runs every script and fails at the end if one failed); `SIGNOFF_ARGS="-j 10 --record"` writes `runs/signoff.csv` |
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
