OWN_LANE_RESULTS ?= build/spmv_lane/results/asap7/spmv_lane/base
OWN_TILE_RESULTS ?= build/spmv_tile/results/asap7/spmv_tile/closure
OWN_THREADS ?= 4

# stages of each level, in order; a tile stage that flow/tile.mk does not yet
# define is left out here, and the tile's sign-off then fails on its missing layout
SIGNOFF_LANE_STAGES = lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-abstract
SIGNOFF_TILE_FLOW = tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-eco
SIGNOFF_TILE_DEFINED := $(shell sed -n 's/^\(tile-[a-z-]*\):.*/\1/p' flow/tile.mk 2>/dev/null)
SIGNOFF_TILE_STAGES = $(foreach stage,$(SIGNOFF_TILE_FLOW),$(filter $(stage),$(SIGNOFF_TILE_DEFINED)))
# the late change: its RTL and bench, the partition's ECO and the tile on it
SIGNOFF_ECO_STAGES = eco-rtl lane-eco tile-lane-eco

OWN_CHECKS = own-vt-lane own-vt-tile own-scan-lane own-scan-tile own-fourstate own-flat-lane own-flat-tile \
	own-floorplan-tile own-flat-tile-eco own-views

.PHONY: signoff own-checks own-checks-broken $(OWN_CHECKS)

# SLVT share of each level's standard cells
own-vt-lane:
	python3 scripts/vt_share.py $(OWN_LANE_RESULTS)/6_final.v

own-vt-tile:
	python3 scripts/vt_share.py $(OWN_TILE_RESULTS)/6_final.v

# scan shift through every chain of the final netlists
own-scan-lane:
	bash scripts/scan_shift.sh lane

own-scan-tile:
	TILE_RESULTS=$(OWN_TILE_RESULTS) bash scripts/scan_shift.sh tile

own-fourstate:
	bash scripts/fourstate.sh

# The partition timed alone must agree with its own sign-off, which shows that
# the flat script reads netlist, parasitics and constraints correctly.
own-flat-lane:
	THREADS=$(OWN_THREADS) bash scripts/flat_timing.sh lane --reference build/signoff/spmv_lane/report.json

own-flat-tile:
	TILE_RESULTS=$(OWN_TILE_RESULTS) THREADS=$(OWN_THREADS) bash scripts/flat_timing.sh tile

# the same across the tile on the partition's ECO, with the ECO's netlist and parasitics
own-flat-tile-eco:
	LANE_RESULTS=build/spmv_lane/results/asap7/spmv_lane/eco TILE_RESULTS=build/spmv_tile/results/asap7/spmv_tile/eco \
		FLAT_OUT=build/own_checks/flat_eco THREADS=$(OWN_THREADS) bash scripts/flat_timing.sh tile

# the partition's timing views against its netlist and parasitics, in the tile
own-views:
	TILE_RESULTS=$(OWN_TILE_RESULTS) THREADS=$(OWN_THREADS) bash scripts/view_check.sh

# channels, partition sides, pin orders, routing layers and outline of the final tile
OWN_FLOORPLAN_OUT ?= build/own_checks/floorplan

own-floorplan-tile:
	rm -f $(OWN_FLOORPLAN_OUT)/tile_final.json
	mkdir -p $(OWN_FLOORPLAN_OUT)
	TILE_ODB=$(OWN_TILE_RESULTS)/6_final.odb FLOORPLAN_REPORT=$(OWN_FLOORPLAN_OUT)/tile_final.json \
		openroad -no_init -threads 1 -exit scripts/tile_floorplan_report.tcl
	python3 scripts/check_tile_floorplan.py --report $(OWN_FLOORPLAN_OUT)/tile_final.json

# every own check runs, and any failure fails the target
own-checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f flow/signoff.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Every level is built from the checkout, partition first, then each level's
# whole sign-off and the own checks run. A stage is kept when its stamp holds
# the content key of its level's inputs (scripts/stage_key.sh) and every stage
# before it was kept too; file dates play no part. A failed build stage stops
# the target at once.
SIGNOFF_STAMPS = build/stamps
SIGNOFF_BUILD_STAGES ?= $(SIGNOFF_LANE_STAGES) $(SIGNOFF_TILE_STAGES) $(SIGNOFF_ECO_STAGES)

.PHONY: signoff-build

signoff-build:
	@echo "tile stages: $(SIGNOFF_TILE_STAGES) (not yet in flow/tile.mk: $(filter-out $(SIGNOFF_TILE_DEFINED),$(SIGNOFF_TILE_FLOW)))"
	@mkdir -p $(SIGNOFF_STAMPS); \
	lane_key=$$(bash scripts/stage_key.sh lane) || exit 1; \
	tile_key=$$(bash scripts/stage_key.sh tile) || exit 1; \
	eco_key=$$(bash scripts/stage_key.sh eco) || exit 1; \
	rebuilt=; \
	for stage in $(SIGNOFF_BUILD_STAGES); do \
		case $$stage in eco-rtl|lane-eco|tile-lane-eco) key=$$eco_key ;; lane-*) key=$$lane_key ;; *) key=$$tile_key ;; esac; \
		if [ -z "$$rebuilt" ] && [ "$$(cat $(SIGNOFF_STAMPS)/$$stage 2>/dev/null)" = "$$key" ]; then \
			echo "== $$stage: inputs unchanged since its last build, kept"; \
			continue; \
		fi; \
		rebuilt=1; \
		rm -f $(SIGNOFF_STAMPS)/$$stage; \
		echo "== $$stage"; \
		$(MAKE) --no-print-directory $$stage || { echo "signoff: $$stage failed"; exit 1; }; \
		echo $$key > $(SIGNOFF_STAMPS)/$$stage; \
	done

# SIGNOFF_FLAGS: extra flags of each sign-off run, e.g. --release for a release
# (signoff refuses --record together with --release: record in a run of its own)
SIGNOFF_FLAGS ?=

signoff: signoff-build
	@failed=; \
	signoff run signoff/spmv_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed spmv_lane"; \
	signoff run signoff/spmv_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed spmv_tile"; \
	signoff run signoff/spmv_lane_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed spmv_lane_eco"; \
	signoff run signoff/spmv_tile_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed spmv_tile_eco"; \
	$(MAKE) --no-print-directory -f flow/signoff.mk own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed: both levels, the ECO at both levels and the own checks"

# each own check on an input made bad on purpose, where it must fail
own-checks-broken:
	! python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.v
	! bash scripts/scan_shift.sh lane --break chain
	! THREADS=$(OWN_THREADS) bash scripts/flat_timing.sh lane --break spef
	! TILE_RESULTS=$(OWN_TILE_RESULTS) THREADS=$(OWN_THREADS) bash scripts/view_check.sh --break view
	! tclsh scripts/handoff_sdc_alone.tcl tests/cases/handoff_sdc/sourced.sdc
	! bash scripts/fourstate.sh --break reset
	! python3 scripts/check_tile_floorplan.py --report tests/cases/check_tile_floorplan/channel_wide.json
	! python3 scripts/check_tile_floorplan.py --report tests/cases/check_tile_floorplan/south_pin_swapped.json
