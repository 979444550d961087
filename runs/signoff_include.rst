Shared sign-off settings in one included file
=============================================

The sign-off configurations of releases 1.0 and 1.1 carried the same modes,
macros, scan insertion, port budgets, allowed findings, crossings and patience,
and the configuration of release 1.2 would have copied them a third time. These
settings now stand once in ``signoff/ontinyent_sch.common.toml``. Each
configuration includes it right after the specification's limits and keeps only
what is its own: the design description and ``[files]``, and for an ECO its
frozen table and bounds.

The sign-off command merges the limits first, then the other included files in
the order given, then the configuration's own entries. The port budgets are
therefore read in the same order as before (the limits' entries, then the
shared ones), which matters because the first entry that matches binds. A value
that two files set differently is refused, so the shared file cannot loosen the
limits. ``signoff validate`` passes on all three configurations. It refuses the
shared file on its own, which has no ``kind``, so that file is only checked
through the configurations that include it. Given a configuration that sets
``patience = 4`` beside the shared file's 3, it stops with "patience is already
set, to another value, by an included file".

Items before and after
----------------------

We ran each configuration on the built netlists and layouts of both releases,
once on commit c3c49b8 (before the move) and once on commit ccb5d8c (after it),
on one core and with a separate ``--out`` folder for each run. Two runs per
configuration and commit were enough, because the early run judges lock, sdc,
constrained and exceptions without parasitics (about 11 minutes), and the
second run's checks read only the netlists, the layout and the sources (3.5 to
5 minutes)::

    signoff run signoff/ontinyent_sch_eco.toml -j 1 -v --out OUT --early build/eco/flow/final.def
    signoff run signoff/ontinyent_sch_eco.toml -j 1 -v --out OUT --only design,structure,crossings,frozen,macros,goals

Release 1.0 ran the same with ``signoff/ontinyent_sch.toml`` and
``build/flow/final.def``. The counts are the number of items of each check in
the run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - Check
     - Shared settings it reads
     - 1.0 before
     - 1.0 after
     - 1.1 before
     - 1.1 after
   * - lock
     - the include list
     - 2
     - 2
     - 1
     - 1
   * - sdc
     - modes, port budgets
     - 23
     - 23
     - 23
     - 23
   * - constrained
     - modes, scan insertion
     - 19
     - 19
     - 19
     - 19
   * - exceptions
     - modes
     - 3
     - 3
     - 3
     - 3
   * - design
     - macro models
     - 14
     - 14
     - 14
     - 14
   * - structure
     - allowed findings
     - 7
     - 7
     - 7
     - 7
   * - crossings
     - crossings, modes, scan insertion
     - 7
     - 7
     - 7
     - 7
   * - macros
     - macros
     - 11
     - 11
     - 11
     - 11
   * - frozen
     - the ECO's frozen table
     - n/a
     - n/a
     - 7
     - 7
   * - goals
     - the bounds
     - 3
     - 3
     - 7
     - 7

Every item kept its name, status and text, and the two reports of each pair
differ only in the check times. The structure check still lists 36 constant
outputs and 34 unread inputs, and the crossing search still finds 68 crossings
in both releases. We also compared every file that the checks left in their
folders, with the folder's own name masked. The early runs gave 61 identical
files each. The other runs gave 57 (1.0) and 71 (1.1) files, of which only the
three compile logs of the design and macro checks differ, in Verilator's
lines on source size and wall time. The same comparison between the early runs
of 1.0 and 1.1 reports 15 differing files, so it does see a change.

The goals check ends in an error in the ``--only`` runs, because those runs
measure no bench figures and no die area. Its items are still listed: the three
bounds of the limits, and in 1.1 the four ECO bounds, which pass on the frozen
check's figures (cells moved 0, added 424, removed 158, nets rerouted 1,131).
The first ``--only`` run of 1.1 before the move crashed when the disk filled up
("No space left on device") and was repeated; only the repeat is counted.

Not checked
-----------

The other checks that read the shared settings were not run, because each needs
simulations, proofs or extracted timing at every corner. The times below come
from the fourth whole sign-off, which ran on four cores in 37 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Shared settings it reads
     - Time in the fourth whole sign-off
   * - bench, coverage, mutants
     - macro models, scan insertion (mutants)
     - 788 s, 903 s, 2,223 s
   * - gatesim
     - macro models, scan insertion
     - 1,739 s
   * - equiv, rtl
     - scan insertion
     - 483 s, 680 s
   * - corners, parasitics, slack, clocks, electrical
     - modes
     - 1,011 s to 1,731 s
   * - power, ir
     - modes
     - 1,225 s, 1,496 s

CI runs lock, design, bench, mutants and coverage on both configurations at each
landing, so those three simulation checks will run there on the new files.

Release 1.2's configuration was first run in the repeated form
(``build/signoff/eco12_rest``, on the first build of its ECO, with ``--only``
of eight checks) and then in the shared form (its whole run,
``build/signoff/eco12_full``, on the final build). The checks that read the
shared modes, ports and exceptions list the same items under the same names in
both: clocks 16, constrained 19, exceptions 3 and sdc 23, as do frozen 7, ir 2
and drc 3. Goals lists 7 items in the first run and 8 in the second, because a
run with ``--only`` measures no bench figures. The two runs judged different
builds of the layout, so only the item lists, not the figures, are compared.
