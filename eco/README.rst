==================================
ECO 2: frame stall and ID rev. 3
==================================

ECO 2 adds STATUS bit 4 (frame stall) and raises ID to 0x5741_5503 on the routed unit top of
release 1.4, in the metal layers alone. Every cell keeps its master and place, the fill included,
and the new logic is made of the top's spare cells. Both partitions keep their layouts, and the
top's RTL, testbench, constraints and flow scripts stay as release 1.4 has them, so make still
rebuilds the start database. The change itself lives here.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``rtl.patch``
     - ``frame_stall_q`` in the APB slave, set by ``query_active & s_frame_tvalid &
       ~s_frame_tready`` and cleared by a STATUS write with bit 4 (the stall wins) or by the core
       reset, write data bit 4 held like bits 0 to 3, and the new ID
   * - ``tb.patch``
     - the unit testbench's model of bit 4, checked in every STATUS read, and the new ID
   * - ``constraints.patch``
     - ``u_apb.frame_stall_q`` joins the core-side capture registers of the APB request crossing
   * - ``spare_constraints.patch``
     - the same lists in the layout, where the two new registers are spare flops found by the
       nets that carry the registers' names
   * - ``xcheck.patch``, ``formal.patch``
     - the reset check expects the new ID; the APB proof covers the frame stall flag, and a copy
       in which the clear wins must fail
   * - ``eco_layout.tcl``
     - the mapping onto the spares and the routing of the touched nets
   * - ``splice_nets.py``
     - the start DEF with the touched nets' entries of the routed DEF
   * - ``eco_db.tcl``, ``eco_sdc.tcl``
     - the database and constraints of the ECO layout for the flow's final steps
   * - ``scan_chains.py``
     - the top's chain file with the two new flops
   * - ``eco.mk``
     - the make targets below

Targets
=======

``make eco-src`` copies ``rtl``, ``tb``, ``constraints``, ``tests/xcheck`` and ``tests/formal``
to ``build/eco/src`` and applies every patch there. ``make eco-synth`` synthesizes the patched
RTL again, as the reference of the ECO's equivalence, and ``make eco-formal`` runs the formal
proofs and their failing tasks on the patched copy. ``make eco-layout`` runs the ECO as the
variant ``eco`` of the top's flow and writes ``build/eco/telesto_wau``. ``make signoff-eco`` runs
the ECO's whole sign-off (``signoff/telesto_wau_eco.toml``), ``make eco-checks`` the scan shift
simulation, the reset check, the measurements, flat timing and ``eco-formal`` on the ECO, and
``make eco-handoff`` its hand-off views. ``make signoff`` and ``make handoff`` include them.

The layout change
=================

The gates are written out in ``eco_layout.tcl`` from register outputs and ports, so the patch
does not depend on the names of repair buffers. Each gate takes the nearest free spare that can
serve it, measured from the point where it joins its logic (its flop, its read data flop, the
address registers, the stream legs' port buffers or the ingest's phase register), and the gates
that bound timing take theirs first. A NAND or NOR may sit on an AOI21 with an input joined or on
the tie, and an AND on an AO22 with one pair on the tie. Spare pins that a gate does not use stay
on the cluster's tie.

The flag's next state is ``rst_local_n & (stall | frame_stall_q & ~clear)`` in one AO22 at the
flop. The stall term samples the legs between the port buffers and the query partition's pins,
and ``s_frame_tvalid`` passes three gates, since with fewer its zero input delay missed hold at
the fast corner by 16 ps. The access decode is a balanced tree of the ten address bits that must
be zero, the access terms and one of bits 2 and 4 set. Read data bits 0 (ID) and 4 (STATUS) each
take it in one AO22 in front of their flop. Write data bit 4 comes straight from its port, which
release 1.4 left unread and unbuffered, through a spare ``BUFx2``.

