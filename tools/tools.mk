SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# synthesis: output folder, constraints, RTL files
synth_command = $(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# layout stage script, with its inputs in the environment
stage_command = $(PNR) -threads $(THREADS) -exit $(1)

# Options of the router's own tree builder, beyond OpenROAD's: a skew bound,
# and a tree built without regard to the data paths, since the timing-driven
# one spent skew on them and ran 32 ps apart after routing.
CTS_OPTIONS := -max_skew 20 -no_timing -distance_between_buffers 110

# placed database to a Verilog netlist: database, netlist
netlist_command = STAGE_IN=$(1) NETLIST_OUT=$(2) $(PNR) -threads $(THREADS) -exit tools/write_netlist.tcl

# equivalence of a netlist with the RTL: work folder, netlist, synthesis folder, RTL files
equiv_command = bash tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)
