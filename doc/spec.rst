Correlator specification
========================

``corr_top`` is the phase-coded heterodyne correlator of a coherent lidar receiver, in IHP SG13G2 at 133 MHz. The laser is phase-coded at 266 Mchip/s, and the local oscillator is offset so that the beat sits at a quarter of the ADC rate. The block takes eight 8-bit samples a cycle (1.064 GS/s), brings them to baseband as two complex chips a cycle, correlates them against the code at 4 x LAGS lags, and accumulates each pixel's range profile coherently over its segments. A decision-directed phase loop follows the laser's phase drift. Profiles leave on a 64-bit stream to the host DSP, and a register port on its own clock configures the block.

The block is built at two levels. The partition ``corr_part`` holds LAGS lags and is hardened once and placed four times (``u_part0`` to ``u_part3``, south to north). The top ``corr_top`` holds the ADC front end, the code store, the sequencer, the phase loop, the readout and the register port, with two code SRAMs. Ports and registers are specified in the interface chapter.

Parameters
----------

LAGS sets the size of the partition. The RTL accepts 24 to 32. Trial synthesis of the partition in the project's flow gave 20,315 logic cells at LAGS 32, 18,779 at 28 and 17,081 at 24 (buffers and tie cells aside), so LAGS is 24, the value nearest the estimate of 17,000 cells. The range window and the pixels a bank follow from it.

========= ================================ ====================================================
Name      Value                            Notes
========= ================================ ====================================================
LAGS      24                               Lags per partition, chosen by trial synthesis
P         floor(256 / LAGS) = 10           Pixels per profile bank
lags      4 x LAGS = 96                    Range window of 54.1 m at 0.5637 m a chip
segment   128 chips, 64 cycles             One dump of every lag
========= ================================ ====================================================

Function
--------

This section defines every profile word and the phase trace exactly. The reference model (``model/corr_model.py``) follows it bit for bit.

Chips
~~~~~

The ADC word of cycle w holds samples x0 to x7. Mixing by fs/4 is a sign and I/Q swap, so two chips are formed:

=========== ===================== =====================
Chip        I                     Q
=========== ===================== =====================
A (2w)      x0 - x2               x3 - x1
B (2w + 1)  x4 - x6               x7 - x5
=========== ===================== =====================

I and Q are 9-bit two's complement (-255 to 255). Chips are numbered from the starting sync of the run: chip n is chip A (n even) or B (n odd) of word n div 2, counted from the word that carried the starting ``adc_sync``.

Code
~~~~

Code chip m of the run is bit (m mod C) mod 64 of word (m mod C) div 64 of the bank in force in the period that contains m, where C = 128 x (code_segments + 1) is the code period in chips. The sign of a code bit b is s(b) = +1 for 0 and -1 for 1.

Despread
~~~~~~~~

For segment s, starting at chip n0 = 128(s + 1), the partial of global lag g (0 to 4 x LAGS - 1) is

    I_s[g] = sum over n = n0 to n0 + 127 of s(c[n - g]) x I[n]

and Q_s[g] alike. Both are 16-bit two's complement and exact, since \|I\| <= 255 x 128 = 32640. Lag g is lag g mod LAGS of partition g div LAGS.

Rotation
~~~~~~~~

Each partial is rotated by -phi_s, the phase in force in the partitions at the end of segment s (16 bits, 65536 for 2 pi). The rotation is a CORDIC with its gain of about 1.6468 left in:

1. Quadrant. q = ((phi + 8192) >> 14) mod 4 and r = phi - 16384 q, taken as a signed value in -8192 to 8191.
2. Pre-rotation by -q x 90 degrees: q = 0 gives (x, y) = (I, Q), q = 1 gives (Q, -I), q = 2 gives (-I, -Q), q = 3 gives (-Q, I). Then x and y are multiplied by 4.
3. z = -r. For i = 0 to 11: if z >= 0, then x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i], else x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i].
4. The result is (x >>> 2, y >>> 2), 18-bit two's complement.

