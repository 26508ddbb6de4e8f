roubaix_tia_design ?= design.json
roubaix_tia_rtl := $(shell $(TCLSH) flow/common/design_files.tcl $(roubaix_tia_design))
roubaix_tia_flow := flow/roubaix_tia/settings.tcl flow/roubaix_tia/views.tcl $(FLOW_COMMON)
roubaix_tia_sdc := constraints/roubaix_tia.func.sdc constraints/roubaix_tia.shift.sdc

# partition views
# GROUP_VIEWS points the top at another folder of tia_group views, such as an abstract of a partition
# that is still being laid out.
roubaix_tia_group_dir := $(if $(GROUP_VIEWS),$(GROUP_VIEWS),build/tia_group/views)
roubaix_tia_group_views := $(addprefix $(roubaix_tia_group_dir)/,tia_group.lef \
    tia_group_slow_1p08V_125C.lib tia_group_typ_1p20V_25C.lib tia_group_fast_1p32V_m40C.lib)
roubaix_tia_env := DESIGN_JSON=$(roubaix_tia_design) GROUP_VIEWS=$(GROUP_VIEWS)

# stages
$(eval $(call stage,roubaix_tia,synth,build/roubaix_tia/synth.v,$(roubaix_tia_design) $(roubaix_tia_rtl) $(roubaix_tia_group_views) flow/roubaix_tia/synth.tcl $(roubaix_tia_flow),$(roubaix_tia_env) $(YOSYS) -c flow/roubaix_tia/synth.tcl))
$(eval $(call stage,roubaix_tia,floorplan,build/roubaix_tia/floorplan.odb,build/roubaix_tia/synth.v flow/roubaix_tia/floorplan.tcl $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/floorplan.tcl))
$(eval $(call stage,roubaix_tia,pdn,build/roubaix_tia/pdn.odb,build/roubaix_tia/floorplan.odb flow/roubaix_tia/pdn.tcl $(roubaix_tia_flow),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/pdn.tcl))
$(eval $(call stage,roubaix_tia,place,build/roubaix_tia/place.odb,build/roubaix_tia/pdn.odb flow/roubaix_tia/place.tcl $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/place.tcl))

# checks
.PHONY: roubaix_tia-check-floorplan roubaix_tia-channels roubaix_tia-channels-bad roubaix_tia-early roubaix_tia-clean

roubaix_tia-check-floorplan: build/roubaix_tia/place.odb
	CHECK_DB=build/roubaix_tia/global_place.odb CHECK_TARGETS=flow/roubaix_tia/targets.tcl LEVEL=roubaix_tia $(roubaix_tia_env) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/roubaix_tia/reports/check_floorplan.txt

roubaix_tia-channels: build/roubaix_tia/floorplan.odb
	CHECK_DB=build/roubaix_tia/floorplan.odb $(roubaix_tia_env) \
	    $(OPENROAD) scripts/measure_channels.tcl 2>&1 | tee build/roubaix_tia/reports/channels.txt

# The check must refuse the floorplan with one partition moved 30 um further out.
roubaix_tia-channels-bad: build/roubaix_tia/floorplan.odb
	! CHECK_DB=build/roubaix_tia/floorplan.odb CHECK_CASE=tests/cases/roubaix_tia_wide_channel.tcl $(roubaix_tia_env) \
	    $(OPENROAD) scripts/measure_channels.tcl 2>&1 | tee build/roubaix_tia/reports/channels_bad.txt

roubaix_tia-early: build/roubaix_tia/place.odb
	$(SIGNOFF) run signoff/roubaix_tia.toml --early build/roubaix_tia/place.odb --out build/roubaix_tia/early -j $(THREADS)

roubaix_tia-clean:
	rm -rf build/roubaix_tia/stamps build/roubaix_tia/*.odb build/roubaix_tia/*.v build/roubaix_tia/*.log build/roubaix_tia/reports

# levels
synth: roubaix_tia-synth
floorplan: roubaix_tia-floorplan
place: roubaix_tia-place
