Cuyuni-DCU specification
========================

Cuyuni-DCU is the L1 data cache of the core. It holds 16 KB in two ways of 16-byte lines, is
write-back and write-allocate, and is split into an even and an odd bank by address bit 4, with 256
sets per bank. The core issues two loads and one store per cycle. Two loads that use different banks
both complete, and a load of up to 16 bytes that crosses a line reads both banks in the same access and
is never split. The block is hardened flat in IHP SG13G2 at 140 MHz, with 14 SRAM macros and about
37,100 standard cells.

What is seen at the ports and in the ring's registers, cycle by cycle, is given in the note
*Cuyuni-DCU interface*. This note gives the design behind it, the floorplan and the clocking. Where a
rule is stated in the interface note we do not repeat its numbers here.


Organization
------------

The address splits into a 19-bit tag (``addr[31:13]``), the set index (``addr[12:5]``), the bank
(``addr[4]``) and the byte offset (``addr[3:0]``). Every macro sits behind a wrapper module
(``sram_tag``, ``sram_data``, ``sram_ecc``) that also carries its BIST pins.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - use
     - macro
     - per bank
     - size (um)
   * - tags of both ways
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1
     - 596.48 x 118.78
   * - data, way 0 and 1, bytes 0-7 and 8-15
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 x 118.78
   * - SEC-DED bits, way 0 and 1
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2
     - 236.8 x 118.78

* A tag word holds both ways' entries of one set. An entry is the tag, a valid bit, a dirty bit and
  three parity bits over seven bits each. A write to one way uses the bit mask, so the other way is
  never rewritten.
* Each 64-bit half line has 8 check bits of a (72,64) SEC-DED code with odd-weight (Hsiao) columns. The
  ECC macro of a way keeps the low word's bits in [7:0] and the high word's in [15:8].
* LRU is one flop per set and bank (512 flops). The way lock from the register ring takes a locked way
  out of replacement.
* The number of line-fill buffers is the parameter ``LFB_COUNT``, 2 by default. It may be 2 or 3,
  chosen after trial synthesis to bring the cell count nearest 30,000. One buffer is not enough,
  because a crossing load whose two lines are both kept needs two buffers to complete. Trial synthesis
  gave about 33,900 cells with 2 buffers and 36,900 with 3, the 14 macros included, so ``LFB_COUNT``
  is 2.


Load pipeline
-------------

Every request port is registered at the boundary. A load accepted in cycle *t* returns its data in
cycle *t+5* and its replay and error flags in *t+6*.

=======  ======  ===================================================================================
cycle    stage   work
=======  ======  ===================================================================================
*t*      REQ     ports into the request registers, crossing detect, banks needed, end offset, even
                 bank's index and the carry groups of its tag
*t+1*    ARB     even bank's line, bank routing, fixed priority, macro address and enables, line and
                 byte terms of the older store overlap
*t+2*    RAM     macro access, both ways read, DOUT captured in flops at the macro pins, tag copied
                 into the bank, line-fill buffer, pending store write and merge stage compare, older
                 store overlap combined
*t+3*    SEL     tag compare and parity against the bank's copy of the tag, hit or miss, way chosen,
                 LRU update decided (written in the next cycle), both ways' lines and syndromes
                 registered near the aligners with one-hot view selects
*t+4*    ALN     per load, status and line-fill buffer allocation, the view (pending store line,
                 line-fill buffer line or the chosen way) as one AND-OR, rotate the 32-byte window,
                 zero the bytes past the size, ECC class of both ways from the registered syndromes
*t+5*    OUT     data and status on the ports from flops
*t+6*            replay and error flags
=======  ======  ===================================================================================

* A crossing load needs both banks. When it starts on an odd line, the even bank reads the next line,
  whose address is the line address plus one with the carry into the set index and the tag. A crossing
  load that does not get both banks is retried as a whole and takes neither bank.
* The even bank's index is formed in REQ as ``addr[12:5]`` plus ``addr[4]``, without waiting for the
  crossing. A load that starts on an odd line and does not cross therefore gets an even index one
  above its set. No access uses it, because such a load does not ask for the even bank.
* REQ also registers the index's carry out and, for each group of four tag bits, whether the group is
  all ones. ARB finishes the even line's tag from these, so neither stage holds a 28-bit add. The odd
  bank's line is always ``addr[31:5]`` with bit 4 set and needs no adder.
* From RAM to ALN each load compares its lines with the pending store write in every cycle and keeps the
  newest matching line. ALN substitutes it, so the load sees every store written after its own bank
  read.
* A load returns retry when it loses arbitration, when it overlaps a store accepted before it that has
  not reached the pending store write by its ALN, when its line-fill buffer lacks bytes it needs, or
  when it misses and finds too few free buffers. A miss allocates a buffer and returns miss. The core
  reissues both after ``ld_wake`` or a fixed delay.
* The overlap with older stores is judged at ARB against the two store queue entries that were not
  written at the last edge and the store lookup in RAM. Later stores reach the pending store write in
  time for the load's ALN. For each of these three stores and each bank, ARB registers a line match and
  a byte overlap term, which RAM combines into one flag carried to ALN. Both terms of a store are taken
  in the same cycle, so a store that moves on at that edge (granted, folded into the head entry, or
  passed from RAM to SEL) is judged by one state. Nothing is read from the stores in RAM.
* The line match does not wait for the even line's carry. For the even bank's next line, a store's
  ``line[27:1]`` must follow ``addr[31:5]``: the bits in which the two differ form a run from bit 0 up,
  and inside the run the store's line holds zeros below the run's top bit and a one at its top. A run
  over all 27 bits may end in either value, which gives the wrap from all ones to zero that the add
  makes. This needs no carry.
* Each bank copies the lookup's tag into a register of its own at the end of RAM, so the compare
  starts from flops in channel T beside the tag captures. The bank returns the hit, the chosen way
  and that way's dirty bit, and it selects no line. Both ways' lines go from the capture flops to the
  lookup unchanged, and the lookup picks one after its SEL registers. The bank stays a module
  through mapping, so synthesis does not merge the tag copy with the lookup's line register.
* The pending store write of a cycle is the merge stage's store of the cycle before. The lookup
  therefore compares the merge stage's line with its own at RAM and registers the result as the SEL
  stage's pending store match. A pending store line found at SEL is registered in place of way 0.
* Each word's check code is formed beside its captures in channel A or B. The lookup XORs it with
  the stored check bits from channel T in front of its SEL registers, so ALN starts the error class
  from a syndrome flop. Data at *t+5* is never corrected, and an error in a used word raises replay
  or error in the next cycle.
* At the end of SEL the lookup registers the selects of the view: a store merging into the pending
  store write in that cycle, each line-fill buffer, and each way of the array. The priority (pending
  store, then a buffer, then the array) is settled there, so ALN reads the view as one AND-OR. Each
  select is registered four times, once for each 32-bit quarter of the line, so that no select
  drives all 128 bits.
* Both ways' registered syndromes are decoded at ALN, and the view's way picks the error class
  after the decoders. The class and the store pipeline's syndrome are passed only when the view
  reads a way of the array, which a register of its own records, so a word taken from the pending
  store write or a line-fill buffer is not decoded. The poisoned words of a pending store line join
  the uncorrectable class from flops (see Errors).
* The victim line does not read the view. Each lookup registers the chosen way beside the lines at
  the end of SEL, on the same gated clock, and the victim line takes that way's line and syndrome.
  The view therefore serves only the load pipelines and the store pipeline, all in the north band.
* Each load registers both banks' lines at the end of ALN, with the bank that its repair and its error
  event name. The line for the repair request and the error log is selected from these registers in
  *t+5*, so the ECC result ends in two flops rather than in the selects of two 28-bit lines.
* REQ forms the crossing as the carry out of ``addr[3:0]`` plus the size by lookahead, and the port's
  handshake is the last term of the banks needed.
