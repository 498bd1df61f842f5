Cuyuni-DCU protocol models
==========================

The block's correctness rests on the rules that order its stores, loads and line fills: the store
queue and pending store write, the load bypass, the line-fill buffers and their fill requests, the
victim line and its eviction, and the bus interface unit's channels. We checked these rules with two
small Murphi models, run by Rumur, before the store, fill and arbitration RTL is final. The first
model holds the messages between the block and the bus interface unit. The second holds the pipeline
cycle by cycle, with its tables and only the stalls and bypasses that the note *Cuyuni-DCU
interface* states. Both are kept at the smallest size at which requests collide: one set, two ways,
two line addresses and two line-fill buffers.

Both models abstract data the same way. A word or line carries no bytes, only its relation to the
newest store in acceptance order, so a stale copy that reaches a load, a fill or an eviction is seen
at once.


Messages model
--------------

The messages model (``model/messages.m``) contains the block's fill side as atomic actions and the
bus interface unit as a separate party with its own record of outstanding requests and of a
half-taken eviction.

* Loads need word 0, word 1 or both of a line (a word is one 64-bit beat). They hit the array, hit
  a matching buffer with the words they need, retry when that buffer is short, or miss and allocate
  the lowest free buffer.
* Stores write word 0, word 1 or both. They hit the array, merge into a matching buffer, or allocate
  one. With no buffer free a store waits.
* Each buffer sends one fill request. The bus interface unit answers with two beats in either order,
  each with or without poison, carrying memory's line at the request transfer. A word already stored
  is not overwritten, and a poisoned beat for it is dropped.
* A full buffer is written into way 0 or way 1 (the LRU bit and way lock are free choices), or is
  kept when no way is replaceable. A valid dirty way goes to the victim line, which leaves as two
  beats. The bus interface unit writes memory only when beat 1 arrives.
* A kept buffer is released by a hitting load, or by a new request that finds no free buffer once
  the kept one has aged. Stored bytes then leave through the victim line.
* ``rst_n`` clears the block and the bus interface unit's channels together. Memory keeps its data,
  and the newest data of dirty lines is lost with them.
* Both ways can become locked at any point, and stay locked, so that progress is also checked with
  every fill kept.

A message that the receiving side does not expect stops the run: a request for a buffer number that
is still outstanding, a beat for a buffer that has no request outstanding, a second beat for one
word, an eviction beat 0 while an eviction is half taken, and a beat 1 without its beat 0.

==========================================  ===========================================================
check                                       rule
==========================================  ===========================================================
one matching buffer per line                ownership
a line in one way at most                   ownership
a line in the array has no matching buffer  ownership
a victim line is not also in the array      ownership
no store is lost                            every word's newest value, or poison, survives somewhere
load data                                   a load never reads a stale word
fill data                                   a beat absorbed into a buffer is never stale
eviction data                               covered by the two checks above, since memory is a copy
progress (liveness)                         from every state, a state with every buffer free, the
                                            victim line empty and no request outstanding is reachable
==========================================  ===========================================================

The messages model leaves out pipeline timing (the pipeline model has it), ECC repair and tag parity,
crossing loads, the second bank, the order in which fill requests leave (any order is allowed, a
superset of allocation order) and the 64-cycle age, which is a free event. Its fill write waits for
the buffer's request transfer. The pipeline model allows the other order.


Pipeline model
--------------

The pipeline model (``model/pipeline.m``) is one bank with one set. Each rule firing is one cycle of
``clk``, in which at most one new load or store is presented.

=========  =====================================================================================
stage      contents
=========  =====================================================================================
REQ        load request register, with the version the load must see
ARB        one grant per cycle: pending store write, fill path, store lookup, load
RAM        array read captured, buffer compare for loads, pending store write compare
SEL        hit or miss, allocation with the compare repeated against every buffer, store merge
           target chosen, reservation returned
