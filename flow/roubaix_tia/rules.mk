roubaix_tia_design ?= design.json
roubaix_tia_rtl := $(shell $(TCLSH) flow/common/design_files.tcl $(roubaix_tia_design))
# The reset tree script is read by its own stage alone.
roubaix_tia_flow := flow/roubaix_tia/settings.tcl flow/roubaix_tia/views.tcl $(filter-out flow/common/reset_tree.tcl,$(FLOW_COMMON))
roubaix_tia_sdc := constraints/roubaix_tia.func.sdc constraints/roubaix_tia.shift.sdc
# Settings of the stages from the clock tree on stand apart, so that a change there leaves
# synthesis and placement as they are.
roubaix_tia_layout := flow/roubaix_tia/layout.tcl flow/roubaix_tia/reports.tcl

# partition views
# GROUP_VIEWS points the top at another folder of tia_group views, such as an abstract of a partition
# that is still being laid out.
roubaix_tia_group_dir := $(if $(GROUP_VIEWS),$(GROUP_VIEWS),build/tia_group/views)
roubaix_tia_group_views := $(addprefix $(roubaix_tia_group_dir)/,tia_group.lef \
    tia_group_slow_1p08V_125C.lib tia_group_typ_1p20V_25C.lib tia_group_fast_1p32V_m40C.lib)
roubaix_tia_env := DESIGN_JSON=$(roubaix_tia_design) GROUP_VIEWS=$(GROUP_VIEWS) THREADS=$(THREADS)

# design description less its bench
build/roubaix_tia/stamps/design.key: FORCE
	@$(TCLSH) flow/common/design_files.tcl $(roubaix_tia_design) -key $@

