TILE_THREADS := 8

FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# The partition's abstract. Until the partition flow has written it, a stand-in
# can be named with TILE_LANE_VIEWS=build/spmv_tile/stub.
TILE_LANE_VIEWS ?= build/spmv_lane/results/asap7/spmv_lane/base
TILE_LANE_REPORTS ?= build/spmv_lane/reports/asap7/spmv_lane/base

# The flow's stages write the variant TILE_ORFS_VARIANT, base unless named.
TILE_WORK = build/spmv_tile
TILE_ORFS_VARIANT ?= base
TILE_RESULTS = $(TILE_WORK)/results/asap7/spmv_tile/$(TILE_ORFS_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/spmv_tile/$(TILE_ORFS_VARIANT)
TILE_ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/spmv_tile/config.mk WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)' \
	TILE_LANE_VIEWS=$(TILE_LANE_VIEWS)
TILE_ORFS = $(TILE_ORFS_COMMON) FLOW_VARIANT=$(TILE_ORFS_VARIANT)

.PHONY: tile-views tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-bumps tile-early tile-early-ci

tile-views:
	@for view in spmv_lane.lef spmv_lane_slow.lib spmv_lane_fast.lib; do \
		test -f $(TILE_LANE_VIEWS)/$$view || { echo "missing partition view $(TILE_LANE_VIEWS)/$$view"; exit 1; }; \
	done

# Without the partition's views only the netlist is built, with the partition
# as a black box, since the synthesized database needs its abstract.
tile-synth:
	$(TILE_ORFS) clean_synth
	@if test -f $(TILE_LANE_VIEWS)/spmv_lane.lef -a -f $(TILE_LANE_VIEWS)/spmv_lane_slow.lib; then \
		$(TILE_ORFS) synth; \
	else \
		echo "no partition views in $(TILE_LANE_VIEWS): netlist only, spmv_lane as a black box"; \
		$(TILE_ORFS) do-yosys-canonicalize && $(TILE_ORFS) do-yosys; \
	fi

tile-floorplan: tile-views
	$(TILE_ORFS) do-floorplan

TILE_LEFS = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a fakeram_256x64, \
	$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef) $(TILE_LANE_VIEWS)/spmv_lane.lef

tile-place: tile-views
	$(TILE_ORFS) do-place
	$(TILE_ORFS) run RUN_SCRIPT=flow/spmv_tile/place_report.tcl RUN_LOG_NAME_STEM=tile_place_report
	python3 flow/lib/layout_image.py $(TILE_RESULTS)/3_place.def $(TILE_REPORTS)/tile_place.png $(TILE_LEFS)

tile-cts: tile-views
	$(TILE_ORFS) do-cts
	for corner in slow fast; do \
		$(TILE_ORFS) run RUN_SCRIPT=flow/lib/tile_clock_report.tcl RUN_LOG_NAME_STEM=tile_clock_4_cts_$$corner \
			CORNERS=$$corner TILE_LANE_REPORTS=$(TILE_LANE_REPORTS) || exit 1; \
	done

# Global route alone, to judge congestion in the spines and timing before
# detailed routing. Each later stage starts from the database the one before saved.
tile-grt: tile-views
	$(TILE_ORFS) do-5_1_grt
	$(TILE_ORFS) run RUN_SCRIPT=flow/spmv_tile/route_report.tcl RUN_LOG_NAME_STEM=tile_route_report

tile-route: tile-views
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The last violations are repaired on the routed database in a variant of its
# own, in one timing round (eco.tcl) on the extraction of the routed database,
# and six passes of a last round that passes a clean database through
# unchanged, the last four sizing cells only. Both rounds also mend the clock
# leaves and port registers that miss once routed. The cells of paths still
# failing then take their lower-threshold twin in place (eco_swap.tcl), and the
# variant goes through the flow's fill, final report and GDS steps.
# TILE_ECO_START names the routed database the stage starts from, the base
# run's by default, and TILE_ECO_VARIANT the variant it writes.
TILE_ECO_VARIANT ?= closure
TILE_ECO_START ?= $(TILE_WORK)/results/asap7/spmv_tile/base
TILE_ECO_HOLD_MARGIN ?= 6
TILE_ECO_SETUP_MARGIN ?= 4
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/spmv_tile/$(TILE_ECO_VARIANT)
TILE_ECO_REPORTS = $(TILE_WORK)/reports/asap7/spmv_tile/$(TILE_ECO_VARIANT)
TILE_ECO_LOGS = $(TILE_WORK)/logs/asap7/spmv_tile/$(TILE_ECO_VARIANT)
TILE_ECO_ORFS = $(TILE_ORFS_COMMON) FLOW_VARIANT=$(TILE_ECO_VARIANT) \
	TILE_ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) TILE_ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN)