A[i] is round(atan(2^-i) x 65536 / 2 pi): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5. The shift >>> is arithmetic, rounding toward minus infinity, and x and y are held in 21 bits, which never overflow.

Profile accumulation
~~~~~~~~~~~~~~~~~~~~

The first segment of a pixel writes the rotated partial, sign-extended to 24 bits. Every later segment adds its rotated partial to the stored word and saturates the sum to -2^23 to 2^23 - 1, I and Q separately.

Peak
~~~~

After a pixel's last segment the magnitude of each lag is \|I\| + \|Q\| of its profile word (25 bits). The pixel's peak is the largest magnitude, at the lowest lag among equals.

Phase loop
~~~~~~~~~~

The loop measures the angle of the tracking lag's partial and moves the phase so that the laser's drift is followed within and across pixels. The target's own phase, which changes from pixel to pixel, is removed by a per-pixel offset.

Segment s is tracked when ``loop enable`` is 1, the segment is not its pixel's first, the previous pixel of the same run was accumulated, and that pixel's peak magnitude is at least THRESHOLD. THRESHOLD is compared with the peak once, when the peak reaches the top. The tracking lag is that pixel's peak lag.

For a tracked segment the angle theta of its unrotated partial at the tracking lag is found by a vectoring CORDIC:

1. Fold. If I < 0, then (x, y) = (-I, -Q) and z = 32768, else (x, y) = (I, Q) and z = 0. Then x and y are multiplied by 4.
2. For i = 0 to 8: if y >= 0, then x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i], else x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i].
3. theta = z mod 65536.

The error is e = theta - phi_s, taken mod 65536 as a signed 16-bit value. The first tracked segment of a pixel, and the first tracked segment after a write of PHASE, stores e as the pixel's offset o and has an effective error of 0. Later tracked segments of the pixel have an effective error e_eff = e - o, again mod 65536 and signed. Segments that are not tracked have e_eff = 0.

At every segment end of a run, with ``loop enable`` at 1, the integrator nu (24 bits, 8 of them fractional) and the phase are updated:

    nu'  = nu + ((e_eff << 8) >>> ki_shift)                 mod 2^24
    phi' = phi + (nu' >>> 8) + (e_eff >>> kp_shift)          mod 2^16

so the phase advances by the integrator at every segment end, including untracked segments and the offset segment, and only the error terms are withheld there. The new phase is in force from the next segment end. With ``loop enable`` at 0 the phase and the integrator hold. The integrator and the offset are cleared at run start. A write of PHASE sets the phase and clears the integrator and the offset. A write executed at or before a segment end applies from that segment end, so that segment is rotated and measured against the written phase.

Delivery
~~~~~~~~

Banks, dropping and the beat format are specified in the interface chapter. The model gives the beats of every delivered bank, the phase applied to every segment, and the counters DROPPED and PIXELS.

Architecture
------------

Data flow and latency
~~~~~~~~~~~~~~~~~~~~~

Cycle numbers count rising edges of ``clk`` from the edge that captures an ADC word, which is edge 1.

===== ======== ===============================================================================
Edge  Level    Step
===== ======== ===============================================================================
1     top      ADC capture register, with no logic in front
2     top      Baseband chips, two a cycle
3     top      Downlink launch: chips, code slots, control and phase, at the top's north edge
4-7   part     Entry register of P0 to P3 at each south edge, forwarded north from there
7     part     Equalizer output: partition p delays its copy by 3 - p cycles
8     part     Lag accumulators updated
===== ======== ===============================================================================

ADC pins to the lag accumulators is 8 cycles in every partition (limit 11).

The phase loop closes through the dump bus. Counting from the edge that adds a segment's last chips to the accumulators as 0:

===== ======== ===============================================================================
Edge  Level    Step
===== ======== ===============================================================================
0     part     Last chips in the accumulators
1     part     Dump bank loaded. Tracking partial in the owner's dump output register if the owner is P3
1-4   part     Owner p puts its partial on the dump bus at edge 4 - p, and P2, P1 and P0 register it on the way south
5     top      Receive register, with no logic between P0's pins and it
6-10  top      Vectoring CORDIC, fold and one iteration in the first stage, two in each of the others
11    top      Error, offset, loop filter, new phase in the downlink launch register
12-15 part     Entry registers of P0 to P3, then equalized, so that all four hold it at edge 15
===== ======== ===============================================================================

