Release 1.2
===========

Commit ec1b3a6 was cloned into an empty folder with an empty ``build/``, and ``make -j3 signoff``
rebuilt every level from the RTL to GDS (8 threads a flow), ran each level's whole sign-off in turn,
the scan shift simulation of every level, the four-state reset check, the measurements and flat
timing. It took 2,558 s and exited 0. ``signoff run --release`` then ran on each level in the same
checkout, one at a time and each with its own ``--out`` (``build/signoff/<level>_release``), and
``make handoff`` (88 s), ``make handoff-check`` (49 s) and ``make docs-figures`` followed.

Against release 1.1 the gather's ``tag_valid_q`` is declared packed (record
``runs/2026-12-23-register-check-recode.rst``) and the bank's sign-off bench is its own testbench
with a workload run (record ``runs/2026-12-23-bank-bench.rst``). Every layout equals release 1.1's:
the routed DEFs hash the same (telesto_wau bc734c2f, wau_bank 1ffe56c2, wau_query 3440178b).

A first clone of commit 5b0b395 stopped at the bank's whole run, whose record check found the three
bench figures of the unit's testbench in ``runs/signoff.csv`` that the bank's own bench no longer
prints. ``signoff run --record`` on that bank layout wrote the bank's rows again (commit ec1b3a6),
and the release run above started from a new clone of that commit.

.. list-table::
   :header-rows: 1

   * - level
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
   * - telesto_wau
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - +31.9 ps
     - +11.6 ps
     - 149.5 mW
     - 0.66% / 0.79%

The verdict lines of the release runs::

    SIGNOFF PASS wau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wau_query: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS telesto_wau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clone, whose parent folder holds no locked limits; the
working checkout's runs pass it. ``signoff/pending`` is empty.

Release bars in the release runs:

.. list-table::
   :header-rows: 1

   * - level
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

The top's register check passes 3,576 of 3,576 registers, its levels check reads the partitions'
release runs as passing, and its goals pass: 1.90 cycles a result (at most 2.5), a round trip of 9
cycles (at most 13) and a die of 84,640 um².

The project's own checks in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - pass: bank 4 chains, query 12, unit 37 (longest 493 flops)
   * - four-state reset check
     - pass (20,536 checks)
   * - utilization
     - pass: 51.5% (bank), 53.6% (query)
   * - SLVT share
     - pass: 17.2%, 8.7%, 6.1%
   * - channels
     - pass: 9.0 um, 12.0 um at c2, 9.8 um south
   * - network tracks
     - pass: all 2,396 blocked, no signal shape on them
   * - IR drop, own
     - pass: top 0.64% / 0.74%, with a partition 1.07% / 1.41%
   * - flat timing
     - pass: func setup +22.9 ps (SS), hold +11.4 ps (FF); shift hold +11.4 ps (FF)
   * - query stream legs
     - pass: 30.8 ps in (``s_frame_tvalid``), 26.2 ps out (``m_result_tdata[42]``), against 40 and 50 ps
   * - hand-off timing views and SDC
     - pass: 19 checks, every endpoint's slack of the written SDC equal to the project's
