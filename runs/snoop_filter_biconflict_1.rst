BIConflict behind a request waiting in the input register
=========================================================

Finding 14 of the Design review was open at the input register.
A new request whose bank queue is full stays in the input register and holds the skid register behind it, so a BIConflict that follows it waits for a tracker entry that it never needs.
When every entry that new requests may use waits for a BIRsp that a host holds until that BIConflict is acknowledged, the filter hangs.

Model
-----

The message model got the input and skid registers, the bank queue (4 entries) and the pass queue (2 entries) as built, and hosts that send BIConflict only for a line with a request of their own outstanding (Protocol models, Input stage).
The environment keeps the traffic limit ``max(E, Q + 2) - 1`` of the Snoop filter specification (BIConflict and the traffic limit), 5 at the model's size (one usable entry, one host, five lines).

.. list-table::
   :header-rows: 1

   * - Run
     - Input stage
     - States
     - Result
   * - ``messages_input_blocked``
     - as at commit ``7b45e00``
     - 2,345
     - deadlock in 16 steps
   * - ``messages_input_bypass``
     - with the pass past the input register
     - 741,105 (122 s)
     - no error
   * - ``messages_input_over_limit``
     - with the pass, one request over the limit
     - 124,319
     - deadlock

The counterexample is in ``tests/cases/model_biconflict_input.txt``.

Fix
---

A Pass or Error request in the skid register now goes to its pass queue past a new request that waits in the input register for room in its bank queue, when the top's clock runs and the pass queue has room (``rtl/request_ingress.sv``).
The skid register is then free and ``m2s_req_ready`` rises at the next edge.
The pass queue entry takes the order count of its own bank before the waiting request is written, so the scheduler sees it as the older one.

The transaction layer keeps at most 54 new requests outstanding (Snoop filter interface).
A hang needs every one of the 55 usable entries held by a withheld BIRsp, and each withheld BIRsp needs its host's own outstanding request to a distinct line, so 54 leave one entry that is always freed again.
At the built sizes the limit is set by the entries, so the limit alone would keep the present input stage out of the hang as well.
The pass matters for latency: while the tracker is full a BIConflict behind one waiting request leaves at once instead of waiting for an unrelated host's answer.

Test
----

The testbench holds the limit in every test and keeps its hosts to the BIConflict rule.
The stall test's case ``biconflict_input`` (``tests/cases/bench_biconflict_input.txt``) fills the 55 entries with victims whose host answers about 3000 cycles late, then sends five reads to bank 0 and a BIConflict behind them, and requires the BIConflict to leave within 30 cycles while the tracker is full.

.. list-table::
   :header-rows: 1

   * - RTL
     - BIConflict left after acceptance
     - Entries in use then
     - Case
   * - commit ``7b45e00``
     - 2,954 cycles
     - 32
     - fails (5 checks)
   * - with the pass
     - 8 cycles
     - 55
     - passes

On the RTL of ``7b45e00``:

::

    BENCH FAIL cycle 16649: BIConflict behind five requests of bank 0 left 2954 cycles after acceptance, tracker no longer full, limit 30 cycles with the tracker full

Not covered: the model leaves out the top clock gate, other banks and Error requests, and its passing run has one host and no host writes (Protocol models).
