========================================================================
R84 to R89 The slice's second repair round, its ECO stage, the top strip
========================================================================

1. Runs
=======

The build folder kept R82's stages from the last session, the slice's first
repair round among them.

* R84: ``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8 handoff`` on the
  inputs of commit 59e8393. The repair stage took up R82's first round and
  ran the second, then fill, final and hand-off views.
* R85: the top on the partitions' clock-tree views (``TOP_VIEWS=abstract``)
  through global route, inputs of commit 59e8393, at six threads beside
  R84.
* R86: R85 again with a placement fence for the ingress order logic, a trial
  outside the committed flow. It stopped in the placement stage.
* R87: fill, final stage, hand-off views, sign-off and the targets script on
  the first repair round's database, in a copy of the tree at commit b9583f0
  whose build folder held only that database and the synthesized netlist.
  The scripts are the flow's own, run by hand in the make file's order.
* R88: ``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8 handoff`` at commit
  5e4f3b5: the repair stage keeps its first round, and the new ECO stage
  buffers what it leaves over the slew targets. Sign-off, the targets
  script and scan shift ran on its final database.
* R89: a trial of R88's ECO with its route cut short, in a copy of the tree.

2. The second repair round (R84)
================================

The round ran as in R82: one clock leaf split, 11 drivers sized, 15 cells
changed and 110 nets rerouted. Its route read 4,539, 1,815, 1,569 and 468
violations after its first four passes, the same counts as R82's, 3 after
its twelfth and thirteenth, 1 after the next four, and none after its
eighteenth. On its extraction setup at SS read -105.0 ps
(first round +1.5 ps) and hold at FF +7.3 ps (+14.6 ps), and the flavour
round left six nets over the 150 ps limit where the first round had left
one. The final stage read -91.4 ps at SS (``u_commit.second_entry[0]`` to
``u_issue.snp_addr[31]``, 361.4 ps in ``_25887_`` behind ``net7367``).

The nets over the limit were not among those the round meant to change.
Their placement did not move, but the route drew them anew, longer:

==========  ==================  ==================  ==============
Net         Wire cap, round 1   Wire cap, round 2   Slew, round 2
==========  ==================  ==================  ==============
net7367     12.9 fF             52.0 fF             681.5 ps
net7974     11.2 fF             33.7 fF             425.9 ps
net10167    21.4 fF             39.4 fF             311.8 ps
net10051    11.7 fF             31.1 fF             229.8 ps
==========  ==================  ==================  ==============

``net7367`` keeps a half-perimeter of 37 um in both rounds, while its
resistance grew from 3.4 to 12.6 kohm, so its wire took a longer way. The
passes that cleared the last markers (3 and then 1 violation over six
passes) are the likely place, but the wires were not compared shape by
shape. A second round that reroutes a hundred nets can
therefore undo more than it mends, and commit b9583f0 kept the first round
whenever the second is worse. Commit 5e4f3b5 then dropped the second round
(section 4).

3. The first round's database at sign-off (R87)
===============================================

The final stage read setup +1.5 ps at SS and hold +13.6 ps at FF on the
first round's database, with 34,795 cells, utilization 49.9%, hold buffers
2.37% of cell area and SLVT 7.5%. The sign-off command's verdict was
SIGNOFF FAIL, 25 checks passing:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 67.106 ps (at most 60), u_commit.wr_be[9]/CLK; 6 of 7385 pins over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _31690_/A 0.1701 ns (at most 0.15)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The six sinks are the leaf of ``u_commit``'s data clock that R84's second
round split; the repair had read that leaf under 55 ps at SS before its own
route. The load is ``_15156_``'s (79 um from an ``OA222x2`` already in
SLVT). Slack, routing, DRC, LVS, IR, equivalence, bench, gate-level
simulation, coverage and mutants pass.

The targets script on the same database passes every target:

.. code-block:: text

   TARGET utilization 49.91% 52.00% PASS
   TARGET slvt_share 7.53% 28.00% PASS
   TARGET hold_buffer_area 2.37% 10.00% PASS
   TARGET macro_clock_offset_ss -11.2ps 0.0ps PASS
   TARGET regfile_setup_ss 2.9ps 0.0ps PASS
   TARGET macro_clock_offset_ff -5.5ps 0.0ps PASS
   TARGET regfile_hold_ff 29.4ps 0.0ps PASS

Both of R79's misses are mended: every register file is clocked ahead of its
flops, and the register-file setup path meets with the kit's spread.

4. The ECO stage (R88)
======================

The repair stage now ends after its first round, and a stage of its own
(``flow/eco_slew.tcl``) reads the repaired database on its own extraction.
Clock sinks over 55 ps get a buffer at their centre, and loads over 140 ps
a buffer halfway between their driver and their centre; the buffers alone
are legalized, the nets on them routed anew. On R87's database it found the
six sinks and five nets (``_15156_``, ``net10167`` and three flop outputs
between 140 and 150 ps), six buffers and twelve nets in all.

The router treats the routed database as an incremental route, as in the
repair: a trial of the stage at six threads read 1,481 violations after its
first pass (21 minutes), most of them M2 spacing, and was stopped for the
run at eight threads. R88's result is in section 6.

