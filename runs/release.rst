.. ============================================================================
.. release.rst : release runs of sign-off
.. ============================================================================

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
