ECO 1: result-stall status bit and ID revision 2
================================================

ECO 1 was made on release 1.2's routed unit top (commit ec1b3a6) by ``make eco-layout``, which runs
``eco/eco_layout.tcl`` on the top's final database as the flow variant ``eco``. The figures below
come from the working tree at commit 8b8d7be, whose base layouts hash the same as release 1.2's,
with one whole sign-off of the ECO (``signoff run signoff/telesto_wau_eco.toml --record``) and
``make eco-checks``. A clean-checkout run of ``make signoff`` with the ECO has not been made, so
release 1.3 is not tagged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 top
     - ECO 1
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (frozen added)
   * - setup slack, SS
     - +31.9 ps
     - +29.6 ps
   * - hold slack, worst corner
     - +11.6 ps
     - +11.6 ps
   * - flat timing, func setup SS / hold FF
     - +22.9 / +11.4 ps
     - +22.9 / +11.4 ps
   * - query stream legs, in / out
     - 30.8 / 26.2 ps
     - 30.8 / 26.2 ps
   * - power, workload
     - 149.5 mW
     - 149.3 mW (bank runs of release 1.1's bench in the working tree)
   * - scan chain 28 / 36
     - 493 / 56 flops
     - 494 / 57 flops

The frozen check against release 1.2's routed DEF keeps ports, pins, pin order, outline and the
placement of every start cell, and passes 5 of 5 items. Its figures, which are also the ECO's goals:
cells added 30 (at most 32), cells moved 0 (at most 0), cells removed 0 (at most 0), cells resized
0, nets rerouted 65 (at most 70). The ECO's equivalence compares its netlist with the patched RTL
synthesized again and passes 6 of 6 items, as does the register check against the patched RTL.

The 30 cells are two scan flops (``u_apb.stall_q`` in clk chain 28 after ``core_rdata_q[3]``,
``u_apb.hold_wdata_q[3]`` in pclk chain 36 after ``hold_wdata_q[2]``), 26 gates, a hold buffer and a
port buffer for ``apb_pwdata[3]``. Twenty-seven fill cells under the new cells were left out and 30
new fill cells close the gaps. Two runs of the ECO were wrong before this one and were corrected:
the flow's constraints had been resolved before the stall flop existed, so the crossing exception
did not cover it (setup -142 ps, hold -179 ps in the flow's report), which ``eco/eco_sdc.tcl`` now
mends by reading the constraints again on the ECO database; and the write data bit 3 had 4.5 ps of
hold at FF, which the added buffer raised to 11.4 ps.

Own checks on the ECO (``make eco-checks``): scan shift 37 of 37 chains, four-state reset check
20,536 of 20,536, utilization, SLVT (6.1%), channels, network tracks, IR drop (top 0.64% / 0.74%,
with a partition 1.07% / 1.41%), query legs and flat timing in both modes at both corners all pass.
``make eco-handoff`` wrote the ECO's views and its hand-off check passed.

Not rerun: no stage of the base flow before routing, and neither partition. Not done in this
run: the clean-checkout run of ``make signoff`` with the ECO, the tag v1.3, and the README's
release 1.3; they followed at commit 9e713b3 (record ``runs/2026-12-24-release-1.3.rst``).
The testbench does not check that a stall wins over a clearing write in the same cycle.
