# Four-state simulation of a file list: file list, top, seed, threads. The
# netlist checks are zero-delay, so cell timing is left out. This file is kept
# apart from tools.mk, whose content is part of every layout stage's signature.
sim_command = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) -nospecify

# The bridge testbench, once at each clk_core period: output folder, file
# list, periods in ns, seed. Every run must end with its pass line.
define bridge_simulation
	@mkdir -p $(1)
	@for period in $(3); do \
		log=$(1)/bridge_$$period.log; \
		$(call sim_command,$(2),bridge_tb,$(4),$(SIM_THREADS)) +core_period_ns=$$period +seed=$(4) > $$log 2>&1 \
			|| { tail -n 20 $$log; exit 1; }; \
		grep -q '^BRIDGE PASS$$' $$log || { tail -n 20 $$log; echo "$$log has no BRIDGE PASS line"; exit 1; }; \
		echo "clk_core $$period ns: $$(tail -n 1 $$log)"; \
	done
endef
