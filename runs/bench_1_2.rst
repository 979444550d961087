Release 1.2 testbench
=====================

The testbench of release 1.2 is the 1.1 testbench with ``eco/tb_1_2.patch``
applied after the RTL patch of release 1.2. It checks the start of a PIM window
as "Ontinyent-SCH interface", section PIM windows, now describes it, and the
``port_window`` program programs the timing registers over their whole 8-bit
range. Its twelve runs are in ``eco/runs_1_2.txt`` and in the bench plusargs of
``eco/design_1_2.json``. We built the bench as ``tools/sim.mk`` builds it, from
a copy of ``rtl/`` and ``tb/`` with the five patches applied in order, on three
cores. The build took 272 s, the same as the 1.1 testbench on the same cores.

What changed
------------

Most rules that bind a window's commands were already checked per
pseudo-channel at the pins, because the device model counts ``ACTAB``, ``MAC``,
``PWR`` and ``PREA`` against every bank. We added only what was missing.

.. list-table::
   :header-rows: 1

   * - Command
     - Checked in release 1.1
     - Added in release 1.2
   * - Drain's ``PRE`` or ``PREA``
     - ``T_RAS``, ``T_RTP`` and ``T_WR`` on every bank
     - a ``PREA`` outside a window waits ``T_RFC`` since every ``REF``
   * - ``ACTAB``
     - ``T_RP``, ``T_RFC``, ``T_RRD`` and ``T_FAW`` on every bank of every
       pseudo-channel
     -
   * - ``MAC`` and ``PWR``
     - ``T_RCD``, ``T_CCD_L``, ``T_WTR`` and ``T_RTW`` against every earlier
       column
     - ``T_CCD_S`` against every earlier column, normal or all-bank
   * - First ``MAC`` or ``PWR`` of a window
     - exactly ``T_RCD`` after ``ACTAB``
     - at the latest when ``T_RCD`` and the column rules of all eight
       pseudo-channels allow it
   * - Later ``MAC`` or ``PWR``
     - every ``T_CCD_L``, not judged where ``T_CCD_S`` could be longer
     - every ``T_CCD_L`` or ``T_CCD_S``, whichever is longer
   * - Closing ``PREA``
     - ``T_RAS``, ``T_RTP`` and ``T_WR``, at the earliest cycle they allow
     -
   * - First normal commands after the window
     - ``T_RP``, ``T_RRD``, ``T_FAW``, ``T_CCD_L``, ``T_WTR`` and ``T_RTW``
     - ``T_CCD_S`` after an all-bank column
   * - ``ID``, in the bench and in the four-state reset run
     - 0x5343_0002
     - 0x5343_0003

An all-bank column counts as a column of every bank group, so it is of the same
group as any other column and of another group too. It therefore meets the
longer of ``T_CCD_L`` and ``T_CCD_S`` after every column, and holds every later
column by the same. The interface states this for the window's own columns and
for the first one after the normal columns, and we apply it to the normal
columns after the window as well.

``port_window`` no longer keeps ``T_RFC`` within ``T_RP`` or the column spacing
within the window's path, so ``+window_full_range`` is gone. Six window rounds
were added after the nine of release 1.1, with short values except a long
``T_RFC``, long ``T_WTR`` and ``T_RTW``, or long ``T_CCD_L`` and ``T_CCD_S``. Each
round's ``T_REFI`` comes from the window length bound of "Ontinyent-SCH
specification", section PIM window. The two runs of ``tb/misses.txt`` now run
``port_window`` first in two of the twelve runs (``+test=port_window,pim
+seed=2`` and ``+test=port_window,pim_queue +seed=1``). Its log lines up to the
program change are the same as those of ``+test=port_window`` alone at the
same seed.

Runs on the release 1.2 RTL
---------------------------

