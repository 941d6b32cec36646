Power split of release 1.1
==========================

Release 1.1's layout (run ``r16_clear``, rebuilt at commit 0c3e3f7 in ``build/release_1_1/`` with its final DEF's SHA-256 9c30ade0e014..., as recorded) was split by unit and class over both windows of the workload run, before any RTL change of release 2.0. ``make power-split`` runs sign-off's power check at TT over each window and ``scripts/power_split.py`` on its per-instance table. ``make load-share`` runs the workload on release 1.1's RTL with a counter bound to every register group's load enable (``tests/power/``).

Both tables add up to sign-off's figure to within 0.001 mW::

    sign-off power 83.608 mW, sum of the table 83.608 mW, difference -0.000 mW
    register files: 12 at 4.000 mW each, fixed by sign-off, and 0.282 mW of switching on their outputs
    sign-off power 62.860 mW, sum of the table 62.860 mW, difference -0.000 mW

.. list-table:: Partition pass (237 to 1202 ns), mW
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - Register files
     - Leakage
     - Total
   * - Stager lanes (4)
     - 0.012
     - 13.096
     - 3.548
     - 16.282
     - 0.051
     - 32.989
   * - Probe pipelines (2)
     - 0.001
     - 0.000
     - 0.000
     - 32.000
     - 0.010
     - 32.011
   * - Input, hash lanes, spill arbiter
     - 0.000
     - 3.224
     - 3.184
     - 0.000
     - 0.011
     - 6.419
   * - Pass controller
     - 0.031
     - 0.682
     - 0.100
     - 0.000
     - 0.014
     - 0.828
   * - Dispatcher, result packer, registers, AHB slave
     - 0.000
     - 0.554
     - 0.658
     - 0.000
     - 0.008
     - 1.221
   * - Clock tree and ports
     - 9.254
     - 0.019
     - 0.808
     - 0.000
     - 0.060
     - 10.141
   * - Total
     - 9.298
     - 17.575
     - 8.299
     - 48.282
     - 0.155
     - 83.608

In the set pass (3633 to 3766 ns) the block draws 62.860 mW: 4.261 mW of clock network, 6.033 mW of registers, 4.302 mW of logic, 48.092 mW of register files and 0.172 mW of leakage. The stager lanes' coarse gates are closed there, and their 10,016 flip-flops draw 0.037 mW.

Logic cells keep no unit name in the flat netlist, so the script gives each one to the unit whose registers, register files or clock gates its outputs reach. The split of logic between units is therefore an attribution. The clock class holds the tree, the register file clock buffers and the 71 clock gates.

From the TT Liberty, clocking an SDFHx1 whose output holds costs 1.252 fJ a cycle, 1.327 uW at 943 ps, with the VDD and VSS groups added as the power check adds them. On VDD alone it is about half that. The two groups are equal in every state read, so the Liberty may count the same charge twice. The goals and the measurement use the same figures, so this does not move the comparison, but the absolute register and clock power may be high by up to half.

The stager lanes' 13.10 mW of register power is 1.308 uW for each of their 10,016 flip-flops, which is all clocking: the group queue entries load in 6.2% of the partition pass's cycles on average (2.8% to 11.2%), the address list entries in 0.8% and the drained words in 23.5%. Every other group's share is in the plan (Release 2.0, Load shares), from::

    partition window (239 to 1204 ns): 1024 clk_core, 483 hclk edges
    set window (3635 to 3766 ns): 141 clk_core, 67 hclk edges
    all registers         flop-weighted     16003    0.1748    0.1101    0.1063
    never loaded in the whole run: sie_spill_arbiter skid_key, skid_keep, skid_partition, skid_tuser, skid_last
    LOAD SHARE PASS

The simulator's windows lie 2 ns after Verilator's (the sign-off bench), since the two runs differ by a few edges at the start. Counted in Verilator's windows the shares are the same. The spill arbiter's skid register never loads in this workload, because the bench keeps ``spill_tready`` high through the partition pass. The partition and ``ready`` tests load it.

Not run: the split at SS or FF, and the split of the hclk flip-flops' power, which are counted at 943 ps by the per-flop figure above (0.04 mW too much for the AHB slave).
