Line order bench: line fills behind plane words at four lanes
==============================================================

A sample accepted after the last beat of a line fill must see the new word (Umangite-FSU interface, Where
requests meet; Umangite-FSU specification, Window and kept words). At ``LANES`` = 4 the top sent a line beat,
like a plane beat, only with a fill credit, while the samples accepted after it went on to the slices. With
plane words ahead of it, each waiting for a cycle without a read on its bank, the line command reached the
slices after those samples had read the word. ``fsu_fill_dist`` now keeps a registered ``line_hold`` high
while an odd line beat waits in its beat queue, and ``fsu_issue`` sends no sample while it is high. The slice
writes a line word two cycles after the top sends it, and a sample reads its line word in its ninth cycle, so
a sample sent with the line command or later reads the new word.

``tb/fsu_line_order_tb.sv`` drives the ports of ``fsu_top`` alone, and ``scripts/line_order_bench.sh`` builds
it from a copy of the RTL with ``fsu_pkg::LANES_DEFAULT`` set to 4 and runs four seeds (CI step
``line-order-bench``, about 45 s). The built design keeps ``LANES`` = 2, and the locked bench covers it.

Stimulus and check
------------------

The lines and both buffers are filled, and the window origins are (122, 116), (122, 212) and (116, 212).
Samples alternate between texels x 124, y 118, z 214 and x 144, y 128, z 224 with random fractions, so that
none straddles a word and none keeps a word from the sample before. Each round offers 20 to 31 plane words
for the buffer that is not current on every cycle, then a line word of term 1 (``fill_addr`` 0x507C and
0x507D), and the probe ``smp_data[47:0]`` = x 0x7C5D, y 0x7CF2, z 0xD6E4, which reads that word, from the
edge after the odd beat. A second line word that the stream itself reads follows another run of plane
words. Samples are offered on 83 to 84% of stream cycles, and ``fill_ready`` is low for 64 to 67% of beat
offers.

Each round first records the features of every sample on a quiet port (old), then runs the traffic, and
after it has drained presents every sample again (new). A sample accepted after its word's odd beat must give
the new features in every slice, and old and new must differ there. One accepted in the same edge or before
may give either. A sample that reads no filled word must give equal old and new features.

Results
-------

.. table:: Runs of ``scripts/line_order_bench.sh``

   ============================  ======  =================================================================
   RTL                           result  first failure or figures
   ============================  ======  =================================================================
   before the mend               4 fail  seed 1: line word 1, the probe 2 edges after the odd beat; every
                                         failing result equals the old word in all four slices
   with ``line_hold``            4 pass  24 line words a run, 225 to 250 samples checked against the new
                                         word (12 probes)
   ============================  ======  =================================================================

A wider scratch sweep on the RTL before the mend failed 59 of 60 seeds within ten line words (the last at
word 11), each first failure equal to the old word. The same sweep with 40 line words a seed passed on the
mended RTL. The locked top bench on the mended RTL gives the figures it gave before: throughput 86.4%,
latency 23 cycles, MBIST 10,330 cycles, 19,247 bench cycles (``signoff run --only lock,design,bench``).

Known weaknesses
----------------

* The offer pattern was tuned on the pre-mend RTL, where the window is about one edge wide: the stream
  offers every cycle from a watched word's even beat to its odd beat, leaves the next two edges empty and
  puts a reader after them. A defect with another window may not be hit.
* Only four line words are used, texels are positive and in narrow ranges, no sample straddles or keeps a
  line word (apart from the probe after a sample of its own family), and ``feat_ready`` stays high. No
  swap, reset or MBIST run falls inside a round.
* The arithmetic is not checked; old and new are compared with each other only. Old or new is judged on
  the whole feature vector, which is stricter than the per-word rule.
