..
   ------------------------------------------------------------------
   spec.rst : Grasmere-IDM block specification
   ------------------------------------------------------------------

==============================================
Grasmere-IDM iterative demapper: specification
==============================================

1 Design
========

The block is the iterative, phase-noise-aware soft demapper of an 800G
coherent DSP. Sixteen blocks serve one 118 GBd DP-16QAM carrier, so each
block must sustain 7.375 GBd, or 5.27 line symbols per cycle at 1.4 GHz.
It is built on ASAP7 with the approved cell list as four identical slice
partitions (``idm_slice``, instances ``u_slice0`` to ``u_slice3``) under a
top level (``idm_top``).

A frame is 1,024 dual-polarization symbols. Frames are taken in groups of
four, and frame k of a group is processed by slice k. The slices run in
lockstep on one schedule, so every beat toward or from the decoder carries
one lane per slice. A group makes three passes through the decoder loop.
Pass 1 has no priors and is demapped without rotation. Passes 2 and 3 use
the priors that the decoder returned for the pass before.

During the prior stream of a pass, each slice correlates every 64-symbol
block of the stored frame with soft symbols formed from the priors. A
16-state phase trellis runs forward over the 16 blocks as their
correlations complete, and backward, one block per cycle, once the last
prior has arrived. The phase of each block is the state with the best sum
of forward and backward metrics. The next pass reads the frame again,
rotates each symbol by its block's phase and demaps Gray 16QAM by max-log
with priors. Each polarization has its own trellis.

The throughput follows from the pass rate, as the table shows.

========================================================  ===========
Quantity                                                  Value
========================================================  ===========
Symbols demapped per slice and cycle (SYMBOLS_PER_CYCLE)  4
Cycles per pass of one frame                              256
Line symbols per cycle, block (4 slices, 3 passes)        16/3 = 5.33
Required for 118 GBd over 16 blocks                       5.27
Clock period                                              714 ps
========================================================  ===========

SYMBOLS_PER_CYCLE is a parameter of the RTL package with an accepted range
of 2 to 4. Only the value 4 is built and verified, because the port widths
of section 3 follow from it.

2 Clocks and modes
==================

The block has two clocks and two modes, listed in the table below.

=======  ======================  ===========  ==============================
Clock    Mode func               Mode shift   Drives
=======  ======================  ===========  ==============================
clk      714 ps                  10 ns        datapath, slices, scheduler
pclk     10 ns, asynchronous     10 ns        APB register file only
=======  ======================  ===========  ==============================

Setup uncertainty is 21 ps and hold uncertainty 8 ps in every mode. Hold
is checked at SS and at FF. On-chip variation is 5% on cells and nets and
10% on the SRAM macros, whose views are typical only.

Configuration crosses from pclk to clk by a two-phase request and
acknowledge handshake with the data held stable, and status crosses back
the same way (section 9.3). The core's configuration request, a level,
and presetn are synchronized by two flops into the other clock's domain.
No other signal crosses between the clocks.

3 Data formats
==============

Every symbol is four 8-bit two's complement values. The packings below are
used at the top's ports and, lane by lane, inside the slices.

=================  =====================================================
Word               Packing
=================  =====================================================
symbol (32 bit)    XI [7:0], XQ [15:8], YI [23:16], YQ [31:24]
symbol beat        symbol s of the beat at [32s+31:32s], s = 0 to 7
(256 bit)          in time order; a frame is 128 beats
prior lane         symbol m at [32m+31:32m], m = 0 to 3; inside it prior
(128 bit)          j at [4j+3:4j]
LLR lane           symbol m at [40m+39:40m], m = 0 to 3; inside it LLR j
(160 bit)          at [5j+4:5j]
prior beat         lane k (slice k) at pri_data[128k+127:128k]
LLR beat           lane k (slice k) at llr_data[160k+159:160k]
=================  =====================================================

Index j numbers the eight bits of a symbol as j = 2d + b, with dimension
d = 0 (XI), 1 (XQ), 2 (YI), 3 (YQ) and Gray bit b = 0 (sign bit) or 1
(magnitude bit). Beat w of a pass or of a prior stream carries symbols
4w to 4w+3 of each lane's frame. Priors are 4-bit two's complement, LLRs 5-bit two's
complement from -15 to +15 (-16 up to release 1.2), and a positive value
favours bit value 0.

Each dimension carries one of four levels a with the Gray map below. The
sign bit b0 is 0 for a positive level and the magnitude bit b1 is 0 for an
outer level. A noiseless sample of level a has the nominal 8-bit value
32 a, which the demapper metric of section 4.7 assumes.

=======  ======  ======  ==============  =================
Level a  Bit b0  Bit b1  Nominal sample  LLR signs (b0 b1)
=======  ======  ======  ==============  =================
+3       0       0       +96 (0x60)      + +
+1       0       1       +32 (0x20)      + -
-1       1       1       -32 (0xE0)      - -
-3       1       0       -96 (0xA0)      - +
=======  ======  ======  ==============  =================

The LLR signs are those of pass 1 for a noiseless sample at the nominal
value. There A0 and A1 are at least 64 in magnitude, so every LLR_SHIFT up
to 6 keeps a nonzero LLR of the stated sign. The chip's transmitter and
the decoder must use the same map, bit order and scale (integration
notes, section 8).

4 Processing
============

This section defines the arithmetic bit-exactly. The reference model
(``model/idm_ref_pkg.sv``) and the RTL follow it. All values are two's
complement integers. ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity. sat(x, lo, hi) limits x to the range [lo, hi].

4.1 Soft symbols
----------------

Each dimension's soft value is formed from its two priors L0 (bit b0) and
L1 (bit b1) through the table T, which holds 8 tanh(L/4) rounded to the
nearest integer.

====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
L     -8  -7  -6  -5  -4  -3  -2  -1  0   1   2   3   4   5   6   7
T[L]  -8  -8  -7  -7  -6  -5  -4  -2  0   2   4   5   6   7   7   8
====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The soft value is s = (T[L0] * (16 + T[L1])) >>> 4, in the range -12 to
12, so the levels +-1 and +-3 correspond to +-4 and +-12.

4.2 Correlation
---------------

For each received symbol r and its soft symbol s, one polarization at a
time, the product z = r * conj(s) is formed as

