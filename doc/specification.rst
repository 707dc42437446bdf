=========================
Telesto-WAU specification
=========================

Telesto-WAU is the window aggregate unit of the analytics query accelerator. It takes a sorted
window partition of up to 4,096 rows of 64-bit signed values, builds a 4-ary segment tree over it,
and then answers one window frame per row with the SUM, MIN or MAX of the rows inside the frame.
The tree is held in four identical bank partitions (``wau_bank``). A query partition
(``wau_query``) splits each frame into masked group reads, sends them to the banks and combines
the answers. The unit top (``telesto_wau``) packs incoming rows into leaf words, gathers child
aggregates into parent words, carries the buses between the partitions and holds the APB
registers. The core runs on ``clk`` at 1.125 GHz (889 ps) in ASAP7, or at 1.25 GHz (800 ps) in the
faster speed grade (section Speed grades), and only the APB slave runs on ``pclk``.

The ports and registers, and the outcome wherever two requests meet, are given in the Telesto-WAU
interface. Chip-level notes are in the Telesto-WAU integration notes.

Hierarchy
=========

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - instance
     - module
     - placed in
     - contains
   * - ``u_bank0`` to ``u_bank3``
     - ``wau_bank``
     - bank partitions
     - four ``fakeram_256x128`` behind ``wau_sram_sp``, the request queue
       (``wau_bank_queue``), the build reducer (``wau_build_reduce``) and the masked read
       reducer (``wau_read_reduce``)
   * - ``u_query``
     - ``wau_query``
     - query partition
     - frame split (``wau_frame_split``), context table (``wau_contexts``), per-bank issue
       (``wau_issue``), combine (``wau_combine``) and the output buffer (``wau_outbuf``) with
       one ``fakeregfile_128x64`` behind ``wau_sram_2p``
   * - ``u_ingest``
     - ``wau_ingest``
     - top corner
     - row acceptance, row count, leaf packing and the overflow rule
   * - ``u_gather``
     - ``wau_gather``
     - top column
     - aggregate alignment, partial parent words and the write bus register
   * - ``u_s0``
     - ``wau_station``
     - top column
     - station s0 between the query partition and bank 0
   * - ``u_s2``
     - ``wau_station``
     - channel c2
     - station s2 between bank 1 and bank 2
   * - ``u_apb``
     - ``wau_apb``
     - top corner
     - APB slave, clock domain crossing and the register file
   * - ``u_reset``
     - ``wau_reset``
     - top corner
     - reset synchronizer and the first reset pipeline register

Shared constants (operation codes, identities, level bases, ``NUM_CONTEXTS_DEFAULT``) live in
the package ``wau_pkg``. Clock gates, synchronizers and memories are reached only through their
wrappers (``wau_clock_gate``, ``wau_sync``, ``wau_sram_sp``, ``wau_sram_2p``).

RTL rules
---------

The sign-off register check pairs the netlist's flops with the RTL's bits by name. It pairs the
elements of an unpacked array correctly when every element is a register written in
``always_ff``, as in ``partial_valid_q`` and ``fifo_last``. It does not pair a one-bit unpacked
array whose element 0 is a wire and whose other elements are registers: it reads such an array
as a packed vector with its bits reversed. A delay line of that kind is therefore declared as a
packed vector, as ``tag_valid_q`` in the gather is (Telesto-WAU design review, DR-27).

A station (``wau_station``) registers both directions of the lanes that it carries, with a reset
on the valid bits only. Station s0 carries the four request lanes to bank 0 and the four
response lanes back (8 valid and 308 data bits). Station s2 carries the write bus and request
lanes 0 and 1 from bank 1 to bank 2, and aggregate and response lanes 0 and 1 back (8 valid and
547 data bits).

Tree layout
===========

A partition of N rows (1 to 4,096) is stored as six levels. Level 0 holds the rows, four to a
256-bit group word. Group g of level 0 holds rows 4g to 4g+3, and row 4g+j sits in lane j
(bits 64j+63 to 64j). Group p of level L+1 holds the aggregates of level-L groups 4p to 4p+3 in
lanes 0 to 3. Level 5 has a single group, the root.

Group g of level L is stored in bank ``g % 4`` at word ``base[L] + g / 4``. The four children of
any parent therefore come from the four banks, child j from bank j.

.. list-table::
   :header-rows: 1

   * - level
     - groups (N = 4,096)
     - base word
     - words per bank
   * - 0
     - 1,024
     - 0
     - 256
   * - 1
     - 256
     - 256
     - 64
   * - 2
     - 64
     - 320
     - 16
   * - 3
     - 16
     - 336
     - 4
   * - 4
     - 4
     - 340
     - 1
   * - 5
     - 1
     - 341
     - 1 (bank 0 only)

Bank 0 uses 342 of its 512 words and banks 1 to 3 use 341. As an example, row 1,000 is lane 0 of
level-0 group 250, held in bank 2 at word 62. Its ancestors are level-1 group 62 (bank 2, word
271), level-2 group 15 (bank 3, word 323), level-3 group 3 (bank 3, word 336), level-4 group 0
(bank 0, word 340) and the root (bank 0, word 341).

Rows and children that do not exist are filled with the identity of the operation.

.. list-table::
   :header-rows: 1

   * - code
     - operation
     - identity
   * - 0
     - SUM, wrapping modulo 2\ :sup:`64`
     - ``64'h0000_0000_0000_0000``
   * - 1
     - MIN, signed compare
     - ``64'h7FFF_FFFF_FFFF_FFFF``
   * - 2
     - MAX, signed compare
     - ``64'h8000_0000_0000_0000``

Code 3 is never stored. The operation is latched from the CTRL register at the first row of
each partition and stays fixed until that partition's query phase has ended.

Build
=====

Rows arrive on ``s_row`` at one per cycle, and ``s_row_tready`` stays high through the rows of a
partition. The ingest (``wau_ingest``) latches the operation at the first row, counts rows and
packs row r into lane r%4 of leaf group r/4. It hands full leaf words, and the last one padded
with identities, to the gather through a two-entry queue.

The gather (``wau_gather``) owns the write bus, which carries one word a cycle with a valid per
bank, a 9-bit word address and 256 bits of data. Its write bus register drives bank 0's west
``wr_*`` pins directly, bank 1 sees the same write in the same cycle through bank 0's
feedthrough, and banks 2 and 3 see it one cycle later through station s2. Each bank writes the
word of its lane and reduces it to a 64-bit aggregate in its build reducer, which returns on the
aggregate lanes.

The gather holds one partial parent word for each of levels 1 to 5. When the aggregate of child
3 of a group arrives, that parent word is complete and goes onto the write bus ahead of any
waiting leaf word. After the last leaf word, the gather closes the levels in turn from 1 to 5.
It waits until no aggregate of level L-1 is outstanding, then writes level L's partial word if it
holds at least one child, with the missing children set to the identity. A parent word with no
child is never issued. Level-5 aggregates are ignored. The build is complete when the root word
has been issued on the write bus. The top then pulses ``ctl_build_done`` to the query partition
with N, the latched operation and the overflow flag.

For N = 1 the build writes six words, all in bank 0: the leaf word with row 0 and three
identities, then one word at each of levels 1 to 5, each holding one child.

Bank latencies
--------------

