Ontinyent-SCH integration notes
===============================

Ontinyent-SCH is a hard block that schedules commands for four channels of one
HBM3 stack. The accelerator places 24 instances, four per stack. Each instance
takes requests from the network-on-chip on its north edge, drives four PHY
command lanes on its south edge, reports column commands to the data path on its
east edge, and is programmed through a register port on its west edge. These
notes cover what chip integration must provide and may rely on. The bit maps and
registers are in "Ontinyent-SCH interface", and the design and its budgets in
"Ontinyent-SCH specification".

Figures measured on the layout name the run record that gave them. Most come
from the layout of release 1.0, which the sixth whole sign-off judged and the
release run rebuilt unchanged ("Release 1.0"). Release 1.1 changes that layout
by a functional ECO, and release 1.2 changes the layout of 1.1 by another.
Release 2.0 is the function of release 1.2 laid out afresh with clock gates that
cut its power. Release 2.1 mends two defects of release 2.0 in its function
(section Known defects), and its ``ID`` reads 0x5343_0005. The next sections
give what moved. Pin positions, supply straps and scan chains are generated with
the views from the same final database and are given in "Ontinyent-SCH pin
table".

Release 1.1
-----------

Release 1.1 adds the read-only register ``PIM_FORCED`` at 0x014, and ``ID``
reads 0x5343_0002 in place of 0x5343_0001. The rest of the register map and
every port, pin, pin position, the outline, the supply straps and the format of
every view are as in release 1.0. The change was made as an ECO on the release
1.0 database, so no cell of release 1.0 moved. It added 424 cells and removed 158
("Release 1.1 ECO").

The figures that moved, from the ECO's sign-off runs against the sixth whole
sign-off of release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - placed cells
     - 92,319
     - 92,585
   * - registers
     - 13,236
     - 13,253
   * - setup slack, shift mode, SS
     - +200.3 ps
     - +162.2 ps
   * - hold slack, FF
     - +8.0 ps
     - +8.0 ps
   * - core_clk arrival at SS (sign-off)
     - 241.4 ps
     - 242.0 ps
   * - longest scan chain
     - 878 flops
     - 894 flops (chain 8)
   * - wire length
     - 567,462 um
     - 573,140 um
   * - power at TT, workload run
     - 92.0 mW
     - 92.0 mW

Setup in functional mode (+29.0 ps, a lane), hold, the lane windows, the static
drop and every port budget are unchanged to within 0.1 ps or 0.01%. Shift-mode
setup fell because the new flops' reset logic loads the core reset tree, whose
scan-mode bypass is the worst shift path. Chain 8 takes the 17 new flops, so a
full shift is 16 cycles longer. The hand-off views of release 1.1 come from the
ECO's final database (``make``), and those of release 1.0 still build with
``make views RELEASE=1.0``.

Release 1.2
-----------

Release 1.2 mends both ends of a PIM window (section Known defects), and ``ID``
reads 0x5343_0003. The register map, every port, pin, pin position, the
outline, the supply straps and the format of every view are as in release 1.1.
The window's timing at its ends follows "Ontinyent-SCH interface", section PIM
windows: the drain's ``PREA`` waits for ``T_RFC`` after a refresh, the first
column waits for the column rules of the normal columns before it and then
comes one cycle after they allow it, and the closing ``PREA`` also waits the
column spacing. Software that keeps the rule for releases 1.0 and 1.1 runs
correctly on release 1.2 too, and may drop it there. A window of release 1.2
can last longer than the same window of 1.1, since its drain also waits for the
row timers of closed banks and its closing ``PREA`` for the column spacing. The change
was made as an ECO on the release 1.1 database, so no cell of release 1.1
moved. It added 663 cells and removed 183 ("Release 1.2 ECO").