* z_re = r_I * s_I + r_Q * s_Q
* z_im = r_Q * s_I - r_I * s_Q

and accumulated over the 64 symbols of a block. The block correlation
C[b][p] of block b (0 to 15) and polarization p (0 = X, 1 = Y) keeps the
accumulated sums shifted right by 3, as two 16-bit values C_re and C_im.
The shift cannot overflow 16 bits.

4.3 Branch metrics
------------------

State k (0 to 15) stands for the phase 2 pi k / 16. Its projection is

    proj[k] = C_re * cos64[k] + C_im * sin64[k]

with the constants below (64 cos and 64 sin of the state's phase, rounded
to the nearest integer).

========  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
k         0   1   2   3   4   5    6    7    8    9    10   11   12   13   14   15
cos64[k]  64  59  45  24  0   -24  -45  -59  -64  -59  -45  -24  0    24   45   59
sin64[k]  0   24  45  59  64  59   45   24   0    -24  -45  -59  -64  -59  -45  -24
========  ==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The branch metric is a 6-bit penalty, zero for the best state of the
block:

    pen[k] = min(63, (max_j proj[j] - proj[k]) >> BM_SHIFT)

BM_SHIFT is a configuration field (default 12).

4.4 Trellis
-----------

Path metrics are 6-bit penalties, so the best path has the smallest
metric, and state k is joined to states k-1, k and k+1 modulo 16. Both
recursions use the same normalization N: each of the 16 new values is
limited to 63, and if all 16 then have bit 5 set, bit 5 is cleared in
each.

The forward metrics start from zero before block 0:

    fwd[b][k] = N( min(fwd[b-1][k-1], fwd[b-1][k], fwd[b-1][k+1]) + pen[b][k] )

The backward metrics start from zero at block 15:

    bwd[15][k] = 0
    bwd[b-1][k] = N( min over j in {k-1, k, k+1} of (bwd[b][j] + pen[b][j]) )

for b from 15 down to 1. Each polarization has its own trellis.

4.5 Decision
------------

The phase of block b and polarization p is the state k with the smallest
sum fwd[b][k] + bwd[b][k] (7 bits). On a tie the lowest k wins. The
16 blocks and two polarizations give one phase set of 128 bits.

4.6 Rotation
------------

Each symbol of block b is rotated by minus its block's phase k, one
polarization at a time:

* y_I = sat((r_I * cos128[k] + r_Q * sin128[k]) >>> 7, -128, 127)
* y_Q = sat((r_Q * cos128[k] - r_I * sin128[k]) >>> 7, -128, 127)

