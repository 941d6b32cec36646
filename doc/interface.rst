Interface
=========

This document specifies what is seen at the ports and registers of ``sie``. It is complete enough to verify the block from, without reading its RTL. Sizes assume ``PROBE_PIPELINES = 2``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Engine clock, 943 ps. Every stream port is sampled and driven on its rising edge.
   * - ``hclk``
     - in
     - AHB-Lite clock, 2 ns, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Engine reset, active low, asynchronous assertion.
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low, asynchronous assertion.

Each reset passes through its own synchronizer and then two more flip-flops of its clock, so that the reset seen by the logic both rises and falls on a clock edge and every path from it is timed. The logic of a domain is in reset from the third rising edge after its reset pin falls until the fourth rising edge after the pin rises.

``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles. ``hresetn`` must stay low for at least 8 ``hclk`` cycles and at least 8 ``clk_core`` cycles, with both clocks running, whatever the ratio of the two clock periods. The two resets may assert and release in any order and at any time.

A core reset alone clears the engine: the job, the pass state, the staged keys, the set contents, the counts, the statistics and every register but the AHB holding registers. While the engine is in reset, ``in_tready``, ``spill_tvalid`` and ``res_tvalid`` are low, so no stream transfer takes place. An AHB access ends with an ERROR response and has no effect when the engine is in reset at the edge before its perform edge (Statistics counters), at that edge or at the edge after it, that is when its perform edge comes from the second ``clk_core`` edge after ``rst_core_n`` falls up to the fifth edge after the pin rises. Reset does not restart software's job list: after a core reset, software starts again with ``CTRL.START``.

An AHB reset alone clears the AHB slave. It does not disturb the engine. An access whose request was passed to the engine before ``hresetn`` asserted is completed once by the engine, with the address and data it was raised with, and its response is discarded, provided that the ``clk_core`` period is at most three ``hclk`` periods less 0.4 ns (5.6 ns with ``hclk`` at 2 ns), since a request raised just before ``hresetn`` falls stays up for three ``hclk`` periods and a ``clk_core`` edge within 0.2 ns of either end may miss it (*Set-intersection engine*, Clocks and resets). With a slower ``clk_core`` such an access may be lost, as a transfer aborted by the reset. The slave is in reset from the third ``hclk`` edge after ``hresetn`` falls, and while it is in reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. While ``hresetn`` is low the bus must show no transfer, as AHB-Lite requires. A transfer in progress when ``hresetn`` falls is aborted by the reset, and its outcome is undefined: a transfer sampled, or a write data phase that ends, in the two ``hclk`` edges before the slave is in reset may still be performed once, with the write data on ``ahb_hwdata`` at the end of its data phase, and ``ahb_hreadyout`` then stays low until it has been performed after the reset. An access whose address phase comes at one of the first four ``hclk`` edges after ``hresetn`` rises, while the slave is still leaving reset, is held with ``ahb_hreadyout`` low and then performed as if its address phase had come at the fourth edge to a slave out of reset. With the two clocks in a fixed phase to each other, such accesses therefore all end at the same edge, one ``hclk`` cycle before the same access would end with its address phase at the fifth edge.

Key input stream (north)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``in_tdata``
     - in
     - 256
     - Four key lanes. Lane *i* is bits 64 *i* + 63 to 64 *i*.
   * - ``in_tkeep``
     - in
     - 32
     - Byte enables. Bits 8 *i* + 7 to 8 *i* belong to lane *i*.
   * - ``in_tuser``
     - in
     - 18
     - Side, level and partition path (see below).
   * - ``in_tlast``
     - in
     - 1
     - Last beat of a side.
   * - ``in_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``in_tready``
     - out
     - 1
     - Beat accepted when high with ``in_tvalid``.

A lane holds a key in bits 59 to 0. Bits 63 to 60 are reserved and must be zero. A lane is valid when its eight keep bits are all ones and empty when they are all zero. A lane with mixed keep bits is dropped and sets ``ERROR.KEEP``. A valid lane with a nonzero reserved bit sets ``ERROR.RESERVED``, and its key is used with the reserved bits as zero.

