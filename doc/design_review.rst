Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan.
Each worked concrete cases through it and reported only faults that they could show.
The plan was then fixed.
The implementation specification changed the plan in a few places, and those changes were reviewed the same way, by a reviewer who had no part in them.
The table keeps each finding, its fix and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``) or targets of the Makefile.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Issue order 0,1,2,0 in cycles 2 to 5: bank 0 writes its set in cycle 6 while its second lookup reads in cycle 6 on the single-port SRAM. At a gap of 2 the newer lookup also picks its victim from PLRU bits not yet updated.
     - serious
     - Never issue to a bank 1 or 3 cycles after its last issue. Forward set data and PLRU bits at a gap of 2.
     - ``conflict`` (0,1,2,0 order); pipeline model
   * - 2
     - Entry E (victim V, empty list) gets its last BIRsp while request B to V matched E in TM. E is freed, B is linked into a free entry in WR and never replays.
     - serious
     - Free an entry only when no lookup that matched it is between TM and WR.
     - ``conflict`` (last BIRsp delayed 0 to 6 cycles); pipeline model
   * - 3
     - Replays take no credit: with ``mc_req_ready`` low a list of four hits overflows a bank's result buffer. Replays take credit: every entry's head replay misses into a full set and needs a new entry, none is free, and nothing drains.
     - serious
     - Every issue is covered by credits. One entry and one result slot per bank are kept for replays, with one replay in flight at a time.
     - ``stall``; message model with 2 entries
   * - 4
     - h1 holds V Shared, h0 asks for V exclusive, E1(V) is allocated and V stays in its way. Misses move the PLRU to V, V is evicted and E2(V) is allocated. The CAM holds V twice.
     - serious
     - State Pending marks a line in its set with an entry. Victims skip Pending ways. A miss into an all-Pending set waits.
     - ``conflict`` (conflict then evictions into one set, all-Pending set); message model
   * - 5
     - h0's read of X is outstanding, h1's exclusive read sends BISnp to h0, h0 answers BIConflict. BIConflict matches E(X), is linked and never forwarded, so X deadlocks.
     - serious
     - BIConflict ignores tracker matches, changes no tag, and is forwarded in order behind the host's earlier requests to its bank.
     - ``conflict``, ``errors``; message model
   * - 6
     - Root gates take enables only from issues, so the bank clocks are off during the tag clear and ``m2s_req_ready`` never rises. With egress stalled or a BIRsp awaited the gates close and nothing moves.
     - serious
     - Each enable is a registered OR of all work behind its gate, reset and clear included. Port registers, the credit counter and the register synchronizers are on the ungated trunk.
     - every run (reset and clear), ``stall``, ``idle``; four-state simulation
   * - 7
     - h1 holds A Exclusive and one tag bit flips. The compare misses, the BISnp goes to the wrong address, and h0 reads stale data while h1 still holds A.
     - serious
     - SECDED over the whole set.
     - ``ecc``
   * - 8
     - Credits restart at zero while the host has already granted them, so the first BISnp waits forever. A BIRsp for a BISnp from before the reset clears a bit in a new entry with the same number.
     - serious
     - A core reset is a device reset of the coherence state. Credits are granted again after reset. The BI tag carries a generation count, and stale BIRsp are dropped and counted.
     - ``core_reset``
   * - 9
     - The core side raises ``ack`` and is reset one edge later. The port can acknowledge with cleared data, or perform the access twice.
     - moderate
     - Reset only the handshake flops, and drop the request level once the acknowledge is captured. The interface note states the outcome on each side of the reset.
     - ``core_reset``, ``reset_min``
   * - 10
     - A request with address bits [51:40] set is looked up with bits [39:6] and changes that line's state.
     - moderate
     - Such requests pass their bank with no effect on tags, PLRU or tracker.
     - ``errors``
   * - 11
     - The ECO moves the pins to the south edge and keeps the tree. The route of about 240 um from the output registers to pins spread over the east half, and port registers that stray from their mean arrival, eat the 590 ps budget.
     - moderate
     - Port registers of each interface on one balanced branch. The ECO budgets and pins are timed as a what-if on the base after clock-tree synthesis.
     - ECO what-if run ``snoop_filter_ecowhatif_1`` after the tree: the base misses by 208 ps at ``mc_req_ready`` (open)
   * - 12
     - A bank is about 83 um tall, and two SRAMs with halos need about 88 um.
     - moderate
     - One row of four SRAMs along the outer edge as two mirrored pairs with a pin alley.
     - ``tag_bank`` floorplan
   * - 13
     - With most requests evicting and a 35-cycle entry lifetime, 32 entries give about 0.8 request per cycle, and the workload never measures it.
     - moderate
     - The specification derives the bound. A second workload with a footprint larger than the filter measures it.
     - ``evict``

Changes made in the specification
---------------------------------

