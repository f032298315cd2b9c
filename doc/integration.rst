============================
Illite-IOC Integration Notes
============================

1. Design
=========

Illite-IOC is the I/O coherency agent of a four-socket server I/O hub, which
carries two agents, one for each half of its PCIe root ports. Each agent takes
inbound DMA line writes from its root ports, invalidates the line in the four
sockets, writes it to its home socket and returns a completion. The block is
delivered as one hard macro, ``illite_ioc``, with four ``ioc_slice`` partitions
and one ``ioc_fabric`` partition inside. The hub's mesh stop abuts the north
edge. The register ring, the test control and most scan ports are on the west
edge, and the scan ports of slices 2 and 3 and of the fabric's chains 4 to 7
on the east edge.

The ports, their protocols and the core registers are specified in the
*Illite-IOC Interface*, and section numbers below without a title refer to
these notes.

2. Clocks, resets and test mode
===============================

``clk`` (850 MHz) and ``ring_clk`` (100 MHz) are asynchronous to each other,
and the block needs no phase relation between them. ``clk`` enters at the
middle of the north edge and ``ring_clk`` at the west edge. Each partition has
a separate clock tree from its clock pin, and the insertion delay seen at the
block's pins is taken from its Liberty view.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released inside
the block through synchronizers, so the chip can release them at any time. The
core registers reset synchronously, so ``clk`` must run while ``rst_n`` is low,
and ``ring_clk`` while ``ring_rst_n`` is low. Each reset must stay low for at
least four cycles of its own clock. Each can be applied alone, with the effects
given in the *Illite-IOC Interface*, sections 2.1 and 9.

In functional operation ``scan_en`` and ``test_mode`` must be held at 0. For
scan shift both are 1 and both clocks run at 10 ns. ``scan_en`` also drives the
scan enable of the clock gates. In test mode the reset synchronizers pass the
pin resets straight through, so the tester controls ``rst_n`` and
``ring_rst_n`` directly. The scan chains are listed in the *Illite-IOC
Interface*, section 2.

3. Root port
============

The root port must not reuse a ``dma_tag`` before the completion of that tag
has returned. Completions can return in any order, also for writes to one line,
so the tag is the only way to tell them apart. Writes are ordered only by their
completions. A write that must be seen after another, such as a flag after its
data, is sent only once the completion of the earlier write has returned.

A root port that holds ``cpl_ready`` low holds the agent's entries, and through
them the incoming snoops of their lines, because an entry is freed only once
its completions have been handed on. Once the entries run out and the lines
behind them have filled the agent's DMA ingress, ``dma_ready`` falls.

``HOME`` may be changed only while no DMA write is in flight, that is, when
every write taken by the agent has returned its completion. A write chained
behind an entry that took the old home would otherwise reach a different home
port.

A core reset drops all DMA writes that the agent has taken and not completed,
and those writes return no completion. Their recovery is left to the root port.

4. Socket links
===============

4.1 Link reset
--------------

A core reset of the agent is a link reset. The socket end of each of the four
links must be reset with the agent's core reset, and only with it, and must
drop ``sktP_peer_up`` while it is in reset. Each end grants its initial credits
only after it has left reset and has seen the other end's level high, so the
two ends may leave reset in either order. A socket end that stays up across an
agent reset would overrun the agent's queues with old credits and could send a
late answer that names a new entry with the same id.

On a link reset each socket takes back every line that it has staged for the
agent, as a RET would, and owns it again, modified. The agent's copy of the
forwarded data is lost in the reset. Each home drops every pairing of a request
with a CNFLT answer of the agent, so no request waits for a write that the
reset has dropped. The agent returns the completion of a write only after the
REL of its line has reached the socket, so a write whose completion has
returned is never taken back (*Illite-IOC Interface*, section 4.4).

4.2 Credits
-----------

A socket grants from 4 to 16 initial credits on each of ``snp``, ``wr`` and
``isr``. ``wr`` credits count beats, two for each line. The sustained rate of
one line a cycle assumes 16 on each of the three, answers within 64 cycles and
homes that order each ``wr`` beat within 2 cycles of its arrival. It holds for
1 to 16 interleaved sequential streams taken in turn, each from any line
address, 4 KB-aligned included (*Illite-IOC Interface*, section 7). The
agent's own grants are listed in the *Illite-IOC Interface*, section 4.2.

