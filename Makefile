include tools/tools.mk
include tools/sim.mk

# Every stage runs on a fixed number of threads, so that a rebuild repeats
# the recorded layout.
THREADS := 8
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# build is a link to a cache folder; a fresh checkout gets a plain folder
BUILD := $(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir build; fi; echo build)
OUT := $(BUILD)/sie
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FINAL := $(OUT)/layout/8_final
CLOCK_STAGES := $(OUT)/layout/6_cts $(FINAL)
FLOORPLAN_DEF := $(OUT)/layout/2_floorplan.def
PLACED_DEF := $(OUT)/layout/5_place.def
SCAN_CHAINS := $(OUT)/layout/scan_chains.csv
BUMP_MAP := $(OUT)/layout/bumps.csv
SIGNOFF_CONFIG := signoff/sie.toml
OTHER_WINDOW := $(BUILD)/signoff/sie_set/report.json

SIGNATURES := $(OUT)/signatures
LOGS := $(OUT)/logs
LAYOUT := $(OUT)/layout
SDC_FUNC := constraints/sie_func.sdc
SDC_SHIFT := constraints/sie_shift.sdc
NETLIST := $(OUT)/synth/sie.v
PLACED_NETLIST := $(OUT)/equiv/placed.v

# A stage reruns only when the content of its inputs changes. Each signature
# is a hash of those inputs and the tool versions, and is rewritten only when
# the hash moves, so that its date changes only then. The inputs' names stay
# out of it, so that a build folder keeps its stages when it is moved.
define sign
	@mkdir -p $(dir $(1))
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(2) | cut -d ' ' -f 1; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# the spare-cell islands; SPARE_ISLANDS= lays the block out without spares
SPARE_ISLANDS ?= flow/spare_islands.csv
SPARE_LIST := $(LAYOUT)/spares.csv
USED_SPARES :=
CLOCK_ESTIMATE := $(LAYOUT)/6_cts_clock.csv
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
BRIDGE_LIST := tests/bridge/bridge.f

USED_OPTION = $(if $(USED_SPARES),--used $(USED_SPARES))

STAGE_ENV = DESIGN_NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) STAGE_OUT=$(LAYOUT) THREADS=$(THREADS) \
	CLOCK_ROUTING=$(CLOCK_ROUTING) SPARE_ISLANDS=$(SPARE_ISLANDS) SPARE_LIST=$(LAYOUT)/spares.csv

.PHONY: check-spares-cases spare-trial check-spares spare-mix unit-slack clock-paths release-2.0 period-probe check-gate-timing release-1.1 power-split load-share start-clear-sim result-idle-sim set-power check-ir all check-tools views macro-lib check-views check-cells synth floorplan pdn scan place cts route final eco check-place check-clock check-floorplan equiv early bumps check-bumps scan-sim scan-sim-final xcheck bridge-sim mutant-proof ci signoff signoff-run model clean FORCE

all: place

check-tools:
	@for command in $(SYNTH) $(PNR) $(EQUIV) $(SIM) signoff verilator python3; do \
		command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "missing: $(FLOW_HOME)/platforms/asap7"; exit 1; }

# synthesis
synth: $(NETLIST)

$(SIGNATURES)/synth: FORCE
	$(call sign,$@,design.json $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(SIGNATURES)/synth
	@mkdir -p $(OUT)/synth $(LOGS)
	$(call synth_command,$(OUT)/synth,$(SDC_FUNC),$(RTL)) > $(LOGS)/1_synth.log 2>&1
	python3 scripts/cell_mix.py $@

# layout, one script per stage
floorplan: $(LAYOUT)/2_floorplan.odb
pdn: $(LAYOUT)/3_pdn.odb
scan: $(LAYOUT)/4_scan.odb
place: $(LAYOUT)/5_place.odb

$(SIGNATURES)/floorplan: $(NETLIST) FORCE
	$(call sign,$@,$(NETLIST) flow/setup.tcl flow/floorplan.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk)

$(SIGNATURES)/pdn: $(LAYOUT)/2_floorplan.odb FORCE
	$(call sign,$@,$(LAYOUT)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk)

$(SIGNATURES)/scan: $(LAYOUT)/3_pdn.odb FORCE
	$(call sign,$@,$(LAYOUT)/3_pdn.odb flow/setup.tcl flow/scan.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk)

$(SIGNATURES)/place: $(LAYOUT)/4_scan.odb FORCE
	$(call sign,$@,$(LAYOUT)/4_scan.odb flow/setup.tcl flow/place.tcl flow/spares.tcl flow/spare_mix.csv $(SPARE_ISLANDS) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk)

$(LAYOUT)/2_floorplan.odb $(LAYOUT)/2_floorplan.def &: $(SIGNATURES)/floorplan
	@mkdir -p $(LAYOUT) $(LOGS)
	$(STAGE_ENV) $(call stage_command,flow/floorplan.tcl) > $(LOGS)/2_floorplan.log 2>&1

$(LAYOUT)/3_pdn.odb $(LAYOUT)/3_pdn.def $(LAYOUT)/bumps.csv &: $(SIGNATURES)/pdn
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/2_floorplan.odb $(call stage_command,flow/pdn.tcl) > $(LOGS)/3_pdn.log 2>&1

$(LAYOUT)/4_scan.odb $(LAYOUT)/4_scan.def &: $(SIGNATURES)/scan
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/3_pdn.odb $(call stage_command,flow/scan.tcl) > $(LOGS)/4_scan.log 2>&1

$(LAYOUT)/5_place.odb $(LAYOUT)/5_place.def $(LAYOUT)/spares.csv &: $(SIGNATURES)/place
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/4_scan.odb $(call stage_command,flow/place.tcl) > $(LOGS)/5_place.log 2>&1

# clock tree, routing and the finished layout
cts: $(LAYOUT)/6_cts.odb
route: $(LAYOUT)/7_route.odb
final: $(LAYOUT)/8_final.gds
eco: $(LAYOUT)/9_eco.gds

TIMING_SCRIPTS := flow/setup.tcl flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk

$(SIGNATURES)/cts: $(LAYOUT)/5_place.odb FORCE
	$(call sign,$@,$(LAYOUT)/5_place.odb $(LAYOUT)/spares.csv flow/cts.tcl flow/clock_arrival.tcl flow/clock_balance.tcl $(CTS_SETUP) $(CLOCK_ROUTING) $(TIMING_SCRIPTS))

$(SIGNATURES)/route: $(LAYOUT)/6_cts.odb FORCE
	$(call sign,$@,$(LAYOUT)/6_cts.odb flow/route.tcl flow/pin_columns.tcl $(CLOCK_ROUTING) $(TIMING_SCRIPTS))

$(SIGNATURES)/final: $(LAYOUT)/7_route.odb FORCE
	$(call sign,$@,$(LAYOUT)/7_route.odb flow/finish.tcl flow/clock_arrival.tcl flow/clock_balance.tcl $(TIMING_SCRIPTS))

$(SIGNATURES)/eco: $(LAYOUT)/8_final.odb FORCE
	$(call sign,$@,$(LAYOUT)/8_final.odb flow/eco.tcl flow/pin_columns.tcl $(TIMING_SCRIPTS) $(ECO_SPEF))

$(LAYOUT)/6_cts.odb $(LAYOUT)/6_cts.def &: $(SIGNATURES)/cts
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/5_place.odb CTS_OPTIONS='$(CTS_OPTIONS)' CTS_SETUP=$(CTS_SETUP) $(call stage_command,flow/cts.tcl) > $(LOGS)/6_cts.log 2>&1

$(LAYOUT)/7_route.odb $(LAYOUT)/7_route.def &: $(SIGNATURES)/route
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/6_cts.odb $(call stage_command,flow/route.tcl) > $(LOGS)/7_route.log 2>&1

$(LAYOUT)/8_final.odb $(LAYOUT)/8_final.def $(LAYOUT)/8_final.v &: $(SIGNATURES)/final
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/7_route.odb $(call stage_command,flow/finish.tcl) > $(LOGS)/8_final.log 2>&1

# The ECO round repairs the routed database. It reads sign-off's parasitics
# when ECO_SPEF names them, and extracts its own otherwise.
$(LAYOUT)/9_eco.odb $(LAYOUT)/9_eco.def $(LAYOUT)/9_eco.v &: $(SIGNATURES)/eco
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/8_final.odb ECO_SPEF=$(ECO_SPEF) $(call stage_command,flow/eco.tcl) > $(LOGS)/9_eco.log 2>&1

# GDS from the DEF and the cell libraries' layouts
$(LAYOUT)/%.gds: $(LAYOUT)/%.def flow/gds_merge.py
	klayout -zz -rd layout_def=$< -rd layout_gds=$@ -r flow/gds_merge.py > $(LOGS)/$*_gds.log 2>&1

# Sign-off counts the register files at the specification's fixed power, so
# it reads a copy of their Liberty without power data.
MACRO_LIB := $(OUT)/views/fakeregfile_128x64.lib

macro-lib: $(MACRO_LIB)

$(MACRO_LIB): scripts/macro_liberty.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

# hand-off views of the finished layout: GDS, abstract, netlist, parasitics,
# the constraints of each mode as written from the layout, a timing model of
# each mode and corner, and the bump map
HANDOFF := $(OUT)/handoff
VIEW_WORK := $(OUT)/views_work
MODELS := func_SS func_TT func_FF shift_SS shift_FF
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,sie.gds sie.lef sie.v sie.spef sie_func.sdc sie_shift.sdc sie_bumps.csv sie_spares.csv) \
	$(foreach model,$(MODELS),$(HANDOFF)/sie_$(model).lib)
