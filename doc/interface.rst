Cuyuni-DCU interface
====================

Cuyuni-DCU is the 16 KB, two-way, write-back L1 data cache of the core. It takes two loads and one store
per cycle on its north edge, fetches and writes back lines through the bus interface unit on its south
edge, and is configured through the register ring and tested through the memory-test bus on its west
edge. This note gives what is seen at those ports and in the ring's registers, cycle by cycle, so that
the testbench and the reference model can be written from it alone.

Everything except the ring node runs on ``clk`` (7.142 ns). The ring node runs on ``ring_clk`` (50 ns),
which is asynchronous to ``clk``.


Conventions
-----------

We number cycles of ``clk``. Cycle *c* is the clock period that ends with a rising edge. A transfer
happens in cycle *c* when its valid and ready are both 1 in that cycle, and it is taken at the edge that
ends the cycle. Every output of the block is driven from a flop, and no output depends on an input in
the same cycle, so a ready never waits for its valid.

Every valid/ready port follows one rule: once a sender raises valid, valid and the payload stay
unchanged until the transfer. A receiver may hold ready at 1 without a request.

Addresses are byte addresses. Bytes are little-endian everywhere: byte *i* of a bus is bits
``[8i+7:8i]``.

================  ================  =========================================
field             bits              use
================  ================  =========================================
tag               ``addr[31:13]``   19 bits, kept in the tag entry
set index         ``addr[12:5]``    256 sets per bank
bank              ``addr[4]``       0 even, 1 odd
byte offset       ``addr[3:0]``     16-byte lines
line address      ``addr[31:4]``    used on the store, fill and eviction ports
================  ================  =========================================


Ports
-----

Budgets are the external input delay and output delay in the functional mode, counted from the clock
edge. In the scan shift mode every port takes 40% of the 50 ns shift clock (20 ns) in and out.

.. list-table:: North edge
   :header-rows: 1
   :widths: 22 6 8 10 10 44

   * - port
     - dir
     - width
     - clock
     - budget (ns)
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - 7.142 ns clock of everything but the ring node
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - reset of the ``clk`` domain, active low
   * - ``ld0_valid``, ``ld1_valid``
     - in
     - 1
     - clk
     - 3.2
     - load request
   * - ``ld0_addr``, ``ld1_addr``
     - in
     - 32
     - clk
     - 3.2
     - byte address of the first byte
   * - ``ld0_size``, ``ld1_size``
     - in
     - 4
     - clk
     - 3.2
     - number of bytes minus one
   * - ``ld0_ready``, ``ld1_ready``
     - out
     - 1
     - clk
     - 3.6
     - load port can accept
   * - ``ld0_rsp_valid``, ``ld1_rsp_valid``
     - out
     - 1
     - clk
     - 3.6
     - response in cycle *t+5*
   * - ``ld0_rsp_data``, ``ld1_rsp_data``
     - out
     - 128
     - clk
     - 3.6
     - loaded bytes from byte 0 upward
   * - ``ld0_rsp_status``, ``ld1_rsp_status``
     - out
     - 2
     - clk
     - 3.6
     - 2'b00 hit, 2'b01 miss, 2'b10 retry
   * - ``ld0_rsp_replay``, ``ld1_rsp_replay``
     - out
     - 1
     - clk
     - 3.6
     - in cycle *t+6*, reissue the load
   * - ``ld0_rsp_error``, ``ld1_rsp_error``
     - out
     - 1
     - clk
     - 3.6
     - in cycle *t+6*, the data is bad
   * - ``ld_wake``
     - out
     - 1
     - clk
     - 3.6
     - a line-fill buffer completed
   * - ``st_valid``
     - in
     - 1
     - clk
     - 2.9
     - store request
   * - ``st_addr``
     - in
     - 28 (``[31:4]``)
     - clk
     - 2.9
     - line address
   * - ``st_be``
     - in
     - 16
     - clk
     - 2.9
     - byte enables
   * - ``st_data``
     - in
     - 128
     - clk
     - 2.9
     - store data, byte *i* for byte *i* of the line
   * - ``st_ready``
     - out
     - 1
     - clk
     - 3.6
     - store queue can accept

.. list-table:: South edge
   :header-rows: 1
   :widths: 22 6 8 10 10 44

   * - port
     - dir
     - width
     - clock
     - budget (ns)
     - meaning
   * - ``fill_req_valid``
     - out
     - 1
     - clk
     - 2.5
     - fill request
   * - ``fill_req_ready``
     - in
     - 1
     - clk
     - 2.5
     - bus interface unit takes the request
   * - ``fill_req_addr``
     - out
     - 28 (``[31:4]``)
     - clk
     - 2.5
     - line address
   * - ``fill_req_id``
     - out
     - 2
     - clk
     - 2.5
     - line-fill buffer number
   * - ``fill_valid``
     - in
     - 1
     - clk
     - 2.5
     - fill data beat
   * - ``fill_ready``
     - out
     - 1
     - clk
     - 2.5
     - block takes the beat
   * - ``fill_id``
     - in
     - 2
     - clk
     - 2.5
     - line-fill buffer number of the beat
   * - ``fill_beat``
     - in
     - 1
     - clk
     - 2.5
     - 0 for bytes 0-7, 1 for bytes 8-15
   * - ``fill_poison``
     - in
     - 1
     - clk
     - 2.5
     - the beat's data is bad
   * - ``fill_data``
     - in
     - 64
     - clk
     - 2.5
     - beat data
   * - ``evict_valid``
     - out
     - 1
     - clk
     - 2.5
     - eviction beat
   * - ``evict_ready``
     - in
     - 1
     - clk
     - 2.5
     - bus interface unit takes the beat
   * - ``evict_addr``
     - out
     - 28 (``[31:4]``)
     - clk
     - 2.5
     - line address, constant over both beats
   * - ``evict_beat``
     - out
     - 1
     - clk
     - 2.5
     - 0 for bytes 0-7, 1 for bytes 8-15
   * - ``evict_poison``
     - out
     - 1
     - clk
     - 2.5
     - the beat's data is bad
   * - ``evict_data``
     - out
     - 64
     - clk
     - 2.5
     - beat data

