# Lecce-PRU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

THREADS ?= 4
LANES ?= 3
RTL_LIST ?= flow/rtl.f
export THREADS LANES RTL_LIST

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -q

# Rerun a stage when the content of its inputs changes, never on file dates alone, because a fresh checkout has new dates.
STAMP := scripts/stamp.sh

# Sources
RTL_FILES := $(sort $(wildcard $(shell sed -e 's/\#.*//' $(RTL_LIST))))
SDC_FILES := constraints/func.sdc constraints/shift.sdc
STAGE_SCRIPTS := $(addprefix flow/,tech_setup.tcl synth.tcl floorplan.tcl pdn.tcl place.tcl cts.tcl route.tcl eco.tcl final.tcl handoff.tcl)
# Helpers of the routing, ECO and final stages alone
ROUTE_HELPERS := flow/route_helpers.tcl
FLOW_HELPERS := flow/settings.tcl $(filter-out $(STAGE_SCRIPTS) $(ROUTE_HELPERS),$(wildcard flow/*.tcl))
TOOL_VERSIONS = "$$(yosys -V)" "$$(openroad -version)"

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_FILES := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Stage outputs
TECH := build/tech
TECH_OUT := $(TECH)/padding.tcl $(TECH)/padded_masters.txt $(TECH)/rules.tcl $(TECH)/$(SRAM).lef $(TECH)/$(SRAM).lib
SYNTH_OUT := build/synth/lecce_pru.v build/synth/report.txt
FLOORPLAN_ODB := build/floorplan/1_floorplan.odb
PDN_ODB := build/pdn/2_pdn.odb
PLACE_ODB := build/place/3_place.odb

.PHONY: all tech synth floorplan pdn place lint count ci-flow check-place check-synth check-floorplan bench early early-place fourstate scan-shift scan-shift-place ci clean FORCE
all: place

tech: $(TECH_OUT)
synth: $(SYNTH_OUT)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACE_ODB)

# Tightened technology setup
$(TECH)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/tech_setup.tcl flow/settings.tcl $(KIT_FILES) -- $(TOOL_VERSIONS)

$(TECH_OUT) &: $(TECH)/inputs.sha256
	$(OPENROAD) flow/tech_setup.tcl 2>&1 | tee $(TECH)/tech_setup.log

# Synthesis
build/synth/inputs.sha256: $(TECH_OUT) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/synth.tcl flow/settings.tcl $(RTL_LIST) scripts/synth_report.tcl $(RTL_FILES) \
		$(TECH)/$(SRAM).lib $(TECH)/padded_masters.txt $(SLOW_LIB) -- LANES=$(LANES) $(TOOL_VERSIONS)

$(SYNTH_OUT) &: build/synth/inputs.sha256
	$(YOSYS) -l build/synth/yosys.log -c flow/synth.tcl

# Cell counts for each lane count
build/synth/lanes_%/inputs.sha256: $(TECH_OUT) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/synth.tcl flow/settings.tcl $(RTL_LIST) scripts/synth_report.tcl $(RTL_FILES) \
		$(TECH)/$(SRAM).lib $(TECH)/padded_masters.txt $(SLOW_LIB) -- LANES=$* $(TOOL_VERSIONS)

build/synth/lanes_%/report.txt: build/synth/lanes_%/inputs.sha256
	LANES=$* SYNTH_DIR=build/synth/lanes_$* $(YOSYS) -l build/synth/lanes_$*/yosys.log -c flow/synth.tcl

build/synth/count_%.txt: build/synth/lanes_%/report.txt
	cp $< $@

count: build/synth/count_4.txt build/synth/count_3.txt
	@head -n 20 $^

# Floorplan, power grid and placement
build/floorplan/inputs.sha256: $(SYNTH_OUT) $(TECH_OUT) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/floorplan.tcl $(FLOW_HELPERS) $(SDC_FILES) $(SYNTH_OUT) $(TECH_OUT) -- $(TOOL_VERSIONS)

$(FLOORPLAN_ODB): build/floorplan/inputs.sha256
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee build/floorplan/openroad.log

build/pdn/inputs.sha256: $(FLOORPLAN_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/pdn.tcl $(FLOW_HELPERS) $(SDC_FILES) $(FLOORPLAN_ODB) $(TECH_OUT) -- $(TOOL_VERSIONS)

$(PDN_ODB): build/pdn/inputs.sha256
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee build/pdn/openroad.log

build/place/inputs.sha256: $(PDN_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/place.tcl $(FLOW_HELPERS) $(SDC_FILES) $(PDN_ODB) $(TECH_OUT) -- $(TOOL_VERSIONS)

$(PLACE_ODB): build/place/inputs.sha256
	$(OPENROAD) flow/place.tcl 2>&1 | tee build/place/openroad.log

# Clock trees, routing, final database and hand-off views
CTS_ODB := build/cts/4_cts.odb
ROUTE_FIRST_PASS ?= 0
ROUTE_ROUNDS ?= 3
ECO_ANTENNA_ROUNDS ?= 2
export ROUTE_FIRST_PASS ROUTE_ROUNDS ECO_ANTENNA_ROUNDS
ROUTE_ODB := build/route/5_route.odb
ECO_ODB := build/eco/5_3_eco.odb
FINAL_GDS := build/final/lecce_pru.gds
FINAL_OUT := build/final/6_final.odb build/final/6_final.def build/final/lecce_pru.v $(FINAL_GDS)
HANDOFF_OUT := $(addprefix build/handoff/lecce_pru,.gds .lef .v _pwr.v _ss_100C_1v60.lib _ff_n40C_1v95.lib \
	_ss_100C_1v60.spef _ff_n40C_1v95.spef _func.sdc _shift.sdc _rule_check.log)
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

.PHONY: cts skew route eco final gds handoff
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_OUT)
gds: $(FINAL_GDS)
handoff: $(HANDOFF_OUT)

build/cts/inputs.sha256: $(PLACE_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/cts.tcl $(FLOW_HELPERS) $(SDC_FILES) $(PLACE_ODB) $(TECH_OUT) -- $(TOOL_VERSIONS)

# The tree and each mode's repair run in sessions of their own.
$(CTS_ODB): build/cts/inputs.sha256
	for step in tree func shift; do \
		CTS_STEP=$$step $(OPENROAD) flow/cts.tcl 2>&1 | tee build/cts/openroad_$$step.log; \
	done

# Core-domain skew over the flop and SRAM clock pins, at both corners
skew: $(CTS_ODB)
	SKEW_ODB=$(CTS_ODB) $(OPENROAD) scripts/clock_skew.tcl 2>&1 | tee build/cts/skew.log

build/route/inputs.sha256: $(CTS_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/route.tcl $(ROUTE_HELPERS) $(FLOW_HELPERS) $(SDC_FILES) $(CTS_ODB) $(TECH_OUT) -- ROUTE_FIRST_PASS=$(ROUTE_FIRST_PASS) ROUTE_ROUNDS=$(ROUTE_ROUNDS) $(TOOL_VERSIONS)

# The trunk pass, the global route and the detailed route run in sessions of their own.
$(ROUTE_ODB): build/route/inputs.sha256
	for step in trunk global detail; do \
		ROUTE_STEP=$$step $(OPENROAD) flow/route.tcl 2>&1 | tee build/route/openroad_$$step.log; \
	done

build/eco/inputs.sha256: $(ROUTE_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/eco.tcl $(ROUTE_HELPERS) $(FLOW_HELPERS) $(SDC_FILES) $(ROUTE_ODB) build/route/trunk_wires.tcl $(TECH_OUT) \
		-- ROUTE_FIRST_PASS=$(ROUTE_FIRST_PASS) ROUTE_ROUNDS=$(ROUTE_ROUNDS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) $(TOOL_VERSIONS)

# Extraction at each corner, the clock trim, the shift-mode and functional repairs, the
# trunk pass with the global route, the detailed route and the antenna rounds on it run in
# sessions of their own.
$(ECO_ODB): build/eco/inputs.sha256
	for step in slow fast trim shift repair trunk detail antenna; do \
		ECO_STEP=$$step $(OPENROAD) flow/eco.tcl 2>&1 | tee build/eco/openroad_$$step.log; \
	done

build/final/inputs.sha256: $(ECO_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/final.tcl scripts/stream_gds.py $(ROUTE_HELPERS) $(FLOW_HELPERS) $(ECO_ODB) $(TECH_OUT) $(KIT_GDS) \
		-- ROUTE_FIRST_PASS=$(ROUTE_FIRST_PASS) $(TOOL_VERSIONS) "$$(klayout -v)"

$(FINAL_OUT) &: build/final/inputs.sha256
	$(OPENROAD) flow/final.tcl 2>&1 | tee build/final/openroad.log

build/handoff/inputs.sha256: $(FINAL_OUT) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/handoff.tcl $(FLOW_HELPERS) $(SDC_FILES) $(FINAL_OUT) $(TECH_OUT) \
		scripts/reserved_track_shapes.tcl scripts/rule_check.tcl -- $(TOOL_VERSIONS)

# The slow corner goes first, because the constraint views read its parasitics.
# The rule check's report is a view whatever its verdict, which make signoff
# judges, so only a report without a verdict stops the hand-off.
$(HANDOFF_OUT) &: build/handoff/inputs.sha256
	for view in slow fast func shift netlist abstract; do \
		HANDOFF_VIEW=$$view $(OPENROAD) flow/handoff.tcl 2>&1 | tee build/handoff/openroad_$$view.log; \
	done
	cp $(FINAL_GDS) build/handoff/lecce_pru.gds
	CHECK_ODB=build/final/6_final.odb $(OPENROAD) scripts/rule_check.tcl > build/handoff/rule_check.tmp 2>&1 \
		|| tail -n 1 build/handoff/rule_check.tmp | grep -q '^rule_check: FAIL'
	mv build/handoff/rule_check.tmp build/handoff/lecce_pru_rule_check.log

# RTL lint
LINT_MODELS := -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
	-v $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

lint:
	@for lanes in 4 3; do \
		echo "lint: LANES=$$lanes"; \
		verilator --lint-only --timescale 1ns/1ps --top-module lecce_pru -GLANES=$$lanes scripts/lint.vlt $(LINT_MODELS) $(RTL_FILES); \
	done
	@echo "lint: clean"

# Checks on the placed database
CHECK_ODB ?= $(PLACE_ODB)
export CHECK_ODB

check-place: $(if $(filter $(PLACE_ODB),$(CHECK_ODB)),$(PLACE_ODB)) $(TECH_OUT)
	@mkdir -p build/flow/checks
	@status=0; \
	for mode in func shift; do \
		CHECK_MODE=$$mode $(OPENROAD) scripts/check_sdc.tcl 2>&1 | tee build/flow/checks/sdc_$$mode.log || status=1; \
	done; \
	$(OPENROAD) scripts/check_place.tcl 2>&1 | tee build/flow/checks/place.log || status=1; \
	if [ $$status -ne 0 ]; then echo "check-place: FAILED on $(CHECK_ODB)"; fi; \
	exit $$status

ci-flow: check-place check-floorplan

# Floorplan and scan targets held to the placed database
check-floorplan: $(if $(filter $(PLACE_ODB),$(CHECK_ODB)),$(PLACE_ODB)) $(TECH_OUT)
	@mkdir -p build/flow/checks
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/flow/checks/floorplan.log

# Manufacturability rules on the final database
# The check has a database variable of its own, because CHECK_ODB above is
# exported with the placed database and reaches every sub-make, such as the
# own checks of make signoff.
RULE_CHECK_ODB ?= build/final/6_final.odb
RULE_CHECK_LOG ?= build/flow/checks/rule_check.log

.PHONY: rule-check
rule-check: $(if $(filter build/final/6_final.odb,$(RULE_CHECK_ODB)),build/final/6_final.odb) $(TECH_OUT)
	@mkdir -p $(dir $(RULE_CHECK_LOG))
	CHECK_ODB=$(RULE_CHECK_ODB) $(OPENROAD) scripts/rule_check.tcl 2>&1 | tee $(RULE_CHECK_LOG)

# Rule check probe
# The trunk count of the rule check must rise on a copy of a routed database
# in which a clock net that drives a clock gate also drives a flop and has a
# met2 wire. Run it on a routed database: make rule-check-probe PROBE_ODB=...
PROBE_ODB ?= build/final/6_final.odb
PROBE_DIR := build/flow/checks/rule_check_probe
TRUNK_COUNT := sed -n 's|^rule_check: trunk wire segments off met3/met4: \([0-9][0-9]*\) .*|\1|p'

.PHONY: rule-check-probe
rule-check-probe: $(TECH_OUT)
	@mkdir -p $(PROBE_DIR)
	PROBE_ODB=$(PROBE_ODB) PROBE_OUT=$(PROBE_DIR)/probe.odb $(OPENROAD) scripts/rule_check_probe.tcl 2>&1 | tee $(PROBE_DIR)/probe.log
	CHECK_ODB=$(PROBE_ODB) $(OPENROAD) scripts/rule_check.tcl > $(PROBE_DIR)/rule_check_source.log 2>&1 || true
	CHECK_ODB=$(PROBE_DIR)/probe.odb $(OPENROAD) scripts/rule_check.tcl > $(PROBE_DIR)/rule_check_probe.log 2>&1 || true
	@before=$$($(TRUNK_COUNT) $(PROBE_DIR)/rule_check_source.log); \
	after=$$($(TRUNK_COUNT) $(PROBE_DIR)/rule_check_probe.log); \
	if [ -z "$$before" ] || [ -z "$$after" ]; then \
		echo "rule-check-probe: FAIL, the trunk count was not determined on both databases"; exit 1; \
	fi; \
	if [ "$$after" -le "$$before" ] || ! grep -q '^rule_check: FAIL' $(PROBE_DIR)/rule_check_probe.log; then \
		echo "rule-check-probe: FAIL, the rule check counts $$after trunk segments off met3/met4 on the probe and $$before on $(PROBE_ODB)"; exit 1; \
	fi; \
	echo "rule-check-probe: pass, the rule check counts $$after trunk segments off met3/met4 on the probe and $$before on $(PROBE_ODB)"

# Checks of the hand-off views
# Each check must print its PASS line and exit cleanly, so a crash, a missing
# file or a missing tool fails it. The flat figures of the Liberty check are
# removed first, so that a failed flat session cannot leave old ones behind.
VIEWS_DIR := build/flow/checks/views
STA := sta -no_init -no_splash -exit -threads $(THREADS)
VIEW_CORNERS := slow:ss_100C_1v60 fast:ff_n40C_1v95

.PHONY: check-views
check-views: $(FINAL_OUT) $(HANDOFF_OUT)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/*.log $(VIEWS_DIR)/liberty_*_flat.txt
	@status=0; failed=""; \
	run() { \
		check=$$1; shift; \
		if "$$@" 2>&1 | tee $(VIEWS_DIR)/$$check.log && grep -q '^check_views: .* PASS' $(VIEWS_DIR)/$$check.log; then :; \
		else status=1; failed="$$failed $$check"; fi; \
	}; \
	run gds env VIEWS_GDS=build/handoff/lecce_pru.gds VIEWS_ODB=build/final/6_final.odb VIEWS_LEF=build/handoff/lecce_pru.lef \
		$(OPENROAD) -python scripts/check_gds.py; \
	run lef env VIEWS_ODB=build/final/6_final.odb $(OPENROAD) scripts/check_lef.tcl; \
	for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; name=$${pair#*:}; \
		VIEWS_STEP=flat VIEWS_CORNER=$$corner $(STA) scripts/check_liberty.tcl 2>&1 | tee $(VIEWS_DIR)/liberty_$${name}_flat.log || true; \
		run liberty_$$name env VIEWS_STEP=model VIEWS_CORNER=$$corner $(STA) scripts/check_liberty.tcl; \
		run spef_$$name "$${PYTHON_EXE:-python-exe-unset}" scripts/check_spef.py \
			build/handoff/lecce_pru.v build/handoff/lecce_pru_$$name.spef $$name; \
	done; \
	grep -h '^check_views:' $(VIEWS_DIR)/*.log || true; \
	if [ $$status -ne 0 ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: every view check passed"

# Constraints held to the synthesised netlist
build/synth/lecce_pru.odb: $(SYNTH_OUT) $(TECH_OUT)
	$(OPENROAD) scripts/netlist_db.tcl 2>&1 | tee build/synth/netlist_db.log

check-synth: build/synth/lecce_pru.odb
	@mkdir -p build/flow/checks
	@status=0; \
	for mode in func shift; do \
		CHECK_ODB=build/synth/lecce_pru.odb CHECK_MODE=$$mode $(OPENROAD) scripts/check_sdc.tcl 2>&1 | tee build/flow/checks/synth_sdc_$$mode.log || status=1; \
	done; \
	exit $$status

# Sign-off checks that need no layout
SIGNOFF_CONFIG := signoff/lecce_pru.toml
SIGNOFF_CORES ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

early: $(SYNTH_OUT)
	signoff run $(SIGNOFF_CONFIG) --early build/synth/lecce_pru.v -j $(SIGNOFF_CORES) --out build/signoff/early

early-place: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early_place

# Four-state reset check in Icarus
fourstate:
	scripts/fourstate.sh

# Scan shift through every chain, on the final netlist unless SCAN_NETLIST names another
SCAN_NETLIST ?= build/final/lecce_pru.v
SCAN_CHAINS ?= build/place/scan_chains.rpt
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh

scan-shift-place: $(PLACE_ODB)
	SCAN_NETLIST=build/place/lecce_pru.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=build/flow/checks/scan_shift_place scripts/scan_shift.sh

# Standard-cell idle power against the workload, on the final netlist unless IDLE_NETLIST names another
# The default SPEF, the hand-off's slow-corner extraction, is used when it exists. One named on
# the command line or in the environment must exist. Power is read with the typical Liberty.
IDLE_NETLIST ?= build/final/lecce_pru.v
IDLE_SPEF ?= build/handoff/lecce_pru_ss_100C_1v60.spef

.PHONY: idle-power
idle-power:
	IDLE_OUT=build/idle_power scripts/idle_power.sh "$(IDLE_NETLIST)" "$(if $(filter file,$(origin IDLE_SPEF)),$(wildcard $(IDLE_SPEF)),$(IDLE_SPEF))"

# Full sign-off from a clean checkout
# The sign-off command runs first, then every check of the project's own.
# Each own check prints its figure, and the target fails when the command or
# any own check fails, after all have run. Misses stand in signoff/pending.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=
OWN_CHECKS_DIR := build/signoff/own
SPEF_SLOW := build/handoff/lecce_pru_ss_100C_1v60.spef
SPEF_FAST := build/handoff/lecce_pru_ff_n40C_1v95.spef

.PHONY: signoff utilization
signoff: $(FINAL_OUT) $(HANDOFF_OUT) $(TECH_OUT)
	@mkdir -p $(OWN_CHECKS_DIR)
	@status=0; failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(OWN_CHECKS_DIR)/signoff.log \
		|| { status=1; failed=" signoff"; }; \
	for check in rule-check antenna-gds scan-shift fourstate skew-final utilization idle-power check-views routing-budget layout-picture; do \
		echo "signoff: running $$check"; \
		if $(MAKE) --no-print-directory $$check > $(OWN_CHECKS_DIR)/$$check.log 2>&1; then \
			echo "signoff: $$check passed"; \
		else \
			echo "signoff: $$check FAILED, see $(OWN_CHECKS_DIR)/$$check.log"; \
			status=1; failed="$$failed $$check"; \
		fi; \
		grep -E "^(rule_check|antenna_gds|scan_shift|fourstate|skew|utilization|idle_power|check_views|routing_budget|layout_picture|congestion_picture):" $(OWN_CHECKS_DIR)/$$check.log | tail -n 12; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command and every own check passed"

# Core-domain skew on the final database with extracted parasitics
.PHONY: skew-final
skew-final: $(FINAL_OUT) $(HANDOFF_OUT)
	SKEW_ODB=build/final/6_final.odb SKEW_SPEF_SLOW=$(SPEF_SLOW) SKEW_SPEF_FAST=$(SPEF_FAST) \
		$(OPENROAD) scripts/clock_skew.tcl

# Logical nets through every gap between macros, against the usable tracks there
CROSSINGS_ODB ?= $(PLACE_ODB)
.PHONY: row-crossings
row-crossings: $(if $(filter $(PLACE_ODB),$(CROSSINGS_ODB)),$(PLACE_ODB))
	CROSSINGS_ODB=$(CROSSINGS_ODB) $(OPENROAD) scripts/row_crossings.tcl

# Routing budget by region on the first global route after the trees
# The routed wire of the final database joins the table once it exists.
BUDGET_OUT := build/flow/checks/budget
.PHONY: routing-budget
routing-budget: $(ROUTE_ODB)
	@mkdir -p $(BUDGET_OUT)
	@if [ -f build/final/6_final.odb ]; then \
		BUDGET_STEP=wire BUDGET_ODB=build/final/6_final.odb BUDGET_OUT=$(BUDGET_OUT) $(OPENROAD) scripts/routing_budget.tcl; \
		wire="BUDGET_WIRE=$(BUDGET_OUT)/routed_wire.tsv"; \
	else \
		echo "routing_budget: no final database, so the routed wire is not measured"; \
		wire=""; \
	fi; \
	env $$wire BUDGET_STEP=table BUDGET_ODB=build/route/5_1_global_first.odb BUDGET_CONGESTION=build/route/congestion.rpt \
		BUDGET_DENSITY=build/place/density.rpt BUDGET_OUT=$(BUDGET_OUT) $(OPENROAD) scripts/routing_budget.tcl

# Layout picture by unit with the routed wiring, and the first global route's congestion
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(TECH)/$(SRAM).lef

.PHONY: layout-picture
layout-picture: $(FINAL_OUT) $(TECH_OUT)
	@rm -f build/final/lecce_pru_layout.png build/route/congestion.png
	klayout -zz -r scripts/layout_picture.py -rd source=build/final/6_final.def \
		-rd png=build/final/lecce_pru_layout.png -rd lefs=$(PICTURE_LEFS)
	klayout -zz -r scripts/congestion_picture.py -rd report=build/route/congestion.rpt \
		-rd source=build/final/6_final.def -rd png=build/route/congestion.png -rd lefs=$(PICTURE_LEFS)

# Antenna check on the final GDS, with the cells' and macros' own layout
# It reads the technology LEF's rules and names the design's pins from the
# final database. The probe runs it on three small layouts: two must fail.
ANTENNA_OUT := build/flow/checks/antenna
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

.PHONY: antenna-gds antenna-gds-probe
antenna-gds: $(FINAL_OUT)
	@mkdir -p $(ANTENNA_OUT)
	ANTENNA_GDS=$(FINAL_GDS) ANTENNA_ODB=build/final/6_final.odb ANTENNA_TLEF=$(TECH_LEF) \
		ANTENNA_REPORT=$(ANTENNA_OUT)/antenna_gds.rpt ANTENNA_THREADS=$(THREADS) \
		openroad -python -exit scripts/antenna_gds.py

antenna-gds-probe:
	@rm -rf $(ANTENNA_OUT)/probe && mkdir -p $(ANTENNA_OUT)/probe
	@klayout -b -r scripts/antenna_gds_probe.py -rd out=$(ANTENNA_OUT)/probe
	@status=0; for case in bad_met1:1 good_diode:0 bad_late:1; do \
		name=$${case%%:*}; want=$${case##*:}; \
		ANTENNA_GDS=$(ANTENNA_OUT)/probe/$$name.gds ANTENNA_TLEF=$(TECH_LEF) ANTENNA_REPORT=$(ANTENNA_OUT)/probe/$$name.rpt \
			ANTENNA_THREADS=1 openroad -python -exit scripts/antenna_gds.py > $(ANTENNA_OUT)/probe/$$name.log 2>&1 && got=0 || got=1; \
		last=$$(grep '^antenna_gds: \(pass\|FAIL\),' $(ANTENNA_OUT)/probe/$$name.log | tail -n 1); \
		if [ $$got = $$want ] && { [ $$want = 0 ] || grep -q '^met1 side' $(ANTENNA_OUT)/probe/$$name.rpt; }; then \
			echo "antenna_gds_probe: $$name as expected: $$last"; \
		else \
			echo "antenna_gds_probe: FAIL, $$name gave exit $$got, expected $$want: $$last"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "antenna_gds_probe: pass, the check flags both bad layouts on met1 and passes the diode"

# Starting and final utilization by the plan's definition
UTILIZATION_ODB ?= build/final/6_final.odb
utilization: $(if $(filter build/final/6_final.odb,$(UTILIZATION_ODB)),build/final/6_final.odb)
	UTILIZATION_ODB=$(UTILIZATION_ODB) $(OPENROAD) scripts/utilization.tcl

# Bench with four lanes
# The sign-off builds the testbench with the block's default of three lanes.
# This target builds it with LANES=4, which BENCH_LANES_OVERRIDE passes on to
# the block, and runs the coefficient access test and then every run of the
# sign-off's bench. A run passes only when its last line is the bench's pass
# line, with no failure or failed assertion. The kit SRAM model is copied with
# its per-access messages off, and the clock gate cell comes from the kit's
# functional models.
BENCH_LANES4_OUT ?= build/bench_lanes4
BENCH_LANES4_RTL ?= $(RTL_FILES)
BENCH_LANES4_RUNS ?= "+test=coefficient_traffic +seed=41" $(BENCH_RUNS)
BENCH_LANES4_SECONDS ?= 300
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join("\"%s\"" % p for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: bench-lanes4
bench-lanes4:
	@mkdir -p $(BENCH_LANES4_OUT)
	@echo "bench_lanes4: preparing the SRAM model"
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v \
		> $(BENCH_LANES4_OUT)/$(SRAM).v
	@grep -q 'parameter VERBOSE = 0 ;' $(BENCH_LANES4_OUT)/$(SRAM).v
	@echo "bench_lanes4: compiling the testbench with LANES=4 in $(BENCH_LANES4_OUT)"
	@start=$$(date +%s); \
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-DFUNCTIONAL -DUNIT_DELAY= -DBENCH_LANES_OVERRIDE -GLANES=4 --top-module lecce_pru_tb -j $(THREADS) \
		--Mdir $(BENCH_LANES4_OUT)/obj -o lecce_pru_tb \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(BENCH_LANES4_OUT)/$(SRAM).v \
		$(BENCH_LANES4_RTL) $(BENCH_FILES) > $(BENCH_LANES4_OUT)/compile.log 2>&1 \
		|| { tail -n 30 $(BENCH_LANES4_OUT)/compile.log; echo "bench_lanes4: compile failed"; exit 1; }; \
	echo "bench_lanes4: compiled in $$(( $$(date +%s) - start )) s"
	@rm -rf $(BENCH_LANES4_OUT)/runs && mkdir -p $(BENCH_LANES4_OUT)/runs
	@status=0; failed=""; passed=0; \
	for run in $(BENCH_LANES4_RUNS); do \
		name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
		log="$(BENCH_LANES4_OUT)/runs/$$name.log"; \
		echo "bench_lanes4: running $$run"; \
		start=$$(date +%s); \
		rc=0; \
		timeout $(BENCH_LANES4_SECONDS) $(BENCH_LANES4_OUT)/obj/lecce_pru_tb $$run +period_ns=$(BENCH_PERIOD) +verilator+quiet \
			> "$$log" 2>&1 || rc=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		last=$$(grep -v -e '^- ' -e '^$$' "$$log" | tail -n 1 || true); \
		if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$$log"; then \
			echo "bench_lanes4: $$name passed in $$seconds s"; \
			passed=$$((passed + 1)); \
		else \
			{ grep -E 'BENCH FAIL|%Error' "$$log" || echo "$$last"; } | awk 'shown++ < 5'; \
			if [ $$rc -eq 124 ]; then echo "bench_lanes4: $$name timed out after $(BENCH_LANES4_SECONDS) s"; fi; \
			echo "bench_lanes4: $$name FAILED in $$seconds s with exit code $$rc, see $$log"; \
			status=1; failed="$$failed $$name"; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "bench_lanes4: $$passed passed, failed:$$failed"; exit 1; fi; \
	echo "bench_lanes4: $$passed runs passed with four lanes"

# Continuous integration
# The flow through placement runs beside the bench, so call this with -j.
ci: lint fourstate bench bench-lanes4 check-synth early ci-flow early-place scan-shift-place antenna-gds-probe
	@echo "ci: lint, fourstate, bench, bench-lanes4, check-synth, early, check-place, check-floorplan, early-place, scan-shift-place and antenna-gds-probe passed"
	@echo "11 passed, 0 failed"

clean:
	rm -rf build/tech build/synth build/floorplan build/pdn build/place build/flow/checks
