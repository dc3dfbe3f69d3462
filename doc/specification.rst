Snoop filter specification
==========================

The snoop filter (``snoop_filter``) is the back-invalidate snoop filter of a CXL 3 shared-memory expander.
Up to four hosts share the expander's memory, and the filter records which of them may hold each line.
It issues BISnpInv to the holders before a request that conflicts with them reaches the DDR5 controllers.
The ports, message formats, request classes, decisions, orders and registers are in the Snoop filter interface note, which this document does not repeat.
Here we give the implementation: partitions, pipeline, credits, clocks, resets, floorplan and the sizes behind them.

The design is built in ASAP7 at 850 MHz (1176 ps) with a top level and two hardened partitions:

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``snoop_filter``
     - top
     - Input registers, steering, bank queues and pass queues, issue scheduler, egress, register block, BISnp credits, root clock gates, reset synchronizers
   * - ``tag_bank``
     - ``u_bank0`` to ``u_bank3``
     - 256 sets x 8 ways in four ``fakeram_256x64``, SECDED, PLRU in flops, the lookup pipeline
   * - ``conflict_tracker``
     - ``u_tracker``
     - ``TRACKER_ENTRIES`` CAM entries, BIRsp collection, replay lists in two ``fakeregfile_128x64``, BISnp queue

Pipeline
--------

Cycle numbers count from the cycle in which ``m2s_req`` is accepted (cycle 0 ends with the accepting edge).
Each row names the register loaded at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Where
     - Work
   * - 0
     - IN
     - top, west edge
     - ``m2s_req`` into the input register
   * - 1
     - ST
     - top
     - Class and bank hash, write the bank queue or the pass queue
   * - 2
     - IS
     - top
     - Scheduler picks one queue head or the replay, loads the issue register
   * - 3
     - RD
     - bank, tracker
     - Bank: set address to the SRAMs and PLRU read. Tracker: lookup into its TM register
   * - 4
     - TC / TM
     - bank, tracker
     - Bank: SECDED check and correction, forwarding. Tracker: CAM match, verdict register
   * - 5
     - DE
     - bank
     - Tag compare, victim, class decision with the tracker's verdict, new set
   * - 6
     - WR
     - bank, tracker, top
     - SRAM write, PLRU update, result to the top's per-bank result buffer, tracker allocation and link
   * - 7
     - EG
     - top, east edge
     - Round-robin pick among bank result buffers into the output register

The output slot drives ``mc_req`` in cycle 8, so a hit leaves 8 cycles after it was accepted while the top's clock is running.
From idle, the request waits one cycle in the input register for the top's clock gate (see Top level), and leaves after 9 cycles, one inside the 10-cycle limit.

Banks never stall.
The scheduler issues a lookup only when the lookup can complete, so each bank pipeline has fixed timing and no stall signal crosses a partition boundary.

Issue rules
~~~~~~~~~~~

In each cycle the scheduler issues at most one lookup.
A bank that was issued a lookup one or three cycles earlier is not issued again, because its single-port SRAMs read at issue + 1 and write at issue + 4.
A lookup issued two cycles after one to the same set takes that lookup's new set and PLRU bits in TC instead of the SRAM data (forwarding).
A replay or release from the tracker goes ahead of new requests when it can issue in that cycle; otherwise a new request may issue.

Each bank has two queues.
The bank queue (4 entries) holds new requests of the classes Exclusive, Shared, Uncached read and Evict.
The pass queue (2 entries) holds requests of class Pass or Error, which are BIConflict, reserved opcodes and out-of-range addresses.
Steering writes each request into one of the two by its class.

* A bank-queue head may issue when its bank may be issued, it has a result slot, and the tracker credits below cover it.
* A pass-queue head may issue when its bank may be issued and it has a result slot. It never takes a tracker entry or a replay slot, so it needs no tracker credit.
* When both heads of a bank may issue, the one that arrived first goes. A Pass or Error request therefore goes past new requests of its bank only while they wait for tracker credits.
* Among banks, the bank whose head has waited longest goes first. A bank gets a new head when it issues, or when a request is written into its two empty queues.

To tell which head arrived first, each pass-queue entry carries the number of bank-queue writes to its bank before it (3 bits, counted modulo 8), and the scheduler counts bank-queue pops per bank.
The pass head is the older one when the two counts are equal.
At most four bank-queue requests can be ahead of a pass entry, so the count does not alias.

