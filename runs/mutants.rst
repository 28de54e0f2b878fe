Mutants and coverage
====================

The mutants check of ``signoff run signoff/banksia_rop.toml`` draws 30 mutants
over all modules and 20 in control logic and runs the eleven bench runs on
each. A mutant survives when every run still passes. The coverage check runs
the same eleven runs once and counts lines and branches of the RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 RTL
     - revision 2 RTL
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - lines
     - 99.69% (644 of 646)
     - 99.70% (662 of 664)
   * - branches
     - 99.31% (288 of 290)
     - 99.34% (299 of 301)

The release 1.1 column is the last run on that RTL,
``--only bench,coverage,mutants`` on commit ``8b9b82f`` with the ``core_reset``
change of the testbench that release 1.1 contains. The revision 2 column is one
run on commit ``213a9bc``, which ended in ``SIGNOFF PARTIAL`` with the four
checks passed:

.. code-block:: sh

   signoff run signoff/banksia_rop.toml --only design,bench,coverage,mutants -j 2

The testbench is the same in both. In the revision 2 run the eleven bench runs
passed with a latency of 13 cycles and 4 cycles a pixel:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 62 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 282 s
   figures: bench_cycles_per_pixel=4 bench_latency_cycles=13 bench_lanes=4

Mutant 2 (bit 1 of a product row register in lane 0 stuck at 0) was proved
equivalent by the tool and replaced.

The lines and branches left out are the same as before: the directory
sequencer's default state (``banksia_tile_directory.sv`` 194 and 195, moved
from 191 and 192) and the branch in which the command state machine waits in
its release state for the request to fall (``banksia_command_control.sv`` 69).

Survivors
---------

The revision 2 run left three survivors. Two are the survivors of release 1.1
under new draw numbers and change no output of the block. The tool's own
analysis did not replace them, so they still count as survivors in its figures.
The third is new and is a gap in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - release 1.1
     - revision 2
     - place and change
     - disposition
   * - 8
     - 10
     - ``banksia_unorm8_align.sv`` 26, bit 15 of the alignment shifter's input
       (``scaled[7]``) stuck at 1 in the alpha channel of the converter
     - Equivalent, by ``rounding.ys``. The bit lands below the round bit at
       every shift, so it can only set the sticky bit. The sticky bit decides
       the rounding only at an exact tie with an even integer part, and no FP16
       value in [0, 1) times 255 gives one (the only tie is 0.5, which gives
       127.5).
   * - 109
     - 109
     - ``banksia_tile_directory.sv`` 201, ``sequencer_busy`` stuck at 0 at the
       command control's input
     - Equivalent, by ``sequencer_busy.sby``. The directory reads
       ``miss_start`` only in its idle state, where the sequencer is not busy.
       A command waiting to drain never sees an idle queue while the sequencer
       is busy, because a miss keeps its record in the head register and the
       hold stops its issue until the fill ends.
   * -
     - 12
     - ``banksia_hazard_tracker.sv`` 69, ``entry_valid[2]`` stuck at 0 in
       ``prefetch_match``
     - Gap, and a directed test is being written for it. The mutant drops the
       compare of a record loaded from the prefetch register with scoreboard
       entry 2, the pixel whose issue flop was set two cycles earlier. Two
       records for the same coarse pixel accepted 4 cycles apart into an
       empty queue meet there, and the second can then issue before the first
       has written its samples. No run of the locked testbench catches it.

Mutant 12 of release 1.1 (bit 2 of the value loaded into the retire count stuck
at 0) is not in the revision 2 draw. Its proof is kept and still passes, so the
mutant is known to be equivalent if a later draw takes it. In revision 2 a
pixel holds the read port for four cycles and retires nine cycles after its
issue flop is set. Pixels issued at t, t + 4 and t + 8 are then in flight
together, and the next can issue at t + 12, after the first has retired at
t + 9. The retire count plus the issuing pixel less the retiring one can
therefore reach 3 (it reached 2 in release 1.1) but never 4, and bit 2 is still
never set.

Proofs
------

The proofs run from the repository root, and ``build/proofs`` is scratch:

.. code-block:: sh

   yosys -s tests/cases/mutants/rounding.ys
   sby -f -d build/proofs/retire_count tests/cases/mutants/retire_count.sby
   sby -f -d build/proofs/sequencer_busy tests/cases/mutants/sequencer_busy.sby

On the RTL of commit ``213a9bc`` the first ended with
``SAT proof finished - no model found: SUCCESS!`` in under a second, the second
with ``DONE (PASS, rc=0)`` in 2 s and the third with ``DONE (PASS, rc=0)`` in
2 minutes 11 seconds (abc pdr, one thread).

The harnesses follow the revision 2 ports. The hazard tracker takes
``prefetch_tile`` and ``prefetch_coarse``, and the directory ``prefetch_tile``,
in place of the queue's read outputs, and the input queue takes ``port_valid``
and ``port_record`` and drives ``record_bypass``, which no unit of the cut
reads. The issue unit drives ``color_load`` and the lane beat register, which
the retire count does not depend on. The write-back pipeline is one stage
longer inside the unit, so its ports are unchanged.

The sequential proofs cut the design at the modules they name (hazard tracker,
issue unit and write-back for the retire count, and input queue, hazard
tracker, command control and tile directory for mutant 109), and every input at
the cut is free in every step, so they cover more behaviour than the block can
show. The queue macros' read data is free as well (``regfile_formal.v``). The
clock gates are the latch model of ``tests/cases/scan_shift_icg.sv``, with the
clock generated by ``formal_clock.v`` and ``multiclock on``. Reset is held over
the first two rising edges, flops without reset start from any value (alike in
both copies of the miter), and the RTL's own assertions are removed, since they
assume inputs that the cut leaves free. No proof covers a 64-bit sum, so smtbmc
with z3 was not needed.

Each proof was seen to fail on a bad input on commit ``213a9bc``:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - proof
     - bad input
     - result
   * - ``rounding.ys``
     - the miter on the alignment unit's own outputs
     - model found at half 0x3800, where only the sticky bit differs
   * - ``rounding.ys``
     - bit 22 of the shifter input stuck at 1 in place of bit 15
     - model found
   * - ``retire_count.sby``
     - the loaded value asserted never to reach 3
     - fails at step 21, so the cut does reach three pixels in flight
   * - ``sequencer_busy.sby``
     - the hazard tracker's ``sequencer_busy`` input held at 0
     - fails at step 25 on the drain condition
   * - ``sequencer_busy.sby``
     - ``miss_start`` itself compared between the pairs
     - fails at step 9

Earlier runs
------------

The first run on the four-lane RTL left six survivors, 26 of 30 and 18 of 20
caught. A check in ``core_reset`` that STATUS.resident and DROPPED read 0 while
the core domain is in reset caught two of them. After the hazard loop change
(lookup ahead of the head register) the run on commit ``01d8614`` caught 28 of
30 and 19 of 20 with the three survivors of release 1.1. A later change to
``core_reset`` made the L2 slice offer stray beats inside the fill that follows
a core reset, for the fault ``r7_stray_beats_taken``, and left every verdict as
it was except that mutant 108 (``port_tile == l2_req_tile`` stuck at 1) was
then caught first by ``core_reset``.

STATUS.resident and DROPPED reading 0 after a fabric reset alone, until the
first status copy arrives, is not checked, since that window overlaps the first
transfer allowed after the release. Mutant 12 of revision 2 is not caught until
the directed test is in the sign-off configuration.
