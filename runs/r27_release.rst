Release 3.2
===========

Release 3.2 is commit e95a401: release 3.1's RTL, scripts and layout, from which make builds release 3.1's final layout exactly, and the metal-only change of run ``r26_done`` on it, with its patches in ``eco/done/`` and its configuration ``signoff/sie_done.toml``.

Release runs
------------

``signoff run signoff/sie_done.toml --release`` in the working copy at commit e95a401, on release 3.1's layout in ``build/sie/`` and the change in ``build/done/``, took 37 minutes::

    PASS  frozen       10 of 10 items passed
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       12 of 12 items passed, 219 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie_done: 31 passed; not applicable: antenna, rebuilt, levels

The twelve faults are the scan record swap, the result keep reset, the wrong patch gate, the stager clock buffer on the routed change, the threshold-voltage swap and the M1 box in the GDS, the drop over its limit and the other window's peak, the macro off its edge, the SLVT buffers, the slow model at FF and the bridge's early request. ``signoff run signoff/sie.toml --release`` on release 3.1 in the same working copy, whose spare check now queries the database and whose fault ``removed_spare`` removes a spare from the database, took 34 minutes::

    PASS  frozen       4 of 4 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       10 of 10 items passed, 238 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 31 passed; not applicable: antenna, rebuilt, levels

Clean clone
-----------

``make signoff`` on a clean clone of commit e95a401 with an empty HOME built release 2.0 at 9a39dd0 (final DEF SHA-256 b2a03f1c78ad..., as recorded), release 3.1 from synthesis (final DEF SHA-256 4be55ef77490..., equal to release 3.1's), and release 3.2 on it (final DEF SHA-256 af94c95aaf55..., equal to the working copy's)::

    SIGNOFF PASS sie: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS sie_done: 30 passed; not applicable: lock, antenna, rebuilt, levels

Every own check of both passed: the clock report, the scan shift simulation of each final netlist (``SCAN PASS``), the four-state check, the bridge testbench at four periods, the drop at 1.25 times the peak (``IR PASS: worst VSS 2.390%`` for both), the floorplan targets, the SLVT share, the gate enable report, the spare check (1,107 as inserted, and 1,099 as inserted with 8 in use), the view checks and, for release 3.2, the mask comparison (``PASS masks: 8 recut``). Goals were 10 of 10 and 15 of 15, faults 6 of 6 and 7 of 7 (those not kept for a release), and record 22 of 22 for each. The whole run took 94 minutes, with the working copy's release run of release 3.1 beside it for half of that time.

CI
--

``bash .ci/run`` with an empty environment on a clean clone of commit 3b1f933, which adds only the run record ``r26_done`` to the release commit, passed 21 of 21 steps in 12 minutes: the sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` for release 3.1, ``design``, ``bench``, ``coverage`` and ``mutants`` for release 3.2 on its patched copy, both bridge testbenches, the spare check's cases, and the flow through placement with its checks.

Against release 3.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Setup at SS, both modes (sign-off)
     - +20.4 ps
     - +20.1 ps
   * - Hold at SS and FF (sign-off)
     - +8.5 ps
     - +8.5 ps
   * - Skew at the flops after routing, SS and FF (clock report)
     - 19.9 and 19.3 ps
     - 19.9 and 19.3 ps
   * - Power, partition pass and set pass (sign-off)
     - 73.75 and 63.8 mW
     - 73.75 and 63.8 mW
   * - Drop at 1.25 times the peak, VSS and VDD
     - 2.39% and 2.21%
     - 2.39% and 2.21%
   * - Spares used
     - none
     - 8: one AOI21x1, one OR2x2, four NOR2x2, one AO32x2, one SDFHx1
   * - Nets routed again
     -
     - 23: 15 of release 3.1 and 8 new
   * - Masks recut
     -
     - 8: V1 to V4, M2 to M5
   * - Wire of the touched nets
     - 331.3 um
     - 447.7 um, 116.4 um added

Not done: ATPG on release 3.2's netlist, which its test patterns need, since one flip-flop is off the chains and the ID and STATUS reads capture other values.
