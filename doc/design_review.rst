==============================
Eddy-PIC design review
==============================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
cases S1 to S4, a review of the signed-off layout at ``FINGERS`` = 12
added C1 to C7, a review of release 1.0 added D1 to D4, and a review of the
release 1.1 change (idle clock gating and block state in the state SRAM)
added P1 to P5. Each finding below has the case that fails, its severity,
the fix now in the Eddy-PIC specification (or the reason for none), and the
test or run that covers it. The status of each test is kept in the runs/
records and the README.

1 Findings
==========

The findings of these reviews are listed in the following table.

=====  ===============================================  ========  ==================================================  ==============================================
ID     Failing case                                     Severity  Fix                                                 Covered by
=====  ===============================================  ========  ==================================================  ==============================================
R1     Users at delays 10 and 11: regenerated chips     serious   ``top_resid`` adds the opposite phase through       model demonstration (residual power after
       land only on the finger's own half-chip                    the half-chip raised-cosine taps at offsets 1,      stage 1 at least 10 dB below the uncancelled
       phase, so about half of all user pairs get                 3, 5 and 7, and extends the update by 7             case, with and without the taps); bench run
       no cancellation.                                           positions at both ends (specification 4.10).        ``r1_parity``
R2     One code generator per user can't serve the      serious   Each user has a running state for the despread and  bench run ``workload`` (SF 8 and long codes on
       despread and the respread, which work on                   one for the respread, and block-start states for    all users, bit-exact over four periods)
       blocks 256 to 512 chips apart.                             the three blocks in flight (4.3, 4.4).
R3     One user without noise: stage 2 sees a           serious   Each finger adds its own stage-1 term back before   bench run ``r3_single``; model demonstration
       residual without its own signal, gives a zero              estimation and combining (4.5).
       estimate and undoes the cancellation.
R4     A finger at delay 255 reads half-chip 253 of     serious   Period m starts after half-chip 256 of block m+1    bench run ``r4_delays`` (delays 0 and 255)
       block m+1 about 4,048 cycles after its                     is accepted (2.1), and the read and write order is
       strobe, before it is written.                              fixed (2.2).
R5     A TPC symbol of -1 taken as a pilot gives        serious   Per-user pilot mask and values by slot position;    bench run ``r5_slot`` (a whole slot with TPC
       h = -h, and the stage-1 change doubles the                 a non-pilot DPCCH symbol is removed by its          symbols of both signs)
       user in the residual.                                      decision (4.7).
R6     Registers read live: an SF change at a strobe    serious   Shadow registers, commit at a strobe, and one       bench run ``config`` (SF, code and finger
       makes stage 2 of block m use the new SF                    configuration per block kept for its stage 2 and    assignment changed mid-traffic)
       against stage-1 terms made with the old one.               both respreads; symbol words carry block and user
                                                                  tags (4.9).
R7     No warm-up after a core reset: period 0          serious   Block valid bits, warm users only respread and      bench runs ``reset_core``, ``reset_min``;
       respreads never-written state, and X enters                send (2.3, 4.4); weights from the diagonal loading  four-state simulation after reset
       the covariance loop in four-state simulation.              alone until a covariance exists (4.12).
R8     Four chains of 1,200 flops hold 4,800, and the   minor     Chains of about 1,000 flops at most. The engine     scan flush simulation through every chain;
       engine has about 5,200 flops at 12 fingers.                as built holds about 9,200 flops at 8 fingers in    floorplan check of chain lengths in CI
                                                                  twelve chains, and the top nine (6.3).
R9     The drain tail uses all four top bank slots,     minor     16-word sample FIFO with priority over the drain;   bench check that ``STATUS.fifo_overflow`` stays
       and samples arrive every 16 cycles with no                 ``regen_ready`` holds the engines (5.2).            0 in every run
       ready.
R10    An IR split of 1.5% and 1.5% leaves no           minor     Engine 1.5%, top 1.2%, 0.3% held (7.1).             sign-off ir at both levels, and the sum
       reserve.
R11    The cycle table's figure at F = 14 was wrong.    minor     Table recomputed with the solver, weights and       ``FIGURE block_cycles`` from the workload
                                                                  drain terms (3).
R12    With 128-bit weights the state SRAM is 91%       minor     Budget line added; estimates packed four antennas   specification 3.1; workload at SF 8
       busy at SF 8.                                              to a word (3.1).
R13    TopMetal1's legal pitch is 3.28 um, not 2.28,    minor     Floorplan uses 3.28 um (7).                         global route of the top with no overflow
       so about 239 tracks cross a bank.
