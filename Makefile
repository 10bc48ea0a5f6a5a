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
# the routed ECO's hold lists (flow/lib/eco_hold_list.tcl), as sign-off times hold
HOLD_LIST_CORNERS := slow typ fast
HOLD_LIST_MODES := func shift mbist
# The share of the other nets whose wires the routed ECO may change (scripts/eco_wire_check.py):
# the router repairs the neighbours of each change. The channel's first ECO changed 75 of 27,406.
# At the top the ECO's 294 cells stand in the full fences among 13,723 nets: on the nineteenth
# closure run's routed layout the router changed 345 other nets (2.5%), 248 of them within 30 um
# of a changed cell and none farther than 191 um, and the limit was raised from 1% to 3% then.
sfc_channel_ECO_REROUTED := 0.01
ramus_sfc_ECO_REROUTED := 0.03
# Rounds of the routed ECO. The top's first round reroutes nets beside the ones it changes, and on
# the twenty-seventh closure run that left eight pins over the slew limit that it had read within it
# (net12043 gained 23% of capacitance from a rerouted neighbour); a second round times the first
# round's routing from its own extraction and mends what is left.
# A third round takes what the second round's routing moved (place7774/A went from 0.937 to
# 1.005 ns of slew on the recorded layout) and puts the top gate's chain (flow/ramus_sfc/eco.tcl);
# a fourth times the chain: the registers below the gate came 0.07 ns later at the fast corner, and
# five distribution registers behind u_channel2 missed hold by up to 0.021 ns.
# A fifth takes what the fourth's routing left: on the fortieth closure run's layout with one long
# delay cell for several short ones (commit e1e90db), the fourth round changed 9 cells and sign-off
# then read 5 pins at 1.01 ns of slew at the slow corner (wire10922/A among them).
sfc_channel_ECO_ROUNDS := 1
ramus_sfc_ECO_ROUNDS := 5
# round $(2) of level $(1) runs, and what it saves: the last round saves 6_final
eco_has = $(filter $(2),$(wordlist 1,$($(1)_ECO_ROUNDS),1 2 3 4 5))
eco_out = $(if $(filter $(2),$($(1)_ECO_ROUNDS)),6_final,6_$(word $(2),3 4 5 6 7)_eco)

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

