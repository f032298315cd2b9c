====================
Illite-IOC Interface
====================

1. Design
=========

Illite-IOC is the I/O coherency agent for one half of the PCIe root ports of a
four-socket server I/O hub. It takes inbound DMA writes of 64-byte lines,
invalidates the line in all four sockets, merges dirty data forwarded by a
socket under the DMA bytes, writes the line to its home socket and then returns
a completion to the root port. The agent keeps no ownership of a line after the
write.

The ports are timed to ``clk``, except the register ring and one scan chain,
which are timed to ``ring_clk``. All ports are registered at the block edge, so
no path runs from an input port to an output port. The interfaces are listed in
the following table.

==================  ===========================  ==================  ================  ========
Interface           Prefix                       Clock               Edge              Signals
==================  ===========================  ==================  ================  ========
Inbound DMA         ``dma_``                     ``clk``             north             632
Completion          ``cpl_``                     ``clk``             north             10
Socket link port P  ``sktP_`` (P = 0 to 3)       ``clk``             north             748 each
Register ring       ``ring_in_``, ``ring_out_``  ``ring_clk``        west              68
Clocks and resets                                                    north (``clk``,   4
                                                                     ``rst_n``), west
                                                                     (``ring_clk``,
                                                                     ``ring_rst_n``)
Test                ``scan_``, ``test_mode``     ``clk``, one chain  west              92
                                                 ``ring_clk``
==================  ===========================  ==================  ================  ========

Socket P is attached to port ``sktP_``. P is also the socket's home number and
its bit in ``wr_cnflt``. The port timing budgets and the pin order are given in
the *Illite-IOC Integration Notes*. Rule numbers refer to section 4.2 of the
*Illite-IOC I/O Coherency Agent Specification*.

2. Clocks, resets and test
==========================

The clock, reset and test ports are listed in the following table.

==============  ===  =====  =======  ==========================================================
Port            Dir  Width  Clock    Meaning
==============  ===  =====  =======  ==========================================================
``clk``         in   1               core clock, 1.176 ns (850 MHz) in ``func``, 10 ns in
                                     ``shift``
``rst_n``       in   1      async    core reset, active low
``ring_clk``    in   1               register ring clock, 10 ns in both modes, asynchronous to
                                     ``clk``
``ring_rst_n``  in   1      async    ring reset, active low
``scan_en``     in   1      ``clk``  scan shift enable, also the scan enable of the clock gates
``test_mode``   in   1      ``clk``  test mode, static 1 in ``shift`` and 0 in ``func``
``scan_in``     in   45     ``clk``  scan chain inputs, one bit a chain
``scan_out``    out  45     ``clk``  scan chain outputs, one bit a chain
==============  ===  =====  =======  ==========================================================

Both resets are asserted asynchronously and released through a synchronizer
inside the block. The core registers reset synchronously. In test mode the
synchronizers pass the pin reset straight through. Each reset must stay low for
at least four cycles of its own clock. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns.

The scan chains are listed in the following table, by their bits of ``scan_in``
and ``scan_out``. No chain crosses a clock domain, and bit 44 is timed to
``ring_clk``. The two flops of each reset synchronizer keep their asynchronous
clear and are on no chain.

==========  ======  =======================================  ============
Bits        Chains  Level                                    Clock
==========  ======  =======================================  ============
8s to 8s+7  8       ``ioc_slice`` instance s (s = 0 to 3)    ``clk``
32 to 39    8       ``ioc_fabric``                           ``clk``
40 to 43    4       ``illite_ioc``, core logic               ``clk``
44          1       ``illite_ioc``, register ring interface  ``ring_clk``
==========  ======  =======================================  ============

2.1 Outputs in reset
--------------------

The outputs during each reset are listed in the following table. An output
keeps this value until the logic behind its port has left reset, and no input
transfer is taken until then.

=============================================================  ==========================  ===============================
Output                                                         Core reset (``rst_n`` low)  Ring reset (``ring_rst_n`` low)
=============================================================  ==========================  ===============================
``dma_ready``                                                  0                           unaffected
``cpl_valid``                                                  0                           unaffected
``sktP_snp_valid``, ``sktP_wr_valid``, ``sktP_isr_valid``      0                           unaffected
``sktP_rsp_credit``, ``sktP_fwd_credit``, ``sktP_isn_credit``  0                           unaffected
``sktP_link_up``                                               0                           unaffected
``ring_out_valid``                                             forwarding goes on, core    0
                                                               accesses answered
                                                               ``CORE_RESET``
=============================================================  ==========================  ===============================

