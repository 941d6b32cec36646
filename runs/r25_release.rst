Release 3.1
===========

Release 3.1 is commit 33a6bcb, on a layout built from synthesis to GDS with ``make`` at 8 threads (final DEF SHA-256 4be55ef77490...). Its RTL is release 3.0's, so no equivalence run against release 3.0 was needed. An earlier layout of the same flow with 23 islands (commit e827e5e) failed the reach check that the plan reading asked for (pass controller 20.2 um, spill arbiter 31.2 um, dispatcher 24.9 um) and was replaced by this one. Its whole sign-off run was stopped before its last checks, and no figure of it is quoted below.

.. image:: r25_release.png

A whole sign-off run with ``--record`` renewed ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 50 s
    SIGNOFF PASS sie: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/sie.toml --release`` in the working copy at commit 33a6bcb, with release 2.0's final layout built at 9a39dd0 in ``build/release_2_0/``, took 36 minutes::

    PASS  frozen       4 of 4 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       10 of 10 items passed, 208 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 31 passed; not applicable: antenna, rebuilt, levels

A first release run at commit 3dde921 failed one fault, ``scan_record_swap``: the scan simulation now reads the spare list, which that fault's copy did not hold, so make laid the copy out again from the scan stage, whose chain record replaced the planted one, and the simulation passed. Commit 33a6bcb adds the list to the fault's inputs, with which the planted swap fails at chain 5 again (``SCAN FAIL: 4 errors``).

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 3.0 (``r23_release``)
     - Release 3.1
   * - Setup slack at SS (sign-off)
     - 0
     - +13.7 ps
     - +20.4 ps
   * - Hold slack at FF (sign-off)
     - 0
     - +9.3 ps
     - +8.5 ps
   * - Power, partition pass and set pass
     - at most 75.0 and 65.0 mW
     - 73.9 and 63.7 mW
     - 73.75 and 63.8 mW
   * - Clock network power, partition pass
     - at most 7.0 mW
     - 6.74 mW
     - 6.67 mW
   * - Synthesized cells
     - at most 44,000
     - 42,597
     - 42,597
   * - Placed cells: design, spares and ties, all
     - at most 57,689 in all
     - 54,305, none, 54,305
     - 53,443, 1,189, 54,632
   * - Spare cells and their area
     -
     - none
     - 41 islands, 1,107 cells and 82 tie cells, 165.0 um2 (0.78% of the core)
   * - SLVT share
     - at most 28%
     - 5.9%
     - 6.8% (3,724 cells)
   * - Static drop at 1.25 times the peak
     - at most 3% per rail
     - 2.55% (VSS)
     - 2.39% (VSS; 2.21% VDD)
   * - Routed skew at the flops, SS and FF
     - at most 27 ps
     - 25.2 and 19.4 ps
     - 19.9 and 19.3 ps
   * - Sign-off's clock skew figure (every register clock pin, latches at their active edge)
     - not bounded
     - 32.8 ps
     - 25.0 ps
   * - Die area
     - at most 22,749 um2
     - 22,748.4 um2
     - 22,748.4 um2
   * - Pins off release 2.0's places
     - none
     - 204
     - none

Setup gained 6.7 ps in sign-off, since the tree is one level shallower (323 ps at SS against 349) and the counters' adds were placed afresh. Hold lost 0.8 ps at FF, on a scan shift stage without logic in probe pipeline 0 (``fresh[111]`` to the SI pin of ``fresh[107]``), whose margin follows the skew between neighbouring chain flip-flops; release 3.0's least hold was on the same kind of stage. The least setup is now on the port path from ``in_tlast`` to the admission flip-flop ``u_input.in_tready_flop``, and the 32-bit counters' adds keep +33.1 ps in the flow's extraction (+8.3 ps in release 3.0).

Spares and pins
---------------

The placement stage inserted 41 islands, and the final layout holds every spare as inserted::

    spares: 1107 cells in 41 islands and 82 tie cells as inserted (and2 82, ao21 41, ao22 82, ao32 41, aoi21 41, buffer 82, clock_gate 41, flip_flop 123, inverter 164, nand2 82, nor2 82, oa21 41, oa211 41, oai21 41, or2 41, xnor2 41, xor2 41)
    PASS scan chains: 16 chains, 15939 scan flops, 123 spare flops off the chains
    PASS spare cells: 1189 spare cells, none in a keep-out
    PASS spare reach: 41 islands; farthest flip-flops: pass controller 15.2 um, bridge and registers 15.8 um, spill arbiter 27.0 um, dispatcher 13.0 um (114 in channels, up to 24.1 um), result packer 29.9 um (39 in channels, up to 52.2 um), probe pipelines 36.6 um (653 in channels, up to 58.6 um)

The spare check fails with one spare left out of the list (``FAIL island 3 holds 28 cells, not the mix``) and on the removed, moved, resized, connected, unlisted and wrongly tied spares of its test fixtures, and sign-off's fault ``removed_spare`` plants the first. The floorplan check fails with one spare flip-flop left out of the list (``FAIL scan chains: 1 scan flops on no chain``). The gate enable report counts 596 enables, the 41 spare gates among them, with +44.3 ps of setup at SS and +47.8 ps of hold at FF. Sign-off's ``frozen`` check passed ports, pins, pin order and outline against release 2.0's final DEF.

