Banksia-ROP protocol models
===========================

Two Murphi models check the parts of the design whose order and ownership
rules are easiest to get wrong. ``model/murphi/tile_slot.m`` covers the tile
slots with the L2 slice: fills, evictions, clear tiles, fast clear, flush,
core reset and stray fill beats. ``model/murphi/issue_pipeline.m`` covers the
issue-to-write-back pipeline cycle by cycle, with the queue's prefetch
register, bypass and credits, the scoreboard, the bank read register, the
retire count, the per-word clear bits, the miss sequencer and the command
drain.
Both are checked with rumur. ``make model`` generates each verifier, compiles
it with ``cc -O2 -mcx16`` and runs it with at most four threads, outside CI.

Each model has a constant ``FAULT`` that switches in a fault of the design
review. ``make model`` runs the models as written and expects no error, then
runs each fault and expects a counterexample. A run that times out or ends
without the expected outcome fails the target.

Tile-slot model
---------------

The directory, the L2 engine and the L2 slice are modelled at the level of
core clock edges. One rule is one edge, and it also carries what the L2 does
at that edge: whether ``l2_evict_ready`` is high, and whether a fill beat or
a stray beat arrives. Pixels are seen only as whole writes of one word, at
any time when the sequencer is idle. A miss at the head, an apply with a new
clear color, a fast clear, a flush and a core reset can occur at any point.

The eviction path has one read stage, a skid buffer and the output register.
The sequencer issues a read only when the beats in the read stage and the
skid buffer are fewer than the buffer's depth. The fill path has the port
register, and the request channel its output register. The L2 slice commits
an evicted tile only at its last beat, answers one fill request at a time and
reads the tile when it sends the beats. A core reset clears the core and both
L2 ends of the channels.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Slots
     - 2
     - 4
   * - Tiles
     - 3
     - 65536
   * - Beats of a full tile
     - 2
     - 32
   * - Samples per word
     - 2
     - 8
   * - Sample values, clear colors
     - 2
     - 2\ :sup:`32`
   * - Eviction read stages
     - 1
     - 2
   * - Skid buffer entries
     - 2
     - 4

The checks are these:

* A tile sits in at most one slot, and at most one fill is outstanding.
* A fill request is never sent, and no fill beat is sent, for a tile that is
  resident or whose eviction beats have not all reached the L2.
* A fill request finds the L2 holding the tile as last written, and a clean
  slot is only dropped while the L2 holds the same contents.
* Every pixel reads, and every eviction beat carries, the contents that the
  reference holds for that word. The reference is updated by pixel writes and
  fast clears only, and it is reloaded from the L2 after a core reset, since
  dirty tiles are lost then.
* A fill leaves the slot equal to the reference, with equal bits that match
  the words.
* Eviction beats start at beat 0, arrive in order, never interleave between
  tiles, and a clear beat is a whole eviction on its own.
* The skid buffer never overflows.
* The sequencer waits for an eviction's last transfer only while a beat of it
  is still in the core, and for fill beats only while the request or a beat
  is on its way, so no wait is left without a transfer to end it.
* In the configuration without core reset, the sequencer can return to idle
  with no command pending from every reachable state (a liveness property).
  A core reset leads back to idle from any state, which would make the
  property hold trivially.

The model leaves out the pixel pipeline (the other model covers it), the
``l2_req_ready`` handshake, which is always taken at the next edge, fill
beats whose ``last`` flag disagrees with their index (the design drops and
counts them by a check local to its fill port register), and pixel writes to
tiles other than tile 0. The other two tiles force misses and evictions and
become dirty through fast clear, so that their evictions are clear tiles. It runs in two configurations to stay within five
minutes:

* ``tile_slot``: commands and core resets, no stray beats, and the L2 sends
  fill beats without gaps once it has started a fill. The liveness proof is
  off, since it took more than twice as long as the search itself.
