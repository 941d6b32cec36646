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
# one spent skew on them and ran 32 ps apart after routing. Leaf clusters of
# at most 24 sinks within 30 um keep the leaf nets short, whose wire the
# estimate prices least well: with the builder's own clusters the routed skew
# came out 5.6 ps over the estimate at SS, with these 2.2 ps. Such a cluster
# needs no BUFx12, which the builder took for all 2,187 of them and which put
# the clock network at 7.51 mW; BUFx6f leaves took it to 6.74 mW.
CTS_OPTIONS := -max_skew 20 -no_timing -distance_between_buffers 60 -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
	-sink_clustering_buffer BUFx6f_ASAP7_75t_SL

# The tree is estimated from the extraction rules, since the router takes
# nearly half of the clock wire on M2 to M4, where the platform's layer values
# priced it on M6 and M7: routed skew came out 12 to 19 ps above the estimate.
CTS_SETUP := tools/clock_tree_setup.tcl

# the router's own setting that keeps the leaf clock nets on the layers that
# the layout scripts give
CLOCK_ROUTING := tools/clock_routing.tcl

# placed database to a Verilog netlist: database, netlist
netlist_command = STAGE_IN=$(1) NETLIST_OUT=$(2) $(PNR) -threads $(THREADS) -exit tools/write_netlist.tcl

# equivalence of a netlist with the RTL: work folder, netlist, synthesis folder, RTL files
equiv_command = bash tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)
