Partition placement at 889 ps
=============================

Both partitions were taken through floorplan, scan swap, timing-driven global placement, chain
stitching, repair and detailed placement (``make place-<level>``, 4 threads), and timed at the slow
corner (SS) with 5% derates on cells and nets, 10% on the kit macros, 27 ps setup uncertainty and ideal
clocks (``build/<level>/reports/placed_timing.rpt``).

First outlines
--------------

The first run used the plan's outlines (bank 91 x 174 um, query 34 x 146 um). Timing met (bank +42.7 ps,
query +33.3 ps), but the outlines did not suit the logic. The bank filled 40% of its outline with cells,
taps and macros and the query partition 88%, where the targets are 52% and 54%. The query partition
would not have routed.

Outlines from the placed areas
------------------------------

We sized each partition from its placed area (cells, taps and macros) at its target utilization, keeping
the bank's height, which the two stacked 84 um macros fix.

=========== ==================== ============== ============ ========== ======= =======
level       cells, taps, macros  outline (um)   utilization  cells      WNS     TNS
=========== ==================== ============== ============ ========== ======= =======
wau_bank    6,396 um2            71 x 174       51.8%        6,940      +37.0   0
wau_query   4,334 um2            55 x 146       54.1%        27,623     +43.6   0
=========== ==================== ============== ============ ========== ======= =======

Figures from commit 6ac3108. The worst bank paths are the build reducer's second 64-bit stage into the
aggregate register, the SRAM output into the first read-reduce level (the macro pin with its 10% derate)
and the 256-bit write-bus feedthrough (wire, 151 ps allowed pin to pin). The worst query paths are the
frame split's stage 1 to stage 2, the request register to the ``rq_addr`` pins and the combine stage's
subtract into the context value. None needs an RTL change at this stage. Clock trees, hold and routing
were not run here.
