Umangite-FSU interface
======================

Every port of ``fsu_top`` is synchronous to one of the three clocks, apart from the three resets; the
assertion of ``rst_n`` lowers ``smp_ready``, ``fill_ready`` and ``feat_valid`` at once, and that of ``reg_rst_n``
lowers ``reg_ack`` (specification, Resets). All
transfers on ``smp``, ``fill`` and ``feat`` complete on a rising ``clk`` edge at which both valid and ready
are high. Valid must not depend on ready. A sender may lower valid before the transfer, and nothing is taken
then.

Ports
-----

.. table:: Top ports

   ===================  =====  =====  ===========  =============================================================
   port                 dir    width  clock        meaning
   ===================  =====  =====  ===========  =============================================================
   ``clk``              in     1                   core clock
   ``rst_n``            in     1      async        core reset, active low
   ``smp_valid``        in     1      ``clk``      sample valid
   ``smp_ready``        out    1      ``clk``      sample ready (registered)
   ``smp_data``         in     64     ``clk``      x [15:0], y [31:16], z [47:32], tag [63:48]
   ``fill_valid``       in     1      ``clk``      fill beat valid
   ``fill_ready``       out    1      ``clk``      fill beat ready (registered)
   ``fill_addr``        in     16     ``clk``      fill command and address (below)
   ``fill_data``        in     128    ``clk``      component k in bits 8k+7:8k; swap origins
   ``feat_valid``       out    1      ``clk``      features valid
   ``feat_ready``       in     1      ``clk``      features taken
   ``feat_data``        out    224    ``clk``      tag [15:0], density [31:16], feature k [16k+47:16k+32]
   ``reg_clk``          in     1                   register port clock
   ``reg_rst_n``        in     1      async        register port reset, active low
   ``reg_req``          in     1      ``reg_clk``  request (four-phase)
   ``reg_write``        in     1      ``reg_clk``  1 for a write
   ``reg_addr``         in     8      ``reg_clk``  register number
   ``reg_wdata``        in     32     ``reg_clk``  write data
   ``reg_ack``          out    1      ``reg_clk``  acknowledge (four-phase)
   ``reg_rdata``        out    32     ``reg_clk``  read data, valid while ``reg_ack`` is high
   ``tap_tck``          in     1                   test clock
   ``tap_trst_n``       in     1      async        test reset, active low
   ``tap_tms``          in     1      ``tap_tck``  test mode select
   ``tap_tdi``          in     1      ``tap_tck``  test data in
   ``tap_tdo``          out    1      ``tap_tck``  test data out, changes on the falling edge
   ``scan_en``          in     1      ``clk``      scan enable
   ``scan_in``          in     40     ``clk``      scan chain inputs
   ``scan_out``         out    40     ``clk``      scan chain outputs
   ===================  =====  =====  ===========  =============================================================

Samples
-------

A sample is accepted in a cycle with ``smp_valid`` and ``smp_ready`` high. Its features are presented on
``feat_data`` in the order the samples were accepted, with the sample's tag. ``smp_ready`` is low when the
sample queue's skid lacks room (under a stall it falls and rises while the queue fills), during a swap, from
an MBIST request being seen until the run ends, and during ``rst_n``.

Fill commands
-------------

.. table:: ``fill_addr``

   =======  ==========================================================================
   bits     field
   =======  ==========================================================================
   15:14    command: 0 plane texel, 1 line texel, 2 swap, 3 reserved
   13:12    term of a plane or line texel, 0 to 2 (3 is reserved)
   11:8     plane texel: row within the window
   7:0      plane texel: column within the window in bits 4:0; line texel: texel index
   =======  ==========================================================================

A plane or line texel beat carries the texel's sixteen components in ``fill_data``. The two texels of a word
are sent as consecutive beats, even first. An odd beat writes the word of itself and the last even beat. A
swap beat carries the new origins in ``fill_data[47:0]``: for term *t*, the column origin in bits
16t+7:16t and the row origin in bits 16t+15:16t+8. A swap ignores ``fill_addr[13:0]``. A reserved command,
or term 3 in a plane or line beat, is accepted, does nothing and sets ``ERR_STATUS.FILL_CMD``.

Features
--------

