Dalmatian-LPM interface
=======================

Dalmatian-LPM looks up IPv4 destination keys in a two-level route table and
returns the longest matching route. Four request pipes each deliver up to one
key per core clock cycle, and every accepted key comes back as one result on
the same pipe exactly 14 cycles later. Route updates and status use an
AHB-Lite slave port on the fabric clock. This note gives what is seen at the
ports and registers, with enough detail to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 833 ps (1.2 GHz). Pipes, tables and the update engine.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``. Asserted and released
       on a rising edge of ``clk``. Minimum length 8 ``clk`` cycles.
   * - ``hclk``
     - in
     - Fabric clock, 2.0 ns, asynchronous to ``clk``. AHB-Lite port.
   * - ``hresetn``
     - in
     - Fabric reset, active low, synchronous to ``hclk``. Asserted and
       released on a rising edge of ``hclk``. Minimum length 8 ``hclk``
       cycles.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Held low in functional operation.
   * - ``scan_in[11:0]``
     - in
     - Scan chain inputs (see Scan chains below).
   * - ``scan_out[11:0]``
     - out
     - Scan chain outputs.

Request pipes
-------------

There are four pipes, p = 0 to 3. All request ports are sampled on the rising
edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req{p}_valid``
     - in
     - A request is present in this cycle.
   * - ``req{p}_key[31:0]``
     - in
     - IPv4 destination address.
   * - ``req{p}_tag[7:0]``
     - in
     - Opaque tag, returned with the result.
   * - ``req_skip_next``
     - out
     - No request may be presented in the next cycle.
   * - ``rsp{p}_valid``
     - out
     - A result is present in this cycle.
   * - ``rsp{p}_tag[7:0]``
     - out
     - Tag of the request.
   * - ``rsp{p}_hit``
     - out
     - A route matched.
   * - ``rsp{p}_nexthop[19:0]``
     - out
     - Next-hop index of the matching route, 0 on a miss.
   * - ``rsp{p}_length[5:0]``
     - out
     - Prefix length of the matching route, 0 on a miss.

Request acceptance
~~~~~~~~~~~~~~~~~~

A request on any pipe in cycle k is accepted when ``req_skip_next`` was low in
cycle k-1. A request presented in a cycle that follows a cycle with
``req_skip_next`` high is dropped: it never produces a result, never takes an
SRAM slot, and sets ``EVENTS.REQ_DROPPED``.

``req_skip_next`` is high:

* while the core is in reset and during the table clear that follows it,
  until the clear ends (at most 300 cycles after ``rst_n`` is released);
* in normal operation, in exactly one cycle in 128. The cycle after it is the
  reserved update slot.

In normal operation the four pipes can therefore carry 127 x 4 = 508 lookups
in every 128 cycles, which is 1.19 G lookups per second and pipe at 1.2 GHz.
No other flow control exists. There is no back-pressure on results.

Core reset timing
~~~~~~~~~~~~~~~~~

The top registers ``rst_n`` once before use, so its registers are reset at
edge j+2 when ``rst_n`` is low in cycle j. Counted at the ports:

* a request in cycle k is ignored, with no result and no event, when
  ``rst_n`` was low in cycle k-1;
* ``rsp{p}_valid`` is low in cycle k when ``rst_n`` was low in cycle k-2;
* ``req_skip_next`` is high in cycle k when ``rst_n`` was low in cycle k-2,
  and stays high until the clear that follows the reset ends.

A request accepted before the reset whose result has not appeared by then is
lost. When ``rst_n`` first goes low in cycle j, results due in cycles j and
j+1 still appear, and are correct.

Results
~~~~~~~

Every accepted request gives exactly one result on the same pipe, with
``rsp{p}_valid`` high for one cycle, exactly 14 cycles after the request (a
request in cycle k returns in cycle k+14). Results on one pipe come back in
request order. All other result ports of a pipe are 0 in every cycle in which
``rsp{p}_valid`` is low.

Lookup rule
-----------

The table has two levels: 1,024 root nodes of 128 bits, and 1,024 buckets of
``ENTRIES_PER_BUCKET`` stored entries of 64 bits. Entries are addressed 0 to 3
within a bucket, and entries at or above ``ENTRIES_PER_BUCKET`` are not
stored.

