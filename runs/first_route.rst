Clock tree and first routed layout
==================================

This run took the placed database at QUEUE_DEPTH 12 through the new stages: port
buffers, the clock tree, the matched lane delays, repair at SS and FF, global and
detailed routing, fill, the ECO check on extracted wires, and the GDS merge. Each stage
takes under a minute at eight threads, and the whole chain from the placed database to
the GDS about two and a half minutes. The layout was then judged by the whole sign-off
run (see the sign-off record of the same layout).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed
   * - Placed cells (no fill or taps)
     - 89,493
     - 91,251
   * - Utilization
     - 61%
     - 61.8%
   * - core_clk setup WNS at SS (sign-off timer)
     - +59.2 ps (ideal clocks)
     - +102 ps
   * - Lane window WNS at SS
     - -28.6 ps
     - +16.5 ps
   * - Hold WNS at SS / FF
     - -6.5 ps (ideal clocks)
     - +21.3 / +7.7 ps
   * - core_clk mean insertion at SS / TT / FF
     - none
     - 232 / 175 / 144 ps
   * - Global route overflow
     - not run
     - 0
   * - Router violations
     - not run
     - 0 (from 639 on the first try)

Descriptor SRAM pin access
--------------------------

The first detailed route stopped with 639 violations that it could not mend:

::

    [WARNING DRT-9910] 639 violations are left after 7 rounds; this layout does not close.
    violation type: Corner Spacing
        srcs: net:_013734_ net:VDD
        bbox = (44.2760, 92.5680) - (44.2930, 92.5920) on Layer M4

All of them lie on the pin edges of the descriptor SRAMs of channels 0 and 1, between
the accesses to the M4 pins and the SRAMs' own M4 supply stripes, which end 48 nm inside
the edge. The pair of channels 2 and 3 has the same macros, orientations and channel
width and routed clean. The difference is where the M3 and M5 tracks fall on the pin
column, since the floorplan snaps the macros to the site width (54 nm) and not to the
track pitches. Moving the channel 0 SRAM by -12 nm left 125 violations on the other one,
and moving the channel 1 SRAM by +36 nm as well, which gives it the same offset to both
track grids as its clean twin, left none. The clock tree stage now makes these two moves
before anything else is built on the macros. They belong in the floorplan, as a snap of
each macro's pin edge to the offset of the clean pairs.

Register file clocks
--------------------

The clock pins of the register files are taken off core_clk before the tree is built
and hung on the register tree after it, so that the tree builder does not give them a
tree of their own. Hanging them on the nearest leaf net first put four register files
(eight pins of 25 fF each) on one leaf, which then arrived 391 ps late. Each register
file now gets a BUFx12f of its own, driven from the net above the nearest ungated
flop's leaf buffer, and its clock pins arrive with the flops around them.

Timing on extracted wires
-------------------------

The first ECO read a hold miss of -37 ps at SS after extraction that the hold repair
then did not find. The timer had seen no wires at all, because the extraction reaches
timing only through a SPEF file (LPN-0014), and the constraints had been read before any
wires, so the port budgets started from a register chosen on unwired latencies. Every
routed stage now writes and reads the SPEF and reads the constraints on it, as the
sign-off timer does. On the same layout the flow then reads +19.7 ps of setup and
+7.7 ps of hold at its worst corner, and the sign-off timer +19.9 ps and +7.7 ps.

Sign-off items that this run changed
------------------------------------

A first sign-off run of timing and electrical checks found two faults of the flow:

::

    fail slew/func/SS: 10 pins over; worst rebuffer299/A 0.339 ns (at most 0.32)
    fail port_buffers: 40 ports meet logic with no buffer or pad between: cfg_rst_n, ...

The slew misses are on the buffer tree of the scan controls, which the repair never saw
because the functional mode holds them constant. Their case analysis is now lifted for
the repair of slew and load, and the whole run shows no slew miss. The clock tree stage
now puts a buffer on every port that reaches logic directly. The repair after the tree
took the buffers of the two reset ports out again, so the whole run still names
``cfg_rst_n`` and ``core_rst_n``. The port buffers are now kept as they are.

Lane bits after a new netlist
-----------------------------

The next synthesis (the lane registers now have a synchronous clear) came through
placement with 19 repair buffers between lane inverters and their pins. Each one made
its bit 15 to 19 ps later than the rest of its lane, and lane 1 was left with 2.6 ps of
setup and 4.9 ps of hold in its window at SS. The lane stage now takes such buffers
out before it sizes the matched delays, after which the sign-off timer read 7.6 ps and
8.1 ps for lane 1 at SS. Lane 1
still has the narrowest window of the four, and its cause (clock arrival at its flops
against its forwarded clock) is not yet found.

Not checked
-----------

The matched lane delays are sized at SS on estimated wires and not resized after
routing. The routed lanes sit early rather than centred (earliest bit 24 to 28 ps ahead
of the forwarded clock at SS). Figures through the register files rest on their typical
view and are estimates.
