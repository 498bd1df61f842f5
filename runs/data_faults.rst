Data faults in legal traffic
============================

Two faults of the frozen RTL of 7029918 delivered wrong data to the core in legal traffic. The bench
passed on that RTL, since no run reached either case. We wrote a bench case for each from the
interface note, saw it fail on the old RTL, mended the RTL and ran the bench, coverage and mutants
again (design review, *Data faults in legal traffic*; specification, *RTL freeze*, seventh change).
Nothing of the mended RTL was routed in this record.

Store merged in the keep cycle
------------------------------

With both ways locked, or with allocation off, a full line-fill buffer is kept and must be written
back once it holds stored bytes. A store to the buffer's line whose MRG cycle fell in the cycle of the
keep was lost: the load after ``ld_wake`` hit the kept buffer with the stored bytes and released it,
no eviction followed, and the next miss fetched memory's old line. The write-back flag was set by
``engine_keep & lfb_stored`` or ``store_target & kept``, and both read registers that the merge and
the keep of that same cycle had not yet changed. The release terms read the same stale state.

The case ``kept_store`` of the ``miss_backpressure`` run sweeps the store from lat-1 to lat+7 cycles
after the load for bus latencies 1 to 5, with both ways locked and with allocation off, each with
all byte enables and a random partial set, and adds a second store 2 to 14 cycles after a first for
latencies 1 and 5. On the old RTL exactly the keep-cycle spacing (lat+3) failed, in all 20 of its
combinations::

    fail run/test=miss_backpressure: BENCH FAIL 12 errors, first: kept_store: both ways locked,
    beats 1 cycles after the request, store of be 72b4 4 cycles after the load: line c00c67e
    requested again before its stores were written back

The flag is now set from this cycle's merge and keep, and neither a hit nor the age rule releases a
kept buffer in a merge cycle (f9e9b18).

Poison on the pending store write
---------------------------------

A store that does not overwrite an uncorrectable word writes it back with the poison pattern. A
load of that word which took its line from the pending store write (the bypass register at SEL,
the merge-stage match at SEL or the merge-stage line at ALN) returned hit with error 0 and no count.
The view of such a load was not an array read, so its error class was never taken, and the poison
lived only in the check bits, which no load decodes. The reference model allowed either error value
there, which is why the bench passed.

The case ``poison_store_write`` of the ``ecc_errors`` run poisons word 0 of a line in each bank and
stores one byte of word 1 (and, in a second pass, two bytes of word 0 itself). Loads of word 0 follow
2, 3, 4, 5 and 7 cycles later on both ports. The model now requires error 1 wherever the word comes
from, and the uncorrectable count and first address are read through the ring. On the old RTL all
12 loads that took the pending store write failed and the 6 array reads passed::

    fail run/test=ecc_errors: BENCH FAIL 12 errors, first: load1 addr c003df80 size 7 accepted in
    cycle 49799: used a poisoned word but error is 0

The pending store write now registers a poison bit per word from the merge, which travels into
each lookup's bypass register and way 0 line register and is read directly for the merge-stage line
at ALN. The bits join the uncorrectable class from flops, so error, count and first address follow
as for the array (0d0df8f). Ten flops are added, none on the 128-bit view select.

Requiring the error everywhere made the random part of ``ecc_errors`` fail on the mended RTL in two
cases where the model itself was wrong, and the model now allows them. A load that used only stored
bytes of a line-fill buffer before its poisoned beat arrived rightly gets error 0, and stores that
complete every byte of a poisoned word after its beat clear that word's poison. Both allowances
apply only within time windows (32 cycles before the line left the array, 16 after its last beat),
which are the model's approximation and not a rule of the interface note.

Results
-------

``signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants`` on the merged tree:

=========================  ==============================  ==============================
check                      bench cases on the old RTL      bench cases on the mended RTL
=========================  ==============================  ==============================
bench                      14 of 16 items, 2 runs fail     16 of 16
coverage                   not run (bench fails)           1,272 of 1,272 lines, 450 of 450
                                                           branches
mutants                    not run (bench fails)           30 of 30 and 20 of 20 caught
``make synth`` cells       39,716 (606,091 um²)            39,876 (606,403 um²)
=========================  ==============================  ==============================

The cone audit of the mended RTL (``make audit`` on the global placement that CI built on 8 threads
from 1586e70) lists 751 endpoints in 100 cones under its 1.5 ns margin, worst +0.141 ns
(``u_arbiter.taken_before_load0``), and the load error flags that the poison bits join read 1.274 to
1.385 ns. Run audit21_base, on the RTL before the mend and a placement on 2 threads, listed 725 in
108 cones, worst -0.153 ns. The two placements differ, so only the error flags' margin is read from
this comparison.

The bench runs only with ``LFB_COUNT`` 2, since it may not override parameters. With 3, the mended
RTL synthesizes to 41,726 cells (``make lfb-count``) and was simulated only in a scratch copy of the
bench outside the repository, at one bus latency. The first-address check of the poison case cannot
tell the load's own log entry from the store lookup's, which logs the same line first; the count
(two events against one) is what catches the fault.
