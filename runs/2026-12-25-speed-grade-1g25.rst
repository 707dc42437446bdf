=====================================================================
The 1.25 GHz speed grade: trial, causes and closure
=====================================================================

The unit was signed off at 1.125 GHz (889 ps) in release 1.7. This record covers a second speed
grade of the same RTL at 1.25 GHz (800 ps), laid out beside the first in a build tree of its own
(``make GRADE=1g25``, ``build/1g25``). It starts with a trial of every level at 800 ps with the
flow of release 1.7 unchanged, then names the cause of each miss and the change that closed it.
The release run of both grades has a record of its own (release 1.8).

Trial at 800 ps with the flow as it was
=======================================

The trial ran release 1.7's flow (commit 14c0ba1) on a scratch checkout whose three functional
constraint files had their period set to 800 ps and nothing else changed. The query partition's
clock tree step stopped on the first run (FLW-7313, below) and was run again with the leaf order's
fix alone, and the bank's final step stopped on its SLVT share (cell counts above 35%), which the
trial's copy let through so that the top could be built. ``make path-classes-LEVEL STAGE=placed``
and ``STAGE=grt`` (``scripts/path_classes.tcl``) read the trial's placed and global-routed
databases at the slow corner, with the 1.25 GHz grade's file.

Routed figures of the trial, from the post-route ECO's readings (ps, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - level
     - routed, before the ECO
     - after the ECO
     - cells (um²)
     - SLVT share
     - utilization
   * - ``wau_bank``
     - +20.0 / -1.3
     - +12.5 / +1.9
     - 900.7
     - 43.8% (cap 35%)
     - 51.3%
   * - ``wau_query``
     - +13.1 / -1.5
     - +4.0 / +1.7
     - 4,189.2
     - 10.1%
     - 53.3%
   * - ``telesto_wau``
     - -12.6 / +1.2
     - -12.6 / +12.1
     - 2,249.7
     - 2.2%
     -

Worst setup path by class after global routing (``STAGE=grt``; counts of endpoints under 0, 10 and
89 ps of slack; cells, cell and wire delay of the worst path; skew is the capture clock's arrival
less the launch clock's; threshold mix of the worst path's cells as L/R/SL):

``wau_bank`` (level mix 18.3% LVT, 37.3% RVT, 44.4% SLVT)::

   class                    endpoints  <0  <10   <89  worst  cells   cell   net   skew  L  R  SL
   scan                           735   0    0     0  212.5      3  102.6   1.8  -35.2  0  3   0
   memory output                  128   0    0   128   28.0     15  647.4  19.5  -54.8  3  0  11
   memory input                   552   0    0     0  139.8      9  554.6  19.7  -18.7  3  3   3
   register to register           333   0    0   123   24.4     17  708.8   2.9  -17.4  0  5  12
   input port to register        1026   0    0   283   16.2      2   97.3   1.5  -30.8  0  1   1
   register to output port        134   0    1   130    9.5      3  131.8   5.7  -35.8  1  0   2
   port to port                   700   0    0   510   21.5      2   49.9   7.5  -27.7  0  0   2

``wau_query`` (24.6% LVT, 64.9% RVT, 10.5% SLVT; no memory output is any endpoint's worst path,
the register file's worst has +446.5 ps)::

   class                    endpoints  <0  <10   <89  worst  cells   cell   net   skew  L  R  SL
   scan                          4973   0    0     0  141.0      3  179.8   1.5  -30.3  0  3   0
   memory input                    80   0    0     0  236.9     11  427.6  37.0  -39.3  3  1   7
   register to register          4652   0    0  1311   23.6     21  682.7  23.4  -38.1  7  0  14
   input port to register        5449   0    0   391   13.3      4   99.1   0.6  -35.9  0  1   3
   register to output port        144   0    0    68   25.5      3  132.2   8.6  -16.6  1  0   2
   port to port                     2   0    0     2   19.6      3   59.8   4.5  -34.6  0  0   3

``telesto_wau`` (7.4% LVT, 90.3% RVT, 2.4% SLVT)::

   class                                 endpoints  <0  <10  <89  worst  cells   cell   net    skew
   scan                                       3569   0    0    0   92.6      6  246.1  24.3   -52.8
   station register                           2723   0    0    0  102.3      6  250.9  51.2   -58.9
   partition to partition                      266   0    0    0  278.1      5  345.1   6.5  -228.8
   partition output to register                138   0    0    0  148.1      9  801.6  23.7   217.2
   register to partition input                 298   0    0    0  108.0      7  422.7  23.6  -281.7
   register to register                       2337   0    0  140   38.1     16  675.3  25.0   -37.5
   input port to register                     2810   0    0   12   48.5      6  265.2  10.4   -58.2
   register to output port                      41   0    0    0  105.2      4  232.4   1.2   -62.6
   input port to partition input                60   2    3   42  -26.4      1   23.8   0.6  -284.4
   partition output to output port              95   0    0   11   32.2      6  518.7  38.0   125.5

The worst paths named: the bank's memory output ``u_sram_lo1.u_macro/rd_out[69]`` to
``u_read_reduce.level_value[0][36]``; its register path ``write_data_q[71]`` to
``u_build_reduce.pair_value[0][30]``; the query's ``u_combine.subtract_q`` to
``write_value_q[255]`` and ``rs_data[219]`` to ``response_data_q[27]``; the top's
``m_result_tready`` to ``u_query/m_result_tready`` and ``u_gather.arr_level_q[1]`` to
``u_gather.wr_data[90]``. The placed tables (ideal clocks) read the same classes 10 to 35 ps
better, but for the query's register path (``response_data_q[3]`` to ``pair_data_q[163]``,
-6.8 ps) and ``rst_async_n`` to ``m_result_tvalid`` (-34.7 ps), which the tree and repair closed.
No class missed by more than the routed figures show, so no path needed another pipeline stage.

