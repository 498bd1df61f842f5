Clock skew between taps and the clock gates' enables
====================================================

The tree of ``flow/cts.tcl`` hangs every register on a tap in its band or channel, and each clock
gate on a gate trunk near the middle of the spine. The balance step then pads every subtree below a
tap or a gate driver with ``sg13g2_buf_2`` cells until its mean arrival reaches that of the latest
subtree, and pads early leaves once more. The figures below are the tree stage's own lines on
placement estimates, at the slow corner unless a corner is named. Every run started from the
placement of a clean-checkout build of b55ffca and ran with 3 threads.

Cause
-----

The worst path of the release run (``load_arb_index[11]`` to ``u_load0.ram_overlap``, -1.437 ns
after routing) launches six pads below the channel A spine tap and captures nine pads below the
north-west tap, both below ``clk_trunk_north``. We added a measurement to the tree stage. For each
of the worst 100 setup paths it finds the last clock cell that launch and capture share, and counts
the cells and the delay below it on each side. On the tree of b55ffca, before its repair::

    cts: subtrees' mean arrivals before the balance 1.495 to 2.363 ns, median 1.848 ns
    cts:   2.363 ns below clk_tree_clk_gate_driver37606_l2_038319
    cts:   2.329 ns below clk_tree_clk_gate_driver37607_l2_038368
    cts: 124 subtrees balanced to 2.363 ns with 680 pad buffers of 0.103 ns
    cts: 730 leaves padded toward 2.400 ns with 262 pad buffers, leaf means were 2.183 to 2.492 ns
    cts: before repair, non-common clock path of the worst 100 setup paths (100 between registers):
    cts:   launch  12.9 cells 2.217 ns mean, 13 cells 2.242 ns most
    cts:   capture 9.6 cells 2.132 ns mean, 11 cells 2.231 ns most
    cts: before repair, enable u_store_queue.g_entry\[1\].u_entry_gate.u_cell     slack  -2.452 ns, clock 0.848 ns, registers 2.424 ns

(The subtree lines come from the first run with that print, whose tree is the same.) Three things
follow from these lines.

- Two gate trees set the target for all 124 subtrees. The store pipe's stages 2 and 3 spread over
  the whole west half, need a third tree level, and arrive at 2.33 to 2.36 ns, where the median
  subtree arrives at 1.85 ns. Every other subtree was padded by up to 0.87 ns to meet them.
- Each subtree carried its pads alone, below its tap. Registers under one tap therefore shared
  nothing below the tap, and the derates acted on up to nine pads on each side of a path.
- The pads of a gate tree sat between the gate's driver and the tree, so the gates' clock pins
  arrived at 0.61 to 0.87 ns and their registers at 2.39 to 2.48 ns. An enable launched by a
  register at 2.4 ns had the period less that 1.6 ns, and the store queue's entry gates opened the
  repair at -2.452 ns.

Most of the worst 100 paths at the tree stage run from the store queue's registers into the fill
unit's line compares and line-fill data, under different trunks. Their last shared cell is the
root, so their non-common path is nearly the whole insertion delay.

Changes
-------

Each change is one commit, measured by a tree stage run of its own on the same placement. A last
run of the head, which changes only comments after ed900f5, printed the same lines as ed900f5.

- cdb6adb: the tree stage prints the non-common clock path of the worst 100 setup paths and every
  clock gate's enable slack, before and after its repair. A run in which no register-to-register
  path is found stops with an error.
- 274e770, shared pads: pads that every subtree below a buffer carries move above it, from gate
  drivers and taps up through the branches to the two register trunks. Below a clock gate they
  move above the gate, so that its clock pin is that much later. 529 of the 680 subtree pads went.
- 2900ed2, useful skew: a leaf whose registers miss setup as captures while their outputs have
  slack gets up to three pads, by half the difference. A leaf whose outputs miss while its inputs
  have slack loses pads of its own. Clock gates are judged first in the same way, with the enable
  as a capture. Each shift is bounded by hold at the fast corner, by 0.25 ns from the registers'
  mean (the port window) and by a latest arrival of 2.75 ns. The routed tree of route_firm_tree
  read 2.717 ns where its estimate read 2.575 ns, so that bound should keep the routed insertion
  delay under the specification's 3.0 ns.
- ed900f5, late group: gate trees a level deeper than any tap's tree are balanced only among
  themselves and stay later. The rest balance to 2.030 ns instead of 2.363 ns. The macro offset
  follows the lower register mean.

Results
-------

==============================================  =================  =================  =================  =================
tree stage, slow corner, estimate               cdb6adb            274e770            2900ed2            ed900f5
                                                (as b55ffca)       shared pads        useful skew        late group
