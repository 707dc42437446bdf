=======================================================
Release 1.6: power recovery, with ECO 2 in the RTL
=======================================================

Release 1.6 lays out every level again. ECO 2 (STATUS bit 4, ID 0x5741_5503) is now part of the
RTL, the top carries control spare clusters over its control logic, every memory clock has a
clock gate of its own, and register groups that load in few cycles sit behind clock gates where
the RTL has a load enable. The unit draws 103.7 mW on the workload run, against 149.0 mW at
release 1.5 and the goal of 115 mW. The release is commit a1d1fd1.

Run
===

One ``make -j3 signoff`` from a clean clone of a1d1fd1, beside no lock folder, rebuilt every level
from the RTL to GDS, ran each level's whole sign-off and then the project's own checks (scan
shift through every chain, the reset check, the strobe check, the measurements and flat timing).
``signoff run --release`` on each level followed in the same checkout, each with its own
``--out``. The verdict lines, durations and the outcome of each step are in `Results`_ below.

Before that run, a whole sign-off of each level with ``--record`` on a build of the same files
wrote ``runs/signoff.csv``; the clean run's bank and query layouts were compared with that build
and their final DEFs are byte for byte the same.

The power figures
=================

Power is the sign-off's figure on the workload run at the typical corner (``power_mw``); the
unit counts each partition copy at its own run's power. The table splits each level's
``power/instances.tsv`` with ``scripts/power_breakdown.py``; release 1.5's columns come from its
release run (record of release 1.5), release 1.6's from the ``--record`` runs named above. The
specification's fixed memory power (4 mW a ``fakeram_256x128``, 2 mW for the register file) is in
both.

.. list-table::
   :header-rows: 1

   * - mW
     - bank 1.5
     - bank 1.6
     - query 1.5
     - query 1.6
     - top's cells 1.5
     - top's cells 1.6
   * - memories, fixed by the specification
     - 16.00
     - 16.00
     - 2.00
     - 2.00
     - 0
     - 0
   * - memories, the views' clock and access energy
     - 12.72
     - 3.43
     - 6.21
     - 2.19
     - 0
     - 0
   * - memory clock gates
     - 0
     - 0.02
     - 0
     - 0.02
     - 0
     - 0
   * - clock tree and register clock gates
     - 0.38
     - 0.37
     - 2.42
     - 2.08
     - 1.66
     - 1.39
   * - registers
     - 0.74
     - 0.75
     - 6.34
     - 4.36
     - 3.69
     - 2.75
   * - hold, port and repair buffers
     - 0.48
     - 0.47
     - 0.80
     - 0.84
     - 1.27
     - 0.62
   * - other logic
     - 0.32
     - 0.32
     - 1.87
     - 1.85
     - 0.21
     - 0.23
   * - total
     - 30.64
     - 21.35
     - 19.62
     - 13.32
     - 6.83
     - 4.99

The unit is 4 x 21.35 + 13.32 + 4.99 = 103.71 mW (sign-off ``power_mw`` of the top), 45.3 mW
below release 1.5.

Savings by measure
------------------

.. list-table::
   :header-rows: 1

   * - measure
     - expected
     - measured on the routed levels
   * - memory clock gates
     - 9.3 mW a bank, 4.1 mW in the query partition, 41.4 mW for the unit
     - 9.30 mW a bank, 4.02 mW in the query partition, 41.2 mW for the unit
   * - register clock gates in the query partition (issue queue and record entries, frame split)
     - about 2.5 mW
     - 2.3 mW (registers 1.98, clock tree 0.34); ``u_issue`` 2.55 to 1.06 mW, ``u_split`` 0.88 to
       0.41 mW
   * - register clock gates at the top (ingest leaf lanes and tags, gather write bus)
     - about 1.5 mW
     - 1.2 mW (registers 0.94, clock tree 0.27); ``u_ingest`` 0.92 to 0.28 mW, ``u_gather`` 1.38
       to 1.09 mW
   * - no repair after global routing at the top (a routing fix, not a power measure)
     - none
     - repair buffers 1.12 to 0.50 mW

The register gates were judged one group at a time with ``--only power`` on routed layouts before
this release (query partition 19.63 to 17.34 mW, top's cells 6.83 to 5.48 mW, on layouts without
the memory gates). Three groups were left out there because every layout with them missed a
timing margin: the issue's request register, the frame split's input and holding registers and
one gate for each issue record entry (replaced by one gate for each pair). The bank's read queue
gates (0.04 mW a bank) were taken out again in this release: with them the top's repair after
global routing overflowed the south strip.

Gating duties
-------------

``make gate-activity-LEVEL`` on the workload (the bank's own workload run, the unit's for the query
partition and the top); release 1.5's figures on its routed netlists, release 1.6's on the release
build. An enable duty counts the reset cycles, in which every gate is held open.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.5: flops behind gates, gates, mean enable duty
     - release 1.6
     - memory clock gates, enable duty
   * - ``wau_bank``
     - 384, 4, 23.2%
     - 384, 4, 23.2%
     - 4: 15.0% (pair 0), 31.4% (pair 1)
   * - ``wau_query``
     - 900, 12, 15.6%
     - 2,771, 79, 14.8%
     - 2: 33.6% each (read and write)
   * - ``telesto_wau``
     - 960, 15, 1.7%
     - 1,762, 26, 4.4%
     - none

