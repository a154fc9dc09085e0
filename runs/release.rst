.. ============================================================================
.. release.rst : release runs of sign-off
.. ============================================================================

============================================
Release runs of commit 63932b9 (release 1.1)
============================================

1 The make signoff run
======================

``make signoff THREADS=12`` (``LATE_THREADS`` 8 and ``SIGNOFF_FLAT`` by
default) was run once on a clean clone of commit 63932b9, in a folder
beside the locked files so that sign-off's ``lock`` check compared them,
with an empty build folder, linked to a new folder outside the clone, and
an empty HOME. It started at 06:45 and ended at 09:01 with status 0: a run
time of 2 h 16 min.

=====================  ==================================================
Step                   Result
=====================  ==================================================
slice, run 29          SIGNOFF PASS, 28 checks; every recorded figure
                       equal to release 1.0's
top, run R26           SIGNOFF PASS, 29 checks; SS setup +11.5 ps, hold
                       +8.0 ps at FF; 28 of 30 and 20 of 20 mutants
own checks             six tables, none failed (flat timing 90 rows,
                       clock skew 126, clock slew 6, SLVT 2, IR 6,
                       bench 6)
late revision L11      SIGNOFF PASS, 30 checks; ECO count 2 rows, none
                       failed (0.46% of the top's instances); flow gate
                       13 rows passed; SLVT share 30.8%, passed; own
                       equivalence proof passed
=====================  ==================================================

The sampler of ``make signoff`` read 816 samples. The machine's memory in
use peaked at 40.22 GiB (43.2 GB) for one sample, 86 minutes into the run,
while the late revision's sign-off ran its LVS, gate simulation and
routing checks beside the own checks' two flat sessions; from 80 to 89
minutes the samples ran between 29.6 and 38.5 GiB, and none before or
after that stretch read more than 35.4 GiB. That is over the aim of about 40 GB by some
3 GB, and no process was killed. The layouts of both levels took the
first 17 minutes, the late revision's ECO ran beside the slice's sign-off
(which ended at 07:13), the top's sign-off took 42 minutes (to 07:55), and
the late sign-off and the own checks the last 64 minutes side by side.
GNU time gave the largest single process at 17.5 GiB.

The recorded figures that changed against release 1.0 are the top's
(runs/signoff.csv): setup slack 3.4 to 11.5 ps, hold slack 5.9 to 8.0 ps,
cell area 8,738.6 to 8,694.8 um2, wire length 1.666 to 1.610 m, power
619.1 to 619.5 mW, synthesized cells 35,146 to 35,163 and timed ends
52,562 to 52,706. The late revision's are those of L11.

2 Release runs
==============

``signoff run CONFIG --release --out FOLDER`` was run from the same clone,
on the layouts of its make signoff run, for the three configurations side
by side once make signoff had ended, at 09:05 with 3, 6 and 6 jobs, while
``make handoff`` ran beside them for its first 7 minutes. At 09:22 the
kernel's out-of-memory killer ended the top's run: its main process held
13.8 GiB, beside the late revision's 10.1 GiB, the slice's 3.1 GiB and the
timing, compile and simulation sessions of all three, 46.7 GiB in all by
the kernel's list. The top's release run was started again at 09:45,
once the slice's had ended, with 8 jobs beside the late revision's.

=====================  ==========  ==================================================
Configuration          Started     Result
=====================  ==========  ==================================================
``vmem_slice``         09:05       SIGNOFF PASS: 29 checks passed, lock and record
                                   among them; frozen, antenna, rebuilt, levels and
                                   faults not applicable (2,377 s)
``vmem``               09:05       killed by the out-of-memory killer at 09:22
``vmem``               09:45       SIGNOFF PASS: 30 checks passed, lock, levels
                                   and record among them, DRC on its 337 windows
                                   with no violation; frozen, antenna, rebuilt and
                                   faults not applicable (3,314 s)
``vmem_late``          09:05       SIGNOFF PASS: 31 checks passed, lock, frozen,
                                   levels, record and DRC on its 337 windows among
                                   them; antenna, rebuilt and faults not applicable
                                   (4,653 s)
=====================  ==========  ==================================================

Each release run's check lines, as it printed them (notes left out).

``signoff run signoff/vmem_slice.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  lvs          7 of 7 items passed, 107 s
    PASS  crossings    4 of 4 items passed, 434 s
    PASS  equiv        6 of 6 items passed, 471 s
    PASS  macros       11 of 11 items passed, 1282 s
    PASS  routing      5 of 5 items passed, 1333 s
    PASS  parasitics   3 of 3 items passed, 1335 s
    PASS  electrical   13 of 13 items passed, 1335 s
    PASS  corners      11 of 11 items passed, 1336 s
    PASS  slack        36 of 36 items passed, 1336 s
    PASS  rtl          6 of 6 items passed, 1585 s
    PASS  power        3 of 3 items passed, 1678 s
    PASS  coverage     3 of 3 items passed, 1746 s
    PASS  bench        15 of 15 items passed, 1850 s
    PASS  ir           2 of 2 items passed, 1891 s
    PASS  drc          3 of 3 items passed, 2083 s
    PASS  gatesim      24 of 24 items passed, 2232 s
    PASS  exceptions   3 of 3 items passed, 2315 s
    PASS  clocks       10 of 10 items passed, 2315 s
    PASS  constrained  19 of 19 items passed, 2316 s
    PASS  sdc          20 of 20 items passed, 2317 s
    PASS  mutants      2 of 2 items passed, 2377 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vmem_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vmem_late.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  crossings    11 of 11 items passed, 221 s
    PASS  frozen       6 of 6 items passed, 379 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  grid         7 of 7 items passed, 498 s
    PASS  electrical   13 of 13 items passed, 692 s
    PASS  parasitics   3 of 3 items passed, 694 s
    PASS  slack        42 of 42 items passed, 710 s
    PASS  corners      11 of 11 items passed, 710 s
    PASS  bench        16 of 16 items passed, 734 s
    PASS  coverage     3 of 3 items passed, 753 s
    PASS  macros       7 of 7 items passed, 792 s
    PASS  rtl          6 of 6 items passed, 798 s
    PASS  power        4 of 4 items passed, 1048 s
    PASS  lvs          7 of 7 items passed, 1276 s
    PASS  gatesim      24 of 24 items passed, 1570 s
    PASS  ir           2 of 2 items passed, 1616 s
    PASS  routing      6 of 6 items passed, 2056 s
    PASS  exceptions   3 of 3 items passed, 2270 s
    PASS  clocks       16 of 16 items passed, 2270 s
    PASS  constrained  19 of 19 items passed, 2270 s
    PASS  sdc          21 of 21 items passed, 2271 s
    PASS  mutants      2 of 2 items passed, 3129 s
    PASS  drc          3 of 3 items passed, 4653 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vmem_late: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run signoff/vmem.toml --release`` (the second run)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  crossings    11 of 11 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  parasitics   3 of 3 items passed, 464 s
    PASS  electrical   13 of 13 items passed, 465 s
    PASS  slack        42 of 42 items passed, 468 s
    PASS  corners      11 of 11 items passed, 473 s
    PASS  grid         7 of 7 items passed, 506 s
    PASS  rtl          6 of 6 items passed, 511 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  macros       7 of 7 items passed, 547 s
    PASS  bench        16 of 16 items passed, 547 s
    PASS  gatesim      24 of 24 items passed, 634 s
    PASS  power        4 of 4 items passed, 679 s
    PASS  lvs          7 of 7 items passed, 853 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  routing      6 of 6 items passed, 936 s
    PASS  exceptions   3 of 3 items passed, 1618 s
    PASS  clocks       16 of 16 items passed, 1619 s
    PASS  constrained  19 of 19 items passed, 1619 s
    PASS  sdc          21 of 21 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 1954 s
    PASS  drc          3 of 3 items passed, 3314 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vmem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Hand-off
==========

``make handoff`` and ``make handoff REVISION=late`` were run in the same
clone on the build of its make signoff run, beside the release runs, and
took 6 minutes together. Each check read 20 rows and failed none. The two
revisions' clock tables give the same mean arrivals (``clk`` 366.2 ps at SS
and 241.8 ps at FF, ``hclk`` 111.1 ps and 68.6 ps), and the models'
minimum period of ``clk`` at SS is 709.2 ps in both.

