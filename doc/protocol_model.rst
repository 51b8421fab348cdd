Protocol model of the NoC read path
===================================

The top level fetches every beat of a tile with a tagged read on the memory NoC. The request generator (``ssb_reqgen``) gives each pipe a ring of 64 tags, the NoC returns the reads in any order, and the reorder buffer (``ssb_rob``) puts them back into request order before the distributor (``ssb_distributor``) hands them to the pipes. Ordering, tag reuse and the two resets are the hazards of this path, so its protocol is checked with Murphi models. Two models live in ``model/``, and ``make model`` runs them with rumur (Debian package ``rumur``, v2025.02.02).

Protocol as modeled
-------------------

Normal operation:

- Pipe p owns tags {p, index} with index 0 to 63, used in ring order. A tag is in use from the cycle its request is issued until its release is scheduled; the models take the issue and the first presentation as one event. A pipe presents a request only while fewer than 64 of its tags are in use.
- One request is presented at a time, with valid, address and tag held until the NoC takes it. The pipes share the channel round robin.
- The NoC returns each request exactly once, in any order and after any latency, and holds a presented response until ``noc_rsp_ready`` takes it.
- A return is held in a register at the port for one cycle. In the next cycle its tag is looked up, and the beat is written at its tag in the single-port SRAM, which sets the tag's returned flag.
- A release takes the oldest in-use tag of a pipe when its flag is set and the pipe's distributor buffer has room. It is scheduled two cycles before its read. ``noc_rsp_ready`` (a register) is low in the cycle between, so that no return taken there is written in the read cycle. Pipes that can release are served round robin, and no release is scheduled in the cycle after another.
- The distributor passes each pipe's beats on in release order and frees a buffer entry when the pipe has taken that beat's points.

Special cases:

- A return whose tag is not outstanding is taken, dropped and counted as stray, and changes no tag state or data.
- ``rst_n`` clears the whole block and is asserted together with the reset of the NoC read channel, so nothing sent before it returns after it.
- ``CTRL.RESET`` stops new requests, lets a presented request finish its handshake, keeps taking returns, waits until no tag is outstanding and every scheduled release has read its beat, then clears the tag rings, flags, distributor and descriptor queues and restarts every ring at index 0.

Message model
-------------

``model/noc_rob.m`` works at the level of messages, at the smallest size at which requests collide. Every rule is one event: a request presented, taken by the NoC, a response presented, taken by the block, a release scheduled, a release read, a pipe taking a beat, a write of ``CTRL.RESET``, the datapath clear and ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Design
     - Model
   * - Pipes
     - 4
     - 2
   * - Tags a pipe ring
     - 64
     - 3 (``RING``)
   * - Distributor buffer a pipe
     - 3 beats
     - 2 beats
   * - Responses in flight
     - up to 256
     - up to 7, as an unordered set
   * - Data of a request
     - 512 bits from memory
     - (pipe, sequence number since the last reset, modulo two laps)

The NoC holds its responses as a set, kept sorted so that arrival order does not multiply the states. Idle fields (an empty channel, a free SRAM word, an empty buffer entry) are undefined. Each message carries two flags that the hardware does not have. The stale flag is set on every message in flight at a datapath clear or at ``rst_n``, and the copy flag marks the two halves of a duplicated response.

A second run of the same model turns on ``ILLEGAL_NOC``, under which the NoC may duplicate one response in flight. It shows that the stray path keeps the data and order right. That run is cut to two tags a ring.

Pipeline model
--------------

``model/rob_pipeline.m`` takes one pipe cycle by cycle, because the reorder buffer reads its flags in one cycle and changes them in later ones. One rule is one ``clk`` cycle, with every input as a free choice: which tag the NoC presents, whether a request goes out, whether the pipe frees a buffer entry, and whether ``CTRL.RESET`` or ``rst_n`` arrives. Its state is the flags table, the SRAM words, the head pointer, the return register (a valid bit and the tag), the two release stages (scheduled and reading), the ``noc_rsp_ready`` register, the buffer fill and the drain state. As in the RTL, the head pointer moves at the schedule and the buffer slot is taken then. The model has three tags, a buffer of three beats, and only the stalls and bypasses that the protocol above states.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - How it is checked
   * - Ownership: a tag is requested only when no message of its current generation is in flight
     - message
     - assertion at every request
   * - Expected messages: a response for a tag that is not outstanding is an error unless it is a copy or stale
     - both
     - assertion at every response handshake, in the pipeline model at the write that follows it
   * - No stale return is taken as data after ``CTRL.RESET`` or ``rst_n``
     - message
     - assertion at every response handshake
   * - Data: a return carries its own request's data, and a release reads the data of the pipe's next sequence number
     - both
     - assertions at the handshake and the release read
   * - Order: each pipe takes its beats in request order, and only its own
     - message
     - assertion when a pipe takes a beat
   * - A release reads a written word, never twice, in ring order, and never in a cycle with a return write
     - pipeline
     - assertions in the cycle rule
   * - ``noc_rsp_ready`` is low exactly in the cycle before each release read
     - pipeline
     - invariant
   * - The datapath clear never drops a return that is still to be written
     - pipeline
     - assertion at the clear
   * - No deadlock
     - both
     - rumur's deadlock check in stuttering mode
   * - Progress: with resets stopped, every request is released and every buffer drains
     - both
     - liveness
   * - The stray path is exercised
     - message with ``ILLEGAL_NOC``
     - cover

