# ---------------------------------------------------------------------------
# illite_ioc.toml : sign-off configuration of the illite_ioc level, revision A0
# ---------------------------------------------------------------------------
include = ["signoff/illite_ioc.limits.toml", "flow/pins/power_sources.toml"]
design = "designs/illite_ioc.json"
# Full-size level: every tool time-out is four times the default
patience = 4

[files]
synth = "build/illite_ioc/synth/synth.v"
odb   = "build/illite_ioc/final/final.odb"
gds   = "build/illite_ioc/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/illite_ioc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/illite_ioc.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]


# Hardened partitions
[[macro]]
name  = "ioc_slice"
lef   = "build/ioc_slice/handoff/ioc_slice.lef"
gds   = "build/ioc_slice/final/final.gds"
lib   = { slow = "build/ioc_slice/handoff/ioc_slice_ss.lib", typical = "build/ioc_slice/handoff/ioc_slice_tt.lib", fast = "build/ioc_slice/handoff/ioc_slice_ff.lib" }

[[macro]]
name  = "ioc_fabric"
lef   = "build/ioc_fabric/handoff/ioc_fabric.lef"
gds   = "build/ioc_fabric/final/final.gds"
lib   = { slow = "build/ioc_fabric/handoff/ioc_fabric_ss.lib", typical = "build/ioc_fabric/handoff/ioc_fabric_tt.lib", fast = "build/ioc_fabric/handoff/ioc_fabric_ff.lib" }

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
