=============================
Telesto-WAU integration notes
=============================

Telesto-WAU is delivered as one hard block, ``telesto_wau``, which the chip places sixteen times
beside its sort and join engines. The block is a single always-on supply domain in ASAP7 with every
signal pin on its west edge. The ports, their protocols and the registers are specified in the
Telesto-WAU interface. This note gives what the chip needs to place, connect, time and test the
block. Its tables are generated from the last layout and sign-off runs by ``make docs-figures`` and
name the runs and the commit that they come from.

Pins and budgets
================

The block is timed with the input and output delays below, which are the outside part of the cycle.
The stream budgets assume that the sort engine and the result writer launch and capture in registers
close to the block's west edge. The APB ports have half the ``pclk`` period on each side. The block
holds no combinational path from an input port to an output port, apart from ``rst_n`` to the stream
readies and ``m_result_tvalid`` and ``presetn`` to ``apb_pready``, which are bounded by maximum delays
instead. ``scan_en`` and ``test_mode`` are static and held by case analysis in each mode. The exact pin
positions are in the block's LEF view.

.. include:: generated/integration_pins.rst

The north, east and south edges carry no signal pins.

Routing and the chip's network
==============================

The block routes signals on M1 to M7, and its own power mesh takes M8 and M9 over the whole outline.
The chip's network may cross the outline on every third M7 track, which the block leaves free of its
own wires and vias. The block's M7 grid must line up with the chip's M7 track grid when it is placed.

.. include:: generated/integration_tracks.rst

Power
=====

The block has one supply pair (``VDD`` and ``VSS``) and no power switches. Its M8 and M9 mesh is fed
from the chip's bumps over the block, and each partition is fed from that mesh at its own M6 pins. The
static drop is held to 3% per rail from the bumps, shared as 2% in the top and 1% in each partition,
because the drops of the two levels add (Telesto-WAU specification, section Power grid). The chip's
bump map was not available, so the analysis assumes each rail's bumps on a 50-um grid with 16-um pads.
If the chip's bumps are sparser, the analysis must be run again with the real map. The current per rail
is the workload power of the sign-off run divided by its supply voltage.

.. include:: generated/integration_power.rst

Clocks
======

``clk`` and ``pclk`` are asynchronous, and the block needs no phase relation between them. Both enter
on the west edge beside the top corner. Neither is divided or generated inside the block, and no clock
leaves it. The block balances its own tree from the ``clk`` pin. The chip's tree must allow for the
insertion delay below, which the block's Liberty views also carry per corner.

``clk`` must run, with a period of at most 10 ns, whenever the block is accessed over APB. While
``clk`` is stopped an APB access can wait with ``apb_pready`` low, during a core reset too, and it
completes once ``clk`` runs.

.. include:: generated/integration_clocks.rst

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both may be asserted and released
asynchronously, because the block synchronizes each release to its own clock. Either reset may be
asserted alone, and neither needs the other at power-up. ``test_mode`` must be 0 in functional
operation, because it bypasses both reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - reset
     - minimum low time
     - first access after the release
   * - ``rst_n``
     - the longer of 5 ``pclk`` periods plus 4 ``clk`` cycles and 8 ``clk`` cycles (53.6 ns in the
       ``func`` mode, 90 ns with both clocks at 10 ns)
     - ``s_row_tready`` rises at most 8 ``clk`` cycles after ``rst_n`` rises. An APB access whose setup
       phase starts more than 6 ``pclk`` periods after ``rst_n`` rises completes normally; one that
       starts earlier may end with ``apb_pslverr`` and zero data, and a write is then dropped.
   * - ``presetn``
     - 3 ``pclk`` periods (30 ns)
     - ``apb_pready`` is low until the APB side leaves reset at the second ``pclk`` edge after
       ``presetn`` rises. The first access after the release completes normally.

The lengths are derived in the Telesto-WAU specification (section Minimum reset lengths), and the
behaviour of the ports in reset is specified in the Telesto-WAU interface (section Ports in reset).

Scan
====

Scan is full scan, with the chains below. In the ``shift`` mode ``scan_en`` and ``test_mode`` are both
1 and both clocks run at 10 ns, and the tester drives and samples every port 30% of the cycle away from
its clock edge. ``test_mode`` bypasses both reset synchronizers and holds the APB side's core-in-reset
flag released, and ``scan_en`` drives the clock gates' test enable. The chains of the partitions pass
through the top as wires, so bank 3's chains run from the west edge to its south pins.

.. include:: generated/integration_scan.rst

Speed grades
============

The block comes in two speed grades from the same RTL, pins and outline: 1.125 GHz (``clk`` at
889 ps) and 1.25 GHz (800 ps). Each grade is a layout of its own, with its own views, so the chip
takes the views of the grade it runs at. The pins, pin order, outline, track rules, power mesh,
reset lengths, scan chains by name and length, and the budgets of the ports towards the chip are
the same in both grades; the ``clk`` period of the hand-off constraints, the timing views, the
netlist and the GDS differ. The chip's ``clk`` tree must allow for the insertion delay of the grade
it takes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - grade
     - ``clk`` period
     - build
     - hand-off views
   * - 1.125 GHz
     - 889 ps
     - ``make handoff``
     - ``build/handoff``
   * - 1.25 GHz
     - 800 ps
     - ``make GRADE=1g25 handoff``
     - ``build/1g25/handoff``

The tables in this note are the 1.125 GHz grade's; ``make GRADE=1g25 docs-figures`` writes the
1.25 GHz grade's into ``doc/generated/1g25``, which the section 1.25 GHz tables below includes.

Hand-off views and corners
==========================

``make handoff`` builds every view of both partitions and the unit into one folder, one subfolder a
level. From release 1.4 the unit top carries STATUS bit 3 and ID revision 2 (in the interface
specification) in its RTL and layout, and every level carries spare-cell clusters (in the
specification under Spare cells). The outline, pins and pin order of every level are release
1.3's. Release 1.5 added STATUS bit 4 and ID revision 3 to the unit top by ECO 2, a change of its
wires and vias below M7 alone, and its views of the unit were the ECO's. From release 1.6 the
change is in the RTL and layout of the unit, and ``make handoff`` writes one set of views. The
SRAM macros have typical-only timing views, which are derated by 10% at every corner, so the
block's timing views carry estimates on every path through a macro. The bus plan and the partition
budgets are part of the hand-off.

.. include:: generated/integration_views.rst

The block is signed off at three corners in both modes. The worst slack of each level at each corner,
setup and hold, is given below.

.. include:: generated/integration_corners.rst

Not signed off
==============

The last whole sign-off runs leave the items below open. The list comes from the runs' reports and from
the project's pending list (``signoff/pending``), which holds the reason for each item, and must be
generated again at release.

.. include:: generated/integration_pending.rst

1.25 GHz tables
===============

The 1.25 GHz grade's pins and budgets, clocks, power, views and corners, from its own layout and
sign-off runs.

.. include:: generated/1g25/integration_pins.rst

.. include:: generated/1g25/integration_clocks.rst

.. include:: generated/1g25/integration_power.rst

.. include:: generated/1g25/integration_views.rst

.. include:: generated/1g25/integration_corners.rst

.. include:: generated/1g25/integration_pending.rst
