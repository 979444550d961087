PIM window start rules on releases 1.2 and 2.0
==============================================

Release 1.2 makes the start of a PIM window keep two sets of rules that
releases 1.0 and 1.1 broke: ``ACTAB`` waits for every activate and refresh rule
of every bank, and the window's first ``MAC`` or ``PWR`` waits for the column
spacing and turnaround of the normal columns before it ("Ontinyent-SCH
interface", section PIM windows). ``make eco12-formal`` proves both on the
release 1.2 RTL, and ``make eco12-formal-bad`` shows each failing on the release
1.1 RTL and with a wrong wait (``eco/formal/window_rules.sby``,
``eco/formal/window_rules_props.sv``, ``mk/window_rules_formal.mk``). The RTL is that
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

Release 2.0
-----------

Release 2.0 keeps the function of release 1.2 and adds clock gates. Each
register-file port's clock runs through its own ``sch_clock_gate``, and two
groups of rarely loaded registers get gates of their own: the queue entries'
insertion fields (``u_entry_gate`` in ``sch_queue``) and each bank's open row
(``u_row_gate`` in ``sch_bank_table``). The window unit and the command path
are those of release 1.2, so we ask the same rules of the same harness. ``make
rel20-formal`` runs the five proofs on the release 2.0 RTL (``REL20_SRC``), and
``make rel20-formal-bad`` the four failing runs. Their tasks are those of
release 1.2 with ``_2_0`` added to the name.

Changes to the harness
~~~~~~~~~~~~~~~~~~~~~~

No rule and no step of the proof changed. The harness changed in three places.

* ``sch_pim_seq`` has a new ``scan_en`` port, which we tie to the harness's
  ``scan_en``, held low as before. ``sch_queue`` and ``sch_bank_table`` get
  theirs through ``sch_pchan``. The connection is made under ``RELEASE_2_0``,
  and that define and ``RELEASE_1_1`` now come from the task header, so the
  script has a single ``read_slang`` line.
* ``formalff -declockgate`` runs twice. The entry and open-row gates take
  their clock from the pseudo-channel's ``gated_clk``, not from ``clk``. One
  pass moves each gated register onto its gate's input clock only, which left
  76 registers (five insertion fields of 12 entries, and 16 open rows) on
  ``gated_clk`` with their own gate's enable. The proof has a single clock and
  would have loaded them whenever that enable was high, whether the
  pseudo-channel's gate was open or not. The second pass moves them on to
  ``clk`` with both enables ANDed.
* A ``select -assert-none`` after ``opt`` fails the task if any register is
  left on a clock other than ``clk``.

The two passes are sound because a register behind two gates takes an edge
exactly when both latches hold a high enable as ``clk`` rises, and each latch
holds the value that its enable had at the end of the low phase, which in the
proof is the enable's value in that cycle. A register on ``clk`` enabled by
the AND of the two therefore takes the same value in every cycle. That the
enables settle before the edge is a matter for the clock-gating checks of
static timing, not for this proof. The register-file gates need no model,
since their clocks reach only the harness's register files, which have no
logic and return free data in every cycle. The gates then drive nothing and
are removed with the rest of the unused logic.

The failing runs of release 1.1 need a release 1.1 window with the release 2.0
gates. ``make rel20-formal-bad`` builds it in
``build/rel20_formal_bad/gated_1_1`` from the release 1.1 copy and the release
2.0 patch, applied with no fuzz. The patch's one change outside the harness, the
ID register's value in ``sch_csr``, does not apply to release 1.1 and is left
out. The copy then differs from the release 2.0 copy only in the files that
release 1.2 patched. The runs on the plain release 1.1 RTL remain in ``make
eco12-formal-bad``.

Results on release 2.0
~~~~~~~~~~~~~~~~~~~~~~

``make rel20-formal`` and then ``make rel20-formal-bad`` ran on commit 4373ace
with the tools named above, one task per CPU on CPUs 8 to 11.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 44

   * - Task
     - RTL
     - Verdict
     - Time
     - Outcome
   * - ``precharge_2_0``
     - 2.0
     - PASS
     - 99 s
     - (a) ``T_RP``, successful proof by k-induction
   * - ``refresh_high_2_0``
     - 2.0
     - PASS
     - 20 s
     - (a) ``T_RFC`` of banks 8 to 15, the same
   * - ``refresh_low_2_0``
     - 2.0
     - PASS
     - 18 s
     - (a) ``T_RFC`` of banks 0 to 7, the same
   * - ``spacing_2_0``
     - 2.0
     - PASS
     - 21 s
     - (a) ``T_RRD`` and ``T_FAW``, the same
   * - ``columns_2_0``
     - 2.0
     - PASS
     - 14 s
     - (b), the same
   * - ``activate_1_1_2_0``
     - 1.1 with 2.0 gates
     - FAIL
     - 511 s
     - ``rfc_kept`` at step 269
   * - ``columns_1_1_2_0``
     - 1.1 with 2.0 gates
     - FAIL
     - 620 s
     - ``ccd_l_kept`` and ``wtr_kept`` at step 271
   * - ``activate_wrong_2_0``
     - 2.0
     - FAIL
     - 692 s
     - ``rfc_kept`` asked as ``T_RFC`` plus ``T_RP``, at step 270
   * - ``columns_wrong_2_0``
     - 2.0
     - FAIL
     - 474 s
     - ``ccd_l_kept`` asked as ``T_CCD_L`` plus ``T_RCD``, at step 271

``make rel20-formal`` took 113 s, set by ``precharge_2_0`` and then
``columns_2_0`` on the same CPU, and ``make rel20-formal-bad`` 692 s. An
earlier run of both on the same files took 110 s and 759 s. The default
``REL20_FORMAL_CPUS`` is five CPUs, as for release 1.2, so once the proofs run
in ``make test`` the longest task alone should set the time, about 100 s. That
was not measured, since only four CPUs were free.

The gated release 1.1 copy fails by the defect itself, at the same steps as
the plain release 1.1 RTL. Commands at the lane, by step:

.. code-block:: text

   activate_1_1_2_0   T_RP 2, T_RFC 35, T_RAS 2
     256 PREA (start-up)    260 ACT bank 8     262 REF bank 0
     265 PREA (drain)       269 ACTAB          rfc_kept: 7 cycles since the REF

   columns_1_1_2_0    T_RCD 2, T_CCD_L 167, T_WTR 9
     256 PREA (start-up)    260 ACT bank 0     263 WR bank group 3
     265 PREA (drain)       269 ACTAB          271 MAC
     ccd_l_kept, wtr_kept: 8 cycles since the WR

One run macro
~~~~~~~~~~~~~

The proofs of release 1.1 (``make eco-formal``) and those of the window rules
had two copies of the same run loop. Both now call ``proof_run``
(``mk/proof_run.mk``), which takes the ``.sby`` file, the RTL folders by
label, the list of runs and the CPUs. Each CPU runs its share of the list in
turn, so no two tasks ever share a CPU, where the release 1.1 loop had started
all its tasks at once. A run counts only with the verdict listed for it, and
the macro keeps the rules of both old loops: ``UNDECIDED`` for an ``UNKNOWN``
whose induction step failed no assertion, ``FAIL_OTHER`` for a ``FAIL`` by a
rule not named with the run, and ``ERROR`` for a run with no status. Both
``.sby`` files now read their RTL folder from ``FORMAL_RTL``. The old and new
loops gave the same verdicts and the same failing assertions, on CPUs 8 to 11,
and so did the release 1.2 runs on the harness changed for release 2.0. The old
loop ran on commit 6fd9a15, ``proof_run`` on commit bec8f8c, and the runs on
the release 2.0 harness on commit 4373ace. With the old loop, ``make
eco-formal`` and ``make eco-formal-bad`` were run in groups of four tasks to
keep to one task per CPU.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Command
     - Old loop
     - ``proof_run``
   * - ``make eco-formal``
     - 8 PASS, 1 s
     - 8 PASS, 2 s
   * - ``make eco-formal-bad``
     - 14 FAIL, 2 UNKNOWN with the induction failed, 4 s
     - the same, 4 s
   * - ``make eco12-formal``
     - 5 PASS, 110 s
     - 5 PASS, 114 s, and 107 s on the release 2.0 harness
   * - ``make eco12-formal-bad``
     - 4 FAIL by the named rules, 1,711 s on two CPUs (above)
     - the same, 1,109 s on four CPUs, and 952 s on the release 2.0 harness

Each new check was seen to fail once on a bad input, on the files of commit
4373ace:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - ``precharge_2_0`` with one ``formalff -declockgate`` pass
     - ERROR, the ``select`` listing ``u_pchan.u_banks.clk``, the
       pseudo-channel's gated clock as the bank table names it
   * - ``make rel20-formal`` with the ``2.0`` label on the release 1.2 RTL
     - ERROR in each task, ``port 'scan_en' does not exist in 'sch_pim_seq'``
   * - ``make rel20-formal`` with a run labelled ``2.1``
     - ERROR, ``no RTL folder for 2.1``
   * - ``make rel20-formal-bad`` with ``rcd_kept`` named for
       ``columns_wrong_2_0``
     - FAIL_OTHER, the run having failed at ``ccd_l_kept`` (482 s)

Packed queue fields and open rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs above were made on the first form of the release 2.0 patch, in which
the gated queue fields (``bank_q``, ``row_q`` and ``tag_q`` in ``sch_queue``)
and the open rows (``open_row_q`` in ``sch_bank_table``) were unpacked arrays.
Written on several gated clocks, each of them was read as a memory with one
write port per entry or bank, which the sign-off's RTL comparison and mutant
proofs could not take. The patch now declares the four as packed arrays. In
the run of ``make rel20-formal`` on commit ebc9289, the first with the packed
arrays, ``precharge_2_0`` reached its 600 s time-out with the induction step
still open, and ``spacing_2_0`` took 133 s.

We first checked that the unpacked form had been modelled correctly. Before
``formalff`` the four memories had 12 or 16 write ports, each clocked by its
own ``entry_clk`` or ``row_clk``. The first pass moved every port to
``gated_clk`` (``u_pchan.u_banks.clk`` in the log) and ANDed its write enable
with the input of its gate's latch. The second moved it to ``clk`` and ANDed
in the pseudo-channel gate's enable, exactly as for the flops, and
``memory_map`` then built one register per bit. A study proof confirmed this
on both forms. Shadow copies of the four fields, loaded on ``clk`` whenever
the pseudo-channel gate's enable and the entry's insertion or the bank's
activate were both high, stayed equal to the fields (1-induction, PASS in
about 9 s on each form). A shadow loaded in every cycle failed at once on the
packed form.
The ports were therefore written exactly when the real registers are.

The two forms give the same model, with 1,907 state bits and the same 79
assertions, and differ only in the netlist's shape. ``memory_map`` had built
1,347 one-bit registers, each with its own write mux, where the packed form
has 835 wider registers with enables. Yices's time on the ``T_RP`` induction
step depends on that shape, and we could not tie it to one structure. Splitting
the packed registers into single bits, as ``memory_map`` had, did not bring
the old time back.

The fix takes the open rows and the entries' rows and tags as free values in
``precharge_2_0`` and ``spacing_2_0`` (the ``rows_free`` tasks of the ``.sby``
file, with ``cutpoint`` after the clock select). A cut signal can take any
value in any cycle, its real value among them, so the cut model has every
trace of the RTL and a proof on it holds on the RTL. No rule or step reads a
row or a tag. They decide only row hits, ordering hazards and the order of
region requests. The granted bank, which the steps read, is not cut. Two
selects guard the cut. One fails the task if the three names no longer match,
and the other if a cut bit reaches an assertion through logic alone, checked
bit by bit on a mapped copy of the model. The lane's row collision assertion
is left out of that check. It reads the OR of the whole row command, but a
granted row is sent only in an ACT, whose top bit is set, so the OR never
depends on the row. It still passes on the cut model.

The study runs below used the harness of commit 15cedf3 with the cuts and
splits added as task options, one task per CPU on CPUs 8 to 14. They are not
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - ``precharge_2_0`` model
     - Result
   * - Unpacked fields (first patch)
     - PASS, 112 s (an earlier run, read from its log)
   * - Packed fields
     - TIMEOUT at 601 s (commit ebc9289, read from its log)
   * - Packed, registers split into single bits
     - no verdict after 15 min, stopped
   * - Packed, induction depth 2
     - no verdict after 15 min, stopped
   * - Packed, ``abc pdr``
     - no verdict after 8 min, stopped
   * - Cut open rows and tags
     - no verdict after 9 min, stopped
   * - Cut open rows and tags, and the entries' conflict bits
     - no verdict after 9 min, stopped
   * - Cut open rows and tags, and the row comparisons
     - no verdict after 10 min, stopped
   * - Cut entry rows alone
     - no verdict after 5 min, stopped
   * - Cut open rows, entry rows and tags
     - PASS, 158 s and 199 s, 190 s with the registers split, 231 s at depth 2

Cutting ``spacing_2_0`` the same way brought it from 133 s to 53 s in the
study. The release 1.2 tasks and the other seven release 2.0 tasks read the
same configuration as before, which ``sby --dumpcfg`` showed for every task.
``make rel20-formal`` and ``make eco12-formal`` then ran on commit 4850d50,
``make rel20-formal-bad`` beside the latter, with the same tools, one task per
CPU.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Commit ebc9289
     - Commit 4850d50
   * - ``precharge_2_0``
     - TIMEOUT, 601 s
     - PASS, 208 s
   * - ``spacing_2_0``
     - PASS, 133 s
     - PASS, 66 s
   * - ``refresh_high_2_0``, ``refresh_low_2_0``, ``columns_2_0``
     - PASS, 17 s, 22 s, 23 s
     - PASS, 17 s, 18 s, 18 s
   * - ``make rel20-formal``, CPUs 8 to 12
     - fails, 601 s
     - 5 PASS, 208 s
   * - ``make rel20-formal-bad``, CPUs 8 to 11
     - not run
     - 4 FAIL by the named rules, 981 s
   * - ``make eco12-formal``, CPUs 12 to 14
     - not run
     - 5 PASS, 135 s (``precharge`` 111 s)

Each new select was seen to fail once on a bad input, on the files of commit
4850d50. ``precharge_2_0`` on a copy of the unpacked form ended ERROR with
``selection contains 0 elements instead of the asserted 3``, and with
``bank_q`` added to the cut it ended ERROR with the second select listing
``rp_kept`` and four step assertions that read the granted bank.

Not run or not covered on release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The five proofs were timed on four CPUs on commit 4373ace, and on the five
  of the default on commit 4850d50.
* No bad input ended ``UNKNOWN`` without a failed induction step, so the
  ``UNDECIDED`` branch of ``proof_run`` was not seen to fail.
* ``scan_en`` is held low, so the gates' test enable and scan shift are not
  covered. The register-file gates are not in the proof, as the register
  files return free data.
* The proofs of the surviving mutants (``make formal``) keep their own run
  loop, which takes one verdict for a whole list. They were not run, and
  ``formal/pchan_timer_miter.sv`` and ``formal/pchan_miter.sv``, which only
  they read, were left as they are.
* ``make test``, which runs ``make rel20-formal`` beside the bench checks in
  CI, was not run with the cut.
* The solver's time on the packed form has no single cause that we could
  name. The cut's margin, 208 s against the 600 s time-out, is measured and
  not bounded, and a later Yosys or Yices may move it.
* The lane's row collision assertion is exempt from the cut check by the
  argument above, not by a check.
* The shadow proofs ran on a copy of the harness with the shadow registers
  added, and the study runs with task options added. Neither is kept in the
  repository.
