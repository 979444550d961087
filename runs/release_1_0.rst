Release 1.0
===========

Release 1.0 is commit 1a4269a. It was checked out into a fresh clone beside the
project's lock, with an empty build folder, and built with two commands:

::

    make signoff SIGNOFF_ARGS=--release     # 46 minutes on eight cores, -j 4 for the sign-off command
    make                                    # the views, 46 s

The first synthesized the RTL, ran every layout stage to the GDS, then the
sign-off command at its release bars and the project's own checks. The release
bars leave nothing open, and the command compared every figure with
``runs/signoff.csv``, which the sixth whole sign-off had written
(``runs/whole_signoff_6.rst``). The checkout had no changed or new file after
both commands, so the committed pin table equals the generated one.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1005 s
    PASS  crossings    7 of 7 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 1811 s
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  mutants      2 of 2 items passed, 2560 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed
    PASS  lane windows: worst offset 14.9 ps (limit 45), spread 57.2 ps (limit 120), 12 lanes and corners
    PASS  pin table: 623 signal pins (north 68, south 292, east 144, west 119), 65 supply straps, 16 scan chains
    PASS  views: 18 views from the database in build/views/layout.txt, unchanged while they were built

The layout is the sixth run's. Its final DEF and netlist are byte-identical to
those of that run, and the Liberty models, LEF, netlist, SPEF, lane window
report and pin table equal the views built from it in the working tree. So no
figure moved, and ``runs/signoff.csv`` stays as the sixth run wrote it.

Lane windows
------------

From ``lane_windows.txt`` among the views. Offsets are in ps from the rising
edge of each forwarded clock at its pin, data after the clock positive, and the
margin is what the worse side leaves to 45 ps.

::

    corner lane  rise min  rise max  fall min  fall max  clock early  clock late  bits  tied  first  last  margin
    SS        0     -10.4      14.1     -11.6      12.4        278.1       324.6    66     6     37    71    30.9
    SS        2     -11.7      13.5     -12.8      11.7        267.4       313.2    66     6     37    59    31.5
    TT        1      -6.6      12.8      -6.4      12.8        204.7       237.9    66     6     37    71    32.1
    FF        3      -4.6      10.0      -3.8      10.8        161.2       187.0    66     6     41    71    34.2

    Spread between lanes at SS: 57.2 ps, margin 62.8 ps
    Spread between lanes at FF: 31.4 ps, margin 88.6 ps

Against the previous release run
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean checkout of b81980e
     - Release 1.0
   * - Functional setup slack at SS
     - +24.8 ps
     - +29.0 ps
   * - Hold slack at FF
     - +7.1 ps
     - +8.0 ps
   * - Shift setup slack at SS
     - +44.5 ps
     - +200.3 ps
   * - Static drop, worst rail
     - 1.53%
     - 1.53%
   * - Worst lane offset, spread at SS
     - 30.8 / 74.9 ps
     - 14.9 / 57.2 ps
   * - core_clk insertion and skew, worst corner
     - 260.6 / 46.4 ps
     - 268.2 / 58.0 ps
   * - Placed cells
     - 91,426
     - 92,319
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
     - SIGNOFF PASS, lock not applicable
     - SIGNOFF PASS at the release bars, lock compared

Not checked
-----------

DRC ran on 52 of the die's 260 windows, the same draw as in the sixth run. The
mutant proofs of ``make formal`` are not part of the sign-off command, which
still counts mutants 19, 27 and 94 as survivors. Figures through the SRAMs rest
on their typical-only views.
