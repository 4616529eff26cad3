# top level, with the four partitions as hard macros
TOP = build/dd_tracker
TOP_MACROS = fakeram_256x128 fakeram7_256x32
TOP_RTL = $(CORR_RTL)
TOP_SDC = constraints/dd_tracker_func.sdc
TOP_FLOW = flow/dd_tracker

# partition abstract
PART_LEF ?= $(CORR)/abstract/corr_part.lef
PART_LIB ?= $(CORR)/abstract/corr_part_slow.lib

# The partition's Liberty cell stands in for its RTL, so synthesis keeps corr_part as a macro.
TOP_ENV = DESIGN=dd_tracker RESULTS=$(TOP) SDC=$(TOP_SDC) \
	MACRO_LIBERTY="$(PART_LIB) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)" \
	MACRO_LEF="$(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)"

.PHONY: top-synth top-floorplan top-pdn top-reserve top-scan top-place top-clean

top-synth: $(TOP)/synth/dd_tracker.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-reserve: $(TOP)/3_reserve.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb $(TOP)/reports/5_place.png

$(TOP)/synth/dd_tracker.v: $(TOP_RTL) $(TOP_SDC) $(PART_LIB) tools/synth.tcl tools/tools.mk
	mkdir -p $(TOP)/synth
	$(TOP_ENV) $(SYNTH) top=dd_tracker sdc=$(TOP_SDC) out=$(TOP)/synth $(TOP_RTL) > $(TOP)/synth/synth.log 2>&1

$(TOP)/1_floorplan.odb: $(TOP)/synth/dd_tracker.v $(PART_LEF) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/1_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/2_pdn.log $(TOP_FLOW)/pdn.tcl

$(TOP)/3_reserve.odb: $(TOP)/2_pdn.odb $(TOP_FLOW)/reserve.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/3_reserve.log $(TOP_FLOW)/reserve.tcl

$(TOP)/4_scan.odb: $(TOP)/3_reserve.odb $(TOP_FLOW)/scan.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/4_scan.log $(TOP_FLOW)/scan.tcl

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(TOP_FLOW)/place.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/5_place.log $(TOP_FLOW)/place.tcl

$(TOP)/reports/5_place.png: $(TOP)/5_place.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP)/reports
	$(TOP_ENV) STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP)/reports/picture.log 2>&1

top-clean:
	rm -rf $(TOP)
