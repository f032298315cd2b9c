=====================================================================
R82 and R83 The slice's two repair rounds, a fabric route taken up
=====================================================================

1. Runs
=======

The build folder kept R80's and R81's stages from the last session.

* R82: the slice's repair stage on R80's detailed route, run again from its
  start by ``make LEVEL=ioc_slice THREADS=4 ROUTE_THREADS=8 handoff`` on the
  inputs of commit 1656ec8 (the flow of commits 527782e and b3b0de1); it did
  not get past the repair stage.
* R83: the fabric's detailed route on R81's global route at six threads
  beside R82, with the router's snapshot after each pass, then two trials
  that take the route up from the snapshot after its first pass
  (section 3).
* The top was not run: it is built on the partitions' hand-off views, and
  the fabric has no routed database.

2. The slice's repair (R82)
===========================

The stage ran again from its start on R80's route and read the same figures
as in R80 up to its route: setup at SS -29.2 ps on the route's extraction
with the register files scaled by the kit's spread (TNS -263.8 ps, 33
endpoints), +12.2 ps after 56 resized cells and six pin swaps, 228 drivers
sized for slew and ``net10234`` split (10 of its 19 loads behind
``slew_split_0``), 45 cells changed and 376 nets rerouted, the route stage's
marker net among them.

Round 1's route:

* Attempt 1 stopped on DRT-1231 at ``u_ingress.g_slot[0].line_data[379]/SE``,
  as in R80; the 939 nets within 5 um of it were freed.
* Attempt 2 stopped on DRT-1231 at ``u_tracker.cnflt_answered[0][22]/SE``
  after 80% of its first pass, where R80's second attempt had run on; the
  811 nets within 5 um were freed.
* Attempt 3, the last, ended clean: 16,644, 3,464, 2,706, 506 violations
  after its first four passes, 227, 123, 101, 58, 45, 36, 15 and 15 after
  the next eight, none after its thirteenth.

On that route's extraction setup at SS read +1.5 ps and hold at FF
+14.6 ps. The flavour round then swapped 15 drivers and left 13 nets over
135 ps, one of them over the 150 ps limit: ``_15156_``, driven by an
``OA222x2`` already in SLVT, at 170.1 ps. The summary that the flavour round
writes after its swaps read -1473.7 ps at SS and -1155.5 ps at FF; the second
round, on the same database and extraction in a session of its own, read
+1.5 ps, so the figure belongs to the swapping session, whose cause was not
found.

Round 2, since one net was over the limit, repaired its own result: setup
+1.5 ps to +10.0 ps by 17 flavour swaps and three pin swaps, one clock leaf
split (six sinks of ``clknet_1_0__leaf_u_commit.data_clk_clone6``), 11
drivers sized for slew, three hold buffers, 15 cells changed and 110 nets
rerouted. Its route read 4,539, 1,815, 1,569, 468, 239, 149, 87, 87, 12,
12, 10, 3 and 3 violations after its first thirteen passes (the ninth took
about half an hour, the last ones under a minute each), and was
stopped for the session's time in its fourteenth. The repair stage did
not end, so R82 has no final database, sign-off, scan shift or B0 ECO.

Commit 745d9e9 lets a later run of the stage take up a first round made
on the same inputs: ``flow/repair.sh`` keeps the digest of every input of
the stage but itself beside ``repair_round1.odb`` and, when it matches,
starts at the second round. R82's first round was stamped with that digest
by hand, its inputs being those of commit 1656ec8 unchanged.

The targets script was run on the first round's database and its
extraction (``repair_round1.odb``, copied as ``final.odb`` beside
``repair_round1.spef`` as ``final.spef``), a trial on a database that is not
the slice's final one; it fails, since no final SDC stands beside it. Its
figures for the two targets that R79 missed:

.. code-block:: text

   TARGET macro_clock_offset_ss -11.2ps 0.0ps PASS
   TARGET regfile_setup_ss 2.9ps 0.0ps PASS
   TARGET macro_clock_offset_ff -5.5ps 0.0ps PASS
   TARGET regfile_hold_ff 29.4ps 0.0ps PASS

Every register file is clocked ahead of the mean of its launching flops at
SS and FF, ``u_mask.u_macro`` by 26.0 and 14.7 ps (R79: 2.5 and 4.4 ps
after), ``u_bank3.u_macro`` the least, by 11.2 and 5.5 ps. With the register
files scaled by the kit's spread the worst path into them has 2.9 ps
(``u_tracker.state[0][38]`` to ``u_bank0.u_macro/raddr_in[3]``; R79:
-13.2 ps), and hold into them 29.4 ps. Utilization 49.91%, SLVT share 7.53%
and hold buffers 2.37% of cell area pass. The second round changes 15 cells
and 110 nets on top of this database, so the final figures are still to be
read.

3. Taking up the fabric's route from a snapshot (R83)
=====================================================

The fabric's detailed route needs more than a working session (R61: seven
passes in 4 h 22 min at fourteen threads, not converged; R81: two passes in
2 h 42 min at six threads), and a session's end stops every run. R83 asked
the router for a snapshot of its database after each pass
(``set_debug_level DRT snapshot 1``, which writes ``drt_iter<N>.odb``), to
see whether a later session could take the route up from there.

R83's first pass, from R81's global route at six threads beside R82's
repair, took 75.9 minutes (30.0 GB at the end of the pass, 31.1 GB at most)
and ended at 60,416 violations, R81's count; its snapshot is 149 MB. The
route was then stopped, and taken up from the snapshot in two ways:

* ``detailed_route`` on the snapshot, as the route stage would run it again.
  The router treats a database with wires as an incremental route: as its
  source reads, its first three passes route only nets without wires, and
  it repairs markers from the fourth. Its first pass reached 20% of the
  fabric after 17 minutes of routing at 28.0 GB, where the first pass from
  global route had reached it after 4.9 minutes at 19.6 GB, and was
  stopped. A second run of the same, also beside R82, reached 20% after 15
  minutes and then stopped with
  DRT-1231 on two pins without access point
  (``u_forward.g_port[2].u_buffer.g_entry[2].entry_data[230]/D`` and
  ``u_forward.g_port[1].u_buffer.g_entry[0].entry_data[237]/D``), the stop
  that the slice's repair route meets (section 2), here on nets of the
  crossbar's buffers.
* The router's single-step mode (``detailed_route -single_step_dr``, then
  ``drt::step_dr`` with the arguments of the router's own second pass):
  the first step stopped the program on an assertion in
  ``FlexDR::initDR_mergeBoundaryPin``. In the router's source the first
  pass of a run is its initial route, so the arguments of a later pass
  cannot come first.

Neither way takes the route up: three incremental passes at that rate would
cost about as long as the route they follow, and the first stops on pins
without access point. The route stage stays as it was, a run from global
route to the end in one session; the snapshot scripts stay out of the flow.
A check of the markers on the snapshot (``drt::check_drc``) ended without a
report after reading the guides, so where the first pass's violations lie
was not read.

4. Not run or unchecked
=======================

* The slice's repair stage (R82) did not end: its second round was routing
  when the session's time ran out. Its fill, final stage, hand-off views,
  sign-off, scan shift, targets on a final database and B0 ECO did not run.
  The slice's last sign-off stays R79's.
* The fabric has no routed database; its detailed route was not run through
  (R83 stopped after one pass for the trials of section 3).
* The top was not run.
* The cause of the flavour round's -1473.7 ps summary was not found.