A core reset clears the slices, the fabric, the DMA ingress and the core
registers. A ring reset clears the ring interface only, and the core keeps its
registers and its traffic. Resets in the middle of traffic are covered in
section 9.

Every core output holds its reset value from the third rising ``clk`` edge
after ``rst_n`` falls, and ``ring_out_valid`` is 0 from the second rising
``ring_clk`` edge after ``ring_rst_n`` falls. ``sktP_link_up`` and
``dma_ready`` rise at the fifth rising ``clk`` edge after ``rst_n`` rises.

3. Inbound DMA and completions
==============================

The DMA and completion ports are listed in the following table.

=============  ===  =====  =======  =================================================
Port           Dir  Width  Clock    Meaning
=============  ===  =====  =======  =================================================
``dma_valid``  in   1      ``clk``  a line write is offered
``dma_ready``  out  1      ``clk``  the agent can take a line, driven from a register
``dma_addr``   in   46     ``clk``  line address, bits 51:6 of the byte address
``dma_tag``    in   8      ``clk``  tag returned on ``cpl_tag``
``dma_be``     in   64     ``clk``  byte enables, bit n for byte n of the line
``dma_data``   in   512    ``clk``  line data, byte n in bits 8n+7:8n
``cpl_valid``  out  1      ``clk``  a completion is offered
``cpl_ready``  in   1      ``clk``  the root port can take a completion
``cpl_tag``    out  8      ``clk``  tag of the completed write
=============  ===  =====  =======  =================================================

Each DMA transfer is one line write. Byte n of the line is enabled by
``dma_be[n]``. ``dma_valid`` may fall, and the offered line change, in a cycle
without a transfer. A line is taken in each cycle with ``dma_valid`` and
``dma_ready`` both high, and when ``dma_ready`` falls is given in section 8.8.
A completion is transferred in a cycle with ``cpl_valid`` and ``cpl_ready``
both high.

3.1 Slice and home
------------------

Each line is handled by one of four slices. The slice number is the XOR of the
twenty-three 2-bit fields of ``dma_addr[51:6]`` (``dma_addr[7:6]`` XOR
``dma_addr[9:8]`` and so on up to ``dma_addr[51:50]``). It appears at the
socket ports as bits 7:6 of ``snp_id``. The home socket H of a line is chosen
by the ``HOME`` register (section 6), and the line is written on ``sktH_wr``.
``HOME`` may be changed only while no DMA write is in flight, that is, while
every write taken has returned its completion (*Illite-IOC Integration Notes*,
section 3).

3.2 Completions
---------------

Each DMA write returns one completion with its tag, once its line has been
ordered at the home. A write combined into an entry returns its completion with
that entry's other tags. Apart from the one rule of section 8.7 for entries
that complete together in one slice, the order of completions is free, for
writes to one line as well as for writes to different lines, and the root port
orders its writes by their completions. The root port must not reuse a ``dma_tag`` before
the completion of that tag has returned (*Illite-IOC Integration Notes*,
section 3).

A write with ``dma_be`` all zero is handled like any other write. Its line is
snooped and written to the home, and its completion returns as usual. When it
is the only write of its entry, the home receives ``wr_be`` all zero unless an
FWDM was merged.

4. Socket link ports
====================

Each port carries six credit-based channels and a link level in each direction.
The ports are listed in the following table, once for all four values of P.
Each port has 748 signals.

