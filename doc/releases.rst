==========================
Eddy-PIC release notes
==========================

A release of Eddy-PIC is the GDS of both levels, ``eddy_engine`` and
``eddy_pic``, with their hand-off views, built from one commit and judged
there by the sign-off command. The repository carries no tags, so each
release is named here by the commit of its sign-off run. ``make signoff``
followed by ``make handoff`` builds the views into ``build/handoff``, one
folder a level, with ``MANIFEST.txt`` naming each file, its checksum, the
script that wrote it and the commit. ``scripts/check_handoff.sh`` reads
them back. The Eddy-PIC floorplan note, the Eddy-PIC integration notes and
the Eddy-PIC budgets go with them.

A level is signed off only when the sign-off command ends SIGNOFF PASS.
SIGNOFF OPEN means that every check passed but those listed with their
reasons in ``signoff/pending``. A release run (``--release``) allows no open
item, so an open check fails it. The releases are listed in the following
table, newest first. The GDS values are sha256 prefixes.

=======  ===========  ============  ============  ====  ===========  ============
Release  Commit       Engine GDS    Top GDS       Run   Engine       Top
=======  ===========  ============  ============  ====  ===========  ============
1.2.1    ``3c5d1dd``  ``edc572a2``  ``fae5de92``  049   SIGNOFF      SIGNOFF OPEN
                                                        PASS         (mutants)
1.2      ``c5ef8b5``  ``995d8f40``  ``6f3e0310``  048   SIGNOFF      SIGNOFF OPEN
                                                        PASS         (mutants)
1.1.2    ``eb2e2d6``  ``90a9d835``  ``c145addc``  047   SIGNOFF      SIGNOFF OPEN
                                                        PASS         (mutants)
1.1.1    ``51cb1b4``  ``90a9d835``  ``c145addc``  044   SIGNOFF      SIGNOFF OPEN
                                                        PASS         (mutants)
1.1      ``80bac6f``  ``90a9d835``  ``c145addc``  039   SIGNOFF      SIGNOFF OPEN
                                                        PASS         (mutants)
1.0.1    ``0638b5f``  ``31cbe920``  ``048fa9bd``  035   SIGNOFF      SIGNOFF PASS
                                                        PASS
1.0      ``fd2c2d0``  ``31cbe920``  ``048fa9bd``  030   SIGNOFF      SIGNOFF PASS
                                                        PASS
=======  ===========  ============  ============  ====  ===========  ============

1 Release 1.2.1
===============

Release 1.2.1 was built from commit ``3c5d1dd`` in a fresh clone (run
049), where its engine is signed off and its top is not, ending SIGNOFF
OPEN on its mutant draw over all modules alone. It mends three faults of
release 1.2 at their cause. The RTL of ``eddy_reset_sync``, ``eddy_pic``,
``top_cfg``, ``top_sym`` and ``eng_seq`` changed (and the assertions of
``top_xbar``), and both GDS files are new, ``edc572a2`` for the engine and
``fae5de92`` for the top. The outlines, the die, the floorplan, the pin plan
and the engine's ports are those of release 1.2. The engine's layout keeps
global placement out of the strip west of its state SRAM, and the top gives
each tie its own cell, repairs its outputs on ``clk`` against the mean
clock arrival over both levels' registers, and routes again in its ECO each
clock net with a load edge over the tree's aim.

1.1 Changes
-----------

The changes are the following:

* A controller reset no longer clears the register crossing's held word,
  nor a core reset the core's read word, so a write cut by a reset is
  performed whole or not at all, and a read returns a whole word. Before,
  a ``COMMIT`` could reach an engine as a write of 0 to ``FINGER_0``
  (design review, findings Q38 and Q39).
* Both reset pins are taken on their own clock at the assertion as well as
  at the release, and the symbol port, ``cfg_ack`` and ``cfg_rdata`` clear
  at a clock edge, from clk edge A3 and cfg_clk edge C3. The ports change
  only at edges, so the decoder and the controller see whole words or none
  (finding Q40). The clocks must run while their reset is low, and the
  interface (section 1.4) gives every output from the edge of the
  assertion.
* A running user's frame no longer restarts when the block count comes
  round to ``USER_FRAME_u`` (finding Q29). ``USER_FRAME_u`` starts a frame
  only for a user that was idle in the block before, so the controller
  moves a running user's frame by disabling it for a block first
  (interface, section 2.2). The integration notes' workaround is gone.
* The interface and the specification state the rules that a reader could
  not find: how ``rshift`` must be chosen, the greatest sample spacing (64
  cycles), the first sample after a core reset, the edge at which each
  status and period register changes, and the reads of ``COMMIT`` and of
  bits outside a field, among others.
