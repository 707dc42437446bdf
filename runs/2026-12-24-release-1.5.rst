=====================================================
Release 1.5: ECO 2, frame stall and ID revision 3
=====================================================

Release 1.5 is release 1.4 with ECO 2 on its routed unit top: STATUS bit 4 (frame stall) and ID
0x5741_5503, made from the top's spare cells in the metal layers below M7 alone. The change is
the patches and the layout script in ``eco/`` (commits c5e5447 to 070d134); release 1.4's RTL,
testbench, constraints and flow scripts are unchanged, so make rebuilds the start database. The
release is commit 070d134, tagged ``v1.5``.

Run
===

One ``make -j3 signoff`` from a clean clone of 070d134, beside no lock folder (the lock check is
not applicable there), took 4,190 s and exited 0. It rebuilt every level from the RTL to GDS, ran
each level's whole sign-off and the project's own checks, then the ECO: the patched copy of the
RTL and checks, its synthesis, the ECO on the routed top, its whole sign-off and ``eco-checks``
(scan shift, reset check, measurements, flat timing and the formal proofs on the patched RTL).
``signoff run --release`` on the ECO and on each base level followed in the same checkout, each
with its own ``--out``, then ``make handoff``, ``make handoff-check`` (base and ECO views),
``make views-check`` and ``make frame-check`` against the release 1.4 build, and
``make picture-eco``.

::

    SIGNOFF PASS wau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wau_query: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS telesto_wau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS telesto_wau_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

::

    SIGNOFF PASS telesto_wau_eco: 30 passed (release run, 1,026 s)
    SIGNOFF PASS wau_bank: 27 passed (release run, 152 s)
    SIGNOFF PASS wau_query: 27 passed (release run, 413 s)
    SIGNOFF PASS telesto_wau: 29 passed (release run, 970 s)
    make handoff 146 s (base and ECO views); make handoff-check 19 of 19 PASS on the base views
    and 19 of 19 PASS on the ECO's (BUILD=build/eco CONSTRAINTS_DIR=build/eco/src/constraints)
    make frame-check FRAME_REF=<release 1.4 build>: 4 of 4 items unchanged at each level, for the
    base top and for the ECO's (BUILD=build/eco)
    make views-check FRAME_REF=<release 1.4 build> (script of commit 8af26e6): GDS, abstract and
    three Liberty views equal, 5 of 5 at each partition

The record check passed at every level against ``runs/signoff.csv``. The ECO's row was written by
a ``--record`` run of the same files in a working tree (commit 895f24c records it); the base
levels' rows are release 1.4's, and the base levels' final DEFs, netlists, abstracts and Liberty
views came out byte for byte equal to release 1.4's build.

The change
==========

``frame_stall_q`` in the APB slave is set by every ``clk`` cycle in which the query phase is
active and ``s_frame_tvalid`` is high with ``s_frame_tready`` low, and cleared by a STATUS write
with bit 4 high unless a stall falls in the same cycle; the core reset clears it and ``presetn``
does not. Write data bit 4 is held like bits 0 to 3, and ID reads 0x5741_5503 (interface
specification, STATUS and ID). The logic samples the legs between the stream port buffers and the
query partition's west pins, where the top already has them.

Spares used
===========

Forty-two spares from ten clusters (6 INV, 9 NAND2, 8 NOR2, 7 AOI21, 7 AO22, 1 XOR2, 2 BUF, 2
flops), from the ECO's report ``eco_spares.txt`` (spare, function, place in um, distance in um
to the point where the gate joins its logic, output net):

