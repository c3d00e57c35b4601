Korhogo-ACQ specification
=========================

Korhogo-ACQ is the Doppler acquisition block of the tracking ASIC of a
crosslink coherent optical terminal, one per optical head. It steps the
local-oscillator (LO) laser across a Doppler window that software loads over
AXI4-Lite, captures 1,024-sample records of the beat signal from the ADC,
transforms each record as eight 128-point segments, integrates the bin powers
over up to 16 records and compares the largest bin with a programmable
multiple of the mean. On a detection it stops the sweep, lets a
frequency-locked loop (FLL) pull the tone in, and hands the frequency word to
the phase loop.

The block is one flat level, ``korhogo_acq``, in IHP SG13G2. The core clock
``clk`` runs at 133 MHz (7.518 ns) and the AXI clock ``aclk`` at half that
rate. Ports and registers are listed in the interface description
(Korhogo-ACQ interface). This document is the plan that the RTL, the
reference model, the testbench and the physical design follow.

Units
-----

The top-level instance names are fixed, because the floorplan and
constraint scripts find objects by them.

============== ============================================== ==================================
Instance       Function                                       Memories
============== ============================================== ==================================
u_capture      ADC input register, ping-pong record write,    u_buffer_0, u_buffer_1
               row reads and per-lane sample feed             (256x64 single-port)
u_lane_0,      128-point radix-2^2 single-delay-feedback      u_delay_64, u_delay_32
u_lane_1       FFT, one sample a cycle, and bin power         (256x32 two-port)
u_power        lane power sum, read-modify-write into the     u_accumulator (256x32 two-port)
               accumulator, spectrum window port
u_peak         bin mask, running maximum, bin sum and         none
               threshold decision
u_fll          cross-product discriminator, PI filter,        none
               lock detector
u_seq          sequencer, LO output and handoff outputs       none
u_regs         AXI4-Lite slave, register file, interrupt      none
u_clkrst       reset synchronisers, scan-mode bypass          none
============== ============================================== ==================================

The lane count is the parameter ``NUM_LANES`` of ``korhogo_acq``. It is 2 in
this design (the trial synthesis that chose it is recorded in the runs
records). With three lanes the design gains ``u_lane_2`` and two SRAMs, and
the floorplan changes.

Data flow and record timing
---------------------------

A sample is 16 bits: I in bits 7:0 and Q in bits 15:8, both two's complement.
An ADC word carries four samples, sample 0 in bits 15:0 and sample 3 in bits
63:48, and a record is 256 rows of one ADC word, 1,024 samples in time order.
Segment ``s`` of a record is samples 128s to 128s+127, which are rows 32s to
32s+31.

- Capture writes one row a cycle into the buffer that is not being read, so a
  record takes 256 cycles of valid ADC words. The ADC stream between records
  is not kept.
- Lane ``l`` transforms segments ``l``, ``l+2``, ``l+4`` and ``l+6`` of a
  record from the other buffer, one sample a cycle. A record is therefore four
  passes of 128 cycles, 512 cycles in all, and the two lanes run in lockstep.
  Each lane needs one row every four cycles, so one buffer read a cycle serves
  both.
- In a dwell of R records with ``adc_valid`` held high, record r+1 is captured
  while record r is transformed, and processing runs back to back. Each record
  after the first adds exactly 512 cycles to the dwell. This is the figure
  ``record_cycles``.

Capture
-------

The ADC word and ``adc_valid`` are registered at the west pins in every cycle.
Capture of a record starts at the first valid row after the sequencer asks
for it. A low ``adc_valid`` means that the ADC lost that sample time, so a
record in capture is discarded and restarted at row 0 with the next valid
row. Rows are never skipped.

The buffers alternate: record r of a dwell is written to buffer ``r mod 2``.
Capture of record r+2 waits until the transform of record r has read its
last row.

FFT lane
--------

Each lane computes the 128-point DFT

    X[k] = sum over n of x[n] * exp(-j*2*pi*n*k/128)

of one segment in the radix-2^2 decimation-in-frequency form, as a
single-delay-feedback pipeline of seven butterfly stages with feedback delays
64, 32, 16, 8, 4, 2 and 1. The delays 64 and 32 are held in the two-port SRAMs
``u_delay_64`` and ``u_delay_32``, and delays 16 to 1 in flip-flops (31 words
of 32 bits, 992 flip-flops a lane).

