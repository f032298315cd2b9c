==========================================
R09 to R13 Top placement and global routes
==========================================

1. Runs
=======

R09 and R10 are ``make LEVEL=illite_ioc place`` and ``cts`` on the partitions'
clock-tree views (R07, R08). R11, R12 and R13 are ``make LEVEL=<level> grt``
for the fabric, the slice and the top. All ran on inputs equal to those of
commit d39838d, at seven threads for the partitions and four for the top.

2. What the tools reported
==========================

With its first row one row above slice 0, the top passed detailed placement
and its checks. Hold repair at placement, on the partitions' clock-tree views,
stopped with::

  [INFO RSZ-0046] Found 1649 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -51.483 | -53358.996 | skt2_wr_data[95]
  [ERROR RSZ-0060] Max buffer count reached.

The top's tree (R10) clocks the partitions' pins 230 ps after the source and
its own registers up to 733 ps::

  Clock clk
   732.70 source latency u_ingress.bus_data[151]/CLK ^
  -230.64 target latency u_slice0/clk ^

The global routes ended with this overflow (sum over the layers)::

  ioc_fabric   M2-M6   0
  ioc_slice    M2-M6   33,049  (M2 10,903, M4 17,619, M6 4,103)
  illite_ioc   M2-M7   137,849 (M3 45,869, M5 42,083, M6 38,490, M7 11,347)

3. Diagnosis
============

The partitions' views carry their own insertion delay (337 ps at SS for the
slice), which the top's tree offsets by clocking the partition pins early.
Before that tree is built, every path into a partition reads as a hold miss,
so the top repairs hold after its tree. At R10 the top's registers still sit
about 160 ps after the partitions' registers (230 plus 337 ps against 733 ps),
which the flat timing run must confirm on the final views.

The slice's overflow is horizontal and lies between x = 120 and 300 um, over
the CAM, the mask and record macros at the centre and the inner data banks.
The nets there are the banks' read and write data, gate enables fanned out to
the gate copies and clock leaves, while M3 and M5 stay at 50% and 20%. The
strip is 34 um tall, so every control net of the centre crosses the width on
M2, M4 or M6.

At the top, M3 and M5 overflow only in the gcells that straddle a partition's
pin edge: the partition blocks M1 to M6 and the last step into a pin is
counted inside it. M6 is 86% used in the top strip. M7 over slice 0 carries
every net of slices 1 to 3, and the global router gives it about 4 tracks a
gcell of 0.57 um where the track grid has 8.9, and a quarter of that when M7
is the highest layer in its range, hence M8 in the range without capacity.

Repair on global-route parasitics (``repair_design``) had not ended after 30
minutes on the slice and on the top, so at present only the fabric repairs at
this stage, and the slice and the top keep their clock-tree repair.

4. Detailed routing
===================

The first detailed routing pass of each partition ended as follows (seven
threads each, both running at once)::

  ioc_fabric   2 h 30 min   43,258 violations (M2 end-of-line keep-out 11,544,
                            M2 and M3 shorts and spacing)   peak 24.4 GB
  ioc_slice    1 h 25 min  162,871 violations (shorts on M2 to M6, 10,294 on M5,
                            cut spacing on V3 to V5)         peak 15.0 GB

Both then started their second pass. The fabric's violations are of the kinds
that later passes usually clear, since its global route had no overflow. The
slice's are spread over every layer and follow its global-route overflow, so
the slice stops after six passes and what remains will be DRC misses. The
top's first pass was stopped at 20% with 38,754 violations, after 30 minutes
at four threads, to keep the partitions' routers within the machine's memory.
