=====================
Illite-IOC Run Table
=====================

1. Runs
=======

Each run that decided something is listed below, failed ones too. Figures are
at SS with 5% derates and 35 ps of setup uncertainty, and hold at FF. Area is
the standard-cell area without taps or macros. Overflow and DRC are blank
until a run reaches global and detailed routing.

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

R01 and R02 ran on the RTL of their commit with the flow scripts then in the
working tree. R05 and R06 ran on inputs (RTL, scripts, settings and
constraints) equal to those of commit 9a2fca7. The records are:

* R01: *R01 Slice placement missed by the reset input path*
* R02: *R02 Fabric size and crossbar timing*
* R03: *R03 Sustained rate and the entry count*
* R04, R05, R06: *R04 First placement of every level*
* R07, R08: *R07, R08 Clock trees of the partitions*
* R09 to R13: *R09 to R13 Top placement and global routes*

2. Own checks
=============

``scripts/targets/run.sh`` holds a level to the utilization, channel, SLVT,
hold-buffer and register-file clock targets, and ``scripts/targets/ir_shares.sh``
adds the partitions' IR drop to the top's. Both read final databases and
sign-off outputs, which no level has yet. Run on the clock-tree databases of
R07, R08 and R10 with ``--expect-fail``, each of the seven bad cases under
``tests/cases/targets/`` failed its own target, for example::

  PASS channels_tight: TARGET channels 3.456um 1.000um FAIL
  PASS hold_buffers_none: TARGET hold_buffer_area 2.44% 0.00% FAIL
  PASS ir_over: TARGET ir_drop_VDD 3.120% 3.000% FAIL

``scripts/flat_timing/run.sh`` links the three final netlists into one
design, reads each level's SPEF in place and times it with the top's
functional SDC, one corner a session. On stand-in views built from the
clock-tree databases with estimated parasitics (not sign-off figures), its
four bad cases under ``tests/cases/flat_timing/`` each failed for their own
reason (``EXPECTED FAILURES PASS``): a 300 ps clock raised setup misses from
1,561 to 45,749, a 400 ps hold uncertainty took worst hold from -89.5 to
-484.5 ps, swapped SPEF left 23,925 loaded drivers without parasitics, and a
missing SPEF stopped at the input check. A run takes about five minutes and
3.2 GB a corner. Those views read 50.8 ps between the mean clock arrivals of
slice 0 and the top, which the routed views must confirm.

On the slice's clock-tree database (R07), without SPEF, the register files
were clocked 4.9 to 67.1 ps ahead of the mean of their launching flops at SS,
but one was 1.7 ps behind at FF, and utilization read 56.55% against 52%.

3. Pictures
===========

The layout pictures are drawn by the project's picture script from the
slice's final database of R18 (``layout_ioc_slice.png``, filler light grey),
the fabric's placement of R06, the top's floorplan of R04
(``layout_illite_ioc_floorplan.png``) and the top's placement of R09
(``layout_illite_ioc.png``): macros and hardened partitions grey, flip-flops
orange, logic blue, buffers green, clock gates red.

4. Known weaknesses
===================

The following are known and not yet closed.

* The slice's centre (x = 120 to 300 um) needs more horizontal tracks than
  its 34 um of height give, so its global route overflows and its detailed
  route leaves many violations (R12, *R09 to R13 Top placement and global
  routes*).
* Gate enables fed from a partition input have only the receiver's share of
  the port budget, which does not cover the gate's setup and the wire across
  the strip (R07). A new split of the partition budgets is planned.
* Repair on global-route parasitics runs on the fabric only, and no level
  repairs after its detailed route, so the slice's final database misses
  setup by 337.2 ps and slew at 2,016 pins (R18).
* The slice's own mutant draw catches 28 of 30 and 20 of 20 of its control
  draw, with the bench of commit d1cc7b7 (24 of 30 and 17 of 20 before it).
  One survivor holds entry 9's retry count in reset. That count reaches only
  bits 37:36 of the record write, which no read uses, and the RETRIES
  register counts retry events, so all twelve runs pass with the same cycle
  counts. The other clears bits of the commit arbiter's mask of requests
  above the last grant. It never blocks a grant, and only changes which of
  several waiting entries commits first, an order that the specification
  leaves free, so a test could kill it only by inventing an order rule.
* The fabric's mutant draw catches 28 of 30 and 20 of 20 of its control draw,
  with the bench of commit 79e5c89 (25 of 30 and 19 of 20 before it). One
  survivor clears bit 3 of port 0's count of closed ``wr`` packets not yet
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
* The slice's register files see a static drop of 3.38% on VSS and 1.89% on
  VDD at their supply pins (R20), against at most 0.7% at any standard cell.
  Their M4 supply stripes meet only the core's M5 straps that happen to cross
  them.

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
* The scan shift simulation of the fabric takes about 16 minutes in Icarus, so
  CI runs it on no level. It passed on the slice placement at 24 entries
  (8 chains of 835 and 836 flops) and on a fabric placement of the RTL of
  commit 4f12ba9 (8 chains of 2,337 and 2,338 flops), and has not been run on
  R05 or R06.
* Global placement is not timing driven. Each timing-driven pass rebuffered
  every net (about 15 minutes a pass on the slice, 45 for the whole step,
  against 3 without), so high-fanout nets get timing-driven buffer trees ahead
  of repair instead.
* Three slice outputs (``snp_entry[5]``, ``wr_entry[5]``, ``isr_kind[0]``) are
  constant at 32 entries, and the top's SDC sets case analysis on them. This
  must change if ``ENTRIES`` goes above 32.
