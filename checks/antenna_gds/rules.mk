# antenna ratios on the final layouts, with the metal and gates inside macros and partitions
.PHONY: check-antenna-gds check-antenna-gds-partition check-antenna-gds-bad

antenna_gds_run := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3) checks/antenna_gds/antenna_gds.py --threads 4

check-antenna-gds-partition:
	$(antenna_gds_run) build/tia_group/final.gds --top tia_group --work build/checks/antenna_gds/tia_group \
	    --report build/checks/antenna_gds/tia_group.txt

check-antenna-gds:
	$(antenna_gds_run) build/roubaix_tia/final.gds --top roubaix_tia --work build/checks/antenna_gds/roubaix_tia \
	    --report build/checks/antenna_gds/roubaix_tia.txt

# The check must refuse a plate without a diode and one whose diode joins it only above Metal4,
# and pass the same plate with its diode joined on Metal1.
antenna_gds_cases := build/checks/antenna_gds/cases
check-antenna-gds-bad:
	$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) tests/cases/antenna_gds/make_gates.py $(antenna_gds_cases)
	for case in plate_no_diode plate_diode_metal5; do \
	    ! $(antenna_gds_run) $(antenna_gds_cases)/$$case.gds --top antenna_gate --work $(antenna_gds_cases)/$$case \
	        --report $(antenna_gds_cases)/$$case.txt || exit 1; \
	    grep -q "^Ant.b_Metal4: 1" $(antenna_gds_cases)/$$case.txt || exit 1; \
	done
	$(antenna_gds_run) $(antenna_gds_cases)/plate_diode_metal1.gds --top antenna_gate --work $(antenna_gds_cases)/plate_diode_metal1 \
	    --report $(antenna_gds_cases)/plate_diode_metal1.txt