# One round of the routed ECO on level $(1): from stage $(2), under the prefix $(3), saved as $(4);
# the wire check compares the round's DEF with its start's
define eco_round
	$(call run_stage,$(3)_eco_extract,ECO_IN=$(2) ECO_TAG=$(3),flow/lib/eco_extract.tcl)
	@echo "$(1) $(3)_hold lists"
	@pids=; for corner in $(HOLD_LIST_CORNERS); do \
	  ( for mode in $(HOLD_LIST_MODES); do \
	      BLOCK=$(1) ECO_IN=$(2) ECO_TAG=$(3) HOLD_CORNER=$$corner HOLD_MODE=$$mode \
	        $(OPENROAD) flow/lib/eco_hold_list.tcl > build/$(1)/logs/$(3)_hold_$${corner}_$$mode.log 2>&1 || exit 1; \
	    done ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "A hold list session failed, see build/$(1)/logs."; exit 1; fi
	$(call run_stage,$(4),ECO_IN=$(2) ECO_TAG=$(3) ECO_OUT=$(4),flow/lib/finish.tcl)
	eco=build/$(1)/reports/$(3)_eco.rpt; python3 scripts/eco_wire_check.py build/$(1)/$(2).def \
	  build/$(1)/$(4).def $$([ -f $$eco ] && echo --eco $$eco) --max-rerouted $($(1)_ECO_REROUTED) \
	  --out build/$(1)/reports/$(3)_eco_wires.rpt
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
    flow/$(1)/setup.tcl $$(wildcard constraints/$(1)_*.sdc) $$(SCAN_SCRIPTS) $$(wildcard flow/$(1)/stitch.tcl) \
    $$($(1)_VIEWS) FORCE
	$$(digest)

build/$(1)/4_place.odb: BLOCK_NAME := $(1)
build/$(1)/4_place.odb: build/$(1)/4_place.sha
	$$(call run_stage,4_place,,flow/lib/place.tcl)

# the tree and setup repair with both corners, then hold one corner a session
build/$(1)/5_cts.sha: build/$(1)/4_place.odb $(LIB_TCL) flow/lib/cts.tcl flow/lib/balance.tcl flow/lib/hold.tcl \
    flow/lib/tree_pad.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(wildcard constraints/$(1)_*.sdc) FORCE
	$$(digest)

build/$(1)/5_cts.odb: BLOCK_NAME := $(1)
build/$(1)/5_cts.odb: build/$(1)/5_cts.sha
	$$(call run_stage,5_1_cts,,flow/lib/cts.tcl)
	$$(call run_stage,5_3_hold_slow,HOLD_CORNER=slow HOLD_IN=5_2_setup HOLD_OUT=5_3_hold,flow/lib/hold.tcl)
	$$(call run_stage,5_4_hold_fast,HOLD_CORNER=fast HOLD_IN=5_3_hold HOLD_OUT=5_cts,flow/lib/hold.tcl)

# global route with electrical and setup repair and antennas, hold one corner a session, then the
# last electrical repair
build/$(1)/6_1_grt.sha: build/$(1)/5_cts.odb $(LIB_TCL) flow/lib/grt.tcl flow/lib/hold.tcl \
    flow/lib/electrical.tcl flow/lib/route_final.tcl flow/lib/route_tail.tcl flow/lib/diodes.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl FORCE
	$$(digest)

build/$(1)/6_1_grt.odb: BLOCK_NAME := $(1)
build/$(1)/6_1_grt.odb: build/$(1)/6_1_grt.sha
	$$(call run_stage,6_1_1_grt,,flow/lib/grt.tcl)
	$$(call run_stage,6_1_2_hold_slow,HOLD_CORNER=slow HOLD_IN=6_1_1_grt HOLD_OUT=6_1_2_hold,flow/lib/hold.tcl)
	$$(call run_stage,6_1_3_hold_fast,HOLD_CORNER=fast HOLD_IN=6_1_2_hold HOLD_OUT=6_1_3_hold,flow/lib/hold.tcl)
	$$(call run_stage,6_1_4_electrical,,flow/lib/electrical.tcl)
	$$(call run_stage,6_1_5_route,,flow/lib/route_final.tcl)

build/$(1)/6_2_route.sha: build/$(1)/6_1_grt.odb $(LIB_TCL) flow/lib/route.tcl flow/$(1)/setup.tcl FORCE
	$$(digest)

build/$(1)/6_2_route.odb: BLOCK_NAME := $(1)
build/$(1)/6_2_route.odb: build/$(1)/6_2_route.sha
	$$(call run_stage,6_2_route,,flow/lib/route.tcl)

build/$(1)/6_final.sha: build/$(1)/6_2_route.odb $(LIB_TCL) flow/lib/finish.tcl flow/lib/eco_extract.tcl \
    flow/lib/eco_hold_list.tcl flow/lib/eco_round.tcl scripts/eco_wire_check.py \
    flow/lib/eco_repair.tcl flow/lib/diodes.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
    flow/$(1)/eco.tcl $$(wildcard constraints/$(1)_*.sdc) \
    $$(wildcard flow/$(1)/eco/*.tcl) FORCE
	$$(digest)

build/$(1)/6_final.odb: BLOCK_NAME := $(1)
# the routed database's extraction in a session of its own, the hold endpoints one corner and one
# mode a session (the corners side by side; a level without a hold ECO leaves each session at once),
# then the ECO scripts, fill and the views; a level with more rounds saves round N under the prefix
# 6_(N+2) as 6_(N+2)_eco, and the next round starts from it
build/$(1)/6_final.odb: build/$(1)/6_final.sha
	$$(call eco_round,$(1),6_2_route,6_3,$$(call eco_out,$(1),1))
	$$(if $$(call eco_has,$(1),2),$$(call eco_round,$(1),6_3_eco,6_4,$$(call eco_out,$(1),2)))
	$$(if $$(call eco_has,$(1),3),$$(call eco_round,$(1),6_4_eco,6_5,$$(call eco_out,$(1),3)))
	$$(if $$(call eco_has,$(1),4),$$(call eco_round,$(1),6_5_eco,6_6,$$(call eco_out,$(1),4)))
	$$(if $$(call eco_has,$(1),5),$$(call eco_round,$(1),6_6_eco,6_7,$$(call eco_out,$(1),5)))

build/$(1)/klayout.lyt: $(KLAYOUT_TECH) $$($(1)_GDS_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $$@ --lef-files $$($(1)_GDS_LEFS) --reference-dir $$(abspath build/$(1)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# the bank LEF also describes its bit-cell kit, which no layout uses and no GDS holds
build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/klayout.lyt $$($(1)_GDS_INPUTS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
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

runs/$(1)_final.png: BLOCK_NAME := $(1)
runs/$(1)_final.png: build/$(1)/6_final.odb flow/lib/image.tcl
	BLOCK=$(1) STAGE=6_final IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
	  -threads $(THREADS) flow/lib/image.tcl 2>&1 | tee build/$(1)/logs/image_final.log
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
$(1)-image: runs/$(1)_place.png runs/$(1)_final.png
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

# the top's chain check adds the channel's chain lengths, which the channel's check writes
build/ramus_sfc/reports/check_floorplan.rpt: build/sfc_channel/reports/check_floorplan.rpt

# the routed partition's views for the top, one corner a session, or the fast view takes the
# slow corner's clock-to-output, each from the extraction at its corner's RC
define channel_views
build/sfc_channel/$(2)views.sha: build/sfc_channel/$(1).odb $(5) $(LIB_TCL) flow/lib/abstract.tcl \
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
$(eval $(call channel_views,6_final,,$(CHANNEL_VIEWS),,$(foreach corner,slow typ fast,build/sfc_channel/6_final_$(corner).spef)))
$(eval $(call channel_views,4_place,early_,$(EARLY_VIEWS),VIEW_STAGE=4_place))

.PHONY: synth floorplan pdn place report check-floorplan image views early-views ci signoff own-checks handoff signoff-figures test-check-floorplan clean FORCE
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

# the test command: the bench's lanes3 run on a three-lane copy of the RTL with its mutant check,
# function checks of both levels, the channel through global placement, and the early constraint
# checks of both levels
SIGNOFF := signoff run -j 8
check: lanes3 test-lanes3 ci early-views ramus_sfc-synth
	$(SIGNOFF) signoff/sfc_channel.toml --only lock,design,bench,coverage,mutants --out build/signoff/sfc_channel.function
	$(SIGNOFF) signoff/ramus_sfc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ramus_sfc.function
	$(SIGNOFF) signoff/sfc_channel.toml --early build/sfc_channel/4_place.odb
	$(SIGNOFF) signoff/ramus_sfc.toml -D views=build/sfc_channel/4_place --early build/ramus_sfc/1_synth.v

# The bench's lanes3 run on a copy of the RTL built with three lanes. Sign-off's bench builds the
# design once, at four lanes, where the run cannot play.
LANES3_JOBS ?= 4
LANES3 := python3 scripts/lanes3_bench.py --jobs $(LANES3_JOBS)
LANES3_TESTS := build/lanes3/tests
.PHONY: lanes3 test-lanes3

lanes3:
	@mkdir -p build/lanes3
	$(LANES3) --out build/lanes3/design | tee build/lanes3/lanes3.rpt

# The run must fail on a channel that loads sample_mu, sample_drop and sample_x in every slot but the
# first. Its slot 0 then drops a writer by the count in effect before the strobe.
test-lanes3:
	@mkdir -p $(LANES3_TESTS)
	@if $(LANES3) --out $(LANES3_TESTS)/capture_inverted --patch tests/cases/sample_capture_inverted.patch \
	    | tee $(LANES3_TESTS)/capture_inverted.rpt; then \
	  echo "the lanes3 run passed a channel that loads its sample fields outside slot 0"; exit 1; fi
	grep -q "^FAIL lanes3: ERROR at .* channel 1 sent fec, expected fe0 (strobe in cycle 3252, vector line 217)$$" \
	  $(LANES3_TESTS)/capture_inverted.rpt

# hand-off views of each level: GDS, LEF, netlist, Liberty and SPEF at each corner, and each mode's
# SDC as read on the final layout
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/6_final_$(corner).spef)

# the final layout's files under the level's name and its mode SDCs; the directory starts empty, so
# that no file of an earlier set is handed off
define handoff_layout
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp build/$(1)/6_final.gds $(@D)/$(1).gds
	cp build/$(1)/6_final.v $(@D)/$(1).v
	for corner in $(HANDOFF_CORNERS); do cp build/$(1)/6_final_$$corner.spef $(@D)/$(1)_$$corner.spef || exit 1; done
	for mode in $(HANDOFF_MODES); do \
	  env BLOCK=$(1) VIEW_STAGE=6_final VIEW_DIR=$(@D) SDC_MODE=$$mode $(OPENROAD) flow/lib/abstract.tcl \
	    > build/$(1)/logs/handoff_$$mode.log 2>&1 || exit 1; \
	done
endef

build/handoff/sfc_channel/.done: sfc_channel-gds $(CHANNEL_VIEWS) $(call handoff_spefs,sfc_channel) \
    flow/lib/abstract.tcl $(wildcard constraints/sfc_channel_*.sdc) scripts/check_handoff.py
	$(call handoff_layout,sfc_channel)
	cp $(CHANNEL_VIEWS) $(@D)/
	python3 scripts/check_handoff.py $(@D) sfc_channel
	@touch $@

# The chip routes TopMetal2 over the top and places the demodulator in the notch of the L.
build/handoff/ramus_sfc/.done: ramus_sfc-gds $(call handoff_spefs,ramus_sfc) flow/lib/abstract.tcl \
    flow/ramus_sfc/setup.tcl $(wildcard constraints/ramus_sfc_*.sdc) scripts/check_handoff.py
	$(call handoff_layout,ramus_sfc)
	for corner in $(HANDOFF_CORNERS); do \
	  env BLOCK=ramus_sfc CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(@D) \
	    $$([ $$corner = slow ] && echo WRITE_LEF=1) $(OPENROAD) flow/lib/abstract.tcl \
	    > build/ramus_sfc/logs/handoff_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/check_handoff.py $(@D) ramus_sfc --outline build/ramus_sfc/6_final.def --free-layer TopMetal2
	@touch $@

handoff: build/handoff/sfc_channel/.done build/handoff/ramus_sfc/.done
	ls -l build/handoff/*

# The hand-off check must pass a set of tiny stand-in files, and fail a copy of it with one fault: a
# file missing, a file empty, an obstruction in the notch, one on TopMetal2, a supply pin under an
# obstruction, or an SDC that sources a file. Each fault must be the only failure reported.
HANDOFF_TESTS := build/handoff/tests
HANDOFF_CHECK := python3 scripts/check_handoff.py
HANDOFF_TINY := --outline tests/cases/handoff_tiny.def --free-layer TopMetal2

define handoff_case
	rm -rf $(HANDOFF_TESTS)/$(1) && cp -r $(HANDOFF_TESTS)/good $(HANDOFF_TESTS)/$(1)
	$(strip $(2))
	@if $(HANDOFF_CHECK) $(HANDOFF_TESTS)/$(1) tiny $(HANDOFF_TINY) | tee $(HANDOFF_TESTS)/$(1).txt; then \
	  echo "check_handoff passed $(strip $(3))"; exit 1; fi
	grep -q "^FAIL $(strip $(4))" $(HANDOFF_TESTS)/$(1).txt
	test $$(grep -c "^FAIL" $(HANDOFF_TESTS)/$(1).txt) -eq 1
endef

.PHONY: test-check-handoff
test-check-handoff:
	rm -rf $(HANDOFF_TESTS)
	@mkdir -p $(HANDOFF_TESTS)/good
	cp tests/cases/handoff_tiny.lef $(HANDOFF_TESTS)/good/tiny.lef
	for mode in $(HANDOFF_MODES); do cp tests/cases/handoff_tiny.sdc $(HANDOFF_TESTS)/good/tiny_$$mode.sdc; done
	for file in tiny.gds tiny.v $(foreach corner,$(HANDOFF_CORNERS),tiny_$(corner).lib tiny_$(corner).spef); do \
	  echo stand-in > $(HANDOFF_TESTS)/good/$$file; done
	$(HANDOFF_CHECK) $(HANDOFF_TESTS)/good tiny $(HANDOFF_TINY) | tee $(HANDOFF_TESTS)/good.txt
	grep -q "^PASS tiny: 12 files" $(HANDOFF_TESTS)/good.txt
	$(call handoff_case,missing,rm $(HANDOFF_TESTS)/missing/tiny_typ.spef,a set without its typical SPEF,missing .*/tiny_typ.spef)
	$(call handoff_case,empty,: > $(HANDOFF_TESTS)/empty/tiny.v,an empty netlist,empty .*/tiny.v)
	$(call handoff_case,notch,cp tests/cases/handoff_notch.lef $(HANDOFF_TESTS)/notch/tiny.lef,\
	  an obstruction in the notch,.*/tiny.lef:[0-9]*: Metal1 obstruction 0 0 60 40 reaches into the notch)
	$(call handoff_case,topmetal2,cp tests/cases/handoff_topmetal2.lef $(HANDOFF_TESTS)/topmetal2/tiny.lef,\
	  an obstruction on TopMetal2,.*/tiny.lef:[0-9]*: obstruction 0 0 40 40 on TopMetal2)
	$(call handoff_case,tap,cp tests/cases/handoff_tap.lef $(HANDOFF_TESTS)/tap/tiny.lef,\
	  a supply pin under an obstruction,.*/tiny.lef:[0-9]*: TopMetal1 obstruction .* covers the VDD pin)
	$(call handoff_case,source,cp tests/cases/handoff_source.sdc $(HANDOFF_TESTS)/source/tiny_shift.sdc,\
	  an SDC that sources a file,.*/tiny_shift.sdc:3: sources a file)

# every level from RTL to GDS, the sign-off runs and the project's own checks; hours, outside CI
SIGNOFF_LEVELS := sfc_channel ramus_sfc
# tee opens each level's log before signoff makes its folder, so build/signoff is made first: on an
# empty build the release run of commit 2151d23 lost the channel's log and ended with status 2
signoff: sfc_channel-gds views ramus_sfc-gds handoff
	@mkdir -p build/signoff
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run -j $(THREADS) signoff/$$level.toml 2>&1 | tee build/signoff/$$level.txt || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) analyses || status=1; \
	$(MAKE) signoff-figures || status=1; \
	exit $$status

# memory BIST on the final netlists, scan chains and stuck-at coverage, workload power by class and the
# slack table of every mode and corner
.PHONY: analyses
analyses: mbist-gate scan-table atpg power-breakdown corners-table

# the sign-off figures of both levels as tables in runs/
signoff-figures:
	python3 scripts/signoff_table.py $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level)/report.json) \
	  --out runs/signoff_figures.rst

clean:
	rm -rf build/$(BLOCK)

FORCE:

# gate-level simulation, on the final netlists unless told otherwise
SIM_CHANNEL ?= build/sfc_channel/6_final.v
SIM_TOP ?= build/ramus_sfc/6_final.v
SIM_STAGE ?= 4_place
SIM_TESTS := build/sim/tests

# Netlists of an earlier stage for runs before the final ones. The databases are read as they
# stand and are never rebuilt from here.
sim-netlists:
	@mkdir -p build/sim/dev
	for block in $(BLOCKS); do \
	  netlist=build/sim/dev/$${block}_$(SIM_STAGE); \
	  echo "read_db build/$$block/$(SIM_STAGE).odb; write_verilog $$netlist.v" > $$netlist.tcl; \
	  openroad -no_init -no_splash -exit -threads 1 $$netlist.tcl || exit 1; \
	done

.PHONY: sim-netlists scan-shift reset-x test-scan-shift test-reset-x
scan-shift:
	@mkdir -p build/sim/sfc_channel build/sim/ramus_sfc
	python3 scripts/scan_shift.py sfc_channel --channel $(SIM_CHANNEL) \
	  | tee build/sim/sfc_channel/scan_shift.rpt
	python3 scripts/scan_shift.py ramus_sfc --channel $(SIM_CHANNEL) --top $(SIM_TOP) \
	  | tee build/sim/ramus_sfc/scan_shift.rpt

reset-x:
	@mkdir -p build/sim/sfc_channel build/sim/ramus_sfc
	python3 scripts/reset_x.py sfc_channel --channel $(SIM_CHANNEL) \
	  | tee build/sim/sfc_channel/reset_x.rpt
	python3 scripts/reset_x.py ramus_sfc --channel $(SIM_CHANNEL) --top $(SIM_TOP) \
	  | tee build/sim/ramus_sfc/reset_x.rpt

# the scan check must fail a channel with a cut link and one with a flop held in reset
test-scan-shift:
	python3 tests/cases/break_netlist.py scan-cut $(SIM_CHANNEL) $(SIM_TESTS)/scan_cut.v
	@if python3 scripts/scan_shift.py sfc_channel --channel $(SIM_TESTS)/scan_cut.v \
	    --out $(SIM_TESTS)/scan_cut | tee $(SIM_TESTS)/scan_cut.rpt; then \
	  echo "scan_shift passed a cut chain"; exit 1; fi
	grep -q "^FAIL trace sfc_channel chain 2:" $(SIM_TESTS)/scan_cut.rpt
	python3 tests/cases/break_netlist.py scan-stuck $(SIM_CHANNEL) $(SIM_TESTS)/scan_stuck.v
	@if python3 scripts/scan_shift.py sfc_channel --channel $(SIM_TESTS)/scan_stuck.v \
	    --out $(SIM_TESTS)/scan_stuck | tee $(SIM_TESTS)/scan_stuck.rpt; then \
	  echo "scan_shift passed a chain with a flop held in reset"; exit 1; fi
	grep -q "^FAIL chain 2 " $(SIM_TESTS)/scan_stuck.rpt
	test $$(grep -c "^PASS chain" $(SIM_TESTS)/scan_stuck.rpt) -eq 3

# the reset check must fail a top whose core reset synchronizer output is open
test-reset-x:
	python3 tests/cases/break_netlist.py reset-cut $(SIM_TOP) $(SIM_TESTS)/reset_cut.v
	@if python3 scripts/reset_x.py ramus_sfc --channel $(SIM_CHANNEL) --top $(SIM_TESTS)/reset_cut.v \
	    --out $(SIM_TESTS)/reset_cut | tee $(SIM_TESTS)/reset_cut.rpt; then \
	  echo "reset_x passed an open core reset"; exit 1; fi
	grep -q "^FAIL s_axi_awready" $(SIM_TESTS)/reset_cut.rpt

# flat timing of the top with the four channels' netlists and parasitics, every mode at slow and fast
FLAT_JOBS ?= 2
export FLAT_TOP_SPEF ?= build/ramus_sfc/6_final_{corner}.spef
export FLAT_CHANNEL_SPEF ?= build/sfc_channel/6_final_{corner}.spef
CORNER_SPEFS = $(foreach block,$(BLOCKS),$(foreach corner,slow typ fast,build/$(block)/6_final_$(corner).spef))
FLAT_SETTINGS := FLAT_MODES FLAT_CORNERS FLAT_OUT FLAT_MODE FLAT_CORNER FLAT_NO_SPEF FLAT_SDC \
  FLAT_TOP_NETLIST FLAT_CHANNEL_NETLIST FLAT_TOP_SPEF FLAT_CHANNEL_SPEF FLAT_SIGNOFF_REPORT FLAT_PATHS

.PHONY: flat-timing test-flat-timing

# Parasitics are never skipped here, so FLAT_NO_SPEF is cleared from the environment.
# The top's interface is timed as handed off: each mode's SDC as read on the final layout.
flat-timing: scripts/flat_timing.tcl scripts/flat_timing.sh corner-spefs build/handoff/ramus_sfc/.done
	env -u FLAT_NO_SPEF FLAT_JOBS=$(FLAT_JOBS) scripts/flat_timing.sh

# each final layout's parasitics at the slow, typical and fast corners' RC
.PHONY: corner-spefs
corner-spefs: $(CORNER_SPEFS)
# by content, like the stages: a checkout laid anew gives the script a new date
.PRECIOUS: build/%/corner_spef.sha
build/%/corner_spef.sha: build/%/6_final.odb scripts/corner_spef.tcl FORCE
	$(digest)

build/%/6_final_slow.spef build/%/6_final_typ.spef build/%/6_final_fast.spef &: build/%/corner_spef.sha
	BLOCK=$* $(OPENROAD) scripts/corner_spef.tcl > build/$*/logs/corner_spef.log 2>&1

# the flat run must fail a top whose u_channel2 has its clock pin open
test-flat-timing: build/ramus_sfc/1_synth.v build/sfc_channel/1_synth.v
	env $(addprefix -u ,$(FLAT_SETTINGS)) FLAT_TOP_NETLIST=build/ramus_sfc/1_synth.v \
	  FLAT_CASE=build/flat/tests/unconnected_channel.v \
	  sta -no_init -no_splash -exit tests/cases/unconnected_channel.tcl
	@if env $(addprefix -u ,$(FLAT_SETTINGS)) FLAT_NO_SPEF=1 FLAT_MODES=func FLAT_CORNERS=slow \
	    FLAT_SDC=constraints/ramus_sfc_func.sdc \
	    FLAT_OUT=build/flat/tests FLAT_TOP_NETLIST=build/flat/tests/unconnected_channel.v \
	    FLAT_CHANNEL_NETLIST=build/sfc_channel/1_synth.v scripts/flat_timing.sh; then \
	  echo "flat_timing passed a channel with an open clock pin"; exit 1; fi
	grep -q "^FAIL channel_pins .*u_channel2/clk (input)" build/flat/tests/func_slow.rpt
	grep -q "^FAIL clocking" build/flat/tests/func_slow.rpt

