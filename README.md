# Illite-IOC

Illite-IOC is the snoop-broadcast I/O coherency agent of a four-socket server
I/O hub. Each inbound DMA line write is hashed by line address to one of four
tracker slices, which invalidates every socket's copy by a snoop broadcast,
merges dirty data forwarded by a socket under the DMA bytes, writes the line to
its home socket and returns a completion once the home has ordered the write.
It is built in ASAP7 at 850 MHz as three levels: `ioc_slice` (placed four
times), `ioc_fabric` and the top `illite_ioc`, with 24 register-file macros.

**Status: not signed off. RTL frozen.** The first full pass to GDS is under
way. The slice is routed (one detailed pass), filled and streamed to GDS, and
its first full sign-off run (SIGNOFF FAIL, 16 checks passing) misses timing,
slew, routing, DRC and LVS, as its congested global route predicted; the top is routed in one pass; the fabric
has not yet kept a routed database. No level has SIGNOFF PASS
(`runs/r07_first_full_pass.rst`). The open items are in `signoff/pending` and
in the table below.

![Placed top, 418 x 209 um: the fabric, the top strip and four slices; partitions grey, flip-flops orange, logic blue, buffers green](runs/layout_illite_ioc.png)

## Targets and results

Figures name their run in `runs/README.rst` and the commit whose inputs made
it. Setup is at SS with 5% derates and 35 ps uncertainty, hold at FF.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Placed WNS at SS, every level | no worse than -59 ps | slice +6.4 ps, fabric -4.3 ps, top +69.9 ps | R05, R06 (9a2fca7), R09 (d39838d) |
| Core clock after the tree | 850 MHz (1.176 ns) | slice -155.7 ps, fabric -12.5 ps, top -104.8 ps (flow SDC's `scan_en` paths aside) | R07, R08 (f13b379), R10 (d39838d) |
| Hold after the tree (FF) | no violation | slice +10.2 ps, fabric +8.6 ps, top +14.5 ps | R07, R08, R10 |
| Global route overflow | none | fabric 0, slice 33,049, top 137,849 | R11, R12, R13 (d39838d) |
| Detailed route | no violation | after one pass: slice 162,871, fabric 43,258, top 271,056; slice after two passes 73,272 | R14, R15 (b987005), R18, R19 (a7cc50a) |
| Slice at sign-off (first run) | SIGNOFF PASS | setup -337.2 ps SS, hold -31.5 ps FF, 2,016 slew misses, 18,036 shorts and 109,430 rule violations, 985 LVS shorts | R18 sign-off run (a7cc50a) |
| Slice WNS after the tree, port budgets split 600 / 900 ps | 850 MHz | -31.5 ps (trial outside the committed flow; -155.7 ps with 791 ps) | R17 |
| Sustained DMA rate | 100 lines per 100 cycles | 100.0 | bench run workload, e6381f6 |
| Rate, random addresses / one home / answers at 64 cycles | recorded | 97.4 / 50.1 / 100.0 | bench runs random, onehome, e6381f6 |
| Slice cells | about 22,000 | 26,417 synthesized, 36,441 after the tree at `ENTRIES` = 32 | R07 |
| Fabric cells | about 20,000 | 43,057 synthesized, 64,049 after the tree | R08 |
| Top cells of its own | about 10,000 | 7,309 synthesized, 17,191 after the tree | R10 |
| Unique / all placed cells | 52,000 / 118,000 | 117,681 / 227,004 after the tree | R07, R08, R10 |
| Macros | 24 | 24 (six in each slice) | R05 |
| Utilization | slice 52%, fabric 50% | slice 56.55% on its final database; fabric 58.6% after the tree | R18, R08 |
| Outline | 2:1, long edge north | 417.96 x 208.98 um (87,345 um2) | floorplan, 9a2fca7 |
| Channels between strips | at most 12 um | 2.70 um | floorplan, 9a2fca7 |
| SLVT share | at most 28% of cells | slice 9.75% final; fabric 1.8%, top 3.4% after the tree | R18, R08, R10 |
| Hold buffers | under 10% of cell area | slice 2.44% final; fabric 4.2%, top 5.7% after the tree | R18, R08, R10 |
| Signal / clock slew | 150 ps / 80 ps | slice: 2,016 pins over 150 ps at SS, worst 645 ps (no repair after the tree) | R18 sign-off run |
| Static IR drop | 3% per rail | not run | open |
| Coverage | 90% lines and branches | 99.8% lines, 98.7% branches | sign-off coverage, e6381f6 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants, d113f78 |
| Protocol models | no error | 5 checks pass, 15 replays find their counterexample | `make model` |
| Sign-off (`signoff run`, every level) | SIGNOFF PASS | slice: first full run SIGNOFF FAIL, 16 checks pass, each miss a row in `signoff/pending` (R18); fabric and top not yet at GDS; CI runs lock, design, bench, coverage, mutants and early | open |
| B0 ECO | 10 ps hold, 120 ps slew | not started | open |

The cell counts are well over the plan's estimates. The fabric holds its
socket and slice credits in flip-flops (18,700), and repair and the clock tree
add about a third in buffers at every level. They are reported, not cut.

RTL freeze holds at the RTL of commit 803b544. A later RTL change needs a
reason from a report, a review finding or a failing test. The outline that the
utilization targets (slice 52%, fabric 50%, top strip 70%) and the 2:1 ratio
give is 442.26 x 221.13 um (97,797 um2) on the strip plan's row and origin
grid, or 434.9 x 217.5 um (94,590 um2) before snapping, from the slice's final
database (R18), the fabric's clock tree (R08) and the top's route (R19)
(`scripts/targets/outline.py`). The die has not yet been moved to it.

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
