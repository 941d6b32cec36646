Memory test runs
================

The memory test of release 4.0 on the RTL (``make bist-sim``, ``tests/mbist/``) and on the final netlist of run ``r31_layout`` (``make bist-netlist-sim``), at commit d308197. The bench plays the software on the AHB-Lite slave, and its register file model (``tests/mbist/fakeregfile_128x64.sv``) returns an unknown word for a read of a word written at the same edge, checks every access of a test against the March schedule of the interface, and holds one planted fault, or one in each of two files. The bench computes the first failing compare of each planted fault from its own model of the order and compares ``BIST_STATUS`` and ``BIST_FAIL`` exactly.

Run time
--------

``BIST_STATUS.BUSY`` reads set from the edge after the starting write's perform edge *S* up to and including edge *S* + 26,903 and clear from *S* + 26,904, as the interface gives (26,902 edges of ``BUSY``): 22.4 us at 833 ps, 25.4 us at 943 ps. The first access of every file is at *S* + 2, and the groups start 8,967 edges apart. The ``registers`` run of the design's bench checks both edges on its own clean test, and the ``meetings`` runs aim a ``BIST_CTRL.START`` and a ``CTRL.START`` at each::

    80485.1 ns: BIST_CTRL.START at start + 26903 ignored
    106003.1 ns: BIST_CTRL.START at start + 26904 taken
    156853.1 ns: CTRL.START at start + 26903 ignored
    182371.1 ns: CTRL.START at start + 26904 taken

Planted faults
--------------

Every run passed, 75 planted faults in all, each found at its file, address, bit, background and element. ``faults`` runs 1 to 3 draw 24 faults each over every kind and all three groups, three of them with a second file failing in the same group; ``coupling`` holds neighbour coupling and aliasing decoder faults; ``fault`` plants one transition fault. From ``faults`` run 1::

    file 6 word 17 bit 42 fails to rise: BIST_STATUS 0x00400006, BIST_FAIL 0x82062a11 expected
    file 11 writes to word 5 also write word 8: BIST_STATUS 0x08000006, BIST_FAIL 0x810b0008 expected
    file 2 reads of word 55 return word 106: BIST_STATUS 0x00040006, BIST_FAIL 0x83020037 expected
    file 4 word 68 bit 0 rising inverts the same bit of word 69: BIST_STATUS 0x00100006, BIST_FAIL 0x81040045 expected
    file 11 read data bit 46 stuck at 1: BIST_STATUS 0x08000006, BIST_FAIL 0x810b2e00 expected
    file 2 write data bit 56 stuck at 0: BIST_STATUS 0x00040006, BIST_FAIL 0x82023800 expected
    file 6 read data bit 40 stuck at 1, and in file 5 at word 0 bit 52: BIST_STATUS 0x00600006, BIST_FAIL 0x81053400 expected

and from ``coupling`` run 1, the faults that the first schedule missed::

    file 3 word 91 bit 61 falling forces 0 in the same bit of word 92: BIST_FAIL 0x82033d5c expected
    file 11 word 110 bit 36 rising forces 1 in the same bit of word 111: BIST_FAIL 0x810b246f expected
    file 1 writes to word 109 also write word 110: BIST_FAIL 0x8101006e expected

With the first schedule, in which a word was read at the edge that wrote the word before it, the RTL and the bench's model both left the two forcing faults above undetected (``BIST_STATUS`` 0x2), which led to the schedule of two edges a word (plan, Release 4.0, Memory test; review row B1).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``selfcheck`` (expects bit 62 for a stuck cell at bit 61)
     - ``MBIST FAIL``, as it must
     - 0.5 s
   * - ``clean`` at 0.943 and 0.833 ns
     - pass
     - 0.7 and 0.9 s
   * - ``meetings`` at 0.943 and 0.833 ns
     - pass: a test started during a job list, a job list started during a test, a core reset and an AHB reset during a test, ``CTRL.CLEAR`` during a test, starts at the last and first ``BUSY`` edges, and job lists after a test with the right results
     - 1.5 s each
   * - ``faults`` 1 to 3, ``fault`` (transition, file 10), ``coupling``
     - pass, 75 faults
     - 0.5 to 2.8 s
   * - netlist: ``clean`` at 0.943 ns, ``fault`` (stuck cell, file 9, word 83, bit 17) at 0.833 ns
     - pass, ``BIST_FAIL`` 0x82091153
     - 6.7 and 3.2 s

A comparator bit stuck at pass (``tests/faults/compare_bit_stuck.patch``, bit 40) makes ``faults`` run 1 fail with ``MBIST FAIL 2 errors``, so the sign-off holds it as a planted fault. The bench is also an extra bench of ``signoff/sie.toml`` under the sign-off's own simulator, with six runs.

Not covered
-----------

The model's coupling faults reach the word above only; decoder faults reach any word. A read enable stuck active is not detected by the algorithm and not modelled. ``JOB``, ``CAPACITY`` and the counts are not checked apart after a test. The netlist runs cover one clean test and one fault, without timing.
