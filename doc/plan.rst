Vector retimer
==============

The vector retimer ``vrt`` builds the motion-vector field of one interpolated instant of the
frame-rate converter of an 8K television SoC. It takes a forward and a backward vector field
on a grid of 4 by 4 pixel blocks and produces the field of the interpolated instant one tile
of 64 by 32 blocks at a time, with a fetch tag for each block that tells the motion
compensator which frames to read. The block runs at 1.1 GHz on a core clock ``clk``, holds its
configuration on a 400 MHz fabric clock ``hclk``, and is implemented flat on ASAP7 with 24
single-port SRAM macros.

The ports, data formats, registers and resets are specified in the interface document
(*Vector retimer interface*). This document specifies the function, the units and their
pipelines, clocking, test, floorplan, power grid and flow.

Function
--------

Coordinates
~~~~~~~~~~~

Block positions are given relative to the tile: column ``c`` runs from 0 to 63 and row ``r``
from 0 to 31 inside the tile. The picture position of a block is ``(64 tx + c, 32 ty + r)``.
A block lies in the picture when its picture column is from 0 to ``width - 1`` and its
picture row from 0 to ``height - 1``, with ``width`` and ``height`` from the FRAME register.
The window of a field covers columns -16 to 79 and rows -8 to 39 of the tile. The apron is
the ring of blocks with columns -2 to 65 and rows -2 to 33 that lie outside the tile.

Arithmetic shifts below are on two's complement values, and ``|x|`` is the magnitude.

Projection
~~~~~~~~~~

Every window position of both fields is a source. A source outside the picture is not
projected. A source of the forward field at ``(c, r)`` with vector ``u`` is scaled by
``s = phase``. A source of the backward field with vector ``u`` is scaled by
``s = 256 - phase``, because the instant lies ``1 - phase / 256`` of the interval from the
next frame. The source lands on the target block

.. code-block:: text

   tc = c + ((s * u.x + 1024) >>> 11)
   tr = r + ((s * u.y + 2048) >>> 12)

which rounds the scaled displacement to the nearest block, halves upward. A target outside
the tile and the apron, or outside the picture, is dropped. A target in the apron sets the
hit flag of the source's field for that block and nothing else.

The projected vector ``v`` is given in the forward direction. A forward source keeps
``v = u``. A backward source takes ``v = -u`` in each component, with -128 saturated to
+127.

A target inside the tile becomes an update. Its class is foreground when

.. code-block:: text

   |v.x - background.x| + |v.y - background.y| > threshold

and background otherwise, with ``background`` and ``threshold`` from the configuration copy
of the tile.

Its mismatch measures how well the opposite field agrees with the source. The lookup position
is the source's own end point, rounded to the nearest block:

.. code-block:: text

   lc = c + ((u.x + 4) >>> 3)
   lr = r + ((u.y + 8) >>> 4)

in the opposite field (the backward field for a forward source, and the forward field for a
backward source). With ``o`` the vector stored there, the mismatch is

.. code-block:: text

   mismatch = min(255, |u.x + o.x| + |u.y + o.y|)

A lookup position outside the window or outside the picture gives a mismatch of 255.

Merge
~~~~~

A projection entry is 32 bits.

.. table:: Projection entry
   :name: projection-entry

   ====== ============ ======================================================
   bits   field        meaning
   ====== ============ ======================================================
   15:0   vector       winning vector, forward direction
   23:16  mismatch     winning mismatch
   24     class        winning class, 1 foreground
   25     field        winning source field, 1 forward
   26     forward hit  some forward source landed here
   27     backward hit some backward source landed here
   31:28  zero
   ====== ============ ======================================================

An entry is valid when either hit flag is set. An update merges into its entry by a total
order on the stored fields. The better of two values is the one that is

1. valid rather than empty,
2. foreground rather than background,
3. of the lower mismatch,
4. from the forward rather than the backward field,
5. of the lower vector code, read as a 16-bit unsigned number.

The winner's vector, mismatch, class and field are kept, and the hit flags of the update are
ORed into the entry. Two entries that tie on every key are identical, so the result of a tile
does not depend on the order in which its updates arrive (design review R1).

Mask cleanup and fill
~~~~~~~~~~~~~~~~~~~~~

After every source of a tile has been projected, each block of the tile and its apron has a
forward hit flag ``f`` and a backward hit flag ``b``. A block outside the picture has both flags
clear. The cover mask is ``f and not b`` and the uncover mask is ``b and not f``.

