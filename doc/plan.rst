Vector retimer
==============

The vector retimer ``vrt`` builds the motion-vector field of one interpolated instant of the
frame-rate converter of an 8K television SoC. It takes a forward and a backward vector field
on a grid of 4 by 4 pixel blocks and produces the field of the interpolated instant one tile
of 64 by 32 blocks at a time, with a fetch tag for each block that tells the motion
compensator which frames to read. The block runs at 1.1 GHz on a core clock ``clk``, holds its
configuration on a 400 MHz fabric clock ``hclk``, and is implemented flat on ASAP7 with 24
single-port SRAM macros.

The ports, data formats, registers and resets are specified in *Vector retimer interface*.

Function
--------

Coordinates
~~~~~~~~~~~

Block positions are given relative to the tile. Inside the tile, column ``c`` runs from 0 to 63
and row ``r`` from 0 to 31. The picture position of a block is ``(64 tx + c, 32 ty + r)``. A
block lies in the picture when its picture column is from 0 to ``width - 1`` and its picture row
from 0 to ``height - 1``, with ``width`` and ``height`` from the FRAME register. The window of a
field covers columns -16 to 79 and rows -8 to 39 of the tile. The apron is the ring of blocks
with columns -2 to 65 and rows -2 to 33 that lie outside the tile.

Arithmetic shifts below are on two's complement values, and ``|x|`` is the magnitude.

Projection
~~~~~~~~~~

Each window position of both fields is a source. A source outside the picture is not projected.
A source of the forward field at ``(c, r)`` with vector ``u`` is scaled by ``s = phase``. A
source of the backward field with vector ``u`` is scaled by ``s = 256 - phase``, because the
instant lies ``1 - phase / 256`` of the interval from the next frame. The source lands on the
target block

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
is the end point of the source vector, rounded to the nearest block:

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
ORed into the entry. Two entries that tie on all keys are identical. The result of a tile
therefore does not depend on the order in which its updates arrive (design review R1).

Mask cleanup and fill
~~~~~~~~~~~~~~~~~~~~~

After all sources of a tile have been projected, each block of the tile and its apron has a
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
vertical component exceeds 24 pixels (design review S6).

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
Each tile buffer has its own 400 pairs of apron hit flags (1,600 flops for the two) and copy of
the fill configuration (background vector, picture size, tile position), which are switched and
cleared with it (design review S5).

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
                             between loader writes, lookups and source reads
   ``vrt_source_sequencer``  takes a configuration copy for each tile, reads one source word
                             a cycle, feeds the lanes, and ends the tile
   ``vrt_projection_lane``   scales, forms the target and lookup position, classifies,
                             drops, and completes the update with the mismatch
   ``vrt_lookup_crossbar``   lane lookups to the banks of the opposite field and back, a
                             queue for each pair of banks, round-robin arbitration
   ``vrt_scatter_unit``      the eight projection macros and their port registers, lane
                             input buffers, bank arbitration, the reset clear, and the tile
                             buffer hand-over
   ``vrt_scatter_input``     two-entry input buffer of one lane
   ``vrt_scatter_arbiter``   round-robin arbiter of one bank or of the apron flags
   ``vrt_scatter_bank``      queue and read-modify-write loop of one projection bank, with
                             forwarding
   ``vrt_scatter_queue``     bank queue that merges updates to one word
   ``vrt_entry_merge``       merge of an update into an entry by the total order
   ``vrt_apron_flags``       apron hit flags of both tile buffers
   ``vrt_fill_stage``        raster read and clear of the finished tile buffer, output beats
   ``vrt_fill_window``       mask cleanup on the line buffer, hole fill and fetch tags
   ``vrt_sram``              macro wrapper, clock gated by its enable
   ``vrt_clock_gate``        ICG with its test enable on ``scan_en``
   ``vrt_sync``              two-flop synchroniser
   ``vrt_reset_sync``        reset synchroniser, bypassed in ``scan_mode``
   ========================= ============================================================

Units are joined by valid/ready interfaces. A ready output is a register, so the unit that
drives it keeps room for one more transfer after it falls. The exceptions are the ready signals
of the lanes and of the window banks, which are described with the paths across the die.

Tile sequence
~~~~~~~~~~~~~

A descriptor passes from its port register, or from the skid register behind it, into the
load register of the loader, which then takes the beats of its window. After the last beat the
tile moves to the loader's wait register, which holds one tile. The sequencer takes a waiting
tile when it is idle, and then asks for a configuration copy. It starts the tile when it holds a configuration copy that no tile has
used yet, and the scatter unit is not projecting and has a clear tile buffer. It then reads
the 2,304 source words of the tile, those of the forward window first, column by column and
each column from the top.

The tile ends in two steps. The sequencer ends its part when every source word has been read
and handed to a lane, and the lanes and the crossbar have been idle for two cycles in a row.
Their idle flags are registered and cover a hand-over into the unit in the cycle before. A lane
stays busy until the scatter unit has taken its update. Two idle cycles are therefore enough.
The scatter unit then hands the tile buffer over when its input buffers, bank queues, loop
stages, write registers and apron register are empty and the fill stage has finished the
previous tile. The tile buffer passes to the fill stage with its apron flags and fill
configuration.

Four tiles can be in the block at once: one being loaded, one waiting in the loader, one being
projected and one being sent.

Window loader and banks
~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Beat path, from the transfer on ``vin``
   :name: beat-path

   ======= ======================================================================
   cycle   step
   ======= ======================================================================
   0       the beat is registered in the port register at the north edge
   1       the beat is taken from the port register or the skid register into the
           write register of its field, with the word address
   2       the write register drives two window banks, which register the write
           beside the macro
   3       the port register drives the macro, which is written at the end of the
           cycle
   ======= ======================================================================

The port register reloads in every cycle in which ``vin_ready`` is high, so a beat that is not
taken moves to the skid register. ``vin_ready`` is a register and falls when the skid register
is full or is filled in that cycle. Descriptors pass the same way, under ``desc_ready``. Both
ready outputs stay low after the core reset until the reset clear of the tile buffers is done.

The window of tile column ``tx`` starts at slot ``32 ((2 tx) mod 5)``, so the 160 slots form five
segments of 32 columns, and each window covers three of them. A row start loads all three
segments of its window and any other tile the last two. A beat is held while its segment
belongs to the window of the projected tile or of the waiting tile, and the last beat of a tile
is also held while the wait register is full (design review R8).

Each window bank serves one request a cycle, by fixed priority: a loader write, then a
lookup, then a source read. A loader write is never refused. A read is registered beside the
macro in the cycle of the request, the macro reads in the next cycle, and the word is registered
beside the macro in the cycle after that, so it reaches the requester three cycles after the
request. A beat writes banks ``slot mod 4`` and ``slot mod 4 + 4`` of one field.

