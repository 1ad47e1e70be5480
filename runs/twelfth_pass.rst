Twelfth pass: the mended RTL laid out again from synthesis (s1)
================================================================

Five RTL defects were mended (runs/repair_bench.rst), and the mbist mode now leaves the memory test
select free at both levels. The slice's RTL changed in its arbiter and the top's in the register port,
the TAP and the reset synchronizers, so both levels are laid out again from synthesis with the committed
flow (run s1, eight threads, on an empty ``build/``). Slack is at SS in ps unless a row names another
corner. Hold cells are counted by the leaf of their instance name (``hold*``, ``eco_hold*``,
``eco_shift_hold*``).

RTL checks on the mended RTL
----------------------------

.. table::

   ==============================================  =================================================================
   check                                           result
   ==============================================  =================================================================
   ``signoff run --only lock,design,bench``, top   17 of 17 items pass; throughput 86.4%, latency 23 cycles, MBIST
                                                   10,330 cycles
   the same, slice                                 15 of 15 items pass (tested through the top's bench)
   ``signoff run --only coverage,mutants``, top    lines 99.82% (1,108 of 1,110), branches 99.79% (474 of 475) with
   (locked bench only)                             the locked bench; mutants 29 of 30, control 20 of 20
   ``signoff run --only coverage``, top, with the  lines 100% (1,110), branches 100% (475); 99.8% and 99.8% by the
   repair bench as an extra bench                  locked bench alone, which binds at a release
   ``signoff run --only coverage,mutants``, slice  lines 100% (574), branches 100% (201); mutants 30 of 30, control
                                                   18 of 20 (survivors 104 and 108, as before)
   ``scripts/reset_x_check.sh``                    RESET X CHECK PASS
   ``scripts/repair_bench.sh``                     134 of 134 runs pass; 13 fail on the RTL at f9bab6d
   ==============================================  =================================================================

The two lines that the locked bench leaves are the new branch of ``fsu_regs`` that marks a core access
whose request has fallen (``rtl/fsu_regs.sv`` lines 149 and 150). The repair bench's ``reg_reset_reserve``
reaches them, and five runs of that bench are now an ``[[extra_bench]]`` of the top's sign-off. The top's
survivor 28 is an adder bit in ``fsu_lerp_plane`` (bit 2 of the interpolant's sum stuck at 0), which the
locked bench does not reach. The coverage exclusion in ``fsu_arbiter`` matches the mended decode: it leaves
out the reserved command and the reserved term of a plane or line beat, which the fill distribution drops.

``.ci/run`` on a clean clone at c844d18 with an empty ``HOME`` passed 18 of 18 steps in 28 minutes, the
new ones among them: ``repair-bench`` (77 s), ``top-floorplan`` (73 s) and ``top-floorplan-check`` (6 s).

Slice (s1)
----------

.. table:: s1 against f8

   ====================================================  ==============  ==============
   figure                                                f8              s1
   ====================================================  ==============  ==============
   placement                                             f7's            new
   tree stage: setup, hold                               -4.0, +8.7      -20.3, -7.8
   tree stage hold buffers                               1,846           3,078
   global route: setup endpoints, last setup figure      --, -6.1        88, -44.5
   global route hold buffers                             875             1,453
   global route overflow                                 0               0
   detailed route (8 threads), violations                89 min, 0       133 min, 0
   ECO start on the flow's extraction: setup, hold       --              -13.5, -11.5
   ECO: cells resized for setup, clocked later, hold     4, --, 200      139, 1, 200
   buffers
   ECO end on the flow's extraction: setup, hold         +11.1, +7.3     -9.4, -3.0
   ====================================================  ==============  ==============

The worst setup paths after global route end at ``u_combine/g_lane[*].high_q[71]``, the register after
the six-operand sum, from ``gen_term[2].u_lerp_line/out_l`` and ``gen_term[2].u_lerp_plane/out_p``. In
the worst path (-44.5 ps) the data take 892 ps, and the capture clock arrives 51 ps before the launch
clock: the launching gate's leaf hangs one tree level deeper (``clkbuf_2_1_0_clk``, 121 ps at a fanout of
39) behind two gate delay buffers, while the capturing gate hangs from the root buffer behind the setup
delay buffers of the tree stage.

At the ECO's start, four of the ``u_combine`` ``high_q`` registers had no room of 25 ps for a later clock
(``FLW-0977``), so only one register was clocked later. The ECO then added 200 hold buffers, the most that
one round takes, rerouted 745 nets and routed all 67,304 nets again on their guides, which ended with no
violation after 2 h 9 min and read setup -9.4 ps and hold -3.0 ps on the flow's extraction. The slice is
therefore not closed: its setup is held by the combine sum's gated clocks and its hold by the 200-buffer
round. The slice's views were written (mean clock arrival at 8,274 registers: 190.5 ps at the fast corner). Its
whole sign-off and the top were not run. A CI run on a clean clone (eight threads) shared the machine
with the first 45 minutes of the detailed route, which took 133 minutes against f8's 89.

Found and not mended
--------------------

The interface (Where requests meet) and the specification (Window and kept words) say that a sample
accepted after a line fill's last beat sees the new texels. Scratch simulations of the top at ``LANES`` = 4,
with plane fill beats waiting ahead of the line beat, found 13 of 525 cases in which such a sample read the
old word: in one, the line beat was accepted at edge 47 and the sample at edge 50, the sample read the word
at edge 59 and the write landed at edge 60. At ``LANES`` = 2, the built configuration, none of 861 such
cases failed. The sentence is left as it stands, since only ``LANES`` = 2 is built, and there is no
project test of the case yet.

Where the slice's hold cells stand
----------------------------------

A scratch session on s1's global-route database followed each hold cell's output, through further hold
cells and single ``INVx1`` inverters, to the pins it reaches. Of 4,531 hold cells, 2,058 reach only
flip-flop D pins (most through the inverter behind a ``QN``, the register-to-register copies of the
pipelines), 335 only scan inputs, 83 both, and 2,055 reach logic gates or other buffers. The eleventh
pass put the excess of f8's hold cells down to scan hops between leaves. In s1 scan inputs take fewer
than one hold cell in ten, so the count is set by short functional paths between registers whose clocks
arrive apart, and the paths were not traced to their gates.


``runs/fsu_slice_s1.png`` shows s1 after its ECO (``scripts/flow_layout_png.py`` from the ECO's final
database).
