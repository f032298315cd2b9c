==========================================================================
R64 to R69 The fabric's supply grid and M4, local density caps, a rebuild
==========================================================================

1. Runs
=======

The build folder was lost with the machine, so every level starts again from
committed files.

* R64: the slice rebuilt from synthesis at commit b2fac47
  (``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=14 route``), through
  detailed route (section 6).
* R65: the fabric with narrow keep-outs over x = 260 to 340 um during global
  placement (a trial, THREADS=2); stopped in the clock-tree stage, not judged.
* R66: the same over x = 120 to 200 um and 260 to 340 um (a trial, THREADS=2),
  through global route.
* R67: the fabric's supply grid: the M4 and M6 tracks that its shapes take
  across the middle, and the flow's own static drop of seven grids on R65's
  placement (trials, sections 3 and 4).
* R68: R66's keep-outs with M3 straps every 1.8 um (a trial); stopped in
  placement by DPL-0036.
* R69: the fabric on the M3 grid of section 4, without the narrow keep-outs
  (commit 92a02c0; THREADS=4 and ROUTE_THREADS=4), through global route.

2. Narrow keep-outs over the densest columns (R65, R66)
=======================================================

R52's overflow lay where its placement was densest (x = 260 to 300 um, 62 to
65% of each 20 um column), not where the crossing nets are most: counted
from the positions of the crossbar's data pins (one net for each slice and
data column), 512 nets of each data field cross any cut between x = 190 and
270 um and 424 cross at x = 270 um, while the columns between 200 and
260 um held 43 to 50% and overflowed little. R65 and R66 therefore kept a
quarter of the densest columns free during global placement (keep-outs
1.35 um wide every 5.4 um over the full core height), so that those columns
could reach at most about 47%, and left the rest of the core as it was.

=====================================  ==============  ==============
Figure                                 R52             R66
=====================================  ==============  ==============
Global route demand                    1,934,587       2,016,791
Overflow (M2 / M4 / M6)                96 (26/57/11)   346 (85/210/50)
Congestion report entries              354             449
Of them at x = 260 to 280 um           274             203
Setup at SS after the route's repair   +10.5 ps        +10.2 ps
=====================================  ==============  ==============

R66's entries lie between x = 160 and 300 um (117 at 240 to 260 um, 69 at
220 to 240 um). Its wires grew as R63's did, and its overflow rose in the
same places: a density cap, global (R63) or local (R66), lengthens the crossing nets more than
it frees their tracks. This is the second attempt at the fabric's congestion
that does not pay; the narrow keep-outs are not kept.

3. The supply grid takes a third of M4 across the fabric (R67)
==============================================================

The fabric's grid joins its M2 rails to M5 straps (two of 0.120 um every
5.4 um) by stacked vias at every crossing. Each stack lands on M4 with a pad
0.092 um long and one track high, at every rail of the strap's net, so every
strap pair puts a pad at every rail's height. Counted on the fabric's grid as
committed before this change (its grid stage built again on this machine),
between x = 200 and 280 um, a wire needs a spacing of 24 nm to a pad, and the pads
close 500 of the 1,519 M4 tracks (32.9%) to any wire that crosses a strap
pair, that is to every horizontal wire longer than 5.4 um: 0.27 um of row
height holds 5.6 M4 tracks, and a pad off the track grid closes two of them.
The M6 straps close another 168 of 1,139 M6 tracks (14.7%).