Source sequencer
~~~~~~~~~~~~~~~~

.. table:: Source read path
   :name: source-path

   ======= ======================================================================
   cycle   step
   ======= ======================================================================
   0       the request is registered with its bank and word address
   1       the bank registers the read beside the macro, or refuses it while it
           has a loader write or a lookup, and the request is held
   2       the macro reads the word
   3       the word is registered beside the macro
   4       the words of the 16 banks are ORed into the return register of the
           sequencer
   5       the word enters the word buffer
   6       free lanes take their vectors into the lane registers
   ======= ======================================================================

The sequencer issues at most one read a cycle and keeps at most eight words requested and not
yet handed out. A word takes six cycles from its request to the buffer, so eight words keep one
read a cycle going with two words to spare for refused reads.

Lanes take the vectors in source order. In each cycle the free lanes, in order of their index,
take the next vectors from the two words at the head of the buffer. A lane whose register still
holds a vector that its pipeline has not taken is skipped. The assignment is therefore not
fixed, and the merge order makes the result independent of it.

.. table:: Lane assignment
   :name: lane-assignment

   ======= ================ ================ ==================================================
   LANES   vectors a cycle  source words a   lanes and vectors with no stall
           at most          cycle at most
   ======= ================ ================ ==================================================
   3       3                0.75             lane ``k`` takes vectors ``3 n + k`` of the tile
   4       4                1                lane ``k`` takes vector ``k`` of every word
   5       4                1                the four lowest free lanes take the four vectors of
                                             each word, so lane 4 runs only when one of them
                                             stalls
   6       4                1                as for 5, with lanes 4 and 5
   ======= ================ ================ ==================================================

With five or six lanes the source read, at one word a cycle, sets the rate at 0.8 and 0.67
vectors a lane a cycle.

Lanes and lookups
~~~~~~~~~~~~~~~~~

.. table:: Projection lane
   :name: lane-stages

   ======= ======================================================================
   stage   step
   ======= ======================================================================
   1       input register: vector, field and position of the source
   2       scale ``phase`` or ``256 - phase``, first half of the multiply (the scale
           times the signed upper four bits and the unsigned lower four bits of
           each component), negation of a backward vector, source in the picture,
           and the lookup position
   3       second half of the multiply with the rounding and the source position,
           which gives the target; distance from the background vector; lookup in
           the window and the picture; window slot and row group of the lookup
   4       target in the tile, the apron and the picture; class; lookup bank,
           address and vector select
   5       a source table entry is allocated and the lookup register is loaded
   ======= ======================================================================

Stages 1 to 4 advance together. They hold when stage 4 has an update and the source table is
full, or it needs a lookup and the skid register behind the lookup register is full. The
lane's ready toward the sequencer is this condition.

The source table has eight entries, one for each value of the 3-bit lookup tag (``TAG_BITS``).
An update without a lookup is finished at once, with a mismatch of 255 in the tile and 0 in the
apron. A lookup reply goes to a sum register that adds the components of the source vector and
the returned vector, and the saturated mismatch is written into the entry in the next cycle.
Finished entries leave round robin through the update register. A lookup holds its entry for ten
cycles when no bank stalls it. At one source a cycle, of which about 45% land in the tile, a
lane therefore keeps fewer than five entries in use.

Lookup crossbar
~~~~~~~~~~~~~~~

.. table:: Lookup path, from the lane's lookup register
   :name: lookup-path

   ======= ======================================================================
   cycle   step
   ======= ======================================================================
   0       the lookup passes from the lane's lookup register into the crossbar's
           input register of the lane
   1       it enters the queue of its bank, or joins an entry that reads the same
           word
   2       the queue issues it into the request register
   3       the bank registers the read beside the macro
   4       the macro reads the word
   5       the word is registered beside the macro
   6       the crossbar selects the vector into the reply register
   7       the lane adds the components into its sum register
   8       the saturated mismatch is written into the source table entry
   9       the finished entry is loaded into the update register
   ======= ======================================================================

The crossbar has eight queues of four entries. Queue ``b`` serves window bank ``b`` of both
fields, because a lane looks up only the field opposite its source. In each cycle a queue takes
one lookup, round robin over the lanes whose input register addresses it, and every other lane
whose input register reads the same word joins that entry. A queue issues its next waiting entry
when every lane of the entry grants it. Each lane grants one queue a cycle, from a start queue
that rotates every cycle, so no lane receives two replies in one cycle. The request register is
valid for one cycle. A request that the bank refuses because a loader write has priority keeps
its entry and is issued again. Each reply therefore comes a fixed four cycles after its issue,
and the crossbar needs no reply buffer. Lookups complete out of order.

With three lanes at one source a cycle, at most about 1.3 lookups a cycle reach the eight
queues, so a queue takes a lookup in about one cycle in six.

Scatter loop
~~~~~~~~~~~~

Each lane's update enters a two-entry input buffer in the scatter unit. The buffer's ready is a
register, so it needs two entries for one update a cycle. The update goes to bank ``r mod 4`` of
the active tile buffer, or to the apron flags, each of which takes one update a cycle from the
lanes in round robin. An apron update sets its flag through one register. A bank update enters
the bank's arrival register and then its queue of two entries. An arrival that addresses the
word of a waiting entry, other than the one leaving in that cycle, is merged into it. Otherwise
it takes the free tail entry in its own column, with an empty entry in the other column.

Each bank alternates read slots and write slots, and all four banks share the slot count
(design review R2). The loop reads and writes the macro of the projected tile buffer.

.. table:: Scatter loop of one bank
   :name: scatter-loop

   ======= ======================================================================
   cycle   step
   ======= ======================================================================
   0       read slot: the queue head leaves, and its word address is registered
           beside the macro
   1       the port register drives the macro, which reads the word
   2       the read word is registered beside the macro
   3       write slot: the forwarded or the read word is merged with the update
           into the write register beside the macro
   4       the write register drives the macro, which writes the word
   ======= ======================================================================

The loop is five cycles from read issue to write-back. A read in cycle 1 sees the write of every
update issued four or more cycles earlier, because reads come every other cycle. Only the
update issued two cycles before it writes after that read. The update therefore compares its
word address with that one update's address in its read slot, in one cycle, and registers the
result. If the addresses match, the merge in cycle 3 takes the word from the write register
beside the macro, which still holds that update's result, in place of the stale read word.

