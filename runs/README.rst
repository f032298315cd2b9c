=====================
Illite-IOC Run Table
=====================

1. Runs
=======

Each run that decided something is listed below, failed ones too. Figures are
at SS with 5% derates and 35 ps of setup uncertainty, and hold at FF. Area is
the standard-cell area without taps or macros. Overflow and DRC are blank
until a run reaches global and detailed routing.

Every timing figure of the slice, and of the top and flat timing through the
slice, is an estimate: the register files have a typical-only Liberty view,
read at every corner with a 10% derate in the slice's SDC, which the kit's
own corner spread of about +47% at SS and -28% at FF does not support. The
targets script reports the register-file paths again with that spread
(``regfile_setup_ss``, ``regfile_hold_ff``).

===  =======  ==========  ==========  ========  ========  =========  ========  =======  ========
Run  Commit   Level       Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area um2
===  =======  ==========  ==========  ========  ========  =========  ========  =======  ========
R01  30c1549  ioc_slice   place       -252.5    n/a       n/a
R02  e697e58  ioc_fabric  place       -10.6     -120.5    16.0
R03  803b544  illite_ioc  bench       n/a       n/a       n/a
R04  9a2fca7  illite_ioc  floorplan   n/a       n/a       n/a
R05  9a2fca7  ioc_slice   place       +6.4      0.0       14.7                          5,665
R06  9a2fca7  ioc_fabric  place       -4.3      -16.2     16.3                          10,725
R07  f13b379  ioc_slice   cts         -155.7    -9,785    10.2                          6,303
R08  f13b379  ioc_fabric  cts         -12.5     -54.2     8.6                           12,517
R09  d39838d  illite_ioc  place       +69.9     0.0       n/a                           2,098
R10  d39838d  illite_ioc  cts         -171.5    -47,587   14.5                          2,697
R11  d39838d  ioc_fabric  grt         -59.6     -297.6    -60.3      0                  12,592
R12  d39838d  ioc_slice   grt         -234.8    -48,141   -31.2      33,049             6,303
R13  d39838d  illite_ioc  grt         -210.9    -58,238   -9.5       137,849            2,697
R14  b987005  ioc_slice   route       n/a       n/a       n/a                  73,272
R15  b987005  ioc_fabric  route       n/a       n/a       n/a                  43,258
R16  b987005  illite_ioc  grt, route  -209.1    -58,057   -77.3      134,991   258,158  2,697
R17  trial    ioc_slice   cts         -31.5     -70.2     10.2
R18  a7cc50a  ioc_slice   final       -337.2    -94,134   -31.5                162,871  6,303
R19  a7cc50a  illite_ioc  route       n/a       n/a       n/a                  271,056  2,697
R20  c3c304f  ioc_slice   sign-off    -337.2    n/a       -31.5                         6,303
R21  d69d7f4  ioc_slice   sign-off    -336.8    -85,680   -31.5      33,049    162,926  6,303
R22  d69d7f4  ioc_fabric  sign-off    -32.1     -779      +2.6       9         40,033   12,586
R23  d69d7f4  illite_ioc  sign-off    -184.6    -702      -40.7      135,044   281,734  2,697
R24  d69d7f4  illite_ioc  flat        -354.8    -304,491  -59.8
R25  trial    ioc_slice   grt         +6.5      0.0       +15.0      74
R26  f17f0e0  ioc_slice   grt         -23.5     -295.5    +15.0      0
R27  08cc701  ioc_slice   grt         +8.6      0.0       +13.7      0
R28  f17f0e0  ioc_fabric  cts         -60.3     -1,029    +10.4
R29  08cc701  ioc_fabric  grt         -3.7      -10.3     +4.3       666
R30  08cc701  illite_ioc  grt         -146.2    -43,722   +11.5      222
R31  3a95325  illite_ioc  cts         -29.4     -48.3     +7.9
R32  5eb16f4  ioc_slice   route       -24.0     -235.9    +11.8      0         0
R33  3a95325  illite_ioc  grt         -37.1     -68.2     +12.0      250
R34  b8437f3  ioc_slice   sign-off    -24.0     -235.9    +11.8      0         0        6,054
R35  b8437f3  ioc_slice   sign-off    -24.0     -235.9    +11.8
R36  00fc29d  all         B0 trial    n/a       n/a       +10.0
R37  486e5da  ioc_fabric  route       n/a       n/a       n/a                  10,969
R38  trial    ioc_slice   repair      +13.9     n/a       n/a
R39  trial    ioc_slice   pdn         n/a       n/a       n/a
R40  89e14b7  ioc_slice   grt         +4.5      0.0       +11.9      11
R41  c0939e8  ioc_slice   route       n/a       n/a       n/a        11        0
R41  c0939e8  ioc_fabric  grt         +3.3      0.0       -9.7       649
R42  b14b75e  ioc_fabric  grt         +3.4      0.0       +10.8      1,147
R43  29f57db  ioc_slice   grt         +9.7      0.0       +13.2      35
R44  b14b75e  illite_ioc  grt         +0.7      0.0       +12.2      757
R45  29f57db  ioc_slice   route       n/a       n/a       n/a        35        218
R46  trial    ioc_fabric  grt         +3.0      0.0       +6.2       112
R47  141dd9d  ioc_fabric  grt         +9.4      0.0       +12.1      98
R48  trial    ioc_slice   grt         +10.1     0.0       +13.9      7
R49  271124a  ioc_slice   grt         +10.1     0.0       +13.9      7
R50  271124a  illite_ioc  grt         +0.6      0.0       +14.4      966
R51  trial    illite_ioc  grt         +3.8      0.0       +15.0      274
R51  c456501  illite_ioc  grt         +3.8      0.0       +15.0      274
R52  c456501  ioc_fabric  grt         +10.5     0.0       +8.8       96
R53  trial    illite_ioc  grt         -50.2     -143.8    +12.5      306
R53  71e6bf4  illite_ioc  grt         -50.2     -143.8    +12.5      306
R54  271124a  ioc_slice   route       -40.6     -1187.7   +13.2      7         0
R54  271124a  ioc_slice   repair      n/a       n/a       n/a                  2,969
R55  271124a  ioc_slice   sign-off    -124.3    -7562.0   -28.3      7         2,969
R56  trial    illite_ioc  grt         +10.1     0.0       +11.4      336
R56  c2d011e  illite_ioc  grt         +10.1     0.0       +11.4      336
R57  5f2595d  ioc_slice   repair      n/a       n/a       n/a                  0
R57  5f2595d  ioc_slice   final       -151.4    -12582.6  +15.1                0
R58  5f2595d  ioc_slice   sign-off    -151.4    -12560    +14.4      7         0
R59  10b621b  ioc_slice   grt         +10.1     0.0       +14.7      14
R59  10b621b  ioc_slice   route       -34.9     -325.7    +14.8      14        0
R59  c491b2e  ioc_slice   repair      n/a       n/a       n/a                  0
R60  c491b2e  ioc_slice   sign-off    +0.09     0.0       +14.3      14        0
R61  c456501  ioc_fabric  route       n/a       n/a       n/a        96        3,532
R62  1233976  ioc_slice   final       +0.3      0.0       +14.4      14        0
R63  63ff2e9  ioc_fabric  grt         +10.5     0.0       +12.6      290
R64  b2fac47  ioc_slice   route       n/a       n/a       n/a                  0
R65  trial    ioc_fabric  place       +5.7      n/a       n/a
R66  trial    ioc_fabric  grt         +10.2     0.0       n/a        346
R67  trial    ioc_fabric  pdn         n/a       n/a       n/a
R68  trial    ioc_fabric  place       n/a       n/a       n/a
R69  92a02c0  ioc_fabric  grt         -5.7      -38.3     +12.6      94
R70  92a02c0  ioc_fabric  route       n/a       n/a       n/a        94        64,574
R72  f358432  ioc_fabric  grt         +1.4      0.0       +12.7      101
R73  73c18a4  ioc_slice   grt         +10.1     0.0       +13.2      16
R73  73c18a4  ioc_slice   route       n/a       n/a       n/a        16        0
R74  73c18a4  ioc_fabric  grt         +3.0      0.0       +6.2       112
R75  ccc4282  illite_ioc  grt         -30.2     -205.0    +14.8      2,949
R76  5374255  illite_ioc  grt         -4.8      -13.2     +14.6      2,508
R77  8479141  illite_ioc  grt         +13.0     0.0       +14.9      2,685
R78  d39add7  illite_ioc  grt         +17.0     0.0       +13.6      2,807
R79  73c18a4  ioc_slice   final       +8.5      0.0       +14.3      16        0        6,047
R79  73c18a4  ioc_slice   sign-off    +10.4     0.0       +10.0      16        0        6,047
R80  527782e  ioc_slice   grt         +11.4     0.0       +14.3      12                 6,048
R80  527782e  ioc_slice   route       -29.2     -263.8    +14.5      12        1        6,048
R81  8022daf  ioc_fabric  grt         +7.0      0.0       +5.8       67                 13,852
R81  8022daf  ioc_fabric  route       n/a       n/a       n/a        67        22,307
R82  1656ec8  ioc_slice   repair      +1.5      0.0       +14.6                0
R83  1656ec8  ioc_fabric  route       n/a       n/a       n/a        67        60,416
R84  59e8393  ioc_slice   repair      -105.0    -215.0    +7.3                 0
R84  59e8393  ioc_slice   final       -91.4     -175.0    +7.3                 0
R85  59e8393  illite_ioc  grt         +7.1      0.0       -3.3       3,111
R86  trial    illite_ioc  place       n/a       n/a       n/a
R87  b9583f0  ioc_slice   final       +1.5      0.0       +13.6                0        6,050
R87  b9583f0  ioc_slice   sign-off    +1.5      0.0       +12.8                0        6,050
R88  5e4f3b5  ioc_slice   final       +1.4      0.0       +13.5                0        6,051
R88  5e4f3b5  ioc_slice   sign-off    +1.4      0.0       +13.4                0        6,051
R89  trial    ioc_slice   final       +1.4      0.0       +13.6                1,086
R90  01f28cb  ioc_fabric  grt         +3.4      0.0       +0.9       63                 13,862
R91  trial    ioc_slice   grt         +10.4     0.0       +13.1      0                  6,044
R92  01f28cb  ioc_slice   grt         +11.8     0.0       +13.5      0                  6,168
R92  01f28cb  ioc_slice   route       n/a       n/a       n/a        0         123      6,168
R93  7708263  ioc_fabric  grt         -6.3      -23.7     +1.8       16                 13,824
R94  c053784  ioc_fabric  grt         -13.0     -115.0    +3.4       28                 13,822
R95  5f0436b  illite_ioc  grt         +10.3     0.0       +14.9      2,681              6,209
R96  5f0436b  ioc_slice   grt         +11.2     0.0       +11.3      15                 6,174
===  =======  ==========  ==========  ========  ========  =========  ========  =======  ========