S1     A commit during block 10 takes effect at the     serious   The set taken at the strobe opening block n first   bench run ``config`` (commit during block 10,
       strobe opening block 11, but stage 1 of block              serves stage 1 of block n, and up to two waiting    SF first changed in block 11); model check
       10 starts 4,096 cycles later and despreads it              sets are held until their periods start (4.9).
       with the new SF.
S2     The receiver holds ``sym_ready`` low for         serious   The passes never wait for the receiver. Each        bench runs ``backpressure`` (a stall within the
       several blocks; a full symbol queue stalls                 engine queue holds 96 symbols; a user's block       limit loses nothing) and ``symbol_drop`` (an
       the passes, which the strobe can't wait for.               that doesn't fit is dropped whole and               24,000-cycle stall drops whole user blocks only,
                                                                  ``STATUS.symbol_drop`` is set (interface 1.2).      sets the flags and keeps the rate)
S3     After a core reset or a late commit nothing      serious   Each user's frame starts at a programmed block      bench run ``reset_core`` (reprogramming after a
       ties the long code to the radio frame, so the              count, and a core reset leaves every user idle      core reset, frame start on the block count)
       code restarts at the wrong phase.                          until it is programmed again (4.4, 6.2).
S4     The ring holds 8 bits per component; a weak      serious   Each amplitude is rounded once to the ring's scale  model check with h x a = 0.4 LSB; bench run
       finger with h x a = 0.4 LSB per chip rounds to             (the sample LSB), and the same rounded value is     ``r3_single``
       0 in the respread but is added back at full                respread, changed and added back (4.5, 4.8).
       value in stage 2.
C1     The engine synthesizes to 44,700 cells at 12     serious   ``FINGERS`` is 8, the value nearest the planned     run 024 (38,846 cells); every bench run
       fingers against a plan of 16,000, while the                size, with two users an engine and eight a sector;  bit-exact against the model at eight users in
       requirements set the sizing parameter to the               the planned sizes are corrected to the measured     both simulators (run 023)
       value nearest the planned size.                            ones (1.1, 3).
C2     The engine routes at 48.4% against its 52%       minor     The outline follows from the growth measured at     runs 024 and 028 (52.2% routed); the targets
       target, since its outline allowed 15% growth               F = 8 (3.7%), and the band is narrowed to 52 +/-    script and the floorplan check
       for the tree and repair and about 5% came.                 1 points (floorplan note 5.1).
C3     The engine's logic clusters at the port end      minor     The ring pair stands beside the ports and the       run 024 (ring pair 712 and 729 um from the
       and its SRAMs stand at the far corner, so the              state SRAM at mid-height off the west edge, and     drain ports against 2,689 and 2,349; state
       drain, respread writes and state read word                 cells spread at a density of 0.50 (7; floorplan     registers 234 um from their loads against 388)
       cross the partition.                                       note 5.2).
C4     About 600 um at each end of the top's centre     minor     The engine's aspect and the column's width are      run 025 (die 4,056.96 x 3,734.64 um, 17.6%
       column hold no cells, because the die's height             chosen together; the column stays 1,200 um for      smaller; about 300 um sparsely used at the
       follows the engines and not the column.                    routing (7; floorplan note 5.3).                    north end)
C5     The kit's extra DRC rules never judged the       minor     A configuration of each level with the extra rules  runs 026 and 030
       final layouts: a release run of over 10,000                runs on the released GDS; the working runs leave
       cells leaves them out.                                     them out with that reason.
C6     The README's block rate and bank latency come    minor     ``scripts/netlist_bench.sh`` runs the bench on the  run 027 (``FIGURE`` lines on the routed
       from the RTL only.                                         routed netlists of both levels.                     netlists)
C7     The top's control mutants sit exactly on their   minor     A bench check of the drop flag in pass A, and       runs 023 and 029; the draw still
       bar (14 of 20).                                            cases that try engine 0's flag clear and a period   gives 14 of 20 in some runs (run 030)
                                                                  length with bit 3 set.
D1     The top's control mutants sit on their bar       minor     Checks added to the bench: case steps that move     run 031 (16 of 20 at the top in the draws of
       (14 of 20) whenever the draw holds the                     fingers and lend one to another user, a sweep of    seeds 0, 2 and 3); survivors without a test in
       ``seg_s`` mutant, and six survivors of the                 the shadow registers, a closing core reset, the     section 3
       release draw have neither a test nor a                     engines' turn after a stall and the period bound.
       reason.                                                    Each other survivor has a written reason.
