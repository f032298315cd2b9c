# Illite-IOC

Illite-IOC is the snoop-broadcast I/O coherency agent of a four-socket server
I/O hub. Each inbound DMA line write is hashed by line address to one of four
tracker slices, which invalidates every socket's copy by a snoop broadcast,
merges dirty data forwarded by a socket under the DMA bytes, writes the line to
its home socket and returns a completion once the home has ordered the write.
It is built in ASAP7 at 850 MHz as three levels: `ioc_slice` (placed four
times), `ioc_fabric` and the top `illite_ioc`, with 24 register-file macros.

**Status: not signed off. RTL frozen.** Every level has been taken from a clean
checkout through every stage to GDS (one detailed routing pass each) and
through a full `signoff run` in every mode (R21 to R23, commit d69d7f4), and
every failing check now has a row of `signoff/pending` with its figure. The
slice's run ended SIGNOFF OPEN, the fabric's SIGNOFF FAIL (its pending rows
were added after the run) and the top's run was stopped by the kernel for
memory in its LVS and DRC checks, after every other check had ended. The top's
LVS needs more memory than this machine has, so it is listed as a fault of the
command's reach (a `tool:` row) with no own check standing in yet. No level has
SIGNOFF PASS. The misses are setup, hold, slew, routing, LVS shorts and DRC,
the slice's and the top's IR drop, clock slew in the partitions, and at the top
port skew, the socket nets' parasitics and the partitions' views. The record is
`runs/r08_every_level_signoff.rst`.

![Routed top, 418 x 209 um: the fabric, the top strip and four slices; partitions grey, flip-flops orange, logic blue, buffers green, filler light grey](runs/layout_illite_ioc.png)

## Targets and results

