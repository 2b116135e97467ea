.. ============================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ============================================================================

=====================================
Pimpernel-UIC interface specification
=====================================

Pimpernel-UIC removes narrowband ingress from four upstream ports of a
remote-PHY receiver. Each port delivers two real 12-bit samples per core clock
(204.8 MS/s at 102.4 MHz) and receives them back, cleaned, five clocks later.
This document gives everything that is seen at the top-level ports and
registers, and the arithmetic that the reference model reproduces bit for bit.
The floorplan, clocking and implementation are given in the Pimpernel-UIC
design specification.

This edition describes releases 1.2.2 to 1.2.4, which are the same at the
ports and registers. Release 1.2.1 differs from them in the first refresh's
count (section 8) and in what a reset of one side does to an access or a
memory write under way (sections 7.2, 7.3 and 11). Release 1.2 differs further
in ``CTRL[2]`` (sections 6.6 and 8) and in the TAP's IDCODE (section 9).

1. Notation
===========

Samples are two's complement. ``sat_n(x)`` clamps ``x`` to the range of an
``n``-bit signed number. ``x >>> k`` is an arithmetic right shift, which rounds
towards minus infinity. A pair is the 24-bit word of one clock, bits [11:0]
holding sample 0 (the earlier sample) and bits [23:12] sample 1. Sample ``n``
of a port is sample ``n mod 2`` of the pair of clock ``n div 2``.

2. Top-level ports
==================

All data ports are synchronous to the rising edge of ``clk`` unless the table
names another clock. The table lists the ports by group.

================== ===== ====== ============ ===========================================
Port               Dir   Width  Clock        Function
================== ===== ====== ============ ===========================================
``clk``            in    1      --           core clock, 102.4 MHz
``rst_n``          in    1      async        core reset, active low
``adc_data_P``     in    24     ``clk``      sample pair of port P (P = 0 to 3)
``adc_valid_P``    in    1      ``clk``      pair of port P is valid
``cln_data_P``     out   24     ``clk``      cleaned pair of port P
``cln_valid_P``    out   1      ``clk``      cleaned pair of port P is valid
``fb_data``        in    16     ``clk``      decision-error feedback word
``fb_valid``       in    1      ``clk``      feedback word is valid
``fb_ready``       out   1      ``clk``      feedback is accepted (0 in core reset)
``ring_clk``       in    1      --           register ring clock, 25 MHz
``ring_rst_n``     in    1      async        ring node reset, active low
``ring_rx_data``   in    8      ``ring_clk`` ring input byte
``ring_rx_valid``  in    1      ``ring_clk`` ring input byte is valid
``ring_tx_data``   out   8      ``ring_clk`` ring output byte
``ring_tx_valid``  out   1      ``ring_clk`` ring output byte is valid
``tck``            in    1      --           test clock, 12.5 MHz
``tms``            in    1      ``tck``      test mode select
``tdi``            in    1      ``tck``      test data in
``trst_n``         in    1      async        test reset, active low
``tdo``            out   1      ``tck``      test data out, changes on the falling edge
``test_mode``      in    1      static       test clocking and reset bypass
``scan_en``        in    1      static       scan shift enable
``scan_in``        in    8      shift clock  scan chain inputs
``scan_out``       out   8      shift clock  scan chain outputs
``scan_clk_out``   out   1      --           forwarded shift clock of lane 3
================== ===== ====== ============ ===========================================

2.1 Lane partition ports
------------------------

Each lane is a hardened partition. Its ports are listed below. Every output
comes from a register, and every input from the top except ``test_mode`` and
``scan_en`` is registered at the lane's edge.

