include = "signoff/qcache.limits.toml"
design = "design.json"

# the top with four merged partitions takes several times a block's time
patience = 3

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

# AHB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ and NONSEQ transfers alike, so only HTRANS[1] is read, and no register field lies above bit 28, so write data bits 31 to 29 are dropped"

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
# Bumps
# Each bump is a 16 um pad centred on an M9 strap of its own net, and it
# feeds the three straps of that net under it at three points each. Rows
# stand 24 um apart and alternate between VDD and VSS, with a bump every
# 48 um along a row, and VDD_SNS has the one bump over the sensor's stack.
# Bumps: 69 pads of 16 um, written by scripts/write_bump_map.tcl
# from the top's power grid; regenerate rather than edit.
sources.VDD = [
  ["M9", 14.080, 9.120], ["M9", 14.080, 15.120], ["M9", 14.080, 21.120],
  ["M9", 8.080, 9.120], ["M9", 8.080, 15.120], ["M9", 8.080, 21.120],
  ["M9", 2.080, 9.120], ["M9", 2.080, 15.120], ["M9", 2.080, 21.120],
  ["M9", 62.080, 9.120], ["M9", 62.080, 15.120], ["M9", 62.080, 21.120],
  ["M9", 56.080, 9.120], ["M9", 56.080, 15.120], ["M9", 56.080, 21.120],
  ["M9", 50.080, 9.120], ["M9", 50.080, 15.120], ["M9", 50.080, 21.120],
  ["M9", 110.080, 9.120], ["M9", 110.080, 15.120], ["M9", 110.080, 21.120],
  ["M9", 104.080, 9.120], ["M9", 104.080, 15.120], ["M9", 104.080, 21.120],
  ["M9", 98.080, 9.120], ["M9", 98.080, 15.120], ["M9", 98.080, 21.120],
  ["M9", 158.080, 9.120], ["M9", 158.080, 15.120], ["M9", 158.080, 21.120],
  ["M9", 152.080, 9.120], ["M9", 152.080, 15.120], ["M9", 152.080, 21.120],
  ["M9", 146.080, 9.120], ["M9", 146.080, 15.120], ["M9", 146.080, 21.120],
  ["M9", 206.080, 9.120], ["M9", 206.080, 15.120], ["M9", 206.080, 21.120],
  ["M9", 200.080, 9.120], ["M9", 200.080, 15.120], ["M9", 200.080, 21.120],
  ["M9", 194.080, 9.120], ["M9", 194.080, 15.120], ["M9", 194.080, 21.120],
  ["M9", 254.080, 9.120], ["M9", 254.080, 15.120], ["M9", 254.080, 21.120],
  ["M9", 248.080, 9.120], ["M9", 248.080, 15.120], ["M9", 248.080, 21.120],
  ["M9", 242.080, 9.120], ["M9", 242.080, 15.120], ["M9", 242.080, 21.120],
  ["M9", 302.080, 9.120], ["M9", 302.080, 15.120], ["M9", 302.080, 21.120],
  ["M9", 296.080, 9.120], ["M9", 296.080, 15.120], ["M9", 296.080, 21.120],
  ["M9", 290.080, 9.120], ["M9", 290.080, 15.120], ["M9", 290.080, 21.120],
  ["M9", 14.080, 57.120], ["M9", 14.080, 63.120], ["M9", 14.080, 69.120],
  ["M9", 8.080, 57.120], ["M9", 8.080, 63.120], ["M9", 8.080, 69.120],
  ["M9", 2.080, 57.120], ["M9", 2.080, 63.120], ["M9", 2.080, 69.120],
  ["M9", 62.080, 57.120], ["M9", 62.080, 63.120], ["M9", 62.080, 69.120],
  ["M9", 56.080, 57.120], ["M9", 56.080, 63.120], ["M9", 56.080, 69.120],
  ["M9", 50.080, 57.120], ["M9", 50.080, 63.120], ["M9", 50.080, 69.120],
  ["M9", 110.080, 57.120], ["M9", 110.080, 63.120], ["M9", 110.080, 69.120],
  ["M9", 104.080, 57.120], ["M9", 104.080, 63.120], ["M9", 104.080, 69.120],
  ["M9", 98.080, 57.120], ["M9", 98.080, 63.120], ["M9", 98.080, 69.120],
  ["M9", 158.080, 57.120], ["M9", 158.080, 63.120], ["M9", 158.080, 69.120],
  ["M9", 152.080, 57.120], ["M9", 152.080, 63.120], ["M9", 152.080, 69.120],
  ["M9", 146.080, 57.120], ["M9", 146.080, 63.120], ["M9", 146.080, 69.120],
  ["M9", 206.080, 57.120], ["M9", 206.080, 63.120], ["M9", 206.080, 69.120],
  ["M9", 200.080, 57.120], ["M9", 200.080, 63.120], ["M9", 200.080, 69.120],
  ["M9", 194.080, 57.120], ["M9", 194.080, 63.120], ["M9", 194.080, 69.120],
  ["M9", 254.080, 57.120], ["M9", 254.080, 63.120], ["M9", 254.080, 69.120],
  ["M9", 248.080, 57.120], ["M9", 248.080, 63.120], ["M9", 248.080, 69.120],
  ["M9", 242.080, 57.120], ["M9", 242.080, 63.120], ["M9", 242.080, 69.120],
  ["M9", 302.080, 57.120], ["M9", 302.080, 63.120], ["M9", 302.080, 69.120],
  ["M9", 296.080, 57.120], ["M9", 296.080, 63.120], ["M9", 296.080, 69.120],
  ["M9", 290.080, 57.120], ["M9", 290.080, 63.120], ["M9", 290.080, 69.120],
  ["M9", 14.080, 105.120], ["M9", 14.080, 111.120], ["M9", 14.080, 117.120],
  ["M9", 8.080, 105.120], ["M9", 8.080, 111.120], ["M9", 8.080, 117.120],
  ["M9", 2.080, 105.120], ["M9", 2.080, 111.120], ["M9", 2.080, 117.120],
  ["M9", 62.080, 105.120], ["M9", 62.080, 111.120], ["M9", 62.080, 117.120],
  ["M9", 56.080, 105.120], ["M9", 56.080, 111.120], ["M9", 56.080, 117.120],
  ["M9", 50.080, 105.120], ["M9", 50.080, 111.120], ["M9", 50.080, 117.120],
  ["M9", 110.080, 105.120], ["M9", 110.080, 111.120], ["M9", 110.080, 117.120],
  ["M9", 104.080, 105.120], ["M9", 104.080, 111.120], ["M9", 104.080, 117.120],
  ["M9", 98.080, 105.120], ["M9", 98.080, 111.120], ["M9", 98.080, 117.120],
  ["M9", 206.080, 105.120], ["M9", 206.080, 111.120], ["M9", 206.080, 117.120],
  ["M9", 200.080, 105.120], ["M9", 200.080, 111.120], ["M9", 200.080, 117.120],
  ["M9", 194.080, 105.120], ["M9", 194.080, 111.120], ["M9", 194.080, 117.120],
  ["M9", 254.080, 105.120], ["M9", 254.080, 111.120], ["M9", 254.080, 117.120],
  ["M9", 248.080, 105.120], ["M9", 248.080, 111.120], ["M9", 248.080, 117.120],
  ["M9", 242.080, 105.120], ["M9", 242.080, 111.120], ["M9", 242.080, 117.120],
  ["M9", 302.080, 105.120], ["M9", 302.080, 111.120], ["M9", 302.080, 117.120],
  ["M9", 296.080, 105.120], ["M9", 296.080, 111.120], ["M9", 296.080, 117.120],
  ["M9", 290.080, 105.120], ["M9", 290.080, 111.120], ["M9", 290.080, 117.120],
  ["M9", 14.080, 153.120], ["M9", 14.080, 159.120], ["M9", 14.080, 165.120],
  ["M9", 8.080, 153.120], ["M9", 8.080, 159.120], ["M9", 8.080, 165.120],
  ["M9", 2.080, 153.120], ["M9", 2.080, 159.120], ["M9", 2.080, 165.120],
  ["M9", 62.080, 153.120], ["M9", 62.080, 159.120], ["M9", 62.080, 165.120],
  ["M9", 56.080, 153.120], ["M9", 56.080, 159.120], ["M9", 56.080, 165.120],
  ["M9", 50.080, 153.120], ["M9", 50.080, 159.120], ["M9", 50.080, 165.120],
  ["M9", 110.080, 153.120], ["M9", 110.080, 159.120], ["M9", 110.080, 165.120],
  ["M9", 104.080, 153.120], ["M9", 104.080, 159.120], ["M9", 104.080, 165.120],
  ["M9", 98.080, 153.120], ["M9", 98.080, 159.120], ["M9", 98.080, 165.120],
  ["M9", 158.080, 153.120], ["M9", 158.080, 159.120], ["M9", 158.080, 165.120],
  ["M9", 152.080, 153.120], ["M9", 152.080, 159.120], ["M9", 152.080, 165.120],
  ["M9", 146.080, 153.120], ["M9", 146.080, 159.120], ["M9", 146.080, 165.120],
  ["M9", 206.080, 153.120], ["M9", 206.080, 159.120], ["M9", 206.080, 165.120],
  ["M9", 200.080, 153.120], ["M9", 200.080, 159.120], ["M9", 200.080, 165.120],
  ["M9", 194.080, 153.120], ["M9", 194.080, 159.120], ["M9", 194.080, 165.120],
  ["M9", 254.080, 153.120], ["M9", 254.080, 159.120], ["M9", 254.080, 165.120],
  ["M9", 248.080, 153.120], ["M9", 248.080, 159.120], ["M9", 248.080, 165.120],
  ["M9", 242.080, 153.120], ["M9", 242.080, 159.120], ["M9", 242.080, 165.120],
  ["M9", 302.080, 153.120], ["M9", 302.080, 159.120], ["M9", 302.080, 165.120],
  ["M9", 296.080, 153.120], ["M9", 296.080, 159.120], ["M9", 296.080, 165.120],
  ["M9", 290.080, 153.120], ["M9", 290.080, 159.120], ["M9", 290.080, 165.120],
  ["M9", 14.080, 201.120], ["M9", 14.080, 207.120], ["M9", 14.080, 213.120],
  ["M9", 8.080, 201.120], ["M9", 8.080, 207.120], ["M9", 8.080, 213.120],
  ["M9", 2.080, 201.120], ["M9", 2.080, 207.120], ["M9", 2.080, 213.120],
  ["M9", 62.080, 201.120], ["M9", 62.080, 207.120], ["M9", 62.080, 213.120],
  ["M9", 56.080, 201.120], ["M9", 56.080, 207.120], ["M9", 56.080, 213.120],
  ["M9", 50.080, 201.120], ["M9", 50.080, 207.120], ["M9", 50.080, 213.120],
  ["M9", 110.080, 201.120], ["M9", 110.080, 207.120], ["M9", 110.080, 213.120],
  ["M9", 104.080, 201.120], ["M9", 104.080, 207.120], ["M9", 104.080, 213.120],
  ["M9", 98.080, 201.120], ["M9", 98.080, 207.120], ["M9", 98.080, 213.120],
  ["M9", 158.080, 201.120], ["M9", 158.080, 207.120], ["M9", 158.080, 213.120],
  ["M9", 152.080, 201.120], ["M9", 152.080, 207.120], ["M9", 152.080, 213.120],
  ["M9", 146.080, 201.120], ["M9", 146.080, 207.120], ["M9", 146.080, 213.120],
  ["M9", 206.080, 201.120], ["M9", 206.080, 207.120], ["M9", 206.080, 213.120],
  ["M9", 200.080, 201.120], ["M9", 200.080, 207.120], ["M9", 200.080, 213.120],
  ["M9", 194.080, 201.120], ["M9", 194.080, 207.120], ["M9", 194.080, 213.120],
  ["M9", 254.080, 201.120], ["M9", 254.080, 207.120], ["M9", 254.080, 213.120],
  ["M9", 248.080, 201.120], ["M9", 248.080, 207.120], ["M9", 248.080, 213.120],
  ["M9", 242.080, 201.120], ["M9", 242.080, 207.120], ["M9", 242.080, 213.120],
  ["M9", 302.080, 201.120], ["M9", 302.080, 207.120], ["M9", 302.080, 213.120],
  ["M9", 296.080, 201.120], ["M9", 296.080, 207.120], ["M9", 296.080, 213.120],
  ["M9", 290.080, 201.120], ["M9", 290.080, 207.120], ["M9", 290.080, 213.120]
]
sources.VSS = [
  ["M9", 41.080, 33.120], ["M9", 41.080, 39.120], ["M9", 41.080, 45.120],
  ["M9", 35.080, 33.120], ["M9", 35.080, 39.120], ["M9", 35.080, 45.120],
  ["M9", 29.080, 33.120], ["M9", 29.080, 39.120], ["M9", 29.080, 45.120],
  ["M9", 89.080, 33.120], ["M9", 89.080, 39.120], ["M9", 89.080, 45.120],
  ["M9", 83.080, 33.120], ["M9", 83.080, 39.120], ["M9", 83.080, 45.120],
  ["M9", 77.080, 33.120], ["M9", 77.080, 39.120], ["M9", 77.080, 45.120],
  ["M9", 137.080, 33.120], ["M9", 137.080, 39.120], ["M9", 137.080, 45.120],
  ["M9", 131.080, 33.120], ["M9", 131.080, 39.120], ["M9", 131.080, 45.120],
  ["M9", 125.080, 33.120], ["M9", 125.080, 39.120], ["M9", 125.080, 45.120],
  ["M9", 185.080, 33.120], ["M9", 185.080, 39.120], ["M9", 185.080, 45.120],
  ["M9", 179.080, 33.120], ["M9", 179.080, 39.120], ["M9", 179.080, 45.120],
  ["M9", 173.080, 33.120], ["M9", 173.080, 39.120], ["M9", 173.080, 45.120],
  ["M9", 233.080, 33.120], ["M9", 233.080, 39.120], ["M9", 233.080, 45.120],
  ["M9", 227.080, 33.120], ["M9", 227.080, 39.120], ["M9", 227.080, 45.120],
  ["M9", 221.080, 33.120], ["M9", 221.080, 39.120], ["M9", 221.080, 45.120],
  ["M9", 281.080, 33.120], ["M9", 281.080, 39.120], ["M9", 281.080, 45.120],
  ["M9", 275.080, 33.120], ["M9", 275.080, 39.120], ["M9", 275.080, 45.120],
  ["M9", 269.080, 33.120], ["M9", 269.080, 39.120], ["M9", 269.080, 45.120],
  ["M9", 323.080, 33.120], ["M9", 323.080, 39.120], ["M9", 323.080, 45.120],
  ["M9", 317.080, 33.120], ["M9", 317.080, 39.120], ["M9", 317.080, 45.120],
  ["M9", 311.080, 33.120], ["M9", 311.080, 39.120], ["M9", 311.080, 45.120],
  ["M9", 41.080, 81.120], ["M9", 41.080, 87.120], ["M9", 41.080, 93.120],
  ["M9", 35.080, 81.120], ["M9", 35.080, 87.120], ["M9", 35.080, 93.120],
  ["M9", 29.080, 81.120], ["M9", 29.080, 87.120], ["M9", 29.080, 93.120],
  ["M9", 89.080, 81.120], ["M9", 89.080, 87.120], ["M9", 89.080, 93.120],
  ["M9", 83.080, 81.120], ["M9", 83.080, 87.120], ["M9", 83.080, 93.120],
  ["M9", 77.080, 81.120], ["M9", 77.080, 87.120], ["M9", 77.080, 93.120],
  ["M9", 137.080, 81.120], ["M9", 137.080, 87.120], ["M9", 137.080, 93.120],
  ["M9", 131.080, 81.120], ["M9", 131.080, 87.120], ["M9", 131.080, 93.120],
  ["M9", 125.080, 81.120], ["M9", 125.080, 87.120], ["M9", 125.080, 93.120],
  ["M9", 185.080, 81.120], ["M9", 185.080, 87.120], ["M9", 185.080, 93.120],
  ["M9", 179.080, 81.120], ["M9", 179.080, 87.120], ["M9", 179.080, 93.120],
  ["M9", 173.080, 81.120], ["M9", 173.080, 87.120], ["M9", 173.080, 93.120],
  ["M9", 233.080, 81.120], ["M9", 233.080, 87.120], ["M9", 233.080, 93.120],
  ["M9", 227.080, 81.120], ["M9", 227.080, 87.120], ["M9", 227.080, 93.120],
  ["M9", 221.080, 81.120], ["M9", 221.080, 87.120], ["M9", 221.080, 93.120],
  ["M9", 281.080, 81.120], ["M9", 281.080, 87.120], ["M9", 281.080, 93.120],
  ["M9", 275.080, 81.120], ["M9", 275.080, 87.120], ["M9", 275.080, 93.120],
  ["M9", 269.080, 81.120], ["M9", 269.080, 87.120], ["M9", 269.080, 93.120],
  ["M9", 323.080, 81.120], ["M9", 323.080, 87.120], ["M9", 323.080, 93.120],
  ["M9", 317.080, 81.120], ["M9", 317.080, 87.120], ["M9", 317.080, 93.120],
  ["M9", 311.080, 81.120], ["M9", 311.080, 87.120], ["M9", 311.080, 93.120],
  ["M9", 41.080, 129.120], ["M9", 41.080, 135.120], ["M9", 41.080, 141.120],
  ["M9", 35.080, 129.120], ["M9", 35.080, 135.120], ["M9", 35.080, 141.120],
  ["M9", 29.080, 129.120], ["M9", 29.080, 135.120], ["M9", 29.080, 141.120],
  ["M9", 89.080, 129.120], ["M9", 89.080, 135.120], ["M9", 89.080, 141.120],
  ["M9", 83.080, 129.120], ["M9", 83.080, 135.120], ["M9", 83.080, 141.120],
  ["M9", 77.080, 129.120], ["M9", 77.080, 135.120], ["M9", 77.080, 141.120],
  ["M9", 137.080, 129.120], ["M9", 137.080, 135.120], ["M9", 137.080, 141.120],
  ["M9", 131.080, 129.120], ["M9", 131.080, 135.120], ["M9", 131.080, 141.120],
  ["M9", 125.080, 129.120], ["M9", 125.080, 135.120], ["M9", 125.080, 141.120],
  ["M9", 233.080, 129.120], ["M9", 233.080, 135.120], ["M9", 233.080, 141.120],
  ["M9", 227.080, 129.120], ["M9", 227.080, 135.120], ["M9", 227.080, 141.120],
  ["M9", 221.080, 129.120], ["M9", 221.080, 135.120], ["M9", 221.080, 141.120],
  ["M9", 281.080, 129.120], ["M9", 281.080, 135.120], ["M9", 281.080, 141.120],
  ["M9", 275.080, 129.120], ["M9", 275.080, 135.120], ["M9", 275.080, 141.120],
  ["M9", 269.080, 129.120], ["M9", 269.080, 135.120], ["M9", 269.080, 141.120],
  ["M9", 323.080, 129.120], ["M9", 323.080, 135.120], ["M9", 323.080, 141.120],
  ["M9", 317.080, 129.120], ["M9", 317.080, 135.120], ["M9", 317.080, 141.120],
  ["M9", 311.080, 129.120], ["M9", 311.080, 135.120], ["M9", 311.080, 141.120],
  ["M9", 41.080, 177.120], ["M9", 41.080, 183.120], ["M9", 41.080, 189.120],
  ["M9", 35.080, 177.120], ["M9", 35.080, 183.120], ["M9", 35.080, 189.120],
  ["M9", 29.080, 177.120], ["M9", 29.080, 183.120], ["M9", 29.080, 189.120],
  ["M9", 89.080, 177.120], ["M9", 89.080, 183.120], ["M9", 89.080, 189.120],
  ["M9", 83.080, 177.120], ["M9", 83.080, 183.120], ["M9", 83.080, 189.120],
  ["M9", 77.080, 177.120], ["M9", 77.080, 183.120], ["M9", 77.080, 189.120],
  ["M9", 137.080, 177.120], ["M9", 137.080, 183.120], ["M9", 137.080, 189.120],
  ["M9", 131.080, 177.120], ["M9", 131.080, 183.120], ["M9", 131.080, 189.120],
  ["M9", 125.080, 177.120], ["M9", 125.080, 183.120], ["M9", 125.080, 189.120],
  ["M9", 185.080, 177.120], ["M9", 185.080, 183.120], ["M9", 185.080, 189.120],
  ["M9", 179.080, 177.120], ["M9", 179.080, 183.120], ["M9", 179.080, 189.120],
  ["M9", 173.080, 177.120], ["M9", 173.080, 183.120], ["M9", 173.080, 189.120],
  ["M9", 233.080, 177.120], ["M9", 233.080, 183.120], ["M9", 233.080, 189.120],
  ["M9", 227.080, 177.120], ["M9", 227.080, 183.120], ["M9", 227.080, 189.120],
  ["M9", 221.080, 177.120], ["M9", 221.080, 183.120], ["M9", 221.080, 189.120],
  ["M9", 281.080, 177.120], ["M9", 281.080, 183.120], ["M9", 281.080, 189.120],
  ["M9", 275.080, 177.120], ["M9", 275.080, 183.120], ["M9", 275.080, 189.120],
  ["M9", 269.080, 177.120], ["M9", 269.080, 183.120], ["M9", 269.080, 189.120],
  ["M9", 323.080, 177.120], ["M9", 323.080, 183.120], ["M9", 323.080, 189.120],
  ["M9", 317.080, 177.120], ["M9", 317.080, 183.120], ["M9", 317.080, 189.120],
  ["M9", 311.080, 177.120], ["M9", 311.080, 183.120], ["M9", 311.080, 189.120],
  ["M9", 41.080, 225.120], ["M9", 41.080, 231.120], ["M9", 41.080, 237.120],
  ["M9", 35.080, 225.120], ["M9", 35.080, 231.120], ["M9", 35.080, 237.120],
  ["M9", 29.080, 225.120], ["M9", 29.080, 231.120], ["M9", 29.080, 237.120],
  ["M9", 89.080, 225.120], ["M9", 89.080, 231.120], ["M9", 89.080, 237.120],
  ["M9", 83.080, 225.120], ["M9", 83.080, 231.120], ["M9", 83.080, 237.120],
  ["M9", 77.080, 225.120], ["M9", 77.080, 231.120], ["M9", 77.080, 237.120],
  ["M9", 137.080, 225.120], ["M9", 137.080, 231.120], ["M9", 137.080, 237.120],
  ["M9", 131.080, 225.120], ["M9", 131.080, 231.120], ["M9", 131.080, 237.120],
  ["M9", 125.080, 225.120], ["M9", 125.080, 231.120], ["M9", 125.080, 237.120],
  ["M9", 185.080, 225.120], ["M9", 185.080, 231.120], ["M9", 185.080, 237.120],
  ["M9", 179.080, 225.120], ["M9", 179.080, 231.120], ["M9", 179.080, 237.120],
  ["M9", 173.080, 225.120], ["M9", 173.080, 231.120], ["M9", 173.080, 237.120],
  ["M9", 233.080, 225.120], ["M9", 233.080, 231.120], ["M9", 233.080, 237.120],
  ["M9", 227.080, 225.120], ["M9", 227.080, 231.120], ["M9", 227.080, 237.120],
  ["M9", 221.080, 225.120], ["M9", 221.080, 231.120], ["M9", 221.080, 237.120],
  ["M9", 281.080, 225.120], ["M9", 281.080, 231.120], ["M9", 281.080, 237.120],
  ["M9", 275.080, 225.120], ["M9", 275.080, 231.120], ["M9", 275.080, 237.120],
  ["M9", 269.080, 225.120], ["M9", 269.080, 231.120], ["M9", 269.080, 237.120],
  ["M9", 323.080, 225.120], ["M9", 323.080, 231.120], ["M9", 323.080, 237.120],
  ["M9", 317.080, 225.120], ["M9", 317.080, 231.120], ["M9", 317.080, 237.120],
  ["M9", 311.080, 225.120], ["M9", 311.080, 231.120], ["M9", 311.080, 237.120]
]
sources.VDD_SNS = [
  ["M9", 170.172, 117.120], ["M9", 170.172, 123.120], ["M9", 170.172, 129.120],
  ["M9", 162.172, 117.120], ["M9", 162.172, 123.120], ["M9", 162.172, 129.120]
]