Timing and IR drop
==================

.. list-table::
   :header-rows: 1

   * - sign-off
     - bank 1.5
     - bank 1.6
     - query 1.5
     - query 1.6
     - top 1.5
     - top 1.6
   * - setup slack (SS)
     - +21.3 ps
     - +24.1 ps
     - +16.5 ps
     - +10.3 ps
     - +67.2 ps
     - +35.1 ps
   * - hold slack (worst corner)
     - +10.3 ps
     - +11.9 ps
     - +9.1 ps
     - +5.2 ps
     - +13.3 ps
     - +2.0 ps
   * - static IR drop
     - 0.35%
     - 0.39%
     - 0.36%
     - 0.21%
     - 0.78%
     - 0.53%

Memory clocks (``make measure-memory-clocks-LEVEL``, slow corner): the bank's memory clocks arrive
-4 to +13 ps from the registers' median (release 1.5, ungated: +8 to +25 ps), the query
partition's +15 ps (release 1.5: +10 ps; the flow's estimate at the tap was -8 ps). Every gate's
enable has at least 99 ps of setup at the slow corner, and each test enable comes from
``scan_en``.

What it took
============

The memory gates first hung where a register's clock would, on the leaf's parent net. The gate and
its wire took some 50 ps more than a tree buffer, and the memory clocks arrived 30 to 57 ps after
the registers'. Tapping one level higher for all of them overshot to -57 ps on the lower pair and
slowed the tree's upper net, which cost 19 ps of hold at the bank's inputs. The flow now times both
taps for each gate through a buffer of its own and keeps the nearer one. ICGx1 drove the memory
clock pin in 225 ps at the slow corner, so the memory gates take ICGx8DC.

The query partition's response lanes and control inputs have the narrowest window between setup
and hold of the unit, and the sign-off extraction put them up to 10 ps away from the flow's
estimate, on either side from one layout to the next. With repair margins of 15 ps (setup) and 20
ps (hold), and the east inputs' minimum delay at -5 ps in implementation runs alone, the partition
signs off at +10.3 and +5.2 ps. The hold buffers that this takes raise the routed utilization to
54.9% against the 54% band, a listed miss.

The top's route failed twice after the repair that follows global routing: the nets between the
west half and s2 or the east banks cross x = 209.8 um in the south strip, which holds 398
horizontal tracks, and the repair's buffers split them until 594 crossed it. A whole second global
route left one track over. The top now skips that repair and repairs hold after the clock tree at
25 ps; it routes with one track of overflow left for detailed routing, and signs off at +35.1 ps
setup and +2.0 ps hold, a listed miss against +5 ps.

Results
=======

::

    make -j3 signoff: exit 0 after 2,183 s
    SIGNOFF PASS wau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wau_query: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS telesto_wau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan shift: 4 passed, 0 failed (wau_bank); 12 passed (wau_query); 37 passed (telesto_wau)
    xcheck: 20536 passed, 0 failed
    PASS strobes build/telesto_wau/synth.v and final.v: 8 named nets, each on a pin
    FAIL utilization wau_query: 54.9% against 54%  (utilization-wau_query: a listed miss)
    PASS memory clocks wau_bank and wau_query, slow and fast
    PASS spares telesto_wau: 909 spares in 93 clusters (worst 12.32 um); 867 left after a draw of
         ECO 2's size near the APB slave (worst 13.18 um)
    PASS ir drop: wau_bank 0.386% / 0.311%, wau_query 0.194% / 0.214%, top 0.444% / 0.494%,
         together 0.830% / 0.805%
    PASS query legs in 24.7 ps, out 30.0 ps
    flat timing: func SS setup +33.2 / hold +11.0 ps, shift SS hold +12.0 ps, func FF setup
         +257.9 ps; FAIL func FF hold -0.0 ps and shift FF hold -0.8 ps (flat-timing-hold: a listed miss)

The release runs followed in the same checkout, one at a time:

::

    SIGNOFF PASS wau_bank: 27 passed (release run, 168 s)
    SIGNOFF PASS wau_query: 27 passed (release run, 488 s)
    SIGNOFF PASS telesto_wau: 29 passed (release run, 937 s)

When this record was written ``make handoff``, ``make handoff-check``, ``make frame-check`` against release 1.5's
build and ``make docs-figures`` had not run yet; ``doc/generated`` is release 1.5's. The figures of
the sign-off runs in ``make signoff`` equal those of the ``--record`` runs in ``runs/signoff.csv``.

Failed or unchecked
===================

* Listed in ``signoff/pending`` with figure and cause: the query partition's utilization (54.9%
  against 54%), the top's hold margin (+2.0 ps against +5 ps) and flat timing's functional hold
  at the fast corner (-0.0 ps); the flat path was not traced.
* The memory clock savings hold for the kit's views, which charge clock energy at every edge; a
  compiled SRAM spends most of its energy per access, so they are an estimate.
* The register gates' savings of single groups were measured on layouts without the memory gates.
