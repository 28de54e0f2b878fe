Banksia-ROP interface specification
===================================

Banksia-ROP has two clock domains. The core domain (``core_clk``, reset
``core_rst_n``) contains the shader-export input, the pixel pipeline, the tile
buffer and the three L2 channels. The fabric domain (``fabric_clk``, reset
``fabric_rst_n``) contains the AHB-Lite register slave. The two clocks are
asynchronous. Register state reaches the core only through the commands
described below.

This document defines what is seen at the ports and registers. It is the
reference for the testbench and the reference model. The units and their
timing are described in the Banksia-ROP specification.

Ports
-----

Each output is driven from flops of its domain. No input reaches an
output within a cycle. The column "in reset" gives the value while the port's
domain is in reset (see Resets).
The cycle figures of this document hold with both clocks at the periods
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 10 45 16

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - In reset
   * - ``core_clk``
     - 1
     - in
     - 
     - Core clock, 943 ps
     - running
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core-domain reset, active low. Also the interface reset of the L2
       slice's ends of the three L2 channels.
     - low
   * - ``fabric_clk``
     - 1
     - in
     - 
     - Fabric clock, 2000 ps, asynchronous to ``core_clk``
     - running
   * - ``fabric_rst_n``
     - 1
     - in
     - ``fabric_clk``
     - Fabric-domain reset and AHB HRESETn, active low. Asserts at any time
       and must release synchronously to ``fabric_clk``.
     - low
   * - ``se_valid``
     - 1
     - in
     - ``core_clk``
     - A record is offered on ``se_data``
     - ignored
   * - ``se_ready``
     - 1
     - out
     - ``core_clk``
     - The block accepts the record at this edge if ``se_valid`` is high.
       Falls at the edge before the core-domain reset acts (see Resets).
     - 0
   * - ``se_data``
     - 128
     - in
     - ``core_clk``
     - Shader-export record (see Record)
     - ignored
   * - ``l2_req_valid``
     - 1
     - out
     - ``core_clk``
     - Fill request
     - 0
   * - ``l2_req_ready``
     - 1
     - in
     - ``core_clk``
     - L2 accepts the request
     - ignored
   * - ``l2_req_tile``
     - 16
     - out
     - ``core_clk``
     - Tile address of the fill
     - undefined
   * - ``l2_fill_valid``
     - 1
     - in
     - ``core_clk``
     - Fill beat offered
     - ignored
   * - ``l2_fill_ready``
     - 1
     - out
     - ``core_clk``
     - High whenever the core domain runs, except that it falls at the edge
       before the core-domain reset acts (see Resets). Fill beats are not
       stalled.
     - 0
   * - ``l2_fill_data``
     - 256
     - in
     - ``core_clk``
     - One tile-buffer word (eight samples)
     - ignored
   * - ``l2_fill_equal``
     - 2
     - in
     - ``core_clk``
     - All-samples-equal bits of the word's two fine pixels
     - ignored
   * - ``l2_fill_clear``
     - 1
     - in
     - ``core_clk``
     - Clear beat: the whole tile is cleared to the color in data[31:0]
     - ignored
   * - ``l2_fill_last``
     - 1
     - in
     - ``core_clk``
     - Last beat of the fill
     - ignored
   * - ``l2_fill_tile``
     - 16
     - in
     - ``core_clk``
     - Tile address of the beat
     - ignored
   * - ``l2_fill_beat``
     - 5
     - in
     - ``core_clk``
     - Word index of the beat within the tile
     - ignored
   * - ``l2_evict_valid``
     - 1
     - out
     - ``core_clk``
     - Eviction beat offered
     - 0
   * - ``l2_evict_ready``
     - 1
     - in
     - ``core_clk``
     - L2 accepts the beat
     - ignored
   * - ``l2_evict_data``, ``_equal``, ``_clear``, ``_last``, ``_tile``, ``_beat``
     - 256, 2, 1, 1, 16, 5
     - out
     - ``core_clk``
     - Eviction beat, same fields as a fill beat
     - undefined
   * - ``ahb_hsel``
     - 1
     - in
     - ``fabric_clk``
     - Slave select
     - ignored
   * - ``ahb_haddr``
     - 8
     - in
     - ``fabric_clk``
     - Byte address. Bits [7:2] select the register.
     - ignored
   * - ``ahb_htrans``
     - 2
     - in
     - ``fabric_clk``
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
     - must be IDLE
   * - ``ahb_hwrite``
     - 1
     - in
     - ``fabric_clk``
     - Write when high
     - ignored
   * - ``ahb_hsize``
     - 3
     - in
     - ``fabric_clk``
     - Not checked. Each transfer is a 32-bit word access.
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - ``fabric_clk``
     - Write data, in the data phase
     - ignored
   * - ``ahb_hready``
     - 1
     - in
     - ``fabric_clk``
     - Bus ready. An address phase is taken only when it is high.
     - must be 1
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``fabric_clk``
     - Low for a wait state
     - 1
   * - ``ahb_hresp``
     - 1
     - out
     - ``fabric_clk``
     - Always 0 (OKAY)
     - 0
   * - ``ahb_hrdata``
     - 32
     - out
     - ``fabric_clk``
     - Read data, valid in the last cycle of a read data phase
     - undefined
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable. Also the test enable of the clock gates.
     - 0
   * - ``test_mode``
     - 1
     - in
     - static
     - High for the whole of a scan test, low in functional operation
     - 0
   * - ``scan_in``
     - 17
     - in
     - both
     - Scan chain inputs. Bits [15:0] are the core chains on ``core_clk``,
       bit 16 is the fabric chain on ``fabric_clk``.
     - ignored
   * - ``scan_out``
     - 17
     - out
     - both
     - Scan chain outputs, same numbering. Defined only in shift.
     - undefined