Root node format
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``BITMAP``
     - Bit c is set when child c (key bits 21:16 equal to c) has a bucket.
   * - 73:64
     - ``BASE``
     - Bucket index of the node's first child bucket.
   * - 93:74
     - ``BEST_NEXTHOP``
     - Next hop of the node's best match of up to 10 bits.
   * - 97:94
     - ``BEST_LENGTH``
     - Length of the best match, 0 to 10.
   * - 98
     - ``BEST_VALID``
     - The node has a best match.
   * - 127:99
     - reserved
     - Stored and read back, not used by lookups.

Entry format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``SUFFIX``
     - Key bits 15:0 of the route.
   * - 21:16
     - ``LENGTH``
     - Prefix length. 0 marks an empty entry.
   * - 41:22
     - ``NEXTHOP``
     - Next-hop index.
   * - 63:42
     - reserved
     - Stored and read back, not used by lookups.

Rule
~~~~

For a key K:

1. Node n = K[31:22] is read. Let c = K[21:16].
2. If ``BITMAP`` bit c is set, the bucket index is
   i = ``BASE`` + (number of set ``BITMAP`` bits below bit c). If i is 1,024
   or more, the lookup has no bucket and ``EVENTS.INDEX_CARRY`` is set.
   If ``BITMAP`` bit c is clear, the lookup has no bucket.
3. With a bucket, each of the first ``ENTRIES_PER_BUCKET`` entries of bucket i
   is tested. An entry matches when its ``LENGTH`` L is 1 to 32 and, for L
   above 16, ``SUFFIX`` bits 15 to 32-L equal K bits 15 to 32-L. An entry
   with L of 1 to 16 matches every key that reaches its bucket. An entry with
   L of 0 or above 32 never matches.
4. If some entry matches, the result is a hit with the ``NEXTHOP`` and
   ``LENGTH`` of the matching entry with the largest L, the lowest entry
   number winning a tie.
5. Otherwise, if the node's ``BEST_VALID`` is set, the result is a hit with
   ``BEST_NEXTHOP`` and ``BEST_LENGTH``.
6. Otherwise the result is a miss: hit 0, next hop 0, length 0.

``ENTRIES_PER_BUCKET`` is 3 in this release, so the table holds up to 3,072
routes in its buckets. Entry 3 is not stored. A write to it completes like
any other write and changes no bucket, and a read of it returns zero.
``ID[3:0]`` gives the value.

Software keeps ``BASE`` plus the number of set ``BITMAP`` bits at or below
1,024 for every node, and expands prefixes of 11 to 16 bits into every child
bucket that they cover.

Entry disable bit (ECO)
~~~~~~~~~~~~~~~~~~~~~~~

The disable-bit ECO is a change applied after sign-off. This section gives
the behaviour with the ECO. Without it, the frozen design treats bit 63 as
a reserved bit, as in the entry format above.

