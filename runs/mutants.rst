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
in the check. Where a mutant changes no value that the interface defines, a
miter of the mutated module against the original is proved by k-induction
(section 3). The survivors are listed below.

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
     - Not caught on that testbench, which left this timing free, as the
       Denbigh-VMEM Interface Specification then did. Both halves hold a
       word for one port only after a bank conflict. The interface now
       states the merge's priority rule (section 4.3), and the testbench
       predicts every release cycle from it and catches the mutant
       (section 5 below).
   * - slice
     - 4
     - ``vmem_slice.sv:361``, bit 5 set in the reset value of ``reg_rdata``
     - ``reg_rdata`` holds 0x20 from reset until the slice's first counter
       access, always with ``reg_rvalid`` low. The top ORs each slice's
       read data only under its ``reg_rvalid``, so ``hrdata`` and every
       other top port are unchanged.
     - Not observable at the top's ports. The value lies where the slice's
       read data carries no meaning, and the testbench cannot reach the
       slice's ports. The miter proves ``reg_rvalid`` equal and
       ``reg_rdata`` equal whenever ``reg_rvalid`` is set.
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
     - Not observable. The queue miter of mutant 94 proves it on its own
       patch.

No testbench change was made then for mutants 4, 94 and 108 of the slice and
4 of the top, because none of them changes a value at the top's ports.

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

3 Miters
========

``make miters`` builds each miter from the RTL and a patch that reproduces the
mutant (``tests/cases/miters``), proves it and keeps the log in the build folder. The
RTL is copied without its concurrent assertions, which the formal reader
cannot take, and the patched copy gets a module name of its own. The proofs
run k-induction on Z3 (smtbmc) with a depth of four steps. The clock gates
run as gated clocks, with the kit's gate modelled as in the scan benches, and
the clock itself is free. The miters and their results are listed below. The
times are those of one ``make miters`` on the RTL of commit c614cdc, on one
core.

=========  ===================================  =====================================  ======  ======
Mutant     Miter                                Claim                                  Result  Time
=========  ===================================  =====================================  ======  ======
top 4      broadcast register, inputs free      ``bc_valid`` equal, and each slot's    proven  1 s
                                                fields equal while one of its
                                                ``bc_valid`` bits is set
slice 4    slice, conflict counts free but      ``reg_rvalid`` equal, and              proven  15 s
           equal in both copies                 ``reg_rdata`` equal while it is set
slice 94   bank queue, entry 9                  every output equal in every cycle      proven  93 s
slice 108  bank queue, entry 1                  every output equal in every cycle      proven  107 s
=========  ===================================  =====================================  ======  ======

The patches of mutants 94 and 108 change the term of entry 9 and of entry 1,
the entries whose gates the check's mutated netlist changes. The queue miter
forms ``access`` as the bank controller does, from the head and a free
``load_ready``. It assumes what the launch rule and the credits guarantee (at
most two arrivals per cycle and no overfilled queue), and it also proves the
invariant that makes the claim inductive: equal pointers and fill, and equal
entries wherever the queue holds a request. The slice miter cuts the conflict
counters loose, because ``reg_rdata`` has no load inside the slice and the
mutation therefore cannot reach them.

Each proof was seen to fail once on a weakened miter, as listed below.

=========  ==========================================  ==========================================
Mutant     Weakened miter                              Result
=========  ==========================================  ==========================================
top 4      fields compared without the valid           counterexample at step 3 (depth 20)
           condition (``MITER_WITHOUT_CONDITION``)
slice 4    ``reg_rdata`` compared without the valid    counterexample at step 1
           condition (``MITER_WITHOUT_CONDITION``)
slice 94   ``access`` left free                        counterexample at step 3 on the pointer
           (``MITER_ACCESS_FREE``, PDR engine)         invariant
slice 108  ``access`` left free                        counterexample at step 3 on the pointer
           (``MITER_ACCESS_FREE``, PDR engine)         invariant
=========  ==========================================  ==========================================

4 Limits
========

