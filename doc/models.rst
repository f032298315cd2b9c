=====================================
Illite-IOC Protocol Models
=====================================

1. Design
=========

The line protocol of the agent (specification sections 3 and 4) and the slice
pipeline that carries it (specification section 5) are model-checked in
Murphi with rumur. Two models are kept, each at the smallest size at which
requests to one line collide.

* The message model (``model/ioc_message.m``) holds one line, the agent's
  tracker entries for it, two sockets and the channels between them. Each
  message is one atomic step, and any message that a state does not expect is
  an error.
* The pipeline model (``model/ioc_pipeline.m``) holds one slice, cycle by
  cycle, with its CAM, entry flip-flops, tally, mask and record macros and
  data banks. The sockets and the fabric are free inputs of each cycle.

Both models check ownership, data, order and deadlock. Each rule of the
specification that a model changed, or that it added, is written as a
constant. A replay run sets the constant back to the earlier rule and must
find the counterexample again, so that ``make model`` shows both the passing
protocol and the failure that each rule removes.

2. Message model
================

2.1 Contents
------------

The agent side follows the entry states and rules of the specification
(section 4). A DMA write is combined into the youngest entry of the line when
that entry is in FILL, WAIT or SNOOP, and otherwise takes a new entry chained
behind it. An incoming snoop is answered I without an active entry, CNFLT from
its first INV until the first ``wr`` beat, and is held from the first ``wr`` beat
until the entry is freed. The specification holds snoops from the cycle after
the commit picks the entry, which is earlier, so ``wr_cnflt`` is exact in both. The entry is freed, its REL sent and its
completions returned when the home has ordered the write.

The socket side contains the behaviour that the specification requires of a
socket, and a simple home for the line.

* A socket holds the line invalid, shared, modified or staged. A modified
  socket can store to the line and can evict it with a write-back.
* A socket can issue its own request (read or ownership) from invalid, shared
  or staged. It sends ``isn`` to every agent, and its home serves the request
  once every agent has answered. A request answered CNFLT by an agent is
  served only after the home has ordered that agent's write whose
  ``wr_cnflt`` names the socket. No request is served while any socket holds
  the line staged.
* An INV is answered FWDM from a modified line, which becomes staged, and
  FWDM again from a line staged for the same agent. An INV of the other agent
  that finds the line staged is held until its REL or RET. A socket with its
  own request outstanding answers CNFLT and drops a shared copy. Otherwise it
  answers I.
* REL drops a staged line and RET makes it modified again. Either one for a
  line that is not staged for that agent is an error.
* The home orders ``wr`` beats as they are handled and tells the agent when
  the second beat of a line is ordered, which stands for the return of its
  credit.

The channels and their order are listed in the following table.

.. list-table:: Channels of the message model
   :header-rows: 1

   * - Channel
     - Direction
     - Order
   * - ``snp``
     - agent to socket
     - in order on each port
   * - ``rsp``
     - socket to agent
     - none
   * - ``fwd``
     - socket to agent
     - none, except that the FWDM answer of a socket reaches the agent no
       later than its first beat
   * - ``isn``
     - socket to agent
     - none
   * - ``wr`` and ``isr``
     - agent to socket
     - in order within each channel. A ``wr`` beat is handled before any
       ``isr`` sent after it on the same port, and may pass an earlier
       ``isr``.

2.2 Properties
--------------