5. The top strip at global route (R85, R86)
===========================================

R85 is the top on the partitions' clock-tree views of R80 and R81:

=====================================  ===================  ===================
Top at global route, clock-tree views  R78 (d39add7)        R85 (59e8393)
=====================================  ===================  ===================
Setup at SS                            +17.0 ps             +7.1 ps
Hold at FF                             +13.6 ps             -3.3 ps
Overflow, first route (M2/M4/M6)       2,807 (989/697/      3,111 (947/606/
                                       966)                 1,369)
Congested places after repair          950                  1,080
Cells                                  33,376               33,516
Hold buffers, share of cell area       5.21%                5.44%
=====================================  ===================  ===================

Of the 1,080 places, 616 lie at x = 220 to 240 um and 241 at 200 to 220 um.
The global router's guides give the nets across the strip at two cuts:

==========================================  ==========  ==========
Nets across the strip (guides)              x = 230 um  x = 330 um
==========================================  ==========  ==========
Line bus to the slices                      626         631
Ingress order, dispatch and control         99          14
Pool read mux and line select (``sent``)    109         116
Clock tree, scan and test                   72          84
Completion merge                            22          11
DMA ports into the pool                     22          8
Registers, ring, reset                      13          8
Total                                       963         872
==========================================  ==========  ==========

After the flow's 25% reduction the strip's 45 gcell rows hold 1,049
horizontal tracks (M2 405, M4 399, M6 245). At x = 230 um M4 stands at 100%
and M6 at 102%, and the rest spills into M2 and the partitions' edge rows,
where the router has no capacity. The line bus is the floor at every cut;
the excess at the middle is the ingress order logic (298 flops at x = 193
to 246 um, with about 990 small gates around them) beside the completion
merge (193 flops, median x = 256 um) and the DMA control ports at x = 220
to 238 um. The ingress pool itself is spread along the strip.

R86 fenced the order queues, ``pick``, ``sent`` and ``after_last`` (298
flops) into x = 55 to 71 um over slice 0, where fewer bus bits cross, by a
region and group on the power grid's database. Global placement honoured it
(the region's own placement ended at its 662nd iteration), but the
placement stage's ``check_placement`` stopped with a vector range error
(index 543 against a size of 105). The same error comes from any region on
R85's database once a member lies in it: the top has 105 rows, in two bands,
and the check indexes them from the core's origin. The fence was not
committed. Two mends stay open: placing that logic elsewhere without a
region, and one copy of the line select per slice column (about 33 fewer
nets at every cut), which is an RTL change.

6. R88
======

The ECO stage took 6,797 s at eight threads. Its route read 1,481, 1,086,
1,074, 101, 50, 41, 37 and 34 violations after its first eight passes, 1
after the next six, and none after its fifteenth. The final stage then read
setup +1.4 ps at SS and hold +13.5 ps at FF, with 34,801 cells, hold buffers
2.37% of cell area and SLVT 7.5%. Sign-off gives SIGNOFF FAIL, 26 checks
passing, clocks among them, and electrical failing:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 12 pins over; worst _26283_/A1 0.1955 ns (at most 0.15),
              eco_slew_412830/A 0.1719 ns (at most 0.15)
         fail slew/func/FF: 8 pins over; worst eco_slew_412830/A 0.1739 ns (at most 0.15),
              u_tracker.g_addr[19].line_addr[11]/D 0.1739 ns (at most 0.15)
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed

The clock split mended the six sinks, and ``_15156_``'s load is off the
list, but the buffer put halfway on ``net10167`` still reads 171.9 ps at its
input, and ``_26283_``, which the ECO did not touch, reads 195.5 ps: like
R84's second round, the ECO's route drew other wires anew while clearing
its markers. On the same database the targets script passes every target
(utilization 49.92%, SLVT 7.53%, hold buffers 2.37%, register files ahead
by 11.3 ps at SS and 5.6 ps at FF at the least, register-file setup +2.4 ps,
hold +29.3 ps), and scan shift flushes all eight chains (67 s).

R89 was a trial of the same ECO with the route stopped after its first two
passes, in a copy of the tree, to see whether the router's markers on a
routed database are its own and not sign-off's: sign-off found four shorts
(LVS) on that database and failed six of its thirteen electrical items, so they are real, and the
ECO's route must run until it is clean.

7. Not run or unchecked
=======================

* The fabric was not run. It has no routed database.
* The top was not routed: R85 overflows by 3,111 at global route.
* No B0 ECO, flat timing or four-state run of final netlists ran.
* ``flow/repair.tcl`` keeps the code path of a second round, which the
  repair stage no longer runs; it is to go when that stage's inputs next
  change, since any change to the script reruns the slice's three-hour
  repair.
* R87 and R89 ran in a copy of the tree, by hand, not through the make
  file; R88 is the make file's run.
* A B0 trial on R87's database (``make b0-report`` in the copy) reached
  12,255 violations at 60% of its route's first pass and was stopped for
  R89; the slice's B0 ECO has not been routed.