Resets can fire in any state, which would make the deadlock check and the liveness property hold trivially. A model-only flag therefore lets one rule stop all resets for the rest of a run. Every state is reached once with resets still allowed and once with them stopped, and the checks of progress apply to the second copy.

Rules for the specification
---------------------------

The protocol left these points open, and the models settle them. The interface specification must state each one.

1. A tag is in use from the cycle its request is issued (the models take that as the cycle it is first presented), not from its handshake. It is outstanding from the handshake until its return.
2. During the drain of ``CTRL.RESET`` no release is scheduled. A release scheduled before the write completes its read, and returns taken during the drain set their flag and may drop their data.
3. The datapath clear waits for three things: the handshake of a request presented before the write, the return and the SRAM write of every outstanding tag, and the read of a release already scheduled. A return in the port register keeps its tag outstanding until the end of its write, so waiting for the outstanding tags covers it. The clear does not wait for releases, because releases have stopped and a returned beat would otherwise hold the drain forever (fault 5 below).
4. ``noc_rsp_ready`` stays high through the drain, apart from the cycle before the read of a release that was already scheduled, and is low only during the clear itself.
5. A second write of ``CTRL.RESET`` during a drain has no effect. The drain runs to its end.
6. No release is scheduled in the cycle after another release is scheduled. Releases then come at most every second cycle, and ``noc_rsp_ready`` is never low in two cycles in a row. In the protocol as first stated the head pointer moved at the read, and this rule kept a pipe from releasing its head twice (the first trace below). The RTL moves the head pointer at the schedule, and the pipeline model with this rule removed finds no fault (12,564 states), so the rule now serves the ready pattern and the bandwidth figure, not order.
7. A return is written in the cycle after its handshake, and the scheduler sees its flag in the cycle after the write. A return that moves in cycle t can therefore be scheduled in cycle t+2 and read in cycle t+4 at the earliest. Nothing bypasses the return register.
8. The round robin among pipes needs no particular order for correctness. The models leave it as a free choice.
9. A duplicated response is dropped only if it arrives while its tag is not outstanding. A copy that arrives after its tag has been requested again is taken as that request's data, because the tag carries no generation. The NoC must therefore return each request exactly once, and the stray count covers only the first case. The lookup is made on the port register, so a return that moves in the cycle in which its request moves already finds the tag outstanding.
10. ``rst_n`` is safe only because the NoC read channel is reset with it. A response kept in flight across ``rst_n`` is taken as data by the first request that reuses its tag (fault 3 below).
11. A release is scheduled two cycles before its read, and ``noc_rsp_ready`` is low in the cycle between. With ``noc_rsp_ready`` low in the read cycle instead, a return taken in the cycle before is written in the read cycle (fault 2 below).
12. A tag is free again in the cycle after its release is scheduled. Its next request moves in the read cycle at the earliest, and its return is written after that, so the old beat is always read first.

Counterexamples
---------------

The protocol as first stated had one fault, found by the pipeline model when the head pointer still moved at the read. The other traces below come from the deliberate faults, and each shows a rule that the RTL must keep. Every trace is a directed test in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Trace
     - Rule
   * - ``model_back_to_back_release``
     - pipeline, the protocol as first stated
     - Tags 0 and 1 return, tag 0 is scheduled, and in the cycle of its read the scheduler still sees tag 0 at the head with its flag set, so it schedules tag 0 again and releases it twice.
     - 6
   * - ``model_stale_after_ctrl_reset``
     - message, fault 1
     - Pipe 0 requests tags 0 and 1, ``CTRL.RESET`` is written, the response of tag 0 is presented, the ring restarts at once and tag 0 is requested again, and the old response is taken as the new request's data.
     - 3
   * - ``model_stale_after_rst_n``
     - message, fault 3
     - Tag 0 of pipe 0 is in flight at ``rst_n``, the ring restarts and tag 0 is requested again, and the old response is taken as data.
     - 10
   * - ``model_clear_waits_for_returns``
     - message, fault 5
     - Tag 0 of pipe 1 returns, ``CTRL.RESET`` is written before its release is scheduled, and the clear waits for a release that can no longer happen.
     - 3
   * - ``model_duplicate_after_reuse``
     - message with ``ILLEGAL_NOC``, fault 4
     - A copy of tag 0's response stays in flight while tag 0 is released and requested again.
     - 9

