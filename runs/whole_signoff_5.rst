Fifth whole sign-off
====================

This run judged the layout of the closure changes (``runs/closure.rst``): the
frozen outline, the descriptor SRAMs placed in the floorplan, one clock leaf per
lane, the scan-mode reset bypass under setup repair and the lane ECO. It ran
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 99bc19b beside
the project's lock, so the lock comparison ran, with an empty build folder. It
took 50 minutes on eight cores (``-j 4`` for the sign-off command).

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  crossings    6 of 7 items passed, 692 s
            fail synchroniser/u_csr.acknowledge_q: u_csr.acknowledge_q to u_csr_port.u_ack_sync.stage_q[0]:
            stage 1 of 2 (u_csr_port.u_ack_sync.stage_q[0]) must feed one flip-flop of its own clock and
            nothing else, and feeds scan_out[15], u_csr_port.u_ack_sync.stage_q[1]
    PASS  slack        36 of 36 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 2429 s
    PASS  mutants      2 of 2 items passed, 2814 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL ontinyent_sch (not signed off): 27 passed; failed: crossings; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    own checks passed

Every other check passed, the die-area goal among them. The one failure was the
scan stitch's. Chain 15 ended on the first stage of the acknowledge
synchronizer, so that stage drove ``scan_out[15]`` as well as its second stage.
The stitch moves a synchronizer's first stage back from a chain's end, but it
found first stages only behind buffers and inverters, and the synchronizer's
stages have a synchronous reset, which puts a gate between the two clocks'
flops. The serpentine order had ended chain 15 elsewhere in every earlier
layout. The stitch now searches four cells back from each D pin and keeps all 65
flops that take data from the other clock off the chains' ends (commit 712bc95).
Only the order of chain 15 changed, and the placement with it. The next run
judges that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - Functional setup slack at SS / TT / FF
     - +24.8 / +28.1 / +29.4 ps
     - +28.8 / +30.7 / +31.2 ps
   * - Hold slack, worst (FF)
     - +7.1 ps
     - +7.5 ps
   * - Shift setup slack at SS
     - +44.5 ps
     - +285.9 ps
   * - Static drop, worst rail
     - 1.53%
     - 1.53% (10.7 mV)
   * - Placed cells
     - 91,426
     - 91,311
   * - Wire length
     - 562,876 um
     - 561,153 um
   * - Power at TT on the workload
     - 92.0 mW
     - 92.0 mW
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Worst lane offset, spread at SS (own checks)
     - 30.8 / 74.9 ps
     - 15.4 / 51.6 ps