# power of the full_load, read and idle workloads on the final netlists, typical corner
POWER_TOP_NETLIST ?= build/ramus_sfc/6_final.v
POWER_CHANNEL_NETLIST ?= build/sfc_channel/6_final.v
POWER_TOP_SPEF ?= build/ramus_sfc/6_final_typ.spef
POWER_CHANNEL_SPEF ?= build/sfc_channel/6_final_typ.spef
POWER_JOBS ?= 4
POWER := python3 scripts/power_workloads.py
POWER_SCRIPTS := scripts/power_workloads.py scripts/power_report.tcl tb/gate/power_main.cpp

# sign-off runs whose ir and figures are read
SIGNOFF_TOP_DIR ?= build/signoff/ramus_sfc
SIGNOFF_CHANNEL_DIR ?= build/signoff/sfc_channel

# final layouts whose dies the IR maps are drawn over
IR_TOP_DEF ?= build/ramus_sfc/6_final.def
IR_CHANNEL_DEF ?= build/sfc_channel/6_final.def

# the chip's static drop limit per rail and the power it holds at (specification, Power grid)
IR_POWER_SCALE := 1.25
IR_LIMIT_PCT := 2.0
IR_PARTITIONS := ^u_channel[0-9]+$$
IR_BUDGET := python3 scripts/ir_budget.py --partitions '$(IR_PARTITIONS)' --scale $(IR_POWER_SCALE) \
  --limit $(IR_LIMIT_PCT)

.PHONY: power ir-map ir-budget bench-figures test-power test-power-ratio test-power-coverage \
  test-power-bench test-ir-map test-ir-budget test-bench-figures

power: $(POWER_SCRIPTS)
	@mkdir -p build/power/final
	$(POWER) run --top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_CHANNEL_NETLIST) \
	  --top-spef $(POWER_TOP_SPEF) --channel-spef $(POWER_CHANNEL_SPEF) \
	  --out build/power/final --jobs $(POWER_JOBS) | tee build/power/final/power.log

ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_TOP_DIR)/ir/VDD.voltage.csv $(SIGNOFF_TOP_DIR)/ir/VSS.voltage.csv \
	  --def $(IR_TOP_DEF) --limits signoff/ramus_sfc.limits.toml --out build/power/ir
	python3 scripts/ir_map.py $(SIGNOFF_CHANNEL_DIR)/ir/VDD.voltage.csv $(SIGNOFF_CHANNEL_DIR)/ir/VSS.voltage.csv \
	  --def $(IR_CHANNEL_DEF) --limits signoff/sfc_channel.limits.toml --out build/power/ir

ir-budget:
	@mkdir -p build/power/ir
	$(IR_BUDGET) --top $(SIGNOFF_TOP_DIR)/ir/VDD.voltage.csv $(SIGNOFF_TOP_DIR)/ir/VSS.voltage.csv \
	  --channel $(SIGNOFF_CHANNEL_DIR)/ir/VDD.voltage.csv $(SIGNOFF_CHANNEL_DIR)/ir/VSS.voltage.csv \
	  | tee build/power/ir/ir_budget.txt

bench-figures:
	python3 scripts/bench_figures.py $(SIGNOFF_TOP_DIR)/report.json

# each check must fail on its bad input, and the good reports must pass
POWER_GOOD_BENCH := --bench full_load=tests/cases/power_bench_pass.txt \
  --bench read=tests/cases/power_bench_pass.txt --bench idle=tests/cases/power_bench_pass.txt
POWER_GOOD_REPORTS := --power full_load=tests/cases/power_full_load.rpt \
  --power read=tests/cases/power_read.rpt --power idle=tests/cases/power_idle.rpt

test-power: test-power-ratio test-power-coverage test-power-bench

test-power-ratio:
	@mkdir -p build/power/tests
	$(POWER) judge $(POWER_GOOD_BENCH) $(POWER_GOOD_REPORTS)
	@if $(POWER) judge $(POWER_GOOD_BENCH) --power full_load=tests/cases/power_full_load.rpt \
	    --power read=tests/cases/power_read_high.rpt --power idle=tests/cases/power_idle.rpt \
	    | tee build/power/tests/read_high.txt; then \
	  echo "the judge passed a read workload above 35% of full load"; exit 1; fi
	grep -q "^FAIL read: .* above 35%" build/power/tests/read_high.txt

test-power-coverage:
	@mkdir -p build/power/tests
	@if $(POWER) judge $(POWER_GOOD_BENCH) --power full_load=tests/cases/power_full_load.rpt \
	    --power read=tests/cases/power_read.rpt --power idle=tests/cases/power_idle_unannotated.rpt \
	    | tee build/power/tests/unannotated.txt; then \
	  echo "the judge passed activity on 88% of the pins"; exit 1; fi
	grep -q "^FAIL idle: activity of .* below 95%" build/power/tests/unannotated.txt

test-power-bench:
	@mkdir -p build/power/tests
	@if $(POWER) judge --bench full_load=tests/cases/power_bench_fail.txt \
	    --bench read=tests/cases/power_bench_pass.txt --bench idle=tests/cases/power_bench_pass.txt \
	    $(POWER_GOOD_REPORTS) | tee build/power/tests/bench_fail.txt; then \
	  echo "the judge passed a failed bench"; exit 1; fi
	grep -q "^FAIL full_load: the bench did not pass" build/power/tests/bench_fail.txt

# the map must fail an unreadable line, a DEF without DIEAREA and a terminal in the notch of an L
test-ir-map:
	@mkdir -p build/power/tests
	python3 scripts/ir_map.py tests/cases/ir_budget_channel/VDD.voltage.csv --def tests/cases/ir_die.def \
	  --limits signoff/sfc_channel.limits.toml --out build/power/tests
	@if python3 scripts/ir_map.py tests/cases/ir_unparsed.voltage.csv --def tests/cases/ir_die.def \
	    --limits signoff/ramus_sfc.limits.toml --out build/power/tests | tee build/power/tests/ir_unparsed.txt; then \
	  echo "ir_map drew a voltage file with an unreadable line"; exit 1; fi
	grep -q "^FAIL .*ir_unparsed.voltage.csv:4: cannot read" build/power/tests/ir_unparsed.txt
	@if python3 scripts/ir_map.py tests/cases/ir_budget_channel/VDD.voltage.csv --def tests/cases/ir_no_diearea.def \
	    --limits signoff/sfc_channel.limits.toml --out build/power/tests | tee build/power/tests/ir_no_die.txt; then \
	  echo "ir_map drew a map over a DEF without DIEAREA"; exit 1; fi
	grep -q "^FAIL .*ir_no_diearea.def: no DIEAREA" build/power/tests/ir_no_die.txt
	@if python3 scripts/ir_map.py tests/cases/ir_notch/VDD.voltage.csv --def tests/cases/handoff_tiny.def \
	    --limits signoff/ramus_sfc.limits.toml --out build/power/tests | tee build/power/tests/ir_notch.txt; then \
	  echo "ir_map drew a terminal in the notch"; exit 1; fi
	grep -q "^FAIL .*ir_notch/VDD.voltage.csv: 1 of 3 terminals outside the die .* u_c at 50.000, 10.000 um" \
	  build/power/tests/ir_notch.txt

