# -----------------------------------------------------------------------------
# floorplan.mk: demand tables and congestion pictures of a build
# -----------------------------------------------------------------------------

.PHONY: demand congestion-picture

# DEMAND_BUILD names a build folder with 3_place and 5_1_grt, which is only
# read. The tables go to DEMAND_OUT, one folder for each stage.
DEMAND_BUILD   ?= $(ACQ)
DEMAND_OUT     ?= $(DEMAND_BUILD)/demand
DEMAND_PICTURE ?= $(DEMAND_OUT)/congestion.png
DEMAND_LAYER   ?= Metal3

demand: $(DEMAND_OUT)/3_place/demand.log $(DEMAND_OUT)/5_1_grt/demand.log

$(DEMAND_OUT)/%/demand.log: $(DEMAND_BUILD)/%.odb scripts/floorplan_demand.tcl $(SETTINGS)
	mkdir -p $(DEMAND_OUT)/$*
	DEMAND_SETTINGS=flow/settings.tcl DEMAND_DB=$(DEMAND_BUILD)/$*.odb DEMAND_OUT=$(DEMAND_OUT)/$* \
	    DEMAND_ROUTED=$(if $(filter 5_%,$*),1,0) \
	    $(PNR) scripts/floorplan_demand.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# The heat map needs OpenROAD's window, drawn off screen; the picture is cut
# to 32 colours to keep the file small
congestion-picture: $(DEMAND_OUT)/5_1_grt/demand.log
	PICTURE_SETTINGS=flow/settings.tcl PICTURE_DEF=$(DEMAND_BUILD)/5_1_grt.def \
	    PICTURE_GCELLS=$(DEMAND_OUT)/5_1_grt/gcells.tsv PICTURE_LAYER=$(DEMAND_LAYER) \
	    PICTURE_WIDTH=400 PICTURE_PNG=$(DEMAND_OUT)/picture.png \
	    $(VIEWER) -gui scripts/congestion_picture.tcl > $(DEMAND_OUT)/picture.log 2>&1
	magick $(DEMAND_OUT)/picture.png -colors 32 PNG8:$(DEMAND_PICTURE)
