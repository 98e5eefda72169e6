include = "signoff/phv_file.limits.toml"
design = "design.json"
# About 90,000 cells after layout, so every tool gets four times its usual time.
patience = 4

[files]
synth = "build/flow/results/asap7/phv_file/base/1_2_yosys.v"
odb = "build/flow/results/asap7/phv_file/base/6_final.odb"
gds = "build/flow/results/asap7/phv_file/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phv_file_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phv_file_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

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
