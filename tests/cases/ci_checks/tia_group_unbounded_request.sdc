# The functional constraints with the capture reset request's bound taken away again, so its
# synchronizer input is timed by nothing. The CI checks must refuse it.
source constraints/tia_group.func.sdc
set_false_path -setup -from [get_ports cap_rst_n] -to [get_pins {u_capture_request.first_stage$*/D}]
