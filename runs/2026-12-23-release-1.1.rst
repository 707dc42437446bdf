Release 1.1
===========

Commit 4132f6a was cloned into an empty folder with an empty ``build/``, and ``make -j3 signoff``
rebuilt every level from the RTL to GDS (8 threads a flow), ran each level's whole sign-off in turn,
the scan shift simulation of every level, the four-state reset check, the measurements and flat
timing. It took 2,361 s and exited 0. ``make handoff`` (89 s), ``make handoff-check`` (56 s),
``make docs-figures`` and ``make picture`` then ran in the same checkout. Against release 1.0 the
query partition now takes its west inputs' hold delay and drives its west outputs with at most
30 ps of slew, and the top keeps each stream leg as one port buffer and one wire (record
``runs/2026-12-23-legs-and-skew.rst``). The bank's layout is unchanged. Every figure below equals
the working runs of the same commit's inputs, and the sign-off record check passed on every level.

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
     - +8.5 ps
     - +5.6 ps
     - 19.9 mW
     - 0.36% / 0.36%
   * - telesto_wau
     - SIGNOFF OPEN, 28 checks pass, rtl open
     - +31.9 ps
     - +11.6 ps
     - 149.3 mW
     - 0.66% / 0.79%

The lock check was not applicable in the clone, whose parent folder holds no locked limits; the
working checkout's runs pass it. The top's one open item is the register check's fault, listed in
``signoff/pending`` with a reason that starts 'tool:'::

    rtl registers fail 2 of 3568 registers' next states differ from the RTL: u_gather.arr_valid_q, bank0_wr_valid

The top's setup slack fell from +81.9 ps to +31.9 ps: its worst path now ends at the query
partition's ``m_result_tready`` pin, whose path inside the partition carries the hold delay that the
top's leg carried before. The query partition's hold slack fell from +13.7 ps to +5.6 ps, at an east
input (``rs_data[184]``), not at the ports that changed.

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
     - pass: every endpoint's slack of the written SDC equal to the project's, 0.00 ps apart

The clock skew measure of release 1.0 is withdrawn (DR-31); the sign-off clock check reads 7.3 ps
(bank), 8.3 ps (query) and 8.7 ps (top) of port-register skew against 44.5 ps.
