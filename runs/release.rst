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
``vmem``               15:08       SIGNOFF FAIL on levels and record; 28 checks
                                   passed, DRC on its 337 windows among them. The
                                   levels check looks for the slice's own run under
                                   the checkout's build folder, not the one given by
                                   ``-D build``, found none for this GDS, and the
                                   power of the top was then counted without the
                                   slices' (53.1 mW), which failed the record check
                                   against the recorded 619.1 mW. The failure comes
                                   from how the run was set up, not from the layout;
                                   it was not run again
``vmem_late``          15:13       killed by the out-of-memory killer at about
                                   15:20, after its structure check, while CI and two
                                   other sign-off runs shared the machine; not run
                                   again. Its open slack item bars a release
=====================  ==========  ==================================================

A release run of the top from the make signoff run's own clone, where the
slice's run lies under its build folder, was not made.