The TUSER fields are the same on all three streams:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - side
     - 0 for side A, 1 for side B.
   * - 2:1
     - level
     - Number of partition numbers in the path (0 to 3).
   * - 17:3
     - path
     - Partition number at level 0 in bits 7:3, at level 1 in bits 12:8, at level 2 in bits 17:13. Fields beyond the level are zero.

Every job reads side A and then side B of one column pair. Each side ends with a beat that has ``in_tlast`` high. A side with no keys is sent as one beat with ``in_tkeep`` zero and ``in_tlast`` high. A beat whose side, level or path differs from what the current job expects sets ``ERROR.TUSER``, and its keys are dropped, but its ``in_tlast`` still ends the side. No beat is accepted while no job is waiting for data.

Spill stream (south)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``spill_tdata``
     - out
     - 256
     - Up to four keys of one partition, in lanes as on the input. Bits 63 to 60 of every lane are zero.
   * - ``spill_tkeep``
     - out
     - 32
     - Eight ones for each lane that holds a key. Keys fill lanes from lane 0 upwards.
   * - ``spill_tuser``
     - out
     - 18
     - Side, level and path of the keys' partition, one level below the job.
   * - ``spill_tlast``
     - out
     - 1
     - End marker of a side.
   * - ``spill_tvalid``
     - out
     - 1
     - Beat valid.
   * - ``spill_tready``
     - in
     - 1
     - Beat taken when high with ``spill_tvalid``. It may stay low for any time.

In a partition pass at level *L* every key of the input leaves on the spill stream exactly once, tagged with its side, level *L* + 1 and its path extended by its partition number at level *L*. Keys of one beat always share side and partition. Beats of four keys are the normal case. Beats of one to three keys carry the partial groups that are flushed at the end of each side. Each stager lane flushes its own partial groups, so a partition can have up to four partial beats in a side, and the number of spill beats is not specified. Beats of a side never mix with beats of the other side: every beat of side A leaves before any beat of side B. The order of keys and beats within a side is free.

Each side ends with one end marker: a beat with ``spill_tkeep`` zero, ``spill_tlast`` high and the job's path at level *L* + 1 with the new partition field zero. It follows every key beat of that side.

