Release 3.0 layout
==================

Release 3.0's RTL clocks the input skid register and the spill output slice through gates of their own, and its constraints put ``clk_core`` at 833 ps with the bounds derived from it (*Set-intersection engine*, Release 3.0). Each layout below ran the whole flow from synthesis to GDS on release 2.0's outline, about 3 minutes at 8 threads, and was judged on its routed timing and its clock report. Figures are the flow's extraction. The routing stage repairs and reports hold with every input 10 ps earlier than its budget, so its hold figures are that much below those of the constraints alone.

.. image:: r22_layout.png

Port fan-out
------------

Synthesis gives 42,597 cells, 806 fewer than release 2.0, since the two registers lose their enable multiplexers. The two ports now reach few endpoints (``flow/path_classes.tcl``, SS)::

    release 2.0 at 833 ps   fan-out of in_tvalid      265 endpoints, setup at SS -59.2 to 166.3 ps
                            fan-out of spill_tready   284 endpoints, setup at SS -49.5 to 137.6 ps
    release 3.0 (layout k)  fan-out of in_tvalid       20 endpoints, setup at SS 31.6 to 150.8 ps
                            fan-out of spill_tready    17 endpoints, setup at SS 32.0 to 123.3 ps

The first layout met 833 ps with 34.2 ps of setup slack and 8.7 ps of hold at FF, and every class that failed in run ``r21_period_probe`` passed after repair. Its routed skew failed: 31.3 ps at SS against 24.5 ps estimated by the tree stage.

Clock tree
----------

Release 2.0's layout took 43.2% of the clock wire on M2 to M4, because OpenROAD's clock layer range leaves out the nets that reach register clock pins. Every clock net, leaves included, was then routed on M5 to M7 by the router's own net setting, which took 98.3% of the clock wire there (``scripts/clock_wire.py``). That alone left the skew at 30.1 ps, since the tree's own estimate was already 24.5 ps, and the spread between estimated and routed arrivals of single flip-flops was -6.4 to +9.3 ps (1.2 ps on average), largest on the long leaf nets of the stager lanes' ungated registers and the pass controller's counters. Smaller leaf clusters were tried next, and the tree builder's skew bound, which had no effect:

.. list-table:: Layouts of this run
   :header-rows: 1

   * - Layout
     - Tree stage skew, SS and FF
     - Routed skew, SS and FF
     - Setup at SS
     - Hold at FF, inputs 10 ps early
   * - a: new RTL and constraints, clock on any layer
     - 24.5 and 22.6 ps
     - 31.3 and 24.8 ps
     - +34.2 ps
     - +8.7 ps
   * - b: every clock net on M5 to M7
     - 24.5 and 22.6 ps
     - 30.1 and 19.2 ps
     - +17.8 ps
     - +8.6 ps
   * - c: a buffer ahead of each gate whose flip-flops arrive over 8 ps early (not kept)
     - 32.2 ps at SS
     - not routed
     -
     -
   * - d: tree builder's skew bound 10 ps in place of 20
     - as b
     - as b
     - as b
     - as b
   * - Leaf clusters of 16 sinks within 20 um (not kept)
     - 31.1 and 21.9 ps
     - not reported
     -
     - +8.7 ps
   * - e: leaf clusters of 24 sinks within 30 um, register file lead at most 95 ps at SS
     - failed the lead at FF (36.2 ps)
     -
     -
     -
   * - f: the same with the lead at most 105 ps
     - 26.1 and 19.2 ps
     - 23.9 and 19.8 ps
     - +26.8 ps
     - +5.1 ps
   * - g: scan ports' outside delay kept at 190 ps (not kept)
     - 34.2 and 27.9 ps
     - not reported
     -
     -
   * - h: as f
     - 26.1 and 19.2 ps
     - 23.9 and 19.8 ps
     - +26.8 ps
     - +5.1 ps
   * - i: every pin at release 2.0's exact place, and leaves resized before the register file branches (not kept)
     - 32.5 and 29.2 ps
     - not reported
     -
     -
   * - j: the same pins, leaves resized after the branches (not kept)
     - 26.9 and 25.3 ps
     - 31.3 and 29.0 ps
     -
     -
   * - k: as h, with BUFx6f leaf drivers (kept)
     - 22.2 and 16.6 ps
     - 25.2 and 19.4 ps
     - +8.3 ps
     - +3.9 ps

The buffers of layout c moved their gates' flip-flops 12 to 19 ps later, but lightened the nets they were taken from, so other gates on those nets came up to 7.5 ps earlier and the spread grew. In layout f the routed skew came 2.2 ps under the estimate at SS and 0.6 ps over it at FF. The stager group's register file taps lie about 30 ps apart, so a 95 ps bound at SS left no tap that also met 40 ps at FF (layout e), and the bound is 105 ps (plan, Release 3.0). Layout g changed only the scan ports' outside delay, which moved synthesis and placement slightly, and its tree read 34.2 ps at the tree stage: the tree builder's result still moves by several picoseconds with small changes of the netlist, and only the routing part of the spread is now under control. Layout h rebuilt layout f's inputs and repeated it exactly (final DEF SHA-256 50caf82c3ef8...). The tree stage figures of layouts a to h are the clock report's estimate from the platform's wire values, and those of i to k the estimate from the extraction rules, as the tree stage itself estimates, which the clock report takes since layout j.

