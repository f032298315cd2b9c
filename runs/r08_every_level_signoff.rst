==========================================================
R20 to R24 Every level at GDS and through sign-off
==========================================================

1. Runs
=======

* R20: ``signoff run signoff/ioc_slice.toml`` on the slice's final database
  written by the final stage of commit c3c304f, on R18's routed database.
* R21: the slice from a clean checkout through every stage to its hand-off
  views (``make LEVEL=ioc_slice handoff``), commit d69d7f4, whose flow inputs
  equal those of c3c304f; then its full sign-off run with ``--record``.
* R22: the fabric the same way, with one detailed pass, and its first full
  sign-off run.
* R23: the top on the partitions' clock-tree views (``make LEVEL=illite_ioc
  final``), its final stage reading the partitions' GDS, and its first full
  sign-off run on the partitions' hand-off views.
* R24: the project's own checks on the three final databases: targets, IR
  shares, flat timing at SS and FF, scan shift, the four-state reset
  simulation, and each check's bad cases.

R21 to R23 ran at seven threads for the clock tree and routing stages and four
for the others, the two partitions side by side from an empty build folder.
The top's global route waited for both partitions' clock-tree views, its
detailed route for the slice's to end, and its final stage for both
partitions' GDS, so that no more than two routers shared the machine's 47 GB.
All three levels were at GDS 1 h 48 min after the first synthesis started.
The sign-off runs used five jobs (``-j 5``) for the partitions and six for the
top; the top's ran alone once the fabric's run had passed its layout checks,
since an earlier top run that shared the machine with the fabric's was
stopped by the kernel for memory (its layout checks took over 26 GB).

The same inputs routed on another machine gave 162,942 slice violations
after the first pass, against 162,926 here and 162,871 in R18: the detailed
router's result depends on the machine, though its thread count is pinned.
Every figure below is from this machine's runs.

2. What the tools reported
==========================

The builds (R21 to R23) ended their stages as follows::

  ioc_slice   grt    Total  1627178  766508  47.11%  30 / 17 / 33049
              route  [INFO DRT-0199]   Number of violations = 162926.
                     [INFO DRT-0267] cpu time = 03:41:36, elapsed time = 00:32:24, memory = 13985.78 (MB), peak = 15071.00 (MB)
  ioc_fabric  grt    Total  2732858  1005541  36.79%   2 /  1 /     9
              route  [INFO DRT-0199]   Number of violations = 40033.
                     [INFO DRT-0267] cpu time = 05:56:48, elapsed time = 00:52:19, memory = 22970.52 (MB), peak = 24198.88 (MB)
  illite_ioc  grt    Total  2161899  978972  45.28%   18 / 12 / 135044
                     (M3 44051, M5 44771, M6 34481, M7 11699)
              route  [INFO DRT-0199]   Number of violations = 281734.
                     [INFO DRT-0267] cpu time = 02:34:55, elapsed time = 00:22:55, memory = 9990.38 (MB), peak = 11972.20 (MB)
              fill   fill: 2992 nets joined by overlapping pins, 0 signal nets without wires

The flow's own reports at the final stage, with its one extraction for both
corners:

==================  =========  ==========  ==========
Figure              ioc_slice  ioc_fabric  illite_ioc
==================  =========  ==========  ==========
WNS setup SS (ps)   -336.8     -32.1       -186.1
TNS setup SS (ps)   -94,620.5  -758.0      -50,761.6
WNS hold FF (ps)    -31.5      +0.9        -8.7
Utilization         56.5%      58.9%       92.3%
Cells               36,441     64,707      17,191
Fill cells          41,851     64,085      16,488
Hold buffer area    2.44%      4.58%       5.72%
SLVT share          9.7%       2.1%        3.4%
==================  =========  ==========  ==========

