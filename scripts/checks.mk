# These rules name no flow output as a prerequisite, so a check never starts a stage. Each
# runs on what the flow has left and fails when a file is missing.
CHECK_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# databases under check, by level
TILE_CHECK_DB ?= build/gpm_tile/place/placed.odb
ARRAY_CHECK_DB ?= build/gpm_array/place/placed.odb
TILE_CHECK_FLOORPLAN ?= build/gpm_tile/floorplan/floorplan.odb
ARRAY_CHECK_FLOORPLAN ?= build/gpm_array/floorplan/floorplan.odb
TILE_SCAN_DB ?= $(TILE_CHECK_DB)
ARRAY_SCAN_DB ?= $(ARRAY_CHECK_DB)
TILE_MACRO_DB ?= build/gpm_tile/final/final.odb

# Icarus 13 cannot read some of the RTL's SystemVerilog (named struct patterns, packed arrays
# indexed by loop variables), so the check simulates the RTL as yosys read_slang elaborates it.
XCHECK_FLAGS ?= --elaborated

check-xcheck-tile:
	scripts/xcheck.sh $(XCHECK_FLAGS) gpm_tile

check-xcheck-array:
	scripts/xcheck.sh $(XCHECK_FLAGS) gpm_array

check-targets-tile:
	DESIGN=gpm_tile DATABASE=$(TILE_CHECK_DB) FLOORPLAN=$(TILE_CHECK_FLOORPLAN) $(CHECK_OPENROAD) scripts/targets.tcl

check-targets-array:
	DESIGN=gpm_array DATABASE=$(ARRAY_CHECK_DB) FLOORPLAN=$(ARRAY_CHECK_FLOORPLAN) $(CHECK_OPENROAD) scripts/targets.tcl

check-slvt-tile:
	INPUT=$(TILE_CHECK_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-slvt-array:
	INPUT=$(ARRAY_CHECK_DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-channels:
	DATABASE=$(ARRAY_CHECK_FLOORPLAN) $(CHECK_OPENROAD) scripts/channels.tcl

check-scan-tile:
	DATABASE=$(TILE_SCAN_DB) scripts/scan_shift.sh gpm_tile

check-scan-array:
	DATABASE=$(ARRAY_SCAN_DB) TILE_DATABASE=$(TILE_MACRO_DB) scripts/scan_shift.sh gpm_array

checks-tile: check-xcheck-tile check-targets-tile check-slvt-tile check-scan-tile
checks-array: check-xcheck-array check-targets-array check-slvt-array check-channels check-scan-array

.PHONY: check-xcheck-tile check-xcheck-array check-targets-tile check-targets-array check-slvt-tile \
	check-slvt-array check-channels check-scan-tile check-scan-array checks-tile checks-array

# the tile bench's runs and its survivor latency, at most 40 cycles
check-tile-bench:
	scripts/tile_bench.sh

# the top's result latency from the last refine read, at most 32 cycles (Interface, section
# Result), on the top bench's runs
check-result-latency:
	scripts/result_latency.sh

.PHONY: check-tile-bench check-result-latency

# Checks across the hierarchy, on the final views of both levels. Each fails while one of its
# inputs is missing, so none of them passes before both levels are routed.
CHECK_STA := sta -no_init -no_splash -threads 4 -exit
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
FLAT_TIMING_MODES ?= func shift
TRUNK_DEF ?= build/gpm_array/final/gpm_array.def

check-flat-timing:
	@status=0; for mode in $(FLAT_TIMING_MODES); do for corner in SS FF; do \
		MODE=$$mode CORNER=$$corner $(CHECK_STA) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

check-ir-tiles:
	$(CHECK_OPENROAD) scripts/ir_tiles.tcl

check-clock-window:
	@status=0; for corner in SS FF; do \
		CORNER=$$corner $(CHECK_OPENROAD) scripts/clock_window.tcl || status=1; \
	done; exit $$status

# the trunk nets' routed wires against the spacing of their rule (trunk_ndr), which sign-off's
# routing check does not measure, as it holds every net to the LEF spacing only
check-trunk-spacing:
	DEF=$(TRUNK_DEF) $(CHECK_PYTHON) scripts/trunk_spacing.py

check-bist-gates:
	scripts/bist_gates.sh

checks-hierarchy: check-flat-timing check-ir-tiles check-clock-window check-trunk-spacing check-bist-gates

.PHONY: check-flat-timing check-ir-tiles check-clock-window check-trunk-spacing check-bist-gates \
	checks-hierarchy

# Each hand-off SDC is read with its level's final netlist, Liberty and SPEF in a plain timer and
# compared with the level's own constraints as sign-off reads them on the final layout. Slack at
# every corner, clock pair, port and endpoint must agree within 0.01 ps.
HANDOFF_SDC_LEVELS ?= gpm_tile gpm_array

check-handoff-sdc:
	@status=0; for level in $(HANDOFF_SDC_LEVELS); do scripts/handoff_sdc.sh $$level || status=1; done; exit $$status

.PHONY: check-handoff-sdc
