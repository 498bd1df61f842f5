Store miss registered ahead of the load allocation
==================================================

A load miss at ALN may take a line-fill buffer only when no live buffer and no allocating store
miss holds its line. The store miss came from the store pipe's MRG stage (``valid[3]`` and
``merge_hit``) and was combined in ``dcu_fill`` with a registered compare of the store's line
against each bank's ALN line. Commit a21c9e3 derives that term a cycle earlier, from the store at
ALN, and registers it in ``dcu_fill``. It is an RTL change after the freeze, and the timing below
is its reason.

Cause
-----

After the clock tree of run ``route_sized`` (commit b0104e3) slow-corner setup read WNS -1.560 ns
and TNS -431.8 ns. We listed the failing endpoints of its treed database at the slow corner, one
path each, on placement parasitics (estimate). 379 of them started at ``store_flight_valid[*]``,
which is the store pipe's MRG valid ``valid[3]``. The worst of these is -1.202 ns::

    Startpoint: store_flight_valid[3]$_DFF_PN0_
    Endpoint: lfb_data[225]$_DFFE_PP_
         2    0.015    0.082    0.423    2.920 v store_flight_valid[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         2    0.022    0.080    0.191    3.111 v _31286_/Y (sg13g2_nor2b_2)
         2    0.146    0.117    0.200    3.311 v place30563/X (sg13g2_buf_8)
         1    0.052    0.723    0.677    4.174 v _31346_/Y (sg13g2_nand3_1)
         ...
         1    0.006    0.091    0.123   10.108 v _46441_/Y (sg13g2_o21ai_1)
                                        -1.202   slack (VIOLATED)

The ``sg13g2_nor2b_2`` is ``store_miss``, made from ``merge_hit`` and ``valid[3]``. From there the
path runs through ``bank_conflict``, ``slot_conflict`` and ``load_conflict``, ``load0_ok`` or
``load1_ok``, ``slot_take``, ``load_allocate`` and ``allocate`` into the byte enables of the fill
beats and on to ``lfb_data[*]/D``. That is about 30 levels, with long wires between the store stage
and the buffers. The worst path of the run starts at the other input of the same gate::

    Startpoint: u_store_pipe.merge_hit$_DFF_P_
    Endpoint: u_fill.retired[0]$_DFFE_PN0P_
         2    0.017    0.095    0.389    2.888 ^ u_store_pipe.merge_hit$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         2    0.022    0.080    0.110    2.999 v _31286_/Y (sg13g2_nor2b_2)
         ...
                                        -1.560   slack (VIOLATED)

The same term heads the allocation in the netlist before commit 77ebe98. It is not the ``leave``
term that the fix for the protocol cases MC1 and MC2 added.

Change
------

The store pipe gives one more output, ``miss_next = valid[2] & ~aln_hit[aln_bank]``, for the store
at ALN. ``dcu_fill`` registers it together with the line compare that it already made a cycle
ahead::

    store_bank_conflict[bank] <= store_miss_next & (store_line_next == bank_line_next[bank]);

``bank_conflict`` takes this flop in place of ``store_miss & store_bank_equal[bank]``, so the MRG
flops no longer start the allocation and fill-data enable logic. The flop resets asynchronously,
like ``valid[3]``, because it now carries the store's valid. The store's own allocation and merge
still use ``store_miss``.

Equivalence
-----------

When ``valid[2]`` is set, ``valid[3]`` loads it and ``merge_hit`` loads ``aln_hit[aln_bank]``,
because the clock gate of ``merge_hit`` is enabled by ``valid[2]``. ``store_miss`` in the next
cycle therefore equals ``store_miss_next`` now. When ``valid[2]`` is clear, both are 0, and both
are 0 in reset. The line compare is the one registered before, so ``store_bank_conflict`` equals
``{2{store_miss}} & store_bank_equal`` in every cycle.

We checked this with a scratch assertion that kept the old flop beside the new one and compared
them (``store_bank_conflict == {2{store_miss}} & store_bank_equal``). It held in all 12 bench runs.
With the ``store_miss_next`` term removed from the new flop it failed in all 12, for example::

    %Error: dcu_fill.sv:293: Assertion failed in dcu_tb.dut.u_fill.store_conflict_same: 'assert' failed.

The assertion is not kept in the RTL. No formal equivalence check was run.

Results
-------

Trial ``rtl_store_miss`` took the changed RTL through synthesis, placement and the clock tree with
3 threads. The before column is the unchanged RTL through the same flow. A rebuild of it at
3 threads gave the tree figures of ``route_sized`` (-1.560 ns and -431.781 ns) exactly. Path
figures are from the slow-corner report after the tree on placement parasitics (estimate).

=========================================  ==================  ==================
figure                                     unchanged RTL       ``rtl_store_miss``
=========================================  ==================  ==================
synthesized cells                          37,116              37,131
placement setup WNS, TNS (ns)              -1.26, -131.09      -1.21, -71.96
tree, slow setup WNS, TNS (ns)             -1.560, -431.781    -1.358, -223.055
tree, slow hold WNS (ns)                   0.089               0.141
tree, fast setup WNS (ns)                  2.282               2.146
tree, fast hold WNS (ns)                   0.027               0.022
failing paths from ``store_flight_valid``  379                 0
``lfb_data`` endpoints, worst, TNS (ns)    -1.202, -231.2      -0.702, -104.3
``u_fill`` endpoints, worst (ns)           -1.560              -0.893
=========================================  ==================  ==================

The change costs 15 cells. Fast hold lost 5 ps and stays positive.

The bench (``signoff run --only lock,design,bench,coverage,mutants``) passed on the changed RTL
in the trial with 2 jobs and again before the commit with 3: lock, design, all 12 runs including
the protocol cases MC1 to MC15, coverage of lines 100% (1,059 of 1,059) and branches 100% (400 of
400), mutants 30 of 30 and the control set 19 of 20 with the same ``victim_busy`` survivor as
before.

Not run
-------

Routing, extraction, the whole sign-off run, the gate-level runs and a formal equivalence check
were not run on this RTL. No routed database holds it yet.

Next heads
----------

After the tree the worst path runs from ``lfb_byte_valid[16]`` to ``u_arbiter.engine_takes[1]``
and ``u_lookup*.read_store``, at -1.358 ns. About 3.8 ns of it is a chain of ``sg13g2_buf_1``
rebuffers across the spine::

    Startpoint: lfb_byte_valid[16]$_DFF_P_
    Endpoint: u_arbiter.engine_takes[1]$_DFF_PN0_
         2    0.012    0.169    0.248    3.542 ^ _29705_/Y (sg13g2_nor3_2)
         1    0.008    0.068    0.184    3.727 ^ rebuffer40291/X (sg13g2_buf_1)
         ...
         1    0.008    0.043    0.123    7.574 ^ rebuffer37482/X (sg13g2_buf_2)
                                        -1.358   slack (VIOLATED)

The allocation chain now starts at the store queue. 392 failing paths run from
``u_store_queue.entry_full[0]`` through ``reserve_pick``, ``free_for_loads``, ``free_count`` and
``load0_ok`` to ``allocate``, worst -0.893 ns and TNS -142.6 ns::

    Startpoint: u_store_queue.entry_full[0]$_DFFE_PN0P_
    Endpoint: u_fill.line_store_equal[1]$_DFF_P_
         2    0.017    0.132    0.428    3.118 ^ u_store_queue.entry_full[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    0.044    0.687    0.599    3.804 ^ _29998_/Y (sg13g2_o21ai_1)
         ...
                                        -0.893   slack (VIOLATED)
