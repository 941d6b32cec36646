Release 2.0 at 833 ps
=====================

Release 2.0's final layout was rebuilt at its commit 9a39dd0 in ``build/release_2_0/`` (final DEF SHA-256 b2a03f1c78ad..., equal to run ``r20_release``) and timed at 833 ps before any change of release 3.0. ``make period-probe`` takes release 2.0's functional constraints with the four lines that carry the period changed from 943 to 833 (the clock, the reset bound and the two crossing bounds), keeps its shift constraints, extracts the routed layout with the flow's rules and runs ``flow/path_classes.tcl`` at SS and FF in both modes. Each endpoint takes the class of its worst path. Sign-off's own extraction was not run on this layout at 833 ps. At 943 ps the flow's extraction and sign-off's agreed within 1.1 ps on the gate enables (run ``r20_release``).

::

    scene     check class                failing  worst_ps levels  cell_ps  wire_ps  worst endpoint
    SS        setup bridge                    1     -14.1     25    692.3      3.9  u_registers.keys_in[31]$_SDFF_PP0_/D
    SS        setup clock_gate_enables        0      52.6     13    473.0     20.5  u_dispatch.gen_queue[0].gen_entry[2].u_clock_gate.u_icg/ENA
    SS        setup hash_lanes                0       6.5     11    664.1      6.0  gen_lane[0].u_hash_lane.partition[2]$_DFFE_PP_/D
    SS        setup input                     1     -31.9     16    715.4      6.0  u_input.in_tready_flop$_SDFF_PP0_/D
    SS        setup input_ports             164     -59.2     12    394.8      5.0  u_input.skid_key[152]$_DFFE_PP_/D
    SS        setup output_ports              0      41.8      5    224.9     32.7  spill_tvalid
    SS        setup pass_controller           0       0.6     24    729.3      5.7  u_pass_controller.pair_kind[0]$_SDFFE_PP0P_/D
    SS        setup register_file_writes      0      18.8     11    491.9     44.8  gen_lane[3].u_stager_lane.u_sram.u_macro/raddr_in[4]
    SS        setup set_update_loop           3     -16.5     12    515.7     18.9  gen_probe[1].u_probe_pipeline.gen_bank[2].u_bank.u_macro/wen_in
    SS        setup stager_lanes              0      32.1     22    606.1     13.8  gen_lane[3].u_stager_lane.gen_entry[8].entry_words[1]$_SDFF_PP1_/D
    worst SS        setup    -59.2 ps
    worst SS        hold      30.5 ps
    worst FF        hold       9.4 ps
    worst shift_SS  setup   4681.4 ps
    worst shift_FF  hold       9.4 ps
    fan-out of in_tvalid     265 endpoints, setup at SS -59.2 to 166.3 ps
    fan-out of spill_tready  284 endpoints, setup at SS -49.5 to 137.6 ps

The excerpt leaves out the classes with more slack (dispatcher +37.6 ps, probe pipelines +55.1 ps, spill arbiter +98.5 ps, result packer +142.8 ps, register file reads +540.7 ps) and the hold lines, where no class fails. By startpoint the 164 failing port endpoints are ``spill_tready`` (92), ``in_tvalid`` (62), ``in_tuser`` (7) and ``in_tkeep`` (3). By endpoint they are the spill arbiter's output slice (73 ``out_key`` bits, 15 ``spill_tuser`` bits, ``spill_tlast``, ``out_partition`` and the skid gate's enable), the input skid register (60 ``skid_key`` and 4 ``skid_key_valid`` bits), 3 input stage valid bits and 3 ``KEYS_IN`` event bits.

The port paths are logic, not wire: 12 levels and 395 ps of cells against 5 ps of wire, almost all of it the buffer tree from the port onto some 250 enable multiplexer selects. The plan (*Release 3.0*, Plan) takes the fan-out off the ports by clocking the two registers through gates whose enables are their load conditions, and leaves the admission count, the ``KEYS_IN`` adder and the set update loop to timing repair, since none of them may take another cycle.

Power at 1.2 GHz is predicted from release 2.0's split with the register files fixed at 4 mW each: 48.0 + 22.52 x 943/833 = 73.5 mW in the partition pass, 63.7 mW in the set pass and 6.2 mW of clock network.