* ``scripts/crossing_cut.sh``, ``scripts/reset_cuts.sh`` and
  ``scripts/frame_wrap.sh`` fail on release 1.2 and pass now. The first two
  and the frame case are CI steps.

1.2 Sign-off
------------

Sign-off and the own scripts ran at 8 threads in a fresh clone of
``3c5d1dd`` with ``build`` a link to an empty folder. The extra rules, the
hand-off views and the merged DRC ran in a working tree on the same RTL and
GDS files. The runs are listed in the following table (run 049).

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``make signoff``                                SIGNOFF PASS for the engine with 29 checks passing.
                                                SIGNOFF OPEN for the top on its draw over all modules
                                                alone, 25 of 30 at seed 0, with 29 checks passing and its
                                                control draw at 14 of 20. Scan flush, reset check, flat
                                                timing, clock slews and targets pass. 56.0 minutes.
Release runs, ``--release``                     SIGNOFF PASS for the engine with 29 checks passing, in
                                                14.5 minutes. SIGNOFF FAIL for the top on its open draw
                                                over all modules alone, with 29 checks passing, in 28.4
                                                minutes.
Extra rules, DRC alone                          PASS at both levels, 52.4 and 69.0 minutes on a loaded
                                                machine.
Crossing cuts, reset cuts, frame case           PASS on the RTL; each fails on release 1.2.
Overload cases                                  ``scripts/overload.sh`` PASS on the RTL and, with
                                                ``--netlist``, on the routed netlists.
Netlist bench                                   PASS on the routed netlists, all twelve runs, 5,333
                                                cycles a block, bank latency 5, spread 0. Its deliberate
                                                miss fails.
Hand-off views and read-back                    Read-back PASS, with model against flat within 9.9 ps of
                                                50 ps.
Merged DRC                                      PASS: no marker in the project's shapes, 32 in the kit's
                                                SRAM cell set apart, 2.3 hours.
``.ci/run``                                     31 passed, 0 failed, in a fresh clone of ``d8523b7`` with
                                                an empty home folder, 44.3 minutes on 4 cores.
==============================================  ==========================================================

1.3 Open items
--------------

The following stay open in release 1.2.1:

* The top's draw over all modules catches 25 of 30 at seed 0 against a bar
  of 26, the most that a port-level bench can reach. Sign-off's proofs
  cannot decide any survivor at the top (design review, finding Q23), and
  every survivor is one of releases 1.1.2 and 1.2 with its own check.
* The engine places 45,053 cells, 1,053 over the target of 44,000. Release
  1.1 placed 44,131, release 1.2 added 519 and this release 403 (run 049).
* The engine's draws at seeds 2 and 3 were not run on this RTL. At release
  1.2 the seed-3 draw caught 25 of 30 against 26.
* CI took 44.3 minutes on 4 cores, over the aim of 20.
* LVS of the merged GDS was not run, and density and metal fill were not
  checked.

2 Release 1.2
=============

Release 1.2 was built from commit ``c5ef8b5`` in a fresh clone (run 048),
where its engine is signed off and its top is not, ending SIGNOFF OPEN on
its mutant draw over all modules alone. It fixes the overload finding Q22
at its cause. The RTL of ``top_seq``, ``top_cfg``, ``eng_seq``,
``eng_cfg``, ``eng_state`` and ``eng_code`` changed, and both GDS files are
new, ``995d8f40`` for the engine and ``6f3e0310`` for the top. The
outlines, the die, the floorplan, the pin plan, the engine's ports and the
layout scripts are those of release 1.1.2. The commits after ``c5ef8b5``
change documents, records, the pictures and a mutant patch, none of them an
input of sign-off or of a layout.

2.1 Changes
-----------

The changes are the following:

* The specification states the overload rule once (section 2.4). A period
  still waiting when the next falls due is dropped, and blocks m-1 and m
  send nothing. Every block that is sent keeps the frame position, code
  states and configuration of its own number. The engine steps the frame
  through a dropped block with that block's own enable bits, catches the
  code states up by 256 chips from the dropped block's slot, keeps three
  waiting sets in four slots, and carries a dropped set's marks, after
  which a user becomes warm only at a pilot. The interface keeps its
  8-cycle spacing.
* ``PERIOD_DROPS`` (0x006) counts the dropped periods, and the block count
  in the symbol words shows the gap (interface, section 2.1).
* Two reviewers saw the rule before release, and their faults are findings
  Q24 to Q37 of the design review, section 6. Four changed the RTL. Finding
  Q29, a running user's frame restarted when the block count comes round
  to ``USER_FRAME_u``, is older and left for the next release.
