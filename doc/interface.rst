Snoop filter interface
======================

The snoop filter sits between the CXL.mem transaction layer and the memory-controller request bus of the expander.
It tracks which of four hosts may hold each 64-byte line, sends back-invalidate snoops (BISnp) before a request that needs them reaches memory, and forwards every other request unchanged.
This note gives what is seen at the ports and in the registers, fully enough to write a testbench from.
The pipeline, partitions and sizes behind it are in the Snoop filter specification.

Ports
-----

Every port but the register port and its reset is synchronous to ``core_clk`` (850 MHz, period 1176 ps).
Valid/ready ports transfer on a rising edge where both are high; the sender holds valid and data until then.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``m2s_req_valid``, ``m2s_req_data``
     - in
     - 1, 96
     - core
     - M2S request from the transaction layer.
   * - ``m2s_req_ready``
     - out
     - 1
     - core
     - Request accepted when high.
   * - ``m2s_birsp_valid``, ``m2s_birsp_data``
     - in
     - 1, 24
     - core
     - BIRsp from a host.
   * - ``m2s_birsp_ready``
     - out
     - 1
     - core
     - BIRsp accepted when high.
   * - ``s2m_bisnp_valid``, ``s2m_bisnp_data``
     - out
     - 1, 64
     - core
     - BISnp to a host. Each cycle with valid high carries one message.
   * - ``s2m_bisnp_credit``
     - in
     - 1
     - core
     - Each cycle high returns one BISnp credit.
   * - ``mc_req_valid``, ``mc_req_data``
     - out
     - 1, 96
     - core
     - Request to the memory controllers.
   * - ``mc_req_ready``
     - in
     - 1
     - core
     - Memory controllers take the request when high.
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 8, 32
     - reg
     - Register request, four-phase.
   * - ``csr_ack``, ``csr_rdata``, ``csr_error``
     - out
     - 1, 32, 1
     - reg
     - Register acknowledge, read data and error.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in function
     - Scan shift enable and test mode. Both are held low in functional use. ``scan_en`` may change only while ``core_clk`` is stopped, at least 10 ns after the last edge and before the next.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - core
     - Scan chains. In functional use ``scan_out`` follows the last flop of each chain and has no meaning, but is never unknown after reset.

Message formats
---------------

Bit positions are given for the port's data bus.
A line address ``A`` is physical address bits [51:6].
The filter covers bits [39:6], so ``A[33:0]`` below means physical bits [39:6].

M2S request (``m2s_req_data``, and unchanged on ``mc_req_data`` apart from the poison bit):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [45:0]
     - Line address, physical bits [51:6]
   * - [49:46]
     - Opcode
   * - [52:50]
     - Snoop type (carried, not used)
   * - [54:53]
     - Meta field
   * - [56:55]
     - Meta value
   * - [72:57]
     - Tag (carried, not used)
   * - [74:73]
     - Host index of the requester
   * - [75]
     - Poison
   * - [95:76]
     - Reserved (carried, not used)

