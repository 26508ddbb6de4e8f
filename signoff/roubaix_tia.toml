include = "signoff/roubaix_tia.limits.toml"
design = "design.json"
# The die is 12 mm2 with the four partitions flat inside it, so every tool gets six times its
# time-out.
patience = 6

[vars]
group_views = "build/tia_group/views"

[files]
synth = "build/roubaix_tia/synth.v"
odb = "build/roubaix_tia/final.odb"
gds = "build/roubaix_tia/final.gds"

# the kit's corners, with the pads' Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the partition, hardened once and placed four times
[[macro]]
name = "tia_group"
lef = "$group_views/tia_group.lef"
gds = "build/tia_group/final.gds"
lib = { slow = "$group_views/tia_group_slow_1p08V_125C.lib", typical = "$group_views/tia_group_typ_1p20V_25C.lib", fast = "$group_views/tia_group_fast_1p32V_m40C.lib" }
# the partition's own sign-off run, as make signoff writes it
report = "build/tia_group/signoff/report.json"

[[mode]]
name = "func"
sdc = ["constraints/roubaix_tia.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roubaix_tia.shift.sdc"]

# clocks, reset, mode and SPI inputs: the board's drivers
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "cap_clk*"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_*"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sg13g2_buf_8"

# scan ports in functional mode, where the chains carry no function
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 5000

# every port in shift, a quarter of the scan period from the scan clock at the pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"
load_ff = 5000

# Every output pad drives a 5 pF board load, above the pads' own capacitance limit; their tables
# reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["pad_res_data*.u_pad_res_data.high_drive.u_cell/pad", "u_pad_res_valid.high_drive.u_cell/pad",
        "u_pad_res_clk.high_drive.u_cell/pad", "u_pad_spi_miso.normal_drive.u_cell/pad",
        "pad_scan*.u_pad_scan_out.normal_drive.u_cell/pad"]
reason = "output pads into the 5 pF board load of the result FPGA, the SPI master and the tester"

# The forwarded clock's register takes core_clk's falling edge, beside the result data registers on
# res_clk, so that the data change mid-period at the FPGA. Its pad is timed at the pin against
# res_clk_fwd, not against core_clk's mean arrival.
[[timing.offset]]
name = ["u_result_port.res_clk_q*"]
reason = "drives the forwarded res_clk pad from core_clk's falling edge; res_data and res_valid are timed against it at the pins"

# The SPI slave's frame flag is cleared by the reset pin itself, so that no frame that began
# before the chip reset ended is counted. It is set only once spi_cs_n is seen high, and whatever
# it settles to at the pin's release, the logic that it feeds stays in reset until the chip reset
# synchronizer releases it some core_clk edges later.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_slave.frame_allowed"]
modes = ["func"]
reason = "reset pin straight into the SPI slave's frame flag, whose loads stay in the synchronized chip reset until well after the pin's release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted directly and released through the chip reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins, oversampled on core_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_group*.cap_toggle"]
reason = "each partition's capture-clock activity toggle, straight from a cap_clk register into a two-flop synchronizer in its sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_group*.marker_gray*"]
reason = "each partition's Gray count of restart markers, straight from cap_clk registers into a two-flop synchronizer per bit in its sequencer"

# The two partition resets end on the hardened partition's pins, where the top's check sees no
# flip-flop. Their synchronizers on cap_clk lie inside the partition, whose own sign-off run checks
# them as reset crossings.
[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_reset_sync.release_stage"]
to = ["u_group*.cfg_rst_n"]
modes = ["func"]
reason = "chip reset on core_clk into each partition, whose capture side releases it through its own reset synchronizer on cap_clk, checked by the partition's sign-off"

[[crossing]]
scheme = "other"
from = ["group_control[*].u_sequencer.cap_rst_n_q"]
to = ["u_group*.cap_rst_n"]
modes = ["func"]
reason = "capture reset request of each sequencer, asserted directly and released through the partition's capture reset synchronizer on cap_clk, checked by the partition's sign-off"

[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "lockup latch of chain 4 where it passes from the core_clk tree onto the res_clk mux's branch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chain 4 are added by the flow after synthesis"
