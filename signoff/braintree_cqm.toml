include = ["signoff/braintree_cqm.limits.toml", "signoff/braintree_cqm.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/braintree_cqm/synth/braintree_cqm.v"
def = "build/braintree_cqm/eco/braintree_cqm.def"
gds = "build/braintree_cqm/eco/braintree_cqm.gds"

[[mode]]
name = "func"
sdc = ["constraints/braintree_cqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/braintree_cqm_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["model/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "cqm_slice"
lef = "build/cqm_slice/views/cqm_slice.lef"
gds = "build/cqm_slice/final/cqm_slice.gds"
lib = { slow = "build/cqm_slice/views/cqm_slice_slow.lib", typical = "build/cqm_slice/views/cqm_slice_typical.lib", fast = "build/cqm_slice/views/cqm_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "outside reset pins, released through the reset synchronizers"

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
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
