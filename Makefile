include tools/tools.mk

THREADS ?= 4
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# build is a link to a cache folder; a fresh checkout gets a plain folder
BUILD := $(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir build; fi; echo build)
OUT := $(BUILD)/sie
SIGNATURES := $(OUT)/signatures
LOGS := $(OUT)/logs
LAYOUT := $(OUT)/layout

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/sie_func.sdc
SDC_SHIFT := constraints/sie_shift.sdc
NETLIST := $(OUT)/synth/sie.v
PLACED_NETLIST := $(OUT)/equiv/placed.v

# A stage reruns only when the content of its inputs changes. Each signature
# is a hash of those inputs and the tool versions, and is rewritten only when
# the hash moves, so that its date changes only then.
define sign
	@mkdir -p $(dir $(1))
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

STAGE_ENV = DESIGN_NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) STAGE_OUT=$(LAYOUT) THREADS=$(THREADS)

.PHONY: all check-tools synth floorplan pdn scan place check-place check-floorplan equiv early bumps check-bumps ci signoff model clean FORCE

all: place

check-tools:
	@for command in $(SYNTH) $(PNR) $(EQUIV) signoff verilator python3; do \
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
	$(call sign,$@,$(LAYOUT)/4_scan.odb flow/setup.tcl flow/place.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk)

$(LAYOUT)/2_floorplan.odb $(LAYOUT)/2_floorplan.def &: $(SIGNATURES)/floorplan
	@mkdir -p $(LAYOUT) $(LOGS)
	$(STAGE_ENV) $(call stage_command,flow/floorplan.tcl) > $(LOGS)/2_floorplan.log 2>&1

$(LAYOUT)/3_pdn.odb $(LAYOUT)/3_pdn.def $(LAYOUT)/bumps.csv &: $(SIGNATURES)/pdn
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/2_floorplan.odb $(call stage_command,flow/pdn.tcl) > $(LOGS)/3_pdn.log 2>&1

$(LAYOUT)/4_scan.odb $(LAYOUT)/4_scan.def &: $(SIGNATURES)/scan
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/3_pdn.odb $(call stage_command,flow/scan.tcl) > $(LOGS)/4_scan.log 2>&1

$(LAYOUT)/5_place.odb $(LAYOUT)/5_place.def &: $(SIGNATURES)/place
	$(STAGE_ENV) STAGE_IN=$(LAYOUT)/4_scan.odb $(call stage_command,flow/place.tcl) > $(LOGS)/5_place.log 2>&1

# checks of the placed design
$(PLACED_NETLIST): $(LAYOUT)/5_place.odb
	@mkdir -p $(dir $@)
	$(call netlist_command,$<,$@) > $(LOGS)/placed_netlist.log 2>&1

check-place: $(LAYOUT)/5_place.odb $(PLACED_NETLIST)
	$(STAGE_ENV) STAGE_IN=$< CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) $(call stage_command,flow/check_placed.tcl) > $(LOGS)/check_placed_func.log 2>&1
	$(STAGE_ENV) STAGE_IN=$< CHECK_MODE=shift CHECK_SDC=$(SDC_SHIFT) $(call stage_command,flow/check_placed.tcl) > $(LOGS)/check_placed_shift.log 2>&1
	@comm -12 <(sort $(LAYOUT)/unconstrained_func.txt) <(sort $(LAYOUT)/unconstrained_shift.txt) > $(LAYOUT)/unconstrained.txt
	@if [ -s $(LAYOUT)/unconstrained.txt ]; then echo "endpoints timed in no mode:"; head $(LAYOUT)/unconstrained.txt; exit 1; fi
	python3 scripts/cell_mix.py $(PLACED_NETLIST)

check-floorplan: $(LAYOUT)/2_floorplan.def $(LAYOUT)/5_place.def
	python3 flow/check_floorplan.py --floorplan $(LAYOUT)/2_floorplan.def $(LAYOUT)/5_place.def

equiv: $(PLACED_NETLIST)
	$(call equiv_command,$(OUT)/equiv/job,$<,$(OUT)/synth/stages,$(RTL)) > $(LOGS)/equiv.log 2>&1

early: $(LAYOUT)/5_place.def
	signoff run signoff/sie.toml --early $<

# source points of the grid under the bump map, for the drop analysis
bumps: $(LAYOUT)/3_pdn.def
	python3 scripts/bump_sources.py $< $(LAYOUT)/bumps.csv signoff/sie.bumps.toml

check-bumps: $(LAYOUT)/3_pdn.def
	python3 scripts/bump_sources.py $< $(LAYOUT)/bumps.csv $(OUT)/sie.bumps.toml
	@cmp -s $(OUT)/sie.bumps.toml signoff/sie.bumps.toml || { echo "signoff/sie.bumps.toml is older than the grid: run make bumps"; exit 1; }

ci:
	bash .ci/run

signoff: place
	signoff run signoff/sie.toml

model:
	cd model && python3 sie_model.py selftest
	cd model && python3 sie_model.py bits
	cd model && python3 sie_model.py stager
	cd model && python3 sie_model.py dispatch
	cd model && python3 sie_model.py overflow

clean:
	rm -rf $(OUT)

FORCE:
