Release 2.1
===========

Release 2.1 is commit ae4dfc4. It repairs two defects of release 2.0 in the RTL
and is laid out once, afresh from its RTL by the flow of release 1.0 on the same
floorplan, as release 2.0 was. No ECO or metal change was made, so no script of
one is needed.

The repairs
-----------

``HIT_CAP``. The queue kept one cap bit per bank, and the picker blocked every hit
of a capped bank and let the bank precharge under whatever hits remained. Hits
older than the waiting miss were counted towards the cap, so with more older hits
than ``HIT_CAP`` the bank was precharged under the last of them, its row was opened
again, and the new count let younger hits pass the miss. In release 2.1 the queue
registers a held bit per entry: an entry is held when its bank is capped and an
older miss to its bank waits. The picker gives held entries no column, and the
per-bank OR that keeps a bank open leaves out only held hits, so older hits issue
and keep the bank open until they have. The held bits are registered from the
same next state as the candidates, with the miss taken without the close and
activate decode of the cycle. That is exact, because the cap clears on a close
and a capped bank is open, and it keeps the decode off the queue's worst path.
The pick still closes in one cycle from registered state.

Port outputs at a reset. ``noc_req_ready`` was cleared by the synchronous reset at
the fourth edge at which the pin is seen low, one edge after the internal reset is
asserted, so a transfer could be taken at the fourth edge and lost. The same held
for every output port register: lane bits, each forwarded clock's gate, the column
reports and, in the register domain, ``csr_ack``. Each reset synchronizer now also
gives a port reset from its second flop, asserted one edge before the internal
reset and released with it, and those registers take it.

Both are in ``release/rtl_2_1.patch``, with ``ID`` 0x5343_0005. The testbench patch
and its runs on releases 2.0 and 2.1 are in "Release 2.1 testbench".

Layout
------

``make rel21-gds`` synthesized the patched RTL and ran every stage of the flow on
the release's own folders, with the settings of release 2.0, in a few
minutes. No stage needed a change and no repair beyond the flow's own. The
comment change of commit 654264f left the synthesized netlist and every later
stage byte-identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - synthesized cells / placed cells
     - 76,523 / 84,628
     - 85,619 / 94,498
   * - starting utilization of its own netlist
     - 52.3%
     - 56.6%
   * - setup, func, SS (a lane output)
     - +24.9 ps
     - +26.2 ps
   * - setup, register to register, SS
     - +54.1 ps
     - +53.6 ps, ``col_grant_q`` to the queue's ``hit_open_q``
   * - hold, FF
     - +8.1 ps
     - +5.5 ps
   * - setup, shift, SS
     - +243.4 ps
     - +192.5 ps
   * - core_clk insertion delay / skew (own check)
     - 282.5 / 70.7 ps
     - 281.8 / 63.2 ps
   * - lane window, worst offset / spread (own check)
     - 19.5 / 66.0 ps
     - 19.8 / 54.2 ps
   * - SLVT share (own check)
     - 1.79%
     - 3.68%
   * - power at TT, ``workload`` / ``pim`` run
     - 42.24 / 27.39 mW
     - 42.26 / 27.33 mW
   * - static drop, worse rail, ``pim`` run
     - 0.78%
     - 0.77%

The 2.0 figures are those of its records ("Release 2.0 power"). The 2.1 timing
figures come from ``build/signoff/rel21_record2``, the own checks from ``make
own-checks-rel21`` on the same layout, and the ``pim`` run's power and drop from
a power and drop run on the final testbench with ``-D
power_run=test=pim,queue_fill,descriptor_runs,seed=1``
(``build/signoff/power_pim_2_1``). The worst register path now ends in the
queue's new per-bank OR that keeps a bank open (``col_grant_q`` to
``hit_open_q``), and it keeps the margin of release 2.0's worst path. The held
bits read the miss without the cycle's close and activate decode, so that they
stay off the path from the picker's ``pre_grant_q`` into ``miss_waiting_q`` that
limited release 1.0 ("Worst paths of the sixth whole sign-off run"). The timer
report was read for the worst path only, not for the depth of the held bits'
own paths.

Checks before the release run
-----------------------------

* A run of the timing, logic and layout checks on the first layout
  (``build/signoff/rel21_try1``) passed crossings with the port reset tapped from
  the synchronizers' second flop, frozen, routing, electrical and slack. Its
  exceptions check failed because ``constraints/shift.sdc`` gained two comment
  lines while the run was under way, so that four exceptions no longer sat at
  the lines that its timer sessions had read. The early run of CI's side chain,
  started after the edit, passed exceptions on the same layout, as did the
  record run.
* ``make rel21-formal``: the five window-rule proofs passed on the 2.1 RTL, in
  400 s on three CPUs.
* CI's early sign-off and floorplan check on the placed 2.1 layout
  (``make test-early-rel21 test-floorplan-rel21``) passed.
