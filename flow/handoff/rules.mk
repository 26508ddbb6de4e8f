# hand-off to chip integration
# The hand-off folder takes the final databases of both levels as they are, the constraints made
# stand-alone, the pin list and the stop and restart record, with a manifest over all of it.
handoff_dir := build/handoff
handoff_python := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
handoff_group_dir := $(if $(GROUP_VIEWS),$(GROUP_VIEWS),build/tia_group/views)
handoff_corners := slow typ fast
handoff_corner_names := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_modes := func shift
handoff_files :=

# $(call handoff_copy,NAME,SOURCE)
define handoff_copy
$(handoff_dir)/$(1): $(2)
	@mkdir -p $(handoff_dir)
	cp $$< $$@.partial
	mv $$@.partial $$@
handoff_files += $(handoff_dir)/$(1)
endef

# layout and abstract of the chip
$(eval $(call handoff_copy,roubaix_tia.gds,build/roubaix_tia/final.gds))
$(eval $(call handoff_copy,roubaix_tia.lef,build/roubaix_tia/handoff/roubaix_tia.lef))
$(foreach name,$(handoff_corner_names),$(eval $(call handoff_copy,roubaix_tia_$(name).lib,build/roubaix_tia/handoff/roubaix_tia_$(name).lib)))

# netlists and parasitics of both levels
$(eval $(call handoff_copy,roubaix_tia.v,build/roubaix_tia/final.v))
$(eval $(call handoff_copy,tia_group.v,build/tia_group/final.v))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_copy,roubaix_tia_$(corner).spef,build/roubaix_tia/final_$(corner).spef)))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_copy,tia_group_$(corner).spef,build/tia_group/final_$(corner).spef)))

# the partition's views, which the chip's netlist links against
$(eval $(call handoff_copy,tia_group.lef,$(handoff_group_dir)/tia_group.lef))
$(foreach name,$(handoff_corner_names),$(eval $(call handoff_copy,tia_group_$(name).lib,$(handoff_group_dir)/tia_group_$(name).lib)))

# stop and restart record of the final netlists
# The record is the netlist run of the stop and restart check, which make signoff runs. The hand-off
# takes it as it is and refuses one that is older than the netlists.
$(eval $(call handoff_copy,stop_restart.log,build/checks/restart/netlist/run.log))
build/checks/restart/netlist/run.log: build/roubaix_tia/final.v build/tia_group/final.v
	@echo "handoff: the stop and restart record is missing or older than the final netlists, run make check-restart"
	@exit 1

# stand-alone constraints
# They are written again on every run, since what a constraint file sources is known only once it
# has been read, and replaced only where their text has changed.
handoff_sdc := $(foreach level,roubaix_tia tia_group,$(foreach mode,$(handoff_modes),$(handoff_dir)/$(level).$(mode).sdc))
$(handoff_sdc): $(handoff_dir)/%.sdc: constraints/%.sdc flow/handoff/standalone_sdc.tcl flow/handoff/sdc_text.tcl FORCE
	@mkdir -p $(handoff_dir)
	$(TCLSH) flow/handoff/standalone_sdc.tcl $< $@
handoff_files += $(handoff_sdc)

# pin list
handoff_pin_work := build/handoff_work
$(handoff_dir)/pin_list.rst: build/roubaix_tia/final.odb $(handoff_dir)/roubaix_tia.func.sdc $(handoff_dir)/roubaix_tia.shift.sdc \
        $(handoff_group_dir)/tia_group.lef $(handoff_group_dir)/tia_group_slow_1p08V_125C.lib \
        flow/handoff/pin_list.tcl flow/handoff/resolve_sdc.tcl flow/roubaix_tia/settings.tcl flow/roubaix_tia/views.tcl $(FLOW_COMMON)
	@mkdir -p $(handoff_pin_work)
	for mode in $(handoff_modes); do \
	    HANDOFF_SDC=$(handoff_dir)/roubaix_tia.$$mode.sdc RESOLVED_SDC=$(handoff_pin_work)/roubaix_tia.$$mode.sdc GROUP_VIEWS=$(GROUP_VIEWS) THREADS=$(THREADS) \
	        $(OPENROAD) flow/handoff/resolve_sdc.tcl > $(handoff_pin_work)/resolve_$$mode.log 2>&1 || { tail -n 20 $(handoff_pin_work)/resolve_$$mode.log; exit 1; }; \
	done
	PIN_LIST=$@ RESOLVED_SDC_DIR=$(handoff_pin_work) GROUP_VIEWS=$(GROUP_VIEWS) THREADS=$(THREADS) \
	    $(OPENROAD) flow/handoff/pin_list.tcl > $(handoff_pin_work)/pin_list.log 2>&1 || { tail -n 20 $(handoff_pin_work)/pin_list.log; exit 1; }
handoff_files += $(handoff_dir)/pin_list.rst

# manifest
# It is written on every run, since the commit and the state of the tree change apart from the files.
handoff_stamps := build/roubaix_tia/stamps/finish.hash build/roubaix_tia/stamps/gds.hash build/roubaix_tia/stamps/handoff.hash \
    build/tia_group/stamps/finish.hash build/tia_group/stamps/views.hash
$(handoff_dir)/manifest.txt: $(handoff_files) flow/handoff/manifest.tcl FORCE
	$(TCLSH) flow/handoff/manifest.tcl $(handoff_dir) '$(TOOLS)' $(handoff_stamps)

.PHONY: handoff handoff-check handoff-check-bad handoff-clean
handoff: $(handoff_dir)/manifest.txt
	@cat $(handoff_dir)/manifest.txt

# read-back check
# HANDOFF_CHECK_DIR names another hand-off folder to read back, such as one that was delivered.
HANDOFF_CHECK_DIR ?= $(handoff_dir)
handoff_check_env = HANDOFF_FILES="$(notdir $(handoff_files)) manifest.txt" HANDOFF_PYTHON=$(handoff_python) THREADS=$(THREADS)
handoff-check:
	$(handoff_check_env) $(TCLSH) flow/handoff/check.tcl $(HANDOFF_CHECK_DIR) build/handoff_check

# The check must refuse a copy of the hand-off with one view missing, one constraint file cut short
# and one that still sources its helpers, and name each of those faults in its report.
handoff_bad_dir := build/handoff_bad
handoff-check-bad: $(handoff_dir)/manifest.txt
	$(TCLSH) tests/cases/handoff/bad_copy.tcl $(handoff_dir) $(handoff_bad_dir)
	! $(handoff_check_env) $(TCLSH) flow/handoff/check.tcl $(handoff_bad_dir) build/handoff_check_bad
	while read -r miss; do \
	    grep -qF -- "$$miss" build/handoff_check_bad/report.txt || { echo "handoff-check-bad: the report does not say: $$miss"; exit 1; }; \
	done < tests/cases/handoff/bad_copy_misses.txt
	@echo "handoff-check-bad: the check refused the bad copy for each expected fault"

handoff-clean:
	rm -rf $(handoff_dir) $(handoff_pin_work) build/handoff_check $(handoff_bad_dir) build/handoff_check_bad
