Umangite-FSU specification
==========================

Umangite-FSU is the field sampler of a radiance-field accelerator. A ray marcher sends it sample positions,
and it returns for each sample a density and twelve appearance features, read from a scene that is stored
as factor planes and lines in 36 local SRAMs. The block is built in ASAP7 for 1.06 GHz (943 ps) at the slow
corner (SS, 0.63 V, 100 C), with hold also closed at the fast corner. It is one top level (``fsu_top``) that
holds four copies of one hardened partition (``fsu_slice``).

The ports and registers are specified in the interface document. This document gives the function, the
number formats, the memories, the pipeline, the clocks and resets, test, and the physical plan.

Scene and sample
----------------

The scene has sixteen components. Each component is a sum of three plane-line products:

.. math::

   F_k(x, y, z) = P^{XY}_k(x, y) L^{Z}_k(z) + P^{XZ}_k(x, z) L^{Y}_k(y) + P^{YZ}_k(y, z) L^{X}_k(x)

The three products are called terms 0, 1 and 2. Every texel holds the sixteen components as signed INT8
values. Slice *s* holds components 4\ *s* to 4\ *s* + 3. Slice 0 holds the four density components and
slices 1 to 3 hold the twelve appearance features.

.. table:: Terms

   ====  =====  ============  =========  ====
   term  plane  column axis   row axis   line
   ====  =====  ============  =========  ====
   0     XY     x             y          z
   1     XZ     x             z          y
   2     YZ     y             z          x
   ====  =====  ============  =========  ====

A sample carries three coordinates, each unsigned 8.8 fixed point in texels of a 256-texel axis, and a
16-bit tag. For a coordinate *a*, ``a[15:8]`` is the integer texel index and ``a[7:0]`` the fraction.

Coordinate decode and clamping
------------------------------

Each plane is held as a window of 32 columns by 16 rows, placed in the 256 x 256 plane by a column origin
and a row origin. A line holds its whole 256-texel axis. For each term, the column and row coordinates are
decoded against the current window as follows, with *i* the integer part, *f* the fraction and *o* the
origin (all unsigned 8 bits):

.. table:: Plane axis decode

   ==================  ==============  ===========  =====
   condition           first texel     fraction     error
   ==================  ==============  ===========  =====
   i < o               0               0            yes
   0 <= i - o <= L     i - o           f            no
   i - o > L           L               255          yes
   ==================  ==============  ===========  =====

L is 30 for columns and 14 for rows. A line's texel index is the integer part itself, and an integer part of
255 gives first texel 254 with the fraction at 255, which is an error. The last column, row and line texel
are only ever the second texel of a gather, so the gather never leaves the window. Consecutive windows
overlap by one texel, so that a ray marcher that changes windows at brick edges never causes a clamp.

A sample is *clamped* when any of its nine axis decodes (two per plane, one per line) is an error. Clamped
samples are processed with the clamped values and counted in ``CLAMP_COUNT``, and set ``ERR_STATUS.CLAMP``.

Interpolation and rounding
--------------------------

For one component of one term, with the plane's first texel at column *c* and row *r*, fractions
*fc* and *fr*, and the line's first texel at *i* with fraction *fl*, texel values are written
t(c, r) and l(i). All products below are exact, and only the steps marked round or saturate lose bits.

.. table:: Arithmetic of one component

   ======================  =============================================================  ====================
   quantity                definition                                                     format
   ======================  =============================================================  ====================
   horizontal, row r       h0 = t(c, r) (256 - fc) + t(c+1, r) fc                         16-bit signed, exact
   horizontal, row r+1     h1 = t(c, r+1) (256 - fc) + t(c+1, r+1) fc                     16-bit signed, exact
   vertical                v = h0 (256 - fr) + h1 fr                                      24-bit signed, exact
   plane interpolant       P = (v + 128) >>> 8                                            16-bit signed, 8 fraction bits
   line interpolant        Lv = l(i) (256 - fl) + l(i+1) fl                               16-bit signed, 8 fraction bits
   product                 Q = P Lv                                                       32-bit signed, 16 fraction bits
   sum of terms            S = Q0 + Q1 + Q2                                               34-bit signed, 16 fraction bits
   feature                 F = sat16((S + 32768) >>> 16)                                  16-bit signed
   density                 D = min(max(F0 + F1 + F2 + F3, 0), 65535) over slice 0         16-bit unsigned
   ======================  =============================================================  ====================

``>>>`` is an arithmetic shift right, so both roundings are to nearest with ties toward positive infinity.
``sat16`` clamps to -32768 and 32767. The horizontal and line interpolants are convex combinations of INT8
values with weights that sum to 256, so they lie in -32768 to 32512 and need no saturation, and the same
holds for *P*. The feature is in units of the squared texel value (one product of an INT8 plane value and
an INT8 line value).

The output feature vector holds the tag, the density and features 0 to 11, where feature *k* is component
4 + *k*, that is slice 1 + *k* / 4, component *k* mod 4.

Memories
--------

.. table:: Memories

   ===========================  =====  ======================  =========================================
   use                          count  macro                   wrapper
   ===========================  =====  ======================  =========================================
   plane bank, even rows        12     ``fakeram_256x64``      ``fsu_sram_256x64``
   plane bank, odd rows         12     ``fakeram_256x64``      ``fsu_sram_256x64``
   line                         12     ``fakeregfile_128x64``  ``fsu_regfile_128x64``
   sample queue                 1      ``fakeram_256x64``      ``fsu_sram_256x64``
   output queue, low and high   2      ``fakeram_256x128``     ``fsu_sram_256x128``
   ===========================  =====  ======================  =========================================