============================================
Release runs of commit 802a5fe (release 1.0)
============================================

1 The make signoff run
======================

``make signoff THREADS=12 LATE_THREADS=4`` was run once on a clean clone of
commit 802a5fe, in a folder beside the locked files so that sign-off's
``lock`` check compared them, with an empty build folder and an empty HOME.
It started at 17:41 and ended at 19:20 with a failed status.

=====================  ==================================================
Step                   Result
=====================  ==================================================
slice, run 29          SIGNOFF PASS, 28 checks; every recorded figure
                       equal to that of the make signoff run of commit
                       1328478
top, run R18           SIGNOFF PASS, 29 checks; every recorded figure
                       equal to that of the make signoff run of commit
                       1328478
own checks             six tables, none failed (flat timing 90 rows,
                       clock skew 126, clock slew 6, SLVT 2, IR 6,
                       bench 6)
late revision L7       layout built; its sign-off was killed by the
                       out-of-memory killer (below); ECO count passed
                       (1.31%); flow gate failed on its setup row
                       (-26.5 ps at SS); own equivalence proof passed
=====================  ==================================================

The late revision's sign-off runs beside the top's design run and the own
checks' three flat sessions. A release run of the slice (section 2), started
by hand at 18:34, added to them, and the kernel's out-of-memory
killer ended the late sign-off (its process held about 14 GiB). Once make signoff
had ended, the same command, ``signoff run signoff/vmem_late.toml --record
--out build/signoff/vmem_late``, was run alone in the same clone with 8 jobs
instead of 4. Its verdict was SIGNOFF OPEN: 29 checks passed, and slack is
open under its row of ``signoff/pending`` (SS setup -26.4 ps on 37 ends).

