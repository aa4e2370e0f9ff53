Vector retimer integration
==========================

The vector retimer ``vrt`` is a hard block of the frame-rate converter, implemented flat on
ASAP7 with 24 single-port SRAM macros. The vector memory engine abuts its north edge, where the
three vector interfaces are placed in the engine's port order. The AHB-Lite slave, the clocks,
the resets and the scan ports are on the west edge. The ports, registers and resets are
specified in *Vector retimer interface*, and the function, units and floorplan in *Vector
retimer*.

Clocks
------

.. table:: Clocks
   :name: integration-clocks

   ======= ============ ============================================================
   clock   frequency    clocks
   ======= ============ ============================================================
   clk     1.1 GHz      every unit of the core and the core half of both handshakes
   hclk    400 MHz      the AHB slave, the registers and the fabric half of both
                        handshakes
   ======= ============ ============================================================

The two clocks are asynchronous to each other, and the block needs no phase or frequency
relation between them. They meet only in the configuration copy and the status snapshot,
which are four-phase handshakes through two-flop synchronisers. Every path between the two
domains is bounded by ``set_max_delay -ignore_clock_latency`` of one core period and has no
hold check. The top must not declare the clocks as a group that would hide these paths.

Both clocks must run during either reset. In scan shift both are driven at 100 MHz through the
same ports.

Resets
------

.. table:: Resets
   :name: integration-resets

   ========= ===================================== =============== ============================
   reset     timing at the pin                     minimum length  internal reset
   ========= ===================================== =============== ============================
   rst_n     asserted and released at any time;    4 ``clk``       from the second ``clk`` edge
             bounded by one core period            cycles          after the fall to the second
                                                                   edge after the rise
   hresetn   released on an ``hclk`` edge and      4 ``hclk``      at every ``hclk`` edge at
             timed as an AHB input                 cycles          which the pin and its
                                                                   two-flop copy are low
   ========= ===================================== =============== ============================

When both resets are asserted together, as at power-up, ``rst_n`` must not be released before
``hresetn``. At power-up the top must start both clocks with both resets low, keep ``hresetn``
low for at least 4 ``hclk`` cycles and ``rst_n`` for at least 4 ``clk`` cycles, release
``hresetn`` on an ``hclk`` edge, and release ``rst_n`` at the same time or later. The core asks
for its first configuration copy once it holds the first tile, and that copy completes only
after the fabric reset has ended. A reset of one domain alone may be asserted at any time,
including in the middle of traffic or of a handshake.

After ``rst_n`` the core clears both tile buffers before ``vin_ready`` and ``desc_ready`` rise,
and the engine must restart both streams at a tile boundary with a descriptor and the beats
that follow it. The first descriptor should be a row start, because the window of any other
tile holds columns that were loaded before the reset.

In ``scan_mode`` both reset synchronisers are bypassed, so that the tester drives the internal
resets directly from the pins.

Pins
----

The signal pins are on the die edge, M5 on the north edge and M4 on the west edge, each a
shape of the layer's minimum width (0.024 um) and 0.096 um long, on a routing track. Positions
are the centres of the pin shapes, in um from the lower left corner of the die, which is
314.28 by 159.30 um. The north pins are in the port order of the vector memory engine, west to
east, each bus with bit 0 first, from the end of the west column to the east end of the core.
The west pins are listed north to south, with the AHB slave north of the middle of the logic
band, the clocks and resets at its middle, and the scan ports south of it. Each bus has bit 0
at its north end. ``vrt.lef`` gives every pin. The tables were written by ``make pin-table``
from the final database of run 41, the release run of ``v1.5``, and ``make views`` fails when they no longer match
the database.

.. include:: pins.rst

North edge abutment
-------------------