The data of the line is kept as two bytes, one for each beat. Each byte holds
the number of the DMA write that wrote it last, the value of a core store, or
the initial value, so that any stale byte differs from the expected one. A
ghost copy of the line, the latest value, is updated by every core store and
by each beat of a DMA write when the home orders it.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Kind
   * - One owner: at most one socket modified or staged, and none modified
       while an agent holds forwarded data that the home has not ordered
     - invariant
   * - Every shared or modified copy equals the latest value
     - invariant
   * - Memory equals the latest value when no socket or agent owns the line
     - invariant
   * - Each ordered beat leaves memory equal to the DMA bytes over the latest
       value, no socket is modified at that time, and the DMA writes of one
       agent are ordered in arrival order
     - assertion
   * - A read never returns data older than a completed DMA write
     - assertion
   * - A completion is returned only after the home ordered the write
     - assertion
   * - Every message finds a state that expects it
     - assertion
   * - No dead state: every state without an enabled rule has every write
       completed and every request served
     - deadlock check
   * - From every state, a state with every write completed and every request
       served can be reached
     - liveness (``message_live`` and ``message_agents`` runs)

2.3 Sizes
---------

The main run covers one agent and the liveness run a smaller configuration,
because the liveness search takes most of the time. The two-agent run is cut
down further to stay inside five minutes.

.. list-table:: Sizes of the message model runs
   :header-rows: 1

   * - Item
     - ``message``
     - ``message_live``
     - ``message_agents``
   * - Agents
     - 1
     - 1
     - 2
   * - DMA writes (byte masks free)
     - 2
     - 2
     - 1 for each agent
   * - Entries for each agent
     - 2
     - 2
     - 1
   * - Sockets (socket 0 is the home)
     - 2
     - 2
     - 2
   * - Own requests for each socket
     - 2
     - 1
     - 1, socket 1 only
   * - Forwarded and ``wr`` beats
     - one step each
     - one step each
     - both beats in one step
   * - Start states
     - memory current, or one socket modified
     - same
     - same

3. Pipeline model
=================

3.1 Contents
------------

The model advances one clock cycle for each rule. All registers and macros
are read at the start of the cycle and written at its end, so a macro read in
the cycle of a write to the same row returns the old word. The specification
leaves the timing between units open, so the model fixes it as listed in the
following table. Only the bypasses and stalls that the table names exist.

.. list-table:: Slice pipeline as modelled
   :header-rows: 1

   * - Cycle
     - Unit
     - Action
   * - t
     - Lookup
     - Searches the CAM and entry flip-flops, with a bypass of the decision
       applied in this cycle (allocation and combine). Decides to combine
       into the youngest entry of the line (FILL, WAIT or SNOOP with a free
       tag slot) or to allocate a free entry. Sets the combine-pending flag
       of the target, which holds the tally close in this cycle already.
   * - t + 1
     - Decision
     - Writes the CAM, the entry state and tag count, the mask row (a full
       row for an allocation, an OR for a combine) and the tag slot of the
       record row, and queues two bank beats.
   * - t + 2 and later
     - Bank write
     - One beat a cycle from the queue (two jobs deep), in cycles in which
       no merge beat is written. The last beat of a combine clears the
       pending flag, and the last beat of a FILL moves the entry to SNOOP or
       WAIT.
   * - any
     - Merge
     - A forwarded beat reads its mask bit (held while the entry's combine
       is pending or the commit uses the read port), ORs in a mask bit
       written in the same cycle, and writes the bank under the inverted bit
       in the next cycle, ahead of FILL and combine beats. Each write counts
       one written beat.
   * - any
     - Tally
     - Closes when both answers are in, the written beat count equals two
       for an FWDM, and no combine is pending. A CNFLT starts a new round.
   * - c, c + 1, c + 2
     - Commit
     - Reads the mask row, record row and bank beat 0, then bank beat 1,
       then sends ``wr`` and goes to DONE. The done report frees the entry
       and returns the completions of the tags read from the record.

A DMA write enters a two-line ingress in the cycle of its arrival. In each
cycle the inputs are free: a DMA write with one of three byte masks, an
answer on each socket lane, one forwarded beat, and the done report.

