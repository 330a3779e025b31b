.. ============================================================================
.. C09_ci.rst
.. CI of release 4.1 in a fresh clone
.. ============================================================================

=====================================
C09 CI of release 4.1, fresh clone
=====================================

``.ci/run`` ran in a fresh clone of commit f893c56 with an empty home
folder, beside S16, and passed 24 steps in 331 s::

    == same-cycle passed in 3 s
    == same-cycle-selftest passed in 3 s
    == bench-fdic passed in 245 s
    == ci took 331 s
    24 passed, 0 failed

The two new steps are the same-cycle bench and its selftest (B10). C08,
the same run at commit 1c8ef59, passed the same 24 steps in 308 s. The
bench group of each top configuration ran 16 runs, the locked bench's
twelve and the four of the extra benches.
