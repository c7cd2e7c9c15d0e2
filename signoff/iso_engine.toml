# Isolation engine sign-off

include = "signoff/iso_engine.limits.toml"
design = "design.json"
patience = 2

# The flow's results; -D results=FOLDER judges a layout built elsewhere
[vars]
results = "build/flow/results"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Behavioural models of the memory macros, with the package that they report to
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/iso_probe_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/iso_probe_pkg.sv", "tb/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# The tower flags are not used by the engine, and in towers 4 to 6 their
# bits are not part of any configuration field either
[[allow]]
what = "unread_input"
names = ["in_data[77]", "in_data[78]", "in_data[79]", "in_data[93]", "in_data[94]", "in_data[95]", "in_data[109]", "in_data[110]", "in_data[111]"]
reason = "flag bits of towers 4, 5 and 6, which the interface leaves unused; the other towers' flag bits carry configuration data or the operation"

# Full load gives the activity for power
[power]
workload = "test=full"

# Ports that the locked limits leave open, budgeted as the specification derives them
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10.0
