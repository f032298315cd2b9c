=======================================================================
R80 and R81 A rebuild with the slice's closure mends, the fabric's band
=======================================================================

1. Runs
=======

The machine was new and its build folder empty, so both partitions were
built again from synthesis.

* R80: the slice from synthesis through detailed route
  (``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8 route``) on the inputs of
  commit 527782e (the flow changes of section 2), then its repair stage
  (``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8 repair``) at commit
  b3b0de1, which was still routing when this record was written.
* R81: the fabric from synthesis through global route
  (``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=6 grt``), first on a grid
  of M3 straps over the whole fabric, stopped in global route once its static
  drop was read (section 3), then from its floorplan at commit 8022daf on the
  grid with the crossing band, through global route and into detailed route
  (``make LEVEL=ioc_fabric THREADS=4 ROUTE_THREADS=6 route``) beside R80.
* The top was not run: its sources are R78's, and it is built on the
  partitions' views.

2. The slice's register files and slew (R80)
============================================

R79's sign-off and targets left three misses on the slice: ``u_mask.u_macro``
clocked 2.5 ps after its launching flops at SS (4.4 ps at FF), a
register-file path 13.2 ps short with the register files scaled by the kit's
corner spread, and one net (``net10234``) at 178.9 ps of slew. Commit 527782e
changes the flow for each:

* The clock-tree stage moves each register file's clock pins up the buffer
  chain until the file leads the mean of its launching flops by 12 ps on
  placement estimates, at most three levels. After R80's tree:

  ===================  ==================  =============  =======
  Register file        Launching flops     Offset, one    Levels
                                           level up (ps)
  ===================  ==================  =============  =======
  ``u_bank0``          1,047               -29.8          1
  ``u_bank1``          1,047               -19.1          1
  ``u_bank2``          1,047               -21.6          1
  ``u_bank3``          1,047               -13.5          1
  ``u_mask``           838                 -8.9           2 (-23.3)
  ``u_record``         615                 -37.1          1
  ===================  ==================  =============  =======

  R79, with one level for every file, read ``u_mask`` at +2.5 ps at
  sign-off, so routing moved it about 11 ps later against its flops than the
  tree's estimate.
* The repairs from the tree on (the clock-tree stage's repair, global route
  and the repair stage) read the register files with the spread that the
  targets script applies: delays and checks 1.543 times late and 0.685 times
  early. The final stage's reports read the SDC alone.
* A net whose loads all exceed the slew target has its farther half split
  off behind a buffer; R79's ``net10234`` was left whole because every one of
  its 19 loads was over the target.
* When the repair stage's last round, by flavour swaps, leaves a net over the
  150 ps limit, the stage runs a second round on its own result, whose sizing
  may split nets and route them; should that route fail, the first round
  stands.

==========================  ==============  ==============
Slice                       R80 tree        R80 global
                                            route
==========================  ==============  ==============
Setup at SS                 +12.3 ps        +11.4 ps
Hold at FF                  +13.8 ps        +14.3 ps
Overflow, first route                       12
Cells                       34,535          34,791
Hold buffers, cell area     2.22%           2.37%
SLVT share                  6.7%            7.1%
Utilization                 49.7%           49.9%
==========================  ==============  ==============

3. The fabric's supply grid (R81)
=================================

R61's detailed route stalled in the fabric's middle, and R72's trial global
route, with M4 derated for the pads of the grid's stacked vias, overflowed at
x = 240 to 280 um: with M5 straps every 5.4 um, each rail meets every strap
pair through a V2-V3-V4 stack whose M4 pad closes the tracks beside it to a
crossing wire. R81 first tried the top strip's form of grid over the whole
fabric (M3 straps of 0.090 um every 6.432 um on the rails, M6 straps of
0.288 um every 9.65 um, no M5). Its grid stage closed 7.5% of the M4 tracks,
8.6% of M6 and 14.3% of M2 (the rails) across x = 240 to 280 um, against
33.3%, 15.0% and 14.3%, and its first global route overflowed by 15. Its
static drop was then read on its placement, and the run stopped in global
route.

The drop is the flow's own (``analyze_power_grid`` at FF, 0.77 V, input
activity 0.2, 250 mW, fed at the fabric's supply pins), each grid built on
the same placement of R81's first run:

=====================================================  =============  =============
Grid                                                   VDD mean /     VSS mean /
                                                       worst (mV)     worst (mV)