# One ECO round, $(1) the script and $(2) its log's name. Where the router stops
# on a pin without an access point (DRT-1231), the pin is listed and the round
# runs again with its net's wires drawn again too, at most three times.
define tile_eco_round
	rm -f $(TILE_ECO_RESULTS)/$(2)_access.txt $(TILE_ECO_RESULTS)/$(3)
	for attempt in 1 2 3; do \
		$(TILE_ECO_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) \
			TILE_ECO_ACCESS_PINS=$(abspath $(TILE_ECO_RESULTS))/$(2)_access.txt && break; \
		pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TILE_ECO_LOGS)/$(2).log | sort -u); \
		if [ -z "$$pins" ] || [ $$attempt -eq 3 ]; then exit 1; fi; \
		echo "$$pins" >> $(TILE_ECO_RESULTS)/$(2)_access.txt; \
		echo "$(2): attempt $$attempt stopped on pins without access: $$pins"; \
	done
	test -f $(TILE_ECO_RESULTS)/$(3) || { echo "$(2): no $(3) written"; exit 1; }
endef

tile-eco: tile-views
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS) $(TILE_ECO_REPORTS)
	cp $(TILE_ECO_START)/5_route.odb $(TILE_ECO_RESULTS)/eco_start.odb
	cp $(TILE_ECO_START)/5_route.sdc $(TILE_ECO_RESULTS)/eco_start.sdc
	$(TILE_ECO_ORFS) run RUN_SCRIPT=flow/spmv_tile/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_start TILE_ECO_DB=eco_start
	$(call tile_eco_round,flow/spmv_tile/eco.tcl,5_4_eco,5_route.odb)
	for pass in 1 2 3 4 5 6; do \
		cp $(TILE_ECO_RESULTS)/5_route.odb $(TILE_ECO_RESULTS)/eco_timing.odb && \
		cp $(TILE_ECO_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/eco_timing.sdc && \
		cp $(TILE_ECO_RESULTS)/eco_after.spef $(TILE_ECO_RESULTS)/eco_timing.spef && \
		$(MAKE) --no-print-directory -f flow/tile.mk tile-eco-touch TILE_ECO_TOUCH_LOG=5_4_eco_touch_$$pass \
			TILE_ECO_TOUCH_SIZING=$$(case $$pass in 1|2) echo 0 ;; 3|4) expr $$pass - 2 ;; *) echo 3 ;; esac) || exit 1; \
	done
	cp $(TILE_ECO_RESULTS)/5_route.odb $(TILE_ECO_RESULTS)/eco_timing.odb
	cp $(TILE_ECO_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/eco_timing.sdc
	cp $(TILE_ECO_RESULTS)/eco_after.spef $(TILE_ECO_RESULTS)/eco_timing.spef
	$(TILE_ECO_ORFS) run RUN_SCRIPT=flow/spmv_tile/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap
	$(TILE_ECO_ORFS) do-finish
	$(TILE_ECO_ORFS) do-gds
	$(TILE_ECO_ORFS) run RUN_SCRIPT=flow/spmv_tile/hold_report.tcl RUN_LOG_NAME_STEM=tile_hold_report
	python3 flow/lib/layout_image.py $(TILE_ECO_RESULTS)/6_final.def $(TILE_ECO_REPORTS)/6_final.png $(TILE_LEFS)

# one pass of the last round, which passes a clean database through unchanged
tile-eco-touch:
	$(call tile_eco_round,flow/spmv_tile/eco_touch.tcl,$(TILE_ECO_TOUCH_LOG),5_route.odb)

tile-final: tile-views
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	$(TILE_ORFS) run RUN_SCRIPT=flow/spmv_tile/hold_report.tcl RUN_LOG_NAME_STEM=tile_hold_report
	for corner in slow fast; do \
		$(TILE_ORFS) run RUN_SCRIPT=flow/lib/tile_clock_report.tcl RUN_LOG_NAME_STEM=tile_clock_6_final_$$corner \
			CORNERS=$$corner TILE_CLOCK_STAGE=6_final TILE_LANE_REPORTS=$(TILE_LANE_REPORTS) || exit 1; \
	done
	python3 flow/lib/layout_image.py $(TILE_RESULTS)/6_final.def $(TILE_REPORTS)/6_final.png $(TILE_LEFS)

# supply sources for sign-off, from the same numbers as the mesh
tile-bumps: tile-views
	python3 scripts/bump_sources.py $(TILE_LANE_VIEWS)/spmv_lane.lef > flow/spmv_tile/power_sources.toml

# Early sign-off reads the same partition views as the flow. Where they do not
# exist, the partition is a black box of its RTL ports.
tile-early:
	signoff run signoff/spmv_tile.toml --early $(TILE_RESULTS)/3_place.odb \
		-D lane_views=$(TILE_LANE_VIEWS) --out $(TILE_WORK)/early -j $(TILE_THREADS)

# for CI, after tile-synth, which needs no partition views
TILE_EARLY_NETLIST ?= $(TILE_RESULTS)/1_2_yosys.v

tile-early-ci:
	test -f $(TILE_EARLY_NETLIST)
	signoff run signoff/spmv_tile.toml --early $(TILE_EARLY_NETLIST) \
		-D lane_views=$(TILE_LANE_VIEWS) --out $(TILE_WORK)/early_ci -j $(TILE_THREADS)
