==============================
Eddy-PIC design review
==============================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
cases S1 to S4, a review of the signed-off layout at ``FINGERS`` = 12
added C1 to C7, a review of release 1.0 added D1 to D4, and a review of the
release 1.1 change (idle clock gating and block state in the state SRAM)
added P1 to P5, and a review of the specification as changed for it added
Q1 to Q9 (section 4). Verification after release 1.1 added Q10 onwards
(section 5). Each finding below has the case that fails, its severity,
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
P1     Idle gating stops the symbol stream. With        serious   The symbol path (queue read, its state SRAM access  ``scripts/pass_end_stall.sh`` on the RTL and,
       ``sym_ready`` low at the end of a pass B, or               and the ``sym_*`` register) has an enable of its    with ``--netlist``, on the routed netlists, in
       eight SF 256 words decided together at its end,            own, open while the queue holds a word or           the locked runs ``backpressure`` and
       the pass end closes the queue's gate with                  ``sym_valid`` is 1 (6.4).                           ``symbol_drop``
       ``sym_valid`` at 1. The top then takes the same
       word in every cycle until the next pass, or the
       queue waits 2,867 cycles and drops blocks that
       release 1.0.1 sent.
P2     The pass end closes gates with pipelines full.   serious   A group's enable is the busy flag ORed with the     ``tb/engine_gate_checks.sv`` and
       With the last despread request at T and the                group's own stage-valid bits, and the flag clears   ``tb/top_gate_checks.sv`` through
       pass end taken at T+1 to T+5, the bank and                 only after ``ctl_done`` once every pipeline of the  ``tb/run_gate_checks.sh``, with the locked
       engine data registers don't load. The last                 engine has drained (6.4).                           bench bit-exact
       finger-chips, symbol, estimate and ring write
       and the drain tail are lost, and valid bits
       frozen in closed groups fire in the next pass.
P3     A commit at a strobe in idle cycles is lost.     serious   The set bookkeeping is clocked at every strobe,     ``scripts/strobe_probe.sh`` (Q1 in section 4)
       After a core reset the registers are written               and the commit copy with its state SRAM writes has  and the locked runs ``reset_core``,
       and committed, and strobes S0 and S1 come                  an enable of its own, open on a ``COMMIT`` write,   ``reset_min`` and ``config``
       before any pass. The copy into the waiting set             a pending commit or a copy in progress. A set not
       and its state SRAM write, gated by the busy                written since the core reset reads as 0 (5.6,
       flag, never happen, and the first block runs               6.4).
       with a configuration word that was never
       written.
P4     The state moved into the state SRAM does not     serious   About 1,050 bits in 24 words, with ``d_rec`` and    ``scripts/state_probe.sh`` and ``FIGURE
       fit and is not ready at the pass start. 17                 ``r_rec`` kept in flops. A preload at each pass     block_cycles``, with every bench run bit-exact
       words hold 1,088 bits against the 1,400 stated,            start reads the respread's code states first, the
       and the single-port SRAM gives the respread's              respread and the weights wait for it, and the
       first code state in cycle 2 and the last word              cycle and access tables count it (specification 3,
       about cycle 20.                                            3.1 and 5.6).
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
these bits stay in flops. A commit is copied into a free set slot within 8
cycles of its ``COMMIT`` write, and the strobe that takes it makes it the
new set, so cfg(n) is the shadow set as it stood at that strobe.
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
                                        the solver leaves its           start. The engines' term registers take the values    engine's inverse port, which the
                                        broadcast                       they already hold, and a term in the pass-start       top unit harness now checks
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

The draws at seed 0 were run again on the release 1.1 RTL. At the engine,
on main at 0b1c3c9, the draw catches 29 of 30 and 17 of 20. At the top, on
d047ebb (the top's gating that main merges at 38065b9, with the engines of
release 1.0.1), it catches 26 of 30 and 15 of 20. Their mutants are marked
1.1 after the seed. Most of their survivors are mutants of the table above
under new numbers, as listed in the following table, and the reasons given
there stand.

================  =========================  =============  ============================================================
Mutant            Place                      Listed as      Note
================  =========================  =============  ============================================================
eng 96 (0, 1.1)   rtl/eng_respread.sv:312    eng 97 (0)     ``pass_start`` stuck at 0 where ``fetch_beta`` loads, so it
                                                            may load in a pass-start cycle
top 7 (0, 1.1)    rtl/eng_chest.sv:52        top 7 (0)
top 16 (0, 1.1)   rtl/eddy_reset_sync.sv:16  top 17 (0)
top 18 (0, 1.1)   rtl/eddy_clock_gate.sv:13  top 18 (0)
top 29 (0, 1.1)   rtl/eng_code.sv:108        top 29 (0)
top 92 (0, 1.1)   rtl/eng_seq.sv:495         top 92 (0)
top 95 (0, 1.1)   rtl/eddy_sync.sv:16        top 95 (0)
top 100 (0, 1.1)  rtl/eng_seq.sv:376         top 100 (0)    the ``seg_s`` mutant, drawn in some runs of the same draw
top 105 (0, 1.1)  rtl/top_solve.sv:193       top 104 (0)    caught by the top unit harness (``tb/run_top_unit_tb.sh``),
                                                            which holds ``rinv_valid`` low for 32 cycles after the last
                                                            term, and by no sign-off bench
top 108 (0, 1.1)  rtl/top_cfg.sv:74          top 107 (0)    the load condition of ``hold_wdata`` stuck at 1, so it loads
                                                            in every ``cfg_clk`` cycle
================  =========================  =============  ============================================================

The other three survivors of the engine's draw are listed in the following
table. Sign-off's draws flatten the engine into one module, so the gate
checks, which bind into its units, cannot be part of them.

================  ========================  ==============================  ====================================================  ==================================
Mutant            Place                     Change                          Why no bench run shows it                             What a test would need
================  ========================  ==============================  ====================================================  ==================================
eng 27 (0, 1.1)   rtl/eng_ring.sv:251       the reset term of the ring's    The ring's control group is clocked in every cycle,   the gate checks, which fail it
                                            control enable stuck at 1       idle ones included. It has nothing to load there, so  when it is applied by hand
                                                                            only the power changes.                               (control open with nothing to do)
