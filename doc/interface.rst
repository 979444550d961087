Ontinyent-SCH interface
=======================

This document gives everything that can be seen at the ports and registers of
``ontinyent_sch``. A testbench written from it alone must be able to check the
block. All cycle counts are core_clk cycles unless a cfg_clk cycle is named.
Pseudo-channels are numbered 0 to 7. Pseudo-channel ``p`` belongs to channel
``p / 2`` and leaves on lane ``p / 2``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - main clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``noc_req_valid``
     - in
     - 1
     - core_clk
     - north
     - request valid
   * - ``noc_req_data``
     - in
     - 64
     - core_clk
     - north
     - request or PIM descriptor
   * - ``noc_req_ready``
     - out
     - 1
     - core_clk
     - north
     - the block takes the request at this edge when valid is high
   * - ``lane0_cmd`` .. ``lane3_cmd``
     - out
     - 72
     - fwd_clkN
     - south
     - command lane of channel N
   * - ``fwd_clk0`` .. ``fwd_clk3``
     - out
     - 1
     -
     - south
     - forwarded clock of lane N
   * - ``dp_col_valid``
     - out
     - 8
     - core_clk
     - east
     - bit ``p``: a read or write column command of pseudo-channel ``p`` is at the lane pins
   * - ``dp_col_tag``
     - out
     - 128
     - core_clk
     - east
     - word ``p`` (bits ``16p+15:16p``): transaction ID and pseudo-channel
   * - ``dp_col_stall``
     - in
     - 8
     - core_clk
     - east
     - bit ``p`` stops the read and write column commands of pseudo-channel ``p``
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - register port clock, 200 MHz, asynchronous to core_clk
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - register port reset, active low
   * - ``csr_req``, ``csr_we``
     - in
     - 1 each
     - cfg_clk
     - west
     - transfer request, write when ``csr_we`` is high
   * - ``csr_addr``
     - in
     - 16
     - cfg_clk
     - west
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - cfg_clk
     - west
     - write data
   * - ``csr_ack``
     - out
     - 1
     - cfg_clk
     - west
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - cfg_clk
     - west
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - west
     - scan shift enable and test mode, held at 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - chain clock
     - west
     - scan chains; chain 15 is on cfg_clk, the others on core_clk

Request port
------------

A transfer takes place at a rising edge of core_clk at which ``noc_req_valid``
and ``noc_req_ready`` are both high. The requester may not depend on ready to
raise valid. Ready is low from the edge at which a core reset is asserted until
the block has closed every bank after the reset (see Resets). Afterwards it is
low only while some queue or descriptor queue could not take three more
requests.

``noc_req_data[63:62]`` gives the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
   * - 0
     - read
   * - 1
     - write
   * - 2
     - PIM descriptor
   * - 3
     - reserved: the transfer is taken, has no other effect, and increments ``MALFORMED``

Read and write
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 61:59
     - pseudo-channel
     - 0 to 7
   * - 58:55
     - bank
     - 0 to 15; the bank group is ``bank[3:2]``
   * - 54:40
     - row
     - 0 to 32767
   * - 39:34
     - start column
     - 0 to 63
   * - 33:31
     - length minus one
     - 0 to 7, for one to eight column accesses
   * - 30:18
     - transaction ID
     - any
   * - 17:16
     - QoS
     - any; stored with the payload, no effect on the order of commands
   * - 15:0
     - reserved
     - ignored

A request of length ``n`` issues ``n`` column commands of its kind to columns
``start``, ``start + 1``, ... ``start + n - 1``, taken modulo 64, so a burst that
runs past column 63 wraps to column 0 of the same row. Every field value is
legal. The requester must not have two requests with one transaction ID
outstanding on one pseudo-channel, since the data path could then not tell
their reports apart; the scheduler does not check this.

PIM descriptor
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 61:60
     - channel
     - 0 to 3
   * - 59:58
     - operation
     - bit 58: 0 all-bank read-multiply-accumulate (``MAC``), 1 all-bank write of the PIM result (``PWR``); bit 59 is reserved and ignored
   * - 57:43
     - row
     - 0 to 32767
   * - 42:37
     - start column
     - 0 to 63
   * - 36:33
     - count minus one
     - 0 to 15, for one to sixteen all-bank column commands
   * - 32:0
     - reserved
     - ignored

