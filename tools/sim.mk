# Four-state simulation of a file list: file list, top, seed, threads. The
# netlist checks are zero-delay, so cell timing is left out. This file is kept
# apart from tools.mk, whose content is part of every layout stage's signature.
sim_command = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) -nospecify
