==========================
Illite-IOC B0 Stepping ECO
==========================

1. Design
=========

Revision B0 adopts a hold uncertainty of 10 ps and a signal slew limit of
120 ps, against 5 ps and 150 ps for A0. Setup, the clock slew limit (80 ps),
the port budgets and the RTL are those of A0. B0 is built by an ECO on each
level's A0 final database: one script for ``ioc_slice``, whose database the
four instances share, one for ``ioc_fabric`` and one for ``illite_ioc``. The
ECO works on a copy of the A0 database and SPEF in ``build/b0/LEVEL/start``,
so the A0 build is never written.

The ECO may add, resize and swap the Vt of cells, and move at most 3% of the
placed cells. Macros, ports and pins, flip-flops and the clock tree stay as
they are. Each script runs the following steps in one OpenROAD session.

1. The A0 database and its extracted SPEF are read with the B0 constraints,
   ``scan_en`` left free as in the flow.
2. Every sequential cell is barred from use, so that no flop is resized, and
   the clock tree's buffers and nets are set dont_touch.
3. Fill is removed and an incremental global route is opened.
4. Each driver of a net with a load over 108 ps (10% under the limit),
   flops excepted, takes a stronger Vt or size of the same function in place,
   and a net still over 120 ps behind its strongest driver gets a buffer for
   its far loads (``flow/slew_sizing.tcl``, as in the A0 repair).
   ``repair_design`` then mends the slew and capacitance left, the flops'
   nets among them, ``repair_timing -setup`` wins back setup by sizing and Vt
   swaps alone, and ``repair_timing -hold`` adds hold buffers.
5. Every cell that was neither added nor resized is set LOCKED, detailed
   placement legalizes the rest, and the cells are set PLACED again.
6. The wires of every net on an added, resized or moved cell are destroyed,
   the incremental global route is closed and ``detailed_route`` routes them.
   The route runs in sessions of its own (``eco/route.sh``): should the
   router stop with DRT-1231 (a pin with no access point in its routing
   window), the nets within 5 um of each pin it names are freed and the
   route is run again in a new session, three attempts at most.

Fill, extraction, the hand-off views and the GDS then come from the flow's
own ``flow/fill.tcl``, ``flow/final.tcl``, ``flow/abstract.tcl`` and
``flow/gds.sh``. These read ``build/LEVEL`` under their working folder, so
the B0 stages run in ``build/b0/root``, whose ``build`` is ``build/b0``. The
top is built on the B0 partitions' Liberty views, and keeps the partition
abstracts that its A0 database holds, since B0 keeps every partition pin.

2. Margins
==========

The repair margins of each level are set in its script and listed in the
following table.

==================  ======  ==========================================
Setting             Value   Meaning
==================  ======  ==========================================
eco_slew_margin     10 %    under the 120 ps slew limit
eco_cap_margin      10 %    under the Liberty capacitance limits
eco_hold_margin     10 ps   beyond the 10 ps hold uncertainty
eco_buffer_percent  5 %     of the cells, at most, added by hold repair
eco_setup_tns       10 %    of the failing setup endpoints to recover
==================  ======  ==========================================

3. Make targets
===============

The stages use the Makefile's stage runner, so a stage reruns only when the
content of its inputs changes. Its stamps and logs stay under
``build/b0/LEVEL``. The targets are listed in the following table.

================  ================================================================
Target            Result
================  ================================================================
``b0-eco``        ``build/b0/LEVEL/repair/repair.odb`` and the ECO's reports in
                  ``build/b0/LEVEL/eco``
``b0-fill``       ``build/b0/LEVEL/fill/fill.odb``
``b0-final``      final database, netlists, SPEF, SDC and GDS in
                  ``build/b0/LEVEL/final``
``b0-handoff``    LEF and Liberty views of a partition and the SDC of each B0
                  mode of a level, in ``build/b0/LEVEL/handoff``
``b0-blocks``     hand-off views of both partitions, which the top's ECO needs
``b0-report``     hold, setup and slew of A0 and B0 under the B0 constraints,
                  in ``build/b0/LEVEL/report/figures.rpt``
``b0-equiv``      equivalence of the B0 netlist with the A0 netlist
``b0-checks``     the own checks below on every level
``b0``            every level to GDS, the reports, equivalence and checks
================  ================================================================

The variable in the following table points the stages at other inputs.

========================  ===================  ============================================
Variable                  Default              Meaning
========================  ===================  ============================================
``A0_FINAL``              ``build/%/final``    folder of each level's A0 final database,
                                               ``%`` standing for the level
========================  ===================  ============================================

A development run on copies of the A0 databases is, for example,
``make LEVEL=ioc_slice b0-final A0_FINAL=/path/to/a0/%``.

The ECO's detailed route is that of the flow's repair stage
(``flow/repair_route.tcl``, run by ``eco/route.sh``): up to 40 passes, each
attempt in a session of its own, a second and third attempt when the router
stops on a pin without access point, and a failed stage when a route leaves
any violation. A database whose A0 route left violations of its own therefore
gives no B0 database.

4. Checks
=========

Sign-off reads ``signoff/LEVEL_b0.toml``. It includes the locked limits of
A0, tightens the hold uncertainty of ``clk`` (and ``ring_clk`` at the top) to
10 ps, reads the B0 constraints ``constraints/LEVEL.b0.MODE.sdc``, and holds
the final layout to its A0 start in a ``[frozen]`` table. Its ``[vars]``
``a0_final`` and ``a0_synth`` name the A0 database folder and synthesized
netlist (``-D a0_final=...`` for another copy). ``make signoff`` runs the
B0 ECO of every level after the A0 hand-off, then ``scripts/signoff.sh``
runs ``signoff run`` on the three A0 and the three B0 configurations, and
``make views-b0`` copies the B0 views only where that level's B0 verdict is
PASS or OPEN and newer than its final database.

``eco/equivalence.sh`` proves each B0 netlist against its A0 netlist. Fill
and tap cells are removed, the combinational cells take their functions
from Liberty, and flops, clock gates, register files and partitions stay
black boxes whose pins become ports of both netlists. The miter of the two
flattened netlists is then combinational, and ABC's ``iprove`` must find it
unsatisfiable. A satisfiable or undecided miter, a mismatch of ports (a
register that lost its name) or a failed step gives ``EQUIVALENCE FAIL``.

``eco/checks/run.sh`` makes the checks in the following table on the B0
final databases and ends with ``B0 CHECKS PASS`` or ``B0 CHECKS FAIL``. It
reads the A0 and B0 databases from ``A0_FINAL`` and ``B0_FINAL`` (default
``build/b0/%/final``), ``%`` standing for the level.

=====================  ===============================================  ===============
Check                  Measure                                          Limit
=====================  ===============================================  ===============
``moved_share``        placed logic cells and macros of A0 moved or     3 %
                       removed in B0
``held_cells_moved``   flops and macros among them                      0
``slvt_share``         SLVT standard cells (``scripts/targets``)        28 %
``hold_buffer_area``   area of ``holdN`` buffers (``scripts/targets``)  under 10 %
``flat_timing_ss/ff``  ``scripts/flat_timing/run.sh --b0`` on the B0    no failed check
                       netlists and SPEF
=====================  ===============================================  ===============

5. Bad cases
============

``eco/checks/run.sh --expect-fail`` runs each case of
``tests/cases/b0/cases.txt`` on the B0 databases and passes only when every
case fails with a FAIL line of its own target. The cases are listed in the
following table.

======================  ===========================================================  ====================
Case                    Bad input                                                    Target that fails
======================  ===========================================================  ====================
``moved_tight``         a moved share limit of 0.01%                                 ``moved_share``
``slvt_tight``          ``tests/cases/targets/slvt_tight.tcl`` (1% SLVT)             ``slvt_share``
``hold_buffers_none``   ``tests/cases/targets/hold_buffers_none.tcl`` (no area)      ``hold_buffer_area``
``flat_hold_margin``    ``tests/cases/flat_timing/hold_margin.sdc`` (400 ps, FF)     ``flat_timing_ff``
``inverter_to_buffer``  the slice's B0 netlist with its first ``INVx1`` made a       ``EQUIVALENCE``
                        ``BUFx2`` (``tests/cases/b0/inverter_to_buffer.sed``)
======================  ===========================================================  ====================
