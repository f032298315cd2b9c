# Illite-IOC

Illite-IOC is the snoop-broadcast I/O coherency agent of a four-socket server
I/O hub. Each inbound DMA line write is hashed by line address to one of four
tracker slices, which invalidates every socket's copy by a snoop broadcast,
merges dirty data forwarded by a socket under the DMA bytes, writes the line to
its home socket and returns a completion once the home has ordered the write.
It is built in ASAP7 at 850 MHz as three levels: `ioc_slice` (placed four
times), `ioc_fabric` and the top `illite_ioc`, with 24 register-file macros.

**Status: not signed off.** The design is on floorplan revision 2: four
slice columns side by side under a full-width top strip, the fabric above the
strip and a row of port buffers along the north edge, in a die of 470.88 x
235.44 um (110,864 um2 against the goal of 111,000).

The RTL changed after the freeze in four places, each with a bench test
that fails before the change and passes after it.

* Top, register ring: forwarded words are kept apart from the agent's own
  answers, so no word of another agent is lost or split, and a forwarded
  word leaves within seven ring cycles (commit 70629ba).
* Top, DMA ingress: lines wait in a pool of eleven shared by the slices, so
  a slice without credit no longer stops the others (commits ccc4282,
  5374255), and each pool entry's clock gate opens on `dma_ready` and the
  entry named to fill (commit 8479141).
* Slice, completions: an entry with an FWDM answer hands its completions to
  the top only once its REL has left on its ports, so a core reset can no
  longer take back a line whose write the root port has seen complete; the
  first completion is on `cpl_` at least six cycles after the REL, three
  more than a reset needs (commit dad27e4).
* Slice, commit order: the commit prefers a line for another home than the
  line last read out, so that lines for a busy home no longer hold a slice's
  `wr` credits while another home idles; with every answer at 64 cycles and
  16 page-aligned streams the agent now takes one line a cycle (commit
  83f06f3). The fabric's RTL is unchanged.

No layout carries all four. The last finished layout is R88's slice (commit
5e4f3b5), which has neither slice mend; no fabric or top of revision 2 has
been routed, so the ring and ingress repairs have not been laid out either.
The current sources stand as follows.

* Slice: R92, with both slice mends on the flow of commit
  01f28cb, reached global route at +11.8 ps of setup at SS and +13.5 ps of
  hold at FF with no overflow and 35,581 cells, and its
  detailed route read 123 violations after 13 of its 40 passes when it
  was stopped (R80 on the RTL before the mends: 23
  after 13). The fabric's and top's placement mends below change scripts
  that every level reads, so the slice was laid out again from its
  placement on them (R96, commit 5f0436b): +11.2 ps of setup and +11.3 ps of
  hold at global route, an overflow of 15 in its first global route, and its
  detailed route running at this stop. Its repair, ECO, final stage and
  sign-off have not run on the current sources.
* Fabric (RTL unchanged since its last layout): R90 rebuilt it to global
  route, +3.4 ps at SS and +0.9 ps of hold at FF, overflowing by 63 in its
  first route with 610 of its 784 congested places at x = 260 to 280 um.
  There 2,600 nets cross against room for 2,681, about 1,230 more than the
  pin plan needs, most of them hold buffers on input ports placed across
  the cut and the incoming logic, which sits on it. Keeping the input port
  chains between their ports and loads and x = 268 to 276 um free during
  global placement (commits c053784, 7708263) brought the overflow to 16
  and the congested places to 112, at -6.3 ps of setup at SS inside the
  incoming logic (R93); no route has run on it. The fabric's detailed route
  has never converged (best R61: 3,532 violations after seven passes), and
  a route cannot be taken up in a later session (R83).
* Top: the ingress order flops held over slice 0 during global placement
  (commit 5f0436b) cut the overflow on the clock-tree views of R90 and R92
  from R85's 3,111 to 2,681 and its congested places at the middle from 857
  to 449, at +10.3 ps of setup at SS and +14.9 ps of hold at FF (R95). What
  is left there is the line bus header, the completion tags, the pool's
  clock-gate trees and the DMA port nets. No top of revision 2 has been
  routed.

The fabric and top figures at sign-off below are revision 1's. The B0 ECO
and its sign-off are part of `make signoff` (commit 26c0749) and have not
finished on revision 2. The records are `runs/r09_floorplan_revision2.rst`
to `runs/r23_completion_order_and_crossings.rst`.

