The phase loop's setup path
===========================

The top's worst register-to-register setup path after routing is ``u_phase_loop.stage3`` to ``u_phase_loop.stage4``: -0.479 ns on try S2 and -0.671 ns on try T at the slow corner, before the ECO, with about 7.4 ns of data path. The stage computes CORDIC iterations 5 and 6 in one cycle. The sign of y after iteration 5 comes out of the top of a 20-bit ripple adder and then selects add or subtract for iteration 6, so two carry chains lie in series. The stages before it (iterations 1 and 2, 3 and 4) have the same form. The first ECO round on try S2 left this path at -0.19 ns, and the loop's latency leaves no spare cycle in which to split the stage.

A restructure of the paired stages was tried on ``phase_loop`` alone. The second iteration is formed for both signs of the first one, each straight from the registered x and y as a carry-save sum ending in one adder, and the first iteration's sign, computed alongside, picks one of them. Every port, register and pipeline position is kept. The candidate was proved equivalent to ``rtl/top/phase_loop.v`` with eqy (SymbiYosys, basecase and induction, all 56 partitions proved), and the same check failed within a second on a copy with one constant flipped. Both variants were synthesized by the flow's synthesis alone (ABC area script, 7.518 ns) and timed with OpenSTA at the slow corner with an ideal clock and no wire load:

================== ================= ============ ================== ============= =========
Path               Original (ns)     Levels       Candidate (ns)     Levels        Gain (ns)
================== ================= ============ ================== ============= =========
stage1 to stage2   5.206             40           4.036              33            1.170
stage2 to stage3   5.082             39           3.931              31            1.151
stage3 to stage4   4.949             38           3.910              29            1.039
stage4 to stage5   4.964             36           3.848              31            1.116
================== ================= ============ ================== ============= =========

Stage 4 to stage 5, whose RTL is unchanged, gained as much, so part of each gain comes from the mapping of the whole module, and the gain to rely on is closer to the module's worst path (5.206 to 4.036 ns). The module's cell area grows from 61,671 to 71,625 um2 (16%). The same path is 4.95 ns before layout and 7.4 ns after routing, so the placement of the phase loop in the strip's west column (its stage3 flops span 370 um of height on S2) costs more than the logic. Neither the restructure nor a placement region for the phase loop has been placed and routed. The candidate and its proof were made outside the repository and are not committed. The added area would take the top's utilization at the floorplan from 52.1% to about 53.2%, against the specification's 52%.

The restructure was placed later in all three paired stages (``top_rtl_closure.rst``, tries W to R): stage 4 alone left stage 3 as the worst path, and all three together met setup after the tree. Its area was recovered by letting the flops of one register share their reset tie.
