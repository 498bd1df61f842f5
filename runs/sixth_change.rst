The sixth RTL change
====================

The sixth RTL change takes on the cones under zero slack in the cone audit of run int5_final, and
two cones of the LRU and the fill request just above zero (specification, section RTL freeze, and
design review D22). Every part re-expresses the input of an existing register, copies a register,
or registers a term at the same edge as before, so no stage moves and no port changes its
behaviour. A second round takes on the cones under 0.5 ns in the audit of rtl6_final (design review
D25). We judged each round at synthesis and on the cone audit of its own global placement. Nothing
here was routed in detail or signed off.

Runs
----

Each run is ``make synth``, ``make global-place`` and ``make audit`` with ``FLOW_THREADS=2``. The
audit times the netlist at the slow corner with ideal clocks and the placement estimate, and lists
every endpoint under its 1.5 ns margin.

==============  ==========  ===================================================================
run             commit      content
==============  ==========  ===================================================================
int5_final      86c823c     RTL of the fifth change (f3fa21e), as in the record *The fifth RTL
                            change on the integration line*
rtl6_first      46e2d62     changes A to H below, with the parity count in its former form
rtl6_final      4a4f46b     the first round's RTL, which differs from rtl6_first only in the
                            parity count of the error log
rtl6b_final     7029918     the second round's changes A to C, the frozen RTL from then on
==============  ==========  ===================================================================

The audit report of rtl6_first was overwritten by that of rtl6_final in the same build folder. Its
summary line is in the flow's log, and its cone figures below are those read from the report before
it was overwritten.

What the audit of int5_final listed
-----------------------------------

The audit's worst cones, from its report::

    margin 1.500 ns: 853 endpoints in 98 cones; worst slack -0.631 ns, TNS -9.7 ns
       worst  count  depth deepest  buf  inv  endpoint                                     start point
      -0.631      1     21      21    7    2  u_load1.out_repair_bank                      u_lookup0.view_way
      -0.627     63     20      24    8    3  ld0_rsp_data                                 u_lookup0.view_way
      -0.586     42     20      23    9    1  ld0_rsp_data                                 u_lookup0.view_lfb
      -0.462      2     10      10    3    1  event_corrected                              evict_ready
      -0.445     35     21      25    9    2  ld1_rsp_data                                 u_lookup0.view_way
      -0.291      2     14      14    5    0  u_arbiter.taken_before_load0                 evict_ready
      -0.070      4     18      18    6    2  u_load1.buffer_short                         u_fill.beat_valid
      -0.010     16     24      24    2    3  u_ring_node.snapshot_clk                     u_ring_node.settings_clk

We read the worst path of each cone again on int5_final's global placement with the audit's
``repair_design``, using a scratch script that is not in the repository.

* The view select of ``ld0_rsp_data[29]`` stood in the south band at (1004, 229) um. Its output
  reached 0.90 ns at 0.85 ns slew into 8 loads and three fan-out buffers, and the view's AND-OR,
  also at y 145 to 220 um, was reached at 1.99 ns. The view then climbed to the aligner at y 1390
  to 1520 um (3.47 ns), and the rotate, bank select and mask took it to 6.24 ns. The victim line read
  the same view, and the line-fill buffers' data fed it, both in the south band, so global placement
  pulled it south (design review R11).
* ``u_load1.out_repair_bank`` ran from the same select through the syndrome select, the decoder and
  the word's use, and the select's fan-out cost about 1.5 ns before the decoder started.
* ``evict_ready`` enters on a ``sg13g2_buf_1`` at the south edge (0.6 ns). It then chose the
  eviction's event and the count, and climbed to the event flops at (1120, 955) um. Into the
  arbiter it ran through the victim line's next state and the fill path's request to the grant
  registers at y 880 to 970 um.
* The fill beat's valid at (972, 27) um ran through the beat write and the buffer's next byte
  valids to the shortfall flop at (1800, 1342) um.