A bank takes at most one update every two cycles, so the four banks take two updates a cycle.
With three lanes at one source a cycle, about 1.3 updates arrive a cycle, which loads the banks
to 67%. At the required 0.45 sources a lane a cycle, 0.6 updates arrive a cycle, which loads
them to 30%.

After the core reset the scatter unit writes zeros to all 256 words of all eight macros, one
word a cycle, before the loader opens its ports.

Fill stage
~~~~~~~~~~

The fill stage works in steps over rows -1 to 31 of the tile and, in each row, over the 34
column pairs from columns -2 and -1 to columns 64 and 65. A step at row ``r`` and column pair
``u`` reads rows ``r - 1`` to ``r + 2`` of that pair, one row from each of the four banks, with
the apron flags for the rows and columns outside the tile. From them it forms the shrink of rows
``r`` and ``r + 1`` at two columns, and the expand, hole fill, tag and output of row ``r`` at the
two columns of the step before. The shrink of row ``r`` also goes into the line buffer, which
holds 33 steps (the shrink of both masks at two columns, four bits each), so that the expand
of row ``r + 1`` finds it one row later. Registers of the step before give the window its third
column and the hole fill its west neighbour.

A step of rows 1 to 31 at a column pair of the tile is a read cycle followed by a write cycle.
The write clears row ``r - 1`` of the pair, whose last read was in that step, and the steps of
row 31 also clear row 31. Other steps take one cycle. A tile therefore takes 33 x 34 = 1,122
steps and 31 x 32 = 992 write cycles, 2,114 cycles in all when ``vout`` is not stalled. At the
required rate a tile is projected in about 6,800 cycles, so the fill stage has time to spare.

.. table:: Fill stage, from the step's issue
   :name: fill-path

   ======= ======================================================================
   cycle   step
   ======= ======================================================================
   0       row and column pair of the step; the read and clear requests are
           registered
   1       the scatter unit registers the reads beside the four macros
   2       the macros read
   3       the words are registered beside the macros, and the apron flags are
           read into their register
   4       the four rows are selected and registered in the link register
   5       masks, shrink, expand, hole fill and tags of two blocks, which go into
           the half-beat register or complete a beat in the three-beat output
           queue
   6       the output register takes the beat at the head of the queue
   7       ``vout_valid`` and ``vout_data`` are offered
   ======= ======================================================================

A step is issued only while fewer than eight steps (four beats, the output queue and the output
register) are in flight and not yet sent, so the pipeline does not stall and the queue cannot
overflow.

Configuration crossings
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer asks for a configuration copy once the loader has handed it the next tile, so
that a commit applied before that tile's descriptor was transferred reaches the tile. The
request register on ``clk`` passes through a
two-flop synchroniser on ``hclk`` to the acknowledge register, which rises only in a cycle in
which no commit is applied. The acknowledge passes through a two-flop synchroniser on ``clk``.
In the first cycle of the synchronised acknowledge the core registers the held set into its
capture registers, and it keeps them when the synchronised acknowledge is still high three
cycles later. It then loads the set into the configuration registers and drops the request.
A copy takes eight ``clk`` cycles and three ``hclk`` cycles, plus the phase of the two clocks,
which is 16 to 20 ``clk`` cycles. The sequencer loads the configuration registers of the tile
from the copy when the tile starts. The copy falls between two tiles and adds up to 20 ``clk``
cycles to each, about 0.4% of a tile at the target rate.

The status snapshot runs the other way, without a pause. The fabric side raises its request
whenever its synchronised acknowledge is low. The core side registers the tile count and the
start flag in the first cycle of the synchronised request and raises its acknowledge. The
fabric side captures the snapshot and keeps it when its synchronised acknowledge is still high
three ``hclk`` cycles later, and then loads STATUS. STATUS is loaded at most 7 ``hclk`` cycles
after the snapshot is taken, and snapshots follow each other within 11 ``hclk`` and 8 ``clk``
cycles. With the cycle that the tile count takes after the last output beat, a tile is counted
in STATUS at most 18 ``hclk`` and 9 ``clk`` cycles after that beat, which the interface
rounds up to 20 and 10.

The capture registers on both sides have no reset, so that no reset logic sits on a crossing
path.

Paths across the die
~~~~~~~~~~~~~~~~~~~~

A core path has 879 ps after the setup uncertainty, less the setup time of its flop, about 28 ps
for the scan flop. A macro takes 218 ps from its clock to its read data and needs 50 ps of setup
on its address, in its typical view. The paths between units far apart on the floorplan have
registers at both ends, as below.

.. table:: Register stages on the long paths
   :name: long-paths

   ==================== ==================================================================
   path                 registers
   ==================== ==================================================================
   beats to the window  port register at the north edge, write register of the loader,
                        port register beside each of the 16 macros
   source words         read register beside the macro, return register of the sequencer
   lookups              lane lookup register, crossbar input register, request register,
                        port register beside the macro
   lookup replies       read register beside the macro, reply register of the crossbar
   updates              lane update register, scatter input buffer, bank arrival register
   scatter loop         read register and write register beside the macros of both tile
                        buffers, which lie in the north and the south macro rows
   fill reads           fill request registers, port register beside the macro; read
                        register beside the macro, link register of the fill stage
   output beats         output register of the fill stage under the ``vout`` pins
   ==================== ==================================================================

Two ready paths are combinational within a cycle. A window bank's ready is formed from the
loader's write register, and for a source read also from the crossbar's request register. It
returns in the same cycle to the crossbar, which registers a refusal, and to the sequencer's
request register. A lane's ready returns from its stage 4 to the sequencer's lane registers.
The sequencer is placed between the two fields, beside the lanes and the crossbar, which keeps
both paths short.

The tightest core paths are these.

- The lookup issue in the crossbar, from the queue candidates through the grant of each lane
  over the eight queues and the issue of a queue that all its lanes grant, into the request
  register and the reply delay line.
- The first half of the lane multiply, a 9-bit scale times a 4-bit slice of each component.
- Cycle 3 of the scatter loop, from the read register through the tile buffer select, the
  forwarding select and two merges, each a 27-bit key compare, to the write register beside
  the macro.
  The merge logic of a bank serves both tile buffers, which sit in opposite macro rows, so
  this stage also crosses the band between the rows.
- The lane hand-out of the sequencer, from the late lane ready to the lane registers through
  the count of free lanes and the vector select.
- The beat and tile counts of the fill stage, which start at ``vout_ready`` 400 ps into the
  cycle.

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
after the first, which must be at least 0.45. Its picture is 256 by 64 blocks, eight tiles at
phase 128. In both fields 24 rectangles of 6 to 40 by 4 to 20 blocks move by up to 60 pixels
horizontally and 15 pixels vertically over a background that pans by (-10, +1.5) pixels, and
each component carries up to 3 code units of noise. BACKGROUND holds the pan and THRESHOLD is
20. The vectors, descriptors and output are sent without gaps or stalls.

