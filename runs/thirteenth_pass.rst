Thirteenth pass: the line order mend and the slices' clock pins (s2)
====================================================================

The top's RTL changed in ``fsu_fill_dist`` and ``fsu_issue`` (runs/line_order_bench.rst), so the top is laid
out again from synthesis on s1's slice, whose RTL, database and views stand (run s2, eight threads). Three
flow changes from run s1's open items go into the same run: a buffer at each slice's clock pin, the ECO's
split of long slow wires, and the ECO's hold buffer up the short path where the endpoint lacks setup slack.
Slack is at SS in ps unless a row names another corner.

The slice stands
----------------

The slice's ``VERILOG_FILES`` named every file in ``rtl/``, so the mend changed the stamps of every slice
stage, and the first ``make -f flow/flow.mk top-final`` would have laid the slice out again from Yosys (it
was stopped in the top's Yosys step). The slice's configuration now names its own twelve files. Its netlist
from that list, synthesized in a scratch folder, is byte for byte the one in the cache, and the RTL files in
the list are unchanged since s1, so the slice's five stamps that name the RTL (netlist, synth, both ECO
rounds and the views) were written again from the new configuration without running a stage
(runs/staleness.rst).

The slices' clock pins
----------------------

Flat timing of s1 at FF, read again with the clock paths expanded, gave the cause of its 317 hold misses
inside the slices. One BUFx12 (``clkbuf_slices``) at the centre of the four slice clock pins drove all four
on one net, and the edge at ``u_slice2``'s root buffers was 293 ps, with 89 ps of wire delay:

.. code-block:: text

     8   93.3   24.7   16.3  109.9 ^ clkbuf_slices/Y (BUFx12_ASAP7_75t_L)
               292.7   88.9  198.8 ^ u_slice2/clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)
    48  100.6   37.1   37.2  236.1 ^ u_slice2/clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
    ...
                 8.6    0.3  329.0 ^ u_slice2/u_gather/need0_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                11.4    0.5  402.6 ^ u_slice2/u_gather/fetch_2[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The slice is closed behind a BUFx4 at its pin. With the slow edge its gated branch (``clkbuf_0_clk``, the
gather's stage gate) and its ungated branch (``delaybuf_14_clk`` to ``clk_regs``) arrived 74 ps apart
instead of 45. ``flow/scripts/top_slice_pin_buffers.tcl`` now puts a BUFx24 two micrometres outside each
pin, on the spine's side, and balances the slices' branch against the top's registers again, taking out a
delay buffer where the slices come late or adding one where they come early. On s1's tree database the
edge at the pins went from 372 to 378 ps to 25 ps at SS, and the balance ended at 641.1 ps against 645.8.

Layout (s2)
-----------

``make -f flow/flow.mk top-final`` ran from Yosys on eight threads, then ``make -f flow/flow.mk top-eco`` on
twelve (the thread count is not part of any stamp).

.. table:: s2's top against s1's

   ====================================================  ==================  ==================
   figure                                                s1                  s2
   ====================================================  ==================  ==================
   clock balance of the slices' branch, SS               --                  641.1 against 641.9
                                                                             (pin buffers)
   tree stage: setup, hold on estimated wires            --                  +0.40, +10.0
   tree stage hold buffers                               3,343               434 (252 and 182
                                                                             after the pin buffers)
   global route: last setup, hold buffers                +1.0, 225           +0.41, 18
   global route: hold left short                         --                  ``u_fill_dist/ready_q``
                                                                             -20.1 (RSZ-0064)
   global route overflow                                 0                   0
   detailed route (eight threads), violations            91 min, 0           116 min, 0
   ECO shift session: hold buffers                       307                 227
   ECO: port registers moved                             --                  129 of 1,241 (163
                                                                             further than 45 ps)
   ECO: slow nets split, drivers resized                 --, 35              24, 31
   ECO: hold buffers, passes                             5                   400 in 6 passes
   ====================================================  ==================  ==================

Global route left ``u_fill_dist/ready_q`` short of hold from ``fill_valid`` at FF (-18.7 ps on estimated
wires), with 12.9 ps of setup from ``fill_addr[15]``. The endpoint's leaf net (``clkbuf_4_7__f_clk_regs``
to ``clkbuf_leaf_30_clk_regs``) carried 90 ps of wire delay on the estimate. On the extracted wires that the
ECO reads it was no longer short, and the ECO started at setup +16.7 ps. The ECO no longer leaves an endpoint
without the setup slack for a hold buffer alone: 11 hold buffers went in front of a cell input on the short path that had the setup slack
(FLW-1017), among them ``u_out_queue/_4471_/B`` for ``u_out_queue/feat_data[126]``.

The ECO's routing of all 23,820 nets on their guides ended with no violation, and the flow's extraction then
read setup +17.3 ps and hold -24.5 ps. The whole ``signoff run`` (about an hour) did not fit before the end
of the session, so it was not run. A run of three of its checks on the ECO database
(``signoff run signoff/fsu_top.toml --only parasitics,slack,electrical -j 10``) gave:

.. table:: ``signoff --only parasitics,slack,electrical`` on s2's ECO database

   ============  ======  ==========================================================================
   check         result  figure
   ============  ======  ==========================================================================
   parasitics    pass    3 of 3 items
   electrical    pass    19 of 19 items; the slew at the end of the spine to east strip connection
                         that failed s1 is gone
   slack         fail    57 of 63 items; setup +10.3 ps; hold -24.5 ps at FF and -4.2 ps at TT in
                         every mode, 3 endpoints at FF in func
   ============  ======  ==========================================================================

The worst hold path runs from ``u_out_queue/feat_data[120]`` to ``u_out_queue/feat_data[110]`` through six
ECO hold buffers (``eco_hold_1`` to ``eco_hold_388``), one a pass, and is still short after the last of the
six passes. Both registers are among the output queue's port registers, 129 of which the ECO moved to other
leaves because they arrived up to 57 ps ahead of the mean clock arrival; the moves were not read further.
The next step is to read those paths on s2's ECO database and mend them in a further ECO round, then run the
whole sign-off.

Own checks on s2's ECO database: ``scripts/check_floorplan.py`` 22 of 22; ``scripts/check_gates.py`` 5 of 7,
failing on the enable depth (as on s1) and on the fanout of ``u_fill_dist/gen_slice_gate[1].u_gate_data``
(65 registers, against 64). Flat timing (``scripts/flat_sta.sh``) finished func at both corners before it was stopped for the end of the session: at FF hold -24.5 ps on 20 endpoints, the worst four in the top's output queue and return unit (``u_out_queue/feat_data[110]``, ``u_out_queue/u_ram_hi/addr_q[4]``, ``u_return/ret_data[86]`` and ``[110]``); at SS hold -7.4 ps on 13 endpoints, all among ``u_return/ret_data``, which sign-off, timing the slices by their views, reads as met at SS. Whether endpoints inside the slices still miss was not read past the worst four. The mbist and shift sessions, the scan shift, the gate-level MBIST and the MBIST load were not run.
The tree stage put 434 hold buffers in against s1's 3,343; where the difference comes from was not read.
The layout picture in the README is still s1's.
