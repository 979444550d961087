Ontinyent-SCH specification
===========================

Ontinyent-SCH schedules commands for four HBM3 channels of a PIM-capable stack.
Each channel is split into two pseudo-channels of 16 banks, so the block serves
eight pseudo-channels (PC0 to PC7) and 128 banks. Requests arrive one per cycle
from the network-on-chip on the north edge and are steered to the queue of
their pseudo-channel. There an oldest-row-hit-first picker issues up to one row
command and one column command per cycle. Commands leave on four PHY lanes on
the south edge, one lane per channel, each with its own forwarded clock, and
every read or write column command is reported to the data-path neighbor on the
east edge. Timing parameters and the PIM window policy are written through a
register port on the west edge, which runs on its own clock.

PIM work is block-wide. Software sends descriptors in sets of four, one per
channel. When a PIM window opens, normal traffic stops taking new activates,
every bank is closed, and the four PIM sequencers issue all-bank commands in the
same cycles on all eight pseudo-channels. One PIM command therefore updates all
128 bank timers.

The ports, request and command bit maps, registers and the outcome of every
request are given in "Ontinyent-SCH interface". This document covers how the
block is built and why its sizes and margins are what they are. All cycle
counts are core_clk cycles unless stated otherwise.

The block is implemented flat as one level, ``ontinyent_sch``. The intake, the
PIM window and the report path touch every channel in every cycle, so a channel
partition would add boundary budgets without making closure easier.

Units
-----

Every unit is one module in one file.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Count
     - Contents
   * - ``sch_intake``
     - 1
     - port register at the north pins, decode, distribution
       register per channel, queue and descriptor credits, set counter
   * - ``sch_queue``
     - 8
     - QUEUE_DEPTH entries with valid, row, bank, kind, columns left, age
       matrix, hazard mask, set wait and turnaround age in flops, payload in
       one 32x46 SRAM
   * - ``sch_bank_table``
     - 8
     - per bank the open flag, open row and timers, kept as registered ready
       bits
   * - ``sch_timing_check``
     - 8
     - pseudo-channel timers (four-activate window, activate spacing, column
       spacing by bank group, read and write turnaround, refresh)
   * - ``sch_picker``
     - 8
     - row picker and column picker with registered grants
   * - ``sch_refresh``
     - 8
     - per-bank refresh in round robin, owed-refresh count
   * - ``sch_pim_seq``
     - 4
     - descriptor queue in one 128x64 SRAM, all-bank burst generation
   * - ``sch_pim_window``
     - 1
     - window policy, drain, lockstep start of the four sequencers
   * - ``sch_lane``
     - 4
     - command encoder, 72 output registers at the south pins, forwarded-clock
       gate and matched delay
   * - ``sch_report``
     - 1
     - column reports registered at the east pins, stall input register
   * - ``sch_csr_port``, ``sch_csr``
     - 1 each
     - cfg_clk front end and handshake, core_clk register file
   * - ``sch_pchan``, ``sch_channel``, ``ontinyent_sch``
     - 8, 4, 1
     - grouping of one pseudo-channel, of one channel (two pseudo-channels, a
       PIM sequencer and a lane), and the top
   * - ``sch_sram_32x46``, ``sch_sram_128x64``, ``sch_clock_gate``,
       ``sch_sync``, ``sch_reset_sync``
     -
     - wrappers for the macros, the clock gate, the two-flop synchronizer and
       the three-flop reset synchronizer

QUEUE_DEPTH may be 12 to 24 and is planned at 16. Throughput does not depend on
it. It is fixed once from the trial synthesis, at the value that brings the
placed count nearest 50,000 cells. The payload SRAM has 32 words, so every depth
in the range maps an entry index straight to an SRAM address.

The pseudo-channel is written first, because the one-cycle pick closes inside it.

Pipeline
--------

The request port leaves under 400 ps inside the block, so its inputs go straight
into flops at the north pins and ``noc_req_ready`` comes straight from a flop.
Ready is high only while every queue and descriptor queue has a credit for each
of three requests: the one in the port register, the one taken at the edge where
ready falls, and the one behind it in the distribution register. Because ready
falls early enough, the request that arrives while it falls always has a queue
to go to, so the plan's skid buffer would never hold anything and was left out.
An accepted request never waits in the intake.

The acceptance cycle is the cycle at whose closing edge ``noc_req_valid`` and
``noc_req_ready`` are both high. We number that cycle's opening edge 0.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register loaded
     - Place
   * - 0
     - requester launches valid and data
     - network-on-chip
   * - 1
     - port register (the transfer edge)
     - north pins, centre
   * - 2
     - distribution register
     - top of the channel's column
   * - 3
     - queue entry in flops and payload SRAM
     - pseudo-channel
   * - 4
     - row grant
     - picker
   * - 5
     - lane output register
     - south band

A read to an idle bank therefore has its activate at the lane pins at edge 5,
four cycles after the transfer edge. The bound is six, counted from the transfer
edge as section Targets gives it, so two cycles are spare, and any stage added
later must come out of them. A read counts as a read to an idle bank when, at
its acceptance, its bank is closed and past its timers, its pseudo-channel has
no row command pending, and no refresh or PIM window is in progress there.
Back-to-back activates to other banks are still spaced by ``T_RRD`` and
``T_FAW``.

The pick
~~~~~~~~

The pick closes in one cycle, from timing-eligible entries to a registered
grant. Eligibility uses only registered state: the per-bank ready bits, the
per-entry row-hit bits (updated when the bank opens or closes a row), the
pseudo-channel's spacing and window ready bits, and the hazard mask. A new entry
takes its row-hit bit from the bank table's next state and its hazard mask from
the next valid vector, so an update on the same edge as the insertion is never
missed.

Timers update one cycle after the grant. During that cycle the grant register
blocks every command that a timer started by the grant could forbid:

* after an activate or refresh, every activate and refresh of the
  pseudo-channel,
* after a column command, columns to its bank group, columns of the other
  direction, and every column while ``T_CCD_S`` is above one,
