# The partition's SRAMs' [[macro]] entries stand in the locked limits. The bench tests the partition
# where it stands in the chip, so the record banks of the top need an entry here too.
include = "signoff/tia_group.limits.toml"
design = "designs/tia_group.json"
# The partition is 1.4 mm2 with 50,000 fill cells, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/tia_group/synth.v"
odb = "build/tia_group/final.odb"
gds = "build/tia_group/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the kit's corners, with the pads' Liberty for the same reason
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/tia_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tia_group.shift.sdc"]

# core-side ports, registered on both sides: half the period for the outside
[[timing.port]]
name = "*"
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# capture data from the pads beside cap_clk, captured on both edges against the clock at the pin
[[timing.port]]
name = "cap_data*"
input_ns = [0.0, 5.45]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "synchroniser"
from = ["g_pin*.u_fifo.write_gray*"]
reason = "Gray-coded FIFO write pointer from cap_clk into the core clock, a two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["g_pin*.u_fifo.read_gray*"]
reason = "Gray-coded FIFO read pointer from the gated core clock into cap_clk for the full flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.published_gray*"]
reason = "Gray-coded published coarse count from cap_clk into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.overflow_toggle*"]
reason = "overflow toggle per pin from cap_clk into the group registers"

# The activity toggle is cleared by the chip reset directly, so that every run, the first after a
# chip reset included, toggles from its first edge. A release near a cap_clk edge can leave the
# toggle unsettled for that edge, which only moves its first flip by one edge, and the toggle is read
# only through the top's synchronizer, in the chip reset's first cycles while every group is still
# disabled.
[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_receiver.cap_toggle"]
modes = ["func"]
reason = "chip reset straight into the free-running activity toggle, which the top reads only through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cap_rst_n"]
to = ["u_capture_request.*"]
modes = ["func"]
reason = "capture reset request into the core clock, where a two-flop synchronizer feeds the count of how long it has stood"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n", "cap_rst_n"]
modes = ["func"]
reason = "chip reset and capture reset request, asserted directly and released through the capture side's reset synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain and its lockup latch are stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from the cap_clk tree to the core_clk tree"
