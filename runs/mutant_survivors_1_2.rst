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
testbench did not bound that resumption then. It does now, and catches the
mutant (section The draws again on the later 1.2 testbench). The others are survivors or places of survivors already
listed above or in the record Mutant draws of seeds 2 to 4.

What was not checked
--------------------

* Mutant 13 of seed 4 survives the 1.2 testbench, and it is neither caught
  nor proved invisible here. The next section proves it.
* The sign-off's mutant check was not run on the 1.2 configuration for this
  record, and its figures count testbench kills only, so the four proofs do
  not change them.
* The hand-made copies were not compared with the draws' mutated netlists by
  an equivalence check. Each change was read from the netlist, and the proofs'
  copies are made by ``formal/mutate.py`` from the same reading.
* The two caught mutants ran only on the 1.2 RTL, so we do not know whether
  the 1.2 testbench would catch them on release 1.1.
* The proofs do not cover power, the netlists or the layout.

The survivors of the draws on release 1.2
-----------------------------------------

The default draw and the draws of seeds 2 to 4 on the release 1.2
configuration left 18 survivors. We read each change from the draw's
``mutants.csv`` and from the mutated netlist beside it, where every mutant is
one gate on its own select bit, and followed that gate to the register it
feeds. Most of them are the same change at the same place as a survivor of the
draws on release 1.0, but a proof of that survivor covers the 1.2 draw only
if it ran on units that release 1.2 left alone. The 1.2 patch changes
``ontinyent_sch``, ``sch_channel``, ``sch_csr``, ``sch_pchan`` and
``sch_pim_window``. Every miter drives its unit from free inputs, under the
assumptions listed with it, and ``sch_pchan`` does not use its ``PC_INDEX``,
so a proof of one instance holds for all of them.

.. list-table::
   :header-rows: 1
   :widths: 9 33 20 38

   * - Draw, mutant
     - Change, and its place
     - Unit, and whether 1.2 patches it
     - Result on release 1.2
   * - default, 19
     - the reset write of bank 14's row-hit counter goes to bank 6 (PC0's
       queue), the same as mutant 19 of the default draw on release 1.0
     - ``sch_queue``, not patched
     - proved, ``queue_19`` task ``prove`` (record Mutant survivors). The
       miter holds the queue alone, so it covers the 1.2 draw as it stands.
   * - default, 27
     - PC6's drain ignores a running refresh, as mutant 27 on release 1.0
     - ``sch_picker``, not patched, but the proof holds ``sch_pim_window``,
       which is
     - proved again on the 1.2 window, ``refresh_drain_1_2`` task ``prove``
   * - default, 94
     - bank 14's row timer of PC6 takes its next count in reset, as mutant 94
       on release 1.0
     - ``sch_bank_table``, not patched, but the proof holds ``sch_pchan``,
       which is
     - proved again on the 1.2 pseudo-channel, ``pchan_timer_1_2`` task
       ``default_94``
   * - 2, 7
     - the column-grant term of PC6's clock gate enable lost, as seed 2's
       mutant 7 on release 1.0
     - ``sch_pchan``, patched
     - proved again, ``pchan_gate_1_2`` task ``s2_7``
   * - 2, 8
     - PC4's refresh ignores ``row_lag``, so a REF can come one cycle sooner
     - ``sch_refresh``, not patched
     - not caught. Shown at the pins as a legal change of latency (below), so
       it stays a survivor. The one hazard that the term could guard is proved
       absent (``refresh_lag``, new)
   * - 2, 14
     - the register port's acknowledge synchronizer resets to 2'b10, with its
       output stage high
     - ``sch_sync`` in ``sch_csr_port``, not patched
     - not caught. Shown at the pins as a change of ``csr_ack`` latency at
       resets (below), so it stays a survivor
   * - 2, 24
     - bank 15's reset write of PC7's row timer goes to bank 7
     - ``sch_bank_table``, not patched, in a proof that already ran on the
       1.2 ``sch_pchan``
     - proved on 1.2, ``pchan_timer_1_2`` task ``s2_24`` (section Proofs)
   * - 2, 108
     - bank 2's row timer of PC0 takes its next count in reset, the same
       change as seed 2's mutant 107 on release 1.0
     - as 24
     - proved on 1.2, task ``s2_107``, and traced before on the 1.2
       testbench, not caught (first table of this record)
   * - 3, 9
     - bit 2 of the window's ``T_RP`` wait stuck at 1
     - ``sch_pim_window``, patched
     - not traced or proved here. It breaks the release of normal traffic
       ``T_RP`` after the closing ``PREA``, and is left to a testbench check
       of that release
   * - 3, 11
     - ``~rst_n_in`` stuck at 0 in the test-mode term of the core_clk reset
       synchronizer
     - ``sch_reset_sync``, not patched
     - proved, ``reset_sync_s3_11`` task ``prove`` (record Mutant draws of
       seeds 2 to 4)
   * - 3, 13
     - PC1's payload register file written on the falling edge of core_clk
     - ``sch_sram_32x46``, not patched
     - proved, ``sram_edge`` task ``payload``. Its pin-cone assumption holds
       on the 1.2 RTL (``make formal-draws-1-2``)
   * - 3, 25
     - bank 6's precharge timer of PC2 resets to 223
     - as 24
     - proved on 1.2, task ``s3_25``
   * - 3, 105
     - the reset term of PC3's clock gate enable stuck at 1, so the gate is
       held open
     - ``sch_pchan``, patched
     - proved again, ``pchan_gate_1_2`` task ``s3_105``
   * - 3, 108
     - channel 1's count of stored descriptors also rises for a descriptor
       written in the cycle of a head read, so it counts one too many
     - ``sch_pim_seq``, not patched
     - not caught. Shown at the pins breaking the window's rows (below)
   * - 3, 109
     - ``!region_inflight`` stuck at 1 in the window's ``set_ready``
     - ``sch_pim_window``, patched
     - proved on 1.2, ``region_flight`` task ``prove``
   * - 4, 13
     - the register port's read data register also loads in the idle state
     - ``sch_csr_port``, not patched
     - not caught. Proved to change ``csr_rdata`` only while ``csr_ack`` is
       low, ``csr_port_rdata`` task ``prove`` (new)
   * - 4, 15
     - channel 2's descriptor register file written on the falling edge
     - ``sch_sram_128x64``, not patched
     - proved, ``sram_edge`` task ``descriptor``, with the pin cones as for
       13
   * - 4, 20
     - bit 0 of ``sets_done`` stuck at 1 in the tag compare of a new entry,
       in entry 11 of PC3's queue only
     - ``sch_queue``, not patched
     - not caught. Shown at the pins breaking the order of a region request
       and a set (below)