Result stream (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``res_tdata``
     - out
     - 256
     - Result keys in lanes as on the input. Bits 63 to 60 of every lane are zero.
   * - ``res_tkeep``
     - out
     - 32
     - Eight ones for each lane that holds a key. Keys fill lanes from lane 0 upwards.
   * - ``res_tlast``
     - out
     - 1
     - End beat of a set pass.
   * - ``res_tvalid``
     - out
     - 1
     - Beat valid. The receiver takes every beat; there is no ready.

In a set pass every distinct key that appears on both sides of the pair, within the pass's slice, leaves once. A beat carries at most ``PROBE_PIPELINES`` keys. A result is sampled with ``res_tvalid`` high at most 9 rising edges of ``clk_core`` after the edge that accepted the input beat holding the side B copy that completed it. A completed set pass ends with one end beat with ``res_tkeep`` zero and ``res_tlast`` high, after all its results. A set pass that overflows sends no result and no end beat.

AHB-Lite slave (west)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at a rising edge of ``hclk``. Only word accesses (``ahb_hsize`` of 2, ``ahb_haddr[1:0]`` zero) to mapped addresses are performed. Every other transfer, and every transfer that meets a core reset as stated under Clocks and resets, ends with the two-cycle ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY. A performed access holds ``ahb_hreadyout`` low for several cycles while it crosses to the engine and back, then ends with OKAY, carrying read data in its last cycle. Reads have no side effects.

Scan (west)
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, which also opens every clock gate through its test pin.
   * - ``scan_mode``
     - in
     - 1
     - Test mode: resets held inactive, SRAM writes off, register file read data taken from the test registers.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. Tied low in the RTL and connected when the chains are stitched.

Both scan inputs are low in functional operation.

Registers
---------

Registers are 32 bits wide. Bits not listed read as zero and ignore writes. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x53494503
     - Block identification. Release 4.0 reads 0x53494503, release 3.2 reads 0x53494502 and releases up to 3.1 read 0x53494501, so software finds ``STATUS.DONE`` (from 0x53494502) and the memory test (from 0x53494503) by this value.
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - Bit 0 ``START``: writing 1 starts a job list with a partition pass at level 0. Bit 1 ``CLEAR``: writing 1 sets ``KEYS_IN``, ``SPILL_BEATS`` and ``RESULTS`` to zero. Reads as zero.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``BUSY``: a job list is running. Bit 1 ``WAITING``: the current job's pass runs, from the cycle that ``JOB`` shows the job until the pass's last output has left (the side B end marker of a partition pass, the end beat of a set pass); a set pass that overflows ends where its end beat would have been sent. ``PASS_COUNT`` counts the end at most 69 + *L* ``clk_core`` edges after the edge that takes the side B end marker of a partition pass at level *L* (71 at level 2), and at most 4 edges after the edge that samples a set pass's end beat, or would have sampled it. Bit 2 ``DONE`` (release 3.2; zero in earlier releases): a job list has ended and no ``START`` has been taken since, as described under Job list end.
   * - 0x00C
     - ``JOB``
     - RO
     - 0
     - The current job, in the job format below.
   * - 0x010
     - ``PASS_COUNT``
     - RO
     - 0
     - Passes ended since reset, partition and set passes alike.
   * - 0x014
     - ``CAPACITY``
     - RW
     - 128
     - Bits 10:0. The largest side A count that a pair may have and still be given a set pass.
   * - 0x018
     - ``ERROR``
     - RW1C
     - 0
     - Sticky error bits, each cleared by writing 1 (see below).
   * - 0x01C
     - ``UNRESOLVED``
     - RO
     - 0
     - The last pair and slice that overflowed at the last slice level, in the job format.
   * - 0x020
     - ``KEYS_IN``
     - RO
     - 0
     - Valid input lanes accepted since reset or the last ``CLEAR``, modulo 2^32.
   * - 0x024
     - ``SPILL_BEATS``
     - RO
     - 0
     - Spill beats sent since reset or the last ``CLEAR``, end markers included, modulo 2^32.
   * - 0x028
     - ``RESULTS``
     - RO
     - 0
     - Result keys sent since reset or the last ``CLEAR``, modulo 2^32.
   * - 0x02C
     - ``LAST_PASS``
     - RO
     - 0
     - Bit 0: the last pass was a set pass. Bit 1: it overflowed.
   * - 0x040
     - ``BIST_CTRL``
     - WO
     - 0
     - Bit 0 ``START``: writing 1 starts a memory test of the twelve register files (Memory test). Reads as zero.
   * - 0x044
     - ``BIST_STATUS``
     - RO
     - 0
     - Bit 0 ``BUSY``: a memory test runs. Bit 1 ``DONE``: a memory test has ended since the core reset and no ``BIST_CTRL.START`` has been taken since. Bit 2 ``FAIL``: a register file has failed a compare in the running or last test. Bits 27:16 ``FAILED``: one bit for each register file, by its number in the memory test's table, set when that file fails a compare. ``FAIL`` and ``FAILED`` clear when a test starts.
   * - 0x048
     - ``BIST_FAIL``
     - RO
     - 0
     - The first failing compare of the running or last test. Bits 6:0: word address. Bits 13:8: bit. Bits 19:16: register file number. Bits 22:20: data background. Bits 26:24: March element. Bit 31 ``VALID``: a compare has failed. Clears when a test starts.
   * - 0x100 + 4 *p*
     - ``COUNT_A[p]``
     - RO
     - 0
     - Side A keys spilled to partition *p* (0 to 31) by the current or last partition pass.
   * - 0x180 + 4 *p*
     - ``COUNT_B[p]``
     - RO
     - 0
     - Side B keys spilled to partition *p* by the current or last partition pass.

Every other address is unmapped.

Job format, used by ``JOB`` and ``UNRESOLVED``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - kind
     - 0 none, 1 partition pass, 2 set pass.
   * - 3:2
     - level
     - Path length of the pair, as in TUSER.
   * - 18:4
     - path
     - Path of the pair, as in TUSER bits 17:3.
   * - 22:19
     - slice bits
     - Number of hash bits that select the slice (0 to 9).
   * - 31:23
     - slice value
     - Value of those bits, hash bit 23 in bit 23 and upwards. Bits beyond the slice bits are zero.

``ERROR`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``RESERVED``
     - A valid input lane had a nonzero reserved bit.
   * - 1
     - ``KEEP``
     - An input lane had mixed keep bits.
   * - 2
     - ``TUSER``
     - An input beat's side, level or path differed from the job's.
   * - 3
     - ``START``
     - ``CTRL.START`` was written while ``STATUS.BUSY`` or ``BIST_STATUS.BUSY`` was set. The write is ignored.
   * - 4
     - ``UNRESOLVED``
     - A slice at the last slice level overflowed. Its keys are not in the result.
   * - 5
     - ``BIST``
     - ``BIST_CTRL.START`` was written while ``STATUS.BUSY`` or ``BIST_STATUS.BUSY`` was set. The write is ignored.

``RESERVED``, ``KEEP`` and ``TUSER`` set at the edge after the edge that accepts the beat, so a read performed two edges after the accepting edge sees the bit.

Statistics counters
~~~~~~~~~~~~~~~~~~~

``KEYS_IN``, ``SPILL_BEATS`` and ``RESULTS`` each add their events at a fixed rising edge of ``clk_core`` after the transfer, the event's counting edge:

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Counting edge
   * - ``KEYS_IN``
     - Valid lanes of an input beat accepted at edge *t*
     - *t* + 1
   * - ``SPILL_BEATS``
     - Spill beat taken at edge *t*
     - *t* + 2
   * - ``RESULTS``
     - Keys of a result beat sampled at edge *t*
     - *t* + 1

An AHB access that is performed takes place at one rising edge of ``clk_core``, its perform edge, at which a write takes effect and a read samples its register. The AHB side passes the access to the engine at the second rising ``hclk`` edge after its address phase, and the perform edge is the fourth rising ``clk_core`` edge after that ``hclk`` edge. This holds for every access at the specified clock periods, back-to-back accesses included, as the specification derives (*Set-intersection engine*, Clocks and resets). The request crosses between asynchronous clocks, so where a ``clk_core`` edge falls within 0.2 ns of that ``hclk`` edge at the pins, the engine may take the request at that edge or the next, and the perform edge may come one ``clk_core`` cycle earlier or later. A simulation without cell delays takes the request at the first ``clk_core`` edge strictly after the ``hclk`` edge. Accesses held through an AHB reset exit are passed later, as described under Clocks and resets.

A write of 1 to ``CTRL.CLEAR`` sets the three counters to zero at its perform edge *E*. An event whose counting edge is *E* is lost, and every event whose counting edge comes after *E* is counted. A read returns the counter as it stands before the read's own perform edge, so a read performed after *E* returns the events counted after *E*. The first read after the clearing write, even a back-to-back one whose address phase is sampled at the edge that ends the write's OKAY, therefore returns zero when no event has been counted since *E*.

``CLEAR`` does not disturb the engine. It may be written while a job list runs, with no error, and the job list goes on. ``PASS_COUNT``, ``COUNT_A``, ``COUNT_B``, ``ERROR``, ``UNRESOLVED``, ``LAST_PASS`` and ``CAPACITY`` keep their values. A write of 0 to ``CLEAR`` has no effect. A write with ``START`` and ``CLEAR`` both set clears the counters and starts a job list at the same perform edge, so the counters hold exactly the new job list's events. No event of the previous job list is counted after that edge, because ``STATUS.BUSY`` clears at least two edges after the counting edge of a job list's last event, and ``START`` is taken only while ``BUSY`` is clear. If ``STATUS.BUSY`` is set, ``START`` is ignored and sets ``ERROR.START``, and ``CLEAR`` still takes effect. A write of ``CLEAR`` that meets a core reset ends with an ERROR response and has no effect, as any access does (Clocks and resets), and the reset clears the counters.

Operation
---------

Keys are hashed with CRC-32C (reflected polynomial 0x82F63B78, initial value and final XOR of all ones) over the eight bytes of the lane, least significant byte first, with bits 63 to 60 as zero. The key 0 hashes to 0x8C28B28A. The partition number at level *L* is hash bits 5 *L* + 4 to 5 *L*. In a set pass, hash bit 15 selects the probe pipeline, hash bits 22 to 16 the set, and hash bits 23 to 31 the slice.

Software writes ``CTRL.START``. The engine then offers one job at a time in ``JOB``, with ``STATUS.WAITING`` set, and software streams the job's pair, side A and then side B, on the input. When the pass ends, ``PASS_COUNT`` increments and ``JOB`` shows the next job. When no job is left, ``JOB`` reads zero and ``STATUS.BUSY`` clears. The first job is a partition pass at level 0 over the two whole columns, whose path is zero.

Job list end
~~~~~~~~~~~~

``STATUS.DONE`` lets software that polls the engine tell a job list that has ended from one that has not started, however short the list. It sets at the ``clk_core`` edge *E* at which ``BUSY`` clears as a job list ends, whether the list ends with its last pass or goes on to its end after an overflow at the last slice level. It clears at the edge at which ``BUSY`` sets for the next ``START`` that is taken, the edge after that write's perform edge *S*. A core reset clears it. A ``CLEAR``, a ``START`` that is ignored (and sets ``ERROR.START``), a read, any other write and an AHB reset alone leave it as it is, and a ``START`` written together with ``CLEAR`` acts on it as a ``START``.

A read returns ``STATUS`` as it stands before the read's perform edge, so for every read:

.. list-table::
   :header-rows: 1

   * - Perform edge of the read
     - ``BUSY``
     - ``DONE``
   * - After a core reset, before the first ``START`` is taken
     - 0
     - 0
   * - After *S*, up to and including *E*
     - 1
     - 0
   * - After *E*, up to and including the next ``START``'s perform edge
     - 0
     - 1

No read returns ``DONE`` and ``BUSY`` both set, and the first read that returns ``BUSY`` clear after a job list returns ``DONE`` set. The edge *S* + 1 itself is never a read's perform edge, because the next access is performed only after the engine's acknowledge of the ``START`` write has crossed to ``hclk`` and the next request has crossed back, at least five ``clk_core`` edges after *S* at the specified clock periods. A core reset during a job list clears ``BUSY`` and ``DONE`` together, so such a list leaves ``DONE`` clear.

At the end of a partition pass at level *L* the engine decides on each of the 32 pairs that it spilled. A pair with no key on one side is empty and gets no job. A pair at level 3, or with a side A count of at most ``CAPACITY``, gets a set pass. Any other pair gets a partition pass at level *L* + 1. Jobs are given depth first: all jobs that come from a pair are given before the next pair, and pairs are taken in increasing partition number. The counts of a partition pass stay in ``COUNT_A`` and ``COUNT_B`` until the next partition pass starts. During a partition pass they show its running counts: the keys of a spill beat taken at edge *t* are counted at edge *t* + 2, as ``SPILL_BEATS`` counts the beat, so a read performed at *t* + 3 or later sees them.

A set pass builds a set of the pair's side A keys in 256 sets of four entries (128 sets in each of two probe pipelines). It overflows when a set would need a fifth distinct key. A set pass that overflows still takes the rest of side A and the whole of side B, and drops their keys. Side B keys that match a side A key leave on the result stream, once for each distinct key. Copies of a key count once. When a set pass at level 1 or 2 overflows, its pair is next given a partition pass at its own level. When a set pass at level 3 overflows, the pair is split into two slices by the next hash bit above those that the slice already uses, and each slice is given a set pass, the slice whose new bit is 0 first. A slice that overflows is split in the same way before its sibling is taken, so slices are walked depth first. A slice that uses all nine slice bits (hash bits 23 to 31) and still overflows sets ``ERROR.UNRESOLVED`` and ``UNRESOLVED``, and the list goes on with the next slice.

Memory test
~~~~~~~~~~~

The block tests its twelve register files itself. Software writes ``BIST_CTRL.START`` while no job list runs, waits for ``BIST_STATUS.BUSY`` to clear, and reads ``BIST_STATUS.FAIL``. A passing test leaves ``FAIL`` clear and ``DONE`` set. The test runs at ``clk_core`` in functional operation. It writes and reads every word of every register file through its write and read ports and compares each word read with the word expected.

.. list-table::
   :header-rows: 1

   * - Number
     - Register file
     - Group
   * - 0 to 3
     - Stager lane 0 to 3
     - 0
   * - 4 to 7
     - Probe pipeline 0, way 0 to 3
     - 1
   * - 8 to 11
     - Probe pipeline 1, way 0 to 3
     - 2

The groups are tested one after another, in the order of the table, and the four files of a group together. Each group is tested with March C- once for each of seven data backgrounds, in this order:

.. list-table::
   :header-rows: 1

   * - Background
     - Word written as 0 (*D*)
   * - 0
     - 0x0000000000000000
   * - 1
     - 0x5555555555555555
   * - 2
     - 0x3333333333333333
   * - 3
     - 0x0F0F0F0F0F0F0F0F
   * - 4
     - 0x00FF00FF00FF00FF
   * - 5
     - 0x0000FFFF0000FFFF
   * - 6
     - 0x00000000FFFFFFFF

In each background the test runs the six March elements below, writing *D* as 0 and its complement as 1. Addresses rise from 0 to 127 or fall from 127 to 0.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations on each word
   * - 0
     - rising
     - write 0
   * - 1
     - rising
     - read 0, write 1
   * - 2
     - rising
     - read 1, write 0
   * - 3
     - falling
     - read 0, write 1
   * - 4
     - falling
     - read 1, write 0
   * - 5
     - falling
     - read 0

Edge 0 of the test is the second rising edge of ``clk_core`` after the perform edge of the starting write, and the edges of the test are counted from it through the groups, backgrounds and elements in order. Word *k* is the *k*-th word of the element's address order. An element that only writes writes word *k* at its edge *k* and takes 128 edges. An element that reads and writes reads word *k* at its edge 2 *k* and writes it at edge 2 *k* + 1, and takes 256 edges, so every word is read after the write of the word before it and never at an edge that writes a word. The last element reads word *k* at its edge *k* and takes 129 edges. Each read is compared at the next edge, and the next element starts at the edge after the last edge of the one before. A background takes 1,281 edges, a group 8,967 and the whole test 26,901. ``BIST_STATUS.BUSY`` sets at the edge after the perform edge of the starting write and clears 26,902 edges later, when the last compare of group 2 has been recorded. While a test runs, the stager lanes and probe pipelines are idle, no input beat is accepted and no spill or result beat is sent.

A ``BIST_CTRL.START`` or ``CTRL.START`` is taken or ignored by ``STATUS.BUSY`` and ``BIST_STATUS.BUSY`` as a read performed at the same edge would return them.

A compare fails when any bit of the word read differs from the word expected. Every failing compare sets the file's ``FAILED`` bit and ``FAIL`` at the second edge after its read, and the first one, in test order, is recorded in ``BIST_FAIL`` at the same edge. Where several files of the group fail at the same compare, the file with the lowest number is recorded, with the lowest failing bit of that file. ``BIST_FAIL`` then holds its value until the next test starts. The test runs to its end whatever it finds.

These faults of a register file are detected: a cell stuck at 0 or 1, a cell that fails to make a transition, an address decoder fault that reaches no word, several words or the wrong word, coupling between any two words of a file, neighbours included, state coupling between any two bits of a word, and a read or write data bit of the ports stuck at 0 or 1. A read enable stuck active is not detected, since an extra read changes no word.

Throughput and latency
----------------------

A partition pass accepts one beat per cycle while ``spill_tready`` is high, apart from the flush at the end of each side. A set pass retires two keys per cycle when the keys of each beat divide evenly between the probe pipelines. Input is held while the engine cannot guarantee the latency bound above, and after the last beat of side A until every side A key has been decided. In a set pass the first beat of side B is then accepted at most 9 rising edges of ``clk_core`` after the edge that accepted the last beat of side A, if ``in_tvalid`` is high from the edge after it.

The workload run of the testbench reports three figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``partition_beats_per_kcycle``
     - 1000 times the beats of one side of a partition pass on random distinct keys, over the cycles from the edge accepting its first beat to the edge accepting its last, both counted, with ``spill_tready`` high
     - at least 980
   * - ``set_keys_per_kcycle``
     - 1000 times the keys of both sides of a set pass of at least 2,000 keys, whose beats each hold two keys for each probe pipeline, over the cycles from the edge accepting its first beat to the edge that samples its end beat, both counted
     - at least 1900
   * - ``result_latency_max_cycles``
     - The largest number of rising edges from the edge that accepted a beat to the edge that sampled its result, over every result of the run
     - at most 9

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two keys of one pass to the same set in consecutive cycles
     - The second sees the first's insert or update, exactly as if it came a cycle later.
   * - Two copies of a key in one beat
     - As if they came one after the other in lane order.
   * - A key arrives when no word of its stager lane is free
     - The input is held until the drain frees a word. No key is lost or reordered within its partition.
   * - ``spill_tready`` low
     - The stager fills and then holds the input. No key is lost.
   * - AHB write of 1 to an ``ERROR`` bit performed at the edge at which the engine sets it
     - The bit stays set.
   * - AHB write to ``CAPACITY`` during a pass
     - Takes effect at the next decision, which uses the value after the edge that takes the partition pass's side B end marker: a write performed at that edge counts, and one performed an edge later does not.
   * - AHB read of a counter at the counting edge of an event
     - Returns the value without the event, since the read samples at its perform edge.
   * - ``CTRL.START`` while ``STATUS.BUSY`` is set
     - Ignored, and ``ERROR.START`` is set. ``STATUS.DONE`` is left as it is: it is clear, and sets if the list ends at the write's perform edge.
   * - ``CTRL.CLEAR`` at the counting edge of an event
     - The event is lost. The counter counts from zero the events whose counting edges come after the clear.
   * - ``CTRL.START`` and ``CTRL.CLEAR`` in one write
     - Both take effect at the same edge, and the counters count the new job list from zero.
   * - ``CTRL.CLEAR`` while a job list runs
     - The counters restart from zero, with no error, and the job list goes on.
   * - ``CTRL.CLEAR`` during a core reset
     - The access ends with ERROR and has no effect.
   * - Input beat while no job waits
     - Not accepted: ``in_tready`` is low.
   * - Core reset during an AHB access
     - The access ends with ERROR unless the engine had already answered it.
   * - AHB reset during an access
     - As under Clocks and resets: an access already passed to the engine is completed once, unseen, within the ``clk_core`` period limit there, and any other transfer is aborted.
   * - ``BIST_CTRL.START`` while ``STATUS.BUSY`` or ``BIST_STATUS.BUSY`` is set
     - Ignored, and ``ERROR.BIST`` is set. The running job list or memory test goes on.
   * - ``CTRL.START`` while ``BIST_STATUS.BUSY`` is set
     - Ignored, and ``ERROR.START`` is set. The memory test goes on.
   * - Core reset during a memory test
     - The test stops at once. After the reset ``BIST_STATUS`` and ``BIST_FAIL`` read zero, and the register files' contents are undefined.
   * - AHB reset during a memory test
     - The test goes on and ends as without the reset.
   * - ``CTRL.CLEAR`` during a memory test
     - The counters are cleared and the test goes on.
   * - Job list after a memory test
     - The test changes no register but ``BIST_STATUS``, ``BIST_FAIL`` and ``ERROR.BIST``, and a job list after it gives the same outputs as after a core reset. The register files then hold test data, which no pass reads: each pass starts with its stager words empty and its sets clear, as after a reset.
