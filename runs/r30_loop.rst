Set update loop: release 3.1's margin and release 4.0's trial
=============================================================

The memory test and the test registers put gates on the banks' pins and on their read data, inside the one-cycle loop of the probe pipelines. ``flow/loop_slack.tcl`` gives the loop's worst setup slack at SS for each endpoint class, and for every register file input, so that the two layouts are compared at the same stage and with the same parasitics (``make loop-slack-place``, ``make loop-slack``; the tree-built case is the same script on the clock tree stage's database with ``LOOP_PARASITICS=tree``).

Release 3.1's final database at SS, with the flow's extraction, set the plan's budget (plan, Release 4.0, Set update loop)::

    write_enable           8 pins     54.3 ps  from gen_probe[1].u_probe_pipeline.read_key[1]$_DFFE_PP_/QN
    valid_side_a          16 pins     49.0 ps  from gen_probe[0].u_probe_pipeline.read_key[59]$_DFFE_PP_/QN
    side_b                 8 pins     53.5 ps  from gen_probe[1].u_probe_pipeline.read_key[1]$_DFFE_PP_/QN
    bypass_registers     498 pins    130.2 ps  from gen_probe[0].u_probe_pipeline.read_key[10]$_DFFE_PP_/QN
    read_data            512 pins     99.2 ps  to gen_probe[0].u_probe_pipeline.gen_bank[0].u_bank.u_macro/wdata_in[60]

Trial of release 4.0
--------------------

Release 4.0's RTL at commit a6f59a7 was synthesized (50,038 cells, 8,603 um2 of standard cells), floorplanned on the new outline and placed, and its tree built and repaired, in a build folder of its own (``make OUT=build/r40``). Against release 3.1's databases at the same stages:

.. list-table:: Worst setup slack at SS (ps)
   :header-rows: 1

   * - Endpoint
     - 3.1 placed
     - 4.0 placed
     - 3.1 tree
     - 4.0 tree
   * - Bank write enable
     - +49.9
     - -72.7
     - +25.5
     - +45.5
   * - Valid and side A bits
     - +86.4
     - -61.3
     - +47.0
     - +40.7
   * - Side B bit
     - +50.1
     - -57.3
     - +30.2
     - +52.7
   * - Bypass registers
     - +51.3
     - -27.1
     - +109.9
     - +66.2
   * - Through the bank read data
     - +49.9
     - -72.7
     - +99.4
     - +19.1

The placed figures have ideal clocks and no timing repair. There the test multiplexer came out of synthesis as an AO32x1 driving four loads, 74.7 ps with a 125 ps slew, and the inverter after it took 56.5 ps, so the path from ``rdata_out[0]`` to ``wen_in`` lost 122 ps against release 3.1. The clock tree stage's repair sizes that gate and the loop then keeps its margin: its worst endpoint is +40.7 ps against +25.5 ps for release 3.1 at the same stage, and the design's worst setup slack at SS is +15.8 ps (release 3.1: +7.5 ps). The worst path through the read data now ends at a comparator's failing-bit register (+19.1 ps), outside the loop. The write enable keeps one AND-OR gate at the pin, as in release 3.1.

Every register file input with the memory test's multiplexers, at the tree stage (release 3.1 in brackets): stager write enable +49.0 (+50.6), read enable +118.7 (+125.8), write address +31.4 (+28.9), read address +53.2 (+44.0), write data +117.7 (+173.0); probe read enable +185.8 (+100.9), write address +180.6 (+388.2), read address +61.0 (+67.3), key data bits +144.6 (+270.2) ps. The test bus from the controller needs no register by the banks.

The structures stay as planned, and the layout goes on from this trial.
