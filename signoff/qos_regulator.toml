include = "signoff/qos_regulator.limits.toml"
design = "designs/qos_regulator.json"
patience = 3

[files]
synth = "build/synth/qos_regulator/qos_regulator.v"
def = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.def"
gds = "build/flow/qos_regulator/results/asap7/qos_regulator/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qos_regulator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qos_regulator.shift.sdc"]

# The partition, hardened once and placed eight times
# Budgets the locked limits leave to the team: scan ports in both modes, and
# the functional ports in shift, where they keep their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "qos_port"
lef = "build/flow/qos_port/views/qos_port.lef"
gds = "build/flow/qos_port/results/asap7/qos_port/base/6_final.gds"
lib = { slow = "build/flow/qos_port/views/qos_port_slow.lib", typical = "build/flow/qos_port/views/qos_port_typical.lib", fast = "build/flow/qos_port/views/qos_port_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Bump feed points on the M9 straps, written by scripts/bump_sources.tcl from
# the final database
[power]
sources.VDD = [["M9", 34.680, 19.000], ["M9", 34.680, 25.000], ["M9", 34.680, 31.000], ["M9", 34.680, 119.000], ["M9", 34.680, 125.000], ["M9", 34.680, 131.000], ["M9", 34.680, 219.000], ["M9", 34.680, 225.000], ["M9", 34.680, 231.000], ["M9", 34.680, 319.000], ["M9", 34.680, 325.000], ["M9", 34.680, 331.000], ["M9", 34.680, 419.000], ["M9", 34.680, 425.000], ["M9", 34.680, 431.000], ["M9", 34.680, 519.000], ["M9", 34.680, 525.000], ["M9", 34.680, 531.000], ["M9", 34.680, 619.000], ["M9", 34.680, 625.000], ["M9", 34.680, 631.000], ["M9", 34.680, 719.000], ["M9", 34.680, 725.000], ["M9", 34.680, 731.000], ["M9", 84.680, 69.000], ["M9", 84.680, 75.000], ["M9", 84.680, 81.000], ["M9", 84.680, 169.000], ["M9", 84.680, 175.000], ["M9", 84.680, 181.000], ["M9", 84.680, 269.000], ["M9", 84.680, 275.000], ["M9", 84.680, 281.000], ["M9", 84.680, 369.000], ["M9", 84.680, 375.000], ["M9", 84.680, 381.000], ["M9", 84.680, 469.000], ["M9", 84.680, 475.000], ["M9", 84.680, 481.000], ["M9", 84.680, 569.000], ["M9", 84.680, 575.000], ["M9", 84.680, 581.000], ["M9", 84.680, 669.000], ["M9", 84.680, 675.000], ["M9", 84.680, 681.000], ["M9", 134.680, 19.000], ["M9", 134.680, 25.000], ["M9", 134.680, 31.000], ["M9", 134.680, 119.000], ["M9", 134.680, 125.000], ["M9", 134.680, 131.000], ["M9", 134.680, 219.000], ["M9", 134.680, 225.000], ["M9", 134.680, 231.000], ["M9", 134.680, 319.000], ["M9", 134.680, 325.000], ["M9", 134.680, 331.000], ["M9", 134.680, 419.000], ["M9", 134.680, 425.000], ["M9", 134.680, 431.000], ["M9", 134.680, 519.000], ["M9", 134.680, 525.000], ["M9", 134.680, 531.000], ["M9", 134.680, 619.000], ["M9", 134.680, 625.000], ["M9", 134.680, 631.000], ["M9", 134.680, 719.000], ["M9", 134.680, 725.000], ["M9", 134.680, 731.000], ["M9", 184.680, 69.000], ["M9", 184.680, 75.000], ["M9", 184.680, 81.000], ["M9", 184.680, 169.000], ["M9", 184.680, 175.000], ["M9", 184.680, 181.000], ["M9", 184.680, 269.000], ["M9", 184.680, 275.000], ["M9", 184.680, 281.000], ["M9", 184.680, 369.000], ["M9", 184.680, 375.000], ["M9", 184.680, 381.000], ["M9", 184.680, 469.000], ["M9", 184.680, 475.000], ["M9", 184.680, 481.000], ["M9", 184.680, 569.000], ["M9", 184.680, 575.000], ["M9", 184.680, 581.000], ["M9", 184.680, 669.000], ["M9", 184.680, 675.000], ["M9", 184.680, 681.000], ["M9", 234.680, 19.000], ["M9", 234.680, 25.000], ["M9", 234.680, 31.000], ["M9", 234.680, 119.000], ["M9", 234.680, 125.000], ["M9", 234.680, 131.000], ["M9", 234.680, 219.000], ["M9", 234.680, 225.000], ["M9", 234.680, 231.000], ["M9", 234.680, 319.000], ["M9", 234.680, 325.000], ["M9", 234.680, 331.000], ["M9", 234.680, 419.000], ["M9", 234.680, 425.000], ["M9", 234.680, 431.000], ["M9", 234.680, 519.000], ["M9", 234.680, 525.000], ["M9", 234.680, 531.000], ["M9", 234.680, 619.000], ["M9", 234.680, 625.000], ["M9", 234.680, 631.000], ["M9", 234.680, 719.000], ["M9", 234.680, 725.000], ["M9", 234.680, 731.000], ["M9", 284.680, 69.000], ["M9", 284.680, 75.000], ["M9", 284.680, 81.000], ["M9", 284.680, 169.000], ["M9", 284.680, 175.000], ["M9", 284.680, 181.000], ["M9", 284.680, 269.000], ["M9", 284.680, 275.000], ["M9", 284.680, 281.000], ["M9", 284.680, 369.000], ["M9", 284.680, 375.000], ["M9", 284.680, 381.000], ["M9", 284.680, 469.000], ["M9", 284.680, 475.000], ["M9", 284.680, 481.000], ["M9", 284.680, 569.000], ["M9", 284.680, 575.000], ["M9", 284.680, 581.000], ["M9", 284.680, 669.000], ["M9", 284.680, 675.000], ["M9", 284.680, 681.000]]
sources.VSS = [["M9", 32.080, 69.000], ["M9", 32.080, 75.000], ["M9", 32.080, 81.000], ["M9", 32.080, 169.000], ["M9", 32.080, 175.000], ["M9", 32.080, 181.000], ["M9", 32.080, 269.000], ["M9", 32.080, 275.000], ["M9", 32.080, 281.000], ["M9", 32.080, 369.000], ["M9", 32.080, 375.000], ["M9", 32.080, 381.000], ["M9", 32.080, 469.000], ["M9", 32.080, 475.000], ["M9", 32.080, 481.000], ["M9", 32.080, 569.000], ["M9", 32.080, 575.000], ["M9", 32.080, 581.000], ["M9", 32.080, 669.000], ["M9", 32.080, 675.000], ["M9", 32.080, 681.000], ["M9", 82.080, 19.000], ["M9", 82.080, 25.000], ["M9", 82.080, 31.000], ["M9", 82.080, 119.000], ["M9", 82.080, 125.000], ["M9", 82.080, 131.000], ["M9", 82.080, 219.000], ["M9", 82.080, 225.000], ["M9", 82.080, 231.000], ["M9", 82.080, 319.000], ["M9", 82.080, 325.000], ["M9", 82.080, 331.000], ["M9", 82.080, 419.000], ["M9", 82.080, 425.000], ["M9", 82.080, 431.000], ["M9", 82.080, 519.000], ["M9", 82.080, 525.000], ["M9", 82.080, 531.000], ["M9", 82.080, 619.000], ["M9", 82.080, 625.000], ["M9", 82.080, 631.000], ["M9", 82.080, 719.000], ["M9", 82.080, 725.000], ["M9", 82.080, 731.000], ["M9", 132.080, 69.000], ["M9", 132.080, 75.000], ["M9", 132.080, 81.000], ["M9", 132.080, 169.000], ["M9", 132.080, 175.000], ["M9", 132.080, 181.000], ["M9", 132.080, 269.000], ["M9", 132.080, 275.000], ["M9", 132.080, 281.000], ["M9", 132.080, 369.000], ["M9", 132.080, 375.000], ["M9", 132.080, 381.000], ["M9", 132.080, 469.000], ["M9", 132.080, 475.000], ["M9", 132.080, 481.000], ["M9", 132.080, 569.000], ["M9", 132.080, 575.000], ["M9", 132.080, 581.000], ["M9", 132.080, 669.000], ["M9", 132.080, 675.000], ["M9", 132.080, 681.000], ["M9", 182.080, 19.000], ["M9", 182.080, 25.000], ["M9", 182.080, 31.000], ["M9", 182.080, 119.000], ["M9", 182.080, 125.000], ["M9", 182.080, 131.000], ["M9", 182.080, 219.000], ["M9", 182.080, 225.000], ["M9", 182.080, 231.000], ["M9", 182.080, 319.000], ["M9", 182.080, 325.000], ["M9", 182.080, 331.000], ["M9", 182.080, 419.000], ["M9", 182.080, 425.000], ["M9", 182.080, 431.000], ["M9", 182.080, 519.000], ["M9", 182.080, 525.000], ["M9", 182.080, 531.000], ["M9", 182.080, 619.000], ["M9", 182.080, 625.000], ["M9", 182.080, 631.000], ["M9", 182.080, 719.000], ["M9", 182.080, 725.000], ["M9", 182.080, 731.000], ["M9", 232.080, 69.000], ["M9", 232.080, 75.000], ["M9", 232.080, 81.000], ["M9", 232.080, 169.000], ["M9", 232.080, 175.000], ["M9", 232.080, 181.000], ["M9", 232.080, 269.000], ["M9", 232.080, 275.000], ["M9", 232.080, 281.000], ["M9", 232.080, 369.000], ["M9", 232.080, 375.000], ["M9", 232.080, 381.000], ["M9", 232.080, 469.000], ["M9", 232.080, 475.000], ["M9", 232.080, 481.000], ["M9", 232.080, 569.000], ["M9", 232.080, 575.000], ["M9", 232.080, 581.000], ["M9", 232.080, 669.000], ["M9", 232.080, 675.000], ["M9", 232.080, 681.000], ["M9", 282.080, 19.000], ["M9", 282.080, 25.000], ["M9", 282.080, 31.000], ["M9", 282.080, 119.000], ["M9", 282.080, 125.000], ["M9", 282.080, 131.000], ["M9", 282.080, 219.000], ["M9", 282.080, 225.000], ["M9", 282.080, 231.000], ["M9", 282.080, 319.000], ["M9", 282.080, 325.000], ["M9", 282.080, 331.000], ["M9", 282.080, 419.000], ["M9", 282.080, 425.000], ["M9", 282.080, 431.000], ["M9", 282.080, 519.000], ["M9", 282.080, 525.000], ["M9", 282.080, 531.000], ["M9", 282.080, 619.000], ["M9", 282.080, 625.000], ["M9", 282.080, 631.000], ["M9", 282.080, 719.000], ["M9", 282.080, 725.000], ["M9", 282.080, 731.000]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_bridge.request", "u_ctl_bridge.acknowledge", "u_ctl_bridge.link_in_reset"]
reason = "the register bridge's request and acknowledge lines and the link reset state, each through a three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.u_synchronizer.stages"]
reason = "asynchronous reset pin into its three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_synchronizer.stages"]
reason = "asynchronous reset pin into its three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_bridge.held_address", "u_ctl_bridge.held_write", "u_ctl_bridge.held_wdata"]
reason = "held from before the request rises until the handshake returns to idle; the link side takes them only after its synchronized copy of the request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_bridge.held_rdata"]
reason = "loaded on the link side before the acknowledge rises and held until the request falls; the fabric side takes it only after its synchronized copy of the acknowledge rises"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 0 only tells BUSY from IDLE, and the slave answers both with the same zero-wait OKAY"

