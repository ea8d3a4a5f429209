Holtite-DPD specification
=========================

Holtite-DPD is the transmit front end of a 60 GHz single-carrier link (IEEE 802.15.3e).
It takes coded bits from the LDPC encoder, frames and maps them to chips, resamples them from five chips every three core cycles to four samples a cycle and predistorts the samples for the power amplifier before they leave for the DAC serializer.
An adapter compares captured predistorter inputs with the observation receiver's samples and trains the predistorter's lookup tables by LMS.
The block is one flat level, ``holtite_dpd``, in ASAP7, with about 50,000 standard cells and 13 SRAM macros.
Ports and registers are given in the interface document.

This document fixes every number that verification needs.
The reference model (``model/``) implements it bit for bit.

Clocks and modes
----------------

Releases 1.1 and 1.2 run ``core`` and ``obs`` at 947 ps, and the speed grade (release 1.3) runs them at 860 ps.
The other clocks and every count of cycles in this document are the same at both grades.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, releases 1.1 and 1.2
     - period, speed grade
     - use
   * - ``core``
     - ``core_clk``
     - 947 ps (1.056 GHz)
     - 860 ps (1.163 GHz)
     - main clock, from the chip PLL (DAC rate / 4)
   * - ``obs``
     - ``obs_clk``
     - 947 ps
     - 860 ps
     - forwarded by the observation ADC, unknown phase, asynchronous to ``core``
   * - ``enc``
     - ``enc_clk``
     - 4.0 ns
     - 4.0 ns
     - encoder stream, asynchronous
   * - ``cfg``
     - ``cfg_clk``
     - 10.0 ns
     - 10.0 ns
     - register port, asynchronous
   * - ``scan``
     - ``scan_clk``
     - 10.0 ns
     - 10.0 ns
     - scan shift only

``obs_clk`` may stop and restart at any time while ``obs_rst_n`` is high.
A run whose done toggle does not arrive ends with result 3 (see Run).

.. list-table:: Rates at each grade
   :header-rows: 1

   * - rate
     - per core cycle
     - releases 1.1 and 1.2
     - speed grade
   * - chips into the resampler
     - 5/3
     - 1.76 Gchip/s
     - 1.938 Gchip/s
   * - DAC samples
     - 4
     - 4.224 GS/s
     - 4.651 GS/s

The modes are functional (``func``) and scan shift (``shift``).
Each functional clock passes a clock multiplexer right after its port, which selects ``scan_clk`` while ``scan_mode`` is high.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock.

Clock structure
---------------

Each domain has its own tree from its multiplexer.
A strong buffer just inside each clock pin drives the wire to the multiplexer, which is placed near the middle of the domain's registers.
The clock gates of a domain are placed beside its multiplexer, so each gated subtree starts at the middle of the domain and no tree is needed ahead of the gates.
Tree buffers, multiplexers and gates are SLVT cells, because every stage before a register counts into the insertion delay.
The first two levels of each tree are routed with double spacing, and clock nets use M4 to M7.
Double width is not used, because wide trunk segments meeting default-width vias leave non-rectangular shapes that the M4 to M6 rules forbid.

The core tree must meet an insertion delay of at most 350 ps and a skew of at most 80 ps among the unscheduled registers, at the slow and at the fast corner.

Offsets of the skew schedule are measured from the mean arrival of the unscheduled registers of the same clock.
A buffered offset s at the slow corner becomes about 0.55 s at the fast corner, so each offset is built at the slow corner at p / 0.775 for a planned offset p.
Both corners then lie about 0.225 p from plan, and every offset must lie within 15 ps of plan at both corners.
The schedule is kept in ``constraints/skew_schedule.tsv``, which the clock tree stage reads.

.. list-table::
   :header-rows: 1

   * - sinks
     - clock
     - planned offset
     - built at the slow corner
     - reason
   * - clock pins of the lane, input capture and master macros, and ``rclk`` of the observation capture macro
     - ``core``
     - -30 ps
     - -39 ps
     - hold at the macro inputs without chains of hold buffers, because the read data has several hundred ps to spare
   * - ``wclk`` of the observation capture macro
     - ``obs``
     - -30 ps
     - -39 ps
     - hold at its 136 write pins
   * - LMS loop registers (``master_write_data_0``, ``master_write_data_1``, ``gain_old_0``, ``gain_old_1``)
     - ``core``
     - +25 ps
     - +32 ps
     - time for the master read, the forward select and the add
   * - port registers and every other register
     - all
     - 0
     - 0
     - port budgets count from the mean arrival

The macro clock pins are taken off before the tree is built.
Each macro is then clocked by a branch of its own, a chain of buffers from a root buffer beside the multiplexer, with about one stage for every 30 ps of insertion that the offset asks for.
The loop registers get one or more buffers between their leaf nets and their clock pins.
Branches and loop buffers are tuned twice: in the clock tree stage on estimated wires, and after detailed routing on extracted wires at both corners, where each stage may step along a ladder of buffer sizes and flavours until every member is as near its plan as the ladder allows.
The second tuning is part of the ECO stage, which then repairs hold and routes the block again.

Floorplan
---------

The outline is a rectangle of width W and height H = W / 1.6, less a northeast notch 0.4 W wide and 0.45 H tall that holds the DAC serializer.
W is set by 52% starting utilization over the notched core, counting the standard cells of the placed netlist with scan flip-flops and the 13 macros.
The placed netlist is the synthesized netlist after scan insertion, as placement receives it.
Cells that the tools add in layout (ties, port and repair buffers, the clock tree and hold buffers) are not counted, nor are taps, fill and decaps, but the cells of a functional ECO are.
H is chosen in steps of 2.16 um (3.456 um in W), and near 52% one step moves the starting utilization by about 1.8 points.
The starting utilization must lie within 0.9 points of 52%, half a step, so that the locked outline stays the step nearest to 52% for the netlist.
The data flow runs from west to east and north around the notch.
The encoder pins, the FIFO and the framer lie at the west edge, the resampler in the south middle with the two input capture macros between it and the lanes.
Lanes 0 and 1 lie below the notch's south face and lanes 2 and 3 beside its west face, each with its two LUT macros against its logic and its DAC registers near its face.
The master LUT pair and the LMS lie southwest of the notch's inner corner.
The observation pins, the observation capture macro and the observation logic lie on the north edge west of the lanes, and the register port, the clock and reset pins of ``core`` and ``cfg`` and the scan ports on the south edge.
Every macro is placed so that its signal pins lie on the M4 tracks.
The two LUT macros of a lane stand 0.48 um apart, because the lowest pin of the upper macro would otherwise break M4 spacing to the top obstruction of the lower one.
Each lane and the observation logic have a placement region sized for their cells at 60% density plus their macros, which global placement honours; legalization and the later stages are free of them.
The outline, pin sides and supply are given in the integration notes.

Data path
---------

Frames and blocks
~~~~~~~~~~~~~~~~~

A frame is a whole number B of 512-chip blocks, followed by F flush chips of value zero.
Each block is the 64-chip unique word followed by 448 chips of data and, when pilots are enabled, pilot words.
With pilots enabled, block chips k = 120 to 127, 184 to 191, and so on up to 504 to 511 (the last eight chips of each 64-chip group after the unique word) carry the 8-chip pilot word, so a block then has 392 data chips.

The frame ends with the block in which the last bit of the word marked by ``enc_tlast`` is mapped.
Data chips after that bit, to the end of the block, are zero chips (value 0 + 0j).
The unique word and the pilot words are sent in every block, including the last.

Then F = T + ((5 - (512 B + T) mod 5) mod 5) flush chips of value zero follow, where T is the number of taps per resampler phase (``TAPS``).
The block is built with T = 6, the value within the accepted 6 to 10 that comes nearest the planned 50,000 cells at the first synthesis.
The frame thus has C = 512 B + F chips, a multiple of 5, and occupies L = 3 C / 5 core cycles at the resampler and at the DAC.
With T = 6 and B = 1, F = 8, C = 520 and L = 312.

The modulation (CTRL.MOD), the pilot enable (CTRL.PILOTS) and the bypass (CTRL.BYPASS) are sampled when a frame starts and hold for the whole frame.

Chip values
~~~~~~~~~~~

Chips are complex integers with each component in -3 to +3.
Bits are taken from each 64-bit word starting at bit 0, and a chip never straddles two words.

.. list-table::
   :header-rows: 1

   * - modulation
     - CTRL.MOD
     - bits per chip
     - chip value for bits b0, b1, b2, b3 (b0 first)
   * - pi/2-BPSK
     - 0
     - 1
     - d = +3 for b0 = 0, -3 for b0 = 1, then rotated by j^(k mod 4)
   * - QPSK
     - 1
     - 2
     - I = +2 for b0 = 0, -2 for b0 = 1; Q likewise from b1
   * - 16-QAM
     - 2 or 3
     - 4
     - I from (b0, b1): 00 is -3, 01 is -1, 11 is +1, 10 is +3; Q likewise from (b2, b3)

Here k is the chip's index within its block (0 to 511).
Rotation by j^(k mod 4) maps d to (d, 0), (0, d), (-d, 0) and (0, -d) for k mod 4 = 0, 1, 2 and 3.

The unique word is the Golay sequence a64 and the pilot word is its first eight chips (a8).
With a0 = b0 = (+1), a(n+1) is a(n) followed by b(n), and b(n+1) is a(n) followed by -b(n).
Written as bits (1 for -1), chip 0 first, a64 is::

   0001001000011101000100101110001000010010000111011110110100011101

Both are sent as pi/2-BPSK with d = +3 for a bit of 0 and -3 for a bit of 1, rotated by the chip's block index like data.

Chip pacing
~~~~~~~~~~~

Chips enter the resampler at five per three cycles.
In frame cycle n (0 to L - 1) the chips with indices ceil(5n/3) to ceil(5(n+1)/3) - 1 enter, that is two, two and one chip in turn.
Chip c therefore enters in cycle floor(3c/5).

The framer starts a frame when a word is available, no copy holds the lanes (see Copy) and the previous frame's L cycles have ended.
Back-to-back frames follow with no idle cycle.
When the FIFO is empty at the moment a data chip needs a new word, the frame is cut: that chip and every later data chip of the current block are zero chips, the frame ends with that block (and its flush chips), the sticky underrun flag (STATUS.UNDERRUN) is set, and the remaining words of the cut frame, up to and including the one marked by ``enc_tlast``, are discarded as they arrive.

Resampler
~~~~~~~~~

The resampler interpolates by 12 and decimates by 5 with a root-raised-cosine filter of roll-off 0.25.
Output sample m of a frame (m = 0 to 4L - 1) lies at 5m/12 chips and is

   S(m) = sum over k = 0 to T - 1 of c[floor(5m/12) - k] * h[(5m mod 12) + 12k]

where c[j] is chip j of the frame (complex), zero for j < 0, and h is the integer coefficient table below.
The output x(m) has 12-bit signed I and Q: x = sat12((S + 1) >> 1), with an arithmetic shift and saturation to -2048 to +2047 on each component.
Samples before the first chip of a frame are zero.
In core cycle n of the frame, lane l (0 to 3) carries x(4n + l).

The coefficient table has 12T entries, h[j] = round(511 r(t_j) / r(0)) with t_j = (j - 6T)/12 chips and r the root-raised-cosine impulse response of roll-off 0.25 at unit chip period.
``model/coefficients.py`` computes it and writes ``rtl/resampler_coeffs.sv``.
For T = 8 the table (j = 0 to 95) is::

   10 10 8 5 1 -4 -9 -14 -18 -20 -22 -21 -18 -13 -6 3 12 22 31 39 43 45 43 36
   25 11 -7 -26 -46 -65 -81 -93 -98 -95 -83 -62 -31 10 58 114 174 236 297 356 408 451 484 504
   511 504 484 451 408 356 297 236 174 114 58 10 -31 -62 -83 -95 -98 -93 -81 -65 -46 -26 -7 11
   25 36 43 45 43 39 31 22 12 3 -6 -13 -18 -21 -22 -20 -18 -14 -9 -4 1 5 8 10

The largest sum of magnitudes over one phase is 836, so S stays within plus or minus 2,508 and x never saturates for legal chips.

Predistorter
~~~~~~~~~~~~

Each lane computes a two-tap memory polynomial in LUT form:

   Y(m) = x(m) G0[bin(x(m))] + x(m-1) G1[bin(x(m-1))]