with cos128 and sin128 the constants below (128 cos and 128 sin of the
state's phase, rounded to the nearest integer).

=========  ===  ===  ==  ===  ===  ===  ===  ====  ====  ====  ===  ====  ====  ====  ===  ===
k          0    1    2   3    4    5    6    7     8     9     10   11    12    13    14   15
cos128[k]  128  118  91  49   0    -49  -91  -118  -128  -118  -91  -49   0     49    91   118
sin128[k]  0    49   91  118  128  118  91   49    0     -49   -91  -118  -128  -118  -91  -49
=========  ===  ===  ==  ===  ===  ===  ===  ====  ====  ====  ===  ====  ====  ====  ===  ===

Pass 1 uses phase 0 for every block, which leaves each symbol unchanged.

4.7 Demapper
------------

Each dimension is demapped alone. With the rotated value y, the priors L0
and L1 of its two bits (zero in pass 1), the gain G = PRIOR_GAIN and the
shift S = LLR_SHIFT, the metric of level a with bits (b0, b1) is

    m(a) = y * a - 16 * a * a + G * (sgn(b0) * L0 + sgn(b1) * L1)

where sgn(0) = +1 and sgn(1) = -1. The a-posteriori values are

    A0 = max(m(+3), m(+1)) - max(m(-1), m(-3))
    A1 = max(m(+3), m(-3)) - max(m(+1), m(-1))

and the extrinsic LLRs sent to the decoder are

    E0 = sat((A0 - 2 * G * L0) >>> S, -15, 15)
    E1 = sat((A1 - 2 * G * L1) >>> S, -15, 15)

The range is symmetric because the decoder takes each LLR as a sign and a
4-bit magnitude, so no beat that the decoder takes carries -16. llr_data
is not reset, so it is undefined while llr_valid is low. Releases up to
1.2 clip at -16 and +15; ECO 1 (section 14) brought the symmetric range.

5 Pass schedule
===============

5.1 Tags
--------

A group is known by a 2-bit tag, which is also the index of the symbol
store that holds its frame in every slice. A tag passes through the states
below.

=========  ===========================================================
State      Meaning
=========  ===========================================================
free       no group
loading    frames are being copied from the staging macros to the slices
waiting    loaded, waiting for pass 1
running    a pass is being demapped
awaiting   the pass's last LLR beat has left; priors are awaited
ready      the prior stream has been taken; waiting for the next pass
=========  ===========================================================

A tag enters pass 1 only when one of the three prior slots is free. The
slot is bound to the tag when its pass 1 is commanded and released when
the last LLR beat of its pass 3 has left the block, or when the tag is
flushed. The slot selects the tag's prior store and phase set in every
slice.

5.2 Order
---------

The engine of each slice demaps one pass at a time, whole. Among the tags
that may start a pass (waiting with a slot free, or ready), the oldest
group goes first, where age is the order in which groups started loading.
With three groups in the loop, a group's next pass starts 512 cycles after
its pass ends when every pass runs at full rate.

5.3 Priors
----------

The decoder returns priors for passes 1 and 2 only, as 256 beats with
pri_sof on the first and the tag of the pass, one stream at a time. A tag
awaits priors from the cycle after the last LLR beat of its pass 1 or 2
has left the block until its stream has been taken. A stream whose
pri_sof beat is taken in the cycle of the pass's last LLR beat, or
earlier, is early. A stream whose tag does not await priors is accepted,
dropped and flagged (PRI_TAG_ERR), so a wrong tag can never block the
loop. A tag whose priors never come keeps
its stores until a core reset or the FLUSH command releases it.

The pass that follows a prior stream may start as soon as the last prior
beat has been taken. The slices hold the start of its demapping until the
phase of block 0 is decided.

5.4 Release of a tag
--------------------

The decoder knows a group only by its 2-bit tag. A stream sent late for a
released tag therefore cannot be told from the stream of the next group
that takes the tag, which would then be correlated and demapped with the
priors of another group, with no flag set. That group's own stream would
then be left over for the next group on the tag. The block cannot detect
this, so both ways of releasing a tag carry a rule for the decoder.

Before FLUSH is written, the decoder must hold llr_ready low, finish any
prior stream that it has begun, discard every pass that it has received
whole and whose priors it has not returned, and keep a pass that it has
received in part: it takes the rest once llr_ready rises and returns
that pass's priors. It then confirms this to software. Software then writes FLUSH
and waits until XFER[0] reads 0, when the core has acted on it, and the
decoder raises llr_ready again. No pass can end while llr_ready is low,
so FLUSH releases exactly the tags of the discarded passes. An APB reset
may drop a FLUSH that XFER[0] still shows, and software then writes it
again.

Before rst_n is released, the decoder must discard every pass that it has
received from the block, whole or in part, and every prior stream that it
has not sent, and confirm this. A decoder reset together with the block
meets this rule.

6 Turnaround and latency window
===============================

The turnaround is the time from the last prior beat of a pass at the top's
ports to the first LLR beat of the next pass of that tag, with the engine
free and llr_ready high. The specification's limit is 38 cycles. The
planned chain is listed below.

=============================================  ======
Step                                           Cycles
=============================================  ======
prior input register at the port pins          1
slice prior input register at its pins         1
soft symbol, in parallel with the store read   1
complex multiply and block accumulation        3
branch metrics of the last block               2
backward recursion, blocks 15 to 1             15
block-0 decision                               2
rotation (symbol read issued in advance)       2
demapper                                       3
slice output register and llr output buffer    2
total                                          32
=============================================  ======

Under load a pass waits for the engine, because passes run whole. The
decoder must then return the last prior of a pass within 512 - 38 = 474
cycles of the pass's last LLR beat for the block to keep full rate.

7 Stores
========

7.1 Binding
-----------

The memories and their contents are listed below. All are single-port
macros behind wrappers.

======  =====================  ================  ==========================================
Level   Instances              Macro             Contents
======  =====================  ================  ==========================================
top     u_stage0, u_stage1     fakeram7_256x256  frames 4g, 4g+1 (u_stage0) and 4g+2, 4g+3
                                                 (u_stage1), 8 symbols a word
slice   u_sym0 to u_sym3       fakeram_256x128   one frame each, 4 symbols a word; index = tag
slice   u_pri0 to u_pri2       fakeram_256x128   priors of one frame each; index = slot
slice   u_fwd                  fakeram7_64x256   word 16 tag + b: forward metrics of block b
                                                 (2 x 16 x 6 bits, [191:0]) and its
                                                 correlation (2 x 2 x 16 bits, [255:192])
======  =====================  ================  ==========================================

Inside the u_fwd word, the metric of state k and polarization p sits at
[96p+6k+5:96p+6k], and C_re and C_im of polarization p at [192+32p+15:
192+32p] and [192+32p+31:192+32p+16].

7.2 Access rules
----------------

In one cycle a slice's stores see at most a demap read, a correlation read
and a load write, on three different symbol stores, and a demap read and a
prior write on two different prior stores. The rules of section 5 make the
stores different: a tag is loaded only while free, correlated only while
its priors stream in, and demapped only in a pass. The only shared port
is u_fwd, where a forward write can meet the backward recursion's read
burst. The write then waits in a one-word buffer. Forward writes come at
most once every 16 cycles and the burst lasts 16 cycles, so the buffer is
enough and the backward recursion never waits.

No forward write reaches u_fwd in a cycle of the read burst, and a word of
u_fwd is read only after a write since its last read. The burst therefore
reads each block of its stream, block 15 included, only once the forward
recursion has written it.

A staging macro is written or read, never both in one cycle. One macro
fills while the other is read to two slices at 4 symbols a cycle each.

8 Slice
=======

8.1 Units
---------

The slice is a datapath with local sequencing. Its units are listed in
data-flow order.

===============  ====================================================
Unit             Function
===============  ====================================================
idm_load         load-stream input register, symbol-store writes
idm_stores       four symbol stores, three prior stores, muxes
idm_soft         prior-stream input register, prior-store writes,
                 correlation reads, soft symbols
idm_corr         8 complex multiplies a cycle, block accumulation
idm_bm           branch metrics of 16 states and 2 polarizations,
                 shared by both recursions, which never overlap
idm_trellis_fwd  32 add-compare-select, u_fwd writes via a one-word
                 buffer
idm_trellis_bwd  u_fwd read burst, branch metrics recomputed through
                 idm_bm, 32 add-compare-select, one block a cycle
idm_decide       sums, 16-way minimum, one phase set per slot
idm_rotate       8 complex rotations a cycle
idm_demap        16 four-level max-log demappers with priors
idm_llr_out      stall buffer, replay and output registers
idm_slice_ctrl   command input and queue, pass engine, per-tag
                 configuration, status
===============  ====================================================

Every slice port except the scan ports is registered inside the slice next
to its pin, and the top registers the other end, so each crossing of a
level boundary has a whole cycle. The prior port is the exception: the top
drives it from its prior input register through the stream checks, and
idm_soft's input register takes it at the slice's pins, so the cycle is
split as section 13 gives.

8.2 Pass engine
---------------

idm_slice_ctrl keeps one running pass and a one-entry command queue.
sts_ready is high while the queue is empty. A queued command starts when
the running pass has issued its last read, and, for passes 2 and 3, when
its slot's phase set is complete or the decision of block 0 is written in
that cycle. A pass issues one read a cycle of the tag's symbol store and,
for passes 2 and 3, of the slot's prior store, words 0 to 255 in order. It
stops issuing while the stall buffer lacks room for the beats in flight.

A pass-1 command also latches the configuration fields for its tag, and
the tag's three passes and two prior streams use those values. BM_SHIFT
serves the branch metrics of both recursions, and LLR_SHIFT and
PRIOR_GAIN serve the demapper. The soft symbols and the correlation use
no field. A group therefore runs with the configuration that the core
held when its pass 1 was commanded.

8.3 LLR link
------------

Each LLR beat leaves a slice with a 4-bit sequence number. The top's llr
output buffer has two entries and presents the older one at the port. The
top loads a free entry only with the beat whose number it expects, and
returns the number it expects next on llr_next, registered. Whether an
entry is free is decided from the buffer's fill count at the start of the
cycle, so the load never waits for llr_ready. The free entry takes the
lanes' data in every cycle, with clock gates enabled by the fill count and
the write select alone, and a load only advances the fill count, the
write select and llr_next, so the data of a beat that is not loaded is
overwritten before it can be presented. In the cycle of a transfer,
llr_ready drives only the next-state logic of the read select copies (one
per lane and one for the beat fields), the fill count, llr_valid and a
transfer register, all placed at its pin. A slice keeps every
beat from llr_next onward in its 16-entry stall buffer. When the beat it
presented three cycles earlier has not been taken (llr_next still equals
that beat's number), it presents beats again from llr_next. A drop of
llr_ready therefore costs at most four cycles after it rises again, and
no beat is lost or repeated at the port.

9 Top
=====

9.1 Symbol input and staging
----------------------------

A beat with sym_sof starts a frame, and the frame ends with its 128th
beat. A beat with sym_sof inside a frame drops the partial frame, sets
SYM_SOF_ERR and starts a new frame in the same position of the group. A
beat without sym_sof outside a frame is dropped and sets SYM_SOF_ERR.
Frames 0 and 1 of a group are written to u_stage0 and frames 2 and 3 to
u_stage1, at word 128 f + beat, where f is the frame's position modulo 2.
Each input of the symbol port lands in a register at its pin, and the
framing acts on the registered beat in the next cycle.
A staging macro accepts frames only while empty or filling. When full, it
is read to its two slices, one word a cycle alternately for each frame, at
128 bits a cycle to each slice. Each slice receives its frame as 256 load
beats, the first with ld_sof, and no load beat reaches a slice between
frames. The group takes the lowest free tag when u_stage0's read starts.
sym_ready is low while the macro that the next beat needs is not
accepting, during a core reset, and until the
configuration has arrived after one. Because the beat in the input
register is framed one cycle after it was taken, sym_ready looks one beat
further ahead: while the frame in progress holds 127 beats, counting the
beat in the input register, sym_ready is also low while the macro of the
following frame is not accepting, whatever the beat at the port.
sym_ready is a register, so this acts on the next cycle.

9.2 Priors and LLRs
-------------------

pri_ready is high except during a core reset and until the configuration
has arrived after one. A beat with pri_sof starts a stream of 256 beats.
The stream is forwarded to the slices, with the slot bound to its tag, if
the tag awaits priors, and dropped with PRI_TAG_ERR otherwise. A beat with
pri_sof inside a stream abandons the open stream and sets PRI_SOF_ERR; the
abandoned tag still awaits priors. A beat without pri_sof outside a
stream is dropped and sets PRI_SOF_ERR. pri_tag is read only on the beat
with pri_sof.

Each input of the prior port lands in a register at its pin, and the
stream checks act on the registered beat. Their results (valid, start,
tag and slot) and the beat's data go from there to all four slices with
no further register, and each slice's prior input register takes its
lane at its pins. The lanes of the west slices cross the channel from
the east column in that cycle.

Each entry of the llr output buffer holds one beat of all four lanes,
with llr_sof, llr_tag and llr_pass taken from lane 0. The top compares the
valid, start, tag, pass and sequence fields of the four lanes on every
beat that it takes and sets LOCKSTEP_ERR on a difference. It counts the
beats of each pass at the port a cycle after each transfer, from a
transfer register and from llr_sof and llr_tag registered in every cycle,
and the 256th marks the pass done.

9.3 Configuration and status transfer
-------------------------------------

The pclk side holds CFG and a pending FLUSH in a transfer register and
toggles a request. The clk side synchronizes the request with two flops,
compares it with its own acknowledge register, and on a difference takes
the transfer register and copies the request into the acknowledge. The
pclk side synchronizes the acknowledge and may start the next transfer
when the two agree. A transfer starts after every CFG write, after every
FLUSH, after the APB reset ends, and whenever the core requests the
configuration (after a core reset). The core's request is a level,
synchronized into pclk.

Status flows the other way on the same scheme. The clk side collects
error events, moves them into a transfer register when no transfer is in
flight, and toggles a request. The pclk side adds them to STATUS. Both
sides of each transfer are reset by the APB reset alone (section 10).

A CFG write is taken by the core within 40 clk cycles after the APB
access ends, with pclk at 10 ns. A group whose pass 1 is commanded later
uses the new values. Groups already in the loop keep the values of their
own pass 1 (section 8.2) to the end of their pass 3, in their prior
streams as well, whether the change comes from a write or from an APB
reset alone.

10 Resets
=========

Both resets are asserted asynchronously at the ports, synchronized in
their own domain by two flops, and act synchronously, because no scan flop
of the kit has an asynchronous reset. The core reset reaches the slices
through one register at the top and one in the slice. The table gives each
reset's action and minimum length.

=========  ==================================================  ==============
Reset      Action                                              Minimum length
=========  ==================================================  ==============
rst_n      clears every frame, tag, slot, stream, pass, stall   8 clk cycles
           buffer and the core's copy of the configuration;
           on release the core requests the configuration,
           and sym_ready and pri_ready stay low until it has
           arrived; memory contents are not cleared
presetn    returns the APB registers to their defaults and      4 pclk cycles
           clears STATUS; the defaults reach the core within
           60 clk cycles after presetn rises, with pclk at
           10 ns, and apply to groups whose pass 1 is
           commanded later
=========  ==================================================  ==============

No port accepts a transfer while the logic behind it is in reset.
sym_ready, pri_ready and llr_valid are low from the fourth clk edge after
rst_n falls, and apb_pready from the fourth pclk edge after presetn
falls. A transfer or access completed at an earlier edge is served as
before the reset, which then clears it. The rst_n length
covers the two synchronizer stages, the two distribution registers and
two cycles of margin; after it every pipeline has seen at least one
active cycle. A prior beat taken in the cycle before the core reset can
still reach a slice, whose reset comes two cycles later, and is written
to its prior store. That write is harmless, because a reset frees every
slot and stores are not cleared. The presetn length covers the two synchronizer stages and
two cycles of margin. An access in the first cycle after either reset is
served normally.

A slice's reset clears the valid flags of its prior-stream pipeline, from
idm_soft's input register to idm_decide, in its first cycle. From the
second cycle of the reset to its release no prior beat, block correlation,
branch metric, trellis-store read or phase decision moves on.

The two transfers between clk and pclk keep their state through a core
reset, and the APB reset alone resets them. Their pclk side (request,
status acknowledge and STATUS) is cleared by presetn synchronized into
pclk. Their clk side is reset while presetn synchronized into clk is
low: the configuration acknowledge, the collected status events and the
status request are cleared, and the status transfer register holds its
value, because pclk may still take it until its own side is cleared.
The core takes a configuration transfer only while neither reset is
active. The core reset clears the core's copy of the configuration, the
core then requests it, and the pclk side starts a transfer once none is
in flight. A transfer that the core has not taken when its reset acts,
3 clk edges after rst_n falls, is taken after the release, and so is
one that a CFG write or FLUSH starts during the reset. XFER[0] reads 1
until then. A transfer that the core takes in the last cycles before
its reset acts can leave XFER reading 0x2 for one access, before the
core's request starts the next transfer. With pclk at 10 ns, sym_ready
and pri_ready rise within 42 cycles of the release of a core reset
alone, and a CFG write made during the core reset reaches the core
before any group that arrives after the reset can be loaded. Status
events raised before a core reset reach STATUS. Events raised before
presetn rises, or in the 3 clk cycles after, may be lost.

Both resets act synchronously, so both clocks must run while either
reset is low. In particular the APB reset resets the clk side of the
transfers only if clk runs while presetn is low, and it does so before
the pclk side is cleared only because 3 clk periods are shorter than 2
pclk periods, which holds with clk at 714 ps and pclk at 10 ns. At
power-up both resets must be asserted together with both clocks
running.

The core takes a configuration transfer only while presetn, synchronized
into clk by two flops, is high. Until presetn has been low for its minimum
length the pclk side's request and transfer registers are not defined, so
a core released first waits for the APB reset and then for the defaults
that follow it. The beat fields llr_sof, llr_tag and llr_pass are cleared
by the core reset, so no control output is unknown after it.

11 Scan and clock gating
========================

Scan is full, with clock gating. The RTL instantiates clock gates
(idm_clock_gate) whose test enable is scan_en. scan_en, scan_in and
scan_out are never registered. Each slice has 24 chains and the top 8 of
its own; the top's scan_in[8+24k+j] and scan_out[8+24k+j] connect to
chain j of slice k, so the chip's decompressor sees 104 chains whose
lengths must lie within 5% of the longest. Flops are swapped to scan flops
after the floorplan and stitched by location after global placement. In
mode shift both clocks run at 100 MHz, and a chain that changes clock
passes a lockup latch. No chain ends on a synchronizer's first stage.

12 Floorplan
============

The slices form a 2x2 array with 10 um channels, the north row placed R0
and the south row MX, so the control edge of every slice faces the
horizontal channel. Symbols enter on the west edge, the decoder interfaces
sit on the east edge, and APB, clocks and scan on the south edge. The
outline of release 1.2 is given below and derived in section 13.

=============  ===================  =======================================
Region         Size (um)            Contents
=============  ===================  =======================================
slice          185.856 x 185.856    8 macros (11,387 um2), cells at 62%
west column    60 x 391.712         staging macros facing east with a
                                    24 um channel for their pins, load
                                    registers, symbol input, APB
east column    15.016 x 391.712     prior input, LLR output, lockstep
                                    check
channels       9.984 and 9.952      clock trunk, resets, scheduler,
                                    commands, repeaters
block          456.712 x 391.712    178,900 um2, aspect ratio 1.17:1
=============  ===================  =======================================

Inside a slice, the four symbol stores stand in two columns along the west
edge and the three prior stores and u_fwd along the east edge, all with
their pins toward the datapath in the middle. Stacked stores keep 0.48 um
apart. Slices route on M1 to M6 and leave every third M6 track free.
The top routes on M1 to M7 but no signal over a slice: with a wire on
every free track the slice's inputs miss setup by up to 81 ps at SS
(run record R09), so the top's global router has no capacity on
M6 and M7 over the slices. M8 and M9 carry the top's power mesh.
The static drop limit of 3% is shared as 2.5% for the top and 0.5% inside
a slice.

The top reaches a pin under a slice only over the slice, so the south
pins stand under the columns and the vertical channel. APB, pclk,
presetn, rst_n, scan_en, the scan ports of the top's chains and most
scan ports of the west slices lie under the west column, 2 to 58 um from
the west corner. The other scan ports lie at the foot of the vertical
channel (246.0 to 255.7 um) and under the east column (442.2 to 456.2 um).
A slice's scan inputs are held at the ends of its control edge (chains 0
to 5 and 10 to 23 at the west end, 6 to 9 at the east end) and its scan
outputs sit in the middle. Each scan input goes to the foot nearer its
slice pin, so the inputs of chains 6 to 9 of a west slice go to the foot
of the vertical channel. The horizontal channel east of the vertical one
is the block's most crowded region, so the east slices' outputs are
split between the two feet to share its load, not by distance.

The clock enters on the south edge at the vertical channel, rises to the
block centre and branches along the horizontal channel to each slice's
clock pin in the middle of its control edge. The top's tree reaches the
slices' clock pins earlier than its own registers by the insertion that
the slice's timing model gives (about 275 ps at SS), so that registers on
both sides of the boundary are clocked together.

The scheduler stands in the horizontal channel, between the control edges
of the four slices. It drives every slice's command pins and reads their
status pins, and its other inputs come from the load registers in the west
column and from the prior and LLR controls in the east column. Release
1.1.1 had already placed it there (run REL12) while this section named the
west column. The layout was right and the table now says so.

13 Sizes and margins
====================

The RTL was frozen with release 1.0's outline of 188.16 x 188.16 um a
slice and 461.32 x 396.32 um for the block. That outline followed from the
routed slice at a first outline of 200 x 200 um (11,387 um2 of macros,
9,976 um2 of cells, taps, clock tree and hold buffers, 62.0% at 188.16 um
in run F2). Repairs after placement were then kept off SLVT cells, which
raised it to 64.2% (run F5). Once the flow timed as sign-off does (run
record R07), the repairs stopped padding the slice and it routed at 60.4
to 60.8%, below the 62% +- 1 band.

Release 1.2 keeps the RTL and derives the outline again from the routed
slice of release 1.1.1 (run REL12): 9,616 um2 of cells, taps, clock tree
and hold buffers and 11,387 um2 of macros, 21,003 um2 in all, or 60.8% of
a core of 34,547 um2. The core counts whole rows (0.27 um) and sites
(0.054 um) inside the 1.08 um margins. At 62% the slice asks for a core
of 33,876 um2, a side of about 184.1 um inside the margins and 186.2 um
outside.

The side must be a multiple of the slice's M6 period (0.192 um), so that
the reserved tracks fall on the top's grid. The top adds a second
condition. Its M7 straps must stand at the same place over the supply
line of both slice columns, so the step between the columns (the side and
the channel, snapped down to the slice pitch of 0.048 um) must be a whole
number of strap pitches, and the pitch a whole number of the top's M7
tracks (0.064 um). The table gives the nearby sides with the step, the
step in units of 36 tracks (2.304 um) and the utilization predicted at
each stage from the cell area of REL12 at that stage.

========  ========  ======  ==========  =========  =====  ======  =========
Side      Step      Step /  Floorplan   Placement  Tree   Routed  Die area
(um)      (um)      2.304   (%)         (%)        (%)    (%)     (um2)
========  ========  ======  ==========  =========  =====  ======  =========
185.856   195.840   85.00   56.8        59.8       61.5   62.3    34,542
186.048   196.032   85.08   56.6        59.6       61.3   62.1    34,614
186.240   196.224   85.17   56.6        59.6       61.3   62.1    34,685
186.432   196.416   85.25   56.4        59.4       61.1   61.9    34,757
186.624   196.608   85.33   56.3        59.3       61.0   61.7    34,829
========  ========  ======  ==========  =========  =====  ======  =========

The band applies to the routed slice, which holds the tree, the hold
buffers and the repairs, and the floorplan check judges it there. Every
side lands inside it. Only 185.856 um gives a step of exactly
36 M7 pitches (5.44 um, against 5.504 um in release 1.1.1). 186.432 um
would need 33 straps of 5.952 um and 186.624 um 32 of 6.144 um, a tenth
fewer straps over the slices, and the others fit no pitch near 5.5 um on
the track grid. The slice is therefore 185.856 x 185.856 um (968 M6
periods), with a core of 183.654 x 183.6 um and a predicted routed
utilization of 62.3%. A routed slice that needed 2.3% more cell area than
REL12 would still stay below 63%. The macro columns, their orientation
and the 18.36 um channel between each pair of columns are unchanged. The
core loses 43 sites, so the east columns stand 2.322 um further west,
because each pair is placed from its own edge, and idm_soft's input
register stands in the row piece between the east columns (151.8 to
165.8 um), at 153.7 to 165.7 um.

The slice's pins per edge in REL12 are 308 on the east edge (prior and
LLR), 132 on the west (loads) and 71 on the south (control, clock, scan).
The east and west pins stand on M6, where two of every three tracks are
the slice's own. With the minimum pin distance of 0.5 um the pin placer
set them 0.576 um apart (three M6 periods), so the 308 east pins span
176.8 um of the 185.856 um edge. The east edge, not the area, therefore
limits the slice side, to about 178 um at this pin count and spacing.

The block follows the slices. The west column stays 60 um, the east
column 15.016 um, the north and south margins 5.088 and 4.96 um, and the
channels 9.984 um (vertical, the step less the side) and 9.952 um
(horizontal, the row step snapped to the top's M6 tracks with the MX
row's phase). That gives 456.712 x 391.712 um, or 178,900 um2 at an aspect
ratio of 1.17:1, 3,931 um2 less than release 1.1.1. The east edge carries
1,164 pins on 387.4 um (about five M6 tracks of 0.064 um a pin), the west
edge 259 and the south edge 294. The east-edge stretches follow the slice
pins they serve and were scaled with the block height. The M7 straps keep
a pitch of 5.44 um and an offset of 4.639 um, which places a VSS and a VDD
strap 0.308 um either side of each slice's supply line, 92.907 um from the
slice's west edge (the middle of its core width). The M8 and M9 mesh keeps
its pitch of 5.6 um from the core edge. Each rail has a bump on a 40 um
grid, and each bump lands on the M9 strap of its rail nearest to its grid
point. Those straps repeat every 5.6 um, so the bumps of a rail stand
39.2 or 44.8 um apart in x. The feed points are generated again from the
routed top.

The west column was widened from 40 to 60 um after the first routed top:
at 40 um the staging stores' 1,050 pins reached the slices and the
channel through a 5.6 um gap, and global routing failed there.

The timing margins used at each level boundary are half a period on each
side (357 ps), because every slice port is registered next to its pin and
the top registers the other end. The prior port is split 70% to the top
(500 ps) and 30% to the slice (214 ps). The top's side holds the stream
checks and up to 395 um of wire from the east column to a west slice's
pins. In a placement trial of the top without lane registers (run PT1),
the latest input arrived 423 ps after the clock (pri_valid of u_slice1
and u_slice3) and the latest data bit 377 ps; routed (run L1) they
arrived 439 and 432 ps after it. The slice's side is the path from its
pins to idm_soft's input register, which stands at the pins, and takes
an input buffer and a hold buffer; at a 75% split it missed by 0.4 ps in
the flow (run L1).

The chains need the top to hold a third of a slice's flops, and the
spread is taken as (longest - shortest) / longest. Release 1.0 had 9,168
flops a slice and 3,539 at the top, a spread of 13.8%, because the top
also held a lane register for each slice (134 flops each). Without them
the counts of that release predict 3,003 flops at the top (8 chains of
375 or 376) against 24 chains of 382 a slice, a spread of 1.8%, and the
turnaround is one cycle shorter. The top may hold between 2,904 and 3,216
flops before the spread reaches 5%.

14 ECO 1
========

14.1 Change
-----------

ECO 1 is a functional change made on the signed-off layout of release 1.2,
which stays frozen: its RTL, model, bench and flow scripts build the same
database as before, and the change is a patch (eco/) that the build
applies to a copy of the sources. It has two parts.

=============  ===========================================================
Part           Change
=============  ===========================================================
LLR range      E0 and E1 clip to -15 .. +15 (section 4.7), was -16 .. +15
ID revision    ID reads 0x4944_4D02, was 0x4944_4D01
=============  ===========================================================

Software tells the two LLR ranges apart by the ID's low byte, which is the
block's revision.

14.2 Patch logic
----------------

In 5-bit two's complement -16 is 10000 and -15 is 10001, so the new
saturation differs from the old one in bit 0 alone, and only where the old
code was 10000. Each of the 32 lanes of a slice (four symbols, four
dimensions, E0 and E1) ends in 5 bits of the demapper's output register
(u_demap.llr_word), and bit 0 of a lane now takes

    D0' = D0 | (D4 & ~(D1 | D2 | D3))

from the data inputs D0 to D4 that the register had. A NOR3 and an AO21
per lane build it, 64 cells a slice, placed beside the register. No
register is added and none changes its clock, so the scan chains and the
clock trees are those of release 1.2.

The ID is read through the PRDATA register, which takes the addressed
register's value when a read begins. With the address decoded as sel
(apb_paddr = 0x000), bit 0 now takes D0 & ~sel and bit 1 takes
D1 | (D0 & sel): where the ID is addressed, D0 was the read strobe, since
the old ID had bit 0 set and bit 1 clear. Three OR4, an OR3 and an
inverter decode the address from the outputs of the address port buffers,
and an AND2 and an AO21 form the two bits, 7 cells.

14.3 ECO procedure
------------------

One script a level works on the routed database of release 1.2. Each new
cell takes the nearest run of fill cells wide enough for it, and only the
fill cells under it are removed. Every other cell is LOCKED while the
placer runs and PLACED again after it, so that no cell of the start can
move. Only the nets whose pins changed lose their wires and are routed
again, in an incremental global route and a detailed route. Fill, the
antenna check and the router's rule check follow. The script times the
touched paths before the change on sign-off's parasitics of the start, in
a sign-off run of that check alone, and after it on its own extraction.
It writes its own database, DEF, netlist and SPEF, and the build writes
the GDS, the slice's abstract and its timing model at each corner, each
corner in a session of its own. The top's ECO reads the ECO'd slice's
abstract and models, and its GDS merges the ECO'd slice's.

The top's ECO session opens the frozen database, whose slice master is
release 1.2's abstract. The ECO'd abstract has the same size, pins and
routing obstructions (section 14.7), which the floorplan check of the
ECO compares.

The router routes the changed nets on M1 to M6 at the slice and moves
the wires of a few neighbouring nets: in run E1 sign-off counted 228
nets rerouted, the 224 changed ones and 4 neighbours, and of the 19 nets
whose M6 wiring changed, 18 are changed nets that the router took up to
M6. At the top the 21 changed nets and one neighbour stay on M1 to M5.
Keeping the changed nets to M2 to M4 (134 nets changed on M5 and 89 on
M6) or to M2 to M5 (77 and 53) moved more neighbours, and marking every
other net dont_touch changed nothing. Holding a layer would need the
changed nets routed in a session where every other net is a special net,
which was not done. The slice therefore keeps only the layers above its
own, M7 to M9 and their vias, where nothing may appear.

14.4 Timing of the touched paths
--------------------------------

The patch adds two gate delays to the paths into bit 0 of each lane, and
a load to bits 1 to 4. ``make eco-paths`` times the patched ends on
sign-off's parasitics: before the ECO on those of the frozen layout, and
after it on those of the ECO's sign-off run. The table gives the worst
slack at the lane's bit 0 and at every bit of the register (SS setup,
FF hold, in ps, run E1).

=============================  ========  ========
Ends                           Before    After
=============================  ========  ========
bit 0 of the lanes, setup      +122.0    +45.9
bit 0 of the lanes, hold       +37.6     +37.4
all 160 bits, setup            +107.9    +45.9
all 160 bits, hold             +27.7     +31.1
PRDATA bits 0 and 1, setup     +5,499.9  +5,467.1
PRDATA bits 0 and 1, hold      +28.9     +23.7
=============================  ========  ========

The worst lane path runs from u_demap.half_1 through the saturation
logic into bit 3 of lane 13 (AO331, 86 ps with the floor gate's load)
and on through the patch to bit 0 of lane 13: the SLVT NOR3 takes 24 ps
and the AO21 21 ps. The patch thus costs that path about 62 ps of its
108 ps. The ECO's own extraction, which the script reports, reads
the same path 25 ps worse; it decided the SLVT cells, since RVT cells
left -6.3 ps there in a first trial, and a sign-off figure for RVT was
not taken. The ID read's hold path now starts at apb_paddr[8] and runs
through four patch gates (+23.7 ps, was +28.9 ps from apb_pwrite).
Neither level's worst path is a touched one.

14.5 Equivalence
----------------

The ECO'd netlists are proved equal to the patched RTL at both levels by
the project's equivalence step (run E1: slice in 594 s, top in 3 s). The
same step fails on the ECO'd top against the frozen RTL (not equivalent,
run E1). Sign-off compares each ECO'd netlist with
the patched RTL synthesized anew (its files.synth) register by register,
and with the patched RTL itself.