![Top of revision 2 at global route on the clock-tree views of R92's slice and R90's fabric, with the ingress order flops held over slice 0 (R95, commit 5f0436b), 471 x 235 um: the fabric above the top strip and four slice columns below; partitions grey, flip-flops orange, logic blue, buffers green](runs/layout_illite_ioc.png)

## Targets and results

Figures name their run in `runs/README.rst` and the commit whose inputs made
it. Setup is at SS with 5% derates and 35 ps uncertainty, hold at FF. Rows
marked revision 1 come from the strip floorplan that revision 2 replaces
(R21 to R24, commit d69d7f4).

The register files have a typical-only Liberty view (0.7 V, 25 C), read at
every corner and derated by 10% in the slice's SDC. Every setup, hold, slew
and clock figure of the slice, and of the top and flat timing through the
slice, rests on that view and is an estimate, marked (est.) below. The kit's
own flops spread much wider between corners (DFFHQNx1 clock-to-output 68.9,
46.9 and 33.8 ps at SS, TT and FF), so the 10% derate is not shown to cover
SS and FF. The register-file row below reports the worst register-file paths
again with that spread.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Outline | 2:1, long edge north, at most 111,000 um2 | 470.88 x 235.44 um, 110,864 um2 | floorplan, eeac705 |
| Global route overflow | none | slice 0 on the RTL with both slice mends (R92), 12 (R80), 16 (R73), 14 on the grid of 10b621b (R59; 7 in R49, revision 1: 33,049), fabric 16 with its input port chains kept between port and loads and x = 268 to 276 um kept free in global placement, 112 congested places after the repairs (R93), 28 with the chains alone (R94), 63 with 784 congested places, 610 at x = 260 to 280 um (R90), 67 with the crossing band of M3 straps, whose global route lists 705 congested places after its repairs (R81), 112 (R74), 96 (R52; 98 in R47, 1,147 in R42, revision 1: 9), top 2,681 on the clock-tree views of R90 and R92 with the ingress order flops held over slice 0 in global placement, 449 of its 813 congested places at x = 200 to 240 um (R95), 3,111 on the clock-tree views of R80 and R81, 857 of its 1,080 congested places at x = 200 to 240 um (R85), 2,807 in its first route on the clock-tree views with the strip's new supply grid, whose via pads the global router does not count (R78), 2,685 (R77), 2,508 (R76), 2,949 with the first ingress pool (R75), 336 before the pool (R56; 306 in R53, 274 in R51, 966 in R50; revision 1: 135,044) | R92, R93, R94, R90, R95, R85, R80, R81, R73, R74, R78, R77, R76, R75, R59, R49, R52, R47, R42, R56, R53, R51, R50 |
| Placed / global-route WNS at SS | within about 5% of the period | slice (est.) +11.8 ps at global route on the RTL with both slice mends (R92), +10.4 ps with the completion mend alone (R91); fabric -6.3 ps at global route with the mends of R93 (TNS -23.7 ps), -13.0 ps with the chains alone (R94), +3.4 ps (R90); top (est.) +10.3 ps at global route on the clock-tree views of R90 and R92 (R95), +7.1 ps on the clock-tree views of R80 and R81 (R85); slice (est.) +11.4 ps at global route with the register files scaled by the kit's corner spread, -29.2 ps on its route's extraction and +12.2 ps after the repair's sizing on it (R80), +10.1 ps at global route (R73, R59; -34.9 ps extracted after its route), fabric +7.0 ps at global route (R81), +3.0 ps (R74; +6.8 / +10.5 ps in R47, R52), top (est.) +17.0 ps at global route on the clock-tree views (R78), +13.0 ps with the pool's clock-gate enables off `dma_valid` (R77), -4.8 ps before (R76), -30.2 ps with the first ingress pool (R75), +10.1 ps before the pool (R56) | R92, R91, R93, R94, R90, R95, R85, R80, R81, R73, R59, R74, R47, R52, R78, R77, R76, R75, R56 |
| Horizontal use at the crossbar cut and the top strip | about 60% | fabric middle 56.8% (M4 66.5%), top strip 47.7% east of slice 0 and 53.8% at its middle | R29, R30 |
| Detailed route | no violation | slice on the RTL with both slice mends: 123 violations after 13 of 40 passes when it was stopped (R92); slice: the repair's second round routed clean after eighteen passes (R84), its first round clean in its third attempt (R82); one M3 spacing marker left after 40 passes, 3 h 12 min at eight threads, which the repair stage routes anew (R80), none after 28 passes, 3 h 49 min (R73); none after 17 passes on the grid of 10b621b, and its repair's route none in its third session (R59); none after 23 on the earlier grid (R54); fabric with the crossing band of M3 straps 60,416 after its first pass and 22,307 after its second, stopped for time (R81), 60,416 again after one pass, and no route taken up from that pass's snapshot (R83); 3,532 after seven passes on the new die, stopped for want of convergence (R61); the fabric on the M3 grid of 92a02c0 64,574 after its first pass and 41,498 at 60% of its second, stopped, and that grid dropped (R70), 10,969 after four on the die of 466.56 um (R37); top not routed | R92, R84, R82, R83, R80, R81, R73, R59, R54, R57, R61, R70, R37 |
| Setup at sign-off, SS | no violation | slice (est.) +1.5 ps on the first repair round's final database (R87), +10.4 ps (R79), +0.09 ps on the grid of 10b621b (R60); -151.4 ps behind R57's repair buffers (R58); revision 1: fabric -32.1 ps, top -184.6 ps | R87, R79, R60, R58; R22, R23 |
| Hold at sign-off, every corner | no violation | slice (est.) +12.8 ps (R87), +10.0 ps (R79), +14.3 ps at FF (R60); revision 1: fabric none, top -40.7 ps FF | R87, R79, R60; R22, R23 |
| Signal / clock slew | 150 ps / sign-off's clock limit (60 ps at TT) | slice (est.) 12 pins at SS, 8 at TT and FF, up to 195.5 ps, clock slew within the limit (R88); one pin at 170.1 ps at SS (`_15156_`'s load) and six clock sinks of one leaf at 67.1 ps at TT (R87); 9 pins at SS and FF, 8 at TT, up to 178.9 ps at FF, all loads of one net that the repair's route drew anew (R79), clock slew 42.8 ps at TT; 237 pins up to 258.8 ps (R60); revision 1: fabric 124 pins, clock 86.1 ps; top 3,495 pins, port skew 69.5 ps against 58.8 ps | R88, R87, R79, R60; R22, R23 |
| Routing, LVS, DRC at sign-off | none | slice routing, LVS and DRC pass (R87, R79, R60); R58: DRC 63 markers of M6.W.2 on the 0.864 um straps; revision 1: fabric 5,113 shorts, 2,262 LVS shorts, 930 DRC; top 4,132 shorts, 65,148 DRC, LVS not measured by the command | R87, R79, R60, R58; R22, R23 |
| Top LVS stand-in (own, `scripts/top_lvs`) | no open, no short | revision 1: 0 opens, 568 shorted layout nets joining 3,867 nets; six bad cases fail as they must | R23's top |
| Static IR drop | slice and fabric 1%, top 2%, chip 3% per rail | slice VDD 0.677%, VSS 0.966% (R79), 0.670% / 0.965% on the grid of 10b621b (R60); top strip (est.) up to 21.2 mV VDD and 24.7 mV VSS at the pool from the flow's own analysis on R78's placement with modelled bumps, against 21.5 / 22.7 mV for the grid it replaced (not sign-off); slice 0.67% / 0.97% on R40's grid (R58); R34: VSS 5.87%, VDD 3.28% at register files; fabric with the crossing band of M3 straps: worst 29.5 mV VDD and 28.2 mV VSS from the flow's own analysis on one placement (FF, 250 mW, not sign-off), against 29.2 / 26.4 mV with R52's grid and 70.8 / 69.0 mV with M3 straps throughout (R81); on R52's grid 0.85% / 0.90% in R67's analysis at placement (0.81% / 0.87% on the M3 grid of 92a02c0, since dropped); revision 1: fabric 0.53%, top 317% on an unjoined rail | R79, R78, R81, R60, R58, R34, R67; R22, R23 |
| Utilization | slice 52%, fabric at most 50% | slice 50.7% at global route on the RTL with both slice mends (R92); slice 49.91% on R87's final database, 49.89% on R79's (49.93% in R60); fabric 42.3% at global route (R81, R47) | R92, R87, R79, R60, R81, R47 |
| SLVT share | at most 28% of cells | slice 6.8% at global route on the RTL with both slice mends (R92); slice 7.53% (R87), 7.49% (R79), 7.27% (R60); fabric 4.5% at global route (R81; 4.6%, R47) | R92, R87, R79, R60, R81, R47 |
| Hold buffers | under 10% of cell area | slice 2.47% at global route on the RTL with both slice mends (R92); fabric 4.18% at global route with the mends of R93 (4.65%, R90); top 3.53% at global route on the clock-tree views of R90 and R92 (R95); slice 2.37% on R87's final database, 2.31% on R79's, 2.38% (R60); fabric 4.58% at global route (R81), 4.43% (R74); top 5.44% at global route on the clock-tree views of R80 and R81 (R85), 5.21% (R78), 4.24% (R76), 8.07% (R56) | R92, R93, R90, R95, R87, R79, R60, R81, R74, R85, R78, R76, R56 |
| Register files clocked ahead of their flops | every macro, SS and FF | slice (est.) every file ahead on R87's final database, by 11.2 ps at SS and 5.5 ps at FF at the least (`u_mask` 26.0 / 14.7 ps); missed on R79's: slice (est.) `u_mask.u_macro` 2.5 ps after its launching flops at SS and 4.4 ps at FF (R79); after R80's tree, on placement estimates, every file at least 13.5 ps ahead; every macro ahead in R60 (-3.8 / -1.8 ps at the least) | R87, R79, R80, R60 |
| Register-file paths, register files derated by the kit's corner spread (1.54 late at SS, 0.68 early at FF) | no setup or hold miss | slice (est.) +2.9 ps setup at SS (`u_tracker.state[0][38]` to `u_bank0.u_macro/raddr_in[3]`) and +29.4 ps hold at FF on R87's final database; missed on R79's: slice (est.) -13.2 ps setup at SS (`u_tracker.wr_started[18]` to `u_bank0.u_macro/raddr_in[3]`), +31.3 ps hold at FF, extracted (R79); +22.9 / +32.0 ps at global route on placement parasitics (R73) | R87, R79, R73 |
| Channels | at most 12 um | 3.456 um between columns, 5.184 um at the west end and 6.048 um at the east end | floorplan, eeac705 |
| Scan shift, every chain | flushes | slice 8 chains pass on R88's final database (67 s) and on R79's (988 cycles), and on R59's (R60); revision 1: every level | R88, R79, R60; R24 |
| Four-state reset | no control output unknown | pass on the RTL of 2ffe597 and of 04d0ab0; revision 1: each level's synthesized netlist (R24). No final netlist has been simulated (`scripts/xreset/run.sh final` joins the three and has not run yet) | xreset at 2ffe597; R34; R24 |
| Sustained DMA rate | 100 lines per 100 cycles | 100.0, and 100.0 with 4, 8 and 16 page-aligned streams, with 16 page-aligned streams and every answer at 64 cycles (99.50 before the commit-order mend, at 9c8836f) and with 8 streams meeting in one slice each turn (before the ingress repair 99.0, 94.5, 98.4 and 60.6 at 73c18a4) | bench at 01f28cb; 5374255 |
| Rate, random addresses / one home / answers at 64 cycles | recorded | 100.0 / 50.7 / 100.0 at 01f28cb (R34: 97.4 / 50.1 / 100.0) | bench at 01f28cb; R34 |
| Cells | slice about 22,000, fabric 20,000, top 10,000, all 118,000 | slice 35,581 at global route on the RTL with both slice mends (R92), fabric 73,700 at global route with the mends of R93 (74,605, R90), top 32,262 at global route on the clock-tree views of R90 and R92 (R95); slice 34,795 on R87's final database, 34,768 on R79's (34,791 at global route, R80; 34,764, R73); fabric 74,505 at global route (R81; 74,452, R74); top 33,516 at global route on the clock-tree views (R85; 33,376 in R78, 32,574 in R76, 18,662 before the pool, R56) | R92, R93, R90, R95, R87, R79, R80, R73, R81, R74, R85, R78, R76, R56 |
| Macros | 24 | 24 (six in each slice) | floorplan |
| Coverage | 90% lines and branches | slice pass; revision 1: slice 100% / 99.58%, fabric 100% / 98.86%, top 99.83% / 98.68% | R34; R21, R22, R23 |
| Mutants | 26 of 30, 14 of 20 | top's bench with every level, CI draw on 01f28cb: 30 of 30 and 19 of 20, one proved equivalent; the survivor drops the reset of `u_slice1`'s tracker `beats`, which every INV clears before the tally reads it, so no test can see it; top's bench with every level: 50 of 50 with the CI draw, two more proved equivalent (bench of ba031e6; the draw on 707f6c6 left one survivor); slice 30 of 30 and 20 of 20 (c2db733); revision 1: fabric 28 of 30 and 20 of 20, top 30 of 30 and 19 of 20 | 01f28cb, ba031e6, c2db733; R22, R23 |
| Sign-off (`signoff run`, every level) | SIGNOFF PASS | no level run on the current sources; slice SIGNOFF FAIL on R88 (commit 5e4f3b5, before both slice mends)'s final database: 26 checks pass, clocks, slack, routing, drc, LVS and IR among them, electrical fails on 12 pins at SS up to 195.5 ps (R88); SIGNOFF FAIL on R87's final database, built from the first repair round in a copy of the tree: 25 checks pass, slack, routing, drc, LVS, IR, bench, gatesim, coverage and mutants among them, clocks fail on six sinks at 67.1 ps at TT and electrical is open on one load at 170.1 ps (R87); SIGNOFF OPEN on R79's database: 26 checks pass, slack, drc, routing, LVS, IR, clocks, bench, gatesim, coverage and mutants among them; electrical open on one net's slew (R79); SIGNOFF FAIL on R59's database (R60); fabric and top not run on revision 2 | R88, R87, R79, R60 |
| B0 ECO | 10 ps hold, 120 ps slew, at most 3% of cells moved | scripts and configurations written; on revision 1's databases the ECO moved 2.34% / 0.32% / 0.54% of cells and held hold at +10.0 ps before routing, and no level reached a routed B0 database | R36 |