* ``tile_slot_strays``: one stray fill beat per run, fill beats with any
  gaps, no commands and no core reset, with the liveness proof. A stray beat
  carries data that differs from the tile, so a stray beat that is taken
  shows up in the data checks.

Issue pipeline model
--------------------

The pipeline is modelled edge by edge as the specification gives it in
section Pipeline, at four lanes as built and at eight lanes in a second
configuration. It has the port register with the credit count for
``se_ready``, the queue with its read stage, the prefetch register, the head
register with the compare and the tile lookup registered beside it, the issue
register with an ungated valid flop, the scoreboard, the beat sequence, the
bank read register, the four lane stages and the masked writes. A pixel
issued at edge e reads beat k at e + 1 + k and writes it at e + 7 + k. The
scoreboard holds the issue register and the older issue slots, seven entries
at four lanes and six at eight.

A record enters the port register only against a credit. At the next edge it
is written into the prefetch register directly if the queue and its read
stage are empty and the prefetch register is free or loads the head at that
edge. Otherwise it is written into the queue. A queue read and a bypass each
return the record's credit one edge later. The compare and the tile lookup
for the head are made from the record that enters it, against the issue slots
as they will be after the edge, and are registered with the head. A held head
is compared again in the same way. A registered lookup is marked not valid at
an edge at which the slot's valid bit or tag changes. The hold is the
registered match, the read port still busy with the previous pixel, a lookup
that misses or is not valid, or a busy sequencer.

The retire count counts pixels issued less pixels whose last beat is written.
A miss starts when the head misses on a valid lookup, the retire count is
zero, the issue register is empty and the sequencer is idle. It evicts a
dirty slot one word per edge and fills one word per edge. A command is raised
by the crossing at any edge. The core then stops ``se_ready`` at the next
edge, drains, and acts when the port register, the queue, the prefetch
register, the head and the issue register are empty, the retire count is
zero and the sequencer is idle.

Data are modelled as one version bit per half word at four lanes and per
word at eight, with one clear bit per word that drops with the write of the
word's last beat. Each pixel writes the version that it read plus one, and
the version that each record must read is fixed when it is accepted, from the
tile contents and the earlier records that are still to write the word. A
stale read therefore shows up at the read, and a lost or repeated write at a
later read or at the eviction. The write takes its address, coverage and
retire from the beat's own register stages and its data from the bank read
register and lane stages, so a beat register out of step with the data
writes the wrong version or the wrong word.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - ``LANES``
     - 4 or 8
     - 4
   * - Slots
     - 1
     - 4
   * - Tiles
     - 2
     - 65536
   * - Coarse pixels per tile
     - 2
     - 16
   * - Words per coarse pixel
     - 2
     - 2
   * - Queue entries and credits
     - 2
     - 64
   * - Records per run
     - 3
     - unbounded
   * - Commands per run
     - 1
     - unbounded

The checks are these:

* No read sees a stale word, and no pixel reads or writes a slot that holds
  another tile.
* No pixel issues twice, two pixels never use the read port at one edge, no
  word is written twice for one pixel, and same-address writes happen in
  acceptance order.
* The registered compare equals a direct compare of the head with the issue
  register and the scoreboard, and a registered lookup marked valid equals a
  direct lookup.
* An eviction or fill never meets a pixel's read or write on the tile-buffer
  ports, and never starts while an issued pixel still has to write the tile.
* A command acts only when every accepted record has been written, and no
  record is accepted while it drains.
* No record is accepted without a credit, no queue write finds the queue
  full, and every credit is free, held by a record in the port register or
  the queue, or on its way back.
* The retire count equals the number of pixels issued and not yet written.
* No state is stuck before every record is written. When a run ends the
  model starts a new one, so a state without a way out is a deadlock.

