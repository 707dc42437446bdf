=========================
Telesto-WAU design review
=========================

The architecture was reviewed before design work by reviewers who had no part in it. Each
finding came with a failing case, was checked against the architecture and was fixed there, and
no requirement was eased. DR-01 to DR-14 are the findings of that review, as kept in the design
review record. DR-15 to DR-18 were found later by working cases through the architecture as
written, and each of them held. DR-19 came from the first workload run of the RTL, DR-20 to DR-22
from the first layouts, DR-23 to DR-31 from the closure runs, and DR-32 and DR-33 from the
respin of release 1.4, DR-34 from ECO 2, DR-35 from its fold into the RTL, DR-36 from the memory
clock gates of release 1.6, DR-37 from the area work of release 1.7, and DR-38 to DR-44 from
the 1.25 GHz speed grade of release 1.8, DR-38 to DR-41 as the review of that plan gave them. The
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
   * - DR-23
     - The sign-off power and IR checks charged the kit memories only their Liberty power (3.2 mW a
       ``fakeram_256x128`` at the workload), so each bank read 14.6 mW and the top 83 mW. The own
       drop analysis charged other power again (the slow corner at 0.63 V, an input activity of 0.1,
       and the solver's own Liberty power on top of the charged figures), and read the top at
       2.03% and 3.64% against sign-off's 0.89% and 1.67%.
     - medium
     - The limits add the specification's memory power (4 mW and 2 mW) to the Liberty figure, which
       brings a bank to 30.6 mW and the unit to 149 mW. The own analysis now charges every instance
       with the level's sign-off power report, at the typical corner and 0.70 V, and reads no timing
       libraries. On the partitions the two agree to the hundredth of a point.
     - sign-off ``power`` and ``ir`` at every level, ``make measure-ir`` (``runs/`` IR record)
   * - DR-24
     - The VSS drop of the top was twice the VDD drop, worst at the query partition's west side. The
       nearest VSS pads stand at x = 50 and 100 um, so the query partition (then 1 to 56 um) drew its
       ground current up to 50 um sideways through one 1.6-um M8 strap every 10 um.
     - medium
     - The M8 and M9 straps are 1.8 um wide at a 5.6 um pitch (from 1.6 um at 10 um), under the
       width at which the deck wants two cuts. The mesh conducts twice as well, and with the
       memories' power the top reads 0.64% (VDD) and 0.73% (VSS) in the own analysis.
     - sign-off ``ir`` of the top, ``make measure-ir`` (``runs/`` IR record)
   * - DR-25
     - The query partition sat 1 um from the west edge, where no rows lie, so its 102 stream ports
       met its pins with no port buffer (sign-off ``electrical``).
     - medium
     - The partition moved 6 um east. The strip between it and the edge has rows, and each stream
       port's buffer sits there beside its pin. At placement the top's legs take 24.0 ps in and 38.0
       ps out against the 40 and 50 ps that the partition's budgets leave. Routed, the input legs
       carry hold buffers and the output legs a slower port buffer (DR-30).
     - sign-off ``electrical`` of the top, ``make measure-query-legs``
   * - DR-26
     - The routed partitions filled 53.3% (bank) and 56.1% (query) of outlines sized from their
       placed areas, against 52% and 54%.
     - low
     - Each outline is sized from its routed area: the bank is 73.5 um wide (51.5% routed) and the
       query partition 58.0 um (53.5%). The top column gave up the width.
     - ``make measure`` (utilization at or under the target and within one point of it)
   * - DR-27
     - The sign-off register check reported two of the top's 3,568 registers
       (``u_gather.arr_valid_q``, ``bank0_wr_valid``) with next states that differ from the RTL.
       The synthesized netlist is equal to the RTL. The check pairs flops with RTL bits by name,
       and it read the one-bit unpacked array ``u_gather.tag_valid_q [7]`` as a packed vector with
       its bits reversed, so the netlist's element 6 met the RTL's element 0, which is a wire from
       the write valid. A three-element array of the same form failed alike. The other one-bit
       unpacked arrays of the top (``partial_valid_q [5][3]`` in the gather) and of the query
       partition (``fifo_last [3]`` in the output buffer) pass. The difference seen between them
       is that every element of those two is a register written in ``always_ff``, while element 0
       of ``tag_valid_q`` is driven by a continuous assignment and only elements 1 to 7 are
       registers.
     - low (no design fault)
     - ``tag_valid_q`` is declared packed (``logic [TAG_DELAY:0]``), a change of form only: the
       elements are the same registers, synthesis writes the same netlist bit for bit, and the
       layout is unchanged. With the recoded RTL the register check passes all 6 items (release
       1.2 sign-off of the top), and its pending row is removed. ``partial_valid_q`` and
       ``fifo_last`` stay unpacked, and so does the query partition's RTL. The specification's RTL
       rules give the form.
     - sign-off ``rtl`` of the top, ``make equiv-telesto_wau``, ``make formal`` (write arrival)
   * - DR-28
     - A scan chain whose slab held both column flops and station s2's flops turned from the column
       to channel c2 at the north edge, where the banks reach the outline. Global routing of the
       first layout with the new outlines overflowed there (2,322 tracks) and did not converge.
     - medium
     - The flops in channel c2 get scan chains of their own (two of the eight on ``clk``), so no
       chain crosses a bank. Global routing ends with no overflow.
     - top routing run (``runs/`` closure record)
   * - DR-29
     - The bank's request queue holds a read only when it meets a build write in the same cycle. The
       unit sends reads only in the query phase and the next build's first write only after the
       phase end, which waits for every read, so at the unit's ports the queue always stays empty.
       Mutants in its head and tail survive the unit's testbench, and a release run does not count
       the bank's own testbench, which fills the queue.
     - low
     - The specification states what the queue is for in the bank's own interface and that the unit
       leaves it empty. The bank's testbench keeps covering it, and the release bars that rest on it
       are listed in the run record.
     - ``wau_bank_tb`` (``tests/bank``), ``runs/`` release record
   * - DR-30
     - Routed, the top's legs of the query stream ports exceed the 40 ps (in) and 50 ps (out) that
       the partition's budgets leave: 50.6 ps and 80.0 ps at the slow corner. Each input leg carried
       a hold buffer for the partition's hold window at its pins, and the partition's output buffer
       of ``m_result_tlast`` sat 76 um from its pin, so the pin drove the top with a 79 ps edge,
       which slowed the port buffer and drew a repair buffer. With those fixed, repair still put
       hold buffers on 59 output legs that kept about 70 ps of hold slack without them.
     - low
     - The query partition takes its west inputs' hold delay itself (timed as arriving up to 30 ps
       before the mean clock arrival) and drives its west outputs with at most 30 ps of slew. The
       top keeps each stream leg, from the port buffer to the partition's pin, as one dont_touch
       wire. Routed, the legs take 30.8 ps in and 26.2 ps out.
     - ``make measure-query-legs``, flat timing, ``runs/`` legs record
   * - DR-31
     - The project's own clock skew measure read 83.5 ps (bank) and 96.7 ps (query) of
       port-register skew and 289 ps between the partitions' clock pins at the top, where the
       sign-off clock check read at most 7.6 ps. It took each output register's arrival at its data
       output, clock-to-output included, and at the top compared clock pins that the tree balances
       against each partition's insertion delay. Its rule was the sign-off clock check's own.
     - low (no design fault)
     - The measure is withdrawn: the requirements leave port-register skew to the sign-off clock
       check, which the project does not copy. The top's balance against the partitions is judged
       by hold at the fast corner, in sign-off and flat timing.
     - sign-off ``clocks`` of each level, flat timing, ``runs/`` legs record
   * - DR-32
     - Release 1.3 carried STATUS bit 3 (result stall), ID revision 2 and the fourth write data
       holding bit only as ECO 1, a patch on release 1.2's routed top. A respin of the base layers
       that left the ECO out of the RTL would lose a signed-off function, and one that kept the
       patch would lay it out twice.
     - medium
     - ECO 1 was signed off in release 1.3, and a base-layer respin carries every signed-off ECO in
       the RTL. From release 1.4 the RTL, the unit testbench, the constraints, the reset check and
       the top's sign-off configuration hold the change, with the function of release 1.3. That a
       stall wins over a clearing write in the same cycle, which the ports do not show, is proved
       on the APB slave.
     - ``wau_tb`` (all twelve runs), ``make formal`` (APB stall), sign-off of the top
   * - DR-33
     - The layouts of release 1.3 carried no spare cells, so ECO 1 placed 30 new cells in free sites,
       which in silicon changes every mask.
     - medium
     - From release 1.4 every level carries spare-cell clusters on a regular grid over its
       standard-cell regions, so that a late fix can be made in the metal layers alone. The plan is
       in the specification under Spare cells.
     - ``make measure`` (spare cells of each level)
   * - DR-34
     - ECO 2 (STATUS bit 4, ID revision 3) on release 1.4's layout took 42 spares from ten clusters
       round the APB slave, since its access decode alone needs 13 literals. Every NAND2, NOR2,
       AOI21 and AO22 of seven clusters there is used, and the spares left lie up to 47 um from
       the cells near the slave, against 15 um in the spare measure. The plan's clusters, one gate
       of each kind, serve patches of three or four gates.
     - medium
     - Release 1.5 was signed off with the miss listed (``eco-spares`` in the pending list). From
       release 1.6 the base layers are laid out again with ECO 2 in the RTL (DR-35), so every
       cluster is whole. Control clusters of 15 spares (3 NAND2, 3 NOR2, 2 AOI21, 2 AO22, 2 INV,
       XOR2, BUF and flop) and a tie stand over the placed cells of the APB slave, the reset unit
       and the ingest's control registers, one for each 10 um tile with three or more such cells.
       A draw of ECO 2's 42 spares by kind nearest the slave leaves every kind within 15 um, where
       the same draw on release 1.5 left 56.8 um. The partitions keep the grid alone, because the
       bank's control is small and the query partition has no room. The APB slave keeps the read
       select and write strobe of each register as a named net of the netlist
       (``u_apb.read_status``, ``u_apb.write_status`` and so on), so a later change of the metal
       layers taps a decoded access and a new bit costs a few gates. The specification gives the
       reasoning under Spare cells, Control clusters.
     - ``make measure`` (spare cells of each level), ``make measure-spares-draw``,
       ``make strobe-check``
   * - DR-35
     - Release 1.5 carried STATUS bit 4 (frame stall), ID revision 3 and the fifth write data
       holding bit only as ECO 2, a metal-only patch on release 1.4's routed top, and its sign-off
       crossings found the two spare flops that hold the new bits by the nets on their outputs. A
       respin of the base layers that left the ECO out of the RTL would lose a signed-off function.
     - medium
     - ECO 2 was signed off in release 1.5, and a base-layer respin carries every signed-off ECO in
       the RTL. From release 1.6 the RTL, the constraints, the reset check, the formal proofs and
       the top's sign-off configuration hold the change, with the function of release 1.5. The
       sign-off crossings name the RTL registers again (``u_apb.hold_wdata_q``,
       ``u_apb.frame_stall_q``), and the ECO's patches, layout script and sign-off configuration
       are no longer part of the build.
     - ``wau_tb`` (all twelve runs), ``make formal`` (APB stall flags), sign-off of the top
   * - DR-36
     - A gate in front of each memory clock puts the gate's delay, about 50 ps at the slow corner,
       into the memory clock, and its enable is the memory's access enable, a decode of queue
       state one cycle deep. Hooked where a register's clock would be, the memory clock arrived
       30 to 57 ps after the registers', which costs setup on the read data and hold on every
       memory input, and a test enable held low in shift would stop the memories during scan.
     - medium
     - Each memory gate stands beside its macro, and the flow taps it one or two levels up the
       tree, whichever timing puts nearer the registers' median arrival. ``make
       measure-memory-clocks-LEVEL`` fails unless each memory clock lies within 25 ps of that
       median, each gate's enable has 10 ps of setup at the slow corner, the gates and the
       memory inputs keep 5 ps of hold at both corners, and each gate's test enable comes from
       ``scan_en`` alone.
     - ``make measure-memory-clocks-wau_bank``, ``-wau_query``, scan shift of every chain
   * - DR-37
     - The flow repaired timing only on estimates, after the clock tree and after global
       routing, and covered the gap to the sign-off's extraction with hold margins of 15 to
       25 ps on every path of a level and minimum delays of -5 and -15 ps in implementation runs.
       Hold cells then took 97 um² of the bank's 902 um² of cells and 241 um² of the top's
       2,436, and the query partition missed its utilization band by 4 um² (release 1.6).
     - medium
     - A timing ECO on the routed database (``make eco-LEVEL``) repairs setup and hold on
       extracted parasitics at 12 and 7 ps, with the sign-off's via resistances. It may size,
       add and remove cells on data paths and route them again; it holds the clock tree
       dont_touch and stops if a clock cell's name, master, place or orientation or a pin shape
       changed (FLW-7405, shown to catch a moved and a resized clock buffer). The estimate steps
       aim hold at 5 ps, and the implementation-only minimum delays are gone.
     - whole sign-off of every level at release 1.7 (FLW-7406 in each ECO log), ``make
       eco-frame-bad-wau_bank`` in CI, ``make frame-check`` against release 1.6
   * - DR-38
     - A top signed off against the other grade's partitions. The top's levels check and its
       power find a partition's run by its GDS and module name, so with one layout for both
       grades the 1.25 GHz top could pass on the 1.125 GHz partition runs, whose power is some
       3.6 mW lower.
     - high
     - One layout per grade, and each top's configuration names its own partitions' whole runs
       (``report`` under each ``[[macro]]``): ``build/signoff`` for 1.125 GHz, ``build/1g25/signoff``
       for 1.25 GHz.
     - release runs of ``telesto_wau`` and ``telesto_wau_1g25`` in one checkout that holds both
       grades' partition runs (release 1.8 record)
   * - DR-39
     - Two grades in one build tree. Every stage wrote ``build/LEVEL`` and was kept while its
       input files were unchanged, and a period chosen by a variable was in no stamp, so one
       grade's layout stood for the other's.
     - high
     - ``make GRADE=1g25`` builds in ``build/1g25``; the grade's name and its file
       (``constraints/grades/GRADE.tcl``) are in every stage's stamp, the top reads its partitions'
       views from its own tree, and the constraints stop when no grade was read.
     - both grades built one after the other in one checkout, the 1.125 GHz netlists and partition
       layouts equal to release 1.7's; ``make grade-sdc-bad`` in CI
   * - DR-40
     - Own checks and pending rows that do not know the grade. A listed miss of one grade would
       excuse the other's miss, or fail its passing check, and a 1.25 GHz flat miss had no row.
     - high
     - The own checks name the grade in their pending rows (``utilization-LEVEL-GRADE``,
       ``flat-timing-hold-GRADE``) and in their lines, and read only their own grade's row.
     - a 1.25 GHz row left the 1.125 GHz check passing and failed the 1.25 GHz one (speed grade
       record, Separation of the grades)
   * - DR-41
     - Budgets derived for 800 ps on a shared layout let the 889 ps sign-off fail, and budgets
       kept from 889 ps left the 800 ps partitions' registered inputs no room for hold delay
       (bank +1.9 ps, query -1.9 ps after the ECO) and the query's west inputs' hold cells on
       setup paths (top -12.8 ps at ``m_result_tready``).
     - medium
     - Each grade's budgets hold for its own layout. At 1.25 GHz the bank's own inputs take
       20 ps and the query's east inputs 30 ps of least delay, in both modes, where the top keeps
       at least +45 and +80 ps of hold; the query's west inputs take 0 ps in place of -30 ps, and
       the top's share of their budget is 60 ps in place of 40 ps. The budgets document gives
       both grades.
     - whole sign-off of every level of both grades, flat timing of each grade, ``make
       GRADE=1g25 measure-query-legs``
   * - DR-42
     - At 800 ps the bank's cells were 43.8% SLVT after routing in the trial, and 36.7% with the
       grade's input budgets, over the cap of 35%.
     - medium
     - The ECO's threshold recovery moves the SLVT cells with most slack to LVT down to 30%,
       taking back any swap that costs setup under the ECO's margin.
     - ``make GRADE=1g25 measure-slvt-wau_bank``, FLW-7410 in the ECO log
   * - DR-43
     - Release 1.7's top read -16.1 ps of hold at the slow corner before its ECO, on
       ``scan_in[33]`` to the first flop of chain 33: the repair after the tree priced the 152 um
       wire at the average layer, global routing put it on M4 to M6, and no hold repair ran
       until the ECO.
     - low
     - The top's global-route hook repairs hold on the global-route estimate at the tree's 5 ps
       margin, for the ends under it alone.
     - the 1.125 GHz top reads +0.2 ps of hold at SS before its ECO, and the 1.25 GHz top +8.9 ps
       (speed grade record)
   * - DR-44
     - The scan shift test checked each chain's length, inversion and membership but not the
       order of its flops, while the chain files, which a test program is built from, are
       rewritten after the tree.
     - medium
     - The testbench reads every chain flop after each shift cycle and fails a chain whose file
       order differs from the netlist's.
     - ``make run-scan-sim-bad-LEVEL`` fails on a chain file with two flops of one chain swapped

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
     - No change, since APB has no time-out. The access can wait until ``clk`` runs again, and the
       Telesto-WAU integration notes (section Clocks) require ``clk`` to run for APB access.
     - ``+test=apb_reset`` ends waiting accesses by ``rst_n``. A stopped ``clk`` is not
       simulated.