The figures that moved, from the whole sign-off of release 1.2 against the
ECO's whole run of release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - placed cells
     - 92,585
     - 93,065
   * - registers
     - 13,253
     - 13,279
   * - setup slack, register to register, func, SS
     - +41.4 ps
     - +29.4 ps
   * - hold slack, FF
     - +8.0 ps
     - +7.7 ps
   * - setup slack, shift mode, SS
     - +162.2 ps
     - +164.7 ps
   * - lane spread at SS
     - 57.8 ps
     - 58.9 ps
   * - longest scan chain
     - 894 flops (chain 8)
     - 903 flops (chain 7)
   * - wire length
     - 573,140 um
     - 580,342 um
   * - power at TT, workload run
     - 92.0 mW
     - 92.0 mW

Functional setup (+29.0 ps, a lane), the lane offsets, the static drop and the
port budgets are unchanged. Chain 7 takes the 26 new flops, so a full shift is
9 cycles longer than with release 1.1. The hand-off views of release 1.2 come
from its final database (``make``), and those of releases 1.1 and 1.0 still
build with ``make views RELEASE=1.1`` and ``RELEASE=1.0``.

Release 2.0
-----------

Release 2.0 has the function of release 1.2, and ``ID`` reads 0x5343_0004. Its
register-file ports are clocked only in the cycles that read or write them, and
the queue entries' insertion fields and the banks' open rows sit behind clock
gates of their own ("Ontinyent-SCH specification", section Release 2.0 power).
The layout was built afresh from its RTL on the floorplan of release 1.0. The
outline, every port, pin shape, pin position and the pin order are those of
release 1.2, as the release's frozen check against the 1.2 layout shows, and
so are the supply straps, the register map, the interface's timing and the
format of every view, so release 2.0 drops into the chip in place of release
1.2. The cells and nets inside differ throughout, so the views of release 1.2
do not describe it: take its own from ``make``. The interface now also states
when a refresh issues and the register port's acknowledge latency, around each
reset too, which hold for release 1.2 as well.

The figures that moved, from the whole sign-off of release 2.0 against the
release run of release 1.2 ("Release 2.0 power"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - power at TT, ``workload`` run
     - 92.0 mW
     - 42.2 mW
   * - power at TT, ``pim`` run
     - 88.3 mW
     - 27.4 mW
   * - setup slack, func, SS (a lane output)
     - +29.0 ps
     - +24.9 ps
   * - hold slack, FF
     - +7.7 ps
     - +8.1 ps
   * - core_clk insertion delay and skew
     - 268.8 and 57.9 ps
     - 282.5 and 70.7 ps
   * - lane window worst offset and spread
     - 14.9 and 58.9 ps
     - 19.5 and 66.0 ps
   * - static drop, worse rail
     - 1.53%
     - 0.86%
   * - placed cells
     - 93,065
     - 84,628
   * - scan chains
     - 877 to 903 flops
     - 880 or 881 flops (chain 15: 69)

The power figures rest on the register files' Liberty views, which charge every
clock edge, so they are estimates. The static drop of release 1.2, with every
register-file clock running in every cycle, remains the grid's worst case. The
hand-off views of release 2.0 build with ``make views RELEASE=2.0``.

Release 2.1
-----------

Release 2.1 mends the two defects of release 2.0 (section Known defects), and
``ID`` reads 0x5343_0005. Row hits older than a waiting miss now issue on the
open row ahead of it, and every output port holds its reset value from the edge
at which its domain's reset is asserted ("Ontinyent-SCH interface", sections
Latency and Resets). The layout was built afresh from its RTL, as that of
release 2.0 was, with the outline, ports, pin shapes, pin positions and pin
order of release 1.2, so release 2.1 drops into the chip in place of releases
1.2 and 2.0. The cells and nets inside differ throughout, so take its views from
``make``.