The RTL is release 1.0 with ``eco/rtl.patch``, ``eco/xcheck.patch`` and
``eco/rtl_1_2.patch`` (commit 4c213d0), and the testbench is 1.1 with
``eco/tb_1_2.patch``. Times are wall clock, one run at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Errors
     - Verdict
   * - ``+test=workload``
     - 0.65 s
     - 0
     - PASS
   * - ``+test=idle_activate +seed=1``
     - 0.80 s
     - 0
     - PASS
   * - ``+test=random,timing_span +seed=1``
     - 4.88 s
     - 0
     - PASS
   * - ``+test=random +seed=2``
     - 1.76 s
     - 0
     - PASS
   * - ``+test=arbitration,order_span +seed=1``
     - 3.19 s
     - 0
     - PASS
   * - ``+test=pim +seed=1``
     - 1.90 s
     - 0
     - PASS
   * - ``+test=port_window,pim +seed=2``
     - 2.56 s
     - 15
     - FAIL
   * - ``+test=port_window,pim_queue +seed=1``
     - 3.05 s
     - 10
     - FAIL
   * - ``+test=resets +seed=1``
     - 1.11 s
     - 0
     - PASS
   * - ``+test=resets +seed=2``
     - 2.16 s
     - 0
     - PASS
   * - ``+test=registers +seed=1``
     - 1.30 s
     - 0
     - PASS
   * - ``+test=cases +seed=1``
     - 1.07 s
     - 0
     - PASS

The four-state reset run of the own checks passed on the same RTL with the
patched ``xcheck_tb.sv``.

Ten runs pass and the two ``port_window`` runs fail. The RTL was not changed,
and both runs stay in the bench as misses. Their errors are of two kinds, and
``pim`` and ``pim_queue`` pass after them.

The window's first column is one cycle late whenever the column rules, rather
than ``T_RCD``, hold it. This happened in every such window of the rounds (6 of
22 windows with seed 1, 7 of 22 with seed 2). The interface says that the first
column comes once ``T_RCD`` and the column rules allow it, so we hold it to that
cycle. The first case of each run::

    ERROR cycle 54685: first PIM column command of set 3 is 1 cycles late for T_RCD and the column rules
    ERROR cycle 73029: first PIM column command of set 12 is 1 cycles late for T_RCD and the column rules

Set 3 of seed 1 runs with ``T_CCD_L`` 199, ``T_CCD_S`` 215, ``T_RP`` 7 and ``T_RCD``
3. This lateness breaks no rule of Command timing. It is a cycle of latency that
the interface does not allow, and either the RTL or the interface's sentence
must change.

A read after the window's last ``MAC`` or ``PWR`` is early for ``T_CCD_S`` where
``T_CCD_S`` is longer than ``T_CCD_L``. It follows the all-bank column by
``T_CCD_L`` plus one, so the design counts that column only as one of the read's
own group. The errors fall in the rounds with long column spacing::

    ERROR cycle 98445: PC4 T_CCD_S: RD to bank 5 column 35 is 14 cycles early
    ERROR cycle 95138: PC2 T_CCD_S: RD to bank 8 column 28 is 32 cycles early

The first is from seed 1 (``T_CCD_L`` 79, ``T_CCD_S`` 94), the second from seed 2
(``T_CCD_L`` 47, ``T_CCD_S`` 80). Releases 1.0 and 1.1 count the column in the
same way (below), so this defect is older than the window fix.

The two findings were then settled, in commit c181d60. The lag of one cycle
comes from the pseudo-channels' ``col_ready``, which the window registers once
more, so it is a cycle of latency that the plan allows for a registered
"every pseudo-channel ready" term. The interface now says that the first
column comes one cycle after the last column rule allows it, where those rules
hold it past ``T_RCD``, and the window model bounds it so. The early read is a
third miss of the rule table, older than the window fix: the RTL now makes the
closing ``PREA`` wait the window's column spacing as well, so a normal column
after the window, which also needs ``T_RP`` and ``T_RCD``, meets ``T_CCD_S``.
The window model's bound on the closing ``PREA`` takes the column spacing in,
and ``T_REFI`` in ``port_window`` follows the bound with 16 column spacings.
With these, all twelve runs of ``eco/runs_1_2.txt`` pass on the RTL of that
commit, run one at a time from one build of the bench.

The checks on release 1.1
-------------------------

