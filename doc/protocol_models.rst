Protocol models
===============

Two Murphi models check the snoop and replay protocol of the snoop filter before the tracker RTL is written.
The message model (``protocol/messages.m``) follows whole messages between hosts, the filter and the memory controller.
The pipeline model (``protocol/pipeline.m``) follows one tag bank and the conflict tracker cycle by cycle.
Both are checked with rumur (Debian package, version 2025.02.02) on 4 threads.
``make model`` generates, compiles and runs them under ``build/model/``, and ``make model-faults`` runs each of them with one fix switched off at a time and expects the error listed below.

Message model
-------------

The model contains two hosts with their own cache state (Invalid, Shared, Exclusive) and one outstanding request each, the BISnp and BIRsp channels, the BISnp queue and credits, one bank queue, one lookup in flight, the tag state of one set, the tracker entries with their replay lists, the result buffer of the bank and a memory controller that takes the buffer head whenever it likes, so ``mc_req_ready`` can stay low for any time.
Every line falls in the same set, so requests to different lines still collide on the set.
Hosts send exclusive, shared and uncached reads, MemClnEvct, silent drops, writes to an Exclusive copy, BIConflict and BIRspI.
A message that a state does not expect (a BIRsp for an entry that does not await it, a completion or BIConflictAck that no host waits for, an allocation with no free entry, a link into a free entry) stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Size
     - ``messages``
     - ``messages_two_entries``
   * - Hosts
     - 2
     - 2
   * - Lines in the set, ways
     - 2, 1
     - 3, 1
   * - Tracker entries, replay slots
     - 3, 2
     - 2, 2
   * - Result slots, bank queue, BISnp credits
     - 2, 4, 1
     - 2, 4, 1

It checks:

* one writer or many readers over the host caches,
* that the presence mask of the line, or the hosts still awaited by its entry, covers every host that holds it,
* data, with one version bit per line, so that every read returns the latest write and every held copy is the latest,
* that same-line requests other than Pass leave on ``mc_req`` in acceptance order,
* one tracker entry per line, and a line in the set Pending exactly while its entry lives,
* deadlock (rumur's check) and, as a liveness property, that from every state all outstanding requests can complete.

Pipeline model
--------------

The model contains one bank with the RD, TC/TM, DE and WR registers, the set read from the SRAM at RD, one set of two ways with its PLRU bit, the tracker entries with their lists, the replay offer and the scheduler's issue rule and credits.
In each cycle the scheduler issues a new request, the offered replay or release, or nothing (the issue went to another bank), and at most one BIRsp lands for any awaited host.
Only the stalls and bypasses of the Snoop filter specification (Pipeline, Conflict tracker) are modelled: set and PLRU forwarding at a gap of 2, the TM compare against the allocation that WR writes in the same cycle, the entry-free rule, the release grant rule and one replay or release in flight.

.. list-table::
   :header-rows: 1

   * - Size
     - ``pipeline``
   * - Hosts, lines in the set, ways
     - 2, 3, 2
   * - Tracker entries, replay slots
     - 4, 2

It checks same-line order at WR, one CAM entry per line, one way per line, a line Pending exactly while its entry lives, that no entry is freed and no link is written into a free entry while a lookup that matched it is between TM and WR, that the SRAM is never read and written in one cycle, that a Pending way is never the victim (against the set as it stands at WR), that a new request never leaves while its line has a live entry, deadlock, and that from every state every request can leave.

Results
-------

Figures are from one run of each target on the shared machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 2,153,739
     - 7,861,084
     - 59 s
     - no error
   * - ``messages_two_entries``
     - 676,864
     - 2,234,476
     - 30 s
     - no error
   * - ``pipeline``
     - 1,124,026
     - 3,303,564
     - 166 s
     - no error

Most of the time goes to rumur's liveness proof after the search (the search itself took 16 s and 32 s of the first and last run).
``make model`` took 4 min 46 s and ``make model-faults`` 1 min 57 s, mostly C compilation.

Each fix under test has a switch at the top of its model.
With the switch off, rumur reports the error below and prints a counterexample, which the named test case replays.

.. list-table::
   :header-rows: 1

   * - Run (switch off)
     - Rumur reports
     - Test case
   * - ``messages_no_reserve`` (``RESERVE``, 2 entries)
     - deadlock
     - ``tests/cases/model_replay_credit.txt``
   * - ``messages_free_matched`` (``KEEP_MATCHED``)
     - request linked into a free entry
     - ``tests/cases/model_birsp_before_link.txt``
   * - ``pipeline_free_matched`` (``KEEP_MATCHED``)
     - entry freed while a lookup that matched it is in flight
     - ``tests/cases/model_birsp_before_link.txt``
   * - ``messages_pending_victim`` (``SKIP_PENDING``)
     - invariant one entry per line
     - ``tests/cases/model_pending_victim.txt``
   * - ``messages_pass_linked`` (``PASS_UNLINKED``, 3 slots)
     - deadlock
     - ``tests/cases/model_biconflict_linked.txt``
   * - ``messages_pass_queued`` (``PASS_AHEAD``)
     - deadlock
     - ``tests/cases/model_biconflict_credit.txt``
   * - ``messages_replay_insert`` (``REPLAY_PENDING``)
     - invariant Pending exactly when an entry lives
     - ``tests/cases/model_replay_insert.txt``
   * - ``pipeline_replay_insert`` (``REPLAY_PENDING``)
     - invariant Pending exactly when an entry lives
     - ``tests/cases/model_replay_insert.txt``
   * - ``pipeline_no_forward`` (``FORWARD``)
     - invariant Pending exactly when an entry lives
     - ``tests/cases/model_gap2_forwarding.txt``
   * - ``pipeline_no_bypass`` (``CAM_BYPASS``)
     - new request decided on a Pending line without a match
     - ``tests/cases/model_same_cycle_match.txt``
   * - ``pipeline_issue_gap`` (``ISSUE_GAPS``)
     - set read and written in one cycle
     - ``tests/cases/model_issue_gap3.txt``

The threads of rumur race, so a later run can print a different counterexample of the same error.

What the models found
---------------------

The fixes of the Design review (findings 1 to 5) hold in both models, and each fails again when its switch is off.
With two entries and no reservation the replay deadlock of finding 3 appears within 15 steps.
One entry holds a replay that would hit, the other waits on the full set, and the replay cannot get an entry credit.

Two faults in the specification were found.

* A BIConflict is a new request, so the issue credits make it wait for a free replay slot and an entry beyond the kept one, in order behind its bank queue.
  Its host answers the BISnp only after the BIConflictAck, so when every usable entry or slot is held by requests that wait for such a host, nothing drains.
  The message model found it with 3 entries and 2 slots (``messages_pass_queued``).
  The default model assumes the fix that the model shows to be enough, in which a Pass request needs only a result slot and may be issued ahead of the requests waiting in its bank queue (``PASS_AHEAD``).
  The RTL has so far taken only part of it: a Pass or Error request at the head of its bank queue needs only a result slot, but one behind a waiting request still waits.
  The model's trace has the BIConflict at the head, which the RTL handles; a MemClnEvct waiting for a slot ahead of the BIConflict in the same bank queue still deadlocks the RTL.
  This stays open in the Design review (finding 14).
  The model cannot show the input register, where a request to a full bank queue still holds back every later request, so the fix is not complete there either.
* Neither document says what state a replay writes when it inserts its own line (a set-wait entry, or a victim entry whose list was used).
  If it writes the class state, the line is not Pending while its entry lives until the release.
  A new request issued 4 cycles after the replay then evicts it and a second entry for the line is allocated (pipeline model with 5 entries and the Pending check removed).
  The models write Pending, which the bank can do because a replay always has a live entry.

What we had to decide
---------------------

* A host that takes a BISnpInv while its own request to the line is outstanding sends BIConflict at once and answers only after the BIConflictAck.
* A host with a BISnp held for its BIConflictAck sends no new request.
* The BIConflictAck is the completion of the BIConflict at the memory controller, in order with the other results of the bank.
* Read data reaches the host in the step in which the memory controller takes the request, and dirty data is written back in the step of the BIRsp or the silent drop.
* A host writes only a clean Exclusive copy, so one version bit per line shows every stale read.
* The message model takes TM in the issue step and keeps one lookup in flight, so a BIRsp can land only between TM and WR.
* Victim choice in the message model is free among the ways that are not Pending, which covers every PLRU state.
* A replay or release needs one free entry and one free result slot, and a new request needs two of each and a free replay slot, as the credits are written.
* A replay that is not covered by credits holds back only the requests that need the same credits.
* An entry freed without a release is freed at the end of the first cycle in which no host is awaited, its list is unused and no lookup that matched it is in DE or WR, and it stops matching in that cycle.
* The release grant counts the lookups in DE and WR that matched the entry, because a link in WR is written at the end of that cycle.
* The entry number given by the same-cycle compare is the lowest free entry at the start of the cycle, as the allocation in WR takes it.
* The replay offer is made at the end of a cycle with no replay or release in flight, and the replay is issued in the first cycle that the bank rule and the credits allow.
* Credits are counted from the tables at the start of the cycle less the lookups in RD, TM, DE and WR.
* The SRAM is written when the new set differs from the set read.
* Lines are a symmetric type (rumur scalarset) in both models, and hosts as well in the pipeline model.

What the models leave out
-------------------------

* A third host in the message model (more than 21 million states after 3 minutes, unfinished) and a third line with three entries (more than 56 million states after 10 minutes, unfinished).
* More than one outstanding request per host.
* Eight ways, PLRU trees, other sets and other banks, and so the round-robin egress and the bank hash.
* The input and skid registers and queue back-pressure at ``m2s_req``.
* ECC correction and injection, core reset, generations of the BI tag and changes of CONTROL.
* Error-class and out-of-range requests, which the tracker treats as Pass, and uncached reads in the pipeline model.
* In the pipeline model, the BISnp queue and credits, the result buffers and ``mc_req_ready`` (results leave at WR).
