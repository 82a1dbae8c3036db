# README PICTURE OF RELEASE 1.4'S LAYOUT
# As the grade's picture, with every net that the change routed highlighted
# and the spare groups whose cells it used marked in red. The used spares are
# the spare cells of the change list.
METAL_PICTURE_USED := $(METAL_PNR_DIR)/picture_used.txt

.PHONY: metal-picture
metal-picture: $(METAL_PNR_DIR)/final.odb flow/picture.tcl
	awk -F '\t' 'NR > 1 && $$1 ~ /^spare_/ {print $$1}' $(METAL_PNR_DIR)/change.tsv | sort -u > $(METAL_PICTURE_USED)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(METAL_PNR_DIR)/final.def \
	  PICTURE_PNG=doc/layout_metal.png PICTURE_RESOLUTION=0.27 PICTURE_SPARES=spare_ \
	  PICTURE_NETS=$(METAL_PNR_DIR)/routed_nets.txt PICTURE_USED=$(METAL_PICTURE_USED) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(METAL_PNR_DIR)/readme_picture.log 2>&1 \
	  || { tail -20 $(METAL_PNR_DIR)/readme_picture.log; exit 1; }
