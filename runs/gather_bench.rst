Gather bench: kept line words over a hold between slots
=======================================================

A line write updates every copy of its word that the slice holds, from the read data register to the kept
register, so later samples see the new word (Umangite-FSU specification, Window and kept words;
Umangite-FSU interface, Where requests meet). Slice mutant 108 loads the address of line 0's kept word 0
(``kept0_addr_q``) in every cycle instead of only with the kept word, and it survives sign-off's mutant
count (Ninth pass, Mutants on the final RTL). ``tb/fsu_gather_tb.sv`` now drives ``fsu_gather`` alone,
built once with ``LANES`` = 4 and once with 2, and ``scripts/gather_bench.sh`` runs it in CI (step
``gather-bench``).

The bench stands in for the window and the arbiter on the grant side. The memory side is the slice's own
wrappers (``fsu_sram_256x64``, ``fsu_regfile_128x64``) on the project's macro models, loaded through their
ports before traffic, so read and write latencies are those of the slice. The kept-word flags follow the
specification's rule: a word is kept when it equals a word that the previous sample used from the same
bank, and a swap, an MBIST start or a reset clears the previous sample. The flags of words that are read
or unused are random. The slot split is the one in the arbiter bench. The gather's RTL was read only to
make the broken copies below.

Checks
------

