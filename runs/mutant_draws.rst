Mutant draws of seeds 2 to 4
============================

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic, and the testbench must catch 85% and 70% of them. The default
draw passes (28 of 30 and 19 of 20 in the release 1.1 run). To see whether that
figure holds for other draws, we ran the check with ``--seed 2``, ``3`` and
``4`` on ``signoff/ontinyent_sch.toml`` with the testbench of release 1.1
(commit 3b73eec), each in its own folder. ``make mutant-draws`` repeats these
runs (``MUTANT_SEEDS``, ``MUTANT_DRAW_CONFIG``). All three draws failed the bar
for all modules:

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, before
     - Control logic, before
     - All modules, after
     - Control logic, after
   * - 2
     - 21 of 30 (70%)
     - 19 of 20 (95%)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - 3
     - 21 of 30 (70%)
     - 15 of 20 (75%)
     - 27 of 30 (90%)
     - 17 of 20 (85%)
   * - 4
     - 23 of 30 (76.7%)
     - 20 of 20 (100%)
     - 27 of 30 (90%)
     - 20 of 20 (100%)

"After" is the same check on the testbench of commit 2092e90 (``make
mutant-draws MUTANT_DRAW_CORES=3``, the three seeds side by side, 1,003 s,
1,172 s and 780 s). Each draw now passes both bars.

Cause and fix
-------------

The survivors showed traffic that no run made. The runs programmed the timing
registers with values up to 6 or so, although they are 8 bits wide, and sent
requests to a few banks of a few pseudo-channels, so most counters never held a
value with bit 5 or 7 set and most bank instances never saw a given pair of
commands. ``HIT_CAP`` was only used from 1 to 4, and bank ``b`` only ever saw
the cap ``1 + b % 4``. Same-row conflicts rarely sat in the high queue slots
together, and PIM windows ran only with short waits.

Three new test programs were written from the interface document and the
specification. The bench may have twelve runs at most, so each new program runs
after an existing one in the same run, from both resets and the power-on
settings (``+test=random,timing_span``, ``+test=arbitration,order_span`` and
``+test=pim_queue,port_window``).

* ``timing_span`` gives one or two intervals large values (32 to 255, each once
  with bit 7 set and once below 128 with bit 5 set) with one request to every
  bank of every pseudo-channel, staggers columns over bank groups, refreshes
  every bank with large ``T_RP`` and ``T_RFC``, and sweeps the reset values
  after a core reset. A new check fails a ``REF`` when no refresh is owed,
  counting one owed refresh per ``T_REFI`` from the end of each core reset, at
  most eight.
* ``order_span`` gives every bank of every pseudo-channel ``HIT_CAP`` 15, and
  every bank number the caps 1 to 14, and checks that exactly the allowed number
  of younger hits pass a waiting miss. It fills each queue with same-row
  conflicts over every ordered pair of slots. The reference model now checks the
  completion order of two requests to one pseudo-channel, bank and row with a
  write among them (section Ordering of the interface), which only the read data
  checked before. A further check wants two same-row requests of one direction
  to issue oldest first, from the specification's picker rule.
* ``port_window`` checks the register port after each reset alone and both, and
  runs PIM windows with timing values over the whole range. The window model now
  checks the first ``MAC`` or ``PWR`` against ``T_RCD`` after ``ACTAB`` and each
  next one against ``T_CCD_L``, and the closing ``PREA`` against ``T_RTP`` (or
  ``T_WR``) after the last column command.

The sign-off's bench check gives the twelve runs 21.8 s of simulation
(``rtl_simulation_s``) on commit 2092e90, against 16.5 s in the release 1.1 run.
Building the bench took 3.4 minutes in that check. An earlier version of the
programs took 13 minutes to build, because the simulator copies a task into
every place that calls it, and ``timing_span`` called its sweeps from thirty
places. They now call them from two.

Survivors of the three draws
----------------------------

