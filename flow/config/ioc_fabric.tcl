# ---------------------------------------------------------------------------
# ioc_fabric.tcl : flow settings of the fabric partition
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set vt_list      {L R SL}
set macros       {}
set hard_blocks  {}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set rtl_files    {rtl/ioc_pkg.sv rtl/lib/*.sv rtl/fabric/*.sv}
set blackboxes   {}
set keep_modules {}
set clock_period 1176

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains of each clock domain, by scan port bit
set scan_chains  {clk {0 1 2 3 4 5 6 7}}
# Chains 0 to 3 take the west half of the flops and 4 to 7 the east half,
# whose pins are on the east edge
set scan_split_x 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The fabric's cells fill 42% of its core. At a target density of 0.62 the
# placer packs the crossbar's logic into the middle third (56 to 65% of the
# core in each 20 um column from x = 120 to 340 um), and R52's global route
# overflowed by 96 there, horizontally at x = 230 to 300 um. At 0.50 (R63)
# the densest column fell to 57.5%, but the wires grew and the overflow rose
# to 290, 213 of it at x = 260 to 280 um, just east of the south centre kept
# free below: the crossing itself, not the density, binds there.
set place_density 0.62
set setup_margin  10
set hold_margin   15
set repair_tns    20
set rebuffer_fanout 40

# The fabric starts global placement at 68% overflow, so the timing-driven
# weights at 64% would come from an unspread placement, and their virtual
# repair of 46,105 nets gave no progress line in 12 minutes
set place_timing_driven 0

# The snoop and answer paths of all four slices meet at the socket headers in
# the centre of the north edge. Left alone, the placer gathers that hub at the
# south end of the centre, beside the slices' pins, and every header crosses
# the fabric's middle in the lower half of the core (1,147 overflows). Kept
# free during global placement, the south centre pushes the hub north.
#
# The incoming hub sits under the snoop and answer pins (x = 243 to 269.5 um)
# and spreads east across x = 270 um, where the crossbars are densest. A
# strip kept free there during global placement parts the hub to either side
# of it, off the crossing.
set place_keep_outs {{200.0 0.0 260.0 30.0}
                     {268.0 0.0 276.0 72.9}}

# Each legalization in the packed north band pushes the port and hold buffers
# of the socket inputs sideways, and hold repair places its next buffer
# halfway along the drifted chain. In R90, 194 hold buffers and 74 port
# buffers of skt*_isn_addr lay across x = 270 um from their pins and loads.
# After each hold repair, chain cells more than 5 um outside the span from
# their port to its loads are moved back into it.
set port_chain_reach 5.0

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
if {![info exists ::synth_only]} {
  source flow/config/ioc_fabric_floorplan.tcl
}