* The model takes the dropped periods as an input, and
  ``scripts/overload.sh`` holds the RTL and the routed netlists to it in
  three cases at 8, 9 and 10 cycles a sample, after a return to 16 and
  across a core reset. ``r5_drop`` compares every word in the bench and
  fails on release 1.1.2.
* Section 1.2 of the specification says what the cases' bound of 5,338
  cycles holds and why it is tighter than the block time.

2.2 Sign-off
------------

Sign-off and the own scripts ran at 8 threads in a fresh clone of
``c5ef8b5`` with ``build`` a link to an empty folder. The draws at seeds 2
and 3, the extra rules and the merged DRC ran in the working tree on the
same RTL, bench and GDS files. The runs are listed in the following table
(run 048).

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``make signoff``                                SIGNOFF PASS for the engine with 29 checks passing.
                                                SIGNOFF OPEN for the top on its draw over all modules
                                                alone, 24 of 30 at seed 0, with 29 checks passing and its
                                                control draw at 14 of 20. Scan flush, reset check, flat
                                                timing, clock slews and targets pass. 58.9 minutes.
Release runs, ``--release``                     SIGNOFF PASS for the engine with 29 checks passing, in
                                                14.7 minutes. SIGNOFF FAIL for the top on its open draw
                                                over all modules alone, with 29 checks passing, in 28.3
                                                minutes.
Extra rules, DRC alone                          PASS at both levels, 17.8 and 28.2 minutes.
Overload cases                                  ``scripts/overload.sh`` PASS on the RTL and, with
                                                ``--netlist``, on the routed netlists; it fails on release
                                                1.1.2, and so does ``r5_drop``.
Netlist bench                                   PASS on the routed netlists, all thirteen runs with
                                                ``r5_drop``, 5,333 cycles a block, bank latency 5, spread
                                                0. Its deliberate miss fails.
Mutant draws at seeds 2 and 3                   Engine 26 and 25 of 30, 16 and 15 of 20.
Hand-off views and read-back                    Read-back PASS, with model against flat within 8.8 ps of
                                                50 ps. The damaged copies each fail.
Merged DRC                                      PASS: no marker in the project's shapes, 32 in the kit's
                                                SRAM cell set apart, 2.4 hours.
``.ci/run``                                     26 passed, 0 failed, in a fresh clone of ``c5ef8b5`` with
                                                an empty home folder, 52.5 minutes on 4 cores.
Older releases rebuilt                          ``make layouts`` at ``eb2e2d6`` and ``80bac6f`` gives both
                                                GDS files of each byte for byte.
==============================================  ==========================================================

2.3 Open items
--------------

The following stay open in release 1.2:

* The top's draw over all modules catches 24 of 30 at seed 0 against a bar
  of 26, the most that a port-level bench can reach. Sign-off's proofs
  cannot decide any survivor at the top (design review, finding Q23), and
  every survivor is one of release 1.1.2 with its own check.
* The engine places 44,650 cells, 650 over the target of 44,000. Release
  1.1 placed 44,131, and the overload fix adds 519 (run 048).
* The engine's draw at seed 3 catches 25 of 30 against 26 (run 048).
* A running user's frame restarts when the block count comes round to
  ``USER_FRAME_u`` (finding Q29). The controller must write the register
  again before then (Eddy-PIC integration notes, section 5).
* The top's bench runs took 48 s in all, against sign-off's guidance of
  40 s, and CI took 52.5 minutes on 4 cores, over the aim of 20.
* LVS of the merged GDS was not run, and density and metal fill were not
  checked.

3 Release 1.1.2
===============

Release 1.1.2 was built from commit ``eb2e2d6`` in a fresh clone (run 047),
where its engine is signed off and its top is not, ending SIGNOFF OPEN on
its mutant draw over all modules alone. Its RTL, constraints and layout
scripts are those of release 1.1.1, and both GDS files came out byte for
byte those of runs 039 and 044, ``90a9d835`` for the engine and
``c145addc`` for the top. The bench gained checks of the reset phase and
the period registers, and the specification states what they check. The
commits after ``eb2e2d6`` change documents, records and CI's step runner,
none of them an input of sign-off or of a layout.

3.1 Changes
-----------

Release 1.1.2 specifies the reset phase and the period registers at the
ports, tests them, analyses the overload case and reads sign-off's own
proofs. The changes are the following:

* The Eddy-PIC interface, section 1.4, gives every output during and after
  each reset, the register port's earliest acknowledge after each reset
  for a request held through it and one raised after it, and the value of
  every register read after it. The four reset runs end with 42 trials each
  that check all of it in every cycle (run 046). They catch top mutant 95
  of the seed-0 draw, so the top's control draw reaches its bar.
* ``PERIOD_LAST`` and ``PERIOD_MAX`` must read 0 before period 0, and a
  period takes at least its despreads (specification, section 3). The
  workload checks both and catches keep 108 (run 046).
* Blocks that come faster than a period runs were analysed (run 045). A
  replaced period leaves later blocks with stale code states, which no rule
  can state, so it stays a finding for the next release (design review,
  finding Q22). ``scripts/overload.sh`` checks what can be stated, with the
  bench's new ``+spacing`` plusarg, and CI runs it.
* Sign-off's mutant proofs at the top stop at 20 CPU seconds at patience
  3 and 10 alike, where the unchanged top needs 498, so the pending row of
  the top's draw starts with ``tool:`` and names the project's own checks
  that stand in (run 046).
* CI runs its steps side by side from a pool of cores (run 047).
* The README was shortened, and the releases moved into this document.

3.2 Sign-off
------------

Sign-off and the own scripts ran at 8 threads in a fresh clone of
``eb2e2d6`` with ``build`` a link to an empty folder. The runs are listed
in the following table (run 047).

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``make signoff``                                SIGNOFF PASS for the engine with 29 checks passing.
                                                SIGNOFF OPEN for the top on its draw over all modules
                                                alone, 23 of 30 at seed 0, with 29 checks passing and its
                                                control draw at 14 of 20. Scan flush, reset check, flat
                                                timing, clock slews and targets pass. 71.7 minutes.
Release runs, ``--release``                     SIGNOFF PASS for the engine with 29 checks passing, in
                                                18.4 minutes. SIGNOFF FAIL for the top on its open draw
                                                over all modules alone, with 29 checks passing, in 33.0
                                                minutes.
Netlist bench                                   PASS on the routed netlists, all twelve runs with the reset
                                                trials, 5,333 cycles a block, bank latency 5, spread 0.
                                                Its deliberate miss fails.
Mutant draws at seeds 2 and 3                   Engine 29 and 27 of 30, 17 and 16 of 20. Top 24 and 22
                                                of 30, 16 and 15 of 20.
Top's draw with the engine kept out             27 of 30 and 14 of 20 at seed 0, both bars, against 12
                                                of 20 in run 044.
Hand-off views and read-back                    24 files of both levels, with the manifest naming
                                                ``eb2e2d658de3`` and a clean tree. Read-back PASS, with
                                                model against flat within 8.5 ps of 50 ps. The five
                                                damaged copies each fail.
Merged DRC                                      PASS, run once in full with the committed driver: no
                                                marker in the project's shapes, 32 in the kit's SRAM cell
                                                set apart, 3.2 hours.
``.ci/run``                                     24 passed, 0 failed, in a fresh clone of ``4b7c338`` with
                                                an empty home folder, 30.5 minutes on 6 cores beside the
                                                release runs.
Release 1.1.1 rebuilt                           ``make layouts`` at ``51cb1b4`` gives both GDS files byte
                                                for byte, in 5.9 minutes.
==============================================  ==========================================================

3.3 Open items
--------------

The following stay open in release 1.1.2:

* The top's draw over all modules catches 23 of 30 at seed 0 against a bar
  of 26. Sign-off's proofs cannot decide any survivor at the top (design
  review, finding Q23), top 14 and 27 can't change an output, top 3, 19 and
  29 change only power, and top 17 and 31 differ only in cycles after a
  reset that no port-level test can aim at (finding Q20). A port-level
  bench reaches at most 24 of 30.
* The engine places 44,131 cells, 131 over the target of 44,000 (runs 038
  and 039).
* A period replaced under overload leaves later blocks with stale code
  states (finding Q22).
* The top's bench runs took 39.2 s in all in ``make signoff``, 53 s in the
  release run and 67 s under a heavier load (runs 046 and 047), against
  sign-off's guidance of 40 s. Sizing each case's tail from the cycle
  budget would save 5.7% of the cycles, but it shortens the watch for a
  stray symbol after the last one, so it was left for a later release
  (run 047).
* CI took 24.5 minutes on 8 cores, over the aim of 20 (run 047).
* LVS of the merged GDS was not run, and density and metal fill were not
  checked. The kit's extra rules were not run again, because both GDS files
  are those of run 039.

4 Release 1.1.1
===============