``feat_valid`` stays high and ``feat_data`` stable until ``feat_ready`` is high. Back-pressure on
``feat_ready`` never loses or reorders a result.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` when the access is done,
with ``reg_rdata`` valid for a read. The requester may keep ``reg_req`` high after ``reg_ack`` for as long as
it likes and then lowers it, and the block lowers ``reg_ack``. The next request may rise once ``reg_ack`` is
low. A request that falls before its ``reg_ack`` gets no ``reg_ack``, although it may have acted. A core
access that has started then completes without an acknowledge, and the next request waits until it has.

Registers 0x00 to 0x0F are in the ``reg_clk`` domain, and registers 0x10 to 0x1F are in the core, reached
through a four-phase crossing. Counted from the ``reg_clk`` edge that launches ``reg_req`` to the edge at
which the requester sees ``reg_ack``, an access takes 2 ``reg_clk`` cycles for 0x00 to 0x0F, and 6 to 7 for
0x10 to 0x1F at the rated clocks outside ``rst_n``. Unlisted addresses and unlisted bits read 0, and writes
to them and to read-only registers have no effect.

.. table:: Registers

   =======  ================  ======  ==========  ===================================================================
   address  name              access  reset       fields
   =======  ================  ======  ==========  ===================================================================
   0x00     ``ID``            R       0x46535501  block identifier
   0x01     ``SCRATCH``       RW      0           any value
   0x02     ``MBIST_CTRL``    RW      0           write bit 0 = 1: request a run. A write with bit 0 clear has
                                                  no effect. Read: bit 0 request pending, from the request to
                                                  the fall of the core's acknowledge, bit 1 done, bits 15:8 run
                                                  number of the results held
   0x03     ``MBIST_FAIL0``   R       0           fail bits of memories 0 to 31
   0x04     ``MBIST_FAIL1``   R       0           fail bits of memories 32 to 38 in bits 6:0
   0x10     ``ERR_STATUS``    RW1C    0           bit 0 CLAMP, bit 1 SLICE_MISMATCH, bit 2 FILL_CMD (sticky)
   0x11     ``CLAMP_COUNT``   RW      0           number of clamped samples, 16 bits, saturating; a write clears it
   0x12     ``CORE_STATE``    R       0x24        bit 0 MBIST active (from a request seen to the end of the run),
                                                  bit 1 swap pending, bit 2 sample path empty, bits 7:4 ``LANES``
   =======  ================  ======  ==========  ===================================================================

A memory passes when done is 1 and its fail bit is 0. Writing ``MBIST_CTRL`` bit 0 while a request waits to
be taken merges into it. Done is 1 once a result snapshot has arrived after this port has seen the
acknowledge of its last request, or, with no request since reset, once any snapshot has arrived
(specification, section MBIST). With a slow ``reg_clk``, done can read 1 while the request-pending bit is
still 1.

TAP
---

.. table:: Instructions

   ========  ================  ========  ===================================================================
   code      instruction       DR bits   data register
   ========  ================  ========  ===================================================================
   0010      ``IDCODE``        32        0x0F5C0001; selected after Test-Logic-Reset
   1000      ``MBIST_START``   1         Update-DR with 1 requests a run and clears the TAP's done. The
                                         request leaves the TAP at the second rising TCK edge after
                                         Update-DR, so TCK must give those two edges before it stops,
                                         or the run waits for TCK. Update-DR with 0 has no effect.
                                         Capture-DR loads the request-pending bit
   1001      ``MBIST_STATUS``  48        captured: bit 0 done, bits 39:1 fail of memories 0 to 38,
                                         bits 47:40 run number
   1010      ``SCAN_MODE``     1         Update-DR sets scan mode; Capture-DR loads it
   1111      ``BYPASS``        1         captures 0; every other code also selects BYPASS
   ========  ================  ========  ===================================================================

The instruction register captures ``0001``. Data are shifted least significant bit first. The instruction
and data registers update on the falling edge of TCK in Update-IR and Update-DR. Test-Logic-Reset, reached
by TMS or by ``tap_trst_n``, selects IDCODE, clears scan mode and withdraws a TAP MBIST request that the core
has not taken. A reset by TMS keeps the TAP's copy of the results (done, fail bits and run number), and
``tap_trst_n`` clears it. The IDCODE's fields, the TAP and MBIST sequences and the deviations from IEEE
1149.1 are given in the test document.

Where requests meet
-------------------

.. table:: Outcomes of requests on one resource

   ========================================  =================================================================
   case                                      outcome
   ========================================  =================================================================
   sample and swap accepted in one cycle     the sample is ordered before the swap and uses the old window
   sample and plane fill                     independent: plane fills go to the buffer that is not current
   plane fill and sample read on one bank    the read goes first; the fill waits at most eight cycles, then
                                             the next grant is held for one cycle
   line fill and sample read of one word     a sample accepted after the fill's last beat sees the new word.
                                             One accepted in the same cycle as the last beat, or before it,
                                             may see old or new texels in each word
   line fill under a reused line word        the kept copy is updated, so later samples see the new word
   two swaps with no sample between          each swap invalidates the kept plane words; the second swap
                                             makes the first buffer current again with its own origins
   MBIST start and traffic                   samples and fills accepted before the start is taken complete;
                                             the ports are then not ready until the run ends
   MBIST start during a run                  waits, and starts a new run when the current one ends
   MBIST starts from both readers            one run serves both if they meet before it starts; each reader's
                                             done is cleared by its own start only
   ``ERR_STATUS`` event and its clear        in one cycle, the bit is set after the write, because the event
                                             wins over the clear
   clamp event and ``CLAMP_COUNT`` write     in one cycle, the write wins and the count is 0, so that sample
                                             is not counted. ``ERR_STATUS.CLAMP`` is still set
   core register access during ``rst_n``     held until ``rst_n`` ends, then completes with reset values
   register access during ``reg_rst_n``      not acknowledged. A request still high after the reset is served
                                             as a new request, with its own acknowledge, or gets none if
                                             ``reg_req`` falls first
   TAP access during ``tap_trst_n``          the TAP is held in Test-Logic-Reset
   ========================================  =================================================================

A core register access acts in one ``clk`` cycle. A read returns the value from before that cycle, so it
sees an event of an earlier cycle and not one of the same cycle. With the sample and fill paths empty, the
clamp event of a sample and the ``FILL_CMD`` event of a reserved beat fall a fixed number of cycles after
the transfer is accepted.
