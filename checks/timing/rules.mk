# flat timing and clock trees across the hierarchy, in sta
# These checks read what the flow has built and list none of it as a prerequisite, so that a
# missing netlist or SPEF fails them instead of starting the flow.
STA := sta -no_init -no_splash -threads $(THREADS) -exit
timing_dir := build/checks/timing
timing_targets := checks/timing/targets.tcl

# levels
# The partition alone is held to the chip's targets from its own ports.
timing_chip := TOP_NETLIST=build/roubaix_tia/final.v TOP_SPEF=build/roubaix_tia/final.spef PARTITION=tia_group \
    PARTITION_NETLIST=build/tia_group/final.v PARTITION_SPEF=build/tia_group/final.spef
timing_partition := TOP_NETLIST=build/tia_group/final.v TOP_SPEF=build/tia_group/final.spef PARTITION=

# $(call flat_timing,LEVEL,INPUTS,TARGETS)
# Each mode and corner is a session of its own, and the check fails once all have run.
define flat_timing
	@mkdir -p $(timing_dir)/$(1)
	@rm -f $(timing_dir)/$(1)/flat_*.summary
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        echo "$(1): flat timing, $$mode at $$corner"; \
	        log=$(timing_dir)/$(1)/flat_$${mode}_$$corner.log; \
	        LEVEL=$(1) $(2) MODE=$$mode CORNER=$$corner TIMING_TARGETS=$(3) REPORT_DIR=$(timing_dir)/$(1) \
	            $(STA) checks/timing/flat_timing.tcl > $$log 2>&1 || { status=1; grep -m 3 '^Error' $$log; }; \
	    done; \
	done; \
	{ printf '%-11s %-5s %-6s %8s %9s %6s  %8s %9s %6s  %s\n' level mode corner setup tns misses hold tns misses verdict; \
	  cat $(timing_dir)/$(1)/flat_*.summary 2>/dev/null; } | tee $(timing_dir)/$(1)/flat_timing.txt; \
	exit $$status
endef

# $(call clock_tree,LEVEL,INPUTS,TARGETS)
define clock_tree
	@mkdir -p $(timing_dir)/$(1)
	@rm -f $(timing_dir)/$(1)/clock_tree.rpt
	@echo "$(1): clock trees at slow"
	@LEVEL=$(1) $(2) MODE=func CORNER=slow TIMING_TARGETS=$(3) REPORT_DIR=$(timing_dir)/$(1) \
	    $(STA) checks/timing/clock_tree.tcl > $(timing_dir)/$(1)/clock_tree.log 2>&1; \
	status=$$?; \
	if [ -f $(timing_dir)/$(1)/clock_tree.rpt ]; then cat $(timing_dir)/$(1)/clock_tree.rpt; else grep -m 3 '^Error' $(timing_dir)/$(1)/clock_tree.log; fi; \
	exit $$status
endef

.PHONY: check-flat-timing check-flat-timing-partition check-clock-tree check-clock-tree-partition \
    check-flat-timing-bad check-clock-tree-bad

check-flat-timing:
	$(call flat_timing,roubaix_tia,$(timing_chip),$(timing_targets))

check-flat-timing-partition:
	$(call flat_timing,tia_group,$(timing_partition),$(timing_targets))

check-clock-tree:
	$(call clock_tree,roubaix_tia,$(timing_chip),$(timing_targets))

check-clock-tree-partition:
	$(call clock_tree,tia_group,$(timing_partition),$(timing_targets))

# bad inputs
# Each must fail, and for its own reason: the partition's parasitics cut short after one net, and
# a capture-clock skew target that the partition's tree can't meet.
timing_cases := $(timing_dir)/cases

check-flat-timing-bad:
	@mkdir -p $(timing_cases)/truncated_spef
	! LEVEL=tia_group $(timing_partition) TOP_SPEF=tests/cases/timing/tia_group_truncated.spef MODE=func CORNER=slow \
	    TIMING_TARGETS=$(timing_targets) REPORT_DIR=$(timing_cases)/truncated_spef \
	    $(STA) checks/timing/flat_timing.tcl > $(timing_cases)/truncated_spef/flat_timing.log 2>&1
	grep -E '^parasitics: [1-9][0-9]* loaded drivers without' $(timing_cases)/truncated_spef/flat_timing.log
	grep -E 'FAIL \(.*parasitics\)' $(timing_cases)/truncated_spef/flat_timing.log

check-clock-tree-bad:
	@mkdir -p $(timing_cases)/capture_skew
	! LEVEL=tia_group $(timing_partition) MODE=func CORNER=slow \
	    TIMING_TARGETS=tests/cases/timing/targets_capture_skew.tcl REPORT_DIR=$(timing_cases)/capture_skew \
	    $(STA) checks/timing/clock_tree.tcl > $(timing_cases)/capture_skew/clock_tree.log 2>&1
	grep -E '^cap_clk .*FAIL \(skew\)' $(timing_cases)/capture_skew/clock_tree.log