3.2 Properties
--------------

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - Property
     - Kind
   * - Every committed byte equals the DMA writes of the entry in arrival
       order over the forwarded data of the final round, and ``be`` equals
       the bytes of the DMA writes
     - assertion at each ``wr``
   * - Every tag combined into the entry is read from the record at commit,
       no tag slot is written twice or past the last slot, and each write is
       completed exactly once
     - assertion
   * - The tally never closes before both forwarded beats are written
     - assertion (DR-3)
   * - At most one entry of the line is past WAIT
     - invariant
   * - From every state, a state with every DMA write completed can be
       reached
     - liveness
   * - The search reaches a combine into SNOOP, a tally held by a pending
       combine, a merge held by a pending combine, a chained entry, a
       merged line with two tags, a lookup in the cycle that applies the
       last decision, and a merge beat that meets a queued FILL or combine
       beat at the bank port
     - cover

3.3 Sizes
---------

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Entries
     - 2
     - ``ENTRIES`` (32)
   * - Lines
     - 1
     - any
   * - Socket lanes
     - 2 (only socket 0 can forward)
     - 4
   * - DMA writes
     - 3
     - unbounded
   * - Tag slots for each entry
     - 2
     - 4
   * - Data
     - one byte for each beat
     - 32 bytes for each beat
   * - Bank write queue
     - 2 jobs
     - not yet specified

4. Results
==========

The runs of ``make model`` are listed in the following table. A check run
passes with no error. A replay passes when it finds its counterexample, and
its figures are those at the first error. The search is multithreaded, so the
first error found, and the states explored up to it, vary from run to run.
The figures are rumur's own, from one run with four threads.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Rule changed
     - Result
     - States
     - Time
   * - ``message``
     - none
     - no error
     - 8,665,885
     - 72 s
   * - ``message_live``
     - none
     - no error, liveness holds
     - 783,851
     - 41 s
   * - ``message_agents``
     - none
     - no error, liveness holds
     - 524,895
     - 34 s
   * - ``pipeline``
     - none
     - no error, liveness holds, every cover reached
     - 89,824
     - 55 s
   * - ``pipeline_no_merge_or``
     - merge without the OR of mask bits written in the cycle of its read
     - no error, liveness holds
     - 89,824
     - 57 s
   * - ``replay_free_on_send``
     - entry freed when the last ``wr`` beat leaves the port
     - read older than a completed write
     - 48,699
     - 0 s
   * - ``replay_no_staging``
     - FWDM invalidates the socket's line, no REL or RET
     - stale copy or two owners
     - 415
     - 0 s
   * - ``replay_answer_late_cnflt``
     - snoops after the first ``wr`` beat answered CNFLT
     - dead state
     - 724,084
     - 6 s
   * - ``replay_no_cnflt_bits``
     - no ``wr_cnflt``, the home waits for the next write
     - dead state
     - 673,450
     - 6 s
   * - ``replay_cnflt_any_time``
     - rule 3 with the CNFLT-sent bits of the close
     - stale shared copy
     - 244,413
     - 2 s
   * - ``replay_snp_any_order``
     - socket takes ``snp`` out of order
     - RET without a staged line
     - 725,732
     - 6 s
   * - ``replay_beat_before_answer``
     - a beat may reach the slice before its answer
     - dead state
     - 414,454
     - 3 s
   * - ``replay_agents_fwdm_again``
     - INV of the other agent answered FWDM again
     - RET without a staged line
     - 79,270
     - 1 s
   * - ``replay_agents_cnflt``
     - INV of the other agent answered CNFLT
     - home memory differs from the DMA bytes
     - 693,584
     - 7 s
   * - ``replay_retry_limit``
     - three retries of one entry made an error
     - retry limit reached
     - 80,145
     - 0 s
   * - ``replay_no_alloc_bypass``
     - lookup without the allocation bypass
     - tag slot written twice
     - 670
     - 0 s
   * - ``replay_no_combine_bypass``
     - bypass of allocations only
     - combine past the last tag slot
     - 2,287
     - 0 s
   * - ``replay_late_pending``
     - pending flag set from the registered decision
     - ``be`` or data without the combined bytes
     - 12,953
     - 1 s
   * - ``replay_no_pending``
     - no combine-pending flag
     - ``be`` or data without the combined bytes
     - 15,645
     - 0 s
   * - ``replay_answers_only``
     - tally closes on answers only
     - tally closed before the beats
     - 567
     - 1 s

