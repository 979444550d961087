Descriptor SRAMs on the track grid in the floorplan
===================================================

The clock-tree stage moves the descriptor SRAMs of channels 0 and 1 by -12 nm and
+36 nm, off the site grid, so that their pin columns meet the M3 and M5 tracks at
the offset of the pairs that route clean. The move belongs in the floorplan, so
this try placed every descriptor SRAM there, at the nearest x on a 0.432 um step
(the least common multiple of the site and the two track pitches) with the
offsets of the clean pairs: 0 for the mirrored SRAMs and 0.378 um for the others.
Channels 0 and 1 moved 108 nm west, and the payload SRAMs stayed where they were.
It ran in a scratch build, through the whole flow to the GDS, with everything
else as in the fourth sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Fourth run's layout
     - Descriptor SRAMs on the track grid
   * - Router violations
     - 0
     - 0
   * - Setup slack, SS
     - +24.3 ps
     - +3.4 ps
   * - Hold slack, FF
     - +7.0 ps
     - +1.9 ps
   * - core_clk skew, rise
     - 70.2 ps
     - 62.0 ps

The SRAMs routed clean at the new offsets and the floorplan check passed. But
the small move changed global placement, and the layout lost 21 ps of setup
margin and 5 ps of hold margin. The worst paths were not examined. We kept the
signed-off layout, and the move stays in the clock-tree stage. No sign-off run
judged this layout.

A later rebuild of this placement read its worst paths. Both were lane 2
against its forwarded clock, and the cause was the clock tree's split of the
lane and a hold buffer ahead of the lane inverters (``runs/closure.rst``).
