Closure on the fixed outline
============================

``make signoff`` on a clean clone of commit a5c8f3b, with an empty ``HOME``, rebuilt the layout on the fixed outline with the clock tree cap of 110 um, the closer M6 and M7 straps and the flow's port hold margin (runs ``r11_outline`` and ``r12_skew_grid``), and ran the whole sign-off. It took 27 minutes of wall time. Every check passed but the record, whose figures had moved with the layout, so make stopped before the project's own checks::

    SS: flops 278.6 to 303.0 ps (mean 289.5, skew 24.4), register files 177.0 to 215.2 ps, lead 74.3 ps
    FF: flops 185.5 to 208.3 ps (mean 194.3, skew 22.8), register files 118.7 to 149.6 ps, lead 44.7 ps
    clock tree: skew and register file lead within limits
    PASS  slack        39 of 39 items passed, 278 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.086761, recorded as 0.12021 (within 0.0189)
    SIGNOFF FAIL sie (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same commit built in the working copy gave a final DEF and a synthesized netlist with the same SHA-256 as the clone's, and its hand-off views passed their check (``VIEWS PASS: LEF 357.966 x 71.28 um with 1034 pins, models of 25515.816 um2``). The record was then written from a whole run of that layout in the working copy at commit 9b05c75 (``signoff run signoff/sie.toml --record``, 25.5 minutes), which passed every check, the five faults that a normal run plants included::

    PASS  mutants      2 of 2 items passed, 672 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  faults       5 of 5 items passed, 13 s
            note: 3 faults are planted only at a release
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release runs (``r15_release``) judge the layout against that record.

.. image:: r14_closure.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline (``r6_final``)
     - This run
   * - Die
     - 330.426 x 77.22 um, 25,515.5 um2
     - 357.966 x 71.28 um, 25,515.8 um2
   * - Setup slack at SS, sign-off
     - +120.2 ps
     - +86.8 ps
   * - Hold slack, sign-off
     - +9.0 ps
     - +9.2 ps
   * - Skew at the flops, SS and FF
     - 18.9 and 18.8 ps
     - 24.4 and 22.8 ps
   * - Mean insertion at SS
     - 260.9 ps
     - 289.5 ps
   * - Placed cells, SLVT share
     - 70,792, 2.7%
     - 72,012, 2.2%
   * - Cell area after routing
     - 11,261 um2
     - 11,384 um2
   * - Gcell edges over the adjusted capacity
     - 13
     - 29, all with free tracks
   * - Power, partition pass
     - 82.3 mW
     - 83.6 mW
   * - Drop, VDD and VSS
     - 1.86% and 1.74%
     - 2.01% and 1.82%

The worst drop is now on VDD, 14.1 mV at ``_079184_`` (199.9, 66.2) um, in the band along the north edge where the front end meets the dispatcher, which ``r11_outline`` found on VSS. At 1.25 times the power it is 2.51%, under the 3% limit. The setup slack fell by 33 ps, mostly to the deeper trees of the longer strip and the hold buffers at the input ports.
