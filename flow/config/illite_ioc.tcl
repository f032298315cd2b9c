# ---------------------------------------------------------------------------
# illite_ioc.tcl : flow settings of the top level with hardened partitions
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set vt_list      {L R SL}
set macros       {}
set hard_blocks  {ioc_slice ioc_fabric}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set rtl_files    {rtl/ioc_pkg.sv rtl/lib/*.sv rtl/slice/*.sv rtl/fabric/*.sv rtl/top/*.sv}
set blackboxes   {ioc_slice ioc_fabric}
set keep_modules {}
set clock_period 1176

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains of each clock domain, by scan port bit
set scan_chains  {clk {40 41 42 43} ring_clk {44}}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density 0.62
set setup_margin  10
set hold_margin   15
set repair_tns    20
set rebuffer_fanout 40

# The DMA, completion and reset ports on M7 run over the fabric to the top
# strip. Their buffers in the north row, among the socket header pins, left
# 1,712 overflow units at its centre (R50).
set strip_port_layer M7

# The ingress order queues, pick, sent and after_last settled at x = 193 to
# 246 um, where the whole line bus crosses the strip, and the strip overflowed
# there at global route (R85). Their flops are held over slice 0 between its
# west and east line pins during global placement, where about half of the
# bus crosses. A region fence does the same but stops check_placement (R86).
#                   x from  x to  flops
set place_anchors {{55      71    {^u_ingress\.(g_order|sent|pick|after_last)\[}}}

# The partitions' views carry their clock insertion delay, which only the
# top's tree offsets, so hold is repaired once that tree is built
set hold_after_tree 1

# The tree builder balanced the entry gates of the DMA ingress about 130 ps
# ahead of the top's registers, which their enables from dma_valid could not
# absorb; balancing levels across the gates keeps them with their registers
set cts_balance_levels 1

# Three delay buffers (23 to 30 ps each at SS) come off every path from clk
# to the top's own registers once the tree is built, so that the registers,
# from whose mean the input budgets count, stand no later than the
# partitions' registers. On R53's placement: skt0_fwd_valid into the fabric
# from -50.2 ps to a worst path of +10.1 ps at global route, 18 buffers
# removed, hold buffers 7.62% to 8.07% of the cell area (R56).
set tree_trim_buffers 3

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
if {![info exists ::synth_only]} {
  source flow/config/illite_ioc_floorplan.tcl
}
