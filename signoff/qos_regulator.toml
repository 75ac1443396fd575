include = ["signoff/qos_regulator.limits.toml", "signoff/qos_regulator.$variant.toml"]
name = "qos_regulator-$variant"
patience = 3

# The base layout, or with -D variant=NAME a release's metal-only ECO of it,
# configured in signoff/qos_regulator.NAME.toml
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/qos_regulator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qos_regulator.shift.sdc"]

# Release 1.2's outline: the spine and strip derived from the wires that
# cross them (specification, Top)
[[goal]]
figure = "die_area_um2"
max = 190000

# Power on the workload at no more than release 1.2's (run R3), with each
# partition at its own run's figure
[[goal]]
figure = "power_mw"
max = 190.30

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

# Bump feed points on the M9 straps, written by scripts/bump_sources.tcl from
# the final database
[power]
sources.VDD = [["M9", 26.500, 19.000], ["M9", 26.500, 25.000], ["M9", 26.500, 31.000], ["M9", 26.500, 119.000], ["M9", 26.500, 125.000], ["M9", 26.500, 131.000], ["M9", 26.500, 219.000], ["M9", 26.500, 225.000], ["M9", 26.500, 231.000], ["M9", 26.500, 319.000], ["M9", 26.500, 325.000], ["M9", 26.500, 331.000], ["M9", 26.500, 419.000], ["M9", 26.500, 425.000], ["M9", 26.500, 431.000], ["M9", 26.500, 519.000], ["M9", 26.500, 525.000], ["M9", 26.500, 531.000], ["M9", 26.500, 619.000], ["M9", 26.500, 625.000], ["M9", 26.500, 631.000], ["M9", 26.500, 719.000], ["M9", 26.500, 725.000], ["M9", 26.500, 731.000], ["M9", 76.500, 69.000], ["M9", 76.500, 75.000], ["M9", 76.500, 81.000], ["M9", 76.500, 169.000], ["M9", 76.500, 175.000], ["M9", 76.500, 181.000], ["M9", 76.500, 269.000], ["M9", 76.500, 275.000], ["M9", 76.500, 281.000], ["M9", 76.500, 369.000], ["M9", 76.500, 375.000], ["M9", 76.500, 381.000], ["M9", 76.500, 469.000], ["M9", 76.500, 475.000], ["M9", 76.500, 481.000], ["M9", 76.500, 569.000], ["M9", 76.500, 575.000], ["M9", 76.500, 581.000], ["M9", 76.500, 669.000], ["M9", 76.500, 675.000], ["M9", 76.500, 681.000], ["M9", 126.500, 19.000], ["M9", 126.500, 25.000], ["M9", 126.500, 31.000], ["M9", 126.500, 119.000], ["M9", 126.500, 125.000], ["M9", 126.500, 131.000], ["M9", 126.500, 219.000], ["M9", 126.500, 225.000], ["M9", 126.500, 231.000], ["M9", 126.500, 319.000], ["M9", 126.500, 325.000], ["M9", 126.500, 331.000], ["M9", 126.500, 419.000], ["M9", 126.500, 425.000], ["M9", 126.500, 431.000], ["M9", 126.500, 519.000], ["M9", 126.500, 525.000], ["M9", 126.500, 531.000], ["M9", 126.500, 619.000], ["M9", 126.500, 625.000], ["M9", 126.500, 631.000], ["M9", 126.500, 719.000], ["M9", 126.500, 725.000], ["M9", 126.500, 731.000], ["M9", 176.500, 69.000], ["M9", 176.500, 75.000], ["M9", 176.500, 81.000], ["M9", 176.500, 169.000], ["M9", 176.500, 175.000], ["M9", 176.500, 181.000], ["M9", 176.500, 269.000], ["M9", 176.500, 275.000], ["M9", 176.500, 281.000], ["M9", 176.500, 369.000], ["M9", 176.500, 375.000], ["M9", 176.500, 381.000], ["M9", 176.500, 469.000], ["M9", 176.500, 475.000], ["M9", 176.500, 481.000], ["M9", 176.500, 569.000], ["M9", 176.500, 575.000], ["M9", 176.500, 581.000], ["M9", 176.500, 669.000], ["M9", 176.500, 675.000], ["M9", 176.500, 681.000], ["M9", 226.500, 19.000], ["M9", 226.500, 25.000], ["M9", 226.500, 31.000], ["M9", 226.500, 119.000], ["M9", 226.500, 125.000], ["M9", 226.500, 131.000], ["M9", 226.500, 219.000], ["M9", 226.500, 225.000], ["M9", 226.500, 231.000], ["M9", 226.500, 319.000], ["M9", 226.500, 325.000], ["M9", 226.500, 331.000], ["M9", 226.500, 419.000], ["M9", 226.500, 425.000], ["M9", 226.500, 431.000], ["M9", 226.500, 519.000], ["M9", 226.500, 525.000], ["M9", 226.500, 531.000], ["M9", 226.500, 619.000], ["M9", 226.500, 625.000], ["M9", 226.500, 631.000], ["M9", 226.500, 719.000], ["M9", 226.500, 725.000], ["M9", 226.500, 731.000]]
sources.VSS = [["M9", 23.500, 69.000], ["M9", 23.500, 75.000], ["M9", 23.500, 81.000], ["M9", 23.500, 169.000], ["M9", 23.500, 175.000], ["M9", 23.500, 181.000], ["M9", 23.500, 269.000], ["M9", 23.500, 275.000], ["M9", 23.500, 281.000], ["M9", 23.500, 369.000], ["M9", 23.500, 375.000], ["M9", 23.500, 381.000], ["M9", 23.500, 469.000], ["M9", 23.500, 475.000], ["M9", 23.500, 481.000], ["M9", 23.500, 569.000], ["M9", 23.500, 575.000], ["M9", 23.500, 581.000], ["M9", 23.500, 669.000], ["M9", 23.500, 675.000], ["M9", 23.500, 681.000], ["M9", 73.500, 19.000], ["M9", 73.500, 25.000], ["M9", 73.500, 31.000], ["M9", 73.500, 119.000], ["M9", 73.500, 125.000], ["M9", 73.500, 131.000], ["M9", 73.500, 219.000], ["M9", 73.500, 225.000], ["M9", 73.500, 231.000], ["M9", 73.500, 319.000], ["M9", 73.500, 325.000], ["M9", 73.500, 331.000], ["M9", 73.500, 419.000], ["M9", 73.500, 425.000], ["M9", 73.500, 431.000], ["M9", 73.500, 519.000], ["M9", 73.500, 525.000], ["M9", 73.500, 531.000], ["M9", 73.500, 619.000], ["M9", 73.500, 625.000], ["M9", 73.500, 631.000], ["M9", 73.500, 719.000], ["M9", 73.500, 725.000], ["M9", 73.500, 731.000], ["M9", 123.500, 69.000], ["M9", 123.500, 75.000], ["M9", 123.500, 81.000], ["M9", 123.500, 169.000], ["M9", 123.500, 175.000], ["M9", 123.500, 181.000], ["M9", 123.500, 269.000], ["M9", 123.500, 275.000], ["M9", 123.500, 281.000], ["M9", 123.500, 369.000], ["M9", 123.500, 375.000], ["M9", 123.500, 381.000], ["M9", 123.500, 469.000], ["M9", 123.500, 475.000], ["M9", 123.500, 481.000], ["M9", 123.500, 569.000], ["M9", 123.500, 575.000], ["M9", 123.500, 581.000], ["M9", 123.500, 669.000], ["M9", 123.500, 675.000], ["M9", 123.500, 681.000], ["M9", 173.500, 19.000], ["M9", 173.500, 25.000], ["M9", 173.500, 31.000], ["M9", 173.500, 119.000], ["M9", 173.500, 125.000], ["M9", 173.500, 131.000], ["M9", 173.500, 219.000], ["M9", 173.500, 225.000], ["M9", 173.500, 231.000], ["M9", 173.500, 319.000], ["M9", 173.500, 325.000], ["M9", 173.500, 331.000], ["M9", 173.500, 419.000], ["M9", 173.500, 425.000], ["M9", 173.500, 431.000], ["M9", 173.500, 519.000], ["M9", 173.500, 525.000], ["M9", 173.500, 531.000], ["M9", 173.500, 619.000], ["M9", 173.500, 625.000], ["M9", 173.500, 631.000], ["M9", 173.500, 719.000], ["M9", 173.500, 725.000], ["M9", 173.500, 731.000], ["M9", 223.500, 69.000], ["M9", 223.500, 75.000], ["M9", 223.500, 81.000], ["M9", 223.500, 169.000], ["M9", 223.500, 175.000], ["M9", 223.500, 181.000], ["M9", 223.500, 269.000], ["M9", 223.500, 275.000], ["M9", 223.500, 281.000], ["M9", 223.500, 369.000], ["M9", 223.500, 375.000], ["M9", 223.500, 381.000], ["M9", 223.500, 469.000], ["M9", 223.500, 475.000], ["M9", 223.500, 481.000], ["M9", 223.500, 569.000], ["M9", 223.500, 575.000], ["M9", 223.500, 581.000], ["M9", 223.500, 669.000], ["M9", 223.500, 675.000], ["M9", 223.500, 681.000]]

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
