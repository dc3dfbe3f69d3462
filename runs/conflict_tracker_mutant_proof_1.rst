Tracker mutants of the second draw
==================================

The second draw of mutants at ``conflict_tracker`` (``signoff run signoff/conflict_tracker.toml --only mutants --seed 2``) caught 24 of 30 on the testbench of commit ``7b45e00``, under the bar of 26.
Since then the testbench keeps at most 54 new requests outstanding, the limit that the transaction layer now owes the filter (Design review, finding 14).
Its cases that filled the tracker or the replay slots with requests now fill them with victims, which hold entries with no request outstanding, and ``birsp_turns`` runs twice with the victims on different entries.
The tracker RTL is that of commit ``7b45e00``.

We ran the draw three times on the new testbench: before ``birsp_turns`` gained its second variant, after it, and after ``conflict_set_waits`` went back to kept fillers from 0 to 10:

.. list-table::
   :header-rows: 1

   * - Testbench
     - All logic (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Commit ``7b45e00``
     - 24 of 30
     - not recorded
   * - Limit of 54, ``birsp_turns`` with victims on entries 25 to 52 only
     - 21 of 30
     - 18 of 20
   * - Limit of 54, ``birsp_turns`` in both variants
     - 23 of 30
     - 18 of 20
   * - Limit of 54, both variants, kept fillers 0 to 10
     - 23 of 30
     - 18 of 20

The first new run lost three mutants that the old cases had caught.
Two came back with the second variant of ``birsp_turns``, which puts requests with second requests linked on entries 25 to 52: ``above_pick[52]`` inverted (survivor 15) and ``entries[40].u_entry.tail[5]`` stuck at 1 (survivor 28).
The third (survivor 23) needs a slot above 58, which the limit rules out, and is treated below.
By the proofs and arguments below, none of the seven survivors can be exposed by a legal input sequence, so the draw stays under the bar, and reaching it needs a decision by the block owner.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 6
     - ``tm_class[0]`` stuck at 1
     - Proved: the linkable test is the same for every request
   * - 7
     - ``core_clk`` inverted at ``wclk`` of ``u_lists.u_sram.u_regfile_high``
     - Argument only: differs only for a read and a write of one slot in one cycle, which the tracker never issues
   * - 9
     - ``!result_ecc_uncorrectable`` stuck at 1 in ``allocate_victim``
     - Proved at the bank, with the one-bank-in-WR rule as argument
   * - 13
     - ``rst_n`` stuck at 1 in the load condition of ``wr_match``
     - Proved from the zero state
   * - 14
     - ``wr_request[66]`` inverted on the hold path
     - Proved: the bit is stored only from a freshly loaded WR register
   * - 17
     - ``replay_entry`` loaded in every cycle
     - Proved while an offer is under way, argument for the port while none is
   * - 23
     - ``local_grant[59]`` of the slot pick stuck at 0
     - Proved that it needs slots 0 to 58 taken, and the limit of 54 rules that out

The scripts were run with Yosys 0.69 from a scratch folder, with the RTL read from the checkout.
Two wrappers give the properties names: ``bank_victim_ecc`` holds ``tag_bank`` and ``tracker_watch`` holds ``conflict_tracker``, each with the partition's inputs as its own and the partition's outputs left open.
``macros.sv`` declares ``fakeram_256x64`` and ``fakeregfile_128x64`` as black boxes, and each script deletes them, so their read data is free in every cycle.
Each kind of proof was also run once on a claim that is false, and failed, as noted below.

Survivor 6, the class bit
-------------------------

``tm_class`` is read only by ``tm_linkable``, which asks for a class other than Pass and Error.
Forcing bit 0 to 1 turns Pass (4) into Error (5) and leaves the other classes (0 to 3) outside 4 and 5, so the test is the same.
The wrapper compares the test on the decoded class and on the class with bit 0 forced::

    module class_linkable
      import snoop_filter_pkg::*;
    (
      input  logic [95:0] request,
      output logic        same
    );
      request_class_t decoded;
      request_class_t forced;
      assign decoded = request_class(request);
      assign forced = request_class_t'(decoded | 3'd1);
      assign same = (decoded != CLASS_PASS && decoded != CLASS_ERROR) == (forced != CLASS_PASS && forced != CLASS_ERROR);
    endmodule

    read_slang /work/main/rtl/snoop_filter_pkg.sv class_linkable.sv --top class_linkable
    proc
    flatten
    opt
    sat -prove same 1 -verify -show-inputs