VIEW_ENV = STAGE_IN=$(FINAL).odb VIEW_OUT=$(HANDOFF) VIEW_WORK=$(VIEW_WORK) THREADS=$(THREADS)

views: check-views

check-views: $(HANDOFF_VIEWS)
	python3 scripts/check_views.py --def $(FINAL).def --lef $(HANDOFF)/sie.lef \
		--netlist $(HANDOFF)/sie.v --spef $(HANDOFF)/sie.spef \
		$(foreach model,$(MODELS),--lib $(subst _,:,$(model))=$(HANDOFF)/sie_$(model).lib) \
		--sdc $(SDC_FUNC)=$(HANDOFF)/sie_func.sdc --sdc $(SDC_SHIFT)=$(HANDOFF)/sie_shift.sdc

$(SIGNATURES)/views: $(FINAL).odb FORCE
	$(call sign,$@,$(FINAL).odb flow/views.tcl tools/tools.mk)

$(HANDOFF)/sie.lef $(HANDOFF)/sie.v $(HANDOFF)/sie.spef &: $(SIGNATURES)/views
	@mkdir -p $(HANDOFF) $(LOGS)
	$(VIEW_ENV) $(call stage_command,flow/views.tcl) > $(LOGS)/views.log 2>&1

$(SIGNATURES)/view_%: $(HANDOFF)/sie.spef FORCE
	$(call sign,$@,$(FINAL).odb $(HANDOFF)/sie.spef flow/views_model.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk)

.PRECIOUS: $(SIGNATURES)/view_%

# mode_corner
$(HANDOFF)/sie_%.lib: $(SIGNATURES)/view_%
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_PART=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEW_SDC=constraints/sie_$(word 1,$(subst _, ,$*)).sdc $(call stage_command,flow/views_model.tcl) > $(LOGS)/views_$*.log 2>&1

# The constraints are written at SS, so the port budgets name the register
# nearest the mean clock arrival at that corner.
$(HANDOFF)/sie_%.sdc: $(SIGNATURES)/view_%
	$(VIEW_ENV) VIEW_PART=sdc VIEW_MODE=$* VIEW_CORNER=SS VIEW_SDC=constraints/sie_$*.sdc \
		$(call stage_command,flow/views_model.tcl) > $(LOGS)/views_$*_sdc.log 2>&1

$(HANDOFF)/sie.gds: $(FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/sie_spares.csv: $(SPARE_LIST) $(USED_SPARES)
	@mkdir -p $(HANDOFF)
	python3 scripts/spare_map.py --spares $(SPARE_LIST) $(USED_OPTION) --output $@

$(HANDOFF)/sie_bumps.csv: $(BUMP_MAP)
	@mkdir -p $(HANDOFF)
	cp $< $@

# checks of the placed design
$(PLACED_NETLIST): $(LAYOUT)/5_place.odb
	@mkdir -p $(dir $@)
	$(call netlist_command,$<,$@) > $(LOGS)/placed_netlist.log 2>&1

check-place: $(LAYOUT)/5_place.odb $(PLACED_NETLIST) $(SPARE_LIST)
	$(STAGE_ENV) STAGE_IN=$< CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) $(call stage_command,flow/check_placed.tcl) > $(LOGS)/check_placed_func.log 2>&1
	$(STAGE_ENV) STAGE_IN=$< CHECK_MODE=shift CHECK_SDC=$(SDC_SHIFT) $(call stage_command,flow/check_placed.tcl) > $(LOGS)/check_placed_shift.log 2>&1
	@comm -12 <(sort $(LAYOUT)/unconstrained_func.txt) <(sort $(LAYOUT)/unconstrained_shift.txt) > $(LAYOUT)/unconstrained.txt
	@if [ -s $(LAYOUT)/unconstrained.txt ]; then echo "endpoints timed in no mode:"; head $(LAYOUT)/unconstrained.txt; exit 1; fi
	python3 scripts/cell_mix.py $(PLACED_NETLIST)

# skew, register file clock lead and tree slew, on the built tree and on the
# routed one
check-clock: $(addsuffix .odb,$(CLOCK_STAGES))
	@mkdir -p $(LOGS)
	@for stage in $(CLOCK_STAGES); do \
		log=$(LOGS)/clock_$$(basename $$stage).log; \
		echo "clock report of $$stage.odb"; \
		estimate=; if [ $$stage = $(FINAL) ]; then estimate=$(CLOCK_ESTIMATE); fi; \
		$(STAGE_ENV) STAGE_IN=$$stage.odb CLOCK_REPORT=$${stage}_clock.csv CLOCK_ESTIMATE=$$estimate CTS_SETUP=$(CTS_SETUP) $(call stage_command,flow/clock_report.tcl) > $$log 2>&1 || { tail -n 4 $$log; exit 1; }; \
	done
	@tail -n 8 $(LOGS)/clock_$(notdir $(FINAL)).log
	python3 scripts/clock_wire.py $(FINAL).def | tee $(LOGS)/clock_wire.log

