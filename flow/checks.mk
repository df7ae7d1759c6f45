# Project checks

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
# The unit's scan simulation takes 45 minutes alone and 70 beside a sign-off
# run, which make signoff starts at the same time.
SCAN_TIMEOUT ?= 7200
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SRAM_LEFS := $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_64x256.lef
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  tb/models/test_mux_cells.sv models/fakeram7_64x256.sv

# Final views of each level
PART_FINAL_NETLIST ?= $(BUILD)/ssu_part/ssu_part.v
PART_FINAL_SPEF ?= $(BUILD)/ssu_part/ssu_part.spef
TOP_FINAL_NETLIST ?= $(BUILD)/ssu_top/ssu_top.v
TOP_FINAL_SPEF ?= $(BUILD)/ssu_top/ssu_top.spef

# Show a check's own lines from its log and keep its exit status
# The router's session prints thousands of lines, so the log keeps them
# and only the check's progress reaches the terminal.
define check_log
	@mkdir -p $(CHECKS)
	@$(1) > $(CHECKS)/$(2).log 2>&1; status=$$?; \
	  grep -E "^(check|clock|timing|rc|scan_en|Error|\[ERROR)" $(CHECKS)/$(2).log; \
	  echo "$(2): exit $$status, log in $(CHECKS)/$(2).log"; exit $$status
endef

FLAT_ENV = FLOW_ROOT=$(ROOT) CHECK_OUT=$(CHECKS) PART_NETLIST=$(PART_FINAL_NETLIST) PART_SPEF=$(PART_FINAL_SPEF) \
  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF)

.PHONY: checks checks-part checks-top check-xprop check-scan-part check-scan-top check-clock-part check-clock-top \
  check-timing-part check-timing-top check-timing-part-func check-timing-part-shift check-timing-top-func \
  check-timing-top-shift check-rc-part check-rc-top rc-fit-part rc-fit-top \
  check-floorplan-part check-floorplan-top check-margins check-margins-part check-margins-top check-ir-top \
  check-reset-data check-scan-enable-top

checks: checks-part checks-top check-xprop check-reset-data
checks-part: check-scan-part check-clock-part check-timing-part check-rc-part check-floorplan-part check-margins-part
checks-top: check-scan-top check-clock-top check-timing-top check-rc-top check-floorplan-top check-margins-top check-ir-top \
  check-scan-enable-top

check-%: THREADS = $(CHECK_THREADS)

# The checks read the final layouts, so under make -j they wait for them
check-scan-part check-clock-part check-timing-part-func check-timing-part-shift check-rc-part \
  check-floorplan-part check-margins-part: part-final
check-scan-top check-clock-top check-timing-top-func check-timing-top-shift check-rc-top \
  check-floorplan-top check-margins-top check-ir-top check-scan-enable-top: top-final

# Simulator command
# The scripts add the file list and the top to SIM_RUN from tools/tools.mk.
SIM_CHECK = $(if $(SIM_RUN),$(SIM_RUN),$(error SIM_RUN is not set in tools/tools.mk))
SIM_NETLIST_CHECK = $(if $(SIM_NETLIST_RUN),$(SIM_NETLIST_RUN),$(error SIM_NETLIST_RUN is not set in tools/tools.mk))

# Four-state reset simulation
check-xprop:
	SIM_RUN='$(SIM_CHECK)' python3 scripts/checks/xprop_reset.py --rtl rtl/common rtl/memory rtl/engine rtl/part rtl/top \
	  --models $(SRAM_MODELS) --testbench tests/xprop/xprop_tb.sv --work $(CHECKS)/xprop

# Reset synchronizer outputs used as data
check-reset-data:
	python3 scripts/checks/reset_data.py --self-test --rtl rtl/common rtl/memory rtl/engine rtl/part rtl/top \
	  --top ssu_top --blackbox ssu_part --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --macros fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib \
	  --reset-pins core_rst_n fabric_rst_n --work $(CHECKS)/reset_data

# Scan shift through every chain
check-scan-part:
	SIM_RUN='$(SIM_NETLIST_CHECK)' python3 scripts/checks/scan_shift.py --netlist $(PART_FINAL_NETLIST) --top ssu_part \
	  --chains 8 --clocks core_clk --models $(KIT_MODELS) --lef $(SRAM_LEFS) \
	  --testbench tests/scan/scan_tb.sv --work $(CHECKS)/scan/part --timeout $(SCAN_TIMEOUT)

# Cap the simulation of the whole unit at 14 GB, because it runs beside layout jobs.
check-scan-top:
	SIM_RUN='$(SIM_NETLIST_CHECK)' python3 scripts/checks/scan_shift.py --netlist $(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST) \
	  --top ssu_top --chains 56 --clocks core_clk fabric_clk --models $(KIT_MODELS) --lef $(SRAM_LEFS) \
	  --testbench tests/scan/scan_tb.sv --work $(CHECKS)/scan/top --timeout $(SCAN_TIMEOUT) --memory-kb 14000000

# Clock insertion and skew at the slow corner
check-clock-part:
	$(call check_log,$(FLAT_ENV) LEVEL=part CORNERS=ss SDC=$(PART_SDC) $(PNR_RUN) scripts/checks/clock_tree.tcl,clock_part)

check-clock-top:
	$(call check_log,$(FLAT_ENV) LEVEL=top CORNERS=ss SDC=$(TOP_SDC) $(PNR_RUN) scripts/checks/clock_tree.tcl,clock_top)

# Flat timing in both modes
check-timing-part: check-timing-part-func check-timing-part-shift
check-timing-top: check-timing-top-func check-timing-top-shift

