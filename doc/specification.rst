Banksia-ROP specification
=========================

Banksia-ROP is the multisample output merger of one render-backend slice of a
desktop GPU. It accepts coarse pixels from the shader export, converts their
FP16 color to RGBA8, blends the color into four resident 8x8-pixel tiles of 4x
samples held in SRAM, and moves whole tiles to and from the L2 slice. It keeps
a clear state for each tile and an all-samples-equal bit for each fine pixel.
Blend state and the clear color are programmed through an AHB-Lite slave.

The block is implemented as one flat level (``banksia_rop``) in ASAP7 with six
SRAM macros. The core clock runs at 943 ps (1.06 GHz) at the SS corner (0.63 V,
100 C), and the fabric clock at 2000 ps. Ports, record format, registers,
commands and reset behaviour are defined in the Banksia-ROP interface
specification, which is the reference for verification.

Function
--------

A coarse pixel is 2x2 fine pixels of four samples each. Its record carries one
RGBA FP16 color, a 16-bit coverage mask, the coarse-pixel index within the
tile and the tile address. The color is converted to RGBA8 UNORM (clamp to
[0, 1], NaN to zero, round to nearest even) and broadcast to the covered
samples. Each sample is blended with its destination using the standard
factor set and the add, subtract, reverse-subtract, min and max equations.
The products are exact, and the sum is divided by 255 once, rounded to
nearest and clamped. Min and max ignore the factors, as the graphics APIs
define them. The exact arithmetic is given in the interface specification,
section Pixel function.

Pixels are processed in acceptance order. A pixel that hits a word still being
written by an earlier pixel is held at issue until that write is done. A pixel
whose tile is not resident stops issue until the tile has been filled from
the L2, after any dirty victim has been evicted.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Instance
     - Content
   * - Input stage
     - ``u_input_stage``
     - Port register, queue write, credit count for ``se_ready``
   * - Input queue
     - ``u_input_queue``
     - Two ``fakeregfile_64x64`` macros (record bits [63:0], and bits
       [99:64] with the reserved bits stored as zero), 64 records, pointers,
       prefetch register with the bypass from the port register, head
       register
   * - Tile directory
     - ``u_directory``
     - Four slots with tag, valid, dirty, clear color and 32 clear bits,
       tile lookup registered with the head, victim pointer, sequencer for
       miss, fast clear and flush
   * - Hazard tracker
     - ``u_hazard``
     - Scoreboard of the last 5 + B/2 issue slots, compare made from the
       prefetch register and registered with the head, hold in one cycle,
       retire count
   * - Issue unit
     - ``u_issue``
     - Issue register, ungated issue valid flop, beat sequence, read
       addresses and the clear bit of each beat's word
   * - Command control
     - ``u_command``
     - Applied state, drain before a command acts, miss start
   * - Converter
     - ``u_converter``
     - FP16 to UNORM8 for four channels in two stages, the second in a west
       and an east copy
   * - Tile buffer
     - ``u_tile_buffer``
     - Four ``fakeregfile_128x64`` macros with per-bit write mask, the bank
       read register in the pin channels of the bank columns, read and write
       port multiplexing between pixels and the sequencer
   * - Blend lanes
     - ``gen_lane[i].u_lane``
     - ``LANES`` copies. Destination sample with clear substitution, factor
       select, eight exact 8x8 products, combine, one rounded division by
       255, clamp.
   * - Write-back
     - ``u_write_back``
     - Write data and macro write mask of each beat, equal bits of each
       written word
   * - Metadata unit
     - ``u_metadata``
     - 256 equal bits, written by pixel and fill writes and read by
       evictions
   * - L2 engine
     - ``u_l2_engine``
     - Fill request, fill write, eviction read with credit-controlled skid
       buffer, clear substitution on evictions, two register stages across
       the die on each channel
   * - Register file
     - ``u_regfile``
     - AHB-Lite slave in the fabric domain, shadow state, command, status
   * - Crossing
     - ``u_crossing``
     - Transfer register, four-phase request and acknowledge, staging
       register, status behind a toggle
   * - Reset synchronizers
     - ``u_core_reset``, ``u_fabric_reset``
     - One per domain

SRAMs are instantiated through the wrappers ``banksia_sram_64x64`` and
``banksia_sram_128x64`` (instance ``u_macro`` inside), clock gates through
``banksia_clock_gate`` and reset synchronizers through ``banksia_reset_sync``.
Both macro clocks are tied to ``core_clk``.

Pipeline
--------

Edges are counted in core cycles from the edge at which a record is accepted
into the port register (edge 0), for a record that finds the input queue empty
(see Prefetch register and bypass). A pixel is processed in B = 16 / ``LANES``
beats (two at eight lanes, four at four lanes). The block is built with
``LANES`` = 4 (see Lane count). Lane i of eight handles word sample i of each
beat. With four lanes, beat k handles row k/2 and word samples 4(k mod 2) to
4(k mod 2) + 3, so the left fine pixel of a row comes first.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Stage
   * - 0
     - Port register
   * - 1
     - Prefetch register, written from the port register (bypass)
   * - 2
     - Head register, loaded together with its tile lookup and scoreboard
       compare, which are made on the prefetch register in the cycle before.
       The hold and converter stage 1 take place in the following cycle.
   * - 3
     - Issue register
   * - 4 + k
     - Read address of beat k captured by the banks
   * - 5
     - Converter stage 2 registered in a west and an east copy
   * - 5 + k
     - Bank read register: beat k's read data from the banks (half a word
       at four lanes)
   * - 6 + k
     - Lane stage 1 of beat k: clear substitution and factor select
   * - 7 + k
     - Lane stage 2: both products, the negation for subtract and the
       rounding bias reduced to three rows by the first five levels of one
       carry-save tree
   * - 8 + k
     - Lane stage 3: the tree's last level, carry-propagate add, negative
       sums clamped to zero
   * - 9 + k
     - Lane stage 4: division by 255 and clamp, min and max, write mask and
       coverage select
   * - 10 + k
     - Masked write of beat k captured by the banks

The division takes t = p + 128 and computes (t + t/256)/256 with truncating
shifts. This equals the rounded quotient of the interface specification for
every sum that a lane can produce, and a sum between -128 and -1 still gives
zero, so stage 3 only clamps the sign.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``LANES`` = 8
     - ``LANES`` = 4
   * - Beats per pixel
     - 2
     - 4
   * - Edge of the last write
     - 11
     - 13
   * - Latency allowed (edges)
     - 12
     - 14
   * - Cycles per pixel without conflicts
     - 2
     - 4
   * - Issue to last write (edges)
     - 8
     - 10
   * - Issue to the earliest issue on the same coarse pixel (edges)
     - 7
     - 8
   * - Scoreboard entries
     - 6
     - 7
   * - Pixels in flight, at most
     - 4
     - 3

The bank read register holds each beat's read data for lane stage 1, so no
macro output reaches lane logic in the cycle of its read (see Memory timing
model). Everything that meets the read data in lane stage 1 moves one edge
with it: converter stage 2, the beat register (valid, coverage, substitution
and clear color) and the write-back address pipeline. The last write
therefore comes at issue + 7 + (B - 1).

The architecture plan keeps the head register at edge 3 and moves the last
write to edge 14 at four lanes. The design departs from it by one edge. The
port register is loaded at every edge, so it holds a record only from edge 0
to edge 1, and a bypass must write the prefetch register at edge 1. The head
then loads at edge 2, one edge earlier than in release 1.1, which takes back
the edge that the bank read register adds. The last write stays at edge 13 at
four lanes (11 at eight), and the spare edge of the fixed latency is kept.

At four lanes a beat is half a word, and the half is selected ahead of the
register, which is then 128 bits wide. Each of its bits selects between
bank 0 and bank 2 (lanes 0 and 1) or between bank 1 and bank 3 (lanes 2
and 3). The two banks of a pair lie in the same column of the bank block,
36.7 um apart centre to centre, so the register cannot sit at the pins of
both. The bits of lanes 0 and 1 are placed in the pin channel of the west
column, between banks 0 and 2, and the bits of lanes 2 and 3 in the pin
channel of the east column, between banks 1 and 3. Their positions are to be
read from the placed database of revision 2.

Converter stage 1 runs from the head register in the hold cycle and is
registered with the issue register at edge 3. Stage 2 is registered at edge 5
in two copies, two edges after the issue, so that the color meets beat 0 in
lane stage 1. The lanes of banks 0 and 2 take the west copy and the
lanes of banks 1 and 3 the east copy. In the release 1.1 placement both
copies lie west of the banks, and the color crosses the bank block after
stage 2, on its way to lane stage 1 (see Floorplan).

Prefetch register and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prefetch register holds the record that enters the head register next,
with a valid flop of its own. The hazard compare and the tile lookup are both
made from it in the cycle before the head loads, so the queue macros' read
data, which arrives 344.7 ps after the clock under the memory timing model,
only has to reach a register beside the macros.

The prefetch register is open when it is empty or when its record moves to
the head at the same edge. An open prefetch register takes:

* the port register's record, when the queue and its read stage are empty.
  This is the bypass, and the record is not written to the queue.
* otherwise the queue's read data, when the read stage holds a record.

