Vector retimer interface
========================

The vector retimer ``vrt`` has three valid/ready data interfaces toward the vector memory
engine, which abuts the north edge, an AHB-Lite slave for configuration on the fabric clock,
and the clock, reset and scan pins on the west edge. A transfer on a data interface happens
on a rising ``clk`` edge at which valid and ready are both high. Valid, once raised, is held
with its data stable until the transfer.

Ports
-----

The north pins are placed west to east in the order of this table, which is the port order of
the vector memory engine. Each bus is placed with bit 0 first. The pin placement script reads
this table.

.. table:: North edge ports
   :name: north-ports

   ============== ========= ======= =====================================================
   port           direction width   function
   ============== ========= ======= =====================================================
   vin_valid      input     1       a vector beat is offered
   vin_ready      output    1       the loader takes the beat
   vin_data       input     128     eight vectors of one column of one field
   desc_valid     input     1       a tile descriptor is offered
   desc_ready     output    1       the loader takes the descriptor
   desc_data      input     48      tile descriptor
   vout_valid     output    1       an output beat is offered
   vout_ready     input     1       the engine takes the beat
   vout_data      output    80      four retimed blocks
   ============== ========= ======= =====================================================

.. table:: West edge ports
   :name: west-ports

   ============== ========= ======= =====================================================
   port           direction width   function
   ============== ========= ======= =====================================================
   clk            input     1       core clock, 1.1 GHz
   rst_n          input     1       core reset, active low, asynchronous to ``clk``
   hclk           input     1       fabric clock, 400 MHz, asynchronous to ``clk``
   hresetn        input     1       fabric reset, active low, released on an ``hclk`` edge
   hsel           input     1       AHB slave select
   haddr          input     12      AHB address
   htrans         input     2       AHB transfer type
   hwrite         input     1       AHB write
   hsize          input     3       AHB transfer size
   hwdata         input     32      AHB write data
   hready         input     1       AHB bus ready
   hrdata         output    32      AHB read data
   hreadyout      output    1       AHB slave ready
   hresp          output    1       AHB response, 1 for ERROR
   scan_en        input     1       scan shift enable
   scan_mode      input     1       scan test mode
   scan_in        input     16      scan chain inputs
   scan_out       output    16      scan chain outputs
   ============== ========= ======= =====================================================

In functional operation ``scan_en`` and ``scan_mode`` must be 0. The scan outputs are driven
low in the RTL and connected to the chains at scan insertion.

Data formats
------------

A vector is 16 bits. Both components are signed two's complement. The horizontal component
counts half pixels and the vertical component quarter pixels, so a vector spans -64 to +63.5
pixels horizontally and -32 to +31.75 pixels vertically. A block is 4 by 4 pixels, so a
horizontal code of 8 or a vertical code of 16 is one block.

.. table:: Vector
   :name: vector-format

   ====== ============================================================
   bits   field
   ====== ============================================================
   7:0    horizontal component, half pixels, positive to the east
   15:8   vertical component, quarter pixels, positive to the south
   ====== ============================================================

A forward vector belongs to a block of the previous frame and points to where that block lies
in the next frame. A backward vector belongs to a block of the next frame and points to where
it lies in the previous frame.

.. table:: Tile descriptor (``desc_data``)
   :name: descriptor-format

   ====== =============== ======================================================
   bits   field           meaning
   ====== =============== ======================================================
   7:0    phase           the interpolated instant, in 1/256 of the frame interval
                          after the previous frame
   12:8   tile column     0 to 31, in units of 64 blocks
   18:13  tile row        0 to 63, in units of 32 blocks
   19     row start       the window is loaded whole for this tile
   20     frame start     first tile of a frame; no effect on the output
   47:21  reserved        ignored
   ====== =============== ======================================================

A tile at tile column ``tx`` and tile row ``ty`` covers block columns ``64 tx`` to
``64 tx + 63`` and block rows ``32 ty`` to ``32 ty + 31`` of the picture. Its window covers
block columns ``64 tx - 16`` to ``64 tx + 79`` and rows ``32 ty - 8`` to ``32 ty + 39`` of each
field.

Vector beats
~~~~~~~~~~~~

