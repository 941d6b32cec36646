First synthesis
===============

The first netlist of the full RTL at ``PROBE_PIPELINES = 2`` held 66,196 cells, 17,981 of them registers, and 13,236 um2 of area including the twelve macros (3,371 um2). The outline that it gives at 53% is 340 x 79 um.

Placement with ideal clocks at SS gave a WNS of -72.5 ps and a TNS of -1,092 ps. The worst path ran from ``in_tkeep`` through the lane count of the accepted beat into the 32-bit ``KEYS_IN`` adder in one cycle, after the north edge's 380 ps budget. The other statistics counters had the same shape from the spill and result ports.

The cells went mostly to the stager lanes (about 10,200 each: the 16-entry group queues and the per-partition address lists are flip-flops, and ASAP7 flip-flops have no enable pin, so each takes a multiplexer) and to the pass controller (10,874, of which 4,163 were a second bank of counts that held the last pass while the next one counted).

Fixes for the next run:

- The statistics events are registered before their adders.
- The counts are read from the working bank, and the specification now says that they stay until the next partition pass starts. This removes the second bank.

``PROBE_PIPELINES`` stays at 2. One pipeline would come nearer 50,000 cells (about 63,500, with eight macros), but it halves the set rate, which the specification's 1,900 keys per 1,000 cycles and its twelve macros rule out.
