First whole sign-off
====================

The first whole sign-off ran on the finished layout of the 62,239-cell netlist (71,800 cells without fill and taps, routed with no router violation), in both modes and at every corner, in 27 minutes. The configuration was the project's own with ``[files]`` pointed at the final DEF and GDS. It failed three checks of the design::

    FAIL  electrical   7 of 13 items passed
      fail slew/func/SS: 37 pins over; worst gen_probe[1].u_probe_pipeline.u_clock_gate.u_icg/SE 0.7808 ns (at most 0.32)
    FAIL  slack        38 of 39 items passed
      fail hold/func/SS: -0.000196 ns (at least 0), scan_in[6] to gen_lane[1].u_stager_lane.staged_addr[272]$_DFFE_PP_/SI
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 4.0707 % (at most 2.4), 28.5 mV at gen_probe[1].u_probe_pipeline.gen_bank[0].u_bank.u_macro (266.944, 19.104)
      fail drop/VSS: 4.7451 % (at most 2.4), 33.2 mV at gen_probe[1].u_probe_pipeline.gen_bank[3].u_bank.u_macro (320.998, 18.72)

Placement, grid, macros, equivalence, parasitics, corners, LVS, routing, the gate-level bench, power (138 mW), DRC (55 of 272 windows), mutants, the RTL check, clocks, SDC, constraints, exceptions and the bench goals passed, 25 checks in all. The fourth failure, ``record``, asks for the run's row in ``runs/signoff.csv``, which a run with ``--record`` writes.

The slew misses are all on the nets of ``scan_en`` and ``scan_mode``: the clock gates' test pins and the scan enables of the control flops, driven by small buffers that timing-driven placement had put there. Both modes hold the two ports by case analysis, so the flow's timer gave those nets no slew and repair passed them by. Repair on the global routes now runs once more with the case analysis lifted. It added 14 buffers on 11 nets. The RTL had changed in the meantime (62,085 cells after synthesis), so the new layout is of a newer netlist as well. Sign-off's slack and electrical checks on it passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=0.943 setup_slack_ns=0.11308 hold_slack_ns=0.008932

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - After the scan control repair
   * - Setup slack, worst mode and corner
     - 0.103 ns
     - 0.113 ns
   * - Hold slack, worst mode and corner
     - -0.0002 ns
     - 0.0089 ns
   * - Pins over their slew limit at SS
     - 37
     - 0
   * - Skew at the flops after routing, SS and FF
     - 24.3 and 24.8 ps
     - 16.5 and 18.8 ps
   * - Register file lead after routing, SS and FF
     - 88.7 and 55.1 ps
     - 80.1 and 47.2 ps

The hold miss of 0.2 ps on a scan input did not recur on the new layout, so the ECO round was not needed. It was run once on the earlier layout, where it took the worst hold from 4.6 to 10.2 ps with 142 buffers and routed clean.

The static drop is over the limit on both rails at the register files of pipeline 1, at the south-east corner, and routing cannot change it. It belongs to the grid and the bump map and stays open here.

The second layout had only the slack and electrical checks. The drop, DRC, LVS, clocks and the other checks were not run on it.

.. image:: r5_signoff.png