2 Release runs
==============

``signoff run CONFIG --release --out FOLDER`` was run from the same clone,
on the layouts of its make signoff run. The slice's run overlapped make
signoff; the top's and the late revision's ran together after it.

=====================  ==========  ==================================================
Configuration          Started     Result
=====================  ==========  ==================================================
``vmem_slice``         18:34       SIGNOFF PASS: 29 checks passed, lock and record
                                   among them; frozen, antenna, rebuilt, levels and
                                   faults not applicable
``vmem``               19:28       SIGNOFF PASS: 30 checks passed, lock, levels
                                   and record among them, DRC on its 337 windows
                                   with no violation; frozen, antenna, rebuilt and
                                   faults not applicable
``vmem_late``          20:09       SIGNOFF FAIL on slack alone: 30 checks passed,
                                   lock, frozen, levels, record and DRC on its 337
                                   windows among them. Under ``--release`` the
                                   open row of ``signoff/pending`` fails (SS setup
                                   -26.4 ps on 37 request-input ends), as a
                                   release may leave nothing open
=====================  ==========  ==================================================

3 Earlier release runs
======================

On the layouts of the make signoff run of commit 1328478 (the same base
layouts), ``signoff run signoff/vmem.toml --release`` was run again from a
clone of commit 57cbf6f beside the locked files, with that run's build
folder as its own, so that levels found the slice's run. Its verdict was
SIGNOFF PASS with 30 checks, lock, levels and record among them; DRC ran on
the same 337 windows with no violation. The first release run of the top,
made from the working checkout with ``-D build``, had failed levels and
record because it found no slice run under the checkout's build folder.

4 Excerpts
==========

Each release run's check lines, as it printed them (notes left out).

``signoff run signoff/vmem_slice.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 14 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  lvs          7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  crossings    4 of 4 items passed, 187 s
    PASS  electrical   13 of 13 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 310 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  slack        36 of 36 items passed, 311 s
    PASS  macros       11 of 11 items passed, 590 s
    PASS  rtl          6 of 6 items passed, 629 s
    PASS  routing      5 of 5 items passed, 747 s
    PASS  power        3 of 3 items passed, 908 s
    PASS  bench        15 of 15 items passed, 942 s
    PASS  coverage     3 of 3 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  exceptions   3 of 3 items passed, 1303 s
    PASS  constrained  19 of 19 items passed, 1304 s
    PASS  clocks       10 of 10 items passed, 1304 s
    PASS  sdc          20 of 20 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 1321 s
    PASS  gatesim      24 of 24 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 1462 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vmem_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/vmem.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  crossings    11 of 11 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 540 s
    PASS  macros       7 of 7 items passed, 540 s
    PASS  rtl          6 of 6 items passed, 655 s
    PASS  bench        16 of 16 items passed, 797 s
    PASS  electrical   13 of 13 items passed, 818 s
    PASS  parasitics   3 of 3 items passed, 823 s
    PASS  slack        42 of 42 items passed, 824 s
    PASS  corners      11 of 11 items passed, 824 s
    PASS  power        4 of 4 items passed, 881 s
    PASS  coverage     3 of 3 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1217 s
    PASS  routing      6 of 6 items passed, 1349 s
    PASS  clocks       16 of 16 items passed, 1796 s
    PASS  constrained  19 of 19 items passed, 1796 s
    PASS  exceptions   3 of 3 items passed, 1796 s
    PASS  sdc          21 of 21 items passed, 1797 s
    PASS  gatesim      24 of 24 items passed, 1823 s
    PASS  mutants      2 of 2 items passed, 3152 s
    PASS  drc          3 of 3 items passed, 4773 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vmem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/vmem_late.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  crossings    11 of 11 items passed, 121 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  frozen       6 of 6 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  rtl          6 of 6 items passed, 401 s
    PASS  electrical   13 of 13 items passed, 565 s
    PASS  parasitics   3 of 3 items passed, 569 s
    FAIL  slack        41 of 42 items passed, 569 s
    PASS  corners      11 of 11 items passed, 570 s
    PASS  macros       7 of 7 items passed, 647 s
    PASS  lvs          7 of 7 items passed, 677 s
    PASS  bench        16 of 16 items passed, 1025 s
    PASS  power        4 of 4 items passed, 1053 s
    PASS  coverage     3 of 3 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1397 s
    PASS  clocks       16 of 16 items passed, 1508 s
    PASS  exceptions   3 of 3 items passed, 1508 s
    PASS  constrained  19 of 19 items passed, 1508 s
    PASS  sdc          21 of 21 items passed, 1509 s
    PASS  routing      6 of 6 items passed, 1725 s
    PASS  gatesim      24 of 24 items passed, 1905 s
    PASS  mutants      2 of 2 items passed, 3211 s
    PASS  drc          3 of 3 items passed, 4729 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL vmem_late (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, faults