R03 measured the sustained rate: 100.0 lines per 100 cycles (95.0 at commit
94578b9). R04 stopped in detailed placement with DPL-0033, and a trial global
route of the top was over capacity.

R09 and R10 exclude hold at placement, which the top repairs after its tree.
The top's figures at R10 and R13 include the paths from ``scan_en`` that only
the flow's own SDC times (-171.5 ps); the worst other path is -104.8 ps at
R10. R11 ran with twenty congestion passes against three for R12 and R13,
which makes no difference without overflow.

R14 ran two detailed passes (162,871 violations after the first) and stopped
in fill, so it left no database; R15 and R16 are first passes, stopped in
their second. R16's hold figure is at global route, where the top does not
repair. R17 is a trial outside the committed flow, with the slice's port
budgets split 600 ps outside on inputs and 900 ps on outputs. R18 and R19
are one detailed pass each; R18's timing is the flow's own extraction at the
final stage, before any sign-off run. The record is *R14 to R19 First full
pass: detailed routes*.

R20 to R23 are full ``signoff run`` results: setup at SS, hold at the worst
corner, and TNS as the command's total over the endpoints that miss. R23's
full run was stopped by the kernel for memory in its LVS and DRC checks, once
every other check had ended, and its routing, IR, coverage, DRC and LVS
checks were then run alone (``--only``). R21 to
R23 rebuilt every level from a clean checkout, each with one detailed pass,
and their overflow and DRC columns are the global route's overflow and the
router's count after its pass. R24 is the project's flat timing of the three
final databases (setup at SS, hold at FF). The record is *R20 to R24 Every
level at GDS and through sign-off*.

