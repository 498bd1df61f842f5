Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout: even bank west, odd bank east, spine between them, wiring column at the east edge](doc/images/dcu_routed.png)

The picture is the routed database of run `droute_metal2` (`flow/layout_image.py` on
`build/dcu/final.def`): macros in grey, scan flops dark blue, other cells and fill light blue,
placement blockages red.

Status
------

**Not signed off.** Two runs give the figures below. The newest full flow is run
`droute_metal2` of commit 29d300d (record `runs/channel_mouths.rst`), which routed but has not
had the whole sign-off run. The last whole sign-off run is that of commit 540e78f (run
`route_first_pass`, record `runs/first_pass.rst`), before the channel-mouth change. RTL freeze
is declared at commit 1877795, with one recorded change at d732b00.

| item | state |
|---|---|
| specification, interface, design review, integration notes (`doc/`) | written |
| protocol models (`make model`) | both pass; four findings in the specification |
| RTL at full size, `LFB_COUNT` = 2 | frozen at 1877795; the memory-test path changed at d732b00 for routing |
| testbench (12 runs), coverage, mutants | pass in `signoff`; coverage 100% of the points left after four written exclusions, one mutant survivor argued in the specification |
| gate-level runs | pass in `signoff` gatesim on 29d300d, after the bench fix of b6bd911 |
| constraints, func and shift | `signoff` passes sdc, constrained, exceptions (540e78f) |
| flow: synthesis to GDS and views | done; global routing has no overflow, detailed routing ends at 424 markers |
| whole sign-off run | last completed on 540e78f with SIGNOFF FAIL (17 groups pass); on 29d300d a subset: placement, equiv, parasitics, gatesim and clocks pass; routing, antenna, electrical and slack open |
| timing after routing (29d300d) | not closed: sign-off's slow setup WNS -1.936 ns, fast hold WNS -0.148 ns |
| own scripts on the final netlist | last run on 540e78f: scan shift and four-state pass, insertion delay fails, the rest did not run |
| ECO revision (60 ps hold, 0.6 ns transition), hand-off release | not started |

The channel mouths were the cause of the routing failure, and the change at d732b00 removed
it (`doc/design_review.rst`, *Channel mouths*). The routed database of 29d300d now fails on
timing and slew: nets of 0.2 to 0.75 pF are driven by single-drive buffers and gates, some of
them from the fenced bank cells that the placer left outside their channels, and the worst path
runs from the tag compare to the lookup's line register. No repair stage after routing exists
yet. The flow's own extraction for the views reads the slow corner far worse than sign-off does
(setup WNS -13.667 ns against -1.936 ns), which is not yet explained. `signoff/pending` lists
every miss with its figure.

Targets against measured results
--------------------------------

| target (specification) | measured | run |
|---|---|---|
| clk 7.142 ns, setup at slow corner with 5% OCV and 0.2 ns uncertainty | routed, `signoff` slack: WNS -1.936 ns, 1,260 of 13,700 endpoints | droute_metal2, 29d300d |
| setup after the clock tree, before routing | WNS -0.467 ns, TNS -4.02 ns (estimate) | cts_channel_mouths, bc0cabd |
| hold with 40 ps uncertainty at fast corner | routed, `signoff` slack: WNS -0.148 ns, 83 endpoints | droute_metal2, 29d300d |
| insertion delay at most 3.0 ns (slow) | latest clock-gate subtree 2.45 to 2.70 ns (estimate); routed not measured | cts_channel_mouths, bc0cabd |
| macro clock about 0.8 ns early, at most 0.2 ns slew | 0.125 ns slew at the macro clock pins (estimate) | cts_channel_mouths, bc0cabd |
| hold buffers at most 10% of cell area | not measured on the final database | |
| max transition 0.9 ns, clock nets 0.6 ns | routed, `signoff` electrical: 1,877 pins over 0.9 ns at slow, worst 2.55 ns; 11 pins over their capacitance limit | droute_metal2, 29d300d |
| static IR drop at most 3% per rail | 2.94 mV, 0.25% | route_first_pass, 540e78f |
| 3:2 outline at 53% utilization | core 2,235.8 x 1,493.1 um (1.497), 54% placed | place_no_routability, bc0cabd |
| two loads per cycle in different banks | 2.000 loads per cycle | bench workload, d732b00 |
| about 30,000 cells | 37,040 after synthesis (the memory-test change added 1,214) | d732b00 |
| full scan and clock gating | 8 chains, 5,622 scan flops, the scan shift simulation passes | route_first_pass, 540e78f |
| routing on Metal1 to Metal5 | signals on Metal2 to Metal5: no global-route overflow, 424 markers after eleven detailed iterations | droute_metal2, 29d300d |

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