Release 1.1.1 was built from commit ``51cb1b4`` in a fresh clone (run 044),
where its engine is signed off and its top is not, ending SIGNOFF OPEN on
its mutant draw over all modules alone. Its RTL, constraints and layout
scripts are those of release 1.1, and both GDS files came out byte for byte
those of run 039, ``90a9d835`` for the engine and ``c145addc`` for the top.
The bench of release 1.1 is unchanged. The commits after ``51cb1b4`` change
documents, records, the mutant patches, the merged DRC driver and the
sample-rate script, none of them an input of sign-off or of a layout.

4.1 Changes
-----------

Release 1.1.1 changes checks, views and records. The changes are the
following:

* Sign-off reads the engine's timing views on each corner's capacitance
  scale (1.12, 1.00 and 0.88), written one corner a run, with the scale in
  each view's comment. The top's synthesis and layout read the views that
  release 1.1 was closed against, so that its layout stays as it was
  (run 040 and Eddy-PIC integration notes, section 6).
* CI runs the gate checkers, the strobe, state and pass-end probes and the
  register crossing probe on the RTL, each beside its deliberate miss.
* ``scripts/crossing_probe.sh`` drives register writes at the crossing's
  fastest phase against a commit's copy (Eddy-PIC design review, finding
  Q3).
* ``make check-merged-drc`` runs the kit's main DRC rules over the merged
  top GDS (section 4.3 and run 043).
* Every survivor of the top's seed-0 mutant draw, and four of the draw that
  keeps the engine out, was put into a copy of the RTL by hand
  (``tests/cases/mutants``), run through the bench, and either proved
  equivalent or compared with the RTL at every port (Eddy-PIC design
  review, section 3 and findings Q12 to Q18).
* The sample rate at which the cycle table holds was measured (run 042).

4.2 Sign-off
------------

Sign-off and the own scripts ran at 8 threads in a fresh clone of
``51cb1b4`` with ``build`` a link to an empty folder. The draws at seeds 2
and 3 ran in the working tree on commits from ``2ab1bfb`` to ``51cb1b4``,
which change no RTL, bench or case of the release. The runs are listed in
the following table (run 044).

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``make signoff``                                SIGNOFF PASS for the engine with 29 checks passing.
                                                SIGNOFF OPEN for the top on its mutant draw alone, 23 of
                                                30 and 13 of 20 at seed 0, with 29 checks passing. Scan
                                                flush, reset check, flat timing, clock slews and targets
                                                pass. 57.2 minutes.
Release runs, ``--release``                     SIGNOFF PASS for the engine with 29 checks passing, in
                                                17.4 minutes. SIGNOFF FAIL for the top on its open mutant
                                                draw alone, with 29 checks passing, in 33.2 minutes.
Netlist bench                                   PASS on the routed netlists in 117 s, 5,333 cycles a
                                                block, bank latency 5, spread 0.
Pass-end and crossing probes                    ``scripts/pass_end_stall.sh --netlist`` and
                                                ``scripts/crossing_probe.sh --netlist`` PASS on the routed
                                                netlists. The fastest crossing gap is 17 cycles over 7
                                                write pairs, against a copy of 8 cycles.
Hand-off views and read-back                    24 files of both levels, with the manifest naming
                                                ``51cb1b41e8cc`` and a clean tree. Read-back PASS, with
                                                model against flat within 8.5 ps of 50 ps. The five
                                                damaged copies each fail.
Merged DRC and its damaged copy                 No marker in the project's shapes, and 32 in the kit's
                                                SRAM cell set apart (PASS when judged again with the
                                                driver of ``b290f8e``). The damaged copy fails with M2.b.
                                                2.8 hours (run 043).
Mutant draws at seeds 2 and 3                   Engine 29 and 27 of 30, 16 and 16 of 20. Top 24 and 22 of
                                                30, 16 and 15 of 20.
``.ci/run``                                     22 passed, 0 failed, in a fresh clone of ``dba891b`` with
                                                an empty home folder, 46.3 minutes on 4 cores.
Older releases rebuilt                          ``make layouts`` at ``d029a82`` and ``52bc68c`` gives both
                                                GDS files of each byte for byte those of releases 1.1 and
                                                1.0.1, in 5.5 and 3.1 minutes.
==============================================  ==========================================================

The top's release run wrote its power of 110.227 mW into
``runs/signoff.csv`` in place of the 110.225 mW of run 039. Every other
figure equals that of release 1.1.

4.3 Merged DRC
--------------

