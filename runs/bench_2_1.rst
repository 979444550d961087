Release 2.1 testbench
=====================

The testbench of release 2.1 is the 2.0 testbench with ``release/tb_2_1.patch``
applied after ``release/rtl_2_1.patch``, on a copy that already carries the seven
earlier patches. It reads the new ``ID`` value, 0x5343_0005, in the bench and in the
four-state reset bench, and it adds checks for the two defects that release 2.1
repairs: a ``HIT_CAP`` that let a miss close its bank on older row hits, and port
outputs that still carried live values at the edge at which a domain's reset is
asserted. We wrote the checks from "Ontinyent-SCH interface", sections Latency and
Resets as they read for release 2.1, and from the bit maps of its sections
Request port, Lanes and Registers, not from the RTL.

The two defects
---------------

``HIT_CAP`` counts the hits to a bank that complete while a miss to it waits, older
hits included. In release 2.0, reaching the cap also let the miss precharge the bank
while hits older than the miss were still queued, so those hits lost their row and
had to open it again. The case that the new program runs first shows it on PC3 with
``HIT_CAP`` 2, three read hits to row 100 of bank 5, a write miss to row 2000 and two
more read hits, all taken under a column stall. The bench prints the bank's
commands at the pins, here from ``+test=arbitration,order_span +seed=1`` on each RTL::

    2.0: PC3 bank 5 at the pins: RD 0, RD 1, PRE, ACT 100, RD 2, RD 50, PRE, ACT 2000, WR 40, PRE, ACT 100, RD 51
    2.1: PC3 bank 5 at the pins: RD 0, RD 1, RD 2, PRE, ACT 2000, WR 40, PRE, ACT 100, RD 50, RD 51

The internal reset of a domain is asserted at the third rising edge of its clock at
which the pin is seen low, and its registers take their reset values at the fourth.
In release 2.0 the port registers took that same reset, so the values they loaded at
the third edge were still live. ``noc_req_ready`` could be loaded high there, and a
transfer was then taken at the fourth edge while the port register was cleared at
that edge, which lost the request. Lane commands, column reports and an acknowledge
could reach the pins at the third edge, and every forwarded clock gave one more
pulse there. In release 2.1 every port output holds its reset value from the third
edge.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it judges
     - Not judged
   * - Older hits kept (``precharge``)
     - no ``PRE`` of the bank from the start of a case until the last column of
       its last older hit
     - a case whose bank is refreshed (run again), misses that wait for a set or
       a same-row write, two misses to one bank
   * - Older row not reopened (``reopen``)
     - no ``ACT`` of the hit row between the first and the last column of the
       older hits
     - as above
   * - Younger hits past the cap (``past the cap``)
     - a younger hit is at the pins before the miss's first column only while
       fewer than ``HIT_CAP`` hits of the case have completed
     - hits that complete within a few cycles of the miss's transfer, since the
       queue's insertion latency is not stated
   * - Younger hits up to the cap (``too few``)
     - at least min(younger, ``HIT_CAP`` - older) younger hits ahead of the miss,
       because an uncapped hit keeps the bank open
     - a bank that the miss may close before the younger hits are taken
   * - Port outputs in a core reset
     - at every rising edge from the third with ``core_rst_n`` low to the second
       with it high, ``noc_req_ready`` low, every lane bit, ``dp_col_valid`` and
       ``dp_col_tag`` zero, and no rising edge of any ``fwd_clkN``
     - the third edge with the pin high, at which the reset ends, and resets in
       ``scan_mode`` (none is run)
   * - Forwarded clocks before the reset
     - exactly one rising edge of each ``fwd_clkN`` at the first and at the
       second edge with ``core_rst_n`` low
     - a reset that falls within three edges of the end of the one before
   * - Register port in reset
     - at every rising edge of cfg_clk from the third with ``cfg_rst_n`` low to
       the second with it high, ``csr_ack`` low and ``csr_rdata`` zero
     - the third edge with the pin high
   * - Reach of the stimulus
     - The core reset sweep must see ``noc_req_ready`` high, a command and a
       report at the second edge, and ``noc_req_valid`` high at the fourth. The
       acknowledge sweep must place a due acknowledge on a third edge. Every
       ``HIT_CAP`` case must be judged within three tries.
     -