The three channels follow the usual valid/ready rule. A transfer takes place
at a rising edge of ``core_clk`` at which valid and ready are both high. Once
the block raises ``l2_req_valid`` or ``l2_evict_valid``, it holds the valid and
the payload unchanged until the transfer takes place, unless the core domain
enters reset. The block places no such demand on its inputs. A record or fill
beat is taken at the edges at which valid and ready are both high.

Record
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``se_data`` bits
     - Field
   * - [15:0]
     - Red, FP16
   * - [31:16]
     - Green, FP16
   * - [47:32]
     - Blue, FP16
   * - [63:48]
     - Alpha, FP16
   * - [79:64]
     - Coverage. Bit 4f+s is sample s of fine pixel f. Fine pixel 0 is top
       left, 1 top right, 2 bottom left, 3 bottom right.
   * - [83:80]
     - Coarse-pixel index within the tile, {y[1:0], x[1:0]} on the 4x4 coarse grid
   * - [99:84]
     - Tile address
   * - [127:100]
     - Reserved. Must be zero, and are ignored.

A record with zero coverage is still a pixel. It passes through the pipeline
and takes its place in the order, but it writes nothing.

Samples, words and banks
------------------------

A sample is RGBA8 in 32 bits: red [7:0], green [15:8], blue [23:16] and alpha
[31:24]. The constant color, the clear color and the samples on the L2
channels use this format.

A tile holds 4x4 coarse pixels, each of 2x2 fine pixels with four samples. It
is stored as 32 words of 256 bits. A word is one row of one coarse pixel, so it
holds two fine pixels side by side. The word index within the tile is
{coarse[3:0], row}, and it is also the beat index on the L2 channels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Mapping
   * - Word sample w (0 to 7)
     - Data bits [32w+31:32w] of the word and of an L2 beat
   * - Row r, word sample w
     - Coverage bit 4(2r + w/4) + (w mod 4). Samples 0 to 3 are the left fine
       pixel, 4 to 7 the right one.
   * - Bank b (0 to 3)
     - Word samples 2b (bank bits [31:0]) and 2b+1 (bank bits [63:32]).
       Banks 0 and 1 hold the left fine pixel, banks 2 and 3 the right one.
   * - Tile-buffer word address
     - {slot[1:0], coarse[3:0], row}, 128 words
   * - Equal bit of a fine pixel
     - Index 2 x (word index) + 0 for the left and + 1 for the right fine pixel,
       64 per slot. On the L2 channels, equal[0] is the left and equal[1] the
       right fine pixel of the beat.