Every wrapper holds the memory's MBIST collar and the address, control and write-data registers that drive
the macro pins. The register after the collar multiplexer is the only logic between the functional or MBIST
request and the macro pins. Read data leaves the macro registered by the macro itself and is registered
again outside it.

The register file has separate read and write ports, both clocked by ``clk``. A write and a read of the same
word on one edge return the old word to the read. The kit's Verilog model of the register file has ports
that do not match its Liberty and LEF, so the project has its own model, and its own models of the two
SRAMs (the kit's models merge a write with the old contents).

Plane bank layout
~~~~~~~~~~~~~~~~~

Each plane has a pair of banks. The even bank holds rows 0, 2, ..., 14 of both windows and the odd bank
rows 1, 3, ..., 15. A 64-bit word holds the texels of columns 2\ *k* and 2\ *k* + 1 of one row, the even
column in bits 31:0 and the odd column in bits 63:32. Within a texel, the slice's component *j* is in bits
8\ *j* + 7 to 8\ *j*.

.. table:: Plane word address

   =====  ================================
   bits   field
   =====  ================================
   7      buffer (0 is A, 1 is B)
   6:4    row / 2
   3:0    column / 2
   =====  ================================

A bilinear gather reads rows *r* and *r* + 1, which always lie in different banks. Columns *c* and *c* + 1
lie in one word when *c* is even, and straddle words *c*/2 and *c*/2 + 1 when *c* is odd.

Line layout
~~~~~~~~~~~

A line holds texels 2\ *k* and 2\ *k* + 1 in word *k* (address ``i[7:1]``), even texel in bits 31:0. A
gather reads texels *i* and *i* + 1, which straddle two words when *i* is odd.

Slice pipeline
--------------

Samples are issued to all four slices in order, together with the same fill commands, and all four make the
same decisions. Each slice therefore returns its four features in the same cycle as the others, and the top
keeps the tags. The slice has no ready signals, so the top sends a sample or a fill command only with a
credit, and counts the credits itself.

.. table:: ``fsu_slice`` ports (slice *p*, components 4\ *p* to 4\ *p* + 3, local component *j* = 0 to 3)

   ===============  ===  =====  ===============================================================================
   port             dir  width  meaning
   ===============  ===  =====  ===============================================================================
   ``clk``          in   1      core clock
   ``rst_n``        in   1      core reset from the top's register, active low, synchronous
   ``smp_valid``    in   1      a sample in this cycle
   ``smp_data``     in   48     x [15:0], y [31:16], z [47:32], as ``smp_data[47:0]`` of the top
   ``smp_credit``   out  1      one-cycle pulse for each sample that leaves the window. The top holds 8 window
                                credits after reset
   ``fill_valid``   in   1      a fill command in this cycle
   ``fill_addr``    in   16     ``fill_addr`` of the odd beat, or of the swap, as the top's port defines it
   ``fill_data``    in   64     a plane or line word, with the even texel in bits 31:0, the odd texel in bits
                                63:32 and component *j* of each in bits 8\ *j* + 7 to 8\ *j* of its half. A swap
                                carries the origins in bits 47:0, as in the top's ``fill_data[47:0]``
   ``fill_credit``  out  1      one-cycle pulse for each command completed. The top holds 4 fill credits
                                after reset
   ``feat_valid``   out  1      features in this cycle, one cycle for each sample
   ``feat_data``    out  64     component *j*'s feature in bits 16\ *j* + 15 to 16\ *j*
   ``mbist_start``  in   1      one-cycle pulse that starts a run
   ``mbist_done``   out  1      low from the start, high from the end of the run until the next start or reset
   ``mbist_fail``   out  9      fail bits while ``mbist_done`` is high, else 0. Bit 2\ *t* is the even plane
                                bank of term *t*, bit 2\ *t* + 1 its odd bank, bit 6 + *t* its line
   ``scan_en``      in   1      scan enable
   ``scan_in``      in   8      scan chain inputs
   ``scan_out``     out  8      scan chain outputs
   ===============  ===  =====  ===============================================================================

Window and kept words
~~~~~~~~~~~~~~~~~~~~~

A sample that enters the slice is decoded into its first texels, fractions and word addresses and written
into an eight-entry window, which is a first-in first-out queue. The top issues a sample only with a window
credit, and the slice returns one credit for each sample that leaves the window, as a one-cycle pulse on
``smp_credit``.

Each of the nine banks (six plane banks, three lines) keeps the one or two words that the previous sample
used from it. For each bank a sample needs one word, or two when it straddles. On entry each needed word is
compared with the words that the previous sample needs, and is marked as kept when it equals one of them.
The remaining words must be read. A sample is granted in one cycle when every bank needs at most one word to
be read, and in two cycles when some bank needs two. The arbiter always grants the oldest sample in the
window, so samples are processed in order.

Kept words are invalidated as follows:

* A swap or an MBIST start invalidates every kept word, line words included. The window is empty at those
  times.
* A line write updates every copy of its word that the slice holds, from the read data register to the kept
  register, including a read of the same word on the same edge as the write. A sample accepted after the last
  beat of a line fill therefore sees the new texels, and a sample accepted in the same cycle as the last beat,
  or before it, may see old or new texels in each word it reads.

Fill writes
~~~~~~~~~~~

A fill command reaches the slice as a 64-bit word for one bank, or as a swap. The slice holds up to four
commands and returns a credit on ``fill_credit`` for each one it completes. Commands complete in order. A
plane word is written in a cycle in which its bank has no read. A command that has waited eight cycles makes
the arbiter hold its next grant for one cycle. A line word is written at once through the register file's
write port, straight from the slice's fill input register, and its queue entry only returns the credit in
order. A swap completes only when the window is empty, which the top guarantees.

Lanes
~~~~~

``LANES`` is a parameter of ``fsu_slice`` that sets the lerp lanes per plane and per line, 4 or 2. With 4
lanes a slice takes one sample a cycle at most. With 2 lanes each sample uses the lanes for two cycles, the
first for components 0 and 1, the second for 2 and 3, and a slice takes one sample every two cycles at most.
Peak throughput is ``LANES``/4 samples a cycle. The default is set from the first synthesis (see Sizing).

Latency
~~~~~~~

.. table:: Latency without stalls (cycle 0 accepts the sample), at ``LANES`` = 2

   ========  =====================================================
   cycle     register loaded
   ========  =====================================================
   1         input register
   2         sample queue head register
   3         spine broadcast register
   4         slice input register
   5         decode register (first texels, fractions, word addresses)
   6         window entry with kept-word flags
   7         grant register (the per-bank request registers)
   8         macro address register (after the collar multiplexer)
   9         macro access
   10        read data register
   11        texel select
   12 to 15  horizontal and vertical interpolation, two stages each
   16 to 18  product in two stages, sum of terms
   19        second half of the components (``LANES`` = 2 only)
   20        slice output register
   21        spine return register
   22        density reduction
   23        feature output register (``feat_valid`` presented)
   ========  =====================================================

The decode register was added because the decode and the kept-word comparison together took 751 ps of logic
before wires. At ``LANES`` = 4 the slice output register is loaded in cycle 19 and features are presented in
cycle 22.

The limit is 26 cycles. The three spare cycles are kept for stages that placed timing asks for, and any
stage added is entered in this table.

Flow control and ordering
-------------------------

Sample queue
~~~~~~~~~~~~

The sample queue is an input register, a skid of four entries, a 256 x 64 single-port SRAM and a two-entry
head queue that feeds the issue stage. Samples leave in the order they were accepted.

* A sample moves from the skid to the head queue when the SRAM is empty, no SRAM read is in flight and the
  head queue has room. This is the bypass, and it carries one sample a cycle.
* The SRAM port gives priority to a read whenever the SRAM holds entries and the head queue has room for the
  read's data.
* A sample is written from the skid into the SRAM only when the skid is full, the port has no read in that
  cycle, and the SRAM is not empty with its last read in flight. A sample that arrives while the SRAM's last
  read is in flight waits in the skid, and the queue returns to the bypass when that read lands.
* ``smp_ready`` is registered. It is high when the skid will have room for the sample in the input register
  and one more, so under a stall of the slices it falls and rises while the SRAM fills, at one entry every
  three cycles.

The queue therefore never settles into a write and a read for every sample. Under a long stall of the
slices it fills to 256 entries in the SRAM plus its registers.

Issue
~~~~~

The top issues the head sample to the slices when it holds a window credit and an output queue credit.
Swaps and MBIST starts stop the sample port first, so no new sample reaches the head while they wait. The tag goes into the tag queue and the coordinates to the slices. Window
credits are counted from slice 0. When another slice's credit pulse or feature valid differs from slice 0's
in any cycle, ``ERR_STATUS.SLICE_MISMATCH`` is set.

The clamp check is made at issue against the top's copy of the current window origins.

Output queue
~~~~~~~~~~~~

The output queue is a 256 x 256 single-port SRAM (two 256 x 128 macros used as one), a two-entry prefetch
and the feature output register. The slices cannot be stopped, so a result goes to the SRAM while the SRAM
holds entries, while a read is in flight, or while the output register is held by ``feat_ready`` low and the
prefetch is full. Otherwise it goes to the prefetch or the output register directly. A read takes only a
cycle with no arrival. While the SRAM holds entries the top issues no sample, so arrivals stop once the
pipeline has emptied, and the SRAM then drains at one entry a cycle. The output credit count starts at 256
and is returned when a feature leaves on the port.

Fills and swaps
~~~~~~~~~~~~~~~

A fill beat carries one texel's sixteen components (``fill_data[8k+7:8k]`` is component *k*) and an address.
The two texels of a word arrive as consecutive beats, even texel first. Bit 0 of the column or texel index
tells even from odd. The top keeps the last even beat (zero after reset, kept across swaps and MBIST runs),
and an odd beat writes the word made of that even beat and itself, at the odd beat's address, into all four
slices at once. An even beat followed by another even beat is dropped. A reserved beat leaves the kept even
beat alone.
Address bits that a command does not use are ignored: bits 7:5 of a plane beat, bits 11:8 of a line beat,
bits 13:0 of a swap, and ``fill_data[127:48]`` of a swap. Senders keep them at 0. Plane fills always go to the buffer
that is not current. Line fills are written through the register file's write port at any time, two cycles
after the top sends them. An odd line beat can wait at the top for a fill credit behind plane words, and no
sample is sent to the slices while it waits, so that a sample accepted after it reads the new word.

A swap makes the other buffer current, with the new origins that it carries. A sample accepted in the same
cycle as a swap is ordered before it. From the swap onward ``smp_ready`` and ``fill_ready`` are low until
every earlier sample has left the slices' windows and every earlier fill has been written. The swap is then
sent to the slices, and the ports open again when all slices have returned its credit. After reset buffer A
is current and every origin is 0.

A swap needs 1,536 fill beats beforehand (three planes of 512 texels), which take at least 1,536 cycles at
one beat a cycle. A brick of *N* samples takes at least 4\ *N*/``LANES`` cycles, so at the peak rate the fill
port keeps pace with the samples only for bricks of at least 1,536 samples at ``LANES`` = 4 and 768 at 2.
Samples that straddle words take longer, and smaller bricks then keep pace. The expected use is
brick-ordered packets of rays, about 2,600 samples a brick.

Clocks
------

.. table:: Clocks

   ===========  ===========  ====================================  ===================================================
   clock        port         period                                use
   ===========  ===========  ====================================  ===================================================
   ``clk``      ``clk``      943 ps (func, mbist), 10 ns (shift)   datapath, memories, MBIST, scan shift
   ``reg_clk``  ``reg_clk``  10 ns                                 register port, asynchronous to ``clk``
   ``tap_tck``  ``tap_tck``  20 ns                                 TAP, asynchronous to both
   ===========  ===========  ====================================  ===================================================

The ``reg_clk`` domain is clocked through ``fsu_clock_mux``, which selects ``clk`` while the TAP's scan-mode
bit is set, so that scan shift needs only the core clock pin. Every flip-flop but the TAP's and the four of
the two reset synchronizers has a synchronous reset or none, so it can be a scan flop. The reset
synchronizers' flip-flops have asynchronous clears, which the kit's scan flops lack, so they are not scanned.

Modes
~~~~~

.. table:: Modes

   =========  ===============================================================================
   mode       case analysis
   =========  ===============================================================================
   ``func``   ``scan_en`` = 0, scan mode = 0, collar selects held on the functional path
   ``mbist``  ``scan_en`` = 0, scan mode = 0, collar selects free, so that their changes at the start and
              end of a run are timed
   ``shift``  ``scan_en`` = 1, scan mode = 1, ``clk`` at 10 ns
   =========  ===============================================================================

Crossings
~~~~~~~~~

.. table:: Clock-domain crossings

   ===================================  ==================  ==================  ===========================================
   signal                               from                to                  scheme
   ===================================  ==================  ==================  ===========================================
   ``rst_n``                            pin                 ``clk``             two-stage reset synchronizer
   ``reg_rst_n``                        pin                 ``reg_clk``         two-stage reset synchronizer
   core register request                ``reg_clk``         ``clk``             four-phase, address and data held
   core register acknowledge and data   ``clk``             ``reg_clk``         four-phase, read data held
   MBIST start request (two)            ``reg_clk``, TCK    ``clk``             level request, four-phase acknowledge
   MBIST result snapshot (two)          ``clk``             ``reg_clk``, TCK    four-phase, snapshot held
   scan mode                            TCK                 everywhere          static in every mode
   ===================================  ==================  ==================  ===========================================

A four-phase transfer raises a request level that the other side synchronizes in two stages. Data that goes
with it is loaded before the request rises and is held until the acknowledge has been seen, so the receiver
copies it only from a synchronized request edge.

Resets
------

``rst_n``, ``reg_rst_n`` and ``tap_trst_n`` are asynchronous at the pins. ``rst_n`` and ``reg_rst_n`` each
clear a two-stage reset synchronizer (``fsu_reset_sync``) at once and are released through its two stages
in their own domain, after which they act as synchronous resets. The core reset reaches the slices through
one more register. ``tap_trst_n`` resets the TAP asynchronously.

.. table:: Reset effects and minimum lengths

   ==============  ==========================  ============================================================================
   reset           minimum length              effect when asserted alone
   ==============  ==========================  ============================================================================
   ``rst_n``       16 ``clk`` cycles           Every queue, window and pipeline is emptied, the origins are 0 with buffer
                                               A current, and the kept words are invalid. Any MBIST run or start is
                                               abandoned without results, and the sticky errors and the clamp count are
                                               cleared. Memory contents are kept, but a word whose odd fill beat was
                                               accepted at one of the last 14 rising ``clk`` edges before the assertion
                                               (50 at ``LANES`` = 4) may never be written. A result transfer in progress
                                               may or may not reach its reader, and a reader's copy is always whole.
                                               ``smp_ready``, ``fill_ready`` and ``feat_valid`` fall with the assertion,
                                               without a ``clk`` edge, so a transfer at the first edge after it may be
                                               seen by one side alone. No transfer completes at the first four rising
                                               ``clk`` edges after the release. An access to a core register waits until
                                               the reset has ended and then completes.
   ``reg_rst_n``   8 ``reg_clk`` cycles        Clears the register port's own registers, its MBIST request and its copy
                                               of the MBIST results. ``reg_ack`` falls with the assertion, without a
                                               ``reg_clk`` edge. The core is unaffected.
   ``tap_trst_n``  one ``tap_tck`` period      Test-Logic-Reset, IDCODE selected, scan mode cleared, the TAP's MBIST
                                               request and its copy of the results cleared. The core is unaffected.
   ==============  ==========================  ============================================================================

No port accepts a transfer while the logic behind it is in reset. A reset of one side never starts an MBIST
run, because a start is taken only on a rising synchronized request while the engines are idle, and the core
side's edge reference follows its synchronizer while the core is in reset. A request that is high while
``rst_n`` is asserted is therefore acknowledged without a run, and its requester's done stays 0.

Clock gating
------------

Every register group that loads under one enable is clocked through a clock gate, so that its flip-flops
and the tree below the gate take no edge in the cycles in which nothing loads. The gating was added in
release 1.1 for power alone, after the RTL had been frozen at release 1.0. Latency, throughput, the ports
and the registers are unchanged.

Each gate is an ``fsu_clock_gate``, a wrapper around the kit's latch-based integrated clock gate
(``ICGx1_ASAP7_75t_L``). Its test enable is the level's ``scan_en``, so that every gated flip-flop shifts
in scan shift. In capture, and in the func and mbist modes, the functional enable alone decides.

A group's enable is the OR of every condition that changes any of its flip-flops: its loads, its
synchronous reset, swaps, MBIST starts and clears. Every reset and invalidation therefore acts in the
cycles that the sections above give. Valid bits, pulses, pointers and counters stay on ``clk``. The rules
for a group are:

- A gate drives 8 to 64 flip-flops. A wider register is split over several gates with one enable, each
  over a part that is placed together (an entry, a lane, a word).
- An enable is a register output, or at most two levels of logic after registers. The gate's clock arrives
  ahead of its flip-flops' clock, and the enable path loses that difference. An enable that would be
  deeper is formed a cycle early and registered.
- A group whose enable is on in more than about 80% of the cycles of the sustained workload (bench run
  ``test=workload``, 23,634 ``clk`` cycles) is not gated. The lerp and combine stages are on in 70.3% of
  that run.

Duty is the share of ``clk`` cycles of that run in which a gate is open. The counts below are taken from the
synthesized netlists at ``LANES`` = 2.

.. table:: Gated groups of a slice

   ==================  ========================================================  ======  =====  ====================================  =========
   unit                registers                                                 flops   gates  enable                                duty
   ==================  ========================================================  ======  =====  ====================================  =========
   window              decode register                                           165     3      ``smp_valid_q``                       35.2%
   window              previous sample's words                                   123     2      ``decoded_valid``                     35.2%
   window              entries 0 to 7                                            1,568   32     ``decoded_valid`` and write pointer   4.4% each
   arbiter             fill command queue, entries 0 to 3                        304     8      ``fill_valid`` and write pointer      3.7% each
   arbiter             plane write data                                          64      1      queue not empty                       16.6%
   gather              grant copies, stages 1 to 3                               414     9      grant valid, stage valid              46.3%
   gather              line write-through, stages 1 and 2                        149     4      fill beat, line write                 14.6%, 1.6%
   gather              read data, one register a bank                            576     9      registered read flag of the bank      6 to 13%
   gather              kept words, plane banks                                   768     12     assemble, first slot                  35 to 38%
   gather              kept words, line banks                                    384     6      as the plane banks, or a line write   36%
   gather              fractions, lane inputs and held half                      648     20     assemble, second half                 35 to 70%
   lerp, plane (x3)    four stages and the fractions                             900     21     stage valid                           70.3%
   lerp, line (x3)     four stages and the fraction                              414     12     stage valid                           70.3%
   combine             products, sum, saturated output                           356     8      stage valid                           70.3%
   slice               first half of the features                                32      1      ``combine_valid``, first half         35.2%
   plane banks (x6)    macro pin registers (address, write, data)                438     12     ``mbist_sel`` or request              14.6%
   line memories (x3)  write pin registers                                       213     6      ``mbist_sel`` or write enable         0.5%
   memories (x9)       collar compare pipeline                                   72      9      ``mbist_sel`` or ``mbist_clear``      0.5%
   MBIST engine        operation sequence                                        16      1      ``mbist_en`` or ``mbist_clear``       0.5%
   ==================  ========================================================  ======  =====  ====================================  =========

A slice has 176 gates over 7,604 of its 8,263 flip-flops.

.. table:: Gated groups of the top

   ==================  ========================================================  ======  =====  ====================================  =========
   unit                registers                                                 flops   gates  enable                                duty
   ==================  ========================================================  ======  =====  ====================================  =========
   sample queue        skid entries 0 to 3                                       256     4      push and write pointer                8.9% each
   sample queue        bypass head registers                                     128     2      take, or room in the head             53.9%
   issue               spine broadcast of the sample and its tag                 64      1      take                                  35.2%
   fill distribution   even beat                                                 128     2      even texel beat, reset                15.1%
   fill distribution   broadcast to the slices                                   272     5      odd beat or swap                      15.1%
   return              spine return registers                                    256     4      slice 0's feature valid               35.2%
   return              tag queue entries 0 to 31                                 512     32     tag push and write pointer            1.1% each
   return              density reduction and result                              224     4      return valid                          35.2%
   register port       core read data                                            32      1      core access                           0.1%
   memories (x3)       collar compare pipeline                                   24      3      ``mbist_sel`` or ``mbist_clear``      0.5%
   MBIST engine        operation sequence                                        16      1      ``mbist_en`` or ``mbist_clear``       0.5%
   ==================  ========================================================  ======  =====  ====================================  =========

.. table:: Registers left on ``clk``

   ===============================================  ============================================================================
   registers                                        reason
   ===============================================  ============================================================================
   port registers of both levels                    sign-off holds their clock arrival near the level's mean
   synchronizer stages                              a stage must take every edge
   lockup latches, the TAP                          test logic, clocked in every mode
   MBIST control                                    start acknowledge, edge references, result snapshots and their handshakes act
                                                    after done, 21 to 64 cycles later (design review G1)
   arbiter request registers and grant token        they load under a grant, which is the slice's critical path; a registered
                                                    enable could grant an entry twice (G3)
   window head register                             loads on a pop, on in 99.8% of the sample phase
   slice origins and current buffer                 loaded by a swap, whose decode is more than two levels deep
   fill entries, top origins                        port registers; a swap's drain check is four levels deep
   top memories' pin registers                      their request is five or more levels after a register; no registered enable
                                                    is taken in this release
   output queue prefetch entries                    an entry holds while ``feat_ready`` is low, so every enable that is off then
                                                    depends on the port
   valid bits, pulses, pointers, counters           kept out of data groups, so that they act in every cycle
   groups of fewer than 8 flip-flops                a gate would cost more than it saves
   ===============================================  ============================================================================

Enables that open in cycles in which nothing reads the group are kept where they save logic: the
plane banks' pin registers load with every request although the macro ignores address and data while its
enable is low, and the line banks' kept words open on any line write, with the address compare choosing
between the written word and the held one.

MBIST
-----

Every memory is tested by March C- (10 operations a word) with four data backgrounds, all 39 memories at
once at the core clock.

.. table:: March C- elements, for background B

   =======  =========  ==========================
   element  order      operations
   =======  =========  ==========================
   M0       up         write B
   M1       up         read B, write ~B
   M2       up         read ~B, write B
   M3       down       read B, write ~B
   M4       down       read ~B, write B
   M5       up         read B
   =======  =========  ==========================

The backgrounds are ``0x00``, ``0x55``, ``0x33`` and ``0x0F`` repeated across the word. Each operation takes
one cycle. One engine in each slice drives its nine memories with a 256-word sequence, and the register files
take only words 0 to 127 of it. The top's engine drives its three memories. A run takes 4 x 10 x 256 = 10,240
cycles of operations plus the pipeline and the start and done handshakes, about 10,300 cycles, against the
limit of 20,000.

.. table:: Memory numbers

   ===========  =============================================================
   number       memory
   ===========  =============================================================
   9p + 2t      slice p, term t, even plane bank
   9p + 2t + 1  slice p, term t, odd plane bank
   9p + 6 + t   slice p, line of term t
   36           sample queue
   37           output queue, bits 127:0
   38           output queue, bits 255:128
   ===========  =============================================================

A start comes from the register port or the TAP. The register port raises its request at the ``reg_clk``
edge after the one that raises ``reg_ack`` for the ``MBIST_CTRL`` write, and the TAP as the interface document
gives (section TAP). ``smp_ready`` and ``fill_ready`` are low within six ``clk`` cycles after the request
rises, so that continuous traffic cannot hold a start off. The core side takes the start when the ports have
been closed for three cycles and the sample path is empty: the sample queue, the windows, the pipelines, the
fill path and the output queue, including the feature output register. The ports stay closed until the run
ends. A run ends when every engine's done has been seen low after the start and then high. A request
withdrawn before it is taken is cancelled, and the TAP withdraws its request in Test-Logic-Reset. A start
that arrives during a run waits until the run ends. At the end, the run number (8 bits, the first run after
reset is run 0) and the 39 fail bits are loaded into a snapshot that reaches each reader by a four-phase
transfer. A reader's copy changes only when a transfer completes, and a start is taken only once any earlier
transfer to that reader has finished. After a run, the windows and lines hold test patterns and must be
filled again.

Each reader keeps its own done and clears it when it issues a start. It sets done on a result transfer that
arrives once it has seen the acknowledge of its own start. Such a transfer is of its own run or a later one,
because the start was taken only after every earlier transfer to that reader had finished. A transfer that
completes while the reader's own request still waits (not yet raised, or raised and not yet acknowledged)
updates the copy and leaves done at 0. A reader that has made no start since its reset sets done on any
transfer. This holds at any reader clock rate, with TCK stopped in Run-Test/Idle included, so a tester that
starts a run reads done = 0 until that run's own results arrive and 1 once they have.

Test
----

.. table:: Scan

   ================  =================================================================================
   item              plan
   ================  =================================================================================
   chains            8 in each slice and 8 at the top, 40 in all; chain 8p + 8 + i is slice p's chain i
   pins              ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``; shift at 10 ns on ``clk``
   balance           the longest chain within 5% of its level's mean
   order             stitched by placement after global placement
   lockup latches    ``DLLx1`` at the tail of every chain, and where a top chain passes between the
                     ``clk`` tree and the ``reg_clk`` domain's tree
   not scanned       the TAP's flip-flops, on ``tap_tck``, which hold the scan mode and control test, and
                     the four flip-flops of the ``rst_n`` and ``reg_rst_n`` reset synchronizers, which
                     have asynchronous clears
   resets            ``rst_n`` and ``reg_rst_n`` held high in scan shift and capture, so that the reset
                     synchronizers hold 1
   ================  =================================================================================

The TAP follows IEEE 1149.1 with the deviations listed in the test document, section Deviations from
IEEE 1149.1. The instruction codes and data registers are given in the interface document.

Sizing
------

The cell counts are estimates: about 26,000 cells a slice and 16,000 at the top. ``LANES`` is set to the
value whose slice cell count at the first synthesis comes nearest 26,000. The first synthesis gave 98,039
cells at ``LANES`` = 4 and 68,084 at 2, so ``LANES`` is 2, and peak throughput is 0.5 samples a cycle.

The slice outline follows from its synthesized content at 53% utilization. Flip-flops are counted as the scan
flip-flops that replace them, so the cells take 8,845 um2 and the nine macros 5,056 um2, and the core must
be 26,229 um2. The core is made 5 um wider than tall, which keeps the die square, and is rounded to whole rows
and sites.

.. table:: Outline at 53% partition utilization

   ===========================  ==================================================  ==============
   item                         derivation                                          size
   ===========================  ==================================================  ==============
   slice core                   (8,845 + 5,056) um2 / 0.53, width = height + 5 um   164.376 x 159.570 um
   slice outline                core and four rows (1.08 um) on each side           166.536 x 161.730 um
   channel                      10 um, east column on the 0.048 um pin pitch        10.008 um
   die width                    2 x 166.536 + 10.008 + 30 (east strip)              373.086 um
   die height                   2 x 161.730 + 50 (spine), on the 0.27 um row grid   373.680 um
   die area                     373.086 x 373.680                                   139,415 um2
   aspect                                                                           1.00
   ===========================  ==================================================  ==============

The die area is the goal ``die_area_um2`` of the top's sign-off configuration, and the slice outline that of the
slice's. The keep-out lies in the spine, centred 40 um west of the die centre.

Floorplan and clocking
----------------------

The die is two rows of two slices with a horizontal spine of top logic between the rows and a strip of top
logic along the east edge. The south row is placed R0 with its spine edge to the north and the north row
MX, so every slice faces the spine and keeps the west-to-east order of its pins. The spine is a placement
region that holds the sample queue macro, the keep-out and most of the top's cells. The channels are the gaps
between slices and are at most 12 um wide.

.. table:: First estimate of the outline

   ============================  =========================================
   item                          size
   ============================  =========================================
   slice                         112 um wide, 136 um tall
   channel between slices        10 um
   spine                         50 um
   east strip                    30 um
   die                           264 x 322 um (aspect 1.22)
   keep-out                      25 x 25 um, x 79.5 to 104.5, y 148.5 to 173.5
   ============================  =========================================

The slice is 136 um tall because three 42 um banks in a column need 126 um plus the rows around them. The
partition outline is sized so that cells and macros fill 53% of its core, and the figures above are
replaced by the measured ones in the run records.

Inside a slice the six plane banks stand in two columns along the east and west edges with their pins facing
the centre (the west column mirrored), the three line register files lie along the far edge, and the window,
arbiter and address registers sit at the centre next to the spine edge. Every slice pin lies on the spine
edge, and every slice port is registered next to its pin.

.. table:: Layers

   ==========  ======================================================================
   layers      use
   ==========  ======================================================================
   M1 to M6    slice signals; slice grid with M1 and M2 rails, M5 and M6 straps,
               power pins on M6
   M7          top signals, and top straps joining the slices' M6 pins
   M8, M9      the grid, fed from bumps on a 50 um array
   ==========  ======================================================================

Power grid
~~~~~~~~~~

The static drop is shared out as 0.6% in the slice and 1.8% at the top, so both grids are sized from the
drop, not from the current density. In the slice the cells' M1 and M2 rails meet a VDD and a VSS strap on
M5 every 2.7 um. At a 5.4 um pitch a large clock buffer at the end of a row beside a memory, where the rail
is fed from one side only, dropped 0.9% on its own. The M6 straps, 0.288 um wide at a 5.4 um pitch, are the
slice's supply pins.

At the top, M7 carries VDD and VSS straps of 0.544 um at a pitch of 5.517 um, which is 1/32 of the distance
between the two slice columns' centre lines, so that a pair stands over the middle of every slice supply pin.
That leaves about three quarters of the M7 tracks to the top's signals. M8 and M9 carry nothing but the grid:
straps of 1.98 um, just under the layers' 2 um maximum width, at pitches of 6.0 um on M8 and 6.25 um on M9.
The M9 pitch is 1/8 of the bump pitch, with a VDD and VSS pair centred on each bump column, so that every 16
um bump pad lies over two or three straps of its own rail. The bumps stand on a 50 um array centred on the
die, VDD and VSS alternating in both directions.

Top pins
~~~~~~~~

Samples and fill enter on the west edge of the spine on M4 and M6, and features leave on the east edge on
M6, centred on the spine's axis by the output queue. Clocks, resets, the TAP and ``scan_en`` lie on M5 at
the mouth of the south channel, under the clock root's column. The register port and the scan pins, 155 in
all, lie on M5 and M7 in turn along the south edge of the east strip. Over a slice the top has only M7, which
is vertical, so a wire that leaves a pin there cannot step sideways before the spine: with those pins along
the south slices' edge, global routing failed three times with about 1,300 horizontal overflows over the
slices (``runs/closure.rst``, t3 to t5), while under the east strip every layer runs north to the spine and
global routing ended with none (t6). After the grid is built, ``flow/scripts/top_pins_clear.tcl`` moves
every pin whose track a strap of its own layer crosses to the nearest clear track, and stops the flow if one
is left.

The keep-out holds no cell or macro and has routing blockages on M1 to M6. The broadcast and return wires
pass it in the two 12.5 um lanes above and below it, on M4 and M6. Its M6 blockage reaches 68 nm past the
last M7 track outside each of its west and east edges, so that a net which climbs to M7 beside it keeps its
M6 end 40 nm clear (the top's ECO sets these edges on the routed database).

A connection whose two L-shaped paths would both cross a slice is buffered every 60 um along the path through
the spine, before global routing and again after the repairs that follow it, since those repairs place
their buffers on the straight path. The buffers join the supply nets before they are held from repair.

A net that the flow's constraints hold constant is left alone by repair, but sign-off limits its slew in
every mode. Before global routing, each such net longer than 90 um gets a buffer every 60 um from its driver
towards its loads, along an L-shaped path clear of the slices or else through the spine. The one such net is
the scan mode select net, 233 um from the TAP in the spine to the clock mux in the east strip.

Every port meets a buffer before any logic. The flow buffers the ports before the scan chains are stitched,
so the top's ECO adds a buffer at each input port whose net reaches anything other than a buffer, and beside
the driver of each output port that a buffer does not drive.

The top's ECO routes the whole level again on its guides, which adds capacitance to some nets (6 to 28% on
the nets that t10's sign-off found over the 320 ps slew limit). The ECO therefore speeds up every signal net
whose edge at SS passes 260 ps on the extraction that it reads, at its driver or at a cell that it drives: a
buffer or an inverter takes the drive strength two steps up (three past 320 ps), and any other driver gets a
buffer beside it for its loads where its setup slack is at least 30 ps.

The slice's ECO runs in two rounds, and each routes the whole slice again on its guides. The first round
gives each memory a clock buffer of its own, sizes the gates of paths within 10 ps of setup, clocks a
register later where its inputs and launches have 25 ps of room, and adds hold buffers up to a margin of
12 ps. Sizing changes gates only, so a path whose gates are all of the super-low threshold already can still
start or end on a slower register. The second round starts from the flow's extraction of the first. It
gives the registers at both ends of such a path the super-low-threshold flavour of their cell, which keeps
their footprint and pins, unless a hold slack of theirs then falls below 6 ps. It clocks a register later
where only its scan input lacks the room, since a shift path has a cycle of setup to spare and takes a hold
buffer. A net with loads over the 320 ps slew limit gets a buffer that drives those loads and every other
load within 20 um of one. Hold buffers then go in up to a margin of 6 ps, because the flow's extraction
reads hold within 2 ps of sign-off's (``runs/twelfth_pass.rst``).

Port budgets count from the mean clock arrival, and sign-off holds each register on a port path within 5%
of the period of it (47.2 ps). A register's arrival is read as sign-off reads it: the mean of its late and
its early arrival at SS, the mean as the sign-off SDC library gives it (``mean_clock_arrival``). The top's
clock tree stage (``flow/scripts/top_cts_post.tcl``, after the steps it shares with the slice) moves each
port register further than 38 ps from the mean on the tree's estimated wires to the leaf within 30 um whose
registers arrive nearest the mean, four at most to a leaf, before the timing repair after the tree. The ECO
moves each that the routed and extracted tree puts further than 45 ps from the mean to the leaf within 30 um
and within 30 ps of the mean whose registers arrive nearest the register itself, so that its clock moves no
further than it must, and then repairs hold with up to six passes of one buffer in front of each endpoint
still short. Without the clock tree stage's moves, 97 of 1,239 port registers were further than 45 ps from
the mean on a routed top, all late, at the far ends of heavily loaded leaves; with them, 19 were, and the
ECO's moves cost 27 hold buffers (``runs/seventh_pass.rst``). The ECO's former measure (the late arrival
with two corners loaded, against the top registers' own mean) read 23 to 24 ps above sign-off's.

The clock enters on the south edge at the channel, and its root is at the spine's centre. The four slice
``clk`` pins lie at the same place on each spine edge, so the top's tree reaches them with equal delay, and
the top balances its own flip-flops against the slices' insertion delay from their timing views.

Clock trees
~~~~~~~~~~~

Each level's tree is built from its ``clk`` pin by the tree builder, with clock wires estimated on M5. The
tree builder would put the memories on a tree of their own, clocked well ahead of the flip-flops, so their
clock pins are taken off the net for the build and then joined to the leaf net of the nearest tree buffer
that drives flip-flops of the same root. The slice's ECO on its routed database then gives each memory a
clock buffer of its own, driven from the net ahead of that leaf buffer, because a register file's two clock
pins (25 fF each) slowed the leaf's edges past the 60 ps limit. A memory is then clocked within a few
picoseconds of the flip-flops around it.

At the top the four slice ``clk`` pins are also taken off the net. After the top's tree is built they are
driven from the root by a buffer of their own, placed between the four pins on the spine. The slice's mean
clock arrival at its flip-flops is written beside each of its timing views. Buffers are then added ahead of
whichever side is early, the slices' branch or the top's tree, until the slices' flip-flops (top arrival at
the pin plus the slice's own insertion delay) and the top's flip-flops are within 10 ps of each other at the
slow corner.

The tree builder hangs a few flip-flops straight on inner nets of the tree, up to 120 um from the driver,
where the clock edge is far slower than the 60 ps limit. Those flip-flops are moved to the nearest leaf net
of the same tree, as the memories are.

In scan mode the clock mux feeds the register port's tree from ``clk``. The tree builder balances the mux's
``clk`` input as a sink of the core tree: it puts a chain of delay buffers at the clock pin on the south edge,
whose last net crosses slice 1 to the mux in the east strip, so that the port's flip-flops, with their own tree
behind the mux, came about 190 ps late at the fast corner against the other flip-flops in shift. After the tree
is built, that chain is removed, and the mux takes ``clk`` from the net of the core tree whose arrival, carried
along a path clear of the slices with a buffer every 60 um, comes nearest the core flip-flops' mean arrival less
the mux and the port's tree. The port's tree alone takes about 140 ps at the slow corner and the path along
the spine to the east strip about 250 ps, so no tap makes the two agree: the port's flip-flops stay some tens
of picoseconds late in shift.

The trees still differ by some tens of picoseconds at the fast corner, so in shift the crossings between the
register port's flip-flops and the core's have hold checks inside one clock. The shift constraints keep these
checks, with no exception, and the top's ECO repairs them in a session that reads the shift constraints alone
with the fast corner loaded. That session cannot see functional setup, so a session before it loads the slow
corner with the functional constraints and lists each pin's setup slack. A hold buffer then goes in front of
the pin nearest the endpoint on the short path whose functional slack still keeps 20 ps after 25 ps for each
buffer there. In t9 all of them went in front of the endpoints, and four in front of
``u_regs/clamp_count[13]/D`` made its functional path miss setup by 62.6 ps. A repaired path also holds in the capture cycle, where the same flip-flops sample
their D pins. With both corners loaded, the generated clock at the mux took the slow corner's latency and read
these paths about 80 ps worse than sign-off does.

Scan chains start and end on the ``clk`` tree, which times the scan ports. The flip-flops of the register port's
tree form one group in the middle of a chain, with a lockup latch at each change of tree, and the first stage
of each synchronizer on a chain is stitched straight ahead of its own second stage, so that it feeds no other
flip-flop.

The lockup latches must stay ``DLLx1``, so the larger latches are not available to repair. Hold is repaired
with a margin of 10 ps at both levels, which in the slice covers the few picoseconds by which flat timing reads
hold worse than the slice alone. At the top, flat timing reads the slices' clock-to-output about 5% earlier at
the fast corner than the slices' timing views do, so the top's flow repairs hold with a further 5% early
derate on the slices' arcs.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered next to its pin, and the top drives every slice input from a register on the
spine. The top's path from its broadcast register to a slice pin is a buffered wire of at most about 150 um.
The slice's inputs are therefore given 600 ps of the 943 ps period outside the slice (input delay), leaving
315 ps, less the 28 ps uncertainty, for the pin-to-register path inside. Its outputs are given an output
delay of 600 ps, leaving the slice 315 ps from its clock to the pin. The top is timed against the slice's
Liberty view, which carries the same split.