.. list-table:: Spares used (distance from the spare to the point where its gate joins, um)
   :header-rows: 1

   * - spare
     - function
     - place (um)
     - distance
     - output net
   * - ``spare_c12_flop``
     - flop
     - 6.94, 27.68
     - 7.64
     - ``u_apb.frame_stall_q``
   * - ``spare_c13_flop``
     - flop
     - 19.79, 27.68
     - 15.97
     - ``u_apb.hold_wdata_q[4]``
   * - ``spare_c12_ao22``
     - ao22
     - 5.80, 27.68
     - 1.13
     - ``eco2_frame_d``
   * - ``spare_c12_aoi21``
     - aoi21
     - 6.29, 27.95
     - 0.70
     - ``eco2_frame_kept``
   * - ``spare_c12_nor2``
     - nor
     - 6.43, 27.41
     - 3.66
     - ``eco2_selected``
   * - ``spare_c12_nand2``
     - nand
     - 6.16, 27.68
     - 3.73
     - ``eco2_group_c_n``
   * - ``spare_c13_nand2``
     - nand
     - 18.58, 27.95
     - 9.42
     - ``eco2_group_d_n``
   * - ``spare_c0_nor2``
     - nor
     - 1.94, 48.47
     - 6.80
     - ``eco2_set_term``
   * - ``spare_c0_nand2``
     - nand
     - 1.73, 48.73
     - 7.02
     - ``eco2_waiting_n``
   * - ``spare_c0_aoi21``
     - nor
     - 2.89, 48.73
     - 7.34
     - ``eco2_query_reset``
   * - ``spare_c12_inv_a``
     - inv
     - 6.78, 27.41
     - 0.31
     - ``eco2_reset``
   * - ``spare_c13_ao22``
     - ao22
     - 19.14, 27.95
     - 8.20
     - ``eco2_rdata4``
   * - ``spare_c0_ao22``
     - ao22
     - 2.24, 48.73
     - 19.32
     - ``eco2_rdata0``
   * - ``spare_c13_nor2``
     - nor
     - 18.79, 27.95
     - 17.04
     - ``eco2_group_a``
   * - ``spare_c7_nor2``
     - nor
     - 5.89, 9.86
     - 19.89
     - ``eco2_group_b``
   * - ``spare_c13_aoi21``
     - nor
     - 18.82, 27.68
     - 17.09
     - ``eco2_group_x``
   * - ``spare_c7_nand2``
     - nand
     - 6.16, 9.59
     - 20.21
     - ``eco2_pair_a_n``
   * - ``spare_c7_aoi21``
     - nand
     - 5.10, 9.86
     - 19.74
     - ``eco2_pair_b_n``
   * - ``spare_c8_nand2``
     - nand
     - 18.52, 9.59
     - 25.87
     - ``eco2_pair_c_n``
   * - ``spare_c14_nand2``
     - nand
     - 31.54, 27.68
     - 29.78
     - ``eco2_pair_d_n``
   * - ``spare_c8_aoi21``
     - nand
     - 18.98, 9.59
     - 26.17
     - ``eco2_pair_e_n``
   * - ``spare_c9_nand2``
     - nand
     - 31.27, 9.86
     - 35.31
     - ``eco2_pair_x_n``
   * - ``spare_c8_nor2``
     - nor
     - 18.74, 9.59
     - 26.01
     - ``eco2_armed_req``
   * - ``spare_c12_xor2``
     - xor
     - 5.91, 27.41
     - 4.53
     - ``eco2_one_of``
   * - ``spare_c7_ao22``
     - and
     - 6.67, 9.59
     - 18.09
     - ``eco2_status_clear``
   * - ``spare_c14_nor2``
     - nor
     - 31.64, 27.95
     - 24.71
     - ``eco2_clear_bit``
   * - ``spare_c14_ao22``
     - and
     - 32.05, 27.95
     - 20.88
     - ``eco2_status_read``
   * - ``spare_c14_aoi21``
     - nor
     - 31.40, 27.95
     - 20.23
     - ``eco2_frame_read``
   * - ``spare_c9_nor2``
     - nor
     - 31.48, 9.59
     - 30.49
     - ``eco2_id_read``
   * - ``spare_c12_inv_b``
     - inv
     - 6.62, 27.95
     - 3.20
     - ``eco2_address2``
   * - ``spare_c13_inv_a``
     - inv
     - 18.39, 27.95
     - 9.23
     - ``eco2_write``
   * - ``spare_c41_nand2``
     - nand
     - 79.97, 54.13
     - 5.75
     - ``eco2_query_n``
   * - ``spare_c41_inv_a``
     - inv
     - 80.16, 54.13
     - 5.94
     - ``eco2_phase1``
   * - ``spare_c8_ao22``
     - ao22
     - 19.52, 9.59
     - 18.09
     - ``eco2_hold_wdata4_d``
   * - ``spare_c15_nor2``
     - nor
     - 44.60, 27.68
     - 33.37
     - ``eco2_start``
   * - ``spare_c13_inv_b``
     - inv
     - 19.63, 27.95
     - 0.31
     - ``eco2_start_n``
   * - ``spare_c14_inv_a``
     - inv
     - 31.35, 27.68
     - 11.56
     - ``eco2_hold_wdata4``
   * - ``spare_c15_nand2``
     - nand
     - 44.39, 27.68
     - 33.16
     - ``eco2_request_n``
   * - ``spare_c9_aoi21``
     - nand
     - 32.27, 9.59
     - 27.65
     - ``eco2_idle_n``
   * - ``spare_c9_ao22``
     - and
     - 31.89, 9.59
     - 27.37
     - ``eco2_request``
   * - ``spare_c13_buf``
     - buf
     - 19.84, 27.95
     - 0.28
     - ``eco2_pwdata4``

