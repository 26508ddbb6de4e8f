# four-state reset simulation of the final netlists
.PHONY: check-four-state check-four-state-partition check-four-state-bad

four_state_run := $(TCLSH) checks/four_state/run.tcl

check-four-state:
	$(four_state_run) -level roubaix_tia -netlist build/roubaix_tia/final.v -partition build/tia_group/final.v \
	    -out build/checks/four_state/roubaix_tia

check-four-state-partition:
	$(four_state_run) -level tia_group -netlist build/tia_group/final.v -out build/checks/four_state/tia_group

# The check must refuse a partition netlist whose cap_toggle register has lost its reset, and for that
# reason.
check-four-state-bad:
	$(TCLSH) tests/cases/four_state/drop_reset.tcl build/tia_group/final.v build/checks/four_state/bad/final.v
	! $(four_state_run) -level tia_group -netlist build/checks/four_state/bad/final.v -out build/checks/four_state/bad/tia_group
	grep -q "^cap_toggle: unknown in .*: FAIL" build/checks/four_state/bad/tia_group/report.txt
