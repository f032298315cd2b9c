============================================================
R25 to R33 Floorplan revision 2 at global and detailed route
============================================================

1. Runs
=======

Revision 1 stacked the levels in full-width strips. Its first full pass
(R12, R21, R23) overflowed the slice strip by 33,049 and the top by 135,044
in global route, because every control net of a slice's CAM and banks crossed
its 411 um width on M2, M4 and M6, and every net of slices 1 to 3 ran on M7
over the slices above it. Revision 2 puts the slices in four columns of
112.32 x 133.92 um under a full-width top strip of 25.92 um, the fabric
(459.648 x 70.74 um) above the strip and a north row of port buffers of
2.7 um along the north edge, in a die of 466.56 x 233.28 um (108,839 um2).

* R25: the slice on revision 2 with the register files' stacks 4.32 um below
  the north edge and the old port budgets (791 ps outside), through global
  route. A trial of the working tree ahead of commit f17f0e0.
* R26: the slice at commit f17f0e0, with the stacks 8.64 um below the north
  edge and its scan pins three tracks apart from the north corner.
* R27: the slice at commit 08cc701, with the port budgets of revision 2
  (681 ps outside).
* R28: the fabric at commit f17f0e0, stopped in global route once its tree
  stage had shown the old budget's miss.
* R29: the fabric at commit 08cc701 (520 ps outside on its slice faces).
* R30: the top on the partitions' clock-tree views (``TOP_VIEWS=abstract``)
  of R27 and R29, through global route, with the flow inputs of 08cc701.
* R31: the top's tree stage again at commit 3a95325, with balanced levels.
* R32: the slice's detailed route and post-route repair from R27's global
  route, and the fabric's detailed route from R29's, side by side.
* R33: the top's global route on R31's tree, still on the clock-tree views.

Every run used four threads for placement and seven for the tree and global
route stages (four at the top), beside other runs on the machine.

2. What the tools reported
==========================

R25's global route overflowed by 74, 50 of them on M5, all within 10 um of
the slice's north-west corner::

  violation type: Horizontal congestion
    srcs: net:_06225_ ... net:scan_in[7] net:scan_out[6] net:scan_out[7] net:wr_data[56] ...
    comment: capacity:16 usage:21 overflow:5
    bbox = (8.5500, 129.3900) - (9.1200, 129.9600) on Layer -

The first west register file stood 3.8 um under the north edge, so the scan
pins and the column pins of that corner had one row of tracks above it, and
the last scan pin's M4 track ran into the macro. R26 moved both stacks down to
8.64 um and packed the scan pins into the top 2.6 um of the west edge, and its
global route had no overflow.

R26's worst paths were slice inputs from the fabric (``fwd_data[2]`` to
``u_forward.g_slot[2].beat_data[2]``, -23.5 ps, three levels), and R28's were
fabric inputs from the slices into clock gates
(``slc_wr_valid[3]`` to ``u_write.g_slice[3].u_buffer.u_arrival_gate.u_icg/ENA``,
-60.3 ps after the tree). The gate's clock pin arrives 120 ps ahead of the
registers, its setup is 63 ps, and the enable crosses the die's width on six
repeaters. Revision 1's budget gave 441 ps to a top wire that revision 2
shortens to about 30 um straight across the top strip. The budgets of
revision 2 give that wire 60 ps, the slice 460 ps and the fabric 621 ps.

R30's worst path that sign-off also times ran from ``dma_valid`` to the
enable of a DMA ingress entry gate, -135.3 ps at global route::

     2   18.0   79.6   42.2   42.2 ^ clk (in)
   ...
     1    2.8   25.7   36.2  609.9 ^ u_ingress.g_entry[0].u_gate.u_icg_clone17/GCLK (ICGx2_ASAP7_75t_R)
                      470.0 1156.4 ^ input external delay
     1    0.9   17.7    9.8 1257.0 v _08178_/Y (NAND2x2_ASAP7_75t_SL)
     2    3.0   70.5  133.5 1390.5 v hold11774/Y (HB4xp67_ASAP7_75t_R)
   ...
                23.7    3.5 1584.9 ^ u_ingress.g_entry[1].u_gate.u_icg_clone24/CLK (ICGx2_ASAP7_75t_R)
                            -135.3   slack (VIOLATED)

The tree builder clocked the entry gates about 130 ps ahead of the mean
register arrival (597.6 ps), and hold repair put a 133 ps delay cell on the
enable's stem for registers clocked late. R31 built the top's tree with
balanced levels across the gates (``-balance_levels``), and the same path had
+4.1 ps after the tree. The flow's free ``scan_en`` also met the one-period
bound of the clock crossing into the ``ring_clk`` registers (-146.2 ps), a
flow-only path that sign-off holds by case analysis. It now has the same
eight-cycle bound as into the ``clk`` registers.

3. Results
==========

