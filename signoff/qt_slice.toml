include = "signoff/qt_slice.limits.toml"
design = "designs/qt_slice.json"

[files]
synth = "build/qt_slice/synth.v"
def = "build/qt_slice/final.def"
gds = "build/qt_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

# The map banks are not in the slice; the slice's bench is the top's, which
# needs their model.
[[macro]]
name = "fakeram7_2048x39"

# The top drives every slice input from a register and captures every slice
# output in one, so each side of a slice port gets 40% of the cycle.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Power is judged over the bench's steady window of the sustained workload,
# which leaves out the reset sweep, the map load and the ramp.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/qt_slice_func.sdc", "constraints/qt_slice_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qt_slice_shift.sdc", "constraints/qt_slice_drivers.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[extra_bench]]
top = "qt_slice_tb"
files = ["tests/slice/qt_slice_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=record_timing"]

# Release 1.0 drew 37.72 mW in the steady window (its baseline run: power and
# drop alone on the release build of commit c57d538, with the window above).
# The power goal is 85% of that.
[[goal]]
figure = "power_mw"
max = 32.06
