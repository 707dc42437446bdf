=========================
Telesto-WAU design review
=========================

The architecture was reviewed before design work by reviewers who had no part in it. Each
finding came with a failing case, was checked against the architecture and was fixed there, and
no requirement was eased. DR-01 to DR-14 are the findings of that review, as kept in the design
review record. DR-15 to DR-18 were found later by working cases through the architecture as
written, and each of them held. DR-19 came from the first workload run of the RTL. The
specification carries every fix below. Bench runs are named as in the specification under
Verification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The query partition had no link to the top for the phase, N and its status. Frames of
       the next partition, offered with its rows, were read before the leaves were written and
       returned the previous partition's data, ``last >= N`` could not be checked, and the APB
       side could not reach the error and round-trip registers.
     - high
     - A ``ctl_`` group, registered at both ends, carries the build-complete pulse, N, the
       operation and the clears one way and the phase end, errors and round trip the other.
       Frames are taken only in the query phase.
     - ``+test=ordering`` (frames during the build), ``+test=errors``, ``+test=apb``
   * - DR-02
     - The write bus and the aggregate lanes of banks 2 and 3 had no station. Bank 3's
       aggregate crossed three feedthroughs (533 ps) against a 222-ps output allowance, and the
       write bus to bank 3 overran its input budget the same way.
     - medium
     - Station s2 registers the whole write bus and every lane of banks 2 and 3, so no leg
       crosses more than two banks.
     - top-level leg table in the specification, placed and flat timing runs of the s0 to s2
       and s2 to bank 3 legs
   * - DR-03
     - Reads bunch on banks (76 reads on bank 0 in 64 cycles on the sliding SUM), so
       single-read queues reached only about 2.27 cycles a result.
     - medium
     - Per-bank issue queues of 8 entries that take 2 reads a cycle, and the split stalls when
       a frame's reads do not fit. The second macro pair is the fallback read port.
     - ``+test=workload``, cycles per result against 2.0
   * - DR-04
     - Banks 2 and 3 answer two cycles later than banks 0 and 1, so one in-order record gave a
       response to the wrong context, and ending the phase on the TLAST frame's result let the
       next build overwrite a word that was still being read.
     - medium
     - One in-order record per bank. The phase ends when all N results are in the output
       buffer and no read is outstanding. Round trip 7 and 9.
     - ``+test=ordering`` (frames N-2 on bank 3 and N-1 on bank 0, then the next build at once),
       ``+test=latency``
   * - DR-05
     - The output buffer had no partition boundary. With N = 100 the reader waited at slot 100
       for a row that went to slot 0, a 4,096-row partition under backpressure could collide
       with the next one, TLAST had no bit, and two contexts could finish against one write
       port.
     - medium
     - Slots allocated in sequence across partitions, a valid bit and a last flag per slot,
       and a completion queue in front of the write port.
     - ``+test=backpressure``
   * - DR-06
     - Registers behind a clock gate ignored the synchronous reset. A core reset with all
       contexts busy left them busy, so ``s_frame_tready`` never rose again.
     - high
     - ``wau_clock_gate`` forces its clock on while its local reset is asserted.
     - ``+test=core_reset``, four-state simulation with no control output unknown after reset
   * - DR-07
     - The stream ports stayed open for up to three cycles after ``rst_n`` fell, so frames were
       taken and lost and ``m_result_tvalid`` stayed high in reset.
     - medium
     - The unregistered ``rst_async_n`` forces the readies and ``m_result_tvalid`` low at
       once, under a written timing exception.
     - ``+test=core_reset`` (stream rules in reset)
   * - DR-08
     - A core reset during an APB read could clear the read data after the acknowledge was on
       its way, so the APB side returned wrong data without an error.
     - medium
     - The ``pclk``-side core-reset flag is set asynchronously by ``rst_n`` and overrides the
       acknowledge, and the core-side read data register has no reset.
     - ``+test=apb_reset``
   * - DR-09
     - With TLAST missing, row 4,096 became leaf group 1,024 and overwrote the first level-1
       word, with no error. At exactly 4,096 rows an empty level-1 partial word aliased the
       same way.
     - medium
     - The ingest closes the partition at row 4,095, sets the overflow bit and discards rows
       up to the next TLAST. The gather never issues a parent with no child.
     - ``+test=overflow``
   * - DR-10
     - Only the frame TLAST ended the query phase, so a missing TLAST hung the unit and an early
       one split a partition in two.
     - medium
     - The phase takes exactly N frames. A misplaced or missing TLAST sets a sticky bit only,
       and ``m_result_tlast`` is on result N-1.
     - ``+test=errors``
   * - DR-11
     - A bank's own output could reach its pin at 667 ps, and with bank 0's feedthrough the leg
       to s0 came to 917 ps against 889, though each partition met its own budget.
     - medium
     - Budgets for the worst position (own outputs and inputs 25% inside, feedthroughs 20%),
       and every top-level leg tabulated against the period less uncertainty and OCV.
     - partition sign-off runs with these budgets, flat timing run
   * - DR-12
     - A generic 25% budget let the query partition deliver ``m_result`` at 640 ps, where the
       unit's 400-ps output delay needs it by 462 ps.
     - medium
     - The query partition's west ports take the unit's budgets less the top's port buffer and
       wire, and ``m_result`` comes straight from the skid register.
     - query partition sign-off run, top and flat runs on the ``m_result`` and ``s_frame``
       paths
   * - DR-13
     - One scan chain per bank broke the 500-flop limit, and the pin count freezes with the
       abstract.
     - medium
     - 4 chains per bank, 12 in the query partition, 8 core and 1 ``pclk`` chain in the top,
       37 in all, confirmed at the first synthesis.
     - scan shift simulation through every chain, chain length test of the floorplan and scan
       check
   * - DR-14
     - Four 93-um banks and five 12-um channels left 28 um for the query partition and the top
       column, and full-height banks left no south edge channel.
     - medium
     - Banks under a 10-um south edge channel, wire channels of 9 um, the query partition above
       the top corner, and the strip beside each macro stack blocked. Every width is derived from
       measured areas (banks 71 x 174 um, query partition 55 x 146 um).
     - floorplan and scan check in CI, outline derivation in the specification
   * - DR-15
     - A legal frame can put nine reads on one bank (N = 4,096, first 1,365, last 3,412), which
       never fits an 8-entry queue that must take the whole frame in one cycle, so the unit
       hangs.
     - high
     - The split holds a frame's reads in a pending stage with a pending bit each, and each bank
       queue takes up to two of them a cycle over as many cycles as needed. The next frame enters
       the pending stage, and takes its context and slot, only as the last reads of the frame
       before it are taken. The context's read count is set at that allocation.
     - ``+test=ordering`` (nine reads in bank 1)
   * - DR-16
     - At the end of a partition of 16k+1 rows sent without gaps, bank 0's aggregate of the
       last leaf group returns before bank 3's aggregate of the group before it, because s2
       adds a cycle each way, and the gather's single partial word per level is corrupted.
     - high
     - The gather delays the aggregate lanes of banks 0 and 1 by two cycles after its input
       register and pairs each aggregate with its write's level and lane through a fixed
       six-cycle tag line. It counts the aggregates outstanding per level and closes a level
       only when none of the level below is outstanding.
     - ``+test=ordering`` (every frame of N = 17), ``+test=minmax`` (N = 17, 65 and 257),
       ``+test=random +seed=1``
   * - DR-17
     - The asynchronously set core-reset flag acted on ``apb_pready``, ``apb_pslverr`` and
       ``apb_prdata`` directly, so an aborted read could look successful.
     - medium
     - The flag only captures the reset. It is released through a two-flop ``pclk``
       synchronizer and then passes two ordinary ``pclk`` flops before the APB state machine,
       which alone drives the APB outputs from its registers. The extra delay is counted in the
       minimum length of ``rst_n``.
     - ``+test=apb_reset``, ``+test=reset_min``
   * - DR-18
     - After a partition of more than 4,096 rows, the extra frames were taken as the next
       partition's, which shifted the frames of every later partition.
     - medium
     - The split latches the overflow flag with N. If frame 4,095 then has no TLAST, it keeps
       ``s_frame_tready`` high and discards frames up to and including the next frame TLAST, and
       the phase ends only after that.
     - ``+test=overflow`` (4,100 rows without TLAST, then a 100-row partition)
   * - DR-19
     - The architecture's 5.0 reads a frame assumed that a boundary group covered whole is read
       as a lane of its parent. The first RTL read such groups at their own level, 5.89 reads a
       frame on the sliding SUM, and the workload took 2.07 cycles a result against the goal of
       2.0.
     - medium
     - The split reads a covered boundary group as a lane of its parent, below the root. Level
       L spans ceil(first / 4^L) to floor((last + 1) / 4^L) - 1, which gives 5.02 reads a frame
       and 1.90 cycles a result at 12 contexts.
     - ``+test=workload``
   * - DR-20
     - One reset pipeline register in the top corner drove the ``rst_n`` of all five partitions and
       missed setup by 18.8 ps at bank 3 in the top's placement.
     - low
     - ``wau_reset`` has a copy of the register for the top's units, for each partition and for
       station s2, each placed near what it resets.
     - top placement and sign-off timing (the reset release meets recovery with 400 ps to spare in
       the flat run)
   * - DR-21
     - With random or all-ones start states, a unit's registers stayed unreset until the
       synchronous reset pipeline reached them, two edges after ``rst_n`` fell, and a partition's
       local reset register whose clear was already low at power-up saw no falling edge.
       Gate-level simulation failed at the first edge on RTL assertions that judged those
       registers.
     - low
     - Every local reset register now clears asynchronously and releases on the clock, so the
       assertion of ``rst_n`` reaches every register before the next edge, and each RTL assertion
       judges only from the third clock edge.
     - sign-off gate-level simulation from three random starts and all ones, at every level
   * - DR-22
     - Fencing station s0 over the whole top column kept the gather's cells out of it, and they
       spread under the banks. Global routing then overflowed at bank 0's west edge (peak 308%).
     - medium
     - s0 is fenced into a 6 um strip of the column along channel c0. Global routing ends with no
       overflow.
     - top routing run (``runs/`` top sign-off record)

