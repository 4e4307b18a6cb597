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

Fix. The partition's ECO takes up to three rounds, each repaired from the extraction of the round before, and keeps the best round, judged in both sign-off modes (``flow/flow.mk``). Its second round then stopped at its incremental global route with 5 nets to route (GRT-0116, the congestion of the whole grid), so every round's global route now accepts congestion and leaves the judgment to detailed routing and the round's violation count (``flow/common/eco.tcl``).