.. list-table:: West edge
   :header-rows: 1
   :widths: 22 6 8 10 10 44

   * - port
     - dir
     - width
     - clock
     - budget (ns)
     - meaning
   * - ``ring_clk``
     - in
     - 1
     - 
     - 
     - 50 ns ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - 
     - reset of the ring node, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - 20
     - message on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - 20
     - incoming message
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - 20
     - message on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - 20
     - outgoing message, meaningful only when valid
   * - ``mbist_en``
     - in
     - 1
     - clk
     - 3.2
     - memory-test request (level)
   * - ``mbist_ready``
     - out
     - 1
     - clk
     - 3.6
     - the macros belong to the memory-test bus
   * - ``mbist_sel``
     - in
     - 4
     - clk
     - 3.2
     - macro number
   * - ``mbist_addr``
     - in
     - 8
     - clk
     - 3.2
     - macro word address
   * - ``mbist_wdata``
     - in
     - 64
     - clk
     - 3.2
     - write data, low bits used
   * - ``mbist_wmask``
     - in
     - 64
     - clk
     - 3.2
     - bit write mask, 1 writes the bit
   * - ``mbist_we``
     - in
     - 1
     - clk
     - 3.2
     - write
   * - ``mbist_re``
     - in
     - 1
     - clk
     - 3.2
     - read
   * - ``mbist_rdata``
     - out
     - 64
     - clk
     - 3.6
     - read data, zero-extended
   * - ``scan_en``
     - in
     - 1
     - clk
     - 3.2
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - clk, ring_clk
     - 3.2
     - chains 0-6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - clk, ring_clk
     - 3.6
     - chain outputs, zero in the RTL
   * - ``test_mode``
     - in
     - 1
     - 
     - 3.2
     - bypasses both reset synchronizers

In the functional mode ``scan_en`` and ``test_mode`` are 0, and ``scan_in`` is ignored.


Load ports
----------

The two load ports are identical. Load 0 has priority over load 1 wherever they compete. A load is
accepted in cycle *t* when ``ldN_valid`` and ``ldN_ready`` are both 1. It reads ``size + 1`` bytes
starting at ``addr``, with any alignment. The load crosses a line when ``addr[3:0] + size > 15``. It then
needs the line of ``addr`` and the next line, which are in different banks. When the first line is odd,
the next line is the line address plus one, with the carry into the set index and the tag. Line
``28'hFFFFFFF`` is followed by line 0.

``ldN_ready`` is 1 in every cycle except during reset, tag initialization and memory test (see the
sections on reset and memory test). A port can therefore take one load every cycle.

============  ======  ==========================================================
cycle         stage   seen at the ports
============  ======  ==========================================================
*t*           REQ     ``ldN_valid``, ``ldN_addr``, ``ldN_size`` with ``ldN_ready``
*t+1*         ARB     bank arbitration
*t+2*         RAM     macro read, line-fill buffer compare
*t+3*         SEL     hit or miss, LRU update
*t+4*         ALN     status, line-fill buffer allocation, alignment, ECC check beside it
*t+5*         OUT     ``ldN_rsp_valid`` 1, with data and status
*t+6*                 ``ldN_rsp_replay`` and ``ldN_rsp_error`` for that response
============  ======  ==========================================================

``ldN_rsp_valid`` is 1 for exactly one cycle per accepted load, in cycle *t+5*. In every other cycle
``ldN_rsp_data`` and ``ldN_rsp_status`` are zero. ``ldN_rsp_replay`` and ``ldN_rsp_error`` are 1 only in
the cycle after a response, so a load accepted in every cycle gives its flags in the same cycle as the
next load's response.

On hit, byte *i* of ``ldN_rsp_data`` is the byte at ``addr + i`` for *i* up to ``size``, and the bytes
above are zero. On miss and retry the data is zero. Data at *t+5* is never corrected by ECC.

Status
~~~~~~

The status is decided in this order. The first rule that applies gives it.

1. Retry when the load was not granted every bank it needs (see Arbitration). It then reads nothing,
   updates nothing and gets no flag.
2. Each line is looked up in the line-fill buffers and in both ways of its bank. A line matches a
   line-fill buffer under the rules in Line-fill buffers, and otherwise hits a valid way, or misses.
   When a line missed, every missed line of the load gets a line-fill buffer in that cycle and the
   status is miss. When there are not enough free buffers, or when the allocation finds a buffer that
   already holds the line (one allocated in the cycle before included), no buffer is allocated for this
   load and the status is retry.
3. Retry when the load shares a byte with a store accepted before cycle *t* that has not reached the
   pending store write by the load's ALN cycle. Bytes that a store accepted in cycle *t* merged into the
   queue entry of such a store count as well.
4. Retry when a line-fill buffer that the load matched lacks a byte that the load needs.
5. Otherwise hit.

Status 2'b11 is never driven. When both loads of one cycle miss, load 0 is allocated first, and a
crossing load's lines in address order.

A load that hits the array updates the LRU bit of its set to the other way, whatever its status. A
crossing load updates both banks.

Flags in cycle *t+6*
~~~~~~~~~~~~~~~~~~~~

