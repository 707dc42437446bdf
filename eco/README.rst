=================================
ECO 1: result stall and ID rev. 2
=================================

ECO 1 adds STATUS bit 3 (result stall) and raises ID to 0x5741_5502 on the routed unit top of
release 1.2, without a new layout. Both partitions keep their layouts, and the top's RTL,
constraints and flow scripts stay as release 1.2 has them, so make still rebuilds the start
database. The change itself lives here.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change: ``stall_q`` in the APB slave, set by ``m_result_tvalid & ~m_result_tready``
       and cleared by a STATUS write with bit 3 high or by the core reset, write data bit 3 held
       like bits 0 to 2, and the new ID
   * - ``tb.patch``
     - the unit testbench's change: a model of bit 3 checked in every STATUS read, single
       stalled cycles in five runs, and the new ID
   * - ``constraints.patch``
     - ``u_apb.stall_q`` joins the core-side capture registers of the APB request crossing
   * - ``xcheck.patch``
     - the four-state reset check expects the new ID
   * - ``eco_layout.tcl``
     - the ECO on the routed database
   * - ``eco_sdc.tcl``
     - writes the ECO layout's constraints once the new registers exist
   * - ``scan_chains.py``
     - the top's chain file with the two new flops
   * - ``eco.mk``
     - the make targets below

Targets
=======

``make eco-src`` copies ``rtl``, ``tb``, ``constraints`` and ``tests/xcheck`` to
``build/eco/src`` and applies every patch there. ``make eco-synth`` synthesizes the patched RTL
again, as the reference of the ECO's equivalence. ``make eco-layout`` runs the ECO as the variant
``eco`` of the top's flow and writes ``build/eco/telesto_wau``. ``make signoff-eco`` runs the
ECO's whole sign-off (``signoff/telesto_wau_eco.toml``), ``make eco-checks`` the scan shift
simulation, the reset check, the measurements and flat timing on the ECO, and ``make
eco-handoff`` its hand-off views. ``make signoff`` and ``make handoff`` include them.

The layout change
=================

The new gates are written out in ``eco_layout.tcl`` from the outputs of existing registers and
ports, so the patch does not depend on the names of repair buffers. There are 30 new cells:

* ``u_apb.stall_q`` and ``u_apb.hold_wdata_q[3]``, scan flops like every other, clocked and
  scan-enabled like their neighbours ``core_rdata_q[3]`` (``clk``) and ``hold_wdata_q[2]``
  (``pclk``), and stitched into chain 28 (now 494 flops) and chain 36 right after them
* the stall detector (an inverter and an AND gate) beside the port buffer of
  ``m_result_tready``, on the legs between the port buffers and the query partition's pins
* the decoders of STATUS and ID reads and of STATUS writes, the sticky bit's next state and the
  patches of read data bits 0, 1 and 3, beside the APB slave
* the port buffer of ``apb_pwdata[3]``, which release 1.2 left unread, with a hold buffer and
  the load multiplexer of the new holding flop

Every start cell is locked while the new cells are legalized, so none moves. Fill cells that
overlap a new cell are left out when the fill is put back, and new fill goes into the gaps beside
the new cells. The nets whose pins changed (64 of them, among them the two legs, a clock leaf net
of each clock and two scan links) lose their wires and are routed again incrementally. No stage
before routing runs again.

Known limits
============

The testbench does not check that a stall wins over a clearing write in the same cycle. A copy of
the RTL in which the clear wins passes all twelve runs, because the ports do not show in which
core cycle the write takes effect. In the mutant check, the start condition of the widened write
data register survives, as the same mutant of bits 0 to 2 does in release 1.2.
