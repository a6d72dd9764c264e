include = "signoff/mdet_r30.limits.toml"
design = "build/r30/release/src/design.json"

# release 3.0: release 2.1's function, clocks, modes and ports in the SoC's
# slot, and the patched copy of the design that make r30-src writes
[files]
synth = "build/r30/release/synth/mdet.v"
def = "build/r30/final/mdet.def"
gds = "build/r30/final/mdet.gds"

[frozen]
start = "build/r21/final/mdet.def"
keep = ["ports", "pin_order"]
reason = """release 3.0 is release 2.1's function in a smaller die for the
slot that the next SoC reserves for each instance. The ports stay as they
are, and every signal pin stays on its edge and in release 2.1's order, so
the SoC's wires to the block keep their order. The outline, the pin
positions, the top grid on M8 and M9 with its bump sites, the netlist, the
cells and every routed layer are new."""

# the standard cells' power on the workload at TT, no more than release
# 2.1's 28.5441 mW; the SRAMs' views and their fixed 2.5 mW each are left out
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.55

[power]
sources.VDD = [["M9", 29.160, 19.000], ["M9", 29.160, 23.000], ["M9", 29.160, 27.000], ["M9", 29.160, 31.000], ["M9", 23.760, 19.000], ["M9", 23.760, 23.000], ["M9", 23.760, 27.000], ["M9", 23.760, 31.000], ["M9", 18.360, 19.000], ["M9", 18.360, 23.000], ["M9", 18.360, 27.000], ["M9", 18.360, 31.000], ["M9", 29.160, 69.000], ["M9", 29.160, 73.000], ["M9", 29.160, 77.000], ["M9", 29.160, 81.000], ["M9", 23.760, 69.000], ["M9", 23.760, 73.000], ["M9", 23.760, 77.000], ["M9", 23.760, 81.000], ["M9", 18.360, 69.000], ["M9", 18.360, 73.000], ["M9", 18.360, 77.000], ["M9", 18.360, 81.000], ["M9", 77.760, 19.000], ["M9", 77.760, 23.000], ["M9", 77.760, 27.000], ["M9", 77.760, 31.000], ["M9", 72.360, 19.000], ["M9", 72.360, 23.000], ["M9", 72.360, 27.000], ["M9", 72.360, 31.000], ["M9", 77.760, 69.000], ["M9", 77.760, 73.000], ["M9", 77.760, 77.000], ["M9", 77.760, 81.000], ["M9", 72.360, 69.000], ["M9", 72.360, 73.000], ["M9", 72.360, 77.000], ["M9", 72.360, 81.000], ["M9", 131.760, 19.000], ["M9", 131.760, 23.000], ["M9", 131.760, 27.000], ["M9", 131.760, 31.000], ["M9", 126.360, 19.000], ["M9", 126.360, 23.000], ["M9", 126.360, 27.000], ["M9", 126.360, 31.000], ["M9", 120.960, 19.000], ["M9", 120.960, 23.000], ["M9", 120.960, 27.000], ["M9", 120.960, 31.000], ["M9", 131.760, 69.000], ["M9", 131.760, 73.000], ["M9", 131.760, 77.000], ["M9", 131.760, 81.000], ["M9", 126.360, 69.000], ["M9", 126.360, 73.000], ["M9", 126.360, 77.000], ["M9", 126.360, 81.000], ["M9", 120.960, 69.000], ["M9", 120.960, 73.000], ["M9", 120.960, 77.000], ["M9", 120.960, 81.000], ["M9", 180.360, 19.000], ["M9", 180.360, 23.000], ["M9", 180.360, 27.000], ["M9", 180.360, 31.000], ["M9", 174.960, 19.000], ["M9", 174.960, 23.000], ["M9", 174.960, 27.000], ["M9", 174.960, 31.000], ["M9", 169.560, 19.000], ["M9", 169.560, 23.000], ["M9", 169.560, 27.000], ["M9", 169.560, 31.000], ["M9", 180.360, 69.000], ["M9", 180.360, 73.000], ["M9", 180.360, 77.000], ["M9", 180.360, 81.000], ["M9", 174.960, 69.000], ["M9", 174.960, 73.000], ["M9", 174.960, 77.000], ["M9", 174.960, 81.000], ["M9", 169.560, 69.000], ["M9", 169.560, 73.000], ["M9", 169.560, 77.000], ["M9", 169.560, 81.000]]
sources.VSS = [["M9", 53.460, 44.000], ["M9", 53.460, 48.000], ["M9", 53.460, 52.000], ["M9", 53.460, 56.000], ["M9", 48.060, 44.000], ["M9", 48.060, 48.000], ["M9", 48.060, 52.000], ["M9", 48.060, 56.000], ["M9", 53.460, 94.000], ["M9", 53.460, 98.000], ["M9", 53.460, 102.000], ["M9", 53.460, 106.000], ["M9", 48.060, 94.000], ["M9", 48.060, 98.000], ["M9", 48.060, 102.000], ["M9", 48.060, 106.000], ["M9", 102.060, 44.000], ["M9", 102.060, 48.000], ["M9", 102.060, 52.000], ["M9", 102.060, 56.000], ["M9", 96.660, 44.000], ["M9", 96.660, 48.000], ["M9", 96.660, 52.000], ["M9", 96.660, 56.000], ["M9", 102.060, 94.000], ["M9", 102.060, 98.000], ["M9", 102.060, 102.000], ["M9", 102.060, 106.000], ["M9", 96.660, 94.000], ["M9", 96.660, 98.000], ["M9", 96.660, 102.000], ["M9", 96.660, 106.000], ["M9", 156.060, 44.000], ["M9", 156.060, 48.000], ["M9", 156.060, 52.000], ["M9", 156.060, 56.000], ["M9", 150.660, 44.000], ["M9", 150.660, 48.000], ["M9", 150.660, 52.000], ["M9", 150.660, 56.000], ["M9", 145.260, 44.000], ["M9", 145.260, 48.000], ["M9", 145.260, 52.000], ["M9", 145.260, 56.000], ["M9", 156.060, 94.000], ["M9", 156.060, 98.000], ["M9", 156.060, 102.000], ["M9", 156.060, 106.000], ["M9", 150.660, 94.000], ["M9", 150.660, 98.000], ["M9", 150.660, 102.000], ["M9", 150.660, 106.000], ["M9", 145.260, 94.000], ["M9", 145.260, 98.000], ["M9", 145.260, 102.000], ["M9", 145.260, 106.000]]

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
patch = "eco/3.0/faults/done_from_busy.patch"
fails = "bench"

