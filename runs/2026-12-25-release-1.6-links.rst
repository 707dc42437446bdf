============================================================================
Release 1.6, third run: the query partition's scan links at their own margin
============================================================================

Release 1.6 is commit bb31c0d. The second run, of commit a064b32 (record
``runs/2026-12-25-release-1.6.rst``), signed off every level with the query partition's
utilization at 54.9% against its 54% band as the one listed miss. That record found where the
partition's hold buffers stand: of 2,293, 1,261 drove a scan flop's SI pin and 616 another hold
buffer, because one 20 ps margin served every path, the chains' short links included. This run
gives the links a margin of their own.

What changed since a064b32
==========================

* ``SCAN_LINK_HOLD_MARGIN`` (query partition: 6 ps). The hooks after the clock tree and after
  global routing run the level's main repair with the links left out by a hold-only false path
  (``flow/common/scan_links.tcl``), then repair the links alone at their margin. The paths from
  ``scan_in`` keep the main margin. The exception lives only inside those two steps: the
  constraints that the flow writes after global routing (``5_1_grt.sdc``, ``6_final.sdc``) carry
  none, nor do the partition's views or sign-off, which times every link in both modes
  (specification, Scan).
* The bank and the top are not given the setting; the bank's layout is unchanged (its final DEF
  equals a064b32's), and the top was laid out again on the query partition's new views.

Choosing the margin
===================

Each margin was run through the query flow in a build folder of its own and timed by the
sign-off's timing group alone (``signoff run --only timing``, each with its own ``--out``). The
main hold margin and the east inputs' minimum delay are release 1.6's (20 ps and -5 ps) except
where named.

.. list-table::
   :header-rows: 1

   * - link margin
     - cells
     - utilization
     - setup (SS)
     - hold (worst corner)
   * - none (a064b32)
     - 4,318.5 um²
     - 54.9%
     - +10.3 ps
     - +5.2 ps
   * - 6 ps (taken)
     - 4,253.6 um²
     - 54.1%
     - +12.5 ps
     - +7.2 ps
   * - 8 ps
     - 4,246.6 um²
     - 54.0%
     - +4.3 ps
     - +5.8 ps
   * - 10 ps
     - 4,257.5 um²
     - 54.1%
     - +13.0 ps
     - +5.1 ps
   * - 10 ps, main margin 15 ps, east inputs -10 ps
     - 4,258.5 um²
     - 54.1%
     - +9.0 ps
     - +1.1 ps
   * - 12 ps
     - 4,259.1 um²
     - 54.1%
     - +12.6 ps
     - +5.7 ps

The link margin took 59 to 72 um² of cells off, and the spread between margins (up to 13 um²) is
of the size of the changes from one layout to the next, so the figures do not order the margins.
Only 8 ps reached 54.0%, and there the response lanes' setup fell to +4.3 ps, under the +10 ps
that the release keeps. 6 ps gives the best setup and hold of the runs and stays 0.1 point, some
4 um² of cells, over the band: the listed miss stands at 54.1%.