R25 to R33 are floorplan revision 2, judged at placement and global route
before any detailed route. R32's figures are the slice's extracted timing
after its detailed route, before the repair stage, and its DRC column the
router's count at the end. The fabric's route of the same run was stopped
after its first pass (67,574 violations). R30 and R33 ran on the partitions'
clock-tree views, and R30's setup figure is the
flow-only ``scan_en`` path into the ``ring_clk`` registers; the worst path that
sign-off also times is -135.3 ps there. R25 is a trial of the working tree
ahead of commit f17f0e0.

R34 is the full sign-off run of the slice's final database of revision 2,
which ended SIGNOFF FAIL only on its record check and on three pending rows
that no longer failed (routing, LVS and DRC pass); R35 is the same run with
those rows removed and ``--record``. R36 ran the B0 ECO scripts on copies of
revision 1's A0 databases; its hold figure is the worst at FF before routing.

R37 is the fabric's detailed route alone at fourteen threads, ended with the
machine in its fifth pass (its DRC column is the count after the fourth). R38
is the repair stage on R32's routed database up to its detailed route, R39 the
flow's own static IR analysis of the slice's grid variants at the grid stage
(figures in the record), R40 the slice with its new grid through global route,
and R41 the rebuild of both partitions on a new machine from commit c0939e8
(the slice through detailed route, the fabric through global route).

R42 to R51 are the die of 470.88 x 235.44 um. R42 is the fabric's first
global route on it, and R43 the slice's timing-driven placement through
global route (+17.5 ps at placement against +9.7 ps without, at commit
eeac705). R44 is the top on the partitions' clock-tree views, with two more
placements as trials (figures in the record). R45 is R43's detailed route,
stopped after 14 passes. R46 and R48 are trials from the committed grid
databases: the fabric with its south centre kept free during global
placement, and the slice with 12.96 um above its first macros. R47 is the
fabric at commit 141dd9d, which keeps that area free. R49 is the slice at
commit 271124a, whose detailed route was still running when the table was
written. R50 and R51 are the top on the clock-tree views of R47 and R49, R51
with its M7 ports' buffers in the top strip.