Layouts i and j put every pin at release 2.0's exact place, where the others place the stream pins in proportion to the front end's width, which the smaller netlist moved by 0.1 um, so that 204 north and south pins lie one M5 track (48 nm) off release 2.0's. Both trees missed the 27 ps target. In i and j each pass resized by one step the drivers of the leaves within 2 ps of the latest and earliest arrivals, and was kept only if the worse corner's skew fell: in i two passes took the estimate from 23.8 to 22.6 ps before the register file branches were hung on the tree, which then read 32.5 ps, and in j the first pass after the branches made it worse and was undone. The resizing was left out.

Layout h's whole sign-off (run ``r23_release``, first attempt) passed every timing, clock and layout check, with +30.4 ps of setup and +9.6 ps of hold, but its clock network drew 7.51 mW against the goal of 7.0 mW: the smaller clusters had added 524 leaf buffers (2,495 against release 2.0's 1,971), every one a BUFx12, the smallest cell of the tree's list. A leaf of at most 24 sinks within 30 um needs far less, so layout k drives the leaf clusters with BUFx6f. Its clock network drew 6.74 mW and its partition pass 73.9 mW in sign-off's power check, and sign-off's timing gave +13.7 ps of setup at SS and +9.3 ps of hold at FF. The statistics counters' 32-bit adds keep the least setup slack there.

The release layout (k) gives this clock report::

    SS: flops 338.9 to 364.1 ps (mean 348.8, skew 25.2), register files 248.8 to 259.6 ps, lead 89.2 ps
    FF: flops 221.0 to 240.4 ps (mean 228.0, skew 19.4), register files 162.2 to 173.5 ps, lead 54.5 ps
    SS: slew at 19807 clock tree pins at most 62.0 ps (clkbuf_0_clk_core/A)
    TT: slew at 19807 clock tree pins at most 49.5 ps (clkbuf_leaf_1__16863_/A)
    FF: slew at 19807 clock tree pins at most 48.3 ps (clkbuf_leaf_1__16863_/A)
    clock tree: skew, register file lead and slew within limits
    M5:   14709.4 um  29.0%
    M6:   25144.1 um  49.5%
    M7:   10075.8 um  19.8%
    clock wire: 3280 nets, 50796.1 um

With an estimate file that claims 15.0 and 12.0 ps, the same report fails (``FAIL skew at the flops is 25.2 ps at SS, over 5 ps above the tree stage's 15.0``).

Path classes
------------

Setup at SS on the release layout, worst path of each class (``flow/path_classes.tcl``)::

    SS        setup bridge                    0       8.3     22    675.0      2.7  u_registers.keys_in[31]$_SDFF_PP0_/D
    SS        setup clock_gate_enables        0      35.7     16    520.4     11.8  u_dispatch.gen_queue[1].gen_entry[1].u_clock_gate.u_icg/ENA
    SS        setup hash_lanes                0      52.0      9    580.3     22.0  gen_lane[3].u_hash_lane.partition[1]$_DFFE_PP_/D
    SS        setup input                     0      15.4     18    674.7      3.7  u_input.in_tready_flop$_SDFF_PP0_/D
    SS        setup input_ports               0      16.7     14    317.5      7.5  u_input.input_stage_key_valid[3]$_SDFFE_PP0P_/D
    SS        setup pass_controller           0      10.9     19    685.1      2.3  u_pass_controller.pass_count[31]$_SDFF_PP0_/D
    SS        setup register_file_writes      0      41.8     11    489.5     22.6  gen_lane[3].u_stager_lane.u_sram.u_macro/raddr_in[4]
    SS        setup set_update_loop           0      12.8     12    522.1     13.9  gen_probe[1].u_probe_pipeline.gen_bank[1].u_bank.u_macro/wdata_in[62]
    SS        setup stager_lanes              0      19.7     18    615.7      8.0  gen_lane[0].u_stager_lane.gen_entry[8].entry_addr[13]$_DFF_P_/D
    worst SS        setup      8.2 ps
    worst FF        hold       9.6 ps
    fan-out of in_tvalid      20 endpoints, setup at SS 31.6 to 150.8 ps
    fan-out of spill_tready   17 endpoints, setup at SS 32.0 to 123.3 ps

These are the constraints alone, without the routing stage's 10 ps on the inputs. The worst input port path now runs from the TUSER and keep checks into the input stage's valid bits, which the change did not touch. The statistics counters' and the pass counter's 32-bit adds keep the least slack.

The release layout has 54,305 cells, 5.9% of them SLVT (3,224), 2,723 clock tree buffers and 562 lockup latches, one more than release 2.0. Its 555 gate enables keep 35.7 ps at SS and 48.6 ps of hold at FF (``make check-gate-timing``). Its final DEF has the SHA-256 bf10faf6f5b5....

What was not done: the tree builder's variation with the netlist (layout g) is not mended, and a phase histogram between the clocks was not logged in the benches.
