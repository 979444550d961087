Fourth whole sign-off
=====================

This run judged the layout rebuilt with the M9 supply pins every 5.76 um instead
of 17.28 um (``runs/power_grid_drop.rst``). Nothing else changed in the RTL, the
constraints or the flow, and the cell count, wire length (562,876 um) and slacks
came out identical to the third run's. Command: ``signoff run signoff/ontinyent_sch.toml -j 4
--out build/signoff/full4``, 37 minutes, on commit 1c102ec.

::

    PASS  ir           2 of 2 items passed, 1496 s
            note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 32 pin shapes on M9
    PASS  slack        36 of 36 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 1848 s
    PASS  mutants      2 of 2 items passed, 2222 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drop check, the last open item, now passes, and the pending list is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - Static drop, VDD / VSS
     - 3.90% / 4.01%
     - 1.51% / 1.53%
   * - Functional setup slack at SS / TT / FF
     - +24.8 / +28.1 / +29.4 ps
     - +24.8 / +28.1 / +29.4 ps
   * - Hold slack, worst (FF)
     - +7.1 ps
     - +7.1 ps
   * - Placed cells
     - 91,426
     - 91,426
   * - Power at TT on the workload
     - 92.0 mW
     - 92.0 mW

The project's own checks on this layout (``make own-checks``) all pass: insertion
260.6 ps and skew 46.4 ps at the worst corner, worst lane offset 30.8 ps and a
spread of 74.9 ps between lanes, SLVT 2.58%, the scan shift through all 16
chains, and the four-state reset runs on the RTL and on the final netlist.

Five mutants still survive (8, 19, 27, 94 and 97), within the bars of 26 of 30
and 14 of 20. The DRC deck ran on 52 of the die's 260 windows, as the command
draws them, so the other windows were not checked in this run.