===================  ===  =====  =======  ===================================================
Port                 Dir  Width  Clock    Meaning
===================  ===  =====  =======  ===================================================
``sktP_link_up``     out  1      ``clk``  link level of the agent
``sktP_peer_up``     in   1      ``clk``  link level of the socket
``sktP_snp_valid``   out  1      ``clk``  snoop to the socket
``sktP_snp_kind``    out  2      ``clk``  INV, REL or RET
``sktP_snp_addr``    out  46     ``clk``  line address [51:6]
``sktP_snp_id``      out  8      ``clk``  slice in bits 7:6, entry in bits 5:0
``sktP_snp_credit``  in   1      ``clk``  credit from the socket
``sktP_rsp_valid``   in   1      ``clk``  answer to an INV
``sktP_rsp_id``      in   8      ``clk``  ``snp_id`` of the INV answered
``sktP_rsp_kind``    in   2      ``clk``  I, FWDM or CNFLT
``sktP_rsp_credit``  out  1      ``clk``  credit to the socket
``sktP_fwd_valid``   in   1      ``clk``  forwarded data beat
``sktP_fwd_id``      in   8      ``clk``  ``snp_id`` of the INV answered FWDM
``sktP_fwd_beat``    in   1      ``clk``  0 for bytes 0 to 31, 1 for bytes 32 to 63
``sktP_fwd_data``    in   256    ``clk``  beat data, byte k of the beat in bits 8k+7:8k
``sktP_fwd_credit``  out  1      ``clk``  credit to the socket
``sktP_wr_valid``    out  1      ``clk``  line write to the home socket
``sktP_wr_addr``     out  46     ``clk``  line address [51:6]
``sktP_wr_beat``     out  1      ``clk``  0 for bytes 0 to 31, 1 for bytes 32 to 63
``sktP_wr_be``       out  32     ``clk``  byte enables of the beat
``sktP_wr_data``     out  256    ``clk``  beat data, byte k of the beat in bits 8k+7:8k
``sktP_wr_cnflt``    out  4      ``clk``  bit s set when the entry answered CNFLT to socket s
``sktP_wr_credit``   in   1      ``clk``  credit from the home, once the beat is ordered
``sktP_isn_valid``   in   1      ``clk``  incoming snoop for a request of socket P
``sktP_isn_addr``    in   46     ``clk``  line address [51:6]
``sktP_isn_id``      in   8      ``clk``  id of the request, returned on ``isr_id``
``sktP_isn_credit``  out  1      ``clk``  credit to the socket
``sktP_isr_valid``   out  1      ``clk``  answer to an incoming snoop
``sktP_isr_id``      out  8      ``clk``  ``isn_id`` of the snoop answered
``sktP_isr_kind``    out  2      ``clk``  I or CNFLT
``sktP_isr_credit``  in   1      ``clk``  credit from the socket
===================  ===  =====  =======  ===================================================

A transfer on a channel is a cycle with its ``valid`` high. The channels have
no ready, because the sender holds a credit for each transfer.

4.1 Answer and snoop kinds
--------------------------

The answer kinds on ``rsp_kind`` and ``isr_kind`` are listed in the following
table. The agent sends only I and CNFLT on ``isr``.

====  ========  =====================================================================
Code  Name      Meaning
====  ========  =====================================================================
0     I         no copy, or a clean copy now invalid
1     FWDM      a modified copy, now invalid and staged for the agent, with two beats
                on ``fwd`` (``rsp`` only)
2     CNFLT     the sender has its own request for the line outstanding
3     reserved  taken as I (rule 9)
====  ========  =====================================================================

The snoop kinds on ``snp_kind`` are listed in the following table.

====  ========  ======================================================================
Code  Name      Meaning
====  ========  ======================================================================
0     INV       invalidating snoop, sent to all four sockets in the same cycle and
                answered on ``rsp``
1     REL       the agent has taken the staged line, and the socket drops it (not
                answered)
2     RET       the agent has discarded the staged line, and the socket owns it again,
                modified (not answered)
3     reserved  not sent
====  ========  ======================================================================

4.2 Link levels and credits
---------------------------

The rules below hold on all six channels of each port.

1. The sender's credit counter is 0 in reset. It rises by one for each credit
   pulse and falls by one for each transfer. A transfer needs a count above
   zero. A credit covers one transfer, which is one beat on ``fwd`` and
   ``wr``.
2. The receiver returns at most one credit a cycle, when the transfer leaves
   its input buffer. A socket returns a ``snp`` credit on receipt, not on
   answer.
3. A home returns a ``wr`` credit only once that beat is ordered ahead of every
   later read of the line at the home. It returns ``wr`` credits in the order
   of the beats.
4. A receiver grants its initial credits, one a cycle, only after it has left
   reset and has seen the sender's link level high. It grants none while the
   sender's level is low.
5. A link level is driven from a register and rises one cycle after the logic
   behind it leaves reset.

Because a receiver waits for the sender's level, no credit is lost whichever
end leaves reset first. The initial credits are listed in the following table.

=======  ===============  ===========  ===================================
Channel  Direction        Receiver     Initial credits
=======  ===============  ===========  ===================================
``snp``  agent to socket  socket       4 to 16, set by the socket
``rsp``  socket to agent  agent        16
``fwd``  socket to agent  agent        6 beats
``wr``   agent to socket  home socket  4 to 16 beats, set by the socket
``isn``  socket to agent  agent        6
``isr``  agent to socket  socket       4 to 16, set by the socket
=======  ===============  ===========  ===================================

A ``wr`` packet takes two credits, so the smallest grant on ``wr`` covers two
lines. A transfer beyond the credits granted, a credit that raises the sender's
count above its initial credits, and a transfer while the sender's link level
is low are outside the protocol, and their outcome is undefined.