check-timing-part-func check-timing-part-shift: check-timing-part-%:
	$(call check_log,$(FLAT_ENV) LEVEL=part CORNERS="ss ff" MODE=$* \
	  SDC=$(if $(filter shift,$*),$(PART_SHIFT_SDC),$(PART_SDC)) $(PNR_RUN) scripts/checks/flat_timing.tcl,timing_part_$*)

check-timing-top-func check-timing-top-shift: check-timing-top-%:
	$(call check_log,$(FLAT_ENV) LEVEL=top CORNERS="ss ff" MODE=$* \
	  SDC=$(if $(filter shift,$*),$(TOP_SHIFT_SDC),$(TOP_SDC)) $(PNR_RUN) scripts/checks/flat_timing.tcl,timing_top_$*)

# Scan enable in shift mode
# The top alone, with each partition as its timing view, as the flow and
# sign-off time it. Every load of the scan_en tree must have a setup and a
# hold check from the pin, and meet both.
check-scan-enable-top:
	@mkdir -p $(CHECKS)/scan_en
	$(call check_log,cd $(CHECKS)/scan_en && $(TOP_ENV) FLOW_ROOT=$(ROOT) SDC=$(TOP_SHIFT_SDC) RESULTS=$(CHECKS)/scan_en \
	  STAGE=final STAGE_IN=$(TOP)/final.odb CHECK_SPEF=$(TOP)/ssu_top.spef \
	  $(PNR_RUN) $(ROOT)/scripts/checks/scan_enable.tcl,scan_enable_top)

# Estimated against extracted parasitics on the routed layout
# The ECO's last round is the routed layout, since the routed stage keeps no
# extraction where it left a router violation. RC_TRIAL names a fitted file
# to try before the flow sources it.
check-rc-part:
	@mkdir -p $(CHECKS)/rc
	$(call check_log,cd $(CHECKS)/rc && $(PART_ENV) FLOW_ROOT=$(ROOT) CHECK_OUT=$(CHECKS)/rc CHECK_THREADS=$(CHECK_THREADS) \
	  RESULTS=$(CHECKS)/rc STAGE=route STAGE_IN=$(PART)/eco2.odb RC_TRIAL=$(RC_TRIAL) \
	  $(PNR_RUN) $(ROOT)/scripts/checks/rc_correlation.tcl,rc_part)

check-rc-top:
	@mkdir -p $(CHECKS)/rc
	$(call check_log,cd $(CHECKS)/rc && $(TOP_ENV) FLOW_ROOT=$(ROOT) CHECK_OUT=$(CHECKS)/rc CHECK_THREADS=$(CHECK_THREADS) \
	  RESULTS=$(CHECKS)/rc STAGE=route STAGE_IN=$(TOP)/eco2.odb RC_TRIAL=$(RC_TRIAL) \
	  $(PNR_RUN) $(ROOT)/scripts/checks/rc_correlation.tcl,rc_top)

# Fit per-layer R and C to the extraction that check-rc wrote
rc-fit-part:
	python3 scripts/checks/fit_layer_rc.py --def $(PART)/eco2.def --spef $(CHECKS)/rc/part.spef \
	  --present $(TECH_DIR)/layer_rc.tcl --level part --out flow/rc/part.tcl

rc-fit-top:
	python3 scripts/checks/fit_layer_rc.py --def $(TOP)/eco2.def --spef $(CHECKS)/rc/top.spef \
	  --present $(TECH_DIR)/layer_rc.tcl --level top --out flow/rc/top.tcl

# Static drop of the whole unit
# The sign-off analysis loads each partition's power at one node, so this
# check spreads it over the partition's own grid, cell by cell, with the
# power that each level's sign-off run wrote for every instance. The SRAMs'
# own power, which that file leaves out, comes from the partition's limits.
IR_PART_RUN ?= $(BUILD)/signoff/ssu_part
IR_TOP_RUN ?= $(BUILD)/signoff/ssu_top
IR_NAME_COLUMN ?= instance
IR_POWER_COLUMN ?= total_w

check-ir-top:
	python3 scripts/checks/ir_spread.py --top-def $(TOP)/final.def --part-def $(PART)/final.def \
	  --top-power $(IR_TOP_RUN)/power/instances.tsv --part-power $(IR_PART_RUN)/power/instances.tsv \
	  --name-column $(IR_NAME_COLUMN) --power-column $(IR_POWER_COLUMN) --sources $(TOP_POWER) \
	  --macro-power-from signoff/ssu_part.limits.toml \
	  --out $(CHECKS)/ir

# Utilization, SLVT share, channels, pins and macros
check-floorplan-part:
	python3 scripts/checks/floorplan_figures.py --def $(PART)/final.def --level part \
	  --settings $(FLOW_SETTINGS) --tech $(TECH_TCL)

check-floorplan-top:
	python3 scripts/checks/floorplan_figures.py --def $(TOP)/final.def --level top \
	  --settings $(FLOW_SETTINGS) $(TOP_SETTINGS) --tech $(TECH_TCL) --part-lef $(TOP_PART_LEF)

# Stage margins of the last run
check-margins: check-margins-part check-margins-top
	cat $(CHECKS)/margins_part.txt $(CHECKS)/margins_top.txt > $(CHECKS)/margins.txt

check-margins-part:
	python3 scripts/checks/stage_margins.py --level part --results $(PART) --settings $(FLOW_SETTINGS) \
	  --out $(CHECKS)/margins_part.txt

check-margins-top:
	python3 scripts/checks/stage_margins.py --level top --results $(TOP) --settings $(FLOW_SETTINGS) $(TOP_SETTINGS) \
	  --out $(CHECKS)/margins_top.txt

clean::
	rm -rf $(CHECKS)
