First whole sign-off of the partitions
======================================

Both partitions were taken through clock tree, routing, fill and GDS (``make final-<level>``, 4
threads, about a minute each) and through the whole sign-off run (``signoff run
signoff/<level>.toml``), on the RTL and flow of commit 63672f1.

First runs
----------

The first runs passed every layout, timing and deck check, but every gate-level simulation failed at
the first clock edge from the random and all-ones start states. An assertion in the ingest judged
registers that the synchronous reset pipeline had not reached yet. Each local reset register now clears
asynchronously and releases on the clock (commit 5c9194a), so a reset reaches every register before the
first edge. The reset still takes the same number of edges to release. The bank's gate-level runs then
passed from every start.

Second runs
-----------

================================ ===================== =====================
figure                           wau_bank              wau_query
================================ ===================== =====================
verdict                          FAIL                  OPEN
setup slack, SS / TT / FF (ps)   +10.4 / +72 / +99     +12.7 / +72 / +102
hold slack, SS / TT / FF (ps)    +20.0 / +17 / +12.7   +36.8 / +22 / +10.9
shift mode setup slack, SS (ns)  +1.87                 +3.86
placed cells                     7,438                 27,575
cell area (um2)                  916                   4,160
clock latency / skew (ps)        169 / 9.9             197 / 28.4
router violations, DRC           0, 0                  0, 0
power (mW, workload)             14.6                  17.5
static IR drop                   0.38%                 0.39%
lines / branches covered         92.0% / 84.4%         100% / 100%
mutants caught (all / control)   83.3% / 50%           96.7% / 65%
================================ ===================== =====================

The bank's verdict is FAIL only because its pending row for gate-level simulation had nothing left to
cover; the row was removed. What stays open: the bank's branch coverage and mutants (the request
queue's wait path, which the top's testbench never reaches, and the clock gates' reset term), the
query partition's control mutants, one port of the query partition with no buffer after repair (fixed
afterwards by putting the port buffers back after the post-tree repair), and the record of the figures.
Power and IR drop rest on the macros' typical-only views and are estimates.
