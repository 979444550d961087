Release 1.1
===========

Release 1.1 is commit 1a04fbb. It was cloned afresh beside a copy of the
project's lock, with an empty build folder, and built with two commands:

::

    make signoff SIGNOFF_ARGS=--release     # 78 minutes on eight cores, -j 4 for the sign-off command
    make                                    # the views of release 1.1, 41 s

The first synthesized the RTL of release 1.0 and ran every layout stage to its
GDS, then the ECO of release 1.1 on that database: the patched RTL and its
synthesis, the proof rounds, the edits, placement, route, repair, lane stages
and the ECO's GDS. It then ran the sign-off command on each configuration at
its release bars, one after the other, and the own checks on both layouts. The
release bars leave nothing open, and each run compared its figures with
``runs/signoff.csv``: release 1.0 with the sixth whole sign-off's rows, and the
ECO with the rows of its whole run (``runs/eco_1_1.rst``). The checkout had no
changed or new file after both commands, so the committed pin table equals the
one generated from the release 1.1 layout.

Release 1.0, ``signoff/ontinyent_sch.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 775 s
    PASS  drc          3 of 3 items passed, 1852 s
    PASS  mutants      2 of 2 items passed, 2160 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff/ontinyent_sch_eco.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  frozen       7 of 7 items passed, 280 s
    PASS  rtl          6 of 6 items passed, 676 s
    PASS  slack        36 of 36 items passed, 763 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  gatesim      24 of 24 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 2155 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, release 1.0 and then release 1.1, and the views::

    PASS  clock: insertion 268.2 ps (limit 350), skew 58.0 ps (limit 80), clock slew up to 82.4 ps with 0 pins over their limit, 6 corner and mode runs
    PASS  lane windows: worst offset 14.9 ps (limit 45), spread 57.2 ps (limit 120), 12 lanes and corners, report in /var/cache/ontinyent-rel11/repo/build/own/lane_windows
    PASS  SLVT share: 1.27% of 92319 cells (limit 35%) in build/flow/final.v
    PASS  outline: die 190.350 x 126.900 um, ratio 1.5000, long side south, starting utilization 54.2% of a 23475 um2 core (specification 1.5 and 54%)
    PASS  scan shift: 16 chains of 69 to 878 flops, 256 bits through each
    PASS  four-state reset on the RTL: 1857 samples after both resets and each alone, no control output unknown
    PASS  four-state reset on the netlist: 1857 samples after both resets and each alone, no control output unknown
    own checks passed
    PASS  clock: insertion 268.3 ps (limit 350), skew 58.1 ps (limit 80), clock slew up to 82.4 ps with 0 pins over their limit, 6 corner and mode runs
    PASS  lane windows: worst offset 14.9 ps (limit 45), spread 57.8 ps (limit 120), 12 lanes and corners, report in /var/cache/ontinyent-rel11/repo/build/eco/own/lane_windows
    PASS  SLVT share: 1.30% of 92585 cells (limit 35%) in build/eco/flow/final.v
    PASS  outline: die 190.350 x 126.900 um, ratio 1.5000, long side south, starting utilization 54.2% of a 23475 um2 core (specification 1.5 and 54%)
    PASS  scan shift: 16 chains of 69 to 894 flops, 256 bits through each
    PASS  four-state reset on the RTL: 1857 samples after both resets and each alone, no control output unknown
    PASS  four-state reset on the netlist: 1857 samples after both resets and each alone, no control output unknown
    own checks passed
    PASS  lane windows: worst offset 14.9 ps (limit 45), spread 57.8 ps (limit 120), 12 lanes and corners, report in /var/cache/ontinyent-rel11/repo/build/views
    PASS  pin table: 623 signal pins (north 68, south 292, east 144, west 119), 65 supply straps, 16 scan chains, layout sha256 44fb5eecf30b
    PASS  views: 18 views from the database in build/views/layout.txt, unchanged while they were built

Both layouts are the ones that the records describe. The final DEF and netlist
of release 1.0 are byte-identical to those of its release (sha256 8f5ffc0f41b0
and 72613655929f), so release 1.0 still builds. Those of release 1.1 are
byte-identical to the ECO's whole run (44fb5eecf30b and 228191158954). The GDS
files differ in their bytes from the earlier builds of the same databases, and
that difference was not examined. In the same checkout, ``make views
RELEASE=1.0`` then built the views of release 1.0 in 39 s (lane windows, pin
table of layout 8f5ffc0f41b0, 18 views unchanged while they were built).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Functional setup slack at SS, TT, FF
     - +29.0, +31.1, +31.3 ps
     - +29.0, +31.1, +31.3 ps
   * - Hold slack at SS, FF
     - +24.8, +8.0 ps
     - +24.8, +8.0 ps
   * - Shift setup at SS, shift hold at FF
     - +200.3, +8.0 ps
     - +162.2, +8.0 ps
   * - Static drop, VDD and VSS
     - 1.51%, 1.53%
     - 1.51%, 1.53%
   * - Worst lane offset, spread at SS
     - 14.9 / 57.2 ps
     - 14.9 / 57.8 ps
   * - core_clk insertion and skew, worst corner (own check)
     - 268.2 / 58.0 ps
     - 268.3 / 58.1 ps
   * - Placed cells
     - 92,319
     - 92,585
   * - ECO: cells added, removed, moved, nets rerouted
     -
     - 424, 158, 0, 1,131
   * - Power at TT on the workload
     - 92.0 mW
     - 92.0 mW
   * - Coverage, lines / branches
     - 99.0% / 98.7%
     - 99.0% / 98.7%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Sign-off verdict
     - SIGNOFF PASS at the release bars
     - SIGNOFF PASS at the release bars

Not checked
-----------

Each run checked DRC on its default draw of 52 windows. The further draws are
in ``runs/drc_draws.rst``, and two windows that hold 3 of the ECO's cells were
never drawn. The proofs of ``make formal`` and ``make eco-formal`` are not part
of the sign-off command; CI runs them. Figures through the SRAMs rest on their
typical-only views.
