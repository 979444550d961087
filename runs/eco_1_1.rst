Release 1.1 ECO
===============

Release 1.1 adds ``PIM_FORCED`` and a new ``ID`` value as a functional ECO on
the final database of release 1.0 (the specification, section Release 1.1 ECO).
This record covers the ECO's builds and its sign-off runs on this machine, from
``make eco-gds`` in the working tree. The release run of 1.1 is recorded in
``runs/release_1_1.rst``.

The patch
---------

The patched RTL went through the release's synthesis script. Two proof rounds
found the registers whose next state differs: the first patched only the 17 new
flops and named 15 bits of ``read_data_q`` (those whose read value changes with
the new address or the new ``ID``), the second named bit 4, and the third proved
the patched 1.0 netlist equal to the new synthesis, register by register
(``build/eco/equiv/round3.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized netlist
     - Layout
   * - registers added
     - 17
     - 17 (scan flops)
   * - registers whose cone changed
     - 16
     - 16
   * - gates copied from the new synthesis
     - 407
     - 407
   * - cells added
     - 424
     - 424
   * - cells removed
     - 154
     - 158
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets rewired by the ECO, and rerouted as the sign-off counts them
     - 1,059 on the pins of added and removed cells
     - 910 rewired, 1,131 rerouted

The layout removes four more gates than the synthesized netlist, because
release 1.0's repair had put buffers on the old read multiplexer. The sign-off
counts 221 more rerouted nets than the ECO rewired, which are neighbours that
the router moved while it laid the new wires. Every figure is inside the bounds
of the specification (450, 170 and 1,330).

On the layout, the new cells were placed next to their logic with every cell
of release 1.0 locked. The largest move from a starting place was 4.7 um, for
``pim_forced_q[15]``, because the rows next to the read multiplexer are full. The 17 new flops sit on three core_clk leaves (15 on
``clknet_leaf_36_core_clk``) and join chain 8 as one run. The ECO displaced
1,663 fill cells of release 1.0 and put 892 new ones in the gaps. Timing on
extracted wires left nothing to repair, so the repair stage added no cell, and
the lane stages measured every lane again and changed none.

Builds
------

The first build used an ``ID`` of 0x5343_0001 and copied 457 gates, with 474
cells added and 1,174 nets rerouted. Its sign-off run without the testbench
checks (``build/signoff/eco_trial1``) passed every check it ran. The review of
the ECO's plan then asked for a new ``ID`` (row E-7 of the review table), which
changed the synthesis of the read multiplexer: the second build copies 407
gates. With it, the four-state run of the own checks failed, because its
testbench still expected the old ``ID``:

::

    ERROR: tb/xcheck/xcheck_tb.sv:171: XCHECK FAIL ID read as 53430002
    FAIL  four-state reset on the RTL: the simulator ended with exit status 1

Its testbench is now patched too (``eco/xcheck.patch``), and the own checks of
the ECO run that copy. The worst setup path inside the ECO, in the layout's own
timing, went from +139.4 ps to +20.2 ps (``read_data_q[1]``), since the new
multiplexer's cones are deeper. The sign-off run found the block's worst setup
slack unchanged, on a lane.

Worst paths before and after
----------------------------

Release 1.0 is the sixth whole sign-off (``runs/worst_paths.rst``), and
release 1.1 the ECO's sign-off run ``build/signoff/eco_trial2`` on the same
layout as the release run, each group's worst path asked of the sign-off
command's timer in sessions of their own (``make worst-paths``, and for the ECO
the sessions of ``tools/paths.mk`` with ``PATHS_RUN=build/signoff/eco_trial2``,
whose table and excerpts are in ``runs/eco_worst_paths.rst``).

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup SS, 1.0 / 1.1 (ps)
     - Hold FF, 1.0 / 1.1 (ps)
   * - core_clk register to register
     - +52.5 / +51.9
     - +8.0 / +8.0
   * - Into the register files
     - +235.2 / +235.0
     - +16.4 / +16.4
   * - Out of the register files
     - +188.1 / +188.1
     - +178.7 / +179.2
   * - North port inputs (noc_*)
     - +40.8 / +41.4
     - +17.9 / +16.3
   * - North port output (noc_req_ready)
     - +175.8 / +174.3
     - +57.8 / +58.1
   * - East port inputs (dp_col_stall)
     - +256.6 / +262.6
     - +19.0 / +19.1
   * - East port outputs (dp_col_valid, dp_col_tag)
     - +256.4 / +255.2
     - +52.3 / +52.2
   * - West port inputs (csr_*)
     - +2094.0 / +2092.3
     - +9.6 / +9.7
   * - West port outputs (csr_ack, csr_rdata)
     - +2030.1 / +2030.4
     - +75.5 / +75.5
   * - Lanes against their forwarded clocks (lane*_cmd)
     - +29.0 / +29.0
     - +37.6 / +37.6
   * - Register-port crossings, cfg_clk to core_clk
     - +776.5 / +773.7
     - no check / no check
   * - Register-port crossings, core_clk to cfg_clk
     - +898.0 / +896.0
     - no check / no check
   * - Shift mode, every path
     - +200.3 / +162.2
     - +8.0 / +8.0
   * - Shift mode, clocked paths (no set_max_delay)
     - +5652.8 / +5649.9
     - +8.0 / +8.0

