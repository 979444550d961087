Third whole sign-off
====================

This run judged the layout rebuilt from the RTL with the two register-port fixes
that the second run called for: ``csr_ack`` straight from its flop, and the
acknowledge level from a flop of its own instead of a decode of the state. The
flow and the grid are those of the second run. Command: ``signoff run
signoff/ontinyent_sch.toml -j 4 --out build/signoff/full3``, 38 minutes.

::

    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  crossings    7 of 8 items passed
            fail pending/*: nothing fails under the pending row ontinyent_sch:crossings: remove the row
    FAIL  record       17 of 18 items passed
            fail excepted_endpoints: 13592, recorded as 13590 (within 0.02)
    SIGNOFF FAIL ontinyent_sch (not signed off): 26 passed; failed: crossings, record; open: ir

The crossing check now passes, and its pending row was removed. The record check
fails because the acknowledge flop adds two endpoints under the register-port
bounds, so the recorded figures are renewed with ``--record``. The static drop is
unchanged (VDD 3.90%, VSS 4.01%), since neither fix touches the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Functional setup slack at SS / TT / FF
     - +7.6 / +14.2 / +16.3 ps
     - +24.8 / +28.1 / +29.4 ps
   * - Hold slack, worst (FF)
     - +8.1 ps
     - +7.1 ps
   * - Placed cells
     - 91,460
     - 91,426
   * - Clock skew at the port registers
     - 38.8 ps
     - 31.9 ps
   * - Power at TT on the workload
     - 92.1 mW
     - 92.0 mW

The project's own checks on this layout (``make own-checks``) all pass: insertion
259.8 ps and skew 46.5 ps at the worst corner, worst lane offset 30.8 ps and a
spread of 74.8 ps between lanes, SLVT 2.58%, and the scan shift through all 16
chains. The lane offsets moved against the second run because the lane delays
are sized once, on placement estimates, and the tree changed with the new flops.