eng 92 (0, 1.1)   rtl/eng_state.sv:213      the queue terms of              Outside a pass the symbol path's gates close while    the engine testbench
                                            ``symbol_open`` inverted        the queue holds words, so those words leave only      (``tb/run_engine_tb.sh``), which
                                                                            once the next pass opens the gates. The locked bench  holds ``sym_ready`` low past the
                                                                            checks each user's words and their order, not the     last pass and fails it (33 words
                                                                            cycle in which they leave.                            held); the gate checks fail it too
eng 107 (0, 1.1)  rtl/eng_weight.sv:306     ``wstate != W_IDLE`` inverted   The weight unit reads as active while it is idle, so  the busy check of the gate checks,
                                            in the weight unit's            the busy flag stays set after the first pass and      which fails it when it is applied
                                            ``active``                      every pass gate stays open, as in release 1.0.1.      by hand
                                                                            Only the power changes.
================  ========================  ==============================  ====================================================  ==================================

The top's draw at seed 0 on the release RTL (``80bac6f``, run 039) catches
23 of 30 and 13 of 20, under both bars. Its survivors are listed in the
following table. Those marked "not analysed" were not put in by hand, and
their reasons are not shown. Since release 1.1.2 the reset trials catch
top 95, and the draw catches 23 of 30 and 14 of 20, so only the draw over
all modules stands open in the pending list (findings Q20 and Q23, run
046).

================  ==========================  ==============================================  ==============================================
Mutant            Place                       Change                                          Why no bench run shows it
================  ==========================  ==============================================  ==============================================
top 3 (0, 1.1)    rtl/eng_seq.sv:406          engine 2's ``pass_busy`` stuck at 1             every gate on the busy flag stays open, so only
                                                                                              the power changes
top 14 (0, 1.1)   rtl/eng_chest.sv:86         bit 4 of the signed sum stuck at 0 in engine    none can: the rounding adds 256, whose low 8
                                              0's estimate word                               bits are 0, so bits 0 to 7 of the sum never
                                                                                              carry into bits 9 to 20, the only ones kept.
                                                                                              ``scripts/mutant_proof.sh`` proves
                                                                                              ``eng_chest`` with the mutant equivalent to
                                                                                              the RTL (251 of 251 points), and fails with
                                                                                              bit 9 instead
top 17 (0, 1.1)   rtl/eddy_reset_sync.sv:16   engine 1's reset stage 2 never reset            as top 17 (0)
top 19 (0, 1.1)   rtl/eddy_engine.sv:194      engine 1's ``units_idle`` held at 0             the busy flag never falls, so every gate on it
                                                                                              stays open and only the power changes
top 27 (0, 1.1)   rtl/eng_seq.sv:576          engine 0's ``x_sf`` never reset                 none can: ``x_sf`` sizes the queue room only
                                                                                              for a user whose ``x_warm`` is set, and
                                                                                              ``x_warm``, which is reset, loads in the same
                                                                                              pass start as ``x_sf``, so the old value is
                                                                                              never read
top 29 (0, 1.1)   rtl/eng_respread.sv:261     engine 2's respread ``setup`` stuck at 1 in     the busy flag never falls, so only the power
                                              its ``active``                                  changes
top 31 (0, 1.1)   rtl/eng_seq.sv:787          engine 0's ``bank_req_addr[2]`` stored          the crossbar takes an engine's bank from the
                                              inverted, its reset value too                   slot it owns and the row from bits 11 to 4 and
                                                                                              0, so every sample read is right. Bits 3 to 1
                                                                                              reach only the RTL's assertion
                                                                                              ``a_engine_slot``, which the draw leaves out,
                                                                                              and the bank label of the latency monitor,
                                                                                              which files each distance under bank b XOR 2.
                                                                                              Every bank returns in 5 cycles and a segment
                                                                                              reads all 8 banks in turn, so ``LATENCY_b``
                                                                                              differs only within the 7 cycles in which
                                                                                              engine 0's first segment after a reset has
                                                                                              answered
top 90 (0, 1.1)   rtl/top_seq.sv:228          bit 3 of ``period_count``'s next value          the count reads n for a period of odd length n
                                              inverted in every cycle                         and n XOR 8 for an even one. Only the due-time
                                                                                              check of ``r5_slot`` holds a length to the
                                                                                              pass timing, and every period of that case
                                                                                              takes 5,205 cycles on the release 1.1 RTL, an
                                                                                              odd length. The workload reads 5,268 for 5,276
                                                                                              with the mutant, and its check gives only an
                                                                                              upper bound. A test needs a due-time check
                                                                                              around a period of even length
top 92 (0, 1.1)   rtl/eng_seq.sv:409          the reset term of engine 1's control gate       the group's registers reset asynchronously, so
                                              held at 0                                       they clear with the gate shut
top 95 (0, 1.1)   rtl/eddy_sync.sv:16         the register request synchronizer's stage 1     as top 95 (0)
                                              never reset
top 97 (0, 1.1)   rtl/eng_respread.sv:264     the reset term of engine 3's operation gate     the port comparison below
                                              inverted
top 104 (0, 1.1)  rtl/top_solve.sv:193        ``last_issue`` stuck at 0 in the solver         as top 104 (0), caught by the top unit
                                                                                              harness. The repeated terms carry the values
                                                                                              that the engines hold, so no port of the top
                                                                                              shows it
top 107 (0, 1.1)  rtl/top_cfg.sv:74           the load condition of ``hold_wdata`` stuck at   as top 107 (0)
                                              1
top 108 (0, 1.1)  rtl/eng_seq.sv:787          engine 3's ``tag_first`` never reset            as top 104 (2): the request group's gate is
                                                                                              open during a reset, and ``tag_first`` loads 0
                                                                                              at every clock edge of it because no segment
                                                                                              is issued
================  ==========================  ==============================================  ==============================================

