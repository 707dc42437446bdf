=====================================================================
Release 1.6, second run: the top's scan inputs repaired for hold
=====================================================================

The first run of release 1.6, commit a1d1fd1 (record ``runs/2026-12-24-release-1.6.rst``), signed
off every level and met the power goal, with three misses listed in ``signoff/pending``: the query
partition's utilization, the top's hold margin and flat timing's hold at the fast corner. The
hand-off, its check, the frame comparison with release 1.5 and the generated tables had not run.
This run is of commit a064b32. It closes the top's hold margin and the flat-timing miss; the query
partition's utilization stays a listed miss. A third run, of commit bb31c0d (record
``runs/2026-12-25-release-1.6-links.rst``), is release 1.6.

What changed since a1d1fd1
==========================

* The top's flow constraints give ``scan_in[0..35]`` a minimum input delay of -15 ps in
  implementation runs only (``SCAN_FREE``); sign-off keeps the budget of 0 ps. The top is repaired
  once, after the clock tree, at a 25 ps hold margin on placement estimates, and routing took up
  to 23 ps off the paths from these inputs to the first flop of each chain. At a1d1fd1 chain 30's
  first flop (``u_ingest.in_data_q[35]``, pin SI) signed off at +2.0 ps at the fast corner.
  (specification, Clock tree)
* Flat timing lists the unit's five worst paths of each check as well as those across a partition
  boundary, and reports the worst hold path in full. Run on a1d1fd1's build, it traced the shift
  mode's -0.8 ps miss to the same path, ``scan_in[30]`` to ``u_ingest.in_data_q[35]/SI``.
* Every layout stage counts the level's own hook scripts among its inputs. Before, the top's route
  stage counted only its ``config.mk``, so a change to its hook after global routing would not have
  redone the stage.
* ``signoff/pending`` loses the rows ``hold-margin-telesto_wau`` and ``flat-timing-hold``; the flat
  timing target failed on the first layout with the row still listed ("flat timing passes, so its
  row in signoff/pending must go"), as it is written to.

The partitions' layouts are those of a1d1fd1: their final DEFs in this run are byte for byte those
of the build on which ``runs/signoff.csv`` was recorded.

The query partition's utilization
=================================

Two runs of the query flow, each in a build folder of its own, moved the hold margin from every
path to the east inputs' implementation-only minimum delay, which is where the extra hold is
needed. Neither met the band and the hold slack together, and neither went to sign-off; their hold
figures are the flow's final reports at the fast corner with the implementation-only delay taken
back out.

.. list-table::
   :header-rows: 1

   * - hold margin, east inputs' minimum delay
     - cell area
     - utilization
     - hold at the fast corner
   * - 20 ps, -5 ps (release 1.6, signed off)
     - 4,318.5 um²
     - 54.9%
     - +5.2 ps (sign-off)
   * - 15 ps, -10 ps
     - 4,267.1 um²
     - 54.2%
     - +4.2 ps (flow)
   * - 12 ps, -10 ps
     - 4,253.4 um²
     - 54.1%
     - +2.1 ps (flow)
   * - 12 ps, -13 ps
     - 4,276.0 um²
     - 54.3%
     - +2.3 ps (flow)

In every run the response lanes' input paths (``rs_valid``, ``rs_data`` into
``u_issue.g_bank[*].response_*_q``) ended 20 ps or more under the repair's hold target after
routing, and the repair after global routing reported that it could not reach its margin on them
(RSZ-0064), since their setup has only a quarter of the cycle. The area that the lower margins
saved, 42 to 65 um², is short of the some 75 um² that 54.0% needs. The router's power recovery after
global routing (``repair_timing -recover_power``, at 50 and 100 percent of the paths) took its
changes back in both runs, since they cost slack and saved 0.1% of area. Release 1.6 keeps the
signed-off layout at 54.9% and +5.2 ps, a listed miss.

Where the hold buffers stand: of the 2,293 hold buffers in this run's routed query netlist
(``hold*`` instances of ``build/wau_query/final.v``), 1,261 drive a scan flop's SI pin, 616 drive
another hold buffer, 189 drive a D pin and the rest drive other cells. The scan chains' links
(QN to the next SI) take most of them, since one margin serves every path in the flow's repair. A
smaller margin on the links alone, whose short wires leave the extraction little room to differ,
is the next measure to try; it is not tried here (the third run takes it).

Run
===