Segment end to the new phase in all four partitions is 15 cycles (limit 16), counted from edge 0. One vectoring iteration takes about 2.6 ns at the slow corner once placed, because the kit has no full adder and each iteration waits for the previous sign, so a stage holds two iterations. In stages 2 to 4 the second iteration is formed for both signs of the first, from the stage's registered x and y in carry-save form, and the first iteration's sign selects one at the end, so a stage waits for one carry chain rather than two. Nine iterations leave an angle error below 0.23 degree, which is far below the phase noise that the loop follows. Both latencies are measured by ``tb/latency_tb.sv`` on RTL and netlists.

Partition
~~~~~~~~~

Every downlink bus is captured by an entry register at the south edge and forwarded north from that register. The own copy is equalized. Every uplink bus is captured at the north edge, and the south output is driven by a merge multiplexer right after that register and the partition's own output register. The peak's merge compares magnitudes and is itself a register, so the peak bus takes two cycles a hop.

Despread. The lag array holds two 16-bit accumulators for each of the LAGS lags. The partition keeps the last LAGS - 1 chips of its own code slot, so lag l uses code chip n - p x LAGS - l for chip n. The sums I0 + I1 and I0 - I1 (and the same for Q) are formed once, so each lag adds one of four values. At a segment start every accumulator restarts with the segment's first chip pair.

The accumulators are clocked through a clock gate that is open from a segment start up to the chip pair before the next dump. Between a dump and the next segment start they hold, so a dump that follows another dump without a segment start between them loads the same accumulators again.

Dump bank. At a segment end the accumulators are copied into a dump bank of 2 x 16 bits a lag, loaded through a clock gate once a segment. The segment's flags (write, first, last, pixel, bank, tracking lag) and the phase in force are latched with it, because the control bus already describes the next segment.

Rotator. The CORDIC direction bits depend on the phase alone, so they are computed once a segment, two iterations a cycle. The rotator then takes one lag every two cycles from the dump bank, through a pipeline of two iterations a stage. Each stage is timed from the entry of the lag it holds, so the previous segment's last lags, which are still in the pipeline at LAGS above 24 when the next dump comes, finish unchanged at any legal dump spacing.

Profile bank. Two ``profile_ram`` macros (256 x 48) hold the two banks, at address pixel x LAGS + lag. The filling bank is read at even edges and written at odd edges, so LAGS lags take 2 x LAGS of the 64 cycles of a segment. A read is registered at the macro's pins, summed with the rotated partial and saturated into the write-data register, and written at the third edge after the read. The first segment of a pixel writes without reading. The other bank serves drain reads.

Peak. During the last segment of a pixel the partition keeps the running maximum of \|I\| + \|Q\| over the words it writes. When the segment is done it sends its peak south for one cycle. Each partition passes on the larger of its own peak and the one from the north, its own on a tie. Partition p sends its own peak at the edge at which the peak from the north reaches its merge, so the peaks of all four partitions are compared.

The edges of a segment's write and peak are the same in every partition. They are counted as in the phase loop table, from edge 0 at which the segment's last chips enter the accumulators and the control word that carries the dump leaves the equalizer:

============================================= ================== ==========================================
Event                                         Edge               Notes
============================================= ================== ==========================================
Profile RAM read of lag l                     14 + 2l            14 to 2 x LAGS + 12, none in a pixel's first segment
Profile RAM write of lag l                    17 + 2l            17 to 2 x LAGS + 15
Own peak on ``peak_out``, partition p         2 x LAGS + 23 - 2p After the pixel's last segment
Pixel's peak in the top's receive register    2 x LAGS + 24
============================================= ================== ==========================================

A profile RAM edge is the ``clk`` edge at which the macro takes the access.

