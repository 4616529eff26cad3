# top level, with the four partitions as hard macros
TOP = build/dd_tracker
TOP_MACROS = fakeram_256x128 fakeram7_256x32
TOP_SDC = constraints/dd_tracker_func.sdc
TOP_FLOW = flow/dd_tracker
CHECKS = flow/common/checks.tcl
TOP_COMMON = $(TOP_FLOW)/setup.tcl $(CHECKS)

# the top's own RTL; the partition comes in as its views
TOP_RTL = $(addprefix rtl/,dd_pkg.sv axi_slave.sv bcast_seq.sv clk_div2.sv clock_gate.sv code_store.sv \
	meas_out.sv nbr_relay.sv offset_divider.sv peak_interp.sv peak_merge.sv reg_file.sv reset_ctrl.sv \
	sample_intake.sv sample_ring.sv sram_1rw_256x128.sv sram_1rw_256x32.sv track_predict.sv dd_tracker.sv)

# partition views, from the stage named here (the routed one once it exists)
PART_STAGE ?= 4_place
PART_VIEWS = $(CORR)/views
PART_CORNERS = SS TT FF
PART_LEF = $(PART_VIEWS)/corr_part.lef
PART_LIB = $(PART_VIEWS)/corr_part_SS.lib

# The partition's Liberty cell stands in for its RTL, so synthesis keeps corr_part as a macro.
TOP_ENV = DESIGN=dd_tracker RESULTS=$(TOP) SDC=$(TOP_SDC) \
	MACRO_LIBERTY="$(PART_LIB) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)" \
	MACRO_LEF="$(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)"

.PHONY: part-views top-synth top-floorplan top-pdn top-reserve top-scan top-place top-check-faults top-check-floorplan top-check-pins-fault top-clean

part-views: $(PART_LEF) $(PART_CORNERS:%=$(PART_VIEWS)/corr_part_%.lib)

# one session a corner, with only that corner's standard cells
# The routed partition is timed on its own extracted parasitics, so its views carry the built tree's insertion.
PART_SPEF = $(if $(filter 6_route,$(PART_STAGE)),$(CORR)/6_route.spef)
$(PART_VIEWS)/corr_part_%.lib: $(CORR)/$(PART_STAGE).odb $(CORR_FLOW)/views.tcl $(CORR_SDC)
	mkdir -p $(PART_VIEWS)
	$(CORR_ENV) STAGE=$(PART_STAGE) CORNER=$* SPEF=$(PART_SPEF) LIBERTY="$(subst _SS_,_$*_,$(LIBERTY))" \
		$(PNR) -log $(PART_VIEWS)/views_$*.log $(CORR_FLOW)/views.tcl > /dev/null

$(PART_LEF): $(PART_VIEWS)/corr_part_SS.lib

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-reserve: $(TOP)/3_reserve.odb
top-scan: $(TOP)/4_scan.odb
top-place: part-views $(TOP)/synth.v $(TOP)/5_place.odb $(TOP)/reports/5_place.png

$(TOP)/synth/dd_tracker.v: $(TOP_RTL) $(TOP_SDC) $(PART_LIB) tools/synth.tcl tools/tools.mk
	mkdir -p $(TOP)/synth
	$(TOP_ENV) LIBERTY="$(SYNTH_LIBERTY)" $(SYNTH) top=dd_tracker sdc=$(TOP_SDC) out=$(TOP)/synth behind_gates=no $(TOP_RTL) > $(TOP)/synth/synth.log 2>&1

# the netlist where the sign-off configuration reads it
# It is synthesis's netlist with the spare cells that the reserve step adds. A spare flop behind the AXI
# clock gate holds its state, so the sign-off's equivalence check needs its partner there.
$(TOP)/synth.v: $(TOP)/3_reserve.odb
	cp $(TOP)/3_reserve.v $@

$(TOP)/1_floorplan.odb: $(TOP)/synth/dd_tracker.v $(PART_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.txt $(TOP_COMMON)
	$(TOP_ENV) $(PNR) -log $(TOP)/1_floorplan.log $(TOP_FLOW)/floorplan.tcl > /dev/null

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) -log $(TOP)/2_pdn.log $(TOP_FLOW)/pdn.tcl > /dev/null

$(TOP)/3_reserve.odb: $(TOP)/2_pdn.odb $(TOP_FLOW)/reserve.tcl $(TOP_COMMON) flow/common/spares.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/3_reserve.log $(TOP_FLOW)/reserve.tcl > /dev/null

$(TOP)/4_scan.odb: $(TOP)/3_reserve.odb $(TOP_FLOW)/scan.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) -log $(TOP)/4_scan.log $(TOP_FLOW)/scan.tcl > /dev/null

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(TOP_FLOW)/place.tcl $(TOP_COMMON) flow/common/vt_stage.tcl tools/layout_hooks.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/5_place.log $(TOP_FLOW)/place.tcl > /dev/null

$(TOP)/reports/5_place.png: $(TOP)/5_place.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP)/reports
	$(TOP_ENV) STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP)/reports/picture.log 2>&1

