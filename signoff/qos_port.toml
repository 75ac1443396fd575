include = ["signoff/qos_port.limits.toml", "signoff/qos_port.$variant.toml"]
name = "qos_port-$variant"

# The base layout, or with -D variant=NAME a release's metal-only ECO of it,
# configured in signoff/qos_port.NAME.toml
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/qos_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qos_port.shift.sdc"]

# Partition budgets, from the top's wires (specification, Port budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# West ports on the crossbar's mid-spine stage and on the merge's credit
# check, which have no register beside the partition
[[timing.port]]
name = "req_in_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_out_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_cpl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["ctl_req_wdata[20]", "ctl_req_wdata[21]", "ctl_req_wdata[22]", "ctl_req_wdata[23]", "ctl_req_wdata[24]", "ctl_req_wdata[25]", "ctl_req_wdata[26]", "ctl_req_wdata[27]", "ctl_req_wdata[28]", "ctl_req_wdata[29]", "ctl_req_wdata[30]", "ctl_req_wdata[31]"]
reason = "no control register field is wider than 20 bits, so the upper write-data bits of the control port are not read"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]
# The platform's view without its placeholder clock-pin energy, made by
# make macro-lib, so that each macro draws the 1.5 mW of power.macro_mw
lib = { slow = "build/macro/fakeregfile_128x64.lib", typical = "build/macro/fakeregfile_128x64.lib", fast = "build/macro/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