R52 is the fabric's global route again after the top's make had placed it
again in R51. R53 is the top on the clock-tree views with its M7 ports'
buffers placed before global placement, a trial from R51's grid database and
the same at commit 71e6bf4; its overflow column is the log's first route, and
the report that the router leaves after its incremental routes holds 24
overflow units against R51's 475.
R54 is the slice's detailed route from R49's global route, its timing the
flow's extraction of the routed database, and its repair stage, whose route
ended its 40 passes at 2,969 violations. R55 is the full sign-off run of the
final database written after that repair, its DRC column the router's count.
R56 is the top on the clock-tree views with three delay buffers taken off
each path from ``clk`` to its own registers, a trial from R53's placement and
the same from synthesis at commit c2d011e. R57 is the slice's repair stage on
R54's route with each route attempt in a session of its own, clean in its
second attempt, and its final extraction; R58 is the sign-off run of that
final database, its DRC column the router's count. R59 is the slice on M6
straps of 0.576 um (commit 10b621b) from its grid stage, in a second working
tree whose flow files equal those of the main tree, through global route,
detailed route (its timing the flow's extraction) and the repair of commits
8114546 and c491b2e, clean in the third of its route attempts. R60 is the
full sign-off run of that final database; it ended SIGNOFF FAIL on the
electrical check alone (237 pins over the slew limit at SS) and on its record
check, which compares setup with R35's recorded figure.
R61 is the fabric's detailed route from R52's global route, stopped in its
eighth pass for want of convergence; its DRC column is the router's count
after the seventh. R62 is the slice's repair stage with slew sizing on R59's
route, then fill and final, its figures the final stage's own extraction
(12 pins over the slew limit at SS, 237 in R60). R63 is the fabric from synthesis at a target density of
0.50 through global route, whose overflow rose to 290. The record of R61 to
R63 is *R61 to R63 The fabric's detailed route and congestion, slew repair
by sizing*.

R64 is the slice rebuilt from synthesis on a new machine at commit b2fac47;
its detailed route ended with no violation after seventeen passes, as R59's
did. R65 and R66 are the fabric
with narrow keep-outs over its densest columns during global placement; R65
was stopped in its clock-tree stage, R66 overflowed by 346. R67 measured the
fabric's supply grid (the M4 and M6 tracks its shapes close, and the flow's
own static drop of six grids on R65's placement); R68, M3 straps every
1.8 um, stopped in detailed placement (DPL-0036). R69 is the fabric on the
grid of commit 92a02c0 through global route; its overflow is the stage's first
route's, and its congestion report after the repairs lists 516 places against
R52's 354. The record of R64 to R69 is *R64 to R69 The fabric's supply
grid and M4, local density caps, a rebuild*.

R70 is the fabric's detailed route from R69's global route on the M3 grid,
stopped in its second pass; its DRC column is the router's count after the
first pass (R61: 55,689). R71 is the slice's repair stage on R64's route with
the last slew round by flavour swaps (commit c31eccd). R72 is the fabric
built again on R52's grid (commit f358432) through global route. The record
of R70 to R72 is *R70 to R72 The fabric's route on M3 straps, the slice's
last slew round*.

R73 is the slice rebuilt from synthesis on a new machine whose build folder
was empty, on the inputs of commit 73c18a4, which the ring and ingress
repairs leave unchanged; R74 is the fabric likewise through global route.
R75 is the top with the repaired ring and the first form of the ingress pool
(commit ccc4282) through global route on R73's and R74's clock-tree views,
and R76 the same with the registered select and port control (commit
5374255). The
record of R73 to R76 is *R73 to R76 The ring's and the ingress's repairs, a
rebuild on a new machine*.

R77 is the top with each pool entry's clock gate opened without
``dma_valid`` (commit 8479141) and a trial target density of 0.55, through
global route on the clock-tree views; R78 the same on the strip's new supply
grid (commit d39add7). R79 is the slice's repair stage on R73's route, its
final stage and hand-off views, and its sign-off run, SIGNOFF OPEN with
electrical open on one net; its DRC column is sign-off's. The record is
*R77 to R79 The top strip's supply grid, the slice's repair and sign-off*.

R80 is the slice rebuilt from synthesis on a new machine whose build folder
was empty, with the flow mends of commit 527782e: its global route is read
with the register files scaled by the kit's corner spread, its route row is
the route's extraction as the repair stage reads it, with the same scaling,
and its DRC column the router's count after its 40 passes. Its repair stage
(commit b3b0de1) was still routing at the stop. R81 is the fabric on the
supply grid with the crossing band of M3 straps (commit 8022daf), rebuilt
from synthesis, through global route and into detailed route; its first
form, M3 straps over the whole fabric, was stopped in global route for its
static drop. Its DRC column is the router's count after its last finished
pass. The record is *R80 and R81 A rebuild with the slice's closure mends,
the fabric's band*.

R82 is the slice's repair stage on R80's route, run again from its start:
its row is the first round's routed database on its own extraction, with
the register files scaled by the kit's spread, and its DRC column that
round's route. Its second round was routing at the stop. R83 is the
fabric's detailed route on R81's global route, stopped after its first pass
to try taking the route up from the router's snapshot, which does not
serve. The record is *R82 and R83 The slice's two repair rounds, a fabric
route taken up*.

R84 is the slice's second repair round on R82's first, then its final
stage; its route lengthened nets it had not meant to change. R85 is the top
at global route on the clock-tree views of R80 and R81, and R86 the same
with a placement fence for the ingress order logic, which the placement
stage's check could not read. R87 is the first round's database taken to a
final database and signed off in a copy of the tree, by the flow's scripts
run by hand. R88 is the ECO stage that buffers what the repair leaves over
its slew targets, R89 a trial of that stage with its route cut short. The
record is *R84 to R89 The slice's second repair
round, its ECO stage, the top strip*.

R90 is the fabric rebuilt on R81's inputs, R91 the slice with the
completion-order mend alone, in a copy of the tree, and R92 the slice with
both slice mends, through its detailed route. R93 and R94 are the fabric
with its input port chains kept between port and loads, with and without
x = 268 to 276 um kept free in global placement, and R95 the top on the
clock-tree views of R90 and R92 with the ingress order flops held over
slice 0; R93 to R95 ran in copies of the tree on the commits named. R96 is
the slice laid out again on the placement scripts of R93 to R95, whose
detailed route was running at the stop. The record is *R90 to R95 The completion and commit order mends, the fabric's
and top's cuts*.

R01 and R02 ran on the RTL of their commit with the flow scripts then in the
working tree. R05 and R06 ran on inputs (RTL, scripts, settings and
constraints) equal to those of commit 9a2fca7. The records are:

* R01: *R01 Slice placement missed by the reset input path*
* R02: *R02 Fabric size and crossbar timing*
* R03: *R03 Sustained rate and the entry count*
* R04, R05, R06: *R04 First placement of every level*
* R07, R08: *R07, R08 Clock trees of the partitions*
* R09 to R13: *R09 to R13 Top placement and global routes*
* R14 to R19: *R14 to R19 First full pass: detailed routes*
* R20 to R24: *R20 to R24 Every level at GDS and through sign-off*
* R25 to R33: *R25 to R33 Floorplan revision 2 at global and detailed route*
* R34, R35: *R25 to R33 Floorplan revision 2 at global and detailed route*, section 6
* R36: *B0 ECO trials on the revision 1 A0 databases*
* R37 to R41: *R37 to R41 Repair after routing and the slice's supply grid*
* R42 to R51: *R42 to R51 The 470.88 um die, timing-driven placement and the hub*
* R52 to R55: *R52 to R55 The top's strip ports and the slice's route, repair and sign-off*
* R56 to R60: *R56 to R60 The top's register latency, the repair's route sessions, the M6 grid*
* R61 to R63: *R61 to R63 The fabric's detailed route and congestion, slew repair by sizing*
* R64 to R69: *R64 to R69 The fabric's supply grid and M4, local density caps, a rebuild*
* R70 to R72: *R70 to R72 The fabric's route on M3 straps, the slice's last slew round*
* R73 to R76: *R73 to R76 The ring's and the ingress's repairs, a rebuild on a new machine*
* R77 to R79: *R77 to R79 The top strip's supply grid, the slice's repair and sign-off*
* R80, R81: *R80 and R81 A rebuild with the slice's closure mends, the fabric's band*
* R82, R83: *R82 and R83 The slice's two repair rounds, a fabric route taken up*
* R84 to R89: *R84 to R89 The slice's second repair round, its ECO stage, the top strip*
* R90 to R95: *R90 to R95 The completion and commit order mends, the fabric's and top's cuts*

2. Own checks
=============

On R88's final database of the slice the targets script passes every
target: utilization 49.92%, SLVT 7.53%, hold buffers 2.37% of cell area,
every register file clocked ahead of its launching flops by 11.3 ps at SS
and 5.6 ps at FF at the least, and with the register files scaled by the
kit's spread the worst path into them has 2.4 ps at SS and hold 29.3 ps at
FF. Scan shift flushed all eight chains (67 s).

On R87's final database of the slice (the first repair round's, built in a
copy of the tree) the targets script passes every target: utilization
49.91%, SLVT 7.53%, hold buffers 2.37% of cell area, every register file
clocked ahead of its launching flops by 11.2 ps at SS and 5.5 ps at FF at the
least, and with the register files scaled by the kit's spread the worst
path into them has 2.9 ps at SS and hold 29.4 ps at FF. Scan shift did not
run on it.

