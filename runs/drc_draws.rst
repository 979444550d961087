DRC draws on the release layouts
================================

Each sign-off run checks the kit's DRC deck on 52 of the die's 260 windows, and
``--seed N`` draws another 52. Release 1.0 was signed off on the default draw
alone, so we ran four more draws on the release layout, ran the default draw
once more beside them, and counted the windows that the five checked together.

Release 1.0
-----------

The layout is ``build/flow/final.def`` (sha256 ``8f5ffc0f41b0...``) and
``build/flow/final.gds`` (sha256 ``ef7450bd2f02...``), judged with
``signoff/ontinyent_sch.toml``. Each draw was a run of the drc check alone, on
three cores::

    signoff run signoff/ontinyent_sch.toml --only drc --seed N -j 3 --out build/signoff/drc_1_0_seedN

The default draw went to ``build/signoff/drc_1_0_seed_default`` with no
``--seed``. Both checksums were taken before and after every draw and never
changed, and each run's report names the same two among its inputs.

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed
     - Folder under build/signoff
     - Windows
     - Markers beyond the stock rules
     - Stock markers
     - drc check
     - DRC time
   * - 1.0
     - default
     - ``drc_1_0_seed_default``
     - 52
     - 0
     - 23,847
     - PASS
     - 944 s
   * - 1.0
     - 2
     - ``drc_1_0_seed2``
     - 52
     - 0
     - 24,429
     - PASS
     - 2,309 s
   * - 1.0
     - 3
     - ``drc_1_0_seed3``
     - 52
     - 0
     - 24,600
     - PASS
     - 2,158 s
   * - 1.0
     - 4
     - ``drc_1_0_seed4``
     - 52
     - 0
     - 26,672
     - PASS
     - 1,219 s
   * - 1.0
     - 5
     - ``drc_1_0_seed5``
     - 52
     - 0
     - 24,944
     - PASS
     - 1,092 s

Every draw passed all three items of the check, and each run ended with
SIGNOFF PARTIAL, as any run with ``--only`` does. No wire, via, pin or cell of
the database differs from the GDS, and the deck found no marker outside the
rules that stock blocks break too. Seeds 2 and 3 ran side by side on the same
three cores, which other jobs shared as well, so their times are about twice
those of the others.

Windows checked
---------------

No file of a run names its windows. The ``windowN.gds`` files are numbered in
the order of the draw, and their logs, command lines and marker databases hold
no box. Each window GDS holds the die boundary and the shapes that reach 0.6 um
past one window's edges, with whole cells that cross them, so the window can be
read from where its shapes stop. ``scripts/drc_windows.py`` does this on a grid
of 20 columns of 9.52 um by 13 rows of 9.76 um, which gives the 260 windows of
the check's note. It fails when a run's report or window file cannot be read,
when the number of window files differs from the note, or when a window fits no
single grid position, and it checks that a window drawn twice on one layout
holds the same shapes both times. On the missing release-run folder it stops
with ``FAIL  drc windows: build/signoff/full6: cannot read report.json``.

The five draws on the release layout checked 163 distinct windows of 260, and
97 stay unchecked. From ``python3 scripts/drc_windows.py --map`` on the five
folders above, row 0 at the south edge, column 0 at the west edge, with the
number of draws that checked each window::

    layout ef7450bd2f02: 163 of 260 windows checked by 5 draws, 97 unchecked
      row  columns 0 to 19, draws per window, . unchecked
       12  .1....1..22..1.2.11.
       11  2..2.....11..21.21.2
       10  1.2....113112.21.3..
        9  .21111121...3.31.1.1
        8  1123121.1.2.121..3..
        7  1..122.2.22212..212.
        6  .11112.1.1.1231.1.1.
        5  2.11121.1.12.123222.
        4  .1321.12323232112...
        3  3.3314.1.3.2112..313
        2  11.1131.1.11.11.1111
        1  131..212.132.2...3..
        0  ..211111.1111....122

Release 1.1
-----------