# the corrected check that back-to-back batches follow each other at once:
# the bench's source starts each batch one core cycle after the block allows,
# after its predecessor's last read, and that run stops on the check
[[fault]]
patch = "eco/3.0/faults/late_start_source.patch"
fails = "bench:run/test=config_sweep,done_batches,seed=1,poll_status,revision=00000300"

# the same late start made by the block: the check of in_ready stops every run
[[fault]]
patch = "eco/3.0/faults/late_start_rtl.patch"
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

# a load dropped behind one of release 2.1's clock gates, in the 3.0 copy
[[fault]]
patch = "eco/3.0/faults/dropped_load.patch"
fails = "bench"

# the hand-off views of release 3.0 (make r30-views), committed under views/3.0

[[rebuilt]]
committed = "views/3.0/mdet.lef"
built = "build/r30/views/mdet.lef"

[[rebuilt]]
committed = "views/3.0/mdet_slow.lib"
built = "build/r30/views/mdet_slow.lib"

[[rebuilt]]
committed = "views/3.0/mdet_fast.lib"
built = "build/r30/views/mdet_fast.lib"

[[rebuilt]]
committed = "views/3.0/mdet_func.sdc"
built = "build/r30/views/mdet_func.sdc"

[[rebuilt]]
committed = "views/3.0/mdet_shift.sdc"
built = "build/r30/views/mdet_shift.sdc"

[[rebuilt]]
committed = "views/3.0/mdet_budget_slow.sdc"
built = "build/r30/views/mdet_budget_slow.sdc"

[[rebuilt]]
committed = "views/3.0/mdet_budget_fast.sdc"
built = "build/r30/views/mdet_budget_fast.sdc"
