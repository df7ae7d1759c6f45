# Partition flow

PART ?= $(BUILD)/ssu_part
PART_SDC := $(ROOT)/constraints/ssu_part_func.sdc
PART_SHIFT_SDC := $(ROOT)/constraints/ssu_part_shift.sdc
# Take the source list of the design description, packages first
PART_DESIGN := designs/ssu_part.json
PART_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_DESIGN))
PART_NETLIST ?= $(PART)/synth/ssu_part.v
TECH_FILES := $(TECH_DIR)/asap7.tcl $(TECH_DIR)/tracks.tcl $(TECH_DIR)/layer_rc.tcl
COMMON_TCL := flow/common/open.tcl flow/common/report.tcl tools/pnr_hooks.tcl $(FLOW_SETTINGS) $(PART_SDC) $(TECH_FILES) \
  $(wildcard flow/rc/part.tcl)
PART_ENV := DESIGN=ssu_part LEVEL=part RESULTS=$(PART) SDC=$(PART_SDC) SHIFT_SDC=$(PART_SHIFT_SDC)

# The partition's stages keep the flow's thread count
# private keeps a check's four threads from them when a check target builds
# them as its prerequisites, which would give another layout.
PART_THREADS := $(THREADS)
$(PART)/floorplan.odb $(PART)/place.odb $(PART)/cts.odb $(PART)/route.odb $(PART)/eco.odb $(PART)/eco2.odb \
  $(PART)/final.odb: private THREADS := $(PART_THREADS)
$(PART)/ssu_part_%.lib: private THREADS := $(PART_THREADS)

.PHONY: part-synth part-floorplan part-place part-cts part-route part-eco part-final part-check part-record part-equiv \
  part-early part-gate part-ci
part-synth: $(PART)/synth/ssu_part.v
part-floorplan: $(PART)/floorplan.odb
part-place: $(PART)/place.odb $(PART)/place.png
part-cts: $(PART)/cts.odb
part-route: $(PART)/route.odb
part-eco: $(PART)/eco2.odb
part-final: $(PART)/ssu_part.gds $(PART)/ssu_part.lef $(foreach corner,ss ff tt,$(PART)/ssu_part_$(corner).lib)

# Synthesis
$(PART)/stamps/synth.sum: $(PART_RTL) $(PART_DESIGN) tools/synth.tcl $(FLOW_SETTINGS) $(PART_SDC) $(TECH_TCL) FORCE
	$(stamp)