Readout. A drain request on the control bus names partition, lag, pixel and bank. All partitions see it in the same cycle after equalization, at edge E. The addressed partition p delays the request by 3 - p cycles and reads its RAM at edge E + 5 - p, and its answer is in its own readout output register at edge E + 7 - p. Every answer therefore reaches the top's readout receive register 12 cycles after its request was launched, and answers never meet in a merge.

At the macro port a read-modify-write read comes first, then its write, then a drain read. A write that meets a read is taken at the next edge, which is always free. This happens only at LAGS 32, when a dump follows a writing one by 65 cycles: its read of lag 0 and the other's write of lag 31 both fall at edge 79, and that write moves to edge 80. The top drains only a bank that is waiting for delivery, so its drains never meet another access. A drain of the filling bank whose RAM edge is a read or write edge of the segment returns the word of that access, which is the stored word of the lag being read or the word being written. At any other edge it returns the word as written up to that edge. A pixel's first segment therefore leaves its LAGS read edges free.

Top
~~~

The sequencer keeps the run state, the code period count, segment and pixel counters and the state of both banks, and drives the control bus. The code store reads one 64-chip word every 32 cycles from the bank in force, reads word 0 of the next period's bank ahead of the period start, and feeds a delay line with taps every LAGS chips, one for each partition's code slot. The phase loop receives the tracking partial and the peak, measures the angle and updates the phase. The readout issues drain requests against free places in a 16-beat output FIFO and drives the stream. It registers ``prof_ready`` at the port and holds the beat after the one on the port in a skid register, so the host's ready drives a single flop, and ``prof_valid`` and ``prof_data`` leave through a 2:1 multiplexer that this flop selects. The register was added because the routed top of release 1.1 had its worst setup path from ``prof_ready`` to ``u_readout.prof_data[43]``, +0.159 ns at the slow corner in its sign-off run, and flat timing with the kit's later cell Liberty read +0.023 ns at the top's ports. The register port and register file are described in the interface chapter.

Partition ports and buses
~~~~~~~~~~~~~~~~~~~~~~~~~

========= ===== ===== ============ ============ ==========================================================
Bus       Dir   Width South edge   North edge   Contents
========= ===== ===== ============ ============ ==========================================================
sample    north 36    smp_in       smp_out      Chip A I, Q then chip B I, Q, 9 bits each
code      north 8     code_in      code_out     Four slots of two chips, slot 0 in bits 1:0 is this partition's
control   north 31    ctl_in       ctl_out      See the control bus table
phase     north 17    phase_in     phase_out    Bits 15:0 the phase, bit 16 the update strobe
dump      south 33    dump_out     dump_in      Bits 15:0 I, 31:16 Q, 32 valid
peak      south 33    peak_out     peak_in      Bits 24:0 magnitude, 29:25 lag, 31:30 partition, 32 valid
readout   south 49    rd_out       rd_in        Bits 47:0 profile word (I in 23:0), 48 valid
========= ===== ===== ============ ============ ==========================================================

The sample bus holds chip A's I in bits 8:0 and Q in bits 17:9, and chip B's I in bits 26:18 and Q in bits 35:27. Slot k of the code bus is bits 2k + 1 to 2k, with the code chip for chip A in bit 2k and for chip B in bit 2k + 1. Slot k launched with chip pair (n, n + 1) carries code chips n - k x LAGS and n + 1 - k x LAGS. ``code_out`` carries ``code_in`` shifted down by one slot, with 0 in slot 3. ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]`` and ``part_index[1:0]`` are on the west edge. The top ties ``part_index`` of ``u_partN`` to N. P3's north outputs are left open and its north inputs are tied to 0 in the channel north of it.

Control bus, launched with the chip pair it belongs to:

====== ============ =====================================================================
Bits   Field        Meaning
====== ============ =====================================================================
0      seg_start    This chip pair is the first of a segment; the accumulators restart
1      dump         A segment ended with the previous chip pair; load the dump bank
2      dump_write   The ended segment is written to its profile bank
3      dump_first   The ended segment is its pixel's first (write without read)
4      dump_last    The ended segment is its pixel's last (peak)
8:5    dump_pixel   Pixel index within the bank
9      dump_bank    Profile bank
10     track_valid  The ended segment is tracked
12:11  track_part   Partition that owns the tracking lag
17:13  track_lag    Tracking lag within that partition
18     rd_req       Drain read request
20:19  rd_part      Addressed partition
25:21  rd_lag       Lag within that partition
29:26  rd_pixel     Pixel index
30     rd_bank      Profile bank
====== ============ =====================================================================

