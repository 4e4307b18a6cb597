The phase loop's equivalence
============================

The phase loop's three paired CORDIC stages form their second iteration for both signs of the first, in carry-save form. Stage 4 took the restructure at commit ``b6327fc`` and stages 2 and 3 at ``f39e3f4``. ``make equiv-phase-loop`` proves the current ``rtl/top/phase_loop.v`` equivalent to the module of release 1.0 (commit ``24ae31d``). The file is the same there as at ``7541f11``, the last commit before ``b6327fc``, so the reference holds the old structure in all three stages.

The target extracts the reference with ``git show 24ae31d:rtl/top/phase_loop.v`` into ``build/equiv_phase_loop`` and reads both modules with ``read_verilog -sv``, the synthesis flow's frontend, at the default LAGS of 24, which the top instantiates. eqy matches the two designs by register and net names and splits them into partitions. SymbiYosys proves each partition with the smtbmc engine on Yices, basecase and induction at depth 2. A partition counts as proven only if its status reads PASS, so a failed, unknown or timed-out partition, a missing status and an eqy error all fail the target. The whole run is limited to ``EQUIV_LIMIT`` seconds (1800 by default), after which the script stops eqy's processes and fails.

sby's own timeout is not used. In a trial with it set to 20 s, the two partitions then running reported TIMEOUT, but their sby processes never exited while they shared eqy's make jobserver, and the run hung until it was stopped after 32 minutes. Two sby runs under a plain ``make -j2`` hung in the same way.

Runs
----

Every run below used the script and template of commit ``bef65be`` with two jobs, on Yosys 0.69+post (v0.69), eqy 3bee46b, SBY v0.68 and Yices 2.7.0, as the target prints them.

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

The proof recorded for try X (The top's last setup misses, at their cause) counted 56 partitions, because it left ``error_signed`` and ``error_scaled`` unmatched. Both are renamed copies of ``error``. The target matches them too, which adds their 40 single-bit partitions. An earlier run of the target with them unmatched also passed (56 of 56 in 360 s).

Not checked
-----------

Only LAGS 24 is proved. The target compares RTL with RTL, and the synthesized netlist is compared with the RTL by sign-off's equivalence check. At about six minutes on two jobs the target is not part of ``make ci``, so a change to the phase loop is not proved when it lands.