The layout is ``build/eco/flow/final.def`` (sha256 ``44fb5eecf30b...``) and
``build/eco/flow/final.gds`` (sha256 ``9567413e2d1c...``), judged with
``signoff/ontinyent_sch_eco.toml``. The default draw is that of the ECO
configuration's whole run, and eight more draws ran on the drc check alone, two
at a time. Seeds 8 and 9 were added once the first draws had left most of the
ECO's cells unchecked, and ran beside the release run on fewer cores.

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed
     - Folder under build/signoff
     - Windows
     - Markers beyond the stock rules
     - Stock markers
     - drc check
     - DRC time
   * - 1.1
     - default
     - ``eco_record``
     - 52
     - 0
     - 23,884
     - PASS
     - in the whole run
   * - 1.1
     - 2
     - ``drc_1_1_seed2``
     - 52
     - 0
     - 24,496
     - PASS
     - 670 s
   * - 1.1
     - 3
     - ``drc_1_1_seed3``
     - 52
     - 0
     - 24,658
     - PASS
     - 673 s
   * - 1.1
     - 4
     - ``drc_1_1_seed4``
     - 52
     - 0
     - 26,875
     - PASS
     - 660 s
   * - 1.1
     - 5
     - ``drc_1_1_seed5``
     - 52
     - 0
     - 25,212
     - PASS
     - 683 s
   * - 1.1
     - 6
     - ``drc_1_1_seed6``
     - 52
     - 0
     - 26,110
     - PASS
     - 678 s
   * - 1.1
     - 7
     - ``drc_1_1_seed7``
     - 52
     - 0
     - 25,302
     - PASS
     - 669 s
   * - 1.1
     - 8
     - ``drc_1_1_seed8``
     - 52
     - 0
     - 25,895
     - PASS
     - 1,216 s
   * - 1.1
     - 9
     - ``drc_1_1_seed9``
     - 52
     - 0
     - 26,074
     - PASS
     - 1,189 s
   * - 1.1
     - 10
     - ``drc_1_1_seed10``
     - 52
     - 0
     - 25,356
     - PASS
     - 664 s
   * - 1.1
     - 11
     - ``drc_1_1_seed11``
     - 52
     - 0
     - 24,868
     - PASS
     - 652 s
   * - 1.1
     - 12
     - ``drc_1_1_seed12``
     - 52
     - 0
     - 25,955
     - PASS
     - 630 s
   * - 1.1
     - 13
     - ``drc_1_1_seed13``
     - 52
     - 0
     - 26,458
     - PASS
     - 656 s

The script mapped the default draw and seeds 2 to 6, 8 and 9: together they
checked 202 of the 260 windows, and 58 stay unchecked. Seeds 2 to 5 drew the
same windows as on the release 1.0 layout. Seed 7 passed DRC, but the script
stopped on its ``window51.gds`` at the north-east corner, whose shapes fit no
single window by its rule, so seed 7's windows are not counted::

    layout 9567413e2d1c: 202 of 260 windows checked by 8 draws, 58 unchecked
      row  columns 0 to 19, draws per window, . unchecked
       12  .1....11.33..1.2.11.
       11  3..3.1...221.23.31.2
       10  1.21...233134121.31.
        9  .222111222233131.212
        8  2225121.2.32332114.1
        7  1.213214.23323..242.
        6  .1312312.111441.2.1.
        5  311123213123.1242221
        4  13332.224233323131..
        3  3.6425.313.21121.423
        2  11.2254.111411112212
        1  2321.422124413..2511
        0  .121122111211..1.142

The ECO's 424 new cells lie in 28 windows. After seeds 2 to 6, six of them had
not been checked, holding 141 new cells. Seeds 8 and 9 checked four of those.
Two windows with ECO cells remained unchecked: row 7 column 8 (2 new cells) and
row 12 column 8 (1). The router's own checker, which the routing check runs
over the whole die, found no marker there.

Four more draws (seeds 10 to 13) ran later, side by side on three cores each,
and all passed. The script stopped on seed 11's ``window51.gds``, a window at
the north-west corner, as it stopped on seed 7's north-east one, so seed 11 is not counted. With
seeds 10, 12 and 13 the mapped draws checked 227 of the 260 windows, and 33
stay unchecked::

    layout 9567413e2d1c: 227 of 260 windows checked by 11 draws, 33 unchecked
      row  columns 0 to 19, draws per window, . unchecked
       12  .1....11133..1.2111.
       11  3.15.11.1331.23131.2
       10  1141...3352362221321
        9  .3224123453432422422
        8  4345121.3132433215.1
        7  1.213215.243243.272.
        6  11323412111155313111
        5  311125434133.1252221
        4  24432.545355334142.1
        3  317435.313.221221524
        2  12123642123521113213
        1  34222522125543.23522
        0  .132223111321.13.452

Row 12 column 8 is now checked. Row 7 column 8, with 2 of the ECO's new cells,
is still unchecked.

Release 1.2
-----------

The layout is ``build/eco_1_2/flow/final.def`` (sha256 ``0f5a94b05032...``)
and ``build/eco_1_2/flow/final.gds`` (sha256 ``fb926bf6afc0...``), the release
run's layout, judged with ``signoff/ontinyent_sch_1_2.toml``. The default draw
is that of the configuration's whole run in the main build, on the same GDS.
Ten more draws, seeds 2 to 11, ran on the drc check alone, three at a time on
three cores each::

    signoff run signoff/ontinyent_sch_1_2.toml --only drc --seed N -j 3 --out build/signoff/drc_1_2_seedN

