==========================
Eddy-PIC interface
==========================

This document specifies what is seen at the ports and registers of the top,
``eddy_pic``, and at the ports of the hardened engine, ``eddy_engine``. Every
number that a testbench needs to verify the design from its ports is given
here or in the Eddy-PIC specification, section 4 (Processing).

1 Top-level ports
=================

The top's ports are listed in the following table. The side is the die edge
at which the pin is placed.

======================  =====  ======  =========  ==========================================
Port                    Dir    Width   Side       Function
======================  =====  ======  =========  ==========================================
``clk``                 in     1       south      core clock, 122.88 MHz
``rst_n``               in     1       south      core reset, active low, taken on ``clk``
``cfg_clk``             in     1       south      controller clock, 50 MHz, asynchronous
``cfg_rst_n``           in     1       south      controller-side reset, active low
``smp_data``            in     64      west       one half-chip sample word
``smp_valid``           in     1       west       ``smp_data`` holds a sample
``smp_block``           in     1       west       the sample is the first of a block
``sym_data``            out    32      east       soft symbol word
``sym_valid``           out    1       east       ``sym_data`` holds a symbol
``sym_ready``           in     1       east       the receiver takes the symbol
``cfg_req``             in     1       south      register request, four-phase
``cfg_we``              in     1       south      write when 1, read when 0
``cfg_addr``            in     12      south      register address
``cfg_wdata``           in     32      south      write data
``cfg_ack``             out    1       south      register acknowledge, four-phase
``cfg_rdata``           out    32      south      read data, valid while ``cfg_ack`` is 1
``test_mode``           in     1       south      1 in the capture and shift modes
``scan_en``             in     1       south      1 in the shift mode
``scan_in``             in     57      south      scan chain inputs
``scan_out``            out    57      south      scan chain outputs
======================  =====  ======  =========  ==========================================

The sample, symbol and scan ports are timed on ``clk``, the register port on
``cfg_clk``. In the functional mode ``test_mode`` and ``scan_en`` are 0.

1.1 Sample port
---------------

The front end drives one 64-bit word per half-chip, with ``smp_valid`` high for
one ``clk`` cycle. At the real rate a word arrives every 16 cycles. The port
has no ready and never stalls. ``smp_block`` is sampled only with
``smp_valid`` and marks the first half-chip of a 256-chip block (512
half-chips). The sample word format is given in the following table, for
antenna ``a`` from 0 to 3.

======================  ==============================================
Bits                    Field
======================  ==============================================
``[16a+7 : 16a]``       in-phase component of antenna ``a``, signed
``[16a+15 : 16a+8]``    quadrature component of antenna ``a``, signed
======================  ==============================================

Every component is an 8-bit two's complement integer. After a core reset,
samples are taken from clk edge 3 (counted as in section 1.4), so a sample
or strobe at edge 1 or 2 is ignored, and only from the first ``smp_block``
onwards. The block timing is a flywheel started by that first strobe:
a block is opened at every 512th accepted sample. A strobe at any other
count is ignored for timing and sets ``STATUS.strobe_off``. A block that the
flywheel opens without a strobe sets ``STATUS.strobe_missing``. Samples must
arrive at least 8 and at most 64 cycles apart. The upper limit keeps the
order of Eddy-PIC specification section 2.2 (rule 1): half-chips 257 to 262
of block b+1 then arrive within 384 cycles of the start of period b, and
the drain of pass B reaches them only after pass A, which takes at least
2,048 cycles. Below about 11 cycles a period at F = 8
takes longer than a block, and whole blocks are dropped by the rules of the
Eddy-PIC specification, section 2.4.

1.2 Symbol port
---------------

``sym_valid`` and ``sym_ready`` form a valid/ready stream. A word moves in
every cycle in which both are 1, and ``sym_data`` is held while ``sym_valid``
is 1 and ``sym_ready`` is 0. Once ``sym_valid`` is 1, it stays 1 until its
word moves or a core reset clears it (section 1.4). The symbol word format is given in the
following table.

============  ==========================================================
Bits          Field
============  ==========================================================
``[15:0]``    soft DPDCH symbol after stage 2, signed
``[20:16]``   symbol index within the block, 0 to 256/SF - 1
``[24:21]``   user, {engine, local user} (engine e serves users 4e and 4e+1)
``[31:25]``   block count modulo 128
============  ==========================================================

Within one user, symbols leave in block order and, within a block, in index
order. The order between users is free. The receiver may hold ``sym_ready``
low, and symbols wait in the engines' queues, which hold 96 symbols each.
Room for a user's block is reserved at the start of pass B, in user order. The
passes never wait for the receiver. When a user's stage 2 starts and its
engine's queue lacks room for all symbols of that user's block, the whole
block of that user is dropped and the engine's ``STATUS.symbol_drop`` is set.
The block tags show the gap. With the queue size stated, no symbol is lost
as long as ``sym_ready`` is low for no more than 3,000 cycles in any 8,192.

1.3 Register port
-----------------

The register port uses a four-phase handshake on ``cfg_clk``. The controller
drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` no later than it raises
``cfg_req``, and holds all four until ``cfg_ack`` is 1. ``cfg_rdata`` is valid while
``cfg_ack`` is 1. The controller then lowers ``cfg_req``, and the block lowers
``cfg_ack``. A new request may be raised once ``cfg_ack`` is 0. One transfer
takes about 12 ``cfg_clk`` cycles.

Reads of addresses that the map does not list return 0, and writes to them
are ignored. What a reset does to a transfer is given in section 1.4.

1.4 Resets
----------

The core reset ``rst_n`` and the controller reset ``cfg_rst_n`` are taken by
two-stage synchronizers on their own clock, ``rst_n`` on ``clk`` and
``cfg_rst_n`` on ``cfg_clk``, at the assertion as well as at the release.
Every register of the block therefore changes only at a clock edge, and
each clock must run while its reset is low. Edges of an assertion are
counted from the fall at the pin: clk edge A1 is the first rising edge of
``clk`` after ``rst_n`` falls, and cfg_clk edge C1 that of ``cfg_clk`` after
``cfg_rst_n`` falls. Edges of a release are counted from the rise at the
pin: clk edge n is the n-th rising edge of ``clk`` after ``rst_n`` rises,
and cfg_clk edge n that of ``cfg_clk`` after ``cfg_rst_n`` rises. The core
logic and the engines enter reset at clk edge A2 and the register port's
``cfg_clk`` side at cfg_clk edge C2. The top's core logic leaves reset at
clk edge 2 and the engines at clk edge 4. A synchronizer can take a fall or
a rise one edge late, which moves every edge that follows from it by one.
The minimum lengths are given in the Eddy-PIC specification, section 6.2.

The outputs in each cycle of a reset, and from its end until the first
transfer of their port, are listed in the following table.

===============  ==============================  ==============================  ==============================
Output           Core reset alone                Controller reset alone          Both resets
===============  ==============================  ==============================  ==============================
``sym_valid``    0 from clk edge A3 until the    unchanged                       0 from clk edge A3 until the
                 first symbol word after the                                     first symbol word after the
                 reset                                                           reset
``sym_data``     0 from clk edge A3 until the    unchanged                       0 from clk edge A3 until the
                 first symbol word after the                                     first symbol word after the
                 reset                                                           reset
``cfg_ack``      0 from the fifth ``cfg_clk``    0 from cfg_clk edge C3 until    0 from cfg_clk edge C3 until
                 edge after ``rst_n`` falls      the first acknowledge after     the first acknowledge after
                 until the first acknowledge     the reset                       the reset
                 after the reset
``cfg_rdata``    unchanged until the first       0 from cfg_clk edge C3 until    0 from cfg_clk edge C3 until
                 acknowledge after the reset     the first acknowledge after     the first acknowledge after
                                                 the reset                       the reset
===============  ==============================  ==============================  ==============================

The fifth edge assumes a controller that lowers ``cfg_req`` at the first
``cfg_clk`` edge at which it sees ``cfg_ack``. A symbol word that moves at
clk edge A3 or earlier is whole and counts as sent. Until cfg_clk edge C2
the register port still works, so it may take a request that the
controller holds into a controller reset, and an acknowledge already on its
way may rise at C1 or C2. A read cut by a core reset returns the register's
value from before the reset, or from after it where the core serves the
request again once the reset has ended. A transfer cut by ``cfg_rst_n`` may
or may not have been performed, and no register other than the one
addressed is written.

No port takes a transfer while the logic behind it is in reset. The sample
port accepts nothing while the core is in reset, and the register port's
timing after a reset is as follows.

* The port takes a request at the first ``cfg_clk`` edge at which
  ``cfg_req`` is 1 and no earlier transfer is still being acknowledged,
  but not before cfg_clk edge 6 after a controller reset.
* The core serves the request at the third ``clk`` edge after both the port
  has taken it and clk edge 2 of a core reset has passed, or at the fifth
  for an engine's register.
* ``cfg_ack`` rises at the third ``cfg_clk`` edge after the core serves.

These are the earliest edges, and after a reset the design meets them
exactly in simulation. A synchronizer can resolve one cycle late, so
``cfg_ack`` may rise up to two ``cfg_clk`` cycles later. A transfer is still
being acknowledged until its acknowledge has returned low through the
crossing, so a request raised as soon as ``cfg_ack`` is 0 is taken at the
second, third or fourth ``cfg_clk`` edge after the edge at which ``cfg_ack``
falls, by the phase of the clocks. The rules hold for a request held
through the reset and for one raised in the first ``cfg_clk`` cycle after it.
A request held through a core reset alone was taken before the reset ended,
so it is served at clk edge 5 for a top register.

A read served after a core reset, alone or with the controller reset,
returns the register's reset value (section 2) until a write or the core's
own traffic changes it. ``BLOCK_COUNT`` keeps its reset value until the first
block strobe, ``PERIOD_LAST`` and ``PERIOD_MAX`` until period 0 has ended,
and ``LATENCY_b`` until the engine's first read of bank b has returned. A
controller reset alone changes no register, so a read after it returns the
value that a read before it would have.

2 Register map
==============

The 12-bit address is decoded as follows. ``cfg_addr[11:10]`` = 0 selects the
top's registers, and ``cfg_addr[11:10]`` = 1 selects engine ``cfg_addr[9:8]``,
whose local address is ``cfg_addr[7:0]``. Bits outside a register's listed
fields read as 0, and a read of ``COMMIT`` returns 0.

2.1 Top registers
-----------------

The top's registers are listed in the following table. RW registers reset to
the value shown. W1C bits are cleared by writing 1.

=========  ================  ====  ====================================================  ===========
Address    Name              Type  Fields                                                Reset
=========  ================  ====  ====================================================  ===========
``0x000``  ``ID``            RO    [31:16] 0xED1C, [15:8] FINGERS, [7:0] 1
``0x001``  ``SOLVE``         RW    [14:0] ``load`` (diagonal loading), [19:16]           0x0006_0400
                                   ``rshift`` (covariance shift)
``0x002``  ``BLOCK_COUNT``   RO    [11:0] count of the block opened last                 0
``0x003``  ``STATUS``        W1C   [0] ``strobe_off``, [1] ``strobe_missing``,           0
                                   [2] ``overrun``, [3] ``fifo_overflow``
``0x004``  ``PERIOD_MAX``    RO    [13:0] most cycles that one period's two passes       0
                                   took since the core reset
``0x005``  ``PERIOD_LAST``   RO    [13:0] cycles of the last complete period, from       0
                                   pass A's start to pass B's end
``0x006``  ``PERIOD_DROPS``  RO    [11:0] periods dropped since the core reset,          0
                                   held at 4,095
=========  ================  ====  ====================================================  ===========

``STATUS.overrun`` is set when a period falls due while the one before it
still runs, and ``PERIOD_DROPS`` counts the periods that waited too long and
never ran. Each dropped period m costs the symbols of blocks m-1 and m, and
the block count in the symbol words shows the gap (Eddy-PIC specification,
section 2.4).

A read returns the value that the register holds at the ``clk`` edge at
which the core serves it (section 1.4). Counted from the ``clk`` edge t at
which the sample port takes the sample that causes a change,
``BLOCK_COUNT`` and ``PERIOD_DROPS`` change at edge t+1, so a read served at
edge t+2 or later returns the new value. The ``STATUS`` bits are set at edge
t+2 and read as set from edge t+3. ``PERIOD_LAST`` and ``PERIOD_MAX``
change at the edge at which pass B ends and read the new value from the
next edge. A ``STATUS`` bit that is set in the cycle of a write that clears
it stays set.

``SOLVE`` is read by the solver at the start of every pass. A write takes effect
at the next pass that starts at least 4 cycles after the core performs it.
``rshift`` must keep R(i,i) / 2^``rshift`` at or below 16,383 for the
strongest residual expected, or the loaded matrix is not positive definite
and the weights are wrong (Eddy-PIC specification, section 4.12). The
updated residual lies within ±127, so R(i,i) is at most 256 x 2 x 127^2 =
8,258,048, and ``rshift`` 9 holds for every input. The reset value 6 holds
while a residual component stays below about 45 rms (mean power 2,048).

2.2 Engine registers
--------------------

Engine registers are shadow registers unless marked otherwise. A write
changes only the shadow copy, which is also what a read returns. Writing
``COMMIT`` marks the shadow set, and the next block opening, by a strobe or by
the flywheel, copies it into the set for the block that it opens (Eddy-PIC
specification, section 4.9).
F is ``FINGERS``, and u is a local user from 0 to F/4 - 1 (rounded down).

=================  ================  ====  ================================================
Local address      Name              Type  Fields
=================  ================  ====  ================================================
``0x00 + f``       ``FINGER_f``      RW    [7:0] ``delay`` in half-chips, [9:8] ``user``,
                                           [15] ``enable``
``0x40 + 4u``      ``USER_CTRL_u``   RW    [2:0] ``sf_code`` (SF = 8 x 2^code, 0 to 5),
                                           [7:4] ``zshift``, [15:8] ``beta`` (Q3.5),
                                           [31] ``enable``
``0x41 + 4u``      ``USER_CODE_u``   RW    [23:0] long scrambling code number
``0x42 + 4u``      ``USER_PILOT_u``  RW    [9:0] pilot mask, [25:16] pilot values
``0x43 + 4u``      ``USER_FRAME_u``  RW    [11:0] block count at which an idle user's
                                           frame starts
``0x80``           ``COMMIT``        WO    any value: take the shadow set at the next
                                           block opening
``0x81``           ``STATUS``        RW    [0] ``commit_pending`` (RO), [1] ``symbol_drop``
                                           (W1C)
``0x90 + b``       ``LATENCY_b``     RO    [3:0] least and [11:8] most request-to-data
                                           distance seen on bank b, in cycles
=================  ================  ====  ================================================

All shadow registers reset to 0. ``LATENCY_b`` resets to 0xF in [3:0] and 0
in [11:8]. ``sf_code`` values 6 and 7 act as 5. A ``beta`` of 32 is a gain ratio
of 1.0. Bit i of the pilot mask is 1 when DPCCH symbol i of a slot is a pilot,
and bit i of the pilot values gives that pilot (1 for +1, 0 for -1).

A running user keeps its frame whatever ``USER_FRAME_u`` holds, and a new
``USER_CODE_u`` takes effect at its next frame start. To move the frame, the
controller disables the user for at least one block and then enables it
again with the new ``USER_FRAME_u`` (Eddy-PIC specification, section 4.4).

3 Engine ports
==============

The engine's ports are listed in the following table. All are timed on
``clk``, and all outputs come from registers. Every port sits on the
crossbar edge except the scan ports, which sit at the same end of it.

=====================  =====  =====  =====================================================
Port                   Dir    Width  Function
=====================  =====  =====  =====================================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronized core reset from the top
``test_mode``          in     1      test mode
``scan_en``            in     1      scan shift enable
``scan_in``            in     12     scan chain inputs
``scan_out``           out    12     scan chain outputs
``eng_id``             in     2      engine number, tied at the top
``ctl_strobe``         in     1      a block strobe opened block ``ctl_block``
``ctl_block``          in     12     count of the block opened last
``ctl_pass_start``     in     1      a pass starts
``ctl_pass_b``         in     1      the pass is pass B (with ``ctl_pass_start``)
``ctl_period``         in     12     period index m of the pass
``ctl_desp_valid``     in     1      the despread block may be processed
``ctl_resp_valid``     in     1      the respread block may be respread
``ctl_slot``           in     3      slot counter for the bank rotation
``ctl_done``           out    1      the engine has finished its despread of the pass
``rinv_valid``         in     1      ``rinv_data`` holds one inverse term
``rinv_index``         in     4      which term
``rinv_data``          in     16     the term, signed
``bank_req_valid``     out    1      bank read request
``bank_req_addr``      out    12     half-chip address h
``bank_rsp_valid``     in     1      bank read data
``bank_rsp_data``      in     64     the sample word at h
``regen_valid``        out    1      a drain beat is offered
``regen_ready``        in     1      the top takes it
``regen_data``         out    128    positions q ([63:0]) and q+1 ([127:64])
``reg_valid``          in     1      register access
``reg_write``          in     1      write when 1
``reg_addr``           in     8      local address
``reg_wdata``          in     32     write data
``reg_ack``            out    1      access done, one cycle
``reg_rdata``          out    32     read data, valid with ``reg_ack``
``sym_valid``          out    1      symbol stream valid
``sym_ready``          in     1      symbol stream ready
``sym_data``           out    32     symbol word, format as at the top
=====================  =====  =====  =====================================================

3.1 Pass control
----------------

``ctl_strobe`` is a one-cycle pulse in the cycle in which ``ctl_block`` takes
the count of the block that a strobe (or the flywheel) has just opened.
``ctl_pass_start`` is a one-cycle pulse. With it, ``ctl_pass_b``,
``ctl_period``, ``ctl_desp_valid`` and ``ctl_resp_valid`` are valid and are held
until the next pass starts. In pass A of period m the despread block is m
and the respread block is m-2. In pass B they are m-1 and m. The engine
raises ``ctl_done`` one cycle after it has stored the last decision of the
pass and the preload of the state SRAM has ended (when the despread block
is not valid, one cycle after the preload, whose length the Eddy-PIC
specification gives in section 5.6), and holds it until
the cycle after the next ``ctl_pass_start``. Passes alternate A and B, and
the first after a core reset is a pass A. ``ctl_period`` of a pass A is
that of the pass B before it plus one, or plus two when the top has dropped
the period between (Eddy-PIC specification, section 2.4). The top starts the next
pass only after every engine's ``ctl_done`` and its own drain are complete.

3.2 Inverse covariance broadcast
--------------------------------

After each solve, the top sends the 16 terms in index order, one a cycle,
before any engine may start its despread. The broadcast follows
``ctl_pass_start``, and an engine drops a term that arrives before it. The order is the real diagonal
X00, X11, X22, X33 (indices 0 to 3), then X01 real at index 4 and imaginary
at 5, X02 at 6 and 7, X03 at 8 and 9, X12 at 10 and 11, X13 at 12 and 13, and
X23 at 14 and 15. The lower terms are the
conjugates of the upper ones. Index 15 is the last.

3.3 Bank reads
--------------

``bank_req_valid`` and ``bank_req_addr`` are the engine's request register. In
a cycle with ``bank_req_valid`` at 1, ``bank_req_addr[3:1]`` must equal
(``ctl_slot`` + 2 x ``eng_id``) mod 8, where ``ctl_slot`` is the value on that
input in the same cycle. The engine therefore owns one bank in each cycle,
and the four engines never meet on a bank. ``bank_rsp_valid`` and
``bank_rsp_data`` come from the top's return register exactly 4 cycles after
the request cycle, and the engine's data register takes them one cycle
later, so the bank latency is 5 cycles for every bank.

3.4 Drain
---------

In every pass each engine offers exactly 384 beats, with positions q = 0, 2,
..., 766 of the respread block in increasing order. A position that the
respread did not write reads as 0. The top takes a beat from all four
engines in the same cycle (it raises ``regen_ready`` at all four only when
all offer a beat), so the streams stay joined by position. Position words
have the sample word format.

3.5 Register bus
----------------

``reg_valid`` is a one-cycle pulse, and the engine answers with ``reg_ack`` in
the next cycle. A new access may follow in the cycle after ``reg_ack``, except
after a write to ``COMMIT``, which the engine copies into its state SRAM in
the 8 cycles that follow it. No access may come in those cycles. The top's
register crossing spaces the accesses to one engine further apart than that.

3.6 Symbols
-----------

The engine's symbol stream has the top's valid/ready rules. The top merges
the four streams round robin, one word a cycle.
