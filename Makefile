# kourou-udc: synthesis, layout and sign-off
#
# The tools' commands are in tools/tools.mk; see tools/README.rst.

include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Core clock period in the functional, BIST and TAP modes (125 MHz)
CORE_PERIOD ?= 8.0
export CORE_PERIOD
FLOW_DIR := build/flow
export FLOW_DIR

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := func shift mbist tap
FLOW_SCRIPTS := flow/platform.tcl flow/pads.tcl flow/scan.tcl flow/guides.tcl
# The model's returned clock is read by the Liberty step alone, after the latency that it measures
MODEL_CONSTRAINTS := constraints/model.sdc
CONSTRAINTS := $(filter-out $(MODEL_CONSTRAINTS),$(wildcard constraints/*.sdc))
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: all synth floorplan scan pdn place stitch repair detail clock tree-repair global-route route final eco gds \
        clock-check scan-check x-check netlist-bench bsdl-check utilization-check signal-layers constraints check-floorplan equiv early picture layout-picture ci bench model signoff versions clean

all: gds

# Synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(FLOW_DIR)/reports
	rm -rf $(FLOW_DIR)/synth_stages
	$(SYNTH) $@ $(FLOW_DIR)/synth_stages $(FLOW_DIR)/reports constraints/func.sdc $(RTL_FILES) 2>&1 | tee $(FLOW_DIR)/1_synth.log

# Floorplan, pad ring and macros
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/spares.tcl flow/spare_mix.tcl \
  scripts/spare_islands.py flow/clocks.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_1_floorplan.log

# Scan flops, before the grid
scan: $(FLOW_DIR)/2_2_scan.odb
$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(FLOW_DIR)/2_2_scan.log

# Power grid
pdn: $(FLOW_DIR)/2_3_pdn.odb
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_scan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/2_3_pdn.log

# Global placement
place: $(FLOW_DIR)/3_1_global.odb
$(FLOW_DIR)/3_1_global.odb: $(FLOW_DIR)/2_3_pdn.odb flow/global_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/3_1_global.log

# Scan chains by location
stitch: $(FLOW_DIR)/3_2_stitch.odb
$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/3_1_global.odb flow/scan_stitch.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_DIR)/3_2_stitch.log

# Functional repair with setup, then slew, load and fanout repair in scan mode
repair: $(FLOW_DIR)/3_4_test.odb
$(FLOW_DIR)/3_3_repair.odb: $(FLOW_DIR)/3_2_stitch.odb flow/repair.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/repair.tcl 2>&1 | tee $(FLOW_DIR)/3_3_repair.log
$(FLOW_DIR)/3_4_test.odb: $(FLOW_DIR)/3_3_repair.odb flow/repair_test.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/repair_test.tcl 2>&1 | tee $(FLOW_DIR)/3_4_test.log

# Detailed placement, with the placed DEF and netlist
detail: $(FLOW_DIR)/3_5_place.odb
$(FLOW_DIR)/3_5_place.odb: $(FLOW_DIR)/3_4_test.odb flow/detail_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/3_5_place.log

# Clock trees: the core clock's trunk from its pad with its wide-wire rule, then the trees below the roots
clock: $(FLOW_DIR)/4_1_clock.odb
$(FLOW_DIR)/4_1_clock.odb: $(FLOW_DIR)/3_5_place.odb flow/clock.tcl flow/clocks.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/clock.tcl 2>&1 | tee $(FLOW_DIR)/4_1_clock.log

# Setup and hold repair in every mode at the slow and fast corners, then detailed placement
tree-repair: $(FLOW_DIR)/4_2_repair.odb
$(FLOW_DIR)/4_2_repair.odb: $(FLOW_DIR)/4_1_clock.odb flow/tree_repair.tcl flow/scenes.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/tree_repair.tcl 2>&1 | tee $(FLOW_DIR)/4_2_repair.log

# Global route on Metal2 to Metal5, with diodes at the SRAM pins
global-route: $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_2_repair.odb flow/global_route.tcl flow/scenes.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/5_1_grt.log

# Detailed route, antenna repair and fill cells
route: $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/5_2_route.log

# Final database, DEF, netlist and constraints, timed on extracted wires
final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_2_route.odb flow/final.tcl flow/scenes.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/6_final.log

# Sign-off's own extraction of the routed chip, which the timing ECO reads
ECO_SPEF := $(FLOW_DIR)/eco_signoff/parasitics/slow_1p08V_125C.spef
$(ECO_SPEF): $(FLOW_DIR)/6_final.odb signoff/kourou_udc_125.toml
	signoff run signoff/kourou_udc_125.toml --only parasitics -D layout=6_final --out $(FLOW_DIR)/eco_signoff

# Timing ECO on the routed chip: repair on sign-off's parasitics, the router again over the changed nets, fill cells
eco: $(FLOW_DIR)/7_eco.odb
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_final.odb $(ECO_SPEF) flow/eco.tcl flow/scenes.tcl flow/returned_edge.tcl $(FLOW_SCRIPTS) \
  $(CONSTRAINTS)
	$(PNR) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/7_eco.log

# The chip that the own checks, the views and sign-off read
LAYOUT := $(FLOW_DIR)/7_eco
SIGNOFF_CONFIG := signoff/kourou_udc_125.toml
BSDL ?= doc/bsdl/kourou_udc_3_0.bsd
REVISION_FAULT_BIT := 0
REVISION_VERSION := 4
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

# GDS with the kit's cell layouts, seal ring and fill
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_UM := 2600
gds: $(FLOW_DIR)/7_eco.gds
$(FLOW_DIR)/sealring.gds:
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd output=$@ 2>&1 | tee $(FLOW_DIR)/sealring.log
$(FLOW_DIR)/7_eco.gds: %.gds: %.odb $(FLOW_DIR)/sealring.gds scripts/gds.py scripts/fill.py
	python3 scripts/gds.py $*.def $(FLOW_DIR)/sealring.gds $*_merged.gds 2>&1 | tee $*_gds.log
	python3 scripts/fill.py $*_merged.gds $@ 2>&1 | tee -a $*_gds.log

# Core clock insertion and skew on the routed layout, and the trunk's width from the pad to the root
clock-check: $(LAYOUT).odb scripts/clock_check.tcl scripts/clock_trunk.py
	mkdir -p $(OWN_DIR)
	CLOCK_CHECK_DB=$(LAYOUT).odb $(PNR) scripts/clock_check.tcl 2>&1 | tee $(OWN_DIR)/clock_check.log
	python3 scripts/clock_trunk.py $(TECH_LEF) $(LAYOUT).def 2>&1 | tee $(OWN_DIR)/clock_trunk.log

# The project's own checks on the routed design, with their logs in build/owncheck
OWN_DIR := build/owncheck
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
BENCH_FILES = $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; \
  print(" ".join(["+incdir+" + d for d in b["inc"]] + b["files"]))')
GATE_NETLIST ?= $(LAYOUT).v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
NETLIST_RUNS := mbist jtag
NETLIST_PERIOD_NS ?= $(CORE_PERIOD)
X_CHECK_ARGS ?=

# Scan shift through every chain of the routed netlist at 40 ns, test mode loaded through the TAP
scan-check: $(GATE_NETLIST) $(SCAN_CHAINS) tests/scan_shift_tb.sv tb/jtag_driver.sv scripts/scan_lengths.py
	mkdir -p $(OWN_DIR)
	lengths=$$(python3 scripts/scan_lengths.py $(SCAN_CHAINS) --netlist $(GATE_NETLIST)); \
	$(call SIM_GATES,scan_shift_tb,$(CELL_MODELS) $(GATE_NETLIST) tb/jtag_driver.sv tests/scan_shift_tb.sv $$lengths) \
	  2>&1 | tee $(OWN_DIR)/scan_check.log
	grep -q '^SCAN PASS' $(OWN_DIR)/scan_check.log

# No pad drive or enable unknown once reset has acted, from X, on the RTL and on the routed netlist
x-check: $(GATE_NETLIST) tests/x_check_tb.sv
	mkdir -p $(OWN_DIR)
	$(call SIM_RTL,x_check_tb,$(CELL_MODELS) $(RTL_FILES) tests/x_check_tb.sv $(X_CHECK_ARGS)) 2>&1 | tee $(OWN_DIR)/x_check_rtl.log
	grep -q '^X CHECK PASS' $(OWN_DIR)/x_check_rtl.log
	$(call SIM_GATES,x_check_tb,$(CELL_MODELS) $(GATE_NETLIST) tests/x_check_tb.sv $(X_CHECK_ARGS)) 2>&1 \
	  | tee $(OWN_DIR)/x_check_netlist.log
	grep -q '^X CHECK PASS' $(OWN_DIR)/x_check_netlist.log

# The testbench's memory BIST and boundary-scan runs on the routed netlist, at zero delay
netlist-bench: $(GATE_NETLIST)
	mkdir -p $(OWN_DIR)
	for test in $(NETLIST_RUNS); do \
	  $(call SIM_GATES,kourou_udc_tb,$(CELL_MODELS) $(GATE_NETLIST) $(BENCH_FILES) +test=$$test \
	    +period_ns=$(NETLIST_PERIOD_NS)) 2>&1 \
	    | tee $(OWN_DIR)/netlist_$$test.log; \
	  grep -q '^BENCH PASS' $(OWN_DIR)/netlist_$$test.log; \
	  if grep -q 'BENCH FAIL' $(OWN_DIR)/netlist_$$test.log; then exit 1; fi; \
	done

# Boundary scan of the routed netlist as the BSDL describes it: opcodes, IDCODE, register lengths, and every
# cell's place, function, control cell and safe value, read from the BSDL into the testbench's include file
bsdl-check: $(GATE_NETLIST) $(BSDL) scripts/bsdl.py tests/bsdl_tb.sv tb/jtag_driver.sv
	mkdir -p $(OWN_DIR)
	python3 scripts/bsdl.py $(BSDL) --netlist $(GATE_NETLIST) --include $(OWN_DIR)/bsdl.svh 2>&1 \
	  | tee $(OWN_DIR)/bsdl_check.log
	$(call SIM_GATES,bsdl_tb,+incdir+$(OWN_DIR) $(CELL_MODELS) $(GATE_NETLIST) tb/jtag_driver.sv tests/bsdl_tb.sv) \
	  2>&1 | tee -a $(OWN_DIR)/bsdl_check.log
	grep -q '^BSDL CHECK PASS' $(OWN_DIR)/bsdl_check.log

# Cells and macros over the core of the routed design, against 52%
utilization-check: $(LAYOUT).odb scripts/utilization_check.tcl
	mkdir -p $(OWN_DIR)
	UTILIZATION_DB=$(LAYOUT).odb $(PNR) scripts/utilization_check.tcl 2>&1 | tee $(OWN_DIR)/utilization_check.log

# Every mode's constraints on the placed design: no name that matches nothing, no untimed endpoint
constraints: $(FLOW_DIR)/3_5_place.odb
	for mode in $(MODES); do \
	  MODE=$$mode PNR_SCRIPT=flow/check_constraints.tcl $(PNR_STRICT) 2>&1 | tee $(FLOW_DIR)/check_$$mode.log; \
	done

# Placed design and flow settings against the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/3_5_place.odb
	$(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# The placed, stitched netlist against the RTL
equiv: $(FLOW_DIR)/3_5_place.odb
	$(EQUIV) $(FLOW_DIR)/3_5_place.v $(FLOW_DIR)/equiv $(RTL_FILES)

# Constraints and taps of the placed design, before routing
early: $(FLOW_DIR)/3_5_place.odb
	signoff run signoff/kourou_udc_125.toml --early $(FLOW_DIR)/3_5_place.def

# No signal wire above Metal5 on the routed layout; port pins above it only on the bond pads
BOND_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
signal-layers: $(LAYOUT).odb scripts/signal_layers.py
	mkdir -p $(OWN_DIR)
	python3 scripts/signal_layers.py $(TECH_LEF) $(LAYOUT).def --top Metal5 --pad-lef $(BOND_LEF) \
	  2>&1 | tee $(OWN_DIR)/signal_layers.log

# Pinout of the routed layout, checked against the pad table, the pad ring, the BSDL's pin map and the scan chains
IO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef
PINOUT_INPUTS := $(LAYOUT).def flow/pads.tcl rtl/pad_ring.sv $(BSDL) $(SCAN_CHAINS) scripts/pinout.py scripts/bsdl.py
PINOUT = python3 scripts/pinout.py $(LAYOUT).def --lef $(IO_LEF) --lef $(BOND_LEF) --pad-table flow/pads.tcl \
  --pad-ring rtl/pad_ring.sv --bsdl $(BSDL) --chains $(SCAN_CHAINS) --source 7_eco.def
.PHONY: pinout pinout-check
pinout: $(PINOUT_INPUTS)
	$(PINOUT) --write doc/pinout.rst
pinout-check: $(PINOUT_INPUTS)
	mkdir -p $(OWN_DIR)
	$(PINOUT) --check doc/pinout.rst 2>&1 | tee $(OWN_DIR)/pinout_check.log

# The returned eMMC clock at each corner, on sign-off's extraction: the emmc_clk pad's edge at its pin against the
# constraints' table, and the hold and setup slack of every eMMC capture at that edge, judged against 0
.PHONY: returned-clock
returned-clock:
	mkdir -p $(OWN_DIR)
	status=0; for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(LAYOUT).odb VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef THREADS=$(THREADS) \
	    OWN_OUT=$(OWN_DIR) $(PNR) scripts/returned_clock.tcl > $(OWN_DIR)/returned_clock_$$corner.log 2>&1 || status=1; \
	  grep '^RETURNED CLOCK' $(OWN_DIR)/returned_clock_$$corner.log || status=1; \
	  grep -q '^RETURNED CLOCK PASS' $(OWN_DIR)/returned_clock_$$corner.log || status=1; \
	done; exit $$status

# Supply current density of every grid segment and via from sign-off's IR run, against 60% of the LEF's DC limit at
# 1.25 times the workload current; it reads the sign-off output, so it runs after the sign-off command
.PHONY: current-density
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(BOND_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
current-density: scripts/current_density.py
	mkdir -p $(OWN_DIR)
	python3 scripts/current_density.py $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv \
	  --def $(LAYOUT).def --lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) 2>&1 | tee $(OWN_DIR)/current_density.log

# Hand-off views in build/views: the sealed and filled GDS, a LEF abstract of the die, the netlist with pads, Liberty
# and SPEF at each corner and the constraints of every mode, each read back by a tool. The SPEF files are sign-off's
# own extraction of $(LAYOUT), so the views follow the sign-off run.
.PHONY: views
VIEWS_DIR := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEW_NETLIST := $(VIEWS_DIR)/kourou_udc.v
VIEW_LIBERTIES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kourou_udc_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kourou_udc_$(corner).spef)
VIEW_CHECKS := $(addprefix $(VIEWS_DIR)/checks/,gds.log lef.log $(foreach corner,$(VIEW_CORNERS),liberty_$(corner).log spef_$(corner).log))
views: $(VIEWS_DIR)/kourou_udc.gds $(VIEWS_DIR)/kourou_udc.lef $(VIEW_NETLIST) $(VIEW_LIBERTIES) $(VIEW_SPEFS) \
  $(addprefix $(VIEWS_DIR)/,$(CONSTRAINTS)) $(VIEW_CHECKS)

$(VIEWS_DIR)/kourou_udc.gds: $(LAYOUT).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kourou_udc.lef $(VIEW_NETLIST) &: $(LAYOUT).odb flow/views.tcl
	mkdir -p $(VIEWS_DIR)/checks
	VIEW_DB=$(LAYOUT).odb VIEW_LEF=$(VIEWS_DIR)/kourou_udc.lef VIEW_NETLIST=$(VIEW_NETLIST) THREADS=$(THREADS) \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/checks/views.log

# Sign-off extracts the DEF of $(LAYOUT), so an older extraction belongs to another layout
$(VIEWS_DIR)/kourou_udc_%.spef: $(VIEW_SPEF_DIR)/%.spef $(LAYOUT).def
	test $< -nt $(LAYOUT).def || { echo "$< is older than $(LAYOUT).def: run make signoff again" >&2; exit 1; }
	mkdir -p $(@D)
	cp $< $@
$(VIEW_SPEF_DIR)/%.spef:
	@echo "no $@: the views take sign-off's parasitics, so make signoff must run first" >&2; exit 1

# One corner a session, in functional mode
$(VIEWS_DIR)/kourou_udc_%.lib: $(VIEWS_DIR)/kourou_udc_%.spef $(LAYOUT).odb flow/timing_model.tcl flow/view_corner.tcl \
  flow/returned_edge.tcl \
  $(CONSTRAINTS) $(MODEL_CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)/checks
	VIEW_CORNER=$* VIEW_DB=$(LAYOUT).odb VIEW_SPEF=$< VIEW_LIBERTY=$@ THREADS=$(THREADS) \
	  $(PNR) flow/timing_model.tcl 2>&1 | tee $(VIEWS_DIR)/checks/timing_model_$*.log

$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Read-back checks; a log is kept only when its check passes
$(VIEWS_DIR)/checks/gds.log: $(VIEWS_DIR)/kourou_udc.gds scripts/check_gds.py
	mkdir -p $(@D)
	python3 scripts/check_gds.py $< $(DIE_UM) 2>&1 | tee $@.part
	grep -q '^GDS CHECK PASS' $@.part
	mv $@.part $@
$(VIEWS_DIR)/checks/lef.log: $(VIEWS_DIR)/kourou_udc.lef $(VIEW_NETLIST) scripts/check_lef.tcl scripts/view_ports.tcl
	VIEW_LEF=$< VIEW_NETLIST=$(VIEW_NETLIST) TECH_LEF=$(TECH_LEF) DIE_UM=$(DIE_UM) \
	  $(PNR) scripts/check_lef.tcl 2>&1 | tee $@.part
	grep -q '^LEF CHECK PASS' $@.part
	mv $@.part $@
$(VIEWS_DIR)/checks/liberty_%.log: $(VIEWS_DIR)/kourou_udc_%.lib $(VIEW_NETLIST) scripts/check_liberty.tcl scripts/view_ports.tcl
	VIEW_LIBERTY=$< VIEW_NETLIST=$(VIEW_NETLIST) $(PNR) scripts/check_liberty.tcl 2>&1 | tee $@.part
	grep -q '^LIBERTY CHECK PASS' $@.part
	mv $@.part $@
$(VIEWS_DIR)/checks/spef_%.log: $(VIEWS_DIR)/kourou_udc_%.spef $(VIEW_NETLIST) scripts/check_spef.tcl flow/view_corner.tcl
	VIEW_CORNER=$* VIEW_SPEF=$< VIEW_NETLIST=$(VIEW_NETLIST) THREADS=$(THREADS) \
	  $(PNR) scripts/check_spef.tcl 2>&1 | tee $@.part
	grep -q '^SPEF CHECK PASS' $@.part
	mv $@.part $@

# Every hundredth TopMetal1 and TopMetal2 segment of sign-off's IR run, which the planted fault of the check reads in
# place of the whole run's currents. Only the grid script lays these layers, so the sample holds across an ECO.
.PHONY: current-sample
CURRENT_SAMPLE := tests/current_sample
current-sample:
	mkdir -p $(CURRENT_SAMPLE)/ir
	for net in VDD VSS; do \
	  awk -F, 'NR == 1 || ($$1 ~ /^Top/ && ++rows % 100 == 0)' $(SIGNOFF_OUT)/ir/$$net.current.csv \
	    > $(CURRENT_SAMPLE)/ir/$$net.current.csv; \
	done

# Power integrity at the workload's peak: each SRAM's power from its counted reads and writes, then the static IR drop
# of VDD and VSS and the current density of every grid segment with those powers. It reads sign-off's power run, so it
# runs after the sign-off command. The grid is solved by OpenROAD, which sign-off runs, because the router's own solver
# lumps the Metal1 rails into far fewer segments and its figures cannot be set beside sign-off's.
.PHONY: power-integrity
POWER_DIR := build/power_integrity
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PAD_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(BOND_LEF)
power-integrity: scripts/power_integrity.py scripts/ir_drop.tcl scripts/current_density.py $(SIGNOFF_CONFIG)
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.csv $(POWER_DIR)/instance_power.tsv
	python3 scripts/power_integrity.py sram --signoff $(SIGNOFF_OUT) --lib-dir $(SRAM_LIBS) \
	  $(addprefix --pad-lef ,$(PAD_LEFS)) --config $(SIGNOFF_CONFIG) --out $(POWER_DIR) 2>&1 \
	  | tee $(POWER_DIR)/sram_power.log
	IR_DEF=$(LAYOUT).def IR_POWER=$(POWER_DIR)/instance_power.tsv IR_OUT=$(POWER_DIR) \
	  openroad -no_splash -exit scripts/ir_drop.tcl 2>&1 | tee $(POWER_DIR)/ir_drop.log
	python3 scripts/power_integrity.py drop $(POWER_DIR)/VDD.voltage.csv $(POWER_DIR)/VSS.voltage.csv 2>&1 \
	  | tee -a $(POWER_DIR)/ir_drop.log
	python3 scripts/current_density.py $(POWER_DIR)/VDD.current.csv $(POWER_DIR)/VSS.current.csv \
	  --def $(LAYOUT).def --lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) --worst 20 2>&1 \
	  | tee $(POWER_DIR)/current_density.log

# Speed survey: setup ends of every mode at the slow corner, eMMC inputs and the functional mode at the fast corner,
# on the placed database or SURVEY_STAGE, grouped by cause in build/.../survey/STAGE/summary.txt
SURVEY_STAGE ?= 3_5_place
SURVEY_DIR = $(FLOW_DIR)/survey/$(SURVEY_STAGE)
.PHONY: speed-survey
speed-survey: $(FLOW_DIR)/$(SURVEY_STAGE).odb flow/speed_survey.tcl scripts/speed_survey.py
	mkdir -p $(SURVEY_DIR)
	for run in func:slow shift:slow mbist:slow tap:slow func:fast; do \
	  SURVEY_MODE=$${run%:*} SURVEY_CORNER=$${run#*:} SURVEY_STAGE=$(SURVEY_STAGE) \
	    $(PNR) flow/speed_survey.tcl > $(SURVEY_DIR)/$${run%:*}_$${run#*:}.log 2>&1 \
	    || { tail -5 $(SURVEY_DIR)/$${run%:*}_$${run#*:}.log; exit 1; }; \
	done
	python3 scripts/speed_survey.py $(SURVEY_DIR) --period $(CORE_PERIOD) | tee $(SURVEY_DIR)/summary.txt
	grep -q '^SURVEY DONE' $(SURVEY_DIR)/summary.txt

# Picture of the placed layout for the run records
picture: $(FLOW_DIR)/3_5_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl

# Picture of the routed layout for the run records
layout-picture: $(LAYOUT).odb scripts/picture.tcl
	PICTURE_DEF=$(LAYOUT).def PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl

# The testbench's runs from design.json on the RTL with the simulator at core period PERIOD_NS, one log a run in
# build/bench_period/PERIOD_NS; BENCH_RUNS picks runs by test name
PERIOD_NS ?= $(CORE_PERIOD)
BENCH_RUNS ?=
BENCH_PERIOD_DIR ?= build/bench_period/$(PERIOD_NS)
.PHONY: bench-period
bench-period:
	mkdir -p $(BENCH_PERIOD_DIR)
	status=0; \
	while read -r name plusargs; do \
	  $(call SIM_RTL,kourou_udc_tb,$(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(PERIOD_NS)) \
	    > $(BENCH_PERIOD_DIR)/$$name.log 2>&1 && code=0 || code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_PERIOD_DIR)/$$name.log \
	    && ! grep -q 'BENCH FAIL\|^ERROR' $(BENCH_PERIOD_DIR)/$$name.log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name"; grep -m 5 -i 'error\|fail' $(BENCH_PERIOD_DIR)/$$name.log; status=1; \
	  fi; \
	done < <(python3 -c 'import json, sys; \
	  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  names = [r.split()[0].split("=")[1] for r in runs]; \
	  [print(n, r) for n, r in zip(names, runs) if not sys.argv[1:] or n in sys.argv[1:]]' $(BENCH_RUNS)); \
	exit $$status

# One case of the testbench alone, after the setup of run BENCH_TEST, on the RTL: make bench-case CASE=NAME; the
# log is build/bench_case/NAME.log
CASE ?=
BENCH_TEST ?= uas
BENCH_CASE_DIR ?= build/bench_case
.PHONY: bench-case
bench-case:
	test -n "$(CASE)"
	mkdir -p $(BENCH_CASE_DIR)
	$(call SIM_RTL,kourou_udc_tb,$(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) +test=$(BENCH_TEST) +case=$(CASE) \
	  +period_ns=$(PERIOD_NS)) > $(BENCH_CASE_DIR)/$(CASE).log 2>&1 && code=0 || code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_CASE_DIR)/$(CASE).log \
	  && ! grep -q 'BENCH FAIL\|^ERROR' $(BENCH_CASE_DIR)/$(CASE).log; then \
	  echo "PASS $(CASE)"; \
	else \
	  echo "FAIL $(CASE)"; grep -m 10 'ERROR\|FAIL\|Assertion\|assert' $(BENCH_CASE_DIR)/$(CASE).log; exit 1; \
	fi

# Sign-off's lock, design, testbench, mutant and coverage checks; items listed in signoff/pending leave it open, not failed
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Continuous integration: the bench checks, then the flow through placement with its constraint check in every mode,
# equivalence, early sign-off and floorplan check
ci: bench detail constraints equiv early check-floorplan

# Protocol models, outside CI
model:
	$(MAKE) -C model

# The project's own checks on the routed, sealed and filled layout, then the whole sign-off
SIGNOFF_ARGS ?=
signoff: $(LAYOUT).gds clock-check scan-check x-check netlist-bench bsdl-check pinout-check \
  utilization-check signal-layers check-islands
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; $(MAKE) current-density || status=1; \
	  $(MAKE) power-integrity || status=1; \
	  $(MAKE) returned-clock || status=1; exit $$status

# The release bars on the same build, after make signoff
.PHONY: release
RELEASE_ARGS ?=
release:
	signoff run $(SIGNOFF_CONFIG) --release $(RELEASE_ARGS) --out build/release

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW_DIR)

# Planted fault of the revision bits: a copy of the gate netlist with one version bit moved from its tie-low cell to its
# tie-high cell (bit 0, version 5h), which the boundary-scan run and the BSDL run must fail on
REVISION_FAULT_NETLIST ?= $(FLOW_DIR)/revision_fault.v
.PHONY: revision-fault-netlist
revision-fault-netlist: $(GATE_NETLIST) scripts/revision_fault.py
	python3 scripts/revision_fault.py $(GATE_NETLIST) $(REVISION_FAULT_NETLIST) --bit $(REVISION_FAULT_BIT)

# Spare-cell islands and revision pairs on a later database, the routed layout unless ISLAND_DB names another: the
# same masters, places and connections as the floorplan gave them. A metal fix names the spare cells that it uses in
# ISLAND_USED, one line a cell, tab-separated: island (spare_NN), cell, master, function, then PIN=NET for every signal
# pin, with - for an open pin. Those cells are held to the list, and every other spare stays tied and unused.
ISLAND_DB ?= $(LAYOUT).odb
ISLAND_USED ?=
.PHONY: check-islands
check-islands: $(ISLAND_DB) scripts/check_islands.tcl flow/spare_mix.tcl $(ISLAND_USED)
	ISLAND_DB=$(ISLAND_DB) ISLAND_USED=$(ISLAND_USED) REVISION_VERSION=$(REVISION_VERSION) \
	  $(PNR) scripts/check_islands.tcl 2>&1 \
	  | tee $(basename $(ISLAND_DB))_islands.log

# Planted fault of the island check: a copy of a database, the placed one unless ISLAND_FAULT_FROM names another, with
# island 07's tie cut (ISLAND_FAULT=tie) or the island removed (ISLAND_FAULT=island), which make check-islands
# ISLAND_DB=$(ISLAND_FAULT_DB) must fail on. ISLAND_FAULT=used wires island 02's multiplexer to two response bits,
# which passes only with ISLAND_USED=tests/cases/island_used_mux2.tsv, and ISLAND_FAULT=wired also puts an unused
# NAND2 input of that island on a response bit, which fails with that list too.
ISLAND_FAULT ?= tie
ISLAND_FAULT_FROM ?= $(FLOW_DIR)/3_5_place.odb
ISLAND_FAULT_DB ?= $(FLOW_DIR)/island_fault.odb
.PHONY: island-fault
island-fault: $(ISLAND_FAULT_FROM) scripts/island_fault.tcl
	ISLAND_FAULT=$(ISLAND_FAULT) ISLAND_FAULT_FROM=$(ISLAND_FAULT_FROM) ISLAND_FAULT_DB=$(ISLAND_FAULT_DB) \
	  $(PNR) scripts/island_fault.tcl

# Picture of the placed spare-cell islands by clock domain and of the revision cells, on the floorplan
.PHONY: island-picture
island-picture: $(FLOW_DIR)/3_5_place.odb scripts/island_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/island_picture.tcl
