Sixth whole sign-off
====================

This run judged the layout of commit 712bc95, which keeps every crossing's
capture flop off the end of a scan chain (``runs/whole_signoff_5.rst``), with
all the closure changes before it (``runs/closure.rst``). It ran ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone beside the project's lock, so the lock
comparison ran, after a first attempt with ``--release --record`` had been
refused at the start (``CI and releases compare figures with the record; write
it in a run of your own``). The flow had been built by that attempt from an
empty build folder. The run took 50 minutes on eight cores (``-j 4`` for the
sign-off command) and renewed ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    7 of 7 items passed, 588 s
    PASS  slack        36 of 36 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1897 s
            drop/VDD: 1.5101 % (at most 2.5), 10.6 mV at u_channel0.g_pchan[0].u_pchan.u_queue.u_payload.u_macro
            drop/VSS: 1.5306 % (at most 2.5), 10.7 mV at u_channel1.g_pchan[1].u_pchan.u_queue.u_payload.u_macro
    PASS  drc          3 of 3 items passed, 2461 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2877 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ontinyent_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks passed

The crossing check now passes, and every other check passed as in the fifth
run. The lock comparison ran and passed, and the die-area goal of the lock
passed with 24,155 um2. The pending list is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Sixth run
   * - Functional setup slack at SS / TT / FF
     - +24.8 / +28.1 / +29.4 ps
     - +29.0 / +31.1 / +31.3 ps
   * - Hold slack at SS / FF
     - +13.3 / +7.1 ps
     - +24.8 / +8.0 ps
   * - Shift setup slack at SS
     - +44.5 ps
     - +200.3 ps
   * - Static drop, VDD / VSS
     - 1.51% / 1.53%
     - 1.51% / 1.53%
   * - core_clk insertion and skew, worst corner (own checks)
     - 260.6 / 46.4 ps
     - 268.2 / 58.0 ps
   * - Worst lane offset, spread at SS (own checks)
     - 30.8 / 74.9 ps
     - 14.9 / 57.2 ps
   * - SLVT share (own checks)
     - 2.58%
     - 1.27%
   * - Placed cells
     - 91,426
     - 92,319
   * - Wire length
     - 562,876 um
     - 567,462 um
   * - Power at TT on the workload
     - 92.0 mW
     - 92.0 mW
   * - Coverage, lines / branches
     - 99.0% / 98.7%
     - 99.0% / 98.7%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

The lane windows are about half as wide as before, and the insertion delay and
skew rose by 8 and 12 ps, both well inside their limits. The latest core_clk
sink at SS is the read clock of a descriptor SRAM (268.2 ps), so that figure
rests on the SRAM's typical-only view. The placement after the scan fix has
about 1,000 more cells than that of the fifth run, from repair, and fewer SLVT
cells. The worst path of each group is in ``runs/worst_paths.rst`` and the
exceptions with their endpoints in ``runs/exceptions.rst``, both generated from
this run.

Not checked
-----------

DRC ran on 52 of the die's 260 windows. The extra draws with other seeds were
run on the fourth run's layout only. The survivors 19, 27 and 94 stand as
survivors in the command's mutant figures. Their proofs (``make formal``) are
the project's own and outside the command.