On R82's first repair round (``repair_round1.odb`` and its extraction, not a
final database, so the script fails for want of a final SDC beside it) the
targets script's register-file targets pass: every register file is clocked
ahead of its launching flops, by 11.2 ps at SS and 5.5 ps at FF at the least
(``u_mask.u_macro`` by 26.0 and 14.7 ps), and with the register files scaled
by the kit's spread the worst path into them has 2.9 ps at SS and hold 29.4 ps
at FF. Utilization 49.91%, SLVT 7.53% and hold buffers 2.37% pass.

On R79's final database of the slice the targets script fails two targets:
utilization 49.89%, SLVT 7.49% and hold buffers 2.31% of cell area pass,
but ``u_mask.u_macro`` is clocked after the mean of its launching flops by
2.5 ps at SS and 4.4 ps at FF, and with the register files derated by the
kit's corner spread the worst path into them misses setup by 13.2 ps at SS
(hold +31.3 ps at FF). The registers' clock arrives at 285.7 ps mean at SS
(skew 75.4 ps) and 175.9 ps at FF (53.7 ps). Scan shift flushed all eight
chains in 988 cycles (63 s).

On the slice on M6 straps of 0.576 um, R59's final database (signed off in
R60), the targets script passed every target: utilization 49.93%, SLVT
7.27%, hold buffers 2.38% of cell area, and every register file clocked ahead
of its launching flops (by 3.8 ps at SS and 1.8 ps at FF at the least). The
registers' clock arrives at 285.5 ps mean at SS (skew 74.6 ps) and 175.9 ps
at FF (53.3 ps). Scan shift flushed all eight chains in 988 cycles.

On the new die's slice, R57's final database (before the repair of commit
8114546), the targets script passed every target: utilization 49.97%, SLVT
7.12%, hold buffers 2.26% of cell area, and every register file clocked ahead
of its launching flops (by 18.5 ps at SS and 10.1 ps at FF at the least).
The registers' clock arrives at 282.7 ps mean at SS (skew 52.0 ps) and
173.9 ps at FF (40.2 ps). Scan shift flushed all eight chains in 988 cycles
(59 s).

On revision 2's slice (R34) the targets script passed every target:
utilization 49.94% against 52%, SLVT 6.93%, hold buffers 2.32% of cell area,
and every register file clocked ahead of its launching flops (by 14.2 ps at
SS and 8.1 ps at FF). Scan shift flushed all eight chains of its final
database in 75 s. The four-state reset simulation of the RTL ran again after
the retry count was removed. The other checks below are revision 1's.

The project's own checks of R24 ran on the three final databases of R21 to
R23 and the sign-off outputs of those runs. Their results:

======================================  ===========================================================  ======
Check                                   Result                                                       Target
======================================  ===========================================================  ======
``scripts/targets/run.sh ioc_slice``    utilization 56.55%, SLVT 9.75%, hold buffers 2.44%,          FAIL
                                        u_bank1 clocked 2.7 ps after its flops at SS, u_bank3
                                        5.0 ps after at FF
``scripts/targets/run.sh ioc_fabric``   utilization 58.88%, SLVT 2.13%, hold buffers 4.58%           FAIL
``scripts/targets/run.sh illite_ioc``   channels 3.456 um, SLVT 3.35% (chip 7.10%), hold buffers     PASS
                                        5.72% (chip 3.32%)
