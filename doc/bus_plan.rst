========
Bus plan
========

Telesto-WAU moves most of its bits on four lane buses that run east from the top column through the
row of banks, and on the request and response lanes between the query partition and the top column.
Every bank is the same ``wau_bank`` master. A bank takes its own lane (lane 0) at its west side and
passes the lanes of the banks east of it through to its east side, shifted down by one, so the pins of
lane k+1 on the west side and of lane k on the east side sit at the same height. Station s0 in the top
column and station s2 in channel c2 register the buses, so that no top-level leg crosses more than two
banks. The control group joins the query partition to the top's ingest and APB registers, and the scan
chains of bank 3 run from the west edge to the bank's south pins.

The bus widths, lanes and stations follow from the RTL and are described in the Telesto-WAU
specification (sections Hierarchy and Floorplan). Every figure below is measured on the routed unit by
``make docs-figures`` and is written into the tables under ``doc/generated``, each of which names the
layout, the timing or sign-off run and the commit that it comes from. The tables must be made again
after every new layout.

Buses
=====

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - bus
     - content
     - direction and registers
   * - write bus
     - ``wr_valid[3:0]``, ``wr_addr[8:0]``, ``wr_data[255:0]``
     - gather's write-bus register to each bank's input register, through s2 for banks 2 and 3
   * - aggregates
     - ``ag_valid[3:0]``, ``ag_data`` (4 lanes of 64)
     - bank output registers to the gather input register, through s2 for banks 2 and 3
   * - requests
     - ``rq_valid[3:0]``, ``rq_addr`` (4 x 9), ``rq_mask`` (4 x 4)
     - query request registers to s0, then to the bank input registers, through s2 for banks 2 and 3
   * - responses
     - ``rs_valid[3:0]``, ``rs_data`` (4 lanes of 64)
     - bank response registers to s0, through s2 for banks 2 and 3, then to the query response
       registers
   * - control
     - ``ctl_`` group
     - both ways between the query partition and the top's ingest and APB registers
   * - scan to bank 3
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - unit ports to the heads and from the tails of bank 3's four chains, unregistered in the top

The routed figures of each bus are given below. A bit is counted from the register that launches it
to the registers that capture it, through buffers, inverters and partition pins. Its bits are those
launched outside the stations, and its register-to-register bits count every station stage again.
The top wire is the routed length of the bus's nets in the top. The feedthrough wire is that of the
buffered feedthroughs inside the banks, counted where the bit goes on beyond the bank. The longest bit
is the longest register-to-register bit, with the wire in the top and in the feedthroughs it crosses.
Where a scan chain is stitched through a bus register, the stitch shares the register's output net,
and its wire is part of the figures.

.. include:: generated/bus_plan_buses.rst

Feedthroughs
============

The feedthroughs are wires in the RTL and buffers in the layout. The write address and data feed the
bank's own input register and the feedthrough from the same west pin, and their figures include the
branch to that register. A feedthrough is counted as used in a bank where its far side reaches a
register of the bus. Bank 3 passes nothing on, and bank 2 and bank 1 pass only the lanes of the banks
beyond them.

.. include:: generated/bus_plan_feedthroughs.rst

Legs
====

A leg runs from one register of a bus to the next. The worst slack of each leg comes from the unit
timed flat, with the routed netlists and extracted parasitics of every level and the top's constraints,
at the slow and fast corners (``scripts/leg_slack.tcl``, on exactly the inputs of ``make
flat-timing``). The corner that gave the worst figure is named beside it. The scan legs are also timed
in the ``shift`` mode. The partitions' own paths are timed here with the top's constraints, so their
port budgets do not apply. The budgets and the legs they close against are tabulated in Partition
budgets.

.. include:: generated/bus_plan_legs.rst

In the ``shift`` mode, where ``scan_en`` is held at 1 by case analysis, the timer reports the first
flop of each bank chain as unclocked. These flops sit behind the banks' clock gates, whose test enable
is ``scan_en``. The same happens when a bank is timed alone with its own ``shift`` constraints in the
same timer. The scan input legs into the banks are therefore not timed flat in that mode, the table
says so, and ``make docs-figures`` fails on them until the cause is found.

Round trip
==========

A read leaves the query partition's request register and returns to its response register 7 cycles
later for banks 0 and 1 and 9 cycles later for banks 2 and 3, without contention (Telesto-WAU
specification, section Read round trip). The testbench's ``+test=latency`` run reads the longest round
trip seen from the ROUND_TRIP register after single-read frames to bank 3 and prints it as
``FIGURE round_trip_cycles``. The figure of the last whole sign-off run of the unit is given below,
against the goal of its sign-off configuration.

.. include:: generated/bus_plan_round_trip.rst

The 1.25 GHz grade
==================

The 1.25 GHz grade has the same buses, lanes and stations on a layout of its own at 800 ps, and
its tables below come from its own routed unit and flat timing (``make GRADE=1g25
docs-figures``). Every leg loses the 89 ps of the shorter period but for the share of a partition's
port budget inside the partition (Telesto-WAU specification, section Speed grades).

.. include:: generated/1g25/bus_plan_buses.rst

.. include:: generated/1g25/bus_plan_feedthroughs.rst

.. include:: generated/1g25/bus_plan_legs.rst

.. include:: generated/1g25/bus_plan_round_trip.rst
