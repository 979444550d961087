Power grid: drop at the SRAMs and the M6 width rule
===================================================

The whole sign-off of the first routed layout failed the grid in two places: a static
drop of 8.06% on VDD and 6.76% on VSS against the specification's 2.5%, and 121 DRC
markers of rule M6.W.2 (M6 at most 640 nm tall). Each grid was tried on a full rebuild
from the floorplan in a scratch build, judged by ``--only grid,ir,drc`` (and routing,
LVS, electrical and timing on the first try), about 15 minutes a try.

Cause
-----

The M6.W.2 markers all sit on the M8 straps. The M5 to M8 via stacks leave M6 pads as
tall as the 0.96 um M8 strap, so the straps are now 0.544 um wide. The M8 straps carry
little of the drop, and no marker was left.

The drop map of the first run is flat at 1 to 2 mV over the logic and rises only in the
macro row: 56 mV at the centre of the west payload SRAM, 10 mV around it and up to
22 mV in the rows just below the payload SRAMs. The SRAMs reach the grid only where the
core M5 straps (5.4 um pitch) cross their M4 stripes, which is once or twice for a
6.08 um payload SRAM. Note that the analysis gives each payload SRAM 4.84 mW from its
Liberty view plus the 0.7 mW of the configuration, so 5.7 mW, and feeds it in at the
SRAM's centre.

Fix and results
---------------

Each SRAM now gets M5 stripes of its own in its macro grid, joined to its M4 stripes and
to the M8 straps above. They start 0.3 um inside the SRAM's west edge and end short of
its pin edge.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - M6.W.2
     - Router violations
   * - Core straps only, M8 0.96 um
     - 8.06%
     - 6.76%
     - 121
     - 0
   * - SRAM stripes 0.12 um at 1.08 um, M8 0.544 um
     - 4.57%
     - 4.71%
     - 0
     - 0
   * - SRAM stripes 0.216 um at 0.72 um
     - not run
     - not run
     - not run
     - 65
   * - SRAM stripes 0.12 um at 0.54 um (kept)
     - 3.90%
     - 4.01%
     - 0
     - 0

The wide stripes reach the pin edge of the channel 0 descriptor SRAM, where the router
left 65 spacing violations on M4, so they were dropped. The kept grid halves the drop,
but the worst node is still the centre of a payload SRAM:

::

    fail drop/VDD: 3.8961 % (at most 2.5), 27.3 mV at u_channel1.g_pchan[0].u_pchan.u_queue.u_payload.u_macro (71.404, 117.552)

M9 pitch
--------

The kept grid still missed the limit. To find where the drop arises, the grid was
rebuilt on the floorplan database and analysed with only the twelve SRAMs' power as
the third run counted it (5.67 mW per payload SRAM, 6.77 mW per descriptor SRAM), in a
scratch script that set the same layer resistances and fed each rail over its M9 pins
as the sign-off analysis does. It read 27.2 mV and 28.0 mV, the same as the whole run,
so the logic adds nothing to the worst point.

The drop follows the distance from each payload SRAM to the nearest M9 pin, not the
SRAM's own stripes. The channel 3 SRAM under an M9 pair read 11.0 mV, and the channel 1
SRAM 8 um from the nearest pair read 27.2 mV. Its current leaves through the 0.544 um
M8 straps across it, at about 0.74 ohm/um. Denser M9 pins shorten that path.

.. list-table::
   :header-rows: 1

   * - M9 pair pitch
     - VDD drop, SRAMs only
     - VSS drop, SRAMs only
   * - 17.28 um (third run)
     - 27.2 mV
     - 28.0 mV
   * - 8.64 um
     - 14.6 mV
     - 14.9 mV
   * - 5.76 um (kept)
     - 10.6 mV
     - 10.7 mV

A try with a second set of M8 straps over each SRAM, in its macro grid, left the
descriptor SRAM of channel 1 unjoined to the grid and was not pursued.

The layout rebuilt with the 5.76 um pitch passed the sign-off drop check
(``signoff run --only ir``):

::

    note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 32 pin shapes on M9
    VDD: Worstcase IR drop: 1.06e-02 V, Percentage drop  : 1.51 %
    VSS: Worstcase IR drop: 1.07e-02 V, Percentage drop  : 1.53 %

Not checked
-----------

Whether the analysis should count the register files' Liberty power on top of the
specification's 0.7 and 1.8 mW was left as it is: the grid now meets the limit with
both counted.