The following are outside the protocol, and their outcome is undefined:

* a transfer beyond the credits granted
* a credit that raises the sender's count above its initial credits
* a transfer while the sender's link level is low
* a fall of ``sktP_peer_up`` while the agent is not in reset

4.3 Duties of the home
----------------------

A home must return the credit of a ``wr`` beat only once that beat is ordered
ahead of every later read of the line at the home, and must return ``wr``
credits in beat order. On the credit of the second beat the agent sends REL,
returns the completions once the REL has left and frees the entry. A credit
returned earlier lets another socket read the old line, and lets the root
port's next write (a flag, for example) be seen before the data.

A home must also pair ``wr_cnflt`` with the CNFLT answers of the agent. The
agent answers CNFLT to a request of socket s only before the line's next
``wr``, and that ``wr`` has bit s set. The requester passes the CNFLT to the
line's home, which orders the request after that write. The write can reach the
home before or after the request, so the home must keep the ``wr_cnflt`` bits
of a line until the paired requests have arrived. The home must not hold the
write, or its credits, behind a request that is paired with it, to avoid a
deadlock.

4.4 Duties of a socket
----------------------

A socket must answer an INV without waiting for an outstanding request of its
own for the line. It answers CNFLT instead, because that request can be waiting
for the agent's write. It returns a ``snp`` credit on receipt of the snoop, not
on its answer. The sustained rate of one line a cycle assumes answers within 64
cycles.

A socket that answers FWDM sends the answer no later than the first ``fwd``
beat of the line. The two beats can follow in either order and need not be
consecutive. The socket must keep the line staged until a REL or RET for it
arrives, and both carry the line address and the ``snp_id`` of the INV. While
the line is staged the socket neither changes nor supplies it, and any request
for it at the home waits. An INV from the same agent that finds the line staged
is answered FWDM again with the same data. On REL the socket drops the line,
because the agent's write now holds its data. On RET the socket owns the line
again, modified. A socket can hold one staged line for each entry of an agent,
which is 4 x ``ENTRIES`` (128) for each agent and 256 for the hub's two agents.

A socket sends on ``isn`` of its port one snoop for each of its requests, and
only for its own requests.

5. Register ring
================

The ring has no back-pressure. Whatever drives ``ring_in`` must leave at least
two idle cycles between packets, and each agent keeps the same gap on
``ring_out``. A ring master must also leave idle time for the agents'
answers, by the rule of the *Illite-IOC Interface*, section 5: one cycle owed
for each request that it sends to any agent, at most five owed. A request to an agent that is still serving the register access
of another request is answered busy (*Illite-IOC Interface*, section 8.9), so
software should wait for each response before it sends the next request to the
same agent. Agents on one ring are addressed by ``hop``, the number of agents
that a request passes before the addressed one, so the hub's two agents can
share a ring.

6. The hub's two agents
=======================

The hub's two agents are two instances of the block, each with separate links
to all four sockets, a separate ring position and separate resets. Either agent
can hold a pending write of any line, so a socket request must be snooped on
``isn`` of both agents, and its home must pair the ``wr_cnflt`` bits of each
agent with the CNFLT answers of the same agent.

The ``HOME`` register selects the home socket of each line, so both agents must
hold the hub's line interleave before DMA traffic starts. The reset value
interleaves consecutive lines over the four sockets.

An INV from one agent can find the line staged for the other. The socket must
hold that INV, unanswered, until the REL or RET of the line arrives, and then
answer it by the line's state. An FWDM answer with the same data would let the
second agent merge bytes older than a write that the first has completed, and
a CNFLT answer would let it write its own bytes over stale memory. The message
model with two agents fails with either of those answers and passes with the
held INV.

Writes through different agents are ordered only by their completions, as are
writes to different lines through one agent.

7. Port timing budgets
======================