S2M BISnp (``s2m_bisnp_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [45:0]
     - Line address, physical bits [51:6] (bits [45:34] are zero)
   * - [49:46]
     - Opcode, always BISnpInv (``4'h2``)
   * - [61:50]
     - BI tag: [55:50] entry number (0 to 55), [61:56] generation
   * - [63:62]
     - Destination host

M2S BIRsp (``m2s_birsp_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - Opcode, BIRspI (``4'h0``) is the only one accepted
   * - [15:4]
     - BI tag: [9:4] entry number, [15:10] generation
   * - [17:16]
     - Host that answers
   * - [23:18]
     - Reserved (ignored)

Request classes
---------------

The opcode and meta fields give each request a class.
A request whose address bits [45:34] are not all zero is out of range, whatever its opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Meta field, meta value
     - Class
   * - ``4'h0``
     - MemInv
     - any
     - Exclusive
   * - ``4'h1``
     - MemRd
     - ``2'b00`` (Meta0-State), ``2'b10`` (Any)
     - Exclusive
   * - ``4'h1``
     - MemRd
     - ``2'b00``, ``2'b11`` (Shared)
     - Shared
   * - ``4'h1``
     - MemRd
     - any other
     - Uncached read
   * - ``4'h2``
     - MemRdData
     - any
     - Shared
   * - ``4'h8``
     - MemSpecRd
     - any
     - Uncached read
   * - ``4'h9``
     - MemInvNT
     - any
     - Exclusive
   * - ``4'h4``
     - BIConflict
     - any
     - Pass
   * - ``4'hA``
     - MemClnEvct
     - any
     - Evict
   * - other
     - reserved
     - any
     - Error

Error-class and out-of-range requests are counted as request errors and forwarded with the poison bit set.
They change no tag, PLRU bit or tracker entry, are never blocked, and never wait for a tracker entry or replay slot.
Pass requests (BIConflict) behave the same way but keep their poison bit as received, unless their lookup finds a double-bit error, and are not counted as errors.
A request that arrives with poison set is handled by its class and keeps the bit.

Filter state
------------

The filter holds 4 banks x 256 sets x 8 ways.
For address ``A[33:0]``:

* the set is ``A[9:2]`` and the tag is ``A[33:10]``,
* the bank is ``A[1:0]`` XOR the XOR of the sixteen 2-bit groups ``A[3:2]``, ``A[5:4]``, ... ``A[33:32]``.

Each way holds a tag, a state and a 4-bit host presence mask.
The states are Invalid, Shared, Exclusive and Pending.
Shared may have several hosts present and Exclusive has exactly one.
Pending marks a line that is still in its set and has a tracker entry.
A Pending line always hits, whatever its hosts.
When a decision needs the state of a Pending line, a Pending line with one host present is taken as Exclusive, with several as Shared, and with none as holding no host (so no snoop is needed).
This can send a BISnp to a host that holds the line Shared, which is safe.

A lookup hits when a way that is not Invalid has the tag.
A lookup that inserts a line takes the lowest-numbered Invalid way, or else the PLRU victim among the ways that are not Pending.
If all eight ways are Pending, the request waits (see Blocking below).

PLRU is a 7-bit tree per set.
Bit ``p[0]`` chooses between ways 0-3 (0) and 4-7 (1), ``p[1]`` between 0-1 and 2-3, ``p[2]`` between 4-5 and 6-7, and ``p[3]`` to ``p[6]`` choose within the pairs 0-1, 2-3, 4-5 and 6-7 (0 picks the lower way).
The victim walk starts at ``p[0]`` and follows each bit, except that it takes the other half where the half it points to has no way that may be chosen.
A touch of way ``w`` sets every bit on the path of ``w`` to point away from ``w``.
A lookup touches the way it hits or fills when it is not linked, not Pass or Error, not a release, and has no uncorrectable error.
All PLRU bits are zero after the tag clear.

Decisions
---------

A lookup first checks the conflict tracker.
If the tracker holds an entry for the address, the request is linked at the tail of that entry's replay list (blocked), and nothing else changes.
Otherwise the class and the line's state decide.
``R`` is the requester's host bit, ``P`` the presence mask and ``O = P & ~R``.

.. list-table::
   :header-rows: 1

   * - Class
     - Line state
     - Snoop targets
     - New state when no snoop is needed
   * - Exclusive
     - hit, ``O`` empty
     - none
     - Exclusive, ``P = R``
   * - Exclusive
     - hit, ``O`` not empty
     - ``O``
     -
   * - Exclusive
     - miss
     - none
     - insert Exclusive, ``P = R``
   * - Shared
     - hit, Exclusive held by another host
     - ``O``
     -
   * - Shared
     - hit, otherwise
     - none
     - Shared, ``P = P | R``
   * - Shared
     - miss
     - none
     - insert Shared, ``P = R``
   * - Uncached read
     - hit, Exclusive held by another host
     - ``O``
     -
   * - Uncached read
     - hit otherwise, or miss
     - none
     - unchanged, nothing inserted
   * - Evict
     - hit
     - none
     - ``P = P & ~R``, Invalid when ``P`` becomes empty
   * - Evict
     - miss
     - none
     - unchanged

A request that needs no snoop is forwarded on ``mc_req``.
A request that needs a snoop takes a tracker entry for its own address, and the line becomes Pending with the targets already removed from ``P``.
A BISnpInv goes to each target that the control register marks present when the entry is allocated or re-armed, and the request waits at the head of the entry's list.
A target not marked present then is taken as answered at once.
A host that is marked absent later is still sent the BISnp already owed to it and is still awaited.

A line inserted into a full set evicts the victim way.
The victim's address takes a tracker entry, a BISnpInv goes to each host present in the victim way (as above), and the new request continues without waiting.
Every replay that leaves its line in the set writes it Pending, including a replay that inserts the line, because the line's entry still lives.
A release that misses changes nothing in the set.

Tracker entries and replay
--------------------------

The tracker holds ``TRACKER_ENTRIES`` entries (56 in this design), one per line address, and 128 replay slots shared by their lists.
One entry is kept for replays, so new requests can hold at most 55.
An entry lives from its allocation until its snoops are answered and its list has been drained.
While it lives, every lookup of its address that is not Pass or Error is linked into its list, so later requests to the line wait behind earlier ones.

A BIRsp is accepted when its opcode is BIRspI, its entry is allocated, its generation equals the entry's, and its host is still awaited and has been sent its BISnp.
It then clears that host.
Any other BIRsp is dropped and counted as unexpected.
The generation of an entry advances by one at every allocation and every re-arm.
After a core reset every generation is zero and the first allocation uses one.
A BIRsp for a BISnp sent before the reset is dropped when it arrives before the first credit (see Resets).
One that arrived later would be taken if the entry it names had since reached the same generation and awaited the same host, which the integration requirement under Resets rules out.

When every awaited host has answered, the entry replays its list in order, one request at a time.
Each replay is looked up again as a new request would be, but it is not linked into its own entry.
A replay that needs another snoop re-arms the entry (a new generation, new BISnpInv) and stays at the head of the list.
When the list is empty, a release lookup turns the line from Pending into the state it stands for (one host Exclusive, several Shared, none Invalid), and the entry is freed.
A release needs no free entry and no result slot, so it goes even while every entry is in use.
A replay may evict a victim, so an entry's replay starts only while some entry is free, and it never holds back a release.
An entry whose list was never used is freed when its last host answers, without a release.

Blocking on a full set: a miss that must insert into a set whose eight ways are all Pending takes a tracker entry for its own address with no snoop, and waits at the head of its list until a release in that set.
Requests to its line wait behind it.

Ordering
--------

The filter keeps these orders at ``mc_req``:

* Two requests with the same line address leave in the order they were accepted, unless the later one is Pass or Error.
* A Pass or Error request is never blocked and never waits for a tracker entry or replay slot.
  It can leave ahead of an earlier request to its line that was linked into a replay list, that was still waiting for a tracker entry or replay slot when the Pass or Error request was looked up, or that was waiting in the input register for room in its bank queue when the Pass or Error request was right behind it.
  The second case happens only while at least 50 of the 56 entries, or at least 123 of the 128 replay slots, are in use. The third needs four new requests to one bank in its bank queue.
  It leaves after every other earlier request to its line.
* Pass and Error requests to one bank leave in the order they were accepted.
* A request that is not Pass or Error never leaves ahead of an earlier Pass or Error request to its bank.
* Requests to different lines may leave in any order.

A Pass or Error request changes no tag, PLRU bit or entry, so the state of every line, the BISnp messages and the counters are the same as if it had left in order.
Only its place on ``mc_req`` differs.

A BISnp goes out after the decision that needs it.
BISnp messages for one allocation leave in increasing host number, and allocations are served in the order they were made.
A request that needs a snoop leaves on ``mc_req`` only after every BIRsp that it waits for has been accepted.

Cases where requests meet on one address or resource
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one line, back to back
     - Each sees the other's effect. The second is decided against the first's new state, or linked if the first took an entry.
   * - A request to a line whose entry exists
     - Linked, leaves after the entry's earlier list members in order.
   * - A request to a line that is being released in the same cycle
     - Decided against the released state, not linked.
   * - A request that evicts a line that has an entry
     - Impossible: such a line is Pending and is never chosen as victim.
   * - Last BIRsp of an entry while a request to its line is in flight
     - The entry is kept until that request has been linked. The request then replays.
   * - Two BIRsp for the same host and entry
     - The first is accepted and the second counted as unexpected.
   * - A BIRsp naming an entry that is free, or the wrong generation or host
     - Dropped and counted as unexpected.
   * - BIConflict from a host to a line with an entry
     - Forwarded, not linked. It needs no tracker credit, so it can leave ahead of the host's earlier requests to its bank that still wait for an entry or a replay slot, and leaves after the others. No line changes state.
   * - A request to the victim of an earlier miss, before the victim's snoops are answered
     - Linked into the victim's entry, replays after the answers and misses.
   * - All tracker entries or replay slots in use
     - ``m2s_req_ready`` stays high while the queues have room. New requests wait in their bank queue until an entry and a slot are free. One entry is kept for replays. Pass and Error requests need neither and leave past the waiting requests of their bank. A new request whose bank queue is full stays in the input register, and a Pass or Error request right behind it, in the skid register, goes past it to its pass queue. Integration requirement: the transaction layer keeps at most 54 new requests (Exclusive, Shared, Uncached read and Evict) outstanding, from acceptance until completion, and a host withholds a BIRsp only until the BIConflictAck of a BIConflict that it sent for the same line. Within this limit every entry whose hosts have all answered is freed again, and every BIConflict reaches its bank.
   * - No BISnp credits
     - BISnp messages wait in the tracker. Requests that need them wait in their lists. Others go on.
   * - ``mc_req_ready`` low
     - Each bank has four result slots and one of them is kept for replays. Issue to a bank stops when its slots are spoken for, then its queues fill, then ``m2s_req_ready`` falls.
   * - Host bit cleared in the control register while its snoop is queued or outstanding
     - The BISnp is still sent and its BIRsp still awaited. Later allocations skip that host.
   * - ECC injection armed and no write to that bank
     - The injection stays armed.
   * - BIRsp after a core reset, before the first credit or at the same edge
     - Dropped and counted as unexpected.

Latency and throughput
----------------------

A request that hits without needing a snoop, with all queues empty and ``mc_req_ready`` high, is accepted at rising edge ``k`` and is first presented on ``mc_req`` with valid high after edge ``k + 7``, so the memory controller takes it at edge ``k + 8``, when the filter had other work in the cycle before ``k``.
When the filter was idle, its clock gates open one edge later and the request is taken at edge ``k + 9``.
This is 9 cycles at most, within the 10-cycle limit.
A BIRsp taken at edge ``k`` reaches the tracker at edge ``k + 2``.

With ``mc_req_ready`` high, no snoops, and consecutive requests whose banks follow a repeating order of all four banks, the filter accepts one request every cycle.
A bank takes at most one lookup every second cycle, so requests that keep hitting one bank pass at one every two cycles at best.

Resets
------

Both resets assert asynchronously and leave synchronously.
``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles.
``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles.
Neither reset needs edges of the other clock.

``core_rst_n`` clears every tag, PLRU bit, tracker entry, queue, credit, counter and register of the core.
After it ends, each bank writes its 256 sets (about 260 cycles) and only then do ``m2s_req_ready`` and ``m2s_birsp_ready`` rise.
While the core is in reset or clearing, ``m2s_req_ready``, ``m2s_birsp_ready``, ``mc_req_valid`` and ``s2m_bisnp_valid`` are low.
The filter then holds no BISnp credits.
Credits are counted from the first cycle in which ``m2s_req_ready`` is high, so the hosts grant them again from then on.
The credit count saturates at 255. A credit counted in the cycle in which a BISnp is sent cancels it, also at 255.

No BISnp can be outstanding before the first credit after ``core_rst_n``.
So every BIRsp that the filter takes before the edge at which it takes that credit, or at the same edge, answers a BISnp sent before the reset.
It is dropped and counted in BIRSP_UNEXPECTED.
Integration requirement: the transaction layer must deliver or discard every BIRsp for a BISnp sent before a core reset before it returns the first credit after that reset.
A BIRsp that arrives later can be taken by a new allocation, because generations restart at zero.

The register port keeps running through a core reset:

* an access that the core performed before the reset began is acknowledged with the data it read, even when ``csr_ack`` rises after the reset has begun, because the acknowledge crosses a two-flop synchronizer (up to three ``reg_clk`` cycles); a write so performed is then cleared by the reset like every register,
* an access that the core had not performed when the reset began is performed once the core leaves reset (a write may then take effect twice, which leaves the same value).

A core reset does not reset the core's side of the handshake, so an access that the core has acknowledged is not performed again after the reset.
The data of an acknowledged read stays unchanged until ``csr_ack`` has risen and a new request has begun, a core reset included.
So a read cut by a core reset returns either the value before the reset or the value after it, and a write cut by it leaves either the written value or the reset value.

``reg_rst_n`` resets only the register port's handshake, on both sides.
``csr_ack`` stays low during it, and the core keeps running.
The core sees ``reg_rst_n`` through a synchronizer of its own, which asserts without a clock edge, and performs no access from power-up until the ``reg_clk`` side has been reset.
So an access never comes from the state in which the flops power up, whichever reset ends first and even when ``reg_clk`` starts late.
A write cut off by ``reg_rst_n`` may or may not have taken effect.
The read data register is not reset.

Register port
-------------

Four-phase handshake on ``reg_clk``: the requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, the filter raises ``csr_ack`` with ``csr_rdata`` and ``csr_error`` valid, the requester drops ``csr_req``, the filter drops ``csr_ack``.
The inputs must stay stable while ``csr_req`` is high.
``csr_rdata`` and ``csr_error`` stay valid while ``csr_ack`` is high.
An access takes about 8 ``reg_clk`` cycles.
A write takes effect in the core before ``csr_ack`` rises.

Addresses are byte addresses of 32-bit registers.
An address that is not listed or not a multiple of 4, and a write to a read-only register, set ``csr_error`` and have no effect; a read then returns zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x00``
     - CONTROL
     - RW
     - [3:0] host present mask, reset ``4'hF``. Other bits read zero and ignore writes.
   * - ``0x04``
     - STATUS
     - RO
     - [0] tag clear finished, [15:8] BISnp credits held.
   * - ``0x08``
     - OCCUPANCY
     - RO
     - [5:0] tracker entries in use, [13:8] highest entries in use since core reset, the present count included, [23:16] replay slots in use.
   * - ``0x0C``
     - ECC_INJECT
     - RW
     - [0] armed, [2:1] bank, [3] two bits, [11:4] first bit, [19:12] second bit. Other bits read zero and ignore writes. Bits [19:1] keep their value when armed clears.
   * - ``0x10``
     - CONFIG
     - RO
     - [7:0] ``TRACKER_ENTRIES`` (56), [15:8] replay slots (128).
   * - ``0x20``
     - REQUESTS
     - RO
     - Requests accepted on ``m2s_req``, counted when they leave the input and skid registers for a bank or pass queue.
   * - ``0x24``
     - HITS
     - RO
     - Lookups that hit, replays included.
   * - ``0x28``
     - MISSES
     - RO
     - Lookups that missed, replays included.
   * - ``0x2C``
     - EVICTIONS
     - RO
     - Victims that took a tracker entry.
   * - ``0x30``
     - BISNP
     - RO
     - BISnp messages sent.
   * - ``0x34``
     - BLOCKED
     - RO
     - Requests linked into a replay list.
   * - ``0x38``
     - ECC_CORRECTED
     - RO
     - Lookups that corrected a single-bit error.
   * - ``0x3C``
     - ECC_UNCORRECTABLE
     - RO
     - Lookups that found a double-bit error.
   * - ``0x40``
     - BIRSP_UNEXPECTED
     - RO
     - BIRsp dropped, including those taken before the first credit after a core reset.
   * - ``0x44``
     - REQUEST_ERRORS
     - RO
     - Out-of-range and Error-class requests.

Counters are 32 bits, wrap, and are cleared only by ``core_rst_n``.
Hits and misses count every new lookup and replay that is not linked, not Pass or Error, and has no uncorrectable error, so a request that waits for a snoop counts once for its first lookup and once for each replay. Release lookups are not counted.
BLOCKED counts every request linked into an entry that it did not allocate, a victim's entry included.
EVICTIONS counts every victim that takes an entry, even when none of its hosts is marked present.

A lookup writes its set when the new set differs from the one it read, or when it corrected an error.
ECC injection: while ECC_INJECT.armed is set, the next write of a set in the chosen bank flips the first bit, and the second bit too when [3] is set, of the 249-bit stored code word (0 to 239 are the eight ways, way ``w`` at ``30w`` to ``30w + 29`` as tag [23:0], state [25:24], presence [29:26]; 240 to 248 are check bits).
Armed then clears.
The tag clear after reset is not such a write.
The flip reaches only the SRAM, so a lookup two cycles behind in the same set takes the set without it, and if that lookup writes the set the flip is gone.
Bit numbers must be below 249, and the two must differ.
A later lookup of that set corrects a single flipped bit, counts it, writes the set back corrected, and goes on as normal.
It reports a double flip as uncorrectable, counts it, leaves the set, tags, PLRU and tracker unchanged, and forwards the request with poison set (a linked request is linked as usual, a replay is forwarded with poison and leaves its list, and a granted release frees its entry without touching the set).
The state codes are Invalid ``2'b00``, Shared ``2'b01``, Exclusive ``2'b10`` and Pending ``2'b11``.
