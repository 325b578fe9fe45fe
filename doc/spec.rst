==============================
Eddy-PIC specification
==============================

Eddy-PIC is a four-antenna space-time rake receiver with two-stage parallel
interference cancellation (PIC) for one WCDMA uplink sector in IHP SG13G2.
It serves eight users of four fingers each. The core clock is 122.88 MHz
(8.138 ns), 32 cycles per chip and 16 per half-chip, so one 256-chip block of
air time is 8,192 cycles. The design has two levels. The top, ``eddy_pic``,
holds the sample banks, crossbar, residual update, covariance, solver,
sequencer and register port. Four copies of one hardened engine,
``eddy_engine``, despread, combine, decide and respread.

Ports, registers and word formats are specified in the Eddy-PIC interface
document. This document specifies the processing, schedule, budgets,
clocking and floorplan.

1 Data flow
===========

Samples enter as one 64-bit word per half-chip (four antennas, I and Q, 8
bits each) and are written into eight sample banks, which then hold the
residual. Each engine reads one residual word per cycle for one finger-chip,
despreads DPDCH and DPCCH on all four antennas, combines its fingers, makes
decisions and respreads the change of each symbol into its regeneration
ring. The top drains the four rings, filters the sum with the chip pulse,
subtracts it from the residual in the banks, accumulates the 4x4 spatial
covariance of the updated residual, inverts it and sends the inverse to the
engines, which turn it into new combining weights.

1.1 Levels and units
--------------------

The engine's units are listed in the following table.

=================  ==============================================================
Unit               Function
=================  ==============================================================
``eng_ring``       two RM_IHPSG13_2P_512x32_c2_bm_bist (antennas 0-1 and 2-3),
                   read-add-write with forwarding, written flags, drain
``eng_respread``   regeneration amplitudes times code chips into the ring
``eng_despread``   one finger-chip per cycle, four antennas, DPDCH and DPCCH,
                   finger accumulator file, stage-2 add-back
``eng_combine``    weighted finger sum per symbol, decision, soft output, the
                   multiplier that the DPCCH decision shares
``eng_weight``     w = X h per finger from the broadcast inverse
``eng_chest``      channel estimates and the DPCCH decision from the DPCCH
                   sums, with products from the combine's multiplier
``eng_code``       long scrambling codes, despread and respread states, OVSF
                   chips
``eng_state``      RM_IHPSG13_1P_256x64_c2_bm_bist: weights, estimates,
                   block-start code states, configuration sets, block
                   record, symbol queue; its arbiter and the pass preload;
                   one set of gain units on its read word for the
                   amplitudes G
``eng_seq``        segment order, bank-slot rotation, request addresses, passes,
                   block records, busy flag
``eng_cfg``        shadow registers, commit copy into the state SRAM, set
                   bookkeeping, latency monitor, status
=================  ==============================================================

The top's units are listed in the following table.

=================  ==============================================================
Unit               Function
=================  ==============================================================
``top_bank``       eight RM_IHPSG13_1P_512x64_c2_bm_bist with a data register
                   beside each DOUT
``top_xbar``       slot rotation, ingress registers, owner select, return
                   registers
``top_resid``      join of the four drain streams, pulse filter, residual
                   read-modify-write
``top_cov``        4x4 Hermitian covariance of the updated residual
``top_solve``      inverse of the loaded covariance, broadcast to the engines
``top_seq``        flywheel, block count, period and pass timing, pass state,
                   valid bits
``top_smp``        sample writes through a 16-word FIFO
``top_sym``        merge of the four symbol streams
``top_cfg``        register port on ``cfg_clk``, crossing, core register bus
=================  ==============================================================

The engine is sized by the parameter ``FINGERS`` (F, 8 to 14), which is set
to 8. An engine serves floor(F/4) users, two at F = 8, and engine e serves
the users numbered 4e + u at the symbol port. Eight is the size nearest the
planned 16,000 cells per engine. Synthesis gives about 39,000 cells per
engine at F = 8, against 44,700 at F = 12, and about 37,000 for the top's
own logic (run 000). These measured sizes replace the planned ones. The
state SRAM map of release 1.1 is laid out for F = 8 (section 5.6).

1.2 Targets of release 1.1
--------------------------

Release 1.1 keeps the function, the ports, the clocks and the bank latency
of release 1.0.1, and recovers power and area through idle clock gating
(section 6.4), block state held in the state SRAM (section 5.6) and a
multiplier that the combine and the DPCCH decision share (section 5.7). The
figures that it must meet are listed in the following table, at the
typical corner on the testbench's workload, beside those of release 1.0.1
(runs 034 and 035).

=========================================  ===============  ===============
Figure                                     Release 1.0.1    Release 1.1
=========================================  ===============  ===============
Engine power                               32.74 mW         at most 24 mW
Top power, four engines included           184.17 mW        at most 150 mW
Engine cells placed, without fill          46,924           at most 44,000
Engine flops                               9,252            at most 8,200
Engine cell area, without fill and SRAMs   944,473 um2      at most
                                                            870,000 um2
``FIGURE block_cycles``                    5,324            at most 8,192
Bank latency, every bank                   5                equal for all
                                                            banks, at most 8
``FIGURE bank_latency_spread_cycles``      0                0
=========================================  ===============  ===============

The testbench cases are the project's own. In every case at the real
sample rate they hold ``PERIOD_MAX`` to the cycle budget of section 3
without the preload, 2 x 2,669 = 5,338 cycles at F = 8. The specification's
limit is the block time of 8,192 cycles. The tighter bound makes a change
that lengthens the period beyond its budget fail a bench run, long before
the block rate is at risk. Faster samples lengthen the period (section 3),
so the overload cases hold no such bound. Every other figure of this specification holds as before,
among them timing at both corners in every mode, the insertion delay, the
IR-drop split, the engine utilization and the channel width (section 7).

2 Pass schedule
===============

A symbol at SF 256 is decided only at the end of its block, so its change
can't be respread in the pass that despreads it. The stages of consecutive
blocks are therefore interleaved. Every period of 8,192 cycles holds two
passes. Each pass despreads one stage of one block, while the ring takes the
changes decided in the previous pass. The passes of period m are listed in
the following table.

======  ===========================  ============================  ==========================
Pass    Despread (reads residual)    Respread, then drain          Weights from
======  ===========================  ============================  ==========================
A       stage 1 of block m           stage-2 change of block m-2   covariance of pass B of
                                                                   period m-1
B       stage 2 of block m-1         stage-1 change of block m     covariance of pass A of
                                                                   period m
======  ===========================  ============================  ==========================

2.1 Period timing
-----------------

Period m starts in the cycle after the sample of half-chip 256 of block m+1
is accepted, which is about 4,096 cycles at the real rate after the strobe that opens block
m+1. Every sample that pass A reads (up to half-chip 254 of block m+1) is
then in its bank. Pass A starts with the period. Pass B starts once every
engine has raised ``ctl_done``, the top has written the last residual word
of pass A's drain and the covariance has taken its last position. If pass B of period m-1 has not ended when period m is
due, period m waits and starts when it ends, and ``STATUS.overrun`` is set. A
period that waits too long is dropped (section 2.4).

2.2 Order of residual reads and writes
--------------------------------------

Positions are counted in half-chips from the start of a block, so relative
position q of block b is the bank address h = (512 b + q) mod 4096. The
residual is read and written in the following order, which the reference
model follows exactly.

1. The samples of block b+1 are in the banks before period b starts, except
   for half-chips 257 to 511, which are written during period b. Of these,
   only 257 to 262 are touched in period b, by the drain of pass B, after
   they are written. A period that waits (section 2.4) starts with more of
   block b+1 and up to 256 samples of block b+2 written, and no pass of
   period b touches block b+2.
2. In pass A of period m, the drain updates positions -7 to 774 of block
   m-2, and the despread reads positions 0 to 765 of block m. The two sets
   are disjoint.
3. In pass B of period m, the drain updates positions -7 to 774 of block m,
   and the despread reads positions 0 to 765 of block m-1. The overlap,
   positions -7 to 253 of block m, is updated by the drain before the
   despread reads it.
4. Between passes, every write of the earlier pass precedes every read of
   the later one.

Rule 3 holds without an interlock. A finger at delay d reads relative
position 505 of block m-1 or beyond only from segment (505 - d)/16, at least
15 segment rounds after the drain of pass B has passed the same address,
which is more than 960 cycles at F = 8. The margin is positive for every
delay spread up to 255 half-chips, the largest that the delay field allows.

2.3 Blocks in flight and validity
---------------------------------

``top_seq`` keeps a valid bit for each of the last eight blocks. Block b is
valid when its stage 1 ran after the last core reset. A pass whose despread
block is not valid despreads nothing and sends no symbols. The respread
block of pass B is block m, valid when period m runs. The respread block of
pass A is block m-2, which counts as valid only when blocks m-2 and m-1 are
both valid, because its stage 2 ran in period m-1. A pass whose respread
block is not valid respreads nothing and drains zeros. The top takes its 384
beats, writes no bank word and leaves a covariance of 0, so that a pass that
respreads nothing changes no sample. After a core reset the first strobe
opens block 0, so period 0 is the first that runs.

2.4 Overload
------------

Samples may come twice as fast as the real rate (interface, section 1.1). A
block then comes every 4,096 cycles, less than a period takes (section 3),
so the periods start later and later until one is dropped. The following
rules decide which blocks are processed.

1. Period m is dropped when it is still waiting as period m+1 falls due.
   It never runs, and the ``PERIOD_DROPS`` register counts it. Period m+1
   then waits in its place, or starts at once if nothing runs.
2. A dropped period m costs two blocks. Block m gets neither stage, and
   block m-1, whose stage 1 ran in period m-1, gets no stage 2. Neither sends
   a symbol word. All other blocks are sent, for each user whole or not at
   all, as the symbol queue allows (interface, section 1.2), with the values
   that rules 4 and 5 give.
3. Period m+1 processes block m+1 with the frame position, code states and
   configuration of block m+1 (section 4.4). Its pass A respreads nothing,
   because stage 2 of block m-1 never ran, and its pass B despreads nothing,
   because block m is not valid. Pass A of period m+2 respreads nothing
   either, and no queue room is reserved and no symbol is sent for block m.
4. The stage-1 change of block m-1 reached the residual in pass B of period
   m-1, before the drop. Its stage-2 change, that of block m-2 and both
   changes of block m never do. Positions 0 to 262 of block m+1 therefore
   keep the signal of block m, which would have been cancelled there. The
   ring holds nothing of a dropped block, because a pass that respreads
   nothing drains zeros.
5. The weights of pass A of period m+1 come from the covariance of the last
   pass that ran, pass B of period m-1. Pass A of period m+2 respreads
   nothing and leaves a covariance of 0, so stage 2 of block m+1 is combined
   with weights from the diagonal loading alone, as after a core reset.
6. Two periods in a row are never dropped at F = 8. To drop periods m and
   m+1, period m-1 would have to run from before period m falls due (or it
   is dropped itself) until period m+2 falls due. That is 1,024 samples, or
   8,192 cycles at the least spacing, longer than any period (section 3).
7. A core reset clears a waiting period, the valid bits and the count, and
   abandons the running period. Symbol words of its block that left before
   the reset stay sent and the rest never leave, as at every core reset.
   The first strobe after it opens block 0.

At F = 8 about one period in 4.4 is dropped at the least spacing, so a
little over half of the blocks are sent, and none is dropped from about 11
cycles a sample on (run 048). A
larger F would drop every second period at the least spacing and send no
block, so the F = 13 of section 3 meets the block rate at the real rate
only.

When a period ends in the cycle in which the next one falls due while
another waits, the newly due period starts and the waiting one is dropped.
``STATUS.overrun`` is set whenever a period falls due while another runs,
also when the waiting one is dropped then. The pass B of period m+1
despreads nothing, so it reserves no queue room.

A marked user can lose more than the two blocks. When the commit that marks
it was taken at the strobe of a dropped block, the user stays cold until a
block whose DPCCH symbol is a pilot (section 4.4).

A period that waits starts up to 512 samples after it fell due, which is
after the strobe that opens block m+2. The engine therefore keeps three
waiting configuration sets in four set slots (section 4.9). The set of
block m leaves the three at the strobe of block m+3, 256 samples after
period m must have started, so its slot is never written before the
preload has read it. This holds while a period is shorter than 768 sample
spacings (6,144 cycles at the least spacing).

3 Cycle budget
==============

The cycle count of one pass with F fingers and a delay spread of at most 255
half-chips is listed in the following table. The despread path and the
respread path run in parallel, and the pass takes the longer of the two. The
despread path and the respread itself follow from the RTL's stage costs. The
drain rows are as the bench's workload run measures them at F = 8 and F =
12, with the least delay of an engine at 0, which is their worst case. The
drain front then reaches only position 512 by the end of the respread, so
128 beats remain for the tail.