D2     The read-back compared each GDS's top cell       minor     The read-back holds every LEF pin rectangle to      run 032 (the good run passes, the bad run fails
       and box with its LEF only, so a pin moved in               metal and a label of its name, and every open       on a pin moved 10 um and a 15 x 10 um
       the engine's LEF, or a TopMetal1 shape that                layer to the LEF's pins and obstructions.           TopMetal1 box)
       the LEF leaves out, passed it.
D3     Run 025's column path ran at slews of 1.1 to     minor     None in release 1.0.1. Proposed for the next        run 033 (slews at both corners, the 200 worst
       1.5 ns with no transition limit, and the                   layout: data slew 0.5 ns, clock slew 0.25 ns, the   endpoints of each level against sign-off)
       layout tool read it 0.37 ns kinder than                    layout tool's slow capacitance times 1.12 and a
       sign-off, so a flat 0.45 ns repair margin                  repair margin of 0.05 ns.
       stood in for correlation.
D4     The engine holds 9,252 flops, and its 3,316      minor     None in release 1.0.1. Proposed for the next        run 034 (cells, flops and power by unit, and
       flops behind no clock gate clock through the               release: idle gating of those flops and the state   the engines' idle cycles in the workload)
       2,867 idle cycles of each period, about 20 of              moved into the state SRAM, for an engine of 24 mW
       the engine's 33.5 mW.                                      and 44,000 cells.
P1     Idle gating stops the symbol stream. With        serious   The symbol path (queue read, its state SRAM access  bench run with ``sym_ready`` low across a pass
       ``sym_ready`` low at the end of a pass B, or               and the ``sym_*`` register) has an enable of its    end, on the RTL and the routed netlist; locked
       eight SF 256 words decided together at its end,            own, open while the queue holds a word or           runs ``backpressure`` and ``symbol_drop``
       the pass end closes the queue's gate with                  ``sym_valid`` is 1 (6.4).
       ``sym_valid`` at 1. The top then takes the same
       word in every cycle until the next pass, or the
       queue waits 2,867 cycles and drops blocks that
       release 1.0.1 sent.
P2     The pass end closes gates with pipelines full.   serious   A group's enable is the busy flag ORed with the     bind checker that no stage-valid bit is set
       With the last despread request at T and the                group's own stage-valid bits, and the flag clears   while its group's gate is closed; locked
       pass end taken at T+1 to T+5, the bank and                 only after ``ctl_done`` once every pipeline of the  bench, bit-exact, at both levels and on the
       engine data registers don't load. The last                 engine has drained (6.4).                           routed netlists
       finger-chips, symbol, estimate and ring write
       and the drain tail are lost, and valid bits
       frozen in closed groups fire in the next pass.
P3     A commit at a strobe in idle cycles is lost.     serious   The commit copy and its state SRAM writes have an   reset runs with an access in the first cycle
       After a core reset the registers are written               enable of their own, open while a commit is         after each reset, and a commit in the first
       and committed, and strobes S0 and S1 come                  pending or being copied. A set not written since    strobes after a core reset; locked runs
       before any pass. The copy into the waiting set             the core reset reads as 0 (5.6, 6.4).               ``reset_core``, ``reset_min`` and ``config``
       and its state SRAM write, gated by the busy
       flag, never happen, and the first block runs
       with a configuration word that was never
       written.
P4     The state moved into the state SRAM does not     serious   About 1,050 bits in 26 words, with ``d_rec`` and    every bench run, bit-exact (``reset_core``,
       fit and is not ready at the pass start. 17                 ``r_rec`` kept in flops. A preload at each pass     ``reset_min`` and ``config`` among them);
       words hold 1,088 bits against the 1,400                    start reads the respread's code states first, the   ``FIGURE block_cycles``; run 036 (state probe
       stated, and the single-port SRAM gives the                 respread and the weights wait for it, and the       of the workload)
       respread's first code state in cycle 2 and                 cycle and access tables count it (specification
       the last word about cycle 20.                              3, 3.1 and 5.6).
P5     Six chains per engine, as the plan kept them,    minor     Chains rebalanced from the new flop count: twelve   scan flush of every chain of the routed
       would hold 1,367 flops each at 8,200 flops,                engine chains of at most 684 flops, 27.36 us a      netlists
       against about 1,000.                                       load at 25 MHz (6.3).
=====  ===============================================  ========  ==================================================  ==============================================

2 Points settled in the specification
=====================================