This gives the following orders within a bank:

* Pass and Error requests leave in the order they arrived, because the pass queue, the bank pipeline and the result buffer are all in order.
* A Pass or Error request leaves after every lookup issued to its bank before it.
* A new request never goes past an earlier Pass or Error request.

A BIConflict thus keeps moving when the tracker is full of entries whose hosts hold their BIRsp until their BIConflict is acknowledged.

Steering takes requests from the input register in arrival order, with the skid register behind it.
A new request whose bank queue is full stays in the input register.
A Pass or Error request in the skid register then goes to its pass queue past it, if that queue has room, and the skid register is free again at the next edge.
Its order count is taken before the waiting request is written, so the scheduler sees the Pass or Error request as the older one.
A BIConflict therefore waits at the input only while both registers hold new requests whose bank queues are full.

BIConflict and the traffic limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Input stage and queues are finite, so the filter cannot take every request that the transaction layer may send ahead of a BIConflict.
Instead the transaction layer keeps at most 54 new requests (classes Exclusive, Shared, Uncached read and Evict) outstanding, from acceptance on ``m2s_req`` until their completion (Snoop filter interface, Cases where requests meet on one address or resource).
The limit follows from the tracker:

* A host sends BIConflict for a line only while its own request to that line is outstanding, and it withholds its BIRsp for that line only until the BIConflictAck.
* New requests wait only for tracker entries, since 54 outstanding requests cannot fill the 128 replay slots and result slots drain through egress. A new request issues while two entries are free.
* An entry whose hosts all answer is freed at once when its list was never used, and otherwise by its release lookup after its list has replayed. A release needs only its bank, and a replay needs one free entry, in case it evicts a victim. The tracker offers a replay only while an entry is free, so a replay that waits never holds back a release.
* So an entry that is never freed again either waits for a withheld BIRsp, or has all its hosts answered and a replay to make while no entry is free. The first kind needs the withholding host's own request to its line, and the second a request in its list, and both are outstanding requests.
* Entries hold distinct lines, so these requests are distinct. A hang needs at least 55 of them: either one entry stays free and each of the other 55 waits for a withheld BIRsp, or all 56 are in use and each is of one of the two kinds. The requests that wait at the input may be among them.
* With at most 54 outstanding, some entry is always freed again, the bank-queue heads issue in turn, and every request ahead of a BIConflict moves on. The BIConflict then reaches its pass queue and leaves.

The kept entry does not help here. A replay whose victim takes it can leave every entry in use, with the victim's entry waiting for a BIRsp that its host withholds. The other entries then drain only because releases need no entry and are offered past replays that would need one.

In general, with ``E`` entries usable by new requests and a bank queue depth of ``Q``, a hang needs ``max(E, Q + 2)`` outstanding new requests, since the input and skid registers must both hold a waiting request, and ``max(E, Q + 1)`` without the pass past the input register.
The limit is one less.
At the built sizes (``E = 55``, ``Q = 4``) the entries set it, and the pass past the input register matters for latency: while the tracker is full, a BIConflict behind one waiting new request leaves at once, so its acknowledge, and the BIRsp that its host withholds, do not wait until some other entry frees.
The protocol model shows the hang and the fix at its smallest size, where the queue sets the limit (Protocol models).

The limit costs throughput only when the round trip from acceptance to completion is longer than 54 cycles (63.5 ns) at one request per cycle. The sustained rate is then 54 requests per round trip.
The testbench counts a request as complete when it leaves on ``mc_req``, the earliest completion possible, and holds the limit in every test.

Each issue of a bank-queue head or a replay must be covered by credits, counted from the latest values the partitions report and less the lookups still between issue and WR. A release sends no result and allocates no entry, so it needs none of them:

* a free slot in its bank's result buffer (4 per bank, one kept for replays), which a pass-queue head needs too,
* a free tracker entry (one of the 56 kept for replays, so new requests can use 55),
* a free replay slot (new requests only, since a replay never takes a new slot).

At most one replay or release is in flight at a time, so the kept entry and the kept result slot are always enough for a replay.
Some list can then always drain, and a tracker or egress stall never deadlocks.

Pass queue depth
~~~~~~~~~~~~~~~~

