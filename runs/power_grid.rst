.. ============================================================================
.. power_grid.rst           Static drop against the bump feed
.. ============================================================================

=================================
Static drop against the bump feed
=================================

1. Cause
========

The first full sign-off of the freeze layout read 3.17% of drop on VDD and
4.54% on VSS, against the limit of 3%, both under the south macro row::

    fail drop/VDD: 3.1717 % (at most 3), 22.2 mV at u_line_buffer.u_store1_bank1.u_macro (76.292, 23.328)
    fail drop/VSS: 4.5423 % (at most 3), 31.8 mV at u_line_buffer.u_store1_bank2.u_macro (95.03, 22.944)

Sign-off takes 82.0 mW for the level, of which 65.4 mW are the eleven SRAMs
(their Liberty power with the 3 mW of each). The M8 and M9 straps were
1.6 um wide on a 20 um pitch, one strap of each rail in 20 um. At 0.4 ohm a
square such a strap has 0.25 ohm/um, so the sideways path from a bump to an
SRAM 15 to 20 um away held most of the drop. The bump rows also lay at the
edge of the south row for VSS (y = 40 um, the row spans 2 to 44 um), and a
16 um pad held only one strap of its rail.

2. Fix
======

M8 and M9 now repeat every 8 um and M7 every 10.8 um, with the widths
unchanged, so each rail has 20% of M8 and M9. The bump generator
(``scripts/bump_sources.py``) places the rows of bumps 10 um below (VDD) and
above (VSS) the centre of the south macro row, which puts the rows two
pitches up at the same distance from the north row's centre, and starts the
VDD array midway between two VDD straps, so that every pad spans two straps
of its rail. The via cut pitches of the grid were kept (0.078 um from M6 to
M7 and 0.114 um from M8 to M9), since the DRC deck found no cut spacing
fault with them.

3. Figures
==========

Both runs are compared below, at the same workload and power.

====================================  =============  =============
Figure                                Before         After
====================================  =============  =============
M8 and M9 pitch (um)                  20.0           8.0
M7 pitch (um)                         21.6           10.8
Source points, VDD / VSS              75 / 56        135 / 120
Static drop, VDD                      3.17%          1.13%
Static drop, VSS                      4.54%          1.09%
M7 routing resource (tracks)          400,314        373,914
Global route overflow                 0              0
====================================  =============  =============

4. Unchecked
============

The SRAM power is an estimate from a typical-only view, and the bump feed is
the integration assumption of the block, not a measured SoC grid. Current
density is not judged, since ASAP7 gives no limit.
