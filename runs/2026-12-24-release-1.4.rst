===================================
Release 1.4: spare cells and ECO 1
===================================

Release 1.4 respins the base layers of every level. ECO 1 of release 1.3 is folded into the RTL
(commit 6ae3449), every level gains spare-cell clusters after global placement (7827b31), and the
top's corner ports are placed from a table of release 1.3's places (d5ae810). The release is
commit b2ceab1, tagged ``v1.4``.

Run
===

One ``make -j3 signoff`` from a clean clone of b2ceab1, beside no lock folder (the lock check is
not applicable there), took 1,983 s and exited 0. It rebuilt every level from the RTL to GDS, ran
each level's whole sign-off, then the scan shift simulations, the reset check, the measurements
and flat timing. ``signoff run --release`` on each level followed in the same checkout, each with
its own ``--out``, then ``make handoff``, ``make handoff-check``, ``make frame-check`` against the
release 1.3 build, ``make measure-bad``, ``make picture`` and ``make docs-figures`` (whose tables
are in ``doc/generated``).

::

    SIGNOFF PASS wau_bank: 27 passed (release run, 128 s)
    SIGNOFF PASS wau_query: 27 passed (release run, 348 s)
    SIGNOFF PASS telesto_wau: 29 passed (release run, 827 s)
    make handoff 66 s; make handoff-check 19 of 19 PASS, 45 s

::

    SIGNOFF PASS wau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS wau_query: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS telesto_wau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at every level against ``runs/signoff.csv``, whose rows were written by
``--record`` runs of the same files in the working tree (commit b2ceab1 records them). The flows
gave the same databases there and in the clean clone.

Spare cells
===========

Each cluster is two ``INVx1``, ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``, ``AO22x1``, ``XOR2xp5``,
``BUFx2``, ``SDFHx1`` and a ``TIELOx1``, on a grid whose cells have a half diagonal of at most 12
um (specification, Spare cells).

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - area (um²)
     - worst distance to a kind
   * - ``wau_bank``
     - 22
     - 198 and 22 ties
     - 22.5
     - 12.75 um (``ao22``)
   * - ``wau_query``
     - 32
     - 288 and 32 ties
     - 32.7
     - 12.14 um (``ao22``)
   * - ``telesto_wau``
     - 81
     - 729 and 81 ties
     - 82.7
     - 13.22 um (``buf``)

The first cluster used ``x1`` sizes of the NAND, NOR, AOI and XOR (1.17 um² a cluster). The query
partition then filled 54.04% of its outline, which rounds to the 54% target but leaves nothing for
a later change. The flow's power recovery after global routing, which would have given back area,
stops on a report that asks for one of the two corners (STA-0103 in the stock helper), so the
smaller sizes were taken instead (1.02 um² a cluster), and the query partition came to 53.8%.

Three things in the flow met the spares. The register tree's leaf search after the tree took the
spare flops' tie nets for clock leaves and stopped on the tie cell, which has no input; it now
skips nets that a tie drives. The floorplan check and the scan shift check counted the spare
flops as flops off the chains; both now leave them out by name, and the scan check fails if one
is on a chain. No sign-off check reported a spare.

``make measure-bad`` showed the spare measure failing on the bank's DEF with cluster c2 taken out
(17.18 um from an inverter, 131 cells beyond 15 um, in the release checkout), with one spare input off its tie and with
one spare output on a net.

Frame
=====

With write data bit 3 now read, the pin placer put 32 of the top's corner ports (``apb_pwdata`` and its
neighbours) one slot away from release 1.3's, because its choice inside a band follows the netlist. The top's corner ports are
now placed from a table generated from release 1.3's routed top (``scripts/pin_places.py``), each
with its exact box. ``make frame-check`` in the release checkout, against the release 1.3 build
(the ECO's top for the unit):

::

    PASS frame wau_bank: 4 of 4 items unchanged      (outline, 1,560 pins and their order, abstract)
    PASS frame wau_query: 4 of 4 items unchanged     (outline, 478 pins and their order, abstract)
    PASS frame telesto_wau: 4 of 4 items unchanged   (outline, 332 pins and their order,
                                                      5 partition places, 2,666 rows)

The top's pins are FIXED in the DEF where release 1.3 had 104 FIXED and the rest PLACED; the places
and boxes are the same. The check failed as it must when given the bank's abstract in place of
the query partition's, and when given a DEF of the other partition.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup bank / query / top
     - +24.3 / +8.5 / +29.6 ps
     - +21.3 / +16.5 / +67.2 ps
   * - hold bank / query / top
     - +10.1 / +5.6 / +11.6 ps
     - +10.3 / +9.1 / +13.3 ps
   * - flat timing func SS setup / FF hold
     - +22.9 / +11.4 ps
     - +21.4 / +14.0 ps
   * - utilization bank / query
     - 51.5% / 53.6%
     - 51.6% / 53.8%
   * - power bank / query / unit
     - 30.7 / 19.9 / 149.5 mW
     - 30.6 / 19.6 / 149.0 mW
   * - IR drop bank, query, top (VDD / VSS)
     - 0.43 / 0.67%, 0.36 / 0.36%, 0.66 / 0.79%
     - 0.35 / 0.32%, 0.36 / 0.36%, 0.66 / 0.78%
   * - query stream legs in / out
     - 30.8 / 26.2 ps
     - 29.7 / 30.0 ps
   * - routed cells bank / query / top
     - 7,553 / 28,032 / 17,372
     - 7,780 / 28,301 / 18,253

The top's worst setup path was the leg from ``m_result_tready`` to the query partition's pin in
release 1.3, where ECO 1 had hung its stall detector. Laid out with the rest, that leg is no
longer the worst, and the worst path is now the ``s_frame_tlast`` leg at +67.2 ps. The worst hold
path is a scan link into the gather. The partitions moved by a few picoseconds with the placement
that the spares disturbed. The unit's power fell by 0.5 mW, which was not traced further.

Own checks
==========

Scan shift 4, 12 and 37 of 37 chains; reset check 20,536 of 20,536; flat timing in both modes at
SS and FF (func +21.4 ps setup, +14.0 ps hold; shift +6,549.9 ps and +14.0 ps); query legs 29.7 /
30.0 ps against 40 / 50 ps; channels 9.0 to 12.0 um; network tracks all 2,396 covered and
untouched; SLVT 15.3%, 9.0% and 5.5%; IR drop together 1.00% / 1.09% against 3%; spares as above.

Not rerun: nothing was reused from an earlier build; every stage ran in the clean checkout.
Listed weaknesses: the start-condition mutant of the write-data holding register survives (design
review, Mutant survivors); the spare flops stand on no chain, so scan does not test them until an
ECO uses one.