Each channel keeps its descriptors in a queue of 128, in acceptance order. The
``k``-th descriptor of each of the four channels forms set ``k``. A set is
complete when its last descriptor is accepted, and its place in the order of
requests is that acceptance. Sets run in order, one set per PIM window, with
the four channels in lockstep. Software must send whole sets. A queue that
fills with descriptors of sets that can never complete holds ready low until a
core reset.

Lanes
-----

Each lane register holds one command-clock cycle. Bits 35:0 carry pseudo-channel
``2N`` and bits 71:36 pseudo-channel ``2N+1``. In each 36-bit slot, bits 19:0 are
the row command and bits 35:20 the column command. An all-zero field is a NOP.
Every lane bit is zero from the edge at which a core reset is asserted until
the reset ends (see Resets).

Row command (slot bits 19:0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Command
   * - ``19`` = 1
     - ``ACT``: bank in 18:15, row in 14:0
   * - ``19`` = 0, ``18:16`` = 0
     - NOP (all bits zero)
   * - ``19`` = 0, ``18:16`` = 1
     - ``PRE``: bank in 15:12, other bits zero
   * - ``19`` = 0, ``18:16`` = 2
     - ``PREA``: precharge of all banks, other bits zero
   * - ``19`` = 0, ``18:16`` = 3
     - ``REF``: per-bank refresh, bank in 15:12, other bits zero
   * - ``19`` = 0, ``18:16`` = 4
     - ``ACTAB``: all-bank activate for PIM, row in 14:0, other bits zero

Column command (slot bits 35:20, written here as bits 15:0 of the field):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:13
     - 0 NOP, 1 ``RD``, 2 ``WR``, 3 ``MAC``, 4 ``PWR``
   * - 12:9
     - bank (zero for ``MAC`` and ``PWR``)
   * - 8:3
     - column
   * - 2:0
     - zero

Each forwarded clock ``fwd_clkN`` runs whenever the core is out of reset. Around
a core reset it gives its last rising edge one edge before the lane bits are
cleared and its next after the reset ends, and it is low in between (see
Resets). The lane bits change on its rising edge, except at the edge that
clears them, and the PHY captures them on its falling edge.

Column reports
--------------

Each ``RD`` and ``WR`` column command is reported on the east edge in the same
cycle in which it is at the lane pins: ``dp_col_valid[p]`` is high and
``dp_col_tag[16p+15:16p]`` holds the transaction ID in bits 15:3 and ``p`` in bits
2:0. A request of length ``n`` gives ``n`` reports. ``MAC`` and ``PWR`` give none. The
tag is zero when valid is low, and both are zero from the edge at which a core
reset is asserted until the reset ends (see Resets).

``dp_col_stall`` is registered at the pins. When ``dp_col_stall[p]`` is high at
rising edge ``E``, no ``RD`` or ``WR`` of pseudo-channel ``p`` is at the pins at edge
``E + 3`` or later while it stays high; at most two may still appear, at edges
``E + 1`` and ``E + 2``. Row commands, refresh and PIM commands are not stalled.

Command timing
--------------

All spacing is counted between the rising edges at which two commands are at the
lane pins of one pseudo-channel. A parameter ``T`` means that the later command
is at least ``T`` cycles after the earlier.

.. list-table::
   :header-rows: 1

   * - Register
     - From
     - To
     - Scope
     - Floor
   * - ``T_RCD``
     - ``ACT``
     - ``RD``, ``WR``
     - same bank
     - 2
   * - ``T_RP``
     - ``PRE``
     - ``ACT``, ``REF``
     - same bank
     - 2
   * - ``T_RAS``
     - ``ACT``
     - ``PRE``
     - same bank
     - 2
   * - ``T_RRD``
     - ``ACT``
     - ``ACT``
     - any two banks
     - 2
   * - ``T_FAW``
     - ``ACT``
     - the fifth ``ACT`` after it
     - pseudo-channel
     - 2
   * - ``T_CCD_L``
     - column
     - column
     - same bank group
     - 2
   * - ``T_CCD_S``
     - column
     - column
     - other bank group
     - 1
   * - ``T_WTR``
     - ``WR``
     - ``RD``
     - pseudo-channel
     - 2
   * - ``T_RTW``
     - ``RD``
     - ``WR``
     - pseudo-channel
     - 2
   * - ``T_RTP``
     - ``RD``
     - ``PRE``
     - same bank
     - 2
   * - ``T_WR``
     - ``WR``
     - ``PRE``
     - same bank
     - 2
   * - ``T_RFC``
     - ``REF``
     - ``ACT``
     - same bank
     - 2

All-bank commands count against every bank and every bank group of their
pseudo-channel: ``ACTAB`` as an ``ACT`` (and as one activate for ``T_RRD`` and
``T_FAW``), ``MAC`` as a ``RD``, ``PWR`` as a ``WR``, and ``PREA`` as a ``PRE``. A bank
must be precharged before ``REF``. A row must be open before a column command.

The timing registers from ``T_RCD`` to ``T_RFC`` are 8 bits wide and reset to 255,
the slowest legal value. ``T_REFI``, ``HIT_CAP`` and ``TURN_AGE`` have the widths,
floors and reset values given under Registers. A value below its floor is stored
as the floor and reads back so. Bits above a register's field are ignored on a
write, and the floor applies to the field's value (a write of 0x100 to ``T_RP``
stores 2).

