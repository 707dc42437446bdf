First synthesis and context sizing
==================================

Synthesis of each level from the complete RTL at the slow corner (SS), with the three Vt flavours,
registers kept one to one with the RTL and the partitions as black boxes at the top. Counts come from
``build/<level>/synth_counts.txt`` (``make synth-<level>``) at commit 6ac3108. The context sweep was
run on the query partition alone with the same libraries and a stand-in 889 ps constraint, before the
project's constraints existed.

Cells and flops
---------------

============= ======== ======= ============ ============ ===================================
level         cells    flops   plan cells   plan flops   chains (flops a chain)
============= ======== ======= ============ ============ ===================================
wau_bank      5,080    736     22,000       1,200        4 (184)
wau_query     24,627   4,974   20,000       4,000        12 (at most 415)
telesto_wau   9,219    3,578   12,000       3,000        8 core (at most 440), 1 pclk (60)
============= ======== ======= ============ ============ ===================================

The bank is far smaller than planned. Its 512 words sit in the four macros, and the logic is the 256-bit
write register, two 64-bit reducers and the response path. Its feedthroughs are wires in the RTL and only
gain buffers in the layout. The query partition is above its plan, mostly in the contexts, the combine
stage and the issue queues. The chain plan of 37 chains stands: every chain stays under 500 flops with
about a fifth to a third of headroom.

Contexts
--------

=========== ======== ======= ============================
contexts    cells    flops   workload cycles per result
=========== ======== ======= ============================
12          23,712   4,750   1.90
16          26,319   5,071   1.86
24          30,662   5,848   not run
=========== ======== ======= ============================

We set ``NUM_CONTEXTS`` to 12, the value in the accepted range that comes nearest the planned 20,000
cells. The workload figures are from the bench's ``test=workload`` run on the RTL of commit 078ca82.
At 12 contexts the contexts are busy 10.4 cycles in 12 on average and the bank queues, not the contexts,
hold the split back, so 12 still meets the 2.0 goal.