=====================================================  =============  =============
M5 every 5.4 um, M6 0.288 um every 5.4 um (R52's)      3.40 / 29.2    3.40 / 26.4
M3 0.090 um every 6.432 um, M6 every 9.65 um           13.2 / 70.8    13.1 / 69.0
M3 0.090 um every 6.432 um, M6 every 5.4 um            6.77 / 42.7    6.73 / 41.8
M3 0.090 um every 3.216 um, M6 every 9.65 um           7.71 / 44.6    7.51 / 38.4
M3 0.162 um every 6.432 um, M6 every 9.65 um           8.26 / 47.3    7.38 / 42.9
M3 0.162 um, M6 0.576 um every 9.65 um                 5.59 / 37.4    5.04 / 35.2
R52's, with M3 0.162 um in place of M5 across          3.49 / 29.2    3.53 / 28.8
x = 236 to 284 um
The same across x = 212 to 308 um                      3.65 / 29.1    3.70 / 27.7
Commit 8022daf (x = 212 to 308 um, M3 pairs every      3.65 / 29.5    3.71 / 28.2
6.444 um, centred on tracks)
=====================================================  =============  =============

With M3 straps throughout, the current reaches the rails through 568 via
stacks a net (one at each M3 and M6 crossing, two V5 cuts each), where
R52's grid has 11,305 rail stacks and 1,190 V5 arrays a net; the drop rises
with the stacks' current. Commit 8022daf keeps R52's grid outside the
crossing and uses M3 straps only across x = 212 to 308 um, where the
congestion of R61 and R72 lay: there the supply shapes close 13.1% of the M4
tracks (33.3% before) and 15.0% of M6, and the drop stays within 2 mV of
R52's grid. The comment in the fabric's settings quotes the band's trial with pairs
every 6.432 um (29.1 mV); the committed grid reads 29.5 mV.

=====================================  ================  ================
Fabric at global route                 R72 (R52's grid)  R81 (8022daf)
=====================================  ================  ================
Setup at SS                            +1.4 ps           +7.0 ps
Hold at FF                             +12.7 ps          +5.8 ps
Overflow, first route                  101               67
Congested places after the repairs     375               705
Of them at x = 240 to 280 um           313               634
Cells                                                    74,505
Hold buffers, cell area                                  4.58%
SLVT share                                               4.5%
Utilization                                              42.3%
=====================================  ================  ================

4. The slice's route and repair (R80)
=====================================

R80's detailed route took 11,531 s at eight threads (16.6 GB at most) and
ran its 40 passes: 27,238, 8,935, 9,094, 1,540, 635, 381, 238, 197, 160,
110, 72, 27, 23 and 23 violations, then one from the fifteenth pass to the
last, a metal spacing on M3 between ``_09593_`` and a VDD shape at
(38.69, 81.25) um. The route stage ends after its last pass whatever is
left; R73 on the same inputs less the flow changes ended clean after 28.
Commit b3b0de1 has the repair stage route the nets of such markers anew with
its own changed nets, since its route must end clean.

On the route's extraction, with the register files scaled by the kit's
spread, setup at SS read -29.2 ps (TNS -263.8 ps, 33 endpoints, the worst
the enable of ``u_incoming.g_slot[0].u_gate.u_icg``, no register-file path)
and hold at FF +14.5 ps; the repair's sizing, 50 flavour swaps, six upsizes
and six pin swaps, brought setup to +12.2 ps on the same parasitics.
The repair's sizing took 228 drivers to another flavour or size for slew,
and split one net, ``net10234``: its 10 loads farthest from the driver now
hang on ``slew_split_0``, where R79 had left it at 178.9 ps (204.8 ps on this
route). The repair changed 45 cells, one clock leaf among them, and rerouted
376 nets, one of them the route stage's marker net. Its route's first attempt
stopped on DRT-1231 at ``u_ingress.g_slot[0].line_data[379]/SE``; the second,
with the 939 nets within 5 um of that pin freed, stood at 3,464 violations
after its third pass (16,644 after its second) when this record was written
and was stopped for the session's time; R79's second attempt ended clean
after 14 passes.

5. The fabric's detailed route (R81)
====================================

At six threads beside R80's repair, R81's first pass took 65 minutes and
30.2 GB and ended at 60,416 violations; the second took 97 minutes (33.9 GB
at most, with 2.2 GB in swap beside R80) and ended at 22,307, 4,275 of them
end-of-line keep-outs on M2, 2,681 on M4 and 1,925 on M3, 1,539 shorts on M2
and 1,219 on M3. The route was stopped for the session's time in its third
pass. Behind R61 at the same pass, it does not yet show that the band pays;
the router wrote no marker file before its tenth pass, so where the
violations lie was not read.

=====================================  ================  ================  ================
Violations after                       R61 (R52's grid)  R70 (M3 grid)     R81 (band)
=====================================  ================  ================  ================
First pass                             55,689            64,574            60,416
Second pass                            16,798            41,498 at 60%     22,307
=====================================  ================  ================  ================

6. Not run or unchecked
=======================

* The top was not run: it is built on the partitions' views, and its sources
  are R78's.
* The slice's repair, fill, final stage, hand-off views, sign-off, targets,
  scan shift and B0 ECO on R80 did not finish in this session; the second
  repair round of commit 527782e has not run.
* The fabric's detailed route was stopped for the session's time.
* The static drops of section 3 are the flow's own at placement, with the
  fabric's supply pins as sources, not sign-off's.
