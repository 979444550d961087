Trial synthesis and floorplan size
==================================

The first synthesis of the whole RTL ran at the slow corner (SS, 0.63 V, 100 C) with
LVT, RVT and SLVT cells, every register kept under its RTL name, and DFFHQx4 barred so
that every flop maps to DFFHQN and can later be swapped for its scan twin.

Result
------

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT share
   * - 16
     - 99,370
     - 15,387
     - 12,909
     - 5.1%
   * - 12
     - 83,067
     - 13,235
     - 10,779
     - 3.5%

Cell counts include the 12 register files, and the area is the cells' LEF area without
them. Placement adds scan flops, tap cells and repair buffers, about 8% more cells, so
depth 16 placed 106,715 cells and depth 12 placed 89,493. The plan's budget is about
50,000 placed cells, and even the smallest depth the plan accepts is 1.8 times that.
QUEUE_DEPTH is therefore set to 12, the depth nearest the budget, and the rest has to
come out of the RTL.

A second run kept the units as modules, which shows where the cells are (depth 12, all
instances together):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``sch_queue`` (8)
     - 33,512
     - 5,512
   * - ``sch_bank_table`` (8)
     - 25,954
     - 4,360
   * - ``sch_picker`` (8)
     - 10,777
     - 488
   * - ``sch_timing_check`` (8)
     - 4,797
     - 784
   * - ``sch_refresh`` (8)
     - 2,127
     - 344
   * - ``sch_intake``
     - 1,579
     - 436
   * - ``sch_pim_seq`` (4)
     - 1,332
     - 256
   * - ``sch_csr``, ``sch_csr_port``
     - 1,437
     - 339
   * - ``sch_pim_window``, ``sch_lane`` (4), ``sch_report``, top
     - 4,153
     - 716

The queues and the bank tables hold 70% of the cells. A bank table costs about 3,200
cells for 16 banks, so its per-bank timers and row compare are the first place to look,
followed by the queue's entry compares.

Floorplan size
--------------

The core is sized for 54% starting utilization, counting synthesized cells and macros.
For depth 12 that is (10,779 + 1,941) / 0.54 = 23,556 um2. The die is 1.5 times as wide
as it is high and the core sits 1.08 um inside it, so the height solves
(1.5 h - 2.16)(h - 2.16) = 23,556, giving h = 127.1 um. Rounded to an even number of
rows (462 rows of 0.27 um), the die is 190.35 x 126.90 um and the core 188.19 x
124.74 um, which is 23,475 um2 and 54.2%. The floorplan script repeats this sum on
every run, so the outline follows the netlist until the outline is frozen.

The macro row takes 16.8 um (payload) and 33.6 um (descriptor) of the 124.7 um core
height. Each payload pair needs 2 x 6.08 um plus a 6.48 um pin channel, and each
descriptor pair 2 x 8.36 um plus 7.56 um, which fits a 47 um channel column with room
on both sides. A pin channel carries about 58 register-file inputs from each side, and
at five hold buffers an input (about 0.07 um2 each) those need some 40 um2 over the
16.8 um macro height. That is nearly half of the rows left in the channel, and the
rows just below the macros take the rest.

Timing at synthesis
-------------------

Synthesis meets core_clk by its own estimate. Its only miss is the lane window, where a
lane bit leaves its flop about 220 ps after the ideal forwarded-clock edge. No logic can
mend that; the matched delay after each lane's clock gate comes with the clock tree.
The register files have a typical Liberty view only, so every figure through them is an
estimate.