* The status at ALN reads no line-fill buffer state directly. The lookup registers whether each bank
  hit a buffer, and at the end of SEL the load pipeline registers each buffer's shortfall against the
  bytes the load needs, from the byte valids that the buffers load at that edge. The fill path gives
  those byte valids without the fill beat, together with the halves of the line that the beat makes
  valid, so the beat is the last term of the shortfall. A buffer that a load hits at ALN was live at
  its RAM and is not freed while it is referenced, so these are its byte valids at ALN. The hit then
  picks one shortfall, since a line hits at most one live buffer.
* The banks read and the first line's bank of the allocation request are registered apart from
  ``aln_addr``, whose bank bit drives the aligner's rotation. The allocation's copy is reset and the
  aligner's is not, so synthesis keeps them apart.


Stores
------

A store carries a line address, 16 byte enables and 128 bits of data, so it never crosses a line.
Because ECC covers 64-bit words, a store that does not fill whole words is a read-modify-write.

* Stores wait in a two-entry store queue, so ``st_ready`` can come from a flop and fall a cycle late
  without loss. A store to the line at the queue's tail merges into that entry, so back-to-back stores
  to one line cost one lookup. When the tail entry starts its lookup in the same cycle, the store takes
  a new entry instead, because bytes merged into a leaving entry would miss its lookup.
* The store port's line is compared with copies of the entry lines kept beside the port's pins. A
  copy loads on the ungated clock whenever its entry takes the port. The entry lines themselves drive
  the macro address of both banks, so they load from their copies in the cycle after the store. A
  store is not granted before the cycle after that, and its lookup request reads the copy, so nothing
  reads an entry line in between. The queue's head pointer has a copy without reset for the 172
  selects of the head's line, byte enables and data.
* The store lookup reads the tag and both ways of its bank like a load. The syndromes of the old line
  are registered at the end of SEL with the lines, and the error class is decoded at ALN. The old
  words are then corrected in an added merge stage (MRG) before the new bytes go in, since stores
  have no latency target. New check bits are made there, and the line goes to the one pending store
  write with its set, way and the tag entry that sets the dirty bit. The pending store write is
  written in the next cycle.
* A store lookup is granted only when a line-fill buffer is free and was reserved for it in an
  earlier cycle, so a store miss never waits inside the pipeline. The reservation costs a cycle
  before every lookup. The queue registers whether its head holds a store in the next cycle, as two
  flops for an entry that stays and for the port's new store, and the reservation starts from them,
  since the queue sits in the north band and the buffers in the south band. A store miss merges its
  bytes into the buffer that holds its line, or else into the reserved buffer, and fill beats never
  overwrite stored bytes.
* A store lookup that hits the array, or that matches a buffer other than its reserved one, gives the
  reservation back. The pipeline model returns it at SEL. The RTL returns it at MRG, where the store's
  hit and buffer match are registered. A kept reservation would leak, and after two store hits every
  miss would retry for ever.
* A store thus reaches the array seven cycles after it was accepted when nothing delays it. Its
  stages cycle by cycle, and what a load meets at each distance from it, are given in the interface
  note, sections Store port and Where requests meet.
* A store to a set that an older store holds between RAM and MRG, or that the fill path is working on,
  waits in the queue. Stores to one set are therefore looked up at most once every six cycles.
* A word that fails uncorrectably and that the store does not overwrite whole is never given fresh check
  bits. It is written with the poison pattern (see Errors).


Arbitration
-----------

Each bank grants one access per cycle, at ARB, in this fixed order.

1. Pending store write, which is therefore written in the cycle after it is loaded.
2. Fill path: victim read, fill write, repair, mark, and the memory-test and release walks.
3. Store lookup.
4. Load 0.
5. Load 1.

Loads come last because they alone have a retry path. Load 1 is refused a bank whenever load 0 asks for
it, granted or not, which keeps the grant logic to one level in the one-cycle ARB stage.

The fill path's request for the next cycle waits for the eviction port's ready when its victim read
needs the victim line, and that ready comes from the south edge late in the cycle. The arbiter
therefore works out the registered grants of the fill path and the store lookup, and whether each
bank is taken ahead of load 0, for both values of the ready, and the ready picks at the registers.

The store lookup's request for the next cycle is formed by the store queue and the line-fill buffers
as it stands when no store lookup is granted in the current cycle. The queue gives its head's valid bit
and set hazards, and the buffers give the reservation. A granted lookup has always spent its
reservation, so no request can follow it in the next cycle, and the arbiter drops the request while
one of its own store grant flops is set. The request therefore does not wait for the grant to reach
the store queue in the north band. The grant still goes to the registers of the queue and the
buffers and to the fill path's set hazard of the next cycle, as before. A store accepted in the cycle in which the queue's
lone entry is granted takes the other entry, gets its reservation in the next cycle and is granted at
*s+2* at the earliest, as a store into an empty queue is. An assertion in the line-fill buffers
(``granted_reserved``) holds the rule that a store lookup is granted only with a reservation.

The fill path starts a victim read only when the victim line is empty and no store from RAM to MRG nor
the pending store write is on the same set. From its first request to its last write the fill path
holds a store lookup for that set in the queue, so between the victim read and its fill write no store
lookup or pending store write to that set is granted. The pending store write keeps the first place, so
it can delay a fill write by a cycle.


Fill path
---------

A line-fill buffer holds the line address, 128 data bits with a valid bit per byte, a stored-bytes flag,
a poison bit per 64-bit word and its state. Loads hit a buffer from RAM onward.

* An allocation compares the line again with every buffer, one allocated in the previous cycle
  included, and allocates only when none matches. On a match a load retries and a store merges.
* These compares are made a cycle ahead, against the lines that the next cycle's allocation and store
  merge will see, and registered. For the store's compare, the compare of every source a buffer can
  take its line from (its own line, the store, either bank) is registered with the allocation, and
  the source is picked after the flops, because the allocation settles too late to pick it before.
* Each bank grants one access per cycle, so at ALN each bank holds at most one load line, and the
  grants of load 0 and load 1 are worked out per bank. The lowest free buffer takes the first
  granted line in allocation order and the next free buffer the second, which is always in the other
  bank. Both free buffers are found from flops.
* The store reservation request is the queue's head valid, whose store-port term is registered by the
  port. The load allocation (grants, buffer choice, candidate lines, line compares and request order)
  is worked out for both values of the request, and the request picks one at the end.
* Each buffer registers a full flag with its byte valids, loaded with the AND of their next value,
  and the choice of the next operation reads the flag.
* A buffer that is not valid holds the state that an allocation starts from. Whenever its data gate
  opens it takes the line and byte valids it would be allocated with. Nothing reads a buffer that is
  not valid, so the load grant reaches only the valid bits, the request order and the release.
* ``fill_req`` carries the line address and the buffer number. The request register is worked out for
  both values of ``fill_req_ready``, which picks at the register, as it does for the request order.
  Fill data returns as two 64-bit beats tagged with the buffer number, each with a poison bit. A
  poisoned beat sets the word's poison bit. The bit reads 0 once stores have written every byte of the
  word, whether they came before or after the beat, so a word that stores have written whole is never
  poisoned.
* A fill beat writes only a valid buffer, and only a buffer that is not valid is allocated. The beat's
  byte enables therefore leave out the allocation, which settles late in the cycle, and an assertion in
  the fill path holds the rule.
* Every allocated buffer sends exactly one fill request, also when stores have written all of its bytes
  first. The fill write does not wait for the request transfer, so a buffer that stores have filled can
  be written before its request leaves. It then takes its beats afterwards and drops them.
* When a buffer is full, the fill path takes it in cycle *n-1* and reads the victim set in cycle *n*.
  The set of the buffer's line is registered as it is taken. The LRU also decodes it there into
  one-hot flops, 32 for the bank and the upper four bits of the set and 16 for the lower four, from
  which the fill write later sets the LRU bit of its set. In the next cycle the 16 LRU bits that share
  that bank and low index are registered, and one of them is taken in the cycle after. A hit writes
  the LRU a cycle after its SEL, and a fill write or a tag initialization of the same set in the hit's
  own cycle cancels it, so the bit read is the one that stood when the buffer was taken. The fill path
  holds the bit, and the bank takes it from there at SEL in *n+2*. The tag entries and their parity
  are checked at SEL in *n+2*, and the way is chosen there from the entries read: an invalid
  replaceable way first, else the LRU way, else the other way. A way is replaceable when it is not
  locked, not marked and passes parity, so a marked or failing entry is never chosen. Failing entries
  are marked by the same tag write that installs the new line. With no replaceable way the buffer
  completes without a fill write, after a tag write of its own when an entry needs marking. With both
  ways locked the buffer is kept without a victim read.
* The choice of the next operation takes a full buffer last. Each buffer's line is compared with the
  stores in flight on its own, so a buffer that becomes full selects a finished compare rather than
  an address to compare. At CHECK the decisions to write, to keep the buffer and to load the victim
  line, and the tag write, are worked out for both banks and picked by a copy of the operation's
  bank, which is loaded at SEL.
* The check result is registered at *n+3*, where a valid dirty victim goes to the one victim line, and
  the fill write is granted at *n+4* at the earliest. This is two cycles later than the earliest the
  check allows, and keeps the check, the tag entry and the new check bits off the macro input paths.
  The victim line leaves on the eviction port as two beats with its address and a poison bit each.
* The fill write writes the line with fresh check bits. Poisoned words get the poison pattern. The line
  is written dirty when the buffer holds stored bytes or a poisoned word, so that poison from memory is
  never dropped with a clean line and a load of it is flagged as an error, not replayed.
* After its fill write a buffer matches only loads whose bank read came before that write. For later
  lookups and allocations it does not match, and it only absorbs its remaining beats, which are
  dropped.
* A buffer is freed only when both of its beats have returned, whether it was written or kept. Its
  number goes out with the next fill request, and a late beat would otherwise land in the next owner.
  It is also not freed while a load that matched it is between RAM and ALN, because the other bank
  could allocate it one cycle later and clear the bytes that load is about to take.
* When no way can be replaced, or allocation was off when the buffer was allocated, the full buffer
  completes without a fill write and is kept. It raises ``ld_wake`` and stays hittable. It is released
  when a load that used it returns hit, or when a new miss or store lookup cannot get the buffers it
  needs and the kept one completed at least 64 cycles before. A crossing miss that needs two buffers
  and finds only one free is such a miss, so it releases the kept one. A crossing load with both lines
  kept therefore completes.
* A released buffer goes on matching loads and store lookups until it leaves. It leaves only in a cycle
  with no store lookup in RAM, SEL or MRG. A store that matched the buffer merges into it at MRG, and
  if the buffer had left by then the bytes would go into a free buffer and be lost. A buffer whose stored
  bytes have not reached the victim line also leaves only with the victim line empty and no victim read
  in progress, and its bytes leave through the victim line. If it stopped matching earlier, a load of
  the line would miss and fetch it from memory before those bytes arrive.
* A kept buffer with stored bytes is written back through the victim line and the eviction port when it
  becomes kept, and again after each store that merges into it, rather than when it is released. Memory
  therefore holds its bytes while it is kept, and a release needs no eviction. A write-back waits until
  the buffer's own fill request has been transferred, and a release waits until no write-back of the
  buffer is pending, so a released buffer holds no byte that is not already in the victim line or in
  memory.
* The victim line is shared by the victim read and the write-back of a kept buffer. A victim read holds
  it from cycle *n* to the way decision, and the fill path runs one operation at a time, so a
  write-back never takes it in between.
* A fill waits while the victim line is busy. A fill request for a line is not raised while that line
  is in the victim line or on the eviction port, so it follows beat 1 of the line's eviction. A request
  that is already waiting when its line is evicted stays valid. Only a line that stores have written
  whole can be in the array with its request still waiting, and that request's beats are dropped.

The rules on kept buffers, on freeing and on returning a reservation were found by the protocol models.
The note *Cuyuni-DCU protocol models* gives the failing cases in its Findings section, and what the
models leave out, such as the second bank, crossing loads, ECC and the 64-cycle age.


Errors
------

The code, the poison pattern and the flag rules are given in the interface note, section Errors. The
design points are these.

* The poison pattern is the computed check bits XOR 8'h03. Its syndrome has even weight, so with
  odd-weight columns every data value reads as uncorrectable and the error stays visible to every later
  read.
* Victim data passes an SEC-DED corrector on the way out. Both words are decoded from the held
  syndromes and each beat takes its own word's result. An uncorrectable word is evicted with its poison
  bit set and logged.
* A correctable error seen by a load raises replay, and the line is repaired through the fill path
  (read, correct, evict if dirty, invalidate). An uncorrectable error in a clean line invalidates it. In
  a dirty line it raises the load's error flag and the word stays poisoned.
* Every tag parity error raises the error flag and is logged, whatever the dirty bit reads, and parity is
  checked on every entry, valid or not. The entry is rewritten as valid 0, dirty 1, which lookups miss
  and replacement skips until a ring command clears it. An entry found by a load or store lookup is
  marked by a mark operation of the fill path, which reads the set again and marks what fails in that
  read. Parity is checked again at the victim read, and a failing victim is not evicted but logged.
* One repair and one mark wait at a time, each in a single register. A request that finds its register
  full is dropped, and the next access that sees the same error raises it again. The replay and error
  flags do not depend on it.
* Words taken from the pending store write or a line-fill buffer are not decoded, since they do not
  come from the array. Each carries a poison bit per word instead. A line-fill buffer's bits come from
  its fill beats and flag the load's error alone. The pending store write registers its bits from the
  merge, one for each word written with the poison pattern. They travel with the line into the bypass
  register and into the way 0 line register at the end of SEL, and a load that takes the merging line
  at ALN reads them from the pending store write itself. A load that uses such a word with the ECC
  check enabled is flagged, counted and logged as an uncorrectable error in a dirty line, as it would
  be from the array. The bits join the class at ALN and add nothing to the data select.
* Error events go to saturating counters in ``clk`` with the line address of the first uncorrectable
  error. The eviction's events are counted as beat 1 leaves, from the decodes of both words, since the
  victim line and its syndrome hold until then. They also wait for the eviction port's ready from the
  south edge, so they are registered on their own, at the same edge as the count of the loads and the
  store lookup, and added to that count after the registers. Each counter forms its count plus one,
  two and three from the count alone, the sum of the events picks one of them, and the clear command
  picks last, which leaves the count at the sum of that cycle's events. Neither the sum nor the
  settings crossing is therefore in series with a counter's add. Only the choice of the store lookup
  as the first address is registered, not its line, because the pending store write holds that line in
  the next cycle. A load, a store lookup and an eviction count once each, however many words failed,
  and the parity count is kept per bank lookup. A repair's eviction does not add to the corrected
  count again, and the read made by a mark is not counted. Up to three events of each kind are counted
  per cycle.


Register ring
-------------

The ring node runs on ``ring_clk`` and sits at the west end of the north band. It holds the enables
(allocation, ECC check, tag parity check, retain after memory test), the way lock and the error logs.

* Settings cross to ``clk`` as one word with a four-phase request and acknowledge handshake, never bit
  by bit, and the word is sent again after every handshake. Commands wait in the ring node and ride
  along with the next word, which takes them out, so each acts once in ``clk`` as a one-cycle pulse.
* Error counts and the first uncorrectable address are kept in ``clk`` and cross to ``ring_clk`` as
  snapshots by the same kind of handshake, repeated continuously.
* The sender holds the word in a register without reset and raises the request. The receiver takes the
  request through a two-flop synchronizer, captures the word and raises the acknowledge, which reaches
  the sender through its own synchronizer. A transfer takes 6 ``ring_clk`` cycles in either direction,
  because the ``clk`` steps of each phase fit inside one ``ring_clk`` cycle.
