# ---------------------------------------------------------------------------
# illite_ioc_b0.toml : sign-off configuration of the illite_ioc level, revision B0
# ---------------------------------------------------------------------------
include = ["signoff/illite_ioc.limits.toml", "flow/pins/power_sources.toml"]
design = "designs/illite_ioc.json"
# Full-size level: every tool time-out is four times the default
patience = 4

# A0 final database and synthesized netlist that the B0 ECO starts from
[vars]
a0_final = "build/illite_ioc/final"
a0_synth = "build/illite_ioc/synth/synth.v"

[files]
synth = "$a0_synth"
odb   = "build/b0/illite_ioc/final/final.odb"
gds   = "build/b0/illite_ioc/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/illite_ioc.b0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/illite_ioc.b0.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]


# Hardened partitions
[[macro]]
name  = "ioc_slice"
lef   = "build/b0/ioc_slice/handoff/ioc_slice.lef"
gds   = "build/b0/ioc_slice/final/final.gds"
lib   = { slow = "build/b0/ioc_slice/handoff/ioc_slice_ss.lib", typical = "build/b0/ioc_slice/handoff/ioc_slice_tt.lib", fast = "build/b0/ioc_slice/handoff/ioc_slice_ff.lib" }

[[macro]]
name  = "ioc_fabric"
lef   = "build/b0/ioc_fabric/handoff/ioc_fabric.lef"
gds   = "build/b0/ioc_fabric/final/final.gds"
lib   = { slow = "build/b0/ioc_fabric/handoff/ioc_fabric_ss.lib", typical = "build/b0/ioc_fabric/handoff/ioc_fabric_tt.lib", fast = "build/b0/ioc_fabric/handoff/ioc_fabric_ff.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------
# Register accesses from the ring use a four-phase request and acknowledge
# handshake, each level through a two-flop ioc_sync
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_registers.core_acknowledge", "u_registers.core_up"]
reason = "request, acknowledge and the core's up level of the ring handshake, each through its own two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.slot_header", "u_ring.request_write_data"]
reason = "address, write flag and write data are held by the ring from before the request rises until it falls, and the core takes them under the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.core_read_data", "u_registers.core_bad_address"]
reason = "read data and the bad-address flag are held by the core while its acknowledge is high, and the ring takes them under the synchronised acknowledge"


# ---------------------------------------------------------------------------
# B0 targets
# ---------------------------------------------------------------------------
# Hold uncertainty of the B0 stepping, tightening the catch-all entry of the
# limits. The 120 ps signal slew limit stands in the B0 SDC, since the limits
# already set max_slew_ns.
[[timing.clock]]
name = ["clk*", "ring_clk*"]
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------------------
# Frozen A0 layout
# ---------------------------------------------------------------------------
[frozen]
start  = "$a0_final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["_*_", "wire*", "hold*", "load_slew*"]
reason = "the ECO adds buffers and resizes and swaps the Vt of cells, and legalizing them may move up to 3% of the placed cells. Only combinational cells, named by synthesis (_N_) or by repair, may move. eco/checks holds their share and keeps every flop and macro in place"