The figures at each stage are given in the following table, setup at SS with
the flow's estimated parasitics and hold at FF.

=====  ==========  =========  ==========  =========  ========  ==================================
Run    Level       Stage      Setup (ps)  Hold (ps)  Overflow  Note
=====  ==========  =========  ==========  =========  ========  ==================================
R21    ioc_slice   grt        -336.8      -31.5      33,049    revision 1 (sign-off figures)
R25    ioc_slice   place      -0.4        14.1                 utilization 45.6%
R25    ioc_slice   grt        +6.5        +15.0      74        M5 50, north-west corner
R26    ioc_slice   grt        -23.5       +15.0      0         fwd_data inputs at 791 ps outside
R27    ioc_slice   place      +8.6        +14.7
R27    ioc_slice   cts        +11.6       +12.7
R27    ioc_slice   grt        +8.6        +13.7      0         utilization 49.9%, 91 slew pins
R22    ioc_fabric  grt        -32.1       +2.6       9         revision 1 (sign-off figures)
R28    ioc_fabric  cts        -60.3       +10.4                slice inputs to gate enables
R29    ioc_fabric  place      -2.4        +14.7                utilization 36.9%
R29    ioc_fabric  cts        +6.9        +8.6
R29    ioc_fabric  grt        -3.7        +4.3       666       M4 305, M2 243, M6 111
R23    illite_ioc  grt        -184.6      -40.7      135,044   revision 1 (sign-off figures)
R30    illite_ioc  place      +63.0                            hold left to the tree stage
R30    illite_ioc  grt        -135.3      +11.5      222       M6 102, M2 71, M4 44
R31    illite_ioc  cts        -29.4       +7.9                 skt0_fwd_valid into the fabric
R32    ioc_slice   route      -24.0       +11.8      0         extracted, no route violation
R33    illite_ioc  grt        -37.1       +12.0      250       skt0_fwd_valid into the fabric
=====  ==========  =========  ==========  =========  ========  ==================================

The horizontal use across a cut, counted from the global routes by
``scripts/targets/cut_use.tcl`` (nets whose M2, M4 or M6 guides cross the cut
line, against that layer's tracks), is given in the following table.

======  ==========================================  =====  =====  =====  =====
Run     Cut                                         M2     M4     M6     All
======  ==========================================  =====  =====  =====  =====
R29     fabric middle, x = 229.824 um, whole core   52.4%  66.5%  51.1%  56.8%
R30     top strip east of slice 0, x = 117.504 um   45.2%  54.6%  42.7%  47.7%
R30     top strip middle, x = 233.28 um             45.5%  66.5%  50.6%  53.8%
======  ==========================================  =====  =====  =====  =====

2,469 nets cross the fabric's middle and 772 the top strip east of slice 0.
The M6 counts include the tracks under the supply straps.

4. Detailed routes
==================

The slice's route converged to no violation in eight passes and 2 h 6 min at
seven threads (25,343 after the first pass, 7,345, 6,826, 586, 67, 7, 7, 0),
against 162,926 after R21's single pass. Its extracted timing was -24.0 ps at
SS and +11.8 ps hold at FF, with 212 slew misses, before the repair stage.
Two flow edits made while it ran left two marks. The Tcl interpreter read the
route script on from its old offset after the route, so the stage ended with
an error after writing its database (34,628 of 34,639 signal nets wired, the
rest single-pin), and its digest was written by hand. The first repair run was
then stopped by the kernel for memory beside the fabric's route, as set up to
spare the fabric.

The fabric's route at five threads (R29's global route, 666 overflows) ended
its first pass with 67,574 violations after 85 minutes at 30 GB, against the
slice's 25,343 in 19 minutes. Passes two to four of the slice each took
longer than its first, so the fabric's four further passes could not end
within the time left, and the run was stopped. An earlier start of the same
route at seven threads was stopped by the kernel for memory at 26.9 GB beside
the slice's route. Alone on the machine at fourteen threads, the same route
ended its first pass in 34 minutes after 7 minutes of pin access, with the
same 67,574 violations and a peak of 34.5 GB. It was stopped in its second
pass, so no routed fabric exists yet.

R33, the top's global route on R31's tree, read -37.1 ps at SS, +12.0 ps hold
at FF and 250 overflows. Its worst path, ``skt0_fwd_valid`` into the fabric's
timing view through one port buffer, misses because the top clocks the
fabric's pin at 189.8 ps and the view's setup is 130.5 ps, so the fabric's
registers stand about 136 ps ahead of the top's mean arrival (686.4 ps), which
the socket ports' 530 ps is counted from. Read from the clock-tree views,
the fabric's pin is clocked at 216.6 ps and its view gives 386 to 427 ps
inside, so its registers stand near 620 ps, the slices' between 605 and 655
ps, and the top's own registers at 597.9 ps on average. The input delay is
counted from a mean arrival that the path report puts at 686.4 ps, so the
miss is the distance between that reference and the fabric's registers, not
the port buffer (17.8 ps). The next worst are the line bus
gate's enable from ``u_ingress.read_pointer`` (-4.1 ps) and ``dma_valid`` to
the entry gates (+11.8 ps).