The same testbench on the RTL of release 1.1 fails five runs. Each new check
that 1.1 can break fails there. Where a line lies beyond the 40 errors that the
bench prints, we read it from ``+test=port_window`` at the same seed on a copy of
this testbench whose print limit was raised, in the build folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Line
   * - ``ID``
     - ``registers +seed=1`` (30 errors), ``resets`` seeds 1 and 2 (11 each), both
       ``port_window`` runs
     - ``ERROR cycle 2645: ID: ID reads 53430002``
   * - Drain's ``PREA`` after ``REF``
     - ``port_window,pim +seed=2``
     - ``ERROR cycle 27777: PC3 T_RFC: drain PREA after REF to bank 2 is 252 cycles early``
   * - ``T_CCD_S`` of a ``MAC``
     - ``port_window,pim_queue +seed=1``
     - ``ERROR cycle 54649: PC0 T_CCD_S: MAC column 49 is 35 cycles early``
   * - ``T_CCD_S`` after the window
     - ``port_window +seed=2``, beyond the 40 printed
     - ``ERROR cycle 84109: PC0 T_CCD_S: RD to bank 15 column 8 is 2 cycles early``
   * - Whole range, ``T_RTW`` at the window's start
     - ``port_window,pim_queue +seed=1``
     - ``ERROR cycle 91829: PC1 T_RTW: PWR column 61 is 118 cycles early``
   * - Whole range, ``T_WTR`` at the window's start
     - ``port_window +seed=2``, beyond the 40 printed
     - ``ERROR cycle 80462: PC1 T_WTR: MAC column 27 is 81 cycles early``

The four-state reset run failed on the 1.1 RTL with the patched bench, as it
should::

    XCHECK FAIL ID read as 53430002

The checks on wrong copies of release 1.2
-----------------------------------------

Release 1.1 issues its first column exactly ``T_RCD`` after ``ACTAB`` and spaces
its columns by the longer of ``T_CCD_L`` and ``T_CCD_S``, so it cannot fail the
bound on the first column, the bound on the column rate or ``T_CCD_S`` between
the window's own columns. We made a wrong copy of the 1.2 RTL in the build
folder, not committed, with three faults each chosen by a plusarg, and ran
``port_window`` seeds 1 and 2 with each.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Line
   * - The first column waits for both turnarounds, whatever its direction
     - bound on the first column
     - ``ERROR cycle 103790: first PIM column command of set 19 is 108 cycles late for T_RCD and the column rules`` (seed 1)
   * - The columns are one cycle apart more where ``T_CCD_S`` is the longer
     - bound on the column rate
     - ``ERROR cycle 40529: PIM column command 1 of set 1 is 1 cycles late for T_CCD_L and T_CCD_S`` (seed 2, ``T_CCD_L`` 15, ``T_CCD_S`` 73)
   * - The columns are ``T_CCD_L`` apart
     - ``T_CCD_S`` between the window's columns
     - ``ERROR cycle 40470: PC0 T_CCD_S: PWR column 48 is 58 cycles early`` (seed 2)

Each of the six runs failed.

The end of a window
-------------------

The interface (section PIM windows) says that the window ends, and normal
traffic resumes, ``T_RP`` cycles after the closing ``PREA``. No check bounded
that resumption, so a window that held traffic too long passed every run. The
mutant draw of seed 3 on release 1.2 left such a survivor, bit 2 of the
window's ``T_RP`` wait stuck at 1 ("Mutant survivors on the release 1.2
testbench", section The draws on release 1.2).

The window model now bounds the first command after the window. At the
closing ``PREA`` it marks each pseudo-channel with an open normal request that
was accepted before the window's set was placed. Such a request waits for no
set still to run, and every bank is closed, so it needs an ``ACT``. The first
row command of that pseudo-channel, ``ACT`` or the ``REF`` of an owed refresh,
must be at the pins no later than

   max(PREA + T_RP, last activate + T_RRD, fourth last activate + T_FAW) + 1

with ``ACTAB`` counted as an activate and each parameter at the longest value
that may have been in force. ``T_RFC`` needs no term, because the drain's
``PREA`` already waited for it and no refresh starts inside a window.

