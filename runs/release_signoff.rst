Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit b81980e with an empty build
folder. It synthesized the RTL, ran every layout stage to the GDS, then the whole
sign-off run and the project's own checks, in 37.5 minutes on eight cores
(``-j 4`` for the sign-off command).

::

    PASS  slack        36 of 36 items passed, 770 s
    PASS  ir           2 of 2 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 1765 s
    PASS  gatesim      24 of 24 items passed, 1780 s
    PASS  mutants      2 of 2 items passed, 2093 s
            note: survivor 19 (all): ... u_channel0.g_pchan[0].u_pchan.u_queue.hit_count_q ...
            note: survivor 27 (all): rtl/sch_picker.sv:220: ... refresh_running stuck at 0 in '!refresh_running' ...
            note: survivor 94 (control): rtl/sch_bank_table.sv:179: ... row_count_q ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks passed

The layout came out the same as the fourth run's: 83,124 cells after synthesis,
91,426 placed, a wire length of 562,876 um, setup slack +24.8 ps at SS and hold
slack +7.1 ps at FF. The testbench, with the two new checks in the ``registers``
run, caught 28 of 30 mutants over all modules and 19 of 20 in control logic, and
its twelve runs took 16.4 s together. Coverage stayed at 99.0% of lines and
98.7% of branches.

The lock comparison has nothing to compare with in a fresh clone, so it reads
not applicable here. It passed in the fourth run in the working tree.

Not checked
-----------

The DRC deck runs on 52 of the die's 260 windows in each run. Further draws of
the same layout with ``--seed`` 2, 3, 4 and 5 (``signoff run --only drc``)
also passed, but we did not count how far the five draws overlap, so some
windows may still be unchecked.