4.3 Entry states
----------------

Each slice tracks a line in an entry, which passes through the states listed in
the following table. A line's active entry is its entry past WAIT, and a line
has at most one.

======  =============================  ====================================================
State   Seen at the ports              Leaves when
======  =============================  ====================================================
FREE    nothing                        a DMA write takes the entry
FILL    the DMA line has been taken    both beats are in the data banks, to WAIT if an
                                       older entry holds the line, else to SNOOP
WAIT    nothing                        the older entry of the line is freed
SNOOP   INV sent, answers and          the tally closes, to COMMIT, or to SNOOP again after
        forwarded beats taken          a retry
COMMIT  ``wr`` beats sent              the second ``wr`` beat has left the slice
DONE    waiting for the home's credit  its completions are handed to the top and it is
        of the second beat, then REL   freed, at once after the credit, or once the REL
        to each socket that answered   has left on every port that it goes to for an
        FWDM                           entry with an FWDM answer (section 4.4)
======  =============================  ====================================================

4.4 A line write at the ports
-----------------------------

A DMA write appears at the socket ports in the steps below. Each packet of the
line's entry carries the entry's ``snp_id``.

1. An INV leaves on ``snp`` of all four ports in the same cycle, with the line
   address.
2. Each socket answers once on ``rsp``. A socket with a modified copy answers
   FWDM, sends the line on ``fwd`` as beats 0 and 1, and keeps the line staged
   until a REL or RET for it arrives. A staged line is neither changed nor
   supplied by the socket, and any request for it at the home waits. A socket
   with a request of its own for the line outstanding answers CNFLT. Any other
   socket answers I.
3. The tally closes when four answers are in, both beats of every FWDM have
   been written and no combine for the entry is pending. Without a retry the
   line is sent on ``wr`` of the home port as beat 0 and then beat 1 in
   consecutive cycles, with the same ``wr_addr`` and ``wr_cnflt`` on both.
   ``wr_be`` is all ones if an FWDM was merged, else the byte enables of the
   DMA writes that the entry holds. A close with retry is described in section
   8.4.
4. When the home returns the credit of beat 1, the agent sends REL to each
   socket that answered FWDM. The entry then hands a completion for each of
   its tags to the top, which returns them on ``cpl_``. An entry without an
   FWDM answer hands them over at once. An entry with one hands them over only
   after its REL has left on ``snp`` of every port that it goes to, so the
   entry's first completion is on ``cpl_`` at least six cycles after the
   REL's cycle on ``snp``. The entry is freed once its completions have been
   handed over (rule 14).

A core reset must not take back a write whose completion the root port has
seen. The socket is reset by ``rst_n`` itself, while ``cpl_`` goes on working
until the third rising ``clk`` edge after ``rst_n`` falls (section 2.1). A
completion on ``cpl_`` in cycle k can therefore be transferred when ``rst_n``
has fallen in cycle k-2, after its edge, and the REL of its line must be on
``snp`` in cycle k-3 or earlier to reach the socket before that reset. The
agent keeps the REL at least six cycles ahead, three cycles more than the
reset needs. A port whose ``snp`` count is at zero delays the REL, and the
completions of its entry wait with it (section 8.6).

The line written holds the DMA bytes wherever a DMA write enabled them and the
forwarded bytes elsewhere, because an FWDM beat is written only under the
inverse of the byte-valid mask (rule 10).

4.5 Incoming snoops
-------------------

``isn`` of port P carries only socket P's own requests, one snoop for each.
The agent answers on ``isr`` of the same port, with ``isr_id`` equal to the
``isn_id`` of the snoop and the kind that section 8.2 gives. A CNFLT answer
tells the requester's home to order the request after the agent's next ``wr``
of the line, which has the requester's bit set in ``wr_cnflt``. When nothing
contends and the line is not held, the answer leaves the north edge within 9
cycles of the snoop's arrival.

Each snoop is handled by the slice that the hash of its address selects (section
3.1). A slice answers its incoming snoops in their order of arrival at the
slice, so two snoops of one line are answered in the order in which they
reached the slice. Snoops of different slices can be answered in any order,
also on one port.

5. Register ring
================

The ring ports are listed in the following table.