One ``make -j3 signoff`` from a clean clone of a064b32, beside no lock folder, rebuilt every level
from the RTL to GDS, ran each level's whole sign-off and then the project's own checks. Before it,
the top's whole sign-off with ``--record`` on a build of the same files wrote the top's rows of
``runs/signoff.csv``; the partitions' rows are those of a1d1fd1's record, on the same layouts.
``signoff run --release`` on each level, ``make handoff``, ``make handoff-check``, ``make
frame-check`` against release 1.5's build, ``make docs-figures`` and ``make gate-activity-LEVEL``
followed in the same checkout, one at a time.

Results
=======

::

    make -j3 signoff: exit 0 after 2,019 s
    SIGNOFF PASS wau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wau_query: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS telesto_wau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan shift: 4 passed, 0 failed (wau_bank); 12 passed (wau_query); 37 passed (telesto_wau)
    xcheck: 20536 passed, 0 failed
    PASS strobes build/telesto_wau/synth.v and final.v: 8 named nets, each on a pin
    PASS utilization wau_bank: 51.3% against 52%
    FAIL utilization wau_query: 54.9% against 54%  (utilization-wau_query: a listed miss)
    PASS memory clocks wau_bank and wau_query, slow and fast
    PASS spares: wau_bank 12.63 um, wau_query 11.89 um, telesto_wau 909 spares in 93 clusters
         (worst 12.22 um); 867 left after a draw of ECO 2's size near the APB slave (worst 13.18 um)
    PASS ir drop: wau_bank 0.386% / 0.311%, wau_query 0.194% / 0.214%, top 0.493% / 0.501%,
         together 0.879% / 0.812%
    PASS query legs in 24.7 ps, out 29.9 ps
    PASS flat timing, func and shift, slow and fast: func SS setup +33.2 / hold +31.3 ps,
         shift SS hold +29.9 ps, func FF setup +259.7 ps, func FF hold +8.3 ps, shift FF hold +8.3 ps

The release runs and the follow-up steps ran in the same checkout, one at a time:

::

    SIGNOFF PASS wau_bank: 27 passed (release run, 143 s)
    SIGNOFF PASS wau_query: 27 passed (release run, 423 s)
    SIGNOFF PASS telesto_wau: 29 passed (release run, 1,032 s)
    make handoff: exit 0 after 78 s; 19 PASS lines, one for the unit's LEF and one for each level,
         mode and corner: the written SDC gives every endpoint the project constraints' slack
         (largest change 0.00 ps)
    make handoff-check: exit 0, the same 19 PASS lines
    make frame-check against release 1.5's build: PASS wau_bank, wau_query and telesto_wau, 4 of 4
         items unchanged each (outline, pins and pin order, abstract or partition places and rows)
    make docs-figures: exit 0 after 388 s, every figure found; doc/generated now names this run
    make gate-activity-LEVEL: exit 0 on each level; 384 flops behind 4 gates at 23.2% (bank),
         2,771 behind 79 at 14.8% (query), 1,762 behind 26 at 4.4% (top), as at a1d1fd1

Sign-off figures (``make signoff``, whole runs):

.. list-table::
   :header-rows: 1

   * - figure
     - wau_bank
     - wau_query
     - telesto_wau at a1d1fd1
     - telesto_wau at a064b32
   * - setup slack (SS)
     - +24.1 ps
     - +10.3 ps
     - +35.1 ps
     - +35.7 ps
   * - hold slack (worst corner)
     - +11.9 ps
     - +5.2 ps
     - +2.0 ps (``scan_in[30]``)
     - +13.6 ps (``s_row_tdata[5]`` into ``u_ingest.in_data_q[5]``, FF)
   * - power, workload
     - 21.35 mW
     - 13.32 mW
     - 103.71 mW (unit)
     - 103.72 mW (unit)
   * - cells, routed (``placed_cells``)
     - 7,302
     - 29,002
     - 16,464
     - 16,519

The top's worst hold moved to the row stream's inputs, and chain 30's path is no longer among the
clock's five worst paths in the fast corner's report, which end at +14.5 ps. Flat timing's worst
hold at the fast corner is bank 0's read data into station s0 (+8.3 ps in both modes); in
a1d1fd1's run that path had +12.8 ps, and the top's cells have been placed and routed again since.

Failed or unchecked
===================

* Listed in ``signoff/pending`` with figure and cause: the query partition's utilization, 54.9%
  against its 54% band.
* The memory clock savings hold for the kit's views, which charge clock energy at every edge; a
  compiled SRAM spends most of its energy per access, so they are an estimate.
* ``make views-check`` against release 1.5's build was not run: the partitions were laid out again
  in release 1.6, so their GDS and views differ from release 1.5's by design. Run against
  a1d1fd1's release build instead, it passed for both partitions (5 of 5 items equal): the
  partitions' GDS, abstracts and Liberty views are those of the first run.