Noted items
===========

These were noted in the review without a failing case worked through.

.. list-table::
   :header-rows: 1
   :widths: 7 38 30 25

   * - ID
     - item
     - outcome
     - covered by
   * - N-01
     - The kit's ``fakeram_256x128`` model ORs a write into the old word.
     - The project simulates its own models of both macros.
     - every bench run
   * - N-02
     - ``cfg_op`` code 3 and a change in mid-partition were undefined.
     - The operation is latched per partition and code 3 is refused with ``apb_pslverr``.
     - ``+test=errors``
   * - N-03
     - Banks 1 and 2 need their unused lanes tied off.
     - Tied to 0 in the top at every position where a lane ends.
     - four-state simulation, ``+test=random +seed=1``
   * - N-04
     - The SRAM output stage (edge 5) needs LVT or SLVT cells.
     - No change. The stage's allowance is derived in the specification, and SLVT stays
       within 35% of the cells.
     - placed timing of the bank, SLVT share check
   * - N-05
     - The top's clock tree must allow for the banks' insertion delay so that the stations
       meet hold at the fast corner.
     - The top's tree is balanced against each partition's insertion delay from its views.
     - hold at the fast corner in the top and flat timing runs
   * - N-06
     - ``apb_pready`` has no time-out if ``clk`` stops.
     - No change, since APB has no time-out. The access waits until ``clk`` runs again or
       ``rst_n`` is asserted, which ends it with ``apb_pslverr``.
     - ``+test=apb_reset`` ends waiting accesses by ``rst_n``. A stopped ``clk`` is not
       simulated.

