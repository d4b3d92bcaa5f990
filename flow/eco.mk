ECO_WORK = build/eco
ECO_RTL_PATCH = eco/spmv_lane_uncorrectable.patch
ECO_BENCH_PATCH = eco/spmv_bench_uncorrectable.patch

.PHONY: eco-rtl

# The frozen RTL stays untouched so that make still rebuilds the signed-off
# partition. The ECO's RTL is a patched copy, and a hunk that needs fuzz fails.
eco-rtl:
	rm -rf $(ECO_WORK)/rtl
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_WORK) < $(ECO_RTL_PATCH)
	rm -rf $(ECO_WORK)/tb
	cp -r tb $(ECO_WORK)/tb
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_WORK) < $(ECO_BENCH_PATCH)

# The partition's ECO. The netlist change is made on the frozen synthesized
# netlist, and the same change on the signed-off routed database, which then
# goes through the flow's fill, final report, GDS and abstract steps in a
# variant of its own.
LANE_ECO_NETLIST = $(ECO_WORK)/spmv_lane/1_2_yosys.v
LANE_ECO_CHANGE = $(ECO_WORK)/spmv_lane/eco_change.tcl
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/spmv_lane/eco
LANE_ECO_REPORTS = $(LANE_WORK)/reports/asap7/spmv_lane/eco

.PHONY: lane-eco-netlist lane-eco

lane-eco-netlist:
	mkdir -p $(ECO_WORK)/spmv_lane
	python3 flow/spmv_lane/eco_netlist.py $(LANE_RESULTS)/1_2_yosys.v $(LANE_ECO_NETLIST) $(LANE_ECO_CHANGE)

# Repair sizes the new gates for 20 ps of setup, a little above the signed-off
# partition's worst slack, so that the change does not set the partition's worst path.
lane-eco: lane-eco-netlist
	mkdir -p $(LANE_ECO_RESULTS) $(LANE_WORK)/logs/asap7/spmv_lane/eco $(LANE_ECO_REPORTS)
	cp $(LANE_RESULTS)/5_route.odb $(LANE_ECO_RESULTS)/eco_start.odb
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/eco_start.sdc
	cp $(LANE_RESULTS)/6_final.spef $(LANE_ECO_RESULTS)/eco_start.spef
	$(LANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/spmv_lane/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		LANE_ECO_CHANGE=$(LANE_ECO_CHANGE) LANE_ECO_SETUP_MARGIN=20
	$(LANE_ORFS) FLOW_VARIANT=eco do-finish
	$(LANE_ORFS) FLOW_VARIANT=eco do-gds
	for corner in $(LANE_VIEW_CORNERS); do \
		$(call lane_run,flow/spmv_lane/abstract.tcl,6_final,FLOW_VARIANT=eco CORNERS=$$corner RUN_LOG_NAME_STEM=abstract_$$corner) || exit 1; \
	done
	python3 flow/lib/layout_image.py $(LANE_ECO_RESULTS)/6_final.def $(LANE_ECO_REPORTS)/6_final.png $(LANE_LEFS)

# The tile on the partition's ECO. The partition keeps its pins and outline,
# so the tile's routed database is the closure variant's, unchanged; it goes
# through the flow's fill, final report and GDS steps again with the ECO
# partition's views and layout.
TILE_LANE_ECO_VARIANT = eco
TILE_LANE_ECO_RESULTS = $(TILE_WORK)/results/asap7/spmv_tile/$(TILE_LANE_ECO_VARIANT)
TILE_LANE_ECO_REPORTS = $(TILE_WORK)/reports/asap7/spmv_tile/$(TILE_LANE_ECO_VARIANT)

.PHONY: tile-lane-eco

tile-lane-eco:
	rm -rf $(TILE_LANE_ECO_RESULTS) $(TILE_LANE_ECO_REPORTS) $(TILE_WORK)/logs/asap7/spmv_tile/$(TILE_LANE_ECO_VARIANT)
	mkdir -p $(TILE_LANE_ECO_RESULTS)
	cp $(TILE_ECO_RESULTS)/5_route.odb $(TILE_ECO_RESULTS)/5_route.sdc $(TILE_LANE_ECO_RESULTS)/
	mkdir -p $(TILE_LANE_ECO_REPORTS)
	cp $(TILE_WORK)/reports/asap7/spmv_tile/base/tile_spine.txt $(TILE_LANE_ECO_REPORTS)/
	$(MAKE) --no-print-directory -f flow/tile.mk tile-final TILE_LANE_VIEWS=$(LANE_ECO_RESULTS) \
		TILE_ORFS_VARIANT=$(TILE_LANE_ECO_VARIANT)
