===================================
010 Top die and SRAM data registers
===================================

The top was placed on a die sized from the new engine (3,987.84 x 4,347.00
um, ``doc/integration.rst``, section 2.2) with the reset synchronizer at
each engine. The first pass met timing by only 0.03 ns, and the SRAM data
registers stood up to 424 um from their SRAMs. Five passes at both levels
led to a flow that places those registers under the SRAM pins and repairs
timing after it.

10.1 Cause and fix
==================

The reset path of run 006 (-1.03 ns) and the bank 6 enable path (-0.51 ns)
were gone at the first pass, and the worst path was a ``ctl_slot`` register
into two engines. The placer had pulled the bank data registers toward the
crossbar, so that eight bank outputs exceeded their 60 fF limit. The
distance from each bank output pin to the cell that it drives was as
follows, in um.

========  ======  ======  ======  ======  ======  ======  ======  ======
Bank      0       1       2       3       4       5       6       7
========  ======  ======  ======  ======  ======  ======  ======  ======
Mean      32      94      118     72      75      89      69      46
Most      201     421     415     125     167     424     136     188
========  ======  ======  ======  ======  ======  ======  ======  ======

The passes went as follows.

* In pass 2 every register whose D an SRAM output drives was moved under that
  pin, just outside the keep-out, before repair and legalizing, at both
  levels. Only 330 of the top's 512 moved, since placement had put buffers on
  the other outputs, and the top then missed by 0.25 ns on a path from an
  engine's ``regen_data`` output, driven by the engine's smallest output
  buffer into 0.21 pF with a 1.3 ns slew.
* In pass 3 the engine's outputs were given ``sg13g2_buf_4`` at their pins.
* In pass 4 the register move followed single buffers, so that all 512 of
  the top's and 158 of the engine's registers moved. The top then missed by
  1.49 ns on logic in ``u_resid`` between the moved bank data registers and
  the window, whose cells had been sized for the earlier placement.
* In pass 5 setup repair was added after the design repair. The top met with
  0.41 ns, but the floorplan check lost ten of the engine's twelve chains,
  because repair had rebuilt some shift paths with pairs of inverters::

      MISS: chain from scan_in[1] reaches no scan output
      MISS: 11618 scan flops, 1928 on chains

  The check now traces chains through inverters as well as buffers, and
  finds all twelve again.

10.2 Result
===========

The passes are compared in the following table. Cells and utilization
moved by less than 1% between them. The engine was placed again in every
pass, but its figures of pass 2 were not kept.

======================  =============  =============  =================
Pass                    Engine WNS     Top WNS        Top DRV misses
======================  =============  =============  =================
1, first placement      +0.301         +0.029         8
2, registers at pins    not read       -0.250         2
3, strong outputs       +0.347         -0.038         17
4, through buffers      +0.392         -1.489         0
5, setup repair         +0.647         +0.405         0
======================  =============  =============  =================

After pass 5 the worst top paths were from ``u_engine0`` into
``u_resid.window`` and from ``u_seq.ctl_slot[1]`` into the engines, both
with more than 0.4 ns to spare. The run was not routed, and hold is left to
the clock tree.
