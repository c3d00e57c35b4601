Korhogo-ACQ interface
=====================

This is what is seen at the ports and registers of ``korhogo_acq``. It is
complete enough to verify the block from. The behaviour behind it is in the
Korhogo-ACQ specification.

Ports
-----

Every input is driven by an sg13g2_buf_4 and every output is loaded with
15 fF. Budgets count from the mean clock arrival at the registers.

================= ===== ====== ====== ==================================================
Port              Dir   Width  Clock  Use
================= ===== ====== ====== ==================================================
clk               in    1             core clock, 7.518 ns
rst_n             in    1             core reset, active low, asynchronous
adc_data          in    64     clk    four samples, sample 0 in bits 15:0 (I 7:0, Q 15:8)
adc_valid         in    1      clk    the word is a valid sample time
lo_word           out   24     clk    LO tuning word
lo_valid          out   1      clk    lo_word is a new setpoint
lo_ready          in    1      clk    the laser driver takes lo_word at this edge
ho_freq           out   24     clk    frequency word for the phase loop
ho_valid          out   1      clk    ho_freq is valid (handoff and tracking)
ho_lock           out   1      clk    the FLL lock detector is locked
ho_pll_lock       in    1      clk    the phase loop has locked
ho_release        in    1      clk    the phase loop gives the tone back
s_axi_aclk        in    1             AXI clock, ``clk`` divided by two
s_axi_aresetn     in    1             AXI reset, active low, asynchronous
s_axi_awaddr      in    12     aclk   write address
s_axi_awvalid     in    1      aclk
s_axi_awready     out   1      aclk
s_axi_wdata       in    32     aclk
s_axi_wstrb       in    4      aclk   ignored: a write updates the whole register
s_axi_wvalid      in    1      aclk
s_axi_wready      out   1      aclk
s_axi_bresp       out   2      aclk   OKAY (0) or SLVERR (2)
s_axi_bvalid      out   1      aclk
s_axi_bready      in    1      aclk
s_axi_araddr      in    12     aclk   read address
s_axi_arvalid     in    1      aclk
s_axi_arready     out   1      aclk
s_axi_rdata       out   32     aclk
s_axi_rresp       out   2      aclk   OKAY (0) or SLVERR (2)
s_axi_rvalid      out   1      aclk
s_axi_rready      in    1      aclk
irq               out   1      aclk   level interrupt, active high
scan_mode         in    1             0 in functional mode
scan_en           in    1             scan shift enable
scan_in           in    8             scan chain inputs
scan_out          out   8             scan chain outputs
================= ===== ====== ====== ==================================================

============ ======== ============== ========================
Interface    Edge     Input budget   Output budget
============ ======== ============== ========================
adc\_*       west     3.0 ns         none
lo\_*        north    3.4 ns         3.4 ns
ho\_*        east     2.7 ns         2.7 ns
s_axi\_*     south    7.5 ns         7.5 ns
irq          south                   7.5 ns
scan\_*      west     12 ns at 40 ns 12 ns at 40 ns
============ ======== ============== ========================

``rst_n`` and ``s_axi_aresetn`` have no input delay. They are bounded by a
maximum delay of 7.5 ns to the first flop of their synchroniser. In shift mode
the tester drives them like the other shift inputs, and they take the 12 ns
shift budget against the clock of their own domain.

LO port
~~~~~~~

A word is taken at a rising ``clk`` edge with ``lo_valid`` and ``lo_ready``
both high. In a sweep ``lo_valid`` stays high with a constant word until the
word is taken, and then falls. The pull-in base word is offered in the same
way, and no word is offered during the settle time that follows it. From the
edge after the FLL start, through pull-in and handoff, ``lo_valid`` stays high and the
word may change in every cycle, so the driver always takes the newest one. In
idle, settle, dwell, held and tracking no new word is offered.

Handoff port
~~~~~~~~~~~~

``ho_valid`` rises when the FLL locks and stays high through tracking.
In tracking ``ho_lock`` and ``ho_freq`` keep their last values, and after a
release or a STOP ``ho_freq`` keeps its last word.
``ho_pll_lock`` and ``ho_release`` are levels sampled at ``clk`` edges, and
are ignored unless ``ho_valid`` is high. ``ho_release`` wins over
``ho_pll_lock`` when both are high.

AXI4-Lite
~~~~~~~~~

The slave accepts one write at a time: AWREADY and WREADY are raised
together, for one cycle, when both AWVALID and WVALID are high and no write
response is pending. BVALID follows in the next cycle. Reads are accepted one
at a time. A register read returns RVALID in the cycle after ARREADY, a
spectrum window read a fixed number of cycles later (at most 4). Addresses
are byte addresses of 32-bit registers, and bits 1:0 are ignored. An address
with no register returns SLVERR, reads as 0 and writes nothing. A write to a
read-only register, the spectrum window included, returns OKAY and changes
nothing.

Registers
---------

Configuration registers live in the ``aclk`` domain. A START copies them into
the core, so a write during a sweep takes effect at the next START.

======= =============== ====== ============ =================================================
Offset  Name            Access Reset        Fields
======= =============== ====== ============ =================================================
0x000   ID              RO     0x4B41_0002  block identifier and NUM_LANES in bits 3:0
0x004   CTRL            RW     0            0 START (write 1, reads 0), 1 STOP (write 1,
                                            reads 0), 2 HOLD, 3 DC_EXCL
0x008   STATUS          RO                  3:0 state, 4 CORE_RESET, 5 LOCKED
                                            (ho_lock), 6 DETECTED, 7 WINDOW_OPEN
0x00C   IRQ_STATUS      W1C    0            0 DETECT, 1 SWEEP_DONE, 2 LOCK, 3 TIMEOUT,
                                            4 RELEASE, 5 HELD
0x010   IRQ_ENABLE      RW     0            the same bits
0x014   WIN_LO          RW     0            23:0 W_lo, lowest LO word of the window
0x018   WIN_HI          RW     0            23:0 W_hi, highest LO word of the window
0x01C   STEP            RW     0            23:0 LO word increment between steps
0x020   SETTLE          RW     0            15:0 settle time in ``clk`` cycles
0x024   RECORDS         RW     0            3:0 records per dwell, minus one
0x028   THRESHOLD       RW     0            11:0 K, unsigned 8.4
0x02C   BIN_WORD        RW     0            15:0 LO word change of one bin
0x030   FLL_GAIN        RW     0            7:0 Kp, 15:8 Ki
0x034   LOCK_CTRL       RW     0            15:0 LOCK_THRESHOLD, 23:16 LOCK_COUNT
0x038   TIMEOUT         RW     0            19:0 pull-in timeout in ``clk`` cycles (0 acts as 1)
0x040   LO_WORD         RO     0            23:0 the word in the LO output register
0x044   DETECT_WORD     RO     0            23:0 step word of the last detecting dwell
0x048   PEAK_BIN        RO     0            6:0 peak bin, 23:16 n (bins compared)
0x04C   PEAK_VALUE      RO     0            the peak bin's value
0x050   PEAK_SUM_LO     RO     0            sum of compared bins, bits 31:0
0x054   PEAK_SUM_HI     RO     0            6:0 sum of compared bins, bits 38:32
0x800   SPECTRUM[k]     RO                  bin k of the spectrum bank, k = 0 to 127,
 to                                         at 0x800 + 4k
0x9FC
======= =============== ====== ============ =================================================

STATUS.state codes are 0 idle, 1 step (LO word offered), 2 settle, 3 dwell,
4 held, 5 pull-in (from the end of the detecting dwell, through the base
word offer and its settle time, to lock or timeout), 6 handoff and 7
tracking. DETECTED is set by a detecting dwell and cleared by START and
by a core reset. WINDOW_OPEN is 1 exactly when a spectrum window read would
return OKAY. PEAK_BIN, PEAK_VALUE and the sums are updated at the end of
every dwell that makes a peak decision, DETECT_WORD only at a detecting one. They are read from the core, so they
are consistent while the sweep is stopped. Bits outside the listed fields
read 0 and ignore writes. LO_WORD, DETECT_WORD and the peak registers are
cleared by ``rst_n`` and kept through an AXI reset.

Interrupts
~~~~~~~~~~

``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. The
events set their bits as follows: DETECT at a detecting dwell, SWEEP_DONE
when a sweep ends without a detection, LOCK on entry to handoff, TIMEOUT when
pull-in times out, RELEASE when ``ho_release`` returns the block to idle and
HELD when the sweep stops in held.

Spectrum window
~~~~~~~~~~~~~~~

SPECTRUM[k] returns the accumulator word of bin k in the spectrum bank, which
is the bank of the last completed dwell, with or without a detection. A read
refused "at once" returns RVALID in the cycle after ARREADY.

============================================================ =====================
Core state at the read                                       Response
============================================================ =====================
idle, held, pull-in, handoff or tracking, after a dwell has  OKAY, the word
completed since the last core reset
settle, step or dwell (the accumulator is in use)            SLVERR at once, data 0
no dwell completed since the last core reset                 SLVERR at once, data 0
core in reset, or a core reset asserted while the read waits SLVERR, data 0
============================================================ =====================

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================= ==============================================
Case                                          Outcome
============================================= ==============================================
Window read against the integration of a      The read is refused with SLVERR, and the
dwell                                         dwell and its record timing are unchanged.
Window read at the edge that starts a step    The state at the edge that accepts the read
                                              decides. An accepted read completes with the
                                              word of the last completed dwell.
CTRL write while the core is in reset         SLVERR. The whole write is dropped, HOLD and
                                              DC_EXCL included.
CTRL write at the edge where the core reset   The registered core reset at the edge that
asserts                                       raises BVALID decides. With SLVERR nothing is
                                              written. With OKAY the write took effect.
START outside idle                            Ignored, with OKAY.
START and STOP in one write                   STOP wins. The block stays idle.
Software W1C and a hardware set of the same   The set wins, and the bit stays 1.
IRQ_STATUS bit in one cycle
Software write of HOLD while a dwell ends     The value of HOLD at the edge that ends the
                                              dwell decides.
``lo_ready`` low during pull-in               The LO register keeps loading the newest FLL
                                              word, and the integrator holds for that cycle.
``ho_release`` and ``ho_pll_lock`` together   Release wins.
STOP during a dwell that detects, its records The dwell completes and raises DETECT with its
all captured                                  results, and the block goes idle without
                                              pull-in. STOP raises no event of its own.
STOP or an AXI reset during a dwell with a    The dwell ends at once with no peak decision
record still to capture                       and no event. The spectrum bank, the peak
                                              registers and DETECTED keep their values.
START, STOP, HOLD or an AXI reset at the edge The state at the ``clk`` edge that takes the
where a word is taken, a settle time or a     command decides. A STOP at the edge that ends
dwell ends, a dwell's last row is captured,   a settle time leaves the block idle without
or pull-in locks or times out                 the dwell, and one at the edge that captures
                                              the last row ends the dwell at once.
Lock and timeout at one edge                  Lock wins.
STOP at the edge of a lock or a timeout       STOP wins, and neither LOCK nor TIMEOUT is
                                              raised.
Pull-in timeout at the last step              TIMEOUT and SWEEP_DONE are raised together.
============================================= ==============================================
