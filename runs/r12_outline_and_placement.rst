===================================================================
R42 to R51 The 470.88 um die, timing-driven placement and the hub
===================================================================

1. Runs
=======

* R42: the fabric from synthesis through global route on the die of
  470.88 x 235.44 um (commit b14b75e, THREADS=4, ROUTE_THREADS=6), the run
  that judges FP-2.
* R43: the slice's placement with and without timing-driven global placement
  (commits eeac705 and 29f57db, THREADS=4), through global route, and a
  timing-driven placement of the fabric, stopped.
* R44: the top from synthesis through global route on the partitions'
  clock-tree views (commit b14b75e, THREADS=4 and ROUTE_THREADS=4), and two
  trials of its placement from the same grid database.
* R45: the slice's detailed route from R43's global route (ROUTE_THREADS=9).
* R46: a trial of the fabric's placement with its south centre held free
  during global placement, through global route.
* R47: the fabric at commit 141dd9d, which holds that area free, through
  global route (THREADS=4, ROUTE_THREADS=5).
* R48: a trial of the slice with 12.96 um above the first macro of each
  stack, against 8.64 um, from synthesis through global route.
* R49: the slice at commit 271124a, which takes that room, through global
  route, and its detailed route (ROUTE_THREADS=9).
* R50: the top on the clock-tree views of R47's fabric and R49's slice
  (commit 271124a), through global route.
* R51: a trial of the top's placement from R50's grid database with the
  buffers of its M7 ports in the top strip, through global route, then the
  top at commit c456501, which takes that placement.

2. The fabric on the 470.88 um die
==================================

The die of 470.88 x 235.44 um (110,864 um2) gives the fabric a core of
71.82 um against 69.66 um before (commit eeac705). R42 read +3.4 ps at SS,
+10.8 ps of hold at FF and 72,212 cells at 41.7%, but its global route
overflows by 1,147 against 649 in R41::

  M2              806225        424468           52.65%             4 /  0 / 309
  M3             1145542        623003           54.39%             0 /  4 / 238
  M4              890075        463416           52.06%             6 /  1 / 348
  M5              845653        223412           26.42%             0 /  3 / 88
  M6              544119        234921           43.17%             5 /  0 / 164
  Total          4231614       1969220           46.54%            15 /  8 / 1147

The congestion report holds 1,499 overflow units, 1,157 of them horizontal.
1,368 lie between x = 200 and 260 um, the fabric's middle, and 1,381 below
y = 40 um, the half next to the slices. The extra 2.16 um of height did not
reach them. The nets that cross those cells most often are the snoop path's
arrival registers of slice 3 (``u_snoop.g_slice[3].u_buffer.arrival_data``),
placed at x = 195 to 212 um, about 150 um west of slice 3's pins, with their
repeaters at x = 264 to 273 um, and the stems of the OA222 select trees
beside them at x = 220 to 237 um. Every slice's snoop requests, and the
answers back to it, meet at the socket headers, whose pins hold the centre
segment of the fabric's north edge (x = 190 to 270 um). The placer puts that
hub, registers and select trees, at the south end of the centre, next to the
slices' pins, so that all four slices' headers cross the middle in the lower
half of the core. The cut that FP-2 sized over the whole height is in fact
taken in about half of it.

3. Timing-driven global placement
=================================

The slice's global placement was run again with timing-driven net weights
and with the virtual repair's buffers never kept
(``-keep_resize_below_overflow 0``). It took 6 minutes against 3.6, and
placed at +17.5 ps at SS against +9.7 ps, with 32,240 cells against 32,359.
After the tree and global route it read +9.7 ps against +4.5 ps, with 35
overflows against 11 (M5 26), which the router clears. The weights pass at
40% overflow falls inside the routability iterations and does not run.

The fabric's global placement starts at 68% overflow, so its weights at 64%
came at iteration 19 from an unspread placement, and the virtual repair of
46,105 nets gave no progress line in 12 minutes. It was stopped, and the
fabric keeps the placement without weights (``place_timing_driven 0``, commit
b14b75e), which places at +5.2 ps.

