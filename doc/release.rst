.. ============================================================================
.. release.rst : state of release 1.0 of Denbigh-VMEM
.. ============================================================================

==========================
Denbigh-VMEM release notes
==========================

1 Release 1.0
=============

Release 1.0 is not declared. Its candidate is the layout that ``make signoff``
builds from commit 4b7a363 (slice run 28, top run R15, and the late revision
built by ECO on that top), whose figures the README gives. The run was moved
to commit 5ba34c1 before its late-revision step, and every file that the
base's steps read is the same in both commits.

The release needs SIGNOFF PASS at every level of both revisions and a clean
``signoff run --release`` on each configuration. The slice passes. The items
below are open, and ``signoff run --release`` has not been run on any
configuration.

=====================  ==========================================================
Configuration          Open items
=====================  ==========================================================
``vmem_slice``         none (SIGNOFF PASS, run 28)
``vmem``               SS setup -6.1 ps on two ends, port-register skew 36.8 ps
                       against 35.7 ps, static IR drop 3.24% against 1%
``vmem_late``          the items of ``vmem``, and the request inputs against
                       the late budget of 393 ps
=====================  ==========================================================

Each item stands in ``signoff/pending`` with its figure and cause, and the
Denbigh-VMEM Integration Notes, section 12, give what chip integration must
assume while it is open.

2 Contents of a release
=======================

A release is built, never committed. ``make handoff`` writes the views of both
levels of the base revision, and ``make handoff REVISION=late`` those of the
late revision, as the Integration Notes, section 11, list them.