Top 14, 27, 31, 90, 104 and 108 were put into a copy of the RTL by hand
(``tests/cases/mutants``). ``scripts/mutant_check.sh --survives PATCH all``
builds the testbench on the copy without the RTL's assertions, as the draw
reads it, and every one of the twelve runs passes on each of them from the
simulator's random start and from all ones. Their port traces were not
compared with those of the RTL. Top 14 and top 27 change no output under
any input, and top 31 changes a specified register only within 7 cycles
after a reset, so that no testbench check can bring this draw to 26 of 30.
With top 17 and top 31 both caught it would reach 25. The draw was run
again on ``2eeb944``, which adds these patches and changes no file that the
draw reads, and it caught 23 of 30 and 13 of 20 with the same 14 survivors.

The reset, gating and crossing survivors of that draw were put in by hand,
each as a patch in ``tests/cases/mutants``, and compared with the RTL by
``scripts/mutant_ports.sh``. It runs the twelve bench runs on both copies
with ``tb/port_trace.sv`` bound into the top and the four engines, and
compares every output in every cycle, each data output qualified by its
valid signal. None of the eight changes a value that the specification or
the interface defines at a pin, so no bench check was added for them. The
results are listed in the following table. "Top equal" and "engines equal"
count the runs in which the trace of that side is unchanged. The comparisons
were made on the release RTL with the scripts of commit be121f9. They cover
the twelve runs only, and prove nothing for other inputs.

================  ==========================  ==================================  ==========================================================================
Mutant            Place                       Change                              Why no check catches it, and the port comparison
================  ==========================  ==================================  ==========================================================================
top 3 (0, 1.1)    rtl/eng_seq.sv:406          engine 2's ``pass_busy`` stuck at   Every gate that opens on ``pass_busy`` stays open, so only the power
                                              1                                   changes. Top and engines equal in 12 of 12 runs. The gate checks pass it
                                                                                  in both ``reset_core`` runs, because ``pass_busy`` may hold any gate open.
top 17 (0, 1.1)   rtl/eddy_reset_sync.sv:16   stage 2 of engine 1's reset         Engine 1 enters reset one ``clk`` edge after the top. The top is already
                                              synchronizer never reset            in reset in that edge and takes nothing from the engine, and the release
                                                                                  is unchanged. Top equal in 12 of 12 runs. Engine 1's outputs differ in the
                                                                                  four runs with a core reset (``workload``, both ``reset_core`` runs and
                                                                                  ``reset_min``), each in exactly one cycle, the first of the reset, in
                                                                                  which they fall to 0 one cycle late. It was not shown that an SRAM word
                                                                                  which engine 1 writes in that edge is never read before it is written
                                                                                  again. That rests on the rule for kept SRAM contents (Eddy-PIC
                                                                                  specification, section 6.2).
top 19 (0, 1.1)   rtl/eddy_engine.sv:194      engine 1's ``units_idle`` held at   The busy flag never falls, so every gate on it stays open and only the
                                              0                                   power changes. Top and engines equal in 12 of 12 runs. The busy check of
                                                                                  the gate checks fails it in both ``reset_core`` runs.
top 29 (0, 1.1)   rtl/eng_respread.sv:261     engine 2's respread ``setup``       The respread reads as active, so the busy flag never falls and only the
                                              stuck at 1 in its ``active``        power changes. Top and engines equal in 12 of 12 runs. The gate checks
                                                                                  fail it in both ``reset_core`` runs (control open with nothing to do).
top 92 (0, 1.1)   rtl/eng_seq.sv:409          the reset term of engine 1's        The gate stays shut during a reset. Every register of the group resets
                                              control gate enable held at 0       asynchronously, so only the gate's latch differs. Top and engines equal
                                                                                  in 12 of 12 runs.
top 95 (0, 1.1)   rtl/eddy_sync.sv:16         stage 1 of the register request     Stage 1 samples the request while the core side is in reset, so a request
                                              synchronizer never reset            that reaches it before the reset's release is acknowledged one ``cfg_clk``
                                                                                  cycle sooner, with the same data. Engines equal in 12 of 12 runs, top in
                                                                                  9. The ``ID`` read after a core reset is acknowledged one cycle early in
                                                                                  ``workload``, in ``reset_core`` with ``pending_access`` and in
                                                                                  ``reset_min``. The interface gives no latency for that case, so no check
                                                                                  can judge it.
top 97 (0, 1.1)   rtl/eng_respread.sv:264     ``!rst_n`` inverted in engine 3's   The operation registers load in every cycle out of reset, and the gate
                                              ``operation_enable``                is shut in reset, where they are held cleared. The ring's op stages load
                                                                                  them with ``op_valid`` in the same cycle as before. Its drain stages also
                                                                                  take them, but their sums are neither written nor forwarded. Top and
                                                                                  engines equal in 12 of 12 runs.
top 107 (0, 1.1)  rtl/top_cfg.sv:74           ``hold_wdata`` loaded in every      The controller holds ``cfg_wdata`` until ``cfg_ack``, and the core takes
                                              ``cfg_clk`` cycle                   the held data before it acknowledges, as for top 107 (0). Top and engines
                                                                                  equal in 12 of 12 runs, the controller reset sweep of ``reset_cfg``
                                                                                  included.
================  ==========================  ==================================  ==========================================================================

The control survivors of the top's draw with the engine kept out (seed 0,
``signoff/eddy_pic.top_draw.toml``) that had not been analysed before are
listed in the following table.

================  ==========================  ==================================  ==========================================================================
Mutant            Place                       Change                              Why no check catches it, and the port comparison
================  ==========================  ==================================  ==========================================================================
keep 99 (0)       rtl/top_solve.sv:751        ``~start`` stuck at 1 where the     ``start`` is the pass start, and all 186 pass starts of the twelve runs
                                              solver's ``wb_valid`` loads         found the solver idle with its pipeline empty, so ``comb_valid`` is 0
                                                                                  whenever ``start`` is 1. A start into a busy pipeline would let one old
                                                                                  term through in the first load cycle. The load then writes all 16 entries
                                                                                  over it, each step's E terms rewrite ``e_i`` before a U term reads it, and
                                                                                  a divide that the old term starts (a diagonal term of row 1) is restarted
                                                                                  by the load's own divide before it ends. A simulation of the solver alone
                                                                                  against the mutant, not kept in the repository, gave equal outputs over
                                                                                  12,000 random starts, 1,557 of them while the combine stage held a
                                                                                  finished term. Top and engines equal in 12 of 12 runs.
