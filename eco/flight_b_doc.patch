diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -106,14 +106,21 @@
 ---------
 
 Configuration registers live in the ``aclk`` domain. A START copies them into
-the core, so a write during a sweep takes effect at the next START.
+the core, so a write during a sweep takes effect at the next START. The copy
+holds WIN_LO to TIMEOUT, DC_EXCL and, in revision B, DC_WIDTH. HOLD is not
+copied and acts on the running sweep. Every CTRL write that returns OKAY sets
+HOLD, DC_EXCL and, in revision B, DC_WIDTH from its data, a write of START or
+STOP included, and a START copies the values of its own write.
 
 ======= =============== ====== ============ =================================================
 Offset  Name            Access Reset        Fields
 ======= =============== ====== ============ =================================================
-0x000   ID              RO     0x4B41_0002  block identifier and NUM_LANES in bits 3:0
+0x000   ID              RO     0x4B41_0002  block identifier, NUM_LANES in bits 3:0 and
+                                            the revision in bits 7:4 (0x4B41_0012 in
+                                            revision B)
 0x004   CTRL            RW     0            0 START (write 1, reads 0), 1 STOP (write 1,
-                                            reads 0), 2 HOLD, 3 DC_EXCL
+                                            reads 0), 2 HOLD, 3 DC_EXCL, 5:4 DC_WIDTH
+                                            (revision B)
 0x008   STATUS          RO                  3:0 state, 4 CORE_RESET, 5 LOCKED
                                             (ho_lock), 6 DETECTED, 7 WINDOW_OPEN
 0x00C   IRQ_STATUS      W1C    0            0 DETECT, 1 SWEEP_DONE, 2 LOCK, 3 TIMEOUT,
@@ -149,7 +156,30 @@
 every dwell that makes a peak decision, DETECT_WORD only at a detecting one. They are read from the core, so they
 are consistent while the sweep is stopped. Bits outside the listed fields
 read 0 and ignore writes. LO_WORD, DETECT_WORD and the peak registers are
-cleared by ``rst_n`` and kept through an AXI reset.
+cleared by ``rst_n`` and kept through an AXI reset. After a dwell in which
+every bin was masked, PEAK_BIN reads bin 0 and n = 0, and PEAK_VALUE and both
+sum registers read 0.
+
+Revision B
+~~~~~~~~~~
+
+Flight revision B differs from the flight revision at the registers only in
+the fields below.
+
+======= ====== ====== ============ ==============================================
+Offset  Name   Access Reset        Fields in revision B
+======= ====== ====== ============ ==============================================
+0x000   ID     RO     0x4B41_0012  7:4 revision, 1 (0 in the engineering model
+                                   and the flight revision)
+0x004   CTRL   RW     0            5:4 DC_WIDTH, bits 3:0 as above
+======= ====== ====== ============ ==============================================
+
+With DC_EXCL set, bin k is not compared when ``|ks| <= DC_WIDTH``, with
+``ks = k`` for k below 64 and ``k - 128`` above 64. Widths 0 to 3 therefore
+leave out 1, 3, 5 or 7 bins around bin 0, and a width of 0 leaves out bin 0
+alone, as DC_EXCL does in the earlier revisions. With DC_EXCL clear, DC_WIDTH
+leaves out no bin. DC_WIDTH is reset to 0 by ``s_axi_aresetn``, and its core
+copy by ``rst_n``.
 
 Interrupts
 ~~~~~~~~~~
@@ -188,13 +218,22 @@
 Window read at the edge that starts a step    The state at the edge that accepts the read
                                               decides. An accepted read completes with the
                                               word of the last completed dwell.
-CTRL write while the core is in reset         SLVERR. The whole write is dropped, HOLD and
-                                              DC_EXCL included.
+CTRL write while the core is in reset         SLVERR. The whole write is dropped, HOLD,
+                                              DC_EXCL and DC_WIDTH included.
 CTRL write at the edge where the core reset   The registered core reset at the edge that
 asserts                                       raises BVALID decides. With SLVERR nothing is
                                               written. With OKAY the write took effect.
 START outside idle                            Ignored, with OKAY.
 START and STOP in one write                   STOP wins. The block stays idle.
