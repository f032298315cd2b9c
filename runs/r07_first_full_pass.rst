==============================================
R14 to R19 First full pass: detailed routes
==============================================

1. Runs
=======

The first full pass took the global routes of R11, R12 and a new global route
of the top through ``make LEVEL=<level> route``, at seven threads each:

* R14: the slice, two detailed passes (``-droute_end_iter 1``), commit
  b987005 for the stage's inputs.
* R15: the fabric, the same setting, run beside R14.
* R16: the top's stages from floorplan to global route again (its settings
  file lost a line, so every stage's digest changed), then its detailed route,
  run beside R14 and R15 at a lower priority.
* R17: a trial of the slice's clock tree repair with the partition port
  budgets split 600 ps outside on inputs and 900 ps on outputs, outside the
  committed flow, on the trial placement of R07's record.
* R18: the slice again with one detailed pass, commit d051d32 for the
  stage's inputs, then fill and the final stage as stages of their own
  (commit a7cc50a).
* R19: the top's detailed route, one pass, beside R18, commit d051d32 for the
  stage's inputs, then fill (commit a7cc50a).

2. What the tools reported
==========================

``-droute_end_iter 1`` ran two passes, not one: the router counts passes from
0 and stops after the pass whose number equals the setting. One pass is
``-droute_end_iter 0``.

The slice (R14) ended its passes as follows, and then stopped in fill::

  [INFO DRT-0199]   Number of violations = 162871.       (pass 0, 1 h 25 min)
  [INFO DRT-0199]   Number of violations = 73272.        (pass 1)
  [INFO DRT-0267] cpu time = 20:28:59, elapsed time = 03:30:34, memory = 14882.70 (MB), peak = 16960.18 (MB)
  Total wire length = 454145 um.
  Total number of vias = 653964.
  [INFO ANT-0002] Found 0 net violations.
  [ERROR DPL-0050] No fillers found for LVTN.

The fabric (R15) ended its first pass with::

  [INFO DRT-0199]   Number of violations = 43258.
  [INFO DRT-0267] cpu time = 14:23:31, elapsed time = 02:36:37, memory = 22976.57 (MB), peak = 24322.39 (MB)
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    859      0    515      0     63      0
  Metal Spacing       15   1175      0   3406      0   1350      0    453      0     45
  Short                0   3895    214   1637     54   1083     47    229      9     76
  eolKeepOut           0  11544      0   2174      0   2399      0    457      0     36

Its second pass stood at 20% after 31 minutes when it was stopped, because
its fill would have stopped as the slice's did.

The top's new global route (R16) overflowed by 134,991 (R13: 137,849). Its
first detailed pass ended at 258,158 violations after about 55 minutes at the
lower priority; in its second pass the three routers together used all 47 GB
of the machine, and the kernel stopped the top's router (its peak was
11.6 GB).

The trial of R17 ended its clock tree repair with::

  level                  ioc_slice
  wns_setup_ss                -31.5 ps     (R07: -155.7 ps)
  tns_setup_ss                -70.2 ps     (R07: -9,784.9 ps)
  whs_hold_ff                  10.2 ps     (R07: 10.2 ps)
  hold_buffer_area             2.42 %      (R07: 2.44 %)

Its worst path now ends on the enable of a copy of ``u_ingress``'s lookup
gate, from ``u_complete.free_valid``, an internal path.

3. Diagnosis
============

The filler placer matches each gap's implant to its neighbours' threshold
voltage, and the flow gave it fillers of the regular flavour alone. The
routed database was written only after fill, so the slice's 3.5 hours of
routing left nothing behind. The route stage now writes
``routed_unfilled.odb`` before fill and fills with every flavour in use; a
fill of the slice's global-route database with that list placed 41,851
fillers and passed ``check_placement``.

The slice's violations follow its global-route overflow (R12), and a second
pass halves them at the cost of two more hours. The fabric's first-pass
violations are end-of-line keep-outs and shorts on M2 to M4, in the crossbar
region that took the last half of the pass (60% to 100% of the pass took 1 h
38 min of its 2 h 37 min). The top's are mostly on M7 over the slices and at
the partitions' pin edges, where its global route overflows.