In all, 13 of the 18 are proved invisible on the release 1.2 RTL (five of
them by proofs that ran again or anew for this record), seed 3's mutant 9 is
left to the testbench, and four survive with no test or proof. Two of those
four show a legal change of latency at the pins, and two break rules of the
interface under stimulus that the testbench does not make. Seed 3's mutant 108
was caught on release 1.1 by the testbench's check of the window's rows, in
``+test=pim_queue,port_window +seed=1`` of the seed 3 draw on the release 1.0
configuration (``PC2 ACTAB of row 32767, set 32 wants row 20``).

Proofs on the release 1.2 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make formal-draws-1-2`` now runs these six beside the four of the section
Proofs, and ``make formal-draws-1-2-bad`` their bad inputs. Five of them prove
a mutant invisible, and the sixth bounds what seed 2's mutant 8 can change. The harness of
mutant 27 (``formal/refresh_drain.sv``) and the clock gate miter
(``formal/pchan_gate_miter.sv``) take the 1.2 ports and registers under the
define ``RELEASE_1_2``, and the row timer miter of the 1.2 pseudo-channel
gained a task for mutant 94. The mutated copies are made by
``formal/mutate.py --root`` from the patched copy of ``make eco12-src``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Mutant
     - Proof
     - Verdict, time
     - Bad input
   * - default, 27
     - ``refresh_drain_1_2`` task ``prove``: the invariant of record Mutant
       survivors, that the drain and a running refresh are never high
       together, on the 1.2 window with its ``row_idle`` and ``col_ready``
       inputs free, abc pdr
     - PASS, 1 s
     - the false invariant (``broken``) fails at step 6
   * - default, 94
     - ``pchan_timer_1_2`` task ``default_94``: the row timer miter of the
       1.2 pseudo-channel on bank 14, k-induction of depth 1
     - PASS, 66 s
     - without the insertion assumption (``default_94_bad``) step 2, and on
       the outputs alone (``default_94_outputs``) step 3
   * - 2, 7
     - ``pchan_gate_1_2`` task ``s2_7``: the clock gate miter on the 1.2
       pseudo-channel, k-induction of depth 1
     - PASS, 52 s
     - a gate that also ignores valid entries (``s2_7_bad``) step 3, and on
       the outputs alone (``s2_7_outputs``) step 3
   * - 3, 105
     - ``pchan_gate_1_2`` task ``s3_105``: the same miter with the gate held
       open, z3, k-induction of depth 1
     - PASS, 122 s
     - without the first cycle's reset, on the outputs alone
       (``s3_105_outputs``) step 1
   * - 4, 13
     - ``csr_port_rdata`` task ``prove``: miter of ``sch_csr_port`` and its
       copy, every input free (the core's acknowledge and read data
       included), k-induction of depth 1. Every register but the read data
       register and every output but ``csr_rdata`` are equal, and
       ``csr_rdata`` is equal while ``csr_ack`` is high, because the
       acknowledge is loaded only in ``WAIT_ACK``, where both copies load
       the read data alike.
     - PASS, below 1 s
     - ``csr_rdata`` asserted equal in every cycle (``bad``) fails at step 4
   * - 2, 8
     - ``refresh_lag`` task ``prove``: ``sch_picker`` and ``sch_refresh``
       wired as in the pseudo-channel, every other input free. While the
       refresh waits to issue its REF, no registered ``ACT`` names its bank
       and no REF is registered, so ``row_lag`` never guards the refresh's
       own bank. abc pdr.
     - PASS, 1 s
     - the same claim in the refresh's first cycle (``block``) fails at step
       3, and the claim that no ``ACT`` at all is registered during the wait
       (``reach``) fails at step 5

