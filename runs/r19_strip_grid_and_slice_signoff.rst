===========================================================================
R77 to R79 The top strip's supply grid, the slice's repair and sign-off
===========================================================================

1. Runs
=======

* R77: the top at commit 8479141 (each pool entry's clock gate opened by
  ``dma_ready`` and the entry named to fill, without ``dma_valid``) with a
  trial target density of 0.55 in placement, through global route on R73's
  and R74's clock-tree views
  (``make LEVEL=illite_ioc THREADS=4 ROUTE_THREADS=4 TOP_VIEWS=abstract grt``).
  Its detailed route was started and stopped in its first pass, once the
  cause of the strip's congestion was found (section 3).
* R78: the top at commit d39add7 (the strip's new supply grid, the density
  back at 0.62), through global route on the same views, then its detailed
  route on them.
* R79: the slice's repair stage on R73's route, then fill, final and the
  hand-off views (``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8
  handoff``, inputs of commit 73c18a4, which the later commits leave
  unchanged), its sign-off run with ``--record``, the scan shift simulation
  and the targets script.
* The slice's B0 ECO on R79 (``make LEVEL=ioc_slice THREADS=4
  ROUTE_THREADS=6 b0-report``) was started after R79 and had not finished
  when this record was written.

2. The pool's clock-gate enables (R77)
======================================

R76's only setup misses were the enables of one entry's clock-gate copies,
from ``dma_valid`` through 12 levels. The entry that ``fill`` names is free,
so it may load whatever the port holds in any cycle; the gate now opens on
``dma_ready`` and ``fill`` alone, both registers. The bench passed all 16
items with every rate figure at 100.

=====================================  ===================  ===================
Top at global route, clock-tree views  R76 (5374255)        R77 (8479141)
=====================================  ===================  ===================
Setup at SS before repair              -107.0 ps            -100.9 ps
Setup at SS                            -4.8 ps              +13.0 ps
Hold at FF                             +14.6 ps             +14.9 ps
Overflow, first route                  2,508                2,685
Congested places after repair          872                  801
Of them at x = 200 to 240 um           615                  564
Cells                                  32,574               33,144
Hold buffers, share of cell area       4.24%                4.71%
=====================================  ===================  ===================

The lower target density took the densest 20 um column of the strip from
75% to 68% of its rows and left the overflow where it was, so it was
dropped again in R78.

3. The strip's supply grid (R78)
================================

The line bus and the pool's registers were not gathered at the middle: the
576 bus registers stand along the strip under their DMA pins, none at
x = 200 to 260 um. Counted from the pins, 985 net segments cross the strip
at x = 230 um, 513 of them the line bus, 64 its byte enables and 50 its
address. The strip's supply grid took much of the room they cross in. Its
rails reached every M7 strap by stacked vias, so every rail had a pad on M4
and M6 under each strap pair. Counted as R67 counted the fabric's (a via's
outline as its pad, a wire's width and spacing around it), between x = 200
and 260 um:

===========  ============  ==================  ==================
Layer        Tracks        Closed, R77 grid    Closed, R78 grid
===========  ============  ==================  ==================
M2           659           95 (14.4%)          95 (14.4%)
M4           529           224 (42.3%)         42 (7.9%)
M6           397           221 (55.7%)         36 (9.1%)
===========  ============  ==================  ==================

The new grid (commit d39add7) joins the rails to M3 straps of 0.090 um every
6.432 um, and those to M6 straps of 0.288 um every 9.65 um, three pairs in
the strip and one in the north row, which join the M7 straps. pdngen keeps
the M3 and M6 straps to the rows, and the grid stage's connectivity check
passes. The flow's own static drop on R78's placement (FF, 0.77 V, input
activity 0.2, 26.8 mW, bumps modelled every 69 x 43 um), with each grid
built on the same placement:

===========  ==================  ==================
Strip rows   R77 grid            R78 grid
===========  ==================  ==================
VDD, median  6.6 mV              8.7 mV
VDD, worst   21.5 mV             21.2 mV
VSS, median  9.7 mV              11.7 mV
VSS, worst   22.7 mV             24.7 mV
===========  ==================  ==================