The reset checks sit in the monitor and the register driver and judge every reset of
every run, not only those of the new programs. Like the bench's other pin checks
they sample once per cycle, between rising edges, so each value is the one that the
rising edge before loaded, and they count the edges with the pin low as the monitor
and the register driver already did for their reset checks. Every run prints one
more line before its verdict, for example from ``+test=registers +seed=1``::

    resets judged from their third edge: 72 of the core, 35 of the register port, 0 values wrong

followed by one line for each output found wrong.

The simulator runs without delays, so a register output changes at the very instant
of the edge that loads it, which is why the checks sample between edges rather than
at them. A reset pin that changes shortly before a rising edge (the resets program's
offsets of -2 ps) is therefore always seen at that edge, the earlier of the two
edges at which a real flip-flop could take it, and a change at or just after an edge
is seen at the next one. The bench's count and the RTL's synchronizers always agree
on the first edge with the pin low: on the 2.0 RTL every one of these errors was at
the third edge, for offsets of -2, 0 and 3 ps alike. A run with delays may see such
a change an edge later than the bench counts, so there the checks would have to
accept the later edge. The sweeps' own resets fall at least 0.11 ns from any
core_clk edge.

The programs
------------

The ``HIT_CAP`` order program runs inside ``arbitration``, after its ``HIT_CAP``
rounds. It sets every timing register to its floor, ``T_REFI`` to 219 and
``TURN_AGE`` to 255. Each case opens the bank on row 100 with a read that completes,
raises the column stall, and takes the older hits, a miss to another row and the
younger hits at consecutive transfer edges. The stall falls ten cycles after the
last of them. Round 0 is the case above, on PC3 alone. Then ``HIT_CAP`` 1 to 4 runs
against 0 to 4 older hits, twice, on all eight pseudo-channels at once, each on its
own bank. The cases mix reads and writes (all reads, a write miss among read hits, a
read miss among write hits, write hits ahead of the miss and reads behind it), take
one to three younger hits, and give older hits one or two columns. Where no hit is
older than the miss, an ``ACT`` made with ``T_RAS`` at 120 holds the bank until the
younger hits are in. A case whose bank was refreshed is run again. In
``+test=arbitration,order_span +seed=1`` the program printed::

    HIT_CAP order: 321 cases judged, younger hits 240 ahead of their miss and 403 behind it, 5 cases run again

The resets program ends with two sweeps. In the first, twelve core resets fall
between two rising edges, 0.1 to 0.9 of a period after one, at a cycle that moves
against the traffic from step to step. A short read is offered in every cycle so
that ready stays high, and the requester keeps ``noc_req_valid`` high for six cycles
after the fall, past the fourth edge. In the second, an ``ID`` read is raised at a
falling edge of cfg_clk and ``cfg_rst_n`` falls 0.2 to 13.4 ns later in 25 steps of
0.55 ns, none of them on an edge, so that in some steps the acknowledge, due three
edges after the take, falls on the third edge with the pin low. From ``+test=resets
+seed=1``::

    core resets in traffic: 12, ready high at the second edge in 12, a command there in 11, a report in 10
    core resets in traffic with valid high at the fourth edge: 12
    cfg resets with an acknowledge due at the third edge: 9 of 25

The plusargs of the twelve runs are unchanged.

Runs on the release 2.1 RTL
---------------------------

We built the bench from a copy of the 2.1 sources with all eight patches applied in
order, in the simulator's two-state binary build with the options of
``tools/sim.mk``, in 1,009 s on two compile jobs, and ran the twelve runs with
``+period_ns=1.1111`` from a folder that links ``tests/``. The copy predates the
last change of ``release/rtl_2_1.patch``, which rewrote one comment of ``sch_csr``
and nothing else. All twelve passed. The times below are CPU seconds, the best of
three passes with one run at a time, against the same RTL with the 2.0 bench and
only the ``ID`` changed.