The model leaves out the conversion and blend arithmetic and the source
color, so the two copies of converter stage 2 are not modelled. It also
leaves out the L2 channels (a fill or an eviction takes one edge per word),
the equal bits, coverage finer than one row, and core reset, including the
reset of the prefetch valid flop. The tile-slot model covers the L2 side and
core reset, and the minimum reset lengths are the specification's. The model
does not count edges from acceptance, so the fixed latency is left to the
bench. The queue has two entries, so that it fills at three records and the
credit count stops the port.

Results
-------

All figures are from one run of ``make model`` on the revision 2 models, with
the build folder outside the checkout. Clean configurations ran on four
threads and fault runs on one, while other jobs used the machine.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 44

   * - Configuration
     - States
     - Time
     - Result
   * - ``tile_slot``
     - 12,584,624
     - 123 s
     - No error
   * - ``tile_slot_strays``
     - 468,999
     - 16 s
     - No error
   * - ``issue_pipeline``
     - 8,040,350
     - 58 s
     - No error
   * - ``issue_pipeline_lanes8``
     - 7,159,158
     - 43 s
     - No error
   * - ``tile_slot_r1``
     - 206
     - 0 s
     - R1 found, 5 rules
   * - ``tile_slot_r7``
     - 44,382
     - 1 s
     - R7 found, 17 rules
   * - ``issue_pipeline_r3``
     - 3,042,459
     - 79 s
     - R3 found, 20 edges
   * - ``issue_pipeline_r4``
     - 1,636,818
     - 40 s
     - R4 found, 14 edges
   * - ``issue_pipeline_r14``
     - 3,421,228
     - 83 s
     - R14 found, 21 edges
   * - ``issue_pipeline_r15``
     - 154
     - 0 s
     - R15 found, 3 edges

States of a fault run are those explored before the error. The whole target
took 476 s. With the liveness proof on, ``tile_slot`` took 220 s to 370 s in
an earlier run, depending on the machine's load, which is why it is left to
the smaller configuration.

The deadlock and liveness checks were each seen to fail once on a scratch
copy of the tile-slot model in which the L2 ignores requests for one tile:
the waiting invariant fails after four rules in ``tile_slot``, and both the
deadlock check and the liveness property fail in ``tile_slot_strays``. The
pipeline model's deadlock check was seen to fail on a scratch copy of
``issue_pipeline_r15`` without the credit invariant: two bypassed records
take both credits, ``se_ready`` stays low and the third record is never
accepted (28 edges).

Faults
------

Each fault of the design review that concerns these protocols is a value of
``FAULT``. The fault runs use one thread, so that the search is breadth first
and each trace is a shortest one. The pipeline faults run at four lanes.

.. list-table::
   :header-rows: 1
   :widths: 8 32 32 28

   * - Fault
     - Counterexample
     - First check that fails
     - Bench run that replays it
   * - R1
     - One clear color for all slots. The L2 holds a cleared tile, a pixel
       misses on it, and the clear fill comes back in the applied color
       (5 rules).
     - A fill leaves the slot equal to the reference.
     - ``clear``
   * - R3
     - The sequencer and the commands wait for an empty scoreboard. One pixel
       issues at edge e and an apply is raised at e + 6. The scoreboard is
       empty from e + 7, so the apply acts at e + 8, two edges before the
       pixel's last write (20 edges). A miss behind the write meets the
       same condition.
     - A command acts only when every accepted record has been written.
     - ``tiles`` (a miss behind a write to the victim at each spacing) and
       ``commands`` (records queued ahead of each command)
   * - R4
     - The hold gates the issue valid flop. The issue register's own valid
       bit makes the read port busy, so the hold keeps the valid bit set and
       the single pixel issues again at the next edge (14 edges).
     - No pixel issues twice.
     - ``hazard``
   * - R7
     - Core reset leaves the L2 ends running. Tile 0 is filled and written,
       a flush starts its eviction, the L2 takes beat 0, and the core is
       reset. The next miss on tile 0 requests it while the L2 still holds
       the cut eviction (17 rules).
     - A fill is never requested for a tile whose eviction has not reached
       the L2.
     - ``core_reset``
   * - R14
     - The bank read register is added alone, so the beat register and the
       write-back address run one stage ahead of the data. Pixel P covers
       row 0 and issues at edge e. Its beat 0 is written at e + 6 with data
       that belongs to no beat of P, and beat 1 with beat 0's data. Pixel Q
       on the same coarse pixel issues at e + 8 and reads the left half of
       row 0 with the wrong version (21 edges).
     - No read sees a stale word.
     - ``workload``, ``hazard`` and the random runs
   * - R15
     - A bypassed record returns no credit. The first record into an empty
       queue takes the bypass and its credit is lost (3 edges). Without the
       invariant the port stops for good once the bypasses have taken every
       credit.
     - Every credit is free, held by a record, or on its way back.
     - The directed queue run of 70 back-to-back records into an empty
       queue, and of records one cycle apart, checking ``se_ready``

