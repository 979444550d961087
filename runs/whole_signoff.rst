Whole sign-off of the first routed layout
=========================================

The whole sign-off ran once on the first routed layout and its GDS (``signoff run
signoff/ontinyent_sch.toml -j 4 --out build/signoff/full``, 43 minutes on eight cores).
The layout is the one of the record of the clock tree and first route, before the port
buffers were kept and before the grid changes below.

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   12 of 13 items passed
    FAIL  slack        33 of 36 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  drc          3 of 4 items passed
    SIGNOFF FAIL ontinyent_sch (not signed off): 20 passed; failed: mutants, gatesim,
        structure, crossings, ir, drc, slack, electrical, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Functional setup slack (worst is a lane window)
     - +19.9 ps
     - +24.2 ps
     - +26.3 ps
   * - Functional hold slack
     - +16.5 ps
     - +13.2 ps
     - +7.7 ps
   * - core_clk mean clock arrival
     - 232 ps
     - 175 ps
     - 144 ps

Clock skew at the port registers is 25 ps, port skew 8 ps and the worst clock-pin slew
at TT 39.7 ps. Placed cells are 91,251 at 61.8% utilization, the wire length is
550 mm, the router left no violation and the power at TT is 92.1 mW, of which the
register files take 72.5 mW.

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``ir`` drop/VDD, drop/VSS
     - 8.06% and 6.76%, worst at the payload SRAMs
     - the SRAMs reach the grid only where the core M5 straps (5.4 um pitch) cross their
       M4 stripes, so their current enters through one or two straps
   * - ``drc`` rule/M6.W.2
     - 121 markers at the M8 straps
     - the M5 to M8 via stacks leave M6 pads as tall as the 0.96 um M8 straps, over the
       640 nm limit
   * - ``electrical`` port_buffers
     - ``cfg_rst_n``, ``core_rst_n``
     - the repair after the tree removed their port buffers
   * - ``slack`` output_setup/shift at SS, TT, FF
     - -1.81, -1.67, -1.60 ns
     - in shift mode the reset bypass makes ``core_rst_n`` to ``csr_ack`` a path, and the
       1.1 ns bound on the reset ports also counts the 2.5 ns output delay of ``csr_ack``
   * - ``gatesim``, every test on both netlists
     - seeds 2 and 3 fail
     - ``csr_ack`` pulses in cycle 5 from a random start state, on the synthesized netlist
       as well, so the cause is ahead of the layout
   * - ``structure`` constant_output, unread_input
     - 36 and 34 ports
     - tied report bits and unused register-port bits with no ``[[allow]]`` entry
   * - ``crossings`` unlisted/func
     - 6,424 crossings
     - no ``[[crossing]]`` entries yet
   * - ``mutants`` pending/*
     - row without a failure
     - the pending row for mutants is stale
   * - ``record``
     - no row
     - ``runs/signoff.csv`` has not been recorded yet

Second whole run
----------------

The second whole run (``--record``, 45 minutes) judged the layout built from the next
RTL, with the port buffers kept, the lane buffers taken out and the grid of the record
of the power grid drop (M8 straps of 0.544 um and M5 stripes of each SRAM's own).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Functional setup slack at SS (core_clk paths)
     - +102 ps
     - +55.7 ps
   * - Worst lane window slack at SS (lane 1)
     - +16.5 ps
     - +7.6 ps
   * - Hold slack at SS / FF
     - +21.3 / +7.7 ps
     - +21.1 / +8.1 ps
   * - Static drop, VDD / VSS
     - 8.06% / 6.76%
     - 3.90% / 4.01%
   * - DRC markers outside the stock rules
     - 121
     - 0
   * - Failing groups
     - 9
     - 2 (ir, crossings)

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.8954 % (at most 2.5), 27.3 mV at u_channel1.g_pchan[0].u_pchan.u_queue.u_payload.u_macro (71.404, 117.552)
        fail drop/VSS: 4.0101 % (at most 2.5), 28.1 mV at u_channel1.g_pchan[0].u_pchan.u_queue.u_payload.u_macro (71.404, 116.784)
    FAIL  crossings    6 of 7 items passed
        fail synchroniser/u_csr.state_q: logic ahead of u_csr_port.u_ack_sync.stage_q[0] joins u_csr.state_q[0], u_csr.state_q[1] and can glitch

The shift-mode miss and the gate-level failures went away with the RTL changes to the
register port, and the structure items with the new entries of the sign-off
configuration. The setup slack of core_clk paths is lower on the new netlist, and lane 1
is the narrowest lane window at every corner.

Not checked
-----------

Figures through the register files rest on their typical view and are estimates.