ALN, MRG   load source chosen and checked, pending store write compare; store merged into the
           pending store write or into its buffer
OUT        a load that hit a kept buffer releases it
=========  =====================================================================================

* The store queue has two entries. A store to the tail's line merges into the tail unless that entry
  starts its lookup in the same cycle. A lookup waits while a store to the same line is in RAM, SEL
  or MRG, and is granted only with a free buffer, which it reserves.
* The pending store write is first in priority, so it is written in the cycle after it is loaded.
  Each load compares with it in RAM, SEL and ALN and keeps the newest match.
* A load retries when a store accepted before it to the same line has not reached the pending store
  write by its ALN, when its buffer is short, when the allocation compare finds a buffer, or when no
  buffer is free.
* The fill path reads the victim in cycle *n* only when the victim line is empty, the pending store
  write needs the bank neither in *n* nor in *n+1*, and no store is in RAM, SEL or MRG. At *n+2* it
  chooses an unmarked way from the entries read, or none, and writes the line. No store lookup is
  granted from *n* to that decision.
* After its fill write a buffer matches only loads whose array read came before the write, and it is
  freed when both beats have arrived. A freed buffer keeps its data for a load that matched it
  before.
* Way 1 may start marked (valid 0, dirty 1), and the release walk clears it.

Every hit is checked against the version that was newest when the load was accepted. The model also
checks the ownership invariants of the messages model, that no store is lost, that the pending store
write still finds its line in its way, that a fill write never lands on a marked entry, and that a
store merges only into a buffer that still matches. Progress is checked by a drain from every state:
with no new stores and a bus interface unit that answers at once, idle cycles and one load to each
kept buffer must free every buffer and empty the queue, the pipeline and the victim line within 40
cycles.

The first pipeline model, with two loads and a store each cycle and independent beats, passed 68
million states after 25 minutes without finishing. To meet the five-minute limit we cut it down, and
it leaves out the following:

* the second bank, crossing loads and the even-index advance,
* load 1, because in one bank it only retries behind load 0,
* more than one new request per cycle, so a load and a store are never accepted in the same cycle,
* more than two loads from REQ to ALN at once,
* byte masks (a load needs the whole line, so a buffer is short until both beats have arrived), and
  the two beats, which arrive as one event,
* more than two live versions above the oldest one of a line (a store waits for renumbering),
* ECC, poison, ``rst_n`` and the register ring, parity errors after the start, and the 64-cycle age
  (any kept buffer may be released by a request that finds no free buffer),
* the drain chooses a way at every decision, so progress with both ways locked is checked only in
  the messages model.

Line addresses and buffer numbers are symmetric (scalarsets), so equivalent states are stored once.
Versions are renumbered from 0 after each cycle.


Running the models
------------------

``make model`` from the top, or ``make -C model``, generates each verifier, compiles it with
``-O2 -mcx16`` and runs it on four threads under a 300 s limit. Each prints ``MODEL PASS`` with its
state count, or its error trace and ``MODEL FAIL`` with a non-zero exit. Rumur comes from the Debian
package ``rumur``, which the target expects to be installed. ``make -C model broken`` switches on each
broken rule through the model's ``FAULT`` constant, one at a time, and passes only when every one is
caught.

=========  ===========  ================  =========  ============
model      state bits   states            time (s)   result
=========  ===========  ================  =========  ============
messages   116          2,500,300         139        pass
pipeline   284          4,533,264         150        pass
=========  ===========  ================  =========  ============

Times are the verifiers' own, from a clean build. Generation and compilation bring ``make -C model``
to about five minutes. The 14 broken rules were all caught, in 2 min 19 s together.


Broken rules
------------

Each switch is a deliberately broken rule. The first column is the value of ``FAULT``.

