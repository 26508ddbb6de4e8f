# stop and restart simulation
RESTART_SEED ?= 1

.PHONY: check-restart check-restart-rtl check-restart-cases

check-restart:
	$(TCLSH) checks/restart/run.tcl -level netlist -seed $(RESTART_SEED) -out build/checks/restart/netlist

check-restart-rtl:
	$(TCLSH) checks/restart/run.tcl -level rtl -seed $(RESTART_SEED) -out build/checks/restart/rtl

# each mutation of a design copy must be caught
check-restart-cases:
	$(TCLSH) checks/restart/run.tcl -level rtl -seed $(RESTART_SEED) -out build/checks/restart/drop_marker \
	    -mutation tests/cases/restart/drop_marker.tcl -expect fail
	$(TCLSH) checks/restart/run.tcl -level rtl -seed $(RESTART_SEED) -out build/checks/restart/proposal_only \
	    -mutation tests/cases/restart/proposal_only.tcl -expect fail
	$(TCLSH) checks/restart/run.tcl -level rtl -seed $(RESTART_SEED) -out build/checks/restart/later_proposal_replaces \
	    -mutation tests/cases/restart/later_proposal_replaces.tcl -expect fail