Refresh
-------

Each pseudo-channel owes one ``REF`` every ``T_REFI`` cycles, to banks 0 to 15 in
turn, so each bank is refreshed once in ``16 x T_REFI`` cycles. The reset value of
219 cycles is 3.9 us divided among 16 banks at 900 MHz. The intervals are counted
from the end of a core reset, the third rising edge at which ``core_rst_n`` is seen
high (see Resets), and refresh ``n`` (n = 1, 2, ...) becomes owed at edge ``E``,
``n x T_REFI`` edges after it while ``T_REFI`` is unchanged. A write to ``T_REFI``
sets the length of every interval that begins after the edge at which the core
performs it (see Registers), so the interval under way keeps its old length. At most
eight refreshes are owed at once, and one that becomes owed while eight are owed is
lost. A refresh counts among the eight owed until its ``REF`` is granted, the cycle
before the ``REF`` is at the pins. A lost refresh takes no bank, so the next ``REF``
goes to the bank after the last one refreshed.

Refreshes run one at a time, in order. A refresh starts at edge ``S``, the later of
``E + 1`` and the edge at which the ``REF`` of the refresh before it is at the pins.
The queue's last row command to its bank can be at the pins at ``S + 1`` and its
last column command at ``S + 2``. The refresh closes the bank if it is open at
edge ``S + 1``, and then issues ``REF``, each command in the first cycle that the
rules below allow.

.. list-table::
   :header-rows: 1

   * - Command
     - At the pins in the first cycle
   * - ``PRE``, if the bank is open at edge ``S + 1``
     - from ``S + 3`` that ``T_RAS``, ``T_RTP`` and ``T_WR`` allow
   * - ``REF``
     - from ``S + 4`` in which the bank is closed, ``T_RP`` and ``T_RFC`` allow it,
       and the cycle before held no ``ACT`` of the pseudo-channel

With nothing in its way, the ``REF`` of a closed bank is therefore at the pins five
cycles after its refresh becomes owed. An open bank gets its ``PRE`` four cycles
after that edge and its ``REF`` ``T_RP`` after the ``PRE``. A refresh that is owed
when the one before it issues its ``REF`` can issue its own ``REF`` four cycles
later, or its ``PRE`` three cycles later. A ``REF`` never follows an ``ACT`` in the
next cycle, even to another bank, because the row timers see each grant a cycle
late.

Software must program ``T_REFI`` above ``max(T_RAS, T_WR, T_RTP) + T_RP + 3``, the
longest that a refresh of an open bank can take from ``S`` to its ``REF``. The
specification, section PIM window, derives it. Otherwise traffic that keeps banks
open can keep a refresh owed in every cycle, so that no window is requested, and
below it refreshes are lost. The reset values do not meet this bound (219 against
513).

