# ============================================================================
# images.mk : layout pictures from the stage databases
# ============================================================================

# The scripts run in OpenROAD's own Python and draw with matplotlib from
# Debian's python3-matplotlib.
IMAGE_DIR    ?= $(FLOW_DIR)/reports
IMAGE_DB_DIR ?= $(FLOW_DIR)
IMAGE_RUN     = openroad -python -no_init -threads 1 -exit

.PHONY: flow-image-place flow-image-clocks flow-image-congestion flow-image-ir

# ----------------------------------------------------------------------------
# Placement, clock trees and global route
# ----------------------------------------------------------------------------

# Each target removes its old picture first, so that a failed run leaves
# none behind to be mistaken for the current database.
flow-image-place: $(IMAGE_DB_DIR)/3_7_detail_place.odb
	rm -f $(IMAGE_DIR)/placement.png
	$(IMAGE_RUN) flow/scripts/image_place.py $< --settings flow/config.mk \
	  --out $(IMAGE_DIR)/placement.png

# Trees are traced in this order. scan_clk comes last, so that it stops
# where it joins a functional tree and only its own cells are drawn.
IMAGE_CLOCK_DB ?= $(IMAGE_DB_DIR)/4_2_cts_repair.odb
IMAGE_CLOCKS   ?= core_clk link_clk cfg_clk,scan_clk

flow-image-clocks: $(IMAGE_CLOCK_DB)
	rm -f $(IMAGE_DIR)/clock_*.png
	$(IMAGE_RUN) flow/scripts/image_clocks.py $< $(addprefix --domain ,$(IMAGE_CLOCKS)) \
	  --out-dir $(IMAGE_DIR)

flow-image-congestion: $(IMAGE_DB_DIR)/5_1_global_route.odb
	rm -f $(IMAGE_DIR)/congestion.png
	$(IMAGE_RUN) flow/scripts/image_congestion.py $< --out $(IMAGE_DIR)/congestion.png

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

# The voltages are written by the sign-off run. 0.7 V is the kit's nominal
# supply, which the sign-off run also uses.
IMAGE_IR_DIR ?= $(BUILD)/signoff/exedra_llr/ir
IMAGE_SUPPLY ?= 0.7

flow-image-ir: $(IMAGE_DB_DIR)/6_final.odb $(IMAGE_IR_DIR)/VDD.voltage.csv $(IMAGE_IR_DIR)/VSS.voltage.csv
	rm -f $(IMAGE_DIR)/ir_drop.png
	$(IMAGE_RUN) flow/scripts/image_ir.py $< --voltages $(filter %.csv,$^) \
	  --supply $(IMAGE_SUPPLY) --out $(IMAGE_DIR)/ir_drop.png
