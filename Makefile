SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# tools
# Every tool is held to four threads. ABC hangs where TMPDIR is long, so it is kept short.
THREADS := 4
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := $(THREADS)
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TCLSH := tclsh
SIGNOFF := signoff

# Tool versions go into every stage stamp, so a new tool redoes the flow.
TOOLS := $(shell yosys -V 2>/dev/null | head -n 1) + openroad $(shell openroad -version 2>/dev/null | head -n 1)
FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/common/abc_delay.script
SYNTH_COMMON := flow/common/kit.tcl flow/common/synth_map.tcl flow/common/design_files.tcl flow/common/abc_delay.script

# $(call stage,LEVEL,STAGE,OUTPUT,INPUTS,COMMAND)
# A stage runs again only when the content of an input has changed, which its stamp records. Its
# output is then newer than the stamp, whatever the dates of the files that it read.
define stage
build/$(1)/stamps/$(2).hash: $(4) FORCE
	@$$(TCLSH) flow/common/stamp.tcl $$@ -text '$$(TOOLS)' $(4)

$(3) &: build/$(1)/stamps/$(2).hash
	@mkdir -p build/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	if $(5) > build/$(1)/$(2).log 2>&1; then \
	    echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> build/$(1)/reports/runtimes.txt; \
	else \
	    tail -n 20 build/$(1)/$(2).log; echo "$(1): $(2) failed, see build/$(1)/$(2).log"; exit 1; \
	fi
	@touch $(3)

.PHONY: $(1)-$(2)
$(1)-$(2): $(3)
endef

.PHONY: FORCE synth floorplan place views ci-flow
FORCE:

include $(wildcard flow/*/rules.mk)
include checks/rules.mk
include $(wildcard tb/unit/rules.mk)
include $(wildcard tb/formal/rules.mk)

# continuous integration, sign-off and protocol models
.PHONY: ci signoff model
ci:
	scripts/ci.sh

# Hours long: every level to GDS, the sign-off command at each level, and the project's own checks.
# The release run is held to one thread count, since placement and routing repeat exactly only at a
# fixed count.
SIGNOFF_THREADS := 8
SIGNOFF_RECORD := 0
signoff:
	THREADS=$(SIGNOFF_THREADS) RECORD=$(SIGNOFF_RECORD) scripts/signoff.sh

model:
	scripts/run_models.sh

# layout picture of the placed partition, for runs/ and the README
picture_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
.PHONY: picture
picture: build/tia_group/place.odb
	mkdir -p build/picture
	PICTURE_DB=build/tia_group/place.odb PICTURE_DEF=build/picture/tia_group.def $(OPENROAD) scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=build/picture/tia_group.def -rd png=runs/tia_group_place.png -rd lefs=$(picture_lefs)