14.6 Sign-off of the ECO
------------------------

Each level has an ECO configuration with the same limits, the ECO's
files and the patched RTL. Its [frozen] table starts at the level's
frozen DEF and keeps ports, pins, outline, clock tree and placement at
both levels. At the top, M6 to M9 and the vias between them are kept as
well, since the top's new nets stay on M1 to M5 and the straps are not
touched. At the slice M7 to M9 and their vias are kept, and M1 to M6 are
not (section 14.3).

The goals follow from the patch: at most 64 cells added at the slice (two
a lane) and 7 at the top, no cell moved or removed, and the rerouted nets
recorded. Sign-off does not count fill cells; the ECO script removed 298
fill cells at the slice and 26 at the top from under the new cells, and
filled the gaps that they left again. The table gives sign-off's figures.

==============  ==============  ===========  ===========
Figure          Goal            Slice (E1)   Top (E1)
==============  ==============  ===========  ===========
cells added     64, 7 at most   64           7
cells moved     0               0            0
cells removed   0               0            0
nets rerouted   recorded        228          22
==============  ==============  ===========  ===========

14.7 Views
----------

The slice's abstract keeps its size, every pin and its routing
obstructions. Only its obstructions on the threshold implant layers
change, where the new SLVT cells stand in what was RVT or LVT fill, and
its timing models are written again from the ECO'd layout at SS, TT and
FF. The block's abstract likewise keeps size, pins and routing
obstructions. The block's timing models change at the APB address
inputs, which now reach PRDATA through the decode of section 14.2: in
run E1 the SS model's arcs of apb_paddr[5] to [11] grew by about 43 to
57 ps, and their pin capacitances changed. The top takes the ECO'd
slice's GDS, netlist, SPEF and models.


