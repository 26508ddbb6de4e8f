# scan shift simulation of the final netlists
.PHONY: check-scan-shift check-scan-shift-partition check-scan-shift-bad check-scan-shift-inputs-bad

scan_shift_run := $(TCLSH) checks/scan_shift/run.tcl

check-scan-shift:
	$(scan_shift_run) -level roubaix_tia -netlist build/roubaix_tia/final.v -partition build/tia_group/final.v \
	    -out build/checks/scan_shift/roubaix_tia

check-scan-shift-partition:
	$(scan_shift_run) -level tia_group -netlist build/tia_group/final.v -out build/checks/scan_shift/tia_group

# The check must refuse a partition netlist with one chain link cut, and for that reason.
check-scan-shift-bad:
	$(TCLSH) tests/cases/scan_shift/break_link.tcl build/tia_group/final.v build/checks/scan_shift/bad/final.v
	! $(scan_shift_run) -level tia_group -netlist build/checks/scan_shift/bad/final.v -out build/checks/scan_shift/bad/tia_group
	grep -q "never came out whole" build/checks/scan_shift/bad/tia_group/report.txt

# The check must refuse a partition netlist in which one capture register loads cap_data while the
# chain shifts, and for that reason.
check-scan-shift-inputs-bad:
	$(TCLSH) tests/cases/scan_shift/capture_select_low.tcl build/tia_group/final.v build/checks/scan_shift/inputs_bad/final.v
	! $(scan_shift_run) -level tia_group -netlist build/checks/scan_shift/inputs_bad/final.v \
	    -out build/checks/scan_shift/inputs_bad/tia_group
	grep -q "never came out whole" build/checks/scan_shift/inputs_bad/tia_group/report.txt
	grep -q "^functional inputs: .* 0 bits never toggled, a chain did not come out whole: FAIL$$" \
	    build/checks/scan_shift/inputs_bad/tia_group/report.txt
