tia_group_design ?= designs/tia_group.json
tia_group_rtl := $(shell $(TCLSH) flow/common/design_files.tcl $(tia_group_design))
# A stage reads the partition's settings and the common files that its script sources.
tia_group_flow := flow/tia_group/settings.tcl flow/common/kit.tcl flow/common/openroad.tcl
tia_group_sdc := constraints/tia_group.func.sdc constraints/tia_group.shift.sdc
tia_group_corners := slow typ fast
tia_group_views := build/tia_group/views/tia_group.lef \
    build/tia_group/views/tia_group_slow_1p08V_125C.lib \
    build/tia_group/views/tia_group_typ_1p20V_25C.lib \
    build/tia_group/views/tia_group_fast_1p32V_m40C.lib

# design description less its bench
build/tia_group/stamps/design.key: FORCE
	@$(TCLSH) flow/common/design_files.tcl $(tia_group_design) -key $@

# stages
tia_group_synth = DESIGN_JSON=$(tia_group_design) $(YOSYS) -c flow/tia_group/synth.tcl
$(eval $(call stage,tia_group,synth,build/tia_group/synth.v,build/tia_group/stamps/design.key $(tia_group_rtl) flow/tia_group/synth.tcl flow/tia_group/settings.tcl flow/tia_group/abc_area.script $(SYNTH_COMMON),$(tia_group_synth)))
$(eval $(call stage,tia_group,floorplan,build/tia_group/floorplan.odb,build/tia_group/synth.v flow/tia_group/floorplan.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/floorplan.tcl))
$(eval $(call stage,tia_group,scan,build/tia_group/scan.odb,build/tia_group/floorplan.odb flow/tia_group/scan.tcl flow/common/scan_chain.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/scan.tcl))
$(eval $(call stage,tia_group,pdn,build/tia_group/pdn.odb,build/tia_group/scan.odb flow/tia_group/pdn.tcl $(tia_group_flow),$(OPENROAD) flow/tia_group/pdn.tcl))
$(eval $(call stage,tia_group,place,build/tia_group/place.odb,build/tia_group/pdn.odb flow/tia_group/place.tcl flow/common/scan_chain.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/place.tcl))

# asynchronous reset trees, checked afresh from their checkpoint in both modes
tia_group_reset_tree = ($(OPENROAD) flow/tia_group/reset_tree.tcl && \
    RESET_TREE_CHECK=reset_tree RESET_TREE_MODE=func $(OPENROAD) flow/tia_group/reset_tree.tcl && \
    RESET_TREE_CHECK=reset_tree RESET_TREE_MODE=shift $(OPENROAD) flow/tia_group/reset_tree.tcl)
$(eval $(call stage,tia_group,reset_tree,build/tia_group/reset_tree.odb,build/tia_group/place.odb flow/tia_group/reset_tree.tcl flow/common/reset_tree.tcl $(tia_group_flow) $(tia_group_sdc),$(tia_group_reset_tree)))

$(eval $(call stage,tia_group,cts,build/tia_group/cts.odb,build/tia_group/reset_tree.odb flow/tia_group/cts.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/cts.tcl))
$(eval $(call stage,tia_group,global_route,build/tia_group/global_route.odb,build/tia_group/cts.odb flow/tia_group/global_route.tcl flow/common/buffer_chains.tcl flow/common/sram_diodes.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/global_route.tcl))
$(eval $(call stage,tia_group,route,build/tia_group/route.odb,build/tia_group/global_route.odb flow/tia_group/route.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/route.tcl))
tia_group_final := build/tia_group/final.odb build/tia_group/final.def build/tia_group/final.v build/tia_group/final.spef \
    $(foreach corner,$(tia_group_corners),build/tia_group/final_$(corner).spef)
# timing repair on the routed wires, extracted as sign-off extracts them
$(eval $(call stage,tia_group,eco,build/tia_group/eco.odb,build/tia_group/route.odb flow/tia_group/eco.tcl flow/common/eco.tcl flow/common/buffer_chains.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/eco.tcl))
$(eval $(call stage,tia_group,finish,$(tia_group_final),build/tia_group/eco.odb flow/tia_group/finish.tcl $(tia_group_flow) $(tia_group_sdc),$(OPENROAD) flow/tia_group/finish.tcl))

# GDS, streamed in KLayout with the kit's layouts and the platform's layer map
tia_group_python := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
$(eval $(call stage,tia_group,gds,build/tia_group/final.gds,build/tia_group/final.def $(tia_group_design) flow/tia_group/stream.py flow/common/stream.py,$(tia_group_python) flow/tia_group/stream.py $(tia_group_design) build/tia_group/final.def build/tia_group/final.gds))