Each descriptor is followed on ``vin`` by the vector beats of its window. The beats of a tile
may be offered before its descriptor is taken. A tile with row start set takes 1,152 beats for
window columns ``64 tx - 16`` to ``64 tx + 79``. Any other tile takes 768 beats for the 64
columns ``64 tx + 16`` to ``64 tx + 79`` that its predecessor in the row did not load. Apart
from the first descriptor after a core reset, a descriptor without row start must directly
follow that of tile column ``tx - 1`` of the same tile row. The beats of one column come
together, in increasing column order. Within a column the six beats of the forward field come
first, then the six of the backward field, each from the top of the window down. Vector ``k`` of a beat (bits ``16 k + 15`` to ``16 k``) is
block row ``32 ty - 8 + 8 g + k`` of the column, where ``g`` is the beat's place among the six
of its field.

The engine sends every beat of the window, including columns and rows that lie outside the
picture. Their content is not used.

Output beats
~~~~~~~~~~~~

Tiles leave on ``vout`` in descriptor order, 512 beats each, in raster order: 16 beats for
block row 0 of the tile from west to east, then row 1, and so on. A beat carries four
horizontally adjacent blocks, the westmost in bits 19 to 0.

.. table:: Output block (20 bits, block ``k`` of a beat at bits ``20 k + 19`` to ``20 k``)
   :name: output-format

   ====== ============ ========================================================
   bits   field        meaning
   ====== ============ ========================================================
   15:0   vector       the block's vector in the forward direction
   17:16  fetch tag    0 two-sided, 1 previous frame only, 2 next frame only
   18     filled       the block had no projection and was filled
   19     class        1 foreground, 0 background
   ====== ============ ========================================================

A block outside the picture is sent as all zeros.

Registers
---------

The registers sit on the AHB-Lite slave at the offsets below within its 4 KiB space. Every
register is 32 bits wide, and bits not listed read as 0 and are ignored on writes.

.. table:: Register map
   :name: register-map

   ======= =========== ====== ================ ==================================================
   offset  name        access reset            fields
   ======= =========== ====== ================ ==================================================
   0x000   ID          RO     0x5652_5401      block identifier and version
   0x004   BACKGROUND  RW     0x0000_0000      7:0 horizontal, 15:8 vertical component of the
                                               background motion vector
   0x008   THRESHOLD   RW     0x0000_0010      8:0 foreground threshold, in vector code units
   0x00C   FRAME       RW     0x0438_0780      10:0 picture width, 26:16 picture height, in blocks
   0x010   COMMIT      RW     0x0000_0000      0 commit pending; writing 1 requests a commit,
                                               writing 0 has no effect
   0x014   STATUS      RO     0x0000_0000      15:0 tiles sent since the core reset, modulo 2^16,
                                               a tile counting once its last beat has
                                               transferred on ``vout``; 16 the first descriptor
                                               after the core reset was not a row start, set
                                               when that descriptor is taken and kept until the
                                               next core reset
   ======= =========== ====== ================ ==================================================

BACKGROUND, THRESHOLD and FRAME are staging registers, and reads return the staged value. A
commit copies all three into the held set. The core copies the held set for each tile after
that tile's descriptor has been transferred on ``desc`` and before the tile's first beat is
offered on ``vout``. A commit has been applied once COMMIT bit 0 reads 0. A set whose commit is
applied before a tile's descriptor is transferred is used for that tile and the tiles after it,
so software commits a new set before it sends the descriptor of the first tile that needs it.
A commit applied after the descriptor transfer and before the tile's first output beat may or
may not reach that tile.

STATUS is a snapshot of the core's status, renewed continuously by the status handshake, and
always shows one whole snapshot. While neither domain is in reset, a read of STATUS counts every
tile whose last beat transferred on ``vout`` at least 20 ``hclk`` cycles and 10 ``clk`` cycles
before the read's data phase.

Transfers
~~~~~~~~~

The slave accepts an address phase in any cycle with ``hsel``, ``hready`` and ``htrans[1]``
high. IDLE and BUSY transfers get a zero-wait OKAY response and do nothing. A valid read or
write completes with a zero-wait OKAY response. These transfers get a two-cycle ERROR response
and change nothing:

- a transfer whose ``hsize`` is not a word (``hsize`` other than 2),
- a transfer whose ``haddr[1:0]`` is not 0,
- a transfer to an offset that the register map does not list,
- a write to ID or STATUS.

