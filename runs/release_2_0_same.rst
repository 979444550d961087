Release 2.0 against release 1.2
===============================

Release 2.0 is the RTL of release 1.2 with clock gates added and nothing else
meant to change. Each of the 24 register-file ports (eight 32x46 payload
files, four 128x64 descriptor files) gets a gate of its own, opened by the
port's enable. In each of the eight queues, the fields that only an insertion
writes (``write_q``, ``bank_q``, ``row_q``, ``region_q``, ``tag_q``) move from a
load-select flop to a flop behind a gate per entry, opened by ``insert[entry]``,
and in each of the eight bank tables every bank's ``open_row_q`` moves behind a
gate opened by ``act_here``. That makes 248 new gates. The ID register reads
``0x5343_0004`` instead of ``0x5343_0003``.

The equivalence check of the flow compares a 2.0 netlist with the 2.0 RTL, so a
wrong enable term in the patch would pass it. ``make rel20-same`` proves that
the 2.0 RTL, with its ID set back, gives the same value as the 1.2 RTL at every
output in every step, for every input sequence, from any start in which both
hold the same registers. It passed on commit 6fd9a15's sources.

How it is proved
----------------

Both releases are read whole (``ontinyent_sch`` with the queue depth of 12),
with the simulation models of the register files and of the clock gate in
place of the macros, so that a gated port is compared with an enabled port on
the model. Arrays are read as registers, not memories, so that ``row_q`` is
one 180-bit register in both releases, although release 2.0 writes each word
on its own clock. Yosys flattens both and names every register. All 689
register groups of release 1.2 (59,707 bits, 44,544 of them in the register
files) have a twin of the same name and width in release 2.0, and the only
state of release 2.0 without a twin is the 248 latches of the new gates. The
run stops if either is not so.

The miter (``formal/same_miter.py``) then makes release 2.0 read the registers
of release 1.2 instead of its own, and asserts in every step that each 2.0
register equals its 1.2 twin and that all 14 outputs agree. Release 2.0 keeps
its own registers, which now feed only those assertions. For as long as the
assertions hold, release 2.0 reading the 1.2 registers goes through the states
it would go through on its own, so the assertions holding in every step is the
claim. The gain is that identical logic of the two releases merges. Of the 689
twins, 617 merge into one register in the model of the ``prove`` run, and the
proof sees only the 72 groups that
the patch moved: the five queue fields and the register-file words and read
data behind the new gates, and ``open_row_q``.

SymbiYosys runs the miter with ``multiclock on``, so each step is a point in
time, ``core_clk`` and ``cfg_clk`` are free inputs, and a flop takes at an edge
the value its input had in the step before. The clock gate is its simulation
model, a latch open while the clock is low and an AND with the clock, so a
gated flop loads at an edge only where the enable was high in the step before
the edge, as the load-select flop of release 1.2 does. The proof is a
k-induction of depth 2 with z3, run on CPU 4.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Run
     - Scope
     - Verdict
     - Time and what failed
   * - ``prove``
     - whole top, release 2.0 as patched
     - PASS
     - 291 s: miter 15 s, then 276 s in SymbiYosys, of which the base case
       took 60 s and the induction step 155 s
   * - ``entry``
     - whole top, entry gate opened by ``insert[(entry + 1) % DEPTH]``
     - FAIL
     - 90 s, ``registers_same`` at step 1, on
       ``u_channel3.g_pchan[1].u_pchan.u_queue.row_q``
   * - ``bank``
     - ``sch_pchan`` (PC 0, depth 12), open-row gate opened by an activate to
       bank ``(bank + 1) % 16``
     - FAIL
     - 9 s, ``registers_same`` at step 1, on ``u_banks.open_row_q``
   * - ``port``
     - ``sch_sram_32x46``, read gate opened by ``write_enable``
     - FAIL
     - 2 s, ``registers_same`` at step 1, on ``u_macro.rdata_out``
   * - ``descriptor``
     - ``sch_sram_128x64``, the same edit
     - FAIL
     - 270 s, ``registers_same`` at step 1, on ``u_macro.rdata_out``
   * - ``scan``
     - whole top, release 2.0 as patched, ``scan_en`` free
     - FAIL
     - 94 s, ``registers_same`` at step 1, on
       ``u_channel3.g_pchan[1].u_pchan.u_queue.tag_q``