with complex products, x(-1) = 0 at the start of a frame, and x(m-1) of lane 0 taken from lane 3 of the previous cycle.

* The magnitude estimate is mag = max(|I|, |Q|) + (min(|I|, |Q|) >> 1), and bin = min(63, mag >> 5).
* A gain is 14-bit signed I and Q, with unity at 4096. A LUT word holds I in bits 13 to 0 and Q in bits 27 to 14.
* The DAC sample is sat10((Y + 8192) >> 14) on each component, with an arithmetic shift and saturation to -512 to +511.
* In bypass, G0 is 4096 + 0j and G1 is zero for the whole frame, whatever the lane macros hold.

Each lane has its own G0 and G1 macro (``fakeram7_64x28``).
Between frames ``dac_valid`` is low and every sample on ``dac_i`` and ``dac_q`` is zero (code 0 in two's complement, 0x200 in offset binary).
During a frame ``dac_valid`` is high for exactly L consecutive cycles, carrying x(4n + l) predistorted in lane l of cycle n.

DAC format
~~~~~~~~~~

The DAC samples are two's complement while CTRL.DAC_FORMAT is 0, its reset value.
With CTRL.DAC_FORMAT at 1 they are offset binary: bit 9 of each of the eight samples is inverted in every cycle, inside and between frames, so a zero sample reads 0x200 (mid-scale).
``dac_valid`` is the same in both formats.
The field was added in release 1.2 by the ``dac_format`` ECO, and release 1.1 reads it as zero and sends two's complement only.

Unlike the other CTRL fields, DAC_FORMAT is not sampled at a frame start.
It acts on the bus in the core cycle after the write, on all eight samples at once, whether a frame is running or not.
Between frames each lane's clock gate is normally closed, so a lane also opens its gate while bit 9 of its ``dac_i`` sample differs from DAC_FORMAT, which loads the new mid-scale value once.
The interface document gives the cycle from the ports.

Latency
~~~~~~~

The pipeline from the resampler's input register to the DAC output registers has 12 stages: chip window, coefficient select and tap products, partial sums, final sum and x register (the capture tap), magnitude and bin with the LUT address registers, macro read, gain registers, three stages of complex multiplication, tap sum with rounding and saturation, and the DAC output registers.
The latency is counted from the cycle in which the resampler's input register first holds chips of a frame (counted as 1) to the cycle in which ``dac_valid`` first rises, so it is 12.
The limit is 16 cycles, set by the link's turnaround guard.
Register TX_LATENCY reports the count measured on the last frame.

Adapter
-------

Run
~~~

A run is started by COMMAND.START and is refused (STATUS.START_REFUSED is set, nothing else changes) while any of these holds: a run is busy, a copy is pending, the master is dirty, CTRL.BYPASS is set, or a done toggle of an earlier run is still outstanding.
Writes to CTRL.BYPASS are ignored while a run is busy.

A run has these phases:

1. Arm. The run waits for the next block start of a frame that is sent without bypass. A frame takes CTRL.BYPASS at its start, so a START accepted just after CTRL.BYPASS is cleared during a frame captures no block of that frame, and the capture begins with the next frame.
2. Input capture. From the core cycle that carries the first sample of a block (frame cycle floor(1536 b / 5) of block b), 128 consecutive cycles of x (512 samples, x_cap(0) to x_cap(511), sample 4w + l in cycle w, lane l) are written to the two input capture macros. The trigger to the obs domain toggles at the core edge that ends this first cycle.
3. Observation capture. The obs side captures 128 consecutive cycles of the observation bus (512 samples z_cap(0) to z_cap(511), sample 4w + l from word w, lane l). Its first word is sampled at the (OBS_DELAY + 4)th ``obs_clk`` edge after the core edge that toggles the trigger, or at the (OBS_DELAY + 5)th when the trigger's synchronizer resolves one edge late. ``obs_valid`` must be high in each of the 128 cycles. The first cycle with ``obs_valid`` low ends the observation capture with a gap error. Either way a done toggle, with the error bit, returns to core. After a full window the done toggle leaves at the obs edge that writes the window's last word into the observation capture macro, so a run that ends with result 1 always used the whole window.
4. Alignment and LMS, below.

The run ends with a result in STATUS.RESULT:

.. list-table::
   :header-rows: 1

   * - code
     - result
     - master
   * - 1
     - success
     - updated, dirty set
   * - 2
     - gap in ``obs_valid``
     - unchanged
   * - 3
     - no done toggle within OBS_DELAY + 192 core cycles of the trigger
     - unchanged
   * - 4
     - alignment peak below ALIGN_MIN
     - unchanged
   * - 5
     - aborted by COMMAND.ABORT
     - unchanged if the LMS had not begun, otherwise partly updated and dirty set
   * - 6
     - cut by a reset of ``obs``
     - unchanged

After a timeout, an abort or any result other than success, the obs side may still be capturing.
A new start is refused until its done toggle has returned (STATUS.DONE_OUTSTANDING low), or until a reset of ``core`` or ``obs`` has cleared both ends.

Alignment
~~~~~~~~~

Alignment correlates the signs of the first 64 captured inputs with the observation capture at lags 0 to 63.
For a component v, s(v) is +1 for v >= 0 and -1 for v < 0, and sx(n) = s(xI) + j s(xQ), sz(k) likewise.

   R(lag) = sum over n = 0 to 63 of sz(n + lag) conj(sx(n))

The metric is M(lag) = max(|Re R|, |Im R|) + (min(|Re R|, |Im R|) >> 1), which does not depend on a rotation of the observation path by a multiple of 90 degrees and varies little in between.
The chosen lag is the smallest lag with the largest metric, and the run fails with result 4 if that metric is below ALIGN_MIN.
ALIGN reports the lag and its metric after every run that reached alignment.

LMS
~~~

The LMS runs over the fixed span n = 1 to 448, in order of n, so that the result does not depend on where the observation window started.
Pair 0 is left out because x(-1) is not captured, and the highest observation index used is 448 + 63 = 511.
For each n, with z = z_cap(n + lag), k = NORM and s = STEP.SHIFT:

* kz = ((kI zI - kQ zQ) + 128) >> 8 and ((kI zQ + kQ zI) + 128) >> 8
* e = sat14(x(n) - kz)
* d0 = sat14(rs(e conj(x(n)), s)) and d1 = sat14(rs(e conj(x(n-1)), s)), where rs(v, s) = (v + 2^(s-1)) >> s on each component, and e conj(x) = (eI xI + eQ xQ) + j (eQ xI - eI xQ)
* G0[bin(x(n))] = sat14(G0[bin(x(n))] + d0) and G1[bin(x(n-1))] = sat14(G1[bin(x(n-1))] + d1)

sat14 saturates each component to -8192 to +8191, and all shifts are arithmetic.
Each update sees every earlier update of the same table, as in a sequential loop.
The master pair (two ``fakeregfile_64x64``) holds G0 and G1 in bits 27 to 0 of each word; bits 63 to 28 are written as zero.

Copy
~~~~

A copy is requested by COMMAND.COPY, or after a successful run when CTRL.AUTO_COPY is set.
It is refused (STATUS.COPY_REFUSED) while a run is busy or a copy is already pending.
A copy writes master G0 into the four lanes' G0 macros and master G1 into their G1 macros, bins 0 to 63, and then clears the master-dirty flag.

The copy waits for the end of the current frame.
Each lane macro is then written in the 64 cycles that follow its last read of that frame, and the next frame's first read follows the 64th write.
So between two frames that a copy separates, ``dac_valid`` is low for exactly 64 cycles when the second frame's data is waiting.
With no frame running, the copy starts at once and a frame that becomes ready waits for it.

Master ownership
~~~~~~~~~~~~~~~~

The adapter owns the master pair and the three capture macros from an accepted start until the run's result.
It also owns the observation capture macro while a done toggle is outstanding (STATUS.DONE_OUTSTANDING high), because after a timeout or an abort the obs side may still be writing it.
It also owns the master while STATUS.COPY_PENDING is high, which is from a copy's request until the lanes take its last word.
A register access to an owned resource completes at once: a read returns zero, a write is dropped, and both set the sticky STATUS.BUSY_ACCESS.
A register write to the master sets the master-dirty flag.

Bypass
~~~~~~

A reset of ``core`` sets CTRL.BYPASS, because the lane macros hold no defined data until the first copy.
The intended sequence is: write the master, request a copy, clear CTRL.BYPASS, then start runs.

Resets
------

Each domain has its own active-low reset, released through a reset synchronizer in its domain.
A crossing is never reset on one side only.
A reset of either side of a crossing clears both ends of it, and the side that is in reset holds its crossing state unchanged until the far end has stopped using it.
The far end sees the reset through a two-flop synchronizer, so the assertion too is synchronous wherever logic runs.
Each crossing's port stays closed after release until both ends have left reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n``
     - 40 ns (4 cycles of ``cfg_clk``, the slowest clock that shares a crossing with core)
     - all core logic and every crossing's core end; the FIFO's pointer sets on both sides; the enc side drops the rest of a frame that was being received (words up to and including the one marked by ``enc_tlast``); the obs capture ends; the register port's handshake, both ends. Registers return to their reset values and CTRL.BYPASS is set. Macro contents are kept. ``dac_valid`` is low from the first core edge of the reset. With CTRL.DAC_FORMAT set, the DAC bus reads 0x200 per sample after the first core edge of the reset and zero from the second.
   * - ``enc_rst_n``
     - 4 enc cycles
     - the FIFO, both pointer sets. A frame in progress is cut at the next data chip that needs a word. The cut frame sets STATUS.UNDERRUN, and the first word accepted after the reset starts a new frame. ``enc_tready`` is low until both ends of the FIFO are out of reset.
   * - ``obs_rst_n``
     - 4 obs cycles
     - the obs capture, both ends of the trigger and done toggles. A run that waits for a block start or for the observation ends with result 6, and so does a run started before the crossing has reopened.
   * - ``cfg_rst_n``
     - 4 cfg cycles
     - the register port's handshake, both ends. Core registers are kept.

The far end learns of a reset two or three of its own cycles after it is asserted, so the minimum low time of each reset covers four cycles of the slowest clock that shares a crossing with it.
In those first cycles the far end can still complete a transfer.
In particular, a word accepted on the encoder stream in the first three ``enc_clk`` cycles of a core reset belongs to the frame that the reset cuts, and that frame is dropped through its ``enc_tlast`` word even when the word was its first.
Once a reset is released, each affected crossing reopens within 16 cycles of the slower of its two clocks.
Resets may be asserted together, in any order, and at any point of a transfer.

Test
----

Full scan replaces every flip-flop but the reset synchronizers' with a scan flip-flop.
Sixteen chains, none mixing clock domains, run from ``scan_in`` to ``scan_out`` while ``scan_mode`` and ``scan_en`` are high.
``scan_out`` is low while ``scan_mode`` is low.
In scan mode every reset synchronizer passes its port's reset directly.
With ``scan_en`` low, scan mode runs the function as in functional mode, with every domain on ``scan_clk``.

Verification
------------

The reference model writes the bench's vectors into ``tests/cases/``.
The bench drives all four functional clocks at their periods and closes the adaptation loop through a power amplifier model on the observation bus:

* r = max(|dI|, |dQ|) + (min(|dI|, |dQ|) >> 1) of the DAC sample d
* g = PA_GAIN[min(r >> 4, 47)], a table of 48 gains in units of 1/256, written by the model for each case
* zI = sat8((g (c dI - s dQ) + 2^17) >> 18) and zQ = sat8((g (s dI + c dQ) + 2^17) >> 18), with the rotation (c, s) in units of 1/256 and sat8 to -128 to +127
* the observation stream is this function of the DAC stream delayed by a whole number of samples, zero outside frames

With the reset value of NORM (16 + 0j), kz matches x for an amplifier with unity gain and no rotation.

The crossing reset handshake of ``hd_xreset`` is proved by ``tests/formal/xreset.sby``: no end is cleared while the far side is open, both ends are cleared before either reopens, and both sides reopen within 11 cycles of the slower clock after the later release.

RTL freeze
----------

The RTL is frozen at commit 9971537, whose RTL is unchanged since commit bf23ee2.
From then on an RTL change needs a reason from a report, a review or a failing test, given in its commit message.
The frozen netlist has 54,665 cells, and 52% starting utilization gives the outline of the integration notes: W 207.36 um, H 129.60 um, a notch of 82.944 um by 58.32 um with its inner corner at (124.416, 71.280) um, and a bounding box of 26,874 um2.
