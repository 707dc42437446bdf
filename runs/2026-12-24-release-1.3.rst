Release 1.3
===========

Commit 9e713b3 was cloned into an empty folder with an empty ``build/``, and ``make -j3 signoff``
rebuilt every level from the RTL to GDS (8 threads a flow), ran each level's whole sign-off in turn,
the scan shift simulation of every level, the four-state reset check, the measurements and flat
timing, then made ECO 1 on the rebuilt top (``make eco-layout``), ran the ECO's whole sign-off
(``signoff/telesto_wau_eco.toml``) and the same own checks on the ECO's layout (``make
eco-checks``). It took 3,577 s and exited 0. ``signoff run --release`` then ran on each level and on
the ECO in the same checkout, one at a time and each with its own ``--out``
(``build/signoff/<name>_release``; 164, 418, 949 and about 1,110 s), and ``make handoff`` (153 s, with the ECO's views) and ``make
handoff-check`` (49 s) followed. Release 1.3 is tagged ``v1.3`` at that commit.

Against release 1.2 (commit ec1b3a6) the only change to a deliverable is ECO 1 on the top (record
``runs/2026-12-23-eco-1.rst``). The base levels rebuild as release 1.2's: the routed DEFs hash the
same (telesto_wau bc734c2f, wau_bank 1ffe56c2, wau_query 3440178b). For the partitions this was
also checked against a rebuild of ec1b3a6 (``make final-wau_bank final-wau_query`` in a second
clone): the abstracts and all six timing views hash the same, and the GDS files differ only in
their date records, with layouts that klayout's layout comparison finds equal. The ECO writes no
partition view.

.. list-table::
   :header-rows: 1

   * - run
     - ``make signoff``
     - ``signoff run --release``
     - setup SS
     - hold
     - power
     - IR VDD / VSS
   * - wau_bank
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - +24.3 ps
     - +10.1 ps
     - 30.7 mW
     - 0.43% / 0.67%
   * - wau_query
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
     - +8.5 ps
     - +5.6 ps
     - 19.9 mW
     - 0.36% / 0.36%
   * - telesto_wau (release 1.2's top, the ECO's start)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - +31.9 ps
     - +11.6 ps
     - 149.5 mW
     - 0.66% / 0.79%
   * - telesto_wau_eco (the unit top of release 1.3)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - +29.6 ps
     - +11.6 ps
     - 149.5 mW
     - 0.66% / 0.79%

The verdict lines of the release runs::

    SIGNOFF PASS wau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wau_query: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS telesto_wau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS telesto_wau_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check was not applicable in the clone, whose parent folder holds no locked limits; the
working checkout's runs pass it. ``signoff/pending`` is empty.

Release bars in the release runs:

.. list-table::
   :header-rows: 1

   * - run
     - lines, branches
     - mutants (all, control)
   * - wau_bank
     - 100%, 100%
     - 30 of 30, 20 of 20
   * - wau_query
     - 100%, 100%
     - 29 of 30, 14 of 20
   * - telesto_wau
     - 99.35%, 98.55%
     - 26 of 30, 19 of 20
   * - telesto_wau_eco
     - 99.36%, 98.57%
     - 26 of 30, 19 of 20

ECO 1 in this run, from its whole sign-off (excerpt of the report)::

    PASS  frozen       5 of 5 items passed
          ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
    PASS  equiv        6 of 6 items passed
          3588 of 3588 registers' next states proved equal to the synthesised netlist
    PASS  goals        7 of 7 items passed
          cells_moved 0 (at most 0); cells_removed 0 (at most 0); cells_added 30 (at most 32);
          nets_rerouted 65 (at most 70)
    slack setup/func/SS  0.029635 ns, m_result_tready to u_query/m_result_tready
    slack hold/func/FF   0.011647 ns, u_ingest.ctl_op[1]$_DFFE_PP_/QN to u_gather.outstanding_q[4][1]$_DFFE_PP_/SI
    PASS  drc          3 of 3 items passed
          note: the deck ran on 175 of the die's 874 windows; --seed draws others

These figures equal those of the working-tree run at commit 8b8d7be in
``runs/2026-12-23-eco-1.rst``, except the workload power, which is 149.53 mW here against the
149.29 mW recorded then, when the bank's power still came from release 1.1's bench. The record
check of this run passed against that row (within its 2%). A further whole sign-off of the ECO in
the same checkout with ``--record`` (SIGNOFF PASS, 29 checks, the record check not applicable in a
recording run) wrote the ECO's rows of ``runs/signoff.csv`` again, and only the power changed, to
149.533 mW.

Own checks in the same run, on the base levels and again on the ECO's top:

.. list-table::
   :header-rows: 1

   * - check
     - base levels
     - ECO's top
   * - scan shift simulation
     - 4, 12 and 37 of 37 chains
     - 37 of 37 chains
   * - four-state reset check
     - 20,536 of 20,536
     - 20,536 of 20,536
   * - flat timing func SS setup / FF hold
     - +22.9 / +11.4 ps
     - +22.9 / +11.4 ps
   * - flat timing shift SS setup / FF hold
     - +6,496.7 / +11.4 ps
     - +6,495.3 / +11.4 ps
   * - query stream legs in / out
     - 30.8 / 26.2 ps
     - 30.8 / 26.2 ps
   * - IR drop of the top VDD / VSS, and with a partition
     - 0.64% / 0.74%, 1.07% / 1.41%
     - 0.64% / 0.74%, 1.07% / 1.41%
   * - utilization bank / query
     - 51.5% / 53.6%
     - the same partitions

``make handoff`` wrote the views of the three base levels into ``build/handoff`` and the ECO's into
``build/eco/handoff``, and the timing check of each plain SDC passed in both folders (19 of 19
each; the ECO's top reads +26.9 ps setup at SS and +11.4 ps hold at FF in the func mode).
``make handoff-check`` passed 19 of 19 on the base views.

Not rerun by the ECO: any stage of the base flow before routing, and either partition. Known limits,
also in ``eco/README.rst``: the testbench does not check that a stall wins over a clearing write in
the same cycle, and the start-condition mutant of the widened write-data register survives.
