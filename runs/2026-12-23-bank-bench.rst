Bank sign-off bench: the bank's own testbench with a workload run
=================================================================

Up to release 1.1 the bank's design description named the unit's testbench as the bank's bench,
with the bank where it stands (``dut.u_bank0``). A release run counts only that bench, and the
unit never fills the bank's request queue (review finding DR-29), so the bank's release run failed
coverage (branches 84.4%) and both mutant bars (25 of 30, 10 of 20). Commit 5b0b395 makes the
bank's own testbench (``wau_bank_tb``) its bench and drops the extra bench entry that it was
before. The unit's bench keeps testing the bank in place in the top's sign-off.

The new ``+test=workload`` run gives bank 0 the unit's 100-row sliding SUM as it reaches that bank's
pins. The bench derives the schedule from the build timing rules, the frame split and a model of
the query partition's issue. Before it was written, the unit's workload run was simulated once with
a probe at ``u_bank0``'s pins (not kept in the project), and the finished run was compared with it.

.. list-table::
   :header-rows: 1

   * - at bank 0's pins
     - unit's workload run
     - bank's workload run
   * - writes on lanes 0 to 3
     - 342, 341, 341, 341
     - the same
   * - build phase
     - 4,133 cycles
     - 4,133 cycles
   * - reads on lanes 0 to 3
     - 5,170, 5,170, 5,138, 5,071
     - the same
   * - query phase
     - 7,758 cycles
     - 7,758 cycles
   * - bit toggles of ``wr_data``, ``ag_data``, ``rs_data``
     - 174,830, 43,658, 515,684
     - 173,635, 43,641, 516,840

Valids, addresses and masks matched in every cycle, 224 cycles earlier in the bank's run because the
unit's power-up is longer. Only the data differ, since the bench draws its own rows with the same
mix. Three random runs (``+seed=1`` to ``+seed=3``) keep filling the request queue, and new checks
of the outputs at the first edge after a reset and of inputs dropped during reset catch the three
survivors of the first mutant run on this bench.

The bank's figures recorded in ``runs/signoff.csv`` changed with it (commit ec1b3a6): the bench
no longer prints the unit's workload and round-trip figures, and its power comes from the new run.
Power and IR drop before come from release 1.1 (commit 4132f6a), after from release 1.2 (commit
ec1b3a6), both whole sign-off runs of a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, unit's bench
     - release 1.2, bank's bench
   * - bank power (``u_bank0`` in the unit's run: 30.61 mW)
     - 30.61 mW
     - 30.67 mW
   * - bank IR drop, VDD / VSS
     - 0.429% / 0.670%
     - 0.431% / 0.671%
   * - top power, each bank at its own run's figure
     - 149.3 mW
     - 149.5 mW
   * - top IR drop, VDD / VSS
     - 0.662% / 0.789%
     - 0.664% / 0.789%

The bank's run is slightly busier than the unit's because the unit spends more of its run idle, so
its power is a little higher than the in-context figure. Coverage and mutants on the bank's bench
(``signoff run --only bench,coverage,mutants,gatesim``): lines and branches 100%, mutants 30 of 30
and 20 of 20 in control logic, gate-level simulation 8 of 8. The release run on the bank is in the
release 1.2 record.