``make rel20-same-bad`` made the three wrong copies from the release 2.0 patch
in the build folder, each edit changing exactly the patch lines it names (the
read-gate edit changes both register files), and ran the five bad runs on CPUs
4 to 7 in 270 s. A bad run counts only when it fails on one of the miter's two
assertions. The ``scan`` run shows what the assumption on ``scan_en`` holds
back. With ``scan_en`` high every new gate is open, and release 2.0 loads the
insertion fields on every edge where release 1.2 keeps them.

The wrong open-row and read gates run on smaller tops because at the top the
solver takes long to find their traces. Run at the top by emptying the scope
variables on the command line (``make rel20-same-bad SAME_BAD="bank port"
SAME_TOP_bank= SAME_PARAMS_bank= SAME_CLOCKS_bank= SAME_TOP_port=
SAME_CLOCKS_port= SAME_TIE_OLD_port= SAME_TIE_NEW_port=``), both failed on
``registers_same`` at step 1, the open-row edit in 1,481 s on
``u_channel3.g_pchan[1].u_pchan.u_banks.open_row_q`` and the read-gate edit in
972 s on ``u_channel3.u_pim_seq.u_desc_sram.u_macro.rdata_out``.

Assumptions
-----------

* ``scan_en`` is held low in both releases. Shift and capture are outside the
  claim, as the ``scan`` run shows.
* Both releases start with every register equal to its twin and both clocks
  low. The new gates' latches start free. Yosys merges registers that have the
  same inputs, so a start in which two such registers of one release differ
  is not among those covered.
* A register file behaves as its simulation model. A port that sees no edge,
  or an edge with its enable low, keeps its words and its read data. The word
  that a read returns while the same word is written is undefined in the model
  and taken as zero in both releases.
* The clock gate behaves as its simulation model. Glitches and the timing of
  the gated clocks are left to the timing sign-off.
* The assertions of ``sch_lane`` are taken out of both copies, and are not part
  of the claim.

The miter and the solver settings of ``formal/rel20_same.sby`` came out of
the tries below, each of which failed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Try
     - Result
   * - Both tops whole, every register compared, neither release reading the
       other's registers, clocks free at the start, yices
     - false difference on ``fwd_clk0`` in step 0. SymbiYosys models a gated
       clock with a flop of its own, which no name pairs and which is free
       while the clock starts high.
   * - The same with both clocks low at the start
     - false difference at step 1, because memory mapping had widened the 1.2
       queue fields into one word and left the 2.0 fields per entry under the
       same names
   * - The same with the arrays read as registers
     - the base case's first step had not ended after 30 minutes, nor had that
       of ``sch_queue`` alone
   * - Release 2.0 reading the 1.2 registers, yices
     - the base case's first step had not ended after 20 minutes
   * - The same on ``sch_sram_128x64``, yices against z3
     - yices had not ended the base case after two minutes, z3 took 2 s
   * - The same at the top, z3 with its first check for a trace of the
       assumptions
     - no trace after ten minutes. Without that check the proof takes five
       minutes, and the bad runs leave traces under the same assumptions.
   * - The bad runs at the top with z3, and the open-row and read-gate runs
       with ABC's ``bmc3`` and ``sim3``
     - z3 found no trace in 30 minutes, ``bmc3`` none in 7 and ``sim3``
       none in 26

What is not proved
------------------

The claim is on the RTL. The synthesized and routed netlists of release 2.0
rest on the flow's own equivalence check against the 2.0 RTL, which was not
run here. The equivalence checker was weighed for this proof as well. It takes
only a netlist as the design under check, so it cannot compare two RTL
releases, and at the top it compares the register files at their pins, where
the gated clocks differ by design. Scan shift and capture, the register
files' behaviour beyond their simulation model and the gated clocks' timing
are outside the claim, as the assumptions say.

On the released patch
---------------------

The runs above were made on the first form of ``release/rtl_2_0.patch``, in
which the gated queue fields and open rows were unpacked arrays. The released
patch declares them packed (``runs/power_2_0.rst``, section What failed on the
way). ``make rel20-same`` on the released patch, on CPUs 8 to 11 in the main
build, paired all 689 registers of release 1.2 and left only the 248 gate
latches of 2.0 alone, as before, but its base case had not passed its second
step after 30 minutes, where the first form took five minutes in all. It was
still running when this was written, under its time limit of an hour, so the
proof of the released RTL against release 1.2 is open. The window-rule proofs
met the same slowdown on the packed form (``runs/window_rules_proof.rst``).
