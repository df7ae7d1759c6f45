# Top flow

TOP := $(BUILD)/ssu_top
TOP_SDC := $(ROOT)/constraints/ssu_top_func.sdc
TOP_SHIFT_SDC := $(ROOT)/constraints/ssu_top_shift.sdc
TOP_RTL_ALL := $(wildcard rtl/common/*.sv rtl/top/*.sv)
TOP_RTL := rtl/common/ssu_pkg.sv $(filter-out rtl/common/ssu_pkg.sv,$(TOP_RTL_ALL))
TOP_NETLIST ?= $(TOP)/synth/ssu_top.v
TOP_SETTINGS := $(ROOT)/flow/top/settings.tcl

# Partition views
# The top reads the partition as an abstract with one Liberty view a corner.
PART_VIEWS ?= $(BUILD)/ssu_part
TOP_PART_LEF ?= $(PART_VIEWS)/ssu_part.lef
TOP_PART_LIB_SS ?= $(PART_VIEWS)/ssu_part_ss.lib
TOP_PART_LIB_FF ?= $(PART_VIEWS)/ssu_part_ff.lib
TOP_PART_LIB_TT ?= $(PART_VIEWS)/ssu_part_tt.lib
TOP_VIEWS := $(TOP_PART_LEF) $(TOP_PART_LIB_SS) $(TOP_PART_LIB_FF) $(TOP_PART_LIB_TT)

TOP_TCL := flow/common/open.tcl flow/common/report.tcl flow/top/views.tcl $(TOP_SETTINGS) tools/pnr_hooks.tcl \
  $(FLOW_SETTINGS) $(TOP_SDC) $(TECH_TCL) $(TECH_DIR)/tracks.tcl $(TECH_DIR)/layer_rc.tcl
TOP_ENV := DESIGN=ssu_top LEVEL=top RESULTS=$(TOP) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  FLOW_SETTINGS=$(TOP_SETTINGS) KIT_TCL=$(TECH_TCL) TECH_TCL=$(ROOT)/flow/top/views.tcl \
  PART_LEF=$(TOP_PART_LEF) PART_LIB_SS=$(TOP_PART_LIB_SS) PART_LIB_FF=$(TOP_PART_LIB_FF) \
  PART_LIB_TT=$(TOP_PART_LIB_TT)
TOP_PNR_RUN = $(TOP_ENV) $(PNR_RUN)

# The top's stages run on 4 threads
$(TOP)/floorplan.odb $(TOP)/place.odb $(TOP)/cts.odb $(TOP)/route.odb: THREADS := 4

.PHONY: top-synth top-floorplan top-place top-cts top-route top-bumps top-early
top-synth: $(TOP)/synth/ssu_top.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb $(TOP)/place.png $(TOP)/bumps.toml
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-bumps: $(TOP)/bumps.toml

# Synthesis with the partitions as abstracts
$(TOP)/stamps/synth.sum: $(TOP_RTL) tools/synth.tcl $(TOP_SETTINGS) $(FLOW_SETTINGS) $(TOP_SDC) $(TECH_TCL) \
  $(TOP_PART_LIB_SS) FORCE
	$(stamp)

$(TOP)/synth/ssu_top.v: $(TOP)/stamps/synth.sum
	@mkdir -p $(TOP)/synth
	cd $(TOP)/synth && $(TOP_ENV) SYNTH_TOP=ssu_top SYNTH_FILES="$(abspath $(TOP_RTL))" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=ssu_part SYNTH_NETLIST=$@ $(SYNTH_RUN) > synth.log 2>&1 || (rm -f $@; tail -20 synth.log; exit 1)
	cp $(TOP_SDC) $(TOP)/synth/ssu_top.sdc
	@grep -E "FLOW-040|cells$$" $(TOP)/synth/synth.log | head -3

# Floorplan, partitions, grid, pins and scan flops
$(TOP)/stamps/floorplan.sum: flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/common/scan_swap.tcl \
  $(TOP_TCL) $(TOP_VIEWS) FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.sum $(TOP_NETLIST)
	cd $(TOP) && STAGE=floorplan NETLIST=$(abspath $(TOP_NETLIST)) \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/floorplan.tcl > floorplan.log 2>&1 || (rm -f $@; tail -20 floorplan.log; exit 1)

# Placement with the top's scan chains
$(TOP)/stamps/place.sum: flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/place.odb: $(TOP)/stamps/place.sum $(TOP)/floorplan.odb
	cd $(TOP) && STAGE=place STAGE_IN=$(TOP)/floorplan.odb \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/place.tcl > place.log 2>&1 || (rm -f $@; tail -20 place.log; exit 1)

$(TOP)/place.png: $(TOP)/place.odb flow/top/picture.tcl
	cd $(TOP) && QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF=$(TOP)/place.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/top/picture.tcl > picture.log 2>&1 || (rm -f $@; tail -20 picture.log; exit 1)

# Clock trunk and register trees
$(TOP)/stamps/cts.sum: flow/top/cts.tcl flow/top/clock_trunk.tcl flow/top/clock_report.tcl $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/cts.odb: $(TOP)/stamps/cts.sum $(TOP)/place.odb
	cd $(TOP) && STAGE=cts STAGE_IN=$(TOP)/place.odb \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/cts.tcl > cts.log 2>&1 || (rm -f $@; tail -20 cts.log; exit 1)

# Routing on M1 to M7
$(TOP)/stamps/route.sum: flow/top/route.tcl flow/top/clock_report.tcl $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/route.odb: $(TOP)/stamps/route.sum $(TOP)/cts.odb
	cd $(TOP) && STAGE=route STAGE_IN=$(TOP)/cts.odb \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/route.tcl > route.log 2>&1 || (rm -f $@; tail -20 route.log; exit 1)

# Constraints and taps on the placed layout
top-early: $(TOP)/place.odb
	signoff run signoff/ssu_top.toml --early $(TOP)/place.def

# Bump feed points for the drop analysis
$(TOP)/bumps.toml: $(TOP)/floorplan.odb scripts/bumps.py
	python3 scripts/bumps.py $(TOP)/floorplan.def --out $@ \
	  --pitch $$(sed -n 's/^set top_bump_pitch //p' $(TOP_SETTINGS)) --pad $$(sed -n 's/^set top_bump_pad //p' $(TOP_SETTINGS))

clean::
	rm -rf $(TOP)/synth $(TOP)/stamps $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/*.log $(TOP)/*.json $(TOP)/*.png \
	  $(TOP)/*.rpt $(TOP)/bumps.toml