``ldN_rsp_replay`` and ``ldN_rsp_error`` are set independently, each by the rules below, and are 0
otherwise. The ECC rules apply only with the ECC check enabled (``control[1]``) and only to 64-bit words
that the load used. A word read from the array is judged by its syndrome. A word taken from the pending
store write is not decoded, but a word that the store wrote with the poison pattern counts as an
uncorrectable error in a dirty line, as it does once the store is in the array. Words taken from a
line-fill buffer are not ECC-checked, and only their poison bits are flagged (see the table). The parity
rule applies only with the tag parity check enabled (``control[2]``).

=====================================================  ============  ========================================================
event                                                  flag          effect
=====================================================  ============  ========================================================
correctable ECC error, status hit                      replay        line repaired: read, corrected, evicted if dirty, invalidated
uncorrectable ECC error, clean line, status hit        replay        line invalidated, so the reissue misses and refills
uncorrectable ECC error, dirty line, status hit        error         word stays poisoned, every later load of it gets error
poisoned word from a line-fill buffer, status hit      error         none
tag parity error in any entry the lookup read          error         entry rewritten as valid 0, dirty 1
=====================================================  ============  ========================================================

A tag parity error is flagged with any status except a retry by rule 1. The failing entry is taken as
invalid for the lookup, so the status follows from the other way.

Repairs, invalidations and marks run through the fill path. One repair (after a correctable error, or
an uncorrectable error in a clean line) and one mark (after a tag parity error seen by a load or store
lookup) can wait at a time. A request that finds one of its own kind waiting is dropped, as is load 1's
when both loads ask in one cycle and the odd bank's when both banks do. The flags are raised all the
same, and the next access that sees the error asks again, so a reissue can see the same error and
replay again until the line is repaired. A mark reads the set again and marks every entry that fails
parity in that read.

Wake
~~~~

``ld_wake`` is 1 for one cycle in the cycle after a line-fill buffer completes, either by its fill write
or by being kept without one. Completions in the same cycle give one pulse. A load accepted in the
``ld_wake`` cycle or later finds the completed line, in the array or in the kept buffer, unless it has
been replaced or released since.


Store port
----------

A store is accepted in cycle *s* when ``st_valid`` and ``st_ready`` are both 1. It writes byte *i* of
``st_data`` to byte *i* of line ``st_addr`` for every *i* with ``st_be[i]`` set, so it never crosses a
line. A store with no byte enable set is accepted and dropped. Stores give no response.

Accepted stores wait in a two-entry store queue. ``st_ready`` comes from a flop and is 1 in a cycle
only when at most one entry was occupied at the end of the cycle before, so the store accepted in the
last cycle before it falls still finds a free entry. A store to the same line
as the queue's tail entry, while that entry has not started its lookup, is merged into it, the newer
bytes winning. ``st_ready`` is 1 whenever the queue is empty outside reset, tag initialization and
memory test.

Each store is looked up like a load, corrected and merged, and then held in the one pending store write,
which is written to the array in the next cycle. A store lookup is granted only with a line-fill buffer
reserved for it in an earlier cycle. With an empty queue and a free buffer, a store accepted in cycle
*s* has its buffer reserved in *s+1* and goes through these stages.

=========  =====  ==================================================================
cycle      stage  work
=========  =====  ==================================================================
*s+2*      ARB    store lookup takes the bank
*s+3*      RAM    tag and both ways read
*s+4*      SEL    hit or miss, way chosen, LRU update, both ways' syndromes registered
*s+5*      ALN    old line and its syndrome picked, error class decoded
*s+6*      MRG    correct, merge the new bytes, new check bits
*s+7*      ARB    pending store write takes the bank and is written
=========  =====  ==================================================================

The reservation is made again for every lookup, so the lookups of two stores are at least two cycles
apart. A store to a set that an earlier store holds from RAM to MRG, or that the fill path is working on,
waits in the queue, so stores to one set are looked up at most once every six cycles. A store that
waits, or that loses its bank, moves later by the same number of cycles. A store that misses merges its
bytes at MRG into the buffer that already holds its line, or else into its reserved buffer, whose line
is then fetched. A store that hits, or that matches a buffer other than its reserved one, gives the
reservation back by its MRG cycle, so a store hit never holds a buffer. Stores are applied in
acceptance order.


Arbitration
-----------

Each bank grants one access per cycle, at ARB, in this fixed order:

1. the pending store write,
2. the fill path (victim read, fill write, repair, mark, and the memory-test and release walks),
3. the store lookup,
4. load 0,
5. load 1.

A load 1 request for a bank is refused whenever load 0 asks for that bank in the same cycle, whether or
not load 0 is granted. A crossing load is granted only when it gets both banks. Otherwise it takes
neither and returns retry.

The bank a load loses can be used by the fill path or by stores in any cycle while stores are queued or
in flight and while a line-fill buffer is waiting for its fill write. The testbench must accept a retry
there. A store's pending store write takes the bank at most 16 cycles after the store was accepted,
when nothing else delays it. So load 0 returns hit or miss, and so does load 1 unless load 0 asked for a
bank that load 1 needs in the same cycle, when these hold together:

* no store was accepted from 15 cycles before the load's cycle to 3 cycles after it,
* from the last store's acceptance to the load's ALN cycle, no line-fill buffer has been in use (kept
  buffers included) and the victim line has been empty,
* in that time the fill path has had no repair, mark or walk to do.

Stores accepted after the load are included because a store can reserve its buffer as early as the
cycle after it is accepted, and a reservation comes ahead of the load allocations of its cycle.

No load is promised progress while requests ahead of it in the order above keep its bank busy, while
other misses and stores hold the line-fill buffers, or while other misses replace its line before its
reissue.

Two loads to different banks that both hit return hit in the same cycle, so a sustained stream of such
loads gives two loads per cycle.


Fill and eviction ports
-----------------------