With the ECO, bit 63 of an entry is ``DISABLE`` and the reserved field is
bits 62:42. In step 3 of the rule, an entry with ``DISABLE`` set never
matches. Writing an entry with bit 63 set therefore withdraws its route
with one command, and the lookup rule picks the longest of the bucket's
other matching entries, else the node's best match, else a miss. A lookup that meets
the write sees the entry enabled or disabled, whole, as in the table under
Where requests meet. An entry read returns bit 63 as stored, in
``RDATA1[31]`` (0 for entry 3, which is not stored). A disabled entry keeps its place in the bucket until it is
written again.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - Write transfer.
   * - ``ahb_hsize[2:0]``
     - in
     - Transfer size. Only 32-bit transfers (2) are supported.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - Previous transfer on the bus has ended.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, in the data phase.
   * - ``ahb_hreadyout``
     - out
     - This slave's transfer has ended.
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR.

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are all high. OKAY responses have no wait states. An ERROR
response takes two cycles, the first with ``ahb_hreadyout`` low. Bursts are
taken beat by beat, so HBURST, HPROT and HMASTLOCK are not ports. While
``hresetn`` is low, no transfer is taken and ``ahb_hreadyout`` is high with
``ahb_hresp`` low.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C504D03
     - [31:4] 0x4C504D0, [3:0] ``ENTRIES_PER_BUCKET``.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ``READY``: the core is out of reset and its table clear has ended.
       [1] ``BUSY``: a command is in progress.
   * - 0x008
     - ``EVENTS``
     - RW1C
     - 0
     - [0] ``CLEARED``: a table clear has ended. [1] ``REQ_DROPPED``: a request
       was dropped. [2] ``INDEX_CARRY``: a bucket index reached 1,024.
       [3] ``CMD_DISCARDED``: a command was withdrawn by a core reset.
       Writing 1 to a bit clears it.
   * - 0x010
     - ``CMD_ADDR``
     - RW
     - not reset
     - [9:0] ``INDEX``: bucket index, or node number when ``NODE`` is set.
       [11:10] ``WORD``: entry number, or node half for a node read.
       [16] ``NODE``: the command addresses a root node.
   * - 0x014
     - ``CMD_DATA0``
     - RW
     - not reset
     - Write data bits 31:0.
   * - 0x018
     - ``CMD_DATA1``
     - RW
     - not reset
     - Write data bits 63:32.
   * - 0x01C
     - ``CMD_DATA2``
     - RW
     - not reset
     - Write data bits 95:64 (node writes).
   * - 0x020
     - ``CMD_DATA3``
     - RW
     - not reset
     - Write data bits 127:96 (node writes).
   * - 0x024
     - ``CMD``
     - WO
     - 0
     - [0] ``WRITE``. Writing this register starts a command: a read when
       ``WRITE`` is 0, a write when it is 1. Reads as 0.
   * - 0x028
     - ``RDATA0``
     - RO
     - 0
     - Read data bits 31:0 of the last read command.
   * - 0x02C
     - ``RDATA1``
     - RO
     - 0
     - Read data bits 63:32 of the last read command.

Unused register bits read as 0. The ERROR response is given, and nothing is
written, for:

* an address that is not in the table above;
* a write to ``ID``, ``STATUS``, ``RDATA0`` or ``RDATA1``;
* an ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0;
* a write to ``CMD_ADDR``, ``CMD_DATA0`` to ``CMD_DATA3`` or ``CMD`` while
  ``STATUS.BUSY`` is set, or in the transfer right after a write to ``CMD``;
* a write to ``CMD`` while ``STATUS.READY`` is clear.

Reads of ``CMD`` and of the command registers are OKAY at all times.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``NODE``
     - ``WRITE``
     - Effect
   * - 0
     - 0
     - ``RDATA1:RDATA0`` := entry ``WORD`` of bucket ``INDEX``.
   * - 0
     - 1
     - Entry ``WORD`` of bucket ``INDEX`` := ``CMD_DATA1:CMD_DATA0``, no
       effect for an entry that is not stored.
   * - 1
     - 0
     - ``RDATA1:RDATA0`` := bits 63:0 of node ``INDEX`` when ``WORD[0]`` is 0,
       bits 127:64 when it is 1.
   * - 1
     - 1
     - Node ``INDEX`` := ``CMD_DATA3:CMD_DATA2:CMD_DATA1:CMD_DATA0``, all
       128 bits at once. ``WORD`` is not used.

