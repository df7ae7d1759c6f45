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
TOP_PART_GDS ?= $(PART_VIEWS)/ssu_part.gds
TOP_VIEWS := $(TOP_PART_LEF) $(TOP_PART_LIB_SS) $(TOP_PART_LIB_FF) $(TOP_PART_LIB_TT)
TOP_POWER := signoff/ssu_top.power.toml

TOP_TCL := flow/common/open.tcl flow/common/report.tcl flow/top/views.tcl $(TOP_SETTINGS) tools/pnr_hooks.tcl \
  $(FLOW_SETTINGS) $(TOP_SDC) $(TECH_TCL) $(TECH_DIR)/tracks.tcl $(TECH_DIR)/layer_rc.tcl $(wildcard flow/rc/top.tcl)
TOP_ENV := DESIGN=ssu_top LEVEL=top RESULTS=$(TOP) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  FLOW_SETTINGS=$(TOP_SETTINGS) KIT_TCL=$(TECH_TCL) TECH_TCL=$(ROOT)/flow/top/views.tcl \
  PART_LEF=$(TOP_PART_LEF) PART_LIB_SS=$(TOP_PART_LIB_SS) PART_LIB_FF=$(TOP_PART_LIB_FF) \
  PART_LIB_TT=$(TOP_PART_LIB_TT)
TOP_PNR_RUN = $(TOP_ENV) $(PNR_RUN)

# The top's stages run on 6 threads
# private keeps the setting from the partition's stages, which a top target
# builds as its prerequisites: they ran on 6 threads once and gave another
# layout than their own 8.
$(TOP)/floorplan.odb $(TOP)/place.odb $(TOP)/cts.odb $(TOP)/route.odb $(TOP)/eco.odb $(TOP)/eco_shift.odb \
  $(TOP)/eco2.odb $(TOP)/final.odb: private THREADS := 6

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-bumps top-early top-check top-gate \
  top-ci top-record
top-synth: $(TOP)/synth/ssu_top.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco2.odb
top-final: $(TOP)/final.odb $(TOP)/ssu_top.gds $(TOP)/final.png $(TOP_POWER)
top-bumps: $(TOP_POWER)

# Synthesis with the partitions as abstracts
$(TOP)/stamps/synth.sum: $(TOP_RTL) tools/synth.tcl $(TOP_SETTINGS) $(FLOW_SETTINGS) $(TOP_SDC) $(TECH_TCL) \
  $(TOP_PART_LIB_SS) FORCE
	$(stamp)

