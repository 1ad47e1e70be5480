Slice equivalence: the points held by random simulation
=======================================================

``fsu_combine`` forms each feature in three register stages per lane. The products of plane and line
values are loaded into ``low_q`` and ``high_q``, the six products are added in one 34-bit sum with the
rounding constant (``rtl/fsu_combine.sv``, the ``feature`` assignment), bits 33 to 16 of that sum are loaded
into ``feature_q``, and ``out_f`` saturates them. The sum is one expression so that it gets a single carry
chain, and its path is one of the slice's worst (``u_combine/g_lane[1].feature_q[15]``, +6.2 ps of setup
slack at SS in the sign-off of s4b).

Sign-off's ``rtl`` check compares the final netlist with the RTL point by point. The whole run of s4b
(runs/third_pass.rst) printed::

   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row fsu_slice:rtl: remove the row
           note: not a full proof: 22 of 25790 compare points rest on 20000 random cycles (u_combine.g_lane[0].feature_q[10], u_combine.g_lane[0].feature_q[11], u_combine.g_lane[0].feature_q[16] and 19 more)

and its ``report.json`` holds these items, among others::

   registers  8253 of 8275 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The check's ``points.txt`` names all 22, a line each (``undecided registers
u_combine.g_lane[1].feature_q[0]``). They are next-state points of ``feature_q`` and nothing else:

.. table::

   ==========  ===========================  ========
   lane        ``feature_q`` bits           points
   ==========  ===========================  ========
   0           10, 11, 16, 17               4
   1           0 to 17 (every bit)          18
   ==========  ===========================  ========

The check's clocks, resets, outputs and macro inputs were all proved, as were the 288 ``low_q`` and
``high_q`` registers that feed these points and the ``out_f`` registers that they feed. ``equiv`` proved
the final netlist equal to the synthesized one at every point, the 36 ``feature_q`` bits included.

Cause
-----

Each of the 22 cones is combinational and runs from proved registers (``low_q``, ``high_q``) to a matched
register (``feature_q``), with no memory, X, reset, enable or register that synthesis moved. The
register-array hook (``flow/scripts/synth_registers.tcl``) keeps the names of ``low_q`` and ``high_q`` and
does not touch the sum. What is left to prove is the sum itself. The RTL side of the check maps it to
Yosys's carry-save tree and a Brent-Kung carry network. Synthesis maps the same tree with a Kogge-Stone
carry network (``lcu_kogge_stone.v``, the flow scripts' default extra map) and then restructures it for
delay (``abc_speed.script``, five rounds of SOP balancing, because ``ABC_AREA`` is 0). Two different forms
of a wide multi-operand adder are a known hard case for SAT-based equivalence, and the check's prover works
within a fixed conflict limit, which its command line shows::

   yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; &put; write_cex abc.cases'

``equiv`` runs the same prover with ``-C 50000`` on two netlists of nearly the same structure, and proves
these points. The points are undecided, not different. No counterexample was found (``abc.cases`` holds
none), the random runs found no difference, and every bench run passes with the slice's synthesized and
final netlists (``gatesim``, four starts each).

The runs below show that the undecided points do not follow the netlist's mapping. All of lane 1 stays
undecided in every netlist, and of lane 0 two to four bits, a different set each time, although the two
lanes are the same RTL. Why lane 1 always fails whole lies inside the prover and was not examined. The
``patience`` setting multiplies the tools' time-outs and leaves the conflict limit as it is, so it changes
nothing here.

Runs
----

e1 to e3 ran ``signoff run --only rtl`` on a synthesized database (``1_synth.odb``, linked into a results
folder in place of the final one). They show where the points arise and are not sign-off figures. e3 and
e4 were synthesized into the build folder (``make -f flow/flow.mk slice-synth`` with another
``WORK_ROOT``), e3 with ``ADDER_MAP_FILE`` set to the platform's ``cells_adders_L.v`` on the command line. e4 ran on a copy of the project in the build folder whose ``rtl/fsu_combine.sv`` was changed
as described under Proposed change, and ``rtl/`` itself was not changed. Cell counts are Yosys's.

.. table::

   =====  ======================================================  ==============  ======================
   run    netlist compared with the RTL                           undecided       lane 0 bits undecided
   =====  ======================================================  ==============  ======================
   s4b    final, after the ECO (whole sign-off)                   22 of 25,790    10, 11, 16, 17
   s4b    the same, ``--only rtl`` again from this branch         22 of 25,790    10, 11, 16, 17
   e1     s4b's synthesized netlist, 65,926 cells                 22 of 25,790    0, 1, 10, 16
   e2     e1 with ``patience = 4``                                22 of 25,790    0, 1, 10, 16
   e3     synthesis with the platform's adder map, 58,508 cells   20 of 25,790    4, 16
          (3,135 ``FAx1`` and 2,242 ``HAxp5``)
   e4     copy with the sum in two stages, 66,229 cells           0 of 26,057     none
   =====  ======================================================  ==============  ======================

Lane 1's 18 bits were undecided in every run but e4. e4's check printed ``PASS rtl 6 of 6 items passed``
with no note of random cycles, and proved 8,364 of 8,364 registers.

What was changed
----------------

Nothing in the flow or the RTL. No flow setting removed the points. e3 is the one mapping at hand that
keeps the carry-save tree as full-adder cells (``ADDER_MAP_FILE``, which ``flow/fsu_slice/config.mk`` sets
empty), and it still left 20. It would also bring in ``HAxp5``, which the flow's don't-use list bars, and it
cuts the slice's synthesized area by 9%, so a new outline and layout would follow.

The rerun of s4b's final netlist from this branch (``signoff run signoff/fsu_slice.toml --only rtl --out
build/so-rtl``, with ``build/flow`` linked to the routed results) gave the same 22 names as the whole run.
The pending row ``fsu_slice:rtl`` that the whole run failed on is no longer in ``signoff/pending``, so the
check now passes with its note.