The frame stall flop is clocked from ``clknet_leaf_7_clk`` and scan-enabled like ``stall_q``, and
stands right after it in chain 28 (now 494 flops). The write data flop is clocked and
scan-enabled like ``hold_wdata_q[3]`` and stands right after it in chain 36 (58 flops). Where
the link to the next flop passes repair buffers, the new flop takes the link over at the
neighbour's output, so the link's own wiring stays.

Spares left within about 25 um of the APB slave: the flops, inverters, buffers and XORs of
clusters c0, c7 and c8, the flop and XOR of c14, the buffer of c12 and the XOR of c13. Every
NAND, NOR, AOI21 and AO22 of clusters c0, c7, c8, c9, c12, c13 and c14 is used.

Routing
=======

The 85 nets whose pins changed lose their wires: the new gates' nets, the tapped register
outputs, the two legs, the port net of ``apb_pwdata[4]``, the buffered ``apb_psel`` and
``apb_penable``, a clock leaf net of each clock, two scan enable nets, the scan links, the old
next states of read data bits 0 and 4 and the spare ties. In a scratch session every other
routed net is made special with its own shapes, the touched nets are routed globally and in
detail on M2 to M6 (clock nets on M4 to M6), and only their entries go into a copy of the start
DEF. The wiring on M7, M8 and M9 is therefore the start's, the chip's network tracks included.
No stage before routing runs again, and no fill cell is taken out or put back.

Results
=======

.. list-table:: Flow's final report (ps)
   :header-rows: 1

   * - figure
     - release 1.4
     - ECO 2
   * - setup, slow
     - +60.3
     - +64.1
   * - hold, slow
     - +42.6
     - +41.3
   * - setup, fast
     - +263.1
     - +258.1
   * - hold, fast
     - +14.0
     - +14.0

The worst setup path of the ECO is a release 1.4 path. The frozen check
(``signoff --only frozen,routing``) passes with 0 cells added, removed, moved or resized, 85 nets
rerouted and M7 to M9 unchanged, and routing passes.

Known limits
============

The change needs 39 gates, because the access decode alone takes 13 literals, where the spare
plan reckoned on patches of three or four gates within 15 um. It draws on nine clusters, the
farthest gate 30 um from its logic, and leaves no NAND, NOR, AOI21 or AO22 near the APB slave for
a later ECO there. The testbench does not tell whether a stall wins over a clearing write in the
same cycle (a copy in which the clear wins passes all twelve runs); the formal task
``frame_clear_wins`` covers it.

The whole sign-off, ``eco-checks`` and ``eco-formal`` have not yet run on this layout. The spare
measurement in ``eco-checks`` will fail as written, since it requires every spare input on its
tie and every spare output open, and it needs a way to take the 41 spares listed above as used.
