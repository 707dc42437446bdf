Release 1.0
===========

Commit 0541272 was cloned into an empty folder with an empty ``build/``, and ``make -j3 signoff``
rebuilt every level from the RTL to GDS (8 threads a flow), ran each level's whole sign-off in turn,
the scan shift simulation of every level, the four-state reset check, the measurements and flat
timing. It took 1,831 s. ``make handoff``, ``make handoff-check``, ``make docs-figures`` and ``make
picture`` then ran in the same checkout. Every layout came out equal to the closure runs', figure for
figure, and the sign-off record check passed against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold
     - power
     - IR VDD / VSS
   * - wau_bank
     - SIGNOFF PASS, 27 checks
     - +24.3 ps
     - +10.1 ps
     - 30.6 mW
     - 0.43% / 0.67%
   * - wau_query
     - SIGNOFF PASS, 27 checks
     - +7.5 ps
     - +13.7 ps
     - 19.8 mW
     - 0.36% / 0.36%
   * - telesto_wau
     - SIGNOFF OPEN, 28 checks pass, rtl open
     - +81.9 ps
     - +13.2 ps
     - 149.0 mW
     - 0.66% / 0.78%

The lock check was not applicable in the clone, whose parent folder holds no locked limits; the
working checkout's runs pass it. The top's one open item is the register check's fault
(``signoff/pending``)::

    rtl registers fail 2 of 3568 registers' next states differ from the RTL: u_gather.arr_valid_q, bank0_wr_valid
    rtl outputs pass 102 of 102 outputs proved equal to the RTL

The top's goals pass: 1.90 cycles a result (at most 2.5), a round trip of 9 cycles (at most 13) and a
die of 84,640 um². Its bench catches 26 of 30 mutants and 19 of 20 in control logic, and covers
99.35% of lines and 98.55% of branches.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - pass: bank 4 chains, query 12, unit 37 (longest 493 flops)
   * - four-state reset check
     - pass
   * - utilization
     - pass: 51.5% (bank), 53.5% (query)
   * - SLVT share
     - pass: 17.2%, 10.0%, 5.9%
   * - channels
     - pass: 9.0 um, 12.0 um at c2, 9.8 um south
   * - network tracks
     - pass: all 2,396 blocked, no signal shape on them
   * - IR drop, own
     - pass: top 0.64% / 0.73%, with a partition 1.07% / 1.40%
   * - flat timing
     - pass: func setup +22.9 ps (SS), hold +13.8 ps (FF); shift hold +13.8 ps (FF)
   * - query stream legs
     - fail (pending): 50.6 ps in, 80.0 ps out, against 40 and 50 ps
   * - clock skew
     - fail (pending): bank 83.5 ps, query 96.7 ps, top's partition pins 289.3 ps from the mean

The two failing measurements are listed with their causes in ``signoff/pending`` and the review
table (DR-30 for the query legs). The hand-off views and their checks are in the hand-off
section of the README.