.. list-table::
   :header-rows: 1

   * - Run
     - 2.1 bench
     - 2.0 bench
     - Resets judged, core and port
     - Verdict
   * - ``+test=workload``
     - 0.92 s
     - 1.06 s
     - 0, 0
     - PASS
   * - ``+test=idle_activate +seed=1``
     - 2.07 s
     - 2.03 s
     - 0, 0
     - PASS
   * - ``+test=random,timing_span +seed=1``
     - 10.03 s
     - 9.79 s
     - 2, 1
     - PASS
   * - ``+test=random +seed=2``
     - 3.85 s
     - 4.24 s
     - 0, 0
     - PASS
   * - ``+test=arbitration,order_span +seed=1``
     - 11.15 s
     - 8.06 s
     - 1, 1, and 321 ``HIT_CAP`` cases
     - PASS
   * - ``+test=pim,queue_fill,descriptor_runs +seed=1``
     - 6.60 s
     - 6.89 s
     - 2, 2
     - PASS
   * - ``+test=port_window,pim +seed=2``
     - 6.07 s
     - 5.83 s
     - 13, 13
     - PASS
   * - ``+test=port_window,pim_queue +seed=1``
     - 8.43 s
     - 8.63 s
     - 13, 13
     - PASS
   * - ``+test=resets +seed=1``
     - 3.89 s
     - 2.97 s
     - 22, 36
     - PASS
   * - ``+test=resets +seed=2``
     - 5.05 s
     - 3.81 s
     - 23, 36
     - PASS
   * - ``+test=registers +seed=1``
     - 3.44 s
     - 3.75 s
     - 72, 35
     - PASS
   * - ``+test=cases +seed=1``
     - 2.93 s
     - 2.94 s
     - 28, 0
     - PASS

The runs add 42,914 core cycles to 928,510 (4.6%): 7,666 in
``arbitration,order_span`` and 17,626 and 17,622 in the two ``resets`` runs. The
other nine simulate exactly the cycles of the 2.0 bench. The twelve runs took 64.4 s
against 60.0 s in the passes above, but this machine is slow and noisy: one run took
half as long again in one pass as in another, and the machine runs the 2.0 bench in
60.0 s where "Release 2.0 testbench", section Runs on the release 2.0 RTL, gives
27.6 s. The limit of 40 s could therefore not be confirmed here. Scaled by the ratio
of the two totals, the 2.1 bench would take about 29.6 s on the machine of that
record.

Eight more runs at other seeds passed as well: ``resets`` seeds 3 to 6,
``registers`` 2, ``arbitration,order_span`` 2 and 3, and ``random,timing_span`` 3.
The ``HIT_CAP`` order program does not depend on the seed and judged the same 321
cases in each. Each ``resets`` seed placed an acknowledge on the third edge in 9 of
25 steps, and a report at the second edge in 8 to 12 of its 12 core resets.

Runs on the release 2.0 RTL
---------------------------

The same patch with the ``ID`` value set back to 0x5343_0004, on a copy of the 2.0
sources with the seven earlier patches applied, built and run as above, failed nine
of the twelve runs. ``workload``, ``idle_activate`` and ``random +seed=2`` passed,
because they have no core reset after power-on and no ``HIT_CAP`` order program.
Every error of the nine came from the new checks, so the checks of release 2.0 still
pass there. Only 40 errors of a run are printed, so a copy that printed them all
gave the counts below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Check
     - Errors, runs
     - First line
   * - ``precharge``
     - 145, ``arbitration,order_span``
     - ``ERROR cycle 18792: PC3 bank 5, HIT_CAP 2, 3 older and 2 younger hits:
       bank precharged in cycle 18758 while the older hit txid 398 waited``
   * - ``reopen``
     - 145, ``arbitration,order_span``
     - ``ERROR cycle 18792: PC3 bank 5, HIT_CAP 2, 3 older and 2 younger hits:
       ACT of row 100 in cycle 18760 between the columns of the older hits``
   * - ``past the cap``
     - 43, ``arbitration,order_span``
     - ``ERROR cycle 18792: PC3 bank 5, HIT_CAP 2, 3 older and 2 younger hits:
       younger hit txid 400 in cycle 18765, ahead of the miss after 3 hits``
   * - ``noc_req_ready``
     - 159, all nine
     - ``ERROR cycle 1061: noc_req_ready high as loaded at edge 3 with
       core_rst_n low`` (``registers +seed=1``)
   * - Forwarded clocks
     - 704, all nine
     - ``ERROR cycle 1061: fwd_clk0 rose at edge 3 with core_rst_n low``
       (``registers +seed=1``)
   * - Lane bits
     - 42, ``registers``, both ``resets``
     - ``ERROR cycle 4005: lane bits not zero as loaded at edge 3 with
       core_rst_n low`` (``resets +seed=1``)
   * - ``dp_col_valid``, ``dp_col_tag``
     - 27 each, both ``resets``
     - ``ERROR cycle 4005: dp_col_valid 80 as loaded at edge 3 with core_rst_n
       low`` (``resets +seed=1``)
   * - ``csr_ack``, ``csr_rdata``
     - 22 and 18, ``registers``, both ``resets``
     - ``ERROR cycle 10324: csr_ack high as loaded at edge 3 with cfg_rst_n
       low`` and, in the acknowledge sweep, ``ERROR cycle 57343: csr_rdata
       53430004 as loaded at edge 3 with cfg_rst_n low`` (``resets +seed=1``)

