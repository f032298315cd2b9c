============================================
Illite-IOC I/O Coherency Agent Specification
============================================

1. Design
=========

Illite-IOC is the I/O coherency agent of a four-socket server I/O hub. The
hub carries two agents, one for each half of its PCIe root ports. Every
inbound DMA write of a 64-byte line is hashed by line address to one of four
tracker slices. The slice allocates an entry, invalidates every socket's copy
of the line by a snoop broadcast, merges dirty data forwarded by a socket under
the DMA bytes, writes the line to its home socket and frees the entry once the
home has ordered the write. A completion is then returned to the root port.
The agent never keeps ownership of a line after the write.

The block is built at 850 MHz as three levels.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``ioc_slice``
     - ``u_slice0`` to ``u_slice3``
     - ingress, address CAM, data banks, tally, merge, commit
   * - ``ioc_fabric``
     - ``u_fabric``
     - snoop broadcast, answer return, write and forward crossbars,
       incoming snoop router, socket link credits
   * - ``illite_ioc``
     - top
     - DMA ingress, completion merge, register ring, core registers,
       reset synchronizers, test control

The slice size follows ``ENTRIES`` in ``ioc_pkg`` (32, range 24 to 40). A
snoop ``id`` is the slice number in bits 7:6 and the entry number in bits 5:0.

2. Clocks, resets and modes
===========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Relation
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - core, every port but the ring
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Every control register
resets synchronously. Wide data registers have no reset, because they are
written before they are read. ``rst_n`` is asserted asynchronously and released through
``ioc_reset_sync`` in the top, then registered in the top for each partition
and once more at the partition's input. ``ring_rst_n`` is handled the same way in the ``ring_clk`` domain. In test mode
the reset synchronizers pass the pin reset straight through.

2.1 Core reset alone
--------------------

A core reset (``rst_n`` low while ``ring_rst_n`` stays high) clears the slices,
the fabric and the DMA ingress. During it and until the logic behind each port
has left reset:

* ``dma_ready`` is 0 and ``cpl_valid`` is 0.
* Every socket port's ``*_valid`` and ``*_credit`` outputs are 0, and
  ``skt*_link_up`` is 0.
* A ring access to a core register completes with status ``CORE_RESET``. This
  includes an access whose read or write was in flight when the reset began.
* The core registers return to their reset values.

A core reset is a link reset. The socket end of every link must be reset with
it and must drop ``skt*_peer_up`` while it is in reset.

2.2 Ring reset alone
--------------------

A ring reset (``ring_rst_n`` low while ``rst_n`` stays high) clears the ring
interface only: its input and output stages, its forwarding buffer and its side
of the request handshake. ``ring_out_valid`` is 0 during it. The core keeps its
registers and its traffic. A core-side access in flight when the ring reset
began is finished by the core and its answer is discarded.

2.3 Credits and link levels
---------------------------

Every credit-based channel, at the socket ports and between the partitions,
follows the same rules.

1. The sender's counter is 0 in reset. It is raised by one for each credit
   pulse and lowered by one for each transfer. A transfer needs a count above
   zero.
2. The receiver returns at most one credit a cycle, when a packet leaves its
   input buffer (for ``snp``, on receipt). The home's ``wr`` credit is the one
   exception: it returns once the beat is ordered at the home (section 3).
3. The receiver grants its initial credits, one a cycle, only after it has
   left reset and has seen the sender's link level high. It never grants
   credits while the sender's level is low.

The link levels are ``skt*_link_up`` (agent to socket), ``skt*_peer_up``
(socket to agent), and between the partitions ``slice_up``, ``fab_up`` and
``top_up``. A level is registered and rises one cycle after its own logic
leaves reset. A receiver grants its initial credits in consecutive cycles.
Because a receiver waits for its sender's level, no credit is lost whichever
end leaves reset first.

.. list-table:: Initial credits
   :header-rows: 1

   * - Channel
     - Receiver
     - Credits
   * - socket ``rsp`` (to the agent)
     - fabric
     - 16
   * - socket ``fwd`` (beats), ``isn`` (to the agent)
     - fabric
     - 6 each
   * - socket ``snp``, ``wr``, ``isr`` (from the agent)
     - socket
     - set by the socket, at least 4 (``wr`` counts beats)
   * - top line bus to each slice
     - slice ingress
     - 4 lines
   * - slice ``snp`` to fabric
     - fabric
     - 4
   * - slice ``wr`` to fabric (beats)
     - fabric
     - 4
   * - fabric ``fwd`` to slice (beats)
     - slice
     - 4
   * - fabric ``isn`` to slice
     - slice
     - 2
   * - slice ``isr`` to fabric
     - fabric
     - 2
   * - slice completions to top
     - top
     - 4

