==========================================================================
R70 to R72 The fabric's route on M3 straps, the slice's last slew round
==========================================================================

1. Runs
=======

* R70: the fabric's detailed route from R69's global route (commit 92a02c0,
  ``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=14 route``), alone on the
  machine; stopped in its second pass (section 2).
* R71: the slice's repair stage on R64's route with the last slew round by
  flavour swaps (commit c31eccd), then fill, final and the hand-off views
  (``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=14 handoff``) (section 3).
* R72: the fabric built again on R52's supply grid (commit f358432,
  ``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=4 grt``), beside R71
  (section 4), and a trial global route of its clock-tree database with M4
  derated for the grid's pads (section 5).

2. The fabric's detailed route on M3 straps (R70)
=================================================

R69's global route was routed at fourteen threads, as R61 routed R52's. The
router's own counts, against R61's:

=====================================  ================  ================
Figure                                 R61 (M5 grid)     R70 (M3 grid)
=====================================  ================  ================
Violations after pass 1                55,689            64,574
Time of pass 1                         25 min            64 min
Violations after pass 2                16,798 (45 min)   41,498 at 60%,
                                                         after 56 min
Peak memory                            39.2 GB           37.5 GB at the
                                                         stop
=====================================  ================  ================

After the first pass, M2 held most of the violations: end-of-line keep-out
14,391 on M2, 4,693 on M3 and 4,927 on M4; shorts 6,584 on M2, 3,909 on M3
and 2,131 on M4; metal spacing 3,037 on M3 and 3,766 on M4; cut spacing
1,464 on V3 and 1,036 on V4. The route was stopped in its second pass, since
it stood far behind R61's, which itself had not converged; it left no
database, and no marker file, since the router writes one only at the end or
every tenth pass. R69's global route had already listed more congested
places after its repairs than R52's (516 against 354), the M3 straps' share
of M3 being seen by the global router, as the M4 pads were not.

The M3 straps (0.090 um pairs every 2.7 um) take about an eighth of M3 and
lie over the cells' pins, whose access then escapes on M2; that fits the
counts on M2 and M3, though without markers the violations' places were not
read. The grid of 92a02c0 was to stay in only if its detailed route paid,
and it does not: commit f358432 returns the fabric to R52's grid. This is
the third attempt at the fabric's congestion on the 470.88 um die that does
not pay (R63: a target density of 0.50; R66: narrow keep-outs; R69 and R70:
the M3 grid). The fabric's routing rows stay pending with R61's 3,532
violations after seven passes as the best figure.

3. The slice's repair with a last slew round (R71)
==================================================

R62's final extraction read 12 pins over the 150 ps limit at SS (worst
167.3 ps), all on nets that the repair's route drew anew: the nets of changed
cells and, after each DRT-1231 stop, every net within 5 um of the named pin
(974 and 660 nets in R62). The slew sizing had read those nets under 135 ps
on their earlier wires. Commit c31eccd ends the repair stage with a round on
its own clean route: the route is written as ``repair_routed.odb``, extracted
in a session of its own, and each driver of a net with a load over 135 ps may
take only a faster threshold-voltage flavour of its own size, which shares its
layout and needs no wire; a swap that would take the worst hold slack through
the driver's output below the hold margin (15 ps), or lower where it already
lies below, is not taken. The result is ``repair.odb``. A trial of the round
on R64's route with placement estimates, at a trial target of 100 ps, swapped
550 drivers and refused 7 for hold; it checked the code path only.

