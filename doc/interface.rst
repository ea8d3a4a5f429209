Holtite-DPD interface
=====================

All ports are synchronous to the clock given in the table, and all buses are little-endian.
The function behind them is described in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.056 GHz (947 ps) in releases 1.1 and 1.2, 1.163 GHz (860 ps) in the speed grade
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``dac_i``, ``dac_q``
     - 40 each
     - out
     - core
     - DAC samples, lane k in bits 10k + 9 to 10k, 10-bit two's complement, or offset binary with CTRL.DAC_FORMAT set
   * - ``dac_valid``
     - 1
     - out
     - core
     - high while a frame is sent
   * - ``obs_clk``
     - 1
     - in
     -
     - observation clock at the frequency of ``core_clk``, forwarded by the ADC
   * - ``obs_rst_n``
     - 1
     - in
     - async
     - observation reset, active low
   * - ``obs_i``, ``obs_q``
     - 32 each
     - in
     - obs
     - observation samples, lane k in bits 8k + 7 to 8k, 8-bit signed
   * - ``obs_valid``
     - 1
     - in
     - obs
     - observation samples valid
   * - ``enc_clk``
     - 1
     - in
     -
     - encoder clock, 250 MHz
   * - ``enc_rst_n``
     - 1
     - in
     - async
     - encoder-side reset, active low
   * - ``enc_tdata``
     - 64
     - in
     - enc
     - AXI4-Stream data, bit 0 mapped first
   * - ``enc_tvalid``, ``enc_tlast``
     - 1 each
     - in
     - enc
     - AXI4-Stream valid and end of frame
   * - ``enc_tready``
     - 1
     - out
     - enc
     - AXI4-Stream ready
   * - ``cfg_clk``
     - 1
     - in
     -
     - register port clock, 100 MHz
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_we``
     - 1 each
     - in
     - cfg
     - request and write flag
   * - ``cfg_addr``
     - 12
     - in
     - cfg
     - word address
   * - ``cfg_wdata``
     - 32
     - in
     - cfg
     - write data
   * - ``cfg_rdata``
     - 32
     - out
     - cfg
     - read data, valid while ``cfg_ack`` is high
   * - ``cfg_ack``
     - 1
     - out
     - cfg
     - acknowledge
   * - ``scan_clk``
     - 1
     - in
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - 1
     - in
     - static
     - selects ``scan_clk`` for every domain and passes the resets directly
   * - ``scan_en``
     - 1
     - in
     - scan
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - scan
     - chain inputs and outputs; ``scan_out`` is low while ``scan_mode`` is low

Encoder stream
--------------

``enc_tdata`` is accepted in each ``enc_clk`` cycle in which ``enc_tvalid`` and ``enc_tready`` are both high.
``enc_tready`` is low while either end of the FIFO is in reset, and for up to 16 cycles of the slower clock after the later release.
After a reset of ``core`` alone, words of a frame that was being received are accepted and discarded up to and including the one marked by ``enc_tlast``.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.
The requester raises ``cfg_req`` with ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises.
``cfg_ack`` rises with ``cfg_rdata`` valid (zero for a write), ``cfg_req`` then falls, and ``cfg_ack`` falls after it.
A new request may rise once ``cfg_ack`` is low.
Every access is acknowledged within 24 ``cfg_clk`` cycles while both ``cfg`` and ``core`` are out of reset, because no access waits on the adapter.
A request that is high while ``core`` or ``cfg`` is in reset is not acknowledged.
If it is still held once both have left reset, it is served then, even if the core carried it out before the reset, so a command held across a reset of ``cfg`` can act twice.

Registers
---------