3. Socket link channels
=======================

Each socket link port ``sktP_`` has six channels. A transfer is a cycle with
``valid`` high. ``rsp`` and ``isr`` answers carry a kind.

.. list-table:: Answer kinds (``rsp_kind``, ``isr_kind``)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - I
     - no copy, or a clean copy now invalid
   * - 1
     - FWDM
     - a modified copy, now staged for the agent, with two beats on ``fwd``
       (``rsp`` only)
   * - 2
     - CNFLT
     - the sender has its own request for the line outstanding
   * - 3
     - reserved
     - taken as I unless dropped by rule 9

.. list-table:: Snoop kinds (``snp_kind``)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - INV
     - invalidating snoop, sent to all four sockets together, answered on ``rsp``
   * - 1
     - REL
     - the agent has taken the staged line: the socket drops it. Not answered.
   * - 2
     - RET
     - the agent has discarded the staged line: the socket owns it again,
       modified. Not answered.

A socket that answers FWDM keeps the line staged: it neither changes nor
supplies it, and any request for it at the home waits, until a REL or RET for
that line arrives. An INV from the same agent that finds the line staged is
answered FWDM again with the same data. A socket sends its FWDM answer no later
than the first ``fwd`` beat of that line, and the beats may come in either order
and need not be consecutive. REL and RET carry the ``id`` of the entry's INV.

A socket handles the ``snp`` messages of one port in the order in which they
arrive. An INV from the hub's other agent that finds the line staged is held by
the socket, unanswered, until the REL or RET for the line arrives, and is then
answered by the line's state at that time. A socket with its own request for
the line outstanding answers an INV with CNFLT and drops any shared copy. Its
home serves the request only after every agent of the hub has answered the
socket's ``isn``, after it has ordered, for each agent that answered CNFLT, the
write whose ``wr_cnflt`` names the socket, and while no socket holds the line
staged.

``isn`` of port P carries only socket P's own requests, and ``isr_id`` returns
the ``isn_id`` of the snoop that it answers. Incoming snoops of one slice are
answered in their order of arrival at the slice. ``wr`` carries two beats for each line (``beat`` 0 then 1, bytes
0 to 31 then 32 to 63), consecutive on the port. ``wr_cnflt`` holds one bit for
each socket that the entry answered CNFLT, the same on both beats.

The home returns a ``wr`` credit for a beat only once that beat is ordered
ahead of every later read of the line at the home. ``wr`` credits return in the
order of the beats. The fabric frees nothing on a ``wr`` beat leaving the port;
it reports a line as done when the credit of its second beat returns.

4. Protocol
===========

4.1 Entry states
----------------

An entry passes through FREE, FILL, WAIT, SNOOP, COMMIT and DONE.

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - FREE
     - none
     - a DMA write allocates it
   * - FILL
     - the DMA bytes are written to the data banks by byte-masked writes and
       the byte-valid mask is recorded
     - both beats are written (to WAIT if an older entry holds the line,
       else to SNOOP)
   * - WAIT
     - chained behind an older entry of the same line
     - the older entry is freed
   * - SNOOP
     - one INV to all four sockets, the tally of their answers, the merge of
       FWDM beats
     - the tally closes: COMMIT, or SNOOP again after a retry
   * - COMMIT
     - two-beat bank read, ``wr`` to the home with ``be`` and ``cnflt``
     - the second ``wr`` beat has left the slice
   * - DONE
     - waits for the fabric's report that the home ordered the write, then
       sends REL to each socket that answered FWDM
     - its completions have been handed to the top, at once after the report,
       or once its REL has left on its ports for an entry with an FWDM answer.
       The entry is then freed.

4.2 Rules
---------

1. At most one entry of a line is past WAIT at a time, the line's active
   entry. An incoming snoop is answered I when the line has no active entry
   (no entry, or only entries in FILL or WAIT). From the cycle in which the
   active entry's first INV is issued until it issues its first ``wr`` beat,
   also between a retry and the next INV, the snoop is answered CNFLT, and the
   entry records that it answered CNFLT to that socket.