A bank registers all its own inputs at the pins and drives all its own outputs from registers.
Its port-to-port latencies are fixed, with no ready signal, because a bank does not refuse a
request.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - path (at the bank's pins)
     - latency
     - registers
   * - write (``wr_valid[0]``) to aggregate (``ag_valid[0]``)
     - 3 cycles
     - input register, build reducer stage 1 (lane pairs {0,1} and {2,3}), stage 2 into the
       aggregate register
   * - read (``rq_valid[0]``) to response (``rs_valid[0]``)
     - 4 cycles
     - input register, request queue output with the SRAM address sampled, SRAM data masked
       and first reduce level, response register

The write is taken into the SRAM pair selected by address bit 8 at the end of the cycle after
it reaches the pin. Writes always go first in the request queue. A read that reaches the queue
in the same cycle as a write waits in the four-entry read queue and returns one cycle late, one
more cycle for each further write, and responses leave in request order. The input registers
of the write word, the read address and the mask have no reset, but their valid bits do.

Aggregate alignment
-------------------

The gather must see the four aggregates of one write in write order, even though banks 2 and 3
are one station further away in each direction. It registers bank 0's west ``ag_*`` lanes at
its input and delays lanes 0 and 1 by two more cycles. For a write on the bus in cycle t the
aggregates line up as follows.

.. list-table::
   :header-rows: 1

   * - bank
     - write at the bank
     - aggregate at the bank
     - gather input register
     - extra delay
     - seen by the gather
   * - 0, 1
     - t
     - t+3
     - t+4
     - 2 cycles
     - t+6
   * - 2, 3
     - t+1
     - t+4
     - t+6 (after s2 in t+5)
     - none
     - t+6

Without the delay, a partition of 16k+1 rows sent without gaps breaks the single partial word
per level. For N = 17, leaf group 3 (bank 3) is written one or two cycles before leaf group 4
(bank 0), but group 4's aggregate would arrive first and land in the level-1 word that still
waits for group 3.

The gather does not take the level and lane of an aggregate from the bank. When the write bus
register is loaded, the word's level and lane enter a tag line of six registers and leave it in
cycle t+6, beside the aligned aggregate. This fixed delay holds only because every bank returns
its aggregate exactly 3 cycles after the write reaches it. A change to the bank's aggregate
latency or to the stations must change the tag line with it. Assertions in the gather flag an
aggregate that arrives without its tag, or a tag without its aggregate.

Row overflow
------------

If row 4,095 arrives without TLAST, the partition is closed at that row with N = 4,096 and the
sticky overflow bit is set. The ingest keeps ``s_row_tready`` high and discards rows up to and
including the next TLAST, so that no row can reach a word of a higher level. This discard may
overlap the end of the build and the query phase. The next partition's rows are accepted only
after the query phase has ended and any row discard has finished.

Query
=====

The query phase starts with the build-complete pulse. The query partition latches N, the
operation and the overflow flag, and then takes exactly N frames. Frame k belongs to row k and
carries the first row in bits 11:0 and the last row in bits 27:16. A frame with first > last or
last >= N gives the identity without any read and sets the sticky range error. Otherwise the
result is the operation over rows first to last. ``m_result_tlast`` is set on result N-1.

Frame decomposition
-------------------

A frame is split into masked group reads, at most two a level. A boundary group that the frame
covers whole is not read at its own level. It is taken as one lane of its parent instead, except
at level 5, which has no parent. We number the entries of level L in order, so that entry e is
lane e & 3 of group e >> 2 (at level 0 the entries are the rows). The frame then needs the
entries

    a_L = ceil(first / 4^L) to b_L = floor((last + 1) / 4^L) - 1

of level L, and none of level L when a_L > b_L. We call a_L to b_L the level's span. Each span
is one add and one shift from the frame, so stage 1 of ``wau_frame_split`` computes all six at
once. The left group of a span is a_L >> 2 and the right group b_L >> 2. The left group is read,
with lanes (a_L & 3) to 3, when the span starts inside it (a_L & 3 is not 0). The right group is
read, with lanes 0 to (b_L & 3), when the span ends inside it (b_L & 3 is not 3). When both ends
fall in one group, that group is read alone with lanes (a_L & 3) to (b_L & 3), but below level 5
it is not read when the span covers all four of its lanes. A frame needs at most 11 reads, two
on each of levels 0 to 4 and one on level 5.

For example, the workload frame of row 199 covers rows 100 to 199 and needs four reads. At
level 2 its span is ceil(100 / 16) = 7 to floor(200 / 16) - 1 = 11, and at level 4 it is
ceil(100 / 256) = 1 to floor(200 / 256) - 1 = -1, which is empty.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 30

   * - level
     - span
     - groups
     - reads
   * - 0
     - 100 to 199
     - left 25 and right 49 are both covered whole
     - none
   * - 1
     - 25 to 49
     - left 6 from lane 1, right 12 up to lane 1
     - group 6, lanes 1 to 3 (bank 2, word 257), and group 12, lanes 0 and 1 (bank 0, word 259)
   * - 2
     - 7 to 11
     - left 1 from lane 3, right 2 covered whole
     - group 1, lane 3 (bank 1, word 320)
   * - 3
     - 2 to 2
     - one group alone, lane 2 only
     - group 0, lane 2 (bank 0, word 336)
   * - 4
     - 1 to -1
     - empty
     -

The reads cover rows 100 to 111 and 192 to 199 (level 1), 112 to 127 (level 2) and 128 to 191
(level 3). Level 5 has no parent, so its one group is read even when the frame covers it whole.
The frame 0 to 4,095 of a 4,096-row partition, for example, is a single read of the root word
with all four lanes.

On the 100-row sliding SUM workload this decomposition gives 5.02 reads a frame on average and 6
at most, or 5.02 / 2 = 2.51 reads a cycle across the four banks at one result per two cycles.
Reads still bunch on one bank. The frame 1,365 to 3,412 of a 4,096-row partition needs 11 reads
and puts nine of them on bank 1, so the split must be able to hand a frame's reads to a bank
queue over several cycles.

Query units
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - operation
   * - ``wau_frame_split``
     - Takes frames through an input and a holding register, computes the spans of all levels
       in stage 1 and the masked reads in stage 2, and then holds the frame's reads with a
       pending bit each. A frame enters the pending stage in the cycle in which the last reads
       of the frame before it are taken, provided that a context and an output buffer slot are
       free. It is given both there, and the context's read count is set. Each bank queue
       takes up to two of the pending reads a cycle.
   * - ``wau_contexts``
     - ``NUM_CONTEXTS`` entries, each with its accumulator, its count of outstanding reads and
       its output slot, behind a clock gate per context. A range-error frame takes a context
       too, with a count of 0 and the identity as its accumulator.
   * - ``wau_issue``
     - One 8-entry queue per bank that takes up to two pending reads a cycle, one read per bank
       per cycle into the request register that drives ``rq_*``, and an in-order record per
       bank (16 entries) with the context and a time stamp of each outstanding read. Responses
       go straight into the response register.
   * - ``wau_combine``
     - Merges up to four responses a cycle into their contexts, pipelined, with forwarding for
       back-to-back updates of one context. A context whose count reaches 0 enters the
       completion queue.
   * - ``wau_outbuf``
     - Slots are allocated in sequence by a running 7-bit counter that is never reset between
       partitions, with a valid bit and a last flag per slot in flops. The completion queue
       (``NUM_CONTEXTS`` entries) takes up to five contexts a cycle, from the four combine lanes
       and one range error, and moves one a cycle into the write register of the single write
       port. The reader follows slot order and keeps up to four results in flight, through a
       3-entry FIFO, to the skid register that drives ``m_result_*`` directly.

A context is freed when its result moves from the completion queue to the write register,
about one cycle after its read count reaches 0. A range-error frame enters the completion queue
one cycle after it takes its context, so its identity result keeps its place in row order like
any other.

The round trip stamps are 8 bits wide and count modulo 256. A bank never holds a read back, so
no read comes near 256 cycles and the difference of two stamps is the exact round trip.

Banks do not stall, so the query partition accepts a response on each lane in each cycle. A
read for bank k always leaves the query partition after the last build write for bank k has
left the top, and both take the same stations, so the bank's request queue sees the write first.

The query phase ends when all N results have been written into the output buffer, no read is
outstanding and any frame discard has ended. Only then does the query partition pulse
``ctl_phase_end``. It goes idle with ``s_frame_tready`` low until the next build completes.
Results may still be waiting in the output buffer at that point, and they drain while the next
partition is built.

Context count
-------------

``NUM_CONTEXTS`` is 12, set in ``wau_pkg``. The Telesto-WAU hand-off sheet, under Function,
plans 16 contexts and accepts 12 to 24, with about 20,000 cells in the query partition. We chose
the count from the first synthesis of the query partition and the bench's workload run on the
current RTL. Both are kept in the run records (``runs/``).

.. list-table::
   :header-rows: 1

   * - contexts
     - query partition cells
     - workload cycles per result
   * - 12
     - 23,712
     - 1.90
   * - 16
     - 26,319
     - 1.86
   * - 24
     - 30,662
     - not run

Twelve comes nearest the planned 20,000 cells. At 12 contexts the workload run takes 7,779
cycles for 4,096 results, and 7,779 / 4,096 = 1.90 cycles per result is under the goal of 2.0.
The bank queues, not the contexts, hold the split back on this workload, which is why 16
contexts gain only 0.04. The cell counts in the table come from the query partition synthesized
alone against a stand-in 889-ps constraint. With its own constraints it comes to 24,627 cells
(see Area and outline).

Frame TLAST and frame overflow
------------------------------

A frame TLAST on a frame other than N-1, or a missing TLAST on frame N-1, sets the sticky TLAST
error and changes nothing else. A row overflow adds one rule, and frame N-1 still sets the
TLAST error. When the latched overflow flag is set and frame N-1 comes without TLAST, the query
partition keeps ``s_frame_tready`` high and discards frames up to and including the next frame
with TLAST. These frames give no result and set no further error bit. Without this rule, the
extra frames of a partition of more than 4,096 rows would be taken as the next partition's
frames.

Read round trip
===============

The round trip is counted from the load of the request register in ``wau_issue`` to the load of
its response register. Without contention it is 7 cycles to banks 0 and 1 and 9 cycles to banks
2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - register loaded
     - edge, banks 2 and 3
     - edge, banks 0 and 1
   * - request register in ``wau_issue``
     - 0
     - 0
   * - station s0 in the top column
     - 1
     - 1
   * - station s2 in channel c2
     - 2
     -
   * - bank input register
     - 3
     - 2
   * - request queue output, SRAM address sampled
     - 4
     - 3
   * - SRAM data masked, first reduce level
     - 5
     - 4
   * - bank response register
     - 6
     - 5
   * - station s2
     - 7
     -
   * - station s0
     - 8
     - 6
   * - response register in ``wau_issue``
     - 9
     - 7

For banks 2 and 3 the count is 2 stations out, 4 cycles in the bank (input register to response
register) and 2 stations back, plus the response register, so 2 + 4 + 2 + 1 = 9. Banks 0 and 1
skip s2 in both directions, giving 7. Against the limit of 13 cycles, the slowest bank leaves 4
spare cycles for stages that placed timing may call for, such as a split of the SRAM output stage or
a further station. ``wau_issue`` keeps the longest round trip seen, which is read from the
ROUND_TRIP register.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - case analysis
   * - ``func``
     - 889 ps (800 ps in the 1.25 GHz grade)
     - 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

``clk`` and ``pclk`` are asynchronous to each other. ``pclk`` clocks only the APB side of
``wau_apb``. Each path between the two domains passes a two-flop synchronizer (``wau_sync``)
or a holding register that is stable while the other side samples it.

Clock gating uses the ICG cell ``ICGx1_ASAP7_75t_R`` behind ``wau_clock_gate``, with
``ENA = enable | ~rst_local_n`` and the test enable on ``scan_en``. The gate is therefore forced
on while its local reset is asserted, so that a reset clears the registers behind it. Each
memory clock pin has a gate of its own (``HIGH_DRIVE``, ``ICGx8DC_ASAP7_75t_R``, because the
smallest gate drives the 25 fF clock pin of a memory in some 200 ps at the slow corner), enabled
by the memory's own access enable: ``ce_in`` of each ``fakeram_256x128``, ``ren_in`` and
``wen_in`` for the read and write clocks of ``fakeregfile_128x64``. Power gives the reason.

.. list-table::
   :header-rows: 1

   * - level
     - gated registers
   * - ``wau_bank``
     - each of the four memories, build reducer and read reducer data stages
   * - ``wau_query``
     - the output buffer's read and write clocks, each context's registers, each issue queue
       entry, each pair of issue record entries, the frame split's stage 1, stage 2 and pending
       registers
   * - ``telesto_wau``
     - the gather's level registers and write bus register, each ingest leaf lane and each leaf
       entry's group and last flag

A register group goes behind a gate only where the RTL already has a load enable for it, and the
enable stays on the data as well. The register then holds exactly as before while the gate is
forced open in reset or scan shift. ``make gate-activity-LEVEL`` runs the workload on the RTL
and lists, from the routed netlist, the flops behind each gate with the gate's enable duty, and
the ungated registers by how often they load.

Resets
======

``rst_n`` is asserted asynchronously and released through the synchronizer in ``wau_reset``
(flops ``u_reset.sync_q[1:0]``, asynchronous clear), whose output is ``rst_sync_n``. In test
mode a bypass mux makes ``rst_sync_n`` follow ``rst_n``. From there a pipeline register
(``rst_pipe_n``) feeds the ``rst_n`` port of each partition and the top's own logic. It has one
copy for the top's units, one for each partition and one for station s2, so each copy can sit near
what it resets. Every unit and partition registers its ``rst_n`` input once more
(``rst_local_n``). These reset registers clear asynchronously and release on the clock, so the
assertion of ``rst_n`` reaches every register of the unit before the next clock edge, and the
release still takes two edges after ``rst_sync_n``. All other flops take a synchronous,
active-low reset from ``rst_local_n``, so that every scan flop has a scan twin. The reset
registers, the synchronizers and the core-reset flag keep their asynchronous clears and stay off
the scan chains. The APB holding registers and the core-side read data register have no reset, so
that a reset of one side during a handshake cannot change what the other side samples. Wide data
registers whose valid bit is reset may also go without one.

``presetn`` is asserted asynchronously and released through a two-flop ``pclk`` synchronizer
inside ``wau_apb`` (``preset_sync_q``), whose output resets the APB side's flops synchronously and gates ``apb_pready`` low at once. In test mode
the synchronizer is bypassed, as for ``rst_n``. ``presetn`` can therefore be released in any
phase of ``pclk``, and the APB side leaves reset at the second ``pclk`` edge after it rises.

The stream handshakes cannot wait for the pipeline. ``rst_sync_n`` is therefore also taken
unregistered as ``rst_async_n`` to the ingest and to the query partition, where it forces
``s_row_tready``, ``s_frame_tready`` and ``m_result_tvalid`` low in the same cycle as ``rst_n``
falls (``tready = rst_async_n & ready_q``). They stay low until the ready and valid registers
have left their synchronous reset.

This path carries a written timing exception. The assertion runs from the asynchronous input
``rst_n`` through the synchronizer's clear pins to the three stream outputs, and straight to
the clear pins of the ``pclk``-side core-reset flag. It is bounded by a maximum delay of one
``clk`` period (889 ps) without clock latency and has no hold check, because it is asynchronous
by design. ``presetn`` to the clear pins of the APB side is bounded in the same way. The release
is launched by ``sync_q[1]`` on ``clk``. It cannot change the ports, because the ready and valid
registers stay low for two more cycles, so the path from ``sync_q`` to the three ports is bounded
by one ``clk`` period in the same way instead of being timed against the output delay.

The APB crossing has a core-in-reset flag on the ``pclk`` side. A capture flop takes it
asynchronously from ``rst_n`` itself, not from the synchronized reset. Its release passes a
two-flop ``pclk`` synchronizer, whose stages ``rst_n`` clears at the same time, and then two
ordinary ``pclk`` flops before the APB logic uses it. The two flops resynchronize the
asynchronous assertion, so the APB logic sees the flag two ``pclk`` edges after ``rst_n`` falls.
They have no reset, because ``presetn`` must never report the core as down, and they refill
while the ``presetn`` synchronizer still holds the APB side. While the delayed flag is set, a
waiting access completes with ``apb_pslverr`` and zero data and no new request is raised. In
test mode the capture flop and its synchronizer are held released.

Reset of one domain alone
-------------------------

``rst_n`` alone restarts the core empty. The ingest, gather, stations, partitions and core
registers return to their reset values, results in the output buffer are lost, and the tree
words in the SRAMs are left as they were but are not read before the next build overwrites
them. The stream sources must restart at the first row of a new partition. On the APB side, an
access in flight or started while the delayed flag is set completes with ``apb_pslverr`` and
zero data, and a write is dropped. The flag clears at the fifth ``pclk`` edge after ``rst_n``
rises (capture flop, two synchronizer stages and two ordinary flops), or at the sixth if the
capture flop resolves late. Accesses therefore end with ``apb_pslverr`` for about 5 ``pclk``
periods after ``rst_n`` rises, and complete normally after that. The Telesto-WAU interface gives
the exact rule for the first access after a core reset, under Ports in reset.

``presetn`` alone restarts the APB side. ``apb_pready`` is low while ``presetn`` is low and
until the APB side leaves reset, and the core keeps its state, its registers and any build or
query in progress. A write whose request the core side had already taken before ``presetn`` fell
takes effect, and one whose request it had not yet seen is lost. A write in flight at
``presetn`` may therefore take effect or not. A read in flight has no effect.

Minimum reset lengths
---------------------

``rst_n`` must be low long enough to clear the core pipelines and to end any APB access across
the crossing before the core side leaves reset. Counting the worst phase of each clock, the
steps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step after ``rst_n`` falls
     - ``pclk`` periods
     - ``clk`` cycles
   * - flag capture (asynchronous clear of the capture flop and both synchronizer stages)
     - 0
     -
   * - first of the two ordinary ``pclk`` flops, including the asynchronous phase
     - 1
     -
   * - second flop, the flag reaches the APB logic
     - 1
     -
   * - APB side completes the access with ``apb_pslverr`` and drops ``req``
     - 1
     -
   * - core side's two-flop synchronizer sees ``req`` low, including the phase
     -
     - 3
   * - total derived
     - 3
     - 3
   * - margin for a late-resolving synchronizer stage on each side and the APB completion cycle
     - 2
     - 1
   * - minimum for the crossing
     - 5
     - 4

On the core side alone the reset needs two edges of pipeline (``rst_pipe_n``, ``rst_local_n``)
and one edge to apply the synchronous reset behind a clock gate, plus one cycle for the phase,
which is 4 cycles. We ask for 8, so that one more reset pipeline stage can be added if the reset
distribution needs it without changing this figure.

The minimum length of ``rst_n`` is therefore the longer of 5 ``pclk`` periods plus 4 ``clk``
cycles and 8 ``clk`` cycles. In the ``func`` mode this is 50 + 3.6 = 53.6 ns. With both clocks at
10 ns in the ``shift`` mode it is 90 ns.

``presetn`` must be low for at least 3 ``pclk`` periods (30 ns). The assertion clears both
stages of its synchronizer at once, which closes ``apb_pready`` at once and holds the APB side's
registers in their synchronous reset. ``req`` is one of them, so it is low from the first
``pclk`` edge after the assertion, and within 4 ``clk`` cycles (3.6 ns) of that edge the core
side sees ``req`` low and drops ``ack``. The APB side's ack synchronizer has no clear and keeps
sampling ``ack``. A new access starts only once the ack synchronizer shows ``ack`` low, so a
stale acknowledge cannot complete the first access after the release. The APB side leaves reset
at the second ``pclk`` edge after ``presetn`` rises, so with 3 periods low the synchronizer
shows ``ack`` low by then and the first access starts without waiting. With the two edges of
the synchronizer's release, the two unreset flops of the core-reset flag also see at least four
``pclk`` edges before the APB side takes an access, so they hold the flag's state by then.

Scan
====

Scan is full scan, inserted after synthesis by the project's own scripts. A chain holds at most
500 flops and stays inside one partition or the top, and the ``pclk`` flops form a chain of
their own. The first stage of each synchronizer, the flops of the ``rst_n`` and ``presetn``
synchronizers and the ``pclk``-side flag's capture flop are on no chain. ``test_mode`` bypasses
both reset synchronizers and holds the core-reset flag released, and ``scan_en`` drives the
clock gates' test enable.

.. list-table::
   :header-rows: 1

   * - level
     - flops (first synthesis)
     - chains
     - flops a chain
     - flops that still fit
     - ``scan_in`` bits at the top
   * - ``wau_bank`` (each)
     - 736
     - 4
     - 184
     - 4 x 500 - 736 = 1,264
     - ``[4k+3:4k]`` for bank k
   * - ``wau_query``
     - 4,974
     - 12
     - at most 415
     - 12 x 500 - 4,974 = 1,026
     - ``[27:16]``
   * - top, ``clk``
     - 3,518
     - 8
     - 493 in the column, 278 in channel c2
     - 8 x 500 - 3,518 = 482
     - ``[35:28]``
   * - top, ``pclk``
     - 60
     - 1
     - 60
     - 440
     - ``[36]``

This gives 4 x 4 + 12 + 8 + 1 = 37 chains, the count planned before synthesis. A partition's
chain count is a pin count on its abstract and freezes with it. The first floorplan kept a
third of room at each level. The measured counts leave the bank far more than that, but a query
chain can grow only to 500 / 415 = 1.20 times its length and a top core chain to
500 / 440 = 1.14 times. These counts come from the complete RTL, so only fixes can still add
flops. The top's flops in channel c2 (station s2) form two chains of their own, so that no chain
crosses a bank, which leaves the six column chains at 493 flops and little room. The bank and query
chains are stitched in their placed netlists, and ``scan_out`` is tied to 0 in the RTL.

The shift paths are repaired for hold in the implementation runs, which leave ``scan_en`` free.
A link of a chain, from one scan flop's output to the next flop's SI pin, is a short local wire,
and it needs hold buffers only where its two flops hang on different clock leaves, whose skew it
then sees. The stitch orders each chain by location before the tree exists, and in release 1.6
nearly every link hold buffer of the query partition sat on such a link (344 of 344 cells). In
the query partition and at the top the flow therefore regroups each chain once the tree stands
and before hold is repaired. A chain keeps its flops and its ports, its flops follow each other
leaf by leaf, the leaves in the order in which the chain first met them and the flops of a leaf in
their stitched order, and the chain file is written again. This cut the links between leaves
from 2,422 to 700 in the query partition and from 1,701 to 376 at the top (release 1.7). The
bank's four chains had 146 such links with 38 hold cells, and its chains stay in stitched order.

Floorplan
=========

The outline is a rectangle 2.5 times as wide as it is high, with all signal ports on the west
edge. The figures below come from the placed areas measured on the current RTL. The outline is
fixed at RTL freeze from the areas measured then and never grows after that. The flow's
geometry settings hold every number in this section.

::

    west edge (all ports)
    +--------+--+---------+--+--------+--+--------+--+--------+--+--------+
    |        |cq|         |c0|        |c1|        |c2|        |c3|        |
    | query  |  |   top   |  |  bank  |  |  bank  |  |  bank  |  |  bank  |
    |        |  |  column |  |   0    |  |   1    |  |   2    |  |   3    |
    +--------+  |         |  |        |  |        |  |        |  |        |
    | corner |  |         |  |        |  |        |  |        |  |        |
    +-----------+---------+--+--------+--+--------+--+--------+--+--------+
    south edge channel (clock trunk, reset, scan, cfg_op)

x is measured from the west edge and y from the south edge.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - holds
   * - west strip
     - 0 to 6
     - 38 to 184
     - port buffers of the query partition's stream ports
   * - ``u_query``
     - 6 to 64
     - 38 to 184
     - frames in and results out on its west side, ``rq``, ``rs`` and ``ctl`` on its east side
   * - top corner
     - 0 to 64
     - 0 to 38
     - ingest, APB, reset synchronizers, port buffers of the corner ports
   * - channel cq
     - 64 to 73
     - 10 to 184
     - wires
   * - top column
     - 73 to 118
     - 10 to 184
     - steering, gather, write bus register, station s0 in a strip from 112 to 118 along c0
   * - channel c0
     - 118 to 127
     - 10 to 184
     - wires
   * - ``u_bank0``
     - 127 to 200.5
     - 10 to 184
     -
   * - channel c1
     - 200.5 to 209.5
     - 10 to 184
     - wires
   * - ``u_bank1``
     - 209.5 to 283
     - 10 to 184
     -
   * - channel c2
     - 283 to 295
     - 10 to 184
     - station s2
   * - ``u_bank2``
     - 295 to 368.5
     - 10 to 184
     -
   * - channel c3
     - 368.5 to 377.5
     - 10 to 184
     - wires
   * - ``u_bank3``
     - 377.5 to 451
     - 10 to 184
     -
   * - east strip
     - 451 to 460
     - 10 to 184
     - tie cells of bank 3's unused east inputs
   * - south edge channel
     - 64 to 460
     - 0 to 10
     - clock trunk, reset, scan, ``cfg_op``

The query partition sits 6 um from the west edge. The strip between them has rows of the top's own,
so each stream port gets its port buffer beside its pin, like every other port of the unit. Bank 3
ends 9 um short of the east edge, so that the top's wires can reach the pins on its east edge and
its unused east inputs get their tie cells there. Station s0 is fenced into a 6-um strip of the
column along channel c0. A fence keeps every other cell out, and fenced over the whole column it
pushed the gather under the banks into the south channel, where global routing overflowed at bank
0's west edge. Station s2 has the rows of channel c2 to itself, and its flops form scan chains of
their own, since a chain that turned from the column to c2 would cross two banks at their north
edge, where no channel runs.

Size
----

The planned size of each level is what its synthesis measures on the frozen RTL. The first
estimates, made before any RTL existed, assumed far more logic in the bank and the top. The sign-off
limits also carry a ceiling on synthesized cells, about twice the planned size, which catches a
synthesis that goes wrong and is not a target. Routed counts include the clock tree, scan, hold
and repair buffers, tie and tap cells, but no fill. They come from the release run of commit
4132f6a, recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - planned (synthesis)
     - flops
     - sign-off ceiling
     - routed
   * - ``wau_bank`` (each of four)
     - 22,000
     - 5,140
     - 736
     - 10,400
     - 7,553
   * - ``wau_query``
     - 20,000
     - 24,573
     - 4,974
     - 40,000
     - 28,032
   * - ``telesto_wau``, own logic
     - 12,000
     - 9,114
     - 3,586
     - 18,400
     - 17,342

The bank is far below its estimate, which assumed much more logic. Its 512 words sit in the four
macros, and its logic is little more than the 256-bit write register, two 64-bit reducers and the
response path. Its feedthroughs are wires in the RTL and gain buffers only in the layout. The top's
own logic is also below its estimate. The query partition is above it, mostly in the contexts, the
combine stage and the issue queues. Nothing is added or cut to move a count toward the first
estimates. The unit holds 5,140 + 24,573 + 9,114 = 38,827 unique synthesized cells, and with four
banks 4 x 7,553 + 28,032 + 17,342 = 75,586 placed cells, against the 120,000 first estimated.

Area and outline
----------------

The height is set by the bank. Its two macros stack to 2 x 84.0 = 168 um in each column, and
the blocked strip above each stack adds 6 um, which makes 174 um. The 10-um south edge channel
below the banks brings the unit to 184 um, and the 2.5:1 ratio then gives 460 um of width.

Each partition's outline is sized from its routed area (cells, taps and macros after the clock
tree, hold repair and port buffers), so that the routed utilization lands at its target or at most
one point below it. The outlines were first set from placed areas, and the routed partitions then
filled 53.3% (bank) and 56.1% (query) of them. The routed areas below come from the partition
runs of commit 22bf9a0.

