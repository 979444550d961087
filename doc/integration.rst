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

Views
-----

``make`` builds every view from the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout with the SRAM macros merged
   * - LEF
     - abstract with signal pins, blockages on M1 to M8 and supply pins on M9
   * - Liberty
     - timing model of the block at SS, TT and FF
   * - netlist
     - routed gate-level Verilog
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for ``func`` and for ``shift``
   * - lane window report
     - each lane's window and the spread between lanes at SS, TT and FF

The SRAM macros have a typical timing view only. Their arcs carry a 10% derate,
so the Liberty model's figures for paths through them are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Source
   * - ``core_clk``
     - in
     - 900 MHz
     - SoC clock generator
   * - ``cfg_clk``
     - in
     - 200 MHz, asynchronous to core_clk
     - register interconnect
   * - ``fwd_clk0`` to ``fwd_clk3``
     - out
     - 900 MHz
     - generated from core_clk inside the block, one per lane

In scan shift both input clocks run at 100 MHz. The core_clk insertion delay is
at most 350 ps, and the Liberty model gives its value at each corner for
balancing with the network-on-chip and the data path.

Resets
------

Both resets are active low and may be asserted at any time. The block
synchronizes assertion and release to its own clocks, so neither needs to be
synchronous at the pin, but each must stay low for its minimum length with its
clocks running.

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

A core reset does not reset the HBM stack. After it, the block issues ``PREA``
on every pseudo-channel before it raises ``noc_req_ready``, so the stack may keep
its state across the reset. A register transfer pending at a core reset is
acknowledged once, either with data read before the reset or after the core
leaves reset.

PHY lanes
---------

Each lane carries 72 bits and its forwarded clock. The lane bits change on the
rising edge of the forwarded clock and the PHY captures them on the falling edge.
Every bit switches within 45 ps of its lane's rising edge at the pins, at every
corner. The four lanes' clocks may differ from one another by up to 120 ps, so the
PHY must train each lane on its own over at least that range. Each pin is
specified for a 10 fF load. The forwarded clocks run whenever the core is out of
reset and are low while it is in reset, so the PHY must accept a stopped clock
during a core reset.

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
     - the chain's clock, in ``shift`` only
     - none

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
   * - north
     - request port, ``core_clk`` and ``core_rst_n``, at the centre
   * - south
     - four lanes, each under its channel with its forwarded clock in the middle
   * - east
     - column reports and stall inputs
   * - west
     - register port, ``cfg_clk``, ``cfg_rst_n`` and scan

The die is 190.35 x 126.90 um, sized from the trial synthesis at a queue depth of
12. The block routes signals on M1 to M7. The supply pins are vertical VDD and VSS
straps on M9, 0.96 um wide with a pair every 5.76 um, and the chip grid must
connect to every strap. The block's static drop is held to
2.5% of the supply on each rail, measured from its M9 pins. The chip grid's own
drop up to those pins adds to that and must be budgeted at chip level.

What the chip must guarantee
----------------------------

The block does not check these, and its behaviour is not specified when one is
broken.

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
* ``PIM_CTRL.ENABLE`` is set while any complete set is queued. Otherwise the set
  never runs, and in-region requests accepted after it wait forever.
* Writes to ``PIM_REGION_LO`` and ``PIM_REGION_HI`` are acknowledged only once
  the intake, the queues and the descriptor queues are empty. Software must stop
  new requests and let queued sets run first, and the register port is busy
  until then.
* Timing registers are programmed before traffic starts. Their reset values are
  slow but legal. The longest PIM window must stay under eight refresh intervals
  (see PIM window in "Ontinyent-SCH specification").
* ``noc_req_valid`` does not depend on ``noc_req_ready``.
* ``scan_en`` and ``scan_mode`` are held at 0 in functional use.