On commit ca1c8f4, ``make formal-draws-1-2 FORMAL_CPUS="12 13 14"`` passed
all ten proofs in 214 s, and ``make formal-draws-1-2-bad`` ended all 15 bad
inputs in FAIL in 183 s, against the limit of 300 s for each task (120 s for
the register port and for the bad inputs of the two abc pdr harnesses). The
pin-cone check passed on the 1.2 RTL as before. The four earlier proofs gave
the verdicts and steps of the section Proofs, in 60 s to 69 s and 21 s.
Because two harnesses of release 1.0 changed, we also ran ``make formal`` and
``make formal-bad``, and the proofs and bad inputs of seed 2's mutant 7 and
seed 3's mutant 105 on release 1.0. Each ended as before (``refresh_drain``
1 s, ``pchan_s2_7`` 50 s, ``pchan_s3_105`` 110 s).

Traces on the 1.2 testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We applied the five mutants that had not been traced as the 1.2 draws make
them (seed 2's 8 and 14, seed 3's 108, seed 4's 13 and 20) by hand to copies of
the patched sources in the build folder, each in the one instance that the
draw mutates, through a parameter set only there. The bench was built as
``tools/sim.mk`` builds it, with three compile jobs on CPUs 12 to 14, and the
twelve runs of ``eco/runs_1_2.txt`` ran three at a time from the top of the
repository. The clean copy built in 260 s and passed all twelve runs, and the
mutant builds took 279 s to 300 s.

None of the five is caught, and every run passed on each. Leaving out the
simulator's closing report, the logs of 20, 108 and 13 are the same as the
clean ones line for line. Mutant 14 moves the cycles of the resets and
register transfers in five runs, and mutant 8 changes the row command count of
``+test=port_window,pim_queue +seed=1`` (9,646 against 9,647) and the cycles of
``+test=random,timing_span +seed=1``.

To tell the other four apart, we built a directed bench in the build folder,
which is not committed. It drives the 1.2 RTL and the mutated copy from the
same pins, follows the 1.2 copy's ``noc_req_ready`` and ``csr_ack``, and
reports the first cycle at which any output differs. With a clean copy in
place of the mutant, all four scenarios ran with no difference. Cycles below
count rising edges of their own clock from time zero, and both resets are
released at 100 ns (core_clk edge 90). Each scenario first sets the timing
registers to ``T_RCD`` 4, ``T_RP`` 4, ``T_RAS`` 8, ``T_RRD`` 2, ``T_FAW`` 8,
``T_CCD_L`` 2, ``T_CCD_S`` 1, ``T_WTR`` 2, ``T_RTW`` 2, ``T_RTP`` 2, ``T_WR``
4 and ``T_RFC`` 8, except the one for mutant 14.

.. list-table::
   :header-rows: 1
   :widths: 9 55 36

   * - Mutant
     - Stimulus
     - First difference, and what it breaks
   * - 4, 20
     - ``PIM_REGION_LO`` 100, ``PIM_REGION_HI`` 200, ``PIM_FORCE`` 400,
       ``PIM_CTRL.ENABLE`` 1. With ``dp_col_stall[3]`` high, nine reads to
       PC3 bank 1 row 5, then set 0 (four ``PWR`` descriptors, row 150,
       column 0, one command each), then 20 cycles later, back to back, two
       more reads to PC3 bank 1 row 5 and a read to PC3 bank 0 row 150
       column 0 (txid 12). The stall falls 40 cycles after the last is
       taken.
     - cycle 667, ``lane1_cmd[55:36]``: the mutant's PC3 issues ``ACT`` bank
       0 row 150, then ``RD`` txid 12 at cycle 729, before set 0's ``ACTAB``
       at 742. Release 1.2 holds the read until after the set's forced
       window (``ACTAB`` 1058, ``PREA`` 1066) and issues it at 1075. The read
       passes a set that was complete before it was accepted (interface,
       section Ordering).
   * - 3, 108
     - ``PIM_REGION_LO`` 100, ``PIM_REGION_HI`` 200, ``PIM_CTRL.ENABLE`` 1.
       Eight ``MAC`` descriptors back to back, column 0, one command each:
       channel 1 row 110, channel 1 row 120, then the same pair for channels
       0, 2 and 3. 1,500 cycles later set 2, four ``MAC`` descriptors of row
       130, column 8, two commands each.
     - cycle 2119, ``lane1_cmd[19:0]`` and ``[55:36]``: at set 2's ``ACTAB``
       the mutant's channel 1 activates row 0 instead of 130, and issues one
       ``MAC`` to column 0 instead of two to columns 8 and 9. Sets 0 and 1 run
       alike in both copies.
   * - 2, 14
     - timing registers at their reset values and ``T_RP`` written to 7.
       First ``cfg_rst_n`` low for 10 cfg_clk cycles, and a read of ``T_RP``
       presented after the second cfg_clk edge with the pin high, so that it
       is there at the fourth, the first edge out of reset. Later
       ``core_rst_n`` low for 100 ns, with a read of ``T_RP`` presented one
       cfg_clk cycle after the pin falls.
     - after the port reset, ``csr_ack`` one cfg_clk cycle later (cycle 159
       against 158, pin released after edge 151). After the core reset, two
       cycles sooner (cycle 203 against 205, pin released after edge 199), with
       the value read after the reset (255) in both. Neither breaks a rule.
   * - 2, 8
     - ``T_REFI`` 64. 400 reads back to back to PC4, one column each, with
       pseudo-random banks and rows 0 to 7.
     - cycle 545, ``lane2_cmd[19:0]``: the mutant issues ``REF`` to bank 1,
       four cycles (``T_RP``) after the refresh's ``PRE`` of bank 1 at cycle
       541 and one after an ``ACT`` to bank 13. Release 1.2 issues it at 546.
       This breaks no rule.

Mutant 20 needs a region request in the last entry of a queue, which is taken
only when the other eleven are valid, and its tag one above an even
``sets_done``. The intake keeps three credits in reserve for requests on their
way, so three requests sent back to back fill the queue from nine entries to
twelve. The testbench's reference model would then see the read return the
row as it was before set 0's ``PWR``, which writes (0, 0) there, so only a
program that fills a queue this way is missing.

Mutant 108 counts one descriptor too many when two descriptors of one channel
arrive on consecutive cycles and the first finds the queue empty. After the
last real descriptor has run, the sequencer reads a word that was never
written as its next head, and channel 1 runs it in the next window, one set
out of step from then on. The unwritten word reads 0 in our simulator, hence
row 0. The testbench's window model already fails an ``ACTAB`` whose row is
not the set's (``PC2 ACTAB of row ..., set 2 wants row 130``), so here too
only the program is missing.

Mutant 14 holds the synchronizer's output high through every reset of the
port or of the core and for one cycle after. The early acknowledge after a
core reset still carries the performed access, because the core has done the
read about 8 ns after ``core_rst_n`` rises, and the port takes the
acknowledge at the fourth cfg_clk edge, at least 15 ns after it. That margin
rests on the clock frequencies of the interface (section Ports). Because the
directed bench holds the request for the 1.2 copy's acknowledge, the mutant
then takes it as a second transfer and acknowledges again at cycle 209, which
a requester following its own acknowledge would not do.

Mutant 8 lets a REF follow an ``ACT`` to another bank in the next cycle. The
``ACT`` that ``row_lag`` waits for is never to the refresh's own bank
(``refresh_lag``), because the refresh's busy bit blocks an ``ACT`` to that
bank from the cycle after it starts. An ``ACT`` updates only the bank it
names, so the early REF is requested on the same state of its bank as the
later one, and the row timer's ready bit, which times every REF, already
allows it. No document fixes the cycle of a REF or of a register acknowledge this
closely, so no testbench check can be written for 8 or 14 from the documents
as they stand.

Assumptions of the new proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Assumption
     - Used by
     - Status
   * - ``csr_rdata`` is read only while ``csr_ack`` is high
     - ``csr_port_rdata``
     - from the interface, sections Ports and Registers
   * - the core's acknowledge and read data are free, in any cycle
     - ``csr_port_rdata``
     - an over-approximation of the core domain, so it needs no proof
   * - both copies start in one state and are reset in the first cycle
     - ``csr_port_rdata``
     - as for every miter of this record
   * - an entry's bank does not change in the cycle after its row grant,
       because the queue writes a bank only at insertion, into a free entry,
       and a granted entry stays valid until its last column
     - ``refresh_lag``
     - from the queue, not proved
   * - the picker's and refresh unit's other inputs are free
     - ``refresh_lag``
     - an over-approximation of the pseudo-channel, so it needs no proof

The proofs that ran again on release 1.2 keep the assumptions of their first
runs: no insertion before ``init_done`` for ``default_94`` (from the block, not
proved), the pin cones for the two clock gate proofs (proved on the 1.2 RTL),
and every other input free for ``refresh_drain_1_2``.

What was not checked for the 1.2 draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Four survivors have no test or proof. Seed 2's mutants 8 and 14 show only
  changes of latency that the documents leave free. For 8 the proof above
  covers the one hazard that ``row_lag`` could guard, under an assumption from
  the queue. That the early acknowledge of 14 carries the performed access
  rests on the clock frequencies and our reading of the RTL, and was not
  proved. Seed 3's mutant 108 and seed 4's mutant 20 break the interface
  under the stimulus above, which ran only on the directed bench, and the
  testbench has no program that makes it.
* Seed 3's mutant 9 was neither traced nor proved here.
* The directed bench and its logs stay in the build folder. Each scenario ran
  once, on its own mutant and on the clean copy.
* The proofs of 19, 11, 13 and 15 were not run again. Their units are the same
  files in release 1.2.
* The hand-made copies were not compared with the draws' mutated netlists by
  an equivalence check.
* The sign-off's mutant check was not run for this record, and its figures
  count testbench kills only.

The draws again on the later 1.2 testbench
------------------------------------------

Three of the survivors above got testbench work after this record was first
written: a bound on the first command after a window for seed 3's mutant 9,
and the programs ``queue_fill`` and ``descriptor_runs`` for seed 4's mutant 20
and seed 3's mutant 108 (record "Release 1.2 testbench", sections The end of a
window and Full queues and descriptor runs). On commit a0c9112, with that
testbench, the sign-off's mutant check ran again at seeds 2 to 4 on the 1.2
configuration, three cores each, side by side (``make mutant-draws
MUTANT_SEEDS="2 3 4" MUTANT_DRAW_CONFIG=signoff/ontinyent_sch_1_2.toml
MUTANT_DRAW_CORES=3 MUTANT_DRAW_NAME=ontinyent_sch_1_2_tb3``), and the
configuration's lock, design, bench, mutant and coverage checks ran once more
at its default draw. The draws are the same mutants as before, since they come
from the same RTL.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
     - Caught now, by
   * - default
     - 28 of 30
     - 19 of 20
     - 19, 27, 94
     - none new
   * - seed 2
     - 26 of 30
     - 19 of 20
     - 7, 8, 14, 24, 108
     - none new
   * - seed 3
     - 27 of 30
     - 18 of 20
     - 11, 13, 25, 105, 109
     - 9 (``+test=resets +seed=1``), 108
       (``+test=pim,queue_fill,descriptor_runs +seed=1``)
   * - seed 4
     - 28 of 30
     - 20 of 20
     - 13, 15
     - 20 (``+test=pim,queue_fill,descriptor_runs +seed=1``)

Every draw passed its bars, in 1,314 s, 1,399 s and 970 s for seeds 2 to 4,
and the default run's coverage stayed at 99.0% of lines and 98.8% of branches.
The same testbench passed the gate-level check, 24 of 24 runs on the
synthesized and the final netlist (``--only gatesim``, 1,421 s on three
cores). Of the 15 survivors that remain over the four draws, 13 are proved
invisible on the 1.2 RTL as the sections above give. Seed 2's mutants 8 and 14
stay survivors with no test, because each changes only a latency that the
documents leave free, a ``REF`` one cycle sooner and ``csr_ack`` a cycle later
or two sooner around a reset.