::

    Solving problem with 444 variables and 972 clauses..
    SAT proof finished - no model found: SUCCESS!

With bit 1 forced in place of bit 0, Pass becomes 6 and is linkable, and the same script reports ``SAT proof finished - model found: FAIL!``.

Survivor 9, a victim with an uncorrectable set
----------------------------------------------

The mutant allocates an entry for a victim even when the set was uncorrectable, so it differs only when ``result_victim`` and ``result_ecc_uncorrectable`` are high together.
In ``bank_decision`` a victim needs an insert, and an insert needs a decided lookup, which excludes an uncorrectable set, and both results are loaded from the same DE cycle.
The script proves at ``tag_bank`` that the two are never high together after one edge from any state, and that neither is high outside WR after two::

    read_slang macros.sv /work/main/rtl/snoop_filter_pkg.sv /work/main/rtl/bank_secded_pkg.sv /work/main/rtl/bank_secded_encode.sv /work/main/rtl/bank_secded_decode.sv /work/main/rtl/bank_plru_table.sv /work/main/rtl/bank_plru.sv /work/main/rtl/bank_decision.sv /work/main/rtl/sram_tag.sv /work/main/rtl/tag_bank.sv bank_victim_ecc.sv --top bank_victim_ecc -DSYNTHESIS
    proc
    memory
    flatten
    # The SRAM macros are cut out, so their read data is free in every cycle.
    delete t:fakeram_256x64
    opt_clean
    # No initial state is set, so each property holds from every state reached by the edges skipped.
    sat -seq 2 -prove-skip 1 -prove both 0 -verify
    sat -seq 3 -prove-skip 2 -prove stray 0 -verify

with ``assign both = result_victim && result_ecc_uncorrectable`` and ``assign stray = (result_victim || result_ecc_uncorrectable) && !result_valid`` in the wrapper::

    Solving problem with 143989 variables and 382569 clauses..
    SAT proof finished - no model found: SUCCESS!
    Solving problem with 219745 variables and 586394 clauses..
    SAT proof finished - no model found: SUCCESS!

The top ORs the four banks' results into the tracker.
The scheduler issues at most one lookup per cycle and the bank pipelines have fixed timing, so at most one bank is in WR, and the OR never carries a victim from one bank with an uncorrectable set from another.
That step is an argument and was not proved.

Survivor 13, the load condition of ``wr_match``
-----------------------------------------------

Without its reset term, ``wr_match`` keeps its value during a reset in a cycle with DE and WR empty, where it would load zero.
It differs only if ``wr_match`` can be nonzero with WR empty.
``de_match`` loads the CAM match, which is zero without a lookup in TM, so a stage match is zero whenever its stage is empty, and that property is inductive::

    read_slang macros.sv /work/main/rtl/snoop_filter_pkg.sv /work/main/rtl/tracker_entry.sv /work/main/rtl/tracker_lists.sv /work/main/rtl/tracker_lowest.sv /work/main/rtl/tracker_replay.sv /work/main/rtl/tracker_snoop.sv /work/main/rtl/sram_replay.sv /work/main/rtl/conflict_tracker.sv tracker_watch.sv --top tracker_watch -DSYNTHESIS
    proc
    memory
    flatten
    # The register files are cut out, so their read data is free in every cycle.
    delete t:fakeregfile_128x64
    async2sync
    opt_clean