==================  ===  =====  ============  ==============================
Port                Dir  Width  Clock         Meaning
==================  ===  =====  ============  ==============================
``ring_in_valid``   in   1      ``ring_clk``  a word is on ``ring_in_data``
``ring_in_data``    in   32     ``ring_clk``  packet word
``ring_in_last``    in   1      ``ring_clk``  last word of the packet
``ring_out_valid``  out  1      ``ring_clk``  a word is on ``ring_out_data``
``ring_out_data``   out  32     ``ring_clk``  packet word
``ring_out_last``   out  1      ``ring_clk``  last word of the packet
==================  ===  =====  ============  ==============================

A packet is a series of 32-bit words in consecutive cycles with
``ring_in_valid`` high, and ``ring_in_last`` marks its last word. The ring has
no back-pressure, so it must leave at least two idle cycles between packets.
``ring_out`` drives the next agent's ``ring_in`` and keeps the same gap.

Because an answer can be one word longer than its request, a ring master must
also leave idle time for the answers. It owes one cycle for every request that
it addresses to any agent of the ring, and every idle cycle that it leaves
beyond the two-cycle gap pays one owed cycle back, down to zero. It must never
owe more than five cycles, counting the request just sent. Within this rule no
request and no forwarded word is lost on a ring of two agents. An answer goes
out in idle time, so it can wait until the master has paid what it owes.
Beyond the rule an agent can leave a request unanswered, but it never drops
or splits a forwarded packet while the two-cycle gap is kept.
The header word is the first word of a packet, and its fields are listed in the
following table.

=====  ==========  ===========================================
Bits   Field       Meaning
=====  ==========  ===========================================
31     ``resp``    1 in a response, 0 in a request
30:29  ``op``      1 read, 2 write
28:25  ``hop``     agents to pass before the addressed one
24:23  ``status``  in a response, as in the status table below
22:16              no field defined (see section 8.9)
15:0   ``addr``    register byte address
=====  ==========  ===========================================

The packets are listed in the following table.

==============  ==============================================================
Packet          Words
==============  ==============================================================
read request    header
write request   header, data
read response   header, data (0 unless the status is OK)
write response  header
other response  header, for a request with ``op`` 0 or 3, or a write request
                without its data word (status bad address)
==============  ==============================================================

A request with ``hop`` not zero is forwarded with ``hop`` lowered by one, and a
response is forwarded unchanged. A request with ``hop`` zero is addressed to the
agent, which answers it with a response header with ``resp`` set to 1,
``status`` set and the other fields copied from the request. The agent's
response goes out between forwarded packets, not inside one.

Busy takes precedence over every other status. A request with ``op`` 0 or 3,
or a write request without its data word, is answered bad address also during
a core reset, while a read or write of an unlisted address during a core reset
is answered ``CORE_RESET``. The status codes are listed in the following
table.

====  ==============  =========================================================
Code  Status          Returned when
====  ==============  =========================================================
0     OK              the access was done
1     ``CORE_RESET``  the core was in reset, or entered reset during the access
2     bad address     the address is not in the register table
3     busy            the agent was still answering another request
====  ==============  =========================================================

6. Core registers
=================

The core registers are listed in the following table. They are 32 bits wide,
reset with the core and keep their values in a ring reset. The counters wrap.
Any other address is answered with status bad address. Bits that no table lists
read 0 and ignore writes. A write to a read-only register is ignored and
answered OK.

=======  ===============  ======  ===========  ===================================================
Address  Name             Access  Reset        Contents
=======  ===============  ======  ===========  ===================================================
0x00     ``ID``           RO      0x10C0_0001  block identifier
0x04     ``HOME``         RW      0x0000_0000  home socket selection
0x08     ``ERROR``        RW1C    0x0000_0000  error status
0x0C     ``LINES``        RO      0x0000_0000  DMA lines accepted
0x10     ``COMPLETIONS``  RO      0x0000_0000  completions returned on ``cpl_``
0x14     ``RETRIES``      RO      0x0000_0000  snoop retries, one count for each retry of an entry
0x18     ``CONFLICTS``    RO      0x0000_0000  CNFLT answers sent on ``isr`` of all ports
0x1C     ``COMBINES``     RO      0x0000_0000  DMA writes combined into an existing entry
=======  ===============  ======  ===========  ===================================================

The fields of ``HOME`` are listed in the following table.

====  =================  =====  ===========================================================
Bits  Field              Reset  Meaning
====  =================  =====  ===========================================================
3:0   home shift         0      s, the position of the 2-bit home field in the line address
8     fixed home enable  0      1 sends all lines to the fixed home
10:9  fixed home         0      home socket when the fixed home is enabled
====  =================  =====  ===========================================================