Causes and fixes
================

Each change below is a setting of the 1.25 GHz grade, or a change that leaves the 1.125 GHz
layouts as they were, and each was judged on the routed level and on the sign-off.

Registered inputs with no room for hold delay
---------------------------------------------

At 800 ps the bank's own inputs and the query's east inputs keep 25% of the cycle inside, 200 ps,
while hold at the fast corner still asks for the same delay as at 889 ps. Their capture flops sit
on leaves that are early at the slow corner and late at the fast one against the reference
register (``rows_in_q[9]``: -31 ps at SS, +28 ps at FF, OCV derates included), so the ECO's hold
repair on them ran out of setup. The trial's bank ended at +1.9 ps of hold (``wr_data[178]``), the
query at +1.7 ps on the response lanes and, once those were eased, at -1.9 ps on ``ctl_rows[9]``.

These inputs come from registers across the top. In the trial's top the hold slack at the bank's
own input pins was at least +45.9 ps (``wr_data``) and +53.5 ps (``wr_addr``), and at the query's
east pins at least +81 ps. The 1.25 GHz grade gives the bank's own inputs a least input delay of
20 ps and the query's east inputs 30 ps (grade file, ``::wau_bank_input_min`` and
``::wau_query_east_min``), in both modes, with the matching budgets in the grade's sign-off
configurations. The first routed run with 20 ps on the write data alone still ended at +2.9 ps on
``rq_mask[2]``; with every own input at 20 ps the bank read +9.5 ps in the ECO and +9.2 ps at
sign-off (FF, on a scan link).

A first sign-off of that bank failed shift-mode hold (-5.5 ps at ``rq_addr[4]``, 154 endpoints):
the shift constraints still gave those inputs 0 ps while the layout no longer padded them. The
partitions' shift constraints now read the same least delays from the grade's file.

The query's west inputs
-----------------------

Release 1.7 lets the query's west inputs arrive 30 ps before the mean clock arrival, so that their
hold delay sits inside the partition rather than on the top's short legs. At 800 ps that delay
sits on setup paths that have none to spare: in the trial's top, ``m_result_tready`` reached
``u_query`` at -12.8 ps, of which 74.5 ps inside the partition were two hold cells
(``hold4700``, ``hold5890`` before ``u_outbuf.in_flight_q[1]``). The top's hold at these pins was
+67 to +84 ps. The 1.25 GHz grade sets their least delay to 0, and the top then puts the hold
delay on its legs: a delay cell and the port buffer come to 59.4 ps at ``s_frame_tdata[19]``,
against the 40 ps that the legs check allowed. The grade therefore gives the top 60 ps of the
west inputs' budget (``::wau_query_leg_in``), so the partition closes against 420 ps of input
delay, where the trial's partition read +48.9 ps at 400 ps.

The bank's SLVT share
---------------------

Synthesis at 800 ps gave the bank 19.1% SLVT cells, placement's repair 33.5% and the routed
repairs 43.8%, against a cap of 35%. The ECO now ends with a threshold recovery
(``flow/common/vt_recover.tcl``, ``ECO_SLVT_SHARE = 0.30`` in ``flow/wau_bank/grade_1g25.mk``):
the SLVT cells with the most setup slack move to LVT until the share is met, and a swap that
takes the cell's or its drivers' paths under the ECO's margin is taken back. The flavours share
one layout, so no cell moves. On the trial's bank it moved 1,007 cells (43.8% to 30.0%), with
setup +12.4 ps after. With the input budgets above the bank's routed repair leaves it at 36.7%,
and the recovery moves 484 cells to reach 30.0%, none taken back.

The scan leaf order
-------------------

Placement's repair at 800 ps isolated three of the query's scan links behind pairs of inverters
(``rebuffer2895`` and two more), and the leaf order after the clock tree, which followed buffers
only, took the chain to end there (FLW-7313). It now follows inverters as well and stops
(FLW-7315) on an odd count in a link. At 1.125 GHz no link has an inverter, and the partitions'
layouts came out byte for byte as release 1.7's.

The top's hold at the slow corner
---------------------------------

