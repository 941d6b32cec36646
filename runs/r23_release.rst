Release 3.0
===========

Release 3.0 is commit d0d28a6, on layout k of run ``r22_layout`` (final DEF SHA-256 bf10faf6f5b5...). ``runs/signoff.csv`` was renewed by a whole sign-off run with ``--record`` on that layout::

    SIGNOFF PASS sie: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/sie.toml --release`` in the working copy at that commit, with release 2.0's final layout built at 9a39dd0 in ``build/release_2_0/`` (final DEF SHA-256 b2a03f1c78ad..., as run ``r20_release`` recorded), took 36 minutes::

    PASS  frozen       3 of 3 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 159 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 31 passed; not applicable: antenna, rebuilt, levels

``make signoff`` on a clean clone of commit d0d28a6, with an empty HOME, built release 2.0's final layout at its commit (final DEF b2a03f1c78ad..., as recorded) and release 3.0 from synthesis to GDS (final DEF bf10faf6f5b5..., equal to the working copy's), and passed the whole sign-off and every own check in 48 minutes::

    clock tree: skew, register file lead and slew within limits
    VIEWS PASS: LEF 337.014 x 67.5 um with 1034 pins, models of 22748.445 um2, 55477 extracted nets, mean clock-to-output func SS 416.7 ps TT 316.6 ps FF 262.1 ps, shift SS 416.7 ps FF 262.1 ps
    SIGNOFF PASS sie: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SCAN PASS
    XCHECK PASS
    clk_core 0.833 ns: BRIDGE PASS
    IR PASS: worst VSS 2.548% (17.8 mV) at 1.25 times the power, limit 3%
    floorplan: 6 passed, 0 failed

``lock`` is not applicable in a clone.

A first whole run on layout h of run ``r22_layout`` failed two checks, and both changed the release before it was recorded::

    FAIL  sdc          20 of 21 items passed, 1802 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0.167] ns against the mean clock arrival at SS (min at most 0, max at least 0.19)
    FAIL  goals        9 of 10 items passed, 0 s
            fail clock_power_mw: 7.5102 (at most 7)

The design's sign-off configuration gave the scan ports a fifth of the period, 190 ps, which it now gives at 833 ps as 167 ps, as the constraints do. The clock network's goal was missed because the smaller leaf clusters had added 524 leaf buffers, all BUFx12, and layout k drives them with BUFx6f.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 2.0 (``r20_release``)
     - Release 3.0
   * - ``clk_core`` period at SS
     - at most 0.833 ns
     - 0.943 ns
     - 0.833 ns
   * - Setup slack at SS
     - 0
     - +59.4 ps
     - +13.7 ps
   * - Hold slack (FF)
     - 0
     - +9.4 ps
     - +9.3 ps
   * - Power, partition pass
     - at most 75.0 mW
     - 70.5 mW
     - 73.9 mW
   * - Power, set pass
     - at most 65.0 mW
     - 61.9 mW
     - 63.7 mW
   * - Clock network power, partition pass
     - at most 7.0 mW
     - 5.46 mW
     - 6.74 mW
   * - Synthesized cells
     - at most 44,000
     - 43,403
     - 42,597
   * - Placed cells
     - at most 56,500
     - 53,657
     - 54,305
   * - SLVT share
     - at most 28%
     - 5.2%
     - 5.9%
   * - Drop at 1.25 times the peak
     - 3%
     - 2.30%
     - 2.55% (VSS; 2.48% VDD)
   * - Skew at the flops after routing, SS and FF (clock report)
     - 27 ps (30 ps less 3)
     - 29.6 and 24.9 ps
     - 25.2 and 19.4 ps
   * - Die area
     - at most 22,749 um2
     - 22,748.4 um2
     - 22,748.4 um2
   * - Workload figures
     - at least 980 and 1900, at most 9
     - 1000, 1984, 9
     - 1000, 1984, 9

The partition pass rose by 3.4 mW against the 3.0 mW that frequency alone predicts (73.5 mW), and the set pass by 1.8 mW, as frequency predicts. The clock network rose by 1.28 mW against 0.72 mW from frequency, since the tree has 2,723 buffers against release 2.0's 1,971. The drop follows the power.

Where the margin went
---------------------

Release 2.0 met 943 ps with +59.4 ps, its worst paths on the stream ports. At 833 ps the same layout fails by 59.2 ps (run ``r21_period_probe``): the 110 ps of period came off every path, and the ports' fan-out trees were the longest. With the fan-out cut the port paths keep over 31 ps (flow extraction), and the worst paths are now the 32-bit adds of the statistics counters and the pass counter (+8.3 and +10.9 ps in the flow's extraction, +13.7 ps in sign-off's), which at 833 ps on release 2.0's layout failed by 14.1 ps and passed by 0.6 ps. Repair took them with sizing and SLVT cells (3,224, against 2,798 in release 2.0). Hold stays at the 9 ps that the hold repair margin leaves.