Every record in the port register goes to exactly one place at the next
edge. It is written to the queue whenever it does not bypass::

   record_bypass = port_valid && empty && !read_valid && prefetch_open
   queue_write   = port_valid && !record_bypass

A record that finds the queue and its read stage empty is therefore still
written to the queue when the prefetch register is full and the head is
held. For example, records R1 to R4 are accepted at edges 0 to 3, and R2 is
held at the head behind R1. At edge 4 the queue and its read stage are
empty, but R3 waits in the prefetch register, so R4 is written to the queue.

A record bypasses only when every record accepted before it has left the
queue and its read stage, so the order of acceptance is kept. A record
written to the queue at edge 1 is read at edge 2 at the earliest and loaded
into the prefetch register at edge 3, two edges later than a bypassed one.
That happens only while an earlier record waits ahead of it, so the latency
of a conflict-free pixel is the one in the table above.

The credit count for ``se_ready`` falls at each acceptance and rises for
each record that leaves the port register's path into the queue, at a queue
read or at a bypass. Both are decided late in the cycle by the hold, so they
load a credit-return flop, and the credit comes back one edge after the read
or the bypass. Without the credit for a bypass the count would lose one for
each bypassed record, and after 64 of them ``se_ready`` would stay low. The
prefetch valid flop resets with the queue's pointers and valid flops, at the
first edge of the core-domain reset.

The credit of a record read from the queue returns while the record still
waits in the read stage, which is the macros' read data output. With the
head held, 64 more records can then be accepted, and the last of them is
written to the entry that the waiting record was read from. The design
therefore requires the queue macros' read data to hold while ``ren_in`` is
low, whatever is written meanwhile and at any address. The project's macro
model (``fakeregfile_64x64``) meets this, because its read data is a
register loaded only when ``ren_in`` is high. Releases 1.0 and 1.1 relied on
the same property.

Hazard and scoreboard depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel issued at edge e reads beat k at e + 1 + k, holds it in the bank
read register from e + 2 + k and writes it at e + 7 + k. A later pixel on the
same coarse pixel, issued at e', reads beat k at e' + 1 + k. The banks return
the old word when a read and a write of one address meet at one edge, so the
read must come at least one edge after the write: e' + 1 + k >= e + 8 + k,
which gives e' >= e + 7.

The clear bit of a word is sampled with the read of each beat and travels with
the beat to lane stage 1. It drops with the write of the word's last beat. At
eight lanes a word is one beat and the bound stays at e + 7. At four lanes the
clear bit of row r drops with the write of beat 2r + 1 at e + 8 + 2r, one edge
after the left half is written, and the later pixel samples it with its read
of beat 2r at e' + 1 + 2r. This needs e' + 1 + 2r >= e + 9 + 2r, which gives
e' >= e + 8. The scoreboard therefore holds the issue register and the 4 + B/2
issue slots before it, 5 + B/2 entries in all (six at eight lanes, seven at
four).

For example, at four lanes pixel P issues at edge 3 and writes beat 1, the
right half of row 0, at 11, where its clear bit drops. Pixel Q on the same
coarse pixel may issue at 11 and read beat 0 at 12, after both halves and the
clear bit are written. Issued at 10, Q would read row 0 at 11 and take the
clear color of a word that P has already half written.

The head's {tile address, coarse index} is compared with every valid entry.
The tile address is compared rather than the slot, so the compare does not
wait for the tile lookup. The result is the same, because no tile changes
slot while a pixel is in flight.

The compare and the tile lookup are made one cycle early, on the record that
is about to enter the head register (the prefetch register when the head
advances, otherwise the head itself), and are registered with the head at
the same edge. The scoreboard shifts by one entry at every edge, so the
entries that the next head meets are known a cycle ahead: entry k + 1 after
the edge is entry k before it, and entry 0 is the current head if it issues.
Both possible next heads are compared, and the head load selects between the
two results at the end of the cycle. The read-port busy flag is registered
in the same way, so every input of the hold comes from a flop, and a
conflict-free pixel issues at the same edge as with the compare in the hold
cycle.

A registered lookup goes stale when a slot's valid bit or tag changes, which
happens only when a fill is requested, when it completes and when a flush
ends, all while the sequencer runs. The lookup is then marked not valid for
one cycle, in which the head is held, no miss starts and the lookup is
recomputed on the held head. Assertions check that the registered matches
equal a direct compare whenever the head is valid, and that the registered
lookup equals a direct lookup whenever a pixel issues.

The hold drives only the clock-gate enables of the prefetch, head and issue
registers, the queue macros' read enable (``ren_in``), the issue valid flop
and the read-port busy flop, and selects between prepared next values of the
queue read pointer, the prefetch valid flop, the registered lookup and the
registered matches. Whether a record bypasses depends on whether the head
takes its record, so the hold also reaches the queue macros' write enable
(``wen_in``), the next value of the write pointer, whose flops drive the
write address, and the credit-return flop of the input stage. The issue
valid flop is not gated. It is loaded in each cycle with head valid and not
hold, so a held pixel cannot issue twice.

Retire count, drain and miss start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scoreboard guards reads only, and it empties before the last write of
its oldest entry (two edges before at eight lanes, three at four). Whether a
pixel is still in flight is given by the retire count (pixels issued less
pixels whose last beat has been written) together with the issue valid flop.
The count adds the issue valid flop, so it rises one edge after an issue,
and it falls at the edge of a pixel's last write. Every issued pixel has
retired when::

   retired = retire_count == 0 && !issue_valid

The count alone is not enough. Pixel P issues at edge e, and a record M
whose tile misses loads the head at the same edge. The count is still zero
from e to e + 1, so a sequencer started on it would run from e + 1, and P's
writes at e + 7 to e + 10 would land in a slot that is being evicted or
filled.

A miss starts when the head is valid, its registered lookup is valid and
misses, every issued pixel has retired, the sequencer is idle, and no command
has finished its drain. A miss at the head is therefore served while a
command drains, since its record was accepted before the command.

A command acts when the core is drained:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Condition
   * - Input stage
     - The port register holds no record and ``se_ready`` is low
       (``input_idle``)
   * - Input queue
     - The queue, its read stage, the prefetch register and the head
       register hold no record (``queue_idle``)
   * - Pipeline
     - ``retired``
   * - Sequencer
     - Idle

``se_ready`` is registered, so a record can still be accepted at the edge
after the core sees a command. For example, a fast clear is seen at edge c,
and record R is accepted at c + 1, bypasses at c + 2 and issues at c + 4. A
drain that looked only at the queue and the retire count could act at c + 5,
and R would blend half of its beats against the old samples and half
against the clear color. A flush would start eviction reads that collide
with R's. The input stage's condition keeps R ahead of the command, which
acts after R's last write at c + 14 (four lanes).

Tiles and clear state
---------------------

Each of the four slots holds one tile: a 16-bit tag, valid and dirty bits, its
clear color and one clear bit per word. The metadata unit holds 64 equal bits
per slot. A read of a word whose clear bit is set returns the slot's clear
color in place of the bank data, in lane stage 1 for a pixel and in the L2
engine for an eviction. The first write to such a word writes all eight
samples, drops the clear bit and writes the word's equal bits. A fast clear or
a fill with the clear flag sets the clear color and all 32 clear bits of a
slot at once, so a clear costs no write-port cycles. Neither writes the equal
bits. A cleared word always leaves the block with both equal bits set through
the substitution, and its equal bits are rewritten by the write that drops its
clear bit, so stale equal bits never reach a port. A clear color per slot
means that a later change of the clear color register does not change a tile
already cleared.

On a miss the sequencer waits until every issued pixel has retired (see Retire
count, drain and miss start) and takes the slot at the victim pointer, which
then advances by one (plain round robin). Slots become invalid only all
together (flush, core reset) or as the victim, so the invalid slots always
start at the pointer. A valid and dirty victim is evicted first, and the fill
request is sent after the eviction's last beat has been accepted. The victim
stays valid through its eviction, is made invalid when its fill is requested,
and becomes valid with the new tag at the last fill beat or at the clear beat.
The fill beats are written through the write port. Fill, eviction, fast clear
and flush own both tile-buffer ports while they run, so they do not meet a
pixel's read or write. A flush evicts the dirty slots in slot order, each
after the previous one's last beat has been accepted, and then makes all slots
invalid. A fully cleared dirty slot is evicted as one clear beat.

L2 engine
---------

Each channel has two register stages between the tile banks and the east pins,
and each L2 output is driven from a flop. The fill path has the port register
and the write register, and the eviction path the skid-buffer entries and the
output register. Fill beats are not stalled, so ``l2_fill_ready`` is high
whenever the core domain runs, except that it falls at the edge before a
domain reset acts (see Resets). Beats that do not match the outstanding fill,
and beats whose last flag disagrees with their index, are dropped and counted
(DROPPED register).

Skid buffer depth
~~~~~~~~~~~~~~~~~

Eviction reads are issued against credits. A read is issued only when a
skid-buffer entry is free, and the entry's credit returns when its beat moves
on to the output register. A credit comes back four edges after its read is
issued (read address register, bank read into the entry, output register,
credit count), so four entries sustain one beat a cycle. At most four beats are
then in flight or buffered when ``l2_evict_ready`` falls, and all of them fit.
No beat is lost or repeated for any pattern of ready. A register added to the
forward or the ready path lowers the eviction rate but cannot overflow the
buffer. The entries take the bank outputs directly, through the substitution
multiplexer only, and are placed next to the banks.

