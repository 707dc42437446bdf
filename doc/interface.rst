=====================
Telesto-WAU interface
=====================

Telesto-WAU has three AXI4-Stream interfaces on ``clk`` (rows in, frames in, results out), an
APB slave on ``pclk``, and its clock, reset and scan ports. Every signal port is on the west
edge. The design behind these ports is described in the Telesto-WAU specification.

A signal "in cycle t" is driven from a register loaded at the rising ``clk`` edge that starts
cycle t and is sampled at the edge that ends it. Both resets are active low.

Top ports
=========

The reset value is the value that a port holds while the logic behind it is in reset
(``rst_n`` for ``clk`` ports, ``presetn`` for the APB ports). Timing is given for the ``func``
mode, as input delay for inputs and output delay for outputs, against the clock in the same
row.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 14 39

   * - port
     - dir
     - width
     - clock
     - reset value
     - ``func`` timing
   * - ``clk``
     - in
     - 1
     -
     -
     - 889 ps period (800 ps in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - asserted and released asynchronously (the release is synchronized inside), at most
       one ``clk`` period (889 or 800 ps) from ``rst_n`` falling to the stream readies and
       ``m_result_tvalid`` falling
   * - ``pclk``
     - in
     - 1
     -
     -
     - 10 ns period, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - none
     -
     - asserted and released asynchronously (the release is synchronized inside)
   * - ``scan_en``
     - in
     - 1
     -
     -
     - held at 0 by case analysis
   * - ``test_mode``
     - in
     - 1
     -
     -
     - held at 0 by case analysis
   * - ``scan_in[36:0]``
     - in
     - 37
     - ``clk`` (bits 35:0), ``pclk`` (bit 36)
     -
     - timed in the ``shift`` mode only
   * - ``scan_out[36:0]``
     - out
     - 37
     - as ``scan_in``
     - 0
     - timed in the ``shift`` mode only
   * - ``s_row_tdata[63:0]``
     - in
     - 64
     - ``clk``
     -
     - 360 ps
   * - ``s_row_tvalid``
     - in
     - 1
     - ``clk``
     -
     - 360 ps
   * - ``s_row_tlast``
     - in
     - 1
     - ``clk``
     -
     - 360 ps
   * - ``s_row_tready``
     - out
     - 1
     - ``clk``
     - 0
     - 400 ps
   * - ``s_frame_tdata[31:0]``
     - in
     - 32
     - ``clk``
     -
     - 360 ps
   * - ``s_frame_tvalid``
     - in
     - 1
     - ``clk``
     -
     - 360 ps
   * - ``s_frame_tlast``
     - in
     - 1
     - ``clk``
     -
     - 360 ps
   * - ``s_frame_tready``
     - out
     - 1
     - ``clk``
     - 0
     - 400 ps
   * - ``m_result_tdata[63:0]``
     - out
     - 64
     - ``clk``
     - undefined
     - 400 ps
   * - ``m_result_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - 400 ps
   * - ``m_result_tlast``
     - out
     - 1
     - ``clk``
     - undefined
     - 400 ps
   * - ``m_result_tready``
     - in
     - 1
     - ``clk``
     -
     - 360 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     -
     - 5 ns
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - ``pclk``
     -
     - 5 ns
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - ``pclk``
     -
     - 5 ns
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - ``pclk``
     - undefined
     - 5 ns
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0
     - 5 ns
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - undefined
     - 5 ns

The minimum delay of every port is 0. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every
output is loaded with 5 fF. In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` and
``test_mode`` are held at 1 by case analysis, and every other input and output, the scan ports
included, has 3 ns of input or output delay, since the tester drives and samples 30% of the
shift cycle away from the clock edge. The APB ports and
``scan_in[36]``, ``scan_out[36]`` count against ``pclk`` and all others against ``clk``.

In the ``func`` mode the scan ports keep a budget as well, since they are ordinary ports there.
``scan_in[35:0]`` and ``scan_out[35:0]`` have 40% of the ``clk`` period (356 ps) outside the unit,
which leaves the wires to bank 3's chains, about 400 um, the rest of the cycle. ``scan_in[36]`` and
``scan_out[36]`` have 5 ns against ``pclk``, as the APB ports. ``scan_en`` has 25% of the ``clk``
period.

``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` belong to bank k, bits 27:16 to the query
partition, bits 35:28 to the top's ``clk`` chains and bit 36 to the ``pclk`` chain.

Streams
=======

All three streams follow the AXI4-Stream handshake on ``clk``. A transfer takes place at a
rising edge with ``tvalid`` and ``tready`` both high. They carry no TKEEP, TSTRB, TID, TDEST or
TUSER. A source must hold ``tvalid`` and its data stable until the transfer, and it may leave
gaps anywhere. The unit's readies never depend combinationally on ``tvalid``. Once
``m_result_tvalid`` is high, it and the result stay stable until the transfer, except that a
core reset drops ``tvalid`` at once and the result is lost.

Rows
----

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``s_row_tdata[63:0]``
     - the row's value, signed two's complement
   * - ``s_row_tlast``
     - set on the last row of the partition

``s_row_tready`` is high while the unit waits for a partition and stays high through the
partition's rows until the TLAST row has been taken. It then stays low until that partition's
query phase has ended. The first row of a partition may arrive in any cycle in which
``s_row_tready`` is high, and a TLAST on the first row gives N = 1. A partition of more than
4,096 rows is closed at row 4,095 (see `Where requests meet`_).

Frames
------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``s_frame_tdata[11:0]``
     - first row of the frame
   * - ``s_frame_tdata[27:16]``
     - last row of the frame
   * - ``s_frame_tdata[15:12]``, ``[31:28]``
     - ignored
   * - ``s_frame_tlast``
     - expected on frame N-1 only

Frames are accepted only in the query phase, which starts when the partition's build is
complete. The unit then takes exactly N frames, and frame k belongs to row k. Inside the query
phase the frame split takes frames ahead of the contexts and holds up to four that wait for a
context and an output buffer slot. ``s_frame_tready`` drops while all four places are full, so
with ``m_result_tready`` low the unit takes at most 136 frames beyond the results that have left
(128 slots, four results in flight to the port and four frames in the split). A frame with
first > last or last >= N is a range error. It produces the identity of the operation as its
result and sets STATUS bit 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``m_result_tdata[63:0]``
     - the operation over rows first to last of frame k, or the identity for a range error
   * - ``m_result_tlast``
     - set on result N-1 of a partition

Results leave in row order, one for each accepted frame. ``m_result_tready`` may stay low for
any time. The output buffer then fills and ``s_frame_tready`` drops, and nothing is lost.
Results of one partition may still be leaving while the next partition is built.

Build timing
------------

The cycle in which ``s_frame_tready`` first rises for a partition follows exactly from the cycles
in which the unit took that partition's rows, whatever the output buffer holds. The latencies in
this section were measured on the RTL by simulation, and every testbench run checks the rise to
the cycle against a model of the schedule below. Cycle numbers count ``clk`` cycles, a word
"taken" in cycle t is on the write bus in cycle t+1, and "the gather" is the build gather
described in the specification under Build.

1. A leaf word can be taken from the second cycle after the one in which its last row (row 4g+3,
   or the partition's last row) was taken. Leaf words are taken in order.
2. The write bus takes at most one word a cycle. A parent completed in that cycle goes first,
   then a closing word, then the oldest leaf word that can be taken.
3. The aggregate of a word that is on the bus in cycle b arrives at the gather in cycle b+7.
   An arriving aggregate of lane 3 from a word of levels 0 to 4 completes its parent, which is
   taken in the same cycle. Aggregates of lanes 0 to 2 are held in the parent word, and level-5 aggregates are
   dropped.
4. A word's lane is its group number modulo 4. Parent groups of each level are numbered from 0 in
   the order in which they are taken, and the root is lane 0.
5. Closing starts at level 1 in the cycle after the last leaf word is taken. In a cycle with no
   completion, the level under way is ready once no aggregate of the level below is outstanding.
   An aggregate counts as outstanding from the cycle after its word is taken up to and including
   the cycle in which it arrives. A ready level is written if it holds at least one child, and
   the next cycle moves on to the level above. The root ends the build.
6. ``s_frame_tready`` rises 4 cycles after the root is taken. It is low from the partition's
   last row until then.

For N = 1 with the row taken in cycle r, the leaf is taken in r+2 and its aggregate arrives in
r+10. Level 1 is ready in r+11, when it is written, and each further level takes 9 cycles, so
the root is taken in r+47 and ``s_frame_tready`` rises in cycle r+51. Longer partitions sent
without gaps come out close to this, because most of their parents are written while the rows
still arrive. For N = 271 the rise comes 50 cycles after the last row.

APB
===

The APB slave has no PPROT or PSTRB, so every write is a full word. An access starts with
``apb_psel`` high for one ``pclk`` cycle (setup), followed by the access phase with
``apb_penable`` high, which ends in the cycle in which ``apb_pready`` is high. ``apb_pready`` is
low for the first cycles of every access phase while the access crosses to the ``clk`` domain
and back, usually four to five ``pclk`` periods. A master must not depend on that count.
``apb_prdata`` and ``apb_pslverr`` are defined only in the cycle with ``apb_pready`` high, and
``apb_prdata`` only on a read. An access that completes with ``apb_pslverr`` high returns zero
data and has no effect.

The address is a 12-bit byte address. Only the word-aligned offsets in the table decode, and any
other address, including one with ``apb_paddr[1:0]`` not zero, completes with ``apb_pslverr``
high.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 10 50

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - CTRL
     - read, write
     - 0
     - operation for the next partition
   * - 0x004
     - STATUS
     - read, write 1 to clear
     - 0
     - sticky error bits and phase bits
   * - 0x008
     - ROWS
     - read only
     - 0
     - N of the last completed build
   * - 0x00C
     - ROUND_TRIP
     - read, write clears
     - 0
     - longest read round trip seen, in ``clk`` cycles
   * - 0x010
     - ID
     - read only
     - 0x5741_5503
     - identification and revision
   * - other
     -
     -
     -
     - ``apb_pslverr`` high, read data 0, no effect

A write to a read-only register completes with ``apb_pslverr`` low and has no effect. The
registers are in the ``clk`` domain. ``rst_n`` returns them to their reset values and
``presetn`` leaves them as they are. Every access is performed in the core before it completes,
so a read always sees the effect of every earlier write.

CTRL
----

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - op
     - 0 SUM, 1 MIN, 2 MAX
   * - 31:2
     -
     - read as 0, ignored on write

Writing op = 3 completes with ``apb_pslverr`` high and leaves CTRL unchanged. The ingest latches
op at the first row of each partition, so a write in mid-partition takes effect at the next
partition's first row and reads back the written value at once.

STATUS
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - row overflow
     - sticky, set when a partition is closed at row 4,095 without TLAST
   * - 1
     - range error
     - sticky, set by a frame with first > last or last >= N when that frame takes a context,
       which can be after later frames have been taken (see `Frames`_)
   * - 2
     - TLAST error
     - sticky, set by a frame TLAST other than on frame N-1 or a missing one on frame N-1
   * - 3
     - result stall
     - sticky, set by every ``clk`` cycle in which ``m_result_tvalid`` is high and
       ``m_result_tready`` is low, from release 1.3
   * - 4
     - frame stall
     - sticky, set by every ``clk`` cycle of the query phase (bit 8 high) in which
       ``s_frame_tvalid`` is high and ``s_frame_tready`` is low, from release 1.5
   * - 8
     - query phase active
     - read only, high from two cycles after the root word is taken, two cycles before
       ``s_frame_tready`` first rises, to the end of the query phase
   * - 9
     - build phase active
     - read only, high whenever bit 8 is low, while the unit waits for rows, takes them and
       completes the build
   * - others
     -
     - read as 0, ignored on write

Writing 1 to bit 0 clears bit 0. Writing 1 to bit 1 or to bit 2 clears both bits 1 and 2, since
the query partition has a single clear for its error bits. Writing 1 to bit 3 clears bit 3 alone,
and writing 1 to bit 4 clears bit 4 alone. Writing 0 leaves a bit unchanged. Where a stall and a
clearing write of its bit fall in the same ``clk`` cycle, bit 3 or bit 4 is set.

Bit 3 tells software that a result has waited at the port for at least one cycle since reset or
the last clear. A system that keeps ``m_result_tready`` high never sees it set. Releases before
1.3 read it as 0.

Bit 4 tells software that a frame has waited at the query port for at least one cycle of the query
phase since reset or the last clear. Frames held back while bit 9 is high do not set it, but a
frame still waiting in the two cycles of bit 8 before ``s_frame_tready`` first rises does. A
frame stream that is never held back does not set it either.
Releases before 1.5 read it as 0.

ROWS and ROUND_TRIP
-------------------

ROWS[12:0] holds N of the last completed build (1 to 4,096) and reads 0 after reset.
ROUND_TRIP[7:0] holds the longest read round trip seen since reset or the last clear, from the
load of the query partition's request register to the load of its response register. The round
trip is counted on 8-bit stamps modulo 256, which is exact because no read comes near 256
cycles. Any write to ROUND_TRIP clears it, whatever the data. Other bits of both read
as 0.

ID
--

ID reads 0x5741_5503 from release 1.5, 0x5741_5502 in releases 1.3 and 1.4, and 0x5741_5501 in
earlier releases. The upper three bytes spell "WAU" in ASCII and the low byte is the revision,
which release 1.3 raised to 2 with STATUS bit 3 and release 1.5 to 3 with STATUS bit 4.

Release 1.5 carries STATUS bit 4 and revision 3 as a metal-only change of release 1.4's layout
(ECO 2), in the unit top's layout and hand-off views. From release 1.6 they are part of the RTL.

Partition ports
===============

Bank partition
--------------

A bank's ports are grouped in lanes. Lane 0 on its west side is its own, and the lanes of the
banks east of it leave on its east side shifted down by one. Lane k of a bus has data bits
64k+63 to 64k, address bits 9k+8 to 9k and mask bits 4k+3 to 4k. Own inputs are registered at the
pins and own outputs come from registers. The feedthroughs are wires in the RTL and buffers in
the layout: ``wr_valid_out = wr_valid[3:1]``, ``wr_addr_out = wr_addr``,
``wr_data_out = wr_data``, ``rq_valid_out = rq_valid[3:1]``, ``rq_addr_out = rq_addr[35:9]``,
``rq_mask_out = rq_mask[15:4]``, ``ag_valid[3:1] = ag_valid_in``,
``ag_data[255:64] = ag_data_in``, ``rs_valid[3:1] = rs_valid_in`` and
``rs_data[255:64] = rs_data_in``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 24 35

   * - port
     - dir
     - width
     - side
     - budget class
     - content
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - south
     -
     - core clock, reset from the top's pipeline
   * - ``cfg_op[1:0]``
     - in
     - 2
     - south
     - own input
     - latched operation, static during a partition
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 1, 4, 4
     - south
     -
     - four scan chains, stitched after synthesis (``scan_out`` is 0 in the RTL)
   * - ``wr_valid[3:0]``
     - in
     - 4
     - west
     - lane 0 own input, lanes 1 to 3 feedthrough
     - write bus lane valids
   * - ``wr_addr[8:0]``, ``wr_data[255:0]``
     - in
     - 9, 256
     - west
     - own input and feedthrough
     - write word address and data, shared by all lanes
   * - ``ag_valid[3:0]``, ``ag_data[255:0]``
     - out
     - 4, 256
     - west
     - lane 0 own output, lanes 1 to 3 feedthrough
     - aggregates, 3 cycles after the write
   * - ``rq_valid[3:0]``, ``rq_addr[35:0]``, ``rq_mask[15:0]``
     - in
     - 4, 36, 16
     - west
     - lane 0 own input, lanes 1 to 3 feedthrough
     - read requests, mask bit j includes lane j
   * - ``rs_valid[3:0]``, ``rs_data[255:0]``
     - out
     - 4, 256
     - west
     - lane 0 own output, lanes 1 to 3 feedthrough
     - read responses, 4 cycles after the request
   * - ``wr_valid_out[2:0]``, ``wr_addr_out[8:0]``, ``wr_data_out[255:0]``
     - out
     - 3, 9, 256
     - east
     - feedthrough
     - write bus to the banks further east
   * - ``ag_valid_in[2:0]``, ``ag_data_in[191:0]``
     - in
     - 3, 192
     - east
     - feedthrough
     - aggregates from the banks further east
   * - ``rq_valid_out[2:0]``, ``rq_addr_out[26:0]``, ``rq_mask_out[11:0]``
     - out
     - 3, 27, 12
     - east
     - feedthrough
     - requests to the banks further east
   * - ``rs_valid_in[2:0]``, ``rs_data_in[191:0]``
     - in
     - 3, 192
     - east
     - feedthrough
     - responses from the banks further east

An own read returns the lanes selected by the mask reduced by the operation, with masked lanes
taken as the identity. A bank never refuses a request and has no ready. Unused lanes are tied to
0 in the top at every position where they end: bank 2's west lanes 2 and 3, bank 1's east input
lane 2 and bank 3's east inputs. Bank 3's east outputs are left open.

Query partition
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 8 53

   * - port
     - dir
     - width
     - side
     - content
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - south
     - core clock, reset from the top's pipeline
   * - ``rst_async_n``
     - in
     - 1
     - west
     - unregistered reset that forces ``s_frame_tready`` and ``m_result_tvalid`` low
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - 1, 12, 12
     - south
     - twelve scan chains, stitched after synthesis (``scan_out`` is 0 in the RTL)
   * - ``s_frame_*``, ``m_result_*``
     - as top
     - as top
     - west
     - the unit's frame and result streams, through the top's port buffers
   * - ``rq_valid[3:0]``, ``rq_addr[35:0]``, ``rq_mask[15:0]``
     - out
     - 4, 36, 16
     - east
     - requests from the request registers, lane k for bank k (not shifted)
   * - ``rs_valid[3:0]``, ``rs_data[255:0]``
     - in
     - 4, 256
     - east
     - responses into the response registers, lane k from bank k
   * - ``ctl_*``
     - both
     - 30
     - east
     - control group, registered at both ends

.. list-table::
   :header-rows: 1
   :widths: 26 10 7 57

   * - control signal
     - direction at the query
     - width
     - content
   * - ``ctl_build_done``
     - in
     - 1
     - one-cycle pulse, the build is complete and the query phase starts
   * - ``ctl_rows[12:0]``
     - in
     - 13
     - N (1 to 4,096), valid with the pulse and held until the next one
   * - ``ctl_op[1:0]``
     - in
     - 2
     - the partition's operation, valid with the pulse and held
   * - ``ctl_overflow``
     - in
     - 1
     - the partition was closed by the row overflow, valid with the pulse and held
   * - ``ctl_clear_errors``
     - in
     - 1
     - one-cycle pulse that clears both sticky error bits
   * - ``ctl_clear_round_trip``
     - in
     - 1
     - one-cycle pulse that clears the longest round trip
   * - ``ctl_phase_end``
     - out
     - 1
     - one-cycle pulse, all N results are in the output buffer and no read is outstanding
   * - ``ctl_range_error``
     - out
     - 1
     - sticky range error
   * - ``ctl_tlast_error``
     - out
     - 1
     - sticky TLAST error
   * - ``ctl_round_trip[7:0]``
     - out
     - 8
     - longest round trip seen, in ``clk`` cycles

The port budgets of both partitions are derived in the specification under Timing budgets.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a read arrives right after the last build write to the same bank
     - the read returns the new data, because the write always reaches the bank first
   * - a read and a write reach a bank's request queue in the same cycle
     - the write goes first, and the read waits one cycle for each competing write
   * - two responses for one context arrive in one cycle
     - both are merged into the context, in a free order, since the operations are commutative
       and associative
   * - two contexts finish in one cycle
     - both results enter the completion queue, the order of their buffer writes is free, and
       the results still leave in row order
   * - frames are offered during the build
     - none is accepted until the build is complete
   * - rows of the next partition are offered during the query phase
     - none is accepted until the query phase and any row discard have ended
   * - TLAST on a row
     - ends the partition at that row, whatever its number
   * - no TLAST by row 4,095
     - the partition is closed with N = 4,096 and STATUS bit 0 set, and rows are discarded up
       to and including the next TLAST
   * - TLAST on a frame other than N-1, or none on frame N-1
     - STATUS bit 2 is set and nothing else changes
   * - frames after a row overflow, when frame N-1 has no TLAST
     - frame N-1 sets STATUS bit 2, and frames are accepted and discarded up to and including
       the next frame with TLAST, with no result and no further error bit
   * - CTRL written in mid-partition
     - takes effect at the next partition's first row, and reads back the written value at once
   * - CTRL written with op = 3
     - ``apb_pslverr`` high, CTRL unchanged
   * - an error or a result stall is raised in the ``clk`` cycle in which its STATUS bit is
       cleared
     - the bit stays set
   * - a round trip completes in the ``clk`` cycle in which ROUND_TRIP is cleared
     - it may or may not be counted
   * - an APB access during or across a core reset
     - completes with ``apb_pslverr`` high and zero data, and a write is dropped
   * - an APB access while ``presetn`` is low
     - ``apb_pready`` stays low while ``presetn`` is low. An access still on the bus when the APB
       side leaves reset is then performed and completes normally.
   * - a write in flight when ``presetn`` falls
     - may or may not take effect

Ports in reset
==============

No port accepts a transfer while the logic behind it is in reset. ``s_row_tready``,
``s_frame_tready`` and ``m_result_tvalid`` fall within one ``clk`` period of ``rst_n`` falling
and stay low until the core has left reset. ``s_row_tready`` rises at most 8 ``clk`` cycles
after ``rst_n`` rises, and a row offered then is taken in the first cycle in which it is high.
``s_frame_tready`` stays low until the first build is complete.

On the APB side, an access whose setup phase starts more than 6 ``pclk`` periods after ``rst_n``
rises completes normally. One that starts earlier may complete with ``apb_pslverr`` high and
zero data, and a write is then dropped. ``apb_pready`` is low while ``presetn`` is low. The APB
side leaves reset at the second ``pclk`` edge after ``presetn`` rises, and an access phase that
starts before then waits with ``apb_pready`` low. The first access after ``presetn`` rises
completes normally.

The minimum lengths of ``rst_n`` and ``presetn`` are derived in the specification under Minimum
reset lengths.