2. From the cycle in which the active entry issues its first ``wr`` beat until
   it is freed, an incoming snoop of the line is held in the slice, unanswered.
   It is looked up again every cycle and is answered by rule 1 once the entry
   is freed. ``wr_cnflt`` is therefore exact: every CNFLT that the home must
   pair with this write is named in it.
3. A CNFLT answer counts as I only when the entry had answered that socket
   CNFLT before it issued the INV being answered. Any other CNFLT marks the
   entry to retry.
4. The tally closes when four answers are in, both beats of every FWDM have
   been written, and no combine for the entry is pending.
5. On a close without retry the entry commits. ``be`` is all ones if an FWDM
   was merged, else the byte-valid mask. After the home orders the write, a REL
   is sent to each socket that answered FWDM. The entry's completions follow
   once the REL has left on every port that it goes to, and then the entry is
   freed. A core reset therefore never takes back a completed write.
6. On a close with retry, a RET is sent to each socket that answered FWDM, the
   merged bytes are discarded (the byte-valid mask still holds only DMA
   bytes), and the INV is sent again. There is no retry limit, because a socket
   that answers CNFLT is waiting for its own request, which the RET lets its
   home finish, and a limit could only drop or force the write. The message
   model finds no deadlock without one. It has no fairness, so it cannot rule
   out endless retries when an ``isn`` is delayed without bound or a home never
   serves a waiting request between a RET and the next INV. Each retry is
   counted in ``RETRIES``.
7. Writes to one line take effect in arrival order. A DMA write whose line has
   its youngest entry in FILL, WAIT or SNOOP with a free tag slot (four tags an
   entry) is combined into it by masked writes, later bytes winning. A
   combine-pending flag on the entry holds the tally close and the merge's mask
   read until the combine's bank, mask and record writes are done, and the
   merge ORs in mask bits written to the entry in the cycle of its read. Any
   other write to a line that has an entry takes a new entry, chained in WAIT
   behind the youngest one.
8. Writes to different lines may complete in any order. The root port orders
   them by completions.
9. An answer of any kind or a forwarded beat whose ``id`` names no entry in
   SNOOP, a second answer from one socket to one INV, or a beat for a socket
   that has not answered FWDM, is dropped and counted in the error status
   (``STALE`` count). An answer of the reserved kind that is not dropped is
   taken as I.
10. An FWDM beat is written under the DMA bytes only: the write mask is the
    inverse of the byte-valid mask.
11. Before an entry in SNOOP has issued its first INV, an incoming snoop of its
    line is answered I. The socket's own request then meets the INV, which that
    socket answers CNFLT, and the entry retries.
12. The tally copies its CNFLT-sent bits each time it issues an INV and applies
    rule 3 with that copy when it closes. A CNFLT sent after the INV therefore
    does not excuse the socket's answer, because that answer may belong to an
    earlier request of the socket that the entry answered I. ``wr_cnflt``
    still names every CNFLT that the entry sent.
13. A held snoop stops the slice's incoming snoop input, so later snoops to that
    slice wait behind it. A port whose ``isr`` credits are at zero delays the
    answers of every slice that has an answer for it at the head of its queue.
14. The entry is freed once its completions have been handed to the top. A
    completion port that is held not ready therefore holds entries, and through
    them the incoming snoops of their lines.

5. Slice
========

5.1 Pipeline
------------

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Function
   * - Ingress
     - four lines from the line bus, one credit to the top for each line taken
   * - Lookup
     - CAM of ``ENTRIES`` x 46 bits with two search ports (DMA and incoming
       snoop) and a bypass of the decision registered in the previous cycle:
       an entry that it allocated is seen in FILL with one tag, and an entry
       that it combined into is seen with its tag count raised by one; the
       decision is registered
   * - Bank write
     - one 256-bit beat a cycle into the four data banks, shared by FILL,
       combine and merge
   * - Snoop issue
     - one INV, REL or RET to the fabric for each request, round robin between
       entries; an entry's RET goes before its next INV, and an entry's REL
       before the INV of the entry chained behind it. A queue of the snoops in
       the fabric, popped by their credits, tells when a REL has left.
   * - Tally
     - answered, CNFLT-sent, CNFLT-received and FWDM bits for each entry and
       socket, and a count of written FWDM beats, in flip-flops, four lanes a
       cycle
   * - Merge
     - FWDM beats written under the inverted byte-valid mask, read one cycle
       ahead
   * - Commit
     - two-beat bank read, mask and record read, ``wr`` to the fabric,
       completions when the fabric reports the write done, or once the REL has
       left for an entry with an FWDM answer; entries whose tally has closed
       start their commit round robin, those for another home than the line
       last read out first (section 8.1)