Words are 16-bit I and 16-bit Q, two's complement. Butterflies add and
subtract with no scaling. An 8-bit input grows by at most 7 bits, and rounding
after a multiply adds at most a few LSBs, so no word overflows 16 bits.

The arithmetic must be reproduced bit for bit by the reference model, so it
is given exactly. Index a 128-point segment as n = 64 n1 + 32 n2 + n3 with
n3 from 0 to 31, and its output as k = k1 + 2 k2 + 4 k3.

1. Stage pair 1 (spans 64 and 32). The first butterfly forms
   ``a[n] = x[n] + x[n+64]`` and ``b[n] = x[n] - x[n+64]`` for n from 0 to 63,
   with ``a`` standing for k1 = 0 and ``b`` for k1 = 1. The second butterfly
   works on each half with span 32. In the k1 = 1 half the second input is
   first multiplied by -j (which maps I + jQ to Q - jI, exactly).
   It gives sum (k2 = 0) and difference (k2 = 1) outputs.
2. Each of the four 32-point results is multiplied by the twiddle
   ``W128^(n3 * (k1 + 2 k2))``, where ``WN^e = exp(-j*2*pi*e/N)``.
3. Stage pair 2 repeats steps 1 and 2 on each 32-point sequence with spans 16
   and 8 and twiddles ``W32^(n3' * (k1' + 2 k2'))``, n3' from 0 to 7.
4. Stage pair 3 repeats them with spans 4 and 2 and twiddles
   ``W8^(n3'' * (k1'' + 2 k2''))``, n3'' from 0 to 1.
5. Stage 7 is a plain butterfly of span 1.

The output leaves in bit-reversed order: output position p (0 to 127) carries
bin ``bitrev7(p)``.

Twiddle multiplication. The general twiddles are stored as
``C = round(16384 * cos(2*pi*e/N))`` and ``S = round(-16384 * sin(2*pi*e/N))``
with round-half-away-from-zero, so W^0 is (16384, 0). A word ``a + jb`` gives

    re = (a*C - b*S + 8192) >>> 14
    im = (a*S + b*C + 8192) >>> 14

where ``>>>`` is an arithmetic shift. The multiply is applied to every word,
W^0 included, which leaves it unchanged. Pair 3 uses no general multiplier.
Its exponents are 0 to 3: W8^0 passes the word, W8^2 is the exact -j, and
W8^1 and W8^3 use the constant 11585 (round(16384/sqrt(2))):

    W8^1:  re = ((a + b) * 11585 + 8192) >>> 14,  im = ((b - a) * 11585 + 8192) >>> 14
    W8^3:  re = ((b - a) * 11585 + 8192) >>> 14,  im = ((-a - b) * 11585 + 8192) >>> 14

The general multipliers take only the bits that their inputs can reach. The
W128 multiplier sees sums and differences of four 8-bit components (-512 to
510, 10 bits), and the W32 multiplier words below 2,900 in magnitude (13
bits). These widths hold only for 8-bit samples.

Each lane squares its own output. The bin power is

    P = (I*I + Q*Q) >> 3

which is at most 2^29 before the shift and fits 27 bits. Only the power word
leaves the lane.

A lane runs freely while its ``run`` input is high and its clock is gated off
otherwise. The gate stays open for one cycle after ``run`` falls, so the
sample counter and the frame state are cleared before the clock stops. A
frame's first output leaves 143 cycles after its first input (127 cycles of
feedback delay and 16 pipeline registers), the same in every lane.

Power and integration
---------------------

``u_power`` adds the lanes' powers of one bin and adds the sum into the
accumulator, a 256x32 two-port SRAM that holds two banks of 128 words. Word
``128*bank + p`` holds bin ``bitrev7(p)``, so the lanes' bit-reversed order
needs no reorder buffer.

- The first pass of each dwell writes the lane sum without reading, which
  clears the bank. Every later pass reads the word three cycles before it
  writes it (read, register at the macro, add and saturate, register the
  write data), and writes the sum back. The same word recurs only 128 cycles
  later, so the read never meets a pending write.