Clocks, resets and crossings
----------------------------

``clk`` clocks everything except the AHB slave, the registers and the fabric half of the
handshakes, which run on ``hclk``. Both internal resets are synchronous. ``rst_n`` is
synchronised by two flops on ``clk`` so that it both asserts and releases on a ``clk`` edge. An
asynchronous assertion would fall into the data of synchronous-reset flops and could leave them
mixed (design review S3). ``hresetn`` asserts the fabric reset through a two-flop copy, and
releases it as soon as the pin rises, which lets the slave take an address phase in the first
``hclk`` cycle after the reset (design review R3). In ``scan_mode`` both synchronisers are
bypassed.

The crossings are the configuration copy and the status snapshot. The side that copies raises a
request. The other side freezes its data and raises an acknowledge, which falls only after the
request falls, except in reset. The copy is kept only if the synchronised acknowledge stays high
from the copy until the request is dropped, for at least the synchroniser depth plus one cycle.
Otherwise it is discarded and requested again (design review R4). Each crossing path has
``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``.

Test
----

All flops except the two of each reset synchroniser are scan flops, on 16 chains balanced to
within one flop. The chains are stitched in placement order after global placement. Chains are
ordered by clock domain with a lockup latch (``DLLx1``) at each change of domain. A
synchroniser's first stage must drive its second stage alone, so it never ends a chain and
never feeds a lockup latch. Each register
group with an enable is clocked through ``vrt_clock_gate``, an ``ICGx1`` whose test enable is
``scan_en``, so that all flops shift (design review R5). The ``func`` mode holds ``scan_en`` and
``scan_mode`` at 0. The ``shift`` mode holds ``scan_mode`` at 1 and leaves ``scan_en`` free, so
that each flop behind a clock gate is clocked and its shift path is timed (design review S2). In
shift the tester drives ``rst_n`` against the clock, and the shift constraints give it a hold
check that the functional ones leave out. The flow's constraints therefore keep that hold check,
and each repair meets it.

Floorplan
---------

The core was sized at RTL freeze from the synthesised cell area at 52% utilisation, macros
included, in a 2:1 rectangle with the long edge north, and has been kept as a fixed outline
since. The planned size is about 60,000 cells at synthesis, not the first estimate of 50,000.
Three lanes is the smallest accepted count and came nearest to the estimate
(``runs/03-lane-count.rst``), and the lookup crossbar, the apron flags and the scatter queues
are larger than estimated. The frozen netlist has 60,142 cells, and the tree, hold and repair
buffers bring the routed block to 69,010 in run 15. The frozen netlist with ``LANES`` at 3 gave
8,151 um2 of cells, and the 24 macros take 24 x 16.72 x 42.0 = 16,853 um2, so the core is 309.96
by 154.98 um in whole rows and sites. With the 2.16 um margin the die is 314.28 by 159.30 um,
50,065 um2, which is the outline limit. The floorplan stage prints the utilisation that the
current netlist gives in that outline. Scan insertion then replaces each flop by a larger scan
flop, which brings the placed utilisation to about 55%.

The macros are placed in two rows of 12. In each row they form six mirrored pairs whose pin
edges face a shared channel of 14.4 um, which holds both banks' port registers. The backs of two
neighbouring pairs face each other across the halos. The north row lies below a strip of
10.8 um of port registers along the north edge and holds the eight forward-field window
banks in the west and the four banks of tile buffer 0 in the east. The south row lies on the
south core edge and holds the backward-field banks in the west and tile buffer 1 in the east.
A west column of 30 um keeps the macros clear of the west pins and holds the configuration,
the resets and the crossings. The logic band between the rows runs west to east as the data
does: the loader and window bank ports, then the sequencer, lanes and crossbar between the two
fields, the scatter unit between the two tile buffers, and the fill stage under the ``vout``
pins. Soft blockages keep logic out of the macro channels beyond the port registers.

The north pins follow the order of the north edge table of *Vector retimer interface*, west to
east, which is the port order of the vector memory engine. The AHB, clock, reset and scan pins
are on the west edge.

Each port that switches meets one buffer at the port (``buffer_ports`` after global placement),
so that the block's edge load and timing do not depend on the logic behind it. The clock ports
are buffered by the tree.

Power grid
----------

The grid has the kit's M1 and M2 rails and straps on M8 and M9 only, with via stacks from M9
down to the rails and to the macros' M4 supply stripes. Signals route on M1 to M7.

The drop is judged with feeds only where the M8 and M9 straps meet the core edge, as for a
block inside a continuous top-level grid. ``flow/power_sources.tcl`` finds those strap ends
in the database and writes them for sign-off to ``signoff/power_sources.toml``. Sign-off adds
the 2 mW of each macro to the power of its Liberty view (about 3 mW with its clock running every
cycle), so the grid is sized for about 5 mW a macro and 225 mA a rail. The limit of 3% of the
supply allows 21 mV at the typical corner's 0.7 V. The M9 straps are 1.6 um wide at a pitch of
6.4 um for each net, a quarter of the layer. The M8 straps are 0.36 um wide over the rails of
their own net at a pitch of 1.62 um, 22% of the layer for each net, and meet every M9 strap of
their net with a via. The M8 straps are drawn by a flow script, because the grid generator does
not place a horizontal strap layer directly above horizontal rails. The generator's stacks from
the rails and the macro stripes already pass M8 on each net's rails, so the script's M8 to M9
cuts keep the deck's V8 spacing from the stacks' cuts, and a strap end that falls inside a
stack's M8 pad is carried to the pad's edge. Run 13 had drawn its cuts over the stacks' cuts,
which made cuts of no legal size (13,840 ``V8.W.1`` markers) and edges shorter than the deck's
40 nm at the macro halos (``M8.L.1``). Each macro's clock is gated by its access enable, so an
idle macro draws only leakage.

Clock tree
----------

The clock enters on the west edge, where a root buffer drives a trunk along the middle of the
logic band. The trunk ends in eight taps, each in the middle of an equal strip of the core.
The tree builder buffers the trunk as one net, so that every tap is reached through the same
number of buffers, and builds a tree below each tap and below ``hclk``, with wires estimated
on M5 and M6, the layers that the tree uses. It builds nothing below a clock gate. The trunk
nets take a rule of double spacing at the default width of each layer. Double width gave
widths that the deck allows on no layer from M4 to M7.