# the clock gates' enables as a path group of their own, on the final layout
check-gate-timing: $(FINAL).odb
	@mkdir -p $(LOGS)
	$(STAGE_ENV) STAGE_IN=$(FINAL).odb GATE_TIMING_SPEF=$(FINAL)_gates.spef GATE_TIMING_REPORT=$(FINAL)_gates.rpt \
		$(call stage_command,flow/gate_timing.tcl) > $(LOGS)/gate_timing.log 2>&1 || { tail -n 3 $(LOGS)/gate_timing.log; exit 1; }
	@head -n 6 $(FINAL)_gates.rpt

check-floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF) $(SPARE_LIST)
	python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --spares $(SPARE_LIST) $(USED_OPTION) $(PLACED_DEF)

# every spare of the placement stage's list in the final layout, unmoved and
# unresized, and tied and unconnected unless the change's list of used spares
# names it
check-spares: $(FINAL).odb $(SPARE_LIST) $(USED_SPARES)
	@mkdir -p $(LOGS)
	$(STAGE_ENV) STAGE_IN=$(FINAL).odb SPARE_LIST=$(SPARE_LIST) SPARE_MIX=flow/spare_mix.csv SPARE_USED=$(USED_SPARES) \
		$(call stage_command,flow/check_spares.tcl) > $(LOGS)/check_spares.log 2>&1 || { tail -n 20 $(LOGS)/check_spares.log; exit 1; }
	@tail -n 1 $(LOGS)/check_spares.log

# the spare check on its own small layouts, each good one passing and each
# bad one failing with its message
check-spares-cases:
	@mkdir -p $(OUT)/spare_cases
	THREADS=$(THREADS) bash tests/spares/cases.sh tests/cases/spares $(OUT)/spare_cases \
		'$(call stage_command,tests/spares/case_db.tcl)' '$(call stage_command,flow/check_spares.tcl)'

# the control logic by function class, the slack and extent of each unit, and
# the clock tree cell by cell, from which the spares and the tree are planned
# (plan, Release 3.1)
spare-mix: $(FINAL).v
	python3 scripts/spare_mix.py $< --csv $(LAYOUT)/spare_mix.csv | tee $(LOGS)/spare_mix.log

unit-slack: $(FINAL).odb
	$(STAGE_ENV) STAGE_IN=$< UNIT_SLACK=$(LAYOUT)/unit_slack.csv $(call stage_command,flow/unit_slack.tcl) > $(LOGS)/unit_slack.log 2>&1
	@cat $(LAYOUT)/unit_slack.csv

# the set update loop's worst setup slack at SS by endpoint, on the placed
# design with the placement estimate and on the final layout with its
# extraction (plan, Release 4.0, Set update loop)
.PHONY: loop-slack-place loop-slack

loop-slack-place: $(LAYOUT)/5_place.odb
	$(STAGE_ENV) STAGE_IN=$< LOOP_PARASITICS=placed LOOP_REPORT=$(LAYOUT)/5_place_loop.csv \
		$(call stage_command,flow/loop_slack.tcl) > $(LOGS)/loop_place.log 2>&1 || { tail -n 5 $(LOGS)/loop_place.log; exit 1; }
	@grep -E ' ps ' $(LOGS)/loop_place.log

loop-slack: $(FINAL).odb
	$(STAGE_ENV) STAGE_IN=$< LOOP_PARASITICS=routed LOOP_REPORT=$(FINAL)_loop.csv \
		$(call stage_command,flow/loop_slack.tcl) > $(LOGS)/loop_final.log 2>&1 || { tail -n 5 $(LOGS)/loop_final.log; exit 1; }
	@grep -E ' ps ' $(LOGS)/loop_final.log

clock-paths: $(addsuffix .odb,$(CLOCK_STAGES))
	@for stage in $(CLOCK_STAGES); do \
		$(STAGE_ENV) STAGE_IN=$$stage.odb CLOCK_PATHS=$${stage}_paths CTS_SETUP=$(CTS_SETUP) $(call stage_command,flow/clock_paths.tcl) > $(LOGS)/clock_paths_$$(basename $$stage).log 2>&1; \
	done
	python3 scripts/clock_paths.py $(LAYOUT)/6_cts_paths --against $(FINAL)_paths | tee $(LOGS)/clock_paths.log

# a trial metal-only change on the routed database, its clock report and the
# base layers against the final layout's (plan, Release 3.1, Trial change)
TRIAL := $(LAYOUT)/9_spare_trial

spare-trial: $(FINAL).odb $(FINAL).def $(SPARE_LIST)
	$(STAGE_ENV) STAGE_IN=$(FINAL).odb $(call stage_command,flow/spare_trial.tcl) > $(LOGS)/spare_trial.log 2>&1 || { tail -n 5 $(LOGS)/spare_trial.log; exit 1; }
	@grep -E 'trial at|gated spare' $(LOGS)/spare_trial.log $(TRIAL).rpt
	$(STAGE_ENV) STAGE_IN=$(TRIAL).odb CLOCK_REPORT=$(TRIAL)_clock.csv CLOCK_ESTIMATE= CTS_SETUP=$(CTS_SETUP) \
		$(call stage_command,flow/clock_report.tcl) > $(LOGS)/clock_spare_trial.log 2>&1 || { tail -n 4 $(LOGS)/clock_spare_trial.log; exit 1; }
	@grep -E '^(SS|FF|TT):|clock tree' $(LOGS)/clock_spare_trial.log
	python3 scripts/check_base.py --base $(FINAL).def --change $(TRIAL).def

# SLVT share of the final netlist
check-cells: $(FINAL).v
	python3 scripts/cell_mix.py $<

equiv: $(PLACED_NETLIST)
	$(call equiv_command,$(OUT)/equiv/job,$<,$(OUT)/synth/stages,$(RTL)) > $(LOGS)/equiv.log 2>&1

early: $(LAYOUT)/5_place.def macro-lib
	signoff run signoff/sie.toml --early $<

# source points of the grid under the bump map, for the drop analysis
bumps: $(LAYOUT)/3_pdn.def
	python3 scripts/bump_sources.py $< $(LAYOUT)/bumps.csv signoff/sie.bumps.toml

check-bumps: $(LAYOUT)/3_pdn.def
	python3 scripts/bump_sources.py $< $(LAYOUT)/bumps.csv $(OUT)/sie.bumps.toml
	@cmp -s $(OUT)/sie.bumps.toml signoff/sie.bumps.toml || { echo "signoff/sie.bumps.toml is older than the grid: run make bumps"; exit 1; }

# own simulations: scan shift through every chain, and no unknown control
# output after reset on the RTL and the synthesized netlist
SIM_OUT := $(OUT)/sim
SIM_THREADS ?= 2
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST ?= $(PLACED_NETLIST)
FINAL_NETLIST := $(FINAL).v
SCAN_SEED ?= 1
XCHECK_SEED ?= 1
BRIDGE_SEED ?= 1

# log, file list, top, seed, name of the pass line
define simulate
	$(call sim_command,$(2),$(3),$(4),$(SIM_THREADS)) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }
	@grep -q '^$(5) PASS$$' $(1) || { tail -n 20 $(1); echo "$(1) has no $(5) PASS line"; exit 1; }
	@tail -n 2 $(1)
endef