A pass head waits only for its bank and a result slot.
With ``mc_req_ready`` high it waits at most for one replay, for the heads of the three other banks and for the one-or-three-cycle rule of its bank, which is a few cycles.
Pass and Error requests are rare in normal traffic, because a BIConflict answers a BISnp and an Error request is a fault.
Two entries hold the head that waits and one request arriving behind it, so the input keeps moving through a short burst of Pass requests to one bank.
A full pass queue stops the input like a full bank queue, but it always empties by itself once the result buffer drains, so it cannot cause the hang described above.
Each entry holds the 96-bit request and the 3-bit order count.
Two entries cost 792 flops over the four banks, and four entries would cost 1,584 for bursts that only faults produce, so we use two.

Tracker sizing and throughput
-----------------------------

With no snoops the tracker is not involved, and the scheduler issues one lookup per cycle when banks take turns.
Each bank can take a lookup every second cycle, so four banks give twice the rate one input can bring.

With most requests evicting a line held by a host, each victim holds an entry from its WR until its last BIRsp has been taken and the entry is freed.
That lifetime is the host's answer time H plus about 10 cycles (BISnp queue and output register, BIRsp input register, free).
Four entries are covered for lookups in flight and one is kept for replays, so by Little's law the sustained rate is ``(entries - 5) / (H + 10)``.
At 56 entries that is ``51 / (H + 10)``, which is at least one request per cycle for H up to 41.
In the measured window of the eviction workload the hosts answer in 20 to 40 cycles, so the input bounds the rate there.
At H = 50 the bound is 0.85, and at 32 entries and H = 30 it would be about 0.68.
The bound assumes BISnps leave back to back across entries, which the BISnp queue does while credits last.
The eviction workload of the testbench measures it.

Replays and releases go one at a time, about 8 cycles each from offer to WR, so requests that needed a snoop complete at about one per 16 cycles across the filter.

Partition ports
---------------

Both partitions share ``core_clk`` (from a root clock gate of the top), ``core_rst_n`` (synchronous, from the top's reset synchronizer) and ``scan_en``.
Their scan ports (``scan_in``, ``scan_out``) are in the RTL with ``scan_out`` tied low until scan stitching.

tag_bank
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Cycle
     - Function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     -
     - Scan chains
   * - ``lookup_valid``
     - in
     - 1
     - RD
     - Lookup for this bank, from the top's issue register
   * - ``lookup_kind``
     - in
     - 2
     - RD
     - 0 new request, 1 replay, 2 release
   * - ``lookup_request``
     - in
     - 96
     - RD
     - The request (for a release, only the address is meaningful)
   * - ``track_match``
     - in
     - 1
     - DE
     - The tracker has an entry for the address: the lookup is linked
   * - ``track_grant``
     - in
     - 1
     - DE
     - The release is granted
   * - ``ecc_inject``
     - in
     - 1
     - any
     - Flip bits at the next set write
   * - ``ecc_inject_double``, ``ecc_inject_first``, ``ecc_inject_second``
     - in
     - 1, 8, 8
     - any
     - Which code-word bits to flip
   * - ``ecc_injected``
     - out
     - 1
     - WR
     - The injection was applied in this write
   * - ``clear_done``
     - out
     - 1
     -
     - The tag clear after reset has finished
   * - ``result_valid``
     - out
     - 1
     - WR
     - A lookup is in WR
   * - ``result_forward``, ``result_request``
     - out
     - 1, 96
     - WR
     - Forward this request on ``mc_req`` (poison applied)
   * - ``result_hit``, ``result_miss``, ``result_blocked``, ``result_error``
     - out
     - 1 each
     - WR
     - Counter events
   * - ``result_ecc_corrected``, ``result_ecc_uncorrectable``
     - out
     - 1 each
     - WR
     - Counter events
   * - ``result_arm``, ``result_setwait``, ``result_hosts``
     - out
     - 1, 1, 4
     - WR
     - Allocate (new request) or re-arm (replay) the entry of the lookup's own address, with these snoop targets or waiting on the set
   * - ``result_victim``, ``result_victim_address``, ``result_victim_hosts``
     - out
     - 1, 32, 4
     - WR
     - Allocate an entry for the victim, address bits ``A[33:2]``, with these targets

The bank does not know its own index.
The tracker rebuilds the victim's ``A[1:0]`` from the bank number of the lookup and the hash.

conflict_tracker
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Cycle
     - Function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Scan chains
   * - ``host_present``
     - in
     - 4
     - any
     - CONTROL[3:0]
   * - ``lookup_valid``, ``lookup_kind``, ``lookup_entry``, ``lookup_bank``, ``lookup_request``
     - in
     - 1, 2, 6, 2, 96
     - RD
     - The issue register, as seen by the banks, with the entry of a replay or release and the bank number
   * - ``track_match``, ``track_grant``
     - out
     - 1, 1
     - DE
     - Verdict, registered at the end of TM
   * - ``result_valid``, ``result_arm``, ``result_setwait``, ``result_hosts``, ``result_victim``, ``result_victim_address``, ``result_victim_hosts``, ``result_ecc_uncorrectable``
     - in
     - 1, 1, 1, 4, 1, 32, 4, 1
     - WR
     - The result of the bank in WR (at most one), ORed by the top
   * - ``replay_valid``, ``replay_kind``, ``replay_entry``, ``replay_request``
     - out
     - 1, 2, 6, 96
     -
     - Next replay (kind 1) or release (kind 2), from registers
   * - ``replay_ready``
     - in
     - 1
     -
     - The top has taken the replay, from a register of the top
   * - ``bisnp_valid``, ``bisnp_data``
     - out
     - 1, 64
     -
     - Next BISnp, from registers
   * - ``bisnp_ready``
     - in
     - 1
     -
     - The top sends the BISnp this cycle (a credit is held), from a register of the top
   * - ``birsp_valid``, ``birsp_data``
     - in
     - 1, 24
     -
     - BIRsp from the top's input register, one per cycle at most, always taken
   * - ``birsp_unexpected``
     - out
     - 1
     -
     - Pulse for each dropped BIRsp
   * - ``free_entries``, ``free_slots``
     - out
     - 6, 8
     -
     - Registered counts, updated at the end of WR
   * - ``busy``
     - out
     - 1
     -
     - Registered: any entry valid, BISnp queued, replay pending or lookup in the pipeline

Tag bank
--------

One set is 8 ways of 30 bits (tag [23:0], state [25:24], presence [29:26]) and 9 SECDED check bits, 249 bits in all.
SRAM ``k`` (0 to 3) holds ways ``2k`` and ``2k + 1`` in bits [29:0] and [59:30].
Check bits 0 to 3 are in bits [63:60] of SRAM 0, check bits 4 to 7 in bits [63:60] of SRAM 1, and check bit 8 in bit 60 of SRAM 2.
The other spare bits are written zero.
The four SRAMs share address and enables, so one read returns the whole set and a write rewrites it.

* RD: the set index ``lookup_request[9:2]`` goes to the SRAM address. The PLRU bits of the set are read from flops.
* TC: the SRAM data is checked and corrected. When the lookup in WR is two ahead, in the same set, and did not find a double error, its new set and PLRU bits are taken instead. A forwarded set is clean. A lookup ahead that left the set unchanged is forwarded from too, which gives the same set as the SRAM.
* DE: tag compare on the corrected set, state decision with ``track_match``, victim choice, new set, new PLRU bits.
* WR: check bits for the new set, SRAM write when the set changed or was corrected, PLRU flop update, results out.

After ``core_rst_n`` the bank writes zero (all ways Invalid, check bits zero) to sets 0 to 255, one per cycle, then raises ``clear_done``.

A set with a double error is never written and never forwarded to the lookup behind it.
Every later lookup of that set, for any line in it, reads the error again from the SRAM, until the tag clear after the next core reset.
Such a lookup changes no way or PLRU bit, allocates or re-arms no entry, and raises ``result_ecc_uncorrectable``:

* a new request or a replay is forwarded with poison set (a replay then leaves its list),
* a new request that matches an entry is linked as usual, and is forwarded with poison set when it replays,
* a granted release frees its entry.

A miss that must insert into a set whose eight ways are all Pending raises ``result_arm`` and ``result_setwait`` with no hosts and no victim.
The tracker allocates an entry for the lookup's own address, sends no BISnp, and makes the request the head of its list.
A replay in the same case re-arms its own entry to wait on the set.

Conflict tracker
----------------

Each entry holds a valid bit, the 34-bit line address (the CAM), bank number, hosts still to answer, generation (6 bits), list head and tail, a flag for a list that was ever used, a flag for waiting on a full set, and a flag for a replay in flight.
Next pointers of the replay lists and a bit map of free slots are flops.
The two ``fakeregfile_128x64`` store the 96-bit requests, one slot per 128-bit row.

TM
~~

The lookup address is compared with every valid entry, and with the allocation that WR writes in the same cycle, so that back-to-back requests to one line see each other.
An entry being freed by a release in this cycle does not match. An entry whose last host answers gives way to a lookup in TM that matches it, and is not freed in that cycle.
A match is reported only for a new request that is not Pass or Error (the tracker decodes the class as the bank does).
A release is granted when its entry's list is empty, no host is awaited, and no lookup that matched the entry is in DE or WR (a lookup in WR links in this very cycle, so it counts).

WR
~~

* A new request that matched is linked at the tail of the matched entry's list.
* ``result_arm`` on a new request allocates an entry for the lookup's own address (hosts ``result_hosts & host_present``, or waiting on the set when ``result_setwait``) and links the request as its head.
* ``result_arm`` on a replay re-arms its entry, which keeps the replay at the head. Without it the replay is done and leaves the list.
* ``result_victim`` allocates an entry for the victim address with hosts ``result_victim_hosts & host_present``.
* A granted release frees its entry. Every entry waiting on a full set in the same bank and set may then replay.

A replay of an entry's list leaves the entry's line Pending.
A replay that hits the line keeps it Pending whatever its class, and one that inserts the line writes it Pending.
Only the release turns the line into the state it stands for.
So the line stays Pending while any request of its list is still to replay, and it cannot be chosen as a victim.

Entries are allocated from the lowest free number.
An entry is freed without a release when no host is awaited, its list was never used, and no lookup that matched it is in TM, DE or WR.

BISnp and BIRsp
~~~~~~~~~~~~~~~

Each allocation or re-arm that awaits hosts puts its entry number on a queue.
The head entry sends one BISnpInv per awaited host, lowest host first, one per cycle with ``bisnp_ready``, and then leaves the queue.
A BIRsp is checked against the entry named by its tag as the interface note states.

The top holds a flag that the first credit after core reset sets.
While it is clear, a BIRsp in the top's input register is not passed to the tracker and is counted as unexpected.
No BISnp can have been sent before that credit, so the tracker would drop such a BIRsp as well.
The flag makes the drop independent of the tracker's sent bits.

Replays
~~~~~~~

An entry may replay when no host is awaited and it is not waiting on a full set.
The tracker picks such entries in round-robin order, reads the head slot, and offers it as a replay, or offers a release when the list is empty and was used.
An entry with a list takes part in the pick only while a tracker entry is free, since its replay may evict a victim. With none free, only releases are offered, and they free entries for the replays.
Only one replay or release is in flight, from the offer until its WR.

A replay never takes a new replay slot.
Its request stays in its own slot from the offer until its WR, and stays there after WR when the replay re-arms the entry for a new snoop or a wait on a full set.
A replay is linked into no list, and the scheduler checks only the kept entry (for a victim) and the kept result slot for it. A release needs only its bank.
So with all 128 slots in use and every list ready, the lists still drain.

Top level
---------

* Input register and a one-entry skid register at the west edge, so that ``m2s_req_ready`` comes straight from a flop. ``m2s_req_valid`` reaches only the D pins of the valid, skid and ready flops. The data registers load whenever they are free, so no clock gate enable depends on a port input.
* The input register hands its request to the queues only while the top's clock gate is open for the next edge. From idle, a request therefore waits one cycle in the input register while the gate opens.
* Steering: class decode, bank hash, four bank queues of depth 4, four pass queues of depth 2, and a count of bank-queue writes per bank for the pass entries.
* Scheduler: issue rules and credits above, count of bank-queue pops per bank, replay holding register, issue register (one-hot bank valid, shared request bus to the four banks and the tracker).
* Egress: four result buffers of depth 4, round-robin arbiter, two output slots at the east edge with a head pointer, so ``mc_req_data`` is a two-way multiplexer of the slots. Eight copies of the head pointer select the multiplexer, each for 12 data bits. A request leaves a result buffer only while a slot is free before the edge, so ``mc_req_ready`` reaches only the slot valid and head flops.
* BIRsp port register at the west edge, which takes the port every cycle, and a second BIRsp register behind it, so that the tracker's clock gate has one edge to open. The credit pulse passes a port register before the credit counter (8 bits), so a credit counts one cycle after it arrives and the first-credit flag stays aligned with the BIRsp for the stale check. BISnp output register.
* Register block: the reg_clk half (handshake, holding registers, read data register) and the core half (request synchronizer, a synchronizer of the reg_clk half's reset, access, registers and counters). The core half's acknowledge level is reset with the reg_clk half and not by ``core_rst_n``, and the core makes no access until that synchronizer shows the reg_clk half out of reset. So no access comes from power-up state, and after a core reset no access starts while the acknowledge of the one before is still crossing, which keeps the read data stable from the acknowledge until the reg_clk half has taken it.
* Root clock gates and their enable registers.

Floorplan
---------

The die is a rectangle of 414.18 x 191.16 um (ratio 2.17), derived from the partitions and the channels between them:

* Four banks of 123.12 x 89.1 um stand in the corners, mirrored (``u_bank0`` R0 north-west, ``u_bank1`` MX south-west, ``u_bank2`` MY north-east, ``u_bank3`` R180 south-east), each with its signal pins near its corner at the die centre.
* The tracker (146.934 x 89.1 um with 56 entries) stands on the south edge in the centre column, with gaps of about 10 um to the banks on either side, which keep the east channel open down to the south edge. It is exactly as tall as a bank, so the west and east channels open straight into the top logic.
* The top logic fills the centre column above the tracker. The root clock gates stand in the first row above the tracker.
* The west and east channels between the bank pairs are 11.832 um high, within the 12 um limit, and hold the port registers of the west (transaction layer) and east (memory controller) interfaces next to their pins. The register and test ports are on the north edge.

Across the die there are two bank columns, the tracker and two gaps (413.1 um of core), and up the die two banks and a channel (190.08 um of core), with a 0.54 um inset on every side.

The partitions are sized for their utilization after routing, with the targets to the nearest percent: cells, taps and macros over the core.
The first routed runs gave the first sizes (``tag_bank_route_1``, ``conflict_tracker_route_1``), and the signed-off runs the present ones.
The bank of ``tag_bank_route_5`` covered 5,586 um2 (2,809 of them SRAMs) in a core of 120.96 x 88.02 um, 52.5%. A core of 122.04 x 88.02 um (10,742 um2) brings it to 52.0%.
The tracker of ``conflict_tracker_route_5`` covered 6,420 um2 in a core of 148.5 x 88.02 um, 49.1%. A core of 145.854 x 88.02 um (12,838 um2) brings it to 50.0%.
Both keep the bank's height, and the gaps beside the tracker grow from 9.72 to 9.96 um.
The square tracker of the same area (116.1 um) that came first stood 27 um above the channels and blocked their mouths, so the top's global route overflowed there.
With gaps of 8.1 um beside the tracker, the east gap still overflowed where the pins of ``u_bank3`` turn north, so the gaps are kept near 10 um.

RTL freeze
----------

The RTL was frozen at commit ``e54f0d2``, and the outline with it at 414.18 x 191.16 um.
A later change to the RTL or the outline needs a reason from a report, a review finding or a failing test, and the change record names it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The tracker's reset register is cleared asynchronously by ``core_rst_n``.
     - The bank's gate-level runs failed at time 0 (run ``tag_bank_route_2``), since the tracker ran one edge on its power-up state.
   * - The BISnp sender reads the head entry's key, generation and hosts through a one-hot copy of the head entry.
     - Setup missed by 53.5 ps from the head entry through the key multiplexer to the BISnp output register (run ``conflict_tracker_route_2``).
   * - Eight copies of the egress head pointer select the ``mc_req_data`` multiplexer.
     - A chain of six buffers from the head pointer to the 96 outputs (ECO what-if, run ``snoop_filter_ecowhatif_2``).
   * - The ``mc_req_data`` multiplexer of each 12-bit group is written as a choice between the two slots, where it was an index by the head copy. The function is the same.
     - Icarus Verilog rejected the indexed form, so the four-state simulation (an own check) could not run.
   * - The assertions in the RTL judge only from the first clock edge after time 0, and synthesis does not read them (``ifndef SYNTHESIS``). The netlists of the bank and the tracker are the same, byte for byte, as before the change.
     - With the asynchronous reset register alone, the bank's gate-level runs from a random start state still failed at time 0 (gate-level runs of the bank's synthesized netlist on 2026-12-24): the simulator can see a clock edge at time 0, before any reset has acted, and the tracker's list assertions judged that edge.
   * - A Pass or Error request in the skid register goes to its pass queue past a new request that waits in the input register for room in its bank queue.
     - Design review, finding 14: a BIConflict behind such a request waited for a tracker entry. The stall test's input-register case and the message model's input stage show it.
   * - A release lookup issues without a tracker entry or result slot credit, and the tracker offers a replay only while an entry is free, so a replay that waits never holds back a release.
     - The filter hung within the 54-request limit once a replay's victim had taken the kept entry and its host withheld the BIRsp: no replay or release could issue, and no entry was freed (test ``hang_limit``).
   * - The core half of the register port makes no access until a synchronizer of the reg_clk half's reset shows that half out of reset.
     - At power-up with a high request level from the reg_clk half's power-up state, the core performed an access with the holding registers' power-up contents (test ``register_power_up``).
   * - The core half's acknowledge level is reset with the reg_clk half instead of by ``core_rst_n``.
     - After a core reset the core performed a read again while its earlier acknowledge was still being taken, so the read data changed under the crossing (test ``read_core_reset``).
   * - OCCUPANCY returns the larger of the present count and the recorded highest count in its highest field.
     - A read in the cycle in which the count rose returned a highest field below the in-use field (test ``occupancy_peak``).

Clocks and resets
-----------------

``core_clk`` enters on the west edge and runs along the west channel to the root at the die centre.
Root clock gates (ICG cells, test enable on ``scan_en``) feed each bank, the tracker and the top's own logic.
Each enable is a register next to its gate, loaded with the OR of all work behind the gate:

* bank ``b``: reset or clear, a lookup to ``b`` issued in this cycle or the three before;
* tracker: reset or clear, a lookup issued in this cycle or the three before, ``busy``, a BIRsp in either BIRsp register;
* top: reset or clear, anything in the input, skid, bank or pass queues, issue pipeline, result buffers or output slots, a replay offered, a register access under way, tracker ``busy``, or a BIRsp in either BIRsp register (the top counts BISnp and unexpected BIRsp).

No port input reaches an enable register, because those registers sit at the die centre and see the clock several hundred ps before the port registers do.

The port registers of the west and east edges, the credit counter and first-credit flag, the enable registers and the synchronizers of the register port stay on the ungated clock, so that the first input can open the gates.
Synthesis adds clock gates for every enabled register group (PLRU per set, CAM per entry, pipeline registers).

``reg_clk`` enters on the north edge and clocks only the register port's handshake half.

Resets assert asynchronously and leave through two-flop synchronizers.
All other flops use synchronous reset from the synchronized reset, because ASAP7 has no scan flop with an asynchronous reset.
The tracker registers ``core_rst_n`` once more at its edge before it reaches its 56 entries, so it leaves reset one cycle after the rest of the core. Nothing reaches the tracker in that cycle, since the banks start their tag clear first. This register is cleared asynchronously, so the tracker enters reset together with the core.
In test mode (``test_mode`` high) the synchronizers are bypassed, so the resets come straight from the pins.

Clock skew budgets
~~~~~~~~~~~~~~~~~~

The top sets each partition's clock pin after the tree is built, from the mean clock arrival at the top's own ``core_clk`` registers and the partition's internal latency, which its view gives.
With every partition balanced to the top, a bank result reaches the tracker through the four-bank OR about 280 ps after it leaves the bank's pin, against the 200 ps that the port budgets give the top, and the worst path missed by 80.6 ps (placement estimates, on the placed top of ``snoop_filter_route_12``).
We spend clock skew on it instead:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clocked against the top's
     - Paths that pay for it
   * - Banks
     - 35 ps earlier
     - Top to bank (the issue register into ``lookup_*``, the tracker verdict into ``track_*``)
   * - Tracker
     - 35 ps later
     - Tracker to top and to the banks (setup), banks and top to the tracker (hold)

Bank results therefore have 270 ps at the top.
These are the arrivals that the tree builder happened to give ``snoop_filter_route_12`` (banks 37 ps earlier, tracker 33 ps later), which closed, now set by design.