Registers and crossings
-----------------------

The register file sits in the fabric domain and answers with zero wait states,
except that a write to the shadow state or the command register waits while a
command is in flight. A command write copies the shadow state and the command
code into a transfer register, which has no reset and holds until the
acknowledge falls. The command reaches the core through a four-phase request
and acknowledge. When the core sees the request it copies the transfer
register into a staging register, lowers ``se_ready`` at the next edge, and
acts once the core is drained (see Retire count, drain and miss start). A
tile miss at the head is still served during this drain. Busy is a fabric
flop, set by the command write and cleared by the synchronized completion, by
the synchronized core-in-reset level, or once the handshake is seen idle (the
case after a fabric reset). A command written while the fabric sees the core
in reset raises no request, and busy falls in the next cycle. Register fields
and the observable rules are in the interface specification, sections
Registers and Commands.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - Request
     - fabric to core
     - Level, two-flop synchronizer
   * - Acknowledge
     - core to fabric
     - Level, two-flop synchronizer
   * - Command active
     - core to fabric
     - Level, two-flop synchronizer
   * - Core in reset
     - core to fabric
     - Level from the core reset synchronizer output, two-flop synchronizer
   * - Transfer register and command code
     - fabric to core
     - Qualified data, stable from the request's rise to the acknowledge's
       fall, captured into the staging register on the synchronized request
   * - Resident slots and dropped count
     - core to fabric
     - Qualified data behind a synchronized toggle, sent every 32 core
       cycles whether or not it changed, so that a fabric reset alone is
       followed by a fresh copy. The fabric copy is held at zero while the
       core is in reset.

Synchronizer flops are placed next to each other, and the first stage of a
synchronizer does not end a scan chain.

Resets
------

Each domain has one ``banksia_reset_sync``: two non-scan
``DFFASRHQNx1_ASAP7_75t_R`` flops, the first cleared and the second set
asynchronously by the pin, followed by two flops without asynchronous reset.
The domain reset is the last flop's output, so it asserts and releases on a
clock edge of the domain. Control flops reset synchronously from it.
Datapath flops have no reset. No flop other than the two kit flops sees a raw
reset pin. A flop with a reset is either ungated or behind a clock gate that
is enabled while the domain is in reset, so that a closed gate cannot keep a
stale valid bit through the reset.

The third flop's output is the same reset one edge ahead (``rst_next_n``).
``se_ready`` and ``l2_fill_ready`` are loaded from it, so both fall at the
edge before the core-domain reset acts, and no port takes a transfer at an
edge at which the logic behind it is reset.

Every valid flop, the prefetch register's included, resets at the first edge
of its domain's reset, so the pipeline is empty one edge after the domain
reset asserts, however deep it is. The bank read register carries data only
and has no reset. Its data is marked valid by the valid flop of the beat
register that moves with it (``lane_beat_valid``), which resets with the
others. The behaviour of the ports during and after each reset, and the
minimum reset length of 16 ns (17 ``core_clk`` or 8 ``fabric_clk`` cycles),
are derived in the interface specification, section Resets.

Test
----

The design has full scan on ASAP7 ``SDFH`` flops. No scan flop has an
asynchronous reset, which is one reason for the synchronous resets. Chains are
stitched by placement with one clock per chain: 16 chains on ``core_clk``
(``scan_in[15:0]``) and one on ``fabric_clk`` (``scan_in[16]``). No chain is
longer than about 450 flops. The reset synchronizers' kit flops are not
scanned. Clock gating uses ``ICGx1_ASAP7_75t_R`` behind ``banksia_clock_gate``,
with its test enable on ``scan_en``. Each lane's stages, the head and issue
registers, the register file and the skid buffer are gated. Shift runs with
both clocks at 10 ns (100 MHz), ``scan_en`` = 1 and ``test_mode`` = 1.

Clocking
--------

The two clocks are asynchronous and each has one tree. The macros' clock pins
are taken off the tree before it is built and hung back on the register tree,
so that macros and flops share latency. Clock wires are estimated on M5 before
routing. The tree uses RVT buffers. The tree builder's dummy loads, which
balance light branches, are inverters of any flavour (429 RVT, 79 LVT and 88
SLVT in ``lanes4_release``). Clock-pin slew is held to 60 ps at the
typical corner and the tree is built to meet it at SS. The slew is measured at
every pin of both trees (buffers, gates and clock pins) at each corner and in
each mode on the final layout. The registers at the ports must see their clock
within 5% of the period of the tree's mean arrival (47 ps on ``core_clk``,
100 ps on ``fabric_clk``).

The tree builder places each root buffer near the centre of its sinks, far
from the clock pin on the south edge. A ``BUFx12`` is therefore placed beside
each clock pin once the tree is built, so that the wire to the root is not
driven by the port alone.

Each macro gets a branch buffer beside its clock pins, driven from the net one
level above the nearest ungated leaf buffer of the register tree, and each
macro clock pin a ``BUFx12`` of its own on that branch. A macro pin then sees
as many buffer stages as a register, and the leaf nets that the tree builder
sized carry no macro load. On the first routed block the macro buffers hung on
two level-4 nets, whose leaf inputs read 111 ps at SS.

The tree builder can leave a register tens of microns from the rest of its
leaf when the placer has pulled it towards its data. On ``lanes4_closure`` two
lane-3 registers lay 53 um from their leaf buffer on M6 and read 62.8 ps as
routed, and in ``lanes4_release_dev`` a ``BUFx16f`` in place of the ``BUFx8``
made them 77.3 ps, because the wire and not the driver sets their slew. Every
register more than 40 um from its leaf driver therefore gets a ``BUFx12`` of
its own, halfway between the driver and the centre of those registers, after
the tree is built and again before global routing. The new buffer is driven
from the leaf buffer's input net, so those registers keep the leaf's number of
stages. Hung on the leaf net itself, it made a lane-3 port register 46 ps late
against the mean arrival at SS in ``lanes4_handoff``.

The tree is judged by the slew at the loads of every net, not at its driver.
Far loads of a long net saw up to 1.6 times the driver's slew as routed. A
driver whose loads exceed the repair limit at SS is swapped for the next larger
RVT buffer, up to ``BUFx24``. A clock gate or a ``BUFx24`` that still exceeds it
keeps its size, and the far half of its loads gets a ``BUFx12`` halfway between
the driver and them. Such a split buffer is upsized in later rounds like any
other driver but is not split again. In ``lanes4_handoff`` split buffers kept
their first size, and three leaf inputs on one of them read 70.3 ps at SS as
routed. This is done on placement estimates after the tree is
built, with a limit of 50 ps, and again on global-route estimates before global
routing, with a limit of 45 ps. On ``lanes4_closure`` the global-route
estimate agreed with the routed slew within 15% on every tree net but one, a
lane-3 leaf of 54 um on M6 that read 47.4 ps on the estimate and 62.8 ps as
routed, 1.32 times as much. 60 ps divided by 1.32 gives the 45 ps. The constraints of both modes state the
limit (``set_max_transition 60 -clock_path``), so that the sign-off electrical
check and the chip's own timing hold it at every corner.

The tree balances its sinks against each other but not the port registers
against the mean. The port registers of a leaf net that arrive more than a
share of the window early get a ``BUFx4`` of their own, and a late port
register moves to the leaf net within 30 um whose registers arrive nearest the
mean. The share is 40% of the window on placement estimates and 60% on
global-route estimates, so that at least 5 ps of the window stays spare as
routed. The port budgets are set from a reference register near the mean
arrival only after these changes, because a reference chosen earlier had moved
125 ps from the routed mean.

Each scan input passes four ``BUFx2`` cells placed at its pin before the first
flop of its chain. A chain may start at a flop clocked up to about 50 ps after
the mean arrival at SS, and the scan inputs' minimum delay counts from the
mean, so the four buffers give the hold margin by structure.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Corners
     - SS (setup and hold), TT (clock slew), FF (hold)
   * - ``core_clk``
     - 943 ps in ``func``, 10 ns in ``shift``
   * - ``fabric_clk``
     - 2000 ps in ``func``, 10 ns in ``shift``
   * - Uncertainty
     - 28 ps setup, 8 ps hold, both clocks
   * - On-chip variation
     - 5% on cells and nets. The macros carry the memory timing model in its
       place.
   * - ``se_*``
     - 470 ps external delay on ``core_clk``, 10 fF load
   * - ``l2_*``
     - 380 ps external delay on ``core_clk``
   * - ``ahb_*``
     - 900 ps external delay on ``fabric_clk``
   * - ``scan_*``
     - 20% of the period
   * - ``scan_en`` and ``test_mode``
     - Held at 0 in ``func``. In ``shift``, ``test_mode`` is held at 1 and
       ``scan_en`` is an input with 20% of the period on each clock, timed in
       each domain against that domain's clock.
   * - Functional ports in ``shift``
     - 2.0 ns
   * - Other inputs and loads
     - Driven by ``BUFx2_ASAP7_75t_R``, 5 fF load
   * - Crossings
     - ``set_max_delay -ignore_clock_latency`` of one destination period,
       ``set_false_path -hold``

