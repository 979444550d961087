GDS repeat from one database
============================

The release run of 1.1 rebuilt the GDS of both releases, and the new files
differed in their bytes from earlier builds of the same final DEFs. We merged
each release's final DEF twice, found that only the write dates differ, and
made the merge write fixed dates. The databases were copied from the main build
into ``build/flow`` and ``build/eco/flow`` of this checkout, with the GDS beside
each:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF (sha256)
     - GDS of the main build (sha256)
     - Date in its headers
   * - 1.0
     - ``8f5ffc0f41b0``
     - ``ef7450bd2f02``
     - 2026-12-25 10:42:47
   * - 1.1
     - ``44fb5eecf30b``
     - ``9567413e2d1c``
     - 2026-12-25 15:34:48

Cause
-----

Two merges of the same DEF, made with the settings of the GDS rule about ten
seconds apart, have the same size and the same records, with the same cell
order. They differ only in the BGNLIB record of the library and the BGNSTR
record of every structure, which hold the date and time of writing. From
``scripts/gds_records.py`` on the two merges of release 1.0::

    15938595 records in each file
    record       in each    differ
    BGNLIB             1         1
    BGNSTR           247       247
      248 dated 2026-12-26 02:06:02 in the first file and 2026-12-26 02:06:13 in the second
    FAIL  gds records: 248 of 15938595 records differ, in BGNLIB, BGNSTR

Release 1.1 gave the same picture, with 249 of 16,005,275 records (BGNLIB and
248 BGNSTR). KLayout writes the time of writing into these records unless it
is told not to. Nothing else changed between runs, also under another hash seed
(see Results), so no set or dict order and no temporary name reaches the file.
The library
name is taken from the last cell library read (``asap7sc7p5t_28_SL``), which is
odd but repeats, and it was left as it is.

Earlier builds of release 1.0 were still readable in three other folders, and
each differs from the fixed merge below in these date records alone:

.. list-table::
   :header-rows: 1

   * - Folder
     - GDS (sha256)
     - Date in its headers
   * - ``/var/cache/ontinyent-so6/flow``
     - ``0271478e81e8``
     - 2026-12-25 10:42:35
   * - ``/var/cache/ontinyent-so7/flow``
     - ``77c57cc93006``
     - 2026-12-25 11:55:15
   * - ``/var/cache/ontinyent-rel11/repo/build/flow`` (release run of 1.1)
     - ``b9b659180b5c``
     - 2026-12-25 17:31:49

The release run's GDS of release 1.1 (``cb80c6cbba8a``) was removed from
``/var/cache/ontinyent-rel11`` during this work, before its records were
compared, so that file was not read.

Fix
---

``flow/merge_gds.py`` now turns off the dates when it writes the GDS, so BGNLIB
and every BGNSTR carry zero dates. No shape, cell or record order changes. We
checked that KLayout and Magic both read a one-box cell with zero dates as they
read the same cell dated.

Commands
--------

On CPU 13 alone. The two merges of each release with the old script, into
``build/v1_0`` and ``build/v1_1`` (moved to ``build/diagnosis`` afterwards),
were::

    FLOW_HOME=$FLOW_HOME taskset -c 13 python3 flow/merge_gds.py --def build/v1_0/final.def \
        --settings flow/settings.tcl --out build/v1_0/before_a.gds      # and before_b.gds
    taskset -c 13 python3 scripts/gds_records.py build/v1_0/before_a.gds build/v1_0/before_b.gds

Then the make targets, first with the old merge and then with the fix::

    make gds-repeat RELEASE=1.0      # old merge: FAIL, the two merges differ at byte 22
    make gds-xor-bad RELEASE=1.0
    make gds-repeat RELEASE=1.0
    make gds-repeat RELEASE=1.1

``make gds-repeat`` merges the final DEF twice into ``build/gds_repeat/RELEASE``
with the GDS rule's settings, compares the two merges with ``cmp``, compares the
first merge with the GDS beside the DEF record by record (``--ignore
BGNLIB,BGNSTR``), and XORs the two layer by layer with ``scripts/gds_xor.py``.
The XOR takes every layer of either file under the top cell, counts the XOR
polygons, and compares the texts of each layer by string and position. It took
about 2.5 minutes and 1.2 GB for each pair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Two merges with the old script (sha256)
     - ``82e9300c8a5e``, ``f4af8261104f``
     - ``43bba4a4d29a``, ``50ba8b7ac915``
   * - Two merges with the fix (sha256)
     - ``323d0512748c``, both
     - ``8c4c9b0db3ed``, both
   * - Records differing from the main build's GDS
     - 248 of 15,938,595, BGNLIB and BGNSTR
     - 249 of 16,005,275, BGNLIB and BGNSTR
   * - XOR against the main build's GDS
     - 0 polygons, 0 unmatched texts on 42 layers
     - 0 polygons, 0 unmatched texts on 42 layers

From the run of release 1.1::

    8c4c9b0db3ed9bef411aaaf558411f57394b35df85a345c0e932b42d6ca61e3f  build/gds_repeat/1.1/merge1.gds
    8c4c9b0db3ed9bef411aaaf558411f57394b35df85a345c0e932b42d6ca61e3f  build/gds_repeat/1.1/merge2.gds
    PASS  gds repeat: two merges of build/eco/flow/final.def give the same bytes
      249 dated 2026-12-25 15:34:48 in the first file and 0000-00-00 00:00:00 in the second
    PASS  gds records: only BGNLIB, BGNSTR records differ (249 of 16005275)
    PASS  gds xor: no xor polygon and no unmatched text on 42 layers of ontinyent_sch

A third merge of release 1.0 with another hash seed, another time zone and
another working folder gave ``323d0512748c`` again. The run of release 1.1 was
repeated after the make targets took their layout folder from the views'
release, with the same checksums and results.

Bad inputs
----------

``make gds-xor-bad`` copies the GDS with one element of the top cell moved
36 nm east in its XY record, every other byte kept. Both checks failed on both
copies, as they must::

    move: element at byte 117347094 on 30/0 of ontinyent_sch, 144 database units east, into build/gds_repeat/1.0/moved_30_0.gds
    FAIL  gds records: 1 of 15938595 records differ, in XY
    FAIL  gds xor: 3 xor polygons and 0 unmatched texts on 42 layers of ontinyent_sch
    move: element at byte 67848566 on 30/2 of ontinyent_sch, 144 database units east, into build/gds_repeat/1.0/moved_30_2.gds
    FAIL  gds records: 1 of 15938595 records differ, in XY
    FAIL  gds xor: 0 xor polygons and 2 unmatched texts on 42 layers of ontinyent_sch

Both scripts also fail, with exit code 2, on a missing file and on a file cut
off in the middle.

Notes
-----

The register files have no layout in the GDS (the merge leaves them empty, as
allowed), so the XOR cannot see a moved register file. The record comparison
can, because their references are records of the top cell, and it found them
unchanged.

The first build of each release with the fix writes new bytes once, because
the GDS rule reruns when the merge script changes. After that, every merge of
the same DEF gives the checksums above. The DRC draws on record were judged on
``ef7450bd2f02`` and ``9567413e2d1c``. Their shapes are those of the new files,
but the window count of the DRC draws groups runs by the GDS checksum, so draws
on the new bytes are counted apart from them.

The sign-off command was not run on the new GDS.