15 ECO 2
========

15.1 Change
-----------

The clk side of both transfers between clk and pclk (section 9.3) was
cleared by the core reset, and their pclk side only by the APB reset. A
core reset could thus leave the two sides of a handshake out of step. A
CFG write or FLUSH just after a core reset toggled the request to the
value that the cleared acknowledge held, so XFER[0] read 0 before the
core had taken anything, and a write made during the reset could read
as answered. A status request in flight was withdrawn, or its transfer
register was cleared while pclk took it, so an event raised shortly
before a core reset could be lost. ECO 2 changes the top alone, after
ECO 1 (section 15.3), and changes the reset of the clk side as below
(section 10).

==========================  =============================  ==========================
Register                    Release 1.3                    ECO 2
==========================  =============================  ==========================
acknowledge (cfg_ack)       cleared by the core reset      cleared by the APB reset;
                                                           moves only outside the
                                                           core reset
status request and events   cleared by the core reset      cleared by the APB reset
(sts_req, sts_collect)
status transfer register    cleared by the core reset      held while the APB reset
(sts_data)                                                 is seen in clk
==========================  =============================  ==========================

The ID register still reads 0x4944_4D02. The slices are those of ECO 1.

15.2 Patch logic
----------------

apb_active is presetn synchronized into clk, whose second flop has only
an inverted output, so an inverter makes the true level. With request
the synchronized cfg_req, the acknowledge's next value is

    cfg_ack' = apb_active & (core_rst_n ? request : cfg_ack)

