==============================================
R14 to R18 First full pass: detailed routes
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
* R18: the slice again with one detailed pass and fill of every threshold
  voltage, commit d051d32 for the stage's inputs (see the run table
  for its result).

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

4. What this pass changed
=========================

* ``flow/route.tcl``: one pass at every level (``-droute_end_iter 0``),
  fillers of every flavour, the routed database kept before fill.
* ``scripts/signoff.sh``: each check's verdict is kept in a file, since the
  partitions' sign-off runs in a background shell, whose verdicts were lost.
* ``signoff/*.toml``: four times the tool time-outs (``patience``) for these
  full-size levels, and the top reads the partitions' hand-off views.

5. Not done in this pass
========================

The fabric has no routed database, so neither it nor the top has reached GDS,
and the top's sign-off, the flat timing runs and the scan shift of the final
databases are not run. Running the three routers at once does not fit the
machine's memory (24.3, 17.0 and 11.6 GB at their peaks).
