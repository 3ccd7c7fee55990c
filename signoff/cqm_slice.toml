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

# Entries are 64-byte aligned in a 53-bit address space, and the entry's bits
# 510:322 are zero by the entry format. Bits 305:304 are the slice's number in
# the global ring, which the top fills in (interface specification, Entry
# format).
[[allow]]
what = "constant_output"
names = [
  "wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]", "wr_addr[5]",
  "wr_addr[53]", "wr_addr[54]", "wr_addr[55]", "wr_addr[56]", "wr_addr[57]", "wr_addr[58]",
  "wr_addr[59]", "wr_addr[60]", "wr_addr[61]", "wr_addr[62]", "wr_addr[63]", "wr_data[304]",
  "wr_data[305]", "wr_data[322]", "wr_data[323]", "wr_data[324]", "wr_data[325]", "wr_data[326]",
  "wr_data[327]", "wr_data[328]", "wr_data[329]", "wr_data[330]", "wr_data[331]", "wr_data[332]",
  "wr_data[333]", "wr_data[334]", "wr_data[335]", "wr_data[336]", "wr_data[337]", "wr_data[338]",
  "wr_data[339]", "wr_data[340]", "wr_data[341]", "wr_data[342]", "wr_data[343]", "wr_data[344]",
  "wr_data[345]", "wr_data[346]", "wr_data[347]", "wr_data[348]", "wr_data[349]", "wr_data[350]",
  "wr_data[351]", "wr_data[352]", "wr_data[353]", "wr_data[354]", "wr_data[355]", "wr_data[356]",
  "wr_data[357]", "wr_data[358]", "wr_data[359]", "wr_data[360]", "wr_data[361]", "wr_data[362]",
  "wr_data[363]", "wr_data[364]", "wr_data[365]", "wr_data[366]", "wr_data[367]", "wr_data[368]",
  "wr_data[369]", "wr_data[370]", "wr_data[371]", "wr_data[372]", "wr_data[373]", "wr_data[374]",
  "wr_data[375]", "wr_data[376]", "wr_data[377]", "wr_data[378]", "wr_data[379]", "wr_data[380]",
  "wr_data[381]", "wr_data[382]", "wr_data[383]", "wr_data[384]", "wr_data[385]", "wr_data[386]",
  "wr_data[387]", "wr_data[388]", "wr_data[389]", "wr_data[390]", "wr_data[391]", "wr_data[392]",
  "wr_data[393]", "wr_data[394]", "wr_data[395]", "wr_data[396]", "wr_data[397]", "wr_data[398]",
  "wr_data[399]", "wr_data[400]", "wr_data[401]", "wr_data[402]", "wr_data[403]", "wr_data[404]",
  "wr_data[405]", "wr_data[406]", "wr_data[407]", "wr_data[408]", "wr_data[409]", "wr_data[410]",
  "wr_data[411]", "wr_data[412]", "wr_data[413]", "wr_data[414]", "wr_data[415]", "wr_data[416]",
  "wr_data[417]", "wr_data[418]", "wr_data[419]", "wr_data[420]", "wr_data[421]", "wr_data[422]",
  "wr_data[423]", "wr_data[424]", "wr_data[425]", "wr_data[426]", "wr_data[427]", "wr_data[428]",
  "wr_data[429]", "wr_data[430]", "wr_data[431]", "wr_data[432]", "wr_data[433]", "wr_data[434]",
  "wr_data[435]", "wr_data[436]", "wr_data[437]", "wr_data[438]", "wr_data[439]", "wr_data[440]",
  "wr_data[441]", "wr_data[442]", "wr_data[443]", "wr_data[444]", "wr_data[445]", "wr_data[446]",
  "wr_data[447]", "wr_data[448]", "wr_data[449]", "wr_data[450]", "wr_data[451]", "wr_data[452]",
  "wr_data[453]", "wr_data[454]", "wr_data[455]", "wr_data[456]", "wr_data[457]", "wr_data[458]",
  "wr_data[459]", "wr_data[460]", "wr_data[461]", "wr_data[462]", "wr_data[463]", "wr_data[464]",
  "wr_data[465]", "wr_data[466]", "wr_data[467]", "wr_data[468]", "wr_data[469]", "wr_data[470]",
  "wr_data[471]", "wr_data[472]", "wr_data[473]", "wr_data[474]", "wr_data[475]", "wr_data[476]",
  "wr_data[477]", "wr_data[478]", "wr_data[479]", "wr_data[480]", "wr_data[481]", "wr_data[482]",
  "wr_data[483]", "wr_data[484]", "wr_data[485]", "wr_data[486]", "wr_data[487]", "wr_data[488]",
  "wr_data[489]", "wr_data[490]", "wr_data[491]", "wr_data[492]", "wr_data[493]", "wr_data[494]",
  "wr_data[495]", "wr_data[496]", "wr_data[497]", "wr_data[498]", "wr_data[499]", "wr_data[500]",
  "wr_data[501]", "wr_data[502]", "wr_data[503]", "wr_data[504]", "wr_data[505]", "wr_data[506]",
  "wr_data[507]", "wr_data[508]", "wr_data[509]", "wr_data[510]"
]
reason = "address bits 5:0 and 63:53 and the entry's zero field and slice number are tied off in the slice by the entry format"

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
files = ["build/patched/tb/cqm_slice_tb.sv"]
plusargs = ["+test=config", "+test=traffic", "+test=traffic +seed=2", "+test=traffic +seed=3", "+test=timers", "+test=recreate", "+test=long_stop", "+test=trickle", "+test=epoch_edge", "+test=reset", "+test=bist", "+test=test_clock"]
