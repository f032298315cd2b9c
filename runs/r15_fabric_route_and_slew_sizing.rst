============================================================================
R61 to R63 The fabric's detailed route and congestion, slew repair by sizing
============================================================================

1. Runs
=======

* R61: the fabric's detailed route on the 470.88 um die from R52's global
  route (``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=14 route``), alone
  on the machine for most of its run.
* Trials of slew repair by sizing on R59's routed database, in a scratch
  folder (section 2).
* R63: the fabric from synthesis through global route at a target density
  of 0.50 (commit 63ff2e9, THREADS=2, ROUTE_THREADS=2), beside R62.
* R62: the slice's repair stage with the slew sizing of commit 9882401 on
  R59's routed database, then fill, final and the hand-off views.

2. The slice's slew misses (R60) and slew repair by sizing
===========================================================

R60 left 237 pins over the 150 ps slew limit at SS. The worst load of each
net was read from R60's own parasitics and netlist (a script on sign-off's
SS timing inputs, one thread): 58 nets have a load over 150 ps, and on 57 of
them the driver's own output slew lies within 30 ps of that load's. The
drivers are too weak for their routed wires, not the wires too long for any
driver:

=====================  ====  ==========================================
Driver                 Nets  Example
=====================  ====  ==========================================
SDFHx1 (LVT)           31    ``_01908_``, QN of
                             ``u_tracker.g_addr[30].line_addr[8]``: six
                             loads over 30 um, 255.4 ps at the driver
INVx1 (RVT)            11    ``net6942``: two loads, 33 um, 185.0 ps
OA222x2 (RVT)          8     ``_15356_``: two loads, 77 um, 154.1 ps
others                 7     AND3x1, OR4x1, OR5x1, AND4x1, BUFx2
BUFx16f (RVT)          1     ``net10234``: 20 loads over 49 um, 32.7 ps
                             at the driver and 175.2 ps at the far end
=====================  ====  ==========================================

Commit 9882401 adds ``flow/slew_sizing.tcl`` to the repair stage, after the
clock leaf split and before setup repair, on the route's SPEF alone. Each
net with a load over 135 ps (10% under the limit) gets the narrowest driver
of the same function, and at one width the flavour of least leakage, that
brings it under 135 ps, chosen by the timer in place; a flop tries the
flavours of its own size first, since a new size moves its clock pin. A net
still over 150 ps behind its strongest driver is split: a buffer at the
centre of its loads over 135 ps drives them from the same net. Three rounds
at most.

On R59's routed database and its extraction (the repair stage's own
``route.spef``, in a scratch folder with two threads), before the route:

=========================================  ===============
Figure                                     Value
=========================================  ===============
Pins over 150 ps at SS, before             231
Nets with a load over 135 ps, before       216
Drivers resized                            215 (50 changed
                                           footprints with
                                           the split, the
                                           clock split and
                                           the hold buffer)
Nets over 150 ps after sizing              1 (``net10234``,
                                           167.7 ps behind
                                           BUFx24, split:
                                           8 of 19 loads)
Nets over 135 ps left                      4, at most
                                           144.6 ps
Setup repair, start and end (SS)           -34.9 / +10.9 ps
Nets routed again                          261 (69 in R59)
Time of the sizing                         16 s
=========================================  ===============

Of the 215 drivers, 95 were SDFHx1 flops taken from LVT to SLVT, 15 flops
took SDFHx2 where no flavour of SDFHx1 met 135 ps, and 27 INVx1 went from
RVT to LVT. A first version that kept every flop at its size left three flop
outputs over 150 ps (223.9, 195.6 and 179.3 ps), and one that estimated the
parasitics again before sizing stopped setup repair with EST-0104; both were
trials, not committed.

The stage's first run (three route threads, beside R61) was stopped by the
kernel for memory in its first route attempt, 6 minutes into the route,
after the router had again named ``u_ingress.g_slot[3].line_data[284]/SE``
(DRT-1231), the pin that R59's first attempt named too. The stage was run
again once R61 had ended, at fourteen threads. Its first attempt named only
that pin (974 nets freed), its second ``u_ingress.g_slot[3].line_data[86]/SE``
at 70% of its first pass (660 nets freed), as R59's did, and its third ended
with no violation; the stage took 9,388 s. Fill, final and the hand-off views
followed. The final stage's own extraction of R62, before any sign-off run:

=========================================  ==========  ==========
Figure                                     R59 final   R62 final
=========================================  ==========  ==========
Setup at SS                                +0.1 ps     +0.3 ps
Hold at FF                                 +14.3 ps    +14.4 ps
Pins over 150 ps (the final report)        237         12
Worst slew                                 258.8 ps    167.3 ps
Cells                                      34,829      34,830
SLVT share                                 7.3%        7.6%
=========================================  ==========  ==========

The twelve pins left lie on nets that the route drew anew, among them the D
pins of ``line_addr[30]`` in three tracker entries (up to 166.8 ps); the
sizing read them under 135 ps on the wires before the route.

3. The scan-enable pins without access point
============================================