In ``shift`` mode ``scan_en`` is not held by case analysis, while
``test_mode`` stays at 1. Shift, capture at 100 MHz and the enable's tree to
every ``SE`` pin and clock-gate test enable are therefore timed at SS, TT and
FF. The enable reaches the scan flops and clock gates of both domains, so it
has an input delay on each clock, and each domain's pins are timed against
their own clock. The paths that the other clock launches through ``scan_en``
exist only because of the second input delay. They get exceptions of their
own, written through ``scan_en``: a ``set_max_delay -ignore_clock_latency`` of
one period of the capturing clock and a ``set_false_path -hold``. These take
precedence over the crossing bounds between the clocks, so no ``SE`` or
clock-gate test pin is timed by a crossing bound. Release 1.1 had the input
delays without these exceptions, so its crossing bounds reached every such
pin. A plain false path is not used, because sign-off requires every path
between the two clocks to keep a bound. On the release 1.1 database sign-off
counts 23 exceptions and 23,750 excepted endpoints with these constraints,
against 19 and 12,100 with those of release 1.1. It counts every endpoint that
an exception's pattern reaches, so the crossing bounds still count the 5,605
``core_clk`` and 220 ``fabric_clk`` pins behind ``scan_en`` that the new
exceptions govern, and the new exceptions count them again.

The known long paths are the queue read into the prefetch register, the
hazard compare and tile lookup from it, the hold, the bank read into the bank
read register, the color broadcast across the bank block, and the fill and
eviction data across the die. Each is registered as the pipeline table
shows.

Memory timing model
~~~~~~~~~~~~~~~~~~~

The register-file macros have a typical view only. It gives 218 ps from
``rclk`` to ``rdata_out`` and 50 ps of setup and of hold on every input,
whatever the slew and load. Sign-off at SS and FF therefore uses a model of
the macros in the constraints of both modes. Every macro arc is scaled by the
ratio between TT and the corner at which it is tightest, taken from the kit's
RVT scan flop (``SDFHx1_ASAP7_75t_R``, ``CLK`` to ``QN``, Liberty
``asap7sc7p5t_SEQ_RVT_{TT,SS,FF}_nldm_220123``). Figures that rest on a macro
path are still estimates.

The ratio is read at 20 ps input slew, which is an index of the tables, and at
9.95 fF, the median load of the 356 connected macro read-data nets of the
release 1.1 database at SS. The load lies between the indices 5.76 and
11.52 fF, so each delay is interpolated linearly with a weight of
(9.95 - 5.76) / (11.52 - 5.76) = 0.727.

