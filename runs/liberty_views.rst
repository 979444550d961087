Liberty views against the sign-off timer
========================================

The review of release 1.0 found two faults in the timing models of the hand-off
views. The minimum period of core_clk at SS was 1,111.10 ps, the constraint's
own period, and the layout tool's timer read the north and east output paths
about 25 ps worse than the sign-off command's timer. We traced both on the
release 1.0 layout (final DEF ``8f5ffc0f41b0``). The views of the release run
(``build/views``) are the "before" figures. The "after" figures come from
``make views VIEWS_DIR=build/views_review`` with the changes below, on the same
layout. Sign-off figures come from the sixth whole sign-off run, which judged
that layout. Its folder was read at ``/var/cache/ontinyent-so6/signoff/full``,
because the ``build/signoff/full6`` link in this checkout points to a folder
that no longer exists.

Minimum period
--------------

The model writer has no option for the minimum period, and what it writes is
not the period less any slack of the session. We wrote the SS model again
under altered constraints, about ten seconds a try.

.. list-table::
   :header-rows: 1

   * - Constraints changed
     - core_clk minimum period written
   * - none (period 1,111.1 ps)
     - 1,111.096 ps
   * - period 1,200, 1,300 or 1,400 ps
     - the period less about 0.005 ps
   * - period 1,450, 1,500, 1,600 or 2,000 ps
     - 1,408.15 ps
   * - period 1,600 ps, no clock uncertainty
     - 1,373.15 ps
   * - period 1,600 ps, no derates
     - 1,336.65 ps
   * - period 1,600 ps, without the port delays, the lanes and their clocks,
       the crossing bounds, the reset bounds, cfg_clk, the case analysis or the
       register files' derates, or with clock groups
     - 1,408.15 ps

So the writer holds a limit of its own, 1,408.15 ps at SS. It moves one for one
with the clock uncertainty, moves with the derates, and did not move with
anything else that we tried.
Its search stops at the constraint's period when that limit lies above it, which
gives 1,111.096 ps. At TT and FF the limit lies below the period and was written
as it is. We could not tie it to any path. The session's own worst register to
register slack at SS is +35.0 ps (``pre_grant_q[2]`` to ``pre_grant_q[0]`` of
a picker), so 1,076.07 ps would be the block's figure.

The fix is in ``flow/views.tcl``, which now writes each clock's period and worst
register to register setup slack (the register files count as registers) to
``<corner>_periods.txt`` after the model. ``scripts/timing_model.py`` then sets
each ``minimum_period`` of the written model to the period less that slack. It
fails, and the make rule removes the model, when a clock has no figure, when a
figure has no ``minimum_period`` group, when the constraints give no global
derate (see Port arcs) or when the model was finished already.
Each was seen to fail: a model whose ``minimum_period`` groups were renamed, an
empty figures file, constraints without the early net derate (also through
``make``, which left no model behind) and a second run on a finished model.

.. list-table::
   :header-rows: 1

   * - Minimum period
     - Release views
     - Views now
     - Sign-off timer, same query
   * - core_clk, SS
     - 1,111.10 ps
     - 1,076.07 ps
     - 1,058.59 ps
   * - core_clk, TT
     - 921.67 ps
     - 760.60 ps
     - 751.11 ps
   * - core_clk, FF
     - 662.07 ps
     - 600.83 ps
     - 595.26 ps
   * - cfg_clk, SS / TT / FF
     - 718.08 / 530.83 / 427.59 ps
     - 717.91 / 530.80 / 427.51 ps
     - 713.86 / 528.30 / 425.74 ps

The last column is the same query in OpenROAD on the run's own layout,
parasitics, Liberty and effective SDC. The views stay 2 to 18 ps above it. The
layout's extraction, which the views read, holds 96.8 pF of wire capacitance
against 87.9 pF in the run's own extraction (median net 14% more). With the
run's SS parasitics in the views' session the worst slack rose from +35.0 to
+48.6 ps. Most of the remaining 5.8 ps on that path is one OA331x1 cell, 81.2 ps
in the layout tool's timer and 75.7 ps in OpenROAD.

The 25 ps on the north and east outputs
---------------------------------------

On ``noc_req_ready`` at SS the layout tool's session put the slack at +146.6 ps
and the sign-off timer at +175.8 ps (``dp_col_tag[20]``: +223.1 against
+256.4 ps). The data arrival differs by 17.0 ps, and nearly all of it is the BUFx2
that the views' SDC takes off the clock input (9.6 ps in the cell and 7.1 ps in
the root buffer, which sees a 24 ps edge instead of an ideal one). With the
sign-off run's parasitics the arrival was 420.5 ps against 420.2, so the
parasitics do not enter here. The other 46.1 ps are the required time, which
counts from the reference pin that the constraints take at the mean clock
arrival::

    layout tool, views' SDC               sign-off timer, effective SDC
    1319.7698 ^ .../capped_q[5]/CLK       1.3729 ^ .../open_row_q[10][14]/CLK
     -35.0000   clock uncertainty         -0.0350   clock uncertainty
      7.0827    clock reconvergence        0.0000   clock reconvergence
   -725.0000    output external delay     -0.7250   output external delay
    566.8525    data required time         0.6129   data required time