The split of the port budgets (R17) takes the slice's setup misses after the
tree from -155.7 ps to -31.5 ps: the enables of ``u_forward``'s beat slots no
longer miss. The fabric's side of those paths keeps 791 ps outside on its
outputs, which leaves 250 ps for the top's wires from the fabric to a slice,
against 441 ps before. The split needs the slice's constraints, its sign-off
budgets and the specification's derivation changed together, and reruns the
slice from placement.

The second round (R18 and R19), with two routers on the machine::

  ioc_slice   [INFO DRT-0199]   Number of violations = 162871.
              [INFO DRT-0267] cpu time = 07:01:53, elapsed time = 01:01:47, memory = 13960.30 (MB), peak = 15051.00 (MB)
  illite_ioc  [INFO DRT-0199]   Number of violations = 271056.
              [INFO DRT-0267] cpu time = 05:19:42, elapsed time = 00:47:11, memory = 10311.70 (MB), peak = 11946.14 (MB)
              Total wire length = 560573 um.
              Total number of vias = 338219.

  Viol/Layer  (top)   M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0   6666      0   7080      0  17289      0  17950      0
  Metal Spacing      185      0    501      0    362      0   2033      0   1410      0  11784
  Short             1476    136   8121    889  15133   1218  17886   1608  36325   2483   7535
  eolKeepOut        1149      0   1125      0   8552      0  13172      0  31015      0  38967

The top's route stage then stopped on its own check::

  route: 2992 signal nets without wires

Each of those nets joins a top socket port to the fabric's pin under it, and
the two pins overlap, so no wire is needed. The fill stage now counts such
nets apart::

  fill: 2992 nets joined by overlapping pins, 0 signal nets without wires

4. What this pass changed
=========================

* ``flow/route.tcl``: one pass at every level (``-droute_end_iter 0``).
* ``flow/fill.tcl``: fill with every flavour and the routed-net check, as a
  stage of its own between route and final, so that a fault there costs no
  route. The routed databases of R18 and R19 were written by the route
  script of commit d051d32 before its fill, with the same commands as the
  route stage of commit a7cc50a, and were taken over as that stage's output
  (their digests rewritten) rather than routed again.
* ``scripts/signoff.sh``: each check's verdict is kept in a file, since the
  partitions' sign-off runs in a background shell, whose verdicts were lost.