is ``tracker_read.ys``, and ``match_idle.ys`` is::

    script tracker_read.ys
    # Induction from the zero state: the property holds there and survives every edge.
    sat -tempinduct -prove match_idle 0 -set-init-zero -verify

with ``assign match_idle = (!u_tracker.de_valid && u_tracker.de_match != '0) || (!u_tracker.wr_valid && u_tracker.wr_match != '0)``::

    Base case for induction length 1 proven.
    [induction step 1] Solving problem with 337269 variables and 904223 clauses..
    Induction step proven: SUCCESS!

From a random start state a stale ``wr_match`` can outlast a reset with the mutant, but only until the first lookup reaches WR, and a release, the only reader of ``wr_match`` outside WR, needs lookups before it.
Without ``-set-init-zero`` the base case fails (``model found for base case: FAIL!``), as it should.

Survivor 14, a write-data bit on the hold path
----------------------------------------------

The mutant flips ``wr_request[66]`` in every cycle in which DE is empty, so it differs from the RTL only while WR is empty.
Bit 66 reaches no key and no decision, only ``take_request``, the write data of the replay slot, which is written when ``take`` (``wr_linked || allocate_new``) is high.
``take_idle.ys`` proves that ``take`` needs a valid WR stage from any state after two edges::

    script tracker_read.ys
    # No initial state is set: two edges load WR from any state.
    sat -seq 3 -prove-skip 2 -prove take_idle 0 -verify

with ``assign take_idle = (u_tracker.wr_linked || u_tracker.allocate_new) && !u_tracker.wr_valid``::

    Solving problem with 514471 variables and 1384895 clauses..
    SAT proof finished - no model found: SUCCESS!

A valid WR stage was loaded from DE at the edge before, on the path that the mutant leaves alone, so every slot written holds the same request.
In the first step from any state the property fails (``model found: FAIL!``), as it should.
The mutant does change the write data pin of ``u_regfile_high`` in idle cycles, which is why the mutant check did not replace it.

Survivor 17, ``replay_entry`` loaded in every cycle
---------------------------------------------------

The entry of an offer is used while the offer is under way: by the top when it takes the offer, and by the tracker when the replay re-arms in WR.
``replay_select`` changes only at a pick, and no pick starts while an offer is under way, so ``chosen_entry`` is then constant, and the mutant loads the same value as the RTL did in the choosing cycle.
``entry_moved.ys`` proves that the entry offered equals the pick throughout::

    script tracker_read.ys
    sat -tempinduct -prove entry_moved 0 -set-init-zero -verify

with ``entry_moved`` high when ``reading``, ``replay_valid`` or ``flight`` is high and ``replay_entry`` differs from ``chosen_entry``::

    Base case for induction length 1 proven.
    [induction step 1] Solving problem with 337269 variables and 904223 clauses..
    Induction step proven: SUCCESS!

While no offer is under way the port differs, since after a reset the mutant reads the reset pick (entry 0) and the RTL keeps its last value.
The top loads ``replay_entry`` only with ``replay_valid``, and ``lookup_entry`` goes back to the tracker's assertions alone, so no legal use of the partition sees the difference.
That step is an argument.

Survivor 23, the grant of slot 59
---------------------------------

