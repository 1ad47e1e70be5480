Arbiter bench: the eight-cycle fill wait at four lanes
======================================================

A plane fill that meets sample reads on its bank waits at most eight cycles, and the next grant is then
held for one cycle (Umangite-FSU interface, Where requests meet; Umangite-FSU specification, Fill writes).
The slice is built with two lanes, and there the arbiter leaves a free cycle after the last slot of every
sample, so a fill never waits more than two cycles and no test reached that rule (Ninth pass, Mutants on
the final RTL). ``tb/fsu_arbiter_tb.sv`` now drives ``fsu_arbiter`` alone, built once with ``LANES`` = 4
and once with 2, and ``scripts/arbiter_bench.sh`` runs it in CI (step ``arbiter-bench``).

The bench stands in for the window (head and ``pop``) and for the top's fill distribution: odd beats only,
unused address bits random, at most four commands outstanding, and a swap only with the window drained and
no command outstanding. Its expectations come from the two documents. The slot split does not, and neither
do the fixed latencies below, which the documents give only as pipeline stages. They were measured in a
first directed run and are held from then on.

Checks
------

.. table:: Rules checked in every cycle

   ==================================  =====================================================================
   rule                                check
   ==================================  =====================================================================
   one access per bank and cycle       no bank is read by a grant in the cycle of its fill write; every read
                                       and write on the request registers is one the model expects
   the read goes first                 in every cycle in which a plane fill waits, the grant of the next
                                       cycle reads its bank
   wait limit                          a plane fill is written within eight cycles of becoming the oldest
                                       command with every earlier one done
   hold                                in the cycle in which a fill that waited eight cycles is written, no
                                       grant is made. A sample at the head is otherwise granted in the next
                                       cycle, so the hold lasts one cycle
   no grant without a request          grants only for the head of the cycle before, reads only of needed
                                       words, writes only for a completed plane command, line writes only for
                                       a line command, the swap pulse only for a swap
   nothing lost or granted twice       one slot, or two when a bank needs both words, with every needed word
                                       read once at its address in the current buffer. Every command
                                       completes once and in order, and every run ends drained
   oldest sample first                 grants follow the head order, and ``pop`` comes in the cycle before
                                       the last slot's grant
   plane fills                         written to the buffer that is not current, with the data sent
   line fills                          written in the cycle in which the command arrives, credit in order
                                       with no wait
   swaps                               the other buffer becomes current, origins change in the next cycle,
                                       and a reset restores buffer A and origins 0
   two lanes                           no grant in the cycle after a last slot
   ==================================  =====================================================================

The slot split follows the gather's use of its grant inputs, because no document gives it. The first slot
of a two-slot sample reads word 0 of every bank that needs both words, and the last slot reads the rest.
The fixed latencies are a grant one cycle after its head, ``fill_done`` in the cycle in which a plane write
is decided with the write on the request registers in the next, a line write in its command's own cycle,
and new origins in the cycle after the swap pulse.

Runs
----

The directed run has single requests on an idle arbiter, one-slot and two-slot streams that read one bank
in every cycle with a fill to that bank (the hold falling between samples and between the two slots of one
sample), four fills queued on one busy bank with a line fill among them, fills beside a busy bank, line
fills under line reads, and two swaps. The random runs mix phases that keep one bank busy with sparse and
ordinary traffic, and a swap every 1,500 to 3,000 cycles. The reset run adds a core reset every 300 to 900
cycles (1 to 4 cycles long, or 16, the specification's minimum), with a sample and a fill in the first cycle
after it. At 4 lanes a run fails if no fill waited eight cycles.

.. table:: scripts/arbiter_bench.sh on rtl/ (47 s, nearly all of it the two builds)

   =====  ==================  ======  =======  ===========  ==============  ============
   lanes  run                 cycles  samples  plane fills  eight-cycle     longest wait
   =====  ==================  ======  =======  ===========  ==============  ============
   4      directed            484     304      14           8               8
   4      random, seed 1      34,626  20,011   6,480        1,038           8
   4      random, seed 2      70,525  40,005   13,599       2,129           8
   4      reset, seed 3       35,921  20,011   7,059        958             8
   2      directed            770     304      14           0               2
   2      random, seed 1      54,010  20,011   12,516       0               2
   2      reset, seed 3       55,713  20,011   13,303       0               2
   =====  ==================  ======  =======  ===========  ==============  ============

The eight-cycle case was reached 4,133 times at 4 lanes, and in each case but one the next grant was held.
In the reset run one such fill was written in a cycle of reset, so 957 holds were seen for 958 waits. At 2
lanes no fill waited more than two cycles, as before. The script ends with ``ARBITER BENCH PASS 7 of 7 runs``
on Verilator 5.046, and passes with the same checks on 5.032.

Broken copies
-------------

Three scratch copies of ``rtl/`` were made, each with one line of ``fsu_arbiter.sv`` changed. The first
breaks the wait limit, the second the hold, and the third holds too early. The arbiter's RTL was read for
these copies only. Each copy fails every run at 4 lanes and passes every run at 2, which shows again that
two lanes cannot reach the rule.

.. table:: Broken copies

   ======================================  ===========================================================
   change                                  first lines of the directed run at 4 lanes
   ======================================  ===========================================================
   wait limit 8 changed to 9               ``cycle 55: mismatch: plane fill to bank 0 still waits after
                                           eight cycles``, ``cycle 56: ... waited 9 cycles``,
                                           ``cycle 57: mismatch: sample 18 waits for a grant without a
                                           hold``; 24 errors, 4 of 7 runs fail
   hold removed from the grant             ``cycle 55: mismatch: plane fill to bank 0 still waits after
                                           eight cycles``, ``cycle 82: ... waited 35 cycles``; longest
                                           wait 86, 10 errors, 4 of 7 runs fail
   wait limit 8 changed to 7               ``cycle 55: mismatch: sample 16 waits for a grant without a
                                           hold``; no eight-cycle wait, 8 errors, 4 of 7 runs fail
   ======================================  ===========================================================

Each run took 43 to 48 s and the script exited with 1. The same script on ``rtl/`` passes, as in the table
above.

Not checked
-----------

* Where the eight cycles start is not stated in the documents. The bench counts them from the cycle in
  which the fill is the oldest command, because commands complete in order. A fill queued behind three
  others waited up to 34 cycles from its arrival at 4 lanes, so the interface document's "the fill waits at
  most eight cycles" holds only in that reading.
* At 2 lanes a two-slot sample takes three cycles, because of the free cycle after its last slot. That is
  within "one sample every two cycles at most" and is not a failure. It is also why a fill never waits
  long at 2 lanes.
* ``scan_en`` is held at 0. The inputs are held low during a reset, because in the slice the window and the
  fill input register are in reset too, so a transfer offered during a reset is not tested.
* Reserved commands are never sent, and a swap is never sent with samples in the window or commands
  outstanding, because the top sends neither.
* The head is random and is not the window's. Need bits and kept-word flags are not tied to the previous
  sample, and the window's own timing is not reproduced. A credit is reused in the cycle after
  ``fill_done``, which is sooner than the top's credit loop allows.
* The clock gate is the behavioural model of the gating bench, on RTL only.

No disagreement between the documents and the RTL was found among the rules checked.
