DST frame format and encoder numerics
=====================================

The encoder emits Direct Stream Transfer (DST) frames as defined in ISO/IEC 14496-3,
subpart 10, lossless coding of oversampled audio. It uses the simplest choices that
the syntax allows: one segment per channel, each channel mapped to its own prediction
filter and probability table, and every coefficient and table entry sent uncoded. A
frame is sent as plain DSD when coding would make it longer. The syntax below was
written from public descriptions of the standard and checked against an independent
decoder. No text of the standard is reproduced.

Every rule in this document is bit-exact. The reference model (``model/dst_model.py``)
implements it, and the RTL must match the model in every intermediate value listed.

Frame and bit conventions
-------------------------

A frame holds N = 37,632 bits of each of the six channels (588 words of 64 bits).
Bit x[n] of a channel, n = 0 to N-1, is the n-th bit received. The bipolar value of a
bit is s = 2x - 1.

Autocorrelation
---------------

For each channel the correlator counts agreements at lags 1 to ``MAX_ORDER``::

    A[k] = number of n in [k, N-1] with x[n] == x[n-k]       (16-bit count)
    r[k] = 2*A[k] - (N - k),   r[0] = N                      (17-bit signed)

Only the lags that a filter of ``MAX_ORDER`` taps can use are counted.

Levinson-Durbin recursion
-------------------------

The recursion runs in fixed point with FB = 16 fraction bits. Every shift ``>>>`` is
arithmetic and rounds toward minus infinity. The widths below are sufficient, so no
intermediate value overflows.

============  =================  ======
Quantity      Width              Format
============  =================  ======
r[k]          17-bit signed      integer
E             34-bit unsigned    Q.16
a[i]          24-bit signed      Q7.16
acc           48-bit signed      Q.16
q             17-bit unsigned    Q.16
k             17-bit signed      Q.16
============  =================  ======

::

    E = N << 16
    a[1..MAX_ORDER] = 0
    order = 0
    for m = 1 .. MAX_ORDER:
        acc = (r[m] << 16) + sum over i = 1..m-1 of a[i] * r[m-i]
        q = floor(|acc| * 2^16 / E)
        if q >= 2^16: stop                                 (|k| >= 1)
        k = -q if acc >= 0 else q
        new[i] = a[i] + ((k * a[m-i]) >>> 16)  for i = 1..m-1
        new[m] = k
        if any new[i] is outside [-130815, 131328]: stop   (coefficient leaves 9 bits)
        a = new
        E = E - ((E * ((k * k) >>> 16)) >>> 16)
        order = m

The chosen order is the last order completed before a stop, at most ``MAX_ORDER``.
``MAX_ORDER`` is a parameter of the RTL between 80 and 128 and is 80. E stays positive because (k * k) >>> 16 is at most 2^16 - 2.

Quantization
------------

The filter length is L_f = max(order, 1). The 9-bit coefficients are the rounded
predictor coefficients, scaled by 2^7, with ties rounded up::

    c[i-1] = clamp(((-a[i]) + 256) >>> 9, -256, 255)     i = 1 .. L_f

With order 0 the filter is the single coefficient c[0] = 0.

The stop on the coefficient range keeps every quantized coefficient inside 9 bits, so
the clamp above never acts on a completed order. The bounds are the widest Q.16 values
that round into [-256, 255]. A recursion that ran on and clamped its coefficients was
found to predict worse than chance on loud tones (a second-order modulator at half of
full scale saturated 61 of 70 coefficients and coded to about 1 bit per input bit), so
the order is cut where the first coefficient would saturate. The working registers
keep 24 bits, which this range never exceeds.

Prediction
----------

Each channel has a history h[0..127] (h[0] is the newest bit). At the start of a frame
h[l] is 1 for odd l and 0 for even l, which is the decoder's status pattern of 0xAA
bytes. For each bit::

    predict = sum over l = 0..L_f-1 of c[l] * (2*h[l] - 1)     (modulo 2^16, signed 16-bit)
    e       = x[n] XOR (predict < 0)
    index   = min(|predict| >> 3, 63)                          (|predict| on 17 bits)

after which the history shifts by one and h[0] = x[n]. The predicted bit is 1 when
predict is zero or positive. The residual e is 1 when the prediction was right. Note
that ``|-32768| = 32768`` gives index 63.

A decoder forms the same sum from 8-bit groups of the history. Group j (j = 0 to 15)
holds h[8j] to h[8j+7] with h[8j] in bit 0, and a table of 256 entries per group gives
that group's part of the sum.

Probability table
-----------------

Pass 1 counts, per index j, the bits with that index (total[j]) and those with e = 0
(wrong[j]), both 16-bit. Then::

    L_p  = 1 + max{ j : total[j] > 0 }                     (1 .. 64)
    p[j] = 1                                               if total[j] = 0
    p[j] = clamp(floor((wrong[j]*256 + (total[j] >> 1)) / total[j]), 1, 128)   otherwise

for j < L_p. In pass 2 a bit with index j is coded with probability p[j]. Since pass 2
sees the same indices as pass 1, j never exceeds L_p - 1.

Arithmetic coder
----------------

One coder state codes the whole frame. The first symbol is the X symbol, e = 0 with
probability::

    px = (bitrev8(c[0] of channel 0 & 127) >> 1) + 1

where bitrev8 reverses the 8 bits of a byte. Then, for n = 0 to N-1 and within each n
for channels 0 to 5, the symbol (e, p[index]) of that bit is coded. The state is the
12-bit range A, the code value L and its length B::

    start:   A = 4095, L = 0, B = 12
    encode(e, p):
        k  = (A >> 8) | ((A >> 7) & 1)             (1 .. 16)
        q  = k * p
        if e == 1:  A = A - q
        else:       L = L + (A - q);  A = q
        if A < 2048:
            n = 11 - floor(log2(A))
            A = A << n;  L = L << n;  B = B + n

L + A never exceeds 2^B - 1, so a carry out of L + (A - q) never passes the top of the
B-bit field. After the last symbol the coded data is exactly the B-bit big-endian
binary form of L, with no flush bits. The hardware emits settled bytes as they form and
holds back bytes that a later carry can still change.

A decoder starts with A = 4095 and C = the first 12 bits of the coded data. For each
symbol it computes k and q in the same way and decides e = 1 when C < A - q (then
A = A - q), else e = 0 with C = C - (A - q) and A = q. On renormalization it shifts
the next n bits into C. It reads exactly B bits.

Coded frame
-----------

Fields are packed most significant bit first. The coded frame is:

======================================  ===============  ================
Field                                   Bits             Value
======================================  ===============  ================
DST coded                               1                1
same segmentation                       1                1
same segmentation for all channels      1                1
end of channel segmentation             1                1
same mapping for filters and tables     1                1
same filter for all channels            1                0
filter of channels 1 to 5               1, 2, 2, 3, 3    channel number
half probability, channels 0 to 5       6 x 1            0
filters, channels 0 to 5                see below
tables, channels 0 to 5                 see below
reserved                                1                0
arithmetic-coded data                   B
padding                                 0 to 7           0
======================================  ===============  ================

The width of each map field is the bit length of the number of filters defined before
it, which gives the widths 1, 2, 2, 3 and 3 when every channel opens a new filter.

Each channel's filter is written as:

=====================  ========  ================================
Field                  Bits      Value
=====================  ========  ================================
filter length - 1      7         L_f - 1
coefficients coded     1         0
coefficients           L_f x 9   c[0] to c[L_f - 1], two's complement
=====================  ========  ================================

Each channel's probability table is written as:

=====================  ========  ================================
Field                  Bits      Value
=====================  ========  ================================
table length - 1       6         L_p - 1
entries coded          1         0
entries                L_p x 7   p[0] - 1 to p[L_p - 1] - 1
=====================  ========  ================================

The header length is H = 23 + sum over channels of (8 + 9 L_f) + sum over channels of
(7 + 7 L_p) bits, and the coded frame is ceil((H + 1 + B) / 8) bytes long.

Plain frame and the choice
--------------------------

A plain frame is one byte 0x00 followed by 6 x 4704 = 28,224 bytes of DSD. Byte
1 + 6p + ch holds bits 8p to 8p + 7 of channel ch, with bit 8p + j in bit position
7 - j. A plain frame is 28,225 bytes long.

Pass 2 runs twice. The first run only counts B, and the coded frame is sent when its
length is at most 28,225 bytes. Otherwise the plain frame is sent. The second run codes
the frame again, or the plain frame is read from the ring buffers.

Output header word
------------------

Every frame on the output port is preceded by a 32-bit header word and padded with zero
bytes to a whole word. Bytes leave most significant first.

=======  ===========  ==========================================
Bits     Name         Value
=======  ===========  ==========================================
31:24    mark         0xA5
23:18    reserved     0
17       bad          1 for a frame cut by a deadline error
16       plain        1 for a plain frame
15:0     length       frame length in bytes
=======  ===========  ==========================================

A frame takes 1 + ceil(length / 4) FIFO words.

Verification
------------

The model's own decoder (``model/dst_decode.py``) is written from this syntax and
shares no code with the encoder. ``make check-model`` decodes every frame of the test
cases with it and with ffmpeg's DST decoder. ffmpeg outputs PCM only, so each DST frame
is wrapped in a DSDIFF file and its PCM is compared with the PCM that ffmpeg makes from
an uncompressed DSDIFF file of the same bits. Every coded frame must give identical PCM.

Upstream ffmpeg reads plain frames wrongly. It copies the packed bytes into a buffer that
it reads with a stride of four bytes, so its output holds every fourth byte of the frame,
out of place, followed by zero bytes. Plain frames are therefore compared against the
DSD stream that this reading gives, which checks the quarter of the frame bytes that
ffmpeg reads.
