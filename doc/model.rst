==============================
Eddy-PIC reference model
==============================

The reference model is a bit-exact Python description of the whole Eddy-PIC
block, written from section 4 of the Eddy-PIC specification. It runs pass by
pass in the read and write order of section 2.2 of the specification and
holds the same state as the design: the 4,096-word bank image, the shadow
registers and configuration sets of every engine, each user's frame, code
and estimate state, the per-block stage results, the ring of each pass, and
the top's covariance, solver input, block count and valid bits. It is not
cycle accurate, and every result that leaves the block is a function of the
pass order alone.

1 Files
=======

The model consists of the files listed in the following table. It needs
Python 3 and NumPy only, and gives identical files under every Python 3 and
NumPy 2 on the project's machines.

========================  =====================================================
File                      Contents
========================  =====================================================
``model/eddy_model.py``   receiver, solver, codes, engine vectors, case runner
``model/channel.py``      scenario, uplink transmitter, pulse, noise, register
                          program
``model/gen_cases.py``    the case definitions and the writer of
                          ``tests/cases``
``model/review.py``       design-review demonstrations
``model/test_model.py``   unit tests of the model's pieces
========================  =====================================================

2 Receiver
==========

2.1 Structure
-------------

``Receiver`` is the top, ``eddy_pic``, and holds four ``Engine`` objects of
``FINGERS`` fingers (8 to 14, 8 by default). Samples are taken one line at
a time. The first strobe after a core reset opens block 0, and the flywheel
opens a block at every 512th sample after it. Period m is run once
half-chip 262 of block m+1 is in the bank, because period m reads up to
half-chip 253 of block m+1 and writes up to half-chip 262 of it.

Each period runs its two passes in order. A pass solves the covariance of
the previous pass, builds the 16 broadcast terms, respreads and drains the
respread block, filters and subtracts the joined drain from the bank and
accumulates the new covariance. Only then does it despread, so the despread
of pass B sees the drain of the same pass. Before stage 1 of block m every
engine updates the frame state of its users (specification, section 4.4).

2.2 Options
-----------

The options change the model away from the specification for the review
demonstrations only. The case generator always uses the defaults.

=================  ===========  ===============================================
Option             Default      Alternative
=================  ===========  ===============================================
``taps``           full filter  ``EVEN_TAPS``, the filter without its
                                opposite-phase taps
``estimate_rule``  ``block``    ``latest``, every stage takes its weights
                                from the finger's latest estimate, the rule
                                that R6 shows to mix configurations
``addback``        ``rounded``  ``exact``, the add-back from the unrounded
                                amplitude
=================  ===========  ===============================================

2.3 Readings of the specification
---------------------------------

Where the specification leaves a choice open, the model takes the readings
in the following table.

=====================================  ========================================
Point                                  Model
=====================================  ========================================
respread block not valid               the engines drain zeros, the top writes
                                       no bank word and the pass's covariance
                                       is 0
cfg(n) without a commit                cfg(n-1) without its marks
user state of block b                  updated at the start of pass A of
                                       period b
broadcast terms 4 to 15                real and imaginary part of each upper
                                       term in turn, X01 at 4 and 5, X23 at 14
                                       and 15
shadow register read                   the defined fields, other bits 0
estimate becomes valid                 at the end of a pass in which a stage
                                       of the user ran
stage 1 of a user that waits for a     written as the latest estimate of its
pilot (section 4.4)                    fingers, but the estimate stays invalid
end of the wait for a pilot            an estimate at a pilot symbol, or a
                                       block after m+1 in which the user is
                                       idle. A user idle in block m+1 itself
                                       still waits if it runs in block m+2.
=====================================  ========================================

2.4 Dropped periods
-------------------

The model has no cycle timing, so it cannot tell which periods an overload
drops (specification, section 2.4). The dropped periods are given to
``Receiver`` as ``dropped``, and the model then applies the rules of the
specification to them. The periods that a core reset clears while they wait
are given as ``cleared`` in the same form. The model runs neither, and only
a dropped period is counted. Period numbers restart at 0 with the block count
after every core reset, so a dropped period is named by a pair
``(resets, period)``, where ``resets`` is the number of core resets before
it. A bare period number stands for ``(0, period)``. Every
``OP_RESET_CORE`` and ``OP_RESET_BOTH`` of the register program counts as a
core reset, and the power-on reset does not. For example,
``Receiver(dropped=[2, 5, (1, 2)])`` drops periods 2 and 5 and, after the
first core reset, period 2 again.

The model treats a dropped period m as listed in the following table.

==================================  ===========================================
Point                               Model
==================================  ===========================================
period m                            not run, block m never becomes valid
respread of pass A of period k      valid only when blocks k-2 and k-1 are
                                    both valid
user state at period m+1            the update of section 4.4 for block m
                                    with ``enable`` of cfg(m) and the frame
                                    start and code number of cfg(m+1), then
                                    for block m+1 with cfg(m+1)
marks of cfg(m)                     taken with those of block m+1, and every
                                    user so marked waits for a pilot
weights of pass A of period m+1     from the covariance of pass B of period
                                    m-1, the last pass that ran
weights of pass B of period m+2     from a covariance of 0, because pass A
                                    of period m+2 respreads nothing
configuration of a late period      cfg(m) of its own block, which the model
                                    keeps for the last five strobes
``PERIOD_DROPS``                    counts period m once sample 256 of block
                                    m+2 is in, as period m+1 falls due,
                                    cleared by a core reset, held at 4,095
==================================  ===========================================

The engine finds the drop itself, as the RTL does from ``ctl_period``. A
pass A whose period is two above the previous one steps the frame state
through the block between. ``Receiver`` raises ``ValueError`` for period 0,
which never waits, for two dropped periods in a row and for two cleared
periods before one core reset. ``run`` raises it for a dropped period whose
next period never fell due, and for a cleared period that was not the last
to fall due before the next core reset.

``scripts/overload_replay.py`` holds an overload run to the model. It reads
a run file of the drops, the symbol words sent and the core resets, runs the
case folder with those drops and compares every word in order for each
user. A word of block m-1 or m of a dropped period m fails on its own. When
the file also lists when each period fell due, started and ended, the drop
rule itself is checked. A core reset with a cycle then clears the period
that waits, which the model is given as cleared, and cuts the one that
runs, whose pass-B words may stop early for each user. The file format is
given in the command's help.

3 Channel
=========

A scenario lists users, each as a sequence of segments that start at given
blocks of the sample stream. A segment gives the spreading factor, code
number, gain ratio ``beta``, frame start, pilot mask and values, the paths
(delay in half-chips and complex gain per antenna) and, where needed, forced
DPCCH bits and the finger of each path. DPDCH bits are BPSK on I with
C(SF,SF/4), DPCCH is on Q with C(256,0) and carries the pilots and random
TFCI and TPC bits, the DPDCH amplitude is ``beta``/32 of the DPCCH, and the
complex long code follows section 4.3 of the specification. The chips are
shaped with a raised-cosine pulse of roll-off 0.22 over 64 half-chips each
side, sampled at half-chips, delayed, weighted per antenna and summed.
Complex Gaussian noise of the given power per antenna is added, and each
component is rounded and clipped to [-128, 127]. Every case has its own NumPy
seed.

The transmitter follows the receiver's frame rules, so a segment that keeps
the frame start continues the code, and a new frame start reloads it. A new
frame start of a user that the receiver still runs raises ``ValueError``,
because the receiver would step past it. A block with the user disabled or
a core reset must come before it.

4 Cases
=======

4.1 Register program
--------------------

The register program is derived from the segments. Each change writes the
changed users' four registers and the changed fingers, followed by the
engine's ``COMMIT``, 3 sample lines apart. The last commit of a change is 66
lines before the strobe of the block that the change targets, or the whole
change starts 32 lines after the strobe before it when it is marked early.
``check_program`` rejects a program in which a strobe falls within 64 lines
after a commit, another operation comes within 64 lines of a reset, or two
operations are fewer than 3 lines apart. Reads placed on a reset's own line
are exempt and run right after the reset.

Core resets are placed where no period is running, before period 0 or in
the middle of the gap between the end of one period and the start of the
next. The generator takes the period's length from the cycle budget of the
specification (section 3) and keeps 16 lines clear at both ends of the gap,
which puts the reset at half-chip 175 of a block at F = 8. A size that leaves
no such gap is rejected. ``overload_reset`` is the exception. Its reset
comes 48 lines after period 8 falls due, while period 8 waits and period 7
has at least 16 lines of its pass A to run. The users are programmed again
before a later strobe, because the first strobe after the reset opens
block 0.

4.2 Case list
-------------

The cases that ``gen_cases.py`` writes are listed in the following table.
Every case uses ``FINGERS`` = 8 and only local users 0 and 1 of each engine,
and the scenario rejects any other. Cycles are counted from the first sample
to the end of the tail given in ``params.hex``, at 8 cycles a sample for
``r5_overload`` and ``overload_reset``. Their expected words depend on the
drops of the run, so their ``symbols.hex`` holds none, and the words are
checked by the replay (section 2.4). Their tail of 18,384 cycles lets the
last period wait for the one before it and both run.

