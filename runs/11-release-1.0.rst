Release 1.0
===========

Release 1.0 is commit b31ba7a. It was built from a fresh
clone of that commit with an empty build folder, in two steps on one machine.

===================================================== ============ =========================
Step                                                  Run time     Verdict
===================================================== ============ =========================
``make signoff SIGNOFF_FLAGS=--record``: synthesis to 43 min 21 s  ``SIGNOFF OPEN``, 27
GDS at 4 threads, the whole sign-off (6 cores), the                passed, open: mutants;
project's checks, the hand-off views and their checks              every project check and
                                                                   hand-off check passed
``signoff run signoff/rundu_vst.toml --release``      26 min 20 s  ``SIGNOFF FAIL``, 28
                                                                   passed, failed: mutants
===================================================== ============ =========================

The first step is run 10 (``10-closing-rebuild.rst``). The release run applies
the release bars, under which an open item fails, so the one open item of the
sign-off, the full mutant draw, fails it:

::

  FAIL  mutants      1 of 2 items passed, 1551 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL rundu_vst (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the lock check included, since the clone stood
beside the locked limits. The release run's figures equal those of the first
step in every item but the RTL simulation time, and the ``record`` check found
all 20 recorded figures within its 2%. We compared each figure of the README's
targets table with the release run's report and found none to correct.

The hand-off views of the release are in the clone's build/handoff, listed in
its SHA256SUMS. The final DEF has the SHA-256 45eac3c2be5259c5..., and the
main checkout's rebuild at 4 threads gave the same file.

Block 1.0 is not signed off. The open item is the full mutant draw, 25 of 30
against a bar of 26, after three attempts (the verification document,
Coverage and mutants).
