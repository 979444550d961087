Release 2.0 power
=================

Release 2.0 cuts the power of release 1.2 by clocking each register-file port
only in the cycles that use it and by gating two groups of rarely loaded flops
(the specification, section Release 2.0 power). This record covers the
measurement of release 1.2, the trial layouts that priced each group of gates,
and the figures of the release's layout against release 1.2. Every power figure
is the sign-off's power check at TT on the testbench's ``workload`` run, the
whole run, with the ``[power]`` settings of release 1.2. It rests on the
register files' Liberty views, which charge every clock edge and nothing else,
so the figures are estimates.

Release 1.2 as measured
-----------------------

The whole sign-off run of release 1.2 on commit 0623872
(``build/signoff/eco12_full``, SIGNOFF PASS) gave 92.04 mW. Of that, 72.45 mW is
macro power: 59.65 mW from the twelve register files' views, 4.97 mW each, and
12.80 mW that the check adds from the specification (0.7 mW a payload file,
1.8 mW a descriptor file). Each view charges 1.345 pJ for each edge on each of
its two clock pins, which at 900 MHz is 4.84 mW a file, whether the port is
used or not. The flops draw 12.73 mW (sequential), nearly all of it in their
clock pins, the clock tree's buffers 5.16 mW, and the rest of the logic under
3 mW. The tables under Breakdown give every figure of the check, the power of
each unit and of the clock network from the check's ``power/instances.tsv``,
and the largest flop groups. Synthesis flattens the logic, so only flops, gates,
macros and the layout's own cells keep a unit's path, and the remaining
68,000 logic cells are one row of 1.13 mW.

In the same run the register files' clock pins had an edge in every cycle
(table Register-file clock pins), although the activity of the ``workload`` run
uses a descriptor file in no cycle, a payload write port in about 8% of them and
a payload read port in about 58%. The largest flop groups that are loaded rarely
are the open rows of the bank tables (1,920 flops, 1.63 mW), loaded only by an
``ACT`` to their bank, and the queue entries' row, tag, bank, kind and region
(2,784 flops, 2.23 mW), loaded only at insertion. The bank timers, the age and
conflict matrices and the hit counters are loaded in most cycles while traffic
runs, and were left as they are.

The pim run
~~~~~~~~~~~

The same power check on the ``pim,queue_fill,descriptor_runs`` run of the locked
bench, with ``-D power_run=test=pim,queue_fill,descriptor_runs,seed=1``, gave
88.31 mW for release 1.2 (``build/signoff/power_pim_1_2``, 111,301 ns). The run
was made with a configuration that included the release's own and set the
power run, as the committed configuration now does.

The gates, one group at a time
------------------------------

Three layouts were built from synthesis to GDS with the flow of release 1.0,
each from the 1.2 RTL with a part of the patch, and the power check was run on
each. Each layout took about 80 s and each power check about 13 minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates
     - ``power_mw``
     - Saving of the step
   * - release 1.2
     - 12 (8 pseudo-channels, 4 lanes)
     - 92.04
     -
   * - register-file ports (``build/r20_try_a``)
     - 36
     - 46.36
     - 45.69 mW
   * - and the queue entries' insertion fields (``build/r20_try_b``)
     - 132
     - 44.07
     - 2.29 mW
   * - and the banks' open rows (``build/release_2_0``, the release's patch)
     - 260
     - 42.19
     - 1.88 mW

The trials were built from the first form of the patch, in which the gated
fields were unpacked arrays. The release's patch declares them packed, which
changes neither the cells that synthesis gives (76,535 in both) nor the gates,
and its layout is priced under Release 2.0 against release 1.2 below. Both
groups pay for themselves. An entry gate opens in about one cycle in 150, at
an insertion into its entry, and takes the clock off 29 flops and their load
multiplexers. An open-row gate opens at an ``ACT`` to its bank and takes it off
15. The register-file gates saved 45.7 mW, against the specification's
estimate of 45.3 mW from the ports' use.

What failed on the way
----------------------

* The first layout of release 2.0 left the register files on ungated clocks.
  The clock-tree stage of release 1.0 takes every register-file clock pin off
  its net and hangs it on a buffer of its own, so it cut the new gates out.
  The stage now takes the gate's clock pin off the tree in its place and joins
  the gate where the buffer would stand. The tree of release 1.0 came out byte
  for byte after the change (``make final`` redid only the clock-tree stage and
  its DEF was unchanged).