With the fixed home disabled, the home is bits s+1:s of the line address
``dma_addr[51:6]``, which is ``dma_addr[s+7:s+6]``. The reset value selects
``dma_addr[7:6]``, so consecutive lines go to the four sockets in turn.

The fields of ``ERROR`` are listed in the following table.

====  =============  =====  =========================================================
Bits  Field          Reset  Meaning
====  =============  =====  =========================================================
15:0  ``STALE``      0      answers and beats dropped by rule 9, saturating at 0xFFFF
====  =============  =====  =========================================================

A write clears the bits of ``STALE`` that are written with 1 and leaves the
others. The clear is applied ahead of the events of the same cycle, so an answer
dropped in the cycle of a clearing write is counted after the clear.

7. Sustained rate
=================

With ``ENTRIES`` = 32 the agent sustains one line a cycle, so every rate figure
of the testbench's workload run (DMA lines accepted per 100 cycles over a
steady window) is at least 100. The workload runs 1 to 16 interleaved
sequential streams taken in turn, each from any line address, 4 KB-aligned
included. Every line is a full-line write and ``dma_valid`` stays high. Homes
are interleaved over the four sockets by the reset value of ``HOME``, no
socket has a conflicting request and ``cpl_ready`` stays high. Every socket
answers each INV within 64 cycles of its arrival, with any spread of answer
times (every answer at 64 cycles included), grants 16 initial credits on
``snp``, ``wr`` and ``isr``, and as a home orders each ``wr`` beat within 2
cycles of its arrival.

With ``ENTRIES`` = 24 the entries of a slice bound the rate, and the same
workload gives at least 94 lines per 100 cycles. With smaller grants the
credit loops rather than the entries can bound the rate. With one home socket
the rate over a long window is at most 50, because each line takes two beats
of that home's ``wr`` channel.

8. Requests that meet
=====================

8.1 Writes to one line
----------------------

Writes to one line take effect in the order in which the DMA port took them,
and later bytes win. A write to a line that already has an entry meets that
entry as listed in the following table.

=========================================  ======================================================
Youngest entry of the line                 Outcome for the new write
=========================================  ======================================================
none                                       takes a new entry, which goes from FILL to SNOOP
FILL, WAIT or SNOOP, fewer than four tags  combined into that entry by masked writes, later bytes
                                           winning, and counted in ``COMBINES``
FILL, WAIT or SNOOP, four tags             takes a new entry, chained in WAIT behind it
COMMIT or DONE                             takes a new entry, chained in WAIT behind it
=========================================  ======================================================

A combined write's bytes and tag travel in that entry's ``wr`` and its
completion returns with the entry. A combine that meets the tally close or the
merge's mask read holds both until its bank, mask and record writes are done,
so its bytes and tag are not lost (rule 7). DMA bytes win over forwarded bytes
whether the combine comes before or after the merge, because the merge ORs in
mask bits written in the cycle of its read.

A chained entry sends its INV only after the older entry is freed, so the older
entry's ``wr`` and REL come first, and its completions have been handed to the
top. The chain is limited only by the number of entries. When a slice has no
free entry, the write that needs one waits in the slice's ingress, and once
that is full the slice's later lines wait in the top's line pool (section
8.8). Lines of the other slices pass them until the pool has no free entry,
and ``dma_ready`` then falls. No write is lost.

The completions of writes to one line can return in any order, like those of
different lines (section 3.2).

8.2 Incoming snoop against an entry
-----------------------------------

An incoming snoop from socket P is answered as listed in the following table,
by the state of its line when the slice looks it up.

====================================================  =================  ======================
Line state when the snoop is looked up                Answer on ``isr``  Recorded
====================================================  =================  ======================
no entry                                              I                  nothing
entries in FILL or WAIT only                          I                  nothing
active entry in SNOOP, before its first INV           I                  nothing
active entry in SNOOP, from its first INV             CNFLT              CNFLT sent to socket P
active entry in COMMIT, before its first ``wr`` beat  CNFLT              CNFLT sent to socket P
active entry in COMMIT, from its first ``wr`` beat    held               nothing
active entry in DONE                                  held               nothing
====================================================  =================  ======================

An entry that retries therefore answers CNFLT also between the retry and its
next INV.

A held snoop is looked up again every cycle and is answered by the table once
the active entry is freed, so it is answered CNFLT if a chained entry has sent
its INV by then. Because no CNFLT is given once the line's ``wr`` has started,
``wr_cnflt`` names every CNFLT that the home must pair with that write (rule
2). Two snoops of one line from different sockets are each answered by the
table and recorded for their socket.