Each mask is cleaned by a 3 by 3 shrink followed by a 3 by 3 expand, following the raster
window form of feature shrinking in *A Hardware Assisted Design Rule Check Architecture*,
section 3.3. The shrink is set at a block of columns -1 to 64 and rows -1 to 32 when the mask
is set on all nine blocks of the 3 by 3 window centred on it. The expand is set at a block of
the tile when the shrink is set on any of the nine blocks of its window. The apron supplies
the two rings of blocks that the two windows need beyond the tile.

Apron flags come only from sources of the tile's own window. A vector that reaches an apron
block from beyond the window is therefore not counted, and the cleanup then differs from one
over the whole frame. The two agree wherever no horizontal component exceeds 56 pixels and no
vertical component exceeds 24 pixels (second review, case 6).

Each block of the tile is then sent as follows.

- A block outside the picture is sent as all zeros.
- A block with a valid entry is sent with its entry's vector and class, and filled clear.
- A block with no hit is a hole. It takes the vector of the first of its neighbours to the
  west, north, east and south, in that order, that lies inside the tile, is valid and is of
  background class. If none qualifies, it takes the background vector of its tile's
  configuration copy. The class of a filled block is background, and filled is set.

The fetch tag is 1 (previous frame only) where the expanded cover mask is set and the expanded
uncover mask is clear, 2 (next frame only) where the expanded uncover mask is set and the
expanded cover mask is clear, and 0 (two-sided) otherwise. A cover block holds content that
only the previous frame shows, because the next frame has covered it.

Memories
--------

All 24 macros are ``fakeram_256x64`` (256 words of 64 bits, one read/write port, no write
mask, 16.72 by 42.0 um, pins on one long edge on M4, typical view only), each behind the
wrapper ``vrt_sram``. A read returns the word in the cycle after its address is presented.
A write replaces the whole word.

Window
~~~~~~

The window of one field holds 160 column slots of 48 rows. Each tile needs 64 new columns,
so 96 slots are read by the tile being projected while 64 load for the next one. The slot of
picture column ``x`` is ``(x + 16) mod 160``. A word holds four vertically adjacent vectors of
one column, vector ``k`` at bits ``16 k + 15`` to ``16 k``, so a slot holds 12 words, one for
each row group ``g = (r + 8) / 4`` of the window. A field holds 1,920 words in eight banks of
240.

.. code-block:: text

   bank    = (slot mod 4) + 4 * (g mod 2)
   address = 6 * (slot / 4) + g / 2

A beat of the loader holds row groups ``2 j`` and ``2 j + 1`` of one column, so it writes two
words into two banks. A word of four source vectors is read in one cycle. A lookup touches one
word.

Projection buffer
~~~~~~~~~~~~~~~~~

The projection buffer holds two tiles. Each tile buffer has four banks, and a word holds two
entries, the even column in bits 31 to 0.

.. code-block:: text

   bank    = r mod 4
   address = 32 * (r / 4) + c / 2
   entry   = c mod 2

A tile is 2,048 entries in 1,024 words. A write rewrites both entries of a word. The scatter
unit projects one tile into one tile buffer while the fill stage reads and clears the other.
Each tile buffer has its own 400 pairs of apron hit flags (1,600 flops for the two) and its own
copy of the fill configuration (background vector, picture size, tile position), switched and
cleared with it (second review, case 5).

Units
-----

.. table:: Units
   :name: units

   ========================= ============================================================
   module                    work
   ========================= ============================================================
   ``vrt_ahb_slave``         AHB-Lite protocol on ``hclk``
   ``vrt_config``            staging registers, commit, held set, status snapshot, and both
                             handshakes to the core
   ``vrt_window_loader``     takes descriptors and beats, writes two words a beat, holds
                             beats whose slot is still read
   ``vrt_window_bank``       one window macro with its port registers, and arbitration
                             between loader writes, source reads and lookups
   ``vrt_source_sequencer``  takes a configuration copy for each tile, reads one source word
                             a cycle, feeds the lanes, and ends the tile
   ``vrt_projection_lane``   scales, forms the target and lookup position, classifies,
                             drops, and completes the update with the mismatch
   ``vrt_lookup_crossbar``   lane lookups to the eight banks of the opposite field and back,
                             a queue for each bank, round-robin arbitration
   ``vrt_scatter_unit``      the eight projection macros, a queue and read-modify-write
                             pipeline for each bank, forwarding, apron flags, and the tile
                             buffer hand-over
   ``vrt_fill_stage``        raster read of the finished tile buffer, mask cleanup on line
                             buffers, hole fill, fetch tags, output beats, and clearing
   ``vrt_sram``              macro wrapper, clock gated by its enable
   ``vrt_clock_gate``        ICG with its test enable on ``scan_en``
   ``vrt_sync``              two-flop synchroniser
   ``vrt_reset_sync``        reset synchroniser, bypassed in ``scan_mode``
   ========================= ============================================================

