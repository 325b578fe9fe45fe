===================================
005 Top synthesis, first real count
===================================

The top RTL was synthesized with the engine as a hardened block, read from
the slow Liberty view of run 004's abstract.

=========================================  ===========  ==========
Figure                                     Planned      Synthesis
=========================================  ===========  ==========
Cells, without the engines                 15,000       37,079
Buffers and inverters                                   5,652
Registers                                               7,541
=========================================  ===========  ==========

From the log::

    Note: [FLOW-040] 37079 cells, 7541 of them registers, area 7795739.5;
    the clock of 8.14 ns is met with 0.18 ns to spare
    Note: [FLOW-046] the latest path runs from u_solve.op_b0[1] to
    u_solve.pp_low[0][32]

The five core chains of the top then hold 1,492 flops each, against about
1,000, and the count is 1.24 times the 30,000 cells of the limits file.
