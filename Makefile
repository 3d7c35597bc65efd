# kourou-udc: synthesis, layout and sign-off
#
# The tools' commands are in tools/tools.mk; see tools/README.rst.

include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_DIR := build/flow
export FLOW_DIR

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := func shift mbist tap
FLOW_SCRIPTS := flow/platform.tcl flow/pads.tcl flow/scan.tcl flow/guides.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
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
$(ECO_SPEF): $(FLOW_DIR)/6_final.odb signoff/kourou_udc.toml
	signoff run signoff/kourou_udc.toml --only parasitics -D layout=6_final --out $(FLOW_DIR)/eco_signoff

# Timing ECO on the routed chip: repair on sign-off's parasitics, the router again over the changed nets, fill cells
eco: $(FLOW_DIR)/7_eco.odb
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_final.odb $(ECO_SPEF) flow/eco.tcl flow/scenes.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(PNR) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/7_eco.log

# The chip that the own checks, the views and sign-off read: release 2.1, release 2.0's routed chip after the
# metal-only fix, unless RELEASE=2.0 is given
RELEASE ?= 2.1
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ifeq ($(RELEASE),2.0)
  LAYOUT := $(FLOW_DIR)/7_eco
  SIGNOFF_CONFIG := signoff/kourou_udc.toml
  SOURCES_READY :=
  SOURCE_ROOT :=
  BSDL ?= doc/bsdl/kourou_udc_2_0.bsd
  REVISION_FAULT_BIT := 0
  REVISION_VERSION := 2
else ifeq ($(RELEASE),2.1)
  LAYOUT := $(ECO_DIR)/8_eco
  SIGNOFF_CONFIG := signoff/kourou_udc_eco2.toml
  SOURCES_READY := $(ECO_SRC)/applied
  SOURCE_ROOT := $(ECO_SRC)/
  BSDL ?= doc/bsdl/kourou_udc_2_1.bsd
  REVISION_FAULT_BIT := 2
  REVISION_VERSION := 3
else
  $(error RELEASE is 2.0 or 2.1, not $(RELEASE))
endif
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

# GDS with the kit's cell layouts, seal ring and fill
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_UM := 2600
gds: $(FLOW_DIR)/7_eco.gds
$(FLOW_DIR)/sealring.gds:
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd output=$@ 2>&1 | tee $(FLOW_DIR)/sealring.log
$(FLOW_DIR)/7_eco.gds $(ECO_DIR)/8_eco.gds: %.gds: %.odb $(FLOW_DIR)/sealring.gds scripts/gds.py scripts/fill.py
	python3 scripts/gds.py $*.def $(FLOW_DIR)/sealring.gds $*_merged.gds 2>&1 | tee $*_gds.log
	python3 scripts/fill.py $*_merged.gds $@ 2>&1 | tee -a $*_gds.log

# Core clock insertion and skew on the routed layout, and the trunk's width from the pad to the root
clock-check: $(LAYOUT).odb scripts/clock_check.tcl scripts/clock_trunk.py
	mkdir -p $(OWN_DIR)
	CLOCK_CHECK_DB=$(LAYOUT).odb $(PNR) scripts/clock_check.tcl 2>&1 | tee $(OWN_DIR)/clock_check.log
	python3 scripts/clock_trunk.py $(TECH_LEF) $(LAYOUT).def 2>&1 | tee $(OWN_DIR)/clock_trunk.log

# The project's own checks on the routed design, with their logs in build/owncheck
OWN_DIR := build/owncheck/$(RELEASE)
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECK_RTL = $(addprefix $(SOURCE_ROOT),$(RTL_FILES))
CHECK_BENCH = $(addprefix $(SOURCE_ROOT),$(BENCH_FILES))
GATE_NETLIST ?= $(LAYOUT).v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
NETLIST_RUNS := mbist jtag
X_CHECK_ARGS ?=

# Scan shift through every chain of the routed netlist at 40 ns, test mode loaded through the TAP
scan-check: $(GATE_NETLIST) $(SCAN_CHAINS) tests/scan_shift_tb.sv tb/jtag_driver.sv scripts/scan_lengths.py
	mkdir -p $(OWN_DIR)
	lengths=$$(python3 scripts/scan_lengths.py $(SCAN_CHAINS)); \
	$(call SIM_GATES,scan_shift_tb,$(CELL_MODELS) $(GATE_NETLIST) tb/jtag_driver.sv tests/scan_shift_tb.sv $$lengths) \
	  2>&1 | tee $(OWN_DIR)/scan_check.log
	grep -q '^SCAN PASS' $(OWN_DIR)/scan_check.log