The documents give ``T_RP`` but not the cycle in which the picker sees the
window's release. The specification (section The pick) has the pickers work
from registered state, the window ready bits among it, and put a row command
at the pins one cycle after its grant. We therefore allow one cycle after the
last rule, the same cycle of a registered release that the interface grants
the window's first column. It is also the smallest bound that the clean RTL
meets. Each of the 206 first commands judged below came exactly at it, so a
bound of ``T_RP`` alone would fail every one by a cycle. The interface now
states this cycle in the same section. In every judged case ``T_RP`` set the bound (``T_RP`` 2 in
175 of them, 3 to 255 in the other 31), as a copy of the bench in the build
folder showed by printing the term that set each bound.

Two cases are not judged:

* Requests accepted after the set was placed. They may be region requests
  that wait for this set or a later one, and the bench does not model which
  rows the deferred region registers hold at a given time.
* A pseudo-channel with only an owed refresh. The phase of ``T_REFI`` cannot
  be seen at the pins, so the bench cannot tell for certain that a refresh is
  owed, and the documents give no latency from the end of a window to its
  ``REF``.

A forced window for the next set holds every ``ACT`` from its request on. Its
request cannot come before the set has waited ``PIM_FORCE`` since it
completed, nor before ``PIM_GAP`` after this window ended, less the two
cycles of slack that the ``PIM_FORCED`` model allows. Where that point falls
at or before the bound, a late first command is counted as left to the next
window and not failed. An idle window cannot be requested while the request
is open.

We rebuilt the bench as before, on three cores, in 282 s. The twelve runs on
the release 1.2 RTL, one at a time from one build:

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Ends judged
     - Verdict
   * - ``+test=workload``
     - 0.40 s
     - 0
     - PASS
   * - ``+test=idle_activate +seed=1``
     - 0.83 s
     - 0
     - PASS
   * - ``+test=random,timing_span +seed=1``
     - 3.93 s
     - 0
     - PASS
   * - ``+test=random +seed=2``
     - 1.38 s
     - 0
     - PASS
   * - ``+test=arbitration,order_span +seed=1``
     - 3.93 s
     - 0
     - PASS
   * - ``+test=pim +seed=1``
     - 2.14 s
     - 66
     - PASS
   * - ``+test=port_window,pim +seed=2``
     - 2.60 s
     - 80
     - PASS
   * - ``+test=port_window,pim_queue +seed=1``
     - 3.31 s
     - 16
     - PASS
   * - ``+test=resets +seed=1``
     - 1.22 s
     - 21
     - PASS
   * - ``+test=resets +seed=2``
     - 1.40 s
     - 14
     - PASS
   * - ``+test=registers +seed=1``
     - 1.41 s
     - 9
     - PASS
   * - ``+test=cases +seed=1``
     - 0.90 s
     - 0
     - PASS

Each run prints its count in one line, for example::

    window ends with a request waiting: 80 judged, 80 at the bound, 0 left to a next window

No end was left to a next window on this RTL.

We made two wrong copies of the 1.2 RTL in the build folder, not committed.
The first has bit 2 of ``rp_wait_q`` stuck at 1, as the draw's mutant 9, so the
window ends four cycles late wherever bit 2 of ``T_RP - 1`` is clear. The
second loads the wait with ``T_RP`` instead of ``T_RP - 1``, so every window
ends exactly one cycle late. Each failed the same six runs, ``pim +seed=1``,
both ``port_window`` runs, both ``resets`` runs and ``registers +seed=1``,
and passed the other six. Every error printed was of the new check, 4 cycles
late on the first copy and 1 cycle late on the second. The first failing run
in the list is ``pim +seed=1`` on both:

.. list-table::
   :header-rows: 1

   * - Copy
     - First line of ``+test=pim +seed=1``
   * - ``rp_wait_q[2]`` stuck at 1
     - ``ERROR cycle 55343: PC3 first command after the PIM window of set 172 is 4 cycles late for T_RP, T_RRD and T_FAW``
   * - window one cycle late
     - ``ERROR cycle 57591: PC3 first command after the PIM window of set 188 is 1 cycles late for T_RP, T_RRD and T_FAW``

On the release 1.1 RTL the new bench fails the same five runs as before, on
the checks listed above. The new check judged 202 ends there and every first
command came at the bound, so release 1.1 ends its windows as 1.2 does.

