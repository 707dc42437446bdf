========
Bus plan
========

Telesto-WAU moves most of its bits on four lane buses that run east from the top column through the
row of banks, and on the request and response lanes between the query partition and the top column.
Every bank is the same ``wau_bank`` master. A bank takes its own lane (lane 0) at its west side and
passes the lanes of the banks east of it through to its east side, shifted down by one, so the pins of
lane k+1 on the west side and of lane k on the east side sit at the same height. Station s0 in the top
column and station s2 in channel c2 register the buses, so that no top-level leg crosses more than two
banks.

The figures here come from the RTL and the floorplan of this revision. Wire lengths are taken from the
outline in the specification (section Floorplan) and are estimates until the unit is routed.

Buses
=====

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - content
     - direction
     - registered at
   * - write bus
     - 269
     - ``wr_valid[3:0]``, ``wr_addr[8:0]``, ``wr_data[255:0]``
     - gather to banks (east)
     - gather's write-bus register, s2, bank input
   * - aggregates
     - 260
     - ``ag_valid[3:0]``, ``ag_data`` (4 lanes of 64)
     - banks to gather (west)
     - bank output, s2, gather input register
   * - requests
     - 56
     - ``rq_valid[3:0]``, ``rq_addr`` (4 x 9), ``rq_mask`` (4 x 4)
     - query to banks (east)
     - issue request register, s0, s2, bank input
   * - responses
     - 260
     - ``rs_valid[3:0]``, ``rs_data`` (4 lanes of 64)
     - banks to query (west)
     - bank response register, s2, s0, issue response register
   * - control
     - 30
     - ``ctl_`` group
     - both ways
     - both ends

The write bus carries one word a cycle with the owning bank's lane valid; its address and data pass
every bank whole. Station s2 registers only the lanes that still have a bank east of it (lanes 0 and 1
at its position), so s2 holds 267 bits of the write bus, 28 of the requests, and 130 each of the
aggregates and responses. Station s0 holds all 56 request bits and all 260 response bits. Lanes that
no bank uses are tied to 0 in the top where they end (bank 2's west lanes 2 and 3, bank 1's east input
lane 2 and all of bank 3's east inputs).

Legs
====

====================================== ==================== =================== ===============
leg                                    crosses              length (um, est.)   budget
====================================== ==================== =================== ===============
issue request register to s0           channel cq           up to 80            one cycle
s0 to bank 0 own input                 channel c0           up to 80            one cycle
s0 to bank 1 own input                 bank 0 feedthrough   up to 160           one cycle
s0 to s2                               banks 0 and 1        up to 240           one cycle
s2 to bank 2 own input                 none                 up to 10            one cycle
s2 to bank 3 own input                 bank 2 feedthrough   up to 90            one cycle
gather write-bus register to s2        banks 0 and 1        up to 240           one cycle
bank 3 own output to s2                bank 2 feedthrough   up to 90            one cycle
s2 to gather input register            banks 1 and 0        up to 240           one cycle
bank 1 own output to s0                bank 0 feedthrough   up to 160           one cycle
s0 to issue response register          channel cq           up to 80            one cycle
====================================== ==================== =================== ===============

Inside a bank a feedthrough may take at most 20% of the period (178 ps) from pin to pin, and the bank's
own inputs and outputs reach their registers within 25% of the period. The specification tabulates each
leg against 889 ps less the setup uncertainty and the derates (section Budgets).

Layers
======

The banks route on M1 to M6 and place every west and east pin on M6, because the macro columns at both
edges block M4 there. The feedthroughs cross each bank on M6 over the macros and on M4 and M6 through
the logic between the macro columns, buffered but not registered. In the top the buses run on M4 and
M6 across the channels, and the top may also use M7, except every third M7 track, which belongs to the
chip network. M8 and M9 carry power.

Round trip
==========

A read leaves the issue request register and returns to the issue response register 7 cycles later for
banks 0 and 1 and 9 cycles later for banks 2 and 3, without contention. The testbench's
``+test=latency`` run reads the longest round trip seen from the ROUND_TRIP register after single-read
frames to bank 3 and prints ``FIGURE round_trip_cycles 9`` (commit 57292df), against the limit of 13.