The outcome names the program and check that catch each mutant when it is run
alone. A draw's ``mutants.csv`` names the first run that failed, which can be an
earlier one.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Seed, mutant
     - Change
     - Outcome
   * - 2, 1
     - bank 1 of PC4 never gets a precharge for a miss from the row picker
     - caught only by the testbench's drain time-out of 60,000 cycles: the
       misses wait for the bank's refresh. No document bounds that wait.
   * - 2, 2 and 3, 26
     - bit 5 of a bank group's column counter stuck at 0 (PC2, PC4)
     - caught, ``T_CCD_L`` early (``timing_span``, and ``port_window`` for 2)
   * - 2, 7
     - the column-grant term of a clock gate enable lost
     - proved invisible (below)
   * - 2, 8
     - a refresh follows its bank's row timing one cycle sooner
     - not caught: some ``REF`` come exactly ``T_RP`` after the ``PRE`` instead of
       a cycle later, which is legal. Latency only.
   * - 2, 14
     - the register port's acknowledge synchronizer resets with its output stage
       high
     - caught by the run's watchdog in ``+test=pim_queue,port_window``: the run
       did not end within 400,000 cycles, with requests to PC0 open for 31,000
       cycles. Alone, ``port_window`` only saw the first transfer after a port
       reset acknowledged one cfg_clk cycle later.
   * - 2, 20 / 3, 32 / 4, 28
     - same-row conflicts between queue slots read, stored or compared wrongly
       (PC7, PC2, PC4)
     - caught, completion order and read data (``order_span``)
   * - 2, 24
     - one bank's row timer of PC7 written into the bank 8 away
     - not caught: PC7's commands were the same as without the mutant in every
       run traced. Not proved invisible.
   * - 2, 27 and 28
     - bit 2 or 3 of a bank's row-hit count stuck at 0 (PC0 bank 12, PC1 bank 6)
     - caught, too many younger hits with ``HIT_CAP`` 15 (``order_span``)
   * - 2, 107
     - PC0's row timers written in every cycle
     - not caught, as 2, 24
   * - 3, 9
     - bit 2 of the window's ``T_RP`` counter stuck at 1
     - caught by the owed-refresh check in ``port_window`` ("PC2 REF to bank 14
       with no refresh owed"). Alone, the mutant was first seen to resume normal
       traffic 3 or 4 cycles later after a window.
   * - 3, 11
     - the test-mode term of the core_clk reset synchronizer lost
     - proved invisible with ``scan_mode`` low (below)
   * - 3, 13 and 4, 15
     - a register file written on the falling clock edge
     - proved invisible (below)
   * - 3, 22
     - slot 2 of PC3 always counted as a miss waiting for bank 6
     - caught, fewer hits than the cap allows (``order_span``)
   * - 3, 24
     - a false conflict between two slots of PC0
     - caught only by the oldest-first check, which rests on the specification's
       picker rule. The interface lets two reads pass each other.
   * - 3, 25
     - bit 5 of a precharge timer's load inverted (PC2)
     - not caught, as 2, 24
   * - 3, 31
     - bank 13 of PC6 takes the wrong row timer load after a refresh
     - caught, ``T_RCD`` early (``timing_span``)
   * - 3, 99
     - PC2 starts with eight refreshes owed after a reset
     - caught by the new owed-refresh check, in ``timing_span`` and in the
       ``workload`` run
   * - 3, 100
     - a bit of the window's delay counter inverted in its decrement
     - caught, the closing ``PREA`` late (``port_window``)
   * - 3, 105
     - a clock gate held open
     - proved invisible (below)
   * - 3, 106
     - PC3's bank table does not see the window's ``PWR``
     - not caught: no lane of PC3 differed in any run traced. Not proved
       invisible.
   * - 3, 109
     - a set judged ready while a region write is in flight
     - not caught: no lane differed in three scenarios built for it. Not proved
       invisible.
   * - 4, 3 and 4, 27
     - bit 5 of the ``T_WR``/``T_RTP`` load, or bit 7 of the ``T_RFC`` load, stuck
       at 0 (PC2 bank 3, PC7)
     - caught, ``T_WR`` or ``T_RTP`` and ``T_RFC`` early (``timing_span``)
   * - 4, 13
     - the register port's read data register loaded in another state
     - not caught: no register-port pin differed in any cycle traced. Not
       proved invisible.
   * - 4, 20
     - bit 0 of the set count stuck at 1 where PC3's queue tags a request
     - not caught: no lane of PC3 differed for hits behind one or two pending
       sets. Not proved invisible.
   * - 4, 23
     - age order between two slots of PC3 read from the wrong slot
     - caught, read data, completion order and a report with a wrong tag
       (``order_span``)

Proofs
------

Five of the survivors change nothing that a legal stimulus can show at the
block's ports, and each is proved so by ``make formal-draws``, with the same
kind of miter as mutants 19 and 94 of the default draw (see the record Mutant
survivors). Legal here is what the interface allows: any traffic on the request
and register ports, core and register-port resets alone or together, and
``scan_en`` and ``scan_mode`` held at 0. The mutated copies are named
``sSEED_NUMBER`` in ``formal/mutate.py``. These proofs run outside CI, as the
draws do, and the sign-off's scores count testbench kills only, so they do not
change the figures above.

``make formal-draws`` passed every proof in 207 s on three CPUs
(``FORMAL_CPUS="8 9 10"``, each proof alone on its CPU), and ``make
formal-draws-bad`` ended every bad input in FAIL in 74 s, both on commit
4d71e00. The two longest proofs, of 105 and 15, took 100 s and 107 s against
their limit of 180 s.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Mutant
     - Change
     - Outcome
   * - seed 2, 7
     - the column-grant term of the clock gate enable stuck at 0
       (``u_channel3.g_pchan[0]``)
     - proved, ``pchan_s2_7`` task ``prove``: miter of ``sch_pchan`` and its
       copy, smtbmc yices, k-induction of depth 1, 49 s. A column grant always
       names one valid entry, and the picker never grants an entry in two
       cycles running (its group lag), so ``any_valid`` holds the gate open in
       every grant's cycle. The invariants that carry this are proved with it.
       Bad input: a copy whose gate also ignores ``any_valid``
       (``s2_7_visible``) fails at step 3, and in the plain miter on outputs
       only (task ``outputs``) at step 3.
   * - seed 3, 105
     - the reset term of the clock gate enable stuck at 1, so the gate of the
       queue and bank table is held open (``u_channel1.g_pchan[1]``)
     - proved, ``pchan_s3_105`` task ``prove``: the same miter with the held
       gate, smtbmc z3, k-induction of depth 1, 108 s. Yices did not close this
       induction within 20 minutes. While the original's gate is closed no entry
       is valid, every bank timer has run out and no command is under way, so
       the extra edges reach only two kinds of register: the order bit of a
       free entry, which follows ``sets_done`` and is rewritten at insertion,
       and a precharge timer whose ready bit is high, which runs on from 2 or
       below where no later event can tell the counts apart. The copy keeps
       those two, asserted equal where they are read. Bad input: without the
       first cycle's reset (task ``outputs``, ``-DANY_START``) the outputs
       differ at step 1.
   * - seed 3, 11
     - ``~rst_n_in`` stuck at 0 in the test-mode term
       ``scan_mode & ~rst_n_in`` of the core_clk reset synchronizer
     - proved, ``reset_sync_s3_11`` task ``prove``, 1 s. With
       ``scan_mode`` low the term is 0 in both copies, and the synchronized
       reset still asserts, so no register loses its reset. Bad input: with
       ``scan_mode`` free (task ``bad``) the copies differ at step 0, a low
       pin in test mode asserting the reset at once only in the original.
   * - seed 3, 13
     - the payload register file of ``u_channel0.g_pchan[1]`` written on the
       falling edge of core_clk
     - proved, ``sram_edge`` task ``payload``: miter of ``sch_sram_32x46`` and
       its copy, both with the simulation model of the macro, clk free and
       every step a point in time, k-induction of depth 1, 3 s. Bad input: pins
       that may change while clk is low (task ``payload_bad``) give other read
       data at step 2.
   * - seed 4, 15
     - the descriptor register file of ``u_channel2`` written on the falling
       edge of core_clk
     - proved, ``sram_edge`` task ``descriptor``, the same on
       ``sch_sram_128x64``, 109 s. Bad input as for 13 (task
       ``descriptor_bad``), step 2.

To make sure that the bad inputs fail on the mutation and not on the harness,
the outputs-only harnesses were also run once, outside make, on two unmutated
copies. Those of ``sram_edge`` pass to their depth of 6 steps, that of seed
2's mutant 7 to its depth of 12, and that of 105 (``-DANY_START``) passes step
1, where the mutant fails, and ran out of its 180 s in step 2. These runs are
not part of ``make formal-draws-bad``.

The two register files are written from the pins as they stand at the clock
edge, and those pins only change at rising edges of core_clk. The mutated copy
therefore writes at the falling edge what the original writes half a cycle
later, and no read falls in between. A read at that rising edge of the word
being written is undefined in the model whichever edge writes it. The
simulator has no delays, so nothing else can tell the two apart. The miter
follows one word of any address, which keeps the descriptor proof within
its limit. The address is any address, so that covers every read.

Assumptions
-----------

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Assumption
     - Used by
     - Status
   * - ``scan_mode`` and ``scan_en`` are held at 0
     - ``reset_sync_s3_11``, the pin-cone check
     - from the interface, section Ports
   * - every data pin of the 12 register files and the enable pins of the 12
       clock gates are driven, through logic alone, from flops on the rising
       edge of core_clk or of a gated core_clk, with no block input in the
       cone
     - ``sram_edge`` (launch flops), the ``sch_pchan`` miters
       (``formalff -declockgate`` reads the enable as settled while clk is
       low)
     - proved by ``make formal-cones``, a part of ``make formal-draws`` (``formal/pin_cones.py`` on the
       flattened block). Bad input: with the scan pins free
       (``formal-cones-bad``) 36 pin cones reach ``core_rst_n``,
       ``scan_mode`` or ``scan_en``
   * - the block starts from a core reset
     - the ``sch_pchan`` miters (reset in the first cycle)
     - from the interface, section Resets
   * - a read of the word written in the same cycle returns the same value in
       both copies (``setundef -zero``)
     - ``sram_edge``, the ``sch_pchan`` miters
     - not proved. The model returns X under the same condition in both
       copies, and the simulator resolves it the same way in both. The
       default-draw miters make the same assumption.
   * - both copies start in the same state
     - every miter
     - the simulator starts the original and the mutant from the same values

What was not checked: the mutants' effect on power (105 clocks the queue and
bank table in every cycle), the netlist and the layout. The sign-off's mutant
figures count testbench kills only and are unchanged by these proofs.

