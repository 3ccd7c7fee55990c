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

# RESETS
# Each reset synchronizer clears at once when its pin falls and releases on
# its second clock edge. Its output is a synchronous reset for the domain's
# registers (the kit's scan flops have no asynchronous reset), so the falling
# edge reaches their D pins through the synchronizer's asynchronous clear, and
# the slices' reset pins through the copies' gate. That edge may come close to
# a clock edge: a register then takes the reset a cycle later, while the reset
# is held for many cycles; the release always comes from a clock edge.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
to = [
  "u_xbar.*", "u_regs.*", "u_db_dist.*", "u_steer.*", "u_irq_merge.*", "u_fence.*", "u_ingress_tx.*", "u_ingress_rx.*",
  "u_slice*", "u_apb_bridge.hold_*", "u_apb_bridge.prdata_q", "u_apb_bridge.pslverr_q",
  "u_apb_bridge.pready_q", "u_apb_bridge.waiting", "u_apb_bridge.resync", "u_apb_bridge.req_seq",
  "u_apb_bridge.idle_seen", "u_apb_bridge.u_core_status.*", "u_apb_bridge.u_core_reset.*",
  "u_top_bist.*", "u_map_rx.*", "u_map_tx.*", "u_vec_base.*"
]
reason = "a reset's assertion, which reaches the domain's registers (the APB bridge's status synchronizer among them) as a synchronous reset at once through its synchronizer's clear; the release comes from the synchronizer's second edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "outside reset pins, released through the reset synchronizers"

# SCAN OUTPUTS
[[crossing]]
scheme = "static"
from = ["u_apb_bridge.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a scan chain, on the APB side; the scan outputs carry no function in the functional mode"

# APB BRIDGE
# A write or read request crosses from apb_clk to core_clk as a toggle
# (req_seq) and a resynchronization flag (resync) through the bridge's
# two-stage synchronizer u_request; the answer returns as the toggle ack_seq
# with the core's status through u_core_status. The request's address, data
# and direction are held on the APB side until the answer is back, and the
# answer's data and error change on the core side only with the acknowledge
# toggle, in a core reset too (plan, Clocks, resets and modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack_seq", "u_apb_bridge.core_idle", "u_apb_bridge.core_open"]
reason = "the core side's acknowledge toggle and status into the APB side through u_core_status"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_seq", "u_apb_bridge.resync"]
reason = "the APB side's request toggle and resynchronization flag into core_clk through u_request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_addr"]
reason = "held from the request until its answer; core_clk takes them only when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.resp_error", "u_apb_bridge.resp_rdata"]
reason = "written only at a core_clk edge where ack_seq toggles, in a core reset too, and held until its next toggle; apb_clk takes them only once the synchronized acknowledge toggle matches the request"