+START with new DC_EXCL or DC_WIDTH values in  The sweep uses the values of that write.
+the same write
+DC_EXCL or DC_WIDTH written during a sweep    The sweep keeps the copied values, and a
+                                              read of CTRL returns the new ones. They
+                                              take effect at the next START.
+AXI reset alone during a dwell                As STOP, and a dwell that completes uses the
+                                              copied values. DC_EXCL and DC_WIDTH read 0,
+                                              and the next START copies 0 unless they are
+                                              written again.
 Software W1C and a hardware set of the same   The set wins, and the bit stays 1.
 IRQ_STATUS bit in one cycle
 Software write of HOLD while a dwell ends     The value of HOLD at the edge that ends the
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -182,14 +182,17 @@
 ``u_peak`` watches the words written in the last pass of the last record of a
 dwell, which are the final sums, so no extra read pass is needed.
 
-A bin k is compared when both hold:
+A bin k is compared when both hold, with ``ks`` the signed bin (k for k
+below 64, k - 128 above 64):
 
-- DC exclusion is off, or k is not 0;
-- its frequency lies inside the window: with ``ks`` the signed bin (k for k
-  below 64, k - 128 above 64), ``W_lo <= step_word + ks * BIN_WORD <= W_hi``.
-  Bin 64 lies at both band edges. It takes the side of its larger
-  neighbour: ks is +64 when the final sum of bin 63 is at least that of bin
-  65, and -64 otherwise.
+- DC exclusion is off, or k is not 0 (in revision B, ``|ks| > DC_WIDTH``,
+  see Flight revision B);
+- its frequency lies inside the window:
+  ``W_lo <= step_word + ks * BIN_WORD <= W_hi``.
+
+Bin 64 lies at both band edges. It takes the side of its larger neighbour:
+ks is +64 when the final sum of bin 63 is at least that of bin 65, and -64
+otherwise.
 
 One mask serves the maximum, the sum and the count. With n the number of
 compared bins, ``max`` their largest value and ``sum`` the sum of their
@@ -199,7 +202,8 @@
 
 where K is the THRESHOLD register in unsigned 8.4 format. The peak bin is the
 compared bin that holds ``max``, and the lowest bin number among equal
-values.
+values. A dwell in which every bin is masked has n = 0 and does not detect.
+Its peak results then read 0 (Registers, in the interface description).
 
 Frequency-locked loop
 ---------------------
@@ -268,9 +272,11 @@
 ``u_seq`` runs the sweep. Its states are idle, settle, dwell, held, pull-in
 (settle and track parts), handoff and tracking.
 
-1. START in idle copies the configuration registers into the core, so later
-   writes and an AXI reset do not change a sweep in progress. The step word
-   is W_lo.
+1. START in idle copies the configuration into the core: WIN_LO, WIN_HI,
+   STEP, SETTLE, RECORDS, THRESHOLD, BIN_WORD, FLL_GAIN, LOCK_CTRL, TIMEOUT,
+   CTRL.DC_EXCL and, in revision B, CTRL.DC_WIDTH. Later writes and an AXI
+   reset therefore do not change a sweep in progress. CTRL.HOLD is not
+   copied, because it acts on the running sweep. The step word is W_lo.
 2. Each step presents its word on ``lo_word`` with ``lo_valid`` high until
    ``lo_ready`` takes it, then waits SETTLE cycles for the laser.
 3. The dwell captures and transforms RECORDS+1 records and ends with the
@@ -426,3 +432,93 @@
 that make applies to a copy of it. CI runs the coverage check, and a later
 RTL change needs a reason from a report, a review or a failing test, named
 in its commit message.
+The RTL of flight revision B is this RTL with that revision's change
+applied to a copy, and the RTL itself stays as it is.
+
+Flight revision B
+-----------------
+
+Revision B is the flight revision with one change of function, a DC
+exclusion of programmable width. The ADC's offset and the LO's leakage put
+power at zero beat frequency. A small offset between the two, or a drift of
+the offset during a dwell, spreads that power into the bins beside bin 0.
+DC exclusion in the earlier revisions leaves out bin 0 alone, so those bins
+stay in the search, where they can win the peak or raise the mean.
+
+Revision B is made on the flight revision's routed layout by a change in the
+metal layers alone. Spare cells of the base layout are connected by new wires
+and vias on Metal1 to Metal5, and no cell is added, removed, resized or
+moved. The engineering model and the flight revision are built from the
+frozen design as before.
+
+Function
+~~~~~~~~
+
+- CTRL bits 5:4 are DC_WIDTH, read-write, with reset value 0.
+- With DC_EXCL set, bin k is not compared when ``|ks| <= DC_WIDTH``, with
+  ``ks`` the signed bin as in Peak detection. With DC_EXCL clear, DC_WIDTH
+  leaves out no bin. The window mask is unchanged, and a bin is compared only
+  when both masks let it through.
+- DC_WIDTH is copied into the core at START with the other configuration
+  registers (Sequencer, step 1), so a write during a sweep takes effect at
+  the next START. The peak unit reads only the copy.
+- ``s_axi_aresetn`` resets DC_WIDTH to 0 with the other configuration bits,
+  and ``rst_n`` resets the core copy to 0 with the rest of the copy.
+- ID bits 7:4 read 1 in revision B and 0 in the engineering model and the
+  flight revision, so that software can tell revision B apart. The
+  engineering model and the flight revision read the same ID and cannot be
+  told apart by software.
+
+========= ================================= ========================
+DC_WIDTH  Bins left out with DC_EXCL set    Largest n
+========= ================================= ========================
+0         0                                 127
+1         127, 0 and 1                      125
+2         126, 127 and 0 to 2               123
+3         125 to 127 and 0 to 3             121
+========= ================================= ========================
+
+DC_WIDTH = 0 therefore behaves as DC exclusion does in the earlier
+revisions. Together with the window mask, DC exclusion can leave no bin
+compared, for example at a step whose window holds only bins -2 to 2 with
+DC_WIDTH = 2. Such a dwell has n = 0 and does not detect.
+
+A tone within DC_WIDTH bins of a step word is searched only at another step,
+so the sweep must place it outside the DC band there. With DC_EXCL set, every
+frequency of the window is compared at some step when STEP is at most
+63 - DC_WIDTH bins (in units of BIN_WORD) and the last step word lies at
+least 2 * DC_WIDTH + 1 bins above W_lo. Otherwise a tone can be missed, for
+example with a window of bins 0 to 127, STEP = 62 bins and DC_WIDTH = 2,
+where a tone at bin 126 lies at ks = 2 at the last step and beyond ks = 63
+at the one before, and the sweep ends with SWEEP_DONE.
+
+Resets, STOP and writes during a sweep
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+- An AXI reset alone clears DC_WIDTH and leaves the core copy as it is. The
+  sweep stops as on STOP, and a dwell that completes uses the copied width.
+  The next START copies 0 unless DC_WIDTH is written again.
+- A core reset alone clears the copy and keeps DC_WIDTH, which the next START
+  copies.
+- STOP leaves the copy as it is, so a dwell that completes after STOP uses
+  the copied width. Note that the CTRL write that carries STOP also
+  sets DC_WIDTH from its data, as every CTRL write does.
+- A write of DC_WIDTH during a sweep shows at once in a read of CTRL, and
+  the sweep keeps the copied width until it ends.
+
+Implementation
+~~~~~~~~~~~~~~
+
+- ``u_regs`` holds DC_WIDTH in two ``aclk`` flip-flops, cleared through D by
+  the registered AXI reset like the other configuration bits, and returns it
+  in CTRL bits 5:4 and the revision in ID bits 7:4.
+- ``u_seq`` holds the copy in two flip-flops on the gated clock of the
+  configuration copy, cleared asynchronously by the core reset like the rest
+  of the copy.
+- ``u_peak`` adds the DC_WIDTH term to the bin mask. It reads only the
+  registered bin and the copy, which holds still through a sweep, so it adds
+  no logic depth beside the window compare.
+- The four flip-flops are spare scan flip-flops of the layout. Each takes its
+  clock from the net of the registers of its function and joins a scan chain
+  of its own clock domain, so revision B's chains are longer than the flight
+  revision's by the flip-flops that join them.
