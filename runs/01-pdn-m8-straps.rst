Power grid: M8 straps over horizontal rails
===========================================

The first power grid stage stopped in the grid generator as soon as M8 straps and the M1 and
M2 rails were defined in one grid.

.. code-block:: text

   [ERROR PDN-0179] Remaining channel ... on M2

The grid generator takes the first strap layer above the rails as the one that must cross
them, and horizontal M8 cannot cross the horizontal rails. The M9 straps stay with the grid
generator, with via stacks to the rails and to the macros' M4 supply stripes. The M8 straps
are now drawn by ``flow/pdn.tcl`` through the database, 0.36 um wide on rails of their own net
at a pitch of 1.62 um, with VIA89 cuts at a pitch of 0.114 um where they cross an M9 strap of
the same net.

.. table::

   ======================== ================ ==============================
   figure                   before           after
   ======================== ================ ==============================
   power grid stage         stops, PDN-0179  completes
   check_power_grid         not reached      VDD and VSS each in one piece
   M8 share of each net     none             22%
   M9 share of each net     25%              25%
   ======================== ================ ==============================

Not checked here: the static drop, which sign-off judges on the routed database, and the
warnings PDN-0110 and PDN-0195, which report macro vias dropped at strap edges.