Mutant survivors
================

The mutant check draws 30 mutants over all modules and 20 more in control logic, at each level. At
the unit top the testbench catches 25 of the 30 (the bar is 26) and 19 of the 20. The query partition
passes both bars (29 of 30, 14 of 20), and the bank passes them (28 of 30, 19 of 20) with its own
testbench, which drives reads beside build writes as the unit never does. Each survivor below was run
against every bench run and examined for an input sequence, legal at the unit's ports, that would
expose it. None was found, so the top's shortfall stays open in the sign-off pending list. The bank's
bars rest on its own testbench, which a release run does not count.

.. list-table::
   :header-rows: 1
   :widths: 30 55

   * - mutant
     - why no legal input exposes it
   * - gather level-1 lane-1 clock gate enable stuck at 1
     - The lane's valid bit is cleared by the parent's issue in the cycle before any close of that
       level, and a stale lane can only sit in words that cover rows past N-1, which no valid frame
       reads.
   * - a clock gate no longer forced on in reset (gather, bank reducers, query contexts)
     - The registers behind these gates hold data only. Their valid bits are on the free clock with
       their own reset, and the data is loaded again before any valid use, so only the held value of an
       invalid lane changes, which the specification leaves open.
   * - bank request queue head and tail bits, at the unit's ports
     - A read waits in the queue only when it meets a write. Reads flow only in the query phase, and the
       next build's first write leaves the top only after the phase end, which waits for every read, so
       the queue never holds an entry at the unit's ports. The bank's own testbench fills it.
   * - issue record count bit 4 in the bank-idle term, and the issue queue's room flag stuck true
     - Both differ only when a bank's in-order record holds 16 reads. No bank holds a read back in the
       query phase, so at most 10 are outstanding (the ordering run's burst of 32 nine-read frames
       reaches 10 with the queue itself full).
   * - record-room flag reset to 1, lost resets of the split's ready and stage valid, lost reset of the
       bank's read valid
     - Every input of these registers is reset with them, so they reload the reset value in the first
       cycle of any reset, and the unit never resets a partition for a single cycle.
   * - acknowledge synchronizer second stage never reset
     - Its clear is tied inactive, since the slave stays in reset until both stages hold the present
       acknowledge.
   * - APB start condition inverted in the holding registers (control draw)
     - APB holds the address and write data stable from the setup phase until ``apb_pready``, so the
       holding registers take the same value whichever edge loads them.
   * - output buffer's idle term inverted (query, all-modules draw)
     - The phase may end a cycle or two early, but every result is already in the buffer then, and no
       output pins that timing to the cycle.