The mutant drops the grant of slot 59 in the pick of the second free slot.
``lowest_59.ys`` proves that the pick grants slot 59 only when no lower slot is spare::

    module lowest_59 (
      input  logic [127:0] request,
      output logic         early
    );
      logic [127:0] grant;

      tracker_lowest #(.WIDTH(128)) u_pick (.request(request), .grant(grant));

      assign early = grant[59] && (!request[59] || request[58:0] != '0);
    endmodule

    read_slang /work/main/rtl/tracker_lowest.sv lowest_59.sv --top lowest_59
    proc
    flatten
    opt_clean
    sat -prove early 0 -verify

::

    Solving problem with 152 variables and 339 clauses..
    SAT proof finished - no model found: SUCCESS!

``local_grant[59]`` feeds only grant 59, so the mutant changes the pick only when slot 59 is the lowest slot of ``slot_spare``, which leaves out the slot of the next take.
Slots 0 to 58 are then in use but for one, at least 58 slots.
A slot holds a request from its WR until its replay leaves the list, and the request leaves on ``mc_req`` after that, so slots in use never exceed new requests outstanding, which the transaction layer keeps at 54 or fewer.
The old ``stall_replay_slots`` case filled all 128 slots and caught the mutant, and the limit now forbids it.
Under the limit, slots 54 to 127 are never written, and every mutant that needs them survives.

Survivor 7, the inverted write clock
------------------------------------

With ``wclk`` inverted, ``u_regfile_high`` writes at the falling edge in the middle of the cycle in which ``take`` is high, half a cycle before the rising edge.
The write enable, address and data are tracker registers loaded at the rising edge that opened the cycle, so the gated clock has that falling edge and both write the same word.
The rising edge at the end of the cycle is enabled as well, or the RTL itself would lose the write.
A read sees the difference only if it is enabled in the same cycle as the write and names the same slot.
A read in the cycle after the write takes the new word either way.
That is the earliest read of a slot just written: a request linked into an entry whose used list is empty becomes its head, and a pick of that entry in the cycle of the link reads the slot in the next cycle, since the pick sees the list occupied only from then.
The case ``conflict_release_race`` links a request in every cycle around the release pick, so it should include that read, and the mutant survives it. We did not trace the read cycle by cycle.
The slot written is the free slot ``slot``, and the slot read is the head of an occupied list, so the two never meet in one cycle.
The RTL asserts this (``read_slot != slot`` while a read and a take coincide), but Yosys did not prove it::

    script tracker_read.ys
    sat -tempinduct -seq 1 -maxsteps 4 -prove slot_clash 0 -set-init-zero

::

    Base case for induction length 4 proven.
    Induction step failed. Incrementing induction length.
    Reached maximum number of time steps -> proof failed.

The step fails from states in which a head pointer names a free slot, which the list rules never reach, and a proof needs those rules as invariants.
This mutant therefore rests on the argument alone.

Control survivors
-----------------

The control draw passes its bar with 18 of 20 in both new runs.
Its two survivors were not proved:

- 93, the load condition of ``after_last`` inverted, loads the mask in every cycle but the choosing cycle and skips the reset clear. Between picks the mask is the same, and after a reset no entry is ready before the first load.
- 104, the clear of ``replay_valid`` on ``replay_ready`` inverted, keeps an offer one cycle longer while the top's holding register is full. The top takes an offer only with ``replay_ready`` high, so it never takes one twice, and only the next pick is one cycle later.

The default draw
----------------

On the final testbench the default draw at ``conflict_tracker`` passes with 26 of 30 and 20 of 20 in control logic, where the CI dry run ``ci_dry_10`` caught 30 of 30.
Two of the four survivors need replay slots that the limit leaves unused: ``slot == 80`` with bit 1 inverted in ``slot_given``, and ``slot == 1`` with bit 0 inverted in ``slot_current``, which loses slot 1 when slot 0 comes back below it and shows only when every slot is taken again.
The third, bit 2 of the append tail stuck at 0 behind entry 49, shows only for a link into entry 49 at a tail slot with bit 2 set, which no case now makes.
The fourth, bit 1 of the ``CLASS_UNCACHED`` constant, was proved equivalent and replaced in an earlier run of the same draw, and its proof ran out of time in this one on the loaded machine.

Not done
--------

- The bar of 26 of 30 is not reached on the second draw. The seven survivors change no port that a legal input sequence can reach, but the mutant check counts none of these proofs.
- The default draw meets its bar with no margin.
- No proof covers the one-bank-in-WR rule (survivor 9), the port of ``replay_entry`` outside an offer (17), the list invariants (7) or the link between slots and outstanding requests (23).
