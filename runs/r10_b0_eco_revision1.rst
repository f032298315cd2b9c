===================================================
B0 ECO trials on the revision 1 A0 databases
===================================================

1. Runs
=======

The B0 ECO scripts of ``eco/`` were run on copies of the revision 1 A0 final
databases (the databases of R21 to R23), which the floorplan of revision 2
replaces. They are trials of the scripts, not B0 of the design that tapes
out. Each level ran ``make LEVEL=... b0-eco A0_FINAL=<copies>/%
ECO_ROUTE_ITERATIONS=0`` at four threads, one detailed pass being the bound
that a database with A0's own routing misses needs. The top ran the same
script by hand on the A0 partition views, since no B0 partition reached its
hand-off views.

All three levels passed their repair and legalization steps. None reached
its final database.

2. What the tools reported
==========================

The repair steps reported the following lines, slice first::

  ioc_slice   [INFO RSZ-0038] Inserted 2069 buffers in 1520 nets.
              [INFO RSZ-0051] Resized 943 instances: 256 up, 4 up match, 0 down, 683 VT
              [INFO RSZ-0032] Inserted 499 hold buffers.
  ioc_fabric  [INFO RSZ-0038] Inserted 990 buffers in 688 nets.
              [INFO RSZ-0051] Resized 77 instances: 4 up, 0 up match, 0 down, 73 VT
              [INFO RSZ-0032] Inserted 379 hold buffers.
  illite_ioc  [INFO RSZ-0038] Inserted 4468 buffers in 2828 nets.
              [INFO RSZ-0051] Resized 68 instances: 7 up, 0 up match, 0 down, 61 VT
              [INFO RSZ-0032] Inserted 751 hold buffers.

The changes that legalization left are listed in the following table.

==============  =========  ==========  ==========
Figure          ioc_slice  ioc_fabric  illite_ioc
==============  =========  ==========  ==========
Placed cells    36,441     64,707      17,191
Cells added     2,568      1,369       5,219
Cells resized   1,277      313         108
Cells moved     853        209         92
Moved share     2.34%      0.32%       0.54%
Nets rerouted   7,099      2,957       8,955
==============  =========  ==========  ==========

The top's rows lie only in its strips, so its new buffers were legalized up
to 140 um from where repair put them (244,300 um in all, against 6,356 um on
the slice).

The slice's detailed route stopped in its first pass, three times and at the
same pin, also with six access points a pin::

  [ERROR DRT-1231] Pin u_tracker.g_addr\[3\].line_addr\[44\]/D does not have access point

The pin lies across the edge at x = 119.700 um between two of the router's
windows, and its net (``net5223``) was rerouted because repair split it.
Standalone pin access finds an access point for it on the A0 and on the B0
database alike, so the router drops it only in the window that holds the
pin. The script now falls back to a route of every signal net on the kept
guides, which has not run yet: the slice's next run, with that fallback,
was stopped from outside (``make: *** [eco/eco.mk:62: b0-eco] Terminated``)
in pin access, as was the fabric's second run at the start of its first
pass and its third in pin access, each time while flow routes and repairs of
revision 2 held 36 to 40 GB of the machine's 47 GB. The top's incremental global route had not ended after 18
minutes (its A0 route overflows by 135,044) and was stopped by hand.

Each stage took the time in the following table, at four threads (the top
at two).

============================  ============  ============  ============
Step                          ioc_slice     ioc_fabric    illite_ioc
============================  ============  ============  ============
Read, constraints, SPEF       52 s          87 s          about 60 s
Slew repair                   26 s          46 s          about 30 s
Setup recovery                240 s         65 s          about 20 s
Hold repair                   27 s          19 s          about 20 s
Legalization to global end    8 s           6 s           over 18 min
Pin access                    about 10 min  about 12 min  not run
First pass to DRT-1231        about 4 min   not reached   not run
============================  ============  ============  ============

The equivalence runs took 43 s in Yosys and 1 s in ABC on the slice, and
flat timing at FF 209 s and 4.7 GB.

3. Timing before and after
==========================

The following figures are from the ECO session itself, under the B0
constraints with ``scan_en`` free, on A0's SPEF. Nets that repair made have
no parasitics there, so the figures after repair are estimates and no
sign-off result.

================================  =========  ==========  ==========
Figure                            ioc_slice  ioc_fabric  illite_ioc
================================  =========  ==========  ==========
Setup WNS at SS, A0 (ps)          -336.8     -32.1       -184.6
Setup WNS at SS, B0 (ps)          -215.0     +0.2        -51.5
Hold WNS at FF, A0 (ps)           -36.5      -4.1        -39.3
Hold WNS at FF, B0 (ps)           +10.0      +10.0       +10.0
Hold WNS at SS, A0 (ps)           -13.2      +23.2       -12.7
Hold WNS at SS, B0 (ps)           +26.0      +28.3       +10.0
Pins over 120 ps, A0              5,462      1,640       5,007
Pins over 120 ps, B0              1,398      205         3,147
================================  =========  ==========  ==========