.. list-table::
   :header-rows: 1

   * - level
     - routed area (um²)
     - macro area in it (um²)
     - target
     - outline (um)
     - routed utilization
   * - ``wau_bank``
     - 6,582
     - 4 x 16.72 x 84.0 = 5,618
     - 52%
     - 73.5 x 174
     - 6,582 / 12,789 = 51.5%
   * - ``wau_query``
     - 4,531
     - 8.36 x 33.6 = 281
     - 54%
     - 58.0 x 146
     - 4,531 / 8,468 = 53.5%

The bank takes 6,582 / 0.515 / 174 = 73.5 um, and the query partition 4,531 / 0.535 / 146 = 58.0 um,
each aimed at half a point under its target. The spare cells of release 1.4 add 22.5 um² to the bank
and 32.7 um² to the query partition, which then fill 51.6% and 53.8% of their outlines routed
(release 1.4 run of commit b2ceab1), inside the same bands. The bank's pins keep their heights, so
one master still serves all four positions. The width then closes as follows, and the top column
gives up what the partitions took.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
   * - west strip
     - 6
   * - query partition and corner
     - 58
   * - channel cq
     - 9
   * - channels c0 and c1
     - 9 + 9
   * - channel c2 with station s2
     - 12
   * - channel c3
     - 9
   * - four banks
     - 4 x 73.5 = 294
   * - east strip
     - 9
   * - top column
     - 460 - 6 - 58 - (9 + 9 + 9 + 12 + 9) - 294 - 9 = 45

