Dalmatian-LPM specification
===========================

Dalmatian-LPM is the route memory of one longest-prefix-match engine of the
router ASIC. Every core cycle it takes up to four IPv4 lookups from the
parser, reads one root node and then one bucket of route entries for each,
and returns the longest match to the next-hop stage a fixed 14 cycles later.
Route updates arrive over AHB-Lite on the fabric clock and are written in
reserved cycles, one in 128, in which no lookup runs. The ports, registers,
lookup rule and outcomes of colliding requests are given in the interface
note (Dalmatian-LPM interface). This note gives the structure behind them.

We build the block as a top level with five hardened partitions: one root
stage (``lpm_root``, instance ``u_root``) and four copies of one bucket group
(``lpm_group``, instances ``u_group0`` to ``u_group3``). All 50 SRAMs sit in
the partitions. The top holds request fan-out, result return, the AHB-Lite
port and the update engine.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 833 ps (1.2 GHz) at SS, 0.63 V, 100 C
   * - Fabric clock ``hclk``
     - 2.0 ns, asynchronous to ``clk``
   * - Scan shift
     - 10 ns on every clock
   * - Uncertainty
     - 25 ps setup, 8 ps hold
   * - Port budgets, functional mode
     - requests 350 ps in, results and ``req_skip_next`` 420 ps out,
       AHB-Lite 0.9 ns each way, other ports 30% of their clock
   * - Port budgets, shift mode
     - 30% of the shift period
   * - Throughput
     - 508 lookups in every 128 cycles
   * - Latency
     - 14 cycles, fixed (at most 18)
   * - SLVT cells
     - at most 35%
   * - Starting utilization
     - 52% in ``lpm_group``, 54% in ``lpm_root``
   * - Channels between partitions
     - at most 12 um
   * - Static IR drop
     - 3% per rail in all: 2.0% in the top, 1.0% in each partition
   * - Cells
     - about 125,000 placed; ceilings 20,000 top, 38,000 root, 48,000 group

Coded banks
-----------

Both partitions use one coded array (``lpm_coded_array``): data banks D0 to
D3 and sum banks S01, S02, S03, S12, S13 and S23, where S_ab holds
D_a XOR D_b row by row. Each macro does one read or one write a cycle.

A four-read scheduler serves up to four lookups a cycle in pipe order. Each
lookup for bank b takes D_b if it is free. Otherwise it takes the first pair
(S_bx, D_x), x rising from 0 and x not b, with both macros free, and its row
is rebuilt as S_bx XOR D_x. Over all 256 patterns of four banks this greedy
order never fails and uses at most 7 of the 10 macros, so four reads of any
rows finish in every cycle. The testbench drives all 256 patterns at the root
and in each of the four groups, with equal and with different rows.

.. list-table::
   :header-rows: 1

   * - Partition
     - Macros
     - Contents
     - Row bits used by lookups
   * - ``lpm_root``
     - 10 x fakeram_256x128 (16.72 x 84.00 um)
     - 1,024 nodes: bank = node[1:0], row = node[9:2]
     - 99 of 128
   * - ``lpm_group``
     - 10 x fakeram7_64x256 (33.25 x 46.80 um)
     - 256 buckets: bank = index[3:2], row = index[9:4]
     - 126 of 256 at three entries

A bucket index i selects group i[1:0], so consecutive buckets of a node
spread over the four groups.

A group stores only the entries that lookups test, bits 191:0 of each row at
three entries. Its macros' bits 255:192 are always written as zero and their
read data are not used, so the update path has no hold register, gather or
bypass for them. The logic column between the macro stacks carries every
macro's read data to the rebuild and to the hold registers, and the write
data back, and its vertical tracks were nearly full with the fourth entry
stored (run D2).

SRAM wrappers
~~~~~~~~~~~~~

Each macro sits in a wrapper (``lpm_sram_bucket``, ``lpm_sram_node``). The
macro's address, chip enable and write enable come straight from the schedule
logic, so the macro's own input latch is the stage register. In shift and
test mode (``scan_en`` or ``test_mode`` high) the wrapper holds chip enable
low, so test patterns never write the tables.

Scan cannot reach logic that ends at a macro input or starts at a macro
output. The wrapper therefore has a test bypass: scan flops capture the
address, chip enable and write enable that the schedule logic drives, and in
test mode the wrapper's read data is its write-data input instead of the
macro's output. The stored bits of the write data come from scan flops (the
update hold registers), so the rebuild multiplexers and XORs can be set and
observed.
The bypass multiplexer adds one gate to the read path.

Command copies
~~~~~~~~~~~~~~