* After its own reset each side holds its crossings idle, the ``clk`` side for 63 cycles (450 ns) and
  the ``ring_clk`` side for 3 cycles. Until then the other side can still act on request or acknowledge
  levels from before the reset, and a request raised too early would leave a second transfer in flight
  for good. Each wait is longer than three cycles of the other clock plus its synchronizer, so the
  handshakes realign after either reset.
* ``ring_rst_n`` resets the whole ring node, so no message is held in it across a reset. The node
  leaves reset through its own two-flop synchronizer, which is why the first messages after a release
  are dropped.

=========  ====================================================================================
word       fields, most significant first
=========  ====================================================================================
settings   release command, clear command, ``way_lock[1:0]``, ``control[3:0]`` (8 bits)
snapshot   first error valid, first error line address ``[31:4]``, ``parity_count``,
           ``uncorrectable_count``, ``corrected_count`` (77 bits)
=========  ====================================================================================

The bounds that follow from this, after a write and after each reset, are given in the interface note.
Two cases need care. A command not yet taken by ``clk`` is lost in a ring reset. A command taken by
``clk`` shortly before ``rst_n`` falls, before the ring side has seen the acknowledge, is taken again
after the release. Both commands are harmless to repeat.


Memory test and scan
--------------------

The memory-test bus from the chip's memory-test controller drives the macros' BIST ports on ``clk``. It
is registered at the west edge. The controls and the write mask are then fanned out through the west
column, while the address and write data reach the macros over the functional nets of each bank.

* ``mbist_en`` is a request answered by ``mbist_ready``. Before ``mbist_ready`` rises the block closes
  its request ports, drains the pipeline, the store queue, the pending store write, the line-fill
  buffers and the victim line, and writes back every dirty line by walking the sets.
* The memory-test port (``mbist_port``) registers ``mbist_en`` as ``test_request`` to the core, and
  raises it only while the core's ``test_granted`` is low, so a new request waits until the core has
  left the previous test. The core raises ``test_granted`` once drained and written back. It does
  not watch ``test_request`` during the drain and walk, and keeps the ports closed until it has left
  the test, so a request that falls and returns before the grant is answered by the walk that is
  running, with every line still clean.
  ``mbist_ready`` rises in the cycle after ``test_granted`` and falls in the cycle after ``mbist_en``
  falls. Accesses are registered at the west edge and ignored while ``mbist_ready`` is low. Read data
  passes the input register, the macro read, the DOUT capture and the output register.
* The control unit opens the request ports and the store queue's entry gates, and starts the tag
  initialization, from decodes of its present state. The ports open for the next cycle in RUN, in
  the INIT cycle that writes the last set and in GRANTED under retain, in each case only while
  ``test_request`` is low. These decodes equal the next state's RUN and INIT codes written out without
  the DRAIN and WALK arms, which lead only to DRAIN, WALK or GRANTED. The drain's end, which waits for
  every unit's idle flag, is therefore not on the path to ``st_ready`` and the gate enables. An
  assertion (``next_decode``) compares the decodes with the next state in every cycle.
* When ``mbist_en`` falls, the tags are initialized again before any access, unless the retain setting
  is on. Retain is how the testbench injects ECC and parity errors through the bus.
* While ``test_granted`` is 1 (``bist_enable`` at the macros), the core drives each bank's address,
  line write data, tag write data, tag write mask and ECC write data with the registered memory-test
  values in place of the arbiter's. Every wrapper ties A_BIST_ADDR to its ``addr`` input and
  A_BIST_DIN to its ``write_data`` input, and the tag wrapper also ties A_BIST_BM to ``write_mask``.
  The macro takes all its inputs from the BIST pins while A_BIST_EN is 1, so the functional enables
  have no effect during the test. The data and ECC macros keep A_BIST_BM on the memory-test mask,
  because their functional mask is tied high.
* Read data is taken from the nets that carry the DOUT captures to the lookups: both ways' lines,
  the tag entries and the check bits. Each lookup registers the seven capture selects of its bank in
  macro order from the memory-test port's decode of the read a cycle before, so a select is set only
  in the cycle in which the captures hold the read word. Each of the four data-word selects has a copy
  for bits 63:32 of its word, and the original selects bits 31:0, so each register drives the ANDs of
  half a word. The copy has an asynchronous reset and the original has none, which keeps synthesis
  from merging them, and an assertion (``capture_copy``) holds them equal out of reset. The lookup
  ANDs the seven words with their selects (tag and ECC words zero-extended) and ORs them into one
  64-bit word, and the port ORs the two bank words into ``mbist_rdata``. Selects 14 and 15 set no
  bit, so their reads return zero. The channels send no word of their own for the test.

A read accepted in cycle *t* moves as follows.

=========  ===========================================================================
cycle      state
=========  ===========================================================================
*t+1*      access in the west input registers, at the BIST pins and on the shared nets
*t+2*      DOUT valid at the macro pins
*t+3*      word in the capture flops, the lookups' capture selects set
*t+4*      word in ``mbist_rdata``, held until the next read
=========  ===========================================================================

For each bank the memory test adds 74 nets of its own to the channels (``bist_enable``,
``bist_write``, ``bist_read``, seven macro selects and the 64-bit write mask), and the lookup holds
seven capture selects and four copies. It returns one 64-bit word, formed in the north band from the
functional nets.

Scan is full and muxed (``sg13g2_sdfrbpq``). Chains are stitched by location, seven on ``clk`` and one
on ``ring_clk``. Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
``test_mode`` bypasses the reset synchronizers.


Clocks, resets and modes
------------------------

==============  ===================================  ================================================
name            kind                                 use
==============  ===================================  ================================================
``clk``         clock, 7.142 ns                      everything but the ring node, the macros' A_CLK
                                                     and A_BIST_CLK
``ring_clk``    clock, 50 ns, asynchronous to clk    ring node and its settings
``rst_n``       reset, active low                    the ``clk`` domain
``ring_rst_n``  reset, active low                    the ring node alone
==============  ===================================  ================================================

* The modes are func and shift. In shift, ``clk`` and ``ring_clk`` run at 50 ns, and ``scan_en`` and
  ``test_mode`` are 1.
* Both resets are asserted asynchronously and released through a two-flop synchronizer in their own
  clock. After ``rst_n`` the tag initializer writes every set of both banks invalid in 256 cycles, with
  every ready low.
* ``rst_n`` resets the whole ``clk`` domain, which includes the bus interface unit's fill and eviction
  channels to this block. The bus interface unit takes the same ``rst_n`` and drops its outstanding
  transfers in it. ``rst_n`` alone drops every line-fill buffer, the victim line, the store queue and
  the pending store write, and dirty lines in the arrays are lost with the tags.
* ``ring_rst_n`` alone returns the settings to their defaults, which ``clk`` receives through the
  handshake.
* The minimum reset lengths are 4 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles (200 ns) for
  ``ring_rst_n``. Asserted together, each is held for at least 4 ``ring_clk`` cycles. Four cycles cover
  the two-flop synchronizers of a domain with margin, and the bus interface unit's own reset of its
  channels. With both asserted the slower clock sets the length, so that the handshakes see both sides
  in reset at once.


Targets
-------

The targets of the specification apply at the slow corner (1.08 V, 125 C) with OCV, and hold also at
the fast corner.