# No pad drive or enable unknown once reset has acted, from X, on the RTL and on the routed netlist
x-check: $(SOURCES_READY) $(GATE_NETLIST) tests/x_check_tb.sv
	mkdir -p $(OWN_DIR)
	$(call SIM_RTL,x_check_tb,$(CELL_MODELS) $(CHECK_RTL) tests/x_check_tb.sv $(X_CHECK_ARGS)) 2>&1 | tee $(OWN_DIR)/x_check_rtl.log
	grep -q '^X CHECK PASS' $(OWN_DIR)/x_check_rtl.log
	$(call SIM_GATES,x_check_tb,$(CELL_MODELS) $(GATE_NETLIST) tests/x_check_tb.sv $(X_CHECK_ARGS)) 2>&1 \
	  | tee $(OWN_DIR)/x_check_netlist.log
	grep -q '^X CHECK PASS' $(OWN_DIR)/x_check_netlist.log

# The testbench's memory BIST and boundary-scan runs on the routed netlist, at zero delay
netlist-bench: $(GATE_NETLIST) $(SOURCES_READY)
	mkdir -p $(OWN_DIR)
	for test in $(NETLIST_RUNS); do \
	  $(call SIM_GATES,kourou_udc_tb,$(CELL_MODELS) $(GATE_NETLIST) $(CHECK_BENCH) +test=$$test +period_ns=8.695) 2>&1 \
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
	signoff run signoff/kourou_udc.toml --early $(FLOW_DIR)/3_5_place.def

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
VIEWS_DIR := build/views/$(RELEASE)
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
  $(CONSTRAINTS)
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
POWER_DIR := build/power_integrity/$(RELEASE)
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

# Picture of the placed layout for the run records
picture: $(FLOW_DIR)/3_5_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl

# Picture of the routed layout for the run records
layout-picture: $(LAYOUT).odb scripts/picture.tcl
	PICTURE_DEF=$(LAYOUT).def PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl

# Sign-off's lock, design, testbench, mutant and coverage checks; items listed in signoff/pending leave it open, not failed
bench: $(SOURCES_READY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Continuous integration: the bench checks, then the flow through placement with its constraint check in every mode,
# equivalence, early sign-off and floorplan check
ci: bench detail constraints equiv early check-floorplan

# Protocol models, outside CI
model:
	$(MAKE) -C model

# The project's own checks on the routed, sealed and filled layout, then the whole sign-off. Release 2.1 adds release
# 2.0's checksums, the changed masks, the equivalence proof against the patched RTL and the counts of its changes.
SIGNOFF_ARGS ?=
FIX_CHECKS := $(if $(filter 2.1,$(RELEASE)),release-2.0-check mask-changes eco-equiv eco-counts)
signoff: $(LAYOUT).gds $(FIX_CHECKS) clock-check scan-check x-check netlist-bench bsdl-check pinout-check \
  utilization-check signal-layers check-islands
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; $(MAKE) current-density || status=1; \
	  $(MAKE) power-integrity || status=1; exit $$status

# The release bars on the same build, after make signoff
.PHONY: release
release:
	signoff run $(SIGNOFF_CONFIG) --release --out build/release/$(RELEASE)

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW_DIR)

# Release 2.1: the metal-only fix on release 2.0's routed chip
#
# Release 2.0 is rebuilt from the frozen sources and held to the checksums of its signed-off build (closure_2_0) before
# anything else: its routed database, DEF, netlist and constraints, and its GDS geometry layer by layer. The patched RTL
# is synthesized to find the changed logic and for the equivalence proof. The change then goes onto a spare cell in
# the netlist, its new branches are routed in a scratch session with every other shape held, and they are spliced into
# the database. No cell is added, removed, resized or moved.
ECO_START := $(FLOW_DIR)/7_eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_LAYOUT := $(ECO_DIR)/8_eco
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
SPARES_USED := $(ECO_DIR)/spares_used.txt