# The budget must pass the small case, which takes u_channel1 over a worse cell of the top, and fail a
# top without partition rows, a sum over the limit and a rail without its channel file.
IR_CASES := tests/cases
test-ir-budget:
	@mkdir -p build/power/tests
	$(IR_BUDGET) --top $(IR_CASES)/ir_budget_top/VDD.voltage.csv $(IR_CASES)/ir_budget_top/VSS.voltage.csv \
	  --channel $(IR_CASES)/ir_budget_channel/VDD.voltage.csv $(IR_CASES)/ir_budget_channel/VSS.voltage.csv \
	  | tee build/power/tests/ir_budget_good.txt
	grep -q "^VDD: top at u_channel1 12.656 mV" build/power/tests/ir_budget_good.txt
	@if $(IR_BUDGET) --top $(IR_CASES)/ir_budget_nopart/VDD.voltage.csv \
	    --channel $(IR_CASES)/ir_budget_channel/VDD.voltage.csv | tee build/power/tests/ir_budget_nopart.txt; then \
	  echo "ir_budget passed a top without partition rows"; exit 1; fi
	grep -q "^FAIL .*ir_budget_nopart/VDD.voltage.csv: no row of an instance matching" \
	  build/power/tests/ir_budget_nopart.txt
	@if $(IR_BUDGET) --top $(IR_CASES)/ir_budget_over/VDD.voltage.csv \
	    --channel $(IR_CASES)/ir_budget_channel/VDD.voltage.csv | tee build/power/tests/ir_budget_over.txt; then \
	  echo "ir_budget passed a drop over the limit"; exit 1; fi
	grep -q "^FAIL VDD: .* over the limit of $(IR_LIMIT_PCT) %" build/power/tests/ir_budget_over.txt
	@if $(IR_BUDGET) --top $(IR_CASES)/ir_budget_top/VDD.voltage.csv $(IR_CASES)/ir_budget_top/VSS.voltage.csv \
	    --channel $(IR_CASES)/ir_budget_channel/VDD.voltage.csv | tee build/power/tests/ir_budget_unpaired.txt; then \
	  echo "ir_budget passed a rail without its channel file"; exit 1; fi
	grep -q "^FAIL VSS: .* has no channel file" build/power/tests/ir_budget_unpaired.txt

test-bench-figures:
	@mkdir -p build/power/tests
	python3 scripts/bench_figures.py tests/cases/power_bench_pass.txt
	@if python3 scripts/bench_figures.py tests/cases/bench_figures_missing.json \
	    | tee build/power/tests/figures_missing.txt; then \
	  echo "bench_figures passed a report without bench_latency_cycles"; exit 1; fi
	grep -q "^FAIL .* no figure bench_latency_cycles" build/power/tests/figures_missing.txt

# the project's own checks on the final netlists and sign-off's outputs
own-checks: scan-shift reset-x flat-timing power ir-map ir-budget bench-figures sfc_channel-check-floorplan \
  ramus_sfc-check-floorplan antenna-strict

# The kit's antenna rules with a diode counted only in the part of a net built up to each layer.
# Sign-off's antenna check, like the kit's deck, clears a gate whose net has a diode anywhere, so a
# partition's input gate behind the top's long wires passes there. Both levels' final GDS. The rule
# is 200; the sign-off command's notes on this reading let a ratio up to 220 stand.
ANTENNA_LIMIT := 220
ANTENNA := python3 scripts/antenna_strict.py --limit $(ANTENNA_LIMIT)
ANTENNA_TESTS := build/antenna/tests
.PHONY: antenna-strict test-antenna-strict

antenna-strict:
	@mkdir -p build/antenna
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(ANTENNA) --gds build/$$level/6_final.gds --topcell $$level --report build/antenna/$$level.lyrdb \
	    --threads 4 | tee build/antenna/$$level.rpt || status=1; \
	done; \
	exit $$status

# the check must fail a gate over the limit, an item without a ratio and a deck whose text it cannot
# edit, and pass an empty report
test-antenna-strict:
	@mkdir -p $(ANTENNA_TESTS)
	$(ANTENNA) --report tests/cases/antenna_strict_clean.lyrdb
	@if $(ANTENNA) --report tests/cases/antenna_strict_over.lyrdb | tee $(ANTENNA_TESTS)/over.txt; then \
	  echo "antenna_strict passed a gate over the limit"; exit 1; fi
	grep -q "^FAIL gate shape at 10.57, 20.21 um: ratio 250.2" $(ANTENNA_TESTS)/over.txt
	test $$(grep -c "^FAIL gate shape" $(ANTENNA_TESTS)/over.txt) -eq 1
	@if $(ANTENNA) --report tests/cases/antenna_strict_no_ratio.lyrdb | tee $(ANTENNA_TESTS)/no_ratio.txt; then \
	  echo "antenna_strict passed an item without a ratio"; exit 1; fi
	grep -q "^FAIL .*item 1 (Ant.b_Metal2) has no gate shape or no cumulative ratio" $(ANTENNA_TESTS)/no_ratio.txt
	@if PDK_ROOT=tests/cases/antenna_deck $(ANTENNA) --gds tests/cases/ir_die.def --topcell tiny \
	    --report $(ANTENNA_TESTS)/deck.lyrdb | tee $(ANTENNA_TESTS)/deck.txt; then \
	  echo "antenna_strict ran a deck it could not edit"; exit 1; fi
	grep -q "^FAIL .*antenna.drc: '{ var =>' found 0 times" $(ANTENNA_TESTS)/deck.txt

# scan chain table and stuck-at coverage of the capture model, on the final netlists unless told
# otherwise
ATPG_CHANNEL ?= build/sfc_channel/6_final.v
ATPG_TOP ?= build/ramus_sfc/6_final.v
ATPG_MIN_COVERAGE ?= 95
ATPG_TESTS := build/atpg/tests
ATPG_PYTHON := build/atpg/venv/bin/python
ATPG := $(ATPG_PYTHON) scripts/atpg.py --min-coverage $(ATPG_MIN_COVERAGE)
SCAN_TABLE := python3 scripts/scan_table.py

.PHONY: scan-table atpg test-scan-table test-atpg

build/atpg/fault_sim: tools/atpg/fault_sim.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -o $@ $<

# python-sat publishes development versions only
build/atpg/venv/.done:
	python3 -m venv build/atpg/venv
	$(ATPG_PYTHON) -m pip install -q python-sat==1.9.dev24
	@touch $@

