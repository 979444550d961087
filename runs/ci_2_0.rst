CI's checks of release 2.0
==========================

``.ci/run`` installs what it needs and runs ``make test``, which checks the
release under development, 2.0 (``mk/ci.mk``). The sign-off command's lock,
design, bench, mutant and coverage checks run on CPUs 0 to 9. Beside them, one
after another on CPUs 10 to 14, run the reference model's tests, the mutant
proofs, the ``PIM_FORCED`` proofs, the window-rule proofs on the 2.0 RTL, the
2.0 flow through detailed placement with its equivalence check, the early
sign-off on the placed layout and the floorplan check.

The landing of commit 18ecbf1
-----------------------------

CI failed on commit 18ecbf1 after 544 s, with exit code 1. Its log ends with
``OSError: [Errno 28] No space left on device`` in the early sign-off, whose
timing runs had already ended with errors, and the bench, coverage and mutant
checks then ended with errors in their compile steps. No check failed on the
design. The machine's disk was full: the main build folder, the clean clone of
the release run and the folders of earlier trials held about 117 GB, and 1.9 GB
were left free. The trial folders, the clone of the release run and the draw
folders of releases 1.0 to 1.2 that no record or make rule reads were removed,
which left 89 GB free. ``.ci/run`` now prints the free space under ``build/``
and ``/tmp`` before the checks, so that a full disk shows at the top of the log.

Clean-clone trial on commit bbafbca
-----------------------------------

The repository was cloned into an empty folder under ``/var/cache`` and
``.ci/run`` was run there with an empty HOME and nothing else on the machine::

    env HOME=/tmp/ci21home bash .ci/run

It passed (exit code 0) in 828 s, 13.8 minutes. The bench checks set the time:

.. list-table::
   :header-rows: 1

   * - Check
     - Time
   * - design
     - 4 s
   * - bench (16 items)
     - 437 s
   * - coverage (3 items)
     - 451 s
   * - mutants (2 items)
     - 826 s
   * - side: model tests, mutant proofs (41 s), ``PIM_FORCED`` proofs, window-rule proofs on 2.0 (154 s), flow through placement with the equivalence check, early sign-off (210 s), floorplan check
     - about 460 s in all

The build folder grew to 1,968 MB at most, sampled every 20 s; ``/tmp`` grew by
less than 10 MB. The lock check was not applicable in the clone, which had no
copy of the lock beside it.

A trial on the commit before, started with ``env -i`` and so without
``FLOW_HOME``, failed at the 2.0 synthesis, whose script reads the kit's views
from that folder. The Makefile now sets ``FLOW_HOME`` to the open flow's folder
on this machine where the environment leaves it unset.

What was not measured
---------------------

CI's own time at the next landing is not known when this is written. The trial
ran on this machine with all 15 CPUs free, which is what ``mk/ci.mk`` pins its
two halves to.
