Release 2.0 testbench
=====================

The testbench of release 2.0 is the 1.2 testbench with ``release/tb_2_0.patch``
applied after the release 2.0 RTL patch, as ``make rel20-src`` applies it. It reads
the new ``ID`` value, 0x5343_0004, in the bench and in the four-state reset bench,
and it adds two checks of latency at the pins: the cycle of every ``REF`` and of the
refresh's ``PRE``, and the edge at which ``csr_ack`` rises. "Ontinyent-SCH
interface", sections Refresh, Registers and Resets, now states both latencies. We
derived them from the refresh unit, the register port, the register file and the two
synchronizers of the 1.2 RTL, which release 2.0 leaves as they were.

Seed 2's mutants 8 and 14 of the mutant draw on release 1.2 survived because no
document bounded these latencies ("Mutant survivors on the release 1.2 testbench",
section The survivors of the draws on release 1.2). Mutant 8 drops the ``row_lag``
term of PC4's refresh, so a ``REF`` can follow an ``ACT`` to another bank in the
next cycle. Mutant 14 resets the register port's acknowledge synchronizer to 2'b10,
so its output stays high through every reset and for one edge after.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it judges
     - Not judged
   * - ``REF`` after ``ACT``
     - no ``REF`` in the cycle after an ``ACT`` of its pseudo-channel, on every
       ``REF``
     -
   * - Refresh sequence
     - the owed count from the end of each core reset, with each ``T_REFI``
       write at the core_clk edge that the register port check gives it, and
       each refresh's start. The refresh's ``PRE`` and its ``REF`` must come in
       the first cycle that the rules allow, at each rule's longest value in
       force.
     - a refresh that a window held from before its ``ACTAB``, and one that
       starts after a ``PREA`` whose ``T_RP`` is not settled
   * - Register port
     - the take, at the first edge with ``csr_req`` high once the port is ready,
       and ``csr_ack`` exactly three edges later, or at the sixth edge with
       ``core_rst_n`` high where the core reset holds the transfer
     - a transfer taken at the edge before the first with ``core_rst_n`` low
       (either of its two edges passes), and the upper end of a deferred write

The refresh model lives in the device model of each pseudo-channel and the port
check in the register driver, beside the checks that were there. A window's request
cannot be seen at the pins, so a refresh that it holds is recognised afterwards: its
``REF`` comes after the window's ``ACTAB`` (a refresh that had started before the
request finishes before the drain). Each run prints two new lines of counts before
its verdict, for example from ``+test=registers +seed=1``::

    refreshes: 1144 judged, 1141 at four cycles from their start, 0 held by a window or T_RP unsettled
    register transfers: 352 judged, 12 held by a core reset, 5 either way at one, 3 deferred

The programs, their plusargs and the ``FIGURE`` lines are as in release 1.2.

Runs on the release 2.0 RTL
---------------------------

We built the bench from ``build/release_2_0/src`` with Verilator as ``tools/sim.mk``
builds it (``--binary --timing``, three compile jobs on CPUs 12 to 14), in 486 s,
and ran the twelve runs of ``eco/runs_1_2.txt`` one at a time from the top of the
repository, with ``+period_ns=1.1111``.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - REFs judged
     - Transfers judged, held by a core reset
     - Verdict
   * - ``+test=workload``
     - 0.44 s
     - 56
     - 35, 0
     - PASS
   * - ``+test=idle_activate +seed=1``
     - 0.89 s
     - 1,672
     - 62, 0
     - PASS
   * - ``+test=random,timing_span +seed=1``
     - 4.38 s
     - 11,168
     - 622, 0
     - PASS
   * - ``+test=random +seed=2``
     - 1.73 s
     - 2,768
     - 85, 0
     - PASS
   * - ``+test=arbitration,order_span +seed=1``
     - 4.14 s
     - 1,632
     - 406, 0
     - PASS
   * - ``+test=pim,queue_fill,descriptor_runs +seed=1``
     - 2.98 s
     - 3,648
     - 160, 0
     - PASS
   * - ``+test=port_window,pim +seed=2``
     - 2.76 s
     - 2,656
     - 839, 0
     - PASS
   * - ``+test=port_window,pim_queue +seed=1``
     - 3.17 s
     - 2,952
     - 822, 1
     - PASS
   * - ``+test=resets +seed=1``
     - 1.21 s
     - 2,497
     - 251, 5
     - PASS
   * - ``+test=resets +seed=2``
     - 1.32 s
     - 2,752
     - 268, 5
     - PASS
   * - ``+test=registers +seed=1``
     - 1.39 s
     - 1,144
     - 352, 12
     - PASS
   * - ``+test=cases +seed=1``
     - 1.07 s
     - 1,160
     - 933, 0
     - PASS

Over the twelve runs the model judged 34,105 refreshes, 24,194 of them with the
``REF`` exactly four cycles after the start, and left 624 that a window held or that
started after an unsettled ``T_RP``. The port check judged 4,835 transfers from
their take and 23 held by a core reset. Five were taken at the edge before a core
reset and 217 were deferred writes. None failed.

The new checks cost little time. Run one set after the other, with no other job of
ours on the three CPUs, the twelve runs took 27.6 s in all, against 25.4 s for a
bench built with only the ``ID`` change. The 2.0 RTL gives the same logs as the 1.2
RTL (below), and twelve further runs at other seeds of the same programs (``resets``
seeds 3 to 6, ``registers`` 2 and 3, ``random,timing_span`` 3, ``random`` 4,
``port_window,pim`` 3, ``pim,queue_fill,descriptor_runs`` 2,
``arbitration,order_span`` 2 and ``idle_activate`` 2) all passed.