.. list-table::
   :header-rows: 1

   * - Layout
     - Seed
     - Folder under build/signoff
     - Windows
     - Markers beyond the stock rules
     - Stock markers
     - drc check
     - DRC time
   * - 1.2
     - default
     - ``eco12_full``
     - 52
     - 0
     - 23,958
     - PASS
     - in the whole run
   * - 1.2
     - 2
     - ``drc_1_2_seed2``
     - 52
     - 0
     - 24,781
     - PASS
     - 632 s
   * - 1.2
     - 3
     - ``drc_1_2_seed3``
     - 52
     - 0
     - 24,775
     - PASS
     - 633 s
   * - 1.2
     - 4
     - ``drc_1_2_seed4``
     - 52
     - 0
     - 26,956
     - PASS
     - 601 s
   * - 1.2
     - 5
     - ``drc_1_2_seed5``
     - 52
     - 0
     - 25,452
     - PASS
     - 657 s
   * - 1.2
     - 6
     - ``drc_1_2_seed6``
     - 52
     - 0
     - 26,365
     - PASS
     - 683 s
   * - 1.2
     - 7
     - ``drc_1_2_seed7``
     - 52
     - 0
     - 25,432
     - PASS
     - 673 s
   * - 1.2
     - 8
     - ``drc_1_2_seed8``
     - 52
     - 0
     - 26,063
     - PASS
     - 676 s
   * - 1.2
     - 9
     - ``drc_1_2_seed9``
     - 52
     - 0
     - 26,220
     - PASS
     - 664 s
   * - 1.2
     - 10
     - ``drc_1_2_seed10``
     - 52
     - 0
     - 25,357
     - PASS
     - 688 s
   * - 1.2
     - 11
     - ``drc_1_2_seed11``
     - 52
     - 0
     - 25,062
     - PASS
     - 658 s

Seeds 7 and 11 again drew a corner window as their ``window51.gds``, at the
north-east and the north-west corner, and the script first stopped on both as
it had on release 1.1::

    FAIL  drc windows: build/signoff/drc_1_2_seed7/drc/window51.gds: shapes from x 180.295 to 189.243, y 116.539 to 125.812 fit no single window
    FAIL  drc windows: build/signoff/drc_1_2_seed11/drc/window51.gds: shapes from x 0.096 to 10.042, y 116.549 to 125.812 fit no single window

The rows came out right (row 12), but along x neither side of the shapes'
inner box came within 0.05 um of a window's halo. The corner windows hold few
shapes, so their inner edges stop 63 and 75 nm short of it. The script now
takes such an axis within 0.2 um, and only when that gives a single window at
the die's edge: column 19 for seed 7 and column 0 for seed 11. The other 558
windows of the eleven draws map as before by the 0.05 um rule. A copy of seed
7's folder with ``window51.gds`` moved 0.5 um east still fails, with shapes
from x 180.795 to 189.743 that fit no single window.

``scripts/drc_windows.py --cells`` now also reads the cells of a DEF whose
names start with a prefix, places each by its LEF outline, and counts the
windows that hold them. The eleven draws checked 227 of the 260 windows, and
33 stay unchecked::

    layout fb926bf6afc0: 227 of 260 windows checked by 11 draws, 33 unchecked
      row  columns 0 to 19, draws per window, . unchecked
       12  11....11133..1.21111
       11  3.16.1...421.24.31.2
       10  12331..453234121.52.
        9  .3222114343331522413
        8  3335322.214334322511
        7  1.21321513432311263.
        6  .13224221111662.3.11
        5  312234344143.2253231
        4  133321345334334251.1
        3  4.6636.3143221221623
        2  11123761124621113322
        1  43212522135523.13711
        0  .121132111311113.342

The 637 logic cells that the 1.2 ECO added (``eco12_*``) lie in 93 windows.
The default draw alone checked 18 of those, and the eleven draws 88. Five
windows with 13 of those cells stay unchecked, and 12 cells lie in no checked
window at all (a cell that straddles two windows counts in both)::

    637 cells eco12_* in 93 windows, 88 checked; 12 cells lie in no checked window
      unchecked: row 3 column 1, 5 cells
      unchecked: row 3 column 6, 3 cells
      unchecked: row 8 column 7, 1 cells
      unchecked: row 5 column 12, 3 cells
      unchecked: row 6 column 15, 1 cells

