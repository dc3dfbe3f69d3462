Protocol models
===============

Two Murphi models check the snoop and replay protocol of the snoop filter before the tracker RTL is written.
The message model (``protocol/messages.m``) follows whole messages between hosts, the filter and the memory controller.
The pipeline model (``protocol/pipeline.m``) follows one tag bank and the conflict tracker cycle by cycle.
Both are checked with rumur (Debian package, version 2025.02.02) on 4 threads.
``make model`` generates, compiles and runs them under ``build/model/``, and ``make model-faults`` runs each of them with one fix switched off at a time and expects the error listed below.

Message model
-------------

The model contains two hosts with their own cache state (Invalid, Shared, Exclusive) and one outstanding request each, the BISnp and BIRsp channels, the BISnp queue and credits, the input and skid registers, one bank queue and its pass queue, one lookup in flight, the tag state of one set, the tracker entries with their replay lists, the result buffer of the bank and a memory controller that takes the buffer head whenever it likes, so ``mc_req_ready`` can stay low for any time.
Every line falls in the same set, so requests to different lines still collide on the set.
Hosts send exclusive, shared and uncached reads, MemClnEvct, silent drops, writes to an Exclusive copy, BIConflict and BIRspI.
A message that a state does not expect (a BIRsp for an entry that does not await it, a completion or BIConflictAck that no host waits for, an allocation with no free entry, a link into a free entry) stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Size
     - ``messages``
     - ``messages_two_entries``
     - ``messages_input_bypass``
   * - Hosts, requests outstanding per host
     - 2, 1
     - 2, 1
     - 1, 5
   * - Lines in the set, ways
     - 2, 1
     - 3, 1
     - 5, 1
   * - Tracker entries, replay slots
     - 3, 2
     - 2, 2
     - 2, 2
   * - Result slots, bank queue, pass queue, BISnp credits
     - 2, 4, 2, 1
     - 2, 4, 2, 1
     - 2, 4, 2, 1
   * - Host writes
     - yes
     - yes
     - no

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
The offer and its credits follow the release rule of the message model (see Releases).
With three lines and four entries one entry is always free, so that rule only acts at the three-entry size, where every entry can be in use.

.. list-table::
   :header-rows: 1

   * - Size
     - ``pipeline``
     - ``pipeline_three_entries``
   * - Hosts, lines in the set, ways
     - 2, 3, 2
     - 2, 3, 2
   * - Tracker entries, replay slots
     - 4, 2
     - 3, 2

It checks same-line order at WR, one CAM entry per line, one way per line, a line Pending exactly while its entry lives, that no entry is freed and no link is written into a free entry while a lookup that matched it is between TM and WR, that the SRAM is never read and written in one cycle, that a Pending way is never the victim (against the set as it stands at WR), that a new request never leaves while its line has a live entry, deadlock, and that from every state every request can leave.

Input stage
-----------

Requests from ``m2s_req`` enter the input register, with the one-entry skid register behind it.
``m2s_req_ready`` is registered in the RTL and is high exactly while the skid register is free, and the model accepts a request on the same condition.
Steering moves the input register to its bank queue (4 entries) or pass queue (2 entries) when that queue has room, and the skid register then moves up.
A request that finds the input register free and its queue with room is written into the queue in the step that accepts it, because nothing else writes the queues while the input register is empty.
The model keeps both queues in one array in arrival order, which gives the order count of the RTL.

``INPUT_BYPASS`` selects the stage.
Without it the input register moves only to its own queue, so a new request that waits for room in a full bank queue holds everything behind it.
With it, as in the RTL that fixes finding 14 of the Design review, a Pass request in the skid register goes to its pass queue past a new request that waits in the input register, provided the pass queue has room.

The hosts obey the rules of the Snoop filter specification (BIConflict and the traffic limit).
A host sends BIConflict only for a line to which its own request is outstanding, and withholds the BIRsp only until that BIConflict leaves on ``mc_req``.
The environment keeps at most ``OUTSTANDING_LIMIT`` new requests outstanding, counted from acceptance until the memory controller takes them.
The model derives the limit as ``max(E, Q + 2) - 1``, with ``E`` the entries usable by new requests (``ENTRY_COUNT - 1``) and ``Q`` the bank queue depth.
For the runs below ``E = 1`` and ``Q = 4``, so the limit is 5.

