Cuyuni-DCU
==========

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of an x86-compatible core. Lines of 16
bytes alternate between an even and an odd bank, each with a tag macro, four data macros and two
SEC-DED macros (14 SRAMs in all). The core issues two loads and one store per cycle, and a load of
up to 16 bytes that crosses a line reads both banks in one access. The block is hardened flat in
IHP SG13G2 at 140 MHz, with line-fill buffers, a victim line, a register ring on its own clock and
a memory-test bus.

![Routed layout: even bank west, odd bank east, spine between them, north and south bands](doc/images/dcu_routed_mend_route.png)

Final GDS of the base revision of run `mend_route` (`make routed-image`, `flow/routed_image.py`):
Metal2 yellow, Metal3 green, Metal4 blue, Metal5 red, TopMetal1 and TopMetal2 grey. The macros show
by their Metal4 pins and straps; the placed picture of the same floorplan is
`doc/images/dcu_placed_mend_flow.png` (run `mend_flow`).

Status
------

The block is **not signed off**. Both revisions of the mended RTL, frozen at 0d0df8f, pass every
sign-off class but transition, which stays open in `signoff/pending`; the whole sign-off command
ends SIGNOFF OPEN for each. The tables below are the sign-off runs of run `mend_route` at commit
502ff3e, whose flow is that of b7eec60 ([Sign-off of the mended RTL](runs/mend_signoff.rst)).
Release 1.0 is commit c7ea18e ([Release 1.0](runs/release.rst)), and there is no later release.

- `dcu`: setup +0.325 ns at slow and hold +0.040 ns at fast pass, and the static IR drop is 0.248%
  on VDD against the block's 1% share, which sign-off now holds. 19 pins at slow (worst 1.464 ns)
  and 6 at typical are over the 0.9 ns transition limit, and the own clock-net check finds 5 clock
  pins over 0.6 ns at slow (worst 0.691 ns).
- `dcu_eco` is rebuilt on that base and is equivalent to the frozen RTL: setup +0.011 ns, hold
  +0.027 ns, 0.14% of the cells moved, IR drop 0.235% on VDD. 72 pins at slow (worst 1.101 ns),
  17 at typical and 7 at fast are over its 0.6 ns limit, and the same 5 clock pins miss 0.6 ns at
  slow.
- A slew round after the repair round was tried and taken out: the nets that it routed again
  detoured in the spine, and slow setup fell to -1.702 ns (run mend_slew).

A new layout of the same RTL is being built to mend the clock-net slew and the long routes behind
the transition misses ([Clock-net slew and long routes](runs/long_route.rst)). On its first route
(run `long_route_06`, flow of 2d0a688, reused build folder) a partial sign-off read 1 pin over
0.9 ns at slow (0.933 ns), none at typical, setup +0.239 ns and hold +0.078 ns, and the own check
read 0.414 ns at most on the clock pins at slow. Its repair round was still routing, and its final
database, ECO revision and whole sign-off, and one `make signoff` from a clean checkout, have not
been run. Until they are, the figures below, the hand-off views and `signoff/pending` are those of
mend_route.

Since release 1.0 the RTL has been re-timed, the spine has taken the east column, placement thins
the cells at channel T's height, two data faults in legal traffic were mended
([Data faults in legal traffic](runs/data_faults.rst)), and the antenna rounds route their nets on
guides from their own wires ([The spine takes the east column](runs/east_flush.rst)). Every
attempt with its run is in [Closure history](runs/history.rst).

Targets
-------

