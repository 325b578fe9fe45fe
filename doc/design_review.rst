==============================
Eddy-PIC design review
==============================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
cases S1 to S4, and a review of the signed-off layout at ``FINGERS`` = 12
added C1 to C7. Each finding below has the case that fails, its severity,
the fix now in the Eddy-PIC specification (or the reason for none), and the
test or run that covers it. The status of each test is kept in the runs/
records and the README.

1 Findings
==========

The findings of both reviews are listed in the following table.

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
