Closure at the cause
====================

The fourth whole sign-off passed on a layout that leaned on three things: an
outline that the floorplan recomputed from every netlist, two descriptor SRAMs
moved by name in the clock-tree stage, and lane delays sized once on placement
estimates. This record covers the changes that remove them, from commit 2a266a2
to 712bc95, and what the layout gave before and after. The fifth whole sign-off
(``runs/whole_signoff_5.rst``) judged the layout of 99bc19b and failed only on
the scan stitch, which 712bc95 mends. The figures below are those of the layout
of 712bc95, which the release run judged (``runs/release_1_0.rst``).

Frozen outline
--------------

The floorplan settings now give the die (0, 0, 190.35, 126.90) and the core
(1.08, 1.08, 189.27, 125.82) as figures, and the floorplan no longer sizes them
from the netlist's cell area. The figures are those that the sizing gave at the
RTL freeze, so the rebuilt floorplan kept every row. The floorplan check holds
the placed layout's die and rows to them exactly, and it failed as it should on
a settings copy with a die 0.27 um taller. The sign-off limits now also hold the
die area to 24,150 to 24,160 um2.

Descriptor SRAMs placed once
----------------------------

The floorplan reads the M3 and M5 track grids and the pin column of each
descriptor SRAM, and moves the SRAM by the least step that puts the next M3 and
M5 tracks at the offsets of the pairs that route clean and keeps it on the site
grid. That is 108 nm west for channels 0 and 1 and nothing for channels 2 and 3,
the same places as in the try of ``runs/descriptor_offset_try.rst``. The
clock-tree stage moves no macro any more. The router left no violation at the
new places.

We rebuilt the try's layout (commit 655474b, which holds this placement and the
old lane and repair stages) and read its worst paths. It gave the try's figures
again, +3.4 ps of setup and +1.9 ps of hold after the routed ECO, and both were
lane 2 against its forwarded clock. The register paths of core_clk had +77 ps
of setup and +17 ps of hold. So the lost margin was a lane window that moved
with the placement, as two causes showed.

* The tree builder clusters sinks by place. In the try, 13 of lane 2's flops
  and 10 of lane 0's hung on another branch than their forwarded clock's gate,
  so OCV counted on both branches below the common point. A first build of this
  session, with the SRAMs 36 nm east instead, split lane 3 the same way, and the
  pessimism credit on its worst path fell from 31.0 ps to 11.8 ps.
* Hold repair on the scan chain buffered a lane flop's output net at its driver,
  ahead of the lane inverter too. Twelve lane 2 bits in the try and eleven lane
  3 bits in that first build left 13 ps late at SS so.

The lane stage now moves each lane's 72 flops and its gate onto one leaf buffer
of its own, driven from the branch that clocks most of them, and puts each lane
flop's scan branch behind a buffer of its own, with the flop's output net kept.
Every lane then has about 60 ps of window left at SS after placement (the sum
of its setup and hold slack against the window), against 43 to 48 ps in the
fourth run's layout.

The SRAM move also exposed a path that no repair had seen. In scan mode the
reset synchronizers pass their pin straight through, and that path to every
synchronously reset flop must meet the 1.1 ns reset bound in shift mode. The
functional repair holds scan_mode at 0, and the path had been left to chance:
+44.5 ps in the fourth run, -98 ps (91 endpoints) in the first build of this
session, through an INVx1 that repair had left behind the bypass gate. Repair
and the routed ECO now lift scan_mode's case analysis for setup repair.

Lane windows on the routed layout
---------------------------------

After the routed ECO, a new stage (``flow/lane_measure.tcl`` and
``flow/lane_eco.tcl``) times each lane at SS, TT and FF, one corner a session on
the extracted wires, for each of the nine pairs of threshold voltage of its gate
and its delay cell. It keeps the pair with the largest worst margin over the
three corners, and changes only masters of one footprint, so no wire moves. Its
record (``6_2_lanes.rpt``), as setup and hold slack against the window:

::

    lane before       after        setup/hold ps at SS, TT, FF before -> after
    0    L/L          SL/L         SS 34.6/26.8 -> 29.9/32.4, TT 34.3/33.9 -> 31.4/37.4, FF 33.0/37.7 -> 31.4/39.6
    1    L/L          SL/L         SS 33.7/27.1 -> 29.1/32.7, TT 34.0/33.9 -> 31.1/37.4, FF 33.4/37.4 -> 31.8/39.3
    2    L/L          SL/L         SS 35.2/25.6 -> 30.5/31.1, TT 35.2/32.2 -> 32.3/35.7, FF 34.2/35.8 -> 32.6/37.7
    3    L/L          SL/L         SS 36.3/26.6 -> 31.6/32.3, TT 35.9/33.7 -> 33.0/37.2, FF 34.9/37.5 -> 33.2/39.4

Every lane took an SLVT gate. The lane window check of the own checks, on the
final layout, against the fourth run's:

.. list-table::
   :header-rows: 1

   * - Lane
     - Fourth run, offsets at SS / TT / FF (ps)
     - Now, offsets at SS / TT / FF (ps)
   * - 0
     - -26.9..+12.9 / -16.5..+11.0 / -11.0..+10.8
     - -11.6..+14.1 / -6.7..+12.6 / -4.4..+12.6
   * - 1
     - -21.7..+19.7 / -12.8..+16.1 / -8.5..+14.7
     - -11.3..+14.9 / -6.6..+12.8 / -4.7..+12.2
   * - 2
     - -30.8..+14.0 / -19.9..+10.7 / -14.1..+9.7
     - -12.8..+13.5 / -8.3..+11.7 / -6.3..+11.4
   * - 3
     - -27.0..+14.2 / -17.1..+11.6 / -12.1..+10.9
     - -11.7..+12.4 / -6.8..+11.0 / -4.6..+10.8
   * - worst offset
     - 30.8
     - 14.9
   * - spread between lanes, SS / TT / FF
     - 74.9 / 61.7 / 54.8
     - 57.2 / 40.9 / 31.4

The windows are now centred within 2 ps at SS and sit a few ps late at FF,
because the data arm scales less than the clock arm across the corners.

Other figures
-------------

From the sixth whole sign-off, which judged the layout of 712bc95
(``runs/whole_signoff_6.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Sixth run
   * - Functional setup slack, SS / TT / FF
     - +24.8 / +28.1 / +29.4 ps
     - +29.0 / +31.1 / +31.3 ps
   * - Hold slack, FF
     - +7.1 ps
     - +8.0 ps
   * - Shift setup slack, SS
     - +44.5 ps
     - +200.3 ps
   * - core_clk insertion delay, worst corner (own check)
     - 260.6 ps
     - 268.2 ps
   * - core_clk skew, worst corner (own check)
     - 46.4 ps
     - 58.0 ps
   * - Placed cells
     - 91,426
     - 92,319

Builds of the same commit in different folders, the clean checkouts among
them, gave a byte-identical final DEF and netlist every time we compared them
(99bc19b three times, 712bc95 twice).