The vector memory engine abuts the north edge of the die at y = 159.30 um, with no channel
between the two blocks, so the top can neither reorder nor buffer these signals. Each engine pin
must lie on M5 at the same x as the block pin that it meets, and reach the shared edge, so that
the two pin shapes join by abutment. The engine must keep its other M5 shapes at least the M5
spacing from the block's pins across the edge. The block's abstract obstructs every layer over
its whole area, so the top routes nothing over it.

The supply straps cross the same edge. The block's static drop was checked with feeds at both ends of
every M9 strap, so the engine (or the top's grid above it) must carry ``VDD`` and ``VSS`` to the
north ends of the block's M9 straps at the x positions of the supply pins table.

Port budgets
------------

The SoC top must meet the following at the ports. Every budget counts from the mean arrival of
the clock at the block's registers, so the top's clock tree must reach the engine's and the
fabric's port registers with the same latency as the mean latency of the block's tree.
``vrt_func.sdc`` and ``vrt_shift.sdc`` name the register whose clock arrival is nearest that
mean as the reference pin of every budget.

.. table:: Port budgets
   :name: integration-budgets

   ================================= ===== ===== ======== ======== =====
   ports                             mode  clock input    output   load
   ================================= ===== ===== ======== ======== =====
   ``vin_*``, ``desc_*``, ``vout_*`` func  clk   400 ps   450 ps   5 fF
   AHB slave, ``hresetn`` included   func  hclk  1.2 ns   1.1 ns   10 fF
   ``scan_in``, ``scan_out``         func  clk   272.7 ps 272.7 ps 10 fF
   ``rst_n``                         func  clk   909 ps   --       10 fF
   AHB slave                         shift hclk  3 ns     3 ns     10 fF
   every other port but the clocks   shift clk   3 ns     3 ns     10 fF
   ================================= ===== ===== ======== ======== =====

An input figure is the latest arrival after the clock edge, and the earliest is 0. An output
figure is the time before the next edge at which the top needs the output, and the top's hold
check on an output is at 0. The driver assumed on every input is ``BUFx4_ASAP7_75t_L``. In
``shift`` every port is at 30% of the 10 ns shift period. ``rst_n`` is bounded by one core
period with ``set_max_delay -ignore_clock_latency`` and has no hold check in ``func``, because
it enters through its synchroniser. In ``shift`` the tester drives it against ``clk``, so it
then has a hold check like every other input.

The AHB-Lite interconnect drives ``hsel`` from its decoder for a 4 KiB region and ``hready``
from the bus. ``scan_en`` and ``scan_mode`` are held at 0 in functional operation.

Output timing
~~~~~~~~~~~~~

The timing models give the clock-to-output of every output from the ``clk`` or ``hclk`` pin of
the block, the block's clock tree included, at the smallest load of their tables. The figures
below come from the models of run 41, as ``make views`` prints them in
``build/vrt/views/views_check.log``.

.. table:: Clock-to-output of run 41
   :name: integration-clock-to-output

   ============== ===== ==== ================= =================
   output         clock pins SS, 0.63 V, 100 C FF, 0.77 V, 0 C
   ============== ===== ==== ================= =================
   ``vin_ready``  clk   1    629.5 ps          403.1 ps
   ``desc_ready`` clk   1    644.8 ps          413.2 ps
   ``vout_valid`` clk   1    631.1 ps          410.3 ps
   ``vout_data``  clk   80   427.5 to 501.3 ps 265.9 to 307.1 ps
   ``scan_out``   clk   16   455.8 to 705.0 ps 281.4 to 433.5 ps
   ``hrdata``     hclk  29   287.8 to 395.1 ps 161.3 to 219.1 ps
   ``hreadyout``  hclk  1    242.8 ps          136.9 ps
   ``hresp``      hclk  1    261.9 ps          146.0 ps
   ============== ===== ==== ================= =================

The figures include the insertion delay of the block's clock tree, a mean of 352 ps of ``clk`` at
the slow corner in run 41 (*Vector retimer*, Clock tree). The top's tree matches that delay at
the engine's port registers, so the engine sees ``vin_ready`` about 280 ps after its clock edge,
against the 459 ps that the output budget leaves. ``hrdata`` has 29 pins with an arc, since bits
27, 29 and 31 are constant. Hold at the top is checked with the fast figures.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``, and no power switch or second domain.
Its supply pins are the vertical M9 straps of the supply pins table, 1.6 um wide at a pitch of
6.4 um for each net, which run from the south to the north edge of the core. Below them the grid
has horizontal M8 straps of 0.36 um over the rails of their own net at a pitch of 1.62 um, via
stacks from M9 down to the M1 and M2 rails and to the macros' M4 supply stripes, and no other
supply wire. Signals are on M1 to M7 only, so the top may run its own grid on M8 and M9 of the
area around the block but nothing over it.

The top's grid must feed the block at the ends of its straps on the core edge: both ends of
every M9 strap on the south and north core edges (y = 2.16 and 157.14 um), and both ends of
every M8 strap on the west and east core edges (x = 2.16 and 312.12 um). These are the feed
points of sign-off, which ``flow/power_sources.tcl`` finds in the database and writes to
``signoff/power_sources.toml``. A top that feeds fewer of them raises the drop above the figure
below.

.. table:: Static drop
   :name: integration-drop

   ============================ ==========================================================
   figure                       value
   ============================ ==========================================================
   power at the workload rate   84.3 mW at the typical corner, the macros at 2 mW each
                                added to their Liberty power (run 41)
   static drop                  1.77% of VDD (12.4 mV at 0.7 V), from the feed points
                                above (run 41)
   limit of the block           3% of VDD
   share of the block's limit   59%, so 1.23% of VDD is left for the top's grid from the
                                bumps to the block edge if the chip's limit is 3%
   ============================ ==========================================================

The drop of the top's grid to the block edge adds to the block's drop, because the two are in
series. The top must therefore keep its share of the chip's drop budget and give the block at
least its measured figure. The figures are those of run 41. The worst point is one spot of
a ``VSS`` rail at (59.1, 119.9) um under a clock buffer of tap 1
(``clkbuf_1_1__f_clock_tap_1_clock``), and the worst ``VDD`` point reads 1.70% (11.9 mV). The
mean drop over the block's cell supply pins is 3.5 mV on ``VDD`` and 3.4 mV on ``VSS``.

Scan
----

Every flop is a scan flop except the two flops of each reset synchroniser. The flops are on
16 chains, from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by one flop at most.
Run 41 has 13,034 scan flops.

.. table:: Scan chains of run 41
   :name: integration-chains

   ========== ======= ======== ============== =====================================
   chains     flops   inverts  domains        lockup latch
   ========== ======= ======== ============== =====================================
   0          815     yes      hclk, then clk ``scan_lockup_0_0_latch``
   1 to 9     815     yes      clk            --
   10 to 15   814     no       clk            --
   ========== ======= ======== ============== =====================================

A chain of an odd length inverts, because every flop drives its chain from its inverting
output.

.. table:: Scan modes
   :name: integration-scan

   ========== =========== ============ ==============================================
   operation  scan_mode   scan_en      clocks
   ========== =========== ============ ==============================================
   shift      1           1            ``clk`` and ``hclk`` at 100 MHz
   capture    1           0            ``clk`` and ``hclk`` at 100 MHz
   functional 0           0            ``clk`` at 1.1 GHz, ``hclk`` at 400 MHz
   ========== =========== ============ ==============================================

The sign-off modes are ``func`` and ``shift``. The ``shift`` mode leaves ``scan_en`` free, so
capture at 100 MHz is timed with it.

The chains are stitched after global placement, in placement order. Each chain holds the flops
of one domain after another. The ``hclk`` flops lead, because ``scan_out`` is timed against
``clk`` and every chain therefore ends on a ``clk`` flop. Where a chain passes from ``hclk`` to
``clk`` flops it has a lockup latch (``DLLx1``), clocked by ``hclk`` and open while ``hclk`` is
low. No chain ends on the first flop of a synchroniser. The scan ports' budgets are in the
port budgets table.

The stitch writes ``build/vrt/scan_chains.json``, which lists for every chain its ports, its
length, whether it inverts, its domains, its lockup latches and its flops in shift order. The
pattern generator of the top reads the chains from it.

Macros
------

.. table:: Macros
   :name: integration-macros

   ======= ================ ========================================================
   count   master           use
   ======= ================ ========================================================
   8       fakeram_256x64   forward field window, ``g_window_forward[b].u_window_bank``
   8       fakeram_256x64   backward field window, ``g_window_backward[b].u_window_bank``
   4       fakeram_256x64   projection tile buffer 0, ``u_scatter_unit.g_bank[b].u_buffer0``
   4       fakeram_256x64   projection tile buffer 1, ``u_scatter_unit.g_bank[b].u_buffer1``
   ======= ================ ========================================================

The macro is the kit's ``fakeram_256x64``: 256 words of 64 bits, one read/write port, no write
mask, 16.72 by 42.0 um, pins on one long edge on M4, and M1 to M4 obstructed. Each instance is
``u_macro`` inside the ``vrt_sram`` wrapper, whose clock is gated by its access enable. The kit
gives the macro a typical timing view and no layout. Timing on macro paths is therefore an
estimate, and the GDS refers to the macro cell without a structure for it, to be filled with the
memory layout at chip assembly.

Hand-off views
--------------

``make views`` writes the views of the block into ``build/vrt/views/`` from the final database
and checks them. The netlist, the parasitics and the constraints belong together, because the
constraints and the parasitics name instances and nets of that netlist. Each text view names the
script and the database that generated it in its first lines.

.. table:: Views
   :name: integration-views

   ============ ====================== ======================================== ============
   view         file                   how it is made                           corner
   ============ ====================== ======================================== ============
   layout       ``vrt.gds``            copy of ``build/vrt/final.gds``
                                       (``make gds``), with the kit's cell
                                       layouts and references to the macro
   abstract     ``vrt.lef``            ``write_abstract_lef``
                                       with ``-bloat_occupied_layers``
   netlist      ``vrt.v``              ``write_verilog`` without fill and tap
                                       cells
   parasitics   ``vrt_single_rc.spef`` copy of ``build/vrt/final.spef``,        both, one RC
                                       extracted by the finish stage with the   corner
                                       kit's ``rcx_patterns.rules``
   constraints  ``vrt_func.sdc``       ``constraints/func.sdc`` read on the     both
                                       final database with the parasitics and
                                       written by OpenSTA ``write_sdc``
   constraints  ``vrt_shift.sdc``      as above, from ``constraints/shift.sdc`` both
   timing model ``vrt_slow.lib``       ``write_timing_model`` in ``func`` with  SS, 0.63 V,
                                       the parasitics, propagated clocks and    100 C
                                       the slow libraries alone
   timing model ``vrt_fast.lib``       as above, with the fast libraries alone  FF, 0.77 V,
                                                                                0 C
   pin table    ``vrt_pins.rst``       ``flow/pin_table.tcl`` from the database
   ============ ====================== ======================================== ============

The kit gives one set of extraction rules, ``rcx_patterns.rules``, with a single model, so there
is no maximum or minimum RC corner. The finish stage extracts with that model, and sign-off
and these views use the same parasitics at the slow and the fast corner. The file says so in
its name and its first lines. Only the cells change between the corners. Wire delay is therefore
not bounded at either corner, and the top should add a margin for wire variation if it needs
one.

The abstract obstructs every layer that holds a shape, M1 to M9 and the threshold voltage
layers, over the extent of the block's shapes. The signal pins are on M5 on the north edge and
on M4 on the west edge. The supply pins ``VDD`` and ``VSS`` are the M9 straps, and the M8
straps lie under the obstruction.

Each timing model is written in a session that holds only the libraries of its corner, because
with both corners loaded OpenSTA gives the fast model the slow clock-to-output and would hide
hold misses at the top. The models are written from ``vrt_func.sdc`` without its input drivers,
since ``write_timing_model`` would otherwise add the driver of the clock port to every arc. The
setup, hold and clock-to-output values count from the ``clk`` and ``hclk`` pins and include the
block's clock insertion delay, so an input shows a negative setup and a positive hold. The
supply ports are ``pg_pin`` groups at the library's nominal voltage.

Each constraints file holds one mode as sign-off reads it. The port budgets count from the
register whose clock arrival is nearest the mean at both corners, and the file names that
register's clock pin with ``-reference_pin``. ``vrt_func.sdc`` holds ``scan_mode`` and
``scan_en`` at 0. ``vrt_shift.sdc`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free, so
shift and capture are both timed with it.

The check reads back all views. The text views must name their generator. Each constraints file
must read on ``vrt.v`` without a warning and hold ``scan_mode`` as its source does. The
parasitics must say that they are the single RC corner and annotate every driver of ``vrt.v``
that has a load. The GDS must hold the structure ``vrt`` and refer to the macro. The abstract
must have every port of *Vector retimer interface* with its direction, the pins on their edge
layers and M1 to M7 obstructed. Each model must have setup, hold and clock-to-output arcs from
``clk`` and from ``hclk``, name its corner and mark the macro timing as an estimate, and the
two models must have the same arcs, with a lower clock-to-output at the fast corner on every
output. The pin tables of this document must match the database. ``make views-check-bad``
gives the check the two models swapped, and it must fail.

For a trial, ``VIEWS_STAGE=3_place`` makes the views of an earlier stage. Such views are timed
on placement estimates, with ideal clocks before the clock tree, have no GDS and are not for
hand-off.

What the views leave out or estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Limits of the views
   :name: integration-view-limits

   =================================== ==========================================================
   item                                reason
   =================================== ==========================================================
   timing through the SRAM macros is   the kit gives ``fakeram_256x64`` a typical view only
   an estimate                         (0.7 V, 25 C), which both corners read. The constraints
                                       derate it by 10% instead of 5%, and each model says in
                                       its header and its library ``comment`` that figures
                                       through a macro are estimates.
   one RC corner                       the kit has a single extraction model, as above
   macro layout                        the kit has no layout of the macro, so the GDS refers to
                                       ``fakeram_256x64`` without a structure for it, to be
                                       filled with the memory layout at chip assembly
   no model of the ``shift`` mode      the models are of ``func``. Scan is timed at the top flat,
                                       with ``vrt.v``, the parasitics and ``vrt_shift.sdc``.
   ports without an arc                ``scan_en`` and ``scan_mode``, which ``func`` holds at 0,
                                       the inputs that no register samples
                                       (``desc_data[47:20]``, ``htrans[0]``,
                                       ``hwdata[31:27]``) and the outputs that a constant drives
                                       (``hrdata[27]``, ``[29]`` and ``[31]``)
   paths inside the block              a model has only the arcs at its ports. The crossings
                                       between ``clk`` and ``hclk`` and every register to
                                       register path were timed in the block's sign-off run.
   port delays, loads, derates         ``write_timing_model`` leaves them out, so the top applies
                                       its own derates and loads
   reasons of the exceptions           ``write_sdc`` drops comments. The reasons are those of
                                       ``constraints/flow.sdc`` and ``constraints/shift.sdc``.
   drivers without a load              1,100 drivers in run 15, such as unread inputs, unused
                                       macro outputs and the tree's dummy loads, have no wire
                                       and so no parasitics
   power                               the models carry no power. The block's power is that of
                                       its sign-off (87.8 mW in run 15).
   =================================== ==========================================================