The ``HIT_CAP`` checks failed exactly the 97 cases with more older hits than
``HIT_CAP`` (HIT_CAP 1 with two to four, 2 with three or four, 3 with four, and
round 0), and passed every other. On 2.0, cases with no more older hits than the cap
come out right, because the cap is then reached no earlier than the last older hit's
completion. In each ``resets`` run every one of the twelve core resets of the sweep
failed on ``noc_req_ready``, the lane bits and the forwarded clocks, and nine of
them on a report. All nine acknowledges that the second sweep placed on a third edge
failed, each with its read data.

Two checks cannot fail on the 2.0 RTL: the 2.0 scheduler lets no fewer younger hits
pass than the cap allows, and its forwarded clocks run up to the third edge. We
showed them on two wrong copies of the 2.1 RTL, built and run as above with every
error printed.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Copy
     - Runs failed
     - Lines
   * - The cap rises one completion early (``hit_count_next + 1 >= hit_cap`` in
       ``sch_queue``)
     - ``arbitration,order_span``
     - ``ERROR cycle 20127: PC1 bank 5, HIT_CAP 2, 0 older and 2 younger hits:
       1 younger hits ahead of the miss, 2 expected``, and ``too few`` in 90
       cases in all
   * - The port reset one edge early (``stage_q[0]`` added to ``port_rst`` in
       ``sch_reset_sync``)
     - ``resets`` 1 and 2, ``registers``
     - ``ERROR cycle 4938: fwd_clk0 gave 0 rising edges at edge 2 with core_rst_n
       low, expected 1`` (``resets +seed=1``), and in both ``resets`` runs the
       sweep's guard, for example ``ERROR cycle 56921: core reset sweep met no
       traffic at the second edge``

The early cap also fails the checks of release 2.0, which see exactly ``HIT_CAP``
younger hits pass a miss where none is older.

What failed on the way
----------------------

The first version of the ``too few`` check expected min(younger, ``HIT_CAP``)
younger hits ahead of the miss where no hit was older, with ``T_RAS`` at its floor.
It failed on the 2.1 RTL in all 64 such cases, with traces like ``PRE, ACT 2001, WR
40, PRE, ACT 100, RD 50, RD 51``: the miss precharged the bank as soon as it was
queued, before the younger hits taken after it could hold the bank open. The rules
allow that, so those rounds now hold the bank with ``T_RAS``.

What was not run or checked
---------------------------

* The four-state reset bench, the scan bench and the runs in the team's four-state
  simulator were not run. Only the ``ID`` of the four-state bench changed.
* The sign-off's gate-level runs, on the synthesized and the final netlist
  without delays, passed 24 of 24 in the release run ("Release 2.1"). No run
  with delays was made, where a reset pin that changes near an edge may be
  seen an edge later than the bench counts, as above.
* No core reset in ``scan_mode``, where a low pin resets the core at once.
* The edge at which a domain leaves reset is not judged by the new checks.
* ``HIT_CAP`` with two misses to one bank, with a miss that waits for a descriptor
  set or a same-row write, with a refresh or a PIM window in the case, and with
  hits that complete within a few cycles of the miss's transfer. The order of the
  older hits among themselves is not judged.
* The limit of 40 s for the twelve runs could not be measured on this machine.
* The guards of the acknowledge sweep and of the ``HIT_CAP`` retries were not seen to
  fail. The core reset sweep's guard failed on the copy with the early port reset.