The plan left three points open, which the specification settles as
follows. ``sym_ready`` may stay low for up to 3,000 cycles in any 8,192
without loss, and beyond that a user's block is dropped whole (interface
1.2). An early or late strobe is ignored for timing and flagged, and a
missing one is replaced by the flywheel and flagged (interface 1.1). Each
reset must stay low for at least 4 cycles of its own clock (specification
6.2).

The plan of release 1.1 left four points open, which the specification
settles in its sections 3 and 5.6. The reservation of queue room at the
start of pass B reads each record's SF and warm bits in that cycle, so
these bits stay in flops. A commit is copied within 16 cycles of its
strobe, and cfg(n) is the shadow set as it stood in the strobe's cycle.
Moved state that has not been written since a core reset is never used,
and every configuration set reads as 0 until the first commit. The
respread waits only for its own code states, so that a period at F = 8
stays within the 5,338 cycles that the locked testbench cases allow.

3 Mutants without a test
========================

The sign-off's mutant check was run at seeds 0, 2 and 3 at both levels
(run 031), and at seed 0 at the engine once its state had moved into the
state SRAM (run 036), whose numbers the engine's seed-0 rows give. Every survivor that changes no specified state or output within
a bench run is listed in the following table with its reason. A mutant is
named by its level, its number and, in parentheses, the seed of its draw.
"Ports equal" means that a copy of the RTL with the mutant put in by hand
gave, over all twelve runs, the same changes on every output of the four
engines (qualified by their valid signals) and of the top as the RTL
without it. A place is the file and line that the sign-off gives.

===========  =========================  ==============================  ====================================================  ==================================
Mutant       Place                      Change                          Why no bench run shows it                             What a test would need
===========  =========================  ==============================  ====================================================  ==================================
top 7 (0)    rtl/eng_chest.sv:52        bit 64 of tail_c stuck at 0 in  Bit 4 of one term moves zc by at most 16 weight       a non-pilot DPCCH symbol of an
                                        engine 0's DPCCH decision sum   units, so only a non-pilot DPCCH decision that close  engine-0 user whose zc lies within
                                                                        to 0 can flip. Ports equal in all twelve runs.        that margin of 0
top 17 (0)   rtl/eddy_reset_sync.sv:16  stage 2 of engine 1's reset     Engine 1 enters reset at the next clk edge instead    a view of engine 1's registers in
                                        synchronizer never reset        of at once. A reset lasts at least 4 clk cycles with  the first cycle of a core reset
                                                                        the clock running, so every flop of the engine is
                                                                        cleared before the release, which is unchanged.
top 18 (0)   rtl/eddy_clock_gate.sv:13  clock inverted at the gate of   The registers load half a cycle early from inputs     a timed simulation of the netlist
                                        h1 and g1 in engine 2's         that are stable through the cycle. Cycle-based
                                        despread                        simulation loads the same values.
top 29 (0)   rtl/eng_code.sv:108        engine 0's block-start code     A start state is read only after a frame start has    a read of a start state before any
                                        states never reset              loaded it.                                            frame start, which the design
                                                                                                                              never makes
top 92 (0)   rtl/eng_seq.sv:495         pass_b stuck at 1 where engine  The end of a pass A also loads c2_neg. Only the       a pass A whose respread outlasts
                                        3 loads c2_neg                  respread of pass A reads it, once a segment, and its  its despread
                                                                        last segment loaded at least 235 cycles before the
                                                                        despread ended, in every pass A of every run. Ports
                                                                        equal in all twelve runs.
top 95 (0)   rtl/eddy_sync.sv:16        stage 1 of the request          Stage 1 keeps sampling during a core reset, so a      an acknowledge latency after a
                                        synchronizer never reset        request held across the reset is acknowledged 2 clk   core reset in the interface
                                                                        cycles sooner, with the same data. The interface
                                                                        gives no latency for that case.
top 100 (0)  rtl/eng_seq.sv:376         seg_s == 6'd32 stuck at 0       After the idle last segment the count stays at 32     the request address judged while
                                        where engine 1 counts segments  instead of 33 until the next despread loads 0. It     no request is valid, which the
                                        (drawn in some runs)            reaches only bank_req_addr while bank_req_valid is    interface leaves open
                                                                        0, and the address of a bank that is not enabled.
top 104 (0)  rtl/top_solve.sv:175       last_issue stuck at 0 where     The solver repeats the 16 terms until the next pass   a count of the terms at an
                                        the solver leaves its           start. The engines' term registers take the values    engine's inverse port, which only
                                        broadcast                       they already hold, and a term in the pass-start       an engine-level bench sees
                                                                        cycle does not complete a broadcast. Ports equal in
                                                                        all twelve runs.
top 107 (0)  rtl/top_cfg.sv:73          hold_wdata loaded in every      The controller holds cfg_wdata until cfg_ack (Eddy-   a controller that breaks the hold
                                        cfg_clk cycle                   PIC interface, section 1.3), and the core takes the   rule, for which no document
                                                                        held data before it acknowledges, so held and live    defines a result
                                                                        data agree whenever they are used.
top 5 (2)    rtl/eng_seq.sv:367         P_LOAD matched as P_IDLE where  seg_f is already 0 at every P_LOAD, because a         none, the load is redundant
                                        engine 0 clears seg_f           despread ends with it at 0 and a reset clears it.
top 18 (2)   rtl/eddy_sram_ring.sv:40   port B of engine 0's upper      Port B's read data are not used in a cycle in which   a use of port B's data in a write
                                        ring SRAM reads while it        it writes (Eddy-PIC specification, section 5.3).      cycle, which the ring never makes
                                        writes                          Ports equal in all twelve runs.
top 22 (2)   rtl/top_bank.sv:29         bank data registers never       Each register loads its bank's output in every        a view of the bank data registers
                                        reset                           cycle, and its data leave only with a read's valid    during a reset
                                                                        bit.
top 28 (2)   rtl/eng_seq.sv:451         engine 1's despread record      The records load at every pass start, before any      a use of a record before the first
                                        never reset (its sf field)      use.                                                  pass
top 94 (2)   rtl/eng_combine.sv:305     push_data loaded in every       The symbol word is the same when the queue takes it.  a change of the word's fields
                                        cycle in engine 2               Ports equal in all twelve runs.                       between D_SHIFT and the grant
top 101 (2)  rtl/eng_weight.sv:51       term 11 of engine 1 loads       Outside the broadcast the index passes 11 only while  weights formed between a solver
                                        whenever rinv_index is 11       the solver loads, and the broadcast writes term 11    load and its broadcast, which the
                                                                        again before the weights start. Ports equal in all    sequence never allows
                                                                        twelve runs.
top 104 (2)  rtl/eng_chest.sv:68        engine 1's m0_en never reset    It loads in every cycle from an input that is 0       a core reset with the clock
                                                                        during a reset, so the clock clears it before the     stopped, which the specification
                                                                        release.                                              does not allow for
top 107 (2)  rtl/top_cov.sv:194         covariance group 1 clocked      The extra loads changed no covariance term. Ports     a product that reaches group 1
                                        while prod_phase points into    equal in all twelve runs.                             without a valid position
                                        it, valid or not
top 2 (3)    rtl/eng_seq.sv:234         engine 2 reads user 1 as warm   User 1 then despreads in stage 2 of its first, cold   a user whose decisions in its
                                        for the stage-2 despread        block. Nothing is sent, and its stage-2 estimate      third block depend on which of two
                                                                        becomes the latest. Engine 2's bank requests change,  estimates of the same channel is
                                                                        and the top's ports are equal in all twelve runs.     used
top 7 (3)    rtl/top_solve.sv:187       cov_clear taken without ~start  A pass never starts in the cycle in which the solver  a pass start during the solver's
                                                                        loads its last term, because passes start only after  load
                                                                        the broadcast. Ports equal in all twelve runs.
top 8 (3)    rtl/top_xbar.sv:78         bit 0 of the bank number        The owner is used only for banks that an engine       none, the bit is redundant
                                        inverted in the owner formula   owns, where b - slot + 1 is even, so bit 0 is lost
                                                                        in the shift. Ports equal in all twelve runs.
top 24 (3)   rtl/eddy_reset_sync.sv:27  controller reset inverted       The path is used only in the capture and shift        a functional check in the scan
                                        while test_mode is 1            modes.                                                modes
top 27 (3)   rtl/top_resid.sv:207       saturated filter output of 255  Results differ only where r exceeds 255 and the       a case whose regenerated sum
                                        becomes 223                     residual is above 96. Ports equal in all twelve       passes 255 where the residual is
                                                                        runs.                                                 above 96
top 30 (3)   rtl/eng_seq.sv:173         engine 2 reads user 1 as        est_valid of an enabled user that neither runs nor    none, the read is redundant
                                        running where it forms n_valid  starts its frame is always 0, so n_valid is
                                                                        unchanged.
