FLOORPLAN_IMAGE_DB ?= $(FLOW_OUT)/$(VIEW_STAGE).odb
FLOORPLAN_IMAGE ?= runs/floorplan.png
CLOCK_IMAGE_DB ?= $(FLOW_OUT)/4_1_tree.odb
CLOCK_IMAGE ?= runs/clock_tree.png
IMAGE_WIDTH ?= 900

.PHONY: images floorplan-image clock-tree-image

# The pictures read a database that is already there and never start a
# flow stage, so they can also be drawn from a kept copy of a run.
floorplan-image:
	IMAGE_DB=$(FLOORPLAN_IMAGE_DB) IMAGE_FILE=$(FLOORPLAN_IMAGE) IMAGE_WIDTH=$(IMAGE_WIDTH) \
		IMAGE_MARKED=$(IMAGE_MARKED) IMAGE_MARKED_LABEL="$(IMAGE_MARKED_LABEL)" \
		openroad -python -no_init -no_splash -exit flow/scripts/layout_image.py

clock-tree-image:
	IMAGE_DB=$(CLOCK_IMAGE_DB) IMAGE_FILE=$(CLOCK_IMAGE) IMAGE_WIDTH=$(IMAGE_WIDTH) \
		openroad -python -no_init -no_splash -exit flow/scripts/clock_tree_image.py

images: floorplan-image clock-tree-image