These changes to the plan were made while the specification was written.
Each was reviewed as described above.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - A single ECC error is corrected in TC and the lookup goes on with the corrected set, which it writes back. It is not issued again.
     - Re-issue needs the bank queue to keep issued requests and a squash of younger lookups to the same bank. The correction fits in TC.
     - ``ecc``
   * - A miss into an all-Pending set takes a tracker entry for its own address with no snoop and waits at the head of its list until a release in that set.
     - The wait needs no retry path in the bank or the queues, and later requests to the same line queue behind it in order.
     - ``conflict``; message model
   * - An entry whose list was used ends with a release lookup that turns its Pending line into the state it stands for.
     - A replay cannot know whether it is the last, because a new request can link behind it two cycles later.
     - ``conflict``; pipeline model
   * - The tracker takes the lookup from the top's issue register, not from the four banks.
     - One register drives both, so the CAM compare starts from a local flop in TM.
     - every run
   * - Replay list next pointers are flops. The register files hold only the requests.
     - Appending at the tail would otherwise need a second write port.
     - ``conflict``, ``stall``
   * - Only BISnpInv is sent, and a Pending line's state follows from its host count.
     - The tag has no room for a Pending flag beside the state. A Pending line with one host is taken as Exclusive, which can only add a snoop.
     - ``conflict``

Findings on the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - h0 has reads of 55 lines outstanding and h1's exclusive reads of the same lines take 55 entries, each snooping h0. h0 answers each BISnp with BIConflict and holds its BIRsp until the acknowledge. With one entry left, which is kept for replays, each BIConflict waits in its bank queue for an entry credit it never needs.
     - serious
     - Pass and Error requests have a pass queue in each bank and need only their result slot (finding 27). A Pass or Error request in the skid register goes past a new request that waits in the input register for room in its bank queue. The transaction layer keeps at most 54 new requests outstanding, which leaves the hosts too few requests to hold every usable entry with a withheld BIRsp (Snoop filter specification, BIConflict and the traffic limit). The case as written has 110 requests outstanding and lies outside that limit.
     - ``stall`` (BIConflict behind four queued and one waiting new request to one bank, tracker full); message model with the input stage (``messages_input_blocked`` deadlocks, ``messages_input_bypass`` finds no error)
   * - 15
     - A set-wait replay of Y inserts Y Exclusive into a set whose other seven ways are Pending. A miss two cycles later evicts Y, the only way not Pending, and allocates a second entry for Y while the first still lives. A request to Y can then pass the victim's snoop.
     - serious
     - Every replay that leaves its line in the set writes it Pending, including a replay that inserts it. A release that misses changes nothing.
     - ``conflict`` (all-Pending set)
   * - 16
     - Request N matches entry E in TM and links in WR two cycles later. E's release, two cycles behind N, is checked in TM while N is in WR. If the lookup in WR is not counted, E is freed with N on its list and N is lost.
     - moderate
     - The release grant counts lookups that matched the entry in DE and WR. The free without release also counts the one in TM.
     - ``conflict`` (last BIRsp delayed 0 to 6 cycles)
   * - 17
     - A lookup two cycles behind one that found a double error takes that lookup's unchanged set as clean, inserts a line without a snoop, and writes fresh check bits over the corrupt set.
     - moderate
     - Never forward from a lookup that found a double error. The SRAM data, which still shows the error, is used instead.
     - ``ecc``
   * - 18
     - A Pending line whose hosts were all snooped is read by its replay. One reading makes it a miss and inserts the line a second time.
     - moderate
     - A Pending line always hits.
     - ``conflict``
   * - 19
     - The top's gate enable left out tracker work. On an idle filter, a BIRsp that is dropped or a BISnp that is sent is not counted, and a BISnp ready register behind the gate would never send.
     - moderate
     - The top's enable includes tracker ``busy`` and a BIRsp at the port or in the input register. The BISnp ready register is on the ungated trunk.
     - ``birsp``, ``idle``
   * - 20
     - The host-present bit of a host is cleared while its BISnp is queued. One reading skips the BISnp and the entry waits forever for its BIRsp.
     - moderate
     - The mask applies when an entry is allocated or re-armed. A BISnp already owed is still sent and awaited.
     - ``registers``
   * - 21
     - A core reset shorter than one ``reg_clk`` period falls during a register read.
     - moderate
     - The read returns either the value before the reset or the value after it. The core's read data register is not reset.
     - ``core_reset``, ``reset_min``
   * - 22
     - With only BISnpInv and a Pending line with one host taken as Exclusive, two readers of one line snoop each other after the first conflict.
     - moderate
     - Accepted: each snoop is safe, and the cost falls only on lines that have had a conflict. Recorded as a performance limit.
     - ``conflict``
   * - 23
     - Replays offered lowest entry first can hold off other entries while the first keeps re-arming.
     - minor
     - Replays are offered in round-robin order of entries.
     - ``conflict``
   * - 24
     - Generations restart at zero after a core reset, so a late BIRsp from before the reset is taken by the entry's first new allocation if it names the same host.
     - minor
     - Fixed (finding 28). The top drops and counts every BIRsp taken before the first credit after a core reset, and the transaction layer must deliver or discard every BIRsp from before the reset before it returns that credit. The generation still restarts at zero, because the reset must clear it for the four-state simulation.
     - ``core_reset``
   * - 25
     - A request whose ready flop is high when ``core_rst_n`` falls mid-cycle is counted as accepted by the sender and dropped by the core.
     - minor
     - The ready outputs pass through one AND with the synchronized reset, which asserts without a clock edge.
     - ``core_reset``
   * - 26
     - An ECC injection armed during the tag clear and a lookup two cycles behind an injected write.
     - minor
     - Injection applies only to lookup writes. A lookup two cycles behind takes the forwarded set, which has no flip, so the flip is lost if that lookup writes. Stated in the interface note.
     - ``ecc``