==================================================  ========  ========  ========  ========
Item                                                F = 8     F = 12    F = 13    F = 14
==================================================  ========  ========  ========  ========
solve and broadcast of the inverse                  240       240       240       240
weights, 25 cycles per finger                       200       300       325       350
despread, F x 256 finger-chips                      2,048     3,072     3,328     3,584
DPCCH decision round, F x 8                         64        96        104       112
estimate and decision tail                          80        80        80        80
despread path                                       2,632     3,788     4,077     4,366
preload of the respread's code states               4         4         4         4
respread, F x 256 read-add-writes                   2,048     3,072     3,328     3,584
drain beats in respread bubbles, 8 a round          256       256       256       256
drain tail, 128 beats and the ring pipeline         340       340       340       340
join, pulse filter and bank write flush             25        25        25        25
respread path                                       2,673     3,697     3,953     4,209
pass, the longer path                               2,673     3,788     4,077     4,366
period, two passes                                  5,346     7,576     8,154     8,732
margin against 8,192 cycles                         34.7%     7.5%      0.5%      -6.6%
==================================================  ========  ========  ========  ========

The table holds with samples at the real rate, one every 16 cycles.
Sample writes take the top's bank slots ahead of the drain's residual
reads, so samples that arrive faster lengthen the drain tail. At the
8-cycle spacing that the interface allows, a period at F = 8 took up to
5,390 cycles in run 042 and 5,396 in run 048.

The design meets the block rate up to F = 13, with 38 cycles to spare at
that size. At F = 14 the period would run 540 cycles over, so that size is
not offered. ``FINGERS`` is 8, where the respread path is the longer one.
The bench's workload run measures 5,333 cycles a period at F = 8. Before
the state moved into the state SRAM it measured 5,324, and 7,387 at F = 12.

The rest of the preload (section 5.6) runs beside the solve and the
broadcast, which take longer, so it adds nothing to the despread path. The
DPCCH decision round passes every finger's DPCCH sums through the combine's
multiplier once the last symbol of the pass is decided (section 5.7).

A drain bubble is a cycle in which the respread issues no ring read. It frees
port A for one position and, three cycles later, port B for the next, so one
bubble gives one beat of two positions (section 5.4). The top takes one beat
every two cycles (section 5.5), so the 128 beats left after the respread
take 256 cycles of the tail. The period's cycle count is reported in
``PERIOD_MAX``, and the sustained workload prints it as
``FIGURE block_cycles``.

A despread walks every finger in all 32 segment rounds, whatever the
fingers' settings, so it takes at least F x 256 cycles. Pass A despreads
its block in every period, and pass B despreads block m-1 whenever that
block is valid. A period therefore takes at least F x 256 cycles, and at
least 2 x F x 256 (4,096 at F = 8) when block m-1 is valid, as it is in
every period after period 0 unless a core reset or a dropped period came
between.

3.1 State SRAM accesses
-----------------------

The state SRAM takes one access a cycle. A fixed priority decides between
the requests of a cycle, and the read word is registered two cycles after
the grant. The accesses are listed in the following table, highest priority
first, with their count in the busiest 8-cycle finger-segment of a stage-2
despread at SF 8.

=============================  ===========================================  ===========
Access                         When                                         Per segment
=============================  ===========================================  ===========
despread reads                 weights (2) and stage-1 amplitudes (1) of    3
                               each finger, served in the cycle asked
copy of a committed set        4 writes after each ``COMMIT``               0
weight unit                    one read and two writes a finger, before     0
                               the despread
estimate writes                two a finger, after the despread             0
symbol queue writes            one a decided symbol of a warm user          1
respread amplitude reads       one or two a segment of the respread         2
symbol queue reads             one a symbol word                            1
preload and state writes       10 or 12 at each pass start, and 2 after     0
                               the despread of pass A
=============================  ===========================================  ===========

The despread's own load is 3 of 8 cycles in stage 2 and 2 of 8 in stage 1.
The load is counted over a round of 64 cycles, which holds a symbol of every
user at SF 8, and must stay under 75% of them. In the sustained workload the
busiest 64 cycles of a despread take 36 accesses (56%) and the despread as a
whole 41% of its cycles, on the busiest engine. A single segment can be full
when the respread and the symbol port ask in it, and the requests that lose
a cycle wait for the next free one. Nothing of the preload meets a despread
read, because the despread starts only after the preload has ended. One
finger's four antennas are packed into one 64-bit word for the channel
estimates.

4 Processing
============

This section defines every arithmetic step exactly. The reference model and
the RTL follow it bit for bit.

4.1 Conventions
---------------

All values are integers. ``rnd(x, n)`` is floor((x + 2^(n-1)) / 2^n) for
n >= 1, which is an arithmetic shift right after adding half an LSB.
``sat(x, n)`` clamps x to [-(2^(n-1) - 1), 2^(n-1) - 1], so every saturation
is symmetric and negation never overflows. A complex value is a pair (I, Q),
and complex products are exact before any ``rnd``. ``conj`` negates Q.

4.2 Bank mapping
----------------

A half-chip address h (12 bits) lies in bank h[3:1] at word {h[11:4], h[0]}.
Both samples of a chip share a bank, and the 8 chips of a finger's segment
visit every bank once. Block b occupies h = 512 (b mod 8) to 512 (b mod 8) +
511. Sample n of a block (from 0) is written at h = 512 (b mod 8) + n.

4.3 Codes
---------

Each user has a long scrambling code. Two 25-bit registers X and Y hold the
sequences x and y, with X[k] = x(i+k) and Y[k] = y(i+k) at chip i. One step
to chip i+1 shifts each register down by one bit and enters at bit 24 the
bits X[3] xor X[0] and Y[3] xor Y[2] xor Y[1] xor Y[0]. At the start of a
frame, X[23:0] is the user's code number, X[24] is 1 and Y is all ones. At
chip i,

* b1(i) = X[0] xor Y[0],
* b2(i) = X[4] xor X[7] xor X[18] xor Y[4] xor Y[6] xor Y[17],
* s1(i) = +1 if b1(i) is 0, else -1,
* s2(i) = s1(i) x (-1)^i x (+1 if b2(2 floor(i/2)) is 0, else -1),
* the code chip is S(i) = s1(i) + j s2(i).

A frame is 150 blocks (38,400 chips). Chip k of frame block n is i = 256 n +
k, and the parity (-1)^i is (-1)^k. The DPCCH channelization code is
C(256,0), every chip +1. The DPDCH channelization code is C(SF,SF/4), whose
chip k is +1 when k[1] is 0 and -1 when it is 1, at every SF.

4.4 User and finger state per block
-----------------------------------

The configuration of block b, cfg(b), is the set taken at the strobe that
opened b (section 4.9). For each local user u, in increasing block order
and at the start of pass A of period b, the engine updates the user's frame
state.