Sign-off's DRC of the top sees each engine only by its abstract.
``make check-merged-drc`` runs the kit's main DRC rules, the 590 that
sign-off runs on each level, over the top's hand-off GDS with the four
engines' full layouts in place (``MERGED_GDS``, by default
``build/handoff/eddy_pic/eddy_pic.gds``), so it checks the shapes where the
top's wiring meets an engine. It runs the rules in two KLayout runs side by
side, both in deep mode, which reads every shape of the merged GDS, and
writes a marker database for each and ``summary.txt`` to
``build/merged_drc/good``. It fails on any marker, a missing deck or GDS,
an engine cell without its layout, a crash, a time-out or a summary that it
cannot read. ``make check-merged-drc-bad`` moves one top Metal2 piece into
an engine, 0.1 um from the engine's own Metal2, and passes only if the
check then fails at that place.

The main rules took 9,986 s (2.8 hours) with up to 15.8 GB in run 043. The
kit draws the Metal1 pin box of its SRAM bit-line driver
``RM_IHPSG13_1P_BLDRV`` 1 nm off the 5 nm grid. Markers of
``metal1_pin_Offgrid`` inside that cell are listed apart with their reason
and do not fail the check, and chip integration must waive them. The check
does not cover the kit's extra rules, the antenna rules or the seal ring
on the merged GDS.

4.4 Open items
--------------

The following stay open in release 1.1.1:

* The top's mutant draw misses both bars, 23 of 30 and 13 of 20 at seed 0
  against 26 and 14. The draws at seeds 2 and 3 catch 24 and 22 of 30, and
  the draw that keeps the engine's modules out catches 12 of 20 control
  mutants (run 044, section 44.6). The survivors of seeds 2 and 3 were not
  put in by hand.
* The engine places 44,131 cells, 131 over the target of 44,000, after
  three attempts (runs 038 and 039).
* The bench holds ``PERIOD_LAST`` and ``PERIOD_MAX`` only to bounds, so a
  period run before period 0 passes it (Eddy-PIC design review, finding
  Q18).
* The top's bench runs took 61 s in all on this machine in a run of their
  own, over sign-off's 40 s, with the bench of release 1.1 unchanged (run 044,
  section 44.1).
* The gate checkers and the probes run outside sign-off, because
  sign-off's mutant draws flatten the engine. CI runs them on the RTL
  (Eddy-PIC verification plan, section 4).
* A waiting period is replaced when blocks come faster than a period runs
  (Eddy-PIC design review, finding Q11).
* LVS of the merged GDS was not run, so the engines' pins as drawn meet
  the top's nets only through the abstract. Density and metal fill were not
  checked, since neither level has fill. The kit's extra rules were not run
  again, because both GDS files are those of run 039.

Metal fill and density, the seal ring and the kit's checks over the merged
chip stay with chip integration.

5 Release 1.1
=============

Release 1.1 was built from commit ``80bac6f`` in a fresh clone (run 039),
where its engine is signed off and its top is not, ending SIGNOFF OPEN on
its mutant draw over all modules alone, with GDS files ``90a9d835`` for the
engine and ``c145addc`` for the top. The engine's release run and the
hand-off views that passed their read-back were made at ``d291453``, which
changes no layout input. The commits after ``80bac6f`` change documents and
records, the hand-off read-back (``scripts/handoff_check.tcl`` and
``flow/handoff.mk``), a row of the project's own in ``signoff/pending`` and
the engine's timing views (run 040). The record of the release is commit
``d029a82`` (the local tag ``v1.1``), from which a clone rebuilt both GDS
files byte for byte in run 044. A fresh clone of ``4c76e6f`` also builds
both byte for byte (run 040).

5.1 Changes
-----------

Release 1.1 recovers power and area and puts the timing margins on slew
limits and correlated RC. The function, ports, clocks, bank latency and the
locked bench of release 1.0.1 are unchanged. The changes are the following:

* Each engine registers a busy flag and clocks every register group
  through a gate that opens on it or on the group's own valids. The top
  gates its residual update, covariance, solver and bank data registers on
  its pass state (Eddy-PIC specification, section 6.4). The engine draws
  16.16 mW against 32.74 mW (run 039).
* Each engine holds its waiting configuration sets, block-start code states
  and pass-B block record in 24 words of its state SRAM, read by a preload
  of 11 to 15 cycles at each pass start, and the chest shares the combine's
  multiplier pipeline (Eddy-PIC specification, sections 5.6 and 5.7, and
  run 036). The engine holds 8,091 flops against 9,252 (run 039).
* Both levels limit slew to 0.5 ns on data and 0.25 ns on clock paths. The
  flow times routed layouts at the slow corner on its extraction times 1.12
  with the technology LEF's via resistances and sign-off's Liberty, and its
  routed repair keeps 0.05 ns of setup in hand (runs 037 and 039).
  ``scripts/clock_slew.sh`` holds every clock-tree pin to 0.25 ns in
  ``make signoff``.