Findings and decisions
----------------------

The tile-slot model found no fault in the plan. The pipeline model found one
in the revision 2 plan, on the bypass condition, and it is fixed in the design
as the first point below. The models fix the following points, on which the
plan was silent or could be read more than one way. Each is also the design's
behaviour.

* The bypass needs the prefetch register free, or loading the head at the
  same edge, besides an empty queue and read stage. With the queue and read
  stage alone as the condition, record 1 waits in the prefetch register
  behind a head held by a miss, record 2 arrives at the empty queue and
  overwrites it, and record 2 reads the word that record 1 never writes
  (17 edges, on a scratch copy with that condition).
* The drain before a command includes the prefetch register. Without it an
  apply acts while a record waits there (4 edges, on a scratch copy).
* A registered lookup must be marked not valid at the edge at which a fill
  request or a fill's end changes the slot. Kept valid, it differs from a
  direct lookup of the held head (11 edges, on a scratch copy).
* Seven scoreboard entries at four lanes and six at eight are the least that
  pass. One fewer gives a stale read at both sizes. At four lanes the
  shortest case is a fast clear followed by two pixels on one coarse pixel
  seven edges apart, where the second reads the left half of a row while
  the first one's right half write drops the clear bit at the same edge
  (38 edges, on a scratch copy). At eight lanes it takes 19 edges.
* A bypassed record enters the prefetch register at edge 1 and the head at
  edge 2, as in the specification, section Pipeline. A record that passes
  through the queue reaches the head two edges later, which happens only
  while an earlier record waits at the prefetch register or the head.
* Eviction flow control is by credit. A read is issued only against a free
  skid-buffer entry, so no beat is lost or repeated for any pattern of
  ``l2_evict_ready``, whatever the delay of the ready path. The buffer's depth
  then sets the eviction rate only.
* The fill request follows the transfer of the eviction's last beat at the
  ``l2_evict`` port, not its read from the banks.
* The victim stays valid and resident through its eviction and is made
  invalid when the fill request is sent. It becomes valid with the new tile
  address at the last fill beat, or at the clear beat.
* A fill beat is taken only when a fill is outstanding and its tile and beat
  index are the next expected ones. A clear beat is taken only as beat 0. A
  stray beat that matches the tile and the next index cannot be told from a
  real one, so the L2 slice must never send one.
* A flush evicts the dirty slots one after another, each only after the
  previous one's last beat has been transferred, and makes all slots invalid
  at the end.
* A record at the head whose tile misses is served before a pending command
  acts, since it was accepted before the command.
* ``se_ready`` is registered, so a record can still be accepted at the edge
  after the core sees a command. That record is drained and processed before
  the command, which lies within the cut-point rule of the interface
  specification, section Commands.
* The drain condition must include the issue register. A pixel in the issue
  register has not yet entered the retire count.
* The scoreboard may compare tile addresses or slots with the same result,
  because no tile changes slot while a pixel is in flight. The design
  compares tile addresses, so the compare does not wait for the tile lookup.