The slice's sign-off run (R21) ended::

  OPEN  lvs          6 of 7 items passed
          fail shorts: 978 shorts: VDD to VSS to _00002_ to _00004_, done_valid to net1674, ...
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 2024 pins over; worst u_bank0.u_macro/raddr_in[3] 0.6458 ns (at most 0.15)
  OPEN  slack        27 of 36 items passed
          fail setup/func/SS: -0.33677 ns (at least 0), u_complete.free_entry[2]/QN to u_ingress.u_lookup_gate.u_icg_clone1/ENA; 1001 of 15954 endpoints miss
          fail setup/func/FF: -0.052203 ns (at least 0), fwd_valid to u_forward.g_slot[2].u_gate.u_icg/ENA; 21 of 15954 endpoints miss
          fail hold/func/FF: -0.031515 ns (at least 0), u_tracker.youngest[23]/QN to u_tracker.g_addr[13].line_addr[19]/SI; 125 of 15954 endpoints miss
  OPEN  ir           0 of 2 items passed
          fail drop/VSS: 3.3824 % (at most 1), 23.7 mV at u_record.u_macro (228.544, 8.352)
  OPEN  clocks       8 of 10 items passed
          fail slew/func/TT: 113.55 ps (at most 60), u_ingress.u_grant.credit/CLK; 16 of 7449 pins over
  OPEN  routing      4 of 37 items passed      (19,469 shorts, 67,796 rule violations over 32 rules, no open)
  OPEN  drc          3 of 20 items passed      (4,696 violations over 17 rules; the deck ran on 36 of the die's 168 windows)
  PASS  mutants      2 of 2 items passed       (28 of 30, control 20 of 20)
  PASS  coverage     3 of 3 items passed       (lines 100%, branches 99.58%)
  SIGNOFF OPEN ioc_slice (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

The fabric's (R22)::

  FAIL  lvs          6 of 7 items passed
          fail shorts: 2262 shorts: VDD to VSS to _00027_ to _00103_, net58 to skt0_fwd_data[142], ...
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 124 pins over; worst input285/A 0.3333 ns (at most 0.15), hold12962/Y 0.3315 ns (at most 0.15)
  FAIL  slack        28 of 30 items passed
          fail setup/func/SS: -0.032057 ns (at least 0), u_incoming.g_port[3].u_buffer.arrival_data[41]/QN to u_incoming.g_port[0].u_buffer.g_entry[4].u_entry_gate.u_icg_clone1/ENA; 87 of 38188 endpoints miss
          fail output_setup/func/SS: -0.000153 ns (at least 0), u_response.answer_kind[3]/QN to slc_rsp_kind[19]; 1 of 3133 endpoints miss
  PASS  ir           2 of 2 items passed
  FAIL  drc          3 of 15 items passed      (930 violations over 12 rules on 51 of the die's 252 windows)
  FAIL  routing      4 of 39 items passed      (5,113 shorts, 29,615 rule violations over 34 rules, no open)
  PASS  mutants      2 of 2 items passed       (28 of 30, control 20 of 20; survivors 5 and 27)
  PASS  coverage     3 of 3 items passed       (lines 100%, branches 98.86%)
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 86.059 ps (at most 60), u_forward.g_port[0].u_buffer.arrival_data[138]/CLK; 15 of 18700 pins over
  SIGNOFF FAIL ioc_fabric (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical

The top's (R23)::

  OPEN  parasitics   0 of 3 items passed
          fail SS: 2992 of 24054 loaded nets have no or partial parasitics (unrouted or open?): skt0_fwd_beat, skt0_fwd_credit, ...
  OPEN  electrical   6 of 13 items passed
          fail slew/func/SS: 3495 pins over; worst u_slice3/in_be[35] 0.5032 ns (at most 0.15), u_slice2/in_be[35] 0.46 ns (at most 0.15)
          fail port_buffers: 3072 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
  OPEN  slack        37 of 42 items passed
          fail setup/func/SS: -0.18455 ns (at least 0), u_ingress.g_entry[1].stored[601]/QN to u_ingress.u_bus_gate.u_icg_clone26/ENA; 15 of 12494 endpoints miss
          fail hold/func/FF: -0.040693 ns (at least 0), scan_in[23] to u_slice2/scan_in[7]; 139 of 12494 endpoints miss
  OPEN  macros       10 of 11 items passed
          fail lef/ioc_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
  OPEN  routing      4 of 43 items passed      (4,132 shorts, 48,564 rule violations over 38 rules, no open; totals from its --only run)
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.8286 % (at most 2), 19.8 mV at wire1906 (395.388, 144.99)
          fail drop/VSS: 317.32 % (at most 2), 2.22e+03 mV at input569 (408.321, 155.52)
  OPEN  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.069477 ns (at most 0.0588), u_ingress.g_entry[1].stored[415]/CLK at 0.5831, mean 0.6526; 26 of 1286 port registers over
  PASS  bench        16 of 16 items passed
  PASS  crossings    5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed       (lines 99.83%, branches 98.68%, from its own --only run)

Then, 33 minutes in, with lvs and drc still running and nothing else on the
machine, the kernel stopped the command (exit 137)::

  Out of memory: Killed process 28731 (python3) total-vm:51516956kB, anon-rss:47256736kB

The top's routing, IR, coverage, DRC and LVS checks were then run alone with
``--only``, each in a folder of its own. Routing ended with 4,132 shorts and
48,564 rule violations over 38 rules and no open net; IR and coverage gave
the figures above. LVS alone rose to 42 GB within 26 minutes and was stopped
with 5 GB of the machine left, before the kernel would have.DRC ended with::

  OPEN  drc          3 of 25 items passed      (65,148 violations over 22 rules; the deck ran on 177 of the die's 882 windows)
          fail rule/V6.S.1-2-3: 13573 of 'Min. spacing between V6 : 45nm' ...
          fail rule/V5.S.1-2-3: 10993 of 'Min. spacing between V5 : 33nm' ...

3. Diagnosis
============

The slice's figures are those of R18 and R20 within a few picoseconds, as
its inputs are. Its worst setup paths are internal (``u_complete``'s free
entry to the lookup gate's enable copies), and the slice repairs nothing
after its tree, while its wires detour round a global route that overflows
in the centre of the strip. The routing shorts, LVS shorts (VDD to VSS among
them) and DRC markers lie in the same region and come from one detailed pass
on that overflow. The IR drop is at
``u_record``'s supply pins, whose M4 stripes meet only the core's straps that
happen to cross them. The worst slew misses are at the register files'
address pins (``u_bank0``'s ``raddr_in[3]`` at 645.8 ps), which no repair
after the route has touched.

The fabric routes with an overflow of 9 and misses setup by 32.1 ps on 87
endpoints, all copies of the port buffers' entry gates fed from another
port's arrival register, which the flow's own extraction also showed at the
final stage (-32.1 ps, against -20.5 ps at global route). Its 40,033 router
violations are end-of-line keep-outs and shorts on M2 to M4 in the crossbar
region, and they give the LVS shorts and the DRC markers. It meets hold at
every corner and its IR limit.

The top was placed, given its tree and routed on the partitions' clock-tree
views, and signed off on their hand-off views. Its flow repaired hold
against the first (-8.7 ps left at its final stage) and sign-off finds
-40.7 ps against the second, on the path from ``scan_in[23]`` straight into
slice 2's scan input; the slice's hand-off LEF also differs from the one
that the top was placed with (the macros check). Its port skew miss (26 of
1,286 port registers) is the spread of its own register tree, 117.0 ps at
SS, whose registers are delayed to meet the partitions' clock arrivals. The
setup miss is internal, from the ingress entries to a copy of the line bus
gate's enable, and the slew misses are the line bus nets into the slices
(``u_slice3``'s ``in_be[35]`` at 503.2 ps), neither of which the top repairs
after its tree. The 2,992 socket nets have no wire, because each top port
overlaps the fabric's pin under it, so extraction leaves them partial and
sign-off counts the ports as unbuffered. The VSS drop of 317% is a stretch of
the top strip's upper M1 rail (y = 155.52 um, x = 77.7 um to the right edge)
that is not joined to the grid: all 1,084 pins over 1 V lie on it. The
routing misses follow the global route's overflow (135,044) at the
partitions' pin edges, in the top strip and over the slices.

Flat timing (R24) finds the same worst paths inside the slices as the
slice's own run, 18 ps worse (-354.8 ps at SS against -336.8 ps), a
difference that was not traced further, and the boundary paths nearly met:
-2.8 ps into the fabric's port 2 arrival gate. Its hold misses across
boundaries are the scan inputs of three slices (-59.8 ps at FF) and the
top's line bus into slice 1 (-37.0 ps). The top's own run on the partitions' hand-off views reads the scan input
path at -40.7 ps, 19 ps better than flat timing.

4. Before and after
===================

The table compares the first full pass (R18 to R20) with this one.

==================================  ======================  ======================
Figure                              before                  after (R21 to R24)
==================================  ======================  ======================
Levels at GDS                       slice                   every level
Levels through full sign-off        slice (R20)             slice, fabric; top without LVS
Slice setup SS / hold FF            -337.2 / -31.5 ps       -336.8 / -31.5 ps
Fabric setup SS / hold FF           -59.6 / -60.3 ps        -32.1 ps / met
                                    (R11, global route)
Top setup SS / hold FF              -209.1 / -77.3 ps       -184.6 / -40.7 ps
                                    (R16, global route)
Router violations, first pass       slice 162,871,          slice 162,926,
                                    fabric 43,258,          fabric 40,033,
                                    top 271,056             top 281,734
Slice slew misses at SS             2,016 (R18)             2,024
Scan shift                          slice placement         every final database
Flat timing on final views          not run                 SS and FF
==================================  ======================  ======================

5. Not done or not checked
==========================

* The top's LVS was not measured. Its full run was stopped by the kernel at
  47.3 GB, and lvs run alone reached 42 GB within 26 minutes and was stopped
  with 5 GB of the machine left, before the kernel would have. It is a
  ``tool:`` row of the pending list, with no own check in its place yet.
* The top's full run wrote no report and no ``--record`` figures. Its
  routing, IR, coverage and DRC figures come from ``--only`` runs of those
  checks, each in a folder of its own.
* The fabric's run ended SIGNOFF FAIL, not OPEN: the pending list then held
  one ``ioc_fabric:*`` row, which the command does not read as covering its
  checks. Each failing check now has a row of its own with R22's figure; the
  run was not repeated.
* No level repairs on routed parasitics, and none had a second detailed
  pass or an ECO. Every level stays open on timing, slew, routing, LVS and
  DRC.
* The top was built on the partitions' clock-tree views and signed off on
  their hand-off views, so their clock latency and pins differ (see the
  top's macros, slack and clocks checks).
* The DRC deck ran on a sample of windows at each level (36 of 168, 51 of
  252, 177 of 882), as the command draws them; the rest were not checked.
* The detailed router's count is not the same on another machine with the
  same inputs and threads (162,942 against 162,926 for the slice), so router
  counts in the run table compare only within one machine.
* The flat timing bad cases now run on final databases that already miss
  setup, hold and parasitics, and are judged by their counts as well as
  their verdicts (run table, section 2).
