HANDOFF_DIR ?= build/handoff

# The partition after the late change's ECO, and the tile on it.
HANDOFF_LANE_RESULTS ?= build/spmv_lane/results/asap7/spmv_lane/eco
HANDOFF_LANE_REPORTS ?= $(subst /results/,/reports/,$(HANDOFF_LANE_RESULTS))
HANDOFF_TILE_RESULTS ?= build/spmv_tile/results/asap7/spmv_tile/eco

# Parasitics per corner as the flow writes them. The tile is timed at SS and FF only.
HANDOFF_LANE_CORNERS = slow typ fast
HANDOFF_TILE_CORNERS = slow fast
HANDOFF_MODES = func shift

# The kit's SRAM views have no layout, so the flow streams them out as empty cells.
HANDOFF_GDS_EMPTY = fake.*

HANDOFF_SDC = $(foreach level,spmv_lane spmv_tile,$(foreach mode,$(HANDOFF_MODES),constraints/$(level)/$(mode).sdc))
HANDOFF_SDC_SOURCED = $(shell sed -n 's|^source \(constraints/[^ ]*\.sdc\)$$|\1|p' $(HANDOFF_SDC) 2>/dev/null | sort -u)

HANDOFF_INPUTS = \
	$(HANDOFF_TILE_RESULTS)/6_final.odb $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE_RESULTS)/6_final.v \
	$(foreach corner,$(HANDOFF_TILE_CORNERS),$(HANDOFF_TILE_RESULTS)/6_final_$(corner).spef) \
	$(HANDOFF_LANE_RESULTS)/6_final.odb $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF_LANE_RESULTS)/6_final.v \
	$(HANDOFF_LANE_RESULTS)/spmv_lane.lef \
	$(foreach corner,$(HANDOFF_LANE_CORNERS),$(HANDOFF_LANE_RESULTS)/spmv_lane_$(corner).lib \
		$(HANDOFF_LANE_RESULTS)/6_final_$(corner).spef $(HANDOFF_LANE_REPORTS)/abstract_latency_$(corner).txt) \
	$(HANDOFF_SDC) $(HANDOFF_SDC_SOURCED) \
	signoff/spmv_lane.toml flow/spmv_lane/pin_order.tcl flow/spmv_tile/pin_order.tcl

.PHONY: handoff handoff-inputs handoff-sdc-lane handoff-sdc-tile

handoff-inputs:
	@missing=; \
	for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi

# The project's SDC take port delays from the layout's clock arrival through the
# sign-off command's procedures. Each mode and corner is read on the final
# database in an OpenROAD session of its own and written with plain numbers,
# and a second session must time every pin the same with that SDC alone.
HANDOFF_SDC_WORK ?= build/handoff_sdc

# one step of scripts/handoff_sdc.tcl in a level's flow environment:
# $(call handoff_sdc_step,ORFS,RESULTS,LEVEL,STEP,MODE,CORNER)
handoff_sdc_step = $(1) run RUN_SCRIPT=scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=$(5)_$(6)_$(4) \
	LOG_DIR=$(abspath $(HANDOFF_SDC_WORK))/$(3) CORNERS=$(6) HANDOFF_SDC_STEP=$(4) \
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final_$(6).spef \
	HANDOFF_SDC_SOURCE=constraints/$(3)/$(5).sdc HANDOFF_SDC_OUT=$(HANDOFF_SDC_WORK)/$(3)/$(5)_$(6).sdc

handoff-sdc-lane:
	rm -rf $(HANDOFF_SDC_WORK)/spmv_lane
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_LANE_CORNERS); do \
		$(call handoff_sdc_step,$(LANE_ORFS),$(HANDOFF_LANE_RESULTS),spmv_lane,write,$${mode},$${corner}) && \
		$(call handoff_sdc_step,$(LANE_ORFS),$(HANDOFF_LANE_RESULTS),spmv_lane,time,$${mode},$${corner}) || exit 1; \
	done; done
	tclsh scripts/handoff_sdc_alone.tcl $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_LANE_CORNERS), \
		$(HANDOFF_SDC_WORK)/spmv_lane/$(mode)_$(corner).sdc))

