Query legs and the clock skew measure
=====================================

After release 1.0 two of the project's own measurements still missed (``query-legs`` and
``clock-skew`` in the pending list). This record traces both.

Clock skew measure withdrawn
----------------------------

The own measure (``scripts/measure_clock_skew.tcl`` until this change) read 83.5 ps (bank) and
96.7 ps (query) of port-register skew at the slow corner on the release layouts, and 289 ps between
the partitions' clock pins at the top, against the 44.5 ps window. The sign-off clock check of the
same layouts read 7.3 ps, 5.7 ps and 7.6 ps and passed.

Printing the measure's arrival for each of the bank's 415 port registers (slow corner, release
layout, flow parasitics) showed the two groups apart::

    161.8  rst_local_n                       input register
    162.1  op_q[0]                           input register
    ...
    241.0  u_read_reduce.rs_data[42]         output register
    248.9  u_read_reduce.rs_data[59]         output register
    271.6  u_read_reduce.level_value[1][13]  register ahead of an output

Sign-off reads ``u_read_reduce.rs_data[11]/CLK`` at 160.3 ps against a mean of 167.5 ps at the same
corner. The measure took an output register's arrival from the start point of the path to the
output, which is the register's data output: it counted each output register's clock-to-output
delay (70 to 90 ps) as clock arrival. It also counted registers behind a gate level ahead of an
output as port registers. At the top it compared the partitions' clock pins, which the tree balances
against each partition's own insertion delay, not against each other.

The measure stood for a target that the sign-off command measures itself: the clock check holds
the registers on port paths within 5% of the period or 30 ps of their mean at every corner, which
was the measure's own rule. The requirements have the project write no copy of a sign-off check, so
the measure is withdrawn rather than corrected, with its make target and its bad case, and the
pending row ``clock-skew`` with it. The sign-off clock check of each level's whole run stands for the
port-register skew; the top's balance against the partitions' insertion delay is judged by hold at
the fast corner, in the top's sign-off and in flat timing.

Query legs
----------

The top's legs of the query partition's stream ports are held to what the partition's west budgets
leave them: 40 ps from the unit's port to the partition's pin and 50 ps back (slow corner, setup
arrivals, ``make measure-query-legs``). The release layouts held them at placement (24.0 and
38.0 ps) and missed once routed, at 50.6 ps in and 80.0 ps out. Three runs went at the causes.

1. Release 1.0 (commit 0541272): the partition moved 6 um east and each stream port got its buffer
   in the strip between, which held the legs at placement only. Routed, each input leg carried a
   hold buffer (27.6 ps) and the worst output leg began at a 79 ps edge::

       ^ u_query/m_result_tlast (wau_query)          405.3  607.4   cap 10.1  slew 79.3
       ^ wire8216/Y (BUFx5_ASAP7_75t_R)               53.5  660.9
       ^ port_buffer_out_116/Y (BUFx4f_ASAP7_75t_L)   25.8  686.9

   Reading the query partition's routed DEF showed why: the flow's output buffer of
   ``m_result_tlast`` sat beside its driver at y = 129 um, 76 um from its pin at y = 53 um, so the
   pin carried 9.4 fF of the partition's own wire (the pin capacitance in its timing view) and a
   67 ps edge even unloaded.

2. The partition's functional constraints now give the west outputs a 30 ps slew limit and time the
   west inputs as arriving as much as 30 ps before the mean clock arrival, so that the partition
   drives its pins with a fast edge and takes its inputs' hold delay itself. The partition's view
   then gives ``m_result_tlast`` 0.09 fF and 7 ps at no load (9.36 fF and 67.6 ps before). Routed,
   the input legs lost their hold buffers and held 30.9 ps, with at least 50 ps of hold slack at
   the fast corner. The output legs still missed at 77.3 ps: repair had put one or two hold buffers
   (``hold9171``, ``hold9520`` on ``m_result_tdata[5]``) on 59 output legs whose hold slack at the
   fast corner was over 90 ps with them and about 70 ps without. The same run showed a fault of the
   build: the top's placement and tree stages were kept when only the partitions' views had
   changed, since their stamps read the floorplan's DEF and not the views. They now read the views
   and the placement scripts.

3. The top's port-buffer script now marks each stream leg, the wire between the port buffer and
   the query partition's pin, dont_touch (102 legs), so that repair leaves it one buffer and one
   wire. Routed, the legs take 30.8 ps in (``s_frame_tvalid``) and 26.2 ps out
   (``m_result_tdata[42]``), and ``query-legs`` leaves the pending list.

.. list-table::
   :header-rows: 1

   * - run
     - worst leg in
     - worst leg out
     - query setup / hold (sign-off)
     - top flow setup / hold
   * - release 1.0
     - 50.6 ps
     - 80.0 ps
     - +7.5 / +13.7 ps
     - +81.9 / +13.2 ps (sign-off)
   * - 2: partition slew limit and input hold
     - 30.9 ps
     - 77.3 ps
     - +8.5 / +5.6 ps
     - +33.1 / +10.8 ps (flow)
   * - 3: legs held as single wires
     - 30.8 ps
     - 26.2 ps
     - +8.5 / +5.6 ps
     - +33.0 / +11.4 ps (flow)

The query partition's figures are from its whole sign-off run of run 2, whose layout run 3 kept.
The top's flow figures are the flow's own final report; its sign-off figures follow below.
