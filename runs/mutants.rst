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
     - before
     - after
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - lines
     - 99.69% (644 of 646)
     - 99.69% (644 of 646)
   * - branches
     - 99.31% (288 of 290)
     - 99.31% (288 of 290)

Before is ``--only mutants`` on commit ``8b9b82f`` and ``--only coverage`` on
commit ``f8ca682``, which has the same RTL and testbench. After is ``--only
bench,coverage,mutants`` on commit ``8b9b82f`` with the testbench change below
not yet committed. The lines left out are the directory sequencer's default
state (``banksia_tile_directory.sv`` 191 and 192) and the branch in which the
command state machine waits in its release state for the request to fall
(``banksia_command_control.sv`` 69).

The testbench change is in ``core_reset``. After the core reset in each cycle of
a fill, the L2 slice now offers two stray beats inside the fill that follows,
half of them with the tile's own address and another beat index, as beats of
the cut fill would arrive. The block must drop and count them. The change was
made for the fault ``r7_stray_beats_taken`` of the sign-off configuration,
which ``core_reset`` did not catch before. Mutant 108 (``port_tile ==
l2_req_tile`` stuck at 1) is now caught first by ``core_reset``, and every other
verdict is as before.

Survivors
---------

Both runs left the same three survivors. Each changes no output of the block,
and each is shown so by a proof, since no test can catch it. The tool's own
analysis did not decide them within its time limit, so they still count as
survivors in its figures.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - mutant
     - change
     - why no output changes
     - proof
   * - 8
     - bit 15 of the alignment shifter's input (``scaled[7]``) stuck at 1 in
       the alpha channel of the converter
     - The bit lands below the round bit at every shift, so it can only set the
       sticky bit. The sticky bit decides the rounding only at an exact tie
       with an even integer part, and no FP16 value in [0, 1) times 255 gives
       one (the only tie is 0.5, which gives 127.5).
     - ``rounding.ys``: the rounded result of the original and the mutant
       alignment is equal for every 16-bit input (SAT, no model found).
   * - 12
     - bit 2 of the value loaded into the retire count stuck at 0
     - At four lanes a pixel holds the read port for four cycles and retires
       eight cycles after its issue flop is set, so the count plus the
       issuing pixel less the retiring one never exceeds 2.
     - ``retire_count.sby``: bit 2 of that value is never set (PASS).
   * - 109
     - ``sequencer_busy`` stuck at 0 at the command control's input
     - The directory reads ``miss_start`` only in its idle state, where the
       sequencer is not busy. A command waiting to drain never sees an idle
       queue while the sequencer is busy, because a miss keeps its record in
       the head register and the hold stops its issue until the fill ends.
     - ``sequencer_busy.sby``: a second command control with the input held
       at 0 and a second directory behind it give the same outputs as the
       original pair in every cycle (PASS).

The proofs run from the repository root, and ``build/proofs`` is scratch:

.. code-block:: sh

   yosys -s tests/cases/mutants/rounding.ys
   sby -f -d build/proofs/retire_count tests/cases/mutants/retire_count.sby
   sby -f -d build/proofs/sequencer_busy tests/cases/mutants/sequencer_busy.sby

The first ended with ``SAT proof finished - no model found: SUCCESS!`` in under
a second, the second with ``DONE (PASS, rc=0)`` in 2 s and the third with
``DONE (PASS, rc=0)`` in 4 minutes 20 seconds (abc pdr, one thread).

The sequential proofs cut the design at the modules they name (hazard tracker,
issue unit and write-back for mutant 12; input queue, hazard tracker, command
control and tile directory for 109), and every input at the cut is free in
every step, so they cover more behaviour than the block can show. The queue
macros' read data is free as well (``regfile_formal.v``). The clock gates are
the latch model of ``tests/cases/scan_shift_icg.sv``, with the clock generated
by ``formal_clock.v`` and ``multiclock on``. Reset is held over the first two
rising edges, flops without reset start from any value (alike in both copies
of the miter), and the RTL's own assertions are removed, since they assume
inputs that the cut leaves free. No proof covers a 64-bit sum, so smtbmc with
z3 was not needed.

Each proof was seen to fail on a bad input. The rounding miter fails on the
alignment unit's own outputs (half 0x3026, where only the sticky bit differs),
and with bit 22 of the shifter input stuck at 1 in place of bit 15. The retire
count proof fails at step 13 when it asserts that the loaded value never
reaches 2, so the cut does reach two pixels in flight. The sequencer proof fails
at step 49 when the hazard tracker's ``sequencer_busy`` input is held at 0, and
at step 11 when ``miss_start`` itself is compared.

Earlier runs
------------

The first run on the four-lane RTL left six survivors, 26 of 30 and 18 of 20
caught. A check in ``core_reset`` that STATUS.resident and DROPPED read 0 while
the core domain is in reset caught two of them (26 and 28). After the hazard
loop change (lookup ahead of the head register) the run on commit ``01d8614``
caught 28 of 30 and 19 of 20 with the three survivors above, whose reasoning
then rested on reading the RTL alone.

Not checked: STATUS.resident and DROPPED reading 0 after a fabric reset alone,
until the first status copy arrives, since that window overlaps the first
transfer allowed after the release.