In the stale traces the old response carries the same data value as the new one, since both are sequence number 0 of the same pipe. Only the stale flag exposes them, so the directed tests give the tile after a reset other addresses and data.

Deliberate faults
-----------------

``make model MODEL_FAULT=n`` sets the constant ``MODEL_FAULT`` in every model before translation. Each value breaks one rule, and the run must fail.

.. list-table::
   :header-rows: 1

   * - ``MODEL_FAULT``
     - Broken rule
     - Reported
   * - 1
     - ``CTRL.RESET`` clears and restarts the rings without waiting for outstanding returns
     - ``stale response accepted as data``
   * - 2
     - ``noc_rsp_ready`` is low in the read cycle instead of the cycle before
     - ``SRAM written and read in one cycle``
   * - 3
     - ``rst_n`` leaves the NoC read channel running
     - ``stale response accepted as data``
   * - 4
     - under ``ILLEGAL_NOC``, a copy may arrive after its tag is requested again
     - ``tag requested while it has an owner``
   * - 5
     - the datapath clear waits for every tag to be released
     - ``deadlock``

The run with ``make -f model/model.mk model MODEL_FAULT=1`` printed::

  model noc_rob: FAIL after 0 s (trace in build/model/noc_rob.log)
    Assertion failed: build/model/noc_rob.m:310.5-60: stale response accepted as data
  model noc_rob_duplicate: FAIL after 0 s (trace in build/model/noc_rob_duplicate.log)
    Assertion failed: build/model/noc_rob_duplicate.m:310.5-60: stale response accepted as data
  model rob_pipeline: PASS, 12228 states in 0 s
  make: *** [model/model.mk:21: model] Error 1

The run with ``MODEL_FAULT=2`` fails only the pipeline model, with ``Assertion failed: build/model/rob_pipeline.m:146.9-66: SRAM written and read in one cycle``. In its trace tag 0 is written in cycle 4 and scheduled in cycle 5, tag 1 is taken in cycle 6 while ``noc_rsp_ready`` is still high, and its write meets the read of tag 0 in cycle 7. Faults 3, 4 and 5 fail the message model as listed and leave the pipeline model passing.

What the models leave out
-------------------------

- Sizes. The models check two pipes with three tags a ring (two in the duplicate run) and one pipe in the pipeline model. The message model's buffer is two beats, not three, because three took 183 s for 11.2 million states, too close to the five-minute limit. A deeper buffer only lets a release wait less.
- Addresses, the beats that a row touches, the unpacking of points and the dropping of points outside a row. The distributor is a queue of whole beats.
- Descriptors and their queues. Requests go out whenever the ring allows, which covers every pattern a descriptor queue can give.
- The value of the stray counter, and ``EVENTS``. A dropped response is checked only for having no effect.
- The register domain. ``CTRL.RESET`` arrives as one event in the ``clk`` domain, and its crossing from ``clk_reg`` is a matter for the testbench.
- Reset lengths and the reset pipeline. Each reset is one event, and the pipeline model applies ``rst_n`` in one cycle.
- Throughput, latency bounds and fairness among pipes.
- In the pipeline model, the request channel's handshake, request register and skid (a request is issued, presented and taken by the NoC in one cycle), other pipes sharing the SRAM, and an illegal NoC.
- In the message model, cycle timing. A return is taken and written as one event, and a tag is freed at the release read, not at the schedule, because at this level nothing would keep the tag's next return from being written before the read. The pipeline model covers the earlier free with its timing (rule 12).

Results
-------

Measured with ``make -f model/model.mk model`` on 4 threads. The whole command, translation and compilation included, took 2 min 38 s. The message model reaches more states than before the port register was added (6,186,888 in the first run), because a return may now be taken while a release waits for its read.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``noc_rob``
     - 2 pipes, 3 tags, 2 beats
     - 7,396,488
     - 120 s
     - pass
   * - ``noc_rob_duplicate``
     - 2 pipes, 2 tags, 2 beats, ``ILLEGAL_NOC``
     - 1,825,824
     - 29 s
     - pass, stray path covered
   * - ``rob_pipeline``
     - 1 pipe, 3 tags, 3 beats
     - 12,228
     - 1 s
     - pass

Each run stops at 300 s (``MODEL_TIMEOUT``), and a time-out is a failure. The verifiers are built with ``cc -O2 -mcx16`` into ``build/model/``, where each run also leaves its log and any counterexample trace.