==============================================  =================  =================  =================  =================
repair opens, WNS (ns)                          -2.452             -1.658             -1.658             -1.609
repair opens, TNS of endpoints (ns)             -451.4             -291.5             -252.0             -226.0
repair opens, failing endpoints                 1192               1078               992                941
stage ends, setup WNS (ns)                      -0.779             -0.661             -0.673             -0.633
stage ends, setup TNS (ns)                      -46.9              -24.9              -12.6              -10.0
stage ends, failing endpoints                   293                255                145                108
stage ends, hold WNS at fast (ns)               +0.030             +0.029             +0.029             +0.030
hold buffers                                    184                199                173                287
registers' mean arrival (ns)                    2.389              2.397              2.452              2.139
register arrivals (ns)                          2.333 to 2.485     2.340 to 2.466     2.318 to 2.718     1.954 to 2.507
macros' mean arrival (ns)                       1.628              1.614              1.614              1.308
pad cells in the tree                           945                458                578                559
non-common launch, before repair (cells, ns)    12.9, 2.217        12.1, 2.149        12.1, 2.147        8.9, 1.814
non-common capture, before repair (cells, ns)   9.6, 2.132         9.6, 2.152         9.9, 2.186         6.8, 1.864
launch after capture, before repair (ns)        +0.085             -0.003             -0.039             -0.050
non-common launch, after repair (cells, ns)     12.9, 2.238        12.1, 2.172        12.0, 2.163        8.8, 1.829
non-common capture, after repair (cells, ns)    11.8, 2.203        11.7, 2.199        12.6, 2.265        9.3, 1.927
entry gate 0 enable, before / after (ns)        -1.856 / +0.252    -1.139 / +0.182    -1.139 / +0.163    -1.202 / +0.104
entry gate 1 enable, before / after (ns)        -2.452 / -0.271    -1.658 / -0.155    -1.658 / -0.281    -1.609 / -0.227
==============================================  =================  =================  =================  =================

The non-common figures are means over the worst 100 setup paths, and the arrivals of 2900ed2 and
ed900f5 are those after the useful skew. The pad cells of 274e770 are added up from its log lines.
The other pad counts, and the rows below, come from a separate openroad session on each tree
database that loads one corner at a time with the flow's constraints and estimates:

=============================================  =====================  =====================  =====================
per corner, slow / typical / fast              cdb6adb                2900ed2                ed900f5
=============================================  =====================  =====================  =====================
latest register arrival (ns)                   2.575 / 1.641 / 1.155  2.718 / 1.707 / 1.163  2.507 / 1.646 / 1.157
clock-net slew, any pin (ns)                   0.507 / 0.394 / 0.317  0.490 / 0.378 / 0.302  0.524 / 0.408 / 0.328
clock-pin slew at registers (ns)               0.189 / 0.115 / 0.071  0.189 / 0.115 / 0.071  0.189 / 0.115 / 0.071
=============================================  =====================  =====================  =====================

The worst clock-net slew of the last tree is at the inputs of the pads above the gates on
``clk_trunk_gates_2``, at the end of the trunk's wire to each gate. The base tree drove that wire to
the gates' clock pins.

For the path of the release run, ``load_arb_index[11]`` to ``u_load0.ram_overlap``, the same
sessions read, below ``clk_trunk_north``:

=====================================  ======================  ======================
tree                                   launch (cells, ns)      capture (cells, ns)
=====================================  ======================  ======================
cdb6adb                                10, 1.915               12, 1.885
2900ed2                                7, 1.532                9, 1.551
ed900f5                                7, 1.543                10, 1.658
=====================================  ======================  ======================

Its launch clock now comes 0.116 ns before its capture clock, against 0.030 ns after it on the base
tree's estimate, and the path's slack on the estimate went from -0.14 to +0.12 ns.

With the late group the register arrivals spread from 0.185 ns before to 0.368 ns after their
mean, and the store pipe's stages 2 and 3 (348 registers) are among the latest. We timed the registers that have a path to or from a data port (load, store, fill,
eviction and ring ports, 935 registers, found by ``get_fanout`` and ``get_fanin``). At the slow
corner they lie from 0.090 ns before to 0.279 ns after their own mean, inside the sign-off's port
window of 0.5 ns. With the base tree they lay from 0.067 before to 0.132 ns after. This is our own
reading, not the sign-off's, which also counts the memory-test ports.

What is left
------------

- The store queue's entry gates still miss before the repair (-1.202 and -1.609 ns) and gate 1
  after it (-0.227 ns). Their clock pins now arrive at 0.86 and 1.13 ns, and their registers 1.0
  to 1.25 ns later, behind the gate, its driver and two tree levels. The useful skew moved no gate.
  Read after the repair, the entry registers of gate 1 have 0.10 ns of setup slack at their
  outputs and 0.02 ns of hold slack at their inputs, so the whole group cannot move later. The
  rest of the deficit is the enable's logic from ``u_store_queue.entry_full[0]``, which needs the
  RTL. The victim and both bypass gates, which missed or had under 0.15 ns, now pass by 0.6 to
  0.8 ns.
- The worst 100 paths still share only the root, since the store queue and the fill unit's
  compares sit under different trunks. Only a lower insertion delay shortens their non-common path.
  We did not assign registers to taps by the cones they share.
- The late group costs 114 more hold buffers (287) than the tree before it.
- Every figure is on placement estimates. No route was run, so the routed insertion delay, the
  clock slew against 0.6 ns after extraction, the typical clock-pin slew against 150 ps (143.6 ps in
  the release run) and the sign-off's own port window were not measured on these trees.