# netlist, chain record
define scan_simulation
	@mkdir -p $(SIM_OUT)/scan $(LOGS)
	python3 tests/scan/chains.py $(2) $(SIM_OUT)/scan --netlist $(1) --spares $(SPARE_LIST) $(USED_OPTION)
	python3 scripts/cell_models.py --kit $(CELL_MODELS) --own sim --output $(SIM_OUT)/scan/cells.v $(1)
	printf '%s\n' +incdir+$(SIM_OUT)/scan $(SIM_OUT)/scan/cells.v $(1) tests/scan/scan_tb.sv > $(SIM_OUT)/scan/files.f
	$(call simulate,$(LOGS)/scan_sim.log,$(SIM_OUT)/scan/files.f,scan_tb,$(SCAN_SEED),SCAN)
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SPARE_LIST)
	$(call scan_simulation,$(SCAN_NETLIST),$(SCAN_CHAINS))

scan-sim-final: $(FINAL_NETLIST) $(SCAN_CHAINS) $(SPARE_LIST)
	$(call scan_simulation,$(FINAL_NETLIST),$(SCAN_CHAINS))

xcheck: $(NETLIST)
	@mkdir -p $(SIM_OUT)/xcheck $(LOGS)
	printf '%s\n' $(RTL) sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv $(XCHECK_BENCH) > $(SIM_OUT)/xcheck/rtl.f
	$(call simulate,$(LOGS)/xcheck_rtl.log,$(SIM_OUT)/xcheck/rtl.f,xcheck_tb,$(XCHECK_SEED),XCHECK)
	python3 scripts/cell_models.py --kit $(CELL_MODELS) --own sim --output $(SIM_OUT)/xcheck/cells.v $(NETLIST)
	printf '%s\n' $(SIM_OUT)/xcheck/cells.v $(NETLIST) $(XCHECK_BENCH) > $(SIM_OUT)/xcheck/synth.f
	$(call simulate,$(LOGS)/xcheck_synth.log,$(SIM_OUT)/xcheck/synth.f,xcheck_tb,$(XCHECK_SEED),XCHECK)

# the AHB bridge alone at four clk_core periods, with resets across its accesses
bridge-sim: $(BRIDGE_LIST)
	$(call bridge_simulation,$(OUT)/bridge,$(BRIDGE_LIST),0.833 0.943 2.9 10,$(BRIDGE_SEED))

# CTRL.START with CTRL.CLEAR at the earliest edges after a job list ends: from
# the bus alone, with a status read two edges after the last counted event,
# and at the first edge with BUSY clear, which a hierarchical probe finds
START_CLEAR_OUT := $(BUILD)/start_clear
START_CLEAR_RUNS := bus:1:0.833 read:2:1.25 bus:3:0.7 read:4:0.943 probe:1:0.833 probe:2:0.6

start-clear-sim:
	@mkdir -p $(START_CLEAR_OUT)
	@{ echo +define+START_CLEAR_BUSY_PROBE; cat tests/start_clear/start_clear.f; } > $(START_CLEAR_OUT)/probe.f
	@for run in $(START_CLEAR_RUNS); do \
		IFS=: read timing seed period <<< "$$run"; \
		files=tests/start_clear/start_clear.f; \
		if [ $$timing = probe ]; then files=$(START_CLEAR_OUT)/probe.f; fi; \
		log=$(START_CLEAR_OUT)/$${timing}_$$seed.log; \
		$(call sim_command,$$files,start_clear_tb,$$seed,$(SIM_THREADS)) +timing=$$timing +seed=$$seed +period_ns=$$period > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
		grep -q '^START_CLEAR PASS$$' $$log || { tail -n 20 $$log; echo "$$log has no START_CLEAR PASS line"; exit 1; }; \
		echo "$$timing, seed $$seed, clk_core $$period ns: pass"; \
	done

# res_tlast low while res_tvalid is low from the first core reset on, which
# kills the second mutant draw's survivor in the result packer's reset
RESULT_IDLE_OUT := $(BUILD)/result_idle
RESULT_IDLE_RUNS := 1:0.833 2:2.9 3:0.7 4:10 5:0.943

result-idle-sim:
	@mkdir -p $(RESULT_IDLE_OUT)
	@for run in $(RESULT_IDLE_RUNS); do \
		IFS=: read seed period <<< "$$run"; \
		log=$(RESULT_IDLE_OUT)/seed_$$seed.log; \
		$(call sim_command,tests/result_idle/result_idle.f,result_idle_tb,$$seed,$(SIM_THREADS)) +seed=$$seed +period_ns=$$period > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
		grep -q '^RESULT_IDLE PASS$$' $$log || { tail -n 20 $$log; echo "$$log has no RESULT_IDLE PASS line"; exit 1; }; \
		echo "seed $$seed, clk_core $$period ns: pass"; \
	done

# The memory test bench on its own register file model, each run ending with its
# pass line; the self-check expects a wrong bit and must end with MBIST FAIL. The
# coupling run holds neighbour coupling and decoder faults.
MBIST_OUT := $(BUILD)/mbist
MBIST_RUNS := clean:1:0.943 clean:2:0.833 meetings:1:0.943 meetings:2:0.833 faults:1:0.943 faults:2:0.833 \
	faults:3:0.943 fault:4:0.833:+fault=transition,+file=10,+word=77,+bit=40,+value=1 coupling:1:0.943

