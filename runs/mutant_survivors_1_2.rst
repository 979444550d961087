Mutant survivors on the release 1.2 testbench
=============================================

Seven survivors of the mutant draws of seeds 2 to 4 were neither caught at the
pins nor proved invisible when the draws ran on the release 1.0 configuration
(record Mutant draws of seeds 2 to 4). We applied each of them by hand to the
release 1.2 RTL and ran the twelve runs of the release 1.2 testbench on each.
Two are caught now, four are proved invisible on the 1.2 RTL (three of them
under assumptions taken from the block and not proved), and the one in the
register port stays a survivor.

How the runs were made
----------------------

For each mutant we copied the patched sources of ``make eco12-src`` in the
build folder and made the draw's change in the copy, read from the draw's
``mutants.csv`` and the mutated netlist beside it. ``sch_bank_table`` and
``sch_queue`` serve all eight pseudo-channels, so where a mutant sits in one of
them, the copy gives the unit a parameter that is set only in that
pseudo-channel (``PC_INDEX`` of ``sch_pchan``). The copies of mutants 24, 107
and 25 carry the same edits of ``sch_bank_table`` that ``formal/mutate.py``
makes for their proofs. The bench was built as
``tools/sim.mk`` builds it, with three compile jobs instead of four, on CPUs 8
to 10, and the runs of ``eco/runs_1_2.txt`` ran three at a time. The mutated
copies and their logs stay in the build folder and are not committed.

On the clean 1.2 RTL all twelve runs passed, and the bench took 285 s to
build. The mutant builds took 273 s to 322 s. For every mutant that survived
we also compared each run's log with the clean run's, leaving out the
simulator's closing report, and all twelve logs were the same line for line.

.. list-table::
   :header-rows: 1
   :widths: 9 30 21 40

   * - Seed, mutant
     - Change, and its unit
     - Place in release 1.2
     - Result on the 1.2 testbench, and what was done
   * - 2, 24
     - bank 15's reset write of its row timer goes to bank 7, so bank 15
       keeps its count through the reset (``sch_bank_table`` of PC7)
     - unchanged, the unit is not patched
     - not caught. The row timer feeds the new ``row_idle``, so we proved it
       invisible (``pchan_timer_1_2`` task ``s2_24``)
   * - 2, 107
     - bank 2's row timer is also written in reset, so it takes its next
       count instead of 255 (``sch_bank_table`` of PC0). The draw's netlist
       mutates the write of bank 2 only.
     - unchanged
     - not caught. Proved invisible as 24 (task ``s2_107``)
   * - 3, 25
     - bank 6's precharge timer resets to 223 instead of 255, bit 5 of the
       constant inverted (``sch_bank_table`` of PC2)
     - unchanged
     - not caught. The precharge timers hold the drain and the refresh
       unit, whose running bit is in ``row_idle``, so we proved it
       invisible (task ``s3_25``)
   * - 3, 106
     - PC3's ``pim_write`` stuck at 0, so its clock gate, bank table and
       timing checker do not see the window's ``PWR`` (``sch_pim_window``)
     - the assignment ``pim_write[2*c+1]`` moved from line 322 to line 364
     - caught by ``+test=port_window,pim +seed=2``, 9 errors, the first
       ``ERROR cycle 46850: PC3 T_WTR: RD to bank 8 column 30 is 6 cycles
       early``, and by ``+test=port_window,pim_queue +seed=1``, 13 errors
   * - 3, 109
     - the term ``!region_inflight`` of the window's ``set_ready`` stuck at
       1 (``sch_pim_window``)
     - the assignment moved from line 77 to line 83
     - not caught. Proved to change nothing (``region_flight`` task
       ``prove``)
   * - 4, 13
     - the state compare of the register port's read data register reads
       bit 0 of the state as 1, so the register also loads the core's
       acknowledge data in the idle state (``sch_csr_port``)
     - unchanged, the unit is not patched
     - not caught. Left as a survivor, since release 1.2 does not touch the
       register port
   * - 4, 20
     - bit 0 of ``sets_done`` stuck at 1 in the compare with the tag of a new
       entry (``sch_queue`` of PC3)
     - unchanged
     - caught by ``+test=port_window,pim +seed=2``, 15 errors, the first
       ``ERROR cycle 28005: PC3 RD txid 2 bank 5 row 16 column 12 returned
       00000000, reference c000000c``, and by ``+test=port_window,pim_queue
       +seed=1`` (14) and ``+test=resets +seed=1`` (4)

The first run in the list that fails is ``+test=port_window,pim +seed=2`` for
both caught mutants. The 1.2 testbench therefore catches 2 of the 7, and the
testbench was not changed for this work.

Mutant 106 leaves PC3's timing checker without the window's ``PWR``, so a read
on PC3 after the window follows the last ``PWR`` by less than ``T_WTR``. PC2
runs the same descriptor and still counts it, and the window's first column
waits for the ``col_ready`` of all eight, so only a normal read on PC3 shows
the fault. The rounds of ``port_window`` with a long ``T_WTR`` make such reads.

Mutant 20 makes a region request that was accepted behind a set ready at
insertion whenever ``SETS_DONE`` is even, so the request can pass that set,
and a read then returns the row as it was before the set's ``PWR``. The
``resets`` program is not changed by the 1.2 testbench patch, so we take the
later drain of release 1.2, which lets row hits issue during the settle time,
to be what shows the mutant in that run. We did not run the mutant on the 1.1
RTL to confirm this.

Mutant 13 changes ``csr_rdata`` only in the idle state, while ``csr_ack`` is
low. The interface defines ``csr_rdata`` only while ``csr_ack`` is high, so
by our reading of the RTL no legal observation shows it. We did not prove
this.

Proofs
------

``make formal-draws-1-2`` makes the patched copy, writes the mutated copies
of the 1.2 ``sch_pchan`` with ``formal/mutate.py --root``, runs the pin-cone
check on the 1.2 RTL and then the four proofs, each a SymbiYosys task alone on
one of the CPUs of ``FORMAL_CPUS``. ``make formal-draws-1-2-bad`` runs their
bad inputs and fails unless each ends FAIL. The pin-cone check found every
pin of the 12 register files and 12 clock gates driven from rising core_clk
edges on the 1.2 RTL, as on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mutant
     - Proof
     - Bad input
   * - seed 2, 24 and 107
     - ``pchan_timer_1_2`` tasks ``s2_24`` and ``s2_107``: miter of the 1.2
       ``sch_pchan`` and its copy with the mutated bank table, registers
       shared by ``formal/share_state.py``, smtbmc yices, k-induction of
       depth 1, 62 s and 61 s. While the two row timers differ, the
       original is in the after-reset wait: every bank open, no
       ``init_done``, no entry, refresh or grant, and either the PREA
       registered or every row timer at 255 minus the PREA counter. The
       PREA then reloads both timers.
     - without the assumption on insertion (tasks ``s2_24_bad`` and
       ``s2_107_bad``) the invariant fails at step 2, and the plain miter
       on the outputs (``s2_24_outputs``, ``s2_107_outputs``) shows
       ``entry_freed`` differing at step 3
   * - seed 3, 25
     - task ``s3_25``: the same miter on the precharge timer, 58 s. During
       the wait the original's counts are 255 minus the PREA counter and the
       copy's 223 minus it, down to zero. The copy's ready bit rises 32
       cycles early, but the drain needs the bits of every bank, the others
       rise with the original's, the refresh unit waits for ``init_done``,
       and both counts are zero when the PREA is registered.
     - without the assumption on window commands (``s3_25_bad``) the
       invariant fails at step 2
   * - seed 3, 109
     - ``region_flight`` task ``prove``: on the intake, the four sequencers
       and the window, ``region_inflight`` and all four ``head_valid`` are
       never high together, so ``set_ready`` never depends on the term.
       k-induction of depth 6 with the descriptor counts of each channel as
       invariants, 14 s. A region request in flight with the tag of the sets
       done was accepted before the last descriptor of every set that is not
       done, and that descriptor reaches the head of its queue no sooner
       than two cycles after the request's last cycle in the in-flight
       check.
     - the false property that ``region_inflight`` is never high while any
       one head is valid (``bad``) fails at step 7

On commit 03bce3d, ``make formal-draws-1-2`` passed every proof in 76 s and
``make formal-draws-1-2-bad`` ended every bad input in FAIL in 86 s, on CPUs 8
to 10 (``FORMAL_CPUS``), against the limit of 300 s for each task. Because
``formal/mutate.py`` and the pin-cone rules changed, we also ran ``make
formal``, ``make formal-draws`` and their bad inputs with the same two files,
and each proof passed and each bad input failed as before.

Assumptions
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Assumption
     - Used by
     - Status
   * - no request is inserted while ``init_done`` is low
     - ``pchan_timer_1_2``
     - from the block, as for mutant 94 (record Mutant survivors), not proved
   * - no window strobe (``ACTAB``, column or ``PREA``) reaches a
       pseudo-channel while its ``init_done`` is low, because the window
       strobes only after it has seen ``win_ready`` of all eight, which
       needs ``init_done``, and both are reset by the same core reset
     - ``pchan_timer_1_2`` task ``s3_25``
     - from the block, not proved
   * - the register files' and clock gates' pins come from rising core_clk
       edges
     - ``pchan_timer_1_2`` (``formalff -declockgate``)
     - proved on the 1.2 RTL by the pin-cone check of ``make
       formal-draws-1-2``
   * - every signal that the pseudo-channels drive is free, and the
       descriptor register file reads free data
     - ``region_flight``
     - an over-approximation of the block, so it needs no proof
   * - the block starts from a core reset, and both miter copies start in
       one state
     - every proof
     - as in the record Mutant draws of seeds 2 to 4

The draws on release 1.2
------------------------

The sign-off's mutant check then ran at the same seeds on the release 1.2
configuration (``make mutant-draws MUTANT_DRAW_CONFIG=signoff/ontinyent_sch_1_2.toml``),
which draws from the 1.2 RTL, so the draws are not the same mutants as those
above, though many fall on the same places. Each draw passed its bars:

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules
     - Control logic
     - Survivors
   * - 2
     - 26 of 30
     - 19 of 20
     - 7 (a clock gate's column term), 8 (refresh one cycle sooner), 14 (the
       acknowledge synchronizer's reset value), 24 (a row timer written into
       another bank), 108 (PC0's row timers written in every cycle)
   * - 3
     - 26 of 30
     - 17 of 20
     - 9 (bit 2 of the window's ``T_RP`` wait stuck at 1), 11 (the reset
       synchronizer's test-mode term), 13 (a register file written on the
       falling edge), 25 (a precharge timer load bit), 105 (a clock gate held
       open), 108 (a descriptor read enable), 109 (``region_inflight`` ignored
       in ``set_ready``)
   * - 4
     - 27 of 30
     - 20 of 20
     - 13 (the register port's read data register), 15 (a register file
       written on the falling edge), 20 (bit 0 of ``sets_done`` stuck at 1 in
       PC3's queue)

Seed 4's mutant 20 survives this draw, while our hand-made copy of it above
failed two runs. The draw puts the stuck bit into the compare of one queue's
``order_ready_next`` only, and our copy into every use of ``sets_done`` in that
queue, so the two are different mutants. The draw's mutant was not traced.
Two survivors were caught on release 1.1's testbench and RTL: seed 2's mutant
14, caught then only by a run's time-out, and seed 3's mutant 9, which delays
the window's release of normal traffic by four cycles and was caught then by
the owed-refresh check under the old ``port_window`` timing profiles. Mutant 9
lies in a unit that release 1.2 changes, and it breaks the interface's
sentence that traffic resumes ``T_RP`` after the closing ``PREA``. The
testbench does not bound that resumption, since it would have to know when a
waiting request or owed refresh may first issue, and it gained no such check
in this release. The others are survivors or places of survivors already
listed above or in the record Mutant draws of seeds 2 to 4.

What was not checked
--------------------

* Mutant 13 of seed 4 survives the 1.2 testbench, and it is neither caught
  nor proved invisible.
* The sign-off's mutant check was not run on the 1.2 configuration for this
  record, and its figures count testbench kills only, so the four proofs do
  not change them.
* The hand-made copies were not compared with the draws' mutated netlists by
  an equivalence check. Each change was read from the netlist, and the proofs'
  copies are made by ``formal/mutate.py`` from the same reading.
* The two caught mutants ran only on the 1.2 RTL, so we do not know whether
  the 1.2 testbench would catch them on release 1.1.
* The proofs do not cover power, the netlists or the layout.
