=============================
Telesto-WAU integration notes
=============================

Telesto-WAU is delivered as one hard block, ``telesto_wau``, which the chip places sixteen times
beside its sort and join engines. The block is a single always-on supply domain in ASAP7 with an
outline of 460 x 184 um, derived from the placed areas of the current RTL. The outline is fixed
at RTL freeze from the areas measured then and does not grow afterwards. Every signal pin is on
the west edge. The ports, their timing and the registers are specified in the Telesto-WAU
interface.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - the whole core
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - the APB side of the register block only

The two clocks are asynchronous, and the block needs no phase relation between them. Both enter
on the west edge beside the top corner. Neither is divided or generated inside the block, and
no clock leaves it. The block's own tree runs from the ``clk`` pin along its south edge and is
balanced inside the block. The insertion delay that the chip's tree must allow for is given per
corner in the block's Liberty views.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both may be asserted and released
asynchronously, because the block synchronizes each release to its own clock. Either reset may
be asserted alone, with the outcome given in the Telesto-WAU specification under Reset of one
domain alone, and neither needs the other at power-up. The minimum lengths are derived in the
specification under Minimum reset lengths.

``test_mode`` must be 0 in functional operation, because it bypasses both reset synchronizers.

Port timing
===========

The block is timed with the input and output delays, drivers and loads given in the interface
under Top ports. The stream budgets (360 ps in, 400 ps out) assume that the sort engine and the
result writer launch and capture in registers close to the block's west edge. The APB ports
have half the ``pclk`` period on each side. The block holds no combinational path from an input
port to an output port, apart from ``rst_n`` to the stream readies and ``m_result_tvalid``.

Pins and layers
===============

The frame and result stream pins face the query partition on the upper part of the west edge
(y from 38 to 184 um). The row stream, APB, clocks, resets and test pins sit beside the top
corner and below the query partition. Pins are on M4 and M6, and their exact positions are in
the block's LEF view. The north, east and south edges carry no signal pins.

The block routes signals on M1 to M7. The chip's network may cross the whole outline on every
third M7 track (a 0.192-um pitch on the 0.064-um M7 grid). The block blocks those tracks for its
own routing, and its grid must line up with the chip's M7 track grid when it is placed. M8 and M9
over the block carry its own power mesh.

Power
=====

The block has one supply pair (VDD and VSS) and no power switches. Its M8 and M9 mesh is fed
from the chip's bumps over the block. The IR analysis assumes each rail's bumps on a 50-um grid
with 16-um pads, because the chip's bump map was not available. If the chip's bumps are
sparser, the analysis must be run again with the real map. The static drop inside the block is
held to 3% per rail from those feed points (2% in the top, 1% in each partition).

The memories are counted at 4 mW for each of the sixteen ``fakeram_256x128`` and 2 mW for the
``fakeregfile_128x64``, or 66 mW in all. The logic is added at the activity of the workload
run, and that figure is recorded with the block's power results once the run has been made.

Test
====

Scan is full scan with 37 chains of at most 500 flops. In the ``shift`` mode ``scan_en`` and
``test_mode`` are both 1 and both clocks run at 10 ns. Chains 0 to 35 shift on ``clk`` and chain
36 on ``pclk``. Every scan input and output has 3 ns of delay against its clock. ``scan_out``
is 0 until the chains are stitched after synthesis.

Hand-off views
==============

Each level (``telesto_wau``, ``wau_bank``, ``wau_query``) is built into ``build/<level>/`` by
the Makefile from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - view
     - file
     - note
   * - layout
     - ``final.gds``
     - routed, with the partitions merged at the top
   * - netlist
     - ``final.v``
     - routed, with scan stitched
   * - abstract
     - ``abstract/<level>.lef``
     - pins, blockages and the reserved M7 tracks
   * - timing
     - ``abstract/<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one view per corner
   * - parasitics
     - SPEF per corner
     - from the routed layout
   * - constraints
     - ``constraints/<level>.func.sdc``, ``constraints/<level>.shift.sdc``
     - one per mode, in the repository

The SRAM macros have typical-only timing views, which are derated by 10% at every corner. The
block's timing views therefore carry estimates on every path through a macro. A bus plan with
every long bus, its width, layers, stations and feedthroughs, and the round trip that the
testbench measured is part of the hand-off.