The top holds the phase on the bus between updates, so the equalized copy of the phase field is each partition's phase register. The strobe is 1 in the cycle that carries a new phase, for observers of the bus.

Two dumps must be at least 4 cycles apart, because partition p sends a dump's tracking partial 3 - p cycles after it loads it and the next dump replaces it. After a dump that writes, the next dump must wait 64 cycles (one segment), because the rotator reads the dump bank and the segment's flags for 2 x LAGS cycles after the dump. The first dump after a reset must come after the first segment start.

Clocks, modes and resets
------------------------

========= =========== =============== =============================================================
Clock     Port        Period          Domain
========= =========== =============== =============================================================
clk       clk         7.518 ns        Everything except the host side of the register port
host_clk  host_clk    20 ns           Host side of the register port, asynchronous to clk
========= =========== =============== =============================================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1, ``rst_n`` and ``host_rst_n`` are held high, and both clocks run at 40 ns. Setup uncertainty is 225 ps and hold uncertainty 50 ps for every clock in both modes, with 5% derating on cells and nets.

The top's own registers on clk must arrive within 0.30 ns of each other at the slow corner and within 0.20 ns at the fast corner, in flat timing of the routed layout. A spread comes off the setup slack of every path from a late register to an early one and off the hold slack the other way. The top's route stage may miss setup by at most 5% of the period (0.376 ns) before its ECO, and the strip's long paths run between registers at the far ends of the tree, so the spread must stay well inside that. A tree built for each band of the strip spans at most the strip's width, like the partition's tree over its core, which holds its registers within 0.211 ns at the slow corner (flat timing of release 1.2). Trimming the band roots against each other adds up to a stage's half width (0.045 ns) at each end, hence 0.30 ns. At the fast corner the tree's insertion delay is under half of the slow corner's (1.4 ns against 3.1 ns), but the roots are trimmed at the slow corner only and their long wires scale less, so the bound there is 0.20 ns, against a hold uncertainty of 0.05 ns that the hold repair covers.

Every flop is a scan flop. Chains stay within one clock domain. Each partition has two chains on its own scan ports. At the top, chains 0 and 1 run through P0 to P3 in turn, chain 2 holds the top's clk flops and chain 3 its host_clk flops. No chain ends on the first stage of a synchronizer.

The register port crosses between the clocks by a four-phase handshake. The host side takes a request only out of reset and with the last access closed, and loads the request fields with it, which then hold until its next request, through a host reset too. The request reaches the clk side through a ``sync_bit`` and falls as soon as the acknowledge is seen, so a clk reset after that finds it low. The fields are taken once, at the first clk edge after the synchronized request has risen. At that edge a write is executed and the address is decoded into one-hot read-select registers, which stay 0 for a write and for an address that reads 0. One cycle later the read data register, which has no reset, is loaded from the select registers and the register sources, and the acknowledge rises one cycle after that. The request fields therefore reach only the write logic and the select registers, and the read multiplexer is an ordinary clk path. The select registers were added because the worst setup paths of the routed top of release 1.2 ran from ``u_register_port.request_addr`` through the read multiplexer into ``u_register_file.read_data``, -0.0326 ns in a sign-off run and -2.140 ns before the top's ECO. The multiplexer's sources are placed north of the code SRAMs and the request fields south of them, so those paths crossed both SRAMs twice. The acknowledge reaches the host side through a ``sync_bit``, which loads ``reg_rdata`` and raises ``reg_ack`` on the same host_clk edge. ``reg_ack`` is then held by the registered ``reg_req`` and the synchronized acknowledge, so it falls once, when both have fallen. No flop of the host side is reset by ``rst_n``, so ``reg_ack`` changes only on host_clk edges.

