Surviving mutants of the lane
=============================

Four mutants survive the sign-off command's mutants check: lane 14, 95 and 102, and top 109, which
is the lane's merge unit in lane 2. All four are now proved equivalent to the RTL. Lane 95 needs no
rule on the inputs, while lane 14, lane 102 and top 109 are proved under rules that the engine
interface places on the lane's inputs. Without those rules lane 102 and top 109 do change an output,
but only after inputs for which the specification gives no expected result, so no test written from
it can catch them. The scenarios are for the testbench writers and are not repeated here.

The proofs run on the working tree of ``bc2581a`` with ``make mutant-proofs``, which calls
``scripts/mutant_proof.py`` with the mutants of ``scripts/mutant_proofs.json``.

How the proof works
-------------------

Each mutant is a one-line edit of a copy of the RTL, the same change that the sign-off command made
to the design it read. Yosys reads both copies, flattens them and cuts them at every flip-flop and
at the five SRAM macros. The miter starts both designs from one power-up state and holds ``rst_n``
low for the first 16 cycles, as the engine interface requires (Engine interface, Lane ports). After
that all inputs are free, resets included, unless a rule of the interface restricts them.

A register that the mutation might change is listed under ``differ`` and gets a copy of its own in
the mutant. Every other register of the mutant reads the original's, and the miter asserts that
both designs give it the same next value. It also asserts the same outputs and the same SRAM writes.
Where the two designs read different SRAM words, or only one of them reads, the mutant's read data
is free, because the specification calls it unknown. Lemmas are further assertions on the
original's registers, or on how a copy relates to the original, needed to make the claim inductive.
SBY checks the base case by bounded model checking of the AIG from power-up and the inductive step by
SMT, both to depth 12. A pass of both proves the outputs equal in every cycle.

Registers far from the mutation can be left free, which makes them arbitrary inputs shared by both
designs. The script refuses to leave free any register whose next value can depend on the mutated
file, because sharing such a register would hide a difference.

Where a register's next-value logic is the same in both designs (the script compares a structural
digest of the two cut netlists) and every register that this logic reads agrees between them, the
mutant's next value is the original's. The miter now says so directly. This changes no value in
any cycle, but it spares the solver from proving two copies of the same logic equal, which it could
not do for the multiply-add's 24-bit multiplier (see Lane 102).

A proof that takes input rules also lists input sequences that the rules must still allow, and a
cover run after the proof has to reach each of them. The rules of lane 102 and top 109 are thus seen
to admit a whole frame after reset and what normally follows it.

Results
-------

================  ==========================================  ===============================  =============
Mutant            Change                                      Verdict                          Time (s)
================  ==========================================  ===============================  =============
lane 14           first operand's exponent bit 29 read as 0   equivalent, interface order      9 + 5
                  in the multiply-add's zero test
lane 95           head 3's accumulator written by every head  equivalent from reset            11 + 32
lane 102          log-sum-exp issue enable stuck at 1         equivalent, interface frames     12 + 9 + 12
                                                              and starts
top 109           merge own-list fill enable stuck at 1       equivalent, interface frames     13 + 17 + 13
lane 101          head 2's accumulator never written          different (control of lane 95)   8
lane 100          merge maximum word never taken              different (control of lane 14)   9
lse-max-swapped   merge maximum word takes the smaller one    different (control of lane 102)  14
merge-own-repeat  own-list head reloaded with the rank sent   different (control of top 109)   14
================  ==========================================  ===============================  =============

Times are the base case, the inductive step and the cover run. The whole target took 4 min 18 s on
one thread, with the two Yosys reads of each mutant::

  lane-14: proved equivalent by k-induction of depth 12 (base case 9 s, step 5 s)
  lane-95: proved equivalent by k-induction of depth 12 (base case 11 s, step 32 s)
  lane-101: different, from power-up the mutant's next value of u_dot.u_accumulator.total[2] differs
  from the original's in cycle 0 (8 s)
  lane-100: different, from power-up the mutant's next value of u_lse.operand_greater differs from
  the original's in cycle 0 (9 s)
  lane-102: proved equivalent by k-induction of depth 12 (base case 12 s, step 9 s)
  lane-102: the input rules allow the sequence under reach, reached in cycle 56 (12 s)
  top-109: proved equivalent by k-induction of depth 12 (base case 13 s, step 17 s)
  top-109: the input rules allow the sequence under reach, reached in cycle 56 (13 s)
  lse-max-swapped: different, from power-up the mutant's next value of mg_out_data differs from the
  original's in cycle 1 (14 s)
  merge-own-repeat: different, from power-up the mutant's next value of mg_out_data differs from the
  original's in cycle 1 (14 s)
  mutant-proof: 8 mutants, every verdict as expected

Input rules
-----------

