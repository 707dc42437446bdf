Workload throughput and the frame split
=======================================

The first complete query RTL gave 8,459 cycles for the 4,096 results of the 100-row sliding SUM (2.065
cycles per result, goal 2.0), in the RTL author's bring-up harness and then in the bench's
``test=workload`` run (8,457).

Diagnosis
---------

The split read every boundary group at its own level, also when the frame covered the group whole. That
costs 5.89 reads a frame on this workload, 2.94 reads a cycle of the four banks at one result per 2
cycles. The probe in the harness showed the contexts not full (10.4 of 16 busy on average) and the split
stalled on full bank queues in 3,457 of 8,459 cycles. Deeper queues helped a little (12 entries 1.99,
16 entries 1.955).

Fix
---

A boundary group that the frame covers whole is now taken as one lane of its parent, as the planned
figure of 5.0 reads a frame assumed. Each level's span is still one add and one shift from the frame,
so stage 1 of the split kept its depth. The model's ``decompose()`` follows the same rule.

======================== =============== ==================
RTL                      reads a frame   cycles per result
======================== =============== ==================
first split, 16 contexts 5.89            2.065
new split, 16 contexts   5.02            1.86
new split, 12 contexts   5.02            1.90
======================== =============== ==================

The last row is the bench's figure (``FIGURE workload_cycles 7779``, ``workload_results 4096``) at commit
078ca82. The frame with nine reads in bank 1 (1,365 to 3,412 of 4,096 rows) keeps all nine under the new
rule, so the split's pending stage is still needed.