The generator predicts the drops with the rule of section 2.4 of the
specification and the cycle budget's period of 5,338 cycles. At 8 cycles a
sample this drops periods 4, 8, 12, 17, 21, 25, 30 and so on, about one in
4.4. In a Verilator run of ``r5_overload`` at 8 cycles a sample, the RTL's
periods from period 2 on took 5,269 to 5,396 cycles, and it dropped periods
4, 9, 13, 17, 21, 26, 30 and so on, 38 in all as the prediction does. The
drops and late periods that the case's changes rely on are those that both
give, and the generator checks the prediction for each. The
``PERIOD_DROPS`` reads of both cases hold at 8 cycles a sample only.

====================  ======  =======  =======  ===========================================
Case                  Blocks  Symbols  Cycles   Content
====================  ======  =======  =======  ===========================================
``workload``          10      942      88,016   8 users, two per engine with one at SF 8,
                                                SF 8 to 256, four paths each, delays 0 to
                                                255
``config``            14      408      120,784  SF change within a frame, new code with a
                                                frame start after a block with the user
                                                disabled, finger moved between users,
                                                SF change committed early in block 10 for
                                                block 11, user release, ``SOLVE`` write
``backpressure``      8       724      74,532   workload traffic with engine 3's users at
                                                SF 8, ``sym_ready`` low for 2,900 cycles
                                                from line 2,975
``symbol_drop``       12      1,256    128,400  workload traffic, ``sym_ready`` low for
                                                24,000 cycles from line 3,063
``reset_core``        10      106      88,016   core reset at line 2,735, reads right
                                                after it, users programmed again
``reset_cfg``         8       208      71,632   controller reset at line 1,836, reads
                                                right after it, SF change later
``reset_min``         10      106      88,016   both resets, controller reset and core
                                                reset, each for 4 cycles
``r1_parity``         6       40       55,248   two users of opposite delay parity
``r3_single``         6       16       55,248   one user without noise
``r4_delays``         6       114      55,248   fingers 0 and 7 at delays 0 and 255
``r5_slot``           12      112      104,400  a whole slot, TFCI and TPC bits of both
                                                signs
``r5_rate``           12      400      104,400  the slot case with engine 1's eight
                                                fingers in use, for sample spacings
                                                below 16 cycles
``r5_drop``           12      184      55,248   r5_rate at 8 cycles a sample with the
                                                RTL's drops of periods 4 and 9, written
                                                into the case, engine 0's user 0
                                                released at block 2 and started again
                                                at dropped block 4
``r5_overload``       168     0        706,512  r5_rate's users at 8 cycles a sample, a
                                                frame start at dropped block 4, changes
                                                taken while late periods 7 and 16 wait,
                                                marks of dropped block 17 before three
                                                blocks without a pilot, a release at
                                                dropped block 30 and an enable at block
                                                31, frame block 149 at dropped block 150,
                                                a new code's frame start at block 13
                                                after a block with the user disabled and
                                                its wrap at dropped block 163, no write
                                                after block 31
``overload_reset``    20      0        100,304  r5_rate's users at 8 cycles a sample,
                                                core reset at line 4,912 while period 8
                                                waits, users programmed again
``eng_smoke``         6       66       55,248   the two users of engine 0 at SF 8 and 256
====================  ======  =======  =======  ===========================================

``frame_wrap`` is written only when it is named, and then as the vectors of
engine 0 alone (section 5), because its samples exceed what the top
testbench holds. It runs one user at SF 32 over 4,120 blocks from its frame
start at block 10, so that the block count reads ``USER_FRAME_0`` again at
block 4,106 while the user is at frame block 46. Its 8,238 passes take
about 700 MB, and ``scripts/frame_wrap.sh`` writes them into the build
folder and runs the engine testbench on them.

5 Engine vectors
================

``--dump DIR`` (or ``Receiver.attach_dump``) writes the vectors of one
engine e into ``DIR/engine<e>``, so that ``eddy_engine`` can be simulated
alone. ``tests/cases/eng_smoke/engine0`` and ``tests/cases/workload/engine0``
hold them for engine 0. The files are listed in the following table. Pass k
counts the passes of the case from 0, pass A of period m being pass 2m.

===================  ===========================================================
File                 Contents
===================  ===========================================================
``events.hex``       one 128-bit event per line, 32 hex digits
``resid_<k>.hex``    4,096 64-bit words, the bank image that the despread of
                     pass k reads, after that pass's drain
``drain_<k>.hex``    768 64-bit words, De(q) of this engine for q = 0 to 767
``symbols.hex``      this engine's symbol words in production order
``debug_<k>.txt``    inverse terms, weights, estimates, DPCCH decision, z and
                     decisions of pass k, one text line each
===================  ===========================================================

The event kind is held in bits [127:124]. The fields of each kind are listed
in the following table, and all other bits are 0.

====  =================  ======================================================
Kind  Event              Fields
====  =================  ======================================================
1     register write     [107:100] local address, [99:68] data
2     strobe             [111:100] block count of the block opened
3     pass start         [111:100] period, [99] ``ctl_desp_valid``,
                         [98] ``ctl_resp_valid``, [97] ``ctl_pass_b``
4     inverse term       [103:100] index, [99:84] term
5     pass end           wait for ``ctl_done`` and the 384 drain beats
====  =================  ======================================================

Every pass is one kind 3 event, 16 kind 4 events in index order and one
kind 5 event. The engine's bank reads during pass k are answered from
``resid_<k>.hex`` and its drain beats are compared with ``drain_<k>.hex``.
``replay_engine`` runs one engine from these files alone and must reproduce
every drain and ``symbols.hex``.

6 Running
=========

The commands are listed in the following table, with the times measured on
one core of the project's machine.

==================================================  ==================================  ======
Command                                             Action                              Time
==================================================  ==================================  ======
``python3 model/gen_cases.py [NAME ...]``           write all cases or the named ones   6 s
``python3 model/gen_cases.py --out D frame_wrap``   write the long case's vectors       40 s
``python3 model/eddy_model.py CASE``                run a case folder and compare its   1 s
                                                    ``symbols.hex`` and reads
``python3 model/eddy_model.py CASE --dump D``       also write engine vectors           1 s
``python3 model/review.py``                         review demonstrations, exit 1 on a  3 s
                                                    failed bound
``python3 scripts/overload_replay.py RUN CASE``     hold an overload run's words to     5 s
                                                    the model with the run's drops
``python3 -m pytest model/test_model.py``           unit tests (needs pytest)           4 s
==================================================  ==================================  ======

7 Review demonstrations
=======================

``review.py`` prints one line per demonstration. The demonstrations and
their bounds are listed in the following table.

=========  ==================================================  ==================================
Name       Demonstration                                       Bound
=========  ==================================================  ==================================
R1         two users of opposite delay parity, no noise,       at least 10 dB more stage-1
           stage-1 cancellation with and without the           cancellation with the taps
           opposite-phase taps
R2         8 users at SF 8 with long codes, the full           stage 2 not above stage 1
           sustained load, symbol error rate of both stages
           against the transmitted bits
R3         one user without noise                              stage-2 decisions equal stage 1,
                                                               stage 2 loses at most 0.5 dB
R4         fingers 0 and 7 at delays 0 and 255                 no wrong symbol, no zero estimate
R5         a slot with decided DPCCH bits of both signs        no wrong DPCCH decision, no
                                                               estimate sign flip
R6         the ``config`` case, with each estimate rule        no stage uses an estimate of
                                                               another configuration or none
R7         ``reset_core`` and ``reset_min``                    first output block is FRAME+1,
                                                               no wrong symbol
COMMIT     SF change committed early in block 10               SF of block 11 is the new one
ADDBACK    finger with h x beta of 0.4 LSB per chip            stage-2 over stage-1 DPDCH sum
                                                               within 0.8 to 1.25
=========  ==================================================  ==================================

The cancellation is the received power over the residual power at
half-chips 16 to 495 of a block, taken once the block before it was
cancelled too. A stage uses an estimate of another configuration when its
weights come from an estimate made before or after a clear of the user that
its own block does not share.

8 Limits
========

The model leaves out everything that depends on cycle timing. It does not
compute ``STATUS``, ``PERIOD_MAX``, ``PERIOD_LAST``, ``LATENCY_b`` or the
engines' ``commit_pending`` and ``symbol_drop``, and it never drops symbols,
so a case must keep ``sym_ready`` within the limit of the interface
document. Dropped and cleared periods are inputs (section 2.4). It assumes that
``SOLVE`` is written only away from pass starts, that no shadow register is
written between a ``COMMIT`` and the strobe that takes it, and that a period
that a core reset cuts while it runs sends none but the first words of its
pass B. A controller reset has no effect on the model. Scan and the test modes
are not modelled.