=======================================  ==============================================================
target                                   value
=======================================  ==============================================================
``clk``                                  140 MHz (7.142 ns)
``ring_clk``                             20 MHz, asynchronous
scan shift                               20 MHz
modes                                    func and shift
setup uncertainty                        200 ps
hold uncertainty                         40 ps (ECO revision 60 ps)
maximum transition, core nets            0.9 ns (ECO revision 0.6 ns)
maximum transition, clock nets           0.6 ns in both revisions
insertion delay                          at most 3.0 ns
hold buffers                             at most 10% of cell area
input delay                              loads 3.2 ns, store 2.9 ns, fill 2.5 ns
output delay                             load data and flags 3.6 ns, eviction 2.5 ns
ring ports                               40% of the ring clock's period (20 ns)
static IR drop                           at most 3% per rail, 1% of it in the block in both revisions
outline                                  about 3:2 at 53% utilization
test                                     full scan and clock gating
load throughput                          2.0 loads per cycle (``FIGURE loads_per_cycle``)
load latency                             data at the port within 5 cycles of the request
=======================================  ==============================================================

The other north outputs take 3.6 ns and the other south ports 2.5 ns. The memory-test and scan ports
take 3.2 ns in and 3.6 ns out in func, and 40% of 50 ns in shift. Budgets count from the mean clock
arrival at the registers.

The ECO revision adds or resizes cells on the routed database with the clock tree, macros and pins
frozen. It moves at most 2% of the instances, keeps setup WNS non-negative and stays equivalent to the
frozen RTL.


Floorplan
---------

Every macro has its pins on one long edge and blocks Metal1 to Metal4, so the floorplan pairs the macro
rows across channels and keeps every north-south signal in the spine and the west column.

Size
~~~~

The macros take 999,650 um² (8 x 93,180 for data, 2 x 70,850 for tags, 4 x 28,127 for ECC). The
synthesized netlist of commit 77ebe98 has 37,102 cells in 558,181 um². In the routed netlist of the
sign-off run route_grt_repair (commit 51c21f6) scan, clock tree and repair had brought the cells to
869,889 um², 1.36 times the synthesized cells with their scan flops, and that core of 2,235.84 x
1,493.10 um was 56.0% full. With the macros the cells take about 1.87 mm², which at 53% needs a core
of 3.53 mm².

The core is therefore fixed at 2,304 x 1,538.46 um (1.498, 3.54 mm², 407 rows), and the die adds
about 10 um on every side for the pins (2,324.16 x 1,561.14 um, 3.63 mm²). The floorplan script
prints the same estimate for the netlist that it reads, 52.7% for that of 51c21f6.

The stack of rows sets the height. Six macro rows (6 x 118.78 = 712.7 um), three channels of 110 um,
two back-to-back gaps of 10 um and a 240 um north band leave 235.78 um to the south band.

Rows and channels
~~~~~~~~~~~~~~~~~

Heights are measured from the south edge of the core of that floorplan.

==========================================  =================  =========  ===========
region                                      y (um)             height     orientation
==========================================  =================  =========  ===========
north band                                  1,298.46-1,538.46  240.00
row 1: data way 0 low                       1,179.68-1,298.46  118.78     R0
channel A                                   1,069.68-1,179.68  110.00
row 2: data way 1 low                       950.90-1,069.68    118.78     MX
back-to-back gap                            940.90-950.90      10.00
row 3: tag                                  822.12-940.90      118.78     R0
channel T                                   712.12-822.12      110.00
row 4: ECC way 0 and way 1, side by side    593.34-712.12      118.78     MX
back-to-back gap                            583.34-593.34      10.00
row 5: data way 0 high                      464.56-583.34      118.78     R0
channel B                                   354.56-464.56      110.00
row 6: data way 1 high                      235.78-354.56      118.78     MX
south band                                  0.00-235.78        235.78
==========================================  =================  =========  ===========

In R0 a macro's pins face south and in MX north, so each pair of rows faces its channel. Way 0 and
way 1 pins of the same data bit face each other across channel A or B, where both words' capture
flops and check codes sit. The tag and ECC rows face channel T, which holds the tag copy, the compare
and the captures of the check bits.

==========================  ==================  =========
column                      x (um)              width
==========================  ==================  =========
west column                 0-120.00            120.00
even bank                   120.00-904.48       784.48
spine                       904.48-1,519.20     614.72
odd bank                    1,519.20-2,303.68   784.48
==========================  ==================  =========

The odd bank is the mirror image of the even bank about the spine's centre line. The tag and the
ECC macros sit against the spine. The pockets beside them are closed to the north and south by the
full-width data rows, so they are blocked for cells.

The odd bank ends at the core's east edge (0.32 um short of it, on the site grid), so its channels
open into the spine alone. An east column of 60 um beside it once carried wiring between its
channels and the bands. On the frozen RTL's global route (run det19_a) that column held 8 long
north-south routes at channel T's height and about 22 long east-west routes over the whole stack,
while the spine's Metal4 tracks at that height were full, so the column's width went to the spine
(run east_flush, runs record *The spine takes the east column*).

Halos are 10 um on every macro edge. A channel of 110 um therefore keeps 90 um of rows (23 rows of
3.78 um) for the capture flops and check codes, and in channel T for the tag copy and compare. The
10 um back-to-back gaps hold no cells and carry the grid.

Channel fences
~~~~~~~~~~~~~~