Proposed change
---------------

Only a register boundary inside the sum made the proof complete. In e4 each lane adds its three ``low_q``
and its three ``high_q`` into two 26-bit registers (``low_sum_q``, ``high_sum_q``) and forms ``feature``
from those two and the constant in the next cycle, with ``valid_q`` one stage longer. That adds one cycle
of latency (23 cycles now against the specification's 26, then 24), 89 flip-flops and about 300 cells a
slice, and it takes one of the three spare cycles that the Latency table keeps for timing. The
``feature_q`` path, which has 6.2 ps of setup slack now, becomes a two-operand sum, which was not timed. Because the RTL is frozen and the check passes,
the change was not made.

The bench on e4's copy (``signoff run --only design,bench``) passed 14 of its 15 items and failed the one
run that holds the latency to the table::

   fail run/test=isolated: BENCH FAIL: 1 errors, first: isolated: shortest latency 24 cycles, the latency table gives 23, ...
   figures: bench_throughput_pct=86.4 bench_latency_cycles=24 ...

That is the added cycle and nothing else, and throughput is unchanged. If the change is taken, the
specification's Latency table and the bench's copy of its figure (``test=isolated``) move to 24 cycles, and both levels' layouts
and a whole sign-off follow. The change, as e4 ran it:

.. code-block:: diff

   --- a/rtl/fsu_combine.sv
   +++ b/rtl/fsu_combine.sv
   @@ -14,17 +14,17 @@
      output logic [16*LANES-1:0]  out_f
    );

   -  logic [2:0] valid_q;
   +  logic [3:0] valid_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
   -      valid_q <= 3'd0;
   +      valid_q <= 4'd0;
        end else begin
   -      valid_q <= {valid_q[1:0], in_valid};
   +      valid_q <= {valid_q[2:0], in_valid};
        end
      end

   -  assign out_valid = valid_q[2];
   +  assign out_valid = valid_q[3];

      for (genvar j = 0; j < LANES; j++) begin : g_lane
        logic signed [15:0] plane [3];
   @@ -54,10 +54,15 @@
          end
        end

   -    // (S + 32768) >>> 16, as one sum so that it gets a single carry chain
   -    assign feature = 18'((34'(low_q[0]) + 34'(low_q[1]) + 34'(low_q[2])
   -                          + {26'(high_q[0]), 8'd0} + {26'(high_q[1]), 8'd0} + {26'(high_q[2]), 8'd0}
   -                          + 34'd32768) >>> 16);
   +    logic signed [25:0] low_sum_q;
   +    logic signed [25:0] high_sum_q;
   +
   +    always_ff @(posedge clk) begin
   +      low_sum_q  <= 26'(low_q[0]) + 26'(low_q[1]) + 26'(low_q[2]);
   +      high_sum_q <= 26'(high_q[0]) + 26'(high_q[1]) + 26'(high_q[2]);
   +    end
   +
   +    assign feature = 18'((34'(low_sum_q) + {high_sum_q, 8'd0} + 34'd32768) >>> 16);

        always_ff @(posedge clk) begin
          feature_q <= feature;


Not run
-------

No layout or timing of e3 or e4, and no gate-level simulation, coverage or mutants on e4. The prover's treatment of lane 1 was not
examined.