# SLICE CONSTANTS
# The slices' views give these outputs no arcs, as the slice ties them off.
[[crossing]]
scheme = "static"
from = [
  "u_slice*.wr_addr[0]", "u_slice*.wr_addr[1]", "u_slice*.wr_addr[2]", "u_slice*.wr_addr[3]",
  "u_slice*.wr_addr[4]", "u_slice*.wr_addr[5]", "u_slice*.wr_addr[53]", "u_slice*.wr_addr[54]",
  "u_slice*.wr_addr[55]", "u_slice*.wr_addr[56]", "u_slice*.wr_addr[57]", "u_slice*.wr_addr[58]",
  "u_slice*.wr_addr[59]", "u_slice*.wr_addr[60]", "u_slice*.wr_addr[61]", "u_slice*.wr_addr[62]",
  "u_slice*.wr_addr[63]",
  "u_slice*.wr_data[322]", "u_slice*.wr_data[323]", "u_slice*.wr_data[324]",
  "u_slice*.wr_data[325]", "u_slice*.wr_data[326]", "u_slice*.wr_data[327]",
  "u_slice*.wr_data[328]", "u_slice*.wr_data[329]", "u_slice*.wr_data[330]",
  "u_slice*.wr_data[331]", "u_slice*.wr_data[332]", "u_slice*.wr_data[333]",
  "u_slice*.wr_data[334]", "u_slice*.wr_data[335]", "u_slice*.wr_data[336]",
  "u_slice*.wr_data[337]", "u_slice*.wr_data[338]", "u_slice*.wr_data[339]",
  "u_slice*.wr_data[340]", "u_slice*.wr_data[341]", "u_slice*.wr_data[342]",
  "u_slice*.wr_data[343]", "u_slice*.wr_data[344]", "u_slice*.wr_data[345]",
  "u_slice*.wr_data[346]", "u_slice*.wr_data[347]", "u_slice*.wr_data[348]",
  "u_slice*.wr_data[349]", "u_slice*.wr_data[350]", "u_slice*.wr_data[351]",
  "u_slice*.wr_data[352]", "u_slice*.wr_data[353]", "u_slice*.wr_data[354]",
  "u_slice*.wr_data[355]", "u_slice*.wr_data[356]", "u_slice*.wr_data[357]",
  "u_slice*.wr_data[358]", "u_slice*.wr_data[359]", "u_slice*.wr_data[360]",
  "u_slice*.wr_data[361]", "u_slice*.wr_data[362]", "u_slice*.wr_data[363]",
  "u_slice*.wr_data[364]", "u_slice*.wr_data[365]", "u_slice*.wr_data[366]",
  "u_slice*.wr_data[367]", "u_slice*.wr_data[368]", "u_slice*.wr_data[369]",
  "u_slice*.wr_data[370]", "u_slice*.wr_data[371]", "u_slice*.wr_data[372]",
  "u_slice*.wr_data[373]", "u_slice*.wr_data[374]", "u_slice*.wr_data[375]",
  "u_slice*.wr_data[376]", "u_slice*.wr_data[377]", "u_slice*.wr_data[378]",
  "u_slice*.wr_data[379]", "u_slice*.wr_data[380]", "u_slice*.wr_data[381]",
  "u_slice*.wr_data[382]", "u_slice*.wr_data[383]", "u_slice*.wr_data[384]",
  "u_slice*.wr_data[385]", "u_slice*.wr_data[386]", "u_slice*.wr_data[387]",
  "u_slice*.wr_data[388]", "u_slice*.wr_data[389]", "u_slice*.wr_data[390]",
  "u_slice*.wr_data[391]", "u_slice*.wr_data[392]", "u_slice*.wr_data[393]",
  "u_slice*.wr_data[394]", "u_slice*.wr_data[395]", "u_slice*.wr_data[396]",
  "u_slice*.wr_data[397]", "u_slice*.wr_data[398]", "u_slice*.wr_data[399]",
  "u_slice*.wr_data[400]", "u_slice*.wr_data[401]", "u_slice*.wr_data[402]",
  "u_slice*.wr_data[403]", "u_slice*.wr_data[404]", "u_slice*.wr_data[405]",
  "u_slice*.wr_data[406]", "u_slice*.wr_data[407]", "u_slice*.wr_data[408]",
  "u_slice*.wr_data[409]", "u_slice*.wr_data[410]", "u_slice*.wr_data[411]",
  "u_slice*.wr_data[412]", "u_slice*.wr_data[413]", "u_slice*.wr_data[414]",
  "u_slice*.wr_data[415]", "u_slice*.wr_data[416]", "u_slice*.wr_data[417]",
  "u_slice*.wr_data[418]", "u_slice*.wr_data[419]", "u_slice*.wr_data[420]",
  "u_slice*.wr_data[421]", "u_slice*.wr_data[422]", "u_slice*.wr_data[423]",
  "u_slice*.wr_data[424]", "u_slice*.wr_data[425]", "u_slice*.wr_data[426]",
  "u_slice*.wr_data[427]", "u_slice*.wr_data[428]", "u_slice*.wr_data[429]",
  "u_slice*.wr_data[430]", "u_slice*.wr_data[431]", "u_slice*.wr_data[432]",
  "u_slice*.wr_data[433]", "u_slice*.wr_data[434]", "u_slice*.wr_data[435]",
  "u_slice*.wr_data[436]", "u_slice*.wr_data[437]", "u_slice*.wr_data[438]",
  "u_slice*.wr_data[439]", "u_slice*.wr_data[440]", "u_slice*.wr_data[441]",
  "u_slice*.wr_data[442]", "u_slice*.wr_data[443]", "u_slice*.wr_data[444]",
  "u_slice*.wr_data[445]", "u_slice*.wr_data[446]", "u_slice*.wr_data[447]",
  "u_slice*.wr_data[448]", "u_slice*.wr_data[449]", "u_slice*.wr_data[450]",
  "u_slice*.wr_data[451]", "u_slice*.wr_data[452]", "u_slice*.wr_data[453]",
  "u_slice*.wr_data[454]", "u_slice*.wr_data[455]", "u_slice*.wr_data[456]",
  "u_slice*.wr_data[457]", "u_slice*.wr_data[458]", "u_slice*.wr_data[459]",
  "u_slice*.wr_data[460]", "u_slice*.wr_data[461]", "u_slice*.wr_data[462]",
  "u_slice*.wr_data[463]", "u_slice*.wr_data[464]", "u_slice*.wr_data[465]",
  "u_slice*.wr_data[466]", "u_slice*.wr_data[467]", "u_slice*.wr_data[468]",
  "u_slice*.wr_data[469]", "u_slice*.wr_data[470]", "u_slice*.wr_data[471]",
  "u_slice*.wr_data[472]", "u_slice*.wr_data[473]", "u_slice*.wr_data[474]",
  "u_slice*.wr_data[475]", "u_slice*.wr_data[476]", "u_slice*.wr_data[477]",
  "u_slice*.wr_data[478]", "u_slice*.wr_data[479]", "u_slice*.wr_data[480]",
  "u_slice*.wr_data[481]", "u_slice*.wr_data[482]", "u_slice*.wr_data[483]",
  "u_slice*.wr_data[484]", "u_slice*.wr_data[485]", "u_slice*.wr_data[486]",
  "u_slice*.wr_data[487]", "u_slice*.wr_data[488]", "u_slice*.wr_data[489]",
  "u_slice*.wr_data[490]", "u_slice*.wr_data[491]", "u_slice*.wr_data[492]",
  "u_slice*.wr_data[493]", "u_slice*.wr_data[494]", "u_slice*.wr_data[495]",
  "u_slice*.wr_data[496]", "u_slice*.wr_data[497]", "u_slice*.wr_data[498]",
  "u_slice*.wr_data[499]", "u_slice*.wr_data[500]", "u_slice*.wr_data[501]",
  "u_slice*.wr_data[502]", "u_slice*.wr_data[503]", "u_slice*.wr_data[504]",
  "u_slice*.wr_data[505]", "u_slice*.wr_data[506]", "u_slice*.wr_data[507]",
  "u_slice*.wr_data[508]", "u_slice*.wr_data[509]", "u_slice*.wr_data[510]"
]
reason = "tied off inside the slice by the entry format (address alignment and the zero field): constant"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers; bits 1:0 are ignored (interface specification, Ports)"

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
