Placement at three lanes with registered vout transfers
=======================================================

The first placement at three lanes missed setup by 31.3 ps (TNS -191.2 ps) in ``func`` at the
slow corner. Its worst path ran from the ``vout_ready`` pin, after the 400 ps input budget,
through the fill stage's beat and tile counters:

.. code-block:: text

   400.0  400.0 ^ input external delay
    28.5  428.5 ^ vout_ready (in)
   ...
     0.1  881.9 ^ u_fill_stage/status_tiles[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   -31.3   slack (VIOLATED)

An input port must reach a flop through no more than a few gates. The fill stage now counts
beats and returns output credits from a registered copy of each transfer, one cycle behind
the port, and ``vout_ready`` only steers the output register and its queue pointer. The
scatter unit's bank queues were cut from four entries to two in the same change (unit
simulation kept up at 0.8 updates a cycle).

.. table::

   ================================ =============== ===============
   figure                           before          after
   ================================ =============== ===============
   cells at synthesis               65,301          60,166
   placed cells                     71,230          65,872
   utilisation placed               54.5%           54.5%
   setup WNS, func, slow corner     -31.3 ps        +8.3 ps
   setup TNS, func, slow corner     -191.2 ps       0
   SLVT share of placed cells       not counted     19.0%
   global-route overflow            0               0
   ================================ =============== ===============

The worst path is now inside the lookup crossbar, from a queue entry's used flag through the
issue scheduler to the reply delay line, 8.3 ps positive. Clocks are ideal at placement and no
timing repair has run yet. The clock tree and the repair after it come next.