``STATUS.BUSY`` rises with the write to ``CMD`` and falls when the command has
taken effect, with ``RDATA0`` and ``RDATA1`` loaded for a read. A write
command takes effect in two reserved slots and a read in one.
``STATUS.BUSY`` falls at most 270 ``clk`` cycles plus 7 ``hclk`` cycles
after the data phase of the write to ``CMD`` for a write, and 142 ``clk``
cycles plus 7 ``hclk`` cycles for a read. A command written while the core
still runs one that ``hresetn`` left running waits for it first.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Any four pipes on one bank, one row or one bucket in the same cycle
     - All four are served in that cycle with the normal latency. No
       pattern of banks and rows stalls or changes a result.
   * - A lookup of a bucket or node that a write command is changing
     - A lookup accepted before ``STATUS.BUSY`` falls sees either the old row
       or the new one, whole. Which one it sees is free. A lookup accepted
       after software has read ``STATUS.BUSY`` clear sees the new row.
   * - A second command while one is in progress
     - Not taken. The write to ``CMD`` (or to a command register) gets the
       ERROR response.
   * - A request in the cycle after ``req_skip_next`` was high, during the
       clear included
     - Dropped, with ``EVENTS.REQ_DROPPED`` set. No result, no SRAM access.
   * - A bucket index of 1,024 or more
     - Taken as no bucket (root best match or miss), with
       ``EVENTS.INDEX_CARRY`` set.
   * - ``rst_n`` alone while a command is in progress
     - The command is discarded, whether or not it had taken effect, and
       ``EVENTS.CMD_DISCARDED`` is set when ``STATUS.BUSY`` falls. Where the
       core had acknowledged the command before the reset, it may complete
       as usual instead, with ``RDATA0`` and ``RDATA1`` loaded for a read
       and no ``CMD_DISCARDED``. The table is cleared in any case, and the
       core never runs the command after its reset.
   * - ``hresetn`` alone while a command is in progress
     - A command that the core had already taken runs to its end, and one
       that it had not taken is withdrawn. Which of the two happens is free
       in the cycles in which the request is crossing. The AHB-Lite side
       does not report the outcome, and ``STATUS.BUSY`` reads 0 after the
       reset.
   * - ``rst_n`` alone, in mid-traffic
     - Results still in the pipeline are lost, as given under Core reset
       timing. The table is cleared to zero, and ``EVENTS.CLEARED`` is set
       when the clear ends. ``EVENTS.REQ_DROPPED`` and
       ``EVENTS.INDEX_CARRY`` are not set by the reset itself. An event
       whose cause (a dropped request, a lookup whose bucket index reached
       1,024, or the end of a clear) lies in the last 16 ``clk`` cycles and
       3 ``hclk`` cycles before ``rst_n`` is asserted may be lost.
   * - ``hresetn`` alone, in mid-traffic
     - Lookups continue unchanged. The table keeps its contents.
       ``EVENTS``, ``STATUS.BUSY``, ``RDATA0`` and ``RDATA1`` are reset.
       ``CMD_ADDR`` and ``CMD_DATA0`` to ``CMD_DATA3`` keep their values.
   * - An AHB-Lite access while the core is in reset or clearing
     - Register reads and writes work as usual, and ``STATUS.READY`` reads
       0. A write to ``CMD`` gets the ERROR response.
   * - An access in the first cycle after a reset ends
     - After ``hresetn``: taken normally. After ``rst_n``: a pipe request in
       the first cycle is ignored, as given under Core reset timing, and one
       in a later cycle of the clear is dropped with ``EVENTS.REQ_DROPPED``.
       An AHB-Lite access is taken as in the row above.
   * - ``test_mode`` or ``scan_en`` high
     - Tables are never written. Results of lookups in flight are undefined.
       Pulses of ``test_mode`` alone in functional operation, with no
       command in progress, leave the table unchanged. A pulse of
       ``test_mode`` leaves ``CMD_ADDR``, ``CMD_DATA0`` to ``CMD_DATA3``,
       ``RDATA0`` and ``RDATA1`` undefined. One while a command is in
       progress leaves the table undefined until the clear after the next
       ``rst_n``.
   * - ``scan_en`` high
     - Every chain shifts, whatever ``test_mode`` is, so every register but
       the synchronizers loses its state, and a reset taken while
       ``scan_en`` is high has no defined effect. Software must hold
       ``test_mode`` high from the last cycle of ``scan_en`` until both
       resets have ended and the clear is done (``EVENTS.CLEARED``), then
       write ``CMD_ADDR`` and ``CMD_DATA0`` to ``CMD_DATA3`` again. The
       clear with ``test_mode`` high writes nothing, so the table keeps the
       rows that it held before the scan test. After a scan test from
       power-up, ``rst_n`` is asserted once more with ``test_mode`` low, and
       its clear makes the coded banks consistent.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - 0, 1
     - ``clk``
     - Root stage partition
   * - 2, 3
     - ``clk``
     - Bucket group 0
   * - 4, 5
     - ``clk``
     - Bucket group 1
   * - 6, 7
     - ``clk``
     - Bucket group 2
   * - 8, 9
     - ``clk``
     - Bucket group 3
   * - 10
     - ``clk``
     - Top level, core clock
   * - 11
     - ``hclk``
     - Top level, fabric clock

Every register except the synchronizers' is on a chain. The scan flops'
shift enable is ``scan_en``. In shift mode (``scan_en`` and ``test_mode``
high) each chain shifts one bit a cycle of its clock, at up to 100 MHz. The scan flops' outputs are inverted, so a bit may
leave a chain inverted. Until scan insertion the RTL ties ``scan_out`` low.
