Cuyuni-DCU design review
========================

Before design work the specification was reviewed by reviewers who had no part in writing it and who
worked from it alone. They ran concrete cases through it and recomputed its budgets. Each fault they
could show is listed below with its failing case, its severity, the fix now in the
specification, and the bench run or physical run that covers it. Bench runs are the testbench runs by
their ``+test=`` name. The placed run is the flow through global placement with its density and
global-route congestion reports.


First review: serious findings
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two stores to one line in consecutive cycles: the second is accepted while the first still holds
       the line, and one of them is lost. A store leaving the pipeline finds the pending store write
       still full because the fill path had the bank. A store miss has no buffer and nowhere to wait.
     - serious
     - Two-entry store queue with same-line merging at its tail. The pending store write comes first
       in the bank priority, so it is written in the cycle after it is loaded. A store lookup is
       granted only with a line-fill buffer free and reserved for it.
     - store_load
   * - R2
     - Loads of one line in cycles 0 and 1 both miss. The second compares the buffers before the first
       has allocated, so the line gets two buffers and two fills, and a later store to it is lost or
       the line sits in both ways.
     - serious
     - Allocation compares again with every buffer, one allocated in the cycle before included.
     - miss_backpressure
   * - R3
     - A store to line X, a store to line Y, then a load of X: the load reads the bank before the X
       store is written, and at its ALN the pending store write already holds Y, so it returns old
       bytes.
     - serious
     - Each load compares with the pending store write in every cycle from RAM to ALN and keeps the
       newest matching line.
     - store_load
   * - R4
     - A full-line store miss fills its buffer, which is written and freed before its fill beats
       arrive. The beats then land in the next line to use that buffer.
     - serious
     - A buffer is freed only when its fill write is done and both beats have returned.
     - miss_backpressure
   * - R5
     - A store at RAM, its way not yet known, hits the line that the fill path is evicting and then
       writes its merged old line over the new one. A store miss matched to a buffer merges after that
       buffer's fill write.
     - serious
     - Before a victim read the fill path compares the set with every store of the bank from ARB to
       MRG and with the pending store write.
     - store_load
   * - R6
     - ``rst_n`` alone in the middle of a fill: the bus interface unit still holds beat 1 for buffer 0,
       which after reset belongs to a new miss to another line, and installs it as that line's data.
     - serious
     - ``rst_n`` resets the whole ``clk`` domain, the bus interface unit's fill and eviction channels
       included. The integration notes require it and the testbench's model obeys it.
     - reset_clk
   * - R7
     - A store merges into a word with a single-bit error and seals the error under fresh check bits. A
       dirty line with a double-bit error is evicted as good data.
     - serious
     - Old words are corrected before the merge. An uncorrectable word keeps the poison pattern. Fill
       and eviction beats carry a poison bit.
     - ecc_errors
   * - R8
     - A tag parity error flips the dirty bit of a dirty way: the way is invalidated and the modified
       line is dropped with no flag. A flipped tag bit evicts the line to a wrong address.
     - serious
     - Every tag parity error raises the error flag and is logged, parity is checked on every entry,
       the entry is rewritten as valid 0, dirty 1 and skipped by replacement, and parity is checked
       again at the victim read.
     - parity_errors
   * - R9
     - Both ways locked, or allocation off: a full buffer has no fill write, is never freed, and every
       later miss retries for ever. A way lock change crossing bit by bit passes through the setting
       that locks both ways.
     - serious
     - A full buffer with no replaceable way completes without a fill write, raises ``ld_wake``, stays
       hittable and evicts stored bytes as a dirty line. Settings cross as one word with a handshake.
     - ring_settings
   * - R10
     - ``mbist_en`` rises while a load is in ARB: the load gets memory-test data with status hit, and
       the initialization after the test drops dirty lines. Errors injected through the bus are wiped
       by that initialization.
     - serious
     - ``mbist_en`` is a request answered by ``mbist_ready`` after a drain and a write-back of dirty
       lines. The initialization can be skipped by the retain setting, which error injection uses.
     - mbist
   * - R11
     - A 60 um west column must hold the ring node and the memory-test registers (about 44,000 um²,
       73% local density) and carry about 207 memory-test nets on 270 tracks.
     - serious
     - West column widened to 110 um. Ring node moved to the west end of the north band.
     - placed run


First review: minor findings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - m1
     - The stack of rows, channels and bands is 1,432.7 um against a 1,430 um core.
     - minor
     - Core of 2,160 x 1,440 um with 85 um channels. The stack is now 1,417.7 um.
     - placed run
   * - m2
     - SRAM timing was quoted at the smallest clock slew. A_CLK's Liberty ends at 0.595 ns, and at
       larger slew DOUT reaches 5.73 ns derated and the input hold 1.38 ns.
     - minor
     - Macro clock pins held to 0.2 ns slew, and the budgets restated.
     - placed run
   * - m3
     - The ARB budget left out the macro setup of 0.5 to 1.0 ns.
     - minor
     - ARB budget restated as 5.5 ns.
     - placed run
   * - m4
     - SEL distances were understated (the far bit is 1.85 mm away, the select fan-out 1.2 ns).
     - minor
     - SEL restated at about 4.5 ns against 6.94 ns.
     - placed run
   * - m5
     - The ECC macros sit side by side, so their way select is not local.
     - minor
     - The 237 um hop is budgeted in SEL.
     - placed run
   * - m6
     - The space beside the tag and ECC rows is closed to the north and south by the full-width rows.
     - minor
     - Only the spine and the west column count as north-south capacity. The pockets take local logic
       reached through channel T.
     - placed run
   * - m7
     - LRU is about 2,100 cells, not 1,200.
     - minor
     - Estimate table re-split with the total unchanged.
     - placed run
   * - m8
     - No macro halo was stated. A 40 um default leaves 10 um of rows in a 90 um channel.
     - minor
     - Halos of 20 um on pin edges and 10 um elsewhere, leaving 45 um of rows in an 85 um channel.
     - placed run
   * - m9
     - Same-line stores could never merge into the pending store write, which gives one store every
       six cycles to one line.
     - minor
     - Same-line stores merge in the store queue.
     - store_load
   * - m10
     - The fill write did not say that it sets dirty for a buffer with stored bytes.
     - minor
     - Stated.
     - miss_backpressure
   * - m11
     - Two buffers for one set both chose the LRU way at allocation and overwrote each other.
     - minor
     - The way is chosen at the victim read.
     - miss_backpressure
   * - m12
     - Error events from two loads in one cycle overran a toggle handshake, and a reset of one side
       left it out of step.
     - minor
     - Counts and the first uncorrectable address are kept in ``clk`` and cross as snapshots. The
       handshake realigns after either reset.
     - ecc_errors, reset_ring
   * - m13
     - A ring message arriving during ``ring_rst_n`` alone is lost halfway through the node.
     - minor
     - ``ring_rst_n`` resets the whole ring node.
     - reset_ring


Second review
-------------

A second review of the corrected specification found five more cases. Each is fixed, and its rule
now stands in the specification where it belongs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - Buffer after its fill write
     - A buffer that made its fill write early, before its beats returned, still matched lookups. A
       later store merged into the buffer instead of the line in the array, or a load took the buffer's
       bytes while a newer store stood in the array, so a store was lost or a load read old data.
     - serious
     - After its fill write a buffer matches only loads whose bank read came before that write. For
       later lookups and allocations it does not match, and it absorbs its remaining beats, which are
       dropped.
     - miss_backpressure
   * - Kept buffers and their number
     - With one buffer, a crossing load whose two lines are both kept (both ways locked or allocation
       off) finds one line in the buffer and misses the other. The miss takes the buffer from the kept
       line, the reissue misses the first line again, and the load never completes. With more buffers
       any other miss could take a kept line the same way before its load returned.
     - serious
     - ``LFB_COUNT`` is 2 or 3. A kept buffer is released when a load that used it returns hit, or when
       a new miss needs a buffer and the kept one completed at least 64 cycles before.
     - ring_settings
   * - Poison pattern
     - A fixed check-bit pattern gives a syndrome that depends on the data, so for some values a
       poisoned word reads as correctable and is silently "corrected".
     - serious
     - A poisoned word is written with its computed check bits XOR 8'h03. The syndrome is then 8'h03,
       of even weight, which the odd-column code always reads as uncorrectable.
     - ecc_errors
   * - Fill write before the victim's tag check
     - With the fill write in the cycle after the victim read, the victim's tag entry was overwritten
       before its check. A marked entry or one failing parity was replaced without being logged, and a
       dirty line with a flipped bit was dropped.
     - serious
     - Victim read in cycle *n*, tag and parity checked at *n+2*, where the way is chosen from the
       entries read. Marked and failing entries are never chosen, and failing ones are marked by the
       same tag write. The fill write is granted at *n+4* at the earliest, with no store lookup or
       pending store write to that set in between. With no replaceable way the buffer completes
       without a fill write.
     - parity_errors
   * - Poison in the line-fill buffer
     - A poisoned fill beat had nowhere to be kept in the buffer. The fill write gave the bad word fresh
       check bits, so the poison was lost, and a store that overwrote the whole word could not clear it.
     - serious
     - A buffer keeps a poison bit per 64-bit word, set by a poisoned beat and reading 0 once stores
       have written the whole word. Loads of a poisoned word get the error flag, the fill write writes it
       with the poison pattern, and the victim line carries it to ``evict_poison``.
     - ecc_errors


Later findings
--------------