# the tile with the views of the partition that is handed off
HANDOFF_TILE_ORFS = $(TILE_ORFS) TILE_LANE_VIEWS=$(HANDOFF_LANE_RESULTS)

handoff-sdc-tile:
	rm -rf $(HANDOFF_SDC_WORK)/spmv_tile
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_TILE_CORNERS); do \
		$(call handoff_sdc_step,$(HANDOFF_TILE_ORFS),$(HANDOFF_TILE_RESULTS),spmv_tile,write,$${mode},$${corner}) && \
		$(call handoff_sdc_step,$(HANDOFF_TILE_ORFS),$(HANDOFF_TILE_RESULTS),spmv_tile,time,$${mode},$${corner}) || exit 1; \
	done; done
	tclsh scripts/handoff_sdc_alone.tcl $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TILE_CORNERS), \
		$(HANDOFF_SDC_WORK)/spmv_tile/$(mode)_$(corner).sdc))

# The folder is written afresh and MANIFEST comes last, so a hand-off without
# MANIFEST is incomplete.
handoff: handoff-inputs handoff-sdc-lane handoff-sdc-tile
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/constraints/spmv_lane $(HANDOFF_DIR)/constraints/spmv_tile
	python3 scripts/handoff_gds.py $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_LANE_RESULTS)/6_final.gds \
		--allow-empty '$(HANDOFF_GDS_EMPTY)'
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_DIR)/spmv_tile.gds
	cp $(HANDOFF_LANE_RESULTS)/spmv_lane.lef $(HANDOFF_DIR)/spmv_lane.lef
	for corner in $(HANDOFF_LANE_CORNERS); do \
		cp $(HANDOFF_LANE_RESULTS)/spmv_lane_$$corner.lib $(HANDOFF_DIR)/spmv_lane_$$corner.lib || exit 1; \
		cp $(HANDOFF_LANE_RESULTS)/6_final_$$corner.spef $(HANDOFF_DIR)/spmv_lane_$$corner.spef || exit 1; \
	done
	for corner in $(HANDOFF_TILE_CORNERS); do \
		cp $(HANDOFF_TILE_RESULTS)/6_final_$$corner.spef $(HANDOFF_DIR)/spmv_tile_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF_DIR)/spmv_lane.v
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_DIR)/spmv_tile.v
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_LANE_CORNERS); do \
			cp $(HANDOFF_SDC_WORK)/spmv_lane/$${mode}_$$corner.sdc $(HANDOFF_DIR)/constraints/spmv_lane/ || exit 1; \
		done; \
		for corner in $(HANDOFF_TILE_CORNERS); do \
			cp $(HANDOFF_SDC_WORK)/spmv_tile/$${mode}_$$corner.sdc $(HANDOFF_DIR)/constraints/spmv_tile/ || exit 1; \
		done; \
	done
	tclsh scripts/handoff_sdc_alone.tcl $(HANDOFF_DIR)/constraints/*/*.sdc
	python3 scripts/handoff_budget.py $(HANDOFF_DIR)/spmv_lane_budget.txt --lef $(HANDOFF_LANE_RESULTS)/spmv_lane.lef \
		--reports $(HANDOFF_LANE_REPORTS) --corners $(HANDOFF_LANE_CORNERS)
	tclsh scripts/handoff_pins.tcl lane $(HANDOFF_DIR)/spmv_lane_pin_order.txt $(HANDOFF_LANE_RESULTS)/spmv_lane.lef
	tclsh scripts/handoff_pins.tcl tile $(HANDOFF_DIR)/spmv_tile_pin_order.txt
	cd $(HANDOFF_DIR) && for file in $$(find . -type f -printf '%P\n' | LC_ALL=C sort); do \
		sum=$$(sha256sum $$file) || exit 1; \
		echo "$${sum%% *} $$(stat -c %s $$file) $$file" >> MANIFEST.part || exit 1; \
	done && mv MANIFEST.part MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR), listed in MANIFEST"