The figures that moved, from the sign-off of release 2.1 against that of
release 2.0 (the run record "Release 2.1"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - power at TT, ``workload`` and ``pim`` runs
     - 42.2 and 27.4 mW
     - 42.3 and 27.3 mW
   * - setup slack, func, SS (a lane output)
     - +24.9 ps
     - +26.2 ps
   * - hold slack, FF
     - +8.1 ps
     - +5.5 ps
   * - core_clk insertion delay and skew
     - 282.5 and 70.7 ps
     - 281.8 and 63.2 ps
   * - lane window worst offset and spread
     - 19.5 and 66.0 ps
     - 19.8 and 54.2 ps
   * - placed cells
     - 84,628
     - 94,498

Every figure stays within its limit. Outside the two mended rules, the
interface's timing, the register map apart from ``ID``, and the format of every
view are unchanged. The views of
releases 1.2, 1.1 and 1.0 still build with ``make views RELEASE=1.2``,
``RELEASE=1.1`` and ``RELEASE=1.0``.

Views
-----

``make`` (``make views``) builds every view from the final database of one
build, in ``build/views``. It fingerprints the layout, netlist, parasitics and
GDS before the first view and checks them again after the last, so views from
two builds are never mixed. The fingerprints are kept in ``layout.txt`` with the
views. On the current layout the whole target takes under a minute and a half
on three cores.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Contents
     - Left out
   * - ``ontinyent_sch.gds``
     - the filled layout with the standard cells merged from the kit, at a
       database unit of 0.25 nm
     - the layout of the 12 SRAMs, whose cells are empty
   * - ``ontinyent_sch.lef``
     - abstract of class BLOCK, 190.35 x 126.90 um, signal pins on M3 and M4,
       supply pins on M9, and a blockage over the whole die on M1 to M9
     - antenna figures, and every shape inside the die, for which the
       blockage stands
   * - ``ontinyent_sch_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - power, generated clocks, and the lane multicycle paths that relate each
       lane to its forwarded clock
   * - ``ontinyent_sch.v``
     - routed gate-level netlist with the 12 SRAM instances
     - supply ports, tap and filler cells
   * - ``ontinyent_sch.spef``
     - extracted parasitics of every routed net
     - 356 single-pin nets without a wire (344 unused SRAM read-data outputs
       and 12 unused carry outputs)
   * - ``ontinyent_sch_func.sdc``, ``ontinyent_sch_shift.sdc``
     - the block's constraints of both modes as signed off
     - the driving cell of the inputs
   * - ``lane_windows.txt``, ``lane_summary.csv``, ``lane_windows.csv``
     - each lane's window against its forwarded clock at SS, TT and FF, per lane
       and per bit
     -
   * - ``pins.csv``, ``scan_chains.csv``
     - edge, layer, centre and width of every pin and supply strap, and the
       length and clock of every scan chain
     -

Liberty model
~~~~~~~~~~~~~

Each corner is written in a timer session of its own from the functional
constraints, with the input driving cell removed because the model would
otherwise count it into every arc. Each clock-to-output and combinational arc
comes twice, in an early group (the one with an ``sdf_cond``) and a late group.
The model has no power or leakage figures.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Ports
     - Edge
     - Arcs and checks
   * - ``noc_req_valid``, ``noc_req_data[63:16]``
     - north
     - setup and hold to the rising edge of core_clk
   * - ``noc_req_data[15:0]``
     - north
     - none, the bits are reserved and not connected
   * - ``noc_req_ready``
     - north
     - clock to output from the rising edge of core_clk
   * - ``core_rst_n``
     - north
     - setup to the rising edges of core_clk and cfg_clk, no hold
   * - ``dp_col_stall[7:0]``
     - east
     - setup and hold to the rising edge of core_clk
   * - ``dp_col_valid[7:0]``, 116 bits of ``dp_col_tag``
     - east
     - clock to output from the rising edge of core_clk
   * - 12 bits of ``dp_col_tag``
     - east
     - none, these are the pseudo-channel bits that are always zero (bits 2:0,
       17, 18, 32, 34, 50, 64, 65, 81 and 96)
   * - ``csr_req``, ``csr_we``, ``csr_addr[15:2]``, ``csr_wdata[15:0]``
     - west
     - setup and hold to the rising edge of cfg_clk
   * - ``csr_addr[1:0]``, ``csr_wdata[31:16]``
     - west
     - none, the bits are ignored
   * - ``csr_ack``, ``csr_rdata[31:0]``
     - west
     - clock to output from the rising edge of cfg_clk
   * - ``cfg_rst_n``
     - west
     - setup to the rising edge of cfg_clk, no hold
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - west
     - setup and hold, and clock to output, on core_clk
   * - ``scan_in[15]``, ``scan_out[15]``
     - west
     - the same on cfg_clk
   * - ``scan_en``, ``scan_mode``
     - west
     - none, both are held at 0 in ``func``
   * - ``lane0_cmd`` to ``lane3_cmd``, 66 bits each
     - south
     - clock to output from the rising edge of core_clk
   * - bits 22:20 and 58:56 of each lane
     - south
     - none, these column bits are always zero
   * - ``fwd_clk0`` to ``fwd_clk3``
     - south
     - combinational, positive unate from core_clk, marked as a clock
   * - ``core_clk``, ``cfg_clk``
     -
     - minimum and maximum clock tree path, minimum period, minimum pulse width

The model carries the block's on-chip variation, 5% early and late, in its
clock-to-output and combinational arcs as well as in its setup, hold and pulse
width checks. The chip must therefore not derate the instance again, and should
set the instance's cell delay derates to 1.0. The timer's model writer leaves
the derates out of the delay arcs, so ``make views`` scales the delay tables by
the late derate in the late group and by the early derate in the early group.
The clock tree path arcs are left without derates, as the table under Clocks
gives them.

Each clock's minimum period is the period less the worst register to register
setup slack that the same timer session finds at that corner, the register
files included. The writer's own figure was the constraint's period at SS and
matched no path at TT and FF ("Liberty views against the sign-off timer").

.. list-table::
   :header-rows: 1

   * - Minimum period
     - SS
     - TT
     - FF
   * - core_clk
     - 1,076.07 ps
     - 760.60 ps
     - 600.83 ps
   * - cfg_clk
     - 717.91 ps
     - 530.80 ps
     - 427.51 ps

These figures are for the layout of release 1.0. From the sign-off timer's own
paths core_clk would need 1,058.59 ps at SS, 17.5 ps less, because the views
read the layout's own extraction, which holds about 10% more wire capacitance
than the sign-off run's. A chip timer that checks the minimum period is
therefore that much conservative.

The port figures of the model were compared port by port with those of the
sixth whole sign-off run, with the run's BUFx2 drivers and 10 fF loads and with
every figure counted from the clock edge at the driver's input. The table gives
model less sign-off over every port of an interface at SS, TT and FF. A
positive difference is pessimistic for late outputs and for setup and hold
times, and a negative one for early outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Late output
     - Early output
     - Setup
     - Hold
   * - north (``noc_*``)
     - -0.7 to -0.3 ps
     - -0.9 to -0.1 ps
     - -1.3 to +4.0 ps
     - -4.8 to -0.3 ps
   * - east (``dp_*``), 12 tag bits aside
     - -8.2 to +6.9 ps
     - -5.7 to +6.3 ps
     - -1.9 to +10.2 ps
     - -13.0 to +1.3 ps
   * - west (``csr_*``)
     - -1.4 to +11.2 ps
     - +0.1 to +12.5 ps
     - -1.1 to +3.4 ps
     - -3.3 to +0.3 ps
   * - south (``lane*_cmd``)
     - -2.6 to -1.3 ps
     - -1.8 to -1.0 ps
     -
     -
   * - scan (``scan_*``)
     - -4.8 to +3.0 ps
     - -4.1 to +2.6 ps
     - -1.5 to +9.3 ps
     - -11.3 to +0.7 ps

The remaining differences come from the extraction. With the sign-off run's
own parasitics the same comparison at SS agreed within 3.7 ps on the four
interfaces. Where the model is the optimistic one, the chip should allow 13 ps
at SS and 9 ps at FF, most of it on the hold of ``dp_col_stall`` and the scan
inputs and on the earliest change of ``csr_rdata``. The resets were not
compared, since the constraints bound them by ``set_max_delay`` and the model
gives them setup arcs.

Twelve bits of ``dp_col_tag`` (16, 33, 48, 49, 66, 80, 82, 97, 98 and 112 to
114) are driven inside the block from the net of their pseudo-channel's
``dp_col_valid`` pin, and the model marks each pair with ``same_signal``. The
writer times these bits with the valid pin at its largest load (92 fF) in the
late group and unloaded in the early group. Their late arcs therefore lie 118 to
415 ps above sign-off, and their early arcs up to 51 ps below it. Against the
500 ps budget a chip timer will find them about 80 ps late at SS. They must be
judged from sign-off, where the latest of them reaches its pin at 562.9 ps at SS.

Every data port is registered at the pins (see Pipeline in "Ontinyent-SCH
specification"), and a timer query on the layout of the fourth whole sign-off
found no path from an input or to an output through an SRAM pin. The RTL has
not changed since, so the port arcs do not rest
on the SRAMs' typical-only view. What does rest on it, and is an estimate, is
the following.

* The minimum period of core_clk, which covers the paths into and out of the
  register files as well.
* The latest core_clk sink at SS, which is the read clock pin of a descriptor
  SRAM, so the insertion delay at SS is an estimate too.
* The drop figures under Pins and power, which count the SRAMs' Liberty power
  and the specification's SRAM power together.

Note that at FF the timer reads two versions of the kit's simple-gate RVT
library (``211120`` and ``250407``), as the session logs of the fast model and
of the lane window run state. It takes pins and functions from the first and
delays from the last. The two files hold the same tables, so no figure depends
on which one is read.

The lane outputs and the forwarded clocks both hang off core_clk in the model,
the lane bits as clock-to-output arcs and each ``fwd_clkN`` as a combinational
arc. The model has no generated clocks and leaves out the lane multicycle
paths, since the timer drops exceptions with ``-to``. A chip timer that takes
the window from the model therefore sees no shared path between a lane and its
clock and gives no credit for it. Timed through the model with each
``fwd_clkN`` declared as a generated clock and the lane multicycle paths
applied, the worst lane has -6.6 ps of setup slack
at SS and +17.8 ps of hold slack at FF, against +29.0 and +37.6 ps at sign-off
("Liberty views against the sign-off timer"). The chip must declare each
``fwd_clkN`` pin of the instance as a clock generated from core_clk, and must
take the window itself from the lane window report, which times every bit
against its clock at the pins with that credit.

Other views
~~~~~~~~~~~

The LEF blocks every metal layer over the whole die, M9 included, and the
threshold-voltage layers too. The chip can therefore route nothing over the
block and must reach the M9 supply pins from above through V9, or on M9 only
where its straps coincide with the pins.

The GDS contains the 12 SRAM instances, 8 of ``fakeregfile_32x46`` and 4 of
``fakeregfile_128x64``, as empty cells, because the kit has no layout for them.
Chip-level DRC and LVS must treat them as black boxes until a memory layout
exists.

The netlist references the kit's cells at three threshold voltages. The kit
models only its RVT cells for simulation, so a gate-level run needs copies
renamed for LVT and SLVT, and the SRAMs need behavioural models as well. The
kit's SRAM models cannot be used.

The SPEF comes from one extraction. The kit has one set of extraction rules, so
the same parasitics stand for SS, TT and FF.

The SDC are written from the block's own constraints. The port budgets count
from the mean clock arrival at the registers, and the written files give that
reference as one register clock pin per clock. They serve to retime the block
with its netlist and SPEF. At chip level the Liberty model takes their place.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Source
     - Uncertainty at sign-off, setup / hold
   * - ``core_clk``
     - in
     - 900 MHz
     - SoC clock generator
     - 35 / 8 ps
   * - ``cfg_clk``
     - in
     - 200 MHz, asynchronous to core_clk
     - register interconnect
     - 150 / 8 ps
   * - ``fwd_clk0`` to ``fwd_clk3``
     - out
     - 900 MHz
     - generated from core_clk inside the block, one per lane
     - 1 ps

The chip's clock jitter at the pins must fit inside the uncertainty that the
block was signed off with. In scan shift both input clocks run at 100 MHz. Both
clocks must run while ``core_rst_n`` is low, because the core reset is
synchronized on both, and cfg_clk must run while ``cfg_rst_n`` is low. cfg_clk may
stop while no transfer is under way and neither reset is low. The core runs on,
and transfers resume when the clock starts again.

The core_clk insertion delay is at most 350 ps by specification. The own checks
measure it from the pin to every register and SRAM clock pin without derates,
and the model gives it as its clock tree paths. The table gives both for the
layout of release 1.0 ("Sixth whole sign-off" for the own checks, the views of
the release run for the model), the model's at 20 ps input slew for a rising
edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk, own checks, earliest / latest sink
     - core_clk, model, min / max
     - cfg_clk, model, min / max
   * - SS
     - 210.1 / 268.2 ps
     - 203.1 / 257.9 ps
     - 57.5 / 61.6 ps
   * - TT
     - 157.1 / 203.3 ps
     - 153.9 / 198.1 ps
     - 45.4 / 48.9 ps
   * - FF
     - 127.7 / 170.4 ps
     - 126.1 / 167.5 ps
     - 38.1 / 41.1 ps

The lane window runs of ``make views`` repeat the own checks' figures in
``lane_timing/*_func.txt`` with the views. The flow's final report, with 5% OCV,
gives 199.6 to 281.6 ps at SS and 121.3 to 178.9 ps at FF for a rising edge.

Resets
------

Both resets are active low and may be asserted at any time. The block
synchronizes assertion and release to its own clocks, so neither needs to be
synchronous at the pin, but each must stay low for its minimum length with its
clocks running. The two may be released in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 40 core_clk cycles and 8 cfg_clk cycles (44.4 ns)
     - clears queues, descriptor queues and registers, holds ready low and stops
       the forwarded clocks
   * - ``cfg_rst_n``
     - 8 cfg_clk cycles (40 ns)
     - clears the register port only, and drops a transfer under way

A start-up runs as follows.

1. Both clocks run with both resets low for at least the lengths above.
2. After ``core_rst_n`` rises, every pseudo-channel issues ``PREA`` 256 cycles
   later, and ``noc_req_ready`` rises ``T_RP`` cycles after that and at most
   four cycles later. At the reset value of ``T_RP`` (255) ready is high at most
   515 cycles (572 ns) after the release.
3. The register port takes its first transfer at the first rising edge of
   cfg_clk after ``cfg_rst_n`` has been released through its synchronizer.
   Software programs the timing registers, and the PIM row region and
   ``PIM_CTRL`` if PIM is used, before it sends requests.
4. Requests may start once ``noc_req_ready`` is high.

A core reset does not reset the HBM stack. After it, the block issues ``PREA``
on every pseudo-channel before it raises ``noc_req_ready``, so the stack may keep
its state across the reset. A register transfer pending at a core reset is
acknowledged once, either with data read before the reset or after the core
leaves reset. In ``scan_mode`` a low reset pin asserts its domain's reset at
once, without the synchronizer, and release still takes three clock edges.

Scan
----

The block has 16 chains between ``scan_in[n]`` and ``scan_out[n]``. Chains 0
to 14 hold the core_clk flops and shift on core_clk, and chain 15 holds the
register front end and shifts on cfg_clk. In the layout of release 1.0, chains
0 to 14 hold 877 or 878 flops and chain 15 holds 69, and the own checks shifted
256 bits through each of them on the final netlist ("Sixth whole sign-off").
No chain ends on a flop that takes data from the other clock. Every
flop passes its inverted output on, so a chain with an odd number of flops
inverts. "Ontinyent-SCH pin table" gives each chain's length.

For shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz.
The scan inputs and outputs are budgeted 4 ns of the 10 ns period on each side,
on their chain's clock. There is no capture mode in the sign-off set, so
capture timing is not covered by the views.

PHY lanes
---------

Each lane carries 72 bits and its forwarded clock. The lane bits change on the
rising edge of the forwarded clock and the PHY captures them on the falling edge.
Every bit switches within 45 ps of its lane's rising edge at the pins, at every
corner. Each pin is specified for a 10 fF load. The forwarded clocks run
whenever the core is out of reset and are low while it is in reset, so the PHY
must accept a stopped clock during a core reset.

The four lanes' clocks may differ from one another by up to 120 ps, so the PHY
must train each lane on its own over at least that range. On the layout of the
sixth whole sign-off the worst bit lies 14.9 ps from its lane's edge and the
lanes spread over 57.2 ps at SS ("Sixth whole sign-off"). The lane window
report gives each lane's earliest and latest bit, its margin to 45 ps and the
spread at SS, TT and FF. It also gives each forwarded clock's edge after
core_clk at the pin, at the cell that drives the clock pin, which the PHY's
training must cover across corners (about 159 ps at FF to 325 ps at SS on that
layout). The duty cycle of the forwarded clocks, which sets the falling edge,
was not measured.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input and output delay
   * - north
     - ``noc_req_valid``, ``noc_req_data``, ``noc_req_ready``
     - core_clk
     - 725 ps each
   * - east
     - ``dp_col_valid``, ``dp_col_tag``, ``dp_col_stall``
     - core_clk
     - 500 ps each
   * - west
     - ``csr_*``
     - cfg_clk
     - 2.5 ns each
   * - south
     - ``lane0_cmd`` to ``lane3_cmd``
     - its forwarded clock
     - within 45 ps of the clock edge at the pin
   * - west
     - ``scan_*``
     - the chain's clock, in both modes
     - 40% of the period each (4 ns in ``shift``)

Delays count from the mean clock arrival at the block's registers. Every input
is budgeted for a BUFx2 driver and every output for a 10 fF load. The
network-on-chip egress launches straight from its arbiter, so the 725 ps on the
chip side must include the shoreline channel. ``noc_req_ready`` and every north
input are registered at the pins.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - request port, ``core_clk`` and ``core_rst_n``, at the centre
     - M3
   * - south
     - four lanes, each under its channel with its forwarded clock in the middle
     - M3
   * - east
     - column reports and stall inputs, one pseudo-channel after the other
     - M4
   * - west
     - register port, ``cfg_clk``, ``cfg_rst_n`` and scan
     - M4

"Ontinyent-SCH pin table" gives every pin's centre and width. The die is
190.35 x 126.90 um, sized from the trial synthesis at a queue depth of 12. The
block routes signals on M1 to M7.

The supply pins are vertical straps on M9 that run the height of the core, 33
for VDD and 32 for VSS, 0.96 um wide, with a VDD and VSS pair every 5.76 um. The
chip grid must connect to every strap. The block's static drop is held to 2.5%
of the supply (17.5 mV at 0.7 V) on each rail, measured from its M9 pins with
ideal supplies there. On the layout of release 1.0 it is 1.51% on VDD and
1.53% on VSS, 10.6 and 10.7 mV ("Sixth whole sign-off", and "Power grid: drop
at the SRAMs and the M6 width rule" for the grid), so the block takes about 61%
of its 2.5%. The analysis counts each SRAM's Liberty power and the
specification's SRAM power together, so these figures are pessimistic. The chip
grid's own drop up to the M9 pins adds to the block's and must be budgeted at
chip level. The block draws 92.0 mW at TT on the testbench's workload run
("Sixth whole sign-off").

What the chip must guarantee
----------------------------

The block does not check these, and its behaviour is not specified when one is
broken.

* Both clocks run while ``core_rst_n`` is low, cfg_clk runs while
  ``cfg_rst_n`` is low, and each reset stays low for its minimum length.
* Every M9 supply strap is connected, and the chip grid's drop to the M9 pins
  is budgeted at chip level.
* The chip constraints declare ``fwd_clk0`` to ``fwd_clk3`` as clocks generated
  from core_clk at the instance's pins, and the PHY trains each lane over at
  least 120 ps.
* Outstanding requests on one pseudo-channel have unique transaction IDs, since
  the data path tells reports apart by ID alone.
* Descriptors are sent in whole sets of four, one for each channel. A set is
  placed in the order at its fourth descriptor, and a queue that fills with
  incomplete sets holds ready low until a core reset.
* Software keeps every descriptor queue below full by reading ``DESC_FILL``. With
  126 or more descriptors in one queue, ready falls for every request, and the
  count must include descriptors still on their way.
* Every descriptor's row lies inside the PIM row region, because the block orders
  PIM work only against requests inside it.
* ``PIM_CTRL.ENABLE`` is not cleared while a complete set is queued. The set then
  waits until the bit is set again, and so does every in-region request accepted
  after it. A window requested before the clear still runs.
* Writes to ``PIM_REGION_LO`` and ``PIM_REGION_HI`` are acknowledged only once
  the intake, the queues and the descriptor queues are empty. Software must stop
  new requests and let queued sets run first, and the register port is busy
  until then.
* Timing registers are programmed before traffic starts. Their reset values keep
  the device's timing rules, but refresh cannot keep up with them under traffic
  that keeps banks open. ``T_REFI`` must exceed
  ``max(T_RAS, T_WR, T_RTP) + T_RP + 3``, and the longest PIM window must stay
  under seven refresh intervals (see PIM window in "Ontinyent-SCH
  specification").
* ``noc_req_valid`` does not depend on ``noc_req_ready``.
* ``scan_en`` and ``scan_mode`` are held at 0 in functional use.

Known defects
-------------

Releases 1.0 and 1.1 can break the device's timing at both ends of a PIM
window. Their window issues ``ACTAB`` ``T_RP`` after its drain's ``PREA`` or
``PRE`` and the first ``MAC`` or ``PWR`` ``T_RCD`` later. It does not also wait
for ``T_RFC`` since a ``REF`` that was issued before the drain, nor for the
column spacing and turnaround since the last normal column command, which
section Command timing of "Ontinyent-SCH interface" requires of ``ACTAB`` as
an ``ACT`` and of ``MAC`` and ``PWR`` as column commands. After the window, a
normal column can follow the last ``MAC`` or ``PWR`` sooner than ``T_CCD_S``
where that is longer than ``T_CCD_L``. The testbench of release 1.1 shows the
first two with ``make sim SIM_RUNS=tb/misses.txt``, for example an ``ACTAB``
115 cycles early for ``T_RFC`` of 251 with ``T_RP`` of 2, and the testbench of
release 1.2 shows all three on the 1.1 RTL (``runs/bench_1_2.rst``).

With releases 1.0 and 1.1, software must program ``T_RFC`` no larger than
``T_RP``, ``T_CCD_S`` no larger than ``T_CCD_L``, and ``T_CCD_L``, ``T_WTR`` and
``T_RTW`` each no larger than the sum of ``T_RP`` and ``T_RCD``, whenever PIM
windows are enabled. With these values the window's own waits cover the
missing ones. Raising ``T_RP`` to the device's ``T_RFC`` slows every row miss,
since each ``PRE`` then waits that long before the next ``ACT``.

Release 1.2 fixes the defect, and needs no such rule. Software can tell the
releases apart by ``ID``.

Release 2.0 departs from the interface in two further places, which release 2.1
mends.

* The row-hit cap. Once ``HIT_CAP`` hits to a bank have been counted while a
  miss to it waits, release 2.0 holds every hit to that bank, those older than
  the miss included, and precharges the bank under them. The older hits then
  need their row activated again, and the bank takes an extra ``PRE`` and
  ``ACT`` for them. With ``HIT_CAP`` 1 and two hits queued ahead of a miss to the
  same bank, the second hit issues only after its row has been closed and opened
  again, and the miss after that. Where the number of older hits is not a
  multiple of ``HIT_CAP``, younger hits can also issue ahead of the miss. Data
  and ordering are kept, so only latency suffers, and no setting of ``HIT_CAP``
  avoids it.
* The outputs at a reset. Release 2.0 gives every output port its reset value
  at the fourth rising edge at which the reset pin is seen low, an edge after
  the internal reset is asserted. In the cycle after the third edge
  ``noc_req_ready`` can still be high, so a transfer can be taken at the fourth
  edge and is dropped with the others, a command can be at the lane pins with
  its column report and a forwarded-clock edge, and after the third edge at
  which ``cfg_rst_n`` is seen low ``csr_ack`` can still pulse for a transfer
  that completed. That command keeps the device's timing rules, and the ``PREA``
  after the reset closes its bank. Every request not yet completed is dropped by
  the reset in either release, so no software rule is needed.
