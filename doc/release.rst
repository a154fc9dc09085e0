.. ============================================================================
.. release.rst : state of the releases of Denbigh-VMEM
.. ============================================================================

==========================
Denbigh-VMEM release notes
==========================

1 Release 1.1
=============

Release 1.1 is built from commit 63932b9. Its layouts are those that
``make signoff THREADS=12`` built once on a clean clone of that commit with
an empty build folder and an empty HOME: slice run 29, unchanged from
release 1.0, the base top run R26, rebuilt for both revisions' budgets
(Denbigh-VMEM Specification, section 9.5), and the late revision L11, built
by ECO on that top. The README gives their figures.

Both revisions sign off at every level.

=====================  ==========================================================
Configuration          State
=====================  ==========================================================
``vmem_slice``         SIGNOFF PASS (run 29, 28 checks); ``--release``: SIGNOFF
                       PASS (29 checks)
``vmem``               SIGNOFF PASS (run R26, 29 checks); ``--release``: SIGNOFF
                       PASS (30 checks)
``vmem_late``          SIGNOFF PASS (run L11, 30 checks); ECO count 0.46% of the
                       top's instances; ``--release``: SIGNOFF PASS (31
                       checks)
=====================  ==========================================================

The release runs were made from the same clone after make signoff had
ended; ``runs/release.rst`` records them. The one open item, a surviving
mutant that the locked testbench cannot catch, stands in
``signoff/pending`` and the README with its cause, and the Denbigh-VMEM
Integration Notes, section 12, list what chip integration must know.
Commits from 63932b9 to 8928f06 change documents and recorded figures only.
Later commits time the assertion of the resets at the ports and lay out the
top again for it (``runs/reset_assertion.rst``); no release is built from
them, and the Denbigh-VMEM Integration Notes describe their hand-off views.

Release 1.0 stays buildable from commit 802a5fe, which the history keeps
unchanged: its layouts come from ``make signoff`` on a clean clone of that
commit (section 2, ``runs/release.rst``). It was not built again for
release 1.1.

2 Release 1.0
=============

Release 1.0 is built from commit 802a5fe. Its layouts are those that
``make signoff THREADS=12 LATE_THREADS=4`` built once on a clean clone of that
commit with an empty build folder and an empty HOME: slice run 29, top run
R18 and the late revision L7, built by ECO on that top. The README gives
their figures.

Both levels of the base revision sign off. The late revision does not: its
request inputs miss their late budget, and the release lists that miss
with its best figure and cause, after the attempts of runs L3 to L7, as
the requirements allow for a miss that three well-founded attempts left.

=====================  ==========================================================
Configuration          State
=====================  ==========================================================
``vmem_slice``         SIGNOFF PASS (run 29, 28 checks); ``--release``: SIGNOFF
                       PASS (29 checks)
``vmem``               SIGNOFF PASS (run R18, 29 checks); ``--release``:
                       SIGNOFF PASS (30 checks)
``vmem_late``          SIGNOFF OPEN (run L7, 29 checks pass): request inputs
                       26.4 ps short of the late budget of 393 ps at SS on 37
                       ends (``signoff/pending``, attempts L3 to L7); ECO
                       count 1.31% of the top's instances; ``--release``:
                       SIGNOFF FAIL on slack alone, as its release bars
                       allow nothing open
=====================  ==========================================================

The release runs were made from the same clone after make signoff had
ended; ``runs/release.rst`` records them. Each open item stands in
``signoff/pending`` or the README with its figure and cause, and the
Denbigh-VMEM Integration Notes, section 12, give what chip integration must
assume while it is open. Commits after 802a5fe change documents, pending
rows and recorded figures only.

3 Contents of a release
=======================

A release is built, never committed. ``make handoff`` writes the views of both
levels of the base revision, and ``make handoff REVISION=late`` those of the
late revision, as the Integration Notes, section 11, list them.