Findings from a second review of the plan
-----------------------------------------

A second review of the plan raised six cases.
Two of them needed a change in the top level.
The other four were traced through the RTL of the tag bank, the tracker and the scheduler, and hold as built. The specification now states their rules.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - h0 and h1 share a page and ask for every line exclusive. h0's requests take 55 entries, each snooping h1. h1 answers with BIConflict and holds its BIRsp until the acknowledge, and its BIConflicts arrive behind its own new requests. A BIConflict behind a new request that waits for an entry credit in the same bank queue never issues, so the filter hangs.
     - serious
     - Each bank has a pass queue of two entries for Pass and Error requests. Its head issues when its bank may be issued and it has a result slot, without tracker credits, and goes past new requests that are not yet issued. When both heads of a bank may issue, the older one by arrival goes. Replays keep their priority. The input-register case stays open (finding 14).
     - ``stall``
   * - 28
     - A BIRsp for a BISnp sent before a core reset arrives after the reset and is taken by a new allocation of the same entry, generation and host.
     - moderate
     - The top drops and counts every BIRsp taken before the first credit after a core reset. The interface note requires the transaction layer to deliver or discard every such BIRsp before it returns that credit.
     - ``core_reset``
   * - 29
     - Entry E for X has the list R0, R1. R0 replays and writes X. If X left Pending it could be chosen as a victim while R1 still waits, and a second entry for X would be allocated.
     - serious
     - None needed. Every replay leaves its line Pending, whether it hits or inserts the line, and only the release turns the line into the state it stands for.
     - ``conflict``
   * - 30
     - All 128 replay slots are in use and every list is ready. A replay that needed a new slot could never issue.
     - serious
     - None needed. A replay keeps its own slot until its WR, and keeps it after WR when it re-arms. The scheduler checks no slot credit for it.
     - ``stall``
   * - 31
     - A miss into a set whose eight ways are all Pending has no victim to take.
     - moderate
     - None needed. It takes an entry for its own address with no snoop and waits at the head of its list until a release in that set.
     - ``conflict``
   * - 32
     - A set with a double error is rewritten or forwarded to the next lookup, which then sees it clean and inserts or decides on corrupt tags.
     - serious
     - None needed. The set is neither written nor forwarded, so every later lookup of the set finds the error again until core reset clears the set. New requests and replays are forwarded with poison set, and a linked request is when it replays.
     - ``ecc``
   * - 33
     - After the tree the root gate enable registers and the egress clock gates see the clock 183 ps before the port registers, from which the port budgets count. ``m2s_req_valid`` fed the top's enable register and ``mc_req_ready`` the output register's gate enable, so both missed before any logic (-325 ps at 470 ps).
     - serious
     - No port input reaches a gate enable. The input and skid data registers load whenever they are free, and a request waits in the input register until the top's gate is open, which costs one cycle from idle (9 cycles for an isolated hit). BIRsp passes a port register that loads every cycle, and so does the BISnp credit pulse before the credit counter. Egress has two output slots that take a request only while one is free before the edge, so ``mc_req_ready`` reaches three flops.
     - ``workload`` (hit latency 9 from idle); ECO what-if after the tree of the changed top
   * - 34
     - ``core_rst_n`` reaches the tracker with a 450 ps budget and fans out to every entry's valid flop and the list state (-82.8 ps in run ``conflict_tracker_route_1``).
     - moderate
     - The tracker registers its reset once at its edge, so it leaves reset one cycle after the rest of the core. The banks' tag clear keeps every tracker input idle in that cycle. The register is cleared asynchronously, so the tracker never runs an edge on its power-up state.
     - ``core_reset``, ``reset_min``; tracker sign-off after the change
   * - 35
     - With a square tracker (116.1 um) taller than a bank (89.1 um), the south banks' 274 signal pins and the west and east port wires all had to turn north through the 8 um gaps beside the tracker to reach the top logic, which starts above the tracker. Global routing of the top overflowed in those gaps and at the channel mouths (19,600 overflow, 8,388 congested cells in a trial run).
     - serious
     - The tracker is exactly as tall as a bank (149.58 x 89.1 um), so the top logic starts at the channels, and the gaps beside it are 9.7 um, since 8.1 um still overflowed at the east gap. The die grows to 414.18 x 191.16 um (ratio 2.17).
     - Top global route after the change
