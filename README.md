Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout of the first pass: even bank west, odd bank east, spine between them](doc/images/dcu_routed.png)

The picture is the routed database of commit 540e78f, the first pass (`flow/layout_image.py` on
`build/dcu/final.def`): macros in grey, scan flops dark blue, other cells and fill light blue,
placement blockages red.

Status
------

**Not signed off.** Figures below come from commit 540e78f (run `route_first_pass` in
`runs/runs.csv`, record `runs/first_pass.rst`) unless a row names another run. RTL freeze is
declared at commit 1877795.

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written |
| protocol models (`make model`) | both pass; four findings in the specification |
| RTL at full size, `LFB_COUNT` = 2 | frozen at 1877795 |
| testbench (12 runs), coverage, mutants | pass in `signoff`; coverage 100% of the points left after four written exclusions, one mutant survivor (`dcu_engine.sv:415`) |
| constraints, func and shift | `signoff` passes sdc, constrained, exceptions |
| flow: synthesis, floorplan, scan, grid, placement, clock tree | done |
| routing, GDS | a first pass: 16,678 global-route overflow, one detailed iteration, 51,237 violations |
| whole sign-off run | completed on the routed GDS with SIGNOFF FAIL (17 groups pass); recorded in `runs/signoff.csv` |
| own scripts on the final netlist | scan shift and four-state pass; insertion delay fails; the rest did not run |
| ECO revision (60 ps hold, 0.6 ns transition), hand-off release | not started |

The open cause is the floorplan. Six east-west macro rows per bank block Metal1 to Metal4 and
leave 646 um of the width for north-south wiring, which this netlist overfills
(`runs/global_route.rst`, and the open finding in `doc/design_review.rst`). A trial with the
macros in north-south columns routed worse and was not adopted. `signoff/pending` lists every
miss with its figure.

Targets against measured results
--------------------------------

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | routed: WNS -6.365 ns, 2,148 of 13,680 endpoints | route_first_pass, 540e78f |
| setup after the clock tree, before routing | WNS -0.134 ns, TNS -0.24 ns (estimate) | cts_first_pass, 540e78f |
| hold with 40 ps uncertainty at fast corner | routed: WNS -1.133 ns, 515 endpoints | route_first_pass, 540e78f |
| insertion delay at most 3.0 ns (slow) | routed: clk mean 3.970 ns, worst 9.798 ns | route_first_pass, 540e78f |
| macro clock about 0.8 ns early, at most 0.2 ns slew | 0.74 ns early, 0.121 ns slew (estimate) | cts_gates_moved, 2d8e25e |
| hold buffers at most 10% of cell area | not measured on the final database | |
| max transition 0.9 ns, clock nets 0.6 ns | routed: 2,550 pins over 0.9 ns at slow, worst 5.52 ns; clock pins not measured | route_first_pass, 540e78f |
| static IR drop at most 3% per rail | 2.94 mV, 0.25% | route_first_pass, 540e78f |
| 3:2 outline at 53% utilization | core 2,214.7 x 1,478.0 um (1.498), 54% | place_mouths, 2168ee1 |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, 91935b1 |
| about 30,000 cells | 35,651 after synthesis as sign-off counts them | route_first_pass, 540e78f |
| full scan and clock gating | 8 chains, 5,622 scan flops, the scan shift simulation passes | route_first_pass, 540e78f |
| routing on Metal1 to Metal5 | 16,678 global-route overflow; 51,237 violations after one detailed iteration | route_first_pass, 540e78f |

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
| `make signoff` | the whole flow to GDS and the views, the whole sign-off run and the project's own scripts |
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
| `runs/` | the table of runs and the records of runs that decided something |
| `tests/` | unit benches of the ring node and memory-test port, and the checks' bad inputs |
