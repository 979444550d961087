First placement
===============

The first run through placement used the RTL at QUEUE_DEPTH 16 and then 12: synthesis,
floorplan, power grid, scan swap, timing-driven global placement, scan stitch, design
repair and detailed placement, all at the slow corner with ideal clocks. From a clean
build the flow takes 40 s at eight threads, and the equivalence check of the placed,
stitched netlist against the RTL another 20 s (equivalent, with scan_en held at 0 and
the scan outputs left out).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 16
     - Depth 12
   * - Placed cells (no taps)
     - 106,715
     - 89,493
   * - Placed utilization
     - 60.6%
     - 61%
   * - core_clk setup WNS
     - +20.9 ps
     - +59.2 ps
   * - Lane window WNS / TNS
     - -66.0 ps / -10.3 ns
     - -28.6 ps / -4.55 ns
   * - Hold WNS (ideal clocks)
     - not measured
     - -6.5 ps
   * - Scan chains
     - 15 x 1,020 or 1,021, and 69
     - 15 x 877 or 878, and 69

Every core_clk path meets the 1.1111 ns period with scan flops, 5% derates and 35 ps of
uncertainty. The worst ones all end in the queue or the picker of a pseudo-channel and
run through 19 to 21 cells, without buffers:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Cells
   * - 59.2
     - ``u_queue.bank_q[1][2]``
     - ``u_queue.capped_q[13]``
     - 20
   * - 59.4
     - ``u_picker.col_grant_q[11]``
     - ``u_queue.capped_q[0]``
     - 19
   * - 61.9
     - ``u_refresh.bank_q[0]``
     - ``u_refresh.owed_any_q``
     - 21
   * - 68.2
     - ``u_queue.left_q[8][0]``
     - ``u_queue.capped_q[6]``
     - 21
   * - 71.0
     - ``u_picker.pre_grant_q[6]``
     - ``u_queue.hit_any_q[11]``
     - 20

The hit cap (``capped_q``) and the per-bank hit flags (``hit_any_q``) are the deepest
logic of the block. At depth 16 the same paths had 20 to 24 cells and 21 ps of slack,
which the clock tree's skew would have used up.

Only the lane bits miss. Each one leaves its output flop about 90 ps after the
core_clk edge, while the forwarded clock leaves its gate at once, so every bit switches
outside the +45 ps window. That is the case of the plan's budget review (the forwarded
clock about 60 ps ahead of its data), and the matched delay after each lane's clock
gate belongs to the clock tree stage. The hold misses are the north port registers,
whose inputs arrive with a minimum delay of 0; hold repair runs after the clock tree.

Constraints against the early sign-off run
------------------------------------------

The early sign-off run on the placed layout first failed its constraint check:

::

    fail uncertainty/func: fwd_clk0 hold, fwd_clk0 setup, fwd_clk1 hold and 5 more: 0 ns (above 0 and at least 0)
    fail input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns as written at SS)

The forwarded clocks now carry 1 ps of uncertainty, and the two resets lost their input
delays. They are asynchronous inputs bounded by a 1.1 ns maximum delay with no hold
check, which the run accepts as "timed by set_max_delay alone". An output delay that was
tried on the forwarded clock ports turned out to be needless, since the constraint check
takes them as clock sources. It was also wrong, because it timed the clock's falling
edge against the next core_clk edge, so it was removed.

The scan ports in both modes, and the functional ports in the shift mode, have delays
that the specification does not budget, so the sign-off configuration needs port
entries for them. With those entries in a trial configuration the early run gave:

::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL ontinyent_sch (not signed off): 5 passed

The lane multicycle paths pass with a note that they need the project's own proof,
because the forwarded clocks derive from core_clk.

Floorplan check
---------------

The floorplan check passes on the placed layout. To see it fail, one payload macro was
turned from MY to R0, ``scan_en`` was moved to the east edge and one chain link was cut
in a copy of the DEF. The check then exits with 1:

::

    FAIL  payload pair 0/1: orientations N and N (MY and R0 wanted), pin channel 6.448 um of 6.48
    FAIL  pin sides: 623 signal pins by interface; misplaced: scan_en on east
    FAIL  scan chains: ... chain 9 does not run from scan_in[9] to scan_out[9]; 1021 scan flops on no chain ...

The flow's own constraint check was seen to fail the same way, on a copy of the
constraints without the ``dp_col_stall`` delays.

Not checked
-----------

Global routing, congestion and the power grid's DRC were not run. The via cut pitches
above M6 follow the kit's known rules but have not been through the DRC deck. Timing
through the register files rests on their typical-only model, so it is an estimate.
