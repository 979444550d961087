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
hold the same registers. On the released patch it proves this for each of the
four channels and checks that nothing outside them differs (section The
released patch). The whole-top run below was made on the first form of the
patch, on commit 6fd9a15's sources.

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

The released patch
------------------

The runs above were made on the first form of ``release/rtl_2_0.patch``, in
which the gated queue fields and open rows were unpacked arrays. The released
patch declares ``bank_q``, ``row_q``, ``tag_q`` and ``open_row_q`` packed
(``runs/power_2_0.rst``, section What failed on the way).

Word order
~~~~~~~~~~

The reader of the RTL puts word 0 of an unpacked array at the top bits of the
register and word 0 of a packed array at the bottom bits. The first run on the
released patch paired the 1.2 and 2.0 registers by name and width alone, so
it compared entry 0 of release 1.2 with entry 11 of release 2.0, and made 2.0
read its entries in the opposite order. That model was wrong. It was stopped
undecided after 30 minutes, and its result would have meant nothing.
``formal/same_miter.py`` now reads from the release patch every field that
turns from an unpacked into a packed array, a removed ``logic [H:L] NAME [N];``
and an added ``logic [..][H:L] NAME;``, and pairs each such register word by
word: release 2.0 reads the 1.2 register with its words reversed, and each
assertion compares the same entries. Registers of one word under the same
name, such as the refresh unit's ``bank_q``, are left as they are. At the top
it pairs 32 registers so, eight of each field. The run fails if a field names
no register (``--words-required``, on all runs but those of a lone register
file). Each of these fails as it should, run by hand on the ``prove`` run's
``ports.il``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Result
   * - the patch with ``tag_q`` renamed ``tag_x`` in both declarations
     - ``packed fields that name no shared register: tag_x``
   * - the patch with the packed ``tag_q`` declared with 9-bit words
     - ``tag_q has words of 8 bits before and 9 after``
   * - the release 1.2 patch, which packs no field
     - ``no field turns from unpacked to packed``
   * - the ``words`` run of ``make rel20-same-bad``: the released RTL on one
       pseudo-channel, paired bit by bit
     - FAIL, ``outputs_same`` at step 0, on ``row_cmd``

The whole top
~~~~~~~~~~~~~

With the words paired, the whole-top miter on the released patch merges all
but 116 register groups (50,544 bits a side). Besides the gated groups, 672
bits of six per-entry flags (``row_hit_q``, ``row_candidate_q``,
``miss_waiting_q``, ``hit_any_q``, ``col_candidate_q``, ``capped_q``) stay
apart, because release 1.2 reads an unpacked array with the inverted index
and a range check, and release 2.0 reads the packed one by the index alone,
so the solver must show the two readers equal. On the released patch with
the new miter, the ``prove`` run's base case passed in 35 minutes (20:57 to
21:33) and its induction step was still open at SymbiYosys's time limit of an
hour. The same induction step, run alone from that run's model on CPU 9 with
the same solver and depth (``yosys-smtbmc -s z3 -i -t 2``), ended
``Temporal induction successful`` and ``PASSED`` after 4,926 s. With yices it
had not ended after an hour and was stopped. ``make rel20-same-top`` runs the
whole proof in one run, now with a time limit of four hours. Its run in the
main build, started at 22:06 on CPU 3 with the miter and solver settings of
commit cd62ca6 (then under the target name ``rel20-same``), ended PASS,
``successful proof by k-induction``, after 8,275 s, with the base case and
the induction step sharing the one CPU:

.. code-block:: text

   prove      PASS       miter   17 s, proof  8275 s  same_miter.py: 689 registers shared, 32 of them paired
              word by word (bank_q 8, open_row_q 8, row_q 8, tag_q 8), 14 outputs, 13 inputs, 248 gate latches alone
 ABC's ``&fraig -x`` on a gate-level copy of the
miter merged those readers, but the solver's base case was slower on the
gate-level model and the try was stopped after 17 minutes.

Channel by channel
~~~~~~~~~~~~~~~~~~