The pins still over 120 ps lie mostly on nets that repair saw without wire,
since A0's SPEF covers only the old nets. On the slice, 104 of A0's 5,462
are on the clock tree, which the ECO leaves as it is.

4. Own checks
=============

The checks ran on the databases that the ECO wrote just before detailed
routing, whose cells and places are final. The following table lists their
results.

========================  =========  ==========  =====
Check                     ioc_slice  ioc_fabric  Limit
========================  =========  ==========  =====
moved_share               2.34%      0.32%       3%
held_cells_moved          0          0           0
slvt_share (A0)           9.75%      2.13%       28%
slvt_share (B0)           11.52%     2.29%       28%
hold_buffer_area (A0)     2.44%      4.58%       10%
hold_buffer_area (B0)     3.12%      4.81%       10%
========================  =========  ==========  =====

The top's checks ran on its database after legalization, with the
partitions' counted four and one times: SLVT 8.35% of the top's cells and
8.73% of the chip's, hold buffers 7.06% of the top's cell area and 3.92% of
the chip's, moved share 0.54%.

``signoff run signoff/ioc_slice_b0.toml --only frozen``, with the slice's
database after legalization in place of its final one, found a clock tree
cell that setup recovery had swapped to SLVT::

  fail clock_tree: 1 changes: delaybuf_37_clk (was BUFx24_ASAP7_75t_L on clkbuf_3_1_0_clk.Y
       at 136.458 22.68 R0, is BUFx24_ASAP7_75t_SL on clkbuf_3_1_0_clk.Y at 136.458 22.68 R0)
  pass logic: 0 changes
  pass placement: 0 changes
  fail listed: 3 frozen.except names that match no change: output*, split*, clone*
  figures: cells_added=2568 cells_removed=0 cells_resized=1277 cells_moved=853 nets_rerouted=4651

The ECO now holds the tree's ``delaybuf`` cells with its ``clkbuf`` and
``clkload`` cells. With that change, the same frozen check passed all eight
items on the fabric's database (1,369 cells added, 313 resized, 209 moved)
and on the top's (5,219, 108 and 92), the top's with the A0 partition views
in place of the B0 ones. An exception that matches nothing fails, so each level's
``frozen.except`` now lists the name classes of the cells that its trial
moved: ``_N_``, ``wire``, ``hold``, ``rebuffer``, ``load_slew`` and ``input``
on the slice (583, 138, 11, 44, 54 and 23 cells), the first four on the
fabric (90, 1, 116, 2) and ``_N_``, ``wire``, ``load_slew`` and ``hold`` on
the top (68, 17, 3, 4). A B0 run on the A0 databases of revision 2 may move
another mix, and the list must then follow it.

``eco/equivalence.sh`` proved the B0 netlists written from those databases
against the A0 netlists: the slice's miter of 9,076 inputs and 38,023 AND
nodes is unsatisfiable (1 s in ABC), and the fabric's reduces to a constant
under structural hashing. The top's B0 netlist, with the partitions as
black boxes from their A0 Liberty views, reduces to a constant as well (9,728
inputs). The slice's A0 netlist with its first ``INVx1``
made a ``BUFx2`` gave a satisfiable miter and ``EQUIVALENCE FAIL``.

Flat timing with the B0 margins (``scripts/flat_timing/run.sh ff --b0``) on
the A0 netlists and SPEF reported hold at -64.8 ps on 949 endpoints, and
failed its parasitics check on the 2,992 socket nets of R24.

``eco/checks/run.sh --expect-fail`` ran on those databases, with the slice's
and fabric's B0 netlists, A0's SPEF and the top's A0 files standing in for
the final files, and every case failed its own target::

  PASS moved_tight: TARGET moved_share 2.34% 0.01% FAIL
  PASS slvt_tight: TARGET slvt_share 11.52% 1.00% FAIL
  PASS hold_buffers_none: TARGET hold_buffer_area 3.12% 0.00% FAIL
  PASS flat_hold_margin: TARGET flat_hold_ff failed - FAIL
  PASS inverter_to_buffer: EQUIVALENCE FAIL
  EXPECTED FAILURES PASS

5. Not done
===========

No B0 level reached detailed routing's end, fill, its final database or
GDS, so neither the extracted timing, the hand-off views, the B0 sign-off
runs beyond ``--only lock`` and ``--only frozen``, flat timing
on B0 netlists nor ``eco/checks/run.sh`` on final databases was run. The
top's equivalence with its partitions' netlists read as black boxes was
stopped from outside twice under the same memory pressure, and passed with
their Liberty views instead.