- Sums saturate at 2^32 - 1. A full-scale tone in one bin (about 2^29 / 8 per
  segment, eight segments a record) reaches it after more than eight records.
- Each dwell writes the bank that is not the spectrum bank. At the end of
  every dwell that reaches its peak decision, with or without a detection,
  the bank just written becomes the spectrum bank, and the spectrum window
  reads that bank only. The window therefore always shows the last completed
  dwell.
- Both SRAM ports are busy in every cycle of a dwell, so the window is served
  only while the sweep is stopped (see Spectrum window in the interface
  description).

Peak detection
--------------

``u_peak`` watches the words written in the last pass of the last record of a
dwell, which are the final sums, so no extra read pass is needed.

A bin k is compared when both hold:

- DC exclusion is off, or k is not 0;
- its frequency lies inside the window: with ``ks`` the signed bin (k for k
  below 64, k - 128 above 64), ``W_lo <= step_word + ks * BIN_WORD <= W_hi``.
  Bin 64 lies at both band edges. It takes the side of its larger
  neighbour: ks is +64 when the final sum of bin 63 is at least that of bin
  65, and -64 otherwise.

One mask serves the maximum, the sum and the count. With n the number of
compared bins, ``max`` their largest value and ``sum`` the sum of their
values (39 bits), the dwell detects when

    n > 0  and  max * n * 16 > K * sum

where K is the THRESHOLD register in unsigned 8.4 format. The peak bin is the
compared bin that holds ``max``, and the lowest bin number among equal
values.

Frequency-locked loop
---------------------

The FLL takes all four samples of every valid ADC word. Its error for one
cycle is

    e = sum over m = 0..3 of ( I[m-1]*Q[m] - Q[m-1]*I[m] )

where sample m = -1 is the last sample of the previous cycle. The pair across
the cycle boundary is left out when the previous cycle was not valid, and a
cycle whose own word is not valid gives no error at all. The error is 19-bit
two's complement and is positive when the beat tone lies above the LO.

A cycle without an error contributes nothing: its proportional term is 0 and
the integrator holds. The first error counted is that of the first row that
the ADC input register takes after the settle time, so no row of the settle
time reaches the lock count, the integrator or the proportional term. That
first error includes the pair across the cycle boundary, whose sample m = -1
is the last sample of a settle-time row.

The PI filter works on the LO word:

- ``p = (Kp * e) >>> 8`` and ``d = (Ki * e) >>> 12``, with Kp and Ki the
  unsigned 8-bit gains of FLL_GAIN;
- the integrator ``i`` starts at 0 and adds ``d`` for each error, clamped to
  ``[W_lo - base, W_hi - base]``;
- the LO word is ``base + p + i``, saturated to ``[W_lo, W_hi]``.

The integrator holds (adds nothing) when the word last presented at the LO
port was saturated in the direction of e, and when that word was not taken
(``lo_ready`` low), to avoid windup. A word is saturated when base + p + i
lies strictly outside ``[W_lo, W_hi]``. The hold is decided at the
integrator's edge (edge 5) from ``lo_ready`` at that edge and from the word
that was at the port in the cycle before.

The path from the ``adc_data`` port to the ``lo_word`` port has seven
register stages against the limit of eight:

===== ======================================================
Edge  Register
===== ======================================================
1     ADC input register at the west pins
2     eight 8x8 products
3     four differences and their sum (the error)
4     Kp*e and Ki*e
5     integrator and aligned proportional term
6     LO word sum
7     saturation and LO output register at the north pins
===== ======================================================

A word registered at edge 7 is at the port for the following cycle. While
``lo_ready`` is low in pull-in the output register still loads every cycle,
so the word at the port is never older than this plan. The age of a word
taken at the port, counted in ``clk`` cycles from the edge that registered
its newest ADC word, is therefore 7 cycles, within the bound of 8.

The lock detector counts consecutive errors with ``|e| < LOCK_THRESHOLD``. It
declares lock after LOCK_COUNT of them, and any larger error restarts the
count and ends the lock until LOCK_COUNT small errors follow. Cycles without
an error leave the count as it is.

Sequencer
---------

``u_seq`` runs the sweep. Its states are idle, settle, dwell, held, pull-in
(settle and track parts), handoff and tracking.