A miss allocates a line-fill buffer and issues one fill request with the line address and that number
as ``fill_req_id``. A store at the head of the queue reserves the lowest free buffer, and load misses
take the lowest free buffers left after that reservation. Requests are issued in allocation order, a
store's before the loads' of the same cycle. A request may wait on
``fill_req_ready`` for any time. The bus interface unit returns two beats per request, beat 0 (bytes
0-7) and beat 1 (bytes 8-15), each tagged with the request's ``fill_id``, in either order, interleaved
with other requests' beats, starting in the cycle after the request transfer at the earliest. Each
beat carries ``fill_poison``.

Every allocated buffer issues exactly one request, also when stores have written all 16 bytes of it
before the request leaves. The fill write does not wait for the request transfer, so the line can be
written, and ``ld_wake`` can pulse, before ``fill_req_valid`` is taken. The beats of that request are
then taken and dropped. A ``fill_req_id`` is not used again until both beats of its previous request
have been transferred.

``fill_ready`` is 1 from the end of reset onward and falls only in reset (see Resets). A beat for a
buffer whose bytes were all stored already is taken and dropped.

An eviction is two beats on the eviction port, beat 0 first, with ``evict_addr`` constant over both. When
``evict_ready`` stays 1 the beats go in consecutive cycles. Only one eviction is in progress at a time.
``evict_poison`` is 1 for a beat whose word was uncorrectable or poisoned.

The bus interface unit must obey these rules, and the testbench's model of it does:

* The beats of a request return the memory's line at the time of the request transfer, including every
  eviction whose beat 1 was transferred before it.
* Memory keeps a poison bit per 64-bit word, written with the word by every eviction beat from its
  ``evict_poison`` and returned as ``fill_poison``.
* It takes the same ``rst_n`` and drops every outstanding request, beat and eviction while ``rst_n`` is
  0. An eviction whose beat 1 was not transferred before reset is not written.
* Two requests for one line can be outstanding at once under different numbers (see Line-fill buffers).
  Each is answered on its own.


Line-fill buffers
-----------------

There are ``LFB_COUNT`` line-fill buffers, a parameter of ``dcu`` that is 2 by default and may be 2 or
3. A buffer holds the line address, 16 data bytes with a valid bit each, a stored-bytes flag, a poison
bit per 64-bit word and its state.

* Fill beats write only the bytes that no store has written. A poisoned beat sets the poison bit of its
  word. Once stores have written every byte of a word, in one store or several, its poison bit is 0,
  whether the beat came before or after them.
* Loads match a buffer from RAM onward and take its valid bytes. A store lookup that matches a buffer
  merges into it.
* When every byte is valid, the fill path reads the victim (see Replacement) and writes the line into
  the chosen way with fresh check bits. Poisoned words are written with the poison pattern. The line is
  written dirty when the buffer holds stored bytes or a poisoned word.
* After its fill write a buffer matches only loads whose bank read came before that write. For later
  lookups and allocations it does not match. It takes its remaining beats, which are dropped, and is
  freed when both beats have arrived.
* When no way can be replaced, when both ways are locked as the fill path takes the buffer, or when
  allocation was off (``control[0]`` 0) as the buffer was allocated, the full buffer completes without
  a fill write and is kept. It stays hittable and ``ld_wake`` pulses.

A kept buffer that holds stored bytes is written back through the victim line and the eviction port as
soon as it is kept and its own fill request has been transferred, and again after every store that
merges into it. The eviction carries the whole line with the buffer's poison bits on ``evict_poison``.
Each write-back waits while the victim line is busy.

