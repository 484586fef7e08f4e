Release 1.4 timed at the grade's period
=======================================

Run r26 timed release 1.4's routed layout (run r25) with the constraints of the 1.6 GHz grade,
``core_clk`` at 625 ps and ``cfg_clk`` at 1250 ps, and changed nothing in the layout. It is the first
step of the grade: the failing endpoints are sorted into classes by the names of their worst path's
start and end, so that each class can be mended at its cause and later layouts can be read the same
way.

What was run
------------

``make timing-classes`` runs ``scripts/timing_classes.tcl`` in OpenSTA on the final netlist, here
release 1.4's (run r25's ``build/eco/final/lemur_rpd.v``), with the sign-off's own extraction of that
layout (``CLASS_SPEF``, its ``SS.spef``). The kit's SS libraries of all three Vt and the macros' views
are read as the other timing scripts read them, and the functional constraints are those of commit
8e3ea94, with 5% OCV and 10% on the macros. ``make timing-classes-hold`` read hold at FF in both modes
from the sign-off's ``FF.spef``. The script and both targets are those of the change that adds this
record, on commit 8e3ea94.

The kit's clock gates make their clock arc conditional on the enable and ``scan_en``. In the shift
mode, which holds ``scan_en`` at 1, the first hold reading saw 13,713 endpoints instead of 54,580,
because every gated clock stopped. The script reads the sequential libraries through a temporary copy
without that condition, as the sign-off does, and the shift reading then gave 54,580 endpoints.

Register-to-register slack agrees to 0.01 ps with the sign-off's reading of the same layout at
689.7 ps (run r25) less 64.7 ps. Paths from input ports read up to 0.7 ps lower, and their hold at
FF up to 0.9 ps higher, because the register nearest the mean clock arrival, which the port budgets
refer to, comes out as another one. Figures of paths that start or end at a macro rest on the macros'
typical view with 10% derate and are estimates.

The script stops when an input is missing::

    $ make timing-classes FINAL_DIR=build/missing
    timing_classes: CLASS_NETLIST build/missing/lemur_rpd.v is missing
    make: *** [Makefile:192: timing-classes] Error 1

Classes
-------

The first rule that matches names an endpoint's class:

#. a path from or to a port, by port group (``scan_*``, ``cfg_phase`` and the resets share one
   class)