``scripts/targets/ir_shares.sh``        VDD 3.37% at slice 2, VSS 5.57% at slice 3 (slice and top     FAIL
                                        added at the partition's terminal), against 3%
``scripts/flat_timing/run.sh ss``       setup -354.8 ps (3,064 endpoints), hold -58.2 ps (195),      FAIL
                                        2,992 drivers with partial parasitics
``scripts/flat_timing/run.sh ff``       setup +162.0 ps, hold -59.8 ps (562), the same 2,992         FAIL
``scripts/scan_shift/run.sh LEVEL``     every chain flushed at every level (slice 8 chains, 76 s;    PASS
                                        fabric 8, 583 s; top 5, 249 s)
``scripts/xreset/run.sh rtl``           no control output unknown after reset                        PASS
``scripts/xreset/run.sh netlist``       the same on each level's synthesized netlist (R21 to R23's    PASS
                                        synthesis); the final netlists were not simulated
======================================  ===========================================================  ======

Insertion delay and skew at the register clock pins, as the targets script
reads them from each level's own final database and SPEF, are:

==========  =========  ==================  ==================
Level       Clock      SS mean / skew      FF mean / skew
==========  =========  ==================  ==================
ioc_slice   clk        361.8 / 96.4 ps     244.8 / 91.0 ps
ioc_fabric  clk        357.0 / 72.7 ps     225.9 / 59.8 ps
illite_ioc  clk        652.6 / 117.0 ps    408.4 / 79.6 ps
illite_ioc  ring_clk   125.7 / 11.0 ps     76.5 / 11.6 ps
==========  =========  ==================  ==================

Flat timing links the three final netlists into one design and reads each
level's SPEF in place. Its clock arrivals at the slices' registers are 604.7
to 662.9 ps (means) at SS, at the fabric's 584.5 ps and at the top's 652.6 ps,
so the levels differ by 78.4 ps between means and 176.9 ps between extremes
(FF: 71.6 and 163.7 ps). Every setup miss at SS lies inside a slice (the
worst from ``u_complete.free_entry[2]`` to a copy of the lookup gate's
enable). The worst path across a partition boundary is -2.8 ps, from
``skt2_fwd_valid`` to a copy of the fabric's port 2 arrival gate. The hold
misses across boundaries are scan inputs into the slices (``scan_in[23]`` to
slice 2, -59.8 ps at FF) and the top's line bus into slice 1 (-37.0 ps). A
run takes about five minutes and 4.6 GB a corner.

Each check was also run with ``--expect-fail`` (``expect-fail`` for scan
shift and the reset simulation) on its bad cases under ``tests/cases/``, and
each case failed its own check (``EXPECTED FAILURES PASS``, ``SCAN EXPECTED
FAILURES SEEN``, ``XRESET EXPECTED FAILURES SEEN``). Since the final
databases already miss setup, hold and parasitics, the flat timing cases are
judged by their counts too: a 300 ps clock raised the setup misses from 3,064
to 47,290, a 400 ps hold uncertainty raised the hold misses at FF from 562 to
108,478, the slice's SPEF read for the fabric left 28,265 loaded drivers
without parasitics (none before), and a missing SPEF stopped at the input
check. The seven target cases each failed their own target, among them
channels held to 1 um (3.456 um measured) and an IR share over 3% (3.120%).
The utilization and register-file clock cases run on the slice, which misses
both targets already, so they show that the case's limit is read, not that a
level within its target passes.

3. Pictures
===========

The layout pictures are drawn by the project's picture script from the
slice's final database of R88 (``layout_ioc_slice.png``), the fabric's
global route with its input port chains kept between port and loads and
x = 268 to 276 um kept free in global placement (R93,
``layout_ioc_fabric.png``), the top's global route on the partitions'
clock-tree views with the ingress order flops held over slice 0 (R95,
``layout_illite_ioc.png``) and the top's floorplan of the 470.88 um die (R44,
``layout_illite_ioc_floorplan.png``): macros and hardened partitions grey, flip-flops orange, logic blue, buffers green,
clock gates red, filler light grey.

4. Known weaknesses
===================

The following are known and not yet closed.

* The fabric's detailed route is slow: its first pass took 85 minutes at
  five threads and 30 GB and left 67,574 violations (R32), on a core 1.3 um
  shorter than its crossbar cut asks for (FP-2). It shares the 47 GB machine
  with no other route. On the 470.88 um die, with its south centre kept free
  during global placement, its global route overflows by 96 (R52), and its
  detailed route (R61, 39 GB at fourteen threads) fell by only 7 to 17% a
  pass from its fourth pass and was stopped at 3,532 violations after
  seven. Its placement packed the logic into the middle third at up to 65%,
  but spreading it at a target density of 0.50 raised the global route's
  overflow to 290 in the same places (R63): the crossing of the middle,
  east of the south centre kept free, binds. Narrow keep-outs over the
  densest columns did no better (346, R66).
* The fabric's supply grid on M5 straps closes 32.9% of M4 tracks to every
  horizontal wire by the M4 pads of its stacked vias, while the global
  router counts 0.5% for them, so its overflow understates what the detailed
  router meets. A grid on M3 straps (commit 92a02c0) closed 6.9%, but its
  detailed route did worse than R61's (64,574 violations after the first
  pass against 55,689, most on M2, and 2.6 times slower; R70), and the grid
  is back to R52's (commit f358432). That route wrote no markers, so where
  its violations lay was not read; its M3 straps lie over the cells' pins,
  whose access then escapes on M2, which fits its counts but is not shown.
  The fabric's congestion has had three attempts that do not pay (R63,
  R66, R69 and R70). A trial global route with M4 derated for the pads
  (0.50 in place of 0.25) overflows by 3,419, 2,043 of its 2,400 congested
  places at x = 240 to 280 um: the crossing does not fit on R52's grid
  once the pads are counted. The fourth attempt keeps R52's grid outside
  the crossing and joins the rails through M3 straps across x = 212 to
  308 um (commit 8022daf), which closes 13.1% of M4 there; its detailed
  route stood at 22,307 violations after two passes, against R61's 16,798,
  when it was stopped for time (R81): whether it converges is not known.
* The top's north row overflows at its centre, 757 at global route on the
  clock-tree views (R44), where the socket header pins stand two M5 tracks
  apart, each with a port buffer and most with a hold buffer.
* Timing-driven global placement gives different databases at three and at
  four threads, with the same figures (R43); at four threads it repeats. The top's make rebuilds a
  partition's views, and with them any of its stages whose inputs changed,
  even while that partition's own make is running (R45).
* The repair stage after detailed route keeps to threshold-voltage swaps,
  upsizing, pin swaps and hold buffers (commit 8114546), since buffers put in
  after the route detoured through the slice's densest area (R57, R58). Slew
  misses after the route (237 pins at SS in R60) are mended by sizing their
  drivers in the same stage (commit 9882401), which a trial on R59's route
  took to one net over 150 ps, split by a buffer; no routed database has
  been signed off with it yet. The global route's optimism of about 40 to
  50 ps against extraction (R54, R59) is left to the stages before the
  route, which do not meet it yet.
* An incremental detailed route on a routed database can stop with DRT-1231
  on pins that the repair did not touch, mostly scan-enable pins (R54, R57,
  R59). The repair stage frees the nets within 5 um of each such pin and
  routes again in a new session, three attempts at most. The pins where it
  stops differ from run to run on the same inputs and threads: R80's
  second attempt ran on, R82's stopped at
  ``u_tracker.cnflt_answered[0][22]/SE``, and its third ended clean, so a
  run can fail its last attempt where another passed.
* The fabric's detailed route cannot be taken up in a later session. The
  router's snapshot after a pass can be routed on, but its first three
  passes are then incremental: the first ran three to four times slower
  than a first pass from global route and stopped on pins without access
  point (DRT-1231), and the router's single-step mode cannot start at a
  later pass (R83). The fabric's route must run in one session.
* The top's tree trim takes a fixed count of three delay buffers, read from
  R53's figures on the partitions' clock-tree views (R56); it is to be judged
  again on their final views.
* The slice's register files see a static drop of up to 5.87% on VSS (east
  stack) and 3.28% on VDD (west stack) with ideal supplies at the landing
  points, against at most 0.96% at any standard cell (R34). Over each
  register file the macro grid took the place of the core's M5 straps and
  laid one strap of each net every 5.4 um (one over ``u_record``), where a
  strap every 2.7 um was planned.
* The top's tree clocked the fabric's pin about 136 ps ahead of the top's
  registers, so the socket valid inputs into the fabric missed by 37.1 ps at
  global route (R33), and by 50.2 ps in R53; with the tree trim of commit
  c2d011e they meet at global route (R56), on the clock-tree views only.
* The slice's mutant draw of R34 and R35 left one survivor of 30, the commit
  arbiter's mask bit described below. The directed case commit_round_robin
  (commit c2db733) now catches it: 30 of 30 and 20 of 20 with the same draw.
* The slice's own mutant draw catches 28 of 30 and 20 of 20 of its control
  draw, with the bench of commit d1cc7b7 (24 of 30 and 17 of 20 before it),
  as R21's sign-off run confirmed.
  One survivor holds entry 9's retry count in reset. That count reaches only
  bits 37:36 of the record write, which no read uses, and the RETRIES
  register counts retry events, so all twelve runs pass with the same cycle
  counts. The other clears bits of the commit arbiter's mask of requests
  above the last grant. It never blocks a grant, and only changes which of
  several waiting entries commits first, an order that the specification
  leaves free, so a test could kill it only by inventing an order rule.
* The fabric's mutant draw catches 28 of 30 and 20 of 20 of its control draw,
  with the bench of commit 79e5c89 (25 of 30 and 19 of 20 before it), as
  R22's sign-off run confirmed. One survivor clears bit 3 of port 0's count of closed ``wr`` packets not yet
  reported to their slice. The count reaches eight only when all eight
  packets that a port can hold have closed unreported. The youngest of them
  closes at least four cycles after it joined the port's queue, and the
  oldest at least fourteen cycles before it, because a packet takes two
  credits. For at least four cycles in which no packet can join, the port
  therefore has a closed packet waiting, and the round robin of done reports
  over the four ports grants it one, so the count drops.
  The other survivor makes port 1's ``fwd`` credit return leave reset owing
  one credit. Its six initial credits then start one cycle earlier, in the
  cycle after it sees the registered ``skt1_peer_up``, and their number,
  their consecutive cycles and the wait for the socket's level are unchanged.
  The specification fixes no cycle for the first initial credit, so no
  specified behaviour shows it.
* On revision 1 the top was placed on the partitions' clock-tree views, its
  socket ports overlapped the fabric's pins (2,992 nets without wire) and a
  stretch of a strip VSS rail was joined to no strap (317%, R23). Revision 2
  builds the top on the hand-off views and buffers every port in the north
  row; whether its rails are all joined is known only once its top is
  routed.
* The detailed router does not repeat across machines at a pinned thread
  count: the slice's first pass counted 162,926 here and 162,942 on another
  machine with the same inputs.

