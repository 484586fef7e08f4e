Trial synthesis and the choice of WAYS
======================================

Run r01 synthesized the full RTL at 8 ways (commit 3dacf1d) with the slow-corner libraries, the
keep-registers policy and the functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 ways
   * - cells
     - 65,041
   * - registers
     - 22,390
   * - area with macros
     - 35,447 um2 (about 11,450 um2 of standard cells)
   * - SLVT share
     - 10.0%
   * - lookup path alone
     - 57,229 cells, 20,498 registers

The lookup path alone at 4 ways gave 34,097 cells, so the whole block at 4 ways comes to about
44,000 cells. Of 8 and 4 ways, 8 is nearer the planned 80,000, so WAYS stays 8. The 16-entry
write queues (second review, case 3) hold most of the registers: 8 ways times 16 entries of
137 bits.

The estimate flagged ``u_cfg_reset.reset`` to ``s_axi_awready`` 295 ps short. That register runs
on core_clk and could change one core cycle before a cfg_clk edge, which leaves nothing of the
690 ps output budget. It now loads only where cfg_clk rises or while cfg_clk is held, and the
constraints time it over two core cycles, backed by the assertion ``cfg_reset_moves_on_cfg_edge``.
