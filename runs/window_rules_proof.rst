PIM window start rules on release 1.2
=====================================

Release 1.2 makes the start of a PIM window keep two sets of rules that
releases 1.0 and 1.1 broke: ``ACTAB`` waits for every activate and refresh rule
of every bank, and the window's first ``MAC`` or ``PWR`` waits for the column
spacing and turnaround of the normal columns before it ("Ontinyent-SCH
interface", section PIM windows). ``make eco12-formal`` proves both on the
release 1.2 RTL, and ``make eco12-formal-bad`` shows each failing on the release
1.1 RTL and with a wrong wait (``eco/formal/window_rules.sby``,
``eco/formal/window_rules_props.sv``, ``mk/eco_formal_1_2.mk``). The RTL is that
of the release commit 78cf621, which the runs rebuilt with ``make eco-src
eco12-src``.

What is proved
--------------

The harness holds the window unit, one pseudo-channel (``sch_pchan`` at queue
depth 12), and its channel's PIM sequencer and lane, wired as ``sch_channel``
wires them. Counters in the harness count the cycles since each command at the
lane's register inputs, where the picker's row grants, the issued columns and
the sequencer's all-bank commands meet. The lane loads all three into one
register with no enable, so every spacing there is the spacing at the lane
pins. At each command the counters are compared with the timing registers. The
design's timers and ready bits appear only in the steps of the proof, never in
a rule, since on release 1.1 the drain's ``PREA`` reloaded the timer itself
and its ready bits looked fine.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Rule
     - At
     - Since
   * - (a) ``T_RP``
     - every ``ACTAB``
     - the last ``PRE`` or ``PREA`` to each of the 16 banks, whether from the
       picker, a refresh, the drain or the window's closing ``PREA``
   * - (a) ``T_RFC``
     - every ``ACTAB``
     - the last ``REF`` to each of the 16 banks
   * - (a) ``T_RRD``, ``T_FAW``
     - every ``ACTAB``
     - the last activate, and the fourth activate back (``ACT`` and ``ACTAB``
       both count)
   * - (b) ``T_RCD``
     - every ``MAC`` and ``PWR``
     - the last ``ACT`` or ``ACTAB``
   * - (b) ``T_CCD_L``
     - every ``MAC`` and ``PWR``
     - the last column to each of the four bank groups, an all-bank column
       counting in every group
   * - (b) ``T_CCD_S``
     - every ``MAC`` and ``PWR``
     - the last column of any kind, the window before included
   * - (b) ``T_WTR``, ``T_RTW``
     - ``MAC``, ``PWR``
     - the last ``WR`` or ``PWR`` before a ``MAC``, the last ``RD`` or ``MAC``
       before a ``PWR``

Each rule is a labelled assertion (``rp_kept``, ``rfc_kept``, ``rrd_kept``,
``faw_kept``, ``rcd_kept``, ``ccd_l_kept``, ``ccd_s_kept``, ``wtr_kept``,
``rtw_kept``). The proofs are SymbiYosys tasks (smtbmc with yices) that end in
a 1-induction. Everything the induction needs is asserted with the rules and
proved with them: the window's states, the pseudo-channel's grants, refresh
and start-up, how each of the design's timers bounds the matching counter, and
that ``win_ready``, ``row_idle`` and ``col_ready`` report only waits that are
over. Rule (a) is proved in four parts (``precharge``, ``refresh_low`` and
``refresh_high`` for ``T_RFC`` of banks 0 to 7 and 8 to 15, ``spacing``), each
with the steps it needs. Taken whole, ``T_RFC`` ran past its 600 s limit.

Assumptions
-----------

* Only pseudo-channel 0 is modelled. The eight are the same RTL (``PC_INDEX``
  is read nowhere), and the window sees the other seven only through
  ``win_ready``, ``row_idle``, ``col_ready``, ``refresh_owed`` and
  ``region_block``, which are free in every cycle, as are the other channels'
  head descriptors. The window ANDs or ORs them, so the rules hold whatever the
  others do, and so on each pseudo-channel. Channel 0 stands for the four in
  the same way, as the window builds each channel's strobes with the same
  expression of the channel's index. The lane's other slot is left silent.
* Requests into the queue are free in kind, bank, row, columns, length,
  region and tag, one per cycle at most, except that none arrives while
  ``init_done`` is low, as the intake holds ``noc_req_ready`` low until every
  pseudo-channel has closed its banks. The same holds for descriptors.
  ``dp_col_stall``, ``normal_empty``, ``region_inflight``,
  ``PIM_CTRL.ENABLE``, ``PIM_FORCE`` and ``PIM_GAP`` are free in every cycle.
* The register files' read data is free in every cycle, so every payload and
  descriptor is covered.
* The timing registers are held constant from reset, anywhere in their range
  at or above the floors that the register file applies. No narrower range was
  needed. A write during traffic is not covered.
* The core is reset in the first cycle, and the reset is free afterwards. A
  reset clears the counters, because the lane is zero in reset and the first
  command after it is the ``PREA`` 256 cycles later, beyond every timing value.
* ``scan_en`` is low, and the clock gates are turned into clock enables
  (``formalff -declockgate``).

Results
-------

``make eco12-formal`` and then ``make eco12-formal-bad`` ran on the harness of
commit fee130c with Yosys 0.69 (read_slang), SBY 0.68, Yices 2.7.0 and ABC, one task
per CPU on CPUs 11 and 12. The failing runs search from reset with ``abc bmc3``
to step 300 and check the rules from step 250, since every trace spends 256
cycles in the start-up wait before its first command. They leave the steps of
the proof out, so the first assertion to fail is a rule.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 10 48

   * - Task
     - RTL
     - Verdict
     - Time
     - Outcome
   * - ``precharge``
     - 1.2
     - PASS
     - 94 s
     - (a) ``T_RP``, successful proof by k-induction
   * - ``refresh_high``
     - 1.2
     - PASS
     - 44 s
     - (a) ``T_RFC`` of banks 8 to 15, the same
   * - ``refresh_low``
     - 1.2
     - PASS
     - 17 s
     - (a) ``T_RFC`` of banks 0 to 7, the same
   * - ``spacing``
     - 1.2
     - PASS
     - 49 s
     - (a) ``T_RRD`` and ``T_FAW``, the same
   * - ``columns``
     - 1.2
     - PASS
     - 15 s
     - (b), the same
   * - ``activate_1_1``
     - 1.1
     - FAIL
     - 429 s
     - ``rfc_kept`` at step 269
   * - ``columns_1_1``
     - 1.1
     - FAIL
     - 687 s
     - ``ccd_l_kept`` and ``ccd_s_kept`` at step 271
   * - ``activate_wrong``
     - 1.2
     - FAIL
     - 1,024 s
     - ``rfc_kept`` asked as ``T_RFC`` plus ``T_RP``, at step 270
   * - ``columns_wrong``
     - 1.2
     - FAIL
     - 825 s
     - ``ccd_l_kept`` asked as ``T_CCD_L`` plus ``T_RCD``, at step 271

``make eco12-formal`` took 158 s and ``make eco12-formal-bad`` 1,711 s. The
proofs have since joined ``make test``, which CI runs, and take five CPUs by
default, one task each. In a clean clone of commit 330443a with an empty HOME
they passed in 106 s, the ``precharge`` task setting the time. The make
file's own checks were each seen to fail once on a bad input. With
``ECO12_SRC`` pointed at the release 1.1 copy, ``make eco12-formal`` fails, each
task ending ERROR on the missing ``row_idle`` and ``col_ready`` ports. Given a
wrong expected rule (``rcd_kept`` for ``columns_wrong``), ``make
eco12-formal-bad`` fails with FAIL_OTHER, the run having failed at
``ccd_l_kept`` (867 s).

The failing traces on release 1.1 are the defect itself. Commands at the lane,
by step:

.. code-block:: text

   activate_1_1   T_RP 2, T_RFC 18, T_RAS 3
     256 PREA (start-up)    260 ACT bank 1     262 REF bank 0
     265 PREA (drain)       269 ACTAB          rfc_kept: 7 cycles since the REF

   columns_1_1    T_RCD 2, T_RP 2, T_RTP 2, T_CCD_L 65, T_CCD_S 32
     256 PREA (start-up)    260 ACT bank 4     263 RD bank 4
     265 PREA (drain)       269 ACTAB          271 MAC
     ccd_l_kept, ccd_s_kept: 8 cycles since the RD

The drain's ``PREA`` came 3 cycles after the ``REF`` and reloaded bank 0's row
timer with ``T_RP``, and the first ``MAC`` followed ``ACTAB`` by ``T_RCD`` alone.
Release 1.2 holds the same start back: the drain waits for ``row_idle``, and the
``MAC`` for ``col_ready``. The wrong waits fail on release 1.2 as they should: an
``ACTAB`` 6 cycles after a ``REF`` with ``T_RFC`` 3 and ``T_RP`` 4, and a second
``MAC`` 2 cycles after the first with ``T_CCD_L`` 2 and ``T_RCD`` 2.

What is not covered
-------------------

* The window's other commands (the closing ``PREA`` after ``T_RAS``, ``T_RTP``,
  ``T_WR`` and the column spacing, and the end ``T_RP`` after it), the first
  normal column after a window, the normal commands' own rules and timing
  writes during traffic are not asked here. They rest on the testbench.
* The first column's latency, one cycle after the rules allow it, is not
  asked. The proofs show only that it never comes early.
* The harness's register files return free data, so a rule that depends on the
  data that the queue stores would not be seen. None of these does.

While the harness was built, the register files' read data was first left
undriven through ``prep``, which took it for a constant and folded the
window's column strobe of channel 0 to zero, so that no ``MAC`` could issue and
a column proof passed for that reason. The data is now made free before
``prep``, and the failing runs above show ``MAC`` issuing.