Sign-off excerpts
-----------------

::

    PASS  frozen       3 of 3 items passed, 209 s
    PASS  slack        39 of 39 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 1716 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=73.92 period_ns=0.833 setup_slack_ns=0.013737 hold_slack_ns=0.009324 ...

The frozen comparison holds the ports, the pin order and the outline against release 2.0's final DEF, which ``make release-2.0`` builds at its commit. The pins' shapes are not frozen: 204 north and south stream pins lie one M5 track (48 nm) off release 2.0's places (run ``r22_layout``). Sign-off's clock figures are an insertion delay of 346.4 ps at SS, a port skew of 13.0 ps and 32.8 ps of clock skew over its own set of clock pins, which it does not bound. The plan's skew limit is at the flip-flops, as the clock report measures it.

The drop report (``make check-ir``)::

    power     73.92 mW measured, 92.40 mW at 1.25 times
    other     63.70 mW from 3278 to 3396 ns of the same run, below the peak, from build/signoff/sie_set/report.json
    VDD   1.983% 13.88 mV   2.4%    2.479% 17.35 mV   3%      (98.550, 37.530), clkbuf_5_0_0_clk_core
    VSS   2.038% 14.27 mV   2.4%    2.548% 17.83 mV   3%      (176.850, 49.140), sram_clock_buffer_stager_3_rclk
    IR PASS: worst VSS 2.548% (17.8 mV) at 1.25 times the power, limit 3%

Own checks on the release layout: the clock report (skew 25.2 and 19.4 ps, lead 89.2 ps at SS and 54.5 ps at FF, tree slew at most 62.0 ps at SS, 49.5 ps at TT and 48.3 ps at FF over 19,807 pins), the scan shift simulation of the final netlist, the four-state check on the RTL and the synthesized netlist, the bridge testbench at 0.833, 0.943, 2.9 and 10 ns, the bench of ``START`` with ``CLEAR`` and of ``res_tlast``, the floorplan targets, the SLVT share (5.9%), the gates' places, the gate enable report (555 enables, +35.7 ps at SS) and the view checks all passed. The hand-off views are written at 833 ps: the timing models' mean clock-to-output is 416.7 ps at SS.

Benches at both periods
-----------------------

The sign-off's bench check runs the locked testbench's twelve runs at 0.833 ns and its eleven runs other than ``workload`` again at 0.943 ns, as an extra bench of the same top, with the bench of ``START`` with ``CLEAR``. All pass, and the workload figures are those of release 2.0.

Mutants
-------

The default draw catches 29 of 30 and 18 of 20 in control logic, and the second draw (``signoff run signoff/sie.toml --only mutants --seed 2``) 28 of 30 and 18 of 20. The survivors are release 2.0's: the default draw's inverted clock pin of a queue entry's gate (27), the address slot enable with ``partition == p`` stuck at 1 (93) and the update select with ``state == STATE_SCAN`` stuck at 1 (107); the second draw's AHB holding-register gate enable without its reset term (6), ``stager_side_end`` inverted (12), the address slot enable again (105) and the result packer's ``out_last`` reset value inverted (110). ``make mutant-proof`` proves the first six kinds equivalent on release 3.0's RTL (``mutant proof: PASS``, 17 minutes), and ``make result-idle-sim`` kills the last.

Function equivalence
--------------------

``make equiv-release`` compares a release's RTL with an earlier one's, in functional mode with every clock gate as its enable:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Verdict
     - Proved by
     - Time
   * - Release 3.0 against 2.0 (``RELEASE=2.0``)
     - PASS
     - the equivalence checker
     - 47 s
   * - Release 2.0 against 1.1 (``RELEASE=1.1 CANDIDATE=2.0``)
     - PASS
     - Yosys and ABC, after the checker gave no answer in 300 s
     - 345 s
   * - Release 3.0 against 1.1 (``RELEASE=1.1``)
     - PASS
     - Yosys and ABC, after the checker gave no answer
     - 341 s
   * - Release 3.0 with a planted change against 2.0 (``make equiv-release-planted``)
     - FAIL at ``u_result_packer.out_key[0]``, as it must
     - Yosys and ABC, after the checker gave no answer
     - 337 s

All 16,003 register bits of release 1.1 pair one to one with release 2.0's (15,920 on ``clk_core``, 83 on ``hclk``), 9,408 of them under new names and 10,236 behind a different gate. The compare points are 16,011 register pins, 1,752 macro input pins and 649 output bits. Release 3.0 pairs the same way with release 2.0, with 514 bits behind its two new gates (246 in the input skid register, 268 in the spill output slice). Not checked: shift and capture, the gates' latch timing and glitches, differences that only unequal power-up values of registers without reset could show, and the macros' insides. An unknown of the RTL reads as 0 on both sides. These runs were made on the RTL of commit d0d28a6, which the release's layout was built from.
