===========================================================================
R73 to R76 The ring's and the ingress's repairs, a rebuild on a new machine
===========================================================================

1. Runs
=======

* R73: the slice rebuilt from synthesis on a new machine, whose build folder
  was empty (inputs of commit 73c18a4, which the later commits of this record
  leave unchanged; ``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8 route``).
* R74: the fabric rebuilt from synthesis through global route beside it
  (``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=4 grt``), and both
  partitions' clock-tree views (``abstract``).
* R75: the top with the repaired ring and the ten-line ingress pool (commit
  ccc4282) through global route on those views
  (``make LEVEL=illite_ioc TOP_VIEWS=abstract THREADS=4 ROUTE_THREADS=4 grt``).
* R76: the same with the pool's select and port control behind registers
  (commit 5374255).
* The bench with coverage and mutants on commit ccc4282
  (``signoff run signoff/illite_ioc.toml --only lock,design,bench,coverage,mutants``),
  and the four-state reset simulation of the RTL and of the three
  synthesized netlists.

2. Register ring: forwarded words lost behind the agent's answers
=================================================================

The ring pushed forwarded words and the answers that it made in the stream
(busy, bad address, and a read answer's zero data word) into one buffer of
four words, sent a ready response ahead of that buffer whatever its fill, and
dropped a push into the full buffer without notice. Four reads to the agent
three cycles apart filled it, and a request of another agent that followed
was lost. In dense traffic a header was dropped and its data word left alone
as a one-word packet.

Forwarded words now have a buffer of their own and go first. Busy and
bad-address answers wait in a queue of five entries of 26 bits, the register
access's response in its slot, and either starts only between packets while
no forwarded word has waited (commit 70629ba). A header is taken only with
room for its data word. A word behind one inserted two-word answer leaves
seven ring cycles after it arrived (three, plus two words and two idle
cycles), and no later answer adds to that delay. An answer can be one cycle
longer than its request, so the interface now states what a ring master must
leave: one cycle owed for each request to any agent, paid back by idle cycles
beyond the two-cycle gap, at most five owed. The report's first case owes
five at its last request. The queue's depth follows from the rule: on a ring
of two agents, a request finds at most twelve cycles of answers waiting (four
owed, four held back by the agent before it, four of a register access),
which is four answers and the new one.

The bench's new ``ring_forward`` test (in the ``registers`` run) plays the
report's first case three times with variants, and the dense case with one
idle cycle owed per request, against a scoreboard of every forwarded word and
every answer:

===================================  ======================  ================
Case                                 Before (73c18a4)        After (70629ba)
===================================  ======================  ================
other agents' packets alone          latency 3               latency 3
first case and variants              9 errors, a hop-1       pass, latency 6
                                     request lost, a data
                                     word sent alone
dense case                           pass, latency 7         pass, latency 7
dense case at the report's spacing   latencies to 10,        pass, latency 7
(``+ring_request_gap=2``)            headers dropped
===================================  ======================  ================

A harness of two agents in a chain, each with its own register block, ran
3,504 random runs of 3,000 packets or 1,500 bursts within the rule (reads,
writes with and without data words, ``op`` 0 and 3, to both agents, with and
without core resets): none lost a word or an answer, the worst latency was 7
and the fullest answer queue held 3. A queue of two entries lost six answers
in one burst run, so the harness can see a loss. The sizing is a hand
argument checked by random runs, not a proof. With a queue of four the ring
grew from 309 to 424 flip-flops in a generic synthesis of the module; the
fifth entry adds 26 more.

3. DMA ingress: one slice without credit stopped all four
=========================================================

The head of the two-entry skid buffer went on the line bus only when its own
slice had an ingress credit. A slice takes at most one line every three
cycles, so runs of lines to one slice, which interleaved page-aligned streams
make, throttled the whole agent. The ingress is now a pool of ten lines, with
a queue of entry numbers for each slice and a round-robin choice each cycle
among the slices whose oldest line holds a credit (commit ccc4282). A run of
eight lines to one slice keeps three slices busy at a third of a line a cycle
each, and about nine lines wait, so ten entries. Nine gave 98.8 lines per
100 cycles on the streams that meet in one slice each turn.

Lines per 100 cycles over 4,000 cycles after 1,500 of warm-up, least and
most over eight placements of the streams' 4 KB-aligned bases (the
interface's conditions, section 7):

=================================  ============  ============  ============  ============
Workload                           32, before    32, after     24, before    24, after
=================================  ============  ============  ============  ============
4 page-aligned streams             99.35-99.90   100.0         98.80-99.47   100.0
8 page-aligned streams             98.85-100.0   100.0         97.75-99.33   99.88-100.0
16 page-aligned streams            96.80-100.0   100.0         91.65-94.83   98.80-99.45
8 streams, one slice each turn     60.58         100.0         60.58         98.78-99.12
=================================  ============  ============  ============  ============

The bench's ``streams`` workload (in the ``workload`` run) plays 4, 8 and 16
streams at two placements each and the one-slice streams, and fails below
4,000 lines in 4,000 cycles. On 73c18a4 it read 99.0, 94.5, 98.4 and 60.6;
on ccc4282 every figure is 100.0, and the bench passes all twelve runs with
coverage (3 of 3) and mutants (2 of 2). The ``workload`` run grew from 4,651
to 43,941 cycles. Alone, the module grew from 1,914 to 7,248 flip-flops.

4. The top on the new ingress (R75)
===================================

=====================================  ===================  ===================
Top at global route, clock-tree views  R56 (c2d011e)        R75 (ccc4282)
=====================================  ===================  ===================
Setup at SS                            +10.1 ps             -30.2 ps
                                                            (TNS -205.0 ps)
Hold at FF                             +11.4 ps             +14.8 ps
Overflow, first route                  336                  2,949
Cells                                  18,662               29,782
Flip-flops                             (not recorded)       8,142
Utilization of the top's free area     (not recorded)       89.7%
=====================================  ===================  ===================

Before its repair the global route read -186.5 ps at ``u_ingress.bus_data[5]``:
the one-hot choice of the line to send is decoded from the dispatch logic and
drives each entry's 633 bits through the pool's AND-OR select. After the
repair two path classes miss: the DMA ports through the slice hash into each
slice queue's count (``dma_addr[36]`` to ``u_ingress.g_order[1].occupied``,
-30.2 ps, 15 levels, 470 ps outside), and a slice's credit flag through the
choice into the line bus registers (``u_ingress.credit_held[2]`` to
``u_ingress.bus_data[364]``, -23.4 ps, 20 levels). The overflow lies at
x = 200 to 240 um, where the pool is placed in the middle of the top strip
(564 of 621 congested places, M2 1,074, M6 1,050 and M4 662). The pool does
not close at 850 MHz in this form, and the strip is crowded by it.