# stages
$(eval $(call stage,roubaix_tia,synth,build/roubaix_tia/synth.v,build/roubaix_tia/stamps/design.key $(roubaix_tia_rtl) $(roubaix_tia_group_views) flow/roubaix_tia/synth.tcl $(roubaix_tia_flow),$(roubaix_tia_env) $(YOSYS) -c flow/roubaix_tia/synth.tcl))
$(eval $(call stage,roubaix_tia,floorplan,build/roubaix_tia/floorplan.odb,build/roubaix_tia/synth.v flow/roubaix_tia/floorplan.tcl $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/floorplan.tcl))
$(eval $(call stage,roubaix_tia,pdn,build/roubaix_tia/pdn.odb,build/roubaix_tia/floorplan.odb flow/roubaix_tia/pdn.tcl $(roubaix_tia_flow),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/pdn.tcl))
$(eval $(call stage,roubaix_tia,place,build/roubaix_tia/place.odb,build/roubaix_tia/pdn.odb flow/roubaix_tia/place.tcl $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/place.tcl))
$(eval $(call stage,roubaix_tia,scan,build/roubaix_tia/scan.odb,build/roubaix_tia/place.odb flow/roubaix_tia/scan.tcl $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/scan.tcl))
# asynchronous reset trees, checked afresh from their checkpoint in both modes
roubaix_tia_reset_tree = ($(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/reset_tree.tcl && \
    RESET_TREE_CHECK=reset_tree RESET_TREE_MODE=func $(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/reset_tree.tcl && \
    RESET_TREE_CHECK=reset_tree RESET_TREE_MODE=shift $(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/reset_tree.tcl)
$(eval $(call stage,roubaix_tia,reset_tree,build/roubaix_tia/reset_tree.odb,build/roubaix_tia/scan.odb flow/roubaix_tia/reset_tree.tcl flow/common/reset_tree.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_reset_tree)))
$(eval $(call stage,roubaix_tia,cts,build/roubaix_tia/cts.odb,build/roubaix_tia/reset_tree.odb flow/roubaix_tia/cts.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/cts.tcl))
$(eval $(call stage,roubaix_tia,global_route,build/roubaix_tia/global_route.odb,build/roubaix_tia/cts.odb flow/roubaix_tia/global_route.tcl flow/common/buffer_chains.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/global_route.tcl))
$(eval $(call stage,roubaix_tia,route,build/roubaix_tia/route.odb,build/roubaix_tia/global_route.odb flow/roubaix_tia/route.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/route.tcl))
roubaix_tia_final := build/roubaix_tia/final.odb build/roubaix_tia/final.def build/roubaix_tia/final.v build/roubaix_tia/final.spef
# timing and electrical repair on the extracted routed wires, then a full reroute
$(eval $(call stage,roubaix_tia,eco,build/roubaix_tia/eco.odb,build/roubaix_tia/route.odb flow/roubaix_tia/eco.tcl flow/roubaix_tia/repair.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/eco.tcl))
# a second round on the first round's result, whose new nets then carry their routed wires
$(eval $(call stage,roubaix_tia,second_eco,build/roubaix_tia/second_eco.odb,build/roubaix_tia/eco.odb flow/roubaix_tia/eco.tcl flow/roubaix_tia/repair.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),ECO_SOURCE=eco ECO_STAGE=second_eco $(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/eco.tcl))
# A third round, for the buffers of the second that its repair weighed with their pin loads alone.
# It leaves a database that needs nothing as it is.
$(eval $(call stage,roubaix_tia,third_eco,build/roubaix_tia/third_eco.odb,build/roubaix_tia/second_eco.odb flow/roubaix_tia/eco.tcl flow/roubaix_tia/repair.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),ECO_SOURCE=second_eco ECO_STAGE=third_eco $(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/eco.tcl))
# a late clock at registers that the rounds leave short of setup
$(eval $(call stage,roubaix_tia,clock_skew,build/roubaix_tia/clock_skew.odb,build/roubaix_tia/third_eco.odb flow/roubaix_tia/clock_skew.tcl flow/roubaix_tia/repair.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/clock_skew.tcl))
# a buffer at each pad input that drives a long routed wire
$(eval $(call stage,roubaix_tia,pad_buffers,build/roubaix_tia/pad_buffers.odb,build/roubaix_tia/clock_skew.odb flow/roubaix_tia/pad_buffers.tcl flow/roubaix_tia/repair.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/pad_buffers.tcl))
$(eval $(call stage,roubaix_tia,finish,$(roubaix_tia_final),build/roubaix_tia/pad_buffers.odb flow/roubaix_tia/finish.tcl flow/roubaix_tia/repair.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/finish.tcl))

# GDS with the partitions' layout, seal ring and fill
# The partition's layout comes from the folder of its views where that holds one, else from its
# own build.
roubaix_tia_python := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
roubaix_tia_group_gds := $(if $(wildcard $(roubaix_tia_group_dir)/tia_group.gds),$(roubaix_tia_group_dir)/tia_group.gds,build/tia_group/final.gds)
roubaix_tia_gds = $(roubaix_tia_python) flow/roubaix_tia/gds.py build/roubaix_tia/final.def $(roubaix_tia_group_dir)/tia_group.lef $(roubaix_tia_group_gds) build/roubaix_tia/final.gds
$(eval $(call stage,roubaix_tia,gds,build/roubaix_tia/final.gds,build/roubaix_tia/final.def $(roubaix_tia_group_gds) $(roubaix_tia_group_dir)/tia_group.lef flow/roubaix_tia/gds.py flow/roubaix_tia/stream.py flow/common/stream.py,$(roubaix_tia_gds)))

# hand-off views: GDS, netlist, SPEF, constraints, and an abstract with one Liberty view a corner,
# each corner in a session of its own
roubaix_tia_corners := slow typ fast
roubaix_tia_handoff := build/roubaix_tia/handoff/roubaix_tia.lef \
    $(addprefix build/roubaix_tia/handoff/roubaix_tia_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m40C.lib)
roubaix_tia_views = for corner in $(roubaix_tia_corners); do CORNER=$$$$corner $(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/handoff.tcl || exit 1; done
$(eval $(call stage,roubaix_tia,handoff,$(roubaix_tia_handoff),$(roubaix_tia_final) flow/roubaix_tia/handoff.tcl $(roubaix_tia_layout) $(roubaix_tia_flow) $(roubaix_tia_sdc),$(roubaix_tia_views)))

.PHONY: roubaix_tia-views
roubaix_tia-views: $(roubaix_tia_handoff) build/roubaix_tia/final.gds
	cp build/roubaix_tia/final.gds build/roubaix_tia/final.v build/roubaix_tia/final.spef $(roubaix_tia_sdc) build/roubaix_tia/handoff/
	ls -l build/roubaix_tia/handoff

# extracted timing of the ECO round, one corner a session, as sign-off reads the forwarded clocks
.PHONY: roubaix_tia-eco-timing
roubaix_tia-eco-timing: build/roubaix_tia/second_eco.odb
	for corner in slow fast; do \
	    CORNER=$$corner STAGE=second_eco PARASITICS=build/roubaix_tia/second_eco $(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/eco_timing.tcl || exit 1; \
	done

# checks
.PHONY: roubaix_tia-reset-tree-bad roubaix_tia-check-floorplan roubaix_tia-check-floorplan-bad roubaix_tia-check-floorplan-early roubaix_tia-check-floorplan-early-bad roubaix_tia-channels roubaix_tia-channels-bad roubaix_tia-early roubaix_tia-clean

# The reset tree check must refuse the design after scan, whose reset nets still carry placement's
# buffers.
roubaix_tia-reset-tree-bad: build/roubaix_tia/scan.odb
	! RESET_TREE_CHECK=scan $(roubaix_tia_env) $(OPENROAD) flow/roubaix_tia/reset_tree.tcl > build/roubaix_tia/reports/reset_tree_bad.txt 2>&1
	grep -q "without dont_touch" build/roubaix_tia/reports/reset_tree_scan_func.txt

roubaix_tia-check-floorplan: build/roubaix_tia/scan.odb
	CHECK_DB=build/roubaix_tia/scan.odb CHECK_START_DB=build/roubaix_tia/pdn.odb CHECK_TARGETS=flow/roubaix_tia/targets.tcl LEVEL=roubaix_tia $(roubaix_tia_env) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/roubaix_tia/reports/check_floorplan.txt

# The check must refuse each copy of the targets with one wrong value.
roubaix_tia-check-floorplan-bad: build/roubaix_tia/scan.odb
	for case in narrow_channel result_port_west swapped_chain; do \
	    ! CHECK_DB=build/roubaix_tia/scan.odb CHECK_START_DB=build/roubaix_tia/pdn.odb CHECK_TARGETS=tests/cases/roubaix_tia_targets_$$case.tcl LEVEL=roubaix_tia $(roubaix_tia_env) \
	        $(OPENROAD) scripts/check_floorplan.tcl || exit 1; \
	done 2>&1 | tee build/roubaix_tia/reports/check_floorplan_bad.txt

# Before scan, as in CI, which does not lay out the top: everything but the chains.
roubaix_tia_before_scan := target_scan_chains target_scan_clock_order target_scan_end target_partition_chains
roubaix_tia-check-floorplan-early: build/roubaix_tia/pdn.odb
	CHECK_DB=build/roubaix_tia/pdn.odb CHECK_START_DB=build/roubaix_tia/pdn.odb CHECK_LEAVE_OUT="$(roubaix_tia_before_scan)" CHECK_TARGETS=flow/roubaix_tia/targets.tcl LEVEL=roubaix_tia $(roubaix_tia_env) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/roubaix_tia/reports/check_floorplan_early.txt

roubaix_tia-check-floorplan-early-bad: build/roubaix_tia/pdn.odb
	for case in narrow_channel result_port_west; do \
	    ! CHECK_DB=build/roubaix_tia/pdn.odb CHECK_START_DB=build/roubaix_tia/pdn.odb CHECK_LEAVE_OUT="$(roubaix_tia_before_scan)" CHECK_TARGETS=tests/cases/roubaix_tia_targets_$$case.tcl LEVEL=roubaix_tia $(roubaix_tia_env) \
	        $(OPENROAD) scripts/check_floorplan.tcl || exit 1; \
	done 2>&1 | tee build/roubaix_tia/reports/check_floorplan_early_bad.txt
	! CHECK_DB=build/roubaix_tia/pdn.odb CHECK_START_DB=build/roubaix_tia/pdn.odb CHECK_LEAVE_OUT="$(roubaix_tia_before_scan)" CHECK_CASE=tests/cases/roubaix_tia_unjoined_pads.tcl CHECK_TARGETS=flow/roubaix_tia/targets.tcl LEVEL=roubaix_tia $(roubaix_tia_env) \
	    $(OPENROAD) scripts/check_floorplan.tcl > build/roubaix_tia/reports/check_floorplan_unjoined_pads.txt 2>&1
	grep -q "has no strap of VDD to the core ring" build/roubaix_tia/reports/check_floorplan_unjoined_pads.txt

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
	rm -rf build/roubaix_tia/stamps build/roubaix_tia/*.odb build/roubaix_tia/*.v build/roubaix_tia/*.log build/roubaix_tia/reports \
	    build/roubaix_tia/*.def build/roubaix_tia/*.spef build/roubaix_tia/*.gds build/roubaix_tia/handoff

# levels
synth: roubaix_tia-synth
floorplan: roubaix_tia-floorplan
place: roubaix_tia-place
views: roubaix_tia-views
gds: roubaix_tia-gds

# layout picture of the routed top, for runs/ and the README
roubaix_tia_picture_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef,$(roubaix_tia_group_dir)/tia_group.lef
.PHONY: roubaix_tia-picture
roubaix_tia-picture: build/roubaix_tia/final.def
	klayout -zz -r scripts/layout_picture.py -rd def=build/roubaix_tia/final.def -rd png=runs/roubaix_tia_route.png \
	    -rd lefs=$(roubaix_tia_picture_lefs)