All ports are registered at the block edge. The budgets at the ports are listed
in the following table. Input and output delays are the chip's share of the
period outside the block. The last column is the period less the delay and the
35 ps setup uncertainty, before clock latency and the setup time of the port
flop.

=============================  =========  =====================  ===========  ============  =================
Ports                          Mode       Clock                  Input delay  Output delay  Left in the block
=============================  =========  =====================  ===========  ============  =================
``dma_*``, ``cpl_*``           ``func``   ``clk``                470 ps       470 ps        671 ps
``skt0_*`` to ``skt3_*``       ``func``   ``clk``                530 ps       530 ps        611 ps
``ring_in_*``, ``ring_out_*``  ``func``   ``ring_clk``           5 ns         5 ns          4,965 ps
all other ports                ``func``   ``clk``                470 ps       470 ps        671 ps
all ports                      ``shift``  ``clk``, ``ring_clk``  5 ns         5 ns          4,965 ps
=============================  =========  =====================  ===========  ============  =================

Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output sees a load of 5
fF. The sign-off conditions of the two revisions are listed in the following
table. B0 is an ECO of the signed-off A0 database and keeps its pins, macros,
flip-flops and clock tree.

=========================  =========================  ======
Item                       A0                         B0
=========================  =========================  ======
setup uncertainty          35 ps                      35 ps
hold uncertainty           5 ps                       10 ps
maximum slew, signal nets  150 ps                     120 ps
maximum slew, clock nets   80 ps                      80 ps
setup corner               SS, 0.63 V, 100 C, 5% OCV  same
hold corners               SS and FF, 5% OCV          same
=========================  =========================  ======

8. Pin order and floorplan
==========================

The outline is a rectangle of 470.88 x 235.44 um (110,864 um2), 2:1 with its
long edge north. From north to south it holds a row of port buffers, the
fabric partition, the top strip and four slice columns side by side, slice 0
at the west end. The signals on each edge are listed in the following table.

=====  ============================================================  =======
Edge   Ports                                                         Signals
=====  ============================================================  =======
north  ``dma_*``, ``cpl_*``, ``skt0_*`` to ``skt3_*``, ``clk``,      3,636
       ``rst_n``
west   ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,  122
       ``scan_en``, ``test_mode``, scan ports of slices 0 and 1, of
       the fabric's chains 0 to 3 and of the top's own chains
east   scan ports of slices 2 and 3 and of the fabric's chains 4 to  40
       7
=====  ============================================================  =======

The data bits of the DMA line and of the four socket ports are bit-sliced, so
that bit i of every 256-bit beat lies in one column and the mesh stop takes the
bits in the same order. Headers, ids, credits, valids, the DMA address and tag
and the completion sit in a centre segment with ``clk`` at its middle. Every
north port meets a buffer in the north row. The full order and the pin layers
are given in the *Illite-IOC Pin Order and Floorplan*.

The block routes signals on M1 to M7 and carries its power grid on M7 to M9:
vertical M7 straps of 0.544 um at a pitch of 12.864 um, M8 and M9 straps of
1.6 um, fed at the bump positions used in sign-off. The static IR drop of 3%
per rail is shared as 1% in a partition and 2% at the top.

9. Hand-off views
=================

Each level of each revision is handed over as one folder of views, taken from
that level's final database. ``make views`` copies the views of A0 (built in
``build/LEVEL``) and of B0 (built in ``build/b0/LEVEL``) into
``build/views/a0/LEVEL`` and ``build/views/b0/LEVEL``, and writes into each
revision's folder a ``MANIFEST`` of every file with its SHA-256.
``make views-a0`` and ``make views-b0`` collect one revision alone.

The target runs no stage of the flow. It copies nothing when a view is
missing, when a stage has not completed, when an abstract, timing or
constraints view is older than the level's final database, or when the top's
GDS is older than a partition's, and it names every such file.

The views of each level are listed in the following table, where ``LEVEL``
stands for ``ioc_slice``, ``ioc_fabric`` or ``illite_ioc``. The sources lie in
the level's build folder.