================== ===== ====== ==============================================
Port               Dir   Width  Function
================== ===== ====== ==============================================
``clk``            in    1      core clock, or the lane's shift clock in shift
``rst_n``          in    1      reset, already synchronized in the top
``adc_data``       in    24     sample pair
``adc_valid``      in    1      pair is valid
``cln_data``       out   24     cleaned pair
``cln_valid``      out   1      cleaned pair is valid
``cap_req``        in    1      detector requests the complete capture block
``cap_grant``      out   1      block locked for the detector
``cap_rd_en``      in    1      read one word of the locked block
``cap_rd_addr``    in    9      word within the block
``cap_rd_data``    out   32     read data, capture or BIST
``cap_rd_valid``   out   1      read data is valid, one clock per read
``ctl_wr``         in    1      settings write
``ctl_addr``       in    4      settings address (section 5.2)
``ctl_data``       in    24     settings data
``ctl_apply``      in    1      copy the shadow settings into the active ones
``bist_hold``      in    1      functional SRAM enables 0, capture writer stopped
``bist_en``        in    1      SRAM on its BIST port
``bist_port``      in    1      BIST access on port A (0) or port B (1)
``bist_we``        in    1      BIST write
``bist_re``        in    1      BIST read
``bist_addr``      in    10     BIST address
``bist_data``      in    1      BIST data pattern, copied to all 32 bits
``test_mode``      in    1      test clocking, reset bypass
``scan_en``        in    1      scan shift enable
``scan_in``        in    8      chain segment inputs
``scan_out``       out   8      chain segment outputs
================== ===== ====== ==============================================

A capture or BIST read sampled at the lane's edge n clocks the SRAM at edge
n+1 and the read-data register at edge n+2, so the top sees the data three
clocks after its own request register. ``cap_grant`` rises one clock after
``cap_req`` is sampled if a complete block exists, and stays high until
``cap_req`` falls.

3. Sample path
==============

3.1 Normal operation
--------------------

A pair presented on ``adc_data_P`` with ``adc_valid_P`` high is sampled on a
rising edge of ``clk``. The cleaned pair leaves on ``cln_data_P`` with
``cln_valid_P`` high after the fifth rising edge, counting the sampling edge
as the first. The latency is therefore 5 clocks for every pair, and
``cln_valid_P`` repeats ``adc_valid_P`` five clocks later. Pairs with
``adc_valid_P`` low pass through the same pipeline but update no estimate, and
leave with ``cln_valid_P`` low. The input stream is taken as continuous: the
numerically controlled oscillators advance in every clock, valid or not.

While the core is in reset, ``cln_valid_P`` and ``cln_data_P`` are 0.

3.2 Input stage and DC removal
------------------------------

The DC estimate ``m`` is a 24-bit signed register, cleared by reset. For every
valid pair ``(s0, s1)``::

    m  <= m + ((((s0 + s1) <<< 11) - m) >>> dc_shift)
    d0  = sat12(s0 - (m >>> 12))
    d1  = sat12(s1 - (m >>> 12))

The difference uses ``m`` before the update. ``dc_shift`` is the DC removal
setting (section 5.3). ``d0`` and ``d1`` are the DC-free pair. The capture
writer stores this pair, before any notch subtraction, so that the detector
keeps seeing the ingress that the notches remove.

3.3 Notch channels
------------------

Each port has ``NOTCH_CHANNELS`` notch channels (1 in this build). Channel c
holds a 24-bit phase ``phi``, a 24-bit increment ``inc`` and a complex weight
``w = wr + j wi`` of two 25-bit signed registers with 12 fraction bits. The
phase advances in every clock::

    phi_0 = phi
    phi_1 = phi + inc
    phi  <= phi + 2 inc            (modulo 2^24)

The reference of sample i uses the top nine phase bits ``p = phi_i[23:15]``::

    T[n] = round(511 sin(pi n / 256)),  n = 0 .. 128
    sin9(p) = T[p mod 128]          for p in   0 .. 127
            = T[128 - p mod 128]    for p in 128 .. 255
            = -T[p mod 128]         for p in 256 .. 383
            = -T[128 - p mod 128]   for p in 384 .. 511
    C_i = sin9((p + 128) mod 512)
    S_i = sin9(p)

The estimate of the tone and the error of the pair are::

    est_c,i = ((wr >>> 12) * C_i - (wi >>> 12) * S_i) >>> 9
    e_i     = sat13(d_i - sum over c of est_c,i)

``e`` is the output of the notch stage and the input of the predictor. A
disabled channel contributes no estimate and holds ``w`` at 0, and its phase
keeps running. With ``phi`` after edge j written phi(j), the pair sampled at
the lane's input on edge k takes its reference from phi(k-2). Pairs with ``adc_valid`` low update neither ``m`` nor any weight,
but the phases advance and the predictor's delay line shifts.

The weight update, once per clock from both samples of a valid pair, is::

    dr = (e_0 * C_0 + e_1 * C_1) >>> mu
    di = -((e_0 * S_0 + e_1 * S_1) >>> mu)
    wr <= sat25(wr + dr)
    wi <= sat25(wi + di)

``mu`` is the channel's step shift (0 to 15). The loop is pipelined as follows,
with t the edge that registers the error pair ``e``:

====== ==============================================================
Edge   Register
====== ==============================================================
t      error pair ``e_0``, ``e_1``
t+1    the four products of the error and the reference
t+2    ``dr`` and ``di``
t+3    ``wr`` and ``wi``
====== ==============================================================

The error of edge t therefore reaches the weight at edge t+3, against the
allowed 5. The estimate that edge u subtracts is computed from the weight
held after edge u-3: its two products are registered at edge u-2 and the
estimate at edge u-1.

3.4 Predictor
-------------

The predictor removes residual ingress with four taps adapted by sign-data
LMS. It predicts each sample from notch errors 33 to 36 samples older::

    x_i,k = e(n_i - 33 - k),   k = 0 .. 3,  n_i the index of sample i
    p_i   = (sum over k of (w_k >>> 6) * x_i,k) >>> 12
    y_i   = sat14(e_i - p_i)

The delay of 33 samples (161 ns) is past the first zero of the envelope
correlation of the narrowest upstream channel (6.4 MHz, 156 ns), so a wanted
channel is not predictable while narrowband ingress stays so. The delay line
holds 18 pairs of 13-bit errors.

The weights ``w_k`` are 20-bit signed registers, cleared by reset and while
the predictor is disabled. ``sgn(x)`` is +1 for x >= 0 and -1 otherwise. For
every valid pair::

    w_k <= sat20(w_k + ((y_0 sgn(x_0,k) + y_1 sgn(x_1,k)) >>> mu_p))

``mu_p`` is the predictor's step shift. The products of the prediction for
edge u are registered at edge u-2 and their sum at edge u-1. The update from
the pair registered at edge u is registered at edge u+1 and written into
``w_k`` at edge u+2. While the predictor is disabled, ``p_i`` is 0.

3.5 Output stage
----------------

``cln_data_P = {sat12(y_1), sat12(y_0)}``. The output register is the fifth
stage.

4. Decision-error feedback
==========================

The channel bank returns one word per clock at most::

    fb_data[15:14]   port
    fb_data[13:0]    decision error, two's complement

``fb_ready`` is 1 in every clock outside core reset, so a word is accepted in
every clock in which ``fb_valid`` is 1. Words for any port may arrive in any
clock and in any order. Section 6.6 describes their use.

5. Lane settings
================

5.1 Settings bus
----------------

The top writes each lane's settings over a narrow bus, ``ctl_wr``,
``ctl_addr[3:0]`` and ``ctl_data[23:0]``, into shadow registers. A pulse on
``ctl_apply`` copies every shadow register into the active settings in one
clock, so that a port never runs on half of a new set.

5.2 Notch settings
------------------

The settings words of a lane are listed below with their reset values.

======== ===================== ============================================== =========
Address  Name                  Fields                                         Reset
======== ===================== ============================================== =========
0x0+c    ``NOTCH_INC[c]``      [23:0] phase increment                         0
0x4+c    ``NOTCH_CFG[c]``      [3:0] step shift, [4] enable, [5] clear        0x004
0x8      ``PRED_CFG``          [3:0] step shift, [4] enable                   0x008
0x9      ``DC_CFG``            [3:0] DC removal shift                         0x00A
======== ===================== ============================================== =========

An apply sampled at the lane's edge a takes effect at edge a+1, and a write
in the same clock as the apply is included. The new DC shift and notch
enables first act on the pair sampled at edge a+1. A new step shift scales
every weight step registered from edge a+2 on (``dr`` and ``di`` of a notch,
and the predictor's update). At an apply, a channel
whose clear bit is set starts from ``phi = 0`` and ``w = 0`` at edge a+1,
and weight steps still in its pipeline are dropped. The first pair whose
sample 0 uses phase 0 is therefore the pair sampled at edge a+3. An error registered at edge a+1, which used the
old phase, still updates the cleared weight. A weight step counts only if the
channel is enabled in the clock after its error is registered. A new
``PRED_CFG`` acts one pair earlier than the notch settings, on the pair
sampled at edge a, and a predictor update counts only if the predictor is
enabled in the clock after its residual is registered. The clear bit
stays in the shadow register, so every apply with it set clears the channel
again. Writes to addresses of absent channels and to 0xA to 0xF are
ignored.
A channel for bin b runs at ``inc = b << 14``. A disabled channel is written
with ``NOTCH_INC`` of 0.

6. Spectrum detector
====================

6.1 Refresh cycle
-----------------

The detector refreshes the spectrum of one port at a time, in the order 0, 1,
2, 3, while ``CTRL.det_enable`` is 1. A refresh requests the port's newest
complete capture block, loads it, runs the FFT, averages the power of every
bin, finds the peaks and writes the port's notch settings. The next port's
block is requested when the real split of the port before starts, so its load
overlaps that split. A refresh takes at most 6,000 clocks.

Clearing ``det_enable`` abandons the refresh in progress at once. Setting it
starts at port 0, and the next refresh of every port is a first refresh.
Clearing ``det_enable`` and memory BIST leave ``ASSIGN`` and the lanes'
settings as they are, so the notches and the predictor keep running on them.
They change only at a refresh and at a core reset.

6.2 Capture
-----------

Each lane's capture writer stores every valid DC-free pair in its capture
memory, which holds two blocks of 512 pairs. A block is complete once all its
512 words have been written, and it loses that flag when the writer starts to
fill it again, so at most one block is complete at a time. The writer fills
the block that is not locked, and, once it completes one, goes on to the
other unless that one is locked, in which case it writes the same block
again. A request from the detector locks the complete block until the request
ends, so a block under read is never written. The grant follows the request
by one clock when a complete block exists, and otherwise three clocks after
the edge that samples the block's 512th pair. Reads are accepted only while
the grant is high. A BIST hold clears the lock, the grant and both flags, and writing restarts
with the pair sampled one edge before the edge that samples ``bist_hold`` low. After a core reset no block is complete, and a request
waits until one is, at most 512 valid pairs later. Blocks therefore start at
multiples of 512 valid pairs after reset. While no valid pairs arrive, the
complete block stays complete, and every later request reads it again.

6.3 FFT
-------

The 512 pairs of a block form the complex sequence ``Z[n] = s0 + j s1`` of
pair n, each part scaled to 16 bits by ``<<< 3``. The engine computes the
512-point complex FFT in nine radix-2 decimation-in-time stages. The twiddle
table holds, for k = 0 to 255::

    TW[k] = {C[15:0], S[15:0]},  C = round(32767 cos(2 pi k / 1024)),
                                  S = round(32767 sin(2 pi k / 1024))

so that ``W1024^k = C - jS``. Stage s (s = 0 to 8, span h = 2^s) performs,
for butterfly b = 0 to 255, with ``g = b >> s`` and ``i = b mod h``::

    i0 = 2 h g + i,  i1 = i0 + h,  q = i << (9 - s)
    (C', S') = (C[q], S[q])              if q < 256
             = (-S[q - 256], C[q - 256]) otherwise
    tr = (Re Z[i1] C' + Im Z[i1] S') >>> 15
    ti = (Im Z[i1] C' - Re Z[i1] S') >>> 15
    Z[i0] <= (Z[i0] + t) >>> 1,   Z[i1] <= (Z[i0] - t) >>> 1

Real and imaginary parts are shifted separately and kept to 16 bits. The block
is loaded in bit-reversed order, so the result is in natural order.

6.4 Real split and power
------------------------

Split butterfly k, for k = 1 to 255, reads ``A = Z[k]`` and ``B = conj(Z[512-k])``
and produces bins k and 512-k::

    E = A + B,  D = A - B
    Fr = (C Di - S Dr) >>> 15,  Fi = -((C Dr + S Di) >>> 15)     (C, S of TW[k])
    X[k]     = ((Er + Fr) >>> 1) + j ((Ei + Fi) >>> 1)
    X[512-k] = ((Er - Fr) >>> 1) - j ((Ei - Fi) >>> 1)

Split butterfly 0 reads ``Z[0]`` and ``Z[256]`` and produces ``X[0] = Re Z[0] +
Im Z[0]`` and ``X[256] = conj(Z[256])``. The Nyquist bin is dropped. The power
of bin b is ``P = (Re X^2 + Im X^2) >> 2``.

The power banks hold an average ``A`` for every bin of every port. Bin b of
port p lies in bank ``b[8]`` at word ``{p, b[7:0]}``. On the first refresh of a
port after reset, after ``det_enable`` is set and after memory BIST, ``A <= P``.
On every later refresh::

    A <= A + ((P - A) >>> 3)

6.5 Peaks and notch assignment
------------------------------

Peaks are taken from the new averages of bins 1 to 511 in the order in which
the split produces them (0, 256, 1, 511, 2, 510, ... 255, 257). A bin is a
candidate when its average exceeds ``THRESHOLD``. A ``THRESHOLD`` write takes
effect at the next bin compared, also within a port's search. In the list, the
average of a bin that is assigned to one of the port's channels (that exact
bin, not its neighbours) counts twice in every comparison, ties included. This
hysteresis of 3 dB keeps a channel on its tone while another tone of similar
power competes for it, which matters most with one channel per port. The
detector keeps a list of at most ``NOTCH_CHANNELS`` peaks, ordered by average.
For each candidate bin b with average a (a candidate's average is strictly
greater than the threshold, and within 2 bins means a distance of at most 2):

1. If a listed peak lies within 2 bins of b, the candidate replaces the first
   such peak when a is larger, and is dropped otherwise.
2. Otherwise, it is inserted when the list is not full or a is larger than the
   smallest listed average, which then leaves the list.

Ties keep the earlier entry: a new or replacing entry goes after entries of
equal average. After the last bin the list is assigned to the
port's notch channels, strongest first:

1. A channel that is assigned to bin c keeps its bin, its weight and its phase
   while an unused peak lies within 2 bins of c. Channels are taken in channel
   order, and each uses the first such peak in list order.
2. The remaining peaks go to the remaining channels in channel order. Every
   channel given a peak in this step is cleared (section 5.2), even if the
   peak lies on its old bin.
3. A channel without a peak is disabled and cleared.

The detector then writes every settings word of the lane and applies them.
Each word takes the port's step and the ``CTRL`` fields current when it is
written. A channel keeps its tone while the tone stays among the peaks, so two
tones of similar power never swap channels.

6.6 Step trim
-------------

For each port the top accumulates ``(err * err) >> 12`` over 256 feedback
words of that port. At the 256th word it compares the mean (the sum ``>> 8``)
with ``TRIM_HI`` and ``TRIM_LO``. Above ``TRIM_HI`` the port's notch step
shift falls by one, and below ``TRIM_LO`` it rises by one. A step falls only
from above ``TRIM_CFG.min`` and rises only from below ``TRIM_CFG.max``. When a
mean meets both rules (``TRIM_HI`` below ``TRIM_LO``), the fall is taken where
it can act, and otherwise the rise. The comparisons are strict, and the sum
restarts after each 256th word. Each port's step takes ``TRIM_CFG.init`` at
reset and whenever ``det_enable`` is set, and a new step takes effect at the
port's next refresh.

While ``CTRL.trim_hold`` is 1 the trim takes no feedback words. Each port's
sum and word count stand still, so no step changes, and each window resumes
where it stopped when the hold is cleared. The first mean after a hold is
therefore made of words from before and after it, and never of a word that
arrived during it. Setting ``det_enable`` during a hold still sets every step
to ``TRIM_CFG.init``. The hold acts where a word enters the sums, three clocks
after ``fb_data`` is sampled, so a word sampled in either of the two clocks
before the write that changes ``trim_hold`` already follows its new value.
Release 1.2 has no hold.

7. Register ring
================

7.1 Frames
----------

The ring carries frames of seven bytes on consecutive ring clocks with
``ring_rx_valid`` high, separated by at least one clock with it low. A frame
is sent most significant byte first.

====== ============================================================
Byte   Contents
====== ============================================================
0      header: [7:6] command, [5:0] node address
1, 2   register address [15:8], [7:0]
3 - 6  data [31:24], [23:16], [15:8], [7:0]
====== ============================================================

The commands are 00 write, 01 read, 10 response with success and 11 response
with error. The node address of this block is 0x01. A request to this node is
consumed. Every other frame, responses included, is forwarded on
``ring_tx_*`` one ring clock later, unchanged. A frame that ends early (valid
falls before its seventh byte) is dropped.

7.2 Responses
-------------

Each request to this node is answered with one response frame that carries the
node address, the register address and, for a read, the data (for a write, the
data as received). The ring master keeps one request to this node outstanding
at a time. A request that arrives while a response is pending or being sent is
dropped.

A response starts once the access has finished and both the ring input and the
ring output are idle, so the gap between frames is kept. It therefore waits,
without bound, while frames for other nodes arrive one idle clock apart, and
needs two idle clocks between them. A frame whose header arrives in any clock
in which a response byte is on ``ring_tx_*``, the last byte included, is
dropped whole, frames for other nodes included. A frame whose header arrives
in the clock after the last byte or later is taken as at any other time. A
frame for another node is then forwarded one ring clock later, after at least
one clock with ``ring_tx_valid`` low, and a request to this node is consumed
and answered. A frame for another node that ends early is forwarded as it
arrives, and bytes after the seventh of a request are ignored. The data of an
error response to a read is 0.

The response carries the error command when the register address is not
decoded, when a write targets a read-only register, or when the core is in
reset. A request that arrives while the core is in reset is answered at once
with an error and is never performed later. A request whose last byte is
sampled up to the third rising edge of ``ring_clk`` after the core leaves
reset, which is two ``clk`` edges after ``rst_n`` rises, may still be answered
with an error, and is then not performed. If the core enters reset during
an access, the access has either been performed completely or not at all.
The response is then an error, unless the reset is asserted less than one
``ring_clk`` period before the edge on which the node takes the core's
answer, in which case it may be the complete answer. ``rst_n`` must stay low
for at least four ``ring_clk`` periods.

7.3 Ring reset
--------------

While ``ring_rst_n`` is low, ``ring_tx_valid`` is 0 and input is dropped. The
release passes a two-stage synchronizer, so the node leaves reset on the
second rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and a frame
whose first byte is sampled on that edge or earlier is ignored. After release,
the node ignores ``ring_rx_*`` until it has seen ``ring_rx_valid`` low for one
clock, so that a frame that straddles the release is never parsed from its
middle. A ring reset alone leaves the core running and its registers
unchanged. A ring reset during an access to this node cancels its response,
and a write then under way is performed completely or not at all.

8. Registers
============

Registers are 32 bits wide and addressed by word. Unused bits read as 0.

======== ================ ==== ====================================================== ============
Address  Name             Acc  Fields                                                 Reset
======== ================ ==== ====================================================== ============
0x0000   ``ID``           RO   [31:8] 0x554943, [7:0] ``NOTCH_CHANNELS``               0x55494301
0x0001   ``CTRL``         RW   [0] det_enable, [1] pred_enable, [2] trim_hold,        0x00000A80
                               [7:4] pred_step, [11:8] dc_shift
0x0002   ``STATUS``       RO   [0] engine busy (det_enable set and no BIST running,    0
                               including a wait for a block), [1] BIST running,
                               [2] BIST done, [3] BIST failed, [7:4] port has a
                               valid average (set by the port's refresh, cleared
                               by ``rst_n``, by setting det_enable and by memory
                               BIST)
0x0003   ``THRESHOLD``    RW   [31:0] peak threshold                                   0x00010000
0x0004   ``TRIM_CFG``     RW   [3:0] init, [7:4] min, [11:8] max                        0x00000A14
0x0005   ``TRIM_HI``      RW   [15:0] upper error power                                0x00000400
0x0006   ``TRIM_LO``      RW   [15:0] lower error power                                0x00000040
0x0008   ``REFRESH_MAX``  RO   [31:0] longest refresh in clocks                        0
0x0009   ``REFRESH_CNT``  RO   [31:0] completed refreshes                              0
0x0010   ``ASSIGN``       RO   4 p + c: [31] valid, [8:0] bin of port p, channel c     0
0x0020   ``STEP``         RO   p: [3:0] notch step shift of port p                      4
0x0100   ``TWIDDLE``      RW   k = 0 to 255: ``TW[k]``                                  undefined
0x0800   ``POWER``        RO   [10:9] port, [8:0] bin: average power                    undefined
======== ================ ==== ====================================================== ============

A write of any value to ``REFRESH_MAX`` succeeds and clears it. ``ASSIGN``
words of channels from ``NOTCH_CHANNELS`` up are not decoded. A BIST start
clears ``det_enable`` even when a write to ``CTRL`` falls in the same clock.
``CTRL.trim_hold`` is cleared by ``rst_n`` alone, so a ring reset and a BIST
start leave it set. In release 1.2, ``CTRL[2]`` reads 0 and ignores writes.
The predictor and DC
fields of ``CTRL`` reach the lanes at each port's next refresh. A refresh is
the interval between two consecutive spectrum completions. The first one
after ``det_enable`` is set runs from the start of its block load.

The detector has priority on the twiddle table and the power banks. A ring
access to either waits for a clock in which the detector leaves that memory
free, at most 520 clocks outside memory BIST, and then completes. During a
BIST run the access waits until the functional enables are released and then
completes, so a ``TWIDDLE`` write made then is performed after the run and
holds. Both memories lose their contents in memory BIST, so the twiddle table
must be written again before ``det_enable`` is set.

9. Test access port
===================

The TAP follows IEEE 1149.1 for its controller, instruction register and
BYPASS and IDCODE instructions. It has no boundary-scan register. The
instruction register is four bits wide and captures 0b0001. Unknown
instructions select BYPASS.

=========== ====== ============================================================
Instruction Code   Data register
=========== ====== ============================================================
IDCODE      0001   32 bits, 0x20554943 (selected in Test-Logic-Reset)
MBIST_CTRL  1000   1 bit: Update-DR with 1 starts memory BIST
MBIST_STAT  1001   11 bits: [0] running, [1] done, [10:2] fail of memory 0 to 8
BYPASS      1111   1 bit
=========== ====== ============================================================

The IDCODE's version field [31:28] is 2 from release 1.2.1 on, and release
1.2 reads 0x10554943. The ``ID`` register is the same in every release.

The TAP has no tristate output, so ``tdo`` is 0 outside Shift-IR and
Shift-DR. Instructions and Update-DR take effect on the rising edge of ``tck``
that leaves the Update state. ``MBIST_CTRL`` captures 0. In ``MBIST_STAT`` the
fail field reads 0 until done has been seen in the ``tck`` domain, and then
holds the flags taken at that edge. The start request crosses into the core
as a toggle that the core reset clears, so a test reset never starts BIST.

Memories 0 to 3 are the capture memories of lanes 0 to 3, 4 and 5 the FFT
working banks, 6 the twiddle table and 7 and 8 the power banks.

10. Memory BIST
===============

A start from the TAP is synchronized into the core domain. The controller
then clears ``det_enable``, stops the capture writers and holds every
functional memory enable at 0. It raises the ``BIST_EN`` pins one clock later,
runs March C- (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``) on all
nine memories side by side, each over its own address range, lowers
``BIST_EN`` and releases the functional enables one clock after that. The
final read element of each capture memory runs through port B, the others
through port A. The address sequence is shared, with the upper address bits
held at 0 and the accesses suppressed beyond a smaller memory's range. Each
run takes about 10,250 clocks. Done and the fail flags are cleared at the
start and set together when the functional enables are released. A start
while BIST is running, or in the clock of that release, is ignored. A core
reset ends a run at once, and each memory keeps what the run had written
up to then. Every memory's contents are lost. After BIST no capture block is complete and every port's
next refresh is a first refresh.

11. Resets
==========

Each reset affects its own domain only.

============== =================================================================
Reset          Effect
============== =================================================================
``rst_n``      Core of the top and all lanes. Asynchronous assertion, release
               synchronized to ``clk``. The top's memories, the twiddle
               table among them, keep their contents, and a write that the
               reset meets is performed completely or not at all. Outputs
               ``cln_*`` and ``fb_ready`` are 0, registers take their reset
               values, capture blocks are invalid and ``det_enable`` is 0.
               The ring node answers with an error.
``ring_rst_n`` Ring node only. See section 7.3.
``trst_n``     TAP only: the controller enters Test-Logic-Reset and IDCODE is
               selected. A BIST already running completes.
============== =================================================================

Under ``test_mode`` every reset synchronizer is bypassed, so the reset pins
alone control the domains. With ``test_mode`` high and ``scan_en`` low the
sample path works as in operation. ``clk`` may be stopped while ``rst_n`` is
low.

12. Scan
========

With ``test_mode`` and ``scan_en`` high, the eight chains shift at 25.6 MHz. A
two-bit phase counter, cleared by ``rst_n``, enables lane k's clock on core
edge k of every four, and the top's four register groups with them. The
counter is held at 0 while ``scan_en`` is 0, so every load starts at phase 0
however many capture pulses came before. ``scan_en`` may fall only after a
phase-3 edge. ``scan_in`` is launched and ``scan_out`` sampled against
``scan_clk_out``, which is the clock of lane 3. Top group 0 shifts three
core edges before lane 3, so ``scan_out`` strobed on edge c of
``scan_clk_out`` shows the bit driven for edge c - L + 1 of a chain of length
L. After a capture, the first captured bit (the last flop of top group 0) is
on ``scan_out`` only until the first phase-0 edge, so the tester strobes it
before shifting starts, and the unload is that strobe and L - 1 shift pulses.
The output registers are scan flops, so during shift ``cln_data``,
``cln_valid``, ``fb_ready``, ``ring_tx_data`` and ``ring_tx_valid`` carry
chain data, and the channel bank and the ring master must ignore them while
``test_mode`` is high. During shift ``ring_rst_n`` is held high, because its
synchronizer is bypassed and the ring registers are in the chains, and ``trst_n`` is held
low, because the TAP is outside them. Chain j runs from
``scan_in[j]`` through lane 3, top group 3, lane 2, top group 2, lane 1, top
group 1, lane 0 and top group 0 to ``scan_out[j]``.

In capture the ring registers run at the core clock, but the ring node's
frame parser is built for ``ring_clk``. The tester must therefore hold
``ring_rx_data`` and ``ring_rx_valid`` from the end of a load to the end of
its capture pulses. Their capture-mode budget covers only the tester's skew
(1.0 ns).