With the present stage a hang needs ``max(E, Q + 1) = 5`` outstanding new requests: four in the bank queue, one in the input register, and the host's own request to the snooped line among them.
A host keeps at most one request per line outstanding, so five requests take one host with five lines or two hosts with three lines.
Of these two sizes only the one-host size lets the run with the fix finish, so the make targets use it.
With one host every BISnp comes from a victim entry of the host's own miss, which is the path of the hang.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages_input_blocked``
     - 1 host, 5 lines, no bypass
     - 2,345
     - 0.04 s
     - deadlock
   * - ``messages_input_bypass``
     - 1 host, 5 lines
     - 741,105
     - 122 s
     - no error
   * - ``messages_input_over_limit``
     - 1 host, 6 lines, limit 6
     - 124,319
     - 2 s
     - deadlock
   * - overrides, no bypass
     - 1 host, 4 lines
     - 72,554
     - 8 s
     - no error
   * - overrides, no bypass, host writes
     - 2 hosts, 3 lines
     - 40,524,318
     - 481 s
     - deadlock
   * - overrides, host writes
     - 1 host, 5 lines
     - about 24.7 million
     - search 460 s, stopped at 600 s
     - no error in the search, liveness unproven
   * - overrides
     - 2 hosts, 3 lines
     - more than 20 million
     - stopped at 300 s
     - unfinished

The first three runs belong to ``make model`` and ``make model-faults``.
The others were run once with the constants set on the command line (``HOST_REQUESTS`` equal to the line count, ``ENTRY_COUNT=2``).
The deadlock runs stop at the first deadlock, so their state counts vary between runs.
With four lines the host cannot reach five outstanding requests and the present stage does not hang, so five lines is the smallest one-host size.
With one more request allowed the fix is no longer enough, because new requests wait in both registers and the BIConflict is not accepted, so the limit is exact at this size.
The host writes are off in the input-stage runs because the version bits multiplied the states about thirty-fold and the liveness proof did not finish.
The trace and what the fix changes are in ``tests/cases/model_biconflict_input.txt``.

Releases
--------

A replay can evict a victim, which takes a free entry, but a release sends no result and allocates no entry.
``RELEASE_UNCOVERED`` selects the offer and its credits.
With it, as in the RTL, an entry with a list is offered only while an entry is free, an entry whose release is due is offered otherwise, and a release issues with no credits.
Without it, the lowest ready entry is offered whatever its kind, and a replay or a release issues only with a free entry and a free result slot.

With the old rule the filter can hang within the traffic limit.
A replay evicts a victim into the kept entry, so no entry is free.
The entries whose lists are done wait for releases that have no entry credit, and the victim's entry waits for a BIRsp that its host withholds.
The host's BIConflict cannot get past the new requests that fill the bank queue and both input registers, and these wait for entries.

