Surviving mutants of the lane
=============================

Four mutants survive the sign-off command's mutants check: lane 14, 95 and 102, and top 109, which
is the lane's merge unit in lane 2. We settle each one either with a proof that the mutant changes no
output of the lane from reset, or with an input scenario after which an output differs. The scenarios
are for the testbench writers and are not repeated here. In short, lane 102 and top 109 show only
after inputs that the engine interface rules out, and the specification gives no expected output for
those inputs.

The proofs run on the working tree after ``4f1dd59`` with ``make mutant-proofs``, which calls
``scripts/mutant_proof.py`` with the mutants of ``scripts/mutant_proofs.json``.

How the proof works
-------------------

Each mutant is a one-line edit of a copy of the RTL, the same change that the sign-off command made
to the design it read. Yosys reads both copies, flattens them and cuts them at every flip-flop and
at the five SRAM macros. The miter starts both designs from one power-up state and holds ``rst_n``
low for the first 16 cycles, as the engine interface requires (Engine interface, Lane ports). After
that all inputs are free, resets included.

A register that the mutation might change is listed under ``differ`` and gets a copy of its own in
the mutant. Every other register of the mutant reads the original's, and the miter asserts that
both designs give it the same next value. It also asserts the same outputs and the same SRAM writes.
Where the two designs read different SRAM words, or only one of them reads, the mutant's read data
is free, because the specification calls it unknown. Lemmas are further assertions on the
original's registers, needed to make the claim inductive. SBY checks the base case by bounded model
checking of the AIG from power-up and the inductive step by SMT, both to depth 12. A pass of both
proves the outputs equal in every cycle.

Registers far from the mutation can be left free, which makes them arbitrary inputs shared by both
designs. The script refuses to leave free any register whose next value can depend on the mutated
file, because sharing such a register would hide a difference.

Results
-------

=========  ==========================================  ============================  =============
Mutant     Change                                      Verdict                       Time (s)
=========  ==========================================  ============================  =============
lane 14    first operand's exponent bit 29 read as 0   equivalent, interface order   27 + 17
           in the multiply-add's zero test
lane 95    head 3's accumulator written by every head  equivalent from reset         34 + 100
lane 102   log-sum-exp issue enable stuck at 1         different, start in a frame   simulation
top 109    merge own-list fill enable stuck at 1       different, restarted frame    simulation
lane 101   head 2's accumulator never written          different (control)           29
lane 100   merge maximum word never taken              different (control)           31
=========  ==========================================  ============================  =============

Times are the base case plus the inductive step. The whole target took 4 min 54 s on one thread,
with the two Yosys reads of each mutant::

  lane-14: proved equivalent by k-induction of depth 12 (base case 27 s, step 17 s)
  lane-95: proved equivalent by k-induction of depth 12 (base case 34 s, step 100 s)
  lane-101: different, from power-up the mutant's next value of u_dot.u_accumulator.total[2] differs
  from the original's in cycle 0 (29 s)
  lane-100: different, from power-up the mutant's next value of u_lse.operand_greater differs from
  the original's in cycle 0 (31 s)
  mutant-proof: 4 mutants, every verdict as expected

Lane 95 is proved with no rule on the inputs. Blocks close in groups of heads 0 to 3, so head 3 reads
its accumulator only after its own last result, and the row logits are taken only with
``row_valid``. A reset or a start that cuts a group can leave another head's sum in head 3's
accumulator. The next group is then a row's first block, or the row's logits are non-finite, in
which case the log-sum-exp skips them and the candidate unit qualifies none while every list is
empty. Fifteen registers may differ (head 3's accumulator, the adder's ten pipeline registers, head
3's row value in the log-sum-exp and three registers of the candidate unit), and 20 lemmas carry the
argument: the order of the groups from the close stages to the adder, the candidate unit's one-hot
phase, and what holds after a cut group.

Lane 14 is proved under five rules of the engine interface (Engine interface, Lane ports): resets of
16 cycles or more, a legal ``ctl_hidden`` and ``ctl_rows`` with every ``ctl_start``, a start only
before the first step or while ``sts_final`` is high, slices only in an open step before
``sts_final``, and merge words only while ``sts_final`` is high. The lemmas say that every non-empty
head's sum is at least 1.0 and that the multiply-add's operand registers are consistent. The earlier
argument, that the first operand never has biased exponent 64, is wrong: an incoming s word between
2^-63 and 2^-62 reaches it (seen in simulation with 0x20000000). The output is still the same,
because the addend is then the lane's own sum of at least 1.0 and the original also returns it.
Without these rules, a merge word that meets a row update can leave a power-up value in an unused
head's sum, after which a frame with a zero sum word shows the mutant. We found that chain by reading
the design and did not simulate it.

Each control is a mutant that the testbench catches, run with the settings and lemmas of the proof
beside it. Both break an assertion in the first cycle, from a power-up state in which the two designs
compute different next values for a register.

Not equivalent
--------------

Lane 102 and top 109 were checked by simulating the original and the mutant with the lane
testbench's tasks in a build folder, on the case ``lane_basic``, and comparing every output in every
cycle.

* Lane 102: a ``ctl_start`` in the cycle of input word 38 or 39 of the frame changes output word 39
  (0x00004080EB7C in the original, 0x000042367C92 in the mutant). The interface allows the next start
  only after the merge has ended.
* Top 109: the first 8 words of a frame followed at once by a whole frame change six candidate words
  of head 0. A frame must be 40 consecutive words with ``mg_in_first`` on word 0 alone. The top's
  loader always sends whole frames.

A proof of lane 102 under the interface's frame rules was tried and its inductive step ran out of its
1,500 s. Neither 102 nor 109 is proved equivalent under those rules.

The team's equivalence checker was tried first, in its sequential mode, on lane 95 against the RTL.
It stopped after 846 s of its 900 s budget with no answer, having found no relation between the two
designs' registers (the tools' notes have the log lines).

Not checked
-----------

The controls diverge at power-up in a register, before the reset, so they show that the miter's
assertions are live but not that an output differs. Undefined values of the RTL, such as an array
read out of range, are read as 0 in both designs. The chain that shows lane 14 without the
interface's order was not simulated.
