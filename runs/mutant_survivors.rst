Mutant survivors
================

The third and fourth whole sign-off runs left five survivors among the 50
mutants that the command draws (30 over all modules, 20 in control logic). Two
of them now fail the ``registers`` run. For the other three we found no legal
stimulus that changes an output. The arguments below are reasoned from the RTL
and were not proved by a tool.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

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
     - the reset write of one bank's row-hit counter goes to another bank
     - survives: the counter is read only through its next value, which is
       forced to zero while no miss waits on the bank. The miss-waiting bit
       keeps its reset, so every counter is written zero at the first edge after
       reset, before anything reads it.
   * - 27
     - the window drain ignores a running refresh
     - survives: a refresh counts as owed from its start until its ``REF``
       issues, and a window is requested only when no refresh is owed. No
       refresh is therefore running when the drain starts, and none can start
       while the window is requested.
   * - 94
     - a bank's row-command timer loses its reset to 255
     - survives: after reset every bank counts as open, and the timer is read
       only for a closed bank or once the start-up ``PREA`` has issued. That
       ``PREA`` is timed by its own counter and reloads every timer with
       ``T_RP``.

A probe outside the testbench watched the ``pim``, ``pim_queue`` and ``resets``
runs for mutant 27. It saw 33,713 drain cycles and 6,381 cycles with a refresh
running in one pseudo-channel, and none of them overlapped. The mutant run with
the two new checks (``signoff run --only mutants``) caught 28 of 30 and 19 of
20.
