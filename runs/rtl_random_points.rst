.. ============================================================================
.. rtl_random_points.rst    RTL compare points left to random cycles
.. ============================================================================

======================================
RTL compare points left to random runs
======================================

1. Run
======

The sign-off of the a0d934a layout passed its RTL check, but not by proof
alone. The check compared the final netlist with the RTL register by
register and noted::

    not a full proof: 59 of 19973 compare points rest on 20000 random cycles
    6234 of 6293 registers' next states proved equal to the RTL
    0 differences from the RTL in 64 random runs of 20000 cycles

Every open point is the next state of a register. The prover that leaves
them open sweeps and solves with a limit of 3,000 conflicts per point::

    &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig

2. Points by cause
==================

The 59 points have two causes, one row each below. Stored bit k of a
mode's limit is product bit k + 2 of ``match_limit * var_in`` in the
long-term mixture (MATCH_SHIFT = 2) and product bit k in the short-term one
(MATCH_SHIFT = 0).

==============================================  ======  ====================================
Registers                                       Points  Cause
==============================================  ======  ====================================
``u_mixture_path.u_long_term.e3_limit``         31      Match limit of each mode, a product
bits 4 to 11, 18 to 25 and 32 to 39;                    of the 8-bit setting and the mode
``u_mixture_path.u_short_term.e3_limit``                variance, at its middle bits (6 to
bits 6 to 9 and 21 to 23                                13 of 8 by 8 bits long-term, 6 to 9
                                                        of 8 by 6 bits short-term)
``u_edge_compare.frame_gx``, ``frame_gy``,      28      Sobel gradient, the difference of
``background_gx`` and ``background_gy``,                two weighted three-term sums of
bits 4 to 10 of each                                    8-bit pixels, 11 bits wide
==============================================  ======  ====================================

3. Causes
=========

Every one of the 59 registers is kept under its RTL name. The synthesis
register record lists each as ``kept``, stored inverted on a QN output like
every other register of the design, and no register of the level was
merged, duplicated or retimed. The open points therefore come from the
logic in front of the registers, not from the flow.

Synthesis rebuilds the arithmetic as carry-save trees of full adders with
one carry-propagate adder at the end. Its stage netlists show 21
multipliers, 157 adders and subtractors and 21 comparators turned into
1,694 full adders and 122 carry-propagate adders. The RTL side keeps the
operators as written. The two descriptions then share no inner points in
the middle of a sum, and each output bit must be solved as a whole.

The match limit (``limit = match_limit * var_in`` in ``mog_update``) is a
full product of two independent operands, the 8-bit setting and the mode
variance. Its low and top bits were proved. The middle columns, where most
partial products and carries meet, were not, and in the synthesized netlist
the cone of long-term ``e3_limit[11]`` holds 32 full-adder cells over 16
register bits. The squares of the same stage (``mag * mag``) were all
proved, and their cones are smaller (38 cells for ``e3_square[8]``).

Each Sobel gradient in ``edge_compare`` is written as two three-term sums
and a subtraction behind the border-replication multiplexers. Bits 0 to 3
were proved. From bit 4 up the cone grows to 37 full-adder cells over 76
register bits at the sign bit, about what one six-operand carry-save sum of
10-bit terms needs, so the three operators were most likely merged into
one tree. The prover gave up on these bits within its conflict limit.

4. Outcome
==========

No flow setting would close these points. A ``[[retimed]]`` entry moves
points onto the random runs rather than off them, and a keep setting for
registers changes nothing because the registers are already kept. The 59
points stay on the random runs, which found no difference. No fix was made,
so there is no second run to compare.

The cone sizes above were counted in the synthesized netlist of a0d934a.
The check was not run again with a larger conflict limit, and how much of
the operand space of the two products the random runs reach was not
measured.

5. Final layout
===============

The release run (``make signoff`` on commit dbbc87b) left 62 of 19,973
points on the random runs, with the same two causes. Its synthesized
netlist differs from that of a0d934a (21,711 cells against 21,655, after
the constraint files gained the transition limits), and the prover's limit
falls on slightly different bits, as the following table shows.

======================================================  ===========
Registers                                               Change
======================================================  ===========
``u_edge_compare.frame_gx[3]``, ``frame_gy[3]``         now open
``u_mixture_path.u_short_term.e3_limit[20]``, ``[24]``  now open
``u_mixture_path.u_short_term.e3_limit[6]``             now proved
======================================================  ===========

The four new points are a lower Sobel bit and two middle product bits of
the short-term limit, of the kinds in section 2. They rest on the random
runs, which found no difference.