Every register is one cell below a leaf of a tap tree. The split is made in the placement
stage, after global placement and before the scan chains are stitched
(``flow/clock_groups.tcl``). The registers of each clock gate are split by bisection into
groups of at most 16 within 16 um, by their placed positions. Every group gets a gate on the
same enable and test enable, placed in the middle of the group: the RTL's gate takes the group
nearest to it and each other group a copy. A gate of more than 6 registers becomes ``ICGx4``,
a smaller one stays the RTL's ``ICGx1``. The ungated registers of each clock are split into the
same groups, each behind one ``BUFx4`` of about a gate's delay. In run 33 the 293 gates of the
RTL became 1,439, and 146 group buffers took the ungated registers of both clocks. The tap
trees then reach about 1,600 gate and buffer inputs in place of some 13,000 register pins, and
no branch needs delay buffers for balance.

Because the groups exist before stitching, each chain takes a group whole before it moves to
the next, so a shift path crosses between two branches of the tree only at a group border.
The placement stage times and repairs the copies' enables with the rest of the logic.

The sizes above are set from the register count alone. The tree stage therefore measures every
register clock pin at TT on its own estimated wires, in a separate session with the typical
libraries (``flow/clock_slew.tcl``). Each gate or group buffer with a pin over 50 ps takes the
next size (``ICGx1`` to ``ICGx5``, ``BUFx4`` to ``BUFx12``) or, at the largest, splits its group
in two, and the measurement is repeated. The stage stops if a pin is still over after four
rounds. The 10 ps below sign-off's limit of 60 ps is the largest amount by which extraction read
above the tree's estimate on run 27's 13,039 pins (10.2 ps).

This replaced a tree in which the builder gave each gate a subtree of its own and delayed
every other branch to the deepest one. The two scatter apron gates drive 800 registers each
over 100 by 86 um, and their subtrees, 200 ps below the gate, set the latency of the whole
clock. In run 25 the mean arrival at SS was 475 ps, and 2,158 ``BUFx16f`` with 293 balancing
delay buffers took 9.9 mW of the 10.6 mW of clock power. The record of the change is in
``runs/17-release-1.2.rst``.

Each macro's clock pin (25 fF) is the only load of the clock gate in its wrapper. These
gates become ``ICGx4``, are moved beside their macro's clock pin, outside the halo, and join
the output of their strip's tap once the tap's tree is built, so that a macro is clocked two
to three buffer delays ahead of the registers around it. The macro's view asks for 50 ps of
hold on every input at every corner, and the earlier clock meets it without hold buffers.
Hung on the tap's tree, the macros stood 200 ps after the registers at SS (trial 25i). Behind
a buffer of their own on the tap net, the tree builder took that buffer as a sink and the
macros stood 69 ps after the launching registers at FF (run 27). There 1,290 hold buffers drove
their inputs directly, and 3,161 of the tree stage's 5,078 ended on a macro pin through
inverters.

Each tree buffer whose loads are all register or gate clock pins is moved to the middle of its
loads, together with the dummy loads that the builder hung on it, before the tree is legalised
and timed. In run 14 the builder had left some leaf buffers 50 to 80 um from a compact group
of registers, and once routed those nets exceeded the clock pin slew limit of 60 ps at TT.
``make clock-slew`` checks the register clock pins against 60 ps at TT on the wires of the
tree, global route and detailed route stages.

The port budgets count from the mean arrival, and sign-off holds every register on a port path
within 5% of the period of that mean (45.45 ps for ``clk``, 125 ps for ``hclk``) at every
corner. The port registers are those that an input reaches and those in the fan-in of an
output, in the functional mode (``scan_en`` and ``scan_mode`` are left out, since they reach
every register while the flow leaves them free). A path to an output starts at the register's
``QN`` pin, and an output can have several registers in its fan-in, so each output's unique
paths are all read. The flow finds 279 such registers on ``clk`` and 144 on ``hclk``, a few
more than the sign-off command counts (270 and 134).

After the tree, ``flow/port_skew.tcl`` moves any port register that is clocked more than 20 ps
after the mean one cell up its branch, and moves a clock gate instead where all of its loads
are such registers. A port register more than 20 ps before the mean takes a ``BUFx4`` in front
of its clock pin, or of its gate where all the gate's loads are such registers. The step runs
up to six rounds and measures the arrivals after the last one. Each buffer that takes a moved
register is moved to the middle of its loads. The constraints are read again ahead of the
step, once the tree's wires are estimated, and timing and hold are repaired at both corners
after it.

The global route stage measures the port registers again on its estimate of the routed
wires, at SS and FF, and fails where one stands further from the mean than 5% of the period
less 10 ps, so a late register is found before the detailed route. From that estimate to
extraction, run 30's port registers moved further from the mean by up to 9.1 ps at SS and 4.5
ps at FF. The detailed route stage prints the same figures on its extraction. In run 33 the
sign-off command read the port skew of ``clk`` at 24.5, 17.3 and 19.7 ps at SS, TT and FF.

Each stage from the tree on prints the mean arrival at SS and the number of hold buffers, and
the tree stage prints the mean arrival split into the port to the taps, the tap to the gate
output and the gate to the register, and for ungated registers the tap to the register
(``report_latency_segments``).

Hold repair first uses the kit's hold buffers ``HB1xp67`` to ``HB4xp67``, which give the delay
of several ``BUFx2`` in one cell, on the paths where at least 75 ps of setup slack is left
after them at the tree stage and 40 ps at global route, and then ``BUFx2`` on the rest. The hold buffers stay on the don't-use list outside that
step, as fractional drives. Where the scan chains pass from one gate's group to another's, a
shift path sees the skew between two leaves of a tap tree, which the same repair covers.

Technology set-up
-----------------

The flow takes its layers, standard-cell views and cell lists from
``build/vrt/tech/technology.tcl``, which ``flow/technology.tcl`` writes at build time from the
installed ASAP7 kit's LEF, Liberty and platform settings. It narrows the kit and adds nothing
to it. Every stage sources the file, so a later block changes this script and not the
stages. A cell list that matches nothing in the kit stops the set-up. The SRAM views and the
kit's RC settings are read from the kit directly.

