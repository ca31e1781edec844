# Picture of the release 1.2 change

# Corners of the area drawn, in um
METAL_PICTURE_WINDOW ?= 5 120 240 182

.PHONY: eco-picture

# Draw from both GDS files as they stand. They are not prerequisites, so
# that a picture never starts a layout run.
eco-picture:
	@for gds in $(TOP_BUILD)/final/merlin_oit.gds $(METAL_BUILD)/final/merlin_oit.gds; do \
	  test -f $$gds || { echo "eco-picture: $$gds missing"; exit 1; }; \
	done
	$(PYTHON) eco/picture.py --before $(TOP_BUILD)/final/merlin_oit.gds --after $(METAL_BUILD)/final/merlin_oit.gds \
	  --lyt $(LYT) --lef $(MACRO_LEF) --window $(METAL_PICTURE_WINDOW) --scratch $(METAL_BUILD)/picture \
	  --height 310 --out $(METAL_BUILD)/eco_change.png