In the simulator, four-state, the twelve runs passed as well, run as
``tools/sim.mk`` runs them there but with three threads. Its random numbers differ
from Verilator's, so its runs judged other counts (for example 9,656 refreshes in
``random,timing_span +seed=1`` against 11,168). The four-state reset bench passed on
the 2.0 RTL with the new ``ID``::

    XCHECK PASS 1857 samples after both resets and each alone, no control output unknown

and failed on the 1.2 RTL, as it must::

    XCHECK FAIL ID read as 53430003

A copy of the bench in the build folder that printed each rare case, run in the
simulator, showed that these runs reach the corner of the port check where the core
reset frees the port an edge early. It arose four times in ``registers +seed=1``,
each time after a transfer taken at the edge before a core reset that was
acknowledged as usual at the third edge with ``core_rst_n`` low.

The wrong copies
----------------

We made five wrong copies of the 2.0 RTL in the build folder, not committed. The two
mutants were applied by hand as ``mutants.csv`` of the seed 2 draw describes them,
each in the one instance that the draw mutates. The other three move one latency by
exactly one cycle past its stated bound. Each copy was built and run as above.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Copy
     - Runs failed
     - First line of the first failing run
   * - Seed 2, mutant 8: PC4's ``ref_request`` without ``!row_lag``
     - 7 of 12
     - ``ERROR cycle 5522: PC4 REF to bank 2 in the cycle after an ACT``
       (``random,timing_span +seed=1``)
   * - Seed 2, mutant 14: ``u_csr_port.u_ack_sync`` resets to 2'b10
     - 5 of 12
     - ``ERROR cycle 6984: csr_ack for the read of 00c rose 4 edges after its
       take, expected 3`` (``port_window,pim +seed=2``)
   * - ``REF`` one cycle late: its request needs its conditions in two
       cycles running
     - 12 of 12
     - ``ERROR cycle 596: PC0 REF to bank 0 is 1 cycles late for its interval,
       T_RP, T_RFC and the ACT before it`` (``workload``)
   * - A refresh starts one cycle after it becomes owed, later than stated
     - 12 of 12
     - ``ERROR cycle 743: PC0 REF to bank 2 is 1 cycles late for its interval,
       T_RP, T_RFC and the ACT before it`` (``workload``)
   * - ``csr_ack`` one edge late: a third flip-flop in the acknowledge
       synchronizer
     - 12 of 12
     - ``ERROR cycle 617: csr_ack for the write of 100 rose 4 edges after its
       take, expected 3`` (``workload``)

Every error that mutant 8 printed, 96 in the seven runs, was of the new ``ACT``
check. Mutant 8 stays within the rest of the refresh rules, since the row timer that
it does not change already allows its ``REF``.

Mutant 14 fails both ``port_window`` runs, both ``resets`` runs and ``registers
+seed=1``, with 91 errors in all, every one of the new port check. After a port
reset it takes a waiting transfer one edge late, so ``csr_ack`` rises four edges
after the stated take. After a core reset it acknowledges a transfer that waited two
edges early::

    ERROR cycle 6381: csr_ack for the read of 000 rose at edge 4 with core_rst_n high, expected 6

``registers +seed=1`` printed 13 such lines among its first 40 errors (47 in all).
Where the mutant blocks a take during a core reset it is late instead (``rose at
edge 8 with core_rst_n high, expected 6``, twice in the ``port_window`` runs).

The three copies one cycle late fail every run, with 32,527 errors (``REF`` late),
28,502 (late start) and 5,543 (``csr_ack`` late). The copy with a late start also
fails the ``PRE`` of an open bank, whose message names only the bank rules (``PC0
refresh PRE of bank 5 is 1 cycles late for T_RAS, T_RTP and T_WR``, 43 of the lines
printed). The copy with a slow synchronizer also delays the port's return to idle,
so later transfers rise five edges after the take that the bench expects.

Each copy failed the same runs in the simulator, with errors of the same checks
only: mutant 8 eight runs (``arbitration,order_span +seed=1`` as well, whose random
traffic differs there), mutant 14 the same five, and each late copy all twelve.

The checks on release 1.2
-------------------------

The same patch with the ``ID`` value of release 1.2, applied to the 1.2 RTL of
``make eco12-src`` and built as above in 461 s, passed all twelve runs. Its logs are
the same as those of release 2.0 line for line, leaving out Verilator's closing
report, so in these runs the stated latencies hold for both releases.

What was not run or checked
---------------------------

* The gate-level runs of the new bench, on the synthesized and final netlists of
  release 2.0.
* The sign-off's mutant check on release 2.0. No sign-off configuration for release
  2.0 exists yet, so the draws there, and whether seed 2's mutants 8 and 14 fall in
  one, are not known. The two mutants were applied by hand and not compared with the
  draw's mutated netlist by an equivalence check.
* The refreshes that a window holds from before its ``ACTAB`` and those that start
  after a ``PREA`` whose ``T_RP`` is not settled, 624 together here, are not judged,
  because a window's request is not at the pins. So the edge at which a held
  refresh starts after its window is not checked.
* That the queue's last row and column commands to the refreshed bank come at
  ``S + 1`` and ``S + 2`` (interface, section Refresh) is read from the RTL. The
  bench takes the bank's state at ``S + 1`` and judges the refresh's commands from
  it, but has no check of its own that no later command of the queue reaches the
  bank.
* A deferred write is judged only against its earliest edge, and a transfer taken at
  the edge before a core reset only against the two edges that it may take.
* The port check holds only at the clock frequencies of the interface. Every run
  used ``+period_ns=1.1111`` and a 5 ns cfg_clk, and none asserted ``core_rst_n`` in
  ``scan_mode``, where the core reset reaches the port at once.
* The refresh model places each ``T_REFI`` write at the core_clk edge that the port
  check derives from its take, so a fault in the port's latency can also show as
  refresh errors.