The hang needs ``Q + 2`` new requests at the input, so the entries must set the limit (``E >= Q + 3``).
We take a bank queue of 1 and 5 entries, which gives a limit of 3.
In the hang every outstanding request waits at the input, so no entry holds a list.
At most 3 entries wait for a withheld BIRsp (one per waiting request), so at least 2 wait for a release.
No new request issues while an entry is ready to replay or release, because its credits include theirs.
Both of these entries therefore held a list when the last new request issued, and that request, which takes the fourth entry as a victim, needed a replay slot of its own.
So with one host the hang needs 3 replay slots.
The runs below use 1 host with 3 requests, 5 lines, 5 entries, 3 replay slots, a bank queue of 1, a pass queue of 1 and 5 BISnp credits, without host writes (``HOST_COUNT=1 LINE_COUNT=5 HOST_REQUESTS=3 ENTRY_COUNT=5 SLOT_COUNT=3 QUEUE_DEPTH=1 PASS_DEPTH=1 CREDIT_COUNT=5 HOST_WRITES=false``).
``HOST_READS=false`` also turns off shared and uncached reads.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``RELEASE_UNCOVERED=false``
     - as above, ``HOST_READS=false``
     - 26,518,142
     - 494 s
     - deadlock
   * - ``RELEASE_UNCOVERED=false``
     - as above
     - more than 45 million
     - stopped at 900 s
     - none found
   * - ``RELEASE_UNCOVERED=false``
     - 2 replay slots, pass queue of 2
     - more than 20 million
     - stopped at 400 s
     - none found
   * - ``RELEASE_UNCOVERED=false``
     - 2 replay slots, pass queue of 2, 1 BISnp credit
     - 3,965,496
     - 69 s
     - deadlock before any replay
   * - mended rule
     - as above, ``HOST_READS=false``
     - about 83.4 million
     - search 1,773 s, stopped at 1,900 s
     - no error in the search, liveness unproven

The deadlock trace has 53 steps.
The host leaves victim entries for two lines with a linked Exclusive and a linked MemClnEvct, and two more victim entries, the last taken by the last new request.
The MemClnEvct replays and leaves, and the Exclusive replay then inserts its line and evicts the line of that last request into the fifth entry.
The host sends a MemClnEvct for each of the three victims' lines, which fill the bank queue, the input and the skid register, so it cannot take their BISnps.
The two replayed entries wait for their releases.

None of these runs is in ``make model`` or ``make model-faults``, because even the run that finds the fault takes 8 minutes.
The pipeline model has no host that withholds a BIRsp, so it shows no hang with the switch off either (225,218 states at three entries, no error).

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
     - 2,168,163
     - 7,910,572
     - 106 s
     - no error
   * - ``messages_two_entries``
     - 676,864
     - 2,234,476
     - 67 s
     - no error
   * - ``messages_input_bypass``
     - 741,105
     - 1,680,096
     - 99 s
     - no error
   * - ``pipeline``
     - 1,124,026
     - 3,303,564
     - 175 s
     - no error
   * - ``pipeline_three_entries``
     - 321,012
     - 720,752
     - 37 s
     - no error

Most of the time goes to rumur's liveness proof after the search (the search itself took about 23 s, 9 s, 10 s, 33 s and 7 s).
``make model`` took 9 min 12 s and ``make model-faults`` 2 min 37 s on 4 threads, with the machine's load average between 7 and 15.
The input stage leaves the state counts of ``messages`` and ``messages_two_entries`` as they were, because two hosts with one request each never fill the queues.
The release rule adds 14,424 states to ``messages``, where a release may now issue while the result buffer is full, and leaves the other runs of the message model as they were.
The counts of ``pipeline`` are unchanged, since at that size no release ever waited for the entry credit.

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
   * - ``messages_input_blocked`` (``INPUT_BYPASS``)
     - deadlock
     - ``tests/cases/model_biconflict_input.txt``
   * - ``messages_input_over_limit`` (``LIMIT_EXCESS=1``, 6 lines)
     - deadlock
     - ``tests/cases/model_biconflict_input.txt``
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

``RELEASE_UNCOVERED`` has no run in this table, because the smallest size that shows its fault takes 8 minutes (see Releases).
The threads of rumur race, so a later run can print a different counterexample of the same error.
In one of seven runs ``pipeline_issue_gap`` reported first that a request passed a live entry for its line, and the target then fails.

What the models found
---------------------

The fixes of the Design review (findings 1 to 5) hold in both models, and each fails again when its switch is off.
With two entries and no reservation the replay deadlock of finding 3 appears within 15 steps.
One entry holds a replay that would hit, the other waits on the full set, and the replay cannot get an entry credit.

Two faults in the specification were found, as well as one in the input stage and one in the replay and release rule.

