Unit top routing and whole sign-off
===================================

The top was routed with the partitions as hard blocks from their routed views (``make
final-telesto_wau``, 8 threads, about 70 s of tool time) and run through the whole sign-off
(``make signoff-telesto_wau``, about 20 minutes, most of it the DRC deck), at commit 098dca4.

Routing
-------

Global routing first failed for four reasons. The partitions' abstracts reached 23 nm below their
south edges and blocked every south-edge pin; the obstructions are now clipped to the outline. The
query partition and bank 3 sat on the die edge, so their outer pins had no access; the query
partition now keeps 1 um from the west edge and bank 3 ends 9 um short of the east edge. Bank 3's
390 tied east inputs crowded a 1.7 um strip; their tie cells now sit in the 9 um east strip beside
their pins. And bank 0's west edge was over capacity, because the station s0 fence covered the whole
column and pushed the gather's cells into the south channel under the banks.

.. list-table::
   :header-rows: 1

   * - s0 fence
     - top cells in south channel / column
     - global route
   * - whole column
     - 9,649 / 975
     - 41,815 overflow, 3.9% of the die over capacity, peak 308%
   * - 6 um strip along c0
     - 732 / 9,422
     - 103 overflow, peak 106%
   * - 6 um strip, final run
     - n/a
     - no overflow

The scan ports to bank 3 run about 400 um as plain wires and missed by 17 ps at global route with
half a period outside the unit; their budget is now 40% of the period.

Sign-off
--------

The first whole run failed to read the routed netlist, because the scan-enable tree's cells and nets
shared names; the nets now take a suffix. A V7 enclosure rule failed at the trimmed ends of the M7
straps, which are now 64 nm longer. The feed points of the IR drop check were off the M9 straps and
were moved onto them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict, run 4 (commit 098dca4)
     - OPEN: 24 checks pass, 6 open
   * - verdict, final run (commit 6ab4323)
     - OPEN: 26 checks pass, 3 open (mutants, rtl, electrical)
   * - setup slack, SS / TT / FF
     - +90.1 / +206.2 / +266.6 ps
   * - hold slack, SS / TT / FF
     - +30.7 / +18.7 / +11.0 ps
   * - shift mode setup slack, SS
     - +6.55 ns
   * - placed cells, cell area
     - 17,304, 2,501 um2
   * - router violations, DRC, LVS
     - 0, clean, clean
   * - clock latency, skew
     - 371 ps, 26 ps
   * - power (workload), IR drop
     - 82.9 mW, 1.67% (limit 2%)

Open after this run: the query partition's stream ports at the top meet its pins with no buffer, two
registers differ from the RTL in the register check while the routed netlist equals the synthesized
one, the presetn crossings of the APB slave's registers (named since, and passing), the mutant score
(25 of 30), the partitions' own runs on the same RTL, and the record.

The final run followed the partitions' own runs on the frozen RTL (both SIGNOFF PASS) and recorded
its figures in ``runs/signoff.csv``. The presetn crossings of the APB slave's registers are named
since run 4, and crossings and levels pass. The figures of the final run equal run 4's.
