SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

STAGES := synth floorplan scan place cts route eco final

export TMPDIR := /tmp
YOSYS := yosys
export THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF := signoff run

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
RTL_gpm_tile ?= $(call rtl_files,gpm_tile)
RTL_gpm_array ?= $(call rtl_files,gpm_array)

LIBRARY := $(wildcard flow/lib/*.tcl)
TOOLS := $(shell yosys -V) openroad $(shell openroad -version 2>/dev/null | head -1)

# A stage runs again when the hash of its inputs changes, never for a newer date alone.
# The hash file is rewritten only when its content differs. Of the level's settings, a stage
# counts only its own section and those of the stages before it.
SECTIONS := synthesis|floorplan|scan|placement|clock tree|routing|eco|final
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(TOOLS)"; sha256sum $(filter-out FORCE %/setup.tcl,$^); \
		awk -v last="# $(1)" '/^# ($(SECTIONS))$$/ { if (seen) exit } { print } $$0 == last { seen = 1 }' \
			$(filter %/setup.tcl,$^) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Hold after the tree is repaired at FF; a level listed here repairs it at these corners too, in
# sessions of their own (flow/cts_repair.tcl). The top's sign-off read hold misses at TT and SS
# on the tile inputs that the FF repair had passed.
cts_hold_phases_gpm_array := hold_TT hold_SS

# ECO_MODE=report lets the ECO stage time the routed database and pass it on unrepaired, for a
# level whose repairs would not finish in the time at hand; ECO_MODE_LEVEL (ECO_MODE_gpm_array)
# sets it for one level. The mode counts among the stage's inputs.
ECO_MODE ?= repair
# The top swaps thresholds in place (swap): repair mode adds buffers, after which the ECO's
# detailed route reroutes the whole block (DRT-1231 on untouched nets, seen on the tile), as long
# again as the top's first route.
ECO_MODE_gpm_array ?= swap
# A level listed here ends its ECO stage with a patch round of its own (flow/LEVEL/patch.tcl and
# patch_route.tcl): cells added where the swaps cannot reach, and only their nets routed again.
# One round, since a round's route is a whole detailed route of the top (about two hours).
eco_patch_gpm_array := flow/gpm_array/patch.tcl flow/gpm_array/patch_route.tcl
eco_mode = $(or $(ECO_MODE_$(1)),$(ECO_MODE))
build/%/eco/mode: FORCE
	@mkdir -p $(@D)
	@echo "$(call eco_mode,$*)" | cmp -s - $@ || echo "$(call eco_mode,$*)" > $@

# a stage's command, with its log and its run time in seconds
define timed
	@echo "$(1) $(notdir $(@D)) of $(2)"
	@start=$$(date +%s); $(3) > $(@D)/$(notdir $(@D)).log 2>&1 \
		|| { tail -n 30 $(@D)/$(notdir $(@D)).log; exit 1; }; \
		echo $$(( $$(date +%s) - start )) > $(@D)/seconds
endef

define level_rules
$(1)_common := $$(LIBRARY) flow/$(1)/setup.tcl

build/$(1)/synth/inputs.sha256: $$(RTL_$(1)) designs/$(1).json flow/synth.tcl $$($(1)_common) FORCE
	$$(call hash_inputs,synthesis)
build/$(1)/synth/synth.v: build/$(1)/synth/inputs.sha256
	$$(call timed,yosys,$(1),DESIGN=$(1) RTL="$$(RTL_$(1))" $$(YOSYS) -c flow/synth.tcl)

build/$(1)/floorplan/inputs.sha256: build/$(1)/synth/synth.v flow/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_common) $$($(1)_blocks) FORCE
	$$(call hash_inputs,floorplan)
build/$(1)/floorplan/floorplan.odb: build/$(1)/floorplan/inputs.sha256
	$$(call timed,openroad,$(1),DESIGN=$(1) $$(OPENROAD) flow/floorplan.tcl)

build/$(1)/scan/inputs.sha256: build/$(1)/floorplan/floorplan.odb flow/scan.tcl $$($(1)_common) FORCE
	$$(call hash_inputs,scan)
build/$(1)/scan/scan.odb: build/$(1)/scan/inputs.sha256
	$$(call timed,openroad,$(1),DESIGN=$(1) $$(OPENROAD) flow/scan.tcl)

build/$(1)/place/inputs.sha256: build/$(1)/scan/scan.odb flow/place.tcl flow/check.tcl sdc/$(1)_func.sdc sdc/$(1)_shift.sdc $$($(1)_common) FORCE
	$$(call hash_inputs,placement)
build/$(1)/place/placed.odb: build/$(1)/place/inputs.sha256
	$$(call timed,openroad,$(1),DESIGN=$(1) $$(OPENROAD) flow/place.tcl)
	@for mode in func shift; do \
		DESIGN=$(1) MODE=$$$$mode DATABASE=$$@ $$(OPENROAD) flow/check.tcl > $$(@D)/check_$$$$mode.log 2>&1 \
			|| { tail -n 30 $$(@D)/check_$$$$mode.log; exit 1; }; \
	done

build/$(1)/cts/inputs.sha256: build/$(1)/place/placed.odb flow/cts.tcl flow/cts_repair.tcl flow/$(1)/clock.tcl sdc/$(1)_func.sdc $$($(1)_common) FORCE
	$$(call hash_inputs,clock tree)
build/$(1)/cts/cts.odb: build/$(1)/cts/inputs.sha256
	$$(call timed,openroad,$(1),DESIGN=$(1) $$(OPENROAD) flow/cts.tcl)
	@input=$$(@D)/tree.odb; for phase in setup hold $$(cts_hold_phases_$(1)) final; do \
		DESIGN=$(1) PHASE=$$$$phase CTS_INPUT=$$$$input $$(OPENROAD) flow/cts_repair.tcl > $$(@D)/repair_$$$$phase.log 2>&1 \
			|| { tail -n 30 $$(@D)/repair_$$$$phase.log; exit 1; }; \
		input=$$(@D)/repair_$$$$phase.odb; \
	done

build/$(1)/route/inputs.sha256: build/$(1)/cts/cts.odb flow/route.tcl sdc/$(1)_func.sdc $$($(1)_common) FORCE
	$$(call hash_inputs,routing)
build/$(1)/route/route.odb: build/$(1)/route/inputs.sha256
	$$(call timed,openroad,$(1),DESIGN=$(1) $$(OPENROAD) flow/route.tcl)

build/$(1)/eco/inputs.sha256: build/$(1)/route/route.odb flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl build/$(1)/eco/mode sdc/$(1)_func.sdc $$($(1)_common) $$(eco_patch_$(1)) FORCE
	$$(call hash_inputs,eco)
# Two rounds: the second repairs what the first left, on parasitics extracted from the first's
# route, and passes the database on unrouted when nothing is left. A round that changed nothing
# ends the stage.
build/$(1)/eco/eco.odb: build/$(1)/eco/inputs.sha256
	@echo "openroad eco of $(1)"
	@start=$$$$(date +%s); input=build/$(1)/route/route.odb; for round in 1 2; do \
		DESIGN=$(1) ECO_INPUT=$$$$input $$(OPENROAD) flow/eco_extract.tcl > $$(@D)/extract_$$$$round.log 2>&1 \
			|| { tail -n 30 $$(@D)/extract_$$$$round.log; exit 1; }; \
		for phase in hold hold_slow setup; do \
			DESIGN=$(1) PHASE=$$$$phase ECO_INPUT=$$$$input ECO_ROUND=$$$$round ECO_MODE=$$(call eco_mode,$(1)) \
				$$(OPENROAD) flow/eco.tcl > $$(@D)/eco_$$$${phase}_$$$$round.log 2>&1 \
				|| { tail -n 30 $$(@D)/eco_$$$${phase}_$$$$round.log; exit 1; }; \
		done; \
		DESIGN=$(1) ECO_ROUND=$$$$round $$(OPENROAD) flow/eco_route.tcl > $$(@D)/eco_route_$$$$round.log 2>&1 \
			|| { tail -n 30 $$(@D)/eco_route_$$$$round.log; exit 1; }; \
		cp $$(@D)/eco.odb $$(@D)/eco_round$$$$round.odb; input=$$(@D)/eco_round$$$$round.odb; \
		cat $$(@D)/touched_hold.txt $$(@D)/touched_hold_slow.txt $$(@D)/touched_setup.txt | grep -q . || break; \
	done; \
	if [ -n "$$(eco_patch_$(1))" ]; then input=$$(@D)/eco.odb; for round in 1; do \
		DESIGN=$(1) ECO_INPUT=$$$$input $$(OPENROAD) flow/eco_extract.tcl > $$(@D)/patch_extract_$$$$round.log 2>&1 \
			|| { tail -n 30 $$(@D)/patch_extract_$$$$round.log; exit 1; }; \
		for phase in clock hold hold_slow electrical; do \
			DESIGN=$(1) PHASE=$$$$phase PATCH_ROUND=$$$$round PATCH_INPUT=$$$$input $$(OPENROAD) flow/$(1)/patch.tcl \
				> $$(@D)/patch_$$$${phase}_$$$$round.log 2>&1 || { tail -n 30 $$(@D)/patch_$$$${phase}_$$$$round.log; exit 1; }; \
		done; \
		cat $$(@D)/patch_touched_*.txt | grep -q . || break; \
		DESIGN=$(1) $$(OPENROAD) flow/$(1)/patch_route.tcl > $$(@D)/patch_route_$$$$round.log 2>&1 \
			|| { tail -n 30 $$(@D)/patch_route_$$$$round.log; exit 1; }; \
		cp $$(@D)/patch_route.odb $$(@D)/patch_round$$$$round.odb; input=$$(@D)/patch_round$$$$round.odb; \
	done; if [ $$$$input != $$(@D)/eco.odb ]; then cp $$$$input $$(@D)/eco.odb; fi; fi; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/seconds

build/$(1)/final/inputs.sha256: build/$(1)/eco/eco.odb flow/final.tcl flow/views.tcl flow/$(1)/eco.tcl sdc/$(1)_func.sdc $$($(1)_common) FORCE
	$$(call hash_inputs,final)
build/$(1)/final/final.odb: build/$(1)/final/inputs.sha256
	$$(call timed,openroad,$(1),DESIGN=$(1) $$(OPENROAD) flow/final.tcl)
	@for corner in SS TT FF; do \
		DESIGN=$(1) CORNER=$$$$corner $$(OPENROAD) flow/views.tcl > $$(@D)/views_$$$$corner.log 2>&1 \
			|| { tail -n 30 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done

$(2)-synth: build/$(1)/synth/synth.v
$(2)-floorplan: build/$(1)/floorplan/floorplan.odb
$(2)-scan: build/$(1)/scan/scan.odb
$(2)-place: build/$(1)/place/placed.odb
$(2)-cts: build/$(1)/cts/cts.odb
$(2)-route: build/$(1)/route/route.odb
$(2)-eco: build/$(1)/eco/eco.odb
$(2)-final: build/$(1)/final/final.odb
$(2): $(2)-final
clean-$(2):
	rm -rf $(foreach stage,$(STAGES),build/$(1)/$(stage))
.PHONY: $(2) clean-$(2) $(foreach stage,$(STAGES),$(2)-$(stage))
endef

$(eval $(call level_rules,gpm_tile,tile))

# The top's own rules, where they exist, take over from the generic ones. The top places the
# tile by its abstract and times it by its model.
# BLOCK_VIEWS points the top at interim views of the tile while the tile is not routed yet
ifdef BLOCK_VIEWS
gpm_array_blocks := $(BLOCK_VIEWS)/gpm_tile.lef $(wildcard $(BLOCK_VIEWS)/gpm_tile_*.lib)
else
gpm_array_blocks := build/gpm_tile/final/gpm_tile.lef
endif
# the tile's views come with its final database
build/gpm_tile/final/gpm_tile.lef build/gpm_tile/final/final.gds \
	$(foreach corner,SS TT FF,build/gpm_tile/final/gpm_tile_$(corner).lib): build/gpm_tile/final/final.odb ;
ifneq ($(wildcard flow/gpm_array/gpm_array.mk),)
include flow/gpm_array/gpm_array.mk
else
$(eval $(call level_rules,gpm_array,array))
endif

# Hand-off constraints, one file a mode beside the other views. Each is the level's own SDC as
# read on the final layout, written out in plain SDC that a timer takes without the sign-off
# command's SDC procedures. The top's files are written with the tile's timing views, as its stages read them.
handoff_modes := func shift
define handoff_sdc_rules
build/$(1)/final/handoff_sdc.sha256: build/$(1)/final/final.odb flow/handoff_sdc.tcl \
		$(foreach mode,$(handoff_modes),sdc/$(1)_$(mode).sdc) $$($(1)_common) $(2) FORCE
	$$(call hash_inputs,final)
$(foreach mode,$(handoff_modes),build/$(1)/final/$(1)_$(mode).sdc): build/$(1)/final/handoff_sdc.sha256
	@echo "openroad hand-off SDC $$(@F)"
	@mode=$$(patsubst $(1)_%.sdc,%,$$(@F)); DESIGN=$(1) MODE=$$$$mode $$(OPENROAD) flow/handoff_sdc.tcl \
		> $$(@D)/handoff_$$$$mode.log 2>&1 || { tail -n 20 $$(@D)/handoff_$$$$mode.log; exit 1; }
endef
$(eval $(call handoff_sdc_rules,gpm_tile,))
$(eval $(call handoff_sdc_rules,gpm_array,$(gpm_array_timing)))

handoff-sdc: $(foreach level,gpm_tile gpm_array,$(foreach mode,$(handoff_modes),build/$(level)/final/$(level)_$(mode).sdc))
.PHONY: handoff-sdc

include scripts/checks.mk

ci-flow: tile-place

early-tile: build/gpm_tile/place/placed.odb
	$(SIGNOFF) signoff/gpm_tile.toml --early $< --out build/signoff-early-tile

early-array: build/gpm_array/synth/synth.v
	$(SIGNOFF) signoff/gpm_array.toml --early $< --out build/signoff-early-array

ci-early: early-tile early-array

ci:
	scripts/ci.sh

# both levels to GDS from a clean checkout, the sign-off command on each and the own checks
signoff:
	scripts/signoff.sh

# run times of the stages built so far
times:
	@for file in $(wildcard build/*/*/seconds); do echo "$$file $$(cat $$file)"; done

FORCE:
.PHONY: FORCE ci signoff ci-flow early-tile early-array ci-early times

# views of the placed tile, for placing the top before the tile is routed:
# make tile-interim-views, then BLOCK_VIEWS=build/gpm_tile/interim make array-place
tile-interim-views: build/gpm_tile/place/placed.odb flow/interim_views.tcl
	for corner in SS FF; do DESIGN=gpm_tile CORNER=$$corner $(OPENROAD) flow/interim_views.tcl \
		> build/gpm_tile/interim_$$corner.log 2>&1 || { tail -n 20 build/gpm_tile/interim_$$corner.log; exit 1; }; done
.PHONY: tile-interim-views

# layout pictures for the run records, cells coloured by unit
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
pictures: runs/gpm_tile_place.png runs/gpm_array_place.png
runs/gpm_array_place.png runs/gpm_array_route.png: export STRAP_LAYERS = none
runs/%_place.png: build/%/place/placed.odb scripts/layout_boxes.tcl scripts/layout_image.py
	DATABASE=$< BOXES=build/$*/place/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl > build/$*/place/boxes.log 2>&1
	$(PICTURE_PYTHON) scripts/layout_image.py build/$*/place/boxes.txt $@ > runs/$*_place.legend
runs/%_route.png: build/%/route/route.odb scripts/layout_boxes.tcl scripts/layout_image.py
	DATABASE=$< BOXES=build/$*/route/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl > build/$*/route/boxes.log 2>&1
	$(PICTURE_PYTHON) scripts/layout_image.py build/$*/route/boxes.txt $@ > runs/$*_route.legend
runs/gpm_array_final.png: export STRAP_LAYERS = none
runs/%_final.png: build/%/final/final.odb scripts/layout_boxes.tcl scripts/layout_image.py
	DATABASE=$< BOXES=build/$*/final/boxes.txt $(OPENROAD) scripts/layout_boxes.tcl > build/$*/final/boxes.log 2>&1
	$(PICTURE_PYTHON) scripts/layout_image.py build/$*/final/boxes.txt $@ > runs/$*_final.legend
.PHONY: pictures
