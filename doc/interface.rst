Enshi-LFM interface
===================

This document specifies what is seen at the ports and registers of ``enshi_lfm``. The function behind them is in the specification.

Ports
-----

==========================  =====  =====  =========  ==============================================================
Port                        Dir    Bits   Clock      Function
==========================  =====  =====  =========  ==============================================================
core_clk                    in     1      own        pixel clock, 115.2 MHz
axi_clk                     in     1      own        register clock, 57.6 MHz, divided from core_clk
scan_clk                    in     1      own        scan shift clock, 25 MHz
core_rst_n                  in     1      core_clk   core-domain reset, active low
axi_rst_n                   in     1      axi_clk    axi-domain reset, active low
s_axis_tdata                in     48     core_clk   four 12-bit sub-captures, sub-capture i in bits 12i+11:12i
s_axis_tvalid               in     1      core_clk   pixel valid
s_axis_tuser                in     1      core_clk   frame start, on the first pixel of a frame
s_axis_tlast                in     1      core_clk   line end, on the last pixel of a line
m_axis_tdata                out    24     core_clk   {confidence[2:0], flag, pixel[19:0]}
m_axis_tvalid               out    1      core_clk   pixel valid
m_axis_tuser                out    1      core_clk   frame start, on pixel (0, 0)
m_axis_tlast                out    1      core_clk   line end
s_axil_awaddr               in     12     axi_clk    write address
s_axil_awvalid              in     1      axi_clk
s_axil_awready              out    1      axi_clk
s_axil_wdata                in     32     axi_clk
s_axil_wstrb                in     4      axi_clk    byte strobes
s_axil_wvalid               in     1      axi_clk
s_axil_wready               out    1      axi_clk
s_axil_bresp                out    2      axi_clk    OKAY (0) or SLVERR (2)
s_axil_bvalid               out    1      axi_clk
s_axil_bready               in     1      axi_clk
s_axil_araddr               in     12     axi_clk    read address
s_axil_arvalid              in     1      axi_clk
s_axil_arready              out    1      axi_clk
s_axil_rdata                out    32     axi_clk
s_axil_rresp                out    2      axi_clk    OKAY (0) or SLVERR (2)
s_axil_rvalid               out    1      axi_clk
s_axil_rready               in     1      axi_clk
irq                         out    1      axi_clk    interrupt, active high, level
bist_en                     in     1      axi_clk    BIST request, held high for the whole test
bist_done                   out    1      axi_clk    BIST finished
bist_fail                   out    1      axi_clk    BIST found a fault, valid with bist_done
test_mode                   in     1      static     selects scan_clk for every flop, enables every clock gate
scan_en                     in     1      scan_clk   scan shift enable
scan_in                     in     8      scan_clk   scan chain inputs
scan_out                    out    8      scan_clk   scan chain outputs
==========================  =====  =====  =========  ==============================================================

Neither stream has a ready signal. The input stream is accepted on every clock in which ``s_axis_tvalid`` is high, and the output stream must be taken on every clock in which ``m_axis_tvalid`` is high. The data and sideband outputs of the output stream and of the AXI4-Lite response channels (``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``s_axil_bresp``, ``s_axil_rdata`` and ``s_axil_rresp``) are zero while their valid is low, and ``bist_fail`` is zero while ``bist_done`` is low. Port timing is budgeted as follows, against the mean clock arrival at the registers.

==============================  =============  ======================
Ports                           Clock          Budget outside
==============================  =============  ======================
s_axis_*                        core_clk       input 3.5 ns
m_axis_*                        core_clk       output 3.9 ns
s_axil_*, irq, bist_*           axi_clk        8.7 ns each way
core_rst_n                      core_clk       4.34 ns
axi_rst_n                       axi_clk        8.68 ns
scan_in, scan_out (shift)       scan_clk       8.7 ns each way
==============================  =============  ======================

AXI4-Lite slave
---------------

The slave accepts a write when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high. It then raises ``s_axil_awready`` and ``s_axil_wready`` together for one clock and answers with ``s_axil_bvalid`` in the next clock, held until ``s_axil_bready``. No new write is accepted while a response waits. A read is accepted with ``s_axil_arready`` for one clock when no read response waits, and answered with ``s_axil_rvalid`` held until ``s_axil_rready``. A register read answers in the clock after acceptance, and a statistics read after at most 12 axi clocks. Writes honour ``s_axil_wstrb`` byte by byte.

Every address is answered. Unmapped addresses read as zero and ignore writes. The statistics window is 0x800 to 0xFFC, entries 480 to 511 included. Writes to read-only registers and to the statistics window are ignored. All of these answer OKAY.

Requests that meet
~~~~~~~~~~~~~~~~~~

======================================================  ==========================================================================
Case                                                    Outcome
======================================================  ==========================================================================
Read and write of one register accepted in one clock    The read returns the value from before the write.
Write of a W1C bit in the clock that the bit is set     The bit stays set. The event is not lost.
Commit written in the clock that a frame start copies   ``PENDING`` stays set, and the copy happens at the next frame start.
Holding register written in the frame-start clock       The new value applies from the next copy.
Statistics read across a bank swap                      The entry comes from the bank that is finished in the core clock in which
                                                        port A is read. Software reads ``STATS_STATUS`` before and after to tell.