* The engine outline is 1,420.80 x 1,735.02 um for 52% utilization and the
  die 4,056.96 x 3,522.96 um (runs 038 and 039, and Eddy-PIC floorplan
  note, section 5).

The design review gained findings P1 to P5, and the independent review of
the change Q1 to Q9, each with its check (Eddy-PIC design review,
section 4).

5.2 Sign-off
------------

Sign-off and the own scripts ran at 8 threads in a fresh clone of
``80bac6f``. The runs are listed in the following table (run 039).

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``make signoff``                                SIGNOFF PASS for the engine with 30 checks passing.
                                                SIGNOFF OPEN for the top on its mutant draw alone, 23 of
                                                30 and 13 of 20 at seed 0, with 30 checks passing. Scan
                                                flush, reset check, flat timing, clock slews and targets
                                                pass. 49.5 minutes.
Release runs, ``--release``                     SIGNOFF FAIL for the top at ``80bac6f`` on its open mutant
                                                draw alone, with 30 checks passing, in 27.7 minutes.
                                                SIGNOFF PASS for the engine at ``d291453`` with 30 checks
                                                passing, in 15.2 minutes.
Extra rules, ``--only drc``                     The kit's 862 extra rules pass on both GDS files, the
                                                engine in 19.2 minutes and the top in 30.4 minutes.
Netlist bench                                   PASS on the routed netlists in 83 s, 5,333 cycles a block,
                                                bank latency 5, spread 0.
Pass-end probe, ``--netlist``                   PASS. A symbol word is held across a pass end in every
                                                engine in the locked runs ``backpressure`` and
                                                ``symbol_drop``.
Hand-off views and read-back                    24 files of both levels. At ``80bac6f`` model against flat
                                                failed (-100.1 ps at ``sym_ready``), since the flat
                                                reference read another revision of the cells' Liberty. At ``d291453``,
                                                with the flat reference on the Liberty that sign-off
                                                reads, read-back PASS within 8.5 ps of 50 ps. The five
                                                damaged copies each fail.
``.ci/run``                                     10 passed, 0 failed, in a fresh clone of ``da436ff`` with
                                                an empty home folder, 29.3 minutes on 5 cores.
Older release rebuilt                           ``make layouts`` at ``52bc68c`` gives both GDS files byte for byte those of release 1.0.1, in
                                                3.5 minutes.
==============================================  ==========================================================

5.3 Open items
--------------

The top's mutant draw stayed open, with 9 of its 14 seed-0 survivors in the
engines' RTL, which the top's bench simulates (run 039, section 39.5). The
engine placed 44,131 cells against the target of 44,000 (runs 038 and 039).
The gate checkers, the strobe probe and the state probe ran on the RTL
only. No density check or metal fill was run, and the merged GDS was not
checked flat. The engine's timing views at the fast corner were written on
its unscaled extraction, while sign-off's fast corner takes the capacitance
times 0.88 (run 039, section 39.12). Release 1.1.1 added the merged DRC
(run 043) and the scaled fast views (run 040).
Metal fill and density, the seal ring and the kit's checks over the merged
chip stay with chip integration.

6 Release 1.0.1
===============

Release 1.0.1 was built and signed off from commit ``0638b5f`` in a fresh
clone (run 035). Its design is that of release 1.0, with the RTL of
``cd2ffe2`` and the GDS files ``31cbe920`` for the engine and ``048fa9bd``
for the top. The commits after ``0638b5f`` change only ``README.md`` and
``runs/``. The record of the release is commit ``52bc68c`` (the local tag
``v1.0.1``), from which a clone rebuilt both GDS files byte for byte in
runs 039 and 044.

6.1 Changes
-----------

Release 1.0.1 changes the bench and its cases, the hand-off read-back, the
locked limits and the records. The changes are the following:

* The bench answers the surviving mutants of three draws at each level
  (run 031). The top's control figure is 16 of 20 in every draw, and each
  survivor that no check catches has a written reason (Eddy-PIC design
  review, section 3).
* The workload ends with a register sweep and a core reset, so it runs
  95,877 cycles against 88,824 and its average power falls (run 035,
  section 35.2). Power was not measured on the windows of release 1.0, so
  the power figures of the two releases cannot be compared.
* The read-back holds every LEF pin and each open layer of both levels to
  its GDS, and its deliberate miss includes a moved pin and a TopMetal1
  shape that the LEF leaves out (run 032).
