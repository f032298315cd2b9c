==============================================================================
R90 to R95 The completion and commit order mends, the fabric's and top's cuts
==============================================================================

1. Runs
=======

The machine was new and its build folder empty, so every level started from
synthesis.

* R90: ``make LEVEL=ioc_fabric THREADS=4 grt`` at commit 01f28cb. The
  fabric's inputs are those of R81 (commit 8022daf), and the global route ran
  at seven threads where R81's ran at six.
* R91: ``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=4 grt`` in a copy of
  the tree holding the completion-order mend alone (commit dad27e4 and its
  documents).
* R92: ``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8 final`` at commit
  01f28cb, with both RTL mends (commits dad27e4 and 83f06f3).
  Its detailed route was stopped after 13 of its 40 passes, so that the
  slice could start again on the current flow.
* R95: the top on the partitions' clock-tree views of R90 and R92
  (``TOP_VIEWS=abstract``) through global route, in a copy of the tree with
  a placement mend for the strip's middle.
* R93: the fabric through global route in a copy of the tree with the mends
  for the crossing at x = 270 um of commits c053784 and 7708263
  (``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=4 grt``).
* R94: R93 with the mend of commit c053784 alone.

2. RTL mends and the testbench
==============================

A completed DMA write could be lost to a core reset. The slice raised an
entry's completion request and its REL request together when the home
returned the credit of beat 1, and the REL still had to pass the slice's
snoop issue and the fabric and wait for a ``snp`` credit. A core reset in
between kept the REL from its socket, which then took the staged line back
with its own data. On the RTL of commit 38213f5 the testbench's new core
reset parts fail at once: the reported case (credit in cycle 5369, last
completion in 5377), 69 of 114 resets swept from the credit, and 7 of 7
resets while port 3 holds back its ``snp`` credits. Commit dad27e4 keeps a
queue of the slice's snoops in the fabric, popped by the returned ``snp``
credits, and lets the completions of an entry with an FWDM answer go only
when its REL is popped. The bench now fails any completion of such an entry
less than six cycles after its REL (commit 2ffe597); every run with forwarded
lines reads exactly six at the least, and the RTL of 38213f5 fails merge,
retry, core_reset and random.

The rate at ``ENTRIES`` = 32 fell under one line a cycle with every answer
at 64 cycles. Under ``HOME``'s reset value each turn of 16 page-aligned
lines goes to one home, and lines for a busy home filled a slice's four
``wr`` credits while lines for an idle home waited behind them. Commit
83f06f3 keeps each entry's home and has the commit prefer a line for another
home than the line last read out, from a registered request. The entry life
measured in a probe of the testbench, in mean cycles on one placement:

=====================================  ========  ========
Stage                                  Before    After
=====================================  ========  ========
Close to commit start                  18.2      11.5
Done report to free                    4.7       2.4
Whole life                             116.7     106.2
=====================================  ========  ========

=====================================================  ===============  ===============
16 page-aligned streams, 6,000 cycles after 1,500      Before           After
=====================================================  ===============  ===============
Every answer at 64 cycles, slowest of 6 (bench)        99.50            100.00
Every answer at 64 cycles, 18 / 30 placements (probe)  98.38 to 100     100 on all 30
=====================================================  ===============  ===============

At 24 entries the slowest of 612 runs of the mended RTL gave 94.68 lines per
100 cycles (16 page-aligned streams, answers at 64 cycles), and the
interface states at least 94. Both levels' benches pass with both mends,
16 of 16 runs at the top and 15 of 15 at the slice, and the four-state reset
simulation of the RTL passes. The CI draw of mutants on commit 01f28cb caught
30 of 30 and 19 of 20; its survivor removes the reset of ``u_slice1``'s
tracker ``beats``, which every INV clears before the tally reads it, so no
test can see it.

3. The slice at global route (R91, R92)
=======================================