.. table::

   =================== ===============================================================
   item                content
   =================== ===============================================================
   views               the kit's LVT, RVT and SLVT libraries, LVT first so that flops
                       and clock buffers come in LVT; slow (SS) and fast (FF) Liberty
   signal layers       M1 to M7; the router starts on M2, since M1 carries pins and
                       rails only
   clock layers        from the kit's lowest clock layer (M4) to M7
   power layers        M8 and M9
   don't use           fractional drives (``*x1p*``, ``*xp*``), which crowd the pins;
                       scan flops and clock gates, which only scan insertion and the
                       RTL place; ``DFFHQx4``, which has no scan twin (249 cells)
   clock tree          ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f`` in LVT, the
                       last also the root buffer; ``ICGx4`` in LVT for a gate of more
                       than 6 registers and for the macro gates, and ``ICGx1`` to
                       ``ICGx5`` for the tree stage's clock pin slew sizing
   hold fixing         ``HB1xp67`` to ``HB4xp67`` in LVT and RVT, allowed only while hold
                       is repaired
   tie                 ``TIEHIx1`` and ``TIELOx1`` in LVT
   tap                 ``TAPCELL`` in LVT
   fill                ``DECAPx10`` to ``DECAPx1`` and the fillers, all thresholds
   scan                ``SDFHx1`` to ``SDFHx4`` in LVT, and ``DLLx1`` as lockup latch
   =================== ===============================================================

The pin layers are those of the platform (M4 on the west edge, M5 on the north). The per-layer
values for wire estimates are set by the project in ``flow/layer_rc.tcl`` (see Wire estimates).

Timing closure
--------------

Wire estimates
~~~~~~~~~~~~~~

Before detailed routing the stages estimate wires with a resistance and a capacitance for
each layer that are fitted to the extraction of this block, with separate values for each
class of net. ``make rc-fit`` writes them to ``flow/layer_rc.tcl`` from a routed database.
Each routed signal and clock net is extracted as sign-off extracts it, with the kit's rules
and via resistances, and its length on each layer is read from the global route that the
database keeps, which the detailed router followed. The values are taken against the global
route, not the detailed route, because the estimate multiplies them by the global route's
lengths. The detours of detailed routing are thus carried in the values.

A second global route of the routed netlist is not used for the lengths. Long nets that run
in the direction of M5 and M7 lie in near ties between the two layers, and a second route
settles many of them the other way. On run 35 it put 2,029 um on M7, against 1,745 um in the
kept route and 1,828 um in the detailed route. Values fitted on such lengths carried the fit
database's ratio, so M7 read from -8.9% to +24.0% on four routed databases of one placement
(runs 34 and 35, trial 34a). The detailed route's M7 length is 1.02 to 1.05 times the kept
route's on those databases, and 0.90 to 1.22 times a second route's. What remains on M7 is
its capacitance per micron, which follows the few dozen nets that a placement puts there and
their neighbours: 0.181 fF a micron of kept route on run 35, 0.162 on run 37 and 0.161 on run
38. Run 35 was placed with values taken on a second route, so the values in use leave it out,
and run 41 reads M7 +1.9%.

The stages from placement to the ECO round read ``flow/layer_rc.tcl`` in place of the kit's
values, except on M8, M9 and the vias, which keep the kit's.

The classes are the data nets and the clock nets of each routing rule (``default`` and
``clock_trunk``, the trunk nets with twice the spacing). The estimate of the global route
gives every net one value a layer, so ``flow/wire_estimate.tcl`` estimates the nets once for
each clock rule with that rule's values, keeps the reduced models of that rule's nets (pi
model at the driver and Elmore delay to each load, at every corner) and puts them back after a
last pass with the data values. The groute stage and ``make correlation`` both estimate this
way. A net that a repair changes is estimated again with the data values until the next full
estimate, which ends each repair. From the tree on, the placement estimate gives the tree's
wires the mean of the default clock values on M4 and M5, which carry nearly all of the clock
wire that is not a leaf net on M2 and M3. It takes these values only for a clock net that
drives no register, so a leaf net, or a branch that also takes a register, is estimated with
the signal values.

Capacitance is fitted to the extracted capacitance of each class. Each net's extracted wire
capacitance (ground and coupling, without pins) is shared out among its layers in proportion
to its routed length on each, weighted by a least-squares fit over the nets. A layer's value
is the class's share on that layer over the length that the global route gives the class
there. A fit over nets alone weighs every net alike, so the many short M2 nets set the values,
and run 13's estimate put 35% too much capacitance on M2. A layer with under 1% of a class's
global route takes the data value.

Resistance is fitted to delays. For each class, the nets are estimated with the class's
capacitance, once with the vias' resistance alone and once with 1 kohm/um on each layer, and
a least-squares fit over every load matches the estimate's Elmore delays to the extracted
ones. A layer with under 1% of the wire takes the resistance of the nearest fitted layer. The
clock nets take these values. For the data nets they set the ratios between the layers, and
one factor on all of them makes the estimate's stage delays unbiased. A stage delay is the
largest late delay of the arcs into a net's driver plus that of the wire to the load. The
mean extracted stage delay over every load of the data nets, less the estimate's at the
Elmore fit, over the change in that mean per unit of the factor, gives the factor. A path's
delay is a sum of stages, so a bias in the stage delays adds up along it while their scatter
averages out. The factor is needed because the estimate's pi models shield more of the far
capacitance than extraction's do, so a driver sees less load, and a fit on resistance alone
leaves the stages fast.

The values in use were fitted by ``make rc-fit`` to the final databases of runs 38 and 37
together (``RC_FIT_MORE``), the two placements built with values taken on the kept route, so
that a layer with few nets does not carry one placement's mix
(``runs/23-gate-lead-and-release-1.5.rst``). The release run judges them on a database that
the fit did not see. They are given per micron of wire.

.. table::

   ========== ============ ============ ============ ============ ===================================
   layer      resistance   resistance   resistance   capacitance  note
              in use       on delays    on extracted
                                        resistance
   ========== ============ ============ ============ ============ ===================================
   M2         71.4         53.1         62.1         0.106        pin vias lumped with the pin's wire
   M3         53.9         40.1         34.0         0.154
   M4         29.9         22.2         19.2         0.191
   M5         34.2         25.4         19.0         0.169
   M6         20.8         15.5         14.0         0.150
   M7         20.8         15.5         14.0         0.162        0.3% of the wire, resistance of M6
   clock M2   27.8                                   0.114        default rule, leaf nets
   clock M3   34.4                                   0.160        default rule, leaf nets
   clock M4   16.8                                   0.157        default rule; trunk 0.129
   clock M5   17.6                                   0.129        default rule; trunk 0.110
   ========== ============ ============ ============ ============ ===================================

Resistance is in ohm and capacitance in fF a micron. The data resistance in use is the fit on delays times 1.346. The fit on extracted resistance,
the objective of earlier releases, takes each net's extracted resistance less the kit's vias,
weighted by its capacitance. It matches resistance but not delay, because the estimate puts
each net's capacitance at the global route's cell centres and its pins' stubs rather than
where extraction finds it. Run 13, with the kit's values, read 92.8% because the kit's M2
capacitance (0.185 fF/um, 84% above extraction) slowed every stage by about what the estimate
misses. The first fit (run 14, 83.3%) put the capacitance right and the resistance at its
extracted value, and so left every stage fast.

The capacitance values fit the layer totals of each class, not every net. On run 17, nets under
5 um, which run from pin to gcell in the global route, carry 12% to 54% more capacitance in the
estimate than in extraction, and longer nets carry less, most in the lookup crossbar (15% to
18% less), where the wires are densest. A capacitance for each top-level unit was tried on
trial 29r's database and left the slack agreement where it was (877 against 882 of 1,000,
``runs/19-wire-estimate-by-class.rst``), so the units share the data values.

``make correlation`` compares the estimate with extraction. The capacitance on each layer is
the kept global route's length times the fitted value. The estimated slack comes from the
timer on the kept route as well. That route leaves some loads outside its guides
(``EST-0026``), which the timer then gives no wire, so a net with such a load takes its estimate
from a new global route of the routed netlist, made as the groute stage makes it. A new route
for every net settles some long nets on other layers: ``net3162`` of trial 39 has 44.5 um on
M5 in the kept route and none in a new one, and its Elmore delay to ``place3161`` came out
61.2 ps against 27.4 ps extracted. On run 40 the estimate on a new route reads 91.7% of the
endpoints within 25 ps, and on the kept route 93.1%. The delay passes of ``make rc-fit`` still
use a new route. Both scripts remove the detailed wires in their own session before the new
route, after extraction, since the global router skips every net that has a detailed route,
and read the clocks first, without which the clock nets are routed as signal nets.
Extraction gives one wire capacitance for each net. It is shared out among the layers in
proportion to the net's routed length on each, weighted by a fit of the extraction alone, so
that the reference does not depend on the values under test. M1 is reported but not judged,
because the global router does not use it and the detailed router uses it only for pin access.

.. table::

   ===================================== =============================================
   figure                                limit
   ===================================== =============================================
   wire capacitance on each of M2 to M7  estimate within 5% of extraction
   setup slack, func mode, slow corner   estimate within 25 ps of extraction on 95%
                                         of the 1,000 worst ``clk`` endpoints
   ===================================== =============================================

Stage margins
~~~~~~~~~~~~~

Each stage repairs setup to a margin that covers the slack the next stage takes away, so
that the next stage starts without a violation. ``make margins`` compares the endpoint slacks
that each stage writes at its end, in func mode at the slow corner, with those that the next
stage writes before its repair under the flow's constraints, which differ from func only on the
scan enable's paths. A stage's loss on an endpoint is its slack there less the
next stage's, taken on the 1,000 worst ``clk`` endpoints of the next stage. The margin must
cover the loss on every one of them, and the check reports each stage's largest loss and its
endpoint. The next stage after global route is the detailed route with extracted wires, before
the ECO round.

.. table::

   ============ ====== =================================================================
   stage        margin reason
   ============ ====== =================================================================
   placement    120 ps the tree replaces ideal clocks. Run 14, built with 30 ps, lost
                       51 ps on the median endpoint, about what the 5% late and early
                       derates take on some 490 ps of clock latency, and skew adds to
                       that. Gate enables are repaired against their gate's lead as
                       well (below). Run 38, without the lead, lost 129.8 ps on 43 gate
                       copy enables, and run 41 lost 96.4 ps at most.
   clock tree   115 ps the global route replaces the placement's Steiner estimate with
                       routed lengths, detours and layer values, and its estimate is
                       pessimistic on the long nets that fan the scatter unit's apron
                       flags out to the clock gate copies (a 90 ps slew where extraction
                       gives 68 ps on the enable of ``clock_gate_copy_891`` in run 34).
                       With 75 ps, run 34 lost 105.2 ps at most on those enables, and the
                       margin is that loss with about 10% in hand. Runs 35, 38 and 41
                       lost 112.0, 84.1 and 86.9 ps at most.
   global route 70 ps  detailed routing and extraction differ from the estimate, which is
                       optimistic on the crossbar, lane and scatter paths (Wire
                       estimates). With 40 ps, run 34 lost 62.9 ps at most, on the
                       lookup crossbar's reply registers, and the margin is that loss
                       with about 10% in hand. Runs 35 and 37 lost 76.8 and 78.1 ps at
                       most, on the same registers and on gate copy enables, and runs 38
                       and 41 lost 64.0 and 61.2 ps.
   ============ ====== =================================================================

Once the tree is built, a clock gate's clock pin is reached before the registers that launch
its enable, by the gate's delay and the branch below it. On run 38's final database the mean
register arrival at SS less each gate's clock pin arrival was 35.4 ps on the median and 54.8
ps at the 90th percentile of the 1,422 gates. The placement stage therefore repairs the
enables of the ``clk`` gates against a lead of 60 ps, the 90th percentile with some 10% in
hand, set as setup uncertainty on each gate's clock pin on top of the clock's 30 ps. An
uncertainty on a clock pin carries through the gate to its registers, so each gate's output
is set back to 30 ps. Hold and the clock arrivals are left alone. In run 41 the gate enables
lost 56.9 ps at most from placement to the tree before its repair. Run 18 had given each
gate's clock pin its lead as an ideal latency, which moved the registers below it as well.
Its tree came out 27 ps longer on the mean and its ECO round ended with a hold miss
(``runs/14-port-reference-and-release.rst``).

ECO round
~~~~~~~~~

