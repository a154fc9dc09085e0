.. ============================================================================
.. release.rst : release runs of sign-off
.. ============================================================================

==============================
Release runs of commit 1328478
==============================

``signoff run CONFIG --release`` was run on the layouts of the make signoff
run of commit 1328478 (slice run 29, top run R18, late revision L6), from
the working checkout with ``-D build=`` pointing at that run's build folder,
so that its ``lock`` check compared the locked limits.

=====================  ==========  ==================================================
Configuration          Started     Result
=====================  ==========  ==================================================
``vmem_slice``         15:14       SIGNOFF PASS: 29 checks passed, lock and record
                                   among them; frozen, antenna, rebuilt, levels and
                                   faults not applicable
``vmem``               15:08       lock and every check up to DRC passed (slack,
                                   clocks, IR, LVS, routing, equivalence, bench,
                                   coverage, gatesim among them); its DRC, at four
                                   jobs, had run 107 of its 337 windows at 16:03, and
                                   the run had not ended when this record was
                                   written, so it gave no verdict
``vmem_late``          15:13       killed by the out-of-memory killer at about
                                   15:20, after its structure check, while CI and two
                                   other sign-off runs shared the machine; not run
                                   again. Its open slack item bars a release
=====================  ==========  ==================================================

The make signoff run's own sign-off of the top (without ``--release``) ran
the deck on the same 337 windows and passed it with 0 violations.