The traces cover the twelve runs only. The proofs take each mutated module
alone, so the queue proof rests on the launch rule and the credits, the
broadcast proof leaves the slice's use of its slot registers to the argument
above, and the slice proof leaves the counters to the argument of section 3.

5 Mutant 5 and the cycle model
==============================

The testbench now steps a cycle model of the request, launch, bank, return
and release path of the Denbigh-VMEM Specification, sections 2 and 3, at
every ``clk`` edge and compares ``req<p>_ready`` and ``ld<p>_valid`` with it
in every cycle. Its merge follows the specification's rule, which changes the
priority only in a cycle in which both halves hold a word, with the west half
first after reset (sections 3.8 and 12.1).

The mutant was planted in a copy of the RTL outside the repository. The merge
is one module for all eight ports, so the copy changed every port's merge.
Nine of the twelve runs fail at the first release that moves, as in the lines
below. The workload run and both crossing runs pass, because no port's words
meet at the merge in them.

.. code-block:: text

   +test=random +seed=1   BENCH FAIL ld7_valid 1, expected 0 (clk cycle 450)
   +test=review           BENCH FAIL ld6_valid 0, expected 1 for the load of cycle 3071
   +test=reset_both       BENCH FAIL ld2_valid 1, expected 0 (clk cycle 1595)

The mutant still meets the bounds of the Denbigh-VMEM Interface
Specification, section 4.3. A word that loses the merge in one cycle wins in
the next, because the mutant's priority turns in every cycle, so it waits one
cycle at most at the head of its queue and three in the queue. The catch
therefore rests on the specification's merge rule and not on a rule of the
interface, and any other merge order within the interface's bounds would fail
the testbench in the same way.

The design check's mutants run of the top on this testbench (run mut_1, on
commit 57c3e0a with the testbench of this record, two threads, 963 s) drew
the same mutants. It caught mutant 5, changed in the merge of port 0 alone, in
the reset_fabric run, and 29 of 30 mutants over all modules and 20 of 20 in
control logic. Mutant 4 of the top is the one survivor, as before. The slice's
mutants were not run again on this testbench.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 963 s
           note: survivor 4 (all): rtl/vmem_broadcast_register.sv:49: ...

6 Mutant 6 of release 1.1
=========================

The request stage of release 1.1 (specification, section 9.5) works out the
next ready for each case of the cycle's transfers, so the draw's mutant 6 now
lands in one of those cases. The design check's mutants run of the top on
commit d7ab8f0 (three threads, 730 s) caught 28 of 30 mutants over all
modules and 20 of 20 in control logic, with mutant 4 and this one surviving.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 730 s
           note: survivor 4 (all): rtl/vmem_broadcast_register.sv:49: ...
           note: survivor 6 (all): rtl/vmem_request_stage.sv:219: u_request_stage.g_limit[5].room_without_load
                 stuck at 1 in '~threshold_hit & ~skid_fills & room_without_load', in the logic of
                 u_request_stage.g_limit[5].ready_push

The mutant keeps port 5 ready with 64 loads outstanding in a cycle in which
another port transfers and port 5 does not load, so that port 5 may take a
65th load. That changes a value which the Denbigh-VMEM Interface
Specification defines (section 3.5), so no miter can show it harmless. The
testbench never holds a port at 64 outstanding loads while another port
transfers, and the testbench is locked from release 1.1 on, so this mutant
stays a listed weakness with a row of its own in ``signoff/pending``. No
miter was written for it.

The top's sign-off in the make signoff run of commit 63932b9, from which
release 1.1 is built, drew the same mutants on the final RTL, in which the
mutated line is line 222, and gave the same result (28 of 30 and 20 of 20,
745 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 745 s
           note: survivor 4 (all): rtl/vmem_broadcast_register.sv:49: ...
           note: survivor 6 (all): rtl/vmem_request_stage.sv:222: u_request_stage.g_limit[5].room_without_load
                 stuck at 1 in '~threshold_hit & ~skid_fills & room_without_load', in the logic of
                 u_request_stage.g_limit[5].ready_push