.. list-table:: ``SDFHx1`` clock to ``QN`` at 20 ps (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Rise at 5.76 / 11.52 fF
     - Rise at 9.95 fF
     - Fall at 5.76 / 11.52 fF
     - Fall at 9.95 fF
   * - TT
     - 79.35 / 103.03
     - 96.58
     - 78.22 / 98.98
     - 93.32
   * - SS
     - 117.70 / 155.76
     - 145.39
     - 117.77 / 149.08
     - 140.55
   * - FF
     - 56.76 / 72.75
     - 68.39
     - 55.80 / 70.62
     - 66.58

The SS ratios are 1.505 (rise) and 1.506 (fall), and the FF ratios 0.708
(rise) and 0.713 (fall). The macro arcs have equal rise and fall delays and a
library-cell derate acts on both edges, so the late factor takes the larger
SS ratio and the early factor the smaller FF ratio. OpenSTA applies a
library-cell derate in place of the global 5% OCV, not on top of it, so the
OCV is multiplied in: 1.506 x 1.05 = 1.581 late and 0.708 x 0.95 = 0.673 early.
The SDC cannot choose a derate by corner, so both factors apply at every
corner and are pessimistic at TT and FF.

.. list-table:: Macro arcs under the model
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Arc and derate
     - Factor
     - Typical view
     - Release 1.1
     - Revision 2
   * - Clock to output, late (``-cell_delay -late``)
     - 1.581
     - 218 ps
     - 239.8 ps
     - 344.7 ps
   * - Clock to output, early (``-cell_delay -early``)
     - 0.673
     - 218 ps
     - 196.2 ps
     - 146.7 ps
   * - Setup (``-cell_check -late``)
     - 1.581
     - 50 ps
     - 55.0 ps
     - 79.1 ps
   * - Hold (``-cell_check -early``)
     - 1.581
     - 50 ps
     - 55.0 ps
     - 79.1 ps

OpenSTA scales a hold time by the early check derate. The hold check derate is
therefore set to the late factor, because the larger of the two factors is the
pessimistic one for a hold time.

The ratio grows with the load. At 2.88 fF, an index of the tables, the rise
ratio is 1.462 and the fall ratio 1.500. At 19.2 fF, the 90th percentile of the
read-data loads, the rise ratio is 1.536, which would give a late factor of
1.613 and 7.0 ps more clock-to-output than the model. That spread is covered
by the guard share of the macro paths (see Guard slack and risk groups).

The early factor falls with the load in the same way. At 19.2 fF the FF
ratio gives an early factor of 0.662, so a macro output on such a net can
switch 2.4 ps earlier than the model (144.3 ps against 146.7 ps). Only paths
launched at a macro see this, and they end at the prefetch register, the
bank read register and the skid-buffer entries. Their hold slack is set
mostly by the macro's own clock-to-output. Under the model no read path of
the release 1.1 database had less than 58.6 ps of hold (at SS, see Macro
paths under the model). The hold floors are not raised for the spread. A
path repaired to the 15 ps margin of the flow would keep 12.6 ps, and a path
at the 10 ps sign-off floor would keep 7.6 ps, so the spread can take a
macro-launched path below the floor but not below zero.

Macro paths under the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model was timed on the routed database of release 1.1 (run
``lanes4_integration_release``, ``build/eco_integration/6_final`` with
sign-off's extraction), with the constraints of both modes and of release 1.1
for comparison, in one OpenSTA session a mode and corner. The table gives
every group of paths launched from or captured at a macro that has an
endpoint under 94 ps of setup slack at SS, or that carries the worst hold.
Setup is the ``func`` figure, because ``shift`` at 10 ns has no macro path
under 400 ps. Hold is the same in both modes. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Group
     - Setup at SS, release 1.1 constraints
     - Setup at SS, model
     - Endpoints under 94 ps
     - Hold at SS, model
     - Hold at FF, model
   * - Read-modify-write: bank read to lane stage 1
     - 40.1
     - -64.7
     - 229
     - 97.2
     - 117.3
   * - Hazard: queue read to the compare and the head register
     - 334.2
     - 229.3
     - 0
     - 58.6
     - 94.0
   * - West to east: queue read into the tile directory
     - 269.8
     - 164.9
     - 0
     - over 150
     - over 150
   * - Eviction read into the skid buffer
     - over 400
     - 340.1
     - 0
     - 111.0
     - 127.6
   * - Bank write inputs from the L2 engine (fill): mask, data, address and
       enable
     - 62.3
     - 38.2
     - 214
     - 81.5
     - -10.9
   * - Bank write inputs from the lanes and the write-back: mask, data,
       address and enable
     - 339.7
     - 315.6
     - 0
     - 73.1
     - -11.1
   * - Bank read address and enable from the issue unit and the L2 engine
     - 70.4
     - 46.3
     - 2
     - 78.2
     - -2.4
   * - Queue write data, address and enable from the input stage
     - over 400
     - over 400
     - 0
     - 67.7
     - -12.2
   * - Queue read address and enable
     - 138.8
     - 114.7
     - 0
     - 95.0
     - 0.8

The worst read-modify-write path runs from ``u_tile_buffer/u_bank2`` through
the clear substitution into ``gen_lane[0].u_lane/select_source_factor[5]``.
The macro's clock-to-output grows by 104.9 ps under the model, which turns
40.1 ps into -64.7 ps. The queue's read paths lose the same 104.9 ps and keep
more than 160 ps. The macro inputs lose the 24.1 ps of the larger setup and
hold checks, so the fill's write enable into the bank masks keeps 38.2 ps,
and 311 hold endpoints at FF fall under 10 ps, 164 of them below zero (worst
-12.2 ps at ``u_input_queue/u_ram_high`` ``wdata_in[0]``). The hold repair
of the flow, with both modes loaded, adds delay on these inputs. The FF figures
were read with an early factor of 0.674, 0.2 ps above the final 0.673 on a
macro's clock-to-output.

The architecture plan and its review expected the queue read to miss by
about 24 ps into the hazard compare and by about 60 ps into the tile
directory. Those figures take the 94 ps shift off the worst slack of the
hazard-hold and west-to-east groups (70.3 and 32.7 ps, see Guard slack and
risk groups), whose worst paths do not start at a macro. The paths that do
start at a queue macro keep 229.3 and 164.9 ps under the model on the same
database, and the table above stands.

Revision 2 puts a register behind both macro reads. The bank read register
lies in the pin channel of its bank column, so the bank read only has to
reach a flop near the macros, and lane stage 1 starts from that flop. The
prefetch register does the same for the queue read, and the compare and the
lookup start from it. A flop's clock-to-output then takes the place of the
macro's 344.7 ps. The kit's ``SDFHx1`` gives 145.4 ps at SS at 9.95 fF (see
Memory timing model), or 152.7 ps with the 5% late derate, and the
estimates for the rebuilt database are:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Setup at SS, estimate
     - Basis
   * - Bank read into the bank read register
     - about 500 ps
     - 943 - 28 - 344.7 ps, less wire and setup
   * - Bank read register to lane stage 1
     - about 127 ps
     - -64.7 + 344.7 - 152.7 ps
   * - Queue read into the prefetch register
     - about 500 ps
     - as the bank read
   * - Prefetch register to the compare and the head
     - about 421 ps
     - 229.3 + 344.7 - 152.7 ps
   * - Prefetch register into the tile directory
     - about 357 ps
     - 164.9 + 344.7 - 152.7 ps
   * - Fill writes into the bank inputs
     - about 38 ps
     - unchanged by the revision

These estimates assume the release 1.1 placement of the units and the same
wire. They are replaced by the sign-off figures of the rebuilt database.

Repair of the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs after the route load both modes together at SS and FF. Their
sessions read ``func`` and ``shift`` as scenes of each corner
(``flow/scenes.tcl``), so a flavour change or a delay stage is judged against
the paths of both modes at once. Shift mode alone does not time every
functional hold check, because ``test_mode`` at 1 makes every path from the
reset synchronizers into the synchronous resets constant. The repairs of the
flow's own stages, after the clock tree and after global routing, read the
functional constraints alone. Scenes added to a session of the flow, after its
own corners were set, stopped OpenROAD 26Q2 with a crash in the wire estimates
(an abort in ``setLayerRC`` after the new scenes, or a fault in the delay
calculation when the constraints were read first), so both modes meet only in
the sessions that start from the routed database. ``make routed`` runs the
flow, the Vt repair and the hold stage, and sign-off, the project's own checks
and the leakage-recovery ECO all read its database
(``build/post_route/6_final``).

.. list-table::
   :header-rows: 1
   :widths: 20 26 22 32

   * - Stage
     - Script
     - Parasitics
     - Repair
   * - After the clock tree
     - ``flow/cts_post.tcl``
     - Placement estimates
     - Functional mode: slew and capacitance, setup with 5 ps of margin, then
       hold with 15 ps of margin
   * - At global routing
     - ``flow/grt_pre.tcl``, before the flow's own global route
     - Global-route estimates
     - Functional mode: the same, each repair followed by a whole global
       route. The flow's own repair after its global route is skipped,
       because its incremental route did not end on this database
       (run record Revision 2, routing attempts).
   * - Vt repair
     - ``flow/vt_repair.tcl``
     - The flow's extraction
     - Both modes: setup and slew or capacitance misses, by faster flavours
       of the same cells
   * - Hold stage
     - ``flow/hold_plan.tcl``, ``flow/hold_insert.tcl``,
       ``flow/extract.tcl``
     - The flow's extraction, then its own
     - Both modes: hold misses, by delay stages and an incremental route

Slew and capacitance are repaired in the flow with 15% of margin. The setup
repair before global routing removes no buffer, because a removal is judged
against the limit without that margin. In ``lanes4_tree_fix`` it removed one
of the two buffers that share out a lane multiplier's operand, and the
remaining ``BUFx10`` drove 106 loads at 419 ps as routed.

The hold stage keeps a setup guard of 10 ps in both modes. Delay stages that
push a setup endpoint of either mode below the guard, or an endpoint already
below it down by more than 0.5 ps, fail the stage.

Where a session reads extracted parasitics, each corner reads the SPEF under a
name of its own, although ASAP7 has one set of extraction rules. With one name
for SS and FF, the FF scenes read 9.50 ps of hold and 75.6 ps of worst data
slew on the release 1.1 database (run ``lanes4_integration_release``), where
a session of FF alone and sign-off read 11.88 and 307.9 ps.

Slew and capacitance ceilings
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No data pin may end above 95% of its slew or capacitance limit at SS, TT or FF
in either mode. The kit's slew limit is 320 ps at every corner, so the slew
ceiling is 304 ps at each. Clock pins are left out, because the trees have
their own limit of 60 ps and their own report (see Clocking).
``flow/stage_check.tcl`` reads every data pin against its limit and writes
the worst pin of each corner and check, with the worst setup and hold of each
scene, to ``NAME_limits.rpt`` in the stage's report folder. It runs after the
clock tree, after global routing and after the flow's last stage, where it
only reports, and on the three databases that sign-off reads, where a miss
fails the build: the Vt repair, the hold stage and the leakage-recovery ECO.
On the last two it also fails where hold at SS or FF is below 10 ps.

The ceiling applies at FF as well as at SS, because the worst data slew of
release 1.1 was higher at FF. Its sign-off (run
``lanes4_integration_release``) read 307.9 ps at FF against 301.2 ps at SS at
``gen_lane[1].u_lane/gen_multiply[3].u_product_sum/u_level1/_130_/B``. That
pin is one of 85 loads of a single ``BUFx10``. Their pin capacitance is 21%
higher at FF (117.4 fF against 97.4 fF at SS), which outweighs the faster
driver. At the 304 ps ceiling that pin would fail at FF, and the repair has
to reach it there.

Vt repair
^^^^^^^^^

The Vt repair (``make repair``) runs on every build. It reads the flow's
``6_final`` database and SPEF with both modes at SS and FF and looks for
setup endpoints at SS below the 10 ps guard in either mode and for data pins
above a ceiling at SS or FF. For each, one cell at a time is swapped to the
next faster flavour of the same footprint: the slowest stage of the
endpoint's worst path first, or the driver of the pin above a ceiling. A swap
is kept only when its endpoint or pin gains, no endpoint goes below the guard
for setup at SS or hold at SS and FF in either mode that was above it, none
below it loses more than 0.5 ps, and no pin on the cell's nets goes above a
ceiling or further above it. Clock-tree cells, the macros and cells held by
``dont_touch`` are never swapped. A flavour change keeps every wire and via,
so the parasitics stand for the new database, which is written to
``build/flow/repair`` with its DEF, netlist and GDS. The stage check then
reads it at SS, TT and FF. The flow's extraction agreed with sign-off's to
0.01 ps on the worst path of ``lanes4_release_dev``, so the same guard as the
ECO's serves.

Hold stage
^^^^^^^^^^

The hold stage (``make post-route``, part of ``make routed``) repairs hold on
the routed and extracted database of the Vt repair, at SS and FF in both
modes, and writes to ``build/post_route``. The floor is 10 ps. The stage
repairs to 13 ps, because its new nets have no parasitics until the
extraction after the route.

The plan (``hold_plan.tcl``) lists every endpoint below 13 ps in any scene,
the modes that reach it and the setup slack at SS in each mode. One stage is
a ``BUFx2_ASAP7_75t_R`` on a short net, counted as 7 ps of hold gained at FF
and 25 ps of setup lost at SS (settings of ``flow/post_route.mk``). The plan
gives each endpoint one stage for every 7 ps that it misses, and fails where
any mode would keep less than the 10 ps setup guard after them. An endpoint
that already meets the 10 ps floor is left without a stage in that case, and
the check after extraction holds it to the floor.

Before any stage, a net with a data pin above 95% of its slew or capacitance
limit is split. Its buffer gets a copy of the same cell on the same input net,
and the copy drives the half of the loads on the far side of their longer
axis, from the centre of those loads. The stage runs in two passes. The first
pass also splits every clock-tree net whose loads read more than 57 ps (95% of
the tree's 60 ps) in the same way, with the copy placed beside the leaf buffer
that it copies. The net that feeds both then gains one input pin and no wire,
so the 60 ps holds on it as well as on the two halves, and the registers keep
their number of stages. The second pass splits no clock net, so that its
stages are planned on the arrivals that the route keeps.

The stages are then inserted in up to six rounds, each on the endpoints that
still miss. A miss from a register gets a stage beside its endpoint that
drives that pin alone. A miss from a port gets its stage at the port, ahead of
every load. A stage ahead of a register is refused where it would leave that
endpoint's setup below the guard in either mode, and the step fails unless the
endpoint already meets the floor. The step
also fails when an endpoint still misses after six rounds, or when any setup
endpoint has gone below the guard or lost more than 0.5 ps below it. The
edits are written to ``hold_edits.tsv``.

Only the new cells move. Each is given a free site on either side, because a
new cell that abutted a scan flop once left its ``SE`` pin without an access
point. Every other cell is locked during detailed placement. The wires of
every net whose pins changed or moved are deleted, and those nets are routed
again incrementally. The database is written only when the router leaves no
violation. Extraction runs in a session of its own that writes no database,
because a database written after extraction lost wires in the GDS and showed
minimum-area faults on M2 in two runs. The stage check then reads the new
database with its SPEF and fails on any hold endpoint below 10 ps at SS or FF
or any pin above a ceiling, and the GDS is streamed from the new DEF.

In the release 1.1 stage (run ``lanes4_integration``) the router stopped
three times with DRT-1231 (a pin without access point) on
``gen_lane[0].u_lane/select_destination[8]/SE``, whose net had kept its
wires. The nearest added buffer was 3.8 um away, so a new neighbour's shapes
are ruled out, and the cause was not found. Rerouting that net from the start
let the route finish, while a second route in the same session went to 14,890
violations. The step therefore writes each pin that the router names to a
list and ends, and make runs it again in a new session, up to three times in
all, with the nets of the listed pins rerouted from the start. An attempt that
adds no pin to the list fails. ``HOLD_REROUTE_PINS`` can name pins in
advance. A pin is given as instance and pin, because generated net names
change with a rebuild, and it is resolved to its net at run time. A pin whose
instance or net is missing fails the stage.

Floorplan
---------

Data flows from west to east. The macros keep R0 or MY orientation, because
their pins lie on one vertical edge on M4 (the west edge in R0). The
floorplan script places the macros, the pins and the blockages of the macro
channels. The standard cells are placed by timing-driven global placement.
During placement, four region bounds hold the units that the placer had put
away from their data flow in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Region
     - Content
     - Placement (um)
   * - West strip
     - Port register and queue write, next to the ``se_*`` pins
     - No bound
   * - West, centred
     - Both queue macros stacked, MY (pins facing east), 12 um from the core
       edge
     - x = 13.07 to 21.43
   * - West of centre, against the queue channel
     - Hazard tracker, issue unit and tile directory
     - Bound ``west_of_centre``, x = 32.45 to 46.33, y = 21.60 to 83.43
   * - West of centre
     - Prefetch and head registers, converter stage 1 and the west copy of
       stage 2. Lanes 0 and 1 west of the banks and along the south and north
       edges. They serve banks 0 and 2 and take the west color copy.
     - No bound
   * - Centre
     - Tile banks in a 2x2 block. Banks 0 and 2 in the west column R0 (pins
       west), banks 1 and 3 in the east column MY (pins east)
     - x = 69.55 to 88.44, y = 17.28 to 87.60
   * - East of the banks, centred
     - East copy of converter stage 2
     - Bound ``converter_east``, x = 99.47 to 105.46, y = 51.03 to 54.27
   * - East of the banks, south
     - Lane 2, which serves banks 1 and 3 and takes the east color copy
     - Bound ``lane2``, x = 99.47 to 133.00, y = 1.08 to 50.76
   * - East of the banks, north
     - Lane 3, likewise
     - Bound ``lane3``, x = 99.47 to 133.00, y = 54.54 to 104.22
   * - East strip
     - L2 engine and its registers, next to the ``l2_*`` pins
     - No bound
   * - South, west of centre
     - Register file, crossing, reset synchronizers and scan logic, over the
       ``ahb_*``, clock, reset and test pins
     - No bound

The command control, the write-back and the metadata unit have no bound and
are placed by timing between the units that they serve.

The bounds are fences. Each lies clear of the macros and their 10 um
channels, with 1 um to spare, and is sized from its cells' area at 60%
density, under the global placement density of about 70%, because repair adds
cells inside it. The west bound is a strip against the queue channel, 60% of
the core high and centred. It holds the units that the hazard compare and the
tile lookup need, next to the prefetch register, and leaves the rest of the
band west of the banks to lanes 0 and 1. The east copy of converter stage 2
lies just east of the bank channel at the centre height, so that the color
crosses the bank block in cycle 4 to 5 and lanes 2 and 3 load it locally.
Lanes 2 and 3 fill the south and north halves east of the bank channel and
leave the east strip to the L2 engine. With lane 3 bounded alone, lane 2
wrapped round its bound to the north. The lane bounds are sized at 72%, not
60%. At 60% they reached x = 139.70 um, the L2 engine's registers were packed
into the 16 um beside its pins, and after the repairs at global routing the
router left 1,712 overflowing edges around the eviction clock gate (run
record "Revision 2, routing attempts"). At 72% they end at x = 133.00 um and
global routing ends with no overflow.

The bounds were chosen on three placements of the revision 2 netlist, timed
at SS with the memory timing model, placement parasitics and ideal clocks
(run record "Revision 2, placement with the memory model"). The east bounds
are the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Run
     - Bound west of centre
     - Setup WNS, global placement (ps)
     - Setup WNS, detailed placement (ps)
   * - ``rev2_place_converter``
     - Hazard tracker, issue unit, tile directory and the converter apart
       from its east copy
     - -97.2
     - -104.8
   * - ``rev2_place_open``
     - None
     - -56.1
     - not run
   * - ``rev2_place``
     - Hazard tracker, issue unit and tile directory, the strip above
     - +8.3
     - +5.4

With the converter inside, the bound filled the middle of the band, and lanes
0 and 1 were split round it. Without a west bound, the tile directory and the
issue unit moved east of the banks, as in release 1.1. The strip is 63.2%
full in ``rev2_place``.

The bounds hold only during placement. Cells that placement repair adds inside
a bound join it, because the legalizer would otherwise push every one of them
out of the fence. The bounds are removed before the clock tree is built,
because the tree buffers and later repair cells belong to no bound, and
removing them moves no placed cell. The placer also counts every placement
blockage against the area of each bound, which failed global placement with
GPL-0301. During global placement the channel blockages are therefore held
by fixed decap cells, which are replaced by the blockages before detailed
placement.

The floorplan check holds each bound: a fence clear of the macros and their
channels, every synthesized cell of its unit in its group and within 1 um of
its box, at most 85% full, the west bound between the queue macros and the
bank block, and the others east of the bank block, lane 2 in the south half
and lane 3 in the north half.

Releases 1.0 and 1.1 were placed without bounds (run ``lanes4_release``,
whose placement release 1.1 keeps). There the tile directory and most of the
issue unit lay east of the banks (centroids at x = 109.0 and 100.1 um), and
the east copy of converter stage 2 lay beside the west copy at x = 39.8 to
52.7 um, so the color crossed the bank block after the east copy, in cycle 5
to 6. A fifth of lane 3 reached west along the north edge, above banks 0 and
1. The risk groups of the leakage-recovery ECO were defined on that placement
(see Guard slack and risk groups).

Each macro's pin edge has a channel of about 10 um for its hold buffers, with
placement blockage over the channel mouths. The ``se_*`` pins are on the west
edge, the ``l2_*`` pins on the east edge, both on M4 and M6. The ``ahb_*``,
clock, reset, scan and test pins are on the south edge on M5 and M7. Signals
route on M2 to M7, and M1 carries only the follow-pin rails.

Outline
~~~~~~~

The outline is 1.5 times as wide as tall and was sized for 52% starting
utilization from the cell area that the first synthesis measured, not from
the estimate. It was fixed at RTL freeze. The estimate (see Sizes and margins)
gives about 17,500 um\ :sup:`2` of core, which is 162 x 108 um.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Estimate, eight lanes
     - First synthesis, four lanes
     - Floorplan run ``lanes4_lookup``
   * - Cells
     - 50,000
     - 48,944, the six macros included
     - 48,010 placed, taps and macros aside
   * - Cell and macro area (um\ :sup:`2`)
     - 9,092 (7,500 + 1,592)
     - 7,318, macros at their Liberty area
     - 8,340 (6,748 RVT cells + 1,592 macros by their LEF)
   * - Core area at 52% (um\ :sup:`2`)
     - 17,500
     -
     - 16,068 (51.9%)
   * - Core outline (um)
     - 162 x 108
     -
     - 155.79 x 103.14, die 157.95 x 105.30

The floorplan script takes the die of 157.95 x 105.30 um (1.5:1,
16,632 um\ :sup:`2`) from the flow settings and places the core of 155.79 x
103.14 um four rows (1.08 um) inside it on every side, so that a rebuild or an
ECO cannot move the die away from the bump feed points. The outline that 52%
would give from the current synthesis is printed beside it for comparison.
``make signoff`` runs the floorplan check, which compares the placed die with
the frozen figures.

Revision 2 keeps the die, the core, the pin placement, the macro placement
and the bump array of release 1.1, because the chip tiles 32 slices and abuts
the L2 slice.

Utilization and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check holds the synthesized-area utilization (every cell of the
synthesized netlist at its master's area, macros included, over the core of
16,068 um\ :sup:`2`) to 52 +/- 1%. Placed utilization counts every placed
cell and the macros, but not fill, decap and spare cells, and is reported
with and without the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1, floorplan run ``lanes4_lookup``
     - Revision 2, placement run ``rev2_place``
   * - Synthesized-area utilization
     - 51.9%
     - 52.7%
   * - Placed utilization
     -
     - 55.3%
   * - Placed utilization with spare cells
     -
     - 55.6%
   * - Spare cells
     - None
     - 570 cells in 57 groups, 51.5 um\ :sup:`2`, 1.09% of the cells

Revision 2 adds about 310 flops (the bank read register of 128 bits, the
prefetch register of 100 bits and its valid, one more beat-register and
write-back stage and one more scoreboard entry), the bypass multiplexer of
100 bits and the half-word select of 128 bits ahead of the bank read
register. At the synthesized flop's 0.29 um\ :sup:`2` and about
0.09 um\ :sup:`2` a multiplexer bit, this was estimated at about
110 um\ :sup:`2`, or 0.7 points of the core. The first synthesis of revision 2
measured 0.8 points.

Spare cells are inserted after the synthesized-area check, so that they do not
count against it, and the floorplan check and the placement report give their
count and area apart. ``flow/spare_cells.tcl`` places groups of ten RVT cells
on a regular grid over the core, so that a later metal-only change finds gates
within reach of every region. A group holds one each of ``TIELOx1``,
``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AOI21x1``, ``OAI21x1`` and ``AOI22x1``.

Every input of a group is tied to the group's own ``TIELOx1`` and every
output is left open. The cells are fixed and held by ``dont_touch``, so that
repair neither removes the spare buffer nor buffers the tie nets. The grid
pitch is 15.12 um (280 sites) in x and 12.96 um (48 rows) in y. A grid point
that falls on a macro or a channel moves along its row to the nearest clear
place within half a pitch, keeping 2 um from them, and is dropped where there
is none. A group that lands inside a unit bound joins it. In ``rev2_place``
this gives 57 groups, and every free point of the core lies within 16.5 um of
a group. The floorplan check fails where a spare cell is not fixed and held,
where an input is not tied low, where the spare cells are outside 0.9 to 1.3%
of the cells, or where a free point lies more than 20 um from a group.

The groups have no scan flops. A spare flop outside the chains fails the
floorplan check's scan rule, and one held by ``dont_touch`` stops the clock
tree builder.

Power grid
----------

M1 and M2 carry the follow-pin rails, and M5 and M6 straps run at 5.4 um
pitch. M8 straps run at 5.4 um pitch and M9 straps at 10.8 um, both 1.6 um
wide and for power only. M8 has twice the straps of M9 because, at some bump
alignments, the west third of the block is fed sideways along M8, and the deck
allows no M8 strap wider than 2.0 um. The M9 straps are the block's supply pins. M7 carries
0.544 um straps at 21.6 um pitch, under every other pair of M9 straps, to join
M6 to M8. A via stack straight from M6 to M9 is not used, because its M7 pad
takes the width of the M9 strap and breaks the deck's 0.64 um limit on
horizontal M7 width. Each macro has its own grid of M5 straps at 2.016 um
pitch, four a net across its width, joined to its M4 supply rails and to the
M6 straps, and two M7 straps a net over it that join M6 to M8. The cut pitches
are 0.08 um for V6 and 0.114 um for V7 and V8, since the default arrays break
the deck's cut spacing.

The four tile banks dissipate 20 mW in about 1,120 um\ :sup:`2` (about
17.9 W/mm\ :sup:`2`), which is why the macro grid needs at least four straps
of each net across each bank, at 2.16 um pitch or less. Static drop is
analysed with the macros at 5 mW (tile buffer) and 3 mW (queue) plus the
logic's power from the workload run, and must stay within 3% of the supply on
each rail.

The die's bump array is modelled by feed points on the M9 straps. The block is
one of 32 slices placed side by side at 157.95 um, which is not a multiple of
the 43.2 um bump pitch, so slice k meets the array k times 28.35 um off in x.
Snapped to the nearest strap of its net, a bump takes one of four x alignments
(0, 10.8, 21.6 and 32.4 um from the first routed block's array), and a row of
slices one of two y alignments (0 and 21.6 um). Sign-off reads each rail at
its worst alignment, where the rail's west column of bumps falls just off the
die.

.. list-table:: Bump model
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pitch
     - 43.2 um in both directions for each rail
   * - VDD bumps, sign-off alignment
     - x = 40.68, 83.88 and 127.08 um, y = 30.8 and 74.0 um (six bumps)
   * - VSS bumps, sign-off alignment
     - x = 37.48, 80.68 and 123.88 um, y = 30.8 and 74.0 um (six bumps)
   * - Pad
     - 16 um square. Each bump lies over one M9 strap of its own net.
   * - Feed points
     - Five points along that strap under the pad, at the bump's y and at
       3 um and 6 um above and below it

The pitch is a multiple of the M9 strap pitch, so every bump of a rail lands on
a strap of that rail at every alignment. The drop at all eight alignments is
recorded in the run record "Static drop against the bump alignment".

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Item
     - Size
     - Derivation
   * - Input queue
     - 64 records
     - Two 64x64 macros. The credit starts at 64, falls at each acceptance
       and rises at each queue read and at each bypass into the prefetch
       register. ``se_ready`` is registered from the next credit value, so the
       whole depth is used and no slack entry is needed.
   * - Scoreboard
     - 7 entries
     - 5 + B/2. A pixel issued at e may be followed on its address at e + 8
       at four lanes, and at e + 7 with six entries at eight lanes (see Hazard
       and scoreboard depth).
   * - Retire count
     - 3 bits
     - At most 3 pixels are in flight at four lanes (issue every 4 cycles,
       10 edges from issue to last write) and 4 at eight lanes (every 2
       cycles, 8 edges).
   * - Eviction skid buffer
     - 4 beats
     - A four-edge credit loop at one beat a cycle (see Skid buffer depth).
   * - Fixed latency
     - 13 of 14 edges
     - 11 of 12 at eight lanes, one edge of margin in both cases.

Area estimate
~~~~~~~~~~~~~

The estimate was made at eight lanes before the RTL was written, and the
first synthesis replaces it. The lanes dominate. At eight lanes there are 64
exact 8x8 multipliers with their adders, about 130 cells and
17.5 um\ :sup:`2` each, because the platform does not allow the xp cells.
With about 7,000 scan flops at 0.36 um\ :sup:`2` and 43,000 other cells at
about 0.11 um\ :sup:`2`, the cells come to about 7,500 um\ :sup:`2`, and the
macros add 1,592 um\ :sup:`2` (4 x 8.36 x 33.6 and 2 x 8.36 x 28.0 um). At
52% utilization this is about 17,500 um\ :sup:`2` of core. Synchronous resets on the control flops only and
no reset on the datapath keep the flop area down.

Lane count
~~~~~~~~~~

``LANES`` is 8 or 4, since 16 samples must divide into whole beats, and it is
chosen as the value whose cell count comes nearest 50,000. The first synthesis
of the complete RTL (ORFS synthesis with the hierarchy kept, corner WC, RVT
first with LVT and SLVT open, stock adder map) gave these counts, with the
six macros included:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``LANES``
     - Cells
     - Area (um\ :sup:`2`)
   * - 8
     - 82,304
     - 10,972
   * - 4
     - 48,944
     - 7,318

``LANES`` is therefore 4. Throughput halves to one pixel every four cycles,
and the last write of a record that finds the queue empty comes at edge 13 of
the 14 allowed. The ``+test=workload`` bench run measured 4 cycles per pixel
and 13 cycles of latency at four lanes in release 1.1.

Vt and leakage recovery
-----------------------

Synthesis maps to RVT, with RVT flops and clock buffers, and leaves LVT and
SLVT open to timing repair. Closure should leave SLVT under about 35% of cells
so that recovery stays feasible. Recovery is an ECO script on the signed-off
routed database. It swaps cells back to higher-Vt flavours in order of slack,
with the netlist and placement otherwise frozen, until SLVT is at most 25% and
RVT at least 30% of cells. It has a separate sign-off configuration with the same
limits and a ``[frozen]`` table. Vt shares and leakage are recorded before and
after recovery.

Flat level
----------

The design is one flat sign-off level. There is no hierarchy to harden, so
flat timing across a hierarchy and the sharing of the drop limit between
levels do not apply.

Leakage recovery
----------------

Leakage is recovered by an ECO on the frozen routed database that changes
only the threshold-voltage flavour of cells. ``make eco`` runs
``eco/vt_swap.tcl`` on the routed database after the Vt repair
(``build/post_route/6_final.odb``) with the flow's extracted parasitics, and writes the new database, netlist, DEF and GDS to
``build/eco``, with copies of the parasitics, constraints and scan chains.
Each swap replaces a cell by the same cell of the next higher threshold
voltage. The flavours share footprint and pins, so placement, wires, vias,
pins and the clock tree stay as they are, and the GDS is streamed again from
the new DEF as the flow's finishing stage does it. The RTL and the flow
scripts are not changed, and the ECO has no patch.

Clock-tree cells and the macros are never swapped. A clock-tree cell is any
cell with an output on a clock network, clock gates and the tree's dummy
loads included.

Swaps
~~~~~

Cells are swapped in two passes, SLVT to LVT and then LVT to RVT. In each
pass the cells are taken in order of the setup slack of their worst path at
SS, most first, and a cell is taken only while that slack is at least its
floor (see below) plus 5 ps. A batch holds up to 512 cells. After each batch
the block is timed for setup at SS and for hold at SS and FF, with the
parasitics of the frozen database read for each corner.

A batch is kept when every endpoint keeps its floor. An endpoint above its
floor must stay above it, and an endpoint already below it must not lose
more than 0.5 ps, because a swap changes the input capacitance that a driver
sees and so moves neighbouring paths by a fraction of a picosecond. The first
rule had the same allowance until run ``lanes4_prerelease``, which ended 0.46 ps
under the guard with it.
No pin may go over a slew or capacitance limit, or further over it. A miss
undoes the batch's cells on the worst path to the missing endpoint, the other
loads of each net on that path and of the clock nets at its two registers,
since a swapped register changes the load on its clock net. A pin over a
limit undoes the batch's cells at its driver, on the driver's output net and
at the drivers of its inputs. The rest of the batch is then timed again, and a cell undone twice keeps its flavour. A miss
that no swapped cell explains undoes the whole batch and halves the next one,
down to single cells.

A higher-Vt cell is slower, so the hold slack of its own paths can only grow,
and its weaker drive raises the slew at its loads, which the limit check
catches. The swaps therefore need no hold, slew or capacitance repair. The
script times the result once more after the last batch and fails, rather
than repair, if anything misses its floor.

Guard slack and risk groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every endpoint has the guard slack as its floor, for setup at SS and for hold
at SS and FF. The known risk paths of the block form four groups, whose
setup endpoints at SS have a higher floor, the group's share. A cell on a
path of a group takes the highest share among its groups as its own floor.
The floors and the groups are written once, in ``eco/risk_paths.tcl``, which
the swap script and the leakage report both read.

.. list-table:: Floors
   :header-rows: 1
   :widths: 26 12 62

   * - Paths
     - Floor
     - Derivation
   * - Every endpoint, setup at SS, hold at SS and FF
     - 10 ps
     - The guard slack. The swaps keep every wire, so sign-off extracts the
       same parasitics, and on the frozen database of run ``lanes4_signoff``
       the ECO's timing gave sign-off's worst slack to 0.01 ps (setup at SS
       4.83 ps, hold at FF 7.64 ps). The ECO reads the flow's parasitics, not
       sign-off's extraction, so 10 ps, about 1% of the period, covers a
       difference between the two that the ECO cannot see.
   * - Read-modify-write
     - 20 ps
     - The constraints carry the memory timing model, so sign-off already
       times the macros at their SS estimate. The share is the guard plus
       the model's spread over the read-data loads. At the 90th-percentile
       load of 19.2 fF the flop ratio gives a late factor of 1.613, which
       adds 7.0 ps of clock-to-output and 1.6 ps of setup to the model,
       18.6 ps with the guard, rounded up. These loads are those of
       release 1.1, where the bank outputs drove lane logic. In revision 2
       they drive the half-word select of the bank read register beside
       the macros and the skid-buffer entries, which should load them less.
       The ratio is smaller at a smaller load, so the share is
       conservative. Up to release 1.1 the share was
       90 ps, the guard plus the 78 ps that a derate of 1.10 left out.
   * - Hazard hold, color broadcast, west to east
     - 25 ps
     - These paths cross the bank block. In ``lanes4_signoff`` the worst path
       of each had 50, 57 and 28 ps of wire delay. The kit has one set of RC
       rules for every corner, so sign-off sees no spread of wire delay. The
       share is the guard plus 20% of 60 ps, 22 ps, rounded up. The 20% is an
       allowance for the wire spread of a metal stack without RC corners,
       not a figure of the kit.

A group that is already below its share before recovery (read-modify-write
and west to east in ``lanes4_signoff``) must not lose slack. The groups are
defined by the names of their start and end pins.

.. list-table:: Risk groups
   :header-rows: 1
   :widths: 18 36 46

   * - Group
     - Startpoints
     - Endpoints
   * - Hazard hold
     - Any
     - The registered compare (``u_hazard/entry_match*``), the clock-gate
       enables of ``u_input_queue/u_head_gate``, ``u_issue/u_issue_gate`` and
       ``u_converter/u_align_gate``, the registers ``u_issue/issue_valid``,
       ``u_issue/read_port_busy``, ``u_input_queue/read_pointer``,
       ``read_valid`` and ``head_valid``, the prefetch register's valid flop
       (``u_input_queue/prefetch_valid``) and clock-gate enable
       (``u_input_queue/u_prefetch_gate``), the write pointer
       (``u_input_queue/write_pointer*``), the credit-return flop
       (``u_input_stage/credit_return``), and the queue macros'
       (``u_input_queue/u_ram_*/u_macro``) ``ren_in``, ``raddr_in*``,
       ``wen_in`` and ``waddr_in*``
   * - Read-modify-write
     - Tile-bank macros (``rclk``) and the bank read register for the read,
       lane, ``u_write_back`` and ``u_l2_engine`` registers for the write
     - The bank read register and lane registers for the read, the
       tile-bank macros' ``wdata_in``, ``wmask_in``, ``waddr_in`` and
       ``wen_in`` for the write
   * - Color broadcast
     - ``u_converter/color_west*`` and ``color_east*``
     - Lane registers
   * - West to east
     - Registers of ``u_input_stage``, ``u_input_queue``, ``u_converter``,
       ``u_hazard``, lanes 0 and 1, and the queue macros
     - Registers and clock-gate enables of lanes 2 and 3, ``u_l2_engine``,
       ``u_issue``, ``u_directory``, ``u_metadata`` and ``u_write_back``

The shares and groups are derived again whenever the macro model or the
pipeline changes. Each group's worst setup slack at SS is read with the
group definitions on the latest routed database, under the constraints that
sign-off uses, and compared with the share. The table gives the figures on the
routed database of release 1.1 (run ``lanes4_integration_release``) under
the constraints of release 1.1 and under the model, and estimates for the
rebuilt database of revision 2. The estimates keep the release 1.1
placement and replace each macro output that now ends at a flop by that
flop's clock-to-output (see Macro paths under the model).

.. list-table:: Risk groups, worst setup slack at SS (ps)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Group
     - Share
     - Release 1.1 constraints
     - Model
     - Revision 2, estimate
   * - Hazard hold
     - 25
     - 70.3
     - 70.3
     - about 70
   * - Read-modify-write
     - 20
     - 40.1
     - -64.7
     - about 38 (fill writes)
   * - Color broadcast
     - 25
     - 126.2
     - 126.2
     - about 126
   * - West to east
     - 25
     - 32.7
     - 32.7
     - about 33

The read-modify-write group is the only one that the model puts under its
share, and the bank read register takes it back above. In revision 2 its
worst path is expected to be the fill write into the bank masks, which the
revision does not change. The west-to-east and hazard groups are set by
paths that do not start at a macro, so the model moves them little.

The groups follow the signed-off placement (see Floorplan). In
``lanes4_release`` the centroids of the issue unit, tile directory and
metadata unit lie at x = 100.1, 109.0 and 106.7 um and that of the
write-back at x = 89.5 um, east of the banks' east edge at 88.44 um, so these
units count as east. The east color copy lies west of the banks, beside the
west copy, so its paths to lanes 2 and 3 cross the bank block and belong to
the west-to-east group as well as to the color broadcast group. The issue
unit's flops that lie west of the banks (the issue register's coverage,
issue valid and read-port busy flops and the beat control) stay endpoints of
the west-to-east group, because the group is defined by unit. This only
gives the cells on their paths a higher floor.

Targets
~~~~~~~

The Vt mix of the requirements (SLVT at most 25% and RVT at least 30% of
cells) was met before recovery, at 7.1% SLVT and 87.7% RVT in
``lanes4_closure`` and 7.2% SLVT and 87.6% RVT in ``lanes4_release``, and the
project's Vt report holds it after recovery. The leakage targets recover at
least half of the standard cells' leakage of the closed database, rounded
down. They were set from ``lanes4_closure``, and the repaired routed database
of ``lanes4_release`` gives the same three figures. In ``lanes4_release`` the
low-Vt cells whose worst path had 50 ps or more of slack at SS carried 77% of
the standard cells' leakage at SS (315.1 of 406.6 uW), so half leaves room for
the cells that must keep their flavour. The register files' leakage
(0.7734 mW, typical view) does not change.

.. list-table:: Leakage targets
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Before, ``lanes4_closure``
     - Before, ``lanes4_release``
     - Of which standard cells, ``lanes4_release``
     - Target after recovery
   * - Vt report at SS (0.63 V, 100 C)
     - 1.1769 mW
     - 1.1800 mW
     - 0.4066 mW
     - 0.97 mW
   * - Vt report at TT (0.70 V, 25 C)
     - 0.8301 mW
     - 0.8307 mW
     - 0.0573 mW
     - 0.80 mW
   * - Sign-off leakage at TT, workload activity
     - 0.8476 mW
     - 0.8483 mW
     - 0.0749 mW
     - 0.810 mW

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/banksia_rop_eco.toml``.
It includes the same locked limits and the block's settings
(``signoff/banksia_rop.block.toml``, which the block's configuration includes
too), with the files of ``build/eco``. Its ``[frozen]`` table starts
from the frozen routed database and keeps the ports, logic, clock tree,
placement, pins, pin order, outline and every routing and supply layer with
its vias (M1 to M9, V1 to V9). The netlist is left out because every swap
gives a cell another master, and the base layers because the swapped cells
are other cells in the same places. Its goal bounds sign-off's leakage figure
by the target above.

``make eco-checks`` runs the project's own checks on the ECO database: the
Vt report before and after recovery, the leakage report with the targets at
SS and TT, the clock report, and the scan shift simulation on the ECO
netlist. The reset simulation runs on the RTL, which the ECO does not
change.

``make signoff`` builds the block from a clean checkout to the repaired
routed database, then runs two branches side by side. One signs off that
database (``signoff run --record``) and runs the floorplan check, the reset
and scan shift simulations, the Vt report and the clock report on it. The
other applies the ECO, writes the hand-off views from the ECO's database,
checks them (``make view-check``), signs the ECO's database off with the
release bars and runs the ECO's own checks. A release run compares its
figures with the committed record of the ECO's configuration, which a run
with ``ECO_SIGNOFF_FLAGS=--record`` writes.