.. list-table:: Slice macros
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Organisation
   * - ``fakeregfile_64x64``
     - 4
     - line data
     - bank b holds 64-bit word b of each beat, row = entry x 2 + beat
   * - ``fakeregfile_64x64``
     - 1
     - byte-valid mask
     - row = entry, one bit for each byte of the line
   * - ``fakeregfile_32x46``
     - 1
     - response record
     - row = entry: DMA tags, tag count, home socket, answer kinds (bits 37:36
       spare)

A macro read in the cycle of a write to the same row returns the old word.

5.2 Timing of the rules
-----------------------

The rules of section 4.2 take effect at these cycles.

* An INV is issued in the cycle in which it is in the slice's output register.
  A snoop looked up one cycle earlier is answered I, and that answer leaves
  together with the INV.
* An incoming snoop is held from the cycle after the commit picks the entry.
  Every CNFLT answered before then is included in ``wr_cnflt``.
* The combine-pending flag is set when a combine is decided and cleared after
  its last bank, mask or record write. A tally close picked in the same cycle as
  a combine is cancelled and picked again later, and a DMA write that meets the
  entry during its one-cycle close stage takes a new chained entry. Merge beats
  go ahead of fill beats on the bank write port. With these rules a merge never
  reads the mask in the cycle of a combine's mask write, so no OR-in of that
  cycle's mask bits is needed.
* Besides rule 9, an answer before the INV is issued, an answer after the tally
  has closed and an entry number of ``ENTRIES`` or more are stale. A done report
  for an entry that is not in DONE is ignored and not counted.
* A commit starts only with two ``wr`` credits. A done report that finds no
  completion waiting reads the record in its own cycle, the first tag leaves
  with that read, and entries with one tag complete at one a cycle.
* An entry with an FWDM answer sets its REL request on the done report, and
  its completion request only when the REL leaves the slice's queue of snoops
  in the fabric. That queue holds ``SLICE_SNP_DEPTH`` (4) snoops, each a REL
  flag and an entry number. It starts with one plain slot for each of the
  fabric's initial ``snp`` credits, takes each snoop from the slice's output
  register and pops one slot with each ``snp`` credit from the slice's input
  register. By the fabric's order and timing (section 6), a popped REL is on
  ``snp`` of its ports in the cycle of the pop or earlier. The entry's first
  tag reaches ``cpl_`` six cycles after the pop at the earliest, through the
  completion request, pick, record read, slice output, top queue and top
  output registers. That is three cycles more than a core reset needs
  (*Illite-IOC Interface*, section 4.4).
* A tally close is not picked for a cycle in which a line whose beat 0 was
  written without its record needs the record port for beat 1.
* An entry freed in a cycle can be allocated in that cycle.
* The FWDM answer reaches the slice no later than the first ``fwd`` beat of its
  line, because the fabric's answer path is no longer than its forward path.

6. Fabric
=========

The fabric takes one slice's snoop request a cycle, round robin. Each slice's
requests are granted in their order of arrival. A granted request is on all of
its ports two cycles after its grant, and once the initial credits have gone
out its credit returns to the slice in the cycle after the grant at the
earliest. The slice's completions rely on both (section 5.2). An INV goes to
all four ports in the same cycle, when each has a ``snp`` credit. A REL or RET
goes to the ports in its mask when each of those has a credit. Answers go to
the slice that ``id`` names, on the lane of their socket. ``wr`` packets of two
beats are arbitrated for each home port, round robin between slices, and the
two beats of a packet leave the port in consecutive cycles. The slice sends the
two beats of a packet in consecutive cycles, so a packet is arbitrated once its
first beat is in the fabric's input register. For each port the
fabric keeps the order of the packets sent; when the credit of a packet's
second beat returns, it reports the entry done to its slice. Forwarded beats
are arbitrated for each slice, round robin between ports. An incoming snoop
goes to the slice that the hash of its address selects, and the slice's answer
returns on ``isr`` of the same port. Every face of the fabric is registered.

7. Top
======

7.1 DMA ingress
---------------

