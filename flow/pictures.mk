# Pictures for review: the floorplan, the placement density of the final database and the
# routed layout. Included after flow.mk and backend.mk, whose stages they draw.

PICTURE_DIR = $(FLOW_BUILD)/pictures

.PHONY: pictures floorplan-picture density-picture

pictures: floorplan-picture density-picture picture

floorplan-picture: floorplan
	@mkdir -p $(PICTURE_DIR)
	openroad -python -exit flow/floorplan_picture.py $(FLOW_BUILD)/floorplan.odb $(PICTURE_DIR)/floorplan.png

density-picture: final
	@mkdir -p $(PICTURE_DIR)
	openroad -python -exit flow/density_picture.py $(FINAL_DIR)/thistle_dir.odb $(PICTURE_DIR)/density.png