What was not checked
--------------------

* ``ACTAB`` is not bounded from above. The request of a window cannot be seen at
  the pins, so the bench cannot tell when the drain is over.
* The drain's single-bank ``PRE`` is not held to ``T_RFC``, because the
  interface states that wait for the ``PREA`` only.
* Only seeds 1 and 2 of ``port_window`` ran, with 6 and 7 windows whose first
  column the column rules held.
* The bench's runs on the netlists, and the sign-off's mutant and coverage
  checks, are recorded with the release's sign-off (``runs/eco_1_2.rst``), not
  here.
* The new check did not run on the netlists. The main build runs the
  gate-level runs.
* ``T_RRD`` and ``T_FAW`` never set the bound in these runs, so the cycle
  allowed after them was not exercised.
* The sign-off's mutant check was not run again, so we have not seen the draw
  of seed 3 kill its mutant 9. The copy was written from the draw's
  description of that mutant and was not compared with the mutated netlist.

Full queues and descriptor runs
-------------------------------

Two survivors of the sign-off's mutant draws on release 1.2 break the
interface, but only under stimulus that no program of this testbench made
("Mutant survivors on the release 1.2 testbench", section Traces on the 1.2
testbench). Seed 4's mutant 20 lets a region request taken into the last free
entry of PC3's queue pass a set that was complete before it, when ``SETS_DONE``
is even. Seed 3's mutant 108 makes channel 1 count one descriptor too many when
two of its descriptors arrive on consecutive cycles and the first finds its
descriptor queue empty, so later windows run the wrong row there. The reference
model's read data and the window model's check of each ``ACTAB`` row would
catch both, so we added two programs and no checks.

``queue_fill`` fills a queue to its last entry. The interface (section Request
port) holds ready low only while some queue could not take three more requests,
and a queue has 12 to 24 entries (specification, section Units). With
``dp_col_stall`` high on the pseudo-channel, none of its requests can complete,
so a burst sent back to back behind at most nine older requests is taken until
the queue is full, and the last three taken are the burst's. Each case sends
random older requests (a quarter of them in the region), then the sets ahead,
then 26 requests less the older ones, most of them reads and writes of the
row and columns that the sets use on the pseudo-channel's channel. The stall drops 30 cycles
after ready falls, and ``PIM_FORCE`` is 400, so the sets wait for forced
windows while the queue empties. Because a set is placed at its last descriptor
(section Ordering), every region request of the burst must wait for every set
ahead, whichever entry it lands in, and a set behind the burst must wait for
it. Two reads of the row then show what the sets and the writes left. Every
pseudo-channel runs six cases: one set ahead three times, with ``SETS_DONE``
even, odd and even, two sets ahead, and no set ahead with a set behind twice.
``SETS_DONE`` moves by 8 on each pseudo-channel, so this holds on every one.
The programs that filled queues before (``full_queue_order``,
``turn_age_last_slot`` and ``forced_window_case``) fill them with requests
outside the region.

``descriptor_runs`` sends 48 runs of two to four sets back to back. In each
run, the descriptors of each channel come either all together, one set after
another, or in runs of one to three of a channel at random, always in set order
(interface, section PIM descriptor). Most runs meet empty descriptor queues.
The run after every fourth follows it at once, and a last set follows the last
run, so an extra descriptor counted in any run shows in the next window. The
other programs mostly send a set's four descriptors one channel after another,
so two of one channel seldom meet.

Both programs run after ``pim``, so ``+test=pim +seed=1`` is now
``+test=pim,queue_fill,descriptor_runs +seed=1`` in ``eco/runs_1_2.txt`` and in
the bench plusargs of ``eco/design_1_2.json``, and the run list keeps twelve
runs. Up to the program change, its log is the same as that of the old run on
the bench before this change, except for the line that names the test. The run now ends at cycle 100,091 instead of 63,409. ``queue_fill`` takes
28,396 cycles for its 48 bursts, each of which held ready low, and 64 windows,
and ``descriptor_runs`` takes 8,437 cycles for 145 windows.