* The flops named ``snapshot_clk`` are the error counters themselves. The clear command selected
  zero in front of each counter's 16-bit add.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 6 16 56 22

   * - part
     - commit
     - change
     - cone
   * - A
     - 8a77a28
     - The victim line takes the line and syndrome of the way chosen at SEL from ``victim_way``, a
       register on the lines' gated clock, so the view no longer serves the south band. Assertion
       ``victim_view_equal``.
     - ``ld*_rsp_data`` from ``view_way``
   * - B
     - d05ca5a
     - Each 32-bit quarter of the line has its own copy of every view select: the original, a copy
       on ``clk`` without reset, one on the line registers' gated clock and one with the enable
       ``sel_lookup | sel_engine`` (30 flops). Assertion ``view_select_copies``.
     - ``ld*_rsp_data`` from ``view_way`` and ``view_lfb``
   * - C
     - 296e516
     - Both ways' registered syndromes are decoded at ALN (four decoders per lookup), and
       ``view_array`` and ``check_way0`` pick and gate the class after them. Assertion
       ``view_array_ways``.
     - the load pipelines' repair, error and uncorrectable flags
   * - D
     - 66396de, 4a4f46b
     - The eviction's events are registered apart and added after the registers. Each counter
       forms its count plus 0 to 3, the increment picks one and the clear picks last. The second
       commit gives the parity count the same form, so that its saturation arm is reached.
     - ``event_corrected``, ``snapshot_clk``
   * - E
     - ab8894c
     - The victim line's next state and the fill path's request are given for both values of
       ``evict_ready``, and the ready picks at the arbiter's registered grants.
     - ``taken_before_load0``, ``read_store``, ``engine_takes``
   * - F
     - 1df620a
     - The fill path gives each buffer's next byte valids without the beat and the halves that the
       beat makes valid, and the beat comes in last per half.
     - ``buffer_short``
   * - H
     - a369a56
     - The LRU registers the fill set as 32 plus 16 one-hot flops when the read port takes it.
       Assertion ``fill_set_decoded``.
     - ``u_lru.all_ways`` from ``engine_set``
   * - G
     - 46e2d62
     - The fill request register's next valid, line and buffer number are worked out for both
       values of ``fill_req_ready``.
     - ``fill_req_addr`` from ``fill_req_ready``

Three commits change the bench only. 929ba0d places a single error at every data and check bit of
each word, way and bank in dirty lines in the ecc_errors run, and raises that run's watchdog to
170,000 cycles. 9b561c1 checks the replacement way after a fill write with no hit in between, in
the sets 17k of both banks, in the miss_backpressure run. 83de4b4 moves the single-error sweep
ahead of the saturation phase (section What was seen).