* The locked limits hold a goal on ``die_area_um2`` at each frozen outline.
  Both pass, at 2,615,494 um2 against 2,615,500 for the engine and
  15,151,285 um2 against 15,151,300 for the die (run 035).
* Slews and the layout tool's correlation with sign-off were measured, with
  limits proposed for the next layout (run 033), and area and power were
  broken down by unit, with targets proposed for the next release
  (run 034). Nothing in the flow changed.

6.2 Sign-off
------------

Every run was made at 8 threads in a fresh clone with an empty home folder,
at ``0638b5f``. The runs are listed in the following table (run 035).

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``make signoff``                                SIGNOFF PASS at both levels, the engine with 30 checks and
                                                the top with 31 passing, die-area goals included. Every
                                                own script passes. 49 minutes after a layout build of
                                                177 s.
Release runs, ``--release``                     SIGNOFF PASS at both levels, with the same figures and
                                                mutant draws (engine 29 of 30 and 19 of 20, top 26 of 30
                                                and 16 of 20), the engine in 15.4 minutes and the top in
                                                27.2 minutes.
Hand-off views and read-back                    24 files of both levels. Read-back PASS with the pin and
                                                metal step, model against flat within 21.0 ps of 50 ps.
                                                The five damaged copies each fail.
Netlist bench                                   PASS on the routed netlists in 80 s, 5,324 cycles a block,
                                                bank latency 5, spread 0.
==============================================  ==========================================================

The engine draws 32.74 mW and the top 184.17 mW with its four engines on
the longer workload (run 035, section 35.2).

6.3 Open items
--------------

The top's draw at seed 3 misses the bar over all mutants, with 23 of 30
(run 031). The kit's extra rules were not run again, because neither GDS
changed and runs 026 and 030 passed them. The antenna probe of run 030 was
not repeated. Metal fill and density, the seal ring and the kit's checks
over the merged chip stay with chip integration, as at release 1.0.

7 Release 1.0
=============

Release 1.0 is commit ``fd2c2d0``, which the hand-off manifest names as
``fd2c2d05d2c4`` with a clean tree (run 030). Its RTL is that of
``cd2ffe2``, its layouts those of runs 024 and 025 (GDS ``31cbe920`` for
the engine and ``048fa9bd`` for the top), and its bench holds the
``PERIOD_MAX`` checks of run 029. A fresh clone at ``2a4de0e`` rebuilt both
levels in 3.1 minutes with both GDS files byte for byte those of runs 024
and 025, and was then moved to ``fd2c2d0``, which changes only the bench
and documents.

7.1 Sign-off
------------

Every run was made at 8 threads in a fresh clone with an empty home folder,
except the top's extra-rules run, which read the same GDS files in the
working tree. The runs are listed in the following table (run 030).

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``make signoff``                                SIGNOFF PASS at both levels, the engine with 29 checks and
                                                the top with 31 passing. Every own script passes.
                                                50.4 minutes after a layout build of 3.1 minutes.
Release runs, ``--release``                     SIGNOFF PASS at both levels, the engine in 15.9 minutes
                                                and the top in 26.3 minutes.
Extra-rules runs on the same GDS                SIGNOFF PASS with the kit's 862 extra rules, the engine in
                                                run 026 and the top in run 030 (39.5 minutes).
Hand-off views and read-back                    24 files of both levels. Read-back PASS in 48 s, model
                                                against flat within 21.0 ps of a 50 ps tolerance.
Netlist bench                                   PASS on the routed netlists, 5,324 cycles a block, bank
                                                latency 5, spread 0.
``.ci/run``                                     10 passed, 0 failed, in a fresh clone of ``bca94ae`` with
                                                an empty home folder, in 956 s.
==============================================  ==========================================================

The top's draw of control mutants varies between runs on the same RTL and
bench. The plain ``make signoff`` caught 14 of 20, exactly on the bar, and
the release run and the extra-rules run caught 15 of 20. Over all mutants
every run caught 26 of 30 (run 030, section 30.6).

7.2 Closed and open
-------------------

The release closes both levels' sign-off, the extra rules, flat timing and
insertion through both levels, the scan flush, the reset check, the
targets, the netlist bench, the hand-off views and their read-back, and the
notes. Metal fill and density, the seal ring and the kit's checks over the
merged chip stay open, because they belong to chip integration (Eddy-PIC
integration notes, section 5). Density was not checked at either level, and
the merged GDS was never checked flat. An antenna probe without the kit's
credit for diodes on higher metal found no marker on the top's GDS, but it
was not shown to fail on a bad input, so it is a probe and no check
(run 030, section 30.5).