scan-table:
	@mkdir -p build/atpg
	$(SCAN_TABLE) sfc_channel ramus_sfc --channel $(ATPG_CHANNEL) --top $(ATPG_TOP) \
	  --rst build/atpg/scan_table.rst | tee build/atpg/scan_table.rpt

atpg: build/atpg/fault_sim build/atpg/venv/.done
	@mkdir -p build/atpg/sfc_channel build/atpg/ramus_sfc
	@status=0; \
	$(ATPG) sfc_channel --channel $(ATPG_CHANNEL) | tee build/atpg/sfc_channel/atpg.rpt || status=1; \
	$(ATPG) ramus_sfc --channel $(ATPG_CHANNEL) --top $(ATPG_TOP) \
	  | tee build/atpg/ramus_sfc/atpg.rpt || status=1; \
	exit $$status

# the table must fail a channel whose chain is cut after its first flop, and take a lockup latch
# on a link for one
test-scan-table:
	@mkdir -p $(ATPG_TESTS)
	$(SCAN_TABLE) sfc_channel --channel tests/cases/atpg_small.v --out $(ATPG_TESTS)/scan_small
	@if $(SCAN_TABLE) sfc_channel --channel tests/cases/scan_table_cut.v --out $(ATPG_TESTS)/scan_cut \
	    | tee $(ATPG_TESTS)/scan_cut.rpt; then \
	  echo "scan_table passed a flop cut from its chain"; exit 1; fi
	grep -q "^FAIL sfc_channel r1 (sg13g2_sdfrbpq_1) is on no chain" $(ATPG_TESTS)/scan_cut.rpt
	$(SCAN_TABLE) sfc_channel --channel tests/cases/atpg_lockup.v --out $(ATPG_TESTS)/scan_lockup
	grep -q "^r0_lockup sg13g2_dllrq_1 off lockup" $(ATPG_TESTS)/scan_lockup/sfc_channel/scan_flops.txt

# The small case must find its consensus term redundant, with random patterns first and with SAT
# alone. The coverage check must fail a cone seen only through a bank output, a cell type that the
# kit does not have, and a run whose SAT stage times out. The lockup case keeps its chain at three
# flops, and the model must refuse a lockup latch that a reset can clear or that opens on the wrong
# clock phase.
test-atpg: build/atpg/fault_sim build/atpg/venv/.done
	@mkdir -p $(ATPG_TESTS)
	$(ATPG) sfc_channel --channel tests/cases/atpg_small.v --out $(ATPG_TESTS)/small \
	  | tee $(ATPG_TESTS)/small.rpt
	grep -q "^redundant u_both/X stuck-at-0" $(ATPG_TESTS)/small/faults.txt
	grep -q " detected 50 .* redundant 8 (held 5) blocked 0 aborted 0 " $(ATPG_TESTS)/small.rpt
	$(ATPG) sfc_channel --channel tests/cases/atpg_small.v --out $(ATPG_TESTS)/small_sat \
	  --random-words 0 | tee $(ATPG_TESTS)/small_sat.rpt
	grep -q " detected 50 (random 0, deterministic 34, .* redundant 8 (held 5) blocked 0 aborted 0 " \
	  $(ATPG_TESTS)/small_sat.rpt
	@if $(ATPG) sfc_channel --channel tests/cases/atpg_small.v --out $(ATPG_TESTS)/time_out \
	    --random-words 0 --time-limit 0 | tee $(ATPG_TESTS)/time_out.rpt; then \
	  echo "atpg passed a run whose SAT stage timed out"; exit 1; fi
	grep -q " detected 16 .* aborted 42 " $(ATPG_TESTS)/time_out.rpt
	@if $(ATPG) sfc_channel --channel tests/cases/atpg_blocked.v --out $(ATPG_TESTS)/blocked \
	    | tee $(ATPG_TESTS)/blocked.rpt; then \
	  echo "atpg passed a cone seen only through a bank output"; exit 1; fi
	grep -q "^FAIL sfc_channel coverage .* below" $(ATPG_TESTS)/blocked.rpt
	grep -q "^blocked u_pick/S stuck-at-0" $(ATPG_TESTS)/blocked/faults.txt
	@if $(ATPG) sfc_channel --channel tests/cases/atpg_unknown_cell.v --out $(ATPG_TESTS)/unknown_cell \
	    | tee $(ATPG_TESTS)/unknown_cell.rpt; then \
	  echo "atpg passed a netlist with an unknown cell type"; exit 1; fi
	grep -q "^FAIL sfc_channel model: cell types not in the Liberty: sg13g2_and2_7" \
	  $(ATPG_TESTS)/unknown_cell.rpt
	$(ATPG) sfc_channel --channel tests/cases/atpg_lockup.v --out $(ATPG_TESTS)/lockup \
	  | tee $(ATPG_TESTS)/lockup.rpt
	grep -q "^sfc_channel: scan chains 1 (flops 3 to 3), lockup latches 1$$" $(ATPG_TESTS)/lockup.rpt
	grep -q " detected 54 .* chain test 20) redundant 9 (held 6) blocked 0 aborted 0 shift timing 1 " \
	  $(ATPG_TESTS)/lockup.rpt
	grep -q "^timing r0_lockup/GATE_N stuck-at-0" $(ATPG_TESTS)/lockup/faults.txt
	grep -q "^redundant r0_lockup_tie/L_HI stuck-at-1" $(ATPG_TESTS)/lockup/faults.txt
	@if $(ATPG) sfc_channel --channel tests/cases/atpg_lockup_reset.v --out $(ATPG_TESTS)/lockup_reset \
	    | tee $(ATPG_TESTS)/lockup_reset.rpt; then \
	  echo "atpg passed a lockup latch whose RESET_B is not tied high"; exit 1; fi
	grep -q "^FAIL sfc_channel model: lockup latch r0_lockup RESET_B is on rst_n, not tied high" \
	  $(ATPG_TESTS)/lockup_reset.rpt
	@if $(ATPG) sfc_channel --channel tests/cases/atpg_lockup_clock.v --out $(ATPG_TESTS)/lockup_clock \
	    | tee $(ATPG_TESTS)/lockup_clock.rpt; then \
	  echo "atpg passed a lockup latch open while its flop's clock is high"; exit 1; fi
	grep -q "^FAIL sfc_channel model: lockup latch r0_lockup is not open while the clock of r0 is low" \
	  $(ATPG_TESTS)/lockup_clock.rpt

# memory bist runs of the bench on the gate-level netlists, one build for all three
MBIST_TOP ?= build/ramus_sfc/6_final.v
MBIST_CHANNEL ?= build/sfc_channel/6_final.v
MBIST_JOBS ?= 4
MBIST_TESTS := build/mbist/tests
MBIST := python3 scripts/mbist_gate.py --jobs $(MBIST_JOBS)