.. table:: Rules checked

   ==================================  =====================================================================
   rule                                check
   ==================================  =====================================================================
   plane texels                        every corner texel, component and beat equals the word at the
                                       sample's address in the current buffer, from a read or a kept copy
   fractions                           column, row and line fractions of the sample in every beat
   order and latency                   one beat per sample at 4 lanes, two at 2 (components 0 and 1, then
                                       2 and 3), in grant order, the first four cycles after the last slot
                                       (the grant register in cycle 7 and texel select in cycle 11 of the
                                       specification's latency table). No beat without a grant
   line texels                         each line word is the word after every write presented up to the
                                       cycle of the sample's last slot, or a value written after that and
                                       before the beat. One version is taken for all beats of a word
   reset                               no beat in reset after its first cycle, nothing from a grant made
                                       before or in it, and a grant in the first cycle after it
   reach                               a run fails if no line, on any of the three, was written in the last
                                       slot after a hold over moved kept words (below)
   ==================================  =====================================================================

The cycle up to which a line write must be seen is not given at the gather's ports, because the documents
state the rule from the top's ports, where it depends on when the sample was accepted. It was measured on
``rtl/`` in a first run with the limit open, and is held from then on. Every write presented up to and
including the last slot's cycle was seen, by words read in either slot and by kept words, and none
presented later. In the directed run at 4 lanes, for example, a write one cycle after the last slot was
seen by none of 144 words read in the first slot, 432 read in the last and 648 kept. A write in the last
slot's own cycle meets the read of that slot on the macro's edge, which is the specification's same-edge
case.

Mutant 108 acts only in one state. The first slot of a two-slot sample leaves line 0's kept words in
place (the line needs at most one word), the sample's word 0 on that line differs from the previous
sample's, and the last slot does not come in the next cycle. The mutant's address then names the new
word while the kept register still holds the old one, so a write of the line in the last slot's cycle
misses the kept copy, or lands in the wrong one. The bench counts that state on each line, and counts it
again when the line is written in the last slot.

Runs
----

The directed run has single samples on an idle gather, samples that keep every word or some of them, kept
line words rewritten while the gather is idle, and a sweep on each line. The sweep has a first sample, then
a second that keeps none, one or both of its words on the line (offsets -2 to +2 and one far), with or
without a plane bank that needs both words, and with or without a hold between its slots. One line word
near the two samples is written in one of eight cycles around the slots. A third sample follows at once or
after one cycle, and a fourth uses the same words twelve cycles later. The random runs walk the samples in
small steps so that words are often kept, with phases of supply, holds (0 to 40% of two-slot samples),
line writes (0 to 70% of cycles, 30 to 90% of them to recent words), plane writes to the other buffer and
a swap every 1,000 to 3,000 cycles. The reset run adds a core reset every 300 to 900 cycles (1 to 4
cycles long, or 16, the specification's minimum).

.. table:: scripts/gather_bench.sh on rtl/ (52 s, about 45 s of it the two builds)

   =====  ==================  =======  =======  ========  =====  ===========  ================  ============
   lanes  run                 cycles   samples  two-slot  holds  line writes  held over a hold  and written
   =====  ==================  =======  =======  ========  =====  ===========  ================  ============
   4      directed            239,306  37,070   9,674     2,496  9,766        1,344 a line      56 a line
   4      random, seed 1      64,855   20,002   15,009    2,938  22,600       1,637             195
   4      random, seed 2      130,491  40,003   29,950    5,788  47,390       3,267             351
   4      reset, seed 3       66,149   20,002   15,117    2,894  23,387       1,580             168
   2      directed            253,336  37,070   9,674     2,496  9,766        1,344 a line      56 a line
   2      random, seed 1      81,248   20,002   14,921    3,138  28,779       1,696             165
   2      reset, seed 3       80,052   20,003   14,992    2,920  27,634       1,630             178
   =====  ==================  =======  =======  ========  =====  ===========  ================  ============

The last two columns are line 0's counts. The mutant's case with a write in it was reached on line 0 770
times at 4 lanes and 399 at 2, and lines 1 and 2 reach it about as often (56 to 421 times a run). The
reset runs made 106 and 134 resets, each with a grant in the first cycle after it. The script ends with
``GATHER BENCH PASS 7 of 7 runs`` on Verilator 5.046.

Broken copies
-------------

Two scratch copies of ``rtl/`` were made, each with one line of ``fsu_gather.sv`` changed. The first is
mutant 108 as sign-off lists it: the condition of ``kept0_addr_q <= line_word0_q[3][7*TERM +: 7];`` at line
350 stuck at 1 in ``gen_bank[6]`` alone (``if (bank == 6 ? 1'b1 : kept0_load)``). The second takes the
macro's read data into a line's read data register even when a write of the same word met the read on
the macro's edge (``if (same_edge_2[bank-6])`` made ``if (1'b0)``).

.. table:: Broken copies

   =======================  ==================================================================  ==============  =======
   change                   first failing line (directed run at 4 lanes)                        errors a run    runs
   =======================  ==================================================================  ==============  =======
   mutant 108               ``sample 2047 line 0 texel 25 (word 12 read, word 13 kept): l0      42 to 98        7 of 7
                            f9ce8106 l1 1424ebd1, expected f9ce8106 ed3c3de5; line written 2
                            cycles after the first slot``
   same-edge write ignored  ``sample 247 line 0 texel 88 (word 44 read, word 45 unused): l0     648 to 2,508    7 of 7
                            fd0b102d l1 e2d011fa, expected b71ca811 11e406a9; line written 0
                            cycles before the first slot``
   =======================  ==================================================================  ==============  =======

On the mutant copy the errors come in threes. The two-slot sample misses the write made
in its last slot, the sample after it takes the stale kept word, and so does the fourth sample of the
sweep twelve cycles later (``line written 14 cycles before the first slot``). That last sample was sent
after the write into an empty window, which the interface document's "later samples see the new word"
covers under any reading of when a sample is accepted. In 14 of the directed run's 16 failing sweeps the
kept copy missed the write. In the other two, the write of the next word landed in the kept copy, so that
three samples read a word that was never written with the neighbouring word's data (``word 53 kept, word
54 unused ... words not written in the last 400 cycles``). A scratch copy of the bench that prints every
error showed all of them on line 0 in the four runs at 4 lanes. The mutant fails at 2 lanes as well,
because the bench also holds between slots there. Each copy took 53 to 55 s and the script exited with 1.
The same script on ``rtl/`` passes, as in the table above.

A scratch copy of the bench with every hold removed ran the mutant copy at 4 lanes with 0 errors in all
four runs, including one-slot samples granted in consecutive cycles, and failed only its reach check.
The mutant therefore needs a hold between the two slots of a sample. Four lanes alone do not expose it,
which corrects the last sentence of the ninth pass's argument. The slice makes that hold only after a
plane fill has waited eight cycles, which no test reaches at 2 lanes (Arbiter bench: the eight-cycle fill
wait at four lanes), so at the built configuration mutant 108 still cannot be seen at the slice's ports.

Not checked
-----------

* Sign-off counts mutants with the slice's bench, so mutant 108 still survives there. This bench is a CI
  step and does not enter that count.
* The grant sequence is the bench's own, not the arbiter's. It makes holds between slots at 2 lanes,
  which the slice never does, and at most one cycle of hold, as the arbiter does. At 2 lanes no grant
  follows a last slot in the next cycle.
* Plane words are only written to the buffer that is not current, so a kept plane word is never written
  while it is held, and the gather has no write-through of plane words to test.
* Which line writes after the last slot a sample sees is left open, as the documents allow. None was
  seen on ``rtl/``.
* ``scan_en`` is held at 0 and the wrappers' MBIST inputs are idle. An MBIST start is modelled only by its
  effect on the previous sample, as a swap is. The inputs are random while no grant is made and held low
  in reset after its first cycle, in which grants, reads and writes go on as from the slice's registers.
* The clock gate is the behavioural model of the gating bench, on RTL only.

No disagreement between the documents and the RTL was found among the rules checked.