The verification work found four more cases. Three are fixed in the RTL. Their rules stand in the
interface note.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - Fill request beside its own eviction
     - A kept buffer with stored bytes was written back before its own fill request had left. The
       request was raised in the same cycle as the line entered the victim line, and went out in the
       same cycle as beat 0 of that line's eviction. The bus interface unit could then answer it with
       the line from before the write-back, against the port rule that a request for a line follows
       beat 1 of its eviction.
     - serious
     - A fill request for a line is not raised while the line is in the victim line or on the eviction
       port, and a kept buffer is written back only after its own fill request has been transferred.
       Fixed in the RTL.
     - ring_settings, miss_backpressure
   * - Poison from memory in a clean line
     - A fill with a poisoned beat is written as a clean line with the poison pattern. A load of that
       word sees an uncorrectable error in a clean line, which replays and invalidates the line. The
       reissue fetches the same poisoned word from memory, and the load never completes.
     - serious
     - A fill that contains a poisoned word is written dirty. A load of the word then gets the error
       flag without a replay, and the word leaves poisoned when the line is evicted.
     - ecc_errors
   * - Crossing miss beside a kept buffer
     - Allocation off, one buffer kept for more than 64 cycles and the other free. A crossing load
       misses both lines and needs two buffers. The kept buffer was released only when no buffer was
       free, so it stayed, and the load retried for ever (ring_settings, cycle 3211).
     - serious
     - A kept buffer that completed at least 64 cycles before is released when a new miss or store
       lookup cannot get every buffer it needs, a crossing miss that finds one free included. Fixed
       in the fill path's release condition.
     - ring_settings
   * - New memory-test request during the walk
     - mbist_en falls for one cycle while the block is still draining and writing back, and then
       rises again. The interface note says that the new request goes through the whole drain and
       walk again. mbist_port takes the new 1 because the core has not granted yet, and the core
       finishes the old walk and grants, so mbist_ready rose 3,135 cycles after the new request
       instead of after at least 5,120.
     - minor
     - The interface note now lets the running walk answer the request, and the RTL is unchanged.
       The ports stay closed from the first request until the block leaves the test, also in the
       cycle that ``mbist_en`` is low, so no store can dirty a line behind the walk and every line
       is still clean at the grant. The bench times ``mbist_ready`` from the first request while
       the ports have not reopened. An RTL variant that opened the ports during the walk failed
       the new case (store accepted, line not written back), and one that restarted the walk
       failed it with ``mbist_ready`` 5,164 cycles after the new request.
     - mbist (steps *mbist_en low for one cycle during the walk* and *mbist_en low as the walk
       ends*)


Physical findings
-----------------

