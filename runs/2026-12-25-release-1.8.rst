=====================================================================
Release 1.8: the 1.25 GHz speed grade beside the 1.125 GHz grade
=====================================================================

Release 1.8 signs off the unit in two speed grades from the same RTL: 1.125 GHz (889 ps), as
release 1.7, and 1.25 GHz (800 ps). The causes and changes behind the faster grade, with its trial
at 800 ps by path class, are in the speed grade record (``runs/2026-12-25-speed-grade-1g25.rst``).
Every figure named "release 1.8" here comes from one ``make -j3 signoff`` of a clean checkout of
commit 1a2f928 and from the steps that followed in that checkout. The checkout's layout stages
ran first at commit 17f6609 and its top stages again at 1a2f928 (the commits between touch the
run records and the tools' hold-repair script, whose commands are the same); every stage that
``make signoff`` then found current had its inputs' content unchanged.

Runs
====

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make -j3 signoff`` (both grades: layouts found current, then the whole sign-off of each
       configuration and each grade's own checks)
     - exit 0, six SIGNOFF PASS, every own check passing
     - 3,771 s
   * - ``signoff run signoff/wau_bank.toml --release``
     - SIGNOFF PASS, 27 checks
     - 138 s
   * - ``signoff run signoff/wau_query.toml --release``
     - SIGNOFF PASS, 27 checks
     - 400 s
   * - ``signoff run signoff/telesto_wau.toml --release``
     - SIGNOFF PASS, 29 checks
     - 825 s
   * - ``make handoff``, ``make handoff-check`` (1.125 GHz)
     - exit 0, 19 checks passed
     - 66 s
   * - ``make frame-check`` against release 1.7 (1.125 GHz)
     - exit 0, every level unchanged
     -
   * - ``make docs-figures`` (1.125 GHz)
     - exit 0, every figure found
     - 344 s
   * - ``signoff run signoff/wau_bank_1g25.toml --release``
     - SIGNOFF PASS, 27 checks
     - 153 s
   * - ``signoff run signoff/wau_query_1g25.toml --release``
     - SIGNOFF PASS, 27 checks
     - 332 s
   * - ``signoff run signoff/telesto_wau_1g25.toml --release``
     - SIGNOFF PASS, 29 checks
     - 801 s
   * - ``make GRADE=1g25 handoff``, ``make GRADE=1g25 handoff-check``
     - exit 0, 19 checks passed
     - 60 s
   * - ``make GRADE=1g25 frame-check`` against release 1.7
     - exit 0, every level unchanged
     -
   * - ``make GRADE=1g25 docs-figures``
     - exit 0, every figure found
     - 308 s
   * - ``make views-check`` against release 1.7 (1.125 GHz)
     - exit 0, both partitions: 5 of 5 items equal
     -

The generated tables under ``doc/generated`` and ``doc/generated/1g25`` were then written again in
the same checkout at commit 5ab93a0, which differs from 1a2f928 only in the generator's table of
open items: with nothing open it wrote a table without rows, which the document tools reject, and
it now writes a sentence.

Each release run had its own ``--out`` (``build/signoff/LEVEL_release``, ``build/1g25/signoff/LEVEL_release``).
The lock check is not applicable in the clean checkout, which has no copy of the locked files
beside it; the same configurations passed it in the working checkout (``signoff/*_1g25.limits.toml``
equal to the locked ones).

Both grades, level by level
===========================

Sign-off figures of the whole runs of ``make signoff`` (SS setup, worst hold at any corner, the
workload's power at TT, the sign-off's IR drop, the worst of VDD and VSS):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - power (mW)
     - cells, um² (routed count)
     - SLVT
     - utilization
     - IR drop
   * - ``wau_bank``
     - PASS, 27 checks
     - +21.7 / +6.5
     - 21.28
     - 866.3 (7,020)
     - 18.9%
     - 51.1%
     - 0.41%
   * - ``wau_query``
     - PASS, 27 checks
     - +18.0 / +7.9
     - 13.20
     - 4,186.8 (27,530)
     - 9.4%
     - 53.3%
     - 0.27%
   * - ``telesto_wau``
     - PASS, 29 checks
     - +45.3 / +9.0
     - 103.48
     - 2,304.5 (14,962)
     - 1.9%
     - n/a
     - 0.52%
   * - ``wau_bank_1g25``
     - PASS, 27 checks
     - +19.0 / +9.2
     - 21.86
     - 882.8 (7,260)
     - 30.0%
     - 51.2%
     - 0.35%
   * - ``wau_query_1g25``
     - PASS, 27 checks
     - +21.6 / +7.7
     - 14.27
     - 4,208.6 (27,921)
     - 10.1%
     - 53.6%
     - 0.26%
   * - ``telesto_wau_1g25``
     - PASS, 29 checks
     - +28.0 / +10.5
     - 107.29
     - 2,244.3 (14,212)
     - 2.6%
     - n/a
     - 0.59%

The 1.125 GHz grade keeps every bar of release 1.7. Its partitions are release 1.7's layouts. Its
top was laid out again: setup +45.3 ps (+55.1 ps at release 1.7, as the hold repair after global
routing and the control clusters took 38 um² more of the top's cells), hold +9.0 ps (+10.8 ps),
103.48 mW against 103.47 mW (within 1 mW), and 97 spare clusters in place of 93. The 1.25 GHz
grade meets its own bars: power 107.3 mW against 120 mW, SLVT at most 30.0%, utilization 51.2% and
53.6%, and the release bars of +10 ps setup and +5 ps hold at every level and in flat timing.

Separation of the grades
========================

* Each top took its own grade's partition runs. In the release runs the levels check of
  ``telesto_wau`` read ``build/signoff/wau_bank_full/report.json`` and
  ``build/signoff/wau_query_full/report.json``, and that of ``telesto_wau_1g25`` read
  ``build/1g25/signoff/wau_bank_full/report.json`` and
  ``build/1g25/signoff/wau_query_full/report.json``, while both grades' partition runs stood in the
  same checkout (design review DR-38).
* Both grades were built one after the other in one checkout, each in its own tree. The 1.125
  GHz partitions' final DEFs, netlists, abstracts and timing views are equal to release 1.7's
  (``make views-check`` against release 1.7's build: 5 of 5 items equal for each partition), and every stage that the grade
  setting reaches names it in its stamp (DR-39).
* Each grade's own checks ran under its name (``utilization-LEVEL-GRADE``, ``flat timing GRADE``,
  ``query legs GRADE``, ``scan-shift-LEVEL-GRADE``), and ``signoff/pending`` is empty (DR-40).

Own checks
==========

In ``make signoff``, for each grade in turn: the scan shift of every chain with its flop order
(4, 12 and 37 chains, ``scan-shift-LEVEL-GRADE: PASS``), the four-state reset check (20,536 of
20,536), the strobe check, and the measurements and flat timing below.

.. list-table::
   :header-rows: 1

   * - check
     - 1.125 GHz
     - 1.25 GHz
   * - flat timing, setup at SS (func)
     - +25.5 ps
     - +14.1 ps
   * - flat timing, hold at SS and FF (func; shift)
     - +25.6, +9.2 ps; +18.5, +5.6 ps
     - +21.4, +7.6 ps; +14.7, +7.6 ps
   * - query legs, in / out (budget)
     - 24.6 / 29.3 ps (40 / 50 ps)
     - 24.9 / 26.5 ps (60 / 50 ps)
   * - utilization, bank / query
     - 51.1% / 53.3%
     - 51.2% / 53.6%
   * - SLVT, bank / query / top
     - 18.9% / 9.4% / 1.9%
     - 30.0% / 10.1% / 2.6%
   * - spares, worst distance (after ECO 2's draw)
     - 12.46 / 12.03 / 12.36 um (12.36 um)
     - 12.59 / 12.46 / 12.11 um (12.11 um)
   * - memory clocks against the registers' median (SS)
     - bank -18.8 to +12.2 ps, query +12.4 ps
     - bank -9.8 to +19.2 ps, query +15.3 ps
   * - own IR analysis, top, VDD / VSS, and with a partition
     - 0.443% / 0.489%; 0.849% / 0.863%
     - 0.501% / 0.583%; 0.854% / 0.933%
   * - channels, network tracks
     - pass (9.0 to 12.0 um; 2,396 tracks free)
     - pass (the same)

Round trip and throughput come from the locked testbench in the top's sign-off, the same RTL in
both grades: 9 cycles and 1.90 cycles per result (7,779 cycles, 4,096 results).

Not run, open or listed
=======================

* Both grades take the same RTL, so the gate activity is read once, on the 1.125 GHz netlists
  (``make gate-activity-LEVEL``: mean enable duty 23.2% in the bank, 14.8% in the query partition
  and 4.4% at the top, as in release 1.7); the 1.25 GHz netlists were not read.
* The +10 ps setup and +5 ps hold release bars are read from the reports; no check enforces them.
* The 1.25 GHz least input delays rest on the top's hold slack at the partitions' pins. The top's
  sign-off and flat timing of that grade check it; a chip that changed what drives those pins would
  have to budget them again.
* The scan shift test reads each flop's state in simulation, so it cannot tell whether a ``pclk``
  flop is wired to ``clk``.
* The start-condition mutant of the APB write-data holding register survives, as in release 1.7.