The top's own cells take 1,547 um² in synthesis and 2,482 um² routed (commit e162e04), against
45 x 174 + 64 x 38 + 6 x 146 = 7,830 + 2,432 + 876 = 11,138 um² of column, corner and west strip,
about 22%. Station s2 sits in channel c2 on top of that.

Channels are at most 12 um wide, and those that carry only wires are 9 um. They can be that
narrow because the buses only cross them. The write bus pins are at equal y on both sides of a
bank, so the write bus crosses straight. The lane-shifted buses (``ag``, ``rq``, ``rs``) must jog
in the channel from the y of lane k+1 to that of lane k. With the pins of the lanes interleaved
bit by bit, that jog is a few pin pitches. With each lane's pins in a block of its own, it would
need hundreds of vertical tracks, more than a 9-um channel holds.

Bank layout and pins
--------------------

A bank has its two macro columns against its west and east edges, pins facing the logic in the
middle. The low halves (bits 127:0) are in the west column and the high halves in the east
column, mirrored as needed. Rows under 14 um beside a macro get no taps, so the 6-um strip above
or below each stack is blocked. The lane feedthroughs cross the bank on M6 over the macros and on
M4 and M6 through the middle. They are buffered but not registered.

Bank pins sit on the west and east edges on M4 and M6, with lane k+1 on the west side at the
same y as lane k on the east side and ``wr_addr`` and ``wr_data`` at equal y on both sides, so
that one master serves all four positions. ``clk``, ``rst_n``, ``cfg_op`` and the scan pins are on
the south edge on M5. The west edge carries 845 signal pins (269 ``wr``, 260 ``ag``, 56 ``rq``,
260 ``rs``) and the east edge 700. On M6 alone, one pin on every second track (0.128 um) gives
174 / 0.128 = 1,359 places per edge. The west edge needs 62% of them, and M4 adds room.

The query partition has its streams on its west edge, ``rq``, ``rs`` and ``ctl`` (346 pins) on
its east edge facing the top column across channel cq, and ``clk``, ``rst_n`` and scan on its
south edge.

Routing layers
--------------

Partitions route on M1 to M6. The top routes signals on M1 to M7. The chip's own network crosses
the whole outline on every third M7 track, and the top leaves those tracks alone. A script puts
routing blockages on every third M7 track (a 0.192-um pitch over the 0.064-um M7 grid) across
the whole outline, aligned to the chip's track grid. M8 and M9 carry power only.

Power grid
==========

Each partition has its own grid on M1 to M6 with its supply pins on M6. The top has an M8 and
M9 mesh over the whole outline. It reaches the partitions' M6 pins, and its own cells in the
column, corner, strips and channels, through via stacks that land on the unit's own M7 tracks, not
on the tracks left to the chip. The M8 and M9 straps are 1.8 um wide at a 5.6 um pitch, VDD and VSS
1.0 um apart. That is just under the 1.805 um at which the deck wants two cuts for every via, and
the spacing is the one the deck wants beside straps wider than 1 um. The M7 straps are one track
wide at a 4.8 um pitch, because wider ones would cover the chip's network tracks.

