Release bars, first run
=======================

``signoff run --release`` was run once on each level, on the closure layouts (partitions at commit
22bf9a0, the top at commit e162e04, with the testbench of commit 29c11fe), each with its own
``--out``. A release run applies the release bars, fails on any open item and does not count an
``[[extra_bench]]``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what it holds open
   * - wau_bank
     - FAIL, 26 checks pass
     - coverage: branches 84.4% (27 of 32, bar 90%), the request queue's wait branches; mutants: 25 of
       30 (bar 85%) and control 10 of 20 (bar 70%)
   * - wau_query
     - PASS, 28 checks
     -
   * - telesto_wau
     - FAIL, 28 checks pass
     - rtl (the pending fault of the register check, which a release run does not accept); levels,
       because the bank's release run failed

The bank's shortfall is the request queue (review finding DR-29). Its own testbench, which fills
the queue by meeting reads with build writes, is what passes the bank's ordinary sign-off, and a
release run does not count it. The unit's bench reaches the bank through the unit's ports, where the
queue always stays empty, so no legal input at the unit can raise those figures. Of the 15
survivors (mutants.csv of the run), 9 sit in the queue's push, pop, issue and head logic, 5 in the
reducers' clock-gate reset terms and 1 in the reset of the bank's read valid. These bars stay open.

::

    FAIL  coverage     2 of 3 items passed
        fail branches: 84.375 % (at least 90), 27 of 32 covered; not rtl/bank/wau_bank_queue.sv:43
        (cond_then), rtl/bank/wau_bank_queue.sv:44 (cond_then), rtl/bank/wau_bank_queue.sv:51 (if),
        rtl/bank/wau_bank_queue.sv:63 (if) and 1 more
    FAIL  mutants      0 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
        fail control: 50 % (at least 70), 10 of 20 caught
