# ---------------------------------------------------------------------------
# ioc_slice_b0.toml : sign-off configuration of the ioc_slice level, revision B0
# ---------------------------------------------------------------------------
include = "signoff/ioc_slice.limits.toml"
design = "designs/ioc_slice.json"
# Full-size level: every tool time-out is four times the default
patience = 4

# A0 final database and synthesized netlist that the B0 ECO starts from
[vars]
a0_final = "build/ioc_slice/final"
a0_synth = "build/ioc_slice/synth/synth.v"

[files]
synth = "$a0_synth"
odb   = "build/b0/ioc_slice/final/final.odb"
gds   = "build/b0/ioc_slice/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ioc_slice.b0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ioc_slice.b0.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]


# ---------------------------------------------------------------------------
# Port budgets of this partition, as its SDC derives them
# ---------------------------------------------------------------------------

# Line bus, completions, events and link levels with the top
[[timing.port]]
name = ["top_up", "in_*", "cpl_*", "ev_*", "slice_up"]
modes = ["func"]
input_ns = [0.0, 0.681]
output_ns = [0.0, 0.681]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Snoops, answers, forwarded beats, line writes and incoming snoops with the fabric
[[timing.port]]
name = ["fab_up", "snp_*", "rsp_*", "fwd_*", "wr_*", "done_*", "isn_*", "isr_*"]
modes = ["func"]
input_ns = [0.0, 0.681]
output_ns = [0.0, 0.681]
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
what   = "constant_output"
names  = ["isr_kind[0]", "snp_entry[5]", "wr_entry[5]"]
reason = "with ENTRIES = 32 no entry index reaches the top bit of the 6-bit entry fields, and an incoming-snoop answer is only I (0) or CNFLT (2), so the low bit of its kind is 0; the ports keep the interface widths, and the top holds them by case analysis"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset bypass or clock mux; test_mode belongs to the partitions' common test interface and is read at the top"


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
except = ["_*_", "wire*", "hold*", "rebuffer*", "load_slew*", "input*"]
reason = "the ECO adds buffers and resizes and swaps the Vt of cells, and legalizing them may move up to 3% of the placed cells. Only combinational cells, named by synthesis (_N_) or by repair, may move. eco/checks holds their share and keeps every flop and macro in place"