Each rule is one that the interface text states, and the proofs that take it are listed with it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Rule on the lane's inputs
     - Proofs
     - Interface text
   * - ``rst_n`` low for 16 cycles or more
     - 14
     - "``rst_n`` must be low for at least 16 cycles with ``clk`` running." (Engine interface,
       Lane ports)
   * - A legal ``ctl_hidden`` and ``ctl_rows`` with every ``ctl_start``
     - 14
     - ``ctl_hidden`` is "H (256 to 4,096, a multiple of 32)" and ``ctl_rows`` "Rows of this lane
       (1 to 1,024)", valid in the cycle of ``ctl_start`` (Lane ports, step 1)
   * - A start only before the first step or while ``sts_final`` is high
     - 14
     - Lane ports, steps 1 to 5 in that order
   * - Slices only in an open step before ``sts_final``
     - 14
     - Lane ports, step 3
   * - Merge words only while ``sts_final`` is high
     - 14
     - "After ``sts_final``, the merge frame enters as 40 words" (Lane ports, step 5)
   * - A frame is 40 words on consecutive cycles with ``mg_in_first`` on word 0 alone. A reset may
       cut a frame, and the next word after it starts a new one.
     - 102, 109
     - "the merge frame enters as 40 words on 40 consecutive cycles with ``mg_in_first`` on word
       0" (Lane ports, step 5), and ``mg_in_first`` means "Word 0 of a frame" (Lane ports table)
   * - No ``ctl_start`` in the cycle of a frame word or between two words of a frame
     - 102
     - ``ctl_hidden`` and ``ctl_rows`` "stay unchanged until the step's merge has ended" (Lane
       ports, step 1), and the core "rejects a START that arrives before its current step has
       ended its merge" (Requests that meet)

The last rule is weaker than the interface's, which also keeps a start out of the time between
``sts_final`` and the frame and out of the four cycles in which the output frame finishes. The
frame rule of top 109 is exactly the frames that the top's loader sends to lane 0 and that each lane
passes east, so the proof on the lane covers lane 2 of the top.

Lane 95
-------

