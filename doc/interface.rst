Pecten-PFC interface
====================

Pecten-PFC takes demosaiced 10-bit RGB on an AXI4-Stream input and returns the corrected pixels on a matching output stream, one pixel per pix_clk cycle.
Thresholds, strength and geometry are set through a request/acknowledge register port on its own clock, reg_clk.
The function and the schedule are given in the specification.

Ports
-----

================ ===== ===== ========= ====== ===================================================
port             dir   width clock     edge   use
================ ===== ===== ========= ====== ===================================================
pix_clk          in    1               west   pixel clock, 85 MHz or 100 MHz by grade (25 MHz in shift)
pix_rst_n        in    1     async     west   pixel-domain reset, active low
s_axis_tdata     in    32    pix_clk   west   ``{2'b0, R[9:0], G[9:0], B[9:0]}``, bits 31 and 30 ignored
s_axis_tvalid    in    1     pix_clk   west   pixel offered
s_axis_tuser     in    1     pix_clk   west   start of frame
s_axis_tlast     in    1     pix_clk   west   last pixel of a row
s_axis_tready    out   1     pix_clk   west   pixel taken when high with tvalid
m_axis_tdata     out   32    pix_clk   east   ``{2'b0, R'[9:0], G'[9:0], B'[9:0]}``
m_axis_tvalid    out   1     pix_clk   east   corrected pixel; there is no tready
m_axis_tuser     out   1     pix_clk   east   TUSER that entered with this pixel
m_axis_tlast     out   1     pix_clk   east   last pixel of a row (column W-1)
reg_clk          in    1               north  register clock, 25 MHz, asynchronous to pix_clk
reg_rst_n        in    1     async     north  register-domain reset, active low
reg_req          in    1     reg_clk   north  request, held until acknowledged
reg_write        in    1     reg_clk   north  1 for a write, 0 for a read
reg_addr         in    8     reg_clk   north  byte address
reg_wdata        in    16    reg_clk   north  write data
reg_ack          out   1     reg_clk   north  one-cycle acknowledge
reg_rdata        out   16    reg_clk   north  read data, valid with reg_ack
scan_en          in    1               south  scan shift enable
test_mode        in    1               south  bypasses the reset synchronisers
scan_in          in    8     shift     south  scan chain inputs
scan_out         out   8     shift     south  scan chain outputs
================ ===== ===== ========= ====== ===================================================

In functional use ``scan_en`` and ``test_mode`` are 0.

Pixel stream
------------

An input transfer takes place in a pix_clk cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
``s_axis_tready`` is low while the pixel domain is in reset, during the flush after each stripe, and, while ``CTRL.ENABLE`` is 0, between stripes and while unsynchronised.
Within a stripe it is high on every cycle, so the source may offer a pixel on every cycle or leave gaps.

The rules of stripes, the flush, start of frame and protocol errors are those of the specification (Stream).
In short, after a pixel-domain reset every transfer is discarded until one with TUSER, the stripe has STRIPE_WIDTH x FRAME_HEIGHT pixels, and the next stripe can be accepted in the cycle after the last flush slot, while the last 20 beats of the stripe before it are still leaving.

Output beat k of a stripe is pixel k of that stripe in raster order.
It leaves exactly 20 cycles after the input transfer of the pixel ``RADIUS*W + RADIUS`` places later in the stream, or after the flush slot in that place.
So a stripe whose pixels arrive on consecutive cycles leaves on consecutive cycles, and a gap in the input appears as a gap of the same length in the output.
In functional use, while ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold the values of the last beat.
A pixel-domain reset sets ``m_axis_tuser`` and ``m_axis_tlast`` to 0 and leaves ``m_axis_tdata`` as it was.
While ``scan_en`` is 1 the clock gates are open and these outputs can change between beats.

Registers
---------

Addresses are byte addresses on a 4-byte pitch, and data is 16 bits.
Bits not listed read as 0 and ignore writes.
A read or write of an address not listed is acknowledged, reads 0 and changes nothing.

======= ================ ========= ======== ========================================================
address name             bits      reset    description
======= ================ ========= ======== ========================================================
0x00    CTRL             [0]       1        ENABLE: accept stripes; 0 holds ``s_axis_tready`` low between stripes and while unsynchronised
\                        [1]       0        BYPASS: no pixel qualifies, so every pixel leaves unchanged
0x04    STATUS           [0]       0        ROW_ERR: TLAST missing on, or present off, column W-1 (write 1 to clear)
\                        [1]       0        SOF_ERR: TUSER on a transfer other than a stripe's first (write 1 to clear)
\                        [8]       0        BUSY: a stripe or its flush is in progress (read only)
0x08    STRIPE_WIDTH     [8:0]     256      stripe width W, 16 to 256
0x0C    FRAME_HEIGHT     [10:0]    800      frame height H, 16 to 2047
0x10    BRIGHT_THR       [9:0]     512      least green mean of a qualifying window
0x14    VAR_THR          [15:0]    64       least variance, in codes squared, shifted by VSHIFT
0x18    CHROMA_THR       [9:0]     32       least chroma departure from the prediction
0x1C    STRENGTH         [4:0]     12       blend weight in sixteenths, 0 to 16
0x20    EPS              [15:0]    16       regulariser, shifted by VSHIFT
0x24    LOWLIGHT_GAIN    [3:0]     0        revision B only; reads 0 and ignores writes in revision A
0x28    REVISION         [15:0]    0x000A   0x000A for revision A, 0x000B for revision B and the 100 MHz grade, 0x000C for revision C of the 100 MHz grade (read only)
======= ================ ========= ======== ========================================================

A write to STRIPE_WIDTH, FRAME_HEIGHT or STRENGTH outside its range stores the nearest value in range, and reads back that value. The whole 16-bit write value is compared, so 0x0210 written to STRIPE_WIDTH stores 256.
A write of 1 to a STATUS error bit clears it, and an error in the same cycle as the clear leaves the bit set.
A protocol error sets its STATUS bit in the pix_clk cycle after the input transfer that carries it, so that cycle is the one compared with the clear's.

STRIPE_WIDTH, FRAME_HEIGHT and CTRL.ENABLE take effect at the first transfer of the next stripe.
The thresholds, STRENGTH, EPS, LOWLIGHT_GAIN and CTRL.BYPASS take effect at once.
Each is read by the pipeline stage that uses it, so a pixel that is in the pipeline during the write may use either value.
A pixel whose input transfer is at least 20 cycles after the write is done in the pixel domain uses the new value.

Register handshake
~~~~~~~~~~~~~~~~~~

The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack``.
The block samples them on the rising edge of reg_clk that starts the transfer.
``reg_ack`` is high for exactly one reg_clk cycle, and for a read ``reg_rdata`` holds the data in that cycle and until the next acknowledge.
A write is done in the pixel domain before its ``reg_ack``.
The bridge takes a new request at the earliest in the cycle after ``reg_ack``, so a master that leaves ``reg_req`` high after the acknowledge starts another transfer with the values then on the port.
A transfer takes 6 or 7 reg_clk cycles at the clock rates above, from the first cycle of ``reg_req`` to the cycle of ``reg_ack``, and 8 where a synchroniser resolves late.
After either reset is released, a request raised before the fourth rising edge of reg_clk, or one that waited through the reset, is acknowledged at the latest at the eleventh rising edge of reg_clk after the release (the twelfth where a synchroniser resolves late).
A write's acknowledge leaves ``reg_rdata`` as it was, and a register-domain reset clears it to 0.

Resets
------

Each reset is asynchronous on assertion and released through the block's own synchroniser.
Each must stay low for at least four cycles of the slower of the two clocks (160 ns when reg_clk is 25 MHz), so that the other domain sees it.
Both clocks must run during a reset.
Outside a reset either clock may stop, and a register access then completes once both run.

A reset of the pixel domain alone:

- clears the pipeline, so no further output beat leaves until new input arrives and ``m_axis_tvalid`` is low from the cycle after the reset is asserted,
- holds ``s_axis_tready`` low through the third rising edge of pix_clk after ``pix_rst_n`` rises, so the first transfer can be taken at the fourth (the fifth where the synchroniser resolves late),
- returns every register to its reset value,
- leaves the block unsynchronised, discarding transfers until one with TUSER,
- leaves a register access that is waiting, or in flight, unacknowledged until the pixel domain is running again; the access is then done in full and acknowledged. A write that had reached the register file before the reset is done again.
- can still let an access that was done just before the reset be acknowledged, up to three reg_clk cycles after ``pix_rst_n`` falls, because the register domain sees the reset through two flip-flops. The register written then holds its reset value.

A reset of the register domain alone:

- holds ``reg_ack`` low and drops the access in progress, which is never acknowledged,
- does not disturb the pixel stream and changes no register, except that a write whose request had already crossed to the pixel domain is still done, once.

Both resets together do both.
The register port takes a new request in the first reg_clk cycle after its reset ends, and completes it once the pixel domain is running.

Where requests meet
-------------------

+------------------------------------------+--------------------------------------------------------------+
| case                                     | outcome                                                      |
+==========================================+==============================================================+
| geometry write and the first transfer of | free: the stripe uses the new value if the write was done in |
| a stripe, close together                 | the pixel domain before that transfer, which is certain once |
|                                          | ``reg_ack`` has been seen                                    |
+------------------------------------------+--------------------------------------------------------------+
| ``CTRL.ENABLE`` write of 0 and the first | free: a transfer in the cycle after the write is done in the |
| transfer of a stripe, close together     | pixel domain can still be taken, and none is once            |
|                                          | ``reg_ack`` has been seen                                    |
+------------------------------------------+--------------------------------------------------------------+
| threshold write while pixels are in      | free for the pixels in the pipeline, as above                |
| flight                                   |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| STATUS write of 1 and an error in the    | the error wins and the bit stays set                         |
| same cycle                               |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| access during a pixel-domain reset       | waits and completes after the reset                          |
+------------------------------------------+--------------------------------------------------------------+
| access and a register-domain reset       | dropped without acknowledge; a write that has already        |
|                                          | crossed is still done once                                   |
+------------------------------------------+--------------------------------------------------------------+
| TLAST or TUSER error during the flush    | not possible: no transfer is taken during the flush          |
+------------------------------------------+--------------------------------------------------------------+
