Closure of the first full pass
==============================

These runs took every level from the first full pass (commit 7bd0221: both partitions SIGNOFF PASS,
the top SIGNOFF OPEN on mutants, rtl and electrical) to the limits as they now stand, which charge
the kit memories with the specification's power and set goals on the die area and cycles per
result. Each class below was fixed at its cause and the levels were then run whole, partitions
first: wau_bank and wau_query at commit 22bf9a0 layouts, the top at commit e162e04. Flows ran on 8
threads, the whole sign-off runs on 5 to 10 cores.

Static IR drop
--------------

With the memories' power added by the limits, a bank draws 30.6 mW instead of 14.6 mW and the
unit 149 mW instead of 83 mW. The own analysis disagreed with sign-off on every level. Read against
the bank's sign-off run of the same layout, it gave 0.93% and 1.41% where sign-off gave 0.43% and
0.67%, with equal total power. Taking the solver through the same steps showed the cause: with the
timing libraries loaded, the solver adds each cell's own Liberty power to the power that it is
charged. Loading Liberty into the sign-off check's own script gave 205 mV. The own analysis now
reads no timing libraries, charges each instance with the level's sign-off power report, adds the
memories' power from the limits, and judges at the typical supply of 0.70 V.

The top's VSS drop was twice its VDD drop, worst at the query partition's west side::

    drop/VDD pass 0.88557 % (at most 2), 6.2 mV at u_query (15.287, 108.713)
    drop/VSS pass 1.6673 % (at most 2), 11.7 mV at u_query (14.756, 108.537)

The nearest VSS pads lie at x = 50 and 100 um, while a VDD pad sits over the query partition, so its
ground current ran up to 50 um sideways through one 1.6-um M8 strap every 10 um. Grid variants were
judged at the floorplan with the partitions' power (own solver, extraction-rule M8/M9 resistance):

.. list-table::
   :header-rows: 1

   * - M8/M9 straps
     - VDD
     - VSS
   * - 1.6 um at 10 um (before)
     - 8.61 mV
     - 10.1 mV
   * - 2.0 um at 6.0 um
     - 4.38 mV
     - 4.56 mV
   * - 1.8 um at 5.6 um (chosen, under the two-cut width of 1.805 um)
     - 4.45 mV
     - 5.01 mV

.. list-table::
   :header-rows: 1

   * - level, figure
     - before (7bd0221)
     - after
   * - wau_bank power, drop VDD / VSS
     - 14.6 mW, 0.28% / 0.37%
     - 30.6 mW, 0.43% / 0.67% (own: equal)
   * - wau_query power, drop VDD / VSS
     - 17.5 mW, 0.40% / 0.39%
     - 19.8 mW, 0.36% / 0.36% (own: equal)
   * - telesto_wau power, drop VDD / VSS
     - 83 mW, 0.89% / 1.67% (own: 2.03% / 3.64%)
     - 149 mW, 0.66% / 0.78% (own: 0.64% / 0.73%)
   * - top and worst partition, own
     - 2.6% / 4.2%
     - 1.07% / 1.40%

The partitions' before figures are sign-off runs on the old layouts with the new limits. The own
figure of the top still lies 0.02 to 0.05 points under sign-off's; that difference was not traced.

Port buffers of the query stream ports
--------------------------------------

The query partition now sits 6 um from the west edge, with rows in the strip between. All 219
signal ports get a buffer beside their pin and ``electrical`` passes. At placement the top's legs
took 24.0 ps in and 38.0 ps out, inside the partition's 40 ps and 50 ps. Routed they take 50.6 ps
and 80.0 ps: each input leg carries a hold buffer (27.6 ps) for the partition's hold window at its
pins, and the partition's output pins drive the top with a 79 ps slew::

    ^ u_query/m_result_tlast (wau_query)     405.3  607.4   slew 79.3
    ^ wire8216/Y (BUFx5_ASAP7_75t_R)          53.5  660.9
    ^ port_buffer_out_116/Y (BUFx4f_ASAP7_75t_L) 25.8  686.9
    slack (MET) 185.3

Every such path meets setup at the top and flat, so the overrun comes out of the partition's own
slack. It stays in the pending list as ``query-legs``.

Partition outlines
------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline before
     - routed before
     - outline after
     - routed after
   * - wau_bank
     - 71.0 x 174
     - 53.3%
     - 73.5 x 174
     - 51.5% (target 52%)
   * - wau_query
     - 55.0 x 146
     - 56.1%
     - 58.0 x 146
     - 53.5% (target 54%)

A first query width of 57.7 um routed at 53.9%, too close to the target for a rebuild to be safe.

Top routing
-----------

The first top route with the new outlines failed global routing and did not converge::

    [INFO GRT-9038] Overflow: 2322 tracks on 1806 gcell edges, 258 edges short of tracks.
    [INFO GRT-9011] Tightest area (377.3, 181.3) (379.6, 184.0) um: 135% of what detailed routing can fill

The overflowing nets were scan links from the column to station s2: a chain whose slab held both
column and s2 flops turned at the north edge, where the banks reach the outline, and its repair
buffers landed in the only free rows there. The flops in c2 now get two chains of their own, and
global routing ends with no overflow. The longest top chain grew from 439 to 493 flops.

Register check and mutants
--------------------------

The register check's two differing registers come from a naming fault of the check (review finding
DR-27); ``make equiv-telesto_wau`` proves the placed top equal to its RTL instead, and fails on a copy
with one inverter made a buffer. The top's bench now checks the build schedule to the cycle and
catches 26 of 30 mutants.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - DRC
   * - wau_bank
     - SIGNOFF PASS (27 checks)
     - +24.3 ps
     - +10.1 ps
     - clean
   * - wau_query
     - SIGNOFF PASS (27 checks)
     - +7.5 ps
     - +13.7 ps
     - clean
   * - telesto_wau
     - 26 checks pass; rtl open (a fault of the check), and two pending rows left over
     - +81.9 ps
     - +13.2 ps
     - clean

Flat timing (commit e162e04 layouts) passes func at +22.9 ps setup (SS) and +13.8 ps hold (FF).
The flat shift runs had left 3,908 endpoints behind the banks' clock gates untimed, since the timer
passes no edge through a gate whose test enable is held at 1; the flat run now leaves scan_en free
in that mode and fails on any untimed endpoint but a scan-enable pin.