A kept buffer is released in the ALN cycle (*t+4*) of a load that used it and returns hit, when that ALN
cycle is the ``ld_wake`` cycle of the buffer's completion or later. It is also released when a new miss
or store lookup cannot get every buffer it needs and the kept one completed at least 64 cycles before. A
crossing miss that needs two buffers and finds only one free releases a kept one in this way. The new
request returns retry (a store waits in its queue) and finds the buffer free later. A write-back is
waiting from the cycle in which the buffer is kept with stored bytes, or in which a store merges into it
(the store's MRG cycle), through the cycle in which the victim line takes the line. A kept buffer is
never released while a write-back of it is waiting, and a hit in that time does not release it. With
both lines kept, a crossing load hits both and releases both.

A released buffer goes on matching loads and store lookups, which hit it and merge into it as before,
until it leaves. It leaves only in a cycle with no store lookup between RAM and MRG (*s+3* to *s+6*),
and not while a write-back of it is waiting. A store that merges into it therefore leaves in its
write-back before the buffer does, and no fill request for the line is raised in between. If it holds
stored bytes that have not been written back, it also waits for an empty victim line with no victim read
in progress, and those bytes leave through the victim line. Like a written buffer it is freed only when
both of its beats have arrived. These rules, and the case that breaks each, are in the note *Cuyuni-DCU
protocol models*, section Findings.

A fill request for a line is not raised while that line is in the victim line or on the eviction port.
A miss to such a line is allocated and answered with miss as usual, and its request is raised only in a
cycle after beat 1 of that eviction has been transferred. The write-back of a kept buffer waits until
its own request has been transferred, so the two never overlap. A request can still be waiting when its
line is chosen as a victim if stores have written that line whole, because the fill write does not wait
for the request. The request then stays valid through that eviction, and its beats are dropped.


Replacement and tag state
-------------------------

Each bank has one LRU bit per set, naming the way to replace next. A hit in way *w* by a load or store
lookup, and a fill write into way *w*, set it to the other way. It is cleared to way 0 by every tag
initialization.

The fill path does one operation at a time. It prefers a waiting mark, then a waiting repair, then the
write-back of a kept buffer, then the full buffer with the lowest number, then the next step of a walk.
As it takes a buffer it reads the LRU bit of the buffer's set. It starts the victim read only when the
victim line is empty and no store of that set is between RAM and the pending store write. From its
first request to its last write, store lookups to that set wait in the queue.

The victim read in cycle *n* reads both ways. The way is chosen at SEL in *n+2* from the entries read,
with the LRU bit read when the buffer was taken:

1. the first invalid way (valid 0, dirty 0) that is replaceable, way 0 before way 1,
2. else the LRU way if replaceable,
3. else the other way if replaceable,
4. else none, and the buffer completes without a fill write and is kept.

A way is replaceable when it is not locked and its entry is neither marked (valid 0, dirty 1) nor failing
parity, so a marked or failing entry is never chosen. Entries that fail parity in the victim read are
rewritten as marked by the fill write's own tag write, or by a tag write of their own when no way is
replaceable. A valid dirty victim goes to the victim line and leaves through the eviction port, after
the ECC corrector. The fill write is granted at *n+4* at the earliest, later only while pending store
writes to other sets of the bank take the bank. No store lookup or pending store write to that set is
granted from *n* to the fill write.

Way lock (``way_lock``) takes a locked way out of replacement in both banks. Hits, stores and
invalidations in a locked way go on as usual. Allocation off (``control[0]`` 0) makes every buffer
allocated from then on complete without a fill write.

Marked entries miss every lookup and are never replaced. The release command (``command[1]``) runs a
walk over every set of both banks that rewrites each marked entry as invalid, and marks any entry that
fails parity in the walk's read.

Tag word
~~~~~~~~

A tag macro word holds the entries of both ways of one set. Each entry has three even-parity bits, so
each group of seven bits and its parity bit have an even number of ones. An all-zero entry is invalid
and has good parity.

=========  ==============================
bits       content
=========  ==============================
[18:0]     way 0 tag (``addr[31:13]``)
[19]       way 0 valid
[20]       way 0 dirty
[21]       parity of bits [6:0]
[22]       parity of bits [13:7]
[23]       parity of bits [20:14]
[47:24]    way 1 entry, same layout
=========  ==============================


Errors
------

ECC code
~~~~~~~~

Each 64-bit word of a line has 8 check bits of a (72,64) SEC-DED code with odd-weight columns. Data
bit *i* has the column *H(i)*:

* for *i* from 0 to 55, the 8-bit values of weight 3 in increasing order (8'h07, 8'h0B, 8'h0D, 8'h0E,
  8'h13 and so on up to 8'hE0),
* for *i* from 56 to 63, the first eight 8-bit values of weight 5 in increasing order (8'h1F, 8'h2F,
  8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57).

Check bit *j* is the XOR of every data bit *i* whose column has bit *j* set. The syndrome is the stored
check bits XOR the check bits of the data read. A zero syndrome is no error. A syndrome equal to *H(i)*
is a single error in data bit *i*, and a syndrome of weight one is a single error in a check bit. Both
are correctable. Every other syndrome is uncorrectable.

=========================  ==============
data                       check bits
=========================  ==============
64'h0                      8'h00
64'h1                      8'h07
64'h8000000000000000       8'h57
64'h0123456789ABCDEF       8'h42
64'hFFFFFFFFFFFFFFFF       8'hD8
=========================  ==============

A word that must stay uncorrectable is written with the poison pattern, its computed check bits XOR
8'h03. The syndrome is then 8'h03, of even weight, so every data value reads as uncorrectable.

Where errors are handled
~~~~~~~~~~~~~~~~~~~~~~~~

With the ECC check enabled:

* Loads flag errors in the words they use, from the array or the pending store write, as in the load
  flags table.
* A store lookup corrects a correctable word before it merges. An uncorrectable word that the store
  does not overwrite whole is written with the poison pattern. The line becomes dirty as for every
  store.
* The victim line corrects correctable words on the way out. An uncorrectable word is evicted with
  ``evict_poison`` 1. A kept buffer's poisoned words are evicted with ``evict_poison`` 1.

With the ECC check disabled, no array word is checked anywhere. Loads get no ECC flag and cause no
repair, stores merge the words as read and write fresh check bits, and victim words leave as read with
``evict_poison`` 0. Poison from a line-fill buffer is still flagged to loads and evicted, and fill writes
still write the poison pattern.

With the tag parity check enabled, every entry read is checked, and only loads flag a failing one.
Entries found by a load or store lookup are marked by a mark of the fill path (see Flags). Entries found
by a victim, repair or walk read are marked by that operation's own tag write. With the check disabled,
parity is written but never checked, and marked entries stay marked.

Error logs
~~~~~~~~~~

The counts are 16 bits and saturate at 16'hFFFF. Each event adds one, however many words or entries
failed in it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - count
     - events
   * - ``corrected_count``
     - a load with status hit that used a word with a correctable error, a store lookup that hit and
       corrected a word it does not overwrite whole, an eviction whose corrector fixed a word (except an
       eviction made by a repair)
   * - ``uncorrectable_count``
     - a load with status hit that used an uncorrectable word, a store lookup that hit and found an
       uncorrectable word it does not overwrite whole, an eviction with one or more poisoned beats
       (from the array or from a kept buffer)
   * - ``parity_count``
     - a bank lookup by a load or store that read a failing entry (a crossing load counts once per
       bank), a victim, repair or walk read that found one

The read made by a mark is not counted. Words that the fill path reads but does not evict are not
ECC-checked. At most three events of one kind are counted in one cycle. A fourth corrected or
uncorrectable event in the same cycle (both loads, a store lookup and an eviction together) is dropped.

``first_error_low`` and ``first_error_high`` hold the line address of the first event counted in
``uncorrectable_count`` since the logs were last cleared. When several happen in one cycle, load 0 comes
first, then load 1, then the store lookup, then the eviction. A crossing load with uncorrectable words
in both lines logs the line of the even bank.


Register ring
-------------

``ring_in_valid`` and ``ring_in_data`` are sampled at each rising edge of ``ring_clk``. Every message
leaves on ``ring_out_valid`` and ``ring_out_data`` in the next ``ring_clk`` cycle, so a message sampled
in ring cycle *r* is driven in cycle *r+1*. The node takes one message per ring cycle. When
``ring_out_valid`` is 0, ``ring_out_data`` carries no message and its value is free.

=========  ===========================================================================
bits       field
=========  ===========================================================================
[31:30]    kind: 2'b01 read request, 2'b10 write request, 2'b11 read response, 2'b00 unused
[29:24]    node
[23:16]    register
[15:0]     data
=========  ===========================================================================

The node number is the parameter ``RING_NODE`` of ``dcu``, 6'h05 by default. A message for another
node, a read response and an unused message are passed on unchanged. A write request to this node is
applied and passed on unchanged. A read request to this node is passed on as a read response with the
same node and register and the register's value as data. Unused register bits read 0 and ignore writes.
Reads of other registers return 0, and writes to them are ignored.

=======  ====================  ======  ======  ===============================================================
reg      name                  access  reset   bits
=======  ====================  ======  ======  ===============================================================
8'h00    control               rw      16'h7   [0] allocate enable, [1] ECC check enable, [2] tag parity check enable, [3] retain tags after memory test
8'h01    way_lock              rw      16'h0   [0] way 0 locked, [1] way 1 locked, in both banks
8'h02    corrected_count       ro      16'h0   correctable ECC errors
8'h03    uncorrectable_count   ro      16'h0   uncorrectable ECC errors and poisoned evictions
8'h04    parity_count          ro      16'h0   tag parity errors
8'h05    first_error_low       ro      16'h0   line address [19:4] of the first uncorrectable error
8'h06    first_error_high      ro      16'h0   [11:0] line address [31:20], [15] valid
8'h07    command               wo      \-      [0] clear error logs, [1] release marked tag entries; reads 0
=======  ====================  ======  ======  ===============================================================

``control`` and ``way_lock`` live in the ``ring_clk`` domain, so a read returns a write made in an
earlier ring cycle at once. They cross to ``clk`` as one word, never bit by bit. The word is sent again
every 6 ``ring_clk`` cycles, so a settings write takes effect in ``clk`` no later than 6 ``ring_clk``
cycles and 3 ``clk`` cycles (about 321 ns) after its message is sampled. Until then the old word
applies. A command waits in the ring node for the next word and acts once in ``clk`` within the same
bound. The exceptions on reset are given in Resets and initialization.

The counts and the first address are kept in ``clk`` and cross to ``ring_clk`` as one snapshot, also
repeated every 6 ``ring_clk`` cycles. A read returns a snapshot that includes every event that happened
at least 11 ``ring_clk`` cycles (550 ns) before the read message is sampled. The counts and the address
in one snapshot belong to the same ``clk`` cycle.


Memory test
-----------

``mbist_en`` is a level request from the chip's memory-test controller. When the block samples it as 1
in cycle *c*, ``ld0_ready``, ``ld1_ready`` and ``st_ready`` are 0 from cycle *c+2* on at the latest.
Loads and stores accepted before they fall complete normally. The block then drains the pipeline, the
store queue, the pending store write, the line-fill buffers (waiting for their beats) and the victim
line. Kept buffers are released once their write-backs are made. It then walks every set of both banks
and evicts every valid dirty line, rewriting its entry as valid and clean. The walk reads each way of
every set once, 1,024 reads of at least five cycles each. After that ``mbist_ready`` rises, and at that
point the testbench finds every stored byte in its memory model.

While ``mbist_ready`` is 1, each cycle with ``mbist_we`` or ``mbist_re`` is an access to macro
``mbist_sel`` at word ``mbist_addr``:

* A write stores ``mbist_wdata`` under ``mbist_wmask``. Bits above the macro's width are ignored.
* A read returns the word, zero-extended to 64 bits, on ``mbist_rdata`` exactly 4 cycles later. It holds
  until the next read's data replaces it.
* A cycle with both is a write-through. The write is made and the read returns the written word.
* A read in the cycle after a write to the same word returns the new word.

Cycles with ``mbist_we`` and ``mbist_re`` at 0, and every access while ``mbist_ready`` is 0, do nothing.
``mbist_sel`` 14 and 15 select no macro. Writes there are ignored and reads return zero.

When ``mbist_en`` is first sampled 0 in cycle *c*, ``mbist_ready`` falls in *c+1*. The tags are then
initialized (256 cycles) unless ``control[3]`` (retain) is 1, and the load and store ports reopen in cycle
*c+258*, or in *c+2* with retain. With retain, the tags, the LRU bits and every macro word written by
the test are used as they are, which is how the testbench injects ECC and parity errors. The edge after
the one that samples ``mbist_en`` as 0 ignores it, so a new request is taken from the second edge on, and
it goes through the whole drain and walk again.

The load and store ports stay closed from the first request until the block leaves the test, whatever
``mbist_en`` does in between, so no load or store is accepted during the drain and walk and no line can
become dirty behind the walk. If ``mbist_en`` falls before ``mbist_ready`` rose, the drain and walk
finish all the same. When ``mbist_en`` is 1 again as the walk ends, that walk answers it and
``mbist_ready`` rises as for an unbroken request, because every line is still clean. The time to
``mbist_ready`` then counts from the first request, so it can be shorter than a whole walk after the
second. When ``mbist_en`` is still 0 as the walk ends, ``mbist_ready`` stays 0 and the block leaves the
test as above. A store accepted after the ports reopen is written back by the walk of the next request.

Macro numbers
~~~~~~~~~~~~~

Bank *b* (0 even, 1 odd) has the macros *7b + k*. The word address is the set index.

=====  =====================  =====  =====================================================
*k*    macro                  width  word content
=====  =====================  =====  =====================================================
0      data, way 0, low       64     bytes 0-7 of the line, byte *i* in bits [8i+7:8i]
1      data, way 0, high      64     bytes 8-15, byte *8+i* in bits [8i+7:8i]
2      data, way 1, low       64     as for *k* = 0
3      data, way 1, high      64     as for *k* = 1
4      tag                    48     both ways' entries (see Tag word)
5      ECC, way 0             16     [7:0] check bits of bytes 0-7, [15:8] of bytes 8-15
6      ECC, way 1             16     as for *k* = 5
=====  =====================  =====  =====================================================


Resets and initialization
-------------------------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in
their own clock. ``test_mode`` 1 bypasses both synchronizers. Every output of a domain is at its reset
value from the moment its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the whole ``clk`` domain: pipeline, store queue, pending store write, line-fill buffers, victim
       line, LRU, tags (through the initialization), error counts, first address and the ``clk`` copy
       of the settings
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (200 ns)
     - the whole ring node on ``ring_clk``: settings, the message register, the snapshot copy and the
       handshakes
   * - both together
     - each 4 ``ring_clk`` cycles (200 ns)
     - everything

=================================================  ============================
outputs                                            value in reset
=================================================  ============================
``ldN_ready``, ``st_ready``, ``mbist_ready``       0
``ldN_rsp_*``, ``ld_wake``                         0
``fill_req_*``, ``fill_ready``, ``evict_*``        0
``mbist_rdata``                                    0
``ring_out_valid``, ``ring_out_data``              0 (in ``ring_rst_n``)
=================================================  ============================

After ``rst_n`` is released the tag initializer writes every set of both banks invalid, which takes 256
cycles, with ``ld0_ready``, ``ld1_ready``, ``st_ready`` and ``mbist_ready`` at 0. ``fill_ready`` rises at
the third ``clk`` edge that samples ``rst_n`` as 1. The load and store ports open no later than 270
cycles after the first such edge. In the first cycle with ``ldN_ready`` 1 a load is
accepted and, the tags being empty, returns miss and issues its fill request. If ``mbist_en`` is 1 when
the initialization ends, the ports stay closed, and the drain and walk run as for any other request
before ``mbist_ready`` rises. A request sampled in the last cycle *c* of the initialization can find the
ports open in *c+1*, and they are closed from *c+2* on.

``rst_n`` alone drops every line-fill buffer, the victim line, the store queue and the pending store
write. Dirty lines in the arrays are lost with the tags. Loads accepted before the reset get no
response. The ``clk`` side starts with the default settings and holds its crossings idle for 63 cycles.
It then takes the ring's current word, no later than 66 cycles (about 471 ns) after the first ``clk``
edge that samples ``rst_n`` as 1, well inside the initialization. The ring keeps running and forwarding
messages, and reads of the counts return zero no later than 620 ns after that edge. A command that
``clk`` took less than about 3 ``ring_clk`` cycles before ``rst_n`` fell can act a second time after
the release. Both commands are harmless to repeat, but a repeated release walk runs after the
initialization and can make loads retry while it runs.

``ring_rst_n`` alone returns ``control`` and ``way_lock`` to their defaults and drops a command that
``clk`` has not yet taken. Messages sampled during the reset and at the first two ``ring_clk`` edges
after its release are dropped and not passed on. From the third edge on every message is handled. The
``clk`` side keeps its last whole settings word during the reset and takes the defaults no later than
6 ``ring_clk`` cycles and 3 ``clk`` cycles (about 321 ns) after the release. The counts and first
address are not cleared, but the ring's snapshot of them is. The first snapshot after the release
arrives at the sixth ``ring_clk`` edge after it, so reads of the error-log registers sampled at the
third to sixth edges return 0, and reads from the seventh edge on return the logs. Loads and stores go
on during a ring reset.

Whatever cycle of a settings or snapshot transfer a reset hits, the receiving side holds either the old
or the new word whole, and the handshake realigns after the release.

With both resets asserted together, the block starts as after ``rst_n`` with the default settings.


Scan and test pins
------------------

Chains 0 to 6 (``scan_in[6:0]``, ``scan_out[6:0]``) hold the ``clk`` flops and chain 7 holds the
``ring_clk`` flops. The chains are stitched by the flow, and the RTL drives ``scan_out`` to zero. In the
scan shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 50 ns.


Where requests meet
-------------------

With an empty store queue, a free line-fill buffer and no other traffic in the bank, a store that hits,
accepted in cycle *s*, and a load of an overlapping byte accepted in cycle *s + d* give these results.
The store's stages are those of the table in Store port.

=====  ================================================  ====================================
*d*    what the load meets                               status and data
=====  ================================================  ====================================
0      its ARB comes before the store lookup             hit, without the store
1      store lookup holds the bank at its ARB            retry
2      store not in the pending store write by its ALN   retry
3      store in the pending store write at its ALN       hit, with the store
4      store in the pending store write at its SEL       hit, with the store
5      store in the pending store write at its RAM       hit, with the store
6      pending store write holds the bank at its ARB     retry
7+     store in the array                                hit, with the store
=====  ================================================  ====================================

A load in the other bank is not affected. A second store behind the first shifts its own cycles as
stated in Store port, and the load then gets either the hit with every earlier store or a retry.

The next table gives, for each case in which requests can meet on one address or resource, the outcome
or that the order is free. "Hit data" is always the memory's bytes with every store accepted before the
load applied in acceptance order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Store accepted in cycle *s*, load of an overlapping byte accepted in cycle *t* with *t* ≤ *s*
     - On hit the load returns the bytes without the store. A store accepted in the same cycle as the
       load is ordered after it. The store's lookup comes after the load's ARB, so this store makes the
       load retry only through a merge into an older queue entry (see Status), or, when the load misses
       and the store is accepted no more than 3 cycles after it, through the buffer that the store
       reserves.
   * - Same, *t* = *s* + *d* for every *d* ≥ 1
     - On hit the load returns the bytes with the store. It returns retry while the store has not
       reached the pending store write by its ALN, and loses the bank in the cycle of the store lookup
       and of the store write. The order of these outcomes over *d* is free.
   * - Two stores to one line
     - Applied in acceptance order, later bytes winning. Consecutive stores to the queue's tail line
       merge.
   * - Two loads in one bank, one cycle
     - Load 0 is served. Load 1 returns retry, also when both read the same line and when load 0 loses.
   * - Crossing load losing a bank
     - Retry. Neither bank is read, nothing is updated, no flag is raised. A crossing load 0 also
       refuses both banks to load 1.
   * - Fill write against a store lookup to the same set
     - No store lookup or pending store write to the set is granted from the victim read to the fill
       write. A store reaches the line either before the victim read (its bytes leave with the victim
       if that line is evicted) or after the fill write (it hits the new line, or misses and refetches
       its line). A store to the filled line before its fill write merges into the buffer. No store is
       lost.
   * - Victim line against a miss to its line
     - The miss returns miss and gets a buffer. Its fill request waits until beat 1 of the eviction is
       transferred, so the fill returns the evicted data. A store miss to that line does the same.
   * - Two misses to one line
     - In one cycle they are in one bank, so load 1 retries. One cycle apart or later, the second
       returns retry, by the allocation compare or because the buffer lacks its bytes, until the
       buffer holds them. A store merges into the buffer. One fill request per line while a buffer
       matches.
   * - Miss to a line whose buffer has already made its fill write
     - The buffer no longer matches. The line is in the array and hits. If it was replaced before the
       buffer's beats arrived, a new buffer and a second fill request for the line follow.
   * - Correctable ECC error (single bit)
     - Hit with uncorrected data, replay 1. ``corrected_count`` +1. The line is evicted corrected if
       dirty, then invalidated. The reissue misses once the repair has run.
   * - Uncorrectable ECC error (two bits), clean line
     - Hit, replay 1. ``uncorrectable_count`` +1, first address logged. The line is invalidated and the
       reissue refills it.
   * - Uncorrectable ECC error, dirty line
     - Hit, error 1. ``uncorrectable_count`` +1 for each load that finds it. Eviction gives
       ``evict_poison`` 1 for the beat and +1 again.
   * - Poisoned fill beat
     - Loads of that word from the buffer get hit with error 1. The line is written dirty with the
       poison pattern, so later loads get error 1 and its eviction is poisoned. Stores that write the
       whole word, before or after the beat, clear the poison.
   * - Tag parity error
     - Error 1 with any status but an arbitration retry. ``parity_count`` +1 for each bank lookup that
       found it. The entry is marked and the other way decides hit or miss. A marked dirty line is lost.
       It is never evicted.
   * - Victim entry marked or failing parity
     - The entry is never chosen. A failing entry is marked by the fill's tag write and the read adds
       one to ``parity_count``. With no replaceable way the buffer is kept.
   * - Way locked (either or both), allocation off
     - Hits go on. With no replaceable way, or allocation off at allocation, full buffers are kept and
       ``ld_wake`` pulses, then released by a hitting load or a later miss after 64 cycles. A kept
       buffer with stored bytes is written back when it is kept and after every store that merges into
       it.
   * - Store to a kept buffer's line while the buffer is released
     - The store merges into the buffer if it compares with it before the buffer leaves, and the
       buffer then stays until the write-back that carries the store. Otherwise the store misses and
       refetches the line, after any write-back of the buffer's stored bytes. No store is lost.
   * - Crossing miss with one buffer free and another kept for 64 cycles or more
     - Retry, and the kept buffer is released. The reissue gets both buffers once the released one is
       freed, unless another miss takes one first.
   * - Store lookup that hits
     - The store's reserved buffer is free again by the store's MRG cycle, so a later miss can take it.
   * - ``mbist_en`` raised in mid-traffic
     - Ports close within two cycles, accepted requests complete, dirty lines are written back, then
       ``mbist_ready`` rises.
   * - ``mbist_en`` low for a cycle during the drain and walk
     - Ports stay closed. The running walk answers the request when ``mbist_en`` is 1 again as it ends,
       else the block leaves the test and a later request runs the whole drain and walk.
   * - ``rst_n`` alone, in mid-traffic
     - Outstanding work is dropped without responses. Ports reopen after initialization with the ring's
       settings. The first load misses.
   * - ``ring_rst_n`` alone, in mid-traffic
     - Traffic goes on. Settings return to defaults in ``clk`` no later than about 321 ns after release.
       Counts are kept.
   * - Both resets together
     - As ``rst_n`` alone, with default settings. Each is held for at least 4 ``ring_clk`` cycles.
   * - First access after ``rst_n``
     - In the first cycle with ``ldN_ready`` 1 a load is accepted and returns miss with a fill request
       from the lowest free buffer. A store in the first cycle with ``st_ready`` 1 is accepted and
       misses. Its reservation takes buffer 0 ahead of a load accepted with it, whose request then
       carries ``fill_req_id`` 1.
   * - First message after ``ring_rst_n``
     - Dropped at the first two ``ring_clk`` edges after release, handled from the third. A read of
       ``control`` then returns 16'h7.