[[allow]]
what = "constant_output"
names = ["net_cpl_data[27]", "net_cpl_data[28]", "net_cpl_data[29]", "net_cpl_data[30]", "net_cpl_data[31]", "net_cpl_data[59]", "net_cpl_data[60]", "net_cpl_data[61]", "net_cpl_data[62]", "net_cpl_data[63]", "net_cpl_data[91]", "net_cpl_data[92]", "net_cpl_data[93]", "net_cpl_data[94]", "net_cpl_data[95]", "net_cpl_data[123]", "net_cpl_data[124]", "net_cpl_data[125]", "net_cpl_data[126]", "net_cpl_data[127]", "net_cpl_data[155]", "net_cpl_data[156]", "net_cpl_data[157]", "net_cpl_data[158]", "net_cpl_data[159]", "net_cpl_data[187]", "net_cpl_data[188]", "net_cpl_data[189]", "net_cpl_data[190]", "net_cpl_data[191]", "net_cpl_data[219]", "net_cpl_data[220]", "net_cpl_data[221]", "net_cpl_data[222]", "net_cpl_data[223]", "net_cpl_data[251]", "net_cpl_data[252]", "net_cpl_data[253]", "net_cpl_data[254]", "net_cpl_data[255]"]
reason = "bits 31:27 of every network completion are zero by the completion format"
