# ---------------------------------------------------------------------------
# ioc_fabric_b0.toml : sign-off configuration of the ioc_fabric level, revision B0
# ---------------------------------------------------------------------------
include = "signoff/ioc_fabric.limits.toml"
design = "designs/ioc_fabric.json"
# Full-size level: every tool time-out is four times the default
patience = 4

# A0 final database and synthesized netlist that the B0 ECO starts from
[vars]
a0_final = "build/ioc_fabric/final"
a0_synth = "build/ioc_fabric/synth/synth.v"

[files]
synth = "$a0_synth"
odb   = "build/b0/ioc_fabric/final/final.odb"
gds   = "build/b0/ioc_fabric/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ioc_fabric.b0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ioc_fabric.b0.shift.sdc"]


# ---------------------------------------------------------------------------
# Port budgets of this partition, as its SDC derives them
# ---------------------------------------------------------------------------

# Socket link ports, under the top's pins
[[timing.port]]
name = ["skt0_*", "skt1_*", "skt2_*", "skt3_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Snoops, answers, forwarded beats, line writes and link levels with the slices
[[timing.port]]
name = ["fab_up", "slice_up*", "slc_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Registered reset from the top strip
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Test control and the clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the fabric has no reset bypass or clock mux; test_mode belongs to the partitions' common test interface and is read at the top"


# ---------------------------------------------------------------------------
# B0 targets
# ---------------------------------------------------------------------------
# Hold uncertainty of the B0 stepping, tightening the catch-all entry of the
# limits. The 120 ps signal slew limit stands in the B0 SDC, since the limits
# already set max_slew_ns.
[[timing.clock]]
name = "clk*"
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------------------
# Frozen A0 layout
# ---------------------------------------------------------------------------
[frozen]
start  = "$a0_final/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["_*_", "wire*", "hold*", "rebuffer*"]
reason = "the ECO adds buffers and resizes and swaps the Vt of cells, and legalizing them may move up to 3% of the placed cells. Only combinational cells, named by synthesis (_N_) or by repair, may move. eco/checks holds their share and keeps every flop and macro in place"
