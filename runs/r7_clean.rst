Clean rebuild and hand-off views
================================

``make signoff`` was run on a fresh clone of commit ae7ebc8, with an empty ``HOME`` and no build folder, so that every stage ran from the committed files. It took 26 min 50 s of wall time on 8 threads, with a peak of 8.9 GB in one process, and exited 0.

The synthesized netlist and the DEF of the placement, clock tree, routing and finished stages had the same SHA-256 as those of ``r6_final``, which had been built stage by stage in a working copy, so the layout repeats exactly at a fixed thread count. Every stage now runs on 8 threads, the count that ``r6_final`` used, and CI no longer sets its own. The die picture rendered from this build is byte for byte ``r6_final_die.png``.

Sign-off
--------

::

    signoff 1.6d: sie (block, asap7); logs in build/signoff/sie
    PASS  slack        39 of 39 items passed, 272 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  power        4 of 4 items passed, 768 s
    PASS  ir           2 of 2 items passed, 873 s
    PASS  rtl          7 of 7 items passed, 917 s
            note: not a full proof: 107 of 50250 compare points rest on 20000 random cycles
    PASS  clocks       16 of 16 items passed, 1404 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked copy beside it. In the working copy the same configuration compares the lock. The record check found every main figure within 2% of ``runs/signoff.csv``, and all of them equal.

The project's own checks in the same run::

    SS: flops 252.6 to 271.5 ps (mean 260.9, skew 18.9), register files 163.8 to 180.6 ps, lead 80.3 ps
    FF: flops 169.9 to 188.7 ps (mean 178.8, skew 18.8), register files 111.7 to 131.2 ps, lead 47.6 ps
    16 chains, longest 1058 flops, 16015 stages and 11638 edges of each clock checked
    SCAN PASS
    600 clk_core cycles checked, 96 keys spilled, 2 result keys
    XCHECK PASS                      (RTL, then the synthesized netlist)
    IR PASS: 1.864% (13.0 mV) at 82.3 mW, 2.330% (16.3 mV) at 1.25 times that power, limit 3.0%

Hand-off views
--------------

``make views`` was added after this run and run on the same layout in the working copy. It writes the abstract, netlist and parasitics in one session, the constraints of each mode in one session each, and a timing model of each mode and corner in a session with only that corner's libraries, from the mode's SDC without its ``set_driving_cell`` line. The whole target took 40 s. Its check read::

    VIEWS PASS: LEF 330.426 x 77.22 um with 1034 pins, 71962 extracted nets,
      mean clock-to-output func SS 352.5 ps TT 270.9 ps FF 226.1 ps, shift SS 352.5 ps FF 226.1 ps

The SPEF holds 22 more nets than the DEF has routed ones: the unused AHB inputs, whose nets reach only their pin. The check therefore asks that every routed net has parasitics and that every SPEF net is in the layout.

The check was seen to fail on three bad inputs::

    LEF with SIZE 330.426 BY 80.00:
      VIEWS FAIL: LEF size ('330.426', '80.00') differs from the die (330.426, 77.22)
    SS model given as the FF model:
      VIEWS FAIL: .../sie_func_SS.lib: mean clock-to-output 352.5 ps at FF is not below 352.5 ps at SS
    TT and FF models swapped:
      VIEWS FAIL: .../sie_func_TT.lib: mean clock-to-output 270.9 ps at FF is not below 226.1 ps at TT

A fast model written in one session with the SS and FF libraries both loaded gave the same 226.1 ps as the one written alone, so the layout tool did not mix the corners here. The models are written one corner a session all the same.

Not run here
------------

``make signoff`` now also runs ``check-floorplan``, ``check-cells`` (SLVT share of the final netlist, 2.7%) and ``views``. Those three were run on this layout in the working copy and passed, but not yet as part of a clean ``make signoff``.