5. Counterexamples
==================

Each counterexample below has a directed case in ``tests/cases`` with the
stimulus at the ports.

.. list-table:: Counterexamples and their cases
   :header-rows: 1

   * - Case
     - Failure found
   * - ``model_cnflt_pairing``
     - A socket's read, answered I before the INV, was outstanding when the
       INV arrived, so the socket answered CNFLT. Its read was then served
       with a shared copy, and its next request (an upgrade) was answered
       CNFLT. The entry counted the first CNFLT as I, committed, and the
       shared copy outlived the write.
   * - ``model_early_beat``
     - With ``rsp`` and ``fwd`` unordered, a forwarded beat reached the slice
       before its FWDM answer and was dropped as stale, so the tally waited
       for it for ever.
   * - ``model_snp_order``
     - A socket handled the retry's INV before the RET ahead of it, staged
       the line again, then took it back as modified.
   * - ``model_two_agents``
     - A socket answered the second agent's INV with FWDM again from a line
       staged for the first agent. The second agent merged the stale data.
       Answering CNFLT instead failed when the socket had its own request,
       which the second agent had answered CNFLT: the CNFLT counted as I and
       the second agent's partial write reached memory before the first
       agent's full line, which then overwrote it.
   * - ``model_free_before_order``
     - With the entry freed when its last ``wr`` beat left the port, a
       socket other than the home was answered I and read old memory while
       the beats still waited at the home (design review DR-1).
   * - ``model_fwdm_staging``
     - Without staging, a request answered I before the INV was served from
       old memory while the forwarded data was on its way to the agent.
   * - ``model_late_snoop``
     - An incoming snoop answered CNFLT after the first ``wr`` beat was not
       named in ``wr_cnflt``, and its home waited for ever. Without
       ``wr_cnflt``, the CNFLT answer reached a requester after the home had
       ordered the write, and the home waited for a later write.
   * - ``model_retry``
     - A socket whose ``isn`` was not yet delivered answered CNFLT to every
       INV, and the entry retried without bound.
   * - ``model_back_to_back``
     - Two writes on consecutive cycles allocated the same entry when the
       lookup did not see the decision applied in its cycle. With a bypass
       of allocations only, a combine read a stale tag count and used a slot
       past the last.
   * - ``model_combine_close``
     - The tally closed in the cycle of a combine decision. COMMIT read the
       mask and record rows in the cycle in which the combine wrote them, and
       the combined bytes and tag were lost (design review DR-4).
   * - ``model_fwd_delay``
     - A tally that closed on the answers alone committed before the
       forwarded beats were written (design review DR-3).

6. Decisions
============

6.1 Protocol
------------

The message model confirms the following rules of the specification. In
each case the replay of the earlier rule fails.

1. An entry is freed, and its completions returned, only when the home has
   ordered its write (design review DR-1).
2. A socket stages a line that it forwarded until REL or RET, and a retry
   sends RET and discards the merged bytes. A retry after FWDM then never
   loses the only current copy.
3. ``wr_cnflt`` and the holding of incoming snoops from the commit are both
   needed. Without either, a request that the agent answered CNFLT can wait
   at its home for ever.
4. The FWDM answer of a socket reaches the slice no later than its first
   ``fwd`` beat. Rule 9 drops a beat without an answer, so without this order
   the tally waits for ever.
5. There is no retry limit. The model finds no dead state and, in the
   liveness runs, every state can still reach the end of every write and
   request. Retries without bound remain possible when a socket's ``isn`` is
   delayed without bound, or when its home never serves a waiting request
   between a RET and the next INV of the line. The model has no fairness, so
   it cannot show that these do not happen.