We built the bench from the patched copy as ``tools/sim.mk`` builds it, with
three compile jobs on CPUs 9 to 11, while other work ran on the machine's other
CPUs. The build took 396 s, against 357 s for the bench before this change,
built the same way while other work ran too. The generated code of the test module, which takes
most of the build, grew from 14.96 MB to 15.28 MB. The runs ran three at a
time, each on its own CPU, from the top of the repository.

.. list-table::
   :header-rows: 1

   * - Run on the release 1.2 RTL
     - Time
     - Verdict
   * - ``+test=workload``
     - 0.60 s
     - PASS
   * - ``+test=idle_activate +seed=1``
     - 0.74 s
     - PASS
   * - ``+test=random,timing_span +seed=1``
     - 4.08 s
     - PASS
   * - ``+test=random +seed=2``
     - 1.66 s
     - PASS
   * - ``+test=arbitration,order_span +seed=1``
     - 4.92 s
     - PASS
   * - ``+test=pim,queue_fill,descriptor_runs +seed=1``
     - 2.54 s
     - PASS
   * - ``+test=port_window,pim +seed=2``
     - 2.66 s
     - PASS
   * - ``+test=port_window,pim_queue +seed=1``
     - 4.42 s
     - PASS
   * - ``+test=resets +seed=1``
     - 1.45 s
     - PASS
   * - ``+test=resets +seed=2``
     - 1.70 s
     - PASS
   * - ``+test=registers +seed=1``
     - 1.43 s
     - PASS
   * - ``+test=cases +seed=1``
     - 1.43 s
     - PASS

Before the change, ``+test=pim +seed=1`` took 2.12 s, run alone.

We then built the same testbench on the RTL of the two hand-made copies of the
survivors record, in 359 s and 375 s. Each failed only the new run, the sixth
in the list, and passed the other eleven. On the bench before this change,
every run passed on both, with logs the same as on the clean copy (survivors
record, section Traces on the 1.2 testbench).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Copy
     - Errors
     - First line of ``+test=pim,queue_fill,descriptor_runs +seed=1``
   * - seed 4, mutant 20
     - 3
     - ``ERROR cycle 74978: PC3 RD txid 621 bank 3 row 27 column 25 returned c00022d9, reference c0000619``
   * - seed 3, mutant 108
     - 1,538
     - ``ERROR cycle 78131: PC2 ACTAB of row 23, set 31 wants row 26``

The three errors on mutant 20 come from PC3's two cases with one set ahead and
``SETS_DONE`` even, at 24 and at 28, the only cases in which the mutant can let
a request pass a set. In the first, a read returned the row as the ``PWR`` of
set 139 of the ``pim`` program had left it (the devices keep their contents
through a core reset) instead of set 24's ``PWR``. Mutant 108 was first caught
in ``queue_fill``, whose cases with two sets ahead can send one channel's
descriptors back to back.

Each program alone at seed 1 also catches its own mutant and passes on the
other one and on the clean copy:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Run, copy
     - Errors
     - First line
   * - ``+test=queue_fill +seed=1``, mutant 20
     - 2
     - ``ERROR cycle 11857: PC3 RD txid 11 bank 4 row 28 column 59 returned 00000000, reference c000063b``
   * - ``+test=descriptor_runs +seed=1``, mutant 108
     - 302
     - ``ERROR cycle 1806: PC2 ACTAB of row 0, set 2 wants row 31``

What was not checked here
~~~~~~~~~~~~~~~~~~~~~~~~~

* The new programs ran at seed 1 only. Whether mutant 20 shows in a case
  depends on the random requests, since a request in the last entry passes
  the set only when it is a region request and no older request to its bank
  and row holds it back. At seed 1 it showed in both cases where it could.
* The RTL's queue has 12 entries, so only that depth was exercised.
* A descriptor that arrives just as a window frees the head of a queue that
  still holds descriptors is another way into mutant 108. No program aims at
  that cycle.
* The copies are the hand-made ones of the survivors record, which were not
  compared with the draws' mutated netlists.
* The new programs did not run on the netlists or in the four-state
  simulator, and the sign-off's mutant check was not run. The main build runs
  both.