Power: the query partition draws 13.36 mW against 13.32 mW at a064b32 (``scripts/power_breakdown.py``
on the two runs' ``power/instances.tsv``): the hold buffers' share fell from 0.191 to 0.169 mW, and
the registers' rose from 4.355 to 4.399 mW, the partition having been placed again.

Run
===

Before the clean run, the query partition's and then the top's whole sign-off with ``--record``
on a build of the same files wrote their rows of ``runs/signoff.csv``. One ``make -j3 signoff``
from a clean clone of bb31c0d, beside no lock folder, rebuilt every level from the RTL to GDS,
ran each level's whole sign-off and then the project's own checks. ``signoff run --release`` on
each level, ``make handoff``, ``make handoff-check``, ``make frame-check`` against release 1.5's
build, ``make docs-figures`` and ``make gate-activity-LEVEL`` followed in the same checkout, one
at a time.

Results
=======

::

    make -j3 signoff: exit 0 after 2,036 s
    SIGNOFF PASS wau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wau_query: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS telesto_wau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan shift: 4 passed, 0 failed (wau_bank); 12 passed (wau_query); 37 passed (telesto_wau)
    xcheck: 20536 passed, 0 failed
    PASS strobes build/telesto_wau/synth.v and final.v: 8 named nets, each on a pin
    PASS utilization wau_bank: 51.3% against 52%
    FAIL utilization wau_query: 54.1% against 54%  (utilization-wau_query: a listed miss)
    PASS memory clocks wau_bank and wau_query, slow and fast (query +16 ps at the slow corner)
    PASS spares: wau_bank 12.63 um, wau_query 11.89 um, telesto_wau 909 spares in 93 clusters
         (worst 12.24 um); 867 left after a draw of ECO 2's size near the APB slave (worst 13.09 um)
    PASS ir drop: wau_bank 0.386% / 0.311%, wau_query 0.193% / 0.213%, top 0.444% / 0.496%,
         together 0.830% / 0.807%
    PASS query legs in 24.6 ps, out 30.0 ps
    PASS flat timing, func and shift, slow and fast: func SS setup +33.2 / hold +23.3 ps,
         shift SS hold +23.3 ps, func FF setup +271.5 ps, func FF hold +7.5 ps, shift FF hold +7.1 ps

The clean run's final DEFs of all three levels are byte for byte those of the build on which the
``--record`` runs were made, and its sign-off figures equal ``runs/signoff.csv``.

The release runs and the follow-up steps ran in the same checkout, one at a time:

::

    SIGNOFF PASS wau_bank: 27 passed (release run, 153 s)
    SIGNOFF PASS wau_query: 27 passed (release run, 400 s)
    SIGNOFF PASS telesto_wau: 29 passed (release run, 906 s)
    make handoff: exit 0 after 66 s; 19 PASS lines, one for the unit's LEF and one for each level,
         mode and corner: the written SDC gives every endpoint the project constraints' slack
         (largest change 0.00 ps)
    make handoff-check: exit 0, the same 19 PASS lines
    make frame-check against release 1.5's build: PASS wau_bank, wau_query and telesto_wau, 4 of 4
         items unchanged each (outline, pins and pin order, abstract or partition places and rows)
    make docs-figures: exit 0 after 377 s, every figure found; doc/generated now names this run
    make gate-activity-LEVEL: exit 0 on each level; 384 flops behind 4 gates at 23.2% (bank),
         2,771 behind 79 at 14.8% (query), 1,762 behind 26 at 4.4% (top), as at a1d1fd1

Sign-off figures (``make signoff``, whole runs):

.. list-table::
   :header-rows: 1

   * - figure
     - wau_bank
     - wau_query at a064b32
     - wau_query at bb31c0d
     - telesto_wau at a064b32
     - telesto_wau at bb31c0d
   * - setup slack (SS)
     - +24.1 ps
     - +10.3 ps
     - +12.5 ps
     - +35.7 ps
     - +63.6 ps
   * - hold slack (worst corner)
     - +11.9 ps
     - +5.2 ps
     - +7.2 ps
     - +13.6 ps
     - +12.8 ps (``s_row_tdata[5]``, FF)
   * - power, workload
     - 21.35 mW
     - 13.32 mW
     - 13.36 mW
     - 103.72 mW (unit)
     - 103.90 mW (unit)
   * - cells, routed (``placed_cells``)
     - 7,302
     - 29,002
     - 28,148
     - 16,519
     - 16,622

In flat timing the query partition's links are the worst hold paths of the functional mode at the
fast corner (``u_combine.pair_valid_q[1]`` to ``u_combine.pair_context_q[0]/SI``, +7.5 ps in both
modes); in the shift mode the row stream's input into the ingest comes first (+7.1 ps).

Failed or unchecked
===================

* Listed in ``signoff/pending`` with figure and cause: the query partition's utilization, 54.1%
  against its 54% band.
* The link margin's runs were judged by the sign-off's timing group alone; only the 6 ps layout
  had a whole sign-off.
* The memory clock savings hold for the kit's views, which charge clock energy at every edge; a
  compiled SRAM spends most of its energy per access, so they are an estimate.
* ``make views-check`` against release 1.5's build was not run: the partitions were laid out again
  in release 1.6, so their GDS and views differ from release 1.5's by design.
