Release 2.0
===========

Release 2.0 is commit 56c1294. It was cloned afresh beside a copy of the
project's lock, with an empty build folder and an empty HOME, and built with
two commands:

::

    make signoff SIGNOFF_ARGS=--release     # 87 minutes on eight cores, -j 4 for the sign-off command
    make                                    # the views of release 2.0, 33 s

The first synthesized the RTL of release 1.0 and ran every layout stage to its
GDS, then the ECO of release 1.1 on that database and the ECO of release 1.2 on
the database of 1.1, and checked the final DEFs and netlists of releases 1.0,
1.1 and 1.2 against ``flow/releases.sha256``. It then patched the 1.2 sources
into those of release 2.0, ran every layout stage of 2.0 from its synthesis to
its GDS, ran the sign-off command on the 2.0 configuration at its release
bars, which leave nothing open and compare its figures with the rows of
``runs/signoff.csv`` that the whole run on commit 441f3dc wrote
(``runs/power_2_0.rst``), and ran the own checks on its layout. The second
built the hand-off views. A clean-clone trial of CI's checks and two proof
jobs shared the machine for part of the time.

::

    sha256sum --check --strict flow/releases.sha256
    build/flow/final.def: OK
    build/flow/final.v: OK
    build/eco/flow/final.def: OK
    build/eco/flow/final.v: OK
    build/eco_1_2/flow/final.def: OK
    build/eco_1_2/flow/final.v: OK
    release 2.0: signoff run signoff/ontinyent_sch_2_0.toml --out build/signoff/rel20_full
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 741 s
    PASS  slack        36 of 36 items passed, 1039 s
    PASS  rtl          6 of 6 items passed, 2453 s
    PASS  coverage     3 of 3 items passed, 3094 s
    PASS  bench        16 of 16 items passed, 3103 s
    PASS  power        4 of 4 items passed, 3159 s
    PASS  drc          3 of 3 items passed, 4236 s
    PASS  gatesim      24 of 24 items passed, 4251 s
    PASS  mutants      2 of 2 items passed, 4796 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  clock: insertion 282.5 ps (limit 350), skew 70.7 ps (limit 80), clock slew up to 96.9 ps with 0 pins over their limit, 6 corner and mode runs
    PASS  lane windows: worst offset 19.5 ps (limit 45), spread 66.0 ps (limit 120), 12 lanes and corners
    PASS  SLVT share: 1.79% of 84628 cells (limit 35%) in build/release_2_0/flow/final.v
    PASS  outline: die 190.350 x 126.900 um, ratio 1.5000, long side south, starting utilization 54.2% of a 23475 um2 core (specification 1.5 and 54%)
    PASS  scan shift: 16 chains of 69 to 881 flops, 256 bits through each
    PASS  four-state reset on the netlist: 1857 samples after both resets and each alone, no control output unknown
    own checks passed
    views: final database of 8 files recorded in build/views/layout.txt
    PASS  pin table: 623 signal pins (north 68, south 292, east 144, west 119), 65 supply straps, 16 scan chains, layout sha256 343b1cfd8791
    PASS  views: 18 views from the database in build/views/layout.txt, unchanged while they were built

Figures
-------

The figures are those of the whole run on commit 441f3dc, which the release
run's comparison with ``runs/signoff.csv`` held, and its own checks
(``runs/power_2_0.rst``, section Release 2.0 against release 1.2).

The checks and own checks that the run printed all passed, and 4 were not
applicable. The final DEF, netlist and GDS of release 2.0 are byte-identical to
those of the whole run in the working tree (sha256 343b1cfd8791, f30fd7cf6359
and 022f445c3318). The views changed no file of the checkout.

What was not run
----------------

The release run signed off release 2.0 only (``SIGNOFF_RELEASES`` at its
default). Releases 1.0 to 1.2 were rebuilt and matched their fingerprints, and
their SIGNOFF PASS stands from their own release runs. The views of the earlier
releases were not built again in this checkout. The ``pim`` run's power was
not measured on this layout. The ten seeded DRC draws that the release's plan
asks for on the 2.0 layout were not run; only the sign-off's default draw
judged its DRC.

Both were run after the release, on the same layout in the main build (DEF
sha256 343b1cfd8791, GDS 022f445c3318): the ``pim`` run's power, 27.39 mW
(``runs/power_2_0.rst``, section Release 2.0 against release 1.2), and the ten
seeded DRC draws, all clean, which with the default draw checked 220 of the
260 windows (``runs/drc_draws.rst``, section Release 2.0).
