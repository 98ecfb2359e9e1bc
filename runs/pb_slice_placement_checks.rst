Placement checks of the slice
=============================

CI takes the slice through placement and then runs ``make
check-place-slice`` on the placed database. The stage fails on a gap in the
constraints (unconstrained endpoints, unclocked registers, loops), on an SDC
name that matches nothing, on a macro outside the die or on another, on an
illegal cell, and on a supply pin left on no net or a grid that is not joined.

On the placement of RETURN_DEPTH 15 it passes::

   placement checks passed: 5 macros, no supply pin open, constraints complete

Each fault was planted once in a scratch copy of the script, outside the
project, and stopped the stage:

======================================================= ==============================================
Fault                                                   Seen
======================================================= ==============================================
SDC without the output delays of the spine ports        ``constraints leave gaps``
A false path to a pin that does not exist               two warnings in the log, which the make rule fails on
A macro moved to the die's lower edge                   ``g_data[0].u_sram.u_macro lies outside the die``
A cell's supply pin disconnected                        ``1 supply pins are on no net``
======================================================= ==============================================

The overlap test of two macros was not planted.