Units are joined by valid/ready interfaces with registered outputs. No stall crosses the die
in one cycle, and a path between units that are far apart on the floorplan gets a register
stage of its own.

Tile sequence
~~~~~~~~~~~~~

A descriptor enters the loader, which then takes the beats of its window. When every beat of
the tile has been written, the tile waits for the sequencer. The sequencer starts a tile when
it has been loaded, the previous tile has ended, a fresh configuration copy has been taken and
the scatter unit has a clear tile buffer. It reads the 1,152 source words of the forward
window, then those of the backward window, column by column and each column from the top.
The tile ends when every source has been read, every lane, crossbar queue and scatter queue is
empty, and the last write-back has reached its macro. The scatter unit then hands the tile
buffer, with its apron flags and fill configuration, to the fill stage, which sends the tile
on ``vout``.

Only one tile is projected at a time, so the window slots of the projected tile and of the
one loaded after it are the only ones in use. The loader holds a beat whose column slot
belongs to either of them (design review R8).

Lanes and lookups
~~~~~~~~~~~~~~~~~

Lane ``k`` takes vector ``k mod LANES`` of each source word in turn, so with four lanes each
lane takes one vector a cycle. A lane scales in a two-stage multiply, forms the target and
lookup position and the class, and drops what the function drops. A lookup goes through the
crossbar to the bank of the opposite field that holds its word. Each bank queue is served
round-robin, and the read word returns to its lane, which forms the mismatch. Lookups may
complete out of order. The lane holds each source in a small table until its lookup returns,
so that several lookups are in flight.

Scatter loop
~~~~~~~~~~~~

Each projection bank has a queue of updates. Updates to one word that meet in the queue are
merged there. Each bank alternates read slots and write slots, because the macro has one port
(design review R2).

.. table:: Scatter loop of one bank
   :name: scatter-loop

   ======= ======================================================================
   cycle   step
   ======= ======================================================================
   0       read slot: the word address is registered into the macro
   1       the macro reads the word
   2       the read word is registered beside the macro
   3       merge with the update, and select a forwarded word in place of the read
           one where a newer write to the same word has not reached the macro
   4       write slot: the write register drives the macro
   ======= ======================================================================

An update that arrives compares its word address with every update whose write has not yet
reached the macro, in one cycle, and takes the newest matching word in place of the stale
read data. The loop is five cycles from read issue to write-back.

Fill stage
~~~~~~~~~~

The fill stage reads the finished tile buffer in raster order and keeps the hit flags of the
rows that the shrink and expand windows need on line buffers, with the apron flags of its
tile buffer for the rows and columns beyond the tile. Each read is followed by a write of
zeros to a word that no later read needs, so the buffer is clear when the tile has been sent.
A tile takes about 2,100 cycles.

Rate
----

Each tile scans both windows whole, 2 x 4,608 = 9,216 source vectors, of which about 4,100
land in the tile and become updates. There are 30 x 34 tiles in an 8K frame (1,920 by 1,080
blocks) and 122,400 tiles a second at 120 Hz, which is 1.13 x 10^9 source vectors a second, or
1.0 a cycle at 1.1 GHz. At the required 0.45 source vectors a lane a cycle, four lanes take
5,120 cycles a tile. The loader needs 768 beats a tile (1,152 at a row start) and the fill
stage about 2,100 cycles, both well inside that. With random vectors, four lookups a cycle
load the eight banks of a field to 50%. At the target, 0.8 updates a cycle at two port cycles
each load the four projection banks to 40%, so queues of a few entries a bank hold the rate.

