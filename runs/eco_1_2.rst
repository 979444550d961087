Release 1.2 ECO
===============

Release 1.2 mends both ends of a PIM window as a functional ECO on the final
database of release 1.1 (the specification, section Release 1.2 ECO). This
record covers the ECO's builds and its sign-off runs on this machine, from
``make eco12-final eco12-gds`` and ``make signoff`` in the working tree.

The three misses
----------------

The rule table under PIM window in the specification lists every timing rule
that binds a command of the window. Releases 1.0 and 1.1 broke three of its
rows. The runs of ``tb/misses.txt`` show the first two on their RTL, and the
1.2 testbench shows all three (``runs/bench_1_2.rst``).

* ``ACTAB`` and ``T_RFC``. A refresh that finishes just before the drain leaves
  its bank closed with ``T_RFC`` on the row timer. The drain's ``PREA`` is a
  ``PRE`` to every bank, so it reloaded that timer with ``T_RP``, and
  ``win_ready`` let ``ACTAB`` through ``T_RP`` after the ``PREA``: 115 cycles
  early at ``T_RFC`` 251 and ``T_RP`` 2.
* The first ``MAC`` or ``PWR`` and the column rules. The window counted only
  ``T_RCD`` from ``ACTAB`` to its first column, so a normal column shortly
  before the drain could be followed too soon by the window's (19 cycles early
  for ``T_CCD_L`` in the failing run), and nothing held ``T_WTR`` or ``T_RTW``.
* The first normal column after the window and ``T_CCD_S``. The timing checkers
  count a window's column against every bank group with ``T_CCD_L`` alone, so
  where ``T_CCD_S`` was the longer a read came up to 32 cycles early.

The first try changed the picker's drain term. It fixed the first miss, but
that term feeds the next state of every row grant register of the picker, so
the netlist patch would have copied the row pick of all eight
pseudo-channels, and it was not synthesized. The patch that stands keeps the
fixes in the window. Each pseudo-channel registers ``row_idle`` and
``col_ready`` from its existing timers, the window raises the drain and issues
its first column only once all eight report them, and its closing ``PREA``
waits its column spacing as well as ``T_RTP`` or ``T_WR``. The first column then
comes one cycle after the column rules allow it, where they hold it past
``T_RCD``, which the interface now states.

The patch
---------

