# The top runs the same stages as the tile. Its floorplan also sources the grid script, and the
# grid it builds gives the bump feed points that sign-off reads.
# The floorplan takes the tile's outline and pins only (its abstract LEF). Its timing views count
# from placement on, so that new views start the top again at placement, and its layout counts
# at the final stage.
ifdef BLOCK_VIEWS
gpm_array_blocks := $(BLOCK_VIEWS)/gpm_tile.lef
gpm_array_timing := $(wildcard $(BLOCK_VIEWS)/gpm_tile_*.lib)
else
gpm_array_timing := $(foreach corner,SS TT FF,build/gpm_tile/final/gpm_tile_$(corner).lib)
build/gpm_array/final/inputs.sha256: build/gpm_tile/final/final.gds
endif
$(eval $(call level_rules,gpm_array,array))
$(foreach stage,place cts route eco final,build/gpm_array/$(stage)/inputs.sha256): $(gpm_array_timing)

build/gpm_array/floorplan/inputs.sha256: flow/gpm_array/pdn.tcl
build/gpm_array/cts/inputs.sha256: flow/gpm_array/balance.tcl
build/gpm_array/route/inputs.sha256 build/gpm_array/eco/inputs.sha256: flow/gpm_array/fastroute.tcl

# The feed points file is committed, so that sign-off reads it without a layout run. It is
# rewritten only when its content changes.
build/gpm_array/bumps/inputs.sha256: build/gpm_array/floorplan/floorplan.odb flow/gpm_array/bumps.tcl \
		flow/gpm_array/setup.tcl flow/lib/platform.tcl FORCE
	$(hash_inputs)
build/gpm_array/bumps/gpm_array_bumps.toml: build/gpm_array/bumps/inputs.sha256
	$(call timed,openroad,gpm_array,OUT=$@ $(OPENROAD) flow/gpm_array/bumps.tcl)
signoff/gpm_array_bumps.toml: build/gpm_array/bumps/gpm_array_bumps.toml
	@cmp -s $< $@ || cp $< $@

array-bumps: signoff/gpm_array_bumps.toml
array: array-bumps
.PHONY: array-bumps