Two timing-driven placements of the slice from the same grid database, at
three and at four threads, gave the same figures but databases that differ.
Two at four threads, from R49's grid database, gave the same database.
The second was started by the top's make, which rebuilds a partition's
views, while the slice's own make was routing: the place stage's script had
changed, so that make ran the slice's placement and tree stage again and
overwrote the databases from which the route in progress had started. The
route, repair and later stages of R45 are unaffected, but the stage digests
of the slice's tree and global route no longer match its routed database,
and the next make of the slice routes it again.

4. The top on the clock-tree views
==================================

R44 is the first top of the 470.88 um die, built on the partitions'
clock-tree views, with the three placements below. Each ran the committed
tree and global-route stages from its own placement.

=================================  ==========  ==========  =========  ========  ============
Placement                          Place (ps)  Setup (ps)  Hold (ps)  Overflow  Hold buffers
=================================  ==========  ==========  =========  ========  ============
Timing-driven (committed)          +95.7       +0.7        +12.2      757       8.14%
Without timing-driven weights      +65.1       -35.7       +14.8      546       5.92%
North row held during placement    +100.4      -104.1      +11.2      558       10.70%
=================================  ==========  ==========  =========  ========  ============

The setup, hold and overflow figures are at global route. Of the committed
run's 694 congestion entries, 406 lie in the north row's centre, x = 220 to
240 um. The nets there join a north port's buffer to the fabric's pin below
it: the buffer sits 7 to 10 um to the side, and the route jogs on M6 over the
fabric's edge, where the top has no horizontal track. 310 of the 2,999 port
buffers that feed the fabric lie more than 2 um from their pin. The north
row also holds 296 of the DMA ingress registers and 1,240 hold buffers, and
its cells fill 83 to 90% of the row at x = 160 to 200, 220 to 240 and 280 to
320 um. Holding the north row free during global placement kept the ingress
registers in the top strip but cost 105 ps of setup and took hold buffers to
10.7% of cell area, so it was not kept. Two long nets from north port buffers
to the top strip cross the fabric on M7 under a supply strap (x = 46.7 and
89.5 um) and count 255 of the entries.

5. The slice's detailed route
=============================

R45's detailed route started from the timing-driven placement at 16:55 and
was stopped at 19:42, after 14 passes, with 218 violations left (28,191 after
the first pass, then 9,898, 9,249, 2,177, 986, 553, 421, 399, 349, 347, 256,
226, 224 and 218), so no repair, sign-off or final database came of it. The
last passes took about 12 minutes each at 1.2 cores in use, on a few hard
areas. The 218 were 71 shorts, 90 end-of-line keep-outs, 23 spacing, 17
end-of-line and 17 cut spacing misses, on M2 to M6. Its global route had
left 35 overflows, 288 of the congestion report's 294 units at the slice's
north-west corner (x = 0 to 20 um, y = 110 to 134 um), between the first
west register file (``u_bank0``, top edge at 125.25 um) and the north edge,
where R41's route, with 11 overflows there, had ended at none after 17
passes. The north column pins at x = 5 to 9 um lie over that macro, so
their wires turn east in the 8.64 um between the macro and the edge.

6. The fabric's hub held free
=============================

R46 placed the fabric from R42's grid database with the south centre
(x = 200 to 260 um, y = 0 to 30 um) held free during global placement only,
and ran the committed tree and global-route stages on it. The hub formed
north of that area, and the global route overflowed by 112 against 1,147::

  M2              806257        455804           56.53%             2 /  0 / 36
  M3             1145542        594303           51.88%             0 /  1 /  1
  M4              890075        473944           53.25%             1 /  0 / 59
  M5              845653        180713           21.37%             0 /  1 /  4
  M6              544119        229281           42.14%             1 /  0 / 12
  Total          4231646       1934045           45.70%             4 /  2 / 112