#. a path between the two clocks, then ``cfg_clk`` to ``cfg_clk``
#. ``core_clk`` paths by the RTL hierarchy: into a slice register (``u_slice``), from a table macro
   to any other register (the engine's read word), the count loop's first stage (``row_e4``
   through the least-loaded choice into ``update_index_e5``, ``update_select_e5`` and
   ``load_worker_e5``) and its second stage (the E5 count update into ``row_e3`` to ``row_e6``),
   into ``u_select``, into ``u_hash`` or from it to a table macro, into a write queue or from it to a
   table macro, other paths to a table macro's inputs, into ``u_load``, and other

Setup at SS in the functional mode::

    timing_classes: lemur_rpd_func slow setup, 54576 endpoints, 73 failing (the timer counts 73), worst -44.2 ps, total -993.2 ps

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - Total (ps)
   * - ``hdr_*`` in
     - 0
     - +19.2
     - 0
   * - ``hdr_ready`` out
     - 0
     - +79.7
     - 0
   * - ``cpl_*`` in
     - 16
     - -23.9
     - -231.0
   * - ``dec_*`` out
     - 0
     - +51.2
     - 0
   * - ``s_axi_*`` in
     - 0
     - +186.1
     - 0
   * - ``s_axi_*`` out
     - 0
     - +292.5
     - 0
   * - scan, reset and ``cfg_phase`` ports
     - 2
     - -38.2
     - -56.2
   * - between the clocks
     - 1
     - -0.7
     - -0.7
   * - ``cfg_clk`` to ``cfg_clk``
     - 0
     - +1042.3
     - 0
   * - macro read to slice register
     - 0
     - +20.6
     - 0
   * - macro read to engine word
     - 1
     - -16.9
     - -16.9
   * - count-loop stage 1
     - 1
     - -1.4
     - -1.4
   * - count-loop stage 2
     - 0
     - +19.1
     - 0
   * - select
     - 2
     - -17.4
     - -20.1
   * - hash to macro address
     - 5
     - -7.9
     - -22.5
   * - write queues
     - 5
     - -8.5
     - -18.7
   * - control to table macro inputs
     - 33
     - -44.2
     - -516.3
   * - load and least-loaded
     - 0
     - +43.3
     - 0
   * - other
     - 7
     - -31.6
     - -109.4
   * - all
     - 73
     - -44.2
     - -993.2

Other holds the age compare, ``u_lookup.age_limit_core`` to ``u_lookup.u_aging.old_entries`` (6
endpoints, worst -31.6 ps), and the ingress ready register, ``u_ingress.init_address[0]`` to
``u_ingress.ready`` (-11.2 ps). The 33 table macro endpoints are all address pins, from
``u_ingress.init_active`` (12, worst -44.2 ps), ``u_lookup.engine_target`` (11, -24.0),
``engine_bank`` (6, -12.0) and ``engine_pending`` (4, -26.0). The worst endpoints::

    -44.2 control to table macro inputs  u_lookup.g_way[2].u_way.g_bank[1].u_ram.u_macro/addr_in[3] from u_ingress.init_active
    -40.5 control to table macro inputs  u_lookup.g_way[2].u_way.g_bank[0].u_ram.u_macro/addr_in[1] from u_ingress.init_active
    -38.2 scan, reset and cfg_phase      u_axi.r_valid/SI from scan_in[7]
    -35.0 control to table macro inputs  u_lookup.g_way[2].u_way.g_bank[0].u_ram.u_macro/addr_in[2] from u_ingress.init_active
    -32.9 control to table macro inputs  u_lookup.g_way[2].u_way.g_bank[0].u_ram.u_macro/addr_in[3] from u_ingress.init_active
    -31.6 other                          u_lookup.u_aging.old_entries[2] from u_lookup.age_limit_core[18]
    -26.0 control to table macro inputs  u_lookup.g_way[3].u_way.g_bank[0].u_ram.u_macro/addr_in[6] from u_lookup.engine_pending
    -24.0 control to table macro inputs  u_lookup.g_way[5].u_way.g_bank[1].u_ram.u_macro/addr_in[2] from u_lookup.engine_target[5]
    -23.9 cpl_* in                       u_load.arrival_data[13] from cpl_data[13]
    -23.4 other                          u_lookup.u_aging.old_entries[6] from u_lookup.age_limit_core[14]

Worst path of each class
------------------------

In ps at SS. The start is the launch register's clock to output, the macro's access or the port's
input budget. Skew is the capture clock's latency less the launch clock's (or the reference
register's, for an input port), with the derates, and pessimism is the common clock path's credit.
Every path loses 20 ps of uncertainty, and the edges are 625 ps apart, 1250 ps within ``cfg_clk``.
The Vt columns count the data path's cells with the launching register. For ``s_axi_*`` in, the
report leaves out the clock path of the ``cfg_clk`` register that the budget refers to, and the start
then holds the budget and that register's latency together.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Start
     - Cells
     - Wires
     - Setup or output budget
     - Skew
     - Pessimism
     - L / SL / R
   * - ``hdr_*`` in
     - +19.2
     - 275.0
     - 242.7
     - 1.8
     - 16.9
     - -49.3
     - 0
     - 0 / 0 / 3
   * - ``hdr_ready`` out
     - +79.7
     - 59.0
     - 148.2
     - 37.2
     - 275.0
     - -5.9
     - 0
     - 0 / 6 / 0
   * - ``cpl_*`` in
     - -23.9
     - 380.0
     - 155.7
     - 1.3
     - 21.3
     - -70.6
     - 0
     - 1 / 0 / 2
   * - ``dec_*`` out
     - +51.2
     - 88.6
     - 98.6
     - 49.2
     - 310.0
     - -7.3
     - 0
     - 0 / 4 / 0
   * - ``s_axi_*`` in
     - +186.1
     - 1061.6
     - 282.0
     - 12.4
     - 15.7
     - -
     - +24.4
     - 4 / 0 / 3
   * - ``s_axi_*`` out
     - +292.5
     - 69.4
     - 187.7
     - 4.3
     - 690.0
     - -10.5
     - +24.4
     - 3 / 0 / 1
   * - scan, reset and ``cfg_phase`` ports
     - -38.2
     - 345.0
     - 188.7
     - 25.3
     - 27.9
     - -56.4
     - 0
     - 1 / 0 / 1
   * - between the clocks
     - -0.7
     - 85.8
     - 419.4
     - 27.8
     - 22.8
     - -54.4
     - +4.6
     - 10 / 0 / 0
   * - ``cfg_clk`` to ``cfg_clk``
     - +1042.3
     - 123.6
     - 0
     - 22.1
     - 33.1
     - -55.7
     - +46.7
     - 1 / 0 / 0
   * - macro read to slice register
     - +20.6
     - 239.8
     - 269.5
     - 8.1
     - 24.0
     - -62.5
     - +19.5
     - 7 / 0 / 0
   * - macro read to engine word
     - -16.9
     - 239.8
     - 185.7
     - 133.0
     - 18.1
     - -63.3
     - +18.1
     - 3 / 0 / 0
   * - count-loop stage 1
     - -1.4
     - 121.0
     - 415.9
     - 8.3
     - 22.8
     - -57.8
     - +19.3
     - 7 / 6 / 0
   * - count-loop stage 2
     - +19.1
     - 83.6
     - 423.8
     - 13.9
     - 24.9
     - -59.1
     - +19.3
     - 4 / 10 / 0
   * - select
     - -17.4
     - 64.5
     - 414.3
     - 63.7
     - 22.4
     - -68.4
     - +10.8
     - 1 / 9 / 0
   * - hash to macro address
     - -7.9
     - 78.3
     - 408.1
     - 45.5
     - 34.7
     - -57.2
     - +10.8
     - 2 / 9 / 0
   * - write queues
     - -8.5
     - 52.8
     - 477.1
     - 28.6
     - 16.6
     - -49.3
     - +10.8
     - 3 / 12 / 0
   * - control to table macro inputs
     - -44.2
     - 52.8
     - 471.6
     - 33.5
     - 50.0
     - -52.1
     - +10.8
     - 3 / 13 / 1
   * - load and least-loaded
     - +43.3
     - 51.1
     - 408.5
     - 28.1
     - 50.0
     - -34.8
     - +10.8
     - 4 / 3 / 1
   * - other
     - -31.6
     - 75.5
     - 459.0
     - 49.5
     - 15.7
     - -47.6
     - +10.8
     - 5 / 9 / 0

The worst paths' ends: ``hdr_data[90]`` to ``head_key_e0[90]``, ``ready_port`` to ``hdr_ready``,
``cpl_data[13]`` to ``arrival_data[13]``, ``dec_data[29]``, ``s_axi_wvalid`` to
``write_data[27]``, ``s_axi_rdata[6]``, ``scan_in[7]`` to ``u_axi.r_valid/SI``,
``u_aging.time_now[2]`` to ``u_axi.s_axi_rdata[2]``, ``write_strobe[0]`` to ``write_strobe[2]/SI``,
way 3 bank 0 ``rd_out[58]`` to its ``equal_e3[1]``, way 2 bank 0 ``rd_out[96]`` to
``row_data[0][96]``, ``row_e4[42]`` to ``update_index_e5[3]``, ``row_e5[1]`` to ``row_e3[35]``,
way 0 bank 0 ``equal_e3[1]`` to ``look_worker_e4[8]``, ``head_key_e0[38]`` to ``way_set_e1[41]``,
``init_active`` to way 5's queue ``count[3]``, ``init_active`` to way 2 bank 1 ``addr_in[3]``,
``init_active`` to the low count macro's ``wen_in``, and ``age_limit_core[18]`` to
``old_entries[2]``. ``timing_classes.log`` gives each in full.

What the paths show
-------------------

Hold delay cells sit on most failing paths. 31 of the 33 table macro address paths carry delay
cells, 81.5 ps on average. On the worst it is the last cell before the pin (``hold43312``, an
HB1xp67 of 87.2 ps), after the address mux, where it also serves the short paths from the set copies
and the queue head.
All 16 completion endpoints carry delay cells, 94.0 ps on average: ``cpl_data[13]`` passes an
HB1xp67 port buffer (38.0 ps) and an HB3xp67 (79.8 ps) before its enable mux. ``cpl_valid`` to
``arrival_data[2]`` (-21.4 ps) passes an HB1xp67 on the port net (32.2 ps), the port buffer
(35.1 ps, fanout 16) and another HB1xp67 (45.5 ps) before the mux (39.1 ps). The two scan paths carry
148.3 ps on average. At FF these endpoints keep +15.7 to +58.7 ps of hold slack (read in a session
of its own), so part of that delay is surplus.

The worst path of every ``core_clk`` class is captured earlier than it is launched, by 47.6 to
68.4 ps with the derates.
On the worst path the launch latency is 361.4 ps late and the capture latency 309.2 ps early, 344.2
and 325.5 ps without the derates. Of its 52.1 ps, 33.4 ps are the derates and 18.7 ps the tree's
own skew, and the common clock path gives 10.8 ps back. The completion registers are clocked 38.1 ps
ahead of the reference register without the derates and 70.6 ps with them at SS, and a port path gets
no common path credit.

The count loop's first stage starts at ``row_e4[42]``, whose output drives 26 loads with a 90 ps slew,
so its clock to output is 121.0 ps. The macro read to the slice registers meets with +20.6 ps: after
the 239.8 ps access, 269.5 ps of seven LVT cells, 8.1 ps of wire, 24.0 ps of setup and 43.0 ps of
clock (skew and pessimism) use 344.6 ps of the 365.2 ps left. The engine's read word from the same
macros misses because of wire (133.0 ps, 90.3 ps of it from ``rd_out[96]`` to the first gate).

Hold
----

Hold at FF meets in both modes::

    timing_classes: lemur_rpd_func fast hold, 54572 endpoints, 0 failing (the timer counts 0), worst 7.8 ps, total 0.0 ps
    timing_classes: lemur_rpd_shift fast hold, 54580 endpoints, 0 failing (the timer counts 0), worst 2.9 ps, total 0.0 ps

The worst classes are write queues (+7.8 ps) and ``hdr_*`` in (+8.2 ps) in the functional mode, and
other (+2.9 ps, the map macro's write data from ``u_registers``) in the shift mode.

Not run
-------

Setup at TT and FF, hold at SS and TT, and setup in the shift mode were not read. No layout,
constraint or RTL was changed, and the sign-off command did not run. The hold slack of the failing
setup endpoints was read in a timing session of its own at FF, not by the make target. The script has
no mode that refuses an endpoint it cannot class, since other is a class of its own and its content is
listed by unit.