The pins that stop the repair's route with DRT-1231 follow from the routed
database, not from the repair: the first attempt of this stage named
``u_ingress.g_slot[3].line_data[284]/SE`` first, as R59's did, with other
cells changed. Read from R59's ``repair_eco.odb`` and ``route.odb``, the five
flops that R59's attempts named keep every net wired (clock, D, SE, SI, QN;
one D net excepted, ``lookup_addr[31]``), and none of the 161 cells on their
five scan-enable nets changed its master in the repair (110 cells did). The
router therefore reroutes wires of nets that the repair left alone and then
finds no access point on a scan-enable pin (an M2 bar along the cell's lower
edge, beside the rail). The repair stage keeps freeing the nets within 5 um
of each named pin and routing again in a new session; the cause inside the
router is not found.

4. The fabric's detailed route (R61)
====================================

R52's global route (overflow 96: M2 26, M4 57, M5 2, M6 11) was routed at
fourteen threads. Violations after each pass, with the pass times:

=====  ==========  ========  =========
Pass   Violations  Minutes   Peak (GB)
=====  ==========  ========  =========
1      55,689      25        34.6
2      16,798      45        39.2
3      14,822      36        39.2
4      5,140       about 30  39.2
5      4,241       about 25  39.2
6      3,798       about 25  39.2
7      3,532       about 25  39.2
=====  ==========  ========  =========

From the fourth pass on the count fell by 7 to 17% a pass, against the
slice's 50% or more at the same stage (R59: 1,826, 766, 334), and at that
rate the 40 passes of the route stage would not have cleared it. The route
was stopped in its eighth pass (3,362 at 20%), after 4 h 22 min, and left no
database. After the seventh pass the violations were spread over M2 to M6:
shorts 260 on M2, 260 on M3, 226 on M4, 102 on M5; end-of-line keep-out 300
on M2, 309 on M3, 585 on M4, 263 on M5; metal spacing 313 on M3 and 180 on
M5; cut spacing 138 on V3 and 121 on V4.

The global route's congestion report lists 354 overflowing places, all of
them horizontal congestion, nearly all between x = 230 and 300 um of the
fabric (64 of them in the
10 um square at x = 260, y = 60 um), over the whole height of its core.
The placement behind it, read in columns 20 um wide from R52's database:

==============  ===========  ======
Column (um)     Utilization  Pins
==============  ===========  ======
0 to 20         8.2%         4,099
20 to 120       26.5 - 42.6% 11,535 - 16,629 each
120 to 200      56.0 - 60.2% 22,222 - 26,241 each
200 to 260      43.3 - 49.9% 18,956 - 21,057 each
260 to 280      64.6%        30,158
280 to 300      61.6%        28,592
300 to 340      57.6 - 59.9% 23,873 - 23,914 each
340 to 440      25.3 - 37.9% 10,991 - 15,245 each
440 to 460      5.1%         2,969
==============  ===========  ======

The fabric's cells fill 42.3% of its core, but global placement at a target
density of 0.62 packed the crossbar's logic into the middle third, and the
densest columns, where the pins are thickest, are those where the crossing
nets of FP-2 meet the most local wiring. Commit 63ff2e9 sets the fabric's
target density to 0.50, so that the placer spreads the logic towards the
ends, which stood at a quarter to a third. The fabric was placed again with
it while the slice's repair ran; it is to be judged at global route
(overflow, and the utilization of the middle columns) before any detailed
route.

5. The fabric at a target density of 0.50 (R63)
===============================================

The fabric was built again from synthesis with commit 63ff2e9 (THREADS=2,
ROUTE_THREADS=2) while the slice's repair ran. Placement spread the logic as
intended, and setup held, but the global route overflowed three times as
much:

=====================================  ==============  ==============
Figure                                 R52 (0.62)      R63 (0.50)
=====================================  ==============  ==============
Densest 20 um column (x = 260 to 280)  64.6%, 30,158   57.5%, 26,839
                                       pins            pins
Setup at SS after placement            +6.8 ps (R47)   +8.3 ps
Setup at SS at global route            +10.5 ps        +10.5 ps
Hold at FF at global route             +8.8 ps         +12.6 ps
Global route demand                    1,934,587       2,047,912
Overflow (M2 / M4 / M6)                96 (26/57/11)   290 (54/180/55)
Congestion report entries              354             361
Of them at x = 260 to 280 um           274             213
Cells                                  74,391          73,765
=====================================  ==============  ==============

The overflowing places stay where they were, most of them just east of the
south centre that global placement keeps free (x = 200 to 260 um, y = 0 to
30 um), with 51 more at x = 160 to 180 um, and each overflows by more: the
longer wires of the spread placement add to the crossing. The crossing of
the fabric's middle binds there, not the cells' density, and the flow
returns the fabric's target density to 0.62. This is the first of the attempts at the fabric's
congestion on the 470.88 um die that does not pay; no detailed route was
started from it.

The project's own checks on R62's final database pass: utilization 49.93%,
SLVT 7.57%, hold buffers 2.38% of cell area, register files ahead of their
flops by 3.1 ps at SS and 1.3 ps at FF at the least; the registers' clock at
286.6 ps mean at SS (skew 73.5 ps) and 176.8 ps at FF (51.4 ps). Scan shift
flushed all eight chains in 988 cycles (81 s).