::

    spare_c12_flop   flop    6.94 27.68   7.64  u_apb.frame_stall_q (net eco2_frame_stall_n)
    spare_c13_flop   flop   19.79 27.68  15.97  u_apb.hold_wdata_q[4] (net eco2_hold_wdata4_n)
    spare_c12_ao22   ao22    5.80 27.68   1.13  eco2_frame_d
    spare_c12_aoi21  aoi21   6.29 27.95   0.70  eco2_frame_kept
    spare_c12_nor2   nor     6.43 27.41   3.66  eco2_selected
    spare_c12_nand2  nand    6.16 27.68   3.73  eco2_group_c_n
    spare_c13_nand2  nand   18.58 27.95   9.42  eco2_group_d_n
    spare_c0_nor2    nor     1.94 48.47   6.80  eco2_set_term
    spare_c0_nand2   nand    1.73 48.73   7.02  eco2_waiting_n
    spare_c0_aoi21   nor     2.89 48.73   7.34  eco2_query_reset
    spare_c12_inv_a  inv     6.78 27.41   0.31  eco2_reset
    spare_c13_ao22   ao22   19.14 27.95   8.20  eco2_rdata4
    spare_c0_ao22    ao22    2.24 48.73  19.32  eco2_rdata0
    spare_c13_nor2   nor    18.79 27.95  17.04  eco2_group_a
    spare_c7_nor2    nor     5.89  9.86  19.89  eco2_group_b
    spare_c13_aoi21  nor    18.82 27.68  17.09  eco2_group_x
    spare_c7_nand2   nand    6.16  9.59  20.21  eco2_pair_a_n
    spare_c7_aoi21   nand    5.10  9.86  19.74  eco2_pair_b_n
    spare_c8_nand2   nand   18.52  9.59  25.87  eco2_pair_c_n
    spare_c14_nand2  nand   31.54 27.68  29.78  eco2_pair_d_n
    spare_c8_aoi21   nand   18.98  9.59  26.17  eco2_pair_e_n
    spare_c9_nand2   nand   31.27  9.86  35.31  eco2_pair_x_n
    spare_c8_nor2    nor    18.74  9.59  26.01  eco2_armed_req
    spare_c12_xor2   xor     5.91 27.41   4.53  eco2_one_of
    spare_c7_ao22    and     6.67  9.59  18.09  eco2_status_clear
    spare_c14_nor2   nor    31.64 27.95  24.71  eco2_clear_bit
    spare_c14_ao22   and    32.05 27.95  20.88  eco2_status_read
    spare_c14_aoi21  nor    31.40 27.95  20.23  eco2_frame_read
    spare_c1_nor2    nor     1.94 69.53  20.79  eco2_id_read
    spare_c12_inv_b  inv     6.62 27.95   3.20  eco2_address2
    spare_c13_inv_a  inv    18.39 27.95   9.23  eco2_write
    spare_c41_nand2  nand   79.97 54.13   5.75  eco2_query_n
    spare_c41_buf    buf    80.65 53.87   6.46  eco2_query_far
    spare_c41_inv_a  inv    80.16 54.13   5.94  eco2_phase1
    spare_c8_ao22    ao22   19.52  9.59  18.09  eco2_hold_wdata4_d
    spare_c9_nor2    nor    31.48  9.59  27.06  eco2_start
    spare_c13_inv_b  inv    19.63 27.95   0.31  eco2_start_n
    spare_c14_inv_a  inv    31.35 27.68  11.56  eco2_hold_wdata4
    spare_c15_nand2  nand   44.39 27.68  33.16  eco2_request_n
    spare_c9_aoi21   nand   32.27  9.59  27.65  eco2_idle_n
    spare_c9_ao22    and    31.89  9.59  27.37  eco2_request
    spare_c13_buf    buf    19.84 27.95   0.28  eco2_pwdata4

A NAND or NOR may sit on an AOI21 (inputs joined or on the tie) and an AND on an AO22 (one pair on
the tie). The frame stall flop stands after ``stall_q`` in chain 28 (494 flops) and the write
data flop after ``hold_wdata_q[3]`` in chain 36 (58 flops), each on its neighbour's clock leaf
net and scan enable.

Spares left near the APB slave (``eco_spares_left.txt``, within 40 um of its address registers):
30, of which the nearest are a BUF at 5.2 um, an XOR2 at 16.7 um and the INV, XOR2, BUF and flop
of cluster c0 at 19.1 to 19.5 um; no NAND2, NOR2, AOI21 or AO22 lies nearer than 39.9 um
(``spare_c1_nand2``). The spare measure on the ECO's layout, with the used spares counted as
logic, fails: a NAND2 45.9 um, a NOR2 46.9, an AOI21 45.2, an AO22 45.6, a flop 20.3, an INV 20.1,
a BUF 18.5 and an XOR2 18.2 um from the nearest cells, against 15 um. That is a finding against
the spare plan (design review DR-34), listed as ``eco-spares`` in ``signoff/pending``: the access
decode of one new STATUS bit takes 13 literals, where the plan's clusters hold one gate of each
kind. No cell was added.

