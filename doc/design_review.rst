========================
Illite-IOC Design Review
========================

1. Findings
===========

The architecture of Illite-IOC was reviewed before design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the protocol. Rows DR-1 to DR-12 come from that review, rows R2-1
to R2-5 from a second pass over the architecture, and rows FP-1 to FP-5 from the
review of floorplan revision 2 against the budgets. Every row states a case that
fails without its fix.

The findings are listed in the following table. Rule and section numbers refer
to the *Illite-IOC I/O Coherency Agent Specification*, where the rules are
those of its section 4.2. The message model (``model/ioc_message.m``) and the
pipeline model (``model/ioc_pipeline.m``) are run by ``make model``, and a
bench run is a testbench run selected by ``+test=NAME``.

=====  ========================================  ========  ============================================  ========================
Row    Failing case                              Severity  Fix                                           Covered by
=====  ========================================  ========  ============================================  ========================
DR-1   An entry freed while its ``wr`` beats     high      The entry stays allocated until the home has  message model, bench run
       wait for home credits lets an incoming              ordered the write, as for R2-1, and snoops    wrhold
       snoop be answered I, so a socket reads              of its line are answered CNFLT or held until
       the old line from memory.                           then (rules 1 and 2).
DR-2   A snoop answered I while FWDM data is in  high      A snoop is answered I only while its line     message model, bench run
       flight loses the forwarded bytes, and               has no active entry or the entry's first      isnrace
       CNFLT answers in both directions retry              INV is not yet sent, and CNFLT from the
       for ever.                                           cycle its first INV is sent, recorded for
                                                           each socket. A CNFLT from a socket that was
                                                           answered CNFLT counts as I (rules 1, 3 and
                                                           11).
DR-3   The tally closes on the fourth answer     high      The tally counts written FWDM beats and       pipeline model, bench
       before the FWDM beats reach the banks,              closes only when both are written (rule 4).   run merge
       so COMMIT sends stale bytes with every
       byte enabled.
DR-4   A write that combines in the cycle of     high      A combine-pending flag holds the close and    pipeline model, bench
       the tally close or of the merge's mask              the mask read, and the merge ORs in mask      run combine
       read loses its bytes and its completion,            bits written in the cycle of its read (rule
       because the macro returns the old word.             7).
DR-5   A core reset alone overruns the sockets'  high      A core reset is a link reset with the socket  bench runs core_reset
       queues, drops queued incoming snoops and            end reset with it, each credit counter        and credits
       lets a late FWDM merge into a new line              starts at zero (specification, section
       with the same id.                                   2.3), and an answer that names no entry in
                                                           SNOOP is dropped and counted (rule 9).
DR-6   A two-line slice ingress stalls the line  high      Each slice has a four-line ingress.           bench runs workload and
       bus to the four slices, to about 43%                                                              random
       with three aligned streams and on 37% of
       lines with random addresses.
DR-7   A 30.2 um slice strip has no room for a   high      Strips are sized from 52% with macros         synthesis area report,
       28 um macro and its halo, and the slice             counted (about 31.5 um), and each macro       floorplan check in CI
       utilization with macros is 55.6%.                   stands against a strip edge with its halo
                                                           inside. ``ENTRIES`` = 40 is taken only with
                                                           a floorplan of its own.
DR-8   The entry count alone overstates the      medium    Four rate bounds are stated (specification,   bench runs workload,
       rate, since one home runs at 50%,                   section 8), ``snp`` credits return on         random and onehome
       ``snp`` credits returned on answer give             receipt and ``HOME`` resets to interleave
       0.23 line a cycle and each retry takes a            lines over four sockets.
       snoop slot.
DR-9   A write that cannot combine waits at the  medium    Such a write takes a new entry, chained in    message model, bench run
       head of its slice ingress and stops the             WAIT behind the older one (rule 7).           combine
       line bus for about 67 cycles in every
       group of eight records.
DR-10  A scan chain that mixes ``clk`` and       medium    The ``ring_clk`` flops form a separate chain  scan shift simulation,
       ``ring_clk`` flops fails shift hold, and            with ports timed to ``ring_clk``. SE is       sign-off timing in shift
       shift paths behind clock gates whose SE             driven by ``scan_en``, which the SDC leaves   mode
       is held by ``test_mode`` are not                    free.
       repaired.
DR-11  A partition IR run fed at its M6 straps   medium    A partition's supply pins are the via-stack   partition IR runs, top
       treats them as ideal and hides about 1%             landing points, at most 20 um apart along     IR run
       of lateral drop.                                    each strap.
DR-12  A ring read across a core reset returns   low       Any ring access to a core register in flight  bench run core_reset
       zeros as good data.                                 at a core reset completes with status
                                                           ``CORE_RESET``.
R2-1   An entry freed when its last ``wr`` beat  high      The entry is freed and completes only when    message model, bench run
       leaves the port, before the home has the            the home returns the credit of the second     wrhold
       write, lets another socket read old                 beat, which it does once the write is
       data.                                               ordered ahead of later reads (specification,
                                                           sections 3 and 4.1).
R2-2   When the hub's two agents write one       high      Fixed by a socket duty. An INV from the       message model with two
       line, an INV of the second agent finds              other agent that finds the line staged is     agents (model run
       the line staged for the first, and the              held by the socket until the REL or RET of    message_agents)
       second agent's merge overwrites the                 the line, and then answered by its state
       first agent's completed DMA bytes.                  (specification, section 3). The model with
                                                           two agents fails with FWDM again or CNFLT
                                                           and passes with the held INV.
R2-3   A retry after an FWDM leaves the socket   high      RET returns the staged line to its socket,    message model, bench run
       without its line, so the next write                 modified, on every retry (rule 6).            retry
       replaces the only current copy with
       older data.
R2-4   A receiver that leaves reset before its   high      Link levels ``skt*_link_up``,                 bench runs core_reset
       sender grants initial credits that the              ``skt*_peer_up``, ``slice_up``, ``fab_up``    and credits
       sender, still in reset, loses.                      and ``top_up``. A receiver grants credits
                                                           only after it sees its sender's level
                                                           (specification, section 2.3).
R2-5   A home that receives a CNFLT cannot tell  high      ``wr`` carries ``wr_cnflt``, one bit for      message model, bench run
       whether the agent's write that it waits             each socket answered CNFLT, and snoops that   isnrace
       for has already arrived or is still to              arrive after the first ``wr`` beat are held
       come.                                               until the entry is freed (rules 1 and 2).
FP-1   The top strip cannot carry the line bus   high      The top strip is at least 24 um tall (25.92   top global route
       at 20 um: about 720 long nets cross it              um), confirmed at the first top global        (horizontal use of the
       east of slice 0, 60% of its horizontal              route.                                        top strip, R30)
       tracks before its own logic.
FP-2   About 1,490 horizontal nets cross the     high      The fabric is sized by this cut (a core of    fabric global route
       fabric's middle, 71% of M4 and M6 on a              about 71 um at 60% of M4 and M6), not by its  (overflow and use at its
       57.4 um core, 75% after the straps.                 cells.                                        middle, R29, R42, R47)
FP-3   The fabric misses 50% once its crossbar   medium    Taken up by FP-2's height.                    target utilization of
       is buffered.                                                                                      the fabric's final
                                                                                                         database
FP-4   Via stacks from M8 alone reach 2 of       medium    Vertical M7 supply straps over every          partition IR runs, chip
       every 16 slice M6 straps, which triples             partition cross each M6 strap, at 12.864 um   IR shares
       the lateral drop along M6.                          so that the four slice instances share their
                                                           landing points.
FP-5   Scan ports on the west edge lie 340 to    low       Slice scan pins at the north end of the       top sign-off timing and
       480 um of top wire from slice 3's chains            slice's west edge, and the top's chain ports  flat timing in func and
       (205 to 385 ps against 230 ps).                     of slices 2 and 3 and the fabric's chains 4   shift
                                                           to 7 on the east edge.
=====  ========================================  ========  ============================================  ========================

The two-agent case rests on a socket duty that the agent cannot check at its
ports, and the bench has one agent, so the message model is its only cover.

2. Checked and within budget
============================

The following were worked through and found within budget: the north-edge pins
(42% of M5 tracks and 12% of M7), the one-cycle CAM decision (about 870 of
1,090 ps at SS), the nine-cycle incoming snoop answer (7 register stages), the
port budgets, wire delay down the strips (about 12 ps over 115 um of M7), macro
hold with one delay cell on each input (about 1.1% of slice cell area) and the
SLVT share at 1,176 ps. M7 over slice 0 was estimated at about 75% of
global-route capacity. The top's global routes do not confirm it: they
overflow on M7 (11,699 of 135,044 in R23), on M6 in the top strip and on M3
and M5 at the partitions' pin edges, and this row stays open with the top's
routing.

3. Status
=========

The table names the covering test or run of each row. Every covering bench run
passes on the design as committed, and every model run passes (the message
model in one and two agents, the pipeline model), with each earlier rule that
a row replaced failing its replay (*Illite-IOC Protocol Models*).

DR-10 and DR-11 have been run on the routed design. The scan shift
simulation flushes every chain of every level's final database, the top's
``ring_clk`` chain of 311 flops among them, and sign-off's shift mode shows no
setup miss. Its hold misses in shift mode are the same paths as in ``func``
(R21 to R24). The partition IR runs with supplies at the via-stack landing
points pass at the fabric and fail at the slice's register files (3.38% on
VSS against 1%), where the drop is at the macro's own supply pins rather
than across the grid (R21, R22). The top's IR run fails on VSS at a stretch of
its strip's M1 rail that is not joined to the grid (317%), and the drops of
slice and top added at the slices' terminals reach 3.37% on VDD and 5.57% on
VSS against the 3% of the chip (R23, R24).

Floorplan revision 2 was judged at placement and global route of every level
before detailed routing (*Illite-IOC Run Table*, runs R25 to R31). FP-1 holds:
772 nets cross the top strip east of slice 0, on 47.7% of its M2, M4 and M6
tracks, and 870 at its middle (53.8%), against 60% (R30). FP-2 held only in
part on that plan, whose fabric core was 69.66 um tall. 2,469 nets crossed the
fabric's middle on 56.8% of the horizontal tracks (M4 66.5%, M6 51.1% before
the straps), and its global route left 666 overflows, all near that cut and
the south pins at the die's centre (R29). The plan now gives the fabric a core
of 71.82 um by widening the end channels to 5.184 um (west) and 6.048 um
(east), with the slices unchanged. The die grows to 470.88 x 235.44 um
(110,864 um2), within the 111,000 um2 outline. The fabric's first global
route on it still overflowed by 1,147, at its middle and in the half next to
the slices, where the placer had gathered the snoop and answer hub of all
four slices (R42). With that area kept free during global placement the hub
forms further north and the overflow falls to 98, most of it near the east
end of the socket header pins (R47), so FP-2 holds in part. FP-4 holds for
the slice's standard cells, which stay within 0.96% with supplies at the
landing points (R34); its register files miss for a cause of their own, the M5 straps over
them (*Illite-IOC Run Table*, R34). FP-3 waits for the fabric's final database
and FP-5 for the top's sign-off.
