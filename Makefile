SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK ?= sfc_channel
BLOCKS := sfc_channel ramus_sfc
THREADS ?= 8

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys

RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_SCRIPTS = $(sort $(wildcard flow/synth/*))
SCAN_SCRIPTS = $(sort $(wildcard flow/scan/*))
LIB_TCL := flow/lib/common.tcl

# A stage reruns when the content of its inputs changes, not their dates. The digest file is
# rewritten only when the sha256 sums differ, so make sees a newer prerequisite only then.
define digest
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one openroad stage with its log and its time
define run_stage
	@echo "$(BLOCK_NAME) $(1)"
	@start=$$(date +%s); \
	BLOCK=$(BLOCK_NAME) $(2) $(OPENROAD) $(3) 2>&1 | tee build/$(BLOCK_NAME)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> build/$(BLOCK_NAME)/logs/runtime.txt
endef

define block_rules
build/$(1)/1_synth.sha: $$(RTL) $$(SYNTH_SCRIPTS) FORCE
	$$(digest)

build/$(1)/1_synth.v: BLOCK_NAME := $(1)
build/$(1)/1_synth.v: build/$(1)/1_synth.sha
	@start=$$$$(date +%s); \
	BLOCK=$(1) OUT=build/$(1)/synth $(YOSYS) -c flow/synth/synth.tcl > $$(@D)/logs/1_synth.log 2>&1 && \
	echo "1_synth $$$$(( $$$$(date +%s) - start )) s" >> $$(@D)/logs/runtime.txt
	cp build/$(1)/synth/synth.v $$@

build/$(1)/2_floorplan.sha: build/$(1)/1_synth.v $(LIB_TCL) flow/lib/floorplan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(SCAN_SCRIPTS) $$($(1)_VIEWS) FORCE
	$$(digest)

build/$(1)/2_floorplan.odb: BLOCK_NAME := $(1)
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sha
	$$(call run_stage,2_floorplan,,flow/lib/floorplan.tcl)

build/$(1)/3_pdn.sha: build/$(1)/2_floorplan.odb $(LIB_TCL) flow/lib/pdn.tcl \
    flow/lib/grid_$$($(1)_GRID).tcl flow/$(1)/setup.tcl FORCE
	$$(digest)

build/$(1)/3_pdn.odb: BLOCK_NAME := $(1)
build/$(1)/3_pdn.odb: build/$(1)/3_pdn.sha
	$$(call run_stage,3_pdn,,flow/lib/pdn.tcl)

build/$(1)/4_place.sha: build/$(1)/3_pdn.odb $(LIB_TCL) flow/lib/place.tcl \
    flow/$(1)/setup.tcl $$(wildcard constraints/$(1)_*.sdc) $$(SCAN_SCRIPTS) $$($(1)_VIEWS) FORCE
	$$(digest)

build/$(1)/4_place.odb: BLOCK_NAME := $(1)
build/$(1)/4_place.odb: build/$(1)/4_place.sha
	$$(call run_stage,4_place,,flow/lib/place.tcl)

build/$(1)/5_cts.sha: build/$(1)/4_place.odb $(LIB_TCL) flow/lib/cts.tcl flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl $$(wildcard constraints/$(1)_*.sdc) FORCE
	$$(digest)

build/$(1)/5_cts.odb: BLOCK_NAME := $(1)
build/$(1)/5_cts.odb: build/$(1)/5_cts.sha
	$$(call run_stage,5_cts,,flow/lib/cts.tcl)

build/$(1)/6_1_grt.sha: build/$(1)/5_cts.odb $(LIB_TCL) flow/lib/grt.tcl flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl FORCE
	$$(digest)

build/$(1)/6_1_grt.odb: BLOCK_NAME := $(1)
build/$(1)/6_1_grt.odb: build/$(1)/6_1_grt.sha
	$$(call run_stage,6_1_grt,,flow/lib/grt.tcl)

build/$(1)/6_2_route.sha: build/$(1)/6_1_grt.odb $(LIB_TCL) flow/lib/route.tcl flow/$(1)/setup.tcl FORCE
	$$(digest)

build/$(1)/6_2_route.odb: BLOCK_NAME := $(1)
build/$(1)/6_2_route.odb: build/$(1)/6_2_route.sha
	$$(call run_stage,6_2_route,,flow/lib/route.tcl)

build/$(1)/6_final.sha: build/$(1)/6_2_route.odb $(LIB_TCL) flow/lib/finish.tcl flow/$(1)/eco.tcl \
    $$(wildcard flow/$(1)/eco/*.tcl) FORCE
	$$(digest)

build/$(1)/6_final.odb: BLOCK_NAME := $(1)
build/$(1)/6_final.odb: build/$(1)/6_final.sha
	$$(call run_stage,6_final,,flow/lib/finish.tcl)

build/$(1)/klayout.lyt: $(KLAYOUT_TECH) $$($(1)_GDS_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $$@ --lef-files $$($(1)_GDS_LEFS) --reference-dir $$(abspath build/$(1)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/klayout.lyt $$($(1)_GDS_INPUTS)
	klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$$($(1)_GDS_INPUTS)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/6_gds.log
	@test -s $$@

build/$(1)/reports/4_place_gate.rpt: BLOCK_NAME := $(1)
build/$(1)/reports/4_place_gate.rpt: build/$(1)/4_place.odb flow/lib/report.tcl FORCE
	$$(call run_stage,4_report,,flow/lib/report.tcl)

build/$(1)/reports/check_floorplan.rpt: build/$(1)/4_place.odb scripts/check_floorplan.tcl FORCE
	@mkdir -p $$(@D)
	BLOCK=$(1) $(OPENROAD) scripts/check_floorplan.tcl | tee $$@.new
	@mv $$@.new $$@

runs/$(1)_place.png: BLOCK_NAME := $(1)
runs/$(1)_place.png: build/$(1)/4_place.odb flow/lib/image.tcl
	BLOCK=$(1) IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
	  -threads $(THREADS) flow/lib/image.tcl 2>&1 | tee build/$(1)/logs/image.log
	@test -s $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-report $(1)-check-floorplan $(1)-image \
  $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds
$(1)-synth: build/$(1)/1_synth.v
$(1)-cts: build/$(1)/5_cts.odb
$(1)-grt: build/$(1)/6_1_grt.odb
$(1)-route: build/$(1)/6_2_route.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb
$(1)-report: build/$(1)/reports/4_place_gate.rpt
$(1)-check-floorplan: build/$(1)/reports/check_floorplan.rpt
$(1)-image: runs/$(1)_place.png
endef

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
PYTHON_EXE ?= python3
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
sfc_channel_GDS_LEFS := $(CELL_LEFS)
sfc_channel_GDS_INPUTS := $(CELL_GDS)
ramus_sfc_GDS_LEFS := $(CELL_LEFS) build/sfc_channel/sfc_channel.lef
ramus_sfc_GDS_INPUTS := $(CELL_GDS) build/sfc_channel/6_final.gds

sfc_channel_GRID := partition
ramus_sfc_GRID := top

# the top places each partition from the views of the placed partition
CHANNEL_VIEWS := build/sfc_channel/sfc_channel.lef build/sfc_channel/sfc_channel_slow.lib \
  build/sfc_channel/sfc_channel_typ.lib build/sfc_channel/sfc_channel_fast.lib
ramus_sfc_VIEWS := $(CHANNEL_VIEWS)

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# the routed partition's views for the top, one corner a session, or the fast view takes the
# slow corner's clock-to-output
define channel_views
build/sfc_channel/$(2)views.sha: build/sfc_channel/$(1).odb $(LIB_TCL) flow/lib/abstract.tcl \
    flow/sfc_channel/setup.tcl $(wildcard constraints/sfc_channel_*.sdc) FORCE
	$$(digest)

$(3) &: build/sfc_channel/$(2)views.sha
	BLOCK=sfc_channel CORNER=slow WRITE_LEF=1 $(4) $$(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	  | tee build/sfc_channel/logs/$(2)views_slow.log
	BLOCK=sfc_channel CORNER=typ $(4) $$(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	  | tee build/sfc_channel/logs/$(2)views_typ.log
	BLOCK=sfc_channel CORNER=fast $(4) $$(OPENROAD) flow/lib/abstract.tcl 2>&1 \
	  | tee build/sfc_channel/logs/$(2)views_fast.log
endef

# early views from the placed partition, for the top's early checks in CI
EARLY_VIEWS := $(subst build/sfc_channel/,build/sfc_channel/4_place/,$(CHANNEL_VIEWS))
$(eval $(call channel_views,6_final,,$(CHANNEL_VIEWS),))
$(eval $(call channel_views,4_place,early_,$(EARLY_VIEWS),VIEW_STAGE=4_place))

.PHONY: synth floorplan pdn place report check-floorplan image views early-views ci test-check-floorplan clean FORCE
synth: $(BLOCK)-synth
floorplan: $(BLOCK)-floorplan
pdn: $(BLOCK)-pdn
place: $(BLOCK)-place
report: $(BLOCK)-report
check-floorplan: $(BLOCK)-check-floorplan
image: $(BLOCK)-image
views: $(CHANNEL_VIEWS)
early-views: $(EARLY_VIEWS)

# the partition through global placement, its constraints, supplies and floorplan rules
ci: sfc_channel-report sfc_channel-check-floorplan
	@cat build/sfc_channel/reports/4_place_gate.rpt

# the floorplan check must fail a partition with a turned bank
test-check-floorplan: build/sfc_channel/4_place.odb
	BLOCK=sfc_channel $(OPENROAD) tests/cases/rotated_bank.tcl
	@if BLOCK=sfc_channel CHECK_DB=build/sfc_channel/tests/rotated_bank.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl | tee build/sfc_channel/tests/rotated_bank.rpt; then \
	  echo "check_floorplan passed a turned bank"; exit 1; fi
	grep -q "^FAIL bank_orientation" build/sfc_channel/tests/rotated_bank.rpt

# the test command: function checks of both levels, the channel through global placement,
# and the early constraint checks of both levels
SIGNOFF := signoff run -j 8
check: ci early-views ramus_sfc-synth
	$(SIGNOFF) signoff/sfc_channel.toml --only lock,design,bench,mutants --out build/signoff/sfc_channel.function
	$(SIGNOFF) signoff/ramus_sfc.toml --only lock,design,bench,mutants --out build/signoff/ramus_sfc.function
	$(SIGNOFF) signoff/sfc_channel.toml --early build/sfc_channel/4_place.odb
	$(SIGNOFF) signoff/ramus_sfc.toml -D views=build/sfc_channel/4_place --early build/ramus_sfc/1_synth.v

clean:
	rm -rf build/$(BLOCK)

FORCE:
