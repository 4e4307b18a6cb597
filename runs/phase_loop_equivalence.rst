The phase loop's equivalence
============================

The phase loop's three paired CORDIC stages form their second iteration for both signs of the first, in carry-save form. Stage 4 took the restructure at commit ``b6327fc`` and stages 2 and 3 at ``f39e3f4``. ``make equiv-phase-loop`` proves the current ``rtl/top/phase_loop.v`` equivalent to the module of release 1.0 (commit ``24ae31d``). The file is the same there as at ``7541f11``, the last commit before ``b6327fc``, so the reference holds the old structure in all three stages.

The target extracts the reference with ``git show 24ae31d:rtl/top/phase_loop.v`` into its output folder (``build/equiv_phase_loop``, set by ``EQUIV_OUT`` or the script's ``--out``) and reads both modules with ``read_verilog -sv``, the synthesis flow's frontend, at the default LAGS of 24, which the top instantiates. After ``prep``, ``opt_clean -purge`` leaves one name on every net, so a wire that only renames another is dropped from both designs. eqy matches the two designs by register and net names and splits them into 37 partitions. SymbiYosys proves each partition with the smtbmc engine on Yices, basecase and induction at depth 2. A partition counts as proven only if its status reads PASS, so a failed, unknown or timed-out partition, a missing status and an eqy error all fail the target. The whole run is limited to ``EQUIV_LIMIT`` seconds (1800 by default), after which the script stops eqy's processes and fails. Runs in different output folders can go side by side.

sby's own timeout is not used. In a trial with it set to 20 s, the two partitions then running reported TIMEOUT, but their sby processes never exited while they shared eqy's make jobserver, and the run hung until it was stopped after 32 minutes. Two sby runs under a plain ``make -j2`` hung in the same way.

Runs
----

Every run below used the current script and template with two jobs, on the tools as the target prints them:

.. code-block:: text

   Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), eqy 3bee46b, SBY v0.68, yices 2.7.0

The target was run once through make in its default folder and four times through the script in folders of its own, two at a time, so the times vary with the load:

.. code-block:: text

   PYTHONHASHSEED=1 make equiv-phase-loop
   PYTHONHASHSEED=N scripts/equiv_phase_loop.sh --ref 24ae31d --out build/equiv_seed_N
   make equiv-phase-loop PHASE_LOOP_RTL=build/equiv_bad/phase_loop_flipped.v EQUIV_OUT=build/equiv_bad

The target before the fix fails in ``build/equiv_seed_0``, ``build/equiv_seed_3`` and ``build/equiv_seed_7`` (see Aliased nets).

========================== ========= ============= =========== ==========================================================
Output folder              Hash seed Proven        Time        Result
========================== ========= ============= =========== ==========================================================
``build/equiv_phase_loop`` 1         37 of 37      493 s       ``EQUIV PASS``
``build/equiv_seed_0``     0         37 of 37      267 s       ``EQUIV PASS``
``build/equiv_seed_3``     3         37 of 37      293 s       ``EQUIV PASS``
``build/equiv_seed_7``     7         37 of 37      400 s       ``EQUIV PASS``
``build/equiv_seed_21``    21        37 of 37      392 s       ``EQUIV PASS``
``build/equiv_bad``        not set   34 of 37      12 s        ``EQUIV FAIL``, bad input, three partitions not equivalent
========================== ========= ============= =========== ==========================================================

The outputs of the three paired stages (``step2``, ``step4`` and ``step6``) take nearly all of the time, 170 to 480 s, 140 to 240 s and 40 to 55 s, and no other partition takes more than a second. The last lines of the run in ``build/equiv_seed_3``:

.. code-block:: text

   EQY  0:12:26 [build/equiv_seed_3/eqy] Successfully proved designs equivalent
   EQY  0:12:26 [build/equiv_seed_3/eqy] summary: Elapsed clock time [H:MM:SS (secs)]: 0:04:50 (290)
   EQY  0:12:26 [build/equiv_seed_3/eqy] DONE (PASS, rc=0)
   EQUIV PASS phase_loop: 37 of 37 partitions proven against 24ae31d in 293 s

The bad input is a copy of the current module with one operator flipped, in the sign correction of the second iteration for a non-negative first y (``y_upper_up = y_upper | ...`` made ``y_upper & ...``). The target fails on it within seconds:

.. code-block:: text

   EQY  0:21:29 [build/equiv_bad/eqy] Warning: Failed to prove equivalence for 3/37 partitions:
   EQY  0:21:29 [build/equiv_bad/eqy] Failed to prove equivalence of partition phase_loop.step6.0
   EQY  0:21:29 [build/equiv_bad/eqy] Failed to prove equivalence of partition phase_loop.step4.0
   EQY  0:21:29 [build/equiv_bad/eqy] Failed to prove equivalence of partition phase_loop.step2.0
   EQY  0:21:29 [build/equiv_bad/eqy] DONE (FAIL, rc=2)
     not proven: phase_loop.step6.0 FAIL
     not proven: phase_loop.step4.0 FAIL
     not proven: phase_loop.step2.0 FAIL
   EQUIV FAIL phase_loop: eqy exit 2, 34 of 37 partitions proven in 12 s

Aliased nets
------------

A clean run of the release failed the target on the current RTL, while other clones proved 96 of 96 with ``PYTHONHASHSEED`` set to 1, 2 and 3:

.. code-block:: text

   EQUIV FAIL phase_loop: eqy exit 2, 62 of 96 partitions proven in 635 s

The 34 partitions not proven were those of ``error_signed`` (16), ``error_scaled`` (16, the bits that carry ``error``), ``integral_step`` and ``direct_step``, each with a base-case counterexample at step 0. ``error_signed`` and ``error_scaled[23:8]`` are ``error`` under other names, and until the fix every name stayed in both designs as a wire joined to ``error``, and eqy matched all three. eqy chains the names of such a net with buffers and makes each name a cut point with its own free input, and the order of the chain came out differently in gold and in gate. In the failing run one design drove ``error_signed[0]`` from ``error[0]`` and the other from ``error_scaled[8]``, so its partition took both as free inputs, and the solver set them apart at step 0, a state that neither design reaches:

.. code-block:: text

   module miter (
     input  [  0:0] \__pi_error[0] ,
     input  [  0:0] \__pi_error_scaled[8] ,

   SBY 23:57:53 [phase_loop.error_signed.0] engine_0.basecase: ##   0:00:00  Checking assertions in step 0..
   SBY 23:57:53 [phase_loop.error_signed.0] engine_0.basecase: ##   0:00:00  BMC failed!

In a passing run both designs drove it from the same name, and the partition took one input.

The order did not follow Python's hash seed in this checkout. With eqy stopped after partitioning (``eqy -m``), 41 seeds (0 to 40) gave identical partitions in one folder. The folder changed them. Yosys names the variables of a Verilog function after the absolute path of the source (for example ``vector_step$func$/work/main/build/equiv_seed_3/reference.v:100$11.x``). With the sources in ``build/equiv_seed_N`` and the seed set to N, the partition of ``error_signed[0]`` took ``error[0]`` and ``error_scaled[8]`` for N from 0 to 9 and ``error[0]`` alone for N from 10 to 40. In ``build/equiv_phase_loop`` it took ``error_scaled[8]`` alone under all 41 seeds. A clone in another folder can therefore fail where the default folder here passes. Two full runs before the fix, with the times from eqy's clock:

========================== ========= ============= =========== ==========================================================
Output folder              Hash seed Proven        Time        Result
========================== ========= ============= =========== ==========================================================
``build/equiv_seed_3``     3         62 of 96      411 s       eqy ``DONE (FAIL, rc=2)``, 34 partitions not equivalent
``build/equiv_phase_loop`` 3         96 of 96      406 s       eqy ``DONE (PASS, rc=0)``
========================== ========= ============= =========== ==========================================================

The fix removes the aliases before matching. Both the gold and the gate script run ``opt_clean -purge`` after ``prep``, which keeps one name for each net by a fixed rule on the wires' kinds and names, so a net named alike in both designs keeps the same name in both, and no alias becomes a cut point. The names dropped are ``error_signed`` (16 partitions), ``error_scaled`` (24), ``phase_new`` (16, the upper bits of ``phase_sum``), ``down`` (2, a bit of ``stage4`` and one of ``step7``) and ``fold`` (1, ``dump_word[15]``), so the partition count falls from 96 to 37. Every output and register of both modules is still matched, and the only names left unmatched are those of gold's intermediate iterations (``step1``, ``step3`` and ``step5``), which the revision no longer forms. After the fix, the partition files were identical for folder names of 1 to 12 characters and for every seed tried. The hash seed is not pinned, because nothing in the target was found to depend on it.

Earlier runs
------------

The runs below are history. They used the script and template of commit ``bef65be``, which kept the aliases and counted 96 partitions, with two jobs on the same tool versions.

==================== ==================================================================== ======== ======== ================================================
Run                  Command                                                              Proven   Time     Result
==================== ==================================================================== ======== ======== ================================================
current RTL          ``make equiv-phase-loop``                                            96 of 96 365 s    ``EQUIV PASS``
one operator flipped ``make equiv-phase-loop PHASE_LOOP_RTL=build/phase_loop_flipped.v``  93 of 96 26 s     ``EQUIV FAIL``, three partitions not equivalent
time limit           ``make equiv-phase-loop EQUIV_LIMIT=60``                             84 of 96 60 s     ``EQUIV FAIL``, stopped at the limit
no eqy               ``env PATH=/usr/bin:/bin make equiv-phase-loop``                     none     none     ``EQUIV FAIL``, no eqy on PATH
==================== ==================================================================== ======== ======== ================================================

The run on the current RTL (that of ``f39e3f4``, unchanged since) took 365 s of wall time and 619 s of user time. The outputs of the three paired stages (``step2``, ``step4`` and ``step6``) took 340, 186 and 46 s, and no other partition took more than 3 s. Its last lines:

.. code-block:: text

   EQY  6:46:36 [build/equiv_phase_loop/eqy] Successfully proved designs equivalent
   EQY  6:46:36 [build/equiv_phase_loop/eqy] summary: Elapsed clock time [H:MM:SS (secs)]: 0:06:03 (363)
   EQY  6:46:36 [build/equiv_phase_loop/eqy] DONE (PASS, rc=0)
   EQUIV PASS phase_loop: 96 of 96 partitions proven against 24ae31d in 365 s

The bad input was a copy of the current module in ``build/`` with one operator flipped, in the sign correction of the second iteration for a non-negative first y (``y_upper_up = y_upper | ...`` made ``y_upper & ...``). Each paired stage's partition was found not equivalent about a second after it started:

.. code-block:: text

   EQY  6:40:30 [build/equiv_phase_loop/eqy] Warning: Failed to prove equivalence for 3/96 partitions:
   EQY  6:40:30 [build/equiv_phase_loop/eqy] Failed to prove equivalence of partition phase_loop.step6.0
   EQY  6:40:30 [build/equiv_phase_loop/eqy] Failed to prove equivalence of partition phase_loop.step4.0
   EQY  6:40:30 [build/equiv_phase_loop/eqy] Failed to prove equivalence of partition phase_loop.step2.0
   EQY  6:40:30 [build/equiv_phase_loop/eqy] DONE (FAIL, rc=2)
     not proven: phase_loop.step6.0 FAIL
     not proven: phase_loop.step4.0 FAIL
     not proven: phase_loop.step2.0 FAIL
   EQUIV FAIL phase_loop: eqy exit 2, 93 of 96 partitions proven in 26 s

The proof recorded for try X (The top's last setup misses, at their cause) counted 56 partitions, because it left ``error_signed`` and ``error_scaled`` unmatched. The target of ``bef65be`` matched them too, which added their 40 single-bit partitions. An earlier run of that target with them unmatched also passed (56 of 56 in 360 s). That these runs passed depended on the folder, as described under Aliased nets.

Not checked
-----------

Only LAGS 24 is proved. The target compares RTL with RTL, and the synthesized netlist is compared with the RTL by sign-off's equivalence check. At four to eight minutes on two jobs the target is not part of ``make ci``, so a change to the phase loop is not proved when it lands.

The two runs before the fix give eqy's verdict rather than the script's, because the script stopped at a shell syntax error after eqy finished when it was edited during the runs. The folder of the failing release run is not known, so its failure was reproduced by folder name and not in its own folder. The dependence on the hash seed that the passing clones suggested was not seen here, and how the path reaches the order of the aliases inside Yosys and eqy was not traced further.