A channel reaches the rest of the block only through its mouths, about 470 tracks each on Metal3
and Metal5 at 100 um. Each bank's own cells (DOUT capture, tag copy and compare, check codes) are
therefore fenced into that bank's three channels during global placement, and no other
cell may enter them. Synthesis keeps the bank module whole through mapping, so its cells carry the
bank's instance prefix. The fences are removed before legalizing, because the detailed placer often
fails inside them. Macro nets that reach several channels (the memory-test mask and enables, each
bank's address and enables) get one buffer per bank and channel at the channel's mouth.

The fences guide global placement only. Legalizing, the tree and the repairs move some bank cells
out of the channels, and those cells stay where they land, since a fence kept through legalizing
stopped the detailed placer. What matters for routing is that no other unit's logic fills a
channel, and global placement ensures that.

The spine's strips beside each bank carry the channels' north-south traffic as well as their own
cells' pins. In the routed design of run route_grt_repair they used 70 to 82% of the vertical
tracks on Metal2 and Metal4, against 50 to 65% mid-spine, and nearly every router marker lay on
small logic cells there. Strips held to 45% density did not help, because the detailed placer
treats a partial blockage as a full one and packed the cells against the banks instead (1,282 and
1,009 cells within 40 um of them in run int5_overflow). The first 40 um of the spine beside each
macro row are therefore kept free of cells, so that those columns carry only wires, and beside the
channels they stay open for the mouth buffers and exits (runs record *North-south routing through the spine*).

The spine is most crowded at channel T's height, where the lookups' logic and the east-west lines
of both channel T mouths cross its north-south tracks. In run east_flush 76% of the detailed
route's markers lay there, and 7,283 of the 7,325 spine markers left after its eighth iteration
lay between y 628.66 and 828.66 um (core coordinates). During global placement only, a partial blockage of 80%
over the spine's whole width from y 628.66 to 848.66 um thins the cells there: the global placer
counts it as fixed fill, so the band held 47% cell area after the tree against 56% (run band_80),
at a cost of about 0.3 ns of placed setup slack. It is removed before legalizing, since the
detailed placer would read it as full and empty the band. Its height is that run's measurement
rather than a figure derived from the rows, so the placement stops if it no longer spans channel T.

The east-west lines of both channel T mouths still fill Metal3 and Metal5 in the spine's centre. The
global route therefore reserves 45% of Metal3 and 35% of Metal5 over the spine from 150 um off each
bank, and from 20 um below to 20 um above channel T's mouth, so that lines go round that box. On the
same tree database the detailed route's markers after its seventh iteration fell from 2,767 to 1,103
with it (runs record *The spine takes the east column*, section Reserve over the spine's centre).

Bands and routing
~~~~~~~~~~~~~~~~~

Over a macro only Metal5 is free, and it runs east-west. Every north-south signal uses the spine or the
west column, which have Metal2 and Metal4 at a 0.48 um pitch.

* The north band holds the request registers, arbitration, the store pipeline, the aligners and the
  output flops, with the ring node at its west end.
* The south band holds the line-fill buffers, the victim line, the victim corrector and the bus
  interface unit ports.
* The west column holds the memory-test registers and scan ports. The memory-test address and
  write data join the functional nets at the arbiter's outputs, so the west column carries only the
  write mask and the selects to the even bank's channels.
* The spine carries both ways' lines and check codes from the channels to the lookups by the
  aligners, the write data from the pending store write and the line-fill buffers, and the addresses
  and enables, about 1,000 nets on 1,840 vertical tracks (an estimate made for the spine of
  554.72 um that the east column left).

We count the standard cells of each region on the placed database of run route_sized (commit
b0104e3), before the clock tree. The bands span the width of the core, and the west column and the
spine span the height of the macro stack. Channels A and B are the gaps between their pairs of data
rows in each bank, and channel T and pockets is the rest of each bank between them. In that run an
east column of 60 um beside the stack held no cells and was not a region. A cell belongs to the region that holds its
centre. Macros are not counted, and the database holds no fill, decap, tap or antenna cells yet.
Free area is the row area of a region outside the hard placement blockages, so the pockets beside
the tag and ECC rows add none, while the strips held to 45% or 50% density in that run count in full. Density
is cell area over free area.

The table is written by ``scripts/region_counts.tcl``, which reads the database named by
``DESIGN``. It takes the region boxes from the core and the placed macros, with each macro's bank
and channel from the flow settings, and it fails when a cell lies in no region.

==========================  ============  ================  ================  ===========
region                      cells         cell area (um²)   free area (um²)   density
==========================  ============  ================  ================  ===========
north band                  15,890        231,855           531,050           44%
channels A and B            3,766         58,825            272,811           22%
channel T and pockets       1,746         24,346            130,475           19%
south band                  13,781        180,457           522,058           35%
west column                 2,724         58,162            122,030           48%
spine                       20,637        305,804           573,052           53%
total                       58,544        859,449           2,151,475         40%
==========================  ============  ================  ================  ===========

The count includes the tie cells and the port, macro fan-out and repair buffers that placement
adds, so it lies well above the 37,102 cells of the synthesized netlist. The spine is the densest
region and the channels are among the emptiest, the reverse of the first estimate, which kept the
spine nearly free of cells for the north-south buses and the clock trunk.

Pins
~~~~

===========  ======  ============================================================================
edge         pins    ports
===========  ======  ============================================================================
north        519     ``clk``, ``rst_n``, both load ports, ``ld_wake``, the store port
south        198     fill request, fill data, eviction
west         294     ring, memory-test bus, scan and ``test_mode``
===========  ======  ============================================================================

The pin order file ``constraints/pin_order.txt`` gives every port's edge, layer, position and pitch,
and the floorplan places the pins from it. North and south pins are on Metal2 and close on either side
of the spine, where the aligners and the line-fill buffers sit: load 0 just west of ``clk`` and load 1
just east of it at a 2.4 um pitch, the store port west of load 0, fill west and eviction east of x
1,200 um at 4.8 um. West pins are on Metal3, the ring pins at the north end of the west edge next to
the ring node. ``clk`` enters at the north edge at x 1,192.32 um, 29.6 um west of the spine's centre
line (x 1,221.92 um in the die), which lay on it before the east column was given up.


Clock plan
----------

``clk`` enters at the north edge near the spine's centre line. The trunk runs south down the spine, with a
branch east and west into each channel and each band. The macros' clock pins sit at the middle of their
long edge, in the channels.

* The macros are clocked about 0.8 ns before the flops' mean arrival, from a separate branch with fewer
  stages. Their DOUT appears 5.2 to 5.45 ns after the clock at the slow corner, and their inputs need
  about 1.0 ns of hold there, so the early clock helps both RAM and hold. ARB gives that time up.
* Slew at the macros' clock pins is held to 0.2 ns. A_CLK's Liberty tables end at 0.595 ns, and at
  larger slew DOUT reaches 5.73 ns derated and the input hold 1.38 ns.
* Insertion delay is at most 3.0 ns at the slow corner and clock-net transitions at most 0.6 ns. We aim
  at a mean flop arrival of about 2.2 ns and the macros at about 1.4 ns. The longest branch, from the
  north edge down the spine to channel B and across to the far macro clock pin, is about 1.7 mm.
* Clock gates (``clock_gate``, ``sg13g2_slgcp_1``) gate wide register groups that load rarely, such as
  the line-fill buffers, the victim line, the eviction port's address and data, the store queue and
  the pending store write. ``ring_clk`` has
  its own small tree at the west end of the north band.
* A gate's clock arrives ahead of its registers' clock, so its enable has less than a cycle. The store
  queue's entry gates therefore take their enables straight from flops. The queue loads them from its
  next state without the store port's line compare, so a gate may open in a cycle in which its entry
  only reloads its own contents.


Timing budgets
--------------

The budgets are for the slow corner. 6.94 ns is the period less the 0.2 ns setup uncertainty.

=========================  ===============================================  ==========================================
stage                      budget (ns)                                      planned
=========================  ===============================================  ==========================================
REQ, load port to flop     7.142 - 3.2 - 0.2 = 3.74                          input buffer and wire
REQ, store port to flop    7.142 - 2.9 - 0.2 = 4.04                          input buffer and wire
REQ, fill port to flop     7.142 - 2.5 - 0.2 = 4.44                          south band flops
ARB to macro pins          6.94 - 0.8 (early clock) - 0.6 (macro setup)      about 4.0
                           = 5.5
RAM, DOUT to capture flop  6.94 + 0.8 - 5.7 (derated) = 2.0                  flops within 150 um of the pins
SEL                        6.94                                             compare 1.0 in channel T, hit, way and
                                                                            dirty bit north, lines and codes from
                                                                            the captures up to 1.85 mm to the
                                                                            north band, about 3.5
ALN                        6.94                                             about 3.0
ALN, store                 6.94                                             syndrome of the old line picked, decoded
MRG                        6.94                                             correct, merge, new check bits, about 3.5
OUT, flop to load port     7.142 - 3.6 - 0.2 = 3.34                          flop at the north edge
eviction, flop to port     7.142 - 2.5 - 0.2 = 4.44                          flop at the south edge
ring ports                 50 - 20 - 0.2 = 29.8                             ring node flops
=========================  ===============================================  ==========================================

Hold at the macro inputs is the tight side. With the macro clock 0.8 ns early, the path from a flop to
a macro input must take at least 1.0 - 0.8 + 0.04 = 0.24 ns at the slow corner, and the hold fix adds
buffers on the macro inputs where it does not. Hold buffers are capped at 10% of cell area, about
87,000 um² at the cell area after repair (see Cells per unit).


Margin before routing
~~~~~~~~~~~~~~~~~~~~~

A detailed route starts only when the estimate after the clock tree shows at least M = 1.15 ns of
setup slack at the slow corner. The margin covers what the estimate misses against the extracted
routed database and what the ECO revision's round loses later. The placement estimate is fitted to
the extraction (runs record *Wire estimates calibrated against the extraction of a routed database*), so the mean error over the 300 worst endpoints is zero
and the 95th percentile is the term that counts. The ECO round's terms are those of its best method
so far (runs record *ECO revision dcu_eco on route_new_core*), and they shrink as the base leaves fewer nets for the round to change.

=============================================  =====================  ========
term                                           run                    ns
=============================================  =====================  ========
fitted placement estimate against extraction,  wire_fit               0.36
95th percentile
ECO round, legalization                        eco_route_firm_tree    0.28
ECO round, routes on saved guides              eco_saved_guides       0.51
M, after the tree                                                     1.15
propagated tree against ideal clocks, 95th     rel2 tree database     0.36
percentile
audit margin, ideal clocks                                            1.5
=============================================  =====================  ========

The cone audit times the placed netlist with ideal clocks, so it lists every endpoint under
1.5 ns. A cone on its list is fixed in the RTL at its stage boundary, or in the flow where the
cause lies there.

The capture flops that take a macro's DOUT with no logic in front are reported apart from the
list. Their slack is the macro's access time at the slow corner less the flop's setup time, and
it was 1.03 to 1.35 ns in run int_released. No RTL change shortens these paths, and the flops are
placed at the macro pins, so the wire errors that the margin covers hardly apply there. They are
judged after the tree and after routing with every other endpoint.

Cells per unit
~~~~~~~~~~~~~~

The table counts the standard cells of each top-level unit with ``LFB_COUNT`` 2, from the RTL of commit
7029918. We ran the flow's synthesis script with every unit kept as a module of its own and took
``stat`` per module. The macros are not counted. Logic is not optimized across the unit boundaries in
that run, so the units add up to about 3,400 cells more than the flat netlist of ``make synth``. The
load ports, the ring node and the memory-test interface, whose RTL is that of 4a4f46b, read 71, 3 and
2 cells more than in the count made from that commit, so a unit's figure repeats only to within a
few tens of cells.

.. list-table::
   :header-rows: 1
   :widths: 44 28 10 18

   * - unit
     - modules
     - cells
     - cell area (um²)
   * - load ports: request registers, status, aligners
     - ``u_load0``, ``u_load1``
     - 8,205
     - 104,354
   * - bank arbitration, macro address and write data
     - ``u_arbiter``
     - 1,310
     - 10,480
   * - bank lookups: RAM to ALN, bypass, ECC check
     - ``u_lookup0``, ``u_lookup1``
     - 6,582
     - 108,254
   * - data and tag banks: capture, tag check, way select
     - ``u_bank0``, ``u_bank1``
     - 2,444
     - 57,600
   * - store queue
     - ``u_store_queue``
     - 2,521
     - 38,585
   * - store pipeline and pending store write
     - ``u_store_pipe``
     - 3,114
     - 71,121
   * - line-fill buffers and bus interface ports
     - ``u_fill``
     - 4,285
     - 59,938
   * - fill path control: victim reads, fill writes, walks
     - ``u_engine``
     - 3,090
     - 36,134
   * - victim line and eviction port
     - ``u_victim``
     - 1,228
     - 23,482
   * - LRU
     - ``u_lru``
     - 6,411
     - 76,655
   * - register ring node, crossings and error events
     - ``u_ring_node``, ``u_events``
     - 1,958
     - 30,941
   * - memory-test interface
     - ``u_mbist_port``
     - 476
     - 12,556
   * - initialization, drain and hand-over, reset synchronizer
     - ``u_control``, ``u_reset_sync``
     - 98
     - 1,649
   * - glue in the top module
     - ``dcu``
     - 1,421
     - 10,566
   * - sum of the units
     - 
     - 43,143
     - 642,315
   * - flat netlist (``make synth``)
     - 
     - 39,702
     - 606,091

``make synth`` on commit 51c21f6, the netlist of the sign-off run route_grt_repair, gives 37,026 cells
and 557,086 um². Scan, the clock tree and repair took that run to 869,889 um² of cells, 1.56 times the
synthesized area. We plan the layout on those figures, about 37,100 cells and 870,000 um²
after repair. The release change of commit 77ebe98 added 76 cells and 1,095 um² to the flat netlist.
The LRU is the largest miss against the first estimate of 2,100 cells. Each of its 512 flops has its own
set decode and a three-way choice between the tag initializer, the fill write and the hit update, and
the fill path reads it in two steps from a registered set, through a 32-to-1 and a 16-to-1
multiplexer.


Power grid
----------

The block has one supply pair. The grid is built from these layers.

* Metal1 rails along every standard-cell row, joined to TopMetal1 by via stacks where they cross it.
* Metal5 straps, horizontal, over the macros only, 1.6 um wide at a 30 um pitch per net, crossing the
  macros' Metal4 supply pins and joined to them and to TopMetal1 by vias.
* TopMetal1 straps, vertical, 2.2 um wide at a 75.6 um pitch per net, across the whole core.
* TopMetal2 straps, horizontal, which are also the block's supply pins for the chip grid above.

The first grid also had Metal5 straps along the standard-cell rows. Their via stacks down to the rails
took about a third of the Metal2 and Metal4 tracks, which the north-south nets cannot spare, so the rails
now reach TopMetal1 directly.

The specification allows a static IR drop of 3% per rail, and the drops of the chip grid and the block
add. The block takes 1% below its TopMetal2 pins and leaves 2% to the chip grid, from the chip's supply
down to those pins. The sign-off command's drop check holds both revisions to that 1% per rail, the
bar of their sign-off limits.


RTL freeze
----------

The RTL is frozen at commit 1877795, the store-queue change that the clock tree's setup misses
called for. From then on an RTL change needs a reason from a report, a review or a failing test,
and the change and its reason are recorded in the design review. The bench's coverage is part of
CI from the freeze on.

One change has followed, at commit d732b00: the memory-test address and write data share the
functional nets, and each channel sends one read word to the memory-test port. Global routing
called for it (design review, *Channel mouths*). The RTL of that commit is the frozen RTL that
the ECO revision must stay equivalent to.

A second change followed the protocol run's MC1 and MC2 cases (design review, *Protocol model
findings*). A released kept buffer now leaves only in a cycle with no store lookup from RAM to MRG
and no write-back of it waiting, as section Fill path states. It adds two flops and a few gates to
the fill path.

A third change, at commit a21c9e3, followed the setup misses after the clock tree of run
route_sized (design review, *Closure findings of the physical design*, C1). The store-miss term
of the load allocation's conflict is now registered in the fill path from the store at ALN,
together with its line compare, so that the store pipe's MRG flops no longer start the allocation
and fill-data enable logic. Nothing seen at the ports changes, and the flat netlist gains
15 cells (trial rtl_store_miss).

A fourth change re-pipelines the cones that the sign-off run repair_hold_firm_tree and the cone
audit of the placed netlist of commit b55ffca found too deep, each at its stage boundary as the
sections above describe. In the load pipeline it covers the older store overlap and the even bank's
line, the repair and error lines, the ECC mask, the load's allocation request, and the store queue's
head valid and entry gate enables. In the fill path it covers the fill beat enables, the line compares
of the line-fill buffers, the choice of the next operation, the check decisions, the LRU, the error
events, the victim line and the eviction port, and in the aligner the bank select. The LRU's hit
update moves a cycle later and the fill path's LRU read starts a cycle later, so the bit read for a
fill is the same. Every port behaves as before, cycle by cycle. Two of the new registers copy others:
the check bank (loaded at SEL) and the held hit's set (reset, unlike the lookup's ALN line with the
same input). Each differs from its original by its enable or its reset, because synthesis merges two
flops with the same input and clock, which would undo the split of the fan-out. The flat netlist has
37,949 cells and 568,918 um² of cells (``make synth``), against 37,131 and 557,647 um² before. The RTL
of commit 8fcf44e is the frozen RTL from then on, and the ECO revision must stay equivalent to it.

A fifth change follows the cone audit of run int_released and is made in two parts, each at the stage
boundaries that the sections above describe. The first part (5f56b32 to 4fd5dc6) takes on the bank's
SEL path, which crossed the macro rows seven times between the three channels
(``u_lookup1.bank_line_ecc`` -2.846 ns, ``bank_line_data`` -2.529 ns), the ECC flags at ALN (0.28
ns), the load data behind the line-fill buffer selects (0.81 ns) and ``mbist_rdata`` (-0.309 ns).
Each bank compares against its own copy of the tag and forms each word's check code, the way is
chosen after the SEL registers, the pending store match of SEL is registered at RAM, the view is
selected by one-hot flops, and the memory-test read word is formed in the north band from the
functional nets. The second part (3d2757c to 3b405cb) takes on the store queue, eviction and fill
cones that the same audit listed: the store port's line compare, the eviction port's ready and the
error events behind it, the load allocation of the line-fill buffers, the merge selects at MRG, the
check's tag write and the LRU's fill way. Every port behaves as before, cycle by cycle, and the
second part left the port outputs of all twelve bench runs unchanged. Five of the new registers copy
others and are kept apart from them by module, clock, reset or enable: the bank's copy of the tag (in
the bank module), the store queue's compare lines (ungated clock) and head copy (no reset), the MRG
byte enables (their own clock gate) and the LRU's fill way (loaded only at CHECK). A third part
(f8894d9 to bfce7be) re-times the cones that were left at their stage boundaries: the buffers' full
flags and shortfalls, the allocation's bank and buffer-hit flops, the load allocation for both values
of the reservation request, the crossing's lookahead and the error counts' last select. The port
traces of all twelve bench runs are unchanged by it too. The flat netlist has 38,810 cells and
591,697 um² of cells (``make synth``, run int5_final), against 37,949 and 568,918 um² before. The
RTL of commit f3fa21e, which differs from that of bfce7be only by a comment, is the frozen RTL from then
on, and the ECO revision must stay equivalent to it.