A row start loads 96 columns, and its first 32 columns take slots that the last tile of the
previous row still reads, so its beats wait until that tile ends. The dense-motion workload of
the testbench prints ``FIGURE lane_rate``, the source vectors a lane a cycle over the tiles
after the first, which must be at least 0.45.

Clocks, resets and crossings
----------------------------

``clk`` clocks everything except the AHB slave, the registers and the fabric half of the
handshakes, which run on ``hclk``. Both internal resets are synchronous. ``rst_n`` is
synchronised by two flops on ``clk``, so that it both asserts and releases on a ``clk`` edge,
because an asynchronous assertion would fall into the data of synchronous-reset flops and
could leave them mixed (second review, case 3). ``hresetn`` asserts the fabric reset through a
two-flop copy, and releases it as soon as the pin rises, which lets the slave take an address
phase in the first ``hclk`` cycle after the reset (design review R3). In ``scan_mode`` both
synchronisers are bypassed.

The crossings are the configuration copy and the status snapshot. The side that copies raises
a request, the other side freezes its data and raises an acknowledge, which falls only after
the request falls, except in reset. The copy is kept only if the synchronised acknowledge stays
high from the copy until the request is dropped, for at least the synchroniser depth plus one
cycle. Otherwise it is discarded and requested again (design review R4). Every crossing path
has ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``.

Test
----

Every flop but the two of each reset synchroniser is a scan flop, on 16 chains balanced to
within one flop, stitched by placement after global placement. Chains are ordered by clock
domain with a lockup latch (``DLLx1``) at each change of domain. Every register group with an
enable is clocked through ``vrt_clock_gate``, an ``ICGx1`` whose test enable is ``scan_en``,
so that every flop shifts (design review R5). The ``func`` mode holds ``scan_en`` and
``scan_mode`` at 0. The ``shift`` mode holds ``scan_mode`` at 1 and leaves ``scan_en`` free,
so that every flop behind a clock gate is clocked and its shift path is timed (second review,
case 2).

Floorplan
---------

The core is sized from the synthesised cell area at 52% utilisation, macros included, in a
2:1 rectangle with the long edge north. The first synthesis of the full RTL with ``LANES`` at
4 gave 9,554 um2 of cells, and the 24 macros take 24 x 16.72 x 42.0 = 16,853 um2, so the core
is 318.6 by 159.3 um. Scan insertion then replaces every flop by a larger scan flop, which
brings the placed utilisation to about 55%.

The macros sit in two rows of 12. In each row they form six mirrored pairs whose pin edges
face a shared channel of 14.4 um, which holds both banks' port registers. The backs of two
neighbouring pairs face each other across the halos. The north row lies below a strip of
10.8 um of port registers along the north edge and holds the eight forward-field window
banks in the west and the four banks of tile buffer 0 in the east. The south row lies on the
south core edge and holds the backward-field banks in the west and tile buffer 1 in the east.
A west column of 30 um keeps the macros clear of the west pins and holds the configuration,
the resets and the crossings. The logic band between the rows runs west to east as the data
does: the loader and window bank ports, then the sequencer, lanes and crossbar between the two
fields, the scatter unit between the two tile buffers, and the fill stage under the ``vout``
pins. Soft blockages keep logic out of the macro channels beyond the port registers.

The north pins follow the order of the interface document's north edge table, west to east,
which is the port order of the vector memory engine. The AHB, clock, reset and scan pins are
on the west edge.

Power grid
----------

The grid has the kit's M1 and M2 rails and straps on M8 and M9 only, with via stacks from M9
down to the rails and to the macros' M4 supply stripes. Signals route on M1 to M7.

The drop is judged with feeds only where the M9 straps meet the core edge, as for a block
inside a continuous top-level grid. Sign-off adds the 2 mW of each macro to the power of its
Liberty view (about 3 mW with its clock running every cycle), so the grid is sized for about
5 mW a macro and 225 mA a rail. The limit of 3% of the supply allows 21 mV at the typical
corner's 0.7 V. The M9 straps are 1.6 um wide at a pitch of 6.4 um for each net, a quarter of
the layer. The M8 straps are 0.36 um wide over the rails of their own net at a pitch of
1.62 um, 22% of the layer for each net, and meet every M9 strap of their net with a via. The
M8 straps are drawn by the flow's own script, because the grid generator does not place a
horizontal strap layer directly above horizontal rails. Each macro's clock is gated by its
access enable, so an idle macro draws only leakage.