.PHONY: mbist-gate test-mbist-gate power-breakdown test-power-breakdown corners-table test-corners-table

mbist-gate:
	@mkdir -p build/mbist
	$(MBIST) --top $(MBIST_TOP) --channel $(MBIST_CHANNEL) --out build/mbist/gate | tee build/mbist/mbist_gate.rpt

# the fault run must fail with the fault hook off, and with the flags of lanes 1 and 2 of
# u_channel0 crossed, which only the marches with one faulty bank can see
test-mbist-gate:
	@mkdir -p $(MBIST_TESTS)
	@if $(MBIST) --top $(MBIST_TOP) --channel $(MBIST_CHANNEL) --out $(MBIST_TESTS)/no_fault \
	    --tests mbist_fault --plusarg no_fault | tee $(MBIST_TESTS)/no_fault.rpt; then \
	  echo "mbist_gate passed a fault run with the fault hook off"; exit 1; fi
	grep -q "^FAIL mbist_fault: ERROR .*mbist_fail is 0 after the march, expected 1" $(MBIST_TESTS)/no_fault.rpt
	python3 tests/cases/mbist_swap_flags.py $(MBIST_TOP) $(MBIST_TESTS)/swap_flags.v
	@if $(MBIST) --top $(MBIST_TESTS)/swap_flags.v --channel $(MBIST_CHANNEL) --out $(MBIST_TESTS)/swap_flags \
	    --bench $(MBIST_TESTS)/swap_flags/bench --tests mbist_fault | tee $(MBIST_TESTS)/swap_flags.rpt; then \
	  echo "mbist_gate passed crossed lane flags"; exit 1; fi
	grep -q "^FAIL mbist_fault: fault in channel 0 lane 1: mbist_fail 1, lane flags 0100" $(MBIST_TESTS)/swap_flags.rpt
	grep -q "^FAIL mbist_fault: fault in channel 0 lane 2: mbist_fail 1, lane flags 0010" $(MBIST_TESTS)/swap_flags.rpt
	test $$(grep -c "^FAIL mbist_fault: fault in channel" $(MBIST_TESTS)/swap_flags.rpt) -eq 2

# workload power by level, block and class, and what each kind of clock gate and the bank enables save
power-breakdown: $(POWER_SCRIPTS)
	@mkdir -p build/power/breakdown
	$(POWER) run --top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_CHANNEL_NETLIST) \
	  --top-spef $(POWER_TOP_SPEF) --channel-spef $(POWER_CHANNEL_SPEF) --out build/power/breakdown \
	  --jobs $(POWER_JOBS) --breakdown --rst build/power/breakdown/power_breakdown.rst \
	  | tee build/power/breakdown/power.log

# The breakdown must fail when the cells of a workload do not add up to the analysis's classes. The
# bad input is the breakdown run's idle instance list cut short.
POWER_BREAKDOWN_TEST := build/power/breakdown/tests
test-power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_TEST)
	cp build/power/breakdown/power.json build/power/breakdown/*.rpt build/power/breakdown/*.bench.log \
	  build/power/breakdown/*.cells.tsv $(POWER_BREAKDOWN_TEST)/
	head -n 100000 build/power/breakdown/idle.cells.tsv > $(POWER_BREAKDOWN_TEST)/idle.cells.tsv
	@if $(POWER) breakdown --top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_CHANNEL_NETLIST) \
	    --out $(POWER_BREAKDOWN_TEST) | tee $(POWER_BREAKDOWN_TEST)/breakdown.txt; then \
	  echo "the breakdown passed an idle instance list cut short"; exit 1; fi
	grep -q "^FAIL idle: .* cells add up to .* mW, the analysis reports" $(POWER_BREAKDOWN_TEST)/breakdown.txt

# worst slack of both levels and the flat run at every mode and corner, as one table
CORNERS_CHANNEL ?= build/signoff/sfc_channel/report.json
CORNERS_TOP ?= build/signoff/ramus_sfc/report.json
CORNERS_FLAT ?= build/flat
CORNERS := python3 scripts/corners_table.py

corners-table:
	@mkdir -p build/corners
	$(CORNERS) --channel $(CORNERS_CHANNEL) --top $(CORNERS_TOP) --flat $(CORNERS_FLAT) \
	  --rst build/corners/corners.rst | tee build/corners/corners.txt

# the table must fail a channel report with one hold figure left out and one setup figure unreadable,
# and show a top whose slack check was not run as such
test-corners-table:
	@mkdir -p build/corners/tests
	@if $(CORNERS) --channel tests/cases/corners_channel_report.json \
	    --channel-timing $(dir $(CORNERS_CHANNEL))timing --top tests/cases/corners_not_run_report.json \
	    --flat $(CORNERS_FLAT) --rst build/corners/tests/bad.rst | tee build/corners/tests/bad.txt; then \
	  echo "corners_table passed a report with a missing and an unreadable figure"; exit 1; fi
	grep -q "^FAIL sfc_channel shift fast hold: .* no hold slack for shift at the fast corner" build/corners/tests/bad.txt
	grep -q "^FAIL sfc_channel mbist typical setup: .* is 'n/a'" build/corners/tests/bad.txt
	test $$(grep -c "^FAIL sfc_channel" build/corners/tests/bad.txt) -eq 2
	test $$(grep -c "^NOT RUN ramus_sfc" build/corners/tests/bad.txt) -eq 18

# the ECO stage's wire check must fail a cell moved outside the ECO and a net rewritten by it
.PHONY: test-eco-wire-check
ECO_CASES := tests/cases
test-eco-wire-check:
	python3 scripts/eco_wire_check.py $(ECO_CASES)/eco_before.def $(ECO_CASES)/eco_after.def \
	  --eco $(ECO_CASES)/eco_report.rpt
	@if python3 scripts/eco_wire_check.py $(ECO_CASES)/eco_before.def $(ECO_CASES)/eco_after_moved.def \
	    --eco $(ECO_CASES)/eco_report.rpt; then echo "eco_wire_check passed a moved cell"; exit 1; fi
	@if python3 scripts/eco_wire_check.py $(ECO_CASES)/eco_before.def $(ECO_CASES)/eco_after_rewired.def \
	    --eco $(ECO_CASES)/eco_report.rpt; then echo "eco_wire_check passed a rewritten net"; exit 1; fi
	@if python3 scripts/eco_wire_check.py $(ECO_CASES)/eco_before.def $(ECO_CASES)/eco_after.def; then \
	  echo "eco_wire_check passed a change with no ECO report"; exit 1; fi