Clock tree
----------

::

    tree: 635 groups, skew 22.0 ps at SS and 20.7 at FF before balancing
    tree: 24 changes in 201 trials, skew 17.3 ps at SS and 17.6 at FF
    SS: flops 304.3 to 323.6 ps (mean 314.5, skew 19.3), register files 224.8 to 236.5 ps, lead 78.0 ps
    FF: flops 192.5 to 211.0 ps (mean 202.9, skew 18.5), register files 146.1 to 154.3 ps, lead 48.6 ps
    routed: 635 groups, skew 22.6 ps at SS and 21.0 at FF before balancing
    routed: 177 cells changed threshold voltage in 300 trials, skew 19.9 ps at SS and 19.4 at FF
    SS: flops 314.3 to 334.3 ps (mean 322.9, skew 19.9), register files 232.0 to 243.6 ps, lead 79.2 ps
    FF: flops 197.9 to 217.3 ps (mean 208.3, skew 19.3), register files 151.0 to 159.0 ps, lead 49.3 ps
    TT: slew at 19925 clock tree pins at most 50.2 ps (gen_lane[0].u_stager_lane.gen_entry[11].u_clock_gate.u_icg/CLK)
    clock wire: 3275 nets, 49986.4 um (M5 29.1%, M6 49.2%, M7 19.9%)

Of the 177 cells, 146 went to LVT and 31 to SLVT. The 123 spare flip-flops are among the flops of these figures. In the flow's extraction setup at SS was +7.6 ps before the routed balance and +17.1 ps after it, and hold at FF +8.7 ps.

The same inputs without spares (``SPARE_ISLANDS=``) routed at 15.1 and 19.1 ps, inside 27 ps, but that layout misses two other rules of the clock report: its FF skew is 5.7 ps over its tree stage's 13.4 ps, and the branch of probe pipeline 0's register files reads 60.3 ps of slew at TT at its farthest pin buffer. Two other branch structures were laid out to mend that slew and were not kept: a branch for each register file routed at 28.3 ps with the spares, and a branch for each pair of banks at 20.3 and 23.8 ps with the spares, with the no-spare layout then 0.1 ps over the estimate rule.

Sign-off's clock skew figure of 25.0 ps is the spread over every register clock pin of ``clk_core``, lockup latches at their falling edge included, which the clock report's flops-only figure leaves out.

Trial metal-only change
-----------------------

``make spare-trial`` gated one spare flip-flop of island 34, whose spare flip-flops arrive latest (331.0 ps at SS), through the island's spare clock gate clocked from the net above the leaf, with a second spare flip-flop on the enable and a spare NAND2 on the data::

    gated spare flip-flop spare_34_24: 332.9 ps at SS, 216.7 ps at FF, against 331.0 ps at SS on its leaf
    SS: flops 314.3 to 334.3 ps (mean 322.9, skew 19.9), register files 232.0 to 243.6 ps, lead 79.2 ps
    FF: flops 197.9 to 218.2 ps (mean 208.3, skew 20.3), register files 151.0 to 159.0 ps, lead 49.3 ps
    base: 239137 components, 1034 pins and 2 special nets as in the base; 5 nets routed again, 4 added, 0 removed

The base check fails on release 3.0's final DEF against release 3.1's (``FAIL 148824 components removed``).

Own checks
----------

On the release layout the clock report, the scan shift simulation of the final netlist (``SCAN PASS``), the four-state check of the RTL and the synthesized netlist, the bridge testbench at 0.833, 0.943, 2.9 and 10 ns, the gate enable report, the SLVT share, the spare check, the floorplan targets (eight, with the spare cells and their reach), the view checks (``VIEWS PASS``) and the trial change passed. The clean-clone rebuild is recorded below.

``make signoff`` on a clean clone of commit 33a6bcb, with an empty HOME, built release 2.0's final layout at its commit (final DEF b2a03f1c78ad..., as recorded) and release 3.1 from synthesis to GDS (final DEF 4be55ef77490..., equal to the working copy's), and passed the whole sign-off and every own check in 51 minutes::

    clock tree: skew, register file lead and slew within limits
    VIEWS PASS: LEF 337.014 x 67.5 um with 1034 pins, models of 22748.445 um2, 54656 extracted nets, mean clock-to-output func SS 385.9 ps TT 293.2 ps FF 242.8 ps, shift SS 385.9 ps FF 242.8 ps
    SIGNOFF PASS sie: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SCAN PASS
    XCHECK PASS
    clk_core 0.833 ns: BRIDGE PASS
    IR PASS: worst VSS 2.390% (16.7 mV) at 1.25 times the power, limit 3%
    floorplan: 8 passed, 0 failed
    spares: 1107 cells in 41 islands and 82 tie cells as inserted

``lock`` is not applicable in a clone. CI (``bash .ci/run`` with an empty environment) on a clean clone of 33a6bcb passed 17 of 17.

What was not run: layout k with the spares alone, a trial change with logic on a design path, and ATPG with a spare in use.
