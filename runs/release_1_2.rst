Release 1.2
===========

Release 1.2 is to be made by one uninterrupted ``make signoff`` from a clean checkout of its commit, with ``build/`` empty and an empty ``HOME``, followed by ``signoff run --release`` of both levels from a checkout beside the lock. A failed step is fixed in a commit, and the whole ``make signoff`` starts again from an empty ``build/``. It is not made yet.

Attempt 1
---------

Commit ``b85e0d3``, in a clean clone beside the lock with ``build/`` linked to an empty folder under ``/var/cache``:

::

    env -i PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... HOME=<empty folder> \
        make signoff NUM_CORES=8 TOP_CORES=6 SIGNOFF_RECORD=--record

It started at 08:07:05 UTC and stopped at 08:54:23 UTC with ``make: *** [Makefile:140: signoff-part] Error 1``. The partition was built from synthesis to its ECO and views in 34 minutes, and its whole sign-off run read:

::

    FAIL  slack        34 of 36 items passed, 52 s
        fail hold/func/fast_1p32V_m40C: -0.022874 ns (at least 0), u_profile.wdata_q[31]$_DFF_P_/Q to
            u_profile.g_ram[1].u_ram.u_macro/A_DIN[31]; 3 of 5909 endpoints miss, by 0.03897 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.022878 ns (at least 0), the same path
    SIGNOFF FAIL corr_part (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt,
        levels, faults, record

Setup was +0.328 ns. Every other check passed.

Cause. The partition's ECO ran one round. Before it, its own timing read setup +0.189 ns and hold -0.049 ns on 19 endpoints. Its hold repair inserted 11 buffers and, once they were routed and extracted, hold read -0.040 ns. In the partition's first build with fixed bus registers (``part_bus_registers.rst``, at four threads), whose ECO started from the same figures but still ran without estimates for its new nets, it inserted 17 buffers and met hold. The repairs now give the nets they make placement estimates instead of no parasitics, which is closer for setup but, at the SRAMs' data inputs, credited the new hold buffers' wires with more delay than the routed wires have.

Fix. The partition's ECO runs again without estimates for its new nets (``ECO_ESTIMATES`` is set for the top's ECO alone), takes up to three rounds, each repaired from the extraction of the one before, and keeps the best round, judged in both sign-off modes (``flow/flow.mk``). Every round's global route accepts congestion and leaves the judgment to detailed routing and the round's violation count (``flow/common/eco.tcl``).

Three ECO runs on the partition's routed database of this attempt (its ``6_final.odb`` copied into a build of their own, eight threads) led to it:

======================================== ===================================================================
ECO                                      Outcome, the ECO's own timing of the routed and extracted layout
======================================== ===================================================================
Estimates, three rounds                  Round 2 stopped at its incremental global route with 5 nets to
                                         route (GRT-0116), since only the top's hooks accepted congestion
Estimates, three rounds, congestion      Round 1 hold -0.040 ns. Round 2 added 1 hold buffer for
accepted                                 ``A_DIN[31]``, which the repair read as met (+0.054 ns), and hold
                                         stayed at -0.040 ns; round 1 was kept
No estimates, three rounds, congestion   Round 1 inserted 17 hold buffers: setup +0.182 ns, hold +0.054 ns
accepted                                 in both modes; nothing left for round 2
======================================== ===================================================================

Why the repair reads a routed hold buffer at an SRAM's data input as enough when the extraction does not was not found. The next attempt starts again from an empty ``build/``.

After the attempt stopped, the top was built by hand in the same build as a development run (``make top-eco TOP_CORES=6``), for what it could show before the session ended. Its tree put the four partition pins within 0.003 ns at the slow corner at placement, against the new partition's views. Detailed routing came down slowly over the code SRAMs, to 265 violations after 15 iterations of about ten minutes each, and the run ended there, before its ECO; no sign-off figure of it exists.

Attempt 2
---------

Commit ``af9c208``, which adds the routing over the code SRAMs (``runs/top_route.rst``, Detailed routing over the code SRAMs, run F), made the same way. It started at 12:17:28 UTC and was stopped by hand during the partition's detailed routing, about 20 minutes in, before any sign-off run.

Cause. Run F's top, taken on to its ECO in a build of its own while the attempt ran, read setup -2.140 ns before the ECO (extracted, slow corner), on the register file's reads from ``u_register_port.request_addr`` into ``u_register_file.read_data`` and their weak drivers on long nets, and hold -0.158 ns. The ECO's rounds took setup to -1.306 and -0.393 ns, with hold +0.056 ns and no slew or capacitance miss. In its third round, setup repair crashed OpenROAD in the buffer-removal move (``Signal 11``, ``Resizer::estimateSlewsAfterBufferRemoval``, after ``RSZ-0075 makeBufferedNet failed for driver _11811_/Y``). The same ECO would have stopped the attempt's top.

Fix. The top's setup repair leaves buffer removal out (``TOP_ECO_SETUP_SEQUENCE`` in ``flow/top.mk``, ``ECO_SETUP_SEQUENCE`` in ``flow/common/eco.tcl``); the partition's ECO is unchanged.

Attempt 3
---------

Commit ``5f97314`` started at 12:37:08 UTC and was stopped by hand during the partition's detailed routing, about 25 minutes in, before any sign-off run.

Cause. Run F's top, its ECO run again with the new setup moves, read setup -1.306, -0.382, -0.138 and -0.150 ns after its four rounds (hold +0.051 ns), and kept round 3. Each round's repair read its worst path met (+0.140 and +0.103 ns on estimates in rounds 1 and 2), and the routed round did not: the worst path, from ``u_register_port.request_addr[6]`` to ``u_register_file.read_data[7]`` under the register port's one-period bound, ran from the register port south of the lower SRAM through the gap to the upper SRAM's north side and back, and the incremental global route took its rebuffered nets round the closed TopMetal1 through the west corridor, out to x 205 um and back, with seven buffers on those wires.

Fix. The ECO's global routes keep the keep-outs along the grid's stripes but leave TopMetal1 above the SRAMs' middle open (``flow/corr_top/eco_before_grt.tcl``); the route stage keeps the closure.