Pixel function
--------------

The tile buffer holds four resident tiles, one per slot. Each slot has a tile
address, a valid bit, a dirty bit, a clear color, one clear bit per word
and one equal bit per fine pixel. The content of a word whose clear bit is set
is the slot's clear color in all eight samples, with both equal bits set. This
content is what a pixel reads and what an eviction sends. A pixel that writes
a word makes its slot dirty. A pixel that writes nothing leaves the dirty bit
as it was.

The records are processed one at a time in the order in which they were
accepted. The tile contents after any sequence of records are those of this
sequential order. In particular a pixel always reads the samples written by
the pixels accepted before it.

Color conversion
~~~~~~~~~~~~~~~~

Each FP16 channel x is converted to an 8-bit value c:

* NaN gives 0.
* Negative values, including -0 and negative infinity, give 0.
* Values of 1.0 and above, including positive infinity, give 255.
* Any other value gives the exact product x times 255, rounded to the nearest integer
  with ties to even (0.5 gives 127.5 and so 128). Subnormal values are exact
  and convert to 0.

The converted color s is the same for all samples of the pixel.

Blend
~~~~~

For each covered sample, d is the destination sample as read (the clear color
where the word's clear bit is set) and k is the applied constant color. A
subscript names a channel of the same color as the one being computed
(s\ :sub:`c`) or its alpha (s\ :sub:`a`). The red, green and blue channels use
the color factors and equation, the alpha channel the alpha ones. All values
are integers from 0 to 255.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Code
     - Factor
     - Value
   * - 0
     - ZERO
     - 0
   * - 1
     - ONE
     - 255
   * - 2
     - SRC_COLOR
     - s\ :sub:`c`
   * - 3
     - ONE_MINUS_SRC_COLOR
     - 255 - s\ :sub:`c`
   * - 4
     - DST_COLOR
     - d\ :sub:`c`
   * - 5
     - ONE_MINUS_DST_COLOR
     - 255 - d\ :sub:`c`
   * - 6
     - SRC_ALPHA
     - s\ :sub:`a`
   * - 7
     - ONE_MINUS_SRC_ALPHA
     - 255 - s\ :sub:`a`
   * - 8
     - DST_ALPHA
     - d\ :sub:`a`
   * - 9
     - ONE_MINUS_DST_ALPHA
     - 255 - d\ :sub:`a`
   * - 10
     - CONST_COLOR
     - k\ :sub:`c`
   * - 11
     - ONE_MINUS_CONST_COLOR
     - 255 - k\ :sub:`c`
   * - 12
     - CONST_ALPHA
     - k\ :sub:`a`
   * - 13
     - ONE_MINUS_CONST_ALPHA
     - 255 - k\ :sub:`a`
   * - 14
     - SRC_ALPHA_SATURATE
     - min(s\ :sub:`a`, 255 - d\ :sub:`a`) for red, green and blue, 255 for alpha
   * - 15
     - reserved
     - 0

With source factor f\ :sub:`s` and destination factor f\ :sub:`d`, the
equations are:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Equation
     - Result
   * - 0
     - ADD
     - R(s f\ :sub:`s` + d f\ :sub:`d`)
   * - 1
     - SUBTRACT
     - R(s f\ :sub:`s` - d f\ :sub:`d`)
   * - 2
     - REVERSE_SUBTRACT
     - R(d f\ :sub:`d` - s f\ :sub:`s`)
   * - 3
     - MIN
     - min(s, d), factors ignored
   * - 4
     - MAX
     - max(s, d), factors ignored
   * - 5 to 7
     - reserved
     - as ADD

R(p) is 0 for p < 0, and otherwise min(255, floor((p + 127) / 255)). This is
p / 255 rounded to the nearest integer, and no ties can occur.

A channel whose write-mask bit is 0 keeps d. A covered sample is written with
the result. An uncovered sample is not written, except in a word whose clear
bit is set (see Clear state).

After a pixel writes a word, the equal bit of each of the word's two fine
pixels is set when its four samples, as written or kept, are all equal, and
cleared otherwise. A word with no covered sample is not written, and its equal
bits do not change.

Clear state
~~~~~~~~~~~

A word is written only when at least one of its eight samples is covered. If
that word's clear bit is set, the write stores all eight samples (the
uncovered ones with the slot's clear color) and drops the clear bit. A pixel
that covers nothing in a cleared word leaves it cleared.

A fast clear sets, in each valid slot, the slot's clear color to the applied
clear color and all 32 clear bits, and makes the slot dirty. Slots that are
not valid are untouched, and so are tiles held in the L2. A fill with the
clear flag sets the slot's clear color from the beat and all 32 clear bits,
and leaves the slot clean. A cleared word has both equal bits set (see Pixel
function), whatever they held before. A later change of the clear color
register, or a later apply, never changes a tile that is already cleared.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The block is built with four blend lanes (``LANES`` = 4). The figures for
eight lanes are given for the parameter's other value.

The latency of a pixel is the number of ``core_clk`` edges from the edge at
which its record is accepted at ``se`` to the edge at which the tile buffer
captures the pixel's last word write. For a conflict-free pixel it is at most
14 with ``LANES`` = 4 and at most 12 with ``LANES`` = 8. The pipeline gives 13
and 11 for a record that arrives while the input queue is empty, because
such a record bypasses the queue macros. A pixel is conflict-free when its
tile is resident, no tile fill,
eviction or command is in progress, all earlier records have issued by the
edge at which it is accepted, and no earlier pixel to the same tile and coarse
pixel is still being written.

A sustained stream of conflict-free records is accepted at one record every
16 / ``LANES`` cycles on average (4 cycles at four lanes). Records offered
faster are absorbed by the 64-record input queue, after which ``se_ready``
throttles the stream to that rate.

``se_ready`` is driven from a credit count of the records that have been
accepted and have not yet left the port register and the queue. A record that
bypasses the queue returns its credit like one read from the queue.
``se_ready`` is therefore low only while 64 accepted records wait in the port
register and the queue together, while a command drains and acts, and from the
edge before the core-domain reset acts until the core domain runs again. A
conflict-free stream at or below the block's rate never sees it low, however
many records it holds.

L2 channels
-----------

A pixel whose tile is not resident stops all later records at the head of the
queue. The block then waits until all issued pixels have been written, picks
a victim slot, evicts it if it is valid and dirty, and sends the fill request
only after the eviction's last beat has been accepted. A clean or invalid
victim is dropped without an eviction. The fill beats are written into the
slot, which becomes valid and clean with the new tile address. Issue then
resumes. The choice of victim among the four slots is free, so a testbench
must accept any slot and check data through its model of the L2.

The block has at most one fill outstanding. A fill is outstanding from the
edge at which ``l2_req`` is accepted until its last expected beat is taken.
A beat taken at that edge belongs to the fill.

.. list-table:: Beat format (fill and eviction)
   :header-rows: 1
   :widths: 14 8 78

   * - Field
     - Width
     - Meaning
   * - ``data``
     - 256
     - Word samples 0 to 7 of one word. In a clear beat, bits [31:0] carry the
       clear color.
   * - ``equal``
     - 2
     - Equal bits of the left ([0]) and right ([1]) fine pixels of the word
   * - ``clear``
     - 1
     - Clear beat
   * - ``last``
     - 1
     - Last beat of the tile
   * - ``tile``
     - 16
     - Tile address
   * - ``beat``
     - 5
     - Word index within the tile

A tile moves in one of two forms:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Form
     - Beats
   * - Clear tile
     - One beat with clear = 1, last = 1, beat = 0 and the clear color in
       data[31:0]. On eviction, data[255:32] is zero and equal is 2'b11. On a
       fill, the other data bits and equal are ignored.
   * - Full tile
     - 32 beats with clear = 0 and beat = 0 to 31 in order, last = 1 on beat 31
       only.

A fill of a full tile stores each beat's data and equal bits as given. The
block does not recompute the equal bits of filled data.

A dirty slot is evicted as a clear tile when all 32 of its clear bits are set.
Otherwise it is evicted as a full tile, in which a cleared word carries the
clear color in all eight samples with equal = 2'b11, and each other word
carries its stored samples and equal bits.

A fill beat is dropped when any of these holds:

* No fill is outstanding.
* Its tile differs from the outstanding request.
* Its beat index is not the next one expected (0 first).
* It is a clear beat with a beat index other than 0.
* Its ``last`` flag disagrees with its form. ``last`` must be 1 on a clear
  beat and on beat 31, and 0 on every other beat.

A dropped beat is still accepted, since ``l2_fill_ready`` stays high, and it
increments the DROPPED count. It does not disturb the fill in progress.

``l2_evict_ready`` may fall at any edge. The eviction then pauses, and no beat
is lost, repeated or reordered for any pattern of ready. Fill beats may arrive
with any gaps.

Registers
---------

The register slave answers all transfers with OKAY. Registers are 32 bits and
selected by ``ahb_haddr[7:2]``. Offsets not listed read 0 and ignore writes.
Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 46 18

   * - Offset
     - Register
     - Access
     - Content
     - Reset
   * - 0x00
     - BLEND
     - RW
     - Blend state (fields below)
     - 0x0F001001
   * - 0x04
     - CONSTANT
     - RW
     - Constant color, RGBA8
     - 0x00000000
   * - 0x08
     - CLEAR_COLOR
     - RW
     - Clear color, RGBA8
     - 0x00000000
   * - 0x0C
     - COMMAND
     - W, reads 0
     - [1:0] command code
     - none
   * - 0x10
     - STATUS
     - R
     - Status (fields below)
     - 0x00000003, with bits 2 and [7:4] following the core
   * - 0x14
     - DROPPED
     - R
     - [7:0] dropped fill beats, saturating at 255
     - 0x00000000

.. list-table:: BLEND fields
   :header-rows: 1
   :widths: 12 40 48

   * - Bits
     - Field
     - Reset
   * - [3:0]
     - Color source factor
     - 1 (ONE)
   * - [7:4]
     - Color destination factor
     - 0 (ZERO)
   * - [10:8]
     - Color equation
     - 0 (ADD)
   * - [15:12]
     - Alpha source factor
     - 1 (ONE)
   * - [19:16]
     - Alpha destination factor
     - 0 (ZERO)
   * - [22:20]
     - Alpha equation
     - 0 (ADD)
   * - [27:24]
     - Write mask: bit 24 red, 25 green, 26 blue, 27 alpha
     - 4'hF

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Field
     - Meaning
   * - [0]
     - busy
     - A command has been written and has not yet completed. Reset value 1,
       held until the fabric domain sees the core idle (see Resets).
   * - [1]
     - state_lost
     - The applied state in the core may differ from what was last applied.
       Set by fabric reset and by a core reset, cleared when an apply
       written since the last fabric reset completes in the core.
   * - [2]
     - core_in_reset
     - The core domain is in reset, as seen through a synchronizer
   * - [7:4]
     - resident
     - Valid bit of slot s at bit 4+s

BLEND, CONSTANT and CLEAR_COLOR are the shadow state. Writing them changes
nothing in the core until an apply. A read returns the value last written.

STATUS.resident and DROPPED are copies of core values. Each follows the core
value within 32 ``fabric_clk`` cycles of a change and of the end of either
reset. Both read 0 while STATUS.core_in_reset is 1, and after a fabric reset
alone until the first copy arrives. The core's dropped count is cleared only
by a core reset.

Reads complete with no wait state, except the first transfer after a fabric
reset (see Resets). Writes complete with no wait state except
as stated under Commands and under Resets. A write takes effect at the edge
that ends its data phase.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Command
     - Action in the core
   * - 0
     - none
     - No effect. The write does not set busy.
   * - 1
     - apply
     - The applied blend state, constant color and clear color take the
       shadow values held at the time of the COMMAND write.
   * - 2
     - fast clear
     - Each valid slot is cleared to the applied clear color (see Clear
       state).
   * - 3
     - flush
     - Each valid dirty slot is evicted, then all slots are made invalid. The
       order of the evictions among slots is free.

A COMMAND write with code 1, 2 or 3 sets STATUS.busy at the edge that ends its
data phase, so a STATUS read in the next transfer returns busy = 1. Busy falls
after the command has acted in the core. Software polls busy to see
completion. A COMMAND written while STATUS.core_in_reset is 1 sets busy, does
not reach the core, and busy falls at the next ``fabric_clk`` edge.

While a command is in flight, any write to BLEND, CONSTANT, CLEAR_COLOR or
COMMAND is held with ``ahb_hreadyout`` low until the command completes, and
then takes effect. A command is in flight from the COMMAND write until busy
reads 0 and the handshake that carries it has returned to idle, so a write
just after busy reads 0 can still meet up to three wait states. Writes to
other offsets and all reads complete at once. Note that a flush can hold a
waiting write for the whole eviction traffic, so software should read busy
before writing.

Order of records and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apply, fast clear and flush act between two records. When the core sees a
command, ``se_ready`` falls at the next edge, so one more record can be
accepted at that edge. The core then lets every record that it has accepted,
that one included, leave the port register, the queue, the prefetch register
and the head, issue and be written, waits for any tile fill or eviction to
finish, and then acts. Records offered after ``se_ready`` falls wait at the
port until the command has acted.

At the ports this gives one cut point in the sequence of accepted records.
Records before it are processed entirely before the command, and records
after it entirely after. The cut lies at or after the last record
accepted before the COMMAND write's data phase ends, and at or before the
first record accepted after busy reads 0. Where it falls between those bounds
is free. No record ever sees part of an apply.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two pixels on the same tile and coarse pixel
     - Processed in acceptance order. The second reads the samples written by
       the first, at any spacing. The second may be held at the head, which can
       lower throughput but does not change a result or write a word twice for
       one pixel.
   * - A record that arrives at an empty queue, and the records after it
     - Processed in acceptance order. The first record bypasses the queue.
       A record accepted while an earlier one is still in the queue passes
       through the queue, so no record overtakes another.
   * - Pixels on different tiles, with misses
     - Processed in acceptance order. A miss at the head holds all later
       records, also those whose tiles are resident.
   * - Pixel and command
     - The cut point rule under Commands.
   * - Command and command
     - The second COMMAND write waits with ``ahb_hreadyout`` low until the
       first has completed. Commands act in the order of their writes.
   * - Shadow write and command
     - A shadow write during a command in flight waits, so an apply always
       carries the shadow state as it was at its COMMAND write.
   * - Fill beat and stray beat
     - A beat that does not match the outstanding fill is dropped and counted
       and does not disturb the fill in progress.
   * - Eviction and ``l2_evict_ready`` low
     - The eviction pauses. The fill request follows the last accepted beat.
       Issue stays stopped, and records are accepted until the queue is full.
   * - Fill, eviction, fast clear or flush and pixels
     - Do not overlap. Pixel issue is stopped while any of them runs.
   * - STATUS read after a command
     - Returns busy = 1 in the next transfer, and busy = 0 only after the
       command has acted.
   * - AHB write during core reset
     - Does not wait for the core. For a command written while
       STATUS.core_in_reset is 1, or cut by a core reset, busy falls within 8
       ``fabric_clk`` cycles of the later of the write and the fall of
       ``core_rst_n``, and state_lost is set. Tiles whose eviction had been
       fully accepted stand. Nothing else of the command survives the reset.

Resets
------

Each domain has one reset synchronizer. The reset pin acts asynchronously on
two kit flops (``DFFASRHQNx1``), and two further flops without asynchronous
reset follow them. The last flop drives the domain reset, which resets the
control flops synchronously. Datapath flops have no reset. Both assertion and
release therefore act on a clock edge of the domain, and asynchronous
assertion never reaches synchronous logic or an output within a cycle.

Counting edges of the domain clock from the change of the pin (the first edge
after the change is edge 1):

* After the pin falls, the domain still runs at edges 1 and 2 and is in reset
  from edge 3. After ``core_rst_n`` falls, ``se_ready`` and
  ``l2_fill_ready`` fall at edge 2, so no record or fill beat is taken at
  edge 3 or later. A record or fill beat taken at edge 1 or 2 is dropped with
  the rest of the core state.
* After ``core_rst_n`` rises, the core domain is in reset up to edge 4 and
  runs from edge 5, or from edge 6 when the first synchronizer flop resolves
  late.
* After ``fabric_rst_n`` rises, which it does synchronously, the fabric domain
  is in reset up to edge 4 and runs from edge 5.

Core reset alone
~~~~~~~~~~~~~~~~

* All records, pixels in flight and tiles are dropped. Dirty data is
  lost. All slots become invalid.
* The applied blend state, constant color and clear color return to the
  BLEND, CONSTANT and CLEAR_COLOR reset values. DROPPED returns to 0.
* ``se_ready``, ``l2_fill_ready``, ``l2_req_valid`` and ``l2_evict_valid`` are
  low. Records, requests and beats in progress are abandoned, and the L2
  slice, which takes ``core_rst_n`` as its interface reset, starts with no
  fill or eviction in progress.
* The fabric domain sees STATUS.core_in_reset = 1. Any command in flight
  is ended, busy falls and state_lost is set. STATUS.resident and DROPPED
  read 0. The registers keep their values and the bus does not wait on the
  core.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* BLEND, CONSTANT and CLEAR_COLOR return to their reset values, and
  state_lost returns to 1. The core's applied state and tiles are untouched,
  and pixels continue.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The master must drive
  ``ahb_htrans`` IDLE with ``ahb_hready`` high, as an AHB master does during
  HRESETn, and no transfer is recorded. The address-phase flops have no
  reset, and they clear at the first edge after the pin falls, because the
  master then drives IDLE with ``ahb_hready`` high.
* A write whose data phase ends at edge 1 after the fall takes effect with
  the data then on ``ahb_hwdata``. A write still held at edge 1 is dropped.
* STATUS.resident and DROPPED read 0 until the first copy from the core
  arrives after the release.
* An apply cut by the reset is either completed from the state held for it, if
  the core had already seen it, or not started. The core does not apply a mix
  of old and new fields. A fast clear or flush cut by the reset is likewise
  either carried out in full or not at all.
* STATUS.busy reads 1 from the reset until the fabric domain sees, through its
  synchronizers, that the core has no command active and its acknowledge is
  low. No new command starts before that, so the completion of an old command
  cannot be taken for a new one. With no command active in the core, busy
  falls at the fabric domain's first running edge (edge 5).

Both resets
~~~~~~~~~~~

Each domain behaves as when reset alone. The two resets may assert and release
in either order and at any distance. After both, the block is in its reset
state: no valid slot, the applied state and all registers at their reset
values, state_lost = 1, and busy = 1 until the fabric sees the core idle.
With no command active in the core, busy falls at the fabric domain's first
running edge (edge 5).

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low long enough for everything that the reset clears to
settle before the pin is released. The four edges of release delay through the
synchronizer are not counted and are left as margin. The derivation assumes
that both clocks run at their nominal periods throughout the reset (T\
:sub:`c` = 0.943 ns, T\ :sub:`f` = 2.0 ns), and allows each two-flop
synchronizer three edges of its clock, one of them for a first flop that
resolves late.

.. list-table:: ``core_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bound
   * - Domain reset asserted through the two plain flops
     - 2 T\ :sub:`c`
   * - Every valid flop (port register, queue read stage, prefetch, head,
       issue, both beat registers, write-back stages, skid buffer), the
       credit and retire counts and the core outputs reset at the first edge
       of the domain reset. The bank read register holds data only, marked
       by the second beat register's valid flop.
     - 1 T\ :sub:`c`
   * - Total for the core domain
     - 3 T\ :sub:`c` = 2.8 ns
   * - Fabric synchronizer sees core_in_reset, then drops the request and busy
     - 3 T\ :sub:`f` + 1 T\ :sub:`f`
   * - Core request synchronizer sees the request low
     - 3 T\ :sub:`c`
   * - Total for the crossing
     - 5 T\ :sub:`c` + 4 T\ :sub:`f` = 12.7 ns

.. list-table:: ``fabric_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bound
   * - Domain reset asserted, then the request flop reset
     - 2 T\ :sub:`f` + 1 T\ :sub:`f`
   * - Core request synchronizer sees the request low, or the core takes a
       request that it saw before it fell
     - 3 T\ :sub:`c` + 1 T\ :sub:`c`
   * - Fabric synchronizers see the core's command-active level and
       acknowledge as they now stand
     - 3 T\ :sub:`f`
   * - Total
     - 6 T\ :sub:`f` + 4 T\ :sub:`c` = 15.8 ns

The core domain's own part does not depend on the pipeline's depth,
because every valid bit resets at the same edge. A tile-buffer write
presented at the first edge of the domain reset may still be captured, but
its slot is made invalid at the same edge, so no later read returns it. The
longest part is the fabric reset's handshake. Both results are rounded up to
one figure for both pins:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Reset
     - ns
     - ``core_clk`` cycles
     - ``fabric_clk`` cycles
   * - ``core_rst_n``
     - 16
     - 17
     - 8
   * - ``fabric_rst_n``
     - 16
     - 17
     - 8
   * - both together
     - 16 each
     - 17 each
     - 8 each

The figures rely on two rules. The fabric domain's synchronizers of
the core's command-active level and acknowledge, and the core domain's
synchronizer of the request, have no reset and sample throughout the reset of
their own domain. The core's command-active level is high from the edge at
which the core takes a request until its acknowledge has fallen.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` rises, ``se_ready`` and ``l2_fill_ready`` stay low until
the core domain runs, and rise at its first running edge (edge 5 or 6), so
the first record or beat is taken at edge 6 or 7. A
record or fill beat offered in the first cycle after the release therefore
waits, and is taken at the first edge with ready high, and once only. A fill
beat taken then is stray and is dropped and counted. ``l2_req_valid`` and
``l2_evict_valid`` stay low until a miss needs them. The fabric ports are
unaffected, except that STATUS.core_in_reset falls within 4 ``fabric_clk``
cycles after the core domain runs.

After ``fabric_rst_n`` rises, ``ahb_hreadyout`` is high in the first cycle. An
address phase in that cycle is captured by flops that the domain reset does
not hold, and its data phase is held with ``ahb_hreadyout`` low until the
register file runs (edge 5). A write then takes effect, and a read returns the
register's value after reset. A write to BLEND, CONSTANT, CLEAR_COLOR or
COMMAND also waits for busy to fall. With the core idle and out of reset, the
first transfer completes within 8 ``fabric_clk`` cycles of the release. It is
neither lost nor answered OKAY before it takes effect. The core-domain ports
are unaffected.

Test mode
---------

``test_mode`` is high for the whole of a scan test and low in functional
operation. While it is high, both domain resets are held inactive, so that
the reset pins cannot disturb shift or capture. During shift ``scan_en`` is
high, both clocks run at 10 ns, and each chain shifts on its clock. The
functional behaviour in this document holds only with ``scan_en`` and
``test_mode`` low.