* The own outline check failed on release 2.0 at 52.3% starting utilization,
  against 54% within a point. The outline is frozen and was sized by the
  netlist of release 1.0, and release 2.0 synthesizes to 8% fewer cells, because
  the gated flops lose their load multiplexers. The check and the floorplan
  check now take the floorplan that sized the outline (``--sizing-def``) and
  print the layout's own figure beside it. Without that option they still fail
  on release 2.0.
* With the gated fields as unpacked arrays, the sign-off's RTL comparison
  stopped with ``these cells are in no Liberty file and no [[macro]]:
  $mem_v2``, and its mutant check could not try survivors for equivalence,
  because each array read as one memory written on twelve or sixteen gated
  clocks. The patch now declares the four arrays packed, and the RTL
  comparison passed (``build/signoff/rtl_2_0_try2``).

Release 2.0 against release 1.2
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 441f3dc, with the testbench patch
of commit 2c573e4 applied, rebuilt releases 1.0 to 1.2 and found them equal to
their fingerprints, built release 2.0 and ran its whole sign-off
(``build/signoff/rel20_full``) and the own checks on its layout. The machine
was shared with proof and simulation runs, and the run took 92 minutes.

::

    PASS  frozen       4 of 4 items passed, 219 s
    PASS  power        4 of 4 items passed, 3038 s
    PASS  slack        36 of 36 items passed, 3045 s
    PASS  gatesim      24 of 24 items passed, 4674 s
    PASS  drc          3 of 3 items passed, 4713 s
    PASS  mutants      2 of 2 items passed, 5440 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=42.24 period_ns=1.1111 setup_slack_ns=0.024897 ...
    SIGNOFF PASS ontinyent_sch_2_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  clock: insertion 282.5 ps (limit 350), skew 70.7 ps (limit 80), clock slew up to 96.9 ps ...
    PASS  lane windows: worst offset 19.5 ps (limit 45), spread 66.0 ps (limit 120), 12 lanes and corners ...
    PASS  SLVT share: 1.79% of 84628 cells (limit 35%) in build/release_2_0/flow/final.v
    own checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - power at TT, ``workload`` run
     - 92.04 mW
     - 42.24 mW
   * - setup, func, SS (a lane output)
     - +29.0 ps
     - +24.9 ps
   * - setup, register to register, SS
     - +29.4 ps
     - +54.1 ps
   * - hold, FF
     - +7.7 ps
     - +8.1 ps
   * - setup, shift, SS
     - +164.7 ps
     - +243.4 ps
   * - core_clk insertion delay, worst corner (own check)
     - 268.8 ps
     - 282.5 ps
   * - core_clk skew (own check)
     - 57.9 ps
     - 70.7 ps
   * - lane window, worst offset / spread
     - 14.9 / 58.9 ps
     - 19.5 / 66.0 ps
   * - SLVT share
     - 1.33%
     - 1.79%
   * - static drop, worse rail
     - 1.53%
     - 0.86%
   * - placed cells / synthesized cells
     - 93,065 / 83,728
     - 84,628 / 76,523
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.0% / 98.8%
     - 99.0% / 98.8%

Three margins shrank by more than a few picoseconds. Setup at SS lost 4.1 ps on
a lane output. The lane stages pick, for each lane, the pair of threshold
voltages for its gate and delay cell with the largest worst margin, in steps of
several picoseconds, and on the new placement the best pair leaves lane 2
slightly off centre (worst offset 19.5 ps against 14.9). Register-to-register
setup gained 24.7 ps, because the gated flops lost their load multiplexers. The
skew grew by 12.8 ps and the insertion delay by 13.7 ps, because 4,704 flops now
sit behind two gates and the tree builder balances gated branches against free
ones only coarsely (the specification, section Release 2.0 power, and review
row P-3). Both stay within their limits, and the gating checks at the gates'
enables keep at least 194 ps of setup at SS on the first layout
(``build/signoff/timing_2_0_try1``).

The gates themselves draw 0.26 mW, and the queues and bank tables lost 3.9 mW in their flops. The
register files now take 27.2 mW, of which 12.8 mW is the specification's fixed
figure. The ``pim`` run on the first layout of release 2.0, before the arrays
were packed, gave 27.35 mW and a drop of 0.87% on the worse rail
(``build/signoff/power_pim_2_0``), against 88.31 mW for release 1.2. That run
has little traffic: each descriptor file's ports are clocked in 0.4% of its
cycles and each payload port in 1 to 4%. On the released layout (DEF sha256
343b1cfd8791) the same check, with the ir check, on commit 3b50fd1 gave
27.39 mW and a drop of 0.78% on the worse rail, VDD (0.776%, VSS 0.774%), in
829 s and 987 s on four CPUs::

    signoff run signoff/ontinyent_sch_2_0.toml --only power,ir \
        -D power_run=test=pim,queue_fill,descriptor_runs,seed=1 -j 4 --out build/signoff/power_pim_2_0_rel
    PASS  power        4 of 4 items passed, 829 s
    PASS  ir           2 of 2 items passed, 987 s
    figures: power_mw=27.394