=====================================  ===============  ===============  ===============
Slice at global route                  R80 (527782e)    R91 (REL only)   R92 (01f28cb)
=====================================  ===============  ===============  ===============
Setup at SS                            +11.4 ps         +10.4 ps         +11.8 ps
Hold at FF                             +14.3 ps         +13.1 ps         +13.5 ps
Overflow                               12               0                0
Cells                                  34,791           34,678           35,581
Standard-cell area                     6,048 um2        6,044 um2        6,168 um2
Utilization                                             49.9%            50.7%
Hold buffers, cell area                                 2.25%            2.47%
SLVT share                                              6.6%             6.8%
=====================================  ===============  ===============  ===============

R92's worst path at global route starts at the ``in_valid`` input and ends
at a clock gate's enable in the ingress (+11.8 ps); the commit arbiter's
mask starts the worst path to a register file's read address
(``u_commit.u_arbiter.above[11]`` to ``u_bank0.u_macro/raddr_in[5]``,
+12.1 ps).

R92's detailed route ran at eight threads beside R93 to R95 and read
27,604, 8,991, 8,545, 1,525, 710, 490, 395, 332, 256, 239, 150, 145 and 123
violations after its first 13 passes (R80 on the RTL before the mends: 27,238, 8,935, 9,094, 1,540, 635, 381, 238, 197,
160, 110, 72, 27, 23 and 23), each later pass taking about ten minutes at
14.6 GB. It was stopped there. Its inputs are those of
commit 01f28cb; the fabric's and top's mends of commits c053784 and 5f0436b
change the placement, clock-tree and global-route scripts that every level
reads, so the slice is to be laid out again from its placement on them.
R96 did so at commit 5f0436b (``make LEVEL=ioc_slice THREADS=4
ROUTE_THREADS=8 final``): at global route it reads +11.2 ps at SS and
+11.3 ps of hold at FF, 35,638 cells, 50.8% utilization, hold buffers 2.53%
of cell area and SLVT 6.7%, and its first global route overflows by 15,
where R92's, at four threads, did not overflow. Its detailed route was
running at this record's stop.

4. The fabric's crossing (R90)
==============================

R90's first global route overflowed by 63 (R81: 67) and its repairs left 784
congested places, 610 of them at x = 260 to 280 um, 560 horizontal. Setup
read +3.4 ps at SS and hold +0.9 ps at FF, with 74,605 cells and hold
buffers 4.65% of the cell area. The route guides stored in its database give
the crossings and the router's room at three cuts:

=========  =========  =======  =======  =======  ===========
Cut (um)   Crossings  M2       M4       M6       Room, used
=========  =========  =======  =======  =======  ===========
250.23     2,429      860      982      587      2,792, 87%
270.18     2,600      880      1,082    638      2,681, 97%
290.13     2,136      742      884      510      2,905, 74%
=========  =========  =======  =======  =======  ===========

The pin plan alone needs 1,370 crossings at 270 um (1,582 at 230 um, where
the room is larger), so about 1,230 are extra. The largest extra groups:

* 4,570 of the 6,337 hold buffers sit on input-port paths, about two a bit
  on ``skt*_fwd_data`` and ``skt*_isn_addr``. 376 of their buffer trees cross
  x = 270 um, 387 times more than they need (``skt1_isn_addr[37]``: pin at
  258.8 um, hold buffers at 279.2 and 278.5 um, register at 265.6 um).
* The incoming hub (about 4,800 cells) and the answer logic's ``port_id``
  registers sit at 240 to 280 um, because the ``isn`` and ``isr`` pins lie
  at 243 to 269.5 um: the incoming path crosses 709 times against 116
  needed, the answer 169 against 28.
* 54 clock nets with the double-spacing rule and the ``scan_en`` and reset
  trees (62 crossings) add about 120.

R93 and R94 took the two largest groups on in a copy of the tree, each from
synthesis. Hold repair put its first buffer on an input's port net halfway
along a chain that legalization in the packed north band had pushed
sideways: on ``skt*_isn_addr`` 2 hold buffers lay across x = 270 um after
placement, 87 after the clock tree and 194 after global route. Commit c053784
moves the buffers in series behind an input port that lie more than 5 um
outside the span from the port to its loads back into that span after each
hold repair, before legalization. Commit 7708263 keeps x = 268 to 276 um
free during global placement, as the south centre already is.