Setup read +6.8 ps at placement and +3.0 ps at SS after global route, hold
+6.2 ps at FF, with 74,452 cells at 42.2% and 4.43% of cell area in hold
buffers. The global route took 20 minutes against 48. Of the 453 overflow
units left, 351 lie between x = 260 and 280 um, most of them near the north
edge (y = 60 to 70 um), east of the area that was held free. The area is a
setting of the fabric since commit 141dd9d (``place_keep_outs``).

R47 built the fabric from synthesis at that commit. It placed at +6.8 ps,
read +9.4 ps at SS and +12.1 ps of hold at FF after global route, and
overflowed by 98 (M4 46, M2 31, M6 12), with 74,539 cells at 42.3%, 4.6%
SLVT and 4.49% of cell area in hold buffers. As in R46, 337 of the 465
overflow units lie between x = 260 and 280 um and 198 above y = 60 um, next
to the east end of the socket header pins.

7. Room above the slice's first macros
======================================

R48 placed the first macro of each slice stack 12.96 um below the north
edge, 4.32 um lower than before, with the rest of the flow as committed. Its
global route overflowed by 7 against 35 (53 congestion units against 294,
none of them more than 15 in one 10 um square), and read +10.1 ps at SS and
+13.9 ps of hold at FF, with 34,726 cells at 49.8%, 6.8% SLVT and 2.26% of
cell area in hold buffers. Placement read +8.7 ps against +17.5 ps. The room
is the slice's setting since commit 271124a. R49 built the slice at that
commit and repeated R48's figures at every stage up to global route (+10.1
ps, 7 overflows, 34,726 cells); its detailed route was still running when
this record was written.

8. The top's north row
======================

R50 built the top again on the clock-tree views of R47's fabric and R49's
slice. It read +90.7 ps at placement and +0.6 ps at SS, +14.4 ps of hold at
FF and 966 overflows after global route (M6 404, M2 234, M3 131, M4 127),
with 20,065 cells and 7.47% of cell area in hold buffers. 1,712 of its 1,734
overflow units lie in the north row between x = 220 and 240 um, where the
DMA header, reset and completion ports stand on M7 four tracks apart beside
the clock. Each of those nets drops from its M7 port to a buffer in the north
row, among the socket header pins on M5, and climbs back to M7 to cross the
fabric to the top strip. The M7 ports are 643 besides the clock (DMA data,
byte enables, header and completion, and the reset).

R51 placed those ports' buffers in the top strip's northmost row, at their
port's x, before repair and legalization. In the trial the global route
overflowed by 274 against 966 (M3 128, M2 65, M6 51), and read +3.8 ps at SS
and +15.0 ps of hold at FF, with 20,216 cells and 7.74% of cell area in hold
buffers. Of the 475 overflow units left, 291 lie in three columns over the
fabric (x = 80, 180 and 320 um, 97 each) and 80 in the north row at x = 220
to 240 um. The top built from synthesis at commit c456501, which places
those buffers so, repeated every figure of the trial. Its make also placed
the fabric again, since the place stage's script had changed: the new
placement read the same figures as R47's but differed from it byte for
byte, so the fabric's tree stage ran again and the top's fabric view comes
from that tree, not from R47's.

9. Open after these runs
========================

* The fabric's global route still overflows by 98, most of it east of
  the area held free and near the socket header pins (R46, R47). Its
  detailed route, which took more than 3.5 hours in R37, has not been run on
  the 470.88 um die.
* The top's global route still overflows, in three columns over the fabric
  and at the north row's centre (R51). The socket inputs into the fabric
  take a hold buffer each in the north row, and the hold that the fabric's
  view asks of them has not been looked into.
* The top has been built only on the partitions' clock-tree views.
* No level has a repaired or signed-off database on the 470.88 um die.
* Timing-driven placement repeats at a fixed thread count only, and the
  top's make rebuilds a partition whose stage inputs changed, even while
  that partition's own make is running.