Of the 27.39 mW, the register files take 15.26 mW, of which 12.8 mW is the
specification's fixed figure, the sequential cells 7.61 mW and the clock
network 3.98 mW (the run's figures).

.. Generated by scripts/power_breakdown.py from build/signoff/eco12_full (1.2), build/signoff/power_2_0_try_a (2.0 layout A), build/signoff/power_2_0_try_b (2.0 layout B), build/signoff/rel20_full (2.0). Do not edit by hand.

Breakdown
~~~~~~~~~

Everything below this heading is generated by ``scripts/power_breakdown.py`` from the sign-off runs' ``report.json`` and ``power/instances.tsv``, in mW at TT on the power run of each. Macro power includes the specification's fixed figure per register file, which ``instances.tsv`` leaves out.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0 layout A
     - 2.0 layout B
     - 2.0
   * - total
     - 92.04
     - 46.36
     - 44.07
     - 42.24
   * - internal
     - 72.59
     - 27.10
     - 25.12
     - 23.61
   * - switching
     - 5.05
     - 4.84
     - 4.53
     - 4.23
   * - leakage
     - 1.60
     - 1.62
     - 1.62
     - 1.61
   * - clock
     - 5.22
     - 4.88
     - 4.74
     - 4.58
   * - sequential
     - 12.73
     - 12.60
     - 10.51
     - 8.86
   * - combinational
     - 1.65
     - 1.68
     - 1.62
     - 1.61
   * - macro
     - 72.45
     - 27.20
     - 27.19
     - 27.19
   * - workload_ns
     - 11746
     - 11746
     - 11746
     - 11746

By unit, from the instances

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.2
     - 2.0 layout A
     - 2.0 layout B
     - 2.0
   * - payload register files
     - 39.78
     - 13.88
     - 13.88
     - 13.88
   * - descriptor register files
     - 19.87
     - 0.52
     - 0.52
     - 0.52
   * - clock tree buffers and lane clock cells
     - 5.16
     - 4.74
     - 4.52
     - 4.32
   * - clock gates
     - 0.05
     - 0.13
     - 0.22
     - 0.26
   * - queues (flops)
     - 4.70
     - 4.70
     - 2.44
     - 2.44
   * - bank tables (flops)
     - 3.81
     - 3.81
     - 3.82
     - 2.19
   * - pickers (flops)
     - 0.56
     - 0.58
     - 0.58
     - 0.56
   * - timing checkers (flops)
     - 0.90
     - 0.90
     - 0.90
     - 0.90
   * - refresh (flops)
     - 0.39
     - 0.39
     - 0.39
     - 0.39
   * - pseudo-channels, other flops
     - 0.23
     - 0.23
     - 0.23
     - 0.23
   * - PIM sequencers (flops)
     - 0.28
     - 0.28
     - 0.28
     - 0.28
   * - lanes (flops)
     - 0.68
     - 0.53
     - 0.68
     - 0.68
   * - intake (flops)
     - 0.53
     - 0.53
     - 0.53
     - 0.53
   * - registers, window, report and resets (flops)
     - 0.66
     - 0.66
     - 0.66
     - 0.66
   * - repair, hold and port buffers
     - 0.52
     - 0.49
     - 0.46
     - 0.44
   * - other logic
     - 1.13
     - 1.20
     - 1.16
     - 1.17
   * - sum of instances
     - 79.24
     - 33.56
     - 31.27
     - 29.44

Flop groups, the 16 largest of 1.2, with their flop count there

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2
     - 2.0 layout A
     - 2.0 layout B
     - 2.0
   * - ``u_channel*.g_pchan[*].u_pchan.u_banks.open_row_q[*][*]`` (1920)
     - 1.629
     - 1.629
     - 1.632
     - 0.000
   * - ``u_channel*.g_pchan[*].u_pchan.u_queue.row_q[*][*]`` (1440)
     - 1.219
     - 1.219
     - 0.064
     - 0.000
   * - ``u_channel*.g_pchan[*].u_pchan.u_banks.pre_count_q[*][*]`` (1024)
     - 0.951
     - 0.950
     - 0.952
     - 0.952
   * - ``u_channel*.g_pchan[*].u_pchan.u_banks.row_count_q[*][*]`` (1024)
     - 0.900
     - 0.899
     - 0.902
     - 0.903
   * - ``u_channel*.g_pchan[*].u_pchan.u_queue.tag_q[*][*]`` (768)
     - 0.659
     - 0.659
     - 0.006
     - 0.000
   * - ``u_channel*.g_pchan[*].u_pchan.u_queue.pair_conflict_q[*][*]`` (528)
     - 0.453
     - 0.453
     - 0.454
     - 0.454
   * - ``u_channel*.g_pchan[*].u_pchan.u_queue.older_q[*][*]`` (528)
     - 0.450
     - 0.450
     - 0.451
     - 0.451
   * - ``u_channel*.g_pchan[*].u_pchan.u_queue.hit_count_q[*][*]`` (512)
     - 0.439
     - 0.439
     - 0.440
     - 0.440
   * - ``u_channel*.u_lane.even_q[*]`` (132)
     - 0.340
     - 0.255
     - 0.342
     - 0.339
   * - ``u_channel*.u_lane.odd_q[*]`` (132)
     - 0.339
     - 0.274
     - 0.339
     - 0.338
   * - ``u_channel*.g_pchan[*].u_pchan.u_queue.bank_q[*][*]`` (384)
     - 0.322
     - 0.323
     - 0.022
     - 0.000
   * - ``u_channel*.g_pchan[*].u_pchan.u_timing.group_count_q[*][*]`` (256)
     - 0.321
     - 0.320
     - 0.321
     - 0.320
   * - ``u_channel*.g_pchan[*].u_pchan.u_timing.faw_count_q[*][*]`` (256)
     - 0.281
     - 0.281
     - 0.281
     - 0.281
   * - ``u_channel*.g_pchan[*].u_pchan.u_queue.left_q[*][*]`` (288)
     - 0.253
     - 0.253
     - 0.254
     - 0.254
   * - ``u_channel*.g_pchan[*].u_pchan.u_refresh.interval_q[*]`` (128)
     - 0.160
     - 0.161
     - 0.161
     - 0.161
   * - ``u_channel*.g_pchan[*].u_pchan.u_refresh.busy_q[*]`` (128)
     - 0.139
     - 0.139
     - 0.139
     - 0.139

Register-file clock pins: rising edges per core_clk cycle, from the power run's activity

.. list-table::
   :header-rows: 1

   * - Register file
     - 1.2 wclk
     - 1.2 rclk
     - 2.0 layout A wclk
     - 2.0 layout A rclk
     - 2.0 layout B wclk
     - 2.0 layout B rclk
     - 2.0 wclk
     - 2.0 rclk
   * - channel 0 payload 0
     - 1.000
     - 1.000
     - 0.075
     - 0.569
     - 0.075
     - 0.569
     - 0.075
     - 0.569
   * - channel 0 payload 1
     - 1.000
     - 1.000
     - 0.073
     - 0.560
     - 0.073
     - 0.560
     - 0.073
     - 0.560
   * - channel 0 descriptor
     - 1.000
     - 1.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - channel 1 payload 0
     - 1.000
     - 1.000
     - 0.073
     - 0.559
     - 0.073
     - 0.559
     - 0.073
     - 0.559
   * - channel 1 payload 1
     - 1.000
     - 1.000
     - 0.073
     - 0.562
     - 0.073
     - 0.562
     - 0.073
     - 0.562
   * - channel 1 descriptor
     - 1.000
     - 1.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - channel 2 payload 0
     - 1.000
     - 1.000
     - 0.073
     - 0.561
     - 0.073
     - 0.561
     - 0.073
     - 0.561
   * - channel 2 payload 1
     - 1.000
     - 1.000
     - 0.075
     - 0.572
     - 0.075
     - 0.572
     - 0.075
     - 0.572
   * - channel 2 descriptor
     - 1.000
     - 1.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - channel 3 payload 0
     - 1.000
     - 1.000
     - 0.090
     - 0.636
     - 0.090
     - 0.636
     - 0.090
     - 0.636
   * - channel 3 payload 1
     - 1.000
     - 1.000
     - 0.092
     - 0.646
     - 0.092
     - 0.646
     - 0.092
     - 0.646
   * - channel 3 descriptor
     - 1.000
     - 1.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
