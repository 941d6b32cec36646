Clean rebuild to sign-off and hand-off views
============================================

``make signoff`` on a fresh clone of commit b32de3c, with an empty ``HOME`` and no build folder, rebuilt every stage from synthesis to GDS, ran the whole sign-off and every one of the project's own checks, and wrote the hand-off views. It took 31 min 23 s of wall time on 8 threads, with a peak of 8.5 GB in one process, and exited 0. The synthesized netlist and the four layout DEFs had the SHA-256 of ``r6_final`` once more, so the die picture is ``r6_final_die.png``.

Sign-off
--------

::

    PASS  design       14 of 14 items passed, 68 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  ir           2 of 2 items passed
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The bench is back to twelve runs, with the reset exit check at the end of ``ahbreset``. Mutants were caught at 30 of 30 and 18 of 20 in control logic, and coverage was 100% of 823 lines and 345 branches. ``lock`` is not applicable in a clone without the locked copy beside it.

Own checks
----------

::

    SS: flops 252.6 to 271.5 ps (mean 260.9, skew 18.9), register files 163.8 to 180.6 ps, lead 80.3 ps
    FF: flops 169.9 to 188.7 ps (mean 178.8, skew 18.8), register files 111.7 to 131.2 ps, lead 47.6 ps
    SCAN PASS                        16 chains, longest 1058 flops, 16015 stages checked
    XCHECK PASS                      (RTL, then the synthesized netlist)
    IR PASS: 1.864% (13.0 mV) at 82.3 mW, 2.330% (16.3 mV) at 1.25 times that power, limit 3.0%
    floorplan: 6 passed, 0 failed    (outline 330.4 x 77.2 um, starting utilization 53.5%)
    build/sie/layout/8_final.v: 70792 cells, LVT 68871, SLVT 1921 (2.7%), RVT 0, other 0
    VIEWS PASS: LEF 330.426 x 77.22 um with 1034 pins, 71962 extracted nets,
      mean clock-to-output func SS 352.5 ps TT 270.9 ps FF 226.1 ps, shift SS 352.5 ps FF 226.1 ps

``build/sie/handoff/`` then held the GDS, LEF, netlist, SPEF, the SDC of both modes, the five timing models, the bump map and the drop report.
