# Hand-off views

HANDOFF ?= $(BUILD)/handoff
HANDOFF_PART := $(HANDOFF)/ssu_part
HANDOFF_TOP := $(HANDOFF)/ssu_top
HANDOFF_CORNERS := ss tt ff
# Largest difference of a port path between a timing view and its netlist
HANDOFF_TOLERANCE_PS := 5
STA ?= sta

.PHONY: handoff clean-handoff
handoff: $(HANDOFF_PART)/manifest.json $(HANDOFF_TOP)/manifest.json
	@python3 scripts/handoff/manifest.py --check --design ssu_part --folder $(HANDOFF_PART)
	@python3 scripts/handoff/manifest.py --check --design ssu_top --folder $(HANDOFF_TOP)

# Inputs of each level
# They are named as files and never as the stage targets that make them, so a
# hand-off reads finished layouts and starts no layout stage. Build the levels
# first (part-final, top-final).
HANDOFF_INPUTS_ssu_part = $(PART)/final.odb $(PART)/final.def $(PART)/final.json $(PART)/ssu_part.gds \
  $(PART)/ssu_part.lef $(PART)/ssu_part.spef $(foreach corner,$(HANDOFF_CORNERS),$(PART)/ssu_part_$(corner).lib) \
  $(PART_SDC) $(PART_SHIFT_SDC) $(TECH_TCL)
HANDOFF_INPUTS_ssu_top = $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.json $(TOP)/ssu_top.gds $(TOP)/ssu_top.spef \
  $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PART_GDS) $(TOP_VIEWS) $(TECH_TCL)

# The top reads the partition's view of each corner
HANDOFF_PART_LIB_ss = $(TOP_PART_LIB_SS)
HANDOFF_PART_LIB_tt = $(TOP_PART_LIB_TT)
HANDOFF_PART_LIB_ff = $(TOP_PART_LIB_FF)