Each partition synchronizes ``rst_n`` itself and does nothing until the control bus starts a segment, so releases that differ by a cycle between partitions are harmless.

The partition's reset is asserted asynchronously. As soon as ``rst_n`` falls, every bus output of the partition is 0, before any clock edge. The reset needs no clock edge to clear the work in flight, so ``clk`` may stop while ``rst_n`` is low. Its registers first load on the third ``clk`` edge after ``rst_n`` rises, since the synchronizer takes the first two, or on the first edge while ``test_mode`` is 1. While ``test_mode`` is 1 the clock gates of the lag array and the dump bank pass every edge, so the accumulators also add between a dump and the next segment start. The dump bank, the segment's flags and its phase then load from the accumulators, the control bus and the phase bus at every edge, as any register behind a clock gate does in scan capture. Whether a segment is written is decided at its dump, but under ``test_mode`` each lag is rotated and written with the first, last, pixel and bank flags of the control word in force when the rotator takes it.

Memories
--------

======================= ================================ ====== ==================================
Wrapper                 Macro                            Count  Use
======================= ================================ ====== ==================================
code_ram                RM_IHPSG13_1P_256x64_c2_bm_bist  2      Code banks, at the top
profile_ram             RM_IHPSG13_1P_256x48_c2_bm_bist  8      Profile banks, two a partition
======================= ================================ ====== ==================================

BIST inputs are tied inactive and ``A_DLY`` is tied to 1. Read data is registered at the macro's pins, because clock to ``A_DOUT`` is 5.3 ns at the slow corner. Every driven macro input comes from a register, and the flow adds delay cells for its hold time of 0.7 to 1.4 ns at the slow corner.

Floorplan
---------

The block is a tall rectangle with every port on its south edge. The top strip holds the ADC front end, the code SRAMs and the shared logic at the south, and the four partitions are stacked north of it with 4.52 um channels between them, which only the buses cross, and a 7.46 um channel north of P3 for the ties of its north inputs. A 13.92 um service channel along the west edge carries the clock spine, the resets and the scan chains between partitions. The top's outline, strip height and SRAM places are derived in the chapter Top-level floorplan, and the top's flow computes them from the partition's abstract (``flow/corr_top/plan.tcl``).

Partition
~~~~~~~~~

The partition's instances at the floorplan, with scan flops and tie cells in, take 478,061 um2 at LAGS 24. At 52% of a core 1055.04 um wide this needs 871.4 um of rows, so the core has 231 rows of 3.78 um and the partition is 1065 x 888.4 um.

============================ ==============================================================================
Item                         Place
============================ ==============================================================================
Outline                      1065 x 888.4 um, core 4.8 to 1060.2 by 7.56 to 880.74 um
South profile SRAM           At the core's south edge, east-aligned, mirrored (MX) so that its pins face north
North profile SRAM           At the core's north edge, east-aligned, in R0 with its pins facing south
SRAM keep-out                10 um on the pin side and the west side
Bus pins                     From x = 12 um at 0.96 um, alternately Metal2 and Metal4, bus by bus with bit 0 furthest west, skipping the TopMetal1 straps; each north pin at the x of its south twin
Other pins                   West edge, Metal3, about mid-height, ``clk`` in the middle
Feedthrough column           The west 241 um, which the bus pins span; the lag array may use it under the wires
Bus registers                Each entry register beside its input pin and each output register beside its output pins, within the bound of Port budgets, fixed before global placement
============================ ==============================================================================

The grid has Metal1 rails, Metal5 stripes of 1.6 um every 30.24 um along the rails, which also strap the SRAMs' Metal4 supply pins, and TopMetal1 stripes of 2.2 um at a pitch of 75.6 um for each net. The TopMetal1 stripes are the partition's supply pins. The partition routes signals on Metal1 to TopMetal1 and has no shape on TopMetal2.

Port budgets
~~~~~~~~~~~~

A bus crosses from a register in one partition (or the top) to the entry register of the next, so each crossing has one period less the setup uncertainty, 7.518 - 0.225 = 7.293 ns. The sender drives its output from a register at its far edge, across its own height, while the receiver registers the input at its pin. The period is therefore split unevenly:

============================== ============== ================================================
Ports                          Budget (func)  Time left inside the partition
============================== ============== ================================================
smp_in, code_in, ctl_in,       5.0 ns input   2.293 ns from pin to entry register
phase_in, dump_in, peak_in,
rd_in
smp_out, code_out, ctl_out,    2.4 ns output  4.893 ns from register to pin
phase_out, dump_out,
peak_out, rd_out
============================== ============== ================================================

Sender and receiver together use 7.186 ns, which leaves 0.107 ns for the channel and the difference of clock arrival between neighbours. The same budgets hold in every position, because the top's launch and receive registers face P0 as a partition faces its neighbour. Minimum delays are 0 ns. In shift mode every port has 10 ns. ``rst_n`` and ``part_index`` have no budget: ``rst_n`` is asynchronous and goes only to the reset synchronizer beside the west pins, and ``part_index`` is a strap tied to a constant for each instance, so both are bounded by a maximum delay with the reason in the SDC.

The receiver's share holds only with its entry register beside the pin. At the slow corner the entry register's setup takes 0.39 ns, the delay cell that hold repair puts in front of it 0.65 ns (the minimum input delay is 0 ns), and the input buffer 0.12 ns. The entry register is captured at its early clock arrival, about 0.24 ns before the mean arrival that the budgets count from. That leaves 0.89 ns for the wire from the pin to the register. The sender's 4.893 ns carry its register's clock-to-output into the feedthrough (0.74 ns), an output buffer (0.33 ns) and the partition's height of 888.4 um, which prices wire inside a partition at 4.3 ps/um. At that price 0.89 ns reaches 207 um, so a bus pin and its register lie at most 200 um apart:

============================================== ========
Path                                           Bound
============================================== ========
Input pin to its entry register                200 um
Output register to every output pin it drives  200 um
============================================== ========

Distance is Manhattan, from the centre of the pin to the register's D or Q pin. An output register drives an output pin directly or through the merge and is not an entry register (``peak_out`` and the partition's own dump and readout registers). The downlink's north outputs come from the entry registers, and the uplink's entry registers reach the south outputs through the merge, so those paths cross the partition within the sender's 4.893 ns and have no bound of their own.

RTL freeze and final outline
----------------------------

The RTL was frozen at commit ``01eb291`` (Set LAGS to 24). A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. One change followed: a write of PHASE during a run clears the offset-valid flag (commit ``9b0aa0b``), because the bench run ``phase`` failed on the frozen RTL once the specification had settled that write.

The final outline, derived from 52% utilization of the instances at the floorplan over each level's own area (the partition's core, and the top's die less the partitions):

================= ===================== ==================================================================
Item              Size, um              Derivation
================= ===================== ==================================================================
Partition         1065 x 888.4          Instances at the floorplan (scan flops and ties in) take 478,061 um2. At 52% of a core 1055.04 wide they need 871.4 of rows, hence 231 rows of 3.78 (873.18) and the core margins. 51.9% at the floorplan.
Partition pitch   892.92                Partition height and a channel, on the Metal3 track grid. The channel's height and P0's lift of 1.26 above the strip put each channel's facing pins in one global-routing cell (chapter Top-level floorplan, Channels)
Channels          4.52 (7.46 north)     Only the buses' straight wires between partitions. North of P3, one row for its ties
Service channel   13.92                 A TopMetal1 supply pair and rows for the spine's buffers and the service buffers
Top strip         695.52                184 rows. The top's instances at the floorplan (432,061 um2 of cells and code SRAMs) need 830,887 um2 at 52%, of which the channels and margins take 77,366, which leaves 697.7 for the strip. 52.15% at the floorplan.
Die               1080.00 x 4271.40     Width: service channel, partition and east margin 1.08. Height: strip, P0's lift, three pitches, a partition and the north channel. 4,613,112 um2, aspect 1:4.0.
================= ===================== ==================================================================

Utilization of the finished databases, fill left out, is in the README with the run that measured it.