The message model also shows that the following rules must be added or
changed.

6. A CNFLT answer counts as I only when the entry had answered that socket
   CNFLT before it issued the INV that is answered. The tally copies its
   CNFLT-sent bits when it issues each INV and uses the copy at the close,
   while ``wr_cnflt`` still names every CNFLT that the entry sent. Applying
   rule 3 with the CNFLT-sent bits of the close (rule 12 of the
   specification) leaves a stale shared copy (case ``model_cnflt_pairing``).
7. A socket handles the ``snp`` messages of one port in the order sent, so
   that a RET is taken before the INV of the retry.
8. An INV of the hub's other agent that finds a line staged is held by the
   socket, unanswered, until the line's REL or RET. Answering it FWDM again
   merges stale data, and answering it CNFLT fails when the socket has its
   own request outstanding.
9. The model's socket behaviour is assumed of every socket: a socket with its
   own request outstanding answers an INV with CNFLT and drops a shared copy,
   and its home serves the request only after every agent of the hub has
   answered the ``isn``, after it has ordered each write whose ``wr_cnflt``
   names the socket for every agent that answered CNFLT, and while no socket
   holds the line staged.

6.2 Pipeline
------------

The pipeline model confirms the following rules of the specification.

1. The combine-pending flag holds the tally close from the cycle of the
   combine decision. A flag that takes effect only from the registered
   decision lets the tally close in that cycle (design review DR-4).
2. The tally closes only when it has counted both written beats of each FWDM
   (design review DR-3).
3. With merge beats ahead of FILL and combine beats on the bank write port,
   the merge's OR of mask bits written in the cycle of its read is never
   needed. The run without it passes. An earlier run of the same model with
   FILL and combine beats ahead of merge beats also passed, so either
   priority is correct.

The pipeline model also shows that the following rule must be added.

4. The lookup bypass covers the decision of the previous cycle, which is
   applied in the lookup's own cycle: an allocation (the entry, in FILL with
   one tag) and a combine (the tag count raised by one). A bypass of
   allocations only lets a combine write past the last tag slot (case
   ``model_back_to_back``).

The bank write queue of section 3.1 is the model's own choice, because the
specification does not state how FILL beats wait for the bank port.

7. Limits
=========

The models leave out the following, so these items rest on the testbench and
on review.

* More than one line, and interference between lines through shared queues
  and credits. Head-of-line blocking of a ``snp`` channel by an INV that a
  socket holds (section 6.1, rule 8), and of a slice's incoming snoop input
  by a held snoop, are not covered.
* ``wr`` credits at the slice (a commit starts only with two credits) and the
  completion port's back-pressure on entries.
* Credits, link levels and resets, including the loss of initial credits
  when a receiver leaves reset before its sender (design review DR-5). The
  link-level rules of specification section 2.3 are left to the testbench,
  because the protocol's order does not depend on credit counts.
* Four sockets. The message model has two, the pipeline model two lanes.
* In the two-agent run, own requests of the home socket, and the single-beat
  steps of ``fwd`` and ``wr``, which the one-agent runs cover.
* In the main one-agent run, the liveness search, which the smaller
  ``message_live`` run covers.
* Fairness. The models show no dead state and, where liveness is run, no
  state from which completion is impossible. They cannot show that every
  write completes under every schedule (section 6.1, rule 5).
* The ring, the core registers and the completion merge of the top.

8. Running
==========

``make model`` generates each model with rumur, compiles it with
``gcc -O2 -mcx16``, and runs it with four threads and a limit of 300 s. A
time-out fails the run. Builds and logs go to ``build/model``, one set for
each run. Compiling a message model takes about a minute, so ``make -j4
model`` is faster. The verifier runs still go one at a time, under a lock, and
take about five minutes together. A single run
is made with ``make model-NAME`` (``model-message``, ``model-replay_no_staging``
and so on).
