Register check: the gather's tag valid line declared packed
==========================================================

The top's sign-off register check (rtl, registers) failed 2 of 3,568 registers in every run up to
release 1.1: ``u_gather.arr_valid_q`` and ``bank0_wr_valid`` were reported with next states that
differ from the RTL, although equivalence proves the netlist equal to it (review finding DR-27).
The check pairs the netlist's flops with the RTL's bits by name and read the one-bit unpacked array
``tag_valid_q [TAG_DELAY+1]`` of the gather as a packed vector with its bits reversed. Element 0 of
that array is a continuous assignment from the write valid and elements 1 to 7 are registers, so the
netlist's element 6 met the RTL's element 0. The top's other one-bit unpacked array
(``partial_valid_q [5][3]``) and the query partition's (``fifo_last [3]``) have a register in every
element, and the check pairs them correctly.

Commit 09d7ecd declares the array packed, ``logic [TAG_DELAY:0] tag_valid_q``. Indexing is
unchanged, so the change is one of form. Synthesis of the recoded top wrote a netlist equal byte
for byte to release 1.1's (``cmp`` of the two ``synth.v``), so every later stage kept its stamp and
the layout is release 1.1's.

.. list-table::
   :header-rows: 1

   * - run
     - register check
   * - release 1.1 (commit 4132f6a), whole sign-off
     - FAIL registers, 2 of 3,568 (pending row ``telesto_wau:rtl:registers``)
   * - signoff 1.6d again on the release 1.1 layout
     - the same two registers
   * - recoded RTL, same netlist and layout, ``signoff run --only rtl``
     - PASS rtl, 6 of 6 items

::

    PASS  rtl          6 of 6 items passed, 31 s
            note: nothing fails under the pending row telesto_wau:rtl:registers in signoff 1.6d: remove the row if its fault is mended

The row is removed from ``signoff/pending``, which is now empty. The release 1.2 run confirms the
check on the whole top (record ``runs/2026-12-23-release-1.2.rst``).