The table applies in the slice. At the ports, a snoop that arrives while the
entry's INV is on its way out can be answered either I or CNFLT. A socket that
was answered I and then finds the INV with its request still outstanding
answers CNFLT, and the entry retries (rule 11).

A held snoop stops the slice's incoming snoop input, so every later snoop to
that slice waits behind it, whatever its line or port (rule 13). Snoops to the
other slices go on.

8.3 CNFLT in both directions
----------------------------

When the entry has answered CNFLT to socket P and socket P answers the entry's
INV with CNFLT, the answer counts as I and causes no retry (rule 3). Socket P's
request is then ordered after the agent's write by its home. A CNFLT from a
socket that the entry has not answered CNFLT marks the entry to retry.

``wr_cnflt`` carries, on both beats, a bit for each socket that the entry
answered CNFLT since its first INV, including answers given before a retry.

Rule 3 is applied when the tally closes, not when the answer arrives. A CNFLT
that the entry answers to socket P after P's own CNFLT has arrived therefore
still excuses P, and the entry does not retry for it (rule 12).

8.4 Retries, RET and REL
------------------------

On a close with retry, the agent sends RET to each socket that answered FWDM,
discards the merged bytes and sends the INV again to all four sockets with the
same ``snp_id``. The byte-valid mask still holds only the DMA bytes. Each retry
adds one to ``RETRIES``, and there is no retry limit. A slice sends its snoop
requests oldest first, so the RET reaches each port before the entry's next
INV. After a RET the socket owns the line again, modified, and can answer the
next INV with FWDM and newer data.

A REL reaches the port before any later INV of the line, because the next INV
comes from a chained entry, which starts only after the entry is freed. A REL
or RET for several sockets leaves on their ports together once each of them has
a ``snp`` credit.

REL and RET carry the line address and the ``snp_id`` of the entry's INV.

A socket answers an INV from the same agent that finds the line staged with
FWDM again and the same data. The agent sends no INV for a line between an FWDM
and its REL or RET, so this is not expected.

A socket holds an INV from the hub's other agent that finds the line staged,
unanswered, until the REL or RET of the line arrives, and then answers it by
the line's state at that time.

8.5 Stale and unexpected answers
--------------------------------

An ``rsp`` answer of any kind or a ``fwd`` beat whose id names no entry in
SNOOP, and a ``fwd`` beat from a socket that has not answered that entry FWDM,
is dropped and adds one to ``ERROR.STALE`` (rule 9). Its credit is returned as
for any other transfer. A second answer from one socket to one INV is dropped
and counted in the same way, and the entry keeps the first. An ``rsp`` answer
of kind 3 that is not dropped is taken as I. A late answer from before a core
reset could name a new entry with the same id, which is why the socket end of
each link is reset with the agent (section 9).

A socket sends its FWDM answer on ``rsp`` no later than the first ``fwd`` beat
of the line, in the same cycle or earlier. The two beats can arrive in either
order and need not be in consecutive cycles.

8.6 Credits at zero
-------------------

A channel whose count is zero sends nothing, and its packet waits in the agent.
No packet is dropped. An INV needs a credit on all four ``snp`` channels in the
same cycle, so one port at zero holds all INVs of the agent. REL and RET need
credits only on the ports that they go to. The two beats of a ``wr`` packet
leave in consecutive cycles, so a packet starts only when its home port holds
two credits.

While a home holds back ``wr`` credits, its entries stay in COMMIT or DONE,
incoming snoops of their lines are held and their completions wait. A REL
waiting for a ``snp`` credit holds its entry in DONE in the same way, because
the entry's completions follow its REL (section 4.4). Other lines go on until
the lines of a slice without free entries fill the top's line pool, and
``dma_ready`` then falls (section 8.8).

Each slice queues its incoming snoop answers for all four ports in one queue.
A port whose ``isr`` credits are at zero stops every slice that has an answer
for that port at the head of its queue, so the answers behind it for the other
ports wait as well (rule 13).

A socket must not send on ``rsp``, ``fwd`` or ``isn`` beyond the credits
granted to it. An overrun is outside the protocol (section 4.2).

8.7 Completions from four slices
--------------------------------

Each slice returns at most one completion a cycle, and the top merges the four
slices round robin into ``cpl_``. Completions from different slices can
therefore leave in any order.

