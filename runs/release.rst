Release 1.0
===========

Release 1.0 is commit c7ea18e. Both revisions were built in a clean checkout of that commit. dcu
is run ``repair_hold_firm_tree``: the routed database of ``route_firm_tree`` (d8fe71d), followed by
the repair round of dffb1de. dcu_eco is run ``eco_repair_hold_firm_tree``. ``signoff run
--release`` ran on each configuration from that checkout, with the lock judged, at 5 cores each,
side by side. The release bars let nothing stay open, so the listed misses fail here::

    SIGNOFF FAIL dcu (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL dcu_eco (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults

In each run, only the two classes in ``signoff/pending`` failed: setup at slow, and transition,
which fails at every corner (dcu at typical and fast only on 6 macro pins; dcu_eco on 109 pins at
typical and 35 at fast). No other class failed.

=========  ==========================================  ===============================================
revision   setup at slow                               transition
=========  ==========================================  ===============================================
dcu        -1.437 ns, 128 endpoints, TNS 19.3 ns       57 pins over 0.9 ns at slow (worst 1.414 ns)
dcu_eco    -2.159 ns, 391 endpoints, TNS 81.6 ns       544 pins over 0.6 ns at slow (worst 2.150 ns)
=========  ==========================================  ===============================================

The release was run because the condition for it was met: every miss that remains has failed in
three or more different attempts, and each is listed with its best figure and cause. Setup of dcu
failed in six attempts and transition in five. For dcu_eco, each failed in four rounds. The
block is **not signed off** at the specification's targets.

The tool's notes in both runs include these, and they were not pursued:

- the kit's extra rules were not run, since the design has over 10,000 cells
- density was not checked
- the SRAM macros are black boxes, not checked inside

``make handoff`` in the same checkout built and checked every view of both revisions, and their
manifests name c7ea18e (run ``handoff_repair_hold_firm_tree``).