Without the driver the register nearest the mean is another one, and the layout
tool takes its early, derated arrival (208.7 ps) with reconvergence credit,
where the sign-off timer takes the late arrival of its pin (261.8 ps). None of
this reaches the Liberty model, whose arcs count from the clock pin and carry no
port budget. Removing the driver was right. The paths to compare were the
model's arcs.

Port arcs
---------

``make views-ports`` times the run's layout and the model in the same way, in
OpenROAD. The model sits in a harness whose ports are the block's, under the
run's effective SDC with every port delay at 0 from the clock's source and
without reference pins, so the BUFx2 drivers, the 10 fF loads and the clocks
are the run's. The model's harness leaves the derates out, since the model must
carry them. Outputs are compared by their late and early arrival, inputs by the
setup and hold time that they need at the driver's input. Differences are model
less sign-off, over every port of an interface. The target ran with
``VIEWS_DIR=build/views_review`` and the run's folder as ``VIEWS_PORTS_RUN``, about
four minutes a corner. The release views were timed in the same harness by
running ``scripts/port_timing.tcl`` on them by hand. The comparison stops when
the views' fingerprint of the final DEF is not the one that the run read, and
was seen to stop on a fingerprint altered by hand.

Three causes showed.

* The writer leaves the constraints' derates out of every delay arc, and the
  clock tree paths too, while its checks carry them. On ``noc_req_ready`` at SS
  the session gave 420.2 ps derated and 400.2 ps without derates, and the late
  arc reads 400.3 ps. The release model was therefore 5% early on late outputs
  and 5% late on early ones. ``scripts/timing_model.py`` now scales the delay
  tables by 1.05 in the late groups and 0.95 in the early groups, taken from the
  constraints. It fails if they give no global cell and net derate, or
  different ones for cells and nets.
* The layout's extraction. With the run's SS parasitics read into the views'
  session, every interface agreed within 3.7 ps, the scan inputs within 6.4 ps.
* Twelve bits of ``dp_col_tag`` (16, 33, 48, 49, 66, 80, 82, 97, 98, 112, 113
  and 114) are driven by a BUFx2 from the net of their pseudo-channel's
  ``dp_col_valid`` pin. The writer times each with that valid pin at its largest
  load (92 fF) in the late group and unloaded in the early group, and marks the
  pair with ``same_signal``. No setting that we tried moved this.

The library releases were checked too. At FF the views also read
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, which the sign-off run does not, but
its tables are the same as those of the ``211120`` release, and the figures did
not change without it. Clock latency and propagation, the loads and the input
slews are the same in both timers once the driver is in place.

The four tables give setup-side figures at SS and hold-side ones at FF. TT lies
between them. Figures are in ps.

.. list-table:: North (noc)
   :header-rows: 1

   * - Check
     - Sign-off
     - Release views
     - Difference
     - Views now
     - Difference
     - Cause
   * - Late output, SS
     - 437.2
     - 416.5
     - -20.7
     - 436.9
     - -0.3
     - derates left out
   * - Early output, FF
     - 204.5
     - 214.1
     - +9.6
     - 203.6
     - -0.9
     - derates left out
   * - Setup, SS (49 inputs)
     - 48.5
     - 51.2
     - -1.3 to +4.0
     - 51.2
     - -1.3 to +4.0
     - extraction
   * - Hold, FF (49 inputs)
     - 112.8
     - 111.4
     - -3.3 to -0.6
     - 111.4
     - -3.3 to -0.6
     - extraction

.. list-table:: East (dp)
   :header-rows: 1

   * - Check
     - Sign-off
     - Release views
     - Difference
     - Views now
     - Difference
     - Cause
   * - Late output, SS (112 bits)
     - 581.5
     - 557.5
     - -32.4 to -18.3
     - 584.9
     - -8.2 to +6.9
     - derates left out, extraction
   * - Early output, FF (112 bits)
     - 199.0
     - 207.6
     - +7.5 to +15.9
     - 197.4
     - -4.3 to +1.8
     - derates left out, extraction
   * - Late output, SS (12 copied tag bits)
     - 562.9
     - 857.9
     - +292.1 to +371.5
     - 900.3
     - +333.5 to +415.2
     - valid pin taken at 92 fF
   * - Early output, FF (12 copied tag bits)
     - 231.8
     - 231.5
     - -14.7 to +6.2
     - 220.1
     - -25.9 to -5.6
     - valid pin taken unloaded
   * - Setup, SS (8 inputs)
     - 57.7
     - 66.3
     - -1.9 to +10.2
     - 66.3
     - -1.9 to +10.2
     - extraction
   * - Hold, FF (8 inputs)
     - 111.7
     - 109.9
     - -7.6 to -0.2
     - 109.9
     - -7.6 to -0.2
     - extraction