* One mutant of the latest draw survives the bench: a lost reset of the
  written-beat count of a slice 1 entry. The count is read only while the
  entry's tally is open, and the INV that opens the tally clears it in the
  same cycle, so no output can show it. The core_reset run resets the core
  between the two beats of every entry's FWDM and passes with and without
  the mutant. The mutant of the fabric's done-report arbiter is killed by the
  completion-order check of the wrhold run.
* The bench has one agent. The two-agent case rests on the message model
  alone.
* The flow's own SDC gives paths from ``scan_en`` eight core cycles, so that
  repair leaves the enable's fan-out alone while the shift paths behind the
  clock gates are timed. Sign-off never reads that branch: in ``func`` the
  enable is held at 0 and in ``shift`` the period is 10 ns.
* Icarus Verilog 13 cannot read a loop variable that indexes the outer
  dimension of a packed array before a further select, which three fabric
  files use. The four-state reset simulation therefore runs the fabric as
  Yosys elaborates it, which is more pessimistic about X than the RTL.
* The scan shift simulation of the fabric takes about 10 minutes in Icarus, so
  CI runs it on no level. It passes on every level's final database (R24).
* Global placement is not timing driven. Each timing-driven pass rebuffered
  every net (about 15 minutes a pass on the slice, 45 for the whole step,
  against 3 without), so high-fanout nets get timing-driven buffer trees ahead
  of repair instead.
* Three slice outputs (``snp_entry[5]``, ``wr_entry[5]``, ``isr_kind[0]``) are
  constant at 32 entries, and the top's SDC sets case analysis on them. This
  must change if ``ENTRIES`` goes above 32.
* The ring's answer queue of five entries is sized by a hand argument for a
  ring of two agents under the ring master's rule, checked by 3,504 random
  runs of a harness, not by a proof. Beyond the rule an agent can leave a
  request unanswered (a loss of a whole answer, never of a forwarded word).
* The top strip's first global route overflows by 2,681 on the clock-tree
  views of R90 and R92 with the ingress order flops held over slice 0
  during global placement (R95; 3,111 without, R85), 449 of its 813
  congested places at x = 200 to 240 um, where 888 nets cross the strip on
  1,049 horizontal tracks after the flow's reduction. The line bus (626) is
  the floor at every cut; the line bus header, the completion tags, the
  pool's clock-gate trees and the DMA port nets add to it at the middle. A
  copy of the line select for each quarter of the bit columns placed worse
  than the anchors alone (R95's trial) and is not in. The strip's static drop is the flow's own estimate until a
  routed top is signed off (R78).

* The bench's workload run now plays the stream workloads as well, with
  every answer at 64 cycles among them, and takes 89,676 cycles (4,651
  before the stream workloads), which lengthens the gate-level runs of
  sign-off and every mutant's run.
* The slice intake of one line every three cycles and the rates at
  ``ENTRIES`` = 24 are measured, not derived.
* The mutant of the CI draw on commit 707f6c6 that held the ingress hash's
  input bit 24 (byte-address bit 30) at 0 survived the bench. The bench now
  checks that every INV comes from the slice that its line's address selects,
  and the isnrace run holds 92 lines in SNOOP, each hash input bit set in one
  and clear in another, whose incoming snoops must be answered CNFLT (commit
  ba031e6). With bits 24, 45 or 3 held at 0 the run fails, and the same draw
  now catches all 50 (two more proved equivalent).
* The slice's repair stage mends slew by sizing and leaves what it cannot
  mend that way to the ECO stage, which buffers the clock sinks over 55 ps
  and the loads over 140 ps and routes the changed nets (commit 5e4f3b5).
  Every route on a routed database can lengthen nets that it did not mean
  to change: R84's second repair round rerouted 110 nets and left setup at
  -105.0 ps and six nets over 150 ps (``net7367`` at 681.5 ps, its wire
  four times longer), where its first round had left +1.5 ps and one net.
  The first round's final database fails sign-off only on six clock sinks
  at 67.1 ps at TT and one load at 170.1 ps (R87). The ECO stage changes
  twelve nets, and its route too drew other wires anew: R88's sign-off
  reads 12 pins over the limit at SS, up to 195.5 ps on ``_26283_``, which
  it had not touched. The ECO stage now ends with a flavour round on its own
  route's extraction, which changes no wire (commit c66598d); it has not
  run on a database.
* The register files' lead of 12 ps after the tree rests on one register
  file's drift between the tree and sign-off (R79, R80).

* R80's route stage ended its 40 passes with one marker left; the stage
  takes whatever its last pass leaves, and only the repair stage's route
  must end clean (commit b3b0de1 routes the marker's nets there).
* The fabric's crossing band (commit 8022daf) rests on the flow's own static
  drop on one placement, not on sign-off's.
* The fabric's input port chains are kept between their ports and loads and
  x = 268 to 276 um is kept free during global placement (commits c053784
  and 7708263): its global route overflows by 16 with 112 congested places,
  but setup reads -6.3 ps at SS inside the incoming logic (R93), whose
  cause was not found, and no detailed route has run on it. The strip
  split the incoming logic rather than moving it west.
* The completion order of an entry with an FWDM answer rests on the
  fabric's snoop path: in-order grants for each slice, a credit returned no
  earlier than the cycle after the grant, every port reached two cycles
  after it, and an initial grant equal to the slice's queue depth. The
  specification states these and the bench's margin check (six cycles from
  the REL to the completion) would fail if they changed, but no check of the
  fabric alone holds them. The socket model stages a line at one socket
  only, so a REL to several ports is not played.
* The commit's preference for another home than the line last read out was
  measured with ``HOME`` at its reset value only; at 32 entries a slice is
  still full on 1 to 3% of cycles in the slowest placements, which its
  ingress and the top's pool absorb.