Lane 95 is proved with no rule on the inputs. Blocks close in groups of heads 0 to 3, so head 3 reads
its accumulator only after its own last result, and the row logits are taken only with
``row_valid``. A reset or a start that cuts a group can leave another head's sum in head 3's
accumulator. The next group is then a row's first block, or the row's logits are non-finite, in
which case the log-sum-exp skips them and the candidate unit qualifies none while every list is
empty. Fifteen registers may differ (head 3's accumulator, the adder's ten pipeline registers, head
3's row value in the log-sum-exp and three registers of the candidate unit), and 20 lemmas carry the
argument: the order of the groups from the close stages to the adder, the candidate unit's one-hot
phase, and what holds after a cut group.

Lane 14
-------

Lane 14 is proved under the first five rules of the table. The lemmas say that every non-empty
head's sum is at least 1.0 and that the multiply-add's operand registers are consistent. The earlier
argument, that the first operand never has biased exponent 64, is wrong: an incoming s word between
2^-63 and 2^-62 reaches it (seen in simulation with 0x20000000). The output is still the same,
because the addend is then the lane's own sum of at least 1.0 and the original also returns it.
Without these rules, a merge word that meets a row update can leave a power-up value in an unused
head's sum, after which a frame with a zero sum word shows the mutant. We found that chain by reading
the design and did not simulate it.

Lane 102
--------

With the issue enable stuck at 1, the issue counter runs on once a row's pending heads are done, so
the operand register loads another head's logit and maximum. The subtractor, exp unit and
multiply-add compute on that every cycle, and 56 registers may differ. Their results are used only
with an update in flight or with a merge word at its place in the frame. While a row is pending the
two counters agree, and a merge maximum word overrides the operand register, so both designs agree
at those places. The outgoing maximum word is taken from ``max_result`` two cycles after the maximum
word is seen and the sum word from the multiply-add, selected by ``result_merge``. A start clears
``result_merge``, so a start in the cycle of input word 38 or 39 lets output word 39 leave with the
mutant's ``max_result``, which is what simulation showed. The start rule keeps that out.

The 28 lemmas say when each of the mutant's registers must agree with the original's: the issue
counter while a row is pending, each pipeline stage of the subtractor and exp unit while it carries
an update (``update_valid``) or the maximum word of the frame (the west register at slot 1 to 9 of
the same head), and the multiply-add while ``result_update`` or ``result_merge`` is set. Three tie
the merge unit's word count to a monitor of the frame and two say that no start is on its way in a
frame.

Top 109
-------

With the fill enable stuck at 1, the merge unit writes its own-list buffer in every cycle, not only
in the cycle after a list read. Rank r of a head is read from the SRAM while slot r sits in the west
register, written the cycle after and read by the compare no earlier than the cycle after that. The
extra writes go to rank 0 after slot 8, rank 1 after slot 9 and rank 0 between frames, and the next
head fills those ranks again before it reads them. Only ``own`` and ``own_head`` may differ. A frame
that is cut after 8 words leaves the word count at slot 8, so the next frame's words are taken at the
wrong places and the extra writes land on ranks that are then read (six candidate words of head 0
changed in simulation). The frame rule keeps that out.

Twelve lemmas carry the argument: three tie the word count, head and the west register's valid and
first flags to the frame monitor, one says that ``own_head`` agrees while a compare will use it
(``stage3_candidate``, or ``stage2_candidate`` without a reload), and eight say which rank of the
buffer must agree at each slot of the west register.

Controls
--------

Each control is a mutant run with the settings, rules and lemmas of the proof named beside it, and
it must be shown different. All four are caught by the lane testbench. We ran the two new ones with
the simulator on the merge test, which passes on the RTL: lse-max-swapped fails it with 36 errors,
the first in frame word 0 of ``lane_basic``, and merge-own-repeat with 75, the first in frame word 4
of the same case. Each changes a register that its proof lets differ (``max_result`` for lane 102,
``own_head`` for top 109), so the lemmas on those registers are seen not to hide a difference. All
four break an assertion in cycle 0 or 1, from a power-up state in which the two designs compute
different next values.

We also ran each new setting once without its rules and lemmas, with the base case to a depth that
reaches past a frame (one-off runs, not in the target). Lane 102 without the start rule is shown
different at depth 64 after 160 s: starts in the cycles of frame words 4 and 8 change
``mg_out_data`` in cycle 28. Top 109 without the frame rule shows no difference in 48 cycles (321 s).
That is expected, because the candidate unit hands the merge 0 outside a list read unless a list
holds entries, and 0 is also what an empty list reads, so the mutant's extra writes change the
buffer only after a step has filled a list, far beyond that depth.

How the proofs were closed
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mutant
     - Setting
     - Result
   * - top 109
     - frame rule, no lemmas
     - step fails in 32 s on ``mg_out_data``
   * - top 109
     - lemmas on the frame monitor and the buffer
     - step fails in 44 s on the ``own_head`` lemma
   * - top 109
     - ``own_head`` lemma without the reload cycle
     - proved, 18 s + 23 s
   * - lane 102
     - the interface's frame rules, settings not kept (earlier record)
     - step out of 1,500 s
   * - lane 102
     - 26 lemmas, depth 12
     - step out of 1,500 s, 24 min in a window of five cycles
   * - lane 102
     - same, depth 3
     - step fails in 40 s on ``mg_out_data``
   * - lane 102
     - 28 lemmas, depth 3 and 2
     - step out of 900 s and 300 s
   * - lane 102
     - 28 lemmas, next values taken where the logic is the same, depth 12
     - proved, 16 s + 9 s

For top 109 the first step's counterexample started with the frame monitor at 61, outside a frame,
while the merge unit's count stood at slot 4 of head 3 with valid words arriving. No whole frame
reaches that state, but the free start of the induction did, and the monitor itself was free too.
The lemmas on the count fixed it, and the second counterexample only showed that ``own_head`` need
not agree in the cycle in which ``stage2_load`` reloads it.

For lane 102 the counterexample at depth 3 had ``u_ctrl.start_pin`` high in the cycle of frame word 9,
from a start in the cycle before the window, and ``result_merge`` was clear for the sum word that
left. The two start lemmas removed it. After that the solver stalled in a window of two cycles. The
only new work in that window was to show that the mutant's copy of the multiply-add's first stage,
whose 24 by 24 bit multiplier reads the mutant's ``exp_out``, gives the original's product when
``exp_out`` agrees. Taking the original's next value where the logic is the same and its inputs
agree removed that work, and the step closed in a window of two cycles.

Not checked
-----------

The controls diverge at power-up in a register, before the reset, so they show that the miter's
assertions are live but not that an output differs. Lane 102 without its start rule does show the
known difference after reset, but the miter of top 109 was not seen to show the cut frame's
difference, which needs a filled list. The cover runs show one sequence for each set of rules, not
every sequence that the top makes. Top 109 is proved on the lane with the frames that the interface
requires, and that the top's loader keeps them is taken from the interface, not proved on the top's
RTL. Undefined values of the RTL, such as an array read out of range, are read as 0 in both designs.
The chain that shows lane 14 without the interface's order was not simulated.

The team's equivalence checker was tried first, in its sequential mode, on lane 95 against the RTL.
It stopped after 846 s of its 900 s budget with no answer, having found no relation between the two
designs' registers (the tools' notes have the log lines).
