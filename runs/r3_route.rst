Routing and register file pin access
====================================

Global routing of the clock tree database converged: the first routes overflowed 8,086 tracks, the extra rounds brought that to 18 gcell edges over the adjusted capacity (6 after the repair) with free tracks left on all of them, and no part of the die was over 100%. The tightest gcells (104% of what detailed routing can fill, at 175.6, 38.8 um) lay over stager lane 3, where horizontal wires cross the macro on M6 between its straps. Repair at the global routes cleared a hold miss at FF.

Detailed routing did not close the first time. It stopped after five rounds at 1,424 violations, all on M4 at the pin edges of four register files (stager lanes 1 and 3, banks 0 and 1 of pipeline 0)::

    Violations left: 720 Metal Spacing on M4, 213 Lef58EolKeepOut on M4, 206 Short on M4,
      195 Lef58SpacingEndOfLine on M4, 59 Corner Spacing on M4, 12 Lef58EolKeepOut on M5, ...
      28 at ( 216.43 67.92 ) - ( 216.59 69.10 ): pins or wires hemmed in by obstructions or supply wires

The register file pins are 24 nm squares on the macro edge, and the macro's M4 supply stripes begin 24 nm further in. On those four macros an M5 track crosses the pin column, and the router dropped a via onto each pin from that track. The via's M4 landing reached into the stripes (for example ``NEW M4 ( 98076 21660 ) RECT ( 11 -12 61 12 )`` on a read data pin of lane 1, against VSS from x = 98.112). The other eight macros have no M5 track over their pins and were entered on M4 from the channel.

The fix blocks M5 over each register file's pin column while the router runs, and removes the blockages before the database is written. A first version took only the data pins and left 8 violations at the clock pins, whose pin type is CLOCK. Where one net fed both clock pins of a macro, 0.14 um apart, the router also joined them with M4 inside the pin column, so each clock pin now has a buffer of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - M5 blocked over data pins
     - Clock pins too, one net each
   * - Violations after detailed routing
     - 1,424
     - 8
     - 0

The final run (71,800 cells without fill and taps, 14,840 um2 of cells and macros) gave these figures, from the stage report::

    global route, before repair      SS setup 90.66 ps, FF hold -2.31 ps, hold TNS -4.2 ps
    global route, after repair       SS setup 90.66 ps, FF hold 6.31 ps
    detailed route, extracted        SS setup 98.40 ps, FF hold 4.57 ps, shift FF hold 4.57 ps

After routing the clock report gave 24.3 ps of skew at the flops at SS (24.8 at FF) and a register file lead of 88.7 ps at SS (55.1 at FF). Fill adds no violation (the router's check on the filled database is empty). The kit has no antenna rules, so the antenna step only confirms that none applies.

Hold at the global routes cost 1,083 buffers for a miss of 2.3 ps, because the 5 ps margin pads every end that meets hold narrowly.

.. image:: r3_route.png