* A BIConflict is a new request, so the issue credits make it wait for a free replay slot and an entry beyond the kept one, in order behind its bank queue.
  Its host answers the BISnp only after the BIConflictAck, so when every usable entry or slot is held by requests that wait for such a host, nothing drains.
  The message model found it with 3 entries and 2 slots (``messages_pass_queued``).
  The default model assumes the fix that the model shows to be enough, in which a Pass request needs only a result slot and may be issued ahead of the requests waiting in its bank queue (``PASS_AHEAD``).
  The RTL takes it with a pass queue in each bank (Snoop filter specification, Issue rules).
* The input register still held a BIConflict behind a new request that waited for room in a full bank queue (Design review, finding 14).
  With two entries and one host the message model deadlocks within 16 steps when the skid register cannot pass the input register.
  With the pass and at most five new requests outstanding it finds no error, and with six it deadlocks again.
* A replay or a release needed a free entry, so after a replay's victim took the kept entry no release could free one, and the filter hung within the traffic limit once a host withheld the victim's BIRsp.
  The message model shows it with 5 entries, 3 replay slots and a bank queue of 1 (see Releases).
  The model now has the rule of the RTL, in which a release needs no credits and an entry with a list is offered only while an entry is free.
* Neither document says what state a replay writes when it inserts its own line (a set-wait entry, or a victim entry whose list was used).
  If it writes the class state, the line is not Pending while its entry lives until the release.
  A new request issued 4 cycles after the replay then evicts it and a second entry for the line is allocated (pipeline model with 5 entries and the Pending check removed).
  The models write Pending, which the bank can do because a replay always has a live entry.

One deadlock is still open.
With one BISnp credit, 5 entries and 2 replay slots (Releases), the host keeps the BISnp for a line to which it has a request outstanding while ``m2s_req_ready`` is low, and the BISnps of three other victim entries wait for that credit.
New requests wait for entries, and the model deadlocks within the limit before any replay (26 steps).
The derivation of the traffic limit (Snoop filter specification, BIConflict and the traffic limit) does not cover an entry whose BISnp waits for a credit.

What we had to decide
---------------------

* A host that takes a BISnpInv while its own request to the line is outstanding sends BIConflict at once and answers only after the BIConflictAck.
* A host with a BISnp held for its BIConflictAck sends no new request.
* A host with its own request to the line outstanding takes a BISnp only while ``m2s_req_ready`` is high, so that its BIConflict is accepted in the same step.
* In the input-stage and release runs a host keeps several requests outstanding, at most one per line.
* The BIConflictAck is the completion of the BIConflict at the memory controller, in order with the other results of the bank.
* Read data reaches the host in the step in which the memory controller takes the request, and dirty data is written back in the step of the BIRsp or the silent drop.
* A host writes only a clean Exclusive copy, so one version bit per line shows every stale read.
* The message model takes TM in the issue step and keeps one lookup in flight, so a BIRsp can land only between TM and WR.
* Victim choice in the message model is free among the ways that are not Pending, which covers every PLRU state.
* A replay needs one free entry and one free result slot, a release needs neither, and a new request needs two of each and a free replay slot.
* The message model offers the lowest entry that may be offered, at the step in which the lookup issues, where the RTL picks in turn and holds its pick until it issues.
  Only a replay's victim takes the kept entry, so a replay offered while an entry is free keeps its entry credit until it issues.
* In the release runs the hosts grant one BISnp credit per entry, so no BISnp waits for a credit.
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
* More than one outstanding request per host, except in the input-stage and release runs.
* Eight ways, PLRU trees, other sets and other banks, and so the round-robin egress and the bank hash.
* In the input-stage runs, a second host (so every BISnp comes from a victim entry and no BIConflicts of two hosts meet), and the host writes with the data check.
* In the release runs, a second host, the host writes, a finished search with shared and uncached reads, and the liveness proof with the mended rule.
* The top clock gate, which can hold a request in the input register, and a Pass request in the skid register that passes towards another bank.
* ECC correction and injection, core reset, generations of the BI tag and changes of CONTROL.
* Error-class and out-of-range requests, which the tracker treats as Pass, and uncached reads in the pipeline model.
* In the pipeline model, the BISnp queue and credits, the result buffers and ``mc_req_ready`` (results leave at WR).