The static IR drop limit of 3% per rail is shared as 2% for the top and 1% for each partition,
because the drops of the two levels add. The drop is taken at the typical corner, at which the
power is taken, so at 0.70 V that is 14 mV for the top and 7 mV inside each partition. The analysis
feeds each rail from the chip's bump sites over the unit. The chip's bump map is not given, and we
assume each rail's bumps on a 50-um grid with 16-um pads, VDD pads centred at x = 25 + 50i um and
VSS pads at x = 50 + 50i um, both at y = 25 + 50j um. Each rail is fed at every M9 strap of its own
that lies wholly under one of its pads, at the pad's centre and 6 um above and below it (264 points
a rail). A partition is fed over its own M6 supply pins.

Each memory is charged its Liberty power at the workload's activity plus 4 mW for a
``fakeram_256x128`` and 2 mW for the ``fakeregfile_128x64``, and the logic its power at the
activity of the workload run. At release 1.8 the unit draws 103.5 mW at 1.125 GHz: 21.28 mW in
each bank, 13.20 mW in the query partition and 5.2 mW in the top's own cells. At 1.25 GHz it draws
107.3 mW (limit 120 mW): 21.86 mW in each bank, 14.27 mW in the query partition and 5.6 mW in the
top (the whole sign-off runs with ``--record`` of both grades before the release run). The table
gives the 1.125 GHz grade, and the 1.25 GHz grade in the second line of each level.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - drop VDD
     - drop VSS
     - limit
   * - ``wau_bank``
     - 21.3
     - 0.41%
     - 0.37%
     - 1%
   * - ``wau_bank``, 1.25 GHz
     - 21.9
     - 0.35%
     - 0.35%
     - 1%
   * - ``wau_query``
     - 13.2
     - 0.27%
     - 0.25%
     - 1%
   * - ``wau_query``, 1.25 GHz
     - 14.3
     - 0.25%
     - 0.26%
     - 1%
   * - ``telesto_wau``
     - 103.5
     - 0.46% (0.44%)
     - 0.52% (0.49%)
     - 2%
   * - ``telesto_wau``, 1.25 GHz
     - 107.3
     - 0.51% (0.50%)
     - 0.59% (0.58%)
     - 2%
   * - top and worst partition
     -
     - 0.87%; 0.86% at 1.25 GHz
     - 0.90%; 0.94% at 1.25 GHz
     - 3%

The figures are the sign-off IR check's, and in parentheses the own analysis of the same layout,
which charges every instance with the sign-off power report. Both agree within 0.01 points on the
partitions and within 0.04 points on the top. That last difference has not been traced. The last
row adds the top's worst drop to the worst partition's, which overstates the sum, because the two
worst points lie in different places.

Clock tree
==========

``clk`` enters at the west edge in the top corner. The top's tree runs as a trunk along the south
edge channel and branches up to each bank's south-edge clock pin and to the query partition's
clock pin beside the corner. Each branch is balanced against that partition's own insertion
delay as its timing views give it, so that the registers of all partitions and the top's
stations see the same mean clock arrival. This lets stations s0 and s2 meet hold into the bank
registers at the fast corner. ``pclk`` has a small tree of its own in the top corner.

Timing is repaired after the tree on placement estimates, after global routing on the router's
estimates, and once more after detailed routing on extracted parasitics. That last step, the
timing ECO (``make eco-LEVEL``), works on the routed database with the sign-off's via
resistances and the project's constraints, at 12 ps of setup and 7 ps of hold above them. It
sizes, adds and removes cells on data paths, legalizes and routes them incrementally, and takes
back a round that loses. The clock tree and the pins stay as they are: the ECO holds every clock
cell and clock net dont_touch during the repair and stops if any clock cell or pin shape differs
afterwards. Since the ECO covers what routing takes off, the estimate steps aim hold at only 5 ps
at every level. The hold repair uses the kit's HB delay cells, which the platform's weak-cell
rule would bar. Where a level's grade caps its SLVT share (the bank at 1.25 GHz), the ECO ends with
a threshold recovery: SLVT cells whose paths keep more than the ECO's setup margin move to LVT,
those with the most slack first, until the share is met, and a swap that takes the cell's or its
drivers' paths under the margin is taken back. The flavours share one layout, so no cell moves.

The top's setup is not repaired after global routing, only its hold. Every net between
the west half and s2 or the east banks crosses x = 209.8 um in the south strip, which holds 398
horizontal tracks, and the repair after global routing split nets there with buffers until some
600 crossed it and the route failed. Global routing takes up to 25 ps off the paths from
``scan_in[0..35]`` to the first flop of each chain, whose long wires the repair after the tree
prices at the platform's average layer, and those paths then miss hold at the slow corner, where
the gap between the reference register's early clock and a late capture leaf grows with the
insertion delay (``scan_in[33]``: -16.1 ps at release 1.7 before the ECO). The top's global-route
step therefore repairs hold on the router's estimate for the ends under the 5 ps margin alone,
without padding the ends that meet it, and the ECO adds its margin on the routed layout. The
constraints keep the budget of 0 ps in every run.

Each memory clock gate stands beside its macro's clock pin, just outside the halo. Before the
tree is built the gates' clock pins are taken off the clock net, and afterwards each gate gets a
buffer of its own beside a tree buffer, from the net of the leaf nearest the gate's parent or
from the net above it. The flow times both taps and keeps the one that brings the memory clock
nearer the registers' median arrival, because the gate and the wire to it take about as long as
one to two tree buffers. ``make measure-memory-clocks-LEVEL`` checks the result at the slow and
the fast corner: each memory clock within 25 ps of the registers' median arrival, each gate's
enable at least 10 ps inside setup at the slow corner, 5 ps of hold at the gates and the memory
inputs, and each gate's test enable from ``scan_en`` alone.

Power
=====

Power is the sign-off's figure on the workload run at the typical corner, the unit counting each
partition copy at its own run's power. The specification's fixed memory power (4 mW for each
``fakeram_256x128``, 2 mW for the register file) stays in every figure. Release 1.5 drew 149.0 mW
(record of release 1.5) against the goal of 115 mW for release 1.6, split as below.

.. list-table::
   :header-rows: 1

   * - part (release 1.5, mW)
     - ``wau_bank``, each
     - ``wau_query``
     - top's own cells
   * - memories, fixed by the specification
     - 16.00
     - 2.00
     - 0
   * - memories, the kit views' clock and access energy
     - 12.72
     - 6.21
     - 0
   * - clock tree and register clock gates
     - 0.38
     - 2.42
     - 1.66
   * - registers
     - 0.74
     - 6.34
     - 3.69
   * - hold, port and repair buffers
     - 0.48
     - 0.80
     - 1.27
   * - other logic
     - 0.32
     - 1.87
     - 0.21
   * - total
     - 30.64
     - 19.62
     - 6.83

The kit's memory views charge 1.345 pJ at every clock edge, whatever ``ce_in`` does (3.03 mW at
1.125 GHz for each ``fakeram_256x128``, and the same on each of the register file's two clocks).
On the workload the bank's pair 0 is accessed in 14.9% of the cycles and pair 1 in 31.4%, the
register file's read and write ports in 32.4%. About 40 mW of the 149 mW therefore clocked idle
memories, and that is the first measure.

.. list-table::
   :header-rows: 1

   * - measure
     - expected saving
     - where it is judged
   * - a clock gate on each memory clock, enabled in access cycles only (Clocks and modes)
     - 9.3 mW a bank, 4.1 mW in the query partition, 41 mW for the unit
     - the sign-off power check on each routed partition
   * - clock gates on register groups that load in few cycles, where the RTL has a load enable
       (Clocks and modes): the issue queue and record entries and the frame split's stages in the
       query partition, the ingest's leaf lanes and the gather's write bus at the top
     - about 2.5 mW in the query partition and 1.5 mW at the top, from the enable duties of
       ``make gate-activity-LEVEL``
     - the sign-off power check on each routed level, with and without each group

The measured savings, the gating duties and the figures of the release are in the run record of
release 1.6. The saving of the memory gates holds for the kit's views alone: a compiled SRAM
spends most of its energy per access, so there the same gates would save far less, and the
figure is an estimate.

Measures considered and not taken:

* Gating registers that load rarely but have no load enable in the RTL (the issue's response
  registers, the combine stages, the gather's aggregate registers, the stations), because a new
  enable changes their function and their timing, which the locked testbench and the margins
  would have to show again.
* Gating the bank's read queue entries, which saved 0.04 mW a bank on the routed layout: with
  them the banks' timing views changed, and the top's repair after global routing filled the
  south strip at channel c1 with buffers until the route overflowed there.
* Gating the output buffer's ``slot_last_q`` and FIFO and the bank's ``write_data_q``, which load
  in 0%, 11% and 12% of the cycles: left for a later release, because the bank's write data
  registers sit on its input ports, whose hold and setup window is the tightest of the
  partition, and the output buffer's saving is under 0.2 mW.
* Smaller clock tree leaves, other clock wiring layers and other repair settings. The clock tree
  is 0.4 mW a bank, 2.4 to 2.7 mW in the query partition and 1.7 mW at the top, and the reports
  show no leaf or layer that costs more than its load asks for.
* Leakage recovery by threshold voltage: leakage is 0.5 mW a bank and 0.2 mW in the query
  partition.

Spare cells
===========

From release 1.4 every level carries spare cells, so that a late fix can be made in the metal
layers alone. Every level has grid clusters, the same everywhere and chosen for no particular
change, each with ten gates and the tie cell that holds their inputs. The top adds control
clusters over its control logic, which hold more of the two-input gates that a decode change
takes (see Control clusters below).

.. list-table::
   :header-rows: 1

   * - kind
     - cell (RVT)
     - count
     - width (um)
   * - inverter
     - ``INVx1``
     - 2
     - 2 x 0.162
   * - two-input NAND
     - ``NAND2xp5``
     - 1
     - 0.216
   * - two-input NOR
     - ``NOR2xp33``
     - 1
     - 0.216
   * - AOI
     - ``AOI21xp5``
     - 1
     - 0.270
   * - AND-OR
     - ``AO22x1``
     - 1
     - 0.486
   * - XOR
     - ``XOR2xp5``
     - 1
     - 0.486
   * - buffer
     - ``BUFx2``
     - 1
     - 0.270
   * - scan flop
     - ``SDFHx1``
     - 1
     - 1.350
   * - tie low
     - ``TIELOx1``
     - 1
     - 0.162

A grid cluster takes 3.78 um of row, or 1.02 um² (0.98 um² of spares and 0.04 um² of tie), in two
neighbouring rows. The small NAND, NOR, AOI and XOR keep the query partition inside its
utilization band, and they drive the short nets of an ECO well enough. The cells are named
``spare_cN_KIND`` (``spare_c7_nand2``, ``spare_c7_tielo``). Where a cluster holds a kind more than
once, the copies take a letter (``inv_a``, ``inv_b``, ``nand2_b``), and the first NAND2, NOR2,
AOI21 and AO22 keep the plain name.

Grid
----

The standard-cell regions of a level are its rows, merged into rectangles: the bank's strip
between its SRAM columns, the query partition's area below and beside its register file, and the
top's west strip, corner, column, channel c2, south channel and east strip. Each region is cut
into the fewest equal cells whose half diagonal is at most 12 um, and a cluster stands at the
centre of each cell. No point of a region then lies farther than 12 um from a cluster's centre,
and the cluster's own width and legalization leave 3 um of the 15 um within which every placed
cell must find a spare of each kind.

.. list-table::
   :header-rows: 1

   * - level
     - region (um)
     - grid
     - pitch (um)
   * - ``wau_bank``
     - 18.74 to 54.70 x 0 to 173.88
     - 2 x 11
     - 17.98 x 15.81
   * - ``wau_query``
     - 0 to 58.00 x 0 to 108.00
     - 4 x 6
     - 14.50 x 18.00
   * - ``wau_query``
     - 10.37 to 58.00 x 108.00 to 145.80
     - 4 x 2
     - 11.91 x 18.90
   * - ``telesto_wau``
     - west strip, 0 to 4.97 x 38.07 to 183.87
     - 1 x 7
     - 4.97 x 20.83
   * - ``telesto_wau``
     - corner, 0 to 63.99 x 0 to 36.72
     - 5 x 2
     - 12.80 x 18.36
   * - ``telesto_wau``
     - south channel, 64.04 to 459.97 x 0 to 8.64
     - 18 x 1
     - 22.00 x 8.64
   * - ``telesto_wau``
     - column, 73.01 to 117.99 x 10.26 to 183.87
     - 3 x 10
     - 14.99 x 17.36
   * - ``telesto_wau``
     - channel c2, 284.04 to 293.98 x 10.26 to 183.87
     - 1 x 8
     - 9.94 x 21.70
   * - ``telesto_wau``
     - east strip, 452.03 to 459.97 x 10.26 to 183.87
     - 1 x 8
     - 7.94 x 21.70

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - area (um²)
     - share of the outline
   * - ``wau_bank`` (each of four)
     - 22
     - 198
     - 22.5
     - 0.18%
   * - ``wau_query``
     - 32
     - 288
     - 32.7
     - 0.39%
   * - ``telesto_wau``
     - 81 grid and 10 control
     - 879
     - 97.3
     - 0.11%

The unit carries 4 x 22 + 32 + 93 = 213 clusters at release 1.6. The top's control clusters
follow its placement, so their count can move by one or two when the logic under them moves. The figures are those of
the spare measure on the placed DEF of ``make place-telesto_wau``, with the partitions of release
1.5. The make targets of the measure take the routed DEF instead where one exists.

The reach follows from the wires that an ECO
may use. A spare at most 15 um from the logic it joins is at most 21 um away along the rows and
columns, and on M2 and M3 (about 41 ohm and 0.17 fF a um) such a wire adds 0.9 kohm and 3.6 fF,
or under 3 ps of wire delay and some 20 ps through an ``xp33`` gate at the slow corner. A patch of
three or four spare gates then costs about a tenth of the 889 ps period, so it can be routed on
the lower metals alone and meets timing wherever its inputs have that much slack.

A patch stays that small only where it can tap decoded signals. The APB slave therefore keeps
the read select and write strobe of each register as named nets (``u_apb.read_ctrl`` to
``u_apb.read_id``, ``u_apb.write_ctrl``, ``u_apb.write_status`` and ``u_apb.write_round_trip``),
each the access decode of one word. A new STATUS bit, for example, takes ``u_apb.write_status``
for its clear and ``u_apb.read_status`` for its read data, a few gates in all, where ECO 2 had
to decode the access again from 13 address and control literals. ``make strobe-check`` fails
unless every one of these nets is present by name in the top's synthesized and routed netlists.

Control clusters
----------------

ECO 2 showed that one gate of each kind per grid cluster is too thin where software-visible
registers are decoded. Its new STATUS bit needed 13 address and control literals, and the change
took 42 spares from ten clusters, almost all of them round the APB slave. By function that was
12 NAND, 11 NOR, 4 AO22, 3 AND (on AO22), 1 AOI21, 1 XOR, 6 INV, 2 BUF and 2 flops. Afterwards
the NAND2, NOR2, AOI21 and AO22 left lay up to 47 um from the slave's cells, against 15 um.

We answer this with a second cluster type at the top, placed over the APB slave (``u_apb``), the
reset unit (``u_reset``) and the ingest's control registers (``u_ingest``). A denser grid of the
ordinary cluster was the other choice. It was rejected because more than half of a grid cluster's
row is its flop, XOR2 and BUF, which decode changes seldom take, and because a grid is laid over
whole regions, while the control logic sits in a few spots that only placement knows.

.. list-table::
   :header-rows: 1

   * - kind
     - cell (RVT)
     - control cluster
     - grid cluster
   * - inverter
     - ``INVx1``
     - 2
     - 2
   * - two-input NAND
     - ``NAND2xp5``
     - 3
     - 1
   * - two-input NOR
     - ``NOR2xp33``
     - 3
     - 1
   * - AOI
     - ``AOI21xp5``
     - 2
     - 1
   * - AND-OR
     - ``AO22x1``
     - 2
     - 1
   * - XOR
     - ``XOR2xp5``
     - 1
     - 1
   * - buffer
     - ``BUFx2``
     - 1
     - 1
   * - scan flop
     - ``SDFHx1``
     - 1
     - 1
   * - tie low
     - ``TIELOx1``
     - 1
     - 1

A control cluster holds 15 spares and its tie in three neighbouring rows of 2.0, 1.6 and 1.8 um,
or 5.40 um of row and 1.46 um² (1.41 um² of spares). It keeps one XOR2, BUF and flop, so that
every kind stays near the control logic once a change has used the grid's. The kinds are those
of the grid cluster. ECO 2 made its AND gates from an AO22 with one pair on the tie, and an OR is
a NOR2 and an inverter of the same cluster, so AND2 and OR2 cells would add little. Any new kind would also have
to lie within 15 um of every cell of every level, which the query partition has no room for.

The control logic is found after global placement, from the placed instances whose names start
with ``u_apb``, ``u_reset`` or ``u_ingest`` (then ``.`` or ``/``). In the ingest only registers of
buses up to 16 bits count. This leaves out its 64-bit row register and 512 leaf bits, which are
datapath, and keeps its phase, counters, pointers and the control group to the query partition.
Ties, taps and fill cells do not count. The die is cut into 7 um tiles, and each tile with at
least three control cells gets one control cluster at the mean of their centres. A mean outside
every standard-cell region is moved to the nearest point of the nearest region. A cluster then
lies within about 7 um of most of the cells it serves, so a change that empties it still finds the
neighbouring cluster within 15 um. Tiles with one or two control cells, such as the copies of the
reset pipeline along the south channel, are left to the grid.

On the placed top of this plan, the tiles give ten control clusters. Seven stand over the APB
slave and the reset synchronizer (``c81`` to ``c87``, from 1 to 35 um east and 18 to 36 um north)
and three over the ingest's control (``c88`` to ``c90``, near 76 to 83 um east and 57 to 66 um
north). Over the slave that adds 21 NAND2, 21 NOR2, 14 AOI21 and 14 AO22 to the grid's, where
ECO 2 needed 23 NAND or NOR functions and 7 AO22.

The tiles were 10 um up to release 1.7. The 1.25 GHz grade's top placed the slave a little more
tightly, the 10 um tiles gave five control clusters over it where the 1.125 GHz top had six, and
ECO 2's draw then left two port buffers at the west edge 15.5 um from the nearest AO22. The 7 um
tiles give some 14 to 16 control clusters in all, and after the draw the farthest cell of either
grade lies about 12 um from the nearest spare of each kind.

We size the type with the spare measure. ``make measure-spares-draw`` takes ECO 2's 42 spares by
kind (6 INV, 9 NAND2, 8 NOR2, 7 AOI21, 7 AO22, 1 XOR2, 2 BUF, 2 flops) from the spares nearest the
mean of the APB slave's cells, counts them as logic, and measures the rest. On the layout of
release 1.5 this draw reproduces ECO 2's finding, which shows that it is a fair stand-in.

.. list-table::
   :header-rows: 1

   * - layout
     - draw
     - NAND2
     - NOR2
     - AOI21
     - AO22
     - XOR2
     - BUF
     - flop
   * - release 1.5, ECO 2 itself
     - 42 spares as used
     - 45.9
     - 46.9
     - 45.2
     - 45.6
     - 18.2
     - 18.5
     - 20.3
   * - release 1.5, routed
     - ECO 2's size
     - 56.8
     - 46.5
     - 45.2
     - 45.6
     - 18.2
     - 20.3
     - 20.3
   * - this plan, placed
     - ECO 2's size
     - 11.7
     - 11.8
     - 11.7
     - 11.9
     - 12.0
     - 11.7
     - 11.9
   * - this plan, placed
     - 1.5 times ECO 2
     - pass
     - pass
     - 15.8
     - 16.1
     - pass
     - pass
     - pass
   * - this plan, placed
     - twice ECO 2
     - 19.8
     - 15.5
     - 20.4
     - 20.4
     - pass
     - pass
     - pass

