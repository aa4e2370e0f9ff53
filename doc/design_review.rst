Design review
=============

The specification (*Vector retimer*) was reviewed against the requirements before design work
began, and again in a second review of the specification alone. Each finding below gives the
failing case, its severity, the fix in the specification (or the reason for none) and the
testbench run (bench run), model test or sign-off check that covers it. Testbench runs are named
by their ``+test=`` argument.

First review
------------

.. table:: First review of the specification
   :name: first-review

   ===== ========================================= ======== ======================================== ==========================================
   id    failing case                              severity fix                                      covered by
   ===== ========================================= ======== ======================================== ==========================================
   R1    The last merge key (source position) is   high     The last key is the lower 16-bit vector  bench run ``collide`` (equal keys in both
         not stored. Two background forward                 code, which the entry holds, so equal    arrival orders); every run compares each
         vectors with mismatch 0 on one block make          entries are identical.                   block exactly under random back-pressure;
         the result depend on arbitration.                                                           model test of order independence
   R2    A single-port macro cannot read and write high     Read and write slots alternate in each   bench run ``collide`` (one update a cycle
         in one cycle; updates to one bank on               projection bank. Forwarding covers every to one bank, one word, both entries of a
         consecutive cycles collide. Bank load was          unwritten update. Queues merge same-word word); the assertion in ``vrt_sram``;
         counted at 90%.                                    updates. Load is 40% at two port cycles  ``FIGURE lane_rate`` of run ``workload``
                                                            an update.
   R3    An AHB transfer in the first ``hclk``     high     ``hresetn`` releases the fabric reset at bench run ``fabric_reset`` (write and read
         cycle after ``hresetn`` rises is lost              once. ``hclk`` runs during reset.        in the first cycle after the reset, at the
         behind a reset synchroniser.                                                                minimum length)
   R4    A reset of one side during the            high     Four-phase handshake. The copy is kept   bench run ``handshake`` (each reset in
         configuration copy leaves the core with a          only if the synchronised acknowledge     every cycle of both handshakes, random
         mixed set. The status snapshot has the             stays high for the synchroniser depth    clock phase; each tile matches the whole
         same fault.                                        plus one cycle, else it is discarded.    old or the whole new set)
   R5    Yosys ``clockgate`` ties the ICG test     high     Clock gates are instantiated through     scan shift simulation through all 16
         enable low, so gated registers do not              ``vrt_clock_gate`` with the test enable  chains from reset; sign-off hold in
         shift, and OpenSTA leaves them untimed.            on ``scan_en``. The flow's SDC leaves    ``shift`` at the fast corner
                                                            ``scan_en`` free.
   R6    A first descriptor after a core reset     medium   Beats are counted from each descriptor's bench run ``core_reset`` (reset between
         taken as a row start shifts the beat               own row-start flag. A first tile that is two tiles of a row, then a tile that is
         framing for good.                                  not a row start is flagged in STATUS.    not a row start; later tiles match and
                                                                                                     STATUS bit 16 is set)
   R7    Cleanup that sees only the tile differs   medium   Each tile buffer keeps the hit flags of  model test against a frame-wide cleanup;
         from a frame-wide one at tile edges.               a two-block apron.                       bench runs ``cover`` (cover regions across
                                                                                                     tile edges) and ``apron`` (every apron
                                                                                                     flag of both buffers set, then clear)
   R8    A row start needs 96 new columns while    medium   A slot is written only after the last    bench run ``edges`` (tile-row boundaries,
         only 64 slots are free beside the last             lookup of every tile that reads it has   vectors at the window margins);
         tile of the previous row.                          returned.                                ``FIGURE lane_rate`` over a run with a row
                                                                                                     start
   R9    The tile tag does not fit in the 80-bit   medium   The tag is removed. Tiles leave in       every bench run checks the beat count and
         output beat.                                       descriptor order, 512 beats each.        order of every tile
   R10   ``cells = 100000`` lets the size check    medium   None. The limit is a ceiling against a   the cell count at the first synthesis,
         pass up to 150,000 cells.                          runaway netlist. ``LANES`` is chosen at  recorded in the run table with ``LANES``
                                                            the first synthesis to come nearest
                                                            50,000 cells.
   R11   A grid sized for 2 mW a macro fails the   medium   The grid is sized for the power that     sign-off ``ir`` on the routed database
         drop limit once sign-off adds the                  sign-off counts, about a quarter of M8
         macro's Liberty power.                             and M9 for each net. Each macro's clock
                                                            is gated by its enable.
   ===== ========================================= ======== ======================================== ==========================================

Second review
-------------

.. table:: Second review of the specification
   :name: second-review

   ===== ========================================= ======== ======================================== ==========================================
   id    failing case                              severity fix                                      covered by
   ===== ========================================= ======== ======================================== ==========================================
   S1    Backward vectors had no direction and     high     Backward sources are scaled by           model tests of backward scaling and of
         were scaled by the phase, so a two-sided           ``256 - phase`` and sent negated, with   the saturation; every bench run holds
         block could carry a backward vector and            -128 saturated to +127.                  forward and backward sources
         land in the wrong place.
   S2    The ``shift`` mode held ``scan_en`` at 1, high     ``shift`` holds only ``scan_mode`` at 1  sign-off setup and hold in ``shift`` at
         so no flop behind a clock gate was timed           and leaves ``scan_en`` free.             both corners on the routed database
         in shift.
   S3    An asynchronous reset assertion falls     high     Both internal resets assert from a       bench runs ``handshake`` and
         into the data of synchronous-reset flops           two-flop synchronised copy. ``hresetn``  ``fabric_reset``
         and can leave a mixed configuration.               still releases at once.
   S4    Window positions outside the picture      medium   The picture size is a register. Sources  bench run ``edges`` (garbage in
         were projected with undefined content.             outside it are not projected, lookups    out-of-picture beats, small pictures);
                                                            there give mismatch 255, and blocks      model tests
                                                            outside it are sent as zeros.
   S5    One set of apron flags and settings       medium   Each tile buffer has its own apron flags bench runs ``apron``, ``cover`` and
         served two tiles in flight, so tile 1              and fill settings, switched and cleared  ``workload`` (tiles in flight back to back)
         overwrote what tile 0's fill still read.           with it.
   S6    The window cannot hold every source that  medium   Apron hits come only from the tile's own model test: per-tile and frame-wide tags
         reaches the apron, so the claim of a               window. The specification states the     agree within that range, and the +63 pixel
         frame-wide cleanup was false near full             vector range within which the two        case at phase 255 differs
         range.                                             cleanups agree.
   ===== ========================================= ======== ======================================== ==========================================
