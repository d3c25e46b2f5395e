include tools/flow.mk

# The layouts are built to the constraints of speed grade 1300 and signed
# off at both grades.
GRADE ?= 1300
export GRADE

SLICE_RTL := rtl/vrf_pkg.sv rtl/vrf_residue_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_regfile.sv \
  rtl/vrf_load_residue.sv rtl/vrf_shift_unit.sv rtl/vrf_wb_check.sv rtl/vrf_store_check.sv \
  rtl/vrf_amount_check.sv rtl/vrf_slice.sv

TOP_RTL := $(SLICE_RTL) rtl/vrf_sync2.sv rtl/vrf_reset_sync.sv rtl/vrf_reset_dist.sv rtl/vrf_decode.sv \
  rtl/vrf_xbar.sv rtl/vrf_store_path.sv rtl/vrf_collector.sv rtl/vrf_regbank.sv rtl/vrf_regport.sv \
  rtl/vrf_top.sv

.PHONY: all synth-top ci signoff doc-images bump-assignment FORCE
all: place-slice

FORCE:

.DELETE_ON_ERROR:

include flow/slice.mk

# top synthesis, with the slices as black boxes
TOP_SYNTH_DIR := build/vrf_top/synth
TOP_SDC := constraints/vrf_top.func.sdc
TOP_SYNTH_RTL := $(patsubst rtl/vrf_clock_gate.sv,flow/cells/vrf_clock_gate.sv,$(TOP_RTL))

build/vrf_top/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_SYNTH_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) "$(SS_LIBS)" "$(CELL_LEFS)" "$(SYNTH_DONT_USE)"

$(TOP_SYNTH_DIR)/vrf_top.v: build/vrf_top/synth.stamp
	rm -rf $(TOP_SYNTH_DIR) && mkdir -p $(TOP_SYNTH_DIR)
	env SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOXES="vrf_slice" SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  $(SYNTH) $(SYNTH_SCRIPT) vrf_top $(TOP_SYNTH_DIR) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	cat $(TOP_SYNTH_DIR)/summary.txt

synth-top: $(TOP_SYNTH_DIR)/vrf_top.v

-include flow/top.mk

# continuous integration, the README's test command
ci:
	tests/ci.sh

# every level from its sources to GDS, sign-off and the project's own checks
signoff:
	tests/signoff.sh
-include flow/verify.mk
-include flow/power.mk
-include flow/handoff.mk
-include flow/views.mk
-include flow/views_route.mk
-include flow/images.mk
-include flow/study.mk

# small layout pictures for the documents, made from the flow's pictures
doc-images: picture-slice picture-top route-images drop-maps
	magick $(SLICE_DIR)/3_place.png -resize 400x -colors 64 doc/images/vrf_slice_placed.png
	magick $(TOP_DIR)/3_place.png -resize 720x -colors 64 doc/images/vrf_top_placed.png

# bump assignment for the hand-off, written from the top's grid stage
bump-assignment: $(TOP_DIR)/2_2_pdn.odb flow/top/bump_assignment.py
	$(WRITE_BUMP_ASSIGNMENT)