Figures name their run in `runs/README.rst` and the commit whose inputs made
it. Setup is at SS with 5% derates and 35 ps uncertainty, hold at FF. R21 to
R24 ran on commit d69d7f4.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Placed WNS at SS, every level | no worse than -59 ps | slice +6.4 ps, fabric -4.3 ps, top +69.9 ps | R05, R06 (9a2fca7), R09 (d39838d) |
| Core clock after the tree | 850 MHz (1.176 ns) | slice -155.7 ps, fabric -12.5 ps, top -104.8 ps (flow SDC's `scan_en` paths aside) | R07, R08 (f13b379), R10 (d39838d) |
| Hold after the tree (FF) | no violation | slice +10.2 ps, fabric +8.6 ps, top +14.5 ps | R07, R08, R10 |
| Global route overflow | none | fabric 9, slice 33,049, top 135,044 | R21, R22, R23 |
| Detailed route (router's count, one pass) | no violation | slice 162,926, fabric 40,033, top 281,734 | R21, R22, R23 |
| Setup at sign-off, SS | no violation | slice -336.8 ps (1,001 endpoints), fabric -32.1 ps (87), top -184.6 ps (15) | R21, R22, R23 sign-off runs |
| Hold at sign-off, every corner | no violation | slice -31.5 ps FF (125), fabric none, top -40.7 ps FF (139), -16.3 ps TT (50) | R21, R22, R23 sign-off runs |
| Flat timing across the hierarchy | no violation | SS setup -354.8 ps (3,064 endpoints, all inside slices; worst across a boundary -2.8 ps), hold -58.2 ps; FF setup +162.0 ps, hold -59.8 ps (562 endpoints, worst `scan_in[23]` into slice 2); 2,992 socket nets with partial parasitics | R24 |
| Signal / clock slew | 150 ps / sign-off's clock limit (60 ps at TT) | signal pins over at SS: slice 2,024 (worst 645.8 ps), fabric 124 (333.3 ps), top 3,495 (503.2 ps); clock at TT: slice 113.5 ps (16 pins), fabric 86.1 ps (15), top within; top port skew 69.5 ps against 58.8 ps at SS (26 registers) | R21, R22, R23 sign-off runs |
| Routing, LVS, DRC at sign-off | none | slice 19,469 shorts, 67,796 rule violations, 978 LVS shorts, 4,696 DRC; fabric 5,113 shorts, 29,615 rule violations, 2,262 LVS shorts, 930 DRC; top 4,132 shorts, 48,564 rule violations, LVS not measured (the command's trace of the whole chip needs more than the machine's 47 GB), 65,148 DRC | R21, R22, R23 sign-off runs |
| Static IR drop | 3% per rail over the chip, shared as slice 1%, fabric 1%, top 2% | slice VSS 3.38% (23.7 mV) at a register file; fabric 0.53%; top VSS 317.3% on a strip rail not joined to the grid, VDD 2.83%; over the chip, slice and top added at the slices' terminals, VDD 3.37% and VSS 5.57% | R21, R22, R23 sign-off runs, R24 |
| Clock insertion and skew, SS | recorded; skew within port limits | slice 361.8 ps mean, 96.4 ps skew; fabric 357.0, 72.7; top `clk` 652.6, 117.0, `ring_clk` 125.7, 11.0; across levels 78.4 ps between means (flat) | R24 |
| Register files clocked ahead of their flops | every macro, SS and FF | u_bank1 2.7 ps after at SS, u_bank3 5.0 ps after at FF | R24 |
| Sustained DMA rate | 100 lines per 100 cycles | 100.0 | bench run workload, e6381f6; every sign-off bench run of R21 to R23 |
| Rate, random addresses / one home / answers at 64 cycles | recorded | 97.4 / 50.1 / 100.0 | bench runs random, onehome, e6381f6 |
| Slice cells | about 22,000 | 26,411 synthesized, 36,441 placed at the final stage at `ENTRIES` = 32 | R21 |
| Fabric cells | about 20,000 | 43,057 synthesized, 64,707 placed at the final stage | R22 |
| Top cells of its own | about 10,000 | 7,309 synthesized, 17,191 placed at the final stage | R23 |
| Unique / all placed cells | 52,000 / 118,000 | 118,339 / 227,662 at the final stage | R21 to R23 |
| Macros | 24 | 24 (six in each slice) | R05 |
| Utilization | slice 52%, fabric 50% | slice 56.55%, fabric 58.88% on their final databases | R24 |
| Outline | 2:1, long edge north | 417.96 x 208.98 um (87,345 um2) | floorplan, 9a2fca7 |
| Channels between strips | at most 12 um | 3.456 um | R24 |
| SLVT share | at most 28% of cells | slice 9.75%, fabric 2.13%, top 3.35%, chip 7.10% | R24 |
| Hold buffers | under 10% of cell area | slice 2.44%, fabric 4.58%, top 5.72%, chip 3.32% | R24 |
| Scan shift, every chain | flushes | pass at every level's final database (slice 8 chains, fabric 8, top 5 with one `ring_clk` chain) | R24 |
| Four-state reset | no control output unknown | pass on the RTL and on each level's final netlist | R24 |
| Coverage | 90% lines and branches | slice 100% / 99.58%, fabric 100% / 98.86%, top 99.83% / 98.68% | R21, R22, R23 sign-off runs |
| Mutants | 26 of 30, 14 of 20 | slice 28 of 30 and 20 of 20, fabric 28 of 30 and 20 of 20, top 30 of 30 and 19 of 20 (the run names one survivor, control mutant 108) | R21, R22, R23 sign-off runs |
| Protocol models | no error | 5 checks pass, 15 replays find their counterexample | `make model` |
| Sign-off (`signoff run`, every level) | SIGNOFF PASS | slice SIGNOFF OPEN (20 checks pass), fabric SIGNOFF FAIL (20 checks pass; its failing checks had no rows of their own in the pending list at run time, and have now), top stopped by the kernel for memory in LVS and DRC after 18 checks passed and 7 were open (each a pending row), its DRC then open when run alone and its LVS not measured (a `tool:` row); CI runs lock, design, bench, coverage, mutants and early | R21, R22, R23 |
| B0 ECO | 10 ps hold, 120 ps slew | not started | open |

The cell counts are well over the plan's estimates. The fabric holds its
socket and slice credits in flip-flops (18,700), and repair and the clock tree
add about a third in buffers at every level. They are reported, not cut.

The project's own checks (R24) cover what `signoff` does not measure:
utilization, channels, SLVT share, hold-buffer area, register-file clock
offset, insertion delay and skew (`scripts/targets/`), the chip's IR drop
shares (`scripts/targets/ir_shares.sh`), flat timing across the hierarchy at
SS and FF (`scripts/flat_timing/`), scan shift through every chain
(`scripts/scan_shift/`) and the four-state reset simulation
(`scripts/xreset/`). Each has bad cases under `tests/cases/` that it must
fail, and did in R24.

RTL freeze holds at the RTL of commit 803b544. A later RTL change needs a
reason from a report, a review finding or a failing test. The outline that the
utilization targets (slice 52%, fabric 50%, top strip 70%) and the 2:1 ratio
give is 442.80 x 221.40 um (98,036 um2) on the strip plan's row and origin
grid, or 435.3 x 217.6 um (94,733 um2) before snapping, from the three final
databases of R21 to R23 (`scripts/targets/outline.py`). The die has not
yet been moved to it.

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
| `make LEVEL=ioc_slice final` | one level to GDS (stages `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `fill`, `final`) |
| `make LEVEL=ioc_slice abstract` | a partition's LEF and Liberty views from its clock tree stage, which the top is built on |
| `make LEVEL=ioc_slice handoff` | a partition's hand-off LEF and Liberty from its final database |
| `make signoff` | every level to GDS, then `signoff run` on each and the project's own checks (`scripts/signoff.sh`) |
| `make bench` | the testbench on the RTL at every level, through sign-off |
| `make model` | the protocol models (outside CI) |
| `make LEVEL=ioc_slice check-floorplan` | floorplan and scan targets of a placed level |

A stage reruns when the content of its inputs changes. `build/` is a link to a
folder outside the checkout, made by hand.
