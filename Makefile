include tools/tools.mk

# process kit
# Synthesis maps to RVT and LVT. SLVT cells come only from the layout's Vt stage, which holds their share.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST = LVT RVT SLVT
SYNTH_VT_LIST = LVT RVT
VT_TAGS = $(patsubst %VT,%,$(VT_LIST))
liberty_of = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIBERTY = $(call liberty_of,$(VT_LIST))
SYNTH_LIBERTY = $(call liberty_of,$(SYNTH_VT_LIST))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# speed grade that the layout is built to
# One layout serves both grades, so it is built to the faster one's constraints and signed off at both.
GRADE ?= 1250
export GRADE
export PLATFORM_DIR LIBERTY TECH_LEF CELL_LEF

# correlation partition
CORR = build/corr_part
CORR_MACROS = fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64
CORR_RTL = rtl/dd_pkg.sv $(filter-out rtl/dd_pkg.sv,$(wildcard rtl/*.sv))
CORR_SDC = constraints/corr_part_func.sdc
CORR_FLOW = flow/corr_part
CORR_ENV = DESIGN=corr_part RESULTS=$(CORR) SDC=$(CORR_SDC) \
	MACRO_LIBERTY="$(CORR_MACROS:%=$(LIB_DIR)/%.lib)" MACRO_LEF="$(CORR_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)"

# what the stages from placement on source besides their own script
CORR_STAGES = $(CORR_FLOW)/setup.tcl flow/common/checks.tcl flow/common/vt_stage.tcl tools/layout_hooks.tcl

.PHONY: synth floorplan pdn scan place cts route gds check_floorplan equiv clean

synth: $(CORR)/synth.v
floorplan: $(CORR)/1_floorplan.odb
pdn: $(CORR)/2_pdn.odb
scan: $(CORR)/3_scan.odb
place: $(CORR)/4_place.odb $(CORR)/reports/4_place.png

# The partition's netlist is the one built for 941 ps, which holds it to that netlist's cell area: at 800 ps
# synthesis adds 3.5% of cell area, and the routed utilization has room for none of it. The 800 ps speed
# comes from the layout's Vt stage.
CORR_SYNTH_GRADE = 1062
$(CORR)/synth/corr_part.v: $(CORR_RTL) $(CORR_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(CORR)/synth
	$(CORR_ENV) LIBERTY="$(SYNTH_LIBERTY)" GRADE=$(CORR_SYNTH_GRADE) $(SYNTH) top=corr_part sdc=$(CORR_SDC) out=$(CORR)/synth $(CORR_RTL) > $(CORR)/synth/synth.log 2>&1

# the netlist where the sign-off configuration reads it
# It is synthesis's netlist with the spare cells that the floorplan step adds, so that the sign-off's
# equivalence check finds a partner for every spare flop.
$(CORR)/synth.v: $(CORR)/1_floorplan.odb
	cp $(CORR)/1_floorplan.v $@

$(CORR)/1_floorplan.odb: $(CORR)/synth/corr_part.v $(CORR_FLOW)/setup.tcl $(CORR_FLOW)/floorplan.tcl flow/common/checks.tcl flow/common/spares.tcl
	$(CORR_ENV) $(PNR) $(CORR_FLOW)/floorplan.tcl > $(CORR)/1_floorplan.log 2>&1

$(CORR)/2_pdn.odb: $(CORR)/1_floorplan.odb $(CORR_FLOW)/pdn.tcl
	$(CORR_ENV) $(PNR) $(CORR_FLOW)/pdn.tcl > $(CORR)/2_pdn.log 2>&1

$(CORR)/3_scan.odb: $(CORR)/2_pdn.odb $(CORR_FLOW)/scan.tcl
	$(CORR_ENV) $(PNR) $(CORR_FLOW)/scan.tcl > $(CORR)/3_scan.log 2>&1

$(CORR)/4_place.odb: $(CORR)/3_scan.odb $(CORR_FLOW)/place.tcl $(CORR_STAGES)
	$(CORR_ENV) $(PNR) $(CORR_FLOW)/place.tcl > $(CORR)/4_place.log 2>&1

$(CORR)/reports/4_place.png: $(CORR)/4_place.odb $(CORR_FLOW)/picture.tcl
	mkdir -p $(CORR)/reports
	$(CORR_ENV) STAGE=4_place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CORR_FLOW)/picture.tcl > $(CORR)/reports/picture.log 2>&1

cts: $(CORR)/5_cts.odb
route: $(CORR)/6_route.odb $(CORR)/reports/6_route.png
gds: $(CORR)/final.gds

$(CORR)/5_cts.odb: $(CORR)/4_place.odb $(CORR_FLOW)/cts.tcl $(CORR_STAGES)
	$(CORR_ENV) $(PNR) $(CORR_FLOW)/cts.tcl > $(CORR)/5_cts.log 2>&1

# the route stage also writes final.def and final.v
$(CORR)/6_route.odb: $(CORR)/5_cts.odb $(CORR_FLOW)/route.tcl $(CORR_STAGES)
	$(CORR_ENV) $(PNR) $(CORR_FLOW)/route.tcl > $(CORR)/6_route.log 2>&1

$(CORR)/reports/6_route.png: $(CORR)/6_route.odb $(CORR_FLOW)/picture.tcl
	$(CORR_ENV) STAGE=6_route QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CORR_FLOW)/picture.tcl > $(CORR)/reports/picture_route.log 2>&1

# The memories have no layout of their own, so they stay empty cells in the stream.
CORR_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(CORR)/final.gds: $(CORR)/6_route.odb scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd design=corr_part -rd def=$(CORR)/final.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEF) $(CORR_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" -rd gds="$(CORR_GDS)" \
		-rd empty="fake.*" > $(CORR)/final_gds.log 2>&1

clean:
	rm -rf $(CORR)

# placed netlist against the RTL, register by register, with scan off
# The scan outputs exist only in the netlist, so they are taken off both sides. The spare cells have no
# function until a change uses them, and the search finds no relation for their flops, so they are taken
# out of the netlist and each spare flop's chain link is joined across it, once their outputs are seen to
# be open.
comma = ,
empty =
space = $(empty) $(empty)
CORR_EQUIV_LIBS = $(LIBERTY) $(CORR_MACROS:%=$(LIB_DIR)/%.lib)
equiv: $(CORR)/equiv/report.json

$(CORR)/equiv/report.json: $(CORR)/4_place.odb tools/equiv_rtl.yaml scripts/drop_output.py scripts/drop_spares.py
	rm -rf $(CORR)/equiv
	mkdir -p $(CORR)/equiv/in
	$(REFERENCE) --top corr_part $(foreach lib,$(CORR_EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(CORR)/equiv/in/reference.v $(CORR_RTL) > $(CORR)/equiv/reference.log 2>&1
	python3 scripts/drop_output.py scan_out < $(CORR)/4_place.v | python3 scripts/drop_spares.py > $(CORR)/equiv/in/netlist.v
	sed -e 's|@TOP@|corr_part|' -e 's|@THREADS@|$(THREADS)|' -e "s|@HINTS@|$$(readlink -f $(CORR)/synth/hints)|" \
		-e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(foreach lib,$(CORR_EQUIV_LIBS),'$(lib)')))]|" \
		tools/equiv_rtl.yaml > $(CORR)/equiv/job.yaml
	cd $$(readlink -f $(CORR)/equiv) && $(EQUIV) job.yaml > run.log 2>&1

check_floorplan: $(CORR)/4_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(CORR)/4_place.def --settings $(CORR_FLOW)/setup.tcl \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(CORR_MACROS:%=$(PLATFORM_DIR)/lef/%.lef),--lef $(lef))

# checks that every landing is held to
.PHONY: ci
ci: tools-check
	sh scripts/ci.sh
include flow/dd_tracker/top.mk
include mk/physical.mk
include mk/spares.mk
include mk/checks.mk
include mk/handoff_sdc.mk
include mk/unit.mk
include mk/gating.mk

# a session on a level's stage for reading paths: make shell LEVEL_ENV=corr|top SCRIPT=file.tcl
.PHONY: shell
shell:
	$(if $(filter top,$(LEVEL_ENV)),$(TOP_ENV),$(CORR_ENV)) $(PNR) $(SCRIPT)