$(TOP)/synth/ssu_top.v: $(TOP)/stamps/synth.sum
	@mkdir -p $(TOP)/synth
	cd $(TOP)/synth && $(TOP_ENV) SYNTH_TOP=ssu_top SYNTH_FILES="$(abspath $(TOP_RTL))" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=ssu_part SYNTH_NETLIST=$@.new $(SYNTH_RUN) > synth.log 2>&1 || (rm -f $@.new; tail -20 synth.log; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; echo "synthesis: netlist unchanged"; else mv $@.new $@; fi
	cp $(TOP_SDC) $(TOP)/synth/ssu_top.sdc
	@grep -E "cells$$" $(TOP)/synth/synth.log | head -3

# Floorplan, partitions, grid, pins and scan flops
$(TOP)/stamps/floorplan.sum: flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/common/scan_swap.tcl \
  $(TOP_TCL) $(TOP_VIEWS) FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.sum $(TOP_NETLIST)
	cd $(TOP) && STAGE=floorplan NETLIST=$(abspath $(TOP_NETLIST)) \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/floorplan.tcl > floorplan.log 2>&1 || (rm -f $@; tail -20 floorplan.log; exit 1)

# Placement with the top's scan chains
$(TOP)/stamps/place.sum: flow/top/place.tcl flow/top/gate_split.tcl flow/top/port_wires.tcl tools/pnr_top_hooks.tcl flow/top/scan_stitch.tcl $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/place.odb: $(TOP)/stamps/place.sum $(TOP)/floorplan.odb
	cd $(TOP) && STAGE=place STAGE_IN=$(TOP)/floorplan.odb \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/place.tcl > place.log 2>&1 || (rm -f $@; tail -20 place.log; exit 1)

$(TOP)/place.png: $(TOP)/place.odb flow/top/picture.tcl
	cd $(TOP) && QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF=$(TOP)/place.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/top/picture.tcl > picture.log 2>&1 || (rm -f $@; tail -20 picture.log; exit 1)

# Clock trunk and register trees
$(TOP)/stamps/cts.sum: flow/top/cts.tcl flow/top/port_wires.tcl tools/pnr_top_hooks.tcl flow/top/clock_trunk.tcl flow/top/clock_report.tcl flow/common/scan_order.tcl \
  $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/cts.odb: $(TOP)/stamps/cts.sum $(TOP)/place.odb
	cd $(TOP) && STAGE=cts STAGE_IN=$(TOP)/place.odb \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/cts.tcl > cts.log 2>&1 || (rm -f $@; tail -20 cts.log; exit 1)

# Routing on M1 to M7
$(TOP)/stamps/route.sum: flow/top/route.tcl flow/top/clock_report.tcl flow/top/clock_trim.tcl $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/route.odb: $(TOP)/stamps/route.sum $(TOP)/cts.odb
	cd $(TOP) && STAGE=route STAGE_IN=$(TOP)/cts.odb \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/route.tcl > route.log 2>&1 || (rm -f $@; tail -20 route.log; exit 1)

# Routed ECO: repair on the extraction, route again what changed
$(TOP)/stamps/eco.sum: flow/common/eco.tcl flow/common/eco_slew.tcl flow/top/eco_moves.tcl flow/top/eco_slew.tcl \
  flow/top/port_buffers.tcl $(wildcard flow/top/eco_last.tcl flow/top/vt_return.tcl flow/top/eco_swaps.tcl flow/top/port_detours.tcl flow/top/slew_limit.tcl) $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/eco.odb: $(TOP)/stamps/eco.sum $(TOP)/route.odb
	cd $(TOP) && STAGE=eco STAGE_IN=$(TOP)/route.odb ROUTED=$(TOP)/route \
	  $(TOP_PNR_RUN) $(ROOT)/flow/common/eco.tcl > eco.log 2>&1 || (rm -f $@; tail -20 eco.log; exit 1)

# Fill, netlist and parasitics
$(TOP)/stamps/final.sum: flow/top/final.tcl flow/top/clock_report.tcl $(TOP_TCL) FORCE
	$(stamp)

# Hold repair in shift mode, on the first round's extraction
# The tester drives both resets in step with the shift clocks, and with
# scan_mode set they reach the synchronizers' clears and the registered
# resets directly. The functional SDC drops their hold, so only a round timed
# in shift mode repairs it (top_real12: removal -230.8 ps and hold -149.4 ps
# at SS).
$(TOP)/stamps/eco_shift.sum: flow/common/eco.tcl flow/top/reset_delay.tcl flow/top/port_buffers.tcl $(TOP_SHIFT_SDC) \
  $(TOP_TCL) FORCE
	$(stamp)

$(TOP)/eco_shift.odb: $(TOP)/stamps/eco_shift.sum $(TOP)/eco.odb
	cd $(TOP) && STAGE=eco_shift STAGE_IN=$(TOP)/eco.odb ROUTED=$(TOP)/eco \
	  $(TOP_ENV) SDC=$(TOP_SHIFT_SDC) $(PNR_RUN) $(ROOT)/flow/common/eco.tcl > eco_shift.log 2>&1 \
	  || (rm -f $@; tail -20 eco_shift.log; exit 1)

# A second ECO round, on the shift round's extraction
# At the top the first round's repair moves thousands of nets, and what they
# leave (top_real12: 8.6 ps of setup and 18.6 ps of hold) needs a round of
# its own.
$(TOP)/eco2.odb: $(TOP)/stamps/eco.sum $(TOP)/eco_shift.odb
	cd $(TOP) && STAGE=eco2 STAGE_IN=$(TOP)/eco_shift.odb ROUTED=$(TOP)/eco_shift \
	  $(TOP_PNR_RUN) $(ROOT)/flow/common/eco.tcl > eco2.log 2>&1 || (rm -f $@; tail -20 eco2.log; exit 1)

$(TOP)/final.odb: $(TOP)/stamps/final.sum $(TOP)/eco2.odb
	cd $(TOP) && STAGE=final STAGE_IN=$(TOP)/eco2.odb \
	  $(TOP_PNR_RUN) $(ROOT)/flow/top/final.tcl > final.log 2>&1 || (rm -f $@; tail -20 final.log; exit 1)

$(TOP)/final.def $(TOP)/ssu_top.v $(TOP)/ssu_top.spef: $(TOP)/final.odb

# GDS with the partition's layout and the kit's cells
$(TOP)/ssu_top.gds: $(TOP)/final.odb flow/top/gds.py $(TOP_PART_GDS)
	python3 flow/top/gds.py --def $(TOP)/final.def --tech $(TECH_TCL) --top ssu_top \
	  --block ssu_part=$(TOP_PART_LEF),$(TOP_PART_GDS) --out $(TOP)/ssu_top.new.gds > $(TOP)/gds.log 2>&1 \
	  || (rm -f $(TOP)/ssu_top.new.gds; tail -20 $(TOP)/gds.log; exit 1)
	mv $(TOP)/ssu_top.new.gds $@

# Picture of the whole die
$(TOP)/final.png: $(TOP)/final.odb flow/top/picture.tcl
	cd $(TOP) && QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF=$(TOP)/final.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/top/picture.tcl > final_picture.log 2>&1 \
	  || (rm -f $@; tail -20 final_picture.log; exit 1)

# Constraints and taps on the placed layout
top-early: $(TOP)/place.odb
	signoff run signoff/ssu_top.toml --early $(TOP)/place.def --out $(BUILD)/signoff/ssu_top.early

# Partitions, channels, pins and SLVT share of the placed layout
top-check: $(TOP)/place.odb
	python3 scripts/checks/floorplan_figures.py --def $(TOP)/place.def --level top \
	  --settings $(FLOW_SETTINGS) $(TOP_SETTINGS) --tech $(TECH_TCL) --part-lef $(TOP_PART_LEF)

# Figures of the routed layout against the gate
top-gate: $(TOP)/eco2.odb
	python3 scripts/flow_gate.py ssu_top --results $(TOP) --stage eco2

# Equivalence of the last routed netlist with the RTL
# The partitions stay black boxes, compared at their pins.
.PHONY: top-equiv
TOP_EQUIV_NETLIST ?= $(TOP)/eco2.v
top-equiv: $(TOP)/eco2.odb
	$(TOP_ENV) THREADS=$(THREADS) $(EQUIV_RUN) --blackbox ssu_part $(TOP)/equiv ssu_top $(TOP_EQUIV_NETLIST) \
	  $(TOP)/synth/stages "core_clk fabric_clk" "core_rst_n=0 fabric_rst_n=0" -- $(TOP_RTL) rtl/part/ssu_part.sv

# Everything that CI holds the top to
top-ci: top-eco top-early top-check top-gate top-equiv

# Append the figures of the last stage to the run table
top-record:
	python3 flow/common/record_run.py --run $(RUN) --level ssu_top --results $(TOP)

# Bump feed points for the drop analysis
# The mesh is final from the floorplan on, so its DEF gives the points.
$(TOP_POWER): $(TOP)/floorplan.odb scripts/bumps.py
	python3 scripts/bumps.py $(TOP)/floorplan.def --out $@ \
	  --pitch $$(sed -n 's/^set top_bump_pitch //p' $(TOP_SETTINGS)) --pad $$(sed -n 's/^set top_bump_pad //p' $(TOP_SETTINGS))

clean::
	rm -rf $(TOP)/synth $(TOP)/stamps $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/*.log $(TOP)/*.json $(TOP)/*.png \
	  $(TOP)/*.rpt $(TOP)/*.spef $(TOP)/*.gds