Synthesis gives 39,671 cells with the 14 macros and 604,843 um² of standard cells, against 38,810
and 591,697 um² for int5_final. The 861 cells (2.2%) include 84 more flops, which is every new
register (30 select copies, two victim ways, two ``view_array``, two eviction event flops and the
LRU's 48), so synthesis merged none of them.

Audit before and after
----------------------

``ld0_rsp_data`` in rtl6_final starts from ``u_lookup1.copy_enabled``, the ALN flags from
``u_lookup0.bank_syndrome``, and ``taken_before_load0`` from ``u_lookup1.read_store``. A cone
marked "not listed" has no endpoint under 1.5 ns.

======================================  ==================  ==============  ==============
figure                                  int5_final          rtl6_first      rtl6_final
======================================  ==================  ==============  ==============
synthesized cells                       38,810              39,598          39,671
endpoints / cones under 1.5 ns          853 / 98            974 / 135       790 / 104
worst slack (ns)                        -0.631              -0.151          -0.275
TNS (ns)                                -9.7                not read        -0.3
ALN flags (ns)                          -0.631 to -0.035    not listed      1.338 and above
``ld0_rsp_data`` (ns)                   -0.627              0.131           -0.017
``ld1_rsp_data`` (ns)                   -0.445              -0.151          0.149
``event_corrected`` (ns)                -0.462              not listed      not listed
``taken_before_load0`` (ns)             -0.291              0.190           -0.275
``read_store``, lookup 1 / 0 (ns)       -0.107 / -0.063     0.332 / 0.152   0.088 / 0.079
``buffer_short``, load 1 / 0 (ns)       -0.070 / 0.128      0.651 / 0.715   1.142 / 1.179
``snapshot_clk`` (ns)                   -0.010              not listed      not listed
``lfb_line`` (ns)                       0.072               1.252           0.920
``fill_req_addr`` (ns)                  0.333               not listed      0.850
``u_lru.all_ways`` (ns)                 0.453               1.06            0.967
======================================  ==================  ==============  ==============

The head of rtl6_final's report::

    margin 1.500 ns: 790 endpoints in 104 cones; worst slack -0.275 ns, TNS -0.3 ns
       worst  count  depth deepest  buf  inv  endpoint                                     start point
      -0.275      2     22      22    7    2  u_arbiter.taken_before_load0                 u_lookup1.read_store
      -0.017     95     21      21    7    3  ld0_rsp_data                                 u_lookup1.copy_enabled
       0.079      1     21      21    7    2  u_lookup0.read_store                         u_lookup1.read_store
       0.088      1     21      21    7    2  u_lookup1.read_store                         u_lookup1.read_store
       0.149     95     21      21    7    3  ld1_rsp_data                                 u_lookup1.copy_enabled

The new eviction event flops read 0.867 and 0.942 ns from ``evict_ready``. ``st_ready`` (0.273 ns)
and ``mbist_rdata`` (0.330 ns) read worse than on int5_final (0.554 and 0.716 ns), although the
change does not touch their logic, so the difference comes from the placement.

Checks
------

All of these ran on 83de4b4, whose RTL is that of 4a4f46b, unless named otherwise.

* ``verilator --lint-only -Wall`` gave no new warning.
* ``signoff run --only lock,design,bench,coverage,mutants -j 2`` passed all five. The bench's 12
  runs passed, coverage left nothing unreached (1,260 of 1,260 lines, 446 of 446 branches, and the
  dcu_events exclusion still matches its 2 points), and the mutants were caught 30 of 30 over all
  modules (one more proved equivalent, two set aside by rule) and 20 of 20 in control logic::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 2 s
      PASS  coverage     7 of 7 items passed, 164 s
      PASS  bench        16 of 16 items passed, 165 s
      PASS  mutants      2 of 2 items passed, 395 s

* The first mutation run, on 46e2d62, left three survivors::

      note: survivor 0 (all): rtl/dcu_lru.sv:67: '(read_bank == bank[0]) & (read_set[7:4] == high[3:0])' stuck at 0, in the logic of u_lru.fill_set_high
      note: survivor 3 (all): rtl/ecc_decode.sv:15: u_lookup0.g_way[1].g_half[1].u_decode.syndrome[6] inverted in 'syndrome == ECC_COLUMNS[column]', in the logic of u_lookup0.g_way[1].g_half[1].u_decode.flip (Yosys's $eq, pin A, bit 6 of 8)
      note: survivor 30 (all): rtl/ecc_decode.sv:15: u_lookup1.g_way[1].g_half[1].u_decode.flip[17] stuck at 0

  The sweep of 929ba0d and the replacement check of 9b561c1 catch them, and each new check was
  first seen to fail on a mutant made by hand. The coverage of that run also left the parity
  count's saturation in ``error_log`` unreached, which 4a4f46b answers.
* ``make model`` passed both models (messages 2,500,300 states, pipeline 4,533,264).
* Yosys induction (``sat -tempinduct`` from reset) proves the new ``error_log`` and ``dcu_events``
  equal at their outputs to those of 25953b2. The error log's proof fails on a deliberately wrong
  clear value.
* The bench of 83de4b4 was run on the RTL of 25953b2, where all twelve runs pass, with every input
  of the design recorded in each cycle. Replayed into the new RTL, the recording gave the same port
  outputs, error counters and first error address in all twelve runs, 644,206 ``clk`` cycles in
  all. A replay into the RTL of 25953b2 reproduces its own traces, and a mutated RTL diverges.

The miters, the hand-made mutants and the replay harness are not in the repository.

What was left
-------------

* The load view. The high word's view and its ``bank_line_data`` still stand in the south band
  beside the line-fill buffers' data (y 140 to 250 um), and the view climbs about 1.2 mm to the
  aligners. ``ld0_rsp_data`` reads -0.017 ns. The cure lies in the placement of those cells.
* The arbiter's grants. ``taken_before_load0`` now starts at the arbiter's own store grant flop in
  the spine, goes to the store queue in the north band and comes back as the next store request,
  22 cells. Some points of the path, read in the same way as those of int5_final above (arrival in
  ns, position in um)::

      u_lookup1.read_store$_DFF_PN0_/Q                             sg13g2_sdfrbpq_1         0.502   1070.8    901.2
      _31864_/A                                                    sg13g2_inv_1             1.362    899.3   1423.0
      _31955_/Y                                                    sg13g2_o21ai_1           3.386    772.7   1401.2
      channel_exit_0A36120/X                                       sg13g2_buf_4             4.279    925.0   1141.6
      _31956_/A                                                    sg13g2_inv_1             4.674   1039.9    897.8
      _32872_/Y                                                    sg13g2_nor2_1            6.795   1070.7    901.2

  The second round takes this trip out of the path (section The second round).
* The cones of design review R22 (``lfb_line``, the entry gate enable, the load port paths and
  ``ld1_rsp_status``) were not changed in the first round.
* The list is not empty, so by the rule of the specification's section Margin before routing no
  detailed route was started on this RTL.

What was seen
-------------

* Placement noise. rtl6_first and rtl6_final differ only in the error log's parity count, yet
  ``taken_before_load0`` moved from 0.190 to -0.275 ns (0.47 ns), ``ld1_rsp_data`` from -0.151
  to 0.149 ns and ``read_store`` of lookup 1 from 0.332 to 0.088 ns. A cone within about half a
  nanosecond of zero cannot be called fixed or broken on one placement.
* A weakness of the bench. After a memory-test walk, the ecc_errors run checks that dirty lines
  were written back, and that check compares words whose poison a store has left uncertain. With
  the single-error sweep after the saturation phase, the sweep's walk reported a partly stored,
  poisoned line of that phase as not written back on the RTL of 25953b2, where the run's stimulus
  differs from that on the new RTL. The sweep was moved ahead of the saturation phase (83de4b4), which
  keeps the case out of the run but does not mend the check.

Tree and global route of rtl6_final
-----------------------------------

Run ``rtl6_tree`` took the placed stages of rtl6_final (83de4b4, whose RTL is that of 4a4f46b)
through ``make cts`` and then ``flow/route.tcl`` with the flow of main, at 4 threads. The tree
stage's first repair opens with fewer and smaller misses than on int5_final::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.194 |      -11.6 |       -0.4 |      9 | u_arbiter.taken_before_load0\[1\]$_DFF_PN1_/D

against ``-0.295 ... 76 | ld0_rsp_data\[29\]`` on int5_final. The worst is the store grant's round
trip that the record above leaves open. The route stage then stopped at its detour check::

    route_detours: FAIL 5 nets route over 5.0 times their half-perimeter and longer than 1500.0 um (net33902, net34232, channel_exit_0T_net36091, net38344, net34958)

========================================  ==================  ==================
figure                                    int5_final          rtl6_tree
========================================  ==================  ==================
tree repair opens at (ns, endpoints)      -0.295 (76)         -0.194 (9)
tree stage slow WNS / TNS (ns)            +0.050 / 0          +0.056 / 0
tree stage fast hold (ns)                 0.025               0.028
pins over 0.9 / 0.6 ns at the tree        0 / 30              0 / 57
nets over 3 times their half-perimeter    97                  168
wire beyond their half-perimeters         21.0 mm             90.5 mm
of which driven in bank 0's channels      11.0 mm             32.6 mm
first-pass overflow, all regions          3,849               5,403
first-pass overflow, bank 0 macro rows    1,140               1,992
first-pass overflow, bank 0 spine edge    1,043               1,855
detour check                              passed              FAIL (5 nets)
========================================  ==================  ==================

The detoured nets run from bank 0's capture flops in channels A and B (``u_bank0.way_data``,
``u_bank0.entry``) to logic that the placer put in bank 0's channel T, across the macro rows,
where no north-south track is free. Two examples, traced through their buffers on the tree's
database: ``net33902`` carries ``u_bank0.way_data[82]`` from (349, 461) to a ``sg13g2_nand2_1`` at
(655, 745), half-perimeter 644 um and 3,463 um routed, and ``net34232`` carries
``u_bank0.entry[13]`` from (470, 816) to six loads from channel T to the south band. Which RTL
function those channel T cells belong to was not traced, since the netlist is written without
names for them. The new logic of the sixth change (the per-way decoders and the victim's select)
is the first suspect, but a placement of the same RTL without them was not made, so the share of
placement noise is unknown.

The same placement went through the tree and the route stage's global part once more with the
flow of runs record *Clock nets on the global routes* (the wide gate trees grouped by region and the clock nets above
the leaves routed first, run ``rtl6_clock_routes`` at e31d9a6). The tree opened at -0.194 ns over 4
endpoints and ended at +0.079 ns with fast hold at 0.030 ns and 57 pins over 0.6 ns, and the detour
check failed again on five nets from the same capture flops (``net33902``,
``u_lookup0.way_check[4]``, ``u_lookup0.entry[34]``, ``u_lookup0.way_check[16]``, ``net38344``),
with 158 nets over three times their half-perimeter, 79.6 mm beyond them and 35.1 mm of that in bank
0's channels. The clock routes do not touch these detours, which come from the placement of the
cells in channel T.

The second round
----------------

The second round takes on the cones that rtl6_final's audit listed under 0.5 ns, on the RTL of
83de4b4. We read their worst paths again on rtl6_final's global placement with the audit's
``repair_design``, using a scratch script that is not in the repository. Three of them spend most
of the cycle on wire that the logic does not need.

* The store grant left ``store_takes[1]`` at (1071, 901) um, reached the store queue in the north
  band at 1.54 ns, picked the next head there and came back down channel A's mouth to the spine at
  4.67 ns for the set compares, the reservation and the priority (6.80 ns at
  ``taken_before_load0[1]``). The store grant flops themselves read 0.079 and 0.088 ns.
* ``st_ready`` and the entry gate enables ran from ``join_from`` through the queue's valid bits down
  to the control unit's drain condition at y 733 to 761 um, and back north as ``accept_enable`` at
  5.40 ns. ``accept_enable`` was decoded from the whole next state, although the drain arms can never
  give RUN.
* ``mbist_rdata`` spent 1.6 ns on the fan-out of ``capture_select[0]`` from the west column to the
  far end of channel A. Only 5 of the path's 13 cells are logic.

Changes in the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ========  ===========================================================================
part   commit    change
=====  ========  ===========================================================================
A      9fdd7b8   The store queue gives ``head_request_held`` and ``head_bank_held`` and the
                 buffers ``reserve_valid_held``, as they stand without a grant in this cycle.
                 The arbiter ANDs them with ``~|store_takes``, so its own grant flops drop the
                 request after a grant. The queue's stage input keeps SEL, ALN and MRG.
                 Assertion ``granted_reserved``.
B      5b5814f   ``accept_enable``, ``load_ready`` and ``init_active_next`` are decoded from the
                 present state without the drain arms. Assertion ``next_decode``.
C      7029918   The four data-word capture selects get a copy ``capture_select_high`` for bits
                 63:32, kept apart by an asynchronous reset (8 flops). Assertion
                 ``capture_copy``.
=====  ========  ===========================================================================

A is equal because a granted lookup has always spent its reservation, so the old request for the
cycle after a grant was 0 whatever the queue held, and in every other cycle the old and new terms
are the same. B is exact in every state. The fourth cone, ``u_lru.held_valid`` from
``u_bank0.entry`` (0.488 ns, 11 of its 18 cells buffers), was left alone, because moving the hit
register into the bank would put the wire into the next cycle's update of the 512 LRU flops.

Synthesis gives 39,716 cells with the 14 macros and 606,091 um² of standard cells, against 39,671
and 604,843 um² for rtl6_final.

Audit of rtl6b_final
~~~~~~~~~~~~~~~~~~~~

Run rtl6b_final is ``make synth``, ``make global-place`` and ``make audit`` with ``FLOW_THREADS=2``,
as for the runs above. A figure given with its start point is the worst path of that endpoint from
that start point. On rtl6_final the paths from ``u_lookup1.aln_way`` to the arbiter and from
``st_addr`` to ``st_ready`` were hidden in the report behind worse start points. Their figures are
from the review's listing of every start point on the same placement.

===============================================  ===============  ===================================
figure                                           rtl6_final       rtl6b_final
===============================================  ===============  ===================================
synthesized cells                                39,671           39,716
endpoints / cones under 1.5 ns                   790 / 104        1,036 / 93
worst slack / TNS (ns)                           -0.275 / -0.3    -0.097 / -0.3
``taken_before_load0`` from ``read_store``       -0.275           not listed
``read_store``, lookup 1 / 0, from read_store    0.088 / 0.079    not listed
``st_ready`` from ``join_from``                  0.273            not listed
entry gate enable from ``join_from``             0.363            not listed (1.138 from ``st_be``)
``mbist_rdata`` from ``capture_select``          0.330            not listed (1.350 from
                                                                  ``read_captured``)
``u_lru.held_valid`` from ``u_bank0.entry``      0.488            1.049
*RTL not changed*
``taken_before_load0`` from ``aln_way``          0.460            0.348
``read_store``, lookup 1 / 0, from ``aln_way``   0.729 / 0.689    0.790 / 0.602
``join_from`` from ``st_addr``                   1.224            -0.041
``st_ready`` from ``st_addr``                    1.169            0.108
``u_load0.buffer_short`` from ``retired``        1.179            0.180
``lfb_line`` from ``retired``                    0.920            0.206
``u_fill.g_data.full`` from ``retired``          0.680            0.312
``load_arb_needs`` from ``ld1_size``             0.600            0.437
``ld0_rsp_data`` / ``ld1_rsp_data``              -0.017 / 0.149   0.081 / -0.097
===============================================  ===============  ===================================

The head of rtl6b_final's report::

    margin 1.500 ns: 1036 endpoints in 93 cones; worst slack -0.097 ns, TNS -0.3 ns
       worst  count  depth deepest  buf  inv  endpoint                                     start point
      -0.097     70     23      23    9    2  ld1_rsp_data                                 u_lookup1.copy_enabled
      -0.066     39     21      22   10    1  ld1_rsp_data                                 u_lookup0.copy_enabled
      -0.041      2      9       9    3    0  u_store_queue.join_from                      st_addr
       0.081     82     20      22    9    1  ld0_rsp_data                                 u_lookup0.copy_enabled
       0.108      1      8       8    3    0  st_ready                                     st_addr
       0.180      4     20      23    6    3  u_load0.buffer_short                         u_fill.retired
       0.206     56     24      25    7    2  lfb_line                                     u_fill.retired
       0.348      2     22      22    6    0  u_arbiter.taken_before_load0                 u_lookup1.aln_way

None of the five cones that the round changed is listed from the start points named. The store
request no longer carries the grant, and the arbiter's endpoints now start at ``u_lookup1.aln_way``
and run through the fill path's write decision at CHECK, which the round did not touch (design
review R23). The
``mbist_rdata`` cone left the list, but by the review's reading of rtl6_final's placement the worst
bits are in bits 31:0, which keep the original select, so the gain comes from the placement and not
from the copy (R24). Where the low-half ANDs stand in rtl6b_final was not read.

The rest of the list moved with the placement. Cones whose RTL did not change moved by up to 1.3 ns,
most of all the store port's line compare, whose compare copies were placed about 370 um from the
``st_addr[9]`` pin. The endpoints under 1.5 ns rose from 790 to 1,036 although the round's own
cones left the list. As in the first round, a cone within about
half a nanosecond of zero on one placement cannot be called fixed or broken. ``ld*_rsp_data`` (-0.097
to 0.283 ns) is left to the placement.

Checks of the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~

These ran on 7029918.

* ``verilator --lint-only`` gave no error and the same 28 warnings as 83de4b4.
* ``signoff run --only lock,design,bench,coverage,mutants -j 2`` passed all five. The 12 bench runs
  passed with the three new assertions in the compiled RTL, coverage left nothing unreached (1,265 of 1,265
  lines, 448 of 448 branches, and all four exclusions still match), and the mutants were caught 30
  of 30 over all modules (one more proved equivalent, two set aside) and 20 of 20 in control logic::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  design       14 of 14 items passed, 2 s
      PASS  bench        16 of 16 items passed, 178 s
      PASS  coverage     7 of 7 items passed, 258 s
      PASS  mutants      2 of 2 items passed, 438 s

* ``make model`` passed both models (2,500,300 and 4,533,264 states).
* Yosys equivalence of the old and new control unit passes, and fails on a deliberately wrong
  variant.
* The inputs recorded from the bench of 25953b2 on its RTL (644,363 cycles) and from the bench of
  83de4b4 on its RTL (643,057 cycles) were replayed into the new RTL. The port traces are identical
  in all twelve runs of each, and a deliberately wrong arbiter gives different traces.

The equivalence, the replay harness and the wrong variants are not in the repository.

A weakness of the bench. ``bench_cycles`` went from 10,387 to 10,507, with nothing changed at the
ports. The bench drives random values on the unused memory-test inputs during reset, and these
differ between builds from cycle 33, so the bench's stimulus differs from then on. The bench
therefore cannot show two RTLs equal, and only the replay of recorded inputs can.

Review after the build
~~~~~~~~~~~~~~~~~~~~~~

The plan of the round had a review from outside the plan, but the review came in after the RTL was
committed, because none had come back an hour after the plan was written. It found no fault of function and four other faults, which the design review lists as R23 to R26 with
their state against the RTL as committed.

* R23 (medium). The arbiter's endpoints keep two legs that the round does not touch, the fill path's
  lock from ``u_fill.retired`` (0.192 to 0.424 ns on rtl6_final's placement) and the CHECK request
  from ``aln_way`` (0.460 ns). Both are unchanged. In rtl6b_final ``aln_way`` is the worst start
  point of all three endpoints, so the lock leg reads no less than 0.348 ns there, but it was not
  read on its own.
* R24 (medium). The copy of the capture selects does not take the worst bits, as above.
* R25 (low). The plan gave *s+3* for the grant of a store accepted in the grant cycle of a lone
  entry. It is *s+2*, and the specification says so.
* R26 (low). The plan had no document text. The stage input that the review asked to narrow had
  already been narrowed to three stages in 9fdd7b8.

Left after the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``taken_before_load0`` and the store grant flops from ``aln_way`` (0.348 to 0.790 ns), the
  check's write decision through the fill path's next state to its write request. The cure named
  is per-way compares before the ``aln_way`` select, or outcomes registered for both values of the
  decision. It needs a plan and a review.
* The lock leg of R23, not read on rtl6b_final.
* The store port's line compare (``join_from`` -0.041 ns, ``st_ready`` 0.108 ns), which is a
  matter of where its compare copies are placed.
* ``u_lru.held_valid`` (1.049 ns in rtl6b_final), left without an RTL change.
* The list is not empty, so no tree or route was run on this RTL.

The load view beside the aligners
---------------------------------

The load view of each lookup stands by its sources after global placement, the high word in the
south band and by channel B, 1.1 mm below the aligners. On rtl6_final the path of
``ld0_rsp_data[21]`` from ``u_lookup1.copy_enabled[4]`` (-0.017 ns) takes the select's Q at
0.53 ns, three buf_1 of the select's fan-out to the AND-OR in the spine at y 450 um (2.06 ns), the
AND-OR (2.80 ns), the climb to the aligner at y 1,325 um (3.65 ns), and 3.0 ns in the aligner and
the last nets. Moving lookup 0's high-word view into the north band would lengthen its input nets
(``bank_line_data`` +134 mm, ``lfb_data`` +134 mm, ``psw_data`` +62 mm, selects +58 mm of
half-perimeter) and shorten its own nets by 72 mm, so the placer keeps it south.

A fence was not usable: this placer takes a region's free area as its box less every placement
blockage in the design, and a fence of 554 x 79 um got a target density of -0.09, stayed at
overflow 1.17 and stopped with RSZ-2008. A region of several boxes confines its cells to their
bounding box, a net weight of 20 did not move the placement in a small test, and
``placement_cluster`` stacks its cells on one point.

Commit 9a45f40 moved each bit's view cells next to the aligner inputs that they feed after global
placement, the selects to the median of their nets, and gave each select net one buf_4 for every 8
loads. It was judged at global placement and after legalizing, and then reverted, since the gain
does not survive legalizing and the change adds north-south wire through the middle of the stack,
where the detours of ``rtl6_tree`` already lie.

========================================  ====================  ====================
figure                                    rtl6_final            place18_trees
========================================  ====================  ====================
audit endpoints / cones under 1.5 ns      790 / 104             726 / 104
audit worst ld0 / ld1_rsp_data (ns)       -0.017 / 0.149        0.281 / 0.730
audit cones under 1.0 / 0.5 ns            54 / 13               51 / 9
half-perimeter wire                       5.53 m                6.21 m
nets spanning channel T's height          893                   1,304
placed, worst ld0 / ld1_rsp_data (ns)     0.200 / 0.272         0.117 / 0.353
placed, nets crossing a macro row         39                    130
placed, worst 100 paths with 4 or more    17                    52
buffers in series
========================================  ====================  ====================

The wire rows of place18_trees were measured on the same view placement without the select
trees. The placed figures of rtl6_final come from the legalized placement of run rtl6_tree. With
the selects moved first, the audit shows what they hid: ``ld0_rsp_data`` from ``lfb_data`` at
0.281 ns and from ``psw_data`` at 0.437 ns, and the ld0 aligner stands at x 1,500 to 1,700 um while
its response flops are at x 1,090 to 1,250 um, which costs about 0.6 ns in its last two nets. The
SEL paths into the select copies lost up to 0.49 ns. No tree or global route ran on the moved view.

Not done
--------

* Past the tree and the route stage's global part, nothing ran on the first round's RTL, and
  nothing past global placement on that of 7029918: no detailed route, extraction or sign-off. The
  audit's slacks are with ideal clocks on the placement estimate.
* Each RTL was placed once, and given the noise above, the figures near zero are single samples.