5. The slice's final database
=============================

The repair stage passed the routed database through (section 4), and the
fill, final and hand-off stages took 14 s, 75 s and 83 s. The flow's own
extraction read -24.0 ps of setup at SS and +11.8 ps of hold at FF, with
34,805 cells, 49.9% utilization, 6.9% SLVT and 2.32% of cell area in hold
buffers.

6. Sign-off of the slice
========================

R34 ran ``signoff run signoff/ioc_slice.toml`` on that database with five
jobs in 17.5 minutes. Twenty checks passed, routing, LVS and DRC among them::

  FAIL  lvs          7 of 8 items passed, 102 s
          fail pending/*: nothing fails under the pending row ioc_slice:lvs: remove the row
  FAIL  routing      6 of 7 items passed, 530 s
          fail pending/*: nothing fails under the pending row ioc_slice:routing: remove the row
  FAIL  drc          3 of 4 items passed, 894 s
          fail pending/*: nothing fails under the pending row ioc_slice:drc: remove the row

Those three failed only on their pending rows of revision 1, which were then
removed, and the record check failed on the figures that R21 had recorded.
What stays open is given in the following table.

==========  ==========================================================  ================================
Check       R34 (revision 2)                                            R21 (revision 1)
==========  ==========================================================  ================================
slack       setup -24.0 ps at SS, 24 endpoints; no hold miss            setup -336.8 ps, hold -31.5 ps
electrical  214 pins over 150 ps at SS (235.6 ps), 14 at TT, 9 at FF    2,024 at SS (645.8 ps)
clocks      80.7 ps at TT on 2 of 7,385 clock pins                      113.5 ps on 16 pins
ir          VSS 5.87% at u_record, VDD 3.28% at u_bank1                 VSS 3.38%, VDD 1.89%
routing     pass                                                        19,469 shorts
lvs         pass                                                        978 shorts
drc         pass (markers of 13 rules that stock blocks break too)      4,696 violations
==========  ==========================================================  ================================

The worst setup path runs from ``u_incoming.g_slot[0].snoop_addr[43]`` to a
copy of ``g_slot[1]``'s gate enable. The IR run treats each register file as
one current terminal. The worst drops are at the east stack on VSS (41.1 mV at
``u_record``, 25.0 mV at ``u_bank3`` and ``u_bank2``) and at the west stack on
VDD (22.9 mV at ``u_bank1``), while no standard cell drops more than 6.7 mV.
The final database shows why: over each register file the macro grid took the
place of the core's M5 straps and laid one strap of each net every 5.4 um,
so ``u_record`` (6.08 um wide) has one M5 strap of each net, 11 M4 to M5 vias
and 3 M5 to M6 vias, and ``u_bank3`` two of VDD and one of VSS. The plan was a
strap of each net every 2.7 um over each register file, which the macro
grid's pitch must give by itself.
The mutant check caught 29 of 30 and 20 of 20. Its survivor is the commit
arbiter's mask bit of section 4 of the *Illite-IOC Run Table*, which skips
entry 3 after a grant to entry 2. The directed case commit_round_robin closes
six entries of one slice on consecutive cycles and checks that their
completions follow the commit's round-robin picks, and the same draw then
caught 30 of 30 (commit c2db733).

R35 ran the same check with the three stale rows removed and ``--record``,
which wrote the slice's figures into ``runs/signoff.csv``, in 20.5 minutes::

  SIGNOFF OPEN ioc_slice (not signed off): 23 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A global-route trial of the fabric from R29's tree with M2 held to half its
tracks and M4 and M6 at 0.15 (against 0.25 on every layer) overflowed by
1,244 against 666, so the flow's setting stays.

7. Open after these runs
========================

* The fabric's 666 overflows lie at its middle and at its south centre pins,
  on a core of 69.66 um against the 71 um that its crossbar cut asks for
  (*Illite-IOC Design Review*, FP-2), and its detailed route needs more
  passes, several hours of routing at this speed.
* The top's tree clocks the fabric's pin about 136 ps too early for the
  socket ports' budget (R33).
* The top's tree is judged again on the partitions' final views.
* Slew was not repaired below 150 ps at global route on 91 slice pins; the
  repair stage after detailed route takes them up.
* Timing-driven global placement was not tried again: every level met setup
  within 10 ps at placement without it.
* The stage digests of the fabric's floorplan and of both partitions' tree
  stage were rewritten by hand after two flow changes that left those stages'
  inputs unchanged for the partitions (the pin file list of the floorplan
  stage, and a tree option that only the top sets), so that the running
  builds were not started again.