When the homes return the credits of the second ``wr`` beats of several entries
of one slice in the same cycle, none of them with an FWDM answer, and no other
completion of that slice is waiting, either for the REL of its entry (section
4.4) or for the top's merge, the slice returns their completions in round-robin
order of their home ports. The order starts with the port after the home of the
slice's entry that completed last, and with port 0 after a core reset. No home
can therefore hold back the completions of another. While completions of the
slice wait for a REL or for the merge, their order is free. A combined entry returns one
completion for each tag. While ``cpl_ready`` is low, completions wait and none
is dropped.

An entry is freed once its completions have been handed to the top (rule 14).
Completions that the top cannot pass on hold their entries, so a ``cpl_ready``
held low also holds the incoming snoops of those lines, and ``dma_ready`` falls
once the entries run out and the top's line pool has filled.

``cpl_valid``, once high, stays high with ``cpl_tag`` unchanged until the cycle
in which ``cpl_ready`` is high.

8.8 DMA ingress
---------------

Every line taken waits in a pool of eleven lines in the top, which the four
slices share, until it is sent on the line bus to its slice. Each slice
returns a credit for each line that leaves its own ingress of four lines. In
each cycle the top sends at most one line, the oldest line of a slice that
holds a credit, and takes those slices round robin, starting after the slice
served last. Lines of one slice leave in the order in which the port took
them, so writes to one line keep their order (section 8.1). Lines of
different slices can pass each other, so a slice without a credit holds back
only its own lines. A line can be sent on the line bus three cycles after it
was taken at the earliest.

``dma_ready`` is driven from a register. Once the logic behind the port has
left reset (section 2.1), it is 1 in a cycle exactly when the pool has a free
entry in that cycle, so every line offered while ``dma_ready`` is 1 is taken.
The entry of a line sent on the line bus is free in the next cycle.
``dma_ready`` therefore falls only after a cycle in which a line takes the
last free entry and no line is sent, and it rises in the cycle after a line
is sent.

8.9 Register ring requests
--------------------------

A read request, or a write request with its data word, is given a register
access. A request is answered busy from the cycle in which the agent starts an
access for another request until the last word of that request's response has
been sent. Only a request given an access makes later requests busy, and a
request answered busy or bad address without one (``op`` 0 or 3, or a write
without its data word) does not. The order of the agent's response and the
packets that it forwards is free, and a response leaves between forwarded
packets.

A read response always carries its data word, which is 0 unless the status is
OK. A request with ``op`` 0 or 3, and a write request without its data word,
is answered bad address with a header alone.

When no response has been inserted ahead of it, a forwarded word leaves
``ring_out`` three ring cycles after it arrived, counted from its cycle on
``ring_in`` to its cycle on ``ring_out``. Forwarded words go ahead of the
agent's responses, and a response starts only between packets while no
forwarded word has waited. A two-word response inserted ahead of a word delays
it by its two words and the two idle cycles after them, and no later response
adds to that delay, so a forwarded word leaves ``ring_out`` at most seven ring
cycles after it arrived. A forwarded packet always leaves whole, with no idle
cycle between its words, as long as ``ring_in`` keeps the two-cycle gap.

A ring master must not send a read request of more than one word or a write
request of more than two, and the agent's answer to one is not specified. Header
bits 22:16 of a response are copied from the request.

9. Resets during traffic
========================

A core reset alone clears all writes that have been taken and not completed.
Those writes return no completion, and queued incoming snoops are cleared
unanswered. The socket end of each link is reset with the agent and drops
``sktP_peer_up`` while it is in reset (*Illite-IOC Integration Notes*, section
4.1), so no answer, beat or credit crosses the reset. When the reset ends,
``sktP_link_up`` rises, credits are granted by the rules of section 4.2, and
``dma_ready`` rises once the logic behind it has left reset (section 2.1). A
line offered in the first cycle after the reset ends waits until ``dma_ready``
is 1. A ring access to a core register during the reset, or in flight when it
begins, is answered ``CORE_RESET``.

A ring request that reaches ``ring_in`` at the fourth ``ring_clk`` edge after
``rst_n`` rises, or later, is handled as usual. An earlier one can be answered
``CORE_RESET``, but one that reaches ``ring_in`` in the last ring cycle before
``rst_n`` rises can also be handled as usual.

A ring reset alone sets ``ring_out_valid`` to 0. A core access in flight when
the ring reset begins is finished by the core and its answer is discarded. Ring
words are taken from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises,
and words that arrive earlier are neither taken nor forwarded. From that edge a
request is handled as usual. DMA and socket traffic is not affected.

A fall of ``sktP_peer_up`` while the agent is not in reset is outside the
protocol, and its outcome is undefined. The socket end of a link is reset only
with the agent's core reset (*Illite-IOC Integration Notes*, section 4.1).