========================  ========  ===========================================  ==========================================
broken rule               model     what it breaks                               caught by
========================  ========  ===========================================  ==========================================
EARLY_FREE                messages  buffer freed at its fill write, beats due    beat for a buffer with no request
BIU_KEEPS_TRANSFERS       messages  bus interface unit ignores ``rst_n``         beat for a buffer with no request
REQUEST_DURING_EVICTION   messages  request sent while the victim line holds     stale fill beat
                                    the line
KEPT_FREE_EARLY           messages  released kept buffer freed, beats due        beat for a buffer with no request
RELEASE_UNMATCHED         messages  released kept buffer stops matching before   stale fill beat
                                    its stored bytes leave
NO_RECOMPARE              pipeline  allocation trusts the compare at RAM         one matching buffer per line
NO_VICTIM_GUARD           pipeline  victim read with a store in flight           store merged into a non-matching buffer
FILL_NEXT_CYCLE           pipeline  fill write at *n+1*, before the tag check    fill write over a marked entry
STORE_BETWEEN             pipeline  store lookup between victim read and fill    pending store write finds another line
                                    write
BYPASS_AT_ALN_ONLY        pipeline  load compares the pending store write at     stale load hit
                                    ALN only
MATCH_AFTER_WRITE         pipeline  buffer matches after its fill write          a line in the array has a matching buffer
MERGE_INTO_LEAVING        pipeline  store merges into a tail that starts its     no store is lost
                                    lookup
LEAVE_UNGUARDED           pipeline  released kept buffer leaves with a store     store merged into a non-matching buffer
                                    in flight
HIT_KEEPS_RESERVATION     pipeline  store hit keeps its reserved buffer          drain
========================  ========  ===========================================  ==========================================


Findings
--------

The rules of the plan and of the interface note held wherever they were stated. The models found four
faults where they were silent, all around kept buffers and reservations. Each is now a rule below,
and each counterexample is a directed bench case in ``tests/cases/model_counterexamples.txt``.

* A store that matches a kept buffer at SEL merges at MRG. When a hitting load released the buffer at
  OUT in the same cycle, or an aged release let it leave, the merge landed in a free buffer and the
  store was lost. The pipeline model found this twice, once with a clean buffer and once with stored
  bytes.
* Read literally, "leaves through the victim line when it is released, and waits while the victim
  line is busy" lets a released buffer stop matching while it waits. A load then misses, its fill
  request goes out before the stored bytes reach memory, and the fill returns old data.
* A kept buffer that stores filled before its beats returned can be released with beats still due.
  Freed at once, its number is reused and the late beat reaches the new owner.
* The plan does not say what happens to a store's reserved buffer when the lookup hits. Kept, it
  leaks, and after two store hits every miss retries for ever. The progress check found this in a
  first version of the model.

With a single bank a freed buffer cannot be given to another line before a load that matched it
reaches ALN. A second bank can allocate it one cycle after the free. That load then finds the
buffer's valid bytes cleared and retries, since no store can merge within those cycles, but the
model does not contain this case.


Rules for the specification
---------------------------

These rules were decided while writing the models. They are not in the plan.

1. A released kept buffer keeps matching loads and store lookups until it leaves. It leaves, through
   the victim line when it holds stored bytes, only in a cycle with no store lookup in RAM, SEL or
   MRG and, with stored bytes, with the victim line empty and no victim read in progress.
2. A released kept buffer, like a written one, is freed only when both of its beats have arrived.
3. A store lookup returns its reserved buffer at SEL when it hits or matches another buffer.
4. A store merges into the queue's tail only when that entry does not start its lookup in the same
   cycle. Otherwise it takes a new entry.
5. Every allocated buffer sends exactly one fill request, also when stores fill it first. The fill
   write does not wait for the request transfer, and the buffer drains its beats afterwards.
6. A released kept buffer with stored bytes and a victim read share the one victim line. The victim
   read reserves it from cycle *n* to the decision.
7. ``st_ready`` may follow any timing that never overflows the two-entry queue. The model offers a
   store whenever the queue has room, which covers every such timing.