# The RTL and testbench with the fix's patches applied, in a copy
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES)
	test -n "$(ECO_PATCHES)" || { echo "no patches in eco/" >&2; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# Synthesis of the patched RTL with the release's script and constraints
.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/applied $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(ECO_DIR)/reports
	rm -rf $(ECO_DIR)/synth_stages
	$(SYNTH) $@ $(ECO_DIR)/synth_stages $(ECO_DIR)/reports constraints/func.sdc $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/1_synth.log

# Compare points whose logic differs between the release's synthesis and the patched one
.PHONY: eco-points
eco-points: $(ECO_DIR)/points/points.txt
$(ECO_DIR)/points/points.txt: $(FLOW_DIR)/1_synth.v $(ECO_DIR)/1_synth.v tools/eco_points.sh scripts/core_netlist.py
	tools/eco_points.sh $(FLOW_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/points $(ECO_SRC)/rtl 2>&1 \
	  | tee $(ECO_DIR)/points.log

# Release 2.0's routed chip, rebuilt, against the checksums of its signed-off build
RELEASE_2_0_CHECKED := $(FLOW_DIR)/release_2_0.checked
.PHONY: release-2.0-check
release-2.0-check: $(RELEASE_2_0_CHECKED)
$(RELEASE_2_0_CHECKED): $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.gds eco/release_2_0.sha256 eco/release_2_0_gds.sha256 \
  scripts/gds_layers.py
	rm -f $@
	cd $(FLOW_DIR) && sha256sum --check $(CURDIR)/eco/release_2_0.sha256
	python3 scripts/gds_layers.py compare $(FLOW_DIR)/7_eco.gds eco/release_2_0_gds.sha256 --processes 4 2>&1 \
	  | tee $(FLOW_DIR)/release_2_0_gds.log
	touch $@

# The fix in the netlist: the spare cell of the nearest island, its pins joined, and the stubs of pins that leave a net
.PHONY: eco-spares eco-scratch eco-splice eco-final eco-gds
eco-spares: $(ECO_DIR)/8_1_spares.odb
$(ECO_DIR)/8_1_spares.odb $(SPARES_USED) &: $(RELEASE_2_0_CHECKED) $(ECO_DIR)/points/points.txt flow/spare_fix.tcl \
  flow/wires.tcl $(FLOW_SCRIPTS)
	mkdir -p $(ECO_DIR)/reports
	ECO_DIR=$(ECO_DIR) $(PNR) flow/spare_fix.tcl 2>&1 | tee $(ECO_DIR)/8_1_spares.log

# The new branches, routed with every other shape held
eco-scratch: $(ECO_DIR)/8_2_scratch.odb
$(ECO_DIR)/8_2_scratch.odb $(ECO_DIR)/branches.txt &: $(ECO_DIR)/8_1_spares.odb flow/spare_route.tcl flow/wires.tcl \
  $(FLOW_SCRIPTS)
	ECO_DIR=$(ECO_DIR) $(PNR) flow/spare_route.tcl 2>&1 | tee $(ECO_DIR)/8_2_scratch.log

# The branches in the fix's database, each changed net checked to keep its old metal and join its pins
eco-splice: $(ECO_DIR)/8_3_splice.odb
$(ECO_DIR)/8_3_splice.odb: $(ECO_DIR)/8_2_scratch.odb $(ECO_DIR)/branches.txt flow/spare_splice.tcl flow/wires.tcl \
  $(FLOW_SCRIPTS)
	ECO_DIR=$(ECO_DIR) $(PNR) flow/spare_splice.tcl 2>&1 | tee $(ECO_DIR)/8_3_splice.log

# Final views of release 2.1; its GDS is made as release 2.0's, by the rule above
eco-final: $(ECO_LAYOUT).odb
$(ECO_LAYOUT).odb: $(ECO_DIR)/8_3_splice.odb flow/spare_final.tcl flow/scenes.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	ECO_DIR=$(ECO_DIR) $(PNR) flow/spare_final.tcl 2>&1 | tee $(ECO_LAYOUT).log
eco-gds: $(ECO_LAYOUT).gds

# The final netlist against the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_LAYOUT).odb $(ECO_SRC)/applied
	$(EQUIV) $(ECO_LAYOUT).v $(ECO_DIR)/equiv $(ECO_RTL_FILES)

# Cells and nets that the fix changed, counted from the DEF of each database
.PHONY: eco-counts
eco-counts: $(ECO_LAYOUT).odb scripts/eco_counts.py
	mkdir -p $(ECO_DIR)/counts
	python3 scripts/eco_counts.py $(ECO_START).def $(ECO_LAYOUT).def --lists $(ECO_DIR)/counts 2>&1 | tee $(ECO_DIR)/counts.log

# Planted fault of the revision bits: a copy of the gate netlist with one version bit moved from its tie-low cell to its
# tie-high cell (bit 2 of release 2.1, bit 0 of release 2.0), which the boundary-scan run and the BSDL run must fail on
REVISION_FAULT_NETLIST ?= $(FLOW_DIR)/revision_fault.v
.PHONY: revision-fault-netlist
revision-fault-netlist: $(GATE_NETLIST) scripts/revision_fault.py
	python3 scripts/revision_fault.py $(GATE_NETLIST) $(REVISION_FAULT_NETLIST) --bit $(REVISION_FAULT_BIT)

# Spare-cell islands and revision pairs on a later database, the routed layout unless ISLAND_DB names another: the
# same masters, places and connections as the floorplan gave them. A metal fix names the spare cells that it uses in
# ISLAND_USED, one line a cell, tab-separated: island (spare_NN), cell, master, function, then PIN=NET for every signal
# pin, with - for an open pin. Those cells are held to the list, and every other spare stays tied and unused.
ISLAND_DB ?= $(LAYOUT).odb
ISLAND_USED ?= $(if $(filter 2.1,$(RELEASE)),$(SPARES_USED))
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

# Release 2.0's GDS geometry as a checksum for each layer and datatype, so that a rebuilt base and a metal fix are
# held to the signed-off masks rather than to a GDS that a changed cell view, fill script or tool would make again.
# The record is committed, and GDS_RECORD_SOURCE names the build in its header. On a finished build in another
# FLOW_DIR, give make -o that build's 7_eco.gds, because the GDS rule reaches back to the whole flow and would run it
# there again for any newer script.
GDS_RECORD := eco/release_2_0_gds.sha256
GDS_RECORD_SOURCE ?= $(FLOW_DIR)/7_eco.gds
GDS_PROCESSES := 4
.PHONY: gds-record gds-base-check
gds-record: $(FLOW_DIR)/7_eco.gds scripts/gds_layers.py
	python3 scripts/gds_layers.py record $< $(GDS_RECORD) --source "$(GDS_RECORD_SOURCE)" --processes $(GDS_PROCESSES)

# The rebuilt release 2.0 against its record
gds-base-check: $(FLOW_DIR)/7_eco.gds scripts/gds_layers.py $(GDS_RECORD)
	mkdir -p $(OWN_DIR)
	python3 scripts/gds_layers.py compare $< $(GDS_RECORD) --processes $(GDS_PROCESSES) 2>&1 \
	  | tee $(OWN_DIR)/gds_base_check.log

# Mask-change list of the metal fix: the layers of its GDS that differ from release 2.0's record, which must all lie
# within Metal1 to Metal4 and Via1 to Via3, and at least one of which must differ
MASK_GDS ?= $(ECO_LAYOUT).gds
MASK_LIST ?= $(ECO_DIR)/mask_changes.txt
.PHONY: mask-changes
mask-changes: $(MASK_GDS) scripts/gds_layers.py $(GDS_RECORD)
	mkdir -p $(dir $(MASK_LIST))
	python3 scripts/gds_layers.py changes $(MASK_GDS) $(GDS_RECORD) $(MASK_LIST) --processes $(GDS_PROCESSES) 2>&1 \
	  | tee $(basename $(MASK_LIST)).log

# Planted fault of the mask-change list: a copy of release 2.0's GDS with one square on Activ, which make mask-changes
# MASK_GDS=$(MASK_FAULT_GDS) must fail on. With MASK_FAULT_LAYER=10/0 and a place free of Metal2 it must pass.
MASK_FAULT_FROM ?= $(FLOW_DIR)/7_eco.gds
MASK_FAULT_LAYER ?= 1/0
MASK_FAULT_PLACE ?= 700 700
MASK_FAULT_GDS ?= build/mask_fault/mask_fault.gds
.PHONY: mask-fault
mask-fault: $(MASK_FAULT_FROM) scripts/mask_fault.py
	mkdir -p $(dir $(MASK_FAULT_GDS))
	python3 scripts/mask_fault.py $(MASK_FAULT_FROM) $(MASK_FAULT_GDS) $(MASK_FAULT_LAYER) $(MASK_FAULT_PLACE)