A defect that the new runs found
--------------------------------

With the timing values over their whole range, ``port_window`` fails on the
frozen RTL. A window issues ``ACTAB`` ``T_RP`` after its drain's ``PREA`` without
waiting for ``T_RFC`` since a ``REF`` issued before the drain, and its first
``MAC`` can follow the last normal column command sooner than ``T_CCD_L``::

    ERROR cycle 46190: PC0 T_RFC: ACTAB to bank 1 is 115 cycles early
    ERROR cycle 54649: PC0 T_CCD_L: MAC column 49 is 19 cycles early

The first is from ``+test=port_window +seed=2 +window_full_range`` (``T_RFC``
251, ``T_RP`` 2), the second from seed 1. The specification's bound on the
window length counts ``T_RFC`` in series before ``T_RCD``, so the design falls
short of its specification. Both releases have the defect, and the integration
notes give software the rule that avoids it (section Known defects). The runs
stand in ``tb/misses.txt`` and fail in ``make sim SIM_RUNS=tb/misses.txt``; the
bench's own ``port_window`` keeps ``T_RFC`` within ``T_RP`` and the column
spacing within the window's path, and is listed in ``signoff/pending``. A fix
needs a change of the RTL, which after sign-off is an ECO of its own.

What was not checked
--------------------

* Seed 2's mutant 8 survives and changes only a latency that no document
  bounds, and its mutant 1 is caught only by the drain time-out for the same
  reason. Seven (seed 2 mutants 24 and 107, seed 3
  mutants 25, 106 and 109, seed 4 mutants 13 and 20) could not be told apart at
  the pins in the runs traced, and none of them is proved invisible.
* The owed-refresh check assumes when the first refresh falls due after a
  reset, and where the interval stands when ``T_REFI`` is written, which the
  documents do not state. It allows one refresh at once in both cases.
* The new programs were judged on the mutants of the three draws and on the
  clean RTL. Their runs on the netlists are part of the sign-off's gate-level
  check (``--only gatesim`` passed 24 of 24 on both configurations, on the
  testbench of commit 2092e90).
* Only one seed of each new program runs in the bench. Other seeds (3 to 10)
  passed on the clean RTL when the programs were written, but are not run.