After a core reset and after a PIM window, ``S`` comes no sooner than ``T_RP`` after
the ``PREA`` that closed every bank (the one 256 cycles after the reset, or the
window's final one). While a window is requested or open, no new refresh starts, and
owed ones are caught up after it. A refresh that has started when a window is
requested finishes first. A window is requested only when no pseudo-channel owes a
refresh. Software must program the timing registers so that the longest window, from
its request to its end, lasts less than ``7 x T_REFI`` cycles. The specification,
section PIM window, derives that length.

PIM windows
-----------

When set ``k`` is complete and at the head of the four descriptor queues, its waits
are met (see Ordering), no pseudo-channel owes a refresh and ``PIM_CTRL.ENABLE`` is
set, a window is requested in either of two cases: every queue of normal requests
and the intake are empty (an idle window), or the set has been at the head with its
waits met for ``PIM_FORCE`` cycles and the last window ended at least ``PIM_GAP``
cycles ago, which is met when no window has ended since the core reset (a forced
window). From the request on, no pseudo-channel issues a new ``ACT`` or starts a
refresh. Refreshes in progress finish, and then each pseudo-channel closes its open
banks with ``PREA`` or ``PRE``, regardless of row hits waiting in its queue. That
``PREA`` waits until ``T_RFC`` has passed since every ``REF`` of the pseudo-channel.
``ACTAB`` of each descriptor's row then follows on both pseudo-channels of all four
lanes in the same cycle, two cycles after every bank's activate rules allow it:
``T_RP`` since the drain's ``PRE`` or ``PREA``, ``T_RFC`` since a ``REF``, ``T_RRD``
and ``T_FAW``. Each lane then issues its descriptor's ``MAC`` or ``PWR`` commands to
consecutive columns from the start column, modulo 64. The first comes ``T_RCD``
after ``ACTAB``, unless a column rule of the normal columns before it ends at that
cycle or later on some pseudo-channel: ``T_CCD_L``, and ``T_CCD_S`` where that is
longer, since the last normal column, ``T_WTR`` before a ``MAC`` after a ``WR``, and
``T_RTW`` before a ``PWR`` after a ``RD``. It then comes one cycle after the last of
those rules allows it. The first column also keeps ``T_WTR`` before a ``MAC`` and
``T_RTW`` before a ``PWR`` after the columns of the window before it, and comes no
sooner than two cycles after those allow it. The others follow one every ``T_CCD_L``
cycles, or ``T_CCD_S`` where that is longer. Lanes with fewer commands than the
longest descriptor of the set leave NOPs. Every lane issues ``PREA`` in the same
cycle, once ``T_RAS`` has passed since ``ACTAB`` and, since the last column command,
both ``T_RTP`` (the longer of ``T_WR`` and ``T_RTP`` if any lane issued ``PWR``) and
the window's column spacing. The window ends, and normal traffic resumes, ``T_RP``
cycles after that ``PREA``. For each normal request waiting then that no later
set holds back, let ``A`` be one cycle after the window's end, or the first cycle
that ``T_RRD`` and ``T_FAW`` since ``ACTAB`` allow where they end later, and no
sooner than four cycles after the closing ``PREA`` for a request that waited for
this set. Refreshes follow section Refresh, one owed at the end with ``S`` at the
window's end, and a refresh's bank takes no ``ACT`` from ``S + 2`` until ``T_RFC``
after its ``REF``. The pseudo-channel issues its first ``ACT`` in the first cycle
that is no sooner than ``A`` of one of those requests and in which that request's
bank is free of such a refresh, and no ``REF`` is at the pins or was in the cycle
before. With no refresh in the way, that is the least ``A``. A ``REF`` that
section Refresh puts in the cycle that the ``ACT`` would take goes first, and the
``ACT`` follows two cycles after it, as it does after a ``REF`` in the cycle
before. A window requested for a later set before the ``ACT`` holds it back, as
above.

Releases 1.0 and 1.1 differ at both ends of the window. Their drain does not
wait for ``T_RFC``, their ``ACTAB`` follows ``T_RP`` after the drain, their
first column follows ``T_RCD`` after ``ACTAB`` whatever the normal columns
before it, and their closing ``PREA`` does not wait for the column spacing.
Software must keep ``T_RFC`` within ``T_RP``, the column spacing within ``T_RP``
plus ``T_RCD``, and ``T_CCD_S`` within ``T_CCD_L`` for them, as "Ontinyent-SCH
integration notes", section Known defects, gives.

Registers
---------

Transfers on the register port use a level request. The requester raises
``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` and holds them until it
sees ``csr_ack`` high at a rising edge of cfg_clk. ``csr_ack`` is high for exactly
one cycle for each transfer. At that same edge the requester either drops
``csr_req`` or presents the next transfer. ``csr_rdata`` is valid while
``csr_ack`` is high for a read, and zero for a write. Bits 1:0 of the address are
ignored. An unmapped address reads zero and ignores writes. A read-only register
ignores writes.

The port takes a transfer at the first rising edge of cfg_clk at which ``csr_req``
is high and the port is ready. The request then crosses to the core, which
performs the access at its fourth or fifth core_clk edge after the take. Two edges
synchronize the request, one decodes it and one performs it, and the count starts
an edge later where the first core_clk edge falls while the request level is
still on its way (about one transfer in five for 0.2 ns of crossing delay). The
acknowledge crosses back through two cfg_clk flip-flops, and ``csr_ack`` rises at
the third or fourth rising edge after the take, so the requester sees it high at
the fourth or fifth. It rises at the third only where both crossing paths and the
setup time fit in 0.56 ns (a cfg_clk cycle less four core_clk cycles), which the
1.1 ns crossing bounds do not ensure. A write to a deferred register waits longer,
for empty queues as given below. After a transfer the port is ready again from
the third rising edge after the one at which ``csr_ack`` was high, so a requester
that presents its next transfer at that edge has one transfer acknowledged every
seven or eight cfg_clk cycles. The acknowledge falls three core_clk edges after
the request, so that edge holds for crossing paths of up to 1.67 ns together. A
simulation without delays always gives the earlier edge of each pair, and the
testbench checks for it. Section Resets gives the first edge at which the port is
ready after a reset, and the latency of a transfer that meets a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5343_0005
     - 31:0 block and release (0x5343_0001 in release 1.0, 0x5343_0002 in
       release 1.1, 0x5343_0003 in release 1.2, 0x5343_0004 in release 2.0)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0: window requested or open; 1: intake, queues and descriptor queues empty
   * - 0x008
     - ``MALFORMED``
     - RO, write clears
     - 0
     - 15:0 count of reserved-kind transfers, saturating
   * - 0x00C
     - ``DESC_FILL``
     - RO
     - 0
     - byte ``c``: descriptors in channel ``c``'s queue (0 to 128)
   * - 0x010
     - ``SETS_DONE``
     - RO
     - 0
     - 31:0 count of completed descriptor sets
   * - 0x014
     - ``PIM_FORCED``
     - RO, write clears
     - 0
     - 15:0 count of forced PIM windows, saturating (release 1.1)
   * - 0x100
     - ``T_RCD``
     - RW
     - 255
     - 7:0
   * - 0x104
     - ``T_RP``
     - RW
     - 255
     - 7:0
   * - 0x108
     - ``T_RAS``
     - RW
     - 255
     - 7:0
   * - 0x10C
     - ``T_RRD``
     - RW
     - 255
     - 7:0
   * - 0x110
     - ``T_FAW``
     - RW
     - 255
     - 7:0
   * - 0x114
     - ``T_CCD_L``
     - RW
     - 255
     - 7:0
   * - 0x118
     - ``T_CCD_S``
     - RW
     - 255
     - 7:0
   * - 0x11C
     - ``T_WTR``
     - RW
     - 255
     - 7:0
   * - 0x120
     - ``T_RTW``
     - RW
     - 255
     - 7:0
   * - 0x124
     - ``T_RTP``
     - RW
     - 255
     - 7:0
   * - 0x128
     - ``T_WR``
     - RW
     - 255
     - 7:0
   * - 0x12C
     - ``T_RFC``
     - RW
     - 255
     - 7:0
   * - 0x130
     - ``T_REFI``
     - RW
     - 219
     - 15:0, floor 64
   * - 0x134
     - ``HIT_CAP``
     - RW
     - 4
     - 3:0 row hits to a bank counted while a miss to it waits, before younger
       hits are held (see Latency), floor 1
   * - 0x138
     - ``TURN_AGE``
     - RW
     - 32
     - 7:0 cycles that a direction's column commands wait before that direction
       locks out the other (see Latency), floor 2
   * - 0x200
     - ``PIM_CTRL``
     - RW
     - 0
     - 0: ``ENABLE``
   * - 0x204
     - ``PIM_REGION_LO``
     - RW, deferred
     - 1
     - 14:0 first row of the PIM row region
   * - 0x208
     - ``PIM_REGION_HI``
     - RW, deferred
     - 0
     - 14:0 last row of the PIM row region (the region is empty while LO is above HI)
   * - 0x20C
     - ``PIM_FORCE``
     - RW
     - 1024
     - 15:0
   * - 0x210
     - ``PIM_GAP``
     - RW
     - 4096
     - 15:0

A write to a deferred register takes effect, and is acknowledged, only once the
intake, every queue and every descriptor queue are empty. A write to a timing
register applies to commands that start their timers after it.

Counters
~~~~~~~~

``MALFORMED`` and ``PIM_FORCED`` count events in the core domain. Each stops at
0xFFFF and holds there until it is cleared, and a write with any data clears it.

``PIM_FORCED`` counts window requests made as forced windows (see PIM windows).
A request made while the intake and every queue of normal requests are empty
is an idle window and is not counted, even where the force condition also holds
in that cycle. Each window is requested once, so each forced window counts once.

The request judges emptiness from registered state, as the idle-window rule of
release 1.0 does. A transfer taken at a rising edge, of any kind (a PIM
descriptor or a reserved transfer too), makes the intake non-empty for requests
made from the cycle after that edge on. A queue counts as empty once its last
entry is freed, a cycle or two after the grant of its last column command and
before that command is at the lane pins. The request's cycle cannot be seen at the ports,
so a window requested within a few cycles of the first transfer after an idle
spell, or of the last column grant before one, may be counted either way.

A request is counted in the core_clk cycle after the one in which it is made.
Where that count and a clearing write are performed in the same cycle, the clear
is applied first and the request is counted after it, so the register reads 1.
A clear never loses a request that meets it. Windows counted between a read of
the register and a later clearing write are lost with the clear, so software
that must see every window reads the count and subtracts, rather than clearing.

``MALFORMED`` is counted two cycles after its transfer. Where that count and a
clearing write are performed in the same cycle, the clear wins and the transfer
is not counted.

A core reset returns both counters to 0. A reset of the register port alone
leaves them, and every other register, as they are, except that a clearing
write under way when the port is reset may or may not take effect (see Resets).

Ordering
--------

The reference model executes requests one at a time in acceptance order, with a
descriptor set placed at the acceptance of its last descriptor. Each read column
access returns the data of the latest write to its pseudo-channel, bank, row and
column that comes before it in that order (a write of transaction ID ``t`` to
column ``c`` writes the value ``(t, c)``; ``PWR`` of set ``k``, numbered from 0 after a core reset, writes ``(k, c)`` to
column ``c`` of its row in every bank of its channel). The scheduler reorders,
but every read returns what the reference returns. It keeps these orders, and
leaves all others free:

* Two requests to the same pseudo-channel, bank and row, at least one of them a
  write, complete in acceptance order, whatever their columns.
* A request to a row inside the PIM row region and a descriptor set keep their
  acceptance order, with the set placed at its last descriptor.
* Descriptor sets run in acceptance order.
* The column commands of one request leave in column order.

Outside the region, normal requests pass PIM work freely. A descriptor's row must
lie inside the region. If it does not, the order between the set and normal
requests to that row is free, and reads of the columns that its ``PWR`` writes
return either value. While ``PIM_CTRL.ENABLE`` is clear no window is requested,
and one requested before the clear still runs. Software must not clear it while a
complete set is queued, because that set then waits until the bit is set again,
and so does every in-region request accepted after it. Two reads may pass each
other even on one address. A request completes when its last column command is at
the lane pins, and a set when its window's final ``PREA`` is.

Latency
-------

A read to an idle bank reaches its lane pins as ``ACT`` at most four rising edges
after the edge at which it was taken (edge 5 of the specification's pipeline table,
which numbers the transfer edge 1). The latency is the number of core_clk cycles
from the transfer edge to the edge at which the ``ACT`` is at the pins, which the
testbench prints as ``idle_activate_cycles``, and its bound is 6. A read counts as
one to an idle bank when, at the edge at which it is taken, its bank is closed with
``T_RP``, ``T_RFC``, ``T_RRD`` and ``T_FAW`` met for an ``ACT`` to it, its
pseudo-channel has no row command pending (no queued request that needs an ``ACT``
or ``PRE``), no refresh is owed or running there, and no PIM window is requested or
open.

Once the last columns of ``HIT_CAP`` row hits to a bank, older hits included,
have been granted (two cycles before they are at the pins) while a miss to that
bank waits in its queue with no ordering wait, no younger hit to that bank issues
before the miss, and younger hits no longer hold the bank open. Hits older than
the miss are never held back, and they keep the bank open until they have
issued, so with ``HIT_CAP`` 1 and two older hits queued, both issue ahead of the
miss and no younger one does. The count and the cap clear when the bank closes
and whenever no miss to it waits.

Each pseudo-channel counts the wait of reads and of writes apart. A direction's
wait is the number of cycles in which it has a column candidate (a row hit with
no ordering wait) and none of its column commands is granted, and it starts again
from zero at such a grant or when no candidate waits. When a direction's wait
reaches ``TURN_AGE``, it locks out the other direction, whose column commands are
then not granted in that pseudo-channel until one of the waiting direction is
granted or none waits. One lock is held at a time, and writes take it only where
both directions reach ``TURN_AGE`` in the same cycle.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are each synchronized to their own clock, on
assertion and on release, with three flip-flops. The internal reset of a domain is
asserted at the third rising edge of its clock at which the pin is seen low, so its
registers take their reset values at the fourth. It is released in the same way, at
the third rising edge at which the pin is seen high. The registers behind the
output ports take their reset values an edge earlier, at the third edge at which
the pin is seen low, and keep them until the domain leaves reset.

From the third rising edge of core_clk at which ``core_rst_n`` is seen low until
the core leaves reset, ``noc_req_ready`` is low, every lane bit, ``dp_col_valid``
and ``dp_col_tag`` are zero, and ``fwd_clkN`` gives no rising edge. Its last rising
edge is at the second such edge, whose lane bits are the last that it clocks, and
its next at the fourth edge at which ``core_rst_n`` is seen high. A transfer can
still be taken at the third edge where ``noc_req_ready`` was high before it, and
none is taken at the fourth, when the port register is cleared. Every request
taken up to the third edge that has not completed is dropped. The core reset
clears every queue and descriptor queue and returns every register to its reset
value.

``csr_ack`` does not rise from the fourth rising edge of cfg_clk at which
``core_rst_n`` is seen low, and can rise again from the sixth at which it is seen
high. A transfer acknowledged before that returns data read before the reset.
Counted from the first cfg_clk edge at which ``core_rst_n`` is seen low, a transfer
taken three or more edges earlier is acknowledged as usual, and one taken from that
edge until the core leaves reset waits for the core. One taken at either of the two
edges just before it can end either way, and in a simulation without delays only
one taken at the edge just before. A transfer that waits is performed at the seventh
core_clk edge at which ``core_rst_n`` is seen high, or as usual where that is later.
The port's own copy of the core reset ends at the third cfg_clk edge with the pin
high, and its acknowledge synchronizer then takes two more, so ``csr_ack`` rises at
the sixth cfg_clk edge at which ``core_rst_n`` is seen high, or as usual where that
is later. Where ``csr_ack`` rose at the third edge with ``core_rst_n`` low, the port
is ready one edge early, at the second after the one at which ``csr_ack`` was high,
because the core reset clears the synchronizer.

After the core leaves reset, every bank is taken to be open with its timers
running at 255 cycles. Each pseudo-channel issues ``PREA`` 256 cycles after the
reset ends and ``noc_req_ready`` rises ``T_RP`` cycles after that ``PREA``, at
the latest four cycles later.

From the third rising edge of cfg_clk at which ``cfg_rst_n`` is seen low until the
register port leaves reset, ``csr_ack`` is low, and from the fourth the port takes
no transfer. A transfer taken earlier that is not yet acknowledged is dropped,
although a write may still take effect with its own data. The requester may drop
or change its fields from the third rising edge of cfg_clk at which ``cfg_rst_n``
is seen low. The core domain is not affected.

In ``scan_mode`` a low pin asserts its domain's resets at once, between edges,
without the synchronizer, so the outputs above take their reset values at the
next rising edge. Release still takes the three flip-flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 40 core_clk cycles and 8 cfg_clk cycles (at least 44.4 ns)
   * - ``cfg_rst_n``
     - 8 cfg_clk cycles (40 ns)

The specification, section Resets, derives these lengths. The first cycle in which the port can take a transfer after a reset is the
first with ``noc_req_ready`` high (core) or the first rising edge of cfg_clk after
the domain leaves reset (register port), at which the register port takes a
transfer that is waiting.