* after any precharge (from the picker, refresh or the window's drain), columns
  to that bank, and after ``PREA`` every column of the pseudo-channel, until the
  bank table and the row-hit bits have updated,
* after a column command, a precharge of its bank (the window's final ``PREA``
  included), because ``T_RTP`` and ``T_WR`` start only once the timer has loaded,
* after a precharge, a second precharge of the same bank, because the table
  still shows the bank open in the lag cycle.

Every timing parameter has a floor of two cycles except ``T_CCD_S``, whose floor
is one. With these floors the one-cycle lag never lets an illegal command
through.

Column commands take their column from the payload SRAM. The grant addresses the
SRAM, the data arrives a cycle later and is encoded into the lane register, so a
column command is at the pins two cycles after its grant and a row command one
cycle after. All spacing is defined at the lane pins. Timers from a column
command to a row command (``T_RTP``, ``T_WR``) are loaded with their value plus
one, and an entry is freed one cycle after its last column grant, when its last
SRAM read is done. The column report is loaded on the same edge as the lane
register.

Row hits, precharge and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column picker takes the oldest eligible row hit and the row picker the
oldest eligible miss. A precharge is eligible only while no entry holds a row hit
on that bank, which is a registered per-bank OR of the row-hit bits, so the two
pickers never act on one bank in one cycle.

Two kinds of hit are left out of that OR, because they would keep a bank open
forever. The first is a held hit. Per bank, the queue counts the last column
grants of row hits, older hits included, while a miss to the bank waits with no
ordering wait. Once ``HIT_CAP`` are counted the bank is capped, and only the
hits that are younger than a waiting miss to it are then held, so that they take
no column and no longer keep the bank open. Hits older than the miss still issue
and keep the bank open until they have. The cap and the count clear when the
bank closes or no miss to it waits. With ``HIT_CAP`` 1 and two older hits
queued, both issue ahead of the miss and no younger one does. The second kind is
a hit that waits for a descriptor set (see Ordering). Neither kind is
column-eligible, so leaving it out cannot let a column meet a precharge.

The held bits are registered from the same next state as the per-bank OR, so a
hit leaves the OR in the cycle in which it loses its column. The count rises in
the cycle after a last column grant, and in that cycle the grant register blocks
every column to the bank's group, so no younger hit is granted before the cap
holds it.

Refresh and the window's drain do not look at hits. Each blocks the bank's
columns for one cycle and then precharges it.

A steady stream of reads could hold an older write back forever through
``T_RTW``. The picker therefore counts, for reads and for writes apart, the
cycles in which that direction has a column candidate and none of its columns is
granted. A direction whose count reaches ``TURN_AGE`` locks out the other until
one of its own is granted or none waits ("Ontinyent-SCH interface", section
Latency). Only one lock is held at a time, and a write lock wins when both
counts reach ``TURN_AGE`` in one cycle, so the two directions never wait on each
other.

Refresh
~~~~~~~

Each pseudo-channel owes one per-bank refresh every ``T_REFI`` cycles, to banks
0 to 15 in turn, and may owe at most eight. A PIM window is requested only when
no pseudo-channel owes a refresh. From the request to the end of the window no
new refresh starts, and the refreshes that fall due meanwhile are caught up
afterwards. The longest window must stay under seven refresh intervals, and
``T_REFI`` must exceed the longest refresh of an open bank. Both bound the
programmed parameters and are derived under PIM window (see Ordering).

Ordering
--------

Rules
~~~~~

The reference model executes requests one at a time in acceptance order on a
memory of 128 banks. A descriptor set takes its place in that order when its
fourth descriptor is accepted. The scheduler reorders, but every read must return
what the reference returns. The block keeps these orders and leaves all others
free:

* Two normal requests to the same pseudo-channel, bank and row, at least one a
  write, complete in acceptance order. Columns are not compared, because the
  start column lives only in the payload SRAM. This orders some pairs that need
  no order, which costs nothing on a read stream.
* A normal request to a row in the PIM row region and a descriptor set keep
  their order, with the set placed at its fourth descriptor.
* Sets run in order, one per window.

On insertion, each normal entry records a hazard mask of the older entries it
conflicts with and is not eligible while any bit is set. Bits clear as the older
entries retire. Without the mask, a younger write could pass an older read that
is held back by ``T_WTR``.

An in-region normal request records the number of whole sets accepted before
it and waits until ``SETS_DONE`` reaches that number. A set waits until every
normal request to a row in the region that was accepted before its fourth
descriptor has retired. Requests accepted between the first and the fourth
descriptor of a set come before the whole set and never wait for it. Placing a
set at its first descriptor would deadlock: with D0 accepted, in-region requests
to PC0 wait for D0 and fill the queue, ready falls, and D1 to D3 never arrive.

Software keeps every descriptor's row inside the region, because the block
orders PIM work only against in-region requests.

PIM window
~~~~~~~~~~

A window opens only when all four head descriptors have their waits met, so
normal activates never stop while a descriptor waits on a normal request. The
window policy, the drain and the burst sequence are given in the interface. A
write to ``PIM_REGION_LO`` or ``PIM_REGION_HI`` takes effect only once the
intake, the queues and the descriptor queues are empty, and its acknowledge
waits until then. A timer loads its parameter when it starts, so a timing write
during traffic applies to later commands only.

Every rule of the interface's Command timing table binds the commands of a
window as it binds normal ones, on all 128 banks of the eight pseudo-channels.
The table below lists, for each command that a window issues or lets through,
the rules that bind it, the state that tracks each, and what keeps it. The
three rows marked as misses were broken by releases 1.0 and 1.1 and are fixed
in release 1.2. The testbench's window model and pseudo-channel checker check
every row at the lane pins. Proofs on the 1.2 RTL cover the rows of ``ACTAB``
and of the window's columns in one pseudo-channel (``make eco12-formal``),
with cycle counters of their own, and fail on the 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 38

   * - Command
     - Rule
     - Tracked by
     - Kept by
   * - Drain ``PRE``, ``PREA``
     - ``T_RAS``, ``T_RTP``, ``T_WR``, same bank
     - bank table, precharge timer and ``pre_ready``
     - the drain waits for ``pre_ready`` of every open bank, and the
       refresh unit for that of its bank
   * - ``ACTAB``
     - bank precharged, every bank
     - bank table, open bits
     - ``win_ready`` needs every bank closed
   * - ``ACTAB``
     - ``T_RP`` since ``PRE`` or ``PREA``, every bank
     - bank table, row timer and ``row_ready``
     - ``win_ready`` needs ``row_ready`` of every bank
   * - ``ACTAB``
     - ``T_RFC`` since ``REF``, every bank
     - bank table, row timer, loaded with ``T_RFC`` by the ``REF``
     - miss of 1.0 and 1.1: the drain's ``PREA`` reloaded the timer with
       ``T_RP``. Fix: the window raises the drain only once every
       pseudo-channel reports ``row_idle`` (no refresh running and no row timer
       left on a closed bank), and ``win_ready`` then holds ``ACTAB``
   * - ``ACTAB``
     - ``T_RRD`` and ``T_FAW``, pseudo-channel
     - timing checker, ``act_ready``
     - ``win_ready`` needs ``act_ready``
   * - First ``MAC`` or ``PWR``
     - ``T_RCD`` since ``ACTAB``
     - the window's own wait
     - ``delay_q`` loaded with ``T_RCD - 1`` at ``ACTAB``
   * - First ``MAC`` or ``PWR``
     - ``T_CCD_L`` and ``T_CCD_S`` since the last normal column, ``T_WTR``
       (``MAC``) or ``T_RTW`` (``PWR``) since the last write or read, normal
       or of the window before
     - timing checker, ``group_ready``, ``read_ready`` and ``write_ready``
     - miss of 1.0 and 1.1: not waited for. Fix: the first column waits until
       every pseudo-channel reports ``col_ready``, and so comes one cycle after
       the rule allows it, or two after a column of the window before, which
       the checker counts from its strobe, a cycle nearer the pins than a
       normal column's grant
   * - Later ``MAC`` and ``PWR``
     - ``T_CCD_L`` and ``T_CCD_S`` since the window's last column
     - the window's own wait
     - ``delay_q`` loaded with ``max(T_CCD_L, T_CCD_S) - 1``
   * - Later ``MAC`` and ``PWR``
     - ``T_WTR``, ``T_RTW``
     - none needed
     - a pseudo-channel's columns in one window all go one way, as its lane
       has one descriptor
   * - Closing ``PREA``
     - ``T_RAS`` since ``ACTAB``, ``T_RTP`` or ``T_WR`` since the last column
     - the window's own waits
     - ``ras_q`` and the tail wait, the longer of ``T_WR`` and ``T_RTP`` if any
       lane wrote
   * - First ``ACT`` or ``REF`` after the window
     - ``T_RP`` since the closing ``PREA``
     - bank table, row timer loaded by ``pim_pre``
     - the window holds traffic ``T_RP`` after the ``PREA``, and the row
       timers hold it too
   * - First ``ACT`` after the window
     - ``T_RRD`` and ``T_FAW`` since ``ACTAB``
     - timing checker, ``act_ready``, which counts ``pim_act``
     - the picker's ``act_ready``
   * - First normal column after the window
     - ``T_CCD_L``, ``T_WTR``, ``T_RTW`` since the last window column
     - timing checker, which counts ``pim_read`` and ``pim_write``
     - the picker's ``group_ready``, ``read_ready`` and ``write_ready``
   * - First normal column after the window
     - ``T_CCD_S`` since the last window column
     - timing checker, which counts an all-bank column with ``T_CCD_L`` alone
     - miss of 1.0 and 1.1 where ``T_CCD_S`` is the longer. Fix: the closing
       ``PREA`` also waits the window's column spacing, and a normal column
       needs ``T_RP`` and ``T_RCD`` after it

The bits ``row_idle`` and ``col_ready`` are each registered once in the
pseudo-channel and once in the window, so they may lag the timers by two
cycles. ``row_idle`` is trusted only ``SETTLE_CYCLES`` after the hold, by when no
refresh or row command can start unseen, and it includes the cycle of a row
grant. ``col_ready`` can read ready too early only for a column less than three
cycles old, and every normal column is at least ``T_RTP + T_RP + T_RCD`` older
than the window's first column.

A window lasts at most

   W = 3 P + 2 T_RP + T_RFC + max(T_RP, T_RRD, T_FAW) + max(T_RCD, C, T_WTR, T_RTW) + 16 C + 20

cycles from its request to its end, where ``P = max(T_RAS, T_WR, T_RTP)`` is the
longest wait before a ``PRE`` and ``C = max(T_CCD_L, T_CCD_S)`` the spacing of the
window's columns. The steps are added in series. A refresh in progress at the
request may have to wait ``P`` to close its bank, then ``T_RP`` and ``T_RFC``. The
drain's ``PREA`` then waits up to ``P`` for a column issued just before it, and
``ACTAB`` follows after ``T_RP``, ``T_RRD`` and ``T_FAW``. The first column waits
for ``T_RCD`` and for the spacing and turnaround after the last normal column,
15 more columns follow, and the closing ``PREA`` waits up to ``P`` or ``C``
before the window ends ``T_RP`` after it. The constant covers the registers between the
steps, about three cycles each. In releases 1.0 and 1.1 the window is shorter by
the waits that it skips, as the integration notes say under Known defects.

A refresh of an open bank lasts at most

   R = P + T_RP + 3

cycles from its start ``S`` to its ``REF`` at the pins ("Ontinyent-SCH
interface", section Refresh). The queue's last column to its bank can be at the
pins at ``S + 2``, so its ``PRE`` comes at ``S + 2 + P`` at the latest, since an
``ACT`` at ``S + 1`` and ``T_RAS`` end no later. Its ``REF`` follows ``T_RP``
after the ``PRE``, or a cycle later where the pseudo-channel issued an ``ACT``
in the cycle before. The ``REF`` is granted a cycle before it is at the pins,
and only then does the refresh stop counting as owed. Refreshes fall due every
``T_REFI`` cycles, so the owed count returns to zero in every interval, as a
window request needs, only if ``T_REFI > R``, that is ``T_REFI`` of at least
``P + T_RP + 4``. With ``T_REFI`` equal to R, traffic that keeps banks open can
keep a refresh owed in every cycle, and below R the count climbs to eight and
refreshes are lost.

No refresh is owed at a window's request, so every refresh that falls due from
the request until the first one after the window is granted counts against the
eight. That refresh starts at the window's end, and its bank may be activated in
the cycle after, so its ``REF`` is granted up to R - 1 cycles after the end. The
count is therefore at most ``ceil((W + R - 1) / T_REFI)``, which must not exceed
eight. With ``T_REFI > R`` this holds for every W under seven refresh intervals,
because W + R - 1 then stays under eight, and every later refresh ends within an
interval, so the count falls from there. A bound of eight intervals is not
enough. With eight owed at the end, a ninth can fall due two cycles after it,
before even a closed bank's first ``REF`` is granted at ``S + 3``, and is lost.

At the reset values (255 for every parameter and 219 for ``T_REFI``) W is 6,140
cycles, over 28 intervals, and R is 513 cycles, so the reset values are usable
neither with PIM windows nor with traffic that keeps banks open, and software
must program the timing registers first. The bounds fail only for a short
``T_REFI`` with long timing values, which software must not program.

Normal traffic is not starved by windows. An idle window opens only when no
normal request is waiting, and a forced one only ``PIM_GAP`` cycles after the
last window ended, so between two forced windows normal traffic has at least
``PIM_GAP`` cycles, and each window is bounded by ``W``.

Refinement argument
~~~~~~~~~~~~~~~~~~~

We show correctness as a refinement in the sense of "Verifying Tomasulo's
algorithm by refinement" (section 2). The abstract system is the in-order
reference and the concrete system is the scheduler. The observation is the data
that each read column access returns, bank by bank. The reference takes its step
for a request when the request takes its place in the order (at acceptance, or
at the fourth descriptor of a set). It can therefore always step and every step
is one of its own, which are the paper's first two conditions.

For the third condition we follow the proof sketch of section 5 of the paper.
The queue plays the reservation stations, the hazard mask and the set wait play
the busy operand tags, and a column command at the lane pins plays the result on
the bus. Each entry carries, as an auxiliary field that no logic reads, the value
that the reference returns at its step, which is the paper's predicted value.
The prediction is correct if, whenever a read column command is at the pins, the
last write to its pseudo-channel, bank, row and column that reached the pins
before it is the latest such write that precedes it in the order.

For two normal requests this follows from the hazard rule. Every earlier write
to the same row has completed before the read is eligible, every later one waits
for the read, and writes to one row complete in order among themselves. For a
normal request and a ``PWR`` the region rule gives the same, since both touch a
row in the region. Sets run in order, so ``PWR`` and ``MAC`` keep their order.
Once all requests complete, every read has returned its predicted value, and the
predicted values are the reference's.

Model checking
~~~~~~~~~~~~~~

Both rules are model-checked in Murphi before the queue and picker RTL is
written. The message model has two requests and one descriptor set on one bank,
and any message that a state does not expect is an error. The pipeline model
covers one pseudo-channel with two banks and three entries, cycle by cycle, with
the bank table, the one-cycle timer lag, the grant-register blocks, insertion on
the same edge as a close or a retirement, one set, refresh and the window. Both
check data, order and deadlock.

Both models pass (46,227 states for the message model, about 1.1 and 1.8
million for the two configurations of the pipeline model, each under two
minutes). With each fix removed in turn, the pipeline model finds the failure
that the fix prevents: a partly accepted set that fills a queue, a waiting hit
that keeps a bank open, a write starved by the turnaround, a column to a bank
closed in the lag cycle, a final ``PREA`` in the lag cycle of its ``MAC``, and a
second precharge in the lag cycle of the first. The last two were found by the
model, and the two lag-cycle blocks above were added for them. Removing the rule
that no window is requested while a refresh is owed gives no counterexample,
because at this size a refresh always starts in the cycle after a window. The
models leave out ``T_FAW``, ``dp_col_stall``, bursts of more than one column,
``PIM_GAP`` and resets. Each counterexample is a directed testbench case
generated by the reference model.

The model also settled these rules, which the RTL follows:

* a set waits only for region requests that had not retired when it was placed,
* a window is requested only for a complete set,
* if a window request and a refresh start fall in one cycle, the window goes
  first,
* the per-bank row-hit OR includes an entry written on the same edge,
* entries waiting on a hazard or a set take no row command either.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Bits used
   * - Payload (transaction ID, start column, length, QoS, kind)
     - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - 8
     - 25 of 46
   * - PIM descriptors (operation, row, start column, count)
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 4
     - 26 of 64

Both macros have one write and one read port on core_clk, pins on one long edge
on M4, and blockages on M1 to M4. They come with a typical Liberty view only
(218 ps clock to output, 50 ps setup and hold). Sign-off applies a 10% derate to
typical-only views, so every timing figure that passes through a macro is an
estimate. The SRAM read path has one cycle from the grant edge and one from the
read edge. With the derate the read data arrives about 240 ps after its edge,
which leaves about 830 ps for the encoder and the wire down to the lane register.

The hold requirement at each input is about 63 ps (50 ps, derated, plus 8 ps of
uncertainty), while a scan flop gives about 36 ps at FF. Every input pin that
can switch therefore needs one or two hold buffers. To keep their number down,
the write mask is tied high and unused data bits are tied. That leaves 37 inputs
per payload macro and 42 per descriptor macro, 464 in all, or about 500 to 1,000
hold cells, which are counted in the cell budget. The pin channels in the
floorplan have room for them.

The simulation models of the macros in the kit cannot be used, so the project
keeps its own behind the wrappers. A read and a write of one address in one
cycle cannot happen by construction, and the model returns X if they do.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Domain
   * - core_clk
     - port ``core_clk``
     - 1.1111 ns
     - 35 / 8 ps
     - everything but the register front end
   * - cfg_clk
     - port ``cfg_clk``, asynchronous
     - 5 ns
     - 150 / 8 ps
     - ``sch_csr_port`` front end
   * - fwd_clk0 to fwd_clk3
     - generated from core_clk at ports ``fwd_clk0`` to ``fwd_clk3``
     - 1.1111 ns
     - none
     - lane pins

The forwarded clocks get no uncertainty because their jitter is common to the
lane's data and clock. The modes are ``func`` and ``shift``. In ``shift``
core_clk and cfg_clk both run at 10 ns with ``scan_en`` and ``scan_mode`` at 1.
There is no capture mode in the sign-off set.

Register port
~~~~~~~~~~~~~

The register port is a four-phase level handshake. The front end captures a
transfer in cfg_clk flops and raises a request level, which ``sch_sync`` brings
into core_clk. The core performs the access, holds the read data steady and
raises an acknowledge level. The acknowledge is synchronized back, and on its
rising edge the front end loads the read data into its own cfg_clk register,
pulses ``csr_ack``, drops the request and waits for the acknowledge to fall. Data
crosses only while held steady under a synchronized level, and the crossing paths
are bounded with ``set_max_delay`` of 1.1 ns. Every register access is
idempotent (``MALFORMED`` is cleared by a write, never by a read), so an access
that is repeated after a core reset does no harm.

Resets
~~~~~~

Each domain has an active-low reset. ``sch_reset_sync`` synchronizes both
assertion and release with three flops that have no asynchronous clear, and
every other register that has a reset uses a synchronous one, because no ASAP7
scan flop has an asynchronous one. Fields that are read only under a valid or
open bit, such as a queue entry's bank and row, have no reset. Assertion is synchronized too, because an asynchronous clear
that reached the lane registers or a clock-gate enable between edges could send a
half-cleared command to an HBM stack that is not being reset. In ``scan_mode``
a low pin asserts the reset at once, past the synchronizer, so that the tester
controls the reset directly. Release still takes the three flops.

Each synchronizer also gives a port reset, from its second flop ORed with its
third and with the scan-mode term, so it is asserted one edge before the
internal reset and released with it. The registers behind the output ports take
it. In the core these are ``noc_req_ready``, the lane registers, each forwarded
clock's gate and the column report registers, and in the register port
``csr_ack`` and ``csr_rdata``. Each of these outputs therefore holds its reset
value from the edge at which the internal reset is asserted, so no port accepts
a transfer or drives a command while the logic behind it is in reset.
``noc_req_ready`` is already low at the fourth edge, when the port register is
cleared, so no transfer is taken there. A forwarded clock's gate closes on the
port reset, so its last rising edge comes at the second edge at which the pin is
seen low, with the last lane bits that leave.

The core reset also reaches the cfg_clk domain through a second
``sch_reset_sync`` on cfg_clk. That copy clears the acknowledge synchronizer and
holds ``csr_ack`` low. It takes effect three cfg_clk edges after
``core_rst_n`` falls, while the core side clears its acknowledge level after
three core_clk edges. A transfer whose acknowledge was already on its way can
still complete in between, and it must complete with the data read before the
reset. The core's read-data register therefore has no reset, and the front end
takes the data from its own register. Any other transfer pending at the reset is
performed after the core leaves reset.

A reset of one domain alone returns that domain's side of the handshake to idle.
Both levels return to zero, so the other side recovers without help.

A core reset does not reset the HBM stacks, which may hold open rows. On leaving
reset the scheduler takes every bank to be open with its timers at their maxima,
issues ``PREA`` on every pseudo-channel, and raises ready after ``T_RP``. The
timing registers reset to their slowest legal values.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each length is the time the pin must stay low, counted from an unknown state in
every flop. A three-flop synchronizer takes three edges before its output is
defined and asserted.

``cfg_rst_n`` must clear the front end and then see the core drop its
acknowledge, so that a stale acknowledge cannot complete the first transfer after
the reset.

.. list-table::
   :header-rows: 1

   * - Step
     - cfg_clk cycles
   * - reset synchronizer output asserted
     - 3
   * - front end cleared, request level low
     - 1
   * - core sees the request fall through ``sch_sync`` and drops the acknowledge
       (three core_clk cycles, 3.3 ns)
     - 1
   * - acknowledge synchronizer takes the low level
     - 2
   * - front end back in idle
     - 1
   * - total
     - 8 (40 ns)

``core_rst_n`` must clear the core, and its copy on cfg_clk must clear the
register port side. The core must also stay in reset until the cfg_clk side has
flushed the old acknowledge, so that a new acknowledge raised after the reset is
seen as a fresh rising edge.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk cycles
     - cfg_clk cycles
   * - reset synchronizer output asserted
     - 3
     - 3
   * - clock gates open on the reset term of their enable
     - 1
     -
   * - synchronous reset applied, acknowledge synchronizer cleared
     - 1
     - 1
   * - acknowledge synchronizer and edge detector refilled with the low level
     -
     - 3
   * - total
     - 5
     - 7 (35 ns)

The cfg_clk column sets the length. Seven cfg_clk cycles are 35 ns, or 31.5
core_clk cycles. We ask for 8 cfg_clk cycles and 40 core_clk cycles (44.4 ns),
which leaves one cfg_clk cycle for the phase of the two clocks.

Clock gating
~~~~~~~~~~~~

Clock gates are LVT ICGx4 behind ``sch_clock_gate``, with the test enable on
``scan_en``. Each pseudo-channel's queue and bank table sit behind a gate that
is enabled while it holds entries or running timers, while an insertion is on
its way, in the cycle after any command to it (from the picker, refresh, the PIM
sequencer or the drain), and while its domain is in reset. Each lane's forwarded
clock has its own gate, which is enabled while the core's port reset is low.
Clock buffers and gates are LVT, because RVT cells put the insertion delay near
390 ps against the 350 ps limit.

Scan
~~~~

There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14
hold the core_clk flops, balanced in length and stitched by location. Chain 15
holds the cfg_clk flops. Scan ports are timed in both modes, each on its chain's
clock with 40% of the period on each side. In ``func``, ``scan_en`` and
``scan_mode`` are held at 0. The reset synchronizers stay off the chains, and no
chain ends on the first stage of a synchronizer.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of 1.5 to 1 with the long side south, sized at 54%
starting utilization (cell area plus macro area over core area). The ratio
applies to the die, and the core is derived from it with a margin of 1.08 um on
every side. The figures below are those of the trial synthesis at QUEUE_DEPTH 12
(``runs/trial_synthesis.rst``). The outline was frozen with the RTL, so the
floorplan settings now give the die and the core as fixed figures, and no later
netlist change moves them. The floorplan check holds the layout to those
figures, and the sign-off limits hold the die area to 24,150 to 24,160 um2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - macros, 8 x 102.14 + 4 x 280.90 um2
     - 1,941 um2
   * - cells, synthesized
     - 10,779 um2
   * - core area needed, 12,720 / 0.54
     - 23,555 um2
   * - core
     - 188.19 x 124.74 um (23,475 um2)
   * - die
     - 190.35 x 126.90 um (ratio 1.500)
   * - starting utilization
     - 54.2%

The plan estimated 7,000 um2 of cells for about 50,000 cells. The design
synthesizes to 83,000 cells at the smallest queue depth, with 13,235 flops, so
the outline is about 40% larger than planned.

Placement
~~~~~~~~~

::

                   north: noc_req_*, core_clk, core_rst_n at the centre
     +--------------+--------------+--------+--------------+--------------+
     | P0|P1     D0 | D1     P2|P3 | intake | P4|P5     D2 | D3     P6|P7 |
     |              |              |        |              |              |
     |  channel 0   |  channel 1   |        |  channel 2   |  channel 3   |
   W |  queues, bank tables, checkers and pickers per column              | E
     |              |              |        |              |   reports    |
     |   lane 0     |   lane 1     |        |   lane 2     |   lane 3     |
     +--------------+--------------+--------+--------------+--------------+
              south: lane0_cmd .. lane3_cmd, each with fwd_clkN in its middle

Channel ``n`` owns the column above lane ``n``, so commands run straight south
from its pickers to its lane registers. The macros stand in a row flush with the
north edge. Their pins are on one long edge only, so they stand in facing pairs
(R0 and MY) around a shared pin channel of 5.4 um. The two payload macros of a
channel face each other, and the descriptor macros of channels 0 and 1, and of
channels 2 and 3, face each other across the column boundary. The floorplan
script names each macro's orientation and keeps a 1.08 um halo on the other
sides. The router reaches a descriptor macro's M4 pins without breaking spacing
to the macro's own M4 supply stripes only where the M3 and M5 tracks cross its
pin column at certain offsets, seen on the pairs that routed clean. The floorplan
script reads the track grid and the macro's pins and moves each descriptor
macro by the least step that meets both offsets and keeps it on the site grid
(108 nm west for channels 0 and 1 in the frozen outline). No later stage moves
a macro. The row is 33.6 um deep and about 115 um wide, which leaves the intake its
place at the centre.

The intake sits at the centre of the north edge between channels 1 and 2, so its
wires to the four columns are about equal. The lane output registers, each lane's
clock gate and its matched delay are placed in a band along the south edge at
their pins, and the report registers along the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - ``noc_req_*``, ``core_clk``, ``core_rst_n``, grouped at the centre
     - M3
   * - south
     - ``lane0_cmd`` to ``lane3_cmd``, ``fwd_clk0`` to ``fwd_clk3``, each lane
       under its column with its clock in the middle
     - M3
   * - east
     - ``dp_col_*``
     - M4
   * - west
     - ``csr_*``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``
     - M4

Pins are placed by script from the port names. The south edge holds 292 pins in
about 160 um, a pitch of about 0.55 um, well above the M3 track pitch.

Lane window
~~~~~~~~~~~

Every lane bit must switch within 45 ps of its lane's forwarded-clock edge at the
pins, at SS, TT and FF. The data leaves a scan flop and the clock leaves a clock
gate, and the two differ by about 66 ps at SS. Each forwarded clock therefore
passes a matched delay after its gate, sized to that difference at SS. Both arms
then drive their pin through a cell of about the same strength, so the 10 fF
load costs about the same on both.

The budget has four terms. The offset is what the matched delay leaves, because
buffers and flops do not scale alike across corners. Rise against fall is the
spread between rising and falling data, since the clock uses its rising edge
only. OCV is 5% on each arm from the lane's leaf clock net to the pin. The leaf
skew between the gate and the 72 flops is held to 15 ps by placing them in one
band on one leaf net. Cell delays below come from the library tables at 20 ps
input slew and are estimates until the lane window script measures the routed
design.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - SS
     - TT
     - FF
   * - flop clock to output (SDFHx1, RVT)
     - 91
     - 62
     - 45
   * - gate clock to output (ICGx4, LVT)
     - 25
     - 19
     - 15
   * - matched delay
     - 66
     - 48
     - 37
   * - offset left (data after clock is positive)
     - 0
     - -5
     - -7
   * - rise against fall
     - 3
     - 2
     - 2
   * - OCV, 5% on both arms (about 290, 205 and 155 ps of arm)
     - 15
     - 10
     - 8
   * - leaf skew
     - 15
     - 15
     - 15
   * - worst side
     - 33
     - 32
     - 32
   * - margin to 45
     - 12
     - 13
     - 13

The layout builds this in three steps. After the clock tree, each lane's 72
flops and its gate are moved onto one leaf buffer of their own, driven from the
branch that clocks most of them. The tree builder clusters sinks by place and
had split one lane over two branches, where OCV below the common point cost 40
ps of window. Each lane flop's scan branch also leaves through a buffer of its
own, so that hold repair on the chain never lands ahead of a lane inverter. The
matched delay is then sized at SS on placement estimates. After routing, an ECO
times every choice of threshold voltage (RVT, LVT, SLVT) for the gate and the
delay cell at SS, TT and FF, one corner a session, on the extracted wires, and
keeps the pair with the largest worst margin over the three corners. The
flavours share a footprint, so the swap leaves the wires as they are.

Lanes may differ from one another by up to 120 ps, because the PHY trains each
lane on its own. The four lane gates hang off one branch of the core_clk tree
along the south band, balanced to 20 ps. The spread is that balance, 5% on the
unshared arms (about 24 ps) and the mismatch of the matched delays, about 50 ps
in all.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The cell rails on M1 and M2
run east to west, as M8 does, so a via stack from M8 could reach only the rails
directly under it. Vertical M5 straps therefore cross every rail, M8 straps
cross the M5 straps with via stacks, and vertical M9 straps over them are the
block's supply pins. Each SRAM also gets M5 stripes of its own, which cross its
M4 supply stripes and join the M8 straps above it. They end short of the pin
edge, where the router needs M4 and M5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2 rails
     - east to west
     - 18 nm
     - every row (0.54 um per pair)
   * - M5 straps
     - north to south
     - 0.12 um
     - 5.4 um
   * - M5 stripes over each SRAM
     - north to south
     - 0.12 um
     - 0.54 um
   * - M8 straps
     - east to west
     - 0.544 um
     - 12.96 um, one pair across the middle of the payload SRAMs
   * - M9 straps, supply pins
     - north to south
     - 0.96 um
     - 5.76 um

The M8 straps are 0.544 um wide because the M5 to M8 via stacks leave M6 pads as
tall as the strap, and M6 allows at most 640 nm.

The static drop must stay at or under 2.5% of the supply (17.5 mV at 0.7 V) on
each rail, with 1.8 mW for each 128x64 SRAM and 0.7 mW for each 32x46 SRAM. Note
that the sign-off analysis adds these figures to the power that each SRAM's
Liberty view gives. The views charge 1.345 pJ for every edge on each of the two
clock pins, so a payload SRAM clocked at 900 MHz counts 4.84 mW from its view and
about 5.7 mW in all, or 8.1 mA. The logic draws about 20 mW, spread over the
core, and reads 1 to 2 mV of drop.

The SRAMs therefore set the grid. The SRAM current leaves through the M8
straps that cross it, at about 0.74 ohm/um, towards the nearest M9 pins. With
M9 pairs every 17.28 um a payload SRAM's centre could lie 8 um from the nearest
pin, and the worst SRAM read 27 mV. At 5.76 um no SRAM centre is more than
2.9 um from a pin. A drop analysis of the grid alone, with only the SRAMs'
current, read 10.7 mV (1.5%) at this pitch (``runs/power_grid_drop.rst``).

Cell mix
--------

Synthesis maps the logic onto RVT, LVT and SLVT cells at the slow corner, and
timing repair may use any of the three. The clock tree uses LVT buffers, and the
lane stages choose the flavour of each lane's gate and delay cell. No flow step
limits the SLVT share. The own check holds it to the specification's 35%,
counting SLVT instances over all standard-cell instances and leaving out tap,
fill and decap cells.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Target
     - Limit
     - Checked by
   * - setup at SS, 0.63 V, 100 C, 5% OCV
     - no negative slack, 35 ps (core_clk) and 150 ps (cfg_clk) uncertainty
     - sign-off
   * - hold at SS and FF
     - no negative slack, 8 ps uncertainty
     - sign-off
   * - north port budget
     - 725 ps in and out
     - sign-off
   * - east port budget
     - 500 ps in and out
     - sign-off
   * - west port budget
     - 2.5 ns in and out on cfg_clk
     - sign-off
   * - longest ``set_max_delay`` on a crossing
     - 1.1 ns
     - sign-off
   * - core_clk insertion delay, every corner
     - 350 ps or less
     - own script
   * - core_clk skew, every corner
     - 80 ps or less
     - own script
   * - lane window at SS, TT and FF, per lane
     - every bit within 45 ps of its forwarded-clock edge
     - own script and sign-off
   * - spread between lanes
     - 120 ps or less
     - own script
   * - SLVT share
     - 35% of cells or less
     - own script
   * - outline
     - rectangle of 1.5 to 1, long side south, 54% starting utilization
     - own script
   * - routing layers
     - signals on M1 to M7, power on M8 and M9
     - sign-off
   * - static IR drop per rail
     - 2.5% or less
     - sign-off
   * - placed cells
     - about 50,000
     - placement report
   * - ``column_commands_per_kcycle``
     - 7,800 or more
     - testbench
   * - ``idle_activate_cycles``
     - 6 or less
     - testbench
   * - power on the ``workload`` run at TT, release 2.0
     - 60 mW or less
     - sign-off (power check and the configuration's goal)

The testbench prints two figures. ``FIGURE column_commands_per_kcycle N`` counts
column commands per 1,000 cycles over a 4,096-cycle window of the workload run's
sustained row-hit stream, with refresh running and no window open. The stream
alternates bank groups within each pseudo-channel, because ``T_CCD_L`` is at
least two. The bar of 7,800 is 97.5% of eight per cycle.
``FIGURE idle_activate_cycles N`` is the largest count, over every read to an
idle bank in the run, of core_clk cycles from the transfer edge to the edge at
which its activate is at the lane pins, as the interface defines it under
Latency. The pipeline above gives 4.

RTL freeze
----------

The RTL is frozen as of commit c86fc45, the last change to ``rtl/``, after the
third whole sign-off run and the coverage run on it. A later change to the RTL
needs a reason from a sign-off report, a review finding or a failing test, and
its commit names that reason. From the freeze on, CI also runs the coverage
check.

Release 1.1 ECO
---------------

Release 1.1 adds one register, ``PIM_FORCED`` at 0x014, which counts the PIM
windows that were requested as forced windows. Software reads it to see how
often normal traffic is held back for PIM work, and tunes ``PIM_FORCE`` and
``PIM_GAP`` from it. The interface document gives its rules under Registers.

The change comes after release 1.0 was signed off, so it is made as a
functional ECO on the signed-off database and not as an RTL change. The RTL in
``rtl/``, the 1.0 testbench and the 1.0 flow scripts stay as they are, so that
``make`` still rebuilds the release 1.0 database byte for byte. The RTL and
testbench changes are patches in ``eco/``, which make applies to a copy in the
build folder.

The ``ID`` register reads 0x5343_0002, so that software can tell the releases
apart. In the RTL, ``sch_pim_window`` registers a pulse, ``forced_window``, in the
cycle after a window request made while ``normal_empty`` is low, and
``sch_csr`` counts it in a 16-bit saturating register that a write clears and
that the read multiplexer returns at word address 0x005. The clear and a pulse
in the same cycle leave 1, so a request that meets a clear is not lost.

The netlist patch follows from synthesis. The patched RTL goes through the
release's synthesis script, and the registers whose next state differs from
release 1.0 are found by proof: the release's synthesized netlist, patched with
the cones found so far, is proved against the new synthesis register by
register, and each failed round names further registers. Three rounds settle
it: two name registers and the third proves the list complete.
The 17 new flops (``pim_forced_q`` and ``forced_window_q``) and the 16 low bits
of ``read_data_q`` take the cones of the new netlist. Their fan-in cones hold
407 gates. In the synthesized netlist the sweep then removes 154 gates of the
old read multiplexer that drive nothing, and in the 1.0 layout 158, because the
layout had added buffers to those cones.

On the layout, every cell of release 1.0 is locked and the new cells are placed
in free sites next to their logic. Each new flop is a scan flop on the nearest
core_clk leaf that clocks neither a lane nor a register file, and the 17 join
chain 8 as one run, after the chain's flop nearest to them. Chain 8 then holds
894 flops against 877 or 878 in the other core_clk chains, which lengthens a
full shift by 1.9%. Spreading the run over several chains would have cost long
scan wires across the block for less than a 2% gain. Only the nets whose pins
changed are routed again. Fill of release 1.0 keeps its names wherever no
new cell displaced it. A repair on extracted wires runs only where the patch
makes a miss. The lane stages of release 1.0 then measure the lanes again at
SS, TT and FF, and change a lane's cells only where another choice centres its
window better. Such a change would swap cells of the clock tree, and the frozen
table would then have to list them. In the ECO's build no lane changed.

The ECO has its own sign-off configuration, ``ontinyent_sch_eco``, with the
same locked limits and a frozen table that starts from the release 1.0 final
layout and keeps its ports, pins and their order, outline, placement and clock
tree. The table lists each removed gate and each new clock sink by name. Fill
is neither counted nor listed, because the sign-off's frozen figures leave fill
cells out. In the ECO's build, 1,663 fill cells of release 1.0 made way and 892
new ones fill the gaps, under names of their own. The bounds come from the patch's synthesis:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells moved
     - 0
     - every 1.0 cell is locked
   * - cells added
     - 450
     - 424 cells of the synthesized patch (407 gates and 17 flops), and up to
       26 repair buffers
   * - cells removed
     - 170
     - 154 gates swept in the synthesized patch, and a tenth more for buffers
       that the 1.0 layout put on those cones
   * - nets rerouted
     - 1,330
     - 1,059 nets on the pins of added and removed cells in the synthesized
       patch, and a quarter more for the clock, scan and repair nets and the
       neighbours that the router moves

Every target of release 1.0 holds on the ECO's layout, as the Targets section
gives them.

Release 1.2 ECO
---------------

Release 1.2 mends both ends of a PIM window, where releases 1.0 and 1.1 broke
three rows of the rule table under PIM window. The drain's ``PREA`` reloaded
every bank's row timer with ``T_RP`` and so cut short a ``T_RFC`` that a
refresh had just started. The window's first column waited only for ``T_RCD``
after ``ACTAB``, whatever the normal columns before it. And the timing checkers
count a window's column against every bank group with ``T_CCD_L`` alone, so
where ``T_CCD_S`` is longer the first normal column after the window could
come too soon. Each is fixed with state that the block already keeps. Each
pseudo-channel registers two bits for the window: ``row_idle`` (no refresh
running, no row grant in the last cycle, and no row timer left on a closed
bank) and ``col_ready`` (every bank group's column timer and the turnaround
into the direction of its lane's descriptor have run out). The window raises
the drain at the end of its settle time only once all eight report
``row_idle``, issues its first column only once all eight report
``col_ready``, and waits its own column spacing, as well as ``T_RTP`` or
``T_WR``, before the closing ``PREA``. The ``ID`` register reads 0x5343_0003.

The fixes live in the window and not in the picker or the timing checkers.
Changing the picker's drain term would change the next state of its row grant
registers, whose cones hold the whole row pick of each pseudo-channel, and
changing the checkers' load for a window's column would change all 32 bank
group counters. The netlist patch would then copy those cones in all eight
pseudo-channels. Neither variant was synthesized. Raising the drain later
costs nothing at the picker: normal columns may go on during the settle time,
and the drain stops them as before.

The patch is made and placed as for release 1.1, on the final database of
release 1.1, whose cells are all locked. The 1.1 RTL and testbench patches stay
as they are, and the 1.2 patches in ``eco/`` are applied after them. The
window's new closing wait, the longer of its precharge wait and its column
spacing, is taken one register stage after both, because the compare and
select in one cycle missed setup on extracted wires. Synthesis of the patched
RTL with the release's script and three proof rounds against the release 1.1
synthesis name 26 new flops (``row_idle_q`` and ``col_ready_q`` in each
pseudo-channel, one copy of each in the window, and the window's
``precharge_wait_q``) and 29 changed registers (the window's ``state_q``,
``delay_q``, ``index_q``, ``col_q``, ``drain_q`` and ``tail_wait_q``, and bit 0
of ``read_data_q`` for the new ``ID``). Their cones hold 603 gates. The sweep
removes 160 gates in the synthesized netlist and 183 in the release 1.1
netlist, where the layouts had buffered the same cones.

Copied gates join the layout at nets of release 1.1, and a net that gains
several loads slows the paths that release 1.1 timed on it. The cone of the new
``ID`` bit decodes the register address again, and its six new loads on
``address_q[3]`` made the read multiplexer of release 1.1 miss setup by 13 ps
after repair in a trial build. The patch therefore gives every base net that
would gain three or more loads one new buffer for them, and an input port that
a copied logic gate reads a buffer of its own, as the layout's port buffers do
(34 buffers). Each new flop takes the scan enable of its nearest scan flop of
release 1.1, since the run of flops spans the die and one enable net would
break its slew limit with them all. The 26 flops join chain 7 as one run, after
the chain's flop nearest to them, so chain 7 holds 903 flops against 877 or
878 in the other core_clk chains, and a full shift takes 3% longer than with
even chains. Timing on extracted wires then left nothing to repair, and no lane
changed in the lane stages.

The configuration ``ontinyent_sch_1_2`` signs the release off, with the same
locked limits and a frozen table that starts from the release 1.1 final
layout. The bounds come from the patch's synthesis:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells moved
     - 0
     - every 1.1 cell is locked
   * - cells added
     - 730
     - 663 cells of the layout patch (603 gates and 26 flops of the
       synthesized patch, and 34 tap buffers), and a tenth more for repair
       buffers
   * - cells removed
     - 195
     - 183 gates that the patch sweeps from the release 1.1 netlist (160 of
       them in the synthesized netlist), and a few for buffers of those cones
       that a repair could free
   * - nets rerouted
     - 2,000
     - 1,600 nets on the pins of added and removed cells in the synthesized
       patch, and a quarter more for the tap, clock, scan and repair nets and
       the neighbours that the router moves

Every target of release 1.0 holds on the layout of release 1.2, as the Targets
section gives them.

Release 2.0 power
-----------------

Release 2.0 keeps the function of release 1.2 and cuts its power. Nearly four
fifths of the power of release 1.2 that the sign-off's power check reports goes
to the twelve register files, and most of that to their clock pins. Each
register file's Liberty view charges 1.345 pJ for every edge on each of its two
clock pins, whether or not the port is enabled, so a clock pin running at
900 MHz costs 2.42 mW and a register file 4.84 mW, before the specification's
own 0.7 or 1.8 mW that the check adds (section Power grid). On the testbench's
``workload`` run no PIM window opens, so the four descriptor files are never
read or written. Over the whole run each payload file's write port takes an
insertion in about 8% of the cycles and its read port a column grant in about
58% (49,279 columns over eight pseudo-channels in 10,563 cycles). Release 2.0
therefore clocks each register-file port only in the cycles that read or write
it, and gates two groups of flops that are clocked in every cycle but loaded
rarely. The ``ID`` register reads 0x5343_0004.

The RTL is that of release 1.2 with a patch, applied to a copy as the ECOs'
patches are. The layout is built afresh from it by the flow of release 1.0, on
the same floorplan, so its outline, ports, pin shapes and pin order are those of
releases 1.0 to 1.2 and it drops into the chip in place of release 1.2. The
configuration ``ontinyent_sch_2_0`` signs it off with the same locked limits, a
goal of at most 60 mW on the ``workload`` run at TT, and a frozen table that
starts from the final layout of release 1.2 and keeps its ports, pins, pin order
and outline. The outline was sized at 54% starting utilization with the
netlist of release 1.0. Release 2.0 synthesizes to fewer cells, because the
gated flops lose their load multiplexers, and so starts at 52.3% of the same
core.

Gated clocks
~~~~~~~~~~~~

Every gate is an LVT ICGx4 behind ``sch_clock_gate``, with its test enable on
``scan_en``, as in release 1.0. An ICG latches its enable while its clock is
low, so the enable must be valid at the rising edge that it lets through, and
the timer checks it as a setup and hold check at the gate's clock pin. Every
enable is the signal that release 1.2 already used as the port's enable pin or
as the flops' load select, and every enable comes from registers in the same
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - Gated clock
     - Gates
     - Clocked from
     - Enable, and what it was in release 1.2
   * - Payload file write port
     - 8
     - core_clk
     - ``|insert``, the queue's insertion (the pseudo-channel's distribution
       bit ``dist_request_q`` and a free entry), the port's write enable
   * - Payload file read port
     - 8
     - core_clk
     - ``|col_grant``, the picker's ``col_grant_q``, the port's read enable
   * - Descriptor file write port
     - 4
     - core_clk
     - the intake's ``dist_descriptor_q``, the port's write enable
   * - Descriptor file read port
     - 4
     - core_clk
     - the head read-ahead (from ``head_valid_q``, ``read_pending_q`` and
       ``stored_q``), the port's read enable
   * - Queue entry fields written only at insertion (kind, bank, row, region,
       tag; 29 flops an entry, 12 entries a pseudo-channel)
     - 96
     - the pseudo-channel's gated clock
     - ``insert[entry]``, the fields' load select
   * - Open row of a bank (15 flops)
     - 128
     - the pseudo-channel's gated clock
     - an ``ACT`` to the bank (``act_grant_q`` and the granted entry's
       ``bank_q``), the open row's load select

An enable that is high passes exactly the edge at which release 1.2 loaded the
port or the flops, and every edge that it stops would have left them as they
were. The gated flops load their new value at every edge that passes, so their
load multiplexers are gone. No other logic read those multiplexers: a new
entry's row hit compares against ``open_row_q`` with the same-cycle ``ACT`` as a
bypass, as before. A window's ``ACTAB`` never loaded ``open_row_q``, in release
1.2 either, because the window's ``PREA`` clears every open bit before the
picker reads an open row again. The columns left in an entry (``left_q``) count
down on column grants and stay on the pseudo-channel's gated clock. The queue's
age and conflict matrices load at the insertion of either entry of a pair, and
the bank timers count in every cycle while they run, so both stay ungated.

The gated flops have no reset, as in release 1.2. They are written at
insertion or at an ``ACT``, and read only under the entry's valid bit, which the
reset clears, or the bank's open bit. The reset marks every bank open, but the
``PREA`` issued on leaving reset closes them all before the first request is
accepted, so an open row is read only after an ``ACT`` has written it. A reset
therefore leaves these flops as they were, and after power-up they are unknown
until written, in both releases. The four-state reset run shows that no control
output is unknown after reset.

The longest enable path is the payload write port's, from ``dist_request_q`` in
the intake, across the die to the pseudo-channel, and through the free-entry
encoder over ``valid_q`` and the OR of the twelve insertion bits. The entry
gates' enables take the same path without the OR, and the open-row enable runs
from ``act_grant_q`` through the granted entry's bank multiplexer and a
four-bit compare, within the pseudo-channel. A gate's
clock arrives ahead of the clock of the flops that launch its enable, by one
leaf buffer for a register-file gate and by the gate's own delay and the leaf
buffer below it for a group gate, and the enable paths lose that time. The
sign-off's slack check holds these gating checks, with setup and hold, at every
corner in both modes.

Register file outputs while a clock is stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the register files' simulation model, as in their Liberty view, the read
data changes only at a read clock edge with the read enable high. Gating that
clock removes only the edges with the enable low, at which the data held
anyway, so the model's read data in release 2.0 equals that of release 1.2 in
every cycle, including an unknown word that was never written. The readers
follow from that:

* The column report and the lane encoder take the payload word in the cycle
  after its grant, which is exactly the cycle after the enabled read edge. In
  cycles without a grant they ignore the word, as before.
* The sequencer takes the descriptor word into its head flops one cycle after
  the read-ahead (``read_pending_q``), and reads it nowhere else.
* A read and a write of one address in one cycle cannot happen (section
  Memories). A payload entry is written only while it is free and read only
  while it is valid, and the gates change neither the addresses nor the
  enables.
* In reset the grants, the read-ahead and the distribution bits are cleared,
  so both ports of every register file stop. In the first cycle after reset
  each read data output holds a word from before the reset, or an unknown one
  after power-up, and no reader takes it before the first grant or read-ahead,
  which comes at least a cycle later.
* During scan shift ``scan_en`` opens every gate, so the register files see the
  clock as in release 1.2 and their contents are lost in the same way.

Clock tree
~~~~~~~~~~

In release 1.0 the flow takes the register files' clock pins off the tree
before the tree builder runs, because the builder would give the register
files a macro tree of their own, clocked well ahead of the flops that they talk
to. After the tree is built, each register file gets a leaf buffer of its own,
driven from the net that drives the leaf buffer of the nearest ungated flop, so
that it sees about the latency of the flops around it. In release 2.0 each
port's gate takes the place of that buffer: the flow takes the gate's clock pin
off the tree and then joins it to the same net. A gate, like the buffer,
drives one 25 fF clock pin, so the register file sees the latency of the flops
around it plus the gate's delay, which is close to the buffer's. For a register
file whose clock pins come straight from the tree, as in releases 1.0 to 1.2,
the step is unchanged, and the tree of release 1.0 is rebuilt byte for byte.

The group gates sit behind the pseudo-channel's gate, and the tree builder
gives each its own branch, as it does for the pseudo-channel gates. The own
clock check walks the tree through every gate to the flops and the register
files' clock pins, so its insertion delay and skew count the gated register
files and the flops behind two gates. The sign-off's clock check holds the
clock-pin slew of every gate and sink. The register files' hold need of about
63 ps at their inputs is met as in release 1.0 by the hold repair at SS and
FF, on the typical view with its derate.

Expected saving
~~~~~~~~~~~~~~~

The sign-off's power check simulates the final netlist on the ``workload`` run
and takes the activity of every pin, clock pins included, so a stopped clock pin
is charged for the edges that it has. The saving follows from the register
files' views, which charge only clock edges, and so is an estimate as those views
are. On the specification's own figures alone, 0.7 and 1.8 mW a register file,
the register files of both releases would draw 12.8 mW, and the gates would
save nothing there.

.. list-table::
   :header-rows: 1

   * - Part
     - Saving on the ``workload`` run
   * - Descriptor files, both ports idle
     - 4 x 2 x 2.42 mW = 19.4 mW
   * - Payload files, write port used in 8% of cycles
     - 8 x 2.42 mW x 0.92 = 17.8 mW
   * - Payload files, read port used in 58% of cycles
     - 8 x 2.42 mW x 0.42 = 8.1 mW
   * - Register groups, 4,704 flops at about 0.85 uW each, less their 224
       gates
     - 2 to 3 mW

Against the 92.0 mW of release 1.2 this gives about 45 mW, so the goal of
60 mW leaves room for the gates' own power and the run's spread. The
``pim`` run, on which the descriptor files work, is measured for the
integration notes.