top 32 (3)   rtl/eng_seq.sv:451         engine 3's respread record      The records load at every pass start, before any      a use of a record before the first
                                        never reset                     use.                                                  pass
top 91 (3)   rtl/eng_despread.sv:243    engine 3's accumulator head     Outside a segment its input is its own value. Ports   none, the clock gate only saves
                                        clocked in every cycle          equal in all twelve runs.                             power
top 94 (3)   rtl/eng_state.sv:101       engine 2 grants an estimate     The weights (before the despread) and the estimates   overlapping weight and estimate
                                        write over a weight access      (after it) never ask for the state SRAM in the same   phases, which the sequencer never
                                                                        cycle. Ports equal in all twelve runs.                makes
top 104 (3)  rtl/eng_seq.sv:173         frame-end test stuck at 0 for   The code reloads at a frame end, after 150 blocks.    a run of over 150 blocks, about
                                        engine 3's code reload          The longest run holds 14.                             1.23 million cycles
top 107 (3)  rtl/eng_seq.sv:173         engine 1's frame block set to   As for top 104 (3), the frame end comes after 150     a run of over 150 blocks
                                        4 instead of 0 at a frame end   blocks.
eng 28 (0)   rtl/eng_seq.sv:560         frame_mod never reset           A user runs only from a frame start, which loads 0.   none, no read precedes the load
eng 96 (0)   rtl/eng_cfg.sv:247         copy_busy never reset           A copy from the reset writes the zero shadow set      none, a set slot is read only
                                                                        into a slot that no valid set names, and ends after   after its own copy
                                                                        at most 4 grants, long before the first pass.
eng 97 (0)   rtl/eng_respread.sv:272    fetch_beta taken in a pass-     No fetch starts in that cycle, because the walk of    a pass that starts before its
                                        start cycle                     the pass before has ended. Ports equal in all twelve  respread's walk ends
                                                                        runs.
eng 14 (2)   rtl/eng_seq.sv:168         bit 2 of the next frame block   The frame block then counts 0 to 3, and it is read    a run of over 150 blocks
                                        stuck at 0                      only for the reload at 149.
eng 24 (2)   rtl/eng_combine.sv:146     m2_en never reset               It loads in every cycle from an input that is 0       a core reset with the clock
                                                                        during a reset.                                       stopped
eng 92 (2)   rtl/eng_state.sv:98        the estimate write always       The despread, which comes first, reads nothing while  an estimate write during a
                                        granted                         the estimates are written. Ports equal in all twelve  despread read
                                                                        runs.
eng 93 (2)   rtl/eng_respread.sv:282    running toggles between pass    The walk and the segment loads run on every other     a bound on the period below the
                                        setups                          cycle. The values are the same, and a period grows    cycle budget, which the
                                                                        by up to 12 cycles (5,336 in the workload), within    specification does not give
                                                                        the 5,338 of the cycle budget.
eng 106 (2)  rtl/eng_cfg.sv:245         lat_min takes every distance    Every bank read returns after exactly 5 cycles, so    a bank read of another latency,
                                                                        the last distance is the least.                       which the top never makes
eng 25 (3)   rtl/eng_respread.sv:226    dmax bit 3 stuck at 1 in the    The respread may wait for a drain front up to 8       a respread held by the alias test
                                        alias test                      positions further, which changed no beat. Ports       for longer than the drain takes
                                                                        equal in all twelve runs.
eng 92 (3)   rtl/eng_weight.sv:277      a weight write taken as         The despread reads nothing from the state SRAM        a despread read during the weight
                                        granted                         during the weight phase. Ports equal in all twelve    phase
                                                                        runs.
eng 107 (3)  rtl/eng_seq.sv:213         desp_valid loaded with 1 at     A pass whose despread block is not valid despreads    a length for a pass without a
                                        every pass start                it anyway. Its record holds no active user, so        valid block, which the
                                                                        nothing is sent or stored. Only ctl_done comes later  specification gives only at the
                                                                        and period 0 grows (5,061 against 4,849 cycles).      engine's ctl_done
===========  =========================  ==============================  ====================================================  ==================================

4 Further review of release 1.1
===============================

Findings on release 1.1 from reviewers who had no part in the change are
entered in the following table, in the form of section 1. It has no rows
until that review reports.

=====  ===============================================  ========  ==================================================  ==============================================
ID     Failing case                                     Severity  Fix                                                 Covered by
=====  ===============================================  ========  ==================================================  ==============================================
=====  ===============================================  ========  ==================================================  ==============================================
