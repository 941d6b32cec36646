Release 3.2 change
==================

Release 3.2 adds ``STATUS.DONE`` and the ``ID`` value 0x53494502 as a metal-only change on release 3.1's routed database (final DEF SHA-256 4be55ef77490...), with ``make ECO=done done`` at 8 threads, commit 101fbea and later. Release 3.1's layout in ``build/sie/`` was not rebuilt for it. The change's final DEF has SHA-256 af94c95aaf55.... The ECO stage, from the patch table to the GDS and both timing reports, takes under a minute. The picture shows the 23 touched nets around islands 11 and 15 and the read-data flip-flops, over the cells, with every other net left out.

.. image:: r26_done.png

Patch
-----

``scripts/eco_patch.py`` on both synthesized netlists (42,609 and 42,977 cells) and release 3.1's final netlist::

    synthesized netlists: 15943 and 15944 registers
    added register u_registers.list_started$_SDFFE_PP0P_
    altered register u_registers.local_read_data[0]$_DFF_P_
    altered register u_registers.local_read_data[1]$_DFF_P_
    altered register u_registers.local_read_data[2]$_DFF_P_
    tap reset: 25 nets (_17268_, _17270_, _19428_, net3920, ...)
    tap bit_1_and_not_3_n: 1 nets (_24620_)
    the patched netlist's 4 changed registers take the changed next states in 2048 cycles of each stimulus

The first search for ``ID``'s decode found a net that held the word-zero function in the simulation and was a high tie: the simulator evaluated a constant function as 1, not as all ones, which made the tie look like a decode of one address in 2,048. Constants are now evaluated as full words, and ``word_id`` is a NOR2 of two existing decodes. With the address taking all 1,024 values in turn, the comparison alone did not find read-data bit 2 altered, since the STATUS word then came up in only two of 2,048 cycles, and ``DONE`` was set in neither, so the script runs both stimuli and takes a register as altered if either shows it. With an AND2 in place of the OR2 of ``read_1_next``, as the fault ``wrong_patch_gate`` plants, it fails with ``u_registers.local_read_data[1] does not take the changed next state``.

Mapping and routing
-------------------

The first mapping placed each gate by its loads alone, tapped the STATUS decode on ``net4054`` (address bit 1 with bits 3 to 5 clear), a buffered copy 25 um from the read mux, and routed every touched net again whole. The second keeps a tapped net's wires and lets the router add the branch, places each gate between its loads and its taps, and takes the decode from the mux's own ``_24620_`` (not bit 1 with bit 3 clear) with ``DONE`` as one NOR2. In the flow's extraction, against release 3.1's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - First mapping
     - Release layout
   * - Least setup through a touched net at SS (release 3.1 on the same net)
     - +54.7 ps on ``net4054`` (+105.2)
     - +86.2 ps on ``_24620_`` (+93.5)
   * - ``bit_0_or_2`` (``_24670_``, 21 loads)
     - 89.2 to 108.2 um, +203.7 to +184.7 ps
     - 89.2 to 96.2 um, +203.7 to +197.2 ps
   * - Wire of the 23 nets, release 3.1 and release 3.2
     - 278.5 and 400.8 um
     - 331.3 and 447.7 um
   * - Masks recut
     - 12 (V1 to V6, M2 to M7)
     - 8 (V1 to V4, M2 to M5)

The nets differ between the two because the second mapping taps other nets. The release layout uses islands 11 (six spares) and 15 (two NOR2). Routing the 23 nets alone, with 54,620 other nets held as special nets of 1,448,474 shapes, took 4 seconds of detailed routing and ended with no violation. ``scripts/check_base.py``::

    base: 239137 components, 1034 pins and 2 special nets as in the base; 15 nets routed again, 8 added, 0 removed

Endpoints of the patch, release 3.1 against release 3.2, in the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``local_read_data[0]``
     - +284.6 to +252.0 ps (estimate 66 ps lost)
     - +50.0 to +63.6 ps
   * - ``local_read_data[1]``
     - +294.2 to +257.6 ps (57 ps)
     - +43.9 to +59.4 ps
   * - ``local_read_data[2]``
     - +280.4 to +222.5 ps (71 ps)
     - +31.3 to +41.6 ps
   * - ``list_started`` (``spare_11_24``)
     - +337.9 ps (a new path)
     - +29.1 ps