* The bench, coverage and mutant checks with the final testbench, from a copy of
  the 2.1 sources (``build/signoff/bench21_try``), passed: coverage 99.04% of
  lines and 98.77% of branches, mutants 28 of 30 and 19 of 20. The bench's
  twelve runs took 71 s in all, which the check reports in a note against its
  40 s guide.
* A first run with ``--record`` was stopped after 83 minutes, because the machine
  was shared and its bench and mutant checks, which give no recorded figure,
  would have held the release run back by another hour. The record then came
  from a run of the checks that give the recorded figures
  (``build/signoff/rel21_record2``, 46 minutes), whose rows commit ae4dfc4 added
  to ``runs/signoff.csv``.

Release run
-----------

The release was cloned afresh at commit ca0611a beside a copy of the project's
lock, with an empty build folder and an empty HOME, and its layouts of releases
1.0 to 2.1 were built there (``make gds eco-gds eco12-gds rel20-gds rel21-gds``).
They matched ``flow/releases.sha256`` and the 2.1 layout of the working tree
(final DEF, netlist and GDS sha256 13b16966bbd4, 08381932f7fe and
c704f27b9b07). The clone was then moved forward to commit ae4dfc4, which adds
only the record rows, and built with two commands:

::

    make signoff SIGNOFF_ARGS=--release     # 146 minutes, nothing left to build, -j 4 for the sign-off command
    make                                    # the views of release 2.1, 48 s

The first checked the layouts of releases 1.0 to 2.0 against their
fingerprints, ran the sign-off command on the 2.1 configuration at its release
bars, which compare its figures with the rows of ``runs/signoff.csv`` that the
record run wrote, and ran the own checks on its layout. Its bench, coverage and
gate-level builds ran one at a time and about three times slower than in the
working tree, which set the run's length.

::

    build/release_2_0/flow/final.def: OK
    build/release_2_0/flow/final.v: OK
    release 2.1: signoff run signoff/ontinyent_sch_2_1.toml --out build/signoff/rel21_full
    PASS  frozen       4 of 4 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 1122 s
    PASS  crossings    7 of 7 items passed, 1394 s
    PASS  rtl          6 of 6 items passed, 1548 s
    PASS  slack        36 of 36 items passed, 5819 s
    PASS  coverage     3 of 3 items passed, 6647 s
    PASS  power        4 of 4 items passed, 7383 s
    PASS  bench        16 of 16 items passed, 7392 s
    PASS  ir           2 of 2 items passed, 7572 s
    PASS  drc          3 of 3 items passed, 7874 s
    PASS  gatesim      24 of 24 items passed, 7939 s
    PASS  mutants      2 of 2 items passed, 8687 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ontinyent_sch_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  clock: insertion 281.8 ps (limit 350), skew 63.2 ps (limit 80), clock slew up to 131.3 ps with 0 pins over their limit, 6 corner and mode runs
    PASS  lane windows: worst offset 19.8 ps (limit 45), spread 54.2 ps (limit 120), 12 lanes and corners
    PASS  SLVT share: 3.68% of 94498 cells (limit 35%) in build/release_2_1/flow/final.v
    PASS  outline: die 190.350 x 126.900 um, ratio 1.5000, long side south, starting utilization 54.2% of a 23475 um2 core (specification 1.5 and 54%)
    PASS  scan shift: 16 chains of 69 to 887 flops, 256 bits through each
    PASS  four-state reset on the netlist: 1857 samples after both resets and each alone, no control output unknown
    own checks passed
    PASS  pin table: 623 signal pins (north 68, south 292, east 144, west 119), 65 supply straps, 16 scan chains, layout sha256 13b16966bbd4
    PASS  views: 18 views from the database in build/views/layout.txt, unchanged while they were built

The lines above are excerpts. Every check and own check that the run printed
passed, and 4 were not applicable. Coverage is 99.04% of lines and 98.78% of
branches, the mutant check caught 28 of 30 and 19 of 20, the static drop on the
``workload`` run is 0.86% (6.04 mV) on the worse rail, and the bench's twelve
runs took 60 s in all, which the bench check notes against its 40 s guide. The
views regenerated ``doc/pin_table.rst`` for the 2.1 layout and changed no other
file of the checkout.

What is open
------------

* Three mutants survived the draw: 20, one write address of the hit counts in
  PC0's queue, 29, the refresh term of PC6's drain, and 95, a stuck update of
  a row counter in PC6's bank table. Their proofs were undecided in the
  check's time, and none was traced, proved invisible or given a test.
* DRC ran only the sign-off's default draw of 52 of the 260 windows.
* No proof compares release 2.1 with release 2.0. The window-rule proofs ran
  on the 2.1 RTL, and the testbench judges the rest.
* Release 2.0's proofs against release 1.2 and its failing window-rule runs
  (``make rel20-same``, ``rel20-same-top``, ``rel20-same-bad`` and
  ``rel20-formal-bad``) last ran at commit b65ea91 and were not run again. Their
  rules were moved into the release macro of ``mk/release.mk`` here, and
  ``make rel20-src`` and ``make rel20-final`` were seen to rebuild nothing after
  the move.
