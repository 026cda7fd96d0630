# ----------------------------------------------------------------------
# pictures.mk : unit and clock tree pictures of a routed database
# ----------------------------------------------------------------------

PICTURE_ODB   ?= $(BUILD_DIR)/final.odb
PICTURE_DIR   ?= build/pictures
PICTURE_TITLE ?= $(PICTURE_ODB)
PICTURE_LOG   := $(PICTURE_DIR)/pictures.log
PICTURE_FILES := units clock_core clock_fabric

.PHONY: pictures

# The database is only read, so no flow stage runs ahead of the pictures.
pictures:
	@test -f $(PICTURE_ODB) || { echo "pictures: $(PICTURE_ODB) is missing"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	@rm -f $(PICTURE_LOG) $(foreach name,$(PICTURE_FILES),$(PICTURE_DIR)/$(name).png $(PICTURE_DIR)/$(name)_small.png)
	env THREADS=1 PICTURE_ODB=$(PICTURE_ODB) PICTURE_DUMP=$(PICTURE_DIR)/cells.dump \
	  $(OPENROAD) scripts/unit_boxes.tcl > $(PICTURE_LOG) 2>&1 || { tail -20 $(PICTURE_LOG); exit 1; }
	env PICTURE_DUMP=$(PICTURE_DIR)/cells.dump PICTURE_DIR=$(PICTURE_DIR) PICTURE_TITLE="$(PICTURE_TITLE)" \
	  $(KLAYOUT) -r scripts/unit_picture.py >> $(PICTURE_LOG) 2>&1 || { tail -20 $(PICTURE_LOG); exit 1; }
	@grep -E '^(units|clock|picture): ' $(PICTURE_LOG)
	@for name in $(PICTURE_FILES); do \
	  test -s $(PICTURE_DIR)/$$name.png && test -s $(PICTURE_DIR)/$${name}_small.png || { echo "pictures: $$name missing"; exit 1; }; \
	done
