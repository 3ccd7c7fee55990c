include = "signoff/cqm_slice.limits.toml"
design = "designs/cqm_slice.json"
patience = 3

[files]
synth = "build/cqm_slice/synth/cqm_slice.v"
def = "build/cqm_slice/final/cqm_slice.def"
gds = "build/cqm_slice/final/cqm_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqm_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# The top's RAMs, for the testbench that holds the slice
[[macro]]
name = "fakeram7_2048x39"
model = ["model/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[power]
workload = "test=workload"
from_ns = "load_done_ns"
to_ns = "stream_end_ns"

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The slice's own ports, which the top-level testbench cannot drive directly
[[extra_bench]]
top = "cqm_slice_tb"
files = ["tb/cqm_slice_tb.sv"]
plusargs = ["+test=config", "+test=traffic", "+test=traffic +seed=2", "+test=traffic +seed=3", "+test=timers", "+test=reset", "+test=bist", "+test=test_clock"]
