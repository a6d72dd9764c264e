include = "signoff/mdet.limits.toml"
design = "build/release/src/design.json"

[files]
synth = "build/release/synth/mdet.v"
def = "build/final/mdet.def"
gds = "build/final/mdet.gds"

# the power-up change on the finished layout of the frozen rtl
[frozen]
start = "build/finish/mdet.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = """the core's copy of a commit waits for a synchronizer of the fabric's
reset, so three flip-flops and their gates join the netlist and the netlist,
logic and clock tree change. Every cell of the finished layout keeps its
master and place, the new cells stand in free sites, and only the nets that
they touch are routed again on M1 to M7. The pins, their order, the outline
and the top grid on M8 and M9 stay as they are."""

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the stage adds three flip-flops, six gates and the eight buffers before
# the new first stage; the sign-off counts 26 nets as routed again
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "nets_rerouted"
max = 26

# bump sites of the specification's power grid, as points on the M9 straps
# under each pad; made by scripts/bump_sources.tcl from the final layout
[power]
sources.VDD = [["M9", 23.760, 19.000], ["M9", 23.760, 23.000], ["M9", 23.760, 27.000], ["M9", 23.760, 31.000], ["M9", 23.760, 69.000], ["M9", 23.760, 73.000], ["M9", 23.760, 77.000], ["M9", 23.760, 81.000], ["M9", 23.760, 119.000], ["M9", 23.760, 123.000], ["M9", 23.760, 127.000], ["M9", 23.760, 131.000], ["M9", 77.760, 19.000], ["M9", 77.760, 23.000], ["M9", 77.760, 27.000], ["M9", 77.760, 31.000], ["M9", 77.760, 69.000], ["M9", 77.760, 73.000], ["M9", 77.760, 77.000], ["M9", 77.760, 81.000], ["M9", 77.760, 119.000], ["M9", 77.760, 123.000], ["M9", 77.760, 127.000], ["M9", 77.760, 131.000], ["M9", 131.760, 19.000], ["M9", 131.760, 23.000], ["M9", 131.760, 27.000], ["M9", 131.760, 31.000], ["M9", 120.960, 19.000], ["M9", 120.960, 23.000], ["M9", 120.960, 27.000], ["M9", 120.960, 31.000], ["M9", 131.760, 69.000], ["M9", 131.760, 73.000], ["M9", 131.760, 77.000], ["M9", 131.760, 81.000], ["M9", 120.960, 69.000], ["M9", 120.960, 73.000], ["M9", 120.960, 77.000], ["M9", 120.960, 81.000], ["M9", 131.760, 119.000], ["M9", 131.760, 123.000], ["M9", 131.760, 127.000], ["M9", 131.760, 131.000], ["M9", 120.960, 119.000], ["M9", 120.960, 123.000], ["M9", 120.960, 127.000], ["M9", 120.960, 131.000], ["M9", 174.960, 19.000], ["M9", 174.960, 23.000], ["M9", 174.960, 27.000], ["M9", 174.960, 31.000], ["M9", 174.960, 69.000], ["M9", 174.960, 73.000], ["M9", 174.960, 77.000], ["M9", 174.960, 81.000], ["M9", 174.960, 119.000], ["M9", 174.960, 123.000], ["M9", 174.960, 127.000], ["M9", 174.960, 131.000]]
sources.VSS = [["M9", 50.760, 44.000], ["M9", 50.760, 48.000], ["M9", 50.760, 52.000], ["M9", 50.760, 56.000], ["M9", 50.760, 94.000], ["M9", 50.760, 98.000], ["M9", 50.760, 102.000], ["M9", 50.760, 106.000], ["M9", 104.760, 44.000], ["M9", 104.760, 48.000], ["M9", 104.760, 52.000], ["M9", 104.760, 56.000], ["M9", 93.960, 44.000], ["M9", 93.960, 48.000], ["M9", 93.960, 52.000], ["M9", 93.960, 56.000], ["M9", 104.760, 94.000], ["M9", 104.760, 98.000], ["M9", 104.760, 102.000], ["M9", 104.760, 106.000], ["M9", 93.960, 94.000], ["M9", 93.960, 98.000], ["M9", 93.960, 102.000], ["M9", 93.960, 106.000], ["M9", 147.960, 44.000], ["M9", 147.960, 48.000], ["M9", 147.960, 52.000], ["M9", 147.960, 56.000], ["M9", 147.960, 94.000], ["M9", 147.960, 98.000], ["M9", 147.960, 102.000], ["M9", 147.960, 106.000], ["M9", 201.960, 44.000], ["M9", 201.960, 48.000], ["M9", 201.960, 52.000], ["M9", 201.960, 56.000], ["M9", 201.960, 94.000], ["M9", 201.960, 98.000], ["M9", 201.960, 102.000], ["M9", 201.960, 106.000]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["in_*", "llr_*"]
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "apr_*"
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["rst_n", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[6]", "hwdata[7]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the registers hold no field at these write-data bits, and NONSEQ and SEQ transfers are served alike"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the core clock to the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.configured", "u_config_sync.request", "u_pass_control.busy"]
reason = "the commit handshake and the status flags cross in two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset_sync.second_stage"]
reason = "the fabric's synchronized reset enters the core in u_config_sync.u_fabric_running_sync, so that after a core reset no commit is copied before the fabric has left reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_pipeline.reset_out[0]"]
reason = "the core's reset state reaches STATUS through a synchronizer of the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_enable", "u_config_sync.held_layers", "u_config_sync.held_modulation", "u_config_sync.held_passes", "u_config_sync.held_length"]
reason = "the commit register holds while a commit is pending, and the core copies it once the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets with the clocks"

# hand-off views committed under views/, each equal to the one that make views builds
[[rebuilt]]
committed = "views/mdet.lef"
built = "build/views/mdet.lef"

[[rebuilt]]
committed = "views/mdet_slow.lib"
built = "build/views/mdet_slow.lib"

[[rebuilt]]
committed = "views/mdet_fast.lib"
built = "build/views/mdet_fast.lib"

[[rebuilt]]
committed = "views/mdet_func.sdc"
built = "build/views/mdet_func.sdc"

[[rebuilt]]
committed = "views/mdet_shift.sdc"
built = "build/views/mdet_shift.sdc"

[[rebuilt]]
committed = "views/mdet_budget_slow.sdc"
built = "build/views/mdet_budget_slow.sdc"

[[rebuilt]]
committed = "views/mdet_budget_fast.sdc"
built = "build/views/mdet_budget_fast.sdc"
