Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Placed layout: even bank west, odd bank east, spine between them](doc/images/dcu_placed.png)

The picture is the placed database of commit 2d8e25e (`make doc-image`, written by
`flow/layout_image.py`): macros in grey, scan flops dark blue, other cells light blue, placement
blockages red.

Status
------

**Not signed off.** The RTL, the testbench, the protocol models, the constraints and the flow
through placement and the clock tree are in place. Global routing of the full netlist does not
converge yet (see `runs/global_route.rst`), so there is no routed database, GDS or whole sign-off
run, and the ECO revision and the hand-off views have not been built. RTL freeze has not been
declared.

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written |
| protocol models (`make model`) | both pass; four findings in the specification |
| RTL at full size, `LFB_COUNT` = 2 | complete; placed timing met at estimates |
| testbench (12 runs), coverage, mutants | all pass in `signoff` |
| constraints, func and shift | `signoff --early` passes sdc, constrained, exceptions |
| flow: synthesis, floorplan, scan, grid, placement | done, `make place` |
| clock tree | built; setup repair after the tree still open |
| routing, GDS, whole sign-off run, own sign-off scripts on the final netlist | open |
| ECO revision (60 ps hold, 0.6 ns transition) | not started |

Targets against measured results
--------------------------------

Figures come from the runs named in `runs/runs.csv`. Those marked *estimate* use placement wire
estimates and ideal clocks, not extracted parasitics.

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | placed: WNS 0.00 ns, TNS 0.00 ns (estimate) | place_scan_enable, 360e4cb |
| setup after the clock tree | WNS -0.169 ns, TNS -13.13 ns, about 200 endpoints in the store queue (estimate) | cts_queue_gates, 47a8104 |
| hold with 40 ps uncertainty at fast corner | +0.014 ns after the tree (estimate) | cts_queue_gates, 47a8104 |
| insertion delay at most 3.0 ns (slow) | 2.17 to 2.46 ns at the registers (estimate) | cts_gates_moved, 2d8e25e |
| macro clock about 0.8 ns early, at most 0.2 ns slew | 0.74 ns early, 0.121 ns slew | cts_gates_moved, 2d8e25e |
| hold buffers at most 10% of cell area | share not yet measured on a final database | |
| max transition 0.9 ns, clock nets 0.6 ns | placed: three slew misses of 0.01 to 0.02 ns at macro BIST pins; not measured after routing | place_scan_enable, 360e4cb |
| static IR drop at most 3% per rail | not measured | |
| 3:2 outline at 53% utilization | core 2,214.7 x 1,478.0 um (1.498), 54% | place_scan_enable, 360e4cb |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, 83d6cea |
| about 30,000 cells | 34,379 after synthesis, macros included; 51,512 placed instances with scan, ties and repair | place_scan_enable, 360e4cb |
| full scan and clock gating | 7 chains of 767 or 768 flops on clk, 1 of 136 on ring_clk; 17 clock gates | place_scan_enable, 360e4cb |
| routing on Metal1 to Metal5 | global route ends at 29,064 overflow | groute_first, 0d1f36e |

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
