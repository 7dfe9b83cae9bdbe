include = "signoff/qbank.limits.toml"
design = "designs/qbank.json"

[files]
synth = "build/qbank/1_synth.v"
odb = "build/qbank/6_final.odb"
gds = "build/qbank/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/qbank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qbank_shift.sdc"]

# port budgets, drivers and loads
# Each side of the boundary gets its share of the period from the mean clock arrival: 60% outside, 40% inside.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# bank SRAMs
# The kit's fakeregfile model has other ports than its LEF, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# macros of the top, which the bench instantiates around the bank
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "droop_sensor"
model = ["models/droop_sensor.sv"]

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset, synchronized again beside the bank"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer is bypassed, and the tester holds the reset steady through shift"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched by location after placement"

# power
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