The last violations are repaired on the routed database in the stage ``5_3_eco``, by rounds
of ``flow/eco.tcl``, each in a session of its own. A round extracts the database before it
(the first round takes the detailed route stage's extraction) and checks it:

.. table::

   ============================== =======================================================
   check                          bar
   ============================== =======================================================
   setup, slow and fast corners   worst slack at least 0 ps
   hold, slow and fast corners    worst slack at least 0 ps
   slew and capacitance           no pin over the library's limits
   router markers                 none
   ============================== =======================================================

A database that passes is the stage's result. Otherwise the round repairs on that
extraction, routes, saves its result and extracts it for the next round to check. A check
that still misses after four rounds stops the stage. A session extracts only after
its save and routes nothing after it, because extraction leaves the wires in memory broken
for the router: a session that extracted run 20's ECO database and then routed it met
886,311 markers and connectivity breaks on kept wires. Fanout is not checked here: neither the kit's Liberty nor the constraints set a
fanout limit, and the fanout count stops the session with a signal 11 when none is set.

Before a passing database is saved, its SLVT cells with setup slack to spare take the LVT
master of the same function and size (``flow/leakage_recovery.tcl``). A swap is kept where the
cell's worst setup slack at the slow corner stays at least 10 ps, about the worst slack that
the repairs left in run 27, and the check above still passes. Clock buffers, clock gates and
other cells that drive the clock tree keep their masters. The footprints and pins match, so
the wires still hold and nothing is routed again. In run 28 the swap took the SLVT share from
20.3% to 1.6% and the block's setup slack from +22.9 to +10.6 ps, and in run 33 from 20.3% to
1.3% and from +16.0 to +12.3 ps.

The repair takes slew first, with 10% in hand as at global route, because the detailed route
can take a long net past the limit that the estimate kept it within (a 104 um scan hop at
331.9 ps against 320 ps on run 17's extraction). It then repairs setup by sizing, threshold
swaps and pin swaps (buffering for setup needs a tree of global routes for each net, which
the routed database no longer matches), and hold to 10 ps (Clock tree gives the cells), hold
in shift on ``rst_n`` included. The margin keeps the route's change to the repaired paths in
hand, so that one round is normally enough.

``repair_hold`` starts from the round's own readings. Every net keeps the extraction that the
round read (the SPEF of the database before it, at SS and FF alike), and hold binds at FF. A
net that the repair changes is timed on the placement estimate from then on, with the layer
values of ``flow/layer_rc.tcl``. On run 30's detailed route the repair counted 172 endpoints
under its 10 ps margin, the same count that the timer gives on extraction, and after the repair
the 564 of the 593 endpoints under 30 ps that it left alone read exactly their extracted slack.
The estimate is optimistic for hold on these paths: estimated in full, the 564 read 3.3 ps more
slack than on extraction on average and up to 26.0 ps, and the 270 scan-in pins among them 1.1
ps more, up to 16.6 ps. A repaired path therefore reads its margin on the estimate and less
once it is routed and extracted. With a 5 ps margin, the extraction after run 30's first round
read a scan-in check (``u_source_sequencer/project_column[2]/SI``) at -0.7 ps, and the next two
rounds left it there. The third round's repair inserted nothing and ended with no endpoint
under 5 ps, which fits a net left on the estimate by a buffer that the repair tried and took
out again. With 10 ps the next extraction read +7.6 ps in run 30 and +2.8 ps in runs 31 and 33.
The worst hold slack fell from the margin to the next extraction by 5.7 ps in run 30 at 5 ps,
by 2.4 ps in run 30 at 10 ps and by 7.2 ps in runs 31 and 33, all after incremental routes.
After a route of every net, which moves every wire, it fell by 12.3 and 11.8 ps in run 35. A
20 ps margin would have added 8,552 cells in run 35's first round, so the margin stays at 10 ps
and the flow avoids routing every net (below).

Every cell that the repair left alone is locked while the new and resized cells are legalised.

The route is incremental. The wires of every net on a new, resized or moved cell are
removed, and so are the signal wires of every cell within 1 um and one row of such a cell,
because a new cell can take the access points of its neighbour's pins. Every other wire is
kept, with the guides of every net, so the detailed router completes the removed nets and
moves a kept wire only where a marker calls for it. On run 20's detailed route database the
first round added 49 hold buffers, routed 685 nets again (486 of the existing nets changed
length, every other net kept its wire) and ended with 0 markers in 24 minutes at 8 threads.
The second round's check passed with setup +22.3 ps and hold +4.7 ps. In the release run
(run 25) the first round added 2 slew and 54 hold buffers, routed 763 nets again with 0
markers in 23 minutes, and the second round's check passed with +28.1 ps and +5.0 ps. An
incremental route
that ends with a router marker, an unrouted net or a pin without an access point (DRT-1231,
which stops the router after its first pass) leaves a note with the pins that had no access
point. The next round repairs nothing, since the extraction of a stopped route holds unrouted
nets or markers. It takes the signal wires off the cells of those pins and of every cell within
1 um and one row of them, and routes incrementally again. Only when that route stops too does
the round after it route every net from its guides.

``repair_timing -hold`` can find an endpoint and insert nothing, once a buffer that it tried
and took out has left the net on the placement estimate (``u_source_sequencer/tile_row[3]/SI``
stayed at -2.3 ps at FF through two rounds of run 35). A round therefore lists the hold misses
at FF before its repair, and each one whose net still has its old driver afterwards gets an
``HB1xp67`` on its pin. On trial 20b the incremental route of the second round stopped
with DRT-1231 (2 access errors, 72 unrouted nets). The third round then routed all 70,350
nets again with 0 markers in 95 minutes at 4 threads, and the fourth round's check passed
with setup +36.7 ps and hold +3.9 ps. The earlier round
routed all 70,133 nets again, took about an hour, and on the same database took a 94 um scan
hop from 215.8 ps to 336.7 ps, over the slew limit, without seeing it. Given that earlier
result as a round's input, the check reports the slew violation and the round repairs it
(``runs/16-release-1.1.rst``). Run 13's attempt at an incremental route set the guides of the
kept nets aside and rerouted no neighbour. It stopped once at a pin without an access point
beside a new cell (DRT-1231), and stayed at about 600 markers with shorts against kept wires
that the router could not move.

The port budgets count from the register clock pin nearest the mean clock arrival, which is
picked when the constraints are read. Every stage from the tree on therefore reads them on
its own wires: the tree and global route stages after their estimate, the detailed route
stage, the ECO round and finish after extraction. Read before any wire, the pick was 24 ps
ahead of the mean on run 18's global route, which made input paths look 24 ps better than
they were. The global route and detailed route stages also read the constraints before
routing, because the global router finds the clock nets through them (with none read, it
found no clock net on run 17's tree database). On run 17's global route database, reading
twice gave the same port paths as reading once on the estimate, so the second read replaces
the first one's port delays, reference pin included.

Repeatability
~~~~~~~~~~~~~

Every stage runs at 8 threads and is rerun only when the content of its inputs changes, and
from one database it must give the same database every time. ``optimize_mirroring`` did not.
Two runs of the tree stage from one placed database, side by side, made byte-identical
repairs and legalisation and then mirrored 12 cells differently: clock delay buffers
stacked in one column, hold buffers on the west edge and an input buffer. That moved the
tree's setup slack by 0.1 ps, and a clean build of 29406cc ended the global route with hold
at +0.9 ps where run 21 had +1.4 ps. Run first in a session, after the database is read, the
same step gave one result in every run. The tree stage therefore mirrors the placement before
anything else, and the global route stage mirrors the tree and its repair cells. With that,
two clean builds of 6230e89 side by side (runs 25 and 26) gave byte-identical databases at
every stage from the floorplan to the finish (``runs/16-release-1.1.rst``).