1. START in idle copies the configuration registers into the core, so later
   writes and an AXI reset do not change a sweep in progress. The step word
   is W_lo.
2. Each step presents its word on ``lo_word`` with ``lo_valid`` high until
   ``lo_ready`` takes it, then waits SETTLE cycles for the laser.
3. The dwell captures and transforms RECORDS+1 records and ends with the
   peak decision.
4. Without a detection the sweep goes on: to held if HOLD is set, to idle
   with SWEEP_DONE if the next step word (step word + STEP) lies above W_hi,
   and otherwise to the next step. With STEP = 0 the sweep stays on W_lo.
   Clearing HOLD resumes a held sweep at its next step. A resume from held,
   or after a pull-in timeout, whose next step lies above W_hi ends the sweep
   in idle with SWEEP_DONE.
5. On a detection the spectrum and the peak results are kept, DETECT is
   raised, and pull-in starts. Its base word is the step word plus
   ``ks * BIN_WORD`` of the peak bin, limited to the window. A tone at the
   band edge (bin 64, where the FLL error is zero) is therefore moved near
   the LO before the FLL starts. The base word is presented on the LO port
   and, once taken, the block waits SETTLE cycles before the FLL and its
   lock detector start.
6. In pull-in ``lo_valid`` stays high and the LO output register loads the
   FLL word every cycle. On lock the block raises LOCK and enters handoff.
   If no lock comes within TIMEOUT cycles of the FLL start, TIMEOUT is raised
   and the sweep resumes at the step after the detecting one. The FLL starts
   at the edge that ends the settle time. The LO register takes its words
   from the next edge on, and a timeout takes effect TIMEOUT edges after the
   start, so pull-in offers TIMEOUT - 1 FLL words before a timeout (none for
   0 or 1).
7. In handoff the FLL keeps running, ``ho_valid`` is high, ``ho_freq``
   equals ``lo_word`` in every cycle and ``ho_lock`` shows the lock detector. When
   ``ho_pll_lock`` is seen high the block enters tracking: the FLL stops,
   ``lo_valid`` falls, the LO word holds and ``ho_freq`` holds it.
8. ``ho_release`` high in handoff or tracking returns the block to idle,
   drops ``ho_valid`` and ``ho_lock`` and raises RELEASE.

STOP ends any activity, then the block is idle with ``lo_valid``,
``ho_valid`` and ``ho_lock`` low. A dwell whose records are all captured
completes first, with its peak decision and spectrum but without pull-in. A
dwell with a record still to capture ends at once, without a peak decision,
and leaves the spectrum bank, the peak registers and DETECTED as they were.
The block is therefore idle at most 1,100 ``clk`` cycles after the edge that
takes the STOP, whatever ``adc_valid`` does. An AXI reset alone acts like
STOP on a sweep (step, settle, dwell, held), and leaves pull-in, handoff and
tracking running. A pull-in timeout resumes the sweep unless the AXI reset is
still asserted, which ends it in idle.

Clocks
------

``clk`` (port ``clk``) is the core clock at 7.518 ns. ``aclk`` (port
``s_axi_aclk``) is the AXI clock, divided by two from the same source outside
the block, with its rising edges on every other rising edge of ``clk``. Both
are primary clocks in the constraints, so paths between them are timed as
single-cycle paths at 7.518 ns and need no exception.

- A one-cycle ``clk`` pulse can fall between ``aclk`` edges, so every event
  from ``clk`` to ``aclk`` is a level held until it is cleared or a pulse of
  two ``clk`` cycles.
- A one-cycle ``aclk`` strobe lasts two ``clk`` cycles, so the ``clk`` side
  takes a command only on the ``clk`` edge that follows an ``aclk`` edge. That
  phase is found from a register that toggles on every ``aclk`` edge.
- The parent must deliver the two clocks with aligned rising edges at the
  block's pins. The block tolerates an offset that its inter-domain hold and
  setup slack covers, which the integration notes state from the signed-off
  run.

Resets
------

``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``aclk``
domain. Each port is sampled by a two-flop synchroniser of its own clock,
whose second flop drives that domain's reset tree. The internal reset
therefore asserts two cycles after the port falls and releases two cycles
after it rises, always on a clock edge. Both clocks run during reset.