The first routing attempts found two faults in the floorplan that the plan's review did not count.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - Vertical capacity across the macro stacks
     - Over a macro only Metal5 is free, and it runs east-west, so every north-south net uses the
       spine or the west column. Address, enables and write data going south, selected lines going
       north from three channels, line-fill buffer and victim traffic between the south band and
       the aligners, and the memory-test fan-out together need more Metal2 and Metal4 tracks than
       the spine holds, and the placer also fills the spine with logic. Global routing ended at
       29,064 overflow.
     - serious
     - The grid's Metal5 straps left the rows, which gave back the Metal2 and Metal4 tracks under
       their via stacks. Macro nets that reach several channels got one buffer per channel at the
       channel's mouth, and placement became routability driven. Overflow fell from 123,058 to
       16,678. A trial with the macros in north-south columns routed worse (47,983 overflow,
       placed setup -1.80 ns). The overflow that was left lay at the channel mouths, see the next
       row.
     - global route runs (runs record *First global route*)
   * - Channel mouths
     - A channel's nets reach the rest of the block only through its two mouths, about 380
       tracks each at 85 um. On the first routed pass 840 to 890 nets left each even-bank channel
       and 390 to 680 each odd-bank channel, whose east end was the core edge. The largest groups
       were the memory-test write data and mask (128 nets into every channel, twice for the even
       bank because the odd bank's copies ran through it), the 672 capture bits running to the
       read mux at the west edge, and cells of other units that the placer had put into the
       channels. When the mouths were full, the router ran nets straight across the macros.
     - serious
     - RTL: the macros' BIST address and write data use the functional address and write-data
       nets, which carry the memory-test values while the test is granted, and each channel ORs
       its captures into one read word. Flow: each bank's cells are fenced into its channels
       during global placement, fan-out buffers are per bank and channel, channels grow to
       100 um, and a 60 um column for wiring only opens the odd bank's channels to the east.
       A trial placement without the east column routed globally to 1,225 overflow, all at the
       odd bank's mouths. On the frozen RTL the column carried almost nothing, and it was given
       to the spine (D29).
     - global route runs (runs record *Channel mouths*)


Review of the channel-mouth change
----------------------------------

The change above was reviewed by an engineer who had not worked on it, from the requirements,
the specification and the change itself. The memory-test cases (masked writes to each macro
type, reads of every macro and of selects 14 and 15, back-to-back accesses, the hand-over cycles
with and without retain, a reset during the test) were worked through the RTL and the SRAM model
and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - Floorplan check bounds
     - The CI floorplan check still held channels to 80-90 um, so it failed on every channel of
       100 um.
     - serious
     - The check holds channels to 95-105 um.
     - make check-floorplan
   * - Fence does not hold the bank cells
     - The placer takes one fence for a bank's three channels as a single region that also
       covers the macros between them. After global placement 738 of bank 0's 2,281 cells lay
       outside the channel boxes, 732 of them over a macro or its halo, and the detailed placer
       then moved them to the nearest free rows. The fenced placement also took 4,500 iterations
       against 452, with 69% routability inflation.
     - minor
     - Open. Fences of one box per channel make the global placer diverge (GPL-0305), and a
       trial that moved the bank cells back into their channels after global placement cut
       overflow from 1,225 to 974 but lost 1.2 ns of placed setup slack. The stage does not yet
       check where the bank cells end up.
     - global route runs (runs record *Channel mouths*)
   * - Buffers made during global placement
     - Timing-driven placement keeps the buffers that its repair inserts. None of them joins a
       fence, so 371 buffers driving bank cells sat inside the channels and 363 outside, and
       the nets of the latter leave the channel and come back.
     - minor
     - Open. The fences are removed before legalizing, so the buffers inside the channels stay
       legal. The nets of the buffers outside are counted in the mouth figures.
     - global route runs (runs record *Channel mouths*)


Protocol model findings
-----------------------

The messages model and the pipeline model, described in the note *Cuyuni-DCU protocol models*, found
five faults where the specification was silent, all around kept buffers and store reservations. Each
rule now stands in the specification, section Fill path, and each failing case is written down as a
directed case for the bench under the same MC number. The protocol run holds every one of them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - MC1 release under a store, by a load
     - Both ways locked. A load hits a kept buffer, and its response releases the buffer. A store to the
       same line whose SEL falls in the cycle of that response compares with the buffer there, then
       merges at MRG into a buffer that has left. The store is lost.
     - serious
     - A released buffer goes on matching loads and store lookups until it leaves, and leaves only in a
       cycle with no store lookup in RAM, SEL or MRG. The RTL let the buffer leave at the release.
       Because it takes a store's buffer match at MRG and keeps the reservation until then, no store
       was lost, but a store whose lookup was in RAM or SEL at the release took its reserved buffer
       and fetched the line again, against the interface note. The protocol run failed there before
       the fix (``MC1 at distance 0: line 0000020 requested again before the write-back of the
       store``, and the same at distance 1). Fixed in the RTL: a released buffer leaves only in a
       cycle with no store from RAM to MRG and no write-back of it waiting.
     - protocol (MC1, store from one cycle before the load to four after), pipeline model
   * - MC2 release under a store, by an aged miss
     - Both ways locked. A buffer kept for 64 cycles is released by a miss that finds no buffer free,
       because a store behind has reserved the other one. That store compared with the kept buffer at
       SEL, and its merge lands in a free buffer.
     - serious
     - As above. The protocol run failed at distances 0 and 1 before the fix (``MC2 at distance 0:
       line 0000220 requested again before the write-back of the store``).
     - protocol (MC2, store from one cycle before the miss to three after), pipeline model
   * - MC3 released buffer stops matching
     - Allocation off. A kept buffer with stored bytes is released while the victim line is busy and
       stops matching as it waits. A load of the line misses, its fill request leaves before the stored
       bytes reach memory, and the fill returns old data.
     - serious
     - A released buffer with stored bytes that are not yet written back matches until it leaves, and
       leaves only with the victim line empty and no victim read in progress. The RTL writes the bytes
       back while the buffer is kept, releases it only with no write-back pending and holds a fill
       request for a line in the victim line, so the case cannot arise there. The model evicts at the
       release instead and does not contain that order.
     - protocol (MC3), messages model
   * - MC4 released buffer freed with beats due
     - Allocation off. A full-line store miss fills its buffer before the beats return, and the buffer
       is kept. A load releases it and it is freed at once. Its number goes to a new miss, and the late
       beats of the first request land in the new line.
     - serious
     - A kept buffer, like a written one, is freed only when both beats have arrived. Built into the
       RTL.
     - protocol (MC4), messages model
   * - MC5 store hit keeps its reservation
     - A store lookup that hits the array keeps the buffer reserved for it. After two store hits no
       buffer is free, and every miss retries for ever.
     - serious
     - A store lookup that hits, or matches a buffer other than its reserved one, gives the
       reservation back. The model returns it at SEL, the RTL at MRG.
     - protocol (MC5), pipeline model


Closure findings of the physical design
---------------------------------------

Closing the base revision dcu on its routed runs showed the thirteen faults below. Runs are named
as in the table of runs. Run route_sized is the whole run of commit b0104e3
(runs record *Route with drivers sized on the global routes*), and run route_firm_tree the whole run of d8fe71d
(runs record *Route on the held tree*).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 36 7 18

   * - id
     - failing case
     - severity
     - fix or reason
     - state
     - covered by
   * - C1
     - Setup at the slow corner missed by 1.134 ns at 1,014 endpoints (signoff_route_grt_repair).
       The worst path, ``aln_lfb_hit[0]`` to ``ld0_rsp_data[69]``, has three causes. The select
       fans out through five buffers in series before the aligner. The aligner's last gate
       (``sg13g2_nor2_2``) drives 223 fF of wire to a buffer beside a far output register. The
       capture clock, through the load-0 data gate, arrives 0.42 ns before the launch clock.
     - serious
     - The load ports moved next to the spine (dd48c69), and the route stage repairs setup on the
       calibrated estimates (415cda9). In signoff_route_new_core the worst path is the odd bank's
       memory-test read, at -1.1155 ns over 676 endpoints, where one ``sg13g2_buf_1`` drives
       424 fF. The slack of the path above was not read in that run. From b0104e3 the route
       stage also sizes up the drivers of nets over the slew or capacitance limit on the global
       routes. No change to the gated subtrees' clock is recorded, and the pending row of
       signoff_route_new_core keeps their skew, up to 0.43 ns, as a cause. Commit a21c9e3
       registers the load allocation's store-miss term from the store at ALN, which in trial
       rtl_store_miss took slow setup after the tree from -1.560 to -1.358 ns (TNS -431.8 to
       -223.1 ns) against the unchanged RTL and left no failing path from the store pipe's MRG
       valid (379 before). route_sized (b0104e3, without a21c9e3) missed by 3.315 ns at 627
       endpoints, 5.4 ns of its worst path in one chain of 37 ``sg13g2_buf_1`` rebuffers that
       the route stage's setup repair built. From 0a7ff8e and 5008a06 the setup repairs after the
       tree and in the route stage insert no buffers, the tree's cells are FIRM, and the route
       stage buffers on the global routes (bf3c0dc, d8fe71d). route_firm_tree, the first routed
       run with a21c9e3, missed by 1.437 ns at 128 endpoints, TNS 19.3 ns. Its worst path runs
       from ``load_arb_index[11]`` through 22 levels of the address-overlap compare into
       ``u_load0.ram_overlap``, with the launch clock 0.315 ns after the capture clock on the
       global routes.
     - open
     - signoff_route_new_core, route_sized, route_firm_tree
   * - C2
     - Routed wires read 0.65 ns worse at the slow corner than the global routes that the route
       stage repaired on (-0.487 ns on the repaired global routes of route_grt_repair, -1.134 ns
       in signoff_route_grt_repair).
     - serious
     - The layer and wire values of ``flow/settings.tcl`` are fitted net by net to the
       pattern-rule extraction of the database of route_grt_repair (3f544d9, in use from
       5aa3dba), and the fast corner takes 0.786 of the slow capacitance. On that database the
       50 worst endpoints then read 0.17 ns better on the global routes than extracted, against
       0.83 ns before. In route_new_core the repaired global routes read -1.531 ns and the
       extracted views -1.183 ns (views_route_new_core), so the global routes now read slower
       than the extraction. Short nets still read about 1.7 times their extracted capacitance on
       the global routes.
     - fixed
     - route_new_core, views_route_new_core, runs record *Wire estimates calibrated against the
       extraction of a routed database*
   * - C3
     - No stage of the flow repaired on the routed wires. The repairs on the routed database ran
       only as uncommitted drafts by hand (repair_routed_trial, repair_routed_trial2), and both
       were stopped in detailed routing.
     - serious
     - ``flow/repair.tcl``, run by ``make repair`` (e40a096), extracts each corner, repairs,
       legalizes only the new and resized cells and routes only the changed nets. On the database
       of route_grt_repair it routed clean, but extracted slow setup went from -1.251 to
       -4.795 ns and fast hold from -0.024 to -1.229 ns (repair_round), because resized registers
       took their clock nets into the new route and some changed nets detoured. With the
       registers barred a clock net was still routed again (eco_route_grt_repair, slow setup
       -2.582 ns). b0104e3 takes the round off the path to final, leaves it to ``make repair``,
       and sizes drivers on the global routes in the route stage instead. The ECO revision keeps
       the round (eco_route_new_core). route_sized finished from the route stage's database.
       The round now holds the clock nets' wires through every detailed route. On route_firm_tree
       it still took slow setup from -1.546 to -2.661 ns (repair_firm_tree). An analysis of the
       ECO round showed why: the global router routes the changed nets 1.51 times their
       half-perimeter around the kept wires (runs record *Where the ECO round loses setup*).
       From dffb1de the round is again the stage between route and final, but the base revision
       repairs only hold there. Any net that a marker names gets new routes. With this round,
       hold, routing, DRC and antennas pass in signoff_repair_hold_firm_tree. A slew and setup
       repair on the routed wires, one that does not detour the changed nets, is still missing.
       In trial eco_saved_guides the changed nets of the ECO round took guides from a global
       route without the kept wires. The routed setup then read -1.217 ns against -2.542 ns, but
       the detailed route took 149 min.
     - open
     - repair_round, eco_route_grt_repair, route_sized, repair_firm_tree,
       signoff_repair_hold_firm_tree, eco_saved_guides
   * - C4
     - 810 pins over the 0.9 ns transition limit at the slow corner, worst 1.722 ns
       (signoff_route_grt_repair).
     - serious
     - The route stage repairs slew with a 30% margin on the calibrated estimates (415cda9). That
       left 327 pins, worst 2.721 ns behind one ``sg13g2_buf_1`` on 424 fF, and 9 pins over the
       capacitance limit (signoff_route_new_core), because the drivers were sized on placement
       estimates and never again on the routed wires. From b0104e3 the route stage sizes up the
       driver of every net over the slew or capacitance limit on the global routes' parasitics,
       one size a round without new cells, then legalizes and routes the placement globally
       again. In route_sized that left 124 slew pins (worst 2.352 ns) and 2 capacitance pins,
       on nets whose driver has no larger size or is a flop. From bf3c0dc those nets get buffers
       on the global routes' parasitics. route_firm_tree left 57 pins at slow (worst 1.414 ns)
       and 6 macro pins each at typical and fast.
     - open
     - signoff_route_new_core, route_sized, route_firm_tree
   * - C5
     - 12 clock pins over the 0.6 ns clock-net transition at the slow corner in both modes, worst
       0.683 ns at the inputs of the leaf buffers behind ``clk_gate_driver32832`` (own clock-slew
       script on route_grt_repair). One buffer drove the leaf buffers of a clock gate whose
       registers spread over about 1,000 um.
     - serious
     - A group of leaf buffers splits when it spans more than 400 um (dd48c69). On route_new_core
       the own script read the worst clock-net transition at 0.524 ns at slow and passed at every
       corner and mode. The sign-off clocks group, which holds register clock pins to 150 ps at
       the typical corner, failed there at 15 pins (signoff_route_new_core) behind
       ``sg13g2_buf_4`` leaves. From
       b0104e3 a leaf cluster whose width and height add up to more than 300 um gets
       ``sg13g2_buf_8``, and sign-off's clocks group passed in route_sized. The own script failed
       there at 8 pins (1.351 ns at slow), all at the inputs of the level-1 buffers below
       ``clk_gate_driver39736``, whose net from the gate's driver has no span limit. From 0a7ff8e
       a tree buffer or gate driver whose loads span more than 600 um is ``sg13g2_buf_16``. In
       route_firm_tree the own script passed in both modes at every corner (worst 0.546 ns at
       slow), and sign-off's clocks group passed.
     - fixed
     - own clock-slew script on route_new_core, route_sized and route_firm_tree
   * - C6
     - The detailed route ended at 266 markers after 11 iterations (route_grt_repair). Sign-off
       found 41 shorts, 25 LVS shorts, DRC M2.b 56, M2.a 3, M3.a 2 and 2 off-grid Metal2 shapes
       (signoff_route_grt_repair). The markers lay in a few clusters, most of them beside the
       banks at the spine's edges.
     - serious
     - The new core gives each channel 10 um more (dd48c69). The spine's strips beside each bank
       take cells at 45% density, and detailed routing may run 14 iterations (5aa3dba). The route
       of route_new_core reached zero markers in its 13th iteration, and routing, LVS and DRC
       pass in signoff_route_new_core. In route_firm_tree the antenna rounds' routes left 17
       markers at the north-west corner of the odd bank's top macro, and sign-off found one
       Metal2 spacing there (routing and DRC M2.b); LVS passed. The wire of ``net28656`` lay
       against the VSS via stack at the east end of a row. Within its old guides the router
       could not move it away, in the route stage or in three attempts of the repair round.
       From dffb1de the repair round removes the wires of any signal net that a marker names and
       routes it again globally before the next attempt. Its route then ended at zero markers,
       and routing, DRC and LVS pass in signoff_repair_hold_firm_tree.
     - fixed
     - route_new_core, signoff_route_new_core, route_firm_tree, signoff_repair_hold_firm_tree
   * - C7
     - 122 nets broke the antenna rule on the detailed wires (signoff_route_grt_repair), since
       diodes placed on the global routes had removed only 11 of 133.
     - serious
     - After detailed routing the route stage checks the antennas on the routed wires, adds
       diodes, places filler again and routes, for up to three rounds (dd48c69). In
       route_new_core the rounds found 87 nets, then 5, then none, and antenna passes in
       signoff_route_new_core. In route_firm_tree the rounds found 104, 7 and 1 nets, and one
       net (``bist_write_mask[19]``, ratio 219.76 against 200) was left after the third. The
       repair round after the route stage (dffb1de) repeats the antenna rounds, up to five, with
       every other cell locked. On route_firm_tree it found one net, added one diode and then
       found none, and antenna passes in signoff_repair_hold_firm_tree.
     - fixed
     - route_new_core, signoff_route_new_core, route_firm_tree, signoff_repair_hold_firm_tree
   * - C8
     - Utilization 56.0% of a 2,235.84 x 1,493.10 um core, against the specification's 53%
       within three points (own outline script on route_grt_repair).
     - serious
     - The core is fixed at 2,304 x 1,538.46 um (1.498) from the cell area after repair of
       route_grt_repair (dd48c69). Its floorplan stage expects 52.7% for the netlist of 51c21f6
       (runs record *Outline, pin order and global placement on the new core*). The own outline
       script read 53.7% on route_new_core, and signoff_route_new_core gives a die ratio of
       1.489.
     - fixed
     - own outline script on route_new_core, ``make check-floorplan``
   * - C9
     - The protocol models' MC1 and MC2, in which a kept buffer released under a store lookup
       loses the store in the model and makes the RTL fetch the line again, and the memory-test
       request that returns during the walk (rows above).
     - serious
     - A released buffer leaves only in a cycle with no store from RAM to MRG and no write-back
       of it waiting (77ebe98). The running walk answers the returned request, and the RTL is
       unchanged (e62c07b). The netlist of route_new_core predates 77ebe98. route_sized and
       route_firm_tree hold the fix, and their bench and gate-level runs pass except the one
       gate-level miss of route_sized, which was a fault of the bench's reference model (b5e9dd3).
     - fixed
     - protocol (MC1, MC2), mbist (the two steps above), pipeline model
   * - C10
     - Fences leak bank cells out of their channels (row *Fence does not hold the bank cells*
       above).
     - minor
     - No fix. The fences guide global placement only, and the bank cells that legalizing, the
       tree and the repairs move stay where they land. A fence kept through legalizing stopped
       the detailed placer, and fences of one box per channel made the global placer diverge
       (GPL-0305). Routing needs only that no other unit's logic fills a channel, which global
       placement ensures. The specification gives this reason in section Floorplan, Channel
       fences. The bank cells outside their channels were not counted on route_new_core.
     - closed, no fix
     - route_new_core (no global-route overflow, zero markers)
   * - C11
     - The specification planned 30,000 cells and 620,000 um² after scan, tree and repair. The
       flat netlist of ``make synth`` at 77ebe98 has 37,102 cells, and the cells of
       signoff_route_grt_repair took 869,889 um².
     - minor
     - The unit table (specification, section Timing budgets, Cells per unit) gives each unit's
       cells and area from a synthesis of 77ebe98 that keeps the units apart, and the layout is
       planned on about 37,100 cells and 870,000 um² (fe11195). The region table of section
       Floorplan, Bands and routing, still gives 30,000 cells and 620,000 um².
     - open
     - ``make synth`` at 77ebe98 (no row in the table of runs), size in signoff_route_new_core
   * - C12
     - ``flow/settings.tcl`` named the kit's magic rule files for each corner, which no script
       read once the views extracted with the pattern rules (51c21f6).
     - minor
     - The names were removed (dd48c69). Every extraction of the flow runs ``flow/extract.tcl``
       with the kit's OpenRCX pattern rules, the set that sign-off uses.
     - fixed
     - views_route_new_core
   * - C13
     - signoff_route_grt_repair judged lock N/A, since it ran from a work tree where the locked
       originals are not at hand, so the recorded run did not compare the locked files with
       their originals.
     - minor
     - Whole sign-off runs are made from the checkout. signoff_route_new_core judged lock from the
       checkout and ended SIGNOFF OPEN with only slack, clocks and electrical open. route_sized
       was built and signed off from a clean checkout of b0104e3 and passed lock.
     - fixed
     - signoff_route_new_core, route_sized

Closure at the cause
--------------------

Release 1.0 missed setup and transition in both revisions. The findings below go after the causes
that its runs name: logic depth, buffer chains, skew between taps, long macro nets and the ECO
round's routes. Cones are judged by the cone audit (``make audit``, runs record *Cone audit before the route*), which
lists every endpoint of the placed netlist under the audit margin at the slow corner with ideal
clocks. The margin is derived in the specification, section Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 36 7 18

   * - id
     - failing case
     - severity
     - fix or reason
     - state
     - covered by
   * - D1
     - Placement's setup repair strung one-load buffers in series: 35 ``sg13g2_buf_1`` within
       55 um took 4.4 ns of the worst placed path (-1.210 ns), with 427 rebuffer cells in all,
       and the tree's repair opened at -2.452 ns over 1,192 endpoints.
     - serious
     - Both setup repairs at placement run without the rebuffering move (10382e8), and the stage
       log prints the longest series of buffers on the worst 100 paths. Placed slow WNS went from
       -1.210 to -0.480 ns on the same global placement.
     - fixed at placement
     - place_without_rebuffer, cts_without_rebuffer
   * - D2
     - The three estimates of one routed database disagreed: -0.779 ns after the tree, -2.047 ns
       on the unrepaired global routes and -1.546 ns extracted (route_firm_tree). The placement
       estimate read the 300 worst endpoints 0.155 ns better than the extraction on average.
     - serious
     - The placement and global-route wire values are fitted to the slow extraction, with one
       capacitance factor per estimate that zeroes the mean error over the 300 worst endpoints
       (ddba14f). The residual spread (0.18 ns, p95 0.36 ns) comes from nets that detour round
       the macro rows, which D8 splits at the channel mouths.
     - fixed for the mean
     - wire_fit
   * - D3
     - The address-overlap compare ran a 28-bit next-line add in series with three line compares
       and the byte overlap for two banks in ARB (worst path of repair_hold_firm_tree, -1.437 ns,
       22 cells). Its result is first used at ALN.
     - serious
     - Each older store's line and byte terms are registered per bank at ARB and combined in RAM.
       The even bank's next line is matched without a carry, and the even index is made in REQ
       from the address alone (2d430d6). Both terms of a store come from one cycle.
     - fixed in the RTL
     - store_load bench run with stores at offsets -4 to +4 around a load; module proof
   * - D4
     - The repair and error lines took a bank's line chosen by the ECC cone in the same cycle
       (repair_line, 42 endpoints in repair_hold_firm_tree).
     - serious
     - Both banks' lines and the choice are registered at the end of ALN and the line is picked
       after the register, in the same cycle as before (13aafcf).
     - fixed in the RTL
     - ecc_errors bench run; module proof
   * - D5
     - The line-fill buffers' allocation ran from the store queue's head pointer through the
       reservation, the free count and the slot choice into every buffer's line, byte valids and
       data (lfb_data, 256 endpoints; line_store_equal -2.275 ns, 38 cells, in the first audit).
     - serious
     - The head valid is a flop, every line source is compared before the allocation picks one,
       the banks a load wants are registered at SEL, and the beat enables no longer wait for the
       allocation (a0c531e, 445b742, aa346d5, 6ff785d, with assertion beat_not_allocated).
     - fixed in the RTL
     - workload, crossing and store_load bench runs; cone audit
   * - D6
     - The fill path's choice of a full buffer drove a 512-to-1 LRU read and the five-store set
       compare through a 256-load fan-out (engine_way -2.294 ns, 37 cells); the LRU's hit update,
       the load aligner's bank select and the error-event sums were deep as well.
     - serious
     - The fill leg is taken last with one compare per buffer, the LRU read starts from a
       registered set a cycle later while hit updates are held a cycle, the aligner picks the bank
       per byte, and the late error events are added last (b1d00b2 to 9e67b35).
     - fixed in the RTL
     - all bench runs with the assertions of the change; cone audit
   * - D7
     - The worst path launched through six balance pads below one tap and captured through nine
       below another, with 1.5 to 1.8 ns of non-common clock path each side, and the store queue's
       entry gates opened the tree's repair at -2.452 ns because their clock came early.
     - serious
     - Pads that every subtree below a buffer carries sit above it and above the clock gates,
       leaves get useful skew within hold, insertion and port-window bounds, and the two deep gate
       trees are balanced as a group of their own. The entry gates' enables come from flops.
       The tree stage's repair ends at -0.633 ns against -0.779 (TNS -10.0 against -46.9 ns) on
       the same placement.
     - fixed at the tree
     - tree_skew_base to tree_late_group (runs record *Clock skew between taps and the clock gates' enables*)
   * - D8
     - Transition of dcu: 57 pins over 0.9 ns at slow and 6 macro input pins over their own limits
       (repair_hold_firm_tree), on 22 nets: macro nets driven from the channel mouths up to 844 um
       away, 11 nets that the placer ran straight across a macro row, memory-test read words and
       long nets with weak drivers.
     - serious
     - The memory-test bus gets a root buffer per bank, every macro data, mask and test-enable pin
       a driver beside it, and nets that cross a macro row are split at the channel mouths
       (5155c38, 2076ffc). Placed pins over 0.9 ns fell from 95 to 13 and crossing nets from 405
       to 64, while the placed estimate now follows the route out of the channel.
     - open until routed
     - runs record *Transition of the base revision*
   * - D9
     - The ECO revision starts from 1,654 pins over 0.6 ns at slow, so its round changes thousands
       of nets on the routed database.
     - serious
     - The design repair at placement aims at 0.6 ns (33% slew margin): placed pins over 0.6 ns
       fell from 3,291 to 424 for 0.9% of area.
     - open until routed
     - runs record *Transition of the base revision*
   * - D10
     - Timing-driven global placement buffers each large fan-out as chains below its first two
       levels, up to 11 deep (69 of the 84 nets over 64 loads deeper than 4).
     - serious
     - The placement stage rebuilds the buffers below the second level of each net of 64 loads or
       more as trees of at most 8 loads a buffer (6b8bb8c). The tree stage's slow setup went from
       -1.710 to -1.598 ns and TNS from -254.3 to -127.0 ns on the same global placement.
     - fixed at placement
     - fanout_trees_place, fanout_trees_cts (runs record *Fan-out trees in place of buffer chains at placement*)
   * - D11
     - Global placement of the re-pipelined RTL stopped at an overflow of 0.200 (GPL-0999) with
       3,322 cells over the macro rows. The first setup repair tuned the bank's SEL cone there,
       and legalizing scattered it between the spine and the channels: -0.414 ns before and
       -4.509 ns after, on ``u_lookup1.bank_line_ecc[13]``.
     - serious
     - Each cell over a macro row is moved into the nearest channel of its bank before the repair
       (92236ac). The placement ends at -0.73 ns and the tree stage at -0.894 ns (TNS -36.8 ns),
       and at -0.364 ns (TNS -12.6 ns) once the mouth and pin buffers are released after the
       placement's repair (ef76465).
     - fixed at placement
     - int_trees, int_channels, int_released (runs record *Closure at the cause: RTL cones, fan-out trees and the tree*)
   * - D12
     - In the ECO round the global router routes the changed nets around the kept wires at 1.51
       times their half-perimeter (1.10 in the base route), about 1.8 ns of slow setup, and the
       detailed router takes up and detours untouched neighbours (``_12478_`` from 57 to 525 and
       790 um).
     - serious
     - The changed nets take guides saved from a global route without wires (1.29 times their
       half-perimeter against 1.55 among the kept wires), only the clock nets are held, since
       holding every untouched net stalled at 687 markers, and each new buffer within 20 um of
       its net's old wire is put on it before legalizing (fb90318). From the flow the round routed
       clean in 115 min on four threads and moved 0.71% of the instances by at most 136.8 um. It
       read slow setup -1.689 ns and 361 slew pins against -2.268 ns and 555 (eco_old_routes,
       flow extraction). Sizing first for setup moved the worst endpoint but not TNS and tore 360
       more nets, and a slew repair by sizing alone could not be measured, so neither is in the
       flow. The untouched neighbours that the router takes up remain: 158 grew by more than
       50 um, and ``_07255_`` (91 to 635 um) sets the worst path.
     - open
     - eco_saved_guides, eco_saved_guides_detoured, eco_held_saved_guides, the eco_trial runs,
       eco_old_routes (runs record *ECO revision dcu_eco on route_new_core*)
   * - D13
     - The tree stage ran no design repair after its setup repair. Moving each clock gate to its
       registers stretched its enable and scan-enable nets (``net37603`` from 43 to 1,351 um), and
       the tree stage of int_released ended with 91 pins over 0.9 ns and 461 over 0.6 ns at slow.
     - serious
     - The tree stage repairs slew, capacitance and fan-out after its setup repair with the
       placement's 33% margin and the scan nets lifted from case analysis, and stops if a tree
       cell or clock net changes (723c3d3). Pins over 0.9 ns went from 91 to 0 and over 0.6 ns
       from 461 to 34, and slow TNS from -12.6 to -4.6 ns at the same WNS, for 54 buffers. A
       second setup repair by sizing, swaps and cloning follows (148a8c4), and each gate moves
       from its enable's driver toward its registers only as far as the enable's placed slack
       allows (22c230d). The stage then ends at -0.354 ns, TNS -3.271 ns and 27 failing
       endpoints, with a least enable slack of 0.640 ns and the same insertion delay.
     - fixed at the tree, not routed
     - int_released, tree_repair, tree_setup2, gate_stay, gate_slack (runs record *Design repair in the tree stage*)
   * - D14
     - The odd bank's channels have rows only at their spine mouths, so the memory-test buffers
       that the even bank keeps in its west column stood in the odd bank's mouth bands, 93 in
       channel T's band of about 90 sites. Channel T's exits then stood beside the tag and ECC
       rows, and the route stage's global route of int_released read -8.543 ns against
       -0.364 ns at the tree, with 409 nets over three times their half-perimeter.
     - serious
     - The odd bank's memory-test channel buffers stand inside their channels and its roots past
       the spine's partial blockage, exits keep to their channel's height, cells over a macro row
       are placed by their nets' length before the exits are drawn, and no exit is drawn on a
       clock gate's output (b0fe0ef). The global route reads -2.378 ns with 228 such nets, and
       the route stage now stops above 300. The tree stage read -0.776 ns on that placement, for
       a cause not yet found.
     - fixed at global route, tree open
     - bank_mouths, bank_mouths_route (runs record *Placement at the odd bank's spine mouths*), ``scripts/route_detours.tcl``
   * - D15
     - The bank's SEL cone ran from the lookup's line register, which was placed in the south band,
       to the tag compare in channel T and through the way select of 144 bits in all three channels
       back to the north band, crossing the macro rows seven times (``u_lookup1.bank_line_ecc``
       -2.846 ns, ``bank_line_data`` -2.529 ns, 24 to 28 cells, cone audit of int_released). The
       ECC flags at ALN (0.28 ns), the load data behind the line-fill buffer selects (0.81 ns) and
       ``mbist_rdata`` (-0.309 ns) were on the list as well.
     - serious
     - The bank compares against its own copy of the tag and sends both ways' lines and check
       codes north, and the lookup picks the way after its SEL registers with one-hot view
       selects. The pending store match of SEL is registered at RAM, and the memory-test word is
       formed in the north band (5f56b32, 8197603, 4fd5dc6). The SEL cones left the list. The
       load data (0.64 ns, now from the buffer status), the ECC flags (0.90 to 1.35 ns, now from
       ``cfg_ecc_enable``), ``mbist_rdata`` (1.30 to 1.36 ns) and ``u_lookup1.aln_dirty_entry``
       (1.43 ns) are still under the margin.
     - open
     - all bench runs with assertions ``psw_match_ahead`` and ``view_select_onehot``, cone audit
       of run rtl5a
   * - D16
     - The store port's line ran to the entry lines by the arbiter, so ``st_ready`` (-0.867 ns)
       and the queue's join flag (-0.675 ns) took the port's address over that route (cone audit
       of int_released).
     - serious
     - The port compares with copies of the entry lines kept by the store pins, and the entry
       lines load from the copies a cycle later (3d2757c).
     - fixed in the RTL
     - cone audit of run rtl5b, store_load bench run, port outputs of all twelve bench runs
   * - D17
     - ``evict_ready`` reached the arbiter's registered grants and the error counts through 16 to
       20 cells (0.127 to 0.637 ns, cone audit of int_released).
     - serious
     - The ready is the last term of every decision that waits for it, and the eviction's events
       are decoded from the held syndrome as beat 1 leaves (01e826d). The grants left the list.
       ``event_corrected`` is still under the margin.
     - partly fixed in the RTL
     - cone audit of run rtl5b, ecc_errors bench run
   * - D18
     - The load allocation from ``first_bank`` and ``aln_lfb_hit`` fanned out to the state of
       every line-fill buffer (0.644 to 1.41 ns, cone audit of int_released).
     - serious
     - Loads are granted per bank, the free buffers are found from flops, and a buffer that is
       not valid holds the state that an allocation starts from (fb19e58). The release cones from
       ``aln_lfb_hit`` left the list with D19.
     - fixed in the RTL
     - cone audit of run rtl5b, crossing, store_load and miss_backpressure bench runs
   * - D19
     - After D15 to D18 the line-fill buffers' byte valids reached the ALN status, the response
       data and the fill-ready choice (``ld1_rsp_data`` -3.750 ns, ``taken_before_load0``
       -1.47 to -0.90 ns), the head valid's store-port flop started the free-buffer choice
       (``line_bank_equal`` -0.382 ns), and the aligner's ``first_bank`` and ``aln_lfb_hit`` started
       the allocation (scratch placements of the merged RTL, since the flow's own diverged, D20).
     - serious
     - A full flag per buffer (f8894d9), the error counts formed with and without the eviction's
       event (0c8cec8), the crossing's lookahead and copies of the allocation's bank and the
       buffer hits (f2a69d5), the allocation for both values of the reservation request (c62f626),
       each buffer's shortfall registered at SEL (301b95d) and the banks read registered apart
       from ``aln_addr`` (bfce7be). On the same scratch placement flow the list fell from 1,485
       endpoints in 143 cones (worst -3.750 ns, rtl5c_base) to 752 in 106 (worst -0.473 ns,
       rtl5c_final), and the flow's own audit of int5_final lists 853 in 98 (worst -0.631 ns).
       ``event_corrected`` from ``evict_ready`` (-0.458 ns) was left here and is taken on in D22,
       in the same cycle. This part was reviewed after it was built (R16 onward).
     - partly fixed in the RTL
     - assertions ``full_flag``, ``alloc_bank_copy``, ``lfb_any_copy``, ``lfb_hit_onehot``,
       ``short_registered``, ``needs_copy``; port outputs of all twelve bench runs unchanged;
       audit of run int5_final
   * - D20
     - Global placement of the fifth change's RTL diverged (GPL-0305) after some 2,600 iterations.
       The bank fences' regions stall at an overflow of 0.115 to 0.125 once the rest reaches the
       default target of 0.1, and their density penalty then grows without bound.
     - serious
     - Global placement stops at an overflow of 0.15 (13870c2). The cells then left over the macro
       rows are moved as before.
     - fixed
     - int5_diverged, int5_overflow
   * - D21
     - The first global route of int5_overflow read -1.568 ns, TNS -27.4 ns and fast hold
       -0.734 ns, against +0.050 ns at the tree, from single nets of 3.5 to 4.3 mm at bank 0's
       spine edge, which the detour check passed with 156 nets. The 45% spine strips held no cell
       after legalizing, so 1,282 and 1,009 cells stood within 40 um of the banks and overflowed
       the edge columns, and the odd bank's memory-test nets made 3,553 of the 3,953 vertical
       overflow at its edge.
     - serious
     - The spine's first 40 um beside the macro rows are kept free of cells (659fff1), and the odd
       bank's memory-test channel buffers stand in the spine (b393bc0). The first global route then
       reads -0.264 ns, TNS -1.5 ns and fast hold -0.354 ns, with 20 mm of detour against 173 mm.
       The detour check also fails on a net over five times its half-perimeter and 1.5 mm long and
       on a region over 40 mm (140fd58), and it still fails that placement on one net through bank
       0's channel T mouth.
     - open
     - keepout, roots (runs record *North-south routing through the spine*)
   * - D22
     - The cone audit of int5_final listed 853 endpoints under 1.5 ns in 98 cones, worst -0.631 ns.
       The load view's selects sat in the south band with the view, drove 128 bits each (0.9 ns at
       the flop and three buffers, 1.99 ns to the AND-OR) and started the ECC flags through the
       decoder (``u_load1.out_repair_bank`` -0.631 ns, ``ld0_rsp_data`` -0.627 ns,
       ``ld1_rsp_data`` -0.445 ns). ``evict_ready`` reached the event counts and the arbiter's
       grants (-0.462 and -0.291 ns), the fill beat the shortfall flops (-0.070 ns) and the clear
       command the counters' add (-0.010 ns).
     - serious
     - The victim line takes its own way select (8a77a28), each quarter of the line has its own
       copy of the view selects (d05ca5a), both ways are decoded before the select (296e516), the
       eviction's events are registered apart and the counters take the increment and the clear
       last (66396de, 4a4f46b), the grants are registered for both values of the ready (ab8894c),
       the beat is the shortfall's last term (1df620a), and the LRU's fill set and the fill request
       register follow (a369a56, 46e2d62). In run rtl6_final the list is 790 endpoints in 104
       cones, worst -0.275 ns. The event counts and the snapshot left it (the eviction's new event
       flops read 0.867 ns from ``evict_ready``), the ECC flags are at 1.34 ns and more, the
       shortfall at 1.14 ns, ``ld0_rsp_data`` at -0.017 ns and ``ld1_rsp_data`` at 0.149 ns.
       ``taken_before_load0`` reads -0.275 ns on the store grant's round trip to the store queue.
       The first placement of the same RTL but the parity counter (rtl6_first) read 974 endpoints
       in 135 cones, worst -0.151 ns, with ``ld1_rsp_data`` at -0.151 ns, ``ld0_rsp_data`` at
       0.131 ns and ``taken_before_load0`` at 0.190 ns.
     - partly fixed in the RTL
     - assertions ``victim_view_equal``, ``view_select_copies``, ``view_array_ways``,
       ``fill_set_decoded``; the ecc_errors sweep of single errors and the miss_backpressure fill
       replacements; port outputs of all twelve bench runs unchanged under the old RTL's recorded
       inputs; audits of rtl6_first and rtl6_final (runs record *The sixth RTL change*)
   * - D23
     - On the global routes of int5_final, fast hold read -0.674 ns before the route stage's
       repair against +0.025 ns at the tree, on 137 ``store_miss_data`` flops. The store pipe's
       stage 3 gate tree, grouped by location, put a buf_16 in channel T over the even bank, whose
       net the router took up the west column (3,118 um for 2,115 um of half-perimeter, 0.431 ns
       against 0.208 ns).
     - serious
     - A gate tree that needs a third level keeps each group above the leaves in one region, with
       the region buffers on the spine (a4e0cb1). The store pipe trees read within 0.05 ns of their
       global routes, and fast hold after the stage's repair is +0.017 ns.
     - fixed at global route
     - cts18_tree, cts18_route_plain (runs record *Clock nets on the global routes*)
   * - D24
     - The global router gives clock nets no precedence. On the tree of a4e0cb1 its first pass
       overflows all 15 gcell rows of bank 0's channel T mouth (capacity 27, usage 28 to 32), and
       rip-up moves the channel T clock branch, whose only east-west layer is Metal5, round the tag
       row (2,189 to 3,305 um for 1,393 um of half-perimeter, up to 0.895 ns against 0.090 ns). The
       unrepaired routes read -0.498 ns and fast hold -0.203 ns, and the detour check failed.
     - serious
     - The route stage routes the clock nets above the leaves first, on a grid that holds only
       them, and the other nets round them (8606a97). Every clock net reads within 0.05 ns of its
       estimate, the check passes, and the unrepaired routes read -0.021 ns and -0.036 ns.
     - fixed at global route
     - cts18_route_clocks_first, cts18_detail_global_clocks_first (runs record *Clock nets on the global routes*)
   * - D25
     - In the audit of rtl6_final the store grant left the arbiter's ``store_takes`` flop in the spine
       (y 900 um), reached the store queue in the north band (y 1420 um) at 1.5 ns, picked the next
       head's set there and came back at 4.7 ns for the set compares and the priority
       (``taken_before_load0`` -0.275 ns over 22 cells, ``store_takes`` 0.079 and 0.088 ns).
       ``st_ready`` and the store queue's gate enables (0.273 and 0.363 ns) ran from the queue's valid
       bits down to the control unit's drain condition and back, because the ports' enable was formed
       from the whole next state. ``mbist_rdata`` (0.330 ns) spent 1.6 ns on a capture select from the
       west column to the far end of channel A.
     - serious
     - The store request and reservation are given as they stand without a grant, and the arbiter's
       grant flops drop the request after a grant (9fdd7b8). The ports' enable and the next
       initialization are decoded from the control state without the drain arms (5b5814f). The
       data-word capture selects have a copy for bits 63:32 (7029918). ``u_lru.held_valid`` (0.488
       ns, 11 of its 18 cells buffers) was left without an RTL change. In run rtl6b_final the list is
       1,036 endpoints in 93 cones, worst -0.097 ns (``ld1_rsp_data``), and none of these endpoints is
       listed from the start points above. ``taken_before_load0`` reads 0.348 ns and ``store_takes``
       0.602 and 0.790 ns, all from ``u_lookup1.aln_way`` through the fill path's CHECK request (R23).
       ``st_ready`` reads 0.108 ns and the gate enables 1.138 ns from the store port, ``mbist_rdata``
       1.350 ns from the port's own capture flop and ``u_lru.held_valid`` 1.049 ns. Cones whose RTL
       did not change moved with the placement by up to 1.3 ns, among them the store port's line
       compare (``join_from`` from ``st_addr``, 1.224 to -0.041 ns, with the compare copies about
       370 um from the pin) and the buffers' shortfall and line from ``u_fill.retired`` (1.179 to
       0.180 ns and 0.920 to 0.206 ns). The RTL was committed before the review of its plan came in
       (R23 to R26).
     - partly fixed in the RTL
     - assertions ``granted_reserved``, ``next_decode``, ``capture_copy``; yosys equivalence of the
       control unit; port outputs of all twelve bench runs unchanged under the recorded inputs of
       25953b2 and 83de4b4; audits of rtl6_final and rtl6b_final (runs record *The sixth RTL change*)
   * - D26
     - On the frozen RTL's placement the route stage's detour check fails on 3 to 5 nets. Nothing
       crosses a macro row, so every net between the west column and the spine runs along one of
       the even bank's channels, and the odd bank has only the empty east column beyond it. Repair
       and placement buffers of nets that only pass over the even bank were dropped into its
       nearest channel, often with no exit, and 47 exits fed channel T from its spine mouth on
       behalf of cells in channels A and B. The mouth carried 440 nets against 300 to 316 at the
       odd bank's.
     - serious
     - Cells over the macros are placed by their routed box through the nearer mouth, loads that a
       buffer outside a channel fed from inside it go back onto their driver, and each repair is
       followed by the move off the rows and the split at the mouths (16a5f2e). The first global
       route reads +0.081 ns against -0.543 ns, and one net over five times its half-perimeter is
       left (``u_lookup0.way_check[8]``), so the check still fails.
     - open
     - det19_base, det19_a to det19_e (runs record *The even bank's channel T mouth*)
   * - D27
     - The detailed route of the new line converges far more slowly than release 1.0's: 66,657
       markers after iteration 0 on the fifth change's line, 75,000 on the frozen RTL's and
       73,337 with the placement of D26, against 53,963. Two thirds lie in the spine, nearly all
       Metal2 shorts and spacing, densest at channel T's height. The spine's north-south guides grew
       from 1,883 to 2,280 mm, 193 mm of it both ways' lines from the banks to the lookups.
     - serious
     - None kept. A Metal2 reserve of 0.5 in the spine overflowed and read -4.3 ns, a placement
       density of 0.45 diverged, and cell padding added 15% of global route and doubled the
       first-pass overflow. The demand itself must come down, in the RTL's north-south lines or
       the placement of the logic that meets at channel T's height.
     - open
     - int5_markers, rtl6b_tree, det19_a_markers, spine_metal2, density_45, padding_1, padding_2
       (runs record *Where the detailed route crowds*)
   * - D28
     - In eco_old_routes, 157 of the 158 untouched nets that grew by more than 50 um (38.4 mm) had
       lost their wires in the ECO round's own route step, 147 at markers and 10 to diodes, and
       were detoured on a global route among the kept wires (``_07255_`` from 91 to 635 um on the
       worst path).
     - serious
     - Such nets are routed again on guides from their own wires, one gcell wider on each side,
       and get a global route only when a marker names them again (b0d54d8). In eco_own_routes
       114 untouched nets (23.6 mm) grew by more than 50 um, ``_07255_`` kept its 92 um, and the
       flow's extraction reads -1.190 ns and 289 pins over 0.6 ns at slow against -1.689 ns and
       361, with the base's own address-overlap path now the worst. The sign-off command's slack
       group reads -1.075 ns (106 endpoints) against -2.159 ns for release 1.0's ECO revision. The
       route took 206 minutes against 115.
     - fixed in the flow, setup open
     - eco_own_routes (runs record *ECO revision dcu_eco on route_new_core*, section Untouched nets on their own routes)
   * - D29
     - On det19_a's global route the spine's Metal4 at channel T's height is full (79 to 102 long
       north-south guides per 50 um of width, against 104 tracks), while the 60 um east column
       beside the odd bank holds 8 such guides at that height and about 22 long east-west guides
       over the whole stack. Of the spine's markers after iteration 1, 675 of 13,130 involve a
       supply net and the rest are signal wiring.
     - serious
     - The odd bank ends at the core's east edge and the spine grows from 554.72 to 614.72 um
       (0dadd27). Run east_flush: placed wirelength 5.53 m against 5.78 m, the detour check passes,
       the first global route is 7.36 m against 7.86 m and reads +0.032 ns and fast hold +0.044 ns
       after the stage's repair, and the detailed router leaves 65,038 and 46,673 markers after
       iterations 0 and 1 against 73,337 and 55,129. From iteration 3 on it falls more slowly than the
       fifth change's route (7,327 against 3,874 after iteration 8), with 76% of the markers in the
       spine at channel T's height, where the lookups' logic and the east-west lines of both
       channel T mouths cross the full north-south tracks. A partial blockage of 80% over the
       spine from die y 640 to 860 um during global placement only (7098599) brings the band from
       56% to 47% cell area after the tree for 0.30 ns of placed slack. Run band_flow left 5,665,
       2,330 and 523 markers after iterations 4, 8 and 14 (east_flush 11,304 and 7,327 after 4
       and 8), 382 of the last in two 50 um tiles at the spine's centre, where the tag macros'
       write selects stand. Its route stage had not ended at landing.
     - open
     - east_flush, band_flow (runs record *The spine takes the east column*)

The planned RTL changes of D3 to D6 were reviewed before they were built by engineers who had no
part in them, from the requirements, the specification and the plan, and the load-pipeline
changes made while building were reviewed again. The planned changes of D15 to D18 were reviewed
in the same way (R8 to R10 and R12 to R15), and R11 comes from a trial placement of the reviewed
RTL. The third part (D19) was reviewed after it was built, by the same rules and with a
side-by-side simulation of the old and new RTL on random traffic (232 runs, 36.8 million cycles,
no difference at the outputs), which gave R16 and R17 and no fault of function. The planned
sixth change (D22) was reviewed before it was built in the same way, with yosys miters of its ECC
class, event count, counter, request and shortfall logic against the old logic, and gave R18 to R22.
The plan of its second round (D25) was reviewed in the same way, but the review came in only after
the RTL had been committed, because none had come back an hour after the plan was written. The
review built its own reading of the plan, replayed the twelve runs' recorded inputs into it with no
difference at the ports, proved the control unit equal with yosys, and listed the arbiter's
endpoints and ``mbist_rdata`` for every start point on rtl6_final's placement. It found no fault of
function and gave R23 to R26, whose state below is that of the RTL as committed. The floorplan
change of D29 was reviewed after its trial had run, in the same way, from the requirements, the
specification and the flow scripts, with the trial's databases read, and gave R27 to R32. Each
working of cases that showed a fault is a row below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A store merging into the tail entry would carry the store port's 28-bit line compare into
       a registered gate enable, against the 4.04 ns store-port budget.
     - medium
     - The enable flop is loaded without the line compare, and the entry's port write is
       qualified by ``st_ready``, so an extra opening only reloads the entry (7176090).
     - module proof; store_load bench run
   * - R2
     - A crossing load from an odd line took the even index through the crossing's 5-bit add from
       ``ld_size`` (-0.728 ns against the 3.74 ns load-port budget).
     - medium
     - The even index is ``addr[12:5] + addr[4]`` in REQ, without the crossing (2d430d6).
     - crossing bench run; cone audit
   * - R3
     - The first form of the even line's add in REQ was synthesized as a ripple chain from the
       port (-2.554 ns), since synthesis does not see the port's input delay.
     - medium
     - Carry-free next-line match and a grouped tag carry (2d430d6).
     - cone audit; directed crossing cases from lines 28'hFFFFFFF and 28'h0001FFF
   * - R4
     - Event sums formed after the event registers put an 8-level sum in series with the error
       counters' add.
     - medium
     - Counts registered again, with the store's and the eviction's late events added last
       (56fa5bb). The sixth change adds the eviction's events after the registers, and that sum only
       picks among sums that each counter forms from its count alone, ahead of the clear, so it is
       not in series with the add (D22).
     - ecc_errors bench run; cone audit
   * - R5
     - A fill read granted in its first READ cycle carries a way register not yet loaded with the
       LRU bit.
     - medium
     - The bank takes a fill's way from the fill path at SEL; assertion ``engine_lru_in_read``.
     - all bench runs with the assertion
   * - R6
     - The LRU's hit update and the fill's read each move by a cycle and are exact only as a pair;
       duplicate registers are kept apart only by their enable or reset.
     - low
     - One commit (b8e7ecb); the specification states both moves and names the duplicates.
     - comparison of the old and new LRU reads over all runs
   * - R7
     - The specification's next-line rule, read literally, matched a crossing load from line
       28'h0000007 with a store to line 0, or else excluded the wrap.
     - low
     - The text states the rule as the RTL makes it.
     - text
   * - R8
     - The planned syndrome per way, finished in the bank, would bring the codes of channels A
       and B to channel T before they go north: about 5.7 ns at SEL, slack about 0.8 ns, and 32
       more nets per bank through channel T's mouth.
     - medium
     - The bank sends each word's code from its own channel and the raw check bits from channel
       T, and the lookup XORs them in front of its SEL registers (8197603).
     - cone audit of run rtl5a, ecc_errors bench run
   * - R9
     - A capture select registered in the bank still fanned out along the 784 um channel, and the
       word still passed from channel B to T, which left ``mbist_rdata`` at about 5.6 ns, slack
       about 1.0 ns.
     - medium
     - The read word is formed in the lookup from the functional nets, with the selects
       registered there. The banks' own test words go, 176 nets per bank (4fd5dc6).
     - cone audit of run rtl5a (1.30 to 1.36 ns, still under the margin), mbist bench run
   * - R10
     - Two planned view selects had the input and reset of other flops (the merge match of
       ``aln_psw``, and way 1's check select of its view select), so synthesis would merge them.
     - low
     - The existing flops are used by name.
     - text of 8197603
   * - R11
     - The placed view of the reviewed RTL was pulled into the south band, because the fill
       path's victim line reads the same view, and ``ld*_rsp_data`` stayed at 0.81 ns (trial
       placement of the reviewed RTL).
     - medium
     - The victim line takes its own way select in each lookup, and the view serves only the north
       band (8a77a28, D22). Global placement of runs rtl6_first and rtl6_final still put the high
       words' view beside the line-fill buffers' data in the south band, so the view climbs to the
       aligners.
     - audits of rtl6_first and rtl6_final
   * - R12
     - A crossing load whose first line hits and whose second line misses must give the lowest
       free buffer the missed line's bank. The plan took the bank of the load's first line, so
       the buffer would have fetched the line that hit and never the one that missed.
     - high
     - The first granted line's bank is that of the load's first requesting line, and assertion
       ``load_line_requested`` holds it.
     - crossing bench run (68 such grants), port outputs unchanged
   * - R13
     - With only the compare moved, the entry line flops still loaded ``st_addr`` over the route
       to the spine.
     - medium
     - The entry lines load from the copies a cycle later, and the lookup request reads the copy.
     - cone audit of run rtl5b
   * - R14
     - Module equivalence cannot show the store queue and victim changes, whose new state equals
       the old only on reachable states.
     - low
     - The copies' invariants are bench assertions, and yosys equivalence is kept for
       ``dcu_events`` and ``dcu_engine``.
     - all bench runs
   * - R15
     - The plan said that a store cannot be granted in the join cycle, which is the usual case
       for back-to-back stores to one line.
     - low
     - The text is corrected and the grant term kept.
     - store_load bench run (3 grants in a join cycle)
   * - R16
     - The third part of the fifth change moved the comment on the registered lines and bank
       choices of the load pipeline onto its new assertion block, 14 lines from the register.
     - low
     - The comment stands above the register again (f3fa21e).
     - reading the file
   * - R17
     - The specification and row D19 cited run int5_final before it had a row in the runs list.
     - low
     - The run has its row and its record (runs record *The fifth RTL change on the integration line*).
     - ``runs/runs.csv``
   * - R18
     - The specification's sentences on the zero syndrome of unselected words, one select per view
       source and the eviction's event picked at the register, and rows D19, R4 and R11, no longer
       described the RTL after the sixth change.
     - low
     - The sections Load pipeline, Errors and RTL freeze and the rows are rewritten, with the 30 view
       select copies (36 with three buffers) and the victim way among the registers kept apart.
     - text
   * - R19
     - The counter form with precomputed sums costs about 350 cells (247 to 600 for the error log
       alone), not about 100, and the new decoders are about 36 cells each.
     - low
     - The cost is stated from ``make synth`` for the whole change (+861 cells). The precomputed
       sums stay, since the eviction's event is added after the event registers, and the parity
       count takes the same form so that the three counters use one function (4a4f46b).
     - make synth; coverage run of 83de4b4, whose RTL is that of 4a4f46b
   * - R20
     - With the eviction's event tied to 0 in ``late_count`` its arm would never be taken, and a
       changed text of ``saturated_count = (total > 3'd3)`` would leave the dcu_events coverage
       exclusion matching nothing.
     - low
     - The lookups' count is registered with ``saturated_count``, the eviction is added with it
       after the registers, ``late_count`` is gone and the function's text is kept.
     - coverage run of 83de4b4 (the exclusion matches 2 points)
   * - R21
     - View select copies on the gated clock with a reset would be read only after an access
       reloads them, so their reset could reach no output and a mutant on it could not be caught.
     - low
     - The copies differ by clock, gated clock and enable, and carry no reset.
     - mutation run of 83de4b4
   * - R22
     - The plan named further cones (``lfb_line`` from ``aln_hit``, the entry gate enable from
       ``init_active``, the load port paths, ``ld1_rsp_status``) without registers or cycles.
     - low
     - None of them was changed. Each waits for a plan of its own and a review.
     - text
   * - R23
     - The second round's store request leaves the endpoints it takes with start points that it
       does not touch and that the audit does not show, since the audit names only the worst start
       point of each endpoint. On rtl6_final's placement the fill path's lock reached
       ``taken_before_load0`` and the store grant flops from ``u_fill.retired`` at 0.192 to 0.424 ns
       (the fill pick, the ``fill_line`` AND-OR in the south band, back up to ``lock_next_index`` and
       the queue's lock compare), and the fill path's CHECK request reached ``taken_before_load0``
       from ``u_lookup1.aln_way`` at 0.460 ns.
     - medium
     - Open. Neither the lock leg nor the CHECK leg was changed in the RTL. The cures named are a
       lock compare per buffer with the fill pick after the compares, and the arbiter's outcomes
       registered for both values of the CHECK write decision. Each needs a plan and a review. In
       rtl6b_final ``taken_before_load0`` reads 0.348 ns and the store grant flops 0.602 and 0.790
       ns, each from ``u_lookup1.aln_way``, so no other start point reads less there. The lock leg
       was not read on its own.
     - cone audit of rtl6b_final
   * - R24
     - The capture select copy for bits 63:32 does not take the critical loads of
       ``capture_select[0]``. On rtl6_final's placement the ANDs of bits 63:32 sat in the spine at
       1.188 to 3.785 ns of slack, while the five worst endpoints (bits 26, 16, 15, 29 and 8, 0.330
       to 1.132 ns) are in bits 31:0, whose ANDs sit in channel A and the spine on the original
       register. The gather through channel T and the 1.27 ns from the spine to the west-edge flops
       cost more than the select.
     - medium
     - Not answered in the RTL, which was committed before the review came in. The cone
       ``mbist_rdata`` from ``capture_select`` is not listed in rtl6b_final, whose worst
       ``mbist_rdata`` path is 1.350 ns from ``u_mbist_port.read_captured``, and by the review's
       reading the gain comes from the placement and not from the copy. Where the low-half ANDs
       stand in rtl6b_final was not read. The copy is exact and costs 8 flops, so it stays.
     - cone audit of rtl6b_final; mbist bench run with ``capture_copy``
   * - R25
     - The plan put the grant of a store accepted in the grant cycle of a lone entry at *s+3*. It is
       *s+2* on the old and the new RTL, as for a store into an empty queue.
     - low
     - Fixed in the text. No RTL or test was written from *s+3*, and the specification, section
       Arbitration, gives *s+2*, later when the set is blocked or no buffer is free.
     - the review's replay of the twelve runs' recorded inputs (206 such accepts); text
   * - R26
     - The plan gave no text for the documents that the second round leaves incomplete: the
       memory test's seven capture selects, the RTL freeze list of registers kept apart, the store
       request rule and the design review rows. The queue's stage input would keep the RAM stage,
       which the queue no longer reads.
     - low
     - Fixed. The specification's sections Arbitration, Memory test and scan and RTL freeze and row
       D25 give the text. The stage input was narrowed to SEL, ALN and MRG in 9fdd7b8, so the queue
       reads every element of it, and lint gives the 28 warnings of 83de4b4.
     - text; ``verilator --lint-only``
   * - R27
     - With the odd bank at the core's edge, its channels' east exit mouth lies 9.68 um outside the
       core, and no blockage closes it. A channel net whose source and loads average east of the
       bank's middle would pick it, find no row there and stop the place stage (FLW 31).
     - high
     - An exit mouth outside the core is closed (0dadd27). In east_flush all 120 exits of the odd
       bank stood at its spine mouth, so the fix does not change that placement.
     - code; exits of east_flush's placed database
   * - R28
     - Placement's routed box still lets an odd-bank channel net leave by the east end, where no
       wire can turn, and so judges cells over the odd bank's east half up to about 1.3 mm short on
       such nets when it moves them off the macro rows.
     - medium
     - An odd-bank channel net leaves by the spine mouth in the routed box (32c7084).
     - east_flush_exits (placed +0.335 ns against +0.120 ns, runs record *The spine takes the east column*)
   * - R29
     - The half-density strips at the odd bank's channel ends now stand against the core edge, where
       no net turns, and keep about 2,700 um² of channel rows empty each.
     - medium
     - The strips stand at the even bank's two mouths and the odd bank's spine mouth only (32c7084).
     - east_flush_exits
   * - R30
     - The floorplan's loop that removed the east column's row pieces now removes nothing, while its
       blockage, 0.32 um wide after the move, must stay: without it a cell on a row's last site would
       lie in no region of the region count and in the detour check's east column.
     - medium
     - The loop is gone and the blockage stays with its reason (0dadd27). The floorplan database
       is the same as east_flush's (DEF compared).
     - DEF comparison
   * - R31
     - The marker script placed markers by the old columns, so the spine beside the odd bank, which
       the move is meant to relieve, was counted as the odd bank.
     - medium
     - The odd bank's west edge is an option of the script, by default that of the new floorplan
       (0dadd27).
     - ``make route-markers`` on east_flush's reports
   * - R32
     - The specification, the integration notes and the pin order still placed ``clk`` on the spine's
       centre line and described the east column, and no row or record covered the move.
     - low
     - Text fixed (0dadd27), with ``clk`` 29.6 um west of the new centre line, where the pins stay.
       The detour check keeps an east column region, which is now the 0.32 um strip. The README's
       picture is still release 1.0's routed layout, with the column.
     - text

Data faults in legal traffic
----------------------------

Two faults of the frozen RTL of 7029918 gave the core wrong data in legal traffic, and neither was
reached by the bench. Both are mended in the RTL (specification, *RTL freeze*, seventh change).

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - Store merged in the keep cycle
     - Both ways locked or allocation off, a load miss of line L, and a store to L whose MRG cycle is
       the cycle in which the fill path keeps the full buffer (accepted lat+3 cycles after the load
       for a bus latency lat). The write-back flag read the stored-bytes and kept flags from before
       that cycle, so it stayed 0. A load hit released the buffer, no eviction of L came, and the
       store was lost.
     - serious
     - The flag is set from this cycle's merge and keep, and no kept buffer is released in a merge
       cycle (f9e9b18).
     - bench ``miss_backpressure``, case ``kept_store`` (failed 20 of 20 keep-cycle spacings before
       the mend)
   * - Poison on the pending store write
     - ECC check on, line P dirty with word 0 poisoned, a store to byte 8 of P, and a load of word 0
       accepted 3 to 5 cycles later. The load took its line from the pending store write, whose
       poison lived only in its check bits, which no load decodes, and returned hit with error 0 and
       no count.
     - serious
     - The pending store write carries a poison bit per word into the bypass register, the way 0 line
       register at SEL and the merge-stage line at ALN, and those bits join the uncorrectable class
       (0d0df8f).
     - bench ``ecc_errors``, case ``poison_store_write`` (failed 12 of 12 such loads before the
       mend)
