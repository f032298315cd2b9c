==============================================================================
R61 and R62 The fabric's detailed route and slew repair by sizing
==============================================================================

1. Runs
=======

* R61: the fabric's detailed route on the 470.88 um die from R52's global
  route (``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=14 route``), alone
  on the machine for most of its run.
* Trials of slew repair by sizing on R59's routed database, in a scratch
  folder (section 2).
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
again once R61 had ended.
