First clock tree and global route
=================================

The clock tree and routing stages ran for the first time on the database of run 2 (four
lanes, the first full RTL), while the RTL moved on to three lanes.

The clock tree is a trunk of double width and spacing from a root buffer at the west end of
the logic band to eight cluster taps, each in the middle of an equal strip of the band. Every
clock gate and flop on ``clk`` is moved to its strip's tap, and the tree builder builds below
the taps. Four structures were tried before this one:

.. table::

   ========================================== =============== ========
   tree                                       insertion (ps)  skew
   ========================================== =============== ========
   binary trunk, rebuffered by the tool       555 to 714      160 ps
   trunk, tool limited to the tap nets        264 to 531      268 ps
   the tool's own tree                        346 to 496      150 ps
   root and one trunk net to the taps         440 to 590      150 ps
   ========================================== =============== ========

With the tool limited to the tap nets, the branches behind clock gates were not balanced. The
last structure keeps the planned trunk and the tool's balance.

.. table::

   =========================== =============== ================ ========== ========
   stage                       setup WNS/TNS   hold WNS (fast)  overflow   cells
   =========================== =============== ================ ========== ========
   tree, before repair         -67.1 / -1,601  -65.2            --         74,690
   tree, after repair          +15.0 / 0       -22.1            --         88,596
   global route, before repair -81.1 / -5,800  -24.7            0          --
   global route, after repair  -2.8 / -2.8     -0.3             0          90,056
   =========================== =============== ================ ========== ========

Hold repair after the tree added 13,843 buffers and stopped at its buffer limit, still at
-21 ps. Most of the worst hold paths were scan paths into a flop's scan input and paths from
input ports. Between the tree and global route the worst endpoint lost 96 ps, so a setup
margin of 20 ps at the tree stage does not cover global route. The port registers are clocked
about 80 ps after the mean arrival, which sign-off's port skew limit (5% or 30 ps) will not
accept. Detailed route was converging (72,884 violations after its first pass, 7,029 after its
fourth) when it was stopped because the netlist had been superseded.

The flow's reading of ``flow.sdc`` in ``flow/corners.tcl`` adds two settings for repair only:
``scan_mode`` is held at 0, because the reset bypass paths otherwise fail the 909 ps crossing
bound by about 260 ps, and paths from ``scan_en`` are bounded at 7 ns, the shift period less
its budget, because the core period otherwise holds them to 909 ps through the enable's
buffer tree. Sign-off reads ``func.sdc`` and ``shift.sdc``, which neither setting touches.

Next: fewer hold buffers (the scan paths into scan inputs, by stitching order and a hold
margin on the scan paths alone), useful skew at the port registers, and a stage margin table
from these losses.