* If ``enable`` of u in cfg(b) is 0, u is idle, and its estimate is cleared.
* Otherwise, if u was running at b-1, its frame block steps by one. At 150
  it returns to 0 with X and Y loaded as at a frame start. Between frame
  starts the code continues, so block b starts at the state in which block
  b-1 ended.
* Otherwise, if b mod 4096 equals ``USER_FRAME_u`` in cfg(b), u runs with
  frame block 0, and X and Y are loaded as at a frame start.
* Otherwise u stays idle.

A running user's frame therefore starts again only after frame block 149,
whatever the block count reads, and ``USER_FRAME_u`` acts only on a user
that was idle at b-1.

A dropped block (section 2.4) is never despread, but the frame state steps
through it. At the start of pass A of period m+1 after a dropped period m,
the engine applies the update above to block m and then to block m+1. For
block m it takes ``enable`` of each user from cfg(m), which it keeps in flops
for every waiting set, and ``USER_FRAME_u`` and the code number from
cfg(m+1). A frame start of block m, by ``USER_FRAME_u`` or after frame block
149, therefore counts. The marks of cfg(m) are taken with those of cfg(m+1),
so a commit whose block was dropped still clears the estimates that it
marks. Because the controller cannot choose block m+1 to be a pilot, a user
marked in this way becomes warm only from an estimate made in a stage 1
whose DPCCH symbol is a pilot (section 4.7), and stays active but not warm
until then. The estimates made meanwhile are still written as the latest.
The wait also ends at a block after block m+1 in which the user is idle.

A user is active in block b when it runs. It is warm in block b when it is
active and its estimate is valid at the start of block b's stage 1. The
estimate of u becomes valid at the end of a pass in which a stage of u ran.
A stage-2 result of a block numbered below the block at which the user was
last cleared changes neither the latest estimate nor its validity. The estimate is cleared at a
core reset, while u is idle, and at a block whose configuration marks u
(section 4.9). A finger takes part in block b
when its ``enable`` is 1 in cfg(b) and its ``user`` is active in b. For a
warm user, stage 1 and stage 2 both run, both changes are respread and its
symbols are sent. For an active user that is not warm, only stage 1 runs, to
form the estimate, and nothing of that block is respread or sent.

4.5 Despread
------------

For finger f of user u with delay d in block b, chip k (0 to 255) of antenna
a is the residual component pair x at h = (512 (b mod 8) + d + 2k) mod 4096.
The despread product is p = x conj(S(k)), so

* pI = xI s1 + xQ s2,
* pQ = xQ s1 - xI s2.

The DPDCH sum of symbol j, over chips j SF to (j+1) SF - 1, is Yd(j) = sum of
cd(k) p. The DPCCH sum over the block is Yc = sum of p. Both are kept to 20
bits and cannot overflow. Their magnitude never exceeds 130,560, so the
RTL keeps 18 bits. In stage 2 the finger's own stage-1 signal is
added back before anything reads the sums:

* Yd(j) += 2 SF g1d(j),
* Yc += 512 g1c,

where g1d(j) and g1c are the finger's stage-1 amplitudes of section 4.8,
exactly those respread.

4.6 Weights
-----------

At the start of each pass, after the broadcast, the engine computes for each
finger f and antenna i

    w(f, i) = sat(rnd(sum over l of X(i, l) h(f, l), 8), 12), for I and Q,

where X is the broadcast inverse (X(l, i) = conj(X(i, l)), diagonal terms
real) and h(f, l) is a channel estimate of finger f, 0 while the estimate is
not valid. In stage 2 of block b it is the finger's stage-1 estimate of
block b, or 0 if the finger did not take part in stage 1. In stage 1 it is the finger's latest estimate, the one made at the
end of the last stage of its user that ran. An estimate made for a block
before the user's last clear does not become the latest, so no stage takes
weights from another block's configuration.

4.7 Combining, decisions and estimates
--------------------------------------

For symbol j of user u, over the fingers f that take part,

    z(j) = sum over f and a of (wI(f,a) YdI(f,j,a) + wQ(f,a) YdQ(f,j,a)),

which is the real part of conj(w) Yd. The decision is a(j) = +1 when z(j) >= 0
and -1 otherwise. The soft output of stage 2 is sat(rnd(z(j), zshift), 16),
or sat(z(j), 16) when ``zshift`` is 0.

The DPCCH symbol of block b has index n mod 10 in its slot, where n is the
user's frame block. If bit n mod 10 of the pilot mask is 1, the DPCCH symbol
c is the pilot value. Otherwise

    zc = sum over f and a of (wI(f,a) YcQ(f,a) - wQ(f,a) YcI(f,a)),

and c = +1 when zc >= 0 and -1 otherwise. The channel estimate of finger f
and antenna a is then

* hI(f,a) = sat(rnd(c YcQ(f,a), 9), 8),
* hQ(f,a) = sat(rnd(-c YcI(f,a), 9), 8).

The estimate and c are made at the end of each stage, from that stage's sums
(with the add-back in stage 2), and the estimate becomes the finger's latest.

4.8 Regeneration amplitudes and respread
----------------------------------------

For a stage with estimate h, decisions a(j) and DPCCH symbol c, finger f's
amplitudes on antenna a are

* G = (sat(rnd(hI beta, 5), 8), sat(rnd(hQ beta, 5), 8)),
* gd(j) = a(j) G,
* gc = c j h = (-c hQ, c hI).

The chip value of chip k is v(k) = sat(A S(k), 8) per component, with
A = gd(j(k)) cd(k) + gc, so

* vI = sat(AI s1 - AQ s2, 8),
* vQ = sat(AI s2 + AQ s1, 8).

The stage-1 change of a chip is v1(k). The stage-2 change is v2(k) - v1(k),
computed from each stage's own amplitudes. A change is added into relative
position q = d + 2k of the ring with ``sat(ring + change, 8)``. The additions
run in rounds s = 0 to 31; in each round every finger f in increasing order
adds its chips 8s to 8s+7. Only the fingers of warm users add anything. The
ring is empty at the start of each pass.

4.9 Configuration
-----------------

Register writes change shadow registers. Writing ``COMMIT`` marks the
shadow set, and the next block opening, by a strobe or by the flywheel,
copies it into cfg(n) for the block n that it opens, with the marks made
since the previous block that took a commit. Marks accumulate until the
block opening that takes a commit, so a second ``COMMIT`` before it keeps
the marks of the first. Without a commit, cfg(n) equals cfg(n-1) and
carries no marks. The controller must not write a shadow register between
``COMMIT`` and the block opening that takes it. After a core
reset every set is 0, so all users are idle. cfg(n) is first used by stage 1
of block n, in period n, about 1.5 blocks after its strobe. A period that
waits (section 2.4) starts up to 2.5 blocks after that strobe, so the engine
holds up to three waiting sets. cfg(n) is then kept with block n's state and
used for its stage 2 and both respreads. A write to ``USER_*_u`` marks user
u. A write to ``FINGER_f`` marks the users that the finger's shadow register
names just before and just after the write. The first estimate after a mark is made with zero
weights, so a commit that marks a user must take effect at a block whose
DPCCH symbol is a pilot.

4.10 Drain and residual update
------------------------------

The drain of engine e gives De(q), q = 0 to 767, the ring content of
relative position q of the respread block, or 0 where nothing was added. The
top sums the four engines, U(q) = D0(q) + D1(q) + D2(q) + D3(q) per
component, with U(q) = 0 outside 0 to 767. The raised-cosine pulse (roll-off
0.22) sampled at half-chip offsets t gives the taps c(0) = 256, c(±1) = 161,
c(±3) = -49, c(±5) = 24, c(±7) = -13, and 0 at other even offsets. For q =
-7 to 774,

    r(q) = rnd(sum over t of c(t) U(q - t), 8)

per component, and the residual at q becomes x = sat(x - r(q), 8) per
component. The filter puts each finger's chips on the opposite half-chip
phase too.

4.11 Covariance
---------------

During each drain, the updated residual x at the even positions q = 0, 2,
..., 510 of the respread block gives

* R(i,i) += xI(i)^2 + xQ(i)^2,
* R(i,l) += (xI(i) xI(l) + xQ(i) xQ(l), xQ(i) xI(l) - xI(i) xQ(l)) for i < l,

from R = 0 at the start of the drain. These are 4 real and 6 complex terms
of 25 bits. The covariance takes one position every 8 cycles from a 4-entry
FIFO, and the drain waits only while that FIFO is full. No position enters
the sum before the solver has loaded the previous one.

4.12 Solver
-----------

At the start of each pass, the solver takes the covariance of the previous
pass (0 after a core reset), with ``load`` and ``rshift`` from ``SOLVE``, and
forms

* A(i,i) = min(floor(R(i,i) / 2^rshift), 16383) + load,
* A(i,l) = sat(floor(R(i,l) / 2^rshift), 16) per component for i < l,
* A(l,i) = conj(A(i,l)).

It then runs the following elimination on complex integers, with M = A and
B = 2^20 times the identity.

::

    for k = 0 to 3:
        p(k) = max(MI(k,k), 1)
        r(k) = floor(2^30 / p(k))
        for i = 0 to 3, i != k:
            e = sat(rnd(M(i,k) r(k), 16), 18)                 per component
            for l = 0 to 3:
                M(i,l) = sat(M(i,l) - rnd(e M(k,l), 14), 20)  per component
                B(i,l) = sat(B(i,l) - rnd(e B(k,l), 14), 24)  per component
    X(i,l) = sat(rnd(B(i,l) r(i), 30), 16)                    per component

Row k of M and B is not changed in step k, so the rows i of one step may be
done in any order. How ``rshift`` must be chosen is given with ``SOLVE`` in
the Eddy-PIC interface, section 2.1. The broadcast sends XI(i,i) and the upper terms X(i,l),
i < l (interface, section 3.2). Until a covariance exists the solver sees R =
0, so the weights come from the diagonal loading alone.

5 Microarchitecture
===================

5.1 Bank latency
----------------

The read pipeline has the same registers for every bank, so its latency is 5
cycles for all eight, against the limit of 8. The stages are the engine
request register (0), the top's ingress register at the engine's port (1),
the SRAM input capture (2), the bank data register beside DOUT (3), the
return register at the engine's port (4) and the engine data register (5).
The engine issues each request 5 cycles ahead of its use. The latency
monitor in ``eng_cfg`` matches each response to its request in order and
records the least and most distance seen for each bank, counted from the
request register's cycle to the engine data register's, so the nominal value
is 5.

5.2 Bank slots
--------------

The slot counter t (``ctl_slot``) steps by one every cycle. In request cycle
t, engine e owns bank (t + 2e) mod 8, so the engines own the
four banks of the parity of t and the top owns the other four. The top's
sample writes and residual read-modify-writes use its own banks. A sample
write waits in a 16-word FIFO, which has priority over the residual update,
so no sample is lost.

5.3 Ring
--------

Ring position p is the relative position q mod 512. A read-add-write reads
port A, registers the data, adds, registers the sum and writes port B three
cycles after the read. A position touched again within that window takes
the value in flight, and the SRAM's read data is not used in a cycle in
which port B writes that address. A written flag per position (512 flops)
is set by a respread write and cleared by a drain read, so a drain read of
an unwritten position gives 0 and no clearing writes are needed. A drain
beat clears the flags of both of its positions when port A reads the even
one, and no respread write reaches the odd position before port B reads it.

5.4 Drain
---------

The drain reads positions in increasing order in bubbles, cycles in which
the respread issues no read. A bubble reads position q on port A and, three
cycles later when port B has no write, position q+1 on port B. Position q may be drained once every round that
can add to it has written it, that is once round s has completed with q <
dmin + 16 (s + 1), where dmin is the least delay of the fingers that take
part, and every position may be drained once the respread is complete. The
respread of round s must not write position q + 512 before q is drained, so
it waits while dmax + 16 s + 15 - 512 is not below the drain front. The
pulse filter in ``top_resid`` extends the update by 7 positions at both ends.
dmin and dmax are found one finger per cycle after the respread's set-up.
Until then dmin is 0, so nothing drains early and only round 0 can issue.

5.5 Residual update
-------------------

Position q of the drain is updated in lane q[1], which uses the banks of
that parity. A lane reads in one of the top's slots of its bank and writes
the result two slots (4 cycles) later, so the two lanes update one position
per cycle and take one drain beat every 2 cycles. The filter output is held
to 9 bits, which leaves every result unchanged. In one cycle the top can
read one of its four banks, write the residual to another and write a
sample to a third. A sample write goes before a residual read of the same
bank, and a residual write goes before a sample write of the same bank.

5.6 State SRAM
--------------

The state SRAM is one RM_IHPSG13_1P_256x64_c2_bm_bist. Its words are
assigned as listed in the following table, with f a finger, k a block slot
(the block count modulo 4), u a local user and s a configuration set slot.
Addresses are decimal.

=================  ===========================================  ====================  =========================
Address            Content                                      Written by            Read by
=================  ===========================================  ====================  =========================
0 to 47            symbol queue, two 32-bit words a line        combine               symbol port
48 + f             latest channel estimate                      estimate              weights (stage 1)
64 + 2f, 65 + 2f   weights, antennas 0 and 1, then 2 and 3      weights               despread
96 + f             stage-2 channel estimate                     estimate (stage 2)    respread (pass A)
128 + 16k + f      stage-1 channel estimate of block slot k     estimate (stage 1)    weights, despread,
                                                                                      respread
192 + 2k + u       block-start code state of block slot k       preload (pass A),     preload
                                                                end of the pass-A
                                                                despread
208 + 4s + w       word w of configuration set slot s (0 to 3)  copy after COMMIT     preload (pass A)
224 to 227         record of block m-1                          preload (pass B)      preload (pass B)
=================  ===========================================  ====================  =========================

The words from 192 on are laid out for F = 8 and two users, as listed in the
following table. Another F needs a new map and a new access table
(section 3.1), because at F = 12 and F = 13 the pass-A preload would take
the state SRAM's window to 75% or more. Set word w stands at 208 + 4s + w and record word w at
224 + w. A code state is {Y, X} of section 4.3. A finger field is
{``enable``, ``user``, ``delay``} (11 bits), and a user's control field is
``USER_CTRL_u`` as its shadow register holds it: ``sf_code`` [2:0],
``zshift`` [6:3], ``beta`` [14:7] and ``enable`` [15].

==========  ===========================================================================
Word        Bits
==========  ===========================================================================
code        [49:0] code state, [63:50] zero
set 0       [15:0] and [31:16] control of users 0 and 1, [43:32] and [55:44] frame block
            of users 0 and 1 (``USER_FRAME_u``), [63:56] zero
set 1       [23:0] and [47:24] code numbers of users 0 and 1, [63:48] zero
set 2       [43:0] fingers 0 to 3 at 11f, [53:44] pilot mask and [63:54] pilot values of
            user 0
set 3       as set 2 for fingers 4 to 7 and user 1
record 0    [5:0] ``sf_code`` (clamped to 5), [13:6] ``zshift``, [29:14] ``beta``, [37:30]
            DPCCH symbol index n mod 10, [39:38] active, [41:40] warm, [43:42] stage-1
            DPCCH decision c negative, each 3, 4, 8, 4, 1, 1 and 1 bits a user
record 1    [31:0] and [63:32] stage-1 decisions a(j) negative of users 0 and 1
record 2    as set 2, from the block's record
record 3    as set 3, from the block's record
==========  ===========================================================================

A COMMIT write copies the shadow set into a set slot that no waiting set
uses, the lowest free one, and the strobe that takes the commit makes it the
new set. A
strobe without a commit makes the new set the old one as well, with its
marks cleared. So the slot numbers, the marks and a valid bit of each
waiting set stay in flops, with the block count of the new set (``tag_new``).
The copy ends within 8 cycles of the COMMIT write (interface, section 3.5).

Every pass start is followed by a preload of 8 reads in a fixed order, and
the data of each is registered two cycles after its grant. The first two
words are the respread's code states, for the block slot of its block. The
respread's set-up follows the cycle in which the second is registered, 5
cycles after ``ctl_pass_start`` when no other access takes the SRAM, which
is 4 later than without a preload. The despread's code states follow. Pass A
then reads the configuration set of block m, and pass B the record of block
m-1 into the despread's block record. In pass A a user whose frame starts
takes the frame-start state in place of its stored one, and the preload
writes both users' despread states back to slot m. Pass A of the first
period m after a dropped period m-1 reads the despread's code states from
slot m-1 instead, where the pass-A despread of period m-2 stored those of
block m-1. A user whose frame starts at block m-1 or m, by ``USER_FRAME_u`` or
after frame block 149, takes the frame-start state in their place. Each running user whose frame block in block m is not
0 is then stepped 256 chips, in 32 cycles of 8-chip steps, and only then are
the states written back to slot m. The steps run beside the solve, so the
pass takes no longer. In pass B it writes the
respread's record (block m) to addresses 224 to 227 after reading them. The
preload is over 11 cycles after ``ctl_pass_start`` in pass A and 13 in pass
B when nothing else takes the SRAM, and within 15 in the sustained workload.
The first pass A after a dropped period takes about 32 cycles more.
At the end of the pass-A despread the two despread states are written to
slot m+1.

The state SRAM has no reset. A valid bit in flops for each code state, each
waiting set and the record, cleared by a core reset and set by the word's
write, makes a word that has not been written since the reset read as 0,
the value that its registers held in release 1.0.1. The configuration set is
read only once its copy has ended. The weights start only after the
preload, and ``ctl_done`` rises only once the preload and the state writes
of the pass have ended.

Fields that logic reads in the cycle of ``ctl_pass_start`` keep a copy in
flops. These are ``sf_code`` and warm of block m-1 (8 bits), which the room
check of the symbol queue reads at the start of pass B (interface, section
1.2).

5.7 Shared multiplier
---------------------

The combine's multiplier takes a 12-bit weight and a 21-bit operand in two
partial products and gives the 33-bit product two cycles later. After the
32 rounds of a pass the despread runs a round of F segments that reads no
samples and only turns the accumulator file, one finger a segment. In it the
lane sequencer passes each taking part finger's weights and DPCCH sums
through the multiplier (YcQ for an I weight, -YcI for a Q weight), and the
estimate adds the products into zc of section 4.7. The combine's own sums
take nothing in that round. The sum zc is exact in any order, so the DPCCH
decision is that of section 4.7.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``clk`` is the core clock (8.138 ns), and ``cfg_clk`` the controller's clock
(20 ns), asynchronous to ``clk``. Only the register request and acknowledge
cross between them, each through a two-stage synchronizer. The write data,
address and read data are held stable while they cross, and are taken under
the synchronized handshake. Clock gates are ``sg13g2_slgcp_1`` behind the
``eddy_clock_gate`` wrapper, with the test enable driven by ``scan_en``.
Registers with a shared load enable are clocked through them, such as the
finger accumulator file, the block records and the solver's matrix, and
the pipelines are gated in idle cycles (section 6.4).

6.2 Resets
----------

``rst_n`` and ``cfg_rst_n`` are active low. Each is taken by a two-stage
synchronizer on its own clock, at the assertion as well as at the release,
so that every register changes only at a clock edge. The symbol port and
the register port's ``cfg_ack`` and ``cfg_rdata`` are cleared at a clock
edge after the synchronized reset asserts, because their receivers may be
outside the reset, and the register crossing's held words have no reset.
The top sends the synchronized core reset to the engines.

A core reset alone clears every core register: the flywheel, block count,
valid bits, the written bits of the block state held in the state SRAM (so
every user is idle, section 5.6), estimates, queues, status and the core
side of the register crossing. Bank, ring and state SRAM contents are kept
but never read before they are written again. What the ports show during
and after each reset, and when the register port first acknowledges, is
given in the Eddy-PIC interface, section 1.4. The controller must program the
users again after a core reset. The first strobe after it opens block 0.
With ``USER_FRAME`` set to F, the user's first active block is F, and its
first symbols are those of block F+1, sent in pass B of period F+2.

