include = "signoff/mdet.limits.toml"
design = "build/r20/release/src/design.json"

# release 2.0: release 1.3's function with the core clock at 0.8333 ns
# (1.2 GHz), a new layout in release 1.3's outline, pins and top grid, and the
# patched copy of the design that make r20-src writes
[files]
synth = "build/r20/release/synth/mdet.v"
def = "build/r20/final/mdet.def"
gds = "build/r20/final/mdet.gds"

[frozen]
start = "build/r13/final/mdet.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = """release 2.0 is a new synthesis and layout of release 1.3's function at
a shorter core period, dropped into release 1.3's place in the SoC. Its
ports, their pins and order, the outline and the top grid on M8, V8 and M9
(with the bump sites over it) stay as they are, so the floorplan of the SoC
does not change. The netlist, logic, cells, base layers, the layers M1 to M7
with their vias and V7, and the clock tree are new, since every cell is
placed and routed again."""

# the sign-off holds the faster clock: the limits name the core clock at
# 0.8888 ns, release 2.0 at 0.8333 ns
[[goal]]
figure = "period_ns"
max = 0.8334

[power]
sources.VDD = [["M9", 23.760, 19.000], ["M9", 23.760, 23.000], ["M9", 23.760, 27.000], ["M9", 23.760, 31.000], ["M9", 23.760, 69.000], ["M9", 23.760, 73.000], ["M9", 23.760, 77.000], ["M9", 23.760, 81.000], ["M9", 23.760, 119.000], ["M9", 23.760, 123.000], ["M9", 23.760, 127.000], ["M9", 23.760, 131.000], ["M9", 77.760, 19.000], ["M9", 77.760, 23.000], ["M9", 77.760, 27.000], ["M9", 77.760, 31.000], ["M9", 77.760, 69.000], ["M9", 77.760, 73.000], ["M9", 77.760, 77.000], ["M9", 77.760, 81.000], ["M9", 77.760, 119.000], ["M9", 77.760, 123.000], ["M9", 77.760, 127.000], ["M9", 77.760, 131.000], ["M9", 131.760, 19.000], ["M9", 131.760, 23.000], ["M9", 131.760, 27.000], ["M9", 131.760, 31.000], ["M9", 120.960, 19.000], ["M9", 120.960, 23.000], ["M9", 120.960, 27.000], ["M9", 120.960, 31.000], ["M9", 131.760, 69.000], ["M9", 131.760, 73.000], ["M9", 131.760, 77.000], ["M9", 131.760, 81.000], ["M9", 120.960, 69.000], ["M9", 120.960, 73.000], ["M9", 120.960, 77.000], ["M9", 120.960, 81.000], ["M9", 131.760, 119.000], ["M9", 131.760, 123.000], ["M9", 131.760, 127.000], ["M9", 131.760, 131.000], ["M9", 120.960, 119.000], ["M9", 120.960, 123.000], ["M9", 120.960, 127.000], ["M9", 120.960, 131.000], ["M9", 174.960, 19.000], ["M9", 174.960, 23.000], ["M9", 174.960, 27.000], ["M9", 174.960, 31.000], ["M9", 174.960, 69.000], ["M9", 174.960, 73.000], ["M9", 174.960, 77.000], ["M9", 174.960, 81.000], ["M9", 174.960, 119.000], ["M9", 174.960, 123.000], ["M9", 174.960, 127.000], ["M9", 174.960, 131.000]]
sources.VSS = [["M9", 50.760, 44.000], ["M9", 50.760, 48.000], ["M9", 50.760, 52.000], ["M9", 50.760, 56.000], ["M9", 50.760, 94.000], ["M9", 50.760, 98.000], ["M9", 50.760, 102.000], ["M9", 50.760, 106.000], ["M9", 104.760, 44.000], ["M9", 104.760, 48.000], ["M9", 104.760, 52.000], ["M9", 104.760, 56.000], ["M9", 93.960, 44.000], ["M9", 93.960, 48.000], ["M9", 93.960, 52.000], ["M9", 93.960, 56.000], ["M9", 104.760, 94.000], ["M9", 104.760, 98.000], ["M9", 104.760, 102.000], ["M9", 104.760, 106.000], ["M9", 93.960, 94.000], ["M9", 93.960, 98.000], ["M9", 93.960, 102.000], ["M9", 93.960, 106.000], ["M9", 147.960, 44.000], ["M9", 147.960, 48.000], ["M9", 147.960, 52.000], ["M9", 147.960, 56.000], ["M9", 147.960, 94.000], ["M9", 147.960, 98.000], ["M9", 147.960, 102.000], ["M9", 147.960, 106.000], ["M9", 201.960, 44.000], ["M9", 201.960, 48.000], ["M9", 201.960, 52.000], ["M9", 201.960, 56.000], ["M9", 201.960, 94.000], ["M9", 201.960, 98.000], ["M9", 201.960, 102.000], ["M9", 201.960, 106.000]]

[[mode]]
name = "func"
sdc = ["constraints/func_2_0.sdc"]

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
names = ["htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[6]", "hwdata[7]", "hwdata[10]", "hwdata[11]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the registers hold no field at these write-data bits, and NONSEQ and SEQ transfers are served alike"

[[fault]]
patch = "eco/2.0/faults/done_from_busy.patch"
fails = "bench"

# the corrected check that back-to-back batches follow each other at once:
# the bench's source starts each batch one core cycle after the block allows,
# after its predecessor's last read, and that run stops on the check
[[fault]]
patch = "eco/2.0/faults/late_start_source.patch"
fails = "bench:run/test=config_sweep,done_batches,seed=1,poll_status"

# the same late start made by the block: the check of in_ready stops every run
[[fault]]
patch = "eco/2.0/faults/late_start_rtl.patch"
fails = "bench"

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
from = ["u_config_sync.done_request", "u_config_sync.u_done_sync.data_out"]
reason = "the batch-completion handshake: done_request crosses into the fabric in u_config_sync.u_done_sync, and the synchronized request returns as the acknowledge in u_config_sync.u_done_acknowledge_sync"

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
from = ["u_config_sync.held_enable", "u_config_sync.held_layers", "u_config_sync.held_modulation", "u_config_sync.held_passes", "u_config_sync.held_length", "u_config_sync.held_sign"]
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

# the hand-off views of release 2.0 (make r20-views), committed under views/2.0

[[rebuilt]]
committed = "views/2.0/mdet.lef"
built = "build/r20/views/mdet.lef"

[[rebuilt]]
committed = "views/2.0/mdet_slow.lib"
built = "build/r20/views/mdet_slow.lib"

[[rebuilt]]
committed = "views/2.0/mdet_fast.lib"
built = "build/r20/views/mdet_fast.lib"

[[rebuilt]]
committed = "views/2.0/mdet_func.sdc"
built = "build/r20/views/mdet_func.sdc"

[[rebuilt]]
committed = "views/2.0/mdet_shift.sdc"
built = "build/r20/views/mdet_shift.sdc"

[[rebuilt]]
committed = "views/2.0/mdet_budget_slow.sdc"
built = "build/r20/views/mdet_budget_slow.sdc"

[[rebuilt]]
committed = "views/2.0/mdet_budget_fast.sdc"
built = "build/r20/views/mdet_budget_fast.sdc"