R71 ran the stage on R64's route. Its repair repeated R62's: one clock leaf
split, 216 nets over 135 ps to the sizing, 215 drivers resized and one net
split, 50 new or resized cells legalised within 0.3 um, 261 nets routed
again. The route's first attempt stopped with DRT-1231 at
``u_ingress.g_slot[3].line_data[284]/SE`` (974 nets freed), its second at
``u_ingress.g_slot[3].line_data[86]/SE``, as in R62; the third attempt left
15,678, 3,250, 2,564, 512, 230, 194, 100, 61, 61 and then 2 violations after
its passes (the later passes on one thread, about 15 minutes each), and none after its
seventeenth; the stage took 17,813 s beside R72. The flavour round on that
route read 28 nets over 135 ps, swapped 17 drivers and left 13, two of them
over 150 ps: ``net7719`` (167.3 ps) behind a BUFx6f already in SLVT, which
drives the D pins of ``line_addr[30]`` in the tracker entries, and
``_15356_`` (161.3 ps) behind an OA222x2 taken to SLVT. The final stage's
own extraction reads the same as R62: setup +0.3 ps at SS, hold +14.4 ps,
and the same 12 pins over 150 ps (worst ``_34679_/A2`` at 167.3 ps), all
loads of those two nets. The round does not pay for them: their drivers have
no faster flavour, and they need a larger size or a split, which changes a
wire. Sign-off of this database has not run.

4. The fabric on R52's grid again (R72)
=======================================

With the grid of f358432 (R52's) the fabric was built again from its
floorplan (synthesis unchanged), at four threads for every stage, beside the
slice's repair stage (R71). Against R52:

=====================================  ================  ================
Figure                                 R52               R72
=====================================  ================  ================
Setup at SS after placement            +6.8 ps (R47)     +6.8 ps
Setup at SS after the clock tree       not recorded      +13.2 ps
Overflow, first route (M2/M4/M5/M6)    96 (26/57/2/11)   101 (27/58/4/12)
Congestion report after the repairs    354 places        375 places
Of them at x = 260 to 280 um           274               259
Setup at SS / hold at FF, global       +10.5 / +8.8 ps   +1.4 / +12.7 ps
route
Utilization                            not recorded      42.2%
Cells                                  74,391            74,440
Hold buffers, share of cell area       not recorded      4.40%
SLVT share                             not recorded      4.5%
=====================================  ================  ================

Placement took 1,209 s, the clock-tree stage 1,967 s and the global-route
stage 3,340 s. The congestion lies where R52's did, at x = 260 to 280 um
(259 of 375 places; 54 at 240 to 260 and 35 at 280 to 300).

5. The fabric's crossing with the pads counted (R72, trial)
===========================================================

The global router derates every layer by a quarter and counts the M4 pads of
the grid's stacked vias as about 0.5% more (R67), where they close 32.9% of
M4 tracks to every wire across a strap pair. A trial global route of R72's
clock-tree database (``global_route`` as in the stage, no repair, two
threads) with M4 derated by 0.50 in place of 0.25 (0.75 x 0.67 of its tracks
left), the other layers as in the stage:

=====================================  ================  ================
Figure                                 M4 at 0.25        M4 at 0.50
                                       (stage, R72)      (trial)
=====================================  ================  ================
M4 resource                            890,075           589,733
Overflow (M2 / M3 / M4 / M5 / M6)      101 (27/0/58/     3,419 (1,600/34/
                                       4/12)             1,115/23/647)
Congested places                       375 (after the    2,400
                                       repairs)
Of them at x = 240 to 280 um           313               2,043
Wire length                            1,295,293 um      1,395,226 um
Setup at SS, global-route estimate     not read          -98.2 ps
Time                                   minutes           about 2.5 hours
=====================================  ================  ================

With the M4 the grid leaves, the fabric's crossing at x = 240 to 280 um does
not fit: the wires moved to M2 and M6 and overflow there too. This agrees
with R61's route, which stalled at 3,532 violations over M2 to M6 in the same
columns, and with R70's, where the M3 straps gave M4 back but cost the pins'
access on M2 and M3. On this die and these layers (M2 to M6, the top owning
M7), the crossing needs the M4 that a grid joined on M5 takes; a grid that
leaves M4 free must leave the cells' M3 access free as well. That is the
cause behind the fabric's routing rows.
