include = "signoff/phv_file.limits.toml"
design = "design.json"
# About 90,000 cells after layout, so every tool gets four times its usual time.
patience = 4

[vars]
b0 = "build/flow/results/asap7/phv_file/b0"

# The ECO changes no logic, so the synthesized netlist is A0's, from the unchanged RTL, and equiv
# and rtl both compare B0's layout with it.
[files]
synth = "build/flow/results/asap7/phv_file/base/1_2_yosys.v"
odb = "$b0/6_final.odb"
gds = "$b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phv_file_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phv_file_b0_shift.sdc"]

# B0 limits
# Hold uncertainty rises to 10 ps in both modes. The 80 ps transition limit is set in B0's SDC,
# which electrical reads, since the locked file already gives max_slew_ns.
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "reg_clk"
uncertainty_ns = [0.010, 0.027]

# Frozen against A0
# The clock tree, pins, ports and outline stay as A0 routed them, the logic changes only by sizes and
# buffers, and the power mesh above the signal layers (V7 to M9) keeps every shape. Placement is not
# kept, because the ECO may move up to 2% of A0's instances (make b0-budget counts them), and the
# grid's rails and straps on M1 to M7 share their layers with the rerouted signals.
[frozen]
start = "build/flow/results/asap7/phv_file/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# The macros' Liberty views without their power groups (make macro-views), so that each macro
# counts the specification's 4 mW alone
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = "build/macros/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib = "build/macros/fakeregfile_64x64.lib"

# Register-port handshake and resets
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.request_level", "reg_port.done_level"]
reason = "the request and done levels of the register-port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset_sync.first_stage"]
modes = ["func"]
reason = "the register-port reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_port.held_write", "reg_port.held_address", "reg_port.held_wdata"]
reason = "loaded in reg_clk only while no request is open, and used in clk only while the synchronized request is high, with reg_clk at most a third of clk's frequency"

[[crossing]]
scheme = "qualified"
from = ["reg_port.core_rdata"]
to = ["reg_port.read_word"]
reason = "loaded in clk at the edge where the done level rises, and taken in reg_clk only once the synchronized done level is seen"

# Scan lockup latches, where a chain passes between clk and reg_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each is a DLLx1 that holds the last bit of a chain segment for half a cycle where scan crosses between clk and reg_clk"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; test_mode only opens the clock gates"