The base revision's figures come from the whole sign-off run of `mend_route` (`signoff run
signoff/dcu.toml`) and the own scripts (`make signoff-own`) at 502ff3e.

| target (specification) | measured | run |
|---|---|---|
| setup at slow, clk 7.142 ns, 5% OCV, 0.2 ns uncertainty | passes, WNS +0.325 ns over 32,988 timed endpoints | mend_route |
| hold at fast, 40 ps uncertainty | passes, WNS +0.040 ns | mend_route |
| max transition 0.9 ns | **open**: 19 pins over at slow (worst 1.464 ns), 6 at typical (worst 1.065 ns) | mend_route |
| clock-net transition at most 0.6 ns, insertion delay at most 3.0 ns (slow) | **miss**: 5 clock pins over 0.6 ns at slow (worst 0.691 ns at `clk_shared_pad41061/A`), 0.558 ns worst at typical; clk mean 2.025 ns and worst 2.423 ns, ring_clk worst 0.538 ns (own scripts) | mend_route |
| macro clock about 0.8 ns early, at most 0.2 ns slew | macros' mean 1.379 ns against the flops' 1.992 ns (views, slow) | handoff_mend_route |
| hold buffers at most 10% of cell area | 1,225 buffers, 1.97% | mend_route |
| static IR drop at most 3% per rail, 1% of it in the block | passes, 0.248% on VDD, 0.166% on VSS (ideal supplies on the pins) | mend_route |
| 3:2 outline at 53% utilization | die 2,324.16 x 1,561.14 um (1.489, 3.63 mm2), 55.2% after the repairs | mend_route |
| two loads per cycle in different banks | 2.000 loads per cycle (bench workload) | mend_route |
| about 30,000 cells | 39,862 in the synthesized netlist, from which the specification plans | mend_route |
| full scan and clock gating | 8 chains, 6,217 scan flops, scan shift passes | mend_route |
| power | 95.86 mW at typical on the bench's activity | mend_route |

The ECO revision `dcu_eco` is the late change on that final database, with tighter hold and
transition limits (`signoff run signoff/dcu_eco.toml` and `make signoff-own-eco` at 502ff3e).

| target (specification's late change) | measured | run |
|---|---|---|
| hold with 60 ps uncertainty at every corner | passes, WNS +0.027 ns | mend_route_eco |
| max transition 0.6 ns on every net | **open**: 72 pins over at slow (worst 1.101 ns), 17 at typical, 7 at fast | mend_route_eco |
| setup WNS not negative in every mode and corner | passes, WNS +0.011 ns at slow | mend_route_eco |
| at most 2% of instances moved, clock tree, pins and outline frozen | frozen passes, 0.14% of the cells moved | mend_route_eco |
| equivalent to the frozen RTL | equiv and rtl pass | mend_route_eco |
| static IR drop 1% in the block | passes, 0.235% on VDD, 0.166% on VSS | mend_route_eco |
| own scripts | clock-net slew **misses** at slow (5 pins, worst 0.693 ns); scan shift, four-state, insertion delay (clk worst 2.413 ns), hold buffers (2.04%) and outline (55.4%) pass | mend_route_eco |

Building and testing
--------------------

The project needs the installed sign-off command `signoff`, Yosys with `read_slang`, OpenROAD,
Verilator, KLayout's Python module (`$PYTHON_EXE`), make, python3, the IHP SG13G2 kit under
`$PDK_ROOT` (`/opt/pdk` by default) and the Debian package `rumur` for the protocol models.

Synthesis to placement runs on `FLOW_THREADS` (8) and the tree and every later stage on
`ROUTE_THREADS` (12); a stage repeats exactly only at the same count.

CI runs `.ci/run`, which checks for the tools and calls `make ci FLOW_THREADS=8` in a clean
build folder. That target runs the sign-off of lock, design, bench, coverage and mutants, the
flow through placement, `signoff --early` on the placed database, the floorplan check with its
bad case and the bad case of the marker script, and fails at the end if any step failed. It took
12 min 44 s on a clean clone of c17837f with an empty HOME, with 6 steps passed.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/dcu/` |
| `make cts`, `route`, `repair`, `final`, `views` | the later stages, each redone only when its inputs change |
| `make eco` | `dcu_eco` from the final database of dcu into `build/dcu_eco/` |
| `make signoff` | both revisions to GDS, then the whole sign-off and own scripts of each, the base revision's sign-off beside the ECO round, failing at the end if any failed (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff-own`, `signoff-own-eco` | the own scripts of one revision |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each revision |
| `make routed-image` | the picture above, from the base revision's final GDS |
| `make bench` | `signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants` |
| `make audit` | the cone audit: endpoints of the placed netlist under the 1.5 ns audit margin, by cone |
| `make route-markers REPORT=F` | markers of a detailed route by region and layer, and their map |
| `make model` | both Murphi models (outside CI) |

The RTL is in `rtl/`, the testbench in `tb/`, the flow scripts in `flow/`, the own checks in
`scripts/` with their bad inputs in `tests/`, and the documents in `doc/`.