Write data is taken in the data phase. A read in the cycle after a write to the same register
returns the new value, except at COMMIT. A commit written while no configuration copy is in
progress is applied in its own data phase, so a read of COMMIT in the next transfer returns 0.
A commit written during a copy waits for it, and COMMIT then reads 1 until it is applied.

Where requests meet
-------------------

The block keeps the outcome independent of order wherever two requests can meet on one address
or resource, or else defines it as below.

.. table:: Requests on one address or resource
   :name: request-order

   ======================================= ==========================================================
   case                                    outcome
   ======================================= ==========================================================
   two updates to one projection entry     merged by the total order of the plan; the result does not
                                           depend on their order of arrival
   two updates to one projection word,     both entries are merged, each by its own key; the order of
   different entries                       arrival is free
   an update and the fill stage on one     cannot meet: the scatter unit writes one tile buffer while
   tile buffer                             the fill stage reads and clears the other
   a loader write and a lookup or source   the order is free: the loader writes only column slots that
   read on one window bank                 no loaded or active tile reads, so no read sees the word
                                           being written
   a column slot released and reloaded     a slot is written only after the last lookup of every tile
                                           that reads it has returned; until then the loader holds
                                           ``vin_ready`` low
   an AHB write to a staging register      the copy takes the held set, which a staging write does not
   while a copy is pending                 change
   a commit while a copy is pending        the held set is frozen while the copy is in progress; the
                                           commit stays pending (COMMIT bit 0 reads 1) and is applied
                                           when the copy completes, so the core sees the whole old or
                                           the whole new set
   a commit request while one is pending   the requests merge into one commit of the staged values
                                           at the time it is applied
   a commit and a write to a staging       a commit applied in its own data phase copies the values
   register in the next transfer           staged before it, without that write. A commit that waits
                                           for a copy copies the values staged when it is applied,
                                           including a write in that data phase.
   a write to a staging register and a     the commit copies the written value
   commit in the next transfer
   a commit and a tile's descriptor        a commit applied before the descriptor is transferred
                                           reaches that tile. For one applied after the transfer and
                                           before the tile's first output beat, the order is free.
   ======================================= ==========================================================

Resets
------

.. table:: Resets
   :name: resets

   ========= =============================== ==========================================================
   reset     minimum length                  effect
   ========= =============================== ==========================================================
   rst_n     4 ``clk`` cycles                the core domain is reset from the second ``clk`` edge after
                                             ``rst_n`` falls to the second edge after it rises
   hresetn   4 ``hclk`` cycles               the fabric domain is reset at every ``hclk`` edge at which
                                             ``hresetn`` and its two-flop synchronised copy are both low
   ========= =============================== ==========================================================

When both resets are asserted together, as at power-up, ``rst_n`` must not be released before
``hresetn``. The core requests its first configuration copy once it holds the first tile after
its reset, and the copy completes only when the fabric domain is out of reset.

While the core domain is in reset, ``vin_ready``, ``desc_ready`` and ``vout_valid`` are low.
After the core reset ends, the core clears both tile buffers, one word of every bank a cycle,
so ``vin_ready`` and ``desc_ready`` rise no earlier than 256 and no later than 260 ``clk``
cycles after the end of the core reset. Both clocks run during either reset.

While the fabric domain is in reset, ``hreadyout`` is high and ``hresp`` is OKAY, and no
transfer is taken. The slave takes an address phase in the first ``hclk`` cycle after the
fabric reset ends. The fabric reset sets the staging registers, the held set and STATUS to their reset
values and clears a pending commit. STATUS reads 0 until the first snapshot after the fabric
reset has been kept, which takes at least four ``hclk`` cycles. The core takes no snapshot while
it is in reset, so when both resets are asserted together STATUS reads 0 at least until the core
reset has ended.

A reset of one domain alone leaves the other running. If it falls during a configuration copy,
the core discards the copy and requests a new one, and if a core reset falls during a status
snapshot, the fabric keeps its previous snapshot and requests a new one. The core therefore
always works with the whole old set or the whole new one, and STATUS always shows one whole
snapshot.

After ``rst_n`` the engine restarts both streams with a descriptor and the beats that follow it.
If that first descriptor is not a row start, STATUS bit 16 is set, because the window of that
tile holds columns that were loaded before the reset. The output of that tile is then not
defined, but it still has 512 beats, and later tiles are correct.