keep 100 (0)      rtl/top_solve.sv:429        ``div_prep`` inverted as the        ``div_p3`` loads in every cycle but the prep cycle, so in a divide's first
                                              condition of the ``div_p3`` load    digit cycle it holds 3 times the previous divisor, and the right value
                                                                                  from the second digit on. The first digit compares 3p with a ``div_next``
                                                                                  of 1, and ``div_p`` is never below 1 (reset to 1, a pivot below 1 taken as
                                                                                  1, and every pivot a loaded diagonal or a term clamped to 20 bits), so
                                                                                  both values are at least 3 and give the same digit. Only ``div_p`` = 0,
                                                                                  which no reset gives, tells the copies apart. No first digit changes in
                                                                                  the 744 divides of the twelve runs (``div_p`` from 1 to 6,470), and the
                                                                                  solver-alone simulation of keep 99 gave equal outputs on it too. Top and
                                                                                  engines equal in 12 of 12 runs.
keep 107 (0)      rtl/top_bank.sv:46          the enable of bank 6's data         In the SRAM model the output changes only on a read (``A_REN`` is the
                                              register gate stuck at 1, so the    inverse of ``A_WEN``), and every read opens the gate for the next cycle,
                                              register loads in every cycle       so after bank 6's first read since a reset both registers hold the same
                                                                                  value in every cycle. Before it the mutant holds the SRAM's last or
                                                                                  power-up output and the RTL 0, but bank data are taken only for a read. In
                                                                                  the twelve runs the SRAM's output differed from the RTL's register in
                                                                                  12,352 to 38,206 cycles a run with the gate shut, none of them after a
                                                                                  read since the reset. Only the power changes. Top and engines equal in 12
                                                                                  of 12 runs.
keep 108 (0)      rtl/top_seq.sv:85           the hold value of ``primed`` stuck  ``period_due`` also fires at half-chip 256 of block 0, and a period 4095
                                              at 1, so it is set in the first     runs before period 0 (``workload``: ``clk`` cycles 4,180 to 9,094). Its
                                              cycle after a reset instead of      pass A marks block 7 valid, so pass B of period 0 despreads block 4095 and
                                              with the first wrap                 pass A of period 1 respreads it. Symbols are equal in all twelve runs and
                                                                                  the engines' outputs differ in all twelve. The top's differ in
                                                                                  ``workload`` only: ``PERIOD_LAST`` and ``PERIOD_MAX``, read before period
                                                                                  1 (``cfg_clk`` cycles 8,060 and 8,067), give 5,189 for 4,913, which the
                                                                                  bench's checks allow. Period 0 is the first to run after a core reset
                                                                                  (Eddy-PIC specification, section 2.3) and ``PERIOD_LAST`` gives the last
                                                                                  complete period (Eddy-PIC interface, section 2.1), so both registers must
                                                                                  read 0 until period 0 ends. The bench's period check reads them only
                                                                                  before periods 1 onwards. A read of both before period 0 starts, expecting
                                                                                  0, would catch it: the mutant gives 4,913 once period 4095 has ended.
================  ==========================  ==================================  ==========================================================================

Each of the four was put in by hand (``tests/cases/mutants/keep99.patch``,
``keep100.patch``, ``keep107.patch`` and ``keep108.patch``) and run on
commit 51cb1b4. ``scripts/mutant_check.sh --survives`` passes all twelve runs
on each of them from both starts, and ``scripts/mutant_ports.sh`` finds every
output equal in 12 of 12 runs for keep 99, 100 and 107. Keep 108 changes
registers that the interface defines, and the bench was not changed for it.
The draw's other four control survivors, 90, 92, 94 and 96, are top 90, 95,
104 and 107 (0, 1.1) in the tables above.

4 Further review of release 1.1
===============================

The specification as changed for release 1.1 (commit 7614476) was reviewed
by two reviewers who had no part in the change and were given only the
requirements and that specification. Their findings, merged, are listed in
the following table in the form of section 1, with the fix as built.

=====  ===============================================  ========  ==================================================  ==============================================
ID     Failing case                                     Severity  Fix                                                 Covered by
=====  ===============================================  ========  ==================================================  ==============================================
Q1     A block strobe without a pending commit that     serious   The set bookkeeping (slot numbers, marks, valid     ``scripts/strobe_probe.sh`` with the case that
       falls in an idle cycle reaches no open gate, so            bits and ``tag_new``) is clocked through a gate     ``scripts/strobe_case.py`` writes from the
       the set bookkeeping (which set belongs to each             that opens on ``ctl_strobe`` alone, so every        model for this sequence: 16 idle strobes and 8
       waiting block, and its tag) is not updated.                strobe updates it with or without a pass. The       idle copies checked, 0 mismatches, bit-exact.
       After a core reset, a commit before strobe 0,              commit copy has a gate of its own, open on a        A copy of the RTL whose set gate also needs
       none before strobe 1 (both strobes idle, since             ``COMMIT`` write, a pending commit or a copy in     the busy flag fails it, and fails the locked
       period 0 starts 4,096 cycles after strobe 1)               progress (6.4).                                     runs ``reset_core`` and ``config``. No locked
       and a changed set committed before strobe 2                                                                    run holds the exact sequence.
       give block 1 no set or the wrong one, and a
       user stays idle for 4,096 blocks (about 273 s).
Q2     The input of the ``cfg_clk`` root buffer reads   serious   The trees are built to 0.18 ns, and the root delay  ``scripts/clock_slew.sh`` in ``make signoff``,
       0.395 ns at the slow corner, over the 0.25 ns              cells drive the root through a buffer, which now    seen to fail on release 1.0.1's top at 0.395
       clock-path limit, and the capture and shift                reads 0.055 ns (7.1). Every clock-tree pin is       ns; run 037. The top's trunk buffer
       modes and the fast corner were never measured.             measured in every mode at every corner, and ``make  ``clkbuf_2_0_0_clk`` at 0.307 ns is still
                                                                  signoff`` fails on any pin over 0.25 ns.            listed in signoff/pending.