# abstract of the placed partition, one corner a session
# CI synthesizes the top against it, since the routed views take over an hour to build.
tia_group_placed_views := $(subst build/tia_group/views/,build/tia_group/views_placed/,$(tia_group_views))
tia_group_placed_abstract = for corner in $(tia_group_corners); do LEVEL=tia_group SOURCE=place CORNER=$$$$corner VIEWS_DIR=build/tia_group/views_placed $(OPENROAD) flow/common/abstract.tcl || exit 1; done
$(eval $(call stage,tia_group,views_placed,$(tia_group_placed_views),build/tia_group/place.odb flow/common/abstract.tcl $(tia_group_flow) $(tia_group_sdc),$(tia_group_placed_abstract)))

# abstract for the top from the routed partition, one corner a session
tia_group_abstract = for corner in $(tia_group_corners); do CORNER=$$$$corner $(OPENROAD) flow/tia_group/views.tcl || exit 1; done
$(eval $(call stage,tia_group,views,$(tia_group_views),$(tia_group_final) flow/tia_group/views.tcl $(tia_group_flow) $(tia_group_sdc),$(tia_group_abstract)))

# checks
.PHONY: tia_group-reset-tree-bad tia_group-check-floorplan tia_group-check-floorplan-bad tia_group-utilization tia_group-ci-checks tia_group-ci-checks-bad tia_group-early tia_group-clean

tia_group-check-floorplan: build/tia_group/place.odb
	CHECK_DB=build/tia_group/place.odb CHECK_START_DB=build/tia_group/pdn.odb CHECK_TARGETS=flow/tia_group/targets.tcl LEVEL=tia_group \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/tia_group/reports/check_floorplan.txt

# The check must refuse a copy of the targets with one wrong value.
tia_group-check-floorplan-bad: build/tia_group/place.odb
	! CHECK_DB=build/tia_group/place.odb CHECK_START_DB=build/tia_group/pdn.odb CHECK_TARGETS=tests/cases/tia_group_targets_wrong_orientation.tcl LEVEL=tia_group \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/tia_group/reports/check_floorplan_bad.txt

# The reset tree check must refuse the placed design, whose reset nets still carry placement's
# buffers.
tia_group-reset-tree-bad: build/tia_group/place.odb
	! RESET_TREE_CHECK=place $(OPENROAD) flow/tia_group/reset_tree.tcl > build/tia_group/reports/reset_tree_bad.txt 2>&1
	grep -q "without dont_touch" build/tia_group/reports/reset_tree_place_func.txt

tia_group-utilization: build/tia_group/place.odb
	CHECK_DB=build/tia_group/pdn.odb CHECK_PLACED_DB=build/tia_group/global_place.odb LEVEL=tia_group \
	    $(OPENROAD) scripts/measure_utilization.tcl 2>&1 | tee build/tia_group/reports/utilization.txt

tia_group-ci-checks: build/tia_group/place.odb
	for sdc in $(tia_group_sdc); do \
	    LEVEL=tia_group SOURCE=place SDC=$$sdc $(OPENROAD) scripts/ci_checks.tcl || exit 1; \
	done 2>&1 | tee build/tia_group/reports/ci_checks.txt

# The checks must refuse the functional constraints with the capture reset request left unbounded.
tia_group-ci-checks-bad: build/tia_group/place.odb
	! LEVEL=tia_group SOURCE=place SDC=tests/cases/ci_checks/tia_group_unbounded_request.sdc \
	    $(OPENROAD) scripts/ci_checks.tcl 2>&1 | tee build/tia_group/reports/ci_checks_bad.txt
	grep -q "unconstrained endpoint u_capture_request" build/tia_group/reports/ci_checks_bad.txt

tia_group-early: build/tia_group/place.odb
	$(SIGNOFF) run signoff/tia_group.toml --early build/tia_group/place.odb --out build/tia_group/early -j $(THREADS)

tia_group-clean:
	rm -rf build/tia_group/stamps build/tia_group/*.odb build/tia_group/*.v build/tia_group/*.log build/tia_group/reports build/tia_group/views \
	    build/tia_group/final.def build/tia_group/final.spef build/tia_group/final.gds

# levels
synth: tia_group-synth
floorplan: tia_group-floorplan
place: tia_group-place
.PHONY: gds
views: tia_group-views
gds: tia_group-gds
ci-flow: tia_group-place tia_group-ci-checks tia_group-check-floorplan tia_group-early

# layout picture of the routed partition, for runs/ and the README
.PHONY: tia_group-picture
tia_group-picture: build/tia_group/final.gds
	$(tia_group_python) flow/tia_group/picture.py build/tia_group/final.gds runs/tia_group_route.png