Commit 5374255 loads next cycle's choice of line and slice into registers
from the next-state counts, credits and oldest lines, so the select starts at
a register, and takes the port's control (a valid bit, the slice hash and the
entry number) into registers before the slice queues. The extra cycle from
port to line bus needs an eleventh entry: with ten, the streams meeting in
one slice read 99.17. On the harness every stream workload reads 100.0 at
``ENTRIES`` = 32 (98.72 to 100 at 24), and the bench passes all its runs.
Alone, with the SS libraries and no derate, the module's worst path went from
-241.2 to +138.3 ps. In the top's flow (R76):

=====================================  ===================  ===================
Top at global route, clock-tree views  R75 (ccc4282)        R76 (5374255)
=====================================  ===================  ===================
Setup at SS before repair              -186.5 ps            -107.0 ps
Setup at SS                            -30.2 ps             -4.8 ps
                                       (TNS -205.0 ps)      (TNS -13.2 ps)
Hold at FF                             +14.8 ps             +14.6 ps
Overflow, first route                  2,949                2,508
Congested places after repair          621                  872
Cells                                  29,782               32,574
Flip-flops                             8,142                8,809
Die utilization, partitions included   89.7%                90.2%
=====================================  ===================  ===================

Every endpoint that still misses is an enable of entry 5's clock gate or one
of its copies, from ``dma_valid`` through 12 levels with 470 ps outside
(``u_ingress.g_entry[5].u_gate.u_icg_clone26/ENA``, -4.8 ps). The select
paths now meet. The congestion did not shrink: 615 of the 872 places lie at
x = 200 to 240 um, over the pool at the middle of the strip. The top's own
rows hold 6,276 um2 of cells in 13,095 um2 (48%), so the stage summary's
90.2% counts the partitions. The enable path needs fewer levels behind the
port, and the cause of the congestion was not found in this session.

5. Checks
=========

* ``make signoff`` runs the B0 ECO of every level after the A0 hand-off, and
  ``scripts/signoff.sh`` runs ``signoff run`` on the three B0 configurations
  beside the A0 ones; ``make views`` copies a revision only where each
  level's verdict is PASS or OPEN and newer than its final database (commit
  26c0749). A copy with no verdict, a FAIL verdict or a verdict older than
  the database was refused in a trial tree. None of it has run on revision 2.
* The four-state reset simulation passes on the RTL of ccc4282 and on the
  three synthesized netlists of R73 to R75 (28, 12 and 9 s; the RTL in 4 s), and its bad cases
  fail as they must. Its new ``final`` mode, which joins the three final
  netlists, has not run: there are no final netlists of the current RTL.
* The register files' typical-only view is read at every corner and derated
  by 10% in the slice's SDC. The targets script now also reports the worst
  register-file paths with the kit's own flop spread (DFFHQNx1 clock to
  output 68.9, 46.9 and 33.8 ps at SS, TT and FF) times the OCV, 1.54 late at
  SS and 0.68 early at FF (commit 983d23f). On R73's global route, with
  placement parasitics: setup +22.9 ps at SS (``u_tracker.state[1][28]`` to
  ``u_bank0.u_macro/raddr_in[4]``; from the register files +335.1 ps) and
  hold +32.0 ps at FF (``u_forward.g_slot[1].beat_data[231]`` to
  ``u_bank3.u_macro/wdata_in[39]``). Its bad case, which asks for 1,176 ps of
  slack, fails both targets. These are estimates on a view without corners.

6. Partitions rebuilt (R73, R74)
================================

==========================  ==================  ==================
Figure                      Slice (R73)         Fabric (R74)
==========================  ==================  ==================
Setup at SS, placement      +7.4 ps
Setup at SS, clock tree                         +13.2 ps
Setup at SS, global route   +10.1 ps            +3.0 ps
Hold at FF, global route    +13.2 ps            +6.2 ps
Overflow                    16                  112 (365 places)
Cells                       34,764              74,452
Utilization                 49.9%               42.2%
Hold buffers, cell area     2.31%               4.43%
SLVT share                  7.0%                4.5%
==========================  ==================  ==================

The slice matches R59 at global route (+10.1 ps); the fabric differs from
R72 (+1.4 ps, overflow 101) on the same inputs, since its clock tree does
not repeat across machines.

The slice's detailed route ended with no violation after 28 passes, in 3 h
49 min at eight threads and 16.5 GB at most (R64: 17 passes on the same
inputs on another machine). Its repair stage, about five hours in R71, did
not fit in the session and has not run.