Q3     A register write that arrives during the commit  minor     None needed as built. The copy ends within 8        ``scripts/crossing_probe.sh``: the shortest gap
       copy (up to 16 cycles in the changed                       cycles of the ``COMMIT`` write, fewer than the 14   over every ``cfg_clk`` phase is 17 cycles, and
       specification) can be held, and a read-back can            cycles of the shortest gap, so no access meets a    writes at that gap after a ``COMMIT``, with the
       return the old value. The shortest gap between             copy in progress (5.6, interface 3.5).              strobe inside the copy, are read back and the
       two register accesses across the crossing is                                                                   sets before and after them give every symbol
       about 113 ns (14 core cycles).                                                                                 bit-exact. A copy of about 32 cycles fails it.
Q4     At F = 8 the specification cannot show that a    minor     The preload of the respread's code states adds 4    ``FIGURE block_cycles`` 5,333 in the workload,
       period stays within the locked cases'                      cycles on the respread path. The cycle table's      5 under 5,338, and the ``PERIOD_MAX`` check of
       ``PERIOD_MAX`` of 5,338 cycles.                            bound at F = 8 is 5,346 because it counts each row  every locked case
                                                                  at its worst (3). The margin is narrow, and no
                                                                  cycle may be added.
Q5     At F = 12 and F = 13 the pass-A preload would    minor     The state SRAM map is laid out for F = 8 and two    ``scripts/state_probe.sh`` at F = 8 (busiest
       take the state SRAM to 75% of its window or                users, and another F needs a new map and access     64 cycles of a despread 56.2%, fails at a
       more.                                                      table (1.1, 5.6).                                   limit of 50%)
Q6     The measures named do not reach 8,200 flops:     minor     The shared multiplier removes the chest's           run 036 (8,090 flops routed) and the merged
       9,252 less 1,028 is 8,224 before the flops that            multiplier pipeline as well (5.7).                  engine at 0b1c3c9 (8,091)
       the change adds.
Q7     ``ctl_done`` is not tied to the pass's last      serious   ``eng_seq`` raises ``ctl_done`` in ``P_FINISH``,    locked runs ``reset_core`` and ``reset_min``,
       state SRAM write, so the next pass could read              after ``est_done`` and so after the estimate        bit-exact, and the busy fall check of
       estimates that are not yet written.                        writes, once no preload or state write is pending.  ``tb/engine_gate_checks.sv``
                                                                  The code states are stored at the end of the
                                                                  pass-A despread, and the state unit counts as busy
                                                                  while a preload or a code-state write is pending
                                                                  (5.6, 6.4).
Q8     The specification cannot say where the stage-1   minor     They are word 1 of the block record in the state    every bench run, bit-exact
       decisions are kept.                                        SRAM (5.6).
Q9     Writing the record in the pass-A preload         minor     The record of block m-1 is written by the pass-B    ``FIGURE block_cycles``;
       contradicts a respread that waits only for its             preload after it has been read, and not in pass A.  ``scripts/state_probe.sh`` (preload over 11 to
       code states.                                               The respread waits for its code words only, 4       15 cycles after the pass start)
                                                                  cycles (5.6).
=====  ===============================================  ========  ==================================================  ==============================================

Both reviewers also worked through the following and found them sound: the
sums and margins of the cycle table, the period start after half-chip 256,
the order of residual reads and writes, the sums of the state SRAM map, the
sizes of the moved state and the slot counts, the busy flag set in the
pass-start cycle, the symbol path kept open through a ``sym_ready`` stall,
the gates held open in reset, the ring's flag groups, the top's sample path
left clocked, the scan chains (12 chains of 684 flops cover 8,200, and 933
top flops a chain), the insertion and IR-drop splits, the power split, and
the die and channel sizes.

5 Findings of verification after release 1.1
============================================

Q10 and Q11 came from a measurement of the period against the sample
spacing (run 042), and Q12 to Q17 from the survivors of the top's seed-0
mutant draw (section 3), each put into a copy of the RTL by hand, Q18
from the draw with the engine kept out, and Q19 from the hand-off GDS
(run 043). Release 1.1.2 added Q20 and Q21 from the specification of the
reset phase and the period registers, Q22 from the analysis of Q11, and
Q23 from sign-off's own proofs (runs 045 and 046). Release 1.2 fixes Q22
(section 6). They are listed in the
form of section 1.

=====  ===============================================  ========  ==================================================  ==============================================
ID     Failing case                                     Severity  Fix                                                 Covered by
=====  ===============================================  ========  ==================================================  ==============================================
Q10    ``r5_rate`` with the due-time check, whose       minor     None to the RTL. At the real rate the longest       ``scripts/sample_rate.sh`` on ``r5_rate``
       samples come about 10.3 cycles apart in                    period is 5,333 cycles, so the block rate is met.   (run 042): 5,333 at most over the eight slot
       periods 4 and 6, takes 5,376 and 5,385 cycles,             A sample write goes ahead of a residual read to     phases at 16 cycles, 5,390 at 8 cycles with
       above the table's 5,346 and the locked bound               the same bank, which lengthens the drain tail       ``STATUS.overrun`` set. No bound is held at
       of 5,338. The cycle table does not say at                  when samples come faster. Section 3 now states      spacings under 16 cycles.
       which sample rate it holds.                                that the table holds at one sample every 16
                                                                  cycles.
Q11    ``r5_rate`` at 8 or 9 cycles a sample: blocks    minor     None in release 1.1.1. The specification is to      run 042, section 42.5 (periods 4 and 9 missing
       come faster than a period runs, and a period               say what happens to a waiting period once this      at 8 cycles, period 8 at 9 cycles); not
       that falls due while an earlier one waits                  is analysed.                                        analysed further
       replaces it in ``top_seq``, so that block's
       symbols are never sent. Section 2.1 says only
       that a late period starts when the running
       one ends.