.. list-table:: West (csr)
   :header-rows: 1

   * - Check
     - Sign-off
     - Release views
     - Difference
     - Views now
     - Difference
     - Cause
   * - Late output, SS
     - 411.2
     - 399.5
     - -16.9 to -7.7
     - 418.5
     - -1.4 to +11.2
     - derates left out, extraction
   * - Early output, FF
     - 127.5
     - 135.9
     - +7.2 to +13.9
     - 129.5
     - +0.1 to +5.4
     - derates left out, extraction
   * - Setup, SS
     - 164.7
     - 168.1
     - -1.0 to +3.4
     - 168.1
     - -1.0 to +3.4
     - extraction
   * - Hold, FF
     - 26.3
     - 25.4
     - -1.4 to +0.3
     - 25.4
     - -1.4 to +0.3
     - extraction

.. list-table:: South (lanes)
   :header-rows: 1

   * - Check
     - Sign-off
     - Release views
     - Difference
     - Views now
     - Difference
     - Cause
   * - Late output, SS (264 bits)
     - 334.4
     - 316.9
     - -17.7 to -16.1
     - 332.3
     - -2.6 to -1.6
     - derates left out
   * - Early output, FF (264 bits)
     - 160.6
     - 167.5
     - +6.9 to +7.6
     - 159.3
     - -1.6 to -1.2
     - derates left out
   * - Window setup slack, SS (``lane1_cmd[71]``)
     - +29.0
     - +23.2
     - -5.8
     - -6.6
     - -35.6
     - no shared-path credit in the model
   * - Window hold slack, FF (``lane2_cmd[37]``)
     - +37.6
     - +34.7
     - -2.9
     - +17.8
     - -19.8
     - no shared-path credit in the model

Over SS, TT and FF the views now agree with the sign-off run within -13.0 to
+12.5 ps on every port of the four interfaces and on the scan ports, the twelve
copied tag bits aside. The largest differences are hold times 13.0 ps short at
``dp_col_stall[1]`` and 11.3 ps short at ``scan_in[1]`` at SS (7.6 and 8.7 ps at
FF), and ``csr_rdata[9]`` 12.5 ps late at SS. The lane window shows what the
integration notes already say. The model cannot give the lanes the credit for
their shared clock path, and with its derates in place a chip timer finds the
window 36 ps short at SS. Before the fix the missing derates hid that by chance.

Release 1.1
-----------

The views of release 1.1 come from the ECO's final database with the same
rules (``make``). Their minimum period is the period less the worst register to
register setup slack of each session, which the ECO's read multiplexer now sets
at SS (``read_data_q[1]``, +20.2 ps in the layout tool's own extraction):

.. list-table::
   :header-rows: 1

   * - core_clk
     - Release 1.0 views
     - Release 1.1 views
   * - SS
     - 1,076.07 ps
     - 1,090.90 ps
   * - TT
     - 760.60 ps
     - 760.71 ps
   * - FF
     - 600.83 ps
     - 600.90 ps

``make views-ports VIEWS_PORTS_RUN=build/signoff/eco_record`` compared the
release 1.1 models with the ECO configuration's whole run on the same layout
(final DEF ``44fb5eecf30b``). The script now takes the run's own DEF as the
one whose GDS the run read, because an ECO run also reads the layout that it
started from. It was seen to fail on the release 1.0 views against that run
(``the views come from DEF 8f5ffc0f41b0, the run read 44fb5eecf30b``). Model
less sign-off, worst over SS, TT and FF, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Late output
     - Early output
     - Setup / hold
   * - noc
     - -0.9 to -0.7
     - -1.1 to -0.5
     - -2.1 to +4.2 / -5.0 to +0.2
   * - dp, all 124 outputs
     - -8.3 to +415.1 (the copied tag bits)
     - -51.4 (a copied tag bit) to +6.2
     - -1.8 to +11.1 / -13.8 to +1.2
   * - csr
     - -1.2 to +11.3
     - +0.2 to +12.5
     - -1.5 to +3.3 / -3.2 to +0.5
   * - lanes
     - -2.8 to -1.4
     - -2.0 to -1.2
     -

Outside the dp outputs, every interface stays within the tolerance given for
release 1.0's models. The dp rows were not split by bit for release 1.1, so the
range of the outputs without the twelve tag bits was not read off separately.

What was not done
-----------------

The reset inputs were left out of the comparison. The constraints bound them by
``set_max_delay`` with clock latency ignored, and the model turns that into
setup arcs, so the two figures differ by 36 to 61 ps by construction. The
twelve copied tag bits remain as the writer gives them. The clock tree path arcs
were left without derates, as before. Neither the clocks' pulse widths nor the
model's early and late pin capacitances were compared. The sign-off run itself
was not run again. Its layout, parasitics, Liberty, effective SDC and report
were read. For release 1.0 the views were built into a trial folder, and the
release 1.0 views are rebuilt with ``make views RELEASE=1.0``.