Only shift-mode setup moved by more than 6 ps. Its worst path is the scan-mode
bypass of the core reset, through the reset tree to a bank-table counter, and
the new flops' reset logic added load to that tree. Every other group moved by
under 2 ps, save the east inputs (+6.0 ps) and the north input hold (-1.6 ps),
which follow small changes of the clock arrival at their capture registers.

Lane windows before and after
-----------------------------

From the lane window report of the release 1.0 views and the own checks of the
ECO's layout. Each offset is the earliest and latest bit against the rising edge
of the lane's forwarded clock at its pin, in ps. No lane cell changed, and the
offsets are the same to 0.01 ps. The spread between lanes grew because the
core_clk arrival at the lane leaves moved by under a picosecond.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane
     - Release 1.0 offsets
     - Release 1.1 offsets
     - Margin to 45 ps
   * - SS
     - 0 / 1 / 2 / 3
     - -11.6..14.1 / -11.3..14.9 / -12.9..13.5 / -11.7..12.4
     - the same
     - 30.9 / 30.1 / 31.5 / 32.6
   * - TT
     - 0 / 1 / 2 / 3
     - -6.7..12.6 / -6.6..12.9 / -8.3..11.7 / -6.8..11.0
     - the same
     - 32.4 / 32.2 / 33.3 / 34.0
   * - FF
     - 0 / 1 / 2 / 3
     - -4.4..12.6 / -4.7..12.2 / -6.3..11.4 / -4.6..10.8
     - the same
     - 32.4 / 32.8 / 33.6 / 34.3

.. list-table::
   :header-rows: 1

   * - Spread between lanes
     - Release 1.0
     - Release 1.1
   * - SS
     - 57.2 ps
     - 57.8 ps
   * - TT
     - 41.0 ps
     - 41.5 ps
   * - FF
     - 31.4 ps
     - 31.8 ps

Sign-off
--------

The ECO's configuration was run whole, once, with ``--record``, which wrote
its rows of ``runs/signoff.csv`` under ``ontinyent_sch_eco``
(``build/signoff/eco_record``, 40 minutes on eight cores beside other jobs).
The own checks ran on the same layout (``make own-checks-eco``). Excerpts::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  rtl          6 of 6 items passed, 653 s
    PASS  slack        36 of 36 items passed, 1167 s
    PASS  coverage     3 of 3 items passed, 1307 s
    PASS  bench        16 of 16 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 1648 s
    PASS  routing      6 of 6 items passed, 1805 s
    PASS  clocks       16 of 16 items passed, 1894 s
    PASS  gatesim      24 of 24 items passed, 2001 s
    PASS  drc          3 of 3 items passed, 2071 s
    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ontinyent_sch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  clock: insertion 268.3 ps (limit 350), skew 58.1 ps (limit 80), clock slew up to 82.4 ps with 0 pins over their limit, 6 corner and mode runs
    PASS  lane windows: worst offset 14.9 ps (limit 45), spread 57.8 ps (limit 120), 12 lanes and corners, report in /work/main/build/eco/own/lane_windows
    PASS  SLVT share: 1.30% of 92585 cells (limit 35%) in build/eco/flow/final.v
    PASS  outline: die 190.350 x 126.900 um, ratio 1.5000, long side south, starting utilization 54.2% of a 23475 um2 core (specification 1.5 and 54%)
    PASS  scan shift: 16 chains of 69 to 894 flops, 256 bits through each
    PASS  four-state reset on the RTL: 1857 samples after both resets and each alone, no control output unknown
    PASS  four-state reset on the netlist: 1857 samples after both resets and each alone, no control output unknown

The frozen check found the changes that the table lists and no other, with the
figures 424 cells added, 158 removed, 0 resized, 0 moved and 1,131 nets
rerouted. DRC passed on the default draw, and on eight further draws
(``--seed`` 2 to 9) whose windows ``runs/drc_draws.rst`` counts.

What was not checked
--------------------

The testbench cannot place a clearing write in the cycle of a counted request,
and saturation is not simulated. Both rest on the proofs of ``make
eco-formal``. The sign-off's mutant draw on the patched RTL placed no mutant in
the new counter. Timing of the new cells is judged only by the sign-off and the
own checks, and no path through them is among the worst of its group.
