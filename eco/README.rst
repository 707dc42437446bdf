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
     - ``u_apb.frame_stall_q`` joins the core-side capture registers of the APB request crossing;
       in the layout, where the two new registers are spare flops, they are found by the nets on
       their outputs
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

The spares that the ECO takes, with their places and their distances to the point where each
gate joins its logic, are written by ``eco_layout.tcl`` to
``build/eco/telesto_wau/reports/eco_spares.txt``; the run record of release 1.5 in ``runs/``
carries that list. The two flops are ``spare_c12_flop`` (``frame_stall_q``, 7.6 um from
``stall_q``) and ``spare_c13_flop`` (write data bit 4, 16.0 um from ``hold_wdata_q[3]``). The
flops' outputs carry the inverted value, like every flop's here, so their nets are named
``eco2_frame_stall_n`` and ``eco2_hold_wdata4_n``: a net named after the register would equate
the inverted output with the register in the sign-off's register check. The constraints and the
crossings of the ECO's sign-off find the two spare flops by these nets.

Two nets that cross far are driven harder than a single gate would: the query phase term crosses
about 80 um from the ingest's phase register to the legs on a spare ``BUFx2`` beside the register,
and the ID read term is formed beside the AND-OR gate of read data bit 0, whose spare lies about
20 um from its flop. With the NAND2xp5 and NOR2xp33 alone, these nets had 337 and 334 ps of slew
at the slow corner, against a limit of 320 ps.

The frame stall flop is clocked from ``clknet_leaf_7_clk`` and scan-enabled like ``stall_q``, and
stands right after it in chain 28 (now 494 flops). The write data flop is clocked and
scan-enabled like ``hold_wdata_q[3]`` and stands right after it in chain 36. Where the link to the
next flop passes repair buffers, the new flop takes the link over at the neighbour's output, so
the link's own wiring stays. The scan check (``scripts/scan_prepare.py``) takes a spare flop
whose clock has left its cluster's tie as used, and requires it on a chain.

After the ECO no NAND2, NOR2, AOI21 or AO22 of clusters c0, c7 to c9 and c12 to c14 is left, and
the spares left lie up to 47 um from the cells near the APB slave. ``make eco-checks`` measures
that (``eco-spares-left``), and the miss stands in ``signoff/pending`` as ``eco-spares``.

Routing
=======

The 87 nets whose pins changed lose their wires: the new gates' nets, the tapped register
outputs, the two legs, the port net of ``apb_pwdata[4]``, the buffered ``apb_psel`` and
``apb_penable``, a clock leaf net of each clock, two scan enable nets, the scan links, the old
next states of read data bits 0 and 4 and the spare ties. In a scratch session every other
routed net is made special with its own shapes, the touched nets are routed globally and in
detail on M2 to M6 (clock nets on M4 to M6), and only their entries go into a copy of the start
DEF. The wiring on M7, M8 and M9 is therefore the start's, the chip's network tracks included.
No stage before routing runs again, and no fill cell is taken out or put back.

Results
=======

The figures of release 1.5 (the ECO's sign-off, setup and hold before and after, the frozen
check, the nets rerouted and what was not rerun) are in the run record of release 1.5 in
``runs/``, from one run of a clean checkout.

Known limits
============

The change needs 42 spares, because the access decode alone takes 13 literals, where the spare
plan reckoned on patches of three or four gates. It draws on ten clusters, the farthest gate
about 35 um from its logic, and leaves no NAND2, NOR2, AOI21 or AO22 near the APB slave for a later
ECO there (``eco-spares`` in the pending list). The testbench does not tell whether a stall wins
over a clearing write in the same cycle (a copy in which the clear wins passes all twelve runs);
the formal task ``frame_clear_wins`` must fail and the proof of the patched APB slave must pass in
``make eco-formal``. The start-condition mutant of the write-data holding register survives, as
in release 1.4, and now covers bit 4 too.