.PHONY: bist-sim
bist-sim:
	@mkdir -p $(MBIST_OUT)
	@log=$(MBIST_OUT)/selfcheck.log; \
	$(call sim_command,tests/mbist/mbist.f,mbist_tb,1,$(SIM_THREADS)) +test=selfcheck +seed=1 > $$log 2>&1 || true; \
	grep -q '^MBIST FAIL' $$log || { tail -n 20 $$log; echo "$$log: the self-check did not fail"; exit 1; }; \
	echo "selfcheck: fails as it must"
	@for run in $(MBIST_RUNS); do \
		IFS=: read test seed period extra <<< "$$run"; \
		log=$(MBIST_OUT)/$${test}_$$seed.log; \
		$(call sim_command,tests/mbist/mbist.f,mbist_tb,$$seed,$(SIM_THREADS)) +test=$$test +seed=$$seed +period_ns=$$period $${extra//,/ } > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
		grep -q '^MBIST PASS$$' $$log || { tail -n 20 $$log; echo "$$log has no MBIST PASS line"; exit 1; }; \
		echo "$$test, seed $$seed, clk_core $$period ns: pass"; \
	done

# The memory test bench on a gate-level netlist, once clean and once with a stuck
# cell in probe pipeline 1, way 1. The bench's own register file model takes the
# place of the one in sim/ and finds its file number in its flattened instance name.
MBIST_NETLIST ?= $(FINAL_NETLIST)
MBIST_NETLIST_OUT := $(MBIST_OUT)/netlist
MBIST_NETLIST_RUNS := clean:1:0.943 fault:5:0.833:+fault=stuck,+file=9,+word=83,+bit=17,+value=0

.PHONY: bist-netlist-sim
bist-netlist-sim: $(MBIST_NETLIST)
	@rm -rf $(MBIST_NETLIST_OUT)/models
	@mkdir -p $(MBIST_NETLIST_OUT)/models
	cp $(filter-out sim/fakeregfile_128x64.sv,$(wildcard sim/*.sv)) tests/mbist/fakeregfile_128x64.sv $(MBIST_NETLIST_OUT)/models
	python3 scripts/cell_models.py --kit $(CELL_MODELS) --own $(MBIST_NETLIST_OUT)/models --output $(MBIST_NETLIST_OUT)/cells.v $(MBIST_NETLIST)
	printf '%s\n' tests/mbist/mbist_fault_pkg.sv $(MBIST_NETLIST_OUT)/cells.v $(MBIST_NETLIST) tb/sie_tb_pkg.sv tests/mbist/mbist_tb.sv > $(MBIST_NETLIST_OUT)/files.f
	@for run in $(MBIST_NETLIST_RUNS); do \
		IFS=: read test seed period extra <<< "$$run"; \
		log=$(MBIST_NETLIST_OUT)/$${test}_$$seed.log; \
		$(call sim_command,$(MBIST_NETLIST_OUT)/files.f,mbist_tb,$$seed,$(SIM_THREADS)) +test=$$test +seed=$$seed +period_ns=$$period $${extra//,/ } > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
		grep -q '^MBIST PASS$$' $$log || { tail -n 20 $$log; echo "$$log has no MBIST PASS line"; exit 1; }; \
		echo "netlist, $$test, seed $$seed, clk_core $$period ns: pass"; \
	done

# the equivalent survivors of both mutant draws, proved (outside CI, about 20 minutes)
mutant-proof:
	bash tests/mutants/proof.sh $(BUILD)/mutproof $(RTL)

# Stuck-at test of the final netlist (plan, Test, and Release 4.0, Test targets). The generator
# is the project's own, compiled here; its thread count is fixed so that a
# run repeats exactly.
TEST_OUT := $(OUT)/test
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TEST_THREADS := 8
ATPG := $(BUILD)/atpg/engine
ATPG_SOURCES := $(wildcard atpg/*.cpp atpg/*.h)
TEST_TARGETS := atpg/targets.toml
TEST_FILES := $(addprefix $(TEST_OUT)/,faults.csv patterns.txt summary.txt analysis.txt)
TEST_PORTS_OUT := $(OUT)/test_ports
TEST_PORTS_FILES := $(addprefix $(TEST_PORTS_OUT)/,faults.csv patterns.txt summary.txt analysis.txt)

.PHONY: test-patterns check-coverage test-cases

$(BUILD)/atpg/signature: FORCE
	$(call sign,$@,$(ATPG_SOURCES))

$(ATPG): $(BUILD)/atpg/signature
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$(ATPG_SOURCES))

$(SIGNATURES)/test: $(FINAL).v FORCE
	$(call sign,$@,$(FINAL).v $(SCAN_CHAINS) scripts/atpg_model.py $(ATPG_SOURCES))

$(TEST_OUT)/model.txt: $(SIGNATURES)/test
	@mkdir -p $(TEST_OUT)
	python3 scripts/atpg_model.py $(FINAL).v --liberty $(LIBERTY) --chains $(SCAN_CHAINS) --output $@

$(TEST_FILES) &: $(TEST_OUT)/model.txt $(ATPG)
	$(ATPG) --model $(TEST_OUT)/model.txt --out $(TEST_OUT) --threads $(TEST_THREADS) --seed 1 \
		--random-blocks 1000 --backtracks 100 --proof-backtracks 200 > $(TEST_OUT)/atpg.log 2>&1 || { tail -n 20 $(TEST_OUT)/atpg.log; exit 1; }
	@grep '^done in' $(TEST_OUT)/atpg.log

# the second run, with the functional inputs driven and the functional
# outputs strobed, as the chip's test sees the block among its neighbours'
# scan cells; its patterns are not a hand-off view
$(TEST_PORTS_OUT)/model.txt: $(SIGNATURES)/test
	@mkdir -p $(TEST_PORTS_OUT)
	python3 scripts/atpg_model.py $(FINAL).v --liberty $(LIBERTY) --chains $(SCAN_CHAINS) --ports controlled --output $@

$(TEST_PORTS_FILES) &: $(TEST_PORTS_OUT)/model.txt $(ATPG)
	$(ATPG) --model $(TEST_PORTS_OUT)/model.txt --out $(TEST_PORTS_OUT) --ports controlled --threads $(TEST_THREADS) --seed 1 \
		--random-blocks 1000 --backtracks 100 --proof-backtracks 200 > $(TEST_PORTS_OUT)/atpg.log 2>&1 || { tail -n 20 $(TEST_PORTS_OUT)/atpg.log; exit 1; }
	@grep '^done in' $(TEST_PORTS_OUT)/atpg.log

$(TEST_OUT)/sie.stil: $(TEST_OUT)/patterns.txt scripts/write_stil.py
	python3 scripts/write_stil.py $(TEST_OUT)/patterns.txt --netlist $(FINAL).v --output $@

test-patterns: $(TEST_OUT)/sie.stil

# the coverage report, which fails on a fault list that does not add up,
# and its check, which also fails below the plan's targets
TEST_REPORT = python3 scripts/test_report.py --targets $(TEST_TARGETS) --run unknown $(TEST_OUT)/faults.csv $(TEST_OUT)/summary.txt
TEST_BOTH = $(TEST_REPORT) --run controlled $(TEST_PORTS_OUT)/faults.csv $(TEST_PORTS_OUT)/summary.txt

$(TEST_OUT)/coverage.rpt: $(TEST_FILES) $(TEST_PORTS_FILES) $(TEST_TARGETS) scripts/test_report.py
	$(TEST_BOTH) --output $@ --report-only > /dev/null

check-coverage: $(TEST_FILES) $(TEST_PORTS_FILES) $(TEST_TARGETS)
	$(TEST_BOTH) --output $(TEST_OUT)/coverage.rpt

# the fault list's own counts, run every time
.PHONY: check-fault-list
check-fault-list: $(TEST_FILES) $(TEST_TARGETS)
	$(TEST_REPORT) --output $(TEST_OUT)/fault_list.rpt --report-only > /dev/null

# the stuck-at patterns, fault list, coverage report and chains
TEST_VIEWS := $(addprefix $(HANDOFF)/,sie_stuck_at.stil sie_faults.csv sie_coverage.rpt sie_scan_chains.csv)
views: $(TEST_VIEWS)

$(HANDOFF)/sie_stuck_at.stil: $(TEST_OUT)/sie.stil
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/sie_faults.csv: $(TEST_OUT)/faults.csv
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/sie_coverage.rpt: $(TEST_OUT)/coverage.rpt
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/sie_scan_chains.csv: $(SCAN_CHAINS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# the generator on small netlists with worked-out classes, and once on a wrong answer
TEST_CASES := tests/cases/atpg
test-cases: $(ATPG)
	@mkdir -p $(BUILD)/atpg/cases
	python3 scripts/atpg_model.py $(TEST_CASES)/small.v --liberty $(LIBERTY) --chains $(TEST_CASES)/chains.csv \
		--hclk-chain 1 --output $(BUILD)/atpg/cases/model.txt
	$(ATPG) --model $(BUILD)/atpg/cases/model.txt --out $(BUILD)/atpg/cases --threads 1 > $(BUILD)/atpg/cases/atpg.log
	python3 scripts/check_classes.py $(TEST_CASES)/expected.csv $(BUILD)/atpg/cases/faults.csv
	@if python3 scripts/check_classes.py $(TEST_CASES)/wrong.csv $(BUILD)/atpg/cases/faults.csv > /dev/null; then \
		echo "the class check passed a wrong answer"; exit 1; else echo "the class check fails on a wrong answer, as it must"; fi
	@mkdir -p $(BUILD)/atpg/cases/ports $(BUILD)/atpg/cases/macro
	python3 scripts/atpg_model.py $(TEST_CASES)/small.v --liberty $(LIBERTY) --chains $(TEST_CASES)/chains.csv \
		--hclk-chain 1 --ports controlled --output $(BUILD)/atpg/cases/ports/model.txt
	$(ATPG) --model $(BUILD)/atpg/cases/ports/model.txt --out $(BUILD)/atpg/cases/ports --ports controlled --threads 1 > $(BUILD)/atpg/cases/ports/atpg.log
	python3 scripts/check_classes.py $(TEST_CASES)/ports_expected.csv $(BUILD)/atpg/cases/ports/faults.csv
	@if python3 scripts/check_classes.py $(TEST_CASES)/ports_wrong.csv $(BUILD)/atpg/cases/ports/faults.csv > /dev/null; then \
		echo "the class check passed a wrong answer"; exit 1; else echo "the class check fails on a wrong answer, as it must"; fi
	python3 scripts/atpg_model.py $(TEST_CASES)/macro.v --liberty $(LIBERTY) --chains $(TEST_CASES)/macro_chains.csv \
		--hclk-chain 1 --output $(BUILD)/atpg/cases/macro/model.txt
	$(ATPG) --model $(BUILD)/atpg/cases/macro/model.txt --out $(BUILD)/atpg/cases/macro --threads 1 > $(BUILD)/atpg/cases/macro/atpg.log
	python3 scripts/check_classes.py $(TEST_CASES)/macro_expected.csv $(BUILD)/atpg/cases/macro/faults.csv

# The stuck-at patterns in the simulator, apart from the engine
# that wrote them. The first and last patterns and a sample run in series,
# every other pattern is loaded straight into the scan cells, and the serial
# ones are run that way too, which must give the same bits. The sampled
# faults of the fault list are then planted one at a time.
PATTERNS_OUT ?= $(OUT)/patterns
PATTERNS_STIL ?= $(OUT)/test/sie.stil
PATTERNS_FAULTS ?= $(OUT)/test/faults.csv
PATTERNS_NETLIST ?= $(FINAL).v
PATTERNS_CHAINS ?= $(SCAN_CHAINS)
PATTERNS_BENCH := $(PATTERNS_OUT)/bench
PATTERNS_SEED ?= 1
PATTERNS_SERIAL ?= 8
PATTERNS_DIRECT ?= all
PATTERNS_THREADS ?= 4
PLANTED_COUNT ?= 200
# every pin of every cell type and every detected reason; a planted fault of
# the bench's own check takes a small sample without it
PLANTED_COVER ?= --cover
PLANTED_SPREAD ?= 48
UNTESTABLE_COUNT ?= 40
UNTESTABLE_PATTERNS ?= 64
PATTERNS_SIM = $(call sim_command,$(PATTERNS_BENCH)/files.f,patterns_tb,$(PATTERNS_SEED),$(PATTERNS_THREADS))
PATTERNS_SCRIPTS := tests/patterns/bench.py tests/patterns/stil.py tests/patterns/netlist.py

.PHONY: patterns-sim planted-sim untestable-sim pin-force-sim patterns-selftest

# log, plusargs, pass line
define patterns_run
	$(PATTERNS_SIM) $(2) > $(1) 2>&1 || { tail -n 25 $(1); exit 1; }
	@grep -q '^$(3)$$' $(1) || { tail -n 25 $(1); echo "$(1) has no $(3) line"; exit 1; }
	@tail -n 4 $(1)
endef

$(PATTERNS_OUT)/planted.csv: $(PATTERNS_FAULTS) $(PATTERNS_NETLIST) tests/patterns/sample_faults.py tests/patterns/netlist.py
	@mkdir -p $(PATTERNS_OUT)
	python3 tests/patterns/sample_faults.py --faults $(PATTERNS_FAULTS) --netlist $(PATTERNS_NETLIST) --class DT $(PLANTED_COVER) \
		--count $(PLANTED_COUNT) --spread $(PLANTED_SPREAD) --seed $(PATTERNS_SEED) --output $@

$(PATTERNS_OUT)/untestable.csv: $(PATTERNS_FAULTS) $(PATTERNS_NETLIST) tests/patterns/sample_faults.py tests/patterns/netlist.py
	@mkdir -p $(PATTERNS_OUT)
	python3 tests/patterns/sample_faults.py --faults $(PATTERNS_FAULTS) --netlist $(PATTERNS_NETLIST) --class AU \
		--count $(UNTESTABLE_COUNT) --seed $(PATTERNS_SEED) --output $@

# one build for every run: the sampled faults' input pins get nets of their own
$(PATTERNS_BENCH)/files.f: $(PATTERNS_NETLIST) $(PATTERNS_CHAINS) $(PATTERNS_OUT)/planted.csv $(PATTERNS_OUT)/untestable.csv \
		$(PATTERNS_SCRIPTS) scripts/cell_models.py $(wildcard sim/*.sv)
	@mkdir -p $(PATTERNS_BENCH)
	python3 scripts/cell_models.py --kit $(CELL_MODELS) --own sim --output $(PATTERNS_BENCH)/cells.v $(PATTERNS_NETLIST)
	python3 tests/patterns/bench.py build --chains $(PATTERNS_CHAINS) --netlist $(PATTERNS_NETLIST) --cells $(PATTERNS_BENCH)/cells.v \
		--faults $(PATTERNS_OUT)/planted.csv --faults $(PATTERNS_OUT)/untestable.csv --output $(PATTERNS_BENCH)
	printf '%s\n' +incdir+$(PATTERNS_BENCH) $(PATTERNS_BENCH)/cells.v $(PATTERNS_BENCH)/sie.v tests/patterns/patterns_tb.sv > $@

patterns-sim: $(PATTERNS_BENCH)/files.f $(PATTERNS_STIL)
	python3 tests/patterns/bench.py patterns --stil $(PATTERNS_STIL) --chains $(PATTERNS_CHAINS) --output $(PATTERNS_OUT)/patterns.txt \
		--seed $(PATTERNS_SEED) --serial-sample $(PATTERNS_SERIAL) --direct $(PATTERNS_DIRECT) --both
	$(call patterns_run,$(PATTERNS_OUT)/patterns.log,+patterns=$(PATTERNS_OUT)/patterns.txt,PATTERNS PASS)

planted-sim: $(PATTERNS_BENCH)/files.f $(PATTERNS_STIL)
	python3 tests/patterns/bench.py planted --stil $(PATTERNS_STIL) --chains $(PATTERNS_CHAINS) --faults $(PATTERNS_OUT)/planted.csv \
		--patterns-out $(PATTERNS_OUT)/planted_patterns.txt --faults-out $(PATTERNS_OUT)/planted_faults.txt
	$(call patterns_run,$(PATTERNS_OUT)/planted.log,+mode=planted +patterns=$(PATTERNS_OUT)/planted_patterns.txt \
		+faults=$(PATTERNS_OUT)/planted_faults.txt,PLANTED PASS)

# Faults that the engine could not test are run against its first capture
# patterns. The run reports how many are detected after all, and never fails
# on that count.
untestable-sim: $(PATTERNS_BENCH)/files.f $(PATTERNS_STIL)
	python3 tests/patterns/bench.py planted --stil $(PATTERNS_STIL) --chains $(PATTERNS_CHAINS) --faults $(PATTERNS_OUT)/untestable.csv \
		--untestable-patterns $(UNTESTABLE_PATTERNS) --patterns-out $(PATTERNS_OUT)/untestable_patterns.txt \
		--faults-out $(PATTERNS_OUT)/untestable_faults.txt
	$(call patterns_run,$(PATTERNS_OUT)/untestable.log,+mode=untestable +patterns=$(PATTERNS_OUT)/untestable_patterns.txt \
		+faults=$(PATTERNS_OUT)/untestable_faults.txt,UNTESTABLE DONE)

# A stuck input pin must reach its own cell alone. The bench gives each
# faulted pin a net of its own, because a force on the input port of a cell
# reached every load of the net in the simulator. The second run shows how
# the simulator in use treats such a force, and may pass or fail.
pin-force-sim: $(PATTERNS_BENCH)/files.f
	printf '%s\n' $(PATTERNS_BENCH)/cells.v tests/patterns/pin_force_tb.sv > $(PATTERNS_OUT)/pin_force.f
	$(call sim_command,$(PATTERNS_OUT)/pin_force.f,pin_force_tb,1,1) > $(PATTERNS_OUT)/pin_force.log 2>&1 \
		|| { tail -n 20 $(PATTERNS_OUT)/pin_force.log; exit 1; }
	@grep -q '^PIN_FORCE PASS$$' $(PATTERNS_OUT)/pin_force.log || { cat $(PATTERNS_OUT)/pin_force.log; exit 1; }
	$(call sim_command,$(PATTERNS_OUT)/pin_force.f,pin_force_tb,1,1) +on_port > $(PATTERNS_OUT)/pin_force_port.log 2>&1 || true
	@echo "own net: PIN_FORCE PASS; force on the port: $$(grep -o 'PIN_FORCE [A-Z]*.*' $(PATTERNS_OUT)/pin_force_port.log)"

# a wrong expected bit and a wrong named bit must each fail
patterns-selftest: $(PATTERNS_BENCH)/files.f $(PATTERNS_STIL) pin-force-sim
	bash tests/patterns/selftest.sh $(PATTERNS_OUT)/selftest $(PATTERNS_STIL) $(PATTERNS_CHAINS) $(PATTERNS_OUT)/planted.csv "$(PATTERNS_SIM)"

# Sampled faults that test generation calls undetectable, each proved on the
# single-frame capture model of the final netlist against a copy holding
# the fault, within the budget (about 5 minutes on 4 threads)
UNDETECTABLE_FAULTS := $(OUT)/test/faults.csv
UNDETECTABLE_SEED ?= 1
UNDETECTABLE_SAMPLE ?= 1000
UNDETECTABLE_BUDGET_S ?= 300
UNDETECTABLE_THREADS := 4
PROOF_OUT ?= $(OUT)/proof
UNDETECTABLE_OPTIONS = --netlist $(FINAL).v --liberty $(LIBERTY) --seed $(UNDETECTABLE_SEED) \
	--budget $(UNDETECTABLE_BUDGET_S) --threads $(UNDETECTABLE_THREADS)

.PHONY: prove-undetectable prove-undetectable-cases

prove-undetectable:
	@mkdir -p $(PROOF_OUT)
	python3 scripts/prove_undetectable.py $(UNDETECTABLE_OPTIONS) --faults $(UNDETECTABLE_FAULTS) \
		--sample $(UNDETECTABLE_SAMPLE) --work $(PROOF_OUT)/work --csv $(PROOF_OUT)/undetectable.csv \
		| tee $(PROOF_OUT)/prove_undetectable.log

# the proof on hand-picked faults of the same netlist: the undetectable ones
# pass, and each claim on a detectable fault or a missing cell fails by name
prove-undetectable-cases:
	@mkdir -p $(PROOF_OUT)/cases
	bash tests/undetectable/cases.sh tests/cases/undetectable $(PROOF_OUT)/cases $(UNDETECTABLE_OPTIONS)

# Release 1.1's final layout, built at its commit in a folder of its own.
# Sign-off compares release 2.0's ports and pin order with it.
RELEASE_1_1 := 0c3e3f7
RELEASE_1_1_OUT := $(BUILD)/release_1_1
RELEASE_1_1_DEF := $(RELEASE_1_1_OUT)/build/clear/layout/9_clear.def

release-1.1: $(RELEASE_1_1_DEF)

$(RELEASE_1_1_DEF):
	rm -rf $(RELEASE_1_1_OUT)
	mkdir -p $(RELEASE_1_1_OUT)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_OUT)
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_1_OUT) clear > $(RELEASE_1_1_OUT).log 2>&1 || { tail -n 20 $(RELEASE_1_1_OUT).log; exit 1; }

# Release 2.0's final layout, built at its commit in a folder of its own.
# Sign-off compares release 3.0's ports, pin order and outline with it, and
# the period probe times it at release 3.0's period.
RELEASE_2_0 := 9a39dd0
RELEASE_2_0_OUT := $(BUILD)/release_2_0
RELEASE_2_0_DEF := $(RELEASE_2_0_OUT)/build/sie/layout/8_final.def

release-2.0: $(RELEASE_2_0_DEF)

$(RELEASE_2_0_DEF):
	rm -rf $(RELEASE_2_0_OUT)
	mkdir -p $(RELEASE_2_0_OUT)
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_OUT)
	MAKEFLAGS= $(MAKE) -C $(RELEASE_2_0_OUT) final > $(RELEASE_2_0_OUT).log 2>&1 || { tail -n 20 $(RELEASE_2_0_OUT).log; exit 1; }

# Release 2.0's final layout timed at release 3.0's period: its constraints
# with only the period and the bounds derived from it changed, and the
# failing endpoints of each scene by path class (plan, Release 3.0, Measured
# at 833 ps)
PROBE_PERIOD_PS := 833
PERIOD_PROBE_OUT := $(BUILD)/period_probe

period-probe: $(RELEASE_2_0_DEF)
	@mkdir -p $(PERIOD_PROBE_OUT)
	git show $(RELEASE_2_0):constraints/sie_func.sdc | sed 's/\b943\b/$(PROBE_PERIOD_PS)/g' > $(PERIOD_PROBE_OUT)/sie_func.sdc
	git show $(RELEASE_2_0):constraints/sie_shift.sdc > $(PERIOD_PROBE_OUT)/sie_shift.sdc
	@test $$(git show $(RELEASE_2_0):constraints/sie_func.sdc | grep -c '\b943\b') -eq 4 || { echo "expected four period lines in release 2.0's constraints"; exit 1; }
	STAGE_IN=$(RELEASE_2_0_OUT)/build/sie/layout/8_final.odb SDC_FUNC=$(PERIOD_PROBE_OUT)/sie_func.sdc SDC_SHIFT=$(PERIOD_PROBE_OUT)/sie_shift.sdc \
		CLASS_SPEF=$(PERIOD_PROBE_OUT)/final.spef CLASS_ENDPOINTS=$(PERIOD_PROBE_OUT)/endpoints.tsv CLASS_REPORT=$(PERIOD_PROBE_OUT)/classes.rpt THREADS=$(THREADS) \
		$(call stage_command,flow/path_classes.tcl) > $(PERIOD_PROBE_OUT)/path_classes.log 2>&1 || { tail -n 5 $(PERIOD_PROBE_OUT)/path_classes.log; exit 1; }
	@cat $(PERIOD_PROBE_OUT)/classes.rpt

# Function of the working tree's RTL against an earlier release's RTL, as
# that release's make builds it (1.1 is release 1.0's RTL with the CTRL.CLEAR
# patch). CANDIDATE names a release of the table in place of the working
# tree. The planted run inverts one bit of the result key's next state and
# must end with EQUIV_RELEASE FAIL.
EQUIV_COMMIT_1.1 := 0c3e3f7
EQUIV_PATCHES_1.1 := eco/clear/rtl.patch
EQUIV_COMMIT_2.0 := 9a39dd0
EQUIV_PATCHES_2.0 :=
RELEASE ?= 2.0
CANDIDATE ?= tree
EQUIV_RELEASE_OUT := $(BUILD)/equiv_release
EQUIV_RELEASE_THREADS := 4
EQUIV_RELEASE_BUDGET_S := 300

.PHONY: equiv-release equiv-release-planted

# folder, release, candidate, planted patch
define equiv_release_run
	@test -n "$(EQUIV_COMMIT_$(2))" || { echo "no release $(2) in the table: give RELEASE=1.1 or 2.0"; exit 1; }
	@test "$(3)" = tree || test -n "$(EQUIV_COMMIT_$(3))" || { echo "no release $(3) in the table: give CANDIDATE=tree, 1.1 or 2.0"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/reference $(1)/candidate
	git archive $(EQUIV_COMMIT_$(2)) design.json rtl | tar -x -C $(1)/reference
	for patch in $(EQUIV_PATCHES_$(2)); do git show $(EQUIV_COMMIT_$(2)):$$patch | patch -s -p1 -d $(1)/reference; done
	$(if $(filter tree,$(3)),tar -c design.json $(RTL) | tar -x -C $(1)/candidate,git archive $(EQUIV_COMMIT_$(3)) design.json rtl | tar -x -C $(1)/candidate)
	$(if $(filter-out tree,$(3)),for patch in $(EQUIV_PATCHES_$(3)); do git show $(EQUIV_COMMIT_$(3)):$$patch | patch -s -p1 -d $(1)/candidate; done)
	$(if $(4),patch -s -p1 -d $(1)/candidate < $(4))
	bash tests/equiv/release.sh $(1)/work $(1)/reference $(1)/candidate $(EQUIV_RELEASE_THREADS) $(EQUIV_RELEASE_BUDGET_S) \
		"release $(2) against $(if $(filter tree,$(3)),the working tree,release $(3))$(if $(4), with $(4))" | tee $(1)/result.log
endef

equiv-release:
	$(call equiv_release_run,$(EQUIV_RELEASE_OUT)/$(RELEASE)/$(CANDIDATE),$(RELEASE),$(CANDIDATE),)

equiv-release-planted:
	$(call equiv_release_run,$(EQUIV_RELEASE_OUT)/$(RELEASE)/planted,$(RELEASE),tree,tests/equiv/planted.patch)

# Power of release 1.1's layout by unit and class over both windows of the
# workload run, and the load share of each of its register groups (plan,
# Release 2.0, Measured split and Load shares)
POWER_SPLIT_OUT := $(BUILD)/power_split
LOAD_SHARE_OUT := $(BUILD)/load_share

power-split: $(RELEASE_1_1_DEF)
	@mkdir -p $(POWER_SPLIT_OUT)
	MAKEFLAGS= $(MAKE) -C $(RELEASE_1_1_OUT) ECO=clear clear-source synth macro-lib > $(POWER_SPLIT_OUT)/release_1_1.log 2>&1
	cd $(RELEASE_1_1_OUT) && signoff run signoff/sie_clear.toml --only power \
		--out $(abspath $(POWER_SPLIT_OUT))/partition > $(abspath $(POWER_SPLIT_OUT))/partition.log 2>&1
	cd $(RELEASE_1_1_OUT) && signoff run signoff/sie_clear.toml --only power \
		-D power_from=set_window_start_ns -D power_to=set_window_end_ns \
		--out $(abspath $(POWER_SPLIT_OUT))/set > $(abspath $(POWER_SPLIT_OUT))/set.log 2>&1
	python3 scripts/power_split.py --window partition=$(POWER_SPLIT_OUT)/partition/power/instances.tsv \
		--window set=$(POWER_SPLIT_OUT)/set/power/instances.tsv --netlist $(RELEASE_1_1_OUT)/build/clear/layout/9_clear.v \
		--csv $(POWER_SPLIT_OUT)/power_split.csv | tee $(POWER_SPLIT_OUT)/power_split.txt

load-share:
	rm -rf $(LOAD_SHARE_OUT)
	mkdir -p $(LOAD_SHARE_OUT)/src
	git archive $(RELEASE_1_1) rtl tb design.json eco | tar -x -C $(LOAD_SHARE_OUT)/src
	cd $(LOAD_SHARE_OUT)/src && for patch in eco/clear/rtl.patch eco/clear/tb.patch; do patch -s -p1 < $$patch; done
	python3 tests/power/load_share.py --source $(LOAD_SHARE_OUT)/src --out $(LOAD_SHARE_OUT)/run --threads $(SIM_THREADS) \
		| tee $(LOAD_SHARE_OUT)/load_share.txt

ci:
	bash .ci/run

# The own checks and the views do not depend on the sign-off command, so make
# -k signoff runs all of them where one fails. The sign-off run comes after the
# views, since one of its planted faults damages a view, and the drop check
# reads the report of the sign-off run.
signoff: set-power signoff-run scan-sim-final xcheck bridge-sim check-ir check-floorplan check-cells check-gate-timing check-spares views \
	loop-slack bist-sim bist-netlist-sim test-cases patterns-sim planted-sim untestable-sim prove-undetectable check-coverage

# static drop at 1.25 times the measured peak-workload power
IR_REPORT ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json

# the set pass's power goal of the plan (Release 3.0, Goals)
SET_PASS_GOAL_MW := 65.0

check-ir:
	@mkdir -p $(HANDOFF)
	python3 scripts/ir_margin.py $(IR_REPORT) --config $(SIGNOFF_CONFIG) --other-window $(OTHER_WINDOW) --other-goal-mw $(SET_PASS_GOAL_MW) \
		| tee $(HANDOFF)/sie_ir.rpt

# power over the workload run's set pass, the window that the drop is not
# judged at, to show that the partition pass is the peak
set-power: $(NETLIST) $(FINAL).gds macro-lib
	signoff run $(SIGNOFF_CONFIG) --only power -D power_from=set_window_start_ns -D power_to=set_window_end_ns \
		--out $(dir $(OTHER_WINDOW))

signoff-run: $(NETLIST) $(FINAL).gds check-clock macro-lib views $(RELEASE_2_0_DEF)
	signoff run $(SIGNOFF_CONFIG)

model:
	cd model && python3 sie_model.py selftest
	cd model && python3 sie_model.py bits
	cd model && python3 sie_model.py stager
	cd model && python3 sie_model.py dispatch
	cd model && python3 sie_model.py overflow

clean:
	rm -rf $(OUT)

FORCE:
