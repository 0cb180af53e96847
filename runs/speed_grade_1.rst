Speed grade budget: release 2.1 timed at 800 ps
===============================================

Before any RTL change for the 1.25 GHz speed grade (release 3.0),
release 2.1's routed partition and top were timed at a ``clk`` period of 800.0 ps.
The run is the project's own OpenSTA session, not the sign-off:
``make speed-budget`` reads the netlists and SS parasitics that release
2.1's sign-off wrote (``build/signoff/corrector_metal`` and
``build/signoff/greenfinch_dpc_metal``, the top's from ``signoff run
signoff/greenfinch_dpc_metal.toml --only parasitics`` in the build of
commit 00a374f) with the speed grade's constraints
(``constraints/greenfinch_dpc_speed.func.sdc`` and
``constraints/corrector_speed.func.sdc``: release 2.1's, with the period
at 800.0 ps and so the partition's port budgets at 560 ps). Setup
uncertainty (27 ps), 5% OCV and the SRAM derates are unchanged. The flat
session reads both levels, with the partition's parasitics on all eight
instances. The partition session reads it alone, with its own port
budgets. Each lists every setup endpoint within 150 ps of failing, and
``scripts/speed_budget.py`` sorts the paths into classes.

The classifier fails on a log whose session did not finish: run on the
flat log while its session was still writing, it stopped with ``no
BUDGET_COUNT line, so the timing session did not finish`` and exit 1.

Failing endpoints by class
--------------------------

.. list-table:: Flat, SS, 800 ps (18,785 endpoints within 150 ps)
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack (ps)
     - worst path
   * - engine floating-point datapath and sequencer
     - 647
     - -71.6
     - ``u_engine.u_sequencer.term_index[0]`` to ``u_engine.u_term.product[29]``
   * - corrector terms, products, sum tree, round and saturate (eight
       instances)
     - 888
     - -86.8
     - ``u_corr0/u_sum_tree.sum_r7[16]`` to ``u_corr0/u_round_sat.cor_code[0]``
   * - spine stations, slot control and window bus
     - 3
     - -12.5
     - ``u_slot.hist_code_q[29]`` to ``u_slot.idle_phase[2]``
   * - AHB slave, crossing and register hub
     - 1
     - -5.7
     - ``u_hub.hub_state[0]`` to ``u_hub.access_err``
   * - port paths
     - 0
     - +1.4
     - ``in_valid`` to ``u_north.code_q[61]``
   * - clock-gate enables
     - 0
     - +77.8
     - ``u_slot.reset_n`` to ``u_engine.u_gate.u_icg/ENA``
   * - SRAM and register-file access
     - 0
     - +107.0
     - ``u_engine.u_sequencer.walk_record[3]`` to
       ``u_engine.g_row[3].u_rf.u_macro/ren_in``

The partition alone gives the same 111 failing endpoints as each flat
instance (worst -86.8 ps, the same bit-0 path), and its ports keep +37.7 ps
at the 560 ps budget (``u_regs.reg_rdata[0]`` to ``reg_rdata[0]``). Of the
corrector's 111, the eight worst (-37 to -87 ps) end on the output
register, on release 2.1's metal-only bit-0 logic; the rest are the
multipliers' final adders and the product-to-sum-tree stage, down to
-50.8 ps. The engine's failures spread over its term product (-71.6 ps),
the reciprocal's seed-to-estimate stage (-70.6 ps), the multipliers'
first stage from the sequencer (-70.2 ps), the adders' first stage from
the multiplier results and the pass flags (-67.5 ps) and the sequencer's
writes to ``b_value`` (210 endpoints).

The spine's crossings with the partitions keep their margin at 800 ps:
the window bus into the partitions (``u_row0.hist_addr`` to
``u_corr0/u_inputs.hist_addr_r1``) has +127.5 ps, and the corrected codes
back to the row stations (``u_corr1/u_round_sat.cor_code[0]`` to
``u_row0.ret_code[14]``) +44.2 ps. The code inputs keep only +1.4 ps of
their 445 ps (``in_valid`` to ``u_north.code_q[61]``, after the 355 ps
input delay).

A trial at placement
--------------------

To tell sizing from pipelining, both levels of the unchanged
release 2.1 RTL were built again at 800 ps (synthesis, placement, tree and routing
with the speed grade's settings, ``make route-corrector-speed
route-top-speed`` before any speed-grade patch). Synthesis met the
partition at 800 ps by its own layout estimate with 2 ps to spare, for
19,651 cells against release 2.1's 19,261 (2% more). The routed
partition came out at -0.3 ps setup by the flow's report, at 54%
utilization. The sign-off command's slack check on it (``signoff run
signoff/corrector_speed.toml --only slack,goals``) gave, with its own
extraction::

    setup_slack_func_SS_ns=0.024891 hold_slack_func_SS_ns=0.027892
    hold_slack_func_FF_ns=0.010157
    pass period_clk_ns: 0.8 (at most 0.8)

The top's repair stopped at -98.5 ps (``u_engine.coef_data``
and the multipliers' first stage), and a flat session on the flow's own
parasitics of both levels left 187 failing endpoints, all in the engine,
worst -58.7 ps (``u_engine.u_sequencer.term_index[0]`` to
``u_engine.u_term.product[21]``). Global routing of that top overflowed
(6,928 after repair, against 3,010 for release 2.0's top at 888.8 ps).

What closes each class
----------------------

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - why
   * - engine floating-point datapath and sequencer
     - a pipeline stage
     - Sizing and Vt left it 59 to 98 ps short in the trial. The engine
       has free cycles: an update ends 170 clocks into its 256-clock slot.
   * - corrector terms, products, sum tree, round and saturate
     - Vt mix and sizing (synthesis at 800 ps)
     - The trial partition closed at 54% utilization without a new stage.
       The bit-0 path is release 2.1's metal-only logic, which the RTL
       now holds as ordinary logic.
   * - spine stations, slot control and window bus
     - sizing
     - 12.5 ps at most, and none failed in the trial.
   * - AHB slave, crossing and register hub
     - sizing
     - One endpoint, 5.7 ps, and none failed in the trial.
   * - port paths
     - floorplan and tree, as release 2.0 has them
     - +1.4 ps on the code inputs. The north port's input registers stay
       at the spine's north end.
   * - clock-gate enables, SRAM and register-file access
     - nothing
     - +77.8 ps and +107.0 ps.

The sample path keeps its latency of 12 cycles, since none of its classes
needs a stage. The engine's added stages are planned in the
specification (Speed grade).

Not run
-------

Hold was not timed here, since the period does not change it. The trial
layouts were judged on the flow's extraction only, and neither was signed
off.