Both exceed 2% (15.4 mV) at the pool in this model, whose bumps are not the
sign-off's; the north row of the old grid floated in this rebuild and is not
compared. Sign-off's IR check on a routed top decides. The global router
counts a pad as 0.5% of a layer, so its overflow does not show the gain:

=====================================  ===================  ===================
Top at global route, clock-tree views  R77 (8479141)        R78 (d39add7)
=====================================  ===================  ===================
Setup at SS                            +13.0 ps             +17.0 ps
Hold at FF                             +14.9 ps             +13.6 ps
Overflow, first route (M2/M4/M6)       2,685 (804/650/      2,807 (989/697/
                                       1,038)               966)
Congested places after repair          801                  950
Cells                                  33,144               33,376
Hold buffers, share of cell area       4.71%                5.21%
=====================================  ===================  ===================

R78's detailed route on the clock-tree views is the test of whether the
detailed router, which does see the pads, now finds the room. Its result is
in the run table.

4. The slice's repair, final stage and sign-off (R79)
=====================================================

The repair split one clock leaf, sized 40 cells and rerouted 302 nets. Its
route's first attempt stopped with DRT-1231 at ``u_issue.snp_addr[5]/SE``
after 20 minutes; the second, with the 820 nets within 5 um of that pin
freed, ended clean after 14 passes (13,058, 2,917, 2,339, ... 47, 46, 39, 0
violations). The flavour round on that route swapped 7 drivers and left 9
nets over 135 ps. The stage took 11,502 s at eight threads.

============================  ===================================
Final stage (R79)             Figure
============================  ===================================
Setup at SS                   +8.5 ps (flow), +10.4 ps (sign-off)
Hold at FF                    +14.3 ps (flow), +10.0 ps (sign-off)
Cells                         34,768, 7,385 flip-flops
Utilization                   49.9%
Hold buffers                  2.31% of cell area
SLVT share                    7.5%
Static IR drop (sign-off)     VDD 0.677%, VSS 0.966%
============================  ===================================

Sign-off (``signoff run signoff/ioc_slice.toml -j 6 --record``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 311 s
           fail slew/func/SS: 9 pins over; worst _33545_/B1 0.1732 ns (at most 0.15)
           fail slew/func/FF: 9 pins over; worst _33545_/B1 0.1789 ns (at most 0.15)
   SIGNOFF OPEN ioc_slice (not signed off): 26 passed; open: electrical

Every pin over the limit is a load of one net, ``net10234``, which a
BUFx24 in SLVT drives to 19 loads (the D pins of ``line_addr[41]`` in the
tracker entries among them). Its driver has no faster flavour or larger size,
so it needs a split, and a split needs a route. The repair's route drew the
net anew when it freed the nets around the DRT-1231 pin, after the sizing had
read it. This is the loop that R71 met on other nets. No post-route split
was run.

The scan shift simulation of the final database passes (7,385 flops on
eight chains, 988 cycles). The targets script fails two targets:

.. code-block:: text

   TARGET macro_clock_offset_ss 2.5ps 0.0ps FAIL
   TARGET regfile_setup_ss -13.2ps 0.0ps FAIL
   TARGET macro_clock_offset_ff 4.4ps 0.0ps FAIL
   TARGET regfile_hold_ff 31.3ps 0.0ps PASS

``u_mask.u_macro`` is clocked 2.5 ps after the mean of its 838 launching
flops at SS (4.4 ps at FF), where R60 had every register file ahead. With
the register files derated by the kit's corner spread, the path
``u_tracker.wr_started[18]`` to ``u_bank0.u_macro/raddr_in[3]`` misses by
13.2 ps at SS; at R73's global route, on placement parasitics, it read
+22.9 ps.

5. Not run or unchecked
=======================

* The slice's B0 ECO and its sign-off had not finished. The fabric was not
  run: its detailed route still has no converging attempt (R61).
* No routed top exists on the hand-off views, so the top's sign-off, flat
  timing, the final-netlist four-state simulation and the top's own LVS did
  not run.
* The IR figures of section 3 are the flow's own, not sign-off's.
