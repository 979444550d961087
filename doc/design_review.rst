Ontinyent-SCH design review
===========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. A second review followed the first fixes
(rows R2-1 to R2-6), and the plan of the release 1.1 ECO, which adds
``PIM_FORCED``, was reviewed the same way (rows E-1 to E-7). The work on release
1.2 found the faults in rows F-1 to F-11, by its testbench, its builds and
sign-off runs, and a comparison of GDS builds. The plan of release 2.0, the
specification's section Release 2.0 power, changes the clock structure. It was
reviewed against the requirements by a reviewer who saw only the requirements
and the specification (rows P-1 to P-11). Release 2.1 mends two defects of
release 2.0 (rows K-1 and K-2). Every fix below is part of the specification.
Testbench run names are those of the testbench, and the Murphi models are the
two described under Ordering in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A read granted at edge 10 is at the pins at 12, and a precharge granted
       at 12 with ``T_RTP`` of 2 is at the pins at 13, one cycle later. Write
       recovery is short the same way, and a freed entry can be rewritten while
       its last SRAM read is pending.
     - serious
     - Spacing is defined at the lane pins, column-to-row timers load their
       value plus one, and an entry is freed a cycle after its last column grant.
     - testbench run ``random``, Murphi pipeline model
   * - DR-2
     - Activates to banks 0 and 4 granted at edges 11 and 12 are one cycle apart
       against ``T_RRD`` of 2, because the ready bit is stale in the lag cycle.
       A read then a write to another bank group breaks ``T_RTW`` the same way.
     - serious
     - The grant register blocks, for one cycle, every activate and refresh after
       an activate or refresh, and after a column its bank group, the other
       direction and, while ``T_CCD_S`` is above one, every column.
     - testbench run ``random``, Murphi pipeline model
   * - DR-3
     - Bank 0 is open on row R, an older entry misses and a younger one hits.
       Both pickers grant bank 0 in one cycle and the read reaches a closed bank.
       Refresh does the same, and a stream of hits starves the miss.
     - serious
     - A precharge needs the bank's row-hit OR clear, ``HIT_CAP`` limits a run of
       hits, and refresh blocks the bank's columns for a cycle before its
       precharge.
     - testbench run ``arbitration``, Murphi pipeline model
   * - DR-4
     - Reads to idle banks 0, 4, 8 and 12 in cycles 0 to 3 get activates at 5, 7,
       9 and 11, so the fourth takes 8 cycles. A read behind a full queue waits
       in the intake for tens of cycles.
     - serious
     - Credit-based ready, and a precise definition of a read to an idle bank.
     - testbench run ``idle_activate`` with back-pressure and background traffic
   * - DR-5
     - A read to bank 3 is inserted on the edge that refresh closes bank 3 and
       takes row-hit 1 from the old state. A write inserted as an older read
       retires keeps a stale hazard bit, and two entries wait on each other.
     - serious
     - Insertion uses the bank table's next state and the next valid vector.
     - Murphi pipeline model, testbench run ``random``
   * - DR-6
     - An in-region read to a closed bank is followed by descriptor D, which waits
       for it. A forced window stops activates, so neither can finish.
     - serious
     - Descriptors come in sets of four, and a window opens only when all four
       head descriptors have their waits met.
     - Murphi pipeline model, testbench run ``pim``
   * - DR-7
     - With eight independent per-bank refresh rounds some bank is nearly always
       refreshing, so no cycle has all 128 banks free and PIM never runs.
     - serious
     - A requested window stops new refreshes, opens when the running ones end,
       and owed refreshes are caught up after it.
     - testbench run ``pim_queue``
   * - DR-8
     - The hazard check needs the start column, which is only in the SRAM.
     - minor
     - Hazards compare pseudo-channel, bank and row only.
     - testbench runs ``random`` and ``cases``
   * - DR-9
     - A row-hit stream that stays in one bank group gives four column commands
       per cycle, since ``T_CCD_L`` is at least two.
     - minor
     - The workload stream alternates bank groups, and the bar is 7,800 per
       1,000 cycles.
     - testbench run ``workload``, figure ``column_commands_per_kcycle``
   * - DR-10
     - An activate needs two clocks of the device's row bus.
     - minor
     - Each slot's 20 row bits carry a whole row command, and the PHY sequences
       it onto the device.
     - lane decoder in every testbench run
   * - DR-11
     - A full descriptor queue drops ready for all traffic, the number of columns
       after ``dp_col_stall`` was not stated, and repeated transaction IDs make
       reports ambiguous.
     - minor
     - ``DESC_FILL`` reports the fill, the stall takes effect at the third edge,
       and transaction IDs are unique per pseudo-channel.
     - testbench runs ``pim_queue`` and ``arbitration``
   * - DR-12
     - After power-up the gate enable is X, so the reset never reaches the queue.
       A drain precharge to an idle pseudo-channel is lost behind a closed gate
       and the window waits forever.
     - serious
     - The enable also covers an insertion on its way, the cycle after any
       command, and reset.
     - four-state simulation, testbench run ``pim``
   * - DR-13
     - The acknowledge is in the cfg_clk synchronizer when the core resets, and
       ``csr_ack`` pulses with read data 0.
     - serious
     - A copy of the core reset on cfg_clk clears the acknowledge synchronizer
       and holds ``csr_ack`` low, and the transfer runs again after the reset.
     - testbench run ``registers``
   * - DR-14
     - An activate leaves at edge 101, the core resets at 103, and the first read
       after reset activates the same bank again.
     - serious
     - After reset every bank counts as open, ``PREA`` is issued, ready rises
       after ``T_RP``, and timing registers reset to 255.
     - testbench run ``resets`` with a device model that keeps its
       banks across the reset
   * - DR-15
     - A write outside the region is accepted, the region grows over its row, and
       a later descriptor on that row runs first.
     - serious
     - Region writes take effect when the block is empty, and timers load their
       parameter when they start.
     - testbench run ``pim``
   * - DR-16
     - A forwarded clock gated by the lane's own valid bit gives the first edge a
       cycle late.
     - minor
     - Each forwarded clock runs whenever the core is out of reset.
     - lane decoder from the first command after reset
   * - DR-17
     - The data leaves a flop about 60 ps after the forwarded clock leaves its
       gate at SS, against a window of 45 ps.
     - serious
     - A matched delay after each lane gate, and a window budget per corner.
     - lane window script at SS, TT and FF, sign-off port check
   * - DR-18
     - M2 and M8 both run east to west, so via stacks reach only the rails under
       each M8 strap.
     - serious
     - Vertical M5 straps cross every rail, M8 crosses M5, and M9 forms the pins.
     - sign-off grid and drop checks, early drop analysis at placement
   * - DR-19
     - With RVT clock cells the insertion delay is about 390 ps against 350 ps.
     - minor
     - LVT clock buffers and gates.
     - clock tree script at every corner
   * - DR-20
     - Macro pins face east or west only.
     - minor
     - Facing pairs (R0 and MY) around a shared pin channel, with the orientation
       named by the floorplan script.
     - CI floorplan check
   * - DR-21
     - Each SRAM input needs about 63 ps of hold at FF against about 36 ps from a
       flop, which is 1,300 to 3,300 hold buffers.
     - minor
     - Tie the write mask and unused data bits, and count hold cells in the
       budget.
     - sign-off hold at FF
   * - DR-22
     - Scan ports were timed on cfg_clk.
     - minor
     - Scan ports are timed in ``shift`` on their chain's clock, with ``scan_en``
       and ``scan_mode`` at 0 in ``func``.
     - sign-off constraint check in both modes
   * - DR-23
     - The 1.5 to 1 ratio was applied to the core.
     - minor
     - The ratio applies to the die, and the core is derived.
     - CI floorplan check
   * - R2-1
     - D0 is accepted, region reads to PC0 wait for D0 and fill the queue, ready
       falls, and D1 to D3 never arrive.
     - serious
     - A set takes its place at its fourth descriptor, and region requests
       accepted earlier precede the whole set.
     - Murphi message model, testbench run ``pim``
   * - R2-2
     - A row hit waiting for a descriptor keeps its bank open, so the window
       never starts. A capped hit blocks the precharge the same way.
     - serious
     - Capped hits and hits waiting for a set are left out of the row-hit OR, and
       the drain precharges regardless of hits.
     - Murphi pipeline model, testbench run ``pim``
   * - R2-3
     - A steady read stream starves an older write forever through ``T_RTW``.
     - serious
     - ``TURN_AGE`` blocks younger columns of the other direction once an older
       entry has waited that long.
     - testbench run ``arbitration``
   * - R2-4
     - Back-to-back windows postpone refresh past the device limit.
     - serious
     - A window is requested only when no refresh is owed, and its length counts
       against the limit of eight.
     - testbench run ``pim_queue``
   * - R2-5
     - A column to a bank is granted in the cycle after its precharge grant.
     - serious
     - After every precharge grant the grant register blocks columns to that bank
       until the table and row-hit bits have updated.
     - testbench run ``random``, Murphi pipeline model
   * - R2-6
     - An asynchronous reset assertion between edges leaves a half-cleared lane
       register and sends a corrupt command to a stack that is not reset.
     - serious
     - Assertion is synchronized by three flops in ``sch_reset_sync``, and the
       minimum reset lengths include those cycles.
     - testbench run ``resets``, four-state simulation
   * - E-1
     - The window request reads ``normal_empty`` a cycle late. A read taken in
       the cycle before the waits are met leaves the window uncounted, a window
       requested just after the last queue empties is counted, and a reserved
       transfer makes an idle window a forced one. The document did not say so.
     - serious
     - The interface states that emptiness is judged from registered state, that
       a transfer of any kind makes the intake non-empty from the next cycle,
       and that a window within a few cycles of those edges may count either way.
     - testbench runs ``pim`` and ``idle_activate`` (bounds per window), proof
       ``window`` of ``make eco-formal``
   * - E-2
     - The ECO displaces about 1,700 fill cells and adds about 900, which neither
       the frozen table nor the bounds on cells added and removed count.
     - serious
     - The specification states that the sign-off's frozen figures leave fill
       out, and the ECO keeps the names of the fill it does not displace.
     - ECO sign-off, checks ``frozen`` and ``goals``
   * - E-3
     - The lane stages may swap a lane's clock gate or delay cell, which the
       frozen table does not list.
     - minor
     - The specification states that such a swap must be listed. In the ECO's
       build no lane changed.
     - ECO sign-off, check ``frozen`` (clock tree)
   * - E-4
     - Chain 8 grows to 894 flops against 877 or 878 in the other chains, which
       lengthens a full shift by 1.9%.
     - minor
     - Accepted, and stated in the specification, because spreading the run
       would need long scan wires.
     - own scan shift check on the ECO's netlist
   * - E-5
     - A port reset during a clearing write may still clear the count, against
       the statement that a port reset leaves the counters as they are.
     - minor
     - The interface states the exception.
     - documented, no test
   * - E-6
     - Windows counted between a read and a later clear are lost, so software
       cannot rely on "no window is lost to a clear".
     - minor
     - The interface limits the guarantee to a request that meets the clear,
       and advises reading and subtracting.
     - documented, no test
   * - E-7
     - ``ID`` still reads 0x5343_0001, so software cannot tell release 1.1 from
       1.0, where 0x014 reads zero.
     - minor
     - ``ID`` reads 0x5343_0002 in release 1.1.
     - testbench run ``registers``, own four-state runs
   * - F-1
     - The drain's ``PREA`` reloads every bank's row timer with ``T_RP``, so
       ``ACTAB`` can come before ``T_RFC`` has passed since a refresh (releases
       1.0 and 1.1).
     - serious
     - The window raises the drain only once every pseudo-channel reports
       ``row_idle``.
     - testbench runs ``port_window,pim`` and ``port_window,pim_queue``, and
       their gate-level runs; proofs of ``make eco12-formal``
   * - F-2
     - The window's first column waits only ``T_RCD`` after ``ACTAB``, whatever
       the column spacing and turnaround of the normal columns before it
       (releases 1.0 and 1.1).
     - serious
     - The first column waits until every pseudo-channel reports
       ``col_ready``.
     - testbench runs ``port_window,pim`` and ``port_window,pim_queue``, and
       their gate-level runs; proofs of ``make eco12-formal``
   * - F-3
     - The timing checkers count a window's column against every bank group
       with ``T_CCD_L`` alone, so where ``T_CCD_S`` is longer the first normal
       column after the window is early (releases 1.0 and 1.1).
     - serious
     - The closing ``PREA`` also waits the window's column spacing.
     - testbench runs ``port_window,pim`` and ``port_window,pim_queue``
   * - F-4
     - With ``col_ready`` registered, the first column comes one cycle after
       the column rules allow it, which the interface did not say.
     - minor
     - The interface states the cycle, and the window model bounds it.
     - testbench runs ``port_window,pim`` and ``port_window,pim_queue``
   * - F-5
     - The repair's own legalization moved a cell of release 1.1 by one site,
       although the stage held it as untouchable.
     - serious
     - The repair stage locks every cell of the base release before it
       repairs.
     - the ECO's repair stage (``check_placement``), sign-off check ``frozen``
   * - F-6
     - The frozen table listed the repair's buffers, which are new cells, so
       the frozen check found no change to match them and failed.
     - minor
     - The table counts them in its reason and does not list them.
     - sign-off check ``frozen``
   * - F-7
     - Chain 7 takes the 26 new flops and grows to 903 flops against 877 or
       878 in the other chains, which lengthens a full shift by 3%.
     - minor
     - Accepted, and stated in the specification, because spreading the run
       would need long scan wires.
     - own scan shift check on the ECO's netlist
   * - F-8
     - Two builds of the GDS from one final DEF differ in their bytes.
     - minor
     - The merge writes zero dates in the library and structure headers.
     - ``make gds-repeat``
   * - F-9
     - The new flops, spread over the die, all took the scan enable of one
       chain flop, whose net then broke its slew limit (0.3245 ns against
       0.32 at SS, 38 pins).
     - serious
     - Each new flop takes the scan enable of its nearest scan flop of release
       1.1.
     - sign-off check ``electrical``
   * - F-10
     - A copied gate read ``core_rst_n`` straight from the port, which the
       sign-off requires to meet a buffer first.
     - serious
     - A copied logic gate takes an input port through a new buffer.
     - sign-off check ``electrical`` (port buffers)
   * - F-11
     - The cone of the new ``ID`` bit put six new loads on ``address_q[3]``,
       and the read multiplexer of release 1.1 missed setup by 13 ps after
       repair.
     - serious
     - A base net that gains three or more loads gives them one new buffer.
     - the ECO's repair stage, sign-off check ``slack``
   * - P-1
     - The group gates have no reset term, so during a reset the gated entry
       fields and open rows take no edge and keep their values or stay unknown
       after power-up. The plan also gave the enables without showing that
       each equals release 1.2's load select, and said nothing of a window's
       ``ACTAB`` or of logic that reads the old next-state value.
     - serious
     - These flops had no reset in release 1.2 either, and are read only under
       a valid or open bit that the reset and the start-up ``PREA`` settle, so
       the case does not arise. The specification now says so, and its
       section Resets no longer claims a reset for every register. The table
       of gated clocks gives each enable against release 1.2's load select,
       and the text covers ``ACTAB`` and the row-hit bypass.
     - own four-state reset runs on the 2.0 RTL and netlist; testbench runs
       ``resets`` on the RTL and both netlists; ``make rel20-same`` and
       ``make rel20-same-top`` (pass on the released patch, by channel and at
       the top)
   * - P-2
     - The register-file gates are joined to the tree by hand after it is
       built, so their load, slew and the hold at the register-file inputs
       and at the gates' enables rest on nothing that sizes or times them.
     - serious
     - The gates join the tree where release 1.0 hung each register file's
       own buffer, with the same one-pin load, and the whole tree is then
       repaired and timed as before. The gating checks, clock-pin slew and
       hold are judged at every corner.
     - sign-off checks ``slack`` (gating, setup and hold in both modes at SS,
       TT and FF), ``clocks`` and ``electrical``; own clock check;
       hold-buffer count in the release record
   * - P-3
     - The cascaded group gates add a clock level to 4,704 flops, which costs
       insertion delay or setup slack in the one-cycle pick.
     - serious
     - Kept as planned, with the insertion delay and skew measured through
       both gate levels and the pick's paths timed on extracted wires.
     - own clock check at every corner and mode; sign-off check ``slack``
   * - P-4
     - The 60 mW goal has no named check, and an analysis that propagated the
       clock through the gates would charge every register-file clock pin two
       edges a cycle and show no saving.
     - serious
     - The goal is a sign-off goal of the release's configuration, and the
       Targets table lists it. The sign-off's power check simulates the final
       netlist and takes every pin's activity, clock pins included. The run
       record gives the edges per cycle at each register-file clock pin and
       the gates' own power.
     - sign-off checks ``power`` and ``goals``; ``scripts/power_breakdown.py``
       tables in the release 2.0 power record
   * - P-5
     - The saving is one of what the register files' views charge, while the
       specification's own figures of 0.7 and 1.8 mW a register file would
       show almost none.
     - serious
     - The specification gives both bases and marks the figures as estimates
       that rest on the views.
     - the release 2.0 power record
   * - P-6
     - Nothing shows that release 2.0 keeps release 1.2's function: the
       equivalence check compares the 2.0 netlist with the 2.0 RTL only, so a
       wrong enable term would pass it.
     - serious
     - A proof of the 2.0 RTL against the 1.2 RTL, besides the locked 1.2
       testbench on the 2.0 RTL and netlists and the window-rule proofs on
       the 2.0 RTL.
     - ``make rel20-same`` and ``make rel20-same-top`` (pass on the released
       patch, by channel and at the top, and fail on wrong copies of the patch
       with ``make rel20-same-bad``);
       sign-off checks ``bench`` and ``gatesim``;
       ``make rel20-formal``
   * - P-7
     - The mutant check and coverage cannot see the gates: a mutant that ties
       a port's enable or a gate's enable high changes no function.
     - serious
     - The group gates' flops lost their load multiplexers, so a wrong group
       enable changes function. A mutant that only adds clock edges to a port
       that ignores them changes no output, and the sign-off's mutant check
       replaces such a mutant once its proof shows that.
     - sign-off checks ``mutants`` and ``coverage`` on the 2.0 RTL
   * - P-8
     - With less power on the ``workload`` run, the drop analysis no longer
       covers a run in which the register files work in every cycle.
     - minor
     - The drop of release 1.2, with every register-file clock pin running in
       every cycle, stays the grid's design point, since release 2.0 clocks
       its register files no more often. The drop of release 2.0 is judged on
       the ``workload`` run and also on the ``pim`` run.
     - sign-off check ``ir`` on releases 1.2 and 2.0, and on release 2.0 with
       the ``pim`` run as the power run
   * - P-9
     - Zero-delay netlist simulation through the gate cells may race against
       the launching flops.
     - minor
     - The sign-off's gate-level runs take the gate cells from their Liberty
       views with no delay, and a flop there takes the old value of a latch
       that opens on its edge, as for the gates of release 1.0.
     - sign-off check ``gatesim``; own scan and four-state netlist runs
   * - P-10
     - The plan named no sign-off configuration, no check of pin
       compatibility, and no guard for the release 1.0 flow.
     - minor
     - The specification names the configuration, its goal and its frozen
       table from the 1.2 layout, and the clock-tree step leaves the 1.0 tree
       byte for byte.
     - sign-off check ``frozen``; the fingerprints of ``make signoff``
   * - P-11
     - The plan cited section Placement for the register files' leaf buffers,
       which it does not describe, left the queue depth implicit, stated the
       read data's equality without saying it holds for the model, and did
       not compare the insertion enable with the open-row enable.
     - minor
     - The text was corrected.
     - review of the specification
   * - K-1
     - With ``HIT_CAP`` 1, two hits and then a miss queued to one bank, the
       first hit capped the bank and stopped the second, although it was
       older than the miss. The bank was precharged under it and its row
       activated again before the miss (release 2.0).
     - minor
     - Only hits younger than a waiting miss to their bank are held once the
       bank is capped. Older hits still issue and keep the bank open, and the
       cap and count clear when the bank closes.
     - the 2.1 testbench's HIT_CAP order check
   * - K-2
     - Every output port took its reset value at the fourth edge at which the
       reset pin was seen low, an edge after the internal reset. A transfer
       could be taken at that edge, a command, its report and a
       forwarded-clock edge could leave at the third, and ``csr_ack`` could
       pulse after the register port's reset was asserted (release 2.0).
     - minor
     - Each reset synchronizer also gives a port reset from its second flop,
       asserted an edge before the internal reset and released with it, which
       the registers behind the output ports take.
     - the 2.1 testbench's port reset check