Statistics read during a core reset or BIST             Not accepted (``s_axil_arready`` stays low) until it ends. For a core reset this
                                                        holds from the first axi_clk edge at which ``core_rst_n`` is low.
Statistics read accepted, then core reset or BIST       Completes with SLVERR and zero data.
Statistics read and the capture of ``bist_en`` within   The order is free. The read completes with OKAY and the entry, or with
3 axi clocks                                            SLVERR and zero data.
Statistics read in the first clock after a core reset   Accepted within 3 axi clocks and served. The banks are invalid, so the data
                                                        is zero.
Register access during a core reset                     Served.
Any access during an axi reset                          Not accepted. A transfer in progress when the reset asserts is dropped.
Settings written during BIST                            Held, and copied by the usual commit rule after BIST.
======================================================  ==========================================================================

Registers
---------

All registers are 32 bits wide at byte addresses in the 4 KB space. The low two address bits are ignored. Bits not listed read as zero. Holding registers marked S are copied to the shadow settings as described in the specification (Settings and commit).

=========  ================  ======  ==============  =========================================================================
Address    Name              Type    Reset           Fields
=========  ================  ======  ==============  =========================================================================
0x000      ID                RO      0x4C464D01      block identifier and version
0x004      CONTROL           RW S    0x00000001      [0] LFM_ENABLE: flag pixels and substitute
0x008      COMMIT            W1S     0x00000001      [0] PENDING: copy the settings at the next frame start
0x00C      STATUS            W1C     0x00000000      [0] FRAME_DONE, [1] STATS_READY, [2] EARLY_START, [3] MISSING_START,
                                                     [4] SHORT_LINE, [5] LONG_LINE
0x010      IRQ_ENABLE        RW      0x00000000      same bits as STATUS
0x014      FRAME_WIDTH       RW S    1920            [10:0] columns, even, 16 to 1920
0x018      FRAME_HEIGHT      RW S    1536            [10:0] rows, even, 4 to 1536
0x01C      LINE_PERIOD       RW S    2400            [11:0] clocks from one line start to the next, at least FRAME_WIDTH + 64
0x020      CFA_PHASE         RW S    0               [1:0] {row, column} phase of channel 0
0x024      SMAX_FACTOR       RW S    0x100           [11:0] scaled-maximum factor, unsigned 4.8
0x028      SMOOTH_SHIFT      RW S    2               [2:0] shift of the gain recurrence
0x02C      GAIN_MIN          RW S    0x0400          [15:0] least gain, unsigned 4.12
0x030      GAIN_MAX          RW S    0x4000          [15:0] largest gain, unsigned 4.12
0x040      BLACK_0 .. 3      RW S    0               [11:0] black level of sub-capture i, at 0x040 + 4i
0x050      RATIO_0 .. 3      RW S    0x0100          [15:0] exposure ratio of sub-capture i, unsigned 8.8, at 0x050 + 4i
0x080      NOISE_0 .. 15     RW S    0x01000         [19:0] noise-model point k, at 0x080 + 4k
0x0C0      FRAME_COUNT       RO      0               [15:0] frame starts since the last core reset, wraps
0x0C4      STATS_STATUS      RO      0               [31] VALID, [23:8] frame number, [7:0] tile row of the finished bank
0x0C8      BIST_STATUS       RO      0               [9:0] fail bit of each SRAM, [16] DONE, [17] BUSY
0x800      STATS             RO      none            entry e of the finished bank at 0x800 + 4e, e from 0 to 479; 480 to 511
                                                     read as zero
=========  ================  ======  ==============  =========================================================================

Writes are stored as written in the bits of each field, outside the stated ranges too, and read back unchanged. A frame that runs on a ``FRAME_WIDTH``, ``FRAME_HEIGHT`` or ``LINE_PERIOD`` outside its range has output that is not specified, but ``STATUS``, the zero data outputs while ``m_axis_tvalid`` is low and the next frame on settings within range are as the specification states (Settings out of range). ``GAIN_MIN`` may be above ``GAIN_MAX``: the lower limit is tested first.

The fail bits of ``BIST_STATUS`` are ordered ``lb0a``, ``lb0b``, ``lb1a``, ``lb1b``, ``lb2a``, ``lb2b``, ``lb3a``, ``lb3b``, ``ts0``, ``ts1`` from bit 0. The frame number in ``STATS_STATUS`` is the value of ``FRAME_COUNT`` during the frame that filled the bank.

``irq`` is high while any bit of ``STATUS`` is set whose ``IRQ_ENABLE`` bit is set. ``FRAME_DONE`` is set when the last pixel of a frame leaves the output. ``STATS_READY`` is set when a tile row is finished. The error bits are set as listed in the specification (Malformed input), which also gives the output rows of a frame with a fault. Each event is passed from the core domain held for two core clocks, so that it is seen exactly once whichever core edge it starts on. An error bit is set within 4 core clocks of the pixel that causes it, ``FRAME_DONE`` within 4 of the last pixel leaving, ``STATS_READY`` within 24 of the tile row's last pixel entering, and ``COMMIT.PENDING`` clears within 2 of the copy.
