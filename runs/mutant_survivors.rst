Surviving mutants
=================

Sign-off's mutation check passed its bars on route-9 (signoff-4) with four survivors.
Each was applied by hand to a copy of the RTL outside the repository and run through all twelve bench runs, and the specification was read for what the ports must show in its case.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 94 (control)
     - bit 0 of the upper half of lane 3's predicate 5 hit counter held at 0
     - caught: the wrap run now carries that counter to 65,592 and reads every ``HITS`` back (0x00000038 read, 0x00010038 expected)
   * - 24 (all)
     - ``u_lane0.u_trigger.hop1`` without its reset
     - survives: the flag stage loads the already cleared stage before it at the first clock edge inside the reset, which the reset synchronizer guarantees, and the next stage stays in reset past that edge; a new case in the resets run resets the core with flags in flight and passes with the mutant
   * - 13 (all)
     - the self-test hold term left out of lane 3's watermark
     - survives: the watermark differs after a self-test (0x1de6 against 0x1dcb), but the merge reads only enabled lanes' watermarks, and enabling clears them a cycle later while the merge is empty
   * - 109 (control)
     - ``s3_valid`` held at 1 where stage 4 takes its data
     - survives: stage 4's data differs only when stage 3 took a record while held, and stage 4 is then invalid and loaded again before it is used

The run after the change (signoff-mut2, ``--only lock,design,bench,mutants,coverage``) caught 28 of 30 mutants in all modules and 19 of 20 in control logic, with 3 of each proved equivalent, and the twelve bench runs took 12.3 s together.
Survivors 13, 24 and 109 stay listed: no test at the ports under the interface's rules was found that shows them.

Release 1.1
-----------

The mutation check of the 1.1 configuration ran on the patched RTL with the 1.1 bench (sign-off run signoff-eco1-1, and ``--only lock,design,bench,mutants,coverage`` beside it).
It caught 28 of 30 mutants in all modules and 20 of 20 in control logic, with 3 of each proved equivalent, and coverage was 100% of lines (1,065) and branches (444).
Mutant 31, a ``PRED_CTRL`` read line that sets bit 1 in every read, was drawn in the new logic and caught by the trigger run.
With the hand-over phase added to the trigger run (commit 1f82f6a, ``--only lock,design,bench,mutants,coverage`` in the work tree), the same draw gave the same outcome: 28 of 30 and 20 of 20 caught, the same survivors and the same coverage, in 929 s for the mutants.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 13 (all)
     - the self-test hold term left out of lane 3's watermark
     - survives, as in 1.0: the trigger-only bit does not touch the watermark, which moves for every record that leaves L6, stored or not
   * - 24 (all)
     - ``u_lane0.u_trigger.hop1`` without its reset
     - survives, as in 1.0: the flag pipe is the same in 1.1
   * - 109 (control)
     - ``s3_valid`` held at 1 where stage 4 takes its data
     - set aside by the sign-off command's rule as changing only a RAM's idle pins, unused reads or the order of words, so it is no longer counted; the reason given for 1.0 still holds

Release 1.3
-----------

The mutation check of the 1.3 configuration ran on the patched RTL of 1.3 with its bench, in the work-tree sign-off signoff-eco3-1 of layout eco3-6 (the RTL and bench are those of every 1.3 layout).
It caught 29 of 30 mutants in all modules and 19 of 20 in control logic, and coverage was 100% of lines (1,072) and branches (448).
The draw took no mutant in the new ``STATUS`` logic.
Five mutants of it, applied by hand to a copy of the 1.3 RTL outside the repository and run through the status run, were caught but one: a clear on any ``STATUS`` write, a set at level 511, no clear at all and a lost reset were caught, and a clear that wins over a set in one cycle survived.
While the buffer stays full, the next cycle sets the bit again whichever of the two wins, so the ports show no difference, and the bench can check only that a clear written while the buffer is full does not stick; the equivalence proofs of the 1.3 netlist against the patched RTL cover the order.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 13 (all)
     - the self-test hold term left out of lane 3's watermark
     - proved equivalent by the command in this run, where it survived in 1.0 to 1.2; its proof ends within a time budget, so the outcome can change with the machine's load, and it stays listed
   * - 24 (all)
     - ``u_lane0.u_trigger.hop1`` without its reset
     - survives, as in 1.0 and 1.1
   * - 109 (control)
     - ``s3_valid`` held at 1 where stage 4 takes its data
     - drawn and counted again in this run (mutant 104 was set aside by the command's rule instead), and survives, for the reason given for 1.0

Release 1.4
-----------

The mutation check of the 1.4 configuration ran on the patched RTL of 1.4 with its bench, the disable and circle runs included, in the release run signoff-16.
It caught 28 of 30 mutants in all modules and 19 of 20 in control logic, with 3 of each proved equivalent, and coverage was 100% of lines (1,096) and branches (457).
Three mutants were drawn in the merge, an enable copy held at 1 (16), the room term (94) and a candidate bit inverted (95), and the in-order, output and workload runs caught them.
The survivors are the self-test hold term left out of the watermark of lane 3 (13) and of lane 2 (106, control), and ``u_lane0.u_trigger.hop1`` without its reset (24).
In 1.4 the merge reads a disabled lane's watermark until the lane holds no record, but a self-test run clears every lane pipeline, match FIFO and merge slot, and no record is taken while it runs, so the watermark that the mutant leaves behind is never compared before the next enable clears it.
No test at the ports under the interface's rules was found that shows them, and they stay listed.

Release 1.5
-----------

The mutation check of the 1.5 configuration ran on the patched RTL of 1.5 with its bench, the gap run included, in the release runs signoff-17 and signoff-18, with the same result.
It caught 28 of 30 mutants in all modules and 19 of 20 in control logic, with 3 of each proved equivalent, and coverage was 100% of lines (1,099) and branches (452).
The survivors are the self-test hold term left out of the watermark of lane 3 (13) and of lane 2 (104, control), the same two faults that 13 and 106 were in 1.4 under the numbering of the changed RTL, and ``u_lane0.u_trigger.hop1`` without its reset (24).
They survive for the reasons given for 1.4 and 1.0, and stay listed.
In a bench run with mutants and coverage on 1.5 before the release run, one mutant fell in the merge, the new rank's pairwise compare held at 1 (15), and the predicates run caught it.
