IMAGE_DIR ?= build/images
IMAGE_FLAGS := -no_init -no_splash -threads 2
IMAGE_WIDTH := 1600
ROUTE_COLOURS := M4 \#2f7fff M5 \#ff3b3b M6 \#3cc84a M7 \#ffd21f
DROP_LEVELS := slice top flat
DROP_SOLUTION_slice := $(POWER_DIR)/vrf_slice/open
DROP_SOLUTION_top := $(POWER_DIR)/vrf_top/open
DROP_SOLUTION_flat := $(FLAT_DIR)
DROP_WIDTH_slice := 560
DROP_BLOCK_LAYOUT := build/signoff/vrf_slice_1300/layout/final.def

.PHONY: route-images drop-maps

# The pictures are read from the signed-off layouts and are not their
# prerequisites, so that making a picture never rebuilds a layout.
define route_picture
	mkdir -p $(IMAGE_DIR)
	timeout 600 env QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(3)" \
	  DEF=$(1)/5_3_fill.def IMAGE=$(IMAGE_DIR)/$(2).png $(4) WIDTH=$(IMAGE_WIDTH) LAYER_COLOURS="$(ROUTE_COLOURS)" \
	  $(DRAW) -gui $(IMAGE_FLAGS) flow/picture_route.tcl > $(IMAGE_DIR)/$(2).log 2>&1 \
	  || { tail -5 $(IMAGE_DIR)/$(2).log; exit 1; }
	grep "^wrote" $(IMAGE_DIR)/$(2).log
endef

# layer key under a picture
LEGEND = -background white -gravity SouthWest -splice 0x22 -font DejaVu-Sans -pointsize 13 \
  -fill '\#2f7fff' -annotate +10+3 M4 -fill '\#ff3b3b' -annotate +50+3 M5 \
  -fill '\#3cc84a' -annotate +90+3 M6 -fill '\#d4a800' -annotate +130+3 M7 \
  -fill black -annotate +180+3 "$(1)" -colors 64

route-images:
	$(call route_picture,$(TOP_DIR),vrf_top_routed,$(TOP_SLICE_LEF),SPINE_IMAGE=$(IMAGE_DIR)/vrf_top_spine_routed.png SPINE_WIDTH=150 SPINE_MARGIN=8)
	$(call route_picture,$(SLICE_DIR),vrf_slice_routed,,)
	magick $(IMAGE_DIR)/vrf_top_routed.png -resize 800x \
	  $(call LEGEND,signal wiring only) doc/images/vrf_top_routed.png
	magick $(IMAGE_DIR)/vrf_top_spine_routed.png -resize 800x \
	  $(call LEGEND,M4 to M7 signal wiring around the keep-out) doc/images/vrf_top_spine_routed.png
	magick $(IMAGE_DIR)/vrf_slice_routed.png -resize 560x \
	  $(call LEGEND,cells and signal wiring) doc/images/vrf_slice_routed.png

drop-maps:
	for level in $(DROP_LEVELS); do \
	  case $$level in slice) solution=$(DROP_SOLUTION_slice); width=$(DROP_WIDTH_slice);; \
	    top) solution=$(DROP_SOLUTION_top); width=700;; flat) solution=$(DROP_SOLUTION_flat); width=700;; esac; \
	  for net in VDD VSS; do \
	    $(PYTHON_EXE) flow/power/drop_map.py --solution $$solution --net $$net --margin $(PEAK_MARGIN) --bin 1.08 \
	      --width $$width --block-layout $(DROP_BLOCK_LAYOUT) --out doc/images/drop_$${level}_$$net.png || exit 1; \
	  done; \
	done