The global router derates M4 by 25% (its layer adjustment) and counts the pads
as a further 0.5% (R64's slice: 25.52%), so it plans on three quarters of M4
where the detailed router has two thirds on every long horizontal wire. The
fabric's crossing is horizontal, R52's overflow was mostly M4 (57 of 96), and
R61's detailed route stalled at 3,532 violations, most on M3 and M4.

A grid that reaches M6 without M4 pads at every rail: M3 straps take the
rails (V2 only, no pad on M4), and stacked vias join the M3 straps to the M6
straps where they cross, so M4 carries pads only under the M6 straps, whose
tracks those straps already bar on M6. Six grids were built on R65's
placement (the placement's grid removed, the fabric's grid script run with
each set of straps), and the flow's own static analysis (``analyze_power_grid``
at FF, input activity 0.2, 85.1 mW, fed at the fabric's supply pins) gave:

===================================  =========  =========  ========  ========
Grid                                 VDD drop   VSS drop   M4 shut   M6 shut
===================================  =========  =========  ========  ========
M5 0.120 every 5.4, M6 0.288 (old)   0.85%      0.90%      32.9%     14.7%
M3 0.090 every 5.4, M6 0.160         1.42%      1.54%      6.9%      9.8%
M3 0.090 every 2.7, M6 0.160         0.81%      0.87%      6.9%      9.8%
M3 0.162 every 2.7, M6 0.288         0.53%      0.67%      12.9%     14.7%
M3 0.090 every 1.8, M6 0.288         0.43%      0.45%      12.9%     14.7%
M3 0.090 every 1.8, M6 0.160         0.62%      0.74%      6.9%      9.8%
===================================  =========  =========  ========  ========

"M4 shut" and "M6 shut" are the shares of the layer's tracks between x = 200
and 280 um that a crossing wire cannot use. These are the flow's own figures,
not sign-off's, and serve to compare grids on one placement.

4. M3 straps and the flops' M2 pins (R68)
=========================================

R68 (R66's keep-outs, M3 every 1.8 um) stopped in placement: detailed
placement left 36 cells without a site (DPL-0036). The placer keeps cells
with M2 pins (SDFHx1's D, SI and SE) from under M3 straps (DPL-0010, blocked
layers): on R65's placement with that grid, 16,423 cells sat under a strap,
2,974 of the first 3,000 of them SDFHx1. Straps every 1.8 um leave gaps of
1.55 um between pairs; every 2.7 um the gaps are 2.45 um and the straps cover
9.3% of each row. With M3 every 2.7 um and M6 of 0.160 um, detailed
placement of R66's placement on that grid ended with every cell placed
(average displacement 0.2 um, at most 9.7 um).

That grid, M3 straps of 0.090 um every 2.7 um and M6 straps of 0.160 um every
5.4 um, is the fabric's from commit 92a02c0: its static drop is no higher
than the M5 grid's on the same placement, and it gives back 26% of M4 and 5%
of M6 to the crossing (395 and 56 tracks across the middle). Its M3 straps
lie over 56 of the fabric's 624 M3 pins on the south edge, which the router
must then reach from M4; no route has shown yet how it does.

5. The fabric on the M3 grid (R69)
==================================

R69 built the fabric from synthesis on the grid of commit 92a02c0, with
R52's settings otherwise (target density 0.62, the south centre kept free).
Detailed placement placed every cell, and setup at SS was +0.6 ps after
placement. Its global route against R52's:

=====================================  ================  ================
Figure                                 R52               R69
=====================================  ================  ================
Global route demand, first route       1,934,587         2,036,253
Overflow, first route (M2/M4/M5/M6)    96 (26/57/2/11)   94 (40/36/3/14)
Congestion report after the repairs    354 places        516 places
Of them at x = 260 to 280 um           274               329
M4 resource after derating             not recorded      900,565 of
                                                         1,208,175
Setup at SS / hold at FF               +10.5 / +8.8 ps   -5.7 / +12.6 ps
Cells                                  74,391            74,314
=====================================  ================  ================

The global router sees little of the change, as section 3 expects: it
derated M4 by 25.46% here, and its first route's overflow stayed where it
was, with less of it on M4 (36 against 57). Its first route's own report
listed 70 places; after the stage's repairs (826 buffers for 538 slew
misses, setup and hold repair, each followed by an incremental route) the
report lists 516, most of them at x = 260 to 280 um as before, against 354 in
R52. Setup at SS ended at -5.7 ps (TNS -38.3 ps), hold at FF at +12.6 ps;
utilization 42.3%, hold buffers 3.45% of cell area, SLVT 4.9% (the stage's
own report). The pads that the new grid removes bind in the detailed route,
which has not run on this grid yet: R61's route of R52 (55,689 violations
after its first pass, 3,532 after its seventh) is the figure to compare. If
that route does not converge either, the grid change stays in only if it
pays there. The fabric's detailed route needs about 35 to 39 GB at fourteen
threads and cannot run beside the slice's; it is the next run.

6. The slice on the new machine (R64)
=====================================

The machine was replaced, and the slice was built again from synthesis at
commit b2fac47 with R59's thread counts (four, and fourteen for the routes).
Placement took 831 s, the clock-tree stage 389 s and global route 395 s. Its
detailed route left 27,163 violations after the first pass, then 9,017,
9,077, 1,826, 766, 334, 233, 177, 88, 69, 30, 21, 21, 1, 1, 1 and none after
the seventeenth, as R59's did in seventeen passes (the fourth to sixth counts
are R59's). It took 16,547 s (peak 19.8 GB) with the fabric's runs of R65 to
R69 beside it; from the tenth pass on each pass ran on one thread for about
15 minutes. The repair stage with the slew sizing of R62 follows on this
database.