Every line taken waits in one entry of a pool of eleven lines, written straight
from the port. The slice of a line is the XOR of the twenty-three 2-bit fields
of ``dma_addr[51:6]``. The home socket is chosen by the ``HOME`` register when
the line is taken and is stored with it (``HOME`` changes only while no write
is in flight). A queue of entry numbers for each
slice keeps that slice's lines in the order taken. In each cycle one line is
sent on the shared line bus, the oldest line of a slice that holds an ingress
credit, with those slices taken round robin from the one after the slice
served last. Lines of different slices therefore pass each other, and a slice
without credit holds back only its own lines. The port's control reaches the
slice queues through a register, and the next cycle's choice of line is
registered too, so that the DMA ports and the 633-bit select of the pool each
start from a register. A line is therefore sent three cycles after it is taken
at the earliest. The pool depth is derived in section 8.1.

The clock gate of the entry that is next to fill opens in every cycle in
which ``dma_ready`` is 1, whether or not a line is taken. That entry is free,
so the load is harmless, and ``dma_valid`` reaches only the pool's control
registers and never the copies of the gates along the strip.

``dma_ready`` is registered and is 1 in a cycle only when the pool has a free
entry in that cycle, counting the line taken and the line sent in the cycle
before. It falls when the pool will have no free entry, so no skid buffer is
needed.

7.2 Completions
---------------

Each slice returns one completion tag a cycle at most. The top merges them,
round robin, into ``cpl_valid``/``cpl_tag`` with ``cpl_ready``. A combined
entry returns one completion for each tag it holds.

7.3 Register ring
-----------------

The ring carries packets of 32-bit words, one word a cycle with
``ring_in_valid`` high, ``ring_in_last`` marking the last word. There is no
back-pressure: the ring must leave at least two idle cycles between packets.

.. list-table:: Ring header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``resp``
     - 1 in a response
   * - 30:29
     - ``op``
     - 1 read, 2 write
   * - 28:25
     - ``hop``
     - agents to pass before the addressed one
   * - 24:23
     - ``status``
     - in a response: 0 OK, 1 ``CORE_RESET``, 2 bad address, 3 busy
   * - 15:0
     - ``addr``
     - register byte address

A request with ``hop`` not zero is forwarded with ``hop`` lowered by one. A
response is forwarded unchanged. A request with ``hop`` zero is addressed to
the agent: a read is one header word, a write a header word and a data word.
The agent answers with a response header (``resp`` = 1, ``status`` set, other
fields copied), followed by the data word for a read. The agent's response goes
out between forwarded packets.

A read response always carries its data word, which is zero unless the
status is OK. The ring side holds one register access at a time, for a read or
for a write with its data word. A request that gets no access, because another
is held or because it is not such a read or write, is answered busy or bad
address without one, by the rules of the *Illite-IOC Interface*, sections 5
and 8.9. Forwarded words wait in a buffer of four words and go ahead of the
agent's own answers. The response of a register access waits in the access
slot, and busy and bad-address answers wait in a queue of five, until an idle
cycle between packets finds no forwarded word kept waiting. Under the ring
master's rule of the *Illite-IOC Interface*, section 5, an agent holds at most
twelve cycles of answers when a request arrives (four owed by the master, four
held back by the agent before it on the ring and four of its own register
access), which is four answers of three or more cycles and the new one.

Each reset must stay low for at least four cycles of its clock. A core reset
reaches the logic through the synchronizer's clear, the top's register for each
partition and the partition's input register. A ring reset reaches the ring
interface through the synchronizer's clear and one register, and on release
the synchronizer's two flops and that register hold it for three ``ring_clk``
edges, so ring words are taken from the fourth. The cycles at which the ports
enter and leave each reset are given in the *Illite-IOC Interface*, sections
2.1 and 9.

The ring side passes each access to the core through a four-phase request and
acknowledge handshake over ``ioc_sync``, with address and data held stable while
the request is high. The core's level ``core_up`` crosses into the ring domain
the same way. When the core is in reset, or enters reset during an access, the
access completes with status ``CORE_RESET``.

7.4 Core registers
------------------