top-clean:
	rm -rf $(TOP) $(PART_VIEWS)

# each flow check seen to fail on a fault put into the placed top
top-check-faults: $(TOP)/5_place.odb $(TOP_FLOW)/check_faults.tcl $(TOP_COMMON)
	$(TOP_ENV) $(PNR) -log $(TOP)/check_faults.log $(TOP_FLOW)/check_faults.tcl > /dev/null

# outline, partition row, channels and top chains of the placed top
top-check-floorplan: $(TOP)/5_place.odb scripts/check_floorplan_top.py $(TOP_FLOW)/pins.txt
	python3 scripts/check_floorplan_top.py $(TOP)/5_place.def --pins $(TOP_FLOW)/pins.txt \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef),--lef $(lef))

# clock tree: the H-tree to the partitions, then the top's own trees balanced to them
TOP_CLOCK = $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/clock_figures.tcl $(TOP_FLOW)/htree.tcl tools/layout_hooks.tcl \
	flow/common/vt_stage.tcl $(CHECKS)
.PHONY: top-cts
top-cts: $(TOP)/synth.v $(TOP)/6_cts.odb

$(TOP)/6_cts.odb: $(TOP)/5_place.odb $(TOP_FLOW)/cts.tcl $(TOP_CLOCK) $(PART_CORNERS:%=$(PART_VIEWS)/corr_part_%.lib)
	$(TOP_ENV) $(PNR) -log $(TOP)/6_cts.log $(TOP_FLOW)/cts.tcl > /dev/null

# routing, fill and the final DEF and netlist
.PHONY: top-route
top-route: $(TOP)/synth.v $(TOP)/6_route.odb $(TOP)/reports/6_route.png

$(TOP)/6_route.odb: $(TOP)/6_cts.odb $(TOP_FLOW)/route.tcl $(TOP_CLOCK)
	$(TOP_ENV) $(PNR) -log $(TOP)/6_route.log $(TOP_FLOW)/route.tcl > /dev/null

# clock figures against the specification's limits, on the routed top unless STAGE names another
CLOCK_STAGE ?= 6_route
.PHONY: top-clock-report
top-clock-report: $(TOP)/$(CLOCK_STAGE).odb scripts/clock_report.tcl $(TOP_CLOCK)
	$(TOP_ENV) STAGE=$(CLOCK_STAGE) $(PNR) -log $(TOP)/clock_report.log scripts/clock_report.tcl > /dev/null

# GDS: the routed top streamed with the cells' layout, then the partition's own GDS in its cells
# The memories have no layout of their own, so they stay empty cells in the stream.
TOP_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
.PHONY: top-gds
top-gds: $(TOP)/synth.v $(TOP)/final.gds $(TOP)/dd_tracker.lef

$(TOP)/final.gds: $(TOP)/6_route.odb $(CORR)/final.gds scripts/stream_gds.py scripts/merge_gds.py
	klayout -zz -r scripts/stream_gds.py -rd design=dd_tracker -rd def=$(TOP)/final.def -rd out=$(TOP)/streamed.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" -rd gds="$(TOP_GDS)" \
		-rd empty="fake.*|corr_part" > $(TOP)/final_gds.log 2>&1
	klayout -zz -r scripts/merge_gds.py -rd top=$(TOP)/streamed.gds -rd def=$(TOP)/final.def -rd blocks=$(CORR)/final.gds -rd out=$@ \
		>> $(TOP)/final_gds.log 2>&1

# abstract of the routed top, the view that the SoC places
$(TOP)/dd_tracker.lef: $(TOP)/6_route.odb $(TOP_FLOW)/abstract.tcl
	$(TOP_ENV) $(PNR) -log $(TOP)/abstract.log $(TOP_FLOW)/abstract.tcl > /dev/null

$(TOP)/reports/6_route.png: $(TOP)/6_route.odb $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP)/reports
	$(TOP_ENV) STAGE=6_route QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP)/reports/picture_route.log 2>&1

# the pin check seen to fail on a copy of the placed top with axi_arvalid moved by one M5 track
top-check-pins-fault: $(TOP)/5_place.odb scripts/check_floorplan_top.py $(TOP_FLOW)/pins.txt
	mkdir -p $(TOP)/faults
	sed '/^    - axi_arvalid + NET/,/;$$/s/+ FIXED ( \([0-9]*\) 42 )/+ FIXED ( 263100 42 )/' $(TOP)/5_place.def > $(TOP)/faults/pin_moved.def
	! cmp -s $(TOP)/5_place.def $(TOP)/faults/pin_moved.def
	! python3 scripts/check_floorplan_top.py $(TOP)/faults/pin_moved.def --pins $(TOP_FLOW)/pins.txt \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(PART_LEF) $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef),--lef $(lef)) \
		> $(TOP)/faults/pin_moved.txt
	grep "FAIL 1 pins not as released, such as \['axi_arvalid'\]" $(TOP)/faults/pin_moved.txt
	@echo "top-check-pins-fault: PASS, the check fails on a moved pin"
