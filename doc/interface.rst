Interface
=========

This chapter specifies what is seen at the ports of ``corr_top`` and in its registers. It is complete enough to build a testbench from. The arithmetic that produces the profile words is given in the specification chapter under Function.

Ports
-----

Every port is on the south edge, west to east in the order of the table. Bit 0 of a bus is placed furthest west.

============== ===== ===== ========== =======================================================
Port           Dir   Width Clock      Description
============== ===== ===== ========== =======================================================
clk            in    1                Core clock, 133 MHz
rst_n          in    1                Core reset, active low, asserted asynchronously
adc_sync       in    1     clk        Marks the ADC word whose chip 0 is code chip 0
adc_data       in    64    clk        Eight 8-bit two's complement samples, sample 0 in bits 7:0 and earliest
prof_valid     out   1     clk        Profile beat valid
prof_ready     in    1     clk        Profile beat accepted
prof_data      out   64    clk        Profile beat
reg_req        in    1     host_clk   Register request
reg_write      in    1     host_clk   1 for a write
reg_addr       in    12    host_clk   Register address
reg_wdata      in    32    host_clk   Write data
reg_ack        out   1     host_clk   Register acknowledge
reg_rdata      out   32    host_clk   Read data, valid while ``reg_ack`` is 1
host_clk       in    1                Host clock, 50 MHz, asynchronous to ``clk``
host_rst_n     in    1                Host-side reset, active low, asserted asynchronously
scan_en        in    1                Scan shift enable, 0 in functional mode
test_mode      in    1                Test mode, 0 in functional mode
scan_in        in    4                Scan chain inputs
scan_out       out   4                Scan chain outputs
============== ===== ===== ========== =======================================================

ADC input
---------

A new ADC word is taken at every rising edge of ``clk``. Samples x0 to x7 are ``adc_data[8k+7:8k]`` for k = 0 to 7. ``adc_sync`` belongs to the word sampled with it.

Profile stream
--------------

A beat is transferred at a rising edge of ``clk`` at which ``prof_valid`` and ``prof_ready`` are both 1. Once ``prof_valid`` is 1 it stays 1, with ``prof_data`` unchanged, until the beat is transferred. Within a bank ``prof_valid`` stays 1 from the first beat until the last beat is transferred, whatever ``prof_ready`` does, so a bank moves at one beat a cycle while ``prof_ready`` is 1. ``prof_ready`` may be held low for any time without loss of the beats that are already queued. ``prof_valid`` is 0 while ``rst_n`` is asserted and in the cycle after its release.

``prof_ready`` is registered at the port, and the block learns one cycle late whether the beat on the port was transferred. A skid register already holds the next beat for that case, so the rules above hold exactly as written. No beat is transferred at an edge at which ``prof_ready`` is 0, so the host receives no beat after it drops ``prof_ready`` and needs room for none. With ``prof_ready`` held at 1, a beat is transferred in every cycle in which one is queued.

======= ============= =================================================================
Bits    Field         Description
======= ============= =================================================================
23:0    I             In-phase profile word, two's complement, saturated
47:24   Q             Quadrature profile word, two's complement, saturated
54:48   lag           Global lag, 0 to 4 x LAGS - 1
58:55   pixel         Pixel index within the bank, 0 to pixel count - 1
62:59   count         Number of pixels in the bank, 1 to floor(256 / LAGS)
63      last          1 on the final beat of the bank
======= ============= =================================================================

A bank is delivered in pixel order, and within a pixel in lag order, so the beats of one bank follow each other without any beat of another bank between them.

Register port
-------------

The register port is a four-phase handshake on ``host_clk``. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. It must hold them stable until it has seen ``reg_ack`` rise. The block raises ``reg_ack`` when the access is complete, with ``reg_rdata`` valid for a read. The host then drops ``reg_req``, and the block drops ``reg_ack``. The host must not raise ``reg_req`` again before ``reg_ack`` has fallen. Inside the block the request is registered on ``host_clk`` and reaches the clk domain through a two-stage synchronizer. It falls as soon as the acknowledge is seen on the host side, and ``reg_ack`` then stays 1 until the host has dropped ``reg_req`` and the clk side's acknowledge has fallen. Counting the clk edge at which the synchronized request rises as edge 0, a write is executed at edge 1, the read data are loaded at edge 2 and the acknowledge rises at edge 3. The acknowledge returns through a two-stage synchronizer on ``host_clk``, and ``reg_ack`` rises one host_clk cycle after it has passed. At the nominal clocks (20 ns and 7.518 ns) an access takes 4 host_clk cycles from the edge that registers ``reg_req`` to the edge that raises ``reg_ack``, 5 for a code RAM write that waits, and at most 7 when a synchronizer takes its input a cycle late. A code RAM write waits for a cycle in which the code store does not read the RAM, so its acknowledge can rise up to 1 clk cycle later, at edge 4.

``reg_ack`` and ``reg_rdata`` change only on rising edges of ``host_clk``. ``reg_rdata`` is 0 after a write.

Registers
---------

Addresses are word addresses. An address that is not listed reads 0 and ignores writes.

