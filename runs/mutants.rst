Mutants and coverage
====================

``signoff run signoff/banksia_rop.toml --only lock,design,bench,coverage,mutants`` on the
four-lane RTL. The first run left six survivors. A check in ``core_reset`` that
STATUS.resident and DROPPED read 0 while the core domain is in reset caught two of
them (26 and 28).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the status check
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - lines
     - 99.68%
     - 99.68%
   * - branches
     - 99.28%
     - 99.28%

After the hazard-loop change (lookup ahead of the head register) the same run on
commit ``01d8614`` caught 28 of 30 and 19 of 20, with 99.69% of lines and 99.31% of
branches. Its survivors were 8 (the alignment bit below, renumbered), 12 (bit 2 of
the retire count stuck at 0: at four lanes at most three pixels are in flight, so
the bit is never set) and 109 (``sequencer_busy`` stuck at 0, below).

The four survivors of the first run were read against the RTL and judged to change
nothing at the ports. The tool's own proof did not decide any of them within its
time, so they stay survivors, and the reasoning below is not a proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 9
     - ``scaled[7]`` stuck at 1 in the alpha channel's alignment shift
     - the bit only reaches the sticky bit, which matters only at an exact tie with
       an even integer part; the only tie below 1.0 is 0.5 (127.5, odd), so no
       rounded result changes (all 65,536 inputs simulated on the alignment unit)
   * - 23
     - the converter's stage-1 clock-gate enable stuck at 1
     - stage 2 loads only at the edge after an issue, when stage 1 holds the issued
       color with or without the extra loads; the tool's proof reported a difference
       from frame 0, which was not traced to a port
   * - 107
     - ``sequencer_busy`` stuck at 0
     - every reader of the signal is already qualified by the sequencer's idle state
       or by the held head record
   * - 108
     - bit 2 of ``credit_count - 1`` stuck at 0
     - the eviction credit stays in 0 to 4 by the RTL's own assertion, so a
       decremented credit is 0 to 3 and bit 2 is always 0

Not checked: STATUS.resident and DROPPED reading 0 after a fabric reset alone,
until the first status copy arrives, since that window overlaps the first
transfer allowed after the release.