===========  ===============================  =======================  ====================================================
View         File                             Source                   How it is made
===========  ===============================  =======================  ====================================================
Layout       ``LEVEL.gds``                    ``final/final.gds``      Streamed by KLayout from the final DEF with the
                                                                       standard cell layouts. The top's also holds the
                                                                       partitions' ``final.gds``. The register files have
                                                                       no layout in the kit and remain empty cells.
Abstract     ``LEVEL.lef``, partitions only   ``handoff/LEVEL.lef``    Written by ``write_abstract_lef`` with
                                                                       ``-bloat_occupied_layers`` from the final
                                                                       database, in the session of the SS timing view.
Timing       ``LEVEL_ss.lib``,                ``handoff/``             Written by ``write_timing_model`` from the final
             ``LEVEL_tt.lib``,                                         database with its SPEF, the functional SDC and
             ``LEVEL_ff.lib``, partitions                              propagated clocks, one corner in each session.
             only
Netlist      ``LEVEL.v``                      ``final/final.v``        Written by ``write_verilog`` from the final
                                                                       database, without supply pins. The top's netlist
                                                                       instantiates the partitions, whose netlists are in
                                                                       their own folders.
Parasitics   ``LEVEL.spef``                   ``final/final.spef``     Extracted by OpenRCX with the kit's only rule set.
Constraints  ``LEVEL.func.sdc``,              ``handoff/``             Written by ``write_sdc`` from the final database
             ``LEVEL.shift.sdc`` (A0),                                 with its SPEF, after the level's constraints of
             ``LEVEL.b0.func.sdc``,                                    that mode are read as sign-off reads them at SS,
             ``LEVEL.b0.shift.sdc`` (B0)                               one mode in each session.
===========  ===============================  =======================  ====================================================

Each timing view is written in an OpenROAD session that reads the libraries of
its own corner only. In that session the functional SDC sets no driving cell
on ``clk``, because the timing model would otherwise count it into every arc.
The abstract is written in the SS session alone. The top is not abstracted,
and its hand-off stage writes the constraints views alone.

The final stage extracts the parasitics once, with rule set 0 of
``rcx_patterns.rules``, and writes one ``final.spef``. The flow reads that
file for the SS and FF corners alike, and the TT timing view reads it as well,
so one SPEF serves every corner and the corners differ in their cell libraries
only.

The constraints views are plain SDC and need no file of the checkout or of
the sign-off command. The checkout's constraints place each port budget
against the mean clock arrival at the level's registers, which they measure
on the layout. In the views, each port carries its own input or output delay
with a ``-reference_pin`` at the clock pin of the register nearest that mean
at SS. Clocks are propagated, and the case analysis, clock groups, maximum
delays, false paths, derates, driving cells, loads and transition limits are
those of the checkout's constraints of the same mode, with the driving cell
on ``clk`` included. Times are in ps and loads in fF, the units of the kit's
Liberty, and the files hold no ``set_units``. The reasons written beside each
exception in the checkout's constraints are not carried into the views. The
top's clock groups keep OpenSTA's ``-allow_paths``, under which the crossings
stay timed against their maximum delays. A timer without that option must
leave the groups out and keep the maximum delays and the false hold paths.

Sign-off resolves the reference pin at each corner separately, and at TT and
FF it can name another register near the same mean. The kit's clock gate
models carry timing arcs that depend on ``scan_en``, so with ``scan_en`` held
at 1 the registers behind a clock gate see no rising clock edge on the kit's
Liberty. In shift mode the reference pin is therefore a register without a
clock gate, and the paths of the gated registers are unconstrained in a
session on the kit's Liberty.

The ``final.sdc`` beside the final database is not a hand-off view. It holds
the functional mode only, as the flow reads it, with ``scan_en`` left free
instead of held at 0.

The slice's A0 final database is that of floorplan revision 2. The fabric's
and the top's A0 final databases are still those of revision 1, built before
their revision 2 floorplans, and their revision 2 final databases do not exist
yet. No level has a B0 final database yet. Until these are built,
``make views`` stops and names every B0 view, and on the A0 side the top's
GDS, which is older than the slice's and holds the slice's revision 1 layout.
The constraints views exist once each level's ``handoff`` stage has run again,
and until then they are named as missing as well.