Release 1.7's top read -16.1 ps of hold at the slow corner before its ECO. The path is
``scan_in[33]`` through ``port_buffer3376`` at the west edge and 152 um of wire to
``u_s0.data_out[100]/SI``, the first flop of chain 33, and the next is ``scan_in[30]`` to
``u_ingest.in_data_q[38]/SI``. Its hold is taken from the reference register's early clock
against a late capture leaf, and that gap grows with the insertion delay: 55.9 ps at SS against
32.4 ps at FF, while the wire's delay stays the same at both corners. The repair after the clock
tree priced the wire at the platform's average layer (49.9 ps) and left it, and global routing
put it on M4 to M6 (23.0 ps estimated, 19.4 ps extracted); no hold repair ran between global
routing and the ECO. The readings of that endpoint, SS / FF: +89.9 / +69.1 placed (ideal clocks),
+24.1 / +32.1 after the tree, -14.5 / -6.6 after global routing, -16.6 / -7.1 routed, +60.0 /
+20.9 after the ECO.

The top's global-route hook now repairs hold on the global-route estimate, with the constraints
read against the built tree, for the ends under the tree's 5 ps margin alone
(``-hold_missed_only``): the repair's default padding of ends that meet the margin took 770 cells
at 1.25 GHz where no end missed. A first run with no margin left ``scan_in[33]`` at -3.4 ps at SS on
the routed top, since the extracted wire reads some 4 ps faster than the router's estimate. With the
5 ps margin the 1.125 GHz top takes 86 cells at global routing (worst -14.5 ps before) and reads
+0.2 ps of hold at SS before its ECO, in place of -16.1 ps; the 1.25 GHz top takes 34 cells (worst
-9.8 ps) and reads +8.9 ps.

The closed layouts
==================

The 1.25 GHz layouts of the release (commit 1a2f928, whose final DEFs equal those of the working
layouts at 4e37cf0), against the trial. Timing is the whole sign-off's (SS setup, worst hold at any
corner); the trial's is the ECO's reading, which sat within a few ps of the sign-off at 1.125 GHz.

.. list-table::
   :header-rows: 1

   * - level
     - trial, setup / hold
     - closed, setup / hold
     - cells (um²), trial / closed
     - SLVT, trial / closed
     - utilization
     - power
   * - ``wau_bank``
     - +12.5 / +1.9 ps
     - +19.0 / +9.2 ps
     - 900.7 / 882.8
     - 43.8% / 30.0%
     - 51.2%
     - 21.86 mW
   * - ``wau_query``
     - +4.0 / +1.7 ps
     - +21.6 / +7.7 ps
     - 4,189.2 / 4,208.6
     - 10.1% / 10.1%
     - 53.6%
     - 14.27 mW
   * - ``telesto_wau``
     - -12.6 / +12.1 ps
     - +28.0 / +10.5 ps
     - 2,249.7 / 2,244.3
     - 2.2% / 2.6%
     - n/a
     - 107.29 mW

Flat timing of the 1.25 GHz unit (``make GRADE=1g25 flat-timing``): setup +14.1 ps at SS, hold
+21.4 ps at SS and +7.6 ps at FF in both modes. The legs of the query's stream ports are 24.9 ps in
and 26.5 ps out, against 60 and 50 ps. After global routing the closed layouts' worst paths by
class (``make GRADE=1g25 path-classes-LEVEL``) read: bank +7.6 ps (``ag_data[11]`` output),
memory outputs +25.2 ps; query +19.1 ps (``rst_n``), register to register +22.4 ps
(``u_combine.subtract_q``); top -2.3 ps on ``u_bank3/scan_out[3]`` to ``scan_out[15]``, which the
routed top reads at +20.9 ps and more. No path needed an RTL change or another pipeline stage:
the 13-cycle round trip and the locked testbench's 9 cycles and 1.90 cycles per result stand.

Threshold voltages: synthesis and repair may take LVT, RVT and SLVT cells at every level, LVT
named first, so that flops, ties and clock buffers are LVT. The bank alone passes the 35% cap after
its repairs at 800 ps, and its ECO then moves cells back to LVT by slack. The query partition keeps
the power recovery after the tree that it had at 1.125 GHz.

Separation of the grades
========================

The runs below show the grades apart in one checkout (``/work/main``), one built after the other.

* Build trees and stamps: ``make GRADE=1g25 synth-LEVEL`` wrote ``build/1g25/LEVEL``, and
  ``make synth-LEVEL`` then wrote the 1.125 GHz netlists byte for byte as release 1.7's, the
  stamps taking both grades' files and settings apart. Every 1.125 GHz partition was then laid
  out again and its final DEF is equal to release 1.7's.
* Each top's partition runs: ``signoff/telesto_wau.toml`` and ``signoff/telesto_wau_1g25.toml``
  name their partitions' runs under ``build/signoff`` and ``build/1g25/signoff``.
* Own checks and pending rows: with a row ``utilization-wau_bank-1g25`` in ``signoff/pending``,
  ``make measure-utilization-wau_bank`` gave ``utilization-wau_bank-1g125: PASS`` and ``make
  GRADE=1g25 measure-utilization-wau_bank`` gave ``utilization-wau_bank-1g25: the measure passes,
  so its row in signoff/pending must go``. Flat timing, the legs and the scan shift name the grade
  in their lines.
* Constraints without a grade: ``make grade-sdc-bad`` sources each functional file and each
  partition's shift file with no grade and sees it stop.
