Own checks, first results
=========================

The own checks cover what the sign-off command does not measure. They were first run on
the placed database (``make own-checks OWN_STAGE=place``, wires estimated from placement,
ideal clock net) and then on the routed layout (``make own-checks``, with the tree built,
the matched lane delays in place and the extracted parasitics of each corner). The whole
set takes about a minute.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Placed
     - Routed
   * - core_clk insertion delay (SS, TT, FF)
     - 350 ps or less
     - 14,353 ps (no tree)
     - 259.3, 194.8, 162.4 ps
   * - core_clk skew (SS, TT, FF)
     - 80 ps or less
     - 7,524 ps (no tree)
     - 45.2, 35.0, 33.4 ps
   * - clock pins over their slew limit, both modes
     - none
     - 79,378
     - none (worst 82.7 ps at SS against 320 ps)
   * - worst lane offset (SS, TT, FF)
     - within +/-45 ps
     - 3,407 ps
     - -27.7, -17.2, -12.0 ps
   * - spread between lanes (SS, TT, FF)
     - 120 ps or less
     - 3,658 ps
     - 52.7, 38.6, 29.9 ps
   * - SLVT share
     - 35% or less
     - 2.78% of 89,493 cells
     - 2.97% of 91,251 cells
   * - outline and starting utilization
     - 1.5 to 1, long side south, 54%
     - 1.5000, 54.2%
     - 1.5000, 54.2%
   * - scan shift, 16 chains
     - every chain flushes
     - pass (15 x 877 or 878, and 69)
     - pass
   * - four-state reset run, RTL and netlist
     - no control output unknown
     - pass
     - pass

The placed figures fail as expected, because core_clk is still one unbuffered net
there. On the routed layout the lanes sit early rather than centred: every lane's
earliest bit is 24 to 28 ps ahead of its forwarded clock at SS, while the latest is at
most 24 ps after it (lane 2). The matched delays are sized at SS on estimated wires,
so this margin of 17 ps at SS is the one to watch.

The clock and lane script uses only OpenSTA commands. Run in the open timer on the routed
layout at SS, it gave the same insertion delay (259.26 ps) and skew to 0.03 ps, and every
lane offset to within 1.7 ps of the figures above, in about four minutes against five
seconds.

The lane window report (``build/own/lane_windows/lane_windows.txt`` and ``.csv``) lists
every lane at every corner and every bit. The six column bits of each lane that are tied
low are listed as tied and not timed.

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - clock
     - placed database, no tree
     - FAIL, insertion 14,353 ps and 79,378 clock pins over 320 ps
   * - clock slew
     - copy of ``func.sdc`` with ``set_max_transition -clock_path 50`` on core_clk
       (``OWN_SDC_DIR``), on the repaired tree
     - FAIL, 92.9 ps at a leaf buffer input against 50 ps, 372 clock pins over at SS
   * - clock and lanes, parasitics
     - SPEF cut after 40,000 nets (``OWN_SPEF``)
     - FAIL, the cfg_clk tree drivers and the lane drivers are named as not annotated
   * - lanes
     - tree before the matched delays (4_1_cts, estimated wires)
     - FAIL, lane 2 at +54.4 ps at SS
   * - SLVT share
     - netlist copy with every RVT cell renamed to SLVT
     - FAIL, 92.26%
   * - outline
     - placed DEF copy with the die turned on its side
     - FAIL, ratio 0.6667 and the long side not south
   * - scan shift
     - netlist copy with the SI pin of flop 400 of chain 3 tied low
     - FAIL, chain 3 gave 136 wrong bits of 256
   * - four-state reset
     - both resets released after 0.1 ns (``OWN_SIM_ARGS="+core_reset_ns=0.1 +cfg_reset_ns=0.1"``)
     - FAIL on the RTL and the netlist, ``noc_req_ready``, ``dp_col_valid``, the lane
       opcodes and ``csr_ack`` unknown, and ready never rose

Not checked
-----------

The SDC sets no clock-path slew limit yet, so clock pins are held to the library's
320 ps. The sign-off command's own limit on clock-pin slew at TT is tighter (60 ps on
this kit), and the routed tree reaches 78.3 ps at TT, which that check will report.

The clock and lane figures use the typical view of the register files at every corner.
The spread between lanes takes no credit for the shared part of the tree, so it is
pessimistic. The scan run shifts only, with no capture cycle, because the sign-off set
has no capture mode. The four-state run covers idle ports, one request to each
pseudo-channel, register reads and each reset once. It does not drive unknown values
on the inputs.