``eco/rtl_1_2.patch`` changes five RTL files (``sch_pim_window``,
``sch_pchan``, ``sch_channel``, ``ontinyent_sch`` and ``sch_csr``), and
``eco/tb_1_2.patch`` the testbench and the four-state testbench's ``ID``.
Synthesis of the patched RTL took 9 s. Three proof rounds against the release
1.1 synthesis settled the changed registers: the first patched only the 26 new
flops and named 16 registers of the window, the second named 13 more, and the
third proved the patched netlist equal to the new synthesis, register by
register (``build/eco_1_2/equiv/round3.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized netlist
     - Layout
   * - registers added
     - 26
     - 26 (scan flops)
   * - registers whose cone changed
     - 29
     - 29
   * - gates copied from the new synthesis
     - 603
     - 603, and 34 tap buffers
   * - cells added
     - 629
     - 663
   * - cells removed
     - 160
     - 183
   * - cells resized, moved
     - 0, 0
     - 0, 0
   * - nets on the pins of added and removed cells, and rerouted
     - 1,600
     - 1,642 on the patch's pins, 1,487 rerouted by the ECO route, 1,794 as the
       sign-off counts them

The 29 changed registers are the window's ``state_q``, ``delay_q``, ``index_q``,
``col_q``, ``drain_q`` and ``tail_wait_q``, and bit 0 of ``read_data_q`` for the
new ``ID``. The layout removes 23 more gates than the synthesized netlist,
because the layouts of releases 1.0 and 1.1 had buffered the window's cones,
and 33 of the removed gates are cells that release 1.1 had added to the read
multiplexer.

On the layout, the new cells were placed next to their logic with every cell of
release 1.1 locked. The 26 new flops joined chain 7 as one run (``eco: 26 flops
in chain 7 after u_channel2.g_pchan[1].u_pchan.u_timing.rtw_count_q[4]``),
which then holds 903 flops, and each took the scan enable of its nearest scan
flop of release 1.1. The ECO displaced 2,461 fill cells. Timing on extracted
wires left nothing to repair (the layout's own worst setup slack +15.1 ps,
hold +6.7 ps; release 1.1: +20.2 ps and +6.9 ps), and the lane stages measured
every lane again and changed none.

Builds
------

The ECO from synthesis to the GDS takes about a minute and a half on eight
cores, so each finding below was mended and built again.

.. list-table::
   :header-rows: 1

   * - Build
     - Patch
     - What it showed
   * - 1
     - ``row_idle`` and ``col_ready``, 543 cells added
     - Repair on extracted wires added 12 buffers for a 34.8 ps miss on the
       read multiplexer of release 1.1. A sign-off run without the testbench
       checks failed only ``frozen``, since the table listed the repair
       buffers, which are new cells and match no change.
   * - 2
     - closing ``PREA`` waits the column spacing (the 1.2 testbench's third
       miss), 673 cells added
     - The new compare missed setup by 52.5 ps. The repair's own legalization
       moved a cell of release 1.1 by one site and placed fill over it, so
       the stage failed its placement check. The repair now locks the base
       release's cells first, and then added 48 buffers. The whole sign-off
       run failed ``electrical``: one scan enable net, shared by all 18 new
       flops, broke its slew limit, and ``core_rst_n`` met a copied gate with no
       buffer.
   * - 3
     - input ports through buffers, each flop's nearest scan enable
     - Repair left the read multiplexer of release 1.1 13.3 ps short, through
       six new loads on ``address_q[3]`` from the new ``ID`` bit's cone.
   * - 4
     - the closing wait a register stage later, tap buffers for base nets that
       gain three or more loads
     - nothing to repair, the build of this record

Release 1.1 rebuilt identically after each change to the shared stages: its
final DEF and netlist match ``flow/releases.sha256``. One trial put the port
buffer on release 1.1 too, which changed its edits, and was taken back before
any record.

Sign-off
--------

The whole sign-off of ``signoff/ontinyent_sch_1_2.toml`` ran by ``make signoff
SIGNOFF_ARGS=--record`` on commit 1908b33, with ``-j 4`` on eight cores (65
minutes, beside other jobs), and wrote the configuration's rows of
``runs/signoff.csv``. The own checks and the frozen table's check followed::

    PASS  frozen       7 of 7 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  rtl          6 of 6 items passed, 2009 s
    PASS  electrical   13 of 13 items passed, 2208 s
    PASS  slack        36 of 36 items passed, 2210 s
    PASS  bench        16 of 16 items passed, 2612 s
    PASS  gatesim      24 of 24 items passed, 3393 s
    PASS  drc          3 of 3 items passed, 3394 s
    PASS  mutants      2 of 2 items passed, 3876 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ontinyent_sch_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  clock: insertion 268.8 ps (limit 350), skew 57.9 ps (limit 80), clock slew up to 82.1 ps with 0 pins over their limit, 6 corner and mode runs
    PASS  lane windows: worst offset 14.9 ps (limit 45), spread 58.9 ps (limit 120), 12 lanes and corners
    PASS  SLVT share: 1.33% of 93065 cells (limit 35%) in build/eco_1_2/flow/final.v
    PASS  scan shift: 16 chains of 69 to 903 flops, 256 bits through each
    PASS  four-state reset on the netlist: 1857 samples after both resets and each alone, no control output unknown
    own checks passed
    signoff/ontinyent_sch_1_2.frozen.toml matches the build

The goals against the specification's bounds: 0 cells of release 1.1 moved
(bound 0), 663 added (730), 183 removed (195) and 1,794 nets rerouted
(2,000). The mutant check's default draw caught 28 of 30 over all modules and
19 of 20 in control logic, and coverage reached 99.0% of lines and 98.8% of
branches.

The worst path of each group, against the ECO's whole run of release 1.1
(``build/signoff/eco_record``), in ns:

.. list-table::
   :header-rows: 1

   * - Group, mode and corner
     - Release 1.1
     - Release 1.2
     - Worst path in release 1.2
   * - setup, func, SS
     - +0.0414
     - +0.0294
     - ``u_picker.pre_grant_q[7]`` to ``u_queue.capped_q[0]`` (channel 1, PC0)
   * - output setup, func, SS
     - +0.0290
     - +0.0290
     - ``u_lane.odd_q[32]`` to ``lane1_cmd[71]``
   * - hold, func, SS
     - +0.0248
     - +0.0245
     - ``u_intake.dist_row[42]`` to a bank table's ``open_row_q`` scan input
   * - hold, func, FF
     - +0.0080
     - +0.0077
     - the same path
   * - output hold, func, FF
     - +0.0376
     - +0.0376
     - ``u_lane.odd_q[1]`` to ``lane2_cmd[37]``
   * - setup, shift, SS
     - +0.1622
     - +0.1647
     - ``core_rst_n`` to a bank table's ``row_count_q``
   * - hold, shift, FF
     - +0.0080
     - +0.0077
     - as in func

The register-to-register setup path at SS lost 12 ps. It starts at a row
grant register of the picker, whose output the new ``row_idle`` logic now loads
once (``eco12_417``), and it stays 0.4 ps above the lane output that sets the
block's worst slack.

The lane windows, from the own checks, in ps (earliest and latest bit against
the forwarded clock at its pin, rise and fall together):

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Spread
   * - SS
     - -11.6 / +14.1
     - -11.3 / +14.9
     - -12.8 / +13.5
     - -11.7 / +12.4
     - 57.8 -> 58.9
   * - TT
     - -6.7 / +12.6
     - -6.6 / +12.8
     - -8.3 / +11.7
     - -6.8 / +11.0
     - 41.5 -> 42.4
   * - FF
     - -4.4 / +12.6
     - -4.7 / +12.2
     - -6.3 / +11.4
     - -4.6 / +10.8
     - 31.8 -> 32.6

Every lane's offsets are the same as in release 1.1 to 0.1 ps, since the lanes
and their clock branches were not touched. The spread grew by about 1 ps at
each corner, from the arrival of the forwarded clocks.

What was not checked
--------------------

* The repair stage did not run on the final build, since timing left nothing to
  repair, so its locking of the base cells is shown by the second build only.
* DRC ran on the default draw of 52 windows only on the release 1.2 layout.
* The layouts of the trial builds were not signed off beyond what the table
  under Builds gives.