.. list-table:: Core registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x10C0_0001
     - block identifier
   * - 0x04
     - ``HOME``
     - RW
     - 0
     - [3:0] home shift s, [8] fixed home enable, [10:9] fixed home. The home
       is ``line_addr[s+1:s]`` of ``dma_addr[51:6]``, or the fixed home.
   * - 0x08
     - ``ERROR``
     - RW1C
     - 0
     - [15:0] ``STALE`` count, saturating. Bits written with 1 are cleared,
       ahead of the events of the same cycle.
   * - 0x0C
     - ``LINES``
     - RO
     - 0
     - DMA lines accepted
   * - 0x10
     - ``COMPLETIONS``
     - RO
     - 0
     - completions returned
   * - 0x14
     - ``RETRIES``
     - RO
     - 0
     - snoop retries
   * - 0x18
     - ``CONFLICTS``
     - RO
     - 0
     - CNFLT answers sent on ``isr``
   * - 0x1C
     - ``COMBINES``
     - RO
     - 0
     - DMA writes combined into an entry

Counters are 32 bits and wrap. Any other address answers status bad address.
Unlisted bits read 0. A write to a read-only register is ignored and answered
OK.

8. Sustained rate
=================

.. list-table:: Rate bounds
   :header-rows: 1

   * - Bound
     - Figure
   * - Entries
     - 4 x ``ENTRIES`` / (snoop round trip + ``wr`` credit round trip + about
       20 internal cycles)
   * - Snoop slots
     - one INV on every port for each line, so 1 / (1 + retry share)
   * - Home ports
     - 0.5 line a cycle for each home socket in use
   * - Slice intake
     - one line every 3 cycles for each slice (measured), with runs of lines
       to one slice held in the top's pool of eleven lines

8.1 Derivation
--------------

An entry lives from allocation to free. The sizing takes every answer at 64
cycles, the slowest that the *Illite-IOC Interface*, section 7, allows, with
16 interleaved streams from 4 KB-aligned pages. An entry's life then divides as
in the following table, in mean cycles over a window of 6,000 cycles.

