Release 3.1
===========

Release 3.1 is commit e827e5e. Its layout was built from synthesis to GDS with ``make`` in ``build/sie/`` and repeated the trial layout of the same inputs exactly (final DEF SHA-256 ba51d2d43ed5...). The RTL is release 3.0's, so no equivalence run against release 3.0 was needed.

.. image:: r25_release.png

Spares and pins
---------------

The placement stage inserted 23 islands, 621 spare cells and 46 tie cells, and the final layout holds every one as inserted::

    spares: 621 cells in 23 islands and 46 tie cells as inserted (and2 46, ao21 23, ao22 46, ao32 23, aoi21 23, buffer 46, clock_gate 23, flip_flop 69, inverter 92, nand2 46, nor2 46, oa21 23, oa211 23, oai21 23, or2 23, xnor2 23, xor2 23)
    PASS scan chains: 16 chains, 15939 scan flops, 69 spare flops off the chains
    PASS spare cells: 667 spare cells, none in a keep-out

With one spare flip-flop left out of the list, the floorplan check fails (``FAIL scan chains: 1 scan flops on no chain, such as spare_0_23``). The spare check failed on the removed, moved, resized, connected, unlisted and wrongly tied spares of its test fixtures, and sign-off's fault ``removed_spare`` plants the first. Sign-off's ``frozen`` check passed all four items against release 2.0's final DEF (ports, pins, pin order, outline), so no pin lies off release 2.0's place.

Clock tree
----------

::

    tree: 616 groups, skew 30.5 ps at SS and 22.0 at FF before balancing
    tree: 23 changes in 203 trials, skew 16.3 ps at SS and 14.0 at FF
    SS: flops 279.3 to 300.2 ps (mean 289.8, skew 20.9), register files 200.4 to 210.9 ps, lead 79.0 ps
    FF: flops 183.0 to 202.9 ps (mean 191.5, skew 19.9), register files 134.6 to 143.0 ps, lead 48.5 ps
    routed: 616 groups, skew 26.4 ps at SS and 22.8 at FF before balancing
    routed: 180 cells changed threshold voltage in 302 trials, skew 18.5 ps at SS and 20.3 at FF
    SS: flops 290.4 to 308.9 ps (mean 297.4, skew 18.5), register files 206.8 to 216.7 ps, lead 80.7 ps
    FF: flops 188.3 to 208.7 ps (mean 196.8, skew 20.3), register files 137.4 to 147.0 ps, lead 49.8 ps
    TT: slew at 19927 clock tree pins at most 52.5 ps (sram_clock_buffer_stager_3_rclk/A)
    clock wire: 3331 nets, 50313.2 um (M5 29.2%, M6 48.9%, M7 20.2%)

The 69 spare flip-flops are among the flops of these figures. The routed balance left setup at SS at +28.2 ps and hold at FF at +8.1 ps in the flow's extraction (+33.7 and +8.1 ps before it).

Own checks
----------

On the release layout: the clock report, the scan shift simulation of the final netlist (``SCAN PASS``), the four-state check on the RTL and the synthesized netlist (``XCHECK PASS``), the bridge testbench at 0.833, 0.943, 2.9 and 10 ns, the gate enable report (578 enables with the 23 spare gates, worst setup +53.1 ps at SS and hold +46.8 ps at FF), the SLVT share (5.7%, 3,102 of 54,365 cells), the spare check, the floorplan targets and the view checks (``VIEWS PASS``) passed. The drop check reads the sign-off run's report.

The placed cells are 54,365, of which 667 are spares and ties, so 53,698 are the design's own (release 3.0 had 54,305).

What was not run: ``signoff run --release``, a clean-clone ``make signoff``, layout k with the spares alone, a layout of the release inputs without the spares, and a trial metal-only change.