The cell counts are well over the plan's estimates. The fabric holds its
socket and slice credits in flip-flops (18,700), and repair and the clock tree
add about a third in buffers at every level. They are reported, not cut.

The project's own checks cover what `signoff` does not measure: utilization,
channels, SLVT share, hold-buffer area, register-file clock offset, insertion
delay and skew (`scripts/targets/`), the chip's IR drop shares
(`scripts/targets/ir_shares.sh`), flat timing across the hierarchy at SS and
FF (`scripts/flat_timing/`), scan shift through every chain
(`scripts/scan_shift/`), the four-state reset simulation (`scripts/xreset/`),
the top's own LVS from its GDS with every child taken as its LEF pins
(`scripts/top_lvs/`, standing in for the command's LVS of the whole chip,
which needs more than this machine's 47 GB), the floorplan
(`scripts/check_floorplan.sh`) and the B0 checks (`eco/checks/`). Each has bad
cases under `tests/cases/` that it must fail.

The RTL was frozen and has since changed five times: each slice entry's
retry count, which reached only record bits that no read uses, was removed
(commit 04d0ab0), the top's register ring and DMA ingress were repaired
(commits 70629ba, ccc4282, 5374255 and 8479141), and the slice's completion
and commit order were mended (commits dad27e4 and 83f06f3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `slice/`, `fabric/`, `top/`, wrappers in `lib/` |
| `sim/` | behavioural models of the register-file macros |
| `tb/` | self-checking top-level testbench and reference model |
| `tests/cases/` | directed cases written for this design |
| `model/` | Murphi models of the protocol and the slice pipeline |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and level settings |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Sign-off is the installed `signoff` command (version 1.6d); only
its verdict SIGNOFF PASS counts as signed off. The protocol models need the
Debian package `rumur`.

## Use

The test command, which CI runs, is

    make ci

Other targets:

| Command | Result |
|---|---|
| `make LEVEL=ioc_slice final` | one level to GDS (stages `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `eco`, `fill`, `final`) |
| `make LEVEL=ioc_slice handoff` | a partition's hand-off LEF and Liberty, which the top is built on, and a level's SDC of each mode, from its final database |
| `make LEVEL=ioc_slice abstract` | a partition's views from its clock tree stage, for an early top (`TOP_VIEWS=abstract`) |
| `make b0` | the B0 ECO of every level on copies of the A0 final databases, with its reports, equivalence and checks (`eco/`) |
| `scripts/top_lvs/run.sh` | the top's own LVS stand-in, and with `--expect-fail` its bad cases |
| `make signoff` | every level to GDS and its B0 ECO, then `signoff run` on each level's A0 and B0 configuration and the project's own checks (`scripts/signoff.sh`) |
| `make views` | each revision's hand-off views, copied only where that level's sign-off verdict (PASS, or OPEN with every miss pending) is newer than its database |
| `make bench` | the testbench on the RTL at every level, through sign-off |
| `make model` | the protocol models (outside CI) |
| `make LEVEL=ioc_slice check-floorplan` | floorplan and scan targets of a placed level |

A stage reruns when the content of its inputs changes. `build/` is a link to a
folder outside the checkout, made by hand.
