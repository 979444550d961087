Mutant survivors
================

The third and fourth whole sign-off runs left five survivors among the 50
mutants that the command draws (30 over all modules, 20 in control logic). Two
of them now fail the ``registers`` run. The other three change no output for
any legal stimulus, and each is now proved so by ``make formal``
(``formal/``, ``mk/formal.mk``).

``make formal`` removes ``build/formal``, makes the mutated copies there with
``formal/mutate.py`` (each edit named and matched once in a file of ``rtl/``),
and runs the three proofs side by side, each a SymbiYosys task on one CPU
(``taskset``, ``FORMAL_CPUS``, 8 to 10; smtbmc's base case and induction
share it) with a limit of 300 s. It fails unless each ends
PASS. The last clean run took 59 s (Yosys 0.69 with read_slang, yices, ABC).
``make formal-bad`` runs the bad inputs and fails unless each ends FAIL
(42 s).

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Mutant
     - Change
     - Outcome
   * - 8
     - the ``scan_mode`` bypass term of the cfg_clk reset synchronizer stuck
       at 0
     - caught: in ``scan_mode`` a write raised just before ``cfg_rst_n``
       falls must not be taken, and its register must keep its old value
   * - 97
     - the register port takes ``csr_wdata`` in every state, not only when idle
     - caught: a write taken while the core is in reset and cut by a port reset
       as the core leaves reset must land with its own data or not at all
       (the mutant stored zero, so the register read its floor of 2)
   * - 19
     - the reset write of bank 14's row-hit counter goes to bank 6
       (``u_channel0.g_pchan[0]``)
     - proved, ``queue_19`` task ``prove``: miter of ``sch_queue`` (depth 12)
       and its copy, smtbmc yices, k-induction of depth 1, "successful proof
       by k-induction", 12 s. The queue holds the counter and all its
       readers, and the counter reaches nothing outside the queue but
       ``capped``, so the queue's ports bound the question. All its inputs
       are free, ``rst`` included. Bad input: the same mutant with bank 14's
       clear while no miss waits removed (``19_noclear``) fails at step 2,
       the copy's counter having kept its count through the reset, and in
       the plain miter on outputs only (task ``outputs``) ``capped[14]``
       differs at step 2.
   * - 27
     - the window drain ignores a running refresh (``u_channel3.g_pchan[0]``)
     - proved, ``refresh_drain`` task ``prove``: invariant on
       ``sch_pim_window`` and one ``sch_refresh``, wired as in the block, every
       other input free: ``win_drain`` and a running refresh are never high
       together, so the picker's ``!refresh_running`` term never decides.
       With it are proved its steps: at most eight owed, a running refresh
       is owed, the hold is high exactly outside the idle state, the drain
       only under the hold, no refresh running under the hold. abc pdr,
       "returned PASS", 1 s. Bad input: the false invariant "no refresh is
       owed while the drain runs" (task ``broken``, ``-DBROKEN``) fails at
       step 3, a refresh falling due during the drain.
   * - 94
     - bank 14's row-command timer loses its reset to 255 and takes its next
       count (``u_channel3.g_pchan[0]``)
     - proved, ``pchan_94`` task ``prove``: miter of ``sch_pchan`` and its copy
       with the mutated bank table, smtbmc yices, k-induction of depth 1,
       "successful proof by k-induction", 57 s. The bank table's own ports
       show the early ready bit, so the proof is at the pseudo-channel, which
       holds the after-reset ``PREA`` and every reader of the timer. It
       proves that while the two timers differ the copies are in the
       after-reset wait (``init_done`` low, no entry, no refresh, no grant,
       every original row timer at 255 minus the ``PREA`` counter) or the
       ``PREA`` is registered, which reloads every timer. One assumption
       comes from the block: no request is inserted while ``init_done`` is
       low (the intake raises ``noc_req_ready`` only with every
       ``init_done`` high). Bad input: without it (task ``bad``,
       ``-DANY_INSERT``) the proof fails at step 2, and in the plain miter
       on outputs only (task ``outputs``) the mutant copy grants a column to
       bank 14 before the ``PREA`` and ``entry_freed`` differs at step 3.

Both miters start the two copies in one state, any state, except the mutated
register, reset them in the first cycle and give them the same inputs. Every
register pair is asserted equal except the mutated one, which has its own
invariant, and the outputs are asserted equal in every cycle. For the proof,
``formal/share_state.py`` lets the mutated copy read the original's registers
and asserts each of the copy's own registers equal to the original's from the
second cycle on, which is the miter's induction by register correspondence;
the identical logic then merges, and only the mutation's cone is left to the
solver. The plain miter proves 19 too, in 31 s, but ran out of 600 s on 94. The payload macro's undefined read of a word written in the same cycle
reads the same in both copies (``setundef -zero``). In the queue miter clk and
gated_clk are one clock: a closed gate holds ``ins_valid`` and ``col_grant``
low, so nothing changes in either copy. In the pseudo-channel the clock gate
becomes an enable (``formalff -declockgate``).

The sign-off's mutant figures count testbench kills only and are unchanged:
28 of 30 and 19 of 20 in the clean-checkout run.
