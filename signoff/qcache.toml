include = "signoff/qcache.limits.toml"
design = "design.json"

# bank views, which an early run may replace with -D qbank_views=FOLDER
[vars]
qbank_views = "build/qbank/views"

[files]
synth = "build/qcache/1_synth.v"
odb = "build/qcache/6_final.odb"
gds = "build/qcache/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/qcache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qcache_shift.sdc"]

# port drivers and loads
[[timing.port]]
name = "ahb_h*"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# budgets of the test ports, and of every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 0.45]
output_ns = [0, 0.45]

# handle tables
[[macro]]
name = "fakeram7_2048x39"

# droop sensor, a black box
[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["models/droop_sensor.sv"]

# bank partition
[[macro]]
name = "qbank"
lef = "$qbank_views/qbank.lef"
gds = "build/qbank/6_final.gds"
lib = { slow = "$qbank_views/qbank_ss.lib", typical = "$qbank_views/qbank_tt.lib", fast = "$qbank_views/qbank_ff.lib" }

# bank SRAMs
# The kit's fakeregfile model has other ports than its LEF, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["ahb_request", "core_acknowledge", "core_busy", "core_ready"]
reason = "four-phase request and acknowledge levels, with the busy and core-ready levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb_request_address", "ahb_request_write", "ahb_request_data", "core_response_data", "core_response_error"]
reason = "held stable while the request or acknowledge level that qualifies them is high, and captured only after that level's synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through a synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ahb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and the tester holds each reset steady through shift"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"

# coverage
[[coverage.exclude]]
module = "ahb_slave"
text = ["default: next = SLAVE_IDLE;"]
reason = "after reset the state register takes only the five coded states, which the case lists, so no input reaches the default arm"

[[coverage.exclude]]
module = "config_block"
text = ["default: access_next = ACCESS_IDLE;"]
reason = "after reset the access state register takes only the nine coded states, which the case lists, so no input reaches the default arm"

# power
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