Q12    Top mutants 14 and 27 of the seed-0 draw         minor     None: neither can change an output. The rounding    ``scripts/mutant_proof.sh`` proves
       survive every bench run: bit 4 of engine 0's               adds 256, so bit 4 never carries into bits 9 to     ``eng_chest`` with top 14 equal to the RTL
       estimate sum stuck at 0, and engine 0's                    20, the only ones kept, and ``x_sf`` is read only   (251 of 251 points) and fails with bit 9;
       ``x_sf`` without a reset.                                  for a user whose ``x_warm``, which is reset, loads  ``scripts/mutant_check.sh --survives`` passes
                                                                  with it.                                            all twelve runs on both (section 3)
Q13    Top mutants 3, 19 and 29 (engine 2's             minor     None: only the power changes, which no port shows.  ``scripts/mutant_ports.sh``: top and engines
       ``pass_busy`` stuck at 1, engine 1's                       The gate checkers catch 19 and 29; 3 holds gates    equal in 12 of 12 runs for each; the gate
       ``units_idle`` held at 0, engine 2's respread              open where ``pass_busy`` may.                       checkers, run by hand on each patch, fail 19
       ``setup`` stuck at 1) hold clock gates open,                                                                   and 29 in both ``reset_core`` runs (section 3)
       and no output changes.
Q14    Top control mutants 92, 97 and 107 (the reset    minor     None: each changes only a gate's latch during a     ``scripts/mutant_ports.sh``: top and engines
       term of engine 1's control gate held at 0, that            reset, or a register that holds the same value      equal in 12 of 12 runs for each, the
       of engine 3's operation gate inverted,                     when it is read.                                    controller reset sweep of ``reset_cfg``
       ``hold_wdata`` loaded in every ``cfg_clk``                                                                     included (section 3)
       cycle) survive.
Q15    Top mutants 17, 31 and 95 change a value only    minor     None: the interface gives no value or latency for   ``scripts/mutant_ports.sh`` for 17 (top equal
       in the first cycles after a reset: engine 1's              those cycles, so a check there would judge          in 12 of 12 runs) and 95 (engines equal in 12,
       outputs fall one cycle late, ``LATENCY_b``                 behaviour that is not specified. Top 17 changes no  top in 9); ``scripts/mutant_check.sh
       files a distance under bank b XOR 2 for 7                  top output.                                         --survives`` for 31 (section 3)
       cycles, and an ``ID`` read is acknowledged one
       ``cfg_clk`` cycle early.
Q16    Top control mutants 104 and 108 (the solver's    minor     None: the solver's repeated terms carry values      ``tb/run_top_unit_tb.sh`` catches 104 in the
       ``last_issue`` stuck at 0, engine 3's                      that the engines already hold, and ``tag_first``    solver harness, which holds the result late;
       ``tag_first`` without a reset) reach no port.              loads 0 at every clock edge of a reset.             ``scripts/mutant_check.sh --survives`` passes
                                                                                                                      all twelve runs on both (section 3)