A single command register used to drive the command logic of all ten
macros, and in the group it sat at the partition's foot beside the update
pins while the macros reach up to the north edge. Each partition therefore
keeps, for each macro, its own copy of ``clear`` and of the command's bank
(and, in the group, of the command's word). A macro's enables, address and
write data, and the selection of its read data into the hold registers and
the read-back, use only that macro's copies. The single ``clear`` still
gates the command slots, and in the group the single ``command_word``
still selects the read-back word.

The copies are instances of ``lpm_register_copy``, which synthesis keeps
as modules of their own, because it would merge equal registers into one.
The top never sends a clear beat while a partition is in reset, so each
partition has a bench of its own (``lpm_group_tb``, ``lpm_root_tb``) that
checks that such a beat writes no macro. ``make bench`` runs both after
the top's bench, and each partition's sign-off runs its own as an extra
bench.

Read data in test mode
~~~~~~~~~~~~~~~~~~~~~~

Lookups keep running through the schedule and the rebuild while
``test_mode`` is high. The interface leaves their results undefined for
users. We define them here, because they show the bypass, the schedule's
choice of macros and the rebuild XORs at the ports, and the testbench checks
them (run ``test=bypass``). A lookup meets test mode at two edges:

.. list-table::
   :header-rows: 1

   * - Edge that ends a cycle with ``test_mode`` high
     - Root
     - Group
     - What the lookup reads
   * - Macro input latch
     - 3
     - 10
     - Nothing. The chip enables are low, the macros keep the output of
       their last read, and the lookup rebuilds its row from those outputs
       at the next edge.
   * - Node or entry registers
     - 4
     - 11
     - The write data of the macros that its schedule selected, XORed as
       for a rebuild.

Outside a clear the write data are formed from the partition's command and
hold registers, with c the command's bank:

.. list-table::
   :header-rows: 1

   * - Macro
     - Write data
   * - Every data macro
     - The new row: the hold row with the command's entry replaced by the
       command data in a group (entries 0 to 2 only), the command data in the
       root.
   * - Sum of bank c and bank y
     - The held sum of c and y, XOR the row change.
   * - The other three sums
     - The row change.

The row change is the hold row XOR the new row, so it is zero outside the
command's entry. During a clear every macro's write data are zero.

The partition loads the command's bank, row, entry and write flag when it
takes a command, the command data when it takes a write beat, and the hold
row and the three held sums in the read slot of a write. The clock gates of
the command data and of the hold registers are open in test mode, so these
registers also load at every edge that ends a cycle with ``test_mode``
high. The hold row then takes the new row, each held sum the write data of
its sum macro, and the command data the update bus as the partition's
update station holds it (both halves in the root).

A lookup on bank b therefore reads:

.. list-table::
   :header-rows: 1

   * - Read
     - Row
   * - D_b directly
     - The new row.
   * - S_bx XOR D_x, with c equal to b or x
     - The held sum XOR the hold row.
   * - S_bx XOR D_x, with c neither
     - The hold row.

After a write command, and until the next command to the partition, the
held sum XOR the hold row is the row of the sum's other bank (not c) at the
command's row, as long as the sums agreed with the data rows before the
write. This holds through any number of test-mode edges, since each such
edge changes both by the same row change. Until the first of those edges, the
hold row is the command's row as it was before the write and the command
data are the write's. A lookup in the first test-mode cycle after a write
thus reads the row as written when read directly, and the row as it was
before through a sum without the command's bank. In a group, a write to
entry 3 changes no stored bit, so its row change is zero and all three reads
stay the same through any number of test-mode edges.

The lookup's result is the lookup rule applied to the row that it read. A
group tests entries 0 to 2 of that row with the best match of the node that
the root read, and a node read in test mode gives the bucket index and best
match that its value holds.

Bucket size
-----------

The plan allows four or three entries a bucket (``ENTRIES_PER_BUCKET`` in
``lpm_pkg``), chosen after trial synthesis to bring the placed total nearest
the planned 125,000 cells. At four entries the group placed at 32,408 cells
and the root at 21,477, and the top at 9,838 (runs P1 and T1), which makes
about 161,000 cells in all. Synthesis of the group at three entries gave 9%
fewer cells than at four, so three entries are nearer the plan at both the
group and the block, and this release has three. Placed again at three
entries (run P2), the group has 28,402 cells and the block about 145,000. Throughput stays
at four lookups a cycle, and the bucket capacity falls from 4,096 routes to
3,072. The group remains above the plan's 24,000 cells, mostly because of
the SRAM wrappers' test bypass (about 590 cells a macro) and the hold
registers of the read-modify-write path, which the plan did not count.

Pipeline
--------

Edge k is the rising ``clk`` edge at the start of cycle k. A request at the
west ports in cycle 0 is captured at edge 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or latch
     - Level
   * - 1
     - input register, reserved-slot marker
     - top, west end
   * - 2
     - root input register
     - root
   * - 3
     - macro input latch (bank schedule ahead of it)
     - root
   * - 4
     - node register (read data rebuilt ahead of it)
     - root
   * - 5
     - child bit test and popcount register
     - root
   * - 6
     - bucket index, group select, root output register
     - root
   * - 7, 8
     - two fan-out stations
     - top strip
   * - 9
     - group input register
     - group
   * - 10
     - macro input latch (bank schedule ahead of it)
     - group
   * - 11
     - entry registers (read data rebuilt ahead of them)
     - group
   * - 12
     - entry match, longest select, group output register
     - group
   * - 13
     - merge station at each group's foot
     - top strip
   * - 14
     - output register
     - top, east end

The result is at the east ports in cycle 14, so the latency is 14 cycles of
the allowed 18. No stage stalls, and nothing pushes back.

The top decodes each pipe's target group into one valid bit per pipe for each
group: pipe p goes to group index[1:0] when it has a bucket, and to group p
when it has none. A group given a lookup with no bucket reads no macro and
returns the root's best match, so every result takes the same path and the
same latency. Each group therefore serves pipe p on its port p, and the four
identical groups need no identity of their own.

Partition ports
---------------

Bus ports carry pipe p in bits [W*p+W-1 : W*p], W being the field width.

``lpm_root``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; reset from the top's reset tree.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Two scan chains.
   * - ``req_valid``
     - in
     - 4
     - Request valid, from the top's input register (edge 1).
   * - ``req_key``
     - in
     - 4 x 32
     - Key.
   * - ``req_tag``
     - in
     - 4 x 8
     - Tag.
   * - ``req_reserved``
     - in
     - 1
     - The slot at this stage is the reserved update slot.
   * - ``fwd_valid``
     - out
     - 4
     - Lookup valid (edge 6).
   * - ``fwd_bucket``
     - out
     - 4
     - The lookup has a child bucket.
   * - ``fwd_group``
     - out
     - 4 x 2
     - Target group: index[1:0], or the pipe number without a bucket.
   * - ``fwd_bank``
     - out
     - 4 x 2
     - index[3:2].
   * - ``fwd_row``
     - out
     - 4 x 6
     - index[9:4].
   * - ``fwd_suffix``
     - out
     - 4 x 16
     - Key bits 15:0.
   * - ``fwd_tag``
     - out
     - 4 x 8
     - Tag.
   * - ``fwd_best_valid``
     - out
     - 4
     - Node's ``BEST_VALID``.
   * - ``fwd_best_length``
     - out
     - 4 x 4
     - Node's ``BEST_LENGTH``.
   * - ``fwd_best_nexthop``
     - out
     - 4 x 20
     - Node's ``BEST_NEXTHOP``.
   * - ``fwd_reserved``
     - out
     - 1
     - Reserved-slot marker, aligned with ``fwd_valid``.
   * - ``fwd_carry``
     - out
     - 1
     - A bucket index of this cycle reached 1,024 (one-cycle pulse).
   * - ``upd_*``
     - in
     - 
     - Update bus, below. ``upd_row`` is 8 bits.
   * - ``rdb_valid``, ``rdb_data``
     - out
     - 1, 64
     - Command done, with read data, below.

``lpm_group``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 
     - 
     - As for the root.
   * - ``fwd_valid``
     - in
     - 4
     - Lookup valid for this group, decoded by the top.
   * - ``fwd_bucket``, ``fwd_bank``, ``fwd_row``, ``fwd_suffix``,
       ``fwd_tag``, ``fwd_best_valid``, ``fwd_best_length``,
       ``fwd_best_nexthop``, ``fwd_reserved``
     - in
     - as root
     - The root's outputs after the two fan-out stations (edge 8), the same
       for all four groups.
   * - ``res_valid``
     - out
     - 4
     - Result valid (edge 12).
   * - ``res_tag``
     - out
     - 4 x 8
     - Tag.
   * - ``res_hit``
     - out
     - 4
     - Hit.
   * - ``res_nexthop``
     - out
     - 4 x 20
     - Next hop.
   * - ``res_length``
     - out
     - 4 x 6
     - Length.
   * - ``upd_*``
     - in
     - 
     - Update bus, below. ``upd_row`` is 6 bits.
   * - ``rdb_valid``, ``rdb_data``
     - out
     - 1, 64
     - Command done, with read data.

Result fields of a group are 0 on a pipe whose ``res_valid`` is low, so the
top merges the four groups' results with an OR.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is timed against ``clk``, counted from the mean clock
arrival at the partition's registers. One set of budgets serves all four
group placements, since each group has its own stations at its foot. A path
across a partition edge has 808 ps, the 833 ps cycle less 25 ps of setup
uncertainty, and the budget splits it between the top and the partition.
The partitions have their pins on the south edge with the boundary registers
next to them, so the partition's share only has to cover a clock-to-output
or a setup and the buffering to or from the pin.

Most hops end at a station at the partition's foot and get 300 ps outside.
Two are longer and get 500 ps outside. The requests come from the top's
input register at the west end (edge 1) and cross the strip to the root
input register (edge 2). The read-back goes to the update engine's
read-back register, not to a station. The reset enters at 30% of the cycle,
as the top's control ports do, which leaves the partition the larger share
for its reset fan-out.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Other end at the top
     - Input delay (ps)
     - Output delay (ps)
     - Left inside (ps)
   * - ``lpm_root``
     - ``req_*``
     - input register at the west end (edge 1)
     - 500
     - 
     - 308
   * - ``lpm_root``
     - ``fwd_*``
     - fan-out station 1 at the root's foot (edge 7)
     - 
     - 300
     - 508
   * - ``lpm_group``
     - ``fwd_*``
     - fan-out station 2 at the group's foot (edge 8)
     - 300
     - 
     - 508
   * - ``lpm_group``
     - ``res_*``
     - merge station at the group's foot (edge 13)
     - 
     - 300
     - 508
   * - both
     - ``upd_*``
     - update station at the partition's foot
     - 300
     - 
     - 508
   * - both
     - ``rdb_*``
     - read-back register of the update engine
     - 
     - 500
     - 308
   * - both
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - reset tree, test controls, scan chains
     - 250
     - 250
     - 558

Minimum delays are 0 on every port, so each partition repairs the hold of
its own input paths against its mean clock arrival. In shift mode every
port has 3,000 ps, 30% of the 10 ns shift period.

Update bus
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``upd_valid``
     - 1
     - A command beat for this partition. The top drives one such bit for
       each partition.
   * - ``upd_write``
     - 1
     - Write (1) or read (0).
   * - ``upd_first``, ``upd_last``
     - 1, 1
     - First and last beat of a command. Single-beat commands have both set.
   * - ``upd_bank``
     - 2
     - Data bank.
   * - ``upd_row``
     - 8 (root), 6 (group)
     - Row.
   * - ``upd_word``
     - 2
     - Entry (group) or node half (root, bit 0) to read or write.
   * - ``upd_data``
     - 64
     - Write data of this beat.
   * - ``upd_clear``
     - 1
     - Clear row ``upd_row`` of all ten macros. Broadcast to every partition.

A group command is one beat: an entry write, or a read of one entry. A root
command is a read of one node half in one beat, or a node write in two beats
on consecutive cycles, bits 63:0 with ``upd_first`` and bits 127:64 with
``upd_last``. The root commits a node only from a complete pair of beats of
one command. A beat with ``upd_first`` drops any partial pair, and so does
``rst_n``.

Each partition takes one command at a time and runs it in its reserved slots,
which reach its SRAM stage with the reserved-slot marker:

* In the first reserved slot after the command, the read slot, it reads the
  addressed data row and, for a write, the three sums that hold it. A write
  keeps them in hold registers beside the macros and forms the new row (the
  old row with the entry replaced, or the whole node).
* In the next reserved slot, the write slot, it writes the new row and the
  three new sums (old sum XOR old row XOR new row) in one cycle.

No lookup runs in either slot, so no lookup sees a sum that disagrees with
its data, and a lookup sees the old row or the new one whole.

``rdb_valid`` pulses for one cycle when a command is done: after the read
slot for a read, with the addressed 64 bits in ``rdb_data`` (0 for entry 3 in a
group), and at the write
slot for a write, with ``rdb_data`` at 0. ``rdb_data`` is 0 whenever
``rdb_valid`` is low, so the top ORs the five partitions' read-back buses.

While ``upd_clear`` is high the partition writes zeros to row ``upd_row`` of
all ten macros in that cycle. The clear needs no reserved slot, since no
lookup runs during it.

Updates
-------

Update engine
~~~~~~~~~~~~~

The update engine in the top takes one command at a time from the AHB-Lite
side, sends it on the update bus to the partition that holds the row, and
waits for that partition's ``rdb_valid``. Bucket index i is in group i[1:0],
bank i[3:2], row i[9:4]; node n is in bank n[1:0], row n[9:2].

A free-running 7-bit slot counter in the top marks one cycle in 128 as
reserved. ``req_skip_next`` is high in the cycle before it, and the reserved
marker travels down the pipeline with the requests, so each partition sees
the empty slot when it reaches its own SRAM stage. A request that arrives in
a reserved slot or during the clear is dropped at the input register and
sets ``EVENTS.REQ_DROPPED``, so it can never take a macro from an update.

Clear
~~~~~

After ``rst_n`` the engine clears every row of every bank to zero, which also
makes every sum right. It drives ``upd_clear`` with rows 0 to 255 on 256
consecutive cycles, starting only once every partition is out of reset.
Lookups are refused (``req_skip_next`` high) until the clear ends, and
``STATUS.READY`` and ``EVENTS.CLEARED`` report its end.

Command crossing
~~~~~~~~~~~~~~~~

The AHB-Lite side and the engine use a four-phase request and acknowledge
handshake, with the command held stable in the AHB-Lite side's command
registers while the request is high:

1. A write to ``CMD`` raises the request on ``hclk``.
2. The engine sees the request through a two-flop synchronizer, copies the
   command registers (stable for at least two ``clk`` cycles by then), runs
   the command and raises the acknowledge, with the read data held stable
   in its own register.
3. The AHB-Lite side sees the acknowledge through a two-flop synchronizer,
   copies the read data into ``RDATA0`` and ``RDATA1``, and drops the
   request.
4. The engine sees the request low and drops the acknowledge. ``BUSY`` is
   the request OR the synchronized acknowledge.

Status from the core crosses as levels or toggles through synchronizers:

* ``READY`` (the core is out of reset and its clear has ended) through two
  flops. The AHB-Lite side takes its rise as ``EVENTS.CLEARED``.
* ``ALIVE`` (the core is out of reset) through two flops.
* One toggle each for ``REQ_DROPPED`` and ``INDEX_CARRY`` through three
  flops. Each level of a toggle is held for at least eight ``clk`` cycles,
  so that the AHB-Lite side samples it at least twice. Events in that time
  merge into one flip, since the AHB-Lite side keeps only a sticky bit. A change of a synchronized toggle sets its event only while the
  synchronized ``ALIVE`` is high. A core reset returns the toggles to 0, and
  the third stage makes that change arrive no earlier than the fall of
  ``ALIVE``, so a reset never sets an event.

Protocol models
---------------

We check the command crossing and the partition's update pipeline with two
Murphi models, run by ``make model`` with rumur (``rumur`` to C, ``cc -O2
-mcx16``, two threads). A run fails when a check fails, when the verifier
does not finish in 300 s, or when rumur is missing. The figures below are
from one ``make model`` run on this revision.

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
     - Size
     - States, time
   * - ``lpm_crossing``
     - Request and acknowledge with two-flop synchronizers, the command
       registers, ``READY``, ``ALIVE`` and the ``REQ_DROPPED`` toggle, with
       ``rst_n``, ``hresetn`` or both asserted at any edge
     - three command ids, 2 to 2.5 ``clk`` edges per ``hclk`` period,
       ``rst_n`` 8 and ``hresetn`` 8 cycles, clear 4 cycles
     - 3,125,492, 57 s
   * - ``lpm_update_pipeline``
     - Read and write slots, entry writes, two-beat node writes, the clear,
       lookups in every other cycle read directly or rebuilt from the sum
     - data banks D0 and D1 with S01, two rows of two one-bit parts
     - 350,361, 10 s

Every step is one clock edge. A synchronizer's first flop may resolve to
the value before the last change of its source. The crossing model checks
that no command runs twice or after a core reset, that read data and every
acknowledge belong to the command in the command registers, that no event
is set by a reset, and that none is lost unless a reset comes before it is
reported, and that ``BUSY`` can always fall and ``READY``
can always rise once resets stop. The pipeline model checks that every
lookup returns the old row or the new one whole, that every sum equals the
XOR of its data rows, that no half node is written, that commands take
effect in order, and that every command ends.

The models leave out ``EVENTS.CLEARED`` and ``EVENTS.INDEX_CARRY`` (the same
circuit as ``REQ_DROPPED``), drops while a command is in progress, AHB-Lite
transfers, the other eight macros and the four-pipe schedule. The clear is
modelled as 4 cycles rather than 256, and a toggle level is held for four
cycles rather than eight. Liveness is checked as "can always reach", not
under fair scheduling.

The models made us settle these points:

* The engine records a request that falls while its command runs. It then
  finishes the command without raising the acknowledge. Otherwise a
  command copied just before ``hresetn`` acknowledges after the reset, and
  that acknowledge is taken for the next command.
* The ``WRITE`` bit of ``CMD`` is held in a register that ``hresetn`` does
  not reset. A reset in the crossing window would otherwise turn a copied
  write into a read.
* The engine's read-data register has no reset. The AHB-Lite side can copy
  it after the core reset when the acknowledge was already crossing.
* The engine collects events and holds each toggle value for several
  ``clk`` cycles. With a toggle per event, or a hold of three cycles, two
  close events give no flag.
* The toggle synchronizer has three stages, and the change is detected
  between the third stage and a register after it, gated by the two-flop
  ``ALIVE``. Detection between stages two and three lets a reset set an
  event.
* Synchronizers have no reset. While ``hresetn`` is low the change detector
  follows the third stage, so the release sets no event.
* ``rst_n`` of 8 cycles is needed by the ``ALIVE`` gating (6 fails, 7
  passes), not only by the reset tree. ``hresetn`` must last at least 2
  ``hclk`` cycles (1 fails). The clear must last at least 2 cycles after
  ``rst_n`` (0 and 1 fail), and 256 leaves a wide margin.
* When the core reset comes after the engine raised the acknowledge, the
  AHB-Lite side may complete the command or report ``CMD_DISCARDED``.
  Either is correct.
* A beat taken at the edge that brings a reserved slot to the SRAM stage
  waits for the next reserved slot. A node command starts only after its
  last beat.

Each bad variant of the models was seen to fail with its check: no
``ALIVE`` gating, a request accepted during the clear, no withdrawn flag,
one toggle flip per event, change detection between stages two and three,
``WRITE`` reset by ``hresetn``, read data reset by ``rst_n``, an
acknowledge that never falls, a sum written one slot after its data, and a
node committed at its first beat.

Resets
------

``rst_n`` and ``hresetn`` are each released on an edge of their own clock, as
AMBA requires of HRESETn, so each is used directly as the synchronous reset
of its domain, with no re-synchronizing stage that would lose the first
transfer after reset. ``rst_n`` reaches the top's core registers one cycle
later and the partitions two cycles later, through a pipelined reset tree.
Every register uses a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset.

Neither domain's logic uses the other's reset, because a reset that asserts
into ordinary logic of another clock can be seen by some of its flops and
not others. Each side sees the other's state only through the synchronizers
of the command crossing and status above:

* ``rst_n`` alone: the core's pipeline, update engine, acknowledge and
  toggles reset, and ``READY`` and ``ALIVE`` fall at once. The AHB-Lite side
  sees ``READY`` low two or three ``hclk`` cycles later, withdraws any
  request and sets ``EVENTS.CMD_DISCARDED`` if one was in progress. Where
  the core had acknowledged the command before the reset, the command may
  complete as usual instead, with no ``CMD_DISCARDED``. The
  clear that follows the reset keeps ``READY`` low for at least 256 ``clk``
  cycles, far longer than that, so the request is always withdrawn before
  the core accepts work again.
* ``hresetn`` alone: the AHB-Lite registers reset, and so does the request.
  A command that the engine had already copied runs to its end. If the
  engine sees the request fall before the command ends, it raises no
  acknowledge for it, because a late acknowledge would complete the next
  command that software starts after the reset without running it. An
  acknowledge that was already high falls once the engine sees the request
  low. The command registers are not reset, so a command copied in the
  crossing window is never changed by the reset.

Minimum reset lengths:

* ``rst_n``: 8 ``clk`` cycles. The reset tree takes two, and the remaining
  six reset every pipeline register with margin.
* ``hresetn``: 8 ``hclk`` cycles. The longest chain it must clear is an
  acknowledge that was already high: the request falls at the first edge,
  the engine sees that within three ``clk`` cycles, and the falling
  acknowledge reaches ``hclk`` within three more ``hclk`` cycles, about
  13 ns in all. ``STATUS.BUSY`` then reads 0 from the first cycle after
  the reset.

Floorplan
---------

The die is one row of partitions over a horizontal strip along the south
edge. Data flows west to east: requests enter at the west end of the strip,
climb into the root, come down to the fan-out stations, climb into the
groups, and return through the merge stations to the east end.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Contents
   * - ``dalmatian_lpm``
     - 677.376 x 329.130 (222,945 um2)
     - partitions in a row west to east (``u_root``, ``u_group0`` to
       ``u_group3``, each R0), 10 um channels, 34.56 um strip
   * - ``lpm_root``
     - 110.160 x 290.000
     - ten 256x128 macros in four columns (3, 2, 2, 3), two logic columns
   * - ``lpm_group``
     - 129.438 x 290.000
     - ten 64x256 macros in two columns of five, one logic column between

Each partition's core is sized from its synthesized area to its starting
utilization (52% in the group, 54% in the root), with cells and macros over
the core as OpenROAD counts them, and the height is fixed at 290 um so that
all partitions share one row. The top's outline follows from the partitions'
widths, the channels and the strip, which gives an aspect of 2.06. The
strip is 34.56 um tall, because global routing of a trial with 23.76 um
overflowed east-west in its middle (run T3).

Macros in a column are mirrored so that every pin faces a logic column.
Partition signal pins are on the south edge, on M5, in the order of the
strip's stations: request or forward inputs at the west, update bus and test
ports in the middle, results and read-back at the east. Each group copy sits
at the same height, so its pins meet the same strip wiring in all four
places. Top ports: requests and ``req_skip_next`` on the west edge, results
on the east edge, AHB-Lite, clocks, resets and test ports on the south edge.

Layers and power:

* Partitions route on M2 to M6 and have their supply pins on M6. M1 and M2
  carry the rails; M5 straps run every 5.4 um in the group and every 2.7 um
  in the root, whose logic columns are denser. Where a row ends beside a
  macro more than 1 um from that pattern, a strap pair stands 0.3 um inside
  the row's end.
* Macro grids stop half a row short of the rows' halo, so that the last
  rail beside a macro or partition gets its vias to M5 (run C2).
* The top routes up to M7. M7 is blocked in stripes of 64 tracks in every
  192, so one third of its tracks over the die stay free for the chip, and
  the top's M7 straps sit in the other two thirds: one pair in every free
  third over the strip and the channels, three pairs over the partitions.
* M8 and M9 carry the top's mesh, with straps no wider than the deck's
  2 um. M8 is filled with 2 um straps of alternate nets 1 um apart. M9 has
  pairs of 2 um straps 6.2 um apart for each net, every 24.576 um. We
  assume flip-chip bumps on a 50 um grid for each rail, each on its nearest
  M9 strap; the feed points are in the top's sign-off configuration.
* Static IR drop is shared out as 2.0% for the top's mesh and 1.0% inside
  each partition.

Clocks and scan
---------------

``clk`` and ``hclk`` enter at the middle of the south edge. Each partition
builds its own tree, with the wires estimated on M5. Its views carry the
tree's latency at each corner in their arcs, and a file beside each view
states the mean register latency from the ``clk`` pin, which is the arrival
that the partition's port budgets count from.

The top's tree builder gets the strip's registers only, since it treats a
partition pin as a macro sink and balances the strip to the view's longest
internal path (run S1: 21 delay buffers, about 330 ps, ahead of the strip's
tree and 8,345 hold buffers). The partitions' clock pins are taken off the
clock net before the tree is built and get a trunk of their own after it:

* A clock buffer every 70 um along the middle of the strip, from the clock
  port towards the farthest partition pin on each side.
* A driver beside each partition pin, fed from the nearest trunk node, so
  that the pin's net is about 1 um long.
* Buffers ahead of the drivers of the partitions nearer the port, until the
  port registers of every partition (pin arrival plus the view's mean
  latency) arrive within half a buffer of the latest at the fast corner.
  The registers of the update bus face all four groups at once, so the
  partitions are balanced to each other first.
* Buffers between the clock port and the strip's tree, until the strip
  registers that exchange data with the partitions arrive, on average, with
  the partitions' port registers at the fast corner. Their number is the
  partitions' mean latency less the trunk's and the strip tree's own
  latency, so it follows the partitions' views (run T5).

The top's tree is built with the platform's clock wire estimate rather than
M5's, and the trunk's buffers are counted on a global route. Along the
strip the tree's long nets came out 30 to 40% slower under a global route
than under the M5 estimate, while the clock-gate branches and the trunk's
short nets did not (run T5). Hold at the top is repaired at global route,
on the same parasitics.

In the strip the tree builder's leaf nets run up to 150 um along it, so after
the tree every register more than 40 um from its leaf buffer moves to a leaf
of the same tree within 40 um whose arrival is nearest its own (run C2).

No SRAM clock pin may lag the registers that drive its address and
enables at the fast corner, so every lead is at least 0 ps there. The tree
aims at a lead of 20 to 35 ps, so that the macros' 50 ps input hold needs
few delay buffers. The tree builder would put the SRAMs on a tree of their
own and delay the register tree to match it, so they are taken off the
clock net before the tree is built. After the tree each SRAM gets a buffer
beside its clock pin, fed from a free-running net of the register tree
through a short chain of buffers, and the net is chosen by timing a few
candidates for the lead (run C3). The clock report gives the lead of each
macro and fails on a lead under 0 ps.

The aim holds at the tree stage but not after routing. The group's leads
are 25.9 to 30.9 ps on placement estimates and 6.0 to 28.9 ps routed, and
the root's are 19.6 to 49.9 ps routed (runs S4 and S5). Moving the feeds
after routing made the leads worse once the changed nets were routed (run
L1). Where a lead is short, hold repair puts delay buffers on the macro
inputs (1,352 in the group and 1,021 in the root, run S5), and sign-off
judges hold on every macro input. A lead above the aim costs setup on the
address and enable paths, and sign-off judges that too.

Port registers more than 20 ps from the mean register arrival at the fast
or slow corner move to a nearer leaf of their branch after the tree, or
have their leaf buffer fed anew, and so does any register more than 60 um
from its leaf buffer. Each partition's timing views come with the mean
register latency at their corner, counted from the clock pin, for the
top's tree.

Full scan covers every register but the synchronizers. Flops are swapped
for ASAP7 scan flops (SDFH, output QN only, so every stage inverts) after
the floorplan and stitched after global placement, with each chain in one
clock domain. Within a chain the flops are grouped by clock branch (the
clock itself or one clock gate's output), each group in serpentine order by
location, so that a chain crosses between branches only a few times. After
the tree each chain is stitched again in the same way by clock leaf, since a
link between leaves carries their skew and the scan flop's SI has only about
16 ps of hold slack at FF with none (runs T5, C3). Each
scan output keeps a buffer of its own:

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Ports
   * - 0, 1
     - ``u_root``
     - ``clk``
     - ``scan_in[1:0]``, ``scan_out[1:0]``
   * - 2 to 9
     - ``u_group0`` to ``u_group3``, two each
     - ``clk``
     - ``scan_in[9:2]``, ``scan_out[9:2]``
   * - 10
     - top
     - ``clk``
     - ``scan_in[10]``, ``scan_out[10]``
   * - 11
     - top
     - ``hclk``
     - ``scan_in[11]``, ``scan_out[11]``

The 14 synchronizer flops stay plain flops, so no chain starts or ends on a
synchronizer's first stage. The scan flops' shift enable is ``scan_en``
alone, so the chains shift whenever it is high, in functional operation
too. Clock gates are ICG cells with their test enable driven by
``scan_en`` or ``test_mode``.

RTL freeze
----------

The RTL is frozen at the first full layout pass of every level, with three
entries a bucket and the die above (677.376 x 329.130 um, 222,945 um2). A
later RTL change needs a reason from a report, a review or a failing test,
given in its commit. These changes were made after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - A copy of ``clear`` and of the command's bank and word for each
       macro, in both partitions (Command copies, above)
     - Sign-off of run S1 at SS: the group missed setup by 72.7 ps on 180
       endpoints, from ``clear``, ``command_word[0]`` and ``command_bank``
       at the partition's foot into the write data of the far macros
       (worst ``clear`` into ``g_macro[7]``), and the root by 65.9 ps from
       ``command_bank[0]`` into the address of ``g_macro[3]``.
   * - A group stores only the entries that lookups test (bits 191:0 of
       each row). A write to entry 3 changes nothing and a read returns zero
       (Coded banks, above).
     - Run D2: the group's logic column carries the macros' read data to
       the rebuild and to the hold registers and the write data back, and
       its vertical tracks were nearly full in the middle rows. The
       detailed router of run S3 ended at 448 violations after 21 rounds.
   * - The group keeps the rebuilt bit 63 of every tested entry as a net
       without loads (``entry_disable_rebuilt``, 12 bits), held through dead
       logic removal by the floorplan hook
     - Run E2: with the bit swept by synthesis, the disable-bit ECO had to
       rebuild it from the macros' bypass outputs (168 cells, 175.7 ps short
       of setup on placement estimates). The plan folds the rebuilt bit
       into the entry length (Design review, R4), and with the bit kept
       the fold alone cost 17.5 ps.

ECO: entry disable bit
----------------------

This section gives the behaviour of the disable-bit ECO, a change applied
after sign-off. The frozen RTL does not have it. There bit 63 of an entry is
a reserved bit like bits 62 to 42, stored, read back and not used by
lookups. The package names its position (``ENTRY_DISABLE_BIT``). No logic
reads it, but the group keeps the rebuilt bit of each tested entry
(``entry_disable_rebuilt``) for the ECO.

Entry format with the ECO:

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
   * - 62:42
     - reserved
     - Stored and read back, not used by lookups.
   * - 63
     - ``DISABLE``
     - The entry never matches. Stored and read back.

Behaviour with the ECO:

* An entry whose ``DISABLE`` bit is set never matches, whatever its
  ``LENGTH`` and ``SUFFIX``. One entry write, the entry's value with bit 63
  set, withdraws the route that the entry holds. A prefix of 11 to 16 bits
  that software has expanded into several child buckets takes one write per
  bucket, and a node's best match still takes a node write.
* The withdrawing write is an ordinary entry write. Its read slot reads the
  row and the three sums that hold it, and its write slot writes the new row
  and the three new sums in one cycle of a reserved slot, in which no lookup
  runs. A lookup therefore sees the entry enabled or disabled, with the data
  row and its sums in agreement, and never half a change. Lookups accepted
  before the reserved slot in which the group writes the row still find the
  route, and every lookup accepted after it finds the route withdrawn.
* Where the withdrawn entry was a lookup's match, that lookup now returns
  the longest match among the bucket's other enabled entries, else the
  node's best match when ``BEST_VALID`` is set, else a miss. Another entry
  that matches is never longer than the withdrawn route, and as long only
  where it has a higher number and the tie rule had ranked it below. The
  node's best match, of at most 10 bits, is longer only where the withdrawn
  entry was shorter than that. A lookup whose match was another entry
  returns what it returned before.
* AHB-Lite reads return the stored bit like the rest of the entry, so bit 63
  of entries 0 to 2 reads back in ``RDATA1[31]`` as written. Read-back takes the data bank's
  row, as before.
* A disabled entry keeps its position. It still fills one of the three
  entries that lookups test, takes no part in the tie rule, and is used
  again by writing that entry.
* The sum banks carry bit 63 like every other bit of the row, so a lookup
  rebuilt from a sum reads the same bit as one read directly. The clear
  leaves every entry with the bit clear.
* The ECO adds no register. The rebuilt bit 63 of each entry forces the
  entry's length to 0 ahead of the existing entry registers (Design review,
  R4), so the match, the longest select, the latency and the scan chains
  stay as they are.

The testbench draws the reserved field at random, bit 63 included, so with
the ECO about half of its entries would be disabled. The reference model's
match rule has to take the bit before the bench runs on the ECO's RTL.