Registers that drive an output port or a register of the other domain are
cleared synchronously, through their D input, by the registered reset. Their
clear is then an ordinary timed path and cannot reach a port or the other
domain between clock edges. All other registers are cleared asynchronously.

=============== ===================================================== ==========================
Reset           What it clears, asserted alone                        Minimum length
=============== ===================================================== ==========================
``rst_n``       Sequencer to idle, capture, lanes, power, peak and    4 ``clk`` cycles (30 ns)
                FLL state. ``lo_valid``, ``lo_word``, ``ho_*``
                outputs to 0. The ADC, LO and handoff inputs are
                ignored. The accumulator contents are kept but the
                window stays closed until a dwell completes. The
                AXI side keeps running: command writes and window
                reads return SLVERR and STATUS shows the reset.
``s_axi_``      The register file to its reset values, the interrupt  4 ``aclk`` cycles (60 ns)
``aresetn``     status and enable, and the AXI channel state. No
                AXI channel accepts a transfer and ``irq`` is low.
                A sweep stops as on a STOP, and pull-in, handoff and
                tracking go on.
=============== ===================================================== ==========================

A synchroniser delays both edges of a pulse alike, so the internal reset is
at most one cycle shorter than the pulse. The lengths leave three cycles, in
which the reset acts and, for ``rst_n``, the AXI side samples the core reset
at an ``aclk`` edge.
With both asserted together the whole block is cleared.

Modes and scan
--------------

The block has two modes: ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``scan_mode`` = 1, ``scan_en`` = 1, both clocks at 40 ns).

- Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1) in eight chains,
  ``scan_in[7:0]`` to ``scan_out[7:0]``. The ``aclk`` flip-flops are in chains
  of their own. No chain ends on the first stage of a synchroniser. The
  chains are stitched after placement, and the RTL drives ``scan_out`` low.
- Clock gates are sg13g2_slgcp_1 behind a wrapper, with the test enable on
  ``scan_en``.
- In scan mode the resets come straight from their ports and the SRAM enables
  are held off.

Memories
--------

Every SRAM stands behind a wrapper that ties the BIST inputs and BIST_EN to 0
and A_DLY and B_DLY to 1. Read data goes straight into a register at the pin
edge.

============================= =============================== ===================================
Instance path                 Macro                           Use
============================= =============================== ===================================
u_capture/u_buffer_0, _1      RM_IHPSG13_1P_256x64_c2_bm_bist ping-pong record buffers
u_lane_N/u_delay_64           RM_IHPSG13_2P_256x32_c2_bm_bist first feedback delay (words 0-63)
u_lane_N/u_delay_32           RM_IHPSG13_2P_256x32_c2_bm_bist second feedback delay (words 0-31)
u_power/u_accumulator         RM_IHPSG13_2P_256x32_c2_bm_bist two banks of 128 bins
============================= =============================== ===================================

The macro area is 667,694 um2 (two of 784.48 x 118.78 um and five of
702.83 x 136.97 um). Every signal pin of a macro is on Metal2 along one long
edge, and the macro blocks Metal1 to Metal4.

The slow-corner clock-to-output of these SRAMs is 5.25 to 5.55 ns. With 5%
derate and 0.25 ns uncertainty about 1.4 ns is left for the wire and the
capturing register, which is why read data is registered at the pin edge.
Their DIN and ADDR inputs need 0.85 to 1.03 ns of hold at the slow corner and
0.34 to 0.40 ns at the fast corner, against a flip-flop clock-to-output of
about 0.4 ns. The SRAM clock pins are therefore taken from a higher level of
the clock tree so that they lead their interface registers by 0.3 to 0.5 ns
at the slow corner, and the rest is repaired with delay cells in the reserve
bands.

RTL freeze
----------

The RTL was frozen at commit c86a799. Since then it has changed only where
a test failed on it: the FLL's first counted row, the end of a dwell on
STOP, and the side of bin 64 (design review, rows F1 to F3). The frozen
testbench stays as it was, and those tests are in the base testbench patch
that make applies to a copy of it. CI runs the coverage check, and a later
RTL change needs a reason from a report, a review or a failing test, named
in its commit message.
