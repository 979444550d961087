Release 1.2
===========

Release 1.2 is commit 78cf621. It was cloned afresh beside a copy of the
project's lock, with an empty build folder and an empty HOME, and built with
two commands:

::

    make signoff SIGNOFF_ARGS=--release     # 70 minutes on eight cores, -j 4 for the sign-off command
    make                                    # the views of release 1.2, 86 s

The first synthesized the RTL of release 1.0 and ran every layout stage to its
GDS, then the ECO of release 1.1 on that database and the ECO of release 1.2 on
the database of 1.1. It checked the final DEFs and netlists of releases 1.0 and
1.1 against ``flow/releases.sha256``, ran the sign-off command on the 1.2
configuration at its release bars, which leave nothing open and compare its
figures with the rows of ``runs/signoff.csv`` that the ECO's whole run wrote
(``runs/eco_1_2.rst``), and ran the own checks and the frozen table's check on
its layout. The second built the hand-off views. Another sign-off run and a
CI-equivalent run shared the machine for part of the time.

::

    sha256sum --check --strict flow/releases.sha256
    build/flow/final.def: OK
    build/flow/final.v: OK
    build/eco/flow/final.def: OK
    build/eco/flow/final.v: OK
    release 1.2: signoff run signoff/ontinyent_sch_1_2.toml --out build/signoff/eco12_full
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 593 s
    PASS  slack        36 of 36 items passed, 799 s
    PASS  bench        16 of 16 items passed, 2472 s
    PASS  coverage     3 of 3 items passed, 2480 s
    PASS  rtl          6 of 6 items passed, 2641 s
    PASS  drc          3 of 3 items passed, 3267 s
    PASS  gatesim      24 of 24 items passed, 3276 s
    PASS  mutants      2 of 2 items passed, 3772 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  clock: insertion 268.8 ps (limit 350), skew 57.9 ps (limit 80), clock slew up to 82.1 ps with 0 pins over their limit, 6 corner and mode runs
    PASS  lane windows: worst offset 14.9 ps (limit 45), spread 58.9 ps (limit 120), 12 lanes and corners
    PASS  SLVT share: 1.33% of 93065 cells (limit 35%) in build/eco_1_2/flow/final.v
    PASS  scan shift: 16 chains of 69 to 903 flops, 256 bits through each
    PASS  four-state reset on the netlist: 1857 samples after both resets and each alone, no control output unknown
    own checks passed
    signoff/ontinyent_sch_1_2.frozen.toml matches the build
    PASS  pin table: 623 signal pins (north 68, south 292, east 144, west 119), 65 supply straps, 16 scan chains, layout sha256 0f5a94b05032
    PASS  views: 18 views from the database in build/views/layout.txt, unchanged while they were built

The 37 checks and own checks that the run printed all passed, and 4 were not
applicable. The layouts are the ones that the records describe: the final DEF,
netlist and GDS of release 1.2 are byte-identical to those of the ECO's whole
run in the working tree (sha256 0f5a94b05032, 9b268dadafa0 and fb926bf6afc0),
since the GDS merge now writes no dates (``runs/gds_repeat.rst``). Releases 1.0
and 1.1 rebuilt from their RTL to the same final DEFs and netlists as their
releases. The only file of the checkout that the views changed is
``doc/pin_table.rst``, which now describes the 1.2 layout (chain 7 holds 903
flops) and is committed after the release commit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Functional setup slack at SS, TT, FF
     - +29.0, +31.1, +31.3 ps
     - +29.0, +31.1, +31.3 ps
   * - Hold slack at SS, FF
     - +24.8, +8.0 ps
     - +24.5, +7.7 ps
   * - Shift setup at SS, shift hold at FF
     - +162.2, +8.0 ps
     - +164.7, +7.7 ps
   * - Static drop, VDD and VSS
     - 1.51%, 1.53%
     - 1.51%, 1.53%
   * - Worst lane offset, spread at SS
     - 14.9 / 57.8 ps
     - 14.9 / 58.9 ps
   * - core_clk insertion and skew, worst corner (own check)
     - 268.3 / 58.1 ps
     - 268.8 / 57.9 ps
   * - Placed cells
     - 92,585
     - 93,065
   * - ECO: cells added, removed, moved, nets rerouted
     - 424, 158, 0, 1,131
     - 663, 183, 0, 1,794
   * - Power at TT on the workload
     - 92.0 mW
     - 92.0 mW
   * - Coverage, lines / branches
     - 99.0% / 98.7%
     - 99.0% / 98.8%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

What was not run
----------------

The release run signed off release 1.2 only (``SIGNOFF_RELEASES`` at its
default). Releases 1.0 and 1.1 were rebuilt and matched their fingerprints, and
their SIGNOFF PASS stands from the release run of 1.1
(``runs/release_1_1.rst``). The views of releases 1.0 and 1.1 were not built
again in this checkout.

Sign-off after the testbench changes
------------------------------------

Later commits changed the 1.2 testbench (``runs/bench_1_2.rst``, sections The
end of a window and Full queues and descriptor runs), and not the design or
the layout. On commit 0623872, ``make signoff`` ran once more in the main
build. It found the 1.0 and 1.1 layouts equal to their fingerprints, kept the
1.2 layout (final DEF, netlist and GDS sha256 ``0f5a94b05032``,
``9b268dadafa0`` and ``fb926bf6afc0``, those of the release run), and ran the
whole sign-off of the 1.2 configuration, at the default bars, with the new
testbench::

    PASS  bench        16 of 16 items passed, 2965 s
    PASS  gatesim      24 of 24 items passed, 3966 s
    PASS  mutants      2 of 2 items passed, 4468 s
    SIGNOFF PASS ontinyent_sch_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks passed
    signoff/ontinyent_sch_1_2.frozen.toml matches the build

Setup and hold slack, the mutant score (28 of 30, 19 of 20) and coverage
(99.0% of lines, 98.8% of branches) are those of the release run. This run
was not a release run: it used the main build and not a clean checkout, and
``--release`` was not given.