Routing
=======

87 nets changed pins and were routed again: the 42 new gates' outputs, the tapped register
outputs, the two stream legs, ``apb_pwdata[4]``'s port net, the buffered ``apb_psel`` and
``apb_penable``, a clock leaf net of each clock, two scan enable nets, the scan links, the old
next states of read data bits 0 and 4, and the ties of the clusters used. All other nets were
held as they were. Counted from the two DEFs' entries of those 87 nets, their wiring changed on
M1 to M6 (segments before / after: M1 368 / 410, M2 738 / 934, M3 316 / 616, M4 77 / 375, M5 50 /
156, M6 15 / 17; 42 of the nets are new). The sign-off wire lengths grew by 165, 298, 603, 618
and 134 um on M2 to M6 (1,818 um in all) and stayed equal on M7 to M9.

Frozen check and goals (the ECO's sign-off):

::

    PASS  frozen   10 of 10: ports, pins, pin_order, outline, base_layers, layer/M7, V7, M8, V8, M9: 0 changes
    PASS  goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0);
                   nets_rerouted 87 (at most 90)
    PASS  routing  0 of 21,244 signal nets open, 0 violations, 0 shorts, 0 nets above M7

Timing before and after
=======================

.. list-table:: Sign-off slack of the unit top (ps)
   :header-rows: 1

   * - figure
     - release 1.4 (base top)
     - release 1.5 (ECO 2)
   * - setup func SS / TT / FF
     - +67.2 / +210.9 / +270.3
     - +67.0 / +210.1 / +270.0
   * - hold func SS / TT / FF
     - +41.5 / +25.1 / +13.3
     - +41.5 / +25.1 / +13.3
   * - setup shift SS
     - +6,538.2
     - +6,495.4
   * - power (workload)
     - 149.02 mW
     - 149.03 mW
   * - IR drop top VDD / VSS (sign-off; own measure)
     - 0.663 / 0.777%; 0.637 / 0.727%
     - 0.663 / 0.777%; 0.637 / 0.727%

The worst paths of the ECO are release 1.4's. Of the new logic, the worst setup is +195.7 ps at
SS (``hold_addr_q[2]`` to read data bit 0's flop), and the worst hold +24.9 ps at FF
(``apb_pwdata[4]`` into the write data flop). Two nets were driven harder than one gate would, so
that slew stays inside 320 ps: the query phase term crosses about 80 um on a spare BUFx2, and the
ID read term is formed beside read data bit 0's gate. The worst slew is 278 ps at
``spare_c0_ao22/A1``. The query stream legs are 31.4 ps in (``s_frame_tvalid``, budget 40) and 30.1
ps out (``m_result_tvalid``, budget 50), against 29.7 / 30.0 ps in release 1.4.

Own checks on the ECO's layout
==============================

Scan shift through 37 of 37 chains (11,482 flops, the two new ones included); reset check 20,536
of 20,536; flat timing in both modes at SS and FF (func +21.4 ps setup, +14.0 ps hold; shift
+6,467.3 ps and +14.0 ps); IR drop together 1.000% / 1.090% against 3%; channels and network
tracks as release 1.4; formal proofs on the patched RTL, the APB slave's stall flags among them,
PASS, and every task that must fail (the frame flag's ``frame_clear_wins`` among them) FAIL. The
spare measure of the top fails as above, a listed miss. In the working tree the scan check failed as it
must on the ECO's netlist with release 1.4's chain file (3,569 scan flops, 3,567 in the file).

Not rerun
=========

No stage before routing ran again on the ECO: not synthesis of the layout, floorplan, placement,
the clock tree, repair, filling or the partitions. The ECO's final report, GDS merge and views ran
on the ECO's database. Every base stage ran in the clean checkout.

Listed weaknesses
=================

The start-condition mutant of the write-data holding register survives (design review, Mutant
survivors), now over bits 0 to 4. The testbench does not tell whether a stall wins over a clearing
write in the same cycle; the formal proof of the patched APB slave does. Unused spare flops stand
on no chain, so scan does not test them until an ECO uses them.