* ``signoff/*.toml``: four times the tool time-outs (``patience``) for these
  full-size levels, and the top reads the partitions' hand-off views.

5. Slice at the final stage
===========================

R18 went on through fill and the final stage (extraction, netlists, DEF and
GDS through KLayout) without error. The flow's own reports at the final stage,
with its one extraction for both corners::

  wns_setup_ss               -337.2 ps
  tns_setup_ss             -94133.9 ps
  whs_hold_ff                 -31.5 ps
  utilization                  56.5 %
  cells                       36441
  fill                        41851
  hold_buffer_area             2.44 %
  slvt_share                    9.7 %

Setup is 100 ps worse than at global route (R12, -234.8 ps), since the slice
repairs nothing after its tree and its wires detour round the overflow.
Reading the flow's SPEF back prints STA-1652 for the internal nodes of port
nets (``pin ev_stale[0]:8 not found``), so the flow's own figures and the
hand-off views leave out part of those nets' wire; sign-off extracts its own.

6. Slice sign-off, first full run
=================================

``signoff run signoff/ioc_slice.toml`` on the final database of R18 (and the
same checks in two ``--only`` runs beside it, to read the layout and timing
groups early) reported, among others::

  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       11 of 11 items passed
  PASS  corners      11 of 11 items passed
  FAIL  structure    4 of 6 items passed
          fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": isr_kind[0], snp_entry[5], wr_entry[5]
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  slack        27 of 36 items passed
          fail setup/func/SS: -0.33722 ns (at least 0), u_complete.free_entry[2]/QN to u_ingress.u_lookup_gate.u_icg_clone1/ENA; 978 of 15954 endpoints miss
          fail setup/func/FF: -0.052136 ns (at least 0), fwd_valid to u_forward.g_slot[2].u_gate.u_icg/ENA; 21 of 15954 endpoints miss
          fail hold/func/FF: -0.031498 ns (at least 0), u_tracker.youngest[23]/QN to u_tracker.g_addr[13].line_addr[19]/SI; 126 of 15954 endpoints miss
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 2016 pins over; worst u_bank0.u_macro/raddr_in[3] 0.6454 ns (at most 0.15)
  FAIL  parasitics   0 of 3 items passed
          fail SS: 3 of 37456 loaded nets have no or partial parasitics (unrouted or open?): ev_stale[0], ev_stale[1], ev_stale[2]
  FAIL  routing      4 of 42 items passed
          opens 0 of 37467 signal nets open; shorts 18036; rule violations 109430 in all
  FAIL  lvs          5 of 7 items passed
          fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 135.654 1.035 um ...
          fail shorts: 985 shorts: VDD to VSS to _00002_ to _00004_, done_valid to net1674, ...

Later in the same run::

  PASS  gatesim      24 of 24 items passed, 1051 s
  FAIL  drc          2 of 24 items passed, 1081 s
          fail rule/M2.S.6: 524 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
          (5,291 violations over 21 rules, and the 16 wires missing from the GDS)
  FAIL  mutants      1 of 2 items passed, 1236 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  ERROR power        0 of 1 items passed, 1060 s
          error run: the parasitics do not fit the layout (pin ev_stale[1]:8 not found)
  ERROR ir           0 of 1 items passed, 1060 s
  PASS  rtl
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 113.15 ps (at most 60), u_ingress.u_grant.credit/CLK; 15 of 7449 pins over
  PASS  sdc          22 of 22 items passed
  PASS  constrained
  PASS  exceptions
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for ioc_slice: run once with --record, and commit it
  SIGNOFF FAIL ioc_slice (not signed off): 16 passed; failed: mutants, structure, routing, power, ir, drc,
    lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The routing check also noted that no wire has a patch, since
``extract_parasitics`` drops them: the final stage wrote its database and DEF
after extraction. It now writes them before (commit e35e38b); the
slice's final stage, run again on R18's routed database, wrote a GDS of
85.2 MB against 76.9 MB before. The sign-off figures above are those of the
earlier final database. An LVS run of its own on the new one passed
``gds/wires`` (the 16 missing wires were those patches) and left 982 shorts::

  OPEN  lvs          6 of 7 items passed, 144 s
          fail shorts: 982 shorts: VDD to VSS to _00002_ to _00004_, done_valid to net1674, ...

The own checks on the same final database::

  scripts/targets/run.sh ioc_slice
    TARGET utilization 56.55% 52.00% FAIL
    TARGET slvt_share 9.75% 28.00% PASS
    TARGET hold_buffer_area 2.44% 10.00% PASS
    TARGET macro_clock_offset_ss 2.7ps 0.0ps FAIL
    TARGET macro_clock_offset_ff 5.1ps 0.0ps FAIL
    REPORT latency_ss clk registers: 7449 pins, min 328.9, mean 361.8, max 425.4 ps, skew 96.4 ps
  scripts/scan_shift/run.sh ioc_slice final
    scan flops: 7449 in the netlist, 7449 on the chains, 0 listed names not found
    scan ioc_slice_final: PASS in 279 s

The structure misses are facts of the design, now listed under ``[[allow]]``
with their reasons (three outputs constant at ``ENTRIES`` = 32, ``test_mode``
unread in the partitions), and the structure check then passed in a run of
its own. The slack, slew, routing and LVS misses follow from the slice
repairing nothing after its tree and from the congestion of its centre; they
are in ``signoff/pending``, as are the six surviving mutants of the slice's
own draw (the top's draw catches all 30) and the register file ``u_bank1``,
whose clock pin now sits 2.7 ps after its launching flops at SS. The missing
parasitics of the three ``ev_stale`` nets, and the power and IR runs that
stopped on them, have one cause: the flops that drive those ports are named
like the ports (``SDFHx1_ASAP7_75t_L \ev_stale[1]`` in the final netlist), so
a parasitic node such as ``ev_stale[1]:8`` reads as pin ``8`` of that
instance. The flow must rename instances whose names equal a port's. The 16
wires missing from the GDS are explained below.

7. Not done in this pass
========================

The fabric has no routed database, so neither it nor the top has reached GDS,
and the top's sign-off, the flat timing runs and the scan shift of the final
databases are not run. Running the three routers at once does not fit the
machine's memory (24.3, 17.0 and 11.6 GB at their peaks).
