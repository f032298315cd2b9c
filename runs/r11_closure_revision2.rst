=============================================================
R37 to R41 Repair after routing and the slice's supply grid
=============================================================

1. Runs
=======

* R37: the fabric's detailed route from R29's global route (commit 08cc701
  flow, route bound of 40 passes from commit 486e5da), alone on the machine
  at fourteen threads. Its passes left 67,574, 25,647, 23,687 and 10,969
  violations (peak 39.2 GB), and it ended with the machine in its fifth
  pass, about 3.5 hours in, with no database.
* R38: the slice's repair stage (without its detailed route) on R32's routed
  database, with the stage of commit 486e5da. A trial in a scratch folder.
* R39: the flow's own static drop analysis of the slice's supply grid at the
  grid stage, for the grid of commit 58103a0 and seven variants of it,
  each with every register file at 5.9 mW and 10 mW spread over the cells.
* R40: the slice rebuilt at commit 89e14b7 from its floorplan, with the grid
  chosen in R39, through global route.

2. Repair after detailed route
==============================

The first repair stage let the detailed placer move any cell, and so its
route reworked the whole slice (12,316 violations at 90% of the first pass,
23 minutes in), which is why R32 passed the slice through it. The stage now
holds every cell that was neither added nor resized LOCKED through
legalisation, treats a swap between threshold-voltage flavours as no change
(the flavours share one layout), and destroys the wires of the nets on added,
resized or moved cells only. Clock sinks whose slew exceeds 55 ps at SS get
a buffer of their own at their centre, fed from the same leaf net, since
sign-off limits clock slew to 60 ps at TT and a leaf whose slew comes from
its wire reads nearly the same at SS (R34: ``u_commit.wr_be[9]/CLK`` at
85.2 ps at SS and 80.7 ps at TT). Should the router stop with DRT-1231, the
wires of the nets on every cell within 5 um of that pin are destroyed and
the route run again, and every signal wire when the same pin stops it twice.

R38 ran the stage on R32's database up to the detailed route::

  repair: 2 sinks of clknet_1_1__leaf_u_commit.data_clk_clone6 from clock_split_0 at (29.592, 41.445)
  [INFO RSZ-0034] Found 212 slew violations.
  [INFO RSZ-0038] Inserted 209 buffers in 172 nets.
      final |       0 |      60 |        0 |      0 |     0 |    +0.0% |   13.851 | ...
  repair: 34713 cells held in place
  repair: 715 nets rerouted

Setup at SS on extracted parasitics went from -24.0 ps to +13.9 ps, with 60
cells resized (52 of them Vt swaps), 209 buffers for slew, 4 hold buffers and
one clock leaf split. Legalisation moved 309 cells by 7.9 um at most.

3. The slice's supply grid
==========================

R34's sign-off read 5.87% of static drop on VSS at ``u_record`` and 3.28% on
VDD at ``u_bank1``, against 1%, while no standard cell dropped more than
0.96%. Each register file draws about 8 mA (5.9 mW in the workload), and
sign-off draws it at the register file's centre. On R34's final database
R39 read 44.0 mV on VSS at ``u_record``, 24.9 mV at the east banks and
22.9 mV on VDD at ``u_bank1``, where sign-off read 41.1, 25.0 and 22.9 mV,
but 30.9 to 32.3 mV on the west stack's VSS, where sign-off read 10.5 to
10.9 mV, so its VSS figures at the west stack are pessimistic. R39 then
compared grids at the grid stage. The following table gives the worst drop of each net; "pair"
means a VDD and VSS strap pair on each register file's centre line.

=============================================  =========  =========  ====================
Grid                                           VDD        VSS        VSS at u_record
=============================================  =========  =========  ====================
M5 over macros every 5.4 um (R34's database)   3.27%      6.28%      44.0 mV
M5 every 2.7 um (commit 58103a0)               3.02%      4.96%      34.7 mV
M5 every 0.768 um, VDD first                   1.07%      4.35%      30.5 mV
M5 every 0.768 um, VSS first                   1.27%      7.00%      49.0 mV
M5 pair every 0.768 um                         1.03%      4.31%      30.2 mV
pair, M6 0.576 um every 2.7 um                 0.60%      1.43%      10.0 mV
pair, M6 0.288 um every 2.7 um                 0.66%      2.34%      16.4 mV
pair, M6 0.864 um every 2.7 um (commit         0.46%      0.91%      6.4 mV
89e14b7)
=============================================  =========  =========  ====================

Two causes stand out. The net whose strap lies nearest the centre line drops
least: with VDD first the west stack read 3.4 mV on VDD and 28 mV on VSS,
with VSS first 7.8 mV on VSS. And the east stack's VSS is fed from the
landing point 8 um west of it, so its current runs sideways on M6; ``u_record``,
the shortest register file, has the fewest M6 straps above it. With the pair
on the centre line and M6 straps of 0.864 um every 2.7 um, the slice's M6
keeps 93,790 of its 244,591 track units for signals, of which R40's global
route used 14.6%. The fabric's grid, rebuilt with the changed script, is
identical byte for byte to its database, and its stage digest was rewritten
by hand.

R40 reached global route with +4.5 ps of setup at SS, +11.9 ps of hold at FF,
11 overflows and 70 slew misses, for 34,956 cells at 50.0% utilization.

4. Rebuild on a new machine
===========================

* R41: the build folder was lost with the machine, so the slice and the
  fabric were rebuilt from commit c0939e8 (flow as committed, slice at
  THREADS=4 and ROUTE_THREADS=8, fabric at 4 and 6) through global route,
  and the slice on through detailed route.

The slice's global route repeated R40 (+4.5 ps at SS, 34,956 cells). Its
detailed route at eight threads ended with no violation after 17 passes in
2 h 51 min (29,996 after the first pass, 11,016, 9,903, 2,035, 984, 532, then
down to 1 and 0). Its first repair run ended the stage at the detailed route:
the router stopped with DRT-1231 on ``u_tracker.g_addr\[14\].line_addr\[42\]/SE``
and the retry looked the instance up by its unescaped name, found none, and
failed with ``invalid command name "NULL"`` (fixed in commit f06af16). The run
again with the fix found 256 slew misses, inserted 238 buffers in 203 nets,
held 34,821 cells in place and rerouted 884 nets; the router stopped on the
same pin, the retry rerouted 825 nets within 5 um of it, and its first pass
read 23,921 violations when the session ended, so the slice has no repaired
database yet.

The fabric's global route read +3.3 ps at SS, -9.7 ps of hold at FF on one
endpoint, 649 overflows (M4 321, M2 228, M6 92) and 73,673 cells at 43.3%.
Of the 1,946 overflow units in the congestion report, 1,895 are horizontal
and 1,888 lie between x = 220 and 300 um, over the whole height of the core:
the crossbar's cut at the fabric's middle, which FP-2 sizes at a core of
about 71.8 um against the 69.66 um that the first outline of revision 2 gave.
The die of 470.88 x 235.44 um (110,864 um2, within the 111,000 um2 goal)
gives the fabric a core of 71.82 um, with the extra width in the end channels
(5.184 um west, 6.048 um east), so the slices, their pins and their landing
points stay as they are. That outline is written but not yet committed to the
flow: it has not been through the fabric's global route.

Two tree stages of the slice run from byte-identical placement databases at
the same thread counts gave different databases (13,381 against 13,383
mirrored instances in the tree stage's detailed placement; +10.3 against
+4.5 ps at SS after global route, 34,916 against 34,956 cells). The tree
stage is therefore not repeatable from its inputs alone, and a stage digest
after it cannot be carried over by proof of identical inputs.