``make rel20-same`` proves the claim for each of the four channels
(``sch_channel`` with ``CHANNEL_INDEX`` 0 to 3 and a queue depth of 12), with
the same miter, scan enable held low, and ``clk`` free, and then checks that
the proof carries over to the top:

* ``formal/same_scope.py`` compares the two releases' RTL files. Seven of the
  24 differ once the ID is set back, all of them modules of the channel's
  subtree, and a module that a differing file defines is named only in
  differing files, but for ``sch_channel``, which only the unchanged top
  names. Every module outside the channels is therefore the same text in both
  releases.
* ``same-top-check``, run first, reads the top and finds channels 0 to 3
  instantiated with the queue depth that the channels were proved with
  (``SAME_DEPTH``, 12). It fails with ``SAME_DEPTH=16`` (``the top's queue
  depth is not 16``) and on a copy of the top with channel 3 made channel 2
  (``the top instantiates channels 0 1 2 2 , not 0 to 3``). The top feeds
  each channel's ``scan_en`` from its own port, which was read, not checked.

A channel that gives the same outputs in every step as its 1.2 twin, for
every input sequence, from twin registers, can stand in for it at the top: by
induction over the steps, every other unit, being the same text, sees the same
inputs and so holds the same state. The assumptions are those of the whole-top
run, taken at each channel.

.. code-block:: text

   make rel20-same SAME_CPUS="10 11 13 14"           (the files of commit cd62ca6)
   same_scope.py: 7 of 24 files differ (sch_bank_table.sv, sch_channel.sv, sch_pchan.sv, sch_pim_seq.sv,
     sch_queue.sv, sch_sram_128x64.sv, sch_sram_32x46.sv); outside them only sch_channel is named, from files
     that are the same
   the top instantiates channels 0 to 3 with a queue depth of 12
   channel0   PASS       miter    4 s, proof   208 s  150 registers shared, 8 of them paired word by word
   channel1   PASS       miter    4 s, proof   204 s  (the same)
   channel2   PASS       miter    3 s, proof   212 s  (the same)
   channel3   PASS       miter    4 s, proof   217 s  (the same)
   222 s in all

After the top check moved into ``same-top-check`` and the queue depth into
``SAME_DEPTH``, ``make rel20-same`` ran again on CPUs 4 to 7 and passed the same
way, the four channels in 227 to 246 s and 251 s in all.

``same_scope.py`` fails on the released 2.0 copy, whose ID still differs
(``sch_csr of sch_csr.sv is named in ontinyent_sch.sv, which is the same in
both``), and with ``sch_pchan`` given as the root (``sch_channel of
sch_channel.sv is named in ontinyent_sch.sv``).

The bad runs on the released patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rel20-same-bad`` ran again with the new miter (the files of commit
cd62ca6) on CPUs 5 to 8, in 433 s,
and each run failed on the miter's assertions. The ``scan`` run moved to
channel 0: at the top with the packed fields it had found no trace after 40
minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Run
     - Scope
     - Verdict
     - Time and what failed
   * - ``entry``
     - whole top
     - FAIL
     - 92 s, ``registers_same`` at step 1, on
       ``u_channel3.g_pchan[1].u_pchan.u_queue.row_q``
   * - ``bank``
     - ``sch_pchan``
     - FAIL
     - 27 s, ``registers_same`` at step 1, on ``u_banks.open_row_q``
   * - ``port``
     - ``sch_sram_32x46``
     - FAIL
     - 3 s, ``registers_same`` at step 1, on ``u_macro.rdata_out``
   * - ``descriptor``
     - ``sch_sram_128x64``
     - FAIL
     - 354 s, ``registers_same`` at step 1, on ``u_macro.rdata_out``
   * - ``scan``
     - ``sch_channel`` (channel 0), ``scan_en`` free
     - FAIL
     - 429 s, ``registers_same`` at step 1, on
       ``g_pchan[1].u_pchan.u_queue.bank_q``
   * - ``words``
     - ``sch_pchan``, the packed fields paired bit by bit
     - FAIL
     - 16 s, ``outputs_same`` at step 0, on ``row_cmd``

The window-rule proofs met a slowdown on the packed form too, which has no
miter and no word pairing (``runs/window_rules_proof.rst``).