$(HANDOFF)/%/stamps/inputs.sum: FORCE
	@mkdir -p $(dir $@) $(HANDOFF)/$*/logs $(HANDOFF)/$*/work $(HANDOFF)/$*/readback
	@missing="$(strip $(foreach file,$(HANDOFF_INPUTS_$*),$(if $(wildcard $(file)),,$(file))))"; \
	  if [ -n "$$missing" ]; then echo "handoff: $* lacks $$missing"; exit 1; fi
	@cat $(HANDOFF_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* hand-off inputs changed"; fi

# Copy the views that the flow made
HANDOFF_PART_COPIES := $(addprefix $(HANDOFF_PART)/,ssu_part.gds ssu_part.lef ssu_part.spef \
  $(foreach corner,$(HANDOFF_CORNERS),ssu_part_$(corner).lib))
$(HANDOFF_PART_COPIES): $(HANDOFF_PART)/stamps/inputs.sum
	cp $(PART)/$(notdir $@) $@.new && mv $@.new $@

$(HANDOFF_TOP)/ssu_top.gds $(HANDOFF_TOP)/ssu_top.spef: $(HANDOFF_TOP)/stamps/inputs.sum
	cp $(TOP)/$(notdir $@) $@.new && mv $@.new $@

# Copy the constraints of both modes
$(HANDOFF_PART)/ssu_part_func.sdc $(HANDOFF_PART)/ssu_part_shift.sdc: $(HANDOFF_PART)/stamps/inputs.sum
	cp constraints/$(notdir $@) $@

$(HANDOFF_TOP)/ssu_top_func.sdc $(HANDOFF_TOP)/ssu_top_shift.sdc: $(HANDOFF_TOP)/stamps/inputs.sum
	cp constraints/$(notdir $@) $@

# Strip the driving cells from the top's functional constraints
# Its views then take the drivers of the chip that uses them, and a fast view
# names no slow cell. The partition's constraints leave them out by
# sdc_no_drivers.
$(HANDOFF_TOP)/work/ssu_top_func_views.sdc: $(HANDOFF_TOP)/stamps/inputs.sum
	sed '/^set_driving_cell/d' $(TOP_SDC) > $@.new
	@if grep -q set_driving_cell $@.new; then echo "handoff: driving cells left in $@"; exit 1; fi
	mv $@.new $@

# Write the netlists with and without physical-only cells, and the top's abstract
$(HANDOFF_PART)/ssu_part.v $(HANDOFF_PART)/ssu_part_physical.v &: $(HANDOFF_PART)/stamps/inputs.sum \
  scripts/handoff/layout_views.tcl
	cd $(HANDOFF_PART) && KIT_TCL=$(TECH_TCL) DESIGN=ssu_part LEVEL=part LAYOUT=$(PART)/final.odb \
	  HANDOFF_DIR=$(HANDOFF_PART) $(PNR_RUN) $(ROOT)/scripts/handoff/layout_views.tcl > logs/layout_views.log 2>&1 \
	  || (tail -20 logs/layout_views.log; exit 1)
	@grep "^views:" $(HANDOFF_PART)/logs/layout_views.log

$(HANDOFF_TOP)/ssu_top.v $(HANDOFF_TOP)/ssu_top_physical.v $(HANDOFF_TOP)/ssu_top.lef &: \
  $(HANDOFF_TOP)/stamps/inputs.sum scripts/handoff/layout_views.tcl
	cd $(HANDOFF_TOP) && KIT_TCL=$(TECH_TCL) DESIGN=ssu_top LEVEL=top LAYOUT=$(TOP)/final.odb ABSTRACT=1 \
	  HANDOFF_DIR=$(HANDOFF_TOP) $(PNR_RUN) $(ROOT)/scripts/handoff/layout_views.tcl > logs/layout_views.log 2>&1 \
	  || (tail -20 logs/layout_views.log; exit 1)
	@grep "^views:" $(HANDOFF_TOP)/logs/layout_views.log

# Write the unit's timing view of each corner in a session of its own
# The partitions enter as their own views of that corner, which the top was
# closed and signed off with.
$(HANDOFF_TOP)/ssu_top_%.lib: $(HANDOFF_TOP)/work/ssu_top_func_views.sdc $(HANDOFF_TOP)/ssu_top.spef \
  scripts/handoff/timing_view.tcl
	cd $(HANDOFF_TOP) && KIT_TCL=$(TECH_TCL) DESIGN=ssu_top VIEW_CORNER=$* LAYOUT=$(TOP)/final.odb \
	  BLOCK_LEFS=$(TOP_PART_LEF) BLOCK_LIBS=$(HANDOFF_PART_LIB_$*) VIEW_SDC=$< SPEF=$(HANDOFF_TOP)/ssu_top.spef \
	  VIEW_LIB=$@ $(PNR_RUN) $(ROOT)/scripts/handoff/timing_view.tcl > logs/timing_view_$*.log 2>&1 \
	  || (tail -20 logs/timing_view_$*.log; exit 1)
	@grep "^views:" $(HANDOFF_TOP)/logs/timing_view_$*.log

# Run a read-back and keep its verdict
# The verdict (PASS, or FAIL with the exit code) goes to the .status file and
# the recipe succeeds, so that the manifest records every verdict. The
# handoff target then fails unless all of them passed.
define readback
	@echo "handoff: read-back $(basename $(notdir $@)) of $(notdir $(patsubst %/readback/,%,$(dir $@)))"
	@if { $(1); } > $(basename $@).log 2>&1; then echo PASS > $@; else echo "FAIL (exit $$?)" > $@; fi
	@grep -E "^(PASS|FAIL)" $(basename $@).log || tail -5 $(basename $@).log
endef

# Read the GDS and the abstract back against the final layout
$(HANDOFF_PART)/readback/layout.status: $(HANDOFF_PART)/ssu_part.gds $(HANDOFF_PART)/ssu_part.lef \
  scripts/handoff/layout_readback.py
	$(call readback,python3 scripts/handoff/layout_readback.py --gds $(HANDOFF_PART)/ssu_part.gds \
	  --lef $(HANDOFF_PART)/ssu_part.lef --def $(PART)/final.def --top ssu_part --level part --tech $(TECH_TCL))

$(HANDOFF_TOP)/readback/layout.status: $(HANDOFF_TOP)/ssu_top.gds $(HANDOFF_TOP)/ssu_top.lef \
  scripts/handoff/layout_readback.py
	$(call readback,python3 scripts/handoff/layout_readback.py --gds $(HANDOFF_TOP)/ssu_top.gds \
	  --lef $(HANDOFF_TOP)/ssu_top.lef --def $(TOP)/final.def --top ssu_top --level top --tech $(TECH_TCL) \
	  --require ssu_part)

# Link the netlist with physical cells and count it against the layout
$(HANDOFF_PART)/readback/netlist.status: $(HANDOFF_PART)/ssu_part_physical.v scripts/handoff/netlist_readback.tcl
	$(call readback,KIT_TCL=$(TECH_TCL) DESIGN=ssu_part BLOCK_LEFS= NETLIST=$< DEF=$(PART)/final.def \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/handoff/netlist_readback.tcl)

$(HANDOFF_TOP)/readback/netlist.status: $(HANDOFF_TOP)/ssu_top_physical.v scripts/handoff/netlist_readback.tcl
	$(call readback,KIT_TCL=$(TECH_TCL) DESIGN=ssu_top BLOCK_LEFS=$(TOP_PART_LEF) NETLIST=$< DEF=$(TOP)/final.def \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/handoff/netlist_readback.tcl)

# Wrap each timing model in a netlist of its own
$(HANDOFF_PART)/work/ssu_part_readback.v: $(HANDOFF_PART)/ssu_part.v scripts/handoff/model_wrapper.py
	python3 scripts/handoff/model_wrapper.py --netlist $< --top ssu_part --out $@

$(HANDOFF_TOP)/work/ssu_top_readback.v: $(HANDOFF_TOP)/ssu_top.v scripts/handoff/model_wrapper.py
	python3 scripts/handoff/model_wrapper.py --netlist $< --top ssu_top --out $@

# Time the ports of the netlist and of its model, and compare them
# Both sessions read the functional constraints without driving cells. The
# arguments are the design and the corner.
HANDOFF_SDC_ssu_part = $(PART_SDC)
HANDOFF_SDC_ssu_top = $(HANDOFF_TOP)/work/ssu_top_func_views.sdc
HANDOFF_BLOCK_LIBS_ssu_part =
HANDOFF_BLOCK_LIBS_ssu_top = $(HANDOFF_PART_LIB_$(1))
port_readback = \
  PORT_SESSION=netlist PORT_CORNER=$(2) KIT_TCL=$(TECH_TCL) DESIGN=$(1) \
  BLOCK_LIBS="$(call HANDOFF_BLOCK_LIBS_$(1),$(2))" PORT_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  PORT_SPEF=$(HANDOFF)/$(1)/$(1).spef PORT_SDC=$(HANDOFF_SDC_$(1)) \
  PORT_PATHS=$(HANDOFF)/$(1)/readback/ports_$(2)_netlist.tsv \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/port_paths.tcl && \
  PORT_SESSION=model DESIGN=$(1) PORT_MODEL=$(HANDOFF)/$(1)/$(1)_$(2).lib \
  PORT_NETLIST=$(HANDOFF)/$(1)/work/$(1)_readback.v PORT_SDC=$(HANDOFF_SDC_$(1)) \
  PORT_PATHS=$(HANDOFF)/$(1)/readback/ports_$(2)_model.tsv \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/port_paths.tcl && \
  python3 scripts/handoff/compare_ports.py --netlist $(HANDOFF)/$(1)/readback/ports_$(2)_netlist.tsv \
  --model $(HANDOFF)/$(1)/readback/ports_$(2)_model.tsv --tolerance $(HANDOFF_TOLERANCE_PS) --label "$(1) $(2)" \
  --out $(HANDOFF)/$(1)/readback/ports_$(2).txt

$(HANDOFF_PART)/readback/ports_%.status: $(HANDOFF_PART)/ssu_part_%.lib $(HANDOFF_PART)/ssu_part.v \
  $(HANDOFF_PART)/ssu_part.spef $(HANDOFF_PART)/work/ssu_part_readback.v scripts/handoff/port_paths.tcl \
  scripts/handoff/compare_ports.py
	$(call readback,$(call port_readback,ssu_part,$*))

$(HANDOFF_TOP)/readback/ports_%.status: $(HANDOFF_TOP)/ssu_top_%.lib $(HANDOFF_TOP)/ssu_top.v \
  $(HANDOFF_TOP)/ssu_top.spef $(HANDOFF_TOP)/work/ssu_top_readback.v $(HANDOFF_TOP)/work/ssu_top_func_views.sdc \
  scripts/handoff/port_paths.tcl scripts/handoff/compare_ports.py
	$(call readback,$(call port_readback,ssu_top,$*))

# Match the partition's views with those that the top's flow reads
# The top's floorplan stage reads the abstract and the view of each corner,
# its synthesis the slow view and its GDS merge the layout, so the hand-off
# must carry these same files.
$(HANDOFF_PART)/readback/top_flow.status: $(HANDOFF_PART_COPIES) $(HANDOFF_TOP)/stamps/inputs.sum
	$(call readback,cmp $(HANDOFF_PART)/ssu_part.lef $(TOP_PART_LEF) && \
	  cmp $(HANDOFF_PART)/ssu_part.gds $(TOP_PART_GDS) && \
	  $(foreach corner,$(HANDOFF_CORNERS),cmp $(HANDOFF_PART)/ssu_part_$(corner).lib $(HANDOFF_PART_LIB_$(corner)) &&) \
	  echo "PASS ssu_part views: the files that the top's flow reads")

# Write the manifests
$(HANDOFF_PART)/manifest.json: $(HANDOFF_PART_COPIES) $(addprefix $(HANDOFF_PART)/,ssu_part.v ssu_part_physical.v \
  ssu_part_func.sdc ssu_part_shift.sdc) $(addprefix $(HANDOFF_PART)/readback/,layout.status netlist.status \
  top_flow.status $(HANDOFF_CORNERS:%=ports_%.status)) scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --design ssu_part --level part --folder $(HANDOFF_PART) --layout $(PART) \
	  --tolerance $(HANDOFF_TOLERANCE_PS)

$(HANDOFF_TOP)/manifest.json: $(addprefix $(HANDOFF_TOP)/,ssu_top.gds ssu_top.lef ssu_top.spef ssu_top.v \
  ssu_top_physical.v ssu_top_func.sdc ssu_top_shift.sdc $(HANDOFF_CORNERS:%=ssu_top_%.lib)) \
  $(addprefix $(HANDOFF_TOP)/readback/,layout.status netlist.status $(HANDOFF_CORNERS:%=ports_%.status)) \
  scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --design ssu_top --level top --folder $(HANDOFF_TOP) --layout $(TOP) \
	  --tolerance $(HANDOFF_TOLERANCE_PS)

clean-handoff:
	rm -rf $(HANDOFF)
