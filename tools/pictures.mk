# ==============================================================================
# pictures.mk                 Congestion map, spare picture and spare list
# ==============================================================================

PICTURES_DIR  ?= $(BUILD)/pictures
SPARE_RUN     ?=

.PHONY: congestion-map spare-image spare-list

# ------------------------------------------------------------------------------
# Global route usage
# ------------------------------------------------------------------------------
# laypnr reads the saved global route of grt.odb and routes it once more
# without nets for the blocked tracks; the dump is drawn in Python.
congestion-map: $(BUILD)/grt.odb
	mkdir -p $(PICTURES_DIR) doc/images
	rm -f $(PICTURES_DIR)/congestion.txt
	ODB_FILE=$(BUILD)/grt.odb DUMP_FILE=$(PICTURES_DIR)/congestion.txt \
	    $(LAYPNR) -threads $(NUM_CORES) -exit -no_splash scripts/congestion_dump.tcl \
	    > $(PICTURES_DIR)/congestion_dump.log 2>&1 || { tail -20 $(PICTURES_DIR)/congestion_dump.log; exit 1; }
	python3 scripts/congestion_map.py --dump $(PICTURES_DIR)/congestion.txt \
	    --out doc/images/$(LAYOUT)_congestion.png

# ------------------------------------------------------------------------------
# Spare clusters and revision cells
# ------------------------------------------------------------------------------
# The picture shows one cluster close up, SPARE_CLUSTER, which must exist in
# the layout's grid.
SPARE_CLUSTER ?= spare_07_2

spare-image: $(BUILD)/final.def
	mkdir -p doc/images
	python3 scripts/spare_image.py --def $(BUILD)/final.def --platform $(PLATFORM_DIR) \
	    --cluster $(SPARE_CLUSTER) --out doc/images/$(LAYOUT)_spares.png

# The list names the run that made the layout, for example
#   make spare-list SPARE_RUN="run 013"
spare-list: $(BUILD)/final.def
	@test -n "$(SPARE_RUN)" || { echo "spare-list: give SPARE_RUN, for example SPARE_RUN=\"run 013\""; exit 1; }
	python3 scripts/spare_list.py --def $(BUILD)/final.def --platform $(PLATFORM_DIR) --run "$(SPARE_RUN)" \
	    --out doc/spare_clusters.rst