The figures are the worst distance in um from any cell to the nearest spare of each kind, where
"pass" means 15 um or less (at twice ECO 2 the INV also misses, at 15.1 um). After a change of
ECO 2's size the top's worst distances stay those of the untouched grid elsewhere on the die. The
margin lies between one ECO 2 and one and a half, so a second change of that size near the slave
would need a respin of the spares.

The route of the top with control clusters first stopped with ``GRT-0232`` after the repair that
follows global routing, at the cut through x = 209.8 um, where every net between the west half and
s2 or the east banks crosses the south strip over 398 horizontal tracks. The spares add no net
across that cut. The repair's buffers split nets there until some 600 crossed it, so the top is no
longer repaired after global routing (Clock tree). The routed top of release 1.6 has 93 clusters
(81 grid, 12 control) and passes the spare measure with every kind within 12.2 um, 13.2 um after a
draw of ECO 2's size near the APB slave (record of release 1.6).

The partitions get no control clusters. The bank's control is its queue and address registers,
about 60 narrow registers in a strip that its 22 grid clusters cover. Each bank change is a patch
of a few gates, and a control cluster in the bank master would be paid four times. The query
partition has about 470 narrow control registers (issue, split, combine and contexts), spread
over the whole block. Tiles over them would cover nearly all of it, which is a denser grid by
another name, at about 1.5 um² a tile, while its routed utilization of 53.8% leaves 0.2 points
(about 17 um²) under its 54% limit. The partitions' spares, and so their utilization, are those
of release 1.5.

Insertion
---------

The clusters go in right after global placement, behind the scan stitch (and at the top behind
the port buffers), the grid clusters at their grid points and then the control clusters at their
tiles' means. Detailed placement legalizes them with the other cells. A cluster that falls in a
station's fence joins that fence. Control clusters are numbered on from the last grid cluster.
Every input is tied to the cluster's tie cell, the clock, data, scan input and scan enable of the
flop included, and every output is left open. The gates, the tie cells and the tie nets are ``dont_touch``, so that
repair neither sizes nor buffers them. The flop is left free, because the clock tree builder
stops on a ``dont_touch`` flop. With its clock pin on the tie net it loads no tree.

The spare flops stand on no scan chain. Their clocks are tied, so they would break the shift of
any chain that held them. An ECO that uses one connects its clock to a leaf net of its clock
domain and stitches it into a chain of that clock, which must stay within 500 flops. Each
partition master carries its own clusters, so each of the four bank placements has them.

``make measure`` checks each level's spares: it lists them by kind with count and area, and fails
if any placed standard cell other than fill, taps, ties and the spares lies farther than 15 um
(centre to centre) from the nearest spare of some kind, if a spare input is not on its cluster's
tie, or if a spare output is connected. ``make measure-spares-draw`` repeats the top's measure
after the draw of ECO 2's size described under Control clusters, and fails in the same way.

Timing budgets
==============

The figures in this section are estimates from the floorplan above and are replaced by placed
figures as soon as a placed run gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - figure
     - value
     - basis
   * - period
     - 889 ps
     - ``clk`` in the ``func`` mode
   * - setup uncertainty
     - 27 ps
     - Telesto-WAU hand-off sheet, Targets
   * - register clock-to-output, t\ :sub:`cq`
     - 103 ps
     - DFFHQNx1, RVT, SS, 40-ps clock slew, 2.9 fF (ASAP7 sequential cell library, SS corner)
   * - register setup, t\ :sub:`su`
     - 17 ps
     - same cell, 40-ps data and clock slews
   * - buffered wire on M4 and M6
     - 0.25 ps/um
     - our assumption for repeated wires at SS
   * - clock derate allowance
     - 10 ps
     - 5% of about 100 ps of launch and of capture clock path below their common point
   * - SRAM clock-to-output
     - 240 ps
     - 218 ps in the typical-only view, derated by 10%

The 5% OCV derate is applied late (1.05) to the launch clock path and the data path and early
(0.95) to the capture clock path. The common part of the two clock paths is credited back, so
the clock derate costs about 10 ps on a leg. A leg whose data delay before derating is D, counted
from the launching clock pin to the capturing D pin, meets setup when

    1.05 D + t\ :sub:`su` + 27 + 10 <= 889 ps,

that is when D <= (889 - 17 - 27 - 10) / 1.05 = 795 ps.

Partition port budgets
----------------------

A partition's port budgets are set for the worst position of the one bank master and hold in
all four positions. The same rules apply to the query partition's east ports.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - port class
     - budget
     - rule
   * - own output
     - 222 ps
     - from the clock at the launching register to the output pin, clock-to-output included
       (25% of the period)
   * - own input
     - 222 ps
     - from the input pin to the D pin of its register (25%)
   * - feedthrough
     - 178 ps
     - from pin to pin (20%)

The query partition's west ports take the unit's own port delays less the top's port buffer and
wire. The top is allowed 40 ps on the way in (the port driver and a BUFx2 into about 20 um of wire,
derated) and 50 ps on the way out (a BUFx2 driving the 5-fF port load). Each leg is one port buffer
and one short wire: the top's repair is kept off the wire between the buffer and the partition's
pin. The partition therefore takes the hold delay of its west inputs itself (they are timed as
arriving as much as 30 ps before the mean clock arrival), and it drives its west outputs with at
most 30 ps of slew, so that a driver deep inside it does not hand the top a slow edge. The query partition is
therefore timed with 360 + 40 = 400 ps of input delay on ``s_frame_*`` and ``m_result_tready``
and 400 + 50 = 450 ps of output delay on ``s_frame_tready`` and ``m_result_*``. That leaves
(889 - 400 - 17 - 27 - 10) / 1.05 = 414 ps from an input pin to its register and
(889 - 450 - 27 - 10) / 1.05 = 383 ps from the clock to an output pin. ``m_result_*`` is driven
straight from the skid register, which takes about 103 ps plus the wire to the pin.
``rst_async_n`` comes from the reset synchronizer just below the partition and gets 25% of the
period outside.

Top-level legs
--------------

The register-to-register legs between the levels are listed below, with the partitions at their
full budgets. The wire figures cover the channel crossing plus the way to a station flop from
the pins. Station s0 and the gather sit in the middle of the 73-um top column, so the query's
east pins to s0 and s0 to bank 0 are each about 9 + 36.5 = 45.5 um (11 ps). Bank 1 or 2 to s2
is about 26 um (7 ps), and c1 or c3 is crossed straight (9 um, 2 ps). Slack is
889 - (1.05 D + 17 + 27 + 10).

.. list-table::
   :header-rows: 1
   :widths: 34 44 8 7 7

   * - leg
     - path (ps)
     - D
     - 1.05 D + 54
     - slack
   * - s0 or write bus register to bank 0 own input
     - t\ :sub:`cq` 103, wire 11, bank input 222
     - 336
     - 407
     - 482
   * - s0 or write bus register to bank 1 own input
     - 103, wire 11, bank 0 feedthrough 178, c1 2, bank input 222
     - 516
     - 596
     - 293
   * - s0 or write bus register to s2
     - 103, 11, bank 0 feedthrough 178, c1 2, bank 1 feedthrough 178, wire 7
     - 479
     - 557
     - 332
   * - s2 to bank 2 own input
     - 103, wire 7, bank input 222
     - 332
     - 403
     - 486
   * - s2 to bank 3 own input
     - 103, 7, bank 2 feedthrough 178, c3 2, bank input 222
     - 512
     - 592
     - 297
   * - bank 0 own output to s0 or the gather input register
     - bank output 222, wire 11
     - 233
     - 299
     - 590
   * - bank 1 own output to s0 or the gather input register
     - 222, c1 2, bank 0 feedthrough 178, wire 11
     - 413
     - 488
     - 401
   * - bank 2 own output to s2
     - 222, wire 7
     - 229
     - 294
     - 595
   * - bank 3 own output to s2
     - 222, c3 2, bank 2 feedthrough 178, wire 7
     - 409
     - 483
     - 406
   * - s2 to s0 or the gather input register
     - 103, 7, bank 1 feedthrough 178, c1 2, bank 0 feedthrough 178, wire 11
     - 479
     - 557
     - 332
   * - query request register to s0 (``rq``), query ``ctl`` output to the top
     - query output 222, wire 11
     - 233
     - 299
     - 590
   * - s0 to query response register (``rs``), top ``ctl`` register to the query
     - 103, wire 11, query input 222
     - 336
     - 407
     - 482
   * - top ``cfg_op`` or reset pipeline register to bank 3
     - 103, south channel about 420 um 105, bank input 222
     - 430
     - 506
     - 383

All legs pass with the estimates. The tightest internal legs are those that cross one bank
feedthrough into a bank's own input (293 and 297 ps of slack), and they are the first to check in
the placed runs.

SRAM output stage
-----------------

The stage that ends at edge 5 of the round trip (numbered for banks 2 and 3) starts at the SRAM's
240-ps clock-to-output. The mask select and the
first reduce level (one 64-bit add, or one signed compare with its select) must fit in
(889 - 240 - 17 - 27 - 10) / 1.05 = 567 ps, wire from the macro pins included. We expect this
stage to need LVT or SLVT cells at SS. SLVT cells are held to at most 35% of the cells of each
level.

Speed grades
------------

