# four-state reset simulation of the final netlists
.PHONY: check-four-state check-four-state-partition check-four-state-bad check-four-state-start
.PHONY: check-four-state-start-bad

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

# The chip reset must bring the result port to its reset values from a start state in which no reset
# sees an edge. It runs on the RTL in Verilator, because the gate models reset on the level and cannot
# show that start state.
check-four-state-start:
	$(TCLSH) checks/four_state/reset_start.tcl -out build/checks/four_state/reset_start

check-four-state-start-bad:
	$(TCLSH) checks/four_state/reset_start.tcl -out build/checks/four_state/reset_start_bad \
	    -mutation tests/cases/four_state/divider_on_chip_reset.tcl -expect fail
	grep -q "^RESET START ERROR res_data_q is a5" build/checks/four_state/reset_start_bad/report.txt