A controller reset alone clears the register port's ``cfg_clk`` side. The
core keeps running with its configuration. After the reset the port raises
a new request to the core only once the returned acknowledge is low.

Each reset must stay low for at least 4 cycles of its own clock. Both
together need 4 cycles of the slower clock. After a reset ends, the first
access may come in the next cycle.

6.3 Modes
---------

The modes are listed in the following table.

==========  =============  ===========  ========================================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  ========================================
func        0              0            ``clk`` 8.138 ns, ``cfg_clk`` 20 ns
capture     1              0            both 40 ns (25 MHz)
shift       1              1            both 40 ns (25 MHz)
==========  =============  ===========  ========================================

Chains are kept per clock domain, with at most 1,000 flops in a chain, and
each level's chains are cut to equal lengths from its own flop count. The
top brings the engines' chains to ``scan_in[47:0]`` and ``scan_out[47:0]``
(engine e, chain c at 12e + c), its eight core chains to bits 48 to 55, and
its ``cfg_clk`` chain to bit 56. In the shift mode one bit takes 40 ns. The
chains are listed in the following table, as the layouts of release 1.1
cut them from the engine's 8,091 flops and the top's 7,557 (run 039).

============  ======  ================================  ==================================
Chains        Count   Flops a chain                     One load at 25 MHz
============  ======  ================================  ==================================
Engine        12      675, the last 666                 27.00 us
Top, clk      8       934                               37.36 us
Top, cfg_clk  1       85                                3.40 us
============  ======  ================================  ==================================

Every chain of the chip shifts at once, so one load of the whole chip takes
as long as its longest chain, a core chain of the top.

6.4 Idle clock gating
---------------------

``eng_seq`` holds the engine's busy flag. ``ctl_pass_start`` sets it in the
cycle in which the pulse is taken, and it clears once ``ctl_done`` is 1 and
the engine is empty, that is when none of the following is in flight:

* a bank request or its return,
* a state SRAM read, a preload step or a pending code-state write,
* the weight sequence,
* despread, combine or estimate work,
* a respread step or a ring operation,
* the drain, until it is complete and no beat is buffered or offered on
  ``regen_valid``.

``ctl_done`` of the pass before is still 1 in the pass-start cycle, so the
set takes precedence there. The enables below use ``pass_busy``, the busy
flag ORed with ``ctl_pass_start``, so that a gate opens in time for the
first edge that a pass needs.

Every register group of the engine is clocked through ``eddy_clock_gate``,
with the busy flag as the only exception. The gates added in release 1.1
meet the following rules.

* A control or pipeline group opens on ``pass_busy`` or on one of its own
  stage-valid bits. A data stage opens only on the valid bit that loads it.
* A gate is never closed while its group holds a valid stage, or in a cycle
  in which the group loads.
* A gate is closed in every cycle in which none of the terms listed for its
  group is asserted.
* A group that is loaded by one condition in a pass is gated on that
  condition alone, because its data path has no hold path.
* The enable holds the gate open while the core reset is asserted, so that
  registers cleared through their data path by the running clock still
  clear. The test enable is ``scan_en``.
* No gate stands in series with another.

The load-enable gates kept from release 1.0.1 (the shadow registers, the
combine's weight registers, the despread's context, amplitude and
accumulator registers, the respread's amplitude and segment registers, the
ring's beat and output registers and the weight unit's inverse terms) keep
their enables without a reset term. Their registers reset asynchronously.

The engine holds 118 clock gates, against 62 in release 1.0.1. They are
listed by unit in the following table.

================  =====  =========================================================
Unit              Gates  Groups
================  =====  =========================================================
``eng_cfg``       23     register bus, status, latency monitor (monitor, request,
                         response), set bookkeeping, commit copy, 16 shadow
                         registers
``eng_seq``       10     pass, control, request, context, records, three parts of
                         ``d_rec``, stage 1, stage 2
``eng_state``     5      return, read data, preload, queue, symbol
``eng_code``      2      despread and respread code states
``eng_despread``  9      pipe, sample, product, first, last, context, amplitude,
                         accumulator head and body
``eng_combine``   9      control, ``m0``, ``m1``, ``m2``, sum, snapshot, decision,
                         two weight registers
``eng_chest``     3      sum, estimate, estimate word
``eng_weight``    21     control, operand, product, sum, amplitude, 16 inverse
                         terms
``eng_respread``  5      control, operation, two amplitude registers, segment
``eng_ring``      31     control, stages 1 to 5, 16 written-flag groups, 8 beat
                         registers, output
================  =====  =========================================================

Some paths work in idle cycles and have enables of their own, outside the
busy flag. They are listed in the following table.

=====================  ===================================  ==================================================
Path                   Registers                            Open while
=====================  ===================================  ==================================================
register bus           bus word and read data               ``reg_valid`` or ``reg_ack`` is 1
status and drop flag   ``STATUS``                           ``STATUS`` is written, or ``ctl_strobe`` or
                                                            ``symbol_drop`` is 1
latency monitor        monitor, request and response        a bank request or response, or a request
                       registers                            outstanding
symbol path            state SRAM return and read data,     the queue holds a word, a queue read is in flight
                       queue pointers, ``sym_*`` register   or ``sym_valid`` is 1 (the queue also on a room
                                                            reservation)
set bookkeeping        slot numbers, marks, valid bits,     ``ctl_strobe`` is 1, at every strobe with or
                       ``tag_new``                          without a pass
commit copy and set    copy sequencer, pending commit       a ``COMMIT`` write or a restarted copy, a pending
selection                                                   commit, a copy in progress, or ``pass_busy``
=====================  ===================================  ==================================================

``sym_ready`` may stay low past the end of a pass, and after a core reset
the first strobes and commits fall in idle cycles. That is why the symbol
path, the set bookkeeping and the commit copy do not wait for the busy
flag.

The groups that hold or load state from the state SRAM are gated as listed
in the following table. Preload words are numbered 0 to 7 in the order of
section 5.6.

===================  ===============================================  =============================================
Group                Registers                                        Open while
===================  ===============================================  =============================================
preload              ``load_active``, ``load_step``, ``load_count``,  ``pass_busy``, a preload step or read in
                     valid bits, ``store_pending``                    flight, a pending code-state write, or
                                                                      ``desp_store``
records              ``r_rec``, ``r_dec1``, ``r_c1_neg``, ``x_sf``,   ``ctl_pass_start``
                     ``x_warm``
