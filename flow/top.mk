TOP_DIR := build/vrf_top
TOP_SDC ?= constraints/vrf_top.func.sdc
TOP_NETLIST ?= $(TOP_DIR)/synth/vrf_top.v

# the slice as a hard block
TOP_SLICE_LEF ?= $(SLICE_DIR)/views/vrf_slice.lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/views/vrf_slice_ss.lib

# cells that no layout step may add
TOP_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFLQ* DHL* DLL*

# floorplan: port register columns, channels, outer strips and spine in um
TOP_PORT_COLUMN := 13.0
TOP_CHANNEL := 8.0
TOP_STRIP := 14.0
TOP_SPINE := 50.0
TOP_KEEPOUT := 20.0
TOP_BUMP_PITCH := 50.0
TOP_HALO := 1.08
TOP_TAP_DISTANCE := 25
TOP_TAP_CELL := TAPCELL_ASAP7_75t_R

# power grid: width, spacing, pitch and offset of each strap pair, and the
# width and length of the M9 landing under each bump
TOP_PDN_M5 = $(SLICE_PDN_M5)
TOP_PDN_M6 = $(SLICE_PDN_M6)
TOP_PDN_M7 := 0.544 0.224 5.4 2.0
TOP_PDN_M8 := 1.6 1.0 5.2 1.0
TOP_LANDING := 1.6 30.0

# Pins on the south edge go on M3, because the M5 straps of the top's own
# grid run out to the die edge there.
TOP_PIN_LAYER_HORIZONTAL := M4
TOP_PIN_LAYER_VERTICAL := M3

# placement
TOP_PLACE_DENSITY := 0.6
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

# Drop estimate for sizing the grid, at the typical supply. The slice figure
# stands until the slice's own power run gives one.
TOP_SLICE_POWER_MW := 6.0
TOP_ACTIVITY := 0.2
TOP_SUPPLY_VOLTS := 0.70

TOP_ENV = DESIGN=vrf_top FLOW_DIR=flow/top OUT_DIR=$(TOP_DIR) \
  LIBS="$(SS_LIBS) $(TOP_SLICE_LIB)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" \
  RC_TCL=$(RC_TCL) MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl SDC=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
  DONT_USE="$(TOP_DONT_USE)"

TOP_SETUP := flow/top/setup.tcl

.PHONY: floorplan-top place-top picture-top ir-top check-floorplan-top

# floorplan, power grid and pins
$(TOP_DIR)/2_1_floorplan.stamp: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SETUP) flow/top/floorplan.tcl \
	  "$(TOP_DONT_USE)" $(TOP_PORT_COLUMN) $(TOP_CHANNEL) $(TOP_STRIP) $(TOP_SPINE) \
	  $(TOP_KEEPOUT) $(TOP_BUMP_PITCH) $(TOP_HALO) $(TOP_TAP_DISTANCE) $(TOP_TAP_CELL)

$(TOP_DIR)/2_2_pdn.stamp: $(TOP_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/top/pdn.tcl "$(TOP_PDN_M5)" "$(TOP_PDN_M6)" "$(TOP_PDN_M7)" "$(TOP_PDN_M8)" \
	  "$(TOP_LANDING)" $(TOP_BUMP_PITCH)

$(TOP_DIR)/2_3_pins.stamp: $(TOP_DIR)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/top/pins.tcl $(TOP_PIN_LAYER_HORIZONTAL) $(TOP_PIN_LAYER_VERTICAL)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/2_1_floorplan.stamp
	rm -f $@
	env $(TOP_ENV) PORT_COLUMN=$(TOP_PORT_COLUMN) CHANNEL=$(TOP_CHANNEL) STRIP=$(TOP_STRIP) SPINE=$(TOP_SPINE) \
	  KEEPOUT=$(TOP_KEEPOUT) BUMP_PITCH=$(TOP_BUMP_PITCH) HALO=$(TOP_HALO) \
	  TAP_DISTANCE=$(TOP_TAP_DISTANCE) TAP_CELL=$(TOP_TAP_CELL) \
	  $(PNR) $(PNR_FLAGS) flow/top/floorplan.tcl > $(TOP_DIR)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_1_floorplan.log; exit 1; }
	cat $(TOP_DIR)/floorplan.txt

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_2_pdn.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/2_1_floorplan.odb PDN_M5="$(TOP_PDN_M5)" PDN_M6="$(TOP_PDN_M6)" \
	  PDN_M7="$(TOP_PDN_M7)" PDN_M8="$(TOP_PDN_M8)" LANDING="$(TOP_LANDING)" BUMP_PITCH=$(TOP_BUMP_PITCH) \
	  $(PNR) $(PNR_FLAGS) flow/top/pdn.tcl > $(TOP_DIR)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_2_pdn.log; exit 1; }

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/2_3_pins.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/2_2_pdn.odb PIN_LAYER_HORIZONTAL=$(TOP_PIN_LAYER_HORIZONTAL) \
	  PIN_LAYER_VERTICAL=$(TOP_PIN_LAYER_VERTICAL) \
	  $(PNR) $(PNR_FLAGS) flow/top/pins.tcl > $(TOP_DIR)/2_3_pins.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/2_3_pins.log; exit 1; }

floorplan-top: $(TOP_DIR)/2_3_pins.odb

# placement
$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_3_pins.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SETUP) flow/top/place.tcl $(TOP_PLACE_DENSITY) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp
	rm -f $@
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/2_3_pins.odb PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(PNR) $(PNR_FLAGS) flow/top/place.tcl > $(TOP_DIR)/3_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/3_place.log; exit 1; }
	cat $(TOP_DIR)/3_place.summary

place-top: $(TOP_DIR)/3_place.odb

# drop estimate on the placed top
$(TOP_DIR)/ir.stamp: $(TOP_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_SETUP) flow/top/ir_estimate.tcl $(TOP_SLICE_POWER_MW) $(TOP_ACTIVITY) \
	  $(TOP_SUPPLY_VOLTS) "$(TOP_LANDING)"

$(TOP_DIR)/ir.log: $(TOP_DIR)/ir.stamp
	env $(TOP_ENV) IN_DB=$(TOP_DIR)/3_place.odb SLICE_POWER_MW=$(TOP_SLICE_POWER_MW) TOP_ACTIVITY=$(TOP_ACTIVITY) \
	  SUPPLY_VOLTS=$(TOP_SUPPLY_VOLTS) LANDING="$(TOP_LANDING)" \
	  $(PNR) $(PNR_FLAGS) flow/top/ir_estimate.tcl > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep -A9 "IR report" $@

ir-top: $(TOP_DIR)/ir.log

picture-top: $(TOP_DIR)/3_place.png

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb
	env QT_QPA_PLATFORM=offscreen TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" \
	  DEF=$(TOP_DIR)/3_place.def IMAGE=$@ \
	  $(DRAW) $(DRAW_FLAGS) flow/top/image.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# floorplan targets of the placed top
TOP_CHECK_ENV = TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_SLICE_LEF)" LEVEL=top \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) BUMP_PITCH=$(TOP_BUMP_PITCH) KEEPOUT=$(TOP_KEEPOUT)

check-floorplan-top: $(TOP_DIR)/3_place.odb
	env $(TOP_CHECK_ENV) DEF=$(TOP_DIR)/3_place.def $(DRAW) $(DRAW_FLAGS) flow/check_floorplan.tcl \
	  > $(TOP_DIR)/check_floorplan.log 2>&1 || { grep -E "^(PASS|FAIL)|passed" $(TOP_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)|passed" $(TOP_DIR)/check_floorplan.log
