include = "signoff/qt_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/qt_top/synth.v"
def = "build/qt_top/eco.def"
gds = "build/qt_top/final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "qt_slice"
lef = "build/qt_slice/abstract/qt_slice.lef"
gds = "build/qt_slice/final.gds"
lib = { slow = "build/qt_slice/abstract/qt_slice_slow.lib", typical = "build/qt_slice/abstract/qt_slice_typical.lib", fast = "build/qt_slice/abstract/qt_slice_fast.lib" }

# The scan ports are quiet in functional mode. The inputs keep the shift
# budget; the chain ends get 90% of the cycle, since they carry nothing there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock and reset pins are driven like every other pin; the resets are
# asynchronous and bounded by a maximum delay in place of a budget.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "qclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# All slice current flows through the top's M7 to M9 grid, so each slice is
# loaded with its whole power from its own sign-off run at the sustained
# workload (35.44 mW: four SRAMs at 5 mW and the slice's cells), not with
# the nothing that its Liberty view states.
[power]
macro_mw.qt_slice = 35.44

[[mode]]
name = "func"
sdc = ["constraints/qt_top_func.sdc", "constraints/qt_top_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qt_top_shift.sdc", "constraints/qt_top_drivers.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "qrst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_query.clk_control.cleared", "u_query.clk_control.resetting", "u_query.clk_control.stop", "u_query.qclk_control.cleared", "u_query.qclk_control.stop", "u_query.request_fifo.read_gray", "u_query.request_fifo.write_gray", "u_query.response_fifo.read_gray", "u_query.response_fifo.write_gray"]
reason = "the query crossing's handshake levels and the FIFOs' Gray pointers, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_query.response_fifo.gen_entry[*].entry_word"]
reason = "response FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_query.request_fifo.gen_entry[*].entry_word"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