======= ============= ====== =========== ======================================================
Address Name          Access Reset       Description
======= ============= ====== =========== ======================================================
0x000   ID            RO     see below   Bits 31:8 are 0x434F52, bits 7:0 are LAGS
0x001   CTRL          RW     0x00000000  Bit 0 run, bit 1 loop enable
0x002   CONFIG        RW     0x00627F02  Run configuration, latched at run start
0x003   THRESHOLD     RW     0x00000000  Bits 24:0, the peak magnitude needed for tracking
0x004   PHASE         RW     0x00000000  Bits 15:0, the phase in force at the top
0x005   FREQ          RO     0x00000000  Loop integrator, 24 bits sign-extended to 32
0x006   CODE          RW     0x00000000  Code bank control and state
0x007   STATUS        RW     0x00000000  Sticky error flags and run state
0x008   DROPPED       RW     0x00000000  Pixels dropped because no bank was free
0x009   PIXELS        RO     0x00000000  Pixels accumulated in the current or last run
0x00A   PEAK          RO     0x00000000  Peak of the last accumulated pixel
0x800   CODE_RAM      WO                 Code RAM window, 0x800 to 0xBFF
======= ============= ====== =========== ======================================================

Bits outside the listed fields read 0 and ignore writes.

CONFIG
~~~~~~

======= ============== ==========================================================
Bits    Field          Description
======= ============== ==========================================================
7:0     pixel_segments Segments per pixel minus one (1 to 256 segments)
14:8    code_segments  Code period in segments minus one (1 to 128 segments)
19:16   kp_shift       Proportional gain of the phase loop, as a right shift
23:20   ki_shift       Integral gain of the phase loop, as a right shift
======= ============== ==========================================================

A segment is 128 chips (64 cycles). The code period is code_segments + 1 segments, that is 2 x (code_segments + 1) code RAM words. CONFIG is read at run start, so a write during a run changes nothing until the next run.

CTRL
~~~~

Writing 1 to ``run`` arms the block. The run starts at the first ``adc_sync`` captured at or after the edge that executes the write of run. Writing 0 to ``run`` stops the run at the first pixel end after the write is executed. A run that is armed but not started stops at once. A run stopped before its first segment begins ends there without a pixel. Writing 1 to ``run`` before a stopped run has ended withdraws the stop. ``loop enable`` may change at any time and takes effect at the first segment end after the write is executed.

PHASE and FREQ
~~~~~~~~~~~~~~

A read of PHASE returns the top's phase register, which the partitions apply to the following segment ends. A write sets the phase register and clears the integrator (FREQ) and the pixel offset, so that during a run the pixel's next tracked segment takes a new offset. The written phase is in force in the partitions 5 cycles after the write is executed on the clk side. A write executed at or before a segment end applies from that segment end.

CODE
~~~~

====== ============= =======================================================================
Bits   Field         Description
====== ============= =======================================================================
0      active        Code bank in force (RO)
1      pending       A swap has been requested and has not taken effect (RO)
8      swap          Write 1 to request a swap of banks; ignored while pending is 1
====== ============= =======================================================================

A swap takes effect at a code period start. A swap executed at clk cycle t takes effect at the first period start T with t <= T - 8, and at the period start after that otherwise. The start of a run counts as a period start with the same cut-off, so a swap requested while the block is idle takes effect when the next run starts if it was executed at least 8 cycles before the starting sync was captured, and at the following period start otherwise. From the request on, the pending bank counts as active.

CODE_RAM
~~~~~~~~

Address bit 9 selects the bank, bits 8:1 the word and bit 0 the half (0 for bits 31:0, 1 for bits 63:32). Chip k of word w is bit k of the word, and code chip n of a period is chip n mod 64 of word n div 64. A chip bit of 0 stands for +1 and a bit of 1 for -1.

A write to the active bank, or to the pending bank while a swap is pending, is refused. It is acknowledged, writes nothing, and sets ``STATUS.write_refused``. Reads of the window return 0.

STATUS
~~~~~~

====== ================ ===========================================================================
Bits   Field            Description
====== ================ ===========================================================================
0      sync_error       Sticky. ``adc_sync`` was 1 away from a period start, or 0 at one, during a run
1      write_refused    Sticky. A code RAM write was refused
2      running          A run has started and has not ended (RO)
3      armed            ``run`` is 1 and the run waits for ``adc_sync`` (RO)
4      draining         A bank is being delivered or waits for delivery (RO)
====== ================ ===========================================================================

Writing 1 to bit 0 or 1 clears that flag. A flag set in the same cycle as its clear stays set.

DROPPED, PIXELS and PEAK
~~~~~~~~~~~~~~~~~~~~~~~~

DROPPED counts pixels that were not accumulated because neither bank was free when they began. Any write clears it. PIXELS counts the pixels accumulated since the run started, and is cleared at run start. Both count a pixel one clk cycle after the event: a dropped pixel after its start, an accumulated one after its last segment end. A drop still waiting to be counted at a write of DROPPED is counted after the clear. PEAK holds bits 24:0 the magnitude and bits 31:25 the global lag of the peak of the last accumulated pixel.

Run, segments and pixels
------------------------

The ADC word that carries the run's starting ``adc_sync`` (see CTRL) is chip pair 0 of the code period, and its period starts there. ``adc_sync`` must then be 1 exactly at every period start. The block keeps its own count of the period, so a wrong or missing sync only sets ``sync_error``.

Segment 0 of the run begins with chip 128 (64 cycles after the starting sync), so that every lag, the farthest (4 x LAGS - 1) included, correlates against code chips of the run alone. Segment s covers chips 128(s + 1) to 128(s + 1) + 127. Pixel j is made of segments jS to jS + S - 1, where S is the number of segments per pixel. A segment ends at the clk edge 3 cycles after the one that captures its last ADC word (4 cycles before edge 0 of the specification's latency tables). Segment 0 begins at the clk edge 3 cycles after the one that captures the lead-in's last word, 66 cycles after the starting sync is captured. A pixel ends at its last segment's end, and the next pixel begins there.

Banks and delivery
------------------

The block has two profile banks, each holding floor(256 / LAGS) pixels (10 at LAGS 24). A pixel is accumulated into the bank that is filling. When a pixel begins and no bank is filling, a free bank starts filling at pixel index 0. When a pixel begins and no bank is free or filling with room, the whole pixel is dropped and counted in DROPPED. A bank stops filling when it holds floor(256 / LAGS) pixels, or at the end of the run, and waits for delivery. A bank waiting for delivery is delivered when the other bank is not being delivered, and its first beat is transferred no earlier than 127 cycles after its last segment end. A delivered bank is free again. A bank that holds no pixel at the end of a run stays free.

With ``prof_ready`` held at 1, a full bank is delivered in about 4 x LAGS x pixels + 140 cycles. The drain of one bank must end before the other bank has filled, so operation is lossless when

    4 x LAGS x P / d + 150 <= 64 x S x P

with P pixels a bank, S segments a pixel and d the fraction of cycles in which ``prof_ready`` is 1. At LAGS 24 this gives S >= 2 for d = 1 and S >= 4 for d = 0.5.

Order where requests meet
-------------------------

================================================ ==============================================================
Requests                                         Outcome
================================================ ==============================================================
Host code RAM write and code store read          The read goes first, the write follows, ``reg_ack`` waits
Host write to the active or pending bank         Refused and flagged, acknowledged as usual
Swap request and period start                    As given under CODE, by the 8-cycle cut-off
Second swap request while one is pending         Ignored
STATUS flag set and cleared in one cycle         The flag stays set
PHASE write and a loop update in one cycle       The write wins, the update is lost
PHASE write between a segment end and its update The update may still add its correction to the written phase and to the cleared integrator, and take the offset from a measurement against the old phase. Clearing loop enable around the write avoids this.
Run stop and a pixel in progress                 The pixel completes, then the bank is closed
Bank full and the other bank still delivering    Pixels that begin meanwhile are dropped whole
``prof_ready`` low during a bank hand-over       No beat is lost, pixels may be dropped as above
Register access and clk reset                    See Resets
================================================ ==============================================================

Resets
------

``rst_n`` resets the clk domain, which is everything except the host side of the register port. ``host_rst_n`` resets the host side. Each is asserted asynchronously and released through a two-stage synchronizer on its own clock. During scan shift (``test_mode`` at 1) both synchronizers pass their reset input straight through.

``rst_n`` alone
    Every run, bank, counter and register of the clk domain returns to its reset value. Code RAM and profile RAM contents are kept. ``prof_valid`` is 0. A host request held across the reset is executed once after the reset ends. ``reg_ack`` is never driven by ``rst_n``. Once ``reg_ack`` has risen it stays 1 until the host has dropped ``reg_req`` and the clk side's acknowledge has fallen, which a reset also makes it do, and it then falls once. No acknowledge rises without a request. The request to the clk side falls when the acknowledge is seen, so a reset after that finds it low. A reset in the few cycles between the acknowledge and its being seen may leave the request high as the clk side leaves reset, and the access is then executed a second time without a second acknowledge, which changes nothing because no register has a side effect on read and a repeated write stores the same value. The read data register of the clk side has no reset, so a read acknowledged before the reset still returns its data.

``host_rst_n`` alone
    ``reg_ack`` and ``reg_rdata`` go to 0 and the host-side request register is cleared. The clk side sees the request fall and completes the access in progress, if any, without acknowledging it again. The held request fields have no reset and load only when the host side takes a new request after the reset, so neither the reset nor what the host drives on the bus during it changes them while the clk side samples them.

Minimum length
    ``rst_n`` must be held low for at least 4 clk cycles. ``host_rst_n`` must be held low for at least 4 host_clk cycles. The first access may start in the first host_clk cycle after ``host_rst_n`` is released. Its request is registered no earlier than the fourth host_clk edge after the release. After ``rst_n`` is released, an access that arrives in the first cycle is held until the clk side leaves reset, 2 clk cycles later.

While the clk domain is in reset, ``prof_valid`` is 0 and ``reg_ack`` is not given for a new request.
