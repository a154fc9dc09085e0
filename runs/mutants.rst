.. ============================================================================
.. mutants.rst : surviving mutants of the design check
.. ============================================================================

==============================
Surviving mutants, both levels
==============================

1 Check and result
==================

The design check of the sign-off command plants one fault at a time in the
RTL and repeats the twelve testbench runs on it. At each level it draws 30
mutants over all modules and 20 more in control logic, and a mutant is caught
when a run fails or hangs. The slice is tested where it stands in the top's
testbench, so a slice mutant is caught only when it shows at the top's ports.
On the RTL of commit c614cdc five mutants survive, two at the top and three in
the slice, and both levels pass their bars.

Each survivor was reproduced in a copy of the RTL outside the repository and
taken through all twelve runs. A monitor bound into that copy recorded the
ports of the top and of every slice at every ``clk`` edge, and the traces were
compared with those of the unchanged RTL. Every run passed on every copy, as
in the check. Where a mutant left every port unchanged, a miter of the
mutated module against the original was also proved by k-induction
(SymbiYosys, with the clock gates written as enables). The survivors are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 7 22 34 30

   * - Level
     - Mutant
     - Mutated line
     - Effect at the ports
     - Test or reason
   * - top
     - 4
     - ``vmem_broadcast_register.sv:49``, the load enable of slot 6 stuck
       at 1
     - None. The slot's fields reload in every cycle, but the launch
       register that feeds them changes only at a launch of that slot or in
       reset. The ``bc_`` fields therefore differ only while every
       ``bc_valid`` of the slot is low, and each slice reads its slot
       registers only under their arrive bits. The traces of the top and of
       every slice are identical in all twelve runs.
     - Not observable. The enable saves power only. The miter proves that
       the fields of every slot agree whenever one of its ``bc_valid`` bits
       is set, with all inputs free.
   * - top
     - 5
     - ``vmem_merge.sv:38``, the merge of port 0 toggles its priority in
       every cycle, not only when both halves hold a word
     - The first word taken when both half crossbars hold a word for port 0
       can be the other one. Port 0 then releases some loads one cycle
       earlier or later, with the same data in the same order. Six of the
       twelve runs show such shifts (4 to 36 releases each), and
       ``req<p>_ready``, the other ports and the AHB-Lite responses are
       unchanged.
     - Not caught, because the Denbigh-VMEM Interface Specification leaves
       this timing free. Both halves hold a word for one port only after a
       bank conflict, and the order in which a port's words reach its return
       buffer is free (section 7). The bound of section 4.2 after a conflict
       runs from the word's arrival at the return buffer, which the ports
       do not show. A test that pinned the release cycle would also reject
       a merge that meets the interface.
   * - slice
     - 4
     - ``vmem_slice.sv:361``, bit 5 set in the reset value of ``reg_rdata``
     - ``reg_rdata`` holds 0x20 from reset until the slice's first counter
       access, always with ``reg_rvalid`` low. The top ORs each slice's
       read data only under its ``reg_rvalid``, so ``hrdata`` and every
       other top port are unchanged.
     - Not observable at the top's ports. The value lies where the slice's
       read data carries no meaning, and the testbench cannot reach the
       slice's ports.
   * - slice
     - 94
     - ``vmem_bank_queue.sv:124``, the dropped entry write of ``u_queue2``
       never dropped
     - None. The write is dropped only for an arrival that passes an empty
       queue while the bank may load, and such an arrival always goes to
       the SRAM at the same edge, because ``access`` follows from
       ``head_valid`` and ``load_ready``. Its entry leaves the queue at once
       and is written again before it next becomes the head. The runs make
       11,871 such extra writes, and no slice or top port changes.
     - Not observable. The term is a clock enable that saves power. The
       miter proves the queue's outputs equal in every cycle, with
       ``access`` formed as in the bank controller and ``load_ready`` free.
   * - slice
     - 108
     - ``vmem_bank_queue.sv:124``, ``tail[1]`` of ``u_queue2`` stuck at 0 in
       the same term
     - None, for the reason of mutant 94, limited to entry 1 (791 extra
       writes over the runs).
     - Not observable. Proved as mutant 94.

No testbench change was made, because none of the five changes a value that
the interface defines at the top's ports.

2 Figures
=========

The figures of the design check of both levels on this testbench are listed
below. The testbench and the RTL are those of commit c614cdc, so the draw and
the survivors are those of the earlier check of that commit.

======  =====================  ==================  ==================
Level   All modules            Control logic       Survivors
======  =====================  ==================  ==================
top     28 of 30 (93.3%)       20 of 20 (100%)     4, 5
slice   29 of 30 (96.7%)       18 of 20 (90%)      4, 94, 108
======  =====================  ==================  ==================

The bars are 26 of 30 and 14 of 20. In the slice one mutant of the clock
gates' test pin was set aside by the check's own rule and redrawn. The check's
log gives the survivors as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1093 s
           note: survivor 4 (all): rtl/vmem_broadcast_register.sv:49: ...
           note: survivor 5 (all): rtl/vmem_merge.sv:38: ...
   PASS  mutants      2 of 2 items passed, 419 s
           note: survivor 4 (all): rtl/vmem_slice.sv:361: ...
           note: survivor 94 (control): rtl/vmem_bank_queue.sv:124: ...
           note: survivor 108 (control): rtl/vmem_bank_queue.sv:124: ...

3 Limits
========

The traces cover the twelve runs only. The proofs take each mutated module
alone, so the queue proof assumes what the launch rule and the credits
guarantee (at most two arrivals per cycle and no overfilled queue), and the
broadcast proof leaves the slice's use of its slot registers to the argument
above. Each proof was also seen to fail once: the queue miter with
``access`` left free, and the broadcast miter without the valid condition.
The miters are kept outside the repository. Mutant 5 is left without a test,
and its effect on release timing is the one open point of this record.