which the AO32 that drove it still builds (A1 A2 A3 + B1 B2). Its A1
input is the take enable of the core's configuration registers,
~core_rst_n | take, where take is apb_active & (request != cfg_ack).
That net has wires on M6 and M7, which the ECO must leave as they are,
so it keeps its pins. A2 (core_rst_n), A3 (request) and B1 (cfg_ack)
keep their nets too. B2, which carried the inverse of the enable, takes
apb_active & ~(core_rst_n & ~request) from a new AND2 and NOR2.
In the status sender's own logic, the 8 inputs that took the core reset
take apb_active in the same polarity, 5 true and 3 inverted. No gate of
that logic drives anything but the sender's 11 registers, which the
script checks. Each bit of sts_data then takes

    sts_data' = (~apb_active & sts_data) | D

from its old data input D, in an AO21, so that the word holds while the
APB reset is seen in clk. ECO 2 thus adds 8 cells: the inverter, the
AND2, the NOR2 and five AO21. No register is added.

15.3 ECO procedure
------------------

The top's ECO script of section 14.3 makes both ECOs in one session on
the frozen database, ECO 1 first, and routes their changed nets
together. The script finds every object of ECO 2 by query: the
registers by name, the reset nets by tracing each input back through
buffers and inverters to the synchronizer's flop, and it stops if the
logic does not have the structure above. ECO 1's cells are placed
before ECO 2's and take the places that they have in release 1.3.

The global route of the changed nets is held to M2 to M5, so that they
stay under the layers that sign-off keeps at the top. A net whose pin
moves loses its wires and is routed again whole, so the AO32's A1 pin
stays on the take enable, which has wires on M6 and M7 (section 15.2).
In run REL16 the script removed 51 fill cells from under the 15 new
cells of both ECOs and counted 44 nets with changed pins, and the
router's check and the antenna check found nothing.

15.4 Timing of the touched paths
--------------------------------

The patch adds a gate to the data input of sts_data, moves the reset
inputs of the status sender and cfg_ack, and adds a load to the
synchronizer of apb_active and to the request's synchronizer. ``make
eco-paths`` times the D pins of the 12 registers on sign-off's
parasitics, before the ECOs on the frozen layout and after them (SS
setup, FF hold, in ps, run REL16). ECO 1 did not touch these paths.

=============================  ========  ========
Ends                           Before    After
=============================  ========  ========
clk side of the transfers,     +108.7    +81.6
setup
clk side of the transfers,     +42.7     +42.7
hold
PRDATA bits 0 and 1, setup     +5,499.9  +5,466.6
PRDATA bits 0 and 1, hold      +28.9     +24.3
=============================  ========  ========

The worst setup path after the ECOs runs from u_pri_split.tag_error in
the east column through six repair buffers, the AOI21 and AO32 of
sts_data[1] and the new AO21, which takes 27 ps. Before them the worst
path ended at sts_req. The PRDATA rows are ECO 1's ends: its nets were
routed again with ECO 2's on M2 to M5, and their hold reads +24.3 ps,
against +23.7 ps in release 1.3. Neither level's worst path is a
touched one.

15.5 Equivalence
----------------

The ECO'd top is proved equal to the RTL with both patches by the
project's equivalence step (run E2, 3.2 s; run REL16, 2.2 s). The same
step fails on the ECO'd top against the RTL of release 1.3 (not
equivalent, exit 1, run E2). Sign-off compares the ECO'd netlist with
the patched RTL synthesized anew and with the patched RTL itself.

15.6 Sign-off of the ECO
------------------------

The top's ECO configuration keeps its [frozen] table of section 14.6.
Its goal on the cells added rises to 15, 7 for ECO 1 and 8 for ECO 2,
with no cell moved or removed. The slice's configuration is unchanged.
The table gives sign-off's figures of the top.

==============  ==============  ===========
Figure          Goal            Top (REL16)
==============  ==============  ===========
cells added     15 at most      15
cells moved     0               0
cells removed   0               0
nets rerouted   recorded        46
==============  ==============  ===========

15.7 Views
----------

The block's abstract keeps size, pins and routing obstructions, which
the floorplan check of the ECO compares. ECO 2 changes no path that
starts or ends at a port, and the block's timing models are written
again from the ECO'd layout at SS, TT and FF. The slice's views are
those of ECO 1.