The unit is also built at 1.25 GHz (800 ps), from the same RTL, as a second speed grade beside the
1.125 GHz one. Each grade has its own layout of every level, its own build tree (``build`` and
``build/1g25``) and its own sign-off configurations (``LEVEL.toml`` and ``LEVEL_1g25.toml``). The
period and the few budgets that the grades set apart stand in the grade's file under
``constraints/grades``, which the constraints of both modes read. At 800 ps the budgets above
become:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - 1.125 GHz
     - 1.25 GHz
     - rule
   * - leg data delay D that meets setup
     - 795 ps
     - 710 ps
     - (period - 17 - 27 - 10) / 1.05
   * - own input and own output
     - 222 ps
     - 200 ps
     - 25% of the period
   * - feedthrough
     - 178 ps
     - 160 ps
     - 20% of the period
   * - least input delay of the bank's own inputs
     - 0 ps
     - 20 ps
     - both modes
   * - least input delay of the query's east inputs
     - 0 ps
     - 30 ps
     - both modes
   * - query west inputs, input delay (least)
     - 400 ps (-30 ps)
     - 420 ps (0 ps)
     - 360 ps of the unit plus the top's leg
   * - query west inputs, pin to register
     - 414 ps
     - 310 ps
     - (period - input delay - 17 - 27 - 10) / 1.05
   * - SRAM output stage
     - 567 ps
     - 482 ps
     - (period - 240 - 17 - 27 - 10) / 1.05

At 800 ps a registered input keeps 200 ps inside its partition, and hold delay at its pin would
take what setup needs. The bank's own inputs and the query's east inputs come from registers
across the top, so the faster grade counts on part of the top's hold slack at those pins (at least
+45 and +80 ps in the first layout at 800 ps) as a least input delay. The query's west inputs take
their hold delay inside the partition at 1.125 GHz, to keep the top's legs short; at 1.25 GHz that
delay moves to the top's leg, whose share of the budget grows from 40 to 60 ps. The bank's cells
are held under the SLVT cap by the ECO's threshold recovery (Clock tree), which moves the SLVT cells
with slack to spare to LVT down to 30% of the cells.

Verification
============

The top-level testbench (``wau_tb``) is self-checking against the reference model and is
selected by plusargs. A run's name is its plusargs joined by commas. The case files in
``tests/cases`` are generated from the reference model by ``model/gen_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - covers
   * - ``+test=workload``
     - 100-row sliding SUM over 4,096 rows (frame i covers rows max(0, i-99) to i), with the
       result stream always ready, and the activity for power
   * - ``+test=latency``
     - single-read frames to bank 3 without contention, round trip read from ROUND_TRIP
   * - ``+test=minmax``
     - MIN and MAX partitions with random values including the extremes
   * - ``+test=random +seed=1``
     - random N, random frames, partitions back to back, random valid gaps
   * - ``+test=backpressure``
     - N = 100, 130 and 4,096 back to back under long backpressure, and N = 1
   * - ``+test=errors``
     - range errors, early, late and missing frame TLAST, CTRL write of 3, ``cfg_op`` written in
       mid-partition, an unmapped APB address
   * - ``+test=overflow``
     - 4,096 rows with TLAST, then 4,100 rows without TLAST followed by a 100-row partition with
       its own frames
   * - ``+test=ordering``
     - N = 17 aggregate order, nine reads in one bank, frames N-2 on bank 3 and N-1 on bank 0
       followed at once by the next build, frames offered during the build, and 271 rows without
       gaps, where a level-3 completion falls in the cycle after level 1's last one
   * - ``+test=core_reset +verilator+rand+reset+2``
     - both resets together at their minimum lengths from a random start, then ``rst_n`` alone
       in mid-build, in mid-query with all contexts busy and with the output buffer full, an
       access in the first cycle after reset, the stream rules in reset
   * - ``+test=apb``
     - register access and clear behaviour across the clock domains, ``presetn`` alone in
       mid-APB traffic
   * - ``+test=apb_reset``
     - ``presetn`` and then ``rst_n``, each at its minimum length, asserted in each ``clk`` cycle
       of an APB read and of an APB write
   * - ``+test=reset_min +verilator+rand+reset+2``
     - ``rst_n`` alone and then ``presetn`` alone at their minimum lengths from a random start,
       then each alone and both together at their minimum lengths after random traffic

Every run checks each result against the model, the stream rules in and out of reset, and the
cycle in which ``s_frame_tready`` first rises after each partition's rows. The testbench keeps a
model of the write bus schedule given in the Telesto-WAU interface under Build timing, fed with
the rows that the unit takes, so the rise is checked to the cycle with gaps, row overflow and
resets as well. Between transfers the APB master drives random address, data and direction.

For release 1.3 the testbench is patched along with the RTL. The patched testbench follows STATUS
bit 3 from the result port in every ``clk`` cycle and compares it in every STATUS read. Runs
``errors``, ``core_reset``, ``apb`` and ``apb_reset`` set it with a single stalled cycle.
``errors`` shows that the clears of bits 0 to 2 and writes to other registers leave it, ``apb``
that its own clear takes it alone and that ``presetn`` leaves it, ``apb_reset`` that it holds
through the ``presetn`` sweep and is 0 after the ``rst_n`` sweep, and ``core_reset`` that it reads
0 in the first access after ``rst_n``. The ``workload`` run never stalls the stream and ends with
the bit at 0. Runs ``errors``, ``core_reset``, ``apb``, ``apb_reset`` and ``reset_min`` read the
new ID.

Runs with ``+verilator+rand+reset+2`` start the simulator with every register and memory at a
random two-state value, drawn from the simulator's seed (``+verilator+seed+1`` in the sign-off
bench check). The testbench judges the APB outputs only from the first ``presetn`` on, since the
APB side may run unreset before then.

Reset tests
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - case
     - run
     - check
   * - ``rst_n`` alone in mid-traffic
     - ``core_reset``, ``reset_min``
     - readies and ``m_result_tvalid`` low in every cycle of the reset, CTRL, STATUS, ROWS and
       ROUND_TRIP at their reset values, every result of the restarted partitions, the build
       schedule of each restarted build
   * - ``presetn`` alone in mid-traffic
     - ``apb``, ``reset_min``
     - no transfer completes across ``presetn``, ``apb_pready`` low while ``presetn`` is low, CTRL
       holds the old value or the written one, and the streams run on with every result checked
   * - access in the first cycle after ``rst_n`` ends
     - ``core_reset``, ``reset_min``
     - an APB read set up in the first ``pclk`` cycle returns the register or ``apb_pslverr``
       with zero data, and a row offered in the first ``clk`` cycle is taken within 8 cycles
   * - access in the first cycle after ``presetn`` ends
     - ``apb``, ``apb_reset``
     - an APB read set up in the first ``pclk`` cycle completes without ``apb_pslverr`` and
       returns ID
   * - ``rst_n`` alone in the cycle after a row is taken, with TLAST high at the idle row port
     - ``tlast_reset_tb``, three runs
     - no frame taken and ROWS at 0 before the next partition's rows, ``s_frame_tready`` rising
       at least 30 cycles after them and in the cycle that Build timing gives for N = 1 and
       N = 271, every result of that partition
   * - ``rst_n`` alone at its minimum length from a random start
     - ``reset_min``
     - power-up with the APB side still unreset, then every check above on the traffic that
       follows
   * - ``presetn`` alone at its minimum length from a random start
     - ``reset_min``
     - power-up, with the core out of reset and the APB side in its random state until then
   * - both together at their minimum lengths from a random start
     - ``core_reset``
     - power-up, then every check above on the traffic that follows
   * - each alone and both together at their minimum lengths after traffic
     - ``reset_min``
     - ``rst_n`` of 5 ``pclk`` periods plus 4 ``clk`` cycles and ``presetn`` of 3 ``pclk``
       periods, the first access after each, and every result of the restarted partitions
   * - ``rst_n`` in each cycle of an APB transfer, request and acknowledge
     - ``apb_reset``
     - the transfer completes, a read returns ID or ``apb_pslverr`` with zero data, and CTRL
       reads 0 afterwards
   * - ``presetn`` in each cycle of an APB transfer, request and acknowledge
     - ``apb_reset``
     - a transfer that completes before ``presetn`` is correct, the read in the first cycle
       after ``presetn`` returns ID, and CTRL holds the old value or the written one (the
       written one if the write completed)

The workload run prints ``FIGURE workload_cycles N`` (from the first frame accepted to the last
result accepted) and ``FIGURE workload_results N``. Their ratio must be at most 2.0 cycles per
result. The latency run prints ``FIGURE round_trip_cycles N``, which must be at most 13. The
measured workload figure is given under Context count. If a later change pushed the workload
past 2.0, the bank's second macro pair could serve as a second read port, since level 0 and
levels 1 to 5 sit in different pairs.

The bank has a testbench of its own (``wau_bank_tb`` in ``tests/bank``), which drives the
partition's ports directly, keeps its own copy of the 512 words and checks every output in every
cycle. It is the bank's sign-off bench. Its ``+test=workload`` run gives bank 0 the unit's workload
run as it arrives at that bank's pins, with the build writes, the reads and masks of every frame
and the other banks' traffic on the feedthrough lanes, cycle for cycle as in the unit, and it
supplies the activity for the bank's power. Its random runs (``+seed=1`` to ``+seed=3``) meet
reads with build writes in the same cycle and back to back so that the request queue fills. The
unit never sends a read beside a build write, so only these runs reach the queue's wait path.

A second bench of the unit (``tlast_reset_tb`` in ``tests/tlast_reset``) pulls ``rst_n`` in the
cycle after a row is taken while the row source leaves TLAST high with ``s_row_tvalid`` low, a
case that ``wau_tb`` never reaches because it offers a row in the first cycle after every reset.
It is an extra bench of the unit's sign-off configurations, so the coverage and mutant checks run
it, and ``make tlast-reset-bad`` shows that it fails on an ingest whose input register keeps its
valid bit through reset.

Besides the testbenches, two short checks of our own run in CI. The scan shift simulation pushes a
walking one and an alternating pattern through every chain of a placed netlist in the ``shift``
mode at 100 MHz and checks each chain's length and polarity. The four-state reset check runs the
RTL top from unknown registers through both resets at their minimum lengths and checks that no
control output is unknown afterwards.