.. list-table:: Entry life with every answer at 64 cycles
   :header-rows: 1

   * - Stage
     - Cycles
   * - FILL of two beats
     - 2
   * - INV pick and send stage
     - 2
   * - INV to the socket port (slice output, fabric input and port output
       registers, and the fabric's one snoop a cycle)
     - 5
   * - socket
     - 64
   * - answer to the tally (fabric port input, answer lanes, slice input)
     - 4
   * - tally close
     - 2
   * - wait for the commit
     - 12
   * - commit read of two beats
     - 2
   * - ``wr`` to the home and the done report on its second beat's credit
     - 11
   * - completion and free
     - 2
   * - total
     - 106

The wait for the commit is the stage that this workload lengthens. Under the
reset value of ``HOME`` each turn of 16 page-aligned lines goes to one home,
and with a fixed answer time the tally closes repeat the turns. A home port
takes a line every two cycles, so a turn's lines wait about 8 cycles for their
home on average even when every port is kept busy. A slice has two lines of
``wr`` credits, and a line held in the fabric for a busy home would hold back
the slice's lines for an idle one. The commit therefore starts a line for
another home than the line last read out whenever one has closed. With
answers spread over 1 to 64 cycles the slowest of four answers, with the queue
on each socket's ``rsp`` channel, takes about 62 cycles and the commit waits
about 7, so an entry lives about 98 cycles. An entry with an FWDM answer
lives at least six cycles longer, because its completions wait until its REL
has left (section 5.2). The workload's sockets hold no modified lines, so
none of its entries waits for a REL.

At one line a cycle a slice takes a quarter of the lines on average, so with
answers at 64 cycles about 27 of its entries are in use. The slice of a line in
a 4 KB page is the page's slice XOR the slice of its offset, so page-aligned
streams load the slices unevenly from one turn to the next, and over one
entry life a slice can take several lines more than its share. The slice's
four ingress lines and the top's pool then hold its lines while all its
entries are in use, and the other slices go on. ``ENTRIES`` is the smallest
size that meets the sustained rate with that margin, which then also brings
the slice nearest its planned 22,000 cells. At 28 entries 16 page-aligned
streams with answers at 64 cycles gave 99.7 lines per 100 cycles on the
slowest of 12 placements. At 32 entries every run of the workload gave 100, so
``ENTRIES`` is 32. Those runs took 1 to 6, 8, 10, 12 and 16 streams from
4 KB-aligned and from random line addresses, and 8 streams whose turns meet in
one slice, each with answers at 64 cycles and spread over 1 to 64 cycles, on 8
to 30 placements, and 16 page-aligned streams with every answer at 1, 16 or
32 cycles or spread over 32, 48 or 60 to 64 cycles. The slice is then
about 28,000 cells, which is reported against the plan's estimate rather than
cut.

At 24 entries (23,141 cells at the first synthesis) the entries bound the
rate. The bound of 94 lines per 100 cycles in the *Illite-IOC Interface*,
section 7, is the slowest of 612 runs, each counted over 6,000 cycles after
1,500 of warm-up, rounded down. They took 1, 2, 3, 4, 6, 8, 12 and 16 streams
from 4 KB-aligned and from random line addresses, and 8 streams whose turns
meet in one slice, each with answers at 64 cycles and spread over 1 to 64
cycles, on 6 to 130 placements. The slowest, 16 page-aligned streams with
answers at 64 cycles, gave 94.68.

At one line a cycle every port carries one INV each cycle. The ``snp`` credit
loop (fabric port output register, the socket's return of the credit on
receipt, the fabric port input register and the counter) takes about four
cycles, well inside the 16 credits, so the broadcast does not stall on credits.
Each slice receives a quarter of the lines on average. Its bank write port takes
two beats for each line and two more for each FWDM, so it is loaded to 0.5 plus
0.5 times the share of lines with dirty data. A slice takes at most one line
every three cycles (a stream whose lines all fall in one slice measured 33.3
lines per 100 cycles, even with short answer times). The slice of a line in a
4 KB page is the page's slice XOR the slice of the line's offset, so when eight
page-aligned streams taken in turn have pages of one slice, the eight lines of
each turn go to one slice. A run of eight lines to one slice at one line a
cycle keeps three slices busy at a third of a line a cycle each, and about nine
lines of those three slices wait in the top in the steady state, and one more
for the cycle that a line spends between the port and its slice's queue. The
top's line pool therefore holds eleven lines, shared by the four slices. With
ten, the workload of eight streams that meet in one slice each turn measured
99.2 lines per 100 cycles.

The fabric's ``fwd`` and ``isn`` input buffers hold six packets for each
port. Their credit loop (port input register, buffer, credit register and the
socket's turn-around) is about six cycles, so six credits carry one beat a
cycle on every port, twice the ``fwd`` load when every line has dirty data. The
``rsp`` channel has no buffer, because its answers go straight to the slices'
tally lanes, so its 16 credits cost nothing. Buffers of 16, as first planned,
would have cost about 17,000 flip-flops in the fabric.

An incoming snoop is answered after seven register stages when nothing
contends: fabric port input, fabric slice output, slice input, lookup, slice
output, fabric slice input and fabric port output. The plan allows nine.

9. Timing budgets
=================

The core clock period is 1,176 ps. Setup is checked at SS (0.63 V, 100 C) with
35 ps of uncertainty and 5% derates on cells and nets, which leaves about
1,085 ps for logic, wire and setup after the flop's clock-to-output. Hold is
checked at SS and FF with 5 ps of uncertainty. Every face of each partition is
registered, so a path between partitions runs from a register in one partition,
over the top's wires, to a register in the other.

The one-cycle lookup compares the 46-bit line address with 32 entries for two
search ports and for the entry allocated in the same cycle. A 46-bit equality is
an XOR and an AND tree of about six levels, the hit vector a priority pick of
five levels and the decision a two-level mux, about 870 ps at SS with the flop
overheads, which fits the period.

.. list-table:: Port budgets at the top
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``dma_*``, ``cpl_*``
     - ``clk``
     - 470 ps
   * - ``skt*_*``
     - ``clk``
     - 530 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
   * - every port in ``shift``
     - ``clk`` or ``ring_clk``
     - 5 ns

The macros need 50 ps of hold and give their read data 218 ps after the clock
(typical view, so signed off with 10% derates). Their clock pins are clocked
ahead of the launching flops to absorb the hold requirement.

A clock gate's enable must arrive a setup time ahead of the gate's own clock.
A gate that drives a whole bank would be clocked one subtree ahead of its
registers, so the clock tree stage copies each gate once for every 24
registers it drives and places each copy among its registers. An enable that
comes from an input port still has only the receiver's share of the budget,
less the gate's setup (about 70 ps at SS) and the wire to copies up to 200 um
away.

10. Test
========

Every core register is a scan flop with a synchronous reset. The slice and the
fabric each have eight chains, the top four chains in ``clk`` and one chain of
its ``ring_clk`` flops, all with their own ports (``scan_in[44:0]`` and
``scan_out[44:0]`` at the top: bits 8s to 8s+7 for slice s, 32 to 39 for the
fabric, 40 to 43 for the top's ``clk`` chains and 44 for the ``ring_clk``
chain). No chain crosses a clock domain. The two flops of each reset
synchronizer keep their asynchronous clear and are left off the chains.
Clock gates are ``ICGx2`` cells whose SE is driven by ``scan_en``. Chains are
stitched at placement by location and again after the clock tree, so that
flops of one clock leaf follow one another and a shift path between them sees
no skew.

11. Floorplan
=============

The outline is a rectangle of 2:1 with the long edge north. From north to
south it holds a row of port buffers, the fabric, the top strip and four slice
columns side by side, slice 0 at the west end, flush with the south edge. Each
slice abuts the top strip directly, so no top wire crosses a slice, and the
top's M7 carries signals only over the fabric and in its own rows.

The data path is bit-sliced on the north edge: column i holds bit i of every
256-bit beat of the four socket ports and bits i and 256+i of ``dma_data``
(*Illite-IOC Pin Order and Floorplan*, section 3). The fabric moves each bit between
its north column and the matching column of each slice, so its crossbar runs
east and west across its middle, and wr and fwd data cross the top strip
straight north and south.

The sizes are given in the following table.

.. list-table:: Floorplan regions
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Die
     - 470.88 x 235.44
     - 110,864 um2
   * - North row
     - 470.88 x 2.70
     - one buffer for every north port
   * - Fabric
     - 459.648 x 72.90, at (5.184, 159.84)
     - snoop broadcast, answer return, wr and fwd crossbars, link credits
   * - Top strip
     - 470.88 x 25.92
     - DMA ingress and hash, line bus, completion merge, reset and scan
       distribution, ring interface at the west end
   * - Slice (each)
     - 112.32 x 133.92, at x = 5.184 + 115.776 k
     - one tracker slice with six register files
   * - Channels
     - 3.456 between columns, 5.184 at the west end and 6.048 at the east
       end
     - wires only

A slice is sized at its utilization target of 52% from 7,637 um2 of cells,
taps and macros. The fabric is sized by the cut across its middle, which about
1,490 nets cross (1,088 of crossbar data and byte enables and about 400 headers,
answers, credits and done reports), not by its cells, so it stands near 40%
against its ceiling of 50%. The end channels are wider than those between the
columns so that the die, twice as wide as it is tall, gives the fabric a core
71.82 um tall for that cut. The top strip is sized for the line bus to the four
slices, about 720 nets along it. Partition origins lie on a grid of 1.728 um in
x and 2.16 um in y, on which the sites, rows and M1 to M7 tracks of every level
coincide.

A slice's north edge has a centre segment of 16.32 um for its header pins and
256 columns either side of it: forward and write data on M5, line data of both
beats and the byte enables on M3. The fabric's south pins for each slice repeat
that order above the slice, and its north pins lie under the top's socket pins,
2.7 um south of the die edge. The slice's scan pins stand at the north end of
its west edge. The top's chain ports for slices 2 and 3 and for the fabric's
chains 4 to 7 are on the east edge, the others with the ring and test pins on
the west edge. The fabric's chains 0 to 3 take the flops of its west half and
chains 4 to 7 those of its east half.

Each slice holds its six register files in two stacks against its west and
east edges, from the north end down, with their M4 pins facing the logic. The
data banks of columns 0 to 127 are in the west stack and those of columns 128 to
255 in the east stack, each nearest the pins of the data it holds.

Partitions route M1 to M6, the top M1 to M7, with M8 and M9 for power. The
top's grid is a mesh of M8 and M9 fed at the bump positions, with vertical M7
straps of 0.544 um at a pitch of 12.864 um over the whole die. That pitch
divides the step of 115.776 um from one slice column to the next, so all four
slice instances have the same supply pins, which lie where the M7 straps cross
the partition's M6 straps (stacks at most 12.9 um apart). Every row of the top
reaches M7 through M3 straps every 6.432 um and M6 straps every 9.65 um, so
that the line bus keeps M4 and M6 free of via pads along the strip. Each register file's M4 supply
stripes get M5 straps of their own halfway between the core's, so each stripe
is fed every 2.7 um. The static IR drop of 3% for each rail is shared as 1% in
a partition and 2% at the top. The macros draw 1.2 mW for each 64x64 and
0.8 mW for each 32x46.