despread record      ``d_rec``, in three groups                       the group's preload word (4, 6 or 7) is
                                                                      registered
stage-1 decisions    ``d_dec1``, ``d_c1_neg``                         ``ctl_pass_start``, preload words 4 and 5 of
                                                                      pass B, or the finish of pass A
code states          ``desp_state``, ``resp_state``                   a code step or a preload code word
shared multiplier    stage data of ``m0`` to ``m2``                   the stage before holds a valid lane
===================  ===============================================  =============================================

The DPCCH flags of the shared multiplier belong to the combine's control
group. The ring's 512 written flags are gated in 16 groups of 32 positions
(``g_flag[0]`` to ``g_flag[15]``), and a group is open only in a cycle that
sets or clears one of its flags. The ring stages ``g_stage[1]`` to
``g_stage[5]`` open on their input valid. In an idle cycle in which none of
the paths above is open, every clock gate of the engine is closed, and only
the busy flag and the clock tree up to the gates stay clocked.

The top gates four groups in idle cycles on the pass state of ``top_seq``
(``state`` other than ``IDLE``, from the cycle in which pass A starts to the
end of pass B), ORed with the group's own valid bits and the core reset.
Three more groups are gated on their load enables alone. They are listed in
the following table, with the flops that ran free in release 1.0.1.

============  ======================  =====  ========================================================
Unit          Gate                    Flops  Open, besides the pass state and the reset, while
============  ======================  =====  ========================================================
``u_resid``   ``u_pass_gate``         816    the window holds positions, filter credits remain, a
                                             read, stage or write valid bit is set, a covariance
                                             credit remains, or the drain has ended but is not done
``u_cov``     ``u_pass_gate``         143    the FIFO is not empty, the operand is busy or a product
                                             is valid
``u_solve``   ``u_pass_gate``         942    the solver is not idle or ``rinv_valid`` is 1
``u_bank``    ``g_bank[b].u_gate``,   512    ``read_pending[b]`` is 1, set when bank b was read in
              8 gates                        the cycle before
``u_cfg``     ``u_request_gate``      62     a request is taken (register bus word, solver load and
                                             shift), without the pass state
``u_cfg``     ``u_rdata_gate``        32     a request or an acknowledge is taken, without the pass
                                             state
``u_seq``     ``u_period_gate``       28     a period ends (``PERIOD_LAST`` and ``PERIOD_MAX``),
                                             without the pass state
============  ======================  =====  ========================================================

The 31 gates that ``u_resid``, ``u_cov`` and ``u_solve`` held in release
1.0.1 keep their load enables, with the core reset added. The sample path
(``top_smp`` and the bank writes), the crossbar, the symbol merge and the
flywheel stay on the free-running clock, because samples arrive in idle
cycles too. The ``cfg_clk`` side of ``top_cfg`` is not gated, because its
registers are sources of the crossing. The top holds 61 clock gates,
against 47 in release 1.0.1. The clock trees are built again with the new
gates, and the insertion split of section 7.1 is kept.

7 Floorplan
===========

The die is 4,057 x 3,735 um. The engine's outline follows from an engine
utilization of 52% once routed (cells and macros over the engine's core),
counted on the routed cell area of the engine at ``FINGERS`` = 8, and is
fixed at RTL freeze. The engines take the corners as ``u_engine0``
(south-west, R0), ``u_engine1`` (north-west, MX), ``u_engine2`` (south-east,
MY) and ``u_engine3`` (north-east, R180), each 1,421 x 1,841 um. The
crossbar edge of each faces the center column, and its ports sit over the
620 um of that edge nearest the die's horizontal center line. The channels
between the two west engines and between the two east engines are 37.8 um
(ten rows), and carry the sample and symbol buses. The die's height is that
of two engines, and its width that of two engines and the center column.
The derivation is in the Eddy-PIC floorplan note, section 5. Release 1.1
derives the engine's outline again by the same rule from its smaller cell
area, and the die from the engines, the center column and the channels,
with the arrangement above. The sizes given here are those of release
1.0.1.

The center column is 1,200 um wide, a width set by the top's routing. It
holds the banks in two stacks of four, below and above a crossbar channel
of 1,300 um at mid-height, which spans the engines' port edges so that
their buses run straight into it. Banks are paired so that their pin edges
face shared channels of 100 um, with orientations R0, MX, R0, MX, (crossbar
channel), R0, MX, R0, MX from south to north. The two banks of a pair stand
5.22 um apart, because sign-off reads each bank's array wells as untied and
their NWell spacing rule asks 1.8 um. The bank data registers stand in the
channels, and strips of 208 um beside the stacks carry the banks' buses and
the configuration and scan nets to the crossbar channel. The south end of
the column holds the scan, clock and register port entry.

Inside an engine the SRAMs are placed from the data flow. The two ring SRAMs
stand at the north end beside the ports, facing each other across a 120 um
channel that holds the ring's read-add-write pipeline, with a 200 um strip
between them and the crossbar edge for the port wires and the drain to
``regen_*``. The state SRAM, whose read word feeds logic on both sides of
it, stands at mid-height 60 um off the west edge, with its pins to the
south. The engine routes Metal1 to Metal5 with its grid on Metal5 and
TopMetal1 and its supply pins on TopMetal1. The top routes to TopMetal1
with its grid on Metal5, TopMetal1 and TopMetal2, and joins the engines'
pins from TopMetal2. Metal5 straps cross the SRAMs' Metal4 supply pins.

7.1 Budgets
-----------

The insertion limit of 5.1 ns from the ``clk`` pin to any flop or SRAM is
split as 1.8 ns for the top's trunk to the engine clock pins, 2.8 ns inside
the engine and 0.5 ns in reserve. The top's own registers and the banks are
balanced against the engines' registers, so they share the same 4.6 ns.
Static IR drop of 3% per rail is split as 1.5% for the engine and 1.2% for
the top, with 0.3% in reserve. The engine's port budgets are derived from the top's in the Eddy-PIC
budgets, section 1.

Both levels limit the slew on every clock in every mode, at every corner:
0.5 ns on data paths and 0.25 ns on clock paths. The clock trees are built
to 0.18 ns at the slow corner, because routing and the slow scale raise the
slews of a tree by about a third over its placement estimates. The
clock-path limit is measured on the final layout at every pin of each tree
(buffers, gates, muxes and clock pins), at each corner and in each mode.
Release 1.0.1 had every clock pin within it but the input of the
``cfg_clk`` root buffer, 0.395 ns at the slow corner behind the root's
delay chain (run 033). The delay chain now drives the root through a
buffer of its own, and the root reads 0.055 ns (run 037).