A sixth change follows the cone audit of run int5_final (853 endpoints under 1.5 ns in 98 cones, worst
-0.631 ns), each part at its stage boundary as the sections above describe. At ALN it takes on the load
view and the ECC flags behind the view selects (``u_load1.out_repair_bank`` -0.631 ns,
``ld0_rsp_data`` -0.627 ns, ``ld1_rsp_data`` -0.445 ns). The victim line takes its own way select,
every quarter of the line has its own copy of the view selects, and the error class is decoded per
way before the select. The change also takes on the eviction port's ready into the error counts and
the arbiter's grants (``event_corrected`` -0.462 ns, ``taken_before_load0`` -0.291 ns), the buffers'
shortfall from the fill beat (-0.070 ns), the counters' clear (``snapshot_clk`` -0.010 ns), the
LRU's fill decode (0.453 ns) and the fill request register (0.333 ns). Nothing seen at the ports
changes. Driven with the inputs recorded from the twelve bench runs on the RTL before the change, the
new RTL gives the same port outputs in every cycle of all twelve (644,206 cycles). The flat netlist
of commit 4a4f46b has 39,671 cells and 604,843 um² of cells (``make synth``, run rtl6_final), against
38,810 and 591,697 um² before.

A second round follows the cone audit of run rtl6_final (790 endpoints in 104 cones, worst -0.275 ns).
The store lookup's request is formed as it stands without a grant in the current cycle, and the
arbiter's own grant flops drop it after a grant (9fdd7b8, ``taken_before_load0`` from the store
grant at -0.275 ns). The control unit decodes the ports' enable and the next initialization from its
state without the drain arms (5b5814f, ``st_ready`` and the store queue's gate enables at 0.273 and
0.363 ns). The memory-test read takes a copy of the four data-word selects for the upper half of each
word (7029918, ``mbist_rdata`` at 0.330 ns). None of these cones is listed in the audit of run
rtl6b_final (1,036 endpoints in 93 cones, worst -0.097 ns), but ``taken_before_load0`` still reads
0.348 ns from the fill path's write decision at CHECK (design review, *Closure at the cause*, D25).
Every port behaves as before, cycle by cycle. The inputs recorded from the twelve bench runs of
commits 25953b2 and 83de4b4, each on its own RTL, give the same port outputs when replayed into the
new RTL (644,363 and 643,057 cycles).

Three kinds of register copy others, and each copy differs from its original by its clock, its reset
or its enable, because synthesis would merge two flops with the same input and clock.

* The view select copies of each lookup, one on the ungated clock without reset, one on the line
  registers' gated clock and one with an enable, for every select (30 flops with ``LFB_COUNT`` 2 and
  36 with 3).
* Each lookup's victim way, on the gated clock, against ``aln_way``.
* Each lookup's upper-half capture selects ``capture_select_high``, with an asynchronous reset,
  against ``capture_select`` (8 flops).

The flat netlist has 39,716 cells and 606,091 um² of cells (``make synth``, run rtl6b_final).

A seventh change mends two faults that gave the core wrong data in legal traffic (design review,
*Data faults in legal traffic*). A store that merges into a line-fill buffer in the cycle in which
the fill path keeps it now starts the buffer's write-back, and no kept buffer is released in a merge
cycle (f9e9b18). The pending store write carries a poison bit for each word that its merge wrote
with the poison pattern, into every path by which a load takes its line, so that such a load is
flagged, counted and logged as from the array (0d0df8f, ten flops). The flat netlist has 39,876
cells and 606,403 um² of cells (``make synth``). The RTL of commit 0d0df8f is the frozen RTL from
then on, and the ECO revision must stay equivalent to it.


Verification
------------

The specification and a SystemVerilog reference model come first. The self-checking testbench is
written from the interface note by an engineer other than the RTL's author and checks every response
against the model. It runs as twelve bench runs: workload, crossing, store_load, miss_backpressure,
ecc_errors, parity_errors, ring_settings, reset_clk, reset_ring, reset_both, mbist and protocol. The
reset_both run starts with random traffic under changing way locks and allocation settings. The
protocol run holds every counterexample of the protocol models as a directed case (MC1 to MC15), each
ending with a memory-test drain that must find the stored bytes in memory. The workload run measures
the throughput target and gives the activity for power. Directed phases at the end of four runs
hold the pipeline's hazards at every offset, each offset a coverage point that fails its run when
missed: a store accepted from four cycles before to four after a load of its line (store_load), a
crossing load whose next line carries into the index and the tag (crossing), a fill beat with a
store to its line from eight cycles before to one after it (store_load), a reset in each stage of a
store and a load (reset_clk), and loads on either port that hit a line-fill buffer holding poisoned
or missing beats (ecc_errors).

Further directed phases each hold one rule that random traffic seldom reaches.

* The ecc_errors run writes a clear command in each of the six ``ring_clk`` cycles of a settings
  transfer, twice, and the command must act once. It also sends a store lookup over an uncorrectable
  word as the first event after a clear, with stores to other lines behind it at four spacings, and
  the log must name the store's line.
* In the ecc_errors run a memory-test walk under the ECC check off must write poisoned dirty lines
  back as read, with ``evict_poison`` 0 and no count. Those lines are then loaded with the check off,
  with it on again, and after a refetch.
* The ecc_errors run places a single error at every data and check bit of each word, in both ways of
  both banks, in dirty lines. Each line is then loaded whole and must replay without the error flag.
* The miss_backpressure run hits the LRU way of a set with its SEL from three cycles before the
  victim read to two after it, in each bank, and the victim must follow the LRU bit as section Fill
  path gives it.
* The miss_backpressure run fills a line into the sets 17k (k from 0 to 15) of both banks with no hit
  after the fill, and the next miss in the set must replace the other way.
* The parity_errors run marks way 0 in set 201 and way 1 in set 202 of each bank. Two new lines in
  each set must both take the other way and leave the marked entry in place.
* The mbist run sets the LRU bit of every set of both banks to way 1, initializes the tags and writes
  the old tag words back under retain. A new line must then replace way 0 in every set.
* The reset_ring run releases ``ring_rst_n`` with ``test_mode`` 1 and reads at the first edges after
  the release, which the bypassed synchronizer must answer.

Two Murphi models, run by ``make model``, check the bus interface unit messages with the line-fill
buffers, the victim line and the resets, and the pipeline with its arbitration, store queue, pending
store write, bypass and fill path. The note *Cuyuni-DCU protocol models* describes them, their sizes
and what they leave out.

No mutant survives the mutation runs of the sixth change (30 of 30 over all modules and 20 of 20 in
control logic, commits 83de4b4 and 7029918). Its first run, on 46e2d62, left three survivors, which
the two directed phases above now catch: a stuck term of the LRU's pre-decoded fill set, and in way 1's
high-word decoders of the two lookups one column compare stuck at 0 and one syndrome bit inverted in
another.