Addresses are word addresses.
Unlisted addresses read as zero and ignore writes.
Bits outside the listed fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - R
     - 0x48445044
     - block identifier
   * - 0x001
     - CTRL
     - RW
     - 0x00000001
     - [0] BYPASS, [2:1] MOD (0 pi/2-BPSK, 1 QPSK, 2 and 3 16-QAM), [3] PILOTS, [4] AUTO_COPY, [5] DAC_FORMAT (0 two's complement, 1 offset binary; added in release 1.2, zero in release 1.1)
   * - 0x002
     - COMMAND
     - W
     - 0
     - [0] START, [1] COPY, [2] ABORT; reads as zero
   * - 0x003
     - STATUS
     - R, W1C
     - 0
     - [0] RUN_BUSY, [1] COPY_PENDING, [2] MASTER_DIRTY, [3] DONE_OUTSTANDING, [6:4] RESULT, [8] UNDERRUN, [9] BUSY_ACCESS, [10] START_REFUSED, [11] COPY_REFUSED; bits 8 to 11 are sticky and cleared by writing 1. COPY_PENDING is high from a copy's request until the lanes take its last word, and MASTER_DIRTY falls one core cycle later. In that cycle a COPY starts a new copy and a START is refused. RESULT reads 0 from an accepted START until the run's result.
   * - 0x005
     - OBS_DELAY
     - RW
     - 0
     - [9:0] obs cycles from the synchronized trigger to the observation window, taken at an accepted START for both the window and the timeout
   * - 0x006
     - NORM
     - RW
     - 0x00001000
     - [15:0] kI, [31:16] kQ, signed, unity at 256
   * - 0x007
     - STEP
     - RW
     - 0x0000200C
     - [4:0] SHIFT, [15:8] ALIGN_MIN
   * - 0x008
     - ALIGN
     - R
     - 0
     - [5:0] LAG, [15:8] METRIC of the last alignment
   * - 0x009
     - TX_LATENCY
     - R
     - 0
     - [7:0] cycles from the first chip at the resampler's input register to the first ``dac_valid`` of the last frame
   * - 0x100 to 0x13F
     - MASTER_G0
     - RW
     - kept
     - bin 0 to 63: [13:0] gain I, [27:14] gain Q
   * - 0x140 to 0x17F
     - MASTER_G1
     - RW
     - kept
     - as MASTER_G0
   * - 0x200 to 0x2FF
     - CAPTURE_A
     - R
     - kept
     - input capture of lanes 0 and 1: 0x200 + 2w + h is half h of word w
   * - 0x300 to 0x3FF
     - CAPTURE_B
     - R
     - kept
     - input capture of lanes 2 and 3, as CAPTURE_A
   * - 0x400 to 0x4FF
     - CAPTURE_OBS
     - R
     - kept
     - observation capture, as CAPTURE_A

Half 0 is bits 31 to 0 of the 64-bit word and half 1 bits 63 to 32.
Input capture word w of macro A holds x(4w) in bits 11 to 0 (I) and 23 to 12 (Q) and x(4w + 1) in bits 35 to 24 and 47 to 36; bits 63 to 48 are zero.
Macro B holds x(4w + 2) and x(4w + 3) alike.
Observation word w holds lane l's sample in bits 16l + 7 to 16l (I) and 16l + 15 to 16l + 8 (Q).

COMMAND bits act in the order ABORT, START, COPY when written together.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - register access to the master or a capture while the adapter owns it, CAPTURE_OBS also while a done toggle is outstanding after a run's result
     - completes at once; a read returns zero, a write is dropped; STATUS.BUSY_ACCESS is set
   * - START while a run is busy, a copy is pending, the master is dirty, BYPASS is set or a done toggle is outstanding
     - refused; STATUS.START_REFUSED is set
   * - START accepted after CTRL.BYPASS is cleared during a frame, which is still sent in bypass
     - the run arms on the first block start of the next frame; no block of the bypassed frame is captured
   * - COPY while a run is busy or a copy is pending
     - refused; STATUS.COPY_REFUSED is set
   * - write to CTRL.BYPASS while a run is busy
     - the bit keeps its value; the other CTRL bits are written
   * - CTRL.MOD, CTRL.PILOTS or CTRL.BYPASS written during a frame
     - takes effect at the next frame start
   * - CTRL.AUTO_COPY written while a run is busy
     - the value in CTRL when the run's result is given decides whether a copy is requested
   * - NORM or STEP.SHIFT written while a run is busy
     - both are read for every LMS pair, so a write before the LMS applies to every pair and a write during the LMS applies from one pair on; each pair takes one value of each for both tables and for every part of its update (kz, the shift, its rounding and the saturation)
   * - CTRL.DAC_FORMAT written, during a frame or between frames
     - every bus value from core edge W + 1 on is in the new format, and the value after edge W is in the old one, where W is the core edge at which CTRL takes the write; counted from the ports, with E1 the first ``core_clk`` edge after the ``cfg_clk`` edge that samples ``cfg_req`` high, the values after E1 to E5 are in the old format, those from E7 on in the new one, and the value after E6 is in either; the eight samples of a cycle always switch together
   * - ABORT while no run is busy
     - no effect
   * - copy pending at the end of a frame, next frame waiting
     - ``dac_valid`` low for exactly 64 cycles between them
   * - register write to the master
     - sets MASTER_DIRTY; a copy that completes later clears it
   * - W1C write to STATUS in the same cycle that an event sets a sticky bit
     - the bit stays set
   * - register read of the master while a run waits for a block start, a done toggle or a frame end
     - completes at once with zero and sets BUSY_ACCESS
   * - read of TX_LATENCY while a frame's count is stored
     - the new count if the first ``core_clk`` edge after the ``cfg_clk`` edge that samples ``cfg_req`` high comes at most 4 ``core_clk`` cycles before the first edge that samples the frame's ``dac_valid`` high, else the previous count