=====================================  ===============  ===============  ===============
Fabric at global route                 R90              R94 (chains)     R93 (chains and
                                                                         strip)
=====================================  ===============  ===============  ===============
First route overflow                   63               28               16
M2 / M3 / M4 / M5 / M6                 24/7/19/7/6      8/1/6/8/5        7/0/4/2/3
Congested places after the repairs     784              529              112
At x = 240 / 260 / 280 to +20 um       91 / 610 / 68    77 / 418 / 24    23 / 87 / 0
Setup at SS                            +3.4 ps          -13.0 ps         -6.3 ps
TNS at SS                              0.0 ps           -115 ps          -23.7 ps
Hold at FF                             +0.9 ps          +3.4 ps          +1.8 ps
Hold buffers, count (cell area)        6,337 (4.65%)    5,946 (4.38%)    5,672 (4.18%)
Cells                                  74,605           74,213           73,700
=====================================  ===============  ===============  ===============

The strip split the incoming hub rather than moving it west (its cells east
of x = 276 um rose from 141 to 634) and the answer logic went east whole,
but the crossing cleared. The setup misses lie inside the incoming hub, from
an arrival register to its port's credit counter or to the slice output
registers (``u_incoming.g_port[1].u_buffer.arrival_data[39]``); they appear
without the strip, so they come with the chain mend, whose cause was not
found. Both mends are committed; whether the miss closes after the route's
repair is not known, since no detailed route ran. This is the fifth attempt
at the fabric's congestion and the first to bring its global route near
clean.

5. The top strip (R95)
======================

R85's excess at the strip's middle was the ingress order logic (the order
queues, ``pick``, ``sent`` and ``after_last``, 298 flops at x = 193 to
246 um), beside the completion merge and the DMA control ports. A region
fence stopped the placement stage's check (R86), so commit 5f0436b puts
those flops on free sites spread over the strip's rows at x = 55 to 71 um,
between slice 0's west and east line pins, holds them fixed through global
placement and frees them before repair and legalization
(``place_anchors`` in the top's settings). At placement their median x went
from 215.9 to 64.3 um and setup at SS from +27.2 to +58.3 ps.

=====================================  ===================  ===================
Top at global route, clock-tree views  R85 (59e8393)        R95 (anchors)
=====================================  ===================  ===================
Setup at SS                            +7.1 ps              +10.3 ps
Hold at FF                             -3.3 ps              +14.9 ps
Overflow, first route (M2/M4/M6)       3,111 (947/606/      2,681 (1,081/528/
                                       1,369)               906)
Congested places after repair          1,080                813
Of them at x = 200 to 240 um           857                  449
Nets across x = 230 um (guides)        963                  888
Of them ingress order and control      99                   4
Cells                                  33,516               32,262
Hold buffers, share of cell area       5.44%                3.53%
=====================================  ===================  ===================

The middle is still the worst place. What is left there is the line bus
header (``bus_addr``), the slices' completion tags, the pool's clock-gate
trees and the DMA port nets, and the line bus itself is the floor at every
cut. The worst setup path at global route ends at ``sent`` (+10.6 ps from
slice 3's credit). The first route alone took 91 minutes, of a global route
of 6,655 s at four threads, with about 206 clock nets losing their
non-default rule one at a time (GRT-0273).

A copy of the line select (``sent``) for each quarter of the bit columns
passed the bench but placed worse than the anchors alone: 815 nets across
x = 230 um at placement against 774, and setup +14.6 ps at SS against
+58.3 ps; synthesis merged the original register into one copy. It did not
go to global route and is not committed.

6. Not run or unchecked
=======================

* The slice was not laid out to the end: R92 stopped in its detailed route
  (123 violations after 13 passes), and its repair, ECO, final stage,
  sign-off, targets and scan shift did not run.
* The fabric was not routed: R90 overflows at global route.
* The top was not routed; it has no partition hand-off views.
* No sign-off, B0 ECO, flat timing or four-state run of final netlists ran
  on the current sources.
* The ECO stage's flavour round (commit c66598d) has not run on a database.
* The socket model stages a line at one socket only, so the margin check's
  case of a REL to several ports is written but never played.