$(PART)/synth/ssu_part.v: $(PART)/stamps/synth.sum
	@mkdir -p $(PART)/synth
	cd $(PART)/synth && SYNTH_TOP=ssu_part SYNTH_FILES="$(abspath $(PART_RTL))" SYNTH_SDC=$(PART_SDC) \
	  SYNTH_NETLIST=$@.new $(SYNTH_RUN) > synth.log 2>&1 || (tail -20 synth.log; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; echo "synthesis: netlist unchanged"; else mv $@.new $@; fi
	cp $(PART_SDC) $(PART)/synth/ssu_part.sdc
	@grep -E "FLOW-040|cells$$" $(PART)/synth/synth.log | head -3

# Floorplan, macros, pins, grid and scan flops
$(PART)/stamps/floorplan.sum: flow/part/floorplan.tcl flow/part/macros.tcl flow/part/pins.tcl \
  flow/part/pdn.tcl flow/common/scan_swap.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(PART)/floorplan.odb: $(PART)/stamps/floorplan.sum $(PART_NETLIST)
	cd $(PART) && $(PART_ENV) STAGE=floorplan NETLIST=$(abspath $(PART_NETLIST)) \
	  $(PNR_RUN) $(ROOT)/flow/part/floorplan.tcl > floorplan.log 2>&1 || (tail -20 floorplan.log; exit 1)

# Placement with scan stitching
$(PART)/stamps/place.sum: flow/common/place.tcl flow/common/scan_stitch.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(PART)/place.odb: $(PART)/stamps/place.sum $(PART)/floorplan.odb
	cd $(PART) && $(PART_ENV) STAGE=place STAGE_IN=$(PART)/floorplan.odb \
	  $(PNR_RUN) $(ROOT)/flow/common/place.tcl > place.log 2>&1 || (tail -20 place.log; exit 1)

$(PART)/place.png: $(PART)/place.odb flow/common/picture.tcl
	cd $(PART) && QT_QPA_PLATFORM=offscreen DEF=$(PART)/place.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_init -no_splash $(ROOT)/flow/common/picture.tcl > picture.log 2>&1 || (tail -20 picture.log; exit 1)

# Clock tree
$(PART)/stamps/cts.sum: flow/common/cts.tcl flow/common/scan_order.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(PART)/cts.odb: $(PART)/stamps/cts.sum $(PART)/place.odb
	cd $(PART) && $(PART_ENV) STAGE=cts STAGE_IN=$(PART)/place.odb \
	  $(PNR_RUN) $(ROOT)/flow/common/cts.tcl > cts.log 2>&1 || (tail -20 cts.log; exit 1)

# Routing
$(PART)/stamps/route.sum: flow/common/route.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(PART)/route.odb: $(PART)/stamps/route.sum $(PART)/cts.odb
	cd $(PART) && $(PART_ENV) STAGE=route STAGE_IN=$(PART)/cts.odb \
	  $(PNR_RUN) $(ROOT)/flow/common/route.tcl > route.log 2>&1 || (tail -20 route.log; exit 1)

# Routed ECO: repair on the extraction, route again what changed
$(PART)/stamps/eco.sum: flow/common/eco.tcl flow/common/eco_slew.tcl flow/part/eco_moves.tcl $(wildcard flow/part/eco_last.tcl) \
  $(COMMON_TCL) FORCE
	$(stamp)

$(PART)/eco.odb: $(PART)/stamps/eco.sum $(PART)/route.odb
	cd $(PART) && $(PART_ENV) STAGE=eco STAGE_IN=$(PART)/route.odb ROUTED=$(PART)/route \
	  $(PNR_RUN) $(ROOT)/flow/common/eco.tcl > eco.log 2>&1 || (tail -20 eco.log; exit 1)

# A second ECO round, on the first one's extraction
# Where the routed stage left a router violation it writes no extraction,
# and the first round then repairs on global routes, which read the port
# paths up to 10 ps off (p10: -2.1 ps routed, -10.2 ps after the round).
$(PART)/eco2.odb: $(PART)/stamps/eco.sum $(PART)/eco.odb
	cd $(PART) && $(PART_ENV) STAGE=eco2 STAGE_IN=$(PART)/eco.odb ROUTED=$(PART)/eco \
	  $(PNR_RUN) $(ROOT)/flow/common/eco.tcl > eco2.log 2>&1 || (tail -20 eco2.log; exit 1)

# Fill, GDS and views
$(PART)/stamps/final.sum: flow/common/final.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(PART)/final.odb: $(PART)/stamps/final.sum $(PART)/eco2.odb
	cd $(PART) && $(PART_ENV) STAGE=final STAGE_IN=$(PART)/eco2.odb \
	  $(PNR_RUN) $(ROOT)/flow/common/final.tcl > final.log 2>&1 || (tail -20 final.log; exit 1)

$(PART)/ssu_part.lef $(PART)/ssu_part.spef $(PART)/ssu_part.v: $(PART)/final.odb

$(PART)/ssu_part.gds: $(PART)/final.odb flow/common/gds.py
	python3 flow/common/gds.py --def $(PART)/final.def --tech $(TECH_TCL) --top ssu_part --out $(PART)/ssu_part.new.gds > $(PART)/gds.log 2>&1 \
	  || (tail -20 $(PART)/gds.log; exit 1)
	mv $(PART)/ssu_part.new.gds $@

# Timing views, one corner a session
$(PART)/ssu_part_%.lib: $(PART)/final.odb flow/common/views.tcl
	cd $(PART) && $(PART_ENV) STAGE=views VIEW_CORNER=$* STAGE_IN=$(PART)/final.odb \
	  $(PNR_RUN) $(ROOT)/flow/common/views.tcl > views_$*.log 2>&1 || (tail -20 views_$*.log; exit 1)

# Floorplan and scan check on the placed layout
part-check: $(PART)/place.odb
	python3 scripts/check_floorplan.py --def $(PART)/place.def --settings $(FLOW_SETTINGS) --tech $(TECH_TCL) --level part

# Constraints and taps of the placed layout
part-early: $(PART)/place.odb
	signoff run signoff/ssu_part.toml --early $(PART)/place.def --out $(BUILD)/signoff/ssu_part.early

# Figures of the routed layout against the gate
part-gate: $(PART)/eco2.odb
	python3 scripts/flow_gate.py ssu_part --results $(PART) --stage eco2

# Equivalence of the last routed netlist with the RTL
PART_EQUIV_NETLIST ?= $(PART)/eco2.v
part-equiv: $(PART)/eco2.odb
	THREADS=$(THREADS) $(EQUIV_RUN) $(PART)/equiv ssu_part $(PART_EQUIV_NETLIST) $(PART)/synth/stages core_clk \
	  part_rst_n=0 -- $(PART_RTL)

clean::
	rm -rf $(PART)/synth $(PART)/stamps $(PART)/*.odb $(PART)/*.def $(PART)/*.log $(PART)/*.json $(PART)/*.png \
	  $(PART)/*.rpt $(PART)/*.v $(PART)/*.spef $(PART)/*.lef $(PART)/*.lib $(PART)/*.gds \
	  $(PART)/equiv

# Everything that CI holds the partition to
part-ci: part-eco part-early part-check part-gate part-equiv

# Append the figures of the last stage to the run table
part-record:
	python3 flow/common/record_run.py --run $(RUN) --level ssu_part --results $(PART)