Q17    Top control mutant 90 (bit 3 of                  minor     None to the RTL. Three cases were tried:            run 041 (no case found); the top's control bar
       ``period_count``'s next value inverted) reads n            despread-bound periods are always odd,              stays open in signoff/pending
       XOR 8 only for a period of even length, and no             respread-bound lengths drift with the slot
       case gives such a period under the due-time                spacing, and the crossover is odd as well.
       check.
Q18    Keep 108 of the top's draw with the engine kept  minor     None to the RTL, which runs period 0 first. The     ``scripts/mutant_ports.sh`` on
       out (``primed`` set in the first cycle after a             bench is to read both registers before period 0     ``tests/cases/mutants/keep108.patch``: top
       reset) runs a period 4095 before period 0.                 ends and expect 0 (specification, section 2.3;      ports differ in ``workload`` (design review,
       ``PERIOD_LAST`` and ``PERIOD_MAX`` then read a             interface, section 2.1). Not added in release       section 3); no bench check yet
       length before period 0 has ended, and every                1.1.1, whose bench was frozen for its sign-off
       bench run passes, because the bench holds them             run.
       only to bounds.
Q19    The top's hand-off GDS holds the four engines'   minor     ``make check-merged-drc`` runs the kit's 590 main   run 043: no marker in the project's shapes, 32
       full layouts, but sign-off's DRC of the top                rules over the merged GDS in deep mode, and ``make  in the kit's SRAM cell set apart; the damaged
       sees each engine only by its abstract, so the              check-merged-drc-bad`` moves a top Metal2 piece     copy fails with M2.b at the moved piece
       top's shapes were never checked against the                0.1 um from an engine wire, which must fail. The
       engines' own.                                              off-grid Metal1 pin box of the kit's SRAM cell
                                                                  ``RM_IHPSG13_1P_BLDRV`` is set apart by rule and
                                                                  cell. LVS of the merged GDS is not run.
Q20    Top control mutant 95 of the seed-0 draw (the    minor     None to the RTL. The Eddy-PIC interface, section    the 42 reset trials that end the four reset
       register request synchronizer's stage 1 without            1.4, gives every output during and after each       runs (run 046): exact on the RTL in both
       reset) takes a request held through a core                 reset, the register port's earliest acknowledge     simulators, and 95 fails all four; top 17 and
       reset before the core has left reset and                   after each reset and the value of every register    31 still pass every run (section 3)
       acknowledges it one cfg_clk edge early at some             read after it. Top 17 changes no top port, and top
       phases. No document gave the earliest edge, and            31 only a LATENCY_b read served within 7 cycles of
       top 17 and 31 change a port only in the first              the first bank read after a reset, which no port
       cycles after a reset as well.                              can time.
Q21    Keep 108 (Q18): a period runs before period 0,   minor     None to the RTL. Both registers read 0 until        the workload's period reads (run 046): keep
       and PERIOD_LAST and PERIOD_MAX read 4,913                  period 0 has ended (interface 1.4), and a period    108 fails before period 0, and a copy that
       before period 0 starts.                                    takes at least its despreads, F x 256 cycles each   halves both registers fails the least length
                                                                  (specification 3).
Q22    Q11 analysed (run 045): r5_rate at 8 cycles a    serious   Release 1.2 fixes it at its cause. A dropped        ``scripts/overload.sh``: every symbol word of
       sample replaces periods 4 and 9. Blocks 3, 4, 8            block's frame position and code states are stepped  ``r5_rate``, ``r5_overload`` and
       and 9 send nothing, and blocks 5 to 7 are sent             through by the first pass A after it, so every      ``overload_reset`` at 8, 9 and 10 cycles and
       whole but despread and respread with code                  block keeps those of its own number (2.4, 4.4,      after a return to 16 cycles equals the model's
       states four blocks old, because the engine                 5.6, section 6). The interface keeps its 8-cycle    with the drops seen; each case fails on
       steps a user's frame position and code-state               spacing.                                            release 1.1.2 (run 048)
       slot once a period and not once a block.
Q23    Sign-off's mutant proofs at the top stop at 20   minor     None in the design. The top keeps patience 3, and   run 046; the tool row of signoff/pending
       CPU seconds, and its set-aside analysis at 82,             the project's own checks stand in:
       at patience 3 and 10 alike. A proof of the                 scripts/mutant_proof.sh for top 14,
       unchanged top against itself takes 498, so no              scripts/mutant_ports.sh for top 3, 19 and 29, and
       survivor of the top is decided.                            scripts/mutant_check.sh --survives for top 27
                                                                  (section 3).
=====  ===============================================  ========  ==================================================  ==============================================

6 Review of the overload rule of release 1.2
============================================

Release 1.2 fixes finding Q22 at its cause. The overload rule of the
specification (sections 2.4, 4.4, 4.9 and 5.6) went to two reviewers who
had no part in it, each with the requirements and the changed sections
only. The first reviewed a draft that dropped a waiting period at sample 496
of the next block. That draft dropped one period in three at 8 cycles a
sample, so the rule went back to dropping a waiting period when the next
one falls due, which drops about one in 4.4 (run 048), and the engine
gained a third waiting set. The second reviewer saw that rule. The faults
that the two showed are listed below, merged where both found the same.
Q36 and Q37 were found while the rule was written. Model tests are in
``model/test_model.py``, and the overload cases run through
``scripts/overload.sh`` on the RTL and the routed netlists.

=====  ===============================================  ========  ==================================================  ==============================================
ID     Failing case                                     Severity  Fix                                                 Covered by
=====  ===============================================  ========  ==================================================  ==============================================
Q24    A user's frame starts at the dropped block, by   serious   The dropped block's frame start loads the frame-    model tests ``test_frame_start_at_a_dropped_
       ``USER_FRAME_u`` or after frame block 149, and             start state, which is stepped 256 chips for block   block`` and ``test_frame_blocks_148_and_149_
       the draft's preload stepped the old frame's                m+1 (4.4, 5.6; ``eng_seq`` ``start_before``).       and_the_wrap_at_a_drop``; ``r5_overload``
       state instead, so the whole frame was                                                                          (frame start at dropped block 4, frame block
       despread with the wrong code.                                                                                  149 at dropped block 150) bit-exact
Q25    A user released at the strobe of the dropped     moderate  The engine keeps each waiting set's ``enable``      ``test_user_disabled_at_a_dropped_block_
       block and taken up again at the next, with a               bits in flops, and the dropped block takes its      stays_idle``; ``r5_overload`` (release at
       later frame start, ran on with the old call's              own. ``USER_FRAME_u`` and the code number come      dropped block 30, taken up at 31) bit-exact
       code, because the dropped block was updated                from cfg(m+1), as 4.4 states.
       with cfg(m+1).
Q26    A commit with marks taken at the strobe of a     moderate  The marks are carried to block m+1, and a user      ``test_marks_of_a_dropped_commit_clear_the_
       dropped block clears the estimate at block                 marked so becomes warm only from a stage-1          estimate``, ``test_marks_from_a_dropped_
       m+1, which may not be a pilot. The first                   estimate at a pilot (4.4; ``eng_seq``               block_wait_for_a_pilot``; ``r5_overload``
       estimate, made with zero weights, can then                 ``need_pilot``, ``eng_cfg`` ``set_carry``).         (commit at dropped block 17, next three
       have the wrong sign, and every symbol is                                                                       blocks without a pilot) bit-exact
       inverted until the next pilot.
Q27    Stage 2 of the block after a drop takes its      minor     None. Pass A of period m+2 respreads nothing, as    ``test_weights_after_a_drop_come_from_the_
       weights from a covariance of 0, the diagonal               after a core reset, and section 2.4 (rule 5) now    last_pass`` (stage 1); the bit-exact overload
       loading alone.                                             says so.                                            cases (stage 2)
Q28    Rule 4 of 2.4 said that no change of block m-1   minor     Stated: the stage-1 change of block m-1 is          model's residual in the overload cases
       reaches the residual, but its stage-1 change               respread in period m-1, before the drop.
       was respread before the drop.
Q29    A running user's frame restarts whenever the     serious   ``eng_seq`` steps a running user before it tests    model tests ``test_running_user_keeps_its_
       block count modulo 4,096 equals                            ``USER_FRAME_u``, so the register starts a frame    frame_as_the_block_count_comes_round``,
       ``USER_FRAME_u``: 4,096 blocks (273 ms at the              only for a user that was idle at b-1 (4.4). The     ``test_frame_moves_only_after_the_user_is_
       real rate) after its start, at frame block 46              controller moves a running user's frame by          idle_for_a_block`` and ``test_frame_start_
       of its real frame. Present since release 1.0.              disabling it for a block first (interface 2.2).     register_against_a_running_user_and_a_drop``;
                                                                                                                      ``scripts/frame_wrap.sh``, one user over 4,120
                                                                                                                      blocks from its frame start at block 10,
                                                                                                                      bit-exact (release 1.2's RTL fails it from
                                                                                                                      block 4,106)
Q30    At F of 10 or more, samples every 8 cycles       minor     None: ``FINGERS`` is 8. Section 2.4 and interface   the F = 8 overload cases
       drop every second period and no block is                   1.1 give the drop rate for F = 8 only.
       sent.
Q31    Section 2.2 (rule 1), 2.1 ("about 4,096          minor     Stated for faster samples. No bank address of       overload cases bit-exact at 8, 9 and 10
       cycles"), the preload's length and                         block b+2 is touched by period b. The first pass A  cycles
       ``ctl_done`` after an invalid despread did not             after a drop preloads 32 cycles longer.
       hold under overload.
Q32    The argument that two periods in a row are       minor     Corrected (rule 6): period m-1 would have to run    ``test_two_drops_in_a_row_raise``; no overload
       never dropped named period m+1 where it meant              until period m+2 falls due, 8,192 cycles at the     run shows two in a row
       m+2.                                                       least spacing.
Q33    Four set slots suffice only while a period is    minor     Bound stated in 2.4; at F = 8 the longest period    ``r5_overload`` with a commit while late period
       shorter than 768 sample spacings (6,144                    seen is 5,396 cycles (run 048).                     16 waits, bit-exact
       cycles at 8 cycles a sample).
Q34    A period that ends in the cycle in which the     minor     Stated in 2.4: the newly due period starts and the  ``test_replay_takes_a_start_as_the_next_falls_
       next falls due while another waits could be                waiting one is dropped. ``STATUS.overrun`` is set   due_as_a_drop``; the replay's timing check on
       read as a start or a drop, and whether                     at every due time while a period runs, and no       every overload run
       ``STATUS.overrun`` is set again and queue room             queue room is reserved for block m.
       reserved was open.
Q35    A core reset in the middle of an overload:       minor     Stated (rule 7): the running period is abandoned,   ``overload_reset`` at 8, 9 and 10 cycles,
       the running period's block can leave in part.              as at every core reset.                             bit-exact up to the reset
Q36    A period that waits past the strobe of block     moderate  The engine keeps three waiting sets in four set     ``r5_overload`` (zshift and beta change at the
       m+2 took cfg(m+1), because the engine kept                 slots (4.9, 5.6; ``eng_cfg`` ``slot_older``).       strobe of block 8 while late period 7 waits)
       two waiting sets. Present in release 1.1.2,                                                                    bit-exact; a model that gives period 7 the
       found while the rule was written.                                                                              set of block 8 differs from the RTL
Q37    Pass A after a drop respread the stage-2         minor     Pass A's respread block counts as valid only when   ``test_pass_a_respreads_only_after_two_valid_
       change of block m-1, whose stage 2 never ran,              blocks m-2 and m-1 both are (2.3; ``top_seq``).     blocks``; no port shows the residual, so the
       from the decisions of an older pass (run                                                                       RTL is checked only through the symbols that
       045). No symbol changed.                                                                                       follow
=====  ===============================================  ========  ==================================================  ==============================================

Both reviewers also worked through the following and found them sound: no
code-state slot or configuration-set slot is written before it is read, the
valid bits after a drop, frame blocks 148 and 149 at a drop, the outcome of
a core reset in the middle of an overload, the residual and ring after a
drop, and the impossibility of two drops in a row at F = 8 (2,802 cycles to
spare at 8 cycles a sample).

7 Resets at the ports
=====================

The faults below were found after release 1.2 in the resets of the register
port and the symbol port. Each is a case in which a reset clears a register
that a side outside that reset is taking, so that the side sees a mixture of
the value and zeros. Release 1.2.1 takes both reset pins through
synchronizers at the assertion too, clears the port registers at a clock
edge, and keeps the crossing words free of any reset (Eddy-PIC interface,
section 1.4).

=====  ===============================================  ========  ==================================================  ==============================================
ID     Failing case                                     Severity  Fix                                                 Covered by
=====  ===============================================  ========  ==================================================  ==============================================
Q38    A controller reset 1.0 ns before the core takes  serious   The held word (``hold_we``, ``hold_addr``,          ``scripts/crossing_cut.sh``: the crossing with
       a ``COMMIT`` of engine 1 cleared the held word             ``hold_wdata``) has no reset, so it holds while     unequal delays, ``cfg_rst_n`` swept across the
       while ``req_seen`` was still high. With 2.0 ns             the core may take it.                               take edge in 0.1 ns steps; release 1.2 writes
       on the write bit and engine select and 0.3 ns                                                                  engine 1's ``FINGER_0`` at 17 points
       on the rest, engine 1 got a write of 0 to
       ``FINGER_0``, a register never addressed.
Q39    A core reset cleared ``core_rdata`` while        moderate  The read word has no reset.                         ``scripts/crossing_cut.sh``: ``rst_n`` swept
       ``cfg_clk`` could take it into ``cfg_rdata``,                                                                  across the edge that takes ``cfg_rdata``;
       so a read returned a mixture of the value and                                                                  release 1.2 returns mixed words at 66 of 91
       zeros.                                                                                                         points a register
Q40    A core reset cleared ``sym_valid`` and the 32    serious   Both reset pins are taken on their own clock at     ``scripts/reset_cuts.sh``: 24 symbol cuts at
       bits of ``sym_data`` at the pin's time, toward             the assertion, and the symbol port, ``cfg_ack``     24 phases of the ``clk`` cycle, 480 core and
       a decoder that the reset does not reset. The               and ``cfg_rdata`` are cleared one edge after the    80 controller cuts; the bench's reset runs
       decoder could take valid with a partly cleared             synchronized reset asserts, from clk edge A3 and    check that the ports change only at edges.
       word or go metastable. ``cfg_ack`` and                     cfg_clk edge C3.                                    Release 1.2 fails all 24 symbol cuts
       ``cfg_rdata`` did the same toward the
       controller.
Q41    Until cfg_clk edge C2 of a controller reset the  minor     Stated in interface 1.4: a request held into the    the 80 controller cuts of
       port still works, so it may take a request that            reset may be performed, and an acknowledge on its   ``scripts/reset_cuts.sh`` (11 acknowledged
       the controller holds into the reset, and an                way may rise at C1 or C2.                           within the reset); no simulation takes a new
       acknowledge may rise after ``cfg_req`` fell.                                                                   request at C1 or C2
=====  ===============================================  ========  ==================================================  ==============================================