The 815 filler cells of the ECO (``ECO12_FILLER_*``) lie in 76 windows, and
four of them stay unchecked, the first four above. Ten seeded draws have now
run, the limit that we set for this layout, so the five windows are left
unchecked. The routing check of the configuration's whole run counts the
router's own markers over the whole die, and found none (``router_violations``
0). Row 7 column 8, the window of release 1.1
that no draw on its layout reached, was checked once on the 1.2 layout, which
holds its two 1.1 cells unmoved.

Not checked
-----------

* The 97 windows marked with a dot above were not checked by any draw on the
  release layout.
* The release run's own folder was no longer on disk, so neither its draw nor
  its input checksums could be read. The DEF checksum equals the fingerprint
  of the release layout in the pin table, but the GDS bytes were not compared
  with those of the release run. The gds items of each draw above found the
  GDS equal to the database.
* The rerun of the default draw stands in for the release run's draw, but no
  file shows that the two checked the same windows. The draw depends in part
  on the layout: the default draw on the fourth run's layout shares 48 of its
  52 windows with the rerun here, and seed 2 on that layout and on the release
  layout share 46.
* The four earlier draws (``build/signoff/drc_seed2`` to ``drc_seed5``) judged
  the fourth run's layout and are not counted here.
* The window positions are read from the shapes in each window file, not from
  the check's own output.
* On release 1.2, five windows that hold 13 of the ECO's logic cells and 9 of
  its fillers were not checked by any of the eleven draws.
* The folders of seeds 7 and 11 on release 1.1 were no longer on disk when the
  corner rule was added, so those two draws are still not counted in the
  release 1.1 map.

Release 2.0
-----------

The layout is ``build/release_2_0/flow/final.gds`` (sha256 ``022f445c3318...``),
the layout of the whole run and of the release run, judged with
``signoff/ontinyent_sch_2_0.toml``. The default draw is that of the whole run
in the main build. Ten seeded draws, seeds 2 to 11, ran on the drc check
alone, three or four at a time on three cores each (seeds 8 to 11 on commit
3b50fd1, after the release)::

    signoff run signoff/ontinyent_sch_2_0.toml --only drc --seed N -j 3 --out build/signoff/drc_2_0_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Folder under build/signoff
     - Windows
     - Markers beyond the stock rules
     - Stock markers
     - drc check
     - DRC time
   * - default
     - ``rel20_full``
     - 52
     - 0
     - 24,886
     - PASS
     - in the whole run
   * - 2
     - ``drc_2_0_seed2``
     - 52
     - 0
     - 25,191
     - PASS
     - 590 s
   * - 3
     - ``drc_2_0_seed3``
     - 52
     - 0
     - 25,731
     - PASS
     - 588 s
   * - 4
     - ``drc_2_0_seed4``
     - 52
     - 0
     - 25,810
     - PASS
     - 577 s
   * - 5
     - ``drc_2_0_seed5``
     - 52
     - 0
     - 24,982
     - PASS
     - 584 s
   * - 6
     - ``drc_2_0_seed6``
     - 52
     - 0
     - 25,711
     - PASS
     - 599 s
   * - 7
     - ``drc_2_0_seed7``
     - 52
     - 0
     - 27,203
     - PASS
     - 596 s
   * - 8
     - ``drc_2_0_seed8``
     - 52
     - 0
     - 26,032
     - PASS
     - 613 s
   * - 9
     - ``drc_2_0_seed9``
     - 52
     - 0
     - 24,995
     - PASS
     - 600 s
   * - 10
     - ``drc_2_0_seed10``
     - 52
     - 0
     - 25,074
     - PASS
     - 617 s
   * - 11
     - ``drc_2_0_seed11``
     - 52
     - 0
     - 25,889
     - PASS
     - 620 s

From ``python3 scripts/drc_windows.py --map`` on the eleven folders::

    layout 022f445c3318: 220 of 260 windows checked by 11 draws, 40 unchecked
      row  columns 0 to 19, draws per window, . unchecked
       12  ......31.13......11.
       11  3113.111.321.21.3212
       10  22321..5532221.1252.
        9  .3222115333531425413
        8  44333241115332222411
        7  1.32421313443111243.
        6  .13324221131662.2.22
        5  312234333143.2233442
        4  .3332234433433425245
        3  3.3636.3143..2211533
        2  11353661347321133322
        1  44311321146423.2581.
        0  121..3112221.113131.

The default draw and the ten seeded draws that the release's plan asks for
found no marker beyond the stock rules. Forty windows of the 2.0 layout, 14 of
them in row 12 along the macro row, were checked by none of them. Every cell of
release 2.0 was placed afresh, so no window is covered by the draws of the
earlier releases.
