Age limit read through core_clk registers
=========================================

The layout with the final grid (r09's last row) routed with no marker and ended the three ECO
rounds 13.7 ps short, TNS -48.4 ps. Every failing path of ``core_clk`` started at the ``AGE_LIMIT``
register, which is on ``cfg_clk``::

    u_registers.age_limit[6]/CLK   clock network delay 398.19 (cfg_clk)
    ... aging_on (a reduction of AGE_LIMIT) through the sweep's enable into way 0's queue ...
    u_lookup.g_way[0].u_way.u_queue.count[4]/D   clock network delay 306.66 (core_clk)   slack -15.92

The ``cfg_clk`` tree ends about 90 ps after the ``core_clk`` tree, because ``cfg_clk`` starts after
the divider register, so a path from a ``cfg_clk`` register into one core cycle starts 90 ps
late. ``AGE_LIMIT`` reached the sweep's enable (``aging_on``) and the age compares in every way
that way.

``rpd_lookup`` now keeps a ``core_clk`` copy of ``AGE_LIMIT`` and of ``aging_on``, which
the sweep and the ways read, so a new limit takes effect one core cycle after the register write.
Synthesis grew from 72,940 to 73,595 cells, and the outline computed from the netlist from
310.66 x 194.13 um to 310.93 x 194.40 um. All twelve bench runs pass.

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Setup WNS / TNS after the ECO rounds (ps)
     - Hold WNS (ps)
     - Router markers
   * - r09, last grid
     - ``AGE_LIMIT`` read directly
     - -13.7 / -48.4
     - +9.8
     - 0
   * - r10
     - ``AGE_LIMIT`` through ``core_clk`` registers
     - +6.9 / 0
     - +9.2
     - 0
   * - r10, packed write-queue entries as well
     - as r10, entries as packed arrays
     - -146.7 / -308.6
     - +9.4
     - 0

The packed entries were tried again because the sign-off's RTL comparison can read them; that
layout missed on the header input path (``u_ingress.head_tag_e0[1]``), so the entries stay
unpacked and the comparison stays open as a limit of its reader. The r10 layout built with 6 and
with 8 threads gave the same placed and routed DEF.
