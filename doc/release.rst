.. ============================================================================
.. release.rst : state of release 1.0 of Denbigh-VMEM
.. ============================================================================

==========================
Denbigh-VMEM release notes
==========================

1 Release 1.0
=============

Release 1.0 is not declared. Its candidate is the layout that ``make signoff``
builds from commit 1328478 (slice run 29, top run R18, and the late revision
L6 built by ECO on that top), whose figures the README gives; the run was
made once on a clean clone of that commit.

The release needs SIGNOFF PASS at every level of both revisions, or each miss
listed with its best figure and cause after three well-founded attempts, and
``signoff run --release`` on each configuration. The base revision meets its
part. The late revision has three misses, and two of them have had no
attempt.

=====================  ==========================================================
Configuration          State
=====================  ==========================================================
``vmem_slice``         SIGNOFF PASS (run 29); ``--release``: SIGNOFF PASS
``vmem``               SIGNOFF PASS (run R18); ``--release``: SIGNOFF FAIL on
                       levels and record, from the run's set-up (no slice run
                       under the checkout's build folder), not run again
``vmem_late``          SIGNOFF OPEN (run L6); request inputs 25.2 ps short of
                       the late budget of 393 ps at SS (``signoff/pending``,
                       attempts L3 to L6); ECO count 5.76% against 3% and SLVT
                       share 33.8% against 32% (no attempt); ``--release``:
                       killed by the out-of-memory killer, not run again
=====================  ==========================================================

The release runs were made from the working checkout (whose committed files
are those of commit 1328478 and later documents) with ``-D build=`` pointing
at the make signoff run's build folder; ``runs/release.rst`` records them.
Each open item stands in ``signoff/pending`` or the README with its figure
and cause, and the Denbigh-VMEM Integration Notes, section 12, give what
chip integration must assume while it is open.

2 Contents of a release
=======================

A release is built, never committed. ``make handoff`` writes the views of both
levels of the base revision, and ``make handoff REVISION=late`` those of the
late revision, as the Integration Notes, section 11, list them.
