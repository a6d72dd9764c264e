include = "signoff/mdet.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mdet.v"
def = "build/final/mdet.def"
gds = "build/final/mdet.gds"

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