Each loss is within the plan's estimate, and hold is inside the prediction from the clock arrivals, so no delay spare was needed.

Checks
------

The mask comparison (``make ECO=done check-masks``, 47 s on 8 processes)::

    M2        20/0    yes          0.9259    0.3578    0.5681      101  19.156,53.676;49.505,63.306
    M5        50/0    yes          0.0723    0.0103    0.0620        6  32.064,57.493;47.064,63.347
    PASS masks: 8 recut (M2 V1 V2 M3 V3 M4 V4 M5), every held layer the same

Every other layer of both GDS files is the same after merging, M1 included. The comparison fails with one cell's threshold voltage swapped (``FAIL masks: held layers differ: 97/0 SLVT drawing, 98/0 LVT drawing``) and with a box added on M1 (``FAIL masks: held layers differ: 19/0 M1 drawing``). On release 3.1's trial change, routed with the router's ordinary detailed routing, it had found 12 masks recut and a bystander net with new M2 and M3 wires, which is why the change holds every other net.

The clock report is release 3.1's to the tenth of a picosecond::

    SS: flops 314.3 to 334.3 ps (mean 322.9, skew 19.9), register files 232.0 to 243.6 ps, lead 79.2 ps
    FF: flops 197.9 to 217.3 ps (mean 208.3, skew 19.3), register files 151.0 to 159.0 ps, lead 49.3 ps

The scan shift simulation of the change's netlist through every chain passed (``SCAN PASS``), with ``spare_11_24`` named as a spare flip-flop in use off the chains. The four-state check of the patched RTL and netlist, the patched bridge testbench at the four periods, the floorplan targets (eight), the SLVT share (6.8%), the gate enable report (+47.8 ps of hold at FF), the spare check (``1099 as inserted and 8 in use``) and the view checks (``VIEWS PASS``, the abstract equal to release 3.1's but for pin order) passed. The abstract differs only in the order of its pins: a database read back from DEF lists the supply pins first.

Sign-off
--------

A whole run of ``signoff/sie_done.toml`` with ``--record`` took 31 minutes::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       7 of 7 items passed, 116 s
    SIGNOFF PASS sie_done: 30 passed; not applicable: antenna, rebuilt, levels, record

Equivalence pairs ``spare_11_24`` with ``u_registers.list_started`` by function. Mutants keep release 3.1's survivors (96.7% and 90%), all proved equivalent or killed outside the sign-off (plan, Verification). The patched bench's ``done`` run found the end edge 69 edges after the last output of a one-pass list, and read 0x1 at that edge and 0x4 at the next.

.. list-table:: Release 3.2 against release 3.1 (sign-off unless noted)
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - Setup at SS, both modes
     - +20.4 ps
     - +20.1 ps
   * - Hold at SS and FF
     - +8.5 ps
     - +8.5 ps
   * - Skew at the flops after routing, SS and FF (clock report)
     - 19.9 and 19.3 ps
     - 19.9 and 19.3 ps
   * - Power, partition pass and set pass
     - 73.75 and 63.8 mW
     - 73.75 and 63.8 mW
   * - Clock network power
     - 6.67 mW
     - 6.67 mW
   * - Spares used
     - none
     - 8: AOI21x1, OR2x2, 4 NOR2x2, AO32x2, SDFHx1
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets routed again (goal at most 23)
     -
     - 23 (15 existing, 8 new)
   * - Masks recut
     -
     - 8: V1 to V4, M2 to M5
   * - Wire of the touched nets
     - 331.3 um
     - 447.7 um (116.4 um added)

The setup loss of 0.27 ps is on the port paths of the input unit at the north edge (``in_tlast`` to ``u_input.in_tready_flop``, +20.37 to +20.10 ps), each about 0.3 ps, from the coupling of the new wires near islands 11 and 15. Sign-off's own clock skew figure stays at 25.0 ps.

Not done: ATPG on release 3.2's netlist, which the test patterns need (integration notes, Release 3.2), and a run of the change with a hold fix by a delay spare, which the plan allows for and which was not needed.