Mutant survivors
================

The mutant check draws 30 mutants over all modules and 20 more in control logic, at each level. At
the unit top the testbench catches 26 of the 30 (the bar is 26) and 19 of the 20, in the
sign-off mutant check of the RTL of commit 7bd0221 with the present testbench. The query
partition passes both bars (29 of 30, 14 of 20), and the bank passes them (28 of 30, 19 of 20) with
its own testbench, which drives reads beside build writes as the unit never does.

One earlier survivor at the top is now caught. With the gather's level-1 lane-1 valid bit held high
outside the cycle after a level-1 issue, level 1 is written once more at its close when the close
is delayed a cycle by a completion, as in a 271-row partition sent without gaps. The extra word
only covers rows past N-1, so no result changes, but the build ends two cycles late. The ordering
run now contains that partition, and every run checks the cycle in which ``s_frame_tready`` rises
against the build schedule of the Telesto-WAU interface.

Each remaining survivor was applied by hand to a scratch copy of the RTL and run through all twelve
bench runs, which pass, and was then examined with a probe or a proof. The proofs are in
``tests/formal`` and run with SymbiYosys on copies of the RTL patched at run time (``make formal``),
and each has a negative case with a deliberately wrong environment or shadow, which must fail
(``make formal-bad``). The probes were scratch runs and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - mutant
     - why no legal input exposes it
     - what was tried
   * - bank 0 request queue head bit 1 stuck at 1, bank 3 tail bit 1 inverted
     - Finding: the unit leaves every bank's request queue empty. A read waits in the queue only
       when it meets a build write at the bank. Reads flow only in the query phase, and the next
       build's first write leaves the top only after the phase end, which waits for every
       response, so no read ever meets a write. Only the bank's own testbench (``tests/bank``)
       fills the queue, and a ``--release`` run does not count that testbench, so these bits are
       tested at the bank's sign-off alone.
     - A probe on the queue count stayed at 0 in all twelve runs with either mutation, while the
       same probe saw reads waiting in 3,794 cycles of the bank testbench (``+seed=1``).
   * - issue record count bit 4 in the bank-idle term (bank 0)
     - The bit differs only when a bank's in-order record holds 16 reads. Every read comes back
       after a fixed round trip of 7 or 9 cycles, so at most 8 (banks 0 and 1) or 10 (banks 2 and
       3) are outstanding.
     - A proof (PDR) that the bit is never set, for any split traffic that pushes only into room,
       with the banks' fixed latencies as the environment. The same proof fails with a 20-cycle
       bank. A probe saw at most 8 and 10 outstanding reads, in the ordering run.
   * - gather level-4 lane-2 clock gate not forced on in reset
     - The lane register has no reset and is read only through its valid bit, which resets with
       the same local reset and is set only by a store that also loads the register. The mutation
       only skips loads during reset, which a store always overwrites before the lane is read.
     - A proof (PDR) that, from the first reset on, every lane register of the gather equals one
       clocked by the store alone whenever its valid bit is set. It fails in 11 steps with a copy
       that misses stores. A proof of the whole gather against its mutant did not finish in 28
       minutes.
   * - APB start condition inverted in the write data holding register (control draw)
     - APB holds the write data from the setup phase until ``apb_pready``, and the core side takes
       the holding register within three ``clk`` cycles of the request rising, inside the access
       phase. The register then holds the same value whichever edge loaded it.
     - A probe compared the register with one loaded at the start, at each of the 210 core writes
       of the twelve runs (including the ``presetn`` and ``rst_n`` sweeps of ``apb_reset``), with
       no difference. The APB master now drives random data between transfers.

The survivors of the partitions' own draws, in their sign-off runs, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 55

   * - mutant
     - why no legal input exposes it
   * - a clock gate no longer forced on in reset (bank reducers, query contexts)
     - The registers behind these gates hold data only. Their valid bits are on the free clock with
       their own reset, and the data is loaded again before any valid use, so only the held value of an
       invalid lane changes, which the specification leaves open.
   * - the issue queue's room flag stuck true (query)
     - It differs only when a bank's in-order record holds 16 reads, which the bank latencies rule
       out as above.
   * - record-room flag reset to 1, lost resets of the split's ready and stage valid, lost reset of the
       bank's read valid
     - Every input of these registers is reset with them, so they reload the reset value in the first
       cycle of any reset, and the unit never resets a partition for a single cycle.
   * - output buffer's idle term inverted (query, all-modules draw)
     - The phase may end a cycle or two early, but every result is already in the buffer then, and no
       output pins that timing to the cycle.
